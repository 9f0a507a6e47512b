# Release 1.4: summary bit 40 (overflow) as a metal-only ECO on release 1.3's routed
# cfar_angle. Five spares of one group take the function; no cell is added, removed,
# moved or resized, and taps and fill stay. Nets that only lose a pin keep their wires
# less the branch to that pin; nets that gain a pin, and the new nets, are routed again.
# Every other wire is kept.
set corners {SS FF}
source [file join [file dirname [info script]] platform.tcl]
source [file join $flow_dir timing.tcl]

read_db $::env(START)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set ::clock_tree_built 1
read_constraints $::env(SDC)
read_spef $::env(START_SPEF)

# queries
proc inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "no instance $name"
  }
  return $inst
}

proc net_on {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "[$inst getName]/$pin is not connected"
  }
  return $net
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  error "net [$net getName] has no driving cell"
}

proc expect {inst pattern role} {
  set master [[$inst getMaster] getName]
  if {![string match $pattern $master]} {
    error "$role: [$inst getName] is a $master, not $pattern; this is not release 1.3's database"
  }
  return $inst
}

proc name {object} {
  return [string map {\\ ""} [$object getName]]
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# the nets of the change, found from registers of angle_queue
# rec_data[40] is loaded by an AO332: take & hit bit | take & hit bit | q & hold
set record [inst {u_queue.rec_data[40]$_DFFE_PP_}]
set select [expect [driver [net_on $record D]] AO332x* "rec_data\[40\]'s select"]
set hold [net_on $select C2]
set q [net_on $select C1]
set record_qn [net_on $record QN]
expect [driver $q] INVx* "rec_data\[40\]'s output inverter"
if {[name [net_on [driver $q] A]] ne [name $record_qn]} {
  error "[$select getName]/C1 is not rec_data\[40\] through an inverter"
}
# not hold = take | close, the input of hold's inverter
set not_hold [net_on [expect [driver $hold] INVx* "hold's inverter"] A]
# clear = close | !reset, on tile_done_q's AOI21; its inverter's input is
# not_close & reset, an AND2 whose A is not_close
set done_gate [expect [driver [net_on [inst {u_queue.tile_done_q$_DFFE_PP_}] D]] AOI21x* "tile_done_q's next state"]
set clear [net_on $done_gate B]
set keep [net_on [expect [driver $clear] INVx* "clear's inverter"] A]
set not_close [net_on [expect [driver $keep] AND2x* "not clear"] A]
# drop & reset, the select of drop_count_q's next state
set count_gate [expect [driver [net_on [inst {u_queue.drop_count_q[0]$_DFF_P_}] D]] OA211x* "drop_count_q\[0\]'s next state"]
set drop [net_on $count_gate C]
expect [driver $drop] AND4x* "drop"

# the spare group
# Each group offers the five cells; the one nearest the cells that they join is taken.
set kinds {dff_1 inv_1 aoi22_1 oai22_1 nand2_1}
set joins [dict create \
  dff_1 [list $record] \
  inv_1 [list [driver $drop]] \
  aoi22_1 [list [driver $clear] [driver $drop]] \
  oai22_1 [list [driver $not_hold] [driver $not_close] $select] \
  nand2_1 [list $record [driver $not_close] $select]]
set groups {}
foreach spare [$block getInsts] {
  if {[regexp {^spare_(g[0-9]+)_dff_1$} [$spare getName] -> group]} {
    lappend groups $group
  }
}
set best ""
foreach group [lsort $groups] {
  set length 0
  set free 1
  foreach kind $kinds {
    set spare [$block findInst spare_${group}_$kind]
    if {$spare eq "NULL"} {
      set free 0
      break
    }
    foreach iterm [$spare getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && $kind ne "dff_1"} {
        set free 0
      }
    }
    lassign [centre $spare] x y
    foreach cell [dict get $joins $kind] {
      lassign [centre $cell] cx cy
      incr length [expr {abs($x - $cx) + abs($y - $cy)}]
    }
  }
  if {$free && ($best eq "" || $length < $best_length)} {
    set best $group
    set best_length $length
  }
}
if {$best eq ""} {
  error "no spare group has the five cells free"
}
puts [format "eco: spare group %s, %.1f um from the cells that it joins" $best [expr {$best_length / 1000.0}]]
foreach kind $kinds {
  set used($kind) [inst spare_${best}_$kind]
}
set tie [net_on $used(aoi22_1) A1]
expect [driver $tie] TIELOx* "the group's tie"
set overflow_qn [net_on $used(dff_1) QN]

# start: cells and timing
set start_cells {}
foreach cell [$block getInsts] {
  dict set start_cells [$cell getName] [list [[$cell getMaster] getName] [$cell getLocation] [$cell getOrient]]
}
# rec_data[40], the overflow flop and the flop after it in its chain
set next_si ""
foreach iterm [$overflow_qn getITerms] {
  if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI"} {
    set next_si "[name [$iterm getInst]]/SI"
  }
}
if {$next_si eq ""} {
  error "[name $used(dff_1)] drives no scan input"
}
set endpoints [list "[name $record]/D" "[name $used(dff_1)]/D" $next_si]
proc worst_to {pins side corner} {
  set worst ""
  foreach path [find_timing_paths -to $pins -path_delay $side -corner $corner -group_path_count 100 -endpoint_path_count 1] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return [expr {$worst eq "" ? "none" : [format %.1f $worst]}]
}
proc report_change {stage} {
  global results endpoints
  set path [file join $results eco_timing_$stage.rpt]
  set report [open $path w]
  foreach pin $endpoints {
    set setup [worst_to [get_pins $pin] max SS]
    with_shift_paths {
      set hold_ss [worst_to [get_pins $pin] min SS]
      set hold_ff [worst_to [get_pins $pin] min FF]
    }
    set line [format "%s: %-36s setup SS %7s ps, hold SS %7s ps, hold FF %7s ps" $stage $pin $setup $hold_ss $hold_ff]
    puts $line
    puts $report $line
  }
  # the worst paths through the spares' outputs
  global used kinds
  foreach kind $kinds {
    set pin [get_pins "[name $used($kind)]/[expr {$kind eq "dff_1" ? "QN" : "Y"}]"]
    set paths [find_timing_paths -through $pin -path_delay max -corner SS]
    if {[llength $paths] == 0} {
      continue
    }
    set worst [lindex $paths 0]
    set line [format "%s: through %-28s setup SS %7.1f ps to %s" $stage [get_full_name $pin] \
      [get_property $worst slack] [get_full_name [get_property $worst endpoint]]]
    puts $line
    puts $report $line
  }
  close $report
  foreach kind {oai22_1 nand2_1} {
    report_checks -through [get_pins "[name $used($kind)]/Y"] -path_delay max -corner SS -format full_clock_expanded \
      -fields {slew cap fanout} -digits 1 >> $path
  }
  report_checks -to [get_pins $endpoints] -path_delay max -corner SS -group_path_count 3 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 >> $path
  with_shift_paths {
    report_checks -to [get_pins $endpoints] -path_delay min -corner FF -group_path_count 3 -format full_clock_expanded \
      -fields {slew cap fanout} -digits 1 >> $path
  }
}
report_change start

# wires
# A net that only loses pins keeps its wire less the branches that led to them: every
# wire or via that meets the rest of the net and its pins at fewer than two points goes,
# until none is left. A wire that runs past a via keeps it.
proc wire_shapes {net} {
  set shapes {}
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $shapes
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set points {}
  while {1} {
    set op [$decoder next]
    if {$op == $odb::dbWireDecoder_END_DECODE} {
      break
    } elseif {$op == $odb::dbWireDecoder_PATH} {
      set layer [$decoder getLayer]
      set points {}
    } elseif {$op == $odb::dbWireDecoder_POINT} {
      lappend points [$decoder getPoint]
      if {[llength $points] == 2} {
        lappend shapes [list segment [$layer getName] {*}$points]
        set points [lrange $points 1 1]
      }
    } elseif {$op == $odb::dbWireDecoder_TECH_VIA} {
      set via [$decoder getTechVia]
      lappend shapes [list via [$layer getName] [lindex $points end] [$via getName]]
      set layer [$decoder getLayer]
    } elseif {$op == $odb::dbWireDecoder_RECT} {
      lappend shapes [list rect [$layer getName] [lindex $points end] [$decoder getRect]]
    } else {
      error "[name $net]: wire op $op, which the trim does not know"
    }
  }
  return $shapes
}

# layer and point of each end of a shape
proc shape_ends {shape} {
  global tech
  lassign $shape kind layer a b
  switch $kind {
    segment {
      return [list [list $layer {*}$a] [list $layer {*}$b]]
    }
    via {
      set via [$tech findVia $b]
      return [list [list [[$via getBottomLayer] getName] {*}$a] [list [[$via getTopLayer] getName] {*}$a]]
    }
    rect {
      return [list [list $layer {*}$a]]
    }
  }
}

proc on_segment {end shape} {
  lassign $end layer x y
  lassign $shape kind slayer a b
  if {$kind ne "segment" || $slayer ne $layer} {
    return 0
  }
  lassign $a x1 y1
  lassign $b x2 y2
  return [expr {$x >= min($x1, $x2) && $x <= max($x1, $x2) && $y >= min($y1, $y2) && $y <= max($y1, $y2)}]
}

proc pin_boxes {net} {
  set boxes {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set transform [$inst getTransform]
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach box [$mpin getGeometry] {
        set rect [$box getBox]
        $transform apply $rect
        lappend boxes [list [[$box getTechLayer] getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
      }
    }
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return $boxes
}

proc on_pin {end boxes} {
  lassign $end layer x y
  foreach box $boxes {
    lassign $box blayer x1 y1 x2 y2
    if {$blayer eq $layer && $x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} {
      return 1
    }
  }
  return 0
}

proc trim_wire {net} {
  set shapes [wire_shapes $net]
  set before [llength $shapes]
  set boxes [pin_boxes $net]
  while {1} {
    set kept {}
    foreach shape $shapes {
      set ends [shape_ends $shape]
      if {[lindex $shape 0] eq "rect"} {
        # a patch stays while a wire or via of the net ends at its point
        foreach other $shapes {
          if {[lindex $other 0] ne "rect" && [lsearch -exact [shape_ends $other] [lindex $ends 0]] >= 0} {
            lappend kept $shape
            break
          }
        }
        continue
      }
      # the points where it meets a pin or another wire or via of the net
      set contacts {}
      foreach end $ends {
        if {[on_pin $end $boxes]} {
          lappend contacts $end
        }
      }
      foreach other $shapes {
        if {$other eq $shape || [lindex $other 0] eq "rect"} {
          continue
        }
        foreach end $ends {
          if {[lsearch -exact [shape_ends $other] $end] >= 0 || [on_segment $end $other]} {
            lappend contacts $end
          }
        }
        foreach end [shape_ends $other] {
          if {[on_segment $end $shape]} {
            lappend contacts $end
          }
        }
      }
      if {[llength [lsort -unique $contacts]] >= 2} {
        lappend kept $shape
      }
    }
    if {[llength $kept] == [llength $shapes]} {
      break
    }
    set shapes $kept
  }

  # the wire again, a path for each shape
  global tech
  set wire [$net getWire]
  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  foreach shape $shapes {
    lassign $shape kind layer a b
    $encoder newPath [$tech findLayer $layer] ROUTED
    $encoder addPoint {*}$a
    switch $kind {
      segment {
        $encoder addPoint {*}$b
      }
      via {
        $encoder addTechVia [$tech findVia $b]
      }
      rect {
        $encoder addRect {*}$b
      }
    }
  }
  $encoder end
  return [list $before [llength $shapes]]
}

# the change
# overflow register: the spare flop holds overflow_q, so its QN is !overflow
#   D = !((!overflow & !drop) | clear)           aoi22 (A1 QN, A2 !drop, B1 B2 clear)
# rec_data[40]'s hold term q & hold becomes (q | close) & (hold | close & overflow):
#   C1 = !(!q & not_close)                       nand2 (A rec_data[40]'s QN, B not_close)
#   C2 = !(not_hold & (not_close | !overflow))   oai22 (A1 A2 not_hold, B1 not_close, B2 QN)
# since take, close and hold are exclusive, the record then loads overflow at close.
set changed {}
proc disconnect {inst pin} {
  global changed
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  dict lappend changed [name $net] "-[name $inst]/$pin"
  $iterm disconnect
  return $net
}
proc connect {inst pin net} {
  global changed
  [$inst findITerm $pin] connect $net
  dict lappend changed [name $net] "+[name $inst]/$pin"
}

# pins that leave their nets, and the trim of those nets
# The spares are don't-touch so that no repair sizes or removes them; the used ones are
# released for the edit and held again after it.
foreach kind $kinds {
  $used($kind) setDoNotTouch 0
}
set losing [list [disconnect $select C1] [disconnect $select C2]]
foreach kind $kinds {
  foreach iterm [$used($kind) getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [name [$iterm getNet]] eq [name $tie]} {
      disconnect $used($kind) [[$iterm getMTerm] getName]
    }
  }
}
lappend losing $tie
foreach net $losing {
  lassign [trim_wire $net] before after
  puts "eco: [name $net] trimmed from $before to $after shapes"
}

# pins that join nets, inside an incremental global route on the ECO's layers
set_routing_layers -signal $eco(min_layer)-$eco(max_layer) -clock $route(min_clock_layer)-$route(max_layer)
global_route -start_incremental
set new {}
foreach net_name {eco_overflow_d eco_drop_n eco_close_hold eco_close_q} {
  set net_$net_name [odb::dbNet_create $block $net_name]
  lappend new $net_name
}
connect $used(inv_1) A $drop
connect $used(inv_1) Y $net_eco_drop_n
connect $used(aoi22_1) A1 $overflow_qn
connect $used(aoi22_1) A2 $net_eco_drop_n
connect $used(aoi22_1) B1 $clear
connect $used(aoi22_1) B2 $clear
connect $used(aoi22_1) Y $net_eco_overflow_d
connect $used(dff_1) D $net_eco_overflow_d
connect $used(oai22_1) A1 $not_hold
connect $used(oai22_1) A2 $not_hold
connect $used(oai22_1) B1 $not_close
connect $used(oai22_1) B2 $overflow_qn
connect $used(oai22_1) Y $net_eco_close_hold
connect $select C2 $net_eco_close_hold
connect $used(nand2_1) A $record_qn
connect $used(nand2_1) B $not_close
connect $used(nand2_1) Y $net_eco_close_q
connect $select C1 $net_eco_close_q

foreach kind $kinds {
  $used($kind) setDoNotTouch 1
}

# The nets that gained a pin are routed again; the detailed route keeps the design's
# layers, since it routes anew every net with wire above its top layer.
set routed {}
dict for {net_name pins} $changed {
  if {[lsearch -glob $pins +*] >= 0} {
    lappend routed $net_name
  }
}
puts "eco: [dict size $changed] nets change pins, [llength $routed] routed again ([llength $new] new)"
global_route -end_incremental

detailed_route -output_drc [file join $results eco_route_drc.rpt] \
  -bottom_routing_layer $route(min_layer) -top_routing_layer $route(max_layer)

# nothing of the start's cells changed
set cells 0
foreach cell [$block getInsts] {
  set name [$cell getName]
  if {![dict exists $start_cells $name]} {
    error "eco: $name was added"
  }
  if {[dict get $start_cells $name] ne [list [[$cell getMaster] getName] [$cell getLocation] [$cell getOrient]]} {
    error "eco: $name changed master, place or orientation"
  }
  incr cells
}
if {$cells != [dict size $start_cells]} {
  error "eco: [expr {[dict size $start_cells] - $cells}] cells were removed"
}
puts "eco: $cells cells, each with its start master, place and orientation"

# timing on extracted wires
set_extraction_rules_file [file join $platform_dir rcx_patterns.rules]
extract_parasitics -for_timing
read_constraints $::env(SDC)
report_change eco
report_stage eco

# the change as it was made
set list [open [file join $results eco_connections.txt] w]
puts $list "# generated by flow/eco2_angle.tcl: pins that left (-) and joined (+) each net"
puts $list "spare group\t$best"
dict for {net_name pins} $changed {
  puts $list "[expr {$net_name in $routed ? "routed" : "trimmed"}]\t$net_name\t[join $pins { }]"
}
close $list

write_db [file join $results route.odb]
write_def [file join $results route.def]
