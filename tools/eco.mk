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
