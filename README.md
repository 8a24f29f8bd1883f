# Teldestream-WFE

Teldestream-WFE is the weight-streaming front end of a GEMV engine for LLM
inference. It reads INT8 weights from eight HBM2E pseudo-channels, multiplies
them with an INT8 activation vector held on chip, adds the eight K-slices'
partial sums and returns INT32 row results. Eight hardened channel partitions
(`wfe_chan`) sit in one row under the top (`wfe`), in ASAP7 at a 1.0 GHz core
clock, with 42 SRAM macros.

![Routed top level](runs/wfe_layout.png)

The picture is the routed top of run R12: the eight partitions along the
south edge of the L, the top strip above them with its buses and the far
partitions' retiming stages, the merge banks and stream logic in the short
leg at the west, and the notch for the network router cut out of the
north-east. `runs/wfe_chan_layout.png` shows one routed partition.

**The block is signed off, and the release is 1.0.** Run R12 is one
`make signoff` from a clean checkout of commit ae459d4 with an empty build
folder: both levels from their sources to GDS, the top's ECO stage included,
both whole sign-off runs in the `func` and `shift` modes at SS, TT and FF, and
every own check. It ends with `SIGNOFF PASS wfe_chan` and `SIGNOFF PASS wfe`,
every own check passes, and `signoff/pending` is empty. Sign-off's release
bars (`signoff run --release`) then passed at both levels on the same
layouts rebuilt from ae459d4 (run R12r: `SIGNOFF PASS wfe_chan: 29 passed`,
`SIGNOFF PASS wfe: 31 passed`, every figure equal to R12's). The RTL and the
outline are frozen. Release 1.0 is commit ae459d4, and the table below gives
its figures.

**Release 1.1 is in preparation and not yet signed off.** It counts the
top's channel budgets from the partitions' channel registers instead of the
`ch_clkN` pin edge, which removes the functional-mode hold cells that the
pin edge put on the channel inputs, and it hands off constraints that stand
alone. Its layout
was built and judged in runs R13 and R13b (`runs/r13_channel_reference.rst`),
and R13's constraints stand; the clean `make signoff` that releases it has
not been run yet. What R13 measured:

| Figure | 1.0 (R12, ae459d4) | R13 (1648b21) |
|---|---|---|
| HB cells on the response inputs, TT | 6,622, 558.0 um2, 2.742 uW | 4,238, 306.4 um2, 1.859 uW |
| of which added by hold repair (the rest are the port buffers) | 4,510 | 2,126 |
| HB cells in the whole top | 9,843, 755.7 um2, 7.031 uW | 7,384, 498.5 um2, 5.973 uW |
| Placed cells, top and block | 35,980 and 166,316 | 33,592 and 163,928 |
| Flat setup on `pcN_req_ready` (func SS) | +2.3 ps | +132.2 ps |
| Flat timing, worst setup and hold | +2.3 ps, +9.3 ps | +8.5 ps, +10.1 ps |
| Top with the partition's views (sign-off's slack check) | +24.9 ps setup, +5.7 ps hold | +23.7 ps setup, +8.4 ps hold |
| TT workload power of the top's own cells (estimate) | 17.01 mW (367 mW for the block) | 16.59 mW (the block's figure awaits the release run) |

## Targets and results

Each figure names its run and the commit that the run was made from. R12 is
the clean `make signoff` at ae459d4; the project's own mutant and probe
benches ran on the same commit beside it.

| Target | Required | Measured | Run, commit |
|---|---|---|---|
| Weight throughput, workload run with one pseudo-channel at 120 ns | at least 194.56 GB/s | 201.1 GB/s on the RTL and on both gate netlists | R12, ae459d4 |
| No row released before its eight partial sums | planted fault caught | the bench's landing check fails at 747.9 ns with a row released on its seventh sum | R12, ae459d4 |
| Landing to use in the dot product | 3 channel + 6 core cycles (9.75 ns) | 7.50 ns worst over every beat of the seven bench runs, the skewed-latency workload included | R12, ae459d4 |
| Setup, partition | no negative slack | +48.3 ps (func SS) | R12, ae459d4 |
| Hold, partition | no negative slack | +9.4 ps (FF) | R12, ae459d4 |
| Setup and hold, top with the partition's views | no negative slack | +24.9 ps setup (func SS, `res_ready`), +5.7 ps hold (shift FF, `act_data`), 42 of 42 slack items | R12, ae459d4 |
| Flat timing across both levels | no negative slack | setup +2.3 ps (func SS), hold +9.3 ps (shift FF) | R12, ae459d4 |
| core_clk insertion and skew across both levels | 600 ps, 100 ps | 418.1 to 454.7 ps, 36.6 ps (SS) | R12, ae459d4 |
| cfg_clk against core_clk | 100 ps | within core_clk's window, 36.6 ps (SS) | R12, ae459d4 |
| ch_clk insertion and skew per partition | 350 ps, 80 ps | 181.8 to 202.9 ps, 20.4 ps (SS) | R12, ae459d4 |
| Gray pointers, source to first stage, all 32 | 800 ps, skew 100 ps | 434.6 ps, 30.1 ps (SS); 220.6 ps, 14.0 ps (FF) | R12, ae459d4 |
| Scan shift through every chain | all 18 chains | 18 chains, 29,872 flops, on the final netlists | R12, ae459d4 |
| SLVT share of cells | at most 32% | 7.5% of the block (5.7% partition, 13.9% top) | R12, ae459d4 |
| Outline | frozen | partition 113.94 x 84.78 um (9,659.8 um2), die 992.088 x 258.12 um (256,078 um2) | R12, ae459d4 |
| Partition utilization | 54% | 54.5% routed | R12, ae459d4 |
| Plain channels between partitions | at most 12 um | 10.0 um | R12, ae459d4 |
| Static IR drop, partition | 0.5% share | 0.43% VDD | R12, ae459d4 |
| Static IR drop, top | 2.5% share | 1.49% VDD, 1.73% VSS | R12, ae459d4 |
| Power, TT, workload | estimate | 43.5 mW partition, 367 mW top (the macros at their estimated power) | R12, ae459d4 |
| Cells, partition | about 24,000 (estimate) | 12,986 synthesized, 16,292 placed | R12, ae459d4 |
| Cells, top | about 14,000 (estimate) | 15,055 synthesized, 35,980 placed, 9,843 of them delay cells, most on the response inputs | R12, ae459d4 |
| Cells, whole block | about 206,000 (estimate) | 166,316 placed | R12, ae459d4 |
| Coverage, lines and branches | 90% | 100%, 100% (partition); 99.5%, 99.4% (top) | R12, ae459d4 |
| Mutants caught | 85% of 30, 70% of 20 control | 30 of 30, 20 of 20 (partition); 29 of 30, 19 of 20 (top); the two top survivors caught by `make check-mutants` | R12, ae459d4 |
| Hand-off views read back | top timed from the delivered views within 10 ps | within 0.3 ps of sign-off, both modes at SS and FF; every GDS and LEF loads | R12 and R12r, ae459d4 |

Figures that involve the SRAM macros rest on their typical-only views and on
the per-macro power estimates, so they are estimates. The partition's timing
is the sign-off's own; the top is timed by sign-off with the partition's
Liberty views, and flat across both netlists by `check-flat`. The run table
and the record of each run are in `runs/`, the release notes in
`doc/release_notes.rst` and the integration notes in `doc/integration.rst`.

## Using it

The tools the project needs are the installed sign-off command `signoff`
(the project's sign-off, configured in `signoff/`), the synthesis, layout,
simulation and equivalence tools named in `tools/README.rst`, OpenROAD,
Verilator, KLayout, Python 3 and, outside CI, the Murphi compiler `rumur`
from Debian.

| Command | What it does |
|---|---|
| `make test` | the CI checks: sign-off lock, design, bench, coverage and mutants at both levels, the four-state reset check, the partition through placement, the equivalence proof, the early sign-off of both levels and the floorplan rules |
| `make signoff` | every level from its sources to GDS, both whole sign-off runs and the own checks (outside CI, about 2 to 4 hours with 8 workers) |
| `make bench` | every testbench run in the simulator |
| `make cases` | regenerates the expected data in `tests/cases` from `model/reference.py` |
| `make model` | the Murphi models of the reorder protocol and the merge |
| `make check-gray`, `check-clocks`, `check-vt`, `check-flat`, `check-scan` | the own checks of targets that the sign-off does not measure; `check-flat` also compares the top's channel reference with the flat mean arrival, and `check-flat-reference-case` is its bad case |
| `make chan-equiv-final` | the equivalence proof of the routed partition netlist against its RTL, and its bad case |
| `make check-mutants`, `make bench-probes` | the own tests of the mutants that the ports cannot show, and the landing-to-use timing of every beat |
| `make handoff HANDOFF_RUN=Rnn` | the hand-off views of both levels from the final databases, plain SDC for each mode and corner, a manifest, and their read-back with its bad case |

## Layout of the repository

- `rtl/` the RTL (`chan/`, `top/`, and `lib/` with wrappers and macro models)
- `tb/` the testbench, `model/` the reference and Murphi models, `tests/` their data and the own checks' benches
- `constraints/` the SDC of both levels in `func` and `shift` modes
- `flow/` the layout scripts by level, `tools/` everything tool-specific
- `signoff/` the sign-off configurations and the open items, `designs/` the design descriptions
- `scripts/` the floorplan rule check and the own timing checks
- `doc/` the specification, the interface specification, the review table, the integration notes and the release notes
- `runs/` the run table, run records, report excerpts and the layout pictures

## Open items

- Release 1.1 awaits its clean `make signoff` and its `signoff run
  --release` runs; until then the signed-off release is 1.0, in which
  `pcN_req_ready` keeps only +2.3 ps of setup in flat timing (func SS, R12).
  The R13 layout of the 1.1 constraints keeps +132.2 ps there.
- The response inputs still carry 2,126 hold cells from the repair in R13,
  about one for each input. They are set by the `shift` mode at FF, where
  the channel ports count from the partition pin at the end of some 400 ps
  of scan clock path, whose early and late arrivals the 5% derates put some
  50 ps apart, with no common-path credit between a reference pin and the
  capturing clock (Timing plan, Channel reference). Counting that mode from
  the top's own registers (R13b) saved 313 of them but failed flat timing.
  Moving the channel pins' scan clock balance a little earlier would trade
  part of the need against the 120 ps margin of the partition's shift
  crossings; it has not been tried.
- Sign-off's port-budget check cannot see the partition registers that the
  top's channel ports talk to: in `func` mode it reads them against the
  partition's clock pin, without the partition's own 86.5 ps (SS) past it,
  and in `shift` mode against the mean over the top's own scan registers,
  24 ps later at SS. It reports the 1.1 budgets, which count from the
  partition's registers, that far off (run R13c). Its four items stand in
  `signoff/pending` under two `tool:` rows, and `check-flat` stands in for
  them: it times those ports flat from the registers themselves in both
  modes, and fails when the top's functional reference lies over 10 ps from
  their mean (+5.2 ps SS, +2.6 ps FF on R13). With these rows open, a 1.1
  sign-off of the top ends `SIGNOFF OPEN` rather than `SIGNOFF PASS`.
- Two top mutants in sign-off's draw survive it, JOB_CYCLES saturation
  (2^32 cycles) and a reset synchronizer's first stage without reset.
  Sign-off's mutated netlist has no internal names, so only
  `make check-mutants`, with a preset counter and an internal probe, catches
  them. It caught both in R12.
- Sign-off's RTL-to-netlist comparison of the partition proves all but 263
  of its 10,383 compare points, and checks those (dot-product products) over
  20,000 random cycles. The project's own equivalence proof compares the RTL
  with the placed partition netlist in CI, and with the routed one
  (`make chan-equiv-final`, now part of `make signoff`): on the layouts of
  ae459d4, rebuilt after R12 to the same netlist, it proved the routed
  partition equal to its RTL, and fails on a copy with one gate altered.
  Sign-off's comparison of the top's netlist is a full proof.
- The bench takes about 12 minutes to compile with optimization, most of it
  in one C++ function made from the bench's main process; the CI command on
  a clean clone of ae459d4 took 21 minutes.
- The block misses the requirements' size estimate. It is 118,943
  synthesized and 163,928 placed cells (R13; 166,316 in 1.0) against an
  estimate of about 206,000 placed cells, 24,000 for each partition and
  14,000 for the top. The partition holds only what its function needs:
  at 32 lanes, the top of the accepted range and the only value that meets
  the throughput target, it places 16,292 cells, and the design is not
  padded to reach the estimate. The locked sign-off settings plan 48,000
  cells for the partition and 28,000 for the top, twice the 24,000 and 14,000
  of the requirements; both levels' synthesized counts lie below either
  plan, so nothing fails under that difference, and sign-off refuses a
  pending row with nothing failing under it, so it is listed here instead.
- Paths through the SRAM macros, the IR drop and the power rest on the
  macros' typical-only views and per-macro power estimates.
