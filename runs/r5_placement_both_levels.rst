R3 and R5: both levels through placement
========================================

R3 placed the top on the placed partition's abstract. Core and channel
clocks met, but the timer reported a gated-clock group at -404 ps setup and
-862 ps hold::

    gated clock   -404.4 ps  13 levels  scan_clk -> _13813_/C1
    gated clock   -328.2 ps  11 levels  scan_clk -> _13461_/C1

The functional constraints gave ``scan_clk`` an input delay, so the timer
took each scan clock mux as a clock gate between ``scan_clk`` and the
functional clock, and repair spent about 22,000 resizes on these paths. In
``func`` mode ``scan_mode`` already selects the functional clocks, so we hold
``scan_clk`` low by case analysis with a written reason. R5 reran both
levels from synthesis with that change and the partition's corrected flush
handshake.

==================  =========  =========
Figure              R3         R5
==================  =========  =========
core_clk WNS (ps)   +165.7     +99.8
cfg_clk WNS (ps)    +638.3     +609.2
gated clock (ps)    -404.4     none
hold WNS (ps)       -1.4       -1.8
partition core_clk  +24.4      +30.1
==================  =========  =========

The top's core_clk margin fell because repair no longer spends its effort on
the false group; the worst path is now the scheduler's address arithmetic
(``u_scheduler.slice`` to ``next_addr``, 25 levels, +101.9 ps). The
partition's worst path is the dot product's adder tree (23 levels, +30.1 ps),
which leaves little room for the clock tree and is the first to watch.

Both runs used ideal clocks, the placement-stage abstract of the partition
and the typical-only SRAM views, so every figure is an estimate. The static
IR drop after placement, with 35 mW a partition, reads 1.40% on VDD and
1.37% on VSS against the top's 2.5% share.
