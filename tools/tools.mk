SYNTHESIS ?= gatesyn
ROUTER ?= laypnr
SIMULATOR ?= poppy
EQUIVALENCE ?= eqcheck

# synthesis
synthesis_command = $(SYNTHESIS) tools/synth.tcl $(SYNTH_DIR) $(KIT_DIR) $(THREADS) > $(SYNTH_DIR)/synth.log 2>&1 \
	|| { tail -n 30 $(SYNTH_DIR)/synth.log; exit 1; }; \
	grep -E '^(cells|registers|area|worst slack|total negative slack)' $(SYNTH_DIR)/results.txt

# router, one Tcl script a session: $(call router_script,script,log)
router_script = $(ROUTER) -exit -no_splash -threads $(THREADS) -log $(2) $(1) > /dev/null 2>&1
router_command = $(router_script) || { tail -n 30 $(2); exit 1; }

# simulator on a netlist, with the kit's cell models
CELL_MODELS = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog/primitives.v \
	$(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v
# $(call scan_sim_command,folder of chains.svh,log)
scan_sim_command = $(SIMULATOR) sim --top scan_shift_tb -nospecify -DFUNCTIONAL -DUNIT_DELAY= \
	+incdir+$(1) $(CELL_MODELS) tests/scan/sram_models.sv $(PLACED_NETLIST) tests/scan/scan_shift_tb.sv \
	> $(2) 2>&1; status=$$?; grep -E '^chain |passed|failed' $(2); exit $$status

# equivalence of the placed netlist with scan against the RTL
# The checker refuses inputs behind a symbolic link or in its own folder, so
# it runs in the real folder with copies of its inputs one level below. The
# scan outputs are taken off both sides, and scan_en is held at 0.
EQUIVALENCE_LIBS = $(KIT_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib \
	$(KIT_DIR)/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib \
	$(KIT_DIR)/sky130_sram_1kbyte_1rw1r_8x1024_8_TT_1p8V_25C.lib
EQUIVALENCE_BUDGET_S ?= 1800
equivalence_command = rm -rf $(EQUIVALENCE_DIR) && mkdir -p $(EQUIVALENCE_DIR)/in \
	&& $(SYNTHESIS) ref --top $(TOP) $(addprefix --lib ,$(EQUIVALENCE_LIBS)) $(addprefix -I ,$(RTL_INCLUDES)) \
		--remove-port scan_out --findings $(EQUIVALENCE_DIR)/in/ref.findings -o $(EQUIVALENCE_DIR)/in/ref.v $(RTL_FILES) \
		> $(EQUIVALENCE_DIR)/ref.log 2>&1 \
	&& tclsh tools/equivalence/drop_ports.tcl $(PLACED_NETLIST) $(EQUIVALENCE_DIR)/in/net.v scan_out \
	&& cp $(EQUIVALENCE_LIBS) $(EQUIVALENCE_DIR)/in/ \
	&& cp -r $(SYNTH_DIR)/stages $(EQUIVALENCE_DIR)/in/stages \
	&& sed -e 's/@THREADS@/$(THREADS)/' -e 's/@BUDGET@/$(EQUIVALENCE_BUDGET_S)/' tools/equivalence/job.yaml > $(EQUIVALENCE_DIR)/job.yaml \
	&& cd $$(realpath $(EQUIVALENCE_DIR)) \
	&& { $(EQUIVALENCE) --config job.yaml > run.log 2>&1; status=$$?; grep -h 'Verdict' run.log; exit $$status; }

# four-state simulation of the RTL from reset: $(call xprop_command,plusargs,log)
xprop_command = $(SIMULATOR) sim --top xprop_tb -DFUNCTIONAL -DUNIT_DELAY= -nospecify $(CELL_MODELS) \
	$(XPROP_DIR)/sky130_sram_2kbyte_1rw1r_32x512_8.v $(XPROP_DIR)/sky130_sram_1kbyte_1rw1r_8x1024_8.v \
	$(RTL_FILES) tests/xprop/xprop_tb.sv $(1) > $(2) 2>&1; status=$$?; grep -h 'XPROP' $(2); exit $$status

# router settings of its own for the layout's scripts
# flow/route.tcl sources this hook, which gives the clock trunk its own
# layer range, since the router's detailed routing otherwise leaves the
# trunk's guides for met3.
export ROUTE_HOOK := tools/route_layers.tcl
