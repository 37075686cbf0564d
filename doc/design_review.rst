Design review
=============

The plan was reviewed against the requirements before design work, by working concrete cases through it. Each row gives the failing case, its severity, the fix now in the specification or the reason for none, and the test or run that covers it. Rows R1 to R17 are from the first review. Rows S1 to S6 are from a second review of the revised plan, and every one was held for the plan. Rows D1 to D7 were found while writing the specification, running the testbench and checks and signing off, and rows M1 to M3 by the protocol models (see *Protocol models*). Rows L1 to L3 are from a review of the egress lookahead that fixed D4, made from the requirements and the updated specification. Rows V1 to V7 are from a review of the supply-loss report of release 1.1, made from the interface specification and the changed RTL, and rows P1 to P3 were found by the testbench and mutant work of that release. Rows G1 to G4 were found by reading the move of the partition's TopMetal2 mesh into the partition (release 1.3) against the layout and scripts of release 1.2, and rows G5 to G9 come from a review of that change, made from the requirements and the changed specification alone. Rows H1 to H6 come from a review of release 2.0's plan (an idle-free queue switch in any order of queues and beside commands, a free list in two rings, ports closed for BIST) against release 1.3's specification and RTL. Rows H7 to H11 come from a review of the changed specification, made from the requirements and that specification alone, and rows M4 to M6 from the protocol models of release 2.0. Rows I1 to I3 are gaps that a reading of release 2.0 as released found in what the design states or carries. Rows K1 to K4 come from a review of release 2.1's change to the lookup (the enqueue links that the egress follows), made from the requirements and the changed specification alone, and row K5 was found while fixing them. Rows N1 to N4 are gaps that a reading of release 2.1 as released found. Rows E1 to E6 are faults of release 2.2 against its interface, found by directed and random traffic and by reading the register port. Rows F1 and F2 are faults of release 2.3 against its interface.

Testbench runs are named by their ``+test`` name.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - Row
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - A grant sends a queue's only 64-byte SDU to its end. The cursor would need offset 64, which six bits cannot hold, and the tail has no next block yet, so the SDU is resent or a foreign block is read.
     - serious
     - Cursor-at-end bit in the pointer word, set when a grant ends at the tail's end and cleared by the next enqueue, which moves the cursor to its first block.
     - ``commands``

   * - R2
     - Two SDUs for one queue commit on consecutive beats and both read the old tail, so the first SDU's blocks leak. A third lookup on the edge of a write reads undefined data, and a walk writing back counts read at its start drops enqueues made meanwhile.
     - serious
     - Every lookup takes the newest in-flight word of its queue, no table address is read on the edge it is written, and the walk applies its result as a change in a last pass.
     - ``latency``, ``random``

   * - R3
     - A second request for a queue with a grant in flight reads the old cursor and resends the first grant's bytes. A rewind during the grant is overwritten by the grant's transmit update.
     - serious
     - A same-queue request continues from the sequencer's live position, and a rewind or acknowledge of that queue waits for the grant's transmit update.
     - ``commands``

   * - R4
     - After a rewind, an acknowledge frees the block under the cursor. The block is reallocated to another queue, whose data is then sent for this one.
     - serious
     - The walk compares every freed block with the cursor block and moves the cursor to the new head on a match.
     - ``commands``

   * - R5
     - A grant starts in the last word of its first block. That block's next pointer is read only with its first word, so the next block comes two cycles late at any staging depth.
     - serious
     - The lookup also reads the cursor block's next pointer in a spare port B slot.
     - ``latency``

   * - R6
     - With a toggle handshake, a core reset alone after a completed write to the BIST-start register makes the core see a new access and start BIST again. A register-port reset alone makes a phantom access.
     - serious
     - Four-phase level handshake whose idle state is the reset state of both sides. The bus side holds off while the synchronized core reset is asserted.
     - ``resets``, ``access_reset``

   * - R7
     - Scan shift passes 0011 through the isolation register and the source of the upper reset, so the upper chain's output is clamped and its registers are cleared.
     - serious
     - ``test_mode`` forces isolation off, the upper reset inactive and the upper clock gate open. VDD_SW stays on during scan.
     - ``test_mode``, and the scan shift check on the final netlists (``make check-scan``)

   * - R8
     - Initialization, BIST, drain and reseed write the free list in no set order. A core reset with VDD_SW off seeds upper blocks, BIST during a reseed duplicates pointers, and a power-down during BIST fails good macros.
     - serious
     - One sequencer owns every free-list write. Reset leaves the bank off, initialization seeds only the lower blocks, and BIST and power requests are refused while any of these runs. Memory enables stay low around every BIST enable change.
     - ``bist``, ``power``, ``resets``, and the macro pin monitor of the BIST check (``make check-bist``)

   * - R9
     - A 0.5 ns macro clock advance leaves -0.26 ns of hold slack on DIN at the slow corner and -0.07 ns at the fast one, and 1,200 to 1,500 hold cells that no estimate counted.
     - serious
     - An advance of at least 1.0 ns at the slow corner and 0.45 ns at the fast one, with one delay cell per input as the counted fallback. The worst slack is then 0.26 ns at the slow corner and 0.15 ns at the fast one.
     - sign-off slack of both levels at every corner, and the advance reported by the clock tree stage (route record under ``runs/``)

   * - R10
     - The IR-drop workload drove only the upper bank, so VDD's heaviest load, the lower bank at about 37 mA, was idle in the VDD analysis.
     - serious
     - The ``txb`` workload drives the lower bank at full rate with the pass-through toggling at 50%. ``upper_bank`` has its own testbench workload for its macros.
     - ``workload`` of each level's bench gives its activity, and the sign-off ``ir`` check of each level

   * - R11
     - Ingress holds two prefetched upper blocks when a power-down starts. With ingress idle they never return, and the drain stops at 254.
     - minor
     - Ingress hands back its prefetched upper blocks during a drain.
     - ``power``

   * - R12
     - One synchronized sample of ``pwr_good`` counted, so a glitch on a slow ramp released the upper reset early. A ``pwr_good`` that never rose hung the power-up.
     - minor
     - ``pwr_good`` must stay high for ``PWR_GOOD_CYCLES`` cycles, and the wait times out after ``PWR_TIMEOUT`` cycles with a status bit.
     - ``power``

   * - R13
     - A grant cut by its budget ends inside an SDU, and an acknowledge of it has no defined outcome because the head has no byte offset.
     - minor
     - An acknowledge deletes whole SDUs. A count that ends inside an SDU deletes those before it and reports an error.
     - ``commands``

   * - R14
     - A zero-length SDU has no length code, and a partial ``tkeep`` before ``tlast`` leaves a gap that the stored length counts as data.
     - minor
     - Such SDUs, and those whose ``tdest`` changes inside them, are dropped, their blocks returned and ``DROP_COUNT`` incremented.
     - ``ingress``

   * - R15
     - Partition 890 um, band 120 um and lower bank 890 um fill the 1,900 um core exactly, so the east column fits only above 0.52 mm2 of cells.
     - minor
     - The band is at least 70 um (160 Metal3 tracks at 0.42 um take 67.2 um) and the partition height follows from its macros (880.74 um). The column then fits down to 0.31 mm2 of cells.
     - the floorplan check in CI (``make check-floorplan``)

   * - R16
     - About 343 partition ports in a 100 um window take 72% of its horizontal tracks, with Metal5 also carrying straps.
     - minor
     - Ports spread along the partition's west edge, and BIST reaches the upper bank over its functional buses, which leaves 284 signal ports at 14% of the west edge's Metal3 tracks.
     - the floorplan check in CI (``make check-floorplan``)

   * - R17
     - A grant starting at offset 5 needs the following word to fill its first beat, which arrives at edge 8, one past the limit.
     - minor
     - The first beat carries the bytes from the cursor to the end of its word, marked by ``tkeep``. A grant starting at offset 63 is tested.
     - ``latency``

   * - S1
     - An acknowledge walk frees the queue's last block while an SDU is being linked after it. The new SDU's link is lost with the freed block.
     - serious
     - The walk keeps the last block of the deleted range until its last pass, which re-reads that block's next pointer if the tail has moved.
     - ``commands``

   * - S2
     - A grant ends at the end of the tail while an enqueue links a new SDU after it. The transmit update sets cursor-at-end on a block that is no longer the tail, and the new SDU is never sent.
     - serious
     - The transmit update compares the grant's last block with the current tail. If the tail has moved, the cursor moves to the newly linked block with offset 0 and the bit clear.
     - ``commands``

   * - S3
     - BIST ends with the upper bank powered, and the initialization seeds only the lower blocks. The 256 upper blocks are missing from the free list, and a later power-down waits for them for ever.
     - serious
     - The initialization after BIST also seeds the upper blocks when the bank is on, before any port becomes ready.
     - ``bist``

   * - S4
     - A read request's lookup runs while an acknowledge or rewind of the same queue is writing the tables, and reads a head or cursor that is about to change.
     - serious
     - The lookup waits while an acknowledge or rewind of the same queue runs, until its last table write is visible.
     - ``commands``

   * - S5
     - A shift through the power-control register drops ``pwr_sw_en`` and switches off the rail under test.
     - serious
     - ``test_mode`` forces ``pwr_sw_en`` high after its register, a stated exception to the rule of no input-to-output path. Shifting starts only after ``pwr_good``.
     - ``test_mode``

   * - S6
     - A core reset arrives during a register access. The request still high in the core's synchronizer is performed again after the reset, or the access never gets ``reg_ack`` and the bus master waits for ever.
     - minor
     - The bus side withdraws its request during the reset and then completes the abandoned access with ``reg_ack`` and read data 0. After reset the core side must see the request low before it accepts one.
     - ``access_reset``

   * - D1
     - A transmit update at a block end and the acknowledge walk both read port B of the next-pointer RAM ahead of the egress. When both take their slots in the two cycles after the pointer loop's, the loop loses two cycles.
     - minor
     - The pointer loop now addresses the RAM from the captured successor field (row D3), so it needs two cycles per block and has two spare. Two lost slots no longer cost an output cycle.
     - ``workload`` (acknowledges run during full-rate streaming)
   * - D2
     - Hold at the macro inputs grows with the clock transition at the macro. Near 0.55 ns the 1024x32 address hold slack reaches zero even with the 1.0 ns advance.
     - minor
     - The clock tree keeps the transition at the macro clock pins at or below 0.2 ns.
     - sign-off ``clocks`` (clock-pin slew at most 150 ps) and ``slack`` of both levels
   * - D3
     - The plan's pointer loop runs from a block register through the RAM and a forwarding select back to the block register, three registers with one spare cycle per block. Any lost port B slot beyond one stalls a streaming grant.
     - minor
     - Changed in the specification: the captured successor field addresses the RAM, the loop is two registers long, and the first word of a grant is completed one stage after it is read. The seven-cycle latency is unchanged.
     - ``latency``, ``workload``, ``random``
   * - D4
     - At the built staging depth of 9, queue switches left idle output cycles, which the requirements allow only below 8 words. A grant whose cursor lies in word 3 of its block (offset 48 to 63) lost a cycle after its first beat when the previous grant's transmit update took port B in its first cycle, and a grant behind a short grant waited for its own lookup, since only one request was looked up ahead. The latency run measured 2 idle cycles.
     - serious
     - The egress looks up to two requests ahead and fetches the next-pointer entries of each waiting grant's cursor block and of its successor (specification, Pipeline, queue switch). The conditions of the promise are stated in *Transmit buffer interface*, Read request and egress.
     - ``latency`` (figures ``switch_idle_cycles`` and ``block_switch_idle_cycles``)
   * - D5
     - A read request for queue q is accepted, then a rewind of q before the request's lookup. The rewind ran first, so the grant started from the head and resent data.
     - serious
     - A command waits for every request of its queue accepted before it, including one not yet looked up. A request accepted after the command is held until the command's response.
     - ``commands``, ``random``
   * - M1
     - Two enqueues of one queue issued three cycles apart. Forwarding from the capture and write stages alone misses the older write, so the second reads the word on the edge that it is written, or reads it stale and loses the first SDU's link and tail.
     - serious
     - The modify step compares its queue with the write register and both history stages, three words, newest first.
     - ``make model`` (pipeline model), ``random``
   * - M2
     - A grant reads the next-pointer entry of its tail block on the edge on which an enqueue links a new SDU to that block, and reads undefined data. An acknowledge walk reading the tail meets the same edge.
     - serious
     - A next-pointer read of the address held in the write register is not granted and is retried in the next cycle.
     - ``make model`` (pipeline model), ``random``
   * - M3
     - A read request's lookup is already in the queue manager pipeline when an acknowledge of the same queue is accepted. The egress holds no grant yet, so the acknowledge runs and frees the block that the grant then sends.
     - serious
     - A grant counts as in flight from the cycle its lookup is issued, so the acknowledge waits.
     - ``make model`` (pipeline model), ``commands``
   * - D6
     - A power-down is requested while queues hold upper blocks. An upper block at the head of the free list's output queue is dropped in the cycle of the drain's start, but the drained count is cleared in that cycle, so the drain stops at 255 of 256 blocks, the rail never switches off and the next power-up is refused.
     - serious
     - The drain's count starts from the blocks dropped in its first cycle.
     - power-cycle check on RTL and netlists (``make check-power``)
   * - D7
     - The top's grid of 3 um TopMetal straps every 60 um gave 1.92% drop on VDD and 3.79% on VSS at the workload, against the top's 1.0% share, because the partition's ground current crossed 1.5 mm of it to the nearest VSS taps.
     - serious
     - TopMetal1 straps of 10 um and TopMetal2 straps of 12 um every 40 um, which also meet the layers' density window.
     - sign-off ``ir`` of both levels (IR drop record under ``runs/``)
   * - L1
     - Queue 1 holds one 64-byte SDU in block T. Requests (1, 64), then a second SDU for queue 1, then (1, 0) and (1, 64), all while a long grant of queue 2 streams. The zero-budget request continued from the first and was counted as sending data, so the third continued from it. The first ended at T's end and the tail had moved, so the third took its next block from a stale capture register and sent queue 2's data, and its transmit update wrote that block into queue 1's cursor.
     - serious
     - A waiting continuation of budget 0 counts as sending nothing, so a request of the same queue behind it waits until it has finished.
     - ``latency`` (zero-budget continuation case), ``random``
   * - L2
     - A grant of queue 71 ends exactly at a block end and a grant of queue 73 follows with its cursor in word 3. Queue 73 reached the pending slot too late for its successor read, which then lost port B to the update of queue 71 and to an unneeded successor read of queue 71's grant, and one idle cycle followed.
     - serious
     - The successor read of a waiting grant leaves in the cycle its cursor entry arrives, and lookups may run two cycles apart while a result slot is free, so a waiting grant reaches the pending slot earlier.
     - ``latency`` (block end then word 3 case)
   * - L3
     - Alternating grants of 4 and 1 beats, SDUs shorter than a block, an acknowledge walk of a third queue, and full-rate ingress of 16-byte SDUs each leave idle cycles. The first version of the promise allowed them.
     - minor
     - The promise states its conditions: grants of at least 4 beats, whole-block SDUs, no command of any queue, and no queue two places apart unless it is also just ahead. Short grants and queues two places apart are measured separately as a stated limitation of up to 4 idle cycles.
     - ``latency`` (figure ``switch_idle_short_cycles``)
   * - V1
     - The bank is on and queues hold upper blocks. ``POWER_DOWN`` is accepted, and ``pwr_good`` falls a cycle later. The drain runs until software acknowledges every upper block, and grants read the dead bank meanwhile, but ``SUPPLY_LOST`` stays clear, because it was qualified by ``UPPER_ON``, which falls when the request is accepted.
     - serious
     - The bit is set while the bank serves data: while ``UPPER_ON`` is set, and while a power sequence runs with the isolation off.
     - ``power`` (loss during the drain)
   * - V2
     - The lower bank is full and a power-up runs. Ingress writes SDUs into upper blocks during the reseed, before ``UPPER_ON`` rises, and ``pwr_good`` dips for 20 cycles then. The bit stays clear and the damaged SDUs are sent as good data.
     - serious
     - As V1.
     - ``power`` (dip during the reseed)
   * - V3
     - An SDU of 4,096 bytes is arriving slowly when the supply is lost, and software follows the procedure. The size query of its queue reads 0, the SDU is queued afterwards with upper blocks, and ``UPPER_EMPTY`` never sets.
     - serious
     - The procedure acknowledges every queue and repeats until ``UPPER_EMPTY`` is set.
     - ``power`` (procedure with an SDU in flight)
   * - V4
     - The supply is lost while BIST runs. The procedure's ``POWER_DOWN`` is refused, and the bank stays on.
     - minor
     - The procedure waits for ``READY`` and for ``BIST_BUSY`` and ``POWER_BUSY`` to clear, and checks ``REFUSED``.
     - ``power`` (loss during BIST)
   * - V5
     - Read requests and another command user keep running during the procedure, so grants send undefined data with valid framing and an acknowledge between the size query and the procedure's own acknowledge deletes lower SDUs that arrived later.
     - minor
     - The procedure stops read requests and other commands until it ends.
     - specification only
   * - V6
     - The text gave no synchronizer depth, no shortest low that is always seen, no cycle at which an access takes effect, no rule for a clear during a lasting loss, and claimed that no loss goes unreported, while a loss seen before a clearing write is cleared with it.
     - minor
     - The numbers and rules are stated, the claim is narrowed, and software reads ``STATUS`` again after clearing.
     - ``power`` (clearing write beside a loss, lasting loss)
   * - V7
     - The integration notes still said that a loss is ignored without notice, and their ``STATUS`` table had no bit 14.
     - minor
     - Integration notes updated.
     - document only
   * - P1
     - A power-down is accepted so that the drain starts in the cycle of an SDU's first beat while the ingress holds an upper block at the head of its two spares. The ready of that cycle was decided a cycle earlier, and the beat found its spare barred, so the SDU was dropped as an overflow with about 380 lower blocks free. Found in release 1.0 by a bench probe.
     - serious
     - The ingress bars an upper spare by the drain state of the cycle before, on which its ready was decided, for the beat and for the spare's return alike. A beat accepted in the first cycle of the drain can still take the upper spare, and the specification says so.
     - ``power`` and the power-cycle check (first beat at the drain's start)
   * - P2
     - ``s_axis_tready``, ``rd_req_ready`` and ``cmd_ready`` stay high for 3 cycles after a ``BIST_START`` write is accepted, 2 of them with ``BIST_BUSY`` set. An acknowledge accepted then returned a wrong count with its error flag.
     - minor
     - Release 2.0 closes the ports for BIST at their next transfer boundary (row H2). From the edge at which the write takes effect, no port accepts a new transfer, and an SDU already begun is received whole.
     - ``bist_window`` (``bist_close_cycles`` 0), ``bist``
   * - P3
     - A random mix of short and long grants left 5 idle output cycles after a grant of one beat, where the interface allows 4 outside the idle-free conditions (queue 12 to queue 10, seed 1). The search may not hold every stated precondition.
     - minor
     - Two causes, both fixed in release 2.0. Requests accepted too late to cover the seven-cycle read (now a stated condition), and lookups starved behind transmit updates of short grants. Lookups now take the tables ahead of transmit updates, two updates can wait in the egress, and grants that send nothing are passed over.
     - ``short_grants``, ``latency`` (``switch_idle_short_cycles`` 3, at most 4)
   * - P4
     - After a power-down request, with upper blocks at the head of the free list, an SDU offered to the ingress waited 250 to 255 cycles for ``s_axis_tready`` while the drain discarded them, on release 1.0 and 1.1 alike. The interface says that ready can go low for a few cycles while a block is fetched.
     - minor
     - Release 2.0 keeps the free list in two rings and takes only lower pointers during a drain, so the drain discards nothing ahead of them (rows H6).
     - ``drain_ready``, ``power`` (``ingress_ready_low_cycles`` 0, at most 4)
   * - G1
     - The partition's northmost VDD_SW strap ends 2 um below its north edge, and the north tap stubs began on the strap. With nothing of the top's allowed over the partition, a stub that starts at the edge leaves a 2 um gap (two taps open, DRC clean), and a stub that keeps the overlap lies in the partition's TopMetal2 obstruction.
     - serious
     - The partition carries its strap to its north edge in a 10 um tab at each north tap, as part of its VDD_SW pin, and the top's stub starts at the edge.
     - ``grid`` and ``lvs`` of ``txb`` (all four taps on one VDD_SW net), release 1.3 record
   * - G2
     - With its TopMetal2 straps as its pins, the partition's IR-drop run would feed every strap along its length, and the top's run sees only stubs and strap ends, so the drop along the partition's TopMetal2 (about 3 mV on VSS from the west edge) would fall in no report.
     - serious
     - ``[power] sources`` of the partition at the 22 ground strap ends on its west edge and at its four VDD_SW taps. The IR record says which run holds which resistance.
     - ``ir`` of both levels and ``make checks`` (IR sum), release 1.3 record
   * - G3
     - The change moves more than TopVia2 and TopMetal2. The partition's supply pins move from TopMetal1 to TopMetal2, the top's TopVia2 and TopMetal2 are held by ``frozen``, and the top's database held release 1.0's abstract without TopMetal2.
     - serious
     - Every layer stays in ``[frozen]`` at both levels, with VDD_SW and VSS under ``except`` and the reason given. The partition's abstract is written from its changed final database, and the top's released DEF is read against it.
     - ``frozen`` and ``macros`` of both levels, release 1.3 record
   * - G4
     - The fill stage still treated the partition's TopMetal2 as the top's, and the two pending rows of release 1.2 stood.
     - minor
     - The partition's fill takes TopMetal2 as its own, and both rows are removed.
     - ``drc`` with density of both levels, release 1.3 record
   * - G5
     - The abstract obstructs TopMetal2 over the whole outline, pins included, and every join between the levels (22 ground straps, 4 VDD_SW stubs) abuts the outline, so a router that holds wires to the obstruction's spacing reports 26 violations, and one that pulls them back leaves the partition's supplies open.
     - serious, not shown
     - None. The obstruction ends exactly at the outline and each join abuts it without overlap. Sign-off's router check, which holds fixed wires to the technology's rules, reports no marker at any join, and its grid check and LVS find each rail in one piece.
     - ``routing``, ``grid`` and ``lvs`` of ``txb``, release 1.3 record
   * - G6
     - The plan gave no pull-back for Metal1. If the top's rails ran to the partition's west edge, VDD rails would meet VDD_SW rails of the partition's rows.
     - serious
     - The specification now states that the top's rows, and their Metal1 rails, end at the partition's halo, 8.16 um west of it and 11.34 um below it. The layout has done so since release 1.0, and release 1.3 leaves Metal1 unchanged.
     - ``frozen`` (Metal1 unchanged) and ``drc`` and ``lvs`` of ``txb``
   * - G7
     - The top's TopMetal2 supply strap at y = 983.1 um spans 977.1 to 989.1 um. Run across the partition it would lie 2.52 um inside the partition's south edge.
     - minor
     - The specification now states where each top strap that meets the partition ends. That strap ends at x = 1,525.08 um in the layout, and the grid stage stops with an error if any supply shape of the top lies over the partition.
     - grid stage of the top (``eco/grid_txb.tcl``), ``frozen`` of ``txb``
   * - G8
     - The IR-drop budget listed VDD and VDD_SW but not VSS, though the plan's grid text treats VSS as a rail and VSS carries both levels' return current.
     - minor
     - VSS added to both levels' rows of the budget.
     - ``ir`` of both levels and the IR sum
   * - G9
     - The Partition section gave 1,624.32 um for the centre and west columns, where 2,994.72 - 1,430.40 = 1,564.32 um, and a port spacing of 2.4 um, where 884.52 um over 284 ports is 3.1 um.
     - minor
     - Both figures corrected. Two table macros still fit, with 158.66 um to spare.
     - document only
   * - H1
     - Queue A's cursor is at X2. Requests A1 (1,024 bytes), a rewind of A, B1 (64 bytes), A2 (64 bytes). If A2 continues A1, it sends X18 and its transmit update overwrites the rewind's cursor, so X0 to X17 are never resent. If A2 waits for the rewind, the output idles, and an acknowledge would idle it on every grant of a rotation.
     - serious
     - A rewind marks the grants of its queue in flight as rewound. They still send their data, their transmit updates are dropped, and no later lookup continues from them. The later requests of its queue wait for its first table pass and start at the head. An acknowledge deletes only SDUs wholly before the cursor and holds no request, unless it is the first acknowledge of its queue after a rewind (a rewound bit per queue), which may pass the cursor and holds the later requests of its queue until its last table pass.
     - ``rotation_commands`` (H1 case, ``switch_idle_rewind_cycles`` 0, at most 3), ``random``, pipeline model with the rule removed
   * - H2
     - The first beat of an SDU is taken on the edge that accepts ``BIST_START``. Either BIST and the source wait on each other, or March C- overwrites the SDU's first block and the rest of the SDU completes into a block that another SDU also gets.
     - serious
     - The ingress finishes an SDU already begun and then holds its ready low. BIST starts once the ports have been quiet for 8 cycles in a row: the ingress between SDUs, every accepted grant gone, no command or walk running.
     - ``bist_window``, ``bist``, free-list model (BIST mid-SDU shares a block with the rule removed)
   * - H3
     - During a reseed, an acknowledge frees upper blocks 256 and 257, the reseed writes block 300, and the walk cancels. Rolling the tail back loses block 300, so the next drain counts 255. Publishing it lets 257 be allocated while still held.
     - serious
     - The reseed writes the upper ring only while that ring holds no uncommitted frees, and the drain counts by the committed pointer.
     - ``reseed_acknowledge``, free-list model (both wrong rules fail)
   * - H4
     - A, B, A, B grants of one block with an acknowledge of 100 blocks of a third queue. The egress reads three next-pointer entries per four cycles and the walk wants two.
     - minor
     - The transmit update carries the successor that the sequencer read, a continuing grant takes the entries of the grant it continues, and the walk takes port B first once it has waited two cycles. The walk frees at least one block per four cycles under full traffic.
     - ``rotation_commands`` (100 blocks in 214 cycles, at most 420)
   * - H5
     - A request accepted as the first beat of a 4-beat grant leaves cannot have its first beat out in time, so 3 idle cycles follow.
     - minor
     - The promise keeps a condition on when a request is accepted: at least 9 edges before the last beat of the grant ahead, the least lead at which no switch idles (*Transmit buffer specification*, Queue switch timing). A requester that keeps ``rd_req_valid`` high is accepted at least 9 edges ahead of a 4-beat grant and one more per further beat, so it always meets the condition. The sweep first found a held request 9 edges ahead with an idle cycle. The RTL then had the lookup take its position from its queue's waiting transmit update, and the acknowledge's last pass wait while the egress has a next-pointer read to make, which took two edges off the least lead.
     - ``request_leads`` and ``latency``: no idle cycle from a lead of 9 edges over 1,107 pairs, one cycle at 8, 529 held requests with none; ``switch_idle_cycles`` 0 over every back-to-back rotation of 4- and 5-beat grants
   * - H6
     - With allocation alternating between the rings, the ingress's spare is an upper block about half the time, and a spare barred by the drain drops ready at the next SDU start.
     - minor
     - At the drain's start the upper spares and the upper ring are taken out at once and counted, and the ingress takes lower blocks. Ready falls for no longer than a block fetch of 4 cycles.
     - ``drain_ready``, ``power``, power-cycle check (first beat on an upper spare at the drain's start)
   * - H7
     - A lower-only acknowledge cancels between reseed writes. If cancel and commit moved the pointers of both rings, the upper ring's committed pointer would fall behind its head, 21 blocks would be lost and the drain would never end.
     - serious
     - A seeding or reseed write moves a ring's tail, committed pointer and mark together, and mark, cancel and commit act only on a ring that holds uncommitted frees. The RTL already moved the mark with each reseed write; the second rule closed a commit that could pass the mark.
     - ``reseed_lower`` case of ``power``, free-list model (a reseed entry that does not move the mark fails)
   * - H8
     - Queue 5 holds one SDU, its grant G1 sends it to the end of its tail T, an acknowledge deletes it, and a later grant that continues G1 starts after T once an SDU has been queued in another block, reading T's stale entry and sending a foreign block.
     - serious
     - Every last pass turns every grant of its queue in flight that continues another and whose own table tail is the last freed block, and when the queue is left empty every continuing lookup as well, into a grant of zero bytes that no lookup continues (the tail mark, *Transmit buffer specification*, Lookup forwarding). No grant then compares with, follows or reads the freed tail, whose number can return as a new tail or in another queue. An acknowledge waits for no later grant, because a wait for continuing grants let a stream of requests hold the command port without end. A mark of every grant in flight when the walk freed the cursor's block was wrong (row M6).
     - ``emptied_continuation`` and ``tail_mark_continuation`` in ``commands``, pipeline model (the void removed fails). ``tail_mark_continuation`` sweeps the acknowledge edge, the lead of the continuing requests and the arrival of new SDUs over 70 rounds, with 153 grants of the queue open at the last passes, 119 of them voided (101 with the queue left empty, 24 at the request, one in each lookup stage, 58 pending and 35 queued) and 65 links written after the freed tail while they waited (``make sim-four-state`` and ``make sim-fault-tail-mark`` on this release). With the voids held low it fails with another queue's data in a grant (``make sim-fault-tail-mark``).
   * - H9
     - Full-rate ingress and back-to-back one-beat grants fill every table slot with enqueues, lookups and transmit updates, so a command pass never gets a slot.
     - serious
     - A command pass that has been passed over four times goes ahead of lookups and transmit updates.
     - ``short_grant_commands`` case of ``commands`` (responses in 9, 9 and 22 edges, within 16, 16 and 24)
   * - H10
     - A zero grant of queue 7, then a grant of queue 7 after an SDU is committed to it, could leave 6 idle cycles against the bound of 4.
     - minor
     - A lookup passes over grants of its queue that send nothing and continues from the newest grant that sends data, or reads the tables.
     - ``zero_grant`` case of ``latency``
   * - H11
     - BIST is accepted just after a malformed 128-block SDU ends, while the queue manager still walks its blocks back to the free list.
     - serious
     - Shown safe as built: the ingress counts as busy from the dropped SDU's last beat until the walk takes its chain, and the walk counts as busy until its last free is committed, also while it is parked for an acknowledge, so the ports are not quiet until then. The interface now names the case.
     - ``bist_after_drop`` case of ``bist``
   * - M4
     - An acknowledge accepted while a grant of its queue is outstanding deletes an SDU whose last block is the old tail from which a later, continuing grant will start, and that grant then reads a freed block's entry.
     - serious
     - The same fault as H8, found by the pipeline model, and closed by its fix.
     - pipeline model with ``EMPTIED_ACK_VOIDS_FOLLOWERS`` false
   * - M5
     - A single register for the end position of a grant that a later lookup continues deadlocks when a grant of another queue leaves as a zero grant on the same edge.
     - minor
     - The end position is held per queue until the continuing lookup's result arrives, as the RTL does.
     - pipeline model
   * - M6
     - Queue q is not rewound. Grant R1 sends its only SDU to the end of its tail, an acknowledge deletes it, an SDU Z is queued while the walk runs and a later grant R2 is looked up at Z. The mark that followed the free of the cursor's block dropped R2's transmit update, so the next request sent Z again without a rewind.
     - serious
     - The acknowledge marks no grant (the fix of row H8 keeps only the wait for continuing grants). The pipeline model without the mark finds no error with two grants held, nor with three (``make model-three-grants``).
     - ``ack_linked_during_walk`` case of ``commands``, pipeline model with ``CURSOR_FREE_MARKS_GRANTS`` true
   * - I1
     - Neither level held decoupling capacitance. The flow filled every row with plain filler cells on a stated M1.b break of the kit's decap cells that no run had shown, while eight 1024x32 SRAM ports and the 128-bit buses switch on one edge.
     - minor
     - A decap stage after the clock tree and before routing places sg13g2_decap_8 and sg13g2_decap_4 at the SRAMs' supply-pin edges, along the data buses, in the densest logic and over the whole partition, and keeps a third of every gap and the spare clusters free. DRC with density found no M1.b marker, placed before routing or after it. The specification gives the capacitance per rail and a first-order droop estimate (*Transmit buffer specification*, Decoupling).
     - sign-off ``drc`` and ``lvs`` at both levels, ``make check-decap`` and ``check-decap-fault``, decap record
   * - I2
     - A two-queue rotation in which every grant asks for all of its queue's data, with new whole-block SDUs arriving and ``rd_req_valid`` held high. The next grant of a queue links to a grant that ended at the end of its tail block and re-reads that tail's entry only when it starts, so the switch idles up to 4 cycles at every lead from 9 to 18 edges.
     - serious
     - The queue manager reports every enqueue link to the egress from its table write registers. The egress watches the tails of grants in flight, of the hand-over and of the waiting transmit updates, so a grant behind one that emptied its queue starts at the linked block, and a lookup never waits for a transmit update (*Transmit buffer specification*, Lookup forwarding).
     - ``emptying_rotations`` (also in ``latency``): 1,129 pairs judged, 0 idle cycles, up to 4 on release 2.0; ``make sim-fault-tail-lookup``; pipeline model with ``LOOKUP_FORWARD`` 3
   * - I3
     - The interface lets a register write take effect at ``clk_core`` edge 4 or 5 in silicon, and the bench had run edge 4 only, so a rule of the drain's start, the port close at ``BIST_START`` or the power sequence could fail at edge 5 unseen.
     - minor
     - A simulation model of ``sync_cell`` takes one edge more, for every change or at random per change, and the bench's register-timing rules add the edge that each access took. No case failed at edge 5.
     - ``make sim-sync-late`` (12 runs late and at random with two seeds), ``make sim-sync-late-fault`` (the edge-4 rules fail at edge 5), both in the release checks
   * - K1
     - An enqueue of queue q sampled one edge before the transmit update of a grant that emptied q writes its link after the update has read the old tail's next pointer, so the update would move the cursor to a stale block.
     - serious as written, not a fault of the RTL
     - The queue manager already forwards its three newest links (written on the update's sampling edge and the two after it) over the update's next-pointer read, and the acknowledge's last pass shares that path. The specification now states the rule.
     - ``emptying_rotations``, ``random``; a shadow next-pointer monitor outside the bench saw 177 updates take their successor from these links over every run, none wrong
   * - K2
     - A linked block's entry is read before the grant's own table result, and an enqueue then rewrites that entry, so the grant follows a stale next pointer and sends a foreign block. In the RTL the case needs a zero-budget grant that links to a hand-over at the end of its tail, whose read-ahead a later grant of the queue takes up.
     - serious
     - Only a link grant with a nonzero budget reads the linked block's entry ahead, and only after its own table result.
     - ``zero_grant_link`` (also in ``commands``), which sends a foreign block on the egress before the fix; ``make sim-before-fix``
   * - K3
     - A grant that continues the grant just ahead inside an old tail whose successor has been linked re-reads that tail's entry when it starts, which costs one or two idle cycles under the promise.
     - minor
     - The linked block is written into the sequencer's copy of the old tail's entry, as for the hand-over's copies, and the re-read is gone.
     - ``moved_tail_switch`` (also in ``latency``): 52 pairs judged with no idle cycle, each of which starts with the patched copy (52 patches counted by a probe in a copy of the egress) and idles 1 or 2 cycles on the egress before the fix; ``make sim-before-fix``
   * - K4
     - Table slots stated the order of the next-pointer RAM's port B twice, and the two copies disagreed on the walk's place and on the free list's port.
     - minor
     - The second copy was deleted. The first matches Pipeline and Free list.
     - specification
   * - K5
     - A rewind pass that has been passed over four times goes ahead of a waiting transmit update of its queue. The rewind marks grants in flight only, so the update of a grant that has already finished is written after the rewind and moves the cursor off the head.
     - serious
     - Waiting transmit updates of the rewound queue are dropped in the cycle of the rewind's pass, which never pops an update.
     - ``overdue_rewind`` (also in ``commands``), which resends from the wrong place on the egress before the fix; ``make sim-before-fix``
   * - N1
     - The top held decap in 8.6% of its free sites, and the specification's estimate took a whole cycle's charge from the die alone (742 mV on VDD, 2,384 mV on VDD_SW) with no budget, so no placement could pass or fail it and a decap missing where the current is drawn went unseen.
     - minor
     - A droop budget of 60 mV per rail (1.2 V less 3% at the board and 2% static IR drop, against 1.08 V), and a per-tile estimate that solves the tiles as an RC grid: each instance's charge above the mean current in its window (clock arrival spread or SRAM access time), against the decap, the SRAMs' own decap and the quiet logic, joined by each tile's grid resistance from the static IR run. Without decap it puts every tile over the budget. The decap stage now fills every tile up to the room kept free. The top stays over the budget in 202 of 281 tiles (worst 210.9 mV) and the partition in all 65 (793.4 mV), listed in the specification as estimates over budget (*Transmit buffer specification*, Decoupling).
     - ``make droop`` (with a run without decap that must put a tile over the budget), in the release checks; sign-off ``drc``, ``lvs``, ``ir`` at both levels; droop record
   * - N2
     - ``ID`` read 0x54584203 in releases 2.0 and 2.1, although release 2.1 changed the egress, so a driver could not tell whether a grant that empties its queue can idle.
     - minor
     - ``ID`` reads 0x54584204 from release 2.2 on, in the RTL, the register table, the reference model and the bench.
     - the closing checks of every run read ``ID``, and ``make model-check`` holds every ``ID`` read of the transcripts to the reference model
   * - N3
     - Row K3's fix had no case that measured its idle cycle, ``reg_ack`` was timed by no rule although the late synchronizer model delays it, and the late model ran on the RTL only.
     - minor
     - ``moved_tail_switch`` measures the idle cycles of a continuing grant inside a moved tail. The interface gives the register access time in ``clk_reg`` edges at both synchronizer latencies (4 from the start to ``reg_ack`` in simulation, 4 to 6 in silicon), and the bench checks it on every access. The late model cannot run on the top's final netlist, because synthesis flattens ``sync_cell`` into two scan flops whose output is not always a net of its own (register latency record).
     - ``moved_tail_switch`` (also in ``latency``), which idles 1 or 2 cycles on the egress before row K3's fix (``make sim-before-fix``); the ``reg_ack`` rules in every run, ``make sim-sync-late`` and ``make sim-reg-ack-fault``, in the release checks
   * - N4
     - ``make check-floorplan`` stopped on the final DEF's NONDEFAULTRULES section, so the floorplan was never checked on the final layout, and the decap record's abutment claim rested on a script outside the repository.
     - minor
     - The floorplan check parses every section of a final DEF, fails on any line that it cannot parse, and runs on the final layout of both levels. The abutment script is committed with its output: 1,344 pairs, the closest Metal1 across an abutment 0.213 um against 0.18 um.
     - ``make check-floorplan-final`` and ``check-floorplan-final-fail`` (four bad layouts), ``make check-decap-abutment`` and its planted pair, all in the release checks
   * - E1
     - One-beat SDUs on three queues with large grants. The egress took the entry arriving for one grant as the successor's entry of another grant's block while that block's own entry was still in flight, because both named block 0, and the grant ran through stale blocks and another queue's data.
     - serious
     - An arriving entry is taken up only for a block whose number is known without it, from an entry already held, a table result, the hand-over or an enqueue link (*Transmit buffer specification*, Lookup forwarding).
     - ``successor_match`` (also in ``commands``) and ``one_beat_random``, which fail on release 2.2 with a wrong byte (``make sim-before-fix``)
   * - E2
     - A next-pointer read for a grant that sends nothing was overtaken in flight by the enqueue link of its block, and a later grant of the queue took up the old entry, sending bytes of block 0 past the end of an SDU and moving the cursor into the next one.
     - serious
     - A link written while a read of its block is in flight is written into that entry's next field as it arrives, in both read stages, and the egress's held copies of a block linked after a tail follow later links of that block.
     - ``overtaken_link_read`` (also in ``commands``), which fails on release 2.2 with a wrong byte (``make sim-before-fix``)
   * - E3
     - Back-to-back requests of a queue after an acknowledge was accepted held the acknowledge until the free list ran dry (961 edges, 19 SDUs dropped, the command port closed meanwhile), and its range was checked against a cursor that those later requests had moved, deleting an SDU that was not yet acknowledged.
     - serious
     - An acknowledge waits only for the grants of its queue accepted before it and reads the cursor that they leave. The hazard of row H8 is closed by the tail mark instead of the wait (row H8).
     - ``ack_beside_requests`` and ``ack_cursor_before_requests`` (also in ``commands``), which fail on release 2.2 with a late response and a wrong count (``make sim-before-fix``); pipeline model with ``EMPTIED_ACK_VOIDS_FOLLOWERS``
   * - E4
     - A dropped SDU held ``s_axis_tready`` low until an acknowledge walk ended (323 cycles), and an acknowledge waited for the release walk of a dropped SDU of 150 blocks (314 edges against 24).
     - serious
     - The ingress never waits for the release of a dropped SDU. The walker parks a release for an acknowledge from the cycle that the acknowledge's wait ends until its commit and then goes on, and each freed block of a release is published as it is freed.
     - ``drop_beside_walk`` and ``ack_beside_release`` (also in ``commands``), which fail on release 2.2 with a long low ready and a late response (``make sim-before-fix``)
   * - E5
     - An SDU commit in the table slot of a lookup made the lookup one edge late, and a grant that continued live after one that ended at a tail which had since moved read its first block's entry only after it started. Each idled one cycle where the queue-switch promise allows none.
     - minor
     - A lookup goes ahead of an enqueue, which waits in a one-place holding register for at most two cycles. A waiting live continuation reads the entry of the block linked after the active grant's tail while that grant streams its tail block.
     - ``enqueue_slot_switch`` and ``live_tail_switch`` (also in ``latency``), which idle one cycle on release 2.2 (``make sim-before-fix``); pipeline model with lookups ahead of enqueues
   * - E6
     - A core reset at the ``clk_reg`` edge on which a read's acknowledge rises cleared the handshake and the read data word asynchronously, so ``reg_ack`` could rise with any mix of the value's bits or go metastable. Simulation cannot show it.
     - serious
     - The port sees a core reset through a synchronizer and withdraws the handshake on a ``clk_reg`` edge, and no reset clears the read data word, so ``reg_ack`` and ``reg_rdata`` give the whole value or zero. A register port reset takes a pending access to the idle bus state by one bit.
     - ``make check-reset-domains``, which fails on release 2.2's register port with 8 findings, and its two bad inputs; ``access_reset``
   * - F1
     - A grant started on an old tail whose entry was read for a hand-over while an enqueue linked that tail to a later SDU. The entry arrived with the link written in, but the sequencer moved to the next block by the RAM's raw next field (block 0) and sent 125 bytes of other blocks after the SDU, its whole budget, and the cursor passed the tail.
     - serious
     - The successor's read address and the block that the sequencer moves to take the next field with an in-flight link written in, for the sequencer and for both waiting grants (*Transmit buffer specification*, Lookup forwarding).
     - ``linked_successor`` (also in ``commands``), which fails on release 2.3 with a wrong byte in 12 of its 108 placements (``make sim-before-fix``)
   * - F2
     - Malformed one-beat SDUs of one queue offered back to back, so that the ingress takes one every two edges. Each joined the release on offer with a new link, and the ingress offered the release only with no link in flight, so no block came back while they came (``FREE_COUNT`` 124 read between edges 257 and 282 of the stream, where the return bound asks for at least 125).
     - serious
     - The release on offer is never extended. Chains dropped meanwhile collect in a second release, and each release waits only for its own chain's links. The queue manager takes a release with ingress links still queued and holds its first read until those are written (*Transmit buffer specification*, Table slots).
     - ``drop_stream_return`` (also in ``commands``), which fails on release 2.3 with a ``FREE_COUNT`` below the return bound (``make sim-before-fix``). After each stream it writes, reads back and frees every free block, which fails with wrong bytes on a copy whose second release records its last block with bit 2 cleared (``make sim-fault-release-join``)
