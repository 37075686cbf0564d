# Hand-off views read back

.PHONY: check-handoff check-handoff-views check-handoff-fault

HANDOFF_CHECK_OUT ?= $(BUILD)/checks/handoff
HANDOFF_CHECK_VIEWS ?= $(HANDOFF)
HANDOFF_CHECK_CORNERS ?= $(CORNERS)
HANDOFF_MODE_SDC ?= constraints/txb_func.sdc
HANDOFF_LAYER_MAP ?= $(PLATFORM_DIR)/sg13g2.map
HANDOFF_CHECK_DEF ?= $(TOP)/6_final.def
PYTHON_EXE ?= python3

# The abstract and the power intent are read in OpenROAD, as a chip team
# would, and the routed block in the flow's own timer
HANDOFF_READER ?= openroad -no_splash -exit
HANDOFF_BLOCK_TIMER ?= $(LAYOUT)

# A bad copy of the views for each case, made by a sed script on one view,
# and the message that the check must fail with
HANDOFF_FAULTS := size pin_moved clock_swap shortfall domain cell_missing
FAULT_handoff_size := tests/cases/handoff_lef_size.sed
FAULT_VIEW_handoff_size := txb.lef
FAULT_MESSAGE_handoff_size := boundary is 3014\.880 x 1884\.300 um at \(0\.000, 0\.000\), LEF SIZE gives 3014\.880 x 1884\.720 um
FAULT_handoff_pin_moved := tests/cases/handoff_pin_moved.sed
FAULT_VIEW_handoff_pin_moved := txb.pins
FAULT_MESSAGE_handoff_pin_moved := pin s_axis_tlast is listed as east
FAULT_handoff_clock_swap := tests/cases/handoff_clock_swap.sed
FAULT_VIEW_handoff_clock_swap := txb_fast.lib
FAULT_MESSAGE_handoff_clock_swap := fast: setup slack of port m_axis_tready is
FAULT_handoff_shortfall := tests/cases/handoff_setup_shortfall.sed
FAULT_VIEW_handoff_shortfall := txb_slow.lib
FAULT_MESSAGE_handoff_shortfall := slow: setup slack of port s_axis_tlast is
FAULT_handoff_domain := tests/cases/handoff_domain.sed
FAULT_VIEW_handoff_domain := txb.upf
FAULT_MESSAGE_handoff_domain := domain PD_UPPER names u_upper_bank_sw, which is no instance of txb
FAULT_handoff_cell_missing := tests/cases/handoff_cell_missing.sed
FAULT_VIEW_handoff_cell_missing := 6_final.def
FAULT_MESSAGE_handoff_cell_missing := master sg13g2_dfrbp_1: [0-9]+ in the database, [0-9]+ in the GDS

HANDOFF_BLOCK_INPUTS = $(TOP)/6_final.odb $(TOP)/6_final.def $(UPPER)/views/upper_bank.lef \
    $(foreach c,$(HANDOFF_CHECK_CORNERS),$(TOP)/6_final_$(c).spef $(UPPER)/views/upper_bank_$(c).lib)
HANDOFF_VIEW_FILES = txb.lef txb.gds txb.pins txb.v txb.upf $(foreach c,$(HANDOFF_CHECK_CORNERS),txb_$(c).lib)

# Run one session of the check and judge its log ($(1) session, $(2) corner
# or empty, $(3) report folder, $(4) timer)
define handoff_session
{ log=$(3)/$(1)$(if $(2),_$(2)).log; \
  HANDOFF_SESSION=$(1) CORNER=$(2) REPORT_DIR=$(abspath $(3)) THREADS=$(THREADS) \
  LEVEL=txb LEVEL_DIR=$(abspath $(TOP)) SDC_FILE= PLATFORM_DIR=$(PLATFORM_DIR) \
  MODE_SDC=$(abspath $(HANDOFF_MODE_SDC)) UPPER_VIEW_DIR=$(abspath $(UPPER)/views) \
  UPPER_VIEW_LEF=$(abspath $(UPPER)/views/upper_bank.lef) \
  BLOCK_DATABASE=$(abspath $(TOP)/6_final.odb) BLOCK_SPEF=$(abspath $(TOP)/6_final_$(2).spef) \
  HANDOFF_LEF=$(abspath $(HANDOFF_CHECK_VIEWS)/txb.lef) HANDOFF_LIB=$(abspath $(HANDOFF_CHECK_VIEWS)/txb_$(2).lib) \
  HANDOFF_NETLIST=$(abspath $(HANDOFF_CHECK_VIEWS)/txb.v) HANDOFF_UPF=$(abspath $(HANDOFF_CHECK_VIEWS)/txb.upf) \
  $(PIN) $(4) scripts/handoff_check.tcl > $$log 2>&1 \
  && $(call check_layout_log,$$log) \
  || { tail -3 $$log | sed 's/^/  /'; echo "  $(1) session$(if $(2), at $(2)) failed, see $$log"; false; }; }
endef

# Read back every view and compare it with the routed block. Every part
# runs, so that one failure does not hide the next, and the check fails at
# the end.
check-handoff-views:
	@echo "Reading back the hand-off views in $(HANDOFF_CHECK_VIEWS)"
	@for file in $(HANDOFF_BLOCK_INPUTS) $(addprefix $(HANDOFF_CHECK_VIEWS)/,$(HANDOFF_VIEW_FILES)); do \
	    if [ ! -s $$file ]; then echo "$$file is missing, so the check cannot run"; \
	        echo "check-handoff: FAIL, inputs missing"; exit 1; fi; \
	done
	@rm -rf $(HANDOFF_CHECK_OUT)/sessions; mkdir -p $(HANDOFF_CHECK_OUT)/sessions
	@failures=""; \
	$(foreach c,$(HANDOFF_CHECK_CORNERS), \
	    echo "Timing the abstract at $(c)"; \
	    $(call handoff_session,abstract,$(c),$(HANDOFF_CHECK_OUT)/sessions,$(HANDOFF_READER)) \
	        || failures="$$failures abstract_$(c)"; \
	    echo "Timing the routed block at $(c)"; \
	    $(call handoff_session,block,$(c),$(HANDOFF_CHECK_OUT)/sessions,$(HANDOFF_BLOCK_TIMER)) \
	        || failures="$$failures block_$(c)";) \
	echo "Reading the power intent"; \
	$(call handoff_session,power,,$(HANDOFF_CHECK_OUT)/sessions,$(HANDOFF_READER)) || failures="$$failures power_session"; \
	echo "Comparing the views with the routed block"; \
	$(PIN) $(PYTHON_EXE) scripts/handoff_check.py $(HANDOFF_CHECK_OUT)/sessions --corners $(HANDOFF_CHECK_CORNERS) \
	    --lef $(HANDOFF_CHECK_VIEWS)/txb.lef --gds $(HANDOFF_CHECK_VIEWS)/txb.gds --map $(HANDOFF_LAYER_MAP) \
	    --def $(HANDOFF_CHECK_DEF) --pins $(HANDOFF_CHECK_VIEWS)/txb.pins || failures="$$failures comparison"; \
	if [ -n "$$failures" ]; then echo "check-handoff: FAIL in$$failures"; exit 1; fi; \
	echo "check-handoff: PASS"

# Run the check on a copy of the views with one view changed by its case,
# which must fail with the case's message ($(1) case)
define handoff_fault
{ folder=$(HANDOFF_CHECK_OUT)/fault_$(1); view=$(FAULT_VIEW_handoff_$(1)); \
  echo "Running check-handoff on $(notdir $(FAULT_handoff_$(1))), which must fail"; \
  rm -rf $$folder; mkdir -p $$folder/views; \
  for file in $(HANDOFF_VIEW_FILES); do ln -s $(abspath $(HANDOFF_CHECK_VIEWS))/$$file $$folder/views/$$file; done; \
  source=$(if $(filter 6_final.def,$(FAULT_VIEW_handoff_$(1))),$(HANDOFF_CHECK_DEF),$(HANDOFF_CHECK_VIEWS)/$$view); \
  rm -f $$folder/views/$$view; \
  sed -f $(FAULT_handoff_$(1)) $$source > $$folder/views/$$view; \
  if cmp -s $$source $$folder/views/$$view; then \
      echo "$(FAULT_handoff_$(1)) changes nothing in $$view"; false; \
  else \
      echo "Applied $(FAULT_handoff_$(1)) to $$view: $$(diff $$source $$folder/views/$$view | grep -c '^<') lines changed"; \
      start=$$(date +%s); \
      $(MAKE) --no-print-directory check-handoff-views HANDOFF_CHECK_VIEWS=$$folder/views HANDOFF_CHECK_OUT=$$folder \
          $(if $(filter 6_final.def,$(FAULT_VIEW_handoff_$(1))),HANDOFF_CHECK_DEF=$$folder/views/6_final.def) \
          > $$folder/check.log 2>&1; \
      code=$$?; seconds=$$(($$(date +%s) - start)); \
      if [ $$code -eq 0 ]; then \
          echo "check-handoff on $(notdir $(FAULT_handoff_$(1))): passed on a bad input ($$folder/check.log)"; false; \
      elif ! grep -q -E '$(FAULT_MESSAGE_handoff_$(1))' $$folder/check.log; then \
          echo "check-handoff on $(notdir $(FAULT_handoff_$(1))): failed, but not with '$(FAULT_MESSAGE_handoff_$(1))' ($$folder/check.log)"; false; \
      else \
          echo "check-handoff on $(notdir $(FAULT_handoff_$(1))): fails as it must, in $$seconds s: $$(grep -m1 -E '$(FAULT_MESSAGE_handoff_$(1))' $$folder/check.log | sed 's/^ *//')"; \
      fi; \
  fi; }
endef

check-handoff-fault:
	@failed=0; \
	$(foreach f,$(HANDOFF_FAULTS),$(call handoff_fault,$(f)) || failed=$$((failed + 1));) \
	if [ $$failed -gt 0 ]; then echo "check-handoff-fault: $$failed cases did not fail as they must"; exit 1; fi

# Run the bad copies after the views, so that no two sessions share the CPUs
check-handoff: check-handoff-views
	@$(MAKE) --no-print-directory check-handoff-fault
