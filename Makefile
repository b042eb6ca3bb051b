LEVEL ?= cclm_lane
NUM_CORES ?= 4
FLOW_HOME ?= /opt/orfs/flow

# the platform's list, plus DFFHQx4, which has no scan twin
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

WORK = $(CURDIR)/build/flow/$(LEVEL)
RESULTS = $(WORK)/results/asap7/$(LEVEL)/base
PRODUCTS = build/$(LEVEL)
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/$(LEVEL)/config.mk WORK_HOME=$(WORK) \
  NUM_CORES=$(NUM_CORES) DONT_USE_CELLS='$(DONT_USE)'

.PHONY: synth floorplan gplace place cts route final gate check-floorplan early image timing ci-place ci clean transform-bench cases pinlist \
  top-place top-check top-image top-lane-abstract top-power-sources

synth:
	$(ORFS) $(RESULTS)/1_2_yosys.v
	mkdir -p $(PRODUCTS)
	cp $(RESULTS)/1_2_yosys.v $(PRODUCTS)/synth.v

floorplan: synth
	$(ORFS) floorplan

gplace: floorplan
	$(ORFS) $(RESULTS)/3_3_place_gp.odb
	cp $(RESULTS)/3_3_place_gp.odb $(PRODUCTS)/placed.odb

place: floorplan
	$(ORFS) place
	cp $(RESULTS)/3_place.odb $(PRODUCTS)/placed.odb

cts: place
	$(ORFS) cts

route: cts
	$(ORFS) route

final: route
	$(ORFS) finish
	cp $(RESULTS)/6_final.odb $(PRODUCTS)/final.odb
	cp $(RESULTS)/6_final.gds $(PRODUCTS)/final.gds
	cp $(RESULTS)/6_final.spef $(PRODUCTS)/final.spef

# constraints, macros and supplies of the placed database
gate:
	rm -f $(PRODUCTS)/gate.rpt
	-$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/lib/gate.tcl GATE_ODB=$(CURDIR)/$(PRODUCTS)/placed.odb \
	  GATE_REPORT=$(CURDIR)/$(PRODUCTS)/gate.rpt GATE_LEGAL_ODB=$(CURDIR)/$(PRODUCTS)/legal.odb
	grep -qx 'gate: PASS' $(PRODUCTS)/gate.rpt

# the gate's legalized copy of a global placement, or a detailed placement
FLOORPLAN_ODB ?= $(PRODUCTS)/legal.odb
check-floorplan:
	openroad -python -no_splash -exit scripts/check_floorplan.py --level $(LEVEL) --odb $(FLOORPLAN_ODB)

early:
	signoff run signoff/$(LEVEL).toml --early $(EARLY_INPUT) --out build/signoff/$(LEVEL).early

# worst paths of a database at both corners, against the level's own constraints
TIMING_ODB ?= $(PRODUCTS)/placed.odb
timing:
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/lib/report_timing.tcl TIMING_ODB=$(CURDIR)/$(TIMING_ODB)

# layout picture of a database, cells coloured by the unit that holds them, and the router's open violations
# from IMAGE_DRC as black squares
IMAGE_ODB ?= $(PRODUCTS)/placed.odb
IMAGE_PNG ?= $(PRODUCTS)/placed.png
image:
	IMAGE_ODB=$(CURDIR)/$(IMAGE_ODB) IMAGE_BOXES=$(CURDIR)/$(IMAGE_PNG:.png=.tsv) \
	  openroad -no_splash -exit flow/lib/dump_placement.tcl
	if [ -n "$(IMAGE_DRC)" ]; then \
	  awk '/bbox/ {gsub(/[(),]/, " "); printf "marker drc %d %d %d %d\n", $$3 * 1000, $$4 * 1000, $$6 * 1000, $$7 * 1000}' \
	    $(IMAGE_DRC) >> $(IMAGE_PNG:.png=.tsv); \
	fi
	klayout -zz -r scripts/layout_image.py -rd boxes=$(IMAGE_PNG:.png=.tsv) -rd png=$(IMAGE_PNG)

# top level through global placement on the lane's abstract, its floorplan check and picture
KIT = $(FLOW_HOME)/platforms/asap7
TOP = $(MAKE) LEVEL=sefton_cclm WORK=$(TOP_WORK)
TOP_ODB ?= build/sefton_cclm/legal.odb
TOP_PNG ?= build/sefton_cclm/placed.png
TOP_LANE_LEF = $(abspath $(or $(LANE_VIEWS),build/cclm_lane/abstract))/cclm_lane.lef
top-place:
	$(TOP) gplace gate

top-check:
	openroad -python -no_splash -exit scripts/check_top_floorplan.py --odb $(TOP_ODB)

top-image:
	@test -f $(TOP_LANE_LEF) || { echo "top-image: no lane LEF $(TOP_LANE_LEF), name the views with LANE_VIEWS"; exit 1; }
	ODB_FILE=$(CURDIR)/$(TOP_ODB) DEF_FILE=$(CURDIR)/$(TOP_ODB:.odb=.def) \
	  openroad -no_splash -exit $(FLOW_HOME)/scripts/write_def.tcl
	klayout -zz -r flow/sefton_cclm/picture.py -rd def=$(TOP_ODB:.odb=.def) -rd png=$(TOP_PNG) \
	  -rd lefs="$(wildcard $(KIT)/lef/asap7_tech_1x_201209.lef $(KIT)/lef/asap7sc7p5t_28_*_1x_220121a.lef $(KIT)/lef/fake*.lef) $(TOP_LANE_LEF)"

# lane views from the placed lane, for the top until the lane's own abstract exists
LANE_ABSTRACT = $(CURDIR)/build/top_flow/lane_abstract
top-lane-abstract:
	mkdir -p $(LANE_ABSTRACT)
	$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/cclm_lane/config.mk \
	  WORK_HOME=$(LANE_ABSTRACT)/work run RUN_SCRIPT=$(CURDIR)/flow/sefton_cclm/lane_abstract.tcl \
	  LANE_ODB=$(CURDIR)/build/cclm_lane/placed.odb LANE_ABSTRACT=$(LANE_ABSTRACT)

top-power-sources:
	openroad -python -no_splash -exit scripts/gen_power_sources.py \
	  --odb $(TOP_WORK)/results/asap7/sefton_cclm/base/2_floorplan.odb

# CI judges constraints, macros and supplies, not slack, so its global placement is not timing driven
ci-place:
	$(MAKE) LEVEL=cclm_lane gplace gate GPL_TIMING_DRIVEN=0 GPL_ROUTABILITY_DRIVEN=0 SKIP_REPORT_METRICS=1

# the transform's own bench against the model's vectors
TRANSFORM_RTL = rtl/cclm_pkg.sv rtl/cclm_clock_gate.sv rtl/cclm_fifo.sv rtl/macros/fakeregfile_64x64.sv rtl/cclm_rf64x64.sv \
  rtl/cclm_corner_turn.sv rtl/cclm_dct16.sv rtl/cclm_idct16.sv rtl/cclm_quant.sv rtl/cclm_dequant.sv rtl/cclm_transform.sv
transform-bench:
	verilator --binary --timing --assert -j $(NUM_CORES) -Wno-fatal --top-module cclm_transform_tb \
	  -Mdir build/transform_bench $(TRANSFORM_RTL) tb/cclm_transform_tb.sv
	build/transform_bench/Vcclm_transform_tb | tee build/transform_bench/run.log
	grep -q '^BENCH PASS' build/transform_bench/run.log
	! grep -q '^BENCH FAIL' build/transform_bench/run.log

# the generated bench vectors and pin list
cases:
	python3 model/gen_cases.py
	python3 model/gen_transform_cases.py

pinlist:
	python3 scripts/gen_pinlist.py

ci:
	scripts/ci.sh

clean:
	rm -rf $(WORK) $(PRODUCTS)

# targets kept by area: scan and simulation, checks, sign-off
include $(sort $(wildcard mk/*.mk))
