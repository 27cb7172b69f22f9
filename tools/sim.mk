# Testbench runs in the simulator (Poppy)

BENCH_DIR ?= $(BUILD)/bench
BENCH_SEED ?= 1
BENCH_DESIGN ?= design.json
BENCH_FILES ?= tb/bench.f

# The RTL instantiates the kit's clock gate, whose model is in the kit.
BENCH_CELLS ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

.PHONY: bench

# Every run of design.json's bench, at the first clock's period, as sign-off
# runs it. A run passes when the simulator exits 0 and its last line is
# BENCH PASS. BENCH_DESIGN and BENCH_FILES name another copy of the design.
bench:
	@mkdir -p $(BENCH_DIR)
	python3 -c 'import json; d = json.load(open("$(BENCH_DESIGN)")); print(d["clocks"][0]["period_ns"]); print("\n".join(d["bench"]["plusargs"]))' > $(BENCH_DIR)/runs.txt
	@set -e; period=$$(head -n 1 $(BENCH_DIR)/runs.txt); run=0; \
	tail -n +2 $(BENCH_DIR)/runs.txt | while read -r args; do \
	  run=$$((run + 1)); log=$(BENCH_DIR)/run$$run.log; \
	  echo "bench run $$run: $$args"; \
	  poppy sim -f $(BENCH_FILES) -v $(BENCH_CELLS) --top occlusion_pme_tb --seed $(BENCH_SEED) --threads $(THREADS) \
	    --cache $(BENCH_DIR)/cache $$args +period_ns=$$period > $$log 2>&1 || { tail -n 20 $$log; exit 1; }; \
	  tail -n 1 $$log | grep -qx 'BENCH PASS' || { tail -n 20 $$log; exit 1; }; \
	done

# Reset runs from a random two-state start
#
# The design starts in a random two-state state, drawn from the seed, with
# the bench's own variables as declared. Each seed runs every entry of
# RANDOM_START_RUNS and passes as a bench run does, so a design assertion
# that fires fails it through the exit code.
RANDOM_START_DIR ?= $(BUILD)/random_start
RANDOM_START_SEEDS ?= 1 2 3 4 5 6 7 8
RANDOM_START_RUNS ?= reset_core reset_apb

.PHONY: bench-random-start

# $(1): the option file of the bench, $(2): the folder of the logs
define random_start_runs
	@mkdir -p $(2)
	@period=$$(python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])'); \
	failed=0; \
	for seed in $(RANDOM_START_SEEDS); do for run in $(RANDOM_START_RUNS); do \
	  log=$(2)/$$run.seed$$seed.log; \
	  poppy sim -f $(1) -v $(BENCH_CELLS) --top occlusion_pme_tb --seed $(BENCH_SEED) --threads $(THREADS) \
	    --cache $(2)/cache --two-state=random:$$seed --two-state-module occlusion_pme \
	    +test=$$run +period_ns=$$period > $$log 2>&1; status=$$?; \
	  if [ $$status -eq 0 ] && tail -n 1 $$log | grep -qx 'BENCH PASS'; then \
	    echo "random start $$seed, $$run: pass"; \
	  else \
	    echo "random start $$seed, $$run: FAIL (exit $$status, $$log)"; failed=$$((failed + 1)); \
	  fi; \
	done; done; \
	echo "$$failed failed" > $(2)/failed.txt
endef

bench-random-start:
	$(call random_start_runs,tb/bench.f,$(RANDOM_START_DIR))
	@test "$$(cat $(RANDOM_START_DIR)/failed.txt)" = "0 failed" || { \
	  grep -h -A1 -E '^ERROR: ' $(RANDOM_START_DIR)/*.log | head -n 20; exit 1; }

# The failing case: a copy of the RTL with the checks guarded by the reset
# alone, as before they waited for the first reset. The runs must fail, and
# the free list's release check must be among the failures.
RANDOM_START_CASE := $(BUILD)/random_start_case

.PHONY: bench-random-start-case

bench-random-start-case:
	rm -rf $(RANDOM_START_CASE)
	mkdir -p $(RANDOM_START_CASE)
	cp -r rtl $(RANDOM_START_CASE)/rtl
	sed -i -e 's/if (reset_applied && !rst) begin/if (!rst) begin/' \
	  -e 's/disable iff (rst || !reset_applied)/disable iff (rst)/' $(RANDOM_START_CASE)/rtl/*.sv
	! grep -q -E 'reset_applied &&|\|\| !reset_applied' $(RANDOM_START_CASE)/rtl/*.sv
	! cmp -s rtl/pme_lane_free_list.sv $(RANDOM_START_CASE)/rtl/pme_lane_free_list.sv
	sed 's|^rtl/|$(RANDOM_START_CASE)/rtl/|' tb/bench.f > $(RANDOM_START_CASE)/bench.f
	$(call random_start_runs,$(RANDOM_START_CASE)/bench.f,$(RANDOM_START_CASE))
	@if [ "$$(cat $(RANDOM_START_CASE)/failed.txt)" = "0 failed" ]; then \
	  echo "bench-random-start-case: every run passed with the old guards" >&2; exit 1; fi
	@grep -l -E 'u_free_list\.entry_released_once_[ab]' $(RANDOM_START_CASE)/*.log > /dev/null || { \
	  echo "bench-random-start-case: no free-list release check fired" >&2; exit 1; }
	@echo "bench-random-start-case: failed as expected ($$(cat $(RANDOM_START_CASE)/failed.txt) of $$(ls $(RANDOM_START_CASE)/*.log | wc -l) runs)"

# The lane alone: host writes that hit a slot after its idle sample, then
# the slot freed and loaded again for another page (release-race), and the
# same writes drained before the release (release-race-promise). A run
# passes when its last line is RACE PASS. release-race fails by design,
# because the tap no longer sends hits after the idle sample, and both are
# run by hand, outside CI and make signoff.
RACE_DIR ?= $(BUILD)/release_race

.PHONY: release-race release-race-promise

release-race release-race-promise:
	@mkdir -p $(RACE_DIR)
	poppy sim -f tests/release_race/release_race.f --top release_race_tb --threads $(THREADS) \
	  --cache $(RACE_DIR)/cache $(if $(filter release-race-promise,$@),+promise) > $(RACE_DIR)/$@.log 2>&1 \
	  || { tail -n 20 $(RACE_DIR)/$@.log; exit 1; }
	@grep -E '^(ERROR|RACE)' $(RACE_DIR)/$@.log | head -n 20
	@tail -n 1 $(RACE_DIR)/$@.log | grep -qx 'RACE PASS'

# The lane behind the tap and the scheduler, with host writes after a fence
# request is taken. A run passes when its last line is RACE PASS. On release
# 1.1's scheduler it must end in RACE FAIL with a slot freed that was not idle.
RACE_SCHEDULER_DIR ?= $(BUILD)/release_race_scheduler
RACE_SCHEDULER_FILES = tests/release_race_scheduler/release_race_scheduler.f

.PHONY: release-race-scheduler release-race-scheduler-case

release-race-scheduler:
	@mkdir -p $(RACE_SCHEDULER_DIR)
	poppy sim -f $(RACE_SCHEDULER_FILES) --top release_race_scheduler_tb --threads $(THREADS) \
	  --cache $(RACE_SCHEDULER_DIR)/cache > $(RACE_SCHEDULER_DIR)/$@.log 2>&1 \
	  || { tail -n 20 $(RACE_SCHEDULER_DIR)/$@.log; exit 1; }
	@grep -E '^(ERROR|RACE|INIT|tag)' $(RACE_SCHEDULER_DIR)/$@.log | head -n 20
	@tail -n 1 $(RACE_SCHEDULER_DIR)/$@.log | grep -qx 'RACE PASS'

release-race-scheduler-case: $(SCHEDULER_1_1_DIR)/patched
	@mkdir -p $(RACE_SCHEDULER_DIR)
	sed 's|^rtl/|$(SCHEDULER_1_1_DIR)/rtl/|' $(RACE_SCHEDULER_FILES) > $(RACE_SCHEDULER_DIR)/release_1_1.f
	@log=$(RACE_SCHEDULER_DIR)/$@.log; \
	poppy sim -f $(RACE_SCHEDULER_DIR)/release_1_1.f --top release_race_scheduler_tb --threads $(THREADS) \
	  --cache $(RACE_SCHEDULER_DIR)/cache_release_1_1 > $$log 2>&1; status=$$?; \
	grep -E '^(ERROR|RACE|INIT)' $$log | head -n 20; tail -n 2 $$log; \
	if ! tail -n 1 $$log | grep -q '^RACE FAIL'; then \
	  echo "$@: the run did not end in RACE FAIL (exit $$status, $$log)" >&2; exit 1; fi; \
	if ! grep -q 'freed with slot_idle 0' $$log; then \
	  echo "$@: no slot was freed while not idle ($$log)" >&2; exit 1; fi; \
	echo "$@: failed as expected on release 1.1's scheduler"

# The bench's completion run on release 1.1's scheduler must reach its end
# and fail on the host writes after a fence request's take.
COMPLETION_CASE_DIR ?= $(BUILD)/bench_completion_case

.PHONY: bench-completion-case

bench-completion-case: $(SCHEDULER_1_1_DIR)/patched
	@mkdir -p $(COMPLETION_CASE_DIR)
	sed 's|^rtl/|$(SCHEDULER_1_1_DIR)/rtl/|' tb/bench.f > $(COMPLETION_CASE_DIR)/bench.f
	@period=$$(python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])'); \
	log=$(COMPLETION_CASE_DIR)/completion.log; \
	poppy sim -f $(COMPLETION_CASE_DIR)/bench.f -v $(BENCH_CELLS) --top occlusion_pme_tb --seed $(BENCH_SEED) \
	  --threads $(THREADS) --cache $(COMPLETION_CASE_DIR)/cache +test=completion +period_ns=$$period \
	  +error_lines=100000 > $$log 2>&1; status=$$?; \
	grep -E '^(ERROR late writes|ERROR copy write|ERROR watchdog|late writes)' $$log | head -n 20; \
	if ! tail -n 1 $$log | grep -qx 'BENCH FAIL'; then \
	  echo "$@: the run did not end in BENCH FAIL (exit $$status, $$log)" >&2; exit 1; fi; \
	if ! grep -q '^ERROR late writes' $$log; then \
	  echo "$@: no late-write check failed ($$log)" >&2; exit 1; fi; \
	echo "$@: failed as expected on release 1.1's scheduler ($$(grep -c '^ERROR' $$log) errors)"

# Write chain stage alone, at every lane position with a west neighbour. A
# run passes when the simulator exits 0 and its last line is WRITE CHAIN
# PASS. write-chain-share also judges the share over every run in which both
# sources offer, with the east always ready among them. It fails on rtl/,
# because the lane wins whenever the west was taken in the cycle before, so
# it is run by hand, outside CI and make signoff.
WRITE_CHAIN_DIR ?= $(BUILD)/write_chain
WRITE_CHAIN_FILES = tests/write_chain/write_chain.f
WRITE_CHAIN_LANES ?= 1 2 3

.PHONY: write-chain write-chain-share write-chain-case

# $(1): the option file, $(2): the folder of the logs, $(3): plusargs
define write_chain_runs
	@mkdir -p $(2)
	@failed=0; \
	for lane in $(WRITE_CHAIN_LANES); do \
	  log=$(2)/lane$$lane.log; \
	  poppy sim -f $(1) --top write_chain_tb -G LANE_INDEX=$$lane --seed $(BENCH_SEED) --threads $(THREADS) \
	    --cache $(2)/cache_lane$$lane $(3) > $$log 2>&1; status=$$?; \
	  if [ $$status -eq 0 ] && tail -n 1 $$log | grep -qx 'WRITE CHAIN PASS'; then \
	    echo "write chain, lane $$lane: pass"; \
	  else \
	    echo "write chain, lane $$lane: FAIL (exit $$status, $$log)"; failed=$$((failed + 1)); \
	  fi; \
	done; \
	echo "$$failed failed" > $(2)/failed.txt
endef

write-chain write-chain-share:
	$(call write_chain_runs,$(WRITE_CHAIN_FILES),$(WRITE_CHAIN_DIR)/$@,$(if $(filter write-chain-share,$@),+strict_share))
	@test "$$(cat $(WRITE_CHAIN_DIR)/$@/failed.txt)" = "0 failed" || { \
	  grep -h -E '^(ERROR|share)' $(WRITE_CHAIN_DIR)/$@/*.log | head -n 20; exit 1; }

# The failing case: sign-off's mutant 106, whose stage takes its own idle
# lane for a waiting one. Every run must fail, each on a west stream that
# lost the ready to the idle lane.
write-chain-case: $(WRITE_CHAIN_CASE_DIR)/patched
	sed 's|^rtl/|$(WRITE_CHAIN_CASE_DIR)/rtl/|' $(WRITE_CHAIN_FILES) > $(WRITE_CHAIN_CASE_DIR)/write_chain.f
	$(call write_chain_runs,$(WRITE_CHAIN_CASE_DIR)/write_chain.f,$(WRITE_CHAIN_CASE_DIR))
	@for lane in $(WRITE_CHAIN_LANES); do \
	  log=$(WRITE_CHAIN_CASE_DIR)/lane$$lane.log; \
	  tail -n 1 $$log | grep -q '^WRITE CHAIN FAIL' || { \
	    echo "$@: lane $$lane's run did not end in WRITE CHAIN FAIL ($$log)" >&2; exit 1; }; \
	  grep -q 'w_ready rose while the lane was idle' $$log || { \
	    echo "$@: lane $$lane's west stream kept the ready ($$log)" >&2; exit 1; }; \
	done
	@grep -h '^ERROR' $(WRITE_CHAIN_CASE_DIR)/lane*.log | head -n 4
	@echo "$@: failed as expected on mutant 106 ($$(cat $(WRITE_CHAIN_CASE_DIR)/failed.txt) of $(words $(WRITE_CHAIN_LANES)) runs)"

# Write back end alone, between the chain's tail and the destination port.
# The run passes when the simulator exits 0 and its last line is AXI WRITE
# PASS.
AXI_WRITE_DIR ?= $(BUILD)/axi_write
AXI_WRITE_FILES = tests/axi_write/axi_write.f

.PHONY: axi-write axi-write-case

axi-write:
	@mkdir -p $(AXI_WRITE_DIR)
	@log=$(AXI_WRITE_DIR)/$@.log; \
	poppy sim -f $(AXI_WRITE_FILES) --top axi_write_tb --seed $(BENCH_SEED) --threads $(THREADS) \
	  --cache $(AXI_WRITE_DIR)/cache > $$log 2>&1; status=$$?; \
	grep -E '^(ERROR|checks)' $$log | head -n 20; \
	if [ $$status -ne 0 ] || ! tail -n 1 $$log | grep -qx 'AXI WRITE PASS'; then \
	  echo "$@: FAIL (exit $$status, $$log)" >&2; exit 1; fi; \
	echo "$@: pass"

# The failing case: a back end whose AW select moves on every cycle of
# awvalid. The run must fail on AW payload that changed while it waited.
axi-write-case: $(AXI_WRITE_CASE_DIR)/patched
	sed 's|^rtl/|$(AXI_WRITE_CASE_DIR)/rtl/|' $(AXI_WRITE_FILES) > $(AXI_WRITE_CASE_DIR)/axi_write.f
	@log=$(AXI_WRITE_CASE_DIR)/$@.log; \
	poppy sim -f $(AXI_WRITE_CASE_DIR)/axi_write.f --top axi_write_tb --seed $(BENCH_SEED) --threads $(THREADS) \
	  --cache $(AXI_WRITE_CASE_DIR)/cache > $$log 2>&1; status=$$?; \
	grep -m 4 '^ERROR: cycle' $$log; \
	if ! tail -n 1 $$log | grep -q '^AXI WRITE FAIL'; then \
	  echo "$@: the run did not end in AXI WRITE FAIL (exit $$status, $$log)" >&2; exit 1; fi; \
	if ! grep -q 'AW payload changed while waiting' $$log; then \
	  echo "$@: no AW payload change was reported ($$log)" >&2; exit 1; fi; \
	echo "$@: failed as expected: $$(tail -n 1 $$log)"

# Throughput runs at other lane counts
#
# Each lane count runs on a copy of the RTL whose top has that default
# LANES, because sign-off's design check refuses a bench that overrides the
# design's parameters. The storm runs at two and three lanes for each seed
# of STORM_SEEDS, and read_rate at two and four lanes, all at the speed
# grade's period (at three lanes read_rate runs in design.json's bench, at
# the end of the latency run). A run passes as a bench run does.
LANE_RUNS_DIR ?= $(BUILD)/bench_lanes
LANE_RUNS_PERIOD_NS ?= 0.8696
STORM_SEEDS ?= $(shell seq 1 32)
STORM_LANES ?= 2 3
READ_RATE_LANES ?= 2 4

.PHONY: bench-storm bench-read-rate

# $(1): test, $(2): lane counts, $(3): seeds, $(4): the folder of the logs,
# $(5): periods in ns, LANE_RUNS_PERIOD_NS alone when empty (the log names
# then carry no period). LANE_RUNS_ARGS adds plusargs to every run, for
# example +fault=NAME, and LANE_RUNS_RTL names another copy of the RTL.
LANE_RUNS_ARGS ?=
LANE_RUNS_RTL ?= rtl
define lane_runs
	@mkdir -p $(4)
	@failed=0; \
	for lanes in $(2); do \
	  copy=$(4)/lanes$$lanes; rm -rf $$copy; mkdir -p $$copy; cp -r $(LANE_RUNS_RTL) $$copy/rtl; \
	  sed -i "s/^  parameter int LANES = 3,$$/  parameter int LANES = $$lanes,/" $$copy/rtl/occlusion_pme.sv; \
	  grep -q "^  parameter int LANES = $$lanes,$$" $$copy/rtl/occlusion_pme.sv || { echo "$(1): LANES not set in $$copy"; exit 1; }; \
	  sed "s|^rtl/|$$copy/rtl/|" $(BENCH_FILES) > $$copy/bench.f; \
	  for seed in $(3); do for period in $(or $(5),$(LANE_RUNS_PERIOD_NS)); do \
	    log=$(4)/$(1).lanes$$lanes.seed$$seed$(if $(5),.period$$period).log; \
	    poppy sim -f $$copy/bench.f -v $(BENCH_CELLS) --top occlusion_pme_tb --seed $$seed --threads $(THREADS) \
	      --cache $$copy/cache +test=$(1) +period_ns=$$period $(LANE_RUNS_ARGS) > $$log 2>&1; status=$$?; \
	    grep -E '^(ERROR|storm: lane|read rate: lane|read (spaced|random|burst|wide|flood|phase|held|idle|flood_all): )' $$log | cut -c 1-220; \
	    if [ $$status -eq 0 ] && tail -n 1 $$log | grep -qx 'BENCH PASS'; then \
	      echo "$(1), $$lanes lanes, seed $$seed, $$period ns: pass"; \
	    else \
	      echo "$(1), $$lanes lanes, seed $$seed, $$period ns: FAIL (exit $$status, $$log)"; failed=$$((failed + 1)); \
	    fi; \
	  done; done; \
	done; \
	test $$failed -eq 0 || { echo "$(1): $$failed runs failed"; exit 1; }
endef

bench-storm:
	$(call lane_runs,storm,$(STORM_LANES),$(STORM_SEEDS),$(LANE_RUNS_DIR)/storm)

bench-read-rate:
	$(call lane_runs,read_rate,$(READ_RATE_LANES),$(BENCH_SEED),$(LANE_RUNS_DIR)/read_rate)

# The read shapes (read_rate_spaced, read_rate_random, read_rate_burst and
# read_rate_wide) at two and four lanes, for seeds 1 to 4, at both clocks'
# periods. At three lanes the first three run in design.json's bench after
# read_rate, and READ_SHAPE_LANES=3 runs them alone. read_rate_wide is not in
# that bench, so it runs at three lanes here too.
READ_SHAPE_LANES ?= 2 4
WIDE_SHAPE_LANES ?= 2 3 4
READ_SHAPE_SEEDS ?= 1 2 3 4
READ_SHAPE_PERIODS_NS ?= 0.952 0.8696

.PHONY: bench-read-shapes bench-read-spaced bench-read-random bench-read-burst bench-read-wide

bench-read-shapes: bench-read-spaced bench-read-random bench-read-burst bench-read-wide

bench-read-spaced bench-read-random bench-read-burst:
	$(call lane_runs,$(subst bench-read-,read_rate_,$@),$(READ_SHAPE_LANES),$(READ_SHAPE_SEEDS),$(LANE_RUNS_DIR)/$(subst bench-read-,read_rate_,$@),$(READ_SHAPE_PERIODS_NS))

bench-read-wide:
	$(call lane_runs,read_rate_wide,$(WIDE_SHAPE_LANES),$(READ_SHAPE_SEEDS),$(LANE_RUNS_DIR)/read_rate_wide,$(READ_SHAPE_PERIODS_NS))

# read_rate_wide at three and four lanes for seeds 1 to 40 at both periods,
# which shows how often a run loses an issue cycle
WIDE_SEEDS ?= $(shell seq 1 40)

.PHONY: bench-read-wide-seeds

bench-read-wide-seeds:
	$(call lane_runs,read_rate_wide,3 4,$(WIDE_SEEDS),$(LANE_RUNS_DIR)/read_rate_wide_seeds,$(READ_SHAPE_PERIODS_NS))

# read_rate_flood at two, three and four lanes for seeds 1 to 4 at both
# periods. It is run by hand, outside CI and make signoff.
FLOOD_SHAPE_LANES ?= 2 3 4

.PHONY: bench-read-flood

bench-read-flood:
	$(call lane_runs,read_rate_flood,$(FLOOD_SHAPE_LANES),$(READ_SHAPE_SEEDS),$(LANE_RUNS_DIR)/read_rate_flood,$(READ_SHAPE_PERIODS_NS))

# read_rate_flood_all at two, three and four lanes for seeds 1 to 4 at both
# periods
FLOOD_ALL_SHAPE_LANES ?= 2 3 4

.PHONY: bench-read-flood-all

bench-read-flood-all:
	$(call lane_runs,read_rate_flood_all,$(FLOOD_ALL_SHAPE_LANES),$(READ_SHAPE_SEEDS),$(LANE_RUNS_DIR)/read_rate_flood_all,$(READ_SHAPE_PERIODS_NS))

# read_rate_phase at three and four lanes for seeds 1 to 4 at both periods
PHASE_SHAPE_LANES ?= 3 4

.PHONY: bench-read-phase bench-read-phase-case

bench-read-phase:
	$(call lane_runs,read_rate_phase,$(PHASE_SHAPE_LANES),$(READ_SHAPE_SEEDS),$(LANE_RUNS_DIR)/read_rate_phase,$(READ_SHAPE_PERIODS_NS))

# The failing case: release 2.3's RTL, whose lanes keep the phase they
# start in. Every run must end in BENCH FAIL on the read schedule.
PHASE_CASE_DIR ?= $(BUILD)/read_rate_phase_release_2_3

bench-read-phase-case:
	rm -rf $(PHASE_CASE_DIR)
	mkdir -p $(PHASE_CASE_DIR)
	git archive 211764b rtl | tar -x -C $(PHASE_CASE_DIR)
	-@$(MAKE) --no-print-directory bench-read-phase LANE_RUNS_RTL=$(PHASE_CASE_DIR)/rtl LANE_RUNS_DIR=$(PHASE_CASE_DIR)/runs \
	  > $(PHASE_CASE_DIR)/runs.txt 2>&1
	@grep -h '^ERROR read issue' $(PHASE_CASE_DIR)/runs/read_rate_phase/*.log | sort | uniq | head -n 6
	@runs=$$(ls $(PHASE_CASE_DIR)/runs/read_rate_phase/*.log | wc -l); \
	failed=$$(grep -l -x 'BENCH FAIL' $(PHASE_CASE_DIR)/runs/read_rate_phase/*.log | wc -l); \
	scheduled=$$(grep -l '^ERROR read issue' $(PHASE_CASE_DIR)/runs/read_rate_phase/*.log | wc -l); \
	if [ $$runs -eq 0 ] || [ $$failed -ne $$runs ] || [ $$scheduled -ne $$runs ]; then \
	  echo "$@: $$failed of $$runs runs failed, $$scheduled on the read schedule" >&2; exit 1; fi; \
	echo "$@: failed as expected on release 2.3 ($$runs of $$runs runs)"

# read_rate_held at two to four lanes for seeds 1 to 4 at both periods
HELD_SHAPE_LANES ?= 2 3 4

.PHONY: bench-read-held bench-read-held-case

bench-read-held:
	$(call lane_runs,read_rate_held,$(HELD_SHAPE_LANES),$(READ_SHAPE_SEEDS),$(LANE_RUNS_DIR)/read_rate_held,$(READ_SHAPE_PERIODS_NS))

# The failing case: release 2.3's RTL, where a hold by host writes moved
# lane 1's phase for good, so its reads before the writes are out of the
# place it keeps afterwards, and holds of under five cycles cost it places.
# Every run must end in BENCH FAIL with both.
HELD_CASE_DIR ?= $(BUILD)/read_rate_held_release_2_3
HELD_CASE_MOVED = ^ERROR read issue.*more than five places after any host write
HELD_CASE_SHORT = ^ERROR read issue.*which hold a read back less than five cycles

bench-read-held-case:
	rm -rf $(HELD_CASE_DIR)
	mkdir -p $(HELD_CASE_DIR)
	git archive 211764b rtl | tar -x -C $(HELD_CASE_DIR)
	-@$(MAKE) --no-print-directory bench-read-held LANE_RUNS_RTL=$(HELD_CASE_DIR)/rtl LANE_RUNS_DIR=$(HELD_CASE_DIR)/runs \
	  > $(HELD_CASE_DIR)/runs.txt 2>&1
	@grep -h -m 1 '$(HELD_CASE_MOVED)' $(HELD_CASE_DIR)/runs/read_rate_held/*.log | head -n 3
	@grep -h -m 1 '$(HELD_CASE_SHORT)' $(HELD_CASE_DIR)/runs/read_rate_held/*.log | head -n 3
	@runs=$$(ls $(HELD_CASE_DIR)/runs/read_rate_held/*.log | wc -l); \
	failed=$$(grep -l -x 'BENCH FAIL' $(HELD_CASE_DIR)/runs/read_rate_held/*.log | wc -l); \
	moved=$$(grep -l '$(HELD_CASE_MOVED)' $(HELD_CASE_DIR)/runs/read_rate_held/*.log | wc -l); \
	short=$$(grep -l '$(HELD_CASE_SHORT)' $(HELD_CASE_DIR)/runs/read_rate_held/*.log | wc -l); \
	if [ $$runs -eq 0 ] || [ $$failed -ne $$runs ] || [ $$moved -ne $$runs ] || [ $$short -ne $$runs ]; then \
	  echo "$@: $$failed of $$runs runs failed, $$moved with lane 1 out of its place, $$short with places missed under short holds" >&2; \
	  exit 1; fi; \
	echo "$@: failed as expected on release 2.3 ($$runs of $$runs runs)"

# read_rate_idle at two to four lanes for seeds 1 to 4 at both periods
IDLE_SHAPE_LANES ?= 2 3 4

.PHONY: bench-read-idle

bench-read-idle:
	$(call lane_runs,read_rate_idle,$(IDLE_SHAPE_LANES),$(READ_SHAPE_SEEDS),$(LANE_RUNS_DIR)/read_rate_idle,$(READ_SHAPE_PERIODS_NS))
