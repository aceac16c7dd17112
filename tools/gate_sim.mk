# ----------------------------------------------------------------------
# gate_sim.mk   Simulator and models of the gate-level checks
# ----------------------------------------------------------------------
# Included by the Makefile after tools.mk, whose KIT_LIBS and THREADS
# it uses.

# ----------------------------------------------------------------------
# Kit models
# ----------------------------------------------------------------------
# The cells' primitives come first, then the cells. The macros need the
# wrapper of each macro and the behavioural core under FUNCTIONAL.
CELL_MODEL_DIR  := $(KIT_LIBS)/sg13g2_stdcell/verilog
SRAM_MODEL_DIR  := $(KIT_LIBS)/sg13g2_sram/verilog
CELL_MODELS     := $(CELL_MODEL_DIR)/sg13g2_udp.v $(CELL_MODEL_DIR)/sg13g2_stdcell.v
MACRO_MODELS    := $(SRAM_MODEL_DIR)/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
                   $(SRAM_MODEL_DIR)/RM_IHPSG13_2P_512x32_c2_bm_bist.v \
                   $(SRAM_MODEL_DIR)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
                   $(SRAM_MODEL_DIR)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v

# ----------------------------------------------------------------------
# Simulator
# ----------------------------------------------------------------------
# Four states from X with zero delay. The cells' specify blocks are off,
# so their delayed_* nets follow the pins and no timing check fires. The
# netlist has no time unit of its own.
GATE_SIM        := poppy
GATE_SIM_CMD     = $(GATE_SIM) sim -nospecify +define+FUNCTIONAL --timescale 1ns/1ps \
                   --threads $(THREADS) --build-threads $(THREADS) --stop-after-errors 20

# Seconds a run may take before it counts as failed
GATE_TIMEOUT    ?= 900

export CELL_MODELS MACRO_MODELS GATE_SIM_CMD GATE_TIMEOUT
