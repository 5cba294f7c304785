# ==============================================================================
# clock_gates.tcl : clock gate placement, latencies and tree reports
# ==============================================================================

# ------------------------------------------------------------------------------
# Gates in the database
# ------------------------------------------------------------------------------

proc is_clock_gate {inst} {
    global clock_gate_cells
    set master [[$inst getMaster] getName]
    foreach pattern $clock_gate_cells {
        if {[string match $pattern $master]} { return 1 }
    }
    return 0
}

proc clock_gates {} {
    lmap inst [[ord::get_db_block] getInsts] {
        if {![is_clock_gate $inst]} continue
        set inst
    }
}

# Input pins on the gate's output net
proc gate_sinks {gate} {
    global clock_gate_output_pin
    set net [[$gate findITerm $clock_gate_output_pin] getNet]
    if {$net eq "NULL"} { return {} }
    lmap iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set iterm
    }
}

# Centroid of the sinks' pins in dbu, or nothing for a gate without sinks
proc sink_centroid {gate} {
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach iterm [gate_sinks $gate] {
        lassign [$iterm getAvgXY] found x y
        if {!$found} {
            set box [[$iterm getInst] getBBox]
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
        }
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr count
    }
    if {!$count} { return {} }
    list [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]
}

# Manhattan distance in um from the gate's centre to its sinks' centroid
proc gate_distance {gate centroid} {
    set box [$gate getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
    ord::dbu_to_microns [expr {round(abs($x - [lindex $centroid 0]) + abs($y - [lindex $centroid 1]))}]
}

# ------------------------------------------------------------------------------
# Places a gate may take
# ------------------------------------------------------------------------------

# Boxes in dbu that no gate may touch: the macros with their halos, the
# placement blockages and each spare cluster's cells, grown by the margin.
proc gate_keepouts {} {
    global macro_halo spare_prefix clock_gate_margin
    set block [ord::get_db_block]
    set boxes {}
    set halo [ord::microns_to_dbu $macro_halo]
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        lappend boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
                            [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    }
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }

    set clusters [dict create]
    foreach inst [$block getInsts] {
        if {![regexp "^(${spare_prefix}_\[0-9\]+)_" [$inst getName] -> label]} continue
        set box [$inst getBBox]
        set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        if {[dict exists $clusters $label]} {
            lassign [dict get $clusters $label] x0 y0 x1 y1
            set corners [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
                              [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
        }
        dict set clusters $label $corners
    }
    set margin [ord::microns_to_dbu $clock_gate_margin]
    dict for {label corners} $clusters {
        lassign $corners x0 y0 x1 y1
        lappend boxes [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]]
    }
    return $boxes
}

# Rows by their lower edge: {x0 x1} of each row at that height
proc row_spans {} {
    set spans [dict create]
    foreach row [[ord::get_db_block] getRows] {
        set box [$row getBBox]
        dict lappend spans [$box yMin] [list [$box xMin] [$box xMax]]
    }
    return $spans
}

proc boxes_overlap {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    expr {$ax1 > $bx0 && $ax0 < $bx1 && $ay1 > $by0 && $ay0 < $by1}
}

proc box_inside {inner outer} {
    lassign $inner ix0 iy0 ix1 iy1
    lassign $outer ox0 oy0 ox1 oy1
    expr {$ix0 >= $ox0 && $iy0 >= $oy0 && $ix1 <= $ox1 && $iy1 <= $oy1}
}

# Lower left corner on a row and site for a gate centred near x, y, or
# nothing where no row holds it, it touches a keep-out, or it leaves its
# region or enters another.
proc gate_site {gate x y context} {
    lassign $context spans row_base row_height site keepouts inside outside
    set master [$gate getMaster]
    set width  [$master getWidth]
    set y0 [expr {$row_base + int(floor(double($y - $row_base) / $row_height)) * $row_height}]
    if {![dict exists $spans $y0]} { return {} }
    set x0 ""
    foreach span [dict get $spans $y0] {
        lassign $span rx0 rx1
        if {$x < $rx0 || $x >= $rx1} continue
        set x0 [expr {$rx0 + round(double($x - $width / 2 - $rx0) / $site) * $site}]
        set x0 [expr {max($rx0, min($x0, $rx1 - $width))}]
    }
    if {$x0 eq ""} { return {} }
    set box [list $x0 $y0 [expr {$x0 + $width}] [expr {$y0 + [$master getHeight]}]]
    foreach keepout $keepouts {
        if {[boxes_overlap $box $keepout]} { return {} }
    }
    if {[llength $inside]} {
        set held 0
        foreach region_box $inside {
            if {[box_inside $box $region_box]} { set held 1; break }
        }
        if {!$held} { return {} }
    }
    foreach region_box $outside {
        if {[boxes_overlap $box $region_box]} { return {} }
    }
    list $x0 $y0
}

# The site nearest x, y, searched on rings of growing radius
proc nearest_gate_site {gate x y context} {
    global clock_gate_step
    set site [gate_site $gate $x $y $context]
    if {[llength $site]} { return $site }
    set step [ord::microns_to_dbu $clock_gate_step]
    for {set ring 1} {$ring <= 300} {incr ring} {
        set radius [expr {$ring * $step}]
        for {set k 0} {$k < 8 * $ring} {incr k} {
            set angle [expr {6.283185307 * $k / (8 * $ring)}]
            set site [gate_site $gate [expr {round($x + $radius * cos($angle))}] \
                          [expr {round($y + $radius * sin($angle))}] $context]
            if {[llength $site]} { return $site }
        }
    }
    return {}
}

# ------------------------------------------------------------------------------
# Placement at the sinks
# ------------------------------------------------------------------------------

# With move set, each gate goes to the site nearest its sinks' centroid that
# keeps it in its own region, out of the others and clear of the keep-outs.
# A line gives the count and the largest distance from a gate to its sinks'
# centroid either way.
proc place_clock_gates {stage {move 1}} {
    set block [ord::get_db_block]
    set gates [clock_gates]

    set rows [$block getRows]
    if {[llength $rows] == 0} { error "$stage: no rows for the clock gates" }
    set first [[lindex $rows 0] getBBox]
    set row_height [expr {[$first yMax] - [$first yMin]}]
    set row_base [$first yMin]
    foreach row $rows { set row_base [expr {min($row_base, [[$row getBBox] yMin])}] }
    set site [[[lindex $rows 0] getSite] getWidth]
    set keepouts [gate_keepouts]
    set spans [row_spans]

    set count 0
    set fixed 0
    set no_sinks 0
    set worst 0.0
    set worst_gate ""
    set total 0.0
    foreach gate $gates {
        set centroid [sink_centroid $gate]
        if {![llength $centroid]} {
            incr no_sinks
            continue
        }
        set movable [expr {[$gate getPlacementStatus] ni {FIRM LOCKED COVER}}]
        if {$move && !$movable} { incr fixed }
        if {$move && $movable} {
            set inside {}
            set outside {}
            set own [$gate getRegion]
            foreach region [$block getRegions] {
                foreach box [$region getBoundaries] {
                    set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                    if {$own ne "NULL" && [$region getName] eq [$own getName]} {
                        lappend inside $corners
                    } else {
                        lappend outside $corners
                    }
                }
            }
            set context [list $spans $row_base $row_height $site $keepouts $inside $outside]
            set target [nearest_gate_site $gate {*}$centroid $context]
            if {![llength $target]} { error "$stage: no place for the clock gate [$gate getName] near its sinks" }
            $gate setLocation {*}$target
            $gate setPlacementStatus PLACED
        }
        incr count
        set distance [gate_distance $gate $centroid]
        set total [expr {$total + $distance}]
        if {$distance >= $worst} {
            set worst $distance
            set worst_gate [string map {\\ {}} [$gate getName]]
        }
    }
    set verb [expr {$move ? "placed at" : "stand at"}]
    puts [format "%s: %d clock gates %s their sinks' centroid, largest distance %.1f um (%s), mean %.1f um" \
        $stage $count $verb $worst $worst_gate [expr {$count ? $total / $count : 0.0}]]
    if {$no_sinks || $fixed} {
        puts "$stage: $no_sinks clock gates without sinks and $fixed fixed ones left where they stand"
    }
}

# ------------------------------------------------------------------------------
# Ideal latencies
# ------------------------------------------------------------------------------

proc gate_cells {} {
    global clock_gate_cells
    set cells {}
    foreach pattern $clock_gate_cells {
        lappend cells {*}[get_cells -quiet -hierarchical -filter "ref_name =~ $pattern"]
    }
    return $cells
}

proc gate_pin {cell name} {
    get_pins -of_objects $cell -filter "lib_pin_name == $name"
}

# With ideal clocks each clock gets the mean register arrival of the table,
# each gate's clock pin its own arrival, or the clock's mean plus the
# table's default advance, and its output pin the mean again, since a
# latency on a pin also holds behind it.
proc set_gate_latencies {stage} {
    global gate_latency_table clock_gate_clock_pin clock_gate_output_pin
    uplevel #0 [list source $gate_latency_table]
    upvar #0 gate_latency_means means gate_latency_default default gate_latency_arrivals arrivals
    dict for {clock mean} $means {
        if {[llength [get_clocks -quiet $clock]]} { set_clock_latency $mean [get_clocks $clock] }
    }
    set listed 0
    set advanced 0
    set unclocked 0
    foreach cell [gate_cells] {
        set clock_pin [gate_pin $cell $clock_gate_clock_pin]
        set name [get_full_name $cell]
        if {[dict exists $arrivals $name]} {
            lassign [dict get $arrivals $name] clock arrival
            incr listed
        } else {
            set clocks [get_property $clock_pin clocks]
            if {![llength $clocks]} { incr unclocked; continue }
            set clock [get_name [lindex $clocks 0]]
            if {![dict exists $means $clock]} { error "$stage: $gate_latency_table has no mean arrival of $clock" }
            set arrival [expr {[dict get $means $clock] + $default}]
            incr advanced
        }
        if {![llength [get_clocks -quiet $clock]]} { incr unclocked; continue }
        set_clock_latency $arrival $clock_pin
        set_clock_latency [dict get $means $clock] [gate_pin $cell $clock_gate_output_pin]
    }
    puts [format "%s: clock gate latencies, %d from the table, %d at the default advance of %.3f ns, %d unclocked" \
        $stage $listed $advanced $default $unclocked]
}

# ------------------------------------------------------------------------------
# Enable paths
# ------------------------------------------------------------------------------

# {gate slack state} of every gate, worst first: timed, held by a constant
# of the mode, or untimed, the last two without a slack.
proc enable_slacks {} {
    global clock_gate_enable_pin
    set timed {}
    set others {}
    foreach cell [gate_cells] {
        set pin [gate_pin $cell $clock_gate_enable_pin]
        set slack [get_property $pin slack_max]
        if {[string is double -strict $slack] && abs($slack) < 1e20} {
            lappend timed [list [get_full_name $cell] $slack timed]
        } elseif {[sta::pin_sim_logic_value $pin] in {0 1}} {
            lappend others [list [get_full_name $cell] "" constant]
        } else {
            lappend others [list [get_full_name $cell] "" untimed]
        }
    }
    concat [lsort -real -index 1 $timed] $others
}

# ------------------------------------------------------------------------------
# Trees behind the gates
# ------------------------------------------------------------------------------

# A cell with one input and one output that is no register passes the clock
# on, as the tree's buffers and inverters do.
proc passes_clock {inst} {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isSequential]} { return 0 }
    set inputs 0
    set outputs 0
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} { incr inputs }
        if {[$iterm isOutputSignal]} { incr outputs }
    }
    expr {$inputs == 1 && $outputs == 1}
}

# {gate sinks cells fanout net} of every gate: the sinks and tree cells
# behind it, and its largest net load with that net's name.
proc gate_trees {} {
    global clock_gate_output_pin
    set found {}
    foreach gate [clock_gates] {
        set queue [list [[$gate findITerm $clock_gate_output_pin] getNet]]
        set sinks 0
        set cells 0
        set worst 0
        set worst_net ""
        while {[llength $queue]} {
            set net   [lindex $queue end]
            set queue [lrange $queue 0 end-1]
            if {$net eq "NULL"} continue
            set loads 0
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                incr loads
                set inst [$iterm getInst]
                if {[passes_clock $inst]} {
                    incr cells
                    foreach output [$inst getITerms] {
                        if {[$output isOutputSignal]} { lappend queue [$output getNet] }
                    }
                } else {
                    incr sinks
                }
            }
            if {$loads > $worst} {
                set worst $loads
                set worst_net [$net getName]
            }
        }
        lappend found [list [string map {\\ {}} [$gate getName]] $sinks $cells $worst $worst_net]
    }
    return $found
}
