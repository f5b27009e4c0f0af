# Layout stages

REV ?= a0
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LAYOUT_DIR := build/layout/$(REV)
LAYOUT_PICTURE_SIZE ?= 480

SLICE_DIR := $(LAYOUT_DIR)/spb_slice
TOP_DIR := $(LAYOUT_DIR)/spb_top
SLICE_NETLIST ?= build/synth/spb_slice.v
TOP_NETLIST ?= build/synth/spb_top.v
SLICE_SDC ?= constraints/spb_slice.func.sdc
TOP_SDC ?= constraints/spb_top.func.sdc
# The top reads the routed partition's views. SLICE_VIEWS=placed gives the
# abstract and timing views of the placed partition, for an early top.
SLICE_VIEWS ?= final
SLICE_LEF := $(SLICE_DIR)/$(if $(filter placed,$(SLICE_VIEWS)),6_abstract,final).lef
SLICE_LIB := $(SLICE_DIR)/$(if $(filter placed,$(SLICE_VIEWS)),6_abstract,final)_CORNER.lib

LAYOUT_COMMON := flow/load.tcl flow/libraries.tcl

# Stamp a stage's inputs by content, rewriting the stamp only when they change
define layout_stamp
	@mkdir -p $(dir $@)
	@md5sum $(filter-out layout-force,$^) > $@.new
	@echo "REV=$(REV)" >> $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "layout: inputs of $(basename $(@F)) changed"; fi
endef

# Run one stage script in the router, with its log beside its database
# (arguments: design, stage, script, extra environment)
define layout_stage
	@echo "layout: $(1) $(2) ($(REV))"
	@start=$$(date +%s); \
	DESIGN=$(1) REV=$(REV) PLATFORM_DIR=$(PLATFORM_DIR) FLOW_DIR=flow OUT=$(basename $@) $(4) \
	  $(ROUTER) flow/$(3).tcl > $(basename $@).log 2>&1 \
	  || { tail -30 $(basename $@).log; echo "layout: $(1) $(2) failed, log in $(basename $@).log"; exit 1; }; \
	echo "layout: $(1) $(2) done in $$(( $$(date +%s) - start )) s"
endef

.PHONY: layout-force
layout-force:

# Stage chain of one level (arguments: design, stage folder, netlist, constraints, extra inputs, extra environment)
define layout_level
$(2)/1_floorplan.inputs: $(LAYOUT_COMMON) flow/settings/$(1).tcl flow/floorplan.tcl flow/$(1)_floorplan.tcl flow/$(1)_pins.tcl flow/pin_rows.tcl $(3) $(4) $(5) layout-force
	$$(layout_stamp)
$(2)/1_floorplan.odb: $(2)/1_floorplan.inputs
	$$(call layout_stage,$(1),floorplan,floorplan,NETLIST=$(3) SDC=$(4) $(6))

$(2)/2_scan.inputs: $(LAYOUT_COMMON) flow/settings/$(1).tcl flow/scan.tcl $(4) $(5) $(2)/1_floorplan.odb layout-force
	$$(layout_stamp)
$(2)/2_scan.odb: $(2)/2_scan.inputs
	$$(call layout_stage,$(1),scan swap,scan,IN_DB=$(2)/1_floorplan.odb SDC=$(4) $(6))

$(2)/3_grid.inputs: $(LAYOUT_COMMON) flow/settings/$(1).tcl flow/grid.tcl flow/m6_bands.tcl flow/$(1)_grid.tcl $(4) $(5) $(2)/2_scan.odb layout-force
	$$(layout_stamp)
$(2)/3_grid.odb: $(2)/3_grid.inputs
	$$(call layout_stage,$(1),power grid,grid,IN_DB=$(2)/2_scan.odb SDC=$(4) $(6))

$(2)/4_gplace.inputs: $(LAYOUT_COMMON) flow/settings/$(1).tcl flow/global_place.tcl flow/scan_stitch.tcl flow/checks.tcl $(wildcard flow/$(1)_regions.tcl) $(4) $(5) $(2)/3_grid.odb layout-force
	$$(layout_stamp)
$(2)/4_gplace.odb: $(2)/4_gplace.inputs
	$$(call layout_stage,$(1),global placement,global_place,IN_DB=$(2)/3_grid.odb SDC=$(4) $(6))

$(2)/5_place.inputs: $(LAYOUT_COMMON) flow/settings/$(1).tcl flow/place.tcl flow/checks.tcl $(wildcard flow/$(1)_registers.tcl) $(4) $(5) $(2)/4_gplace.odb layout-force
	$$(layout_stamp)
$(2)/5_place.odb: $(2)/5_place.inputs
	$$(call layout_stage,$(1),placement,place,IN_DB=$(2)/4_gplace.odb SDC=$(4) $(6))
endef

# Stage chain of one level in revision b0, from the routed a0 netlist with its
# scan chains: no scan swap and no stitching, and a0's buffers are taken out
# at the floorplan (arguments: design, stage folder, a0 stage folder,
# constraints, extra inputs, extra environment)
define layout_level_b0
$(2)/1_floorplan.inputs: $(LAYOUT_COMMON) flow/settings/$(1).tcl flow/b0_floorplan.tcl flow/$(1)_floorplan.tcl flow/$(1)_pins.tcl flow/pin_rows.tcl $(wildcard $(KEEP_LOGIC_HOOK)) $(3)/final.v $(3)/final.def $(4) $(5) layout-force
	$$(layout_stamp)
$(2)/1_floorplan.odb: $(2)/1_floorplan.inputs
	$$(call layout_stage,$(1),floorplan,b0_floorplan,NETLIST=$(3)/final.v A0_DEF=$(3)/final.def SDC=$(4) $(6))

$(2)/3_grid.inputs: $(LAYOUT_COMMON) flow/settings/$(1).tcl flow/grid.tcl flow/m6_bands.tcl flow/$(1)_grid.tcl $(4) $(5) $(2)/1_floorplan.odb layout-force
	$$(layout_stamp)
$(2)/3_grid.odb: $(2)/3_grid.inputs
	$$(call layout_stage,$(1),power grid,grid,IN_DB=$(2)/1_floorplan.odb SDC=$(4) $(6))

$(2)/4_gplace.inputs: $(LAYOUT_COMMON) flow/settings/$(1).tcl flow/b0_global_place.tcl flow/checks.tcl $(wildcard flow/$(1)_regions.tcl) $(4) $(5) $(2)/3_grid.odb layout-force
	$$(layout_stamp)
$(2)/4_gplace.odb: $(2)/4_gplace.inputs
	$$(call layout_stage,$(1),global placement,b0_global_place,IN_DB=$(2)/3_grid.odb SDC=$(4) $(6))

$(2)/5_place.inputs: $(LAYOUT_COMMON) flow/settings/$(1).tcl flow/place.tcl flow/checks.tcl $(wildcard flow/$(1)_registers.tcl) $(4) $(5) $(2)/4_gplace.odb layout-force
	$$(layout_stamp)
$(2)/5_place.odb: $(2)/5_place.inputs
	$$(call layout_stage,$(1),placement,place,IN_DB=$(2)/4_gplace.odb SDC=$(4) $(6))
endef

# The a0 layouts that b0 starts from are never built from here: a missing one
# stops the b0 build.
A0_LAYOUT_DIR := build/layout/a0
ifeq ($(REV),b0)
$(eval $(call layout_level_b0,spb_slice,$(SLICE_DIR),$(A0_LAYOUT_DIR)/spb_slice,$(SLICE_SDC),,))
$(eval $(call layout_level_b0,spb_top,$(TOP_DIR),$(A0_LAYOUT_DIR)/spb_top,$(TOP_SDC),$(SLICE_LEF) $(subst CORNER,SS,$(SLICE_LIB)),BLOCK_LEF=$(SLICE_LEF) BLOCK_LIB=$(SLICE_LIB)))
else
$(eval $(call layout_level,spb_slice,$(SLICE_DIR),$(SLICE_NETLIST),$(SLICE_SDC),,))
$(eval $(call layout_level,spb_top,$(TOP_DIR),$(TOP_NETLIST),$(TOP_SDC),$(SLICE_LEF) $(subst CORNER,SS,$(SLICE_LIB)),BLOCK_LEF=$(SLICE_LEF) BLOCK_LIB=$(SLICE_LIB)))
endif

# Partition abstract and one timing view a corner, each corner in its own session
$(SLICE_DIR)/6_abstract.inputs: $(LAYOUT_COMMON) flow/settings/spb_slice.tcl flow/abstract.tcl flow/open_bands.tcl flow/timing_view.tcl $(SLICE_SDC) $(SLICE_DIR)/5_place.odb layout-force
	$(layout_stamp)
$(SLICE_DIR)/6_abstract.lef: $(SLICE_DIR)/6_abstract.inputs
	$(call layout_stage,spb_slice,abstract,abstract,IN_DB=$(SLICE_DIR)/5_place.odb SDC=$(SLICE_SDC))
$(SLICE_DIR)/6_abstract_%.lib: $(SLICE_DIR)/6_abstract.inputs
	$(call layout_stage,spb_slice,timing view $*,timing_view,IN_DB=$(SLICE_DIR)/5_place.odb SDC=$(SLICE_SDC) CORNER=$*)

# Clock tree, routing and final views of the partition
$(SLICE_DIR)/6_cts.inputs: $(LAYOUT_COMMON) flow/corners.tcl flow/report_corners.tcl flow/settings/spb_slice.tcl flow/cts.tcl flow/port_hold.tcl $(SLICE_SDC) $(SLICE_DIR)/5_place.odb layout-force
	$(layout_stamp)
$(SLICE_DIR)/6_cts.odb: $(SLICE_DIR)/6_cts.inputs
	$(call layout_stage,spb_slice,clock tree,cts,IN_DB=$(SLICE_DIR)/5_place.odb SDC=$(SLICE_SDC))

$(SLICE_DIR)/7_route.inputs: $(LAYOUT_COMMON) flow/corners.tcl flow/report_corners.tcl flow/settings/spb_slice.tcl flow/route.tcl flow/port_hold.tcl $(SLICE_SDC) $(SLICE_DIR)/6_cts.odb layout-force
	$(layout_stamp)
$(SLICE_DIR)/7_route.odb: $(SLICE_DIR)/7_route.inputs
	$(call layout_stage,spb_slice,routing,route,IN_DB=$(SLICE_DIR)/6_cts.odb SDC=$(SLICE_SDC))

$(SLICE_DIR)/final.inputs: $(LAYOUT_COMMON) flow/settings/spb_slice.tcl flow/final.tcl flow/open_bands.tcl flow/merge_gds.py $(SLICE_SDC) $(SLICE_DIR)/7_route.odb layout-force
	$(layout_stamp)
$(SLICE_DIR)/final.def: $(SLICE_DIR)/final.inputs
	$(call layout_stage,spb_slice,final database,final,IN_DB=$(SLICE_DIR)/7_route.odb SDC=$(SLICE_SDC))
$(SLICE_DIR)/final.v $(SLICE_DIR)/final.lef: $(SLICE_DIR)/final.def
	@test -f $@

# Stream the routed partition with the cells' layouts
$(SLICE_DIR)/final.gds: $(SLICE_DIR)/final.def flow/merge_gds.py
	@echo "layout: spb_slice GDS ($(REV))"
	@klayout -zz -r flow/merge_gds.py -rd design=spb_slice -rd def_file=$< -rd out=$@ \
	  -rd platform=$(PLATFORM_DIR) -rd layouts=$(SLICE_DIR)/final.layouts > $(SLICE_DIR)/final.gds.log 2>&1 \
	  || { tail -20 $(SLICE_DIR)/final.gds.log; exit 1; }
	@tail -1 $(SLICE_DIR)/final.gds.log

# One routed timing view a corner, each in its own session
$(SLICE_DIR)/final_%.lib: $(SLICE_DIR)/final.def flow/final_view.tcl
	$(call layout_stage,spb_slice,final timing view $*,final_view,IN_DB=$(SLICE_DIR)/7_route.odb SDC=$(SLICE_SDC) CORNER=$*)

# Picture of a placed level
doc/images/spb_top_$(REV)_placed.png: LAYOUT_PICTURE_SIZE = 960
doc/images/%_$(REV)_placed.png: $(LAYOUT_DIR)/%/5_place.odb flow/picture.tcl
	@echo "layout: picture of $*"
	@DESIGN=$* REV=$(REV) PLATFORM_DIR=$(PLATFORM_DIR) FLOW_DIR=flow DEF=$(LAYOUT_DIR)/$*/5_place.def \
	  BLOCK_LEF=$(SLICE_LEF) IMAGE=$@ IMAGE_WIDTH=$(LAYOUT_PICTURE_SIZE) QT_QPA_PLATFORM=offscreen \
	  openroad -no_splash -exit flow/picture.tcl > $(LAYOUT_DIR)/$*/picture.log 2>&1 \
	  || { tail -20 $(LAYOUT_DIR)/$*/picture.log; exit 1; }

# Picture of the routed partition
doc/images/spb_slice_$(REV)_routed.png: LAYOUT_PICTURE_SIZE = 320
doc/images/spb_slice_$(REV)_routed.png: $(SLICE_DIR)/final.def flow/routed_picture.tcl
	@echo "layout: picture of routed spb_slice"
	@DESIGN=spb_slice REV=$(REV) PLATFORM_DIR=$(PLATFORM_DIR) FLOW_DIR=flow DEF=$< \
	  IMAGE=$@ IMAGE_WIDTH=$(LAYOUT_PICTURE_SIZE) QT_QPA_PLATFORM=offscreen \
	  openroad -no_splash -exit flow/routed_picture.tcl > $(SLICE_DIR)/routed_picture.log 2>&1 \
	  || { tail -20 $(SLICE_DIR)/routed_picture.log; exit 1; }

# Clock tree, routing and final views of the top, on the partition's routed views
TOP_BLOCK := BLOCK_LEF=$(SLICE_LEF) BLOCK_LIB=$(SLICE_LIB)
TOP_BLOCK_VIEWS := $(SLICE_LEF) $(foreach corner,SS FF,$(subst CORNER,$(corner),$(SLICE_LIB)))

$(TOP_DIR)/6_cts.inputs: $(LAYOUT_COMMON) flow/spb_top_corners.tcl flow/report_corners.tcl flow/settings/spb_top.tcl flow/spb_top_cts.tcl flow/spb_top_direct_nets.tcl $(TOP_SDC) $(TOP_BLOCK_VIEWS) $(TOP_DIR)/5_place.odb layout-force
	$(layout_stamp)
$(TOP_DIR)/6_cts.odb: $(TOP_DIR)/6_cts.inputs
	$(call layout_stage,spb_top,clock tree,spb_top_cts,IN_DB=$(TOP_DIR)/5_place.odb SDC=$(TOP_SDC) $(TOP_BLOCK))

$(TOP_DIR)/7_route.inputs: $(LAYOUT_COMMON) flow/spb_top_corners.tcl flow/report_corners.tcl flow/settings/spb_top.tcl flow/settings/spb_top_closure.tcl flow/spb_top_route.tcl flow/spb_top_direct_nets.tcl tools/hooks/route_estimate.tcl $(TOP_SDC) $(TOP_BLOCK_VIEWS) $(TOP_DIR)/6_cts.odb layout-force
	$(layout_stamp)
$(TOP_DIR)/7_route.odb: $(TOP_DIR)/7_route.inputs
	$(call layout_stage,spb_top,routing,spb_top_route,IN_DB=$(TOP_DIR)/6_cts.odb SDC=$(TOP_SDC) $(TOP_BLOCK))

# ECO rounds on the routed top. Each round's finding step times the routed
# database before it on extracted wires and writes the edits; the round then
# makes them on that database and routes what changed. Three rounds are run.
# The later ones repair the nets that the one before left over a slew or
# load limit once routed: on run 76 the second took 10 nets with 28 new or
# resized cells and left setup as it was (run 96). Every round moves the
# clock arrival of registers on the paths that miss setup (useful skew), and
# each round reaches further on the extracted wires of the one before: from
# run 114's routing the three took setup at SS from -54.0 to -43.3, -28.4
# and -28.4 ps (run 130). In run 42 a second round's setup repair made
# 4,970 changes, which the router had not cleared after 30 minutes.
# (arguments: round, database before)
define top_eco_round
$(TOP_DIR)/8_eco$(1)_find.inputs: $(LAYOUT_COMMON) flow/spb_top_corners.tcl flow/report_corners.tcl flow/settings/spb_top.tcl flow/settings/spb_top_closure.tcl flow/settings/spb_top_eco.tcl flow/spb_top_eco_find.tcl $(TOP_SDC) $(TOP_BLOCK_VIEWS) $(2) layout-force
	$$(layout_stamp)
$(TOP_DIR)/8_eco$(1)_find.edits: $(TOP_DIR)/8_eco$(1)_find.inputs
	$$(call layout_stage,spb_top,ECO $(1) finding,spb_top_eco_find,IN_DB=$(2) SDC=$(TOP_SDC) $(TOP_BLOCK))

$(TOP_DIR)/8_eco$(1).inputs: $(LAYOUT_COMMON) flow/spb_top_corners.tcl flow/report_corners.tcl flow/settings/spb_top.tcl flow/settings/spb_top_closure.tcl flow/settings/spb_top_eco.tcl flow/spb_top_eco.tcl flow/spb_top_skew.tcl flow/spb_top_direct_nets.tcl $(TOP_SDC) $(TOP_BLOCK_VIEWS) $(2) $(TOP_DIR)/8_eco$(1)_find.edits layout-force
	$$(layout_stamp)
$(TOP_DIR)/8_eco$(1).odb: $(TOP_DIR)/8_eco$(1).inputs
	$$(call layout_stage,spb_top,ECO $(1),spb_top_eco,IN_DB=$(2) SDC=$(TOP_SDC) EDITS=$(TOP_DIR)/8_eco$(1)_find.edits SPEF=$(TOP_DIR)/8_eco$(1)_find.spef $(TOP_BLOCK))
endef
$(eval $(call top_eco_round,1,$(TOP_DIR)/7_route.odb))
$(eval $(call top_eco_round,2,$(TOP_DIR)/8_eco1.odb))
$(eval $(call top_eco_round,3,$(TOP_DIR)/8_eco2.odb))
TOP_ROUTED_DB := $(TOP_DIR)/8_eco3.odb

$(TOP_DIR)/final.inputs: $(LAYOUT_COMMON) flow/settings/spb_top.tcl flow/final.tcl $(TOP_SDC) $(TOP_BLOCK_VIEWS) $(TOP_ROUTED_DB) layout-force
	$(layout_stamp)
$(TOP_DIR)/final.def: $(TOP_DIR)/final.inputs
	$(call layout_stage,spb_top,final database,final,IN_DB=$(TOP_ROUTED_DB) SDC=$(TOP_SDC) $(TOP_BLOCK))
$(TOP_DIR)/final.v: $(TOP_DIR)/final.def
	@test -f $@

# Stream the routed top with the cells' layouts and eight copies of the routed partition
$(TOP_DIR)/final.gds: $(TOP_DIR)/final.def $(SLICE_DIR)/final.gds flow/spb_top_merge_gds.py
	@echo "layout: spb_top GDS ($(REV))"
	@klayout -zz -r flow/spb_top_merge_gds.py -rd design=spb_top -rd def_file=$< -rd out=$@ \
	  -rd platform=$(PLATFORM_DIR) -rd layouts=$(TOP_DIR)/final.layouts -rd block=spb_slice \
	  -rd block_lef=$(SLICE_DIR)/final.lef -rd block_gds=$(SLICE_DIR)/final.gds \
	  -rd block_layouts=$(SLICE_DIR)/final.layouts > $(TOP_DIR)/final.gds.log 2>&1 \
	  || { tail -20 $(TOP_DIR)/final.gds.log; exit 1; }
	@tail -1 $(TOP_DIR)/final.gds.log

# Picture of the routed top
doc/images/spb_top_$(REV)_routed.png: LAYOUT_PICTURE_SIZE = 640
doc/images/spb_top_$(REV)_routed.png: $(TOP_DIR)/final.def flow/spb_top_routed_picture.tcl
	@echo "layout: picture of routed spb_top"
	@DESIGN=spb_top REV=$(REV) PLATFORM_DIR=$(PLATFORM_DIR) FLOW_DIR=flow DEF=$< BLOCK_LEF=$(SLICE_DIR)/final.lef \
	  IMAGE=$@ IMAGE_WIDTH=$(LAYOUT_PICTURE_SIZE) QT_QPA_PLATFORM=offscreen \
	  openroad -no_splash -exit flow/spb_top_routed_picture.tcl > $(TOP_DIR)/routed_picture.log 2>&1 \
	  || { tail -20 $(TOP_DIR)/routed_picture.log; exit 1; }

# The routed pictures of the documents are of a0. Make a b0 picture by its
# own name, such as doc/images/spb_slice_b0_routed.png.
routed_picture = $(if $(filter a0,$(REV)),doc/images/$(1)_$(REV)_routed.png)

.PHONY: floorplan-slice place-slice cts-slice route-slice final-slice abstract-slice place-top cts-top route-top final-top \
  ci-place-slice layout-images \
  check-floorplan check-floorplan-slice check-floorplan-top
floorplan-slice: $(SLICE_DIR)/3_grid.odb
place-slice: $(SLICE_DIR)/5_place.odb
cts-slice: $(SLICE_DIR)/6_cts.odb
route-slice: $(SLICE_DIR)/7_route.odb
final-slice: $(SLICE_DIR)/final.def $(SLICE_DIR)/final.gds $(SLICE_DIR)/final.lef \
  $(foreach corner,SS TT FF,$(SLICE_DIR)/final_$(corner).lib) $(call routed_picture,spb_slice)
abstract-slice: $(SLICE_LEF) $(foreach corner,SS TT FF,$(subst CORNER,$(corner),$(SLICE_LIB)))
place-top: abstract-slice $(TOP_DIR)/5_place.odb
cts-top: $(TOP_DIR)/6_cts.odb
route-top: $(TOP_DIR)/7_route.odb
final-top: $(TOP_DIR)/final.def $(TOP_DIR)/final.v $(TOP_DIR)/final.gds $(call routed_picture,spb_top)
ci-place-slice: $(SLICE_DIR)/4_gplace.odb
layout-images: doc/images/spb_slice_$(REV)_placed.png doc/images/spb_top_$(REV)_placed.png

# Floorplan and scan check of each placed level, with b0 held to the pins of a0
LAYOUT_REFERENCE = $(if $(filter b0,$(REV)),--reference build/layout/a0/$(1)/5_place.def)

check-floorplan-slice: $(SLICE_DIR)/5_place.odb
	python3 scripts/check_floorplan.py --level spb_slice --rev $(REV) --def $(SLICE_DIR)/5_place.def \
	  --settings flow/settings/spb_slice.tcl --platform $(PLATFORM_DIR) --stage placed $(call LAYOUT_REFERENCE,spb_slice)

check-floorplan-top: $(TOP_DIR)/5_place.odb
	python3 scripts/check_floorplan.py --level spb_top --rev $(REV) --def $(TOP_DIR)/5_place.def \
	  --settings flow/settings/spb_top.tcl --platform $(PLATFORM_DIR) --block-lef $(SLICE_LEF) --stage placed \
	  $(call LAYOUT_REFERENCE,spb_top)

check-floorplan: check-floorplan-slice check-floorplan-top
