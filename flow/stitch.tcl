# ==============================================================================
# stitch.tcl : scan chains stitched by placed location
# ==============================================================================

source flow/common.tcl

load_stage $results/5_spares.odb

set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Scan flops by clock domain
# ------------------------------------------------------------------------------

# The clock port behind a clock pin, through clock gates and buffers.
proc clock_source {net} {
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        set ports [$net getBTerms]
        if {[llength $ports]} { return [[lindex $ports 0] getName] }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq ""} { return "" }
        set inst   [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_*lgcp_* $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[string match sg13g2_buf_* $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            return ""
        }
    }
    return ""
}

set scan_masters [lmap {plain scan} $scan_swap {set scan}]
set axi_flops  {}
set core_flops {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $scan_masters} continue
    set source [clock_source [[$inst findITerm CLK] getNet]]
    if {$source eq $scan_core_clock} {
        lappend core_flops $inst
    } elseif {$source eq $scan_axi_clock} {
        lappend axi_flops $inst
    } else {
        error "stitch: [$inst getName] is clocked from '$source', not from a clock port"
    }
}
puts "stitch: [llength $core_flops] core flops, [llength $axi_flops] AXI flops"

# ------------------------------------------------------------------------------
# Synchronizer first stages
# ------------------------------------------------------------------------------

# A first stage is a synchronizer flop whose output feeds the data pin of
# another flop of the same synchronizers.
set sync_flops {}
foreach inst [concat $core_flops $axi_flops] {
    foreach pattern $scan_sync_patterns {
        if {[string match $pattern [$inst getName]]} { lappend sync_flops $inst; break }
    }
}
# The instance that drives a net, through buffers.
proc data_source {net} {
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq "" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} { return $driver }
        set net [[$driver findITerm A] getNet]
    }
    return ""
}

set first_stage [dict create]
foreach inst $sync_flops {
    set source [data_source [[$inst findITerm D] getNet]]
    if {$source ne "" && $source in $sync_flops} {
        dict set first_stage [$source getName] 1
    }
}
puts "stitch: [llength $sync_flops] synchronizer flops, [dict size $first_stage] first stages"

# ------------------------------------------------------------------------------
# Chain order
# ------------------------------------------------------------------------------

# Serpentine order over horizontal bands, so that neighbours in a chain are
# neighbours on the die.
proc serpentine {insts band} {
    set keyed {}
    foreach inst $insts {
        lassign [$inst getLocation] x y
        set row [expr {int($y / $band)}]
        set key [expr {$row % 2 ? -$x : $x}]
        lappend keyed [list $row $key $inst]
    }
    lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $item 2}
}

set band [dbu 60.0]
set core_order [serpentine $core_flops $band]
set core_chains [expr {$scan_chains - 1}]
set chains {}
set count [llength $core_order]
for {set chain 0} {$chain < $core_chains} {incr chain} {
    set from [expr {$chain * $count / $core_chains}]
    set to   [expr {($chain + 1) * $count / $core_chains - 1}]
    lappend chains [lrange $core_order $from $to]
}
lappend chains [serpentine $axi_flops $band]
if {[llength $chains] != $scan_chains || $scan_axi_chain != $scan_chains - 1} {
    error "stitch: chain plan does not give $scan_chains chains with the AXI chain last"
}

# A chain never ends on a synchronizer's first stage: such a tail moves one
# place up.
set fixed {}
foreach members $chains {
    set last [expr {[llength $members] - 1}]
    for {set index $last} {$index > 0} {incr index -1} {
        if {![dict exists $first_stage [[lindex $members $index] getName]]} break
    }
    if {$index != $last} {
        set tail [lindex $members $index]
        set members [lreplace $members $index $index]
        lappend members $tail
    }
    lappend fixed $members
}
set chains $fixed

# ------------------------------------------------------------------------------
# Stitching
# ------------------------------------------------------------------------------

proc port_net {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL"} { error "stitch: no port $name" }
    return $bterm
}

set record [open $reports/scan_chains.tsv w]
puts $record "chain\tposition\tinstance\tdomain\tx_um\ty_um"
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set members [lindex $chains $chain]
    set domain  [expr {$chain == $scan_axi_chain ? $scan_axi_clock : $scan_core_clock}]

    # Scan input port into the first flop.
    set in_term [port_net "scan_in\[$chain\]"]
    set in_net  [$in_term getNet]
    if {$in_net eq "NULL"} {
        set in_net [odb::dbNet_create $block "scan_in\[$chain\]"]
        $in_term connect $in_net
    }
    set previous $in_net

    set position 0
    foreach inst $members {
        set scan_in [$inst findITerm SCD]
        $scan_in disconnect
        $scan_in connect $previous
        set previous [[$inst findITerm Q] getNet]
        lassign [$inst getLocation] x y
        puts $record [format "%d\t%d\t%s\t%s\t%.2f\t%.2f" $chain $position [$inst getName] $domain [um $x] [um $y]]
        incr position
    }

    # The scan output port is driven low in the netlist, by a port buffer from
    # a tie cell or by the tie cell itself. The buffer, if any, stays and takes
    # the last flop's output.
    set out_term [port_net "scan_out\[$chain\]"]
    set port_net [$out_term getNet]
    set driver   ""
    foreach iterm [$port_net getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver ne "" && [string match sg13g2_buf_* [[$driver getMaster] getName]]} {
        set input [$driver findITerm A]
        $input disconnect
        $input connect $previous
    } else {
        if {$driver ne ""} { [$driver findITerm L_LO] disconnect }
        $out_term disconnect
        $out_term connect $previous
    }

    puts [format "stitch: chain %2d, %4d flops, %s" $chain [llength $members] $domain]
}
close $record

save_stage 5_stitch
