# The project's own checks

CHECKS_DIR := build/checks
MACRO_MODELS := tb/models/fakeram_256x64.sv tb/models/fakeram7_256x32.sv
SLICE_SIGNOFF := build/signoff/spb_slice-$(REV)
TOP_SIGNOFF := build/signoff/spb_top-$(REV)

.PHONY: checks scan-shift scan-shift-slice scan-shift-top xprop vt-share ir-share flat-timing \
  clock-report clock-report-slice clock-report-top floorplan-routed equiv-routed-top port-buffers

# Every check, once both levels are routed and signed off
checks: scan-shift xprop vt-share floorplan-routed clock-report ir-share flat-timing equiv-routed-top port-buffers
	@echo "checks: every check passed"

# Shift a pattern through every chain of each routed level
scan-shift: scan-shift-slice scan-shift-top

scan-shift-slice:
	@echo "checks: scan shift of spb_slice ($(REV))"
	python3 scripts/scan_shift.py --netlist $(SLICE_DIR)/final.v --macro-models $(MACRO_MODELS) \
	  --platform $(PLATFORM_DIR) --simulator "$(SCAN_SIMULATE)" --work $(CHECKS_DIR)/scan/spb_slice-$(REV)

scan-shift-top:
	@echo "checks: scan shift of spb_top ($(REV)), partitions as one register a chain"
	python3 scripts/scan_shift.py --netlist $(TOP_DIR)/final.v --partition-netlist $(SLICE_DIR)/final.v \
	  --macro-models $(MACRO_MODELS) --platform $(PLATFORM_DIR) --simulator "$(SCAN_SIMULATE)" \
	  --work $(CHECKS_DIR)/scan/spb_top-$(REV)

# Control outputs after reset, from an unknown start
XPROP_FILES = rtl/spb_pkg.sv $(filter-out rtl/spb_pkg.sv,$(wildcard rtl/*.sv)) $(MACRO_MODELS) \
  $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v tests/xprop_tb.sv

xprop:
	@echo "checks: four-state reset of spb_top, log in $(CHECKS_DIR)/xprop/xprop.log"
	@mkdir -p $(CHECKS_DIR)/xprop
	@$(CHECK_SIMULATE) xprop_tb $(XPROP_FILES) > $(CHECKS_DIR)/xprop/xprop.log 2>&1; status=$$?; \
	  grep "^xprop: \|Assertion\|ERROR\|Error" $(CHECKS_DIR)/xprop/xprop.log | head -40; \
	  if [ $$status -ne 0 ] || ! grep -q "^XPROP PASS" $(CHECKS_DIR)/xprop/xprop.log; then \
	    echo "XPROP FAIL (simulator exit $$status)"; exit 1; fi; \
	  echo "XPROP PASS"

# SLVT share of the synthesized, placed and routed netlists
vt-share:
	python3 scripts/vt_share.py build/synth/spb_slice.v build/synth/spb_top.v \
	  $(SLICE_DIR)/5_place.v $(TOP_DIR)/5_place.v $(wildcard $(SLICE_DIR)/final.v $(TOP_DIR)/final.v)

# Utilization of the routed partition, which the placed check sees before the
# clock tree and repair add their cells, and the routed top's outline
floorplan-routed:
	python3 scripts/check_floorplan.py --level spb_slice --rev $(REV) --def $(SLICE_DIR)/final.def \
	  --settings flow/settings/spb_slice.tcl --platform $(PLATFORM_DIR)
	python3 scripts/check_floorplan.py --level spb_top --rev $(REV) --def $(TOP_DIR)/final.def \
	  --settings flow/settings/spb_top.tcl --platform $(PLATFORM_DIR) --block-lef $(SLICE_DIR)/final.lef

# Prove the routed top equal to its RTL
# The sign-off RTL check can't read the top's RTL within the machine's
# memory, so the equivalence flow stands in for it at this level.
equiv-routed-top:
	@echo "checks: equivalence of the routed spb_top ($(REV)) with its RTL"
	$(MAKE) --no-print-directory equiv-top EQUIV_NETLIST_spb_top=$(TOP_DIR)/final.v

# A buffer at every port of the top, or at the partition pins it meets
# The sign-off electrical check reads a partition as its timing model and
# counts the MAC ports, which meet only partition pins, as unbuffered.
port-buffers:
	@echo "checks: port buffers of spb_top ($(REV)) through the partitions"
	python3 scripts/port_buffers.py --netlist $(TOP_DIR)/final.v --block $(SLICE_DIR)/final.v

# Pins and outline of b0 against a0 at each level, from the routed layouts
.PHONY: pin-compare
pin-compare:
	@failed=0; \
	for level in spb_slice spb_top; do \
	  python3 scripts/pin_compare.py --level $$level --a0 build/layout/a0/$$level/final.def \
	    --b0 build/layout/b0/$$level/final.def --settings flow/settings/$$level.tcl || failed=$$((failed + 1)); \
	done; \
	if [ $$failed -ne 0 ]; then echo "PIN COMPARE FAIL ($$failed of 2 levels)"; exit 1; fi; \
	echo "PIN COMPARE PASS"

# Static drop of both levels against the supply
ir-share:
	python3 scripts/ir_share.py --partition $(SLICE_SIGNOFF)/report.json --top $(TOP_SIGNOFF)/report.json

# Setup and hold of the top with every partition's own netlist and wires
flat-timing: ROUTER_THREADS = 2
flat-timing:
	@mkdir -p $(CHECKS_DIR)/flat
	@failed=0; \
	for mode in func shift; do for corner in SS FF; do \
	  log=$(CHECKS_DIR)/flat/$(REV)_$${mode}_$${corner}.log; \
	  echo "checks: flat timing, $$mode at $$corner, log in $$log"; \
	  MODE=$$mode CORNER=$$corner TOP=spb_top BLOCK=spb_slice PLATFORM_DIR=$(PLATFORM_DIR) \
	    TOP_NETLIST=$(TOP_DIR)/final.v BLOCK_NETLIST=$(SLICE_DIR)/final.v \
	    TOP_SPEF=$(TOP_SIGNOFF)/parasitics/$$corner.spef BLOCK_SPEF=$(SLICE_SIGNOFF)/parasitics/$$corner.spef \
	    SDC=constraints/spb_top.$$mode.sdc $(ROUTER) scripts/flat_timing.tcl > $$log 2>&1; status=$$?; \
	  grep "^flat timing: \|^FLAT TIMING" $$log; \
	  if [ $$status -ne 0 ] || ! grep -q "^FLAT TIMING PASS" $$log; then failed=$$((failed + 1)); fi; \
	done; done; \
	if [ $$failed -ne 0 ]; then echo "FLAT TIMING FAIL ($$failed of 4 runs)"; exit 1; fi; \
	echo "FLAT TIMING PASS"

# Insertion delay and skew of each routed level, for the documents
# (arguments: design, routed database, constraints, partition view)
define clock_report
	@mkdir -p $(CHECKS_DIR)/clock
	@failed=0; \
	for corner in SS TT FF; do \
	  log=$(CHECKS_DIR)/clock/$(1)-$(REV)_$$corner.log; \
	  DESIGN=$(1) CORNER=$$corner PLATFORM_DIR=$(PLATFORM_DIR) DB=$(2) SDC=$(3) BLOCK_LIB=$(4) \
	    WORK=$(CHECKS_DIR)/clock $(ROUTER) scripts/clock_report.tcl > $$log 2>&1; status=$$?; \
	  grep "^clock report: \|^CLOCK REPORT" $$log; \
	  if [ $$status -ne 0 ] || ! grep -q "^CLOCK REPORT PASS" $$log; then failed=$$((failed + 1)); fi; \
	done; \
	if [ $$failed -ne 0 ]; then echo "CLOCK REPORT FAIL ($(1), $$failed of 3 corners)"; exit 1; fi
endef

clock-report: clock-report-slice clock-report-top

clock-report-slice: ROUTER_THREADS = 2
clock-report-slice:
	$(call clock_report,spb_slice,$(SLICE_DIR)/7_route.odb,constraints/spb_slice.func.sdc,)

clock-report-top: ROUTER_THREADS = 2
clock-report-top:
	$(call clock_report,spb_top,$(TOP_ROUTED_DB),constraints/spb_top.func.sdc,$(SLICE_DIR)/final_CORNER.lib)
