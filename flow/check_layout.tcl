# ==============================================================================
# check_layout.tcl : macro, placement and supply checks of a placed stage
# ==============================================================================

source flow/common.tcl

set stage  $::env(STAGE)
set faults {}

read_libraries
read_db $results/$stage.odb

set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

set core    [$block getCoreArea]
set die     [$block getDieArea]
set notch_x [expr {[$die xMax] - round($notch_width_share * ([$die xMax] - [$die xMin]))}]
set notch_y [expr {[$die yMax] - round($notch_height_share * ([$die yMax] - [$die yMin]))}]
set macro_boxes {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set box  [$inst getBBox]
    if {[$inst getOrient] ni {R0 MX}} {
        lappend faults "macro $name: orientation [$inst getOrient], R0 or MX expected"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend faults "macro $name: status [$inst getPlacementStatus], not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend faults "macro $name: outside the core"
    }
    if {[$box xMax] > $notch_x && [$box yMax] > $notch_y} {
        lappend faults "macro $name: in the notch"
    }
    foreach other $macro_boxes {
        lassign $other other_name x0 y0 x1 y1
        if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
            lappend faults "macro $name: overlaps $other_name"
        }
    }
    lappend macro_boxes [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
puts "checks: [llength $macro_boxes] macros"

# ------------------------------------------------------------------------------
# Placement and supply
# ------------------------------------------------------------------------------

if {[catch {check_placement -verbose -report_file_name $reports/check_placement_$stage.rpt} message]} {
    lappend faults "placement: $message"
}

foreach net [list $power_net $ground_net] {
    if {[catch {check_power_grid -net $net -error_file $reports/check_grid_$net.rpt} message]} {
        lappend faults "grid $net: $message"
    }
}

set unconnected 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr unconnected
            if {$unconnected <= 5} { lappend faults "supply pin [$inst getName]/[[$iterm getMTerm] getName] unconnected" }
        }
    }
}

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------

set verdict [open $reports/checks_${stage}_layout.txt w]
foreach fault $faults { puts $verdict $fault }
puts $verdict "faults [llength $faults]"
close $verdict

if {[llength $faults]} {
    foreach fault $faults { puts "checks: $fault" }
    error "checks: [llength $faults] fault(s) in $stage"
}
puts "checks: $stage passes"
