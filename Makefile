THREADS ?= 4
TOP := daruma_ris

# Recipes run in bash with pipefail, so that a check whose output is piped
# into another command still fails its target.
SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
BUILD ?= build

export PDK_ROOT ?= /opt/pdk
export KIT_DIR := $(BUILD)/kit
export LAYOUT_DIR := $(BUILD)/layout
export NETLIST := $(BUILD)/synth/$(TOP).v
export NUM_CORES := $(THREADS)
export TMPDIR := /tmp

SYNTH_DIR := $(BUILD)/synth
SCAN_DIR := $(BUILD)/scan
XPROP_DIR := $(BUILD)/xprop
EQUIVALENCE_DIR := $(BUILD)/equivalence
STAMPS := $(BUILD)/stamps
SIGNOFF_CONFIG := signoff/$(TOP).toml
VIEWS_DIR := $(BUILD)/views
PYTHON_EXE ?= /opt/eda/bin/python3

RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
RTL_INCLUDES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["inc"] or []))')

include tools/tools.mk

KIT_SOURCES := $(addprefix $(PDK_ROOT)/sky130A/libs.ref/, \
	sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib \
	sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib \
	sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib \
	sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib \
	sky130_sram_macros/lib/sky130_sram_1kbyte_1rw1r_8x1024_8_TT_1p8V_25C.lib \
	sky130_sram_macros/lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef \
	sky130_sram_macros/lef/sky130_sram_1kbyte_1rw1r_8x1024_8.lef)
KIT_FILES := $(addprefix $(KIT_DIR)/, \
	sky130_fd_sc_hd__ss_100C_1v60.lib \
	sky130_fd_sc_hd__tt_025C_1v80.lib \
	sky130_fd_sc_hd__ff_n40C_1v95.lib \
	sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib \
	sky130_sram_1kbyte_1rw1r_8x1024_8_TT_1p8V_25C.lib \
	sky130_sram_2kbyte_1rw1r_32x512_8.lef \
	sky130_sram_1kbyte_1rw1r_8x1024_8.lef)
FUNC_SDC := constraints/$(TOP)_func.sdc /opt/signoff/sdc.tcl
FLOW_SDC := constraints/$(TOP)_flow.sdc $(FUNC_SDC)
PLACED_DEF := $(LAYOUT_DIR)/3_place.def
PLACED_NETLIST := $(LAYOUT_DIR)/3_place.v

# stage stamps
# A stage runs again when the hash of its command and of the contents of its
# inputs differs from its stamp, or when an output is missing. File dates do
# not count, so touching a file reruns nothing.
$(shell mkdir -p $(STAMPS))
define stage
	$(file >$(STAMPS)/$(1).command,$($(3)))
	@sum=$$(sha256sum $(STAMPS)/$(1).command $(2) | sha256sum | cut -c1-64); \
	if [ "$$sum" = "$$(cat $(STAMPS)/$(1) 2>/dev/null)" ] && ls $(4) > /dev/null 2>&1; then \
		echo "$(1): up to date"; \
	else \
		rm -f $(STAMPS)/$(1); \
		echo "$(1): running"; \
		( $($(3)) ) && echo "$$sum" > $(STAMPS)/$(1); \
	fi
endef

.PHONY: all kit synth floorplan place equivalence bench early check-floorplan check-floorplan-case pin-assignment pin-assignment-case power-groups power-groups-case release-targets release-targets-case \
	scan-chains scan-sim scan-sim-final scan-sim-case xprop xprop-case check-grade check-grade-case ci cts route eco trunk-repair \
	gds views check-views check-views-case pin-table transition-report transition-report-case check-trunk \
	check-trunk-case check-layers check-layers-case check-constant-registers \
	check-constant-registers-case clock-report clock-report-case hold-classes register-power register-power-case gate-duty register-budget metal-eco-trial lanes bench-long ratios layout-image \
	signoff clean

all: place

kit_command = tclsh flow/grade.tcl $(KIT_DIR)
kit:
	$(call stage,kit,flow/grade.tcl $(KIT_SOURCES),kit_command,$(KIT_FILES))

synth_inputs = tools/synth.tcl design.json $(RTL_FILES) $(FUNC_SDC) $(KIT_FILES)
synth_command = mkdir -p $(SYNTH_DIR) && $(synthesis_command)
synth: kit
	$(call stage,synth,$(synth_inputs),synth_command,$(NETLIST) $(SYNTH_DIR)/cells_by_unit.txt)

floorplan_inputs = flow/setup.tcl flow/geometry.tcl flow/pin_assignment.tcl flow/floorplan.tcl flow/pdn.tcl constraints/$(TOP)_pins.tsv $(FLOW_SDC) $(NETLIST) $(KIT_FILES)
floorplan_command = mkdir -p $(LAYOUT_DIR) \
	&& $(call router_command,flow/floorplan.tcl,$(LAYOUT_DIR)/1_floorplan.log) \
	&& $(call router_command,flow/pdn.tcl,$(LAYOUT_DIR)/2_pdn.log)
floorplan: synth
	$(call stage,floorplan,$(floorplan_inputs),floorplan_command,$(LAYOUT_DIR)/2_pdn.odb)

place_inputs = flow/setup.tcl flow/geometry.tcl flow/layer_rc.tcl flow/reports.tcl flow/place.tcl flow/scan_swap.tcl flow/scan_stitch.tcl flow/spares.tcl $(FLOW_SDC) \
	$(LAYOUT_DIR)/2_pdn.odb $(KIT_FILES)
place_command = $(call router_command,flow/place.tcl,$(LAYOUT_DIR)/3_place.log)
place: floorplan
	$(call stage,place,$(place_inputs),place_command,$(PLACED_DEF) $(PLACED_NETLIST))

equivalence_inputs = tools/equivalence/job.yaml tools/equivalence/drop_ports.tcl design.json $(RTL_FILES) \
	$(PLACED_NETLIST) $(NETLIST) $(KIT_FILES)
equivalence: place
	$(call stage,equivalence,$(equivalence_inputs),equivalence_command,$(EQUIVALENCE_DIR)/run.log)

# sign-off runs, each into its own folder
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/bench -j $(THREADS)

early: place
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_DEF) --out $(BUILD)/signoff/early -j $(THREADS)

# The pin assignment is written from a released abstract, release 1.2's
# (make eco-signoff eco-views at commit 317ccc0): make pin-assignment
# PIN_ABSTRACT=path/daruma_ris.lef. The case drops in_valid's row and names
# a port that does not exist, and the floorplan stage must stop on it.
pin-assignment:
	@test -n "$(PIN_ABSTRACT)" || { echo "pin-assignment: give PIN_ABSTRACT, release 1.2's daruma_ris.lef"; exit 1; }
	tclsh scripts/pin_assignment.tcl $(PIN_ABSTRACT) "release 1.2's abstract (commit 317ccc0, make eco-signoff eco-views)" \
		> constraints/$(TOP)_pins.tsv

pin_assignment_case = PIN_ASSIGNMENT=tests/cases/pin_assignment/$(1).tsv LAYOUT_DIR=$(BUILD)/pin_assignment_case/$(1) \
	$(call router_script,flow/floorplan.tcl,$(BUILD)/pin_assignment_case/$(1).log)
pin-assignment-case: synth
	@mkdir -p $(BUILD)/pin_assignment_case
	@if $(call pin_assignment_case,missing_row); then \
		echo "pin-assignment-case: the floorplan stage took an assignment without in_valid"; exit 1; fi
	@grep -q 'pins: 1 ports have no row in tests/cases/pin_assignment/missing_row.tsv: in_valid$$' \
		$(BUILD)/pin_assignment_case/missing_row.log \
		|| { echo "pin-assignment-case: the stage stopped for another reason"; tail -n 3 $(BUILD)/pin_assignment_case/missing_row.log; exit 1; }
	@if $(call pin_assignment_case,unknown_row); then \
		echo "pin-assignment-case: the floorplan stage took a row for a port that does not exist"; exit 1; fi
	@grep -q 'pins: 1 rows of tests/cases/pin_assignment/unknown_row.tsv name no port: irq_out$$' \
		$(BUILD)/pin_assignment_case/unknown_row.log \
		|| { echo "pin-assignment-case: the stage stopped for another reason"; tail -n 3 $(BUILD)/pin_assignment_case/unknown_row.log; exit 1; }
	@echo "pin-assignment-case: the port without a row and the row without a port stop the floorplan stage"

# floorplan and scan targets on the placed design
check_floorplan_command = FLOORPLAN_DEF=$(PLACED_DEF) \
	$(call router_script,scripts/check_floorplan.tcl,$(BUILD)/check_floorplan.log); \
	status=$$?; grep 'check_floorplan:' $(BUILD)/check_floorplan.log; exit $$status
check-floorplan: place
	@$(check_floorplan_command)

# The same check on a design with a pin on the wrong edge must fail, and
# must name that pin.
check_floorplan_case_command = FLOORPLAN_DEF=tests/cases/floorplan_pin_edge.def \
	$(call router_script,scripts/check_floorplan.tcl,$(BUILD)/check_floorplan_case.log)
check-floorplan-case: kit
	@if ( $(check_floorplan_case_command) ) > /dev/null; then \
		echo "check-floorplan-case: the check passed a pin on the wrong edge"; exit 1; \
	fi
	@grep -q 'FAIL pins: .*in_valid on east, west wanted' $(BUILD)/check_floorplan_case.log \
		|| { echo "check-floorplan-case: the check failed without naming in_valid"; exit 1; }
	@echo "check-floorplan-case: the misplaced pin is caught"

# scan shift simulation through every chain of the placed netlist
scan_chains_command = mkdir -p $(SCAN_DIR) && SCAN_DEF=$(PLACED_DEF) SCAN_OUT=$(SCAN_DIR) \
	$(call router_command,scripts/scan_chains.tcl,$(SCAN_DIR)/scan_chains.log)
scan-chains: place
	$(call stage,scan-chains,scripts/scan_chains.tcl scripts/scan_trace.tcl $(PLACED_DEF),scan_chains_command,$(SCAN_DIR)/chains.svh)

scan-sim: scan-chains
	@$(call scan_sim_command,$(SCAN_DIR),$(SCAN_DIR)/scan_sim.log)

# the same simulation on the final netlist, whose chains the clock tree
# stage stitched again by tap
scan-sim-final: trunk-repair
	@$(MAKE) --no-print-directory scan-sim PLACED_DEF=$(LAYOUT_DIR)/7_final.def \
		PLACED_NETLIST=$(LAYOUT_DIR)/7_final.v SCAN_DIR=$(BUILD)/scan_final

# The same simulation expecting chain 0 inverted must fail on that chain.
scan-sim-case: scan-chains
	@mkdir -p $(SCAN_DIR)/case
	@sed -e '/SCAN_INVERTED/s/{\([01]\)/{\1 ^ 1/' $(SCAN_DIR)/chains.svh > $(SCAN_DIR)/case/chains.svh
	@if ( $(call scan_sim_command,$(SCAN_DIR)/case,$(SCAN_DIR)/case/scan_sim.log) ) > /dev/null; then \
		echo "scan-sim-case: the simulation passed a chain with the wrong polarity"; exit 1; \
	fi
	@grep -q '^7 passed, 1 failed' $(SCAN_DIR)/case/scan_sim.log \
		|| { echo "scan-sim-case: the simulation failed on other chains than chain 0"; exit 1; }
	@echo "scan-sim-case: the wrong chain is caught"

# four-state simulation from reset: no output may be unknown once both
# resets have acted
$(XPROP_DIR)/%.v: $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/verilog/%.v
	@mkdir -p $(XPROP_DIR)
	@sed 's/parameter VERBOSE = 1\b/parameter VERBOSE = 0/' $< > $@
XPROP_MODELS := $(XPROP_DIR)/sky130_sram_2kbyte_1rw1r_32x512_8.v $(XPROP_DIR)/sky130_sram_1kbyte_1rw1r_8x1024_8.v

XPROP_PLUSARGS ?=
xprop: $(XPROP_MODELS)
	@$(call xprop_command,$(XPROP_PLUSARGS),$(XPROP_DIR)/xprop.log)

# The same simulation with the chip side never reset must fail.
xprop-case: $(XPROP_MODELS)
	@if ( $(call xprop_command,+no_chip_reset,$(XPROP_DIR)/xprop_case.log) ) > /dev/null; then \
		echo "xprop-case: the simulation passed a design that was never reset"; exit 1; \
	fi
	@grep -q 'XPROP FAIL' $(XPROP_DIR)/xprop_case.log \
		|| { echo "xprop-case: the simulation failed for another reason"; exit 1; }
	@echo "xprop-case: the unknown outputs are caught"

# the grade in force: tightened transition limits in the Liberty copies,
# and the OCV, aging and macro derates in the constraints
GRADE_LIBS := $(addprefix $(KIT_DIR)/,sky130_fd_sc_hd__ss_100C_1v60.lib sky130_fd_sc_hd__tt_025C_1v80.lib sky130_fd_sc_hd__ff_n40C_1v95.lib)
GRADE_SDC ?= constraints/$(TOP)_func.sdc
check-grade: kit
	@tclsh scripts/check_grade.tcl $(GRADE_LIBS) -- $(GRADE_SDC) | tail -n 1

# The target that CI and the sign-off call must fail on constraints without
# the aging derate.
check-grade-case: kit
	@if $(MAKE) --no-print-directory check-grade GRADE_SDC=tests/cases/grade_no_aging.sdc > $(BUILD)/check_grade_case.log 2>&1; then \
		echo "check-grade-case: make check-grade passed constraints without aging"; exit 1; \
	fi
	@grep -q 'FAIL set_timing_derate -late -cell_delay 1.05' $(BUILD)/check_grade_case.log \
		|| { echo "check-grade-case: the check failed for another reason"; exit 1; }
	@echo "check-grade-case: the missing aging derate is caught"

# flip-flops of the synthesized design that hold a constant
CONSTANT_LIBS := $(addprefix --lib $(KIT_DIR)/,sky130_fd_sc_hd__ss_100C_1v60.lib \
	sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib sky130_sram_1kbyte_1rw1r_8x1024_8_TT_1p8V_25C.lib)
check-constant-registers: synth
	@python3 scripts/constant_registers.py $(NETLIST) $(CONSTANT_LIBS) --scope '*' \
		> $(BUILD)/constant_registers.log; status=$$?; cat $(BUILD)/constant_registers.log; exit $$status

# The same check on a small netlist with two zero bits, a held flag and a
# copy of a zero bit must fail on those four flip-flops alone.
check-constant-registers-case: kit
	@if python3 scripts/constant_registers.py tests/cases/constant_registers/constant_case.v $(CONSTANT_LIBS) \
		--scope '*' > $(BUILD)/constant_registers_case.log; then \
		echo "check-constant-registers-case: the check passed constant registers"; exit 1; \
	fi
	@grep -q 'FAIL 4 constant registers' $(BUILD)/constant_registers_case.log \
		&& grep -q '  2  shifted  loads 0$$' $(BUILD)/constant_registers_case.log \
		&& grep -q '  1  held  holds its reset value 0$$' $(BUILD)/constant_registers_case.log \
		&& grep -q '  1  echo  loads 0$$' $(BUILD)/constant_registers_case.log \
		|| { echo "check-constant-registers-case: the check failed on other registers"; exit 1; }
	@echo "check-constant-registers-case: the zero bits, the held flag and the copy are caught"

ci:
	$(MAKE) --no-print-directory bench
	$(MAKE) --no-print-directory place
	$(MAKE) --no-print-directory check-constant-registers
	$(MAKE) --no-print-directory check-constant-registers-case
	$(MAKE) --no-print-directory early
	$(MAKE) --no-print-directory check-floorplan
	$(MAKE) --no-print-directory check-floorplan-case
	$(MAKE) --no-print-directory pin-assignment-case
	$(MAKE) --no-print-directory scan-sim
	$(MAKE) --no-print-directory scan-sim-case
	$(MAKE) --no-print-directory xprop
	$(MAKE) --no-print-directory xprop-case
	$(MAKE) --no-print-directory check-grade
	$(MAKE) --no-print-directory check-grade-case
	$(MAKE) --no-print-directory equivalence

# clock tree, timing repair and legalization on the placed database
cts_inputs = flow/setup.tcl flow/geometry.tcl flow/clock_balance.tcl scripts/clock_trace.tcl flow/layer_rc.tcl flow/cts.tcl flow/clock_levels.tcl flow/scan_reorder.tcl flow/clock_gate_buffers.tcl scripts/scan_trace.tcl $(FLOW_SDC) $(LAYOUT_DIR)/3_place.odb $(KIT_FILES)
cts_command = $(call router_command,flow/cts.tcl,$(LAYOUT_DIR)/4_cts.log)
cts: place
	$(call stage,cts,$(cts_inputs),cts_command,$(LAYOUT_DIR)/4_cts.odb $(LAYOUT_DIR)/4_cts.def)

# global route and repair, antennas, decaps, detailed route and fill
route_inputs = flow/setup.tcl flow/layer_rc.tcl flow/reports.tcl flow/route.tcl flow/trunk_routing.tcl scripts/clock_trace.tcl scripts/scan_trace.tcl $(ROUTE_HOOK) \
	$(FLOW_SDC) $(LAYOUT_DIR)/4_cts.odb $(KIT_FILES)
route_command = $(call router_command,flow/route.tcl,$(LAYOUT_DIR)/5_route.log)
route: cts
	$(call stage,route,$(route_inputs),route_command,$(LAYOUT_DIR)/5_route.odb $(LAYOUT_DIR)/5_route.def)

# hold, slew, capacitance and fanout repair on extracted wires, in rounds on
# the routed database
eco_inputs = flow/setup.tcl flow/geometry.tcl flow/reports.tcl flow/clock_balance.tcl flow/eco.tcl flow/trunk_routing.tcl scripts/clock_trace.tcl scripts/scan_trace.tcl $(ROUTE_HOOK) \
	$(FLOW_SDC) $(LAYOUT_DIR)/5_route.odb $(KIT_FILES)
eco_command = $(call router_command,flow/eco.tcl,$(LAYOUT_DIR)/6_final.log)
eco: route
	$(call stage,eco,$(eco_inputs),eco_command,$(LAYOUT_DIR)/6_final.odb $(LAYOUT_DIR)/6_final.def)

# trunk nets with faults routed again alone, on the ECO stage's database
trunk_repair_inputs = flow/setup.tcl flow/reports.tcl flow/trunk_repair.tcl flow/trunk_routing.tcl scripts/clock_trace.tcl scripts/scan_trace.tcl \
	$(ROUTE_HOOK) $(FLOW_SDC) $(LAYOUT_DIR)/6_final.odb $(KIT_FILES)
trunk_repair_command = $(call router_command,flow/trunk_repair.tcl,$(LAYOUT_DIR)/7_final.log)
trunk-repair: eco
	$(call stage,trunk-repair,$(trunk_repair_inputs),trunk_repair_command,$(LAYOUT_DIR)/7_final.odb $(LAYOUT_DIR)/7_final.def $(LAYOUT_DIR)/7_final.v)

# GDS streamed from the final DEF with the kit's cell and macro layouts
gds_command = $(PYTHON_EXE) flow/gds.py
gds: trunk-repair
	$(call stage,gds,flow/gds.py $(LAYOUT_DIR)/7_final.def $(KIT_FILES),gds_command,$(LAYOUT_DIR)/7_final.gds)

# hand-off views: GDS, LEF, netlists, SDC, and Liberty and SPEF for each corner
VIEW_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
VIEW_FILES := $(addprefix $(VIEWS_DIR)/$(TOP),.gds .lef .v _power.v _func.sdc _shift.sdc) \
	$(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(TOP)_$(corner).lib $(VIEWS_DIR)/$(TOP)_$(corner).spef)
views_inputs = flow/views.tcl flow/grade.tcl constraints/$(TOP)_func.sdc constraints/$(TOP)_shift.sdc /opt/signoff/sdc.tcl \
	$(LAYOUT_DIR)/7_final.odb $(LAYOUT_DIR)/7_final.gds $(KIT_FILES)
views_command = mkdir -p $(VIEWS_DIR) && for corner in $(VIEW_CORNERS); do \
	VIEW_CORNER=$$corner VIEWS_DIR=$(VIEWS_DIR) $(call router_command,flow/views.tcl,$(VIEWS_DIR)/views_$$corner.log) || exit 1; \
	done && cp $(LAYOUT_DIR)/7_final.gds $(VIEWS_DIR)/$(TOP).gds
views: gds
	$(call stage,views,$(views_inputs),views_command,$(VIEW_FILES))

# Every view must be there, each Liberty view with its own corner's delays,
# and the abstract must match the Floorplan document's pin table.
check_views_command = $(PYTHON_EXE) scripts/check_views.py $(1) > $(2); status=$$?; grep 'check_views:' $(2); \
	tclsh scripts/check_abstract.tcl $(1)/$(TOP).lef doc/floorplan.rst >> $(2) || status=1; grep 'check_abstract:' $(2); exit $$status
check-views: views
	@$(call check_views_command,$(VIEWS_DIR),$(BUILD)/check_views.log)

# The fast view replaced by the slow one must fail, and so must an abstract
# with a pin on the wrong edge.
check-views-case: views
	@rm -rf $(BUILD)/views_case && mkdir -p $(BUILD)/views_case
	@for view in $(VIEW_FILES); do ln -s $$(realpath $$view) $(BUILD)/views_case/; done
	@cp --remove-destination $(VIEWS_DIR)/$(TOP)_ss_100C_1v60.lib $(BUILD)/views_case/$(TOP)_ff_n40C_1v95.lib
	@cp --remove-destination tests/cases/abstract_pin_edge.lef $(BUILD)/views_case/$(TOP).lef
	@if ( $(call check_views_command,$(BUILD)/views_case,$(BUILD)/check_views_case.log) ) > /dev/null; then \
		echo "check-views-case: the check passed a slow view in place of the fast one"; exit 1; \
	fi
	@grep -q 'FAIL corner order: ff_n40C_1v95 .* tt_025C_1v80 .* ss_100C_1v60' $(BUILD)/check_views_case.log \
		&& grep -q 'FAIL pins: in_valid on east met3, west met3 wanted' $(BUILD)/check_views_case.log \
		|| { echo "check-views-case: the check failed without naming the views"; exit 1; }
	@echo "check-views-case: the slow view in place of the fast one and the misplaced pin are caught"

# pin table of the Integration notes, from the abstract
pin-table: views
	tclsh scripts/pin_table.tcl $(VIEWS_DIR)/$(TOP).lef signal > doc/integration_pins.rst
	tclsh scripts/pin_table.tcl $(VIEWS_DIR)/$(TOP).lef supply > doc/integration_supply.rst

# transitions at the slow corner on extracted wires, by class
# $(call transition_command,design,constraints,report,log)
transition_command = TRANSITION_DESIGN=$(1) TRANSITION_SDC=$(2) TRANSITION_REPORT=$(3) TRANSITION_CONFIG=signoff/$(TOP)_common.toml \
	$(call router_script,scripts/transition_report.tcl,$(4))
transition-report: trunk-repair
	@$(call transition_command,$(LAYOUT_DIR)/7_final.odb,constraints/$(TOP)_func.sdc,$(BUILD)/transition_report.rpt,$(BUILD)/transition_report.log); \
	status=$$?; grep 'transition_report:' $(BUILD)/transition_report.log; exit $$status

# A clock port driven with a 1 ns edge must fail the trunk class, and a
# design without SRAMs the SRAM class.
transition-report-case: kit
	@if ( $(call transition_command,tests/cases/transition_slow_clock.def,tests/cases/transition_slow_clock.sdc,$(BUILD)/transition_case.rpt,$(BUILD)/transition_case.log) ) > /dev/null; then \
		echo "transition-report-case: the report passed a clock edge of 1 ns"; exit 1; \
	fi
	@grep -q 'FAIL clock nets above the leaf buffers: worst 1.0[0-9]* ns at clock_root/A' $(BUILD)/transition_case.log \
		&& grep -q 'FAIL listed SRAM pins: no pins' $(BUILD)/transition_case.log \
		|| { echo "transition-report-case: the report failed without naming clock_root/A"; exit 1; }
	@echo "transition-report-case: the slow clock edge and the missing SRAM class are caught"

# clock trunk and signal layers on the routed database
# Each check must also fail on its small bad case, naming the bad net.
check_trunk_command = TRUNK_DESIGN=$(1) $(call router_script,scripts/check_clock_trunk.tcl,$(2))
check-trunk: trunk-repair
	@TRUNK_REPORT=$(BUILD)/check_trunk.rpt $(call check_trunk_command,$(LAYOUT_DIR)/7_final.odb,$(BUILD)/check_trunk.log); \
	status=$$?; grep 'check_clock_trunk:' $(BUILD)/check_trunk.log; exit $$status
check-trunk-case: kit
	@if ( $(call check_trunk_command,tests/cases/clock_trunk_met3.def,$(BUILD)/check_trunk_case.log) ) > /dev/null; then \
		echo "check-trunk-case: the check passed a trunk on met3"; exit 1; \
	fi
	@grep -q 'FAIL clock_feed: met3 wire outside pin access' $(BUILD)/check_trunk_case.log \
		&& grep -q 'FAIL clock_feed: met4 wire under twice the width' $(BUILD)/check_trunk_case.log \
		|| { echo "check-trunk-case: the check failed without naming clock_feed"; exit 1; }
	@echo "check-trunk-case: the met3 and the narrow trunk wire are caught"

check_layers_command = LAYERS_DESIGN=$(1) $(call router_script,scripts/check_signal_layers.tcl,$(2))
check-layers: trunk-repair
	@$(call check_layers_command,$(LAYOUT_DIR)/7_final.odb,$(BUILD)/check_layers.log); \
	status=$$?; grep 'check_signal_layers:' $(BUILD)/check_layers.log; exit $$status
check-layers-case: kit
	@if ( $(call check_layers_command,tests/cases/signal_met5.def,$(BUILD)/check_layers_case.log) ) > /dev/null; then \
		echo "check-layers-case: the check passed a signal on met5"; exit 1; \
	fi
	@grep -q 'FAIL data_out: layer met5' $(BUILD)/check_layers_case.log \
		|| { echo "check-layers-case: the check failed without naming data_out"; exit 1; }
	@echo "check-layers-case: the signal on met5 is caught"

# clock latency, skew and core utilization on the final database, one
# session a corner, and every corner, clock and section must be there
CLOCK_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
CLOCK_REPORT_DIR ?= $(BUILD)/clock_report
CLOCK_REPORT_DESIGN ?= $(LAYOUT_DIR)/7_final.odb
clock_report_sections = "$(1) chip_clk registers:" "$(1) chip_clk sram:" "$(1) hclk registers:" "$(1) utilization:"
# $(call clock_report_command,design,folder)
clock_report_command = mkdir -p $(2) && for corner in $(CLOCK_CORNERS); do \
	rm -f $(2)/$$corner.txt; \
	CLOCK_REPORT_CORNER=$$corner CLOCK_REPORT_DESIGN=$(1) CLOCK_REPORT_FILE=$(2)/$$corner.txt \
		$(call router_command,scripts/clock_report.tcl,$(2)/$$corner.log) || exit 1; \
	for section in $(call clock_report_sections,$$corner); do \
		grep -q "^$$section" $(2)/$$corner.txt || { echo "clock-report: no line \"$$section\""; exit 1; }; \
	done; \
	done; cat $(addprefix $(2)/,$(addsuffix .txt,$(CLOCK_CORNERS)))
clock-report: trunk-repair
	@$(call clock_report_command,$(CLOCK_REPORT_DESIGN),$(CLOCK_REPORT_DIR))

# The same report on a database whose hclk root buffer drives nothing must
# fail, and must name hclk.
clock-report-case: trunk-repair
	@mkdir -p $(CLOCK_REPORT_DIR)/case
	@CLOCK_CUT_DESIGN=$(CLOCK_REPORT_DESIGN) CLOCK_CUT_OUTPUT=$(CLOCK_REPORT_DIR)/case/hclk_cut.odb \
		$(call router_command,tests/cases/clock_report_cut.tcl,$(CLOCK_REPORT_DIR)/case/cut.log)
	@if ( $(call clock_report_command,$(CLOCK_REPORT_DIR)/case/hclk_cut.odb,$(CLOCK_REPORT_DIR)/case) ) > /dev/null; then \
		echo "clock-report-case: the report passed a design with hclk cut"; exit 1; \
	fi
	@grep -q 'hclk reaches no register' $(CLOCK_REPORT_DIR)/case/ss_100C_1v60.log \
		|| { echo "clock-report-case: the report failed without naming hclk"; exit 1; }
	@echo "clock-report-case: the cut hclk is caught"

# hold buffers of the final database by the kind of path that they delay
hold-classes: trunk-repair
	@HOLD_DESIGN=$(LAYOUT_DIR)/7_final.odb $(call router_command,scripts/hold_classes.tcl,$(BUILD)/hold_classes.log); \
	status=$$?; grep '^hold ' $(BUILD)/hold_classes.log; exit $$status

# power of the whole sign-off run by group, and the clock network by level
# (Floorplan document, Power budget); the case stops mid-row and must fail
power-groups: hold-classes
	python3 scripts/power_groups.py $(BUILD)/signoff/whole $(LAYOUT_DIR)/7_final.v --limits signoff/$(TOP).limits.toml \
		--hold-log $(BUILD)/hold_classes.log --clock > $(BUILD)/power_groups.txt; \
	status=$$?; cat $(BUILD)/power_groups.txt; exit $$status

# the targets of releases 2.0 to 3.0 against this build's reports; a miss passes
# only where signoff/pending lists it, and a report without the hclk line
# must fail
release-targets:
	python3 scripts/release_targets.py --clock-report $(CLOCK_REPORT_DIR)/ss_100C_1v60.txt --hold-log $(BUILD)/hold_classes.log \
		--transition-report $(BUILD)/transition_report.rpt --signoff-report $(BUILD)/signoff/whole/report.json \
		--pins doc/integration_pins.rst doc/integration_supply.rst \
		--abstract $(VIEWS_DIR)/$(TOP).lef --assignment constraints/$(TOP)_pins.tsv

release-targets-case:
	@if python3 scripts/release_targets.py --clock-report tests/cases/release_targets/clock.txt \
		--hold-log tests/cases/release_targets/hold.log --transition-report tests/cases/release_targets/transition.rpt \
		--signoff-report tests/cases/release_targets/report.json --pins doc/integration_pins.rst \
		--abstract tests/cases/abstract_pin_edge.lef --assignment constraints/$(TOP)_pins.tsv --pending /dev/null \
		> $(BUILD)/release_targets_case.log; then \
		echo "release-targets-case: a report without hclk passed"; exit 1; fi
	@grep -q 'no line matching .*hclk registers' $(BUILD)/release_targets_case.log || { cat $(BUILD)/release_targets_case.log; exit 1; }
	@echo "release-targets-case: the report without hclk fails"
	@if python3 scripts/release_targets.py --clock-report tests/cases/release_targets/clock_hclk.txt \
		--hold-log tests/cases/release_targets/hold.log --transition-report tests/cases/release_targets/transition.rpt \
		--signoff-report tests/cases/release_targets/report.json --pins doc/integration_pins.rst \
		--abstract $(VIEWS_DIR)/$(TOP).lef --assignment tests/cases/release_targets/moved_pin.tsv --pending /dev/null \
		> $(BUILD)/release_targets_case_pin.log; then \
		echo "release-targets-case: a pin 2 um off its assignment passed"; exit 1; fi
	@grep -q 'release_targets: pin in_valid at' $(BUILD)/release_targets_case_pin.log \
		&& grep -q 'MISS .*pin tables equal' $(BUILD)/release_targets_case_pin.log \
		|| { echo "release-targets-case: the moved pin was not named"; cat $(BUILD)/release_targets_case_pin.log; exit 1; }
	@echo "release-targets-case: the pin off its assignment fails"

power-groups-case:
	@if python3 scripts/power_groups.py tests/cases/power_groups tests/cases/power_groups/case.v > $(BUILD)/power_groups_case.log 2>&1; then \
		echo "power-groups-case: a cut table passed"; exit 1; fi
	@grep -q 'instances.tsv:7:' $(BUILD)/power_groups_case.log || { echo "power-groups-case: the cut row was not named"; cat $(BUILD)/power_groups_case.log; exit 1; }
	@echo "power-groups-case: the cut table fails at line 7"

# register power by group on the sign-off workload, with each group's clock
# pin and leaf buffer share (Floorplan document, Power budget)
register-power:
	python3 scripts/register_power.py $(BUILD)/signoff/whole $(BUILD)/signoff/whole/layout/final.v $(SYNTH_DIR)/registers.tsv \
		> $(BUILD)/register_power.txt; status=$$?; tail -n 3 $(BUILD)/register_power.txt; exit $$status

register-power-case:
	@rm -rf $(BUILD)/register_power_case && cp -r tests/cases/register_power $(BUILD)/register_power_case
	@sed -i '6s/ 0.5}$$//' $(BUILD)/register_power_case/activity/activity.tcl
	@if python3 scripts/register_power.py $(BUILD)/register_power_case tests/cases/register_power/case.v \
		tests/cases/register_power/registers.tsv > $(BUILD)/register_power_case.log 2>&1; then \
		echo "register-power-case: a cut activity line passed"; exit 1; fi
	@grep -q 'activity.tcl:6: cannot read the line' $(BUILD)/register_power_case.log \
		|| { echo "register-power-case: the cut line was not named"; cat $(BUILD)/register_power_case.log; exit 1; }
	@echo "register-power-case: the cut activity line fails at line 6"

# the enable duty of every clock gate on the workload run, and the saving of
# the gates that a base release lacks, from that release's sign-off run
# (POWER_BASE: its build folder, POWER_BASE_RUN: its run folder in it)
gate-duty:
	THREADS=$(THREADS) BUILD=$(BUILD) tests/power/run.sh $(BUILD)/gate_duty.txt

POWER_BASE ?=
POWER_BASE_RUN ?= eco/signoff/whole
register-budget: gate-duty
	@test -n "$(POWER_BASE)" || { echo "register-budget: POWER_BASE names no build folder"; exit 1; }
	python3 scripts/register_power.py $(POWER_BASE)/$(POWER_BASE_RUN) $(POWER_BASE)/$(POWER_BASE_RUN)/layout/final.v \
		$(POWER_BASE)/synth/registers.tsv --gated $(SYNTH_DIR)/registers.tsv --duty $(BUILD)/gate_duty.txt \
		> $(BUILD)/register_budget.txt; status=$$?; tail -n 2 $(BUILD)/register_budget.txt; exit $$status

# a metal-only change of spare cells on a copy of the final database, which
# fails if any cell is added, moved, turned or resized, or if the routing,
# the antennas or the scan chains are left faulty
METAL_ECO_DIR := $(BUILD)/metal_eco
metal-eco-trial: trunk-repair
	@mkdir -p $(METAL_ECO_DIR) && cp $(LAYOUT_DIR)/7_final.odb $(METAL_ECO_DIR)/start.odb
	@METAL_ECO_START=$(METAL_ECO_DIR)/start.odb LAYOUT_DIR=$(METAL_ECO_DIR) \
		$(call router_command,flow/metal_eco_trial.tcl,$(METAL_ECO_DIR)/trial.log)
	@grep -E '^(metal eco|8_metal_eco)' $(METAL_ECO_DIR)/trial.log

# testbench runs kept out of CI: the other lane counts, and REP_MISSED driven
# to saturation, which takes about 34 million chip_clk cycles
lanes:
	THREADS=$(THREADS) BUILD=$(BUILD) tests/lanes/run.sh

bench-long:
	THREADS=$(THREADS) BUILD=$(BUILD) tests/bench/run.sh "+test=missed_count +watchdog_us=500000"

# the stepped reset and handshake runs, the bus run and commit_timing at hclk
# periods whose phase against chip_clk repeats only after hundreds of edges,
# and commit_timing also at the nominal hclk
ratios:
	THREADS=$(THREADS) BUILD=$(BUILD) tests/ratios/run.sh

# picture of the routed layout, as doc/layout.png shows it
layout-image: trunk-repair
	@QT_QPA_PLATFORM=offscreen KIT_DIR=$(KIT_DIR) LAYOUT_DEF=$(LAYOUT_DIR)/7_final.def IMAGE=$(BUILD)/layout.png \
		openroad -no_init -exit scripts/layout_image.tcl > $(BUILD)/layout_image.log 2>&1 \
		|| { tail -n 20 $(BUILD)/layout_image.log; exit 1; }
	@test -s $(BUILD)/layout.png && echo "layout-image: $(BUILD)/layout.png"

# the whole sign-off of the routed design, with the project's own checks
# Every check runs even when one before it fails, and the target fails if any
# did. The lane, long bench and clock ratio runs go beside the sign-off command.
# the layout keeps THREADS, so that it repeats, while the sign-off command may take more
SIGNOFF_JOBS ?= $(THREADS)
SIGNOFF_CHECKS := check-trunk check-layers check-grade check-constant-registers scan-sim scan-sim-final xprop check-views
SIGNOFF_REPORTS := transition-report clock-report hold-classes power-groups power-groups-case register-power register-power-case gate-duty pin-table layout-image release-targets release-targets-case
signoff: gds views
	@status=0; \
	( $(MAKE) --no-print-directory -k lanes bench-long ratios > $(BUILD)/long_runs.log 2>&1 ) & long=$$!; \
	for target in $(SIGNOFF_CHECKS); do \
		$(MAKE) --no-print-directory $$target || { echo "signoff: $$target failed"; status=1; }; \
	done; \
	signoff run $(SIGNOFF_CONFIG) -D build=$(BUILD) --out $(BUILD)/signoff/whole -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || status=1; \
	for target in $(SIGNOFF_REPORTS); do \
		$(MAKE) --no-print-directory $$target || { echo "signoff: $$target failed"; status=1; }; \
	done; \
	wait $$long || { echo "signoff: lanes, bench-long or ratios failed"; status=1; }; \
	tail -n 60 $(BUILD)/long_runs.log; \
	exit $$status

clean:
	rm -rf $(SYNTH_DIR) $(LAYOUT_DIR) $(VIEWS_DIR) $(BUILD)/views_case $(SCAN_DIR) $(EQUIVALENCE_DIR) $(STAMPS) $(BUILD)/signoff/bench $(BUILD)/signoff/early
