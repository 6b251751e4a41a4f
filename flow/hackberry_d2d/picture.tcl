# picture of a layout, from its DEF
# environment: PICTURE_LEFS, PICTURE_DEF, PICTURE_PNG, PICTURE_AREA (optional: x1 y1 x2 y2 in um),
# PICTURE_RESOLUTION (optional: um a pixel, default 0.25)

foreach lef $::env(PICTURE_LEFS) {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

set options {}
if {[info exists ::env(PICTURE_AREA)] && $::env(PICTURE_AREA) ne ""} {
    lappend options -area $::env(PICTURE_AREA)
}
foreach hidden {Nets/Power Nets/Ground Misc/Instances/Pins} {
    lappend options -display_option [list $hidden false]
}
set resolution 0.25
if {[info exists ::env(PICTURE_RESOLUTION)]} { set resolution $::env(PICTURE_RESOLUTION) }
save_image -resolution $resolution {*}$options $::env(PICTURE_PNG)
