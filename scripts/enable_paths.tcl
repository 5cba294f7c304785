# ==============================================================================
# enable_paths.tcl : setup slack into the clock gates' enables
# ==============================================================================

source flow/settings.tcl
source flow/clock_gates.tcl
source scripts/stage_session.tcl

set database $::env(DATABASE)
set sdc      $::env(CHECK_SDC)
set stage    $::env(STAGE)
set mode     $::env(MODE)
set report   $::env(ENABLE_REPORT)
set plant    [expr {[info exists ::env(PLANT)] ? $::env(PLANT) : ""}]
set label    "$stage $mode"

if {$stage ni {placed tree}} {
    puts "enable_paths: FAIL stage '$stage', placed or tree expected"
    exit 1
}

# ------------------------------------------------------------------------------
# Session
# ------------------------------------------------------------------------------

# The placed design is timed with ideal clocks and the placement's latencies
# at the gates, the design behind the tree with propagated clocks.
set has_tree [open_stage_session enable_paths $database $sdc]
if {$stage eq "tree" && !$has_tree} {
    puts "enable_paths: FAIL $label: no clock tree in $database"
    exit 1
}
if {$stage eq "placed" && $has_tree} {
    puts "enable_paths: FAIL $label: $database holds a clock tree"
    exit 1
}
if {$stage eq "placed"} {
    set_gate_latencies enable_paths
}

# ------------------------------------------------------------------------------
# Trees behind the gates
# ------------------------------------------------------------------------------

# A planted fault for the check's own test: the sinks of the first gate's
# tree are moved onto the gate's output net, in this session only.
if {$plant eq "flat_gate"} {
    set gate [lindex [clock_gates] 0]
    set gate_net [[$gate findITerm $clock_gate_output_pin] getNet]
    set queue [list $gate_net]
    set moved 0
    while {[llength $queue]} {
        set net   [lindex $queue end]
        set queue [lrange $queue 0 end-1]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[passes_clock $inst]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal]} { lappend queue [$output getNet] }
                }
            } elseif {$net ne $gate_net} {
                $iterm disconnect
                $iterm connect $gate_net
                incr moved
            }
        }
    }
    puts "enable_paths: planted $moved sinks of [$gate getName] on its output net"
} elseif {$plant ne ""} {
    puts "enable_paths: FAIL unknown fault '$plant'"
    exit 1
}

set failed 0
if {$stage eq "tree"} {
    set sinks 0
    set own 0
    set flat {}
    set worst 0
    set worst_net ""
    foreach tree [gate_trees] {
        lassign $tree gate gate_sinks cells fanout net
        incr sinks $gate_sinks
        if {$cells} { incr own }
        if {$fanout > $cts_cluster_size} { lappend flat "$gate ($fanout on $net)" }
        if {$fanout > $worst} {
            set worst $fanout
            set worst_net $net
        }
    }
    puts [format "enable_paths: %s: %d sinks behind the gates, %d gates with a tree of their own, largest fanout %d on %s" \
        $label $sinks $own $worst $worst_net]
    foreach entry [lrange $flat 0 9] {
        puts "enable_paths: FAIL $label: a net behind $entry drives over $cts_cluster_size loads"
    }
    if {[llength $flat]} { set failed 1 }
}

# ------------------------------------------------------------------------------
# Enable slack
# ------------------------------------------------------------------------------

set enables [enable_slacks]
set timed    [lsearch -all -inline -index 2 $enables timed]
set constant [lsearch -all -inline -index 2 $enables constant]
set untimed  [lsearch -all -inline -index 2 $enables untimed]
set short    [lmap entry $timed { if {[lindex $entry 1] >= $enable_setup_target} continue; set entry }]

if {![llength $enables]} {
    puts "enable_paths: FAIL $label: no clock gates in $database"
    exit 1
}

set handle [open $report w]
puts $handle "# $label, $database, [file tail $sdc], slow corner"
foreach entry $enables {
    lassign $entry gate slack state
    puts $handle [format "%-9s %8s  %s" $state [expr {$slack eq "" ? "-" : [format %.3f $slack]}] $gate]
}
close $handle

foreach entry [lrange $timed 0 9] {
    lassign $entry gate slack
    puts [format "enable_paths: %s %8.3f  %s" $label $slack $gate]
}
foreach entry $untimed {
    puts "enable_paths: FAIL $label: the enable of [lindex $entry 0] is untimed"
}
if {[llength $untimed]} { set failed 1 }

set worst [expr {[llength $timed] ? [format %.3f [lindex $timed 0 1]] : "-"}]
puts [format "enable_paths: %s %s: %d gates, %d timed, %d held by the mode, %d untimed, worst %s ns, %d under %.2f ns" \
    [expr {$failed ? "FAIL" : "PASS"}] $label [llength $enables] [llength $timed] [llength $constant] \
    [llength $untimed] $worst [llength $short] $enable_setup_target]
exit $failed
