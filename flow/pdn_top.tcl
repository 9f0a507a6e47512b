source [file join [file dirname [info script]] settings cfar_top.tcl]

read_db $::env(RESULTS)/floorplan.odb

# supplies
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# top grid
# Rails and the M5/M6 straps serve the strips and channels only, because the partitions
# obstruct M1 to M6. M9 runs over everything and is fed at the bumps. The strips and
# channels have no M8, because the stack from an M6 strap to M9 is left out wherever an
# M8 strap lies over the M6 strap or next to it.
define_pdn_grid -name top -voltage_domains CORE
add_pdn_stripe -grid top -layer M1 -width $pdn(rail_width) -followpins
add_pdn_stripe -grid top -layer M2 -width $pdn(rail_width) -followpins
add_pdn_stripe -grid top -layer M5 -width $pdn(m5_width) -pitch $pdn(m5_pitch) -offset $pdn(m5_offset)
add_pdn_stripe -grid top -layer M6 -width $pdn(m6_width) -pitch $pdn(m6_pitch) -offset $pdn(m6_offset)
add_pdn_stripe -grid top -layer M9 -width $pdn(top_width) -pitch $pdn(top_pitch) -offset $pdn(top_offset)
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M9} -cut_pitch $pdn(cut_pitch) -max_columns $pdn(stack_columns)

# partitions
# Their M6 straps are pins. Each crossing with an M9 strap of the same net gets a via
# stack through M7 and M8, which leaves M7 to the signals that cross the partition.
# M8 is sparse over the partitions, because each M8 strap there blocks the stacks under
# it and beside it.
define_pdn_grid -name partitions -macro -cells [list $design(lane) $design(angle)] \
  -halo "$floorplan(block_halo) $floorplan(block_halo) $floorplan(block_halo) $floorplan(block_halo)" -voltage_domains CORE
add_pdn_stripe -grid partitions -layer M8 -width $pdn(m8_width) -pitch $pdn(partition_m8_pitch) -offset $pdn(top_offset)
add_pdn_connect -grid partitions -layers {M6 M9} -cut_pitch $pdn(cut_pitch) -max_columns $pdn(stack_columns)
add_pdn_connect -grid partitions -layers {M8 M9} -cut_pitch $pdn(cut_pitch)

# record fifo
define_pdn_grid -name fifo -macro -cells $design(fifo) \
  -halo "$floorplan(fifo_halo) $floorplan(fifo_halo) $floorplan(fifo_halo) $floorplan(fifo_halo)" -voltage_domains CORE
add_pdn_stripe -grid fifo -layer M5 -width $pdn(fifo_m5_width) -pitch $pdn(fifo_m5_pitch) -offset $pdn(fifo_m5_offset)
add_pdn_connect -grid fifo -layers {M4 M5}
add_pdn_connect -grid fifo -layers {M5 M6}

pdngen

# Where an M9 strap straddles a partition's edge, the partitions' M8 strap under it reaches
# into the channel, and the channel's M6 strap below gets a stack of partial width whose V8
# cuts stand next to those of the M8 strap's own via (cut spacing), or whose M8 landing
# ends on the strap's edge (min step). Such a stack is left out: its M6 strap keeps the
# stacks at its other crossings and the M5 straps.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc box_bounds {box} {
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
proc box_area {bounds} {
  lassign $bounds x0 y0 x1 y1
  return [expr {double($x1 - $x0) * ($y1 - $y0)}]
}
# boxes closer than gap
proc near {a b gap} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 + $gap && $bx0 < $ax1 + $gap && $ay0 < $by1 + $gap && $by0 < $ay1 + $gap}]
}
set stacks_removed 0
set cut_gap [expr {round($pdn(stack_gap) * $dbu)}]
set patch_size [expr {round(1.0 * $dbu)}]
foreach net_name {VDD VSS} {
  set stack_vias {}
  set v7_vias {}
  set v8_vias {}
  set m8_straps {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] && [$box getBlockVia] ne "NULL" && [regexp {^via([678])_} [[$box getBlockVia] getName] -> cut]} {
        lappend stack_vias $box
        if {$cut == 7} {
          lappend v7_vias [box_bounds $box]
        } elseif {$cut == 8} {
          lappend v8_vias [box_bounds $box]
        }
      } elseif {![$box isVia] && [[$box getTechLayer] getName] in {M7 M8}} {
        # the stacks' own landing patches are smaller than a cut pitch square
        if {[$box getDX] < $patch_size && [$box getDY] < $patch_size} {
          lappend stack_vias $box
        } elseif {[[$box getTechLayer] getName] eq "M8"} {
          lappend m8_straps [box_bounds $box]
        }
      }
    }
  }
  set doomed {}
  foreach a $v8_vias {
    foreach b $v8_vias {
      if {$a ne $b && [near $a $b $cut_gap] && [box_area $a] < [box_area $b]} {
        lappend doomed $a
        break
      }
    }
  }
  # a stack's M8 landing that ends beside or on the edge of an M8 strap leaves a step
  foreach a $v7_vias {
    foreach strap $m8_straps {
      lassign $a ax0 ay0 ax1 ay1
      lassign $strap sx0 sy0 sx1 sy1
      set inside [expr {$ax0 >= $sx0 && $ax1 <= $sx1 && $ay0 >= $sy0 && $ay1 <= $sy1}]
      if {!$inside && [near $a $strap $cut_gap]} {
        lappend doomed $a
        break
      }
    }
  }
  set removed {}
  foreach bounds $doomed {
    lassign $bounds x0 y0 x1 y1
    foreach box $stack_vias {
      lassign [box_bounds $box] bx0 by0 bx1 by1
      set centre_x [expr {($bx0 + $bx1) / 2}]
      set centre_y [expr {($by0 + $by1) / 2}]
      if {$centre_x >= $x0 && $centre_x <= $x1 && $centre_y >= $y0 - $cut_gap && $centre_y <= $y1 + $cut_gap} {
        dict set removed $box 1
      }
    }
  }
  foreach box [dict keys $removed] {
    if {[$box isVia] && [string match via6_* [[$box getBlockVia] getName]]} {
      incr stacks_removed
    }
    odb::dbSBox_destroy $box
  }
}
puts "pdn: $stacks_removed stacks left out at the partitions' M8 straps in the channels"

# bumps
# Bumps sit on a grid, VDD and VSS alternating in both directions. Its columns are
# spaced so that one stands over the middle of every lane, because the drop analysis
# loads a partition at the middle of each of its supply straps. Each M9 strap under a
# pad becomes a row of source points for the drop analysis, spread over the pad's whole
# height, because the pad joins the strap there.
set die [$block getDieArea]
set die_width [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]
set half [expr {$pdn(bump_size) / 2}]

set lane_middles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $design(lane)} {
    set box [$inst getBBox]
    lappend lane_middles [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  }
}
set lane_middles [lsort -real $lane_middles]
set first_x [lindex $lane_middles 0]
while {$first_x - $pdn(bump_pitch_x) >= $half} {
  set first_x [expr {$first_x - $pdn(bump_pitch_x)}]
}
set columns [expr {int(floor(($die_width - $half - $first_x) / $pdn(bump_pitch_x))) + 1}]
set rows [expr {int(floor(($die_height - $pdn(bump_size)) / $pdn(bump_pitch_y))) + 1}]
set first_y [expr {($die_height - ($rows - 1) * $pdn(bump_pitch_y)) / 2}]
foreach middle $lane_middles {
  set offset [expr {fmod($middle - $first_x, $pdn(bump_pitch_x))}]
  set offset [expr {min($offset, $pdn(bump_pitch_x) - $offset)}]
  puts [format "bumps: a column %.2f um from the lane middle at %.2f um" $offset $middle]
  if {$offset > $pdn(bump_lane_offset)} {
    error [format "no bump column within %.2f um of the lane middle at %.2f um" $pdn(bump_lane_offset) $middle]
  }
}

set straps [dict create VDD {} VSS {}]
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} {
        continue
      }
      dict lappend straps $net_name [list [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] \
        [expr {[$box yMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
    }
  }
}

proc bump_net {row column} {
  return [expr {($row + $column) % 2 == 0 ? "VDD" : "VSS"}]
}

# M9 straps of a net whose centre lies under a pad at x
proc straps_under {net_name x} {
  set half [expr {$::pdn(bump_size) / 2}]
  set found {}
  foreach strap [dict get $::straps $net_name] {
    set strap_x [expr {([lindex $strap 0] + [lindex $strap 1]) / 2}]
    if {$strap_x >= $x - $half && $strap_x <= $x + $half} {
      lappend found $strap
    }
  }
  return $found
}

# at least two straps of its own net under every pad, so that VDD and VSS are fed alike
for {set column 0} {$column < $columns} {incr column} {
  foreach row {0 1} {
    set x [expr {$first_x + $column * $pdn(bump_pitch_x)}]
    if {[llength [straps_under [bump_net $row $column] $x]] < 2} {
      error [format "the %s pad at x %.3f um has fewer than two M9 straps of its net under it" [bump_net $row $column] $x]
    }
  }
}

set bump_file [open $::env(RESULTS)/bumps.txt w]
set source_file [open $::env(RESULTS)/power_sources.toml w]
puts $bump_file "# net x_um y_um (pad centre, $pdn(bump_size) um square, pitch $pdn(bump_pitch_x) by $pdn(bump_pitch_y) um)"
set sources [dict create VDD {} VSS {}]
for {set row 0} {$row < $rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    set net_name [bump_net $row $column]
    set x [expr {$first_x + $column * $pdn(bump_pitch_x)}]
    set y [expr {$first_y + $row * $pdn(bump_pitch_y)}]
    puts $bump_file [format "%s %.3f %.3f" $net_name $x $y]
    set found 0
    foreach strap [straps_under $net_name $x] {
      lassign $strap x_low x_high y_low y_high
      set strap_x [expr {($x_low + $x_high) / 2}]
      for {set point_y [expr {$y - $half + $pdn(source_step) / 2}]} {$point_y < $y + $half} \
        {set point_y [expr {$point_y + $pdn(source_step)}]} {
        if {$point_y >= $y_low && $point_y <= $y_high} {
          dict lappend sources $net_name [format {["M9", %.3f, %.3f]} $strap_x $point_y]
          incr found
        }
      }
    }
    if {$found == 0} {
      error [format "bump %s at %.3f %.3f has no M9 strap of its net under it" $net_name $x $y]
    }
  }
}
close $bump_file
foreach net_name {VDD VSS} {
  puts $source_file "sources.$net_name = \[[join [dict get $sources $net_name] {, }]\]"
}
close $source_file
puts "bumps: $columns x $rows at $pdn(bump_pitch_x) by $pdn(bump_pitch_y) um"

write_db $::env(RESULTS)/pdn.odb
write_def $::env(RESULTS)/pdn.def
