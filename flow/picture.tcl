# ==============================================================================
# picture.tcl : layout picture of a stage's DEF
# ==============================================================================

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(SRAM_LEFS) { read_lef $lef }
read_def $::env(PICTURE_DEF)

# Cells, macros and pins, without the supply nets that would hide them
save_image -resolution 1.0 \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    $::env(PICTURE_PNG)
