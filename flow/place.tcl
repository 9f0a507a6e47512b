source [file join [file dirname [info script]] platform.tcl]
source [file join $flow_dir timing.tcl]
source [file join $flow_dir checks.tcl]

read_db [file join $results floorplan.odb]
read_constraints $::env(SDC)
set_dont_use $design(dont_use)
set_dont_use $design(setup_cells)
check_macro_placement

# one tie cell for each constant load
set tie_masters {}
foreach inst [[ord::get_db_block] getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[regexp {^TIE(HI|LO)x1_ASAP7_75t_[A-Z]+$} $master_name -> kind]} {
    dict set tie_masters $master_name [expr {$kind eq "HI" ? "H" : "L"}]
  }
}
dict for {master_name pin} $tie_masters {
  repair_tie_fanout -separation 0.5 $master_name/$pin
}

# global placement
global_placement -timing_driven -density $place(density)

# spare groups
source [file join $flow_dir spares.tcl]

# scan chains
source [file join $flow_dir scan_stitch.tcl]
check_constrained_endpoints [file join $results place_constraints.rpt]

# port buffers
# Every port that switches gets a buffer of its own, also where a register or a gate
# stands at the pin, and later repairs keep them.
set_opt_config -keep_port_buffers 1
buffer_ports

# legal placement and electrical repair
estimate_parasitics -placement
repair_design
detailed_placement
optimize_mirroring
check_placement -verbose
check_supply_pins VDD VSS
estimate_parasitics -placement

report_stage place
write_db [file join $results place.odb]
write_def [file join $results place.def]
write_verilog [file join $results place.v]
write_abstract_lef -bloat_occupied_layers [file join $results place.lef]
