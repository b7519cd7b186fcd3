# KV-cache compaction engine

<img src="runs/kvc_top_small.png" align="right" width="200" alt="placed kvc_top">

The engine sits beside one attention core of an LLM inference accelerator.
After speculative-decoding verification it gathers the accepted path's K and
V rows, which are scattered over draft-tree slots, rewrites them into
contiguous slots and frees the rejected ones. It holds 256 slots of eight
256-bit beats in four banks of SRAM shared by attention reads, KV fills and
moves, and runs at 1.0 GHz in ASAP7.

The design is a top level, `kvc_top`, with four instances of one hardened
bank partition, `kvc_bank`, on an L-shaped outline: 18 SRAM macros and about
99,000 cells. The picture shows the placed top, with the partitions in the
arms and the top's logic in the elbow (run: `make top-place`, third
top run in `runs/runs.rst`).

The specification is in `doc/` (the design in `spec.rst`, the ports,
packets and registers in `interface.rst`, the review table in
`design_review.rst`, the floorplans in `floorplan_bank.rst` and
`floorplan_top.rst`). The tools that run each step, and their versions, are
listed in `tools/README.rst`.

## Status

The RTL, the testbench, the reference model and the protocol models are
complete, and both levels are placed on their floorplans. The bench passes
its eleven runs in both simulators, the Murphi models pass (`make model`,
4.5 and 6.5 million states) and catch each of their broken variants
(`make model-faults`). The clock trees,
routing, GDS and the full sign-off runs have not been done yet, so nothing
is signed off. Open items stand in `signoff/pending`.

| target | specification | measured | run |
| --- | --- | --- | --- |
| path16_cycles (bench) | at most 32 | 32 | bench `+test=workload`, commit e93dfd0 |
| att_read_cycles (bench) | at most 10 | 7 | bench `+test=workload`, commit e93dfd0 |
| fill rate into one bank | one beat a cycle | 1.00 cycles a beat | bench `+test=workload`, commit e93dfd0 |
| partition timing at placement, SS | WNS not below -50 ps | +90.0 ps, TNS 0 | `make bank-place`, commit 5712a24 |
| top timing at placement, SS | WNS not below -50 ps | +63.0 ps, TNS 0 | `make top-place`, commit b64b370 |
| partition utilization | 54% at the routed database | 52.2% placed | `make bank-place bank-check`, commit 5712a24 |
| channels between stacked partitions | at most 12 um | 10.5 to 10.7 um | `make top-place top-check`, commit 5712a24 |
| SLVT share | at most 35% of cells | 6.5% of the top's placed cells | `make top-place`, same run |
| cells | about 101,000 | 98,954 (4 x 10,897 + 55,366) | first synthesis, commit 5712a24 |
| static IR drop, top's share | 2% | 2.40% VDD, 2.01% VSS (estimate at an assumed activity) | `make top-place`, same run |

Closed at this stage: the bench targets, placed timing at both levels,
equivalence of the placed partition with its RTL, the early sign-off checks
(constraints, exceptions, taps) at both levels, coverage and mutants of the
bench at both levels.

Open:

- The top synthesizes to 55,366 cells against 1.5 times the locked planned
  size of 34,000 (`kvc_top:size`). The planned split is corrected in the
  specification's size section.
- The top's global-route estimate overflows by one to four tracks in 120
  gcells, in the corridor under `u_bank1` where the north arm's buses turn
  west, and the top's IR estimate is 2.40% against its 2% share.
- Clock trees, routing, GDS, hand-off views, scan chain stitching at the top,
  the flat timing run and the full sign-off runs at both levels.
- A move beat can be starved by attention reads on its bank for as long as
  they last (bench figure `starved_path_cycles`); the age limit in the bank
  arbiter is the planned change.
- Two mutants of `kvc_bank` survive (28 of 30 caught, 20 of 20 in control
  logic): `err_slot[4]` stuck in cycles without a parity error, which the top
  never reads, and `data_move_q` not cleared by reset, which reloads the move
  output register while `mvo_valid` stays cleared. No test at the ports can
  see either.
- `path16_cycles` is 32 on the bench's patterns, but 4 of 620 random 16-slot
  patterns averaged about 32.2 cycles over five intervals (33 rounded up);
  over 20 paths they settle at 32.0 to 32.2.

## Building and testing

The sign-off command `signoff` must be installed; it judges every level
(`signoff/kvc_bank.toml`, `signoff/kvc_top.toml`). Only its SIGNOFF PASS
counts as signed off. The flow is OpenROAD-flow-scripts in `$FLOW_HOME`.

| command | what it does |
| --- | --- |
| `make test` | the CI checks: bench, design, coverage and mutants at both levels; the bench runs in the second simulator; reference model and check tests; the partition through placement with its equivalence check; early sign-off at both levels; the partition's floorplan check |
| `make model` | the Murphi protocol models (outside CI) |
| `make bank-place`, `make top-place` | each level through placement |
| `make bank-check`, `make top-check` | the floorplan checks of each level |

`.ci/run` installs what CI needs and calls `make test`.
