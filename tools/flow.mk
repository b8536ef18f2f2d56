# Command lines of synthesis, layout and the equivalence check, for the
# Makefile, which calls these recipes and names none of the tools itself.

THREADS ?= 4
PDK_ROOT ?= /opt/pdk
FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT FLOW_HOME

# synthesis of a level
# $(1) level, $(2) constraints, $(3) sources, $(4) SRAM masters,
# $(5) hardened levels, $(6) reset inputs, $(7) result folder (build/LEVEL
# if empty)
define synthesize
	@mkdir -p $(or $(7),build/$(1))/logs
	gatesyn tools/synth.tcl level $(1) out $(or $(7),build/$(1)) sdc $(2) rtl "$(3)" macros "$(4)" \
	    hardened "$(5)" resets "$(6)" threads $(THREADS) > $(or $(7),build/$(1))/logs/synth.log 2>&1 \
	    || { tail -30 $(or $(7),build/$(1))/logs/synth.log; exit 1; }
	@cat $(or $(7),build/$(1))/synth_counts.txt
endef

# one layout stage
# $(1) level, $(2) stage script, $(3) design in, $(4) constraints, $(5) log,
# $(6) SRAM masters, $(7) hardened levels, $(8) corner (slow if empty),
# $(9) result folder (build/LEVEL if empty). The run fails on anything that
# the tool would drop or guess, an unmatched name in the constraints among
# them, and on the end checks that the script names.
layout_command = mkdir -p $(or $(9),build/$(1))/logs $(or $(9),build/$(1))/reports && \
    LEVEL=$(1) RESULTS=$(or $(9),build/$(1)) DESIGN_IN=$(3) SDC=$(4) MACROS="$(6)" HARDENED="$(7)" \
    CORNER=$(or $(8),slow) STAGE_SCRIPT=$(2) laypnr --no-guess -threads $(THREADS) -exit tools/stage.tcl \
    > $(or $(9),build/$(1))/logs/$(5).log 2>&1

define layout_stage
	$(layout_command) || { grep -E "ERROR|Error|fail" $(or $(9),build/$(1))/logs/$(5).log | tail -30; exit 1; }
	@grep -h "The run ends" $(or $(9),build/$(1))/logs/$(5).log
endef

# a stage that must fail, to show that its checks bite
define layout_stage_fails
	if $(layout_command); then echo "$(2) passed on $(3), where it must fail"; exit 1; fi
	@grep -hE "FAULT|ERROR|Error" $(or $(9),build/$(1))/logs/$(5).log | tail -3
	@echo "$(2) fails on $(3), as it must"
endef

# a stage's log shows that one of its end checks failed
# $(1) log, $(2) check
define end_check_failed
	@grep "^Check $(2): fail" $(1) \
	    || { echo "$(1): the stage failed for another reason than its $(2) check"; exit 1; }
endef

# equivalence of a netlist with the RTL
# $(1) level, $(2) netlist, $(3) clocks, $(4) SRAM masters, $(5) sources,
# $(6) working folder (build/LEVEL/equivalence if empty), $(7) hardened
# levels, compared at their pins
prove_command = THREADS=$(THREADS) PROOF_DIR=$(or $(6),build/$(1)/equivalence) BLACKBOXES="$(7)" \
    tools/equivalence.sh $(1) $(2) build/$(1)/stages "$(3)" "$(4)" $(5)

define prove
	$(prove_command)
endef

define prove_fails
	if $(prove_command); then echo "$(2) was proved equal, where it must differ"; exit 1; fi
	@echo "$(2) differs from the RTL, as it must"
endef

# register-by-register proof of a level's RTL against release 1.1's, with
# the kit's clock gates as enables
# $(1) level, $(2) clocks, $(3) reset inputs, $(4) SRAM masters, $(5) golden
# sources, $(6) candidate sources, $(7) hardened levels, compared at their
# pins, $(8) working folder (build/LEVEL/rtl_equivalence if empty)
prove_rtl_command = THREADS=$(THREADS) PROOF_DIR=$(or $(8),build/$(1)/rtl_equivalence) BLACKBOXES="$(7)" \
    tools/rtl_equivalence.sh $(1) "$(2)" "$(3)" "$(4)" "$(5)" "$(6)"

define prove_rtl
	$(prove_rtl_command)
endef

# a proof that must end with exit $(9): 1 for a difference, 3 for a register
# change that is not declared
define prove_rtl_fails
	status=0; $(prove_rtl_command) || status=$$?; \
	if [ $$status -ne $(9) ]; then echo "rtl equivalence: exit $$status on $(8), where it must be $(9)"; exit 1; fi
	@echo "rtl equivalence fails on $(8) with exit $(9), as it must"
endef

# the tools on this machine, which a build needs
.PHONY: tools-check
tools-check:
	gatesyn --version
	laypnr --version
	eqcheck --version
	poppy --version

# picture of a placed level, drawn from its DEF
# $(1) level, $(2) DEF, $(3) picture, $(4) SRAM masters, $(5) hardened levels,
# $(6) resolution in um a pixel
define picture
	@mkdir -p build/$(1)/logs
	RESULTS=build/$(1) DESIGN_IN=$(2) PICTURE=$(3) PICTURE_RESOLUTION=$(6) MACROS="$(4)" HARDENED="$(5)" \
	    QT_QPA_PLATFORM=offscreen openroad -exit -no_init -threads $(THREADS) flow/common/picture.tcl \
	    > build/$(1)/logs/picture.log 2>&1 || { tail -20 build/$(1)/logs/picture.log; exit 1; }
endef

# ---------------------------------------------------------------------------
# Gate-level simulation: scan shift and four-state reset checks
# (scripts/scan_shift.py, scripts/four_state.py). Each script writes the
# bench's file list, the simulator runs from X with the kit's cell models and
# no specify blocks, and the script then judges the bench's lines and the
# exit code: a time-out (124) or a crash fails.

SIM_TIMEOUT ?= 600
SCAN_LANE_REPORT ?= build/fal_lane/reports/scan_chains.txt
SCAN_TOP_REPORT ?= build/fal_top/reports/scan_chains.txt

# $(1) work folder, $(2) bench
simulate_gates = (cd $(1) && { timeout $(SIM_TIMEOUT) poppy sim -f files.f --top $(2) -nospecify -DFUNCTIONAL \
    --seed 1 --threads $(THREADS) > sim.log 2>&1; echo $$? > sim.rc; })

# scan shift through every chain of a level
# $(1) lane or top, $(2) lane netlist, $(3) top netlist (top only), $(4) work folder
scan_shift_command = python3 scripts/scan_shift.py prepare --level $(1) --lane $(2) $(if $(3),--top $(3)) \
    --lane-report $(SCAN_LANE_REPORT) --top-report $(SCAN_TOP_REPORT) --work $(4) && \
    $(call simulate_gates,$(4),scan_shift_tb) && python3 scripts/scan_shift.py judge --work $(4)

define scan_shift
	$(scan_shift_command)
endef

define scan_shift_fails
	@mkdir -p $(4)
	if { $(scan_shift_command); } > $(4)/judge.log 2>&1; then cat $(4)/judge.log; \
	    echo "scan shift passed on $(2), where it must fail"; exit 1; fi
	@grep -E "FAIL|FAULT" $(4)/judge.log
	@echo "scan shift fails on $(2), as it must"
endef

# four-state reset check of the top with the lanes linked in
# $(1) lane netlist, $(2) top netlist, $(3) work folder
four_state_command = python3 scripts/four_state.py prepare --lane $(1) --top $(2) --work $(3) && \
    $(call simulate_gates,$(3),four_state_tb) && python3 scripts/four_state.py judge --work $(3)

define four_state
	$(four_state_command)
endef

define four_state_fails
	@mkdir -p $(3)
	if { $(four_state_command); } > $(3)/judge.log 2>&1; then cat $(3)/judge.log; \
	    echo "four-state check passed on $(2), where it must fail"; exit 1; fi
	@grep -E "FAIL|FAULT" $(3)/judge.log
	@echo "four-state check fails on $(2), as it must"
endef

# estimated parasitics of a placed level, as SPEF for flat timing
# $(1) level, $(2) database, $(3) constraints of the mode, $(4) SPEF,
# $(5) SRAM masters, $(6) hardened levels, $(7) log, $(8) result folder
# (build/LEVEL if empty). Nets that are constant in the mode are left out, so
# each mode has its own file.
define level_parasitics
	export SPEF_OUT=$(4) && $(call layout_command,$(1),scripts/flat_timing.tcl,$(2),$(3),$(7),$(5),$(6),,$(8)) \
	    || { grep -E "ERROR|Error" $(or $(8),build/$(1))/logs/$(7).log | tail -30; exit 1; }
endef

# flat timing of the top with its lanes linked in, one corner and mode a run
# $(1) corner, $(2) mode, $(3) constraints, $(4) top netlist, $(5) lane
# netlist, $(6) top SPEF, $(7) lane SPEF (both empty for none), $(8) SRAM
# masters of both levels, $(9) result folder. FLAT_SETUP_WNS_FLOOR is the
# least setup WNS that passes. A run that takes longer than FLAT_TIMEOUT fails.
FLAT_SETUP_WNS_FLOOR ?= -0.43
FLAT_TIMEOUT ?= 600
flat_timing_command = mkdir -p $(9)/logs $(9)/reports && \
    RESULTS=$(9) CORNER=$(1) MODE=$(2) SDC=$(3) TOP_NETLIST=$(4) LANE_NETLIST=$(5) TOP_SPEF=$(6) LANE_SPEF=$(7) \
    MACROS="$(8)" SETUP_WNS_FLOOR=$(FLAT_SETUP_WNS_FLOOR) \
    timeout $(FLAT_TIMEOUT) laypnr -threads $(THREADS) -exit scripts/flat_timing.tcl > $(9)/logs/flat_timing.$(1).$(2).log 2>&1

define flat_timing
	$(flat_timing_command) || { grep -hE "FAULT|ERROR|Error" $(9)/logs/flat_timing.$(1).$(2).log | tail -20; exit 1; }
	@grep -hE "^(setup|hold)_(wns|tns)_ns|^result" $(9)/reports/flat_timing.$(1).$(2).txt | paste -sd ' '
endef

# a flat run that must fail, to show that its checks bite
# $(10) the fault in its inputs, for the message
define flat_timing_fails
	if $(flat_timing_command); then echo "flat timing passed on $(10), where it must fail"; exit 1; fi
	@grep -hE "FAULT|ERROR|Error" $(9)/logs/flat_timing.$(1).$(2).log | tail -3
	@echo "flat timing fails on $(10), as it must"
endef

# ---------------------------------------------------------------------------
# Workload activity for power and the grid: the bench's workload run on the
# RTL, with a VCD of the whole design
# $(1) VCD, $(2) file list, $(3) plusargs
define workload_vcd
	@mkdir -p $(dir $(1))
	poppy sim -f $(2) -v $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v --top fal_tb --seed 1 \
	    --threads $(THREADS) -nospecify -DFUNCTIONAL -vcd $(1) $(3) +period_ns=$(CORE_PERIOD_NS) \
	    > $(dir $(1))/workload.log 2>&1 || { tail -20 $(dir $(1))/workload.log; exit 1; }
	@grep -q "^BENCH PASS" $(dir $(1))/workload.log || { echo "workload run did not pass"; exit 1; }
endef

# GDS of a routed level, merged by KLayout from its DEF and the kit's layouts
# $(1) level, $(2) DEF, $(3) GDS, $(4) SRAM masters
gds_platform = $(FLOW_HOME)/platforms/ihp-sg13g2
gds_kit = $(PDK_ROOT)/ihp-sg13g2/libs.ref
define merge_gds
	@mkdir -p build/$(1)/logs
	klayout -zz -r flow/common/gds_merge.py -rd def_file=$(2) -rd out_file=$(3) \
	    -rd tech_file=$(gds_platform)/sg13g2.lyt \
	    -rd lef_list="$(gds_platform)/lef/sg13g2_tech.lef $(gds_platform)/lef/sg13g2_stdcell.lef \
	        $(foreach macro,$(4),$(gds_kit)/sg13g2_sram/lef/$(macro).lef)" \
	    -rd layout_list="$(gds_kit)/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
	        $(foreach macro,$(4),$(gds_kit)/sg13g2_sram/gds/$(macro).gds)" \
	    > build/$(1)/logs/gds.log 2>&1 || { tail -20 build/$(1)/logs/gds.log; exit 1; }
	@tail -1 build/$(1)/logs/gds.log
endef

# Gate-level workload run of the routed netlists with the bench, and the
# activity of every net as SAIF from the start of its frames
# $(1) SAIF, $(2) file list, $(3) plusargs, $(4) start of the frames in ns
define workload_activity
	@mkdir -p $(dir $(1))
	poppy sim -f $(2) --top fal_tb --seed 1 --threads $(THREADS) -nospecify -DFUNCTIONAL \
	    --activity $(1) --activity-scope fal_tb.dut --activity-from $(4)000 +period_ns=$(CORE_PERIOD_NS) +start_ns=$(4) $(3) \
	    > $(dir $(1))/sim.log 2>&1 || { tail -20 $(dir $(1))/sim.log; exit 1; }
	@grep -q "^BENCH PASS" $(dir $(1))/sim.log || { echo "$(1): the run did not pass"; exit 1; }
endef

# A workload run on the RTL with plusargs and a VCD of the whole design
# $(1) VCD, $(2) file list, $(3) plusargs
define workload_window_vcd
	@mkdir -p $(dir $(1))
	poppy sim -f $(2) -v $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v --top fal_tb --seed 1 \
	    --threads $(THREADS) -nospecify -DFUNCTIONAL -vcd $(1) +period_ns=$(CORE_PERIOD_NS) $(3) \
	    > $(dir $(1))/rtl.log 2>&1 || { tail -20 $(dir $(1))/rtl.log; exit 1; }
	@grep -q "^BENCH PASS" $(dir $(1))/rtl.log || { echo "$(1): the run did not pass"; exit 1; }
endef

# Power of one level in the layout tool's engine, by the script that the
# open timing engine's runs use
# $(1) level, $(2) DEF, $(3) constraints, $(4) SPEF, $(5) activity, $(6) result
# folder, $(7) SRAM masters, $(8) hardened levels
layout_power = mkdir -p $(6)/logs && RESULTS=$(6) DESIGN_IN=$(2) SDC=$(3) SPEF=$(4) ACTIVITY=$(5) MACROS="$(7)" HARDENED="$(8)" \
    laypnr -threads $(THREADS) -exit scripts/power_crosscheck.tcl > $(6)/logs/power.log 2>&1 \
    || { tail -20 $(6)/logs/power.log; exit 1; }

# An RTL run with plusargs and a VCD of the whole design, unpacked arrays
# included, for the registers' load counts
# $(1) VCD, $(2) file list, $(3) plusargs
define register_vcd
	@mkdir -p $(dir $(1))
	poppy sim -f $(2) -v $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v --top fal_tb --seed 1 \
	    --threads $(THREADS) -nospecify -DFUNCTIONAL -vcd $(1) +vcd_arrays +period_ns=$(CORE_PERIOD_NS) $(3) \
	    > $(dir $(1))/rtl.log 2>&1 || { tail -20 $(dir $(1))/rtl.log; exit 1; }
	@grep -q "^BENCH PASS" $(dir $(1))/rtl.log || { echo "$(1): the run did not pass"; exit 1; }
endef

# One run of the locked bench on the RTL, for the gate mutants. The folder
# holds the file list, the run's plusargs and its seed, and the run leaves
# its log and exit code there (124 for a time-out), which the mutant script
# judges.
# $(1) run folder
BENCH_TIMEOUT ?= 300
define bench_run
	cd $(1) && { timeout $(BENCH_TIMEOUT) poppy sim -f files.f -f plusargs.f \
	    -v $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v --top fal_tb --seed $$(cat seed) \
	    --threads 1 --build-threads 1 -nospecify -DFUNCTIONAL > sim.log 2>&1; echo $$? > sim.rc; }
endef
