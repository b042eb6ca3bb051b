.PHONY: top-final top-eco top-abstract top-timing top-signoff

TOP_WORK ?= $(CURDIR)/build/top_flow
TOP_RESULTS = $(TOP_WORK)/results/asap7/sefton_cclm

# the top through the clock tree, routing, fill and GDS, on the lane views that top-place uses
top-final:
	$(TOP) final
	NAMES_ODB=$(CURDIR)/build/sefton_cclm/final.odb openroad -no_splash -exit flow/sefton_cclm/unique_names.tcl
	cp $(TOP_RESULTS)/base/6_final.v build/sefton_cclm/final.v

TOP_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/sefton_cclm/config.mk \
  WORK_HOME=$(TOP_WORK) NUM_CORES=$(NUM_CORES)

# The ECO round repairs what the routed top still misses, on the flow's own extraction of it, in sessions of their
# own as on the lane, and writes its database as the fill stage of the variant eco. The flow's last step then gives
# that variant its reports, netlist, SPEF and GDS, which replace the routed top's only where the last check keeps
# the round, as on the lane. A round without edits, or one that the check does not keep, leaves the routed top as
# it is.
top-eco:
	mkdir -p $(TOP_RESULTS)/eco
	$(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/sefton_cclm/eco.tcl ECO_ODB=$(TOP_RESULTS)/base/6_final.odb \
	  ECO_SPEF=$(TOP_RESULTS)/base/6_final.spef ECO_OUTPUT=$(TOP_RESULTS)/eco/6_1_fill
	if ! grep -qx 'edits 0' $(TOP_RESULTS)/eco/6_1_fill.rpt; then \
	  ( $(call eco_route,$(TOP_ORFS),$(TOP_RESULTS)/eco/6_1_fill) ) || exit 1; \
	  if grep '^keep:' $(TOP_RESULTS)/eco/6_1_fill.rpt | tail -n 1 | grep -qx 'keep: yes'; then \
	    cp $(TOP_RESULTS)/base/6_final.sdc $(TOP_RESULTS)/eco/6_1_fill.sdc && \
	    cp $(TOP_RESULTS)/base/6_final.sdc $(TOP_RESULTS)/eco/6_final.sdc && \
	    $(TOP_ORFS) FLOW_VARIANT=eco do-6_report do-gds && \
	    cp $(TOP_RESULTS)/eco/6_final.odb build/sefton_cclm/final.odb && \
	    NAMES_ODB=$(CURDIR)/build/sefton_cclm/final.odb openroad -no_splash -exit flow/sefton_cclm/unique_names.tcl && \
	    cp $(TOP_RESULTS)/eco/6_final.gds build/sefton_cclm/final.gds && \
	    cp $(TOP_RESULTS)/eco/6_final.spef build/sefton_cclm/final.spef && \
	    cp $(TOP_RESULTS)/eco/6_final.v build/sefton_cclm/final.v || exit 1; \
	  fi; \
	fi
	cat $(TOP_RESULTS)/eco/6_1_fill.rpt
	tail -n 1 $(TOP_RESULTS)/eco/6_1_fill.rpt | grep -qx 'eco: PASS'

# Top views for the parent, one corner a session, because with several corners loaded every view gets the slow
# clock-to-output. The slow view is also the default sefton_cclm.lib.
TOP_ABSTRACT ?= $(CURDIR)/build/sefton_cclm/abstract
TOP_ABSTRACT_ODB ?= build/sefton_cclm/final.odb
TOP_ABSTRACT_SPEF ?= $(CURDIR)/build/sefton_cclm/final.spef
top-abstract:
	mkdir -p $(TOP_ABSTRACT)
	for corner in slow typical fast; do \
	  $(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/lib/abstract.tcl CORNERS=$$corner ABSTRACT_ODB=$(CURDIR)/$(TOP_ABSTRACT_ODB) \
	    ABSTRACT_SPEF=$(TOP_ABSTRACT_SPEF) ABSTRACT_DIR=$(TOP_ABSTRACT) || exit 1; \
	done
	test -s $(TOP_ABSTRACT)/sefton_cclm_typical.lib
	test -s $(TOP_ABSTRACT)/sefton_cclm_fast.lib
	test -s $(TOP_ABSTRACT)/sefton_cclm.lef
	cp $(TOP_ABSTRACT)/sefton_cclm_slow.lib $(TOP_ABSTRACT)/sefton_cclm.lib

# worst paths of a top database at both corners
TOP_TIMING_ODB ?= build/sefton_cclm/final.odb
top-timing:
	$(TOP) timing TIMING_ODB=$(TOP_TIMING_ODB)

# The full run leaves drc out until the rest passes, because at the top it takes most of the run.
TOP_SIGNOFF_CHECKS = lock,design,bench,coverage,mutants,gatesim,size,equiv,rtl,structure,crossings,placement,macros,grid,routing,antenna,power,ir,lvs,corners,parasitics,slack,clocks,electrical,sdc,constrained,exceptions,levels,goals
top-signoff:
	signoff run signoff/sefton_cclm.toml -j $(NUM_CORES) --only $(TOP_SIGNOFF_CHECKS) --out build/signoff/sefton_cclm.full
