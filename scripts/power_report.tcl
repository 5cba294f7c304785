# ==============================================================================
# power_report.tcl : power of the routed netlist from simulated activity
# ==============================================================================

source flow/settings.tcl

set netlist    $::env(NETLIST)
set spef       $::env(SPEF)
set activity   $::env(ACTIVITY)
set corner     $::env(CORNER)
set sdc        $::env(CHECK_SDC)
set out        $::env(POWER_OUT)

set_thread_count 4

foreach input [list $netlist $spef $activity $sdc] {
    if {![file exists $input]} {
        puts "power_report: FAIL missing file $input"
        exit 1
    }
}

# ------------------------------------------------------------------------------
# Libraries of the corner
# ------------------------------------------------------------------------------

switch $corner {
    typ     { set corner_name typ_1p20V_25C;   set macro_corner typ_1p20V_25C }
    slow    { set corner_name slow_1p08V_125C; set macro_corner slow_1p08V_125C }
    default { puts "power_report: FAIL unknown corner $corner"; exit 1 }
}

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs { read_lef $lef }
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_${corner_name}.lib
foreach macro $macros { read_liberty $kit/sg13g2_sram/lib/${macro}_${macro_corner}.lib }

# ------------------------------------------------------------------------------
# Netlist, constraints, parasitics and activity
# ------------------------------------------------------------------------------

read_verilog $netlist
link_design $top
read_sdc $sdc
set_propagated_clock [all_clocks]
read_spef $spef
read_saif -scope $top $activity

puts "power_report: corner $corner_name netlist $netlist"
puts "power_report: parasitics $spef"
puts "power_report: activity $activity"

report_activity_annotation
report_activity_annotation -report_unannotated > $out/unannotated.txt

# ------------------------------------------------------------------------------
# Groups of the analysis and power of every instance
# ------------------------------------------------------------------------------

puts "power_report: groups"
report_power -digits 6
report_power -instances [get_cells *] -digits 8 > $out/instances.txt

# Cells with an output in a clock network: tree buffers, clock gates and the
# flow's own clock buffers.
set handle [open $out/clock_cells.txt w]
foreach cell [get_cells *] {
    foreach pin [get_pins -of_objects $cell -filter "direction==output"] {
        if {[sta::is_clock $pin]} {
            puts $handle [get_full_name $cell]
            break
        }
    }
}
close $handle

puts "power_report: done"
