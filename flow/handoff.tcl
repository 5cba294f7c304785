# ==============================================================================
# handoff.tcl : block views of the final layout, one kind a session
# ==============================================================================

source flow/corners.tcl

set view    $::env(VIEW)
set corner  $::env(CORNER)
set handoff $::env(HANDOFF)
set work    $handoff/work
file mkdir $work

# The folder holds copies of the final layout, so that a new layout written
# meanwhile cannot mix into one set of views.
set_thread_count 4
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs { read_lef $lef }
foreach lib [dict get $corner_libraries $corner] { read_liberty $lib }
read_db $work/$top.odb

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]

proc lef_um {dbu} {
    format %.3f [ord::dbu_to_microns $dbu]
}

# ------------------------------------------------------------------------------
# Parasitics of one corner
# ------------------------------------------------------------------------------

# The rules hold the nominal model only. Each corner's file takes the
# nominal extraction with its capacitance unit scaled.
if {$view eq "parasitics"} {
    load_extraction_rules $platform_dir/IHP_rcx_patterns.rules
    extract_parasitics
    write_spef $work/nominal_$corner.spef

    set scale  [dict get $corner_capacitance $corner]
    set input  [open $work/nominal_$corner.spef]
    set output [open $handoff/${top}_$corner.spef w]
    set scaled 0
    while {[gets $input line] >= 0} {
        if {!$scaled && [regexp {^\*C_UNIT 1 PF$} $line]} {
            set line "*C_UNIT $scale PF"
            set scaled 1
        }
        puts $output $line
    }
    close $input
    close $output
    file delete $work/nominal_$corner.spef
    if {!$scaled} { error "handoff: no *C_UNIT 1 PF line in the extracted SPEF" }
}

# ------------------------------------------------------------------------------
# Liberty of one mode and corner
# ------------------------------------------------------------------------------

# The views are written from a copy of the mode file whose common part has no
# set_driving_cell line. A driver on the clock port would otherwise be counted
# into every arc, and the top adds its own driver again.
proc views_sdc {mode} {
    global work
    set handle [open constraints/common.sdc]
    set common [read $handle]
    close $handle
    set kept [lmap line [split $common "\n"] {
        if {[regexp {^\s*set_driving_cell\s} $line]} continue
        set line
    }]
    set handle [open $work/common_views.sdc w]
    puts -nonewline $handle [join $kept "\n"]
    close $handle

    set handle [open $::env(MODE_SDC)]
    set text [read $handle]
    close $handle
    if {![regsub {source constraints/common.sdc} $text "source $work/common_views.sdc" text]} {
        error "handoff: $::env(MODE_SDC) does not source constraints/common.sdc"
    }
    set handle [open $work/views_$mode.sdc w]
    puts -nonewline $handle $text
    close $handle
    return $work/views_$mode.sdc
}

if {$view eq "liberty"} {
    set mode $::env(MODE)
    set ::clock_tree_built 1
    read_sdc [views_sdc $mode]
    set_propagated_clock [all_clocks]
    read_spef $handoff/${top}_$corner.spef
    report_parasitic_annotation
    write_timing_model -library_name ${top}_${mode}_$corner -cell_name $top $handoff/${top}_${mode}_$corner.lib
}

# ------------------------------------------------------------------------------
# Constraints of one mode
# ------------------------------------------------------------------------------

# The mode file as sign-off reads it, with each port budget resolved against
# this layout's mean clock arrival, so the copy stands without the sign-off
# helper.
if {$view eq "sdc"} {
    set mode $::env(MODE)
    set ::clock_tree_built 1
    read_sdc $::env(MODE_SDC)
    set_propagated_clock [all_clocks]
    read_spef $handoff/${top}_$corner.spef
    write_sdc $handoff/${top}_$mode.sdc
}

# ------------------------------------------------------------------------------
# Netlist and abstract
# ------------------------------------------------------------------------------

if {$view eq "abstract"} {
    write_verilog -remove_cells $fill_cells $handoff/$top.v
    write_def $work/$top.def
    write_abstract_lef -bloat_occupied_layers $work/abstract.lef

    # Outline: the die less the notch, whose obstruction is the one on
    # TopMetal2 that reaches the die's upper-right corner.
    set die [$block getDieArea]
    set notch ""
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        if {[[$box getTechLayer] getName] eq "TopMetal2" && [$box xMax] == [$die xMax] &&
            [$box yMax] == [$die yMax] && [$box xMin] > [$die xMin] && [$box yMin] > [$die yMin]} {
            set notch $box
        }
    }
    if {$notch eq ""} { error "handoff: no notch obstruction on TopMetal2 at the die's upper-right corner" }
    set x0 [lef_um [$die xMin]]
    set y0 [lef_um [$die yMin]]
    set x1 [lef_um [$die xMax]]
    set y1 [lef_um [$die yMax]]
    set nx [lef_um [$notch xMin]]
    set ny [lef_um [$notch yMin]]
    set outline [list "$x0 $y0 $x1 $ny" "$x0 $ny $nx $y1"]

    # Obstructions. write_abstract_lef blocks the whole box on every layer
    # in use, the notch too, and gives no outline. Metal1 to Metal5 are
    # blocked over the L, TopMetal1 and TopMetal2 only where the supply
    # straps run, and the L is given as an OVERLAP polygon.
    set lines [list "  OBS" "    LAYER OVERLAP ;" \
        "      POLYGON $x0 $y0 $x1 $y0 $x1 $ny $nx $ny $nx $y1 $x0 $y1 ;"]
    foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
        lappend lines "    LAYER $layer ;"
        foreach rect $outline { lappend lines "      RECT $rect ;" }
    }

    # The pins on the notch's edge stand back from it by one spacing, so the
    # arm's obstruction on their layer stops at their outer side, and the gap
    # to the edge stays open in each pin's own band.
    set bands {}
    set cut [$notch xMin]
    foreach bterm [$block getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                if {[[$box getTechLayer] getName] ne $pin_layer_horizontal} continue
                if {[$box yMin] < [$notch yMin] || [$notch xMin] - [$box xMax] > [ord::microns_to_dbu 1.0]} continue
                lappend bands [list [$box yMin] [$box yMax]]
                set cut [expr {min($cut, [$box xMax])}]
            }
        }
    }
    if {![llength $bands]} { error "handoff: no pin on the notch's edge" }
    set arm [lsearch -exact $lines "    LAYER $pin_layer_horizontal ;"]
    set pieces [list "      RECT $x0 $ny [lef_um $cut] $y1 ;"]
    set low [$notch yMin]
    foreach band [lsort -integer -index 0 $bands] {
        lassign $band band_low band_high
        if {$band_low > $low} { lappend pieces "      RECT [lef_um $cut] [lef_um $low] $nx [lef_um $band_low] ;" }
        set low $band_high
    }
    lappend pieces "      RECT [lef_um $cut] [lef_um $low] $nx $y1 ;"
    set lines [lreplace $lines $arm+2 $arm+2 {*}$pieces]
    foreach layer {TopMetal1 TopMetal2} {
        lappend lines "    LAYER $layer ;"
        set count 0
        foreach net_name [list $power_net $ground_net] {
            foreach swire [[$block findNet $net_name] getSWires] {
                foreach wire [$swire getWires] {
                    if {[$wire isVia] || [[$wire getTechLayer] getName] ne $layer} continue
                    lappend lines "      RECT [lef_um [$wire xMin]] [lef_um [$wire yMin]] [lef_um [$wire xMax]] [lef_um [$wire yMax]] ;"
                    incr count
                }
            }
        }
        if {!$count} { error "handoff: no $power_net or $ground_net strap on $layer" }
    }
    lappend lines "  END"

    set handle [open $work/abstract.lef]
    set text [read $handle]
    close $handle
    if {[regexp -all {\n  OBS\n} $text] != 1} { error "handoff: the abstract has no single OBS section" }
    regsub {\n  OBS\n.*?\n  END\n} $text "\n[join $lines \n]\n" text
    set handle [open $handoff/$top.lef w]
    puts -nonewline $handle $text
    close $handle
}
