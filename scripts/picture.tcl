# ======================================================================
# picture.tcl
# Layout picture of a DEF, drawn offscreen
# ======================================================================

foreach lef $::env(PICTURE_LEFS) {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Display controls need the interactive viewer, so the defaults stand
set width [expr {[info exists ::env(PICTURE_WIDTH)] ? $::env(PICTURE_WIDTH) : 1600}]
if {[info exists ::env(PICTURE_AREA)] && $::env(PICTURE_AREA) ne ""} {
    save_image -width $width -area $::env(PICTURE_AREA) $::env(PICTURE_IMAGE)
} else {
    save_image -width $width $::env(PICTURE_IMAGE)
}
