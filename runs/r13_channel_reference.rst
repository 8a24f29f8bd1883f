R13 and R13b: the channel budgets counted from the partitions' registers
========================================================================

Release 1.0 (R12, commit ae459d4) counted the top's channel budgets from the
``ch_clkN`` pin edge, because the top has no register on that clock, while
the partition and flat timing count the same budgets from the mean
``ch_clkN`` arrival at the partition's registers, about 150 ps later at SS.
The top's hold repair therefore padded every channel input for an edge that
no register sees. R13 and R13b are two layouts of the top with the budgets
counted from the partition's registers (Timing plan, Channel reference). The
RTL, the outline, the partition and the top's netlist, floorplan and
placement are unchanged. R13's constraints stand; R13b failed flat timing.

Both runs rebuilt the partition from its sources first, because the flow's
library scripts changed: its netlist, SPEF and views came out identical to
R12's (same SHA-256 of ``final.v`` and of the SS view). The top's synthesized
netlist and its placement (``2_place.def``) are also bit for bit R12's: the
budgets act only once the tree is built, and the top's placement times the
clocks as ideal. Each layout was judged after the tree (``3_cts``), where
the flow's stage reports now give each port family's worst setup and hold,
and then routed. R13 was built twice, the second time after R13b, and came
out the same (same SHA-256 of the top's ``final.v``).

``runs/r13_wfe_layout.png`` is R13's routed top, drawn as 1.0's
``runs/wfe_layout.png``: the same floorplan and placement; the hold cells,
fewer now, are too small to tell apart at this scale.

The change
----------

- The constraints give each channel port ``-reference_pin u_chanN/ch_clk``
  once the tree is built and the partition is a timing model, and add the
  partition's own mean arrival past that pin, A, to each delay: 560 + A and
  A ps on the inputs, 550 - A and -A ps on the outputs. A comes from the
  file that the partition's view session writes beside each view
  (``flow/wfe_chan/abstract.tcl``): 86.5 ps at SS, 65.0 ps at TT and
  53.3 ps at FF.
- The flow times each mode at each corner as a mode of its own
  (``func_slow``, ``func_fast``, ``shift_slow``, ``shift_fast``), so each
  scene reads its own corner's A; sign-off times one corner a session anyway.

A first tree with only the functional mode changed showed that the
functional hold at the response inputs no longer bound; ``shift`` mode at FF
took over (response inputs +9.5 ps, at the repair's 10 ps margin). There the
timer takes the reference's early arrival and the partition pin's late one,
each at the end of some 400 ps of scan clock path with 5% derate either way,
and gives no common-path credit between a reference pin and a capturing
clock (``clock reconvergence pessimism 0.0`` in the path reports).

Attempt 1, R13: both modes from the partition pin
-------------------------------------------------

R13 (commit 1648b21) counts the channel ports in ``shift`` mode from the
partition pin as well, with ``scan_clk``, and the channel-side scan chain
ports with them. Its tree inserted 2,740 hold buffers (R12's: 4,953); routing
added 43 and the ECO none. The ECO took setup from 6.9 to 20.5 ps in the
flow's reading.

Attempt 2, R13b: the functional mode alone
------------------------------------------

R13b (commit ab47c1c) kept ``shift`` mode on the helper's mean over the top's
own registers, as in 1.0. Timed on R13's layout with 1.0's shift
constraints, the response inputs kept 19.6 ps of hold at shift FF against
11.5 ps with the partition pin, so the partition-pin reference asks about
8 ps more of each. R13b's tree inserted 2,362 hold buffers, and it ended
with 3,925 HB cells on the response inputs against R13's 4,238. But flat
timing missed hold in ``shift`` mode: -8.0 ps at SS (``pc4_rsp_tag[6]`` into
``u_chan4``'s response register) and -0.4 ps at FF. Flat timing counts from
the mean over every ``scan_clk`` register, nearly all of them in the
partitions, which the partition-pin reference follows and the top's own mean
does not. R13's constraints were restored (commit 3dbe786).

Before and after
----------------

HB cells at the top by input family, from ``scripts/handoff/delay_cells.py``
on the final netlists (area and leakage from the kit's TT Liberty):

======================  =============================  =============================  =============================
Inputs                  R12 (1.0)                      R13                            R13b
======================  =============================  =============================  =============================
``pcN_rsp_*``           6,622, 558.0 um2, 2.742 uW     4,238, 306.4 um2, 1.859 uW     3,925, 264.2 um2, 1.782 uW
``pcN_req_ready``       25, 2.1 um2, 0.010 uW          8, 0.6 um2, 0.003 uW           7, 0.6 um2, 0.003 uW
``act_*``               54, 3.2 um2, 0.188 uW          52, 3.0 um2, 0.173 uW          49, 2.9 um2, 0.167 uW
``res_ready``           3, 0.3 um2, 0.001 uW           3, 0.3 um2, 0.001 uW           3, 0.3 um2, 0.001 uW
``axil_*``              30, 1.8 um2, 0.029 uW          25, 1.5 um2, 0.022 uW          26, 1.5 um2, 0.027 uW
``scan_*``              36, 2.2 um2, 0.068 uW          54, 3.2 um2, 0.215 uW          52, 3.1 um2, 0.210 uW
clocks and resets       11, 0.6 um2, 0.019 uW          10, 0.6 um2, 0.014 uW          9, 0.5 um2, 0.009 uW
all inputs              6,781, 568.2 um2               4,390, 315.6 um2               4,071, 273.1 um2
whole top               9,843, 755.7 um2, 7.031 uW     7,384, 498.5 um2, 5.973 uW     7,106, 459.6 um2, 5.811 uW
======================  =============================  =============================  =============================

Each response input has an HB1 port buffer from placement, the same in all
three, so the repair's own cells on the response inputs fell from 4,510 to
2,126 (R13). The other figures:

=================================================  ==============  ==============  ==============
Figure                                             R12 (1.0)       R13             R13b
=================================================  ==============  ==============  ==============
Placed cells, top                                  35,980          33,592          33,307
Placed cells, block (8 partitions + top)           166,316         163,928         163,643
Top's own cells, TT workload power                 17.01 mW        16.59 mW        not run
of which HB cells                                  1.09 mW         0.68 mW         not run
Top setup, sign-off (func SS)                      +24.9 ps        +23.7 ps        not run
Top hold, sign-off                                 +5.7 ps         +8.4 ps         not run
Flat setup, worst (func SS)                        +2.3 ps         +8.5 ps         +11.5 ps
Flat hold, worst                                   +9.3 ps         +10.1 ps        -8.0 ps
=================================================  ==============  ==============  ==============

The worst top hold is at shift FF in R12 and R13, the worst flat hold at
shift FF in R12, at func and shift FF in R13 and at shift SS in R13b. The
block's TT power is the top's own cells plus the partitions' own run
(43.5 mW each, unchanged) and the macros' estimates, 367 mW in 1.0. The
top's cells lose 0.42 mW, 0.41 of it in HB cells.

Worst setup and hold of each channel port family, func mode (ps):

===================  ===========================  ===========================
Family               Top, flow's reading,         Flat (``check-flat``),
                     R12 / R13                    R12 / R13
===================  ===========================  ===========================
``pcN_rsp_*``        setup 479.0 / 427.7 (SS),    setup 299.1 / 405.1 (SS),
                     hold 10.1 / 53.3 (FF)        hold 89.5 / 45.4 (FF)
``pcN_req_ready``    setup 195.7 / 169.3 (SS),    setup 2.3 / 132.2 (SS),
                     hold 15.1 / 58.4 (FF)        hold 94.7 / 50.0 (FF)
``pcN_req_*`` out    setup 224.4 / 399.4 (SS),    setup 394.2 / 412.7 (SS),
                     hold 159.6 / 71.9 (FF)       hold 74.4 / 74.4 (FF)
===================  ===========================  ===========================

In ``shift`` mode at FF the response inputs keep 11.5 ps at the top and
11.1 ps flat (R13). The aim for ``pcN_req_ready`` was +20 ps or more in
flat timing at func SS; R13 gives +132.2 ps. Its setup at the top falls by
26 ps because the reference moved 86.5 ps later while the top's cells on it
(two HB4 and one HB3 in 1.0, one HB2 or HB3 now) fell by less than that.

Flat setup's worst path is now a core-clock path, ``u_scheduler.cmd_addr[26]``
into ``u_chan0``'s request generator (+8.5 ps), whose chain of slew buffers
along the strip was placed anew; in 1.0 it was above the +21.0 ps of the
activation bus. Flat hold in the functional mode is the repair's 10 ps margin
on a packer scan path, as in 1.0.

Sign-off
--------

Three ``signoff run --only`` runs on R13's top, with the partition's views
(identical to R12's): R13a (slack, electrical, power, IR), R13c (the
constraint checks, clocks and crossings) and R13d (the layout checks).
Excerpts are in ``runs/excerpts/r13_wfe_signoff_partial.txt``.

.. code-block:: text

   PASS  power        13 of 13 items passed            (R13a)
   PASS  electrical   13 of 13 items passed            (R13a)
   PASS  slack        42 of 42 items passed            (R13a)
   PASS  ir           2 of 2 items passed              (R13a)
   PASS  crossings    8 of 8 items passed              (R13c)
   PASS  clocks       13 of 13 items passed            (R13c)
   PASS  exceptions   3 of 3 items passed              (R13c)
   PASS  constrained  19 of 19 items passed            (R13c)
   OPEN  sdc          28 of 32 items passed            (R13c)
         fail input_delay/func: pc0_req_ready, pc0_rsp_data[0], ... and 2117 more:
           [0.0865, 0.6465] ns against the mean clock arrival at SS (min at most 0, max at least 0.56)
         fail output_delay/func: pc0_req_addr[0], ... and 285 more:
           [-0.0865, 0.4635] ns against the mean clock arrival at SS (min at most 0, max at least 0.55)
         fail input_delay/shift: pc0_req_ready, pc0_rsp_data[0], ... and 263 more:
           [-0.02408, 3.976] ns against the mean clock arrival at SS (min at most 0, max at least 4)
         fail output_delay/shift: pc0_req_addr[0], ... and 34 more:
           [0.02408, 4.024] ns against the mean clock arrival at SS (min at most 0, max at least 4)
   PASS  placement, grid, lvs, macros, routing, drc   (R13d)
   N/A   antenna                                      (R13d)

At the top a partition is a timing model, and sign-off's port-budget check
cannot see the partition's registers that the channel ports talk to. In func
mode it reads those ports against the partition's clock pin, without the
partition's own 86.5 ps past the pin, which the model carries only as its
clock tree path; in shift mode it reads them against the mean over the
top's own ``scan_clk`` registers, 24 ps later at SS than the partition's
channel registers. Counting from the top's own registers in that mode is
what R13b did, and flat timing failed. The four items stand in
``signoff/pending`` under two rows whose reasons begin ``tool:``, and
``check-flat``, which times these ports flat from the registers themselves
and compares the two references, stands in for them. The first constraint
run (in R13a) also failed ``exceptions``: its shift audit read ``shift.sdc``
while R13b's version was checked out, against line numbers of R13's. R13c,
with the files unchanged, passed it.

The power and IR runs had no partition sign-off run beside them, so they
leave out the partitions' power: 18.99 mW and 0.50% drop are the top's cells
and macros alone, not comparable with 1.0's 367 mW and 1.73%. The instance
power of the top's own cells, 16.59 mW against R12's 17.01 mW, is comparable.

Own checks on R13
-----------------

Run one by one on R13's layouts before the release run (``check-clocks``
named the final DEFs, since a rebuilt placement was newer):

=============  ==============================================================  ======
Check          Figure                                                          Result
=============  ==============================================================  ======
check-flat     setup +8.5 ps (func SS), hold +10.1 ps (func and shift FF);     pass
               reference within +5.2 ps (SS) and +2.6 ps (FF); its bad case
               fails as it must
check-clocks   core_clk 417.8 to 455.7 ps across both levels, skew 37.9 ps     pass
               (SS); ch_clkN 181.8 to 202.8 ps, skew 20.4 ps
check-gray     32 pointers, worst 434.6 ps and skew 30.1 ps (SS), 220.6 ps     pass
               and 14.0 ps (FF), as in R12
check-vt       SLVT 5.7% of the partition's 16,292 cells and 13.7% of the      pass
               top's 33,592
check-scan     18 chains, 29,872 flops on the final netlists; the bad copy     pass
               fails
floorplan      the top's placement follows its floorplan rules                 pass
=============  ==============================================================  ======

``.ci/run`` on a clean clone of commit 68734db with an empty HOME passed in
21 minutes.

The reference, both ways
------------------------

``check-flat`` now compares, for each channel, the flat mean arrival of
``ch_clkN`` at partition N's registers with the arrival at the output of the
partition pin's driver plus A. On R13 they differ by +5.2 ps at SS and
+2.6 ps at FF, the same for all eight channels; the partition's A is taken
with a sharp edge at its pin, while the top's driver gives the pin about
20 ps of slew. The check's bad case, A = 0 (the 1.0 pin edge), fails all
eight channels by 55.9 ps at FF. The hand-off's constraint sessions give the
arrival at the partition's registers, pin plus A, as 152.2 to 152.7 ps at
SS, 112.3 to 112.7 ps at TT and 90.0 to 90.2 ps at FF over the eight
channels.

The partition's own padding
---------------------------

R11 found three HB cells (232 ps at SS) in front of the partition's request
register on the ``req_ready`` path. They are not there for ``req_ready``.
They sit on the D pins of ``u_request_port.req_addr`` and ``req_tag``, after
the gate where ``req_ready`` selects between holding the request and loading
the next FIFO entry, and the path that asks for them is the ``shift``-mode
crossing from ``u_request_fifo.entries`` (the core half) into those
registers (the channel half). The partition's shift constraints keep
120 ps of minimum delay on every path between its two halves, because the
top's scan clock reaches the two clock pins by different paths (R9b), and
the repair meets it on the shared tail of the path. In the partition's own
timing the ``req_ready`` path keeps 217 ps of setup at SS with them. Their
cause is real, so the partition is unchanged. The two HB1 cells in front of
``req_valid`` are real too: its register takes ``ch_clk`` 13 ps (FF) after
the mean, and hold adds 10 ps of uncertainty and 6 ps of library hold.

Hand-off trial
--------------

``make handoff`` ran on R13 with the parasitics of R13a. With one
``scan_clk`` on both partition pins, the partition's shift-mode model hung
the response pins' hold checks on ``core_clk`` (34.4 ps of hold against that
pin), and the read-back missed hold at shift FF by 17.8 ps: a fault of the
shift model that 1.0's functional padding hid. The model's session now gives
each pin a clock of its own, and the read-back of R13 read, against
sign-off's slack check:

======  ======  ======  =========  ========
Mode    Corner  Check   Read-back  Sign-off
======  ======  ======  =========  ========
func    SS      setup   23.9       23.7
func    FF      hold    8.8        8.8
shift   SS      setup   337.6      337.6
shift   FF      hold    8.3        8.4
======  ======  ======  =========  ========

Every delivered constraint file is plain SDC, one for each level, mode and
corner; the read-back refuses the project's own ``func.sdc`` in its place,
as its bad case. A first trial wrote every top file with TT's values,
because the top's settings loop over the corners with the script's own
variable name; the corner is now read after them.

Not run
-------

- The whole ``make signoff`` of release 1.1 (about four hours with 8
  workers) and its ``signoff run --release`` runs. On R13's top, sign-off's
  checks of the RTL, bench, netlists and their proofs (design, bench,
  coverage, mutants, gatesim, size, equiv, rtl, structure, frozen), and
  corners, parasitics, levels, goals, faults and record, were not run; the
  RTL is 1.0's, and the top's netlist changed only by the repair's cells.
- A whole sign-off run of R13b, which was stopped once its flat timing
  failed.
- A third attempt at the hold cells that ``shift`` mode still asks of the
  response inputs, such as bringing the channel pins' scan clock a little
  earlier against the 120 ps margin of the partition's shift crossings.
