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
# Every place below follows from the die size and the macros' own LEF
# sizes, so another outline is one edit of die_width and die_height.
# The die is 1.3:1 and sized for 53% of the core less the keep-out with
# the scan-inserted netlist at RTL freeze. Its height is a whole number of
# rows. Its width is a multiple of 14.4 um, which lies on the site width,
# makes a 120th of it, the TopMetal1 pitch, a multiple of the
# manufacturing grid, and puts its centre on the global router's gcell
# grid of 7.2 um (15 Metal2 tracks).
set die_width          2664.0
set die_height         2044.98
set die_area           [list 0 0 $die_width $die_height]
set site_name          CoreSite
set site_width         0.48
set row_height         3.78
set track_layers       {Metal1 Metal2 Metal3 Metal4 Metal5}
set track_pitch_x      0.48
set track_pitch_y      0.42

# The core is inset by 20 sites and 2 rows, so that its corner lies on
# the cells' own grid and the tracks below line up with it.
set core_area [list [expr {20 * $site_width}] [expr {2 * $row_height}] \
  [expr {$die_width - 20 * $site_width}] [expr {$die_height - 2 * $row_height}]]

# Cells and macros over the core less the keep-out: 53% at the floorplan
# with the scan flops swapped in, and up to 10 points more once buffers,
# the clock tree and repairs are placed
set floorplan_utilization {0.525 0.535}
set utilization_range  {0.48 0.63}
set aspect_range       {1.25 1.35}

# Process monitor keep-out: a tenth of the die, centered east-west, with
# its north edge on the die's center line. It leaves a strip of
# keepout_south_strip um to the south edge, which only about 30 nets and
# the supply cross, so the rest of its area goes to height and the
# corridors beside it are as wide as the area allows.
# Its east, west and south edges lie on the gcell grid, so that no gcell
# beside them is cut by it.
set gcell_size         7.2
set keepout_share      0.10
set keepout_south_strip [expr {14 * $gcell_size}]
set keepout_height     [expr {$die_height / 2.0 - $keepout_south_strip}]
set keepout_half       [expr {$gcell_size * round($keepout_share * $die_width * $die_height / $keepout_height / 2.0 / $gcell_size)}]
set keepout_width      [expr {2 * $keepout_half}]
set keepout_area [list [expr {$die_width / 2.0 - $keepout_half}] $keepout_south_strip \
  [expr {$die_width / 2.0 + $keepout_half}] [expr {$die_height / 2.0}]]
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
# Log: a column of two banks on each side, about 10 um in from the die
# edge.
# Each bank's two macros face each other across its 130 um channel, and
# the banks stand 40 um apart. The lower macro of each pair is MX.
set log_size           {784.48 191.34}
set index_size         {685.49 219.77}
set die_inset          10
set bank_channel       130
set bank_gap           40

# The columns' edges on the corridors lie on the gcell grid, so that no
# gcell beside them is cut by a macro, which left the router a few
# tracks short there.

lassign $log_size log_width log_height
set log_rows {}
set y $die_inset
foreach gap [list $bank_channel $bank_gap $bank_channel 0] {
  lappend log_rows [expr {round($y)}]
  set y [expr {$y + $log_height + $gap}]
}
set log_west    [expr {$gcell_size * ceil(($die_inset + $log_width) / $gcell_size) - $log_width}]
set log_columns [list $log_west [expr {$die_width - $log_west - $log_width}]]
set log_places {}
foreach x $log_columns {
  foreach y $log_rows orientation {MX R0 MX R0} {
    lappend log_places [list $x $y $orientation]
  }
}
set log_top [expr {[lindex $log_rows end] + $log_height}]

# Index: ways 0 and 1 (MX, pins up) face ways 2 and 3 (R0) across a
# 100 um channel. The pair of columns is centered on the die, and the
# edges of the gap between them lie on the gcell grid. The row stands
# index_north_strip um below the north edge, which leaves the strip
# between the keep-out and the index row for the main logic and the nets
# that join the log to the north. Lower rows overflow there.
#
# The gap is the only north-south path across the middle of the row, and
# its busiest gcell row is where it opens into the channel at the upper
# ways' pin edge. Up to 240 wires on Metal2 and Metal4 crossed that row
# at five seeds, against some 24 tracks a gcell. A gap of 10 gcells
# (72 um) was full there and overflowed at one seed in five, so it is
# 14 gcells wide, which leaves about a quarter of its tracks free.
set index_channel      100
set index_gap_gcells   14
set index_gap          [expr {$index_gap_gcells * $gcell_size}]
set index_north_strip  120

lassign $index_size index_width index_height
set index_upper [expr {round($die_height - $index_north_strip - $index_height)}]
set index_lower [expr {round($index_upper - $index_channel - $index_height)}]
set index_west  [expr {$die_width / 2.0 - $index_gap / 2.0 - $index_width}]
set index_east  [expr {$die_width / 2.0 + $index_gap / 2.0}]
set index_places [list \
  [list $index_west $index_lower MX] [list $index_east $index_lower MX] \
  [list $index_west $index_upper R0] [list $index_east $index_upper R0]]
set macro_halo         10

# ----------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------
# Each group runs along its edge from the first coordinate to the
# second, in the order of the port tables, buses from bit 0 up. The west
# and east pins stay north of the macro columns; clocks and resets sit
# in the middle of the north edge, APB to the west of them and test to
# the east.
set pin_layer_hor      Metal3
set pin_layer_ver      Metal2
set side_pins_from     [expr {$die_height - 10}]
set side_pins_to       [expr {round($log_top + 16)}]
set die_middle         [expr {$die_width / 2.0}]
set pin_groups [list \
  left   $side_pins_from $side_pins_to {
    core_lead_valid core_lead_ready core_lead_addr core_lead_data core_lead_strb
    core_chk_valid core_chk_ready core_chk_addr core_chk_data core_chk_strb
    core_lkup_valid core_lkup_ready core_lkup_addr core_lkup_rsp_valid
    core_lkup_rsp_data core_lkup_rsp_mask core_lkup_rsp_err
    core_commit core_rollback core_cut
  } \
  right  $side_pins_from $side_pins_to {
    m_axi_awvalid m_axi_awready m_axi_awaddr m_axi_awlen m_axi_awsize m_axi_awburst
    m_axi_wvalid m_axi_wready m_axi_wdata m_axi_wstrb m_axi_wlast
    m_axi_bvalid m_axi_bready m_axi_bresp
  } \
  top    [expr {round($die_middle - 600)}] [expr {round($die_middle - 40)}] {
    apb_psel apb_penable apb_pwrite apb_paddr apb_pwdata apb_prdata
    apb_pready apb_pslverr
  } \
  top    [expr {round($die_middle - 24)}] [expr {round($die_middle + 24)}] {
    clk rst_n pclk presetn
  } \
  top    [expr {round($die_middle + 40)}] [expr {round($die_middle + 400)}] {
    test_mode scan_en scan_in scan_out
  } \
]

# ----------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------
# Sized for 160 mW at 1.2 V (133 mA a net) with 19 mV of total drop,
# split as 6 mV in TopMetal1, 5 mV in Metal5, 6 mV in vias and rails and
# 2 mV into the macros.
#
# Each net enters at five taps, so a tap feeds about 890 um x 1020 um
# with 27 mA. TopMetal1 (0.021 ohm/sq) runs north-south, 7 um wide every
# top_pitch for each net: 0.066 ohm/sq along the straps, at 63% density
# (70% allowed). The pitch is a tenth of the twelfth of the die width
# between tap places, so each tap lands on a strap. Metal5 (0.103
# ohm/sq) runs east-west, 3 um wide every 22.68 um (six rows) for each
# net, on top of a rail of its net: 0.78 ohm/sq across, 0.58 with the
# Metal1 rails. Drawn evenly along the straps the current drops
# 27 mA x 0.066 x (1020/890) / 2 = 1.0 mV, and its spreading from the
# 7 um tap over 1000 um in this sheet adds
# 27 mA x sqrt(0.58 x 0.066) / pi x ln(1000/7) = 8.4 mV, which is 9.4 mV
# for the two layers against 11 mV. The die corners, farthest from the
# taps, are the worst.
#
# Metal1 rails (0.44 um, 0.31 ohm/um) carry 0.15 uA/um at 70 mW of cell
# power over 3 mm2; fed every top_pitch they drop under 0.01 mV. Each
# stack from a rail up to TopMetal1 is two cuts wide (10 ohm a level) and
# carries about 3 uA. A stack as wide as the strap would take every
# Metal2 to Metal4 track under TopMetal1, 63% of the vertical tracks, and
# the corridors beside the keep-out need them.
# A macro takes 6.3 mA through Via4 arrays at some 400 crossings of the
# Metal5 straps with its Metal4 pins for each net, well under 2 mV.
set rail_width         0.44
set metal5_width       3.0
set metal5_pitch       22.68
set metal5_offset      3.78
set top_width          7.0
set top_pitch          [expr {$die_width / 120.0}]
set rail_via_columns   2

# Supply taps on TopMetal1. The chip's TopMetal2 grid runs east-west
# over the block, VDD and VSS straps of chip_strap_width alternating,
# chip_strap_pitch from one VDD strap to the next. The block is placed
# with the centre of a VSS strap chip_vss_offset above its south edge,
# which puts the first VSS and VDD straps over the south tap band and the
# last two under the north edge. Along x the taps stand at the odd
# twelfths of the die width on the north band, six of them, and at the
# sixths on the south band, four of them, each clear of the keep-out.
# Each net has three taps on the north band and two on the south.
set chip_strap_width   10.0
set chip_strap_pitch   50.0
set chip_vss_offset    20.0
set tap_pin_height     $chip_strap_width

set vss_south  $chip_vss_offset
set vdd_south  [expr {$chip_vss_offset + $chip_strap_pitch / 2.0}]
set north_room [expr {$die_height - $chip_strap_width}]
set vss_north  [expr {$vss_south + $chip_strap_pitch * floor(($north_room - $vss_south) / $chip_strap_pitch)}]
set vdd_north  [expr {$vdd_south + $chip_strap_pitch * floor(($north_room - $vdd_south) / $chip_strap_pitch)}]
set supply_taps {}
foreach twelfth {1 3 5 7 9 11} net {VDD VSS VDD VSS VDD VSS} {
  set y [expr {$net eq "VDD" ? $vdd_north : $vss_north}]
  lappend supply_taps [list $net [expr {0.005 * round($die_width * $twelfth / 12.0 / 0.005)}] $y]
}
foreach sixth {1 2 4 5} net {VSS VDD VSS VDD} {
  set y [expr {$net eq "VDD" ? $vdd_south : $vss_south}]
  lappend supply_taps [list $net [expr {0.005 * round($die_width * $sixth / 6.0 / 0.005)}] $y]
}

# Halo of the macro grid: left, bottom, right and top
set macro_grid_halo    [list $macro_halo [expr {$macro_halo - 2.0}] $macro_halo [expr {$macro_halo - 2.0}]]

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
# the log columns and the north. Their own cells are held to a tenth of
# the area, so that the queue and copy logic goes to the strip above and
# the corridors keep tracks for later straps and changes. The
# caps reach corridor_corner um over the keep-out's north corners, where
# those nets turn toward the die's middle.
lassign $keepout_area keepout_x1 keepout_y1 keepout_x2 keepout_y2
set corridor_bottom    [expr {$keepout_y2 - 300}]
set corridor_top       [expr {$log_top + $macro_halo}]
set corridor_corner    100
set corridor_tops [list \
  [list [expr {$die_inset + $log_width + $macro_halo}] $corridor_bottom \
    [expr {$keepout_x1 + $corridor_corner}] $corridor_top] \
  [list [expr {$keepout_x2 - $corridor_corner}] $corridor_bottom \
    [expr {[lindex $log_columns 1] - $macro_halo}] $corridor_top]]
set corridor_density   10

# The ends of the bank channels that open on the corridors carry every
# net out of the channel. Their cells are held to channel_mouth_density,
# so that logic of other units that reads the banks stays out of them.
set channel_mouth      300
set channel_mouth_density 25
set channel_mouths {}
foreach {lower upper} [list [lindex $log_rows 0] [lindex $log_rows 1] [lindex $log_rows 2] [lindex $log_rows 3]] {
  set y1 [expr {$lower + $log_height + $macro_halo}]
  set y2 [expr {$upper - $macro_halo}]
  set west_end [expr {$die_inset + $log_width}]
  set east_end [lindex $log_columns 1]
  lappend channel_mouths [list [expr {$west_end - $channel_mouth}] $y1 $west_end $y2]
  lappend channel_mouths [list $east_end $y1 [expr {$east_end + $channel_mouth}] $y2]
}
# The gap between the index columns carries every net between the index
# channel and the logic north and south of the row, and its own cells
# add Metal2 demand there. They are held to index_gap_density. At 40% the
# gap of 14 gcells still left two tracks over at one seed in five, where
# it opens into the channel.
set index_gap_density  35
set index_gap_area [list [expr {$index_west + $index_width + $macro_halo}] $index_lower \
  [expr {$index_east - $macro_halo}] [expr {$index_upper + $index_height}]]
set place_routability  1
set place_seed         1
set max_fanout         8
set setup_margin       0.05

# ----------------------------------------------------------------------
# Reset tree
# ----------------------------------------------------------------------
# Each reset port's tree starts at the test bypass of its synchronizer,
# the instances of specification section 9, in the order of reset_ports.
# The loads are cut by place into clusters of at most reset_tree_fanout,
# the library's fanout limit, with a buffer at the centroid of each:
# reset_tree_cells from the leaves up, the last for every higher level
# and the top buffer at the root. A branch longer than
# reset_repeater_span um gets repeaters, and no load may lie more than
# reset_tree_depth buffers from its root (specification, section 9.4).
set reset_synchronizers {u_reset_sync u_apb.u_reset_sync}
set reset_tree_fanout  8
set reset_tree_cells   {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set reset_repeater_cell sg13g2_buf_16
set reset_repeater_span 800
set reset_tree_depth   12
set reset_tree_prefix  reset_tree_

# ----------------------------------------------------------------------
# Spares
# ----------------------------------------------------------------------
# One spare group in each cell of a lattice of spare_columns by spare_rows
# over the die, at the free place nearest the lattice cell's centre, on
# a spare_step of sites. Each group has two abutting rows, listed from
# west to east as kind, cell and count. Every input but the flop's clock
# is held by a tie-low cell of its group, at most spare_tie_fanout inputs
# each. The flop's clock joins spare_clock, so the tree reaches it.
set spare_prefix       spare_
set spare_columns      9
set spare_rows         6
set spare_step         10
set spare_group_rows {
  {dff sg13g2_sdfrbp_1 1  mux sg13g2_mux2_2 1  xor sg13g2_xor2_1 1  dly sg13g2_dlygate4sd3_1 1
   ant sg13g2_antennanp 1  lo sg13g2_tielo 1}
  {buf sg13g2_buf_8 1  aoi sg13g2_a22oi_1 2  nand sg13g2_nand2_2 2  nor sg13g2_nor2_2 2
   inv sg13g2_inv_2 2  lo sg13g2_tielo 3  hi sg13g2_tiehi 1}
}
set spare_tie_fanout   8
set spare_clock        clk
set spare_distance     340

# Revision cells of ID, a pair for each bit, placed side by side beside
# the register that captures the bit. The revision is the one that the
# specification gives for ID.
set revision_pattern   *u_revision.bit_*
set revision_bits      8
set spec_file          [open doc/spec.rst]
if {![regexp {``ID`` reads 0x524C_42([0-9A-F]{2})} [read $spec_file] -> revision_text]} {
  error "doc/spec.rst gives no value of ID"
}
close $spec_file
set revision_value     [expr {"0x$revision_text"}]

# ----------------------------------------------------------------------
# Metal change
# ----------------------------------------------------------------------
# The change of release 3.3 on the base layers of release 3.1. Each bit
# of INTERVAL reaches the interval unit's length compare through a spare
# mux, which passes the bit until the open interval holds a store and
# then the spare flop that holds the mux's own output. A spare flop holds
# the flag that selects them, set by a placement and kept while the half
# stays open, so that the compare starts from a register. The nets below
# are those of 3.1's netlist. Each bit gives the net of its true value
# that enters the mux and the compare's input pins that move to the mux,
# with the net each stands on. The pins are the loads whose fan-out
# reaches only registers of the interval unit. Where a buffer beside the
# register carries the bit to the compare, its output enters the mux, so
# that the mux stands on the way. Bit 0's pin takes the bit with 0 read
# as 1, which the compare (count + 1 >= length) does not need, and bits
# 6 and 8 are reached through a buffer and an inverter. The bits take
# their groups in the order of their least slack in 3.1, the least
# first. change_open_valid is high while the open half is open and
# change_place is the placement. The watchdog's enable register gets a
# spare flop behind it. Each of these spare flops joins a scan chain of
# clk. A change may alter only the masks of change_layers.
set change_layers        {Metal1 Metal2 Metal3 Metal4 Metal5 Via1 Via2 Via3 Via4}
set change_length_bits {
  0  u_regs.interval_length[0]   {_44075_ A1 _16348_}
  1  u_regs.interval_length[1]   {_44072_ A u_regs.interval_length[1]}
  2  u_regs.interval_length[2]   {_44069_ A u_regs.interval_length[2]}
  3  net15162                    {_44078_ B1 net15162 _44080_ A1 net15162}
  4  u_regs.interval_length[4]   {_44081_ A u_regs.interval_length[4]}
  5  net7196                     {_44085_ A2 net7196 _44086_ A net7196}
  6  u_regs.interval_length[6]   {_44065_ A net12469 _44087_ B1 net12469}
  7  net7198                     {_44088_ B net7198 _44090_ A1 net7198}
  8  _16343_                     {rebuffer4657 A _16343_}
  9  net15164                    {_44093_ B1 net15164 _44094_ A net15164}
  10 net7188                     {_44095_ B net7188 _44097_ A_N net7188}
  11 net16004                    {_44098_ A1 net16004 _44099_ A net16004}
  12 net15160                    {_44100_ A net15160 _44102_ A1 net15160}
  13 u_regs.interval_length[13]  {_44105_ A u_regs.interval_length[13]}
  14 net7192                     {_44107_ A2 net7192 _44108_ A1 net7192}
  15 net7193                     {_44110_ B net7193 _44111_ A_N net7193}
}
set change_length_order  {0 2 1 3 4 5 7 6 8 9 10 11 12 13 15 14}
set change_open_valid    net16484
set change_place         net16236
set change_open_register u_interval.open_half

# The output pins of these spare cells lie under fixed wires of 3.1 that
# leave the router no access point (make spare-access), so the change
# does not take them.
set change_shut_spares   {spare_g00_inv0 spare_g07_aoi0 spare_g07_aoi1 spare_g07_dff0 spare_g20_aoi0
                          spare_g20_aoi1 spare_g20_inv0 spare_g20_mux0 spare_g21_buf0 spare_g21_dff0
                          spare_g25_aoi0 spare_g25_dff0 spare_g26_aoi1 spare_g28_aoi1 spare_g31_aoi1
                          spare_g32_aoi1 spare_g32_buf0 spare_g34_aoi1 spare_g37_inv0 spare_g37_inv1
                          spare_g38_aoi0 spare_g38_aoi1 spare_g38_dff0 spare_g38_inv0 spare_g38_inv1
                          spare_g39_aoi0 spare_g39_inv1 spare_g40_aoi0 spare_g40_dff0 spare_g41_dff0}
set change_watch_enable  u_interval.watch_on

# A new load farther than change_reach from its net's driver, along x
# plus along y, is reached through a spare strong buffer on the way. An
# INTERVAL bit's register with a load 1,130 um away took 330 fF against
# sign-off's bound of 300 fF.
set change_reach         900
set change_net_prefix    change_

# ----------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------
# The macros' clock pins lead the flops that capture their read data by
# macro_clock_lead, taken from the read path's margin. Hold is repaired at
# both corners with macro_hold_margin at the macros' inputs, whose hold
# needs it, and with hold_margin at the flops.
#
# The root of clk stands on the die's axis below the clk pin, in the
# middle of the strip between the keep-out and the index row. Half the
# clock sinks lie north of it, and the farthest, in the lower banks'
# channels and at the north edge, are about 900 and 800 um away.
set clock_root_cell    sg13g2_buf_16
set clock_root_place   [list [expr {$die_width / 2.0}] [expr {round(($keepout_y2 + $index_lower) / 2.0)}]]
set clock_leaf_fanout  8
set clock_max_skew     0.10

# The clock slew is bounded at 0.30 ns in place of the libraries' aim of
# 84 ps at the register clock pins. The flops' clock-pin energy is flat up
# to 0.33 ns, and a slower edge lets each buffer drive a longer wire, so
# the tree takes fewer and smaller cells. The registers then see about
# 0.16 ns at the slow corner and 0.10 ns at the typical one, under the
# 150 ps that sign-off allows there.
set clock_max_slew     0.30
set macro_clock_lead   0.25
set hold_margin        0.03
set macro_hold_margin  0.10

# ----------------------------------------------------------------------
# Global routing
# ----------------------------------------------------------------------
# Detailed routing starts only from global routes without overflow that
# meet setup within route_least_slack after repair.
# Global routing itself keeps less room on Metal2 and Metal3 than the
# placer assumed, so that placement spreads cells for the larger margin
# and the routes get the tracks that pin access leaves over.
set route_adjustments  {Metal2 0.15 Metal3 0 Metal4 0 Metal5 0}
set antenna_cell       sg13g2_antennanp
set antenna_margin     30
set route_overflow     0
set route_least_slack  -0.2
set repair_rounds      2
set route_iterations   200

# ----------------------------------------------------------------------
# Detailed routing
# ----------------------------------------------------------------------
# Rounds of antenna repair and rerouting after the first route
set route_rounds       3

# The timing ECO on sign-off's parasitics repairs setup up to this
# margin. The lookup paths to the log macros' address pins cross to the
# outer columns on long wires and lose 0.2 to 0.3 ns in detailed routing
# against the global-route estimate, below the slack of release 1.3,
# which placement's setup_margin does not cover.
set eco_setup_margin   0.70

# ----------------------------------------------------------------------
# Finish
# ----------------------------------------------------------------------
# Fillers only: decap cells break rule M1.b beside the rails
set filler_cells       {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# Pictures of the placed and routed design, in pixels across
set picture_width      800
