include tools/tools.mk
include tools/sim.mk tools/equiv.mk
include make/handoff.mk make/spares.mk make/eco.mk

# level
# hulun_iboc, the six-lane block, builds in build/; the three-lane derivative
# hulun_iboc_l3 builds in build/l3 with the same targets (make LEVEL=hulun_iboc_l3 ...,
# or the l3-* targets below). The layout scripts take the level's floorplan
# description from flow/levels.
LEVEL ?= hulun_iboc
LEVEL_DIR := $(if $(filter hulun_iboc,$(LEVEL)),build,build/$(patsubst hulun_iboc_%,%,$(LEVEL)))
FLOW_DIR := $(LEVEL_DIR)/flow
REPORT_DIR := $(FLOW_DIR)/reports
SYNTH_DIR := $(LEVEL_DIR)/synth
NETLIST := $(SYNTH_DIR)/$(LEVEL).v
CHECK_DIR := $(LEVEL_DIR)/checks
HANDOFF_DIR := $(LEVEL_DIR)/handoff
EQUIV_DIR := $(LEVEL_DIR)/equiv
LEVEL_FILES := flow/levels/$(LEVEL).tcl
DESIGN_JSON := $(if $(filter hulun_iboc,$(LEVEL)),design.json,design_$(patsubst hulun_iboc_%,%,$(LEVEL)).json)
SIGNOFF_CONFIG := signoff/$(LEVEL).toml
SIGNOFF_DIR := build/signoff/$(LEVEL)
RTL := rtl/hulun_pkg.sv $(filter-out rtl/hulun_pkg.sv,$(sort $(wildcard rtl/*.sv)))
CONSTRAINTS := $(sort $(wildcard constraints/*.sdc))
FUNC_SDC := constraints/hulun_iboc_func.sdc

ifeq ($(LEVEL),hulun_iboc)
# The layout is release 1.3's, built from its RTL: releases 1.4 and 1.7 change it
# by metal-only changes, so the files that they changed are kept there.
LEVEL_RTL := $(foreach file,$(RTL),$(or $(wildcard eco/base_rtl/$(notdir $(file))),$(file)))
SPARE_KEEPOUT := flow/spare_keepout.txt
FEED_POINTS := signoff/feed_points.toml
# the layout of record: release 1.3's layout with the metal-only changes of
# eco/saturate.eco and eco/snapshot.eco and the clock buffer of
# flow/eco_clock.tcl, judged against the current RTL
RELEASE_DIR := $(CLOCK_ECO_DIR)
EQUIV_HINTS := build/synth_rtl/stages
PENDING := signoff/pending
POWER_WITHIN :=
else
# the derivative's top around the released RTL
LEVEL_RTL := $(RTL) rtl/l3/$(LEVEL).sv
SPARE_KEEPOUT := flow/levels/$(LEVEL)_keepout.txt
FEED_POINTS := signoff/feed_points_$(patsubst hulun_iboc_%,%,$(LEVEL)).toml
RELEASE_DIR := $(FLOW_DIR)
EQUIV_HINTS := $(SYNTH_DIR)/stages
PENDING := signoff/pending_$(patsubst hulun_iboc_%,%,$(LEVEL))
# the block stands as one instance in the derivative's top
POWER_WITHIN := --within u_iboc
endif
LEVEL_FILES += $(SPARE_KEEPOUT)
CHECK_NETLIST := $(RELEASE_DIR)/5_final.v
EQUIV_NETLIST := $(RELEASE_DIR)/5_final.v

# layout scripts read their thread count from THREADS, their level from LEVEL
export THREADS := $(PNR_THREADS)
export LEVEL FLOW_DIR NETLIST
# synthesis reads its top from SYNTH_TOP
export SYNTH_TOP := $(LEVEL)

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

.PHONY: all derivative release release-views lef-order lef-order-faults grade sram-views synth synth-rtl floorplan place cts route final picture \
	check-floorplan check-floorplan-faults clock-report clock-levels clock-report-faults trunk-map signoff-early signoff ci \
	fresh-hold check-route checks ci ci-layout ci-layout-checks ci-bench ci-l3 gate-copy-faults doc-picture feed-points feed-points-faults power-breakdown \
	first-route first-route-faults clock-slew clock-slew-faults ci-clock-slew

all: final picture views check-floorplan clock-report release release-views eco-clock-report derivative

# the three-lane derivative's layout, picture, hand-off views and clock report
derivative:
	$(MAKE) --no-print-directory LEVEL=hulun_iboc_l3 final picture views check-floorplan clock-report

ifeq ($(LEVEL),hulun_iboc)
# the changed layout and the reference netlist of its RTL
release: eco-clock synth-rtl
else
release: final
endif

# hand-off views of the changed layout, and the LEF pin order against the base's
release-views: release views
	$(MAKE) --no-print-directory eco-views
	$(MAKE) --no-print-directory lef-order

# grade set-up and sram views
# shared by both levels, with their logs in build/flow
grade sram-views: FLOW_DIR := build/flow
grade:
	$(call stage,grade,scripts/grade.tcl,build/grade/grade.sdc,tclsh scripts/grade.tcl build/grade)

sram-views:
	$(call stage,sram_views,scripts/prepare_views.tcl,build/views/sky130_sram_1kbyte_1rw1r_32x256_8.lef,tclsh scripts/prepare_views.tcl build/views)
	$(call stage,cell_views,scripts/cell_lef.py,build/views/sky130_fd_sc_hd_merged.lef,mkdir -p build/views && klayout -zz -r scripts/cell_lef.py -rd lef_out=build/views/sky130_fd_sc_hd_merged.lef)

# synthesis
synth: grade sram-views
	$(call stage,synth,$(LEVEL_RTL) $(CONSTRAINTS) $(SYNTH_SCRIPTS) build/grade/* build/views/*,$(NETLIST),$(call synth_netlist,$(SYNTH_DIR),$(FUNC_SDC),$(LEVEL_RTL)))

# the current RTL with the release flow's settings, the reference netlist of the change
synth-rtl: grade sram-views
	$(call stage,synth_rtl,$(RTL) $(CONSTRAINTS) $(SYNTH_SCRIPTS) build/grade/* build/views/*,build/synth_rtl/hulun_iboc.v,$(call synth_netlist,build/synth_rtl,$(FUNC_SDC),$(RTL)))

# layout
floorplan: synth
	$(call stage,floorplan,$(NETLIST) $(LEVEL_FILES) flow/setup.tcl flow/floorplan.tcl flow/scan_swap.tcl flow/pdn.tcl flow/pins.tcl $(CONSTRAINTS) build/grade/* build/views/*,$(FLOW_DIR)/1_floorplan.odb,$(call pnr_stage,flow/floorplan.tcl))

place: floorplan
	$(call stage,place,$(FLOW_DIR)/1_floorplan.odb flow/setup.tcl flow/place.tcl flow/spares.tcl $(LEVEL_FILES) flow/scan_stitch.tcl flow/pins.tcl $(CONSTRAINTS) build/grade/grade.sdc,$(FLOW_DIR)/2_place.def,$(call pnr_stage,flow/place.tcl))

cts: place
	$(call stage,cts,$(FLOW_DIR)/2_place.odb $(LEVEL_FILES) flow/setup.tcl flow/cts.tcl $(CONSTRAINTS) build/grade/grade.sdc,$(FLOW_DIR)/3_cts.odb,$(call pnr_stage,flow/cts.tcl))

route: cts
	$(call stage,route,$(FLOW_DIR)/3_cts.odb $(LEVEL_FILES) flow/setup.tcl flow/route.tcl flow/trunk_wires.tcl $(CONSTRAINTS) build/grade/*,$(FLOW_DIR)/4_route.odb,$(call pnr_stage,flow/route.tcl))

final: route
	$(call stage,final,$(FLOW_DIR)/4_route.odb $(LEVEL_FILES) flow/setup.tcl flow/final.tcl scripts/merge_gds.py,$(FLOW_DIR)/5_final.gds,$(call pnr_stage,flow/final.tcl) && klayout -zz -r scripts/merge_gds.py -rd def_file=$(FLOW_DIR)/5_final.def -rd gds_file=$(FLOW_DIR)/5_final.gds)

picture: final
	$(call stage,picture,$(FLOW_DIR)/5_final.def scripts/picture.tcl,$(FLOW_DIR)/$(LEVEL).png,PICTURE_DEF=$(FLOW_DIR)/5_final.def PICTURE_PNG=$(FLOW_DIR)/$(LEVEL).png QT_QPA_PLATFORM=offscreen openroad -exit scripts/picture.tcl)

# the README's picture, the layout picture scaled down
doc-picture: picture
	convert $(FLOW_DIR)/$(LEVEL).png -resize 640x560 -colors 256 -strip doc/images/$(LEVEL).png

# the fold of the clock gate copies must reject a copy with a foreign enable
gate-copy-faults: release
	mkdir -p $(CHECK_DIR)/gate_copy_faults
	python3 tests/cases/gate_copy_fault.py $(RELEASE_DIR)/5_final.v $(CHECK_DIR)/gate_copy_faults/netlist.v
	@if python3 scripts/merge_gate_copies.py $(CHECK_DIR)/gate_copy_faults/netlist.v $(CHECK_DIR)/gate_copy_faults/merged.v \
	    2> $(CHECK_DIR)/gate_copy_faults/merge.log; then \
	  echo "gate copy check passed a faulty netlist"; exit 1; \
	fi
	@grep "GATE from test_mode" $(CHECK_DIR)/gate_copy_faults/merge.log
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
	@grep -E "fail: .*(is R180|pin bb0_i\[0\] is on the east|chain [0-9]+ |spare spare_c00_flop pin CLK )" $(FLOW_DIR)/faults/check_floorplan.log
	@test $$(grep -cE "fail: .*(is R180|pin bb0_i\[0\] is on the east|chain [0-9]+ |spare spare_c00_flop pin CLK )" $(FLOW_DIR)/faults/check_floorplan.log) -ge 4
	@grep "CHECK FLOORPLAN FAIL" $(FLOW_DIR)/faults/check_floorplan.log

# per-corner insertion delay and trunk layers; every corner runs before a miss fails the target
clock-report: route
	@status=0; for corner in ss tt ff; do \
	  CORNER=$$corner $(call pnr_stage,scripts/clock_report.tcl) > $(REPORT_DIR)/clock_$$corner.log 2>&1 || status=1; \
	  if [ -f $(REPORT_DIR)/clock_$$corner.rpt ]; then head -3 $(REPORT_DIR)/clock_$$corner.rpt; grep "CLOCK REPORT" $(REPORT_DIR)/clock_$$corner.rpt; \
	  else tail -20 $(REPORT_DIR)/clock_$$corner.log; fi; \
	done; exit $$status

# clock path slew
# The sign-off's electrical check leaves out the SDC's clock path limit, so
# scripts/clock_slew.tcl judges every pin of each clock's network against it,
# in both modes at each corner, on the parasitics of this build's sign-off run
# (make signoff runs it after the sign-off). With CLOCK_SLEW_EXTRACT=1 the
# script extracts each corner itself, the way the sign-off does, for CI, where
# no sign-off runs; the shift run then reads the func run's extraction.
CLOCK_SLEW_DIR := $(CHECK_DIR)/clock_slew
CLOCK_SLEW_CORNERS ?= ss tt ff
CLOCK_SLEW_EXTRACT ?=
clock_slew_run = LEVEL=$(LEVEL) SLEW_DEF=$(1) SLEW_CORNER=$(2) SLEW_SDC=constraints/hulun_iboc_$(3).sdc SLEW_REPORT=$(4) \
	openroad -no_splash -no_init -threads $(PNR_THREADS) -exit scripts/clock_slew.tcl
clock-slew: release
	@mkdir -p $(CLOCK_SLEW_DIR)
	@status=0; for corner in $(CLOCK_SLEW_CORNERS); do \
	  case $$corner in ss) name=ss_100C_1v60; rules=max;; tt) name=tt_025C_1v80; rules=nom;; ff) name=ff_n40C_1v95; rules=min;; \
	    *) echo "clock-slew: unknown corner $$corner"; exit 1;; esac; \
	  for mode in func shift; do \
	    if [ -z "$(CLOCK_SLEW_EXTRACT)" ]; then source="SLEW_SPEF=$(SIGNOFF_DIR)/parasitics/$$name.spef"; \
	    elif [ $$mode = func ]; then source="SLEW_RULES=$$rules"; else source="SLEW_SPEF=$(CLOCK_SLEW_DIR)/func_$$corner.spef"; fi; \
	    env $$source $(call clock_slew_run,$(RELEASE_DIR)/5_final.def,$$corner,$$mode,$(CLOCK_SLEW_DIR)/$${mode}_$$corner.txt) \
	      > $(CLOCK_SLEW_DIR)/$${mode}_$$corner.log 2>&1 || status=1; \
	    grep -h "^CLOCK SLEW" $(CLOCK_SLEW_DIR)/$${mode}_$$corner.log || { tail -5 $(CLOCK_SLEW_DIR)/$${mode}_$$corner.log; status=1; }; \
	  done; \
	done; exit $$status

# The clock slew check must reject a layout whose clock root is the weakest
# clock inverter: the routed DEF with clk_dsp_root as clkinv_1, on the same
# parasitics at ss, must fail with the root's output among the pins over.
clock-slew-faults: release
	@mkdir -p $(CLOCK_SLEW_DIR)/faults
	@grep -q "^    - clk_dsp_root sky130_fd_sc_hd__clkinv_16 " $(RELEASE_DIR)/5_final.def || { echo "clock-slew-faults: no clkinv_16 clk_dsp_root in $(RELEASE_DIR)/5_final.def"; exit 1; }
	@sed 's/^    - clk_dsp_root sky130_fd_sc_hd__clkinv_16 /    - clk_dsp_root sky130_fd_sc_hd__clkinv_1 /' $(RELEASE_DIR)/5_final.def > $(CLOCK_SLEW_DIR)/faults/weak_root.def
	@if [ -z "$(CLOCK_SLEW_EXTRACT)" ]; then source="SLEW_SPEF=$(SIGNOFF_DIR)/parasitics/ss_100C_1v60.spef"; else source="SLEW_SPEF=$(CLOCK_SLEW_DIR)/func_ss.spef"; fi; \
	[ -f $${source#SLEW_SPEF=} ] || { echo "clock-slew-faults: missing $${source#SLEW_SPEF=}"; exit 1; }; \
	if env $$source $(call clock_slew_run,$(CLOCK_SLEW_DIR)/faults/weak_root.def,ss,func,$(CLOCK_SLEW_DIR)/faults/weak_root.txt) \
	    > $(CLOCK_SLEW_DIR)/faults/weak_root.log 2>&1; then echo "clock slew check passed a clkinv_1 root"; exit 1; fi
	@grep "^CLOCK SLEW FAIL" $(CLOCK_SLEW_DIR)/faults/weak_root.txt && grep -E "^  clk_dsp_root/Y [0-9.]+ ns$$" $(CLOCK_SLEW_DIR)/faults/weak_root.txt
	@echo "CLOCK SLEW FAULTS PASS"

# level figures of the clk_dsp tree per corner, for the level budget
clock-levels: clock-report
	@for corner in ss tt ff; do \
	  CORNER=$$corner $(call pnr_stage,scripts/clock_levels.tcl) > $(REPORT_DIR)/clock_levels_$$corner.log 2>&1 \
	    || { tail -20 $(REPORT_DIR)/clock_levels_$$corner.log; exit 1; }; \
	  cat $(REPORT_DIR)/clock_levels_$$corner.rpt; \
	done

# the clock report must reject each planted fault on its own: a trunk net's met5
# at 1.60 um, a trunk run below met4 over its allowance, an arrival over 4.0 ns at ss
CLOCK_FAULT_DIR := $(CHECK_DIR)/clock_report_faults
clock-report-faults: route
	mkdir -p $(CLOCK_FAULT_DIR)
	@for fault in narrow_met5 long_stub late_arrival; do \
	  dir=$(CLOCK_FAULT_DIR)/$$fault; mkdir -p $$dir; \
	  FAULT=$$fault FAULT_DIR=$(CLOCK_FAULT_DIR) $(call pnr_stage,tests/cases/clock_report_faults.tcl) > $$dir/fault.log 2>&1 \
	    || { tail -5 $$dir/fault.log; exit 1; }; \
	  sdc=constraints/hulun_iboc_func.sdc; [ $$fault = late_arrival ] && sdc=tests/cases/clock_late.sdc; \
	  if CORNER=ss CLOCK_ODB=$(CLOCK_FAULT_DIR)/$$fault.odb SDC_FILE=$$sdc REPORT_DIR=$$dir $(call pnr_stage,scripts/clock_report.tcl) > $$dir/clock.log 2>&1; then \
	    echo "clock report passed the fault $$fault"; exit 1; fi; \
	  net=$$(awk '{print $$2}' $(CLOCK_FAULT_DIR)/$$fault.txt); \
	  case $$fault in \
	    narrow_met5) pattern="^  $$net has met5 at 1.60 um$$";; \
	    long_stub) pattern="^  $$net runs [0-9.]+ um below met4 for [0-9]+ pins$$";; \
	    late_arrival) pattern="^  clk_dsp insertion delay [0-9.]+ ns is over 4.0 ns$$";; \
	  esac; \
	  failures=$$(sed -n '/^CLOCK REPORT FAIL/,$$p' $$dir/clock_ss.rpt | grep -c '^  '); \
	  if ! grep -qE "$$pattern" $$dir/clock_ss.rpt || [ "$$failures" != 1 ]; then \
	    echo "clock report on the fault $$fault: expected one failure matching '$$pattern', found $$failures"; \
	    sed -n '/^CLOCK REPORT/,$$p' $$dir/clock_ss.rpt; exit 1; fi; \
	  grep -E "$$pattern" $$dir/clock_ss.rpt; \
	done
	@echo "CLOCK REPORT FAULTS PASS"

# map and figures of the trunk wiring, its pins and the router's violations
trunk-map: route
	DUMP_ODB=$(FLOW_DIR)/4_route.odb DUMP_OUT=$(REPORT_DIR)/trunk_dump.txt $(call pnr_stage,scripts/dump_trunks.tcl) > $(REPORT_DIR)/trunk_dump.log 2>&1
	python3 scripts/trunk_map.py $(REPORT_DIR)/trunk_dump.txt --drc $(REPORT_DIR)/4_route_drc.rpt \
	  --congestion $(REPORT_DIR)/4_congestion.rpt --png $(REPORT_DIR)/trunk_map.png | tee $(REPORT_DIR)/trunk_map.txt

signoff-early: place
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_DIR)/2_place.def

# the whole sign-off with its figures recorded, then the project's own checks, which read its parasitics
ifeq ($(LEVEL),hulun_iboc)
signoff: final picture views release-views eco-picture
else
signoff: final picture views
endif
	@status=0; signoff run $(SIGNOFF_CONFIG) --record || status=1; \
	$(MAKE) --no-print-directory -k checks || status=1; exit $$status

# the committed feed points of the sign-off's IR check are those of the routed layout
feed-points: release
	python3 scripts/feed_points.py $(RELEASE_DIR)/5_final.def $(FEED_POINTS) --check

# the feed point check must reject a strap that misses the east edge and a table with a point dropped
feed-points-faults: release
	python3 tests/cases/feed_points_faults.py $(RELEASE_DIR)/5_final.def $(FEED_POINTS) $(CHECK_DIR)/feed_points_faults

# power by group from the sign-off's per-instance power of this build (a report, not a check)
power-breakdown: final
	mkdir -p $(CHECK_DIR)
	python3 scripts/power_breakdown.py $(POWER_WITHIN) $(SIGNOFF_DIR)/power/instances.tsv $(FLOW_DIR)/5_final.v | tee $(CHECK_DIR)/power_breakdown.txt

fresh-hold: release
	mkdir -p $(CHECK_DIR)/fresh_hold
	FRESH_DEF=$(RELEASE_DIR)/5_final.def FRESH_REPORT=$(CHECK_DIR)/fresh_hold/func.txt $(call pnr_stage,scripts/fresh_hold.tcl)
	FRESH_DEF=$(RELEASE_DIR)/5_final.def FRESH_SDC=constraints/hulun_iboc_shift.sdc FRESH_REPORT=$(CHECK_DIR)/fresh_hold/shift.txt $(call pnr_stage,scripts/fresh_hold.tcl)

# routed slack and router violations against the level's pending list
check-route: route
	python3 scripts/check_route.py $(REPORT_DIR) $(PENDING)

# The first global route must end with no overflow. The router writes its
# congestion report only when a route overflows, so the route log is read.
first-route: route
	python3 tools/first_route.py $(FLOW_DIR)/route.log

# the first route check must reject one overflowing gcell in the log's table,
# in a line of the log or in a congestion report, and a table row it cannot read
first-route-faults: route
	python3 tools/first_route_faults.py $(FLOW_DIR)/route.log $(CHECK_DIR)/first_route_faults

# own checks that the sign-off command does not make
ifeq ($(LEVEL),hulun_iboc)
checks: check-floorplan check-floorplan-faults check-route eco-clock-report clock-report-faults clock-slew clock-slew-faults feed-points feed-points-faults spares spares-faults scan-shift four-state four-state-netlist fresh-hold gate-copy-faults grade-faults equiv eco-faults eco-clock-faults lef-order lef-order-faults
else
# The derivative's LEF pin order is that of the port table, which the LEF's read-back checks in views.
checks: check-floorplan check-floorplan-faults first-route first-route-faults check-route clock-report clock-report-faults clock-slew clock-slew-faults feed-points feed-points-faults spares spares-faults scan-shift four-state four-state-netlist fresh-hold gate-copy-faults equiv
endif

# the derivative's targets
l3-%:
	$(MAKE) --no-print-directory LEVEL=hulun_iboc_l3 $*

# continuous integration
# The bench, coverage and mutant runs read no layout, so they run beside the
# flow, and so does the derivative's flow on four threads. The grade set-up and
# view copies that both levels read are made first.
ci:
	@mkdir -p build
	@$(MAKE) --no-print-directory grade sram-views
	@$(MAKE) --no-print-directory ci-bench > build/ci_bench.log 2>&1 & bench=$$!; \
	$(MAKE) --no-print-directory LEVEL=hulun_iboc_l3 PNR_THREADS=4 SYNTH_THREADS=4 ci-l3 > build/ci_l3.log 2>&1 & derivative=$$!; \
	status=0; $(MAKE) --no-print-directory ci-layout || status=1; \
	wait $$bench || status=1; wait $$derivative || status=1; \
	cat build/ci_bench.log build/ci_l3.log; exit $$status

# the derivative's flow through detailed routing, its routed checks, the early
# sign-off of its placed design and the equivalence of its final netlist, and
# its bench at three lanes
ci-l3: final check-floorplan first-route first-route-faults check-route signoff-early equiv
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out build/signoff/ci_l3

# The layout and the change come first; the checks, which read them and write
# folders of their own, then run four at a time.
ci-layout:
	$(MAKE) --no-print-directory final release
	$(MAKE) --no-print-directory -j4 ci-layout-checks

ci-layout-checks: check-floorplan check-floorplan-faults check-route clock-report-faults ci-clock-slew eco-faults eco-clock-faults feed-points feed-points-faults spares spares-faults signoff-early scan-shift four-state four-state-netlist gate-copy-faults grade-faults equiv

# the clock slew check at ss on its own extraction, and its planted fault
ci-clock-slew:
	$(MAKE) --no-print-directory clock-slew CLOCK_SLEW_EXTRACT=1 CLOCK_SLEW_CORNERS=ss
	$(MAKE) --no-print-directory clock-slew-faults CLOCK_SLEW_EXTRACT=1

ci-bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/ci

# The changed layout must keep release 1.3's pins in their order, since the
# change may touch no pin: its LEF lists them exactly as the base's does. The
# derivative has the released block's ports, and its LEF lists them in the
# order of the released block's LEF.
ifeq ($(LEVEL),hulun_iboc)
LEF_BASE ?= $(HANDOFF_DIR)/$(LEVEL).lef
LEF_RELEASE ?= $(RELEASE_DIR)/handoff/$(LEVEL).lef
else
LEF_BASE ?= $(RELEASE_ECO_DIR)/handoff/hulun_iboc.lef
LEF_RELEASE ?= $(HANDOFF_DIR)/$(LEVEL).lef
endif
LEF_ORDER_DIR ?= $(CHECK_DIR)/lef_order
lef_pins = awk '/^ *PIN / {print $$2}' $(1)
lef-order:
	@for lef in $(LEF_BASE) $(LEF_RELEASE); do [ -f $$lef ] || { echo "lef-order: missing $$lef"; exit 1; }; done
	@mkdir -p $(LEF_ORDER_DIR)
	@$(call lef_pins,$(LEF_BASE)) > $(LEF_ORDER_DIR)/base.txt
	@$(call lef_pins,$(LEF_RELEASE)) > $(LEF_ORDER_DIR)/release.txt
	@[ -s $(LEF_ORDER_DIR)/base.txt ] || { echo "lef-order: no PIN in $(LEF_BASE)"; exit 1; }
	@if cmp -s $(LEF_ORDER_DIR)/base.txt $(LEF_ORDER_DIR)/release.txt; then \
	  echo "LEF ORDER PASS: $$(wc -l < $(LEF_ORDER_DIR)/base.txt) pins in the base's order"; \
	else diff $(LEF_ORDER_DIR)/base.txt $(LEF_ORDER_DIR)/release.txt | head; echo "LEF ORDER FAIL"; exit 1; fi

# the order check must reject a LEF with two pins swapped
lef-order-faults:
	@mkdir -p $(CHECK_DIR)/lef_order_faults
	@awk '/^ *PIN / && !first {first = $$0; next} /^ *PIN / && first && !done {print; print first; done = 1; next} {print}' \
	  $(LEF_RELEASE) > $(CHECK_DIR)/lef_order_faults/swapped.lef
	@if $(MAKE) --no-print-directory lef-order LEF_RELEASE=$(CHECK_DIR)/lef_order_faults/swapped.lef \
	    LEF_ORDER_DIR=$(CHECK_DIR)/lef_order_faults > $(CHECK_DIR)/lef_order_faults/check.log 2>&1; then \
	  echo "lef-order passed a LEF with two pins swapped"; exit 1; fi
	@grep "LEF ORDER FAIL" $(CHECK_DIR)/lef_order_faults/check.log
	@echo "LEF ORDER FAULTS PASS"
