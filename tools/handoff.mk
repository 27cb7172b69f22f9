# Hand-off views of the routed block, in laypnr sessions

# pnr.mk, read after this file, sets the layout folder. The targets below
# name it, so its default stands here too.
LAYOUT_DIR ?= $(if $(BUILD),$(BUILD),build)/layout
HANDOFF_DIR ?= $(if $(BUILD),$(BUILD),build)/handoff
HANDOFF_THREADS ?= 4
HANDOFF_DESIGN = occlusion_pme
HANDOFF_CORNERS = SS TT FF
# Views are named after their constraints: those of the 1.15 GHz speed grade
# (func_1150mhz and scan_shift) and, beside them, the functional mode at
# 1.05 GHz (func), all from the one layout. HANDOFF_MAIN_MODE is the grade's
# functional mode, which the figures and the failing cases read.
HANDOFF_GRADE_MODES = func_1150mhz scan_shift
HANDOFF_BASE_MODES = func
HANDOFF_MODES = $(HANDOFF_GRADE_MODES) $(HANDOFF_BASE_MODES)
HANDOFF_MAIN_MODE = func_1150mhz
HANDOFF_RUN = $(PNR_EXE) -no_init -no_splash -threads $(HANDOFF_THREADS) -exit
HANDOFF_TIME = /usr/bin/time -f '%e s, %M kB'
HANDOFF_RULES = $(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
HANDOFF_WORK = $(HANDOFF_DIR)/work
HANDOFF_DB = $(HANDOFF_DIR)/$(HANDOFF_DESIGN).odb

# The configuration whose layout goes out
SIGNOFF_CONFIG ?= signoff/occlusion_pme_1150mhz.toml

HANDOFF_LIBS_SS = $(SLOW_LIBS)
HANDOFF_LIBS_TT = $(TYPICAL_LIBS)
HANDOFF_LIBS_FF = $(FAST_LIBS)

# The top that the abstract check times, with the block as one instance
ABSTRACT_TOP = $(HANDOFF_DESIGN)_top
ABSTRACT_INSTANCE = u_pme

# scan_en is measured once, at SS in scan shift mode.
HANDOFF_SCAN_EN = $(HANDOFF_DIR)/scan_en_arrival.txt
HANDOFF_SCAN_EN_RUN = scan_shift_SS

HANDOFF_VIEWS = $(addprefix $(HANDOFF_DIR)/$(HANDOFF_DESIGN),.odb .gds .lef .v .spef \
	$(foreach corner,$(HANDOFF_CORNERS), \
	  $(foreach mode,$(HANDOFF_MODES),_$(mode)_$(corner).lib _$(mode)_$(corner).sdc))) $(HANDOFF_SCAN_EN)
HANDOFF_TABLES = $(foreach corner,$(HANDOFF_CORNERS),$(foreach mode,$(HANDOFF_MODES), \
	$(HANDOFF_DIR)/trunk/trunk_$(mode)_$(corner).csv))
ABSTRACT_RESULTS = $(foreach corner,$(HANDOFF_CORNERS),$(foreach mode,$(HANDOFF_MODES), \
	$(HANDOFF_WORK)/ports_flat_$(mode)_$(corner).txt $(HANDOFF_WORK)/ports_abstract_$(mode)_$(corner).txt))

VIEWS_CASE = tests/cases/views_bad
VIEWS_CASE_MODES = func scan_shift func_1150mhz
VIEWS_CASE_RULES = files lef_pins lef_edge lef_supply lef_obs lib_pins lib_clock sdc_corners sdc_grade scan_en
ABSTRACT_OPEN = tests/abstract_open

.PHONY: handoff handoff-check handoff-check-case handoff-identity handoff-identity-case abstract-check abstract-check-case trunk-tables \
	trunk-summary handoff-figures

# The views, their checks, the trunk tables and the time that each took
handoff: handoff-check handoff-identity abstract-check trunk-tables
	@sed -n 's/^\(latest\|earliest\|before_next_edge\|after_last_edge\) /SCAN_EN &/p' $(HANDOFF_SCAN_EN)
	@cd $(HANDOFF_DIR)/logs && grep -H . *.time | sed 's/^/TIME /'

trunk-tables: $(HANDOFF_TABLES)

# The figures that the integration notes quote, with the file that gives each
trunk-summary: $(HANDOFF_TABLES)
	python3 scripts/trunk_summary.py $(HANDOFF_DIR)/trunk $(HANDOFF_MAIN_MODE)

handoff-figures: handoff
	python3 scripts/handoff_figures.py $(if $(BUILD),$(BUILD),build) $(HANDOFF_DESIGN) $(HANDOFF_MAIN_MODE)

handoff-check: $(HANDOFF_VIEWS)
	tclsh scripts/check_views.tcl $(HANDOFF_DIR) $(HANDOFF_DESIGN) "$(HANDOFF_MODES)" > $(HANDOFF_DIR)/check_views.log 2>&1; \
	status=$$?; grep '^\(PASS\|FAIL\|CHECK\)' $(HANDOFF_DIR)/check_views.log; exit $$status

# The database, DEF and GDS that go out must be those that sign-off judged.
handoff-identity: $(HANDOFF_DB) $(HANDOFF_DIR)/$(HANDOFF_DESIGN).gds
	@mkdir -p $(HANDOFF_WORK)
	VIEW_STEP=def VIEW_DB=$(HANDOFF_DB) VIEW_DEF=$(HANDOFF_WORK)/from_odb.def \
	$(HANDOFF_RUN) flow/write_views.tcl > $(HANDOFF_DIR)/logs/identity_def.log 2>&1 \
	  || { tail -20 $(HANDOFF_DIR)/logs/identity_def.log; exit 1; }
	python3 scripts/check_identity.py $(SIGNOFF_CONFIG) $(if $(BUILD),$(BUILD),build) $(HANDOFF_DIR) \
	  $(HANDOFF_DESIGN) $(HANDOFF_WORK)/from_odb.def $(LAYOUT_DIR) > $(HANDOFF_DIR)/identity.log 2>&1; \
	status=$$?; cat $(HANDOFF_DIR)/identity.log; exit $$status

# A layout built before the final stage kept its database has it only under
# the flow's own name.
$(LAYOUT_DIR)/final.odb: $(LAYOUT_DIR)/final.def
	cp $(ORFS_RESULTS)/6_final.odb $@

$(HANDOFF_DB): $(LAYOUT_DIR)/final.odb
	@mkdir -p $(@D)/logs
	cp $< $@

$(HANDOFF_DIR)/$(HANDOFF_DESIGN).gds: $(LAYOUT_DIR)/final.gds
	@mkdir -p $(@D)/logs
	$(HANDOFF_TIME) -o $(@D)/logs/gds.time cp $< $@

$(HANDOFF_DIR)/$(HANDOFF_DESIGN).v: $(LAYOUT_DIR)/final.def
	@mkdir -p $(@D)/logs
	$(HANDOFF_TIME) -o $(@D)/logs/netlist.time cp $(LAYOUT_DIR)/final.v $@

# Only the supply mesh may run on M8 and M9, which the abstract leaves free.
$(HANDOFF_DIR)/$(HANDOFF_DESIGN).lef: $(HANDOFF_DB) flow/write_views.tcl
	@mkdir -p $(HANDOFF_WORK)
	awk '/^NETS /{nets=1} /^END NETS/{nets=0} nets && / M[89] /{print "signal route on M8 or M9: " $$0; found=1; exit} \
	  END{exit found}' $(LAYOUT_DIR)/final.def
	VIEW_STEP=abstract VIEW_DB=$(HANDOFF_DB) VIEW_LEF=$@ VIEW_LEF_FULL=$(HANDOFF_WORK)/bloated.lef \
	$(HANDOFF_TIME) -o $(@D)/logs/abstract.time $(HANDOFF_RUN) flow/write_views.tcl \
	  > $(@D)/logs/abstract.log 2>&1 || { tail -20 $(@D)/logs/abstract.log; rm -f $@; exit 1; }

# Extraction without its option for connection faults, so that a layout with
# a short or open stops here (RCX-0577, the nets named by RCX-0572). ASAP7
# has one set of extraction rules, so one SPEF serves every corner, and the
# per-corner copies of earlier builds are removed.
$(HANDOFF_DIR)/$(HANDOFF_DESIGN).spef: $(HANDOFF_DB) flow/write_views.tcl
	@mkdir -p $(HANDOFF_WORK)
	rm -f $(foreach corner,$(HANDOFF_CORNERS),$(@D)/$(HANDOFF_DESIGN)_$(corner).spef $(HANDOFF_WORK)/top_$(corner).spef \
	  $(@D)/logs/extract_$(corner).log $(@D)/logs/extract_$(corner).time)
	VIEW_STEP=extract VIEW_DB=$(HANDOFF_DB) VIEW_RULES=$(HANDOFF_RULES) VIEW_SPEF=$@ \
	$(HANDOFF_TIME) -o $(@D)/logs/extract.time $(HANDOFF_RUN) flow/write_views.tcl \
	  > $(@D)/logs/extract.log 2>&1 \
	  || { grep 'RCX-05' $(@D)/logs/extract.log; tail -20 $(@D)/logs/extract.log; rm -f $@; exit 1; }

# The block's parasitics as the one-instance top sees them
$(HANDOFF_WORK)/top.spef: $(HANDOFF_DIR)/$(HANDOFF_DESIGN).spef scripts/lift_spef.py
	python3 scripts/lift_spef.py $< $(ABSTRACT_TOP) $(ABSTRACT_INSTANCE) $@

$(HANDOFF_WORK)/top.v: $(HANDOFF_DIR)/$(HANDOFF_DESIGN).v scripts/wrap_block.tcl
	tclsh scripts/wrap_block.tcl $< $(HANDOFF_DESIGN) $(ABSTRACT_TOP) $(ABSTRACT_INSTANCE) $@

# Each mode at each corner, in sessions of their own: arrivals and trunk
# tables under sign-off's constraints (and the scan enable's arrivals once),
# the written constraints, the model (from the constraints without
# set_driving_cell, which the model writer would count into every arc), and
# the port paths timed flat and through the model.
define HANDOFF_CORNER_MODE
$(HANDOFF_WORK)/arrivals_$(1)_$(2).txt $(HANDOFF_DIR)/trunk/trunk_$(1)_$(2).csv \
	$(if $(filter $(HANDOFF_SCAN_EN_RUN),$(1)_$(2)),$(HANDOFF_SCAN_EN)) &: \
	$(HANDOFF_DIR)/$(HANDOFF_DESIGN).spef flow/write_views.tcl scripts/clock_table.tcl scripts/port_slacks.tcl \
	$(wildcard constraints/*.sdc)
	@mkdir -p $(HANDOFF_DIR)/trunk $(HANDOFF_WORK)
	VIEW_STEP=measure VIEW_DB=$(HANDOFF_DB) VIEW_CORNER=$(2) VIEW_LIBS="$(2) {$$(HANDOFF_LIBS_$(2))}" \
	VIEW_SPEF=$$< VIEW_SDC=constraints/$(1).sdc VIEW_ARRIVALS=$(HANDOFF_WORK)/arrivals_$(1)_$(2).txt \
	VIEW_TABLE=$(HANDOFF_DIR)/trunk/trunk_$(1)_$(2).csv VIEW_GATES=$(HANDOFF_DIR)/trunk/gates_$(1)_$(2).csv \
	PORT_SLACKS=$(HANDOFF_WORK)/ports_signoff_$(1)_$(2).txt \
	$(if $(filter $(HANDOFF_SCAN_EN_RUN),$(1)_$(2)),VIEW_SCAN_EN=$(HANDOFF_SCAN_EN)) \
	$(HANDOFF_TIME) -o $(HANDOFF_DIR)/logs/measure_$(1)_$(2).time $$(HANDOFF_RUN) flow/write_views.tcl \
	  > $(HANDOFF_DIR)/logs/measure_$(1)_$(2).log 2>&1 \
	  || { tail -20 $(HANDOFF_DIR)/logs/measure_$(1)_$(2).log; exit 1; }

$(HANDOFF_DIR)/$(HANDOFF_DESIGN)_$(1)_$(2).sdc: $(HANDOFF_WORK)/arrivals_$(1)_$(2).txt scripts/write_sdc.tcl \
	$(wildcard constraints/*.sdc)
	tclsh scripts/write_sdc.tcl constraints/$(1).sdc $$< $(2) $$@

$(HANDOFF_WORK)/model_$(1)_$(2).sdc: $(HANDOFF_DIR)/$(HANDOFF_DESIGN)_$(1)_$(2).sdc
	sed '/^set_driving_cell/d' $$< > $$@

$(HANDOFF_DIR)/$(HANDOFF_DESIGN)_$(1)_$(2).lib: $(HANDOFF_WORK)/model_$(1)_$(2).sdc \
	$(HANDOFF_DIR)/$(HANDOFF_DESIGN).spef flow/write_views.tcl
	VIEW_STEP=model VIEW_DB=$(HANDOFF_DB) VIEW_CORNER=$(2) VIEW_LIBS="$(2) {$$(HANDOFF_LIBS_$(2))}" \
	VIEW_SPEF=$(HANDOFF_DIR)/$(HANDOFF_DESIGN).spef VIEW_SDC=$$< VIEW_LIB=$$@ \
	VIEW_RAW_LIB=$(HANDOFF_WORK)/raw_$(1)_$(2).lib VIEW_IDEAL_LIB=$(HANDOFF_WORK)/ideal_$(1)_$(2).lib \
	VIEW_LIB_NAME=$(HANDOFF_DESIGN)_$(1)_$(2) VIEW_ARRIVALS=$(HANDOFF_WORK)/arrivals_$(1)_$(2).txt \
	$(HANDOFF_TIME) -o $(HANDOFF_DIR)/logs/model_$(1)_$(2).time $$(HANDOFF_RUN) flow/write_views.tcl \
	  > $(HANDOFF_DIR)/logs/model_$(1)_$(2).log 2>&1 \
	  || { tail -20 $(HANDOFF_DIR)/logs/model_$(1)_$(2).log; rm -f $$@; exit 1; }

$(HANDOFF_WORK)/ports_flat_$(1)_$(2).txt: $(HANDOFF_WORK)/top.spef $(HANDOFF_WORK)/top.v \
	$(HANDOFF_DIR)/$(HANDOFF_DESIGN)_$(1)_$(2).sdc scripts/check_abstract.tcl scripts/port_slacks.tcl
	ABSTRACT_VIEW=flat ABSTRACT_LIBS="$$(HANDOFF_LIBS_$(2))" ABSTRACT_NETLIST=$(HANDOFF_DIR)/$(HANDOFF_DESIGN).v \
	ABSTRACT_TOP=$(HANDOFF_WORK)/top.v ABSTRACT_TOP_NAME=$(ABSTRACT_TOP) ABSTRACT_DESIGN=$(HANDOFF_DESIGN) \
	ABSTRACT_SPEF=$$< ABSTRACT_SDC=$(HANDOFF_DIR)/$(HANDOFF_DESIGN)_$(1)_$(2).sdc PORT_SLACKS=$$@ \
	$(HANDOFF_TIME) -o $(HANDOFF_DIR)/logs/flat_$(1)_$(2).time $$(HANDOFF_RUN) scripts/check_abstract.tcl \
	  > $(HANDOFF_DIR)/logs/flat_$(1)_$(2).log 2>&1 \
	  || { tail -20 $(HANDOFF_DIR)/logs/flat_$(1)_$(2).log; rm -f $$@; exit 1; }

$(HANDOFF_WORK)/ports_abstract_$(1)_$(2).txt: $(HANDOFF_DIR)/$(HANDOFF_DESIGN)_$(1)_$(2).lib $(HANDOFF_WORK)/top.v \
	$(HANDOFF_DIR)/$(HANDOFF_DESIGN)_$(1)_$(2).sdc scripts/check_abstract.tcl scripts/port_slacks.tcl
	ABSTRACT_VIEW=abstract ABSTRACT_LIBS="$$(HANDOFF_LIBS_$(2))" ABSTRACT_MODEL=$$< \
	ABSTRACT_TOP=$(HANDOFF_WORK)/top.v ABSTRACT_TOP_NAME=$(ABSTRACT_TOP) ABSTRACT_DESIGN=$(HANDOFF_DESIGN) \
	ABSTRACT_SDC=$(HANDOFF_DIR)/$(HANDOFF_DESIGN)_$(1)_$(2).sdc PORT_SLACKS=$$@ \
	$(HANDOFF_TIME) -o $(HANDOFF_DIR)/logs/abstract_$(1)_$(2).time $$(HANDOFF_RUN) scripts/check_abstract.tcl \
	  > $(HANDOFF_DIR)/logs/abstract_$(1)_$(2).log 2>&1 \
	  || { tail -20 $(HANDOFF_DIR)/logs/abstract_$(1)_$(2).log; rm -f $$@; exit 1; }
endef
$(foreach corner,$(HANDOFF_CORNERS),$(foreach mode,$(HANDOFF_MODES), \
	$(eval $(call HANDOFF_CORNER_MODE,$(mode),$(corner)))))

# Port paths through each model against the flat block, and the written
# constraints against sign-off's own
abstract-check: $(ABSTRACT_RESULTS)
	tclsh scripts/compare_ports.tcl $(HANDOFF_WORK) $(HANDOFF_DIR) $(HANDOFF_DESIGN) $(ABSTRACT_OPEN) \
	  "$(HANDOFF_MODES)" "$(HANDOFF_CORNERS)" > $(HANDOFF_DIR)/check_abstract.log 2>&1; \
	status=$$?; grep '^\(PASS\|FAIL\|OPEN\|NOTE\|CHECK\)' $(HANDOFF_DIR)/check_abstract.log; exit $$status

# The check must fail on a model of the grade's functional mode at SS whose
# clock-to-output arcs on cpl_data are 10 ps late, on those ports alone, and
# on that mode's model as the writer gives it, whose setup arcs from the
# resets into the other clock count that clock's latency, on those alone.
# rst_core_n's arc into pclk is hidden behind its clk_core setup in the
# pin's own row, so it must fail in its row for pclk.
ABSTRACT_CASE_DIR = $(HANDOFF_DIR)/abstract_case
ABSTRACT_RAW_CASE_DIR = $(HANDOFF_DIR)/abstract_raw_case
abstract-check-case: $(HANDOFF_WORK)/ports_flat_$(HANDOFF_MAIN_MODE)_SS.txt $(HANDOFF_DIR)/$(HANDOFF_DESIGN)_$(HANDOFF_MAIN_MODE)_SS.lib
	@mkdir -p $(ABSTRACT_CASE_DIR)/work
	tclsh scripts/skew_lib.tcl 'cpl_data\[*\]' 10 $(HANDOFF_DIR)/$(HANDOFF_DESIGN)_$(HANDOFF_MAIN_MODE)_SS.lib \
	  $(ABSTRACT_CASE_DIR)/$(HANDOFF_DESIGN)_$(HANDOFF_MAIN_MODE)_SS.lib
	cp $(HANDOFF_WORK)/ports_flat_$(HANDOFF_MAIN_MODE)_SS.txt $(ABSTRACT_CASE_DIR)/work/
	ABSTRACT_VIEW=abstract ABSTRACT_LIBS="$(HANDOFF_LIBS_SS)" ABSTRACT_MODEL=$(ABSTRACT_CASE_DIR)/$(HANDOFF_DESIGN)_$(HANDOFF_MAIN_MODE)_SS.lib \
	ABSTRACT_TOP=$(HANDOFF_WORK)/top.v ABSTRACT_TOP_NAME=$(ABSTRACT_TOP) ABSTRACT_DESIGN=$(HANDOFF_DESIGN) \
	ABSTRACT_SDC=$(HANDOFF_DIR)/$(HANDOFF_DESIGN)_$(HANDOFF_MAIN_MODE)_SS.sdc PORT_SLACKS=$(ABSTRACT_CASE_DIR)/work/ports_abstract_$(HANDOFF_MAIN_MODE)_SS.txt \
	$(HANDOFF_RUN) scripts/check_abstract.tcl > $(ABSTRACT_CASE_DIR)/abstract.log 2>&1 \
	  || { tail -20 $(ABSTRACT_CASE_DIR)/abstract.log; exit 1; }
	@status=0; tclsh scripts/compare_ports.tcl $(ABSTRACT_CASE_DIR)/work $(ABSTRACT_CASE_DIR) $(HANDOFF_DESIGN) \
	  $(ABSTRACT_OPEN) $(HANDOFF_MAIN_MODE) SS > $(ABSTRACT_CASE_DIR)/check.log 2>&1 || status=$$?; \
	grep '^\(PASS\|FAIL\|OPEN\|CHECK\)' $(ABSTRACT_CASE_DIR)/check.log | cut -c1-160; \
	test $$status -eq 1 || { echo "abstract-check-case: the check ended with $$status, not 1"; exit 1; }; \
	grep -q '^FAIL abstract .* cpl_data\[' $(ABSTRACT_CASE_DIR)/check.log \
	  || { echo "abstract-check-case: cpl_data was not failed"; exit 1; }; \
	! grep '^FAIL abstract ' $(ABSTRACT_CASE_DIR)/check.log | grep -v ' cpl_data\[' \
	  || { echo "abstract-check-case: a port other than cpl_data failed"; exit 1; }
	@mkdir -p $(ABSTRACT_RAW_CASE_DIR)/work
	cp $(HANDOFF_WORK)/raw_$(HANDOFF_MAIN_MODE)_SS.lib $(ABSTRACT_RAW_CASE_DIR)/$(HANDOFF_DESIGN)_$(HANDOFF_MAIN_MODE)_SS.lib
	cp $(HANDOFF_WORK)/ports_flat_$(HANDOFF_MAIN_MODE)_SS.txt $(ABSTRACT_RAW_CASE_DIR)/work/
	ABSTRACT_VIEW=abstract ABSTRACT_LIBS="$(HANDOFF_LIBS_SS)" ABSTRACT_MODEL=$(ABSTRACT_RAW_CASE_DIR)/$(HANDOFF_DESIGN)_$(HANDOFF_MAIN_MODE)_SS.lib \
	ABSTRACT_TOP=$(HANDOFF_WORK)/top.v ABSTRACT_TOP_NAME=$(ABSTRACT_TOP) ABSTRACT_DESIGN=$(HANDOFF_DESIGN) \
	ABSTRACT_SDC=$(HANDOFF_DIR)/$(HANDOFF_DESIGN)_$(HANDOFF_MAIN_MODE)_SS.sdc PORT_SLACKS=$(ABSTRACT_RAW_CASE_DIR)/work/ports_abstract_$(HANDOFF_MAIN_MODE)_SS.txt \
	$(HANDOFF_RUN) scripts/check_abstract.tcl > $(ABSTRACT_RAW_CASE_DIR)/abstract.log 2>&1 \
	  || { tail -20 $(ABSTRACT_RAW_CASE_DIR)/abstract.log; exit 1; }
	@status=0; tclsh scripts/compare_ports.tcl $(ABSTRACT_RAW_CASE_DIR)/work $(ABSTRACT_RAW_CASE_DIR) $(HANDOFF_DESIGN) \
	  $(ABSTRACT_OPEN) $(HANDOFF_MAIN_MODE) SS > $(ABSTRACT_RAW_CASE_DIR)/check.log 2>&1 || status=$$?; \
	grep '^\(PASS\|FAIL\|OPEN\|CHECK\)' $(ABSTRACT_RAW_CASE_DIR)/check.log | cut -c1-160; \
	test $$status -eq 1 || { echo "abstract-check-case: the unmended model ended the check with $$status, not 1"; exit 1; }; \
	grep -q '^FAIL abstract $(HANDOFF_MAIN_MODE) SS rst_core_n@pclk setup ' $(ABSTRACT_RAW_CASE_DIR)/check.log \
	  || { echo "abstract-check-case: rst_core_n's setup into pclk was not failed"; exit 1; }; \
	grep -q '^FAIL abstract $(HANDOFF_MAIN_MODE) SS presetn setup ' $(ABSTRACT_RAW_CASE_DIR)/check.log \
	  || { echo "abstract-check-case: presetn's setup was not failed"; exit 1; }; \
	! grep '^FAIL abstract ' $(ABSTRACT_RAW_CASE_DIR)/check.log | grep -v ' \(presetn\|presetn@clk_core\|rst_core_n@pclk\) setup ' \
	  || { echo "abstract-check-case: the unmended model failed on another port check"; exit 1; }

# The identity check must fail on an empty GDS and on the DEF of detailed
# routing before repair, which was written from another database
IDENTITY_CASE_DIR = $(HANDOFF_DIR)/identity_case
handoff-identity-case: $(LAYOUT_DIR)/drt.def
	@mkdir -p $(IDENTITY_CASE_DIR)
	@: > $(IDENTITY_CASE_DIR)/$(HANDOFF_DESIGN).gds
	@status=0; python3 scripts/check_identity.py signoff/occlusion_pme.toml $(if $(BUILD),$(BUILD),build) \
	  $(IDENTITY_CASE_DIR) $(HANDOFF_DESIGN) $< > $(IDENTITY_CASE_DIR)/identity.log 2>&1 || status=$$?; \
	grep '^\(PASS\|FAIL\|CHECK\)' $(IDENTITY_CASE_DIR)/identity.log; \
	test $$status -eq 1 || { echo "handoff-identity-case: the check ended with $$status, not 1"; exit 1; }; \
	grep -q '^FAIL gds ' $(IDENTITY_CASE_DIR)/identity.log && grep -q '^FAIL odb ' $(IDENTITY_CASE_DIR)/identity.log \
	  || { echo "handoff-identity-case: the GDS or the database was not failed"; exit 1; }

# The check must fail on a set of views that breaks each of its rules
handoff-check-case:
	@mkdir -p $(HANDOFF_DIR)
	@status=0; tclsh scripts/check_views.tcl $(VIEWS_CASE) $(HANDOFF_DESIGN) "$(VIEWS_CASE_MODES)" \
	  > $(HANDOFF_DIR)/check_views_case.log 2>&1 \
	  || status=$$?; \
	grep '^\(PASS\|FAIL\|CHECK\)' $(HANDOFF_DIR)/check_views_case.log; \
	test $$status -eq 1 || { echo "handoff-check-case: the check ended with $$status, not 1"; exit 1; }; \
	for rule in $(VIEWS_CASE_RULES); do \
	  grep -q "^FAIL $$rule " $(HANDOFF_DIR)/check_views_case.log \
	  || { echo "handoff-check-case: $$rule did not fail"; exit 1; }; \
	done; \
	grep -q '^CHECK FAIL' $(HANDOFF_DIR)/check_views_case.log
