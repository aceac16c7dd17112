# ----------------------------------------------------------------------
# tools.mk   Tools, kit files and command lines of the flow
# ----------------------------------------------------------------------

# ----------------------------------------------------------------------
# Kit
# ----------------------------------------------------------------------
# The flow's platform views of the kit, which sign-off reads too; a macro
# that the platform lacks comes from the kit itself.
PLATFORM_DIR    := $(FLOW_HOME)/platforms/ihp-sg13g2
KIT_LIBS        := $(PDK_ROOT)/ihp-sg13g2/libs.ref
TECH_LEF        := $(PLATFORM_DIR)/lef/sg13g2_tech.lef
SC_LEF          := $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
SLOW_LIB_CELLS  := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
MACRO_NAMES     := RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist
platform_view    = $(firstword $(wildcard $(PLATFORM_DIR)/$(1)/$(2)) $(KIT_LIBS)/sg13g2_sram/$(1)/$(2))
MACRO_LEFS      := $(foreach macro,$(MACRO_NAMES),$(call platform_view,lef,$(macro).lef))
SLOW_LIB_MACROS := $(foreach macro,$(MACRO_NAMES),$(call platform_view,lib,$(macro)_slow_1p08V_125C.lib))
SLOW_LIB_FILES  := $(SLOW_LIB_CELLS) $(SLOW_LIB_MACROS)
PLATFORM_RC     := $(PLATFORM_DIR)/setRC.tcl
SIGNOFF_SDC_DIR := /opt/signoff

# ----------------------------------------------------------------------
# Threads
# ----------------------------------------------------------------------
# Every run takes THREADS threads, pinned to as many CPUs at the top of
# the machine. A layout is repeatable at its thread count, whichever CPUs
# run it.
THREADS         ?= 4
cpus_for         = $(shell n=$$(nproc); t=$(1); echo $$(( n > t ? n - t : 0 ))-$$(( n - 1 )))
CPUS            ?= $(call cpus_for,$(THREADS))
PIN              = taskset -c $(CPUS)
pin_for          = taskset -c $(call cpus_for,$(1))

# ----------------------------------------------------------------------
# Tools
# ----------------------------------------------------------------------
SYNTH           := gatesyn
LAYOUT          := laypnr
EQUIV           := eqcheck
VIEWER          := openroad

# Warnings that the flow checks may pass: the layout tool warns of an
# input delay with no clock, which the resets have on purpose.
SDC_ALLOWED_MESSAGES := STA-9736

export TECH_LEF SC_LEF MACRO_LEFS SLOW_LIB_CELLS SLOW_LIB_MACROS SLOW_LIB_FILES
export PLATFORM_RC SIGNOFF_SDC_DIR THREADS SDC_ALLOWED_MESSAGES

# Command lines, which the Makefile runs behind $(PIN). Synthesis runs
# tools/synth.tcl with its inputs in the environment; a Tcl error in a
# layout script ends its run with an error.
SYNTH_CMD        = $(SYNTH) tools/synth.tcl
LAYOUT_CMD       = $(LAYOUT) -no_splash -threads $(THREADS) -exit

# The layout tool's own options of clock_tree_synthesis, as Tcl words with
# %s for the skew bound of the settings: without a bound its tree spends
# skew on timing, and latencies set on clock pins are built as skew.
CTS_TOOL_OPTIONS = -max_skew %s -latency_as_skew
export CTS_TOOL_OPTIONS

# Pictures come from the open viewer, which the layout tool lacks
VIEWER_CMD       = env QT_QPA_PLATFORM=offscreen $(VIEWER) -no_splash -threads $(THREADS) -exit

# Lines of the layout tool's log that name the pins its router cannot
# reach, as spare-access reports them
ACCESS_LINES     = grep -E "No access point|pins have none"

# Equivalence of the flow's last netlist with the RTL
EQUIV_CMD        = tools/equivalence.sh
