Release notes, 1.0
==================

These notes cover release 1.0 of the weight-streaming front end, the
partition ``wfe_chan`` at 113.94 x 84.78 um placed eight times in the top
``wfe``, an L of 992.088 x 258.12 um with 42 SRAM macros, in ASAP7 at a
1.0 GHz core clock. The RTL and the outline are frozen.

Release 1.0 is not made yet. Its candidate, commit e7d4bd9, was built by
run R11, one ``make signoff`` from a clean checkout with an empty build
folder, and one item of the top's sign-off failed (see Open). The fix is
committed, and release 1.0 will be the commit of the next clean run that
passes. The figures below are those of R11 and of R11f, which judged the
tests added after e7d4bd9 on the same layouts.

Delivered
---------

``make handoff HANDOFF_RUN=R11`` writes, from the R11 databases:

- for each level the GDS (the top merged with its partitions), the Verilog
  netlist with and without physical cells, SPEF for SS, TT and FF, the
  ``func`` and ``shift`` constraints, and LEF;
- for the partition, Liberty models at SS, TT and FF in both modes;
- a manifest with each file's size and SHA-256, the run and the commit.

The integration notes give what the chip needs to place, power, clock,
constrain and test the block.

Signed off
----------

- ``wfe_chan``: ``SIGNOFF PASS`` in R11, every check in both modes at SS, TT
  and FF. Setup +48.3 ps, hold +9.4 ps, IR drop 0.43%, 16,292 cells, 54.5%
  of the frozen outline.
- ``wfe``: ``SIGNOFF FAIL`` in R11 on one item, ``electrical/port_buffers``;
  the other 29 checks pass. Setup +24.9 ps (func SS), hold +5.7 ps (shift
  FF), IR drop 1.49% VDD and 1.73% VSS, power 367 mW at TT on the workload,
  DRC and LVS clean, 35,978 placed cells.
- Own checks on the R11 layouts, all passing: flat timing of both netlists
  (setup +2.3 ps, hold +9.3 ps), clock insertion and skew (core_clk 418.1 to
  454.7 ps, skew 36.6 ps at SS), the 32 Gray pointers (434.6 ps, skew
  30.1 ps at SS), scan shift through all 18 chains, the SLVT share (7.5%),
  the four-state reset check and the floorplan rules.
- Function, in R11f: bench, coverage, mutants, gate simulation and the
  planted release fault at both levels. The workload run with one
  pseudo-channel 40 ns slower sustains 201.1 GB/s on the RTL and on both gate
  netlists, against 194.56 GB/s. Every beat goes from landing to use in at
  most 7.50 ns, against 9.75 ns. The project's mutant check catches all four
  planted survivors.

Open
----

- The top's sign-off failed ``electrical/port_buffers``: the placement
  repair had taken the buffers off ``axil_araddr[2]`` and ``cfg_rst_n``. The
  ECO stage now restores them, and sign-off's electrical check passes on the
  patched database (R11e), but the patched layout has had no whole run. It
  is listed in ``signoff/pending``.
- ``pcN_req_ready`` keeps only +2.3 ps of setup in flat timing, because the
  top's channel budgets count from the ``ch_clkN`` pin edge and its hold
  repair pads that input with 178 ps. Counting them from the partition's
  channel clock arrival would remove the padding.
- ``signoff run --release`` has not been run.
- The hand-off read-back of shift setup is 43.5 ps (SS) and 19.5 ps (FF)
  lower than sign-off on ``core_rst_n`` into the partitions, over its 10 ps
  tolerance, because the delivered shift-mode model checks that pin with its
  own setup arc. Func mode and hold agree within 4.4 ps.
- Two top mutants survive sign-off's draw: JOB_CYCLES saturation and a reset
  synchronizer's first stage without reset. Only the project's own benches
  reach them, because they need an internal preset or an internal probe.
- The block is about 119,000 synthesized and 166,000 placed cells against
  the planned 206,000. 32 lanes is the top of the allowed range, and the
  design is not padded.
- Paths through the SRAM macros, the IR drop and the power rest on the
  macros' typical-only views and per-macro power estimates.
