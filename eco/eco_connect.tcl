# ==============================================================================
# eco_connect.tcl : a metal-only change joined from spare cells
# ==============================================================================

source flow/common.tcl
source $::env(ECO_PLAN)

set start   $::env(ECO_START)
set output  $::env(ECO_OUTPUT)

load_tree_stage $start

set block [ord::get_db_block]
set db    [ord::get_db]

# ------------------------------------------------------------------------------
# Settings of the change
# ------------------------------------------------------------------------------

# Spares of these units' control clusters stay free: the AXI slave's stand
# beside the ready flags, whose nets the change must not touch.
set eco_barred_units   {axi}
set eco_or_cell        sg13g2_or2_1
set eco_nor_cell       sg13g2_nor2_1
set eco_and_cell       sg13g2_and2_1

# ------------------------------------------------------------------------------
# Spare inventory
# ------------------------------------------------------------------------------

set barred_clusters {}
set index 0
foreach {unit patterns count} $spare_control_units {
    for {set n 0} {$n < $count} {incr n} {
        if {$unit in $eco_barred_units} {
            lappend barred_clusters [format "%s_%02d" $spare_prefix $index]
        }
        incr index
    }
}

proc cluster_of {name} {
    global spare_prefix
    regexp "^(${spare_prefix}_\[0-9\]+)_" $name -> cluster
    return $cluster
}

proc is_tie {inst} {
    global spare_tie_low spare_tie_high
    return [expr {[[$inst getMaster] getName] in [list $spare_tie_low $spare_tie_high]}]
}

proc is_spare {inst} {
    global spare_prefix
    return [string match "${spare_prefix}_*" [$inst getName]]
}

# A spare is free while each input sits on one of the spare tie cells and no
# output drives a load.
proc spare_free {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ne "SIGNAL"} continue
        set net [$iterm getNet]
        if {[$iterm isInputSignal]} {
            if {$net eq "NULL"} { return 0 }
            set tied 0
            foreach other [$net getITerms] {
                if {[$other isOutputSignal] && [is_spare [$other getInst]] && [is_tie [$other getInst]]} { set tied 1 }
            }
            if {!$tied} { return 0 }
        } elseif {[$iterm isOutputSignal] && $net ne "NULL" && [llength [$net getITerms]] > 1} {
            return 0
        }
    }
    return 1
}

set free_spares {}
foreach inst [$block getInsts] {
    if {![is_spare $inst] || [is_tie $inst]} continue
    if {[cluster_of [$inst getName]] in $barred_clusters} continue
    if {[spare_free $inst]} { lappend free_spares $inst }
}
puts "eco: [llength $free_spares] free spares outside [join $barred_clusters {, }]"

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# The nearest free spare of a cell to a point, taken from the free list.
proc take_spare {master_name point} {
    global free_spares
    set best ""
    set best_distance ""
    foreach inst $free_spares {
        if {[[$inst getMaster] getName] ne $master_name} continue
        set d [distance [centre $inst] $point]
        if {$best eq "" || $d < $best_distance} {
            set best $inst
            set best_distance $d
        }
    }
    if {$best eq ""} { error "eco: no free $master_name left" }
    set position [lsearch -exact $free_spares $best]
    set free_spares [lreplace $free_spares $position $position]
    return $best
}

# ------------------------------------------------------------------------------
# Nets and pins of the plan
# ------------------------------------------------------------------------------

proc find_net {name} {
    global block
    set net [$block findNet $name]
    if {$net eq "NULL"} { error "eco: no net $name" }
    return $net
}

proc find_iterm {pin} {
    global block
    set slash [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} { error "eco: no instance for $pin" }
    set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
    if {$iterm eq "NULL"} { error "eco: no pin $pin" }
    return $iterm
}

proc driver_point {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [centre [$iterm getInst]] }
    }
    error "eco: net [$net getName] has no driver"
}

proc register_output {name} {
    global block
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { error "eco: no register $name" }
    set net [[$inst findITerm Q] getNet]
    if {$net eq "NULL"} { error "eco: register $name drives no net" }
    return $net
}

# Nets whose pins change, and the spares taken with their roles
set touched [dict create]
set used {}
set eco_gates {}
set eco_net_count 0

proc touch {net} {
    global touched
    dict set touched [$net getName] 1
}

# Pins that each net gains and loses, for the routing of the change
set pin_changes {}
proc pin_change {kind net iterm} {
    global pin_changes
    lappend pin_changes [list $kind [$net getName] $iterm]
}

# A spare input taken off its tie cell: the tie net changes too.
# The flow keeps repair off the spares by marking them and their tie nets
# dont_touch; the marks are lifted for the change and set again after it.
proc connect_input {inst pin net} {
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        touch $old
        pin_change removed $old $iterm
        set held [$old isDoNotTouch]
        $old setDoNotTouch 0
        $iterm disconnect
        $old setDoNotTouch $held
    }
    $iterm connect $net
    pin_change added $net $iterm
    touch $net
}

proc new_net {} {
    global block eco_net_count
    incr eco_net_count
    set net [odb::dbNet_create $block "eco_net_$eco_net_count"]
    $net setSigType SIGNAL
    touch $net
    return $net
}

# One spare gate, nearest the point, with the given inputs. Returns its new
# output net.
proc place_gate {master_name inputs point role} {
    global used eco_gates
    set inst [take_spare $master_name $point]
    set marked [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    set pins {}
    foreach mterm [[$inst getMaster] getMTerms] {
        if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} { lappend pins [$mterm getName] }
    }
    if {[llength $pins] != [llength $inputs]} { error "eco: $master_name has [llength $pins] inputs" }
    foreach pin [lsort $pins] net $inputs { connect_input $inst $pin $net }
    set output [new_net]
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            $iterm connect $output
            pin_change added $output $iterm
        }
    }
    $inst setDoNotTouch $marked
    set d [um [distance [centre $inst] $point]]
    lappend used [list [$inst getName] $master_name [cluster_of [$inst getName]] $d $role]
    lappend eco_gates $inst
    puts [format "eco: %-22s %-14s %s, %.1f um from its logic" [$inst getName] $master_name $role $d]
    return $output
}

# Moves a load pin onto a new net.
proc move_pin {iterm net} {
    set old [$iterm getNet]
    touch $old
    pin_change removed $old $iterm
    $iterm disconnect
    $iterm connect $net
    pin_change added $net $iterm
    touch $net
}

# Terms of a chain, {name net point}, from the one farthest from the load,
# each next the nearest to the last, so that each gate stands at the term
# that it adds.
proc chain_order {terms load_point} {
    set far ""
    foreach term $terms {
        if {$far eq "" || [distance [lindex $term 2] $load_point] > [distance [lindex $far 2] $load_point]} {
            set far $term
        }
    }
    set order [list $far]
    set rest [lsearch -all -inline -not -exact $terms $far]
    while {[llength $rest]} {
        set here [lindex $order end 2]
        set next [lindex $rest 0]
        foreach term $rest {
            if {[distance [lindex $term 2] $here] < [distance [lindex $next 2] $here]} { set next $term }
        }
        lappend order $next
        set rest [lsearch -all -inline -not -exact $rest $next]
    }
    return $order
}

# ------------------------------------------------------------------------------
# The edits
# ------------------------------------------------------------------------------

foreach edit $eco_edits {
    set iterm    [find_iterm [dict get $edit pin]]
    set own      [find_net [dict get $edit net]]
    set register [dict get $edit register]
    if {[$iterm getNet] ne $own} { error "eco: [dict get $edit pin] is not on [dict get $edit net]" }
    set load_point [centre [$iterm getInst]]

    switch [dict get $edit op] {
        or_net {
            # one OR gate beside the load
            set other [find_net [dict get $edit with]]
            set out [place_gate $eco_or_cell [list $own $other] $load_point "$register: [dict get $edit pin]"]
            move_pin $iterm $out
        }
        or_terms {
            # The pin's own net joins the chain where its driver lies on the
            # way to the load.
            set terms [list [list [$own getName] $own [driver_point $own]]]
            foreach source [dict get $edit terms] {
                set net [register_output $source]
                lappend terms [list $source $net [driver_point $net]]
            }
            set order [chain_order $terms $load_point]
            set chain [lindex $order 0 1]
            foreach term [lrange $order 1 end] {
                lassign $term name net point
                set chain [place_gate $eco_or_cell [list $chain $net] $point "$register: OR $name"]
            }
            move_pin $iterm $chain
        }
        and_not_terms {
            # The chain's last gate is a NOR, and an AND gate beside the load
            # takes the pin's own net with it.
            set terms {}
            foreach source [dict get $edit terms] {
                set net [register_output $source]
                lappend terms [list $source $net [driver_point $net]]
            }
            set order [chain_order $terms $load_point]
            set chain [lindex $order 0 1]
            set last [expr {[llength $order] - 1}]
            set index 0
            foreach term [lrange $order 1 end] {
                incr index
                lassign $term name net point
                if {$index == $last} {
                    set chain [place_gate $eco_nor_cell [list $chain $net] $point "$register: NOR $name"]
                } else {
                    set chain [place_gate $eco_or_cell [list $chain $net] $point "$register: OR $name"]
                }
            }
            set out [place_gate $eco_and_cell [list $own $chain] $load_point "$register: AND [$own getName]"]
            move_pin $iterm $out
        }
        default {
            error "eco: edit [dict get $edit op] is not handled"
        }
    }
}

# ------------------------------------------------------------------------------
# Tie cells left without loads
# ------------------------------------------------------------------------------

foreach inst [$block getInsts] {
    if {![is_spare $inst] || ![is_tie $inst]} continue
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [llength [$net getITerms]] == 1} {
            lappend used [list [$inst getName] [[$inst getMaster] getName] [cluster_of [$inst getName]] 0.0 "tie cell left without loads"]
        }
    }
}

# ------------------------------------------------------------------------------
# Nets that the change may not touch
# ------------------------------------------------------------------------------

# The reset path to the AXI ready pins and the ready flags' clock: backwards
# from each flag's clock and clear pins through single-input cells to the
# ports, and forwards from each flag through its gate and buffer to its pin.
proc single_input {inst} {
    set count 0
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} { incr count }
    }
    return [expr {$count == 1}]
}

set held_nets [dict create]
proc hold_backwards {net} {
    global held_nets
    while {$net ne "NULL" && ![dict exists $held_nets [$net getName]]} {
        dict set held_nets [$net getName] 1
        set next "NULL"
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal] && [single_input [$iterm getInst]]} {
                foreach input [[$iterm getInst] getITerms] {
                    if {[$input isInputSignal]} { set next [$input getNet] }
                }
            }
        }
        set net $next
    }
}
foreach {port stage} $ready_flags {
    foreach inst [$block getInsts] {
        if {![string match "${stage}*" [$inst getName]] || ![[$inst getMaster] isSequential]} continue
        hold_backwards [[$inst findITerm CLK] getNet]
        hold_backwards [[$inst findITerm RESET_B] getNet]
        set q [[$inst findITerm Q] getNet]
        dict set held_nets [$q getName] 1
        foreach iterm [$q getITerms] {
            if {![$iterm isInputSignal]} continue
            foreach out [[$iterm getInst] getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                    set net [$out getNet]
                    while {$net ne "NULL" && ![dict exists $held_nets [$net getName]]} {
                        dict set held_nets [$net getName] 1
                        set next "NULL"
                        foreach sink [$net getITerms] {
                            if {[$sink isInputSignal] && [single_input [$sink getInst]]} {
                                foreach o [[$sink getInst] getITerms] {
                                    if {[$o isOutputSignal]} { set next [$o getNet] }
                                }
                            }
                        }
                        set net $next
                    }
                }
            }
        }
    }
}
set clash {}
foreach name [dict keys $touched] {
    if {[dict exists $held_nets $name]} { lappend clash $name }
}
puts "eco: [dict size $held_nets] nets of the reset path and the flags' clock held"
if {[llength $clash]} { error "eco: the change touches held nets: [join $clash {, }]" }

# ------------------------------------------------------------------------------
# Estimated timing of the new nets
# ------------------------------------------------------------------------------

estimate_parasitics -placement
set handle [open $reports/eco_nets.txt w]
foreach name [lsort -dictionary [dict keys $touched]] {
    set net [find_net $name]
    set box [$net getTermBBox]
    set length [expr {[um [$box dx]] + [um [$box dy]]}]
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }
    }
    puts $handle [format "%-40s %4d pins %8.1f um  %s" $name [llength [$net getITerms]] $length $driver]
}
close $handle
foreach gate $eco_gates {
    report_checks -through [get_pins [$gate getName]/*] -path_delay max -fields {slew cap} -digits 3 \
        >> $reports/eco_paths_estimate.rpt
}
report_check_types -max_slew -max_capacitance -violators > $reports/eco_slew_estimate.rpt

# ------------------------------------------------------------------------------
# Outputs: database, nets to route, spares used
# ------------------------------------------------------------------------------

# The wiring stays in the DEF: the routing step keeps what serves the new
# connections and routes the rest. Each pin that a net gains or loses is
# listed with its centre and the box of its shapes, and each pin that a
# changed net keeps with its centre.
proc pin_line {kind net iterm} {
    set inst [$iterm getInst]
    lassign [$iterm getAvgXY] found x y
    if {!$found} { lassign [centre $inst] x y }
    set box [$iterm getBBox]
    return [format "%s\t%s\t%s\t%s\t%d\t%d\t%d\t%d\t%d\t%d" $kind [$net getName] [$inst getName] \
        [[$iterm getMTerm] getName] $x $y [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set handle [open $output.changes w]
puts $handle "# kind net instance pin x y box, in dbu"
set listed [dict create]
foreach change $pin_changes {
    lassign $change kind name iterm
    puts $handle [pin_line $kind [find_net $name] $iterm]
    dict set listed "$name [[$iterm getInst] getName] [[$iterm getMTerm] getName]" 1
}
foreach name [lsort -dictionary [dict keys $touched]] {
    set net [find_net $name]
    foreach iterm [$net getITerms] {
        if {[dict exists $listed "$name [[$iterm getInst] getName] [[$iterm getMTerm] getName]"]} continue
        puts $handle [pin_line kept $net $iterm]
    }
}
close $handle

set handle [open $output.spares w]
puts $handle "# instance master cluster distance_um role"
foreach item $used {
    lassign $item name master cluster d role
    puts $handle [format "%-24s %-16s %-10s %7.1f  %s" $name $master $cluster $d $role]
}
close $handle

write_db  $output.odb
write_def $output.def
puts "eco: [dict size $touched] nets changed, [llength $used] spares used"
