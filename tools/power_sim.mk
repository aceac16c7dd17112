# ----------------------------------------------------------------------
# power_sim.mk   Simulator run that dumps the virus activity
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
