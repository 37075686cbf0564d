Surviving mutants of release 2.0
================================

The sign-off command draws 30 mutants over all modules and 20 more in control logic, and each one must make some run of the bench fail. The bars are 85% (26 of 30) and 70% (14 of 20). The draw depends only on the RTL, so the mutant numbers below hold for every run on release 2.0's RTL. You can repeat the run from the project root with::

   signoff run signoff/txb.toml --only lock,design,bench,mutants --out DIR -j 4

On the bench of commit ``1eb14a2`` six mutants of the draw over all modules survived (80%, 24 of 30), and five of the control draw (75%, 15 of 20). A new bench case now catches mutant 28. The other ten cannot be seen at the ports in use that the interface allows, for the reasons given below, so the draw over all modules stays one mutant below its bar. The run on commit ``adaa822``, with ``-j 4`` on four cores, gave::

   PASS  bench        16 of 16 items passed, 196 s
   OPEN  mutants      1 of 2 items passed, 533 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent, 1 set aside)
   SIGNOFF PARTIAL txb (not signed off): 3 passed; open: mutants

The check is open and not failed only because of the row for it in the pending list.

The run on commit ``51b8c94``, which adds the macro pin checks of ``make sim``, was made with::

   signoff run signoff/txb.toml --only lock,design,bench,mutants --out DIR -j 4

Gate-level simulation was not run, because this build folder holds no netlists. The figures are unchanged, because the sign-off bench cannot hold the macro pin monitor (see below)::

   PASS  bench        16 of 16 items passed, 140 s
   OPEN  mutants      1 of 2 items passed, 418 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent, 1 set aside)

In this run mutant 4 was proved equivalent and replaced, and the new draw left one more survivor, mutant 32 (``!issue_zero`` stuck at 1 in the egress's ``bank_read_enable``). It was examined by reading the RTL and the kit's macro model, not by simulation. The mutant reads a bank word for a grant that sends nothing, the packer drops that word, and the ideal model of the macro has no read and write conflict on one address, so the extra read changes no stored word. Release 1.0's draw had the same mutant (its number 28) with the same verdict. The survivors of the draw over all modules are 8, 15, 16, 23 and 32, and none of them can be seen at the ports, so the draw stays one mutant below its bar. It is listed in ``signoff/pending``.

.. list-table::
   :header-rows: 1

   * - Draw
     - Bar
     - Commit ``1eb14a2``
     - Commit ``adaa822``
     - Commit ``51b8c94``
   * - all modules
     - 26 of 30
     - 24 of 30
     - 25 of 30
     - 25 of 30
   * - control
     - 14 of 20
     - 15 of 20
     - 15 of 20
     - 15 of 20

.. list-table::
   :header-rows: 1

   * - Mutant
     - Draw
     - Change
     - Verdict
   * - 4
     - all
     - ``upper_tested_q`` of the BIST controller never reset
     - Not observable. The register is loaded at every BIST start, before any result is published.
   * - 8
     - all
     - ``!capture_upper_drop`` stuck at 0 in the free list's ``available``
     - Not observable against the interface. It can only raise ``s_axis_tready`` one cycle earlier at a drain's start, in a cycle where the free list holds no block.
   * - 15
     - all
     - ``read_enable_q`` of the upper bank's data bank stuck at 1
     - Not caught. A macro pin monitor caught it in the four-state simulator but was not kept (see below).
   * - 16
     - all
     - ``A_BIST_EN`` of the upper bank's second slice stuck at 0
     - Not caught, as for 15.
   * - 23
     - all
     - ``!free_valid_q`` inverted in ``free_slot`` of the queue manager
     - Not observable in use that the interface allows. ``free_ready`` is high whenever a walk runs.
   * - 28
     - all
     - ``read1_block_q[1]`` inverted in the egress's ``read1_block_q == from_tail``
     - Caught by ``tail_continuation`` in run ``test=commands``.
   * - 92
     - control
     - ``block2 == block`` stuck at 1 in ``request_pending`` of the egress
     - Not observable against the interface. It delays some grants by a cycle where no idle bound applies.
   * - 96
     - control
     - the ``if (!free_slot)`` match stuck at 0 for ``walk_entry_valid_q``
     - Not observable in use that the interface allows, for the same reason as 23.
   * - 99
     - control
     - BIST write enable stuck at 1 in ``lower_write_enable``
     - Not observable with fault-free macros. The extra writes store the value that the word already holds.
   * - 102
     - control
     - ``step_count[1]`` of the power controller inverted at its output
     - Not observable. Proved equal to the design on release 1.0, and the module has not changed since.
   * - 105
     - control
     - ``active_rewound_q`` of the egress never reset
     - Not observable. The register is loaded at every grant start, before anything reads it.

How the survivors were examined
-------------------------------

Each survivor was written by hand into a copy of the RTL, outside the repository. Every mutant sits behind a plusarg of its own, and mutants 15 and 16, which sit in one instance only, reach it through a parameter that only the upper bank's copy sets. With no plusarg the copy is the design. The bench was built on that copy in the same way as ``make sim`` builds it, with Verilator, and also compiled in the four-state simulator, which built it in under a second and was used for the quick loops. The 12 runs of the sign-off check were repeated on the design and on each mutant in the four-state simulator, and the transactions that the bench prints (``TXN`` lines: every request, command, response and output beat with its cycle) were compared with the design's. The BIST results, the counters and ``s_axis_tready`` are not in those lines, and the bench checks the first two itself.

The same comparison was repeated with the Verilator build of the copy, with the same outcome: every transaction matched for mutants 4, 8, 15, 16, 23, 96 and 105, mutant 92 moved grants in the latency and second random runs, and mutant 28 failed the commands run. Mutants 99 and 102 were not written again, because their code has not changed since release 1.0.

Mutant 28, caught by a new case
-------------------------------

A grant that continues from an earlier grant of its queue takes that grant's position, and when an SDU was enqueued between the two lookups, it needs the old tail's next pointer, which the enqueue writes. A read of the old tail's entry made before that write returns the stale pointer, so the egress marks a read of the old tail still in its first cycle as discarded when the grant starts. The mutant compares that read's block with bit 1 inverted, so it keeps the stale read and discards a read of another block instead. The grant then follows the stale pointer past the tail and sends another block's data.

No run reached this. The new task ``tail_continuation`` (in ``tb/txb_tb_hazard_cases.svh``) puts one SDU of two blocks in queue 60, accepts G1 (queue 60, 16 to 96 bytes) and G2 (queue 60, 256 bytes) back to back, and sends a 64-byte SDU to queue 60 from 5 cycles before the requests to 1 cycle after them. It runs each timing with the egress idle and behind a 256-byte grant of queue 61, 70 races in all, and empties the queues after each one. The scoreboard checks every byte that G2 sends, and lets G2 send the new SDU or stop at the old tail, as the interface allows for an SDU that ends less than 8 cycles before the request. A probe in the copy showed that with the egress idle the old tail's read is in its first cycle when G2 starts, and the enqueue came between the lookups, in the races with the SDU 2 or 3 cycles ahead of the requests. The case runs within ``test=commands`` and alone as ``make sim``'s run ``tail_continuation``.

On the hand-written mutant the commands run fails::

   ERROR at cycle 13355 (129681.9 ns): beat data a9cdd1236edea237a103d48ae99bf01b wrong in lane 0 (expected 98) at byte 112 of a grant of queue 60
   ERROR at cycle 13356 (129691.6 ns): beat data 040c65c59e24b27f6483a13705019f0a wrong in lane 0 (expected a7) at byte 128 of a grant of queue 60

The sign-off command's own mutant build failed in the same run with the same 33 errors, and the design passed every run of ``make sim``, the new one included.

.. list-table::
   :header-rows: 1

   * - Figure
     - Commit ``1eb14a2``
     - Commit ``adaa822``
   * - cycles of the commands run
     - 11,353
     - 64,404
   * - wall time of the commands run in the bench check
     - 0.251 s
     - 0.634 s
   * - wall time of all 12 runs in the bench check
     - 2.6 s
     - 3.7 s
   * - mutant 28
     - survived
     - commands run fails

Within the commands run the case costs far more cycles than alone (about 9,900), because ``empty_all_queues`` after each race also rewinds and acknowledges every queue that the earlier cases of the run used.

Mutants 15 and 16, caught at the macro pins by the BIST check
-------------------------------------------------------------

Neither mutant shows at the ports, but both break rules that *Transmit buffer specification* sets for the macros' BIST port. Under *Hazard rules* the memory enables stay low for two cycles on each side of every BIST enable change, and under *Test* BIST runs on all twelve macros through their BIST ports. A monitor bound into the three macro types (``tb/macro_bist_monitor.sv``) checks both rules at the macro pins, and ``make check-bist`` runs it in the four-state simulator on the RTL and on the final netlists of both levels. Each mutant is kept as a case in ``tests/cases/`` that is applied to a copy of the RTL, and each must fail with its own message::

   BIST pins on bist_upper_read_every_cycle.sed: fails as it must, in 0.3 s: ERROR at cycle 22793 (221323.3 ns): bist_netlist_tb.dut.u_upper_bank.u_bank.u_slice0.u_macro: memory enable high 1 edge(s) before the A_BIST_EN rise at 113500.2 ns
   BIST pins on bist_upper_slice1_enable_low.sed: fails as it must, in 0.4 s: ERROR at cycle 22793 (221323.3 ns): macro 5 (bist_netlist_tb.dut.u_upper_bank.u_bank.u_slice1.u_macro) is reported as run in BIST_RESULT 00555555, but its A_BIST_EN stayed low

The monitor was first built into ``make sim``'s bench and taken out again for two reasons, and neither holds for the check. The sign-off design check counts a ``bind`` in any file that the sign-off bench includes as a reach inside the design, and the monitor is compiled only into the BIST check's bench. The Verilator build of the bist run reported the free list's BIST enables low, which came from the bench and Verilator and not from the design: Verilator left out the bench's ``always_comb`` that arms the monitors, so every monitor stayed disarmed (*Macro BIST pin check*). The sign-off bench still cannot see either mutant, so both remain survivors of the draw.

Mutants that cannot be seen at the ports
----------------------------------------

For every mutant in this section the transactions of all 12 runs were identical to the design's, except for mutant 92, whose grants moved by a cycle in the latency run and the second random run.

Mutant 4 removes the core reset of ``upper_tested_q``, which marks the upper slices as run in ``BIST_RESULT``. The register is read only by the result code, and the register file takes that code only in the cycle in which the controller publishes a result. The controller publishes one only at the end of a run, and every run passes through the end of the wait, where ``upper_tested_q`` is loaded from ``UPPER_ON``. A core reset returns the controller to idle and clears ``BIST_RESULT`` in the register file. A case that ran BIST with the bank on, applied a core reset, checked that ``BIST_RESULT`` read zero and ran BIST again with the bank off read ``00550055`` on the design and on the mutant. It was not added to the bench, because it cannot catch the mutant.

Mutant 8 removes the captured block from the free list's ``available``, which sets the registered ``free_empty`` and lets the ingress raise ``s_axis_tready`` for an SDU that needs a block. It changes ``free_empty`` only for the cycle after the one in which a block read from the ring is captured while no other block is visible, in flight or in the output queue. In the next cycle that block is in the output queue, and the ingress takes it as a spare in the same cycle, which raises ``s_axis_tready`` on the design too. The mutant differs only when the captured block is an upper block and the drain starts in that cycle, so that the block is taken out. The design then raises ``s_axis_tready`` one cycle later, with ``free_empty`` from its own next cycle, and in both the next SDU that needs a block is dropped and counted in ``OVERFLOW_COUNT`` in a cycle where the free list holds no block. The interface promises neither the cycle in which ready rises nor that SDU's fate. A block freed in the very cycle of the drain's start could be taken by the design and missed by the mutant, but the interface does not bound when a freed block becomes usable, and the bench counts freed blocks only from 16 cycles after the response.

Mutant 15 reads the upper bank in every cycle, and mutant 16 removes the ``A_BIST_EN`` edges of one upper macro. Neither can be seen at the ports. Release 1.0's arguments still hold, because the data bank and the SRAM wrapper have not changed, and the egress still selects between the banks by a registered bank bit. A bank read started in cycle t loads the read register at the end of cycle t+2. The egress takes the upper bank's register only in cycle t+3 after its own upper read, and BIST compares it with the same latency for its own reads, so an extra read changes nothing that is used. In the data bank the BIST pins of port A take the same registers as the functional pins, with an all-ones mask, and in the kit's model ``A_BIST_EN`` only selects between the two pin groups. A macro whose BIST path differed from its functional path could behave otherwise, and that was not checked.

Mutants 23 and 96 act on ``free_slot``, which the queue manager reads only in the walk state ``WALK_USE``. ``free_ready`` is ``!init_busy_q`` of the free list, which is low only while the free list initializes after a core reset or after BIST. A walk starts only from an acknowledge or from the release of a dropped SDU. Both need open data ports, which stay closed until the initialization has ended, and release 2.0 starts BIST only once the ports are quiet, walks included (``ports_quiet``). With ``free_ready`` high, ``free_slot`` is 1 in the design and in mutant 23, and the branch that mutant 96 changes is never taken. Release 1.0's note on transfers taken after ``BIST_START`` no longer applies, because release 2.0 closes the ports at the write.

Mutant 92 holds back the cursor-entry read of a waiting grant whenever any entry read is in its second cycle, and not only one for the same block. In the latency run one grant of the window "short grants between long ones" started a cycle later, and every later transaction moved by that cycle. In the second random run one beat moved by a cycle. Neither window is one in which the interface bounds the idle cycles, and the bench's measured windows kept their counts. This is the same change as release 1.0's mutant 91, but release 2.0's egress reads the short grant's entry early enough that ``short_grant_after_block_crossing`` no longer sees an idle cycle on it.

Mutant 99 makes the lower bank write in every cycle while BIST is active, and mutant 102 inverts bit 1 of the power controller's step counter at its output. Release 1.0's record examined both (there numbered 100 and 104). The BIST engine, its bank steering and the power controller are unchanged since then. While the engine runs, its write address and data registers hold its last write, so every extra write stores the value that the word already holds, except at the start of a run, where the extra writes clear word 0 before the engine writes it. The power controller with mutant 102 was proved equal to the design with SymbiYosys on release 1.0, and the module's text is the same.

Mutant 105 removes the core reset of ``active_rewound_q``, which drops the transmit update of a rewound grant. It is loaded from the grant's own rewound bit at every grant start, and it is read only while a grant is active or at its finish, so a value left from before a reset is never read.

What was not checked
--------------------

The verdicts of "not observable" rest on the arguments above and on the transactions of the 12 runs. Only mutant 102 has a proof, made on release 1.0. The drain start of mutant 8 is now caught by ``drain_last_block`` (see below). Mutant 99 rests on macros that are free of faults and behave as the kit's model does. The macro pin checks run in the four-state simulator only, in ``make check-bist``, and are not part of the sign-off bench.

Mutant 8, caught at a drain's start
-----------------------------------

Mutant 8 leaves a block that is being captured at the free list's macro pins out of the free list's ``available``. The empty flag that the ingress reads is a register of ``available``, so the mutant can only show in the cycle after such a capture. Section *Transmit buffer specification*, Drain, now derives when that matters: the last free block is an upper block that an acknowledge freed at edge 0, and the drain starts at edge 3, the edge that ends the capture cycle. The design keeps ``s_axis_tready`` low at edge 5 and raises it at edge 6, while the mutant raises it at edge 5. In both the next beat that needs a block drops its SDU. *Transmit buffer interface*, Power control, gives ``s_axis_tready`` at every edge of that race as a table, and the Command port section replaces the old allowance of 16 cycles after a response with the edge from which freed blocks serve a beat (the fifth after the response).

No run reached this before, because the bench failed itself whenever an SDU needed a block within 16 cycles of a response. The scoreboard now takes freed blocks as usable from the fifth edge after the response, and an SDU whose beat needs a block earlier, with nothing else free, is dropped and counted in ``OVERFLOW_COUNT``. Upper blocks freed beside a drain count only up to the drain's first cycle. The new case ``drain_last_block`` (in ``tb/txb_tb_drain_cases.svh``) holds all 512 blocks, frees the last upper one with a timed acknowledge and writes ``POWER_DOWN`` from a fixed phase of ``clk_reg``. It takes the drain's starting edge from the ``clk_reg`` edge that starts the write, which a ``POWER_UP`` write from the same phase checks against the rise of ``pwr_sw_en``. It sweeps the drain's start from 1 edge before the response to 6 after it, offers a one-block SDU from edge 3, and checks ``s_axis_tready`` at every edge up to the SDU's first beat and the SDU's fate. It runs within ``test=power`` and alone as ``make sim``'s run ``drain_last_block``. On the design::

   [3073] drain 2 edges after the response: s_axis_tready HHHHLLH from edge -1, first beat at edge 5, SDU dropped and counted
   [12453] drain 3 edges after the response: s_axis_tready HHHHLLLH from edge -1, first beat at edge 6, SDU dropped and counted
   [14797] drain 4 edges after the response: s_axis_tready HHHHLLH from edge -1, first beat at edge 5, SDU stored

The mutant is kept as ``tests/cases/free_list_capture_not_available.sed``, which ``make sim-fault-capture`` applies to a copy of ``rtl/free_list.sv``. The target runs ``drain_last_block`` in the four-state simulator on the design, which must pass, and on the copy, which must fail with the message below. Both held::

   drain_last_block passes on the design
   drain_last_block fails as it must: ERROR at cycle 12453 (120918.6 ns): s_axis_tready 1 in the cycle ending 5 edges after the response that frees the last block, an upper one, with the drain starting 3 edges after it: expected 0

The sign-off command's own build of mutant 8 fails the power run with the same message. On commit ``ea0f2da``, with the row for the draw still in ``signoff/pending``, the check caught 26 of 30 and failed only because that row no longer covered a failure. The row was then taken out, and the run on commit ``0feca80``, made with::

   signoff run signoff/txb.toml --only lock,design,bench,mutants --out DIR -j 4

on four cores, gave::

   PASS  bench        16 of 16 items passed, 153 s
   PASS  mutants      2 of 2 items passed, 391 s
           all: 86.667 % (at least 85), 26 of 30 caught (2 others proved equivalent, 1 set aside)
           control: 75 % (at least 70), 15 of 20 caught (0 others proved equivalent)
   SIGNOFF PARTIAL txb (not signed off): 4 passed; not run: coverage, gatesim, ...

Every one of the 27 runs of ``make sim`` passed on commit ``0feca80``, the new one included.

.. list-table::
   :header-rows: 1

   * - Figure
     - Commit ``51b8c94``
     - Commit ``0feca80``
   * - all modules (bar 26 of 30)
     - 25 of 30
     - 26 of 30
   * - control (bar 14 of 20)
     - 15 of 20
     - 15 of 20
   * - mutant 8
     - survived
     - power run fails
   * - cycles of the power run in the four-state simulator
     - 131,926
     - 152,210
   * - wall time of the power run in ``make sim``
     - not recorded
     - 0.78 s

The case costs about 2,500 cycles a point, most of them in the power-up and in refilling the 255 other upper blocks.

.. list-table::
   :header-rows: 1

   * - Survivor
     - Draw
     - Verdict
   * - 15
     - all
     - Not observable at the ports, for the reason given above. The BIST pin rules that it breaks are left to a monitor.
   * - 16
     - all
     - As for 15.
   * - 23
     - all
     - Not observable in use that the interface allows. No walk can run while the free list initializes.
   * - 32
     - all
     - Not observable. The extra bank read of a grant that sends nothing is dropped by the packer, and the macro model has no read and write conflict.
   * - 92, 96, 99, 102, 105
     - control
     - Unchanged from the verdicts above.

The arguments for 15, 16, 23 and 32 were read again against the RTL of this commit, and no test at the ports was found for any of them.

Not checked in this run
~~~~~~~~~~~~~~~~~~~~~~~~

The second effect of mutant 8 was not reached. An SDU is stored by the design and dropped by the mutant only when a second block is committed at the drain's starting edge, three edges after the commit that freed the last upper block. Commands run one at a time, a release walk starts only while no acknowledge is past its wait, and an acknowledge that waits behind a release walk still needs its own walk and last pass after the release's commit. By the RTL no two commits come that close. This was read from the RTL and not simulated, and the case does not try it.

The latency of a register write in silicon, edge 4 or 5 after the ``clk_reg`` edge that starts it, was not tested. The bench tests the simulation's edge 4.

``make model-check`` at first rejected the transcripts of the power and ``drain_last_block`` runs, because the transcript model learned of a drain only from ``STATUS`` or ``pwr_sw_en``, after the SDUs of the race. The bench now prints the ``clk_reg`` edge that starts each register write (``REGSTART``), the model starts the drain at the fifth ``clk_core`` edge after it, and every transcript agrees again (*Protocol models*, Transcript check).

Draw on the RTL with the forwarded transmit update
--------------------------------------------------

The egress and queue manager then changed, so that a lookup takes its position from its queue's waiting transmit update and an acknowledge's last pass keeps off the next-pointer read port while the egress has a read waiting (*Transmit buffer specification*, Queue switch timing). The draw was run again on that RTL, first with the bench of the drain case (commit ``e965c80``, ``-j 4``) and then with the request lead sweep at 9 edges (commit ``63bde15``, ``-j 6``)::

   PASS  bench        16 of 16 items passed, 111 s
   PASS  mutants      2 of 2 items passed, 293 s
           all: 86.667 % (at least 85), 26 of 30 caught (2 others proved equivalent, 1 set aside)
           control: 75 % (at least 70), 15 of 20 caught (0 others proved equivalent)

Both runs left the same survivors as before, 15, 16, 23 and 32 over all modules and 92, 96, 99, 102 and 105 in control logic, with the verdicts above. The release run's own figures are in *Release 2.0*.

Draw on release 2.1's RTL
-------------------------

Release 2.1 adds the enqueue links that the egress follows, and fixes the zero-budget read-ahead and the overdue rewind that a review of that change found (*Transmit buffer specification*, Lookup forwarding). The draw was run on commit ``a8b01c6`` (``signoff run signoff/txb.toml --only lock,design,bench,coverage,mutants -j 6``) before the release run::

   PASS  bench        16 of 16 items passed, 115 s
   PASS  coverage     3 of 3 items passed, 188 s
   PASS  mutants      2 of 2 items passed, 327 s
           all: 90 % (at least 85), 27 of 30 caught (1 others proved equivalent, 1 set aside)
           control: 75 % (at least 70), 15 of 20 caught (0 others proved equivalent)

The draw over all modules differs from release 2.0's where the RTL changed. Survivor 22 is the former 23 (``!free_valid_q`` inverted in ``free_slot``), and the control survivors 93, 97, 100, 103 and 106 are the former 92, 96, 99, 102 and 105, each the same change, so the verdicts above stand for them. The former survivor 32 (the extra bank read of a grant that sends nothing) is not in this draw, and the mutants drawn on the new lines of the egress (for example 26, 28 and 31, on the linked tail) were all caught. Survivors 15 and 16 are left to the BIST pin monitor as before. The release run's own figures are in *Release 2.1*.

Draw on release 2.3's RTL
-------------------------

The draw on release 2.3's RTL was first run on an integration build (commit ``649ddb4``) and gave 26 of 30 caught over all modules (86.7%, 1 other proved equivalent, 1 set aside) and 16 of 20 in control logic (80%). The survivors over all modules were 15 and 16, the BIST pin mutants above, and 23 and 30. Mutant 23 is the change that release 2.1's draw left as 22. Mutant 30 was new. With the case below in the bench, the release run of commit ``efbbfe8`` caught 27 of 30 (90%) and 16 of 20 in control logic, with 15, 16 and 23 left (*Release 2.3*). The control survivors 95, 99, 102 and 107 were not examined.

Mutant 23 turns ``free_slot = !free_valid_q || free_ready`` in the queue manager into ``free_valid_q || free_ready``. The two differ only while ``free_ready`` is low, which the free list holds while it initializes, after a core reset and at the end of BIST. The walk reads ``free_slot`` only in its use state. It leaves its idle state for an acknowledge from the command port, a release from the ingress or a parked release, and the ports open only after both initializations have ended. A core reset leaves the walk idle with no release parked. BIST starts the initialization only after 8 quiet cycles with the ports closed, which need the walk idle, no release parked or pending in the ingress and no free commit, and the ports stay closed until the initialization ends. In every cycle of an initialization the walk is therefore idle and no free is pending, and no input at the ports can make the mutant differ from the design in functional mode. The mutant is equivalent in function. A scan load can place the flip-flops in any state, which the scan test covers and the bench does not.

A monitor was run beside all 43 bench runs in the four-state simulator to support the argument. It counted the cycles in which the free list initializes (23,711 in ``access_reset``, 11,112 in ``bist``, 278 in a run with one reset) and found none with the walk out of its idle state or a free pending. The mutant, applied by hand, passed all 43 runs. The monitor reaches inside the design, so it is not part of the bench.

Mutant 30 inverts bit 1 of ``read1_block_q`` where the egress marks a next-pointer read as discarded at the start of a grant whose tail has moved (``read2_discard_q``). The design drops only a read of the old tail in flight. The mutant keeps that read and drops instead a read in flight of the block two numbers from the old tail. Keeping the old tail's read changes no data, because an enqueue link that overtakes a read in flight is written into the entry that the read returns. In the ``commands`` and ``tail_continuation`` runs, where the design drops such a read 10 times, the mutant sends the same beats and responses, some of them sooner because the grant need not read the entry again. Dropping the other read can be seen at the ports. When a grant links to a hand-over that took all of its queue's data, the egress reads ahead the entry of the block linked after that tail, and that read is in flight on the edge at which the grant starts. If the linked block is two numbers from the old tail, the mutant drops the read, the grant reads the entry again, and the next queue switch idles one cycle where the interface promises none.

The ``emptying_rotations`` run of ``make sim`` meets this right after its reset, while the free list hands out blocks in order, and it fails on the mutant with 14 errors. The sign-off bench runs the same windows inside the ``latency`` run, after many other cases, when the free list hands out blocks in another order, and the mutant passed there. The new run ``handover_link_read`` is also part of the ``latency`` run. It resets the design and runs the two-queue emptying rotations at lead 9 over the arrival offsets -18 to -8, once as they are and then behind 1, 2 and 3 padding blocks, so that the old tails take every place in a group of four block numbers. Each of the four rounds catches the mutant on its own. The figures below come from the four-state simulator with the mutant applied by hand, on the bench of commit ``6f90ab9`` before and of this commit after.

.. list-table::
   :header-rows: 1

   * - Run
     - Design
     - Mutant 30, before
     - Mutant 30, after
   * - ``latency``
     - passes, 111,831 cycles before and 115,197 after
     - passes
     - fails, 56 errors
   * - ``handover_link_read``
     - passes, 104 pairs judged, 0 idle cycles
     - (no such run)
     - fails, 23 switches idle 1 cycle (5 or 6 in each round)
   * - ``emptying_rotations``
     - passes
     - fails, 14 errors
     - fails, 14 errors

You can plant the same change with ``make sim-fault-link-read``, which must see ``handover_link_read`` pass on the design and fail on the copy. It runs in the release checks. It was also seen to fail when its change matches nothing in the egress and when it runs a case that does not reach the hazard.

.. list-table::
   :header-rows: 1

   * - Survivor
     - Draw
     - Verdict
   * - 15, 16
     - all
     - As for release 2.0. Left to the BIST pin monitor.
   * - 23
     - all
     - Equivalent in function. No walk step and no free is pending while the free list initializes.
   * - 30
     - all
     - Caught by ``handover_link_read`` in the ``latency`` run.
   * - 95, 99, 102, 107
     - control
     - Not examined.

Not checked in this run
~~~~~~~~~~~~~~~~~~~~~~~~

The sign-off draw was not run again with the new case, so its figure of 26 of 30 is not renewed. With mutant 30 caught it would be 27 of 30 (90%). The bench runs were made in the four-state simulator alone. ``make sim`` and ``make model-check``, which need the Verilator build, were not run. The transcript model was given the four-state transcripts of ``handover_link_read`` and ``latency`` by hand, and agreed with both (1,960 and 46,892 beats).

Draw on release 2.4's RTL
-------------------------

The draw was first run on the integration build of release 2.4 (commit ``4da82b6`` with the bench of ``61d2322``). It caught 26 of 30 over all modules (86.7%, 1 set aside) and 16 of 20 in control logic (80%). The survivors over all modules were 15 and 16, the BIST pin mutants above, 21, which the next part covers, and 24, the change that release 2.3's draw left as 23 (``!free_valid_q`` inverted in the walker's ``free_slot``). With the sweep below in the bench, the release run of commit ``0b3803d`` caught 27 of 30 (90%) and 16 of 20 in control logic (*Release 2.4*)::

   survivor 15 (all): rtl/data_bank.sv:26: u_upper_bank.u_bank.read_enable_q stuck at 1
   survivor 16 (all): rtl/sram_1024x32.sv:21: u_upper_bank.u_bank.bist_enable_q stuck at 0 at pin A_BIST_EN of u_upper_bank.u_bank.u_slice1.u_macro
   survivor 24 (all): rtl/queue_manager.sv:1212: '!free_valid_q' inverted, in the logic of u_queue_manager.free_slot
   survivor 95 (control): rtl/egress.sv:690: 'block2 == block' stuck at 1, in the logic of u_egress.request_pending
   survivor 100 (control): rtl/queue_manager.sv:1343: the case match for 'if (!free_slot) begin' stuck at 0, in the logic of u_queue_manager.walk_entry_valid_q
   survivor 103 (control): rtl/txb.sv:409: u_mbist.u_bank_engine.write_enable_q stuck at 1 in 'bist_active ? bist_bank_write_enable : (bank_write_enable && !bank_write_upper)', in the logic
   survivor 108 (control): rtl/power_control.sv:110: u_power_control.step_count[1] inverted (Yosys's $aldff, pin Q, bit 1 of 3)

.. list-table::
   :header-rows: 1

   * - Survivor
     - Draw
     - Verdict
   * - 15, 16
     - all
     - As for release 2.0. Left to the BIST pin monitor.
   * - 24
     - all
     - Equivalent in function, read from the RTL. ``free_ready`` is low only while the free list initializes, and the walker is idle then, so ``free_slot`` is high in every cycle in which the walker uses it, with the change or without it.
   * - 100
     - control
     - Equivalent in function by the same reading: the walker never finds ``free_slot`` low.
   * - 95, 103, 108
     - control
     - Not examined.

Survivor 21 of the integration build
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The draw over all modules on the integration build left survivor 21, bit 2 of the value loaded into the ingress's ``collect_last_q`` held at 0. When a dropped chain opens the second release (``collect_start``), its last block is then recorded with bit 2 cleared. A chain that joins that release (``release_merge``) has its link written into another block's entry, and the real last block keeps a stale next pointer, so the release walk frees a wrong block and leaks the right one. ``drop_stream_return`` reads ``FREE_COUNT`` alone. Run by itself, right after a reset, it fails on the mutant with ``FREE_COUNT`` 157 where 254 is due. Inside ``commands``, where the free list hands out blocks in another order, the count stays right and the mutant passed.

The case now sweeps the free list after each of its two streams. It offers 256 SDUs of one whole block each, taking queues 108 to 115 in turn, reads them all back and acknowledges them, then checks that ``FREE_COUNT`` is 254. A block that the free list holds twice is written by two SDUs, and the first of them reads back wrong. The figures below come from the four-state simulator with seed 1, on the bench of commit ``7ddecfb`` before and of commit ``4bf3d73`` after. The mutant was applied by ``tests/cases/ingress_join_last_block_bit2.sed``, and also in the form that the draw's netlist mutation takes, with bit 2 cleared in every cycle without a join. Both forms gave the same verdicts.

.. list-table::
   :header-rows: 1

   * - Run
     - Design
     - Mutant 21, before
     - Mutant 21, after
   * - ``commands``
     - passes, 334,896 cycles before and 340,342 after
     - passes
     - fails, 1,420 errors, the first a wrong byte of queue 108 in the first sweep
   * - ``drop_stream_return``
     - passes, 8,631 cycles before and 14,076 after
     - fails, 15 errors, ``FREE_COUNT`` 157
     - fails, 65 errors, ``FREE_COUNT`` 157 and short grants of queues 108 to 115

You can plant the change with ``make sim-fault-release-join``, which must see both runs pass on the design and fail on the copy, ``drop_stream_return`` with a wrong byte or a short grant of a sweep queue and ``commands`` with a wrong byte of one. It runs in the release checks. It was also seen to fail when its change matches nothing in the ingress, when the change leaves the ingress working and when the expected message is one that the run does not print. The draw of the release run, on this bench, caught it.
