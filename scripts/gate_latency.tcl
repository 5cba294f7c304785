# ==============================================================================
# gate_latency.tcl : clock gate arrivals of a built tree as a table
# ==============================================================================

source flow/settings.tcl
source flow/clock_gates.tcl
source scripts/stage_session.tcl

set database $::env(DATABASE)
set sdc      $::env(CHECK_SDC)
set run      $::env(RUN_NAME)
set table    $::env(TABLE)

if {$run eq ""} {
    puts "gate_latency: FAIL no run named"
    exit 1
}
if {![open_stage_session gate_latency $database $sdc]} {
    puts "gate_latency: FAIL no clock tree in $database"
    exit 1
}

# ------------------------------------------------------------------------------
# Mean register arrival by clock
# ------------------------------------------------------------------------------

set means {}
foreach clock [all_clocks] {
    set name [get_name $clock]
    dict set means $name [mean_clock_arrival $name]
}

# ------------------------------------------------------------------------------
# Arrival at each gate, midway between early and late
# ------------------------------------------------------------------------------

set arrivals {}
set advances {}
foreach cell [gate_cells] {
    set name [get_full_name $cell]
    set pin [gate_pin $cell $clock_gate_clock_pin]
    set clocks [get_property $pin clocks]
    if {[llength $clocks] != 1} {
        puts "gate_latency: FAIL $name/$clock_gate_clock_pin is reached by [llength $clocks] clocks"
        exit 1
    }
    set clock [get_name [lindex $clocks 0]]
    set early [get_property $pin arrival_min_rise]
    set late  [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late] || abs($late) > 1e20} {
        puts "gate_latency: FAIL no clock arrival at $name/$clock_gate_clock_pin"
        exit 1
    }
    set arrival [expr {($early + $late) / 2.0}]
    lappend arrivals [list $name $clock $arrival]
    lappend advances [expr {$arrival - [dict get $means $clock]}]
}
if {![llength $arrivals]} {
    puts "gate_latency: FAIL no clock gates in $database"
    exit 1
}
set advances [lsort -real $advances]
set default [expr {[tcl::mathop::+ {*}$advances] / [llength $advances]}]

# ------------------------------------------------------------------------------
# Table
# ------------------------------------------------------------------------------

set rule [string repeat = 78]
set handle [open $table w]
puts $handle "# $rule"
puts $handle "# [file tail $table] : clock gate arrivals of $run, by scripts/gate_latency.tcl"
puts $handle "# $rule"
puts $handle ""
puts $handle "# Read from $database with [file tail $sdc], slow corner, propagated"
puts $handle "# clocks and wires estimated from placement. Times in ns."
puts $handle ""
puts $handle "# Mean register arrival by clock"
puts $handle "set gate_latency_means \{"
dict for {clock mean} $means {
    puts $handle [format "    %-12s %.3f" $clock $mean]
}
puts $handle "\}"
puts $handle ""
puts $handle "# Gate arrival less its clock's mean, for gates that the table lacks: the"
puts $handle [format "# mean over the %d gates below, which range from %.3f to %.3f." \
    [llength $advances] [lindex $advances 0] [lindex $advances end]]
puts $handle [format "set gate_latency_default %.3f" $default]
puts $handle ""
puts $handle "# Gate, its clock and the arrival at its clock pin"
puts $handle "set gate_latency_arrivals \{"
set width [tcl::mathfunc::max {*}[lmap entry $arrivals {string length [lindex $entry 0]}]]
foreach entry [lsort -dictionary -index 0 $arrivals] {
    lassign $entry name clock arrival
    puts $handle [format "    %-*s {%s %.3f}" [expr {$width + 2}] "{$name}" $clock $arrival]
}
puts $handle "\}"
close $handle

puts [format "gate_latency: %d gates, advance %.3f to %.3f ns, default %.3f ns, written to %s" \
    [llength $arrivals] [lindex $advances 0] [lindex $advances end] $default $table]
