FLAT = build/flat
FLAT_KIT = $(FLOW_HOME)/platforms/asap7
FLAT_THREADS ?= 2
FLAT_TIMEOUT ?= 3600
FLAT_CORNERS ?= slow fast
FLAT_MODES ?= func scan_shift
FLAT_TIGHTEN_PS ?= 0

# the latest database of each level: routed, else placed
FLAT_LANE_ODB ?= $(firstword $(wildcard build/cclm_lane/final.odb build/cclm_lane/placed.odb))
FLAT_TOP_ODB ?= $(firstword $(wildcard build/sefton_cclm/final.odb) $(shell ls -t build/sefton_cclm/legal.odb build/sefton_cclm/placed.odb 2>/dev/null))

FLAT_LANE_NETLIST ?= $(FLAT)/lane/netlist.v
FLAT_TOP_NETLIST ?= $(FLAT)/top/netlist.v
FLAT_LANE_SPEF ?= $(FLAT)/lane/parasitics.spef
FLAT_TOP_SPEF ?= $(FLAT)/top/parasitics.spef
FLAT_LANE0_SPEF ?= $(FLAT_LANE_SPEF)
FLAT_LANE1_SPEF ?= $(FLAT_LANE_SPEF)
FLAT_LANE2_SPEF ?= $(FLAT_LANE_SPEF)
FLAT_LANE3_SPEF ?= $(FLAT_LANE_SPEF)

FLAT_SESSIONS = $(foreach corner,$(FLAT_CORNERS),$(foreach mode,$(FLAT_MODES),$(FLAT)/$(corner)/$(mode)/ports.tsv))

.PHONY: flat-timing flat-parasitics

flat-timing: $(FLAT_SESSIONS)
	python3 flow/flat/verdict.py --reports $(FLAT) --corners $(FLAT_CORNERS) --modes $(FLAT_MODES) \
	  --tighten-ps $(FLAT_TIGHTEN_PS) --parasitics "$$(cat $(FLAT)/parasitics.txt)"

flat-parasitics: $(FLAT)/lane/netlist.v $(FLAT)/top/netlist.v

$(FLAT)/lane/netlist.v: $(FLAT_LANE_ODB) flow/flat/parasitics.tcl
	@test -n "$(FLAT_LANE_ODB)" || { echo "flat timing: no lane database, neither build/cclm_lane/final.odb nor placed.odb"; exit 1; }
	mkdir -p $(@D)
	PLATFORM_DIR=$(FLAT_KIT) FLAT_ODB=$(FLAT_LANE_ODB) FLAT_RC=$(FLAT_KIT)/setRC.tcl \
	  FLAT_MACRO_LIBS="$(FLAT_KIT)/lib/NLDM/fakeregfile_64x64.lib $(FLAT_KIT)/lib/NLDM/fakeregfile_128x64.lib" \
	  FLAT_NETLIST=$(@D)/netlist.tmp FLAT_SPEF=$(@D)/parasitics.spef FLAT_KIND=$(@D)/kind.txt \
	  openroad -no_splash -threads 1 -exit flow/flat/parasitics.tcl > $(@D)/parasitics.log 2>&1
	mv $(@D)/netlist.tmp $@

$(FLAT)/top/netlist.v: $(FLAT_TOP_ODB) flow/flat/parasitics.tcl
	@test -n "$(FLAT_TOP_ODB)" || { echo "flat timing: no top database, neither build/sefton_cclm/final.odb, legal.odb nor placed.odb"; exit 1; }
	mkdir -p $(@D)
	PLATFORM_DIR=$(FLAT_KIT) FLAT_ODB=$(FLAT_TOP_ODB) FLAT_RC=flow/sefton_cclm/setrc.tcl \
	  FLAT_MACRO_LIBS=$(FLAT_KIT)/lib/NLDM/fakeram7_2048x39.lib \
	  FLAT_NETLIST=$(@D)/netlist.tmp FLAT_SPEF=$(@D)/parasitics.spef FLAT_KIND=$(@D)/kind.txt \
	  openroad -no_splash -threads 1 -exit flow/flat/parasitics.tcl > $(@D)/parasitics.log 2>&1
	mv $(@D)/netlist.tmp $@

# Clocks are propagated only when both levels are routed. The parasitics note goes into every report, and
# says so where the top was placed on another lane view than the lane database's.
$(FLAT)/parasitics.txt: $(FLAT)/lane/netlist.v $(FLAT)/top/netlist.v
	lane=$$(cut -f3 $(FLAT)/lane/kind.txt); view=$$(cut -f3 $(FLAT)/top/kind.txt); \
	  echo "lane $$(cut -f2 $(FLAT)/lane/kind.txt); top $$(cut -f2 $(FLAT)/top/kind.txt)$$( [ "$$lane" = "$$view" ] || \
	  echo "; the top was placed on a lane view of $$view um, the lane database is $$lane um")" > $@
	if [ "$$(cut -f1 $(FLAT)/lane/kind.txt)$$(cut -f1 $(FLAT)/top/kind.txt)" = routedrouted ]; then \
	  echo propagated > $(FLAT)/clocks.txt; else echo ideal > $(FLAT)/clocks.txt; fi

# the kit's sequential libraries without the clock gates' condition on their clock arc (see flat_timing.tcl)
FLAT_SEQ_LIBS = $(foreach vt,L R SL,$(foreach process,SS FF,$(FLAT)/lib/asap7sc7p5t_SEQ_$(vt)VT_$(process)_nldm_220123.lib))
FLAT_GATE_CONDITION = when : "(ENA) + (!ENA \* SE)";
$(FLAT_SEQ_LIBS): $(FLAT)/lib/%: $(FLAT_KIT)/lib/NLDM/%
	mkdir -p $(@D)
	sed '/$(FLAT_GATE_CONDITION)/d' $< > $@.tmp
	test $$(grep -c '$(FLAT_GATE_CONDITION)' $<) -gt 0
	! grep -q '$(FLAT_GATE_CONDITION)' $@.tmp
	mv $@.tmp $@

# sta reads its script while it runs, so each session runs a copy of its own
$(FLAT_SESSIONS): $(FLAT)/%/ports.tsv: $(FLAT)/parasitics.txt flow/flat/flat_timing.tcl $(wildcard sdc/sefton_cclm_*.sdc) sdc/cclm_derates.sdc \
  $(FLAT_SEQ_LIBS)
	rm -rf $(@D)
	mkdir -p $(@D)
	cp flow/flat/flat_timing.tcl $(@D)/flat_timing.tcl
	PLATFORM_DIR=$(FLAT_KIT) FLAT_SEQ_DIR=$(FLAT)/lib FLAT_CORNER=$(firstword $(subst /, ,$*)) FLAT_MODE=$(lastword $(subst /, ,$*)) \
	  FLAT_REPORTS=$(@D) FLAT_CLOCKS=$$(cat $(FLAT)/clocks.txt) FLAT_PARASITICS_NOTE="$$(cat $(FLAT)/parasitics.txt)" \
	  FLAT_LANE_NETLIST=$(FLAT_LANE_NETLIST) FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_TOP_SPEF=$(FLAT_TOP_SPEF) \
	  FLAT_LANE0_SPEF=$(FLAT_LANE0_SPEF) FLAT_LANE1_SPEF=$(FLAT_LANE1_SPEF) \
	  FLAT_LANE2_SPEF=$(FLAT_LANE2_SPEF) FLAT_LANE3_SPEF=$(FLAT_LANE3_SPEF) \
	  timeout $(FLAT_TIMEOUT) sta -no_splash -threads $(FLAT_THREADS) -exit $(@D)/flat_timing.tcl > $(@D)/sta.log 2>&1 \
	  || { tail -3 $(@D)/sta.log; rm -f $@; exit 1; }
	test -s $@
