# equivalence of the last netlist of the flow with the RTL
# Included by the root Makefile after tools/tools.mk. Only exit 0 of the checker is a pass.

EQUIV ?= eqcheck
EQUIV_THREADS ?= 4
EQUIV_BUDGET_S ?= 3600
EQUIV_NETLIST ?= build/flow/5_final.v
EQUIV_HINTS ?= build/synth/stages
EQUIV_DIR ?= build/equiv

.PHONY: equiv

equiv:
	EQUIV=$(EQUIV) SYNTH=$(SYNTH) EQUIV_DESIGN=$(or $(DESIGN_JSON),design.json) EQUIV_THREADS=$(EQUIV_THREADS) EQUIV_BUDGET_S=$(EQUIV_BUDGET_S) \
	  tools/equiv.sh $(EQUIV_NETLIST) $(EQUIV_DIR) $(EQUIV_HINTS)
