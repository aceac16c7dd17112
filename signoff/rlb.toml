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
synth = "build/rlb/1_synth/rlb.v"
def   = "build/rlb/13_finish/rlb.def"
gds   = "build/rlb/13_finish/rlb.gds"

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

# ----------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------
# The scan ports stand in the RTL with scan_out tied low, and the chains
# are stitched after global placement.
[[timing.port]]
name      = "scan_*"
modes     = ["func", "mbist"]
input_ns  = [0.0, 3.3]
output_ns = [0.0, 3.7]
driver    = "sg13g2_buf_2"
load_ff   = 20

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched by location after global placement"
