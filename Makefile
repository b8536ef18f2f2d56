# Changwon-FAL build: synthesis and layout by level and stage

include tools/flow.mk
.DEFAULT_GOAL := all
.DELETE_ON_ERROR:

LANE := build/fal_lane
TOP := build/fal_top

# sources, in the order of each level's design description
design_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))
LANE_RTL := $(call design_files,designs/fal_lane.json)
TOP_RTL := $(call design_files,designs/fal_top.json)
LANE_SRAM := RM_IHPSG13_1P_256x32_c2_bm_bist
TOP_SRAM := RM_IHPSG13_1P_512x64_c2_bm_bist

LANE_SDC := constraints/fal_lane_func.sdc
TOP_SDC := constraints/fal_top_func.sdc
COMMON := flow/common/open.tcl flow/common/check_constraints.tcl
LANE_STAGE := $(COMMON) flow/lane/settings.tcl $(LANE_SDC)

.PHONY: all ci ci-flow pictures top-floorplan top-grid top-place lane lane-synth lane-floorplan lane-grid lane-place lane-views \
        lane-equivalence lane-check-floorplan lane-check-floorplan-fails lane-guards \
        top-synth top-equivalence clean-lane

all: lane-views top-place pictures

ci: ci-flow

# flow that CI runs on every landing: the lane through placement, its
# floorplan check, the placed netlist proved against the RTL, each guard
# shown to fail on a bad input, and the top's netlist on the lane's views
ci-flow: lane-place lane-check-floorplan lane-check-floorplan-fails lane-equivalence lane-guards \
         lane-views top-synth top-equivalence top-place

lane: lane-views

# lane synthesis
lane-synth: $(LANE)/1_synth.v
$(LANE)/1_synth.v: $(LANE_RTL) $(LANE_SDC) tools/synth.tcl
	$(call synthesize,fal_lane,$(LANE_SDC),$(LANE_RTL),$(LANE_SRAM),,rst_n)

# lane floorplan: outline, SRAM, pins and scan flops
lane-floorplan: $(LANE)/2_1_floorplan.odb
$(LANE)/2_1_floorplan.odb: $(LANE)/1_synth.v flow/lane/floorplan.tcl $(LANE_STAGE) \
                       flow/common/scan_swap.tcl flow/common/tracks.tcl flow/common/check_macros.tcl
	$(call layout_stage,fal_lane,flow/lane/floorplan.tcl,$<,$(LANE_SDC),floorplan,$(LANE_SRAM))

# lane power grid
lane-grid: $(LANE)/2_2_grid.odb
$(LANE)/2_2_grid.odb: $(LANE)/2_1_floorplan.odb flow/lane/grid.tcl $(LANE_STAGE)
	$(call layout_stage,fal_lane,flow/lane/grid.tcl,$<,$(LANE_SDC),grid,$(LANE_SRAM))

# lane placement, scan chains and repair
lane-place: $(LANE)/3_place.odb
$(LANE)/3_place.odb: $(LANE)/2_2_grid.odb flow/lane/place.tcl $(LANE_STAGE) \
                   flow/common/scan_stitch.tcl flow/common/report.tcl
	$(call layout_stage,fal_lane,flow/lane/place.tcl,$<,$(LANE_SDC),place,$(LANE_SRAM))

# lane abstract and timing views, one session a corner
lane-views: $(LANE)/fal_lane.lef $(LANE)/fal_lane_slow.lib $(LANE)/fal_lane_typ.lib $(LANE)/fal_lane_fast.lib
$(LANE)/fal_lane.lef $(LANE)/fal_lane_slow.lib &: $(LANE)/3_place.odb flow/common/write_views.tcl $(LANE_STAGE)
	$(call layout_stage,fal_lane,flow/common/write_views.tcl,$<,$(LANE_SDC),views_slow,$(LANE_SRAM),,slow)
$(LANE)/fal_lane_%.lib: $(LANE)/3_place.odb flow/common/write_views.tcl $(LANE_STAGE)
	$(call layout_stage,fal_lane,flow/common/write_views.tcl,$<,$(LANE_SDC),views_$*,$(LANE_SRAM),,$*)

# checks of the placed lane
lane-equivalence: $(LANE)/3_place.odb
	$(call prove,fal_lane,$(LANE)/3_place.v,clk,$(LANE_SRAM),$(LANE_RTL))

lane-check-floorplan: $(LANE)/3_place.odb
	$(call layout_stage,fal_lane,scripts/check_floorplan.tcl,$<,$(LANE_SDC),check_floorplan,$(LANE_SRAM))

# The floorplan stage has no placed cells and no chains, so the check must
# fail there.
lane-check-floorplan-fails: $(LANE)/2_1_floorplan.odb
	$(call layout_stage_fails,fal_lane,scripts/check_floorplan.tcl,$<,$(LANE_SDC),check_floorplan_fails,$(LANE_SRAM))

# Each guard of the lane flow, shown to fail once on a bad input made here
# from the committed files: a constraint that names nothing, an output
# without a budget, an SRAM off the site grid, an SRAM left off the
# grid, and a netlist with one gate changed.
GUARDS := $(LANE)/guards
lane-guards: $(LANE)/2_1_floorplan.odb $(LANE)/3_place.odb
	@mkdir -p $(GUARDS)
	cp $(LANE)/synth_counts.txt $(GUARDS)/
	sed '$$a set_false_path -to [get_ports no_such_port]' $(LANE_SDC) > $(GUARDS)/unmatched.sdc
	$(call layout_stage_fails,fal_lane,flow/lane/floorplan.tcl,$(LANE)/1_synth.v,$(GUARDS)/unmatched.sdc,unmatched,$(LANE_SRAM),,,$(GUARDS))
	sed '/set_output_delay.*east_outputs/d' $(LANE_SDC) > $(GUARDS)/unconstrained.sdc
	$(call layout_stage_fails,fal_lane,flow/lane/floorplan.tcl,$(LANE)/1_synth.v,$(GUARDS)/unconstrained.sdc,unconstrained,$(LANE_SRAM),,,$(GUARDS))
	sed 's/-location \[list $$sram_x $$core_margin_y\]/-location [list [expr {$$sram_x + 0.1}] $$core_margin_y]/' \
	    flow/lane/floorplan.tcl > $(GUARDS)/macro_off_grid.tcl
	$(call layout_stage_fails,fal_lane,$(GUARDS)/macro_off_grid.tcl,$(LANE)/1_synth.v,$(LANE_SDC),macro_off_grid,$(LANE_SRAM),,,$(GUARDS))
	sed '/^define_pdn_grid -name sram/,/^add_pdn_connect -grid sram -layers {Metal5 TopMetal1}/d' flow/lane/grid.tcl > $(GUARDS)/no_sram_grid.tcl
	$(call layout_stage_fails,fal_lane,$(GUARDS)/no_sram_grid.tcl,$(LANE)/2_1_floorplan.odb,$(LANE_SDC),no_sram_grid,$(LANE_SRAM),,,$(GUARDS))
	sed '0,/sg13g2_nand2_1 /s//sg13g2_nor2_1 /' $(LANE)/3_place.v > $(GUARDS)/changed_gate.v
	$(call prove_fails,fal_lane,$(GUARDS)/changed_gate.v,clk,$(LANE_SRAM),$(LANE_RTL),$(GUARDS)/equivalence)

# top synthesis, with the lane as a hardened block
top-synth: $(TOP)/1_synth.v
$(TOP)/1_synth.v: $(TOP_RTL) $(TOP_SDC) tools/synth.tcl $(LANE)/fal_lane.lef $(LANE)/fal_lane_slow.lib
	$(call synthesize,fal_top,$(TOP_SDC),$(TOP_RTL),$(TOP_SRAM),fal_lane,rst_n presetn)

# the top's netlist against its RTL, with the lanes compared at their pins
top-equivalence: $(TOP)/1_synth.v
	$(call prove,fal_top,$<,clk pclk,$(TOP_SRAM),$(TOP_RTL),,fal_lane)

TOP_STAGE := $(COMMON) flow/top/settings.tcl flow/top/regions.tcl $(TOP_SDC)

# top floorplan: outline from the measured area, lanes, ring banks, pins
top-floorplan: $(TOP)/2_1_floorplan.odb
$(TOP)/2_1_floorplan.odb: $(TOP)/1_synth.v flow/top/floorplan.tcl $(TOP_STAGE) $(LANE)/fal_lane.lef \
                       $(LANE)/fal_lane_slow.lib flow/common/scan_swap.tcl scripts/utilization.tcl
	$(call layout_stage,fal_top,flow/top/floorplan.tcl,$<,$(TOP_SDC),floorplan,$(TOP_SRAM),fal_lane)

# top power grid: straps, taps and tap bridges
top-grid: $(TOP)/2_2_grid.odb
$(TOP)/2_2_grid.odb: $(TOP)/2_1_floorplan.odb flow/top/grid.tcl $(TOP_STAGE)
	$(call layout_stage,fal_top,flow/top/grid.tcl,$<,$(TOP_SDC),grid,$(TOP_SRAM),fal_lane)

# top placement, scan chains and repair
top-place: $(TOP)/3_place.odb
$(TOP)/3_place.odb: $(TOP)/2_2_grid.odb flow/top/place.tcl $(TOP_STAGE) \
                  flow/common/scan_stitch.tcl scripts/utilization.tcl
	$(call layout_stage,fal_top,flow/top/place.tcl,$<,$(TOP_SDC),place,$(TOP_SRAM),fal_lane)

# pictures of the placed levels
pictures: $(LANE)/3_place.png $(TOP)/3_place.png
$(LANE)/3_place.png: $(LANE)/3_place.odb flow/common/picture.tcl
	$(call picture,fal_lane,$(LANE)/3_place.def,$@,$(LANE_SRAM),,3)
$(TOP)/3_place.png: $(TOP)/3_place.odb flow/common/picture.tcl
	$(call picture,fal_top,$(TOP)/3_place.def,$@,$(TOP_SRAM),fal_lane,4)

clean-lane:
	rm -rf $(LANE)
