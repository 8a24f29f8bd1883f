Runs
====

Every run below was made from the commit named in its row, at the slow
corner (SS, 0.63 V, 100 C) with the locked uncertainties and 5% OCV unless
the row says otherwise. Slack figures before the clock tree use ideal clocks.
Figures that involve the SRAM macros rest on their typical-only views and are
estimates. A record follows for each run that decided something.

.. list-table::
   :header-rows: 1
   :widths: 6 10 16 12 10 10 10 8 8 20

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Util.
     - Area and notes
   * - R1
     - wfe_chan
     - synthesis
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 13,119 cells at LANES = 32, 11,288 at 16 (b4d1a8e)
   * - R2
     - wfe_chan
     - placement
     - core +24.4, ch +399.3
     - 0
     - -3.0
     - n/a
     - n/a
     - 52.6%
     - 113.94 x 84.78 um die (2cdcffa)
   * - R3
     - wfe
     - placement
     - core +165.7, cfg +638.3, ch +294.5
     - 0
     - -1.4
     - n/a
     - n/a
     - n/a
     - gated-clock group -404 from scan_clk, fixed in R5 (2a61fc1)
   * - R4
     - both
     - RTL testbench
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 11 runs pass, weight_gbps 201.1 (ef45dc1)
   * - R5
     - both
     - placement
     - chan core +30.1, ch +362.3; top core +99.8, ch +311.0, cfg +609.2
     - 0
     - chan -3.0, top -1.8
     - n/a
     - n/a
     - 52.4%
     - 13,060 partition cells, 12,580 top cells; IR estimate 1.40% (97755fc)
   * - M1
     - model
     - Murphi
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - reorder 38,796,416 states in 105 s, merge 28,278 states (68938f7)
   * - R6
     - wfe_chan
     - routed, GDS, layout sign-off
     - func SS +56.0, shift SS +645.3
     - 0
     - +9.3 (func FF)
     - 0
     - 0
     - 54.3%
     - 16,038 placed cells, IR 0.37%, 43.4 mW at TT on the workload (c8c8f6f)
   * - R7
     - wfe_chan
     - whole sign-off: PASS
     - func SS +56.0
     - 0
     - +9.3 (func FF)
     - 0
     - 0
     - 54.3%
     - every check passed, figures recorded in runs/signoff.csv (2910d01)
   * - R8
     - wfe
     - routed, GDS, whole sign-off (partial)
     - core +6.8, cfg +178.2, ch +20.6
     - 0
     - +10.0
     - 0
     - 0
     - n/a
     - IR 3.77% fails; ports, crossings and allowances open (working tree after 2910d01)
   * - M2
     - model
     - Murphi, two heads
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - reorder 27,352,712 states in 99 s, every check fails on a planted fault (1e99b93)
   * - R9
     - wfe_chan
     - whole sign-off: PASS
     - func SS +43.6
     - 0
     - +9.0 (func FF)
     - 0
     - 0
     - 54.4%
     - two heads, held result beats and core writes; 60 ps shift margin on the crossings (de9c717)
   * - R9a
     - wfe
     - routed trial
     - core +4.2
     - 0
     - +10.0
     - 0
     - 0
     - n/a
     - channel pin drivers; flat shift hold -38.8 SS, -58.5 FF (4d3cdeb)
   * - R9b
     - wfe
     - routed trial
     - core +10.9
     - 0
     - +10.1
     - 0
     - 0
     - n/a
     - mux consensus term tied; flat shift hold -35.8 SS, -45.9 FF (working tree before fd1013b)
   * - R10
     - wfe_chan
     - whole sign-off: PASS
     - func SS +48.3
     - 0
     - +9.4 (func FF)
     - 0
     - 0
     - 54.5%
     - 120 ps shift margin on the crossings, 16,292 placed cells, IR 0.43% (fd1013b)
   * - R10
     - wfe
     - whole sign-off: PASS
     - func SS +7.1
     - 0
     - +5.6 (shift FF)
     - 0
     - 0
     - n/a
     - IR 1.49% VDD, 1.71% VSS; check-flat func SS setup -6.9 (open) (9b4ebbe)
   * - R11a
     - wfe
     - routed trial
     - core +2.9
     - 0
     - +10.0
     - 0
     - 0
     - n/a
     - a retiming stage for each far partition beside its pins; res_ready setup +2.9 behind two padding delay cells (working tree of c7aed15)
   * - R11b
     - wfe
     - routed trial with ECO
     - core +21.0
     - 0
     - +10.1
     - 0
     - 0
     - n/a
     - hold repair after the tree pads only missed ends; route +14.1, ECO +21.0; check-flat setup +2.3 (pc3_req_ready), hold +9.3 (working tree of 8c7a8c9)
   * - R11
     - wfe_chan
     - clean make signoff: PASS
     - func SS +48.3
     - 0
     - +9.4 (FF)
     - 0
     - 0
     - 54.5%
     - RTL and layout as R10, frozen outline 9,659.8 um2, 16,292 placed cells, IR 0.43% (e7d4bd9)
   * - R11
     - wfe
     - clean make signoff: FAIL (electrical)
     - func SS +24.9
     - 0
     - +5.7 (shift FF)
     - 0
     - 0
     - n/a
     - 29 checks pass, electrical fails on 2 port buffers; IR 1.49% VDD, 1.73% VSS; 367 mW; all own checks pass (e7d4bd9)
   * - R11e
     - wfe
     - ECO on the R11 routed top, partial sign-off: PASS
     - core +21.0
     - 0
     - +10.1
     - 0
     - 0
     - n/a
     - two port buffers restored, 24 nets rerouted; electrical, slack, LVS, DRC, routing, placement and crossings pass (b753cdb)
   * - R11f
     - both
     - function checks on the R11 layouts: PASS
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - new tests; top mutants 29 of 30 and 19 of 20, partition 30 and 20; check-mutants 4 of 4 caught; landing to use 7.50 ns (7c85c80)
   * - R12
     - wfe_chan
     - clean make signoff: PASS
     - func SS +48.3
     - 0
     - +9.4 (FF)
     - 0
     - 0
     - 54.5%
     - the release run; layout bit for bit R11's, 16,292 placed cells, IR 0.43%, 43.5 mW (ae459d4)
   * - R12
     - wfe
     - clean make signoff: PASS
     - func SS +24.9
     - 0
     - +5.7 (shift FF)
     - 0
     - 0
     - n/a
     - the release run; ECO restored 2 port buffers, electrical 13 of 13; IR 1.49% VDD, 1.73% VSS; 367 mW; every own check passes (ae459d4)
   * - R12r
     - both
     - release runs (--release) on the rebuilt R12 layouts: PASS
     - func SS +24.9
     - 0
     - +5.7 (shift FF)
     - 0
     - 0
     - 54.5%
     - layouts rebuilt from ae459d4 in a clean worktree, figures equal to R12's; wfe_chan 29 passed, wfe 31 passed, record judged (ae459d4)
   * - R13
     - wfe
     - routed; sign-off in parts (R13a, R13c, R13d): only sdc's channel items open
     - func SS +23.7
     - 0
     - +8.4 (shift FF)
     - 0
     - n/a
     - n/a
     - channel budgets from the partition's registers in both modes; 4,238 HB cells on the response inputs, 7,384 top-wide (1.0: 9,843), 33,592 placed cells; flat req_ready +132.2; sdc's channel items pending as tool rows (1648b21)
   * - R13b
     - wfe
     - routed; flat timing fails
     - func SS +22.0 (flow)
     - 0
     - flat -8.0 (shift SS)
     - 0
     - n/a
     - n/a
     - the same in the functional mode only; 3,925 HB cells on the response inputs, 33,307 placed cells; rejected (ab47c1c)
   * - R14
     - both
     - clean make signoff: wfe_chan PASS, wfe OPEN (sdc tool rows only)
     - func SS +23.7 (top), +48.3 (partition)
     - 0
     - +8.4 (shift FF), +9.4 (partition FF)
     - 0
     - 0
     - 54.5%
     - release 1.1: layouts bit for bit R13's; every own check passes; IR 1.49% VDD, 1.73% VSS; 366.59 mW; 7,384 HB cells at the top; hand-off read back within 2.3 ps (57cac0d)
   * - R14r
     - both
     - release runs (--release) on the R14 layouts: wfe_chan PASS, wfe FAIL (sdc tool items; record against 1.0's cell area)
     - func SS +23.7
     - 0
     - +8.4 (shift FF)
     - 0
     - 0
     - 54.5%
     - same checkout and layouts as R14; wfe_chan 29 passed, wfe 29 passed; the top's record check read 1.0's figures, since R14 had not yet recorded its own (57cac0d)
   * - R15
     - both
     - clean make signoff on a new machine: wfe_chan PASS, wfe OPEN (sdc tool rows, tried again)
     - func SS +23.7 (top), +48.3 (partition)
     - 0
     - +8.4 (shift FF), +9.4 (partition FF)
     - 0
     - 0
     - 54.5%
     - layouts bit for bit R14's; every figure and own check as in R14; the sdc tool rows still true (722f617)
   * - R16
     - wfe
     - routed; judged after the tree; sign-off's timing sessions stopped at the first channel reference
     - func SS +20.9 (flow)
     - 0
     - +10.0 (flow, FF)
     - 0
     - 0
     - n/a
     - channel budgets against both references (partition pin or top's own scan_clk registers, and partition registers); 2,798 hold buffers at the tree (R13: 2,740); 4,326 HB cells on the response inputs, set by func FF (a431093)
   * - R16b
     - wfe
     - routed, flow only
     - func SS +24.3 (flow)
     - 0
     - +10.0 (flow, FF)
     - 0
     - 0
     - n/a
     - response port buffers as HB4, kept from resizing: 4,025 HB cells on the response inputs (-301, -8.2 um2), whole top +0.42 uW HB leakage; not adopted (e5e4b90 with an uncommitted change to flow/wfe/place.tcl)
   * - R17
     - both
     - clean make signoff: wfe_chan PASS; the top failed electrical on 4 scan_mode pins and was stopped
     - func SS +23.6 (sign-off session)
     - 0
     - +6.1 (func and shift FF, sign-off session)
     - 0
     - 0
     - 54.5%
     - layouts bit for bit R16's; every own check passes; flat setup +14.5, hold +3.6, pcN_req_ready +120.0; top checks reached all pass but electrical (e5e4b90)
   * - R17s
     - wfe
     - signoff --only sdc on R17's layouts: 32 of 32, the four channel items included
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - the 1.1 tool rows withdrawn; signoff/pending empty (e5e4b90)
   * - R18e
     - wfe
     - signoff --only electrical,slack on the repaired top: 13 of 13, 42 of 42
     - n/a
     - n/a
     - n/a
     - 0
     - 0
     - n/a
     - the ECO stage repairs the scan_mode tree with its case lifted: 4 violators in each mode, 28 cells added, 34 resized (d2a358f)
   * - R18
     - both
     - clean make signoff: wfe_chan PASS, wfe PASS, signoff/pending empty
     - func SS +23.9 (top), +48.3 (partition)
     - 0
     - +6.1 (FF), +9.4 (partition FF)
     - 0
     - 0
     - 54.5%
     - release 1.2: channel budgets against both references; every own check passes; IR 1.49% VDD, 1.72% VSS; 366.57 mW; 7,917 HB cells at the top, 34,112 placed; flat +14.5 / +3.8, pcN_req_ready +121.1; hand-off read back within 0.05 ps (d2a358f; views by 5176660)
   * - R18r
     - both
     - release runs (--release) on the R18 layouts: wfe_chan PASS, wfe PASS
     - func SS +23.9
     - 0
     - +6.1 (FF)
     - 0
     - 0
     - 54.5%
     - second checkout of d2a358f on R18's build; wfe_chan 29 passed, wfe 31 passed, record read against 1.1's figures and within bounds (d2a358f)
   * - R19
     - both
     - make signoff on R18's layouts rebuilt: wfe_chan PASS, wfe PASS; check-gray FAIL
     - func SS +23.9 (top), +48.3 (partition)
     - 0
     - +6.1 (FF), +9.4 (partition FF)
     - 0
     - 0
     - 54.5%
     - planned cells 24,000 / 14,000: size passes (12,986 of 36,000, 15,055 of 21,000); Gray skew with early arrivals 136.8 ps at SS (missed, limit 100), 59.2 ps at FF; every other own check as R18 (56a28cc)
   * - R20
     - both
     - CI on a clean checkout, and the own mutant checks: PASS
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - new bench of rows one partial sum short (abort and core reset) and the main bench at 16 lanes, 10 of 10 runs; check-mutants 6 of 6 caught, the two new faults also in CI; top mutants 29 of 30 and 19 of 20 as R18; CI 28 min 43 s (b75f2ac)
