# ==============================================================================
# clock_levels.tcl : depth of a clock tree by sink, and what makes it deep
# ==============================================================================

# Walks the tree of one clock port through buffers, inverters and clock gates
# to its sinks, and writes one line per sink: the cells on its path by kind,
# the sink's kind and name, and the path's cells. Insertion delays are those
# of the slow corner with estimated wires. scripts/clock_levels.py sums it up.

source flow/settings.tcl
source scripts/stage_session.tcl

set database $::env(DATABASE)
set sdc      $::env(CHECK_SDC)
set output   $::env(LEVELS)
set tree_port clk
if {[info exists ::env(CLOCK_PORT)]} { set tree_port $::env(CLOCK_PORT) }

if {![open_stage_session clock_levels $database $sdc]} {
    puts "clock_levels: FAIL no clock tree in $database"
    exit 1
}

set block [ord::get_db_block]
set bterm [$block findBTerm $tree_port]
if {$bterm eq "NULL"} {
    puts "clock_levels: FAIL no port $tree_port"
    exit 1
}

# kind of a cell on the tree
proc stage_kind {inst} {
    set master [[$inst getMaster] getName]
    set name   [$inst getName]
    if {[string match *lgcp* $master]} { return gate }
    if {[string match clkbuf_* $name] || [string match clkload* $name]} { return tree }
    if {[string match *inv* $master]} { return inverter }
    return buffer
}

# kind of a sink
proc sink_kind {inst pin} {
    set master [$inst getMaster]
    if {[$master isBlock]} { return "macro:$pin" }
    if {[string match spare_* [$inst getName]]} { return spare }
    return register
}

set handle [open $output w]
puts $handle "# port $tree_port"
set sinks 0
# queue entries: net, list of {cell kind master} on the way
set queue [list [list [$bterm getNet] {}]]
while {[llength $queue]} {
    lassign [lindex $queue 0] net trail
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst   [$iterm getInst]
        set master [$inst getMaster]
        set pin    [[$iterm getMTerm] getName]
        set kind   ""
        if {![$master isBlock] && ![$master isSequential] || [string match *lgcp* [$master getName]]} {
            set kind [stage_kind $inst]
        }
        if {$kind ne "" && ![string match *mux* [$master getName]]} {
            set step [list [$inst getName] $kind [$master getName]]
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                    lappend queue [list [$out getNet] [concat $trail [list $step]]]
                }
            }
            continue
        }
        set full "[$inst getName]/$pin"
        set sta_pin [get_pins -quiet $full]
        if {![llength $sta_pin]} {
            puts "clock_levels: FAIL no timing pin $full"
            exit 1
        }
        set arrival [format %.3f [get_property $sta_pin arrival_max_rise]]
        set counts [dict create tree 0 buffer 0 inverter 0 gate 0]
        foreach step $trail { dict incr counts [lindex $step 1] }
        puts $handle [format "%d %d %d %d %d %s %s %s %s" [llength $trail] [dict get $counts tree] \
            [dict get $counts buffer] [dict get $counts inverter] [dict get $counts gate] \
            $arrival [sink_kind $inst $pin] $full [join [lmap step $trail {lindex $step 0}] ,]]
        incr sinks
    }
}
close $handle
puts "clock_levels: $sinks sinks of $tree_port written to $output"
