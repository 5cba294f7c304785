# ==============================================================================
# common.tcl : design loading shared by the layout stages
# ==============================================================================

source flow/settings.tcl

set results $::env(RESULTS)
set reports $::env(REPORTS)
file mkdir $results $reports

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
# set, and their own scan loop does not count against them.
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
