R15: release 1.1 repeated on a new machine
==========================================

R15 is one ``make signoff`` from a clean checkout of commit 722f617, with an
empty build folder, on a machine that had been replaced since R14. It ran
with 8 sign-off workers and 4 layout threads. Since 57cac0d (R14) the
commits change only documents, run records and tool log excerpts, and the
layouts came out bit for bit R14's: the top's ``final.v`` and the
partition's have the same SHA-256 (2746c94f... and a90c1477...).

The ``sdc`` items under the two ``tool:`` rows of ``signoff/pending`` were
tried again, in this run and in a separate ``--only sdc`` run of the top on
the same layouts: the port-budget check still reads the channel ports
against the partition pin in func mode and against the top's own scan_clk
registers in shift mode, with the same figures as in R13c and R14. The rows
stay, and their functional input reason now also names the even chains'
channel-side ``scan_in`` ports, which that item lists (text only; the
run's verdict is unchanged by it).

Results (excerpts in ``runs/excerpts/r15_wfe_chan_signoff.txt`` and
``runs/excerpts/r15_wfe_signoff.txt``):

.. code-block:: text

   SIGNOFF PASS wfe_chan: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   OPEN  sdc          28 of 32 items passed, 8092 s
   SIGNOFF OPEN wfe (not signed off): 29 passed; open: sdc; not applicable: frozen, antenna, rebuilt, record

Every figure sign-off wrote equals R14's: partition setup +48.3 ps and hold
+9.4 ps; top setup +23.7 ps (func SS), hold +8.4 ps (shift FF), 366.59 mW,
cell area 4,116.1 um2, 687,920 um of wire; ``runs/signoff.csv`` is
unchanged. Every own check in ``make signoff`` passed with R14's figures
(check-flat setup +8.5 ps, hold +10.1 ps, ``pcN_req_ready`` +132.2 ps;
check-gray worst 434.6 ps, skew 30.1 ps at SS; check-vt 7.3% SLVT over
163,928 placed cells; check-scan 18 chains, 29,872 flops; the flat
reference's bad case fails all eight channels by 55.9 ps; the routed
partition's equivalence proof and its altered copy as before).
``make signoff`` ended with ``FAILED: signoff wfe``, for the top's OPEN
verdict alone.

Not run in R15: ``make handoff`` (started once the top's sign-off ended, and
stopped unfinished at the session's end), the release runs, the project's
own mutant and probe benches, and any third attempt at the response
inputs' hold cells. R14 and R14r remain the record of those.
