Transmit buffer interface
=========================

The transmit buffer stores RLC data for 256 queues and sends it back on request. Ingress writes each SDU into 64-byte blocks taken from a free list and appends it to its queue. A read request names a queue and a byte budget, and the egress returns that many bytes from the queue's transmit cursor as a packed AXI4-Stream grant. Data stays in the buffer until it is acknowledged, so you can rewind a queue and send its data again after a NACK. This document gives what you see at the ports and registers. Everything here is what the testbench checks.

Queue numbers are 8 bits (user in bits 7:2, logical channel in bits 1:0). All data lanes are little-endian: byte 0 of a 128-bit word is ``tdata[7:0]``.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``clk_core``
     - in
     - Core clock, 103 MHz (9.71 ns). Every port except the register port is synchronous to its rising edge.
   * - ``rst_core_n``
     - in
     - Core reset, active low, asynchronous assertion. Minimum length 160 ns.
   * - ``clk_reg``
     - in
     - Register port clock, 25 MHz (40 ns), asynchronous to ``clk_core``.
   * - ``rst_reg_n``
     - in
     - Register port reset, active low, asynchronous assertion. Minimum length 160 ns.

Each reset takes effect as soon as it is asserted and is released inside the design two edges of its own clock after the port rises. The minimum length of 160 ns is four ``clk_reg`` periods, which lets the other domain see a reset of either side through its synchronizer before the reset ends. The register port withdraws a request caught by a core reset by the fourth ``clk_reg`` edge after ``rst_core_n`` falls, so the core never sees it after its own reset.

A core reset alone returns every ``clk_core`` register to its reset value. All queues are emptied and their data is lost, the counters and BIST results are cleared, and the upper bank is switched off (isolation on, ``pwr_sw_en`` low). After the reset ends, an initialization of 270 cycles at most clears the queue tables and seeds the free list with the lower bank's 256 blocks. ``s_axis_tready``, ``rd_req_ready`` and ``cmd_ready`` stay low during the reset and the initialization. A register access during a core reset is described under `Register port`_.

A register-port reset alone clears only the ``clk_reg`` side of the register port. Queues, data, registers and the power state are kept.

The core reset and the register reset can be asserted together or in any order.

Ingress
-------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``s_axis_tdata[127:0]``
     - in
     - Data, bytes in lanes.
   * - ``s_axis_tkeep[15:0]``
     - in
     - Byte valid, one bit per lane.
   * - ``s_axis_tdest[7:0]``
     - in
     - Queue number.
   * - ``s_axis_tlast``
     - in
     - Last beat of an SDU.
   * - ``s_axis_tvalid``
     - in
     - Beat valid.
   * - ``s_axis_tready``
     - out
     - Beat accepted when both ``tvalid`` and ``tready`` are high.

An SDU is the sequence of beats up to and including the beat with ``s_axis_tlast`` high. Every beat but the last must have all 16 ``tkeep`` bits set. The last beat must have ``tkeep`` equal to 2\ :sup:`k`-1 for k from 1 to 16, so its valid bytes fill lanes 0 to k-1. ``tdest`` must be the same on every beat of an SDU. An SDU is at most 32,768 bytes (512 blocks).

Each SDU starts at the first byte of a new block and fills its blocks four words at a time. After its last beat has been written, the SDU is appended to the tail of its queue. A read request accepted 8 or more cycles after the SDU's last beat sees the SDU. For a read request accepted earlier, whether the SDU is seen is free.

For SDUs whose length is a multiple of 64 bytes, ``s_axis_tready`` stays high and one beat is accepted every cycle while the free list holds blocks, except for a block fetch at the start of a drain (see `Power control`_). SDUs of other lengths, and dropped SDUs of any length, may see ``s_axis_tready`` low for one cycle at an SDU boundary.

An SDU is malformed if it has a beat other than the last whose ``tkeep`` is not all ones, a last beat whose ``tkeep`` is not of the form above (a zero ``tkeep`` included), or a ``tdest`` that changes between beats. A malformed SDU is dropped: all its beats up to its ``tlast`` are accepted and discarded, the blocks that it took go back to the free list while the ingress goes on accepting beats, nothing is appended to a queue, and ``DROP_COUNT`` counts one. The beat on which ``tdest`` changes belongs to the dropped SDU.

When an SDU needs a new block and the free list holds none, the SDU is dropped in the same way and ``OVERFLOW_COUNT`` counts one. An SDU that is both malformed and finds no block counts once: in ``OVERFLOW_COUNT`` when a beat up to and including the one that makes it malformed finds no block, otherwise in ``DROP_COUNT``. ``DROP_COUNT`` or ``OVERFLOW_COUNT`` counts at the edge after the one that accepts the dropped SDU's last beat. The blocks of a dropped SDU return to the free list one at a time, and ``FREE_COUNT`` counts each from the cycle in which it is freed. The return of an SDU of n blocks ends at most 16 + 4n edges after its last beat, or after the end of the return ahead of it, and every acknowledge that runs meanwhile lengthens this by the edges from its accepting edge to its response plus 2. ``s_axis_tready`` can go low while a block is fetched, for at most 4 cycles in a row (a block fetch), but the ingress never waits for a block to be freed, whether by an acknowledge or by the return of a dropped SDU's blocks.

Read request and egress
-----------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``rd_req_valid``
     - in
     - Read request valid.
   * - ``rd_req_ready``
     - out
     - Request accepted when both are high.
   * - ``rd_req_queue[7:0]``
     - in
     - Queue to read.
   * - ``rd_req_bytes[15:0]``
     - in
     - Byte budget.
   * - ``m_axis_tdata[127:0]``
     - out
     - Data.
   * - ``m_axis_tkeep[15:0]``
     - out
     - Valid bytes, always lanes 0 to k-1.
   * - ``m_axis_tdest[7:0]``
     - out
     - Queue of the grant.
   * - ``m_axis_tlast``
     - out
     - Last beat of a grant.
   * - ``m_axis_tvalid``
     - out
     - Beat valid.
   * - ``m_axis_tready``
     - in
     - Beat taken when both are high.

A queue's pending data runs from its transmit cursor to the end of its last SDU. An accepted request for queue q with budget B produces one grant of G = min(B, pending bytes) bytes, taken from the cursor onwards, and moves the cursor G bytes on. The bytes stay in the queue until they are acknowledged.

A grant is a sequence of beats with ``m_axis_tdest`` equal to q and ``m_axis_tlast`` high on its last beat only. The bytes are packed across SDU boundaries in queue order. The first beat carries the bytes from the cursor to the end of the data in the cursor's 16-byte word (at most G), in lanes 0 and up. Every later beat but the last carries 16 bytes, and the last carries the rest. A grant of zero bytes, from a zero budget or a queue with no pending data, is one beat with ``m_axis_tkeep`` zero and ``m_axis_tlast`` high.

Grants leave in the order of their requests and never interleave. Once ``m_axis_tvalid`` is high, it and the beat stay unchanged until the beat is taken.

With the egress idle and ``m_axis_tready`` high, ``m_axis_tvalid`` of the first beat rises on the seventh ``clk_core`` edge after the edge that accepts the request. An SDU whose last beat comes from 4 edges before to 1 edge after the accepting edge (from 8 edges before for an SDU of the same queue), or a command running within 8 edges of it, can delay it by up to two edges.

While a grant streams, up to two further requests are looked up and wait in order behind it. Count the idle cycles of a grant from the edge that takes the last beat of the grant ahead of it to the edge that takes its own last beat, less its number of beats. A grant has no idle cycle, in any order of queues (A, B, A, B included) and while size queries and acknowledges of sent data run, when all of the following hold:

.. list-table::
   :header-rows: 1

   * - Condition
     - Rule
   * - output
     - ``m_axis_tready`` stays high
   * - staging buffer
     - 8 words or more (the design builds 9)
   * - grant length
     - the grant and the two grants ahead of it last at least 4 beats each
   * - SDUs
     - the SDUs that the two grants read, and those arriving at the ingress meanwhile, fill whole blocks, and those that the grant reads ended at least 8 edges before its request was accepted
   * - request timing
     - its request was accepted at least 9 edges before the edge that takes the last beat of the grant ahead of it
   * - commands
     - no rewind of the grant's queue, and no acknowledge of its queue after a rewind (see `Command port`_), was accepted between the request of the grant ahead and the grant's last beat

If you keep ``rd_req_valid`` high from one request to the next, every request meets the request timing. The port takes the second request of a burst two edges after the first, at least 9 edges before the last beat of a 4-beat grant and one edge more for each further beat, and later requests of the burst lead by more. Only a request that you send late, while the grant ahead is already streaming, can miss it.

The first grant after the egress was idle can show one idle cycle after its first beat when its cursor lies in the last word of a block, because its cursor block's entry is read only after the lookup.

Outside the conditions the idle cycles are bounded as follows.

.. list-table::
   :header-rows: 1

   * - Case, all other conditions holding
     - Idle cycles of the grant
   * - the grant or one of the two grants ahead of it lasts fewer than 4 beats (a zero grant included)
     - at most 4
   * - the grant reads an SDU whose last beat came fewer than 8 edges before its request
     - at most 2
   * - its request was accepted n edges before the last beat of the grant ahead, n from 1 to 8
     - at most 9 - n
   * - a rewind of a queue in the rotation, counted over all grants from the rewind's accepting edge to the last beat of the first grant of its queue after it
     - at most 3 in all
   * - the first acknowledge of a queue after a rewind, for the first grant of its queue after it
     - up to the acknowledge's own time (see `Command port`_)
   * - staging buffer below 8 words
     - at most 3

Short grants cost idle cycles because the queue manager can serve a lookup and a transmit update for each grant only beside the ingress's enqueues, in one table pass per cycle.

Requests for the same queue may follow each other closely, with other queues between them. Each continues where the one before it ends.

Command port
------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``cmd_valid``
     - in
     - Command valid.
   * - ``cmd_ready``
     - out
     - Command accepted when both are high.
   * - ``cmd_op[1:0]``
     - in
     - Operation, see below.
   * - ``cmd_queue[7:0]``
     - in
     - Queue.
   * - ``cmd_bytes[15:0]``
     - in
     - Byte count of an acknowledge.
   * - ``rsp_valid``
     - out
     - Response valid for one cycle. There is no back-pressure.
   * - ``rsp_op[1:0]``
     - out
     - Operation of the response.
   * - ``rsp_queue[7:0]``
     - out
     - Queue of the response.
   * - ``rsp_bytes[15:0]``
     - out
     - Byte figure, see below.
   * - ``rsp_blocks[9:0]``
     - out
     - Block figure, see below.
   * - ``rsp_error``
     - out
     - The command did not complete as asked.

Commands are executed one at a time. ``cmd_ready`` goes low on the edge that accepts a command and stays low until the cycle after its ``rsp_valid``. Every accepted command gets exactly one response.

.. list-table::
   :header-rows: 1

   * - ``cmd_op``
     - Name
     - Effect
     - ``rsp_bytes``, ``rsp_blocks``
     - ``rsp_error``
   * - 0
     - Acknowledge
     - Deletes whole SDUs from the head of the queue while their total stays within ``cmd_bytes``, and returns their blocks to the free list.
     - bytes and blocks deleted
     - 1 when the bytes deleted differ from ``cmd_bytes``
   * - 1
     - Rewind
     - Moves the cursor back to the head, so all held data is pending again.
     - bytes and blocks held
     - 0
   * - 2
     - Size query
     - None.
     - bytes and blocks held
     - 0
   * - 3
     - Reserved
     - None.
     - 0 and 0
     - 1

An acknowledge deletes whole SDUs from the head of the queue while their total stays within ``cmd_bytes``. An acknowledge that ends inside an SDU deletes the SDUs before it and keeps that one. An acknowledge of an empty queue deletes nothing and reports an error, unless ``cmd_bytes`` is zero. Each acknowledge response with ``rsp_error`` counts one in ``ACK_ERROR_COUNT``; the reserved operation is not counted.

What an acknowledge may delete depends on whether its queue has been rewound since the queue's last acknowledge. The cursor that an acknowledge compares with is the one that the earlier grants of its queue leave, and a request accepted on the command's own accepting edge counts as earlier than the command.

.. list-table::
   :header-rows: 1

   * - Acknowledge
     - Deletes
     - Cursor
     - Read requests of its queue accepted after it
   * - any acknowledge of a queue not rewound since its last acknowledge
     - only SDUs that lie wholly before the cursor, so it stops at the SDU that holds the cursor unless every held byte has been sent, and reports the difference with ``rsp_error``
     - unchanged
     - not held, served as usual
   * - the first acknowledge of a queue after a rewind
     - any SDUs, sent or not
     - moves to the first byte of the new head if it lay in a deleted SDU
     - held until its last table write, so their grants see its result

Every acknowledge waits until the earlier grants of its queue have read their data, so it never frees a block that is still to be sent. It never waits for a grant accepted after it. An acknowledge therefore deletes data at or past the cursor only after a rewind of its queue. To drop data that has not been sent, rewind the queue and then acknowledge it.

A response comes at most 16 + 4n edges after the later of the accepting edge and the edge that takes the last beat of the last earlier grant of its queue, where n is the number of blocks that the walk reads. Read requests of its queue accepted after it, and the return of a dropped SDU's blocks, do not lengthen this time. That is the blocks deleted, plus those of the first kept SDU up to the block where the walk stops, at most ceil((``cmd_bytes`` - ``rsp_bytes``) / 64) + 1. The walk frees one block every two cycles while the egress is idle and at least one every four under full traffic, so the bound is 16 + 2n with the egress idle. While grants of fewer than 4 beats keep the table pipeline busy, each of the acknowledge's two table passes can be passed over four times before it goes ahead of lookups and transmit updates (*Transmit buffer specification*, Pipeline), so the bound is then 24 + 4n, and the one pass of a rewind or size query up to 4 edges later. SDUs appended to the queue while it runs are kept. The blocks that it frees enter the free list together, in the cycle of its response. Count the edge that first sees ``rsp_valid`` high as edge 0. A beat that needs a block and is taken at edge 5 or later can have them. Before edge 5 they serve no beat: when no other block is free, ``s_axis_tready`` is high in the cycles that end at edges 1 and 2, and a beat that needs a block there drops its SDU and counts in ``OVERFLOW_COUNT``, and it is low in the cycles that end at edges 3 and 4 while the first block is fetched.

Requests on one queue
---------------------

The design serializes operations on one queue as follows. An operation counts as earlier than another when it is accepted on an earlier edge, and a read request accepted on a command's accepting edge counts as earlier than the command. You can rely on these outcomes.

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Read request for q while grants for q are in flight, with or without grants of other queues between
     - The request is accepted and continues from the end of the newest earlier grant of q. It does not wait for that grant's cursor update.
   * - Rewind of q while grants for q are in flight
     - The earlier grants send their data as requested. The cursor moves to the head and stays there, and their cursor updates are dropped.
   * - Read request for q accepted after a rewind of q
     - The request is accepted, and its lookup waits until the rewind's table write, so its grant starts at the head. Later requests for other queues wait behind it.
   * - Acknowledge of q with no rewind of q since the last acknowledge of q
     - Deletes only data that the earlier grants have sent and stops at the SDU that holds the cursor, as `Command port`_ states. Read requests of q accepted after it are served as usual.
   * - First acknowledge of q after a rewind of q
     - May delete data not yet sent. Read requests of q accepted after it wait until its last table write, so their grants see its result.
   * - Acknowledge of q that deletes every held byte while grants for q accepted after it are in flight
     - Those grants send nothing of the deleted data. A later request reads the queue as the acknowledge leaves it.
   * - Size query of q at any time
     - Reports the bytes and blocks held, and holds no request. The grants in flight do not change these figures.
   * - SDU committed to q while a grant for q is in flight
     - The SDU is kept and sent by a later request, also when the grant ended exactly at the end of the previous tail.
   * - SDU committed to q while an acknowledge of q runs
     - The SDU is kept, and linked after the last SDU that the acknowledge leaves.
   * - Size query and SDU commit to q in the same cycle
     - Whether the response counts the SDU is free.
   * - Read requests for different queues
     - Independent, served in order.

Register port
-------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``reg_req``
     - in
     - Access request, level.
   * - ``reg_we``
     - in
     - 1 for a write, 0 for a read.
   * - ``reg_addr[7:0]``
     - in
     - Register number.
   * - ``reg_wdata[31:0]``
     - in
     - Write data.
   * - ``reg_ack``
     - out
     - Access complete, high for one ``clk_reg`` cycle.
   * - ``reg_rdata[31:0]``
     - out
     - Read data, valid while ``reg_ack`` is high.

All register port signals are synchronous to ``clk_reg``. To make an access, raise ``reg_req`` with ``reg_we``, ``reg_addr`` and ``reg_wdata`` and hold them until ``reg_ack`` is high, then lower ``reg_req`` for at least one cycle. An access starts only on ``reg_req`` seen high after being seen low, so one access is never taken twice. An access takes 4 to 8 ``clk_reg`` cycles (see the table below).

``reg_ack`` is sampled on the rising edge of ``clk_reg``. The port sees a core reset through a synchronizer. Count the first ``clk_reg`` edge after ``rst_core_n`` falls as edge 1. The port sees the reset from edge 3 in simulation, and from edge 3 or 4 in silicon. Before that edge it runs as if the core were not in reset: an access can still start, and an access that the core performed before the reset can still be acknowledged with its value, so ``reg_ack`` can be sampled high up to edge 3 (edge 4 in silicon). From that edge until the port has seen the end of the reset, no access starts and no ``reg_ack`` is raised.

An access caught by a core reset therefore completes in one of two ways. Either ``reg_ack`` comes with the access's value before the port sees the reset, and that access is complete, or the access is abandoned. An abandoned access is not performed after the reset, and once the reset has ended it completes with ``reg_ack`` and ``reg_rdata`` of zero. An access that starts at edge 1 or 2 (up to edge 3 in silicon) is always abandoned. A ``reg_ack`` that is already high when the core reset is asserted completes its cycle. A write that the core had already performed is undone by the reset itself.

An access starts at the rising edge of ``clk_reg`` that first samples ``reg_req`` high while the port is idle. Count the first ``clk_core`` edge after it as edge 1. The access takes effect at edge 4 in simulation, and at edge 4 or 5 in silicon, where the synchronizer that carries it into ``clk_core`` can take one edge more. Every rule in this document that counts from the edge at which a write takes effect moves one edge later with it.

Count the ``clk_reg`` edge that starts an access as edge 0. The request crosses into ``clk_core``, the core raises its acknowledge at ``clk_core`` edge 4, and the acknowledge crosses back through a second two-stage synchronizer, after which ``reg_ack`` is registered. Edge 4 of ``clk_core`` comes at most four of its periods (38.84 ns) after edge 0, before ``clk_reg`` edge 1 at 40 ns, so in simulation edge 1 samples the acknowledge, edge 3 raises ``reg_ack`` and edge 4 samples it high. In silicon either crossing can take one edge more, and a late core edge (edge 5, at most 48.55 ns) can miss ``clk_reg`` edge 1. When the port lowers its request with ``reg_ack``, the core drops its acknowledge within three ``clk_core`` edges (29.13 ns, or 38.84 ns with a late crossing), and the port is idle once that has crossed back.

.. list-table:: Register access timing, in ``clk_reg`` edges
   :header-rows: 1

   * - From
     - To
     - Simulation
     - Silicon
   * - the edge that starts an access
     - the first edge that samples ``reg_ack`` high
     - 4
     - 4 to 6
   * - the edge that samples ``reg_ack`` high
     - the first edge that can start the next access
     - 3
     - 3 or 4
   * - the first edge that samples ``reg_req`` high, with ``reg_req`` low for one cycle after the last ``reg_ack``
     - the first edge that samples ``reg_ack`` high
     - 5
     - 5 to 8

A request that the port first samples high at the third edge after the last ``reg_ack`` or later therefore gets ``reg_ack`` 4 edges later in simulation and at most 7 in silicon. ``reg_ack`` is high for one cycle whatever ``reg_req`` does, so it is already low at the first edge that can sample ``reg_req`` low.

The testbench checks both edges. The normal runs take edge 4. ``make sim-sync-late`` replaces every synchronizer with a model that takes one edge more, and runs the cases that time a write (power, drain start, BIST start, resets and commands) with every access at edge 5, and again with edge 4 or 5 drawn for each access. In those runs it checks that every access reaches the register file at exactly the edge drawn for it. Every run also times ``reg_ack`` on each access that follows an acknowledged access with no reset between, against the simulation column of the table with the design's synchronizer and against the silicon column with the model.

A register-port reset clears ``reg_ack`` at once and drops any access in flight without an acknowledge. A write in flight takes effect either once or not at all. After the reset, a new access starts once the core has finished the old one.

Registers
---------

Unlisted numbers read zero and ignore writes. Bits outside a register's listed field read zero and ignore writes. RO registers ignore writes unless stated.

.. list-table::
   :header-rows: 1

   * - Number
     - Name
     - Access
     - Reset
     - Contents
   * - 0x00
     - ``ID``
     - RO
     - 0x54584206
     - Design identifier. Bits 7:0 are the revision, which every metal revision and every change of function changes (0x01 in release 1.0, 0x02 in releases 1.1 to 1.3, 0x03 in releases 2.0 and 2.1, 0x04 in release 2.2, 0x05 in release 2.3, 0x06 in release 2.4).
   * - 0x01
     - ``CONTROL``
     - WO
     - 0
     - Bit 0 ``POWER_UP``, bit 1 ``POWER_DOWN``, bit 2 ``BIST_START``. Writing a 1 requests the action. A write with more than one request bit set is refused. Reads zero.
   * - 0x02
     - ``STATUS``
     - RO
     - see below
     - State flags. Writing 1 to bit 11 clears ``REFUSED``, and writing 1 to bit 14 clears ``SUPPLY_LOST``.
   * - 0x03
     - ``BIST_RESULT``
     - RO
     - 0
     - Two bits per macro: 0 not run, 1 pass, 2 fail.
   * - 0x04
     - ``FREE_COUNT``
     - RO
     - 0
     - Blocks in the free list, bits 9:0. The two blocks that ingress holds ready for the next SDUs are not counted.
   * - 0x05
     - ``DROP_COUNT``
     - RO, write clears
     - 0
     - Malformed SDUs dropped, bits 15:0, saturating.
   * - 0x06
     - ``OVERFLOW_COUNT``
     - RO, write clears
     - 0
     - SDUs dropped for lack of a block, bits 15:0, saturating.
   * - 0x07
     - ``ACK_ERROR_COUNT``
     - RO, write clears
     - 0
     - Acknowledge responses with ``rsp_error``, bits 15:0, saturating.
   * - 0x08
     - ``PWR_GOOD_CYCLES``
     - RW
     - 64
     - Cycles that ``pwr_good`` must stay high before it counts, bits 15:0.
   * - 0x09
     - ``PWR_TIMEOUT``
     - RW
     - 0x100000
     - Cycles that a power-up waits for a qualified ``pwr_good``, bits 23:0.
   * - 0x0A
     - ``BIST_CYCLES``
     - RO
     - 0
     - Length of the last BIST run in ``clk_core`` cycles, bits 15:0.
   * - 0x0B
     - ``SCRATCH``
     - RW
     - 0
     - Free for software, bits 31:0.

.. list-table:: ``STATUS`` bits
   :header-rows: 1

   * - Bit
     - Name
     - Meaning
   * - 0
     - ``READY``
     - Initialization is done and no BIST is requested or running, so the data ports accept transfers.
   * - 1
     - ``UPPER_ON``
     - The upper bank is powered, out of isolation and its blocks are in use.
   * - 2
     - ``UPPER_EMPTY``
     - The last power-down drained all 256 upper blocks. Cleared when a power-up request is accepted.
   * - 3
     - ``POWER_BUSY``
     - A power-up or power-down sequence runs.
   * - 4
     - ``POWER_TIMEOUT``
     - The last power-up timed out. Cleared by the next power-up request.
   * - 5
     - ``BIST_BUSY``
     - A BIST request waits for the data ports to close, or BIST runs.
   * - 6
     - ``BIST_DONE``
     - A BIST run has ended since reset.
   * - 7
     - ``BIST_FAIL``
     - The last BIST run found a fault.
   * - 8
     - ``ISOLATED``
     - The upper bank's outputs are clamped.
   * - 9
     - ``PWR_SW_EN``
     - Value of the ``pwr_sw_en`` output.
   * - 10
     - ``PWR_GOOD``
     - Synchronized ``pwr_good``.
   * - 11
     - ``REFUSED``
     - A request of ``CONTROL`` was refused, for example ``BIST_START`` while a queue holds data or a power sequence runs (see `Power control`_ and `Memory BIST`_). Sticky.
   * - 12
     - ``ACK_BUSY``
     - A command runs.
   * - 13
     - ``ALL_EMPTY``
     - No queue holds a block.
   * - 14
     - ``SUPPLY_LOST``
     - Synchronized ``pwr_good`` was seen low while the upper bank served data. Sticky.

After reset ``STATUS`` reads 0x2100 during initialization (``ALL_EMPTY`` and ``ISOLATED``) and 0x2101 after it.

``BIST_RESULT`` numbers the macros as follows: 0 to 3 the lower bank's slices 0 to 3 (bytes 0 to 3, 4 to 7, 8 to 11 and 12 to 15 of a word), 4 to 7 the upper bank's slices, 8 the queue pointer table, 9 the queue count table, 10 the next-pointer table and 11 the free list. Macro m's result is in bits 2m+1 to 2m.

Power control
-------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``pwr_sw_en``
     - out
     - Enables the board's load switch for VDD_SW. Low after reset.
   * - ``pwr_good``
     - in
     - VDD_SW is up. Asynchronous, synchronized on ``clk_core``.

The upper bank (blocks 256 to 511) is off after reset. Only the lower bank's 256 blocks are in use.

A power-up request is accepted when the bank is off and no power sequence, BIST or initialization runs. It raises ``pwr_sw_en`` and waits until ``pwr_good`` has been high for ``PWR_GOOD_CYCLES`` cycles in a row. If that does not happen within ``PWR_TIMEOUT`` cycles, ``pwr_sw_en`` falls again, ``POWER_TIMEOUT`` is set and the bank stays off. Otherwise the bank's clock starts, its reset is released, its isolation is removed and its 256 blocks are added to the free list, about ``PWR_GOOD_CYCLES`` plus 300 cycles after ``pwr_good`` rises.

The wait counts ``clk_core`` edges from the one that raises ``pwr_sw_en``. The power-up goes on at the edge after the ``PWR_GOOD_CYCLES``-th high sample in a row of the synchronized ``pwr_good``, taken on the edges after that one (a setting of 0 counts as 1), and times out at the ``PWR_TIMEOUT`` + 1st edge unless it goes on there. ``PWR_GOOD_CYCLES`` and ``PWR_TIMEOUT`` written during the wait apply to it from the write on. An acknowledge that frees upper blocks while they are added holds the adding until its response, so the power-up can take longer under traffic. ``UPPER_ON`` is then set. While the bank is on, SDUs are given lower and upper blocks in turn as long as both banks have free blocks. Adding the blocks never holds ``s_axis_tready`` low for longer than a block fetch.

A power-down request is accepted when the bank is on and no power sequence, BIST or initialization runs. ``UPPER_ON`` falls at once, and the drain starts. A beat accepted in the next cycle can still take an upper block that the ingress held ready, and that block is written and queued as usual. After that cycle no SDU is given a block of the upper bank, and an SDU is never dropped because the drain began. At the drain's start the upper blocks in the free list and the other upper blocks that the ingress held ready are taken out at once, and the ingress takes lower blocks instead. While the free list holds a lower block, ``s_axis_tready`` is low at the drain's start for no longer than a block fetch. Every upper block that an acknowledge or a dropped SDU frees later is taken out when it enters the free list. An acknowledge that stops inside an SDU keeps that SDU's blocks, and they are not taken out. Upper blocks held by queues stay readable until they are acknowledged, so the power-down finishes only when software has acknowledged them. When exactly 256 upper blocks have been taken out, ``UPPER_EMPTY`` is set, the outputs are clamped, the bank's clock stops, its reset is asserted and ``pwr_sw_en`` falls.

The drain starts one edge after the power-down write takes effect (see `Register port`_), at edge 5 in simulation and at edge 5 or 6 in silicon, and its first cycle ends at the next edge. The table below holds for either, because D is counted from the drain's own start. When the last free block is an upper block that an acknowledge frees, count the edge that first sees its response as edge 0 and call the drain's starting edge D. A beat that needs a block can take it at edges 5 to D+1 and at no other edge. With no other block free, the ingress between SDUs and no beat taking the block, ``s_axis_tready`` is as follows in the cycle that ends at each edge.

.. list-table:: Ready at a drain's start, last free block an upper one
   :header-rows: 1

   * - D, from the response
     - Edge 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7 and later
   * - 0 or earlier
     - high
     - high
     - high
     - high
     - high
     - high
     - high
   * - 1
     - high
     - high
     - low
     - high
     - high
     - high
     - high
   * - 2
     - high
     - high
     - low
     - low
     - high
     - high
     - high
   * - 3
     - high
     - high
     - low
     - low
     - low
     - high
     - high
   * - 4
     - high
     - high
     - low
     - low
     - high, spare
     - low
     - high
   * - 5 or later
     - high
     - high
     - low
     - low
     - high, spare
     - high
     - high

At D = 4 the block waits as a spare in the drain's first cycle, and is dropped unless a beat takes it there.

Lower-bank traffic continues through both sequences without loss. A request that is not accepted sets ``REFUSED`` and changes nothing else.

Loss of the switched supply
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The power controller does not act on ``pwr_good`` while the bank serves data, so a loss of VDD_SW is only reported. The bank serves data from the cycle in which a power-up removes its isolation until the cycle in which a power-down clamps it again, that is while ``UPPER_ON`` is set and while a power sequence runs with ``ISOLATED`` clear. ``SUPPLY_LOST`` is set in every cycle that follows a cycle in which synchronized ``pwr_good`` reads low while the bank serves data. ``pwr_good`` passes two ``clk_core`` flip-flops, so a low that lasts two ``clk_core`` cycles or more is always seen, and a shorter one may be missed. A normal power-up or power-down never sets the bit, because ``pwr_good`` is qualified before the isolation is removed and falls only after ``pwr_sw_en``, which falls after the bank is clamped.

The bit stays set until a write to ``STATUS`` with bit 14 at 1, or a core reset. A register-port reset leaves it as it is. A register access takes effect at one ``clk_core`` edge, at which a write changes the registers and a read samples them. A loss that sets the bit at the edge of a clearing write leaves it set, and while the loss lasts the bit is set again in every cycle, so a clearing write then has no effect. A loss that set the bit before the clearing write takes effect is cleared with it, so read ``STATUS`` again after clearing the bit.

A loss destroys the contents of all four upper macros. Every SDU that has a block in the upper bank is damaged, and the registers do not tell which queues hold upper blocks. Until the power-down below has clamped the bank's outputs, a grant that reaches an upper block still sends the right number of beats with the right ``m_axis_tkeep``, ``m_axis_tlast`` and ``m_axis_tdest``, because block links and lengths are held in the always-on tables, but the data bytes of those blocks are undefined. Lower blocks are read correctly throughout. A BIST run in this state tests the upper macros while ``UPPER_ON`` is set, and its results for them are meaningless.

When you read ``SUPPLY_LOST`` set, do the following:

#. Stop issuing read requests, and commands other than those below, until the last step.
#. If a power-down that you requested is still running, go on to the next step. Otherwise wait until ``READY`` is set and ``BIST_BUSY`` and ``POWER_BUSY`` are clear, which lets a running power-up finish, then write ``POWER_DOWN`` to ``CONTROL`` and check that ``REFUSED`` stays clear. ``UPPER_ON`` falls, and after one more cycle no SDU is given an upper block.
#. For every queue, rewind it, which reports the bytes that it holds, and acknowledge that many bytes, which frees all of its blocks. The rewind is needed because only the first acknowledge after a rewind deletes data that has not been sent. Data in the lower blocks of those queues is dropped with the rest. An SDU that was being received when the power-down began is queued only once its last beat has arrived, so repeat this step until ``UPPER_EMPTY`` is set.
#. Wait until ``POWER_BUSY`` is clear. The bank is then isolated, its reset asserted and ``pwr_sw_en`` low.
#. Write 1 to bit 14 of ``STATUS`` to clear ``SUPPLY_LOST``, and read ``STATUS`` to see that it stays clear.

You can then power the bank up again as usual. ``PWR_GOOD`` follows the board's ``pwr_good``, so with a board that drops it with ``pwr_sw_en`` the restored supply shows only in the power-up itself, and if the board's supply does not return, the power-up times out and sets ``POWER_TIMEOUT``.

Memory BIST
-----------

Writing ``BIST_START`` runs the memory test on all twelve macros. It is accepted only while every queue is empty and no power sequence (its drain and reseed included), initialization or BIST runs. Otherwise ``REFUSED`` is set and nothing else changes. A ``BIST_START`` that takes effect up to 4 edges after the last beat of an SDU into an empty buffer is accepted, and the SDU is lost with the run; from the 5th edge it is refused. Read requests can hold the SDU's table pass back by up to two cycles, which moves these edges as far. A queue emptied by an acknowledge counts as empty from the 2nd edge after the response. A transfer in progress does not refuse it: an SDU being received, a read request or a command is finished as described below, and the data that it leaves is lost with the run.

The write takes effect at one ``clk_core`` edge, called E here, as any register write does. From E, ``BIST_BUSY`` is set and ``READY`` is clear, and each data port closes at its next transfer boundary. A ready that is low from an edge is low in the cycle after that edge and stays low until ``READY`` is set again after the run.

.. list-table::
   :header-rows: 1

   * - Port
     - Last transfer accepted
     - Ready low from
   * - read request
     - on E
     - E
   * - command
     - on E
     - E
   * - ingress, between SDUs after E (no beat on E, or the beat on E ended its SDU)
     - on E
     - E
   * - ingress, with an SDU in progress after E (its first beat accepted on E or earlier, its last beat not)
     - the SDU's last beat, with ``s_axis_tready`` as usual until then
     - the edge that accepts that last beat

A first beat offered while ``s_axis_tready`` is high in the cycle that ends at E is still accepted on E, and its SDU is then received whole. No first beat is accepted after E until the ports reopen, so no SDU is split by BIST. BIST then waits until every port is quiet: every SDU whose first beat was accepted on E or earlier has been received and queued, or dropped and its blocks returned, every grant of a request accepted on E or earlier has left the egress, and every command accepted on E or earlier has had its response and freed its blocks. The run starts once all of these have held for 8 cycles in a row. If the source holds back the rest of its SDU, or ``m_axis_tready`` stays low, BIST waits for them. A core reset during the wait ends it without a run, as any core reset ends everything else, and the ports open after the initialization.

While BIST runs, ``BIST_BUSY`` is set and the data ports are not ready. Each macro gets a walking-ones data test, a power-of-two address test and March C-, each to its own depth. The upper bank's macros are tested only while ``UPPER_ON`` is set and are reported as not run otherwise. The run takes at most 11,000 cycles, counted from its start after the wait. At its end ``BIST_RESULT``, ``BIST_FAIL``, ``BIST_DONE`` and ``BIST_CYCLES`` are written, and the queue tables and free list are initialized again, with the upper blocks included while the bank is on, and no queue counts as rewound. The contents of all queues before BIST are lost, including an SDU that was finished during the wait. ``READY`` returns after the initialization.

Pass-through
------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``fh_dl_in[159:0]``
     - in
     - Fronthaul downlink bus from the west.
   * - ``fh_dl_out[159:0]``
     - out
     - The same bus, two ``clk_core`` cycles later.

``fh_dl_out`` equals ``fh_dl_in`` as sampled two ``clk_core`` edges earlier. The two stages are cleared by the core reset.

Test
----

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``scan_en``
     - in
     - Scan shift enable. Tie low in functional use.
   * - ``test_mode``
     - in
     - Test mode. Tie low in functional use.
   * - ``scan_in[5:0]``
     - in
     - Chain inputs.
   * - ``scan_out[5:0]``
     - out
     - Chain outputs.

Chains 0 to 3 hold ``clk_core`` registers on VDD, chain 4 the ``clk_reg`` registers, and chain 5 the upper bank's registers on VDD_SW. Shift runs at 20 MHz with both clocks.

While ``test_mode`` is high, the upper bank is out of isolation, its reset is inactive, its clock runs, and ``pwr_sw_en`` is high, so that a shift cannot switch off the rail under test. You must keep VDD_SW on and wait for ``pwr_good`` before shifting.
