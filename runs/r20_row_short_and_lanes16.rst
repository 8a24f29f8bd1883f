R20: rows one partial sum short, and the partitions at 16 lanes
=================================================================

R20 is CI's ``.ci/run`` on a clean checkout of commit b75f2ac with an empty
HOME, followed by ``make check-mutants`` at the same commit. b75f2ac adds
tests for two one-line faults that had passed every test of CI at
f350c5e. It changes no RTL, constraint or layout script.

The two faults
--------------

- ``rtl/chan/wfe_chan_dot_product.sv``: the condition that picks the
  multi-cycle operand stage, ``BEAT_CYCLES > 1``, inverted. At 32 lanes the
  two operand stages give the same outputs, and CI simulated 32 lanes only.
  At 16 lanes the single-cycle stage never marks a row's last beat, so no
  partial sum leaves the partition.
- ``rtl/top/wfe_merge.sv``: the gather stage's valid set instead of cleared
  by a core reset or a flush. The operation it starts carries no partial sum
  and reads bank 0's first entry at the sweep's first write, which returns
  the word as it was. If that entry holds seven of its eight partial sums,
  the operation releases it as a row, and the packer holds that row in front
  of the next job's first. Every stop in the main bench comes after the first
  rows are complete, when that entry has been released and reads zero.

The tests
---------

The main bench (``tb/wfe_tb.sv``), its channel model and the case files are
locked with the specification, so neither gets a new case there:

- ``make bench-row-short`` builds ``tests/row_short/wfe_row_short_tb.sv``,
  a bench of its own at the top's ports, with the main bench's channel model
  and the case files unchanged. Channel 3 holds every beat back while the
  other seven land four rows of the ``sweep`` case and 100 core cycles pass;
  the job is then stopped, by CTRL.ABORT and, in a second round, by a core
  reset, and the ``pack_eight`` job that follows must return its own eight
  rows in its one result beat. The top's sign-off configuration lists it as
  an extra bench, which sign-off counts in coverage and mutants (its bench
  check runs the main bench's eleven runs alone).
- ``make bench-lanes16`` builds the main bench with a copy of the partition's
  top module whose LANES default is 16, the only line changed, and runs
  every run but the workload. The workload's target, 194.56 GB/s, is that of
  32 lanes; at 16 lanes the dot product takes 128 GB/s at most.
- ``make check-mutants`` builds each fault into a copy of its module
  (``tests/mutants/beat_cycles``, ``tests/mutants/gather_valid``), and
  ``make check-mutants-ports`` judges those two alone: the RTL must pass the
  named run and the copy must fail it. CI runs it, with the two benches,
  before sign-off's function checks.

Results
-------

Excerpts in ``runs/excerpts/r20_function.txt``.

- ``.ci/run`` passed in 28 minutes 43 seconds (13 minutes at f350c5e). The
  two benches and the two fault copies are compiled without C++
  optimization, about 6 minutes together, and sign-off's mutants at the top
  took 596 s with the extra bench.
- ``bench-lanes16``: all ten runs pass with the partitions at 16 lanes. The
  workload, run by hand on the same build, checks every result beat and
  measures 130.3 GB/s, and fails its 194.56 GB/s target, as 16 lanes must.
- ``bench-row-short``: both rounds pass; the next job's beat holds its own
  rows after the abort and after the core reset.
- Both faults are caught, in CI by ``check-mutants-ports`` and outside it by
  ``check-mutants``, which catches all six of its faults: the operand-stage
  fault fails the ``slices`` run at 16 lanes (``slice_wide: 0 of 2 result
  beats taken``), and the gather-stage fault fails the row-short bench
  (``pack_eight: result beat 0 mismatch``, a released row in lane 0). Run with
  ``+stop=core_reset``, the core reset alone, the same copy fails at
  1117.9 ns and the RTL passes.
- Sign-off's function checks: ``SIGNOFF PARTIAL`` at both levels with lock,
  design, bench, coverage and mutants passing. The top's figures are R18's:
  coverage 99.5% of lines and 99.4% of branches, mutants 29 of 30 and 19 of
  20 with the same two survivors. The draw is made from the RTL, which is
  unchanged, and neither fault is in it.

Not run
-------

No layout was rebuilt and no whole sign-off run was made. The layouts and
every input of them are R19's; the top's sign-off configuration adds only the
extra bench, which no layout, timing or gate-level check reads.
