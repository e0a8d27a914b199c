# ==========================================================================
# settings.tcl   Layout settings of the gfc block, by stage
# ==========================================================================

set outline             $::env(OUTLINE)
set design_top          gfc

# Release 2.1 shares release 2.0's outline (2k) and differs in its clock
# tree; stages that know no release take the release 2.0 settings.
set release             [expr {[info exists ::env(RELEASE)] ? $::env(RELEASE) : {}}]

if {$outline ni {full narrow 2k}} {
    error "OUTLINE must be full, narrow or 2k, not '$outline'"
}

# --------------------------------------------------------------------------
# Outline
# --------------------------------------------------------------------------

# Utilization is standard-cell area, scan flip-flops included, over the
# core area that macros and their halos leave free.
set target_util         0.41

# Core of the full outline as sized at RTL freeze (release 1.0), 41% of the
# scan netlist of then. Release 1.2's netlist is smaller, and sized afresh
# it would have shrunk the die by 19 um and moved every pin.
set frozen_core_width   2478.94
set frozen_full_height  1128.80
set aspect_ratio        2.2
set strip_share         [expr {1.0 / 7.0}]
set core_margin_x       4.60
set core_margin_y       5.44
set site_name           unithd
set min_channel         40.0

# The full outline starts from the synthesized netlist. The narrowed
# revision starts from the full outline's final database and keeps its
# logic, so that its repair only sizes and buffers.
set start_netlist       [dict get {full synthesized narrow frozen 2k synthesized} $outline]

# Release 2.0 (outline 2k) takes its core width from the macro row along the
# south edge, and its height, in whole rows, from the scan netlist at 46% of
# the free core. Placement raised release 1.2's utilization by a factor of
# 1.046, which brings this to the 48% asked for. The die must stay within
# the release's area and width-to-height limits.
set row_target_util     0.46
set die_ratio_range     {2.0 2.4}
set die_area_limit      1900000.0

# --------------------------------------------------------------------------
# Macros
# --------------------------------------------------------------------------

set capture_master      [dict get {
    full        sky130_sram_1kbyte_1rw1r_8x1024_8
    narrow      sky130_sram_1kbyte_1rw1r_8x1024_8
    2k          sky130_sram_2kbyte_1rw1r_32x512_8
} $outline]
set history_master      sky130_sram_1kbyte_1rw1r_32x256_8
set capture_columns     3

# Release 2.0 has two capture SRAMs, in one row with the history.
set capture_count_2k    2

set macro_halo          30.0
set macro_spacing       60.0

# Top edges 0.8 um above a multiple of 6.9 um, in die coordinates. Other
# offsets overflowed global routing over the SRAM pin rows.
set macro_top_grid      6.9
set macro_top_offset    0.8

# --------------------------------------------------------------------------
# Pins
# --------------------------------------------------------------------------

# Each group is: edge, first position along the edge in core coordinates
# (or "channel" to centre the group in the middle channel), pitch, ports.
# Bus bits follow in index order. The narrowed outline keeps every position;
# only the north edge moves.
set pin_layer_west      met3
set pin_layer_east      met3
set pin_layer_north     met2
set pin_layer_south     met2

set pin_groups {
    west    252.0    5.44  {smp_in_valid smp_in_i* smp_in_q* smp_in_frame_start smp_in_header_mode*}
    east    channel  1.36  {smp_out_valid smp_out_i* smp_out_q* smp_out_frame_start smp_out_header_mode*}
    north   560.0    8.28  {reg_req reg_write reg_addr* reg_wdata* reg_ack reg_rdata* reg_irq reg_mute}
    south   120.0   30.36  {scan_in[0] scan_out[0] scan_in[1] scan_out[1] scan_in[2] scan_out[2] scan_in[3] scan_out[3]}
    south   445.0    9.66  {test_mode scan_en rst_smp_n clk_smp clk_reg rst_reg_n}
    south   600.0   30.36  {scan_in[4] scan_out[4] scan_in[5] scan_out[5] scan_in[6] scan_out[6] scan_in[7] scan_out[7]}
}

# Release 2.0 keeps each port's edge, layer and order along the edge. Its
# south pins stand in the channel between the transmit history and the
# first capture SRAM ("channel" centres them there), five met2 tracks
# apart. West and east pins are centred on the band above the SRAM halos
# ("band"), and the north pins lie over the register file.
if {$outline eq "2k"} {
    set pin_groups {
        west    band     5.44  {smp_in_valid smp_in_i* smp_in_q* smp_in_frame_start smp_in_header_mode*}
        east    band     1.36  {smp_out_valid smp_out_i* smp_out_q* smp_out_frame_start smp_out_header_mode*}
        north   830.0    8.28  {reg_req reg_write reg_addr* reg_wdata* reg_ack reg_rdata* reg_irq reg_mute}
        south   channel  2.30  {scan_in[0] scan_out[0] scan_in[1] scan_out[1] scan_in[2] scan_out[2] scan_in[3] scan_out[3]
                                test_mode scan_en rst_smp_n clk_smp clk_reg rst_reg_n
                                scan_in[4] scan_out[4] scan_in[5] scan_out[5] scan_in[6] scan_out[6] scan_in[7] scan_out[7]}
    }
}

# --------------------------------------------------------------------------
# Scan
# --------------------------------------------------------------------------

# A flip-flop's scan twin is the library cell of the same name with an
# "s" in front (dfrtp_1 becomes sdfrtp_1).
set flop_pattern        {^sky130_fd_sc_hd__(df|edf)[a-z]+_[0-9]+$}
set scan_enable_port    scan_en
set scan_in_port        scan_in
set scan_out_port       scan_out
set scan_band           20.0

# Chain numbers of each clock domain. Within a domain the chains are cut
# from west to east and take their ports in the same order.
set scan_chains {
    clk_smp     {0 1 2 3 4 5 6}
    clk_reg     {7}
}

# Register name patterns of synchronizer first stages, on top of those that
# are found from their inputs.
set sync_first_patterns {*_sync.first_stage*}

# --------------------------------------------------------------------------
# Power grid
# --------------------------------------------------------------------------

# Widths and pitches are derived in the floorplan document.
set power_net           vccd1
set ground_net          vssd1
set rail_width          0.48
set met4_strap_width    1.60
set met4_strap_pitch    55.20
set met4_strap_offset   13.80
set met5_strap_width    1.60
set met5_strap_pitch    27.20
set met5_strap_offset   13.60
set tap_master          sky130_fd_sc_hd__tapvpwrvgnd_1
set tap_distance        14.0

# Release 2.0: halo of the grid at the west and east sides of each SRAM, so
# that the met4 straps in the channels and margins beside the macro row
# survive. Straps nearer than this to an SRAM edge are left out.
set sram_side_halo      5.0

# --------------------------------------------------------------------------
# Placement
# --------------------------------------------------------------------------

set signal_layers       met1-met4
set dont_use_cells      {sky130_fd_sc_hd__probe* sky130_fd_sc_hd__lpflow*}
set padded_masters      {sky130_fd_sc_hd__conb_1}
set place_seed          1

# A uniform density spread the cells over the whole free area, about a
# seventh of them along the north strip of the full outline, so that S3 to
# S4 drove 0.1 pF wires and missed by 2.76 ns. At 0.55 the units stay
# together and met at placement. 0.65 met too, but the tree, repair and
# hold buffers add 7 to 10 points locally, and the kit's cells on met1 to
# met4 no longer route clean above about 70%.
#
# The narrowed outline's cells fill 51% of its free area at placement, so
# at 0.55 the placer spread them evenly, over the middle channel too, and
# global routing ran over at the channel's west end. At 0.60 the west units
# stay compact, and the channel's density is capped (channel_density.tcl).
#
# With the clock gates of release 1.2 the full outline's placer split the
# correlators between the west logic and both narrow ways past the capture
# array, and global routing ran over in the north strip and the channel. A
# cap on one of them alone moved the overflow to the other (R12), so the
# full outline caps both. The placer then leaves about 10% in the strip.
#
# Release 2.0 fills 46% of its free core at the floorplan, close to the
# narrowed outline, and takes its density.
set place_density       [dict get {full 0.55 narrow 0.60 2k 0.60} $outline]
set channel_max_density 40
set north_max_density   [dict get {full 30 narrow {} 2k {}} $outline]

# Release 2.0: the capture read-data registers are moved this far beyond
# the halo from their dout0 pins after global placement.
set read_register_margin 2.72

# The placer's own repair first drops the repeaters between cells, and with
# them the inverter pairs and some port buffers of a frozen netlist. In the
# narrowed revision it leaves the netlist alone, and repair_design buffers
# the placed wires instead. The narrowed placement also swells cells where
# its global routes crowd, which the full outline has room to do without.
# Release 2.0 fills its band as densely as the narrowed outline and swells
# them too: on the first 2.0 netlist this left 7 gcell edges over the
# adjusted capacity at global route, against 9 without.
set timing_placement_options [dict get {
    full        {}
    narrow      {-keep_resize_below_overflow 0 -routability_driven}
    2k          {-routability_driven}
} $outline]

# --------------------------------------------------------------------------
# Spare cells
# --------------------------------------------------------------------------

# Masters of one group and how many of each. Every input of a group is tied
# low by its own tie cell, and every output is left open.
set spare_cells {
    sdfxtp_1    2
    nand2_1     1
    nand2_2     1
    nor2_1      1
    nor2_2      1
    a21oi_1     1
    a22oi_1     1
    mux2_1      1
    mux2_2      1
    inv_2       1
    inv_4       1
    buf_2       1
    buf_4       1
}
set spare_tie_master    sky130_fd_sc_hd__conb_1
set spare_prefix        spare_g
set spare_pattern       {^spare_g([0-9]+)_}

# The first groups sit at these units' centres, the others are spread over
# the logic in proportion to its cell area. A bin counts as logic when its
# cells fill this share of it.
set spare_units         {u_regfile u_monitor u_output_stage}
set spare_groups        32
set spare_bin           40.0
set spare_min_density   0.25
set spare_max_density   0.45
set spare_row_width     24.0

# --------------------------------------------------------------------------
# Clock tree and repair
# --------------------------------------------------------------------------

set clock_layers        met3-met4
set clock_root_buffer   sky130_fd_sc_hd__clkbuf_16
set clock_max_skew      0.200
set clock_gate_pattern  {^sky130_fd_sc_hd__s?dlclkp_[0-9]+$}

# No clkbuf_2. The tree builder put a lone clkbuf_2 in front of small clock
# gates to delay them, and their registers then came 50 to 140 ps after the
# others, more than its model of that cell foretold.
set clock_buffers       {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}

# The tree is built without regard to the data paths. Built for timing, the
# full outline's tree held back a reserve for skew on purpose that took up
# the whole skew limit, stayed shallow, and reached the registers 0.306 ns
# apart once routed (R10). Leaves aim at 150 ps at the slow corner, which
# keeps the register clock pins near 100 ps at the typical one.
set clock_tree_options  {-no_timing -max_slew 0.150}

# Release 2.0: clk_smp leaf cells whose registers all arrive more than the
# window before the latest register get a delay buffer in front of them, on
# the first global routes (clock_balance.tcl). The delay is about the most
# that such a buffer was measured to add at the slow corner.
set clock_balance_window [dict get {full {} narrow {} 2k 0.180} $outline]
set clock_delay_buffer  sky130_fd_sc_hd__clkbuf_1
set clock_balance_delay 0.220
set clock_balance_rounds 1

# Release 2.0 balances its clk_smp tree again on the routed layout
# (clock_eco.tcl). In the first pass, branches whose registers are all early
# take a delay buffer. In every pass, tree cells above registers outside a
# window of this width are resized within their cell family where that
# brings their registers in by the gain each on average, and keeps every
# clock pin within the slew limit at the typical corner. Passes of changes
# and routing repeat until the extracted skew is within the goal, which
# leaves a margin below the 0.25 ns target.
set clock_sizing_window 0.210
set clock_sizing_gain   0.0005
set clock_sizing_slew   0.140
set clock_sizing_rounds 5
set clock_delay_least   0.060
set clock_delay_passes  1
set clock_eco_skew      0.235
set clock_eco_passes    3

# Later branches take hold margin from the paths into them, so the ECO
# repairs hold at the fast corner back to about what the layout had before.
set clock_eco_hold_margin 0.130


set hold_margin         0.150

# --------------------------------------------------------------------------
# Designed clock tree (release 2.1)
# --------------------------------------------------------------------------

# Release 2.1. The plan of doc/floorplan.rst section 16 was built at the
# tree stage (R27, runs/r27_clock_tree.rst): clock_tree.tcl puts a root
# beside the pin, a trunk to the band's middle and an H-tree to the centres
# of columns x rows regions, copies each clock gate per cluster of its
# registers (clone grid) and has the tree builder build each region's tap
# net ("designed"), or only copies the gates ("clone"). Both came out later
# and wider than the tree builder's own tree from the port, since the
# builder balances nets that it builds in separate calls neither against
# each other nor across gates. Release 2.1 therefore keeps the builder's
# tree ("builder") and changes what the runs showed to matter: the builder
# copies the clock gates per cluster, the leaves aim at 0.20 ns at ss, the
# root's nets get the double-spacing rule, and hold is repaired to a margin
# from the pairs of flow and sign-off figures.
set clock_plan          builder
set clock_designed_port clk_smp
set clock_region_columns 4
set clock_region_rows   2
set clock_clone_columns 8
set clock_clone_rows    2
set clock_top_buffer    sky130_fd_sc_hd__clkbuf_16
set clock_top_reach     700.0
set clock_top_layers    met3-met4
set clock_top_ndr_width   {met3:met4 *2}
set clock_top_ndr_spacing {met3:met4 *2}

# Releases 1.x and 2.0 build their trees without non-default rules.
#
# Release 2.1 (doc/floorplan.rst section 16.4): the tree is built with
# timing in view under a 0.15 ns skew limit, since without timing it put
# 0.33 ns of skew across the lanes' adder paths (R27 F12). Leaves aim at
# 0.20 ns at ss, which keeps register clock pins under sign-off's 150 ps at
# tt (0.22 ns left 4 pins at 155 ps, R27 F1). The tree builder copies clock
# gates per cluster of their registers, the upper half of its levels takes
# the rule of double spacing at minimum width, and hold is repaired to
# 0.05 ns (section 16.5). The branches are not balanced on the first global
# routes: on release 2.1.1's netlist the balancing put 44 delay buffers in
# front of branches that the routed layout then clocked latest, up to
# 0.26 ns after the earliest (section 16.7). Setup is repaired to a margin of
# 1.0 ns, so that the release keeps release 2.0.1's setup slack whatever
# skew the tree leaves across a path.
# Release 2.1's root driver stands at the clk_smp pin, in a row of this
# many sites that the clock tree stage adds in the pin channel, on the row
# line where the channel's met4 ground strap begins (clock_root.tcl). The
# row's power rail joins the grid through a met4 strap piece at the given
# x, a quarter pitch east of the ground strap, up to the next power strap
# on met5.
set clock_root_at_pin   [expr {$release eq "2.1"}]
set clock_root_row_sites 60
set clock_root_strap_x  556.60

set clock_tree_ndr      none
set repair_setup_margin 0.0
if {$release eq "2.1"} {
    set clock_tree_options   {-max_slew 0.200 -clone_clock_gates}
    set clock_max_skew       0.150
    set clock_tree_ndr       half
    set hold_margin          0.050
    set clock_balance_window {}
    set repair_setup_margin  1.000
}

# Slew and load margins, in percent, of the repair on global routes
set repair_slew_margin  20
set repair_cap_margin   10

# Repair of the narrowed revision swaps no pins, copies no gates, rebuilds
# no logic and takes out no buffers.
set repair_timing_options [dict get {
    full        {}
    narrow      {-skip_pin_swap -skip_gate_cloning -skip_remap -skip_buffer_removal}
    2k          {}
} $outline]

# The narrowed revision builds its trees again and buffers its own wires,
# so the frozen database loses the buffers that the full layout added: all
# but those on ports and those named by synthesis.
set clock_ports         {clk_smp clk_reg}
set buffer_pattern      {^sky130_fd_sc_hd__(buf|clkbuf|dlygate4sd[0-9]|dlymetal6s[0-9]s|clkdlybuf4s[0-9]+)_[0-9]+$}

# --------------------------------------------------------------------------
# Routing
# --------------------------------------------------------------------------

# Capacity held back from global routing on each layer. The stock 0.2 on
# every layer left met1 and met2 too full for detailed routing around the
# SRAM pin rows, so the region of each SRAM's pins keeps 0.45 and 0.35
# there. The logic keeps less: with the reserve of the pin rows everywhere,
# the dense logic of release 1.2 left up to 12 gcell edges one track over,
# which detailed routing then routed clean. The placer never sees them.
set layer_adjustments {
    met1        0.35
    met2        0.30
    met3-met4   0.10
}
set pin_region_adjustments {
    met1        0.45
    met2        0.35
}

set diode_master        sky130_fd_sc_hd__diode_2
set antenna_margin      30
set antenna_iterations  5
set filler_masters      {sky130_fd_sc_hd__fill_1 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_8}

# Detailed routing starts only from a global route without overflow whose
# setup slack at the slow corner is within this share of the period.
set route_slack_share   0.05
