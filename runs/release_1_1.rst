Release 1.1: the wait limits on the released layout
===================================================

Release 1.1 bounds every move beat's wait from its first issue and gives the
head of a bank's fill buffer a wait limit (specification, Age limit). Both
are made as a functional ECO on release 1.0's routed databases, which
``make`` still rebuilds: the partition's from release 1.0's ECO
(``build/eco``), the top's from its ECO stage. The RTL and bench changes are
patches in ``eco/r1.1/``, applied after release 1.0's (``make r11-src``).

Change and how it went in
-------------------------

The partition gains a two-bit count of the fill head's wait, a register of
the fill head's sub-bank and a copy of the move write's valid, and the
arbiter's attention grant takes one more term beside release 1.0's aged
compare. Synthesis of the patched RTL with the frozen script and the cone
compare against release 1.0's netlist brought the changed cones into a copy
of release 1.0's routed partition:

::

  endpoints changed: 0
  nets given new logic in place: 12
  registers added: 4
  cells added: 49
  cells removed: 41
  after the ECO                setup   -252.1 ps  hold      9.1 ps  tns -10604.9 ps
  repair added 35 cells and resized 10
  after repair                 setup      3.8 ps  hold      9.4 ps  tns      0.0 ps

The top's change is local: the chosen entries are cleared as they are
registered in a cycle whose re-issue would drop them, the cancel of a
refused beat's successor is taken out and the cancel four cycles behind a
refused beat looks at an earlier cancel only. ``flow/scripts/r11_top_netlist.py``
makes the same edit on the frozen top's netlist, which the sign-off's
``rtl`` check proves equal to the changed RTL, and on release 1.0's routed
top, where the ECO stage places and routes its cells among locked ones:

::

  cells added 43, removed 0, endpoints rewired 56
  after the ECO                setup    -14.9 ps  hold      9.6 ps  tns   -117.7 ps
  repair added 0 cells and resized 12
  after repair                 setup     -1.0 ps  hold      9.6 ps  tns     -1.7 ps

The ECO stage's figures come from its own extraction; the sign-off's slack
check on the same database gives +11.5 ps of setup and +9.6 ps of hold.

Sign-off
--------

``make signoff SIGNOFF_FLAGS=--release`` on a clean checkout at commit
f37c972:

::

  SIGNOFF PASS kvc_bank_r11: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
  SIGNOFF PASS kvc_top_r11: 30 passed; not applicable: lock, antenna, rebuilt, faults
  partition power   kvc_bank 25.886 mW in signoff/kvc_top_r11.toml, 25.886 mW measured (0.00% apart); limit 2%; PASS
  flat func SS setup_wns_ps 11.3 tns_ps 0.0 hold_wns_ps 24.6 parasitics spef
  flat func FF setup_wns_ps 237.4 tns_ps 0.0 hold_wns_ps 7.8 parasitics spef
  eco cells   194 of 10916 cells (1.78%): 124 added, 0 resized, 70 removed; limit under 3%; PASS
  eco cells   47 of 54908 cells (0.09%): 45 added, 2 resized, 0 removed; limit under 3%; PASS

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - release 1.1
   * - partition setup, SS (ps)
     - +28.4
     - +19.2
   * - partition hold, FF (ps)
     - +8.7
     - +9.0
   * - top setup, SS (ps)
     - +19.1
     - +11.5
   * - flat setup, SS / hold, FF (ps)
     - +17.9 / +8.3
     - +11.3 / +7.8
   * - changed cells, partition (from the frozen one)
     - 95 (0.87%)
     - 194 (1.78%)
   * - changed cells, top
     - 4
     - 47 (0.09%)
   * - ``move_wait_cycles``, from the first issue
     - 28 (probe)
     - 6 (partition bench and probe)
   * - head of the fill buffer, longest wait with no move write
     - not bounded
     - 4 (``fill_wait_cycles``)
   * - ``held_fill_cycles`` (bound 53)
     - no free report while the reads last
     - 46
   * - ``starved_path_cycles`` (bound 282)
     - 281
     - 281
   * - static drop, top VDD / VSS
     - 1.86% / 1.57%
     - 1.86% / 1.57%

The top's supply analysis takes each partition's power from its run under
the top bench's workload (25.9 mW). Under the partition's own bench, a
stress bench that the release made the changed partition's main bench, the
partition draws 28.9 mW, and with that the top's VDD drop read 2.07%
against its share of 2% in the run that recorded the figures.

Worst paths
-----------

Release 1.0's worst path and release 1.1's both run from the request
buffer's head through the attention grant into an SRAM address, timed here
by the ECO stage's extraction at SS:

::

  release 1.0  u_req_buffer.read_select[10] ... _11635_ eco_11666 eco_11667 eco_11668 eco_11670
               _11650_ _11652_ _11654_ _12530_ _12533_ _12537_ -> u_sram0.u_low/addr_in[3]    +13.1 ps
  release 1.1  u_req_buffer.g_entry[11].value[0] ... _11635_ eco_11739 eco_11750 rebuffer6867
               eco_11751 eco_11752_1 eco_11753_1 eco_11756 eco_11761 eco_12638 _12530_ _12533_
               _12537_ -> u_sram0.u_low/addr_in[3]                                            +3.6 ps

In the RTL the fill's term enters the grant where the aged term entered, and
every one of its inputs comes from a flop, so the grant gains no level from
the request buffer. The cone compare mapped the new grant with nine cells
after the request buffer's sub-bank where release 1.0 had four, because the
changed nets take the patched netlist's logic, and the path lost 9.5 ps.

Models
------

``make model-r11`` (the pipeline model with release 1.0's patch and release
1.1's, three beats a slot):

::

  slots.m      No error found.  4535868 states, 15887825 rules fired in 60s.
  pipeline.m   No error found.  3584826 states, 7772742 rules fired in 62s.
  pipeline-1: move beat read more than 8 cycles after its first issue, 17 steps
  pipeline-4: move writes a beat before an older move has read and written it, 23 steps
  pipeline-5: beat command withdrawn after it has left, 10 steps
  pipeline-7: move beat read more than 8 cycles after its first issue, 21 steps
  pipeline-8: fill head waits longer than its bound, 7 steps

Every fault variant fails, the seven of the message model and eight of the
pipeline model. The counterexamples of release 1.1's variants stand as
tests: a re-issue refused (variant 1) fails the partition bench's grant check
and the top's assertion that a re-issue is read; a new beat chosen for a
re-issue's cycle and dropped (variant 4) fails the top's assertion that no
beat is dropped or cancelled, and the probe, which fails on a second issue
of a beat at age 0; release 1.0's cancels (variants 5 and 7) fail the same
assertion and the probe; no fill limit (variant 8) fails the partition
bench's fill wait check and the top bench's R24 case.

Trials that failed
------------------

- The cone compare on the top ran for over an hour without an answer: with
  120 changed endpoints, nearly every simulation vector differs somewhere,
  so every net of the patched netlist matched every candidate. Even with no
  change it reports the routed top different from the frozen top's netlist
  at 7,738 endpoints, which was not traced; the top's change is therefore
  made by the edit script, and the sign-off's ``rtl`` and ``equiv`` checks
  stand for the compare's own proof.
- A first top edit (338 cells) took the refusal pins through seven gates and
  left the routed top at -238 ps; the repair then moved 50,873 cells of the
  frozen top. A second, faster one (598 cells) could not be placed near the
  move generator and left 1,906 routing violations. The released edit
  chooses no beat at all in a re-issue's cycle (43 cells).
- Taking the refusal at the partitions' pins left four slews over their
  limit on the pins' long wires; the refusal register's input serves instead.
- A first form of the partition's change registered the aged compare a cycle
  ahead and tested the fill's sub-bank beside the attention read's; its cone
  compare changed 127 and 132 cells and left -104 ps after repair.
- Without the lock in the ECO stage's repair, the repair moved 25 cells of
  the frozen partition and 4,514 of the top.

The run took 1 h 3 min at 4 threads; the layouts of every release took the
first 13 minutes. Before it, a run in a checkout of 6b9a31c wrote the run
records (``--record``, which a release run refuses); the top's power and
supply drop were recorded again in that checkout after the partition's
power configuration of the next commit was copied into it.

Not checked
-----------

The review of the released form covers the first form and the two later
changes by benches and the search only (design review, Review of the wait
limits). The top's ``rtl`` check rests 16 of 42,490 compare points on
random cycles.
