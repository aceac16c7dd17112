# ----------------------------------------------------------------------
# power_sim.mk   Virus activity dump and instance power command
# ----------------------------------------------------------------------
# Included by the Makefile after gate_sim.mk, whose simulator and kit
# models it uses.

# ----------------------------------------------------------------------
# Activity dump
# ----------------------------------------------------------------------
# The netlist runs as in the gate-level checks, and the simulator dumps
# every signal of the run to a VCD file. The dump is written by the
# command line, so the testbench writes no file.
# Arguments: file list, top module, plusargs, VCD file.
power_sim_run = $(GATE_SIM_CMD) -f $(1) --top $(2) $(3) -vcd $(4)

# ----------------------------------------------------------------------
# Instance power
# ----------------------------------------------------------------------
# OpenROAD gives the power of every instance from the dump, as sign-off's
# power check does. laypnr's own power engine gave 8.8 mW less internal
# power than sign-off's on the same activity and parasitics (Pipewort-RLB
# tools, section 3), so laypnr only solves the grid.
POWER_CMD        = $(VIEWER) -no_splash -threads $(THREADS) -exit
