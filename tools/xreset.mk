# Four-state reset check in the simulator (Poppy)

XRESET_DIR ?= $(BUILD)/xreset
XRESET_BENCH := tests/xreset/xreset_tb.sv
XRESET_KIT := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
XRESET_KIT_FILES := $(wildcard $(XRESET_KIT)/asap7sc7p5t_*_RVT_*.v)
XRESET_MODELS := $(wildcard rtl/models/*.sv)
XRESET_SECONDS ?= 600
NETLIST ?=

# The kit has models of its RVT cells alone. The LVT and SLVT cells have the
# same functions, so we give them copies under their own names, without the
# primitives, which the RVT files already define.
XRESET_CELLS := $(XRESET_DIR)/cells

$(XRESET_CELLS)/stamp: $(XRESET_KIT_FILES)
	@test -n "$(XRESET_KIT_FILES)" || { echo "xreset: no cell models in $(XRESET_KIT)" >&2; exit 1; }
	rm -rf $(@D)
	mkdir -p $(@D)
	for vt in L SL; do for file in $(XRESET_KIT_FILES); do \
	  sed -e '/^primitive/,/^endprimitive/d' -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" $$file \
	    > $(@D)/$$(basename $$file .v)_$$vt.v || exit 1; \
	done; done
	touch $@

# One run from an unknown start: the RTL with NETLIST empty, else the netlist
# with the cell models and without timing. It passes on exit 0 with the line
# XRESET PASS.
define xreset_run
	@mkdir -p $(dir $(2))
	timeout $(XRESET_SECONDS) poppy sim --timescale 1ns/1ps --threads $(THREADS) --cache $(dir $(2))cache \
	  $(1) $(XRESET_BENCH) --top pme_xreset_tb > $(2) 2>&1; status=$$?; \
	tail -n 3 $(2); test $$status -eq 0 && grep -qx 'XRESET PASS' $(2)
endef

XRESET_RTL_FILES = $(RTL) $(XRESET_MODELS) -v $(XRESET_KIT)/asap7sc7p5t_SEQ_RVT_TT_220101.v
XRESET_NETLIST_FILES = -nospecify $(NETLIST) $(XRESET_MODELS) $(addprefix -v ,$(XRESET_KIT_FILES)) \
  $(addprefix -v ,$(wildcard $(XRESET_CELLS)/*.v))

.PHONY: xreset xreset-case

ifeq ($(NETLIST),)
xreset:
	$(call xreset_run,$(XRESET_RTL_FILES),$(XRESET_DIR)/rtl/run.log)
else
xreset: $(XRESET_CELLS)/stamp
	@test -f $(NETLIST) || { echo "xreset: no netlist $(NETLIST)" >&2; exit 1; }
	$(call xreset_run,$(XRESET_NETLIST_FILES),$(XRESET_DIR)/netlist/run.log)
endif

# The failing case: a copy of the RTL whose completion register cpl_valid has
# lost its reset. The run must fail on an unknown cpl_valid after the reset.
XRESET_CASE := $(XRESET_DIR)/case

xreset-case:
	rm -rf $(XRESET_CASE)
	mkdir -p $(XRESET_CASE)
	cp -r rtl $(XRESET_CASE)/rtl
	sed -i '/^ *cpl_valid <= 1.b0;$$/d' $(XRESET_CASE)/rtl/pme_sched_completion.sv
	! cmp -s rtl/pme_sched_completion.sv $(XRESET_CASE)/rtl/pme_sched_completion.sv
	timeout $(XRESET_SECONDS) poppy sim --timescale 1ns/1ps --threads $(THREADS) --cache $(XRESET_CASE)/cache \
	  $(addprefix $(XRESET_CASE)/,$(RTL)) $(XRESET_MODELS) -v $(XRESET_KIT)/asap7sc7p5t_SEQ_RVT_TT_220101.v \
	  $(XRESET_BENCH) --top pme_xreset_tb > $(XRESET_CASE)/run.log 2>&1; status=$$?; \
	tail -n 3 $(XRESET_CASE)/run.log; \
	if [ $$status -eq 0 ] || [ $$status -eq 124 ]; then echo "xreset-case: the run did not fail on its own (exit $$status)" >&2; exit 1; fi; \
	grep -q 'after the core reset: .*cpl_valid x' $(XRESET_CASE)/run.log || { echo "xreset-case: no unknown cpl_valid reported" >&2; exit 1; }; \
	echo "xreset-case: failed as expected (exit $$status)"

# The same run on the final netlist of the layout
.PHONY: xreset-netlist
xreset-netlist: $(LAYOUT_DIR)/final.def
	$(MAKE) --no-print-directory xreset NETLIST=$(LAYOUT_DIR)/final.v
