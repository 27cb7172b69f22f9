# Occlusion-PME

LANES ?= 3
THREADS ?= 4
BUILD ?= build

# design.json holds the one list of RTL files, in order, for every tool.
RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
ifeq ($(RTL),)
$(error design.json gives no RTL files)
endif

.PHONY: all model signoff-ci signoff-early signoff-layout power-sources ci vt-share vt-share-final signoff FORCE

all: synth

include $(sort $(wildcard tools/*.mk))

vt-share: $(SYNTH_NETLIST)
	tclsh scripts/vt_share.tcl $<

# The share that ships: the final netlist, after the repairs, the tree and the
# threshold-voltage swaps after routing
vt-share-final: $(BUILD)/layout/final.def
	tclsh scripts/vt_share.tcl $(BUILD)/layout/final.v

model:
	$(MAKE) -C model

SIGNOFF_THREADS ?= 8

signoff-ci:
	signoff run signoff/occlusion_pme.toml -j $(SIGNOFF_THREADS) --only lock,design,bench,mutants --out $(BUILD)/signoff_ci

# constraints and taps on the placed design, in every mode and corner
signoff-early: $(BUILD)/layout/place.def
	signoff run signoff/occlusion_pme.toml -j $(SIGNOFF_THREADS) --early $< --out $(BUILD)/signoff_early

# The routed layout: legal placement and macros, connected supplies, routes
# without opens or router faults, every endpoint constrained, every
# exception matched, and slack in both modes at both corners. What fails
# must stand in signoff/pending.
LAYOUT_CHECKS = placement,macros,grid,routing,constrained,exceptions,sdc,slack

signoff-layout: $(BUILD)/layout/final.def $(BUILD)/layout/final.gds
	signoff run signoff/occlusion_pme.toml -j $(SIGNOFF_THREADS) -D build=$(BUILD) --only $(LAYOUT_CHECKS) \
	  --out $(BUILD)/signoff_layout

# The bump sources in the sign-off configuration must be those of this floorplan
power-sources: $(BUILD)/layout/floorplan.def
	cmp $(BUILD)/layout/power_sources.toml signoff/power_sources.toml

# Everything CI runs
ci: signoff-ci synth equivalence xreset xreset-case floorplan power-sources ir-floorplan \
	place check-floorplan check-floorplan-case place-report signoff-early scan-shift-broken final \
	equivalence-final vt-share-final xreset-netlist scan-shift-final handoff handoff-check-case handoff-identity-case abstract-check-case clock-report \
	clock-report-case signoff-layout

# The whole sign-off run on a layout built from this checkout, with its
# figures recorded in runs/signoff.csv, then the project's own checks of what
# the command does not measure. Every one runs, and any failure fails the
# target.
OWN_CHECKS = check-floorplan ir-floorplan vt-share-final equivalence-final xreset-netlist scan-shift-final handoff \
	clock-report

signoff: final
	status=0; \
	signoff run signoff/occlusion_pme.toml -j $(SIGNOFF_THREADS) -D build=$(BUILD) --record --out $(BUILD)/signoff \
	  || status=1; \
	$(MAKE) -k $(OWN_CHECKS) || status=1; \
	exit $$status

