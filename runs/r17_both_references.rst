R16 and R17: channel budgets against both references
=====================================================

Release 1.1 counted the top's channel budgets from the partition's channel
registers, and sign-off's port-budget check, which reads them against the
partition's clock pin in ``func`` mode and against the top's own
``scan_clk`` registers in ``shift`` mode, left four ``sdc`` items open under
two ``tool:`` rows. Since commit a431093 every channel budget holds against
both references at once, each check counting from the one that is
pessimistic for it (Timing plan, Channel reference): input maximums from the
later, input minimums from the earlier, output maximums before the next edge
of the earlier, output minimums from the later. The values are the
specified ones; only the reference moves, and always to the stricter side.

R16 is the first top laid out from these constraints (commit a431093), on
the unchanged partition (its ``final.v`` SHA-256 a90c1477..., as in R14).
R17 is one ``make signoff`` from a clean checkout of commit e5e4b90, with
an empty build folder; beside it ran R17s, ``signoff run signoff/wfe.toml
--only sdc`` on R17's layouts under its own ``--out``, and R17r, the release
runs of both levels on the same layouts. The commits between R16 and R17
change how the constraints measure their references, not what the flow
builds: R17's top ``final.v`` has R16's SHA-256 (1fa4713d...). R17's top
failed sign-off's electrical check on four pins of the ``scan_mode`` tree,
which the flow then learned to see and repair; R18, the next clean run,
carries that repair (its record is ``runs/r18_release_signoff.rst``).

What the budgets are
--------------------

As the top reads them in sign-off's own sessions (R17, the partition's
arrival A past its pin being 86.5 ps at SS and 53.3 ps at FF), for
``pc0`` against ``-reference_pin u_chan0/ch_clk``:

=========  ======  ===============  ===============  ================  =================
Mode       Corner  Input max (ps)   Input min (ps)   Output max (ps)   Output min (ps)
=========  ======  ===============  ===============  ================  =================
func       SS      560 + 86.5       0                550               -86.5
func       FF      560 + 53.3       0                550               -53.3
shift      SS      4,000 + 110.8    86.5             4,000 - 86.5      -110.8
shift      FF      4,000 + 68.4     53.3             4,000 - 53.3      -68.4
=========  ======  ===============  ===============  ================  =================

In ``func`` mode the earlier reference is the pin and the later the
partition's registers. In ``shift`` mode the top's own ``scan_clk``
registers (sign-off's reference, measured as 110.8 ps past ``u_chan0``'s
pin at SS) lie later than the partition's registers (86.5 ps past it),
since the delay chains bring each channel pin to the core pin's arrival and
the top's registers hang at the end of the core tree. Against release 1.1
the functional input minimums move 86.5 ps (SS) and 53.3 ps (FF) earlier,
the functional output maximums 86.5 and 53.3 ps, and the shift output
minimums 24.3 ps (SS) and 15.1 ps (FF) later; the rest stays.

Judged after the tree (R16)
---------------------------

The placement is unchanged (the floorplan and placement read only the
constraints' clock edges). After the tree and its repair, with the wires
estimated (``build/wfe/reports/3_cts``):

- the repair inserted 2,798 hold buffers against R13's 2,740 and R12's
  4,953 (R13 is the layout that R14 rebuilt bit for bit);
- the response inputs kept 10.1 ps of hold at func FF, the repair's margin,
  and 15.3 ps at shift FF: their hold cells are now set by ``func`` mode at
  FF, where each input needs the partition's own 53.3 ps past the pin
  before it meets hold, not by the missing common-path credit of the
  ``shift`` mode's reference pin, which asks for about 50 ps there;
- setup kept +2.1 ps at func SS before the repair, on a core-clock path,
  and every channel family kept over 148 ps of setup at func SS.

With nothing near a miss, routing went ahead. Routing and the ECO stage
ended at +20.9 ps setup (func SS) and +10.0 ps hold (FF) in the flow's own
reading, with no overflow and no router violation.

First sign-off attempt (R16)
----------------------------

``signoff run --only sdc,slack`` on R16 stopped in every timing session at
the first channel budget: ``channel reference: no rising ch_clk0 arrival at
u_chan0/ch_clk``. The constraints read the pin's arrival through
``with_output_to_variable``, which in the layout tool runs its body in the
caller's scope, but in OpenSTA's own Tcl (sign-off's sessions and ``sta``)
inside the procedure, where the body's variables do not exist, so the report
came back empty. The constraints now use the timer's string redirect, which
both read alike (commit e5e4b90). The run was stopped.

A session built like sign-off's (its libraries, its extracted SPEF and
layout, the helper, the tree flag, then the committed SDC) then showed that
the ``shift`` mode's mean ``scan_clk`` arrival at the top's own registers
moved by 2.2 ps between the point where the budgets were read and the end of
the file, where the case analysis on the functional clock pins stood. Both
modes' cases now come before the port budgets, and the arrivals measured
while the budgets are read equal those at the end (S - P 110.75 ps at SS in
both places). The offsets are also rounded outward to 0.1 ps, the precision
of the partition's file, so that a measured offset never leaves a bound a
fraction of a ps short of its value.

Before and after
----------------

HB cells at the top by input family, from ``scripts/handoff/delay_cells.py``
on the final netlists (area and leakage from the kit's TT Liberty):

======================  =============================  =============================  =============================
Inputs                  R12 (1.0)                      R14 (1.1)                      R17 (1.2)
======================  =============================  =============================  =============================
``pcN_rsp_*``           6,622, 558.0 um2, 2.742 uW     4,238, 306.4 um2, 1.859 uW     4,326, 335.3 um2, 1.884 uW
``pcN_req_ready``       25, 2.1 um2, 0.010 uW          8, 0.6 um2, 0.003 uW           8, 0.7 um2, 0.003 uW
``act_*``               54, 3.2 um2, 0.188 uW          52, 3.0 um2, 0.173 uW          72, 4.2 um2, 0.211 uW
``res_ready``           3, 0.3 um2, 0.001 uW           3, 0.3 um2, 0.001 uW           3, 0.3 um2, 0.001 uW
``axil_*``              30, 1.8 um2, 0.029 uW          25, 1.5 um2, 0.022 uW          27, 1.6 um2, 0.037 uW
``scan_*``              36, 2.2 um2, 0.068 uW          54, 3.2 um2, 0.215 uW          55, 3.4 um2, 0.055 uW
clocks and resets       11, 0.6 um2, 0.019 uW          10, 0.6 um2, 0.014 uW          11, 0.6 um2, 0.006 uW
all inputs              6,781, 568.2 um2               4,390, 315.6 um2               4,502, 346.1 um2
whole top               9,843, 755.7 um2, 7.031 uW     7,384, 498.5 um2, 5.973 uW     7,913, 554.4 um2, 5.530 uW
======================  =============================  =============================  =============================

The functional input minimums that now count from the pin cost the
response inputs 88 HB cells and 28.9 um2 against 1.1, since in ``func``
mode at FF each needs a slower cell behind its port buffer (1,487 HB4
against 246) where 1.1's ``shift``-mode need took an HB3 or HB2. The whole
top carries 529 more HB cells than 1.1 and 55.9 um2 more, 0.44 uW less
leakage at TT (fewer SLVT HB1). Outside the input families the repairs
placed 417 more HB cells, 353 of them HB1; the constraints of the top's
internal paths did not change, and the difference was not traced to single
paths. Part of it is the ``scan_mode`` tree below, where the repair had put
HB1 cells as buffers.

Channel families, worst slack in ps (top: the flow's final reading with the
partition's views; flat: ``check-flat``):

===================  ================================  ================================
Family               Top, R14 / R17                    Flat, R14 / R17
===================  ================================  ================================
``pcN_rsp_*``        setup 427.7 / 413.3 (func SS),    setup 405.1 / 398.3 (func SS),
                     hold 53.3 / 10.1 (func FF),       hold 45.4 / 3.6 (func FF),
                     11.5 / 18.7 (shift FF)            11.1 / 15.0 (shift FF)
``pcN_req_ready``    setup 169.3 / 150.0 (func SS),    setup 132.2 / 120.0 (func SS),
                     hold 58.4 / 12.1 (func FF)        hold 50.0 / 5.4 (func FF)
``pcN_req_*`` out    setup 399.4 / 312.7 (func SS),    setup 412.7 / 312.4 (func SS),
                     hold 71.9 / 71.9 (func FF)        hold 74.4 / 69.8 (func FF)
===================  ================================  ================================

The request outputs lose 86.5 ps of setup at func SS at the top, the
partition's own arrival that their maximum now counts before the pin's edge
instead of the registers'; flat timing, which counts from the pin driver's
output, reads the same loss. The response inputs' hold at func FF falls to
the repair's margin at the top; flat timing reads it 6.5 ps lower, since it
counts the input minimums from the output of the buffer that drives the
partition pin, a few ps ahead of the pin, and times the partition's own
input paths from its netlist. Flat setup on ``pcN_req_ready`` is +120.0 ps
(1.0: +2.3 ps, 1.1: +132.2 ps).

Flat timing over both levels (``check-flat`` in R17): setup +14.5 ps (func
SS, ``u_scheduler.slice[6]`` into ``u_chan0``'s request generator), hold
+3.6 ps (func FF, a response input), both modes at both corners; the flat
mean at each partition's channel registers lies 5.1 to 5.2 ps (SS) and 2.6
to 2.7 ps (FF) after the top's estimate in both modes; the bad case fails
on all eight channels by 55.9 to 56.0 ps.

R17's verdicts
--------------

Excerpts in ``runs/excerpts/r17_signoff.txt`` and
``runs/excerpts/r17s_wfe_sdc.txt``.

.. code-block:: text

   SIGNOFF PASS wfe_chan: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   PASS  sdc          32 of 32 items passed, 3060 s                          (R17s)
   FAIL  electrical   11 of 13 items passed, 2751 s                          (R17, top)
           fail slew/func/SS: 4 pins over; worst rebuffer210/A 0.3741 ns (at most 0.32),
                u_chan3/scan_mode 0.3715 ns (at most 0.3189)
   SIGNOFF PASS wfe_chan: 29 passed; ...                                      (R17r, partition)

The four ``sdc`` items that 1.1 left open under the ``tool:`` rows
(``input_delay`` and ``output_delay`` in each mode) pass in R17s at all
three corners, and so they pass in R17's own top run, which also passed
every other check it reached: slack 42 of 42, clocks, exceptions,
constrained, crossings, power, IR, DRC, LVS and the rest. ``signoff/pending``
was emptied in e5e4b90.

The top failed the electrical check: an HB1 cell drove part of the
``scan_mode`` tree, a net that case analysis holds in both modes, with
374 ps of slew at SS against 320 ps. The layout tool's timer gives a net
under case analysis no slew at all (13 ps on that pin in the flow's
reading, 381 ps with the case lifted), so neither the repair nor the
flow's electrical report saw it; sign-off reads the wire as it is. In 1.1
the same tree happened to be built of BUFx12f and BUFx2 cells. Commit
d2a358f lifts the case on ``scan_mode`` while the ECO stage lists and
repairs the static nets' slew and capacitance, and the final stage fails
on any left. On the same layout it found 4 violators in each mode and
repaired them (R18e: ``signoff run --only electrical,slack``, 13 of 13 and
42 of 42 items). R17's top run was stopped after its IR check, and the
top's release run R17r with it.

The hand-off (``make handoff HANDOFF_RUN=R17``, beside the run) wrote and
read back every view, but could not compare with sign-off's figures, which
the stopped run never wrote. Its delivered ``shift_SS.sdc`` named
``u_far_stage5.actw_data[197]`` as the reference register of the stream
ports, where sign-off's own session named
``u_activation_distributor.actw_data[173]``: the hand-off's constraint
sessions ran in a timer without LEF views, where the helper cannot tell the
macros and partitions from registers and counts their clock pins into the
mean. That was the 2.3 ps read-back gap of R14. Commit 5176660 runs those
sessions in OpenROAD with every LEF read, and the same session then names
sign-off's register.

What limits the response inputs' cells, and a second attempt (R16b)
-------------------------------------------------------------------

Each response input has an HB1 port buffer from placement, and in R17 the
repair put one more cell behind almost every one: 1,487 HB4, 609 HB3,
16 HB2 and 102 HB1 on 2,112 inputs. What each input needs at FF in ``func``
mode is the partition's own 53.3 ps past its pin, less its own path inside
the partition, plus the repair's 10 ps margin; the kit's largest delay cell,
HB4, does not give that alone, so two cells an input is the floor with this
kit and this rule. The ``shift`` mode at FF, which set the cells in 1.1, now
asks less (15.3 ps of hold left there after the tree, against the 10.1 ps
margin in ``func`` mode).

R16b tried to make the port buffer itself the delay cell: e5e4b90 with each
response input's port buffer swapped to HB4xp67 after ``buffer_ports`` in
``flow/wfe/place.tcl`` (not committed). In a first build the repair's
sizing took the buffers back down to HB1 and added the same cells behind
them (4,324 on the response inputs). With the swapped buffers marked do not
touch, the layout ended with setup +24.3 ps and hold +10.0 ps in the flow's
reading, and:

======================  =============================  =============================
Inputs                  R17                            R16b (flow only)
======================  =============================  =============================
``pcN_rsp_*``           4,326, 335.3 um2, 1.884 uW     4,025, 327.1 um2, 1.726 uW
all inputs              4,502, 346.1 um2, 2.196 uW     4,210, 338.4 um2, 2.278 uW
whole top               7,913, 554.4 um2, 5.530 uW     7,416, 538.7 um2, 5.946 uW
======================  =============================  =============================

It saves 301 cells and 8.2 um2 on the response inputs (2,112 HB4 and 1,913
HB1 behind them), but the whole top's HB leakage rises 0.42 uW with a new
placement's repair, and the gain, 0.4% of the top's cell area, does not
justify a second release run of the top. R16b was judged at the flow's
reading only and is not part of release 1.2. A third attempt was not made:
the need itself is the partition's insertion, which the rule puts in front
of the partition pin, and the partition stays as it is.
