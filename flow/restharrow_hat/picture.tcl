# Layout picture

source [file dirname [info script]]/settings.tcl

# read the layout
read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
read_lef $slice_lef
read_def $::env(TOP_PICTURE_DEF)

# draw cells, slices and pins, without wires
set picture [file normalize $::env(TOP_PICTURE)]
file delete $picture
set options {}
foreach {control value} {
  Nets/Signal false Nets/Clock false Nets/Power false Nets/Ground false
} {
  lappend options -display_option [list $control $value]
}
set width [expr {[info exists ::env(PICTURE_WIDTH)] ? $::env(PICTURE_WIDTH) : 0}]
# Draw the small picture with the supply grid, since cells vanish at that scale.
if {$width > 0} {
  save_image -width $width $picture
} else {
  save_image -resolution 0.15 {*}$options $picture
}
if {![file exists $picture]} {
  puts "picture: no image written"
  exit 1
}
puts "picture: wrote $::env(TOP_PICTURE)"
