# ----------------------------------------------------------------------
# rlb.toml   Sign-off configuration of the rlb block
# ----------------------------------------------------------------------
include = "signoff/rlb.limits.toml"
design  = "design.json"
patience = 3

# ----------------------------------------------------------------------
# Built files
# ----------------------------------------------------------------------
[files]
synth = "build/rlb/synth/rlb.v"
def   = "build/rlb/final/rlb.def"
gds   = "build/rlb/final/rlb.gds"

# ----------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

# ----------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/rlb_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/rlb_shift.sdc"]

[[mode]]
name = "mbist"
sdc  = ["constraints/rlb_mbist.sdc"]

# ----------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------
[power]
workload = "test=workload"
mode     = "func"
