# Hand-off views of the routed block, in laypnr sessions

# pnr.mk, read after this file, sets the layout folder. The targets below
# name it, so its default stands here too.
LAYOUT_DIR ?= $(if $(BUILD),$(BUILD),build)/layout
HANDOFF_DIR ?= $(if $(BUILD),$(BUILD),build)/handoff
HANDOFF_THREADS ?= 4
HANDOFF_DESIGN = occlusion_pme
HANDOFF_CORNERS = SS TT FF
HANDOFF_MODES = func scan_shift
HANDOFF_RUN = $(PNR_EXE) -no_init -no_splash -threads $(HANDOFF_THREADS) -exit
HANDOFF_TIME = /usr/bin/time -f '%e s, %M kB'
HANDOFF_RULES = $(FLOW_HOME)/platforms/asap7/rcx_patterns.rules

# laypnr's extraction refuses a layout with shorts (RCX-0577, each shorted net
# named by RCX-0572). This option keeps the faults, and the views are written
# from the routes as drawn.
HANDOFF_KEEP_FAULTS = -allow_connection_faults

HANDOFF_LIBS_SS = $(SLOW_LIBS)
HANDOFF_LIBS_TT = $(TYPICAL_LIBS)
HANDOFF_LIBS_FF = $(FAST_LIBS)

# write_timing_model counts an input's driving cell into every arc, and
# set_driving_cell names the slow library, so the models and the mode
# constraints are written from copies of the constraints without it. The
# chip gives the real drivers.
HANDOFF_SDC = $(patsubst constraints/%,$(HANDOFF_DIR)/constraints/%,$(wildcard constraints/*.sdc))

HANDOFF_VIEWS = $(addprefix $(HANDOFF_DIR)/$(HANDOFF_DESIGN),.gds .lef .v \
	$(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib _$(corner).spef) \
	$(foreach mode,$(HANDOFF_MODES),_$(mode).sdc))

VIEWS_CASE = tests/cases/views_bad
VIEWS_CASE_RULES = files lef_pins lef_supply lib_pins lib_clock

.PHONY: handoff handoff-check handoff-check-case

# The views, their check and the time that each took
handoff: handoff-check
	@cd $(HANDOFF_DIR)/logs && grep -H . *.time
	@grep -h '^\[ERROR RCX\|^VIEWS extraction' $(HANDOFF_DIR)/logs/corner_*.log || true

handoff-check: $(HANDOFF_VIEWS)
	tclsh scripts/check_views.tcl $(HANDOFF_DIR) $(HANDOFF_DESIGN) > $(HANDOFF_DIR)/check_views.log 2>&1; \
	status=$$?; grep '^\(PASS\|FAIL\|CHECK\)' $(HANDOFF_DIR)/check_views.log; exit $$status

$(HANDOFF_DIR)/constraints/%.sdc: constraints/%.sdc
	@mkdir -p $(@D)
	sed '/set_driving_cell/d' $< > $@

$(HANDOFF_DIR)/$(HANDOFF_DESIGN).gds: $(LAYOUT_DIR)/final.gds
	@mkdir -p $(@D)/logs
	$(HANDOFF_TIME) -o $(@D)/logs/gds.time cp $< $@

$(HANDOFF_DIR)/$(HANDOFF_DESIGN).v: $(LAYOUT_DIR)/final.def
	@mkdir -p $(@D)/logs
	$(HANDOFF_TIME) -o $(@D)/logs/netlist.time cp $(LAYOUT_DIR)/final.v $@

$(HANDOFF_DIR)/$(HANDOFF_DESIGN).lef: $(LAYOUT_DIR)/final.def flow/write_views.tcl
	@mkdir -p $(@D)/logs
	VIEW_STEP=abstract VIEW_DB=$(LAYOUT_DIR)/route.odb VIEW_LEF=$@ \
	$(HANDOFF_TIME) -o $(@D)/logs/abstract.time $(HANDOFF_RUN) flow/write_views.tcl \
	  > $(@D)/logs/abstract.log 2>&1 || { tail -20 $(@D)/logs/abstract.log; rm -f $@; exit 1; }

# One session a corner, because with several corners loaded a model takes
# the slow corner's clock-to-output at every corner
$(HANDOFF_DIR)/$(HANDOFF_DESIGN)_%.lib $(HANDOFF_DIR)/$(HANDOFF_DESIGN)_%.spef: \
	$(LAYOUT_DIR)/final.def flow/write_views.tcl $(HANDOFF_SDC)
	@mkdir -p $(@D)/logs
	VIEW_STEP=corner VIEW_DB=$(LAYOUT_DIR)/route.odb VIEW_CORNER=$* VIEW_LIBS="$* {$(HANDOFF_LIBS_$*)}" \
	VIEW_RULES=$(HANDOFF_RULES) VIEW_KEEP_FAULTS="$(HANDOFF_KEEP_FAULTS)" VIEW_SDC=$(HANDOFF_DIR)/constraints/func.sdc \
	VIEW_SPEF=$(@D)/$(HANDOFF_DESIGN)_$*.spef VIEW_LIB=$(@D)/$(HANDOFF_DESIGN)_$*.lib \
	$(HANDOFF_TIME) -o $(@D)/logs/corner_$*.time $(HANDOFF_RUN) flow/write_views.tcl \
	  > $(@D)/logs/corner_$*.log 2>&1 \
	  || { tail -20 $(@D)/logs/corner_$*.log; rm -f $(@D)/$(HANDOFF_DESIGN)_$*.lib $(@D)/$(HANDOFF_DESIGN)_$*.spef; exit 1; }

# The constraints as the chip reads them, with the reference pins chosen over
# all three corners
$(HANDOFF_DIR)/$(HANDOFF_DESIGN)_%.sdc: $(HANDOFF_DIR)/$(HANDOFF_DESIGN)_SS.spef flow/write_views.tcl $(HANDOFF_SDC)
	@mkdir -p $(@D)/logs
	VIEW_STEP=mode VIEW_DB=$(LAYOUT_DIR)/route.odb \
	VIEW_LIBS="$(foreach corner,$(HANDOFF_CORNERS),$(corner) {$(HANDOFF_LIBS_$(corner))})" \
	VIEW_SPEF=$< VIEW_SDC=$(HANDOFF_DIR)/constraints/$*.sdc VIEW_MODE_SDC=$@ \
	$(HANDOFF_TIME) -o $(@D)/logs/mode_$*.time $(HANDOFF_RUN) flow/write_views.tcl \
	  > $(@D)/logs/mode_$*.log 2>&1 || { tail -20 $(@D)/logs/mode_$*.log; rm -f $@; exit 1; }

# The check must fail on a set of views that breaks each of its rules
handoff-check-case:
	@mkdir -p $(HANDOFF_DIR)
	@status=0; tclsh scripts/check_views.tcl $(VIEWS_CASE) $(HANDOFF_DESIGN) > $(HANDOFF_DIR)/check_views_case.log 2>&1 \
	  || status=$$?; \
	grep '^\(PASS\|FAIL\|CHECK\)' $(HANDOFF_DIR)/check_views_case.log; \
	test $$status -eq 1 || { echo "handoff-check-case: the check ended with $$status, not 1"; exit 1; }; \
	for rule in $(VIEWS_CASE_RULES); do \
	  grep -q "^FAIL $$rule " $(HANDOFF_DIR)/check_views_case.log \
	  || { echo "handoff-check-case: $$rule did not fail"; exit 1; }; \
	done; \
	grep -q '^CHECK FAIL' $(HANDOFF_DIR)/check_views_case.log
