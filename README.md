# KV-cache compaction engine

<img src="runs/kvc_top_small.png" align="right" width="200" alt="routed kvc_top">

The engine sits beside one attention core of an LLM inference accelerator.
After speculative-decoding verification it gathers the accepted path's K and
V rows, which are scattered over draft-tree slots, rewrites them into
contiguous slots and frees the rejected ones. It holds 256 slots of eight
256-bit beats in four banks of SRAM shared by attention reads, KV fills and
moves, and runs at 1.0 GHz in ASAP7.

The design is a top level, `kvc_top`, with four instances of one hardened
bank partition, `kvc_bank`, on an L-shaped outline: 18 SRAM macros and about
98,600 cells. The picture shows the routed top of release 1.1, with the
partitions in the arms and the top's logic in the elbow (run: `make
r11-top-image` in the checkout of the clean `make signoff` at commit f37c972; the top's
eighth route with both releases' changes, `runs/runs.rst`).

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
| 1.1 | release 1.0 with every move beat read within 8 cycles of its first issue and a wait limit for the fill buffer's head, as an ECO on release 1.0's routed partition and top | the commit that carries this table; the commits after f37c972 change documents, run records and the hand-off's file list only | `make signoff SIGNOFF_FLAGS=--release` on a clean checkout at f37c972 |

Tags `v1.0` and `v1.1` may name the same commits; the table does not rest on them.

## Status: release 1.1

Release 1.1 is the design of this checkout. Its figures come from one
`make signoff SIGNOFF_FLAGS=--release` on a clean checkout at commit
f37c972, which rebuilt the frozen design, release 1.0's ECO and this
release's ECO and gave SIGNOFF PASS under the release bars for release
1.1's configurations, the changed partition `kvc_bank_r11` and the top with
it, `kvc_top_r11`; flat timing across both levels meets setup and hold in
both modes at SS and FF, and every check of the project's own passed. The
design is signed off. Release 1.0's configurations stay in `signoff/`;
`make signoff-1.0` builds the same layouts and signs them off as released,
which was not run for this release. The items under Open are targets of the
project's own that are not met, and things that no check measures.

Release 1.1 is a functional ECO on release 1.0's routed databases. Every
move beat is read at most 8 cycles after the first time the top sends it,
whatever the attention reads: the top no longer cancels the successor of a
refused beat, and chooses no new beat for a cycle in which a re-issue
leaves, so that no beat is dropped; the bank never refuses a re-issue
(release 1.0's age limit). The head of each bank's fill buffer takes the
port once it has waited 3 cycles, so a lane that reads one sub-bank in
every cycle no longer holds a fill and the accepts behind it
(specification, Age limit; review findings R23, R24 and R27 to R32).

| target | specification | measured | run |
| --- | --- | --- | --- |
| clock, setup at SS (0.63 V, 100 C, 5% OCV, 30 ps) | met | partition +19.2 ps (+28.4 ps in release 1.0, +113.5 ps frozen), top +11.5 ps (+19.1 ps), flat across both levels +11.3 ps (+17.9 ps) | sign-off of each level; `make flat-timing-r11` |
| hold at SS and FF (8 ps uncertainty) | met | partition +9.0 ps, top +9.6 ps, flat +7.8 ps, all at FF | same runs |
| scan shift at 100 MHz | met | flat setup +6,195.5 ps at SS, hold +7.8 ps at FF; 20 chains flushed on the routed netlists, with the change's four new flip-flops on the partition's chains | `make flat-timing-r11`, `make scan-flush-r11` |
| attention read, request to data | at most 10 cycles | 7 with nothing else running; within 10 for a read with no earlier read outstanding beside moves and fills of its bank, 8n + 14 with n outstanding | bench `+test=workload`, `+test=age_limit`; `make targets-check-r11` |
| hazard compare against 24 pending moves | one cycle | 96 of 96 entry and lane pairs in one cycle, worst slack 38.3 ps | `make targets-check-r11` |
| moves | 16-slot path in 32 cycles | 32 (`path16_cycles`) | bench `+test=workload` |
| fills | one beat a cycle | 1.00 (`fill_cycles_per_beat`) | bench `+test=workload` |
| age limit (late change) | a move beat starved by attention reads for at most 8 cycles | 6 cycles from its first issue (`move_wait_cycles`, a goal of `kvc_bank_r11` on the partition bench, and 6 in the probe with the real top over in-place shifts by 1 to 16 slots); `starved_path_cycles` 281 (bound 282) | partition bench `kvc_bank_tb`; `make r11-probe`; bench `+test=age_limit` |
| fill wait limit | a fill and the accepts behind it finish while a lane reads one sub-bank in every cycle | a fill head waits at most 4 cycles (`fill_wait_cycles` 4, a goal); the accept behind four held fills in 46 cycles (`held_fill_cycles`, bound 53, a goal of `kvc_top_r11`) | partition bench; bench `+test=wait_limits` |
| ECO size | changed and added cells under 3% of the partition's | partition 194 of 10,916 (1.78%: 124 added, 70 removed, counted from the frozen partition with release 1.0's change); top 47 of 54,908 (0.09%: 45 added, 2 resized) | sign-off `frozen`; `make r11-bank-check r11-top-check` |
| partition utilization | 54% | 54.4% at the routed database | sign-off `placement` |
| channels between stacked partitions | at most 12 um | 10.536 and 10.728 um | `make r11-routed-check` |
| SLVT share | at most 35% of cells | 2.0% | same run |
| static IR drop per rail, both levels added | at most 3% (1% partition, 2% top) | VDD 0.52% + 1.86% = 2.38%, VSS 0.50% + 1.57% = 2.07% | sign-off `ir` of `kvc_bank_r11` and `kvc_top_r11` |
| layers | partitions M1 to M6, top M1 to M7, M8 and M9 for power | as specified | `make r11-routed-check` |
| cells | about 101,000 | 98,572 by the sign-off count (4 x 10,916 + 54,908) | sign-off of each level |
| SRAM macros | 18 | 18 (4 x 4 + 2) | sign-off `macros` at both levels |
| power (workload, TT) | none given | 137.9 mW, of which 25.9 mW in each partition (measured under the top bench's workload) | sign-off `power` of `kvc_top_r11`; `make r11-bank-power` |
| sign-off | SIGNOFF PASS at every level | `kvc_bank_r11` and `kvc_top_r11` SIGNOFF PASS under `--release` | `make signoff` at f37c972 |
| coverage | 90% of lines and branches | top 99.9% and 99.6%, partition 100% and 100% (the partition bench alone) | sign-off `coverage`, also in CI |

Closed in this release:

- Every move beat is read within 6 cycles of its first issue (2 or 6), also
  in chains of compaction in place, where release 1.0 read beats up to 28
  cycles after their first issue (R23). The bound is judged by `signoff run`
  on the partition bench, which is the main bench of the changed partition's
  configuration, and by the probe with the real top.
- A fill head that a lane's reads of its sub-bank hold is written within 4
  cycles, so the fill, the fills behind it and the accepts behind them
  finish while the reads last (R24); the top bench's R24 case expects the
  free report while the reads last.
- The change is made on release 1.0's routed databases: the partition's
  by the cone compare of the ECO stage, the top's by an edit of its netlist
  that the sign-off proves equal to the changed RTL; no cell of either
  frozen layout moved, and outline and pins are kept.
- A race in the top bench's random traffic, which could fill a slot that a
  pending accept frees against the interface's rule, is fixed, and the bench
  now fails on such a fill.

Open:

- The top's global route still ends 57 tracks over the adjusted capacity
  on 56 gcell edges at the mouth of the north arm's channel; every such edge
  has free tracks and detailed routing ends with no violation, but the
  overflow is not 0 after four trials (`runs/top_closure.rst`).
- The router's cures against neighbours' noise are off. On all nets they
  cost 17,426 buffers, triple the overflow and 51 ps of setup at global
  route, and they cannot be limited to the nets over the partitions, so
  those nets carry no noise margin, which no check measures.
- Most of the top's remaining hold buffers lie on the east-arm partitions'
  move data into the crossbar input registers, where the routed top has
  about 50 ps more hold slack at FF than it needs (`runs/top_closure.rst`).
- The top keeps its cancels for stale views and its drop of a new beat that
  meets a re-issue, as routed; with the new rule neither acts, which an
  assertion checks in every run, but the logic stays in the layout.
- The partition's ECO mapped the new attention grant with nine cells after
  the request buffer's sub-bank where release 1.0 had four, so its worst
  path lost 9.5 ps (`runs/release_1_1.rst`). The top's `rtl` check rests 16
  of 42,490 compare points on random cycles.
- Two mutants of the top survive (28 of 30 caught), both in units that the
  release does not change: the score compare of the bank matching
  (`kvc_move_match`) stuck at 1, and `mark_older` stuck at 1 in the fill
  input. No better test was written for them in this release.
- The review covered a first form of the change; the final form of the
  urgent fill (it holds the attention read of either sub-bank) and the top's
  rule for a re-issue's cycle were checked by the benches, the probe, the
  search of the bank's arbitration and the pipeline model, but not reviewed
  again. The pipeline model runs at three beats a slot, and the head's
  bounds of 7 and 8n + 8 are checked there but not reached.
- The partition bench, the main bench of the changed partition, is a stress
  bench; the top's supply analysis takes each partition's power from a
  separate run under the top bench's workload (`make r11-bank-power`).
- Release 1.0's items that remain: the top's flow and sign-off read the
  partition's mission-mode views in both modes; two mutants of the frozen
  `kvc_bank` survive its own configuration (`err_slot[4]`, `data_move_q`
  reset); the supply analysis draws each partition's current at the middle
  of its M6 supply pins; the SRAM views are typical only and the SRAM
  macros are empty cells in the GDS, so paths through them and their power
  are estimates; the sign-off DRC runs on a sample of the top's windows.


## Release 1.2: in progress, not signed off

Release 1.2 recovers power and hold buffers in a new layout of release 1.1's
function with the same outline, pins and floorplan. Its RTL is in
`eco/r1.2` (clock gates on the registers that hold their value in most
cycles and on every SRAM macro's clock, and the move generator's cancel and
drop logic removed; specification, Clock gating), and the locked benches of
release 1.1 pass on it unchanged with release 1.1's figures. `make
r12-bank-abstract` and `make r12-top-route` lay both levels out with the
frozen flows on its sources; `signoff/kvc_bank_r12.toml` and
`signoff/kvc_top_r12.toml` are its sign-off configurations, with release
1.1's bench figures and the power target of 131.0 mW as goals. `make
r11-measure` and `make r12-measure` give power by unit and kind of cell and
hold buffers by endpoint (`runs/release_1_2.rst`).

What stands, from trial layouts at 8 threads (not release runs): the
partition with the scan chains kept within clock branches holds 344 hold
buffers (release 1.1: 3,462), meets the sign-off's slack check (setup
+102.4 ps, hold +11.7 ps) and draws 18.663 mW under the top bench's
workload (25.886 mW), so the partitions alone draw 28.9 mW less. Open for
release 1.2: global-route overflow at both levels (partition 17 tracks, top
30), the top's hold buffers (2,386 at global route against the target of
under 1,400; the fill input's entry registers take 775), the top's setup
(the flow's estimate at global route -48.8 ps), the top's power and IR drop
not measured, no level signed off, flat timing, scan flush, four-state
check and LEF compare not run on its layouts, the design review of the
change not held, the score-compare mutant in the move generator and the single-record form
of `mark_older` in the fill input (review R33 and R34; the partition's two
mutants are caught by its own bench, R35 and R36), and `make signoff`, CI's flow stage and
`make handoff` still on release 1.1. The partition's stitch script repeats
most of the frozen one, which stays as it was for the frozen layouts.

## Building and testing

The sign-off command `signoff` must be installed; it judges every level
(`signoff/kvc_bank_r11.toml` and `signoff/kvc_top_r11.toml` for release
1.1, `signoff/kvc_bank.toml`, `signoff/kvc_top.toml`, `signoff/kvc_bank_eco.toml`
and `signoff/kvc_top_eco.toml` for the frozen design and release 1.0). Only
its SIGNOFF PASS counts as signed off. The flow is OpenROAD-flow-scripts in
`$FLOW_HOME`.

| command | what it does |
| --- | --- |
| `make test` | the CI checks: bench, design, coverage and mutants at both levels, of release 1.0 (`make test-eco`), of release 1.1 (`make test-r11`) and of release 1.2 (`make test-r12`: the partition with coverage and mutants, the top's bench); the bench in the second simulator and the four-state check after reset; reference model and check tests; the partition through placement with its equivalence check; early sign-off at both levels; the partition's floorplan check |
| `make signoff` | every level of every release from its sources to GDS (the frozen design, release 1.0's ECO on the routed partition and the top's ECO stage, release 1.1's ECO on both of release 1.0's databases), `signoff run` on release 1.1's configurations, then flat timing, the scan flush, the four-state check on the routed netlists, the checks of the routed layouts against the targets, the share of changed cells at each level and the probe of the partitions' beat commands; outside CI, about 1 h 3 min at 4 threads on the machine of the release run (the time depends on the machine); `SIGNOFF_FLAGS=--release` applies the release bars |
| `make signoff-1.0` | the same layouts, and the sign-off of the frozen design and of release 1.0 with their checks, as released |
| `make r11-bank`, `make r11-top` | release 1.1's change on release 1.0's routed partition and top (patches in `eco/r1.1/`, the top's edit in `flow/scripts/r11_top_netlist.py`) |
| `make bank-eco`, `make top-eco` | release 1.0's change on the routed partition (patches in `eco/`), and the top with the changed partition |
| `make handoff` | the views of release 1.1 for the chip in `build/handoff`: GDS, LEF, netlist, a timing view for each mode and corner, SPEF for each corner, constraints for each mode, the partition's port budgets, both ECO databases, scripts and RTL patches, and a MANIFEST; `make handoff-eco` and `make handoff-frozen` pack release 1.0 and the frozen design, `make handoff-pack` packs from the folders in `BANK_HANDOFF_RESULTS`, `BANK_HANDOFF_ABSTRACT`, `TOP_HANDOFF_RESULTS` and `TOP_HANDOFF_ABSTRACT` |
| `make model`, `make model-eco`, `make model-r11` | the Murphi protocol models of the frozen design, of release 1.0 and of release 1.1 (outside CI) |
| `make r11-probe`, `make eco-probe` | the simulator probe of the partitions' beat commands beside the top bench (`move_wait_cycles` from the first issue), for release 1.1 and 1.0 |
| `make flat-timing-r11`, `make scan-flush-r11`, `make xcheck-r11` | flat timing across both levels from the sign-off command's netlists and parasitics, the scan flush and the four-state check on release 1.1's routed netlists; `make flat-timing`, `make scan-flush`, `make xcheck` do the same for the frozen design |
| `make r11-routed-check`, `make targets-check-r11`, `make r11-bank-check`, `make r11-top-check` | the targets that the sign-off command does not measure, on release 1.1 |
| `make bank-route`, `make top-route` | each level to its routed database and GDS; `make bank-abstract` and `make top-abstract` write each level's LEF and a timing view for each mode and corner |
| `make bank-place`, `make top-place`, `make bank-check`, `make top-check` | each level through placement, and its floorplan check |

`.ci/run` installs what CI needs and calls `make test`.
