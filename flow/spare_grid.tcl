# Grid points of the spare groups, in DBU, in group order: rows from the south, west to
# east in a row. A point is kept only where the group's cluster fits clear of macros,
# partitions, their halos and placement blockages, inside the core and the level's regions.
proc spare_grid_points {block} {
  global spares floorplan
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set pitch [expr {round($spares(pitch) * $dbu)}]
  if {[info exists spares(origin)]} {
    lassign $spares(origin) origin_x origin_y
    set origin_x [expr {round($origin_x * $dbu)}]
    set origin_y [expr {round($origin_y * $dbu)}]
  } else {
    set origin_x [expr {[$core xMin] + $pitch / 2}]
    set origin_y [expr {[$core yMin] + $pitch / 2}]
  }
  lassign [spare_cluster_size $block] cluster_width cluster_height
  set half_width [expr {$cluster_width / 2}]
  set half_height [expr {$cluster_height / 2}]

  # keep-outs
  set halo 0.0
  foreach key {macro_halo block_halo fifo_halo} {
    if {[info exists floorplan($key)] && $floorplan($key) > $halo} {
      set halo $floorplan($key)
    }
  }
  set halo [expr {round($halo * $dbu)}]
  set keepouts {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend keepouts [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    }
  }
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set regions {}
  if {[info exists spares(regions)]} {
    foreach region $spares(regions) {
      lappend regions [lmap value $region {expr {round($value * $dbu)}}]
    }
  } else {
    lappend regions [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
  }

  set points {}
  for {set y $origin_y} {$y <= [$core yMax]} {incr y $pitch} {
    for {set x $origin_x} {$x <= [$core xMax]} {incr x $pitch} {
      set cluster [list [expr {$x - $half_width}] [expr {$y - $half_height}] \
        [expr {$x + $half_width}] [expr {$y + $half_height}]]
      set inside 0
      foreach region $regions {
        if {[spare_box_inside $cluster $region]} {
          set inside 1
        }
      }
      set clear 1
      foreach keepout $keepouts {
        if {[spare_box_overlaps $cluster $keepout]} {
          set clear 0
          break
        }
      }
      if {$inside && $clear} {
        lappend points [list $x $y]
      }
    }
  }
  return $points
}

# the mix side by side in one row
proc spare_cluster_size {block} {
  set width 0
  set height 0
  foreach {kind cell number} [spare_mix] {
    set master [[$block getDataBase] findMaster $cell]
    if {$master eq "NULL"} {
      error "spare check: no master $cell"
    }
    incr width [expr {$number * [$master getWidth]}]
    set height [$master getHeight]
  }
  list $width $height
}

proc spare_box_inside {box outer} {
  lassign $box x0 y0 x1 y1
  lassign $outer ox0 oy0 ox1 oy1
  expr {$x0 >= $ox0 && $y0 >= $oy0 && $x1 <= $ox1 && $y1 <= $oy1}
}

proc spare_box_overlaps {box other} {
  lassign $box x0 y0 x1 y1
  lassign $other ox0 oy0 ox1 oy1
  expr {$x0 < $ox1 && $ox0 < $x1 && $y0 < $oy1 && $oy0 < $y1}
}
