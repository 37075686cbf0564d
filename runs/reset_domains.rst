Reset domain check
==================

The register port's bus side runs on ``clk_reg``. Its flops are reset by ``rst_reg_n`` through ``u_reg_reset_sync``, by the copy of the core reset that ``u_core_reset_reg_sync`` releases on ``clk_reg``, or by both, and it loads a read word that the core holds in a ``clk_core`` register reset by ``rst_core_n``. Every reset asserts asynchronously. When one reset clears a flop that feeds a ``clk_reg`` flop which the same reset does not hold, the D input of that ``clk_reg`` flop changes asynchronously to its clock. It can then go metastable, or a register can take some bits old and some new. Simulation cannot show this, and the clock crossing table of *Transmit buffer specification*, Clocks, resets and modes, does not judge reset domains, so ``make check-reset-domains`` reads the structure instead.

What the check reads
--------------------

You run the check on the RTL of the top. It reads the file list of the design description, as the simulation targets do, and elaborates it with Yosys (``read_slang``, ``hierarchy -top txb``, ``proc``, ``flatten``, ``opt_clean``, ``write_json``). The three SRAM macros are black boxes made from the ports of the PDK's models, and the two kit cells are black boxes read from ``tb/sg13g2_cells.v``. ``scripts/reset_domains.py`` then judges the netlist in four steps:

#. Each flop's clock pin is traced through logic and the clock gate to a clock port of the design description. The flops clocked by ``clk_reg`` alone are judged.
#. The design is settled with both resets released and ``test_mode`` and ``scan_en`` at 0, the functional mode. A flop whose D input is a constant, directly or through such flops, takes that constant, so every reset synchronizer reads as released.
#. From that state each reset port is asserted alone, and the reset pins of all flops are evaluated in three-valued logic through ``reset_sync``, ``sync_cell`` and any other logic. A flop is cleared by a reset when its reset pin is then active. A reset pin of unknown level counts as a possible clear where the flop is a source, and as no clear where it is the receiving flop.
#. The rules below are applied and every finding is printed with the receiving register, its own reset, the reset that disturbs it and each source register with the net that clears it.

.. list-table:: Rules for every flop clocked by ``clk_reg``
   :header-rows: 1

   * - Rule
     - Fails when
   * - Fan-in
     - a flop in the combinational fan-in of the D input (the enable included, which Yosys writes as a multiplexer) is cleared by a reset that does not clear the receiving flop. The stages of ``sync_cell`` and ``reset_sync`` are not judged as receivers, because they take asynchronous inputs by design, but they are judged as sources.
   * - Release
     - in the functional mode, the reset pin is driven by a flop that is not on ``clk_reg``, or straight by a reset port without a synchronizer stage, so the reset would be released asynchronously to ``clk_reg``. Only the stages of a reset synchronizer may take the port itself.

A ``clk_reg`` flop that the core reset clears asynchronously is accepted when every ``clk_reg`` flop that reads it is cleared by the core reset too, which the fan-in rule checks. The check prints these flops in a list of their own for each reset.

A check that cannot run fails. Yosys missing or failing, a netlist that does not parse, a cell type that is neither a known cell nor a listed macro, a port of the design description that the top lacks, no source file matching the netlist, and no flop on ``clk_reg`` are all failures. Each case target also fails when the check passes it, or fails it without naming the expected registers.

Release 2.2
-----------

The runs below were made at commit ``f6a7fe3``, whose RTL equals release 2.2's (commit ``10a0e2a``), with Yosys 0.69 on one CPU::

   make check-reset-domains CPU_SET=12 THREADS=1
   make check-reset-domains-fault CPU_SET=12 THREADS=1
   make check-reset-domains-release-fault CPU_SET=12 THREADS=1

.. list-table:: Figures of the run on release 2.2
   :header-rows: 1

   * - Figure
     - Value
   * - Cells of the elaborated top
     - 5,722, with 5,939 flop bits and 12 macros
   * - Registers on ``clk_reg``
     - 15 (85 bits), 6 of them synchronizer stages
   * - Registers cleared by ``rst_core_n`` alone
     - 473, 9 of them on ``clk_reg``
   * - Registers cleared by ``rst_reg_n`` alone
     - 9, all on ``clk_reg``
   * - Reset pins of unknown level
     - 8 registers of the partition on ``upper_rst_n``, which the power controller drives, none of them in a ``clk_reg`` fan-in
   * - Findings
     - 8 of the fan-in rule, none of the release rule
   * - Run time
     - 3.5 s, about 72 MB

The check fails with 8 findings. The two that break the register port's access under a core reset read::

   ERROR: u_register_port.reg_ack_q (reset by rst_reg_n) reads flops that rst_core_n resets asynchronously:
       u_register_port.release_q, which rst_core_n resets through u_register_port.handshake_rst_n
       u_register_port.request_level_q, which rst_core_n resets through u_register_port.handshake_rst_n
       u_register_port.u_acknowledge_sync.stage2_q, which rst_core_n resets through u_register_port.handshake_rst_n
   ERROR: u_register_port.reg_rdata_q[31:0] (reset by rst_reg_n) reads flops that rst_core_n resets asynchronously:
       u_register_port.read_hold_q[31:0], which rst_core_n resets through core_rst_n
       u_register_port.request_level_q, which rst_core_n resets through u_register_port.handshake_rst_n
       u_register_port.u_acknowledge_sync.stage2_q, which rst_core_n resets through u_register_port.handshake_rst_n

.. list-table:: Findings on release 2.2
   :header-rows: 1

   * - Receiving register
     - Its own reset
     - Disturbing reset
     - Sources
   * - ``reg_ack_q``
     - ``rst_reg_n``
     - ``rst_core_n``
     - ``request_level_q``, ``release_q``, ``u_acknowledge_sync.stage2_q``
   * - ``reg_rdata_q`` (32 bits)
     - ``rst_reg_n``
     - ``rst_core_n``
     - ``read_hold_q``, ``request_level_q``, ``u_acknowledge_sync.stage2_q``
   * - ``bus_state`` (2 bits)
     - ``rst_reg_n``
     - ``rst_core_n``
     - ``request_level_q``, ``release_q``, ``u_acknowledge_sync.stage2_q``
   * - ``request_low_q``
     - both resets together only
     - ``rst_core_n``
     - ``request_level_q``, ``release_q``, ``u_acknowledge_sync.stage2_q``
   * - ``request_low_q``
     - both resets together only
     - ``rst_reg_n``
     - ``bus_state``, ``reg_ack_q``, ``request_level_q``, ``release_q``, ``u_acknowledge_sync.stage2_q``
   * - ``held_write``, ``held_address`` (8 bits), ``held_write_data`` (32 bits), one finding each
     - ``rst_core_n``
     - ``rst_reg_n``
     - ``bus_state``, ``request_level_q``, ``release_q``, ``u_acknowledge_sync.stage2_q``

Cause
-----

``handshake_rst_n`` is ``reg_rst_n & core_reset_reg_n``, and ``core_reset_reg_n`` asserts at once when ``rst_core_n`` falls. A core reset therefore clears ``request_level_q`` and ``release_q`` and sets the acknowledge synchronizer asynchronously, and ``normal_done``, ``abandoned_done`` and ``capture_enable`` change with them. ``reg_ack_q`` and ``bus_state`` load from these terms, and ``reg_rdata_q`` also loads ``read_hold_q``, which ``core_rst_n`` clears. All of them are reset by ``rst_reg_n`` alone, so a core reset that falls inside a ``clk_reg`` setup window can leave ``reg_ack`` high with a mix of the read word's bits, or metastable at the port. ``request_low_q``, which only both resets together clear, loads from the same terms.

The other four findings come from the register port reset. It clears ``bus_state`` and the handshake at once, so ``capture_enable`` falls asynchronously while ``held_write``, ``held_address`` and ``held_write_data``, which only the core reset clears, can be loading, and ``start`` and ``normal_done`` fall while ``request_low_q`` keeps sampling.

Fix
---

The fan-in rule passes once nothing that feeds a ``clk_reg`` register changes on the assertion of a reset that does not clear that register. For a core reset this means withdrawing the handshake synchronously to ``clk_reg``, from a level of the core reset that a synchronizer on ``clk_reg`` has sampled, and keeping ``read_hold_q`` out of the core reset's asynchronous clear. The held access words and ``request_low_q`` need the same care for the register port reset. Two edited copies of ``register_port.sv`` in the build folder show that the check can pass: with the handshake withdrawn synchronously and ``read_hold_q`` without reset it still reports the four findings of the register port reset, and with the held words and ``request_low_q`` also reset by ``rst_reg_n`` it passes (``RESET DOMAINS PASS``, 17 registers on ``clk_reg``). These copies were not simulated and are not the fix. They drop two behaviours that the register port keeps on purpose under a register port reset: the core may still be sampling the held words for an access it has already seen, and a request held high through that reset must not be taken as a new one.

.. list-table:: The check before and after
   :header-rows: 1

   * - Register port
     - Findings
     - Result
   * - Release 2.2 (``check-reset-domains`` and ``check-reset-domains-fault``)
     - 8
     - fail
   * - Copy with the handshake withdrawn synchronously and ``read_hold_q`` without reset
     - 4, all of ``rst_reg_n``
     - fail
   * - Copy that also resets the held words and ``request_low_q`` with ``rst_reg_n``
     - 0
     - pass

Cases that must fail
--------------------

``make check-reset-domains-fault`` takes ``rtl/register_port.sv`` from commit ``10a0e2a`` with ``git show`` and the other files from the tree, so it needs the repository's history. It passes only when the check fails and names both ``reg_ack_q`` and ``reg_rdata_q`` against ``rst_core_n``. If the register port's ports change, that old file no longer elaborates with the new top, and the target fails until it takes the old top as well.

``make check-reset-domains-release-fault`` clocks ``u_reg_reset_sync`` with ``clk_core`` in a copy of the RTL (``tests/cases/reset_domains_reg_reset_on_core_clock.sed``) and passes only when the release rule names ``reg_ack_q``::

   fails as it must: ERROR: the reset of u_register_port.reg_ack_q (reg_rst_n) is released by u_reg_reset_sync.stage2_q, not on clk_reg

It found 8 registers released on the wrong clock. A run without Yosys on the path failed with ``yosys failed or is missing, so the check cannot run``, a cut netlist failed with ``the check could not run``, a netlist without the ``clk_reg`` port failed with ``no flop is clocked by clk_reg alone`` and a tie on a port that does not exist failed with ``txb has no port``.

Not checked
-----------

The check reads the RTL, not the final netlists, so a reset structure that synthesis or the flow changes is not seen. Only ``clk_reg`` registers are judged as receivers, and the ``clk_core`` side of the crossing is left to the core reset, which clears both sides of it. The fan-in is structural: a path counts even when its multiplexer cannot select it while the reset asserts, and the check does not know that ``reg_ack_q`` and the read word are idle at some moments. It does not judge the minimum reset length or the release timing beyond the clock that releases each reset.

Release 2.3
-----------

Release 2.3's register port sees the core reset through ``u_core_running_sync``, a ``sync_cell`` on ``clk_reg`` reset by ``rst_reg_n``, and withdraws the handshake from that level on a ``clk_reg`` edge. The acknowledge synchronizer is reset by ``rst_reg_n`` alone and ``read_hold_q`` has no reset, so nothing that feeds ``reg_ack_q`` and ``reg_rdata_q`` changes when ``rst_core_n`` asserts. The core-reset findings are gone, and the four findings of the register port reset stay, because clearing those registers with ``rst_reg_n`` would let a register port reset change the held words while the core reads them, or take a request held high through the reset as a new access.

The check now takes a file of accepted findings, ``scripts/reset_domains_accepted.txt``, one line each with the receiving register, the disturbing reset and the reason. An accepted finding is printed with its reason and not counted, and an acceptance that matches no finding fails the check, which a planted line against ``reg_ack_q`` showed (``the acceptance of u_register_port.reg_ack_q against rst_core_n matches no finding``). The four accepted findings and their reasons:

* ``held_write``, ``held_address`` and ``held_write_data`` against ``rst_reg_n``: the core reads the held words only while ``bus_state`` is ``BUS_PENDING``, from which the reset clears one bit to ``BUS_WAIT_LOW``, so ``capture_enable`` stays low through the reset's assertion. The bus states were encoded for this (``BUS_PENDING`` 2'b10, ``BUS_DONE`` 2'b11). With ``BUS_PENDING`` at 2'b11, as in release 2.2, the reset could pass ``BUS_ARMED`` on its way to 2'b00.
* ``request_low_q`` against ``rst_reg_n``: an access that has started has already cleared it, so a value caught at the reset's assertion can only take once a request that the reset stopped before it started, and no access is repeated.

On release 2.3's RTL the check passes with these four accepted and no other finding (``RESET DOMAINS PASS``), and both cases that must fail still fail as they must. The reasons are arguments about the RTL, not results of a run: simulation cannot show the reset's assertion between clock edges.
