set corners {SS FF}
source [file join [file dirname [info script]] platform.tcl]
source [file join $flow_dir timing.tcl]

read_db $::env(START)
set block [ord::get_db_block]
set ::clock_tree_built 1
read_constraints $::env(SDC)
set_dont_use $design(dont_use)

set_routing_layers -signal $route(min_layer)-$route(max_layer) -clock $route(min_clock_layer)-$route(max_layer)
set_global_routing_layer_adjustment $route(min_layer)-$route(max_layer) $route(layer_adjustment)
set_global_routing_layer_adjustment $route(upper_layers) $route(upper_layer_adjustment)

# timing of the start, on its own parasitics
read_spef $::env(START_SPEF)
proc worst_to {pins side corner} {
  set worst ""
  foreach path [find_timing_paths -to $pins -path_delay $side -corner $corner -group_path_count 10000 -endpoint_path_count 1] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return [expr {$worst eq "" ? "none" : [format %.1f $worst]}]
}

# worst setup at SS and hold at FF, shift paths included, to the patch's endpoints
proc report_touched {stage endpoints} {
  global results
  set path [file join $results eco_timing_$stage.rpt]
  set pins [get_pins $endpoints]
  set setup [worst_to $pins max SS]
  with_shift_paths {
    set hold [worst_to $pins min FF]
  }
  set line "$stage: [llength $pins] endpoints of the patch, worst setup slack at SS $setup ps, worst hold slack at FF $hold ps"
  puts $line
  set report [open $path w]
  puts $report $line

  # by group of registers
  set groups {}
  foreach pin $endpoints {
    dict lappend groups [regsub -all {\\?\[[0-9]+\\?\]} $pin {[*]}] $pin
  }
  dict for {group members} $groups {
    set pins [get_pins $members]
    set setup [worst_to $pins max SS]
    with_shift_paths {
      set hold [worst_to $pins min FF]
    }
    puts $report [format "  %-60s %4d  setup %8s  hold %8s" $group [llength $members] $setup $hold]
  }
  close $report
  report_checks -to $pins -path_delay max -corner SS -group_path_count 5 -format full_clock_expanded >> $path
  with_shift_paths {
    report_checks -to $pins -path_delay min -corner FF -group_path_count 5 -format full_clock_expanded >> $path
  }
}

# the patch's endpoints: D and SI of the changed registers and of the flops that the new ones join
set start_endpoints {}
set patch [open $::env(PATCH)]
while {[gets $patch line] >= 0} {
  set command [lindex $line 0]
  if {($command eq "eco_connect" && [lindex $line 2] in {D SI}) || $command eq "eco_endpoint"} {
    lappend start_endpoints "[lindex $line 1]/[lindex $line 2]"
  }
}
close $patch
report_touched start $start_endpoints
report_design_area

# fill out, start cells held
set fill_masters {}
foreach vt $design(vts) {
  foreach cell $route(fill_cells) {
    lappend fill_masters ${cell}_ASAP7_75t_$vt
  }
}
remove_fillers
set start_status {}
foreach inst [$block getInsts] {
  lappend start_status $inst [$inst getPlacementStatus]
}

# netlist edits, inside an incremental global route
global_route -start_incremental
set touched {}
set new_cells {}
proc eco_net {name} {
  global block touched
  odb::dbNet_create $block $name
  lappend touched $name
}
proc eco_cell {name master_name x y pins} {
  global block touched new_cells
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "no cell $master_name"
  }
  # the database keeps the brackets of a flattened name escaped, as the start's names have them
  set inst [odb::dbInst_create $block $master [string map {[ \\[ ] \\]} $name]]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  foreach {pin net_name} $pins {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
      error "no net $net_name for $name/$pin"
    }
    [$inst findITerm $pin] connect $net
    lappend touched $net_name
  }
  lappend new_cells $inst
}
proc eco_connect {inst_name pin old new} {
  global block touched
  set inst [$block findInst $inst_name]
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  # names come back with their brackets escaped
  if {$net eq "NULL" || [string map {\\ ""} [$net getName]] ne $old} {
    error "$inst_name/$pin is not on $old"
  }
  $iterm disconnect
  $iterm connect [$block findNet $new]
  lappend touched $old $new
}
proc eco_endpoint {inst_name pin} {}
source $::env(PATCH)
set touched [lsort -unique $touched]
global_connect
puts "eco: [llength $new_cells] cells added, [llength $touched] nets touched"

# legal places for the new cells, beside the logic they join
foreach {inst status} $start_status {
  $inst setPlacementStatus LOCKED
}
detailed_placement
foreach {inst status} $start_status {
  $inst setPlacementStatus $status
}
check_placement -verbose
write_db [file join $results eco_place.odb]

# wires of the touched nets go, and their global routes are made anew
foreach name $touched {
  set net [$block findNet $name]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
write_db [file join $results eco_global.odb]

# detailed route
detailed_route -output_drc [file join $results eco_route_drc.rpt] \
  -bottom_routing_layer $route(min_layer) -top_routing_layer $route(max_layer)
write_db [file join $results eco_detail.odb]

# timing of the touched paths, on extracted wires
set_extraction_rules_file [file join $platform_dir rcx_patterns.rules]
extract_parasitics -for_timing
read_constraints $::env(SDC)
set endpoints $start_endpoints
foreach inst $new_cells {
  foreach iterm [$inst getITerms] {
    if {[[$inst getMaster] isSequential] && [$iterm isInputSignal] && [[$iterm getMTerm] getName] in {D SI}} {
      lappend endpoints "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
report_touched detail $endpoints
report_stage eco_detail

# repair of the patch's own paths
# Every start cell and every net that the patch leaves alone is held, so that repair
# sizes and buffers only what the change added. Start cells stay locked in place.
foreach {inst status} $start_status {
  $inst setDoNotTouch 1
  $inst setPlacementStatus LOCKED
}
set touched_names {}
foreach name $touched {
  dict set touched_names $name 1
}
foreach net [$block getNets] {
  if {![dict exists $touched_names [string map {\\ ""} [$net getName]]]} {
    $net setDoNotTouch 1
  }
}
with_shift_paths {
  repair_routed_timing -skip_layers -hold_margin $cts(hold_margin) -hold_args -hold_missed_only \
    -route_args [list -bottom_routing_layer $route(min_layer) -top_routing_layer $route(max_layer)]
}
foreach {inst status} $start_status {
  $inst setDoNotTouch 0
  $inst setPlacementStatus $status
}
foreach net [$block getNets] {
  $net setDoNotTouch 0
}
write_db [file join $results eco_repair.odb]
extract_parasitics -for_timing
read_constraints $::env(SDC)
report_touched repair $endpoints
report_stage eco_repair

# fill, in every Vt of the design's cells
filler_placement $fill_masters
global_connect
check_placement -verbose

write_db [file join $results route.odb]
write_def [file join $results route.def]
