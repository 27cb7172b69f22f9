# Occlusion-PME

LANES ?= 3
THREADS ?= 4
BUILD ?= build

# design.json holds the one list of RTL files, in order, for every tool.
RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
ifeq ($(RTL),)
$(error design.json gives no RTL files)
endif

.PHONY: all model signoff-ci signoff-early ci vt-share signoff FORCE

all: synth

include $(sort $(wildcard tools/*.mk))

vt-share: $(SYNTH_NETLIST)
	tclsh scripts/vt_share.tcl $<

model:
	$(MAKE) -C model

SIGNOFF_THREADS ?= 8

signoff-ci:
	signoff run signoff/occlusion_pme.toml -j $(SIGNOFF_THREADS) --only lock,design,bench,mutants --out $(BUILD)/signoff_ci

# constraints and taps on the placed design, in every mode and corner
signoff-early: $(BUILD)/layout/place.def
	signoff run signoff/occlusion_pme.toml -j $(SIGNOFF_THREADS) --early $< --out $(BUILD)/signoff_early

# Everything CI runs, as far as the layout goes today.
ci: signoff-ci synth equivalence floorplan ir-floorplan place check-floorplan check-floorplan-case place-report signoff-early

# The whole sign-off build is not set up yet, so it fails rather than pass
# without running.
signoff:
	@echo "signoff: the layout flow does not reach a routed design yet" >&2
	@exit 1
