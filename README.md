# Teldestream-WFE

Teldestream-WFE is the weight-streaming front end of a GEMV engine for LLM
inference. It reads INT8 weights from eight HBM2E pseudo-channels, multiplies
them with an INT8 activation vector held on chip, adds the eight K-slices'
partial sums and returns INT32 row results. Eight hardened channel partitions
(`wfe_chan`) sit in one row under the top (`wfe`), in ASAP7 at a 1.0 GHz core
clock, with 42 SRAM macros.

![Routed top level](runs/r13_wfe_layout.png)

The picture is the routed top of release 1.1 (run R13, which R14 rebuilt
bit for bit): the eight partitions along the south edge of the L, the top strip above them with its
buses and the far partitions' retiming stages, the merge banks and stream
logic in the short leg at the west, and the notch for the network router
cut out of the north-east. `runs/wfe_chan_layout.png` shows one routed
partition, and `runs/wfe_layout.png` the top of release 1.0.

**The release is 1.1, commit 57cac0d.** Run R14 is one `make signoff` from
a clean checkout of that commit with an empty build folder: both levels
from their sources to GDS, the top's ECO stage included, both whole
sign-off runs in the `func` and `shift` modes at SS, TT and FF, and every
own check. It ends with `SIGNOFF PASS wfe_chan` and every own check
passing. The top ends `SIGNOFF OPEN wfe`: every check passes but four items
of sign-off's port-budget check (`sdc`), which cannot see the partition
registers that the channel ports count from since 1.1. Those items stand in
`signoff/pending` under two rows whose reasons begin `tool:`, and
`check-flat` stands in for them (see Open items). Sign-off's release bars
(`signoff run --release`) then passed at the partition and failed at the top
on the same layouts (run R14r): on those four items, which the bars do not
allow open, and on the record of the top's cell area, which that run read
from 1.0's figures before R14 recorded its own (5.6% smaller, the hold cells
removed). The run record is `runs/r14_release_signoff.rst`. The RTL and
the outline are frozen.

Release 1.1 counts the top's channel budgets from the partitions' channel
registers instead of the `ch_clkN` pin edge, which removes the hold cells
that the pin edge put on the channel inputs, and it hands off constraints
that stand alone, as plain SDC for each mode and corner. Release 1.0
(commit ae459d4, run R12) was signed off with `SIGNOFF PASS` at both levels;
the release notes give both. What changed between them:

| Figure | 1.0 (R12, ae459d4) | 1.1 (R14, 57cac0d) |
|---|---|---|
| HB cells on the response inputs, TT | 6,622, 558.0 um2, 2.742 uW | 4,238, 306.4 um2, 1.859 uW |
| of which added by hold repair (the rest are the port buffers) | 4,510 | 2,126 |
| HB cells in the whole top | 9,843, 755.7 um2, 7.031 uW | 7,384, 498.5 um2, 5.973 uW |
| Placed cells, top and block | 35,980 and 166,316 | 33,592 and 163,928 |
| Flat setup on `pcN_req_ready` (func SS) | +2.3 ps | +132.2 ps |
| Flat timing, worst setup and hold | +2.3 ps, +9.3 ps | +8.5 ps, +10.1 ps |
| Top with the partition's views (sign-off's slack check) | +24.9 ps setup, +5.7 ps hold | +23.7 ps setup, +8.4 ps hold |
| TT workload power, top's own cells and block (estimate) | 17.01 mW, 367.02 mW | 16.59 mW, 366.59 mW |

## Targets and results

Each figure names its run and the commit that the run was made from. R14 is
the clean `make signoff` of release 1.1 at 57cac0d; the project's own mutant
and probe benches ran on the same commit beside it.

| Target | Required | Measured | Run, commit |
|---|---|---|---|
| Weight throughput, workload run with one pseudo-channel at 120 ns | at least 194.56 GB/s | 201.1 GB/s on the RTL and on both gate netlists | R14, 57cac0d |
| No row released before its eight partial sums | planted fault caught | the bench's landing check fails at 747.9 ns with a row released on its seventh sum | R14, 57cac0d |
| Landing to use in the dot product | 3 channel + 6 core cycles (9.75 ns) | 7.50 ns worst over every beat of the seven bench runs, the skewed-latency workload included | R14, 57cac0d |
| Setup, partition | no negative slack | +48.3 ps (func SS) | R14, 57cac0d |
| Hold, partition | no negative slack | +9.4 ps (FF) | R14, 57cac0d |
| Setup and hold, top with the partition's views | no negative slack | +23.7 ps setup (func SS, `res_ready`), +8.4 ps hold (shift FF, `act_data`), 42 of 42 slack items | R14, 57cac0d |
| Flat timing across both levels | no negative slack | setup +8.5 ps (func SS), hold +10.1 ps (func and shift FF); `pcN_req_ready` +132.2 ps | R14, 57cac0d |
| core_clk insertion and skew across both levels | 600 ps, 100 ps | 417.8 to 455.7 ps, 37.9 ps (SS) | R14, 57cac0d |
| cfg_clk against core_clk | 100 ps | within core_clk's window, 37.9 ps (SS) | R14, 57cac0d |
| ch_clk insertion and skew per partition | 350 ps, 80 ps | 181.8 to 202.8 ps, 20.4 ps (SS) | R14, 57cac0d |
| Gray pointers, source to first stage, all 32 | 800 ps, skew 100 ps | 434.6 ps, 30.1 ps (SS); 220.6 ps, 14.0 ps (FF) | R14, 57cac0d |
| Scan shift through every chain | all 18 chains | 18 chains, 29,872 flops, on the final netlists | R14, 57cac0d |
| SLVT share of cells | at most 32% | 7.3% of the block (5.7% partition, 13.7% top) | R14, 57cac0d |
| Outline | frozen | partition 113.94 x 84.78 um (9,659.8 um2), die 992.088 x 258.12 um (256,078 um2) | R14, 57cac0d |
| Partition utilization | 54% | 54.5% routed | R14, 57cac0d |
| Plain channels between partitions | at most 12 um | 10.0 um | R14, 57cac0d |
| Static IR drop, partition | 0.5% share | 0.43% VDD | R14, 57cac0d |
| Static IR drop, top | 2.5% share | 1.49% VDD, 1.73% VSS | R14, 57cac0d |
| Power, TT, workload | estimate | 43.5 mW partition, 366.6 mW top (the macros at their estimated power) | R14, 57cac0d |
| Cells, partition | about 24,000 (estimate) | 12,986 synthesized, 16,292 placed | R14, 57cac0d |
| Cells, top | about 14,000 (estimate) | 15,055 synthesized, 33,592 placed, 7,384 of them delay cells, 4,238 on the response inputs | R14, 57cac0d |
| Cells, whole block | about 206,000 (estimate) | 163,928 placed, the estimate missed (see Open items) | R14, 57cac0d |
| Coverage, lines and branches | 90% | 100%, 100% (partition); 99.5%, 99.4% (top) | R14, 57cac0d |
| Mutants caught | 85% of 30, 70% of 20 control | 30 of 30, 20 of 20 (partition); 29 of 30, 19 of 20 (top); the two top survivors caught by `make check-mutants` | R14, 57cac0d |
| Hand-off views read back | top timed from the delivered views within 10 ps | within 2.3 ps of sign-off, both modes at SS and FF, from plain SDC alone; every GDS and LEF loads | R14, 57cac0d |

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

- The response inputs still carry 2,126 hold cells from the repair (R14),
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
  partition's registers, that far off (R13c, and again in R14); its
  functional input item also holds the eight channel-side scan inputs,
  whose budget counts from the same registers. Its four items stand in
  `signoff/pending` under two `tool:` rows, and `check-flat` stands in for
  them: it times those ports flat from the registers themselves in both
  modes, and fails when the top's functional reference lies over 10 ps from
  their mean (+5.2 ps SS, +2.6 ps FF in R14). With these rows open, the
  top's sign-off ends `SIGNOFF OPEN` rather than `SIGNOFF PASS`, `make
  signoff` reports `FAILED: signoff wfe` for that reason alone, and the
  top's release run (R14r) fails on the same items.
- Two top mutants in sign-off's draw survive it, JOB_CYCLES saturation
  (2^32 cycles) and a reset synchronizer's first stage without reset.
  Sign-off's mutated netlist has no internal names, so only
  `make check-mutants`, with a preset counter and an internal probe, catches
  them. It caught both in R14.
- Sign-off's RTL-to-netlist comparison of the partition proves all but 263
  of its 10,383 compare points, and checks those (dot-product products) over
  20,000 random cycles. The project's own equivalence proof compares the RTL
  with the placed partition netlist in CI, and with the routed one
  (`make chan-equiv-final`, part of `make signoff`): in R14 it proved the
  routed partition equal to its RTL, and failed on a copy with one gate
  altered.
  Sign-off's comparison of the top's netlist is a full proof.
- The bench takes about 12 minutes to compile with optimization, most of it
  in one C++ function made from the bench's main process; the CI command on
  a clean clone of 68734db took 21 minutes.
- The block misses the requirements' size estimate. It is 118,943
  synthesized and 163,928 placed cells (R14; 166,316 in 1.0) against an
  estimate of about 206,000 placed cells, 24,000 for each partition and
  14,000 for the top. The partition holds only what its function needs:
  at 32 lanes, the top of the accepted range and the only value that meets
  the throughput target, it places 16,292 cells, and the design is not
  padded to reach the estimate. The locked sign-off settings plan 48,000
  cells for the partition and 28,000 for the top, twice the 24,000 and 14,000
  of the requirements; both levels' synthesized counts lie below either
  plan, so nothing fails under that difference, and sign-off refuses a
  pending row with nothing failing under it, so it is listed here instead.
- The hand-off's read-back of the top reads hold at shift SS 2.3 ps below
  sign-off's (16.4 against 18.7 ps, `act_data[94]` in both; R14): within
  its 10 ps bound, on the safe side, and not traced further. Every other
  read-back figure lies within 0.3 ps.
- Paths through the SRAM macros, the IR drop and the power rest on the
  macros' typical-only views and per-macro power estimates.
