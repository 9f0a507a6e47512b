source [file join [file dirname [info script]] settings cfar_top.tcl]

read_db $::env(RESULTS)/floorplan.odb

# supplies
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# top grid
# Rails and the M5/M6 straps serve the strips and channels only, because the partitions
# obstruct M1 to M6. M9 runs over everything and is fed at the bumps. The strips and
# channels have no M8: the stack from an M6 strap to M9 is left out wherever an M8 strap
# lies over the M6 strap or next to it, which left the south strip's VDD straps with no
# stack at all. M8 runs only over the partitions (below).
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
# M8 is sparse over the partitions, because each M8 strap there blocks the stacks under it.
define_pdn_grid -name partitions -macro -cells [list $design(lane) $design(angle)] \
  -halo "$floorplan(block_halo) $floorplan(block_halo) $floorplan(block_halo) $floorplan(block_halo)" -voltage_domains CORE
add_pdn_stripe -grid partitions -layer M8 -width $pdn(top_width) -pitch $pdn(partition_m8_pitch) -offset $pdn(top_offset)
add_pdn_connect -grid partitions -layers {M6 M9} -cut_pitch $pdn(cut_pitch) -max_columns $pdn(stack_columns)
add_pdn_connect -grid partitions -layers {M8 M9} -cut_pitch $pdn(cut_pitch)

# record fifo
define_pdn_grid -name fifo -macro -cells $design(fifo) \
  -halo "$floorplan(fifo_halo) $floorplan(fifo_halo) $floorplan(fifo_halo) $floorplan(fifo_halo)" -voltage_domains CORE
add_pdn_stripe -grid fifo -layer M5 -width $pdn(m5_width) -pitch $pdn(m5_pitch) -offset $pdn(fifo_m5_offset)
add_pdn_connect -grid fifo -layers {M4 M5}
add_pdn_connect -grid fifo -layers {M5 M6}

pdngen

# Where an M9 strap straddles a partition's edge, the partitions' M8 strap under it reaches
# into the channel, and the channel's M6 strap below gets a stack of partial width whose V8
# cuts stand next to those of the M8 strap's own via (cut spacing). Such a stack, found as
# the smaller of two V8 vias that touch, is left out: its M6 strap keeps the stacks at its
# other crossings and the M5 straps.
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
foreach net_name {VDD VSS} {
  set stack_vias {}
  set v8_vias {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] && [$box getBlockVia] ne "NULL" && [regexp {^via([678])_} [[$box getBlockVia] getName] -> cut]} {
        lappend stack_vias $box
        if {$cut == 8} {
          lappend v8_vias [box_bounds $box]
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
    incr stacks_removed
  }
  foreach box [dict keys $removed] {
    odb::dbSBox_destroy $box
  }
}
puts "pdn: $stacks_removed stacks left out at the partitions' M8 straps in the channels"

# bumps
# Bumps sit on a square grid centred on the die, VDD and VSS alternating in both
# directions. Each M9 strap under a pad becomes a source point for the drop analysis.
set die [$block getDieArea]
set die_width [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]
set columns [expr {int(floor(($die_width - $pdn(bump_size)) / $pdn(bump_pitch))) + 1}]
set rows [expr {int(floor(($die_height - $pdn(bump_size)) / $pdn(bump_pitch))) + 1}]
set first_y [expr {($die_height - ($rows - 1) * $pdn(bump_pitch)) / 2}]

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

# The pad grid is centred on the die, then moved by the least step that puts at least
# two straps of its own net under every pad, so that VDD and VSS are fed alike.
set centred_x [expr {($die_width - ($columns - 1) * $pdn(bump_pitch)) / 2}]
set first_x ""
for {set step 0} {$step <= round($pdn(bump_pitch) * 5)} {incr step} {
  foreach shift [list [expr {$step / 10.0}] [expr {-$step / 10.0}]] {
    set fewest inf
    for {set column 0} {$column < $columns} {incr column} {
      foreach row {0 1} {
        set x [expr {$centred_x + $shift + $column * $pdn(bump_pitch)}]
        set fewest [expr {min($fewest, [llength [straps_under [bump_net $row $column] $x]])}]
      }
    }
    if {$fewest >= 2} {
      set first_x [expr {$centred_x + $shift}]
      break
    }
  }
  if {$first_x ne ""} {
    break
  }
}
if {$first_x eq ""} {
  error "no place of the pad grid puts two straps of its net under every pad"
}

set bump_file [open $::env(RESULTS)/bumps.txt w]
set source_file [open $::env(RESULTS)/power_sources.toml w]
puts $bump_file "# net x_um y_um (pad centre, $pdn(bump_size) um square, pitch $pdn(bump_pitch) um)"
set sources [dict create VDD {} VSS {}]
set half [expr {$pdn(bump_size) / 2}]
for {set row 0} {$row < $rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    set net_name [bump_net $row $column]
    set x [expr {$first_x + $column * $pdn(bump_pitch)}]
    set y [expr {$first_y + $row * $pdn(bump_pitch)}]
    puts $bump_file [format "%s %.3f %.3f" $net_name $x $y]
    set found 0
    foreach strap [straps_under $net_name $x] {
      lassign $strap x_low x_high y_low y_high
      set strap_x [expr {($x_low + $x_high) / 2}]
      foreach point_y [list [expr {$y - $half / 2}] $y [expr {$y + $half / 2}]] {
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
puts "bumps: $columns x $rows at $pdn(bump_pitch) um pitch"

write_db $::env(RESULTS)/pdn.odb
write_def $::env(RESULTS)/pdn.def
