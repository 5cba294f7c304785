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
