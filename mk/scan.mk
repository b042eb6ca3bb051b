# scan shift through every chain and the four-state reset check, on a level's latest database by default
SCAN_ODB ?= $(firstword $(wildcard build/$(LEVEL)/final.odb build/$(LEVEL)/placed.odb))
SCAN_LANE_ODB ?= $(firstword $(wildcard build/cclm_lane/final.odb build/cclm_lane/placed.odb))
SCAN_ARGS = --level $(LEVEL) $(if $(SCAN_ODB),--odb $(SCAN_ODB)) \
  $(if $(filter sefton_cclm,$(LEVEL)),$(if $(SCAN_LANE_ODB),--lane-odb $(SCAN_LANE_ODB))) \
  $(if $(SCAN_FAULT),--fault $(SCAN_FAULT))

.PHONY: scan-sim four-state scan-checks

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
