proc um {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc microns {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# data bits in index order, then the valid bit
proc bus_ports {prefix} {
  set block [ord::get_db_block]
  set bits {}
  foreach bterm [$block getBTerms] {
    if {[regexp "^${prefix}_data\\\[(\[0-9\]+)\\\]\$" [$bterm getName] -> index]} {
      lappend bits [list $index [$bterm getName]]
    }
  }
  if {[llength $bits] == 0} {
    error "no ports ${prefix}_data\[*\]"
  }
  set ports {}
  foreach bit [lsort -integer -index 0 $bits] {
    lappend ports [lindex $bit 1]
  }
  lappend ports ${prefix}_valid
  return $ports
}

# boxes of the supply straps on one layer, in database units
proc strap_boxes {layer_name} {
  set boxes {}
  foreach net_name {VDD VSS} {
    set net [[ord::get_db_block] findNet $net_name]
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if {![$wire isVia] && [[$wire getTechLayer] getName] eq $layer_name} {
          lappend boxes [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
        }
      }
    }
  }
  return $boxes
}

# track positions of a layer across its direction, clear of its supply straps
proc free_tracks {layer_name axis from to clearance} {
  set block [ord::get_db_block]
  set layer [[[ord::get_db] getTech] findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  if {$axis eq "x"} {
    set tracks [$grid getGridX]
    set low 0
    set high 2
  } else {
    set tracks [$grid getGridY]
    set low 1
    set high 3
  }
  set straps [strap_boxes $layer_name]
  set margin [um $clearance]
  set free {}
  foreach track $tracks {
    if {$track < [um $from] || $track > [um $to]} {
      continue
    }
    set clear 1
    foreach box $straps {
      if {$track > [lindex $box $low] - $margin && $track < [lindex $box $high] + $margin} {
        set clear 0
        break
      }
    }
    if {$clear} {
      lappend free $track
    }
  }
  return $free
}

# one bus along a side edge, every few tracks from its south end
proc place_bus {ports edge layer_name south pitch_tracks} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set x [expr {$edge eq "west" ? 0 : [microns [$die xMax]]}]
  set tracks [free_tracks $layer_name y $south [microns [$die yMax]] 0.0]
  set needed [expr {([llength $ports] - 1) * $pitch_tracks + 1}]
  if {[llength $tracks] < $needed} {
    error "[lindex $ports 0]: [llength $ports] pins do not fit above $south um on $edge"
  }
  set index 0
  foreach port $ports {
    set y [microns [lindex $tracks [expr {$index * $pitch_tracks}]]]
    place_pin -pin_name $port -layer $layer_name -location [list $x $y] -force_to_die_boundary
    incr index
  }
  return [list [microns [lindex $tracks 0]] $y]
}

# a single pin on the north edge, on the first clear track from x
proc place_north_pin {port layer_name x} {
  set die [[ord::get_db_block] getDieArea]
  set height [microns [$die yMax]]
  set track [lindex [free_tracks $layer_name x $x [microns [$die xMax]] 0.1] 0]
  place_pin -pin_name $port -layer $layer_name -location [list [microns $track] $height] -force_to_die_boundary
  return [microns $track]
}

# scan pin pairs spread evenly over a stretch of the north edge, lowest index west
proc place_scan_pins {layer_name span chains} {
  lassign $span from to
  set step [expr {($to - $from) / double($chains)}]
  for {set chain 0} {$chain < $chains} {incr chain} {
    set x [expr {$from + ($chain + 0.25) * $step}]
    set x [place_north_pin "scan_in\[$chain\]" $layer_name $x]
    place_north_pin "scan_out\[$chain\]" $layer_name [expr {$x + 0.5}]
  }
}

# the north pins at released places ({name x ...}), with every other signal pin placed
# before
proc place_listed_north_pins {layer_name pins} {
  set height [microns [[[ord::get_db_block] getDieArea] yMax]]
  foreach {name x} $pins {
    place_pin -pin_name $name -layer $layer_name -location [list $x $height] -force_to_die_boundary
  }
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[llength [$bterm getBPins]] == 0 && [$bterm getSigType] eq "SIGNAL"} {
      error "[$bterm getName] has no place among the north pins"
    }
  }
}

# the remaining north pins, kept off the supply straps
proc place_north_groups {layer_name groups} {
  set block [ord::get_db_block]
  set excludes {}
  foreach box [strap_boxes $layer_name] {
    set from [expr {[microns [lindex $box 0]] - 0.1}]
    set to [expr {[microns [lindex $box 2]] + 0.1}]
    lappend excludes -exclude top:$from-$to
  }
  foreach {patterns span} $groups {
    set names {}
    foreach bterm [$block getBTerms] {
      foreach pattern $patterns {
        if {[string match $pattern [$bterm getName]]} {
          lappend names [$bterm getName]
          break
        }
      }
    }
    lassign $span from to
    set_io_pin_constraint -pin_names $names -region top:$from-$to
  }
  place_pins -hor_layers M4 -ver_layers $layer_name {*}$excludes
}
