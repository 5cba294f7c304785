# ==============================================================================
# reset_path.tcl : reset assertion through clear pins to the ports
# ==============================================================================

source flow/settings.tcl

set database $::env(DATABASE)
set sdc      $::env(CHECK_SDC)

set_thread_count 4

# ------------------------------------------------------------------------------
# Libraries, slow corner
# ------------------------------------------------------------------------------

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs { read_lef $lef }
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro $macros { read_liberty $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib }

# ------------------------------------------------------------------------------
# Database
# ------------------------------------------------------------------------------

if {![file exists $database]} {
    puts "reset_path: FAIL no database $database"
    exit 1
}
if {[string match *.odb $database]} {
    read_db $database
} else {
    read_def $database
}
read_sdc $sdc
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl

# The chip asserts rst_n at most 5.5 ns after the AXI edge (specification,
# section 9.2). A planted late assertion is the check's own bad input. The
# constraints are read as before a tree, so both budgets count from the AXI
# edge at the pins: the path runs from pin to pin, and no register's clock
# latency lies on it.
set assertion_ns 5.5
if {[info exists ::env(LATE_RESET_NS)]} {
    set assertion_ns $::env(LATE_RESET_NS)
}
set_input_delay {*}[at_mean_arrival s_axi_aclk] -max $assertion_ns [get_ports rst_n]
puts "reset_path: rst_n asserted $assertion_ns ns after the s_axi_aclk edge"

# Sign-off timing stops at clear pins. The assertion of a reset reaches the
# AXI ready registers through their clear pins, so those arcs are opened here.
set ::sta_preset_clear_arcs_enabled 1
if {[info exists ::env(SPEF)] && [file exists $::env(SPEF)]} {
    read_spef $::env(SPEF)
} else {
    estimate_parasitics -placement
}

# ------------------------------------------------------------------------------
# Ready outputs through the ready flag
# ------------------------------------------------------------------------------

# Each ready output is the AND of its ready register and its ready flag, so
# once the flag has fallen, the later clear of the register cannot move the
# pin. The pins are therefore judged on the paths through their flags' last
# stages, within the AXI output budget.
set status 0
foreach {output prefix} $ready_flags {
    set flag_pins [get_pins -quiet "${prefix}\\\[1\\\]*/Q"]
    if {[llength $flag_pins] != 1} {
        puts "reset_path: FAIL [llength $flag_pins] output pins of the last stage of $prefix, 1 expected"
        exit 1
    }
    set paths [find_timing_paths -from [get_ports rst_n] -through $flag_pins -to [get_ports $output] -path_delay max]
    if {![llength $paths]} {
        puts "reset_path: FAIL no timed path from rst_n through its ready flag to $output"
        set status 1
        continue
    }
    set slack [get_property [lindex $paths 0] slack]
    set verdict [expr {$slack >= 0.0 ? "PASS" : "FAIL"}]
    if {$slack < 0.0} { set status 1 }
    puts [format "reset_path: %s rst_n to %s through its ready flag, slack %.3f ns" $verdict $output $slack]
    report_checks -from [get_ports rst_n] -through $flag_pins -to [get_ports $output] -path_delay max -format full
}

# ------------------------------------------------------------------------------
# Clear of the AXI logic before the next edge
# ------------------------------------------------------------------------------

# The ready registers, the request toggles and the core status clear through
# the AXI copy of the core reset. Their cleared outputs must reach the
# AXI registers they feed by the next AXI edge, or a ready that the pins no
# longer show could still start a request there. The core domain is in reset
# with them, so its registers are left out, and the ready outputs are judged
# above.
set cleared {u_axi.awready_q* u_axi.wready_q* u_axi.arready_q* u_axi.write_request* u_axi.read_request* u_axi.core_up*}
set clear_pins [get_pins -quiet [lmap name $cleared { string cat $name /Q }]]
if {[llength $clear_pins] != [llength $cleared]} {
    puts "reset_path: FAIL [llength $clear_pins] outputs of the cleared AXI registers, [llength $cleared] expected"
    exit 1
}
set paths [find_timing_paths -from [get_ports rst_n] -through $clear_pins -to [all_registers -clock s_axi_aclk -data_pins] -path_delay max]
if {![llength $paths]} {
    puts "reset_path: FAIL no timed path from rst_n through the cleared AXI registers"
    exit 1
}
set path  [lindex $paths 0]
set slack [get_property $path slack]
set end   [get_full_name [get_property $path endpoint]]
set verdict [expr {$slack >= 0.0 ? "PASS" : "FAIL"}]
if {$slack < 0.0} { set status 1 }
puts [format "reset_path: %s rst_n through the cleared AXI registers to %s, slack %.3f ns" $verdict $end $slack]
report_checks -from [get_ports rst_n] -through $clear_pins -to [all_registers -clock s_axi_aclk -data_pins] -path_delay max -format full

# ------------------------------------------------------------------------------
# Stream ports through the port flags
# ------------------------------------------------------------------------------

# The specification bounds the assertion at 1.5 ns for the stream ports, so
# that in_ready and out_valid fall before the neighbours' next clk edge. A
# planted late assertion is this section's bad input.
set stream_ns 1.5
if {[info exists ::env(LATE_STREAM_RESET_NS)]} {
    set stream_ns $::env(LATE_STREAM_RESET_NS)
}
set_input_delay {*}[at_mean_arrival s_axi_aclk] -max $stream_ns [get_ports rst_n]
puts "reset_path: rst_n asserted $stream_ns ns after the s_axi_aclk edge, for the stream ports"

foreach {output prefix} $stream_flags {
    set flag_pins [get_pins -quiet "${prefix}\\\[1\\\]*/Q"]
    if {[llength $flag_pins] != 1} {
        puts "reset_path: FAIL [llength $flag_pins] output pins of the last stage of $prefix, 1 expected"
        exit 1
    }
    set paths [find_timing_paths -from [get_ports rst_n] -through $flag_pins -to [get_ports $output] -path_delay max]
    if {![llength $paths]} {
        puts "reset_path: FAIL no timed path from rst_n through its port flag to $output"
        set status 1
        continue
    }
    set slack [get_property [lindex $paths 0] slack]
    set verdict [expr {$slack >= 0.0 ? "PASS" : "FAIL"}]
    if {$slack < 0.0} { set status 1 }
    puts [format "reset_path: %s rst_n to %s through its port flag, slack %.3f ns" $verdict $output $slack]
    report_checks -from [get_ports rst_n] -through $flag_pins -to [get_ports $output] -path_delay max -format full
}

# out_data and out_tag read 0 from the second clk edge after the assertion
# of rst_n, and after the edge at which the test hold begins.
set look_outputs [get_ports {out_data[*] out_tag[*]}]
set hold_register [get_cells -quiet u_mbist.func_release*]
if {[llength $hold_register] != 1} {
    puts "reset_path: FAIL [llength $hold_register] registers u_mbist.func_release, 1 expected"
    exit 1
}
set_multicycle_path -setup 2 -from [get_ports rst_n] -to $look_outputs
set_multicycle_path -setup 2 -from $hold_register -to $look_outputs
foreach {source name} [list [get_ports rst_n] rst_n $hold_register "the test hold"] {
    set paths [find_timing_paths -from $source -to $look_outputs -path_delay max]
    if {![llength $paths]} {
        puts "reset_path: FAIL no timed path from $name to out_data and out_tag"
        set status 1
        continue
    }
    set path  [lindex $paths 0]
    set slack [get_property $path slack]
    set end   [get_full_name [get_property $path endpoint]]
    set verdict [expr {$slack >= 0.0 ? "PASS" : "FAIL"}]
    if {$slack < 0.0} { set status 1 }
    puts [format "reset_path: %s %s to %s by the second clk edge, slack %.3f ns" $verdict $name $end $slack]
    report_checks -from $source -to $look_outputs -path_delay max -format full
}
exit $status
