Netlist checks
==============

``make checks`` on the final netlists of both levels (``build/txb/6_final.v`` with ``build/upper_bank/6_final.v``), rebuilt at commit ``900a3fa``, with the kit's cell and SRAM models and no timing. Each check also runs on RTL where it applies, and on a copy of the top netlist with one planted fault from ``tests/cases/``, where it must fail. The whole target took about 30 s.

.. code-block:: text

   reset on RTL: pass in 0.1 s, output_checks 8314 unknown_samples 0 cycles 831 
   reset on the netlists: pass in 0.7 s, output_checks 8314 unknown_samples 0 cycles 831 
   reset on reset_x_reg_ack_unreset.sed: fails as it must, in 0.1 s: ERROR at cycle 0 (1.0 ns): reg_ack unknown 1 ns into the first reset
   scan shift on the netlists: pass in 0.8 s, chain0_bits 129 chain1_bits 129 chain2_bits 129 chain3_bits 130 chain4_bits 1287 chain5_bits 1092 shift_cycles 1371 
   scan shift on scan_gates_without_test_enable.sed: fails as it must, in 0.6 s: ERROR: chain 0 shift 1243: scan_out 0, expected 1
   power cycle on RTL: pass in 0.5 s, power_up_cycles 519 power_up_cycles 519 sdus 281 held_cycles 1837 lost_cycles 1684 cycles 23086 
   power cycle on the netlists: pass in 15.7 s, power_up_cycles 519 power_up_cycles 519 sdus 280 held_cycles 1868 lost_cycles 1715 cycles 23073 
   power cycle on power_open_clamp.sed: fails as it must, in 0.6 s: ERROR at cycle 330 (3206.7 ns): unknown on clamp u_bank_isolation.g_read_data[5].u_clamp.u_cell, with outputs held and state lost
   BIST on RTL: pass in 0.3 s, bist_cycles 10490 bist_measured_cycles 10525 bist_cycles 10490 bist_measured_cycles 10525 cycles 22902 
   BIST on the netlists: pass in 2.0 s, bist_cycles 10490 bist_measured_cycles 10525 bist_cycles 10490 bist_measured_cycles 10525 cycles 22902 
   BIST on bist_stuck_data_bit.sed: fails as it must, in 1.3 s: ERROR at cycle 11172 (108483.3 ns): BIST_RESULT 00550059 with the upper bank off, expected 00550055

The power cycle holds every output of the partition unknown while it is isolated, and its registers unknown while the rail is off, and checks that no unknown reaches any of the 5,056 always-on registers, the 129 clamp outputs or a top-level output. Lower-bank SDUs written during both sequences came back intact, and ``FREE_COUNT`` returned to 510 after each power-up (512 blocks, less the two that ingress holds). BIST took 10,490 cycles by ``BIST_CYCLES`` and 10,525 from the start write as the bench measures it, under the 20,000 allowed.

Before the free list counted the blocks dropped in the cycle a drain starts, the power cycle failed on RTL and on both netlists with the drain stopped at 255 of 256 blocks (``STATUS bit 2 never became 1``).

Not covered: timing in these simulations (no SDF), scan capture, and the memory contents of always-on macros, which start at random data rather than unknown.
