# Slice layout picture

source flow/attribution_slice/settings.tcl

# read the layout
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $thresholds {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach master $macro_masters {
  read_lef $platform/lef/$master.lef
}
read_def $::env(PICTURE_DEF)

# Draw the cells, macros and signal wires, without the supply grid, which
# would cover the rest.
set picture [file normalize $::env(PICTURE)]
file delete $picture
save_image -width $::env(PICTURE_WIDTH) \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} $picture
if {![file exists $picture]} {
  puts "picture: no image written"
  exit 1
}
puts "picture: wrote $::env(PICTURE)"
