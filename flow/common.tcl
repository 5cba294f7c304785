# ==============================================================================
# common.tcl : design loading shared by the layout stages
# ==============================================================================

source flow/settings.tcl
source flow/clock_gates.tcl
source $::env(LAYOUT_HOOKS)

set results $::env(RESULTS)
set reports $::env(REPORTS)
file mkdir $results $reports

# THREADS given to make caps the setting, so that runs beside others can
# keep to a share of the machine.
if {[info exists ::env(THREADS)] && [string is integer -strict $::env(THREADS)]} {
    set threads [expr {min($threads, $::env(THREADS))}]
}
set_thread_count $threads

proc read_libraries {} {
    global tech_lef cell_lef macro_lefs cell_lib macro_libs
    read_lef $tech_lef
    read_lef $cell_lef
    foreach lef $macro_lefs { read_lef $lef }
    read_liberty $cell_lib
    foreach lib $macro_libs { read_liberty $lib }
}

proc load_stage {odb} {
    global platform_dir
    read_libraries
    read_db $odb
    read_sdc $::env(SDC)
    source $platform_dir/setRC.tcl
}

# Both corners, for the stages from the clock tree on.
proc read_corner_libraries {} {
    global tech_lef cell_lef macro_lefs cell_lib macro_libs cell_lib_fast macro_libs_fast
    define_corners slow fast
    read_lef $tech_lef
    read_lef $cell_lef
    foreach lef $macro_lefs { read_lef $lef }
    foreach lib [list $cell_lib {*}$macro_libs] { read_liberty -corner slow $lib }
    foreach lib [list $cell_lib_fast {*}$macro_libs_fast] { read_liberty -corner fast $lib }
}

# Liberty files of one corner, cells first
proc corner_files {corner} {
    global cell_lib macro_libs cell_lib_fast macro_libs_fast
    if {$corner eq "slow"} { return [list $cell_lib {*}$macro_libs] }
    return [list $cell_lib_fast {*}$macro_libs_fast]
}

# The modes of a stage behind the clock tree: the flow's own mode file, timed
# at the two corners of read_corner_libraries, and each mode of repair_modes,
# read under its own name and timed at both corners in scenes of its own.
# Repair then works on all of them at once. Reading the flow's file under its
# mode's name replaces whatever constraints the stage read before the tree.
# The port budgets of each mode file count from the registers' mean clock
# arrival. Commands are left in the flow's mode, with its case values in
# ::case_values.
proc read_tree_modes {} {
    global repair_modes
    set ::clock_tree_built 1
    set flow_mode [file rootname [file tail $::env(SDC)]]
    read_sdc -mode $flow_mode $::env(SDC)
    set flow_case_values $::case_values
    set_propagated_clock [all_clocks]
    foreach {mode sdc} $repair_modes {
        set_mode $mode
        define_scene ${mode}_slow -mode $mode -liberty [corner_files slow]
        define_scene ${mode}_fast -mode $mode -liberty [corner_files fast]
        read_sdc -mode $mode $sdc
        set_propagated_clock [all_clocks]
        set_mode $flow_mode
    }
    set ::case_values $flow_case_values
}

# A stage behind the clock tree
proc load_tree_stage {odb} {
    global platform_dir
    read_corner_libraries
    read_db $odb
    read_tree_modes
    source $platform_dir/setRC.tcl
}

# Hold at both corners, in the flow's mode and in each mode of repair_modes.
# The flow mode's case analysis is lifted, so that the paths of scan shift and
# of the memory test's enable, which the functional mode holds still, are
# repaired too. Hold does not depend on the period. The modes of repair_modes
# keep their case values: capture's scenes bring the paths that only scan
# capture times, such as the AXI reset past its bypassed synchronizer into
# the core domain's clear pins.
proc repair_hold {} {
    global repair_hold_margin hold_buffer_percent
    foreach {port value} $::case_values { unset_case_analysis [get_ports $port] }
    repair_timing -hold -hold_margin $repair_hold_margin -max_buffer_percent $hold_buffer_percent
    foreach {port value} $::case_values { set_case_analysis $value [get_ports $port] }
}

# Timing of a stage at each corner, the clock trees and the hold buffers.
proc report_stage {name} {
    global reports
    set handle [open $reports/${name}_timing.rpt w]
    puts $handle "worst_slack_max [sta::format_time [sta::worst_slack_cmd max] 3]"
    puts $handle "tns_max         [sta::format_time [sta::total_negative_slack_cmd max] 3]"
    puts $handle "worst_slack_min [sta::format_time [sta::worst_slack_cmd min] 3]"
    puts $handle "tns_min         [sta::format_time [sta::total_negative_slack_cmd min] 3]"
    foreach corner [lmap scene [sta::scenes] { $scene name }] {
        foreach side {max min} {
            with_output_to_variable text {
                report_checks -path_delay $side -scenes $corner -group_path_count 1 -format end -digits 3
            }
            set worst ""
            foreach {match slack} [regexp -all -inline {(-?[0-9.]+) \((?:MET|VIOLATED)\)} $text] {
                if {$worst eq "" || $slack < $worst} { set worst $slack }
            }
            puts $handle [format "%-7s %-4s worst %s" $corner $side $worst]
        }
    }

    set hold_count 0
    set hold_area  0.0
    set cell_area  0.0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [string match sg13g2_fill* [$master getName]]} continue
        set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
        set cell_area [expr {$cell_area + $area}]
        if {[string match hold* [$inst getName]]} {
            incr hold_count
            set hold_area [expr {$hold_area + $area}]
        }
    }
    puts $handle [format "cell_area       %.0f" $cell_area]
    puts $handle [format "hold_buffers    %d, %.0f um2, %.2f%% of cell area" $hold_count $hold_area \
        [expr {100.0 * $hold_area / $cell_area}]]
    foreach clock [all_clocks] {
        set clock_name [get_name $clock]
        foreach corner [lmap scene [sta::scenes] { $scene name }] {
            puts $handle [format "mean_arrival    %-10s %-5s %.3f" $clock_name $corner [mean_clock_arrival $clock_name $corner]]
        }
    }
    close $handle

    report_clock_latency > $reports/${name}_clock_latency.rpt
    report_clock_skew > $reports/${name}_clock_skew.rpt
    report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 3 > $reports/${name}_paths_max.rpt
    report_checks -path_delay min -group_path_count 20 -digits 3 > $reports/${name}_paths_min.rpt
}

# Count of the overflowing gcell edges in a congestion report.
proc report_overflow {congestion summary} {
    set count 0
    if {[file exists $congestion]} {
        set handle [open $congestion]
        set count [regexp -all {violation type:} [read $handle]]
        close $handle
    }
    set handle [open $summary w]
    puts $handle "overflow_edges  $count"
    close $handle
    puts "overflow: $count gcell edges"
}

proc save_stage {name} {
    global results
    write_db  $results/$name.odb
    write_def $results/$name.def
}

proc dbu {microns} {
    ord::microns_to_dbu $microns
}

proc um {dbu} {
    ord::dbu_to_microns $dbu
}

# Cells of a unit: those whose names match the pattern, and the combinational
# cells whose outputs feed that unit alone, such as its multiplexers, which
# flat synthesis leaves unnamed.
proc unit_cells {pattern} {
    set seeds {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match $pattern [$inst getName]]} { lappend seeds $inst }
    }
    own_cells $seeds
}

# The seeds and every cell whose outputs feed only the seeds and the cells
# already taken, followed back through the fan-in. Macros among the seeds
# count as loads but are not returned. Flip-flops join only with sequential
# set, and their own scan loop does not count against them. Clock gates
# join only as seeds, so that a region does not take in the gate of its
# registers and the gate's enable logic.
proc own_cells {seeds {sequential 0}} {
    set members [dict create]
    set queue {}
    foreach inst $seeds {
        dict set members [$inst getName] $inst
        lappend queue $inst
    }
    while {[llength $queue]} {
        set inst  [lindex $queue end]
        set queue [lrange $queue 0 end-1]
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] || [set net [$iterm getNet]] eq "NULL"} continue
            foreach driver [$net getITerms] {
                if {![$driver isOutputSignal]} continue
                set source [$driver getInst]
                set master [$source getMaster]
                if {[dict exists $members [$source getName]] || [$master isBlock]} continue
                if {[$master isSequential] && !$sequential} continue
                if {[is_clock_gate $source]} continue
                set own 1
                foreach output [$source getITerms] {
                    if {![$output isOutputSignal]} continue
                    set out_net [$output getNet]
                    if {$out_net eq "NULL" || [llength [$out_net getBTerms]]} { set own 0; break }
                    foreach load [$out_net getITerms] {
                        set load_inst [$load getInst]
                        if {$load_inst eq $source} continue
                        if {![dict exists $members [$load_inst getName]]} { set own 0; break }
                    }
                    if {!$own} break
                }
                if {$own} {
                    dict set members [$source getName] $source
                    lappend queue $source
                }
            }
        }
    }
    lmap inst [dict values $members] {
        if {[[$inst getMaster] isBlock]} continue
        set inst
    }
}
