# netlist
read_verilog $::env(NETLIST)
link_design $design(top)

# die and rows
lassign $floorplan(die) width height
set margin $floorplan(core_margin)
initialize_floorplan -site $site \
  -die_area [list 0 0 $width $height] \
  -core_area [list $margin $margin [expr {$width - $margin}] [expr {$height - $margin}]]
source [file join $platform_dir openRoad make_tracks.tcl]
