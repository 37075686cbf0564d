# Simulation

SIM_OUT := $(BUILD)/sim
SIM_PERIOD_NS ?= 9.71
SIM_SEED ?= 1

# Sources of a design, as its design description lists them
design_files = $(shell python3 -c "import json; print(' '.join(json.load(open('designs/$(1).json'))['files']))")

# Behavioural SRAM models of the PDK and the two kit cells that the RTL instantiates
SRAM_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
SIM_MODELS := $(SRAM_MODELS)/RM_IHPSG13_2P_1024x32_c2_bm_bist.v \
    $(SRAM_MODELS)/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
    $(SRAM_MODELS)/RM_IHPSG13_2P_512x16_c2_bm_bist.v \
    $(SRAM_MODELS)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
    tb/sg13g2_cells.v

TXB_SIM_FILES = $(call design_files,txb) $(SIM_MODELS) tb/txb_tb.sv
UPPER_SIM_FILES = $(call design_files,upper_bank) $(SIM_MODELS) tb/upper_bank_tb.sv

# Runs of each bench: a test name, with a seed after a colon
TXB_RUNS := workload latency commands ingress resets access_reset power bist test_mode random:1 random:2 random:3 \
    rotations rotation_commands short_grants drain_ready reseed_acknowledge bist_window \
    reseed_lower short_grant_commands zero_grant emptied_continuation rotation_acknowledges bist_after_drop \
    tail_continuation ack_linked_during_walk drain_last_block request_leads emptying_rotations zero_grant_link \
    overdue_rewind moved_tail_switch overtaken_link_read successor_match ack_beside_requests \
    ack_cursor_before_requests drop_beside_walk ack_beside_release enqueue_slot_switch live_tail_switch \
    handover_link_read tail_mark_continuation linked_successor drop_stream_return \
    one_beat_random:11 one_beat_random:17 one_beat_random:20
UPPER_RUNS := workload data bist_port

# TXB_TB_PROBES lets the tail mark case count the voids inside the design for its figures and its
# coverage check. The sign-off bench may not reach inside the design and runs without it.
VERILATOR_FLAGS := --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
    -Wno-MODDUP -Wno-TIMESCALEMOD -DFUNCTIONAL -DTXB_TB_PROBES -O2 -j $(THREADS)

$(SIM_OUT)/txb/obj/Vtxb_tb: $(TXB_SIM_FILES) $(wildcard tb/txb_tb_*.svh) designs/txb.json
	@mkdir -p $(SIM_OUT)/txb
	verilator $(VERILATOR_FLAGS) --top-module txb_tb --Mdir $(SIM_OUT)/txb/obj -o Vtxb_tb $(TXB_SIM_FILES) \
	    > $(SIM_OUT)/txb/build.log 2>&1 || { tail -30 $(SIM_OUT)/txb/build.log; exit 1; }

$(SIM_OUT)/upper_bank/obj/Vupper_bank_tb: $(UPPER_SIM_FILES) designs/upper_bank.json
	@mkdir -p $(SIM_OUT)/upper_bank
	verilator $(VERILATOR_FLAGS) --top-module upper_bank_tb --Mdir $(SIM_OUT)/upper_bank/obj -o Vupper_bank_tb \
	    $(UPPER_SIM_FILES) > $(SIM_OUT)/upper_bank/build.log 2>&1 || { tail -30 $(SIM_OUT)/upper_bank/build.log; exit 1; }

# Run each listed test of a bench. The verdict is the bench's own last BENCH
# line, because a simulator may print warnings after it. A run passes only
# when that line is BENCH PASS, the exit code is 0 and no error was printed.
define run_bench
	@mkdir -p $(SIM_OUT)/$(1); failed=0; total_start=$$(date +%s%N); \
	for run in $(2); do \
	    test=$${run%%:*}; seed=$$(echo $$run | sed -n 's/.*://p'); \
	    args="+test=$$test$${seed:+ +seed=$$seed}"; \
	    log=$(SIM_OUT)/$(1)/$$(echo $$run | tr : _).log; \
	    start=$$(date +%s%N); \
	    $(3) $$args +period_ns=$(SIM_PERIOD_NS) > $$log 2>&1; code=$$?; \
	    seconds=$$(( ($$(date +%s%N) - start) / 10000000 )); seconds=$$((seconds / 100)).$$(printf %02d $$((seconds % 100))); \
	    verdict=$$(grep -E '^BENCH (PASS|FAIL)\s*$$' $$log | tail -1 | tr -d '[:space:]'); \
	    if [ $$code -eq 0 ] && [ "$$verdict" = "BENCHPASS" ] && \
	        ! grep -q -e 'BENCH FAIL' -e '^ERROR' -e '%Error' -e '%Fatal' $$log; then \
	        printf '%-16s pass  %6s s\n' "$$run" $$seconds; \
	    else \
	        reason=$$(grep -m1 -e ERROR -e '%Error' -e '%Fatal' -e 'BENCH FAIL' $$log); \
	        [ -n "$$verdict" ] || reason="no BENCH PASS or BENCH FAIL line, exit code $$code"; \
	        [ -n "$$reason" ] || reason="exit code $$code"; \
	        printf '%-16s FAIL  %6s s  %s\n' "$$run" $$seconds "$$reason"; \
	        failed=$$((failed + 1)); \
	    fi; \
	done; \
	total=$$(( ($$(date +%s%N) - total_start) / 10000000 )); \
	printf '%-16s %d failed  %6s s\n' "all" $$failed $$((total / 100)).$$(printf %02d $$((total % 100))); \
	[ $$failed -eq 0 ]
endef

.PHONY: sim sim-upper sim-four-state sim-four-state-upper sim-fault-capture sim-fault-tail-lookup sim-fault-link-read \
    sim-fault-tail-mark sim-fault-release-join \
    sim-before-fix model-check test

sim: $(SIM_OUT)/txb/obj/Vtxb_tb
	$(call run_bench,txb,$(TXB_RUNS),$(SIM_OUT)/txb/obj/Vtxb_tb)

sim-upper: $(SIM_OUT)/upper_bank/obj/Vupper_bank_tb
	$(call run_bench,upper_bank,$(UPPER_RUNS),$(SIM_OUT)/upper_bank/obj/Vupper_bank_tb)

# The four-state simulator takes the same runs from a file list
$(SIM_OUT)/four_state/txb.f: $(TXB_SIM_FILES) mk/sim.mk
	@mkdir -p $(@D)
	printf '%s\n' +define+FUNCTIONAL +define+TXB_TB_PROBES $(TXB_SIM_FILES) > $@

$(SIM_OUT)/four_state/upper_bank.f: $(UPPER_SIM_FILES)
	@mkdir -p $(@D)
	printf '%s\n' +define+FUNCTIONAL $(UPPER_SIM_FILES) > $@

sim-four-state: $(SIM_OUT)/four_state/txb.f
	$(call run_bench,four_state/txb,$(TXB_RUNS),$(call SIM_FOUR_STATE,$<,txb_tb,$(SIM_SEED)))

sim-four-state-upper: $(SIM_OUT)/four_state/upper_bank.f
	$(call run_bench,four_state/upper_bank,$(UPPER_RUNS),$(call SIM_FOUR_STATE,$<,upper_bank_tb,$(SIM_SEED)))

# A bad input for the drain_last_block run: the free list with a captured block left out of
# its available flag. The run must pass on the design and fail on a copy with the fault.
FAULT_CAPTURE := tests/cases/free_list_capture_not_available.sed
FAULT_CAPTURE_MESSAGE := ERROR.*s_axis_tready 1 in the cycle ending 5 edges after the response
FAULT_CAPTURE_OUT := $(SIM_OUT)/fault_capture

sim-fault-capture: $(SIM_OUT)/four_state/txb.f
	@mkdir -p $(FAULT_CAPTURE_OUT)
	@echo "Running drain_last_block on the design"
	@log=$(FAULT_CAPTURE_OUT)/design.log; \
	$(call SIM_FOUR_STATE,$<,txb_tb,$(SIM_SEED)) +test=drain_last_block +period_ns=$(SIM_PERIOD_NS) > $$log 2>&1; \
	if [ "$$(grep -E '^BENCH (PASS|FAIL)' $$log | tail -1)" != "BENCH PASS" ] || grep -q '^ERROR' $$log; then \
	    echo "drain_last_block fails on the design: $$(grep -m1 -e '^ERROR' -e 'BENCH FAIL' $$log || echo 'no verdict') ($$log)"; exit 1; \
	fi; \
	echo "drain_last_block passes on the design"
	@sed -f $(FAULT_CAPTURE) rtl/free_list.sv > $(FAULT_CAPTURE_OUT)/free_list.sv
	@if cmp -s rtl/free_list.sv $(FAULT_CAPTURE_OUT)/free_list.sv; then \
	    echo "$(FAULT_CAPTURE) changes nothing in rtl/free_list.sv"; exit 1; fi
	@sed 's|^rtl/free_list.sv$$|$(FAULT_CAPTURE_OUT)/free_list.sv|' $< > $(FAULT_CAPTURE_OUT)/txb.f
	@grep -q -x '$(FAULT_CAPTURE_OUT)/free_list.sv' $(FAULT_CAPTURE_OUT)/txb.f || { \
	    echo "the file list does not name rtl/free_list.sv"; exit 1; }
	@echo "Running drain_last_block on the copy of $(FAULT_CAPTURE), which must fail"
	@log=$(FAULT_CAPTURE_OUT)/fault.log; \
	$(call SIM_FOUR_STATE,$(FAULT_CAPTURE_OUT)/txb.f,txb_tb,$(SIM_SEED)) +test=drain_last_block +period_ns=$(SIM_PERIOD_NS) \
	    > $$log 2>&1; \
	if grep -q '^BENCH PASS' $$log && ! grep -q '^ERROR' $$log; then \
	    echo "drain_last_block passed on a bad input ($$log)"; exit 1; \
	elif ! grep -q -E '$(FAULT_CAPTURE_MESSAGE)' $$log; then \
	    echo "drain_last_block failed, but not with '$(FAULT_CAPTURE_MESSAGE)' ($$log)"; exit 1; \
	fi; \
	echo "drain_last_block fails as it must: $$(grep -m1 -E '$(FAULT_CAPTURE_MESSAGE)' $$log)"

# Run a bench run on the design and then on a copy of one file of rtl/ with a planted fault, which
# must fail with its own message ($(1) run name, $(2) sed file, $(3) plusargs, $(4) message,
# $(5) folder, $(6) figure lines to show, $(7) file list of the design, $(8) the file's name)
define rtl_fault
	@mkdir -p $(5)
	@echo "Running $(1) on the design"
	@log=$(5)/design.log; \
	$(call SIM_FOUR_STATE,$(7),txb_tb,$(SIM_SEED)) $(3) > $$log 2>&1; \
	if [ "$$(grep -E '^BENCH (PASS|FAIL)' $$log | tail -1)" != "BENCH PASS" ] || grep -q '^ERROR' $$log; then \
	    echo "$(1) fails on the design: $$(grep -m1 -e '^ERROR' -e 'BENCH FAIL' $$log || echo 'no verdict') ($$log)"; exit 1; \
	fi; \
	echo "$(1) passes on the design: $$(grep -h '$(6)' $$log | sed 's/^FIGURE //' | tr '\n' ' ')"
	@sed -f $(2) rtl/$(8) > $(5)/$(8)
	@if cmp -s rtl/$(8) $(5)/$(8); then \
	    echo "$(2) changes nothing in rtl/$(8)"; exit 1; fi
	@sed 's|^rtl/$(8)$$|$(5)/$(8)|' $(7) > $(5)/txb.f
	@grep -q -x '$(5)/$(8)' $(5)/txb.f || { \
	    echo "the file list does not name rtl/$(8)"; exit 1; }
	@echo "Running $(1) on the copy of $(2), which must fail"
	@log=$(5)/fault.log; \
	$(call SIM_FOUR_STATE,$(5)/txb.f,txb_tb,$(SIM_SEED)) $(3) > $$log 2>&1; \
	if grep -q '^BENCH PASS' $$log && ! grep -q '^ERROR' $$log; then \
	    echo "$(1) passed on a bad input ($$log)"; exit 1; \
	elif ! grep -q -E '$(4)' $$log; then \
	    echo "$(1) failed, but not with '$(4)' ($$log)"; exit 1; \
	fi; \
	echo "$(1) fails as it must, $$(grep -c -E '$(4)' $$log) times: $$(grep -m1 -E '$(4)' $$log)"
endef

# A bad input for the emptying_rotations run: the egress holding a lookup of a queue whose last
# grant ended at the end of its tail block until that grant's transmit update would be written. The three-queue rotation must pass on
# the design and fail on a copy with the fault.
FAULT_TAIL := tests/cases/egress_tail_update_wait_longer.sed
FAULT_TAIL_ARGS := +test=emptying_rotations +emptying_queues=3 +period_ns=$(SIM_PERIOD_NS)
FAULT_TAIL_MESSAGE := ERROR.*3-queue emptying rotation.*idle cycles after the last beat
FAULT_TAIL_OUT := $(SIM_OUT)/fault_tail_lookup

sim-fault-tail-lookup: $(SIM_OUT)/four_state/txb.f
	$(call rtl_fault,emptying_rotations,$(FAULT_TAIL),$(FAULT_TAIL_ARGS),$(FAULT_TAIL_MESSAGE),$(FAULT_TAIL_OUT),FIGURE emptying_switch_pairs,$<,egress.sv)

# A bad input for the tail_mark_continuation run: the egress with the tail mark's voids held low,
# so that a continuing grant whose tail an acknowledge freed follows a later link of that block.
# The run must pass on the design and fail on the copy with a wrong byte or grant size of its queue.
FAULT_MARK := tests/cases/egress_tail_mark_ignored.sed
FAULT_MARK_ARGS := +test=tail_mark_continuation +period_ns=$(SIM_PERIOD_NS)
FAULT_MARK_MESSAGE := ERROR.*(beat data .* wrong .* grant of queue 120$$|grant of queue 120 carried [0-9]+ bytes)
FAULT_MARK_OUT := $(SIM_OUT)/fault_tail_mark

sim-fault-tail-mark: $(SIM_OUT)/four_state/txb.f
	$(call rtl_fault,tail_mark_continuation,$(FAULT_MARK),$(FAULT_MARK_ARGS),$(FAULT_MARK_MESSAGE),$(FAULT_MARK_OUT),FIGURE tail_mark,$<,egress.sv)

# Bad inputs for the register port's rule on a core reset: the access_reset run must pass on
# the design and fail on each copy of rtl/register_port.sv below with its own message. The
# first gives an abandoned access its read data, the second lets the port see the reset at
# edge 4, where it then starts a request that must wait for the end of the reset.
FAULT_RESET_PORT := register_port_abandoned_data:access.abandoned.by.a.core.reset.completed.with.reg_rdata \
    register_port_reset_seen_late:SCRATCH.00000000.after.a.core.reset.[0-9]+.ns.ahead.of.its.write
FAULT_RESET_PORT_OUT := $(SIM_OUT)/fault_reset_port

.PHONY: sim-fault-reset-port

sim-fault-reset-port: $(SIM_OUT)/four_state/txb.f
	@mkdir -p $(FAULT_RESET_PORT_OUT)
	@echo "Running access_reset on the design"
	@log=$(FAULT_RESET_PORT_OUT)/design.log; \
	$(call SIM_FOUR_STATE,$<,txb_tb,$(SIM_SEED)) +test=access_reset +period_ns=$(SIM_PERIOD_NS) > $$log 2>&1; \
	if [ "$$(grep -E '^BENCH (PASS|FAIL)' $$log | tail -1)" != "BENCH PASS" ] || grep -q '^ERROR' $$log; then \
	    echo "access_reset fails on the design: $$(grep -m1 -e '^ERROR' -e 'BENCH FAIL' $$log || echo 'no verdict') ($$log)"; exit 1; \
	fi; \
	echo "access_reset passes on the design"
	@failed=0; \
	for item in $(FAULT_RESET_PORT); do \
	    name=$${item%%:*}; message="^ERROR.*$${item#*:}"; \
	    copy=$(FAULT_RESET_PORT_OUT)/$$name.sv; log=$(FAULT_RESET_PORT_OUT)/$$name.log; \
	    sed -f tests/cases/$$name.sed rtl/register_port.sv > $$copy; \
	    if cmp -s rtl/register_port.sv $$copy; then \
	        echo "tests/cases/$$name.sed changes nothing in rtl/register_port.sv"; failed=$$((failed + 1)); continue; \
	    fi; \
	    sed "s|^rtl/register_port.sv$$|$$copy|" $< > $(FAULT_RESET_PORT_OUT)/$$name.f; \
	    if ! grep -q -x "$$copy" $(FAULT_RESET_PORT_OUT)/$$name.f; then \
	        echo "the file list does not name rtl/register_port.sv"; failed=$$((failed + 1)); continue; \
	    fi; \
	    echo "Running access_reset on the copy of $$name, which must fail"; \
	    $(call SIM_FOUR_STATE,$(FAULT_RESET_PORT_OUT)/$$name.f,txb_tb,$(SIM_SEED)) +test=access_reset \
	        +period_ns=$(SIM_PERIOD_NS) > $$log 2>&1; \
	    if grep -q '^BENCH PASS' $$log && ! grep -q '^ERROR' $$log; then \
	        echo "access_reset passed on $$name ($$log)"; failed=$$((failed + 1)); \
	    elif ! grep -q -E "$$message" $$log; then \
	        echo "access_reset failed on $$name, but not with $${item#*:} ($$log)"; failed=$$((failed + 1)); \
	    else \
	        echo "access_reset fails as it must: $$(grep -m1 -E "$$message" $$log)"; \
	    fi; \
	done; \
	[ $$failed -eq 0 ]

# Runs whose rules hang on the edge at which a register write takes effect, in the
# four-state simulator with tb/sync_cell_late.sv for every synchronizer. Each access
# crosses into clk_core one edge later (late), or one edge later as drawn for each
# change (random, with each seed of SYNC_SEEDS). The reference model checks every
# transcript at the latency that its REGSTART lines give. SYNC_RULE=edge4 holds the
# bench's rules at edge 4, which must fail.
SYNC_RUNS := power bist drain_ready drain_last_block reseed_acknowledge reseed_lower bist_window bist_after_drop \
    resets access_reset commands random:1
SYNC_SEEDS := 1 2
SYNC_RULE ?=
SYNC_OUT := $(SIM_OUT)/sync_late
SYNC_FOUR_STATE = $(call SIM_FOUR_STATE,$(SYNC_OUT)/txb.f,txb_tb,$(SIM_SEED)) $(if $(SYNC_RULE),+sync_rule=$(SYNC_RULE))

$(SYNC_OUT)/txb.f: $(TXB_SIM_FILES) tb/sync_cell_late.sv mk/sim.mk
	@mkdir -p $(@D)
	printf '%s\n' +define+FUNCTIONAL +define+TXB_TB_PROBES +define+SYNC_CELL_LATE $(patsubst rtl/sync_cell.sv,tb/sync_cell_late.sv,$(TXB_SIM_FILES)) > $@
	@grep -q -x tb/sync_cell_late.sv $@ && ! grep -q -x rtl/sync_cell.sv $@ || { \
	    echo "the file list does not take tb/sync_cell_late.sv for rtl/sync_cell.sv"; rm -f $@; exit 1; }

# Check each run's transcript and show the changes that took the extra edge
define sync_figures
	@failed=0; \
	for run in $(2); do \
	    log=$(SYNC_OUT)/$(1)/$$(echo $$run | tr : _).log; \
	    late=$$(sed -n 's/^FIGURE sync_late_changes //p' $$log); \
	    accesses=$$(sed -n 's/^FIGURE sync_late_accesses //p' $$log); \
	    timed=$$(sed -n 's/^FIGURE sync_timed_accesses //p' $$log); \
	    printf '%-16s %5s late changes, %4s of %4s accesses late, ' "$$run" "$${late:-no}" "$${accesses:-no}" \
	        "$${timed:-no}"; \
	    if verdict=$$(python3 model/check_transcript.py < $$log); then echo "model agrees"; \
	    else echo "model: $$verdict"; failed=$$((failed + 1)); fi; \
	    [ -n "$$late" ] && [ "$$late" -gt 0 ] || { echo "$$run took no extra edge"; failed=$$((failed + 1)); }; \
	done; \
	[ $$failed -eq 0 ]
endef

define sync_random
	@echo "Each change one edge late as drawn from seed $(1)"
	$(call run_bench,sync_late/random_$(1),$(SYNC_RUNS),$(SYNC_FOUR_STATE) +sync_latency=random +sync_seed=$(1))
	$(call sync_figures,random_$(1),$(SYNC_RUNS))

endef

.PHONY: sim-sync-late sim-sync-late-fault

sim-sync-late: $(SYNC_OUT)/txb.f
	@echo "Every synchronizer change one edge late"
	$(call run_bench,sync_late/late,$(SYNC_RUNS),$(SYNC_FOUR_STATE) +sync_latency=late)
	$(call sync_figures,late,$(SYNC_RUNS))
	$(foreach seed,$(SYNC_SEEDS),$(call sync_random,$(seed)))

# A bad input: drain_last_block with every change late and the rules held at edge 4.
# The run must fail on the drain's POWER_UP rise and on the register file's strobe.
SYNC_FAULT_MESSAGES := 'pwr_sw_en rose 6 edges after the clk_reg edge that started the POWER_UP write, expected 5' \
    'register access took effect at clk_core edge 5 after its start, expected edge 4'

sim-sync-late-fault: $(SYNC_OUT)/txb.f
	@mkdir -p $(SYNC_OUT)/fault
	@echo "Running drain_last_block late with the rules held at edge 4, which must fail"
	@log=$(SYNC_OUT)/fault/drain_last_block.log; \
	$(SYNC_FOUR_STATE) +sync_latency=late +sync_rule=edge4 +test=drain_last_block +period_ns=$(SIM_PERIOD_NS) \
	    > $$log 2>&1; \
	if grep -q '^BENCH PASS' $$log && ! grep -q '^ERROR' $$log; then \
	    echo "drain_last_block passed with the rules at edge 4 ($$log)"; exit 1; \
	fi; \
	for message in $(SYNC_FAULT_MESSAGES); do \
	    grep -q -F "$$message" $$log || { echo "drain_last_block failed, but not with '$$message' ($$log)"; exit 1; }; \
	    echo "drain_last_block fails as it must: $$(grep -m1 -F "$$message" $$log)"; \
	done

# A bad input for the reg_ack timing rule: a run with the latest reg_ack allowed one clk_reg edge
# early (+reg_ack_rule=tight), once with the design's synchronizer and once with every change
# late. Each must fail on the rule.
REG_ACK_FAULT_RUN := resets
REG_ACK_FAULT_MESSAGE := ERROR.*reg_ack first sampled high [0-9]+ clk_reg edges after reg_req, expected
REG_ACK_FAULT_OUT := $(SIM_OUT)/reg_ack_fault

.PHONY: sim-reg-ack-fault

sim-reg-ack-fault: $(SIM_OUT)/four_state/txb.f $(SYNC_OUT)/txb.f
	@mkdir -p $(REG_ACK_FAULT_OUT)
	@failed=0; \
	for latency in normal late; do \
	    if [ $$latency = normal ]; then list=$(SIM_OUT)/four_state/txb.f; else list=$(SYNC_OUT)/txb.f; fi; \
	    log=$(REG_ACK_FAULT_OUT)/$$latency.log; \
	    echo "Running $(REG_ACK_FAULT_RUN) with the $$latency synchronizer and reg_ack one edge early, which must fail"; \
	    $(call SIM_FOUR_STATE,$$list,txb_tb,$(SIM_SEED)) +test=$(REG_ACK_FAULT_RUN) +sync_latency=$$latency \
	        +reg_ack_rule=tight +period_ns=$(SIM_PERIOD_NS) > $$log 2>&1; \
	    if grep -q '^BENCH PASS' $$log && ! grep -q '^ERROR' $$log; then \
	        echo "$(REG_ACK_FAULT_RUN) passed with reg_ack one edge early ($$log)"; failed=$$((failed + 1)); \
	    elif ! grep -q -E '$(REG_ACK_FAULT_MESSAGE)' $$log; then \
	        echo "$(REG_ACK_FAULT_RUN) failed, but not on the reg_ack rule ($$log)"; failed=$$((failed + 1)); \
	    else \
	        echo "$(REG_ACK_FAULT_RUN) fails as it must, $$(grep -c -E '$(REG_ACK_FAULT_MESSAGE)' $$log) times: $$(grep -m1 -E '$(REG_ACK_FAULT_MESSAGE)' $$log)"; \
	    fi; \
	done; \
	[ $$failed -eq 0 ]

# Directed runs from before the fix that each covers, taken from the history. Each must pass on the
# design and fail on the older RTL with its own kind of failure, and the older RTL is run also when
# the design fails. The kinds are a wrong byte in a grant of its queue (byte), idle cycles before a
# grant of its queue that the promise covers (idle), an acknowledge of its queue answered after its
# bound (late), an acknowledge of its queue that deleted the wrong count (count), s_axis_tready low
# for longer than a block fetch beside a dropped SDU of its queue (ready), and FREE_COUNT outside
# the blocks due back and those dropped while dropped SDUs of its queue come (return). An entry is a
# run, a commit, a queue, the kind and the part of the commit that the run takes: egress for its
# rtl/egress.sv alone, rtl for its whole rtl/ folder with the file list of its design description.
# The older RTL lacks the signals that the bench's probes read, so its runs leave TXB_TB_PROBES out.
BEFORE_FIX := zero_grant_link:689e94c:70:byte:egress overdue_rewind:0f43241^:192:byte:egress \
    moved_tail_switch:d54c856^:240:idle:egress \
    successor_match:10a0e2a:3:byte:rtl overtaken_link_read:10a0e2a:74:byte:rtl \
    ack_beside_requests:10a0e2a:81:late:rtl ack_cursor_before_requests:10a0e2a:86:count:rtl \
    drop_beside_walk:10a0e2a:101:ready:rtl ack_beside_release:10a0e2a:104:late:rtl \
    enqueue_slot_switch:10a0e2a:245:idle:rtl live_tail_switch:10a0e2a:246:idle:rtl \
    linked_successor:efbbfe8:78:byte:rtl drop_stream_return:efbbfe8:106:return:rtl
BEFORE_FIX_OUT := $(SIM_OUT)/before_fix
BEFORE_FIX_RUNS ?= $(BEFORE_FIX)

# Inputs that the egress has taken on since those commits, as name or name:range. An old egress
# gets each one that it lacks, behind rewind_mark, as an input that it leaves unused, so that the
# current top connects.
BEFORE_FIX_NEW_INPUTS := tail_mark tail_mark_block:[8:0] tail_mark_empty

# A bad input for the handover_link_read run: the start of a grant with a moved tail drops the
# read-ahead of the block two numbers from the old tail. The rotations must pass on the design and
# idle on a copy with the fault.
FAULT_LINK_READ := tests/cases/egress_discard_beside_old_tail.sed
FAULT_LINK_READ_ARGS := +test=handover_link_read +period_ns=$(SIM_PERIOD_NS)
FAULT_LINK_READ_MESSAGE := ERROR.*2-queue emptying rotation.*idle cycles after the last beat
FAULT_LINK_READ_OUT := $(SIM_OUT)/fault_link_read

sim-fault-link-read: $(SIM_OUT)/four_state/txb.f
	$(call rtl_fault,handover_link_read,$(FAULT_LINK_READ),$(FAULT_LINK_READ_ARGS),$(FAULT_LINK_READ_MESSAGE),$(FAULT_LINK_READ_OUT),FIGURE handover_link_read_pairs,$<,egress.sv)

# A bad input for the drop_stream_return run: the ingress records the last block of a chain that
# opens the second release with bit 2 cleared, so the link of a chain that joins that release is
# written into another block's entry and the return frees a wrong block. The sweep of the free list
# after each stream must then read a wrong byte or a short grant of a sweep queue. The run alone
# also fails on FREE_COUNT, so the copy is run inside commands as well, where FREE_COUNT stays right
# and only the sweep's wrong bytes show the fault.
FAULT_JOIN := tests/cases/ingress_join_last_block_bit2.sed
FAULT_JOIN_QUEUES := (10[89]|11[0-5])
FAULT_JOIN_MESSAGE := ERROR.*(beat data .* wrong .* grant of queue $(FAULT_JOIN_QUEUES)$$|grant of queue $(FAULT_JOIN_QUEUES) carried [0-9]+ bytes)
FAULT_JOIN_COMMANDS_MESSAGE := ERROR.*beat data .* wrong .* grant of queue $(FAULT_JOIN_QUEUES)$$
FAULT_JOIN_OUT := $(SIM_OUT)/fault_release_join

sim-fault-release-join: $(SIM_OUT)/four_state/txb.f
	$(call rtl_fault,drop_stream_return,$(FAULT_JOIN),+test=drop_stream_return +period_ns=$(SIM_PERIOD_NS),$(FAULT_JOIN_MESSAGE),$(FAULT_JOIN_OUT)/alone,FIGURE free_list_swept_blocks,$<,ingress.sv)
	$(call rtl_fault,commands,$(FAULT_JOIN),+test=commands +period_ns=$(SIM_PERIOD_NS),$(FAULT_JOIN_COMMANDS_MESSAGE),$(FAULT_JOIN_OUT)/commands,FIGURE free_list_swept_blocks,$<,ingress.sv)

sim-before-fix: $(SIM_OUT)/four_state/txb.f
	@failed=0; \
	for item in $(BEFORE_FIX_RUNS); do \
	    test=$${item%%:*}; rest=$${item#*:}; commit=$${rest%%:*}; rest=$${rest#*:}; \
	    queue=$${rest%%:*}; rest=$${rest#*:}; kind=$${rest%%:*}; part=$${rest#*:}; \
	    case $$kind in \
	        byte) message="^ERROR.*beat data .* wrong .* grant of queue $$queue\$$"; \
	              wanted="a wrong byte of queue $$queue";; \
	        idle) message="^ERROR.*: [1-9][0-9]* idle cycles from the last beat of queue [0-9]+ .* to the last beat of queue $$queue "; \
	              wanted="idle cycles before a grant of queue $$queue";; \
	        late) message="^ERROR.*acknowledge of queue $$queue answered [0-9]+ edges after its start, at most"; \
	              wanted="a late response to an acknowledge of queue $$queue";; \
	        count) message="^ERROR.*acknowledge of queue $$queue deleted [0-9]+ bytes and [0-9]+ blocks"; \
	               wanted="a wrong count deleted from queue $$queue";; \
	        ready) message="^ERROR.*s_axis_tready low for [0-9]+ cycles in a row .* dropped SDU of queue $$queue,"; \
	               wanted="a long low s_axis_tready beside a dropped SDU of queue $$queue";; \
	        return) message="^ERROR.*FREE_COUNT [0-9]+ .* dropped SDUs of queue $$queue, expected [0-9]+ to [0-9]+"; \
	                wanted="FREE_COUNT out of its bounds while dropped SDUs of queue $$queue came";; \
	        *) echo "$$item: no failure kind byte, idle, late, count, ready or return"; failed=$$((failed + 1)); continue;; \
	    esac; \
	    dir=$(BEFORE_FIX_OUT)/$$test; rm -rf $$dir; mkdir -p $$dir; \
	    echo "Running $$test on the design"; \
	    log=$$dir/design.log; \
	    $(call SIM_FOUR_STATE,$<,txb_tb,$(SIM_SEED)) +test=$$test +period_ns=$(SIM_PERIOD_NS) > $$log 2>&1; \
	    if [ "$$(grep -E '^BENCH (PASS|FAIL)' $$log | tail -1)" != "BENCH PASS" ] || grep -q '^ERROR' $$log; then \
	        echo "$$test fails on the design: $$(grep -m1 -e '^ERROR' -e 'BENCH FAIL' $$log || echo 'no verdict') ($$log)"; \
	        failed=$$((failed + 1)); \
	    fi; \
	    case $$part in \
	        egress) \
	            if ! git show $$commit:rtl/egress.sv > $$dir/egress.sv; then \
	                echo "no rtl/egress.sv at $$commit"; failed=$$((failed + 1)); continue; \
	            fi; \
	            missing=0; \
	            for input in $(BEFORE_FIX_NEW_INPUTS); do \
	                port=$${input%%:*}; range=$$(echo $$input | sed -n 's/^[^:]*://p'); \
	                grep -q -w "$$port" $$dir/egress.sv && continue; \
	                sed -i "s/^\(\s*\)input  logic         rewind_mark,$$/&\n\1input  logic $$range $$port,/" $$dir/egress.sv; \
	                grep -q -F "input  logic $$range $$port," $$dir/egress.sv || missing=1; \
	            done; \
	            if [ $$missing -ne 0 ]; then \
	                echo "cannot add the inputs $(BEFORE_FIX_NEW_INPUTS) to the egress of $$commit"; failed=$$((failed + 1)); continue; \
	            fi; \
	            sed "s|^rtl/egress.sv$$|$$dir/egress.sv|" $< | grep -v -x -e '+define+TXB_TB_PROBES' > $$dir/txb.f; \
	            if ! grep -q -x "$$dir/egress.sv" $$dir/txb.f; then \
	                echo "the file list does not name rtl/egress.sv"; failed=$$((failed + 1)); continue; \
	            fi;; \
	        rtl) \
	            if ! git archive $$commit rtl | tar -x -C $$dir || \
	                ! git show $$commit:designs/txb.json > $$dir/txb.json; then \
	                echo "no rtl/ or design description at $$commit"; failed=$$((failed + 1)); continue; \
	            fi; \
	            { grep '^+' $< | grep -v -x -e '+define+TXB_TB_PROBES'; \
	              python3 -c "import json, sys; print('\n'.join(json.load(open(sys.argv[1]))['files']))" $$dir/txb.json \
	                  | sed "s|^|$$dir/|"; \
	              grep -v -e '^+' -e '^rtl/' $<; } > $$dir/txb.f; \
	            missing=$$(grep -v '^+' $$dir/txb.f | while read -r file; do [ -f "$$file" ] || echo "$$file"; done); \
	            if [ -n "$$missing" ] || grep -q '^rtl/' $$dir/txb.f || ! grep -q -x "$$dir/rtl/egress.sv" $$dir/txb.f; then \
	                echo "the file list of $$commit does not take its own rtl/ ($${missing:-a file of the design left in})"; \
	                failed=$$((failed + 1)); continue; \
	            fi;; \
	        *) echo "$$item: the part taken is neither egress nor rtl"; failed=$$((failed + 1)); continue;; \
	    esac; \
	    echo "Running $$test on the $$part of $$commit, which must fail"; \
	    log=$$dir/fault.log; \
	    $(call SIM_FOUR_STATE,$$dir/txb.f,txb_tb,$(SIM_SEED)) +test=$$test +period_ns=$(SIM_PERIOD_NS) > $$log 2>&1; \
	    if grep -q '^BENCH PASS' $$log && ! grep -q '^ERROR' $$log; then \
	        echo "$$test passed on the $$part of $$commit ($$log)"; failed=$$((failed + 1)); \
	    elif ! grep -q -E "$$message" $$log; then \
	        echo "$$test failed on the $$part of $$commit, but not with $$wanted ($$log)"; \
	        failed=$$((failed + 1)); \
	    else \
	        echo "$$test fails as it must: $$(grep -m1 -E "$$message" $$log)"; \
	    fi; \
	done; \
	[ $$failed -eq 0 ]

# Check the transcripts of the last sim against the reference model, and see
# the model reject the transcripts with known faults. Each planted transcript
# names its fault on an EXPECT line, which the model passes over, and must be
# rejected with that message, not for another fault.
MODEL_CASES := $(wildcard tests/cases/transcript_*.log)

model-check:
	@failed=0; \
	for run in $(TXB_RUNS); do \
	    log=$(SIM_OUT)/txb/$$(echo $$run | tr : _).log; \
	    printf '%-16s ' "$$run"; \
	    if [ ! -f $$log ]; then echo "no transcript; run make sim first"; failed=$$((failed + 1)); \
	    elif ! python3 model/check_transcript.py < $$log; then failed=$$((failed + 1)); fi; \
	done; \
	[ -n "$(MODEL_CASES)" ] || { echo "no planted transcripts in tests/cases"; failed=$$((failed + 1)); }; \
	mkdir -p $(SIM_OUT); \
	for case in $(MODEL_CASES); do \
	    printf '%-16s ' "$$(basename $$case .log)"; \
	    want=$$(sed -n 's/^EXPECT //p' $$case | head -1); \
	    if [ -z "$$want" ]; then \
	        echo "no EXPECT line naming its fault"; failed=$$((failed + 1)); \
	    elif python3 model/check_transcript.py < $$case > $(SIM_OUT)/model_case.out 2>&1; then \
	        echo "accepted, but it holds a fault"; failed=$$((failed + 1)); \
	    elif ! tail -1 $(SIM_OUT)/model_case.out | grep -q -F -e "$$want"; then \
	        echo "rejected for another fault: $$(tail -1 $(SIM_OUT)/model_case.out)"; failed=$$((failed + 1)); \
	    else \
	        echo "rejected as it must be: $$(tail -1 $(SIM_OUT)/model_case.out)"; \
	    fi; \
	done; \
	[ $$failed -eq 0 ]

test: sim sim-upper model-check
