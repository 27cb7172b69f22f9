# Synthesis (gatesyn) and equivalence checking (eqcheck)

SYNTH_DIR ?= $(BUILD)/synth
SYNTH_NETLIST := $(SYNTH_DIR)/occlusion_pme.v
SYNTH_INPUTS := $(RTL) tools/synth.tcl $(wildcard constraints/*.sdc)

.PHONY: synth equivalence equivalence-final

synth: $(SYNTH_NETLIST) $(SYNTH_DIR)/vt_share.txt

# The netlist is rebuilt when the content of its inputs, the lane count or the
# tool changes, whatever the files' dates say.
$(SYNTH_DIR)/inputs.sha256: FORCE
	@mkdir -p $(@D)
	@{ sha256sum $(SYNTH_INPUTS); echo "LANES=$(LANES)"; gatesyn --version; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(SYNTH_NETLIST): $(SYNTH_DIR)/inputs.sha256
	rm -rf $(SYNTH_DIR)/stages
	gatesyn tools/synth.tcl $(LANES) $(THREADS) $(SYNTH_DIR) $(RTL) 2> $(SYNTH_DIR)/synth.log || { tail -n 20 $(SYNTH_DIR)/synth.log; exit 1; }
	grep -E 'FLOW-040|PROOF-001' $(SYNTH_DIR)/synth.log

# The report is kept only when the SLVT share is within its limit, so a
# netlist over it fails again at the next call.
$(SYNTH_DIR)/vt_share.txt: $(SYNTH_NETLIST)
	tclsh scripts/vt_share.tcl $< > $@.new || { cat $@.new; rm -f $@.new; exit 1; }
	mv $@.new $@
	cat $@

# The checker refuses paths through links and inputs in its own folder, so it
# runs in the real build folder with its inputs one level below.
EQ_DIR = $(realpath $(BUILD))/eqcheck
EQ_BUDGET_S ?= 3600

equivalence: $(BUILD)/eqcheck/pass

$(BUILD)/eqcheck/pass: $(SYNTH_NETLIST) tools/eqcheck.yaml.in
	rm -rf $(EQ_DIR)
	mkdir -p $(EQ_DIR)/in
	gatesyn ref --top occlusion_pme -G LANES=$(LANES) $$(sed 's/^/--lib /' $(SYNTH_DIR)/liberty.txt) \
	  -o $(EQ_DIR)/in/reference.v --findings $(EQ_DIR)/in/reference.found $(RTL) 2> $(EQ_DIR)/reference.log
	cp $(SYNTH_NETLIST) $(EQ_DIR)/in/netlist.v
	cp -r $(SYNTH_DIR)/stages $(EQ_DIR)/in/stages
	sed -e "s|@LIBERTY@|$$(sed "s/.*/'&'/" $(SYNTH_DIR)/liberty.txt | paste -sd, -)|" \
	  -e 's|@BUDGET@|$(EQ_BUDGET_S)|' -e 's|@THREADS@|$(THREADS)|' tools/eqcheck.yaml.in > $(EQ_DIR)/job.yaml
	cd $(EQ_DIR) && eqcheck --config job.yaml > eqcheck.out 2>&1; status=$$?; tail -n 3 eqcheck.out; exit $$status
	touch $@

# The final netlist of the layout against the RTL. The chains drive scan_out
# in the netlist, where the RTL ties it low, so the port is taken off both
# sides, and scan_en is held at 0 as above. Synthesis's stages no longer
# match the cells after placement, repair and the clock tree, so this job
# has no hints.
EQ_FINAL_DIR = $(realpath $(BUILD))/eqcheck_final

EQ_FINAL_STAMP ?= $(BUILD)/eqcheck_final/pass

equivalence-final: $(EQ_FINAL_STAMP)

$(EQ_FINAL_STAMP): $(LAYOUT_DIR)/final.def tools/eqcheck.yaml.in
	rm -rf $(EQ_FINAL_DIR)
	mkdir -p $(EQ_FINAL_DIR)/in
	gatesyn ref --top occlusion_pme -G LANES=$(LANES) $$(sed 's/^/--lib /' $(SYNTH_DIR)/liberty.txt) \
	  --remove-port scan_out -o $(EQ_FINAL_DIR)/in/reference.v --findings $(EQ_FINAL_DIR)/in/reference.found \
	  $(RTL) 2> $(EQ_FINAL_DIR)/reference.log
	sed -e '/^module occlusion_pme/,/);/{/^ *scan_out,$$/d}' -e 's/^ output \[16:0\] scan_out;/ wire [16:0] scan_out;/' \
	  $(LAYOUT_DIR)/final.v > $(EQ_FINAL_DIR)/in/netlist.v
	! grep -q '^ *output .*scan_out' $(EQ_FINAL_DIR)/in/netlist.v
	sed -e "s|@LIBERTY@|$$(sed "s/.*/'&'/" $(SYNTH_DIR)/liberty.txt | paste -sd, -)|" \
	  -e 's|@BUDGET@|$(EQ_BUDGET_S)|' -e 's|@THREADS@|$(THREADS)|' -e '/^hints:/d' \
	  tools/eqcheck.yaml.in > $(EQ_FINAL_DIR)/job.yaml
	cd $(EQ_FINAL_DIR) && eqcheck --config job.yaml > eqcheck.out 2>&1; status=$$?; tail -n 3 eqcheck.out; exit $$status
	touch $@
