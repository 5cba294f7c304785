# ==============================================================================
# cts.tcl : clock trees, port budgets and repair at both corners
# ==============================================================================

source flow/common.tcl

read_corner_libraries
read_db $results/6_dpl.odb
read_sdc $::env(SDC)
source $platform_dir/setRC.tcl

set block [ord::get_db_block]
set_routing_layers -signal $signal_layers -clock $clock_layers

# ------------------------------------------------------------------------------
# Regions
# ------------------------------------------------------------------------------

# The regions have done their work in placement. Kept, they would hold the
# tree's buffers outside the exponent store and the channels, up to 400 um
# from the registers they clock.
foreach region [$block getRegions] {
    foreach inst [$region getRegionInsts] { $region removeInst $inst }
    odb::dbRegion_destroy $region
}

# ------------------------------------------------------------------------------
# Clock trees
# ------------------------------------------------------------------------------

# The builder would give the macros a tree of their own, which it clocks about
# 1 ns ahead of the registers. Their clock pins are taken off the clock before
# the trees are built and put on the register tree afterwards.
set macro_clock_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach pin $macro_clock_pin_names {
        set iterm [$inst findITerm $pin]
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} { lappend macro_clock_pins $iterm }
    }
}
foreach iterm $macro_clock_pins { $iterm disconnect }
puts "cts: [llength $macro_clock_pins] macro clock pins set aside"

estimate_parasitics -placement

clock_tree_synthesis \
    -sink_clustering_size $cts_cluster_size \
    -max_skew             $cts_max_skew \
    -apply_ndr            $cts_ndr

# ------------------------------------------------------------------------------
# Core clock port
# ------------------------------------------------------------------------------

# The tree's root stands near the middle of its sinks, about 700 um from the
# port. A buffer inside the core edge at the port drives that wire instead,
# since a timing view can only show it as pin capacitance at the port.
set core_box [$block getCoreArea]
set port_box [[lindex [[$block findBTerm $core_clock_port] getBPins] 0] getBBox]
set inset    [dbu 2.0]
set buffer_x [expr {min(max(([$port_box xMin] + [$port_box xMax]) / 2, [$core_box xMin] + $inset), [$core_box xMax] - $inset)}]
set buffer_y [expr {min(max(([$port_box yMin] + [$port_box yMax]) / 2, [$core_box yMin] + $inset), [$core_box yMax] - $inset)}]
insert_buffer -net $core_clock_port -buffer_cell $clock_port_buffer \
    -buffer_name core_clock_port_buffer -net_name core_clock_port_net \
    -location [list [um $buffer_x] [um $buffer_y]]
set_dont_touch [get_cells core_clock_port_buffer*]

# ------------------------------------------------------------------------------
# Macro clock pins
# ------------------------------------------------------------------------------

# Each macro clock pin joins the nearest leaf buffer of the register tree that
# still has room under the fanout limit.
proc leaf_buffers {} {
    set leaves {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match clkbuf_leaf_* [$inst getName]]} continue
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { lappend leaves [list $inst [$iterm getNet]] }
        }
    }
    return $leaves
}

set leaves [leaf_buffers]
foreach iterm $macro_clock_pins {
    lassign [$iterm getAvgXY] found x y
    set best ""
    set best_distance 1e12
    foreach leaf $leaves {
        lassign $leaf inst net
        if {[llength [$net getITerms]] > $cts_cluster_size} continue
        lassign [$inst getLocation] bx by
        set distance [expr {abs($bx - $x) + abs($by - $y)}]
        if {$distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    if {$best eq ""} { error "cts: no leaf buffer with room for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }
    $iterm connect $best
    puts [format "cts: %s/%s on %s, %.0f um away" [[$iterm getInst] getName] [[$iterm getMTerm] getName] \
        [$best getName] [um $best_distance]]
}

# ------------------------------------------------------------------------------
# Balance of the two clocks
# ------------------------------------------------------------------------------

# The two clocks are synchronous, with their edges aligned at the ports, so the
# registers of both must see the same latency. The AXI clock's tree is short,
# and buffers ahead of its root delay it to the core clock's mean arrival at
# the slow corner.
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# The AXI tree hangs its leaves on the port, more than the fanout limit, so
# they are first shared out among buffers of their own.
set axi_port_net [[$block findBTerm $axi_clock_port] getNet]
set leaves [lmap iterm [$axi_port_net getITerms] {
    if {![$iterm isInputSignal]} continue
    string cat [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}]
for {set first 0} {[llength $leaves] > $cts_cluster_size && $first < [llength $leaves]} {incr first $cts_cluster_size} {
    insert_buffer -buffer_cell $balance_buffer -buffer_name axi_clock_split -net_name axi_clock_split \
        -load_pins [get_pins [lrange $leaves $first [expr {$first + $cts_cluster_size - 1}]]]
}

set port_box [[lindex [[$block findBTerm $axi_clock_port] getBPins] 0] getBBox]
set port_x   [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
set port_y   [expr {([$port_box yMin] + [$port_box yMax]) / 2}]
for {set count 0} {$count < $balance_buffers_max} {incr count} {
    set gap [expr {[mean_clock_arrival clk slow] - [mean_clock_arrival $axi_clock_port slow]}]
    if {$gap < $balance_tolerance} break
    insert_buffer -net [$axi_port_net getName] -buffer_cell $balance_buffer \
        -buffer_name axi_clock_delay -net_name axi_clock_delay \
        -location [list [expr {[um $port_x] + $balance_step_x * ($count + 1)}] [um $port_y]]
    estimate_parasitics -placement
}
set_dont_touch [get_cells {axi_clock_delay* axi_clock_split*}]
puts [format "cts: %d buffers ahead of the %s tree, gap %.3f ns at the slow corner" $count $axi_clock_port $gap]

# ------------------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------------------

read_tree_modes

# ------------------------------------------------------------------------------
# Reset branches
# ------------------------------------------------------------------------------

# rst_n clears both domains' reset synchronizers. The core clock's needs delay
# for its removal check (0.20 ns of hold uncertainty between the clocks), while
# the AXI clock's copy clears the AXI ready outputs and must do so within the
# AXI period of the assertion. Hold buffers on a shared net would delay both,
# so the core synchronizer gets a branch of its own and the AXI branch is
# closed to repair.
proc reset_sync_pins {prefix} {
    set pins {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string first $prefix [$inst getName]] != 0} continue
        if {[$inst findITerm RESET_B] eq "NULL"} continue
        lappend pins [$inst getName]/RESET_B
    }
    if {[llength $pins] != 2} { error "reset branch: [llength $pins] pins for $prefix, 2 expected" }
    return [get_pins $pins]
}

insert_buffer -buffer_cell $reset_branch_buffer -buffer_name core_reset_branch -net_name core_reset_branch \
    -load_pins [reset_sync_pins $core_reset_sync]
set axi_reset_net [get_nets -of_objects [lindex [reset_sync_pins $axi_reset_sync] 0]]
set reset_port_net [get_nets -of_objects [get_ports rst_n]]
set_dont_touch $axi_reset_net
set_dont_touch $reset_port_net
puts "cts: core reset branch split off, [get_full_name $axi_reset_net] and [get_full_name $reset_port_net] closed to repair"

# ------------------------------------------------------------------------------
# Repair at both corners
# ------------------------------------------------------------------------------

detailed_placement
estimate_parasitics -placement

repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
repair_timing -setup -setup_margin $repair_setup_margin
repair_hold

# ------------------------------------------------------------------------------
# Reset delay
# ------------------------------------------------------------------------------

# Worst hold or removal slack of the paths from rst_n through the AXI branch,
# over the corners and modes of the session.
proc reset_branch_slack {net} {
    set worst ""
    foreach pin [get_pins -of_objects $net] {
        if {[get_property $pin direction] ne "input"} continue
        set slack [get_property $pin slack_min]
        if {$worst eq "" || $slack < $worst} { set worst $slack }
    }
    return $worst
}

set slack [reset_branch_slack $axi_reset_net]
puts [format "cts: reset branch min slack %.3f ns without a delay cell" $slack]
if {$slack < $reset_delay_margin} {
    unset_dont_touch $reset_port_net
    insert_buffer -net [get_full_name $reset_port_net] -buffer_cell [lindex $reset_delay_cells 0] \
        -buffer_name axi_reset_delay -net_name axi_reset_delay
    set delay_cell [get_cells axi_reset_delay*]
    foreach master $reset_delay_cells {
        replace_cell $delay_cell $master
        estimate_parasitics -placement
        set slack [reset_branch_slack $axi_reset_net]
        puts [format "cts: reset branch min slack %.3f ns with %s" $slack $master]
        if {$slack >= $reset_delay_margin} break
    }
    set_dont_touch $delay_cell
    set_dont_touch [get_nets -of_objects [get_ports rst_n]]
    set_dont_touch [get_nets axi_reset_delay*]
}

detailed_placement
check_placement -verbose -report_file_name $reports/placement_faults_cts.rpt
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

report_stage cts

save_stage 5_cts
