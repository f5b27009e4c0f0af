# Tool commands

# commands and the versions in use
GATESYN := gatesyn
GATESYN_VERSION := 0.19.0
LAYPNR := laypnr
LAYPNR_VERSION := 0.25.0
POPPY := poppy
POPPY_VERSION := 2026-12-14
EQCHECK := eqcheck
EQCHECK_VERSION := 0.14.0

# tool-neutral names that the other make files use
SYNTH_VERSION := $(GATESYN_VERSION)
EQUIV_VERSION := $(EQCHECK_VERSION)
EQUIV_JOB_DIR := tools/eqcheck

# thread counts
SYNTH_THREADS ?= 4
EQUIV_THREADS ?= 4
ROUTER_THREADS ?= 8
EQUIV_BUDGET_S ?= 3600

# Synthesis and equivalence take this lock, so that the two never share the
# machine.
TOOL_LOCK := build/.synthesis.lock

# synthesis: $(call synthesize,TOP,FILE_LIST,SDC,OUT_DIR,BLACK_BOXES,LOG)
define synthesize
mkdir -p $(4) $(dir $(TOOL_LOCK))
PLATFORM_DIR=$(PLATFORM_DIR) SYNTH_THREADS=$(SYNTH_THREADS) \
  flock $(TOOL_LOCK) $(GATESYN) tools/synth.tcl $(1) $(2) $(3) $(4) $(5) > $(6) 2>&1 \
  || { tail -20 $(6); exit 1; }
endef

# equivalence of a netlist with its RTL:
# $(call prove_equal,TOP,FILE_LIST,NETLIST,SYNTH_DIR,WORK,BLACK_BOXES)
# The reference reads the Liberty files that synthesis read, and the search
# is guided by the stages that synthesis kept.
# The scan outputs come off the reference and off a copy of the netlist, and
# scan_en is held at 0, so a netlist with stitched chains compares as well.
# The checker refuses links and inputs in its own folder, so it runs in the
# real folder with its inputs one folder below.
define prove_equal
rm -rf $(5)
mkdir -p $(5)/in $(dir $(TOOL_LOCK))
$(GATESYN) ref --top $(1) $$(sed 's/^/--lib /' $(4)/$(1).liberty) \
  $(foreach box,$(6),--blackbox $(box)) --remove-port scan_out --ignore-assertions \
  --findings $(5)/in/ref.found -o $(5)/in/ref.v -f $(2) > $(5)/reference.log 2>&1 \
  || { tail -20 $(5)/reference.log; exit 1; }
python3 tools/strip_ports.py $(3) $(5)/in/net.v $(1) scan_out
cp -r $(4)/$(1).hints $(5)/in/hints
sed -e "s|@LIBERTY@|$$(sed "s/.*/'&'/" $(4)/$(1).liberty | paste -sd, - | sed 's/,/, /g')|" \
    -e 's|@THREADS@|$(EQUIV_THREADS)|' -e 's|@BUDGET@|$(EQUIV_BUDGET_S)|' \
    tools/eqcheck/$(1).yaml > $(5)/job.yaml
cd $$(realpath $(5)) && flock $(abspath $(TOOL_LOCK)) $(EQCHECK) --config job.yaml > checker.log 2>&1; \
  status=$$?; grep -h "Verdict" checker.log; \
  if [ $$status -ne 0 ]; then echo "equivalence of $(1): exit $$status, see $(5)/checker.log"; exit 1; fi
endef

# The top's routing stage sources this hook for the router's own estimate
export ROUTE_ESTIMATE_HOOK := $(CURDIR)/tools/hooks/route_estimate.tcl

# Revision b0's floorplan sources this hook, so that the router keeps its logic
export KEEP_LOGIC_HOOK := $(CURDIR)/tools/hooks/keep_logic.tcl

# router: $(ROUTER) SCRIPT runs an OpenROAD Tcl script
ROUTER = $(LAYPNR) -no_init -no_splash -exit -threads $(ROUTER_THREADS)

# simulator: $(SIMULATOR) -f FILES.f --top TB +ARGS compiles and runs
SIMULATOR = $(POPPY) sim

# check the installed versions against the ones above
.PHONY: tool-versions
tool-versions:
	@$(GATESYN) --version | grep -q "^gatesyn $(GATESYN_VERSION) " || { echo "synthesis is not $(GATESYN_VERSION)"; exit 1; }
	@$(LAYPNR) --version | grep -q "^laypnr $(LAYPNR_VERSION) " || { echo "router is not $(LAYPNR_VERSION)"; exit 1; }
	@$(POPPY) --version | grep -q "^poppy $(POPPY_VERSION) " || { echo "simulator is not $(POPPY_VERSION)"; exit 1; }
	@$(EQCHECK) --version | grep -q "^eqcheck $(EQCHECK_VERSION) " || { echo "equivalence checker is not $(EQCHECK_VERSION)"; exit 1; }
	@echo "tool versions as expected"

# Simulator for the project's own checks (scan shift, four-state reset)

CHECK_THREADS ?= 2

# four-state run of a bench: $(CHECK_SIMULATE) TOP FILES...
CHECK_SIMULATE = $(POPPY) sim --threads $(CHECK_THREADS) --build-threads $(CHECK_THREADS) --top

# scan shift of a netlist, as a template that scripts/scan_shift.py fills
# with the scan flops' delay file and its file list
SCAN_SIMULATE = $(CHECK_SIMULATE) scan_shift_tb -notimingchecks -sdf scan_shift_tb.dut={sdf} -f {files}
