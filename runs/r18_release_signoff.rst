R18: the release sign-off of 1.2
================================

R18 is one ``make signoff`` from a clean checkout of commit d2a358f, with an
empty build folder: both levels from their sources to GDS, the top's ECO
stage included, both whole sign-off runs in both modes at SS, TT and FF, and
every own check. It ran with 10 sign-off workers and the flow's pinned
layout threads (4, and 8 for the top's routed stages), and took
110 minutes. Beside it, on the same layouts, ran the release runs
of both levels (R18r, in a second checkout of d2a358f whose build folder is
R18's, 3 and 4 workers) and, once the top's sign-off had extracted it, the
hand-off (in a checkout of 5176660, which changes only the hand-off's
constraint sessions).

Since R17 (e5e4b90) the commits change the ECO and final stages of the top
(the ``scan_mode`` tree's slew, repaired and checked with its case lifted),
the hand-off, the run records and the documents. The partition's layout is
R14's bit for bit (``final.v`` SHA-256 a90c1477...). The top's is R17's up
to the routed database; its ECO stage then found the ``scan_mode`` tree's 4
slew violators in each mode, and with them, setup under its 20 ps margin
(0.4 ps in the flow's extraction) and the two port buffers that routing's
repair had taken away, as in every run since R11. It added 28 cells and
resized 34, and ended at setup +25.5 ps and hold +10.0 ps in the flow's
reading (``final.v`` a6fe5209...; the main checkout's build of the same
commit gave the same file).

Results
-------

Excerpts in ``runs/excerpts/r18_wfe_chan_signoff.txt``,
``runs/excerpts/r18_wfe_signoff.txt``, ``runs/excerpts/r18_own_checks.txt``
and, for the release runs, ``runs/excerpts/r18r_wfe_chan_release.txt`` and
``runs/excerpts/r18r_wfe_release.txt``.

.. code-block:: text

   SIGNOFF PASS wfe_chan: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   PASS  sdc          32 of 32 items passed, 4778 s
   SIGNOFF PASS wfe: 30 passed; not applicable: frozen, antenna, rebuilt, record
   SIGNOFF PASS wfe_chan: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults     (R18r)
   SIGNOFF PASS wfe: 31 passed; not applicable: frozen, antenna, rebuilt                           (R18r)

``make signoff`` ended without a failure, and ``signoff/pending`` is
empty.

- ``wfe_chan``: every figure equals R14's: setup +48.3 ps, hold +9.4 ps,
  IR drop 0.43%, 16,292 placed cells, 54.5%, 43.5 mW at TT.
- ``wfe``: setup +23.9 ps at func SS (``act_data[213]`` into
  ``u_activation_distributor.actw_data[213]``), hold +6.1 ps at FF in both
  modes (the scan hop from ``u_merge.queue_data[0][115]`` into
  ``u_activation_distributor.actw_data[142]``'s scan input), 42 of 42 slack
  items, electrical 13 of 13, ``sdc`` 32 of 32, IR drop 1.49% VDD and
  1.72% VSS. Cell area 4,139.9 um2, 684,989 um of wire,
  34,112 placed cells, 366.57 mW at TT on the workload (an estimate), the
  top's own cells 16.57 mW of it. Every other check passed, the planted
  release fault caught at 747.9 ns; ``--record`` wrote the figures to
  ``runs/signoff.csv``.
- Own checks, all passing: flat timing of both netlists (setup +14.5 ps at
  func SS, hold +3.8 ps at func FF on a response input; ``pcN_req_ready``
  +121.1 ps; the flat mean at each partition's channel registers 5.1 to
  5.2 ps (SS) and 2.6 to 2.7 ps (FF) after the top's estimate, in both
  modes; the bad case, with the partition's arrival given as zero, fails on
  all eight channels), clocks (core_clk 418.6 to 457.8 ps, skew 39.2 ps at
  SS across both levels; ch_clkN 181.9 to 202.9 ps, skew 20.4 ps), the 32
  Gray pointers (434.6 ps, skew 30.1 ps at SS; 220.6 ps, skew 14.0 ps at
  FF), scan shift through all 18 chains (29,872 flops), the SLVT share
  (6.7% of the block: 5.7% partition, 10.5% top), the four-state reset
  check, the floorplan rules and the equivalence proof of the routed
  partition netlist, each bad case failing as it must.
- Not run in R18: the project's own mutant and probe benches, whose
  inputs (RTL, benches) have not changed since R14. They ran on the same commit beside it, in a
  clean checkout of their own (``runs/excerpts/r18_own_tests.txt``):
  ``make check-mutants`` caught all four mutants that sign-off's draw cannot
  show through the ports, the two survivors of its draw among them, and
  ``make bench-probes`` timed every beat of the seven bench runs from its
  landing to its use, worst 7.50 ns against 9.75 ns.

Before and after
----------------

HB cells at the top by input family, from ``scripts/handoff/delay_cells.py``
on the final netlists (area and leakage from the kit's TT Liberty):

======================  =============================  =============================  =============================
Inputs                  R12 (1.0)                      R14 (1.1)                      R18 (1.2)
======================  =============================  =============================  =============================
``pcN_rsp_*``           6,622, 558.0 um2, 2.742 uW     4,238, 306.4 um2, 1.859 uW     4,326, 335.3 um2, 1.884 uW
``pcN_req_ready``       25, 2.1 um2, 0.010 uW          8, 0.6 um2, 0.003 uW           8, 0.7 um2, 0.003 uW
``act_*``               54, 3.2 um2, 0.188 uW          52, 3.0 um2, 0.173 uW          73, 4.3 um2, 0.216 uW
``res_ready``           3, 0.3 um2, 0.001 uW           3, 0.3 um2, 0.001 uW           3, 0.3 um2, 0.001 uW
``axil_*``              30, 1.8 um2, 0.029 uW          25, 1.5 um2, 0.022 uW          27, 1.6 um2, 0.037 uW
``scan_*``              36, 2.2 um2, 0.068 uW          54, 3.2 um2, 0.215 uW          55, 3.4 um2, 0.064 uW
clocks and resets       11, 0.6 um2, 0.019 uW          10, 0.6 um2, 0.014 uW          11, 0.6 um2, 0.006 uW
all inputs              6,781, 568.2 um2               4,390, 315.6 um2               4,503, 346.2 um2
whole top               9,843, 755.7 um2, 7.031 uW     7,384, 498.5 um2, 5.973 uW     7,917, 554.6 um2, 5.560 uW
======================  =============================  =============================  =============================

=================================================  ==============  ==============  ==============
Figure                                             R12 (1.0)       R14 (1.1)       R18 (1.2)
=================================================  ==============  ==============  ==============
Placed cells, top / block                          35,980 /        33,592 /        34,112 /
                                                   166,316         163,928         164,448
Top's own cells, TT workload power                 17.01 mW        16.59 mW        16.57 mW
of which HB cells                                  1.09 mW         0.68 mW         0.73 mW
Block, TT workload power (estimate)                367.02 mW       366.59 mW       366.57 mW
Top setup, sign-off (func SS)                      +24.9 ps        +23.7 ps        +23.9 ps
Top hold, sign-off                                 +5.7 ps         +8.4 ps         +6.1 ps
Flat setup on ``pcN_req_ready`` (func SS)          +2.3 ps         +132.2 ps       +121.1 ps
Flat setup, worst (func SS)                        +2.3 ps         +8.5 ps         +14.5 ps
Flat hold, worst                                   +9.3 ps         +10.1 ps        +3.8 ps
core_clk across both levels (SS), skew             36.6 ps         37.9 ps         39.2 ps
SLVT share of the block                            7.5%            7.3%            6.7%
IR drop, top, VDD / VSS                            1.49% / 1.73%   1.49% / 1.73%   1.49% / 1.72%
=================================================  ==============  ==============  ==============

Worst slack of each channel port family (ps); the top by the flow's final
reading with the partition's views, flat by ``check-flat``:

===================  ==========================================  ==========================================
Family               Top, R12 / R14 / R18                        Flat, R12 / R14 / R18
===================  ==========================================  ==========================================
``pcN_rsp_*``        setup 479.0 / 427.7 / 413.3 (func SS),      setup 299.1 / 405.1 / 399.8 (func SS),
                     hold 10.1 / 53.3 / 10.1 (func FF),          hold 89.5 / 45.4 / 3.8 (func FF),
                     hold - / 11.5 / 18.7 (shift FF)             hold - / 11.1 / 15.3 (shift FF)
``pcN_req_ready``    setup 195.7 / 169.3 / 150.0 (func SS),      setup 2.3 / 132.2 / 121.1 (func SS),
                     hold 15.1 / 58.4 / 12.1 (func FF)           hold 94.7 / 50.0 / 5.8 (func FF)
``pcN_req_*`` out    setup 224.4 / 399.4 / 312.7 (func SS),      setup 394.2 / 412.7 / 312.4 (func SS),
                     hold 159.6 / 71.9 / 71.9 (func FF)          hold 74.4 / 74.4 / 69.8 (func FF)
===================  ==========================================  ==========================================

Worse than 1.1, with their causes
---------------------------------

- Top hold, +8.4 to +6.1 ps: a scan hop between two of the top's own
  registers at FF in both modes, which the flow met at its 10 ps repair
  margin and sign-off's extraction reads 3.9 ps lower; the channel rule does
  not touch it. In 1.1 the worst was a stream input at shift FF.
- HB cells in the top, 7,384 to 7,917 (+56.1 um2, but 0.41 uW less leakage
  at TT): 88 on the response inputs, which the functional minimums counted
  from the partition pin ask for, 25 on the other inputs and 420 elsewhere,
  from the repair of a layout that is new from the tree on; the constraints
  of the top's internal paths did not change, and those cells were not
  traced one by one. The top places 520 more cells.
- Flat hold, +10.1 to +3.8 ps, and the response inputs' flat hold at func
  FF, 45.4 to 3.8 ps: their minimums now count from the partition pin, and
  flat timing takes it at the output of the buffer that drives the pin, a
  few ps earlier, while the top repairs against the partition's model.
- ``pcN_req_ready``'s setup, 169.3 to 150.0 ps at the top and 132.2 to
  121.1 ps flat: its functional minimum now counts from the pin too, and
  its delay cell grew from an HB2 or HB3 to an HB3.
- The request outputs' setup, 399.4 to 312.7 ps at the top and 412.7 to
  312.4 ps flat: their maximum counts before the pin's edge, 86.5 ps ahead
  of the registers' at SS, as the rule asks.
- core_clk skew across both levels, 37.9 to 39.2 ps (limit 100 ps): the
  latest partition register is 2.1 ps later, with the tree as in 1.1 and
  the repair and routing near the partitions' core pins new.
- The ``cfg_clk`` window after ``core_clk`` narrows from 15 to 14 ps, and
  that before it widens from 9 to 12 ps (integration notes, Clocks).

Hand-off
--------

``make handoff HANDOFF_RUN=R18`` wrote the views of both levels from the
R18 databases and the SPEF that sign-off timed each level with (38 files;
the manifest names R18 and commit 5176660, whose hand-off scripts wrote
them), and read them back, the partition by its delivered models and the top
by its delivered plain SDC:

======  ======  ======  =========  ========  ==========
Mode    Corner  Check   Read-back  Sign-off  Difference
======  ======  ======  =========  ========  ==========
func    SS      setup   23.9       23.9      0.0
func    SS      hold    25.5       25.5      0.0
func    FF      setup   218.3      218.3     0.0
func    FF      hold    6.1        6.1       0.0
shift   SS      setup   305.4      305.4     0.0
shift   SS      hold    25.6       25.6      0.0
shift   FF      setup   539.8      539.8     0.0
shift   FF      hold    6.1        6.1       0.0
======  ======  ======  =========  ========  ==========

Every figure reads within 0.05 ps of sign-off's. The stream ports'
reference register at shift SS in the delivered file is the one that
sign-off's own session named (``u_merge.queue_data[3][41]``), now that the
constraint sessions read every LEF view: R14's 2.3 ps gap came from a
timer without LEF, where the helper counted the macros' and partitions'
clock pins among the registers and named another one (R17 record). A copy of
the project's own constraints was refused, as it must be; the GDS of both
levels loaded (the top with 267 cells and no shape in the notch, the
partition with 168), and the LEF files read as 992.088 x 258.12 um with
3,091 pins and 113.94 x 84.78 um with 650 pins. A channel input at func SS
reads ``646.5 -max`` and ``0 -min``, a request output ``550 -max`` and
``-86.5 -min``, against ``u_chan0/ch_clk``.

Read back per port family, the response inputs keep 414.6 ps of setup at
func SS and 9.2 ps of hold at func FF, 17.4 ps at shift FF;
``pcN_req_ready`` keeps 148.7 ps of setup at func SS. Between the two core
clocks at FF, the paths from ``core_clk`` to ``cfg_clk`` keep 14.1 ps of
hold and those the other way 12.4 ps. The delay-cell table equals the one
above.

Release runs (R18r)
-------------------

``signoff run signoff/NAME.toml --release`` on both levels, on the R18
layouts, in a second clean checkout of d2a358f whose build folder was R18's
(3 and 4 workers, started beside R18's own runs):

.. code-block:: text

   SIGNOFF PASS wfe_chan: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS wfe: 31 passed; not applicable: frozen, antenna, rebuilt

(excerpts in ``runs/excerpts/r18r_wfe_chan_release.txt`` and
``runs/excerpts/r18r_wfe_release.txt``; 31 and 100 minutes). The release
bars allow nothing open, and nothing was. Both record checks read the
figures that 1.1 had recorded, since R18 recorded its own only at its end,
and every figure lay within their bounds (the top's cell area 4,139.9
against 4,116.1 um2, 0.6%).

Not run, and left open
----------------------

- R16b, the HB4 port buffer on the response inputs, was judged at the
  flow's reading only (R17 record).
- The top's worst hold, +6.1 ps, is on a scan hop between two top
  registers that the flow's extraction reads 3.9 ps better; the flow's
  10 ps margin was not raised for it.
- What is listed as open in the README stays open.
