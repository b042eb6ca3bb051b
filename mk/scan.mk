# scan shift through every chain and the four-state reset check, on a level's latest database by default
SCAN_ODB ?= $(firstword $(wildcard build/$(LEVEL)/final.odb build/$(LEVEL)/placed.odb))
SCAN_LANE_ODB ?= $(firstword $(wildcard build/cclm_lane/final.odb build/cclm_lane/placed.odb))
SCAN_WORK ?= build/scan
SCAN_ARGS = --level $(LEVEL) --work $(SCAN_WORK) $(if $(SCAN_ODB),--odb $(SCAN_ODB)) \
  $(if $(filter sefton_cclm,$(LEVEL)),$(if $(SCAN_LANE_ODB),--lane-odb $(SCAN_LANE_ODB))) \
  $(if $(SCAN_FAULT),--fault $(SCAN_FAULT))

.PHONY: scan-sim four-state scan-checks scan-doctored

# SCAN_FAULT=broken, swap or gate breaks a copy of the chains, lost-reset a copy of a control output's flop
scan-sim:
	python3 scripts/scan_shift.py $(SCAN_ARGS)

four-state:
	python3 scripts/scan_four_state.py $(SCAN_ARGS)

# both checks at both levels, each run to its end
scan-checks:
	@status=0; \
	for level in cclm_lane sefton_cclm; do \
	  $(MAKE) --no-print-directory LEVEL=$$level SCAN_ODB= scan-sim || status=1; \
	  $(MAKE) --no-print-directory LEVEL=$$level SCAN_ODB= four-state || status=1; \
	done; \
	exit $$status

# Each check must fail on a broken copy of the lane. A failure counts only where the copy was broken, and
# for the four-state check only where the output behind the broken flop is among those reported unknown.
SCAN_DOCTORED = $(SCAN_WORK)/doctored
scan-doctored:
	@mkdir -p $(SCAN_DOCTORED)
	@status=0; \
	for case in scan-sim:broken scan-sim:swap scan-sim:gate four-state:lost-reset; do \
	  target=$${case%%:*}; fault=$${case##*:}; log=$(SCAN_DOCTORED)/$$target-$$fault.log; \
	  $(MAKE) --no-print-directory $$target LEVEL=cclm_lane SCAN_FAULT=$$fault > $$log 2>&1; \
	  result=$$?; \
	  output=$$(sed -n 's/^fault: .* drives \([^ ,]*\),.*/\1/p' $$log); \
	  if [ $$result -ne 0 ] && grep -q '^fault:' $$log && { [ -z "$$output" ] || grep -q "^error: $$output is" $$log; }; then \
	    echo "caught  $$target $$fault"; \
	  else \
	    echo "missed  $$target $$fault (exit $$result, see $$log)"; status=1; \
	  fi; \
	done; \
	exit $$status
