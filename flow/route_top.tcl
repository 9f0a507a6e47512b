set corners {SS FF}
source [file join [file dirname [info script]] platform.tcl]
source [file join $flow_dir timing.tcl]
source [file join $flow_dir macro_clocks.tcl]
source [file join $flow_dir spare_tree.tcl]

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

# spare flop tree on extracted wires
# The spares' tree was sized on estimates, which make its long strip wires 15 to 48 ps
# slower than they are routed, by different amounts per branch. Once routed, its buffers
# are sized again at SS and FF until every spare lies within the registers' arrivals,
# and the changed cells are legalized and their nets routed again. Hold repair on the
# shift paths, which pass through the spares, comes after.
proc after_detailed_route {} {
  global route platform_dir
  set block [ord::get_db_block]
  set_extraction_rules_file [file join $platform_dir rcx_patterns.rules]
  for {set round 1} {$round <= $route(spare_rounds)} {incr round} {
    extract_parasitics -for_timing
    read_constraints $::env(SDC)
    lassign [size_spare_tree clkbuf_spare_root $route(spare_margin) $route(spare_buffers)] changed excess
    if {[dict size $changed] == 0} {
      break
    }
    set places [dict create]
    foreach inst [$block getInsts] {
      dict set places $inst [$inst getLocation]
    }
    global_route -start_incremental
    dict for {inst master} $changed {
      $inst swapMaster $master
    }
    detailed_placement
    global_route -end_incremental

    # wires of the resized and moved cells' nets
    set nets [dict create]
    foreach inst [$block getInsts] {
      if {[dict exists $changed $inst] || [$inst getLocation] ne [dict get $places $inst]} {
        foreach iterm [$inst getITerms] {
          set net [$iterm getNet]
          if {$net ne "NULL" && ![$net isSpecial]} {
            dict set nets $net 1
          }
        }
      }
    }
    foreach net [dict keys $nets] {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    puts [format "spare tree: round %d resizes %d buffers and routes %d nets again" $round \
      [dict size $changed] [dict size $nets]]
    detailed_route -output_drc [file join $::results route_drc.rpt] \
      -bottom_routing_layer $route(min_layer) -top_routing_layer $route(max_layer)
  }

  # spares against the registers on the new wires
  extract_parasitics -for_timing
  read_constraints $::env(SDC)
  foreach corner {SS FF} {
    lassign [register_clock_arrivals clk $corner] earliest mean latest
    set arrivals [lmap pin [get_pins spare_*/CLK] {clock_pin_arrival $pin clk $corner}]
    puts [format "spare tree: at %s registers %.1f to %.1f ps, spare flops %.1f to %.1f ps" $corner \
      $earliest $latest [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
  }
}

# detailed route, repair and fill
source [file join $flow_dir route_detail.tcl]
write_verilog [file join $results route.v]
