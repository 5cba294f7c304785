# ==============================================================================
# floorplan.tcl : L-shaped outline, macros, pins and keep-outs
# ==============================================================================

source flow/common.tcl

read_libraries
read_verilog $::env(NETLIST)
link_design $top
read_sdc $::env(SDC)

set block [ord::get_db_block]
set db    [ord::get_db]

# ------------------------------------------------------------------------------
# Area of the netlist
# ------------------------------------------------------------------------------

# Flops count at the area of their scan twins, which they take after the swap.
set scan_twin [dict create {*}$scan_swap]
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name   [$master getName]
    if {[dict exists $scan_twin $name]} {
        set master [$db findMaster [dict get $scan_twin $name]]
    }
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------

proc master_size {name} {
    set master [[ord::get_db] findMaster $name]
    list [um [$master getWidth]] [um [$master getHeight]]
}

lassign [master_size $macro_512x64] tile_width tile_height
lassign [master_size $macro_64x64]  bank_width bank_height
lassign [master_size $macro_256x32] look_width look_height

set notch_share   [expr {$notch_width_share * $notch_height_share}]
set l_area_target [expr {($cell_area + $macro_area) / $utilization}]

# The arm holds four stacked corner-turn macros, two channels, the gap between
# the pairs and one channel towards the bottom band.
set arm_height_min [expr {4 * $tile_height + 3 * $channel + $back_gap}]

# The bottom band holds the column of both bank sets and, beside it, the
# engine above the look buffer macros.
set band_width_min [expr {$bank_width + $macro_halo + $engine_min_width}]

# L core area of a square box of side s: s^2 (1 - notch_share), taken on the
# core, whose margin the notch does not change.
set side   [expr {sqrt($l_area_target / (1.0 - $notch_share))}]
set height [expr {max($side, $arm_height_min / $notch_height_share)}]
set width  [expr {$l_area_target / ($height * (1.0 - $notch_share))}]
set width  [expr {max($width, $band_width_min)}]
puts [format "outline: derived core %.2f x %.2f um (square side %.2f um)" $width $height $side]

if {$core_width ne "" && $core_height ne ""} {
    set width  $core_width
    set height $core_height
    set sizing frozen
} else {
    set sizing derived
}

foreach lib [$db getLibs] {
    if {[set site_object [$lib findSite $site]] ne "NULL"} break
}
set site_width  [um [$site_object getWidth]]
set row_height  [um [$site_object getHeight]]
set width  [expr {ceil($width / $site_width) * $site_width}]
set height [expr {ceil($height / $row_height) * $row_height}]

# Margins on the site grid, so that the core keeps the size computed above.
set margin_x   [expr {ceil($core_margin / $site_width) * $site_width}]
set margin_y   [expr {ceil($core_margin / $row_height) * $row_height}]
set die_width  [expr {$width + 2 * $margin_x}]
set die_height [expr {$height + 2 * $margin_y}]
initialize_floorplan \
    -site      $site \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y [expr {$margin_x + $width}] [expr {$margin_y + $height}]]

set core    [$block getCoreArea]
set core_x0 [um [$core xMin]]
set core_y0 [um [$core yMin]]
set core_x1 [um [$core xMax]]
set core_y1 [um [$core yMax]]

# Notch corner on the die, and the same corner inset by the margin on the core.
set notch_x [expr {$die_width * (1.0 - $notch_width_share)}]
set notch_y [expr {$die_height * (1.0 - $notch_height_share)}]
set inner_x [expr {floor(($notch_x - $margin_x - $core_x0) / $site_width) * $site_width + $core_x0}]
set inner_y [expr {floor(($notch_y - $margin_y - $core_y0) / $row_height) * $row_height + $core_y0}]

set l_area [expr {$width * $height - ($core_x1 - $inner_x) * ($core_y1 - $inner_y)}]
puts [format "outline: %s, die %.2f x %.2f um, core %.2f x %.2f um" $sizing $die_width $die_height $width $height]
puts [format "outline: cells %.0f um2, macros %.0f um2, L core %.0f um2, utilization %.1f%%" \
    $cell_area $macro_area $l_area [expr {100.0 * ($cell_area + $macro_area) / $l_area}]]
puts [format "outline: arm height %.2f um (at least %.2f), band width %.2f um (at least %.2f)" \
    [expr {$core_y1 - $inner_y}] $arm_height_min $width $band_width_min]

# The arm's strip beside the corner-turn macros carries every bus between the
# arm and the bottom band.
set strip_width [expr {$inner_x - $core_x0 - $tile_width - $macro_halo}]
puts [format "outline: arm strip %.2f um wide (at least %.2f)" $strip_width $strip_min_width]
if {$strip_width < $strip_min_width} {
    error "floorplan: the arm's strip is [format %.2f $strip_width] um wide, $strip_min_width um needed"
}

# ------------------------------------------------------------------------------
# Tracks
# ------------------------------------------------------------------------------

# Tracks follow the cells' own grid, 0.48 um across and 0.42 um up, on Metal1
# to Metal5. The kit's LEF pitches would leave pins off track.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch $track_pitch_x -y_offset 0 -y_pitch $track_pitch_y
}
make_tracks TopMetal1
make_tracks TopMetal2

# ------------------------------------------------------------------------------
# Notch
# ------------------------------------------------------------------------------

# Rows end at the notch's inner vertical edge.
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[um [$box yMin]] < $inner_y - 0.001} continue
    set name   [$row getName]
    set origin [$row getOrigin]
    set orient [$row getOrient]
    set count  [expr {int(round(($inner_x - $core_x0) / $site_width))}]
    odb::dbRow_destroy $row
    odb::dbRow_create $block $name $site_object [lindex $origin 0] [lindex $origin 1] \
        $orient HORIZONTAL $count [dbu $site_width]
}

# The notch belongs to the range compressor's buffer: no cells and no wires.
odb::dbBlockage_create $block [dbu $inner_x] [dbu $inner_y] [dbu $die_width] [dbu $die_height]
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2} {
    odb::dbObstruction_create $block [[$db getTech] findLayer $layer] \
        [dbu $notch_x] [dbu $notch_y] [dbu $die_width] [dbu $die_height]
}

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

# Macros of one master whose names match a pattern, in the order of the first
# index in their names (g_tile[2] before g_tile[3], u_bank_s0 before u_bank_s1).
proc macros_of {master pattern count} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {[[$inst getMaster] getName] ne $master || ![string match $pattern $name]} continue
        regexp {(\d+)} $name -> index
        lappend found [list $index $inst]
    }
    if {[llength $found] != $count} {
        error "floorplan: [llength $found] macros $master match $pattern, $count expected"
    }
    lmap item [lsort -integer -index 0 $found] {lindex $item 1}
}

# A facing pair: the lower macro mirrored (pins up), the upper one upright
# (pins down), one channel between them. The rows of the channel inside the
# keep-outs are recorded as {name x0 y0 x1 y1} in um.
set pair_channels {}
proc place_pair {name lower upper x y height gap} {
    global pair_channels macro_halo
    place_macro -macro_name [$lower getName] -location [list $x $y] -orientation MX -exact
    set upper_y [expr {$y + $height + $gap}]
    place_macro -macro_name [$upper getName] -location [list $x $upper_y] -orientation R0 -exact
    set width [um [[$lower getMaster] getWidth]]
    lappend pair_channels [list $name $x [expr {$y + $height + $macro_halo}] \
        [expr {$x + $width}] [expr {$upper_y - $macro_halo}]]
    return [expr {$upper_y + $height}]
}

proc snap_row {y} {
    global row_height core_y0
    expr {round(($y - $core_y0) / $row_height) * $row_height + $core_y0}
}

# Corner turn: two facing pairs stacked against the left edge, the upper one
# flush with the top edge. A pair holds the two macros that one read select
# chooses between, so the select and its capture sit in one channel.
set tiles [macros_of $macro_512x64 $tile_pattern 4]
set pair_height [expr {2 * $tile_height + $channel}]
set tile_top_y  [expr {$core_y1 - $pair_height}]
set tile_low_y  [snap_row [expr {$tile_top_y - $back_gap - $pair_height}]]
foreach pair $tile_pairs y [list $tile_low_y $tile_top_y] index {0 1} {
    lassign $pair lower upper
    place_pair tile_channel_$index [lindex $tiles $lower] [lindex $tiles $upper] $core_x0 $y $tile_height $channel
}

# Look buffer macros: mirrored, flush with the bottom and right edges.
lassign [macros_of $macro_256x32 $look_pattern 2] look_0 look_1
set look_x1 [expr {$core_x1 - $look_width}]
set look_x0 [expr {$look_x1 - $macro_halo * 2 - $look_width}]
place_macro -macro_name [$look_1 getName] -location [list $look_x1 $core_y0] -orientation MX -exact
place_macro -macro_name [$look_0 getName] -location [list $look_x0 $core_y0] -orientation MX -exact

# Bank sets: one column one channel from the right edge, flush with the notch
# above it, set S in the upper two pairs, set L in the lower two towards the
# look buffer. Every channel opens at both ends: to the left towards the
# engine, which takes the middle of the band between the strip's outlet and
# the column, and to the right into a channel along the edge that leads down
# to the look buffer.
set bank_pair_height [expr {2 * $bank_height + $bank_channel}]
set column_height    [expr {4 * $bank_pair_height + 3 * $back_gap}]
set column_x         [expr {floor(($core_x1 - $bank_width - $bank_channel - $core_x0) / $site_width) * $site_width + $core_x0}]
set column_y         [expr {floor(($inner_y - $column_height - $core_y0) / $row_height) * $row_height + $core_y0}]
set pair_y           $column_y
set index            0
foreach pattern [list $bank_l_pattern $bank_s_pattern] {
    set banks [macros_of $macro_64x64 $pattern 4]
    foreach pair $bank_pairs {
        lassign $pair lower upper
        place_pair bank_channel_$index [lindex $banks $lower] [lindex $banks $upper] $column_x $pair_y $bank_height $bank_channel
        incr index
        set pair_y [snap_row [expr {$pair_y + $bank_pair_height + $back_gap}]]
    }
}
set column_top [expr {$pair_y - $back_gap}]
if {$column_y < $core_y0 + $look_height + $channel} {
    error "floorplan: the bank column reaches into the look buffer's channel"
}
puts [format "outline: bank column y %.2f to %.2f um" $column_y $column_top]

foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        $inst setPlacementStatus FIRM
    }
}

# ------------------------------------------------------------------------------
# Exponent store region
# ------------------------------------------------------------------------------

# The engine's alignment stage, the store's only reader, takes the tile words
# where the arm's strip opens into the bottom band. The store takes the band's
# upper left beside it, below the corner-turn macros, and leaves the strip's
# outlet to the corner turn's buses. Placement fills the region with the
# store's own cells.
set store_area 0.0
foreach inst [unit_cells $store_pattern] {
    set master [$inst getMaster]
    if {[dict exists $scan_twin [$master getName]]} {
        set master [$db findMaster [dict get $scan_twin [$master getName]]]
    }
    set store_area [expr {$store_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set store_x1 [expr {$core_x0 + $tile_width}]
set store_y1 $inner_y
set store_y0 [snap_row [expr {$store_y1 - $store_area / ($store_density * ($store_x1 - $core_x0))}]]
set store_region [odb::dbRegion_create $block exponent_store]
$store_region setRegionType INCLUSIVE
odb::dbBox_create $store_region [dbu $core_x0] [dbu $store_y0] [dbu $store_x1] [dbu $store_y1]
puts [format "outline: exponent store %.0f um2 in x %.2f to %.2f, y %.2f to %.2f um" \
    $store_area $core_x0 $store_x1 $store_y0 $store_y1]

# ------------------------------------------------------------------------------
# Channel regions
# ------------------------------------------------------------------------------

# A macro blocks Metal1 to Metal4, so every wire of a channel between facing
# macros leaves it at one of its two ends. Each channel therefore holds only
# the cells that serve its own pair, and placement fills its region with them.
foreach channel $pair_channels {
    lassign $channel name x0 y0 x1 y1
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]
    puts [format "outline: region %s in x %.2f to %.2f, y %.2f to %.2f um" $name $x0 $x1 $y0 $y1]
}

# ------------------------------------------------------------------------------
# Keep-outs
# ------------------------------------------------------------------------------

cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    odb::dbBlockage_create $block \
        [expr {[$box xMin] - [dbu $macro_halo]}] [expr {[$box yMin] - [dbu $macro_halo]}] \
        [expr {[$box xMax] + [dbu $macro_halo]}] [expr {[$box yMax] + [dbu $macro_halo]}]
}

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------

# Ports of the patterns, buses in bit order.
proc ports_of {patterns} {
    set names {}
    foreach pattern $patterns {
        set matched [lsort -dictionary [lmap term [[ord::get_db_block] getBTerms] {
            set name [$term getName]
            if {![string match $pattern $name] || [$term getSigType] in {POWER GROUND}} continue
            set name
        }]]
        if {![llength $matched]} { error "floorplan: no port matches $pattern" }
        lappend names {*}$matched
    }
    return $names
}

# Spread the ports evenly over the free stretches {from to} of one edge. The
# pin shape lies wholly on the L's side of the edge. Each pin is centred on a
# track of its layer and its edges lie on the manufacturing grid, or the
# router leaves the pins off grid and their wires short.
proc spread_pins {names stretches edge fixed inward layer {set_back 0.0}} {
    global pin_length pin_width track_pitch_x track_pitch_y manufacturing_grid
    set pitch [expr {$edge eq "vertical" ? $track_pitch_y : $track_pitch_x}]
    set total 0.0
    foreach stretch $stretches { set total [expr {$total + [lindex $stretch 1] - [lindex $stretch 0]}] }
    set step [expr {$total / [llength $names]}]
    set position [expr {$step / 2.0}]
    foreach name $names {
        set offset $position
        foreach stretch $stretches {
            lassign $stretch from to
            if {$offset <= $to - $from} break
            set offset [expr {$offset - ($to - $from)}]
        }
        set along  [expr {round(($from + $offset) / $pitch) * $pitch}]
        set across [expr {$fixed + $inward * ($pin_length / 2.0 + $set_back)}]
        set across [expr {round($across / $manufacturing_grid) * $manufacturing_grid}]
        if {$inward < 0 && $across + $pin_length / 2.0 > $fixed - $set_back} {
            set across [expr {$across - $manufacturing_grid}]
        }
        if {$edge eq "vertical"} {
            place_pin -pin_name $name -layer $layer -location [list $across $along] -pin_size [list $pin_length $pin_width]
        } else {
            place_pin -pin_name $name -layer $layer -location [list $along $across] -pin_size [list $pin_width $pin_length]
        }
        set position [expr {$position + $step}]
    }
}

set clearance 20.0

# Left edge, below the exponent store's region, which keeps out the logic of
# these pins.
spread_pins [ports_of $left_pins] [list \
    [list [expr {$core_y0 + $clearance}] [expr {$store_y0 - $clearance}]]] \
    vertical 0.0 1 $pin_layer_horizontal

# Inner vertical edge of the notch, beside the corner-turn strip. The pins stand
# back from the notch's wiring keep-out by one spacing.
spread_pins [ports_of $notch_pins] [list \
    [list [expr {$notch_y + $clearance}] [expr {$die_height - $clearance}]]] \
    vertical $notch_x -1 $pin_layer_horizontal 0.3

# Bottom edge, beside the look buffer macros.
set output_ports [ports_of $bottom_pins]
set output_span  [expr {[llength $output_ports] * $pin_pitch}]
spread_pins $output_ports [list \
    [list [expr {$look_x0 - $macro_halo - $clearance - $output_span}] [expr {$look_x0 - $macro_halo - $clearance}]]] \
    horizontal 0.0 1 $pin_layer_vertical

# ------------------------------------------------------------------------------
# Outline record
# ------------------------------------------------------------------------------

set record [open $reports/outline.txt w]
puts $record [format "die_width      %.2f" $die_width]
puts $record [format "die_height     %.2f" $die_height]
puts $record [format "core_width     %.2f" $width]
puts $record [format "core_height    %.2f" $height]
puts $record [format "notch_x        %.2f" $notch_x]
puts $record [format "notch_y        %.2f" $notch_y]
puts $record [format "cell_area      %.0f" $cell_area]
puts $record [format "macro_area     %.0f" $macro_area]
puts $record [format "l_core_area    %.0f" $l_area]
puts $record [format "utilization    %.4f" [expr {($cell_area + $macro_area) / $l_area}]]
puts $record "sizing         $sizing"
close $record

save_stage 2_floorplan
