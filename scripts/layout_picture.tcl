# picture of a layout: env LEFS, DEF, PICTURE, WIDTH
foreach lef $::env(LEFS) {
    read_lef $lef
}
read_def $::env(DEF)
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
save_image -width $::env(WIDTH) $::env(PICTURE)
