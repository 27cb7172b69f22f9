# Occlusion-PME

LANES ?= 3
THREADS ?= 4
BUILD ?= build

# design.json holds the one list of RTL files, in order, for every tool.
RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
ifeq ($(RTL),)
$(error design.json gives no RTL files)
endif

.PHONY: all model ci-rtl ci-layout signoff-ci signoff-ci-eco signoff-layout-eco signoff-early signoff-layout power-sources ci vt-share vt-share-final signoff \
	mutant-proofs mutant-proofs-case queue-once-proof FORCE

all: synth

# The ECO's patched copy (below)
ECO_DIR ?= $(BUILD)/eco
ECO_SOURCE = $(ECO_DIR)/source
ECO_PATCHES = $(sort $(wildcard eco/*.patch))
ECO_COPIED = design.json rtl tb tests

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

# The RTL, the testbench, mutants and coverage. CI runs them beside the layout.
signoff-ci:
	signoff run signoff/occlusion_pme.toml -j $(CI_SIGNOFF_THREADS) --only lock,design,bench,mutants,coverage \
	  --out $(BUILD)/signoff_ci

# The same checks on the ECO's patched copy of the RTL and testbench
signoff-ci-eco: $(ECO_DIR)/design.json
	signoff run signoff/occlusion_pme_eco.toml -j $(CI_SIGNOFF_THREADS) -D build=$(BUILD) \
	  --only lock,design,bench,mutants,coverage --out $(BUILD)/signoff_ci_eco

# constraints and taps on the placed design, in every mode and corner
signoff-early: $(BUILD)/layout/place.def
	signoff run signoff/occlusion_pme.toml -j $(CI_SIGNOFF_THREADS) --early $< --out $(BUILD)/signoff_early

# The routed layout: legal placement and macros, connected supplies, routes
# without opens or router faults, and slack in both modes at both corners.
# What fails must stand in signoff/pending. Unconstrained endpoints and
# constraints that match nothing are judged on the placed design by
# signoff-early, because on the routed layout those three checks take over
# half an hour, and the repair stage adds no endpoint.
LAYOUT_CHECKS = placement,macros,grid,routing,slack

signoff-layout: $(BUILD)/layout/final.def $(BUILD)/layout/final.gds
	signoff run signoff/occlusion_pme.toml -j $(SIGNOFF_THREADS) -D build=$(BUILD) --only $(LAYOUT_CHECKS) \
	  --out $(BUILD)/signoff_layout

# The same on the ECO's layout, which CI builds on release 1.1's, with the
# frozen table against release 1.1's layout
signoff-layout-eco: $(ECO_DIR)/layout/final.def $(ECO_DIR)/layout/final.gds
	signoff run signoff/occlusion_pme_eco.toml -j $(SIGNOFF_THREADS) -D build=$(BUILD) --only $(LAYOUT_CHECKS),frozen \
	  --out $(BUILD)/signoff_layout_eco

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

ci: grade-design grade-design-case

# Everything CI runs, in two branches side by side: sign-off's checks of the
# RTL and testbench, and the chain from synthesis through the routed layout
# and its equivalence with the RTL
ci:
	$(MAKE) -j 3 ci-rtl ci-layout

ci-rtl: signoff-ci xreset xreset-case bench-random-start bench-random-start-case mutant-proofs mutant-proofs-case \
	signoff-ci-eco eco-bench-case eco-release-race eco-release-race-case

ci-layout: synth floorplan power-sources ir-floorplan place check-floorplan check-floorplan-case place-report \
	signoff-early final eco-layout eco-equivalence eco-equivalence-case eco-equivalence-final signoff-layout-eco

# The whole sign-off run on a layout built from this checkout, with its
# figures recorded in runs/signoff.csv, then the project's own checks of what
# the command does not measure. Every one runs, and any failure fails the
# target. The static IR estimate on sign-off's instance powers is printed
# beside sign-off's own ir figure and not judged. make signoff signs off
# release 1.2, the ECO below, and make signoff-1.1 release 1.1's layout.
OWN_CHECKS = check-floorplan vt-share-final equivalence-final xreset-netlist scan-shift-final \
	scan-shift-broken handoff handoff-check-case handoff-identity-case abstract-check-case clock-report \
	clock-report-case

.PHONY: signoff-1.1

signoff-1.1: final
	status=0; \
	signoff run signoff/occlusion_pme.toml -j $(SIGNOFF_THREADS) -D build=$(BUILD) --record --out $(BUILD)/signoff \
	  || status=1; \
	$(MAKE) -k $(OWN_CHECKS) || status=1; \
	$(MAKE) ir-final || echo "signoff: the IR estimate did not run"; \
	exit $$status

# Release 1.2 is an ECO on release 1.1's routed database. Release 1.1's RTL,
# testbench and tests stay as they are, so that make still builds that
# database. The patches in eco/ are applied to a copy of them, which the
# ECO's synthesis, bench and sign-off read through the copy's design.json.

.PHONY: eco-source

eco-source: $(ECO_DIR)/design.json

$(ECO_DIR)/source.sha256: FORCE
	@mkdir -p $(@D)
	@{ find $(ECO_COPIED) $(ECO_PATCHES) scripts/eco_design.py -type f | LC_ALL=C sort | xargs sha256sum; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO_DIR)/design.json: $(ECO_DIR)/source.sha256
	rm -rf $(ECO_SOURCE)
	mkdir -p $(ECO_SOURCE)
	cp -r $(ECO_COPIED) $(ECO_SOURCE)/
	for patch in $(ECO_PATCHES); do patch -s -p1 -d $(ECO_SOURCE) < $$patch || exit 1; done
	python3 scripts/eco_design.py $(ECO_SOURCE) > $@.new
	mv $@.new $@

# Release 1.2 sign-off: release 1.1's layout, the ECO stage on it, and the
# ECO's configuration. The own checks then run on the ECO's layout, netlist
# and patched RTL, from empty folders. make treats the ECO's layout as given
# there, so that no stage of release 1.1's flow is redone in its folder.
# The failing cases of the checks and the floorplan check keep release 1.1's
# layout, which the ECO leaves in place.
ECO_CONFIG = signoff/occlusion_pme_eco.toml
ECO_LAYOUT_DIR = $(ECO_DIR)/layout
ECO_CHECKS = vt-share-final equivalence-final xreset-netlist scan-shift-final handoff abstract-check-case \
	clock-report reset-paths
RELEASE_CASES = check-floorplan scan-shift-broken handoff-check-case handoff-identity-case clock-report-case \
	reset-paths-case
ECO_MAKE = $(MAKE) -k LAYOUT_DIR=$(ECO_LAYOUT_DIR) HANDOFF_DIR=$(ECO_DIR)/handoff SCAN_DIR=$(ECO_DIR)/scan \
	SCAN_CHAINS=$(LAYOUT_DIR)/scan_chains.tsv XRESET_DIR=$(ECO_DIR)/xreset \
	EQ_FINAL_DIR=$(abspath $(ECO_DIR))/eqcheck_final EQ_FINAL_STAMP=$(ECO_DIR)/eqcheck_final/pass \
	CLOCK_REPORT_SPEF=$(ECO_DIR)/handoff/occlusion_pme.spef SIGNOFF_CONFIG=$(ECO_CONFIG) \
	RTL="$$($(ECO_RTL_OF) $(ECO_DIR)/design.json)" \
	-o $(ECO_LAYOUT_DIR)/final.def -o $(ECO_LAYOUT_DIR)/final.gds -o $(ECO_LAYOUT_DIR)/final.odb

.PHONY: signoff eco-checks

signoff: $(ECO_LAYOUT_DIR)/final.def $(ECO_LAYOUT_DIR)/final.gds
	status=0; \
	signoff run $(ECO_CONFIG) -j $(SIGNOFF_THREADS) -D build=$(BUILD) --record --out $(BUILD)/signoff \
	  || status=1; \
	$(MAKE) eco-checks || status=1; \
	$(MAKE) -k $(RELEASE_CASES) || status=1; \
	cp $(LAYOUT_DIR)/bumps_VDD.vsrc $(LAYOUT_DIR)/bumps_VSS.vsrc $(ECO_LAYOUT_DIR)/ \
	  && $(ECO_MAKE) ir-final || echo "signoff: the IR estimate did not run"; \
	exit $$status

# The final netlist of the ECO against the patched RTL
.PHONY: eco-equivalence-final

eco-equivalence-final: $(ECO_LAYOUT_DIR)/final.def
	rm -rf $(ECO_DIR)/eqcheck_final
	$(ECO_MAKE) equivalence-final

eco-checks: $(ECO_LAYOUT_DIR)/final.def $(ECO_LAYOUT_DIR)/final.gds
	rm -rf $(ECO_DIR)/handoff $(ECO_DIR)/scan $(ECO_DIR)/xreset $(ECO_DIR)/eqcheck_final
	$(ECO_MAKE) $(ECO_CHECKS)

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

# The ECO's final netlist against the patched netlist, point by point, by
# random states and a proof of every point. The case is release 1.1's own
# netlist, which must fail on the registers that the patch changes.
.PHONY: eco-equivalence eco-equivalence-case

eco-equivalence: $(ECO_LAYOUT_DIR)/final.def
	python3 scripts/eco_equivalence.py $(ECO_SYNTH_DIR)/liberty.txt $(ECO_NETLIST) $(ECO_LAYOUT_DIR)/final.v \
	  $(ECO_DIR)/equivalence > $(ECO_DIR)/equivalence.log 2>&1 || { tail -20 $(ECO_DIR)/equivalence.log; exit 1; }
	grep '^eco_equivalence:' $(ECO_DIR)/equivalence.log

eco-equivalence-case: $(ECO_LAYOUT_DIR)/final.def
	@status=0; python3 scripts/eco_equivalence.py $(ECO_SYNTH_DIR)/liberty.txt $(ECO_NETLIST) \
	  $(ECO_LAYOUT_DIR)/start.v $(ECO_DIR)/equivalence_case > $(ECO_DIR)/equivalence_case.log 2>&1 || status=$$?; \
	test $$status -eq 1 || { echo "eco-equivalence-case: the check ended with $$status, not 1"; exit 1; }
	@grep -q '^differs: reg:u_scheduler.match_set' $(ECO_DIR)/equivalence_case.log \
	  || { echo "eco-equivalence-case: match_set was not found changed"; exit 1; }
	@grep '^eco_equivalence:' $(ECO_DIR)/equivalence_case.log
	@echo "eco-equivalence-case: failed as expected"
