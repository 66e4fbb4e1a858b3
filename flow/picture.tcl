# Picture of a layout from its DEF, without the supply nets and taps that would cover the cells

foreach lef [concat $::env(TECH_LEF) $::env(CELL_LEF) $::env(SRAM_LEFS)] { read_lef $lef }
read_def $::env(DEF)

# Micrometres a pixel: 2 for the stage pictures, coarser for the small one in the README
set resolution 2
if {[info exists ::env(RESOLUTION)]} { set resolution $::env(RESOLUTION) }

save_image -resolution $resolution \
    -display_option {{Nets/Power} false} \
    -display_option {{Nets/Ground} false} \
    -display_option {{Instances/Physical/Welltap} false} \
    $::env(IMAGE)
