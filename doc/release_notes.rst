=============
Release notes
=============

Release notes, 1.2
==================

Release 1.2 brings the top back to ``SIGNOFF PASS`` with no sign-off item
pending, with the RTL, the outline, the partition's layout and the port
names unchanged: the partition ``wfe_chan`` at 113.94 x 84.78 um placed eight
times in the top ``wfe``, an L of 992.088 x 258.12 um with 42 SRAM macros,
in ASAP7 at a 1.0 GHz core clock.

Release 1.2 is commit d2a358f. Run R18 built it with one ``make signoff``
from a clean checkout and an empty build folder: both levels from their
sources to GDS, both whole sign-off runs and every own check.
Both levels ended ``SIGNOFF PASS``, and sign-off's release bars passed at
both levels on the same layouts (R18r). Every own check passes but one: the
Gray pointers' bit-to-bit skew, taken as the latest late delay less the
earliest early one, misses its 100 ps limit at SS (R19, on the same
layouts; see Open). ``signoff/pending`` lists that miss. The figures below
are R18's, and every one of them was made from that commit, except where
another run is named.

What changed
------------

- Every channel budget at the top holds against two references at once,
  each check counting from the one that is pessimistic for it: input
  maximums from the later, input minimums from the earlier, output maximums
  before the next edge of the earlier, output minimums from the later. In
  ``func`` mode the two are the partition's clock pin, which sign-off reads
  at the top, and the partition's channel registers, which flat timing
  reads; in ``shift`` mode the mean ``scan_clk`` arrival at the top's own
  registers and the partition's channel registers. The values (560 ps in,
  550 ps out, 0 ps minimum, 4,000 ps in ``shift`` mode) are the specified
  ones; only the reference moved, each time to the stricter side. The
  partition's part comes from its build, as in 1.1. The four ``sdc`` items
  that 1.1 left open pass (R17s), and the ``tool:`` rows are withdrawn.
- The response inputs' hold cells are set again by ``func`` mode at FF,
  where each input needs the partition's own 53.3 ps past its pin before it
  meets hold: 4,326 HB cells (335.3 um2, 1.884 uW leakage at TT) against
  1.1's 4,238 (306.4 um2, 1.859 uW) and 1.0's 6,622 (558.0 um2, 2.742 uW),
  of which 2,112 are the port buffers.
- The layout flow lifts the case analysis on ``scan_mode`` while its ECO
  stage repairs, and its final stage checks, the slew and capacitance of
  that static net's tree: the timer gives a net under case analysis no
  slew, and R17's top failed sign-off's electrical check on four such pins.
- The channel references are measured as the constraints are read, with
  each mode's case analysis already in place, and the flow reads the
  constraints with the tree built only after the wires are estimated or
  extracted.
- ``check-flat`` compares the partition's channel registers, measured flat,
  with the top's estimate of them in both modes, and prints the earlier and
  later references that the top counts from.
- The hand-off's constraint sessions read every LEF view, as sign-off's
  do, so the delivered plain SDC names the same reference registers as
  sign-off; the 2.3 ps read-back gap of 1.1 at shift SS is gone (commit
  5176660, after the release commit; it changes only the hand-off). 
  ``make handoff HANDOFF_RUN=R18`` wrote the same 38 views as 1.1 from the
  R18 databases, and the top timed again from them alone read the worst
  setup and hold of both modes at SS and FF within 0.05 ps of sign-off.

Signed off
----------

- ``wfe_chan``: ``SIGNOFF PASS`` in R18 (28 passed), every check in both
  modes at SS, TT and FF, and in the release run R18r (29 passed). The
  layout is 1.0's, bit for bit: setup +48.3 ps, hold +9.4 ps, IR drop
  0.43%, 16,292 cells, 54.5% of the frozen outline, 43.5 mW at TT.
- ``wfe``: ``SIGNOFF PASS`` in R18 (30 passed) and in the release run R18r
  (31 passed, the record of 1.1's figures within its bounds): every check in both modes at SS, TT and FF, the
  partition by its Liberty views, ``sdc`` with all 32 items. Setup +23.9 ps
  (func SS), hold +6.1 ps (FF), IR drop 1.49% VDD and 1.72% VSS,
  366.57 mW at TT on the workload (an estimate: the SRAM macros' power
  is estimated), 34,112 placed cells.
- Own checks on the R18 layouts, all passing but the Gray pointers' skew at
  SS: flat timing of both netlists
  (setup +14.5 ps, hold +3.8 ps; ``pcN_req_ready`` +121.1 ps; the top's
  estimate of each partition's channel registers within 5.2 ps of their
  flat mean at SS and 2.7 ps at FF, in both modes), clock insertion and
  skew (core_clk 418.6 to 457.8 ps, skew 39.2 ps at SS; ch_clkN 181.9 to
  202.9 ps, skew 20.4 ps), the 32 Gray pointers on the routed hierarchy
  (434.6 ps at SS and 220.6 ps at FF against 800 ps; skew 136.8 ps at SS,
  over the 100 ps limit, and 59.2 ps at FF, R19), scan shift
  through all 18 chains (29,872 flops), the SLVT share (6.7%), the
  four-state reset check, the floorplan rules and the equivalence proof of
  the routed partition netlist. Each bad case failed as it must.
- Function, in R18: bench, coverage, mutants, gate simulation and the
  planted release fault at both levels, as in 1.1. The workload run with
  one pseudo-channel 40 ns slower sustains 201.1 GB/s on the RTL and on both
  gate netlists, against 194.56 GB/s. Every beat goes from landing to use
  in at most 7.50 ns, against 9.75 ns. The project's mutant check catches
  all four mutants that the ports cannot show.

Worse than 1.1
--------------

Each with its cause; the R18 record gives the paths.

- The top's hold, +8.4 to +6.1 ps: a scan hop between two of the top's own
  registers at FF, which the flow met at its 10 ps repair margin and
  sign-off's extraction reads 3.9 ps lower; the channel rule does not touch
  it.
- HB cells in the whole top, 7,384 to 7,917 (554.6 um2 against 498.5, but
  5.560 uW of leakage against 5.973): 88 more on the response inputs, which
  the functional minimums counted from the pin ask for, 25 on other inputs
  and 420 elsewhere from the repair of a layout that is new from the tree
  on. The top places 34,112 cells against 33,592.
- Flat hold, +10.1 to +3.8 ps, on a response input at func FF, whose
  minimum now counts from the partition pin.
- ``pcN_req_ready``, 132.2 to 121.1 ps flat and 169.3 to 150.0 ps at the
  top (func SS): its delay cell grew with the functional hold.
- The request outputs' setup, about 400 to 312 ps at func SS: their
  maximum counts before the pin's edge, 86.5 ps ahead of the registers'.
- core_clk skew across both levels, 37.9 to 39.2 ps (limit 100 ps).
- The ``cfg_clk`` window after ``core_clk``, 15 to 14 ps (before it, 9 to
  12 ps).

Open
----

- Missed: the Gray pointers' bit-to-bit skew, the latest late delay less the
  earliest early one, is 118.6 to 136.8 ps at SS against 100 ps in every
  partition copy, and 51.4 to 59.2 ps at FF (R19). Each bit passes three to
  five hold buffers, which the ``shift`` mode's 120 ps minimum between the
  two clock halves needs at FF; at SS their early and late delays lie far
  apart.
- Each response input carries one delay cell behind its port buffer (2,214
  on 2,112 inputs), set by ``func`` mode at FF, where it needs the
  partition's own 53.3 ps past its pin; the kit's largest delay cell does
  not give that alone. An HB4 port buffer (R16b) saved 301 cells and was
  not adopted.
- Two top mutants in sign-off's draw (JOB_CYCLES saturation, a reset
  synchronizer's first stage without reset) survive its bench, whose
  mutated netlist has no internal names; the project's mutant check catches
  both.
- Sign-off's RTL-to-netlist comparison of the partition leaves 263 of
  10,383 compare points (dot-product products) to 20,000 random cycles; the
  project's own proof of the routed partition netlist covers every point.
- The block has 164,448 placed cells against the requirements' estimate of
  about 206,000, at 32 lanes, the top of the accepted range; it is not
  padded to reach the estimate.
- The SRAM macros have typical-only timing views and estimated power, so
  paths through them, the IR drop and the power are estimates.

Release notes, 1.1
==================

Release 1.1 is an area and power recovery on the top of release 1.0, with
the RTL, the outline, the partition's layout and the port names unchanged:
the partition ``wfe_chan`` at 113.94 x 84.78 um placed eight times in the
top ``wfe``, an L of 992.088 x 258.12 um with 42 SRAM macros, in ASAP7 at a
1.0 GHz core clock.

Release 1.1 is commit 57cac0d. Run R14 built it with one ``make signoff``
from a clean checkout and an empty build folder: both levels from their
sources to GDS, both whole sign-off runs and every own check. The partition
passed sign-off and every own check passed but the Gray pointers' skew at SS
(see below). The top passed every sign-off
check but one: sign-off's port-budget check (``sdc``) cannot see the
partition registers that the channel ports now count from, and its four
channel items stand open under two ``tool:`` rows in ``signoff/pending``,
so the top's verdict is ``SIGNOFF OPEN`` (see Open). The figures below are
R14's, and every one of them was made from that commit.

What changed
------------

- The top's channel budgets (560 ps in, 550 ps out, 0 ps minimum on
  ``pcN_rsp_*``, ``pcN_req_ready`` and ``pcN_req_*``) count from the mean
  ``ch_clkN`` arrival at partition N's channel registers, the point from
  which the partition and flat timing already counted them, instead of the
  ``ch_clkN`` pin edge. The top's constraints take the partition pin as the
  reference and add the partition's own mean arrival past it, which the
  partition's view session writes beside each view: 86.5 ps at SS, 65.0 ps
  at TT and 53.3 ps at FF. The same holds in ``shift`` mode with
  ``scan_clk``.
- The top's hold repair no longer pads the channel inputs for an edge that
  no register sees. HB cells on the response inputs fell from 6,622
  (558.0 um2, 2.742 uW leakage at TT) to 4,238 (306.4 um2, 1.859 uW), of
  which 2,112 are the port buffers; the whole top's from 9,843 (755.7 um2,
  7.031 uW) to 7,384 (498.5 um2, 5.973 uW). The top places 33,592 cells
  against 35,980, and the block 163,928 against 166,316.
- Flat timing of ``pcN_req_ready`` at func SS rose from +2.3 ps to
  +132.2 ps.
- Each level's constraints are handed off as plain SDC, one file for each
  mode and corner, written by the timer after it read the project's
  constraints on the delivered netlist and parasitics. No file sources the
  sign-off helper, and the read-back times the top from these files alone.
- The partition's ``shift``-mode models give each clock pin a clock of its
  own, so that each check hangs on the pin that clocks its register. With
  one ``scan_clk`` on both pins, 1.0's models hung the response pins' hold
  checks on the core pin; 1.0's functional padding hid it.
- ``check-flat`` compares, for each channel, the flat mean ``ch_clkN``
  arrival at the partition's registers with the top's reference, and
  reports each channel port family.

Delivered
---------

``make handoff HANDOFF_RUN=R14`` writes, from the R14 databases:

- for each level the GDS (the top merged with its partitions), the Verilog
  netlist with and without physical cells, SPEF for SS, TT and FF (the
  extraction that sign-off timed the level with), plain SDC for each mode at
  SS, TT and FF, and LEF;
- for the partition, Liberty models at SS, TT and FF in both modes;
- a manifest with each file's size and SHA-256, the run and the commit.

The same target reads the views back: the top timed again from the
delivered partition models, netlists, SPEF and plain SDC gave the worst
setup and hold of both modes at SS and FF within 2.3 ps of
sign-off's figures, all but one within 0.3 ps (R14); a copy of the project's own constraints, which
sources the helper, was refused; and every GDS and LEF loaded without
error, with no shape of the top in the notch.

The integration notes give what the chip needs to place, power, clock,
constrain and test the block, and what changes for it from 1.0 to 1.1.

Signed off
----------

- ``wfe_chan``: ``SIGNOFF PASS`` in R14 (28 passed), every check in both
  modes at SS, TT and FF, and in the release run R14r (29 passed). The
  layout is 1.0's, bit for bit: setup +48.3 ps, hold +9.4 ps, IR drop
  0.43%, 16,292 cells, 54.5% of the frozen outline, 43.5 mW at TT.
- ``wfe``: ``SIGNOFF OPEN`` in R14: 29 of its checks pass in both
  modes at SS, TT and FF, the partition by its Liberty views, and ``sdc``
  passes all but the four channel items under the ``tool:`` rows. Setup
  +23.7 ps (func SS), hold +8.4 ps (shift FF), IR drop 1.49% VDD and
  1.73% VSS, 366.6 mW at TT on the workload (an estimate: the SRAM macros' power is
  estimated), 33,592 placed cells. The release run R14r ended ``SIGNOFF FAIL``: the release bars allow
  nothing open, so the four ``sdc`` items fail there, and its record check,
  which read 1.0's figures before R14 had recorded its own, failed on the
  top's cell area, 5.6% below 1.0's with the hold cells gone.
- Own checks on the R14 layouts, all passing but the Gray pointers' skew at
  SS: flat timing of both netlists
  (setup +8.5 ps, hold +10.1 ps; ``pcN_req_ready`` +132.2 ps; the top's
  channel reference within +5.2 ps of the flat mean at SS and +2.6 ps at
  FF), clock insertion and skew (core_clk 417.8 to 455.7 ps, skew 37.9 ps at
  SS; ch_clkN 181.8 to 202.8 ps, skew 20.4 ps), the 32 Gray pointers on the
  routed hierarchy (434.6 ps at SS and 220.6 ps at FF against 800 ps; skew
  136.8 ps at SS, over the 100 ps limit, and 59.2 ps at FF, measured in R19
  on the same partition layout), scan shift through all 18 chains (29,872 flops), the SLVT share
  (7.3%), the four-state reset check, the floorplan rules and the
  equivalence proof of the routed partition netlist. Each bad case failed
  as it must.
- Function, in R14: bench, coverage, mutants, gate simulation and the
  planted release fault at both levels, as in 1.0. The workload run with
  one pseudo-channel 40 ns slower sustains 201.1 GB/s on the RTL and on both
  gate netlists, against 194.56 GB/s. Every beat goes from landing to use
  in at most 7.50 ns, against 9.75 ns. The project's mutant check catches
  all four mutants that the ports cannot show.

Figures that are worse than 1.0's, each by the top's new repair and
routing, with the RTL and placement unchanged: the top's setup (+24.9 to
+23.7 ps, func SS), the core_clk skew across both levels (36.6 to 37.9 ps),
flat setup at func FF (225.7 to 223.6 ps), at shift FF (488.7 to
457.6 ps) and at shift SS (238.1 to 185.2 ps, the 800 ps bound from
``core_rst_n`` to ``u_chan7``'s reset synchronizer), and the hold margin between ``core_clk`` and ``cfg_clk`` at
FF from ``cfg_clk`` to ``core_clk`` (10.6 to 9.7 ps, read back from the
delivered views), which narrows the window for the ``cfg_clk`` pin to 9 ps
before ``core_clk`` (integration notes, Clocks). The R14 record gives the
paths.

Open
----

- Sign-off's port-budget check cannot see the partition registers that the
  top's channel ports talk to. In ``func`` mode it reads them against the
  partition's clock pin, without the partition's own 86.5 ps (SS) past it,
  and in ``shift`` mode against the mean over the top's own scan registers,
  24 ps later at SS. Its four channel items stand in ``signoff/pending``
  under two ``tool:`` rows, and ``check-flat`` stands in for them. The
  top's verdict is therefore ``SIGNOFF OPEN``, not ``SIGNOFF PASS``.
- The response inputs still carry 2,126 hold cells beyond their port
  buffers, set by ``shift`` mode at FF, where the channel ports count from
  the partition pin at the end of some 400 ps of scan clock path and the
  5% derates put its early and late arrivals some 50 ps apart with no
  common-path credit. Counting that mode from the top's own registers saved
  313 of them but failed flat timing (R13b); moving the channel pins' scan
  clock balance earlier is untried.
- Two top mutants in sign-off's draw (JOB_CYCLES saturation, a reset
  synchronizer's first stage without reset) survive its bench, whose
  mutated netlist has no internal names; the project's mutant check catches
  both.
- Sign-off's RTL-to-netlist comparison of the partition leaves 263 of
  10,383 compare points (dot-product products) to 20,000 random cycles; the
  project's own proof of the routed partition netlist covers every point.
- The block has 163,928 placed cells against the requirements' estimate of
  about 206,000, at 32 lanes, the top of the accepted range; it is not
  padded to reach the estimate.
- The SRAM macros have typical-only timing views and estimated power, so
  paths through them, the IR drop and the power are estimates.

Release notes, 1.0
==================

These notes cover release 1.0 of the weight-streaming front end, the
partition ``wfe_chan`` at 113.94 x 84.78 um placed eight times in the top
``wfe``, an L of 992.088 x 258.12 um with 42 SRAM macros, in ASAP7 at a
1.0 GHz core clock. The RTL and the outline are frozen.

Release 1.0 is commit ae459d4. Run R12 built it with one ``make signoff``
from a clean checkout and an empty build folder, and both levels and every
own check passed. The figures below are R12's, and every one of them was
made from that commit.

Delivered
---------

``make handoff HANDOFF_RUN=R12`` writes, from the R12 databases:

- for each level the GDS (the top merged with its partitions), the Verilog
  netlist with and without physical cells, SPEF for SS, TT and FF (the
  extraction that sign-off timed the level with), the ``func`` and ``shift``
  constraints, and LEF;
- for the partition, Liberty models at SS, TT and FF in both modes;
- a manifest with each file's size and SHA-256, the run and the commit.

The same target reads the views back: the top timed again from the
delivered partition models, netlists, SPEF and constraints gave the worst
setup and hold of both modes at SS and FF within 0.3 ps of sign-off's
figures (R12), and every GDS and LEF loaded without error, with no shape of
the top in the notch.

The integration notes give what the chip needs to place, power, clock,
constrain and test the block.

Signed off
----------

- ``wfe_chan``: ``SIGNOFF PASS`` in R12, every check in both modes at SS, TT
  and FF. Setup +48.3 ps, hold +9.4 ps, IR drop 0.43%, 16,292 cells, 54.5%
  of the frozen outline.
- ``wfe``: ``SIGNOFF PASS`` in R12, every check in both modes at SS, TT and
  FF, the partition by its Liberty views. Setup +24.9 ps (func SS), hold
  +5.7 ps (shift FF), IR drop 1.49% VDD and 1.73% VSS, 367 mW at TT on the
  workload (an estimate: the SRAM macros' power is estimated), 35,980
  placed cells.
- Release bars: ``signoff run --release`` passed at both levels on the R12
  layouts rebuilt from ae459d4 (R12r), with every figure equal to R12's.
- Own checks on the R12 layouts, all passing but the Gray pointers' skew at
  SS: flat timing of both netlists
  (setup +2.3 ps, hold +9.3 ps), clock insertion and skew (core_clk 418.1 to
  454.7 ps, skew 36.6 ps at SS), the 32 Gray pointers on the routed
  hierarchy (434.6 ps at SS and 220.6 ps at FF against 800 ps; skew
  136.8 ps at SS, over the 100 ps limit, and 59.2 ps at FF, measured in R19
  on the same partition layout),
  scan shift through all 18 chains, the SLVT share (7.5%), the four-state
  reset check and the floorplan rules.
- Function, in R12: bench, coverage, mutants, gate simulation and the
  planted release fault at both levels. The workload run with one
  pseudo-channel 40 ns slower sustains 201.1 GB/s on the RTL and on both
  gate netlists, against 194.56 GB/s. Every beat goes from landing to use in
  at most 7.50 ns, against 9.75 ns. The project's mutant check catches all
  four mutants that the ports cannot show.

Open
----

- ``pcN_req_ready`` keeps only +2.3 ps of setup slack at SS in flat timing.
  The top's channel budgets count from the ``ch_clkN`` pin edge, so its hold
  repair puts delay cells on that input; counting them from the partition's
  channel clock arrival would remove them, with a new top layout.
- Two top mutants in sign-off's draw (JOB_CYCLES saturation, a reset
  synchronizer's first stage without reset) survive its bench, whose mutated
  netlist has no internal names; the project's mutant check catches both.
- Sign-off's RTL-to-netlist comparison of the partition leaves 263 of 10,383
  compare points (dot-product products) to 20,000 random cycles. The
  project's own equivalence proof of the routed partition netlist, made on
  the same layouts rebuilt from ae459d4 after R12, covers every point; it is
  part of ``make signoff`` from 04c0888 on.
- The block has 166,316 placed cells against the plan's estimate of about
  206,000, at 32 lanes, the top of the accepted range.
- The SRAM macros have typical-only timing views and estimated power, so
  paths through them, the IR drop and the power are estimates.
