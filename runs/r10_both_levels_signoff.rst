R10: both levels rebuilt and signed off on the second review's RTL
==================================================================

Both levels were rebuilt by make from the RTL of R9: the partition with
120 ps of hold margin on its crossings in shift mode, the top with the clock
mux consensus terms tied high, a BUFx8 on each partition's channel clock pin,
chains that bring each channel pin to its core pin in shift mode, buffers on
every port, and the wider M8/M9 mesh.

Partition
---------

The partition's whole run gives ``SIGNOFF PASS wfe_chan`` with every check
(excerpt in ``runs/excerpts/r10_wfe_chan_signoff.txt``, figures recorded in
``runs/signoff.csv``). Against R9 the margin cost 130 cells and 0.1 point of
utilization:

===========================  ==============  ==============
Figure                       R9 (60 ps)      R10 (120 ps)
===========================  ==============  ==============
Placed cells                 16,162          16,292
Utilization                  54.4%           54.5%
Setup, func SS               +43.6 ps        +48.3 ps
Hold, func FF                +9.0 ps         +9.4 ps
Gray pointers, worst (SS)    284.4 ps        434.6 ps
Gray skew, worst (SS)        31.4 ps         30.1 ps
IR drop, VDD                 0.43%           0.43%
===========================  ==============  ==============

Top
---

The top's whole run gives ``SIGNOFF PASS wfe`` with every check, in both
modes at SS, TT and FF (excerpt in ``runs/excerpts/r10_wfe_signoff.txt``,
figures recorded). It took 161 minutes with 8 workers, most of it in routing,
IR and the clock checks on the 2.3 million fill cells. The items that failed
in R8 now pass:

=====================  =========================  ===========================
Check                  R8                         R10
=====================  =========================  ===========================
ir, VDD                3.77% (fail)               1.49%
ir, VSS                3.84% (fail)               1.71%
electrical             37 ports without buffer    13 of 13
crossings, structure   unlisted items             pass
routing, levels        not reported               pass
faults, record         not reported               pass, recorded
=====================  =========================  ===========================

Setup is +7.1 ps at SS, on the activation write bus into u_chan7, and hold is
+5.6 ps at FF in shift mode, on an activation input port. The top's lines and
branches are covered to 99.5% and 99.4%, and its mutants are caught at 93%
and 95%. The two survivors at the top are JOB_CYCLES saturation and, new with
the two heads, one even slot's flag in u_chan1 that is not cleared when its
head passes it. The planted fault that releases a row on its seventh partial
sum fails ``workload`` at 747.9 ns, so DR-8 is covered.

Own checks on the routed hierarchy
----------------------------------

============  ==========================================================  ======
Check         Figure                                                      Result
============  ==========================================================  ======
check-clocks  core_clk 399.2 to 455.3 ps across both levels, skew 56.1      pass
              ps (SS); ch_clkN 182.0 to 203.8 ps, skew 20.4 ps
check-gray    32 pointers, worst 434.6 ps and skew 30.1 ps (SS),           pass
              220.6 ps and 14.0 ps (FF)
check-flat    shift hold +24.5 ps (SS) and +6.6 ps (FF); func setup        fail
              -6.9 ps (SS) on five paths into u_chan7's activation port
check-scan    18 chains, 29,062 flops on the final netlists, bad copy      pass
              fails
check-vt      5.8% SLVT over 165,962 placed cells                          pass
check-reset   no control output unknown after reset, bad copy fails        pass
============  ==========================================================  ======

The flat setup miss lies on the activation write bus from the top's retiming
register to u_chan7, the farthest partition, about 900 ps of buffered wire.
With the partition's Liberty view the top meets it by 3.5 ps, and flat timing
of both netlists reads it 10 ps worse, most of it in the partition's own hold
buffers on those inputs. It stands in ``signoff/pending``. A scripted ECO on
the routed top, or a setup margin for the partition's inputs in the top's
repair, is the next step.
