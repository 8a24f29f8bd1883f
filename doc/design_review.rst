Design review
=============

The plan was reviewed before any design work by reviewers who had no part in
writing it and who were given only the requirements and the plan. They worked
concrete cases through it (area and pin counts against the floorplan, timing
budgets across boundaries and corners, the clock and power plans, and the
design's own hazards), recomputed its budgets and reported only the faults
they could show with a failing case.

Every fix below is now in the specification, under the section named in
brackets, with the figures as built. The statuses name the release run R18
of release 1.2, made by ``make signoff`` from a clean checkout of commit
d2a358f, with the project's own mutant and probe benches run on the same
commit. Bench runs
are named by their ``+test=`` value and runs by their ID in the run table. A row passes when everything that
covers it has run and passed. Otherwise it stays open, and the status says
what is missing. Rows H-1 and H-2 are findings of the review of release
1.0, and their statuses name the runs of release 1.2.

.. list-table::
   :header-rows: 1
   :widths: 6 26 7 27 18 16

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - DR-1
     - Gate simulation starts the merge banks at all ones, so row 0's entry
       reads a count of 7 and the first partial sum releases it, and after an
       abort entries keep 1 to 7 arrivals of the dead job.
     - high
     - A release writes zero. After every core reset and abort the merge
       writes zero to all 256 entries of both banks (256 cycles) and the
       scheduler waits for it. (Merge)
     - sign-off ``gatesim`` from all ones and random starts, ``abort``, the
       merge model
     - passes: ``abort``, the merge model (M1) and sign-off ``gatesim`` at
       both levels from all ones and random starts (R18)
   * - DR-2
     - PC0 at 80 ns has about 64 requests in its controller when
       ``core_rst_n`` pulses, and a channel side reset with the core would let
       their late beats set flags on slots that the next job reuses, leaving
       the head a lap out of step.
     - high
     - The channel side is reset only by ``ch_rst_n``, which also resets the
       controller. It counts outstanding requests, and in a flush it drops
       landing beats until the count is zero before it clears. (Flush and
       reset)
     - ``reset_core``, ``abort``, the reorder model
     - passes (R18, M2)
   * - DR-3
     - One beat landing 16 places late stalls a head that passes one slot per
       channel cycle, the head then lags 16 slots for as long as the channel
       streams, and beats that land in order wait about 20 ns against the
       10 ns limit.
     - high
     - Two heads, one over the even and one over the odd slots, each pass at
       most one slot per cycle and cross as Gray counts of their own, so
       together they drain a lag at one slot per cycle. The latency rule
       counts from ready(k), the cycle in which the beat and all older beats
       have landed, and queued beats follow one core cycle apart. The RTL
       asserts each clock's half of the rule, and the bench measures it end
       to end. (Reorder protocol, Latency)
     - the head and reader assertions in every bench run, ``workload``
       (spread 16) included, the reorder model, the bench's end-to-end
       measurement (``make bench-probes``)
     - passes: the assertions hold in every bench run (R18), the reorder
       model passes (M2), and the probe build of the bench times every beat
       of ``workload`` (skewed latency) and ``handshake`` from landing to use
       in the dot product, worst 7.50 ns against 9.75 ns (R18)
   * - DR-4
     - (2,900 + 2,680) / (120 x 86) = 54.1% before taps, about 2,900 hold
       buffers at the register-file pins and 8 to 24% growth from scan to
       routing, in an outline that can never grow after RTL freeze.
     - high
     - The partition is sized for its routed area from the first synthesis
       (R1), at 113.94 x 84.78 um in a 992.088 x 258.12 um die.
       (Floorplan)
     - floorplan rule check (utilization) on the placed partition in CI,
       placement of both levels, sign-off ``placement``
     - passes: the rule check on the placed partition (52.8%, R18), and
       sign-off ``placement`` on the routed partition at 54.5% in the frozen
       outline (R18)
   * - DR-5
     - A one-cycle done pulse at the core edge at 1,000 ns is high until
       1,001 ns, ``cfg_clk`` samples it at 1,000 ns (old value) and 1,002 ns
       (zero), so DONE is never set and polling software hangs.
     - medium
     - Every status bit, event and counter is a ``core_clk`` flop that the
       register file only reads. A clear acts once, on the bits that the read
       returned, and a set in the same cycle wins. (Scheduler and register
       file)
     - ``status``
     - passes (R18)
   * - DR-6
     - ``ch_rst_n3`` mid-job, with partition 3's command queue full and no
       scheduler credit left, either loses that credit for good if the queue
       is reset, or runs the dead job's commands into the next job's rows if
       it is kept.
     - medium
     - An abort is one flush of the whole loop (scheduler credits, command
       queues, accumulators, partial-sum ports, merge queues and banks), and
       it ends when every partition reports idle. (Flush and reset)
     - ``reset_channel``
     - passes (R18)
   * - DR-7
     - ``ch_rst_n3`` falls while ``ch_clk3`` is stopped, so no channel flop
       takes its synchronous reset, while the core side resets and leaves
       reset against a head of 57 and a stale FIFO read pointer.
     - medium
     - Neither side of a crossing leaves reset or flush until the other
       reports, through a synchronizer, that it took its reset on its own
       clock. ``ch_clk`` may stop while ``ch_rst_n`` is low, and the channel
       side stays in reset for eight channel cycles after its synchronizer
       releases. (Flush and reset)
     - ``clock_stop``, the reorder model
     - passes (R18, M2)
   * - DR-8
     - A result beat carries eight rows and leaves after the eighth is
       released, long after every channel beat of its first row was
       delivered, so a row released on its seventh partial sum passes unless
       the missing sum was non-zero.
     - medium
     - Workload data give every partition a non-zero partial sum with a
       signature of its own in every row, so a missing or misplaced sum always
       changes the value. (Verification)
     - ``workload``, and a planted fault that releases on the seventh arrival
       under sign-off ``faults``
     - passes: ``workload`` passes, and its landing check fails at 747.9 ns
       ("result beat 0 presented with only 7 rows landed") with the planted
       fault under sign-off ``faults`` (R18)
   * - DR-9
     - With ``req_ready`` registered, request B shown in cycle 5, when the
       controller drops ready, is taken as accepted on the cycle-4 copy, so
       B's slot never lands and the head stops for good.
     - medium
     - ``req_ready`` and ``res_ready`` act in the cycle they are sampled,
       which leaves 1,250 - 560 - 40 = 650 ps for ``req_ready``. (Timing
       budgets)
     - ``handshake``
     - passes (R18)
   * - DR-10
     - With ``core_clk`` at the middle of the long leg's north edge (x about
       650 um), PC0's clock pin is about 625 um away, and 280 to 500 ps of
       trunk plus about 250 ps inside the partition leave no margin in 600 ps.
     - medium
     - ``core_clk`` and ``cfg_clk`` stand midway between the core clock pins
       of PC0 and PC7 (x 488 and 490 um as built), about 475 um from the
       farthest partition pin. The trunk runs on M6 and M7 with the clock
       wire's RC, split 300 ps top and 300 ps partition. (Floorplan, Timing
       budgets)
     - own insertion and skew script on the routed hierarchy
     - passes: 418.6 to 457.8 ps across both levels, skew 39.2 ps at SS, and
       cfg_clk within that window (R18, ``check-clocks``)
   * - DR-11
     - With clock and reset pins on the north edge, ``ch_clk0`` would run
       about 320 um to PC0's south edge through its mux, close to the 350 ps
       limit, and the channel ports would not all be on the south edge as
       required.
     - medium
     - ``ch_clkN``, ``ch_rst_nN`` and ``ch_clkN``'s scan mux stand in channel
       N's south-edge pin group. (Floorplan)
     - floorplan rule check (pin sides) on the placed top, own ``ch_clk``
       insertion script
     - passes: the pin-side check on both placed levels (R18), and
       ``ch_clk`` from each top pin reads 181.9 to 202.9 ps, skew 20.4 ps at
       SS (R18, ``check-clocks``)
   * - DR-12
     - A partition's own drop is about 0.2%, while the top grid at the
       partitions' power density (about 3 W/mm2) reads 1.5 to 2.4% with spread
       bump sources, so the plan's split gave the margin to the partition,
       which does not need it.
     - medium
     - 0.5% for the partition and 2.5% for the top, with each bump given as
       source points along the straps under its pad. (Layers and power)
     - sign-off ``ir`` at both levels
     - passes: the partition at 0.43% (R18), the top at 1.49% VDD and
       1.72% VSS (R18) with 2 um M8 and M9 straps every 6 um for each rail

Cases from a second review
--------------------------

A second review worked six further cases through the design as built. Three
of them led to a change. The other three were already met by the design, and
a test now shows it. A status of fixed names the run that carries the change,
and already handled means that the design needed none.

.. list-table::
   :header-rows: 1
   :widths: 6 26 7 27 18 16

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - C-1
     - An abort arrives while a request is shown on ``pcN_req_valid`` and the
       controller has not taken it. Withdrawing it would break the
       valid/ready rule, and a flush that ended before its beat landed would
       let that beat fall into the next job.
     - high
     - The request stays shown until the controller takes it, and the
       channel side reports its flush complete only with no request shown and
       every accepted request answered. (Request FIFO, Flush and reset)
     - ``abort``
     - already handled, and ``abort`` passes (R18)
   * - C-2
     - Rows that an aborted job leaves in the result packer must not reach
       the next job's result stream, and the abort withdrew a result beat
       already offered on ``res_valid``, against the valid/ready rule.
     - high
     - An abort discards the rows that are held and not yet offered, as it
       did before. An offered beat now stays, with its data, until
       ``res_ready`` takes it, the flush waits for it, and it sets no DONE.
       (Merge, and Aborts and resets in Interface)
     - ``handshake``, ``abort``
     - fixed (R9), and both pass (R18)
   * - C-3
     - A next job's activation load could overwrite the activation vector
       while the last beats of the job before were still being multiplied.
     - high
     - ``act_ready`` is high only in the load phase, which begins only after
       an accepted START. START needs READY, which rises only after the last
       result beat was taken or a flush emptied every partition, so no beat
       of the earlier job is left to read. (Streams and handshakes in
       Interface)
     - ``slices``
     - already handled, and ``slices`` passes (R18)
   * - C-4
     - With one head over pairs of slots a landed even beat waited for its odd
       neighbour, up to 20 ns when the neighbour was the beat 16 places late,
       and every even beat lost a channel cycle even with beats in order.
     - high
     - Two heads, one over the even and one over the odd slots, so a landed
       beat never waits for a younger one, and pad requests are gone. The
       chain is at most 3 x 1.25 + 6 x 1.0 = 9.75 ns. (Reorder protocol,
       Latency)
     - the head and reader assertions in every bench run, the reorder model,
       ``make bench-probes``
     - fixed (R9). The assertions hold in every run and the worst landing to
       use is 7.50 ns (R18), and the model passes (M2)
   * - C-5
     - ``core_clk`` reaches the top's registers, the stream port registers
       among them, 399.2 to 411.5 ps after its pin at SS (R10). With the
       500 ps budgets counted from the pin, an output would have
       1,000 - 500 - 30 = 470 ps for that insertion plus its register and
       wire, so every stream output would fail.
     - medium
     - The budgets are counted from the mean arrival at the port registers,
       and the chip's clock tree balances the partner's edge to that
       arrival. (Timing budgets, and Clock arrival at the ports in
       Interface)
     - sign-off slack on the routed top, ``check-clocks``
     - already handled, and both pass (R18)
   * - C-6
     - A START written during the bank sweep after a core reset or abort, or
       during the core reset itself. In the reset it was lost with no
       REJECTED, because EVENTS was held in reset, so software waiting for
       DONE or REJECTED would hang.
     - medium
     - A START while READY is low is rejected and not remembered. A CTRL or
       EVENTS write during a core reset is held, with no response, until the
       reset ends, and a START then sets REJECTED. (Scheduler and register
       file, and Registers in Interface)
     - ``reset_core`` (a START and an EVENTS write in the core reset, and a
       START swept across the fall of ``core_rst_n``), ``registers``
     - fixed (R9), and both pass with the new cases (R18)
   * - H-1
     - The hand-off constraints of release 1.0 sourced the sign-off tool's
       helper at its install path for the reference points of the port
       budgets, so the chip's timer could not read them alone.
     - medium
     - Each level's constraints are written for each mode and corner by the
       timer after it reads the project's constraints on the delivered
       netlist and parasitics, with every reference resolved, and the
       read-back times the top from those files and refuses one that sources
       a file. (Integration notes, Views)
     - ``make handoff``: the read-back and its bad case
     - fixed; read back on R14 from the plain SDC alone within 2.3 ps of
       sign-off's slack (0.3 ps but hold at ``shift`` SS), and the
       project's own constraints refused
   * - H-2
     - The Levels table of the plan still gave R5's synthesized counts and
       the first size estimate as the plan.
     - low
     - The table gives each level's synthesized and placed cells of the
       latest layout and the block's measured size against the requirements'
       estimate, which is missed. (Levels)
     - the plan and the README's open items
     - fixed (R13, figures of R18)
