# Command lines of synthesis, layout and the equivalence check, for the
# Makefile, which calls these recipes and names none of the tools itself.

THREADS ?= 4
PDK_ROOT ?= /opt/pdk
FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT FLOW_HOME

# synthesis of a level
# $(1) level, $(2) constraints, $(3) sources, $(4) SRAM masters,
# $(5) hardened levels, $(6) reset inputs
define synthesize
	@mkdir -p build/$(1)/logs
	gatesyn tools/synth.tcl level $(1) out build/$(1) sdc $(2) rtl "$(3)" macros "$(4)" \
	    hardened "$(5)" resets "$(6)" threads $(THREADS) > build/$(1)/logs/synth.log 2>&1 \
	    || { tail -30 build/$(1)/logs/synth.log; exit 1; }
	@cat build/$(1)/synth_counts.txt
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
