# Physical stages, included by the root Makefile

# OpenROAD runs on four threads whatever THREADS the rest of the build takes, because the thread
# count is part of each stage's command, and a stage gives the same result again only on the same count.
PNR_THREADS := 4
OPENROAD = openroad -threads $(PNR_THREADS) -no_init -no_splash -exit
PYTHON_EXE ?= python3
FUNC_SDC = flow/constraints/lce_func.sdc
SHIFT_SDC = flow/constraints/lce_shift.sdc

FLOORPLAN_SCRIPTS = flow/common.tcl flow/floorplan.tcl flow/macros.tcl flow/pins.tcl flow/pdn.tcl
PLACE_SCRIPTS = flow/common.tcl flow/scan.tcl flow/place.tcl flow/place_reports.tcl

.PHONY: floorplan place check-floorplan early ci-flow

# Floorplan, macros, pins and power grid
floorplan: synth
	@mkdir -p $(BUILD)/logs
	$(STAMP) $(BUILD)/2_floorplan.odb --inputs $(BUILD)/1_synth.v $(FLOORPLAN_SCRIPTS) --env FLOW_HOME -- \
	  $(OPENROAD) -log $(BUILD)/logs/2_floorplan.log flow/floorplan.tcl

# Scan, placement, repair and the placement reports
place: floorplan
	$(STAMP) $(BUILD)/3_place.odb $(BUILD)/3_place.def $(BUILD)/scan_chains.txt \
	  --inputs $(BUILD)/2_floorplan.odb $(FUNC_SDC) $(PLACE_SCRIPTS) --env FLOW_HOME -- \
	  env SDC=$(FUNC_SDC) $(OPENROAD) -log $(BUILD)/logs/3_place.log flow/place.tcl
	$(STAMP) $(BUILD)/place.png --inputs $(BUILD)/3_place.def scripts/layout_picture.py -- \
	  $(PYTHON_EXE) scripts/layout_picture.py $(BUILD)/3_place.def $(BUILD)/place.png

# Floorplan and scan targets held against the placed design
check-floorplan: place
	$(OPENROAD) -log $(BUILD)/logs/check_floorplan.log scripts/check_floorplan.tcl

# Constraints and taps in every mode, before routing
early: place
	signoff run signoff/lce.toml --early $(BUILD)/3_place.odb

ci-flow: synth floorplan place check-floorplan early

CTS_SCRIPTS = flow/common.tcl flow/clock_tree.tcl flow/scan.tcl flow/restitch.tcl flow/cts.tcl flow/cts_reports.tcl

.PHONY: cts

# Clock tree, SRAM clocks, and setup and hold repair
cts: place
	$(STAMP) $(BUILD)/4_1_tree.odb $(BUILD)/4_scan_chains.txt --inputs $(BUILD)/3_place.odb $(FUNC_SDC) $(CTS_SCRIPTS) --env FLOW_HOME -- \
	  env STEP=tree SDC=$(FUNC_SDC) $(OPENROAD) -log $(BUILD)/logs/4_1_tree.log flow/cts.tcl
	$(STAMP) $(BUILD)/4_2_shift.odb --inputs $(BUILD)/4_1_tree.odb $(SHIFT_SDC) $(CTS_SCRIPTS) --env FLOW_HOME -- \
	  env STEP=shift SDC=$(SHIFT_SDC) $(OPENROAD) -log $(BUILD)/logs/4_2_shift.log flow/cts.tcl
	$(STAMP) $(BUILD)/4_cts.odb --inputs $(BUILD)/4_2_shift.odb $(FUNC_SDC) $(CTS_SCRIPTS) --env FLOW_HOME -- \
	  env STEP=hold SDC=$(FUNC_SDC) $(OPENROAD) -log $(BUILD)/logs/4_3_hold.log flow/cts.tcl

ROUTE_SCRIPTS = flow/common.tcl flow/route.tcl flow/route_reports.tcl
ECO_SCRIPTS = flow/common.tcl flow/rvt.tcl flow/eco.tcl flow/route_reports.tcl
FINISH_SCRIPTS = flow/common.tcl flow/rvt.tcl flow/finish.tcl flow/route_reports.tcl

# Detailed routing gives the same result again only on the same thread count, so both routing
# stages run on six threads, whatever THREADS is.
ROUTE_OPENROAD = openroad -threads 6 -no_init -no_splash -exit

.PHONY: route eco finish

# Global route, repair, decaps and detailed route
route: cts
	$(STAMP) $(BUILD)/5_route.odb $(BUILD)/5_1_grt.odb --inputs $(BUILD)/4_cts.odb $(FUNC_SDC) $(ROUTE_SCRIPTS) \
	  --env FLOW_HOME -- \
	  env SDC=$(FUNC_SDC) $(ROUTE_OPENROAD) -log $(BUILD)/logs/5_route.log flow/route.tcl

# Setup, hold and slew repair by threshold swaps on the routed design's extraction (no net is routed again)
eco: route
	$(STAMP) $(BUILD)/reports/eco_swaps.txt --inputs $(BUILD)/5_route.odb $(FUNC_SDC) $(ECO_SCRIPTS) \
	  --env FLOW_HOME -- \
	  env SDC=$(FUNC_SDC) $(ROUTE_OPENROAD) -log $(BUILD)/logs/5_eco.log flow/eco.tcl
	$(STAMP) $(BUILD)/5_eco.odb --inputs $(BUILD)/5_route.odb $(BUILD)/reports/eco_swaps.txt flow/common.tcl \
	  flow/rvt.tcl flow/eco_apply.tcl --env FLOW_HOME -- \
	  $(ROUTE_OPENROAD) -log $(BUILD)/logs/5_eco_apply.log flow/eco_apply.tcl

# Fill, final database and DEF, GDS and the layout picture
finish: eco
	$(STAMP) $(BUILD)/6_final.odb $(BUILD)/6_final.def --inputs $(BUILD)/5_eco.odb $(FUNC_SDC) $(FINISH_SCRIPTS) \
	  --env FLOW_HOME -- \
	  env SDC=$(FUNC_SDC) $(ROUTE_OPENROAD) -log $(BUILD)/logs/6_finish.log flow/finish.tcl
	$(STAMP) $(BUILD)/6_final.gds --inputs $(BUILD)/6_final.def flow/stream_gds.sh flow/def_short_ends.py --env FLOW_HOME -- \
	  flow/stream_gds.sh $(BUILD)
	$(STAMP) $(BUILD)/final.png --inputs $(BUILD)/6_final.def scripts/layout_picture.py -- \
	  $(PYTHON_EXE) scripts/layout_picture.py $(BUILD)/6_final.def $(BUILD)/final.png
