set corners {SS FF}
source [file join [file dirname [info script]] platform.tcl]
source [file join $flow_dir timing.tcl]

read_db [file join $results cts.odb]
foreach lib $::env(BLOCK_LIBS) {
  if {[regexp {_([A-Z]+)\.lib$} $lib -> corner] && $corner in $corners} {
    read_liberty -corner $corner $lib
  }
}
set ::clock_tree_built 1
read_constraints $::env(SDC)
set_dont_use $design(dont_use)
set_dont_use $design(setup_cells)

# layers
# The partitions' abstracts obstruct M1 to M6 over their whole outlines, so top nets
# that cross a partition take M7.
set_routing_layers -signal $route(min_layer)-$route(max_layer) -clock $route(min_clock_layer)-$route(max_layer)
set_global_routing_layer_adjustment $route(min_layer)-$route(max_layer) $route(layer_adjustment)
set_global_routing_layer_adjustment $route(upper_layers) $route(upper_layer_adjustment)

# global route, then setup repair on its wires
# The mean clock arrival that the port budgets count from is taken again on them. The
# estimates of these wires make the long clock paths to the top's registers 60 ps slower
# at FF than they are once extracted, so hold waits for the extracted wires of the
# detailed route.
global_route -verbose -congestion_report_file [file join $results congestion.rpt]
estimate_parasitics -global_routing
read_constraints $::env(SDC)
estimate_parasitics -global_routing
global_route -start_incremental
repair_design
repair_setup

# detailed route, repair and fill
source [file join $flow_dir route_detail.tcl]
write_verilog [file join $results route.v]
