foreach lef $::env(PICTURE_LEFS) {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

# save_image needs the view drawn, which only a script handed to gui::show gets
gui::show "gui::set_display_controls {Nets/Power} visible false
gui::set_display_controls {Nets/Ground} visible false
save_image -resolution 0.4 $::env(PICTURE_PNG)" false
