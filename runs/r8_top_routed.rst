R8: the top routed and its first whole sign-off run
===================================================

The top was placed again on the routed partition's views, then given its
clock trees (the core clock trunk along the strip on M6 and M7, cfg_clk
delayed to core_clk by a chain of the tree's smallest buffer, each channel
clock from its south pin through its scan mux into its partition, and the
merge banks' clock pins hung on the register tree), repaired at SS and FF in
both modes, routed on M1 to M7, filled and streamed with the partition's GDS.

The flow's own timer read these figures at the final stage, with extracted
wires:

===================  ================  =========
Clock                WNS (ps)          TNS (ps)
===================  ================  =========
core_clk             +6.8              0
cfg_clk              +178.2            0
ch_clk0 to ch_clk7   +20.6 to +102.5   0
hold (all)           +10.0             0
===================  ================  =========

The first whole sign-off run of the top (lines kept in
``runs/excerpts/r8_wfe_signoff.txt``) passed bench, coverage, mutants,
gate simulation, equivalence, the RTL check, placement, grid, macros, DRC
and LVS, power, slack (42 of 42 items), clocks, sdc, constrained and
exceptions. It failed on:

- ``ir``: 3.77% on VDD and 3.84% on VSS against the top's 2.5% share, worst at
  the partitions farthest from the short leg. The placement-stage estimate had
  read 1.40% with 35 mW a partition; sign-off takes each partition at its own
  run's 43.4 mW and feeds the grid only at the bump points.
- ``electrical``: 37 ports met logic with no buffer. Placement now buffers
  every port; the database of this run predates that change.
- ``crossings``: the top's resets, the partitions' reset pins and the
  synchronous cfg_clk and core_clk paths are not yet listed.
- ``structure``: the AXI4-Lite response codes, tied to OKAY, and the unused
  address and data bits were not listed. With both lists in the top's
  configuration the structure check passes on the same database.

The run's ``routing``, ``levels``, ``goals``, ``faults`` and ``record``
checks were still running when this record was written, so they are not
reported here. The own checks across the hierarchy
(``check-clocks``, ``check-flat``) have not run on the routed top. Each open
item stands in ``signoff/pending``.
