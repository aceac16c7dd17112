# ----------------------------------------------------------------------
# sim.mk   Simulator of the testbench and unit testbenches
# ----------------------------------------------------------------------
# Included by the Makefile after tools.mk, whose THREADS it uses.

# ----------------------------------------------------------------------
# Simulator
# ----------------------------------------------------------------------
# Four states, compiled and run in one call. The run's plusargs follow
# the file list. A run exits 1 on $error or a failed assertion.
SIM             := poppy
SIM_CMD          = $(SIM) sim --threads $(THREADS) --timescale 1ns/1ps --seed 1

# ----------------------------------------------------------------------
# Kit models for RTL simulation
# ----------------------------------------------------------------------
SIM_SRAM_DIR    := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
SIM_MACROS      := +define+FUNCTIONAL \
                   $(SIM_SRAM_DIR)/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
                   $(SIM_SRAM_DIR)/RM_IHPSG13_2P_512x32_c2_bm_bist.v \
                   $(SIM_SRAM_DIR)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
                   $(SIM_SRAM_DIR)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
