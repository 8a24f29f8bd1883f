R11: the far activation bus fixed at its cause, and the release sign-off
========================================================================

R11 is one ``make signoff`` from a clean checkout of commit e7d4bd9, with an
empty build folder: both levels from their sources to GDS, the top's ECO
stage included, both whole sign-off runs in both modes at SS, TT and FF, and
every own check. It ran with 8 sign-off workers and 8 layout threads.
R11f repeats sign-off's function checks at commit 7c85c80, which adds tests
and changes no design, constraint or flow file, on the same layouts.

Far activation bus
------------------

R10's flat timing missed func SS setup by 6.9 ps from
``u_retime_stage.actw_data`` to ``u_chan7``'s activation write register.
The one stage that served partitions 4 to 7 had been placed beside the
activation distributor (x 305 to 418 um), so its 256-bit bus still crossed
about 500 um of strip to partition 7 and then the partition's own input
buffers:

.. code-block:: text

   u_retime_stage.actw_data[104]/CLK   406.2  (clock)
   ... 19 buffers along the strip     1220.3
   u_chan7/input1269 (HB1xp67)         1281.9
   u_chan7/hold3413 (HB2xp67)          1330.5  data arrival
   required                            1323.6  slack -6.9

Each far partition now has a stage of its own (``u_far_stage4`` to
``u_far_stage7``), with the same one-cycle latency, so the specification,
the models and the bench did not change. Placement puts each stage's 336
registers in the rows just above its partition's core-side pins, holds them
there through timing-driven placement, and legalizes them after repair. The
run along the strip now has a whole core cycle and ends at the stage:

=======================================================  ==========  ==========
Path (flat timing, func SS)                              R10         R11
=======================================================  ==========  ==========
shared stage to ``u_chan7`` activation write register    -6.9 ps
distributor to ``u_far_stage7`` (the strip run)                      +21.0 ps
``u_far_stage7`` to ``u_chan7`` activation write                     +638.3 ps
same, hold                                                           +120.7 ps
=======================================================  ==========  ==========

The stages add 810 registers and 2,463 synthesized cells to the top.

Repair after the tree
---------------------

The first layout with the new stages (R11a) read +2.9 ps from ``res_ready``
to the result packer. The hold repair after the tree had padded ends that
already met the 10 ps margin, and two HB4 cells (150 ps) sat on the ready
input's shared path, while that input kept 30 ps of hold slack in shift
mode at FF. With only the ends under the margin padded (R11b), the top used
4,953 hold buffers at that stage in place of 5,451, the routed top read
+14.1 ps, and the HB cells at the top fell from 12,292 (R10) to 9,843.

ECO stage
---------

The ECO stage repairs setup under 20 ps and hold under 10 ps on the
extracted routed top and reroutes only the nets whose pins changed. On R11
it resized 13 cells and added none:

=====================  =============  =============
Scene                  before ECO     after ECO
=====================  =============  =============
func SS setup          +14.1 ps       +21.0 ps
func FF hold           +10.1 ps       +10.1 ps
shift FF hold          +10.1 ps       +10.1 ps
=====================  =============  =============

Partition
---------

``SIGNOFF PASS wfe_chan`` with every check (excerpt in
``runs/excerpts/r11_wfe_chan_signoff.txt``). The partition's RTL and flow did
not change, and its layout is identical to R10's: setup +48.3 ps (func SS),
hold +9.4 ps (FF), 16,292 cells, 54.5% of the frozen 113.94 x 84.78 um
outline (9,659.8 um2). Its lock check read N/A in this run, because the clean
checkout had no locked copy beside it; the top's run, started after it, found
one and passed.

Top
---

The top's whole run ends in ``SIGNOFF FAIL wfe``: 29 checks pass and one
item fails (excerpt in ``runs/excerpts/r11_wfe_signoff.txt``, figures
recorded in ``runs/signoff.csv``):

.. code-block:: text

   FAIL  electrical   12 of 13 items passed, 5805 s
           fail port_buffers: 2 ports meet logic with no buffer or pad
           between: axil_araddr[2], cfg_rst_n

Placement had given every port a buffer of its own, and the placement
repair then took these two away (in the placed DEF, ``axil_araddr[2]``
already drives a rebuffer and a gate, and ``cfg_rst_n`` the two flops of its
synchronizer). R10's layout kept them by chance. The ECO stage now checks
every port before it repairs timing: an input other than a clock pin that
meets anything but a buffer gets a BUFx2 of its own, and an output that is
not driven by a buffer of its own stops the stage. On the R11 database it
found the two inputs, added their buffers and rerouted 24 nets, with the
timing figures unchanged, and sign-off's electrical check then passed 13 of
13 items (R11e, excerpt in ``runs/excerpts/r11e_wfe_signoff_only.txt``). A
second partial run on the patched layout passed slack (+24.9 ps setup,
+5.7 ps hold, as in R11), LVS, DRC, routing, placement and crossings. The
patched layout has had no whole run, so the block is not signed off, and
the item stands in ``signoff/pending``.

=====================  ===================  ===================
Figure                 R10                  R11
=====================  ===================  ===================
Setup, func SS         +7.1 ps              +24.9 ps
Hold, shift FF         +5.6 ps              +5.7 ps
IR drop, VDD / VSS     1.49% / 1.71%        1.49% / 1.73%
Power, TT, workload    365 mW               367 mW
Placed cells           35,626               35,978
HB delay cells         12,292               9,843
Synthesized cells      12,592               15,055
=====================  ===================  ===================

R10's closest electrical item, a slew of 0.297 ns against 0.32 ns at
``rebuffer184/A``, was an HB1 chain on ``scan_mode`` into ``u_chan4``, which
the hold repair had padded although the pin is static. With only the missed
ends padded it is gone, and R11's worst slew keeps 0.217 ns to its limit.
The mutants, coverage, bench, gate simulation and the planted release fault
pass as in R10. The run took 199 minutes with 8 workers while other work
shared the machine.


Own checks
----------

============  ==========================================================  ======
Check         Figure                                                      Result
============  ==========================================================  ======
check-clocks  core_clk 418.1 to 454.7 ps across both levels, skew 36.6      pass
              ps (SS); ch_clkN 181.8 to 202.9 ps, skew 20.4 ps
check-gray    32 pointers, worst 434.6 ps and skew 30.1 ps (SS),           pass
              220.6 ps and 14.0 ps (FF)
check-flat    setup +2.3 ps (func SS), hold +10.1 ps (func FF), +9.3 ps    pass
              (shift FF)
check-scan    18 chains, 29,872 flops on the final netlists, bad copy      pass
              fails
check-vt      7.5% SLVT over 166,314 placed cells (5.7% partition,        pass
              13.9% top)
check-reset   no control output unknown after reset, bad copy fails        pass
floorplan     partition 52.8% placed of 9,235 um2, 2 chains; top 18       pass
              chains, rules met; bad case fails as listed
============  ==========================================================  ======

R11 ran the partition-alone Gray check of commit e7d4bd9. The check of all
32 pointers on the routed hierarchy (commit e55a187) then read the same
figures in every copy.

Paths by class
--------------

The ten worst setup and hold paths of each mode and corner, in the top's
timing with the partition views and in flat timing, fall into these classes:

=========================  ==================  ==================  ===============================
Class                      top (views)         flat                Cause, and what was done
=========================  ==================  ==================  ===============================
activation bus             setup +21.0 SS      setup +21.0 SS      strip run to ``u_far_stage7``,
                                                                   a whole cycle; fixed as above
result stream              setup +22.5 SS                          ``res_ready`` enable to 259
                                                                   registers; padding removed
channel ports              hold +10.1 FF       setup +2.3 SS       see below
partial sums, merge        hold +10.1 FF       hold +9.3 FF        hold repair margin
register port, cfg_clk     hold +16.5 FF       hold +22.5 SS       cfg_clk balanced to core_clk
resets, scan               setup +255 SS       setup +238 SS       none near
=========================  ==================  ==================  ===============================

Hold ends sit at the repair margin of 10 ps by construction, and flat timing
reads them within 1 ps of the top. The channel class is the one that stays
within 20 ps: ``pc3_req_ready`` into ``u_chan3``'s request port reads +2.3 ps
in flat timing and +195.7 ps at the top. The top's channel budgets count from
the ``ch_clkN`` pin edge, since the top has no register on that clock, while
the partition's registers see that edge about 170 ps later. The top's hold
repair therefore puts two HB4 cells (178 ps) on each ``req_ready``, and the
partition's own hold repair puts three more (232 ps) before its request
register, so this path, which acts in the cycle it is sampled, has little
left in flat timing. The fix
is in the constraints: the top's channel budgets should count from the
partition's channel clock arrival, as the partition's do, which removes that
padding. It needs a new layout of the top and is not in this release.

Hand-off
--------

``make handoff HANDOFF_RUN=R11`` wrote the views of both levels from the R11
databases (24 files, commit 1961fb8 for the hand-off scripts) in under a
minute, and its read-back took 5 minutes:

======  ======  ======  =========  ========  ==========
Mode    Corner  Check   Read-back  Sign-off  Difference
======  ======  ======  =========  ========  ==========
func    SS      setup   21.0       24.9      -4.0
func    SS      hold    22.5       25.3      -2.8
func    FF      setup   226.8      227.9     -1.1
func    FF      hold    10.1       9.1       +1.0
shift   SS      setup   342.4      385.9     -43.5
shift   SS      hold    22.5       19.8      +2.7
shift   FF      setup   550.2      569.8     -19.5
shift   FF      hold    10.1       5.7       +4.4
======  ======  ======  =========  ========  ==========

The two shift setup rows exceed the 10 ps tolerance, so ``make handoff``
fails. Both are ``core_rst_n`` into a partition, a max-delay path that ends
at the partition pin. The delivered shift-mode model checks that pin with a
setup arc of its own (99.2 ps at SS), where sign-off used the views written
from the func constraints with ``scan_en`` free. The GDS and LEF files of
both levels loaded without error.

That explanation was wrong. The ``core_rst_n`` arcs of the func and shift
models are the same, and the difference came from the parasitics: the
hand-off read the layout flow's own extraction of the top, which puts up to
34% more capacitance on the same nets than sign-off's extraction (11.7 fF
against 8.7 fF on the net behind ``load_slew24302``). With the SPEF that
sign-off timed each level with, the hand-off reads every figure within
0.3 ps of sign-off on the R11 databases (commit ae459d4 for the hand-off
scripts); see the R12 record.

Not run
-------

- ``signoff run --release``, which needs a clean whole run first.
- A whole sign-off run on the R11e layout; its partial runs covered
  electrical, slack, LVS, DRC, routing, placement and crossings.
