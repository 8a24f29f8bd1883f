# Teldestream-WFE

Teldestream-WFE is the weight-streaming front end of a GEMV engine for LLM
inference. It reads INT8 weights from eight HBM2E pseudo-channels, multiplies
them with an INT8 activation vector held on chip, adds the eight K-slices'
partial sums and returns INT32 row results. Eight hardened channel partitions
(`wfe_chan`) sit in one row under the top (`wfe`), in ASAP7 at a 1.0 GHz core
clock, with 42 SRAM macros.

![Routed top level](runs/r18_wfe_layout.png)

The picture is the routed top of release 1.2 (run R18): the eight
partitions along the south edge of the L, the top strip above them with its
buses and the far partitions' retiming stages, the merge banks and stream
logic in the short leg at the west, and the notch for the network router
cut out of the north-east. `runs/wfe_chan_layout.png` shows one routed
partition, `runs/r13_wfe_layout.png` the top of release 1.1 and
`runs/wfe_layout.png` that of release 1.0.

**The release is 1.2, commit d2a358f.** Run R18 is one `make signoff` from a
clean checkout of that commit with an empty build folder: both levels from
their sources to GDS, the top's ECO stage included, both whole sign-off runs
in the `func` and `shift` modes at SS, TT and FF, and every own check. It
ends with `SIGNOFF PASS wfe_chan` and `SIGNOFF PASS wfe`, and sign-off's
release bars (`signoff run --release`) passed at both levels on the same
layouts (run R18r). The run record is
`runs/r18_release_signoff.rst`, and `runs/r17_both_references.rst` records
the runs that led to it. The RTL, the outline and the partition's layout are
frozen.

Run R19 is `make signoff` again on the same layouts, at commit 56a28cc, with
the locked limits' planned cells of 24,000 for the partition and 14,000 for
the top, and with `check-gray` timing each Gray pointer bit early as well as
late. Both levels end `SIGNOFF PASS`, and the size check passes at both. Every
own check passes but `check-gray`: the pointers' bit-to-bit skew, the latest
late delay less the earliest early one, is 136.8 ps at SS against 100 ps.
`signoff/pending` lists that miss (see Open items). The run record is
`runs/r19_gray_skew_and_cells.rst`.

Release 1.2 makes every channel budget of the top (`pcN_rsp_*`,
`pcN_req_ready`, `pcN_req_*` and the channel-side scan ports) hold against
two references at once: the partition's clock pin in `func` mode, or the
mean over the top's own `scan_clk` registers in `shift` mode, which is what
sign-off reads at the top, and the partition's channel registers, which is
what flat timing reads. Each check counts from the one that is stricter for
it (Timing plan, Channel reference). Release 1.1 (commit 57cac0d, run R14)
counted them from the registers alone, and its top ended `SIGNOFF OPEN`,
with four of sign-off's port-budget items under two `tool:` rows; release
1.0 (commit ae459d4, run R12) counted them from the pin alone and was signed
off at both levels. The chip may now balance `ch_clkN` at the partition pin
or at the partition's registers. What changed between them:

| Figure | 1.0 (R12, ae459d4) | 1.1 (R14, 57cac0d) | 1.2 (R18, d2a358f) |
|---|---|---|---|
| Top's sign-off verdict | `SIGNOFF PASS` | `SIGNOFF OPEN` (four `sdc` items under `tool:` rows) | `SIGNOFF PASS` |
| Channel budgets count from | the partition's clock pin | the partition's registers | the stricter of the two for each check (in `shift` mode: the top's own `scan_clk` registers and the partition's) |
| HB cells on the response inputs, TT | 6,622, 558.0 um2, 2.742 uW | 4,238, 306.4 um2, 1.859 uW | 4,326, 335.3 um2, 1.884 uW |
| HB cells in the whole top | 9,843, 755.7 um2, 7.031 uW | 7,384, 498.5 um2, 5.973 uW | 7,917, 554.6 um2, 5.560 uW |
| Placed cells, top and block | 35,980 and 166,316 | 33,592 and 163,928 | 34,112 and 164,448 |
| Flat setup on `pcN_req_ready` (func SS) | +2.3 ps | +132.2 ps | +121.1 ps |
| Flat timing, worst setup and hold | +2.3 ps, +9.3 ps | +8.5 ps, +10.1 ps | +14.5 ps, +3.8 ps |
| Top with the partition's views (sign-off's slack check) | +24.9 ps setup, +5.7 ps hold | +23.7 ps setup, +8.4 ps hold | +23.9 ps setup, +6.1 ps hold |
| TT workload power, top's own cells and block (estimate) | 17.01 mW, 367.02 mW | 16.59 mW, 366.59 mW | 16.57 mW, 366.57 mW |

## Targets and results

Each figure names its run and the commit that the run was made from. R18 is
the clean `make signoff` of release 1.2 at d2a358f; the project's own mutant
and probe benches ran on the same commit beside it, in a checkout of their own.
R19 is `make signoff` at 56a28cc on the same layouts, with the locked limits'
planned cells and the Gray check that times early arrivals too. R20 is
CI on a clean checkout of b75f2ac and the own mutant checks there; b75f2ac
adds a bench of rows one partial sum short and runs the main bench at 16
lanes, for two one-line faults that passed CI before (record
`runs/r20_row_short_and_lanes16.rst`).

| Target | Required | Measured | Run, commit |
|---|---|---|---|
| Weight throughput, workload run with one pseudo-channel at 120 ns | at least 194.56 GB/s | 201.1 GB/s on the RTL and on both gate netlists | R18, d2a358f |
| Main bench with the partitions at 16 lanes | every run but the workload passes (its target is that of 32 lanes) | 10 of 10 pass | R20, b75f2ac |
| Rows one partial sum short at an abort and at a core reset | the next job's first beat holds its own rows | passes | R20, b75f2ac |
| No row released before its eight partial sums | planted fault caught | the bench's landing check fails at 747.9 ns with a row released on its seventh sum | R18, d2a358f |
| Landing to use in the dot product | 3 channel + 6 core cycles (9.75 ns) | 7.50 ns worst over every beat of the seven bench runs, the skewed-latency workload included | R18, d2a358f |
| Setup, partition | no negative slack | +48.3 ps (func SS) | R18, d2a358f |
| Hold, partition | no negative slack | +9.4 ps (FF) | R18, d2a358f |
| Setup and hold, top with the partition's views | no negative slack | +23.9 ps setup (func SS, `act_data`), +6.1 ps hold (FF, a scan hop between top registers), 42 of 42 slack items | R18, d2a358f |
| Channel budgets against both references | sign-off's port-budget check, nothing pending | 32 of 32 `sdc` items, the four channel items included | R17s, e5e4b90; R18, d2a358f |
| Flat timing across both levels | no negative slack | setup +14.5 ps (func SS), hold +3.8 ps (func FF); `pcN_req_ready` +121.1 ps | R18, d2a358f |
| core_clk insertion and skew across both levels | 600 ps, 100 ps | 418.6 to 457.8 ps, 39.2 ps (SS) | R18, d2a358f |
| cfg_clk against core_clk | 100 ps | within core_clk's window, 39.2 ps (SS) | R18, d2a358f |
| ch_clk insertion and skew per partition | 350 ps, 80 ps | 181.9 to 202.9 ps, 20.4 ps (SS) | R18, d2a358f |
| Gray pointers, source to first stage, all 32 | 800 ps, skew 100 ps (latest late less earliest early delay) | 434.6 ps, skew 136.8 ps (SS, **missed**); 220.6 ps, skew 59.2 ps (FF) | R19, 56a28cc |
| Scan shift through every chain | all 18 chains | 18 chains, 29,872 flops, on the final netlists | R18, d2a358f |
| SLVT share of cells | at most 32% | 6.7% of the block (5.7% partition, 10.5% top) | R18, d2a358f |
| Outline | frozen | partition 113.94 x 84.78 um (9,659.8 um2), die 992.088 x 258.12 um (256,078 um2) | R18, d2a358f |
| Partition utilization | 54% | 54.5% routed | R18, d2a358f |
| Plain channels between partitions | at most 12 um | 10.0 um | R18, d2a358f |
| Static IR drop, partition | 0.5% share | 0.43% VDD | R18, d2a358f |
| Static IR drop, top | 2.5% share | 1.49% VDD, 1.72% VSS | R18, d2a358f |
| Power, TT, workload | estimate | 43.5 mW partition, 366.57 mW top (the macros at their estimated power) | R18, d2a358f |
| Cells, partition | about 24,000 (estimate); sign-off's size check allows 36,000 synthesized | 12,986 synthesized, size check passed; 16,292 placed | R19, 56a28cc |
| Cells, top | about 14,000 (estimate); sign-off's size check allows 21,000 synthesized | 15,055 synthesized, size check passed; 34,112 placed, 7,917 of them delay cells, 4,326 on the response inputs | R19, 56a28cc |
| Cells, whole block | about 206,000 (estimate) | 164,448 placed, the estimate missed (see Open items) | R18, d2a358f |
| Coverage, lines and branches | 90% | 100%, 100% (partition); 99.5%, 99.4% (top) | R18, d2a358f |
| Mutants caught | 85% of 30, 70% of 20 control | 30 of 30, 20 of 20 (partition); 29 of 30, 19 of 20 (top); the two top survivors caught by `make check-mutants` | R18, d2a358f |
| Own mutant checks | every fault caught | 6 of 6 caught by `make check-mutants`, the two that the ports show also by `check-mutants-ports` in CI | R20, b75f2ac |
| Hand-off views read back | top timed from the delivered views within 10 ps | within 0.05 ps of sign-off, both modes at SS and FF, from plain SDC alone; every GDS and LEF loads | R18, views by 5176660 |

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
| `make test` | the CI checks: the main bench at 16 lanes, the bench of rows one partial sum short, the own mutants that the ports show, sign-off lock, design, bench, coverage and mutants at both levels, the four-state reset check, the partition through placement, the equivalence proof, the early sign-off of both levels and the floorplan rules |
| `make signoff` | every level from its sources to GDS, both whole sign-off runs and the own checks (outside CI, about 2 to 4 hours with 8 workers) |
| `make bench`, `make bench-lanes16`, `make bench-row-short` | every run of the main bench in the simulator; its runs with the partitions at 16 lanes, the workload aside; the bench of rows one partial sum short at an abort and a core reset |
| `make cases` | regenerates the expected data in `tests/cases` from `model/reference.py` |
| `make model` | the Murphi models of the reorder protocol and the merge |
| `make check-gray`, `check-clocks`, `check-vt`, `check-flat`, `check-scan` | the own checks of targets that the sign-off does not measure; `check-flat` also compares the top's channel reference with the flat mean arrival, and `check-flat-reference-case` is its bad case; `check-gray-case` is the Gray check's |
| `make chan-equiv-final` | the equivalence proof of the routed partition netlist against its RTL, and its bad case |
| `make check-mutants`, `make bench-probes` | the own mutant checks, each a one-line fault in a copy of the RTL that a named run must fail on while the RTL passes (`check-mutants-ports` runs the two that the ports show, in CI), and the landing-to-use timing of every beat |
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

- **Missed: Gray pointer skew at SS.** The bit-to-bit skew of every Gray
  pointer, the latest late delay less the earliest early delay from the
  source clock pin (OCV: late derate 1.05, early 0.95), is 118.6 to
  136.8 ps at SS against 100 ps, in all eight partition copies (worst the
  odd head: 426.3 ps late less 289.5 ps early); at FF it is 51.4 to
  59.2 ps (R19). The 800 ps delay bound holds (434.6 ps). Each bit passes
  three to five hold buffers, which the `shift` mode's 120 ps minimum
  between the two clock halves needs at FF (10.8 ps of slack on the odd
  head's bit 4), and at SS their early and late delays lie far apart. The
  layout is frozen, so the miss stands; it is the row `check-gray:skew` in
  `signoff/pending`.
- Each response input carries one delay cell behind its HB1 port buffer
  (2,214 on 2,112 inputs, 1,487 of them HB4; R18), set by the `func` mode at
  FF: its minimum counts from the partition pin, and it needs the
  partition's own 53.3 ps past that pin before it meets hold, which the
  kit's largest delay cell does not give alone (Timing plan, Channel
  reference). Making the port buffer itself an HB4 (R16b, flow only) saved
  301 of those cells and 8.2 um2, but raised the whole top's HB leakage;
  it was not adopted. The `shift` mode, which set them in 1.1, now asks
  less.
- Two top mutants in sign-off's draw survive it, JOB_CYCLES saturation
  (2^32 cycles) and a reset synchronizer's first stage without reset.
  Sign-off's mutated netlist has no internal names, so only
  `make check-mutants`, with a preset counter and an internal probe, catches
  them. It caught both in R18.
- Sign-off's RTL-to-netlist comparison of the partition proves all but 263
  of its 10,383 compare points, and checks those (dot-product products) over
  20,000 random cycles. The project's own equivalence proof compares the RTL
  with the placed partition netlist in CI, and with the routed one
  (`make chan-equiv-final`, part of `make signoff`): in R18 it proved the
  routed partition equal to its RTL, and failed on a copy with one gate
  altered.
  Sign-off's comparison of the top's netlist is a full proof.
- The bench takes about 12 minutes to compile with optimization, most of it
  in one C++ function made from the bench's main process; CI on a clean
  checkout took 28 minutes 43 seconds at b75f2ac (R20), about 6 of them
  for the benches at 16 lanes and of rows one partial sum short and their
  two fault copies, compiled without C++ optimization.
- The workload is not run at 16 lanes: its target, 194.56 GB/s, is that of
  32 lanes, and at 16 lanes it measures 130.3 GB/s (R20, by hand). The main
  bench is locked with the specification, so the case of rows one partial
  sum short is a bench of its own; sign-off counts it in coverage and
  mutants, but its bench check and the release bars read the main bench
  alone.
- The block misses the requirements' size estimate. It is 118,943
  synthesized and 164,448 placed cells (R18; 163,928 in 1.1, 166,316 in
  1.0) against an estimate of about 206,000 placed cells, 24,000 for each partition and
  14,000 for the top. The partition holds only what its function needs:
  at 32 lanes, the top of the accepted range and the only value that meets
  the throughput target, it places 16,292 cells, and the design is not
  padded to reach the estimate.
- Paths through the SRAM macros, the IR drop and the power rest on the
  macros' typical-only views and per-macro power estimates.
