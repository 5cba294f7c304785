# ==============================================================================
# liberty_compare.tcl : port timing of the flat layout or its view
# ==============================================================================

source flow/corners.tcl
set_thread_count 4

# The kit's cell and macro Liberty files of the corner, each named after it,
# so that no corner is timed with another's cells.
set corner $::env(CORNER)
foreach lib [dict get $corner_libraries $corner] {
    if {![string match "*_${corner}_*" [file tail $lib]] || ![file isfile $lib]} {
        error "liberty_compare: $lib is no Liberty file of the $corner corner"
    }
    puts "liberty_compare: corner $corner reads $lib"
    read_liberty $lib
}

# The flat layout with its extracted wires, or a top around the view.
if {[info exists ::env(LIBERTY)]} {
    read_liberty $::env(LIBERTY)
    read_verilog $::env(WRAPPER)
    link_design ${top}_view
} else {
    read_lef $tech_lef
    read_lef $cell_lef
    foreach lef $macro_lefs { read_lef $lef }
    read_db $::env(DATABASE)
}

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------

# The given mode file without the tree flag, so that every port budget counts
# from the clock edge and can be replaced below.
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]
if {![info exists ::env(LIBERTY)]} { read_spef $::env(SPEF) }

# A view cannot hold an exception to an inner clock, so the AXI reset's
# bound into the core clock is lifted and its arc compared as a plain check.
unset_path_exceptions -from [get_ports s_axi_aresetn] -to [get_clocks clk]

# ------------------------------------------------------------------------------
# Port figures by clock
# ------------------------------------------------------------------------------

set handle [open $::env(FIGURES) w]
set inputs [all_inputs -no_clocks]

proc arc {handle pin clock kind edge value} {
    puts $handle [format "arc %s %s %s %s %.6f" $pin $clock $kind $edge [expr {$value * 1e9}]]
}

foreach clock [all_clocks] {
    set clock_name [get_name $clock]
    set_input_delay  0.0 -clock $clock $inputs
    set_output_delay 0.0 -clock $clock [all_outputs]

    # Setup and hold at the inputs, against the clock edge
    foreach port $inputs {
        set pin [get_name $port]
        foreach edge {rise fall} {
            foreach side {max min} {
                set worst ""
                foreach end [find_timing_paths -${edge}_from $port -to $clock -path_delay $side \
                                 -group_path_count 10000 -endpoint_path_count 1] {
                    if {![$end is_check]} continue
                    if {$side eq "max"} {
                        set value [expr {[$end data_arrival_time] + [$end margin] - [$end target_clk_delay]}]
                    } else {
                        set value [expr {[$end target_clk_delay] + [$end margin] - [$end data_arrival_time]}]
                    }
                    if {$worst eq "" || $value > $worst} { set worst $value }
                }
                if {$worst ne ""} {
                    arc $handle $pin $clock_name [expr {$side eq "max" ? "setup" : "hold"}] $edge $worst
                }
            }
        }
    }

    # Clock to output, launched by this clock
    foreach port [all_outputs] {
        set pin [get_name $port]
        foreach edge {rise fall} {
            foreach side {max min} {
                set ends [find_timing_paths -from $clock -${edge}_to $port -path_delay $side]
                if {![llength $ends]} continue
                arc $handle $pin $clock_name [expr {$side eq "max" ? "clock_out_max" : "clock_out_min"}] \
                    $edge [[lindex $ends 0] data_arrival_time]
            }
        }
    }
}
puts $handle "done"
close $handle
