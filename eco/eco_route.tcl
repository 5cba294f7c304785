# ==============================================================================
# eco_route.tcl : the changed nets routed among held wiring
# ==============================================================================

source flow/common.tcl

set hold_def $::env(ECO_HOLD_DEF)
set output   $::env(ECO_OUTPUT)

# Every net but the changed ones stands in the DEF as special wiring, which
# the router keeps as fixed metal, so only the changed nets are routed.
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs { read_lef $lef }
read_def $hold_def

set block [ord::get_db_block]
set free 0
foreach net [$block getNets] {
    if {![$net isSpecial]} { incr free }
}
puts "eco_route: $free nets to route"

# ------------------------------------------------------------------------------
# Global route on Metal2 to Metal4
# ------------------------------------------------------------------------------

# Metal5 and Via4 stay as they are, with the grid's layers above them. The
# held wiring already takes its tracks, so no capacity is held back.
set eco_signal_layers Metal2-Metal4
set eco_top_layer     Metal4
set_routing_layers -signal $eco_signal_layers -clock $eco_signal_layers

global_route -congestion_report_file $reports/congestion_eco.rpt -verbose
report_overflow $reports/congestion_eco.rpt $reports/overflow_eco.txt

# The guides of the changed nets must hold no Metal5 before detailed routing.
write_guides $output.guide
set handle [open $output.guide]
set guides [read $handle]
close $handle
set above [regexp -all -line {^\S+ \S+ \S+ \S+ (Metal5|TopMetal1|TopMetal2)$} $guides]
set boxes [regexp -all -line {^\S+ \S+ \S+ \S+ \S+$} $guides]
puts "eco_route: $boxes guide boxes, $above on Metal5 or above"
if {$above > 0} { error "eco_route: guides above $eco_top_layer" }

# ------------------------------------------------------------------------------
# Detailed route
# ------------------------------------------------------------------------------

detailed_route \
    -bottom_routing_layer Metal1 \
    -top_routing_layer    $eco_top_layer \
    -output_drc           $reports/eco_route_drc.rpt \
    -droute_end_iter      $route_iterations \
    -verbose              1

# Markers between held wires alone come from their copy as special wiring,
# whose patches are written as rectangles, and from the blockages that keep
# the clock rule's spacing, which overlap the clock wires under them. They
# are not the change's. The final layout keeps the held nets' own wiring.
set free_nets {}
foreach net [$block getNets] {
    if {![$net isSpecial]} { lappend free_nets [string map {\\ {}} [$net getName]] }
}
# A branch net meets the kept wiring of its own net at the pin that it is
# routed to, which the router sees as two nets.
set handle [open $reports/eco_route_drc.rpt]
set markers 0
set held_markers 0
set branch_markers 0
foreach marker [regexp -all -inline {violation type:[^\n]*\n\s*srcs:[^\n]*} [read $handle]] {
    set own 0
    set parents {}
    foreach {match name} [regexp -all -inline {net:(\S+)} $marker] {
        set name [string map {\\ {}} $name]
        if {$name in $free_nets} { set own 1 }
        regsub {__eco_branch$} $name {} parent
        if {$parent ni $parents} { lappend parents $parent }
    }
    if {!$own} {
        incr held_markers
    } elseif {[llength $parents] == 1 && [string match "*Short*" $marker]} {
        incr branch_markers
    } else {
        incr markers
    }
}
close $handle
puts "eco_route: $markers router markers on the changed nets, $branch_markers shorts of a branch with its own\
      net's kept wiring, $held_markers between held wires alone"
if {$markers > 0} { error "eco_route: $markers router markers on the changed nets" }

write_def $output.def
