R19: Gray-pointer skew with early arrivals, and the planned cells
===================================================================

R19 is ``make signoff`` at commit 56a28cc on a new machine. From an empty
build folder, ``make layouts`` first rebuilt both levels from their sources
to GDS (5 minutes, the layout tool serving unchanged stages from its own
cache), from layout inputs equal to 56a28cc's: the commits
since the release (d2a358f) change no RTL, constraint or layout command.
``make signoff`` then found the layouts up to date and ran both whole
sign-off runs in both modes at SS, TT and FF, and every own check. The
layouts are R18's bit for bit (``final.v`` SHA-256 a90c1477... for the
partition, a6fe5209... for the top). Two inputs changed:

- ``signoff/wfe_chan.limits.toml`` and ``signoff/wfe.limits.toml`` are the
  locked copies that plan 24,000 cells for the partition and 14,000 for the
  top, the specification's sizes (48,000 and 28,000 before).
- ``check-gray`` times each pointer bit early (min, early derates) as well
  as late (max, late derates), each from the source clock pin as the
  pointer's ``set_max_delay -ignore_clock_latency`` counts it, and takes a
  pointer's skew as its latest late delay less its earliest early one. Its
  session reads the partition's constraints without the three hold false
  paths of the Gray pointers, which would drop the early arrival, and bounds
  each pointer early by a ``set_min_delay 0 -ignore_clock_latency`` of its
  own. Before, it took the spread of the late delays alone.

Results
-------

Excerpts in ``runs/excerpts/r19_signoff.txt`` and
``runs/excerpts/r19_gray.txt``.

.. code-block:: text

   wfe_chan PASS cells: 12982 cells (at most 36000), buffers and ties aside; 24000 planned
   SIGNOFF PASS wfe_chan: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   wfe PASS cells: 15047 cells (at most 21000), buffers and ties aside; 14000 planned
   SIGNOFF PASS wfe: 30 passed; not applicable: frozen, antenna, rebuilt, record
   FAILED: make check-gray

``make signoff`` ended with that one failure (exit 2), after 100 minutes
with 8 sign-off workers. Sign-off's figures equal R18's at both levels:
the partition's setup +48.3 ps and hold +9.4 ps, the top's setup +23.9 ps
(func SS) and hold +6.1 ps (FF), 42 of 42 slack items, ``sdc`` 32 of 32,
366.57 mW, cell area 4,139.9 um2. ``signoff/pending`` holds only the
project's own row for the Gray skew, which sign-off leaves to the project.

- Size: the synthesized netlists hold 12,986 cells (partition) and 15,055
  (top), 12,982 and 15,047 with buffers and ties aside, against sign-off's
  bars of 36,000 and 21,000, 1.5 times the planned cells. The check passed
  at both levels, as it had in a run of ``--only lock,size`` at each level
  before.
- Gray pointers, on the routed hierarchy (both netlists, both SPEFs), the
  eight copies reading alike:

  ======  ==========  ==========  ===========  =========  ===========
  Corner  Pointer     Late (ps)   Early (ps)   Skew (ps)  Late spread
  ======  ==========  ==========  ===========  =========  ===========
  SS      head_even   434.6       301.7        132.9      29.6
  SS      head_odd    426.3       289.5        136.8      23.3
  SS      write       386.2       267.6        118.6      30.1
  SS      read        430.6       311.3        119.3      25.6
  FF      head_even   219.3       161.1        58.2       14.0
  FF      head_odd    215.5       156.3        59.2       11.5
  FF      write       193.1       141.7        51.4       13.0
  FF      read        220.6       163.2        57.4       11.7
  ======  ==========  ==========  ===========  =========  ===========

  Late is the latest late delay of the pointer's bits, early the earliest
  early one, and the late spread what the check reported before. The
  800 ps bound holds at both corners. The skew misses 100 ps at SS on every
  pointer of every copy, 32 failures, and passes at FF.
- ``check-gray-case`` (the partition alone at FF with a 30 ps limit, above
  every late spread and below every skew) failed on the skew of all four
  pointers, as it must.
- Every other own check passed with R18's figures: flat timing (setup
  +14.5 ps, hold +3.8 ps, ``pcN_req_ready`` +121.1 ps), clocks (core_clk
  418.6 to 457.8 ps, skew 39.2 ps; ch_clkN 181.9 to 202.9 ps, skew
  20.4 ps), scan, SLVT share 6.7%, reset, floorplan rules and the routed
  partition's equivalence proof, each bad case failing as it must.

Cause of the skew
-----------------

Each pointer bit passes three to five hold buffers (HB1 to HB4) between its
source register's inverter and the first synchronizer stage. The ``shift``
mode's 120 ps minimum on every path between the partition's two clock
halves (partition constraints, CLOCK CROSSINGS) needs them at FF: the odd
head's bit 4 keeps 10.8 ps of slack there with four. At SS the buffers'
late and early delays lie far apart, the early rising and the late falling
transition taking different arcs: the write pointer's bit 0 reads 386.2 ps
late and 302.8 ps early, against 386.2 x 0.95 / 1.05 = 349 ps from the
derates alone. The estimate from the derates (about 64 ps at SS) was
therefore too low. The layout is frozen, so the miss stands; it is the row
``check-gray:skew`` in ``signoff/pending``.
