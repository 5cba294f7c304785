# ==============================================================================
# clock_skew.tcl : core-clock arrival spread at one corner
# ==============================================================================

source flow/settings.tcl

set database $::env(DATABASE)
set sdc      $::env(CHECK_SDC)
set corner   $::env(CORNER)
set limit    $::env(SKEW_LIMIT_NS)
set clock    $scan_core_clock

# A built tree keeps every clock net under the library's fanout limit of 8.
# A net with more loads than this shows that no tree has been built.
set tree_fanout_limit 64

set_thread_count 4

# ------------------------------------------------------------------------------
# Libraries of the corner
# ------------------------------------------------------------------------------

set corners {
    slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C}
    fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C}
}
if {![dict exists $corners $corner]} {
    puts "clock_skew: FAIL unknown corner '$corner'"
    exit 1
}
lassign [dict get $corners $corner] cell_view macro_view

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs { read_lef $lef }
read_liberty $kit/sg13g2_stdcell/lib/$cell_view.lib
foreach macro $macros { read_liberty $kit/sg13g2_sram/lib/${macro}_$macro_view.lib }

# ------------------------------------------------------------------------------
# Database
# ------------------------------------------------------------------------------

if {![file exists $database]} {
    puts "clock_skew: FAIL no database $database"
    exit 1
}
if {[string match *.odb $database]} {
    read_db $database
} else {
    read_def $database
}
read_sdc $sdc
source $platform_dir/setRC.tcl

# ------------------------------------------------------------------------------
# Clock network from the port
# ------------------------------------------------------------------------------

set block [ord::get_db_block]
set port  [$block findBTerm $clock]
if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    puts "clock_skew: FAIL no net on the clock port $clock"
    exit 1
}

# Buffers, inverters and clock gates pass the clock on. Every other load
# ends the walk.
set queue        [list [$port getNet]]
set seen         [dict create]
set worst_fanout 0
set worst_net    ""
set tree_cells   0
while {[llength $queue]} {
    set net   [lindex $queue end]
    set queue [lrange $queue 0 end-1]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1

    set loads 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        incr loads
        set inst   [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master] ||
            [string match sg13g2_*lgcp_* $master]} {
            incr tree_cells
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend queue [$output getNet] }
            }
        }
    }
    if {$loads > $worst_fanout} {
        set worst_fanout $loads
        set worst_net    [$net getName]
    }
}
puts [format "clock_skew: %s network, %d nets, %d buffers, inverters and gates, largest fanout %d on %s" \
          $clock [dict size $seen] $tree_cells $worst_fanout $worst_net]
if {$worst_fanout > $tree_fanout_limit} {
    puts "clock_skew: FAIL no clock tree in $database: net $worst_net drives $worst_fanout loads,\
          over the $tree_fanout_limit that a built tree allows. Skew is judged after the clock tree stage."
    exit 1
}

# ------------------------------------------------------------------------------
# Arrival at the sinks
# ------------------------------------------------------------------------------

# Skew is the spread of the tree alone, so on-chip variation is taken off.
unset_timing_derate
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set sinks [all_registers -clock [get_clocks $clock] -clock_pins -edge_triggered]
set macro_pins 0
foreach cell [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*"] {
    foreach pin [get_pins -of_objects $cell] {
        if {[string match *CLK [get_property $pin lib_pin_name]] && [lsearch -exact $sinks $pin] < 0 &&
            [get_property $pin arrival_max_rise] ne ""} {
            lappend sinks $pin
        }
    }
}

set earliest ""
set latest   ""
foreach pin $sinks {
    if {[string match RM_IHPSG13_* [get_property [get_property $pin instance] ref_name]]} { incr macro_pins }
    set early [get_property $pin arrival_min_rise]
    set late  [get_property $pin arrival_max_rise]
    if {$early eq "" || $late eq ""} {
        puts "clock_skew: FAIL no clock arrival at [get_full_name $pin]"
        exit 1
    }
    if {$earliest eq "" || $early < $earliest} { set earliest $early; set earliest_pin [get_full_name $pin] }
    if {$latest eq ""   || $late > $latest}    { set latest $late;   set latest_pin   [get_full_name $pin] }
}
if {[llength $sinks] == 0} {
    puts "clock_skew: FAIL no sinks of $clock"
    exit 1
}

set skew [expr {$latest - $earliest}]
puts [format "clock_skew: corner %s, %d sinks (%d macro clock pins)" $corner [llength $sinks] $macro_pins]
puts [format "clock_skew: earliest %.3f ns at %s" $earliest $earliest_pin]
puts [format "clock_skew: latest   %.3f ns at %s" $latest $latest_pin]
if {$skew > $limit} {
    puts [format "clock_skew: FAIL corner %s skew %.3f ns, over %.3f ns" $corner $skew $limit]
    exit 1
}
puts [format "clock_skew: PASS corner %s skew %.3f ns, limit %.3f ns" $corner $skew $limit]
