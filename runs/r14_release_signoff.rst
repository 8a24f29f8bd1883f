R14: the release sign-off of 1.1
================================

R14 is one ``make signoff`` from a clean checkout of commit 57cac0d, with an
empty build folder: both levels from their sources to GDS, the top's ECO
stage included, both whole sign-off runs in both modes at SS, TT and FF, and
every own check. It ran with 8 sign-off workers and 4 layout threads (8 for
the pictures and extraction), and took 210 minutes. Beside it, on the same
checkout and layouts, ran the release runs of both levels (R14r, 6 workers
each), the project's own mutant and probe benches (in a second clean
checkout of the same commit), and, once the top's sign-off had extracted
it, the hand-off.

Since R13 (commit 1648b21) the commits change the hand-off (plain SDC for
each level, mode and corner, and one clock on each pin of the partition's
``shift`` models), ``check-flat`` (the reference comparison and its bad
case), the open-items list and the documents; R13b's ``shift`` constraints
came and went again (ab47c1c, 3dbe786). The constraints and flow that
build the layouts are R13's, and the layouts came out bit for bit R13's:
the top's ``final.v`` and the partition's have the same SHA-256 as in R13
(2746c94f... and a90c1477...), and the partition's as in R12. The figures of
the R13 record that come from the layout therefore stand for R14, and this
record repeats those that the release rests on.
The layout picture of R13, ``runs/r13_wfe_layout.png``, is therefore
R14's too.

Partition
---------

``SIGNOFF PASS wfe_chan: 28 passed`` (excerpt in
``runs/excerpts/r14_wfe_chan_signoff.txt``), every figure equal to R12's:
setup +48.3 ps (func SS), hold +9.4 ps (FF), 12,986 synthesized and 16,292
placed cells, 43.5 mW at TT on the workload, 201.1 GB/s on the bench. Its
release run passed as well (``runs/excerpts/r14r_wfe_chan_release.txt``):

.. code-block:: text

   SIGNOFF PASS wfe_chan: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

with its record check judged against ``runs/signoff.csv`` (16 of 16).

Top
---

``SIGNOFF OPEN wfe (not signed off): 29 passed; open: sdc`` (excerpt in
``runs/excerpts/r14_wfe_signoff.txt``). Every check passes but ``sdc``,
whose four channel items fail as in R13c and stand under the two
``tool:`` rows of ``signoff/pending``:

.. code-block:: text

   OPEN  sdc          28 of 32 items passed, 8114 s
         fail input_delay/func: pc0_req_ready, pc0_rsp_data[0], ... and 2117 more:
           [0.0865, 0.6465] ns against the mean clock arrival at SS (min at most 0, max at least 0.56);
           scan_in[0], scan_in[10], scan_in[12] and 5 more: [0.0865, 0.5865] ns ... (max at least 0.4)
         fail output_delay/func: pc0_req_addr[0], ... and 285 more: [-0.0865, 0.4635] ns
         fail input_delay/shift: pc0_req_ready, ... and 263 more: [-0.02408, 3.976] ns (and the other 7 channels)
         fail output_delay/shift: pc0_req_addr[0], ... and 34 more: [0.02408, 4.024] ns (and the other 7 channels)
   SIGNOFF OPEN wfe (not signed off): 29 passed; open: sdc; not applicable: frozen, antenna, rebuilt, record

The functional input item also names the eight channel-side scan inputs
(``scan_in[2N]``), whose 400 ps functional budget counts from partition N's
``ch_clk`` registers like the channel ports, and which sign-off reads 86.5 ps
off in the same way; the pending rows name the channel ports only, and the
item is the same. ``make signoff`` ends with ``FAILED: signoff wfe`` for
this reason alone, since it asks for ``SIGNOFF PASS`` at the top.

The figures that sign-off measured on the top:

=====================================  ==================================================
Figure                                 R14
=====================================  ==================================================
Setup, func SS                         +23.7 ps, ``res_ready`` into
                                       ``u_result_packer.res_data[223]``
Hold, shift FF                         +8.4 ps, ``act_data[94]`` into its capture
                                       register
Hold, func FF                          +8.8 ps, into the merge bank's write data
Setup, shift SS                        +337.6 ps, ``core_rst_n`` into ``u_chan7``
IR drop VDD / VSS                      1.49% / 1.73% (10.4 mV at ``u_chan3``, 12.1 mV at
                                       ``u_chan4``)
Power (TT, workload, func)             366.59 mW, of which 16.59 mW in the top's own
                                       cells and 355.66 mW in the partitions and macros
Mean clock arrival at port registers   core_clk 404.1 / 300.1 / 241.5 ps, cfg_clk 413.8 /
(SS / TT / FF)                         302.8 / 237.9 ps, scan_clk 749.5 / 564.8 /
                                       460.4 ps
Synthesized / placed cells             15,055 / 33,592
Cell area                              4,116.1 um2 (R12: 4,358.4)
=====================================  ==================================================

The bench, coverage (99.5% of lines, 99.4% of branches), mutants (29 of 30
and 19 of 20, the two survivors as in R12), gate simulation and the planted
release fault ran on this commit and read as in R12: 201.1 GB/s on the RTL
and both netlists with one pseudo-channel at 120 ns. The top's sign-off run
took 172 minutes of the 210; its clock, exception and constraint audits
about 2.2 hours of it.

Own checks
----------

Every own check passed (excerpt in ``runs/excerpts/r14_own_checks.txt``,
and the proof's verdict lines in ``tools/logs/r14_chan_equiv_final.txt``):

=============  ==========================================================  ======
Check          Figure                                                      Result
=============  ==========================================================  ======
check-reset    no control output unknown after reset, bad copy fails        pass
check-scan     18 chains, 29,872 flops on the final netlists, bad copy      pass
               fails
check-gray     32 pointers on the routed hierarchy, worst 434.6 ps and      pass
               skew 30.1 ps (SS), 220.6 ps and 14.0 ps (FF)
check-clocks   core_clk 417.8 to 455.7 ps across both levels, skew 37.9     pass
               ps (SS); ch_clkN 181.8 to 202.8 ps, skew 20.4 ps
check-vt       7.3% SLVT over 163,928 placed cells (5.7% partition,        pass
               13.7% top)
check-flat     setup +8.5 ps (func SS), hold +10.1 ps (func and shift      pass
               FF); ``pcN_req_ready`` +132.2 ps; the top's channel
               reference within +5.2 ps (SS) and +2.6 ps (FF) of the flat
               mean; its bad case (the pin edge) fails all eight channels
               by 55.9 ps
floorplan      partition 52.8% placed of 9,235 um2, 2 chains; top 18        pass
               chains, rules met; bad case fails as listed
equivalence    the routed partition netlist equals its RTL, no point left   pass
               to random cycles; the altered copy fails
=============  ==========================================================  ======

``make check-mutants`` caught all four mutants that sign-off's draw cannot
show through the ports, and ``make bench-probes`` timed every beat of the
seven bench runs from its landing to its use in the dot product: worst
7.50 ns against 9.75 ns (excerpt in ``runs/excerpts/r14_own_tests.txt``),
as in R12.

Against 1.0
-----------

=================================================  ==============  ==============
Figure                                             R12 (1.0)       R14 (1.1)
=================================================  ==============  ==============
HB cells on the response inputs                    6,622           4,238
of which added by hold repair                      4,510           2,126
HB cells, whole top (um2, TT leakage)              9,843 (755.7,   7,384 (498.5,
                                                   7.031 uW)       5.973 uW)
Placed cells, top / block                          35,980 /        33,592 /
                                                   166,316         163,928
Top's own cells, TT workload power                 17.01 mW        16.59 mW
Block, TT workload power (estimate)                367.02 mW       366.59 mW
Top setup, sign-off (func SS)                      +24.9 ps        +23.7 ps
Top hold, sign-off (shift FF)                      +5.7 ps         +8.4 ps
Flat setup on ``pcN_req_ready`` (func SS)          +2.3 ps         +132.2 ps
Flat setup, worst (func SS)                        +2.3 ps         +8.5 ps
Flat hold, worst                                   +9.3 ps         +10.1 ps
Flat setup, func FF                                225.7 ps        223.6 ps
Flat setup, shift SS                               238.1 ps        185.2 ps
Flat setup, shift FF                               488.7 ps        457.6 ps
core_clk across both levels (SS)                   418.1 to        417.8 to
                                                   454.7 ps,       455.7 ps,
                                                   skew 36.6       skew 37.9
SLVT share of the block                            7.5%            7.3%
IR drop, top, VDD / VSS                            1.49% / 1.73%   1.49% / 1.73%
=================================================  ==============  ==============

Worse than 1.0, with their causes:


- The core_clk skew across both levels, 36.6 to 37.9 ps (limit 100 ps):
  the latest partition register is 1.0 ps later and the earliest top
  register 0.3 ps earlier. The tree was built on 1.0's placement; the
  repair after it, with fewer hold cells to legalize, and the routing moved
  cells and wires near its leaves.
- Flat setup at func FF, 225.7 to 223.6 ps (now ``res_ready`` into
  ``u_result_packer.res_data[223]``), and at shift FF, 488.7 to 457.6 ps
  (``core_rst_n`` into ``u_chan7``'s reset synchronizer, as below): both far
  from binding, moved by the top's new repair and routing.
- Flat setup at shift SS, 238.1 to 185.2 ps: the path is ``core_rst_n``
  into ``u_chan7``'s core reset synchronizer, bounded to 800 ps with no
  clock latency, across the whole strip (637.1 ps through 14 buffers in
  R14). The top's repair buffered that long net anew, and the bound keeps
  185.2 ps.

Hand-off
--------

``make handoff HANDOFF_RUN=R14`` wrote the views of both levels from the
R14 databases and the SPEF that sign-off timed each level with (38 files,
manifest naming R14 and 57cac0d), plain SDC for each level, mode and corner
among them, and read them back, with the partition by its delivered models
and the top by its delivered plain SDC:

======  ======  ======  =========  ========  ==========
Mode    Corner  Check   Read-back  Sign-off  Difference
======  ======  ======  =========  ========  ==========
func    SS      setup   23.9       23.7      +0.3
func    SS      hold    27.5       27.5      0.0
func    FF      setup   224.8      224.7     +0.1
func    FF      hold    8.8        8.8       0.0
shift   SS      setup   337.6      337.6     0.0
shift   SS      hold    16.4       18.7      -2.3
shift   FF      setup   543.2      543.2     0.0
shift   FF      hold    8.3        8.4       -0.1
======  ======  ======  =========  ========  ==========

Every figure lies within the 10 ps that the hand-off allows. The one
difference over 0.3 ps is hold at shift SS, on ``act_data[94]`` in both: the
delivered file names, for that corner, the register nearest the mean
``scan_clk`` arrival, and the read-back comes out 2.3 ps below sign-off's
own reading; its cause was not traced further. The comparison confirmed that
sign-off judged the same DEF and GDS, the project's own ``func.sdc`` in
place of the delivered SS file was refused (it sources a file), the GDS of
both levels loaded (the top with 268 cells and the notch free of shapes, the
partition with 168), and the LEF files read as 992.088 x 258.12 um with
3,091 pins and 113.94 x 84.78 um with 650 pins.

Read back per port family, the response inputs keep 427.0 ps of setup at
func SS and 56.4 ps of hold at func FF, 10.4 ps at shift FF;
``pcN_req_ready`` keeps 169.7 ps of setup at func SS. The hand-off's
constraint sessions put ``ch_clkN`` at the partition's registers 152.2 to
152.7 ps after the pin at SS, 112.3 to 112.7 ps at TT and 90.0 to 90.2 ps
at FF. The delay-cell table equals R13's (7,384 HB cells at the top, 4,238
of them on the response inputs).

Release runs (R14r)
-------------------

``signoff run signoff/NAME.toml --release`` on both levels, on the R14
layouts in the same checkout, 6 workers each, started beside R14's own
sign-off runs:

.. code-block:: text

   SIGNOFF PASS wfe_chan: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF FAIL wfe (not signed off): 29 passed; failed: sdc, record; not applicable: frozen, antenna, rebuilt

(excerpts in ``runs/excerpts/r14r_wfe_chan_release.txt`` and
``runs/excerpts/r14r_wfe_release.txt``; 39 and 181 minutes). The release
bars allow nothing open, so the four ``sdc`` items under the ``tool:`` rows
fail there. The top's ``record`` check failed on one figure:

.. code-block:: text

   fail cell_area_um2: 4116.1, recorded as 4358.4 (within 87.2)

The release run began before R14's own run had recorded the top's figures,
so it compared the top with 1.0's record: the top's cell area fell by 5.6%
(242 um2, against 257 um2 fewer HB cells), over the 2% that the record
allows. R14's ``--record`` then wrote the new figures
to ``runs/signoff.csv`` (cell area 4,116.14 um2, setup 23.679 ps, hold
8.439 ps, 366.592 mW, wire 687,923 um). Every other figure of both release
runs equals R14's.

Not run, and left open
----------------------

- A release run of the top that passes: with the two ``tool:`` rows true,
  the top's release bars cannot pass on this sign-off command, and a second
  top release run after R14 had recorded its figures (three hours) was not
  made; the record item it failed is explained above.
- The cause of the 2.3 ps between the read-back's and sign-off's hold at
  ``shift`` SS was not traced.
- A third attempt at the 2,126 hold cells that ``shift`` mode still asks of
  the response inputs, such as bringing the channel pins' scan clock a
  little earlier against the 120 ps margin of the partition's shift
  crossings, was not made in 1.1.
