# ==============================================================================
# flat_netlist.tcl : a hierarchical netlist written flat
# ==============================================================================

source flow/settings.tcl

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs { read_lef $lef }
read_liberty $cell_lib
foreach lib $macro_libs { read_liberty $lib }

read_verilog $::env(NETLIST_IN)
link_design matadi
write_verilog $::env(NETLIST_OUT)
