include tools/tools.mk
include tools/sim.mk tools/equiv.mk
include make/handoff.mk

FLOW_DIR := build/flow
REPORT_DIR := $(FLOW_DIR)/reports
RTL := rtl/hulun_pkg.sv $(filter-out rtl/hulun_pkg.sv,$(sort $(wildcard rtl/*.sv)))
CONSTRAINTS := $(sort $(wildcard constraints/*.sdc))
FUNC_SDC := constraints/hulun_iboc_func.sdc
SIGNOFF_CONFIG := signoff/hulun_iboc.toml

# layout scripts read their thread count from THREADS
export THREADS := $(PNR_THREADS)

# stage runner
# $(call stage,NAME,INPUTS,OUTPUT,COMMAND) runs COMMAND when the sha256 of the
# inputs' contents differs from the one kept after its last good run, or when
# OUTPUT is missing. The log goes to build/flow/NAME.log.
define stage
	@mkdir -p $(FLOW_DIR)
	@for input in $(2); do [ -f $$input ] || { echo "$(1): missing input $$input"; exit 1; }; done
	@hash=$$(sha256sum $(2) | sha256sum | cut -d' ' -f1); \
	if [ -f $(3) ] && [ "$$(cat $(FLOW_DIR)/$(1).sha256 2>/dev/null)" = "$$hash" ]; then \
	  echo "$(1): inputs unchanged"; \
	else \
	  rm -f $(FLOW_DIR)/$(1).sha256; \
	  echo "$(1): running, log in $(FLOW_DIR)/$(1).log"; \
	  start=$$(date +%s); \
	  if ! ( $(4) ) > $(FLOW_DIR)/$(1).log 2>&1; then tail -40 $(FLOW_DIR)/$(1).log; echo "$(1): FAILED"; exit 1; fi; \
	  echo $$hash > $(FLOW_DIR)/$(1).sha256; \
	  echo "$(1): done in $$(( $$(date +%s) - start )) s"; \
	fi
endef

.PHONY: all grade sram-views synth floorplan place cts route final picture \
	check-floorplan check-floorplan-faults clock-report signoff-early signoff ci \
	fresh-hold check-route checks gate-copy-faults doc-picture

all: final picture views check-floorplan clock-report

# grade set-up and sram views
grade:
	$(call stage,grade,scripts/grade.tcl,build/grade/grade.sdc,tclsh scripts/grade.tcl build/grade)

sram-views:
	$(call stage,sram_views,scripts/prepare_views.tcl,build/views/sky130_sram_1kbyte_1rw1r_32x256_8.lef,tclsh scripts/prepare_views.tcl build/views)

# synthesis
synth: grade sram-views
	$(call stage,synth,$(RTL) $(CONSTRAINTS) $(SYNTH_SCRIPTS) build/grade/* build/views/*,build/synth/hulun_iboc.v,$(call synth_netlist,build/synth,$(FUNC_SDC),$(RTL)))

# layout
floorplan: synth
	$(call stage,floorplan,build/synth/hulun_iboc.v flow/setup.tcl flow/floorplan.tcl flow/scan_swap.tcl flow/pdn.tcl flow/pins.tcl $(CONSTRAINTS) build/grade/* build/views/*,$(FLOW_DIR)/1_floorplan.odb,$(call pnr_stage,flow/floorplan.tcl))

place: floorplan
	$(call stage,place,$(FLOW_DIR)/1_floorplan.odb flow/setup.tcl flow/place.tcl flow/scan_stitch.tcl flow/pins.tcl $(CONSTRAINTS) build/grade/grade.sdc,$(FLOW_DIR)/2_place.def,$(call pnr_stage,flow/place.tcl))

cts: place
	$(call stage,cts,$(FLOW_DIR)/2_place.odb flow/setup.tcl flow/cts.tcl $(CONSTRAINTS) build/grade/grade.sdc,$(FLOW_DIR)/3_cts.odb,$(call pnr_stage,flow/cts.tcl))

route: cts
	$(call stage,route,$(FLOW_DIR)/3_cts.odb flow/setup.tcl flow/route.tcl $(CONSTRAINTS) build/grade/*,$(FLOW_DIR)/4_route.odb,$(call pnr_stage,flow/route.tcl))

final: route
	$(call stage,final,$(FLOW_DIR)/4_route.odb flow/setup.tcl flow/final.tcl scripts/merge_gds.py,$(FLOW_DIR)/5_final.gds,$(call pnr_stage,flow/final.tcl) && klayout -zz -r scripts/merge_gds.py -rd def_file=$(FLOW_DIR)/5_final.def -rd gds_file=$(FLOW_DIR)/5_final.gds)

picture: final
	$(call stage,picture,$(FLOW_DIR)/5_final.def scripts/picture.tcl,$(FLOW_DIR)/hulun_iboc.png,QT_QPA_PLATFORM=offscreen openroad -exit scripts/picture.tcl)

# the README's picture, the layout picture scaled down
doc-picture: picture
	convert $(FLOW_DIR)/hulun_iboc.png -resize 640x560 -colors 256 -strip doc/images/hulun_iboc.png

# the fold of the clock gate copies must reject a copy with a foreign enable
gate-copy-faults: final
	mkdir -p build/checks/gate_copy_faults
	python3 tests/cases/gate_copy_fault.py $(FLOW_DIR)/5_final.v build/checks/gate_copy_faults/netlist.v
	@if python3 scripts/merge_gate_copies.py build/checks/gate_copy_faults/netlist.v build/checks/gate_copy_faults/merged.v \
	    2> build/checks/gate_copy_faults/merge.log; then \
	  echo "gate copy check passed a faulty netlist"; exit 1; \
	fi
	@grep "GATE from test_mode" build/checks/gate_copy_faults/merge.log
	@echo "GATE COPY FAULTS PASS"

# checks
check-floorplan: place
	CHECK_ODB=$(FLOW_DIR)/1_floorplan.odb $(call pnr_stage,scripts/check_floorplan.tcl)
	CHECK_ODB=$(FLOW_DIR)/2_place.odb $(call pnr_stage,scripts/check_floorplan.tcl)

# the check must reject a placed design with planted faults
check-floorplan-faults: place
	$(call pnr_stage,tests/cases/floorplan_faults.tcl) > $(FLOW_DIR)/floorplan_faults.log 2>&1
	@if CHECK_ODB=$(FLOW_DIR)/faults/floorplan_faults.odb $(call pnr_stage,scripts/check_floorplan.tcl) \
	    > $(FLOW_DIR)/faults/check_floorplan.log 2>&1; then \
	  echo "floorplan check passed a faulty design"; exit 1; \
	fi
	@grep -E "fail: .*(is R180|pin bb0_i\[0\] is on the east|chain [0-9]+ )" $(FLOW_DIR)/faults/check_floorplan.log
	@test $$(grep -cE "fail: .*(is R180|pin bb0_i\[0\] is on the east|chain [0-9]+ )" $(FLOW_DIR)/faults/check_floorplan.log) -ge 3
	@grep "CHECK FLOORPLAN FAIL" $(FLOW_DIR)/faults/check_floorplan.log

# per-corner insertion delay and trunk layers; every corner runs before a miss fails the target
clock-report: route
	@status=0; for corner in ss tt ff; do \
	  CORNER=$$corner $(call pnr_stage,scripts/clock_report.tcl) > $(REPORT_DIR)/clock_$$corner.log 2>&1 || status=1; \
	  if [ -f $(REPORT_DIR)/clock_$$corner.rpt ]; then head -3 $(REPORT_DIR)/clock_$$corner.rpt; grep "CLOCK REPORT" $(REPORT_DIR)/clock_$$corner.rpt; \
	  else tail -20 $(REPORT_DIR)/clock_$$corner.log; fi; \
	done; exit $$status

signoff-early: place
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_DIR)/2_place.def

# the whole sign-off with its figures recorded, then the project's own checks, which read its parasitics
signoff: final picture views
	@status=0; signoff run $(SIGNOFF_CONFIG) --record || status=1; \
	$(MAKE) --no-print-directory -k checks || status=1; exit $$status

fresh-hold: final
	mkdir -p build/checks/fresh_hold
	FRESH_DEF=$(FLOW_DIR)/5_final.def FRESH_REPORT=build/checks/fresh_hold/func.txt $(call pnr_stage,scripts/fresh_hold.tcl)
	FRESH_DEF=$(FLOW_DIR)/5_final.def FRESH_SDC=constraints/hulun_iboc_shift.sdc FRESH_REPORT=build/checks/fresh_hold/shift.txt $(call pnr_stage,scripts/fresh_hold.tcl)

# routed slack and router violations against the pending list
check-route: route
	python3 scripts/check_route.py $(REPORT_DIR) signoff/pending

# own checks that the sign-off command does not make
checks: check-floorplan check-floorplan-faults check-route clock-report scan-shift four-state four-state-netlist fresh-hold gate-copy-faults grade-faults equiv

# continuous integration
ci: final check-floorplan check-floorplan-faults check-route signoff-early scan-shift four-state four-state-netlist gate-copy-faults grade-faults equiv
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/ci
