.PHONY: top-final top-eco top-timing top-signoff

TOP_WORK ?= $(CURDIR)/build/top_flow
TOP_RESULTS = $(TOP_WORK)/results/asap7/sefton_cclm

# the top through the clock tree, routing, fill and GDS, on the lane views that top-place uses
top-final:
	$(TOP) final
	NAMES_ODB=$(CURDIR)/build/sefton_cclm/final.odb openroad -no_splash -exit flow/sefton_cclm/unique_names.tcl

# The ECO round repairs what the routed top still misses, on the flow's own extraction of it, in sessions of their
# own as on the lane, and writes its database as the fill stage of the variant eco. The flow's last step then gives
# that variant its reports, netlist and GDS, which replace the routed top's. A round without edits leaves the
# routed top as it is.
TOP_ECO = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/sefton_cclm/config.mk \
  WORK_HOME=$(TOP_WORK) NUM_CORES=$(NUM_CORES)
top-eco:
	mkdir -p $(TOP_RESULTS)/eco
	$(TOP_ECO) run RUN_SCRIPT=$(CURDIR)/flow/sefton_cclm/eco.tcl ECO_ODB=$(TOP_RESULTS)/base/6_final.odb \
	  ECO_SPEF=$(TOP_RESULTS)/base/6_final.spef ECO_OUTPUT=$(TOP_RESULTS)/eco/6_1_fill
	if ! grep -qx 'edits 0' $(TOP_RESULTS)/eco/6_1_fill.rpt; then \
	  ( $(call eco_route,$(TOP_ECO),$(TOP_RESULTS)/eco/6_1_fill) ) && \
	  cp $(TOP_RESULTS)/base/6_final.sdc $(TOP_RESULTS)/eco/6_1_fill.sdc && \
	  cp $(TOP_RESULTS)/base/6_final.sdc $(TOP_RESULTS)/eco/6_final.sdc && \
	  $(TOP_ECO) FLOW_VARIANT=eco do-6_report do-gds && \
	  cp $(TOP_RESULTS)/eco/6_final.odb build/sefton_cclm/final.odb && \
	  NAMES_ODB=$(CURDIR)/build/sefton_cclm/final.odb openroad -no_splash -exit flow/sefton_cclm/unique_names.tcl && \
	  cp $(TOP_RESULTS)/eco/6_final.gds build/sefton_cclm/final.gds; \
	fi
	cat $(TOP_RESULTS)/eco/6_1_fill.rpt
	tail -n 1 $(TOP_RESULTS)/eco/6_1_fill.rpt | grep -qx 'eco: PASS'

# worst paths of a top database at both corners
TOP_TIMING_ODB ?= build/sefton_cclm/final.odb
top-timing:
	$(TOP) timing TIMING_ODB=$(TOP_TIMING_ODB)

# The full run leaves drc out until the rest passes, because at the top it takes most of the run.
TOP_SIGNOFF_CHECKS = lock,design,bench,coverage,mutants,gatesim,size,equiv,rtl,structure,crossings,placement,macros,grid,routing,antenna,power,ir,lvs,corners,parasitics,slack,clocks,electrical,sdc,constrained,exceptions,levels,goals
top-signoff:
	signoff run signoff/sefton_cclm.toml -j $(NUM_CORES) --only $(TOP_SIGNOFF_CHECKS) --out build/signoff/sefton_cclm.full
