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
is given in the interface specification and is not repeated here.

Levels
------

.. list-table::
   :header-rows: 1
   :widths: 20 12 18 14 36

   * - Level
     - Module
     - Instances
     - Own cells (estimate)
     - Macros
   * - Partition (hardened)
     - ``wfe_chan``
     - ``u_chan0`` to ``u_chan7``
     - 24,000
     - 4 x fakeregfile_128x64 (reorder memory), 1 x fakeram7_64x256
       (activation memory)
   * - Top
     - ``wfe``
     - one
     - 14,000
     - 2 x fakeram7_256x34 (merge banks)

The block holds about 206,000 cells (8 x 24,000 + 14,000) and 42 macros
(8 x 5 + 2). The partition is placed eight times with no parameter override.
Its sizing parameter is ``LANES`` (see Dot product).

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
   7-bit tag. Requests cross to the channel clock in the request FIFO and
   leave on the request port.
4. Responses land out of order on the channel clock. A beat is written into the
   reorder memory at its tag and the slot's valid flag is set.
5. The head pointer passes valid slots in order, up to one pair of slots per
   channel cycle, and crosses to the core clock as a Gray count of pairs.
6. The core side reads slots in order up to the synchronized head, one per
   core cycle, and drops pads.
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
   :widths: 16 10 50 24

   * - Unit
     - Clock
     - Contents
     - Stages (planned)
   * - Response capture
     - ``ch_clk``
     - port registers, reorder write port, 128 valid flags, 128 outstanding
       flags, outstanding count, pair head pointer, head Gray register
     - 3: port register, memory write, head update
   * - Reorder read
     - ``core_clk``
     - head synchronizer, Gray decode, read pointer, per-slot pad and row-end
       flags, read port, output register
     - 2 synchronizer stages, read, output register
   * - Request generator
     - ``core_clk``
     - command queue (4 entries), address counter, tag allocator in pairs with
       pads, credit counter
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
     - about 4
   * - Partial-sum port
     - ``core_clk``
     - output register, credit counter (4)
     - 1
   * - Flush and reset
     - both
     - flush state of each side, reset synchronizers, handshake synchronizers
     -

Each partition has three Gray pointers: the reorder head (``ch_clk`` to
``core_clk``, 7 bits), the request FIFO write pointer (``core_clk`` to
``ch_clk``, 4 bits) and its read pointer (``ch_clk`` to ``core_clk``, 4 bits).
That makes 24 pointers in the block. Every data and valid port of the
partition is registered inside it. The ready input ``req_ready`` is the only
exception (see Timing budgets).

Reorder protocol
----------------

Slots, tags and pairs
~~~~~~~~~~~~~~~~~~~~~

- The reorder memory has 128 slots, and a request's tag is its slot number.
- Slots 2p and 2p + 1 form pair p, 64 pairs in all. The allocator hands out
  slots strictly in order, so tags always go out in whole pairs.
- When a burst ends on the first slot of a pair and no further command is
  waiting, the allocator adds a pad request for the burst's last address and
  marks its slot as a pad. The pad's beat lands like any other and is
  discarded by the reader. ``JOB_BEATS`` counts no pads.
- Each slot has two flags on ``ch_clk``. The outstanding flag is set when the
  controller accepts the slot's request and cleared when its beat lands. The
  valid flag is set when the beat lands and cleared when the head passes it. A
  beat whose slot has no request outstanding is dropped.

Head, crossing and read
~~~~~~~~~~~~~~~~~~~~~~~

- On ``ch_clk`` the head passes pair p once both of its slots are valid, and
  clears both flags. It passes at most one pair per cycle.
- The head's count of pairs (6 bits and a wrap bit) is kept in a Gray register
  and crosses to ``core_clk`` through a two-flop synchronizer. It changes by
  at most one code per channel cycle.
- The core side reads slots in order, one per core cycle, up to the
  synchronized head.
- The request generator sends a request only while its credit is positive.
  The credit is 128 minus the slots allocated and not yet read. The allocator
  and the reader both run on ``core_clk``, so no credit crosses a clock
  boundary and at most 128 requests are outstanding on a channel.

A pair per cycle
~~~~~~~~~~~~~~~~

Beats land at most one per channel cycle. A head that passed one slot per
cycle would move at exactly the arrival rate, so a lag caused by one late beat
would never drain while the channel streams. One beat 16 places late (the
testbench's reorder spread) would then leave every later beat waiting
16 x 1.25 = 20 ns, twice the landing-to-use limit. A head that passes a pair
per cycle drains such a lag at one slot per cycle. Counting pairs keeps the
crossing to one Gray step per cycle, which is why tags are allocated in pairs
and an odd burst end needs a pad.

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
   * - Landing and head update (3 channel cycles), second beat of the pair
       (1 channel cycle)
     - 5.0 ns
   * - Head synchronizer with phase (3 core cycles)
     - 3.0 ns
   * - Read and credit return (2 core cycles)
     - 2.0 ns
   * - Total
     - 136 ns

At one beat per 1.25 ns a channel keeps 136 / 1.25 = 109 slots in use, which
leaves 19 of the 128. A late beat with a reorder spread of 16 holds up to 16
more slots behind it, 125 in all. Taken the other way, the 16 ns of overhead
and the 20 ns of spread leave the channel at full rate up to a latency of
128 x 1.25 - 16 - 20 = 124 ns, or 144 ns with beats in order.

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

Depth: an entry written on ``core_clk`` (1 ns) is seen by the channel side
after about 3 channel cycles (3.75 ns), popped in the next (1.25 ns), and seen
free on the core side about 3 core cycles later (3 ns). This 9 ns round trip at
0.8 requests per ns needs 7.2 entries, so 8 entries keep the request port busy
(8 / 9 = 0.89 requests per ns).

Dot product
-----------

The dot product takes the beat from the reorder read register and, from the
activation memory, the row addressed by the beat's place in its row (0 to
``SLICE`` - 1). It multiplies ``LANES`` INT8 pairs, sums them in a registered
adder tree and accumulates an INT32 row sum. The planned stages are the products, two
adder-tree stages and the accumulator. The row sum leaves on the partial-sum
port one row at a time, in row order. When the port's merge credit (4 entries)
is used up, the dot product stalls.

A partial sum is at most 2,048 x 2^14 = 2^25 in magnitude and a row result at
most 8 x 2^25 = 2^28, so the merge keeps every result exactly in 31 bits.

At ``LANES`` = 32 a beat takes one core cycle. At ``LANES`` = 16 it takes two,
which caps a channel at 16 GB/s (32 bytes per 2 ns) and the block at
128 GB/s, below the 194.56 GB/s that the workload must reach. Only
``LANES`` = 32 meets the throughput target as it stands. The first synthesis
count and the LANES choice are recorded in the run table.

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
     - job state machine (idle, load, stream, drain, flush), copies of
       ``ROWS``, ``SLICE`` and ``WBASE``, row counters and command credits
       (4 per partition), 512-row window, abort, status and event flops,
       ``JOB_CYCLES`` and ``JOB_BEATS``
   * - Activation distributor
     - ``core_clk``
     - ``act_ready`` in the load phase, registered activation bus to all
       partitions with a valid for each
   * - Split-K merge
     - ``core_clk``
     - eight input queues (4 entries each), arbiter, two 256x34 banks, read
       then add-count-write pipeline with forwarding, zero sweep
   * - Result packer
     - ``core_clk``
     - eight rows per beat, output buffer, ``res_valid``/``res_ready``
   * - Register file
     - ``cfg_clk``
     - AXI4-Lite slave, job registers, reads of the scheduler's status flops
   * - Retiming stages
     - ``core_clk``
     - one register stage on the paths to partitions 4 to 7
   * - Clock muxes, reset synchronizers
     - all
     - one scan clock mux per functional clock, one synchronizer per reset
       input

Merge
~~~~~

- Row r lives in bank r mod 2 at entry (r / 2) mod 256. An entry holds a
  31-bit sum and a 3-bit arrival count.
- The arbiter takes one partial sum per cycle from the eight input queues.
  Each queue holds one partition's rows in order.
- Read: the entry is read from its bank. The bank's inputs and outputs are
  registered, with no logic on the macro side.
- Add-count-write, one core cycle: a 31-bit add, the count increment and the
  forwarding mux. When an earlier operation on the same entry has not yet
  written back, its result is taken through the forwarding mux in place of the
  stale read.
- Write: the sum and count go back to the entry. On the eighth arrival (count
  7 before the add) the entry is written to zero instead and the sum goes to
  the packer, sign-extended to 32 bits.
- Each bank is single-ported, and an operation uses it twice. The write is
  placed an odd number of cycles after the read, so operations that alternate
  banks run at one per cycle and operations on one bank at one per two cycles.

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
ends. No path depends on the banks' initial content.

Scheduler and register file
~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The register file runs on ``cfg_clk`` and is wired to the scheduler
  directly, timed as a synchronous path both ways with no synchronizer.
- A ``cfg_clk`` register holds its value for two core cycles. The scheduler
  therefore acts on START, ABORT and an EVENTS clear by edge, once, in the
  first core cycle that shows them.
- A one-cycle core pulse can fall between two ``cfg_clk`` edges, so every
  status bit, event and counter is a ``core_clk`` flop in the scheduler. The
  register file only reads them.
- An EVENTS write passes its mask to the scheduler, which clears only those
  bits. A set in the same core cycle as its clear wins.
- The scheduler copies ``ROWS``, ``SLICE`` and ``WBASE`` at START, so a cfg
  reset alone leaves a running job undisturbed.
- The paths to partitions 4 to 7 carry one retiming stage. Their loops of 4
  command credits and 4 partial-sum credits are about 6 core cycles long,
  which 4 entries cover for any K-slice of 2 beats or more. At a K-slice of 1
  the merge sets the rate anyway.

Latency
-------

From a beat landing to its use in the dot product the pipeline takes at most
three channel cycles (port register, memory write, head update) and six core
cycles (two synchronizer stages with up to one cycle of phase, the read
pointer compare, the register-file read and the operand register). That is
3 x 1.25 + 6 x 1.0 = 9.75 ns, within the 10 ns target.

The time is counted from ready(k), the channel cycle in which beat k, every
older beat and the other beat of its pair have landed. The pair's other beat is
included because the head passes whole pairs. A beat queued behind older beats
waits one core cycle for each. Assertions in the RTL hold the rule

   use(k) <= max(ready(k) + 10 ns, use(k - 1) + 1 core cycle)

while the dot product is not stalled by the partial-sum port. They are active
in every bench run.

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
with a reorder spread of 16. Its figure counts useful weight bytes (no pads)
from the first response beat landing to the last. Because the slow channel's
last beat lands 40 ns after the others', a run of n beats per channel gives at
best 204.8 x 1.25n / (1.25n + 40) GB/s. Reaching 194.56 GB/s needs n of at
least 608 with no other loss, so the workload carries at least 1,024 beats per
channel (64 rows of 16 beats), for which the bound is 198.6 GB/s.

Flush and reset
---------------

An abort ends a job early. It is one flush of the whole job loop, not a
reset, and it starts on ``CTRL.ABORT`` while BUSY is high, on a core reset and
on any channel's reset. A channel reset flushes even with no job running,
because that partition's core side must return to slot zero with its channel
side. The events set in each case are given in the interface specification.

The flush runs in this order:

1. The scheduler stops sending commands, clears its per-partition credits and
   raises ``cmd_flush`` to every partition. The merge clears its input queues
   and starts the zero sweep.
2. Each partition's core side clears its command queue, row accumulator and
   partial-sum port, stops allocating, and passes the flush to ``ch_clk``
   through a synchronizer.
3. The channel side stops sending requests and drops landing beats, without
   setting flags, until its outstanding count is zero. It then clears the
   request FIFO's read side, the head and the flags, and reports back through
   a synchronizer.
4. The core side clears its allocation and read pointers, the FIFO's write
   side and the credit, and raises ``stat_idle``.
5. When every ``stat_idle`` is high and the sweep is done, the scheduler drops
   ``cmd_flush``. Each channel side leaves its flush and reports back, and
   ``stat_idle`` falls.
6. READY rises once every ``stat_idle`` is low and every channel is up.

With every channel up, an abort lasts the longer of the 256-cycle sweep and
the slowest outstanding response, plus the handshakes' synchronizer cycles.

The two halves of every crossing return to their initial state through a
reset handshake:

- A side in reset or flush holds its interface quiet. Neither side leaves that
  state until the other has reported, through a synchronizer, that it took its
  reset on an edge of its own clock.
- A core reset puts every partition's core side in the flush state, and
  ``cmd_flush`` resets high. Both ends of the handshake therefore start the
  flush together, although the top and each partition release the core reset
  in synchronizers of their own.
- The channel side is reset only by ``ch_rst_n``, which also resets the
  channel's controller, so no answer to an older request arrives after it. A
  core reset leaves the channel side running, and it drops the beats still due
  before it clears.
- ``ch_clk`` may stop at any time while ``ch_rst_n`` is low. The channel reset
  synchronizer asserts asynchronously, and its output is synchronized to
  ``core_clk`` to drive ``stat_up``, so ``stat_up`` falls even with
  ``ch_clk`` stopped. ``stat_up`` rises only after the channel side has taken
  its reset on its own clock and reported back. Until then the flush cannot
  end and READY stays low.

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

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Estimate
     - Partition
     - Top
   * - Cells
     - 24,000
     - 14,000
   * - Synthesized cell area at 0.12 um2 per cell
     - 2,880 um2
     - 1,680 um2
   * - Routed cell area, 20% more for scan, taps, clock tree, repair and hold
       buffers
     - 3,456 um2
     - 2,016 um2
   * - Macro area
     - 2,680 um2
     - 750 um2

Every figure in the second table is an estimate until the first synthesis and
placement. The hold buffers at the register-file pins are a large part of the
growth: about five for each of the 144 non-clock inputs of the four register
files, 2,880 in all.

Floorplan
---------

Partition outline
~~~~~~~~~~~~~~~~~

The outline is fixed at RTL freeze and never grows, so the partition is sized
for its routed area, not its synthesized one. At 54% utilization the routed
cells and macros need (3,456 + 2,680) / 0.54 = 11,360 um2.

The aspect ratio follows from the die. A partition of w x h um gives a die
8w + 80 um wide (seven 10 um channels and 5 um at each end) and 2(h + 44) um
tall (4 um below the row and a 40 um strip above it). A 4:1 bounding box then
needs w = h + 34, and w x h = 11,360 um2 gives h = 90.9 um and w = 124.9 um.
We round up to 126 x 92 um (11,592 um2), which puts the estimated routed area
at 52.9% utilization. The first synthesis and placement replace these figures
before the outline is frozen.

Die
~~~

The die is an L in a 1,088 x 272 um bounding box (8 x 126 + 80 by
2 x (92 + 44)), 4:1.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 40

   * - Region
     - x (um)
     - y (um)
     - Contents
   * - Long leg
     - 0 to 1,088
     - 0 to 136
     - partitions (y 4 to 96), top strip (y 96 to 136)
   * - Partition N
     - 5 + 136N to 131 + 136N
     - 4 to 96
     - ``u_chanN``
   * - Short leg
     - 0 to 272
     - 136 to 272
     - merge, scheduler, activation distributor and result packer at its east
       side, merge banks
   * - Notch
     - 272 to 1,088
     - 136 to 272
     - kept for the network router: no cells, wires or pins

Pins
~~~~

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Edge
     - Pins
   * - Top, south edge under partition N
     - ``pcN_rsp_*``, ``pcN_req_*``, ``ch_clkN``, ``ch_rst_nN`` (303 pins),
       with ``ch_clkN``'s scan mux next to its pin
   * - Top, inner west edge of the notch (x 272, y 136 to 272)
     - ``act_*``, ``res_*`` (516 pins)
   * - Top, north edge of the long leg (y 136, x 272 to 1,088)
     - ``axil_*`` (106 pins), scan ports (38), ``core_clk``, ``cfg_clk``,
       ``scan_clk``, ``core_rst_n``, ``cfg_rst_n``
   * - Partition, south edge
     - ``rsp_*``, ``req_*``, ``ch_clk``, ``ch_rst_n``, chain 0 scan ports
       (305 pins)
   * - Partition, north edge
     - ``cmd_*``, ``actw_*``, ``psum_*``, ``stat_*``, ``core_clk``,
       ``core_rst_n``, ``scan_mode``, ``scan_en``, chain 1 scan ports
       (343 pins)

- Channel N's pins stand directly below partition N, PC0 to PC7 from west to
  east in the controllers' order.
- ``core_clk`` and ``cfg_clk`` stand at x = 544 um, midway between the core
  clock pins of PC0 (x 68) and PC7 (x 1,020). The farthest partition clock pin
  is then 476 um along the strip and 40 um down, about 516 um from the root.
- A partition's ``rsp_data`` pins are ordered so that each 64-bit quarter lies
  under its register file.

Inside the partition
~~~~~~~~~~~~~~~~~~~~

- Channel-clock logic stands in a band along the south edge, next to the
  channel pins.
- The four reorder register files stand side by side above the band. Their
  pins are all on the west edge, so one of each pair is mirrored and the pair's
  pin edges face a common channel. That channel holds the pair's hold buffers
  (2 x 144 x 5 = 1,440 buffers of about 0.073 um2, about 105 um2), about 6 um
  wide over the 33.6 um macro height at half density.
- The dot product sits in the middle. The activation SRAM stands in the
  north-east corner, unmirrored, with its west pin edge facing the
  multipliers.
- Core-side logic stands along the north edge, next to the core-side pins.

Top strip
~~~~~~~~~

The 40 um strip carries the east-west buses on M4 and M6, their retiming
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

Across 40 um, M4 (0.048 um pitch) and M6 (0.064 um pitch) give 833 + 625 =
1,458 horizontal tracks, so the busiest point uses about half of them.

Paths from the short leg to partitions 0 to 3 stay under about 400 um. Those to
partitions 4 to 7 run up to about 850 um and get one retiming stage in the
strip, and the credits absorb the added latency.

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
     - rails on M1 and M2, straps on M5 and M6 over cells and SRAMs, supply
       pins on M6
   * - Top
     - M1 to M7
     - M7 straps on the partitions' M6 pins, M8/M9 mesh fed from a bump array

The static IR drop limit is 3% per rail. Because the drops of the two levels
add, it is split as 0.5% for the partition, whose own drop is small, and 2.5%
for the top, whose grid carries the whole block's current from the bumps. Each
bump is given to the analysis as source points along the straps under its
pad. The IR analysis takes these macro powers: 2.0 mW per fakeregfile_128x64,
3.5 mW per fakeram7_64x256 and 1.2 mW per fakeram7_256x34.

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
  of each other. Both limits hold at SS and FF.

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
It reaches every partition's clock pin within about 516 um of the root, which
the 300 ps trunk budget covers. ``ch_clkN`` enters its partition a few microns
from its pin, through its scan mux.

SLVT cells are held to 32% of the cells at each level. LVT is unrestricted.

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
- Two Murphi models run with ``make model``, outside CI:

  - The reorder model holds the tag, slot, pair, pad and credit protocol, the
    head's Gray count through a synchronizer that may lag, and the flush and
    reset handshake with core and channel resets at any time. It runs at the
    smallest size at which requests collide and checks ownership, data,
    order and deadlock.
  - The merge model runs the read and add-count-write pipeline cycle by
    cycle, with forwarding, banks by parity, the window and the zero sweep
    from arbitrary SRAM content. It checks every released sum, release only
    after all arrivals, release order, no stale count at a job's start, and
    deadlock.

  Model results are recorded in the run table.

- The testbench ``wfe_tb`` has eight channel models with their own latency,
  a reorder spread of up to 16 beats and at most one beat per channel cycle.
  Its runs are listed below.
- The sign-off command checks the bench on RTL and netlists, coverage,
  mutants, equivalence, crossings, timing at both corners, the layout, IR drop,
  DRC, LVS and the workload's figure.
- Our own scripts cover the targets that the sign-off command does not
  measure (second table below).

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
       channel, an access in the first cycle after it, then a full job
   * - ``reset_cfg``
     - cfg reset alone mid-job. The job completes, and an AXI4-Lite access in
       the first cycle after the reset is served.
   * - ``reset_channel``
     - one channel's reset alone mid-job with its command queue full, ABORTED
       and CH_RESET, a response in the first cycle after it, then a full job
   * - ``clock_stop``
     - one ``ch_clk`` stopped while its reset is low, then a full job
   * - ``abort``
     - software abort mid-job, then a full job with no stale merge counts
   * - ``handshake``
     - random ``pcN_req_ready`` and ``res_ready`` that fall in the cycle valid
       rises
   * - ``window``
     - ``res_ready`` held low. Rows requested never run ahead of rows returned
       by more than the window and the result path's buffer.
   * - ``slices``
     - K-slices of 1 and 64 beats, with pads at odd burst ends
   * - ``status``
     - jobs ending on both core-edge phases against ``cfg_clk``, status
       polling, and an EVENTS clear in the cycle a bit is set
   * - ``registers``
     - ID, reads and writes, byte strobes, unmapped addresses, REJECTED on a
       bad START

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
   * - Gray pointer delay and bit-to-bit skew
     - 800 ps, 100 ps, at SS and FF
     - routed partition
   * - SLVT share
     - 32% of cells
     - final netlist of each level
   * - Utilization, keep-outs, pin sides, macro orientation, chains, routing
       layers
     - as in Floorplan and Test
     - placed design, in CI
   * - Scan shift
     - every one of the 18 chains
     - final netlists, in the simulator
   * - Reset
     - no control output unknown after reset, four-state
     - RTL, in the simulator
   * - Flat timing
     - setup and hold across both levels
     - routed hierarchy
