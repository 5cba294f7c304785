# ==============================================================================
# eco.tcl : release 1.2's logic change on the routed database of release 1.1
# ==============================================================================

# Release 1.2 judges the queue's fullness after the release of the same edge:
# full = count[2] & ~free. In the netlist of release 1.1, count[2] itself is
# the queue's full output, and it feeds two gates as full: the one that
# decides the push (and with it the tail, the count and the entries' writes)
# and the one that refuses the write (SLVERR and STATUS.OVERFLOW). Its other
# loads, the count's next state, the filled test, the STATUS read and the
# scan chain, keep count[2]. The complement of free already stands as one net,
# the output of the gate that steps the head. The ECO adds one AND gate of
# count[2] and that net beside those gates, moves the two loads onto its
# output, and leaves every other cell where it stands. Only the nets whose
# pins changed are routed again.

source flow/common.tcl

# The complement of the queue's free in the netlist of release 1.1, the gate
# output that steps the head, and the two pins that take count[2] as the
# queue's full output (the push decision and the refusal). Each is checked
# against the database below before anything changes.
set eco_not_free_net   _01912_
set eco_full_load_pins {_19436_/A_N _36590_/A}
set eco_gate_cell      sg13g2_and2_1
set eco_gate_name      eco_queue_full
set eco_net_name       eco_full

set start  $::env(ECO_START)
set output $::env(ECO_OUTPUT)

load_tree_stage $start

set block [ord::get_db_block]
set db    [ord::get_db]
set_routing_layers -signal $signal_layers -clock $clock_layers

# ------------------------------------------------------------------------------
# The nets and pins of the change
# ------------------------------------------------------------------------------

# count[2] of the queue, the complement of free, and the two pins that take
# count[2] as the queue's full output. Each is checked against the database
# before anything changes.
set full_net_name      {u_queue.count[2]}
set not_free_net_name  $eco_not_free_net
set full_load_pins     $eco_full_load_pins

set full_net [$block findNet $full_net_name]
if {$full_net eq "NULL"} { error "eco: no net $full_net_name" }
set full_driver ""
foreach iterm [$full_net getITerms] {
    if {[$iterm isOutputSignal]} { set full_driver [string map {\\ {}} [[$iterm getInst] getName]] }
}
if {![string match {u_queue.count\[2\]*} $full_driver]} {
    error "eco: $full_net_name is driven by '$full_driver', not by the count register"
}

set not_free_net [$block findNet $not_free_net_name]
if {$not_free_net eq "NULL"} { error "eco: no net $not_free_net_name" }

# The complement of free steps the head: it must reach the head pointer's and
# the head burst's registers, and none of the tail's.
proc register_reach {net depth} {
    set found [dict create]
    set frontier [list $net]
    set seen [dict create]
    for {set level 0} {$level < $depth && [llength $frontier]} {incr level} {
        set next {}
        foreach current $frontier {
            foreach iterm [$current getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                set name [string map {\\ {}} [$inst getName]]
                if {[[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} {
                    dict set found [regsub {\$.*} $name ""] 1
                    continue
                }
                if {[dict exists $seen $name]} continue
                dict set seen $name 1
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend next [$output getNet] }
                }
            }
        }
        set frontier $next
    }
    return [dict keys $found]
}
set reached [register_reach $not_free_net 4]
foreach register {u_queue.head[0] u_queue.head[1] u_queue.head_burst[0]} {
    if {$register ni $reached} { error "eco: $not_free_net_name does not reach $register" }
}
foreach register $reached {
    if {[string match {u_queue.tail*} $register]} { error "eco: $not_free_net_name reaches $register" }
}

set load_iterms {}
foreach pin $full_load_pins {
    lassign [split $pin /] inst_name pin_name
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} { error "eco: no instance $inst_name" }
    set iterm [$inst findITerm $pin_name]
    if {$iterm eq "NULL" || [$iterm getNet] ne $full_net} {
        error "eco: $pin is not on $full_net_name"
    }
    lappend load_iterms $iterm
}

# The push decision reaches the tail, the refusal reaches the overflow bit.
proc output_net {iterm} {
    foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal]} { return [$output getNet] }
    }
    error "eco: [[$iterm getInst] getName] has no output"
}
set push_reach    [register_reach [output_net [lindex $load_iterms 0]] 6]
set refusal_reach [register_reach [output_net [lindex $load_iterms 1]] 6]
if {{u_queue.tail[0]} ni $push_reach} { error "eco: [lindex $full_load_pins 0] does not decide the push" }
if {{u_registers.overflow} ni $refusal_reach} { error "eco: [lindex $full_load_pins 1] does not decide the refusal" }
puts "eco: full is $full_net_name, not free is $not_free_net_name, loads [join $full_load_pins {, }]"

# ------------------------------------------------------------------------------
# The gate and its place
# ------------------------------------------------------------------------------

global_route -start_incremental

set master [$db findMaster $eco_gate_cell]
set gate   [odb::dbInst_create $block $master $eco_gate_name]
set net    [odb::dbNet_create $block $eco_net_name]
[$gate findITerm A] connect $full_net
[$gate findITerm B] connect $not_free_net
[$gate findITerm X] connect $net
foreach iterm $load_iterms {
    $iterm disconnect
    $iterm connect $net
}

# The target is the mean of the pins that the gate joins.
set pins [list]
foreach current [list $full_net $not_free_net] {
    foreach iterm [$current getITerms] {
        if {[$iterm isOutputSignal]} { lappend pins $iterm }
    }
}
lappend pins {*}$load_iterms
set sum_x 0
set sum_y 0
foreach iterm $pins {
    set box [[$iterm getInst] getBBox]
    incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
}
set target_x [expr {$sum_x / [llength $pins]}]
set target_y [expr {$sum_y / [llength $pins]}]

# Runs of fill cells side by side in one row, nearest the target first. The
# first run as wide as the gate, or wider, gives up its fill cells.
set gate_width [$master getWidth]
set fills {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $fill_cells} continue
    lappend fills [list [$inst getLocation] $inst]
}
set rows [dict create]
foreach item $fills {
    lassign $item location inst
    dict lappend rows [lindex $location 1] $inst
}
set best ""
set best_distance ""
dict for {y members} $rows {
    set members [lsort -command {apply {{a b} {expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}}}} $members]
    set run {}
    set run_end ""
    foreach inst [concat $members [list ""]] {
        if {$inst ne "" && $run_end ne "" && [lindex [$inst getLocation] 0] == $run_end} {
            lappend run $inst
        } else {
            # close the current run: take its shortest prefix that fits the gate
            set width 0
            set taken {}
            foreach member $run {
                lappend taken $member
                incr width [[$member getMaster] getWidth]
                if {$width >= $gate_width} break
            }
            if {$width >= $gate_width} {
                set x0 [lindex [[lindex $taken 0] getLocation] 0]
                set distance [expr {abs($x0 - $target_x) + abs($y - $target_y) + ($width - $gate_width) * 4}]
                if {$best_distance eq "" || $distance < $best_distance} {
                    set best_distance $distance
                    set best [list $x0 $y $taken [[lindex $taken 0] getOrient]]
                }
            }
            set run {}
            if {$inst ne ""} { set run [list $inst] }
        }
        if {$inst ne ""} {
            set run_end [expr {[lindex [$inst getLocation] 0] + [[$inst getMaster] getWidth]}]
        }
    }
}
if {$best eq ""} { error "eco: no run of fill cells as wide as $eco_gate_cell" }
lassign $best x y taken orient
set removed {}
foreach inst $taken {
    lappend removed [$inst getName]
    odb::dbInst_destroy $inst
}
$gate setOrient $orient
$gate setLocation $x $y
$gate setPlacementStatus PLACED
puts [format "eco: %s at (%.2f, %.2f) um, %.1f um from the pins' mean, in place of %s" $eco_gate_name \
    [um $x] [um $y] [um [expr {abs($x - $target_x) + abs($y - $target_y)}]] [join $removed {, }]]

# Every other cell is held while the placement is checked and legalised.
set held {}
foreach inst [$block getInsts] {
    if {$inst eq $gate} continue
    if {[$inst getPlacementStatus] in {PLACED}} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
    }
}
detailed_placement
foreach inst $held { $inst setPlacementStatus PLACED }
check_placement -verbose -report_file_name $reports/placement_faults_eco.rpt
filler_placement $fill_cells
global_connect

# ------------------------------------------------------------------------------
# Route the touched nets
# ------------------------------------------------------------------------------

set touched [list $full_net $not_free_net $net]
foreach current $touched {
    if {[$current getWire] ne "NULL"} { odb::dbWire_destroy [$current getWire] }
}
global_route -end_incremental
detailed_route \
    -top_routing_layer $route_top_layer \
    -output_drc        $reports/eco_drc.rpt \
    -droute_end_iter   $route_iterations \
    -verbose           1

set markers 0
set handle [open $reports/eco_drc.rpt]
set markers [regexp -all {violation type:} [read $handle]]
close $handle
set antennas [check_antennas -report_file $reports/antenna_eco.rpt]

set handle [open $reports/eco_checks.txt w]
puts $handle "gate            $eco_gate_name $eco_gate_cell"
puts $handle [format "location        %.2f %.2f" [um $x] [um $y]]
puts $handle "fill_removed    [join $removed { }]"
puts $handle "router_markers  $markers"
puts $handle "antenna_nets    $antennas"
close $handle

write_db  $output.odb
write_def $output.def
write_verilog -remove_cells $fill_cells $output.v

load_extraction_rules $platform_dir/IHP_rcx_patterns.rules
extract_parasitics
write_spef $output.spef
extract_parasitics -for_timing
report_stage eco
