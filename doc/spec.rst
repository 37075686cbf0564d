Transmit buffer specification
=============================

The transmit buffer (``txb``) holds RLC data for 256 queues, 64 users with four logical channels each, in 512 blocks of 64 bytes. A block is four 128-bit words. Blocks 0 to 255 sit in the lower bank and blocks 256 to 511 in the upper bank. Each bank is four two-port 1024x32 SRAMs side by side. One bank word is one address in all four macros, and slice i of a word (bytes 4i to 4i+3) is macro i. The upper bank and its write and read registers run on VDD_SW, which a board load switch can remove. Everything else runs on VDD. The design runs on ``clk_core`` at 103 MHz (9.71 ns at the slow corner) and has a register port on ``clk_reg`` at 25 MHz.

What you see at the ports and registers is given in *Transmit buffer interface* and is not repeated here. This document gives the structure behind it, the floorplan, clocking and power, and the sizes and margins that the implementation must meet.

Levels and names
----------------

.. list-table::
   :header-rows: 1

   * - Level
     - Contents
     - Supply
     - Modes
   * - ``txb``
     - every unit, the lower bank flat, the four queue-manager and free-list SRAMs, the isolation clamps
     - VDD, VSS
     - ``func``, ``func_sw_off``, ``shift``
   * - ``upper_bank``
     - one ``data_bank`` instance, holding the upper bank's four 1024x32 SRAMs with their write, read-address, read-data and BIST enable registers
     - VDD_SW, VSS
     - ``func``, ``shift``

``upper_bank`` is a hardened partition placed in the northeast corner of ``txb``. The lower bank is the same ``data_bank`` module instantiated flat, and both banks have the same pipeline and latency. A block pointer is 9 bits wide. Bit 8 selects the bank and bits 7:0 the row. The bank word address is the row followed by the word number (10 bits).

The clocks are ``clk_core`` and ``clk_reg``. The resets are ``rst_core_n`` and ``rst_reg_n`` at the top and ``rst_n`` of ``upper_bank``, which the power controller drives. Sign-off uses one configuration per level, each with its own locked limits.

Units
-----

.. list-table::
   :header-rows: 1

   * - Module
     - Job
   * - ``ingress``
     - AXI4-Stream slave. Writes each SDU from the first byte of a fresh block, links its blocks and hands the complete SDU to the queue manager. Keeps two prefetched free blocks so that allocation never stalls a beat. Drops malformed SDUs and hands their chains to the queue manager to be freed. A chain dropped while the one before it still waits is linked behind that one.
   * - ``queue_manager``
     - Pointer, count and next-pointer tables with their read-modify-write pipeline. Runs enqueue, transmit update, acknowledge, rewind and size query, forwards the newest in-flight word of a queue to every lookup, and walks acknowledged and dropped chains back to the free list.
   * - ``free_list``
     - Free block pointers in two rings of one macro, one ring for each bank. One sequencer owns every write to it (initialization, frees and reseed) and runs the drain.
   * - ``egress``
     - Read request front end, read sequencer with the pointer loop, bank read mux, staging buffer, byte packer and AXI4-Stream master.
   * - ``data_bank``
     - Four SRAM wrappers with the write, read-address, read-data and BIST enable registers at their pins.
   * - ``bank_isolation``
     - AND clamps on every ``upper_bank`` output, on the VDD side.
   * - ``power_control``
     - Drain, isolate, switch-off, power-good qualification, reset release, de-isolate and reseed.
   * - ``register_port``
     - ``clk_reg`` side of the register port and the handshake into ``clk_core``.
   * - ``register_file``
     - ``clk_core`` control and status registers and the event counters.
   * - ``mbist``
     - Walking ones, power-of-two address and March C- on all twelve macros.
   * - ``passthrough``
     - The two register stages of the fronthaul downlink bus.
   * - wrappers
     - ``sram_1024x32``, ``sram_256x32``, ``sram_512x16``, ``clock_gate`` (sg13g2_slgcp_1), ``sync_cell`` (two flops), ``reset_sync``, ``iso_and`` (sg13g2_and2_1, kept by name).

Memories
--------

Port A of every macro writes and port B reads. In BIST the macro takes its BIST pins instead (A_BIST for writes, B_BIST for reads), driven from the same registers. Both ports' periphery is thereby tested. A_DLY and B_DLY are tied to 1 and the bit masks are driven.

.. list-table::
   :header-rows: 1

   * - Macro
     - Count
     - Use
     - Word
   * - RM_IHPSG13_2P_1024x32_c2_bm_bist
     - 4
     - lower bank, flat in ``txb``
     - one 32-bit slice of a bank word
   * - RM_IHPSG13_2P_1024x32_c2_bm_bist
     - 4
     - upper bank, in ``upper_bank``
     - one 32-bit slice of a bank word
   * - RM_IHPSG13_2P_256x32_c2_bm_bist
     - 1
     - queue pointer table, one word per queue
     - pointer word
   * - RM_IHPSG13_2P_256x32_c2_bm_bist
     - 1
     - queue count table, one word per queue
     - count word
   * - RM_IHPSG13_2P_512x16_c2_bm_bist
     - 1
     - next-pointer table, one word per block
     - next-pointer word
   * - RM_IHPSG13_2P_512x16_c2_bm_bist
     - 1
     - free list, the lower ring at addresses 0 to 255 and the upper ring at 256 to 511
     - block pointer in bits 8:0

.. list-table:: Table words
   :header-rows: 1

   * - Word
     - Bits
     - Field
   * - pointer
     - 8:0
     - head block, always the first block of an SDU
   * -
     - 17:9
     - cursor block
   * -
     - 26:18
     - tail block, the last block of the last SDU
   * -
     - 27
     - cursor at end, set when every held byte has been sent
   * -
     - 31:28
     - zero
   * - count
     - 15:0
     - held bytes, 0 to 32,768
   * -
     - 25:16
     - held blocks, 0 to 512
   * -
     - 31:26
     - cursor byte offset in the cursor block
   * - next pointer
     - 8:0
     - next block of the queue
   * -
     - 14:9
     - bytes in this block minus one
   * -
     - 15
     - this block ends an SDU

Queues and blocks
-----------------

A queue is a chain of blocks from its head to its tail, linked through the next-pointer table. It is empty when its held-block count is zero, and the other fields are then undefined. Every block of an SDU but the last holds 64 bytes. The last has its length in the next-pointer word and the SDU-end bit set. You find the end of the queued data from the tail pointer and the tail block's length, and no pending-byte count is kept.

The next-pointer word is written in two parts by its bit mask. Ingress writes the whole word of every block of an SDU but the last, and only bits 15:9 of the last. The enqueue of a later SDU then writes bits 8:0 of the old tail and leaves its length and SDU end intact.

The cursor marks the next byte to send. When a grant ends exactly at the end of the tail block, the cursor stays on the tail with the cursor-at-end bit set, because a 6-bit offset cannot hold 64 and the tail has no successor yet. The next enqueue moves the cursor to its first block with offset 0 and clears the bit.

Because the head always sits at the start of an SDU, an acknowledge deletes whole SDUs. A rewind moves the cursor to the head with offset 0 and clears the bit.

Pipeline
--------

Edge numbers count ``clk_core`` rising edges from the first event of each row.

.. list-table::
   :header-rows: 1

   * - Path
     - Schedule
   * - ingress write
     - Beat accepted at edge 0, bank write register at edge 1, SRAM write at edge 2.
   * - enqueue commit
     - The SDU's last beat is accepted at edge 0 and its last word written at edge 2. The commit enters the queue manager at edge 2, the tables are sampled at edge 3 and captured at edge 4, the new words go to the table write registers at edge 5 and are written at edge 6. When lookups take the slot of edge 3, each of these steps comes one or two edges later (`Table slots`_). A read request accepted at edge 8 samples the tables at edge 9 or later and sees the SDU.
   * - read request to data
     - Request accepted at edge 0, tables sampled at edge 1 and captured at edge 2, block register at edge 3, bank read-address register at edge 4, SRAM read at edge 5, read-data register at edge 6, then clamp, bank mux and packer into the output register at edge 7.
   * - pointer loop
     - The capture register at the next-pointer RAM's output holds the entry of block X (its successor, length and SDU end) at edge 0. Its successor field addresses the RAM directly, the RAM samples it at edge 1 and the entry of next(X) is captured at edge 2. The sequencer therefore knows each block's successor and length before it reads that block's second word, and the loop needs two cycles per block.
   * - transmit update
     - The sequencer issues a grant's last word at edge 0 and loads the update register at edge 1, with the grant's last block, the offset after it, whether it ended at the end of that block's data, and that block's successor. The successor is the one that the sequencer read, or for a grant that ended at the end of its tail block the block that an enqueue linked after the tail, once the egress has seen that link (`Lookup forwarding`_). The update enters the tables in the cycle after edge 1 unless an enqueue or a lookup takes that cycle, and is written 4 edges after it enters. A second update can wait behind it, so the next grant's last word is not held up.
   * - queue switch
     - While a grant streams, the egress looks up to two further requests ahead (the pending and the queued grant). A lookup result that comes from the tables has its cursor block's entry read in the cycle the result arrives and its successor's entry in the cycle that first entry arrives. A grant that continues an earlier grant of its queue takes both entries from that grant.
   * - acknowledge walk
     - One next-pointer read per block, issued while the previous block is decided. One block is freed every two cycles while port B is free, and at least one every four cycles under full traffic.
   * - release walk
     - The same walker returns the chains of dropped SDUs at the same rate, one block per next-pointer read. It gives the walker up to an acknowledge from the cycle in which that acknowledge's wait ends until its commit, parking between two blocks within two cycles, and then goes on where it stopped.

The first beat of a grant carries the bytes from the cursor to the end of its 16-byte word, in the low lanes. The packer never waits for a second word before the first beat.

The read sequencer issues one word per cycle, so a block of four words takes four cycles, and the loop of two registers (the macro's input register and the capture register) leaves two cycles spare. The plan's loop ran from a block register through the RAM and a forwarding select back to the block register, three registers with one cycle spare. Addressing the RAM from the captured successor field removes the block register from the loop, and the spare cycles absorb a lost port B slot. The first word of a grant is read before its block's entry has arrived and is completed one stage later, on its way to the packer.

An arriving entry is taken up only for a block whose number is known without it, from an entry already held, a table result, the hand-over or an enqueue link. A tail whose next field has not been linked yet can name any block, its own included. Matching an arriving entry against the next field of that same entry would therefore take a tail's own entry as its successor's, and the grant would run on through stale blocks.

Queue switch timing
~~~~~~~~~~~~~~~~~~~

A queue switch costs no idle cycle when the first beat of the new grant is taken on the edge after the last beat of the grant ahead. The request lead is the number of edges from the edge that accepts the request to the edge that takes that last beat. The least lead L at which no switch idles is the read path of the table above plus the delays that the new grant's block entries can meet.

.. list-table::
   :header-rows: 1

   * - Delay
     - Edges
   * - read path, from the accepting edge (0) to the edge that takes the first beat (8), less the one edge after the last beat ahead
     - 7
   * - cursor in the last word of a block, whose second word lies in the block named by the cursor block's entry
     - 1
   * - cursor entry read behind a read of the grant ahead, because the egress serves the active grant's blocks first on port B of the next-pointer RAM
     - 1
   * - least lead L
     - 9

A lookup never waits for an enqueue, because lookups go ahead of enqueues in the table pipeline (`Table slots`_). L therefore holds with an SDU committed on any edge around the request.

Two more delays of one edge each were removed from the RTL, and with them L was 10. A lookup of a queue whose previous grant finished on the accepting edge waited for that grant's transmit update, and it now takes its position from the waiting update (`Lookup forwarding`_). An acknowledge's last pass could take port B ahead of the cursor entry read, and it now waits while the egress has an entry read to make (`Table slots`_). A switch behind a grant that took all of its queue's data, and so ended at the end of the tail block, cost up to 4 more edges, because the next grant of that queue waited for the transmit update or read the old tail's entry again to find the block linked after it. The egress now takes that block from the queue manager's enqueue links (`Lookup forwarding`_), and such a switch meets the same L. The request lead sweep keeps a spare block in every queue and does not reach that case. The run ``emptying_rotations`` below does, and none of the 1,129 pairs that it judges idles (up to 4 cycles before the change).

The testbench's request lead sweep (run ``request_leads``, also inside ``latency``) measures the same L. No pair idled from a lead of 9 edges on, and at 8 edges a grant starting in word 3 behind a 6-beat grant idled one cycle while SDUs arrived. Below L a grant idles at most L less its lead. The interface therefore states 9 edges, with no margin over the design.

The run ``emptying_rotations`` (also inside ``latency``) measures the switch after a grant that took all of its queue's data. It rotates two queues (grants of 8 and 4 beats) and three queues (8, 4 and 8 beats), and every grant asks for exactly the one SDU that its queue holds, so it ends at the end of the tail block and the next grant of that queue starts in the block linked after it. Whole-block SDUs arrive at full rate, and size queries and acknowledges of the data that the window before sent run beside the rotation. The request lead L is swept from 9 to 18 edges, and the last beat of each new SDU edge by edge from L + 9 edges before the last beat of its queue's previous grant to L - 1 edges before it (two queues) or L - 9 edges before it (three queues). With ``rd_req_valid`` held high the port sets the lead, and the SDU's last beat is swept from 32 to 8 edges before. A pair is judged when the new SDU's last beat came on or after the accepting edge of that previous grant, which therefore found no more data, and at least 8 edges before the accepting edge of the new request, which therefore sees the SDU (enqueue commit row of `Pipeline`_). The judged pairs count in ``switch_idle_cycles`` and are reported as ``emptying_switch_pairs`` and ``emptying_switch_idle_cycles``.

A requester that keeps ``rd_req_valid`` high gets the leads below, from the same sweep. The second request of a burst is accepted two edges after the first, because the egress issues a lookup at most every other cycle, so it leads a grant started from an idle egress by the grant's beats plus 5. Later requests wait for a lookup slot and lead by more.

.. list-table::
   :header-rows: 1

   * - Beats of the grant ahead
     - Least lead at a burst's start
     - Least lead later in the burst
     - Margin over L
   * - 4
     - 9
     - 13
     - 0
   * - 5
     - 10
     - 12
     - 1
   * - 6
     - 11
     - 15
     - 2
   * - 7
     - 12
     - 20
     - 3
   * - 8
     - 13
     - 22
     - 4

The second request of a burst behind a 4-beat grant meets L exactly. A change that adds an edge to the read path or to the entry reads, or that makes the port take a held request one edge later, breaks the promise for that case, and the sweep fails on it.

Lookup forwarding
~~~~~~~~~~~~~~~~~

The table cursor of a queue is behind while a grant of that queue is in flight, because the grant's transmit update is written only after its last word has been read. A lookup of such a queue therefore takes its position from the newest grant of the queue, not from the tables. The position is the grant's last block, the offset after its last byte, whether it ended at the end of that block's data, and the grant's own last block of the queue (its tail at lookup). The egress also hands over the entries of the last block and of its successor that the earlier grant read.

.. list-table::
   :header-rows: 1

   * - Newest grant of the queue that sends data, when the lookup is issued
     - Position of the new grant
   * - none
     - from the tables, with every write ahead of the lookup forwarded
   * - just ahead in output order, with no grant between
     - from the sequencer as that grant ends
   * - further ahead, with grants of other queues or grants of its own queue that send nothing between
     - from the end position that the sequencer hands over when that grant finishes
   * - finished, update not yet written
     - from the newest waiting update, which the egress sends with the lookup
   * - a lookup of the queue with a nonzero budget still in the table pipeline
     - the lookup waits until that result has arrived, at most 2 cycles

A grant sends nothing when its budget is zero or its own lookup found the queue empty or the cursor at its end, and such grants are passed over, as are rewound grants. A grant that continues an earlier one and finds no data left hands over the earlier grant's end.

The new grant's own lookup still reads the tables and gives the queue's current tail. A grant that ended at the end of its tail block while an enqueue has since linked a new SDU after it is continued as follows: when the new tail equals the earlier grant's tail, the new grant sends nothing (cursor at end); otherwise it starts at the block linked after the old tail, with offset 0. Entries of the old tail that were read before the link have a stale next field. The hand-over's copies get the linked block written into that field, and so does the sequencer's copy when a grant that continues the one just ahead starts inside the old tail. The grant ahead has watched its tail since its table result, and the enqueue that moved the tail reported its link no later than the cycle in which the new grant's result arrived, so the linked block is known when the new grant starts. Any read of the old tail still in flight is discarded.

A rewind of a queue marks every grant of that queue then in flight as rewound. A rewound grant still sends its data, but its transmit update is dropped and no later lookup continues from it. A transmit update of the queue that still waits in the egress when the rewind's first pass enters the table pipeline is dropped in that cycle as well, because a pass that has been passed over four times goes ahead of it and the update would move the cursor off the head. An acknowledge marks no grant that read the tables. The last block that its walk frees can be the tail at which the earlier grants ended, and a later grant of its queue that continues them then starts after the end of that block, at the block linked there, which the walk keeps, or nowhere. The freed block's number can return as the queue's new tail or in another queue's links, where it would fool the continuing grant's compare of tails and its watch for a link. The queue manager therefore reports every last pass in the cycle of its table write (``tail_mark``, with the last freed block in ``tail_mark_block``, and ``tail_mark_empty`` set when the queue is left empty). The egress turns every grant of that queue in flight that continues another and whose own table tail is that block into one of zero bytes that no lookup continues. Such a grant was looked up while that block was the tail, and all of the SDU that ends there had been sent, so it has nothing to send. When the queue is left empty, every continuing lookup of the queue whose table result has not arrived is turned the same way. Each of those was accepted before an SDU committed after the last pass had to be seen (*Transmit buffer interface*, Ingress). A grant that read the tables sends only SDUs linked during the walk or committed after it, and its transmit update must be kept, or the next request would send them again.

A grant that ends at the end of its queue's tail block cannot name the block after it, because that block did not exist when the grant was looked up. The queue manager therefore reports every enqueue link to the egress (``enqueue_link_valid``, with the old tail in ``enqueue_link_block`` and the block linked after it in ``enqueue_link_next``) in the cycle whose edge writes it. These come from the table write registers, so every compare with them is one of registered values. The egress watches the links for the tail of every grant from the grant's table result on, because a table result already names the tail after every enqueue ahead of its lookup. It watches them also for the hand-over's tail and for the block of both waiting transmit updates whose grant ended at the end of its tail block. The block found is used as follows.

.. list-table::
   :header-rows: 1

   * - Case
     - Use of the linked block
   * - transmit update of a grant that ended at the end of its tail block
     - carried as the update's successor, so the update reads no next-pointer entry, and a lookup forwarded from it starts at the linked block with offset 0
   * - such an update with no link seen when its lookup is issued
     - the egress forwards the end of the tail (``lookup_forward_at_end``, cursor-at-end set). The queue manager moves the position to the linked block with offset 0 when a link written on the edge that samples the tables for the lookup, or on one of the two edges after it, names that tail. The first two are compared in stage 1 and the last in stage 2. A position left at the end gives a grant that sends nothing.
   * - grant that continues or links to one that ended at the end of its tail block, with the tail moved
     - the grant starts at the linked block with offset 0. A waiting grant with a nonzero budget reads the linked block's entry after its table result has arrived and before it starts. One that links to such a hand-over reads it for the hand-over. One that continues the active grant reads it while that grant streams its tail block, provided that its own table tail lies past the old tail, and the sequencer holds it as the tail's successor. A grant with a zero budget reads nothing, since it sends nothing.
   * - hand-over entries of the old tail read before the link
     - the linked block is written into their next field

The links written before the lookup's edge are those that the egress has already taken, and the three checked by the queue manager are those of the enqueues selected before the lookup that the egress could not have seen. The egress therefore finds every link of a grant's tail, and a lookup never waits for a transmit update.

The entry of a linked block is read for a grant only once that grant's table result has arrived, as the cursor entry of a result from the tables, as the hand-over's read or the sequencer's read-ahead for a waiting grant, or as the current block's read after a continuing grant has started. Every enqueue selected before the grant's lookup has written its link by the end of the cycle in which the result arrives, and a read never shares an edge with a write of its entry.

A link can still be written to a block while a read of that block is in flight, on the edge that captures the entry or on the edge that takes it up, and the read then returns the old next field. The egress compares both read stages with ``enqueue_link_block`` and writes ``enqueue_link_next`` into the next field of such an entry as it arrives. It does the same to its held copies of the block linked after a tail (the sequencer's and the hand-over's) when an enqueue links that block in turn. Every entry that a grant takes up therefore holds every link written before the edge that takes it up, and an entry that serves one grant can serve a later grant of the queue as well. The address of a successor's read, and the block that the sequencer moves to, take the next field with that link written in as well. A block whose entry is read for its successor can be an old tail that an enqueue links while the read is in flight, when it is read for a hand-over or for a grant that continues one, and the field from the RAM then names no block of the queue.

Table slots
~~~~~~~~~~~

The pointer and count tables are read and written together, one queue per cycle. The table pipeline takes one operation per cycle in this order: lookup, enqueue, transmit update, command pass. An enqueue that a lookup passes over waits in a holding register of the queue manager and goes in the next cycle without a lookup. The egress issues a lookup at most every other cycle, and the ingress sends two enqueues on consecutive cycles only when the second SDU ends inside a block, after which it pauses for a cycle. The holding register therefore needs one place, an enqueue waits at most two cycles, and the ingress is never held up. A lookup of a queue whose transmit update waits takes its position from that update and is never held back for it. An acknowledge's last pass waits while the egress has a next-pointer read to make, because the pass also reads port B of that RAM. A command pass that has been passed over four times goes ahead of lookups and updates, and an acknowledge's first pass goes ahead of a transmit update of its own queue, which can only be that of a grant accepted after it. Such an update is also held in the cycle in which the acknowledge's wait ends, so the first pass reads the cursor that the earlier grants leave. At full rate (grants of 4 beats or more, SDUs of whole blocks) the ingress commits at most one SDU and the egress makes at most one lookup and one transmit update in any four cycles.

.. list-table:: Slots in any four cycles at full rate
   :header-rows: 1

   * - Port
     - Ingress
     - Egress
     - Commands
   * - pointer and count tables, port B (read)
     - 1 enqueue
     - 1 lookup, 1 transmit update
     - at least 1 left (first pass, last pass)
   * - pointer and count tables, port A (write)
     - 1 enqueue
     - 1 transmit update
     - at least 1 left (rewind, last pass)
   * - next-pointer table, port A (write)
     - 1 block entry, 1 enqueue link
     - none
     - none
   * - next-pointer table, port B (read)
     - none
     - at most 3: one entry per block streamed, the cursor entry and its successor for a grant looked up from the tables, and the linked block's entry for a grant that links to a hand-over at the end of its tail or continues the active grant past its tail
     - at least 1 for the walk, and one read per acknowledge for its last pass

Port B of the next-pointer RAM serves, in this order, the table pipeline (a transmit update that ended at the end of its tail block with no link of that tail seen, and the acknowledge's last pass), the walk once it has waited two cycles, the egress, and the walk. The last pass is issued only in a cycle in which the egress has no entry read waiting, unless it has been passed over four times. The egress reads the entries of the active grant's blocks first and then those of the waiting grants. Duplicate reads are removed as follows, which keeps the egress to three reads in four cycles.

* The transmit update carries the successor that the sequencer read, or the block linked after its tail, so the update reads the RAM only in the case above.
* A grant that continues one that ended at the end of its tail block reads the linked block's entry, not the old tail's again.
* A grant that continues the one just ahead inside a tail that has moved writes the linked block into its copy of the tail's entry and does not read that entry again.
* A grant that continues an earlier grant takes the entries that grant holds.
* No entry is read while a read of it is in flight.

A read is never issued on the edge that writes the same entry. Ingress block entries and enqueue links share port A through a two-entry queue, which an enqueue link passes. The free list's port B serves allocation (at most one pop per four cycles at full rate) and the drain's cycling.

Hazard rules
------------

The table macros have no read-write conflict handling. The queue manager therefore keeps these rules.

* Table reads never meet a write of the same address on one edge. Every lookup compares its queue with the capture and write stages and takes the newest word of that queue.
* An enqueue is committed only after the SDU's last word has been written.
* A lookup of a queue with a grant in flight takes its position from the newest grant of that queue, as *Lookup forwarding* states, and never from the tables.
* A lookup of a queue with a transmit update waiting in the egress takes its position from the newest such update, and of two waiting updates of the same queue from the later one. When that update's grant ended at the end of its tail block, the block linked after the tail comes from the enqueue links that the egress has seen, or from the queue manager's three newest links for an enqueue selected before the lookup, as *Lookup forwarding* states. The lookup is never held back for the update.
* The transmit update compares the grant's last block with the current tail. If an enqueue has moved the tail since the lookup, the cursor moves to the block that the enqueue linked, with offset 0 and the cursor-at-end bit clear, instead of setting the bit. That block is the update's own successor when the egress has seen the link. Otherwise the update reads the tail's next-pointer entry on the edge that samples the tables, and the queue manager forwards over it the three newest enqueue links, those written on that edge and on the two edges after it, as it does for a lookup. An enqueue sampled up to the edge before the update therefore reaches it through the RAM or through one of those three, and one sampled after the update finds the cursor-at-end bit. The acknowledge's last pass reads the last freed block's entry in the same way.
* A command of queue q counts every read request of q accepted on or before its own accepting edge as earlier. The rules of each command are in the table below.
* A 256-bit register holds one rewound bit per queue. A rewind's first pass sets the bit of its queue, and the end of the next acknowledge of that queue clears it (its last pass, or its response when it deletes nothing). An acknowledge reads the bit on its accepting edge. Only an acknowledge that finds the bit set may delete data at or past the cursor.
* An acknowledge waits for no grant accepted after it. A grant of its queue that continues another is kept from a freed old tail by the tail mark of *Lookup forwarding*.
* A release marks and commits each free in the cycle in which the free is written, so it never leaves an uncommitted free behind. It frees nothing from the end of an acknowledge's wait to that acknowledge's commit, because its commit would otherwise publish the acknowledge's kept frees before the last pass re-reads the last freed block's entry.
* A release reads no entry of its chain before every link of that chain is written. The ingress offers a release one cycle after the SDU's last beat, when the SDU's last link has left its link register, or two cycles after the last SDU joined it, when the joining link has left. Chains dropped while a release is on offer or in its walk collect in a second release, each linked behind the one before, and that release is offered when the first is taken, so a stream of drops never extends the release on offer. The queue manager takes a release while ingress links still wait in its link queue, and the walk's first read waits until the links queued on the taking edge are written. A link queue stays filled while enqueues and ingress links meet in every cycle, and a release that waited for it to empty could wait for as long.
* The acknowledge walk deletes an SDU only once it has reached that SDU's end and the SDU fits in the byte count. It sends every block it passes to the free list, which holds them back: it keeps those of an SDU that fits (mark), drops those of an SDU that does not (cancel), and hands them out only after the walk's last pass (commit). The last block of the deleted range is therefore freed only after that pass. The last pass applies the deleted bytes and blocks as a change to the count word, so enqueues made during the walk stay counted, and re-reads the last block's next pointer if the tail has moved, so that an SDU linked during the walk becomes the new head.
* The walk compares every freed block, and the kept block, with the cursor block read by its first pass. On a match the cursor moves to the new head with offset 0, unless a transmit update has moved the cursor since.
* The memory enables stay low for two cycles on each side of every BIST enable change. The macro datasheet asks for one.

.. list-table:: Commands and the grants of their queue
   :header-rows: 1

   * - Command
     - Waits before its first pass for
     - Later requests of its queue
     - Grants of its queue in flight
   * - size query
     - nothing
     - not held
     - not affected
   * - rewind
     - the lookup of every earlier request
     - held until its first pass enters the tables
     - send their data, transmit updates dropped, also those still waiting for finished grants
   * - acknowledge of a queue that is not rewound
     - the last word read of every earlier grant and their transmit updates, then the walker, which a release gives up within two cycles
     - not held
     - earlier ones read their data before the walk starts. The walk stops at the SDU that holds the cursor of its first pass, unless the cursor is at the end and every held byte was sent. Later ones that continue another and were looked up while the freed block was the tail send nothing (tail mark).
   * - acknowledge of a rewound queue
     - as above
     - held until its last pass enters the tables, or until its response when it deletes nothing
     - earlier ones read their data before the walk starts

Freed blocks of an acknowledge can never be read again by an earlier grant, because the walk starts only after those grants have read their last word and is committed at least 8 cycles later, after the last of those reads has left the banks. A later grant reads from the cursor on, which the walk of a queue that is not rewound never passes, and a later grant of a rewound queue is looked up only after the last pass. A later grant that continues from the end of the last freed block starts at the block linked there during the walk, or sends nothing by the tail mark.

Free list
---------

The free list keeps the pointers of the free blocks in its 512x16 macro as two rings, one for each bank.

.. list-table::
   :header-rows: 1

   * - Ring
     - Addresses
     - Holds
   * - lower
     - 0 to 255
     - blocks 0 to 255
   * - upper
     - 256 to 511
     - blocks 256 to 511

A pointer always goes to the ring of its bank, which its bit 8 selects. A ring has as many entries as its bank has blocks, so it never overflows. Each ring has four pointers of 9 bits, a position and a wrap bit. The head is the next entry to read and the tail the next to write. The mark ends the frees that the running acknowledge keeps, and the committed pointer ends the entries that may be read. The macro address of an entry is the ring bit followed by the position.

Reads fill an output queue of three pointers, from which the ingress takes its two spares. A pointer committed at edge 0 is read at edge 1, captured at the macro's pins at edge 2, enters the output queue at edge 3 and becomes a spare of the ingress at edge 4. This block fetch of four cycles is the longest that ``s_axis_tready`` waits for a block while the free list holds one.

The ingress decides ``s_axis_tready`` for a beat that needs a block (an SDU's first beat, or the beat after a full block) from its spares and from the free list's empty flag, which is a register. The flag is high in the cycle after edge t when the free list held no block in the cycle that ends at edge t. A block counts as held from the cycle after its commit until the edge at which it becomes a spare, that is while it is committed in a ring, being read, captured or in the output queue. An upper block no longer counts from the drain's first cycle on. Ready in the cycle after edge t is then high when the ingress holds a spare after edge t, or when the flag is high in the cycle that ends at edge t, in which case the beat finds no block and its SDU is dropped.

.. list-table:: Ready and the first block after an empty free list
   :header-rows: 1

   * - Edge after the commit at edge 0
     - ``s_axis_tready`` in the cycle that ends at it
     - A beat that needs a block
   * - 1 and 2
     - high, because the flag still shows the empty free list
     - finds no block, and its SDU is dropped
   * - 3 and 4
     - low, for the block fetch
     - is not accepted
   * - 5 and later
     - high, with the block as a spare
     - takes the block

An acknowledge commits its frees in the cycle of its response, so its blocks serve beats from the fifth edge after the edge that first sees ``rsp_valid``. When it frees several blocks, the fetch reads one in each cycle, and every later one is a spare before the next beat that needs a block can come, because such beats are at least two cycles apart.

.. list-table:: Allocation
   :header-rows: 1

   * - Condition
     - Ring read
   * - upper bank enabled, both rings hold committed entries
     - the ring not read last, so that lower and upper blocks alternate
   * - upper bank enabled, one ring holds none
     - the other ring
   * - drain, or upper bank off
     - the lower ring only

The write port takes one entry per cycle. In order of priority the writers are the initialization's seeding, a free from the queue manager and a reseed entry. A seeding or reseed write is published at once, so it moves its ring's tail, mark and committed pointer together. A free moves only the tail.

The queue manager's mark, cancel and commit act only on a ring that holds uncommitted frees, that is a ring whose tail differs from its committed pointer or that takes a free in the same cycle. A ring without them keeps all its pointers.

* Mark sets the ring's mark to its tail, including a free written in that cycle.
* Cancel returns the ring's tail to its mark.
* Commit moves the ring's committed pointer to its mark, or to its tail when a mark comes in the same cycle.

In every ring the committed pointer, the mark and the tail therefore follow the head in that order, and a ring without uncommitted frees has all three equal. Reads never pass the committed pointer, so a free that is later cancelled is never handed out, and no mark, cancel or commit moves a pointer back over a published entry. The queue manager never sends a free in the cycle of a cancel.

Drain
~~~~~

The drain takes every upper block out of circulation and counts it. It starts in the cycle in which the power controller stops enabling the upper bank, and it ends when exactly 256 upper blocks have been counted.

.. list-table:: Drain
   :header-rows: 1

   * - Upper block
     - Taken out and counted
   * - committed in the upper ring
     - in the drain's first cycle, and in every later cycle for the entries committed since. The head moves to the committed pointer, and the macro is not read.
   * - in the output queue or being read
     - dropped in the drain's first cycle, or when its read data is captured
   * - a spare of the ingress
     - dropped by the ingress in the drain's first cycle unless a beat takes it in that cycle, and reported to the free list one cycle later
   * - freed by an acknowledge or by the release of a dropped SDU
     - counted instead of written. The free moves the upper ring's tail as usual but does not write the macro, so it is counted only when a commit moves the committed pointer past it, and a cancel takes it back uncounted.
   * - taken by a beat in the drain's first cycle
     - counted when its SDU is freed, as above

During a drain the lower ring serves every allocation. In the drain's first cycle the ingress drops its upper spares and takes a lower pointer from the output queue when the queue holds one. Otherwise a lower pointer is read at once, so ``s_axis_tready`` is low for no longer than a block fetch.

When the free list's last block is an upper block that was committed at edge 0, and the drain starts at edge D (the edge at which ``upper_enabled`` falls, so that the drain's first cycle ends at edge D+1), the block counts as held only up to the cycle that ends at edge D. A beat that needs a block takes it at edges 5 to D+1, and finds none at any other edge. The cycle-by-cycle ``s_axis_tready`` is given in *Transmit buffer interface*, Power control.

At D = 3 the block, captured at edge 2, sits in the capture register in the cycle that ends at the drain's starting edge. It still counts in that cycle, so ready stays low at edge 5 and rises at edge 6 with the empty flag. At D = 4 the ingress holds the block as a spare in the drain's first cycle, which a beat can take. Otherwise the ingress drops it, and ready is low for one cycle while the flag catches up.

Reseed
~~~~~~

The power-up's reseed writes blocks 256 to 511 in order into the upper ring. It writes one entry in each cycle in which no free is written and the upper ring holds no uncommitted free, that is while the ring's tail equals its committed pointer. Each reseed write moves the tail, the mark and the committed pointer together, so the entry can be read at once. An acknowledge that frees upper blocks holds the reseed from its first upper free to its commit, and its cancel returns the tail to a mark that already lies beyond every reseed entry. An acknowledge that frees only lower blocks leaves the upper ring without uncommitted frees, so its mark, cancel and commit do not touch that ring, and the reseed goes on between its frees. A release writes, marks and commits each free in one cycle, so the ring's tail equals its committed pointer again in the next cycle and the reseed goes on between those frees as well. No reseeded pointer is therefore lost or taken back, and no uncommitted free is published. The drain counts by the same committed pointer, so a later drain counts exactly 256 blocks.

Allocation goes on during the reseed, and each reseeded block can be handed out once it is committed, in turn with the lower ones. During a reseed ``s_axis_tready`` is low only for a block fetch, as at any other time.

Initialization
--------------

The macros' contents are undefined at power-up and after BIST. After a core reset, ``queue_manager`` and ``free_list`` start the initialization by themselves. It clears the count table (256 writes) and, in parallel, resets both rings and writes blocks 0 to 255 into the lower ring, block b at address b. Each of these writes moves the lower ring's tail, mark and committed pointer together, as a reseed write does. It takes 256 cycles plus a few of pipeline, within the 270 of *Transmit buffer interface*, Clocks and resets. The pointer and next-pointer tables are not cleared, because an empty queue never reads them.

At the end of BIST the same initialization runs again. When BIST ends with the upper bank powered, the free list then also writes blocks 256 to 511 into the upper ring, again block b at address b, about 512 cycles in all, before any port becomes ready. Otherwise upper blocks enter the free list only through the power-up reseed. Every data port holds its ready low until the initialization ends.

Clocks, resets and modes
------------------------

``clk_core`` clocks every unit except the bus side of the register port, which runs on ``clk_reg``. The two are asynchronous.

.. list-table::
   :header-rows: 1

   * - Mode
     - ``clk_core``
     - ``clk_reg``
     - Case analysis
   * - ``func``
     - 9.71 ns
     - 40 ns
     - ``scan_en`` = 0, ``test_mode`` = 0, isolation off
   * - ``func_sw_off``
     - 9.71 ns
     - 40 ns
     - as ``func``, with isolation on and the upper bank's clock gate off
   * - ``shift``
     - 50 ns
     - 50 ns
     - ``scan_en`` = 1, ``test_mode`` = 1, isolation off

Setup uncertainty is 0.29 ns and hold uncertainty 0.05 ns on every clock in every mode. Timing derates cells and nets by 5%, early and late. In ``func_sw_off`` the upper bank's outputs are clamped constants and its registers are not clocked, and no path through the partition is timed in that mode.

Each reset asserts asynchronously and is released by its own ``reset_sync`` two edges after the port rises. In test mode ``reset_sync`` passes the port through and the tester controls the reset directly. ``upper_bank`` gets its ``rst_n`` from a ``power_control`` register on VDD. A second ``reset_sync`` on ``clk_reg`` gives a copy of the core reset, and a ``sync_cell`` behind it gives the level from which the register port's bus side withdraws its handshake.

.. list-table:: Clock crossings
   :header-rows: 1

   * - Signal
     - From
     - To
     - Method
   * - request level
     - ``clk_reg``
     - ``clk_core``
     - ``sync_cell``. Address, write flag and write data are held stable in ``clk_reg`` registers while the level is high and are sampled only after it has been seen.
   * - acknowledge level
     - ``clk_core``
     - ``clk_reg``
     - ``sync_cell``. Read data is held stable in a ``clk_core`` register while the level is high. No reset clears that register.
   * - core reset
     - ``rst_core_n``
     - ``clk_reg``
     - ``reset_sync`` on ``clk_reg``, asserted at once and released after two edges, then a ``sync_cell`` for the bus side's handshake
   * - ``pwr_good``
     - board
     - ``clk_core``
     - ``sync_cell``, then ``PWR_GOOD_CYCLES`` consecutive high samples

The register access crosses by a four-phase level handshake whose idle state is the reset state of both sides, so a reset of either domain alone can never create or repeat an access. The bus side raises its request level for a new access, the core performs it and raises its acknowledge level, the bus side gives ``reg_ack`` and drops the request, and the core drops its acknowledge. On a core reset the bus side withdraws its request on the ``clk_reg`` edge after it first sees the synchronized core reset level low, and marks the access as abandoned. After the reset it completes that access with ``reg_ack`` and read data 0, without performing it. Until the level is seen low, the bus side runs as before the reset. It can still acknowledge an access whose acknowledge level has crossed, and then takes the read data that the core holds. The bus side's registers are cleared only by the register port reset, or by both resets together, and the read data register by no reset, so a core reset changes no input of a ``clk_reg`` register between ``clk_reg`` edges, other than the first flip-flop of a synchronizer. ``reg_ack`` and ``reg_rdata`` therefore give either the whole value or zero. After its own reset the core side must see the request level low before it accepts a request, because a request withdrawn during the reset can still be high in its synchronizer.

A register access takes effect at the ``clk_core`` edge E that follows from the ``clk_reg`` edge S at which the bus side samples ``reg_req`` high and raises its request level. Count the first ``clk_core`` edge after S as edge 1. The level passes the two flip-flops of its ``sync_cell`` at edges 1 and 2, the core accepts it at edge 3, and the register file acts on it at edge 4, which is E. A power-up or power-down request reaches the power controller one edge later, so ``pwr_sw_en`` rises, or the drain starts, at edge 5. In simulation the level never changes within a flip-flop's setup window, and E is always edge 4. In silicon the first flip-flop can miss a level that changes just before edge 1, and E is then edge 5. The testbench covers edge 5 with a model of ``sync_cell`` that takes a third flip-flop for every change, or for each change as drawn, in every synchronizer of the design (``make sim-sync-late``). Each of its runs prints the changes that took the extra edge (``FIGURE sync_late_changes``), the accesses timed at the register file's strobe (``sync_timed_accesses``) and those of them at edge 5 (``sync_late_accesses``), and fails when no change took the extra edge.

The timing exceptions are few, and each has a reason.

* Paths between ``clk_reg`` and ``clk_core``, in both directions, are limited to one ``clk_core`` period and have no hold check. The levels pass synchronizers, and the held words are sampled only after the synchronized level. They must settle within that time, and hold does not apply.
* ``pwr_good`` is limited to one ``clk_core`` period into its synchronizer, with no hold check, because it comes from the board's switch with no clock.
* ``rst_core_n`` and ``rst_reg_n`` are limited to one ``clk_core`` period into their ``reset_sync`` cells, with no hold check at the port, because they assert asynchronously and each synchronizer releases its reset on its own clock.

No exception is needed for ``test_mode``, which case analysis holds constant in every mode.

Power
-----

The UPF defines the supplies VDD, VDD_SW and VSS, the domain PD_TOP (``txb``) and the domain PD_UPPER (the ``upper_bank`` instance ``u_upper_bank``), and an isolation strategy on PD_UPPER's outputs, placed in the parent, with clamp value 0 and the isolation register as its control. It maps onto the ``iso_and`` cells already in the RTL. Both rails are at the same voltage, and no level shifters are needed. Inputs to PD_UPPER need no isolation.

After reset the upper bank is off: isolation set, its clock gated, its ``rst_n`` asserted and ``pwr_sw_en`` low.

.. list-table:: Power sequences
   :header-rows: 1

   * - Step
     - Power-up
     - Power-down
   * - 1
     - raise ``pwr_sw_en``
     - stop handing out upper blocks and start the drain (see `Drain`_)
   * - 2
     - wait for ``pwr_good`` high for ``PWR_GOOD_CYCLES`` cycles in a row, or time out after ``PWR_TIMEOUT`` cycles and drop ``pwr_sw_en``
     - wait until the drain has counted 256 upper blocks, then set ``UPPER_EMPTY``
   * - 3
     - start the upper clock, then release ``rst_n``
     - set isolation
   * - 4
     - clear isolation
     - gate the upper clock
   * - 5
     - reseed blocks 256 to 511 into the upper ring (see `Reseed`_)
     - assert ``rst_n``
   * - 6
     - set ``UPPER_ON``
     - drop ``pwr_sw_en``

Lower-bank traffic continues through both sequences. A power or BIST request is refused while initialization, BIST, drain or reseed runs, and a BIST request also while a queue holds data.

Ingress decides its ``s_axis_tready`` a cycle ahead. A beat in the drain's first cycle was allowed by the state before the drain, so it can still take an upper spare, which is written and queued as usual, and no SDU is dropped because the drain began. Every other upper spare is dropped in that cycle, whichever of the two places it holds, and the free list counts it as drained. Allocation never hands out an upper block from the drain's first cycle on, so no upper spare appears later.

The register file reports a loss of VDD_SW as ``SUPPLY_LOST`` while the bank serves data, that is while ``UPPER_ON`` is set or a power sequence runs with the isolation off. ``pwr_good`` is qualified before the isolation is removed and falls only after the bank is clamped again, so no normal sequence sets the flag.

The static IR-drop limit is 2% per rail at 1.25 times the heaviest workload for that rail. Because drop scales with current, this is 1.6% at the workload itself. Drops of the two levels add, so the limit is shared between them.

.. list-table:: IR-drop budget (1.2 V nominal)
   :header-rows: 1

   * - Level
     - Share at workload
     - Rail
     - Heaviest workload
   * - ``txb``
     - 1.0% (12 mV), from its taps to its own loads and to the partition's edge
     - VDD, VDD_SW and VSS
     - lower bank written and read at full rate, pass-through toggling at 50%
   * - ``upper_bank``
     - 0.6% (7.2 mV), from the points on its edge where the top meets it to its macros and cells
     - VDD_SW and VSS
     - its own testbench writes and reads its four macros at full rate
   * - sum
     - 1.6% (19.2 mV), which is 2.0% (24 mV) at 1.25 times the workload
     -
     -

The shares hold for VSS as for each supply, since the ground carries the return current of both rails. The ``txb`` limit binds VDD alone as well, which leaves 0.6% of VDD's share unused. The ``txb`` analysis counts the ``upper_bank`` power at its workload on VDD_SW. A full-rate bank draws about 44 mW in its four macros, 37 mA at 1.2 V. This is an estimate from the typical Liberty of RM_IHPSG13_2P_1024x32_c2_bm_bist (58.9 pJ per write and 48.3 pJ per read at 103 MHz).

Sign-off takes power and IR drop over the full-rate window of each level's workload run, from ``steady_start_ns`` to ``steady_end_ns``, which the run prints. It charges every SRAM access twice. Each macro's BIST pins are tied to its functional enables, with the BIST clock pins on the same clock, and the kit's Liberty gives those clock pins the same access energies as the functional ones, under conditions that read only the BIST enables. Sign-off therefore gives each bank about twice the estimate above (89.5 mW for the lower bank and 89.5 mW for the partition's bank in release 2.3's run), and about half of every macro's power is margin: 45.5 mW at the top and 44.7 mW in the partition. The IR-drop and droop figures keep that margin, and no figure is corrected for it.

Test
----

Every register is replaced by its scan flop (sg13g2_sdfrbp and its variants) and clocks are gated by sg13g2_slgcp_1, whose scan enable is ``scan_en``. Shift therefore clocks every flop. Chains are split by clock and by rail. The flow stitches them, and ``scan_out`` is tied to 0 in the RTL.

.. list-table::
   :header-rows: 1

   * - Chain
     - Registers
   * - 0 to 3
     - ``clk_core`` registers on VDD, balanced
   * - 4
     - ``clk_reg`` registers
   * - 5
     - ``upper_bank`` registers, between the partition's own scan ports

While ``test_mode`` is high, logic after the registers forces isolation off, the upper ``rst_n`` inactive, the upper clock gate open and ``pwr_sw_en`` high. Without this, shifting through the isolation and power-control registers would clamp and clear the upper chain, and could switch off the rail under test. The ``pwr_sw_en`` force is the one path from an input to an output, an exception to the rule that every port is registered. Shifting starts only after ``pwr_good``.

Memory BIST is started from the register port. It runs on all twelve macros in parallel, each to its own depth, through the macros' BIST ports. The upper bank's stimulus reaches it over its functional write and read buses, steered by its ``bist_enable`` port, so the partition has no separate BIST bus. Upper macros are reported as not run while VDD_SW is off.

A request is accepted only while every queue is empty and no power sequence (its drain and reseed included), initialization or BIST runs. A transfer in progress does not refuse it. The register file takes the queue manager's empty flag through a register of its own, to keep it off the path to the ready registers. An SDU still on its way into a queue in that time is a transfer in progress. The figures at the ports are given in *Transmit buffer interface*, Memory BIST.

The request closes the data ports at their next transfer boundary, and BIST waits until they are quiet. The ports are quiet while the ingress is between SDUs with no link, enqueue or release pending, the egress holds no request, lookup, grant or output beat, no command or response is in progress, and no acknowledge or release walk runs or has a commit left to send. A dropped SDU's release walk reads one next pointer per block at about 2 cycles a block, so it can last 256 cycles after the SDU's last beat for an SDU of 128 blocks. The ingress counts the release as busy until the walk takes it, and the walk stays busy from that edge until the cycle after its commit, so the wait has no gap between them. The cycle rule at the ports is given in *Transmit buffer interface*, Memory BIST.

.. list-table:: Closing the ports for BIST
   :header-rows: 1

   * - Step
     - Edge
     - Action
   * - request
     - E, at which the ``BIST_START`` write takes effect
     - The register file decodes the accepted write in the cycle before E, and ``mbist`` leaves idle at E to wait. ``BIST_BUSY`` is set from E.
   * - read request and command ports
     - E
     - The open signal that the egress and the queue manager take as their port enable is low in the cycle before E, so ``rd_req_ready`` and ``cmd_ready`` are sampled low at E.
   * - ingress
     - E, or the edge that accepts the last beat of an SDU in progress
     - The ingress takes a close signal from the cycle before E. It keeps its ready rule while an SDU is in progress and holds ``s_axis_tready`` low from the first edge at which it is between SDUs. Its spares are kept until the run starts.
   * - run
     - after 8 quiet cycles in a row
     - ``mbist`` selects the macros' BIST pins as before. The wait lets the queue manager write its tables for the last enqueue or transmit update (4 edges after the hand-over) and the free list finish its last refill reads, so that every memory enable is low in the guard cycles.

The 10,490 cycles below, and ``BIST_CYCLES``, count from the start of the run, after the wait. A core reset during the wait returns ``mbist`` to idle, and no run follows.

.. list-table:: BIST steps on a 1024x32 macro, one operation per cycle
   :header-rows: 1

   * - Step
     - Operations
     - Cycles
   * - walking ones, each of the 32 one-hot patterns written to address 0 and read back
     - 2 x 32
     - 64
   * - power-of-two address, a pattern written to address 0 and every 2\ :sup:`k` (11 locations) and read back, then each location in turn inverted, all 11 read, and restored
     - 11 + 11 + 11 x 13
     - 165
   * - March C- (w0 up, r0 w1 up, r1 w0 up, r0 w1 down, r1 w0 down, r0 up)
     - 10 x 1,024
     - 10,240
   * - sequencing, two guard cycles on each side of both BIST enable changes, the start and the read pipeline drain
     -
     - 21
   * - total
     -
     - 10,490

Every macro type runs its own engine in parallel, and the 1024-word macros set the run time. The 10,490 cycles are within the 11,000 of *Transmit buffer interface*, Memory BIST, and the 20,000 of the requirements. ``BIST_CYCLES`` reports the measured figure.

Floorplan
---------

.. list-table::
   :header-rows: 1

   * - Region
     - Contents
   * - northeast
     - ``upper_bank``. Its four SRAMs form a 2x2 array whose pin edges face a central channel of at least 100 um that holds the bank registers. Its ports spread along its west edge, with a routing strip west of the macros.
   * - southeast
     - lower bank, the same array and channel, flat, opening west
   * - mid-east band
     - between the two banks, for the pass-through's second stage and its 160 outputs, all on VDD
   * - centre
     - write fan-out to both banks, clamps, bank mux, staging buffer, packer, next-pointer RAM
   * - west
     - ingress and the free-list RAM in the south half, the first pass-through stage at mid-west, queue tables and queue manager
   * - northwest
     - register port, register file, BIST and power controller, near the north pins

The SRAM signal pins all sit on the macro's south edge on Metal2, and their supply pins are vertical Metal4 stripes. Upper-row macros are placed R0 and lower-row macros MX. Every pin edge then faces the channel, and Metal5 straps can cross the Metal4 supply pins. Signals route on Metal1 to Metal5. Power uses Metal5, TopMetal1 and TopMetal2.

.. list-table:: Pins
   :header-rows: 1

   * - Edge
     - Signals
     - Count
   * - west
     - ingress, pass-through in (mid-west)
     - 315
   * - east
     - pass-through out, in the band
     - 160
   * - south
     - read request, egress, commands and responses, ``clk_core``, ``rst_core_n`` (mid-south)
     - 249
   * - north
     - register port, ``clk_reg``, ``rst_reg_n``, power control, test
     - 93

Supply taps are six for VDD (two each on the west, south and north edges), four for VDD_SW (on the north and east edges of the partition's region) and six for VSS, next to the VDD taps. Each VDD_SW tap runs on TopMetal2 from the partition's edge across the core margin to the die edge, so that the chip's grid can reach it outside the block's obstruction.

Power grid
~~~~~~~~~~

Each level draws every supply shape inside its own outline, so that each level is density-clean and passes DRC and LVS on its own. Straps of both levels lie on one set of tracks. TopMetal1 straps are 10 um wide and run north-south at a 40 um pitch, and TopMetal2 straps are 12 um wide and run east-west at a 40 um pitch, a supply and a ground strap 8 um apart in each pitch. The top chooses the TopMetal2 offset so that a VDD_SW strap is centred 8 um below the partition's north edge, which puts the supply straps at y = 23.1 + 40k um and the ground straps 20 um higher in the top's coordinates.

.. list-table:: Supply shapes by level
   :header-rows: 1

   * - Layer
     - ``txb``, outside the partition
     - ``upper_bank``, inside its outline
   * - Metal1
     - VDD and VSS rails on every row
     - VDD_SW and VSS rails on every row
   * - Metal5
     - 2 um straps at 20 um over its eight SRAMs
     - 2 um straps at 20 um over its four SRAMs
   * - TopMetal1
     - VDD and VSS straps, ending short of the partition
     - VDD_SW and VSS straps over its whole height
   * - TopMetal2
     - VDD and VSS straps, ending at the partition, and four VDD_SW stubs in the core margin
     - VDD_SW and VSS straps, joined to its TopMetal1 straps by its own TopVia2, and two VDD_SW tabs

The partition's TopMetal2 straps and tabs are its supply pins, labelled in its GDS. Its ground straps run from its west edge to 15.4 um short of its east edge, and its supply straps from 25 um inside its west edge to its east edge. Its northmost VDD_SW strap ends 2 um below the north edge, so a tab 10 um wide carries it up to the edge at each north tap, at one and two thirds of the partition's width. The abstract obstructs every layer from Metal1 to TopMetal2 over the whole outline, so the top can place nothing over the partition.

The two levels meet only at the partition's edge, in TopMetal2. The top's ground straps on the partition's 22 ground tracks run east to the partition's west edge and abut its ground straps there, end to end at full width. The top's supply straps on the partition's supply tracks carry VDD and end at x = 1,525.08 um, 49.32 um west of the partition and 74.32 um from its VDD_SW straps. That includes the strap at y = 983.1 um, whose lower half would otherwise run 2.52 um inside the partition's south edge. Below the partition, the top's TopMetal1 straps end at y = 975.87 um (VDD) and 972.09 um (VSS), and its rows, with their Metal1 rails, end at the partition's halo, 8.16 um west of it and 11.34 um below it, so no rail of one level meets a rail of the other. The abstract's TopMetal2 obstruction stops at the outline, so the joins abut it without overlapping it. Each VDD_SW tap is a stub of the top's, 10 um wide, from a tab on the north edge across the 13.2 um margin to the die edge, or from a strap's end on the east edge across the 10.08 um margin. The east taps take the supply straps nearest one and two thirds of the partition's height. The taps keep their number, sides and places.

The partition's IR-drop run feeds each rail where the top reaches it, at the 22 ground strap ends on its west edge and at its four VDD_SW taps, never along its straps, so its figure holds the whole drop from its edge to its loads, the drop along its TopMetal2 included. The top's run holds the drop from its taps to the partition's edge and to its own loads, and it takes the partition's power at its pins. The IR-drop budget under Power shares the limit between the levels on that split, and each resistance is counted in one run.

Release 1.0 drew the partition's TopMetal2 mesh in the top, which left the partition with no TopMetal2. Release 1.3 moves that mesh into the partition on the released databases, so that only TopVia2 and TopMetal2 of the supply nets and the partition's supply pins change, and the full flow's grid stage builds the same ownership from the floorplan.

Spare cells for metal-only fixes are placed in both levels after detailed placement, one cluster of nine cells for every hundredth of the placed logic cells, so 37 clusters in ``txb`` and one in ``upper_bank`` in release 2.3's run. A cluster holds two inverters (sg13g2_inv_2), two NAND2 (sg13g2_nand2_2), two NOR2 (sg13g2_nor2_2), a 2:1 mux (sg13g2_mux2_1) and two reset flops (sg13g2_dfrbp_1). Every input is tied low by the cluster's three sg13g2_tielo cells, because the kit limits a net to a fanout of 8, and every output is left open. The clusters follow the density of the placed logic and keep clear of the macros, their keep-outs, the partition and the regions of grouped cells. Tied low, the spare flops stay in reset with their clocks stopped, outside the clock trees and the scan chains, so a fix that uses one adds a register that is not scanned.

Decoupling
~~~~~~~~~~

Both levels hold decap cells (sg13g2_decap_8 and sg13g2_decap_4), which are placed in a stage of their own after the clock tree and before routing, so that the router routes around them. The stage marks bins of 30 um over the core by query, first where the supply current is drawn and then everywhere else, because the droop estimate below finds nearly every tile of both levels short of capacitance. The first reason given to a bin is the one it reports:

.. list-table:: Decap places
   :header-rows: 1

   * - Place
     - Found as
     - Marked
   * - SRAM supply pins
     - the macro edge where the supply pins reach less than a quarter of the way in, which is the pin edge with the periphery supply
     - 40 um beyond the edge, over the keep-out, the capture rows and the logic behind them
   * - Write and read buses
     - the cells on the nets of the SRAMs' data pins (A_DIN, B_DIN, A_DOUT, B_DOUT) and of the partition's pins, followed forward through buffers and inverters, which covers the bank channels and the centre
     - 10 um around each such cell
   * - Densest logic
     - the quarter of the bins with the most cell area
     - the bin
   * - Budget
     - every other bin of the core, at both levels
     - the bin

In every bin the middle of each gap between placed cells takes decap, the larger cell first. Three kinds of room stay free:

.. list-table:: Room kept free of decap
   :header-rows: 1

   * - Room
     - Kept
     - Reason
   * - Spare clusters
     - no decap within 10 um of a spare cell, and the spare cells are fixed before the decap is placed
     - a metal-only fix reaches its spare cells without moving decap, and the legalizer can't slide them nearer
   * - Repairs and antenna cells
     - two sites at each end of every gap
     - routing's repair buffers and antenna diodes are placed beside the cells that they serve. In release 2.1 they took 3,596 um2 at the top and 1,018 um2 in the partition.
   * - Later fixes on all layers
     - a tenth of every gap's sites
     - an ECO that changes the base layers needs room near the logic that it changes, about 0.2 mm2 at the top, a third of the logic's own cell area

Plain filler cells take every site that remains at finish. The decap cells stay in the final netlists that LVS, equivalence, the gate-level checks and the hand-off read, and ``make check-decap`` fails when one of them is missing from its level's netlist or lies over a macro, over the partition or near a spare cell. ``make check-decap-abutment`` measures Metal1 space and notch against rule M1.b where each decap cell abuts each cell of the kit.

The capacitance of a decap cell is its gate area times the oxide capacitance of the kit's typical models, 15.41 fF/um2 for sg13_lv_nmos (2.24 nm) and 17.52 fF/um2 for sg13_lv_pmos (1.97 nm). Overlap and junction capacitance are left out.

.. list-table:: Decap cells
   :header-rows: 1

   * - Cell
     - Width
     - NMOS W x L (um)
     - PMOS W x L (um)
     - Capacitance
   * - sg13g2_decap_4
     - 4 sites
     - 0.42 x 1.0
     - 1.0 x 1.0
     - 24.0 fF
   * - sg13g2_decap_8
     - 7 sites
     - 0.84 x 1.0, two fingers
     - 2.0 x 1.0, two fingers
     - 48.0 fF

Droop budget
^^^^^^^^^^^^

Timing is signed off at 1.08 V, 120 mV under the nominal 1.2 V. The supply at the block's taps is assumed to hold 1.2 V within 3% (36 mV), which covers the regulator's accuracy, its load regulation and the board's DC drop. Static IR drop may take 2% (24 mV) at 1.25 times the workload. That leaves 60 mV (5%) for dynamic droop on each rail, VDD and VDD_SW, which the timing at 1.08 V still covers.

Droop estimate
^^^^^^^^^^^^^^

``scripts/droop.py`` estimates the droop per tile of 100 um, as decap budgeting does before dynamic IR analysis, and ``make droop`` runs it on both levels after sign-off. Every result is an estimate. Its inputs are the level's final DEF and typical parasitics, the flow's clock latency report at the fast corner, sign-off's per-instance power and static IR voltages of the workload, and the kit's cell netlists, MOS model parameters and typical Liberty of the cells and SRAMs.

* Each instance draws its charge per cycle (power at the workload over 1.2 V, times 9.71 ns) within a window after the clock edge. For the logic the window is the clock tree's arrival spread at the fast corner, the shortest that the flow reports (0.92 ns at the top and 0.64 ns in the partition in release 2.3's run). For an SRAM it is its typical access time (4.36 ns for the 1024x32, 3.73 ns for the 512x16 and 2.98 ns for the 256x32).
* The supply network outside the level delivers the mean current only, since the package's inductance does not follow a single edge. The charge that a tile draws in its window above the mean current must come from capacitance on the die.
* A standard cell draws its charge in the tile that holds it. An SRAM draws its charge in the quarter of the macro next to its signal pins, where its periphery is.
* The capacitance of a tile is its decap cells, the SRAMs' own decap cells and the quiet logic. The SRAMs' netlists in the kit hold decap cells (RSC_IHPSG13_FILLCAP4 and FILLCAP8), whose gate capacitance is 28.9 pF in a 1024x32, 19.9 pF in a 512x16 and 19.1 pF in a 256x32. They are placed with the periphery. The kit gives no other capacitance of the SRAMs, so their bit-cell arrays and wells are not counted. The quiet logic is nine tenths of the Liberty input capacitance of every cell and of the wire capacitance of every net that it drives, for a tenth switching in a cycle.
* The grid's resistance of a tile is the spread of its cells' voltages in the static IR run over the tile's current, which is the drop along the Metal1 rails and via stacks that join the tile to the straps. A tile with fewer than 20 cells takes the median. Neighbouring tiles are joined by the mean of their resistances, and the tiles are solved as an RC grid in steps of a twentieth of the logic window until the longest window ends. A tile's droop is the largest that it reaches.

Added decap anywhere can only lower a tile's droop. Taken out, it raises the droop of every tile, which ``make droop`` shows on each level as a run without the decap cells that must put a tile over the budget.

.. list-table:: Decoupling by rail (release 2.3's run)
   :header-rows: 1

   * - Level
     - Rail
     - Decap cells (8 + 4)
     - Decap
     - SRAM decap
     - Quiet logic
     - Charge above the mean
     - Worst tile
     - Tiles over 60 mV
   * - ``txb``
     - VDD
     - 136,140 + 3,962
     - 6,629.3 pF
     - 193.6 pF
     - 732.4 pF
     - 757.4 of 1,124.0 pC
     - 454.3 mV
     - 214 of 279
   * - ``upper_bank``
     - VDD_SW
     - 8,572 + 404
     - 421.1 pF
     - 115.6 pF
     - 49.9 pF
     - 433.8 of 761.9 pC
     - 799.3 mV
     - 65 of 65

Tiles over the budget
^^^^^^^^^^^^^^^^^^^^^

Decap fills every tile of both levels up to the room kept free, so no tile can take more, and the estimate stays over the budget in the tiles below. They are estimates over budget, not met.

.. list-table:: Tiles over 60 mV (release 2.3's run)
   :header-rows: 1

   * - Level
     - Tiles
     - Estimate
     - Cause
   * - ``upper_bank``
     - every tile that draws current (65 of 65)
     - 683 to 799 mV
     - Its four SRAMs draw 89.5 of the partition's 94.2 mW, half of it the double charge of their BIST pins (Power), and its frozen outline leaves room for 0.42 nF of decap, against about 7.2 nF that its charge needs.
   * - ``txb``
     - the lower bank, its channel and the tiles east of x = 1,600 um up to the band (63)
     - 199 to 454 mV
     - The lower bank's four SRAMs draw 89.5 mW at their pin edges, half of it the double charge of their BIST pins, and the macros hold no free sites.
   * - ``txb``
     - the band between the banks (11)
     - 193 to 346 mV
     - The pass-through's second stage and the lower bank's registers sit in the band, beside the lower bank's pin edge.
   * - ``txb``
     - the centre, west of x = 1,600 um and up to y = 1,200 um, outside the band (128)
     - 61 to 222 mV
     - The egress (10.6 mW) and queue manager (5.7 mW) are the densest logic and draw half of the logic's charge there within 0.92 ns, and the lower bank's droop reaches west through the grid.
   * - ``txb``
     - x = 1,400 to 1,600 um from y = 1,000 um up, west of the partition (11)
     - 90 to 157 mV
     - They draw almost nothing themselves (0.02 mW) and share the droop of the centre and the band through the grid.

The whole top needs about 12.6 nF at 60 mV against 7.6 nF that it holds, so even a uniform share of the charge would not meet the budget. Before the block's droop is taken as met, it should be checked by dynamic IR analysis with the chip's package model, which this estimate stands in front of.

Sizes and margins
-----------------

Outline
~~~~~~~

Utilization is the standard-cell area of both levels plus the SRAM area, over the ``txb`` core area. The SRAM sizes are from the kit LEFs.

.. list-table::
   :header-rows: 1

   * - Item
     - Size (um)
     - Count
     - Area (mm2)
   * - RM_IHPSG13_2P_1024x32_c2_bm_bist
     - 685.49 x 385.37
     - 8
     - 2.113
   * - RM_IHPSG13_2P_256x32_c2_bm_bist
     - 702.83 x 136.97
     - 2
     - 0.193
   * - RM_IHPSG13_2P_512x16_c2_bm_bist
     - 402.61 x 219.77
     - 2
     - 0.177
   * - standard cells, both levels (measured at synthesis, staging depth 9)
     -
     -
     - 0.413
   * - total
     -
     -
     - 2.896

At 52% the core is 2.896 / 0.52 = 5.569 mm2. The die is set at exactly 1.6:1, 3,014.88 x 1,884.30 um (6,281 sites wide), and the core inside it is 2,994.72 x 1,859.76 um (6,239 sites of 0.48 um by 492 rows of 3.78 um), at (10.08, 11.34) um, which keeps the core on the site and row grid. The die height is not a whole number of rows, so the margin is 13.20 um above the core and 11.34 um below it. Utilization by the project's definition is 52.0%. The plan's estimate of 0.55 mm2 of cells gave a 5.83 mm2 core. The measured area comes from the placement run recorded under ``runs/`` (placement record), and the outline is fixed from it at RTL freeze.

Partition
~~~~~~~~~

The four macros of the partition sit flush with its north, east and south edges, two to a row and abutting, with the channel between the rows and the routing strip west of them.

.. list-table::
   :header-rows: 1

   * - Direction
     - Sum
     - Size (um)
   * - height
     - 385.37 + channel of at least 100 + 385.37
     - 884.52 (234 rows), channel 113.6 after the rows are snapped to the row grid
   * - width
     - strip + 2 x 685.49
     - 1,430.40 (2,980 sites), strip 59.04 after snapping

The partition has 284 signal ports (two 128-bit data buses, two 10-bit addresses, two enables, the BIST enable, reset and the scan signals) plus its clock. They spread along the whole west edge on Metal3, at about 3.1 um spacing, which uses 14% of the tracks there. The ports beside the upper row, about 124 of them, turn south in the strip to reach the channel. On Metal2 and Metal4 at 0.48 um pitch they take 30 um, half of the strip.

The east column is 1,430.40 um wide, which leaves 2,994.72 - 1,430.40 = 1,564.32 um for the centre and west columns. The widest table macro (702.83 um) fits there twice over.

Band between the banks
~~~~~~~~~~~~~~~~~~~~~~

The pass-through's 160 outputs leave east through the band between the banks. On one Metal3 layer at its 0.42 um pitch they take 160 x 0.42 = 67.2 um, and the band must be at least 70 um. With the measured core, the band is 1,859.76 - 2 x 884.52 = 90.72 um high (90.9 um as placed), above the 70 um needed. The east column keeps a 70 um band while the core is at least 1,839 um high.

Channels
~~~~~~~~

Each bank channel holds 280 registers (139 write, 11 read-address, 129 read-data with its valid flag, and the BIST enable), about 0.02 mm2 of sdfrbp cells, or four rows along the 1,371 um of macro edge. At its west end the channel carries about 280 signals east-west. On Metal3 and Metal5 (476 tracks in 100 um) that is 59% before straps, and the load falls to about half past the first column. The registers take about 15 um and the routing about 59 um, so 100 um holds both with a quarter spare, and no channel may be narrower.

Fill
~~~~

The kit's density rules bind every metal and the front-end layers, over the whole die and in windows of 800 um. Each level is filled after its GDS is written, in its own top cell, and its database is left as it was. Without fill, the top's routing layers stand at 16 to 26% against a minimum of 35%, because the space beside the SRAMs and in the rows of filler cells holds few wires. With the decap cells Activ stands at 38.0% before fill (34.2% in release 2.1, whose decap covered 8.6% of the free sites, and 33.7% without decap), and only the die that no cell covers can take active fill, since fill must not overlay a cell. That sets the active fill's margins. It keeps 0.6 um from Activ, 1.2 um from GatPoly and contacts and 1.1 um from NWell (rules of 0.42, 1.1 and 1.0 um), and the band inside the outline is 2 um, so the die margin of 10 um outside the rows still takes a column of 3 um squares. TopMetal1 and TopMetal2 need no fill, since their straps cover 49% and 58%, and their gaps of 10 and 8 um leave no room for 5 um fill at 3 um spacing. GatPoly stands at 25% against its minimum of 15%.

Metal fill keeps 1.0 um from drawn metal of its layer, more than twice the rule's 0.42 um, so that it loads signal wires less. Metal1 keeps 0.6 um instead, so that rectangles 1.6 um high fit between the rails of rows that hold only filler cells, which stand 3.34 um apart. Rows that hold decap cells need less of it, since the cells carry Metal1 of their own. With decap in every tile the top's Metal1 stands at 37.2% before fill (27.8% in release 2.1) and the partition's at 36.2% (35.4%, and 33.4% without decap). Each tile of 100 um is filled up to 40%, and a layer's tile aim is raised in steps of 5% until the whole level reaches 38%, 3% over the rule. Activ aims at 36%, since the area that it may use allows little more. The band at the outline is 2 um on Activ and Metal1 to Metal5 and 4 um on TopMetal1 and TopMetal2, wider than the largest spacing between two fill shapes of each layer (0.8 and 3 um), so that fill outside the block that stops at the outline never comes too near. The top keeps the same band around the partition, which carries its own fill on every layer, TopMetal2 included, since its mesh is its own.

SRAM read and input hold
~~~~~~~~~~~~~~~~~~~~~~~~

Every macro output is captured by a register at its pins, and the macro clock pins are taken from an earlier point of the tree than their registers. The advance is at least 1.0 ns at the slow corner and about 0.45 ns at the fast one, as timing sees it after derating. The figures below are at the slow corner (1.08 V, 125 C), from the slow Liberty of each macro and of the standard cells, with a clock transition of 0.19 ns at the macro and register clock pins, 0.005 pF on each macro output, 0.05 ns of net delay and a register setup of 0.31 ns (sg13g2_sdfrbp_1). Slack is taken against 9.71 - 0.29 = 9.42 ns, with the macro's clock-to-output derated by 5%.

.. list-table:: Read paths
   :header-rows: 1

   * - Macro
     - B_DOUT clock-to-output (ns)
     - Derated (ns)
     - Slack without advance (ns)
     - Slack with 1.0 ns advance (ns)
   * - 1024x32
     - 7.48 (7.71 worst in table)
     - 7.86
     - 1.20
     - 2.20
   * - 512x16
     - 6.42 (6.67)
     - 6.74
     - 2.32
     - 3.32
   * - 256x32
     - 5.33 (5.57)
     - 5.60
     - 3.46
     - 4.46

Input hold is taken with the same clock transition, 0.06 ns at the macro input, and the register's clock-to-output of 0.37 ns derated early by 5%. Data therefore arrives 1.0 + 0.35 = 1.35 ns after the macro's clock edge. The requirement is the Liberty hold plus 0.05 ns.

.. list-table:: Input hold, slow corner
   :header-rows: 1

   * - Pin
     - Hold (ns)
     - Slack with advance (ns)
     - Slack without advance (ns)
   * - A_DIN, A_BM (1024x32, 256x32)
     - 1.04
     - 0.26
     - -0.74
   * - A_DIN, A_BM (512x16)
     - 0.82
     - 0.48
     - -0.52
   * - A_ADDR, B_ADDR
     - 0.97
     - 0.33
     - -0.67
   * - A_MEN, A_WEN, B_MEN
     - 0.50
     - 0.80
     - -0.20
   * - B_REN
     - 0.53
     - 0.77
     - -0.23

At the fast corner (1.32 V, -55 C for the macros) with 0.45 ns of advance, a 0.11 ns clock transition and a register clock-to-output of 0.16 ns, the worst input hold slack is 0.15 ns on the address pins. The advance costs input setup little, and the worst macro input setup slack is 7.6 ns (A_WEN). Hold at the macro inputs grows with the clock transition, and the 1024x32 address slack falls to zero near 0.55 ns, so the clock tree must keep the transition at the macro clock pins at or below 0.2 ns. Where the tree cannot reach the advance, one delay cell per macro input is the fallback, and its area is counted in the cell estimate.

The clock tree builds the advance as follows. Before the tree is built, the macro clock pins are taken off the clock port's net. After the register tree stands, they hang on a branch of their own from a buffer beside the port, and delay cells go between the port and the register tree until every macro leads its earliest input register by at least 1.05 ns at the slow corner and 0.45 ns at the fast one. Timing repair keeps 0.1 ns of hold margin after the tree and 0.05 ns after routing. The route record under ``runs/`` gives the advance reached (at least 1.11 ns slow and 0.456 ns fast in the partition, 1.24 ns and 0.55 ns at the top) and shows that no SRAM input needed a delay cell.

Pointer loop
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Stage
     - Path
     - Delay with setup (ns)
     - Slack (ns)
   * - block register to next-pointer RAM
     - clock-to-output and net 0.47, B_ADDR setup -0.71, plus the 1.0 ns advance, which moves the RAM's edge earlier
     - 0.76
     - 8.7
   * - next-pointer RAM to capture register
     - B_DOUT of the 512x16 derated 6.74, net 0.05, setup 0.31, less the 1.0 ns advance
     - 6.10
     - 3.3
   * - capture register to block register
     - clock-to-output, 9-bit compare with the link being written, select, setup (estimate)
     - 1.7
     - 7.7

The loop is bound by its cycle count rather than by delay. It takes three cycles of the four that a block streams, and the only long stage is the SRAM itself.

Latency
~~~~~~~

From an accepted read request to the first beat there are seven edges, as listed under `Pipeline`_, which is exactly the limit. Of these, two are table lookup, one loads the block register, three are the bank read through its pin registers, and one is the packer. No stage can be removed, and none may be added.

Between blocks of one queue the first read of block X is issued at edge 1 of the loop and next(X) is ready at edge 3, so the next block could be read at edge 4, three cycles after the first. The limit is four, and full blocks stream without a gap.

The upper bank's read data leaves the partition at edge 6 and passes the clamp, the bank mux and the packer before edge 7. From the channel's registers to the packer in the centre is up to about 2 mm. With 1.8 ns of buffered net (about 0.9 ns per mm), an AND clamp (0.24 ns), a 2:1 bank mux (0.31 ns), a four-level byte rotate (1.24 ns), the staging select (0.41 ns), clock-to-output and setup, the path takes about 4.9 ns derated, with about 4.5 ns of slack. This is an estimate from the slow standard-cell Liberty until placement gives the real net length.

Port budgets
~~~~~~~~~~~~

Each port is registered. The time left inside the block is the period less the external delay, the setup uncertainty and the register's setup or clock-to-output (0.31 ns and 0.40 ns, sg13g2_sdfrbp_1).

.. list-table::
   :header-rows: 1

   * - Path
     - External delay (ns)
     - Left inside (ns)
   * - ingress and command inputs to their first register
     - 3.9
     - 5.21
   * - egress, ready and response registers to their outputs
     - 4.4
     - 4.62
   * - ``fh_dl_in`` to the first pass-through stage at mid-west
     - 5.3
     - 3.81
   * - first to second pass-through stage, across about 3 mm
     -
     - 8.71
   * - second pass-through stage in the band to ``fh_dl_out``
     - 5.3
     - 3.72
   * - register port, on the 40 ns ``clk_reg``
     - 18
     - 21.4 in, 21.3 out

The stage-to-stage path of the pass-through needs about 2.7 ns of buffered net at 0.9 ns per mm (estimate), which lets its stages sit at the edges as planned.

Staging depth
~~~~~~~~~~~~~

The staging buffer absorbs the words in flight when ``m_axis_tready`` falls. The lookups of the next two requests and their block entries are made while the current grant streams, so a queue switch costs no idle cycle at 8 words or more under the conditions of *Transmit buffer interface*, Read request and egress. It is planned at 8 words, and depths 4 to 12 are accepted. Below 8 a queue switch may cost up to 3 idle cycles. The depth is set to 9 words, which brings the design nearest 30,000 placed instances within that range (placement record under ``runs/``).

.. list-table::
   :header-rows: 1

   * - Depth
     - Placed instances, both levels
   * - 8
     - 29,175
   * - 9
     - 30,066
   * - 10
     - 30,950
   * - 12
     - 32,153

The counts include the 2,181 tie cells that hold the SRAMs' constant pins and the port buffers, and count the partition's cells once. They leave out the spare cells that are added after detailed placement, 372 in ``txb`` and 12 in ``upper_bank`` (31 and one clusters with their ties, 1% of the 27,778 and 1,011 placed logic cells of the release run), which take about 6,500 um2 in all.

The counts in the table are those of the RTL at its freeze. The egress lookahead (review row D4) added about 900 instances, so the release run places 30,970 at a depth of 9 (29,167 in ``txb`` and 1,803 in ``upper_bank``). The depth stays at 9. The outline was fixed at the freeze, and the lookahead, not the depth, removes the idle cycles at a queue switch.
