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
arms and the top's logic in the elbow (run: `make top-route`, the top's
eighth route in `runs/runs.rst`, from the clean `make signoff` at commit
08e4a6d).

The specification is in `doc/` (the design in `spec.rst`, the ports,
packets and registers in `interface.rst`, the review table in
`design_review.rst`, the floorplans in `floorplan_bank.rst` and
`floorplan_top.rst`, the notes for the chip's integration in
`integration.rst`). The tools that run each step, and their versions, are
listed in `tools/README.rst`.

## Status: release 1.0

Release 1.0 is the commit tagged `v1.0`. Its figures come from one
`make signoff SIGNOFF_FLAGS=--release` on a clean checkout at commit
08e4a6d, which the tagged commit follows with the README, the integration
notes and the records in `runs/` alone. That run built both levels from
their sources, made the age-limit ECO on the routed partition (`eco/`,
`make bank-eco top-eco`), and gave SIGNOFF PASS under the release bars at
all four configurations: the frozen partition `kvc_bank`, the frozen top
`kvc_top`, the changed partition `kvc_bank_eco` and the top with it,
`kvc_top_eco`. Flat timing across both levels meets setup and hold in
both modes at SS and FF, and every check of the project's own passed. The
same run at commit f78e53f, before the stamp that lets `make top-eco` skip
the top's ECO stage when its inputs' content is unchanged, gave the same
verdicts and figures. The design is signed off. The items under Open are
targets of the project's own that are not met, and things that no check
measures.

| target | specification | measured | run |
| --- | --- | --- | --- |
| clock, setup at SS (0.63 V, 100 C, 5% OCV, 30 ps) | met | partition +113.5 ps (+28.4 ps after the ECO), top +19.1 ps, flat across both levels +16.0 ps (+17.9 ps with the ECO) | sign-off of each level; `make flat-timing flat-timing-eco` |
| hold at SS and FF (8 ps uncertainty) | met | partition +8.5 ps (+8.7 ps after the ECO), top +9.6 ps, flat +7.7 ps (+8.3 ps with the ECO), all at FF | same runs |
| scan shift at 100 MHz | met | flat setup +6,197.9 ps at SS (+6,199.9 ps with the ECO), hold +7.7 ps at FF (+8.3 ps); 20 chains flushed on the routed netlists, with the ECO's two flops in chain 3 | `make flat-timing-eco`, `make scan-flush-eco` |
| attention read, request to data | at most 10 cycles | 7 | bench `+test=workload`; `make targets-check` |
| hazard compare against 24 pending moves | one cycle | 96 of 96 entry and lane pairs in one cycle | `make targets-check` |
| moves | 16-slot path in 32 cycles | 32 (`path16_cycles`) | bench `+test=workload` |
| fills | one beat a cycle | 1.00 (`fill_cycles_per_beat`) | bench `+test=workload` |
| age limit (late change) | a move beat starved by attention reads for at most 8 cycles | 6 cycles from its latest first issue (`move_wait_cycles`); `starved_path_cycles` 2,143 before, 281 after (bound 282) | partition bench `kvc_bank_tb`; `make eco-probe`; bench `+test=age_limit` |
| ECO size | changed and added cells under 3% of the partition's | 95 of 10,900 (0.87%: 53 added, 42 removed) | sign-off `frozen` of `kvc_bank_eco`; `make bank-eco-check` |
| partition utilization | 54% | 54.4% at the routed database | `make bank-routed-check` |
| channels between stacked partitions | at most 12 um | 10.536 and 10.728 um | `make top-routed-check` |
| SLVT share | at most 35% of cells | about 1% | same run |
| static IR drop per rail, both levels added | at most 3% (1% partition, 2% top) | VDD 0.52% + 1.86% = 2.38%, VSS 0.50% + 1.57% = 2.07% | sign-off `ir` of `kvc_bank_eco` and `kvc_top_eco` |
| layers | partitions M1 to M6, top M1 to M7, M8 and M9 for power | as specified; over the partitions M7 carries only the top's signals and the landings of the supply stacks | `make bank-routed-check top-routed-check` |
| cells | about 101,000 | 98,418 by the sign-off count (4 x 10,888 + 54,866), 98,466 with the ECO (4 x 10,900 + 54,866) | sign-off of each level |
| SRAM macros | 18 | 18 (4 x 4 + 2) | sign-off `macros` at both levels |
| power (workload, TT) | none given | 136.75 mW (137.70 mW with the ECO, of which 25.9 mW in each changed partition) | sign-off `power` of `kvc_top` and `kvc_top_eco` |
| sign-off | SIGNOFF PASS at every level | `kvc_bank`, `kvc_top`, `kvc_bank_eco` and `kvc_top_eco` SIGNOFF PASS under `--release` | `make signoff` at 08e4a6d |
| coverage | 90% of lines and branches | top 99.9% and 99.8%, partition 100% and 100% | sign-off `coverage`, also in CI |

Closed in this release:

- The top's supply grid carries no M7 straps over the partitions: each M9
  strap lands on the partitions' M6 pins through stacks, and the mesh is
  M8 and M9 (floorplan document, Power grid). The top's drop is within its
  2% share on both rails, so the partitions' parasitics leave out nothing
  of the top's supply (review finding R21).
- The top's size is within the renewed ceiling (54,866 cells against
  110,000), and the locked limits match the requirements.
- The router's 54 violations at the west edge (M4 pins against supply
  stack pads) are gone, and detailed routing ends clean.
- Hold buffers in the top fell from 8,515 to 2,576, mostly by keeping
  each clock branch's flip-flops together in the scan chains.
- The reset synchronizer no longer counts among the port registers:
  `rst_n`, which reaches only its asynchronous clears, keeps a bound of one
  period without the clock's latency and no hold check (port skew 65.6 ps
  before, 9.1 ps now). The flat timing script tells the unloaded input bits
  that the timer then lists as unconstrained apart from any other
  unconstrained endpoint, which still fails it (`runs/top_closure.rst`).
- The age limit is made as an ECO on the routed partition (95 cells,
  0.87%), with its specification, review (R23 to R26), tests, model and
  sign-off configurations, and the top takes an ECO stage of its own for
  the changed partition's age pins (2 cells added, 2 resized), which also
  merges the changed partition's layout into the top's GDS.
- The hand-off of the design with the age limit (`make handoff-eco`):
  GDS, LEF, netlists, Liberty for both modes and three corners, SPEF per
  corner, SDC per mode, the partition's port budgets, and the ECO's
  databases and scripts; the integration notes in `doc/integration.rst`.

Open:

- The top's global route still ends 57 tracks over the adjusted capacity
  on 56 gcell edges (187 on the sixth route, 31 to 82 on the trials of
  the eighth), at the mouth of the north arm's channel where the
  partitions' buses leave it; every such edge has free tracks and detailed
  routing ends with no violation, but the overflow is not 0 after four
  trials (`runs/top_closure.rst`).
- The router's cures against neighbours' noise are off. On all nets they
  cost 17,426 buffers, triple the overflow and 51 ps of setup at global
  route, and they cannot be limited to the nets over the partitions, so
  those nets carry no noise margin, which no check measures.
- Most of the top's remaining hold buffers lie on the east-arm partitions'
  move data into the crossbar input registers, where the routed top has
  about 50 ps more hold slack at FF than it needs; the clock of those
  registers was not moved against the partitions' insertion delay. The
  repair at global route goes on inserting buffers once its worst slack
  meets its margin, which was not traced, and a trial that left hold to
  that repair alone added buffers (2,704 against 2,576;
  `runs/top_closure.rst`).
- The age limit bounds a move beat's wait from its latest first issue. A
  beat in a chain of cancels of a compaction in place restarts its age and
  can wait up to 28 cycles from its first issue, and a fill whose sub-bank
  an attention read takes in every cycle is still held (review R23, R24).
  Two mutants of the changed arbiter are caught only by the partition's
  own bench, which a release does not count.
- The top's flow and sign-off read the partition's mission-mode views in
  both modes; the shift-mode views go into the hand-off only, and the flat
  run times the scan paths inside the partitions.
- Two mutants of the frozen `kvc_bank` survive (28 of 30 caught):
  `err_slot[4]` stuck in cycles without a parity error, which the top
  never reads, and `data_move_q` not cleared by reset; no test at the
  ports can see either.
- The supply analysis draws each partition's current at the middle of
  each of its M6 supply pins; the SRAM views are typical only and the
  SRAM macros are empty cells in the GDS, so paths through them and their
  power are estimates. The sign-off DRC runs on a sample of the top's
  windows (353 of 1,764).

## Building and testing

The sign-off command `signoff` must be installed; it judges every level
(`signoff/kvc_bank.toml`, `signoff/kvc_top.toml`). Only its SIGNOFF PASS
counts as signed off. The flow is OpenROAD-flow-scripts in `$FLOW_HOME`.

| command | what it does |
| --- | --- |
| `make test` | the CI checks: bench, design, coverage and mutants at both levels, and of the design with the age limit (`make test-eco`); the bench in the second simulator and the four-state check after reset; reference model and check tests; the partition through placement with its equivalence check; early sign-off at both levels; the partition's floorplan check |
| `make signoff` | both levels from their sources to GDS, the age-limit ECO on both routed databases, `signoff run` on the four configurations (`kvc_bank`, `kvc_top`, `kvc_bank_eco`, `kvc_top_eco`), then flat timing, the scan flush, the four-state check, the ECO probe and the checks of the routed layouts against the targets, for both designs; outside CI, about 1 h 40 min at 4 threads; `SIGNOFF_FLAGS=--record` records the figures after a change, `SIGNOFF_FLAGS=--release` applies the release bars |
| `make bank-eco`, `make top-eco`, `make handoff-eco` | the age-limit ECO on the routed partition (patches in `eco/`), the top with the changed partition, and the hand-off of that design in `build/handoff_eco` |
| `make model-eco`, `make eco-probe` | the pipeline model with the age limit; the simulator probe of the partitions' beat commands (`move_wait_cycles`) |
| `make bank-route`, `make top-route` | each level to its routed database and GDS; `make bank-abstract` and `make top-abstract` write each level's LEF and a timing view for each mode and corner |
| `make handoff` | the views of both levels for the chip in `build/handoff`: GDS, LEF, netlist, a timing view for each mode and corner, SPEF for each corner, constraints for each mode, the partition's port budgets and a MANIFEST; `make handoff-pack` packs them alone, from the folders in `BANK_HANDOFF_RESULTS`, `BANK_HANDOFF_ABSTRACT`, `TOP_HANDOFF_RESULTS` and `TOP_HANDOFF_ABSTRACT` (the flows' own by default) |
| `make flat-timing` | flat timing across both levels from the sign-off command's netlists and parasitics |
| `make scan-flush`, `make xcheck` | the scan flush on the routed netlists; the four-state check after reset |
| `make bank-routed-check`, `make top-routed-check`, `make targets-check` | the targets that the sign-off command does not measure |
| `make model` | the Murphi protocol models (outside CI) |
| `make bank-place`, `make top-place`, `make bank-check`, `make top-check` | each level through placement, and its floorplan check |

`.ci/run` installs what CI needs and calls `make test`.
