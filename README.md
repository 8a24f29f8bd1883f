# Teldestream-WFE

Teldestream-WFE is the weight-streaming front end of a GEMV engine for LLM
inference. It reads INT8 weights from eight HBM2E pseudo-channels, multiplies
them with an INT8 activation vector held on chip, adds the eight K-slices'
partial sums and returns INT32 row results. Eight hardened channel partitions
(`wfe_chan`) sit in one row under the top (`wfe`), in ASAP7 at a 1.0 GHz core
clock, with 42 SRAM macros.

![Routed top level](runs/wfe_layout.png)

The picture is the routed top (run R8): the eight partitions along the south
edge of the L, the top strip above them with its buses, the merge banks and
stream logic in the short leg at the west, and the notch for the network
router cut out of the north-east.

**The block is not signed off.** The partition passes its whole sign-off
(`SIGNOFF PASS wfe_chan`, run R7). The top is routed with timing met at every
corner, but its first whole sign-off run (R8) failed on static IR drop, port
buffers and unlisted crossings; those items stand in `signoff/pending` with
their figures and causes.

## Targets and results

| Target | Required | Measured | Run, commit |
|---|---|---|---|
| Weight throughput, workload run | at least 194.56 GB/s | 201.1 GB/s | R4, R7 |
| Setup, partition, SS, routed | no negative slack | +56.0 ps (func), +645 ps (shift) | R7, 2910d01 |
| Hold, partition, SS to FF | no negative slack | +9.3 ps (func FF) | R7, 2910d01 |
| Setup and hold, top, all corners and modes | no negative slack | slack passes (42 of 42 items), clocks passes | R8 |
| ch_clk insertion and skew in a partition | 350 ps, 80 ps | 93 to 129 ps, 28 ps (SS) | R6 |
| core_clk insertion and skew, partition alone | about 300 ps planned | 110 to 149 ps, 30 ps (SS) | R6 |
| core_clk and cfg_clk across both levels | 600 ps, 100 ps | not yet measured on the routed top | R8 open |
| Gray pointers, source to first stage | 800 ps, skew 100 ps, SS and FF | 211.5 ps, 63.8 ps (SS); 104.3 ps, 31.2 ps (FF) | R6, check-gray |
| SLVT share of cells | at most 32% | 5.5% of the block (5.7% partition) | R6, check-vt |
| Partition utilization | 54% | 54.3% routed | R7 |
| Plain channels between partitions | at most 12 um | 10.0 um | R5 |
| Static IR drop, partition | 0.5% share | 0.36% VDD, 0.37% VSS | R7 |
| Static IR drop, top | 2.5% share | 3.77% VDD, 3.84% VSS (fails) | R8 |
| Cells, partition | about 24,000 (estimate) | 13,055 synthesized, 16,038 placed | R7 |
| Cells, top | about 14,000 (estimate) | 12,580 synthesized | R5 |
| Mutants caught | 26 of 30, 14 of 20 control | 26 of 30, 19 of 20 (partition) | R7 |

Figures that involve the SRAM macros rest on their typical-only views and on
the per-macro power estimates, so they are estimates. The partition's routed
timing is the sign-off's own; the top is timed with the partition's Liberty
views, not flat. The run table and the record of each run are in `runs/`.

## Using it

The tools the project needs are the installed sign-off command `signoff`
(the project's sign-off, configured in `signoff/`), the synthesis, layout,
simulation and equivalence tools named in `tools/README.rst`, OpenROAD,
Verilator, KLayout, Python 3 and, outside CI, the Murphi compiler `rumur`
from Debian.

| Command | What it does |
|---|---|
| `make test` | the CI checks: sign-off lock, design, bench, coverage and mutants at both levels, the four-state reset check, the partition through placement, the equivalence proof, the early sign-off of both levels and the floorplan rules |
| `make signoff` | every level from its sources to GDS, both whole sign-off runs and the own checks (outside CI) |
| `make bench` | every testbench run in the simulator |
| `make cases` | regenerates the expected data in `tests/cases` from `model/reference.py` |
| `make model` | the Murphi models of the reorder protocol and the merge |
| `make check-gray`, `check-clocks`, `check-vt`, `check-flat`, `check-scan` | the own checks of targets that the sign-off does not measure |

## Layout of the repository

- `rtl/` the RTL (`chan/`, `top/`, and `lib/` with wrappers and macro models)
- `tb/` the testbench, `model/` the reference and Murphi models, `tests/` their data and the own checks' benches
- `constraints/` the SDC of both levels in `func` and `shift` modes
- `flow/` the layout scripts by level, `tools/` everything tool-specific
- `signoff/` the sign-off configurations and the open items, `designs/` the design descriptions
- `scripts/` the floorplan rule check and the own timing checks
- `doc/` the specification, the interface specification and the review table
- `runs/` the run table, run records, report excerpts and the layout picture

## Open items

- The top's static IR drop is 3.8% against its 2.5% share, at the far
  partitions (R8). The M8/M9 mesh and bump plan need rework.
- The top's ports need buffers (37 ports meet logic directly) and its
  crossings need listing. The clock insertion and skew across both levels
  and the flat timing have not yet run on the routed top.
- Two surviving mutants have no short test: JOB_CYCLES saturation after 2^32
  cycles, and one cycle of release timing in a reset synchronizer's first
  stage, which the ports cannot show.
- The block is about 117,000 synthesized cells against the plan's 206,000:
  32 lanes is the top of the accepted range, and the design is not padded.
