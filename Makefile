# Occlusion-PME

LANES ?= 3
THREADS ?= 4
BUILD ?= build

# design.json holds the one list of RTL files, in order, for every tool.
RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
ifeq ($(RTL),)
$(error design.json gives no RTL files)
endif

.PHONY: all model ci-rtl ci-layout signoff-ci signoff-early signoff-layout power-sources ci vt-share vt-share-final signoff \
	mutant-proofs mutant-proofs-case queue-once-proof FORCE

all: synth

# The RTL with release 1.1's scheduler (below)
SCHEDULER_1_1_DIR ?= $(BUILD)/scheduler_release_1_1
SCHEDULER_1_1_PATCH = tests/cases/scheduler_release_1_1.patch

# Copies of the RTL for the failing cases of the unit tests (below)
WRITE_CHAIN_CASE_DIR ?= $(BUILD)/write_chain_mutant_106
WRITE_CHAIN_CASE_PATCH = tests/cases/write_chain_mutant_106.patch
AXI_WRITE_CASE_DIR ?= $(BUILD)/axi_write_select
AXI_WRITE_CASE_PATCH = tests/cases/axi_write_select.patch

include $(sort $(wildcard tools/*.mk))

vt-share: $(SYNTH_NETLIST)
	tclsh scripts/vt_share.tcl $<

# The share that ships: the final netlist, after the repairs, the tree and the
# threshold-voltage swaps after routing
vt-share-final: $(LAYOUT_DIR)/final.def
	tclsh scripts/vt_share.tcl $(LAYOUT_DIR)/final.v

model:
	$(MAKE) -C model

SIGNOFF_THREADS ?= 8

CI_SIGNOFF_THREADS ?= 4

# Survivors of sign-off's mutant check that no port can show, each proved
# equal to its module, the lane's queue-once rule that one of those proofs
# rests on, and the failing cases of these proofs
MUTANT_PROOF_DIR ?= $(BUILD)/mutant_proofs

mutant-proofs:
	python3 tests/mutants/prove.py --out $(MUTANT_PROOF_DIR) line_update line_update_cone merge_back

# The queue-once rule on the whole lane. Its induction stays undecided, so
# this target fails and stays out of CI and make signoff until it closes.
queue-once-proof:
	python3 tests/mutants/prove.py --out $(MUTANT_PROOF_DIR) queue_once

mutant-proofs-case:
	python3 tests/mutants/prove.py --out $(MUTANT_PROOF_DIR) --expect different line_update_combining \
	  line_update_cone_combining merge_back_entry5 merge_back_queue_twice queue_once_copying

# A copy of the RTL with release 1.1's scheduler, on which the lane test and
# the bench's completion run must fail. The stamp is written only once the
# patch has applied, so that a patch that no longer fits stops the cases.
$(SCHEDULER_1_1_DIR)/patched: $(SCHEDULER_1_1_PATCH) $(shell find rtl -type f)
	rm -rf $(SCHEDULER_1_1_DIR)
	mkdir -p $(SCHEDULER_1_1_DIR)
	cp -r rtl $(SCHEDULER_1_1_DIR)/rtl
	patch -s -p1 -d $(SCHEDULER_1_1_DIR) < $(SCHEDULER_1_1_PATCH)
	! cmp -s rtl/pme_scheduler.sv $(SCHEDULER_1_1_DIR)/rtl/pme_scheduler.sv
	touch $@

# A copy of the RTL with sign-off's mutant 106 in the write chain stage, and
# one whose write back end moves its AW select without a handshake. The unit
# tests must fail on each.
# $(1): the patch, $(2): the file that it must change
define patched_copy
	rm -rf $(@D)
	mkdir -p $(@D)
	cp -r rtl $(@D)/rtl
	patch -s -p1 -d $(@D) < $(1)
	! cmp -s rtl/$(2) $(@D)/rtl/$(2)
	touch $@
endef

$(WRITE_CHAIN_CASE_DIR)/patched: $(WRITE_CHAIN_CASE_PATCH) $(shell find rtl -type f)
	$(call patched_copy,$(WRITE_CHAIN_CASE_PATCH),pme_write_chain_stage.sv)

$(AXI_WRITE_CASE_DIR)/patched: $(AXI_WRITE_CASE_PATCH) $(shell find rtl -type f)
	$(call patched_copy,$(AXI_WRITE_CASE_PATCH),pme_axi_write.sv)

# The RTL, the testbench, mutants and coverage. CI runs them beside the layout.
signoff-ci:
	signoff run signoff/occlusion_pme.toml -j $(CI_SIGNOFF_THREADS) --only lock,design,bench,mutants,coverage \
	  --out $(BUILD)/signoff_ci

# The layout is built for the 1.15 GHz speed grade, so CI judges it there.
# The 1.05 GHz level differs only in the functional clock's period.
GRADE_CONFIG = signoff/occlusion_pme_1150mhz.toml

# constraints and taps on the placed design, in every mode and corner
signoff-early: $(BUILD)/layout/place.def
	signoff run $(GRADE_CONFIG) -j $(CI_SIGNOFF_THREADS) --early $< --out $(BUILD)/signoff_early

# The routed layout: legal placement and macros, connected supplies, routes
# without opens or router faults, and slack in both modes at both corners.
# What fails must stand in tb/pending. Unconstrained endpoints and
# constraints that match nothing are judged on the placed design by
# signoff-early, because on the routed layout those three checks take over
# half an hour, and the repair stage adds no endpoint.
LAYOUT_CHECKS = placement,macros,grid,routing,slack

signoff-layout: $(BUILD)/layout/final.def $(BUILD)/layout/final.gds
	signoff run $(GRADE_CONFIG) -j $(SIGNOFF_THREADS) -D build=$(BUILD) --only $(LAYOUT_CHECKS) \
	  --out $(BUILD)/signoff_layout

# The bump sources in the sign-off configuration must be those of this floorplan
power-sources: $(BUILD)/layout/floorplan.def
	cmp $(BUILD)/layout/power_sources.toml signoff/power_sources.toml

# The 1.15 GHz speed grade's design description must name the same files,
# bench and macros as design.json, in the same order, with clk_core at the
# grade's period. The case leaves one RTL file out, and must fail on it. CI
# runs both ahead of its two branches.
GRADE_DESIGN = design_1150mhz.json
GRADE_PERIOD_NS = 0.8696
GRADE_DESIGN_CASE = tests/cases/design_1150mhz_bad.json

.PHONY: grade-design grade-design-case

grade-design:
	python3 scripts/check_grade_design.py design.json $(GRADE_DESIGN) clk_core $(GRADE_PERIOD_NS)

grade-design-case:
	@status=0; output=$$(python3 scripts/check_grade_design.py design.json $(GRADE_DESIGN_CASE) clk_core \
	  $(GRADE_PERIOD_NS)) || status=$$?; echo "$$output"; \
	test $$status -eq 1 || { echo "grade-design-case: the check ended with $$status, not 1"; exit 1; }; \
	echo "$$output" | grep -q "^FAIL files .*missing \['rtl/pme_reset_sync.sv'\]" \
	  || { echo "grade-design-case: the missing RTL file was not failed"; exit 1; }; \
	echo "grade-design-case: failed as expected"

# Everything CI runs, in two branches side by side: sign-off's checks of the
# RTL and testbench, and the chain from synthesis through the routed layout
# and its equivalence with the RTL
ci:
	$(MAKE) -j 3 ci-rtl ci-layout

ci-rtl: grade-design grade-design-case listed-case signoff-ci xreset xreset-case bench-random-start bench-random-start-case mutant-proofs mutant-proofs-case \
	release-race-scheduler release-race-scheduler-case bench-completion-case \
	write-chain write-chain-case axi-write axi-write-case bench-storm bench-read-rate bench-read-shapes \
	bench-read-wide-seeds bench-read-flood bench-read-phase bench-read-phase-case bench-read-held \
	bench-read-held-case bench-read-idle bench-read-flood-all

ci-layout: synth floorplan power-sources ir-floorplan place check-floorplan-listed check-floorplan-case place-report \
	signoff-early final equivalence-final signoff-layout

# In CI a check of our own that fails passes as an open item when
# tb/pending lists its target's name, as sign-off treats its own rows, and
# fails once it passes while still listed. make signoff runs them strictly.
# The case shows each of the three outcomes on a list of its own.
.PHONY: check-floorplan-listed listed-case

check-floorplan-listed: $(LAYOUT_DIR)/place.def
	scripts/listed_check.sh check-floorplan $(MAKE) check-floorplan

listed-case:
	@PENDING_LIST=tests/cases/pending_listed scripts/listed_check.sh check-floorplan false
	@if PENDING_LIST=tests/cases/pending_listed scripts/listed_check.sh check-floorplan true; then \
	  echo "listed-case: a listed check that passed was not failed"; exit 1; fi
	@if PENDING_LIST=tests/cases/pending_listed scripts/listed_check.sh not-listed false; then \
	  echo "listed-case: an unlisted check that failed was passed"; exit 1; fi
	@echo "listed-case: failed as expected"

# The whole sign-off run on a layout built from this checkout, at the 1.15 GHz
# speed grade and then at the specification's 1.05 GHz, one after the other
# since each takes about 36 GB, with their figures recorded in
# runs/signoff.csv, then the project's own checks of what
# the command does not measure. Every one runs, and any failure fails the
# target. The static IR estimate on sign-off's instance powers is printed
# beside sign-off's own ir figure and not judged.
OWN_CHECKS = check-floorplan vt-share-final equivalence-final xreset-netlist scan-shift-final \
	scan-shift-broken handoff handoff-check-case handoff-identity-case abstract-check-case clock-report \
	clock-report-case reset-paths reset-paths-case

signoff: final
	status=0; \
	signoff run $(GRADE_CONFIG) -j $(SIGNOFF_THREADS) -D build=$(BUILD) --record \
	  --out $(BUILD)/signoff || status=1; \
	signoff run signoff/occlusion_pme.toml -j $(SIGNOFF_THREADS) -D build=$(BUILD) --record \
	  --out $(BUILD)/signoff_1050mhz || status=1; \
	$(MAKE) -k $(OWN_CHECKS) || status=1; \
	$(MAKE) ir-final || echo "signoff: the IR estimate did not run"; \
	exit $$status

# Flat timing of every path from the reset pins under the hand-off's written
# constraints, in each mode at each corner, must read zero or more. The case
# holds release 1.1's rows at SS (run r87), which must fail.
.PHONY: reset-paths reset-paths-case

reset-paths: $(ABSTRACT_RESULTS)
	python3 scripts/check_reset_paths.py $(HANDOFF_WORK) "$(HANDOFF_MODES)" "$(HANDOFF_CORNERS)" \
	  > $(HANDOFF_DIR)/reset_paths.log 2>&1; status=$$?; grep -v '^PASS' $(HANDOFF_DIR)/reset_paths.log; exit $$status

reset-paths-case:
	@status=0; python3 scripts/check_reset_paths.py tests/cases/reset_paths_bad func SS > /dev/null || status=$$?; \
	test $$status -eq 1 || { echo "reset-paths-case: the check ended with $$status, not 1"; exit 1; }
	@python3 scripts/check_reset_paths.py tests/cases/reset_paths_bad func SS | grep -q '^FAIL func SS rst_core_n setup ' \
	  || { echo "reset-paths-case: rst_core_n's setup was not failed"; exit 1; }
	@echo "reset-paths-case: failed as expected"
