# ==============================================================================
# eco_paths.tcl : worst paths through the pins of the ECO, with sign-off SPEF
# ==============================================================================

# A report for the change's run record, not a check: sign-off judges the
# slack. It reads a final database, the Liberty of one corner, the SPEF that
# the sign-off run extracted from it at that corner and one mode file, and
# gives the worst path through each pin of THROUGH: setup at slow, hold at
# fast.

source flow/corners.tcl

set database $::env(DATABASE)
set corner   $::env(CORNER)
set spef     $::env(SPEF)
set sdc      $::env(CHECK_SDC)
set through  $::env(THROUGH)

set_thread_count 4

foreach file [list $database $spef $sdc] {
    if {![file exists $file]} {
        puts "eco_paths: FAIL no file $file"
        exit 1
    }
}

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs { read_lef $lef }
foreach lib [dict get $corner_libraries $corner] { read_liberty $lib }
read_db $database
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
read_spef $spef

set side [expr {$corner eq "fast" ? "min" : "max"}]
foreach pin $through {
    if {[get_pins -quiet $pin] eq ""} {
        puts "eco_paths: FAIL no pin $pin"
        exit 1
    }
    with_output_to_variable text {
        report_checks -path_delay $side -through [get_pins $pin] -group_path_count 1 -digits 3 -format full
    }
    if {![regexp {(?n)^Startpoint: (\S+)} $text -> start] ||
        ![regexp {(?n)^Endpoint: (\S+)} $text -> end] ||
        ![regexp {(?n)^\s*(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)} $text -> slack]} {
        puts "eco_paths: FAIL $corner $side through $pin: no path"
        exit 1
    }
    puts [format "eco_paths: %-5s %-4s through %-22s %8.3f ns  %s -> %s" $corner $side $pin $slack $start $end]
    puts $text
}
