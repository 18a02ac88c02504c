# spare cells
.PHONY: spares spares-faults

SPARES_FAULTS_DIR := build/checks/spares_faults

# census, distance to the nearest whole cluster, spares on keepout gcells, and
# spares on the gcells that overflowed in this build's first global route (a figure)
spares: final
	@python3 scripts/spares.py $(FLOW_DIR)/5_final.def --keepout flow/spare_keepout.txt --congestion $(REPORT_DIR)/4_congestion.rpt \
	  > $(REPORT_DIR)/spares.rpt 2>&1; status=$$?; cat $(REPORT_DIR)/spares.rpt; exit $$status

# the spare check must reject a layout without its most needed cluster, a spare
# input moved onto a live net and a keepout gcell under a spare
spares-faults: final
	python3 tests/cases/spares_faults.py $(FLOW_DIR)/5_final.def $(SPARES_FAULTS_DIR)
