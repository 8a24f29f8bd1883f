Integration notes
=================

.. |run| replace:: R18
.. |commit| replace:: d2a358f

The block ``wfe`` is handed to the chip top as one hard macro: an L-shaped
ASAP7 layout that contains eight copies of the partition ``wfe_chan``, two
merge banks and the top's own logic, closed at a 1.0 GHz core clock. This note
gives what the chip needs to place, power, clock, constrain and test it. The
ports and their behaviour are given in the interface specification, and the
figures below marked (|run|, commit |commit|) come from the release run
that the hand-off views were made from.

This note describes release 1.2, run R18 at commit d2a358f: its channel
budgets hold against both the partitions' clock pins and their registers,
and its constraints are handed off as plain SDC. The hand-off views were
written from R18's databases by the hand-off scripts of commit 5176660,
which differ from d2a358f's only in reading every LEF view in the
constraint sessions. What changes for the chip from releases 1.1 and 1.0 is
listed at the end.

Views
-----

``make handoff`` writes the views of both levels into one folder from the
final databases, without rebuilding them, and lists every file with its size
and SHA-256 in a manifest, together with the run and the commit.

============================  ======================================  =====================================
View                          Top (``wfe``)                           Partition (``wfe_chan``)
============================  ======================================  =====================================
Layout                        GDS with the partitions merged          GDS
Abstract                      LEF, obstructions fitted to the L       LEF the top was built with
Netlist                       with and without fill and taps          with and without fill and taps
Parasitics                    SPEF for SS, TT and FF                  SPEF for SS, TT and FF
Constraints                   each mode at SS, TT and FF, plain SDC   each mode at SS, TT and FF, plain SDC
Timing model                                                          Liberty, each mode at SS, TT and FF
============================  ======================================  =====================================

- The SPEF of each level is the extraction that sign-off timed the level
  with. The kit has one set of extraction rules, so the three files of a
  level are one extraction under three names. The layout flow's own
  extraction, which the flat timing and Gray checks read, puts up to a third
  more capacitance on some nets, and is not handed off.
- Each Liberty model of the partition is written in a session of its own,
  from the mode's constraints less the port drivers and the global derates,
  so that it holds one corner's delays only. The chip applies its own
  derates. The model leaves out the exceptions that end inside the
  partition, so its reset inputs carry ordinary checks, and the top's
  constraints bound those pins themselves. Each library is named for its
  mode and corner (``wfe_chan_func_SS``), and its cell is ``wfe_chan``.
- The netlists with fill and taps carry supply pins, for LVS. The others
  leave both out.
- The constraints of each level stand alone: one file for each mode and
  corner (``func_SS.sdc`` and so on), which the timer wrote after it read
  the project's constraints on the delivered netlist and parasitics. Every
  reference point of the port budgets is resolved in it, as a register's or
  a partition's clock pin with ``-reference_pin`` and numbers for that
  corner, so the chip's timer needs no script or helper to read them. The
  top's channel budgets differ between corners (see Port budgets), so each
  corner has its own file.
- The partition's model for the ``shift`` mode is written with one clock on
  each clock pin, so that each of its checks hangs on the pin that clocks the
  register behind it. The top gives both pins ``scan_clk``.

The same target times the top again from the delivered files alone, with
the partition by its delivered model and each mode and corner by its own
delivered constraints, refuses constraints that would need the helper (a
copy of the project's own file is refused as the target's bad case), and
compares the worst slack of each
mode with the sign-off figures of the same layout. It also loads every GDS
and LEF, and checks that no shape of the top reaches into the notch. Any
error, or a slack difference over 10 ps, fails it. On the |run| layouts
the worst setup and hold slack of both modes at SS and FF read within
0.05 ps of sign-off's (the hand-off of commit 5176660; with the constraint
sessions of 1.1, hold at ``shift`` SS had read 2.3 ps below sign-off's).

Outline
-------

The outline is frozen. The die is an L of 992.088 x 258.12 um (256,078 um2
for its bounding box), and each partition is 113.94 x 84.78 um.

============  =====================  ====================  ==========================================
Region        x (um)                 y (um)                Contents
============  =====================  ====================  ==========================================
Long leg      0 to 992.088           0 to 129.06           partitions at y 4.05 to 88.83, strip above
Short leg     0 to 248.022           129.06 to 258.12      merge banks, scheduler, stream logic
Notch         248.022 to 992.088     129.06 to 258.12      free
============  =====================  ====================  ==========================================

Partition ``N`` stands at x = 5.184 + 123.984 N um, y = 4.05 um.

The notch belongs to the chip, which uses it for the network router. The
block has no cell, wire, via or pin shape there on any layer, and the LEF
obstructs only the two rectangles of the L. Over the L, every layer from M1
to M9 is obstructed, so the chip routes around the block, not over it.

Pins
----

Every signal pin is a 0.4 um shape on a routing track, at the die edge and
reaching into the die. The table is written from the top's final DEF.

.. Written by scripts/handoff/pin_table.py from the top's final DEF, 3089 signal pins.

============================  ====  ====================  =====  ====================
Group                         Pins  Edge                  Layer  Position (um)
============================  ====  ====================  =====  ====================
scan_in, scan_out             36    long leg, north edge  M5     x 250.044 to 946.908
axil_*                        106   long leg, north edge  M5     x 253.116 to 294.204
scan_clk, scan_mode, scan_en  3     long leg, north edge  M5     x 294.588 to 295.356
core_rst_n                    1     long leg, north edge  M5     x 486.252
core_clk                      1     long leg, north edge  M5     x 488.268
cfg_clk                       1     long leg, north edge  M5     x 490.236
cfg_rst_n                     1     long leg, north edge  M5     x 492.252
act_*                         258   notch, west edge      M4     y 131.052 to 191.580
res_*                         258   notch, west edge      M4     y 195.612 to 256.140
channel 0                     303   south                 M5     x 9.324 to 75.948
channel 1                     303   south                 M5     x 133.308 to 199.932
channel 2                     303   south                 M5     x 257.292 to 323.916
channel 3                     303   south                 M5     x 381.276 to 447.900
channel 4                     303   south                 M5     x 505.260 to 571.884
channel 5                     303   south                 M5     x 629.244 to 695.868
channel 6                     303   south                 M5     x 753.228 to 819.852
channel 7                     303   south                 M5     x 877.212 to 943.836
============================  ====  ====================  =====  ====================

- A channel's pins (``pcN_rsp_*``, ``pcN_req_*``, ``ch_clkN``,
  ``ch_rst_nN``) stand on the south edge directly below the partition pins
  that they feed, PC0 to PC7 from west to east. From west to east under each
  partition: ``req_*``, ``rsp_data[127:0]``, ``ch_clkN`` and ``ch_rst_nN``,
  ``rsp_data[255:128]``, then ``rsp_valid`` and ``rsp_tag``.
- On the west edge of the notch the pins run upward, evenly spaced:
  ``act_valid``, ``act_ready``, ``act_data[0]`` to ``act_data[255]``, then
  ``res_valid``, ``res_ready``, ``res_data[0]`` to ``res_data[255]``.
- On the north edge of the long leg the ``axil_*`` pins run east from the
  notch corner in name order at a 0.384 um pitch, followed by ``scan_clk``,
  ``scan_mode`` and ``scan_en``. Each ``scan_in`` and ``scan_out`` pin stands
  above its partition's scan pin. The four clock and reset pins sit midway
  between the core clock pins of PC0 and PC7, 2 um apart.

Layers and power
----------------

========== =============== ======================================================
Level      Signal layers   Power
========== =============== ======================================================
Partition  M1 to M6        rails on M1 and M2, straps on M5 and M6, supply pins
                           on the M6 straps
Top        M1 to M7        rails on M1 and M2, M5 straps at 5.4 um, M6 at
                           10.8 um, M7 straps 0.544 um wide at 2.7 um onto the
                           partitions' M6 pins, M8 and M9 mesh
========== =============== ======================================================

M8 and M9 carry power only. The block's supply pins are its M9 straps, which
run north to south, 2 um wide, one for each rail every 6 um: VSS at
x = 2.08 + 6k um and VDD at x = 5.08 + 6k um. They span the full height in
the short leg and the long leg's height east of it.

The chip must feed the M9 straps from bumps on a 40 um checkerboard with
16 um pads, centred at (20 + 40 i, 20 + 40 j) um. A bump is VDD where i + j
is even and VSS where it is odd, and 47 VDD and 46 VSS bumps fall inside the
L. Each pad then covers two or three straps of its own rail. Sign-off feeds
every bump as three points along each such strap under its pad.

The static IR-drop limit of 3% per rail is split between the levels, because
their drops add: 2.5% for the top, whose grid carries the whole block's
current from the bumps, and 0.5% for the partition. At sign-off the top read
1.72% and the partition 0.43% (|run|, commit |commit|). The chip's own drop
to the bumps is not part of either share.

Clocks
------

============  ==========  ==========================  ================================================
Clock         Period      Source                      Arrival at the block's pin
============  ==========  ==========================  ================================================
``core_clk``  1.0 ns      chip PLL                    balanced to the block's insertion delay (below)
``cfg_clk``   2.0 ns      ``core_clk`` / 2 outside    rising edges aligned with ``core_clk``'s
``ch_clkN``   1.25 ns     PHY of channel N            balanced to the partition's insertion delay (below)
``scan_clk``  10 ns       tester                      any, ``shift`` mode only
============  ==========  ==========================  ================================================

The stream budgets (500 ps in and out on ``act_*`` and ``res_*``) count
from the mean arrival of ``core_clk`` at the block's port registers, not from
its pin. The chip's tree must therefore take the block's insertion delay from
the ``core_clk`` pin to those registers as the sink latency of the pin, so
that the partner's clock edge reaches the partner's registers at the same
time (interface specification, section Clock arrival at the ports). The mean
arrivals, as sign-off's clocks check measured them, were:

=========  ============  ============  ============
Corner     ``core_clk``  ``cfg_clk``   ``scan_clk``
=========  ============  ============  ============
SS         404 ps        415 ps        750 ps
TT         300 ps        304 ps        565 ps
FF         241 ps        239 ps        461 ps
=========  ============  ============  ============

(|run|, commit |commit|)

- ``cfg_clk`` is ``core_clk`` divided by two outside the block. Paths between
  the two clocks are timed as synchronous both ways, so the tightest gets one
  core period, and the block balances its ``cfg_clk`` tree to its ``core_clk``
  tree. The chip must deliver both with their rising edges aligned at the
  pins. Any offset there comes out of the slack of those paths, beyond the
  setup uncertainty of 30 ps on ``core_clk`` and 60 ps on ``cfg_clk`` and the
  hold uncertainty of 10 ps. Hold binds: at FF the paths from ``core_clk`` to
  ``cfg_clk`` keep 14.1 ps and those the other way 12.4 ps (|run|, commit
  |commit|, timed from the delivered views), so ``cfg_clk`` must reach its
  pin no more than 14 ps after ``core_clk`` and no more than 12 ps before
  it.
- Each ``ch_clkN`` comes from the PHY of its channel's controller and is
  asynchronous to ``core_clk`` and to the other channels. Its registers all
  stand inside partition ``N``. Since 1.2 the channel budgets hold against
  two points at once (see Port budgets): the partition's clock pin, reached
  from the ``ch_clkN`` pin through the top's scan mux and pin driver, and
  the partition's registers, past its own tree. The chip may therefore
  balance ``ch_clkN`` either way. Balanced at the partition pin, the PHY's
  edge reaches the PHY's registers when the block's reaches the partition
  pin; balanced at the registers, as the stream budgets are for
  ``core_clk``, its tree takes the block's whole insertion as the sink
  latency of the pin. Any balance between the two serves as well. The two
  arrivals past the ``ch_clkN`` pin, midway between early and late:

  ======  =========================  =============  =================
  Corner  Pin to ``u_chanN/ch_clk``  Partition      Pin to registers
  ======  =========================  =============  =================
  SS      65.8 to 66.5 ps            86.5 ps        152.3 to 153.0 ps
  TT      47.4 to 47.7 ps            65.0 ps        112.4 to 112.7 ps
  FF      36.7 to 36.9 ps            53.3 ps        90.0 to 90.2 ps
  ======  =========================  =============  =================

  (|run|, commit |commit|, over the eight channels, as sign-off's own timing
  sessions read the top's constraints.) A chip that balances ``ch_clkN`` to
  neither point must keep its offset from the nearer one out of the PHY's
  own budget.
- ``scan_clk`` reaches every register through the scan clock muxes when
  ``scan_mode`` is 1. The scan budgets count from its mean arrival at the
  registers, as given above.

Port budgets
------------

Every budget is met with the port driven by a BUFx4_ASAP7_75t_L and loaded
with 4 fF, and every minimum delay is 0 ps. Each budget counts from the mean
arrival of the port's clock at the registers behind the port. The project's
constraints take that point from the sign-off helper's ``at_mean_arrival``,
which names the register whose clock arrival is nearest the mean over the
clock's registers at every corner. The channel ports, whose registers all
stand inside a partition, hold against two points at once, each check
counting from the one that is pessimistic for it: input maximums from the
later, input minimums from the earlier, output maximums before the next edge
of the earlier and output minimums from the later. In ``func`` mode the two
are the partition's clock pin and its registers (the pin plus the
partition's own mean arrival past it); in ``shift`` mode the partition's
registers and the mean ``scan_clk`` arrival at the top's own registers,
which lies the later at every corner. The delivered constraints carry every
point resolved. Before the tree is built the budgets count from the clock's
edge.

====================  ============  ==========  ===========  =============================================
Ports                 Clock         Input (ps)  Output (ps)  Counted from
====================  ============  ==========  ===========  =============================================
``pcN_rsp_*``         ``ch_clkN``   560                      partition N's clock pin and its registers,
                                                             whichever is stricter for the check
``pcN_req_*``         ``ch_clkN``   560         550          the same
``act_*``, ``res_*``  ``core_clk``  500         500          mean ``core_clk`` arrival at port registers
``axil_*``            ``cfg_clk``   800         800          mean ``cfg_clk`` arrival at port registers
channel N and scan    ``scan_clk``  4,000       4,000        partition N's channel registers and the top's
chain 2N (shift)                                             own registers, whichever is stricter
other ports (shift)   ``scan_clk``  4,000       4,000        mean ``scan_clk`` arrival at the top's
                                                             registers
resets                own clock     0                        pin edge, 800 ps to each synchronizer
====================  ============  ==========  ===========  =============================================

The request input is ``pcN_req_ready``.

In the delivered top constraints a channel input reads, for example at SS,
``set_input_delay 646.5 -max`` and ``0 -min`` against
``-reference_pin u_chan0/ch_clk``, and a request output ``550 -max`` and
``-86.5 -min``: the budgets of 560 and 0 ps on the inputs counted from the
partition's registers and its pin, and those of 550 and 0 ps on the outputs
from its pin and its registers, the partition's own 86.5 ps past its pin
lying between them. In ``shift`` mode at SS the same input reads
``4110.8 -max`` and ``86.5 -min``, and the output ``3913.5 -max`` and
``-110.8 -min``, the top's own ``scan_clk`` registers lying 110.8 ps past
``u_chan0``'s pin. Inside the partition the channel ports count from its
mean ``ch_clk`` arrival, and its core-side ports (450 ps) from the mean
``core_clk`` arrival there.

Resets
------

Each reset is asserted asynchronously and released through a two-flop
synchronizer in the level that uses it, so the chip may drive them from any
clock or none. The top bounds each wire from a reset pin to its synchronizer
to 800 ps, with no hold check.

=================  ============  ==============================================================
Reset              Clock         Resets
=================  ============  ==============================================================
``core_rst_n``     ``core_clk``  scheduler, merge, packer and every partition's core side
``cfg_rst_n``      ``cfg_clk``   register file
``ch_rst_nN``      ``ch_clkN``   channel N's side of partition N
=================  ============  ==============================================================

- ``ch_rst_nN`` must also reset channel N's controller, so that no response
  to a request from before the reset arrives after it.
- At power-up every reset, each ``ch_rst_nN`` included, must be asserted
  together.
- Each must be held low for at least four cycles of its own clock, except
  ``ch_rst_nN``, whose clock may stop while it is low.
- The releases need no order. The top and every partition start in the flush
  state whatever the order in which their synchronizers release, and READY
  rises once the flush and the bank sweep have finished and every channel
  is up.
- A channel reset ends on the tenth ``ch_clkN`` edge after its pin rises.
- In ``shift`` mode every synchronized reset is held inactive.

What each reset does alone, as seen at the ports, is given in the interface
specification (section Aborts and resets).

Scan
----

The block has 18 chains, each within one clock domain. Chains 2N (channel
clock) and 2N + 1 (core clock) run through partition N, chain 16 holds the
top's core-clock registers and chain 17 its cfg-clock registers. Every scan
flop has only an inverted output, so each chain's output is the complement of
its input after an odd number of stages.

============  ============  ===================  ==========
Chains        Clock         Registers per chain  Output
============  ============  ===================  ==========
0, 2 to 14    ``ch_clkN``   883                  inverted
1, 3 to 15    ``core_clk``  2,267                inverted
16            ``core_clk``  4,527                inverted
17            ``cfg_clk``   145                  inverted
============  ============  ===================  ==========

(|run|, commit |commit|, 29,872 scan flops)

- ``scan_mode`` is static: 1 for the whole test, so that ``scan_clk`` clocks
  every register and the synchronized resets stay inactive, 0 in functional
  operation.
- ``scan_en`` is 1 to shift and 0 to capture. It is a port like ``scan_in``,
  timed against ``scan_clk``, and may change up to 4,000 ps after a
  ``scan_clk`` edge.
- The tester owns 40% of the 10 ns period on each side of every scan port,
  counted from the mean ``scan_clk`` arrival given under Clocks.

Delay cells on the top's inputs
-------------------------------

The top carries hold and delay cells (HB*) on its inputs, most of them on
the response inputs. In release 1.0 the top's channel budgets counted from
the ``ch_clkN`` pin edge alone, while the partition's registers take that
edge about 150 ps later at SS, so each response bit needed that much delay
in front of the partition pin. Release 1.1 counted them from the partition's
registers alone, and its response inputs' cells were set by the ``shift``
mode at FF, where the partition pin sits at the end of some 400 ps of scan
clock path whose early and late arrivals the 5% derates put some 50 ps
apart. Since 1.2 the input minimums count from the earlier of the pin and
the registers, so in ``func`` mode each response input again needs, at FF,
the partition's own 53.3 ps past its pin before it meets hold, which now
sets its cells; the repair meets it with one more cell behind each input's
port buffer (2,214 cells on 2,112 inputs: 1,487 HB4, 609 HB3, 16 HB2 and 102
HB1), where 1.0 needed about two. The cells are real in the netlist and the
GDS, and the chip must keep them.

===================  ======  =====================  ========================  ========================  =======================
Inputs               Ports   With cells             HB cells                  um2                       Leakage (uW)
                             1.0 / 1.1 / 1.2        1.0 / 1.1 / 1.2           1.0 / 1.1 / 1.2           1.0 / 1.1 / 1.2
===================  ======  =====================  ========================  ========================  =======================
``pcN_rsp_*``        2,112   2,112 / 2,112 / 2,112  6,622 / 4,238 / 4,326     558.0 / 306.4 / 335.3     2.742 / 1.859 / 1.884
``pcN_req_ready``    8       8 / 8 / 8              25 / 8 / 8                2.1 / 0.6 / 0.7           0.010 / 0.003 / 0.003
``act_*``            257     44 / 45 / 61           54 / 52 / 73              3.2 / 3.0 / 4.3           0.188 / 0.173 / 0.216
``res_ready``        1       1 / 1 / 1              3 / 3 / 3                 0.3 / 0.3 / 0.3           0.001 / 0.001 / 0.001
``axil_*``           65      22 / 19 / 20           30 / 25 / 27              1.8 / 1.5 / 1.6           0.029 / 0.022 / 0.037
``scan_*``           21      11 / 10 / 11           36 / 54 / 55              2.2 / 3.2 / 3.4           0.068 / 0.215 / 0.064
clocks and resets    20      9 / 9 / 9              11 / 10 / 11              0.6 / 0.6 / 0.6           0.019 / 0.014 / 0.006
All inputs           2,484   2,207 / 2,204 / 2,222  6,781 / 4,390 / 4,503     568.2 / 315.6 / 346.2     3.059 / 2.288 / 2.210
Whole top                                           9,843 / 7,384 / 7,917     755.7 / 498.5 / 554.6     7.031 / 5.973 / 5.560
===================  ======  =====================  ========================  ========================  =======================

(1.0: R12, commit ae459d4; 1.1: R14, commit 57cac0d; 1.2: |run|, commit
|commit|. Area and leakage from the kit's TT Liberty, leakage as the mean
over input states.)

Each response input's first HB cell is its port buffer, placed before any
repair. Timed from the delivered views, the response inputs keep 414.6 ps
of setup slack at SS and 9.2 ps of hold slack at FF in ``func`` mode, and
17.4 ps of hold at FF in ``shift`` mode; ``pcN_req_ready`` keeps 148.7 ps of
setup slack at SS (|run|). Timed flat, with the partition's own input path
to the register that uses it, the tightest ``pcN_req_ready`` keeps
+121.1 ps, against +2.3 ps in 1.0 and +132.2 ps in 1.1.

The partition itself puts three HB cells (about 230 ps at SS) in front of its
request address and tag registers, on the path that ``req_ready`` selects:
they hold the ``shift``-mode crossing from its request FIFO, whose two
halves take ``scan_clk`` through different pins, at the 120 ps that the
partition's constraints keep there. They are the partition's and stay.

Changes for the chip from 1.1 to 1.2
------------------------------------

- The channel budgets hold against both the partition's clock pin and its
  registers, so the chip may balance ``ch_clkN`` at either point, or
  anywhere between them (table under Clocks). 1.1 required the balance at
  the registers: without it, response data that changed at the PHY's edge
  broke the block's hold by up to the partition's insertion. 1.2 pads its
  response inputs for that insertion again, as 1.0 did, with one delay cell
  behind each port buffer (4,326 HB cells on the response inputs, against
  4,238 in 1.1 and 6,622 in 1.0).
- The request outputs are valid 550 ps before the next ``ch_clkN`` edge at
  the partition pin, which comes 86.5 ps (SS) before the edge at the
  partition's registers that 1.1 counted from; they hold until the edge at
  the registers, as in 1.1.
- In ``shift`` mode the channel ports' output minimums count from the mean
  ``scan_clk`` arrival at the top's own registers, 19 to 37 ps (SS) and
  15 to 32 ps (FF) after the partition's registers from which 1.1 counted
  them; the tester's hold on those outputs grows by that much. Their
  inputs' budgets are unchanged for the tester.
- The delivered constraints change with these references: a channel input
  at func SS reads ``646.5 -max`` and ``0 -min``, a request output
  ``550 -max`` and ``-86.5 -min`` against ``u_chanN/ch_clk`` (see Port
  budgets). The stream ports' reference registers in ``shift`` mode are now
  the ones that sign-off names, since the constraint sessions read every
  LEF view.
- The window for the ``cfg_clk`` pin against ``core_clk`` moves with the
  new layout: no more than 14 ps after and 12 ps before, against 15 ps and
  9 ps in 1.1 (hold at FF between the two clocks, read back from the
  delivered views).
- The top's layout is new from the clock tree on: it places 34,112 cells against 33,592, of
  which 7,917 are HB cells against 7,384, and its own cells draw 16.57 mW of
  TT workload power against 16.59 mW (|run|). The
  outline, pins, power grid, placement and partition layout are unchanged.

Changes for the chip from 1.0 to 1.1
------------------------------------

- The channel budgets count from the mean ``ch_clkN`` arrival at the
  partition's registers, no longer from the pin edge. The chip must balance
  ``ch_clkN`` to the block's insertion (table under Clocks), as it does
  ``core_clk``, or take the difference out of the PHY's budget. Without that
  balance, response data that changes at the PHY's clock edge breaks the
  block's hold by up to the insertion, since the block no longer pads its
  inputs for it.
- Each level's constraints are delivered as plain SDC, one file for each
  mode and corner, with every reference point resolved; the sign-off helper
  is no longer needed to read them.
- The partition's ``shift``-mode models hang each check on the pin that
  clocks its register.
- The window for the ``cfg_clk`` pin against ``core_clk`` moves with the
  new layout: no more than 15 ps after and 9 ps before, against 13 ps and
  10 ps in 1.0 (hold at FF between the two clocks, read back from the
  delivered views).
- The top's layout is new: 2,459 fewer HB cells, 33,592 placed cells at the
  top against 35,980, and 0.42 mW less TT workload power in the top's own
  cells (16.59 against 17.01 mW; R14).
  The outline, pins, power grid and partition layout are unchanged.

Estimates
---------

These figures rest on models, not on layout views of the memories:

- The register files, the activation SRAM and the merge banks have a typical
  timing view only. Every corner uses it, with 10% of derate either way on the
  macros' own delays, so every path through them is an estimate.
- The IR drop takes a fixed power for each macro: 2.0 mW for each
  fakeregfile_128x64, 3.5 mW for each fakeram7_64x256 and 1.2 mW for each
  fakeram7_256x34.
- The macros have no layout in the kit and stay empty cells in the GDS, so
  DRC and LVS of the block hold for the standard cells and wiring only.
