# tool commands
SYNTH ?= gatesyn
PNR ?= laypnr
SIM ?= poppy
EQUIV ?= eqcheck

# thread counts
# gatesyn writes the same netlist at any thread count, so SYNTH_THREADS sets only its run time.
SYNTH_THREADS ?= 8
PNR_THREADS ?= 8
SIM_THREADS ?= 4
EQUIV_THREADS ?= 4

# synthesis
# $(call synth_netlist,OUTPUT_FOLDER,SDC,RTL_FILES) writes OUTPUT_FOLDER/hulun_iboc.v, report.txt and stages/.
# The script reads the SRAM view copies in build/views, and the SDC sources build/grade, so both come first.
# An SDC line that fails is only a warning to the synthesis, so the run record is kept: with it the exit
# code is 2 for such a run, which stops make.
SYNTH_SCRIPTS := tools/synth.tcl tools/synth_units.tcl
synth_netlist = mkdir -p $(1) && $(SYNTH) --run-record $(1)/run.json tools/synth.tcl $(1) $(SYNTH_THREADS) $(2) $(3)
synth_units = mkdir -p $(1) && $(SYNTH) --run-record $(1)/run.json tools/synth_units.tcl $(1) $(SYNTH_THREADS) $(2) $(3)

# layout
# $(call pnr_stage,SCRIPT) runs one flow stage from the project root.
pnr_stage = $(PNR) -no_splash -no_init -threads $(PNR_THREADS) -exit $(1)

# simulation and equivalence
# The equivalence job takes its thread count from the job file's threads key, so write EQUIV_THREADS there.
sim_run = $(SIM) sim --threads $(SIM_THREADS)
equiv_run = $(EQUIV) --config $(1)
