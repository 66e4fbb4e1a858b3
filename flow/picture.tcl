# Picture of a layout from its DEF, without the supply nets and taps that would cover the cells

foreach lef [concat $::env(TECH_LEF) $::env(CELL_LEF) $::env(SRAM_LEFS)] { read_lef $lef }
read_def $::env(DEF)

save_image -resolution 2 \
    -display_option {{Nets/Power} false} \
    -display_option {{Nets/Ground} false} \
    -display_option {{Instances/Physical/Welltap} false} \
    $::env(IMAGE)
