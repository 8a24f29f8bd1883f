Interface
=========

The block computes one GEMV job at a time. A job reads a weight matrix of
``ROWS`` rows from the eight pseudo-channels, multiplies it with an INT8
activation vector loaded at the start of the job, and returns the INT32 row
results on the result stream. This note gives everything seen at the ports and
registers of both levels, fully enough to verify the block from it.

Data formats
------------

The matrix has ``ROWS`` rows and ``K = 8 * 32 * SLICE`` INT8 columns. Column
range ``[32 * SLICE * p, 32 * SLICE * (p + 1))`` is the K-slice of partition
``p``, which reads it from pseudo-channel ``p`` only.

- A beat is 256 bits, 32 signed INT8 values. Byte ``j`` (bits ``8j+7:8j``) is
  element ``j`` of the beat.
- Row ``r`` of partition ``p`` lies in beats ``WBASE + r * SLICE + b`` of
  pseudo-channel ``p``, for ``b`` from 0 to ``SLICE - 1``. Beat ``b`` holds
  columns ``32 * SLICE * p + 32 * b + j``. Addresses are 28-bit beat addresses
  (32-byte units) and wrap modulo 2^28.
- Activation beat ``i`` of the load phase (``i`` from 0 to ``8 * SLICE - 1``)
  holds columns ``32 * i + j``. It is written to partition ``i / SLICE`` at
  activation address ``i mod SLICE``.
- The partial sum of row ``r`` in partition ``p`` is the exact signed sum of
  ``SLICE * 32`` products. Its magnitude is at most 2^25, so it fits INT32.
- The row result is the sum of the eight partial sums. Its magnitude is at
  most 2^28, so the merge keeps it exactly in 31 bits, and it is sign-extended to 32
  bits on the result stream.
- Result beat ``q`` carries rows ``8q`` to ``8q + 7``. Row ``r`` occupies bits
  ``32 * (r mod 8) + 31 : 32 * (r mod 8)``. Lanes of the last beat beyond
  ``ROWS - 1`` are zero. A job returns ``ceil(ROWS / 8)`` beats.

Top ports (``wfe``)
-------------------

``N`` is 0 to 7. Directions are seen from the block.

=========================  =====  ========  =================================================
Port                       Dir    Clock     Function
=========================  =====  ========  =================================================
``core_clk``               in               core clock, 1.0 GHz
``cfg_clk``                in               register clock, core_clk / 2, rising edges aligned
``ch_clkN``                in               clock of pseudo-channel N, asynchronous (see below)
``scan_clk``               in               scan shift clock, 100 MHz
``core_rst_n``             in     async     core reset, active low
``cfg_rst_n``              in     async     register file reset, active low
``ch_rst_nN``              in     async     channel N reset, active low, also resets its controller
``pcN_rsp_valid``          in     ch_clkN   response beat present
``pcN_rsp_tag[6:0]``       in     ch_clkN   tag of the request answered
``pcN_rsp_data[255:0]``    in     ch_clkN   weight beat
``pcN_req_valid``          out    ch_clkN   request present
``pcN_req_addr[27:0]``     out    ch_clkN   beat address
``pcN_req_tag[6:0]``       out    ch_clkN   tag to return with the beat
``pcN_req_ready``          in     ch_clkN   controller takes the request
``act_valid``              in     core_clk  activation beat present
``act_ready``              out    core_clk  block takes the beat
``act_data[255:0]``        in     core_clk  activation beat
``res_valid``              out    core_clk  result beat present
``res_ready``              in     core_clk  receiver takes the beat
``res_data[255:0]``        out    core_clk  eight row results
``axil_*``                 both   cfg_clk   AXI4-Lite slave, 12-bit address, 32-bit data
``scan_mode``              in     static    1 selects scan_clk for every register
``scan_en``                in     scan_clk  shift enable
``scan_in[17:0]``          in     scan_clk  chain inputs
``scan_out[17:0]``         out    scan_clk  chain outputs
=========================  =====  ========  =================================================

``ch_clkN`` is timed at a period of 1.25 ns (800 MHz), with 40 ps of setup
uncertainty for its jitter, in any phase to ``core_clk`` and to the other
channels. No shorter period is accepted. A longer one lowers only the
channel's rate. The rates given here are at 1.25 ns.

The AXI4-Lite port has ``axil_awvalid``, ``axil_awready``, ``axil_awaddr[11:0]``,
``axil_wvalid``, ``axil_wready``, ``axil_wdata[31:0]``, ``axil_wstrb[3:0]``,
``axil_bvalid``, ``axil_bready``, ``axil_bresp[1:0]``, ``axil_arvalid``,
``axil_arready``, ``axil_araddr[11:0]``, ``axil_rvalid``, ``axil_rready``,
``axil_rdata[31:0]`` and ``axil_rresp[1:0]``.

Scan chains ``2N`` (channel clock) and ``2N + 1`` (core clock) run through
partition ``N``. Chain 16 holds the top's core-clock registers and chain 17 its
cfg-clock registers.

Streams and handshakes
----------------------

Every valid/ready port transfers on a rising edge of its clock with both valid
and ready high. A sender holds valid and its data until the transfer. Ready
inputs act in the cycle in which they are sampled, so a ready that falls in the
cycle valid rises is honoured.

- ``act_ready`` is high only in the load phase of a job, from the cycle after
  an accepted START until ``8 * SLICE`` beats have been taken, counted with
  the SLICE copied at START. Beats offered at any other time wait.
- ``res_valid`` rises once a result beat is complete. The beat is held, with
  ``res_data`` unchanged, until ``res_ready`` takes it. Only a core reset
  withdraws it.
- The response port has no ready. The block takes one beat in every
  ``ch_clkN`` cycle. The controller must return exactly one beat for each
  request it took, with that request's tag, in any order. The block never has
  more than 128 requests outstanding on one channel.
- A response whose tag has no request outstanding is dropped. So is every beat
  that lands while the channel side is flushing or in reset. A response that
  arrives in the cycle in which its request is taken counts as that request's
  answer.
- ``pcN_req_valid`` holds its address and tag until ``pcN_req_ready`` is
  sampled high, through an abort too. Only a reset of channel N withdraws it.
- Every request is for one weight beat of a burst, and a burst may end on any
  tag. The block issues no other request.

Registers
---------

Byte addresses, 32-bit registers. Reads of unmapped addresses return zero,
writes to them and to read-only fields are ignored. Bits outside the listed
fields of a mapped register read zero, and writes to them are ignored. Every
response is OKAY.
Byte lanes whose ``axil_wstrb`` bit is low keep their value.

=======  ===========  ======  ===================================================================
Offset   Name         Access  Fields
=======  ===========  ======  ===================================================================
0x000    ID           RO      ``0x5746_4531``
0x004    CTRL         WO      bit 0 START, bit 1 ABORT (write 1 to act, reads zero)
0x008    STATUS       RO      bit 0 READY, bit 1 BUSY, bit 2 FLUSH, bits 15:8 CH_UP
0x00C    EVENTS       W1C     bit 0 DONE, bit 1 ABORTED, bit 2 REJECTED, bits 15:8 CH_RESET
0x010    ROWS         RW      bits 15:0, rows of the job (1 to 65535), reset 0
0x014    SLICE        RW      bits 6:0, beats per K-slice (1 to 64), reset 0
0x018    WBASE        RW      bits 27:0, beat address of row 0, reset 0
0x01C    JOB_CYCLES   RO      core cycles while BUSY is high, from zero at an accepted START, saturating
0x020    JOB_BEATS    RO      weight beats used by the current or last job
=======  ===========  ======  ===================================================================

- READY is high when no job runs, no flush or sweep is in progress and every
  channel is up. BUSY is high from an accepted START to the end of the job.
  FLUSH is high while an abort or reset is being flushed. CH_UP bit N is high
  while channel N is out of reset.
- JOB_CYCLES reads the live count during a job and keeps its value after the
  job ends by DONE or by an abort.
- DONE is set when the last result beat of a job is taken. ABORTED is set when
  a running job ends by an abort. REJECTED is set by a START that is not
  accepted. CH_RESET bit N is set when channel N enters reset. A channel
  reset that starts during a core reset sets no CH_RESET bit, whichever
  reset ends first.
- EVENTS is write-one-to-clear. Software clears with the value it read, so a
  bit set after the read stays set. A set in the same core cycle as its clear
  wins.
- STATUS, EVENTS, JOB_CYCLES and JOB_BEATS are core-clock registers read over
  the synchronous cfg_clk path. They are cleared by the core reset only.
- A write to CTRL or EVENTS that arrives while the core is in reset, after
  the first core edge after ``core_rst_n`` falls and until the core's reset
  synchronizer releases it, is held. Its address and data are taken, but it
  has no effect and ``axil_bvalid`` does not rise until the core is out of
  reset. It then acts as a normal write in the first core cycle after the
  reset. A START that acts then is rejected and sets REJECTED, because READY
  is low in the flush and bank sweep that follow every core reset. A held
  write is dropped with the rest of the register file if ``cfg_rst_n`` falls.
  A write that acts before the core sees its reset, up to and including the
  first core edge after ``core_rst_n`` falls, is answered and then lost with
  the rest of the core state.
- Writes to ROWS, SLICE, WBASE and unmapped addresses, and every read, are
  answered whatever the core's reset state. A write that arrives behind a
  held one waits for it.

Job sequence
------------

1. Software writes ROWS, SLICE and WBASE and then CTRL.START.
2. START is accepted when READY is high, ROWS is not zero and SLICE is 1 to
   64. Otherwise REJECTED is set and nothing else happens. A rejected START
   is not remembered. The scheduler copies ROWS, SLICE and WBASE at START,
   so later writes apply to the next job only.
3. Load phase: ``act_ready`` takes ``8 * SLICE`` activation beats.
4. Streaming phase: the partitions read rows 0 to ``ROWS - 1`` in order. No
   row ``r + 512`` is requested before row ``r`` is released by the merge.
5. The job ends when the last result beat is taken: BUSY falls, DONE is set
   and READY rises.

Order is free between channels: beats of one channel may land in any order,
and partitions may finish a row in any order. Results always leave in row
order.

Aborts and resets
-----------------

An abort flushes the whole job loop. It starts on CTRL.ABORT while BUSY is
high, on a core reset, and on the reset of any channel. Requests stop. Those
already in a partition's request FIFO (up to 8 behind the one shown) may still
be sent until its channel side sees the flush, and for the whole of a core
reset, and their beats are dropped. Every queue and accumulator is cleared,
each channel side drops landing beats until its outstanding requests are
answered, and the merge writes zero to all 512 entries of both banks (256
cycles). A request already shown on ``pcN_req_valid`` stays until the
controller takes it, and a partition reports its flush complete only when no
request is shown and every accepted request has been answered. READY rises
once every partition has reported its flush complete, the sweep is done, any
offered result beat has been taken and every channel is up. With every
channel up at 1.25 ns, that is at most 15 core cycles after the later of the
sweep's end and the take of the offered beat, and at most 3 ``ch_clkN``
cycles and 22 core cycles after the ``ch_clkN`` edge that takes the last
outstanding beat. CTRL.ABORT while BUSY is low is ignored. CTRL with START
and ABORT both set acts as ABORT alone.

An abort discards the rows of the result stream that are held but not yet
offered. A beat already offered on ``res_valid`` stays offered, with
``res_data`` unchanged, until ``res_ready`` takes it. It does not set DONE,
and the flush does not end, so READY stays low, until it has been taken. A
core reset drops ``res_valid`` on the first ``core_clk`` edge after
``core_rst_n`` falls. At a normal job end the last beat, if partial, is
filled with zero lanes and sent before DONE is set.

================  ================================================================================
Reset alone       Outcome
================  ================================================================================
``core_rst_n``    Scheduler, merge, packer and every partition's core side reset. The running job
                  is lost. STATUS reads FLUSH alone (0x0000_0004) and EVENTS zero. ``act_ready``
                  and ``res_valid`` are low during the reset. The channel sides are not reset: they
                  drop every beat still due to them, then report idle. READY rises after the flush
                  and sweep. CTRL and EVENTS writes are held until the reset ends (see Registers).
``cfg_rst_n``     The register file resets: ROWS, SLICE and WBASE read zero, and AXI4-Lite
                  ready and valid outputs are low during the reset. A running job continues
                  and completes normally.
``ch_rst_nN``     Channel N's side of partition N and its controller reset. A running job
                  aborts: ABORTED and CH_RESET bit N are set. With no job running only
                  CH_RESET bit N is set. READY stays low until channel N is up again.
================  ================================================================================

- At power-up every reset, ``ch_rst_nN`` included, must be asserted together.
- Every reset is asserted asynchronously and released synchronously inside the
  level that uses it. Every output keeps its value until the first edge of its
  own clock after the reset pin falls, and takes its reset value on that edge.
  A transfer on that edge completes. Each reset must be held low for at least
  four cycles of its own clock, except ``ch_rst_nN``: ``ch_clkN`` may stop
  at any time while ``ch_rst_nN`` is low, and the channel side takes its
  reset on the ``ch_clkN`` edges after the release.
- A reset ends when the level's own synchronizer releases it, two edges of its
  clock after the pin rises. A channel reset ends 8 ``ch_clkN`` cycles later,
  on the tenth edge after the pin rises (see Partition ports). The first cycle
  after that is a normal cycle. An AXI4-Lite access, a response beat or a
  stream transfer presented then is handled as in any other cycle.
- A START written while the core is in reset is held until the reset ends
  and is then rejected, as given under Registers.
- A channel reset with no job running also starts a flush, so FLUSH is high
  until channel N is up and its partition reports idle.
- In ``shift`` mode (``scan_mode`` = 1) every register is clocked by
  ``scan_clk`` and every synchronized reset is held inactive.

Requests that meet
------------------

==============================================  ==============================================================
Case                                            Outcome
==============================================  ==============================================================
Two beats for one reorder slot                  A slot is reused only after it was read. A second beat for an
                                                answered tag has no request outstanding and is dropped.
Partial sums of one row in consecutive cycles   Each adds to the entry. The merge forwards the result it is
                                                writing, so none is lost. The order of arrival is free.
A register written while a job runs             Takes effect at the next START.
EVENTS cleared as a bit is set                  The bit stays set.
Read and write of one register in a cycle       The read returns the value before the write.
Activation beats during a streaming job         Wait, because ``act_ready`` is low.
START while READY is low                        Rejected, REJECTED set, whether a job, a flush or the bank
                                                sweep after a reset or abort holds READY low. The START is not
                                                remembered.
Abort with a request shown and not taken        The request stays until ``pcN_req_ready`` takes it, and the
                                                flush waits for its beat.
Abort with a result beat offered                The beat stays offered until taken. The flush waits for it,
                                                and it sets no DONE.
CTRL or EVENTS written during a core reset      Held with no response until the reset ends, then acts. A START
                                                is then rejected.
Traffic during a reset                          Dropped or held as the reset table says.
==============================================  ==============================================================

Partition ports (``wfe_chan``)
------------------------------

The partition is placed eight times with no parameter override (``LANES`` = 32).
Its channel-side ports are the top's ``pcN_*`` ports without the prefix. Every
data and valid input and output is registered inside the partition.

=====================  =====  ========  ===========================================================
Port                   Dir    Clock     Function
=====================  =====  ========  ===========================================================
``core_clk``           in               core clock
``core_rst_n``         in     async     core reset
``ch_clk``             in               channel clock
``ch_rst_n``           in     async     channel reset
``rsp_*``, ``req_*``   both   ch_clk    as the top's ``pcN_rsp_*`` and ``pcN_req_*``
``cmd_valid``          in     core_clk  burst command present
``cmd_addr[27:0]``     in     core_clk  beat address of the burst's first beat
``cmd_beats[6:0]``     in     core_clk  beats in the burst, 1 to 64 (one row)
``cmd_credit``         out    core_clk  one-cycle pulse per freed command queue entry (4 entries)
``cmd_flush``          in     core_clk  level, flush request
``actw_valid``         in     core_clk  activation write
``actw_addr[5:0]``     in     core_clk  activation address
``actw_data[255:0]``   in     core_clk  activation beat
``psum_valid``         out    core_clk  partial sum of the next row, rows in order
``psum_data[31:0]``    out    core_clk  partial sum
``psum_credit``        in     core_clk  one-cycle pulse per freed merge queue entry (4 entries)
``stat_up``            out    core_clk  channel side out of reset
``stat_idle``          out    core_clk  flush complete while ``cmd_flush`` is high
``scan_mode``          in     static    shift mode
``scan_en``            in     scan_clk  shift enable
``scan_in[1:0]``       in     scan_clk  chain 0 channel clock, chain 1 core clock
``scan_out[1:0]``      out    scan_clk  chain outputs
=====================  =====  ========  ===========================================================

``cmd_flush`` and ``stat_idle`` form a four-phase handshake. ``stat_idle``
rises after ``cmd_flush`` rises and the partition is empty: the command queue,
accumulator and partial-sum port are clear, no request is shown on the request
port or outstanding on the channel, and both sides of the reorder memory and
request FIFO are back at slot zero. It falls after ``cmd_flush`` falls and the
channel side has left its flush, or when ``stat_up`` falls. The command and
partial-sum credits return to 4 at the end of a flush.

Inside the partition the core side passes the flush to the channel side as a
request level, and the channel side answers with a report level. The request
rises only while the report is low. The flush completes only while the report
and ``stat_up`` are both high, and the core side goes back to its run only
once the report has fallen with ``stat_up`` high. The pointers that cross
between the two clocks return to zero only inside this handshake, never by a
reset.

The top must keep these rules:

- ``cmd_flush`` rises only while ``stat_idle`` is low, so a ``stat_idle``
  left high by the previous flush is never taken as the end of a new one.
- ``cmd_flush`` falls only after ``stat_idle`` has risen.
- Commands are sent only while ``cmd_flush`` and ``stat_idle`` are both low
  and ``stat_up`` is high. The core side takes commands only in its run state,
  which it enters in the cycle ``stat_idle`` falls, and drops every other
  command without a credit.
- A fall of ``stat_up`` aborts the job. The top then runs a new handshake,
  with a rise of ``cmd_flush`` of its own, before the next job. This holds
  even when ``cmd_flush`` was already high at the fall.
- No job starts while any ``stat_idle`` is high.

A core reset puts the core side in the flush state and clears its command
queue, burst, accumulator and partial-sum port. It keeps the pointers and the
flush request. ``cmd_flush`` is high from a core reset, so the top and every
partition start in the flush state whatever the order in which their reset
synchronizers release.

A channel reset clears the channel side's state, outstanding count, issued and
valid flags and its report, and keeps both heads and the FIFO read pointer.
``stat_up`` falls within three core cycles of ``ch_rst_n`` falling, even with
``ch_clk`` stopped. Once the channel's reset synchronizer releases, the channel
side stays in reset for 8 more ``ch_clk`` cycles. This gives the core side
time to see ``stat_up`` low and for its dropped flush request to reach the
channel side before the channel side leaves reset. ``stat_up`` rises within
three core cycles after that, and the request port stays quiet until the
first flush.

Partitions 4 to 7 each stand behind a retiming stage of their own, so they
see ``cmd_flush`` and commands one core cycle later than partitions 0 to 3,
and the top sees their ``stat_idle`` and ``stat_up`` one cycle later. A command still on its
way when ``stat_up`` falls is dropped by the partition without a credit. A
channel reset during a flush costs one more complete flush, sweep included,
and no command is sent in the cycle in which the top decides an abort. A
core reset counts as the top's own rise of ``cmd_flush`` for a channel that
falls during it, because the partition's copy of ``cmd_flush`` stays low
until the partition's core reset is released.

Clock arrival at the ports
--------------------------

The top's port budgets (500 ps on the streams, 800 ps on AXI4-Lite, and on
the channel ports 560 ps in and 550 ps out) are counted from the mean arrival
of the port's clock at the block's port registers, not from the clock pin. The
chip's clock tree must therefore deliver the partner's clock edge at that
arrival. The block's insertion delay from each clock pin to its port registers
is the sink latency to which the chip's tree balances. The integration notes
give its mean value at each corner for the release's layout (section
Clocks). The constraints take each budget against that arrival, measured at
each corner.
