# Teldestream-WFE

Teldestream-WFE is the weight-streaming front end of a GEMV engine for LLM
inference. It reads INT8 weights from eight HBM2E pseudo-channels, multiplies
them with an INT8 activation vector held on chip, adds the eight K-slices'
partial sums and returns INT32 row results. Eight hardened channel partitions
(`wfe_chan`) sit in one row under the top (`wfe`), in ASAP7 at a 1.0 GHz core
clock, with 42 SRAM macros.

![Placed top level](runs/wfe_layout.png)

The picture is the placed top (run R5): the eight partitions along the south
edge, the top strip above them and the short leg at the west end, with the
notch for the network router cut out of the north-east.

**The design is not signed off.** Both levels are synthesized and placed and
the RTL testbench passes; clock trees, routing, GDS and the whole sign-off run
are still to come.

## Targets and results

| Target | Required | Measured | Run, commit |
|---|---|---|---|
| Weight throughput, workload run | at least 194.56 GB/s | 201.1 GB/s | R4, ef45dc1 |
| core_clk period, SS, placed | 1.0 ns | WNS +30.1 ps partition, +99.8 ps top (ideal clocks) | R5, 97755fc |
| ch_clk period, SS, placed | 1.25 ns | WNS +362.3 ps partition, +311.0 ps top | R5, 97755fc |
| cfg_clk period, SS, placed | 2.0 ns | WNS +609.2 ps | R5, 97755fc |
| Partition utilization | 54% | 52.4% placed | R5, 97755fc |
| Plain channels between partitions | at most 12 um | 10.0 um | R5, 97755fc |
| Static IR drop, top | at most 2.5% | 1.40% after placement (estimate) | R5, 97755fc |
| Cells, partition | about 24,000 (estimate) | 13,060 synthesized at LANES = 32 | R5, 97755fc |
| Cells, top | about 14,000 (estimate) | 12,580 synthesized | R5, 97755fc |
| Clock insertion and skew, Gray pointer skew, SLVT share | see doc/plan.rst | not measured yet | |
| Setup and hold at SS and FF, both modes, routed | no negative slack | not run yet | |

Figures that involve the SRAM macros rest on their typical-only views and are
estimates. The run table and the record of each run are in `runs/`.

## Using it

The tools the project needs are the installed sign-off command `signoff`
(the project's sign-off, configured in `signoff/`), the synthesis, layout,
simulation and equivalence tools named in `tools/README.rst`, OpenROAD,
Verilator, KLayout, Python 3 and, outside CI, the Murphi compiler `rumur`
from Debian.

| Command | What it does |
|---|---|
| `make test` | the CI checks: sign-off lock, design and bench at both levels, the partition through placement, the equivalence proof, the early sign-off of both levels and the floorplan rules |
| `make bench` | every testbench run in the simulator |
| `make cases` | regenerates the expected data in `tests/cases` from `model/reference.py` |
| `make model` | the Murphi models of the reorder protocol and the merge |
| `make chan-place`, `make top-place` | each level through placement |

## Layout of the repository

- `rtl/` the RTL (`chan/`, `top/`, and `lib/` with wrappers and macro models)
- `tb/` the testbench, `model/` the reference and Murphi models, `tests/` their data
- `constraints/` the SDC of both levels in `func` and `shift` modes
- `flow/` the layout scripts by level, `tools/` everything tool-specific
- `signoff/` the sign-off configurations, `designs/` the design descriptions
- `doc/` the specification, the interface specification and the review table
- `runs/` the run table, run records and the layout picture

## Open items

- Clock trees, routing, GDS and the partition's routed views are not done, so
  no routed timing, IR, DRC or LVS figure exists yet.
- Mutants and coverage are being brought into CI; scan shift simulation, the
  four-state reset check, flat timing and the Gray pointer figures are not yet
  written.
- The block is about 117,000 synthesized cells against the plan's 206,000:
  32 lanes is the top of the accepted range, and the design is not padded.
