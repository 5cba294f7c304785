# ==============================================================================
# spares.tcl : clusters of spare cells, placed after the first global placement
# ==============================================================================

source flow/common.tcl

load_stage $results/5_gpl.odb

set block [ord::get_db_block]
set db    [ord::get_db]

# ------------------------------------------------------------------------------
# Places where a cluster may stand
# ------------------------------------------------------------------------------

# Boxes in dbu that no cluster may touch: each macro grown by the keep-out
# and what legalization may move a cell, each macro channel's region, which
# the data buses need, and each placement blockage (the notch and the
# macros' halos).
set forbidden {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set grow [dbu [expr {$spare_keepout + $spare_legalize_allowance}]]
    lappend forbidden [list [expr {[$box xMin] - $grow}] [expr {[$box yMin] - $grow}] \
                            [expr {[$box xMax] + $grow}] [expr {[$box yMax] + $grow}]]
}
foreach region [$block getRegions] {
    set barred 0
    foreach pattern $spare_barred_regions {
        if {[string match $pattern [$region getName]]} { set barred 1 }
    }
    if {!$barred} continue
    foreach box [$region getBoundaries] {
        lappend forbidden [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend forbidden [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

set rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    lappend rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set row_height [expr {[lindex $rows 0 3] - [lindex $rows 0 1]}]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

# Width of a cluster in dbu, laid out in two rows.
set cluster_masters {}
foreach {master count} $spare_gates {
    for {set n 0} {$n < $count} {incr n} { lappend cluster_masters $master }
}
set cluster_width 0
set cluster_inputs 0
foreach master [concat $cluster_masters [list $spare_flop]] {
    set master [$db findMaster $master]
    incr cluster_width [$master getWidth]
    foreach mterm [$master getMTerms] {
        if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] eq "SIGNAL"} { incr cluster_inputs }
    }
}
set tie_count [expr {($cluster_inputs + $spare_tie_fanout - 1) / $spare_tie_fanout + 1}]
incr cluster_width [expr {$tie_count * [[$db findMaster $spare_tie_low] getWidth]}]
set cluster_width [expr {$cluster_width / 2 + 4 * $site_width}]
set half_width  [expr {$cluster_width / 2 + [dbu 2.0]}]
set half_height [expr {$row_height + [dbu 2.0]}]

# A cluster centred at x, y fits if its box lies in rows and touches nothing
# forbidden.
proc cluster_fits {x y} {
    global forbidden rows half_width half_height
    set x0 [expr {$x - $half_width}]
    set x1 [expr {$x + $half_width}]
    set y0 [expr {$y - $half_height}]
    set y1 [expr {$y + $half_height}]
    foreach box $forbidden {
        lassign $box bx0 by0 bx1 by1
        if {$x1 > $bx0 && $x0 < $bx1 && $y1 > $by0 && $y0 < $by1} { return 0 }
    }
    # each row that meets the box must cover it from x0 to x1, and rows must
    # fill its height
    global row_height
    set covered 0
    foreach row $rows {
        lassign $row rx0 ry0 rx1 ry1
        if {$ry1 <= $y0 || $ry0 >= $y1 || $rx1 <= $x0 || $rx0 >= $x1} continue
        if {$rx0 > $x0 || $rx1 < $x1} { return 0 }
        incr covered
    }
    return [expr {$covered >= ($y1 - $y0) / $row_height}]
}

# The nearest point to x, y at which a cluster fits, searched on rings of
# growing radius.
proc nearest_fit {x y} {
    if {[cluster_fits $x $y]} { return [list $x $y] }
    set step [dbu 5.0]
    for {set ring 1} {$ring <= 120} {incr ring} {
        set best ""
        set radius [expr {$ring * $step}]
        for {set k 0} {$k < 8 * $ring} {incr k} {
            set angle [expr {6.283185307 * $k / (8 * $ring)}]
            set px [expr {round($x + $radius * cos($angle))}]
            set py [expr {round($y + $radius * sin($angle))}]
            if {[cluster_fits $px $py]} { return [list $px $py] }
        }
    }
    error "spares: no place for a cluster near [um $x], [um $y]"
}

# ------------------------------------------------------------------------------
# Cluster centres: control logic first
# ------------------------------------------------------------------------------

# The registers of a unit, split into shares along the longer side of their
# spread; the register of each share nearest the share's centre is a
# cluster centre. The centre itself can fall in a gap between two groups of
# the unit's registers, hundreds of um from either.
proc share_centres {points count} {
    set xs [lmap point $points {lindex $point 0}]
    set ys [lmap point $points {lindex $point 1}]
    set spread_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set spread_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set axis [expr {$spread_x >= $spread_y ? 0 : 1}]
    set sorted [lsort -integer -index $axis $points]
    set total [llength $sorted]
    set centres {}
    for {set share 0} {$share < $count} {incr share} {
        set first [expr {$share * $total / $count}]
        set last  [expr {($share + 1) * $total / $count - 1}]
        set sx 0
        set sy 0
        foreach point [lrange $sorted $first $last] {
            incr sx [lindex $point 0]
            incr sy [lindex $point 1]
        }
        set n [expr {$last - $first + 1}]
        set cx [expr {$sx / $n}]
        set cy [expr {$sy / $n}]
        set nearest ""
        foreach point [lrange $sorted $first $last] {
            set distance [expr {abs([lindex $point 0] - $cx) + abs([lindex $point 1] - $cy)}]
            if {$nearest eq "" || $distance < $nearest_distance} {
                set nearest $point
                set nearest_distance $distance
            }
        }
        lappend centres $nearest
    }
    return $centres
}

# Clock gates count as sequential cells, but are no control registers.
set clusters {}
foreach {unit patterns count} $spare_control_units {
    set points {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isSequential] || [is_clock_gate $inst]} continue
        set name [$inst getName]
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                lassign [$inst getLocation] x y
                lappend points [list $x $y]
                break
            }
        }
    }
    if {[llength $points] < $count} {
        error "spares: unit $unit has [llength $points] registers, fewer than its $count clusters"
    }
    foreach centre [share_centres $points $count] {
        lassign [nearest_fit {*}$centre] x y
        lappend clusters [list $unit 1 $x $y]
    }
    puts "spares: $count clusters beside $unit ([llength $points] registers)"
}

# ------------------------------------------------------------------------------
# Cluster centres: a grid over the rest of the standard-cell area
# ------------------------------------------------------------------------------

set core  [$block getCoreArea]
set pitch [dbu $spare_grid_pitch]
set apart [dbu $spare_min_distance]
set grid_count 0
for {set y [expr {[$core yMin] + $pitch / 2}]} {$y < [$core yMax]} {incr y $pitch} {
    for {set x [expr {[$core xMin] + $pitch / 2}]} {$x < [$core xMax]} {incr x $pitch} {
        if {![cluster_fits $x $y]} continue
        set near 0
        foreach cluster $clusters {
            lassign $cluster unit flop cx cy
            if {hypot($cx - $x, $cy - $y) < $apart} { set near 1; break }
        }
        if {$near} continue
        lappend clusters [list grid 0 $x $y]
        incr grid_count
    }
}
puts "spares: $grid_count clusters on the grid of $spare_grid_pitch um"

# ------------------------------------------------------------------------------
# Cells
# ------------------------------------------------------------------------------

# Site-aligned origin of the row at or below y.
proc row_origin {x y} {
    global rows site_width
    foreach row $rows {
        lassign $row rx0 ry0 rx1 ry1
        if {$y >= $ry0 && $y < $ry1} {
            set column [expr {($x - $rx0) / $site_width}]
            return [list [expr {$rx0 + $column * $site_width}] $ry0]
        }
    }
    error "spares: no row at [um $x], [um $y]"
}

set tie_low_master  [$db findMaster $spare_tie_low]
set tie_high_master [$db findMaster $spare_tie_high]
set flop_master     [$db findMaster $spare_flop]

set spare_cells {}
set spare_area  0.0
set number 0
foreach cluster $clusters {
    lassign $cluster unit with_flop cx cy
    set label [format "%s_%02d" $spare_prefix $number]
    incr number

    # gates, then the flip-flop, in the order of the settings
    set members {}
    set index 0
    foreach master $cluster_masters {
        lappend members [list $master [format "%s_%s_%d" $label [string range $master 7 end] $index]]
        incr index
    }
    if {$with_flop} {
        lappend members [list $spare_flop [format "%s_%s_%d" $label [string range $spare_flop 7 end] $index]]
    }

    set cells {}
    foreach member $members {
        lassign $member master name
        set inst [odb::dbInst_create $block [$db findMaster $master] $name]
        lappend cells $inst
    }

    # inputs: low, but for the flip-flop's reset, which is held inactive
    set low_pins  {}
    set high_pins {}
    foreach inst $cells {
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal]} continue
            set pin [[$iterm getMTerm] getName]
            if {[[$inst getMaster] getName] eq $spare_flop && $pin in $spare_flop_high_pins} {
                lappend high_pins $iterm
            } else {
                lappend low_pins $iterm
            }
        }
    }
    set ties {}
    foreach {kind pins master} [list lo $low_pins $tie_low_master hi $high_pins $tie_high_master] {
        for {set first 0} {$first < [llength $pins]} {incr first $spare_tie_fanout} {
            set tie_index [expr {$first / $spare_tie_fanout}]
            set tie [odb::dbInst_create $block $master [format "%s_tie%s_%d" $label $kind $tie_index]]
            set net [odb::dbNet_create $block [format "%s_tied_%s_%d" $label $kind $tie_index]]
            foreach iterm [$tie getITerms] {
                if {[$iterm isOutputSignal]} { $iterm connect $net }
            }
            foreach iterm [lrange $pins $first [expr {$first + $spare_tie_fanout - 1}]] { $iterm connect $net }
            $net setDoNotTouch 1
            lappend ties $tie
        }
    }

    # two rows about the centre, ties at the ends of the lower row
    lassign [row_origin $cx [expr {$cy - $row_height / 2}]] x0 y0
    set rows_of_cells [list [concat [lrange $ties 0 [expr {[llength $ties] / 2 - 1}]] \
                                    [lrange $cells 0 [expr {[llength $cells] / 2 - 1}]]] \
                            [concat [lrange $cells [expr {[llength $cells] / 2}] end] \
                                    [lrange $ties [expr {[llength $ties] / 2}] end]]]
    foreach row_cells $rows_of_cells offset [list 0 $row_height] {
        set width 0
        foreach inst $row_cells { incr width [[$inst getMaster] getWidth] }
        set x [expr {$x0 - ($width / 2 / $site_width) * $site_width}]
        foreach inst $row_cells {
            $inst setLocation $x [expr {$y0 + $offset}]
            $inst setPlacementStatus PLACED
            incr x [[$inst getMaster] getWidth]
        }
    }

    # a cluster in a region that is not barred, the exponent store's, joins it
    foreach region [$block getRegions] {
        foreach box [$region getBoundaries] {
            if {$cx >= [$box xMin] && $cx < [$box xMax] && $cy >= [$box yMin] && $cy < [$box yMax]} {
                foreach inst [concat $cells $ties] { $region addInst $inst }
                puts "spares: $label joins the region [$region getName]"
            }
        }
    }

    foreach inst [concat $cells $ties] {
        lappend spare_cells $inst
        set master [$inst getMaster]
        set spare_area [expr {$spare_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
}
global_connect

# Gates and tie cells are kept from repair, sizing and buffer removal here.
# The flip-flops are kept from the clock tree's stage on (flow/grt.tcl), since
# the tree builder stops at a flip-flop that it may not touch.
set kept 0
foreach inst $spare_cells {
    if {[[$inst getMaster] isSequential]} continue
    $inst setDoNotTouch 1
    incr kept
}

set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match $spare_prefix* [$inst getName]]} continue
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set handle [open $reports/spares.txt w]
puts $handle [format "spare_clusters  %d (%d beside control logic, %d on the grid)" \
    [llength $clusters] [expr {[llength $clusters] - $grid_count}] $grid_count]
puts $handle [format "spare_cells     %d, %d of them tie cells" [llength $spare_cells] \
    [llength [lsearch -all -glob [lmap inst $spare_cells {[$inst getMaster] getName}] sg13g2_tie*]]]
puts $handle [format "spare_area      %.0f um2, %.2f%% of the other standard cells' %.0f um2" \
    $spare_area [expr {100.0 * $spare_area / $cell_area}] $cell_area]
foreach cluster $clusters {
    lassign $cluster unit with_flop cx cy
    puts $handle [format "cluster         %-10s %s %8.2f %8.2f" $unit [expr {$with_flop ? "flop" : "    "}] [um $cx] [um $cy]]
}
close $handle
puts "spares: [llength $spare_cells] cells in [llength $clusters] clusters, $kept kept from repair"
puts [format "spares: %.0f um2, %.2f%% of the other standard cells" $spare_area [expr {100.0 * $spare_area / $cell_area}]]

save_stage 5_spares
