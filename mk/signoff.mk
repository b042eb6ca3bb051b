.PHONY: signoff

SIGNOFF_JOBS ?= 2
SIGNOFF_LOGS = build/checks/signoff

# One line of the summary for each step: its result, name and seconds. A failing step whose name signoff/pending
# lists is marked open there, and still fails the run.
define step
	@start=$$(date +%s); \
	( $(2) ) > $(SIGNOFF_LOGS)/$(1).log 2>&1 && result=PASS || result=FAIL; \
	note=; \
	verdict=$$(grep -o '^SIGNOFF [A-Z]*' $(SIGNOFF_LOGS)/$(1).log | tail -n 1); \
	if [ $$result = FAIL ] && grep -q "No rule to make target" $(SIGNOFF_LOGS)/$(1).log; then \
	  note="no such make target"; \
	elif [ -n "$$verdict" ]; then \
	  note=$$verdict; \
	elif [ $$result = FAIL ] && grep -q "^$(1)[[:space:]]" signoff/pending; then \
	  result=OPEN; note="listed in signoff/pending"; \
	fi; \
	printf '%-4s %-22s %6d s  %s\n' $$result $(1) $$(( $$(date +%s) - start )) "$$note" | tee -a $(SIGNOFF_LOGS)/summary
endef

# signoff gives exit 0 for an open or partial run, so only its last line decides
define signoff_level
	$(call step,$(1)-signoff,signoff run signoff/$(1).toml -j $(SIGNOFF_JOBS) > $(SIGNOFF_LOGS)/$(1).signoff 2>&1; \
	  cat $(SIGNOFF_LOGS)/$(1).signoff; tail -n 1 $(SIGNOFF_LOGS)/$(1).signoff | grep -q '^SIGNOFF PASS')
endef

# the own checks read exactly what sign-off read and wrote, never a database or report left from an earlier run
FINAL_DATABASES = LANE_CHECK_ODB=$(LANE_SIGNOFF_ODB) TOP_CHECK_ODB=$(TOP_SIGNOFF_ODB)
SIGNOFF_REPORTS = LANE_REPORT=build/signoff/cclm_lane/report.json TOP_REPORT=build/signoff/sefton_cclm/report.json
SCAN_LANE = LEVEL=cclm_lane SCAN_ODB=$(LANE_SIGNOFF_ODB)
SCAN_TOP = LEVEL=sefton_cclm SCAN_ODB=$(TOP_SIGNOFF_ODB) SCAN_LANE_ODB=$(LANE_SIGNOFF_ODB)
both_levels = status=0; $(MAKE) $(1) $(SCAN_LANE) || status=1; $(MAKE) $(1) $(SCAN_TOP) || status=1; exit $$status

signoff:
	rm -rf $(SIGNOFF_LOGS)
	mkdir -p $(SIGNOFF_LOGS)

	$(call step,lane-final,$(MAKE) final LEVEL=cclm_lane NUM_CORES=$(SIGNOFF_JOBS))
	$(call step,lane-eco,$(MAKE) eco LEVEL=cclm_lane NUM_CORES=$(SIGNOFF_JOBS))
	$(call step,lane-abstract,$(MAKE) lane-abstract LEVEL=cclm_lane NUM_CORES=$(SIGNOFF_JOBS))
	$(call signoff_level,cclm_lane)

	$(call step,top-final,$(MAKE) top-final NUM_CORES=$(SIGNOFF_JOBS))
	$(call step,top-eco,$(MAKE) top-eco NUM_CORES=$(SIGNOFF_JOBS))
	$(call step,top-abstract,$(MAKE) top-abstract NUM_CORES=$(SIGNOFF_JOBS))
	$(call signoff_level,sefton_cclm)

	$(call step,slvt,$(MAKE) check-slvt $(FINAL_DATABASES))
	$(call step,lane_utilization,$(MAKE) check-utilization $(FINAL_DATABASES))
	$(call step,channels,$(MAKE) check-channels $(FINAL_DATABASES))
	$(call step,pin_order,$(MAKE) check-pin-order $(FINAL_DATABASES))
	$(call step,latency_count,$(MAKE) check-latency $(FINAL_DATABASES))
	$(call step,ir_sum,$(MAKE) check-ir-sum $(SIGNOFF_REPORTS))
	$(call step,clock_slew,$(MAKE) check-clock-slew)
	$(call step,scan_shift_sim,$(call both_levels,scan-sim))
	$(call step,four_state_sim,$(call both_levels,four-state))
	$(call step,flat_timing,$(MAKE) flat-timing FLAT_LANE_ODB=$(LANE_SIGNOFF_ODB) FLAT_TOP_ODB=$(TOP_SIGNOFF_ODB))

	@passed=$$(grep -c '^PASS' $(SIGNOFF_LOGS)/summary); \
	failed=$$(grep -c -v '^PASS' $(SIGNOFF_LOGS)/summary); \
	echo "make signoff: $$passed passed, $$failed failed or open; logs in $(SIGNOFF_LOGS)"; \
	[ $$failed -eq 0 ]
