# Netlist checks

.PHONY: checks check-reset check-scan check-power check-bist \
        check-reset-rtl check-reset-netlist check-reset-fault check-scan-netlist check-scan-fault check-scan-mux-fault \
        check-power-rtl check-power-netlist check-power-fault check-bist-rtl check-bist-netlist check-bist-fault \
        check-bist-read-fault check-bist-enable-fault

CHECKS_OUT ?= $(BUILD)/checks
NETLIST_txb ?= $(BUILD)/txb/6_final.v
NETLIST_upper_bank ?= $(BUILD)/upper_bank/6_final.v
CHECK_SEED ?= 1
CHECK_TIMEOUT ?= 600
SCAN_PERIOD_NS ?= 50

PDK_CELLS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
NETLIST_CELL_MODELS := $(PDK_CELLS)/sg13g2_stdcell.v $(PDK_CELLS)/sg13g2_udp.v
CHECK_SRAM_MODELS := $(filter-out tb/%,$(SIM_MODELS))

# A bad input for each check, applied to the top netlist, and the message
# that its run must fail with
FAULT_reset := tests/cases/reset_x_reg_ack_unreset.sed
FAULT_MESSAGE_reset := reg_ack unknown
FAULT_scan := tests/cases/scan_gates_held_closed.sed
FAULT_MESSAGE_scan := ERROR: chain [0-9]+ shift
FAULT_power := tests/cases/power_open_clamp.sed
FAULT_MESSAGE_power := unknown on clamp u_bank_isolation.g_read_data\[5\]
FAULT_bist := tests/cases/bist_stuck_data_bit.sed
FAULT_MESSAGE_bist := ERROR.*BIST_RESULT 00550059

# Figures that a passing run must print
FIGURES_reset := output_checks cycles
FIGURES_scan := chain0_bits chain1_bits chain2_bits chain3_bits chain4_bits chain5_bits shift_cycles
FIGURES_power := sdus held_cycles lost_cycles cycles
FIGURES_bist := bist_cycles bist_measured_cycles bist_pin_macros bist_enable_changes bist_guard_edges_before \
    bist_guard_edges_after cycles

# Fail at once when a netlist is missing, since make must not route a level
# for a check
define check_need_netlists
	@for netlist in $(1); do \
	    if [ ! -s $$netlist ]; then echo "$$netlist is missing, so the check cannot run"; exit 1; fi; \
	done
endef

# Write a file list ($(1) list, $(2) sources, $(3) defines, $(4) include folders)
define check_write_list
	@mkdir -p $(dir $(1))
	@printf '%s\n' +define+FUNCTIONAL $(foreach d,$(3),+define+$(d)) $(foreach i,tb $(4),+incdir+$(i)) $(2) > $(1)
endef

# Apply a fault case to a copy of the top netlist ($(1) case, $(2) copy)
define check_apply_fault
	@mkdir -p $(dir $(2))
	@sed -f $(1) $(NETLIST_txb) > $(2)
	@if cmp -s $(NETLIST_txb) $(2); then echo "$(1) changes nothing in $(NETLIST_txb)"; exit 1; fi
	@echo "Applied $(1): $$(diff $(NETLIST_txb) $(2) | grep -c '^>') lines changed"
endef

# Run a bench and judge its log. A run passes only when the simulator ends
# in time with exit 0, prints CHECK PASS once, no error and every figure
# named. ($(1) name, $(2) list, $(3) top, $(4) options, $(5) figures, $(6) log)
define check_run
	@echo "Running $(1)"
	@start=$$(date +%s%N); \
	timeout $(CHECK_TIMEOUT) $(call SIM_CHECK,$(2),$(3),$(CHECK_SEED),$(4) +seed=$(CHECK_SEED)) > $(6) 2>&1; \
	code=$$?; \
	tenths=$$(( ($$(date +%s%N) - start) / 100000000 )); seconds=$$((tenths / 10)).$$((tenths % 10)); \
	missing=""; \
	for figure in $(5); do grep -q "^FIGURE $$figure " $(6) || missing="$$missing $$figure"; done; \
	if [ $$code -eq 124 ]; then \
	    echo "$(1): FAIL, no verdict after $(CHECK_TIMEOUT) s ($(6))"; exit 1; \
	elif [ $$code -ne 0 ] || [ "$$(grep -c '^CHECK PASS$$' $(6))" != 1 ] || grep -q -e '^ERROR' -e '^CHECK FAIL' $(6); then \
	    echo "$(1): FAIL in $$seconds s, exit $$code: $$(grep -m1 -i -e '^ERROR' -e 'error' $(6) || echo 'no verdict in the log')"; \
	    exit 1; \
	elif [ -n "$$missing" ]; then \
	    echo "$(1): FAIL in $$seconds s, the log lacks the figures$$missing ($(6))"; exit 1; \
	fi; \
	echo "$(1): pass in $$seconds s, $$(grep '^FIGURE' $(6) | sed 's/^FIGURE //' | tr '\n' ' ')"
endef

# Run a bench on a bad input, which must fail with its message
# ($(1) name, $(2) list, $(3) top, $(4) options, $(5) message, $(6) log)
define check_must_fail
	@echo "Running $(1), which must fail"
	@start=$$(date +%s%N); \
	timeout $(CHECK_TIMEOUT) $(call SIM_CHECK,$(2),$(3),$(CHECK_SEED),$(4) +seed=$(CHECK_SEED) +stop_on_error) \
	    > $(6) 2>&1; \
	code=$$?; \
	tenths=$$(( ($$(date +%s%N) - start) / 100000000 )); seconds=$$((tenths / 10)).$$((tenths % 10)); \
	if [ $$code -eq 124 ]; then \
	    echo "$(1): no verdict after $(CHECK_TIMEOUT) s ($(6))"; exit 1; \
	elif grep -q '^CHECK PASS$$' $(6); then \
	    echo "$(1): passed on a bad input ($(6))"; exit 1; \
	elif ! grep -q -E '$(5)' $(6); then \
	    echo "$(1): failed, but not with '$(5)' ($(6))"; exit 1; \
	fi; \
	echo "$(1): fails as it must, in $$seconds s: $$(grep -m1 -E '$(5)' $(6))"
endef

NETLISTS = $(NETLIST_upper_bank) $(NETLIST_txb)
NETLIST_OPTIONS = $(SIM_NETLIST_OPTIONS)
RTL_SOURCES = $(call design_files,txb) $(SIM_MODELS)
NETLIST_SOURCES = $(CHECK_SRAM_MODELS) $(NETLIST_CELL_MODELS)

# Known control outputs after reset, from an unknown start

check-reset: check-reset-rtl check-reset-netlist check-reset-fault

check-reset-rtl:
	$(call check_write_list,$(CHECKS_OUT)/reset/rtl.f,$(RTL_SOURCES) tb/reset_x_tb.sv,,)
	$(call check_run,reset on RTL,$(CHECKS_OUT)/reset/rtl.f,reset_x_tb,,$(FIGURES_reset),$(CHECKS_OUT)/reset/rtl.log)

check-reset-netlist:
	$(call check_need_netlists,$(NETLISTS))
	$(call check_write_list,$(CHECKS_OUT)/reset/netlist.f,$(NETLIST_SOURCES) $(NETLISTS) tb/reset_x_tb.sv,NETLIST,)
	$(call check_run,reset on the netlists,$(CHECKS_OUT)/reset/netlist.f,reset_x_tb,$(NETLIST_OPTIONS),$(FIGURES_reset),$(CHECKS_OUT)/reset/netlist.log)

check-reset-fault:
	$(call check_need_netlists,$(NETLISTS))
	$(call check_apply_fault,$(FAULT_reset),$(CHECKS_OUT)/reset/fault/txb.v)
	$(call check_write_list,$(CHECKS_OUT)/reset/fault.f,$(NETLIST_SOURCES) $(NETLIST_upper_bank) $(CHECKS_OUT)/reset/fault/txb.v tb/reset_x_tb.sv,NETLIST,)
	$(call check_must_fail,reset on $(notdir $(FAULT_reset)),$(CHECKS_OUT)/reset/fault.f,reset_x_tb,$(NETLIST_OPTIONS),$(FAULT_MESSAGE_reset),$(CHECKS_OUT)/reset/fault.log)

# Scan shift through every chain, with the chains read from the netlists

check-scan: check-scan-netlist check-scan-fault check-scan-mux-fault

# Trace the chains of a top netlist ($(1) top netlist, $(2) folder)
define check_trace_chains
	@mkdir -p $(2)
	@python3 scripts/scan_chains.py --top $(1) --partition $(NETLIST_upper_bank) \
	    $(foreach m,$(PDK_CELLS)/sg13g2_stdcell.v $(CHECK_SRAM_MODELS),--cells $(m)) \
	    --include $(2)/scan_chains.svh --order $(2)/chains.txt
endef

check-scan-netlist:
	$(call check_need_netlists,$(NETLISTS))
	$(call check_trace_chains,$(NETLIST_txb),$(CHECKS_OUT)/scan/netlist)
	$(call check_write_list,$(CHECKS_OUT)/scan/netlist.f,$(NETLIST_SOURCES) $(NETLISTS) tb/scan_shift_tb.sv,NETLIST,$(CHECKS_OUT)/scan/netlist)
	$(call check_run,scan shift on the netlists,$(CHECKS_OUT)/scan/netlist.f,scan_shift_tb,$(NETLIST_OPTIONS) +period_ns=$(SCAN_PERIOD_NS),$(FIGURES_scan),$(CHECKS_OUT)/scan/netlist.log)

check-scan-fault:
	$(call check_need_netlists,$(NETLISTS))
	$(call check_apply_fault,$(FAULT_scan),$(CHECKS_OUT)/scan/fault/txb.v)
	$(call check_trace_chains,$(CHECKS_OUT)/scan/fault/txb.v,$(CHECKS_OUT)/scan/fault)
	$(call check_write_list,$(CHECKS_OUT)/scan/fault.f,$(NETLIST_SOURCES) $(NETLIST_upper_bank) $(CHECKS_OUT)/scan/fault/txb.v tb/scan_shift_tb.sv,NETLIST,$(CHECKS_OUT)/scan/fault)
	$(call check_must_fail,scan shift on $(notdir $(FAULT_scan)),$(CHECKS_OUT)/scan/fault.f,scan_shift_tb,$(NETLIST_OPTIONS) +period_ns=$(SCAN_PERIOD_NS),$(FAULT_MESSAGE_scan),$(CHECKS_OUT)/scan/fault.log)

# A plain flop joins a chain only behind a mux whose select is scan_en. Tie
# that select and the chain must stop there. The case needs such a mux,
# which release 1.3's top has in front of its supply-loss flag, so it runs
# on the netlists of the rebuilt release 1.3.
FAULT_scan_mux := tests/cases/scan_mux_select_tied.sed
SCAN_MUX_NETLIST_txb ?= $(BUILD)/release_1_3/build/eco/txb/6_final.v
SCAN_MUX_NETLIST_upper_bank ?= $(BUILD)/release_1_3/build/base/build/upper_bank/6_final.v

check-scan-mux-fault:
	$(call check_need_netlists,$(SCAN_MUX_NETLIST_txb) $(SCAN_MUX_NETLIST_upper_bank))
	@mkdir -p $(CHECKS_OUT)/scan/mux_fault
	@sed -f $(FAULT_scan_mux) $(SCAN_MUX_NETLIST_txb) > $(CHECKS_OUT)/scan/mux_fault/txb.v
	@if cmp -s $(SCAN_MUX_NETLIST_txb) $(CHECKS_OUT)/scan/mux_fault/txb.v; then \
	    echo "$(FAULT_scan_mux) changes nothing in $(SCAN_MUX_NETLIST_txb)"; exit 1; fi
	@echo "Applied $(FAULT_scan_mux) to $(SCAN_MUX_NETLIST_txb)"
	@if ! python3 scripts/scan_chains.py --top $(SCAN_MUX_NETLIST_txb) --partition $(SCAN_MUX_NETLIST_upper_bank) \
	    $(foreach m,$(PDK_CELLS)/sg13g2_stdcell.v $(CHECK_SRAM_MODELS),--cells $(m)) \
	    --include $(CHECKS_OUT)/scan/mux_fault/good_chains.svh > $(CHECKS_OUT)/scan/mux_fault/good.log 2>&1; then \
	    echo "scan chains failed on release 1.3's netlist before the case ($(CHECKS_OUT)/scan/mux_fault/good.log)"; exit 1; fi
	@if python3 scripts/scan_chains.py --top $(CHECKS_OUT)/scan/mux_fault/txb.v --partition $(SCAN_MUX_NETLIST_upper_bank) \
	    $(foreach m,$(PDK_CELLS)/sg13g2_stdcell.v $(CHECK_SRAM_MODELS),--cells $(m)) \
	    --include $(CHECKS_OUT)/scan/mux_fault/scan_chains.svh > $(CHECKS_OUT)/scan/mux_fault/trace.log 2>&1; then \
	    echo "scan chains passed a chain whose scan mux is tied off"; exit 1; \
	elif ! grep -q 'the chain from .* stops after' $(CHECKS_OUT)/scan/mux_fault/trace.log; then \
	    echo "scan chains failed on the tied scan mux, but not where the chain stops"; \
	    tail -3 $(CHECKS_OUT)/scan/mux_fault/trace.log; exit 1; \
	fi
	@echo "scan chains on $(notdir $(FAULT_scan_mux)): fails as it must: $$(grep -m1 'stops after' $(CHECKS_OUT)/scan/mux_fault/trace.log)"

# Power-down and power-up with the partition held unknown while isolated

check-power: check-power-rtl check-power-netlist check-power-fault

# List the registers and macros of a top netlist ($(1) top netlist, $(2) folder)
define check_list_state
	@mkdir -p $(2)
	@python3 scripts/netlist_state.py --top $(1) --partition $(NETLIST_upper_bank) \
	    $(foreach m,$(PDK_CELLS)/sg13g2_stdcell.v $(CHECK_SRAM_MODELS),--cells $(m)) --include $(2)/power_state.svh
endef

check-power-rtl:
	$(call check_write_list,$(CHECKS_OUT)/power/rtl.f,$(RTL_SOURCES) tb/power_cycle_tb.sv,,)
	$(call check_run,power cycle on RTL,$(CHECKS_OUT)/power/rtl.f,power_cycle_tb,,$(FIGURES_power),$(CHECKS_OUT)/power/rtl.log)

check-power-netlist:
	$(call check_need_netlists,$(NETLISTS))
	$(call check_list_state,$(NETLIST_txb),$(CHECKS_OUT)/power/netlist)
	$(call check_write_list,$(CHECKS_OUT)/power/netlist.f,$(NETLIST_SOURCES) $(NETLISTS) tb/power_cycle_tb.sv,NETLIST,$(CHECKS_OUT)/power/netlist)
	$(call check_run,power cycle on the netlists,$(CHECKS_OUT)/power/netlist.f,power_cycle_tb,$(NETLIST_OPTIONS),$(FIGURES_power),$(CHECKS_OUT)/power/netlist.log)

check-power-fault:
	$(call check_need_netlists,$(NETLISTS))
	$(call check_apply_fault,$(FAULT_power),$(CHECKS_OUT)/power/fault/txb.v)
	$(call check_list_state,$(CHECKS_OUT)/power/fault/txb.v,$(CHECKS_OUT)/power/fault)
	$(call check_write_list,$(CHECKS_OUT)/power/fault.f,$(NETLIST_SOURCES) $(NETLIST_upper_bank) $(CHECKS_OUT)/power/fault/txb.v tb/power_cycle_tb.sv,NETLIST,$(CHECKS_OUT)/power/fault)
	$(call check_must_fail,power cycle on $(notdir $(FAULT_power)),$(CHECKS_OUT)/power/fault.f,power_cycle_tb,$(NETLIST_OPTIONS),$(FAULT_MESSAGE_power),$(CHECKS_OUT)/power/fault.log)

# Memory BIST started and read back through the register port, with the
# macros' BIST pins watched by a monitor bound into every macro

check-bist: check-bist-rtl check-bist-netlist check-bist-fault check-bist-read-fault check-bist-enable-fault

BIST_BENCH := tb/macro_bist_monitor.sv tb/bist_netlist_tb.sv

check-bist-rtl:
	$(call check_write_list,$(CHECKS_OUT)/bist/rtl.f,$(RTL_SOURCES) $(BIST_BENCH),,)
	$(call check_run,BIST on RTL,$(CHECKS_OUT)/bist/rtl.f,bist_netlist_tb,,$(FIGURES_bist),$(CHECKS_OUT)/bist/rtl.log)

check-bist-netlist:
	$(call check_need_netlists,$(NETLISTS))
	$(call check_write_list,$(CHECKS_OUT)/bist/netlist.f,$(NETLIST_SOURCES) $(NETLISTS) $(BIST_BENCH),NETLIST,)
	$(call check_run,BIST on the netlists,$(CHECKS_OUT)/bist/netlist.f,bist_netlist_tb,$(NETLIST_OPTIONS),$(FIGURES_bist),$(CHECKS_OUT)/bist/netlist.log)

check-bist-fault:
	$(call check_need_netlists,$(NETLISTS))
	$(call check_apply_fault,$(FAULT_bist),$(CHECKS_OUT)/bist/fault/txb.v)
	$(call check_write_list,$(CHECKS_OUT)/bist/fault.f,$(NETLIST_SOURCES) $(NETLIST_upper_bank) $(CHECKS_OUT)/bist/fault/txb.v $(BIST_BENCH),NETLIST,)
	$(call check_must_fail,BIST on $(notdir $(FAULT_bist)),$(CHECKS_OUT)/bist/fault.f,bist_netlist_tb,$(NETLIST_OPTIONS),$(FAULT_MESSAGE_bist),$(CHECKS_OUT)/bist/fault.log)

# Mutants 15 and 16 of the upper bank, which only the pin monitor sees.
# Each case edits a copy of the RTL and must change one line for each of
# its commands, so that a case left behind by an RTL change fails.
FAULT_bist_read := tests/cases/bist_upper_read_every_cycle.sed
FAULT_MESSAGE_bist_read := ERROR.*u_upper_bank.*memory enable high [0-9]+ edge\(s\) before the [AB]_BIST_EN rise
FAULT_bist_enable := tests/cases/bist_upper_slice1_enable_low.sed
FAULT_MESSAGE_bist_enable := ERROR.*macro 5 \(.*u_upper_bank.*u_slice1.*\) is reported as run in BIST_RESULT 00555555, but its A_BIST_EN stayed low

# Apply a case to a copy of the RTL ($(1) case, $(2) folder)
define check_apply_rtl_fault
	@rm -rf $(2) && mkdir -p $(2)
	@for file in $(call design_files,txb); do sed -f $(1) $$file > $(2)/$$(basename $$file); done
	@commands=$$(grep -c -v -e '^#' -e '^ *$$' $(1)); \
	changed=$$(for file in $(call design_files,txb); do diff $$file $(2)/$$(basename $$file) | grep '^>'; done | wc -l); \
	if [ $$changed -ne $$commands ]; then \
	    echo "$(1) changes $$changed lines of the RTL, one for each of its $$commands commands expected"; exit 1; fi; \
	echo "Applied $(1) to a copy of the RTL: $$changed lines changed"
endef

# Run the BIST check on a case applied to the RTL ($(1) case, $(2) message, $(3) name)
define check_bist_rtl_fault
	$(call check_apply_rtl_fault,$(1),$(CHECKS_OUT)/bist/$(3)/rtl)
	$(call check_write_list,$(CHECKS_OUT)/bist/$(3).f,$(addprefix $(CHECKS_OUT)/bist/$(3)/rtl/,$(notdir $(call design_files,txb))) $(SIM_MODELS) $(BIST_BENCH),,)
	$(call check_must_fail,BIST pins on $(notdir $(1)),$(CHECKS_OUT)/bist/$(3).f,bist_netlist_tb,,$(2),$(CHECKS_OUT)/bist/$(3).log)
endef

check-bist-read-fault:
	$(call check_bist_rtl_fault,$(FAULT_bist_read),$(FAULT_MESSAGE_bist_read),read_fault)

check-bist-enable-fault:
	$(call check_bist_rtl_fault,$(FAULT_bist_enable),$(FAULT_MESSAGE_bist_enable),enable_fault)

checks: check-reset check-scan check-power check-bist

# Reset domains of the clk_reg flops, read from the RTL as Yosys elaborates it

.PHONY: check-reset-domains check-reset-domains-fault check-reset-domains-release-fault

RESET_DOMAINS_OUT = $(CHECKS_OUT)/reset_domains
RESET_DOMAINS_MACROS = $(foreach m,$(SRAM_MASTERS),$(SRAM_MODELS)/$(m).v)
RESET_DOMAINS_FAULT_COMMIT := 10a0e2a
FAULT_reset_domains_release := tests/cases/reset_domains_reg_reset_on_core_clock.sed
FAULT_MESSAGE_reset_domains_release := the reset of u_register_port\.reg_ack_q .* is released by u_reg_reset_sync\.stage2_q

# Elaborate the top with the SRAM macros and the kit cells as black boxes
# ($(1) RTL files, $(2) folder). egress.sv uses some signals above their
# declarations, which the slang front end accepts only when told.
define reset_domains_elaborate
	@rm -rf $(2) && mkdir -p $(2)
	@python3 scripts/reset_domains.py boxes --out $(2)/boxes.v $(RESET_DOMAINS_MACROS)
	@echo "Elaborating txb from $(words $(1)) files"
	@$(PIN) yosys -q -l $(2)/yosys.log -p "read_verilog -lib tb/sg13g2_cells.v $(2)/boxes.v; \
	    read_slang --threads 1 --allow-use-before-declare --top txb $(1); \
	    hierarchy -top txb; proc; flatten; opt_clean; write_json $(2)/txb.json" \
	    || { echo "yosys failed or is missing, so the check cannot run ($(2)/yosys.log)"; \
	         tail -5 $(2)/yosys.log 2>/dev/null; exit 1; }
endef

# Judge the elaborated top ($(1) RTL files, $(2) folder)
reset_domains_run = $(PIN) python3 scripts/reset_domains.py check --design designs/txb.json \
    --netlist $(2)/txb.json --clock clk_reg --tie test_mode=0 --tie scan_en=0 \
    --synchronizer sync_cell --synchronizer reset_sync --accept scripts/reset_domains_accepted.txt $(1) > $(2)/check.log 2>&1

check-reset-domains:
	$(call reset_domains_elaborate,$(call design_files,txb),$(RESET_DOMAINS_OUT)/rtl)
	@status=0; $(call reset_domains_run,$(call design_files,txb),$(RESET_DOMAINS_OUT)/rtl) || status=$$?; \
	cat $(RESET_DOMAINS_OUT)/rtl/check.log; exit $$status

# Release 2.2's register port clears the handshake and the read data with the
# core reset, which the check must name at both registers behind the port
check-reset-domains-fault:
	@mkdir -p $(RESET_DOMAINS_OUT)
	@git show $(RESET_DOMAINS_FAULT_COMMIT):rtl/register_port.sv > $(RESET_DOMAINS_OUT)/register_port_$(RESET_DOMAINS_FAULT_COMMIT).sv
	$(call reset_domains_elaborate,$(patsubst rtl/register_port.sv,$(RESET_DOMAINS_OUT)/register_port_$(RESET_DOMAINS_FAULT_COMMIT).sv,$(call design_files,txb)),$(RESET_DOMAINS_OUT)/fault)
	@echo "Running the reset domain check on register_port.sv of $(RESET_DOMAINS_FAULT_COMMIT), which must fail"
	@log=$(RESET_DOMAINS_OUT)/fault/check.log; \
	if $(call reset_domains_run,$(patsubst rtl/register_port.sv,$(RESET_DOMAINS_OUT)/register_port_$(RESET_DOMAINS_FAULT_COMMIT).sv,$(call design_files,txb)),$(RESET_DOMAINS_OUT)/fault); then \
	    echo "  the check passed release $(RESET_DOMAINS_FAULT_COMMIT)'s register port ($$log)"; exit 1; fi; \
	for register in reg_ack_q reg_rdata_q; do \
	    if ! grep -q "ERROR: u_register_port\.$$register.* reads flops that rst_core_n resets" $$log; then \
	        echo "  the check failed, but did not name $$register against rst_core_n ($$log)"; exit 1; fi; \
	done; \
	echo "  fails as it must:"; \
	awk '/^  ERROR/ { show = /u_register_port\.(reg_ack_q|reg_rdata_q)/ } show' $$log

# A reset of clk_reg flops released on clk_core must fail the release rule
check-reset-domains-release-fault:
	$(call check_apply_rtl_fault,$(FAULT_reset_domains_release),$(RESET_DOMAINS_OUT)/release_fault/rtl)
	$(call reset_domains_elaborate,$(addprefix $(RESET_DOMAINS_OUT)/release_fault/rtl/,$(notdir $(call design_files,txb))),$(RESET_DOMAINS_OUT)/release_fault/netlist)
	@echo "Running the reset domain check on $(notdir $(FAULT_reset_domains_release)), which must fail"
	@log=$(RESET_DOMAINS_OUT)/release_fault/netlist/check.log; \
	if $(call reset_domains_run,$(addprefix $(RESET_DOMAINS_OUT)/release_fault/rtl/,$(notdir $(call design_files,txb))),$(RESET_DOMAINS_OUT)/release_fault/netlist); then \
	    echo "  the check passed a reset released on clk_core ($$log)"; exit 1; \
	elif ! grep -q -E '$(FAULT_MESSAGE_reset_domains_release)' $$log; then \
	    echo "  the check failed, but not on the release of reg_ack_q ($$log)"; exit 1; fi; \
	echo "  fails as it must: $$(grep -m1 -E '$(FAULT_MESSAGE_reset_domains_release)' $$log | sed 's/^ *//')"
