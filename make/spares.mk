# spare cells
.PHONY: spares spares-faults

SPARES_FAULTS_DIR := build/checks/spares_faults

# census of the changed layout, spares used and left by kind, distance to the
# nearest whole cluster (a figure once a change has used clusters), spares on
# keepout gcells, and spares on the gcells that overflowed in the base's first
# global route (a figure)
spares: release
	@mkdir -p $(RELEASE_DIR)/reports
	@python3 scripts/spares.py $(RELEASE_DIR)/5_final.def --no-bound --keepout flow/spare_keepout.txt --congestion $(REPORT_DIR)/4_congestion.rpt \
	  > $(RELEASE_DIR)/reports/spares.rpt 2>&1; status=$$?; cat $(RELEASE_DIR)/reports/spares.rpt; exit $$status

# the spare check must reject a layout without its most needed cluster, a spare
# input moved onto a live net and a keepout gcell under a spare
spares-faults: final
	python3 tests/cases/spares_faults.py $(FLOW_DIR)/5_final.def $(SPARES_FAULTS_DIR)
