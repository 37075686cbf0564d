Surviving mutants of release 1.0
================================

The release 1.0 sign-off run (commit 824c9ba) passed both mutant bars, but eight mutants survived it, four of the 30 drawn over all modules and four of the 20 drawn in control logic::

   all: 86.667 % (at least 85), 26 of 30 caught (3 others proved equivalent, 1 set aside)
   control: 80 % (at least 70), 16 of 20 caught (0 others proved equivalent)

One of them can be seen at the ports, and a new bench case now catches it. The other seven cannot, for the reasons given below. This record covers the 1.0 draw. The sign-off run of release 1.1, whose RTL adds a STATUS bit and a register in the ingress, drew the same mutants but for the renumbering of one (28 became 29), and with the new case it caught 26 of 30 in all modules and 17 of 20 in control logic (85%). The seven survivors below survived it too, and 91 was caught.

How the survivors were examined
-------------------------------

Each mutant was written by hand into a copy of its source file from release 1.0. Where the mutant sits in one instance only (the upper bank's data bank, and its second slice), that instance was given a module copy of its own. The bench was built with Verilator in the same way as the simulation target builds it, and all 12 runs were repeated on the design and on each mutant. A recording module outside the bench wrote down every output port except ``fh_dl_out`` at each ``clk_core`` edge where one of them changed, and each mutant's recordings were compared with the design's. Counters bound into the queue manager, the egress and the SRAM models supplied the figures quoted below. None of these aids is part of the bench.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Draw
     - Change
     - Verdict
   * - 15
     - all
     - ``read_enable_q`` of the upper bank's data bank stuck at 1
     - Not observable. The extra reads change the bank's read register only where no consumer takes it.
   * - 16
     - all
     - ``A_BIST_EN`` of the upper bank's second slice stuck at 0
     - Not observable under the kit's macro model. Both pin groups of port A carry the same signals.
   * - 22
     - all
     - ``!free_valid_q`` inverted in ``free_slot`` of the queue manager
     - Not observable in use that the interface allows. ``free_ready`` is low only while the free list initializes, and no acknowledge walk runs then.
   * - 28
     - all
     - ``!issue_zero`` stuck at 1 in the egress bank read enable
     - Not observable. The bank word read for a zero grant is dropped by the packer.
   * - 91
     - control
     - ``block2 == block`` stuck at 1 in ``request_pending`` of the egress
     - Killed by ``short_grant_after_block_crossing`` in run ``test=latency``.
   * - 95
     - control
     - the ``if (!free_slot)`` match stuck at 0 for ``walk_entry_valid_q``
     - Not observable in use that the interface allows, for the same reason as 22.
   * - 100
     - control
     - BIST write enable stuck at 1 in ``lower_write_enable``
     - Not observable with fault-free macros. The extra writes store the value that the word already holds.
   * - 104
     - control
     - ``step_count[1]`` of the power controller inverted at its output
     - Not observable. The power controller with the mutant was proved equal to the design.

Mutant 91, caught by a new case
-------------------------------

The mutant holds back the cursor-entry read of a waiting grant whenever any entry read is in its second cycle, and not only when that read is for the same block. In the 12 runs this cost cycles and nothing else. All of them passed on it, but the recordings differed in the latency, power and random runs, where a grant began one or two cycles later. The bench measures idle cycles only in the latency run's windows. There the only change was in the window "short grants between long ones", whose worst idle count rose from 1 to 2 cycles, and the interface specification (section Read request and egress) allows up to 4 after a grant of fewer than 4 beats. A private search of 300 random windows of eight grants, with budgets of 64 bytes or more on whole-block SDUs, gave the same output on the design and on the mutant.

The new task ``short_grant_after_block_crossing`` requests three grants back to back: 96 bytes from queue 150, which crosses into its second block, then a short grant from queue 151, and then 64 bytes from queue 152. It repeats this with short budgets of 1, 16 and 32 bytes, and it checks that queue 152 follows the short grant with no idle cycle. The design meets this in all three cases, because the short grant's cursor entry is read while the first grant's read of its next block is still in flight. The mutant leaves one idle cycle in each case, and the latency run fails::

   ERROR at cycle 4187 (40655.8 ns): short grant of 1 bytes after a block crossing: 1 idle cycles before queue 152, expected none
   ERROR at cycle 4502 (43714.4 ns): short grant of 16 bytes after a block crossing: 1 idle cycles before queue 152, expected none
   ERROR at cycle 4818 (46782.8 ns): short grant of 32 bytes after a block crossing: 1 idle cycles before queue 152, expected none

Note that this check is stricter than the interface. It holds the egress to its present order of entry reads, so a change to that order must renew the expectation. The task is in ``tb/txb_tb_mutant_cases.svh``, which the bench module includes by its path from the project root, just before its main block. ``test_latency`` calls it right after the ``empty_all_queues()`` that follows the window "short grants between long ones".

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 bench
     - With the new case
   * - cycles of the latency run
     - 18,192
     - 19,230
   * - wall time of the latency run in the bench check
     - 0.126 s
     - 0.153 s
   * - wall time of all 12 runs in the bench check
     - 0.987 s
     - 1.064 s
   * - mutant 91
     - survived
     - latency run fails

``signoff run signoff/txb.toml --only bench`` passed on a copy of release 1.0 with the new case, with the same figures as the release run (``bench_switch_idle_short_cycles`` stays at 4). The case also passed in all 12 runs on a snapshot of the bench and RTL with the STATUS bit change in progress.

Mutants that cannot be seen at the ports
----------------------------------------

For all seven, the recordings of all 12 runs were identical to the design's.

Mutants 15 and 28 add bank reads. A bank read issued in cycle t loads the data bank's read register at the edge that ends cycle t+2. The egress takes that register in cycle t+3, and only for the word that it issued in cycle t. The BIST engine compares it with the same latency, and only for its own reads. An extra read issued in cycle t therefore shows in cycle t+3, where the design itself reads the same word for that cycle's consumer or the register is not used, and a read changes no memory word. Mutant 28 reads a word for a zero grant, and the packer builds that grant's beat with zero data and zero ``m_axis_tkeep`` whatever the word holds. The bench ran 1,066 zero grants over the 12 runs. Mutant 15 reads the upper bank in every cycle, and the output clamp covers the register while the bank is off. No assumption about reads beside writes is needed, because every read whose data is used happens in both.

Mutant 16 removes the ``A_BIST_EN`` edges of one macro. In the data bank the BIST pins of port A take the same registers as the functional pins, with the same clock and an all-ones mask, so the selection between them changes nothing. This rests on the kit's functional model, in which ``A_BIST_EN`` only selects between the two pin groups. A macro whose BIST path differed in timing or function from the functional path could behave otherwise, and that was not checked.

Mutants 22 and 95 act on ``free_slot``, which the queue manager reads only in the walk state ``WALK_USE``. ``free_ready`` is ``!init_busy_q`` of the free list, and it is low only while the free list initializes after a core reset or after BIST. A walk starts only from an acknowledge or from the release of a dropped SDU. After a core reset the walk is idle, and BIST is accepted only while no walk or command runs, and it keeps the data ports closed until the initialization after it has ended. With ``free_ready`` high, ``free_slot`` is 1 in the design and in mutant 22, and the ``!free_slot`` branch that mutant 95 changes is never taken. The counters saw 5,947 cycles in ``WALK_USE`` over the 12 runs, none of them with ``free_ready`` low. The argument assumes that no command or SDU reaches the data ports while BIST runs (see the note at the end).

Mutant 100 makes the lower bank write in every cycle while BIST is active. The engine's write address and data registers hold its last write, and no later write has touched that word, so while the engine runs every extra write stores the value that the word already holds. Before the engine starts, the registers still hold the last write of the previous run (word 0, data 0) or their reset value (the same), so the extra writes clear word 0. The engine writes word 0 before it first reads it, and the queues' data is lost in any case. In the bist run the writes that changed a lower-bank word rose from 13,604 to 13,606 per slice, while all writes rose from 16,626 to 32,538. The two extra changes are these clearings of word 0, at the start of the second and the third BIST run, when word 0 held SDU data. This rests on macros that are free of faults and behave as the kit's model does. On a defective macro the extra writes could change what BIST finds.

Mutant 104 inverts bit 1 of the step counter wherever it is read. Started from its load value of 0, the mutant's register runs through 0, 3, 2 and 1, which read as 2, 1, 0 and 3, so ``step_done`` rises in the same cycle as in the design. A miter of the design's ``power_control`` and the mutant's, with shared inputs, a reset in the first cycle and an assertion that all outputs are equal, was proved with SymbiYosys (``abc pdr``) in 16 s. The same miter with bit 0 inverted instead fails at step 7, which shows that the miter can fail.

What was not checked
--------------------

The seven verdicts of "not observable" rest on the arguments above and on the recordings of the 12 runs. Only mutant 104 has a proof.

While mutants 22 and 95 were examined, it was found that ``s_axis_tready``, ``rd_req_ready`` and ``cmd_ready`` stay high for three ``clk_core`` cycles after a ``BIST_START`` write is taken, two of them with ``BIST_BUSY`` already set. This goes against the interface specification (section Memory BIST). An acknowledge of 65535 bytes taken in the third of these cycles, for a queue whose only SDU (4 bytes) was taken in the first, ran its walk on tables under test and was answered with 81 bytes, 18 blocks and an error. The design and mutant 22 gave the same answer, because that walk ended long before BIST did. For mutant 22 to show, such a walk would have to last until the free list initializes again after BIST, and no such case was built.
