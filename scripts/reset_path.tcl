# ==============================================================================
# reset_path.tcl : reset assertion through clear pins to AXI outputs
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
# section 9.2). A planted late assertion is the check's own bad input.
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
# Paths from each reset to the AXI outputs
# ------------------------------------------------------------------------------

# Only the core reset counts. The AXI reset is the interface's own, so the
# master is in reset with the port and samples none of its outputs.
set outputs [get_ports {s_axi_awready s_axi_wready s_axi_arready s_axi_bvalid s_axi_rvalid}]
set status 0
foreach reset {rst_n} {
    set paths [find_timing_paths -from [get_ports $reset] -to $outputs -path_delay max]
    if {![llength $paths]} {
        puts "reset_path: FAIL no timed path from $reset to the AXI outputs"
        set status 1
        continue
    }
    set path  [lindex $paths 0]
    set slack [get_property $path slack]
    set end   [get_full_name [get_property $path endpoint]]
    set verdict [expr {$slack >= 0.0 ? "PASS" : "FAIL"}]
    if {$slack < 0.0} { set status 1 }
    puts [format "reset_path: %s %s to %s, slack %.3f ns" $verdict $reset $end $slack]
}
report_checks -from [get_ports rst_n] -to $outputs -path_delay max -format full
exit $status
