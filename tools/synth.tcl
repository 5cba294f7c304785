# ==============================================================================
# synth.tcl : gatesyn synthesis of the top level
# ==============================================================================

# Words: netlist=FILE sdc=FILE butterflies=N threads=N stat=FILE, then the
# sources and -IFOLDER include folders.
set sources  {}
set includes {}
foreach word $argv {
    if {[regexp {^(\w+)=(.*)$} $word -> key value]} {
        set option($key) $value
    } elseif {[regexp {^-I(.+)$} $word -> folder]} {
        lappend includes -include $folder
    } else {
        lappend sources $word
    }
}

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set macros {
    RM_IHPSG13_1P_512x64_c2_bm_bist
    RM_IHPSG13_1P_64x64_c2_bm_bist
    RM_IHPSG13_1P_256x32_c2_bm_bist
}

set_thread_count $option(threads)

# ------------------------------------------------------------------------------
# Libraries, slow corner
# ------------------------------------------------------------------------------

read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro $macros {
    read_liberty $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}

read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach macro $macros {
    read_lef $kit/sg13g2_sram/lef/$macro.lef
}

# Scan flops come in by the swap after the floorplan, and latches have no scan
# twin, so synthesis maps to plain resettable flops only.
set_dont_use {
    sg13g2_sdf*
    sg13g2_dlh*
    sg13g2_dll*
    sg13g2_lgcp_1
    sg13g2_slgcp_1
    sg13g2_sighold
    sg13g2_ebufn_*
    sg13g2_einvn_*
    sg13g2_dlygate*
    sg13g2_antennanp
}

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------

read_rtl -top matadi -parameter BUTTERFLIES=$option(butterflies) {*}$includes {*}$sources

# The multipliers keep their module, so that layout can find and pad them.
set_keep_hierarchy butterfly window_unit

# Registers pair by name with the RTL, so the sign-off checks can follow them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_sdc -read_dir /opt/signoff -read_dir constraints $option(sdc)

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

synthesize -effort medium

report_results
report_cell_usage > $option(stat)
write_netlist $option(netlist)
