# ==============================================================================
# handoff.tcl : block views of the final layout at one corner
# ==============================================================================

source flow/common.tcl

set corner  $::env(CORNER)
set handoff $::env(HANDOFF)
file mkdir $handoff

# ------------------------------------------------------------------------------
# One corner
# ------------------------------------------------------------------------------

# Each corner's view is written in a session of its own. With several corners
# loaded, a view takes the slow corner's clock-to-output at the fast one.
set corner_libraries [dict create \
    slow [list $cell_lib {*}$macro_libs] \
    typ  [list $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
              {*}[lmap macro $macros {string cat $kit/sg13g2_sram/lib/${macro}_typ_1p20V_25C.lib}]] \
    fast [list $cell_lib_fast {*}$macro_libs_fast]]
set libraries [dict get $corner_libraries $corner]
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs { read_lef $lef }
foreach lib $libraries { read_liberty $lib }
read_db $results/8_final.odb

set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_spef $results/8_final.spef

# The mode file's driving cells name no library, so each corner's model takes
# its own library's buffers at the ports.
write_timing_model -library_name ${top}_$corner -cell_name $top $handoff/${top}_$corner.lib

# ------------------------------------------------------------------------------
# Corner-free views
# ------------------------------------------------------------------------------

if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $handoff/$top.lef
    write_verilog -remove_cells $fill_cells $handoff/$top.v
    write_sdc -map_hpins $handoff/${top}_func.sdc
}
