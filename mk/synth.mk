# Synthesis and equivalence

PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
SYNTH_DIR := build/synth
EQUIV_DIR := build/eq

# Hardened partitions stay black boxes in the level above them.
SYNTH_BLACK_BOXES_spb_slice :=
SYNTH_BLACK_BOXES_spb_top := spb_slice

# Netlists to prove, the synthesized ones unless a later stage names its own.
EQUIV_NETLIST_spb_slice ?= $(SYNTH_DIR)/spb_slice.v
EQUIV_NETLIST_spb_top ?= $(SYNTH_DIR)/spb_top.v

.PHONY: synth-slice synth-top equiv-slice equiv-top FORCE
synth-slice: $(SYNTH_DIR)/spb_slice.v
synth-top: $(SYNTH_DIR)/spb_top.v
equiv-slice: $(EQUIV_DIR)/spb_slice/pass
equiv-top: $(EQUIV_DIR)/spb_top/pass
FORCE:

# RTL files of a level: $(call rtl_files,TOP,BLACK_BOXES)
# Every module lives in rtl/NAME.sv, so the files follow from the names that
# each file uses. The walk stops at black boxes, whose own file is still read
# for its ports.
define rtl_files
modules="$(1)"; found=""; \
while [ -n "$$modules" ]; do \
  set -- $$modules; module=$$1; shift; modules="$$*"; \
  case " $$found " in *" $$module "*) continue ;; esac; \
  found="$$found $$module"; \
  case " $(2) " in *" $$module "*) continue ;; esac; \
  for name in $$(sed -e 's://.*$$::' rtl/$$module.sv | grep -o 'spb_[a-z0-9_]*' | sort -u); do \
    if [ -f rtl/$$name.sv ]; then modules="$$modules $$name"; fi; \
  done; \
done; \
echo rtl/spb_pkg.sv; \
for module in $$found; do if [ $$module != spb_pkg ]; then echo rtl/$$module.sv; fi; done
endef

# Replace a stamp only when its content changes, so that the stage behind it
# runs again only for a real change of its inputs.
define update_stamp
if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); echo "$(notdir $(1)): inputs changed"; fi
endef

# synthesis inputs: file list, RTL, script, constraints
$(SYNTH_DIR)/spb_slice.inputs $(SYNTH_DIR)/spb_top.inputs: $(SYNTH_DIR)/%.inputs: FORCE
	@mkdir -p $(@D)
	@{ $(call rtl_files,$*,$(SYNTH_BLACK_BOXES_$*)); } > $(@D)/$*.f.new
	@$(call update_stamp,$(@D)/$*.f)
	@{ cat $(@D)/$*.f; sha256sum $$(cat $(@D)/$*.f) tools/synth.tcl constraints/$*.func.sdc; \
	   echo "$(PLATFORM_DIR) $(SYNTH_BLACK_BOXES_$*)"; echo "$(SYNTH_VERSION)"; } | sha256sum > $@.new
	@$(call update_stamp,$@)

# netlist and reports of a level
# Synthesis reads a copy of the RTL, and the equivalence reference is written
# from the same copy, so that an edit in between can't part the two.
$(SYNTH_DIR)/spb_slice.v $(SYNTH_DIR)/spb_top.v: $(SYNTH_DIR)/%.v: $(SYNTH_DIR)/%.inputs
	@echo "synthesis of $* ($(words $(shell cat $(SYNTH_DIR)/$*.f)) files), log in $(SYNTH_DIR)/$*.log"
	@rm -rf $@ $(SYNTH_DIR)/$*.rtl
	@mkdir -p $(SYNTH_DIR)/$*.rtl
	@cp $$(cat $(SYNTH_DIR)/$*.f) $(SYNTH_DIR)/$*.rtl/
	@sed 's|^rtl/|$(SYNTH_DIR)/$*.rtl/|' $(SYNTH_DIR)/$*.f > $(SYNTH_DIR)/$*.rtl.f
	@$(call synthesize,$*,$(SYNTH_DIR)/$*.rtl.f,constraints/$*.func.sdc,$(SYNTH_DIR),$(SYNTH_BLACK_BOXES_$*),$(SYNTH_DIR)/$*.log)
	@cat $(SYNTH_DIR)/$*.cells.txt

# equivalence inputs: netlist, synthesis inputs, job
$(EQUIV_DIR)/spb_slice.inputs $(EQUIV_DIR)/spb_top.inputs: $(EQUIV_DIR)/%.inputs: $(SYNTH_DIR)/%.v FORCE
	@mkdir -p $(@D)
	@{ echo $(EQUIV_NETLIST_$*); sha256sum $(EQUIV_NETLIST_$*) $(SYNTH_DIR)/$*.inputs \
	   $(EQUIV_JOB_DIR)/$*.yaml tools/strip_ports.py; echo "$(EQUIV_VERSION)"; } | sha256sum > $@.new
	@$(call update_stamp,$@)

# proof of a netlist against its RTL; only exit 0 passes
$(EQUIV_DIR)/spb_slice/pass $(EQUIV_DIR)/spb_top/pass: $(EQUIV_DIR)/%/pass: $(EQUIV_DIR)/%.inputs
	@echo "equivalence of $(EQUIV_NETLIST_$*) with the RTL of $*, log in $(EQUIV_DIR)/$*/checker.log"
	@$(call prove_equal,$*,$(SYNTH_DIR)/$*.rtl.f,$(EQUIV_NETLIST_$*),$(SYNTH_DIR),$(EQUIV_DIR)/$*,$(SYNTH_BLACK_BOXES_$*))
	@grep -h "Verdict" $(EQUIV_DIR)/$*/checker.log > $@
