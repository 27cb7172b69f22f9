# Scan shift simulation (Poppy) on a layout's netlist

SCAN_DIR ?= $(if $(BUILD),$(BUILD),build)/scan
SCAN_CHAINS ?= $(LAYOUT_DIR)/scan_chains.tsv
SCAN_NETLIST ?= $(SCAN_DIR)/place.v
SCAN_THREADS ?= $(THREADS)
SCAN_KIT_CELLS = $(FLOW_HOME)/platforms/asap7/verilog/stdcell
SCAN_MACROS = rtl/models/fakeregfile_128x64.sv rtl/models/fakeram7_128x64.sv rtl/models/fakeram_256x128.sv
SCAN_BENCH = tests/scan/scan_shift_tb.sv
SCAN_SIM = poppy sim --timescale 1ns/1ps $(SCAN_BENCH) $(addprefix -v ,$(SCAN_MACROS)) \
	--top scan_shift_tb -nospecify --threads $(SCAN_THREADS) --cache $(SCAN_DIR)/cache \
	+chains=$(SCAN_CHAINS) $$(for file in $(SCAN_DIR)/cells/*.v; do echo -v $$file; done)

.PHONY: scan-netlist scan-shift scan-shift-broken

scan-netlist: $(SCAN_DIR)/place.v

$(SCAN_DIR)/place.v: $(LAYOUT_DIR)/place.def
	@mkdir -p $(@D)
	LAYOUT_DB=$(LAYOUT_DIR)/place.odb SCAN_NETLIST=$@ $(PNR_RUN) tests/scan/write_netlist.tcl \
	  > $(SCAN_DIR)/write_netlist.log 2>&1 || { tail -n 20 $(SCAN_DIR)/write_netlist.log; exit 1; }

# The kit has Verilog for its RVT cells only. LVT and SLVT cells have the same
# functions, so run-time copies take their names.
$(SCAN_DIR)/cells/copied:
	rm -rf $(@D)
	mkdir -p $(@D)
	for file in $(SCAN_KIT_CELLS)/asap7sc7p5t_*.v $(SCAN_KIT_CELLS)/empty.v; do \
	  name=$$(basename $$file .v); \
	  cp $$file $(@D)/$$name.v; \
	  for flavour in L SL; do \
	    sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$flavour/g" $$file > $(@D)/$${name}_$$flavour.v; \
	  done; \
	done
	touch $@

# Passes when the simulator exits 0 and the last line is SCAN PASS
scan-shift: $(SCAN_DIR)/cells/copied $(SCAN_NETLIST) $(SCAN_CHAINS)
	$(SCAN_SIM) $(SCAN_NETLIST) > $(SCAN_DIR)/shift.log 2>&1 || { tail -n 25 $(SCAN_DIR)/shift.log; exit 1; }
	@tail -n 1 $(SCAN_DIR)/shift.log | grep -qx 'SCAN PASS' || { tail -n 25 $(SCAN_DIR)/shift.log; exit 1; }
	@cat $(SCAN_DIR)/shift.log

# The same run must fail on a copy in which chain 5 loses nine flops, and on
# that chain alone.
scan-shift-broken: $(SCAN_DIR)/cells/copied $(SCAN_NETLIST) $(SCAN_CHAINS)
	python3 tests/scan/break_chain.py $(SCAN_NETLIST) $(SCAN_DIR)/broken.v 5 10 9
	@status=0; $(SCAN_SIM) $(SCAN_DIR)/broken.v > $(SCAN_DIR)/shift_broken.log 2>&1 || status=$$?; \
	grep '^chain\|SCAN\|failed' $(SCAN_DIR)/shift_broken.log | grep -v 'shifted through'; \
	test $$status -ne 0 \
	  && tail -n 1 $(SCAN_DIR)/shift_broken.log | grep -qx 'SCAN FAIL' \
	  && grep -q '^chain  5: listed with [0-9]* flops, the pattern comes out after' $(SCAN_DIR)/shift_broken.log \
	  && grep -q '1 of 17 chains failed' $(SCAN_DIR)/shift_broken.log \
	  || { echo "scan-shift-broken: the cut chain was not caught (exit $$status)"; exit 1; }
	@echo "scan-shift-broken: chain 5 failed as expected"

# The same run on the final netlist of the layout
.PHONY: scan-shift-final
scan-shift-final: $(LAYOUT_DIR)/final.def
	$(MAKE) --no-print-directory scan-shift SCAN_NETLIST=$(LAYOUT_DIR)/final.v
