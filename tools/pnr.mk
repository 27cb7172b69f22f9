# Layout: OpenROAD-flow-scripts run on laypnr, pictures in openroad

LAYOUT_DIR ?= $(if $(BUILD),$(BUILD),build)/layout
LAYOUT_NETLIST ?= $(if $(SYNTH_NETLIST),$(SYNTH_NETLIST),build/synth/occlusion_pme.v)
LAYOUT_SDC ?= flow/flow.sdc
LAYOUT_THREADS ?= 8
PNR_EXE ?= /usr/local/bin/laypnr
PICTURE_EXE ?= openroad

ORFS_WORK = $(abspath $(LAYOUT_DIR))/orfs
ORFS_RESULTS = $(ORFS_WORK)/results/asap7/occlusion_pme/base
# The flow's own stages run one at a time, also under CI's parallel make,
# because each starts from the database that the one before it wrote.
ORFS_MAKE = $(MAKE) --no-print-directory -j 1 -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(ORFS_WORK) \
	OPENROAD_EXE=$(PNR_EXE) \
	NUM_CORES=$(LAYOUT_THREADS) \
	SYNTH_NETLIST_FILES=$(abspath $(LAYOUT_NETLIST)) \
	SCAN_CHAIN_LIST=$(abspath $(LAYOUT_DIR))/scan_chains.tsv \
	SDC_FILE=$(ORFS_RESULTS)/1_2_yosys.sdc
PNR_RUN = $(PNR_EXE) -no_init -no_splash -threads $(LAYOUT_THREADS) -exit

ASAP7_LEF = $(FLOW_HOME)/platforms/asap7/lef
LAYOUT_LEFS = $(ASAP7_LEF)/asap7_tech_1x_201209.lef \
	$(foreach flavour,L R SL,$(ASAP7_LEF)/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
	$(foreach macro,fakeregfile_128x64 fakeram7_128x64 fakeram_256x128,$(ASAP7_LEF)/$(macro).lef)

ASAP7_LIB = $(FLOW_HOME)/platforms/asap7/lib/NLDM
TYPICAL_LIBS = $(filter-out %FAKE.lib,$(wildcard $(ASAP7_LIB)/asap7sc7p5t_*_*VT_TT_nldm_*)) \
	$(foreach macro,fakeregfile_128x64 fakeram7_128x64 fakeram_256x128,$(ASAP7_LIB)/$(macro).lib)
TYPICAL_VOLTS = 0.70
SLOW_LIBS = $(filter-out %FAKE.lib,$(wildcard $(ASAP7_LIB)/asap7sc7p5t_*_*VT_SS_nldm_*)) \
	$(foreach macro,fakeregfile_128x64 fakeram7_128x64 fakeram_256x128,$(ASAP7_LIB)/$(macro).lib)

# Floorplan variant: unset for the released floorplan; lane_columns or
# lane_sized for lane fences over the whole column or sized to the lane's
# cells, with the lane gates in their columns; lane_trunk and
# lane_sized_trunk add the trunk of those variants (clock layers, branch
# point above the stacks). The hooks read it from the environment.
FLOORPLAN ?=
export FLOORPLAN

# M7_STRAP_SHIFT (um) moves the M7 straps across the trunk, for a run that
# shows how far the clock tree moves with the grid
M7_STRAP_SHIFT ?=
export M7_STRAP_SHIFT

# CLOCK_SPINES=1 gives every regional gate a spine of four arms to tree
# roots, and is the default; CLOCK_SPINES= builds release 1.0's tree
CLOCK_SPINES ?= 1
export CLOCK_SPINES

# The router's own bound on a net's length, which the _trunk variants put on
# their trunk nets before global routing
export ROUTE_BOUNDS_TCL = $(abspath tools/route_bounds.tcl)

FLOORPLAN_INPUTS = $(LAYOUT_NETLIST) $(LAYOUT_SDC) $(wildcard constraints/*.sdc) flow/config.mk flow/outline.tcl flow/floorplan.tcl \
	flow/lane_columns.tcl flow/pins.tcl flow/scan_swap.tcl flow/taps.tcl flow/pdn.tcl flow/unit_regions.tcl flow/bumps.tcl
PLACE_INPUTS = flow/config.mk $(wildcard flow/scan_stitch.tcl flow/lane_release.tcl)
CTS_INPUTS = flow/config.mk $(wildcard flow/clock_trunk.tcl flow/post_cts.tcl flow/reset_pins.tcl) tools/route_bounds.tcl \
	$(wildcard constraints/*.sdc)
GRT_INPUTS = flow/config.mk $(wildcard flow/global_route.tcl flow/reset_pins.tcl) tools/route_bounds.tcl
DRT_INPUTS = flow/config.mk $(wildcard flow/detail_route.tcl)
ECO_INPUTS = flow/config.mk flow/eco.tcl flow/extract.tcl flow/reset_pins.tcl $(LAYOUT_SDC) $(wildcard constraints/*.sdc)
FINAL_INPUTS = flow/config.mk $(wildcard flow/final_rc.tcl)

.PHONY: floorplan place cts grt drt route final ir-floorplan ir-final check-floorplan check-floorplan-case place-report pictures \
	lane-spread layout-clean FORCE

floorplan: $(LAYOUT_DIR)/floorplan.def
place: $(LAYOUT_DIR)/place.def
cts: $(LAYOUT_DIR)/cts.def
grt: $(LAYOUT_DIR)/grt.def
drt: $(LAYOUT_DIR)/drt.def
route: $(LAYOUT_DIR)/route.def
final: $(LAYOUT_DIR)/final.def $(LAYOUT_DIR)/final.gds

# A stage is redone when the content of its inputs changes, not their dates,
# or when the floorplan variant or the strap shift does. Unset, they add
# nothing, so the released floorplan keeps its hashes.
$(LAYOUT_DIR)/%.inputs: FORCE
	@mkdir -p $(@D)
	@{ sha256sum $($(shell echo $* | tr a-z A-Z)_INPUTS); $(if $(FLOORPLAN),echo "FLOORPLAN=$(FLOORPLAN)";) \
	  $(if $(M7_STRAP_SHIFT),echo "M7_STRAP_SHIFT=$(M7_STRAP_SHIFT)";) \
	  $(if $(CLOCK_SPINES),echo "CLOCK_SPINES=$(CLOCK_SPINES)";) } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

.SECONDEXPANSION:
$(LAYOUT_DIR)/floorplan.inputs: | $$(LAYOUT_NETLIST)

$(LAYOUT_DIR)/floorplan.def: $(LAYOUT_DIR)/floorplan.inputs | $$(LAYOUT_NETLIST)
	rm -rf $(ORFS_WORK)
	mkdir -p $(ORFS_RESULTS)
	cp $(LAYOUT_NETLIST) $(ORFS_RESULTS)/1_2_yosys.v
	echo "source $(abspath $(LAYOUT_SDC))" > $(ORFS_RESULTS)/1_2_yosys.sdc
	$(ORFS_MAKE) do-1_synth do-floorplan
	cp $(ORFS_RESULTS)/2_floorplan.odb $(LAYOUT_DIR)/floorplan.odb
	cp $(ORFS_RESULTS)/2_floorplan.sdc $(LAYOUT_DIR)/floorplan.sdc
	LAYOUT_DB=$(LAYOUT_DIR)/floorplan.odb LAYOUT_DEF=$@ $(PNR_RUN) flow/write_def.tcl
	LAYOUT_DB=$(LAYOUT_DIR)/floorplan.odb LAYOUT_DIR=$(LAYOUT_DIR) SUPPLY_VOLTS=$(TYPICAL_VOLTS) \
	$(PNR_RUN) flow/bumps.tcl

$(LAYOUT_DIR)/place.def: $(LAYOUT_DIR)/floorplan.def $(LAYOUT_DIR)/place.inputs
	$(ORFS_MAKE) do-place
	cp $(ORFS_RESULTS)/3_place.odb $(LAYOUT_DIR)/place.odb
	cp $(ORFS_RESULTS)/3_place.sdc $(LAYOUT_DIR)/place.sdc
	LAYOUT_DB=$(LAYOUT_DIR)/place.odb LAYOUT_DEF=$@ $(PNR_RUN) flow/write_def.tcl

# Each later stage starts from the database that the stage before it saved.
$(LAYOUT_DIR)/cts.def: $(LAYOUT_DIR)/place.def $(LAYOUT_DIR)/cts.inputs
	$(ORFS_MAKE) do-cts
	cp $(ORFS_RESULTS)/4_cts.odb $(LAYOUT_DIR)/cts.odb
	LAYOUT_DB=$(LAYOUT_DIR)/cts.odb LAYOUT_DEF=$@ $(PNR_RUN) flow/write_def.tcl

$(LAYOUT_DIR)/grt.def: $(LAYOUT_DIR)/cts.def $(LAYOUT_DIR)/grt.inputs
	$(ORFS_MAKE) do-grt
	cp $(ORFS_RESULTS)/5_1_grt.odb $(LAYOUT_DIR)/grt.odb
	LAYOUT_DB=$(LAYOUT_DIR)/grt.odb LAYOUT_DEF=$@ $(PNR_RUN) flow/write_def.tcl

# The flow stops on a route with opens. The database is kept (flow/detail_route.tcl)
# and the rest goes on, because the sign-off routing check then counts every
# open and fault; any other failure stops here.
$(LAYOUT_DIR)/drt.def: $(LAYOUT_DIR)/grt.def $(LAYOUT_DIR)/drt.inputs
	$(ORFS_MAKE) do-5_2_route || grep -q 'Design has unrouted nets' $(ORFS_WORK)/logs/asap7/occlusion_pme/base/5_2_route.log
	cp $(ORFS_RESULTS)/5_2_route.odb $(LAYOUT_DIR)/drt.odb
	LAYOUT_DB=$(LAYOUT_DIR)/drt.odb LAYOUT_DEF=$@ $(PNR_RUN) flow/write_def.tcl

# ECO on the routed database, timed with its own extraction, then fill. The
# extraction keeps the router's open faults, which it refuses by default
# (RCX-0577), so that the repairs can run on the layout as drawn.
ECO_RULES = $(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
ECO_SLOW_LIBS = $(filter-out %FAKE.lib,$(wildcard $(ASAP7_LIB)/asap7sc7p5t_*_*VT_SS_nldm_*)) \
	$(foreach macro,fakeregfile_128x64 fakeram7_128x64 fakeram_256x128,$(ASAP7_LIB)/$(macro).lib)
ECO_FAST_LIBS = $(filter-out %FAKE.lib,$(wildcard $(ASAP7_LIB)/asap7sc7p5t_*_*VT_FF_nldm_*)) \
	$(foreach macro,fakeregfile_128x64 fakeram7_128x64 fakeram_256x128,$(ASAP7_LIB)/$(macro).lib)
ECO_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* DFFLQx4_ASAP7*

$(LAYOUT_DIR)/route.def: $(LAYOUT_DIR)/drt.def $(LAYOUT_DIR)/eco.inputs
	EXTRACT_DB=$(LAYOUT_DIR)/drt.odb EXTRACT_RULES=$(ECO_RULES) EXTRACT_OPTIONS=-allow_connection_faults \
	EXTRACT_SPEF=$(LAYOUT_DIR)/drt.spef $(PNR_RUN) flow/extract.tcl > $(LAYOUT_DIR)/extract.log 2>&1 \
	  || { tail -20 $(LAYOUT_DIR)/extract.log; exit 1; }
	ECO_DB=$(LAYOUT_DIR)/drt.odb ECO_SPEF=$(LAYOUT_DIR)/drt.spef ECO_SDC=$(LAYOUT_SDC) \
	ECO_SLOW_LIBS="$(ECO_SLOW_LIBS)" ECO_FAST_LIBS="$(ECO_FAST_LIBS)" DONT_USE_CELLS="$(ECO_DONT_USE)" \
	PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 ECO_SLEW_LIMIT=320 ECO_DRC=$(LAYOUT_DIR)/eco_drc.rpt \
	ECO_RULES=$(ECO_RULES) ECO_ROUND_SPEF=$(LAYOUT_DIR)/eco_round.spef \
	ECO_OUT=$(ORFS_RESULTS)/5_2_route.odb $(PNR_RUN) flow/eco.tcl > $(LAYOUT_DIR)/eco.log 2>&1 \
	  || { tail -20 $(LAYOUT_DIR)/eco.log; exit 1; }
	@grep '^eco:' $(LAYOUT_DIR)/eco.log
	$(ORFS_MAKE) do-5_3_fillcell do-5_route do-5_route.sdc
	cp $(ORFS_RESULTS)/5_route.odb $(LAYOUT_DIR)/route.odb
	LAYOUT_DB=$(LAYOUT_DIR)/route.odb LAYOUT_DEF=$@ $(PNR_RUN) flow/write_def.tcl

# The final database, its DEF, netlist and SDC, and the GDS merged by KLayout
# The database goes with its DEF, and the checksums of the two as written
# tell the hand-off which database the DEF came from.
$(LAYOUT_DIR)/final.def: $(LAYOUT_DIR)/route.def $(LAYOUT_DIR)/final.inputs
	$(ORFS_MAKE) do-finish
	cp $(ORFS_RESULTS)/6_final.def $@
	cp $(ORFS_RESULTS)/6_final.odb $(LAYOUT_DIR)/final.odb
	cd $(LAYOUT_DIR) && sha256sum final.odb final.def > final.sha256
	cp $(ORFS_RESULTS)/6_final.v $(LAYOUT_DIR)/final.v
	cp $(ORFS_RESULTS)/6_final.sdc $(LAYOUT_DIR)/final.sdc

$(LAYOUT_DIR)/final.gds: $(LAYOUT_DIR)/final.def
	$(ORFS_MAKE) do-gds
	cp $(ORFS_RESULTS)/6_final.gds $@

# Static IR drop at the floorplan from the bumps, with the macros' powers.
# Both estimates run at the layout's own speed grade: the clocks of its
# constraints and the limits of its level.
IR_LIMITS ?= signoff/occlusion_pme_1150mhz.limits.toml

ir-floorplan: $(LAYOUT_DIR)/floorplan.def
	LAYOUT_DB=$(LAYOUT_DIR)/floorplan.odb LAYOUT_DIR=$(LAYOUT_DIR) IR_LIBS="$(TYPICAL_LIBS)" \
	IR_SDC=$(LAYOUT_SDC) IR_LIMITS=$(IR_LIMITS) IR_VOLTS=$(TYPICAL_VOLTS) \
	$(PNR_RUN) scripts/ir_static.tcl > $(LAYOUT_DIR)/ir_floorplan.log 2>&1 \
	|| { tail -20 $(LAYOUT_DIR)/ir_floorplan.log; exit 1; }
	@grep '^ir:\|^IR ' $(LAYOUT_DIR)/ir_floorplan.log

# Static IR estimate on the routed layout, with each instance's power from the whole
# sign-off run's power report (make signoff prints it after that run)
IR_POWER_TSV ?= $(if $(BUILD),$(BUILD),build)/signoff/power/instances.tsv

ir-final: $(LAYOUT_DIR)/final.def
	@test -s $(IR_POWER_TSV) || { echo "ir-final: no power report at $(IR_POWER_TSV)"; exit 1; }
	LAYOUT_DB=$(LAYOUT_DIR)/final.odb LAYOUT_DIR=$(LAYOUT_DIR) IR_LIBS="$(TYPICAL_LIBS)" \
	IR_SDC=$(LAYOUT_SDC) IR_LIMITS=$(IR_LIMITS) IR_VOLTS=$(TYPICAL_VOLTS) \
	IR_POWER_TSV=$(IR_POWER_TSV) IR_PREFIX=ir_final \
	$(PNR_RUN) scripts/ir_static.tcl > $(LAYOUT_DIR)/ir_final.log 2>&1 \
	|| { tail -20 $(LAYOUT_DIR)/ir_final.log; exit 1; }
	@grep '^ir:\|^IR ' $(LAYOUT_DIR)/ir_final.log

check-floorplan: $(LAYOUT_DIR)/place.def
	CHECK_DEF=$(LAYOUT_DIR)/place.def CHECK_NETLIST=$(LAYOUT_NETLIST) CHECK_CONFIG=flow/config.mk \
	CHECK_LEFS="$(LAYOUT_LEFS)" \
	$(PNR_RUN) scripts/check_floorplan.tcl > $(LAYOUT_DIR)/check_floorplan.log 2>&1 \
	|| { tail -40 $(LAYOUT_DIR)/check_floorplan.log; exit 1; }
	@grep '^\(PASS\|FAIL\|SKIP\|INFO\|CHECK\) ' $(LAYOUT_DIR)/check_floorplan.log

# The check must fail on a small design that breaks each of its rules
FLOORPLAN_CASE = tests/cases/floorplan_bad
FLOORPLAN_CASE_RULES = outline utilization orientation macro_place keepout channels pin_sides pin_groups \
	layers scan_swap scan_enable chains regions

check-floorplan-case:
	@mkdir -p $(LAYOUT_DIR)
	-CHECK_DEF=$(FLOORPLAN_CASE)/bad.def CHECK_NETLIST=$(FLOORPLAN_CASE)/netlist.v CHECK_CONFIG=flow/config.mk \
	CHECK_LEFS="$(LAYOUT_LEFS)" \
	$(PNR_RUN) scripts/check_floorplan.tcl > $(LAYOUT_DIR)/check_floorplan_case.log 2>&1
	@grep '^\(PASS\|FAIL\|SKIP\|CHECK\)' $(LAYOUT_DIR)/check_floorplan_case.log
	@for rule in $(FLOORPLAN_CASE_RULES); do \
	  grep -q "^FAIL $$rule " $(LAYOUT_DIR)/check_floorplan_case.log \
	  || { echo "check-floorplan-case: $$rule did not fail"; exit 1; }; \
	done
	@grep -q '^CHECK FAIL' $(LAYOUT_DIR)/check_floorplan_case.log

place-report: $(LAYOUT_DIR)/place.def
	LAYOUT_DB=$(LAYOUT_DIR)/place.odb LAYOUT_SDC=$(LAYOUT_SDC) LAYOUT_DIR=$(LAYOUT_DIR) \
	REPORT_LIBS="$(SLOW_LIBS)" REPORT_LAYERS=M2-M7 \
	$(PNR_RUN) flow/report_place.tcl > $(LAYOUT_DIR)/report_place.log 2>&1 \
	|| { tail -20 $(LAYOUT_DIR)/report_place.log; exit 1; }
	@grep '^tns\|^wns\|^worst\|GRT-9012' $(LAYOUT_DIR)/report_place.log

# Lane registers outside their columns on the placed layout, the units that
# pull them there, and the placed picture with cells coloured by lane. The
# report reads the placed database as it stands and never redoes a stage,
# since the floorplan stage clears the flow's work folder with its logs.
lane-spread:
	@test -s $(LAYOUT_DIR)/place.odb || { echo "lane-spread: no placed database in $(LAYOUT_DIR)"; exit 1; }
	SPREAD_DB=$(LAYOUT_DIR)/place.odb SPREAD_SHAPES=$(LAYOUT_DIR)/place_lanes.txt \
	$(PNR_RUN) scripts/lane_spread.tcl > $(LAYOUT_DIR)/lane_spread.log 2>&1 \
	  || { tail -20 $(LAYOUT_DIR)/lane_spread.log; exit 1; }
	@grep -q '^SPREAD done' $(LAYOUT_DIR)/lane_spread.log || { echo "lane-spread: the report did not finish"; exit 1; }
	@grep '^SPREAD\|^PULL\|^NETS' $(LAYOUT_DIR)/lane_spread.log
	python3 scripts/lane_picture.py $(LAYOUT_DIR)/place_lanes.txt $(LAYOUT_DIR)/place_lanes.png 1600 \
	  "$(if $(FLOORPLAN),$(FLOORPLAN),released floorplan): placed cells by lane"

PICTURE_RUN = QT_QPA_PLATFORM=offscreen PICTURE_LEFS="$(LAYOUT_LEFS)" PICTURE_DIR=$(LAYOUT_DIR) \
	PICTURE_LAYERS=M2-M7 $(PICTURE_EXE) -no_init -no_splash -threads $(LAYOUT_THREADS) -exit scripts/picture.tcl

# make pictures writes the README's pictures, which are committed as generated
# files: doc/routed.png, the routed layout with cells by unit that KLayout
# draws from the shapes that openroad writes out, and doc/layout.png, a
# reduced copy of the placed layout. openroad's global route stops on the
# placed layout of run r87 (GRT-0229, an edge's usage at 65535), so the
# congestion map is no longer drawn.
pictures: $(LAYOUT_DIR)/floorplan.def $(LAYOUT_DIR)/place.def $(LAYOUT_DIR)/final.def
	PICTURE_DEF=$(LAYOUT_DIR)/floorplan.def PICTURE_CONGESTION=0 $(PICTURE_RUN)
	PICTURE_DEF=$(LAYOUT_DIR)/place.def PICTURE_CONGESTION=0 $(PICTURE_RUN)
	PICTURE_DEF=$(LAYOUT_DIR)/final.def PICTURE_CONGESTION=0 PICTURE_ROUTED=1 $(PICTURE_RUN)
	python3 scripts/routed_picture.py $(LAYOUT_DIR)/final_routed.txt $(LAYOUT_DIR)/final_routed.png 1600
	convert $(LAYOUT_DIR)/final_routed.png -resize 800x doc/routed.png
	convert $(LAYOUT_DIR)/place_layout.png -resize 800x doc/layout.png

layout-clean:
	rm -rf $(LAYOUT_DIR)
