# picture of a layout, from its DEF
# environment: PICTURE_LEFS, PICTURE_DEF, PICTURE_PNG, PICTURE_AREA (optional: x1 y1 x2 y2 in um),
# PICTURE_RESOLUTION (optional: um a pixel, default 0.25), PICTURE_HIDDEN (optional: display controls to hide in place of the supply nets)

foreach lef $::env(PICTURE_LEFS) {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

set options {}
if {[info exists ::env(PICTURE_AREA)] && $::env(PICTURE_AREA) ne ""} {
    lappend options -area $::env(PICTURE_AREA)
}
set hidden {Nets/Power Nets/Ground}
if {[info exists ::env(PICTURE_HIDDEN)]} { set hidden $::env(PICTURE_HIDDEN) }
foreach name [concat Misc/Instances/Pins $hidden] {
    lappend options -display_option [list $name false]
}
set resolution 0.25
if {[info exists ::env(PICTURE_RESOLUTION)]} { set resolution $::env(PICTURE_RESOLUTION) }
save_image -resolution $resolution {*}$options $::env(PICTURE_PNG)
