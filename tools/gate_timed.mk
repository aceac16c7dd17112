# ----------------------------------------------------------------------
# gate_timed.mk   Simulator command lines of the timed netlist runs
# ----------------------------------------------------------------------
# Included by the Makefile after gate_sim.mk and sim.mk, whose simulator,
# kit models and RTL command it uses.

# ----------------------------------------------------------------------
# Timed netlist
# ----------------------------------------------------------------------
# Specify paths and timing checks stay on, and a violation makes its
# register unknown (-tchk_xgen). Negative limits of the Liberty act
# (-neg_tchk), the wires from the output buffers to the ports take their
# delays (-sdf_port_wires), and the two macros, whose models under
# FUNCTIONAL have no specify block, are timed at their pins (-sdf_macro),
# where their checks only report. The simulator runs one process a run,
# so the runs go side by side, GATE_TIMED_JOBS at a time, on one thread
# each.
gate_timed_empty    :=
gate_timed_comma    := ,
GATE_TIMED_MACROS   := $(MACRO_NAMES)
GATE_TIMED_JOBS     ?= $(THREADS)
GATE_TIMED_SIM_CMD   = $(GATE_SIM) sim +define+FUNCTIONAL --timescale 1ns/1ps --seed 1 --threads 1 --build-threads 1 \
                       --stop-after-errors 20 -neg_tchk -tchk_xgen -sdf_port_wires \
                       -sdf_macro $(subst $(gate_timed_empty) ,$(gate_timed_comma),$(GATE_TIMED_MACROS))

# Annotation of one run. The runner fills in the corner's values ({mtm}),
# the netlist's scope, the SDF file and the file of violations.
GATE_TIMED_ANNOTATE := -sdf {mtm}:{scope}={sdf} -tchk_report {report}
GATE_TIMED_MTM_slow := max
GATE_TIMED_MTM_fast := min

# The simulator's annotation and timing-check summaries, and its file of
# violations, are restated for the runner by this script.
GATE_TIMED_LOG      := tools/gate_timed_log.awk

# ----------------------------------------------------------------------
# RTL reference
# ----------------------------------------------------------------------
# The RTL's assertions are left out (--no-assert). The gate-level benches
# drive their inputs unknown before reset, which trips them, and the
# RTL's own runs check them.
GATE_TIMED_RTL_CMD   = $(SIM) sim --threads 1 --timescale 1ns/1ps --seed 1 --no-assert

# Seconds a run may take before it counts as failed
GATE_TIMED_TIMEOUT  ?= 2400

export GATE_TIMED_SIM_CMD GATE_TIMED_ANNOTATE GATE_TIMED_MTM_slow GATE_TIMED_MTM_fast GATE_TIMED_LOG
export GATE_TIMED_RTL_CMD GATE_TIMED_TIMEOUT GATE_TIMED_MACROS
