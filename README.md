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
98,000 cells. The picture shows the routed top, with the partitions in the
arms and the top's logic in the elbow (run: `make top-route`, fifth top
route in `runs/runs.rst`, commit 47c6a79).

The specification is in `doc/` (the design in `spec.rst`, the ports,
packets and registers in `interface.rst`, the review table in
`design_review.rst`, the floorplans in `floorplan_bank.rst` and
`floorplan_top.rst`, the notes for the chip's integration in
`integration.rst`). The tools that run each step, and their versions, are
listed in `tools/README.rst`.

## Status

Both levels are routed to GDS and have been through the whole sign-off
command. The partition `kvc_bank` gives SIGNOFF PASS. The top `kvc_top` is
not signed off: on its sixth route, whose supply grid keeps the M8 and M9
width rule, every check passes but its size, which is over the locked
limit, and its VDD drop, 2.21% against the top's 2% share (2.73% with the
partition's, against 3% for the rail). Its fifth route, with M9 straps wider
than that rule allows, gave SIGNOFF OPEN on the size alone. Flat timing
across both levels meets setup and hold in both modes at SS and FF. The RTL
is frozen at commit bd9016a, with the outline given in the specification's
section on the outline and RTL freeze. Open items stand in
`signoff/pending`; run records are in `runs/`. The figures below come from
the partition's second route (commit 46c0f9b) and the top's sixth route
(commit dc09126); `make signoff` from a clean checkout at commit 3949558
rebuilt both levels of the fifth route to the same figures in 56 minutes,
with every check of its own passing.

| target | specification | measured | run |
| --- | --- | --- | --- |
| clock, setup at SS (0.63 V, 100 C, 5% OCV, 30 ps) | met | partition +113.5 ps, top +50.5 ps, flat across both levels +44.9 ps | sign-off of each level; `make flat-timing`; commits 46c0f9b and dc09126 |
| hold at SS and FF (8 ps uncertainty) | met | partition +8.5 ps, top +12.1 ps, flat +8.7 ps (FF) | same runs |
| scan shift at 100 MHz | met | setup +6,129 ps and hold +19.6 ps flat; 20 chains flushed on the routed netlists | `make flat-timing`, `make scan-flush`, commit dc09126 |
| attention read, request to data | at most 10 cycles | 7 | bench `+test=workload` in sign-off; `make targets-check` |
| hazard compare against 24 pending moves | one cycle | 96 of 96 entry and lane pairs in one cycle, worst slack +81.2 ps | `make targets-check`, commits 47c6a79 and 3949558 |
| moves | 16-slot path in 32 cycles | 32 (`path16_cycles`) | bench `+test=workload` |
| partition utilization | 54% | 54.4% at the routed database | `make bank-routed-check`, commit 46c0f9b |
| channels between stacked partitions | at most 12 um | 10.536 and 10.728 um | `make top-routed-check`, commit dc09126 |
| SLVT share | at most 35% of cells | top 2.0%, partition 0%, all 1.1% | same run |
| static IR drop per rail, both levels added | at most 3% (1% partition, 2% top) | VDD 0.52% + 2.21% = 2.73% (the top over its share), VSS 0.50% + 1.47% = 1.97%; 2.18% and 1.67% on the fifth route | sign-off `ir` of each level, commits 46c0f9b and dc09126 |
| layers | partitions M1 to M6, top M1 to M7, M8 and M9 for power | as specified | `make bank-routed-check top-routed-check` |
| cells | about 101,000 | 98,373 by the sign-off count (4 x 10,888 + 54,821); 163,987 in the routed databases with taps, tree and repair cells | sign-off of each level |
| SRAM macros | 18 | 18 (4 x 4 + 2) | sign-off `macros` at both levels |
| power on the workload, TT | no limit; it sets the static drop | partition 25.7 mW, top 136.8 mW with its four partitions | sign-off `power` of each level |
| coverage | 90% of lines and branches | top 99.9% and 99.8%, partition 100% and 100% | sign-off `coverage`, also in CI |
| sign-off | SIGNOFF PASS at every level | `kvc_bank` PASS; `kvc_top` fails `ir` (VDD) and is open on size; OPEN on size alone on the fifth route | `signoff run`, commits 46c0f9b, dc09126 and 47c6a79 |

Closed: the bench targets; the partition's sign-off; setup and hold of the
top in every mode and corner, and of both levels flat; equivalence of both
levels with their RTL; scan chains (20 chains flushed on the routed
netlists); the four-state check after reset at both levels; coverage and
mutants at both levels; the floorplan targets (utilization, channels, SLVT,
pin sides, macro orientation, chains, routing layers) on the routed layouts;
the clock trees, which reach the four partition pins within 15 ps of each
other and every register of both levels within 63.1 ps at SS.

Open:

- The top is over its locked size: 54,821 cells by the sign-off count
  against 1.5 times the planned 34,000 (`kvc_top:size`, open in
  `signoff/pending`). The plan did not count the move table and scheduler
  (21,700 cells) nor the top's 256-bit registers; the specification's size
  section gives the count by unit. The locked planned sizes are also twice
  the requirements' estimates (listed as `limits-cells`).
- The top's VDD drop is 2.21% against its 2% share on the sixth route
  (`kvc_top:ir:drop/VDD`), with M9 straps of 2 um, the widest that the M8 and
  M9 rule allows; 4 um straps gave 1.66% but broke that rule, which the
  kit's deck does not check. Two straps of each supply every 10 um are the
  next step; pdngen laid only one of the two patterns when it was tried.
- So `kvc_top` is not signed off, and neither is the design.
- The age limit in the bank arbiter, the planned ECO, has not been made. Until
  then a move beat can be starved by attention reads on its bank for as long
  as they last (bench figure `starved_path_cycles`, 2,143).
- The top's flow and its sign-off read the partition's mission-mode timing
  views (scan enable at 0) in both modes, so the top's shift-mode timing sees
  no scan paths inside a partition; the flat run times them. The shift-mode
  views of both levels go only into the hand-off.
- Two mutants of `kvc_bank` survive (28 of 30 caught, 20 of 20 in control
  logic): `err_slot[4]` stuck in cycles without a parity error, which the top
  never reads, and `data_move_q` not cleared by reset, which reloads the move
  output register while `mvo_valid` stays cleared. No test at the ports can
  see either.
- `path16_cycles` is 32 on the bench's patterns, but 4 of 620 random 16-slot
  patterns averaged about 32.2 cycles over five intervals (33 rounded up);
  over 20 paths they settle at 32.0 to 32.2.
- The supply drop at the top rests on the partitions' own workload power and
  on Liberty alone for the two top macros; the SRAM views are typical only,
  so paths through the macros are estimates.
- The kit's SRAM macros have no layout: the GDS of both levels holds them as
  empty cells, and DRC and LVS take them at their LEF pins.
- The partition's parasitics are extracted without the top's M7 supply
  straps, which cover 22% of each partition above its M6 wires, so the
  partition's timing views and flat timing leave out that load (review
  finding R21).

## Building and testing

The sign-off command `signoff` must be installed; it judges every level
(`signoff/kvc_bank.toml`, `signoff/kvc_top.toml`). Only its SIGNOFF PASS
counts as signed off. The flow is OpenROAD-flow-scripts in `$FLOW_HOME`.

| command | what it does |
| --- | --- |
| `make test` | the CI checks: bench, design, coverage and mutants at both levels; the bench in the second simulator and the four-state check after reset; reference model and check tests; the partition through placement with its equivalence check; early sign-off at both levels; the partition's floorplan check |
| `make signoff` | both levels from their sources to GDS, `signoff run` at each level, then flat timing, the scan flush, the four-state check and the checks of the routed layouts against the targets; outside CI, about an hour |
| `make bank-route`, `make top-route` | each level to its routed database and GDS; `make bank-abstract` and `make top-abstract` write each level's LEF and a timing view for each mode and corner |
| `make handoff` | the views of both levels for the chip in `build/handoff`: GDS, LEF, netlist, a timing view for each mode and corner, SPEF for each corner, constraints for each mode, the partition's port budgets and a MANIFEST; `make handoff-pack` packs them alone, from the folders in `BANK_HANDOFF_RESULTS`, `BANK_HANDOFF_ABSTRACT`, `TOP_HANDOFF_RESULTS` and `TOP_HANDOFF_ABSTRACT` (the flows' own by default) |
| `make flat-timing` | flat timing across both levels from the sign-off command's netlists and parasitics |
| `make scan-flush`, `make xcheck` | the scan flush on the routed netlists; the four-state check after reset |
| `make bank-routed-check`, `make top-routed-check`, `make targets-check` | the targets that the sign-off command does not measure |
| `make model` | the Murphi protocol models (outside CI) |
| `make bank-place`, `make top-place`, `make bank-check`, `make top-check` | each level through placement, and its floorplan check |

`.ci/run` installs what CI needs and calls `make test`.
