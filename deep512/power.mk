# ============================================================================
# power.mk
# Drop of the capture window
# ============================================================================

# The capture window is taken from the virus run: the bench's FIGURE
# capture_from_ns and capture_to_ns where it prints them, else the span of the
# capture memories' write edges in its dump. Either way it goes as WINDOW
# lines after a copy of the run's log, whose BENCH PASS the drop analysis
# requires.
CAPTURE_WORK    := $(CHECK_DIR)/ir_capture
CAPTURE_SCOPE   := dpd_adapt_tb/dut
CAPTURE_MACROS  := u_capture_store.cap_module*.macro u_capture_store.cap_combined.macro
CAPTURE_WINDOW   = $(PYTHON) scripts/capture_window.py --log $(IR_WORK)/virus.log --scope $(CAPTURE_SCOPE) \
	--macros $(foreach pattern,$(CAPTURE_MACROS),'$(pattern)')

.PHONY: capture-power capture-power-tap-bad capture-window-bad

# ----------------------------------------------------------------------------
# Window
# ----------------------------------------------------------------------------
$(CAPTURE_WORK)/capture.log: $(IR_WORK)/virus.vcd scripts/capture_window.py
	mkdir -p $(@D)
	$(CAPTURE_WINDOW) --dump $(IR_WORK)/virus.vcd > $(@D)/window.txt || (cat $(@D)/window.txt; rm -f $@; exit 1)
	cat $(IR_WORK)/virus.log $(@D)/window.txt > $@

# Database, folder
define run_capture_ir
	mkdir -p $(2)
	IR_DB=$(1) IR_VCD=$(IR_WORK)/virus.vcd IR_SIM_LOG=$(CAPTURE_WORK)/capture.log IR_DIR=$(2) IR_SCALE=$(IR_SCALE) \
	IR_WORKLOAD=capture IR_SPEF=$(IR_SPEF) $(PNR_CMD) scripts/ir_map.tcl > $(2)/ir_map.log 2>&1 \
	|| (tail -20 $(2)/ir_map.log; exit 1)
endef

# ----------------------------------------------------------------------------
# Drop
# ----------------------------------------------------------------------------
# The maps are copied before the verdict, so a failing layout keeps its maps
capture-power: $(CAPTURE_WORK)/capture.log scripts/ir_map.tcl scripts/macro_power.py
	cat $(CAPTURE_WORK)/window.txt
	$(call run_capture_ir,$(IR_DB),$(CAPTURE_WORK))
	status=0; \
	$(IR_REPORT) $(CAPTURE_WORK) --figures $(CAPTURE_WORK) > $(CAPTURE_WORK)/ir.rpt || status=1; \
	mkdir -p $(IR_FIGURES); \
	cp $(CAPTURE_WORK)/ir_vdd.png $(IR_FIGURES)/capture_vdd.png || status=1; \
	cp $(CAPTURE_WORK)/ir_vss.png $(IR_FIGURES)/capture_vss.png || status=1; \
	cat $(CAPTURE_WORK)/ir.rpt; \
	exit $$status

# ----------------------------------------------------------------------------
# Bad inputs
# ----------------------------------------------------------------------------
# The same window on the layout fed at one tap a rail must fail on both rails
CAPTURE_TAP_BAD := $(CHECK_DIR)/ir_capture_tap_bad

capture-power-tap-bad: $(CAPTURE_WORK)/capture.log scripts/ir_map.tcl scripts/macro_power.py
	rm -rf $(CAPTURE_TAP_BAD) && mkdir -p $(CAPTURE_TAP_BAD)
	IR_DB=$(IR_DB) IR_BAD_DB=$(CAPTURE_TAP_BAD)/one_tap.odb $(PNR_CMD) tests/cases/one_tap.tcl \
	> $(CAPTURE_TAP_BAD)/one_tap.log 2>&1 || (tail -20 $(CAPTURE_TAP_BAD)/one_tap.log; exit 1)
	$(call run_capture_ir,$(CAPTURE_TAP_BAD)/one_tap.odb,$(CAPTURE_TAP_BAD))
	! $(IR_REPORT) $(CAPTURE_TAP_BAD) > $(CAPTURE_TAP_BAD)/ir.rpt 2>&1
	grep -q "^FAIL VDD: worst drop" $(CAPTURE_TAP_BAD)/ir.rpt
	grep -q "^FAIL VSS: worst drop" $(CAPTURE_TAP_BAD)/ir.rpt
	$(EXPECTED_LINES) -E "window|capture power mW|worst drop mV|^FAIL" $(CAPTURE_TAP_BAD)/ir.rpt
	@echo "capture-power-tap-bad: the capture window fed at one tap a rail fails the drop check as it must"

# The virus dump cut off before the trigger holds no write of a capture
# memory, and the window must not be taken from it. The simulator dumps in
# ps, so the cut is given in ps.
CAPTURE_BAD        := $(CHECK_DIR)/ir_capture_bad
CAPTURE_BAD_CUT_PS := 5000000

capture-window-bad: $(IR_WORK)/virus.vcd scripts/capture_window.py
	rm -rf $(CAPTURE_BAD) && mkdir -p $(CAPTURE_BAD)
	grep -q '^$$timescale 1 ps $$end' $(IR_WORK)/virus.vcd
	awk -v cut=$(CAPTURE_BAD_CUT_PS) '/^#[0-9]/ && substr($$0, 2) + 0 > cut { exit } { print }' \
	  $(IR_WORK)/virus.vcd > $(CAPTURE_BAD)/before_trigger.vcd
	! $(CAPTURE_WINDOW) --dump $(CAPTURE_BAD)/before_trigger.vcd > $(CAPTURE_BAD)/window.txt 2>&1
	grep -q "^FAIL  .*: no capture activity" $(CAPTURE_BAD)/window.txt
	$(EXPECTED_LINES) "" $(CAPTURE_BAD)/window.txt
	rm -f $(CAPTURE_BAD)/before_trigger.vcd
	@echo "capture-window-bad: a dump without capture writes fails the window as it must"
