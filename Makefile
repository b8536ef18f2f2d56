# Changwon-FAL build: synthesis and layout by level and stage

include tools/flow.mk
.DEFAULT_GOAL := all
.DELETE_ON_ERROR:

LANE := build/fal_lane
TOP := build/fal_top

# core clock of release 3.0, 148.5 MHz, for every simulation
CORE_PERIOD_NS := 6.73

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

.PHONY: all ci ci-flow pictures top-ring-pictures top-floorplan top-grid top-place lane lane-synth lane-floorplan lane-grid lane-place lane-views \
        lane-equivalence lane-check-floorplan lane-check-floorplan-fails lane-guards \
        top-synth top-equivalence clean-lane top-check-floorplan top-check-floorplan-fails \
        lane-check-floorplan-spares-fails top-check-floorplan-spares-fails

all: lane-views top-place pictures

ci: ci-flow

# flow that CI runs on every landing: the lane through placement, its
# floorplan check, the placed netlist proved against the RTL, each guard
# shown to fail on a bad input, the ECO stage shown to repair and to fail,
# and the top's netlist on the lane's views
ci-flow: lane-place lane-check-floorplan lane-check-floorplan-fails lane-check-floorplan-spares-fails \
         lane-equivalence lane-guards lane-views eco-repairs eco-fails top-synth top-equivalence top-place \
         top-check-floorplan top-check-floorplan-fails top-check-floorplan-spares-fails pin-check pin-check-fails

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

# top floorplan check, and the same check on the first signed-off outline of
# 1.27:1, where it must fail
top-check-floorplan: $(TOP)/3_place.odb
	$(call layout_stage,fal_top,scripts/check_floorplan.tcl,$<,$(TOP_SDC),check_floorplan,$(TOP_SRAM),fal_lane)

top-check-floorplan-fails: export CHECK_CASE = tests/cases/outline_127.tcl
top-check-floorplan-fails: $(TOP)/3_place.odb
	$(call layout_stage_fails,fal_top,scripts/check_floorplan.tcl,$<,$(TOP_SDC),check_floorplan_fails,$(TOP_SRAM),fal_lane)

# The floorplan check on a copy of each placed level whose spares are
# damaged (tests/cases/spares_damaged.tcl): four groups deleted, and in one
# more group a cell deleted, an input untied, a gate freed for repair, an
# output loaded and the flop clocked from clk. The check must fail and name
# each of these.
SPARE_FAULTS := "spare groups, planned" "from the nearest spare group" "holds .*, planned" \
                "is not tied in its group" "is not dont_touch" "drives a load" "is not clocked by spare_clock_gate"
define spare_faults
	@for fault in $(SPARE_FAULTS); do \
	    grep -q "^FAULT .*$$fault" $(1) || { echo "the floorplan check did not report '$$fault'"; exit 1; }; done
	@echo "the floorplan check names each damage to the spares"
endef

lane-check-floorplan-spares-fails: export CHECK_CASE = tests/cases/spares_damaged.tcl
lane-check-floorplan-spares-fails: $(LANE)/3_place.odb tests/cases/spares_damaged.tcl
	$(call layout_stage_fails,fal_lane,scripts/check_floorplan.tcl,$<,$(LANE_SDC),check_floorplan_spares,$(LANE_SRAM))
	$(call spare_faults,$(LANE)/logs/check_floorplan_spares.log)

top-check-floorplan-spares-fails: export CHECK_CASE = tests/cases/spares_damaged.tcl
top-check-floorplan-spares-fails: $(TOP)/3_place.odb tests/cases/spares_damaged.tcl
	$(call layout_stage_fails,fal_top,scripts/check_floorplan.tcl,$<,$(TOP_SDC),check_floorplan_spares,$(TOP_SRAM),fal_lane)
	$(call spare_faults,$(TOP)/logs/check_floorplan_spares.log)

# lane power grid
lane-grid: $(LANE)/2_2_grid.odb
$(LANE)/2_2_grid.odb: $(LANE)/2_1_floorplan.odb flow/lane/grid.tcl $(LANE_STAGE)
	$(call layout_stage,fal_lane,flow/lane/grid.tcl,$<,$(LANE_SDC),grid,$(LANE_SRAM))

# lane placement, scan chains and repair
lane-place: $(LANE)/3_place.odb
$(LANE)/3_place.odb: $(LANE)/2_2_grid.odb flow/lane/place.tcl $(LANE_STAGE) \
                   flow/common/spares.tcl flow/common/scan_stitch.tcl flow/common/report.tcl scripts/utilization.tcl
	$(call layout_stage,fal_lane,flow/lane/place.tcl,$<,$(LANE_SDC),place,$(LANE_SRAM))

# the lane's abstract and timing views, from its routed database
lane-views: lane-final-views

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
$(TOP)/1_synth.v: $(TOP_RTL) $(TOP_SDC) tools/synth.tcl $(LANE)/final/fal_lane.lef $(LANE)/final/fal_lane_slow.lib
	$(call synthesize,fal_top,$(TOP_SDC),$(TOP_RTL),$(TOP_SRAM),fal_lane,rst_n presetn)

# the top's netlist against its RTL, with the lanes compared at their pins
top-equivalence: $(TOP)/1_synth.v
	$(call prove,fal_top,$<,clk pclk,$(TOP_SRAM),$(TOP_RTL),,fal_lane)

TOP_STAGE := $(COMMON) flow/top/settings.tcl flow/top/regions.tcl $(TOP_SDC)

# top floorplan: outline from the measured area, lanes, ring banks, pins
top-floorplan: $(TOP)/2_1_floorplan.odb
$(TOP)/2_1_floorplan.odb: $(TOP)/1_synth.v flow/top/floorplan.tcl $(TOP_STAGE) $(LANE)/final/fal_lane.lef \
                       $(LANE)/final/fal_lane_slow.lib flow/common/scan_swap.tcl scripts/utilization.tcl
	$(call layout_stage,fal_top,flow/top/floorplan.tcl,$<,$(TOP_SDC),floorplan,$(TOP_SRAM),fal_lane)

# top power grid: straps, taps and tap bridges
top-grid: $(TOP)/2_2_grid.odb
$(TOP)/2_2_grid.odb: $(TOP)/2_1_floorplan.odb flow/top/grid.tcl $(TOP_STAGE)
	$(call layout_stage,fal_top,flow/top/grid.tcl,$<,$(TOP_SDC),grid,$(TOP_SRAM),fal_lane)

# top placement, scan chains and repair
top-place: $(TOP)/3_place.odb
$(TOP)/3_place.odb: $(TOP)/2_2_grid.odb flow/top/place.tcl $(TOP_STAGE) \
                  flow/common/spares.tcl flow/common/scan_stitch.tcl scripts/utilization.tcl
	$(call layout_stage,fal_top,flow/top/place.tcl,$<,$(TOP_SDC),place,$(TOP_SRAM),fal_lane)

# pictures of the placed levels
pictures: $(LANE)/3_place.png $(TOP)/3_place.png
$(LANE)/3_place.png: $(LANE)/3_place.odb flow/common/picture.tcl
	$(call picture,fal_lane,$(LANE)/3_place.def,$@,$(LANE_SRAM),,3)
$(TOP)/3_place.png: $(TOP)/3_place.odb flow/common/picture.tcl
	$(call picture,fal_top,$(TOP)/3_place.def,$@,$(TOP_SRAM),fal_lane,4)

# The ring column after global routing, and the overflow of global routing
# over its adjusted capacity on the same outline
top-ring-pictures: $(TOP)/5_1_global_route.ring.png $(TOP)/5_1_global_route.congestion.png
$(TOP)/5_1_global_route.ring.png: export PICTURE_MASTER = $(TOP_SRAM)
$(TOP)/5_1_global_route.ring.png: $(TOP)/5_1_global_route.odb flow/common/picture.tcl
	$(call picture,fal_top,$(TOP)/5_1_global_route.def,$@,$(TOP_SRAM),fal_lane,4)
$(TOP)/5_1_global_route.congestion.png: $(TOP)/5_1_global_route.odb scripts/congestion_map.py
	python3 scripts/congestion_map.py $(TOP)/5_1_global_route.def $(TOP)/reports/global_route.congestion.rpt $@ \
	    --lef $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/$(TOP_SRAM).lef $(LANE)/final/fal_lane.lef

clean-lane:
	rm -rf $(LANE)

# ---------------------------------------------------------------------------
# Die, pins and pin order of each level against release 2.0's routed DEF,
# whose extract in flow/pins is also what the floorplans place the pins by.
# Placed DEFs by default; for the routed ones give PIN_STAGE=6_final. The
# check is shown to fail once, on a copy of the lane's reference with one
# pin moved by a track.
PIN_STAGE ?= 3_place
.PHONY: pin-check pin-check-fails
pin-check: $(LANE)/$(PIN_STAGE).def $(TOP)/$(PIN_STAGE).def scripts/pin_check.py
	python3 scripts/pin_check.py compare $(LANE)/$(PIN_STAGE).def flow/pins/fal_lane.pins.txt
	python3 scripts/pin_check.py compare $(TOP)/$(PIN_STAGE).def flow/pins/fal_top.pins.txt

pin-check-fails: $(LANE)/$(PIN_STAGE).def scripts/pin_check.py
	@mkdir -p build/pin_check_fails
	sed '/^pix_data\[0\] /s/( 360 322140 )/( 360 322560 )/' flow/pins/fal_lane.pins.txt > build/pin_check_fails/fal_lane.pins.txt
	! cmp -s flow/pins/fal_lane.pins.txt build/pin_check_fails/fal_lane.pins.txt
	if python3 scripts/pin_check.py compare $(LANE)/$(PIN_STAGE).def build/pin_check_fails/fal_lane.pins.txt; then \
	    echo "the pin check passed on a moved pin, where it must fail"; exit 1; fi
	@echo "the pin check fails on a moved pin, as it must"

# ---------------------------------------------------------------------------
# Release 3.0 RTL against release 2.1's, register by register
#
# The golden is release 2.1's RTL, the release 2.0 sources with the release's
# RTL patch, both taken from git objects at the release commit, with INFO's
# revision set to release 3.0's 0x30 in the copy. That revision is the only
# declared difference of function. The candidate is rtl/ unless
# RTL_CANDIDATE names another folder with the same files. Every register must
# pair with its namesake and every kit clock gate stands for the enable of its
# flip-flops, with scan_en at 0. The top is proved with the lanes compared at
# their pins; with RTL_TOP_BLACKBOXES empty the lanes are taken in whole.
# Registers that release 3.0 adds or removes are declared in
# signoff/declared_registers.txt.
GOLDEN_COMMIT := e73b5dc
GOLDEN_RTL := build/rtl_golden
RTL_CANDIDATE ?= rtl
RTL_TOP_BLACKBOXES ?= fal_lane
golden_rtl = $(addprefix $(GOLDEN_RTL)/,$(call design_files,$(GOLDEN_RTL)/designs/$(1).json))
candidate_rtl = $(patsubst rtl/%,$(1)/%,$(2))

.PHONY: rtl-golden rtl-equivalence rtl-equivalence-lane rtl-equivalence-top rtl-equivalence-fails

rtl-golden: $(GOLDEN_RTL)/applied
$(GOLDEN_RTL)/applied: Makefile
	@git merge-base --is-ancestor $(GOLDEN_COMMIT) HEAD 2>/dev/null || { \
	    echo "rtl golden: commit $(GOLDEN_COMMIT) (release 2.1) is not in the history of HEAD"; exit 1; }
	rm -rf $(GOLDEN_RTL) && mkdir -p $(GOLDEN_RTL)
	git archive $(GOLDEN_COMMIT) rtl designs eco/rtl.patch | tar -x -C $(GOLDEN_RTL)
	patch -d $(GOLDEN_RTL) -p1 --forward --no-backup-if-mismatch -i eco/rtl.patch
	@if find $(GOLDEN_RTL) -name '*.rej' | grep -q .; then echo "rtl golden: the release patch left rejects"; exit 1; fi
	sed -i "s/localparam logic \[7:0\] REVISION = 8'h21;/localparam logic [7:0] REVISION = 8'h30;/" $(GOLDEN_RTL)/rtl/fal_regs.sv
	@grep -q "REVISION = 8'h30;" $(GOLDEN_RTL)/rtl/fal_regs.sv || { echo "rtl golden: no revision line to set"; exit 1; }
	touch $@

rtl-equivalence: rtl-equivalence-lane rtl-equivalence-top

rtl-equivalence-lane: $(GOLDEN_RTL)/applied
	$(call prove_rtl,fal_lane,clk,rst_n,$(LANE_SRAM),$(call golden_rtl,fal_lane),$(call candidate_rtl,$(RTL_CANDIDATE),$(LANE_RTL)))

rtl-equivalence-top: $(GOLDEN_RTL)/applied
	$(call prove_rtl,fal_top,clk pclk,rst_n presetn,$(if $(RTL_TOP_BLACKBOXES),,$(LANE_SRAM)) $(TOP_SRAM),$(call golden_rtl,fal_top),$(call candidate_rtl,$(RTL_CANDIDATE),$(TOP_RTL)),$(RTL_TOP_BLACKBOXES))

# The proof shown to fail on copies of the candidate: a table entry's clock
# gate with the write term of its enable inverted and the APB slave's held
# transfer loaded on psel alone must each give a difference (exit 1), and a
# renamed register, which the declarations do not name, exit 3.
RTL_BAD := build/rtl_bad
rtl-equivalence-fails: $(GOLDEN_RTL)/applied
	rm -rf $(RTL_BAD) && mkdir -p $(RTL_BAD)
	for case in gate_enable transfer_enable renamed; do cp -r $(RTL_CANDIDATE) $(RTL_BAD)/$$case; done
	sed -i '0,/write && index/s//!write \&\& index/' $(RTL_BAD)/gate_enable/fal_lane_table.sv
	sed -i '0,/(start)/s//(psel)/' $(RTL_BAD)/transfer_enable/fal_apb_slave.sv
	sed -i 's/\bread_l6\b/read_late/g' $(RTL_BAD)/renamed/fal_lane_cells.sv
	! cmp -s $(RTL_CANDIDATE)/fal_lane_table.sv $(RTL_BAD)/gate_enable/fal_lane_table.sv
	! cmp -s $(RTL_CANDIDATE)/fal_apb_slave.sv $(RTL_BAD)/transfer_enable/fal_apb_slave.sv
	! cmp -s $(RTL_CANDIDATE)/fal_lane_cells.sv $(RTL_BAD)/renamed/fal_lane_cells.sv
	$(call prove_rtl_fails,fal_lane,clk,rst_n,$(LANE_SRAM),$(call golden_rtl,fal_lane),$(call candidate_rtl,$(RTL_BAD)/gate_enable,$(LANE_RTL)),,$(RTL_BAD)/gate_enable.proof,1)
	$(call prove_rtl_fails,fal_top,clk pclk,rst_n presetn,$(TOP_SRAM),$(call golden_rtl,fal_top),$(call candidate_rtl,$(RTL_BAD)/transfer_enable,$(TOP_RTL)),fal_lane,$(RTL_BAD)/transfer_enable.proof,1)
	$(call prove_rtl_fails,fal_lane,clk,rst_n,$(LANE_SRAM),$(call golden_rtl,fal_lane),$(call candidate_rtl,$(RTL_BAD)/renamed,$(LANE_RTL)),,$(RTL_BAD)/renamed.proof,3)

# ---------------------------------------------------------------------------
# Gate-level checks of the project's own: a pattern flushed through every
# scan chain of the lane and of the whole design, and no unknown output
# after both resets. Placed netlists by default; for the routed ones give
# LANE_NETLIST and TOP_NETLIST. Each check is also shown to fail once, on a
# copy of the netlist made here from a case in tests/cases.
LANE_NETLIST ?= $(LANE)/3_place.v
TOP_NETLIST ?= $(TOP)/3_place.v
GATE_CHECKS ?= build/gate_checks

.PHONY: gate-checks scan-shift-lane scan-shift-top scan-shift-fails four-state four-state-fails

gate-checks: scan-shift-lane scan-shift-top scan-shift-fails four-state four-state-fails

scan-shift-lane: $(LANE_NETLIST)
	$(call scan_shift,lane,$(LANE_NETLIST),,$(GATE_CHECKS)/scan_shift_lane)

scan-shift-top: $(LANE_NETLIST) $(TOP_NETLIST)
	$(call scan_shift,top,$(LANE_NETLIST),$(TOP_NETLIST),$(GATE_CHECKS)/scan_shift_top)

# two scan connections of lane chain 1 swapped
scan-shift-fails: $(LANE_NETLIST) tests/cases/scan_swap.txt
	python3 scripts/scan_shift.py swap $(LANE_NETLIST) tests/cases/scan_swap.txt $(GATE_CHECKS)/bad/fal_lane_swapped.v
	$(call scan_shift_fails,lane,$(GATE_CHECKS)/bad/fal_lane_swapped.v,,$(GATE_CHECKS)/scan_shift_swapped)

four-state: $(LANE_NETLIST) $(TOP_NETLIST)
	$(call four_state,$(LANE_NETLIST),$(TOP_NETLIST),$(GATE_CHECKS)/four_state)

# one register of the top left without its reset
four-state-fails: $(LANE_NETLIST) $(TOP_NETLIST) tests/cases/four_state_unreset.txt
	python3 scripts/four_state.py unreset $(TOP_NETLIST) tests/cases/four_state_unreset.txt $(GATE_CHECKS)/bad/fal_top_unreset.v
	$(call four_state_fails,$(LANE_NETLIST),$(GATE_CHECKS)/bad/fal_top_unreset.v,$(GATE_CHECKS)/four_state_unreset)

# ---------------------------------------------------------------------------
# Netlist figures: the bench's workload on the routed netlists, the lanes'
# linked into the top's, with its throughput and both latencies judged
# against the limits. The check is also shown to fail once on a lane with a
# luminance bit stuck at 0, and once on a log whose record latency is over.
FIGURES_LANE ?= $(LANE)/6_final.v
FIGURES_TOP ?= $(TOP)/6_final.v
FIGURES ?= build/netlist_figures
FIGURES_DESIGN ?= designs/fal_top.json
FIGURES_LIMITS := signoff/fal_top.limits.toml

.PHONY: netlist-figures netlist-figures-fails

netlist-figures: $(FIGURES_LANE) $(FIGURES_TOP)
	python3 scripts/netlist_figures.py prepare --lane $(FIGURES_LANE) --top $(FIGURES_TOP) --design $(FIGURES_DESIGN) \
	    --work $(FIGURES)/workload
	$(call simulate_gates,$(FIGURES)/workload,fal_tb)
	python3 scripts/netlist_figures.py judge --work $(FIGURES)/workload --report $(FIGURES)/figures.rpt $(FIGURES_LIMITS)

netlist-figures-fails: $(FIGURES_LANE) $(FIGURES_TOP) tests/cases/netlist_figures_stuck.txt tests/cases/netlist_figures_late.log
	python3 scripts/netlist_figures.py stick $(FIGURES_LANE) tests/cases/netlist_figures_stuck.txt $(FIGURES)/bad/fal_lane_stuck.v
	python3 scripts/netlist_figures.py prepare --lane $(FIGURES)/bad/fal_lane_stuck.v --top $(FIGURES_TOP) --design $(FIGURES_DESIGN) \
	    --work $(FIGURES)/stuck
	$(call simulate_gates,$(FIGURES)/stuck,fal_tb)
	if python3 scripts/netlist_figures.py judge --work $(FIGURES)/stuck $(FIGURES_LIMITS) > $(FIGURES)/stuck/judge.log; then \
	    cat $(FIGURES)/stuck/judge.log; echo "netlist figures passed on a stuck luminance bit, where they must fail"; exit 1; fi
	@grep FAULT $(FIGURES)/stuck/judge.log
	@mkdir -p $(FIGURES)/late
	cp tests/cases/netlist_figures_late.log $(FIGURES)/late/sim.log
	echo 0 > $(FIGURES)/late/sim.rc
	if python3 scripts/netlist_figures.py judge --work $(FIGURES)/late $(FIGURES_LIMITS) > $(FIGURES)/late/judge.log; then \
	    cat $(FIGURES)/late/judge.log; echo "netlist figures passed on a late record, where they must fail"; exit 1; fi
	@grep FAULT $(FIGURES)/late/judge.log
	@echo "netlist figures fail on both bad inputs, as they must"

# ---------------------------------------------------------------------------
# Flat timing: the top with every lane linked in from the lane's own netlist,
# timed flat on each level's estimated parasitics, one corner and mode a run
# (scripts/flat_timing.tcl). Summaries: $(TOP)/reports/flat_timing.CORNER.MODE.txt
FLAT_RUNS := slow.func slow.shift fast.func fast.shift
FLAT_SRAM := $(LANE_SRAM) $(TOP_SRAM)
FLAT_SPEF := $(LANE)/3_place.func.spef $(LANE)/3_place.shift.spef $(TOP)/3_place.func.spef $(TOP)/3_place.shift.spef
FLAT_IN := $(TOP)/3_place.v $(LANE)/3_place.v $(FLAT_SPEF) $(TOP_SDC) constraints/fal_top_shift.sdc \
           scripts/flat_timing.tcl flow/lane/settings.tcl

.PHONY: flat-timing flat-timing-guards $(addprefix flat-timing-,$(FLAT_RUNS))

# estimated parasitics of each placed level, one file a mode
$(LANE)/3_place.%.spef: $(LANE)/3_place.odb scripts/flat_timing.tcl constraints/fal_lane_%.sdc $(COMMON)
	$(call level_parasitics,fal_lane,$<,constraints/fal_lane_$*.sdc,$@,$(LANE_SRAM),,parasitics_$*,$(LANE))
$(TOP)/3_place.%.spef: $(TOP)/3_place.odb scripts/flat_timing.tcl constraints/fal_top_%.sdc $(COMMON) \
                       $(LANE)/final/fal_lane.lef $(LANE)/final/fal_lane_slow.lib
	$(call level_parasitics,fal_top,$<,constraints/fal_top_$*.sdc,$@,$(TOP_SRAM),fal_lane,parasitics_$*,$(TOP))

# flat-timing-CORNER.MODE
flat_corner = $(basename $*)
flat_mode = $(subst .,,$(suffix $*))
flat-timing: $(addprefix flat-timing-,$(FLAT_RUNS))
$(addprefix flat-timing-,$(FLAT_RUNS)): flat-timing-%: $(FLAT_IN)
	$(call flat_timing,$(flat_corner),$(flat_mode),constraints/fal_top_$(flat_mode).sdc,$(TOP)/3_place.v,$(LANE)/3_place.v,$(TOP)/3_place.$(flat_mode).spef,$(LANE)/3_place.$(flat_mode).spef,$(FLAT_SRAM),$(TOP))

# Each check of the flat run, shown to fail once on a bad input made here
# from the placed results: a missing SPEF, a lane netlist whose ports differ
# from the top's instances, a lane netlist under another module name, a lane
# SPEF short of one net, and a clock at half its period.
FLAT_GUARDS := $(TOP)/flat_guards
flat-timing-guards: $(FLAT_IN)
	@mkdir -p $(FLAT_GUARDS)
	$(call flat_timing_fails,slow,func,$(TOP_SDC),$(TOP)/3_place.v,$(LANE)/3_place.v,$(FLAT_GUARDS)/missing.spef,$(LANE)/3_place.func.spef,$(FLAT_SRAM),$(FLAT_GUARDS)/missing_spef,a missing SPEF)
	sed '1s/(\([a-z_]*\),/(\1_renamed,/; 0,/^ *input \([a-z_]*\);/s//  input \1_renamed;/' $(LANE)/3_place.v > $(FLAT_GUARDS)/port_renamed.v
	$(call flat_timing_fails,slow,func,$(TOP_SDC),$(TOP)/3_place.v,$(FLAT_GUARDS)/port_renamed.v,$(TOP)/3_place.func.spef,$(LANE)/3_place.func.spef,$(FLAT_SRAM),$(FLAT_GUARDS)/port_renamed,a lane port renamed)
	sed 's/^module fal_lane /module fal_lane_renamed /' $(LANE)/3_place.v > $(FLAT_GUARDS)/module_renamed.v
	$(call flat_timing_fails,slow,func,$(TOP_SDC),$(TOP)/3_place.v,$(FLAT_GUARDS)/module_renamed.v,$(TOP)/3_place.func.spef,$(LANE)/3_place.func.spef,$(FLAT_SRAM),$(FLAT_GUARDS)/module_renamed,a lane left unlinked)
	awk '/^\*D_NET/ && !cut { skip = 1 } skip && /^\*END/ { skip = 0; cut = 1; next } !skip' \
	    $(LANE)/3_place.func.spef > $(FLAT_GUARDS)/net_cut.spef
	$(call flat_timing_fails,slow,func,$(TOP_SDC),$(TOP)/3_place.v,$(LANE)/3_place.v,$(TOP)/3_place.func.spef,$(FLAT_GUARDS)/net_cut.spef,$(FLAT_SRAM),$(FLAT_GUARDS)/net_cut,a lane SPEF short of one net)
	sed 's/-period 6.73 /-period 3.37 /' $(TOP_SDC) > $(FLAT_GUARDS)/fast_clock.sdc
	grep -q -- '-period 3.37 ' $(FLAT_GUARDS)/fast_clock.sdc
	$(call flat_timing_fails,slow,func,$(FLAT_GUARDS)/fast_clock.sdc,$(TOP)/3_place.v,$(LANE)/3_place.v,$(TOP)/3_place.func.spef,$(LANE)/3_place.func.spef,$(FLAT_SRAM),$(FLAT_GUARDS)/fast_clock,a clock at half its period)

# ---------------------------------------------------------------------------
# Grid and power analysis at the activity of gate-level workload runs
# (scripts/grid_analysis.*, scripts/power_activity.py, scripts/power_model.py);
# results in doc/power.rst
#
# Each workload is a run of the bench's power test on the routed netlists of
# both levels, with the activity of every net written from the first frame
# on. Each level's power run extracts its own parasitics from 6_final.odb.
# The grid is judged at the larger power of the peak workload's two runs
# (short frames and 2160p), and at any other workload that draws more, as a
# margin.
WORKLOAD := build/fal_top/workload
POWER := build/fal_top/power
GRID_LANE := build/fal_lane/grid
GRID_TOP := build/fal_top/grid
TECH_LEF := $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
SRAM_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
CELL_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
BENCH_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/fal_top.json"))["bench"]["files"]))')
# the release whose function the bench checks
BENCH_REVISION ?= 30
REVISION_PLUSARG = +revision=$(BENCH_REVISION)

# workloads: the peak workload (alternating black and white frames with
# per-pixel noise) at the short geometry (cells of 16 x 1, four frames of
# 1920 x 60) and at 2160p (cells of 32 x 36, one frame), and four others at
# the short geometry
POWER_START_NS := 40000
SHORT_RUNS := peak still random fade flash
POWER_RUNS := $(SHORT_RUNS) peak_2160p
REQUIRED_RUNS := peak peak_2160p
power_plusargs = +test=power +pattern=$(patsubst %_2160p,%,$(1)) $(REVISION_PLUSARG) \
    $(if $(filter %_2160p,$(1)),+cell_w=32 +cell_h=36 +frames=1,+cell_w=16 +cell_h=1 +frames=4)
# The bench's workload run, counted from time 0 as the sign-off power check
# counts it, is kept for the comparison of power engines below.
CROSSCHECK_RUNS := bench_workload
plusargs_of = $(if $(filter bench_workload,$(1)),+test=workload $(REVISION_PLUSARG),$(call power_plusargs,$(1)))
start_of = $(if $(filter bench_workload,$(1)),0,$(POWER_START_NS))
# The RTL dump of the 2160p run covers cell rows 40 and 41, where the window
# sums run.
rtl_window = $(if $(filter %_2160p,$(1)),+dump_line=1440 +dump_lines=72)

.PHONY: power-activity power-levels power-crosscheck grid-analysis grid-analysis-fails grid-summary-fails \
        power-model power-model-fails power-activity-fails

# gate-level runs
$(POWER)/files.f: $(LANE)/6_final.v $(TOP)/6_final.v designs/fal_top.json
	@mkdir -p $(dir $@)
	printf '%s\n' $(CELL_MODELS)/sg13g2_udp.v $(CELL_MODELS)/sg13g2_stdcell.v \
	    $(SRAM_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v $(SRAM_MODELS)/$(LANE_SRAM).v \
	    $(SRAM_MODELS)/$(TOP_SRAM).v $(LANE)/6_final.v $(TOP)/6_final.v $(BENCH_FILES) > $@
$(POWER)/%/activity.saif: $(POWER)/files.f $(BENCH_FILES)
	$(call workload_activity,$@,$(POWER)/files.f,$(call plusargs_of,$*),$(call start_of,$*))
$(POWER)/%/window.json: $(POWER)/%/activity.saif scripts/power_activity.py
	python3 scripts/power_activity.py levels $< --out $(POWER)/$*
power-activity: $(foreach run,$(POWER_RUNS),$(POWER)/$(run)/window.json)

# Power and grid of both levels at one workload: a lane run for each lane
# instance, on that lane's activity, and the top's run with each lane at the
# power of its own run. Every run is solved twice. The layout tool's session
# reads the activity, extracts the wires and solves at its own engine's power.
# The open timing engine then reads the same activity and that session's SPEF,
# and a second solve takes each instance's power from its report. The limits
# judge the open engine's solve, which reads the scan flops' internal power
# higher, and the layout tool's solve is kept as a cross-check.
OPEN_ENGINE := open_engine
open_power = mkdir -p $(6)/logs && RESULTS=$(6) DESIGN_IN=$(2) SDC=$(3) SPEF=$(4) ACTIVITY=$(5) MACROS="$(7)" HARDENED="$(8)" \
    openroad -no_init -no_splash -threads $(THREADS) -exit scripts/power_crosscheck.tcl > $(6)/logs/power.log 2>&1 \
    || { tail -20 $(6)/logs/power.log; exit 1; }

# $(1) workload
define level_runs
# layout tool's power and solve
$(GRID_LANE)/$(1)/u_lane%/power.rpt: $(POWER)/$(1)/window.json $(LANE)/6_final.odb scripts/grid_analysis.tcl scripts/power_activity.tcl
	export ACTIVITY=$(POWER)/$(1)/fal_lane$$*.activity INSTANCE_POWER= BLOCK_POWER= REMOVE_TAP_PATH=; \
	$$(call layout_stage,fal_lane,scripts/grid_analysis.tcl,$(LANE)/6_final.odb,$(LANE_SDC),grid,$(LANE_SRAM),,typ,$(GRID_LANE)/$(1)/u_lane$$*)
$(GRID_LANE)/$(1)/u_lane%/grid.rpt: $(GRID_LANE)/$(1)/u_lane%/power.rpt scripts/grid_analysis.py
	python3 scripts/grid_analysis.py check $(GRID_LANE)/$(1)/u_lane$$* --level fal_lane --lef $(TECH_LEF) \
	    --limits signoff/fal_lane.limits.toml --report $$@ --cross-check
$(GRID_TOP)/$(1)/lane_power.txt: $(foreach k,0 1 2 3,$(GRID_LANE)/$(1)/u_lane$(k)/grid.rpt)
	@mkdir -p $$(dir $$@)
	python3 scripts/grid_analysis.py block-power $(foreach k,0 1 2 3,u_lane$(k)=$(GRID_LANE)/$(1)/u_lane$(k)) --out $$@
$(GRID_TOP)/$(1)/power.rpt: $(GRID_TOP)/$(1)/lane_power.txt $(TOP)/6_final.odb scripts/grid_analysis.tcl scripts/power_activity.tcl
	export ACTIVITY=$(POWER)/$(1)/fal_top.activity INSTANCE_POWER= BLOCK_POWER=$(GRID_TOP)/$(1)/lane_power.txt REMOVE_TAP_PATH=; \
	$$(call layout_stage,fal_top,scripts/grid_analysis.tcl,$(TOP)/6_final.odb,$(TOP_SDC),grid,$(TOP_SRAM),fal_lane,typ,$(GRID_TOP)/$(1))
$(GRID_TOP)/$(1)/grid.rpt: $(GRID_TOP)/$(1)/power.rpt scripts/grid_analysis.py
	python3 scripts/grid_analysis.py check $(GRID_TOP)/$(1) --level fal_top --taps \
	    --block-power $(GRID_TOP)/$(1)/lane_power.txt --lef $(TECH_LEF) --limits signoff/fal_top.limits.toml --report $$@ \
	    --cross-check

# open engine's power of each instance
$(GRID_LANE)/$(1)/$(OPEN_ENGINE)/u_lane%/power.rpt: $(GRID_LANE)/$(1)/u_lane%/power.rpt $(LANE)/6_final.def \
                                                   scripts/power_crosscheck.tcl scripts/power_activity.tcl
	$$(call open_power,fal_lane,$(LANE)/6_final.def,$(LANE_SDC),$(GRID_LANE)/$(1)/u_lane$$*/fal_lane.spef,$(POWER)/$(1)/fal_lane$$*.activity,$(GRID_LANE)/$(1)/$(OPEN_ENGINE)/u_lane$$*,$(LANE_SRAM),)
$(GRID_TOP)/$(1)/$(OPEN_ENGINE)/power.rpt: $(GRID_TOP)/$(1)/power.rpt $(TOP)/6_final.def $(LANE)/final/fal_lane_typ.lib \
                                           scripts/power_crosscheck.tcl scripts/power_activity.tcl
	$$(call open_power,fal_top,$(TOP)/6_final.def,$(TOP_SDC),$(GRID_TOP)/$(1)/fal_top.spef,$(POWER)/$(1)/fal_top.activity,$(GRID_TOP)/$(1)/$(OPEN_ENGINE),$(TOP_SRAM),fal_lane)

# solve at the open engine's power
$(GRID_LANE)/$(1)/$(OPEN_ENGINE)/u_lane%/VSS.voltage.csv: $(GRID_LANE)/$(1)/$(OPEN_ENGINE)/u_lane%/power.rpt $(LANE)/6_final.odb \
                                                         scripts/grid_analysis.tcl
	export INSTANCE_POWER=$(GRID_LANE)/$(1)/$(OPEN_ENGINE)/u_lane$$*/instance_power.rpt ACTIVITY= BLOCK_POWER= REMOVE_TAP_PATH=; \
	$$(call layout_stage,fal_lane,scripts/grid_analysis.tcl,$(LANE)/6_final.odb,$(LANE_SDC),grid,$(LANE_SRAM),,typ,$(GRID_LANE)/$(1)/$(OPEN_ENGINE)/u_lane$$*)
$(GRID_LANE)/$(1)/$(OPEN_ENGINE)/u_lane%/grid.rpt: $(GRID_LANE)/$(1)/$(OPEN_ENGINE)/u_lane%/VSS.voltage.csv scripts/grid_analysis.py
	python3 scripts/grid_analysis.py check $(GRID_LANE)/$(1)/$(OPEN_ENGINE)/u_lane$$* --level fal_lane --lef $(TECH_LEF) \
	    --limits signoff/fal_lane.limits.toml --report $$@ $(if $(filter $(1),$(REQUIRED_RUNS)),,--margin)
$(GRID_TOP)/$(1)/$(OPEN_ENGINE)/lane_power.txt: $(foreach k,0 1 2 3,$(GRID_LANE)/$(1)/$(OPEN_ENGINE)/u_lane$(k)/grid.rpt)
	@mkdir -p $$(dir $$@)
	python3 scripts/grid_analysis.py block-power $(foreach k,0 1 2 3,u_lane$(k)=$(GRID_LANE)/$(1)/$(OPEN_ENGINE)/u_lane$(k)) --out $$@
$(GRID_TOP)/$(1)/$(OPEN_ENGINE)/VSS.voltage.csv: $(GRID_TOP)/$(1)/$(OPEN_ENGINE)/power.rpt $(GRID_TOP)/$(1)/$(OPEN_ENGINE)/lane_power.txt \
                                                $(TOP)/6_final.odb scripts/grid_analysis.tcl
	export INSTANCE_POWER=$(GRID_TOP)/$(1)/$(OPEN_ENGINE)/instance_power.rpt ACTIVITY= \
	    BLOCK_POWER=$(GRID_TOP)/$(1)/$(OPEN_ENGINE)/lane_power.txt REMOVE_TAP_PATH=; \
	$$(call layout_stage,fal_top,scripts/grid_analysis.tcl,$(TOP)/6_final.odb,$(TOP_SDC),grid,$(TOP_SRAM),fal_lane,typ,$(GRID_TOP)/$(1)/$(OPEN_ENGINE))
$(GRID_TOP)/$(1)/$(OPEN_ENGINE)/grid.rpt: $(GRID_TOP)/$(1)/$(OPEN_ENGINE)/VSS.voltage.csv scripts/grid_analysis.py
	python3 scripts/grid_analysis.py check $(GRID_TOP)/$(1)/$(OPEN_ENGINE) --level fal_top --taps \
	    --block-power $(GRID_TOP)/$(1)/$(OPEN_ENGINE)/lane_power.txt --lef $(TECH_LEF) --limits signoff/fal_top.limits.toml \
	    --report $$@ $(if $(filter $(1),$(REQUIRED_RUNS)),,--margin)
endef
$(foreach run,$(POWER_RUNS) $(CROSSCHECK_RUNS),$(eval $(call level_runs,$(run))))
power-levels: $(foreach run,$(POWER_RUNS),$(GRID_TOP)/$(run)/$(OPEN_ENGINE)/grid.rpt)
.SECONDARY: $(foreach run,$(POWER_RUNS) $(CROSSCHECK_RUNS),$(POWER)/$(run)/activity.saif $(POWER)/$(run)/window.json \
                $(GRID_TOP)/$(run)/power.rpt $(foreach k,0 1 2 3,$(GRID_LANE)/$(run)/u_lane$(k)/power.rpt \
                $(GRID_LANE)/$(run)/$(OPEN_ENGINE)/u_lane$(k)/power.rpt $(GRID_LANE)/$(run)/$(OPEN_ENGINE)/u_lane$(k)/VSS.voltage.csv) \
                $(WORKLOAD)/$(run)/samples.npz)

# Every workload's grid is analysed at both engines' power. The limits bind
# the required run, the larger of the peak workload's two at the open
# engine's power, and the summary names any workload that draws more as a
# margin run.
$(GRID_TOP)/summary.rpt: $(foreach run,$(POWER_RUNS),$(GRID_TOP)/$(run)/$(OPEN_ENGINE)/grid.rpt $(GRID_TOP)/$(run)/grid.rpt) \
                         scripts/grid_analysis.py
	python3 scripts/grid_analysis.py summary --required $(REQUIRED_RUNS) \
	    $(foreach run,$(POWER_RUNS),--run $(run),$(GRID_TOP)/$(run)/$(OPEN_ENGINE),$(GRID_LANE)/$(run)/$(OPEN_ENGINE) \
	        --cross-check $(run),$(GRID_TOP)/$(run),$(GRID_LANE)/$(run)) --report $@
grid-analysis: $(GRID_TOP)/summary.rpt

# The two engines' power of the whole design by group, for the peak workload
# and for the bench's workload run that sign-off counts
CROSSCHECK := build/fal_top/power_crosscheck
open_runs = $(GRID_TOP)/$(1)/$(OPEN_ENGINE)/power.rpt $(foreach k,0 1 2 3,$(GRID_LANE)/$(1)/$(OPEN_ENGINE)/u_lane$(k)/power.rpt)
power-crosscheck: $(foreach run,peak $(CROSSCHECK_RUNS),$(call open_runs,$(run)))
	@mkdir -p $(CROSSCHECK)
	python3 scripts/power_activity.py crosscheck \
	    $(foreach run,peak $(CROSSCHECK_RUNS),--run $(run),$(GRID_LANE)/$(run),$(GRID_TOP)/$(run),$(GRID_LANE)/$(run)/$(OPEN_ENGINE),$(GRID_TOP)/$(run)/$(OPEN_ENGINE)) \
	    $(if $(wildcard build/signoff/fal_top/report.json),--signoff build/signoff/fal_top/report.json) --report $(CROSSCHECK)/crosscheck.rpt

# one tap bridge removed from the judged solve: the check must fail
grid-analysis-fails: $(GRID_TOP)/peak/$(OPEN_ENGINE)/power.rpt $(GRID_TOP)/peak/$(OPEN_ENGINE)/lane_power.txt
	export INSTANCE_POWER=$(GRID_TOP)/peak/$(OPEN_ENGINE)/instance_power.rpt ACTIVITY= \
	    BLOCK_POWER=$(GRID_TOP)/peak/$(OPEN_ENGINE)/lane_power.txt REMOVE_TAP_PATH="VSS south 2 bridge"; \
	$(call layout_stage_fails,fal_top,scripts/grid_analysis.tcl,$(TOP)/6_final.odb,$(TOP_SDC),grid_fails,$(TOP_SRAM),fal_lane,typ,$(GRID_TOP)/no_bridge)
	@grep -q "^removed VSS south 2 bridge" $(GRID_TOP)/no_bridge/logs/grid_fails.log \
	    || { echo "the grid run failed before the bridge was removed"; exit 1; }

# the required run's top drops tripled, so that the two levels add up to more
# than 24 mV: the summary must fail
grid-summary-fails: $(GRID_TOP)/summary.rpt
	@mkdir -p $(GRID_TOP)/high_drop
	python3 -c 'import json, sys; data = json.load(open(sys.argv[1])); \
	    [net.update(drop_mv=3 * net["drop_mv"]) for net in data["nets"].values()]; \
	    json.dump(data, open(sys.argv[2], "w"))' $(GRID_TOP)/peak/$(OPEN_ENGINE)/grid.json $(GRID_TOP)/high_drop/grid.json
	if python3 scripts/grid_analysis.py summary --required peak --run peak,$(GRID_TOP)/high_drop,$(GRID_LANE)/peak/$(OPEN_ENGINE) \
	    --report $(GRID_TOP)/high_drop/summary.rpt; then echo "the grid summary passed on tripled drops"; exit 1; fi
	@echo "the grid summary fails on tripled drops, as it must"

# activity that names a net the routed netlist lacks: the power run must fail
power-activity-fails: $(POWER)/peak/window.json
	@mkdir -p $(GRID_TOP)/foreign_net
	sed '$$a no_such_net 10 0.5' $(POWER)/peak/fal_top.activity > $(GRID_TOP)/foreign_net/fal_top.activity
	export ACTIVITY=$(GRID_TOP)/foreign_net/fal_top.activity INSTANCE_POWER= BLOCK_POWER=$(GRID_TOP)/peak/lane_power.txt \
	    REMOVE_TAP_PATH=; \
	$(call layout_stage_fails,fal_top,scripts/grid_analysis.tcl,$(TOP)/6_final.odb,$(TOP_SDC),grid_fails,$(TOP_SRAM),fal_lane,typ,$(GRID_TOP)/foreign_net)
	@grep -q "not in the design, first no_such_net" $(GRID_TOP)/foreign_net/logs/grid_fails.log \
	    || { echo "the power run failed for another reason than the foreign net"; exit 1; }

# Datapath words of each workload from an RTL run of the same stimulus, for
# the dual-bit-type model
$(WORKLOAD)/files.f: designs/fal_top.json
	@mkdir -p $(dir $@)
	printf '%s\n' $(SRAM_MODELS)/RM_IHPSG13_1P_256x32_c2_bm_bist.v $(SRAM_MODELS)/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
	    $(SRAM_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v $(CELL_MODELS)/sg13g2_stdcell.v \
	    $(TOP_RTL) $(BENCH_FILES) > $@
$(WORKLOAD)/%/workload.vcd: $(WORKLOAD)/files.f $(TOP_RTL) $(BENCH_FILES)
	$(call workload_window_vcd,$@,$(WORKLOAD)/files.f,$(call power_plusargs,$*) +start_ns=$(POWER_START_NS) $(call rtl_window,$*))
$(WORKLOAD)/%/samples.npz: $(WORKLOAD)/%/workload.vcd scripts/power_model.py
	python3 scripts/power_model.py activity $< --out $(WORKLOAD)/$*

$(WORKLOAD)/%/power_model.rpt: $(WORKLOAD)/%/samples.npz
	python3 scripts/power_model.py model $(WORKLOAD)/$* --report $@ > /dev/null

# The verdict on the peak workload compares the runs of one geometry.
power-model: $(foreach run,$(POWER_RUNS),$(WORKLOAD)/$(run)/power_model.rpt $(GRID_TOP)/$(run)/grid.rpt)
	python3 scripts/power_model.py compare --lane-netlist $(LANE)/6_final.v --top-netlist $(TOP)/6_final.v \
	    $(foreach run,$(POWER_RUNS),--run $(run),$(WORKLOAD)/$(run),$(GRID_LANE)/$(run),$(GRID_TOP)/$(run)) \
	    --peak peak --same-geometry $(SHORT_RUNS) --report $(WORKLOAD)/power_model.rpt
power-model-fails:
	if python3 scripts/power_model.py activity $(WORKLOAD)/missing.vcd --out $(WORKLOAD)/missing; then exit 1; fi

# The datapaths under the peak workload, ranked by the model's switching
# times each datapath's switched capacitance (wire from the power runs' SPEF
# and the typical Liberty's pin loads), and by the power of its cells in
# both engines' instance reports
CLAIM_RUN := peak
CLAIM_SUPPLY_V := 1.2
CLAIM_PERIOD_NS := $(CORE_PERIOD_NS)
TYPICAL_LIBERTY := cells=$(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
    $(foreach macro,$(LANE_SRAM) $(TOP_SRAM),macro=$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/$(macro)_typ_1p20V_25C.lib)
claim_lane = u_lane$(1),$(GRID_LANE)/$(CLAIM_RUN)/u_lane$(1)/fal_lane.spef,$(POWER)/$(CLAIM_RUN)/fal_lane$(1).activity,$(GRID_LANE)/$(CLAIM_RUN)/u_lane$(1)/instance_power.rpt,$(GRID_LANE)/$(CLAIM_RUN)/$(OPEN_ENGINE)/u_lane$(1)/instance_power.rpt
# $(1) top SPEF, $(2) report
power_claim = python3 scripts/power_claim.py --run $(CLAIM_RUN) --samples $(WORKLOAD)/$(CLAIM_RUN) \
    --lane-netlist $(LANE)/6_final.v --top-netlist $(TOP)/6_final.v $(addprefix --liberty ,$(TYPICAL_LIBERTY)) \
    $(foreach k,0 1 2 3,--lane $(call claim_lane,$(k))) \
    --top $(1),$(POWER)/$(CLAIM_RUN)/fal_top.activity,$(GRID_TOP)/$(CLAIM_RUN)/instance_power.rpt,$(GRID_TOP)/$(CLAIM_RUN)/$(OPEN_ENGINE)/instance_power.rpt \
    --supply $(CLAIM_SUPPLY_V) --period-ns $(CLAIM_PERIOD_NS) --report $(2)
CLAIM_INPUTS := $(WORKLOAD)/$(CLAIM_RUN)/samples.npz $(LANE)/6_final.v $(TOP)/6_final.v \
    $(foreach k,0 1 2 3,$(GRID_LANE)/$(CLAIM_RUN)/$(OPEN_ENGINE)/u_lane$(k)/power.rpt) $(GRID_TOP)/$(CLAIM_RUN)/$(OPEN_ENGINE)/power.rpt

.PHONY: power-claim power-claim-fails
power-claim: $(CLAIM_INPUTS) scripts/power_claim.py scripts/power_model.py
	$(call power_claim,$(GRID_TOP)/$(CLAIM_RUN)/fal_top.spef,$(WORKLOAD)/power_claim.rpt)

# the top's SPEF missing, then with its wire halved: the ranking must fail
power-claim-fails: $(CLAIM_INPUTS)
	@mkdir -p $(WORKLOAD)/no_spef $(WORKLOAD)/half_wire
	if $(call power_claim,$(WORKLOAD)/no_spef/fal_top.spef,$(WORKLOAD)/no_spef/power_claim.rpt) \
	    > $(WORKLOAD)/no_spef/claim.log 2>&1; then echo "the ranking ran without the top's SPEF"; exit 1; fi
	@grep "FAIL: SPEF $(WORKLOAD)/no_spef/fal_top.spef is missing" $(WORKLOAD)/no_spef/claim.log \
	    || { cat $(WORKLOAD)/no_spef/claim.log; echo "the ranking failed for another reason than the missing SPEF"; exit 1; }
	awk '/^\*D_NET/ { $$3 = $$3 / 2 } { print }' $(GRID_TOP)/$(CLAIM_RUN)/fal_top.spef > $(WORKLOAD)/half_wire/fal_top.spef
	if $(call power_claim,$(WORKLOAD)/half_wire/fal_top.spef,$(WORKLOAD)/half_wire/power_claim.rpt) \
	    > $(WORKLOAD)/half_wire/claim.log 2>&1; then echo "the ranking ran on half the top's wire"; exit 1; fi
	@grep "FAIL: top: the switched capacitance gives" $(WORKLOAD)/half_wire/claim.log \
	    || { cat $(WORKLOAD)/half_wire/claim.log; echo "the ranking failed for another reason than the halved wire"; exit 1; }
	@rm $(WORKLOAD)/half_wire/fal_top.spef
	@echo "the ranking fails without the top's SPEF and on half its wire, as it must"

# ---------------------------------------------------------------------------
# Power breakdown of both levels by unit and group, at sign-off's workload
# and at the peak workload (short frames and 2160p), in both engines, with
# the sign-off command's own power of each instance beside them and the
# register loads of RTL runs of the same stimulus (scripts/power_breakdown.py,
# report in $(BREAKDOWN)/power_breakdown.rpt).
#
# The registers' internal power is split by a second run of each level in
# each engine, on the same activity and SPEF, in which every register pin but
# the clock stands still at its duty. What the registers draw there is their
# clock pins' share.
BREAKDOWN_RUNS := bench_workload peak peak_2160p
BREAKDOWN ?= $(TOP)/power_breakdown
SIGNOFF_LANE ?= build/signoff/fal_lane
SIGNOFF_TOP ?= build/signoff/fal_top
REGISTER_CLOCK := register_clock
LAYOUT_TOOL := layout_tool
TYP_LIBS := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
    $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/$(LANE_SRAM)_typ_1p20V_25C.lib \
    $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/$(TOP_SRAM)_typ_1p20V_25C.lib
# RTL stimulus of each run, counted from time 0 (the 2160p run dumps only
# cell rows 40 and 41)
loads_plusargs = $(call plusargs_of,$(1)) $(if $(filter bench_workload,$(1)),,+start_ns=$(POWER_START_NS)) $(call rtl_window,$(1))
loads_from = $(if $(filter $(SHORT_RUNS),$(1)),$(POWER_START_NS),0)
loads_note = $(if $(filter %_2160p,$(1)),lines 1440 to 1511 of the frame (cell rows 40 and 41) only)

.PHONY: power-breakdown power-breakdown-fails

# $(1) workload
define breakdown_runs
$(GRID_LANE)/$(1)/$(REGISTER_CLOCK)/$(OPEN_ENGINE)/u_lane%/instance_power.rpt: export HOLD_REGISTER_DATA = 1
$(GRID_LANE)/$(1)/$(REGISTER_CLOCK)/$(OPEN_ENGINE)/u_lane%/instance_power.rpt: $(GRID_LANE)/$(1)/u_lane%/power.rpt \
        $(LANE)/6_final.def scripts/power_crosscheck.tcl scripts/power_activity.tcl
	$$(call open_power,fal_lane,$(LANE)/6_final.def,$(LANE_SDC),$(GRID_LANE)/$(1)/u_lane$$*/fal_lane.spef,$(POWER)/$(1)/fal_lane$$*.activity,$(GRID_LANE)/$(1)/$(REGISTER_CLOCK)/$(OPEN_ENGINE)/u_lane$$*,$(LANE_SRAM),)
$(GRID_LANE)/$(1)/$(REGISTER_CLOCK)/$(LAYOUT_TOOL)/u_lane%/instance_power.rpt: export HOLD_REGISTER_DATA = 1
$(GRID_LANE)/$(1)/$(REGISTER_CLOCK)/$(LAYOUT_TOOL)/u_lane%/instance_power.rpt: $(GRID_LANE)/$(1)/u_lane%/power.rpt \
        $(LANE)/6_final.def scripts/power_crosscheck.tcl scripts/power_activity.tcl
	$$(call layout_power,fal_lane,$(LANE)/6_final.def,$(LANE_SDC),$(GRID_LANE)/$(1)/u_lane$$*/fal_lane.spef,$(POWER)/$(1)/fal_lane$$*.activity,$(GRID_LANE)/$(1)/$(REGISTER_CLOCK)/$(LAYOUT_TOOL)/u_lane$$*,$(LANE_SRAM),)
$(GRID_TOP)/$(1)/$(REGISTER_CLOCK)/$(OPEN_ENGINE)/instance_power.rpt: export HOLD_REGISTER_DATA = 1
$(GRID_TOP)/$(1)/$(REGISTER_CLOCK)/$(OPEN_ENGINE)/instance_power.rpt: $(GRID_TOP)/$(1)/power.rpt $(TOP)/6_final.def \
        $(LANE)/final/fal_lane_typ.lib scripts/power_crosscheck.tcl scripts/power_activity.tcl
	$$(call open_power,fal_top,$(TOP)/6_final.def,$(TOP_SDC),$(GRID_TOP)/$(1)/fal_top.spef,$(POWER)/$(1)/fal_top.activity,$(GRID_TOP)/$(1)/$(REGISTER_CLOCK)/$(OPEN_ENGINE),$(TOP_SRAM),fal_lane)
$(GRID_TOP)/$(1)/$(REGISTER_CLOCK)/$(LAYOUT_TOOL)/instance_power.rpt: export HOLD_REGISTER_DATA = 1
$(GRID_TOP)/$(1)/$(REGISTER_CLOCK)/$(LAYOUT_TOOL)/instance_power.rpt: $(GRID_TOP)/$(1)/power.rpt $(TOP)/6_final.def \
        $(LANE)/final/fal_lane_typ.lib scripts/power_crosscheck.tcl scripts/power_activity.tcl
	$$(call layout_power,fal_top,$(TOP)/6_final.def,$(TOP_SDC),$(GRID_TOP)/$(1)/fal_top.spef,$(POWER)/$(1)/fal_top.activity,$(GRID_TOP)/$(1)/$(REGISTER_CLOCK)/$(LAYOUT_TOOL),$(TOP_SRAM),fal_lane)

# The whole design's VCD is large, so it goes once its loads are counted.
$(BREAKDOWN)/loads/$(1).json: $(WORKLOAD)/files.f $(TOP_RTL) $(BENCH_FILES) $(LANE)/6_final.v $(TOP)/6_final.v \
        scripts/power_breakdown.py
	$$(call register_vcd,$(BREAKDOWN)/loads/$(1)/rtl.vcd,$(WORKLOAD)/files.f,$(call loads_plusargs,$(1)))
	python3 scripts/power_breakdown.py loads $(BREAKDOWN)/loads/$(1)/rtl.vcd --lane-netlist $(LANE)/6_final.v \
	    --top-netlist $(TOP)/6_final.v --liberty $(TYP_LIBS) --from-ns $(call loads_from,$(1)) \
	    --note "$(call loads_note,$(1))" --out $$@
	rm $(BREAKDOWN)/loads/$(1)/rtl.vcd
endef
$(foreach run,$(BREAKDOWN_RUNS),$(eval $(call breakdown_runs,$(run))))

lane_reports = $(foreach k,0 1 2 3,$(GRID_LANE)/$(1)/u_lane$(k)/power.rpt $(GRID_LANE)/$(1)/$(OPEN_ENGINE)/u_lane$(k)/power.rpt \
    $(foreach engine,$(OPEN_ENGINE) $(LAYOUT_TOOL),$(GRID_LANE)/$(1)/$(REGISTER_CLOCK)/$(engine)/u_lane$(k)/instance_power.rpt))
top_reports = $(GRID_TOP)/$(1)/power.rpt $(GRID_TOP)/$(1)/$(OPEN_ENGINE)/power.rpt \
    $(foreach engine,$(OPEN_ENGINE) $(LAYOUT_TOOL),$(GRID_TOP)/$(1)/$(REGISTER_CLOCK)/$(engine)/instance_power.rpt)

power-breakdown: $(BREAKDOWN)/power_breakdown.rpt
$(BREAKDOWN)/power_breakdown.rpt: $(foreach run,$(BREAKDOWN_RUNS),$(call lane_reports,$(run)) $(call top_reports,$(run)) \
                                  $(BREAKDOWN)/loads/$(run).json) $(LANE)/final/fal_lane_typ.lib scripts/power_breakdown.py \
                                  $(SIGNOFF_LANE)/power/instances.tsv $(SIGNOFF_TOP)/power/instances.tsv
	python3 scripts/power_breakdown.py breakdown --lane-netlist $(LANE)/6_final.v --top-netlist $(TOP)/6_final.v \
	    --liberty $(TYP_LIBS) --block-liberty $(LANE)/final/fal_lane_typ.lib \
	    $(foreach run,$(BREAKDOWN_RUNS),--run $(run),$(GRID_LANE)/$(run),$(GRID_TOP)/$(run) \
	        --loads $(run)=$(BREAKDOWN)/loads/$(run).json) \
	    --signoff bench_workload,$(SIGNOFF_LANE)/power/instances.tsv,$(SIGNOFF_TOP)/power/instances.tsv,$(SIGNOFF_LANE)/report.json,$(SIGNOFF_TOP)/report.json \
	    --report $@

# the top's power report of the peak run short of its last instance: the
# breakdown must fail
BREAKDOWN_SHORT := $(BREAKDOWN)/short_report
power-breakdown-fails: $(BREAKDOWN)/power_breakdown.rpt
	rm -rf $(BREAKDOWN_SHORT) && mkdir -p $(BREAKDOWN_SHORT)/$(OPEN_ENGINE)
	cp -r $(GRID_TOP)/peak/$(REGISTER_CLOCK) $(BREAKDOWN_SHORT)/
	cp $(GRID_TOP)/peak/$(OPEN_ENGINE)/instance_power.rpt $(BREAKDOWN_SHORT)/$(OPEN_ENGINE)/
	sed '$$d' $(GRID_TOP)/peak/instance_power.rpt > $(BREAKDOWN_SHORT)/instance_power.rpt
	if python3 scripts/power_breakdown.py breakdown --lane-netlist $(LANE)/6_final.v --top-netlist $(TOP)/6_final.v \
	    --liberty $(TYP_LIBS) --block-liberty $(LANE)/final/fal_lane_typ.lib --run peak,$(GRID_LANE)/peak,$(BREAKDOWN_SHORT) \
	    --report $(BREAKDOWN_SHORT)/power_breakdown.rpt > $(BREAKDOWN_SHORT)/breakdown.log 2>&1; then \
	    echo "the breakdown passed on a report short of one instance, where it must fail"; exit 1; fi
	@grep FAIL $(BREAKDOWN_SHORT)/breakdown.log
	@echo "the breakdown fails on a report short of one instance, as it must"

# ---------------------------------------------------------------------------
# Lane clock tree, routing and final stages
#
# Each stage reads the one before and writes its own database. Repair runs
# in four timing scenes, both modes at the slow and the fast corner, so that
# scan shift paths get hold repair too; the final views and sign-off keep one
# corner a session.

LANE_SHIFT_SDC := constraints/fal_lane_shift.sdc
LANE_ROUTE_STAGE := $(LANE_STAGE) $(LANE_SHIFT_SDC) flow/common/scenes.tcl flow/common/report_scenes.tcl \
                    flow/common/report.tcl

.PHONY: lane-cts lane-global-route lane-route lane-eco lane-final lane-gds lane-final-views lane-final-picture lane-routed \
        lane-final-equivalence eco-repairs eco-fails eco-route-fails

lane-routed: lane-gds lane-final-views lane-final-picture

# clock tree, port budgets after the tree, setup and hold repair
lane-cts: $(LANE)/4_cts.odb
$(LANE)/4_cts.odb: $(LANE)/3_place.odb flow/lane/cts.tcl $(LANE_ROUTE_STAGE)
	$(call layout_stage,fal_lane,flow/lane/cts.tcl,$<,$(LANE_SDC),cts,$(LANE_SRAM))

# global route, repair on routed estimates, antenna diodes
lane-global-route: $(LANE)/5_1_global_route.odb
$(LANE)/5_1_global_route.odb: $(LANE)/4_cts.odb flow/lane/global_route.tcl $(LANE_ROUTE_STAGE)
	$(call layout_stage,fal_lane,flow/lane/global_route.tcl,$<,$(LANE_SDC),global_route,$(LANE_SRAM))

# fill cells and detailed route
lane-route: $(LANE)/5_2_route.odb
$(LANE)/5_2_route.odb: $(LANE)/5_1_global_route.odb flow/lane/route.tcl $(LANE_ROUTE_STAGE)
	$(call layout_stage,fal_lane,flow/lane/route.tcl,$<,$(LANE_SDC),route,$(LANE_SRAM))

# ECO: setup, hold and limit repair on extracted wires, the touched nets
# routed again, report in reports/eco.txt
lane-eco: $(LANE)/5_3_eco.odb
$(LANE)/5_3_eco.odb $(LANE)/5_3_eco.def &: $(LANE)/5_2_route.odb flow/lane/eco.tcl flow/common/eco.tcl $(LANE_ROUTE_STAGE)
	$(call layout_stage,fal_lane,flow/lane/eco.tcl,$<,$(LANE_SDC),eco,$(LANE_SRAM))

# final checks, database, DEF and netlist, timing on extracted wires
lane-final: $(LANE)/6_final.odb
$(LANE)/6_final.odb $(LANE)/6_final.def $(LANE)/6_final.v &: $(LANE)/5_3_eco.odb flow/lane/final.tcl $(LANE_ROUTE_STAGE)
	$(call layout_stage,fal_lane,flow/lane/final.tcl,$<,$(LANE_SDC),final,$(LANE_SRAM))

# GDS: the final DEF with the kit's cell and SRAM layouts
lane-gds: $(LANE)/6_final.gds
$(LANE)/6_final.gds: $(LANE)/6_final.def flow/common/gds_merge.py
	$(call merge_gds,fal_lane,$<,$@,$(LANE_SRAM))

# abstract and timing views of the routed lane, one session a corner
LANE_FINAL_VIEWS := $(LANE)/final/fal_lane.lef $(LANE)/final/fal_lane_slow.lib \
                    $(LANE)/final/fal_lane_typ.lib $(LANE)/final/fal_lane_fast.lib
lane-final-views: $(LANE_FINAL_VIEWS)
$(LANE)/final/fal_lane.lef $(LANE)/final/fal_lane_slow.lib &: $(LANE)/6_final.odb flow/common/write_final_views.tcl $(LANE_STAGE)
	$(call layout_stage,fal_lane,flow/common/write_final_views.tcl,$<,$(LANE_SDC),final_views_slow,$(LANE_SRAM),,slow)
$(LANE)/final/fal_lane_%.lib: $(LANE)/6_final.odb flow/common/write_final_views.tcl $(LANE_STAGE)
	$(call layout_stage,fal_lane,flow/common/write_final_views.tcl,$<,$(LANE_SDC),final_views_$*,$(LANE_SRAM),,$*)

# picture of the routed lane
lane-final-picture: $(LANE)/6_final.png
$(LANE)/6_final.png: $(LANE)/6_final.def flow/common/picture.tcl
	$(call picture,fal_lane,$<,$@,$(LANE_SRAM),,3)

# The ECO stage on the routed lane with constraints under which one register
# misses setup, one misses hold and one output overloads its driver: it must
# repair all three and report the cells that it changed. Under a hold miss
# longer than the clock period it must fail.
ECO_TEST := $(LANE)/eco_repairs
eco-repairs: $(LANE)/5_2_route.odb tests/cases/eco_violations.sdc flow/lane/eco.tcl flow/common/eco.tcl $(LANE_ROUTE_STAGE)
	@mkdir -p $(ECO_TEST)
	cat $(LANE_SDC) tests/cases/eco_violations.sdc > $(ECO_TEST)/fal_lane_func.sdc
	cp $(LANE_SHIFT_SDC) $(ECO_TEST)/fal_lane_shift.sdc
	$(call layout_stage,fal_lane,flow/lane/eco.tcl,$<,$(ECO_TEST)/fal_lane_func.sdc,eco,$(LANE_SRAM),,,$(ECO_TEST))
	awk '$$1 == "cells_added" || $$1 == "cells_resized" { changed += $$2 } $$1 == "limit_violations_before" { limits = $$2 } \
	     NF == 4 && $$3 ~ /^-[0-9.]+$$/ { missed++ } \
	     END { if (!changed || !limits || missed < 2) { print "the ECO test case made no violation to repair"; exit 1 } }' \
	    $(ECO_TEST)/reports/eco.txt
	@sed -n '2,/^$$/p' $(ECO_TEST)/reports/eco.txt | paste -sd ' '

ECO_FAILS := $(LANE)/eco_fails
eco-fails: $(LANE)/5_2_route.odb tests/cases/eco_unrepairable.sdc flow/lane/eco.tcl flow/common/eco.tcl $(LANE_ROUTE_STAGE)
	@mkdir -p $(ECO_FAILS)
	cat $(LANE_SDC) tests/cases/eco_unrepairable.sdc > $(ECO_FAILS)/fal_lane_func.sdc
	cp $(LANE_SHIFT_SDC) $(ECO_FAILS)/fal_lane_shift.sdc
	$(call layout_stage_fails,fal_lane,flow/lane/eco.tcl,$<,$(ECO_FAILS)/fal_lane_func.sdc,eco,$(LANE_SRAM),,,$(ECO_FAILS))

# The ECO stage with the router's search cut to its first pass, on the
# constraints of the repair test: the router leaves violations at the
# repair's new cells, and the stage must fail on them.
ECO_ROUTE_FAILS := $(LANE)/eco_route_fails
eco-route-fails: export ECO_CASE = tests/cases/eco_route_cut.tcl
eco-route-fails: $(LANE)/5_2_route.odb tests/cases/eco_violations.sdc tests/cases/eco_route_cut.tcl flow/lane/eco.tcl \
                 flow/common/eco.tcl $(LANE_ROUTE_STAGE)
	@mkdir -p $(ECO_ROUTE_FAILS)
	cat $(LANE_SDC) tests/cases/eco_violations.sdc > $(ECO_ROUTE_FAILS)/fal_lane_func.sdc
	cp $(LANE_SHIFT_SDC) $(ECO_ROUTE_FAILS)/fal_lane_shift.sdc
	$(call layout_stage_fails,fal_lane,flow/lane/eco.tcl,$<,$(ECO_ROUTE_FAILS)/fal_lane_func.sdc,eco,$(LANE_SRAM),,,$(ECO_ROUTE_FAILS))
	$(call end_check_failed,$(ECO_ROUTE_FAILS)/logs/eco.log,route_violations)

# the routed netlist against the RTL
lane-final-equivalence: $(LANE)/6_final.odb
	$(call prove,fal_lane,$(LANE)/6_final.v,clk,$(LANE_SRAM),$(LANE_RTL),$(LANE)/equivalence_final)

# ---------------------------------------------------------------------------
# Top clock trees, routing and final stages
#
# As at the lane, each stage reads the one before and writes its own
# database, and repair runs in four timing scenes, both modes at the slow and
# the fast corner. The lanes come in by their abstract and timing views, and
# into the GDS by their own final layout.

TOP_ROUTE_STAGE := $(TOP_STAGE) flow/top/report_clock_groups.tcl $(subst _func.sdc,_shift.sdc,$(TOP_SDC)) flow/common/scenes.tcl \
                   flow/common/report_scenes.tcl flow/common/report.tcl scripts/utilization.tcl \
                   $(LANE)/final/fal_lane.lef $(LANE)/final/fal_lane_slow.lib $(LANE)/final/fal_lane_fast.lib

.PHONY: top-cts top-global-route top-route top-eco top-final top-gds top-final-picture top-routed

top-routed: top-gds top-final-picture

# port buffers, clock trees against the lanes' insertion delay, port budgets
# after the tree, setup and hold repair
top-cts: $(TOP)/4_cts.odb
$(TOP)/4_cts.odb: $(TOP)/3_place.odb flow/top/cts.tcl $(TOP_ROUTE_STAGE)
	$(call layout_stage,fal_top,flow/top/cts.tcl,$<,$(TOP_SDC),cts,$(TOP_SRAM),fal_lane)

# antenna diodes at the lanes, global route, repair on routed estimates
top-global-route: $(TOP)/5_1_global_route.odb
$(TOP)/5_1_global_route.odb: $(TOP)/4_cts.odb flow/top/global_route.tcl $(TOP_ROUTE_STAGE)
	$(call layout_stage,fal_top,flow/top/global_route.tcl,$<,$(TOP_SDC),global_route,$(TOP_SRAM),fal_lane)

# fill cells and detailed route
top-route: $(TOP)/5_2_route.odb
$(TOP)/5_2_route.odb: $(TOP)/5_1_global_route.odb flow/top/route.tcl $(TOP_ROUTE_STAGE)
	$(call layout_stage,fal_top,flow/top/route.tcl,$<,$(TOP_SDC),route,$(TOP_SRAM),fal_lane)

# ECO: setup, hold and limit repair on extracted wires, the touched nets
# routed again, report in reports/eco.txt
top-eco: $(TOP)/5_3_eco.odb
$(TOP)/5_3_eco.odb $(TOP)/5_3_eco.def &: $(TOP)/5_2_route.odb flow/top/eco.tcl flow/common/eco.tcl $(TOP_ROUTE_STAGE)
	$(call layout_stage,fal_top,flow/top/eco.tcl,$<,$(TOP_SDC),eco,$(TOP_SRAM),fal_lane)

# final checks, database, DEF and netlist, timing on extracted wires
top-final: $(TOP)/6_final.odb
$(TOP)/6_final.odb $(TOP)/6_final.def $(TOP)/6_final.v &: $(TOP)/5_3_eco.odb flow/top/final.tcl $(TOP_ROUTE_STAGE)
	$(call layout_stage,fal_top,flow/top/final.tcl,$<,$(TOP_SDC),final,$(TOP_SRAM),fal_lane)

# GDS: the final DEF with the kit's cell and SRAM layouts and the lanes' own.
# The reader looks for a relative LEF or layout beside the DEF, and makes an
# empty cell of a block that it can't find there, so the lane's files go in
# by their full paths.
top-gds: $(TOP)/6_final.gds
$(TOP)/6_final.gds: $(TOP)/6_final.def $(LANE)/6_final.gds $(LANE)/final/fal_lane.lef flow/common/gds_merge.py
	@mkdir -p $(TOP)/logs
	klayout -zz -r flow/common/gds_merge.py -rd def_file=$< -rd out_file=$@ \
	    -rd tech_file=$(gds_platform)/sg13g2.lyt \
	    -rd lef_list="$(gds_platform)/lef/sg13g2_tech.lef $(gds_platform)/lef/sg13g2_stdcell.lef \
	        $(gds_kit)/sg13g2_sram/lef/$(TOP_SRAM).lef $(abspath $(LANE)/final/fal_lane.lef)" \
	    -rd layout_list="$(gds_kit)/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
	        $(gds_kit)/sg13g2_sram/gds/$(TOP_SRAM).gds $(abspath $(LANE)/6_final.gds)" \
	    > $(TOP)/logs/gds.log 2>&1 || { tail -20 $(TOP)/logs/gds.log; exit 1; }
	@tail -1 $(TOP)/logs/gds.log

# picture of the routed top
top-final-picture: $(TOP)/6_final.png
$(TOP)/6_final.png: $(TOP)/6_final.def flow/common/picture.tcl
	$(call picture,fal_top,$<,$@,$(TOP_SRAM),fal_lane,4)

# ---------------------------------------------------------------------------
# Routed views of the top, hand-off and the whole sign-off
#
# make signoff rebuilds both levels to GDS, runs the sign-off command on the
# lane and then on the top, and then the project's own checks on the routed
# design. make handoff gathers the views that chip integration takes.

TOP_FINAL_VIEWS := $(TOP)/final/fal_top.lef $(TOP)/final/fal_top_slow.lib \
                   $(TOP)/final/fal_top_typ.lib $(TOP)/final/fal_top_fast.lib
.PHONY: top-final-views signoff signoff-lane signoff-top signoff-checks handoff

top-final-views: $(TOP_FINAL_VIEWS)
$(TOP)/final/fal_top.lef $(TOP)/final/fal_top_slow.lib &: $(TOP)/6_final.odb flow/common/write_final_views.tcl $(TOP_STAGE)
	$(call layout_stage,fal_top,flow/common/write_final_views.tcl,$<,$(TOP_SDC),final_views_slow,$(TOP_SRAM),fal_lane,slow)
$(TOP)/final/fal_top_%.lib: $(TOP)/6_final.odb flow/common/write_final_views.tcl $(TOP_STAGE)
	$(call layout_stage,fal_top,flow/common/write_final_views.tcl,$<,$(TOP_SDC),final_views_$*,$(TOP_SRAM),fal_lane,$*)

signoff: signoff-rtl signoff-top signoff-checks

# the RTL against release 1.1's, and the same proof on bad copies
.PHONY: signoff-rtl
signoff-rtl: rtl-equivalence rtl-equivalence-fails

signoff-lane: lane-routed
	signoff run signoff/fal_lane.toml --out build/signoff/fal_lane

signoff-top: signoff-lane top-routed
	signoff run signoff/fal_top.toml --out build/signoff/fal_top

signoff-checks: lane-routed top-routed
	$(MAKE) gate-checks LANE_NETLIST=$(LANE)/6_final.v TOP_NETLIST=$(TOP)/6_final.v GATE_CHECKS=build/gate_checks_final
	$(MAKE) flat-timing-guards flat-timing-final
	$(MAKE) netlist-figures netlist-figures-fails
	$(MAKE) grid-analysis grid-analysis-fails grid-summary-fails power-activity-fails power-model power-model-fails power-claim power-claim-fails \
	    power-crosscheck
	$(MAKE) lane-check-floorplan top-check-floorplan reset-from-start reset-from-start-fails bench-revision-fails
	$(MAKE) pin-check pin-check-fails PIN_STAGE=6_final

# Hand-off views for chip integration, one folder a level in build/handoff:
# GDS, DEF, LEF, netlist, Liberty and SPEF at each corner, stand-alone
# constraints of each mode, the activity and results of the grid analysis,
# and a manifest with checksums and the commit. The grid analysis is not run
# here, so its files must be there from make grid-analysis; the gathering
# names every file that is missing and stops.
HANDOFF := build/handoff
HANDOFF_CORNERS := slow typ fast
HANDOFF_MODES := func shift
HANDOFF_LANES := 0 1 2 3
HANDOFF_GRID_FILES := grid.rpt grid.json power.rpt VDD.voltage.csv VSS.voltage.csv

# grid results of the required workload runs at the open engine's power,
# which the limits judge, and the activity that they used, from the grid
# section's folders
HANDOFF_LANE_GRID = $(foreach run,$(REQUIRED_RUNS),$(foreach k,$(HANDOFF_LANES),$(foreach file,$(HANDOFF_GRID_FILES),\
    grid/$(run)/u_lane$(k)/$(file)=$(GRID_LANE)/$(run)/$(OPEN_ENGINE)/u_lane$(k)/$(file))))
HANDOFF_LANE_ACTIVITY = $(foreach run,$(REQUIRED_RUNS),$(foreach k,$(HANDOFF_LANES),\
    activity/$(run)/fal_lane$(k).activity.gz=$(POWER)/$(run)/fal_lane$(k).activity) \
    activity/$(run)/window.json=$(POWER)/$(run)/window.json)
HANDOFF_TOP_GRID = $(foreach run,$(REQUIRED_RUNS),$(foreach file,$(HANDOFF_GRID_FILES) taps.csv lane_power.txt,\
    grid/$(run)/$(file)=$(GRID_TOP)/$(run)/$(OPEN_ENGINE)/$(file))) grid/summary.rpt=$(GRID_TOP)/summary.rpt
HANDOFF_TOP_ACTIVITY = $(foreach run,$(REQUIRED_RUNS),activity/$(run)/fal_top.activity.gz=$(POWER)/$(run)/fal_top.activity \
    activity/$(run)/window.json=$(POWER)/$(run)/window.json)

# views of a level as NAME=SOURCE: $(1) level, $(2) its build folder
handoff_views = $(1).gds=$(2)/6_final.gds $(1).def=$(2)/6_final.def $(1).v=$(2)/6_final.v $(1).lef=$(2)/final/$(1).lef \
    $(foreach corner,$(HANDOFF_CORNERS),$(1)_$(corner).lib=$(2)/final/$(1)_$(corner).lib \
        $(1)_$(corner).spef=$(2)/final/$(1)_$(corner).spef) \
    $(foreach mode,$(HANDOFF_MODES),$(1)_$(mode).sdc=$(2)/handoff/$(1)_$(mode).sdc)

.PHONY: handoff-check handoff-check-fails

handoff: $(foreach mode,$(HANDOFF_MODES),$(LANE)/handoff/fal_lane_$(mode).sdc $(TOP)/handoff/fal_top_$(mode).sdc) \
         $(LANE)/6_final.gds $(LANE_FINAL_VIEWS) $(TOP)/6_final.gds $(TOP_FINAL_VIEWS) $(GRID_TOP)/summary.rpt
	python3 scripts/handoff.py gather --level fal_lane --out $(HANDOFF)/fal_lane \
	    $(call handoff_views,fal_lane,$(LANE)) $(HANDOFF_LANE_GRID) $(HANDOFF_LANE_ACTIVITY)
	python3 scripts/handoff.py gather --level fal_top --out $(HANDOFF)/fal_top --lane-netlist $(HANDOFF)/fal_lane/fal_lane.v \
	    $(call handoff_views,fal_top,$(TOP)) $(HANDOFF_TOP_GRID) $(HANDOFF_TOP_ACTIVITY)
	$(MAKE) handoff-check

handoff-check:
	python3 scripts/handoff.py check --level fal_lane $(HANDOFF)/fal_lane
	python3 scripts/handoff.py check --level fal_top $(HANDOFF)/fal_top

# After make handoff: a linked copy of the lane's views without its typical
# Liberty, and the lane's written constraints with a shorter clock period.
HANDOFF_BAD := build/handoff_bad
handoff-check-fails: export HANDOFF_SDC = $(HANDOFF_BAD)/fal_lane_func.sdc
handoff-check-fails:
	rm -rf $(HANDOFF_BAD) && mkdir -p $(HANDOFF_BAD)
	cp -rl $(HANDOFF)/fal_lane $(HANDOFF_BAD)/fal_lane
	rm $(HANDOFF_BAD)/fal_lane/fal_lane_typ.lib
	if python3 scripts/handoff.py check --level fal_lane $(HANDOFF_BAD)/fal_lane; then \
	    echo "the hand-off check passed without a view, where it must fail"; exit 1; fi
	sed 's/-period 6.7300 /-period 6.0000 /' $(LANE)/handoff/fal_lane_func.sdc > $(HANDOFF_SDC)
	grep -q -- "-period 6.0000 " $(HANDOFF_SDC)
	cp $(LANE)/handoff/fal_lane_func.sdc.slack $(HANDOFF_SDC).slack
	$(call layout_stage_fails,fal_lane,scripts/handoff.tcl,$(LANE)/6_final.odb,$(HANDOFF_SDC),handoff_fails,$(LANE_SRAM),,slow,$(HANDOFF_BAD))
	@echo "the hand-off checks fail on both bad inputs, as they must"

# Stand-alone constraints of each level and mode. The first session writes
# them from the project's constraints, and the second reads them in their
# place and must find the same worst slack.
$(LANE)/handoff/fal_lane_%.sdc: export HANDOFF_SDC = $@
$(LANE)/handoff/fal_lane_%.sdc: $(LANE)/6_final.odb constraints/fal_lane_%.sdc scripts/handoff.tcl $(LANE_STAGE)
	$(call layout_stage,fal_lane,scripts/handoff.tcl,$<,constraints/fal_lane_$*.sdc,handoff_$*,$(LANE_SRAM),,slow,$(LANE)/handoff)
	$(call layout_stage,fal_lane,scripts/handoff.tcl,$<,$@,handoff_$*_check,$(LANE_SRAM),,slow,$(LANE)/handoff)
$(TOP)/handoff/fal_top_%.sdc: export HANDOFF_SDC = $@
$(TOP)/handoff/fal_top_%.sdc: $(TOP)/6_final.odb constraints/fal_top_%.sdc scripts/handoff.tcl $(TOP_STAGE) \
                              $(LANE)/final/fal_lane.lef $(LANE)/final/fal_lane_slow.lib
	$(call layout_stage,fal_top,scripts/handoff.tcl,$<,constraints/fal_top_$*.sdc,handoff_$*,$(TOP_SRAM),fal_lane,slow,$(TOP)/handoff)
	$(call layout_stage,fal_top,scripts/handoff.tcl,$<,$@,handoff_$*_check,$(TOP_SRAM),fal_lane,slow,$(TOP)/handoff)

# flat timing of the routed design on the extracted wires of each level, with
# propagated clocks: flat-timing-final-CORNER.MODE. As at sign-off, the slow
# corner is timed with maximum RC and the fast corner with minimum RC, and
# any negative slack or limit violation fails. Summaries:
# $(TOP)/flat_final/reports/flat_timing.CORNER.MODE.txt
#
# Each routed level is extracted at both RC corners, one session a corner
# (scripts/extract_rc.tcl). Sign-off extracts with the kit's nominal rules
# and scales only the capacitance, by 1.12 for maximum and 0.88 for minimum
# RC, the spread of the kit's other rule sets; the same is done here.
LANE_ROUTED_DB ?= $(LANE)/6_final.odb
TOP_ROUTED_DB ?= $(TOP)/6_final.odb
FLAT_LANE_NETLIST ?= $(LANE)/6_final.v
FLAT_TOP_NETLIST ?= $(TOP)/6_final.v
RC_SCALE_max := 1.12
RC_SCALE_min := 0.88
FLAT_RC_slow := max
FLAT_RC_fast := min
flat_rc = $(FLAT_RC_$(flat_corner))
rc_spef = $(1)/extraction/$(notdir $(1))_$(2).spef
FLAT_RC_SPEF := $(foreach rc,min max,$(call rc_spef,$(LANE),$(rc)) $(call rc_spef,$(TOP),$(rc)))

.PHONY: flat-extraction
flat-extraction: $(FLAT_RC_SPEF)
$(FLAT_RC_SPEF): export RC_CORNER = $*
$(FLAT_RC_SPEF): export RC_SCALE = $(RC_SCALE_$*)
$(FLAT_RC_SPEF): export SPEF_OUT = $@
$(LANE)/extraction/fal_lane_%.spef: $(LANE_ROUTED_DB) scripts/extract_rc.tcl
	$(call layout_stage,fal_lane,scripts/extract_rc.tcl,$<,$(LANE_SDC),extract_rc_$*,$(LANE_SRAM))
$(TOP)/extraction/$(notdir $(TOP))_%.spef: $(TOP_ROUTED_DB) scripts/extract_rc.tcl
	$(call layout_stage,fal_top,scripts/extract_rc.tcl,$<,$(TOP_SDC),extract_rc_$*,$(TOP_SRAM),fal_lane,,$(TOP))

FLAT_FINAL_IN := $(FLAT_TOP_NETLIST) $(FLAT_LANE_NETLIST) $(FLAT_RC_SPEF) $(TOP_SDC) constraints/fal_top_shift.sdc \
                 scripts/flat_timing.tcl flow/lane/settings.tcl
.PHONY: flat-timing-final flat-timing-final-guards $(addprefix flat-timing-final-,$(FLAT_RUNS))
flat-timing-final: $(addprefix flat-timing-final-,$(FLAT_RUNS)) flat-timing-final-guards flat-timing-final-spread-fails
$(addprefix flat-timing-final-,$(FLAT_RUNS)): export CLOCKS = propagated
$(addprefix flat-timing-final-,$(FLAT_RUNS)): export RC_SCALE = $(RC_SCALE_$(flat_rc))
$(addprefix flat-timing-final-,$(FLAT_RUNS)): export HOLD_WNS_FLOOR = 0
$(addprefix flat-timing-final-,$(FLAT_RUNS)): export CHECK_LIMITS = 1
$(addprefix flat-timing-final-,$(FLAT_RUNS)): FLAT_SETUP_WNS_FLOOR = 0
# the specification's flat spread of clk at its registers, a share of the period
$(addprefix flat-timing-final-,$(FLAT_RUNS)): export CLOCK_SPREAD_LIMIT = 0.06
$(addprefix flat-timing-final-,$(FLAT_RUNS)): flat-timing-final-%: $(FLAT_FINAL_IN)
	$(call flat_timing,$(flat_corner),$(flat_mode),constraints/fal_top_$(flat_mode).sdc,$(FLAT_TOP_NETLIST),$(FLAT_LANE_NETLIST),$(call rc_spef,$(TOP),$(flat_rc)),$(call rc_spef,$(LANE),$(flat_rc)),$(FLAT_SRAM),$(TOP)/flat_final)

# The clock spread check fails under a limit of 1% of the period.
.PHONY: flat-timing-final-spread-fails
flat-timing-final-spread-fails: export CLOCKS = propagated
flat-timing-final-spread-fails: export RC_SCALE = $(RC_SCALE_max)
flat-timing-final-spread-fails: export CLOCK_SPREAD_LIMIT = 0.01
flat-timing-final-spread-fails: FLAT_SETUP_WNS_FLOOR = 0
flat-timing-final-spread-fails: $(FLAT_FINAL_IN)
	@mkdir -p $(FLAT_FINAL_GUARDS)
	$(call flat_timing_fails,slow,func,$(TOP_SDC),$(FLAT_TOP_NETLIST),$(FLAT_LANE_NETLIST),$(call rc_spef,$(TOP),max),$(call rc_spef,$(LANE),max),$(FLAT_SRAM),$(FLAT_FINAL_GUARDS)/spread_limit,a clock spread limit of 1%)
	@grep -q "^FAULT: clk arrives over" $(FLAT_FINAL_GUARDS)/spread_limit/logs/flat_timing.slow.func.log \
	    || { echo "flat timing failed on a spread limit of 1% for another reason"; exit 1; }

# Each check of the routed flat run, shown to fail once on a bad input: the
# lane's minimum RC at the slow corner, the top's maximum RC missing, the
# top's SPEF in the lane's place, 0.5 ns of hold uncertainty and a fanout
# limit of 2.
FLAT_FINAL_GUARDS := $(TOP)/flat_final_guards
flat-timing-final-guards: export CLOCKS = propagated
flat-timing-final-guards: export RC_SCALE = $(RC_SCALE_max)
flat-timing-final-guards: export HOLD_WNS_FLOOR = 0
flat-timing-final-guards: export CHECK_LIMITS = 1
flat-timing-final-guards: $(FLAT_FINAL_IN)
	@mkdir -p $(FLAT_FINAL_GUARDS)
	$(call flat_timing_fails,slow,func,$(TOP_SDC),$(FLAT_TOP_NETLIST),$(FLAT_LANE_NETLIST),$(call rc_spef,$(TOP),max),$(call rc_spef,$(LANE),min),$(FLAT_SRAM),$(FLAT_FINAL_GUARDS)/lane_min_rc,the lane's minimum RC at the slow corner)
	$(call flat_timing_fails,slow,func,$(TOP_SDC),$(FLAT_TOP_NETLIST),$(FLAT_LANE_NETLIST),$(FLAT_FINAL_GUARDS)/missing_max.spef,$(call rc_spef,$(LANE),max),$(FLAT_SRAM),$(FLAT_FINAL_GUARDS)/top_max_rc_missing,no maximum-RC SPEF of the top)
	$(call flat_timing_fails,slow,func,$(TOP_SDC),$(FLAT_TOP_NETLIST),$(FLAT_LANE_NETLIST),$(call rc_spef,$(TOP),max),$(call rc_spef,$(TOP),max),$(FLAT_SRAM),$(FLAT_FINAL_GUARDS)/top_spef_in_lane,the top's SPEF in the lane's place)
	sed 's/-hold 0.05 \[get_clocks clk\]/-hold 0.5 [get_clocks clk]/' $(TOP_SDC) > $(FLAT_FINAL_GUARDS)/hold_uncertainty.sdc
	$(call flat_timing_fails,slow,func,$(FLAT_FINAL_GUARDS)/hold_uncertainty.sdc,$(FLAT_TOP_NETLIST),$(FLAT_LANE_NETLIST),$(call rc_spef,$(TOP),max),$(call rc_spef,$(LANE),max),$(FLAT_SRAM),$(FLAT_FINAL_GUARDS)/hold_uncertainty,0.5 ns of hold uncertainty)
	sed 's/^set_max_fanout 8 /set_max_fanout 2 /' $(TOP_SDC) > $(FLAT_FINAL_GUARDS)/fanout_limit.sdc
	$(call flat_timing_fails,slow,func,$(FLAT_FINAL_GUARDS)/fanout_limit.sdc,$(FLAT_TOP_NETLIST),$(FLAT_LANE_NETLIST),$(call rc_spef,$(TOP),max),$(call rc_spef,$(LANE),max),$(FLAT_SRAM),$(FLAT_FINAL_GUARDS)/fanout_limit,a fanout limit of 2)

# ---------------------------------------------------------------------------
# Mutants of the release 2.0 clock gates (tests/gating_mutants.txt): each
# new gate held open, and each reset term of an enable taken away, one
# mutant a line, with a control that holds the ring banks' write buffers
# shut and must be killed. Every run of both levels' bench lists runs on a
# copy of the RTL with one mutant (scripts/gating_mutants.py). The unmutated
# RTL must pass every run before any mutant runs. Results in
# $(GATING)/report.txt, the survivors in $(GATING)/survivors.txt.
GATING := build/gating_mutants
GATING_LIST := tests/gating_mutants.txt
GATING_MUTANTS := $(shell awk -F'\t' '!/^\#/ && NF { print $$1 }' $(GATING_LIST))
GATING_MODELS := $(SRAM_MODELS)/$(LANE_SRAM).v $(SRAM_MODELS)/$(TOP_SRAM).v \
    $(SRAM_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v $(CELL_MODELS)/sg13g2_stdcell.v
bench_runs = $(shell python3 -c 'import json, sys; print(len(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' \
    designs/$(1).json)
GATING_INDICES_fal_lane := $(shell seq -w 1 $(call bench_runs,fal_lane))
GATING_INDICES_fal_top := $(shell seq -w 1 $(call bench_runs,fal_top))
gating_runs = $(foreach design,fal_lane fal_top,$(foreach k,$(GATING_INDICES_$(design)),$(GATING)/$(1)/$(design)/run$(k)/sim.rc))

.PHONY: gating-mutants gating-mutants-power

$(GATING)/prepared: $(GATING_LIST) $(TOP_RTL) $(BENCH_FILES) designs/fal_lane.json designs/fal_top.json
	@mkdir -p $(GATING)
	python3 scripts/gating_mutants.py prepare --list $(GATING_LIST) --out $(GATING) --models $(GATING_MODELS)
	@touch $@

$(call gating_runs,unmutated): $(GATING)/%/sim.rc: $(GATING)/prepared
	$(call bench_run,$(GATING)/$*)
$(GATING)/unmutated/passed: $(call gating_runs,unmutated)
	python3 scripts/gating_mutants.py baseline --out $(GATING)
$(foreach mutant,$(GATING_MUTANTS),$(call gating_runs,$(mutant))): $(GATING)/%/sim.rc: $(GATING)/unmutated/passed
	$(call bench_run,$(GATING)/$*)

gating-mutants: $(foreach mutant,$(GATING_MUTANTS),$(call gating_runs,$(mutant)))
	python3 scripts/gating_mutants.py judge --list $(GATING_LIST) --out $(GATING)

# Power of each survivor at sign-off's workload, on the routed layout of
# both levels: the bench's workload run from time 0 at gate level, with the
# survivor's gate cells held open in a copy of the routed netlist, and the
# open engine's power of every lane and the top on the SPEFs of the layout
# tool's bench_workload runs (the layout is the same, so are its wires). The
# unmutated netlists run through the same steps. A reset term cannot be
# taken out of a routed netlist, so for those survivors the extra gated
# clock edges of an RTL workload run are priced at the registers' clock-pin
# energy of the unmutated layout (open engine, register data held).
# Run after make gating-mutants, with the routed build and its
# bench_workload grid runs in build/.
GATING_POWER := $(GATING)/power
GATING_SURVIVORS = $(shell cat $(GATING)/survivors.txt 2>/dev/null)
gating_kind = $(shell awk -F'\t' -v name=$(1) '$$1 == name { print $$2 }' $(GATING_LIST))
gating_level = $(shell awk -F'\t' -v name=$(1) '$$1 == name { print $$3 }' $(GATING_LIST))
GATING_SIMULATED = $(foreach mutant,$(GATING_SURVIVORS),$(if $(filter open,$(call gating_kind,$(mutant))),$(mutant)))
GATING_DERIVED = $(foreach mutant,$(GATING_SURVIVORS),$(if $(filter reset,$(call gating_kind,$(mutant))),$(mutant)))
GATING_WORKLOAD_SPEF_LANE := $(GRID_LANE)/bench_workload
GATING_WORKLOAD_SPEF_TOP := $(GRID_TOP)/bench_workload

# routed netlists of one variant: $(1) variant, $(2) level (lane or top)
gating_netlist = $(if $(filter $(2),$(call gating_level,$(1))),$(GATING_POWER)/$(1)/fal_$(2).v,$(if $(filter lane,$(2)),$(LANE),$(TOP))/6_final.v)

# $(1) variant (unmutated or a survivor held open)
define gating_power_runs
$(GATING_POWER)/$(1)/fal_lane.v $(GATING_POWER)/$(1)/fal_top.v: $(GATING_LIST)
	python3 scripts/gating_mutants.py tie --list $(GATING_LIST) --mutant $(1) \
	    --netlist $$(if $$(filter %fal_lane.v,$$@),$(LANE),$(TOP))/6_final.v --out $$@
$(GATING_POWER)/$(1)/files.f: $(filter $(GATING_POWER)/%,$(call gating_netlist,$(1),lane) $(call gating_netlist,$(1),top))
	@mkdir -p $$(dir $$@)
	printf '%s\n' $(CELL_MODELS)/sg13g2_udp.v $(CELL_MODELS)/sg13g2_stdcell.v \
	    $(SRAM_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v $(SRAM_MODELS)/$(LANE_SRAM).v \
	    $(SRAM_MODELS)/$(TOP_SRAM).v $(call gating_netlist,$(1),lane) $(call gating_netlist,$(1),top) $(BENCH_FILES) > $$@
$(GATING_POWER)/$(1)/activity.saif: $(GATING_POWER)/$(1)/files.f $(BENCH_FILES)
	$$(call workload_activity,$$@,$(GATING_POWER)/$(1)/files.f,+test=workload $(REVISION_PLUSARG),0)
$(GATING_POWER)/$(1)/window.json: $(GATING_POWER)/$(1)/activity.saif scripts/power_activity.py
	python3 scripts/power_activity.py levels $$< --out $(GATING_POWER)/$(1)
$(GATING_POWER)/$(1)/lane/u_lane%/power.rpt: $(GATING_POWER)/$(1)/window.json scripts/power_crosscheck.tcl scripts/power_activity.tcl
	$$(call open_power,fal_lane,$(LANE)/6_final.def,$(LANE_SDC),$(GATING_WORKLOAD_SPEF_LANE)/u_lane$$*/fal_lane.spef,$(GATING_POWER)/$(1)/fal_lane$$*.activity,$(GATING_POWER)/$(1)/lane/u_lane$$*,$(LANE_SRAM),)
$(GATING_POWER)/$(1)/top/power.rpt: $(GATING_POWER)/$(1)/window.json scripts/power_crosscheck.tcl scripts/power_activity.tcl
	$$(call open_power,fal_top,$(TOP)/6_final.def,$(TOP_SDC),$(GATING_WORKLOAD_SPEF_TOP)/fal_top.spef,$(GATING_POWER)/$(1)/fal_top.activity,$(GATING_POWER)/$(1)/top,$(TOP_SRAM),fal_lane)
endef
$(foreach variant,unmutated $(GATING_SIMULATED),$(eval $(call gating_power_runs,$(variant))))
gating_power_reports = $(foreach k,0 1 2 3,$(GATING_POWER)/$(1)/lane/u_lane$(k)/power.rpt) $(GATING_POWER)/$(1)/top/power.rpt

# the unmutated layout with register data held, for the clock-pin energy
$(GATING_POWER)/unmutated/register_clock/lane/instance_power.rpt: export HOLD_REGISTER_DATA = 1
$(GATING_POWER)/unmutated/register_clock/lane/instance_power.rpt: $(GATING_POWER)/unmutated/window.json
	$(call open_power,fal_lane,$(LANE)/6_final.def,$(LANE_SDC),$(GATING_WORKLOAD_SPEF_LANE)/u_lane0/fal_lane.spef,$(GATING_POWER)/unmutated/fal_lane0.activity,$(dir $@),$(LANE_SRAM),)
$(GATING_POWER)/unmutated/register_clock/top/instance_power.rpt: export HOLD_REGISTER_DATA = 1
$(GATING_POWER)/unmutated/register_clock/top/instance_power.rpt: $(GATING_POWER)/unmutated/window.json
	$(call open_power,fal_top,$(TOP)/6_final.def,$(TOP_SDC),$(GATING_WORKLOAD_SPEF_TOP)/fal_top.spef,$(GATING_POWER)/unmutated/fal_top.activity,$(dir $@),$(TOP_SRAM),fal_lane)

# gated clock edges of the RTL workload run, unmutated (for each reset-term
# survivor's gate) and with a reset term taken away; the whole design's VCD
# goes once they are counted
$(GATING)/edges/%.json: $(GATING)/prepared
	$(call workload_vcd,$(GATING)/edges/$*/workload.vcd,$(GATING)/$*/fal_top/run01/files.f,+test=workload $(REVISION_PLUSARG))
	python3 scripts/gating_mutants.py edges $(GATING)/edges/$*/workload.vcd --list $(GATING_LIST) \
	    --mutant $(if $(filter unmutated,$*),$(GATING_DERIVED),$*) --out $@
	rm $(GATING)/edges/$*/workload.vcd

$(GATING_POWER)/registers.json: $(GATING_LIST) scripts/gating_mutants.py
	@mkdir -p $(dir $@)
	python3 scripts/gating_mutants.py registers --list $(GATING_LIST) --lane-netlist $(LANE)/6_final.v \
	    --top-netlist $(TOP)/6_final.v --out $@

gating-mutants-power: $(GATING_POWER)/registers.json $(foreach variant,unmutated $(GATING_SIMULATED),$(call gating_power_reports,$(variant))) \
                      $(if $(GATING_DERIVED),$(foreach variant,unmutated $(GATING_DERIVED),$(GATING)/edges/$(variant).json) \
                          $(GATING_POWER)/unmutated/register_clock/lane/instance_power.rpt \
                          $(GATING_POWER)/unmutated/register_clock/top/instance_power.rpt)
	python3 scripts/gating_mutants.py power --list $(GATING_LIST) --out $(GATING_POWER) --registers $< \
	    --simulated $(GATING_SIMULATED) --derived $(foreach mutant,$(GATING_DERIVED),$(mutant),$(GATING)/edges/unmutated.json,$(GATING)/edges/$(mutant).json) \
	    --lane-netlist $(LANE)/6_final.v --top-netlist $(TOP)/6_final.v \
	    --lane-held $(GATING_POWER)/unmutated/register_clock/lane/instance_power.rpt \
	    --top-held $(GATING_POWER)/unmutated/register_clock/top/instance_power.rpt \
	    --lane-activity $(GATING_POWER)/unmutated/fal_lane0.activity --top-activity $(GATING_POWER)/unmutated/fal_top.activity \
	    $(if $(wildcard $(GRID_TOP)/bench_workload/$(OPEN_ENGINE)/power.rpt),--build-reference $(GRID_LANE)/bench_workload/$(OPEN_ENGINE) \
	        $(GRID_TOP)/bench_workload/$(OPEN_ENGINE))

# reset_from_start holds the core reset low from time 0 with no falling
# edge. The other bench runs start four-state, where a reset going from
# unknown to low is a falling edge, so this one runs in the sign-off's
# two-state simulator at its default start values (all zero). From random start values the lane table keeps its contents, because
# its gates have no reset term, so the same run must fail there on the
# table's luminance after release. The random seed is fixed at 1, because
# from many other start states the run stops at the first clk edge, on an
# RTL assertion or a port check, before the table is read.
RESET_START := build/reset_from_start
RESET_START_FILES = $(GATING_MODELS) $(TOP_RTL) $(BENCH_FILES)
RESET_START_RUN := +test=reset_from_start +seed=26 $(REVISION_PLUSARG) +period_ns=$(CORE_PERIOD_NS)
VERILATOR_JOBS ?= 4

$(RESET_START)/obj/sim: $(TOP_RTL) $(BENCH_FILES)
	@mkdir -p $(RESET_START)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL --top-module fal_tb -j $(VERILATOR_JOBS) \
	    --Mdir $(RESET_START)/obj -o sim $(RESET_START_FILES) -v $(CELL_MODELS)/sg13g2_udp.v \
	    > $(RESET_START)/build.log 2>&1 || { tail -30 $(RESET_START)/build.log; exit 1; }

.PHONY: reset-from-start reset-from-start-fails
reset-from-start: $(RESET_START)/obj/sim
	cd $(RESET_START) || exit 1; status=0; obj/sim $(RESET_START_RUN) > zero.log 2>&1 || status=$$?; \
	grep -E "^(ERROR|BENCH)" zero.log | head -20; \
	if [ $$status -ne 0 ] || ! grep -q "^BENCH PASS" zero.log; then \
	    echo "reset_from_start: exit $$status without BENCH PASS from zero start values"; exit 1; fi

reset-from-start-fails: $(RESET_START)/obj/sim
	cd $(RESET_START) || exit 1; status=0; obj/sim $(RESET_START_RUN) +verilator+rand+reset+2 +verilator+seed+1 \
	    > random.log 2>&1 || status=$$?; \
	if [ $$status -eq 0 ] || grep -q "^BENCH PASS" random.log; then \
	    echo "reset_from_start: passed from random start values, where the table is not cleared"; exit 1; fi; \
	grep -m 3 -E "out_luma [0-9a-f]+, expected 0{24} \(beat taken" random.log \
	    || { tail -20 random.log; echo "reset_from_start: failed, but not on the table's luminance"; exit 1; }
	@echo "reset_from_start fails from random start values on the uncleared table, as it must"

# The bench stops at time 0 when a run names no release or one that it does
# not know, so that no run can check a release by default.
.PHONY: bench-revision-fails
bench-revision-fails: $(RESET_START)/obj/sim
	cd $(RESET_START) || exit 1; status=0; obj/sim +test=workload +seed=1 > no_revision.log 2>&1 || status=$$?; \
	if [ $$status -eq 0 ] || ! grep -q "+revision= is missing" no_revision.log; then \
	    tail -5 no_revision.log; echo "the bench ran without +revision, where it must stop"; exit 1; fi; \
	status=0; obj/sim +test=workload +seed=1 +revision=22 > unknown_revision.log 2>&1 || status=$$?; \
	if [ $$status -eq 0 ] || ! grep -q "+revision=22: the model knows releases 20, 21 and 30" unknown_revision.log; then \
	    tail -5 unknown_revision.log; echo "the bench ran with +revision=22, where it must stop"; exit 1; fi; \
	grep -h "revision" no_revision.log unknown_revision.log
	@echo "the bench stops without +revision and on an unknown release, as it must"

# Excerpts of both sign-off reports for runs/signoff/, after a release's
# make signoff: make signoff-excerpts RUN='release rebuild, run 037'
.PHONY: signoff-excerpts
signoff-excerpts:
	@test -n "$(RUN)" || { echo "signoff-excerpts: give RUN, the run that made the reports"; exit 1; }
	for level in fal_lane fal_top; do \
	    python3 scripts/signoff_excerpt.py build/signoff/$$level/report.json --name $$level \
	        --run "$(RUN)" --out runs/signoff/$$level.txt || exit 1; \
	done
