# ==============================================================================
# check_constraints.tcl : constraint checks of a placed stage in one mode
# ==============================================================================

source flow/common.tcl

set stage  $::env(STAGE)
set mode   $::env(MODE)
set sdc    constraints/$mode.sdc
if {[info exists ::env(MODE_SDC)]} { set sdc $::env(MODE_SDC) }
set faults {}

read_libraries
read_db $results/$stage.odb
source $platform_dir/setRC.tcl

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------

# A constraint that matches nothing only warns in the timer, so the warnings
# of read_sdc are read back and counted.
with_output_to_variable sdc_log { read_sdc $sdc }
set unmatched [regexp -all -line {^.*(not found|matches nothing|no match).*$} $sdc_log]
if {$unmatched} {
    lappend faults "$mode: $unmatched constraint(s) match nothing"
    puts $sdc_log
}

estimate_parasitics -placement
with_output_to_variable setup_log {
    check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
}
set report [open $reports/check_setup_$mode.rpt w]
puts $report $setup_log
close $report

# The spare flip-flops' clock pins are tied low, so the timer lists them as
# unclocked. Those lines, and the warning that heads them when it counts
# nothing else, are taken out; every other line is a fault.
set spare_pins 0
set kept {}
foreach line [split [string trim $setup_log] \n] {
    if {[regexp "^\\s+${spare_prefix}_\\d+_\\S+/CLK\$" $line]} {
        incr spare_pins
        continue
    }
    lappend kept $line
}
if {[llength $kept] == 1 && [regexp {^Warning: There are (\d+) unclocked register/latch pins\.$} [lindex $kept 0] -> count]
    && $count == $spare_pins} {
    set kept {}
}
puts "checks: $spare_pins spare flip-flop clock pins left out of the unclocked list"
if {[llength $kept]} {
    lappend faults "$mode: check_setup reports [llength $kept] line(s), see check_setup_$mode.rpt"
}

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------

set verdict [open $reports/checks_${stage}_$mode.txt w]
foreach fault $faults { puts $verdict $fault }
puts $verdict "faults [llength $faults]"
close $verdict

if {[llength $faults]} {
    foreach fault $faults { puts "checks: $fault" }
    error "checks: [llength $faults] fault(s) in $stage, mode $mode"
}
puts "checks: $stage passes in mode $mode"
