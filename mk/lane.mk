.PHONY: lane-pin groute eco lane-abstract

# Sources of one pass, copied from the checkout, so that an RTL commit during the pass does not start synthesis
# again. Pass them to every stage: make place VERILOG_FILES="$(cat build/lane_pd/files.txt)"
LANE_PIN = build/lane_pd
lane-pin:
	rm -rf $(LANE_PIN)/rtl
	mkdir -p $(LANE_PIN)/rtl
	cp $$(python3 scripts/design_files.py cclm_lane) $(LANE_PIN)/rtl/
	git rev-parse --short HEAD > $(LANE_PIN)/commit
	for file in $$(python3 scripts/design_files.py cclm_lane); do \
	  printf '%s ' $(CURDIR)/$(LANE_PIN)/rtl/$$(basename $$file); done > $(LANE_PIN)/files.txt

# global routing alone, to judge overflow and timing before the detailed router starts
groute: cts
	$(ORFS) $(RESULTS)/5_1_grt.odb
	cp $(RESULTS)/5_1_grt.odb $(PRODUCTS)/groute.odb

# The route and check sessions of an ECO round (flow/lib), on the repaired database $(2), with the flow's make $(1).
# While the check finds markers or open nets, the signal nets of each marker are routed again with the nets left
# without wires, up to ECO_PASSES routes.
ECO_PASSES ?= 3
define eco_route
pass=1; \
while :; do \
  $(1) run RUN_SCRIPT=$(CURDIR)/flow/lib/eco_route.tcl ECO_OUTPUT=$(2) || exit 1; \
  $(1) run RUN_SCRIPT=$(CURDIR)/flow/lib/eco_check.tcl ECO_OUTPUT=$(2) || exit 1; \
  grep '^routing markers after' $(2).rpt | tail -n 1 | grep -qx 'routing markers after 0' && \
    grep '^open nets after' $(2).rpt | tail -n 1 | grep -qx 'open nets after 0' && break; \
  [ $$pass -ge $(ECO_PASSES) ] && break; \
  $(1) run RUN_SCRIPT=$(CURDIR)/flow/lib/eco_reroute.tcl ECO_OUTPUT=$(2) || exit 1; \
  pass=$$((pass + 1)); \
done
endef

# Last setup and hold repair on the routed lane, against the flow's own extraction, in sessions of their own:
# repair, then route and check as above. A round with edits is written as the fill stage of the variant eco, whose
# last step gives it its reports, netlist, SPEF and GDS. They replace the routed lane's only where the last check
# keeps the round (flow/lib/eco_check.tcl: no marker, no open net, and setup, hold, clock slew and port buffers no
# worse than before). A round without edits, or one that the check does not keep, leaves the routed lane as it is.
ECO_RESULTS = $(WORK)/results/asap7/$(LEVEL)/eco
eco:
	mkdir -p $(ECO_RESULTS)
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/$(LEVEL)/eco.tcl ECO_ODB=$(CURDIR)/$(PRODUCTS)/final.odb \
	  ECO_SPEF=$(CURDIR)/$(PRODUCTS)/final.spef ECO_OUTPUT=$(ECO_RESULTS)/6_1_fill
	if ! grep -qx 'edits 0' $(ECO_RESULTS)/6_1_fill.rpt; then \
	  ( $(call eco_route,$(ORFS),$(ECO_RESULTS)/6_1_fill) ) || exit 1; \
	  if grep '^keep:' $(ECO_RESULTS)/6_1_fill.rpt | tail -n 1 | grep -qx 'keep: yes'; then \
	    cp $(RESULTS)/6_final.sdc $(ECO_RESULTS)/6_1_fill.sdc && \
	    $(ORFS) FLOW_VARIANT=eco do-6_report do-gds && \
	    cp $(ECO_RESULTS)/6_final.odb $(PRODUCTS)/final.odb && \
	    cp $(ECO_RESULTS)/6_final.gds $(PRODUCTS)/final.gds && \
	    cp $(ECO_RESULTS)/6_final.spef $(PRODUCTS)/final.spef || exit 1; \
	  fi; \
	fi
	cat $(ECO_RESULTS)/6_1_fill.rpt
	tail -n 1 $(ECO_RESULTS)/6_1_fill.rpt | grep -qx 'eco: PASS'

# Lane views for the top, one corner a session, because with several corners loaded every view gets the slow
# clock-to-output. The slow view is also the default cclm_lane.lib.
ABSTRACT = $(CURDIR)/$(PRODUCTS)/abstract
ABSTRACT_ODB ?= $(PRODUCTS)/final.odb
ABSTRACT_SPEF ?= $(CURDIR)/$(PRODUCTS)/final.spef
lane-abstract:
	mkdir -p $(ABSTRACT)
	for corner in slow typical fast; do \
	  $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/lib/abstract.tcl CORNERS=$$corner ABSTRACT_ODB=$(CURDIR)/$(ABSTRACT_ODB) \
	    ABSTRACT_SPEF=$(ABSTRACT_SPEF) ABSTRACT_DIR=$(ABSTRACT) || exit 1; \
	done
	test -s $(ABSTRACT)/$(LEVEL)_typical.lib
	test -s $(ABSTRACT)/$(LEVEL)_fast.lib
	test -s $(ABSTRACT)/$(LEVEL).lef
	cp $(ABSTRACT)/$(LEVEL)_slow.lib $(ABSTRACT)/$(LEVEL).lib

