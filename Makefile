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

.PHONY: ci model-test bench-runs bench-check early-check floorplan-check-ci equiv-placed model signoff

# Test command of the README, and what continuous integration runs
ci: model-test bench-runs bench-check place-slice floorplan-check-ci equiv-placed early-check
	@echo "ci: every step passed"

# reference model
model-test:
	@echo "ci: reference model"
	python3 -m pytest -q tests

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
	  --settings flow/settings/spb_slice.tcl --platform $(PLATFORM_DIR)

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
# check reads the RTL to an 8.4 GB gate list and runs the machine out of memory.
# The three sign-off runs go side by side: the top's whole run, the partition's, and the audit,
# which traces on one thread. The start and length of each step go to build/signoff/times-REV.txt.
SIGNOFF_TIMES = build/signoff/times-$(REV).txt
SLICE_SIGNOFF_CORES ?= 5
TOP_SIGNOFF_CORES ?= 6
AUDIT_CORES ?= 2
timed = ( start=$$(date +%s); $(2); rc=$$?; \
  echo "$(1): started $$(date -u -d @$$start +%FT%TZ), $$(( ($$(date +%s) - start + 30) / 60 )) min, exit $$rc" \
  >> $(SIGNOFF_TIMES); exit $$rc )

.PHONY: signoff-top signoff-slice signoff-top-audit
signoff:
	@mkdir -p build/signoff; rm -f $(SIGNOFF_TIMES)
	@$(call timed,layout spb_slice,$(MAKE) --no-print-directory final-slice)
	@$(call timed,layout spb_top,$(MAKE) --no-print-directory final-top)
	@failed=0; \
	$(MAKE) --no-print-directory -k -j3 signoff-top signoff-slice signoff-top-audit || failed=1; \
	$(call timed,checks,$(MAKE) --no-print-directory -k checks) || failed=1; \
	cat $(SIGNOFF_TIMES); exit $$failed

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

# The last routed database of each level
ROUTED_DB_spb_slice := $(SLICE_DIR)/7_route.odb
ROUTED_DB_spb_top := $(TOP_ROUTED_DB)

.SECONDEXPANSION:
$(LAYOUT_DIR)/%/final.spef: $$(ROUTED_DB_$$*) flow/spef.tcl
	@echo "handoff: parasitics of $*"
	@DESIGN=$* REV=$(REV) PLATFORM_DIR=$(PLATFORM_DIR) FLOW_DIR=flow OUT=$(basename $@) \
	  IN_DB=$< SDC=constraints/$*.func.sdc $(ROUTER) flow/spef.tcl > $(basename $@).spef.log 2>&1 \
	  || { tail -20 $(basename $@).spef.log; exit 1; }

.PHONY: handoff
handoff: final-slice final-top $(LAYOUT_DIR)/spb_slice/final.spef $(LAYOUT_DIR)/spb_top/final.spef
	@mkdir -p $(HANDOFF_DIR)
	@for level in spb_slice spb_top; do \
	  for view in final.gds final.lef final.v final.spef final_SS.lib final_TT.lib final_FF.lib; do \
	    if [ -f $(LAYOUT_DIR)/$$level/$$view ]; then name=$${view#final}; cp $(LAYOUT_DIR)/$$level/$$view $(HANDOFF_DIR)/$$level.$${name#[._]}; fi; \
	  done; \
	  cp constraints/$$level.func.sdc constraints/$$level.shift.sdc $(HANDOFF_DIR)/; \
	done
	@ls $(HANDOFF_DIR)
