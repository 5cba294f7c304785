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

# The macro clock pins stay sinks of the tree builder, which clocks them
# ahead of the registers on subtrees of their own. At 8.0 ns the read from a
# macro into its first register needs that lead, and the macros' inputs,
# whose hold is long, want it too (the floorplan description, section 6.1).
estimate_parasitics -placement

clock_tree_synthesis \
    -sink_clustering_size         $cts_cluster_size \
    -sink_clustering_max_diameter $cts_cluster_diameter \
    -max_slew                     $cts_sink_slew \
    -max_skew                     $cts_max_skew \
    -apply_ndr                    $cts_ndr

# The tree builder traces through the clock gates and builds below each. A
# gate with more sinks than a leaf drives needs a tree of its own.
set gated_sinks 0
set own_trees 0
set worst_gated 0
set worst_gated_net ""
set flat_gates {}
foreach tree [gate_trees] {
    lassign $tree gate sinks cells fanout net
    incr gated_sinks $sinks
    if {$cells} { incr own_trees }
    if {$fanout > $worst_gated} {
        set worst_gated $fanout
        set worst_gated_net $net
    }
    if {$fanout > $cts_cluster_size} { lappend flat_gates $gate }
}
puts [format "cts: %d clock gates, %d with a tree of their own, %d sinks behind them, largest fanout %d on %s" \
    [llength [clock_gates]] $own_trees $gated_sinks $worst_gated $worst_gated_net]
if {[llength $flat_gates]} {
    puts "cts: [llength $flat_gates] clock gates drive over $cts_cluster_size loads on a net: [lrange $flat_gates 0 9]"
}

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

# rst_n clears three synchronizers. The core clock's and the AXI clock's
# need delay for their removal checks, and each gets a branch of its own for
# hold buffers. The ready flag's synchronizer drops the AXI ready outputs and
# must do so within the AXI output budget of the assertion, so it stays on
# the port net, which is closed to repair.
proc reset_sync_names {prefix {pin RESET_B}} {
    set pins {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string first $prefix [$inst getName]] != 0} continue
        if {[$inst findITerm RESET_B] eq "NULL"} continue
        lappend pins [$inst getName]/$pin
    }
    if {[llength $pins] != 2} { error "reset branch: [llength $pins] pins for $prefix, 2 expected" }
    return $pins
}

proc reset_sync_pins {prefix} {
    get_pins [reset_sync_names $prefix]
}

foreach {branch prefix} $reset_branches {
    insert_buffer -buffer_cell $reset_branch_buffer -buffer_name $branch -net_name $branch \
        -load_pins [reset_sync_pins $prefix]
}
# The ready flags' clear pins get a buffer of their own on the port net,
# beside the port's input buffer, so that the assertion reaches each ready
# output through that buffer, its flag, one gate and the output buffer.
set reset_port_net [get_nets -of_objects [get_ports rst_n]]
set ready_outputs {}
set ready_reset_names {}
set ready_clock_names {}
foreach {port prefix} $ready_flags {
    lappend ready_outputs $port
    lappend ready_reset_names {*}[reset_sync_names $prefix]
    lappend ready_clock_names {*}[reset_sync_names $prefix CLK]
}
foreach pin [get_pins $ready_reset_names] {
    set iterm [sta::sta_to_db_pin $pin]
    $iterm disconnect
    $iterm connect [sta::sta_to_db_net $reset_port_net]
}
foreach {port prefix} $ready_flags {
    insert_buffer -buffer_cell $ready_reset_buffer -load_pins [reset_sync_pins $prefix] \
        -buffer_name ready_reset_buffer -net_name ready_reset_branch
}

# The stream flags' clear pins move to the port net too, behind one small
# root buffer beside the pin, so that no delay for the core synchronizer's
# removal lies on their path and the AXI flags' branches keep their load.
set stream_reset_names {}
foreach {port prefix} $stream_flags {
    lappend stream_reset_names {*}[reset_sync_names $prefix]
}
foreach pin [get_pins $stream_reset_names] {
    set iterm [sta::sta_to_db_pin $pin]
    $iterm disconnect
    $iterm connect [sta::sta_to_db_net $reset_port_net]
}
set reset_box [[[ord::get_db_block] findBTerm rst_n] getBBox]
set stream_root_x [expr {[um [$reset_box xMax]] + 4.0}]
set stream_root_y [um [expr {([$reset_box yMin] + [$reset_box yMax]) / 2}]]
insert_buffer -buffer_cell $stream_root_buffer -load_pins [get_pins $stream_reset_names] \
    -buffer_name stream_reset_root -net_name stream_reset_root -location [list $stream_root_x $stream_root_y]
set ready_reset_cells [get_cells ready_reset_buffer*]
set ready_reset_nets  [get_nets -of_objects [get_pins $ready_reset_names]]
set_dont_touch $reset_port_net
set_dont_touch $ready_reset_nets
set_dont_touch $ready_reset_cells
puts "cts: reset branches split off, rst_n and [llength $ready_reset_nets] ready flag branches closed to repair"

# Each flag's two flip-flops, its reset buffer and its gate move beside the
# output buffer of their pin, which the port budget's 0.74 ns needs; the
# legalization below finds them rows there. The output buffer gets the size
# that is quickest into the port's load.
proc ready_gate {port} {
    set port_net [[ord::get_db_block] findNet $port]
    foreach iterm [$port_net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set buffer [$iterm getInst]
        foreach input [$buffer getITerms] {
            if {![$input isInputSignal] || [$input getNet] eq "NULL"} continue
            foreach driver [[$input getNet] getITerms] {
                if {[$driver isOutputSignal]} { return [list $buffer [$driver getInst]] }
            }
        }
    }
    error "cts: no output buffer and gate at $port"
}

# The stream flags and their gates move beside their pins the same way,
# while their reset buffers stay at the port and drive the long branches.
foreach {port prefix} [concat $ready_flags $stream_flags] {
    lassign [ready_gate $port] buffer gate
    replace_cell [get_cells [$buffer getName]] $ready_output_buffer
    set_dont_touch [get_cells [$buffer getName]]
    lassign [$buffer getLocation] x y
    set cells [list $gate]
    foreach pin [reset_sync_pins $prefix] { lappend cells [[sta::sta_to_db_pin $pin] getInst] }
    if {[lsearch -exact $stream_flags $prefix] < 0} {
        foreach driver [[[sta::sta_to_db_pin [lindex [reset_sync_pins $prefix] 0]] getNet] getITerms] {
            if {[$driver isOutputSignal]} { lappend cells [$driver getInst] }
        }
    }
    # Inward from the pin: rightward on the left and bottom edges, leftward
    # on the notch's inner edge.
    set die  [[ord::get_db_block] getDieArea]
    set step [dbu 6.0]
    if {$x > [$die xMin] + [dbu 100.0] && $y > [$die yMin] + [dbu 100.0]} {
        set step [dbu -6.0]
    }
    foreach cell $cells {
        set x [expr {$x + $step}]
        $cell setLocation $x $y
    }
    puts [format "cts: %s gate and flag beside its output buffer at (%.1f, %.1f)" $port \
        [um [lindex [$buffer getLocation] 0]] [um $y]]

    # The flag's scan neighbour can stand far away, and its wire slows the
    # clear to the gate; a buffer beside the flag takes every other load.
    set flag_q [get_pins "${prefix}\\\[1\\\]*/Q"]
    set others [lmap pin [get_pins -of_objects [get_nets -of_objects $flag_q] -filter "direction == input"] {
        if {[sta::sta_to_db_inst [get_cells -of_objects $pin]] eq $gate} continue
        set pin
    }]
    if {[llength $others]} {
        insert_buffer -buffer_cell $ready_side_buffer -load_pins $others -buffer_name ready_side_buffer \
            -net_name ready_side -location [list [um [expr {$x + $step}]] [um $y]]
    }

    # The flag's output and its gate's output are closed to repair as well,
    # since a hold buffer there adds to the reset path. The flags' clock
    # lead below leaves the ready outputs their hold.
    set_dont_touch [get_nets -of_objects $flag_q]
    set gate_cell [get_cells [string map {\\ {}} [$gate getName]]]
    set_dont_touch [get_nets -of_objects [get_pins -of_objects $gate_cell -filter "direction == output"]]
}

# Each stream flag's branch is a chain of repeaters from the root to the
# flag beside its pin, evenly spaced on the line between them, and closed
# to repair. The repair's own buffering of such a branch took 2.3 ns over
# the 3.3 mm to in_ready in twenty stages (run 50).
foreach {port prefix} $stream_flags {
    lassign [[sta::sta_to_db_pin [lindex [reset_sync_pins $prefix] 0]] getInst] flag
    lassign [$flag getLocation] flag_x flag_y
    set flag_x [um $flag_x]
    set flag_y [um $flag_y]
    set length [expr {abs($flag_x - $stream_root_x) + abs($flag_y - $stream_root_y)}]
    set stages [expr {max(1, int(ceil($length / $stream_repeater_step)))}]
    set loads [reset_sync_pins $prefix]
    for {set stage $stages} {$stage >= 1} {incr stage -1} {
        set fraction [expr {double($stage) / ($stages + 1)}]
        set x [expr {$stream_root_x + ($flag_x - $stream_root_x) * $fraction}]
        set y [expr {$stream_root_y + ($flag_y - $stream_root_y) * $fraction}]
        insert_buffer -buffer_cell $stream_repeater -load_pins $loads -buffer_name stream_repeater \
            -net_name stream_reset -location [list $x $y]
        foreach driver [[[sta::sta_to_db_pin [lindex $loads 0]] getNet] getITerms] {
            if {[$driver isOutputSignal]} { set repeater [$driver getInst] }
        }
        set loads [get_pins [$repeater getName]/A]
    }
    puts [format "cts: %s flag's branch of %d repeaters over %.0f um" $port $stages $length]
}
set stream_cells [get_cells {stream_reset_root* stream_repeater*}]
set stream_nets  [get_nets -of_objects [get_pins -of_objects $stream_cells -filter "direction == output"]]
set_dont_touch $stream_cells
set_dont_touch $stream_nets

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

# Worst hold or removal slack at the ready flags' clear pins, over the
# corners and modes of the session.
proc reset_branch_slack {} {
    global ready_reset_names
    set worst ""
    foreach pin [get_pins $ready_reset_names] {
        set slack [get_property $pin slack_min]
        if {$worst eq "" || $slack < $worst} { set worst $slack }
    }
    return $worst
}

# Worst hold slack at the ready outputs, over the corners and modes
proc ready_output_slack {} {
    global ready_outputs
    set worst ""
    foreach port $ready_outputs {
        set slack [get_property [get_ports $port] slack_min]
        if {$worst eq "" || $slack < $worst} { set worst $slack }
    }
    return $worst
}

# The net that drives the AXI clock buffer ahead of a net, where it has room
# for one more load under the fanout limit, or nothing. A net already at the
# limit is passed over for the net ahead of its own driver.
proc earlier_clock_net {net} {
    global cts_cluster_size
    while {$net ne ""} {
        set next ""
        foreach driver [$net getITerms] {
            if {![$driver isOutputSignal]} continue
            set inst [$driver getInst]
            set name [$inst getName]
            if {![string match axi_clock_* $name] && ![string match clkbuf_*_s_axi_aclk $name]} { return "" }
            foreach iterm [$inst getITerms] {
                if {![$iterm isInputSignal] || [set earlier [$iterm getNet]] eq "NULL"} continue
                if {[llength [$earlier getITerms]] <= $cts_cluster_size} { return $earlier }
                set next $earlier
                break
            }
        }
        set net $next
    }
    return ""
}

# The trim buffer ahead of the flags' clock buffer taken out again: the
# clock buffer's input goes back to the trim buffer's input net.
proc remove_clock_trim {} {
    set block [ord::get_db_block]
    foreach inst [$block getInsts] {
        if {![string match ready_clock_trim* [$inst getName]]} continue
        set input  [[$inst findITerm A] getNet]
        set output [[$inst findITerm X] getNet]
        foreach iterm [$output getITerms] {
            if {[$iterm getInst] eq $inst} continue
            $iterm disconnect
            $iterm connect $input
        }
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $output
    }
    estimate_parasitics -placement
}

# The flags' removal checks are met by clocking their flip-flops early
# rather than by delay on rst_n, which the assertion would pay. A clock
# buffer of their own takes their clock pins. Its input may move up the AXI
# clock tree by up to ready_clock_lead_max buffers, its size trims the lead,
# and a trim buffer ahead of it delays the flags' clock by one more stage
# while the size still drives their six clock pins. The ready outputs' hold
# bounds the lead. Every lead, size and trim is tried, and the one whose
# worse of removal and output hold is best is kept, since the slacks do not
# grow steadily with the lead.
set slack [reset_branch_slack]
puts [format "cts: ready flags min slack %.3f ns, ready outputs hold %.3f ns" $slack [ready_output_slack]]
if {$slack < $reset_delay_margin} {
    set clock_iterms [lmap pin [get_pins $ready_clock_names] { sta::sta_to_db_pin $pin }]
    set first_net [[lindex $clock_iterms 0] getNet]
    foreach iterm $clock_iterms {
        $iterm disconnect
        $iterm connect $first_net
    }
    insert_buffer -buffer_cell $balance_buffer -load_pins [get_pins $ready_clock_names] \
        -buffer_name ready_clock_buffer -net_name ready_clock
    set clock_buffer [$block findInst [get_full_name [get_cells ready_clock_buffer*]]]
    set clock_input  [$clock_buffer findITerm A]
    set clock_cell   [get_cells ready_clock_buffer*]
    set clock_name   [get_full_name $clock_cell]
    lassign [$clock_buffer getLocation] clock_x clock_y

    set lead_nets [list [$clock_input getNet]]
    while {[llength $lead_nets] <= $ready_clock_lead_max} {
        set earlier [earlier_clock_net [lindex $lead_nets end]]
        if {$earlier eq ""} break
        lappend lead_nets $earlier
    }

    set best_worst ""
    foreach trim {0 1} {
        set input $clock_input
        if {$trim} {
            insert_buffer -buffer_cell $ready_clock_trim_cell -load_pins [get_pins $clock_name/A] \
                -buffer_name ready_clock_trim -net_name ready_clock_trim \
                -location [list [um $clock_x] [um $clock_y]]
            set input [[$block findInst [get_full_name [get_cells ready_clock_trim*]]] findITerm A]
        }
        for {set lead 0} {$lead < [llength $lead_nets]} {incr lead} {
            $input disconnect
            $input connect [lindex $lead_nets $lead]
            foreach master $ready_clock_buffer_cells {
                replace_cell $clock_cell $master
                estimate_parasitics -placement
                set removal [reset_branch_slack]
                set hold    [ready_output_slack]
                set worst   [expr {min($removal, $hold)}]
                puts [format "cts: ready flags' clock %d level(s) up, %s%s, removal %.3f ns, output hold %.3f ns" \
                    $lead $master [expr {$trim ? " behind $ready_clock_trim_cell" : ""}] $removal $hold]
                if {$best_worst eq "" || $worst > $best_worst} {
                    set best [list $trim $lead $master]
                    set best_worst $worst
                }
            }
        }
        if {$trim} { remove_clock_trim }
    }

    lassign $best best_trim best_lead best_master
    set input $clock_input
    if {$best_trim} {
        insert_buffer -buffer_cell $ready_clock_trim_cell -load_pins [get_pins $clock_name/A] \
            -buffer_name ready_clock_trim -net_name ready_clock_trim \
            -location [list [um $clock_x] [um $clock_y]]
        set input [[$block findInst [get_full_name [get_cells ready_clock_trim*]]] findITerm A]
    }
    $input disconnect
    $input connect [lindex $lead_nets $best_lead]
    if {$best_trim} { set_dont_touch [get_cells ready_clock_trim*] }
    replace_cell $clock_cell $best_master
    estimate_parasitics -placement
    set slack [reset_branch_slack]
    set_dont_touch $clock_cell
    puts [format "cts: ready flags' clock %d level(s) up on %s, %s%s kept, worse of removal and output hold %.3f ns" \
        $best_lead [[lindex $lead_nets $best_lead] getName] $best_master \
        [expr {$best_trim ? " behind $ready_clock_trim_cell" : ""}] $best_worst]
}

# What the lead leaves comes from one delay cell on the port's net ahead
# of the flags' buffers, the shortest of reset_delay_cells that leaves the
# margin.
if {$slack < $reset_delay_margin} {
    unset_dont_touch $reset_port_net
    unset_dont_touch $ready_reset_cells
    insert_buffer -buffer_cell [lindex $reset_delay_cells 0] -load_pins [get_pins -of_objects $ready_reset_cells -filter "direction == input"] \
        -buffer_name ready_reset_delay -net_name ready_reset_delay
    set delay_cell [get_cells ready_reset_delay*]
    foreach master $reset_delay_cells {
        replace_cell $delay_cell $master
        estimate_parasitics -placement
        set slack [reset_branch_slack]
        puts [format "cts: ready flags min slack %.3f ns with %s" $slack $master]
        if {$slack >= $reset_delay_margin} break
    }
    set_dont_touch $delay_cell
    set_dont_touch $reset_port_net
    set_dont_touch $ready_reset_cells
    set_dont_touch [get_nets ready_reset_delay*]
}

detailed_placement
check_placement -verbose -report_file_name $reports/placement_faults_cts.rpt
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

report_stage cts

save_stage 5_cts
