# ==============================================================================
# picture.tcl : layout picture of a stage's DEF
# ==============================================================================

source flow/settings.tcl

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs { read_lef $lef }
read_def $::env(DEF)

# Supply straps hide the cells, so the picture leaves out the supply nets.
save_image -resolution $::env(RESOLUTION) \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Misc/Instances/Names false} \
    $::env(IMAGE)
