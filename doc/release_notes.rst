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
- Own checks on the R12 layouts, all passing: flat timing of both netlists
  (setup +2.3 ps, hold +9.3 ps), clock insertion and skew (core_clk 418.1 to
  454.7 ps, skew 36.6 ps at SS), the 32 Gray pointers on the routed
  hierarchy (434.6 ps, skew 30.1 ps at SS; 220.6 ps, skew 14.0 ps at FF),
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
