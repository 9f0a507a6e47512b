set corners {SS FF}
source [file join [file dirname [info script]] platform.tcl]
source [file join $flow_dir timing.tcl]
source [file join $flow_dir macro_clocks.tcl]

read_db [file join $results place.odb]
foreach lib $::env(BLOCK_LIBS) {
  if {[regexp {_([A-Z]+)\.lib$} $lib -> corner] && $corner in $corners} {
    read_liberty -corner $corner $lib
  }
}
read_constraints $::env(SDC)
set_dont_use $design(dont_use)
set_dont_use $design(setup_cells)
set_routing_layers -signal $route(min_layer)-$route(max_layer) -clock $route(min_clock_layer)-$route(max_layer)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set clock_port [$block findBTerm clk]
set clock_net [$clock_port getNet]

# record fifo clock buffers
# Each FIFO clock pin is gated in record_ram, and ICGx1 cannot drive the pin's 25 fF
# within the macro's 227 ps transition, so each pin gets a buffer of its own here. The
# gates stay on the clock net, so that the tree builder hangs them early by their
# branches.
set fifo_buffers [buffer_macro_clocks $block $cts(macro_clock_pins) $cts(macro_clock_gates) $cts(macro_buffer)]

# clock pins of the partitions
# They leave the clock net before the register tree is built. Built together, the tree
# builder gives the partitions a tree of their own and spreads their pins by nearly 30 ps.
set partition_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in [list $design(lane) $design(angle)]} {
    set iterm [$inst findITerm clk]
    if {[$iterm getNet] ne $clock_net} {
      error "[$inst getName]/clk is not on the clock net"
    }
    lappend partition_pins $iterm
    $iterm disconnect
  }
}
if {[llength $partition_pins] != 5} {
  error "found [llength $partition_pins] partition clock pins on the clock net"
}

# spare flops
# They leave the clock net before the register tree is built and get a tree of their own
# below. The groups in the end strips and under u_angle lie far from any register, and
# the tree builder balanced every register to them, which made the whole tree 66 to
# 110 ps later.
set spare_clocks {}
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && [[$inst getMaster] isSequential]} {
    set iterm [$inst findITerm CLK]
    if {[$iterm getNet] ne $clock_net} {
      error "[$inst getName]/CLK is not on the clock net"
    }
    lappend spare_clocks $iterm
    $iterm disconnect
  }
}
global_connect
detailed_placement

# register tree
clock_tree_synthesis -root_buf $cts(root_buffer) -buf_list $cts(buffers) \
  -max_skew $cts(max_skew) -sink_clustering_size $cts(cluster_size) \
  -sink_clustering_max_diameter $cts(cluster_diameter) -apply_ndr $cts(register_ndr)

set register_roots {}
foreach iterm [$clock_net getITerms] {
  lappend register_roots $iterm
}

# spare flop tree
# The spare flops get a tree of their own from a buffer on the clock net, which is
# hung later where the spares meet the registers.
lassign [[[lindex [$clock_net getITerms] 0] getInst] getLocation] root_x root_y
set spare_root [odb::dbInst_create $block [[ord::get_db] findMaster $cts(root_buffer)] clkbuf_spare_root]
set spare_net [odb::dbNet_create $block clknet_spare_root]
$spare_net setSigType CLOCK
$spare_root setLocation $root_x $root_y
$spare_root setPlacementStatus PLACED
[$spare_root findITerm A] connect $clock_net
[$spare_root findITerm Y] connect $spare_net
foreach iterm $spare_clocks {
  $iterm connect $spare_net
}
global_connect
detailed_placement
clock_tree_synthesis -clk_nets [$spare_net getName] -root_buf $cts(root_buffer) -buf_list $cts(buffers) \
  -max_skew $cts(max_skew) -sink_clustering_size $cts(cluster_size) \
  -sink_clustering_max_diameter $cts(cluster_diameter) -apply_ndr $cts(register_ndr)

# register tree branches
# The tree builder keeps back more for routing than its skew limit allows, and leaves
# gated and ungated branches up to 30 ps apart. Every tree buffer with registers outside
# a window around their mean takes the size that brings them nearest it.
estimate_parasitics -placement
set register_pins {}
foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
  if {[is_plain_register [get_cells -of_objects $pin]]} {
    lappend register_pins $pin
  }
}
set register_root ""
foreach iterm [$clock_net getITerms] {
  if {[is_buffer_master [[$iterm getInst] getMaster]]} {
    set register_root [$iterm getInst]
  }
}

# registers behind each tree buffer but the root
set branch_pins [dict create]
foreach pin $register_pins {
  set net [[$block findITerm [get_full_name $pin]] getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [$driver getInst] eq $register_root} {
      break
    }
    set inst [$driver getInst]
    if {[is_buffer_master [$inst getMaster]]} {
      dict lappend branch_pins [$inst getName] $pin
    }
    set net [[buffer_input $inst] getNet]
  }
}

proc arrivals {pins} {
  lmap pin $pins {get_property $pin arrival_max_rise}
}

proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# squared excess of arrivals beyond the window around the target
proc excess {values target window} {
  set sum 0.0
  foreach value $values {
    set gap [expr {abs($value - $target) - $window}]
    if {$gap > 0} {
      set sum [expr {$sum + $gap * $gap}]
    }
  }
  return $sum
}

set all_arrivals [arrivals $register_pins]
set target [mean $all_arrivals]
puts [format "cts: register tree from %.1f to %.1f ps, mean %.1f ps, before landing" \
  [tcl::mathfunc::min {*}$all_arrivals] [tcl::mathfunc::max {*}$all_arrivals] $target]
set branch_masters [lmap name $cts(branch_buffers) {[ord::get_db] findMaster $name}]
foreach pass {1 2} {
  dict for {name pins} $branch_pins {
    set buffer [$block findInst $name]
    set best [$buffer getMaster]
    if {[lsearch $cts(branch_buffers) [$best getName]] < 0} {
      continue
    }
    set best_excess [excess [arrivals $register_pins] $target $cts(branch_window)]
    if {[excess [arrivals $pins] $target $cts(branch_window)] == 0} {
      continue
    }
    foreach master $branch_masters {
      $buffer swapMaster $master
      set trial [excess [arrivals $register_pins] $target $cts(branch_window)]
      if {$trial < $best_excess * 0.99} {
        set best $master
        set best_excess $trial
      }
    }
    $buffer swapMaster $best
  }
}
detailed_placement
estimate_parasitics -placement
set all_arrivals [arrivals $register_pins]
puts [format "cts: register tree from %.1f to %.1f ps, mean %.1f ps, after landing" \
  [tcl::mathfunc::min {*}$all_arrivals] [tcl::mathfunc::max {*}$all_arrivals] [mean $all_arrivals]]

# record fifo gates
# The tree builder hangs both gates on the tree's first level, where their pins mostly
# come before the landed registers. A delay buffer in front of the gates then takes the
# size that lands the pins nearest the registers' mean. Pins that already come after the
# mean get no delay buffer.
set fifo_pins {}
set gate_clocks {}
foreach buffer $fifo_buffers {
  lappend fifo_pins [get_pins [macro_pin_name [lindex [macro_clock_pins_of $buffer] 0]]]
  set gate [[[[buffer_input $buffer] getNet] getFirstOutput] getInst]
  lappend gate_clocks [get_pins [$gate getName]/CLK]
}
estimate_parasitics -placement
set fifo_early [expr {[mean [arrivals $register_pins]] - [tcl::mathfunc::max {*}[arrivals $fifo_pins]]}]
puts [format "cts: the FIFO's pins come %.1f ps before the registers' mean without a delay buffer" $fifo_early]
if {$fifo_early > 0} {
  lassign [[[lindex $fifo_buffers 0] getFirstOutput] getAvgXY] found gate_x gate_y
  insert_buffer -buffer_cell $cts(delay_buffer) -load_pins $gate_clocks \
    -location [list [expr {$gate_x / double($dbu)}] [expr {$gate_y / double($dbu)}]] \
    -buffer_name clkdelay_fifo -net_name clkdelay_fifo
  detailed_placement
  estimate_parasitics -placement
  set fifo_delay [[[[$block findITerm [get_full_name [lindex $gate_clocks 0]]] getNet] getFirstOutput] getInst]
  land_buffers [list $fifo_delay] $cts(pad_buffers) {arrivals $fifo_pins} {mean [arrivals $register_pins]}
}

# partition tree
# Built by hand on the north strip. A chain of repeaters runs from the port to the point
# midway between the two lanes of each side, where a buffer drives an equal branch to
# each lane's pin, so that the lanes of a side share the trunk and meet without
# balancing. The angle partition's pin lies under the port and is padded with delay
# buffers until its registers meet the lanes'.
set port_box [$clock_port getBBox]
set strip_y [expr {[$port_box yMin] - round($floorplan(north_strip) / 2 * $dbu)}]
create_ndr -name clock_trunk -spacing $cts(trunk_wire_spacing)

proc place_clock_buffer {name master input_net x y} {
  set inst [odb::dbInst_create $::block [[ord::get_db] findMaster $master] $name]
  set net [odb::dbNet_create $::block clknet_$name]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input_net
  [$inst findITerm Y] connect $net
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
  assign_ndr -ndr clock_trunk -net [$net getName]
  return $net
}

set port_x [$port_box xMin]
foreach side {west east} {
  set side_lanes($side) {}
  foreach iterm $partition_pins {
    if {[[[$iterm getInst] getMaster] getName] eq $design(lane)} {
      set pin_x [[$iterm getBBox] xMin]
      if {($side eq "west") == ($pin_x < $port_x)} {
        lappend side_lanes($side) $iterm
      }
    }
  }
  if {[llength $side_lanes($side)] != 2} {
    error "found [llength $side_lanes($side)] lane clock pins $side of the clock port"
  }
  set split_x($side) 0.0
  foreach iterm $side_lanes($side) {
    set split_x($side) [expr {$split_x($side) + [[$iterm getBBox] xMin] / 2.0}]
  }
}

# The root stands midway between the two sides' split points rather than at the port,
# so that both trunks are of one length.
set trunk_x [expr {($split_x(west) + $split_x(east)) / 2.0}]
set partition_root [odb::dbInst_create $block [[ord::get_db] findMaster $cts(trunk_root)] clkbuf_partitions]
set partition_net [odb::dbNet_create $block clk_partitions]
$partition_net setSigType CLOCK
[$partition_root findITerm A] connect $clock_net
[$partition_root findITerm Y] connect $partition_net
$partition_root setLocation [expr {round($trunk_x)}] $strip_y
$partition_root setPlacementStatus PLACED
assign_ndr -ndr clock_trunk -net [$partition_net getName]

foreach side {west east} {
  set repeaters [expr {int(ceil(abs($split_x($side) - $trunk_x) / ($cts(repeater_distance) * $dbu)))}]
  set net $partition_net
  for {set index 1} {$index <= $repeaters} {incr index} {
    set x [expr {$trunk_x + ($split_x($side) - $trunk_x) * $index / $repeaters}]
    set net [place_clock_buffer clkbuf_trunk_${side}_$index $cts(trunk_buffer) $net $x $strip_y]
  }
  foreach iterm $side_lanes($side) {
    set name clkbuf_branch_[[$iterm getInst] getName]
    set pin_x [[$iterm getBBox] xMin]
    set x [expr {$split_x($side) + ($pin_x - $split_x($side)) * $cts(branch_position)}]
    $iterm connect [place_clock_buffer $name $cts(branch_buffer) $net $x $strip_y]
  }
}

# late clock latency inside a partition, from the max_clock_tree_path table of its timing
# view at the slew on its clock pin
proc view_latency {master_name slew} {
  foreach lib $::env(BLOCK_LIBS) {
    if {![string match *_SS.lib $lib]} {
      continue
    }
    set channel [open $lib]
    set text [read $channel]
    close $channel
    if {[string first "cell (\"$master_name\")" $text] < 0} {
      continue
    }
    set at [string first max_clock_tree_path $text]
    if {$at < 0 || ![regexp -start $at {cell_rise\((\w+)\)\s*\{\s*values\("([^"]*)"\)} $text -> template values]} {
      error "$lib has no max_clock_tree_path table"
    }
    set pattern [string map [list @ $template] {lu_table_template\(@\)\s*\{[^\}]*index_1\("([^"]*)"\)}]
    regexp $pattern $text -> index
    set index [split $index ,]
    set values [split $values ,]
    for {set i 0} {$i < [llength $index] - 2 && $slew > [lindex $index [expr {$i + 1}]]} {incr i} {}
    lassign [lrange $index $i [expr {$i + 1}]] x0 x1
    lassign [lrange $values $i [expr {$i + 1}]] y0 y1
    return [expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}]
  }
  error "no timing view at SS for $master_name"
}

# late arrival at a partition's registers
proc partition_arrival {iterm} {
  set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  set inside [view_latency [[[$iterm getInst] getMaster] getName] [get_property $pin slew_max_rise]]
  return [expr {[get_property $pin arrival_max_rise] + $inside}]
}

proc mean_partition_arrival {pins} {
  set sum 0.0
  foreach iterm $pins {
    set sum [expr {$sum + [partition_arrival $iterm]}]
  }
  return [expr {$sum / [llength $pins]}]
}

proc mean_register_arrival {} {
  set sum 0.0
  set count 0
  foreach inst [$::block getInsts] {
    if {[$inst findITerm SI] ne "NULL" && ![[$inst getMaster] isBlock] && ![string match spare_* [$inst getName]]} {
      set sum [expr {$sum + [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]}]
      incr count
    }
  }
  return [expr {$sum / $count}]
}

# angle partition's delay buffers
# One more is added while its registers come earlier than the lanes' mean by more than
# the tolerance, and the last few then take the sizes that land them nearest to it.
set angle_pin ""
set lane_pins {}
foreach iterm $partition_pins {
  if {[[[$iterm getInst] getMaster] getName] eq $design(angle)} {
    set angle_pin $iterm
  } else {
    lappend lane_pins $iterm
  }
}
$angle_pin connect $partition_net
global_connect
detailed_placement
estimate_parasitics -placement
set lane_mean [mean_partition_arrival $lane_pins]
set pads 0
while {[partition_arrival $angle_pin] < $lane_mean - $cts(delay_tolerance)} {
  if {$pads >= $cts(angle_pads_max)} {
    error [format "u_angle's registers are still %.1f ps ahead of the lanes' after %d delay buffers" \
      [expr {$lane_mean - [partition_arrival $angle_pin]}] $pads]
  }
  set net [$angle_pin getNet]
  $angle_pin disconnect
  incr pads
  $angle_pin connect [place_clock_buffer clkbuf_angle_$pads $cts(pad_buffer) $net $trunk_x $strip_y]
  global_connect
  detailed_placement
  estimate_parasitics -placement
}
if {$pads == 0} {
  error "u_angle's registers meet the lanes' without delay buffers, so its pin needs a branch of its own"
}

set angle_pads {}
for {set index [expr {max(1, $pads - $cts(pads_landed) + 1)}]} {$index <= $pads} {incr index} {
  lappend angle_pads [$block findInst clkbuf_angle_$index]
}
set angle_arrival {partition_arrival $angle_pin}
set lane_arrival {mean_partition_arrival $lane_pins}
land_buffers $angle_pads $cts(pad_buffers) $angle_arrival $lane_arrival

# The lanes' pins lie up to 300 um from the port, so the partitions' registers are
# clocked well after the top's own. The register tree therefore hangs on the partition
# tree: on a net of the angle partition's delay buffers, the latest that is not too late,
# so that the top's and the angle partition's registers share most of their clock path.
# The last delay buffer in front of u_angle is left to it alone. Delay buffers in front
# of the register tree's root make up the rest.
set tap_nets {}
set net [[[lindex $angle_pads end] findITerm A] getNet]
while {1} {
  lappend tap_nets $net
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || [$driver getInst] eq $partition_root} {
    break
  }
  foreach iterm [[$driver getInst] getITerms] {
    if {[$iterm isInputSignal]} {
      set net [$iterm getNet]
    }
  }
}
foreach register_net $tap_nets {
  foreach iterm $register_roots {
    $iterm connect $register_net
  }
  estimate_parasitics -placement
  set partition_mean [mean_partition_arrival $partition_pins]
  set register_mean [mean_register_arrival]
  puts [format "cts: on %s the top's registers at %.1f ps, the partitions' at %.1f ps" \
    [$register_net getName] $register_mean $partition_mean]
  if {$register_mean - $partition_mean <= $cts(delay_tolerance)} {
    break
  }
}

set delay_buffers 0
set root_pins {}
foreach iterm $register_roots {
  lappend root_pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}
lassign [[[lindex $register_roots 0] getInst] getLocation] root_x root_y
set root_x [expr {$root_x / double($dbu)}]
set root_y [expr {$root_y / double($dbu)}]
while {$partition_mean - $register_mean > $cts(delay_tolerance)} {
  if {$delay_buffers >= $cts(delay_buffers_max)} {
    error [format "the top's registers are still %.1f ps ahead of the partitions' after %d delay buffers" \
      [expr {$partition_mean - $register_mean}] $delay_buffers]
  }
  insert_buffer -buffer_cell $cts(delay_buffer) -load_pins $root_pins -location [list $root_x $root_y] \
    -buffer_name clkdelay -net_name clkdelay
  incr delay_buffers
  detailed_placement
  estimate_parasitics -placement
  set register_mean [mean_register_arrival]
}
if {$delay_buffers > 0} {
  set delay_cells {}
  set net [[lindex $register_roots 0] getNet]
  while {[llength $delay_cells] < min($delay_buffers, $cts(pads_landed))} {
    set delay_cell [[$net getFirstOutput] getInst]
    lappend delay_cells $delay_cell
    set net [[$delay_cell findITerm A] getNet]
  }
  land_buffers $delay_cells $cts(pad_buffers) mean_register_arrival {mean_partition_arrival $partition_pins}
  set register_mean [mean_register_arrival]
}

# The register tree loads the angle partition's delay buffers, so they are landed again.
land_buffers $angle_pads $cts(pad_buffers) $angle_arrival $lane_arrival

# spare flop tree on the net between the port and the register tree where the spares'
# mean arrival comes nearest the registers'
proc mean_spare_arrival {} {
  mean [lmap pin [get_pins spare_*/CLK] {get_property $pin arrival_max_rise}]
}
set spare_nets {}
set net [[lindex $register_roots 0] getNet]
while {$net ne "NULL"} {
  lappend spare_nets $net
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    break
  }
  set net [[[$driver getInst] findITerm A] getNet]
}
set register_mean [mean_register_arrival]
set best ""
foreach net $spare_nets {
  [$spare_root findITerm A] connect $net
  estimate_parasitics -placement
  set gap [expr {abs([mean_spare_arrival] - $register_mean)}]
  if {$best eq "" || $gap < [lindex $best 0]} {
    set best [list $gap $net]
  }
}
[$spare_root findITerm A] connect [lindex $best 1]
estimate_parasitics -placement
puts [format "cts: spare flops on %s at %.1f ps, the registers at %.1f ps (means at SS)" \
  [[lindex $best 1] getName] [mean_spare_arrival] $register_mean]

# The spare tree loads the trunk, so the delay buffers are landed once more.
if {$delay_buffers > 0} {
  land_buffers $delay_cells $cts(pad_buffers) mean_register_arrival {mean_partition_arrival $partition_pins}
}
land_buffers $angle_pads $cts(pad_buffers) $angle_arrival $lane_arrival
set register_mean [mean_register_arrival]
foreach iterm $partition_pins {
  set pin [get_pins [[$iterm getInst] getName]/clk]
  puts [format "cts: %s registers at %.1f ps, its pin at %.1f ps with a slew of %.1f ps" [[$iterm getInst] getName] \
    [partition_arrival $iterm] [get_property $pin arrival_max_rise] [get_property $pin slew_max_rise]]
}
set partition_mean [mean_partition_arrival $partition_pins]
set line [format "cts: partitions' registers at %.1f ps, the top's at %.1f ps (means at SS), %d delay buffers" \
  $partition_mean $register_mean $delay_buffers]
puts $line

# record fifo pins within the register skew
set ::clock_tree_built 1
estimate_parasitics -placement
land_macro_clocks $fifo_buffers $cts(macro_buffers) clk SS
detailed_placement
fix_macro_clock_cells $fifo_buffers
estimate_parasitics -placement
check_macro_clocks $block $cts(macro_clock_pins) $cts(macro_clock_gates) clk SS

# port budgets count from the tree's mean arrival from here on
# The constraints take the mean arrival when they are read, so the wires are estimated
# first, and once more for the port loads that they set.
estimate_parasitics -placement
set ::clock_tree_built 1
read_constraints $::env(SDC)
estimate_parasitics -placement
report_clock_latency -include_internal_latency
report_clock_skew -include_internal_latency

source [file join $flow_dir cts_repair.tcl]

set report [open [file join $results cts.rpt] a]
puts $report $line
close $report

# record fifo clocks and their gates after repair
set report_path [file join $results cts.rpt]
check_macro_clocks $block $cts(macro_clock_pins) $cts(macro_clock_gates) clk SS $report_path
report_macro_gate_slacks $cts(macro_gate_enables) "FIFO's clock gates" $report_path
report_clock_latency -include_internal_latency >> [file join $results cts.rpt]
report_clock_skew -include_internal_latency >> [file join $results cts.rpt]
write_db [file join $results cts.odb]
write_def [file join $results cts.def]
