# ==============================================================================
# pdn.tcl : power grid and supply taps
# ==============================================================================

source flow/common.tcl

load_stage $results/3_scan.odb

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]

# ------------------------------------------------------------------------------
# Supply nets
# ------------------------------------------------------------------------------

add_global_connection -net $power_net  -pin_pattern {^VDD$}       -power
add_global_connection -net $power_net  -pin_pattern {^VDD!$}      -power
add_global_connection -net $power_net  -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net $ground_net -pin_pattern {^VSS$}       -ground
add_global_connection -net $ground_net -pin_pattern {^VSS!$}      -ground
global_connect

set_voltage_domain -name CORE -power $power_net -ground $ground_net

# ------------------------------------------------------------------------------
# Core grid
# ------------------------------------------------------------------------------

define_pdn_grid -name core -voltage_domains CORE -starts_with POWER

add_pdn_stripe -grid core -layer Metal1    -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $mesh_top1_width -pitch $mesh_top1_pitch \
    -offset [expr {$mesh_top1_pitch / 4.0}] -extend_to_boundary
add_pdn_stripe -grid core -layer TopMetal2 -width $mesh_top2_width -pitch $mesh_top2_pitch \
    -offset [expr {$mesh_top2_pitch / 4.0}] -extend_to_boundary

add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# ------------------------------------------------------------------------------
# Macro grid
# ------------------------------------------------------------------------------

# Horizontal Metal5 straps cross the macros' upright Metal4 supply pins, which
# is why every macro stays in R0 or MX.
define_pdn_grid -name macros -macro -cells {RM_IHPSG13_.*} -orient {R0 MX} \
    -grid_over_boundary -starts_with POWER

add_pdn_stripe -grid macros -layer $macro_strap_layer -width $macro_strap_width \
    -pitch $macro_strap_pitch -offset [expr {$macro_strap_pitch / 4.0}]

add_pdn_connect -grid macros -layers [list Metal4 $macro_strap_layer]
add_pdn_connect -grid macros -layers [list $macro_strap_layer TopMetal1]

pdngen

# ------------------------------------------------------------------------------
# Supply taps
# ------------------------------------------------------------------------------

# pdngen makes a pin of every top strap at the boundary. The supply enters at
# the five taps per rail only, so those pins give way to the taps.
source flow/taps.tcl

set layer [$tech findLayer TopMetal2]
foreach {net_name taps} [list $power_net $taps_power $ground_net $taps_ground] {
    set net   [$block findNet $net_name]
    set bterm [$block findBTerm $net_name]
    if {$bterm eq "NULL"} {
        set bterm [odb::dbBTerm_create $net $net_name]
    }
    foreach pin [$bterm getBPins] { odb::dbBPin_destroy $pin }
    $bterm setSigType [$net getSigType]
    $bterm setIoType INOUT

    foreach tap $taps {
        lassign $tap x y
        set half [expr {$tap_size / 2.0}]
        set box  [list [dbu [expr {$x - $half}]] [dbu [expr {$y - $half}]] [dbu [expr {$x + $half}]] [dbu [expr {$y + $half}]]]

        # A tap must sit on a TopMetal2 strap of its own net.
        set on_strap 0
        foreach swire [$net getSWires] {
            foreach wire [$swire getWires] {
                if {[$wire getTechLayer] ne $layer} continue
                if {[$wire xMin] <= [lindex $box 0] && [$wire xMax] >= [lindex $box 2] &&
                    [$wire yMin] <= [lindex $box 1] && [$wire yMax] >= [lindex $box 3]} {
                    set on_strap 1
                }
            }
        }
        if {!$on_strap} { error "pdn: tap $net_name at $x $y is not on a TopMetal2 strap of $net_name" }

        set pin [odb::dbBPin_create $bterm]
        odb::dbBox_create $pin $layer {*}$box
        $pin setPlacementStatus FIRM
    }
    puts "pdn: [llength $taps] taps on $net_name"
}

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

check_power_grid -net $power_net  -floorplanning -error_file $reports/grid_vdd.rpt
check_power_grid -net $ground_net -floorplanning -error_file $reports/grid_vss.rpt

save_stage 4_pdn
