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

# The final netlist of the layout against the RTL, in two steps: the
# synthesized netlist against the RTL (make equivalence, above), then the
# final netlist against the synthesized one, register by register, since
# placement, repair, scan and the clock tree keep every register and its
# name. The direct search of a register relation between the final netlist
# and the RTL found none within 2,539 s on run r108's netlist, where both
# steps take minutes. The chains drive scan_out in the final netlist and
# not in the synthesized one, so the port is taken off both, and scan_en is
# held at 0 as above.
EQ_FINAL_DIR = $(realpath $(BUILD))/eqcheck_final

EQ_FINAL_STAMP ?= $(BUILD)/eqcheck_final/pass

equivalence-final: $(EQ_FINAL_STAMP)

$(EQ_FINAL_STAMP): $(LAYOUT_DIR)/final.def $(BUILD)/eqcheck/pass tools/eqcheck_pair.yaml.in
	rm -rf $(EQ_FINAL_DIR)
	mkdir -p $(EQ_FINAL_DIR)/in
	sed -e '/^module occlusion_pme(/,/);/s/ scan_out,//' -e 's/^  output \[16:0\] scan_out;/  wire [16:0] scan_out;/' \
	  $(SYNTH_NETLIST) > $(EQ_FINAL_DIR)/in/synth.v
	sed -e '/^module occlusion_pme/,/);/{/^ *scan_out,$$/d}' -e 's/^ output \[16:0\] scan_out;/ wire [16:0] scan_out;/' \
	  $(LAYOUT_DIR)/final.v > $(EQ_FINAL_DIR)/in/final.v
	! grep -q '^ *output .*scan_out' $(EQ_FINAL_DIR)/in/synth.v $(EQ_FINAL_DIR)/in/final.v
	cp $(EQ_DIR)/in/reference.v.boxes $(EQ_FINAL_DIR)/in/macros.boxes
	sed -e "s|@LIBERTY@|$$(sed "s/.*/'&'/" $(SYNTH_DIR)/liberty.txt | paste -sd, -)|" \
	  -e 's|@BUDGET@|$(EQ_BUDGET_S)|' -e 's|@THREADS@|$(THREADS)|' tools/eqcheck_pair.yaml.in > $(EQ_FINAL_DIR)/job.yaml
	cd $(EQ_FINAL_DIR) && eqcheck --config job.yaml > eqcheck.out 2>&1; status=$$?; tail -n 3 eqcheck.out; exit $$status
	touch $@
