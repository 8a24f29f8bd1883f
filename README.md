# Teldestream-WFE

Teldestream-WFE is the weight-streaming front end of a GEMV engine for LLM
inference. It reads INT8 weights from eight HBM2E pseudo-channels, multiplies
them with an INT8 activation vector held on chip, adds the eight K-slices'
partial sums and returns INT32 row results. Eight hardened channel partitions
(`wfe_chan`) sit in one row under the top (`wfe`), in ASAP7 at a 1.0 GHz core
clock, with 42 SRAM macros.

![Routed top level](runs/wfe_layout.png)

The picture is the routed top (run R10): the eight partitions along the south
edge of the L, the top strip above them with its buses, the merge banks and
stream logic in the short leg at the west, and the notch for the network
router cut out of the north-east.

Both levels pass their whole sign-off runs (`SIGNOFF PASS wfe_chan` and
`SIGNOFF PASS wfe`, run R10). **The block is not yet signed off**, because
one of the project's own checks, flat timing across both netlists, misses
func SS setup by 6.9 ps on five paths into u_chan7; it stands in
`signoff/pending`.

## Targets and results

| Target | Required | Measured | Run |
|---|---|---|---|
| Weight throughput, workload run | at least 194.56 GB/s | 201.1 GB/s | R10 |
| Landing to use in the dot product | 10 ns | 9.75 ns by construction; both halves asserted in every bench run | R10, M2 |
| Setup, partition, routed | no negative slack | +48.3 ps (func SS), +5,145 ps (shift SS) | R10 |
| Hold, partition, routed | no negative slack | +9.4 ps (func and shift FF) | R10 |
| Setup and hold, top with the partition's views | no negative slack | +7.1 ps setup (func SS), +5.6 ps hold (shift FF), 42 of 42 items | R10 |
| Flat timing across both levels | no negative slack | shift hold +24.5 ps (SS), +6.6 ps (FF); func setup -6.9 ps (SS, fails) | R10, check-flat |
| core_clk insertion and skew across both levels | 600 ps, 100 ps | 399.2 to 455.3 ps, 56.1 ps (SS) | R10, check-clocks |
| cfg_clk against core_clk | 100 ps | within core_clk's window, 56.1 ps (SS) | R10, check-clocks |
| ch_clk insertion and skew per partition | 350 ps, 80 ps | 182.0 to 203.8 ps, 20.4 ps (SS) | R10, check-clocks |
| Gray pointers, source to first stage | 800 ps, skew 100 ps | 434.6 ps, 30.1 ps (SS); 220.6 ps, 14.0 ps (FF) | R10, check-gray |
| Scan shift through every chain | all 18 chains | 18 chains, 29,062 flops, on the final netlists | R10, check-scan |
| SLVT share of cells | at most 32% | 5.8% of the block (5.7% partition) | R10, check-vt |
| Partition utilization | 54% | 54.5% routed | R10 |
| Plain channels between partitions | at most 12 um | 10.0 um | R5 |
| Static IR drop, partition | 0.5% share | 0.43% VDD, 0.38% VSS | R10 |
| Static IR drop, top | 2.5% share | 1.49% VDD, 1.71% VSS | R10 |
| Cells, partition | about 24,000 (estimate) | 12,986 synthesized, 16,292 placed | R10 |
| Cells, top | about 14,000 (estimate) | 35,626 placed, 12,292 of them delay cells, most padding hold on the partitions' inputs | R10 |
| Cells, whole block | about 206,000 (estimate) | 165,962 placed | R10, check-vt |
| Coverage, lines and branches | 90% | 100%, 100% (partition); 99.5%, 99.4% (top) | R10 |
| Mutants caught | 85% of 30, 70% of 20 control | 30 of 30, 20 of 20 (partition); 28 of 30, 19 of 20 (top) | R10 |

Figures that involve the SRAM macros rest on their typical-only views and on
the per-macro power estimates, so they are estimates. The partition's routed
timing is the sign-off's own; the top is timed by sign-off with the
partition's Liberty views, and flat across both netlists by `check-flat`. The
run table and the record of each run are in `runs/`.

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

- Flat timing across both netlists misses func SS setup by 6.9 ps on five
  activation write paths into u_chan7, which the top meets with the
  partition's views (R10, listed in `signoff/pending`).
- Two surviving mutants at the top have no test yet: JOB_CYCLES saturation
  after 2^32 cycles, and one even slot's flag left set after its head passes
  it in u_chan1 (a stale flag passes the slot early on a later lap). A reset
  synchronizer's first stage that is never reset also survives among the
  control mutants; it moves one cycle of release timing, which the ports
  cannot show.
- The bench does not time landing to use end to end, because the use is not
  visible at the ports. Each clock's half is asserted in every run.
- The bench does not test an EVENTS write during a core reset, nor a write
  that acts before the core sees its reset.
- `make signoff` has not been run in one piece from a clean checkout. Its
  steps were run by make on this checkout after the RTL change, which rebuilt
  both levels from synthesis (R10), then both whole runs and the own checks.
- The block is about 116,000 synthesized cells and 166,000 placed against
  the plan's 206,000: 32 lanes is the top of the accepted range, and the
  design is not padded.
