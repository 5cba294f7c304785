# ==============================================================================
# place.tcl : first global placement, before the chains are stitched
# ==============================================================================

source flow/common.tcl

load_stage $results/4_pdn.odb

set block [ord::get_db_block]
set_routing_layers -signal $signal_layers -clock $clock_layers

# Clock gates: their clock pins run ahead of the registers by the last tree's
# lead, which the timing-driven placement sees on their enables.
set_gate_latencies place

# ------------------------------------------------------------------------------
# Multiplier padding
# ------------------------------------------------------------------------------

set padded {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    foreach pattern $multiplier_patterns {
        if {[string match $pattern [$inst getName]]} { lappend padded [$inst getName]; break }
    }
}
puts "place: [llength $padded] multiplier cells padded by $multiplier_padding sites"
if {[llength $padded]} {
    set_placement_padding -instances $padded -left $multiplier_padding -right $multiplier_padding
}

# ------------------------------------------------------------------------------
# Tie cells
# ------------------------------------------------------------------------------

# Synthesis leaves two tie cells for every constant input, and the repair would
# buffer each into a tree to the fanout limit, strung across the arm between
# the channels. Each load gets its own tie cell instead, which the repair then
# keeps apart.
repair_tie_fanout -separation $tie_separation

# ------------------------------------------------------------------------------
# Exponent store region
# ------------------------------------------------------------------------------

# The scan swap rebuilt the store's flops, so its cells join the region here.
set store_region [$block findRegion exponent_store]
if {$store_region eq "NULL"} { error "place: no region exponent_store in the floorplan" }
set store_cells [unit_cells $store_pattern]
foreach inst $store_cells { $store_region addInst $inst }
puts "place: [llength $store_cells] cells in the exponent store's region"

# ------------------------------------------------------------------------------
# Channel regions
# ------------------------------------------------------------------------------

# The first registers behind a macro's outputs, through up to three gates such
# as a read select.
proc capture_registers {macro} {
    set found {}
    set front {}
    foreach iterm [$macro getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { lappend front [$iterm getNet] }
    }
    for {set depth 0} {$depth < 4 && [llength $front]} {incr depth} {
        set next {}
        foreach net $front {
            foreach load [$net getITerms] {
                if {![$load isInputSignal]} continue
                set inst [$load getInst]
                set master [$inst getMaster]
                if {[$master isBlock]} continue
                if {[$master isSequential]} {
                    if {![is_clock_gate $inst]} { lappend found $inst }
                    continue
                }
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend next [$output getNet] }
                }
            }
        }
        set front [lsort -unique $next]
    }
    lsort -unique $found
}

# A channel's region takes the cells that serve its pair of macros alone: the
# wrappers, the registers that capture the read data with their read select,
# and the registers and gates that drive only the pair's address and enables,
# as traced back from the macros. Clock gates stay out, and are placed beside
# the channel after global placement.
foreach region [$block getRegions] {
    if {![string match *_channel_* [$region getName]]} continue
    set box [lindex [$region getBoundaries] 0]
    set seeds {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set macro [$inst getBBox]
        if {[$macro xMax] <= [$box xMin] || [$macro xMin] >= [$box xMax]} continue
        if {abs([$macro yMax] + [dbu $macro_halo] - [$box yMin]) > [dbu 1.0] &&
            abs([$macro yMin] - [dbu $macro_halo] - [$box yMax]) > [dbu 1.0]} continue
        lappend seeds $inst {*}[capture_registers $inst]
        set wrapper [string range [$inst getName] 0 [string last . [$inst getName]]]
        foreach cell [$block getInsts] {
            if {[string equal -length [string length $wrapper] $wrapper [$cell getName]] && $cell ne $inst} {
                lappend seeds $cell
            }
        }
    }
    set cells [own_cells [lsort -unique $seeds] 1]
    set count 0
    foreach inst $cells {
        if {[$inst getRegion] ne "NULL" || [is_clock_gate $inst]} continue
        $region addInst $inst
        incr count
    }
    puts "place: $count cells in the region [$region getName]"
}

# ------------------------------------------------------------------------------
# Global placement
# ------------------------------------------------------------------------------

global_placement -timing_driven -routability_driven -density $place_density -random_seed $place_seed

# ------------------------------------------------------------------------------
# Clock gates
# ------------------------------------------------------------------------------

# Each gate goes to its registers, so that the tree below it starts at their
# centre. Legalization follows in the detailed placement.
place_clock_gates place

estimate_parasitics -placement
report_worst_slack -max
report_design_area

save_stage 5_gpl
