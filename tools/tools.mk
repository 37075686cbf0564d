# Tool commands

GATESYN ?= gatesyn
LAYPNR  ?= laypnr
EQCHECK ?= eqcheck

# Synthesis

# Run the synthesis script with its settings in the environment
SYNTHESIZE = $(GATESYN) tools/synth.tcl

SYNTH_DONT_USE = sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdf* sg13g2_dlygate* \
    sg13g2_antennanp sg13g2_ebufn* sg13g2_einvn* sg13g2_dlh* sg13g2_dll*

# Layout

# Run one stage script of flow/ and end
LAYOUT = $(LAYPNR) -exit

# Fail a stage whose constraints named objects that do not exist
LAYOUT_UNMATCHED = '\[WARNING STA-036[3-9]\]|\[WARNING STA-0471\]|\[ERROR '
check_layout_log = ! grep -E $(LAYOUT_UNMATCHED) $(1)

# Equivalence

# Write the reference from the RTL at the parameters of synthesis, without
# the scan outputs that the flow stitches, and with the partition and the
# SRAMs as boxes
define write_reference
	$(GATESYN) ref --top $(1) $(foreach parameter,$(4),-G $(parameter)) \
	    $(foreach lib,$(EQ_LIBS),--lib $(lib)) $(foreach box,$(2),--blackbox $(box)) \
	    --remove-port scan_out --findings $(3).findings -o $(3) $(RTL)
endef

# Write the job and run it in its own folder, which must be a real path
# with the inputs one folder below. Given resets (NAME=LEVEL), both designs
# are compared from that reset, for a design whose RTL reads x in states
# that only power-up reaches.
define run_equivalence
	printf '%s\n' \
	    "input_paths:" \
	    "  - ['in/reference.v', 'in/reference.v.boxes']" \
	    "  - ['in/netlist.v', 'in/reference.v.boxes']" \
	    "verilog_design1_top: '$(1)'" \
	    "verilog_design2_top: '$(1)'" \
	    "liberty_files: [$(subst $(space),$(comma) ,$(foreach lib,$(EQ_LIBS),'$(lib)'))]" \
	    $(if $(4),"mode: reset" "reset: {$(subst =,:$(space),$(subst $(space),$(comma)$(space),$(strip $(4))))}" \
	        "reset_cycles: $(EQCHECK_RESET_CYCLES)","mode: replace") \
	    "golden_x: free" \
	    "coarse_cells: true" \
	    "clock: [$(2)]" \
	    "control_rule: off" \
	    "constants: {scan_en: 0}" \
	    "hints: ['in/hints']" \
	    "budget_wall_s: $(EQCHECK_WALL)" \
	    "threads: $(THREADS)" \
	    "report_json: report.json" \
	    "log_file: eqcheck.log" > $(3)/job.yaml
	cd $(3) && $(PIN) $(EQCHECK) --config job.yaml
endef

EQCHECK_WALL ?= 1800
EQCHECK_RESET_CYCLES ?= 4
comma := ,
empty :=
space := $(empty) $(empty)

# Simulation

POPPY ?= poppy

# Build and run a bench in the four-state simulator from a file list (list, top, seed)
SIM_FOUR_STATE = $(POPPY) sim -f $(1) --top $(2) --seed $(3)

# Routing

# The router's messages that count the gcell edges with more wires than
# free tracks, and those over the adjusted capacity alone, which the routing
# stage reads from its last global route
ROUTE_SHORT_EDGES := (\d+) gcell edges have more wires than free tracks
ROUTE_ADJUSTED_EDGES := (\d+) gcell edges exceed the adjusted capacity

# Netlist checks

# Read a netlist's kit cells without their timing, since the checks run
# without delays
SIM_NETLIST_OPTIONS := -nospecify

# Run a check bench in four states from a file list (list, top, seed,
# further options and plusargs)
SIM_CHECK = $(POPPY) sim -f $(1) --top $(2) --seed $(3) $(4)

# Cross-level checks

# Time both levels flat in one session for each mode and corner
FLAT_TIMING = $(LAYPNR) -exit
