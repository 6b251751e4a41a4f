# picture of a layout, from its DEF
# environment: PICTURE_LEFS, PICTURE_DEF, PICTURE_PNG, PICTURE_AREA (optional: x1 y1 x2 y2 in um)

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
save_image -resolution 0.25 {*}$options $::env(PICTURE_PNG)
