# ==============================================================================
# scan_swap.tcl : replace flops by their scan twins
# ==============================================================================

source flow/common.tcl

load_stage $results/2_floorplan.odb

set block [ord::get_db_block]
set db    [ord::get_db]

# The scan flops have two more pins, which odb's swapMaster refuses, so each
# flop is rebuilt under its own name with its nets moved over.
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} { error "scan_swap: no net scan_en" }

set twins [dict create {*}$scan_swap]
set count [dict create]
foreach inst [$block getInsts] {
    set plain [[$inst getMaster] getName]
    if {![dict exists $twins $plain]} continue

    set name [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
            lappend nets [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst

    set scan [odb::dbInst_create $block [$db findMaster [dict get $twins $plain]] $name]
    foreach {pin net} $nets {
        [$scan findITerm $pin] connect $net
    }
    [$scan findITerm SCE] connect $scan_enable

    # Until the chains are stitched each flop shifts its own output, which
    # keeps the scan input from floating.
    [$scan findITerm SCD] connect [[$scan findITerm Q] getNet]

    dict incr count $plain
}

set report [open $reports/scan_swap.txt w]
dict for {plain number} $count {
    puts $report [format "%-18s %-18s %6d" $plain [dict get $twins $plain] $number]
}
close $report
puts "scan_swap: [tcl::mathop::+ 0 {*}[dict values $count]] flops swapped"

set leftover [lmap inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match sg13g2_df* $master] && ![string match sg13g2_dl* $master]} continue
    $inst getName
}]
if {[llength $leftover]} {
    error "scan_swap: [llength $leftover] flops or latches without a scan twin, such as [lindex $leftover 0]"
}

save_stage 3_scan
