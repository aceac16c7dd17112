# ----------------------------------------------------------------------
# settings.tcl   Layout settings of rlb, by flow stage
# ----------------------------------------------------------------------
# Sizes are in microns.

# ----------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------
set design_name        rlb
set log_master         RM_IHPSG13_1P_512x64_c2_bm_bist
set index_master       RM_IHPSG13_2P_512x32_c2_bm_bist
set clock_gate_master  sg13g2_slgcp_1
set reset_ports        {rst_n presetn}
set scan_enable_port   scan_en

# ----------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------
# The core is inset by 20 sites and 2 rows, so that its corner lies on
# the cells' own grid and the tracks below line up with it.
set die_area           {0 0 2600 2000}
set core_area          {9.6 7.56 2590.08 1992.06}
set site_name          CoreSite
set track_layers       {Metal1 Metal2 Metal3 Metal4 Metal5}
set track_pitch_x      0.48
set track_pitch_y      0.42

# Cells and macros over the core less the keep-out: 53% at the first
# floorplan, and up to 10 points more once scan, buffers and repairs
# are placed
set utilization_range  {0.48 0.63}

# Process monitor keep-out, south of the die centre
set keepout_area       {980 188 1620 1000}
set keepout_layers     {Metal1 Metal2 Metal3 Metal4 Metal5}

# Signals are routed on Metal2 to Metal5, and Metal1 is left to the rails
# and the cells' pins. Room is kept where pins are reached: on Metal2, over
# the cells' Metal1 pins and at the macros' Metal2 pins, and a little on
# Metal3. Metal4 and Metal5 hold no signal pins, and the supply shapes on
# them are blockages already, so global routing gets all their tracks.
set signal_layers      Metal2-Metal5
set layer_adjustments  {Metal2 0.25 Metal3 0.10 Metal4 0 Metal5 0}

# ----------------------------------------------------------------------
# Macro placement
# ----------------------------------------------------------------------
# Lower left corners, in the name order of the instances of each master.
# Log: the two macros of bank 0, then those of bank 1, and so on; each
# bank's two macros face each other across its 110 um channel.
set log_places {
  {10   10   MX}  {10   311  R0}
  {10   542  MX}  {10   843  R0}
  {1805 10   MX}  {1805 311  R0}
  {1805 542  MX}  {1805 843  R0}
}
# Index: ways 0 and 1 face ways 2 and 3 across a 100 um channel. The row
# stands 250 um higher than first planned, which leaves a strip of about
# 300 um over the log columns and 340 um over the keep-out for the main
# logic and the nets that join the log to the north. Lower rows overflow
# there.
set index_places {
  {580  1340 MX}  {1335 1340 MX}
  {580  1660 R0}  {1335 1660 R0}
}
set macro_halo         10

# ----------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------
# Each group runs along its edge from the first coordinate to the
# second, in the order of the port tables, buses from bit 0 up. The west
# and east pins stay north of the macro columns; clocks and resets sit
# in the middle of the north edge.
set pin_layer_hor      Metal3
set pin_layer_ver      Metal2
set pin_groups {
  left   1990 1050 {
    core_lead_valid core_lead_ready core_lead_addr core_lead_data core_lead_strb
    core_chk_valid core_chk_ready core_chk_addr core_chk_data core_chk_strb
    core_lkup_valid core_lkup_ready core_lkup_addr core_lkup_rsp_valid
    core_lkup_rsp_data core_lkup_rsp_mask core_lkup_rsp_err
    core_commit core_rollback core_cut
  }
  right  1990 1050 {
    m_axi_awvalid m_axi_awready m_axi_awaddr m_axi_awlen m_axi_awsize m_axi_awburst
    m_axi_wvalid m_axi_wready m_axi_wdata m_axi_wstrb m_axi_wlast
    m_axi_bvalid m_axi_bready m_axi_bresp
  }
  top    700  1260 {
    apb_psel apb_penable apb_pwrite apb_paddr apb_pwdata apb_prdata
    apb_pready apb_pslverr
  }
  top    1276 1324 {
    clk rst_n pclk presetn
  }
  top    1340 1700 {
    test_mode scan_en scan_in scan_out
  }
}

# ----------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------
# Sized for 160 mW at 1.2 V (133 mA a net) with 19 mV of total drop,
# split as 6 mV in TopMetal1, 5 mV in Metal5, 6 mV in vias and rails and
# 2 mV into the macros.
#
# Each net enters at five taps, so a tap feeds about 867 um x 1000 um
# with 27 mA. TopMetal1 (0.021 ohm/sq) runs north-south, 7 um wide every
# 21.665 um for each net: 0.065 ohm/sq along the straps, at 65% density
# (70% allowed). The pitch is a twentieth of the 433.3 um between taps,
# so each tap lands on a strap. Metal5 (0.103 ohm/sq) runs east-west,
# 3 um wide every 22.68 um (six rows) for each net, on top of a rail of
# its net: 0.78 ohm/sq across, 0.58 with the Metal1 rails. Drawn evenly along the straps the current drops
# 27 mA x 0.065 x (1000/867) / 2 = 1.0 mV, and its spreading from the
# 7 um tap over 1000 um in this sheet adds
# 27 mA x sqrt(0.58 x 0.065) / pi x ln(1000/7) = 8.3 mV, which is 9.3 mV
# for the two layers against 11 mV. The die corners, farthest from the
# taps, are the worst.
#
# Metal1 rails (0.44 um, 0.31 ohm/um) carry 0.15 uA/um at 70 mW of cell
# power over 2.9 mm2; fed every 21.665 um they drop under 0.01 mV. Each
# stack from a rail up to TopMetal1 is two cuts wide (10 ohm a level) and
# carries about 3 uA. A stack as wide as the strap would take every
# Metal2 to Metal4 track under TopMetal1, 65% of the vertical tracks, and
# the corridors beside the keep-out need them.
# A macro takes 6.3 mA through Via4 arrays at some 400 crossings of the
# Metal5 straps with its Metal4 pins for each net, well under 2 mV.
set rail_width         0.44
set metal5_width       3.0
set metal5_pitch       22.68
set metal5_offset      3.78
set top_width          7.0
set top_pitch          21.665
set rail_via_columns   2

# Supply taps on TopMetal1, on the north and south edges
set supply_taps {
  VDD top    {433.3 1300 2166.7}
  VDD bottom {866.7 1733.3}
  VSS top    {866.7 1733.3}
  VSS bottom {433.3 1300 2166.7}
}
set tap_pin_height     6.0

# ----------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------
# Scan twins of the flops that synthesis may use
set scan_twins {
  sg13g2_dfrbp_1   sg13g2_sdfrbp_1
  sg13g2_dfrbpq_1  sg13g2_sdfrbpq_1
}
set scan_flop_pattern  sg13g2_sdfrbp*
set clk_chains         7
set pclk_chain         7

# ----------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------
# Plain flops, latches, clock gates and fill stay out of every repair.
# The latch patterns leave the delay cells (sg13g2_dlygate4sd*) to hold
# repair, which otherwise builds each delay from chains of small buffers.
set dont_use_cells {
  sg13g2_dfrbp_*
  sg13g2_dfrbpq_*
  sg13g2_sdfbbp_1
  sg13g2_dlh*
  sg13g2_dll*
  sg13g2_lgcp_1
  sg13g2_slgcp_1
  sg13g2_sighold
  sg13g2_ebufn_*
  sg13g2_einvn_*
  sg13g2_antennanp
  sg13g2_decap_*
  sg13g2_fill_*
}
set place_density      0.60

# The tops of the corridors beside the keep-out carry every net between
# the log columns and the north. Their own cells are held to a quarter of
# the area, so that the queue and copy logic goes to the strip above.
set corridor_tops      {{805 700 980 1045} {1620 700 1795 1045}}
set corridor_density   25
set place_routability  1
set place_seed         1
set max_fanout         8
set setup_margin       0.05

# ----------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------
# The macros' clock pins lead the flops that capture their read data by
# macro_clock_lead, taken from the read path's margin. Hold is repaired at
# both corners with macro_hold_margin at the macros' inputs, whose hold
# needs it, and with hold_margin at the flops.
#
# The root of clk stands on the die's axis below the clk pin, in the
# middle of the strip between the keep-out and the index row (y 1000 to
# 1330). Half the clock sinks lie north of y 1250, and the farthest, in
# the lower banks' channels and at the north edge, are 900 and 800 um
# away from it.
set clock_root_cell    sg13g2_buf_16
set clock_root_place   {1300 1165}
set clock_leaf_fanout  8
set clock_max_skew     0.10
set macro_clock_lead   0.15
set hold_margin        0.03
set macro_hold_margin  0.10

# ----------------------------------------------------------------------
# Global routing
# ----------------------------------------------------------------------
# Detailed routing starts only from global routes that overflow by at
# most route_overflow tracks and meet setup within route_least_slack after
# repair. The overflow allowed is room kept for pin access on Metal2 and
# Metal3 and taken by wires, in the 10 um between the die edge and the
# log columns, where no pin lies, and at the mouths of the channels of
# banks 1 and 3. The router has cleared it there in under a minute.
set antenna_cell       sg13g2_antennanp
set antenna_margin     30
set route_overflow     200
set route_least_slack  -0.2

# ----------------------------------------------------------------------
# Detailed routing
# ----------------------------------------------------------------------
# Rounds of antenna repair and rerouting after the first route
set route_rounds       3

# ----------------------------------------------------------------------
# Finish
# ----------------------------------------------------------------------
# Fillers only: decap cells break rule M1.b beside the rails
set filler_cells       {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# Pictures of the placed and routed design, in pixels across
set picture_width      800
