R6: the partition routed and through its layout sign-off
========================================================

The partition went from its placed database through the clock tree, setup
and hold repair at SS and FF in both modes, routing, fill and GDS, and then
through sign-off. The first whole sign-off run failed three layout checks:

- ``crossings``: 303 crossings had no listed scheme. We listed the Gray
  pointers, the flush request and report, channel-up, the resets and the
  request FIFO words in the partition's configuration, each with its reason.
- ``electrical``: ten ports met logic with no buffer. Placement now buffers
  every input and output port.
- ``ir``: 0.86% on VDD against the partition's 0.5% share, at a large macro
  clock buffer in the short rows between register files, up to 4.7 um from
  the nearest M5 strap. The macro clock buffers now stand in the full-width
  rows above the macros.

The first detailed route also left 757 markers, all at the pin columns of
the unmirrored register files, where an M5 track runs over the M4 pins. An
M5 obstruction over each macro's pin column cleared them.

=====================  ==================  ==================
Figure                 First whole run     After the fixes
=====================  ==================  ==================
Crossings listed       0 of 303            all
Ports without buffer   10                  0
IR drop VDD            0.86%               0.36%
IR drop VSS            n/a                 0.37%
Router markers         757 (first route)   0
Setup WNS func SS      +45.0 ps            +56.0 ps
Hold WNS func FF       +11.1 ps            +9.3 ps
Utilization            54.4%               54.3%
=====================  ==================  ==================

All layout, timing and deck checks then passed in one run with
``--only`` (excerpt in ``runs/excerpts/r6_wfe_chan_layout.txt``). The clock
tree reads 110 to 149 ps of core_clk insertion and 93 to 129 ps of ch_clk
insertion at SS, with about 30 ps of skew. The Gray pointers read at most
211.5 ps of delay and 63.8 ps of bit-to-bit skew at SS (the read pointer),
and 104.3 ps and 31.2 ps at FF. SLVT cells are 5.7% of the partition.

Not passed in that whole run: bench, coverage and gate simulation, which ran
on testbench edits in progress at the time and were rerun on the committed
bench in R7, and ``record``, which needs a recorded whole run. Figures that
involve the SRAM macros rest on their typical-only views and are estimates.
The hold margin at FF is thin (9.3 ps), because sign-off reads 2 to 4 ps less
than the flow's repair.
