# =============================================================================
# image.tcl : layout picture from a DEF
# =============================================================================

source $::env(ROOT)/flow/settings.tcl

read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef $kit/sg13g2_io/lef/sg13g2_io.lef
foreach macro $sram_macros {
    read_lef $kit/sg13g2_sram/lef/$macro.lef
}
read_def $::env(IMAGE_DEF)

# Cells, macros and the supply grid; signal wires would only add noise at
# this scale.
save_image -width $::env(IMAGE_WIDTH) \
    -display_option {Nets/Signal false} \
    -display_option {Nets/Clock false} \
    -display_option [list "Instances/Physical/Fill cell" false] \
    -display_option {Misc/Instances/names false} \
    $::env(IMAGE_FILE)
