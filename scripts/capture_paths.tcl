# ==============================================================================
# capture_paths.tcl : worst scan capture paths between the clocks and from
#                     the resets, on the final layout with sign-off parasitics
# ==============================================================================

# A report for the closure record, not a check: sign-off judges the slack.
# It reads the final database, the Liberty of one corner, the SPEF that the
# sign-off run extracted at that corner and the capture mode file, and gives
# the worst path of each class that only capture times: data between clk and
# s_axi_aclk, launched and captured on one tester pulse each, and the resets
# past their bypassed synchronizers. Setup is read at slow and hold at fast.

source flow/corners.tcl

set database $::env(DATABASE)
set corner   $::env(CORNER)
set spef     $::env(SPEF)
set sdc      constraints/capture.sdc

set_thread_count 4

foreach file [list $database $spef $sdc] {
    if {![file exists $file]} {
        puts "capture_paths: FAIL no file $file"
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

# Class, -from and -to arguments
set core_registers [all_registers -clock clk -clock_pins]
set axi_registers  [all_registers -clock s_axi_aclk -clock_pins]
set classes [list \
    "clk to s_axi_aclk"           [list -from $core_registers -to [get_clocks s_axi_aclk]] \
    "s_axi_aclk to clk"           [list -from $axi_registers  -to [get_clocks clk]] \
    "s_axi_aresetn to clear pins" [list -from [get_ports s_axi_aresetn]] \
    "rst_n to clear pins"         [list -from [get_ports rst_n]]]

set found 0
foreach {class arguments} $classes {
    with_output_to_variable text {
        report_checks -path_delay $side {*}$arguments -group_path_count 1 -digits 3 -format full
    }
    if {![regexp {(?n)^Startpoint: (\S+)} $text -> start] ||
        ![regexp {(?n)^Endpoint: (\S+)} $text -> end] ||
        ![regexp {(?n)^\s*(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)} $text -> slack]} {
        puts "capture_paths: FAIL $corner $side $class: no path"
        exit 1
    }
    regexp {(?n)\((\w+) check against} $text -> kind
    if {![info exists kind]} { set kind "register" }
    puts [format "capture_paths: %-5s %-4s %-28s %8.3f ns  %s  %s -> %s" $corner $side $class $slack \
        $kind $start $end]
    unset -nocomplain kind
    puts $text
    incr found
}
puts "capture_paths: $found classes at $corner"
