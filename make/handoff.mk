# hand-off views: GDS, LEF, Liberty and SPEF for each corner, netlist, SDC and grade set-up
.PHONY: views
views: final
	@for corner in ss tt ff; do \
	  CORNER=$$corner $(call pnr_stage,flow/views.tcl) > $(FLOW_DIR)/views_$$corner.log 2>&1 \
	    || { tail -20 $(FLOW_DIR)/views_$$corner.log; exit 1; }; \
	done
	cp constraints/*.sdc build/grade/grade.sdc scripts/grade.tcl build/handoff/
	ls build/handoff
