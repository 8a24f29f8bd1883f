Specification
=============

Teldestream-WFE is the weight-streaming front end of a GEMV engine. It reads
INT8 weight beats from the eight pseudo-channels of half an HBM2E stack,
multiplies them with an INT8 activation vector held on chip and returns the
INT32 row results in row order. Each of eight channel partitions owns one
pseudo-channel and one K-slice of the activation vector. The top sends
row-aligned bursts to all eight, adds their partial sums and packs finished
rows into result beats. We build it in ASAP7 at a 1.0 GHz core clock.

What is seen at the ports and registers, including the outcome of every reset,
is given in the interface specification and is not repeated here. Runs are
named by their ID in the run table (R numbers for the flow and the bench, M1
for the protocol models).

Levels
------

.. list-table::
   :header-rows: 1
   :widths: 18 10 16 12 12 32

   * - Level
     - Module
     - Instances
     - Synthesized cells
     - Placed cells
     - Macros
   * - Partition (hardened)
     - ``wfe_chan``
     - ``u_chan0`` to ``u_chan7``
     - 12,986
     - 16,292
     - 4 x fakeregfile_128x64 (reorder memory), 1 x fakeram7_64x256
       (activation memory)
   * - Top
     - ``wfe``
     - one
     - 15,055
     - 34,112
     - 2 x fakeram7_256x34 (merge banks)

Cell counts are sign-off's, from run R18 (release 1.2): synthesized
cells without buffers and ties, and placed cells without fill and taps.

The block holds 42 macros (8 x 5 + 2) and 164,448 placed cells
(8 x 16,292 + 34,112), 118,943 before placement (8 x 12,986 + 15,055). The
requirements estimate it at about 206,000 placed cells, 24,000 a partition
and 14,000 at the top. The partition holds only what its function needs,
and even at ``LANES`` = 32, the top of the accepted range and the only value
that meets the throughput target, it comes to 16,292 placed cells, about
two thirds of the 24,000 estimated (see Dot product). The top comes to more
than its estimate, because its placement and repair add buffers to about
twice its synthesized count along the 992 um strip. We plan the block at its
measured size, about 164,000 placed cells, and add no logic to reach the
estimate: the estimate is missed by about a fifth. The partition is placed
eight times with no parameter override.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1
   :widths: 24 10 30 12 12 12

   * - Clock
     - Period
     - Source
     - Setup uncertainty
     - Hold uncertainty
     - Mode
   * - ``core_clk``
     - 1.0 ns
     - chip PLL
     - 30 ps
     - 10 ps
     - func
   * - ``cfg_clk``
     - 2.0 ns
     - chip clock generator, ``core_clk`` / 2
     - 60 ps
     - 10 ps
     - func
   * - ``ch_clk0`` to ``ch_clk7`` (``ch_clk`` in the partition)
     - 1.25 ns
     - PHY of the channel's controller
     - 40 ps
     - 10 ps
     - func
   * - ``scan_clk``
     - 10 ns
     - ``scan_clk`` pin
     - 60 ps
     - 10 ps
     - shift

- The channel clocks are asynchronous to ``core_clk`` and to each other.
- ``cfg_clk`` is defined on its own pin, with rising edges aligned with
  ``core_clk`` at the ports. Paths between the two are timed as synchronous
  paths both ways, so the tightest of them gets one core period (1.0 ns).
- The requirements give no setup uncertainty for ``scan_clk``. We use 60 ps,
  the largest of the others.
- In ``func`` mode ``scan_mode`` and ``scan_en`` are 0. In ``shift`` mode
  ``scan_mode`` is 1 and every register runs on ``scan_clk``.
- In ``func`` mode ``scan_clk`` is also held at 0 by case analysis. Without
  it the timer took each scan clock mux as a clock gate between ``scan_clk``
  and the functional clock, and placement repair spent its effort on that
  false group (R3).
- Setup is timed at SS, 0.63 V, 100 C, and hold at SS and FF, with 5% OCV on
  cells and nets. The three macros have only a typical timing view, so they
  get a 10% derate and every figure through them is an estimate.

Data flow
---------

A job has a load phase and a streaming phase.

1. In the load phase the activation distributor takes ``8 * SLICE``
   activation beats and writes each into the activation memory of its
   partition.
2. The scheduler sends each partition one burst command per row (start beat
   address, ``SLICE`` beats).
3. The partition's request generator splits the burst into beat requests. Each
   request takes the next reorder slot in order, and the slot number is its
   7-bit tag. A burst may end on any slot. Requests cross to the channel clock
   in the request FIFO and leave on the request port.
4. Responses land out of order on the channel clock. A beat is written into the
   reorder memory at its tag and the slot's valid flag is set.
5. Two heads pass valid slots in order, one over the even slots and one over
   the odd slots, each at most one slot per channel cycle. Each crosses to the
   core clock as a Gray count of its own.
6. The core side reads slots in order, one per core cycle, each once the
   synchronized head of its parity has passed it.
7. The dot product multiplies each beat with the matching activation row and
   accumulates an INT32 row sum. After the row's last beat the partial sum
   leaves on the partial-sum port.
8. The merge adds the eight partial sums of a row into its bank entry and
   releases the row on the eighth arrival.
9. The result packer puts eight released rows into one 256-bit result beat.

The reorder memory is four two-clock 128x64 register files, one for each
64-bit quarter of the beat, written on ``ch_clk`` and read on ``core_clk``.
The two-clock memory is itself the rate-changing buffer, in the same way as the
dual-clock line memory that moves the pixel stream onto a clock four times
faster in "Hardware Design for Real-Time Processing of a Combinatorial
Interpolation Scaler with Asymmetric Down-scaling and Up-scaling" (section
II.2, Overall block diagram). No beat data passes through a synchronizer. Only
pointers cross, in Gray code.

Partition units
---------------

.. list-table::
   :header-rows: 1
   :widths: 16 10 44 30

   * - Unit
     - Clock
     - Contents
     - Stages
   * - Response capture
     - ``ch_clk``
     - port registers, reorder write port, 128 valid flags, 128 issued
       flags, outstanding count, even and odd heads, a Gray register for each
     - 3: port register, write pins and valid flag, head update (the macro
       writes on the same edge)
   * - Reorder read
     - ``core_clk``
     - two head synchronizers, Gray decode, read pointer, per-slot row-end
       flags, read port, operand register
     - 2 synchronizer stages, read decision, macro read, operand register
   * - Request generator
     - ``core_clk``
     - command queue (4 entries), address counter, tag allocator, credit
       counter
     - 1
   * - Request FIFO
     - both
     - 8 entries of 35 bits in flops, write and read pointers in Gray code
     - 1 write, 2 synchronizer stages
   * - Request port
     - ``ch_clk``
     - output registers, valid/ready
     - 1
   * - Activation memory
     - ``core_clk``
     - 64x256 SRAM, write register, read address per beat
     - 2: address register, read
   * - Dot product
     - ``core_clk``
     - ``LANES`` INT8 multipliers, adder tree, INT32 accumulator
     - 4: products, two adder-tree stages, accumulator
   * - Partial-sum port
     - ``core_clk``
     - output register, credit counter (4)
     - 1
   * - Flush and reset
     - both
     - flush state machine of each side, reset synchronizers with the
       channel reset stretch, handshake synchronizers
     -

Each partition has four Gray pointers: the even and the odd reorder head
(``ch_clk`` to ``core_clk``, 7 bits each), the request FIFO write pointer
(``core_clk`` to ``ch_clk``, 4 bits) and its read pointer (``ch_clk`` to
``core_clk``, 4 bits). That makes 32 pointers in the block, eight more than
the 24 of a design with one reorder head. The second head came with the
second review (C-4): a single head over pairs of slots made an even beat wait
for its odd neighbour, so each parity now has a head and a Gray count of its
own. Every data and valid port of the partition is registered inside it. The ready input
``req_ready`` is the only exception (see Timing budgets).

On the routed hierarchy of the release layouts (R19, commit 56a28cc),
``check-gray`` times each bit of all 32 pointers late and early, from the
source clock pin to the first synchronizer stage. The worst late delay is
434.6 ps at SS (an even head) and 220.6 ps at FF (a read pointer), against
800 ps. A pointer's skew, its latest late delay less its earliest early one,
is 118.6 to 136.8 ps at SS (worst an odd head), which misses the 100 ps
limit, and 51.4 to 59.2 ps at FF. Each bit passes three to five hold
buffers, which the ``shift`` mode's 120 ps minimum between the two clock
halves needs at FF, and at SS their early and late delays lie far apart.
The eight copies read the same, since the partition is one hardened layout.

Besides the pointers, three single-bit levels cross inside a partition. The
flush request goes from ``core_clk`` to ``ch_clk``, the channel's report comes
back, and the channel reset, after its synchronizer and stretch, is
synchronized to ``core_clk`` to drive ``stat_up``. The FIFO entries are held
data, read only after the synchronized write pointer shows them. The
crossings are bounded as given under Timing budgets.

Reorder protocol
----------------

The reorder model holds the protocol below with its flush and reset
handshake. M1 proved the earlier version with one head over pairs of slots,
and M2 the two heads (see Protocol models).

Slots and tags
~~~~~~~~~~~~~~

- The reorder memory has 128 slots, and a request's tag is its slot number.
- The allocator hands out slots strictly in order. Every request carries one
  weight beat of a burst, and a burst may end on an even or an odd slot.
- One command is one row. The last beat of a command closes the row, and each
  command gives one partial sum.
- Each slot has two flags on ``ch_clk``. The issued flag is set when the
  controller accepts the slot's request and cleared when its beat lands. The
  valid flag is set when the beat lands and cleared when the head of the
  slot's parity passes it.
- A response whose tag is not issued is dropped with no other effect. A beat
  that lands while the channel side is not running clears its issued flag and
  lowers the outstanding count, but it is not written.

Heads, crossing and read
~~~~~~~~~~~~~~~~~~~~~~~~

- On ``ch_clk`` the even head passes the next even slot once that slot is
  valid and clears its flag, and the odd head does the same over the odd
  slots. Each passes at most one slot per cycle, and the two move
  independently.
- Each head counts the slots of its parity that it has passed (6 bits and a
  wrap bit). The count is kept in a Gray register and crosses to ``core_clk``
  through a two-flop synchronizer of its own. It changes by at most one code
  per channel cycle.
- The core side reads slots in order, one per core cycle. It takes slot s once
  the synchronized head of s's parity has passed it.
- The request generator sends a request only while its credit is positive.
  The credit is 128 minus the slots allocated and not yet read. The allocator
  and the reader both run on ``core_clk``, so no credit crosses a clock
  boundary and at most 128 requests are outstanding on a channel.
- The reader reserves the partial-sum credit when it takes a row's last beat,
  so the pipeline behind the read does not stall.

Two heads
~~~~~~~~~

Beats land at most one per channel cycle. A single head that passed one slot
per cycle would move at exactly the arrival rate, so a lag caused by one late
beat would never drain while the channel streams. One beat 16 places late (the
testbench's reorder spread) would then leave every later beat waiting
16 x 1.25 = 20 ns, twice the landing-to-use limit. Two heads pass up to two
slots per cycle between them and drain such a lag at one slot per cycle, while
each still crosses with at most one Gray step per cycle.

An earlier version used one head that passed a pair of slots per cycle. It
made a landed even beat wait for its odd neighbour, up to 20 ns when the
neighbour was the beat 16 places late, and it cost every even beat a channel
cycle even with beats in order. It also needed a pad request to close a pair
at an odd burst end. With two heads a landed beat never waits for a younger
one, and no request is issued without a weight beat.

Reorder depth
~~~~~~~~~~~~~

A slot is held from its allocation until it is read. At the workload's slowest
channel (120 ns) that takes:

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Step
     - Time
   * - FIFO write (1 core cycle), write pointer crossing with phase (3 channel
       cycles), pop to the port (1 channel cycle)
     - 6.0 ns
   * - Channel latency
     - 120 ns
   * - Landing, write and valid flag, head update (3 channel cycles)
     - 3.75 ns
   * - Head synchronizer with phase (3 core cycles)
     - 3.0 ns
   * - Read and credit return (2 core cycles)
     - 2.0 ns
   * - Total
     - 134.75 ns

At one beat per 1.25 ns a channel keeps 134.75 / 1.25 = 108 slots in use,
which leaves 20 of the 128. A late beat with a reorder spread of 16 holds up
to 16 more slots behind it, 124 in all. Taken the other way, the 14.75 ns of
overhead and the 20 ns of spread leave the channel at full rate up to a
latency of 128 x 1.25 - 14.75 - 20 = 125.25 ns, or 145.25 ns with beats in
order.

Request FIFO
------------

- 8 entries of 35 bits (28-bit address, 7-bit tag) in flops, written on
  ``core_clk`` and read on ``ch_clk``.
- The write and read pointers are 4-bit Gray counts, each crossing through a
  two-flop synchronizer.
- An entry is read only after the synchronized write pointer shows it, so the
  data words need no synchronizer. They get the pointers' 800 ps bound, which
  is less than the channel cycle that the write pointer spends in its first
  synchronizer stage.
- ``req_ready`` enables the request output register and the FIFO pop in the
  cycle it is sampled.
- A request shown on the port is held, through a flush too, until the
  controller accepts it. Only a channel reset withdraws it, and a request
  that is never accepted stalls the flush until the channel is reset.

Depth: an entry written on ``core_clk`` (1 ns) is seen by the channel side
after about 3 channel cycles (3.75 ns), popped in the next (1.25 ns), and seen
free on the core side about 3 core cycles later (3 ns). This 9 ns round trip at
0.8 requests per ns needs 7.2 entries, so 8 entries keep the request port busy
(8 / 9 = 0.89 requests per ns).

Dot product
-----------

The dot product takes the beat from the reorder read's operand register and,
from the activation memory, the row addressed by the beat's place in its row
(0 to ``SLICE`` - 1). It multiplies ``LANES`` INT8 pairs, sums them in a
registered adder tree and accumulates an INT32 row sum. Its stages are the
products, two adder-tree stages and the accumulator. A row's partial sum
leaves four core cycles after the operand register of its last beat, and one
cycle later at ``LANES`` = 16, where a beat takes two cycles. The row
sum leaves on the partial-sum port one row at a time, in row order, against
the merge credit (4 entries).

An activation write must not meet a beat read, which an RTL assertion checks.
If the two ever meet, the write takes the memory.

A partial sum is at most 2,048 x 2^14 = 2^25 in magnitude and a row result at
most 8 x 2^25 = 2^28, so the merge keeps every result exactly in 31 bits.

At ``LANES`` = 32 a beat takes one core cycle. At ``LANES`` = 16 it takes two,
which caps a channel at 16 GB/s (32 bytes per 2 ns) and the block at
128 GB/s, below the 194.56 GB/s that the workload must reach.

The first synthesis (R1) gave these partition counts at each end of the
accepted range:

.. list-table::
   :header-rows: 1
   :widths: 16 16 18 24 26

   * - ``LANES``
     - Cells
     - Registers
     - Standard cells (um2)
     - With macros (um2)
   * - 32
     - 13,119
     - 3,186
     - 1,813
     - 4,431
   * - 16
     - 11,288
     - 2,906
     - 1,532
     - 4,150

We keep ``LANES`` = 32. It is the value nearest the planned 24,000 cells and
the only one that meets the throughput target.

Top units
---------

.. list-table::
   :header-rows: 1
   :widths: 20 12 68

   * - Unit
     - Clock
     - Contents
   * - Weight scheduler
     - ``core_clk``
     - job state machine, copies of ``ROWS``, ``SLICE`` and ``WBASE``, row
       counters and command credits (4 per partition), 512-row window, abort,
       status and event flops, ``JOB_CYCLES`` and ``JOB_BEATS``
   * - Activation distributor
     - ``core_clk``
     - ``act_ready`` in the load phase, registered activation bus to all
       partitions with a valid for each
   * - Split-K merge
     - ``core_clk``
     - eight input queues (4 entries each), round-robin arbiter, two 256x34
       banks, five-stage pipeline with forwarding, zero sweep
   * - Result packer
     - ``core_clk``
     - eight rows per beat, 16-row buffer, room signal to the merge,
       ``res_valid``/``res_ready``
   * - Register file
     - ``cfg_clk``
     - AXI4-Lite slave, job registers, reads of the scheduler's status flops
   * - Retiming stages
     - ``core_clk``
     - one register stage on the core paths of each of partitions 4 to 7,
       placed beside that partition's pins
   * - Clock muxes, reset synchronizers
     - all
     - one scan clock mux per functional clock, one synchronizer per reset
       input

Merge
~~~~~

Row r lives in bank r mod 2 at entry (r / 2) mod 256. An entry holds a 31-bit
sum and a 3-bit arrival count. Each input queue holds one partition's partial
sums in row order, and the merge keeps a row counter for each queue, which
restarts at each accepted START. An operation granted in cycle j runs
through five stages:

.. list-table::
   :header-rows: 1
   :widths: 14 10 76

   * - Stage
     - Cycle
     - Work
   * - Select
     - j
     - round-robin grant among the queues whose bank is free, while the packer
       has room
   * - Gather
     - j + 1
     - queue head and row counter, ``psum_credit`` to the partition, bank pins
       loaded for the read
   * - Read
     - j + 2
     - bank read
   * - Capture
     - j + 3
     - read word registered, entry compared with the operation two cycles
       ahead
   * - Write
     - j + 4
     - 31-bit add, count plus one, write pins loaded. On the eighth arrival
       (old count 7) the entry is written to zero and the sum goes to the
       packer.

The bank's inputs and outputs are registered, with no logic on the macro side,
so the SRAM itself writes at j + 6. Each bank is single-ported, which gives
two rules:

- A bank that took an operation one or three cycles earlier takes no new one.
  Operations that alternate banks therefore run at one per cycle, and
  operations on one bank at one per two cycles.
- Forwarding is needed only at a distance of two. When the operation two
  cycles ahead wrote the same entry, its result is taken from the last-write
  registers in place of the stale read.

A row costs eight operations. In the worst case of one per two cycles, the
merge keeps up with the partitions when 8 / (1.25 ns x ``SLICE``) is at most
0.5 per ns, that is for K-slices of 13 beats or more. Below that the merge sets
the rate.

Rows are released in order. Every input queue keeps its partition's row order,
so each partial sum of row r is merged after the same partition's sum of row
r - 1, and row r's eighth arrival always follows row r - 1's.

The two banks hold 512 rows, which sets the window. The scheduler never sends
the command for row r + 512 before row r is released, so a row never lands on
an entry still in use.

SRAM content survives a reset and is unknown at power-up. After every core
reset and every abort the merge writes zero to all 256 entries of both banks at
once, which takes 256 cycles, and the scheduler starts nothing until the sweep
ends. Partial sums that arrive during the flush are dropped. No path depends on
the banks' initial content.

The packer holds 16 rows, the beat being packed and the beat held on the
port. The merge may still release rows that it selected up to six cycles
before it sees room fall, and room is itself one cycle old. The merge
therefore selects only while the packer holds at most 9 rows (7 free).

An abort discards the rows that the packer holds and has not yet offered. A
beat already offered on ``res_valid`` is not withdrawn. It stays, with its
data, until ``res_ready`` takes it, and it sets no DONE, because the abort
clears the packer's last-beat mark. The scheduler keeps the flush open until
that beat has gone. Only a core reset drops ``res_valid`` at once.

Scheduler and register file
~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 16 44 40

   * - State
     - Work
     - Next
   * - ``IDLE``
     - READY high while all channels are up
     - ``LOAD`` on an accepted START, ``FLUSH`` on a fall of ``stat_up``
   * - ``LOAD``
     - ``act_ready`` high until ``8 * SLICE`` beats are taken
     - ``STREAM``, or ``FLUSH`` on an abort
   * - ``STREAM``
     - commands within the credits and the window
     - ``DRAIN`` once all rows are sent, or ``FLUSH`` on an abort
   * - ``DRAIN``
     - waits for the last result beat to be taken
     - ``IDLE`` (DONE), or ``FLUSH`` on an abort or a fall of ``stat_up``
   * - ``FLUSH``
     - ``cmd_flush`` high, merge sweep
     - ``FLUSH_EXIT`` once all ``stat_idle`` are high, the sweep is done and
       no result beat is offered
   * - ``FLUSH_EXIT``
     - ``cmd_flush`` low
     - ``IDLE`` once all ``stat_idle`` are low, or ``FLUSH`` again if a
       channel fell during the flush

- A core reset puts the scheduler in ``FLUSH`` with ``cmd_flush`` high. An
  abort is an ABORT edge or a fall of any ``stat_up`` in ``LOAD``, ``STREAM``
  or ``DRAIN``. BUSY falls and FLUSH rises in the cycle it is taken, and a
  command decided in that cycle is not sent.
- READY is a flop, set when the next state is ``IDLE`` and all ``stat_up``
  are high.
- A channel reset with no job running runs a full flush and sets only its
  CH_RESET bit. A channel reset during a flush causes a second full flush.
- A START while READY is low is rejected and sets REJECTED. It is not
  remembered. A START in the cycle of a channel fall is rejected too. A last
  result beat taken in the cycle of a channel reset sets DONE, and a flush
  follows.
- ``JOB_BEATS`` adds ``8 * SLICE`` for each released row.
- The register file runs on ``cfg_clk`` and is wired to the scheduler
  directly, timed as a synchronous path both ways with no synchronizer. An
  AXI4-Lite write takes at least three ``cfg_clk`` cycles and a read two.
  The address is decoded on bits 11:2. CTRL acts only with ``wstrb[0]`` set,
  and an EVENTS clear is masked by the byte strobes.
- A ``cfg_clk`` register holds its value for two core cycles. The scheduler
  therefore acts on START, ABORT and an EVENTS clear by edge, once, in the
  first core cycle that shows them.
- The scheduler drives a level, ``core_up``, from a ``core_clk`` flop that is
  low while the core is in reset and rises in the first core cycle after the
  core's reset synchronizer releases. The register file reads it over the
  synchronous cfg path. While it is low, a write to CTRL or EVENTS is held,
  with no response and no effect. It acts once ``core_up`` is high, so
  a START written during a core reset is rejected in the flush that follows
  instead of being lost. Writes to other registers and all reads do not wait,
  but a write that arrives behind a held one waits for it.
- A one-cycle core pulse can fall between two ``cfg_clk`` edges, so every
  status bit, event and counter is a ``core_clk`` flop in the scheduler. The
  register file only reads them.
- An EVENTS write passes its mask to the scheduler, which clears only those
  bits. A set in the same core cycle as its clear wins.
- The scheduler copies ``ROWS``, ``SLICE`` and ``WBASE`` at START, so a cfg
  reset alone leaves a running job undisturbed.
- The paths to partitions 4 to 7 carry one retiming stage. Their command
  credit loop takes about 6 core cycles, against 4 for the near partitions.
  Four entries cover that for any K-slice of 2 beats or more. At a K-slice of
  1 the merge sets the rate anyway.
- The partial-sum credit loop is longer. The partition registers
  ``psum_credit`` and counts it a cycle later, and the read that the credit
  allows reaches ``psum_valid`` through the read decision, the macro read,
  the operand register and the four dot-product stages: 8 core edges after
  the credit is sampled at 32 lanes, 9 at 16. With the merge returning the
  credit from its gather stage, the loop takes about 11 core cycles for
  partitions 0 to 3 and 13 for partitions 4 to 7 at 32 lanes. Four entries
  cover rows of 3 core cycles or more, 4 for the far partitions. Below 13
  beats a row the merge sets the rate anyway, at eight operations a row, so
  nothing is lost at the top.

Latency
-------

The chain from the cycle in which a beat and every older beat have landed to
the beat's use in the dot product is at most three channel cycles and six core
cycles long:

.. list-table::
   :header-rows: 1
   :widths: 16 14 70

   * - Edge
     - Clock
     - Step
   * - E0
     - ``ch_clk``
     - port register takes the last of the beat and the beats older than it
   * - E1
     - ``ch_clk``
     - write pins loaded and valid flag set
   * - E2
     - ``ch_clk``
     - the head of the beat's parity passes its slot, and the macro writes
   * - E3
     - ``ch_clk``
     - the head passes the slot here when the older slot of the same parity
       landed last and was passed at E2
   * - 1 to 3
     - ``core_clk``
     - two synchronizer stages, and one more edge when the first stage
       samples in its setup window
   * - 4
     - ``core_clk``
     - read decision register
   * - 5
     - ``core_clk``
     - register-file read
   * - 6
     - ``core_clk``
     - operand register (the use)

That is 3 x 1.25 + 6 x 1.0 = 9.75 ns, within the 10 ns limit.

The limit is counted from ready(k), the channel cycle in which beat k and
every older beat of the partition have landed. Beats queued behind older ones
are used one per core cycle. The rule is

   use(k) <= max(ready(k) + 10 ns, use(k - 1) + 1 ns)

while the dot product is not held by the partial-sum credit.

The rule spans both clocks. The RTL checks each clock's half with assertions
that are active in all bench runs:

- On ``ch_clk`` a landed slot at either head is passed on the next edge, which
  holds the channel half to three cycles. A second check keeps every beat on
  the reorder write port flagged valid.
- On ``core_clk`` the reader does not stay idle while the synchronized head of
  the next slot's parity has passed it, unless the partial-sum credit or the
  beat spacing at ``LANES`` below 32 holds it.

The end-to-end rule is the testbench's to measure, from each beat's landing
in its channel model to its use.

Throughput
----------

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Quantity
     - Value
     - Derivation
   * - Partition capacity
     - 32 GB/s
     - one 32-byte beat per core cycle
   * - Channel rate
     - 25.6 GB/s
     - one 32-byte beat per 1.25 ns
   * - Block rate
     - 204.8 GB/s
     - 8 x 25.6 GB/s
   * - Workload target
     - 194.56 GB/s
     - 95% of 204.8 GB/s
   * - Channel at ``LANES`` = 16
     - 16 GB/s
     - one beat per two core cycles

Each partition retires a beat per core cycle, more than its channel delivers,
so the channels set the block's rate for every K-slice of 13 beats or more.

The workload run has one channel at 120 ns latency and the others at 80 ns,
with a reorder spread of 16. Its figure counts weight bytes from the first
response beat landing to the last. Because the slow channel's last beat lands
40 ns after the others', a run of n beats per channel gives at best
204.8 x 1.25n / (1.25n + 40) GB/s. Reaching 194.56 GB/s needs n of at least
608 with no other loss, so the workload must carry at least 1,024 beats per
channel. Its job has 128 rows of 16 beats (2,048 beats per channel), for
which the bound is 201.6 GB/s. The RTL reached 201.1 GB/s (R4).

Flush and reset
---------------

An abort ends a job early. It is one flush of the whole job loop, not a
reset, and it starts on ``CTRL.ABORT`` while BUSY is high, on a core reset and
on any channel's reset. A channel reset flushes even with no job running,
because that partition's core side must return to slot zero with its channel
side. The events set in each case are given in the interface specification.

Handshake
~~~~~~~~~

Inside a partition the core side passes the flush to the channel side as a
request level, and the channel side answers with a report level. Both are
single bits through two-flop synchronizers, and together they form a strict
four-phase handshake.

.. list-table::
   :header-rows: 1
   :widths: 12 14 74

   * - Side
     - State
     - Work
   * - core
     - run
     - takes commands and allocates. Goes to flush when ``cmd_flush`` is high
       or ``stat_up`` is low.
   * - core
     - flush
     - command queue, burst, accumulator and partial-sum port cleared, no
       allocation, commands dropped without a credit. The request rises only
       while the report is low. The flush completes when the request, the
       report and ``stat_up`` are all high, and the allocation, read and FIFO
       write pointers and the credit clear on that edge.
   * - core
     - settle, idle
     - one cycle to recheck ``stat_up``, then ``stat_idle`` rises while
       ``cmd_flush`` is high
   * - core
     - resume
     - entered when ``cmd_flush`` falls, and the request falls with it. Goes
       to run once the report has fallen with ``stat_up`` high, and
       ``stat_idle`` falls in that cycle.
   * - channel
     - hold
     - after a reset. The request port stays quiet until the first flush.
   * - channel
     - run
     - pops the FIFO, moves the heads and writes landing beats
   * - channel
     - drain
     - entered on a high request. No pops, the heads stop, and landing beats
       are dropped (issued flag cleared, outstanding count lowered).
   * - channel
     - clear
     - entered at zero outstanding with no request shown on the port. The FIFO
       read pointer, both heads and the flags clear.
   * - channel
     - done
     - the report rises one channel cycle after the clear. A low request
       returns the channel side to run and drops the report.

A fall of ``stat_up`` puts the core side in flush from any state, in the cycle
it is seen. These rules keep the two sides in step:

- The crossing pointers change to zero only inside the handshake, never by a
  reset.
- Each side clears its pointers before the edge that tells the other side.
  The report rises one channel cycle after the heads and read pointer clear,
  and the request falls two core edges after the write pointer clears at the
  earliest. Each clear is then seen before the edge that follows it.
- The request rises only while the report is low, so a report left high by
  the last flush is never taken as the end of a new one. The top keeps the
  same rule with ``cmd_flush`` and ``stat_idle``. Its other rules are in the
  interface specification (section Partition ports).

Order of events
~~~~~~~~~~~~~~~

1. The scheduler takes the abort, clears its per-partition credits and
   raises ``cmd_flush`` to all partitions. The merge clears its input queues
   and starts the zero sweep, and the packer discards the rows it has not
   offered.
2. Each partition's core side enters flush, clears its command queue, burst,
   accumulator and partial-sum port, and raises the request once the report
   is low.
3. The channel side drains. A request already shown on the port stays until
   the controller accepts it.
4. At zero outstanding the channel side clears its FIFO read pointer, heads
   and flags, and raises the report.
5. The core side clears its allocation, read and FIFO write pointers and the
   credit, and raises ``stat_idle``.
6. When all ``stat_idle`` are high, the sweep is done and any offered result
   beat has been taken, the scheduler drops ``cmd_flush``.
7. Each core side drops its request, the channel side returns to run and drops
   the report, and the core side returns to run. ``stat_idle`` falls.
8. When all ``stat_idle`` are low the scheduler returns to ``IDLE``, and
   READY rises if all channels are up.

With every channel up, an abort lasts the longest of the 256-cycle sweep, the
slowest outstanding response and the wait for ``res_ready`` to take an offered
result beat, plus the handshakes that follow it, whose bound in core cycles
the interface specification gives (section Aborts and resets).

Resets
~~~~~~

The channel side is reset only by ``ch_rst_n``, which also resets the
channel's controller, so no answer to an older request arrives after it. A
core reset leaves the channel side running, and it drops the beats still due
in the flush that follows.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - Core reset
     - Channel reset
   * - Core state
     - to flush
     - kept, goes to flush on ``stat_up`` low
   * - Command queue, burst, accumulator, partial-sum port
     - cleared
     - kept, cleared by the flush
   * - Allocation and read pointers, FIFO write pointer and entries
     - kept
     - kept
   * - Flush request
     - kept
     - cleared while ``stat_up`` is low
   * - Channel state
     - kept
     - to hold
   * - Heads, FIFO read pointer
     - kept
     - kept
   * - Issued and valid flags, outstanding count, report
     - kept
     - cleared

- ``cmd_flush`` resets high and each core side resets into flush, so both
  ends of the handshake start the flush together, although the top and each
  partition release the core reset in synchronizers of their own.
- ``ch_clk`` may stop at any time while ``ch_rst_n`` is low. The channel
  reset synchronizer asserts asynchronously and drives ``stat_up`` through a
  synchronizer on ``core_clk``. ``stat_up`` therefore falls within three core
  cycles even with ``ch_clk`` stopped.
- After its synchronizer releases, the channel side stays in reset for 8 more
  ``ch_clk`` cycles, and ``stat_up`` rises within three core cycles after
  that. The core side must see ``stat_up`` low and its dropped request must
  reach the channel side first. That takes at most four core cycles to see
  ``stat_up`` low and drop the request, and three channel cycles to cross,
  7.75 ns from the fall of ``ch_rst_n``. The channel side leaves reset no
  sooner than 2 + 8 channel cycles (12.5 ns) after the pin rises, however
  short the pulse.
- Until ``stat_up`` rises the flush cannot end and READY stays low.

The outcome of each reset alone, as seen at the ports, is the table in the
interface specification (section Aborts and resets).

Size
----

.. list-table::
   :header-rows: 1
   :widths: 22 18 16 22 22

   * - Macro
     - Size (um)
     - Area (um2)
     - Per partition
     - At the top
   * - fakeregfile_128x64
     - 8.36 x 33.6
     - 280.9
     - 4
     -
   * - fakeram7_64x256
     - 33.25 x 46.8
     - 1,556.1
     - 1
     -
   * - fakeram7_256x34
     - 8.93 x 42.0
     - 375.1
     -
     - 2

The macros take 2,680 um2 in each partition and 750 um2 at the top. The cell
counts are given under Levels and Dot product.

Floorplan
---------

Partition outline
~~~~~~~~~~~~~~~~~

The outline is fixed at RTL freeze and never grows, so the partition is sized
for its routed area, not its synthesized one. We sized it from the first
synthesis (R1):

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Step
     - Area (um2)
   * - Standard cells after synthesis at ``LANES`` = 32
     - 1,813
   * - Routed cells, 25% more for scan (13%), placement repair (3%), the
       clock tree and hold buffers (about 9%)
     - 2,270
   * - Macros (4 x 280.9 + 1,556.1)
     - 2,680
   * - Taps
     - 64
   * - Total
     - 5,014
   * - Core at 54% utilization
     - 9,280

The hold buffers are a large part of the growth: about five for each of the
144 non-clock inputs of the four register files, 2,880 in all.

A core of 306 rows by 2,070 sites (111.78 x 82.62 um, 9,235 um2) puts that
estimate at 54.3%, and with a 1.08 um margin on each side the partition is
113.94 x 84.78 um. Placement measured 52.4% before the clock tree and hold
buffers (R5). The outline is flatter than the first estimate of 126 x 92 um,
because the activation SRAM stands beside the register files, not above them.

As routed and signed off (R10, unchanged in R12 and R14), the partition holds 16,292
cells and 2,680 um2 of macros, and sign-off measures 54.5% utilization, so
the estimate held to within a point. The outline is frozen at 113.94 x 84.78 um (9,660 um2),
and with it the die below, 992.088 x 258.12 um (256,078 um2 for the L's
bounding box). Both figures are sign-off goals on ``die_area_um2``, and the
layout flows take no other outline. The RTL is frozen with them; each later
change names the report, review case or failing test that asked for it.

Die
~~~

The long leg holds 4 um of rows below the partitions, the partitions and a
40 um strip above them. The eight partitions stand in one row with 10 um
plain channels and 5 um at each end. Snapped to the site (0.054 um) and row
(0.27 um) grid this gives, as built (R5):

- partition pitch 113.94 + 10.044 = 123.984 um, with 5.184 um at the west end
  and 5.076 um at the east
- die width 8 x 113.94 + 7 x 10.044 + 5.184 + 5.076 = 992.088 um
- long leg 4.05 + 84.78 + 40.23 = 129.06 um tall, and the die twice that,
  258.12 um

The bounding box is 3.84:1, close to the 4:1 asked for. The notch is the
north-east three quarters of the width and half of the height, and the die is
drawn as an L-shaped polygon.

.. list-table::
   :header-rows: 1
   :widths: 18 26 20 36

   * - Region
     - x (um)
     - y (um)
     - Contents
   * - Long leg
     - 0 to 992.088
     - 0 to 129.06
     - partitions (y 4.05 to 88.83), top strip (y 88.83 to 129.06)
   * - Partition N
     - 5.184 + 123.984N to 119.124 + 123.984N
     - 4.05 to 88.83
     - ``u_chanN``
   * - Short leg
     - 0 to 248.022
     - 129.06 to 258.12
     - merge, scheduler, activation distributor and result packer at its east
       side, merge banks
   * - Notch
     - 248.022 to 992.088
     - 129.06 to 258.12
     - kept for the network router: no cells, wires or pins

The two merge banks stand in one column 30 um west of the notch, mirrored so
that their pins face east toward the merge pipeline and the stream registers.
Each has a 2 um halo and a 5 um soft blockage beside its pins for about five
hold buffers an input.

Pins
~~~~

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Edge
     - Pins
   * - Top, south edge under partition N (M5)
     - ``pcN_rsp_*``, ``pcN_req_*``, ``ch_clkN``, ``ch_rst_nN`` (303 pins),
       each below the partition pin that it feeds, with ``ch_clkN``'s scan mux
       beside its pin
   * - Top, west edge of the notch (x 248.022, M4)
     - ``act_*`` on the lower half, next to the strip, and ``res_*`` on the
       upper half, next to the merge banks (516 pins)
   * - Top, north edge of the long leg (y 129.06, M5)
     - ``axil_*`` (106 pins) running east from the notch corner, scan ports
       (38) above the scan pins of their partitions, ``core_clk``,
       ``cfg_clk``, ``scan_clk``, ``core_rst_n``, ``cfg_rst_n``
   * - Partition, south edge
     - ``req_*`` at the west end, ``rsp_data[127:0]``, ``ch_clk`` and
       ``ch_rst_n``, ``rsp_data[255:128]``, then ``rsp_valid``, ``rsp_tag``
       and chain 0 scan ports (305 pins)
   * - Partition, north edge
     - ``cmd_*``, ``psum_*`` and ``stat_*`` at the west end, scan ports of
       chain 1, ``actw_valid``, ``actw_addr`` and ``actw_data[127:0]``,
       ``core_clk`` and ``core_rst_n``, ``actw_data[255:128]`` (343 pins)

- Channel N's pins stand directly below partition N, PC0 to PC7 from west to
  east in the controllers' order.
- Each half of ``rsp_data`` lies under its pair of register files, with the
  channel clock and reset between the halves.
- ``core_clk`` (x 488.268 um) and ``cfg_clk`` (x 490.236 um) stand midway
  between the core clock pins of PC0 (x 55.3 um) and PC7 (x 923.2 um). The
  farthest partition clock pin is then about 435 um along the strip and 40 um
  down, about 475 um from the root. Their scan muxes stand under the strip's
  top edge beside them.

Inside the partition
~~~~~~~~~~~~~~~~~~~~

- Channel-clock logic stands in a 9 um band along the south edge, next to the
  channel pins.
- The four reorder register files stand in a row at y 10.8 um, above the
  band, in the order RF0 (mirrored), an 11 um channel, RF1, RF2 (mirrored),
  an 11 um channel, RF3. Their pins are all on the west edge, so each pair's
  pin edges face their common channel. That channel holds the pair's hold
  buffers (2 x 144 x 5 = 1,440 of about 0.073 um2, about 105 um2), which fill
  its 11 x 33.6 um to about 28%.
- The activation SRAM stands in the north-east corner, unmirrored, with its
  west pin edge facing the dot product in the middle.
- Core-side logic stands along the north edge, next to the core-side pins.
- Macros are placed on a grid of 0.432 um by 2.16 um (8 sites by 8 rows).

Top strip
~~~~~~~~~

The 40.23 um strip carries the east-west buses on M4 and M6, their retiming
stages and the core clock trunk. Its busiest point is just east of the short
leg, where the buses of partitions 2 to 7 pass:

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Wires
     - Count
   * - ``cmd_*`` (38), ``psum_*`` (34), ``stat_*`` (2) and ``actw_valid`` (1),
       for six partitions
     - 450
   * - activation bus (``actw_addr``, ``actw_data``)
     - 262
   * - scan chains, two in and two out for six partitions
     - 24
   * - ``scan_en``, ``scan_mode``, ``core_rst_n``
     - 3
   * - Total
     - 739

Across 40.23 um, M4 (0.048 um pitch) and M6 (0.064 um pitch) give 838 + 628 =
1,466 horizontal tracks, so the busiest point uses about half of them.

Paths from the short leg to partitions 0 to 3 stay under about 400 um. The
north-edge pins of partitions 4 to 7 lie up to about 740 um east of the notch
corner. Those paths get one retiming stage in the strip, and the credits
absorb the added latency. Each far partition has a stage of its own, placed
in the rows just above its core-side pins, so the run along the strip has a
whole core cycle and the stage reaches the partition's pins in a short hop.
A single shared stage beside the scheduler left about 500 um of strip
between its registers and the pins of partition 7, where flat timing missed
setup by 6.9 ps (R10).

Layers and power
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 16 18 66

   * - Level
     - Signal layers
     - Power
   * - Partition
     - M1 to M6
     - rails on M1 and M2, straps on M5 and M6 over cells and SRAMs, extra M5
       straps over each macro, supply pins on the M6 straps
   * - Top
     - M1 to M7
     - rails on M1 and M2, M5 straps at a 5.4 um pitch, M6 straps at
       10.8 um, M7 straps (0.544 um wide at 10.8 um) onto the partitions' M6
       pins, and an M8/M9 mesh (1.6 um wide at 8 um for each rail) fed from a
       bump array. The M9 straps are the block's supply pins.

- A macro's supply pins are M4 bars across its width. The extra M5 straps, at
  twice the core pitch, tie the bars to the M6 straps. The merge banks are
  narrower than the top's M5 pitch and get M5 straps of their own.
- M6 to M7 vias get a cut pitch of 0.34 by 0.08 um and M8 to M9 vias one of
  0.114 um, because vias packed closer than the DRC deck's V6 spacing are
  caught only by the sign-off DRC.
- Bumps sit on a 40 um checkerboard with 16 um pads, VDD and VSS
  alternating, 93 of them inside the die. Each is given to the analysis as
  three source points along each M9 strap of its rail under its pad.

Each rail has one bump per 3,200 um2, about 14 mA at the partitions' 3 W/mm2
and 0.7 V. With straps at an 8 um pitch a 16 um pad always covers two straps
of its own rail. M9 at 0.4 ohm per square makes the mesh about 2 ohm per
square for each rail, so a bump fed over its pad drops about
14 mA x 2 / 2 pi x ln(57 / 16) = 6 mV, or 0.8%, before the vias and M7.
Here 57 um is the spacing of a rail's bumps on the checkerboard.

The static IR drop limit is 3% per rail. Because the drops of the two levels
add, it is split as 0.5% for the partition, whose own drop is small, and 2.5%
for the top, whose grid carries the whole block's current from the bumps. The
IR analysis takes these macro powers: 2.0 mW per fakeregfile_128x64, 3.5 mW
per fakeram7_64x256 and 1.2 mW per fakeram7_256x34.

After placement the top reads 1.40% on VDD and 1.37% on VSS against its 2.5%
(R5). That figure is an estimate, with each partition taken as 35 mW (3 W/mm2
over the first planned 126 x 92 um) and no routed grid.

Timing budgets
--------------

Port budgets are counted from the mean clock arrival at the port registers.
Minimum delays are 0 ps. Every port, clocks included, is driven by a
BUFx4_ASAP7_75t_L and loaded with 4 fF.

.. list-table::
   :header-rows: 1
   :widths: 28 12 12 12 36

   * - Interface
     - Clock
     - Input (ps)
     - Output (ps)
     - Left inside (ps)
   * - Response ``pcN_rsp_*``
     - ``ch_clkN``
     - 560
     -
     - 1,250 - 560 - 40 = 650
   * - Request ``pcN_req_*``
     - ``ch_clkN``
     - 560 (``req_ready``)
     - 550
     - 650 in, 1,250 - 550 - 40 = 660 out
   * - Streams ``act_*``, ``res_*``
     - ``core_clk``
     - 500
     - 500
     - 1,000 - 500 - 30 = 470
   * - AXI4-Lite ``axil_*``
     - ``cfg_clk``
     - 800
     - 800
     - 2,000 - 800 - 60 = 1,140
   * - Partition core side
     - ``core_clk``
     - 450
     - 450
     - 1,000 - 450 - 30 = 520
   * - Scan ports, ``shift`` mode (40% of the period)
     - ``scan_clk``
     - 4,000
     - 4,000
     - 10,000 - 4,000 - 60 = 5,940

- A path from a top register to a partition's core-side register is one core
  cycle, 1,000 - 30 = 970 ps. The top needs about 60 ps of clock-to-output,
  330 ps for at most about 400 um of buffered strip wire before a retiming
  stage, and 30 ps of skew between the two trees, so it keeps 450 ps and the
  partition gets 520 ps from its north-edge pin to its port register.
- ``req_ready`` and ``res_ready`` act in the cycle they are sampled, because a
  valid/ready sender must not advance on a stale ready. ``req_ready`` drives
  the request output register's enable and the FIFO pop directly, a
  650 ps path.
- Each Gray pointer bit, each single-bit synchronizer input and each
  asynchronous reset into its synchronizer has a maximum delay of 800 ps from
  its source register to the first synchronizer stage, with clock latency
  ignored and no hold check. The bits of a Gray pointer are held within 100 ps
  of each other. Both limits hold at SS and FF, for all four pointers of each
  partition, both heads included.

.. list-table::
   :header-rows: 1
   :widths: 20 30 20 30

   * - Clock
     - Insertion delay
     - Skew
     - Scope
   * - ``core_clk``
     - 600 ps (300 top trunk, 300 partition)
     - 100 ps
     - across both levels
   * - ``cfg_clk``
     - as ``core_clk``
     - 100 ps against ``core_clk``
     - top
   * - ``ch_clkN``
     - 350 ps
     - 80 ps
     - within each partition

The core clock trunk runs on M6 and M7 with the clock wire's own RC setting.
It reaches every partition's clock pin within about 475 um of the root, which
the 300 ps trunk budget covers. ``ch_clkN`` enters its partition a few microns
from its pin, through its scan mux.

SLVT cells are held to 32% of the cells at each level. LVT is unrestricted.

Channel reference
~~~~~~~~~~~~~~~~~

The channel ports (``pcN_rsp_*``, ``pcN_req_ready``, ``pcN_req_*``, and
in both modes the ports of partition ``N``'s channel-side scan chain,
``scan_in[2N]`` and ``scan_out[2N]``) meet only registers inside partition
``N``; the top has none on ``ch_clkN``. Two reference points are equally
valid for their budgets, and the budgets hold against both:

- the one that sign-off reads at the top, where the partition is a timing
  model whose arcs already carry the partition's own clock insertion. In
  ``func`` mode it takes the written value against the ``-reference_pin``,
  the partition's clock pin; in ``shift`` mode it counts every port from the
  mean ``scan_clk`` arrival at the top's own registers;
- the one that flat timing reads, the mean arrival of the clock at
  partition ``N``'s channel registers.

Call the earlier of the two E and the later L, at each corner. Each check
counts from the one that is pessimistic for it, and the values stay those of
the Timing budgets table:

.. code-block:: text

   input maximum    B_in  after L      (data arrives latest)
   input minimum    0     after E      (data changes earliest)
   output maximum   B_out before the next edge of E   (least time outside)
   output minimum   0     after L      (data must hold longest)

with B_in = 560 ps and B_out = 550 ps in ``func`` mode (500 ps each way on
the scan ports, which carry no traffic there) and 4,000 ps each way in
``shift`` mode. A budget written this way meets the specified value against
either reference: an input maximum counted from L is at least B_in after E,
and an input minimum counted from E is at most 0 after L, and the same holds
for the outputs. Sign-off's port-budget check asks exactly this (a minimum at
most, a maximum at least the specified value).

How the top finds the two points. Every value is written against one pin,
``-reference_pin u_chanN/ch_clk``, which follows the pin arrival P at every
corner, and the offsets past P are measured when the constraints are read:

- the partition's channel registers lie at P + A, where A is the partition's
  own mean arrival past its ``ch_clk`` pin. A comes from the partition's
  build, not from a typed number: the session that writes each corner's
  timing view also writes the helper's mean arrival past each clock pin
  beside it (``wfe_chan_SS.arrivals`` and so on), and the top's constraints
  read the file beside whichever partition view the session has loaded;
- in ``func`` mode sign-off's point is P itself, so E = P and L = P + A:
  the inputs get 560 + A ps and 0 ps, the outputs 550 ps and -A ps;
- in ``shift`` mode sign-off's point is S, the helper's mean ``scan_clk``
  arrival at the top's own registers, and the constraints measure S - P as
  they are read, with the arrivals taken as the helper takes them (midway
  between early and late). The flow therefore reads the constraints with the
  tree built only once the wires are estimated or extracted. Since the delay
  chains bring each channel pin to the core pin's arrival, S lies later than
  P + A (R17, over the eight channels: by 19.1 to 37.2 ps at SS and 14.9 to
  32.4 ps at FF), so E = P + A and L = S.

Sign-off times one corner in each session, and the flow times each mode at
each corner as a mode of its own (``func_slow``, ``func_fast``,
``shift_slow``, ``shift_fast``), so every check gets its own corner's
values. A session that loads several partition views into one mode takes
the earliest A for E and the latest for L. Before the tree, with ideal
clocks, the budgets count from the clock edge, as the helper does.

Flat timing reads both netlists and measures both points itself: P at the
output of the buffer that drives the partition pin (the pin's own wire leaves
it a few ps ahead of the pin, which is the pessimistic side for the checks
that count from E), the partition's channel registers as the helper's mean
over the registers that the partition pin's clock tree reaches, and in
``shift`` mode S as the helper's mean over the top's own registers.

What the rule costs. In ``func`` mode the input minimums now count from the
pin edge, as in release 1.0, so every response input needs the partition's
own insertion, A = 53.3 ps at FF, of delay at the top before it meets hold;
release 1.1 had counted them from the registers and needed none there. The
request outputs lose A = 86.5 ps of their 660 ps at SS, of which they had
over 300 ps to spare. In ``shift`` mode the input minimums stay where 1.1
had them (E = P + A), and the output minimums move 19 to 37 ps later at SS.

The pin of a partition sits at the end of a long ``scan_clk`` path: the scan
tree, the delay chain that brings the channel pin to the core pin in this
mode, the scan mux and the pin driver, about 400 ps at FF. The 5% derates
put its early and late arrivals some 50 ps apart, and the timer gives no
common-path credit between a reference pin and the clock of the register
that captures, so a response input with its minimum counted from P + A meets
hold at FF in ``shift`` mode only with some 25 ps more than its wire and port
buffer. The functional minimum at FF (A = 53.3 ps past a pin whose early and
late arrivals lie a few ps apart) now asks for more than that, so the
response inputs' hold cells are set by ``func`` mode at FF.

``check-flat`` compares the forms on every layout it times, in both modes:
for each channel, the flat mean at the partition's channel registers against
the top's estimate P + A, which must lie within 10 ps, and it prints E and L
as the top takes them beside sign-off's point and the flat mean. On the R13
and R14 layouts the flat mean and P + A differed by 5.2 ps at SS (156.9 ps
flat, 65.2 + 86.5 ps at the top) and 2.6 ps at FF (91.9 ps flat, 36.0 +
53.3 ps), the same for all eight channels; on R18's, by 5.1 to 5.2 ps at SS
and 2.6 to 2.7 ps at FF, in both modes. The partition's figure is taken
with a sharp clock edge at its pin, while the top's driver gives the pin a
slew of about 20 ps, which delays the partition's first clock buffer a
little. Its bad case gives the partition's arrival as zero, that is the pin
edge alone as release 1.0 counted every channel budget, and must fail on
all eight channels.

Test
----

- There are 18 scan chains, each within one clock domain: one on ``ch_clk``
  and one on ``core_clk`` in each partition, and one on ``core_clk`` and one
  on ``cfg_clk`` at the top. The interface specification numbers them.
- No chain ends on a synchronizer's first stage, so that stage never drives a
  scan output.
- Each functional clock (``core_clk``, ``cfg_clk``, ``ch_clk0`` to
  ``ch_clk7``) passes a scan clock mux at the top next to its pin. In
  ``shift`` mode every register runs on ``scan_clk``. The partitions see only
  ``core_clk`` and ``ch_clk``.
- ASAP7 has no scan flop with an asynchronous reset, so logic flops use
  synchronous resets from the synchronized reset, and the reset synchronizers
  stay out of the chains. Each reset input has its own two-flop synchronizer,
  asserted asynchronously, inside the level that uses it. ``scan_mode`` holds
  every synchronized reset inactive in ``shift`` mode.
- Clock gates, synchronizers and SRAMs sit behind wrapper modules. A clock
  gate's test enable is ``scan_mode``.

Verification
------------

We write the specification and a reference model before the RTL, and the
testbench from the specification.

- The Python reference model computes the GEMV, the split-K partial sums, the
  merge and the result packing, and writes the expected data under
  ``tests/cases``.
- Two Murphi models of the reorder protocol and the merge run with
  ``make model``, outside CI (see Protocol models).
- The testbench ``wfe_tb`` has eight channel models with their own latency,
  a reorder spread of up to 16 beats and at most one beat per channel cycle.
  Its runs are listed below. All eleven passed on the RTL with the paired head
  (R4), before the checks for the cases of the second review (see Design
  review) were added to them.
- The sign-off command checks the bench on RTL and netlists, coverage,
  mutants, equivalence, crossings, timing at both corners, the layout, IR drop,
  DRC, LVS and the workload's figure.
- Our own scripts cover the targets that the sign-off command does not
  measure (second table below). The floorplan rule check runs in CI on the
  placed partition, and CI also runs it on a bad case under ``tests/cases``,
  where it must fail.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Bench run
     - Checks
   * - ``workload``
     - one channel at 120 ns, the others at 80 ns, spread 16, a K-slice of 16
       beats or more and at least 1,024 beats per channel. Prints
       ``FIGURE weight_gbps``, which must reach 194.56. Every partition gives a
       non-zero partial sum with a signature of its own in every row, and no
       result beat leaves before every beat of its rows was delivered.
   * - ``reset_core``
     - core reset alone in mid-traffic with requests outstanding on every
       channel, an access in the first cycle after it, a START and an EVENTS
       clear written during the reset, then a full job
   * - ``reset_cfg``
     - cfg reset alone mid-job. The job completes, and an AXI4-Lite access in
       the first cycle after the reset is served.
   * - ``reset_channel``
     - one channel's reset alone mid-job with its command queue full, ABORTED
       and CH_RESET, a response in the first cycle after it, then a full job
   * - ``clock_stop``
     - one ``ch_clk`` stopped while its reset is low, then a full job
   * - ``abort``
     - software abort mid-job, also with a request shown and not yet taken
       and with a result beat offered and not yet taken, then a full job with
       no stale merge counts or packer rows
   * - ``handshake``
     - random ``pcN_req_ready`` and ``res_ready`` that fall in the cycle valid
       rises, and an offered result beat held through an abort
   * - ``window``
     - ``res_ready`` held low. Rows requested never run ahead of rows returned
       by more than the window and the result path's buffer.
   * - ``slices``
     - K-slices of 1 and 64 beats, with bursts ending on even and odd slots,
       and jobs back to back, so each activation load follows the previous
       job's last beats
   * - ``status``
     - jobs ending on both core-edge phases against ``cfg_clk``, status
       polling, and an EVENTS clear in the cycle a bit is set
   * - ``registers``
     - ID, reads and writes, byte strobes, unmapped addresses, REJECTED on a
       bad START and on a START during the bank sweep

Two more sets of runs go with it, in CI:

- ``wfe_row_short_tb`` (``make bench-row-short``, and an extra bench of the
  top's sign-off) stops a job by an abort and then by a core reset while one
  channel holds every beat back, so that the first rows each wait for their
  eighth partial sum. The next job's first result beat must hold its own
  rows alone. The main bench's runs stop jobs only after their first rows
  are complete.
- ``make bench-lanes16`` runs the main bench with the partitions at
  LANES = 16, the bottom of the accepted range, where the dot product takes
  each beat in two core cycles. It runs every run but the workload, whose
  target of 194.56 GB/s is that of 32 lanes, above the 128 GB/s that 16
  lanes can take.

.. list-table::
   :header-rows: 1
   :widths: 36 30 34

   * - Target
     - Limit
     - Measured on
   * - ``core_clk`` insertion and skew
     - 600 ps, 100 ps across both levels
     - routed hierarchy
   * - ``cfg_clk`` skew against ``core_clk``
     - 100 ps
     - routed top
   * - ``ch_clk`` insertion and skew
     - 350 ps, 80 ps in each partition
     - routed partition
   * - Gray pointer delay and bit-to-bit skew, all 32 pointers
     - 800 ps, 100 ps, at SS and FF
     - routed hierarchy
   * - SLVT share
     - 32% of cells
     - final netlist of each level
   * - Utilization, keep-outs, pin sides, macro orientation, chains, routing
       layers
     - as in Floorplan and Test
     - placed partition in CI, placed top outside it
   * - Scan shift
     - every one of the 18 chains
     - final netlists, in the simulator
   * - Reset
     - no control output unknown after reset, four-state
     - RTL, in the simulator
   * - Flat timing
     - setup and hold across both levels
     - routed hierarchy

Protocol models
~~~~~~~~~~~~~~~

We model-checked the reorder protocol, with its flush and reset handshake,
and the merge pipeline. The partition's handshake was brought in line with the
reorder model, and the merge RTL was written after its model. Both models run
at the smallest size at which requests collide, with idle fields undefined,
and ``make model`` fails a model that runs past five minutes. The figures are
with four threads. The reorder rows are from M2, with the two heads, and the
merge row from M1.

.. list-table::
   :header-rows: 1
   :widths: 16 44 22 18

   * - Model
     - Size
     - States (rules fired)
     - Time
   * - reorder
     - 4 slots (2 of each parity), FIFO of 2, jobs of 2 commands of 1 to 3
       beats, each request tagged with its age in flushes up to 3
     - 27,352,712 (130,624,513)
     - 99 s, 1.7 GB
   * - reorder, reduced
     - 1 command, 2 flush ages, with a check that jobs complete (outside
       ``make model``)
     - 596,288
     - 10 s
   * - merge
     - 3 partitions, queues of 2, 2 banks of 2 entries, jobs of 6 rows,
       window of 4
     - 28,278 (270,084)
     - under 1 s

The reorder model holds the request generator (slots in order, bursts that
end on either parity, credit), the request FIFO, a controller that answers
accepted requests in any order, the response capture with its issued and valid
flags and outstanding count, the even and odd heads with their crossings, the
reader, and the flush and reset handshake with core and channel resets at any
time. The first synchronizer stage of each head is modelled, and a head steps
only after that stage has sampled its last step, which stands for the core
clock being faster than the channel clock. Every other synchronized copy may
lag its source by any number of steps. It checks:

- ownership: no slot allocated twice while live, no tag issued twice, no slot
  filled twice and no beat for a tag that is not issued
- data: a beat read belongs to the request and the flush age of its
  slot
- order: beats are read in address order
- pointers: no copy of a pointer is used while the pointer is being cleared,
  no head runs ahead of the allocation of its parity, each copy of a head
  shows a value the head has had, a head moves at most one step between
  samples, and no slot is read before the head of its parity has passed it
- a drained job leaves the flags, pointers and controller entries clean, and
  the credit does not go negative

The merge model runs the pipeline cycle by cycle, with banks by parity,
forwarding, the window and the zero sweep from unknown SRAM content. It checks
each released sum against its partial sums, release only after all arrivals,
release in row order, that no partial sum is added to another row's entry,
that no bank is read and written in one cycle, that no stale entry is left at
a job's start, and the window.

Both models check for deadlock with the verifier's stuttering detection. A
calm flag in each ends the injection of resets and aborts, after which each
job must drain. The reduced reorder model also checks that jobs complete.
Each check was seen to fail on a planted fault. In M2 these were a head that
passes two slots in one step, a reader that uses the other parity's head, a
flush that clears one head, a head that passes a slot with no flag, a report
that ignores one head's clear, a flush that does not wait for the drain, a
controller whose requests keep their age over a flush, reads during a flush,
and an even head that waits for its odd neighbour (deadlock, and in the
reduced model jobs that never complete). In M1 the merge model failed on no
forwarding, no zero sweep and a release one arrival early.

The writers had to decide what the first specification left open:

- the four-phase flush handshake, its states and the order of its pointer
  clears (Flush and reset)
- that the crossing pointers change to zero only inside the handshake, and
  what each reset keeps
- that the core side drops commands outside its run state, and the top sends
  them only while ``cmd_flush`` is low
- for the merge, a read in one cycle and the add, count and write in the next.
  An operation on the other bank proceeds, one on the same entry takes the
  forwarded word, and one on another entry of the same bank waits a cycle. A
  release writes zero, row r is sent only while r is below the released rows
  plus the entries, and the sweep runs after each reset and abort with the
  partial sums that arrive during it dropped.

The reorder choices are all in the RTL. The merge RTL keeps the merge rules
but has a longer pipeline (see below). The reorder model also lets the channel
side leave reset only after the core side has seen ``stat_up`` fall and its
dropped request has reached the channel side. It leaves the length of that
wait open, and the RTL meets it with the eight-cycle reset stretch (see
Resets).

What the models leave out:

- The reorder model has no beat data (an address and a flush age stand for
  it), no ready timing on the request port and no latency, and it holds
  credits for one command only. The latency is left to the RTL assertions and
  the bench.
- The merge model has 3 partitions, 2 entries a bank and sums modulo 8, and no
  packer, arbiter fairness, retiming or sweep length.
- The merge model's pipeline is the one first specified, with the write one
  cycle after the read. The built merge reads at j + 2 and writes back from
  j + 4. Its forwarding at a distance of two and its bank rule of one or three
  cycles are therefore covered by the bench alone.

The reorder model failed seven times before the handshake held. Each
counterexample led to a rule above and is a scenario in the bench:

.. list-table::
   :header-rows: 1
   :widths: 32 36 32

   * - Counterexample
     - Fix
     - Bench scenario (run)
   * - A channel reset just after the channel side reported its flush done
       left it waiting for a flush that never came.
     - The core side finishes a flush only while ``stat_up`` is high.
     - channel 3 reset around partition 3's report in an abort flush, then a
       job (``abort``)
   * - The same deadlock with a short channel reset.
     - The channel side leaves reset only after the core side has seen
       ``stat_up`` low (the reset stretch).
     - shortest legal ``ch_rst_n3`` pulse mid-job, with ``ch_clk3`` running
       and stopped, then an abort and a job (``clock_stop``)
   * - A channel reset in the resume phase let the core side use a FIFO write
       pointer that was being cleared.
     - The core side leaves resume only while ``stat_up`` is high.
     - channel 3 reset in the first cycles after ``cmd_flush`` falls at the
       end of an abort (``abort``)
   * - The core side saw ``stat_up`` low but did not act before it rose.
     - A fall of ``stat_up`` puts the core side in flush in the cycle it is
       seen, drops the request and aborts the job at the top.
     - channel 3 reset around partition 3's report in a core reset flush
       (``reset_core``)
   * - The read pointer was cleared under a running core side.
     - Strict four-phase handshake. The core side enters flush on
       ``cmd_flush`` from run only, the request rises only after the report
       is low, and a core reset does not force the request high.
     - core reset in the first cycles after ``cmd_flush`` falls at the end of
       an abort (``reset_core``)
   * - The top raised ``cmd_flush`` again while ``stat_idle`` was still high
       and took it as the end of the new flush.
     - ``cmd_flush`` rises only while ``stat_idle`` is low.
     - two aborts back to back, then a job (``abort``)
   * - A command outlived a channel reset into the next job, because the top
       learns of the reset later than the partition.
     - Commands are dropped while the core side is flushing, and the top
       aborts on the fall of ``stat_up``.
     - channel 3 reset while the scheduler issues to partition 3, then a job
       with partition 3's rows checked (``reset_channel``)
