# kind, master and count of each cell of a group, in placement order
proc spare_mix {} {
  set mix {}
  foreach {kind master count} $::spares(mix) {
    lappend mix [list $kind $master $count]
  }
  return $mix
}

# Tie cells are one of a kind in a group and go without a number.
proc spare_name {group groups kind index master} {
  set digits [expr {$groups >= 100 ? 3 : 2}]
  set name [format "spare_g%0*d_%s" $digits $group $kind]
  if {[$master getType] ni {CORE_TIEHIGH CORE_TIELOW}} {
    append name "_$index"
  }
  return $name
}

# Grid points in DB units, row by row from the south. The grid has the pitch
# spares(pitch) along x and y and starts at spares(origin), by default half a pitch from
# the core's lower-left corner. With spares(regions) set to strips, it is replaced by one
# line of points along the middle of the free strips around the partition blocks: a
# column in each channel between two blocks and a row in the strip above them. The end
# strips and the strip under u_angle get none, since their flops stretch the top's
# register tree: with both it came 110 ps later, with the strip under u_angle alone
# 66 ps, and the record FIFO's clock pins then fell outside the registers' arrivals.
proc spare_points {block} {
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set pitch [expr {round($::spares(pitch) * $dbu)}]
  if {[info exists ::spares(origin)]} {
    lassign $::spares(origin) origin_x origin_y
    set origin_x [expr {round($origin_x * $dbu)}]
    set origin_y [expr {round($origin_y * $dbu)}]
  } else {
    set origin_x [expr {$pitch / 2}]
    set origin_y [expr {$pitch / 2}]
  }

  set points {}
  if {![info exists ::spares(regions)] || $::spares(regions) eq "core"} {
    for {set y [expr {[$core yMin] + $origin_y}]} {$y < [$core yMax]} {incr y $pitch} {
      for {set x [expr {[$core xMin] + $origin_x}]} {$x < [$core xMax]} {incr x $pitch} {
        lappend points [list $x $y]
      }
    }
    return $points
  }
  if {$::spares(regions) ne "strips"} {
    error "spares(regions) is $::spares(regions), expected core or strips"
  }

  # partition blocks, west to east
  set partitions {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] && [$master getName] ni $::design(macros)} {
      set box [$inst getBBox]
      lappend partitions [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  if {[llength $partitions] == 0} {
    error "spares(regions) is strips, but the level has no partition blocks"
  }
  set partitions [lsort -integer -index 0 $partitions]
  set north [tcl::mathfunc::max {*}[lmap box $partitions {lindex $box 3}]]

  # a column in each channel between neighbouring blocks
  foreach west_box [lrange $partitions 0 end-1] east_box [lrange $partitions 1 end] {
    set x [expr {([lindex $west_box 2] + [lindex $east_box 0]) / 2}]
    for {set y [expr {[$core yMin] + $origin_y}]} {$y < $north} {incr y $pitch} {
      lappend points [list $x $y]
    }
  }

  # a row in the strip above the blocks
  set y [expr {($north + [$core yMax]) / 2}]
  for {set x [expr {[$core xMin] + $origin_x}]} {$x < [$core xMax]} {incr x $pitch} {
    lappend points [list $x $y]
  }
  return [lsort -integer -index 1 [lsort -integer -index 0 $points]]
}

proc spare_overlaps {box others} {
  lassign $box x1 y1 x2 y2
  foreach other $others {
    lassign $other u1 v1 u2 v2
    if {$x1 < $u2 && $u1 < $x2 && $y1 < $v2 && $v1 < $y2} {
      return 1
    }
  }
  return 0
}

# Each group's gates and tie cells stand side by side in the row that holds the grid
# point, centred on it and moved off a tap beside them. The point is dropped when they
# leave the row, meet a macro, a partition block, a placement blockage or another tap,
# or when the row is a piece shorter than spares(pin_channel), which the macros' keep-outs
# cut out of a pin channel. Returns {x y orient} of each kept group's first cell.
proc spare_sites {block width} {
  set keepouts {}
  set taps [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set box [$inst getBBox]
    set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {[$master isBlock]} {
      lappend keepouts $rect
    } elseif {[$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
      dict lappend taps [$box yMin] $rect
    }
  }
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set dbu [$block getDbUnitsPerMicron]
  set channel 0
  if {[info exists ::spares(pin_channel)]} {
    set channel [expr {round($::spares(pin_channel) * $dbu)}]
  }

  set sites {}
  foreach point [spare_points $block] {
    lassign $point x y
    set row ""
    foreach candidate [$block getRows] {
      set box [$candidate getBBox]
      if {[$box xMin] <= $x && $x < [$box xMax] && [$box yMin] <= $y && $y < [$box yMax]} {
        set row $candidate
        break
      }
    }
    if {$row eq ""} {
      continue
    }
    set box [$row getBBox]
    lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] row_west row_south row_east row_north
    if {$row_east - $row_west < $channel} {
      continue
    }
    set site [[$row getSite] getWidth]
    set west [expr {$row_west + round(($x - $width / 2.0 - $row_west) / double($site)) * $site}]
    set row_taps [expr {[dict exists $taps $row_south] ? [dict get $taps $row_south] : {}}]
    foreach tap $row_taps {
      lassign $tap tap_west - tap_east
      if {$tap_west < $west + $width && $west < $tap_east} {
        set west [expr {($tap_west + $tap_east) / 2 >= $x ? $tap_west - $width : $tap_east}]
        break
      }
    }
    set cluster [list $west $row_south [expr {$west + $width}] $row_north]
    if {$west < $row_west || $west + $width > $row_east ||
        [spare_overlaps $cluster $row_taps] || [spare_overlaps $cluster $keepouts]} {
      continue
    }
    lappend sites [list $west $row_south [$row getOrient]]
  }
  return $sites
}

# Every spare cell of the level: group, kind, name, master, x, y (DB units), orient and
# whether it is fixed. A flop is not fixed and starts just east of its group's gates.
# The stage places the spares from this list, and the spare check must take its grid
# points from it too.
proc spare_layout {block} {
  set db [ord::get_db]
  set width 0
  foreach entry [spare_mix] {
    lassign $entry kind master_name count
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      error "no master $master_name for the spare kind $kind"
    }
    if {![$master isSequential]} {
      incr width [expr {$count * [$master getWidth]}]
    }
  }

  set sites [spare_sites $block $width]
  set groups [llength $sites]
  set cells {}
  set group 0
  foreach site $sites {
    incr group
    lassign $site x y orient
    foreach entry [spare_mix] {
      lassign $entry kind master_name count
      set master [$db findMaster $master_name]
      for {set index 1} {$index <= $count} {incr index} {
        set name [spare_name $group $groups $kind $index $master]
        if {[$master isSequential]} {
          lappend cells [list $group $kind $name $master_name [expr {[lindex $site 0] + $width}] $y $orient 0]
        } else {
          lappend cells [list $group $kind $name $master_name $x $y $orient 1]
          incr x [$master getWidth]
        }
      }
    }
  }
  return $cells
}
