# ==============================================================================
# settings.tcl : layout settings of the matadi block, by flow stage
# ==============================================================================

# ------------------------------------------------------------------------------
# Common
# ------------------------------------------------------------------------------

set threads                8
set top                    matadi
set kit                    $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform_dir           $::env(FLOW_HOME)/platforms/ihp-sg13g2

# The layout uses the platform's LEF views, which sign-off reads too. Its
# technology LEF names the TopMetal via rules differently from the kit's.
set tech_lef               $platform_dir/lef/sg13g2_tech.lef
set cell_lef               $platform_dir/lef/sg13g2_stdcell.lef
set cell_lib               $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib

set macro_512x64           RM_IHPSG13_1P_512x64_c2_bm_bist
set macro_64x64            RM_IHPSG13_1P_64x64_c2_bm_bist
set macro_256x32           RM_IHPSG13_1P_256x32_c2_bm_bist
set macros                 [list $macro_512x64 $macro_64x64 $macro_256x32]

set macro_lefs             {}
foreach macro $macros {
    set lef $platform_dir/lef/$macro.lef
    if {![file exists $lef]} { set lef $kit/sg13g2_sram/lef/$macro.lef }
    lappend macro_lefs $lef
}
set macro_libs             [lmap macro $macros {string cat $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib}]

# Hold is also repaired at the fast corner, from the clock tree on.
set cell_lib_fast          $kit/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
set macro_libs_fast        [lmap macro $macros {string cat $kit/sg13g2_sram/lib/${macro}_fast_1p32V_m55C.lib}]

set site                   CoreSite
set signal_layers          Metal2-Metal5
set clock_layers           Metal2-Metal5

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------

# Outline: an L, the box less a notch at the upper right.
set utilization            0.53
set notch_width_share      0.40
set notch_height_share     0.45
set core_margin            10.0

# Frozen outline of the core in um, derived from the synthesis at one
# butterfly as the floorplan description gives; empty values derive it anew.
set core_width             1869.60
set core_height            2192.40

# Macro spacing in um. A channel takes the pins of the macros on both of its
# sides, their capture registers, write drivers and hold buffers.
set channel                70.0
set bank_channel           100.0
set back_gap               10.0
set engine_min_width       400.0
set strip_min_width        300.0
set macro_halo             10.0

# Macro instances by role, each list in index order.
set tile_pattern           *u_corner_turn*
set bank_s_pattern         *u_bank_s*
set bank_l_pattern         *u_bank_l*
set look_pattern           *u_look_buffer*

# Facing pairs, by index, lower pair first. The tile read selects choose
# between macros 0 and 2 and between 1 and 3.
set tile_pairs             {{0 2} {1 3}}
set bank_pairs             {{0 1} {2 3}}

# Exponent store: its cells by name, and their share of its region's area.
set store_pattern          u_exponents.*
set store_density          0.55

# Multiplier padding in sites, by instance name.
set multiplier_patterns    {*u_butterfly* *u_window_unit*}
set multiplier_padding     2

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------

# Track pitches of Metal1 to Metal5 on the cells' grid, and the kit's
# manufacturing grid, in um.
set track_pitch_x          0.48
set track_pitch_y          0.42
set manufacturing_grid     0.005

set pin_layer_vertical     Metal4
set pin_layer_horizontal   Metal3
set pin_pitch              4.0
set pin_length             1.0
set pin_width              0.2

set left_pins {
    clk rst_n s_axi_aclk s_axi_aresetn
    s_axi_awaddr* s_axi_awvalid s_axi_awready s_axi_wdata* s_axi_wvalid s_axi_wready
    s_axi_bresp* s_axi_bvalid s_axi_bready s_axi_araddr* s_axi_arvalid s_axi_arready
    s_axi_rdata* s_axi_rresp* s_axi_rvalid s_axi_rready
    test_mode scan_en scan_in* scan_out* mbist_en mbist_done mbist_fail
}
set notch_pins             {in_data* in_valid in_ready}
set bottom_pins            {out_data* out_tag* out_valid out_ready}

# ------------------------------------------------------------------------------
# Power grid
# ------------------------------------------------------------------------------

set power_net              VDD
set ground_net             VSS

set rail_width             0.44
set macro_strap_layer      Metal5
set macro_strap_width      2.0
set macro_strap_pitch      20.0
set mesh_top1_width        6.0
set mesh_top1_pitch        60.0
set mesh_top2_width        6.0
set mesh_top2_pitch        60.0

# Supply taps: squares of the strap width on TopMetal2 straps, at the
# coordinates of flow/taps.tcl.
set tap_size               6.0

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

set scan_chains            16
set scan_axi_chain         15
set scan_core_clock        clk
set scan_axi_clock         s_axi_aclk
set scan_sync_patterns     {*u_reset_* *u_sync_* *reset_sync*}
set scan_swap {
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
    sg13g2_dfrbp_1  sg13g2_sdfrbp_1
    sg13g2_dfrbp_2  sg13g2_sdfrbp_2
}

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

set place_density          0.55
set place_seed             1

# Gap in um between a tie cell and its one load.
set tie_separation         1.0

# Clock gates by master and pin. Each gate is placed at the centroid of the
# clock pins that it drives, on a ring search of the step in um for the
# nearest place clear of the macros, blockages, other regions and spare
# clusters, which keep the margin in um.
set clock_gate_cells       {sg13g2_*lgcp_*}
set clock_gate_clock_pin   CLK
set clock_gate_enable_pin  GATE
set clock_gate_output_pin  GCLK
set clock_gate_step        2.0
set clock_gate_margin      2.0

# Ideal latencies of the placement: each gate's arrival behind the last tree
# and the mean register arrival of each clock, from the table written by
# scripts/gate_latency.tcl. An enable wants this setup slack in ns at
# placement, since ideal clocks have no slew at the gate and a gate's lead
# in the next tree can differ from the table's.
set gate_latency_table     flow/gate_latency.tcl
set enable_setup_target    0.30

# ------------------------------------------------------------------------------
# Spare cells
# ------------------------------------------------------------------------------

# Clusters of spare gates for a later metal-only fix, placed after the first
# global placement (flow/spares.tcl). Each cluster holds the gates below,
# master and count; a control cluster holds a reset flip-flop as well. Every
# input is tied low, the flip-flop's reset high (inactive), by tie cells of
# the cluster that drive spare_tie_fanout inputs at most; outputs stay open.
# The mix and counts are derived in the floorplan description, section 8.
set spare_prefix           spare
set spare_gates {
    sg13g2_inv_2    4
    sg13g2_nand2_1  3
    sg13g2_nor2_1   3
    sg13g2_and2_1   2
    sg13g2_or2_1    2
    sg13g2_xor2_1   1
    sg13g2_mux2_1   1
    sg13g2_a21oi_1  1
    sg13g2_o21ai_1  1
}
set spare_flop             sg13g2_dfrbpq_1
set spare_flop_high_pins   {RESET_B}
set spare_tie_low          sg13g2_tielo
set spare_tie_high         sg13g2_tiehi
set spare_tie_fanout       8

# Control clusters: unit name, the registers that mark its control logic, and
# the number of clusters, each placed at the centre of a share of those
# registers.
set spare_control_units {
    axi        {u_axi.*}                                               2
    registers  {u_registers.*}                                         2
    queue      {u_queue.*}                                             2
    mbist      {u_mbist.* u_sync_mbist.*}                              2
    engine     {u_engine.state* u_engine.pass* u_engine.phase* u_engine.half*
                u_engine.index* u_engine.update* u_engine.entry_* u_engine.tile_rd_*
                u_engine.tile_take* u_engine.tile_release* u_engine.queue_take*
                u_engine.range_bin* u_engine.write_valid* u_engine.looks_valid*}  4
    look       {u_look_buffer.drain_* u_look_buffer.issue_* u_look_buffer.read_*
                u_look_buffer.skid_count* u_look_buffer.skid_head* u_look_buffer.skid_tail*
                u_look_buffer.stream* u_look_buffer.busy* u_look_buffer.full*
                u_look_buffer.outstanding* u_look_buffer.release_*}    4
}

# Spread clusters: a grid of this pitch in um over the standard-cell area,
# without the points nearer than spare_min_distance to a cluster already
# placed. No cluster stands in a macro channel's region, which the data buses
# need, within spare_keepout of a macro, in the notch or outside the rows. A
# cluster in the exponent store's region joins it. Clusters are placed
# spare_legalize_allowance further from the macros, since legalization moves
# their cells by a few um.
set spare_grid_pitch       200.0
set spare_min_distance     100.0
set spare_keepout          20.0
set spare_legalize_allowance 5.0
set spare_barred_regions   {*_channel_*}

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

# A slew limit of the flow in ns, at about 12% of the core clock's period,
# margins on the limits in percent, and a setup margin in ns for what
# legalization and routing add.
set repair_max_slew        1.0
set repair_slew_margin     10
set repair_cap_margin      10
set repair_setup_margin    0.10

# ------------------------------------------------------------------------------
# Global route
# ------------------------------------------------------------------------------

# Capacity held back on each layer. Metal2 and Metal3 keep room for the pins
# of the cells, which makes the later detailed route faster.
set route_adjustments {
    Metal2    0.65
    Metal3    0.50
    Metal4    0.15
    Metal5    0.15
}

# ------------------------------------------------------------------------------
# Clock trees
# ------------------------------------------------------------------------------

# Leaves drive eight sinks at most, the fanout limit of the cells' Liberty.
# The slew aim at the register clock pins is in ns, the largest span of a
# leaf in um. With the tree builder's own aim, about 0.09 ns at the slow
# corner, the tree was 13 levels deep and its free-running branches held
# chains of single-fanout buffers. The clock pins' internal power changes
# by under 3% between 0.1 and 0.3 ns. Without a span limit some leaves
# reached 460 um and needed 8x or 16x drivers.
set cts_cluster_size       8
set cts_cluster_diameter   150
set cts_max_skew           0.30
set cts_sink_slew          0.15
set cts_ndr                root_only
set macro_clock_pin_names  {A_CLK A_BIST_CLK}

# A buffer at the core clock's port takes the long wire to the tree's root,
# so that the port sees one pin and the block's timing views hold the wire.
set core_clock_port        clk
set clock_port_buffer      sg13g2_buf_16

# Buffers ahead of the AXI clock's tree bring its mean arrival to the core
# clock's, within the tolerance in ns; the step in um spaces them along the
# left edge.
set axi_clock_port         s_axi_aclk
set balance_buffer         sg13g2_buf_2
set balance_tolerance      0.04
set balance_buffers_max    40
set balance_step_x         6.0

# Reset synchronizers of rst_n: the core clock's and the AXI clock's, which
# get a branch each for hold buffers, and the ready flags', one at each AXI
# ready pin, whose branch is kept short.
set reset_branches         {core_reset_branch u_reset_core.stage axi_reset_branch u_reset_core_in_axi.stage}
set ready_flags {
    s_axi_awready    u_reset_ready_aw.stage
    s_axi_wready     u_reset_ready_w.stage
    s_axi_arready    u_reset_ready_ar.stage
}

# Flags of the stream ports, in the core clock's domain. Their branches from
# the rst_n pin are chains of repeaters, one for each stream_repeater_step
# um of distance. The constraints time rst_n at 5.5 ns into their clear
# pins, so the 3.3 mm branch to in_ready must stay under about 1.5 ns for
# recovery at the next clk edge: with a sg13g2_buf_1 root and a step of
# 450 um it took 1.67 ns and missed by 0.120 ns (run 50).
set stream_flags {
    in_ready         u_reset_in_ready.stage
    out_valid        u_reset_out_valid.stage
}
set stream_root_buffer     sg13g2_buf_2
set stream_repeater        sg13g2_buf_8
set stream_repeater_step   600.0
set reset_branch_buffer    sg13g2_buf_2
set ready_reset_buffer     sg13g2_buf_4
set ready_output_buffer    sg13g2_buf_4
set ready_side_buffer      sg13g2_buf_1

# The ready flags' branches, a buffer each on the port net, are closed to repair,
# so that the reset's assertion reaches the AXI ready outputs within the AXI
# output budget. Each flag, its gate and the output buffer stand together at
# the pin. The removal checks are met by clocking the flags up to
# ready_clock_lead_max AXI clock buffers early, and what that leaves by one
# cell on the branch, the first of these, shortest first, that leaves the
# margin in ns at every corner and mode.
set reset_delay_cells      {sg13g2_buf_1 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
set reset_delay_margin     0.025
set ready_clock_lead_max   4

# Sizes of the flags' clock buffer, which drives their six clock pins. A
# sg13g2_buf_1 gave those pins 0.157 ns of slew at the typical corner, over
# the sign-off's clock slew limit of 0.150 ns (run 45).
set ready_clock_buffer_cells {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}

# A buffer ahead of the flags' clock buffer trims a lead that leaves the
# ready outputs too little hold. In run 46 the lead one AXI net up with a
# sg13g2_buf_2 left them 0.040 ns in the flow, and the routed repair then
# put a delay cell between a flag and its gate, on the reset path.
set ready_clock_trim_cell  sg13g2_buf_1

# Modes that the repair after the clock tree times besides the flow's own
# mode file, each with its constraints. Scan capture holds test_mode high and
# scan_en low, which the functional file does not reach.
set repair_modes           {capture constraints/capture.sdc}

# Hold margin in ns, for the macros' inputs above all, and the cap on hold
# buffers in percent of the cells.
set repair_hold_margin     0.10
set hold_buffer_percent    10

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------

# Capacity held back in the global route of the routing stage. The placement's
# judgement above keeps its own values, so that its runs compare. With those,
# the route after the tree overflowed 428 gcell edges, all with free tracks,
# mostly beside the arm's left edge and the bank column; these leave 24, and
# the detailed route takes seconds either way.
set route_stage_adjustments {
    Metal2    0.40
    Metal3    0.40
    Metal4    0.10
    Metal5    0.10
}

# Setup margin in ns of the repair on global routes, and the margin in percent
# below the antenna ratios.
set route_setup_margin     0.05

# Margins in percent on slew and load in the repair on global routes. The
# extraction at the slow corner reads loads up to 11% above the estimate.
set route_slew_margin      20
set route_cap_margin       20
set diode_cell             sg13g2_antennanp
set antenna_ratio_margin   10
set route_top_layer        Metal5
set route_iterations       64

# ------------------------------------------------------------------------------
# Final
# ------------------------------------------------------------------------------

# Margins in ns of the repair on extracted parasitics.
set final_setup_margin     0.05
set final_hold_margin      0.05

set fill_cells             {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8}
