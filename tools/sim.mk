# scan shift and four-state simulation
# Included by the root Makefile after tools/tools.mk. Both runs are four-state, from an unknown start.

SIM ?= poppy
SIM_THREADS ?= 4
SIM_SEED ?= 1
CHECK_NETLIST ?= build/flow/5_final.v
CHECK_DIR ?= build/checks

kit_verilog := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
cell_models := $(kit_verilog)/primitives.v $(kit_verilog)/sky130_fd_sc_hd.v
sram_model := model/sky130_sram_1kbyte_1rw1r_32x256_8.v

# the level comes from its design file, and its testbench file from the level's top
SIM_DESIGN ?= $(or $(DESIGN_JSON),design.json)
rtl_files = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(SIM_DESIGN)"))["files"]))')
level_top = $(shell python3 -c 'import json; print(json.load(open("$(SIM_DESIGN)"))["top"])')
level_file = tb/levels/$(level_top).sv

# Flops get one time unit of clock-to-output and gates none, so that the buffered clock
# tree of a netlist settles before any flop output moves.
gate_sim = $(SIM) sim --threads $(SIM_THREADS) -DFUNCTIONAL -DUNIT_DELAY=\#1 -nospecify

.PHONY: scan-shift four-state four-state-netlist

# The include resolves from the working folder first, so the run starts in the folder
# of the generated scan_chains.svh and every other path is absolute.
scan-shift:
	mkdir -p $(CHECK_DIR)/scan_shift
	tclsh scripts/scan_shift.tcl $(CHECK_NETLIST) $(CHECK_DIR)/scan_shift/scan_chains.svh
	cd $(CHECK_DIR)/scan_shift && for level in inactive active; do \
	  $(gate_sim) --top scan_shift_tb +incdir+. $(abspath $(cell_models) $(sram_model) $(CHECK_NETLIST) $(level_file)) \
	    $(CURDIR)/tb/scan_shift_tb.sv +reset=$$level > $$level.log 2>&1; \
	  status=$$?; grep -v warning $$level.log | tail -3; \
	  [ $$status -eq 0 ] && grep -q "^SCAN SHIFT PASS" $$level.log || exit 1; \
	done

four-state:
	mkdir -p $(CHECK_DIR)/four_state
	$(SIM) sim --threads $(SIM_THREADS) -DFUNCTIONAL -DUNIT_DELAY=\#1 --top four_state_tb --seed $(SIM_SEED) \
	  $(addprefix -v ,$(cell_models)) $(rtl_files) $(sram_model) $(level_file) tb/four_state_tb.sv \
	  > $(CHECK_DIR)/four_state/rtl.log 2>&1; \
	status=$$?; grep -v warning $(CHECK_DIR)/four_state/rtl.log | tail -6; \
	[ $$status -eq 0 ] && grep -q "^FOUR STATE PASS" $(CHECK_DIR)/four_state/rtl.log

four-state-netlist:
	mkdir -p $(CHECK_DIR)/four_state
	$(gate_sim) --top four_state_tb --seed $(SIM_SEED) $(cell_models) $(sram_model) $(CHECK_NETLIST) $(level_file) tb/four_state_tb.sv \
	  > $(CHECK_DIR)/four_state/netlist.log 2>&1; \
	status=$$?; grep -v warning $(CHECK_DIR)/four_state/netlist.log | tail -6; \
	[ $$status -eq 0 ] && grep -q "^FOUR STATE PASS" $(CHECK_DIR)/four_state/netlist.log
