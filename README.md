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
96,600 cells. The picture shows the routed top of release 1.2, with the
partitions in the arms and the top's logic in the elbow (run: `make
r12-top-route` in the checkout of the clean `make signoff` at commit 5d6933b;
`runs/release_1_2.rst`).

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
| 1.2 | release 1.1's function with clock gates on the registers that hold their value in most cycles and on every SRAM macro's clock, laid out anew at both levels with release 1.1's outline, pins and floorplan | the commit that carries this table; the commits after 5d6933b change documents, run records and pictures only | `make signoff SIGNOFF_FLAGS=--release` on a clean checkout at 5d6933b |

Tags `v1.0` and `v1.1` may name the same commits; the table does not rest on them.
`make signoff` signs off release 1.2, `make signoff-1.1` release 1.1 and
`make signoff-1.0` the frozen design and release 1.0, each from the same
layouts, with the configurations as they were released. The clean run of
this release at 5d6933b built those layouts but ran neither `make
signoff-1.1` nor `make signoff-1.0`. A second clean `make signoff
SIGNOFF_FLAGS=--release`, at b91c1cb on another machine, gave the same
verdicts and the same value for every figure that `runs/signoff.csv`
records (1 h 43 min at 4 threads, beside CI and other runs). `make
signoff-1.1 SIGNOFF_FLAGS=--release` then ran in the same checkout (moved to
4c6347f during the run, which changes only how the top copies the
partition's views) and gave SIGNOFF PASS for `kvc_bank_r11` (30 passed)
and `kvc_top_r11` (31) with release 1.1's recorded figures, and every check
of the project's own passed (1 h 45 min; it rebuilt the frozen and release
1.2 tops from synthesis into identical databases, which commit 4c6347f has
since stopped). `make signoff-1.0` was not run for release 1.2. CI
(`.ci/run` on a clean clone, with an empty HOME and an empty build folder)
passed at commit b91c1cb in 20 min 35 s at 4 threads beside a `make
signoff` run, and at commit e91ee41 in 18 min 28 s with nothing beside it.

## Status: release 1.2

Release 1.2 is the design of this checkout. Its figures come from one
`make signoff SIGNOFF_FLAGS=--release` on a clean checkout at commit
5d6933b, which rebuilt every release and gave SIGNOFF PASS under the release
bars for release 1.2's partition `kvc_bank_r12` and top `kvc_top_r12`; flat
timing across both levels meets setup and hold in both modes at SS and FF,
and every check of the project's own passed. The design is signed off. The
items under Open are targets of the project's own that are not met, and
things that no check measures.

Release 1.2 keeps release 1.1's function, outline, pins and floorplan and
lays both levels out anew. Its RTL change (`eco/r1.2`; specification, Clock
gating) puts clock gates on the registers that hold their value in most
cycles (116 gates over 3,116 of the move generator's flip-flops, and the
free map, packet decoder, destination map, remap, report and fill input),
gates every SRAM macro's clock with an enable from the registered requests,
and removes the move generator's cancel and drop logic, which release 1.1
left unable to act. The locked benches of release 1.1 pass on it unchanged
with release 1.1's figures, and both releases ran side by side in the
simulator with no difference at any port or partition pin (review, R37).
The layout keeps each clock branch's flip-flops together on the scan chains
at both levels, clocks the top's crossbar input registers against the
partitions' insertion delay, and lets hold repair use the library's delay
cells (`runs/release_1_2.rst`).

| target | specification or goal | measured | run |
| --- | --- | --- | --- |
| clock, setup at SS (0.63 V, 100 C, 5% OCV, 30 ps) | met | partition +118.3 ps, top +29.9 ps, flat across both levels +18.5 ps (release 1.1: +19.2, +11.5, +11.3) | sign-off of each level; `make flat-timing-r12` |
| hold at SS and FF (8 ps uncertainty) | met | partition +11.2 ps, top +6.4 ps, flat +10.1 ps, all at FF | same runs |
| scan shift at 100 MHz | met | flat setup +6,125.5 ps at SS, hold +10.1 ps at FF; 20 chains flushed on the routed netlists | `make flat-timing-r12`, `make scan-flush-r12` |
| power under the top bench's workload (TT) | at most 131.0 mW, a goal | 94.717 mW (137.9 mW in release 1.1), of which 18.515 mW in each partition (25.886 mW) | sign-off `power` and `goals` of `kvc_top_r12`; `make r12-bank-power` |
| hold buffers in the routed partition | under 500 | 428 (3,462) | `make r12-measure` |
| hold buffers in the routed top | under 1,400 | 1,212 (2,576) | `make r12-measure` |
| global-route overflow | 0 at both levels | partition 0; top 34 tracks on 33 gcell edges (57 on 56), open | the flows' global-route logs |
| static IR drop per rail, both levels added | at most 3% (1% partition, 2% top) | VDD 0.35% + 1.33% = 1.68%, VSS 0.26% + 1.12% = 1.38% | sign-off `ir`; `make targets-check-r12` |
| outline and pins | release 1.1's | both LEFs equal release 1.1's in size, pin names, layers, shapes and places | `make r12-lef-check` |
| partition utilization | 52% to 54.5% | 52.7% at the routed database | `make r12-routed-check` |
| channels between stacked partitions | at most 12 um | 10.536 and 10.728 um | same run |
| SLVT share | at most 35% of cells | 2.7% | same run |
| attention read, request to data | at most 10 cycles | 7 with nothing else running | bench `+test=workload`; `make targets-check-r12` |
| hazard compare against 24 pending moves | one cycle | 96 of 96 entry and lane pairs, worst slack 80.6 ps | `make targets-check-r12` |
| bench figures | release 1.1's or better | `path16_cycles` 32, `att_read_cycles` 7, `fill_cycles_per_beat` 1.00, `move_wait_cycles` 6, `fill_wait_cycles` 4, `held_fill_cycles` 46, `starved_path_cycles` 281 | sign-off `bench` and `goals`; `make r12-probe` |
| cells | about 101,000 | 96,649 by the sign-off count (4 x 10,912 + 53,001) | sign-off of each level |
| SRAM macros | 18 | 18 (4 x 4 + 2) | sign-off `macros` at both levels |
| layers | partitions M1 to M6, top M1 to M7, M8 and M9 for power | as specified | `make r12-routed-check` |
| sign-off | SIGNOFF PASS at every level | `kvc_bank_r12` and `kvc_top_r12` SIGNOFF PASS under `--release` | `make signoff` at 5d6933b, and again at b91c1cb |

Closed in this release:

- Power under the workload falls by 31%, most of it at the SRAM macros'
  clock pins, which draw no power in cycles without an access.
- The partition's scan chains no longer step between clock branches (3,158
  hold buffers on scan links to 32), and the top's crossbar needs no hold
  buffer (963 in release 1.1).
- The partition's global route ends with no overflow.
- The top's cancel and drop logic that release 1.1 left inert is gone.
- A hang of the top bench's random traffic in the second simulator (an
  accept cut off after its first word) is fixed in the release's bench
  patch, and the release's top bench runs in that simulator in CI.

Open:

- The top's global route ends 34 tracks over the adjusted capacity on 33
  gcell edges at the mouth of the north arm's channel, where 1,894 nets of
  the north partitions cross 50 um; four changes did not clear it, and
  detailed routing ends with no violation (`signoff/pending`,
  `runs/release_1_2.rst`).
- Most of the top's remaining hold buffers lie on the fill input's entries
  from the fill data ports, whose clock gates have no room to move up the
  tree; no RTL change was tried for them.
- The top's hold slack at FF is +6.4 ps against +9.6 ps in release 1.1
  (flat +10.1 ps).
- One mutant of the top survives in the sign-off's draw (29 of 30 caught,
  all 20 in control logic): the score compare of `kvc_move_match` stuck at
  1 (review R33 says why no port shows it). The single-record form of
  `mark_older` stuck at 1 in the fill input (R34) has no test that catches
  it. The partition's configuration catches all it draws.
- The review read the gates' enable timing but did not time it; the gated
  enables are timed by sign-off, which passes.
- The partition's stitch script repeats most of the frozen one, and the
  top's ordering by branch repeats the partition's, because the frozen
  layouts keep their scripts.
- Items of earlier releases that remain: the router's cures against
  neighbours' noise are off at the top, so the nets over the partitions
  carry no noise margin, which no check measures; the top's flow and
  sign-off read the partition's mission-mode views in both modes; the
  supply analysis draws each partition's current at the middle of its M6
  supply pins; the SRAM views are typical only and the macros are empty
  cells in the GDS, so paths through them and their power are estimates;
  the sign-off DRC runs on a sample of the top's windows; the top's `rtl`
  check rests some compare points on random cycles.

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
(`signoff/kvc_bank_r12.toml` and `signoff/kvc_top_r12.toml` for release
1.2, `signoff/kvc_bank_r11.toml` and `signoff/kvc_top_r11.toml` for release
1.1, `signoff/kvc_bank.toml`, `signoff/kvc_top.toml`, `signoff/kvc_bank_eco.toml`
and `signoff/kvc_top_eco.toml` for the frozen design and release 1.0). Only
its SIGNOFF PASS counts as signed off. The flow is OpenROAD-flow-scripts in
`$FLOW_HOME`.

| command | what it does |
| --- | --- |
| `make test` | the CI checks: bench, design, coverage and mutants at both levels, of release 1.0 (`make test-eco`), of release 1.1 (`make test-r11`) and of release 1.2 (`make test-r12`: the partition with coverage and mutants, the top's bench in both simulators); the bench in the second simulator and the four-state check after reset; reference model and check tests; the frozen partition and release 1.2's through placement with their equivalence checks; early sign-off at both levels of the frozen design and of release 1.2; the partition's floorplan check |
| `make signoff` | every level of every release from its sources to GDS (the frozen design, release 1.0's ECO on the routed partition and the top's ECO stage, release 1.1's ECO on both of release 1.0's databases, release 1.2 laid out anew at both levels), `signoff run` on release 1.2's configurations, then flat timing, the scan flush, the four-state check on the routed netlists, the checks of the routed layouts against the targets, the LEF compare with release 1.1, the probe of the partitions' beat commands and the partition's workload power; outside CI, 48 min at 4 threads on the machine of the release run and 1 h 43 min on another beside other runs; `SIGNOFF_FLAGS=--release` applies the release bars |
| `make signoff-1.1` | the same layouts, and the sign-off of release 1.1 with its checks, as released |
| `make signoff-1.0` | the same layouts, and the sign-off of the frozen design and of release 1.0 with their checks, as released |
| `make r12-bank-abstract`, `make r12-top-route`, `make r12-top-abstract` | release 1.2's layouts, by the frozen flows on its sources (patches in `eco/r1.2/`) with the release's settings in `flow/r12/layout.mk` |
| `make r11-measure`, `make r12-measure` | power by unit and kind of cell and hold buffers by endpoint, from a release's sign-off runs and routed netlists |
| `make r11-bank`, `make r11-top` | release 1.1's change on release 1.0's routed partition and top (patches in `eco/r1.1/`, the top's edit in `flow/scripts/r11_top_netlist.py`) |
| `make bank-eco`, `make top-eco` | release 1.0's change on the routed partition (patches in `eco/`), and the top with the changed partition |
| `make handoff` | the views of release 1.2 for the chip in `build/handoff`: GDS, LEF, netlist, a timing view for each mode and corner, SPEF for each corner, constraints for each mode, the partition's port budgets, the RTL patches of releases 1.0 to 1.2, and a MANIFEST; `make handoff-1.1`, `make handoff-eco` and `make handoff-frozen` pack release 1.1, release 1.0 and the frozen design, `make handoff-pack` packs from the folders in `BANK_HANDOFF_RESULTS`, `BANK_HANDOFF_ABSTRACT`, `TOP_HANDOFF_RESULTS` and `TOP_HANDOFF_ABSTRACT` |
| `make model`, `make model-eco`, `make model-r11` | the Murphi protocol models of the frozen design, of release 1.0 and of release 1.1 (outside CI) |
| `make r12-probe`, `make r11-probe`, `make eco-probe` | the simulator probe of the partitions' beat commands beside the top bench (`move_wait_cycles` from the first issue), for releases 1.2, 1.1 and 1.0 |
| `make flat-timing-r12`, `make scan-flush-r12`, `make xcheck-r12` | flat timing across both levels from the sign-off command's netlists and parasitics, the scan flush and the four-state check on release 1.2's routed netlists; the same targets with `-r11` and without a suffix do this for release 1.1 and the frozen design |
| `make r12-routed-check`, `make r12-lef-check`, `make targets-check-r12`, `make r12-bank-power` | the targets that the sign-off command does not measure, the LEF compare with release 1.1 and the partition's power under the top bench's workload, on release 1.2; `make r11-routed-check`, `make targets-check-r11`, `make r11-bank-check`, `make r11-top-check` on release 1.1 |
| `make bank-route`, `make top-route` | each level to its routed database and GDS; `make bank-abstract` and `make top-abstract` write each level's LEF and a timing view for each mode and corner |
| `make bank-place`, `make top-place`, `make bank-check`, `make top-check` | each level through placement, and its floorplan check |

`.ci/run` installs what CI needs and calls `make test`.
