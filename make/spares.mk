# spare cells
.PHONY: spares spares-faults

# The two settings below expand when a recipe runs, because the Makefile
# includes this file before it sets LEVEL and the level's folders.
SPARES_FAULTS_DIR = $(CHECK_DIR)/spares_faults
# After release 1.4's change has used clusters, the six-lane block's distance
# to a whole cluster is a figure; the derivative's is held to 200 um.
SPARES_BOUND = $(if $(filter hulun_iboc,$(LEVEL)),--no-bound)
# The router writes a congestion report only for a first route that
# overflows, which the derivative's does not.
SPARES_CONGESTION = $(if $(filter hulun_iboc,$(LEVEL)),--congestion $(REPORT_DIR)/4_congestion.rpt)

# census of the changed layout, spares used and left by kind, distance to the
# nearest whole cluster (a figure once a change has used clusters), spares on
# keepout gcells, and spares on the gcells that overflowed in the base's first
# global route (a figure)
spares: release
	@mkdir -p $(RELEASE_DIR)/reports
	@python3 scripts/spares.py $(RELEASE_DIR)/5_final.def $(SPARES_BOUND) --keepout $(SPARE_KEEPOUT) $(SPARES_CONGESTION) \
	  > $(RELEASE_DIR)/reports/spares.rpt 2>&1; status=$$?; cat $(RELEASE_DIR)/reports/spares.rpt; exit $$status

# the spare check must reject a layout without its most needed cluster, a spare
# input moved onto a live net and a keepout gcell under a spare
spares-faults: final
	python3 tests/cases/spares_faults.py $(FLOW_DIR)/5_final.def $(SPARES_FAULTS_DIR)
