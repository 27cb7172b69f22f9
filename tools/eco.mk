# ECO of release 1.2: synthesis (gatesyn) of the patched copy

ECO_SYNTH_DIR = $(ECO_DIR)/synth
ECO_NETLIST = $(ECO_SYNTH_DIR)/occlusion_pme.v
ECO_RTL_OF = python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))'

.PHONY: eco-synth

eco-synth: $(ECO_NETLIST)

$(ECO_SYNTH_DIR)/inputs.sha256: $(ECO_DIR)/design.json FORCE
	@mkdir -p $(@D)
	@{ sha256sum $$($(ECO_RTL_OF) $(ECO_DIR)/design.json) tools/synth.tcl $(wildcard constraints/*.sdc); \
	  echo "LANES=$(LANES)"; gatesyn --version; } | sed 's|$(ECO_SOURCE)/||' > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO_NETLIST): $(ECO_SYNTH_DIR)/inputs.sha256
	rm -rf $(ECO_SYNTH_DIR)/stages
	gatesyn tools/synth.tcl $(LANES) $(THREADS) $(ECO_SYNTH_DIR) $$($(ECO_RTL_OF) $(ECO_DIR)/design.json) \
	  2> $(ECO_SYNTH_DIR)/synth.log || { tail -n 20 $(ECO_SYNTH_DIR)/synth.log; exit 1; }
	grep -E 'FLOW-040|PROOF-001' $(ECO_SYNTH_DIR)/synth.log

# ECO of release 1.2 in the simulator (Poppy): the patched copy's bench, and
# the copy's lane-level release test, each also on release 1.1's RTL

ECO_SIM_DIR = $(ECO_DIR)/sim
ECO_COPY_PATHS = sed -e 's|^rtl/|$(ECO_SOURCE)/rtl/|' -e 's|^tb/|$(ECO_SOURCE)/tb/|' -e 's|^tests/|$(ECO_SOURCE)/tests/|'
ECO_RELEASE_1_1_PATHS = sed -e 's|^tb/|$(ECO_SOURCE)/tb/|' -e 's|^tests/|$(ECO_SOURCE)/tests/|'
ECO_RACE_FILES = $(ECO_SOURCE)/tests/release_race_eco/release_race_eco.f

.PHONY: eco-bench eco-bench-case eco-release-race eco-release-race-case

# Every run of the copy's bench, as make bench runs them
eco-bench: $(ECO_DIR)/design.json
	@mkdir -p $(ECO_SIM_DIR)/bench
	$(ECO_COPY_PATHS) $(ECO_SOURCE)/tb/bench.f > $(ECO_SIM_DIR)/bench/bench.f
	$(MAKE) --no-print-directory bench BENCH_DESIGN=$(ECO_DIR)/design.json BENCH_FILES=$(ECO_SIM_DIR)/bench/bench.f \
	  BENCH_DIR=$(ECO_SIM_DIR)/bench

# The copy's completion run on release 1.1's RTL must reach its end and fail
# on the host writes after a fence request's take.
eco-bench-case: $(ECO_DIR)/design.json
	@mkdir -p $(ECO_SIM_DIR)/bench_case
	$(ECO_RELEASE_1_1_PATHS) $(ECO_SOURCE)/tb/bench.f > $(ECO_SIM_DIR)/bench_case/bench.f
	@period=$$(python3 -c 'import json; print(json.load(open("$(ECO_DIR)/design.json"))["clocks"][0]["period_ns"])'); \
	log=$(ECO_SIM_DIR)/bench_case/completion.log; \
	poppy sim -f $(ECO_SIM_DIR)/bench_case/bench.f -v $(BENCH_CELLS) --top occlusion_pme_tb --seed $(BENCH_SEED) \
	  --threads $(THREADS) --cache $(ECO_SIM_DIR)/bench_case/cache +test=completion +period_ns=$$period \
	  +error_lines=100000 > $$log 2>&1; status=$$?; \
	grep -E '^(ERROR late writes|ERROR copy write|ERROR watchdog|late writes)' $$log | head -n 20; \
	if ! tail -n 1 $$log | grep -qx 'BENCH FAIL'; then \
	  echo "eco-bench-case: the run did not end in BENCH FAIL (exit $$status, $$log)" >&2; exit 1; fi; \
	if ! grep -q '^ERROR late writes' $$log; then \
	  echo "eco-bench-case: no late-write check failed ($$log)" >&2; exit 1; fi; \
	echo "eco-bench-case: failed as expected on release 1.1 ($$(grep -c '^ERROR' $$log) errors)"

# The lane behind the tap and the scheduler. A run passes when its last line
# is RACE PASS. On release 1.1 it must end in RACE FAIL with a slot freed
# that was not idle.
eco-release-race: $(ECO_DIR)/design.json
	@mkdir -p $(ECO_SIM_DIR)/release_race
	$(ECO_COPY_PATHS) $(ECO_RACE_FILES) > $(ECO_SIM_DIR)/release_race/patched.f
	poppy sim -f $(ECO_SIM_DIR)/release_race/patched.f --top release_race_eco_tb --threads $(THREADS) \
	  --cache $(ECO_SIM_DIR)/release_race/cache_patched > $(ECO_SIM_DIR)/release_race/patched.log 2>&1 \
	  || { tail -n 20 $(ECO_SIM_DIR)/release_race/patched.log; exit 1; }
	@grep -E '^(ERROR|RACE|INIT|tag)' $(ECO_SIM_DIR)/release_race/patched.log | head -n 20
	@tail -n 1 $(ECO_SIM_DIR)/release_race/patched.log | grep -qx 'RACE PASS'

eco-release-race-case: $(ECO_DIR)/design.json
	@mkdir -p $(ECO_SIM_DIR)/release_race
	$(ECO_RELEASE_1_1_PATHS) $(ECO_RACE_FILES) > $(ECO_SIM_DIR)/release_race/release_1_1.f
	@log=$(ECO_SIM_DIR)/release_race/release_1_1.log; \
	poppy sim -f $(ECO_SIM_DIR)/release_race/release_1_1.f --top release_race_eco_tb --threads $(THREADS) \
	  --cache $(ECO_SIM_DIR)/release_race/cache_release_1_1 > $$log 2>&1; status=$$?; \
	grep -E '^(ERROR|RACE|INIT)' $$log | head -n 20; tail -n 2 $$log; \
	if ! tail -n 1 $$log | grep -q '^RACE FAIL'; then \
	  echo "eco-release-race-case: the run did not end in RACE FAIL (exit $$status, $$log)" >&2; exit 1; fi; \
	if ! grep -q 'freed with slot_idle 0' $$log; then \
	  echo "eco-release-race-case: no slot was freed while not idle ($$log)" >&2; exit 1; fi; \
	echo "eco-release-race-case: failed as expected on release 1.1"

# ECO stage (laypnr) on release 1.1's routed database, then the flow's final
# report and GDS merge on a variant of its own

ECO_LAYOUT_DIR = $(ECO_DIR)/layout
ECO_ORFS_WORK = $(abspath $(ECO_LAYOUT_DIR))/orfs
ECO_ORFS_RESULTS = $(ECO_ORFS_WORK)/results/asap7/occlusion_pme/eco
ECO_ORFS_MAKE = $(MAKE) --no-print-directory -j 1 -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(ECO_ORFS_WORK) \
	FLOW_VARIANT=eco \
	OPENROAD_EXE=$(PNR_EXE) \
	NUM_CORES=$(LAYOUT_THREADS) \
	SYNTH_NETLIST_FILES=$(abspath $(ECO_NETLIST)) \
	SDC_FILE=$(ECO_ORFS_RESULTS)/6_1_fill.sdc
ECO_FILL_CELLS = $(foreach vt,L R SL,$(addsuffix $(vt),FILLERxp5_ASAP7_75t_ FILLER_ASAP7_75t_ \
	DECAPx1_ASAP7_75t_ DECAPx2_ASAP7_75t_ DECAPx4_ASAP7_75t_ DECAPx6_ASAP7_75t_ DECAPx10_ASAP7_75t_))
# The new cells are sized until the changed registers keep 50 ps of setup
# slack on the ECO's own extraction and their loads a quarter of the 320 ps
# slew limit, which leaves room for sign-off's extraction of the new wires
ECO_SETUP_TARGET ?= 50
ECO_SLEW_TARGET ?= 240

# ECO_CONES_ARGS=--copy-cones copies each changed register's whole cone from
# the patched netlist instead of rectifying its old cone at one net
ECO_CONES_ARGS ?=
ECO_LAYOUT_INPUTS = eco/start.sha256 flow/functional_eco.tcl flow/eco_netlist.tcl flow/config.mk \
	scripts/eco_cones.py scripts/netlist_logic.py flow/eco_reset_ports.tcl \
	$(LAYOUT_SDC) $(wildcard constraints/*.sdc)

.PHONY: eco-layout eco-equivalence eco-timing

eco-layout: $(ECO_LAYOUT_DIR)/final.def $(ECO_LAYOUT_DIR)/final.gds

# The start is release 1.1's final layout, which the flow builds where it is
# missing. Content decides reruns: the start's database and DEF, both
# netlists and the stage's scripts.
.SECONDEXPANSION:
$(ECO_LAYOUT_DIR)/eco.inputs: $$(SYNTH_NETLIST) $(ECO_NETLIST) \
	$$(if $$(wildcard $$(LAYOUT_DIR)/final.def),,$$(LAYOUT_DIR)/final.def) FORCE
	@mkdir -p $(@D)
	@{ sha256sum $(ECO_LAYOUT_INPUTS) $(SYNTH_NETLIST) $(ECO_NETLIST) $(LAYOUT_DIR)/final.def $(LAYOUT_DIR)/final.odb; \
	  echo "ECO_SETUP_TARGET=$(ECO_SETUP_TARGET) ECO_SLEW_TARGET=$(ECO_SLEW_TARGET) ECO_CONES_ARGS=$(ECO_CONES_ARGS)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO_LAYOUT_DIR)/final.def: $(ECO_LAYOUT_DIR)/eco.inputs
	cd $(LAYOUT_DIR) && sha256sum --quiet -c $(CURDIR)/eco/start.sha256
	cd $(LAYOUT_DIR) && grep ' final.odb$$' final.sha256 | sha256sum --quiet -c
	rm -rf $(ECO_LAYOUT_DIR)/cones $(ECO_ORFS_WORK)
	mkdir -p $(ECO_LAYOUT_DIR)/cones $(ECO_ORFS_RESULTS)
	LAYOUT_DB=$(LAYOUT_DIR)/final.odb LAYOUT_NETLIST=$(ECO_LAYOUT_DIR)/start.v \
	$(PNR_RUN) flow/eco_netlist.tcl > $(ECO_LAYOUT_DIR)/start_netlist.log 2>&1 \
	  || { tail -20 $(ECO_LAYOUT_DIR)/start_netlist.log; exit 1; }
	python3 scripts/eco_cones.py $(ECO_SYNTH_DIR)/liberty.txt $(SYNTH_NETLIST) $(ECO_NETLIST) \
	  $(ECO_LAYOUT_DIR)/start.v $(ECO_LAYOUT_DIR)/cones $(ECO_CONES_ARGS) > $(ECO_LAYOUT_DIR)/cones.log 2>&1 \
	  || { tail -20 $(ECO_LAYOUT_DIR)/cones.log; exit 1; }
	grep '^changed:\|^rectify:\|^eco_cones:' $(ECO_LAYOUT_DIR)/cones.log
	ECO_START_DB=$(LAYOUT_DIR)/final.odb ECO_PATCH=$(ECO_LAYOUT_DIR)/cones/patch.tsv ECO_SDC=$(LAYOUT_SDC) \
	ECO_SLOW_LIBS="$(ECO_SLOW_LIBS)" ECO_FAST_LIBS="$(ECO_FAST_LIBS)" DONT_USE_CELLS="$(ECO_DONT_USE)" \
	FILL_CELLS="$(ECO_FILL_CELLS)" ECO_SIGNAL_LAYERS=M2-M7 PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	ECO_RULES=$(ECO_RULES) ECO_SPEF=$(ECO_LAYOUT_DIR)/eco.spef ECO_DRC=$(ECO_LAYOUT_DIR)/eco_drc.rpt \
	ECO_SETUP_TARGET=$(ECO_SETUP_TARGET) ECO_SLEW_TARGET=$(ECO_SLEW_TARGET) ECO_OUT_DB=$(ECO_ORFS_RESULTS)/6_1_fill.odb \
	$(PNR_RUN) flow/functional_eco.tcl > $(ECO_LAYOUT_DIR)/functional_eco.log 2>&1 \
	  || { tail -20 $(ECO_LAYOUT_DIR)/functional_eco.log; exit 1; }
	grep '^eco_figure:\|^eco_timing: [a-z]*: changed\|^eco_sized:' $(ECO_LAYOUT_DIR)/functional_eco.log \
	  | tee $(ECO_LAYOUT_DIR)/figures.txt
	cp $(LAYOUT_DIR)/final.sdc $(ECO_ORFS_RESULTS)/6_1_fill.sdc
	cp $(LAYOUT_DIR)/final.sdc $(ECO_ORFS_RESULTS)/6_final.sdc
	$(ECO_ORFS_MAKE) do-6_report
	cp $(ECO_ORFS_RESULTS)/6_final.def $@
	cp $(ECO_ORFS_RESULTS)/6_final.odb $(ECO_LAYOUT_DIR)/final.odb
	cd $(ECO_LAYOUT_DIR) && sha256sum final.odb final.def > final.sha256
	cp $(ECO_ORFS_RESULTS)/6_final.v $(ECO_LAYOUT_DIR)/final.v
	cp $(ECO_ORFS_RESULTS)/6_final.sdc $(ECO_LAYOUT_DIR)/final.sdc

$(ECO_LAYOUT_DIR)/final.gds: $(ECO_LAYOUT_DIR)/final.def
	$(ECO_ORFS_MAKE) do-gds
	cp $(ECO_ORFS_RESULTS)/6_final.gds $@

# The ECO's own timing before and after, at SS for setup and FF for hold in
# the functional mode, each on its own extraction
ECO_TIMING_DIR = $(ECO_DIR)/timing
ECO_TIMING_REGISTERS = u_scheduler.match*/D u_scheduler.arm_state*/D

eco-timing: $(ECO_LAYOUT_DIR)/final.def
	@mkdir -p $(ECO_TIMING_DIR)
	@for layout in start final; do \
	  db=$(LAYOUT_DIR)/final.odb; test $$layout = final && db=$(ECO_LAYOUT_DIR)/final.odb; \
	  for corner in slow fast; do \
	    if test $$corner = slow; then libs="$(ECO_SLOW_LIBS)"; check=max; else libs="$(ECO_FAST_LIBS)"; check=min; fi; \
	    TIMING_LIBS="$$libs" TIMING_DB=$$db TIMING_SDC=constraints/func.sdc TIMING_RULES=$(ECO_RULES) \
	    TIMING_SPEF=$(ECO_TIMING_DIR)/$${layout}_$$corner.spef TIMING_CHECK=$$check \
	    TIMING_REGISTERS='$(ECO_TIMING_REGISTERS)' \
	    $(PNR_RUN) flow/eco_timing.tcl > $(ECO_TIMING_DIR)/$${layout}_$$corner.log 2>&1 \
	      || { tail -20 $(ECO_TIMING_DIR)/$${layout}_$$corner.log; exit 1; }; \
	    grep -q '^eco_timing: endpoint' $(ECO_TIMING_DIR)/$${layout}_$$corner.log \
	      || { echo "eco-timing: no endpoint in $${layout}_$$corner.log"; exit 1; }; \
	    grep '^eco_timing: \(worst\|slew\|cap\)' $(ECO_TIMING_DIR)/$${layout}_$$corner.log | sed "s/^/$$layout $$corner /"; \
	  done; \
	done
