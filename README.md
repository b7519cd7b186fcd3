# KV-cache compaction engine

<img src="runs/kvc_top_r13_spares.png" align="right" width="200" alt="routed kvc_top with its spare groups">

The engine sits beside one attention core of an LLM inference accelerator.
After speculative-decoding verification it gathers the accepted path's K and
V rows, which are scattered over draft-tree slots, rewrites them into
contiguous slots and frees the rejected ones. It holds 256 slots of eight
256-bit beats in four banks of SRAM shared by attention reads, KV fills and
moves, and runs at 1.0 GHz in ASAP7.

The design is a top level, `kvc_top`, with four instances of one hardened
bank partition, `kvc_bank`, on an L-shaped outline: 18 SRAM macros and about
96,300 cells, with about 4,500 spare cells more. The picture shows the cells of release 1.3's routed top,
with the partitions in grey in the arms, the top's logic in the elbow and
its spare groups in red (run: `make r13-spare-picture` on the routed top of
`make r13-top-route` in the checkout of the clean `make signoff` at commit 53d5f0d;
`runs/release_1_3.rst`).

The specification is in `doc/` (the design in `spec.rst`, the ports,
packets and registers in `interface.rst`, the review table in
`design_review.rst`, the floorplans in `floorplan_bank.rst` and
`floorplan_top.rst`, the notes for the chip's integration in
`integration.rst`). The tools that run each step, and their versions, are
listed in `tools/README.rst`.

## Releases

| release | design | commit | figures from |
| --- | --- | --- | --- |
| 1.0 | the frozen design and the age limit in the bank arbiter, as an ECO on the routed partition | d70700d | `make signoff SIGNOFF_FLAGS=--release` on a clean checkout at 08e4a6d |
| 1.1 | release 1.0 with every move beat read within 8 cycles of its first issue and a wait limit for the fill buffer's head, as an ECO on release 1.0's routed partition and top | 7426cab | `make signoff SIGNOFF_FLAGS=--release` on a clean checkout at f37c972 |
| 1.2 | release 1.1's function with clock gates on the registers that hold their value in most cycles and on every SRAM macro's clock, laid out anew at both levels with release 1.1's outline, pins and floorplan | 7f87460; after 5d6933b, commit bac3bf0 added a trial script and 4c6347f changed how the top copies the partition's views, and the release 1.2 databases that the changed flow rebuilt in the checkout of the second clean run were identical (`runs/release_1_2.rst`, Repeat of the release run) | `make signoff SIGNOFF_FLAGS=--release` on a clean checkout at 5d6933b |
| 1.3 | release 1.2's function laid out anew at both levels with spare cells, on release 1.2's outline, pins and floorplan, and tests for the mutants of R33 and R34 | the commit that carries this table; its layouts are those of 53d5f0d, which the later commits rebuild unchanged while they strengthen the sign-off's constraints and flat timing (Status) | `make signoff SIGNOFF_FLAGS=--release` on a clean checkout at a981523 |

Tags `v1.0` and `v1.1` may name the same commits; the table does not rest on them.
`make signoff` signs off release 1.3, `make signoff-1.2` release 1.2,
`make signoff-1.1` release 1.1 and `make signoff-1.0` the frozen design and
release 1.0, each from the same layouts, with their own configurations.
The clean run of release 1.3 at a981523 built those layouts and ran none of
the earlier releases' sign-offs (2 h 1 min with `PNR_THREADS=8`, the
checkout left clean). The earlier releases' configurations read the same
constraint files as release 1.3's, so at this commit their sign-offs judge
them under the constraints described below, and none of them was run; the
runs in the table's last column signed them off as released. CI
(`.ci/run` on a clean clone, with an empty HOME and an empty build folder)
passed on a clone whose tree is that of commit 05ca3bd, which holds release
1.3's checks, in 25 min 37 s at 4 threads beside both release 1.3 sign-off
runs, at commit a742cbd, with release 1.4's function work, in 21 min 1 s
with little beside it, and at commit e37250c, with the stricter sign-off,
in 27 min 53 s beside the sign-off runs that recorded its figures.

## Status: release 1.3

Release 1.3 is the design of this checkout. Its figures come from one
`make signoff SIGNOFF_FLAGS=--release` on a clean checkout at commit
a981523, which rebuilt every release and gave SIGNOFF PASS under the
release bars for release 1.3's partition `kvc_bank_r13` and top
`kvc_top_r13`; flat timing across both levels meets setup and hold in both
modes at SS and FF, and every check of the project's own passed. The design
is signed off.

Since release 1.3 was first signed off at 53d5f0d, its sign-off is
stricter, on the same layouts. In the top's shift mode `scan_en` is free at
the shift budget of every port, so its paths to the scan flip-flops, the
clock gates' test enables and the partitions are timed at SS and FF, and
the partition's shift budget on `scan_en` is 5,000 ps, which covers the
top's scan_en tree. The setup checks of the slot map and the descriptor
queue take the 10% late derate of a typical-only view
(`constraints/kvc_top.macros.sdc`), as the partition's macro does. Flat
timing fails on any negative setup, hold or boundary slack and on a
partition's `scan_en` budget that the top's tree misses
(`runs/release_1_3.rst`, Sign-off constraints). The items under Open are targets of the project's own that
are not met, and things that no check measures.

Release 1.3 keeps release 1.2's RTL, outline, pins and floorplan and lays
both levels out anew with spare cells, so that a later fix can be made in
metal alone (floorplans of both levels, Spare cells and Metal-only
changes). Each level holds groups of 16 cells (a scan flip-flop on the
clock tree and a chain, NAND2, NOR2, AOI21, OAI21, AND2, OR2, XOR2,
inverters, a BUFx8 and their tie cells) on a square grid: 36 groups in each
partition and 138 in the top. Hold repair alone may take the library's
delay cells, and the hold figures below count every delay cell whatever
its name. The release's bench adds a unit bench of the move generator's
matcher and fill-record cases in the top's `hazards` run, which catch the
mutants of review R33 and R34 (`runs/release_1_3.rst`).

| target | specification or goal | measured | run |
| --- | --- | --- | --- |
| clock, setup at SS (0.63 V, 100 C, 5% OCV, 30 ps) | met | partition +120.7 ps, top +17.5 ps, flat across both levels +2.5 ps (release 1.2: +118.3, +29.9, +18.5); the worst path at both the top and flat runs from `fill_valid` to the enable of a fill entry's clock gate | sign-off of each level; `make flat-timing-r13` |
| hold at SS and FF (8 ps uncertainty) | met | partition +9.5 ps, top +9.8 ps, flat +9.5 ps, all at FF (release 1.2: +11.2, +6.4, +10.1) | same runs |
| scan shift at 100 MHz | met | flat setup +4,624.7 ps at SS, on a path from `scan_en`, hold +9.5 ps at FF; `scan_en` reaches the partitions' pins 4,695.7 ps after their mean clock at the latest (budget 5,000) and 172.8 ps at the earliest (budget 30); 20 chains flushed on the routed netlists, the spare flip-flops among them | `make flat-timing-r13`, `make scan-flush-r13` |
| SRAM setup checks derated by 10% (typical views) | met | worst setup into the partition's macro +122.9 ps, the slot map +152.9 ps and the descriptor queue +448.2 ps, flat at SS | `make flat-timing-r13` |
| spare cells | 1.5% to 3% of each level's standard-cell area, every standard cell within 30 um of a complete group | partition 2.06% (36 groups), farthest cell 14.6 um; top 2.26% (138 groups), farthest cell 18.8 um | `make r13-spare-check` |
| power under the top bench's workload (TT) | at most 95.7 mW, a goal | 95.303 mW (94.717 mW in release 1.2), of which 18.547 mW in each partition (18.515 mW) | sign-off `power` and `goals` of `kvc_top_r13`; `make r13-bank-power` |
| hold repair cells in the routed partition: delay cells and cells named as hold buffers | under 500 | 439 (release 1.2: 1,394, of which 428 named) | `make r13-hold-check` |
| hold repair cells in the routed top | under 1,400 | 1,374 (release 1.2: 3,314, of which 1,212 named) | same run |
| delay cells outside hold repair | none | none: every repair runs with them barred but the hold repair of the tree and global-route stages | `flow/scripts/hold_delay_cells.tcl` |
| global-route overflow | partition 0; top no worse than 34 tracks (0 stays the project's target) | partition 0; top 31 tracks on 28 gcell edges, open against 0 | the flows' global-route logs |
| static IR drop per rail, both levels added | at most 3% (1% partition, 2% top) | VDD 0.43% + 1.33% = 1.77%, VSS 0.48% + 1.13% = 1.61% (release 1.2: 1.68% and 1.38%) | sign-off `ir`; `make targets-check-r13` |
| outline and pins | release 1.2's | both LEFs equal release 1.2's in size, pin names, layers, shapes and places | `make r13-lef-check` |
| partition utilization | 52% to 54.5%, spares included | 53.0% at the routed database | `make r13-routed-check` |
| channels between stacked partitions | at most 12 um | 10.536 and 10.728 um | same run |
| SLVT share | at most 35% of cells | 2.2% (top 4.0%, partition 0%) | same run |
| attention read, request to data | at most 10 cycles | 7 with nothing else running | bench `+test=workload`; `make targets-check-r13` |
| hazard compare against 24 pending moves | one cycle | 96 of 96 entry and lane pairs, worst slack 53.4 ps | `make targets-check-r13` |
| bench figures | release 1.2's or better | `path16_cycles` 32, `att_read_cycles` 7, `fill_cycles_per_beat` 1.00, `move_wait_cycles` 6, `fill_wait_cycles` 4, `held_fill_cycles` 46, `starved_path_cycles` 281 | sign-off `bench` and `goals`; `make r13-probe` |
| mutants R33 and R34 | each caught by a test | both caught: the matcher's unit bench and the `hazards` run, planted as faults in the top's sign-off; R33 still survives the sign-off's draw, which runs only the top bench | sign-off `faults` of `kvc_top_r13`; `make r13-match` |
| cells | about 101,000 | 96,276 by the sign-off count of the synthesized netlists (4 x 10,912 + 52,628), to which the layouts add 576 spare cells in each partition and 2,208 in the top | sign-off of each level |
| SRAM macros | 18 | 18 (4 x 4 + 2) | sign-off `macros` at both levels |
| layers | partitions M1 to M6, top M1 to M7, M8 and M9 for power | as specified | `make r13-routed-check` |
| sign-off | SIGNOFF PASS at every level | `kvc_bank_r13` and `kvc_top_r13` SIGNOFF PASS under `--release` | `make signoff` at a981523 |

Closed in this release:

- Both levels hold spare groups within reach of every cell, and release
  1.4's change can take its flip-flop and gates from them.
- Delay cells serve hold repair alone: the partition's port buffers and the
  top's rebuffers are ordinary buffers again, and the hold repair cells fall
  from 1,394 to 439 in the partition and from 3,314 to 1,374 in the top.
- The mutants of review R33 and R34 each have a test that catches them.
- The top's hold slack at FF rises from +6.4 to +9.8 ps.
- The top's synthesis now follows the partition's timing view, so a changed
  partition view synthesizes the top again.

Open:

- Synthesis and layout read each mode's constraints without
  `constraints/kvc_top.macros.sdc`, so release 1.3's top was laid out
  without the macros' check derate, which sign-off, flat timing and the
  views apply. With it, synthesis maps differently and the top's layout
  missed the overflow and hold-cell bars (`runs/release_1_3.rst`).
- The reference model expects zero in bits 7:0 of a free slot's map
  entry, which an entry never written since power-up may hold at any value
  (interface specification, Slot map entry), so the model would judge a
  read of such an entry wrongly.
- The top's global route ends 31 tracks over the adjusted capacity on 28
  gcell edges, within release 1.2's 34 but not the project's 0
  (`signoff/pending`); detailed routing ends with no violation at both
  levels.
- R33's mutant still survives the sign-off's mutant draw, which runs only
  the top bench; the matcher's unit bench catches it in CI and in the
  sign-off's `faults` check.
- Release 1.4, the CTRL bit 1 change in metal alone, is not made yet. Its
  RTL patch (`eco/r1.4`), the reference model, the specification and
  interface, and its bench patch with `+test=overrun_enable` are in, and
  `make test-r14` passes every top run on its sources outside CI; its
  layout stage on release 1.3's routed top, its sign-off with a `[frozen]`
  table and its release run are not. Its plan and the review's findings on
  it (R38 to R42) are in the floorplan of the top (Metal-only changes) and
  the review table.
- The hold repair counts change from run to run of the layout with small
  changes of its inputs (439 to 630 in the partition's trials, 1,374 to
  3,453 in the top's), so the margins under 500 and 1,400 are thin.
- Flat setup at SS is met by +2.5 ps (release 1.2: +18.5 ps), on
  `fill_valid` into the enables of the fill entries' clock gates, through a
  hold buffer that the entries' hold repair put on the shared input.
- The partition's hold slack at FF is +9.5 ps with a repair margin of 5 ps
  (release 1.2: +11.2 ps at 10 ps).
- Release 1.3's check targets repeat release 1.2's with other folders.
- Items of earlier releases that remain: the review read the gates' enable
  timing but did not time it; the partition's stitch script repeats most of
  the frozen one; the router's cures against neighbours' noise are off at
  the top, so the nets over the partitions carry no noise margin, which no
  check measures; the top's flow and sign-off read the partition's
  mission-mode views in both modes; the supply analysis draws each
  partition's current at the middle of its M6 supply pins; the SRAM views
  are typical only and the macros are empty cells in the GDS, so paths
  through them and their power are estimates; the sign-off DRC runs on a
  sample of the top's windows; the top's `rtl` check rests some compare
  points on random cycles.

## Release 1.2

Release 1.2 (the commit named in the release table) keeps release 1.1's
function with clock gates on the registers that hold their value in most
cycles and on every SRAM macro's clock, laid out anew at both levels. It
was signed off by the clean `make signoff SIGNOFF_FLAGS=--release` at
5d6933b, and again at b91c1cb (`runs/release_1_2.rst`, and this README at
7f87460 for its figures). `make signoff-1.2` builds the same layouts and
signs them off with its configurations, and `make handoff-1.2` packs its
views.

## Release 1.1

Release 1.1 (commit 7426cab) is a functional ECO on release 1.0's routed
databases: every move beat is read within 8 cycles of its first issue, and
the head of each bank's fill buffer takes the port once it has waited 3
cycles. It was signed off by the clean `make signoff SIGNOFF_FLAGS=--release`
at f37c972 (`runs/release_1_1.rst`, and this README at 7426cab for its
figures). `make signoff-1.1` builds the same layouts and signs them off
with its configurations, and `make handoff-1.1` packs its views.

## Building and testing

The sign-off command `signoff` must be installed; it judges every level
(`signoff/kvc_bank_r13.toml` and `signoff/kvc_top_r13.toml` for release
1.3, `signoff/kvc_bank_r12.toml` and `signoff/kvc_top_r12.toml` for release
1.2, `signoff/kvc_bank_r11.toml` and `signoff/kvc_top_r11.toml` for release
1.1, `signoff/kvc_bank.toml`, `signoff/kvc_top.toml`, `signoff/kvc_bank_eco.toml`
and `signoff/kvc_top_eco.toml` for the frozen design and release 1.0). Only
its SIGNOFF PASS counts as signed off. The flow is OpenROAD-flow-scripts in
`$FLOW_HOME`.

| command | what it does |
| --- | --- |
| `make test` | the CI checks: bench, design, coverage and mutants at both levels, of release 1.0 (`make test-eco`), of release 1.1 (`make test-r11`) and of release 1.3 (`make test-r13`, which holds every run of release 1.2: the partition with coverage and mutants, the top's bench in both simulators); the matcher's unit bench (`make r13-match`); the bench in the second simulator and the four-state check after reset; reference model and check tests; the frozen partition and release 1.3's through placement with their equivalence checks; early sign-off at both levels of the frozen design and of release 1.3; the partition's floorplan check |
| `make signoff` | every level of every release from its sources to GDS (the frozen design, release 1.0's ECO on the routed partition and the top's ECO stage, release 1.1's ECO on both of release 1.0's databases, release 1.2 and release 1.3 laid out anew at both levels), `signoff run` on release 1.3's configurations, then flat timing, the scan flush, the four-state check on the routed netlists, the checks of the routed layouts against the targets, the LEF compare with release 1.2, the spare and hold repair checks, the probe of the partitions' beat commands and the partition's workload power; outside CI, 2 h 1 min with `PNR_THREADS=8` on a clean checkout; `SIGNOFF_FLAGS=--release` applies the release bars |
| `make signoff-1.2` | the same layouts, and the sign-off of release 1.2 with its checks, on the constraint files of this commit |
| `make signoff-1.1` | the same layouts, and the sign-off of release 1.1 with its checks, on the constraint files of this commit |
| `make test-r14` | release 1.4's function (CTRL bit 1) on its sources in `build/r14/src`, release 1.3's with the patches in `eco/r1.4/`: lock, design and the top bench's runs, those of release 1.3 (seeds 3 to 5 of the random traffic in one run) and `+test=overrun_enable`; outside `make test`, 64 s on a machine with release 1.3's sources built |
| `make signoff-1.0` | the same layouts, and the sign-off of the frozen design and of release 1.0 with their checks, on the constraint files of this commit |
| `make r13-bank-abstract`, `make r13-top-route`, `make r13-top-abstract` | release 1.3's layouts, by the frozen flows on its sources (bench patches in `eco/r1.3/`) with the release's settings in `flow/r13/layout.mk`; `make r12-bank-abstract`, `make r12-top-route`, `make r12-top-abstract` do this for release 1.2 |
| `make r11-measure`, `make r12-measure` | power by unit and kind of cell and hold buffers by endpoint, from a release's sign-off runs and routed netlists |
| `make r11-bank`, `make r11-top` | release 1.1's change on release 1.0's routed partition and top (patches in `eco/r1.1/`, the top's edit in `flow/scripts/r11_top_netlist.py`) |
| `make bank-eco`, `make top-eco` | release 1.0's change on the routed partition (patches in `eco/`), and the top with the changed partition |
| `make handoff` | the views of release 1.3 for the chip in `build/handoff`: GDS, LEF, netlist, a timing view for each mode and corner, SPEF for each corner, constraints for each mode and the top's macro checks, the partition's port budgets, a map of the spare groups of each level, the RTL patches of releases 1.0 to 1.2, and a MANIFEST; `make handoff-1.2`, `make handoff-1.1`, `make handoff-eco` and `make handoff-frozen` pack release 1.2, release 1.1, release 1.0 and the frozen design, `make handoff-pack` packs from the folders in `BANK_HANDOFF_RESULTS`, `BANK_HANDOFF_ABSTRACT`, `TOP_HANDOFF_RESULTS` and `TOP_HANDOFF_ABSTRACT` |
| `make model`, `make model-eco`, `make model-r11` | the Murphi protocol models of the frozen design, of release 1.0 and of release 1.1 (outside CI) |
| `make r12-probe`, `make r11-probe`, `make eco-probe` | the simulator probe of the partitions' beat commands beside the top bench (`move_wait_cycles` from the first issue), for releases 1.2, 1.1 and 1.0 |
| `make flat-timing-r13`, `make scan-flush-r13`, `make xcheck-r13` | flat timing across both levels from the sign-off command's netlists and parasitics, in both modes at SS and FF, which fails on a negative setup, hold or boundary slack or a partition's `scan_en` budget that the top misses; the scan flush and the four-state check on release 1.3's routed netlists; the same targets with `-r12`, `-r11` and without a suffix do this for releases 1.2 and 1.1 and the frozen design |
| `make r13-routed-check`, `make r13-lef-check`, `make r13-spare-check`, `make r13-hold-check`, `make targets-check-r13`, `make r13-bank-power` | the targets that the sign-off command does not measure, the LEF compare with release 1.2, the spare groups, the hold repair cells and the partition's power under the top bench's workload, on release 1.3; the `r12` targets on release 1.2, and `make r11-routed-check`, `make targets-check-r11`, `make r11-bank-check`, `make r11-top-check` on release 1.1 |
| `make r13-spare-picture`, `make r13-match`, `make r13-probe` | the routed top with its spare groups marked; the matcher's unit bench; the simulator probe of release 1.3 |
| `make bank-route`, `make top-route` | each level to its routed database and GDS; `make bank-abstract` and `make top-abstract` write each level's LEF and a timing view for each mode and corner |
| `make bank-place`, `make top-place`, `make bank-check`, `make top-check` | each level through placement, and its floorplan check |

`.ci/run` installs what CI needs and calls `make test`.
