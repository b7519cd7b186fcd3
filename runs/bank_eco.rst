Age-limit ECO on the routed partition
=====================================

The age limit (specification, Bank partition, Age limit) was made on the
routed ``kvc_bank`` of its second route (commit 46c0f9b), which stays as
``make`` rebuilds it. The RTL and bench changes are patches in ``eco/``
(``rtl.patch`` for the arbiter, ``bench.patch`` for the bench, and
``model/pipeline.patch`` for the pipeline model), which ``make bank-eco``
applies to a copy. The same changed partition serves all four instances.

Change and how it went in
-------------------------

The arbiter lets a move read whose registered age is 4 or more take the read
port ahead of the attention read. Synthesis of the patched RTL with the
frozen script and options restored the flops of age bits 3 and 2, which it
had removed while the age was unread. The ECO stage compared the frozen and
patched netlists endpoint by endpoint and brought only what changed into a
copy of the routed database:

::

  endpoints changed: 1
  nets given new logic in place: 16
  registers added: 2
  cells added: 53
  cells removed: 42
  fill cells taken out: 348
  nets rerouted: 164
  after the ECO                setup     13.6 ps  hold      9.2 ps  tns      0.0 ps

The changed endpoint is the register of the attention grant
(``read_att_q``); the other changed loads of the grant (the SRAM address
and enables) took new logic on the existing nets, so the repaired address
path around them stayed. A first version of the stage rebuilt whole
endpoint cones from the new netlist; it replaced that repaired path with raw
synthesis logic, read -358 ps of setup (-97 ps after repair) and changed
more than 3% of the cells, and was dropped. The two new flops take the clock
leaf and scan chain of their nearest register. Unchanged cells stay locked,
so no cell of the frozen layout moved or was resized.

Sign-off
--------

``signoff run signoff/kvc_bank_eco.toml`` (same locked limits, a
``[frozen]`` table on the frozen routed DEF):

::

  PASS  frozen       7 of 7 items passed, 66 s
  PASS  equiv        6 of 6 items passed, 71 s
  PASS  slack        36 of 36 items passed, 86 s
  PASS  goals        2 of 2 items passed, 0 s
  figures: ... setup_slack_ns=0.028367 hold_slack_ns=0.008691 ... eco_cells_pct=0.87156
  SIGNOFF PASS kvc_bank_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - frozen partition
     - after the ECO
   * - setup, SS (ps)
     - +113.5
     - +28.4
   * - hold, FF (ps)
     - +8.5
     - +8.7
   * - changed and added cells
     - 
     - 95 of 10,900 (0.87%, limit 3%)
   * - ``starved_path_cycles``
     - 2,143
     - 281 (bound 282)
   * - ``move_wait_cycles`` (partition bench and simulator probe)
     - 19 and 822
     - 6 (bound 8)
   * - static drop
     - 0.52%
     - 0.52%

The setup margin fell by 85 ps, because the aged term enters the attention
grant, which drives the SRAM address path; it is still met at every corner.

Tests
-----

The bench patch adds the run ``+test=age_limit`` (a path between all bank
pairs, a shift by one in place, fills beside a path, a stalled lane, lone
and streamed reads, a held fill, and resets in four places of a transfer,
all under attention reads on every lane in every cycle), bounds
``starved_path_cycles`` at 282 in ``+test=hazards``, and adds the
partition's own bench ``kvc_bank_tb``, which plays the top's side of the
beat command and checks every arbitration cycle against the
specification's grant table. On the frozen RTL the new checks fail:

::

  ERROR starved_path_cycles 2143 above 282
  ERROR aged move read of slot 0 beat 1 age 4 refused in the cycle to edge 1191
  ERROR move beat of slot 0 beat 1 read 10 cycles after its first issue, above 8

Six mutants of the changed arbiter were tried by hand: threshold 8, the
aged term dropped, bit 3 only and ``> 4`` are caught by the top bench; bit 2
only and the compare without its valid are caught only by the partition
bench, because the top never sends ages above 7 and drives the age to 0
without a command. The pipeline model with the change (``make model-eco``)
passes, and a variant without the limit fails it.

Not covered: a chain of cancels in compaction in place restarts a beat's
age, so such a beat can wait up to 28 cycles from its first issue (R23), and
a fill whose sub-bank is read in every cycle is still held (R24).
