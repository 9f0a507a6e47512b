set corners {SS FF}
source [file join [file dirname [info script]] platform.tcl]
source [file join $flow_dir timing.tcl]

read_db [file join $results cts.odb]
set ::clock_tree_built 1
read_constraints $::env(SDC)
set_dont_use $design(dont_use)
set_dont_use $design(setup_cells)

# layers
set_routing_layers -signal $route(min_layer)-$route(max_layer) -clock $route(min_clock_layer)-$route(max_layer)
set_global_routing_layer_adjustment $route(min_layer)-$route(max_layer) $route(layer_adjustment)
set_global_routing_layer_adjustment $route(upper_layers) $route(upper_layer_adjustment)

# global route, then repair on its wires
global_route -congestion_report_file [file join $results congestion.rpt]
estimate_parasitics -global_routing
read_constraints $::env(SDC)
estimate_parasitics -global_routing
global_route -start_incremental
repair_design
repair_setup
with_shift_paths {
  repair_timing -hold -hold_margin $cts(hold_margin) -hold_missed_only
}

# detailed route, repair and fill
source [file join $flow_dir route_detail.tcl]
