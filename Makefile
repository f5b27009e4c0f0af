# Upstream shared packet buffer

SHELL := /bin/bash
.DEFAULT_GOAL := ci
REV ?= a0
SIGNOFF_CORES ?= 12
comma := ,

include tools/tools.mk
include mk/synth.mk
include mk/layout.mk
include mk/checks.mk

.PHONY: ci model-test lane-proof bench-runs bench-check early-check floorplan-check-ci equiv-placed model signoff

# Test command of the README, and what continuous integration runs
ci: model-test lane-proof bench-runs bench-check place-slice floorplan-check-ci equiv-placed early-check
	@echo "ci: every step passed"

# reference model
model-test:
	@echo "ci: reference model"
	python3 -m pytest -q tests

# uplink lane against the lane that takes up_tready straight
lane-proof:
	@echo "ci: proof of the uplink lane"
	bash tests/lane/run_proof.sh build/checks/lane

# every testbench run on its own, with the checks that look inside the design
bench-runs:
	@echo "ci: testbench runs"
	BUILD_DIR=build/tb BUILD_JOBS=4 bash tb/run_bench.sh

# design description, testbench, coverage and mutants at both levels
bench-check:
	@echo "ci: design, testbench, coverage and mutants, top"
	signoff run signoff/spb_top.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci-top -j $(SIGNOFF_CORES)
	@echo "ci: design, testbench, coverage and mutants, partition"
	signoff run signoff/spb_slice.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci-slice -j $(SIGNOFF_CORES)

# floorplan and scan targets on the placed partition
floorplan-check-ci: place-slice
	@echo "ci: floorplan check of the placed partition"
	python3 scripts/check_floorplan.py --level spb_slice --rev $(REV) --def $(SLICE_DIR)/5_place.def \
	  --settings flow/settings/spb_slice.tcl --platform $(PLATFORM_DIR) --stage placed

# constraints and taps of every level before routing
early-check: place-slice synth-top
	@echo "ci: early sign-off, partition"
	signoff run signoff/spb_slice.toml --early $(SLICE_DIR)/5_place.def --out build/signoff/early-slice -j $(SIGNOFF_CORES)
	@echo "ci: early sign-off, top"
	signoff run signoff/spb_top.toml --early build/synth/spb_top.v --out build/signoff/early-top -j $(SIGNOFF_CORES)

# Murphi models of the queue manager, outside CI
model:
	bash models/run_models.sh build/model

# Every level from a clean checkout to GDS, the sign-off of each, and the project's own checks.
# The top's constraint audit outlasts the default time-out, so its four checks run again alone with
# the time-outs five times as long. The whole run keeps the default, because with longer time-outs its RTL
# check reads the RTL to an 8.4 GB gate list and runs the machine out of memory. The three sign-off runs
# go side by side, and the top's whole run needs more memory than the machine has for about ten minutes,
# which the memory step provides (as root) with a swap file. The start and length of each step go to
# build/signoff/times-REV.txt.
SIGNOFF_TIMES = build/signoff/times-$(REV).txt
SLICE_SIGNOFF_CORES ?= 5
TOP_SIGNOFF_CORES ?= 6
AUDIT_CORES ?= 2
SIGNOFF_MEMORY_GB ?= 80
timed = ( start=$$(date +%s); $(2); rc=$$?; \
  echo "$(1): started $$(date -u -d @$$start +%FT%TZ), $$(( ($$(date +%s) - start + 30) / 60 )) min, exit $$rc" \
  >> $(SIGNOFF_TIMES); exit $$rc )

.PHONY: memory signoff-top signoff-slice signoff-top-audit
signoff:
	@mkdir -p build/signoff; rm -f $(SIGNOFF_TIMES)
	@$(call timed,memory,$(MAKE) --no-print-directory memory)
	@$(call timed,layout spb_slice,$(MAKE) --no-print-directory final-slice)
	@$(call timed,layout spb_top,$(MAKE) --no-print-directory final-top)
	@failed=0; \
	$(MAKE) --no-print-directory -k -j3 signoff-top signoff-slice signoff-top-audit || failed=1; \
	$(call timed,checks,$(MAKE) --no-print-directory -k checks) || failed=1; \
	cat $(SIGNOFF_TIMES); exit $$failed

# memory and swap for the top's sign-off, adding a swap file for the shortfall
memory:
	bash scripts/ensure_memory.sh $(SIGNOFF_MEMORY_GB)

signoff-top: final-top
	@$(call timed,sign-off spb_top,signoff run signoff/spb_top.toml -D rev=$(REV) \
	  --out build/signoff/spb_top-$(REV) -j $(TOP_SIGNOFF_CORES))

signoff-slice: final-slice
	@$(call timed,sign-off spb_slice,signoff run signoff/spb_slice.toml -D rev=$(REV) \
	  --out build/signoff/spb_slice-$(REV) -j $(SLICE_SIGNOFF_CORES))

signoff-top-audit: final-top
	@$(call timed,constraint audit spb_top,signoff run signoff/spb_top_audit.toml -D rev=$(REV) \
	  --only clocks$(comma)sdc$(comma)constrained$(comma)exceptions \
	  --out build/signoff/spb_top-$(REV)-audit -j $(AUDIT_CORES))

# last netlist of the CI flow against the RTL
equiv-placed: place-slice
	@echo "ci: equivalence of the placed partition with its RTL"
	$(MAKE) --no-print-directory equiv-slice EQUIV_NETLIST_spb_slice=$(SLICE_DIR)/5_place.v

# Hand-off views of both levels for chip integration
HANDOFF_DIR := build/handoff/$(REV)
HANDOFF_WORK := build/handoff/work-$(REV)
HANDOFF_CORNERS := SS TT FF

# Write the top's timing views one corner a session, as the partition's.
# Sign-off reads no Liberty of the top, so they are made for the hand-off.
$(HANDOFF_WORK)/spb_top_%.lib: $(TOP_DIR)/final.def $(SLICE_DIR)/final_%.lib flow/final_view.tcl
	@mkdir -p $(dir $@)
	$(call layout_stage,spb_top,timing view $*,final_view,IN_DB=$(TOP_ROUTED_DB) SDC=$(TOP_SDC) CORNER=$* $(TOP_BLOCK))

# Give the hash of a layout that a sign-off run read, from its report
signoff_input = python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["inputs"][sys.argv[2]])'

# Collect every view, and fail on any that is missing. The parasitics are
# those that the level's sign-off extracted and timed, which flat timing
# reads too, so that run must have read the current layout.
.PHONY: handoff
handoff: $(foreach level,spb_slice spb_top,$(LAYOUT_DIR)/$(level)/final.def $(LAYOUT_DIR)/$(level)/final.gds) \
  $(foreach corner,$(HANDOFF_CORNERS),$(SLICE_DIR)/final_$(corner).lib $(HANDOFF_WORK)/spb_top_$(corner).lib)
	@rm -rf $(HANDOFF_DIR)
	@mkdir -p $(HANDOFF_DIR)
	@failed=0; \
	collect() { \
	  if [ -f "$$1" ]; then cp "$$1" $(HANDOFF_DIR)/$$2; echo "handoff: $$2 from $$1"; \
	  else echo "handoff: $$2 is missing, no $$1"; failed=1; fi; \
	}; \
	for level in spb_slice spb_top; do \
	  layout=$(LAYOUT_DIR)/$$level; \
	  signoff=build/signoff/$$level-$(REV); \
	  collect $$layout/final.gds $$level.gds; \
	  collect $$layout/final.lef $$level.lef; \
	  collect $$layout/final.v $$level.v; \
	  for corner in $(HANDOFF_CORNERS); do \
	    if [ $$level = spb_top ]; then lib=$(HANDOFF_WORK)/spb_top_$$corner.lib; else lib=$$layout/final_$$corner.lib; fi; \
	    collect $$lib $$level.$$corner.lib; \
	  done; \
	  timed=$$($(signoff_input) $$signoff/report.json $$layout/final.def 2>/dev/null); \
	  if [ -f $$layout/final.def ] && [ "$$timed" = "$$(sha256sum < $$layout/final.def | cut -d' ' -f1)" ]; then \
	    for corner in $(HANDOFF_CORNERS); do collect $$signoff/parasitics/$$corner.spef $$level.$$corner.spef; done; \
	  else \
	    echo "handoff: $$level.*.spef are missing, $$signoff has not timed the current $$layout/final.def"; failed=1; \
	  fi; \
	  for mode in func shift; do collect constraints/$$level.$$mode.sdc $$level.$$mode.sdc; done; \
	done; \
	if [ $$failed -ne 0 ]; then echo "HANDOFF FAIL ($(REV)), views in $(HANDOFF_DIR) are incomplete"; exit 1; fi; \
	echo "HANDOFF PASS ($(REV)), views in $(HANDOFF_DIR)"
