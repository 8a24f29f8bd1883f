R9: the second review's changes, and the shift-mode balance between levels
==========================================================================

Three of the six cases from the second review changed the RTL (see the review
table in the design review notes): the reorder memory now has an even and an
odd head in place of one head over pairs, an abort keeps a result beat that
is already offered, and CTRL and EVENTS writes wait while the core is in
reset. Before the change, an assertion that a landed slot at the head is
passed on the next edge failed at 542 ns of the ``workload`` run, and the
bench's new checks failed on the offered beat and on the START written in a
core reset. With the change all eleven runs pass in 15.0 s and the workload
reads 201.1 GB/s. The reorder model with two heads (M2) explored 27,352,712
states in 99 s with no error.

Partition
---------

The partition was synthesized, laid out and signed off again with 60 ps of
hold margin on its crossings in shift mode (see below). Its whole run passed
every check (excerpt in ``runs/excerpts/r9_wfe_chan_signoff.txt``):

===========================  ==============  ==============
Figure                       R7              R9
===========================  ==============  ==============
Synthesized cells            13,055          12,986
Placed cells                 16,038          16,162
Utilization                  54.3%           54.4%
Setup, func SS               +56.0 ps        +43.6 ps
Hold, func FF                +9.3 ps         +9.0 ps
IR drop, VDD                 0.36%           0.43%
Mutants, all and control     26/30, 19/20    30/30, 20/20
Lines and branches covered   not recorded    100%, 100%
Gray pointers, worst (SS)    211.5 ps        284.4 ps
===========================  ==============  ==============

Shift mode across the levels
----------------------------

Alone, the partition is timed in shift mode with ``scan_clk`` on both clock
pins at once. At the top the channel pin takes the scan clock through its mux
and a delay chain, and the core pin through the core tree. Flat timing of the
routed R8 hierarchy missed hold by 86 ps at SS on Gray-pointer paths from the
core half to the channel half. Three causes were found and each was treated
in turn on trial top layouts:

- The channel clock muxes drove the partition's own clock wire, and their
  OA222 is slower than the buffer the partition was closed with (70 ps at
  SS). A BUFx8 now drives each channel pin (R9a).
- Each mux's consensus term gave the scan clock a second arc into the
  output, 103 ps against 170 ps at FF, and timing took the fast arc for
  launches. The term is now tied high at the floorplan (R9b).
- The top's two clock paths part at the scan clock pin, so its 5% derate
  applies to 400 to 650 ps of unshared tree. The chains balance the pins to
  within about 50 ps, and the partition's margin must cover both.

==========  =====================  ====================  ===================
Layout      Pin skew, channel      Flat hold, shift SS   Flat hold, shift FF
            less core (SS)
==========  =====================  ====================  ===================
R8          +11 to +108 ps         -86.3 ps              -51.7 ps
R9a         +38 to +90 ps          -38.8 ps              -58.5 ps
R9b         -73 to -38 ps          -35.8 ps              -45.9 ps
==========  =====================  ====================  ===================

R9a still had the mux's fast arc. R9b aimed each chain 60 ps short of the
core pin, which overshot once the mux was fixed, and its misses moved to the
channel-to-core paths. The chains now aim at the core pin itself, and the
partition's margin is 120 ps in both directions. Both trials met timing in
the flow with the partition's views (R9b: setup +10.9 ps, hold +10.1 ps), and
check-clocks passed on R9a (core_clk 450.1 to 496.9 ps across both levels,
skew 46.8 ps at SS). The flat setup of R9a missed by 1.1 ps at SS on a path
into u_chan7's activation write port, and R9b met it with 9.7 ps.
