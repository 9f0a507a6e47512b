source [file join [file dirname [info script]] platform.tcl]

read_db $::env(START)

# start netlist and layout
# The DEF is the frozen check's start. Fill and taps carry no logic, so the netlist that
# the patch is derived from leaves them out.
write_def [file join $results start.def]
set physical_only [list $floorplan(tap_cell)]
foreach vt $design(vts) {
  foreach cell $route(fill_cells) {
    lappend physical_only ${cell}_ASAP7_75t_$vt
  }
}
write_verilog -remove_cells $physical_only [file join $results start.v]
