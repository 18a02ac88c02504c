# hand-off views
# Every view is written from the routed database and read back once by the kind of tool
# that takes it, and a view that cannot be read fails the target.
HANDOFF_DIR ?= build/handoff
HANDOFF_WORK = $(HANDOFF_DIR)/work
VIEW_CORNERS := ss tt ff
PORT_TABLE := doc/interface.rst
STA ?= sta
# Every view is named after the level, the top module of its netlist. The
# level's floorplan description gives its lane count, and two banks per lane
# give the macro count that the GDS must hold.
VIEW_NAME = $(LEVEL)
LEVEL_MACROS = $(shell echo 'source flow/levels/$(LEVEL).tcl; puts [expr {2 * $$lanes}]' | tclsh)

VIEW_INPUTS = $(FLOW_DIR)/5_final.odb $(FLOW_DIR)/5_final.def $(FLOW_DIR)/5_final.gds $(FLOW_DIR)/5_final.v \
	flow/setup.tcl flow/levels/$(LEVEL).tcl flow/views.tcl $(sort $(wildcard scripts/views_*.tcl scripts/readback_*)) scripts/merge_gds.py scripts/spares.py \
	scripts/grade.tcl $(CONSTRAINTS) build/grade/grade.sdc build/grade/clock_ndr.tcl build/views/* $(PORT_TABLE) make/handoff.mk

# $(call logged,NAME,COMMAND) keeps the command's output in the work folder and shows
# its result lines, or its last lines when it fails.
logged = { $(2) > $(HANDOFF_WORK)/$(1).log 2>&1 && { grep -hE '^(readback|views_|fail)|READBACK' $(HANDOFF_WORK)/$(1).log || true; }; } \
	|| { tail -30 $(HANDOFF_WORK)/$(1).log; echo "views: $(1) FAILED"; exit 1; }

define write_views
	rm -rf $(HANDOFF_DIR) && mkdir -p $(HANDOFF_WORK) $(HANDOFF_DIR)/sdc $(HANDOFF_DIR)/grade
	$(call logged,views_spares,python3 scripts/spares.py $(FLOW_DIR)/5_final.def --no-bound --list $(HANDOFF_DIR)/$(VIEW_NAME)_spares.csv)
	$(call logged,views_sdc,tclsh scripts/views_sdc.tcl $(HANDOFF_WORK)/sdc $(VIEW_NAME))
	for corner in $(VIEW_CORNERS); do \
	  $(call logged,views_$$corner,CORNER=$$corner FLOW_DIR=$(FLOW_DIR) HANDOFF_DIR=$(HANDOFF_DIR) $(call pnr_stage,flow/views.tcl)); \
	  $(call logged,views_liberty_$$corner,tclsh scripts/views_liberty.tcl $(HANDOFF_WORK)/$(VIEW_NAME)_$$corner.model.lib build/grade/grade.sdc $(HANDOFF_DIR)/$(VIEW_NAME)_$$corner.lib); \
	done
	$(call logged,views_lef,tclsh scripts/views_lef.tcl $(HANDOFF_WORK)/$(VIEW_NAME).abstract.lef $(PORT_TABLE) $(HANDOFF_DIR)/$(VIEW_NAME).lef)
	cp $(FLOW_DIR)/5_final.gds $(HANDOFF_DIR)/$(VIEW_NAME).gds
	cp $(FLOW_DIR)/5_final.v $(HANDOFF_DIR)/$(VIEW_NAME).v
	$(call logged,views_sdc_handoff,tclsh scripts/views_sdc.tcl -keep_drivers $(HANDOFF_DIR)/sdc $(VIEW_NAME))
	cp scripts/grade.tcl build/grade/grade.sdc build/grade/clock_ndr.tcl $(HANDOFF_DIR)/grade/
endef

# The four netlist sessions take one thread each and run side by side.
define read_views
	$(call logged,readback_gds,klayout -zz -r scripts/readback_gds.py -rd gds_file=$(HANDOFF_DIR)/$(VIEW_NAME).gds -rd def_file=$(FLOW_DIR)/5_final.def \
	  -rd top_name=$(VIEW_NAME) -rd macro_count=$(LEVEL_MACROS))
	$(call logged,readback_lef,LEF=$(HANDOFF_DIR)/$(VIEW_NAME).lef FLOW_DIR=$(FLOW_DIR) PORT_TABLE=$(PORT_TABLE) $(call pnr_stage,scripts/readback_lef.tcl))
	$(call logged,readback_spares,SPARE_LIST=$(HANDOFF_DIR)/$(VIEW_NAME)_spares.csv FLOW_DIR=$(FLOW_DIR) $(call pnr_stage,scripts/readback_spares.tcl))
	for corner in $(VIEW_CORNERS); do \
	  $(call logged,readback_liberty_$$corner,LIBERTY=$(HANDOFF_DIR)/$(VIEW_NAME)_$$corner.lib CORNER=$$corner WORK_DIR=$(HANDOFF_WORK) PORT_TABLE=$(PORT_TABLE) $(STA) -no_splash -exit scripts/readback_liberty.tcl); \
	done
	runs=""; for run in ss:func tt:func ff:func ss:shift; do \
	  corner=$${run%:*}; mode=$${run#*:}; \
	  ( $(call logged,readback_netlist_$${corner}_$$mode,CORNER=$$corner MODE=$$mode HANDOFF_DIR=$(HANDOFF_DIR) $(STA) -no_splash -threads 1 -exit scripts/readback_netlist.tcl) ) & runs="$$runs $$!"; \
	done; status=0; for run in $$runs; do wait $$run || status=1; done; exit $$status
endef

.PHONY: views views-build views-readback grade-faults

# The views are rebuilt when the sha256 of their inputs' contents changes.
views: final
	@hash=$$(sha256sum $(VIEW_INPUTS) | sha256sum | cut -d' ' -f1); \
	if [ -f $(HANDOFF_DIR)/$(VIEW_NAME).lef ] && [ "$$(cat $(HANDOFF_WORK)/views.sha256 2>/dev/null)" = "$$hash" ]; then \
	  echo "views: inputs unchanged"; \
	else \
	  start=$$(date +%s); \
	  $(MAKE) --no-print-directory views-build && echo $$hash > $(HANDOFF_WORK)/views.sha256 || exit 1; \
	  echo "views: done in $$(( $$(date +%s) - start )) s"; \
	fi

views-build:
	$(write_views)
	$(read_views)

views-readback:
	$(read_views)

# grade set-up on bad kit files
# Each case of tests/cases/grade_* takes the place of one kit file in a kit folder of links,
# and the grade script must stop on it with its own message and before it writes grade.sdc.
# A first run on the unchanged links must pass.
GRADE_FAULTS_DIR ?= build/grade_faults
GRADE_SCRIPT ?= scripts/grade.tcl
GRADE_KIT_FILES := sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib \
	sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef sky130_sram_macros/lib/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib
GRADE_FAULTS := \
	grade_no_slew_limit.lib:sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib \
	grade_tight_slew_limit.lib:sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib \
	grade_tight_fanout_limit.lib:sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib \
	grade_ps_units.lib:sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib \
	grade_no_macro_hold.lib:sky130_sram_macros/lib/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib \
	grade_no_met5.tlef:sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef

grade-faults:
	@status=0; \
	for entry in unchanged $(GRADE_FAULTS); do \
	  name=$${entry%%:*}; target=$${entry#*:}; folder=$(GRADE_FAULTS_DIR)/$${name%.*}; \
	  rm -rf $$folder; \
	  for file in $(GRADE_KIT_FILES); do \
	    mkdir -p $$folder/pdk/sky130A/libs.ref/$$(dirname $$file); \
	    ln -s $(PDK_ROOT)/sky130A/libs.ref/$$file $$folder/pdk/sky130A/libs.ref/$$file; \
	  done; \
	  if [ $$name != unchanged ]; then ln -sfn $(CURDIR)/tests/cases/$$name $$folder/pdk/sky130A/libs.ref/$$target; fi; \
	  PDK_ROOT=$$folder/pdk tclsh $(GRADE_SCRIPT) $$folder/out > $$folder/grade.log 2>&1; code=$$?; \
	  message=$$(grep -m1 '^grade:' $$folder/grade.log); \
	  if [ $$name = unchanged ]; then \
	    if [ $$code -ne 0 ]; then echo "grade-faults: the unchanged kit fails: $$message"; exit 1; fi; \
	  elif [ $$code -eq 1 ] && [ -n "$$message" ] && [ ! -e $$folder/out/grade.sdc ]; then \
	    echo "grade-faults: $$name rejected ($$message)"; \
	  elif [ $$code -eq 0 ]; then \
	    echo "grade-faults: $$name ACCEPTED ($$message)"; status=1; \
	  else \
	    echo "grade-faults: $$name stopped with exit code $$code but not by a check of the script: $$(tail -1 $$folder/grade.log)"; status=1; \
	  fi; \
	done; \
	if [ $$status -ne 0 ]; then echo "GRADE FAULTS FAIL"; else echo "GRADE FAULTS PASS"; fi; exit $$status
