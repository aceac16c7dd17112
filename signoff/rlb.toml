# ----------------------------------------------------------------------
# rlb.toml   Sign-off configuration of the rlb block
# ----------------------------------------------------------------------
include = "signoff/rlb.limits.toml"
design  = "design.json"
patience = 3

# ----------------------------------------------------------------------
# Built files
# ----------------------------------------------------------------------
# The layout is the released one, the metal change of release 3.3. The
# netlist is synthesised from the current RTL, which the change must
# equal. The timing ECO of the full flow takes sign-off's parasitics of
# its routed stage, with -D layout=13_detail_route.
[vars]
layout = "17_metal_change"

[files]
synth = "build/rlb/1_synth/rlb.v"
def   = "build/rlb/$layout/rlb.def"
gds   = "build/rlb/17_metal_change/rlb.gds"

# ----------------------------------------------------------------------
# Metal change
# ----------------------------------------------------------------------
# The base is release 3.1, built again from its commit by make
# release-3.1. Every wire and via of the signal layers up to Metal5 stays
# as it was, but those of the nets that the change rewired, which the
# metal stage lists as the nets it rerouted: the bits of INTERVAL and the
# compare's nets that moved to the muxes, the placement and open nets
# that set the flag, the watchdog enable and its reset nets, the scan
# hops that the spare flops joined and the scan_en nets of their enables,
# the tie-low nets that held the taken inputs, the revision net of bit 1,
# and the new nets.
[frozen]
start  = "build/release_3_1/src/build/rlb/16_eco_metal/rlb.def"
keep   = ["base_layers", "pins", "pin_order", "outline"]
layers = ["Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4", "Via4", "Metal5"]
except = ["_16266_", "_16343_", "_16348_", "_24373_", "net12469", "net15160", "net15162", "net15164",
          "net15773", "net15825", "net15902", "net16004", "net16236", "net16484", "net16817",
          "net17688", "net1952", "net1962", "net2112", "net2290", "net2319", "net2445", "net2459",
          "net2666", "net2849", "net2886", "net3059", "net3088", "net3190", "net3362", "net3959",
          "net4533", "net7188", "net7192", "net7193", "net7196", "net7198", "reset_tree_rst_n_b111_x",
          "reset_tree_rst_n_b54_x", "spare_g27_tie0", "spare_g28_tie0", "spare_g28_tie1",
          "spare_g29_tie0", "spare_g30_tie0", "spare_g34_tie0", "spare_g35_tie0", "spare_g35_tie1",
          "spare_g36_tie0", "spare_g36_tie1", "spare_g37_tie0", "spare_g38_tie1", "spare_g39_tie0",
          "spare_g39_tie1", "spare_g40_tie1", "spare_g43_tie0", "spare_g44_tie0", "spare_g44_tie1",
          "spare_g45_tie0", "spare_g45_tie1", "spare_g46_tie0", "spare_g46_tie1", "spare_g47_tie0",
          "spare_g47_tie1", "spare_g47_tie2", "spare_g48_tie0", "spare_g48_tie1", "spare_g49_tie0",
          "spare_g49_tie1", "spare_g50_tie0", "spare_g50_tie1", "spare_g51_tie0",
          "u_index.g_check[3].u_compare.mismatch", "u_index.g_history[3].word_q[24]",
          "u_index.g_queue[0].set_q[2][7]", "u_index.g_write[2].word_q[27]", "u_interval.bist_report",
          "u_interval.count[19]", "u_interval.count[7]", "u_interval.inflight[6]",
          "u_interval.watch_on", "u_lead_port.out_data[3]", "u_log.g_queue[2].queue_q[44]",
          "u_log.u_merge_buffer.g_entry[3].data_q[45]", "u_log.waiting[1][19]",
          "u_regs.interval_length[0]", "u_regs.interval_length[13]", "u_regs.interval_length[1]",
          "u_regs.interval_length[2]", "u_regs.interval_length[4]", "u_regs.interval_length[6]",
          "u_staging.g_entry[14].data_q[53]", "u_staging.g_entry[15].addr_q[24]", "change_*"]
reason = "nets rewired by the metal change of release 3.3 (flow/metal_change.tcl), 158 in all"

# ----------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------
# The views committed under handoff/ equal those that make handoff builds
# from the finished layout.
[[rebuilt]]
committed = "handoff/rlb.lef"
built     = "build/rlb/handoff/rlb.lef"

[[rebuilt]]
committed = "handoff/rlb_*.lib"
built     = "build/rlb/handoff/lib/rlb_*.lib"

[[rebuilt]]
committed = "handoff/rlb_scan_chains.txt"
built     = "build/rlb/handoff/rlb_scan_chains.txt"

[[rebuilt]]
committed = "handoff/rlb_pin_order.txt"
built     = "build/rlb/handoff/rlb_pin_order.txt"

[[rebuilt]]
committed = "handoff/rlb_spares.txt"
built     = "build/rlb/handoff/rlb_spares.txt"

[[rebuilt]]
committed = "handoff/rlb_mask_changes.txt"
built     = "build/rlb/handoff/rlb_mask_changes.txt"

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
# The activity is that of the bench's run named after its workload test,
# which sign-off takes without a key; a key here would have to repeat
# the run's expected ID.
[power]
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

# ----------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------
[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_reset_sync.stage1", "u_reset_sync.stage2"]
modes  = ["func", "mbist"]
reason = "clk-domain reset, asserted asynchronously and released through its synchronizer"

[[crossing]]
scheme = "reset"
from   = ["presetn"]
to     = ["u_apb.u_reset_sync.stage1", "u_apb.u_reset_sync.stage2"]
modes  = ["func", "mbist"]
reason = "pclk-domain reset, asserted asynchronously and released through its synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["u_apb.req", "u_regs.ack"]
reason = "request and acknowledge levels of the four-phase register handshake"

[[crossing]]
scheme = "qualified"
from   = ["u_apb.req_write", "u_apb.req_index", "u_apb.req_wdata"]
reason = "held while the request is high and captured under the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_regs.read_held"]
reason = "held while the acknowledge is high and captured under the synchronized acknowledge"

# ----------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------
[[allow]]
what   = "constant_output"
names  = ["m_axi_awlen", "m_axi_awsize", "m_axi_awburst", "m_axi_wlast"]
reason = "every write is a single incrementing beat of eight bytes"

[[allow]]
what   = "constant_output"
names  = ["apb_prdata[29]", "apb_prdata[31]"]
reason = "bits that read zero in every register, ID included"

[[allow]]
what   = "unread_input"
names  = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "registers are word aligned"

[[allow]]
what   = "unread_input"
names  = ["apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]",
          "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]",
          "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "no writable register field lies above bit 16"

[[allow]]
what   = "unread_input"
names  = ["core_lead_addr[0]", "core_lead_addr[1]", "core_lead_addr[2]",
          "core_chk_addr[0]", "core_chk_addr[1]", "core_chk_addr[2]"]
reason = "stores address doublewords and the strobe carries the byte lanes"

[[allow]]
what   = "unread_input"
names  = ["m_axi_bresp[0]"]
reason = "OKAY and EXOKAY both pass, so only bit 1 tells an error"

# ----------------------------------------------------------------------
# Registers
# ----------------------------------------------------------------------
# Nothing is retimed or recoded. Synthesis keeps every register with its
# state code and names the bits of unpacked arrays as the rtl check reads
# them, so all 8,096 registers pair by name and no [[retimed]] entry is
# needed.
