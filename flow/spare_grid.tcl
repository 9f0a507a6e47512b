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

# offset of the first of the fewest points at the pitch that cover a length, with equal
# margins at both ends
proc spare_centred {length pitch} {
  set count [expr {int(ceil(double($length) / $pitch))}]
  return [expr {($length - $pitch * ($count - 1)) / 2}]
}

# Grid points in DB units, row by row from the south. The grid has the pitch
# spares(pitch) along x and y and starts at spares(origin) from the core's lower-left
# corner, by default centred on the core. With spares(regions) set to strips, it is
# replaced by one line of points along the middle of the free strips around the
# partition blocks: a column in each channel between two blocks and in each end strip,
# a row in the strip above them and a row in a strip under a block that stands above the
# core's edge.
proc spare_points {block} {
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set pitch [expr {round($::spares(pitch) * $dbu)}]
  if {[info exists ::spares(origin)]} {
    lassign $::spares(origin) origin_x origin_y
    set origin_x [expr {round($origin_x * $dbu)}]
    set origin_y [expr {round($origin_y * $dbu)}]
  } else {
    set origin_x [spare_centred [expr {[$core xMax] - [$core xMin]}] $pitch]
    set origin_y [spare_centred [expr {[$core yMax] - [$core yMin]}] $pitch]
  }

  set points {}
  if {![info exists ::spares(regions)] || $::spares(regions) eq "core"} {
    for {set y [expr {[$core yMin] + $origin_y}]} {$y < [$core yMax]} {incr y $pitch} {
      for {set x [expr {[$core xMin] + $origin_x}]} {$x < [$core xMax]} {incr x $pitch} {
        lappend points [list $x $y]
      }
    }
    if {[info exists ::spares(channel_columns)]} {
      set points [concat $points [spare_channel_points $block $pitch]]
    }
    return [lsort -integer -index 1 [lsort -integer -index 0 $points]]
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

  # a column in each channel between neighbouring blocks and in the end strips
  set edges [list [$core xMin]]
  foreach box $partitions {
    lappend edges [lindex $box 0] [lindex $box 2]
  }
  lappend edges [$core xMax]
  foreach {west east} $edges {
    if {$east - $west < $pitch / 4} {
      continue
    }
    set x [expr {($west + $east) / 2}]
    for {set y [expr {[$core yMin] + $origin_y}]} {$y < $north} {incr y $pitch} {
      lappend points [list $x $y]
    }
  }

  # a row in the strip under a block that stands above the core's south edge
  foreach box $partitions {
    lassign $box west south east
    if {$south - [$core yMin] < $pitch / 4} {
      continue
    }
    set y [expr {([$core yMin] + $south) / 2}]
    for {set x [expr {$west + $origin_x}]} {$x < $east} {incr x $pitch} {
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

# The placer fills the pin channels between macros with logic, which grid points in
# the macros leave out of reach. A column of points runs along the middle of every gap
# of at most spares(channel_columns) um between two macros side by side.
proc spare_channel_points {block pitch} {
  set dbu [$block getDbUnitsPerMicron]
  set widest [expr {round($::spares(channel_columns) * $dbu)}]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend macros [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set points {}
  foreach west $macros {
    lassign $west - west_south west_east west_north
    set nearest ""
    foreach east $macros {
      lassign $east east_west east_south - east_north
      set gap [expr {$east_west - $west_east}]
      if {$gap <= 0 || $gap > $widest || $east_south >= $west_north || $west_south >= $east_north} {
        continue
      }
      if {$nearest eq "" || $east_west < [lindex $nearest 0]} {
        set nearest $east
      }
    }
    if {$nearest eq ""} {
      continue
    }
    lassign $nearest east_west east_south - east_north
    set x [expr {($west_east + $east_west) / 2}]
    set south [expr {max($west_south, $east_south)}]
    set north [expr {min($west_north, $east_north)}]
    for {set y [expr {$south + $pitch / 2}]} {$y < $north} {incr y $pitch} {
      lappend points [list $x $y]
    }
  }
  return [lsort -unique $points]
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

# Each group's gates and tie cells stand side by side in a row at the grid point's
# height, centred on it where they fit. Where a tap, a macro, a partition block or a
# blockage is in the way, they move to the nearest place that fits, along the row or to
# a row above or below, by at most half a pitch along x plus y, and the point is dropped
# when no place within that distance fits. Returns {x y orient} of each kept group's
# first cell.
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
  set shift_limit [expr {round($::spares(pitch) * $dbu / 2.0)}]

  set sites {}
  foreach point [spare_points $block] {
    lassign $point x y
    set best ""
    foreach row [$block getRows] {
      set box [$row getBBox]
      lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] row_west row_south row_east row_north
      set rise [expr {$y < $row_south ? $row_south - $y : ($y >= $row_north ? $y - $row_north + 1 : 0)}]
      if {$rise > $shift_limit || $row_west > $x + $shift_limit || $row_east < $x - $shift_limit} {
        continue
      }
      set site [[$row getSite] getWidth]
      set row_taps [expr {[dict exists $taps $row_south] ? [dict get $taps $row_south] : {}}]
      set blockers [concat $row_taps $keepouts]

      # centred, then against each side of whatever is in the way
      set centred [expr {$x - $width / 2}]
      set candidates [list $centred]
      foreach blocker $blockers {
        lassign $blocker blocker_west blocker_south blocker_east blocker_north
        if {$blocker_south < $row_north && $row_south < $blocker_north} {
          lappend candidates [expr {$blocker_west - $width}] $blocker_east
        }
      }
      lappend candidates $row_west [expr {$row_east - $width}]
      foreach raw $candidates {
        foreach west [list [expr {$row_west + int(floor(($raw - $row_west) / double($site))) * $site}] \
                           [expr {$row_west + int(ceil(($raw - $row_west) / double($site))) * $site}]] {
          set shift [expr {abs($west - $centred) + $rise}]
          set cluster [list $west $row_south [expr {$west + $width}] $row_north]
          if {$shift > $shift_limit || $west < $row_west || $west + $width > $row_east ||
              [spare_overlaps $cluster $blockers]} {
            continue
          }
          if {$best eq "" || $shift < [lindex $best 0]} {
            set best [list $shift $west $row_south [$row getOrient]]
          }
        }
      }
    }
    if {$best ne ""} {
      lappend sites [lrange $best 1 end]
    }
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
