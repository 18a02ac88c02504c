# metal-only change
# The change list's pin edits are made on the routed base in a scratch session
# from its DEF, the changed nets alone are routed there, and their entries are
# spliced into the base DEF, so that every other line stays as it was.
ECO_BASE ?= $(FLOW_DIR)
ECO_LIST ?= eco/saturate.eco eco/snapshot.eco
ECO_CONFIG ?= signoff/hulun_iboc.toml
ECO_DIR ?= build/eco
ECO_BASE_SHA ?= eco/base.sha256
ECO_FAULT_DIR ?= build/checks/eco_faults
# The release's layout follows the metal-only change with the clock change
# below, whose check judges the whole except list; the metal-only stage of the
# release then checks only that its own changed nets are excepted.
ECO_EXCEPT_FLAGS ?= $(if $(filter signoff/hulun_iboc.toml,$(ECO_CONFIG)),--partial,)
CLOCK_ECO_DIR ?= build/eco_clock
# the layout whose views and clock report the release hands over
RELEASE_ECO_DIR ?= $(CLOCK_ECO_DIR)

.PHONY: eco eco-build eco-clock eco-clock-build eco-clock-faults eco-views eco-clock-report eco-faults

# $(call eco_step,NAME,COMMAND) keeps the command's output in ECO_DIR/NAME.log and its run time.
eco_step = start=$$(date +%s); \
	if ! ( $(2) ) > $(ECO_DIR)/$(1).log 2>&1; then tail -30 $(ECO_DIR)/$(1).log; echo "eco: $(1) FAILED"; exit 1; fi; \
	echo "$(1): $$(( $$(date +%s) - start )) s" | tee -a $(ECO_DIR)/eco_times.txt

# base check
# The base must be the release build whose DEF and GDS sha256 the release
# committed: the change keeps its placement from the DEF and its base masks
# from the GDS.
define eco_base_check
	status=0; \
	for kind in def gds; do \
	  hash=$$(sha256sum $(1)/5_final.$$kind | cut -d' ' -f1); \
	  echo "base: $(1)/5_final.$$kind, sha256 $$hash"; \
	  release=$$(awk -v kind=$$kind '$$2 ~ "\\." kind "$$" {print $$1}' $(2) 2>/dev/null); \
	  if [ -z "$$release" ]; then echo "base sha256 not checked: no $$kind line in $(2)"; status=1; \
	  elif [ "$$hash" != "$$release" ]; then echo "base sha256 differs from $(2) ($$release)"; status=1; \
	  else echo "base sha256 matches $(2)"; fi; \
	done; exit $$status
endef

ECO_INPUTS = $(ECO_BASE)/5_final.def $(ECO_BASE)/5_final.gds $(ECO_LIST) $(ECO_BASE_SHA) $(ECO_CONFIG) flow/setup.tcl flow/eco.tcl \
	flow/eco_check.tcl scripts/eco_splice.py scripts/eco_except.py scripts/eco_vias.py scripts/merge_gds.py make/eco.mk

# The change is made again when the content of its inputs changes.
eco:
	@if [ "$(ECO_BASE)" = "$(FLOW_DIR)" ]; then $(MAKE) --no-print-directory final; else $(MAKE) --no-print-directory sram-views; fi
	$(call stage,eco_$(notdir $(ECO_DIR)),$(ECO_INPUTS),$(ECO_DIR)/eco.rpt,$(MAKE) --no-print-directory eco-build)
	@grep -E "^base sha256|^ECO|^timing of|^router check" $(ECO_DIR)/eco.rpt

eco-build:
	@for input in $(ECO_BASE)/5_final.def $(ECO_BASE)/5_final.gds $(ECO_LIST); do \
	  [ -f $$input ] || { echo "eco: missing input $$input"; exit 1; }; done
	@if [ "$(abspath $(ECO_DIR))" = "$(abspath $(ECO_BASE))" ] || [ "$(abspath $(ECO_DIR))" = "$(abspath $(FLOW_DIR))" ]; then \
	  echo "eco: ECO_DIR must be a folder of its own"; exit 1; fi
	@rm -rf $(ECO_DIR) && mkdir -p $(ECO_DIR)
	@( $(call eco_base_check,$(ECO_BASE),$(ECO_BASE_SHA)) ) > $(ECO_DIR)/eco_base.txt; status=$$?; cat $(ECO_DIR)/eco_base.txt; exit $$status
	@$(call eco_step,eco_route,ECO_BASE=$(ECO_BASE) ECO_LIST="$(ECO_LIST)" ECO_DIR=$(ECO_DIR) $(call pnr_stage,flow/eco.tcl))
	@$(call eco_step,eco_splice,python3 scripts/eco_splice.py splice $(ECO_BASE)/5_final.def $(ECO_DIR)/eco_routed.def \
	  $(ECO_DIR)/eco_nets.txt $(ECO_DIR)/5_final.def $(ECO_DIR)/eco_splice.txt)
	@$(call eco_step,eco_except,python3 scripts/eco_except.py $(ECO_EXCEPT_FLAGS) $(ECO_CONFIG) $(ECO_DIR)/eco_nets.txt)
	@$(call eco_step,eco_check,ECO_DIR=$(ECO_DIR) $(call pnr_stage,flow/eco_check.tcl))
	@$(call eco_step,eco_gds,klayout -zz -r scripts/merge_gds.py -rd def_file=$(ECO_DIR)/5_final.def -rd gds_file=$(ECO_DIR)/5_final.gds \
	  && python3 scripts/eco_vias.py $(ECO_BASE)/5_final.def $(ECO_BASE)/5_final.gds $(ECO_DIR)/5_final.def $(ECO_DIR)/5_final.gds $(ECO_DIR)/eco_vias.txt)
	@cp $(ECO_BASE)/5_final.sdc $(ECO_DIR)/5_final.sdc
	@cat $(ECO_DIR)/eco_base.txt $(ECO_DIR)/eco_changes.txt $(ECO_DIR)/eco_except.log $(ECO_DIR)/eco_check.txt $(ECO_DIR)/eco_splice.txt \
	  $(ECO_DIR)/eco_vias.txt $(ECO_DIR)/eco_times.txt > $(ECO_DIR)/eco.rpt
	@echo "ECO PASS: report in $(ECO_DIR)/eco.rpt"

# clock change
# Release 1.8 places one clock buffer between the clock root's run and the
# centre inverters (flow/eco_clock.tcl) on the layout of the metal-only change,
# and routes the two nets whose pins change. The buffer takes the place of fill
# cells, so the base layers change there: the splice takes the listed cells'
# entries and the two nets' entries, and every other line of the DEF stays as
# it was. The except check here judges both stages' changed nets and cells.
eco_clock_step = start=$$(date +%s); \
	if ! ( $(2) ) > $(CLOCK_ECO_DIR)/$(1).log 2>&1; then tail -30 $(CLOCK_ECO_DIR)/$(1).log; echo "eco-clock: $(1) FAILED"; exit 1; fi; \
	echo "$(1): $$(( $$(date +%s) - start )) s" | tee -a $(CLOCK_ECO_DIR)/eco_times.txt

CLOCK_ECO_INPUTS = $(ECO_DIR)/5_final.def $(ECO_DIR)/5_final.gds $(ECO_DIR)/eco_nets.txt $(ECO_CONFIG) flow/setup.tcl flow/eco_clock.tcl \
	flow/eco_check.tcl scripts/eco_splice.py scripts/eco_except.py scripts/eco_vias.py scripts/merge_gds.py make/eco.mk

eco-clock: eco
	$(call stage,eco_clock,$(CLOCK_ECO_INPUTS),$(CLOCK_ECO_DIR)/eco.rpt,$(MAKE) --no-print-directory eco-clock-build)
	@grep -E "^ECO|^SPLICE|^timing of|^router check" $(CLOCK_ECO_DIR)/eco.rpt

eco-clock-build:
	@for input in $(ECO_DIR)/5_final.def $(ECO_DIR)/5_final.gds $(ECO_DIR)/eco_nets.txt; do \
	  [ -f $$input ] || { echo "eco-clock: missing input $$input"; exit 1; }; done
	@rm -rf $(CLOCK_ECO_DIR) && mkdir -p $(CLOCK_ECO_DIR)
	@$(call eco_clock_step,eco_route,ECO_CLOCK_BASE=$(ECO_DIR) ECO_CLOCK_DIR=$(CLOCK_ECO_DIR) $(call pnr_stage,flow/eco_clock.tcl))
	@$(call eco_clock_step,eco_splice,python3 scripts/eco_splice.py splice $(ECO_DIR)/5_final.def $(CLOCK_ECO_DIR)/eco_routed.def \
	  $(CLOCK_ECO_DIR)/eco_nets.txt $(CLOCK_ECO_DIR)/5_final.def $(CLOCK_ECO_DIR)/eco_splice.txt $(CLOCK_ECO_DIR)/eco_cells.txt)
	@$(call eco_clock_step,eco_except,python3 scripts/eco_except.py $(ECO_CONFIG) $(ECO_DIR)/eco_nets.txt $(CLOCK_ECO_DIR)/eco_nets.txt)
	@$(call eco_clock_step,eco_check,ECO_DIR=$(CLOCK_ECO_DIR) $(call pnr_stage,flow/eco_check.tcl))
	@$(call eco_clock_step,eco_gds,klayout -zz -r scripts/merge_gds.py -rd def_file=$(CLOCK_ECO_DIR)/5_final.def -rd gds_file=$(CLOCK_ECO_DIR)/5_final.gds \
	  && python3 scripts/eco_vias.py $(ECO_DIR)/5_final.def $(ECO_DIR)/5_final.gds $(CLOCK_ECO_DIR)/5_final.def $(CLOCK_ECO_DIR)/5_final.gds $(CLOCK_ECO_DIR)/eco_vias.txt)
	@cp $(ECO_DIR)/5_final.sdc $(CLOCK_ECO_DIR)/5_final.sdc
	@cat $(CLOCK_ECO_DIR)/eco_changes.txt $(CLOCK_ECO_DIR)/eco_cells.txt $(CLOCK_ECO_DIR)/eco_splice.txt $(CLOCK_ECO_DIR)/eco_except.log \
	  $(CLOCK_ECO_DIR)/eco_check.txt $(CLOCK_ECO_DIR)/eco_vias.txt $(CLOCK_ECO_DIR)/eco_times.txt > $(CLOCK_ECO_DIR)/eco.rpt
	@echo "ECO CLOCK PASS: report in $(CLOCK_ECO_DIR)/eco.rpt"

# The clock change's own checks must each reject a bad input: a spliced DEF
# with a cell moved that the cell list does not name, a cell list that leaves
# out a removed cell, and an except list without the clock stage's new net.
CLOCK_ECO_FAULT_DIR ?= build/checks/eco_clock_faults
eco-clock-faults:
	@for input in 5_final.def eco_nets.txt eco_cells.txt; do \
	  [ -f $(CLOCK_ECO_DIR)/$$input ] || { echo "eco-clock-faults: missing $(CLOCK_ECO_DIR)/$$input, run make eco-clock"; exit 1; }; done
	@rm -rf $(CLOCK_ECO_FAULT_DIR) && mkdir -p $(CLOCK_ECO_FAULT_DIR)
	@line=$$(awk 'NR == FNR {listed[$$2] = 1; next} /^COMPONENTS /{inside = 1; next} inside && /^    - / && !($$2 in listed) {print FNR; exit}' \
	  $(CLOCK_ECO_DIR)/eco_cells.txt $(CLOCK_ECO_DIR)/5_final.def); \
	awk -v line=$$line 'NR == line {sub(/\( [0-9]+ /, "( 0 ")} {print}' $(CLOCK_ECO_DIR)/5_final.def > $(CLOCK_ECO_FAULT_DIR)/moved_cell.def; \
	if python3 scripts/eco_splice.py check $(ECO_DIR)/5_final.def $(CLOCK_ECO_FAULT_DIR)/moved_cell.def $(CLOCK_ECO_DIR)/eco_nets.txt \
	    $(CLOCK_ECO_FAULT_DIR)/moved_cell.txt $(CLOCK_ECO_DIR)/eco_cells.txt > /dev/null; then echo "eco-clock-faults: a DEF with an unlisted cell moved passed"; exit 1; fi; \
	grep -m1 "differs, and is not a listed cell" $(CLOCK_ECO_FAULT_DIR)/moved_cell.txt
	@awk '/^removed / && !done {done = 1; next} {print}' $(CLOCK_ECO_DIR)/eco_cells.txt > $(CLOCK_ECO_FAULT_DIR)/short_list.txt; \
	if python3 scripts/eco_splice.py check $(ECO_DIR)/5_final.def $(CLOCK_ECO_DIR)/5_final.def $(CLOCK_ECO_DIR)/eco_nets.txt \
	    $(CLOCK_ECO_FAULT_DIR)/short_list.txt.rpt $(CLOCK_ECO_FAULT_DIR)/short_list.txt > /dev/null; then echo "eco-clock-faults: a cell list without a removed cell passed"; exit 1; fi; \
	grep -m1 "is missing, and is not a removed cell" $(CLOCK_ECO_FAULT_DIR)/short_list.txt.rpt
	@net=$$(awk '$$2 == "new" {print $$1; exit}' $(CLOCK_ECO_DIR)/eco_nets.txt); \
	[ -n "$$net" ] || { echo "eco-clock-faults: no new net in $(CLOCK_ECO_DIR)/eco_nets.txt"; exit 1; }; \
	grep -v "^  \"$$net\",\?$$" $(ECO_CONFIG) > $(CLOCK_ECO_FAULT_DIR)/config.toml; \
	if python3 scripts/eco_except.py $(CLOCK_ECO_FAULT_DIR)/config.toml $(ECO_DIR)/eco_nets.txt $(CLOCK_ECO_DIR)/eco_nets.txt \
	    > $(CLOCK_ECO_FAULT_DIR)/except.log; then echo "eco-clock-faults: an except list without $$net passed"; exit 1; fi; \
	grep "changed net $$net is not excepted" $(CLOCK_ECO_FAULT_DIR)/except.log
	@echo "ECO CLOCK FAULTS PASS"

# hand-off views of the changed layout
eco-views:
	@for input in 5_final.odb 5_final.def 5_final.gds 5_final.v; do \
	  [ -f $(RELEASE_ECO_DIR)/$$input ] || { echo "eco-views: missing $(RELEASE_ECO_DIR)/$$input, run make eco-clock"; exit 1; }; done
	mkdir -p $(RELEASE_ECO_DIR)/reports
	$(MAKE) --no-print-directory views-build FLOW_DIR=$(RELEASE_ECO_DIR) HANDOFF_DIR=$(RELEASE_ECO_DIR)/handoff

# insertion delay and trunk wiring of the changed layout at each corner
eco-clock-report:
	@mkdir -p $(RELEASE_ECO_DIR)/reports
	@status=0; for corner in ss tt ff; do \
	  CORNER=$$corner CLOCK_ODB=$(RELEASE_ECO_DIR)/5_final.odb REPORT_DIR=$(RELEASE_ECO_DIR)/reports $(call pnr_stage,scripts/clock_report.tcl) \
	    > $(RELEASE_ECO_DIR)/reports/clock_$$corner.log 2>&1 || status=1; \
	  if [ -f $(RELEASE_ECO_DIR)/reports/clock_$$corner.rpt ]; then head -3 $(RELEASE_ECO_DIR)/reports/clock_$$corner.rpt; grep "CLOCK REPORT" $(RELEASE_ECO_DIR)/reports/clock_$$corner.rpt; \
	  else tail -20 $(RELEASE_ECO_DIR)/reports/clock_$$corner.log; fi; \
	done; exit $$status

# The checks of the change must each reject a bad input: a base whose GDS
# has another sha256; change lists that add a cell, join a live cell's output to a net,
# join a spare flop's clock to a trunk net, leave an input open or hold a
# live input at a spare's tie level; spares that the base already uses (the
# changed layout as the base); another net's wiring changed in the spliced
# DEF; a short planted on a changed net; a GDS without the change's vias; and a
# frozen except list that misses a changed net or names another.
# The lists name cells and nets of the base and of the change list.
ECO_FAULT_LISTS := \
	add_cell:base:'changes a cell':'create_inst eco_extra sky130_fd_sc_hd__buf_2' \
	live_output:base:'is an output of a cell that is not spare':'disconnect _085881_ Y\nconnect _085881_ Y _022469_' \
	trunk:base:'is a clock trunk net':'disconnect spare_c01_flop CLK\nconnect spare_c01_flop CLK clk_dsp' \
	open_input:base:'is left open':'disconnect _086004_ A' \
	used_spares:eco:'is not spare in the base':'' \
	tied_spare:base:'still on its tie net':'create_net eco_tied\nconnect spare_c01_inv_0 Y eco_tied\ndisconnect _086004_ A\nconnect _086004_ A eco_tied'

eco-faults:
	@for input in 5_final.def eco_nets.txt eco_base_checks.txt; do \
	  [ -f $(ECO_DIR)/$$input ] || { echo "eco-faults: missing $(ECO_DIR)/$$input, run make eco"; exit 1; }; done
	@rm -rf $(ECO_FAULT_DIR) && mkdir -p $(ECO_FAULT_DIR)
	@awk '$$2 ~ /\.gds$$/ {$$1 = "0000000000000000000000000000000000000000000000000000000000000000"} {print}' $(ECO_BASE_SHA) > $(ECO_FAULT_DIR)/base.sha256
	@if ( $(call eco_base_check,$(ECO_BASE),$(ECO_FAULT_DIR)/base.sha256) ) > $(ECO_FAULT_DIR)/base.log 2>&1; then \
	  echo "eco-faults: a base of another sha256 passed"; exit 1; fi
	@grep "base sha256 differs" $(ECO_FAULT_DIR)/base.log
	@for fault in $(ECO_FAULT_LISTS); do \
	  name=$${fault%%:*}; rest=$${fault#*:}; base=$${rest%%:*}; rest=$${rest#*:}; message=$${rest%%:*}; lines=$${rest#*:}; \
	  list=$(ECO_FAULT_DIR)/$$name.eco; \
	  if [ $$base = eco ]; then base=$(ECO_DIR); printf "$$lines\n" > $$list; [ -n "$$lines" ] || cat $(ECO_LIST) > $$list; \
	  else base=$(ECO_BASE); { cat $(ECO_LIST); printf "$$lines\n"; } > $$list; fi; \
	  mkdir -p $(ECO_FAULT_DIR)/$$name; \
	  if ECO_BASE=$$base ECO_LIST=$$list ECO_DIR=$(ECO_FAULT_DIR)/$$name ECO_CHECK_ONLY=1 $(call pnr_stage,flow/eco.tcl) \
	      > $(ECO_FAULT_DIR)/$$name.log 2>&1; then echo "eco-faults: $$name passed"; exit 1; fi; \
	  grep -m1 "^reject: .*$$message" $(ECO_FAULT_DIR)/$$name.log || { echo "eco-faults: $$name failed for another reason"; tail -5 $(ECO_FAULT_DIR)/$$name.log; exit 1; }; \
	done
	@line=$$(awk 'NR == FNR {changed[$$1] = 1; next} /^NETS /{inside = 1; next} inside && /^    - / && !($$2 in changed) {print FNR + 1; exit}' \
	  $(ECO_DIR)/eco_nets.txt $(ECO_DIR)/5_final.def); \
	awk -v line=$$line 'NR == line {$$0 = $$0 " "} {print}' $(ECO_DIR)/5_final.def > $(ECO_FAULT_DIR)/other_net.def; \
	if python3 scripts/eco_splice.py check $(ECO_BASE)/5_final.def $(ECO_FAULT_DIR)/other_net.def $(ECO_DIR)/eco_nets.txt \
	    $(ECO_FAULT_DIR)/other_net.txt > /dev/null; then echo "eco-faults: a DEF with another net changed passed"; exit 1; fi; \
	grep "differs, and is not a changed net" $(ECO_FAULT_DIR)/other_net.txt
	@mkdir -p $(ECO_FAULT_DIR)/short && cp $(ECO_DIR)/eco_nets.txt $(ECO_DIR)/eco_base_checks.txt $(ECO_FAULT_DIR)/short/; \
	segment=$$(awk 'NR == FNR {changed[$$1] = 1; next} /^NETS /{inside = 1; next} inside && /^    - /{name = $$2} \
	  inside && !(name in changed) && /^      NEW met[1-4] \( [0-9]+ [0-9]+ \) \( [0-9*]+ [0-9*]+ \)$$/ {print; exit}' \
	  $(ECO_DIR)/eco_nets.txt $(ECO_DIR)/5_final.def); \
	net=$$(awk '{print $$1; exit}' $(ECO_DIR)/eco_nets.txt); \
	NET="$$net" SEGMENT="$$segment" awk '{print} /^    - /{inside = ($$2 == ENVIRON["NET"])} inside && /^      \+ ROUTED/ && !done {print ENVIRON["SEGMENT"]; done = 1}' \
	  $(ECO_DIR)/5_final.def > $(ECO_FAULT_DIR)/short/5_final.def; \
	if ECO_DIR=$(ECO_FAULT_DIR)/short $(call pnr_stage,flow/eco_check.tcl) > $(ECO_FAULT_DIR)/short.log 2>&1; then \
	  echo "eco-faults: a short on $$net passed"; exit 1; fi; \
	grep "ECO ROUTE CHECK FAIL" $(ECO_FAULT_DIR)/short/eco_check.txt && grep -m1 "Short" $(ECO_FAULT_DIR)/short/eco_drc.rpt
	@if python3 scripts/eco_vias.py $(ECO_BASE)/5_final.def $(ECO_BASE)/5_final.gds $(ECO_DIR)/5_final.def $(ECO_BASE)/5_final.gds \
	    $(ECO_FAULT_DIR)/vias.txt > /dev/null; then echo "eco-faults: a GDS without the change's vias passed"; exit 1; fi; \
	grep -m1 "in the new DEF" $(ECO_FAULT_DIR)/vias.txt
	@awk 'NR > 1' $(ECO_DIR)/eco_nets.txt > $(ECO_FAULT_DIR)/except_nets.txt; echo "eco_unlisted new 0 2 0.0" >> $(ECO_FAULT_DIR)/except_nets.txt; \
	if python3 scripts/eco_except.py $(ECO_CONFIG) $(ECO_FAULT_DIR)/except_nets.txt > $(ECO_FAULT_DIR)/except.log; then \
	  echo "eco-faults: an except list that misses a changed net passed"; exit 1; fi; \
	grep "changed net eco_unlisted is not excepted" $(ECO_FAULT_DIR)/except.log && grep -m1 "is not a changed net" $(ECO_FAULT_DIR)/except.log
	@echo "ECO FAULTS PASS"

# pictures of the changed layout around each group of changed nets, highlighted
.PHONY: eco-picture
eco-picture:
	QT_QPA_PLATFORM=offscreen openroad -exit scripts/eco_picture.tcl
	ECO_DIR=$(CLOCK_ECO_DIR) QT_QPA_PLATFORM=offscreen openroad -exit scripts/eco_picture.tcl
