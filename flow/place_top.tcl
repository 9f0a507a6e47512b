source [file join [file dirname [info script]] platform.tcl]
source [file join $flow_dir timing.tcl]
source [file join $flow_dir checks.tcl]

read_db [file join $results pdn.odb]
foreach lib $::env(BLOCK_LIBS) {
  if {[string match *_SS.lib $lib]} {
    read_liberty $lib
  }
}
read_constraints $::env(SDC)
# The platform gives M8 and M9 no resistance, which stops the drop analysis.
set_layer_rc -layer M8 -resistance $pdn(m8_resistance)
set_layer_rc -layer M9 -resistance $pdn(m9_resistance)
set_dont_use $design(dont_use)
set_dont_use $design(setup_cells)
set_routing_layers -signal $route(min_layer)-$route(max_layer) -clock $route(min_clock_layer)-$route(max_layer)
check_macro_placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# global placement
global_placement -density $place(density) -timing_driven

# spare groups
source [file join $flow_dir spares.tcl]

# scan chains
# The top's own flops are cut into chains along x, snaking up and down in slices one
# channel wide, so the west chains start at the west scan ports and the east chains at
# the east ones.
set slice [expr {round($floorplan(channel) * $dbu)}]
set flops {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SI] ne "NULL" && [[$inst getMaster] getType] ne "BLOCK"} {
    lassign [$inst getLocation] x y
    set column [expr {$x / $slice}]
    set key [expr {$column % 2 == 0 ? $y : -$y}]
    lappend flops [list $column $key $x [$inst getName] $inst]
  }
}
set flops [lsort -integer -index 1 $flops]
set flops [lsort -integer -index 0 $flops]
set flop_count [llength $flops]
set chain_length [expr {($flop_count + $design(scan_chains) - 1) / $design(scan_chains)}]
if {$chain_length > $place(scan_chain_max)} {
  error "$flop_count scan flops need chains of $chain_length, over $place(scan_chain_max)"
}

proc free_port {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  set net [$bterm getNet]
  if {$net ne "NULL"} {
    $bterm disconnect
    foreach iterm [$net getITerms] {
      set driver [$iterm getInst]
      $iterm disconnect
      if {[string match TIE* [[$driver getMaster] getName]]} {
        odb::dbInst_destroy $driver
      }
    }
    odb::dbNet_destroy $net
  }
  return $bterm
}

proc output_net {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block "[$inst getName]_scan"]
    $iterm connect $net
  }
  return $net
}

for {set chain 0} {$chain < $design(scan_chains)} {incr chain} {
  set members [lrange $flops [expr {$chain * $chain_length}] [expr {($chain + 1) * $chain_length - 1}]]
  # A chain must not start on a spare flop. Its scan port's hold is repaired by the flow
  # alone, and the spares' own tree comes later than the registers' at FF, so the first
  # other flop moves to the front.
  if {[string match spare_* [lindex $members 0 3]]} {
    set position 0
    while {[incr position] < [llength $members] && [string match spare_* [lindex $members $position 3]]} {}
    if {$position == [llength $members]} {
      error "scan chain $chain holds spare flops only"
    }
    set members [concat [list [lindex $members $position]] [lreplace $members $position $position]]
  }
  # a chain must not end on a synchronizer, so the last other flop moves to the end
  if {[string match $place(synchronizer_pattern) [lindex $members end 3]]} {
    set position [llength $members]
    while {[incr position -1] >= 0 && [string match $place(synchronizer_pattern) [lindex $members $position 3]]} {}
    if {$position < 0} {
      error "scan chain $chain holds synchronizers only"
    }
    set members [concat [lreplace $members $position $position] [list [lindex $members $position]]]
  }
  set port [expr {$place(scan_port_first) + $chain}]
  set scan_in [free_port "scan_in\[$port\]"]
  set net [odb::dbNet_create $block "scan_in\[$port\]"]
  $scan_in connect $net
  foreach member $members {
    set inst [lindex $member 4]
    [$inst findITerm SI] connect $net
    set net [output_net $inst]
  }
  [free_port "scan_out\[$port\]"] connect $net
  puts "scan: chain $port has [llength $members] flops"
}
check_constrained_endpoints [file join $results place_constraints.rpt]

# port buffers
# Every port that switches gets a buffer of its own, also those that meet a partition's
# pin or a gate, and later repairs keep them.
set_opt_config -keep_port_buffers 1
buffer_ports

# repair and legalisation
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose
optimize_mirroring

# every cell, macro and partition on the grid
check_supply_pins VDD VSS

# reports
estimate_parasitics -placement
report_stage place
write_db [file join $results place.odb]
write_def [file join $results place.def]
write_verilog [file join $results place.v]

# congestion estimate
# A global route of the placed design, for its overflow only. It is not saved.
set_global_routing_layer_adjustment $route(min_layer)-$route(max_layer) $route(layer_adjustment)
global_route -allow_congestion -verbose -congestion_report_file [file join $results place_congestion.rpt]
