# Trunk report of the clock tree, both corners, in laypnr sessions

# This file is read before pnr.mk, whose layout folder the targets below
# name, so the same default stands here.
LAYOUT_DIR ?= $(if $(BUILD),$(BUILD),build)/layout

FAST_LIBS = $(filter-out %FAKE.lib,$(wildcard $(ASAP7_LIB)/asap7sc7p5t_*_*VT_FF_nldm_*)) \
	$(foreach macro,fakeregfile_128x64 fakeram7_128x64 fakeram_256x128,$(ASAP7_LIB)/$(macro).lib)
# The report judges the routed layout with its extracted parasitics. The
# hand-off's one extraction serves both corners, since ASAP7 has one set of
# extraction rules.
CLOCK_REPORT_DB ?= $(LAYOUT_DIR)/final.odb
CLOCK_REPORT_SPEF ?= $(if $(BUILD),$(BUILD),build)/handoff/occlusion_pme.spef
CLOCK_CASE = tests/cases/clock_detuned

.PHONY: clock-report clock-report-case

# One session a corner, each with that corner's libraries alone
CLOCK_REPORT_RUN = CLOCK_DB=$(1) CLOCK_SDC=$(LAYOUT_SDC) CLOCK_SPEF=$(4) \
	CLOCK_CORNER=$(2) CLOCK_LIBS="$(3)" $(PNR_RUN) scripts/clock_report.tcl

# A miss that tb/pending lists under clock_report is reported as open,
# and the row must go once the report passes
clock-report: $(CLOCK_REPORT_SPEF) $(CLOCK_REPORT_DB)
	@status=0; \
	$(call CLOCK_REPORT_RUN,$(CLOCK_REPORT_DB),slow,$(SLOW_LIBS),$(CLOCK_REPORT_SPEF)) > $(LAYOUT_DIR)/clock_report_slow.log 2>&1 || status=1; \
	$(call CLOCK_REPORT_RUN,$(CLOCK_REPORT_DB),fast,$(FAST_LIBS),$(CLOCK_REPORT_SPEF)) > $(LAYOUT_DIR)/clock_report_fast.log 2>&1 || status=1; \
	grep -h '^CLOCK' $(LAYOUT_DIR)/clock_report_slow.log $(LAYOUT_DIR)/clock_report_fast.log; \
	for corner in slow fast; do \
	  grep -q "^CLOCK PASS $$corner" $(LAYOUT_DIR)/clock_report_$$corner.log || status=1; \
	done; \
	if grep -qE '^clock_report[[:space:]]' tb/pending; then \
	  if [ $$status -eq 0 ]; then echo "clock-report: passes, so its row in tb/pending must go"; exit 1; fi; \
	  echo "clock-report: OPEN, listed in tb/pending"; exit 0; \
	fi; \
	exit $$status

# The report must fail on the tree with one lane's subtree made late
clock-report-case:
	CASE_DB=$(LAYOUT_DIR)/cts.odb CASE_OUT=$(LAYOUT_DIR)/clock_detuned.odb $(PNR_RUN) $(CLOCK_CASE)/detune.tcl \
	  > $(LAYOUT_DIR)/clock_detune.log 2>&1 || { tail -20 $(LAYOUT_DIR)/clock_detune.log; exit 1; }
	-$(call CLOCK_REPORT_RUN,$(LAYOUT_DIR)/clock_detuned.odb,slow,$(SLOW_LIBS)) \
	  > $(LAYOUT_DIR)/clock_report_case.log 2>&1
	@grep '^CLOCK' $(LAYOUT_DIR)/clock_report_case.log
	@grep -q '^CLOCK FAIL slow: .*clk_core skew' $(LAYOUT_DIR)/clock_report_case.log \
	  || { echo "clock-report-case: the detuned tree was not failed for skew"; exit 1; }
