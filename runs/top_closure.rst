Seventh and eighth top routes: supply grid, channel mouth and scan order
=========================================================================

The seventh route of ``kvc_top`` started from the sixth (commit dc09126)
with the partition unchanged (its second route). Four changes went in
together, each from a report of the sixth route. Its sign-off found the
grid's M7 landings against a width rule, and global-route trials cut the
overflow further; the eighth route (commit 8314e51) takes both fixes.

Supply grid
-----------

The sixth route read 2.21% of VDD drop at ``u_bank3`` against the top's 2%
share, and laid 0.544 um M7 straps every 5 um over each partition, which
took 22% of M7 there. The drop was traced by running the supply analysis on
the sign-off layout again, with the sign-off's instance power and sheet
resistances, and one layer at a time made lossless: with lossless M8 the
drop fell from 15.5 mV to 5.4 mV, with lossless M9 to 11.3 mV, with lossless
M6 (the partitions' pins) to 11.0 mV, and with lossless M7 or vias only to
14.1 mV. The current crossed the narrow M8 straps on its way from the bumped
M9 straps to the M7 straps.

The new grid (floorplan document, Power grid) has no M7 straps. Each M9
strap lands on every partition pin that it crosses through a stack five
cuts wide, M8 is 1.2 um wide in the top's area and between the partitions'
pin pairs, and the M9 straps are 1.7 um every 50/9 um, the densest pitch
that keeps each bump on a strap of its own supply. Five grids were compared
at the floorplan with the partitions at their sign-off power; the one built
read 1.62% and 1.33% there, against 2.20% and 1.46% for the sixth route's.
The flow's own drop report at placement, which runs in the router's analysis
with an activity of 0.2 (104 mW in the top against the workload's 34 mW),
reads 1.87% and 2.17% in the top's cell area; it draws a partition's current
differently and read 0.57% where the sign-off read 2.20%, so it is taken as
a trend only.

Channel mouth
-------------

The sixth route's global route left 186 gcell edges over their adjusted
capacity by 187 tracks, 110 of them on M6. Grouped by place, they lay at
x 140 to 170 um, y 200 to 246 um, just below the mouth of the north arm's
channel, and the nets through them were the north-arm partitions' move data
(``mvo_data``) and its repair buffers on their way into the crossbar input
registers (``u_crossbar.g_source[0]`` and ``[1]``, 578 flip-flops), which
the placer had gathered at x 130 to 182 um, y 200 to 231 um. Global
placement now sees a density cap of 25% over x 129 to 204 um,
y 196 to 235 um; the cap is taken out after global placement, because the
detailed placer's check takes fixed cells under it for faults (DPL-0033).

::

  sixth:   [INFO GRT-9010] 186 gcell edges exceed the adjusted capacity by 187 tracks; all have free tracks.
  seventh: [INFO GRT-9010] 119 gcell edges exceed the adjusted capacity by 120 tracks; all have free tracks.
  seventh: [INFO GRT-9011] Tightest area (183.5, 130.0) (185.8, 132.2) um: 102% of what detailed routing can fill

The overflow fell by a third and stayed at the mouth (x 150 to 170 um),
where the buses now turned west round the capped area. The cap cost timing
at global route (clock slack +39.1 ps without it, -24.8 ps with it, both as
the flow's estimate), which the routed top recovered. Three more trials,
each to global route on the seventh route's netlist:

.. list-table::
   :header-rows: 1

   * - trial
     - overflow (tracks)
     - clock slack at global route (ps)
   * - seventh route: cap 25 um west of the fronts, 50 um down
     - 120
     - -24.8
   * - M5 to M8 stacks two cuts tall in place of five (M6 pads 0.17 um
       in place of 0.53 um, so fewer M6 tracks closed)
     - 97
     - +54.3
   * - the same, cap 50 um west and 80 um down (eighth route)
     - 48
     - +37.4
   * - the same, M5 straps every 4.32 um
     - 59
     - -68.1
   * - the same as the eighth, cap up to the inner corner's height
     - 139
     - +27.6

The 48 tracks left lie in the mouth itself (x 150 to 170 um, y 240 to
250 um), on the vertical layers, where the north-arm partitions' buses
leave the channel; every such edge still has free tracks, so detailed
routing finishes, but the overflow is not 0.

Router violations at the west edge
----------------------------------

The sixth route's detailed routing ended every round with 54 violations,
27 corner-spacing and 27 end-of-line faults on M4 at x 0.24 um, every
2.16 um in y from 17.8 um up, which the router listed as "pins or wires
hemmed in by obstructions or supply wires". They were the M4 ends of the
attention pins on the west edge against the M4 pads of the supply stacks
under the first M5 strap pair at x 0.3 um. The M5 straps now start at
1.38 um, and detailed routing ended with none:

::

  [INFO DRT-0199]   Number of violations = 0.

Scan order and hold buffers
---------------------------

The sixth route held 8,515 hold buffers. Traced from each chain of them to
its start and end, 2,883 chains joined flip-flops inside the attention
lanes and 966 inside the fill unit, all from a scan output (QN) to the next
flip-flop's scan input (SI), where a chain stepped from one clock gate's
branch to another's. The partitions' outputs into the crossbar took 330.
The scan stitch now keeps each clock branch's flip-flops together within a
strip.

.. list-table::
   :header-rows: 1

   * - figure
     - sixth route
     - seventh route
   * - hold buffers after the tree
     - 3,803 (3,167 endpoints)
     - 1,196 (977 endpoints)
   * - hold buffers in the routed top
     - 8,515
     - 4,102
   * - chains inside the attention lanes and the fill unit
     - 3,849
     - 106
   * - chains from ``u_bank2`` and ``u_bank3`` move data into the crossbar
     - 288
     - 576

The largest group left is the east-arm partitions' move data and parity
into the crossbar input registers, now on both partitions: the registers
stand within 20 um of the partitions' fronts and are clocked later than the
partitions' output registers. Clocking them earlier, against the partitions'
insertion delay, was not done in this route.

Noise cures
-----------

The router's cures against neighbours' noise are off (tools hook before
global route). A trial with them on, on the eighth route's settings to
global route, shows what they cost:

::

  cures off: [INFO RSZ-0038] Inserted 279 buffers in 279 nets.
             [INFO GRT-9010] 46 gcell edges exceed the adjusted capacity by 48 tracks
             [INFO FLW-0009] Clock clk slack 37.359
  cures on:  [INFO RSZ-0038] Inserted 17426 buffers in 16709 nets.
             [INFO GRT-9010] 160 gcell edges exceed the adjusted capacity by 163 tracks
             [INFO FLW-0009] Clock clk slack -13.666

The cures cannot be limited to the nets over the partitions, and on all nets
they add 17,000 buffers, triple the overflow and cost 51 ps, so they stay
off. The nets into and over the partitions carry no noise margin, which no
check measures.

M7 landings and the width rule
------------------------------

The seventh route's sign-off failed DRC on the landings over the partitions:

::

  FAIL  drc   rule/M7.W.3: 416 of 'M7 horizontal width may not be an even integer multiple of its
              minimum width' at (151.42, 253.27) in kvc_top ...

Five cuts at a pitch of 0.12 um made every landing 0.512 um wide, 16 times
M7's 0.032 um. At a cut pitch of 0.128 um the landings are 0.544 um (17
times). A check of every via of the eighth route's grid found no M7 pad of
an even multiple in x, no M6 pad of an even multiple in y, and none over
0.64 um.

Eighth route, its clean sign-off and the last fixes
---------------------------------------------------

The clean ``make signoff`` at commit 7c81482 rebuilt both levels, made the
age-limit ECO and ran the four sign-off configurations and every check of
the project's own. The partitions (``kvc_bank`` and ``kvc_bank_eco``) gave
SIGNOFF PASS, every own check passed, and the top's drop (1.85% and 1.56%)
and DRC passed, but both top configurations failed:

::

  FAIL  clocks       fail port_skew/func/SS/clk: 0.065606 ns (at most 0.05),
                     u_reset_sync.sync_rst_n$_DFF_PN0_/CLK at 0.4846, mean 0.419; 2 of 2679 port registers over
  FAIL  electrical   (kvc_top_eco) slew/func/SS: 4 pins over; worst u_bank3/mv_age[3] 0.5577 ns (at most 0.3037)
  FAIL  drc, lvs     (kvc_top_eco) gds/cells: kvc_bank is not drawn as in its library
  FAIL  frozen       (kvc_top_eco) frozen.start is the final layout itself

The reset synchronizer's two flops counted as port registers because
``rst_n`` carried an input delay. ``rst_n`` is asynchronous and reaches only
their asynchronous clears, so it now keeps a bound of one period without
the clock's latency and no hold check, in both modes. Its port buffer,
which timing repair then took out because no timed path ran through it, is
kept by the placement hook. The changed partition's age pins now load it
(10.7 fF where they loaded nothing), so the top takes an ECO stage of its
own (``make top-eco``): its routed database with the changed partition's
views, ``repair_design`` with every other cell locked, incremental routing
of the touched nets, and the GDS merged with the changed partition's
layout, judged against the frozen top by ``[frozen]``.

.. list-table::
   :header-rows: 1

   * - figure
     - sixth route
     - eighth route (commit 76c02ce)
   * - global-route overflow (tracks)
     - 187
     - 57
   * - router violations at the last round
     - 54
     - 0
   * - hold buffers
     - 8,515
     - 2,576
   * - M7 over the partitions
     - 0.544 um straps every 2.5 um
     - stack landings only
   * - static drop VDD / VSS, top
     - 2.21% / 1.47%
     - 1.86% / 1.57% (with the changed partition)
   * - setup and hold at sign-off (ps)
     - +50.5 and +12.1
     - +19.1 and +9.6 (with the changed partition)

The eighth route at commit 76c02ce with the top's ECO stage (2 cells added
and 2 resized on the nets into the age pins) gave
``SIGNOFF PASS kvc_top_eco: 30 passed; not applicable: antenna, rebuilt,
faults, record``. Flat timing on it met setup (+17.9 ps at SS) and hold
(+8.3 ps at FF), but the flat script failed its own check_setup rule on 8
unconstrained endpoints, which was not traced. The frozen top was not
judged again after the ``rst_n`` change.

Flat check_setup and the clean run at commit f78e53f
----------------------------------------------------

The 8 endpoints that the flat script's check_setup listed after the
``rst_n`` change were these lines of its report (``make flat-timing-eco``):

::

  Warning: There are 8 unconstrained endpoints.
    att_req_slot[0]
    att_req_slot[1]
    att_req_slot[8]
    ...

They are the bank bits of ``att_req_slot`` (bits 0, 1, 8, 9, 16, 17, 24
and 25), input ports that drive nothing, since the two low bits of a lane's
slot name the bank, which is the lane's own (the interface requires them to
equal the lane number). With the ``set_max_delay`` of ``rst_n`` taken
out of the constraints the listing vanished, and with it back it returned:
once a path delay exception stands, the timer lists unloaded inputs among
the unconstrained endpoints. Such a port starts no path, so the script now
counts them apart and prints them, and any other unconstrained endpoint
still fails it (commit 6532e05). With the scan input's delay taken out of
the shift constraints, as a bad input, the script reported 2 warnings and
failed.

The clean ``make signoff SIGNOFF_FLAGS=--release`` at commit f78e53f
(a fresh clone, 4 threads, 1 h 40 min) rebuilt both levels and the ECO
and gave:

::

  SIGNOFF PASS kvc_bank: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS kvc_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
  SIGNOFF PASS kvc_bank_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
  SIGNOFF PASS kvc_top_eco: 30 passed; not applicable: lock, antenna, rebuilt, faults
  PASS  clocks  port_skew/func/SS/clk: 0.0085895 ns (at most 0.05), ... 0 of 2677 port registers over

and every check of the project's own passed (flat timing and scan flush of
both designs, the four-state check, the ECO probe with ``move_wait_cycles``
6, the checks of the routed layouts and targets). The ``lock`` check had
nothing to compare in the clone and was not applicable; ``signoff lock`` in
the working tree gave LOCK PASS (0 of 2 locked files missing or changed).

.. list-table::
   :header-rows: 1

   * - figure
     - ``kvc_top``
     - ``kvc_top_eco``
   * - setup and hold at sign-off (ps)
     - +19.1 and +9.6
     - +19.1 and +9.6
   * - port skew at SS and FF (ps)
     - 8.6 and 9.1
     - 8.6 and 9.1
   * - static drop VDD / VSS, top
     - 1.85% / 1.56%
     - 1.86% / 1.57%
   * - flat setup at SS and hold at FF, mission mode (ps)
     - +16.0 and +7.7
     - +17.9 and +8.3
   * - flat setup in shift mode at SS and FF (ps)
     - +6,197.9 and +6,531.0
     - +6,199.9 and +6,545.8
   * - flat check_setup warnings
     - 0
     - 0

Hold repair at global route alone (trial)
-----------------------------------------

The routed top's 2,576 hold buffers are 723 from the repair after the tree
(762 endpoints, placement parasitics) and 1,853 from the repair at global
route (203 endpoints), whose worst hold slack reached the 10 ps margin at
its ninth iteration with 613 buffers, after which it went on inserting
while the worst slack stayed at +10.8 ps:

::

  [INFO RSZ-0046] Found 203 endpoints with hold violations.
          9 |      82 |     613 |  ...  |  10.782 |   0.000 | g_lane\[2\].u_rsp_slice.out_data\[120\]$_DFF_P_/SI
      final |     581 |    1853 |  ...  |  10.782 |   0.000 | g_lane\[2\].u_rsp_slice.out_data\[120\]$_DFF_P_/SI

A trial to global route on the release's sources (commit 73d5a70) left the
repair after the tree to setup (``repair_timing -setup``), so that hold
would be repaired once, on global-route parasitics. It did not help:

.. list-table::
   :header-rows: 1

   * - figure
     - release
     - setup only after the tree
   * - hold buffers after the tree
     - 723 (762 endpoints)
     - 99 (94 endpoints)
   * - hold buffers at global route
     - 1,853 (203 endpoints)
     - 2,605 (809 endpoints)
   * - clock slack at global route, the flow's estimate (ps)
     - -37.7
     - -68.2
   * - global-route overflow (tracks)
     - 57
     - 55

The flow keeps its repair after the tree. Why the repair at global route
goes on inserting once its worst slack meets the margin was not traced.

A second clean ``make signoff SIGNOFF_FLAGS=--release`` at commit 08e4a6d,
which adds the stamp of the top's ECO stage and the records above, ran in
1 h 40 min and gave the same four verdicts; every figure of the four
sign-off reports and every summary line of the flat timing equal those of
the run at f78e53f. ``make handoff-eco`` after it in the same checkout left
the top's ECO stage alone, and its MANIFEST gives the same checksums as the
hand-off packed at f78e53f for every file but the two GDS files, which were
not compared further.
