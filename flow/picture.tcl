source [file join [file dirname [info script]] settings $::env(DESIGN).tcl]

set platform_dir $::env(PLATFORM_DIR)
read_lef [file join $platform_dir lef asap7_tech_1x_201209.lef]
foreach vt $design(vts) {
  read_lef [file join $platform_dir lef asap7sc7p5t_28_${vt}_1x_220121a.lef]
}
foreach macro $design(macros) {
  read_lef [file join $platform_dir lef $macro.lef]
}
read_def $::env(PICTURE_DEF)

# spare cells highlighted, supply straps off, so that the cells show
# Selection needs the viewer, which is opened unseen for the picture.
gui::show {
  select -type Inst -name spare_* -highlight 3
  gui::clear_selections
  save_image -resolution 0.08 -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(PICTURE)
} false
