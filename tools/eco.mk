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
