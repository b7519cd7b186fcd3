Release 1.2: power and hold-buffer recovery
===========================================

Release 1.2 keeps release 1.1's function, outline, pins and floorplan, and lays both levels out anew
with clock gates on the registers that hold their value in most cycles, clock gates on the SRAM
macros' clocks, the partition's scan chains kept within clock branches, and the top's registers
that capture partition outputs clocked against the partitions' insertion delay.

Measure of release 1.1
----------------------

The tables come from ``make r11-measure`` (``flow/checks/power_table.py``) on the sign-off run of
``signoff/kvc_top_r11.toml`` and ``signoff/kvc_bank_r11_workload.toml`` of a clean ``make signoff
SIGNOFF_FLAGS=--release`` at commit f37c972, and on the routed netlists of that run. Power is the
sign-off's per-instance power at TT under the top bench's workload, with each partition at the
25.886 mW that the partition draws under the same workload, and each macro's configured supply
current (2.5 mW for each ``fakeram_256x128``, 1 mW for each top macro) added to its library power,
as the sign-off's ``power_mw`` adds it. Combinational cells without a unit prefix are given to the
unit of the registers that their outputs reach; cells that reach several units are shared, and
cells that reach only partition inputs or output ports stand apart.

.. list-table:: Release 1.1 power by kind of cell (mW)
   :header-rows: 1

   * - kind
     - top's own
     - partition, each
   * - flip-flops
     - 9.518 (13,260)
     - 1.869 (5,891)
   * - clock tree
     - 4.039
     - 0.712
   * - clock gates
     - 0.014
     - 0.008
   * - hold buffers
     - 0.369
     - 0.125
   * - macros, library power and configured current
     - 10.331
     - 21.375
   * - logic
     - 10.062
     - 1.797
   * - total
     - 34.332
     - 25.886

The total is 137.876 mW (34.332 mW of the top's own and 4 x 25.886 mW of partitions). The macros'
library power is almost all clock-pin power: every ``fakeram_256x128``, ``fakeram7_256x32`` and
each clock of ``fakeregfile_128x64`` draws 1.345 pJ on each clock edge whatever its enables, so
the four SRAMs of a partition draw 10.7 mW of library power and the descriptor queue's register
file 5.4 mW, even in cycles with no access.

.. list-table:: Release 1.1 power of the top's units (mW)
   :header-rows: 1

   * - unit
     - flip-flops
     - flip-flops
     - clock tree
     - macros
     - logic
     - total
   * - move generator
     - 3,451
     - 4.291
     - 1.323
     -
     - 0.467
     - 6.090
   * - descriptor queue
     - 162
     - 0.194
     - 0.050
     - 6.510
     - 0.010
     - 6.767
   * - slot map
     - 0
     -
     - 0.020
     - 3.820
     - 0.025
     - 3.866
   * - fill input
     - 1,746
     - 1.187
     - 0.231
     -
     - 1.068
     - 2.727
   * - crossbar
     - 1,152
     - 0.453
     - 0.142
     -
     - 0.693
     - 1.350
   * - free map
     - 830
     - 0.968
     - 0.210
     -
     - 0.018
     - 1.196
   * - attention lanes (four)
     - 4,788
     - 0.986
     - 0.200
     -
     - 2.105
     - 3.353
   * - packet decoder
     - 409
     - 0.570
     - 0
     -
     - 0.250
     - 0.822
   * - destination map
     - 256
     - 0.310
     - 0.044
     -
     - 0.006
     - 0.361
   * - remap
     - 258
     - 0.306
     - 0
     -
     - 0.011
     - 0.318
   * - report
     - 173
     - 0.209
     - 0
     -
     - 0.013
     - 0.222
   * - logic into partition inputs
     -
     -
     - 0.030
     -
     - 4.869
     - 4.901

The ungated units' flip-flops draw about 1.2 uW each, nearly all of it at their clock pins, while
the gated attention lanes draw about 0.2 uW a flip-flop.

.. list-table:: Release 1.1 hold buffers by the endpoint they serve
   :header-rows: 1

   * - endpoint
     - partition, each
     - top
   * - scan link (a flip-flop's QN to the next one's SI)
     - 3,158
     - 432
   * - flip-flop data from a partition output
     -
     - 963 (crossbar input registers of u_bank2 and u_bank3)
   * - flip-flop data from input ports
     - 192
     - 512 (mostly the fill input)
   * - flip-flop data from logic
     -
     - 381 (mostly lane 2's return slice)
   * - flip-flop data from a flip-flop
     -
     - 36
   * - macro inputs
     - 111
     - 170
   * - other
     - 1
     - 82
   * - total
     - 3,462
     - 2,576

Of the partition's scan links, 2,516 join flip-flops of the return skid buffer and 477 those of
the fill buffer: the partition's stitch ordered flip-flops by place alone and stepped from one
clock gate's branch to another's. The crossbar's 963 buffers serve the east arm, whose crossbar
input registers were clocked after the partitions' move output registers.

Change
------

The RTL change is three patches in ``eco/r1.2`` after release 1.1's (specification, Clock gating):
116 clock gates over 3,116 of the move generator's flip-flops, gates on the free map, packet decoder,
destination map, remap, report and fill input, a gate on each SRAM macro's clock, and the removal of
the move generator's cancel and drop logic, which release 1.1 left unable to act. The locked benches
pass unchanged with release 1.1's figures (``path16_cycles`` 32, ``att_read_cycles`` 7,
``fill_cycles_per_beat`` 1.00, ``starved_path_cycles`` 281, ``held_fill_cycles`` 46,
``move_wait_cycles`` 6, ``fill_wait_cycles`` 4).

Trial layouts
-------------

Each trial below ran at 8 threads, which the final run does not use, so its figures are not those
of a release run.

The first partition (release 1.1's RTL, the scan chains kept within clock branches) held 493 hold
buffers against release 1.1's 3,462, and global route left 4 tracks of overflow on 3 gcell edges
of M6 along the partition's south edge under the first sub-bank's macros (release 1.1: 5).

The first top on it, with every gate whose registers capture a partition output moved up the tree
by the shift that the placement's estimate allowed for setup, held 1,272 hold buffers after the
tree and 1,525 more at global route, with 77 tracks of overflow. Moving the crossbar's and the
lanes' gates earlier took the hold slack of the paths that leave those registers: the repair after
the tree put its buffers on the crossbar's outputs into the partitions. The run was stopped before
detailed routing. The step now moves a gate only by what the paths into its registers need, planned
as 45 ps at FF from release 1.1's routed top, and never by more than the hold slack of the paths
that leave them (scan links aside) less the repair's margin.

The second top, with no gate moved (the placement's estimate gave every crossbar gate hold slack
into its registers), held 872 hold buffers after the tree and 2,936 more at global route, 2,084 of
them on the partitions' move data into the crossbar's input registers, with 70 tracks of overflow:
the estimate at placement reads that hold far better than global route does, so the shift is now
planned from the routed top rather than from the estimate.

The second partition (all of release 1.2's RTL) routed with no violation and held 344 hold buffers
(103 after the tree, 241 at global route), with 17 tracks of overflow on 17 gcell edges at global
route. The sign-off's slack check on it passed (setup +102.4 ps at SS, hold +11.7 ps at FF), and its
power under the top bench's workload is 18.663 mW against release 1.1's 25.886 mW
(``signoff/kvc_bank_r12_workload.toml``, power only).

The third top (all of release 1.2's RTL on the second partition, gates moved by the planned shift)
moved the crossbar gates of u_bank1 to u_bank3 up the tree by 29, 24 and 20 ps at FF (the tree's
next level up would have taken more than the 90 ps allowed at SS), and left the lanes' gates, whose
paths out had no room. It held 1,150 hold buffers after the tree and 1,236 at global route, 2,386
in all against release 1.1's 2,576, with 30 tracks of overflow on 29 gcell edges and the flow's
estimate of setup at global route -48.8 ps (release 1.1's top: -37.7 ps at the same stage, +11.5 ps
at sign-off). Traced at global route, the buffers serve:

.. list-table:: Hold buffers of the third top at global route
   :header-rows: 1

   * - endpoint
     - buffers
   * - fill input's entry registers, from the fill data ports
     - 775
   * - crossbar input registers, from the partitions' move data
     - 264 (2,084 in the second top, 963 in release 1.1)
   * - scan links inside the move generator
     - 308
   * - descriptor queue's write data registers
     - 197
   * - return slices' scan links
     - 75
   * - other
     - 767

The fill input's entry registers now sit on gated branches that the tree clocks later than the
mean arrival, against which the fill ports' delays are given; they need the same move up the tree
as the crossbar's registers, for registers that capture input ports. The move generator's 116 new
branches add scan links between branches that the top's stitch, which keeps a branch together
only within a strip, does not avoid. Neither was tried in this session; the run was stopped at
global route.

A fourth top counted the registers that read input ports with those that read partition outputs.
It moved no further gate and gave the third's figures: the fill input's four entry gates had
hold slack into their registers of -24 to -31 ps at the placement's estimate, but only 10 to 27 ps
of hold slack on the paths that leave them and 15 to 64 ps of setup slack, so no net up the tree
was within the room. Those registers are tight on both sides, and the move alone cannot serve them.

Layouts toward the release
--------------------------

The runs below used 4 threads unless named otherwise, and each judged its change at placement or
global route before the next was made. The release layouts are the last of each level; every figure
of the tables further down comes from the release run, not from these.

.. list-table:: Trials and what each decided
   :header-rows: 1
   :widths: 14 40 46

   * - run
     - change
     - result
   * - partition A (8 threads)
     - hold repair may take the library's delay cells (HB1xp67 to HB4xp67), which the platform's
       ``*xp*`` bar had kept out; a soft blockage over the foot of sub-bank 0's channel
     - overflow 0 (the foot had gathered sub-bank 0's read data multiplexers, whose 256 outputs
       crossed the low macro on M6 within 8 um of the south edge); but placement then took HB1xp67
       for its 916 port buffers, so the port buffers are now named
   * - top A (8 threads)
     - the same delay cells; the top's scan chains by clock branch over the whole die (197
       branches)
     - 809 hold buffers at global route, but placement put HB1xp67 on 1,642 ports, whose delay
       stood in for hold buffers: rejected
   * - top B (8 threads)
     - port buffers BUFx3 as before
     - 1,844 hold buffers at global route: none on the crossbar, about 60 on scan links, 691 on
       the fill input's output register and 387 on its entries from the fill ports; overflow 63
   * - top C (8 threads)
     - the early clock step also moves a gate whose registers need hold delay on their data
       inputs, in up to three passes
     - no gate of the fill input moved: its entry gates' enables (from ``fill_valid``, 450 ps
       into the cycle) and its output gate's enable have under 100 ps of setup slack at the gate;
       1,389 hold buffers, overflow 133
   * - top D (8 threads)
     - global route keeps 15% of M5 to M7 in reserve, against 25% on M2 to M4
     - overflow 29; on one database the change alone took it from 54 to 42 tracks
   * - congestion iterations
     - 100 in place of 30, on top D's database
     - 42 tracks either way: not kept
   * - top R1
     - the first routed top
     - 1,658 hold buffers, no routing violation; sign-off failed only the recovery of rst_n at SS
       (-20 ps): its bound is the cycle less the pin's 500 ps input delay and the mean clock
       arrival, which the gates raised to 470 ps (447 ps in release 1.1), and the synchronizer
       stood 50 um from the pin
   * - top R2
     - the synchronizer placed at the rst_n pin
     - 1,319 hold buffers, overflow 25, but the pin's buffer stayed 22 um away and rst_n read
       -66 ps at global route
   * - top E, partition D
     - estimates that follow the extraction rules at both levels
     - partition 374 hold buffers against 428; top 1,613 at global route (909 on the fill
       entries): not kept
   * - top F
     - the pin's buffer placed with the synchronizer
     - 1,036 hold buffers, overflow 13, sign-off slack met in every mode and corner; the
       electrical check failed one port (``pkt_out_ready``), whose buffer placement's repair had
       removed
   * - release layouts
     - every input that drives logic keeps a buffer; synthesized anew on the final partition's
       views
     - partition 428 hold buffers, overflow 0; top 1,212 hold buffers, overflow 34; no routing
       violation at either level

Placement's repair resized most input ports' buffers to HB1xp67 in the release top, which the
sign-off counts as port buffers. The flow's own estimate of the clock wires is not the platform's
51 ohm/um here: the router prices clock trunks by their layers, so the setting that the closing
notes give for it had no effect and was not kept.

Overflow at the north channel's mouth
-------------------------------------

The top's global route overflows where the north arm's channel meets the elbow: 1,894 nets cross
its 50 um at y 246 um, on M3 (812), M5 (555) and M7 (527), and the gcell columns beside u_bank1's
front carry one track over in many places. The soft blockage keeps logic out of the channel, but
placement's repair puts buffers there on the partitions' long nets: the release top's placed
database holds 2,770 of them in the channel and its mouth (x 154.2 to 204.2 um, y 235.4 um up),
3,314 once routed, beside 2,227 tap cells. Three changes were tried: fewer hold buffers in and below
the mouth (the crossbar's, 963 in release 1.1, are gone), less reserve on M5 to M7, and more
congestion iterations. The best trial ended at 13 tracks, and the release top at 34 tracks on 33
gcell edges; detailed routing finds no violation there. The target is listed in
``signoff/pending``.

A fourth change was tried after the release run, on the release top's database after the tree
(``4_cts.odb`` of the repeat run below), with the flow's first global route and nothing else
(``flow/scripts/top_grt_reserve_trial.tcl``, 4 threads): M3 kept 10% in reserve in the
channel and its mouth and 25% elsewhere (a layer adjustment of 0.10 and a region adjustment of 0.14
outside that box). The same script with the release settings gave the flow's figure, 56 tracks on
55 gcell edges, while the change gave 189 tracks on 83 edges, the tightest gcells moving into the
channel at u_bank1's front (x 155, y 293), where the channel's buffers reach their pins. With M5
to M7 also at 5% there, 1,503 tracks on 408 edges. The reserve serves those buffers' pins, so it
was kept, and the row in ``signoff/pending`` stands.

Release layouts
---------------

The figures below come from the sign-off runs of ``signoff/kvc_bank_r12.toml``,
``signoff/kvc_top_r12.toml`` and ``signoff/kvc_bank_r12_workload.toml`` on the release layouts,
from ``make r12-measure`` on them (the same script and rules as the measure of release 1.1 above),
and from the flows' logs. Both levels gave SIGNOFF PASS. The clean ``make signoff
SIGNOFF_FLAGS=--release`` on a clean checkout at commit 5d6933b rebuilt every release in 47 min 47 s
at 4 threads, wrote routed netlists of both release 1.2 levels equal to these, gave SIGNOFF PASS
under the release bars for ``kvc_bank_r12`` (29 checks passed) and ``kvc_top_r12`` (30), and every
check of the project's own passed: flat timing (+18.5 ps setup at SS, +10.1 ps hold at FF), the scan
flush, the four-state check, the routed floorplan checks, the LEF compare with release 1.1, the
targets, the probe and the partition's power.

.. list-table:: Release 1.1 and release 1.2
   :header-rows: 1
   :widths: 40 20 20

   * - figure
     - release 1.1
     - release 1.2
   * - top's ``power_mw`` under the top bench's workload
     - 137.876 mW
     - 94.717 mW
   * - partition under the same workload, each
     - 25.886 mW
     - 18.515 mW
   * - top's own: flip-flops, clock tree, clock gates
     - 9.518, 4.039, 0.014 mW
     - 4.298, 2.547, 0.111 mW
   * - top's own: hold buffers, macros, logic
     - 0.369, 10.331, 10.062 mW
     - 0.170, 3.070, 10.462 mW
   * - partition: flip-flops, clock tree, clock gates
     - 1.869, 0.712, 0.008 mW
     - 1.843, 0.585, 0.010 mW
   * - partition: hold buffers, macros, logic
     - 0.125, 21.375, 1.797 mW
     - 0.095, 14.354, 1.626 mW
   * - hold buffers, partition
     - 3,462 (3,158 on scan links)
     - 428 (32 on scan links, 238 on macro inputs)
   * - hold buffers, top
     - 2,576 (963 on the crossbar)
     - 1,212 (none on the crossbar, 174 on scan links, 885 on flip-flop data)
   * - setup at SS, partition / top / flat
     - +19.2 / +11.5 / +11.3 ps
     - +118.3 / +29.9 / +18.5 ps
   * - TNS at SS, every level and flat
     - 0
     - 0
   * - hold at FF, partition / top / flat
     - +9.0 / +9.6 / +7.8 ps
     - +11.2 / +6.4 / +10.1 ps
   * - global-route overflow, partition / top
     - 2 / 57 tracks
     - 0 / 34 tracks
   * - partition utilization
     - 54.4%
     - 52.7%
   * - cells by the sign-off count
     - 98,572 (4 x 10,916 + 54,908)
     - 96,649 (4 x 10,912 + 53,001)
   * - static IR drop, both levels added, VDD / VSS
     - 2.38% / 2.07%
     - 1.68% / 1.38%

The partition's overflow of release 1.1 is that of the frozen partition's global route, on which
release 1.1's ECO was made. Most of the saving is the macros': the clock gates in the SRAM
wrappers stop the clock-pin power of every macro in cycles without an access (partition 21.375 to
14.354 mW; the descriptor queue's unit 6.767 to 1.947 mW and the slot map's 3.866 to 1.448 mW). The move generator
fell from 6.090 to 2.186 mW and the free map from 1.196 to 0.124 mW. The fill input stays near
2.5 mW (2.727 in release 1.1), because its entries load every accepted beat.

The top's remaining hold buffers are mostly on the fill input's entries from the fill data ports:
the ports' minimum delay is given against the mean clock arrival, the entries stand behind clock
gates that the tree clocks later, and their gates' enables, from ``fill_valid`` at 450 ps into the
cycle, leave no room to move them up the tree. The partition's are mostly on the macros' inputs,
which need their 50 ps of hold at every corner.

The picture ``kvc_top_r12_route.png`` is the routed top of release 1.2 (``make r12-top-route``,
in the clean run).

Repeat of the release run
-------------------------

A second clean ``make signoff SIGNOFF_FLAGS=--release``, at b91c1cb (documents only after 5d6933b) on
another machine, gave SIGNOFF PASS for both levels, and every figure of both reports that
``runs/signoff.csv`` records came out the same. The flat timing and the other checks of the project
gave the same figures (flat +18.5 ps setup at SS, +10.1 ps hold at FF). It ran 1 h 43 min at 4
threads with CI and the trial above beside it. ``make signoff-1.1 SIGNOFF_FLAGS=--release`` in the
same checkout then gave SIGNOFF PASS for ``kvc_bank_r11`` and ``kvc_top_r11`` with release 1.1's
recorded figures (flat +11.3 ps setup at SS, +7.8 ps hold at FF).

That second make started the frozen and release 1.2 tops afresh from synthesis. Each make merges
the partition's GDS again, the GDS holds the time it was written, so the stamp over the partition's
views changed and the views were copied with new dates, and the stock flow reruns a top on a newer
LEF or Liberty file. The rebuilt databases were the same as before at every stage (the stages'
database checksums in the flows' logs). The views are now copied only where their content changed:
after ``make bank-abstract``, ``make top-route`` redid only the GDS merge, which the stock flow
always redoes.

Not run
-------

``make signoff-1.0`` was not run for this release.

The router's cures against neighbours' noise stay off at the top, as in release 1.1. The top's
global-route overflow is open (above). No trial of a change to the fill input's RTL was made for
its hold buffers. The estimate of timing after the early clock moves rests on placement
parasitics; the moves are judged at sign-off only.
