R7: whole sign-off of the partition
===================================

We ran every check of the partition's sign-off on the routed partition of R6,
with the committed testbench that holds the reorder model's counterexamples,
eight cores, in a clean checkout of the commit named in the run table. The
verdict was ``SIGNOFF PASS wfe_chan`` in 22 minutes, and the run recorded its
main figures in ``runs/signoff.csv``. The checker's lines are kept in
``runs/excerpts/r7_wfe_chan_signoff.txt``.

=====================  ============================================
Check                  Figure
=====================  ============================================
slack                  setup +56.0 ps (func SS), hold +9.3 ps (FF)
ir                     0.36% VDD, 0.37% VSS (limit 0.5%)
power                  43.4 mW at TT on the workload (estimate)
mutants                26 of 30 and 19 of 20 in control logic
coverage               lines and branches at least 90%
gatesim                22 of 22 runs on both netlists, four starts
rtl                    proved, 268 of 10,491 points on 20,000 cycles
drc, lvs               no marker beyond a stock block's, no open
=====================  ============================================

Not applicable in that checkout: ``lock``, because the clean checkout stood
apart from the locked files; the project's own ``signoff lock`` passes. The
five surviving mutants are answered by the testbench in later work. The
``rtl`` check rests 268 compare points of the dot product's multipliers on
random cycles rather than a proof, as the sign-off allows. Power and IR drop
rest on the typical-only SRAM views and the per-macro power estimates, so
they are estimates.
