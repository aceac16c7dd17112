# ----------------------------------------------------------------------
# rlb_mbist.sdc   Memory BIST mode of rlb
# ----------------------------------------------------------------------

# ----------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------
create_clock -name clk  -period 8.333 [get_ports clk]
create_clock -name pclk -period 25.0  [get_ports pclk]

# ----------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------
# Test inputs inactive: reset synchronizers in use, clock gates follow
# their enables and every flop loads its functional input.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# BIST running: the enable that selects the BIST port of every macro is
# held active at its driver, so that the logic behind it times as the
# BIST drives the macros. The macros' own BIST_EN pins have no timing
# arcs, so the case value is set where the enable leaves the logic.
set bist_enable_drivers {}
set driver_names        {}
foreach enable [get_pins -hierarchical */*_BIST_EN] {
  set driver [get_pins -of_objects [get_nets -of_objects $enable] -filter "direction == output"]
  if {[get_full_name $driver] ni $driver_names} {
    lappend driver_names        [get_full_name $driver]
    lappend bist_enable_drivers $driver
  }
}
set_case_analysis 1 $bist_enable_drivers

source constraints/rlb_common.sdc

# ----------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------
source /opt/signoff/sdc.tcl
set clk_outside  [at_mean_arrival clk]
set pclk_outside [at_mean_arrival pclk]

# West, core ports
set core_inputs  [get_ports core_* -filter "direction == input"]
set core_outputs [get_ports core_* -filter "direction == output"]
set_input_delay  {*}$clk_outside -max 3.3 $core_inputs
set_input_delay  {*}$clk_outside -min 0.0 $core_inputs
set_output_delay {*}$clk_outside -max 3.7 $core_outputs
set_output_delay {*}$clk_outside -min 0.0 $core_outputs

# East, AXI4 write master
set axi_inputs  [get_ports m_axi_* -filter "direction == input"]
set axi_outputs [get_ports m_axi_* -filter "direction == output"]
set_input_delay  {*}$clk_outside -max 4.2 $axi_inputs
set_input_delay  {*}$clk_outside -min 0.0 $axi_inputs
set_output_delay {*}$clk_outside -max 4.2 $axi_outputs
set_output_delay {*}$clk_outside -min 0.0 $axi_outputs

# North, APB slave
set apb_inputs  [get_ports apb_* -filter "direction == input"]
set apb_outputs [get_ports apb_* -filter "direction == output"]
set_input_delay  {*}$pclk_outside -max 10.0 $apb_inputs
set_input_delay  {*}$pclk_outside -min 0.0  $apb_inputs
set_output_delay {*}$pclk_outside -max 10.0 $apb_outputs
set_output_delay {*}$pclk_outside -min 0.0  $apb_outputs

# North, scan chains
# The chains carry no data here. They keep the west budget of their
# clock so that every input and output stays constrained.
set scan_clk_ports  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set scan_clk_outs   [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay  {*}$clk_outside  -max 3.3  $scan_clk_ports
set_input_delay  {*}$clk_outside  -min 0.0  $scan_clk_ports
set_output_delay {*}$clk_outside  -max 3.7  $scan_clk_outs
set_output_delay {*}$clk_outside  -min 0.0  $scan_clk_outs
set_input_delay  {*}$pclk_outside -max 10.0 [get_ports {scan_in[7]}]
set_input_delay  {*}$pclk_outside -min 0.0  [get_ports {scan_in[7]}]
set_output_delay {*}$pclk_outside -max 10.0 [get_ports {scan_out[7]}]
set_output_delay {*}$pclk_outside -min 0.0  [get_ports {scan_out[7]}]
