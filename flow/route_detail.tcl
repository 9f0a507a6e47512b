# legal placement, end of the incremental global route
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_stage global_route

# detailed route
detailed_route -output_drc [file join $results route_drc.rpt] \
  -bottom_routing_layer $route(min_layer) -top_routing_layer $route(max_layer)

# a level's own step on the detailed route, ahead of its repair
if {[info procs after_detailed_route] ne ""} {
  after_detailed_route
}

# repair on extracted wires, hold with the shift paths
# The mean clock arrival that the port budgets count from is taken again on them.
set_extraction_rules_file [file join $platform_dir rcx_patterns.rules]
extract_parasitics -for_timing
read_constraints $::env(SDC)
with_shift_paths {
  repair_routed_timing -hold_margin $cts(hold_margin) -hold_args -hold_missed_only \
    -route_args [list -bottom_routing_layer $route(min_layer) -top_routing_layer $route(max_layer)]
}
report_stage route

# fill, in every Vt of the design's cells
set fill_masters {}
foreach vt $design(vts) {
  foreach cell $route(fill_cells) {
    lappend fill_masters ${cell}_ASAP7_75t_$vt
  }
}
filler_placement $fill_masters
global_connect
check_placement -verbose

write_db [file join $results route.odb]
write_def [file join $results route.def]
