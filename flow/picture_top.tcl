source [file join [file dirname [info script]] settings cfar_top.tcl]

set platform_dir $::env(PLATFORM_DIR)
read_lef [file join $platform_dir lef asap7_tech_1x_201209.lef]
foreach vt $design(vts) {
  read_lef [file join $platform_dir lef asap7sc7p5t_28_${vt}_1x_220121a.lef]
}
foreach macro $design(macros) {
  read_lef [file join $platform_dir lef $macro.lef]
}
foreach lef $::env(BLOCK_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# The supply mesh covers the whole die, so it is left out to show the floorplan.
foreach net [[ord::get_db_block] getNets] {
  if {[$net isSpecial]} {
    foreach swire [$net getSWires] {
      odb::dbSWire_destroy $swire
    }
  }
}

# spare cells highlighted
# Selection needs the viewer, which is opened unseen for the picture.
gui::show {
  select -type Inst -name spare_* -highlight 3
  gui::clear_selections
  save_image -resolution 0.25 $::env(PICTURE)
} false
