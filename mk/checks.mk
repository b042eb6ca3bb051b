.PHONY: checks checks-doctored check-slvt check-utilization check-channels check-pin-order check-latency check-ir-sum \
  check-clock-slew

# the databases that sign-off reads, or the placed ones until those exist
signoff_file = $(shell python3 -c 'import tomllib; print(tomllib.load(open("signoff/$(1).toml", "rb"))["files"]["$(2)"])')
LANE_SIGNOFF_ODB = $(call signoff_file,cclm_lane,odb)
TOP_SIGNOFF_ODB = $(call signoff_file,sefton_cclm,odb)
LANE_CHECK_ODB ?= $(firstword $(wildcard $(LANE_SIGNOFF_ODB) build/cclm_lane/placed.odb) $(LANE_SIGNOFF_ODB))
TOP_CHECK_ODB ?= $(firstword $(wildcard $(TOP_SIGNOFF_ODB) build/sefton_cclm/placed.odb) $(TOP_SIGNOFF_ODB))
LANE_REPORT ?= $(firstword $(wildcard build/signoff/cclm_lane/report.json build/signoff/cclm_lane.full/report.json) \
  build/signoff/cclm_lane/report.json)
TOP_REPORT ?= $(firstword $(wildcard build/signoff/sefton_cclm/report.json build/signoff/sefton_cclm.full/report.json) \
  build/signoff/sefton_cclm/report.json)

ODB_PYTHON = openroad -python -no_splash -exit

# both levels are judged even when the first fails
check-slvt:
	status=0; \
	$(ODB_PYTHON) scripts/check_slvt.py --odb $(LANE_CHECK_ODB) $(DOCTOR) || status=1; \
	$(ODB_PYTHON) scripts/check_slvt.py --odb $(TOP_CHECK_ODB) $(DOCTOR) || status=1; \
	exit $$status

check-utilization:
	$(ODB_PYTHON) scripts/check_utilization.py --odb $(LANE_CHECK_ODB) $(DOCTOR)

check-channels:
	$(ODB_PYTHON) scripts/check_top_layout.py --item channels --odb $(TOP_CHECK_ODB) $(DOCTOR)

check-pin-order:
	$(ODB_PYTHON) scripts/check_top_layout.py --item pins --odb $(TOP_CHECK_ODB) $(DOCTOR)

check-latency:
	$(ODB_PYTHON) scripts/check_latency.py --lane $(LANE_CHECK_ODB) --top $(TOP_CHECK_ODB) $(DOCTOR)

check-ir-sum:
	python3 scripts/check_ir_sum.py --lane $(LANE_REPORT) --top $(TOP_REPORT) $(DOCTOR)

# No constraint file limits the slew on clock paths, so nothing is measured here. The clocks check of sign-off
# holds the slew at register clock pins. A limit added to sdc/ fails this target until its measurement exists.
CLOCK_SLEW_SDC ?= $(wildcard sdc/*.sdc)
check-clock-slew:
	@if grep -n -- '-clock_path' $(CLOCK_SLEW_SDC); then \
	  echo "FAIL  clock_slew  a constraint file limits the clock-path slew, and no script measures it on the final layout"; \
	  exit 1; \
	else \
	  echo "PASS  clock_slew  no set_max_transition -clock_path in $(CLOCK_SLEW_SDC)"; \
	fi

CHECK_TARGETS = check-slvt check-utilization check-channels check-pin-order check-latency check-ir-sum check-clock-slew
checks:
	@status=0; \
	for target in $(CHECK_TARGETS); do $(MAKE) --no-print-directory $$target || status=1; done; \
	exit $$status

# Each check is fed a doctored copy of its input and must fail on it. A failure counts only where the doctored
# input was read, so a missing database does not pass for a caught fault.
DOCTORED = build/checks/doctored
checks-doctored:
	@mkdir -p $(DOCTORED)
	@echo 'set_max_transition -clock_path 60 [all_clocks]' > $(DOCTORED)/clock_slew.sdc
	@status=0; \
	for target in $(CHECK_TARGETS); do \
	  $(MAKE) --no-print-directory $$target DOCTOR=--doctor CLOCK_SLEW_SDC=$(DOCTORED)/clock_slew.sdc \
	    > $(DOCTORED)/$$target.log 2>&1; \
	  result=$$?; \
	  if [ $$result -ne 0 ] && grep -q -e '^doctored:' -e '-clock_path' $(DOCTORED)/$$target.log; then \
	    echo "caught  $$target"; \
	  else \
	    echo "missed  $$target (exit $$result, see $(DOCTORED)/$$target.log)"; status=1; \
	  fi; \
	done; \
	exit $$status
