R12: the release sign-off
=========================

R12 is one ``make signoff`` from a clean checkout of commit ae459d4, with an
empty build folder: both levels from their sources to GDS, the top's ECO
stage included, both whole sign-off runs in both modes at SS, TT and FF, and
every own check. It ran with 8 sign-off workers and 4 layout threads (8 for
the pictures and extraction). The project's own mutant benches and the
probe build of the bench ran on the same commit beside it, and the hand-off
views were made from its databases.

Since R11 (commit e7d4bd9) the RTL, the constraints and the partition's flow
have not changed. The commits between add tests (7c85c80), the check of all
32 Gray pointers on the routed hierarchy (e55a187), the hand-off (758e59f,
ae459d4) and, in the top's ECO stage, the restoration of a port buffer that
a repair removed (b753cdb), which R11's one failing item asked for.

Partition
---------

``SIGNOFF PASS wfe_chan: 28 passed`` (excerpt in
``runs/excerpts/r12_wfe_chan_signoff.txt``). The layout is bit for bit R11's:
setup +48.3 ps (func SS), hold +9.4 ps (FF), 12,986 synthesized and 16,292
placed cells, 54.5% of the frozen 113.94 x 84.78 um outline, IR drop 0.43%,
power 43.5 mW at TT on the workload. The lock check passed this time, since
the run found the locked copy beside the checkout.

Top
---

The ECO stage found the two inputs that the placement repair had left
without a buffer of their own, ``axil_araddr[2]`` and ``cfg_rst_n``, added a
BUFx2 to each, resized 13 cells for setup and rerouted the 24 nets whose pins
changed:

.. code-block:: text

   eco ports: 2 inputs without a buffer of their own: {axil_araddr[2]} cfg_rst_n
   eco cells: 2 added, 13 resized, 0 moved, 0 removed
   eco nets: 24 touched, 20 of them still wired and now unwired
   eco: setup 14.1 -> 21.0 ps, hold 10.1 -> 10.1 ps, 2 cells added, 13 resized, 2 port buffers

``SIGNOFF PASS wfe: 30 passed`` (excerpt in
``runs/excerpts/r12_wfe_signoff.txt``), with electrical now 13 of 13: both
inputs have their own buffer, and no port drives more than one cell. The
ECO's setup gain (14.1 to 21.0 ps in the flow's own reading) was already in
R11e; sign-off reads the same layout as R11 everywhere else:

=============================  =================  =================
Figure                         R11                R12
=============================  =================  =================
Setup, func SS                 +24.9 ps           +24.9 ps
Hold, shift FF                 +5.7 ps            +5.7 ps
Hold, func FF                  +9.1 ps            +9.1 ps
Setup, shift SS                +385.9 ps          +385.9 ps
IR drop VDD / VSS              1.49% / 1.73%      1.49% / 1.73%
Power (TT, workload, func)     367 mW             367 mW
Synthesized / placed cells     15,055 / 35,978    15,055 / 35,980
Electrical                     12 of 13           13 of 13
=============================  =================  =================

The worst setup path is ``res_ready`` into ``u_result_packer.res_data[7]``
(func SS) and the worst hold path ``act_data[72]`` into its capture
register (shift FF). The required results come from the same run:
201.1 GB/s on the RTL, the synthesized and the final netlists with one
pseudo-channel at 120 ns (SLOW_LATENCY in the bench), and the planted fault
``release_early`` (a row released on its seventh sum) fails the bench at
747.9 ns on channel 6, so the release rule holds on the bench. Coverage is
99.5% of lines (763 of 767) and 99.4% of branches (332 of 334); mutants 29 of
30 (all) and 19 of 20 (control), the two survivors as in R11. The sign-off's
clocks check puts the mean arrivals at the port registers at 403.5 ps
(core_clk), 413.7 ps (cfg_clk) and 751.6 ps (scan_clk) at SS, 299.5, 302.9
and 566.3 ps at TT, 240.9, 237.9 and 461.5 ps at FF. The top's run took
about three hours of the 232 minutes; its clocks check alone about 2.8
hours.

Own checks
----------

Every own check passed (excerpt in ``runs/excerpts/r12_own_checks.txt``):

============  ==========================================================  ======
Check         Figure                                                      Result
============  ==========================================================  ======
check-reset   no control output unknown after reset, bad copy fails        pass
check-scan    18 chains, 29,872 flops on the final netlists, bad copy      pass
              fails
check-gray    32 pointers on the routed hierarchy, worst 434.6 ps and      pass
              skew 30.1 ps (SS), 220.6 ps and 14.0 ps (FF)
check-clocks  core_clk 418.1 to 454.7 ps across both levels, skew 36.6      pass
              ps (SS); ch_clkN 181.8 to 202.9 ps, skew 20.4 ps
check-vt      7.5% SLVT over 166,316 placed cells (5.7% partition,        pass
              13.9% top)
check-flat    setup +2.3 ps (func SS), hold +10.1 ps (func FF), +9.3 ps    pass
              (shift FF)
floorplan     partition 52.8% placed of 9,235 um2, 2 chains; top 18       pass
              chains, rules met; bad case fails as listed
============  ==========================================================  ======

``make check-mutants`` caught all four mutants that sign-off's draw cannot
show through the ports (JOB_CYCLES saturation, an even slot's flag left set,
a reset synchronizer's first stage without reset, and the same inside a
partition), and ``make bench-probes`` timed every beat of the seven bench
runs from its landing to its use in the dot product: worst 7.50 ns against
9.75 ns, the skewed-latency workload included (excerpt in
``runs/excerpts/r12_own_tests.txt``).

Flat timing reads the same as in R11. Its closest path is still
``pc3_req_ready`` into ``u_chan3``'s request port at +2.3 ps (func SS); the
cause and its fix are in the R11 record, under Paths by class, and it stays
open in this release.

Hand-off
--------

``make handoff HANDOFF_RUN=R12`` wrote the views of both levels from the
R12 databases and the SPEF that sign-off timed each level with (the
hand-off scripts as at ae459d4), and read them back:

======  ======  ======  =========  ========  ==========
Mode    Corner  Check   Read-back  Sign-off  Difference
======  ======  ======  =========  ========  ==========
func    SS      setup   24.7       24.9      -0.3
func    SS      hold    25.3       25.3      0.0
func    FF      setup   228.0      227.9     +0.1
func    FF      hold    9.1        9.1       0.0
shift   SS      setup   385.9      385.9     0.0
shift   SS      hold    19.8       19.8      0.0
shift   FF      setup   569.8      569.8     0.0
shift   FF      hold    5.4        5.7       -0.3
======  ======  ======  =========  ========  ==========

Every figure lies within 0.3 ps of sign-off's, against the 10 ps that the
hand-off allows. The GDS of both levels loaded without error (the top with
its 259 cells and the notch free of shapes, the partition with 168), and
the LEF files read as 992.088 x 258.12 um with 3,091 pins (top) and
113.94 x 84.78 um with 650 pins (partition). Read back per port family at
func SS, the response inputs keep 413.0 ps of setup with four delay cells
(201.3 ps) on their worst input, and ``pcN_req_ready`` 125.2 ps with three
(206.8 ps); at func FF the response inputs keep 43.6 ps of hold, and the
crossings between core_clk and cfg_clk 13.6 ps (core to cfg) and 10.6 ps
(cfg to core). The delay cells and the pins by side are as in R11.

``make handoff HANDOFF_RUN=R12r`` then built the views again from the R12r
databases and the parasitics of the R12r release run (24 files in 2 minutes
15 seconds, manifest naming R12r and ae459d4). Its read-back gave the same
eight figures as above, the comparison confirmed that the top's release run
had judged the same DEF and GDS, the GDS and LEF files loaded as above, and
the delay-cell table (9,843 HB cells at the top, 6,622 of them on the
response inputs, 755.7 um2, 7.0 uW at TT) equals R11's.

Release runs (R12r)
-------------------

``signoff run signoff/NAME.toml --release`` on both levels, which the
release asks for once nothing is pending, was first started on the R12
databases after the run; the machine was restarted before either run gave a
verdict, and the build folder was lost with it. R12r repeats it: a clean
worktree of ae459d4 with an empty build folder, ``make layouts`` (both
levels to GDS, the top's ECO included, 12 minutes), then each level's
release run with 8 workers, one after the other:

.. code-block:: text

   SIGNOFF PASS wfe_chan: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS wfe: 31 passed; not applicable: frozen, antenna, rebuilt

(excerpts in ``runs/excerpts/r12r_wfe_chan_release.txt`` and
``runs/excerpts/r12r_wfe_release.txt``; 23 and 178 minutes). Without
``--record`` the record check is judged, and both levels' figures lie within
its bounds of ``runs/signoff.csv``. Every figure that the runs print equals
R12's: setup +48.3 ps and hold +9.4 ps at the partition, +24.9 ps and
+5.7 ps at the top, 367.02 mW, 12,986 and 15,055 synthesized cells. The
rebuilt partition netlist is byte for byte the one rebuilt in a second
checkout (same SHA-256), so the layouts repeat exactly with the pinned
thread counts.

The project's own equivalence proof ran on the rebuilt routed partition
netlist (16,292 cells, 2,431 of them HB delay cells): equivalent to the
RTL, with no compare point left to random cycles, in about a minute; a
copy with its first NAND2 made a NOR2 ended not equivalent. The proof and
its bad case are part of ``make signoff`` from commit 04c0888 on.
