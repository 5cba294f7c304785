# ==============================================================================
# picture.tcl : layout picture of a stage's DEF
# ==============================================================================

source flow/settings.tcl

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs { read_lef $lef }
read_def $::env(DEF)

# Supply straps hide the cells, so the picture leaves out the supply nets.
# AREA, in um as {x0 y0 x1 y1}, draws a part of the layout with the cells'
# names and without the signal wires, which would hide them.
set area    {}
set names   false
set signals true
if {[info exists ::env(AREA)] && $::env(AREA) ne ""} {
    set area    [list -area $::env(AREA)]
    set names   true
    set signals false
}
save_image -resolution $::env(RESOLUTION) {*}$area \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option [list Nets/Signal $signals] \
    -display_option [list Misc/Instances/Names $names] \
    $::env(IMAGE)
