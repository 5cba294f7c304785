# ==============================================================================
# corners.tcl : cell and macro Liberty files of each corner
# ==============================================================================

source flow/settings.tcl
source $::env(LAYOUT_HOOKS)

set corner_libraries [dict create \
    slow [list $cell_lib {*}$macro_libs] \
    typ  [list $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
              {*}[lmap macro $macros {string cat $kit/sg13g2_sram/lib/${macro}_typ_1p20V_25C.lib}]] \
    fast [list $cell_lib_fast {*}$macro_libs_fast]]

# The extraction rules hold one model, the nominal one. The slow and fast
# corners scale its capacitance as the sign-off corners do (max and min RC).
set corner_capacitance [dict create slow 1.12 typ 1.0 fast 0.88]
