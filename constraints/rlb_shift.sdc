# ----------------------------------------------------------------------
# rlb_shift.sdc   Scan shift mode of rlb
# ----------------------------------------------------------------------

# ----------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------
create_clock -name clk  -period 50.0 [get_ports clk]
create_clock -name pclk -period 50.0 [get_ports pclk]

# ----------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------
# Shift: every flop loads its scan input, every clock gate is held open
# and the reset synchronizers are bypassed.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

source constraints/rlb_common.sdc

# ----------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------
# Every port is held to 10 ns against the clock of its chain or interface
source /opt/signoff/sdc.tcl
set clk_outside  [at_mean_arrival clk]
set pclk_outside [at_mean_arrival pclk]

# clk: core ports, AXI4 and chains 0 to 6
set clk_inputs  [concat \
  [get_ports core_*  -filter "direction == input"] \
  [get_ports m_axi_* -filter "direction == input"] \
  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]]
set clk_outputs [concat \
  [get_ports core_*  -filter "direction == output"] \
  [get_ports m_axi_* -filter "direction == output"] \
  [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]]
set_input_delay  {*}$clk_outside -max 10.0 $clk_inputs
set_input_delay  {*}$clk_outside -min 0.0  $clk_inputs
set_output_delay {*}$clk_outside -max 10.0 $clk_outputs
set_output_delay {*}$clk_outside -min 0.0  $clk_outputs

# pclk: APB and chain 7
set pclk_inputs  [concat [get_ports apb_* -filter "direction == input"]  [get_ports {scan_in[7]}]]
set pclk_outputs [concat [get_ports apb_* -filter "direction == output"] [get_ports {scan_out[7]}]]
set_input_delay  {*}$pclk_outside -max 10.0 $pclk_inputs
set_input_delay  {*}$pclk_outside -min 0.0  $pclk_inputs
set_output_delay {*}$pclk_outside -max 10.0 $pclk_outputs
set_output_delay {*}$pclk_outside -min 0.0  $pclk_outputs
