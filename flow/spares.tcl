source [file join $flow_dir spare_grid.tcl]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# pitch within the reach
set reach_path [file join $flow_dir $spares(reach_file)]
set reach_channel [open $reach_path]
set reach_lines [split [string trim [read $reach_channel]] "\n"]
close $reach_channel
if {![regexp {^reach ([0-9.]+) um$} [lindex $reach_lines end] -> reach]} {
  error "no reach on the last line of $reach_path"
}
if {$spares(pitch) > $reach} {
  error "the spare grid's pitch of $spares(pitch) um leaves cells further than the reach of $reach um"
}

# clock net, from the clock's source port
set clock_nets {}
foreach clock [get_clocks *] {
  foreach source [get_property $clock sources] {
    set bterm [$block findBTerm [get_full_name $source]]
    if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
      lappend clock_nets [$bterm getNet]
    }
  }
}
set clock_nets [lsort -unique $clock_nets]
if {[llength $clock_nets] != 1} {
  error "expected one clock net at a clock port, found [llength $clock_nets]"
}
set clock_net [lindex $clock_nets 0]

# scan flops, for the scan enable net nearest each group
set scan_flops {}
set standard_area 0
set standard_cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set standard_area [expr {$standard_area + [$master getWidth] * [$master getHeight]}]
  lassign [$inst getLocation] x y
  if {[$master getType] eq "CORE"} {
    lappend standard_cells [list $x $y]
  }
  set scan_enable [$inst findITerm SE]
  if {$scan_enable ne "NULL" && [$inst findITerm SI] ne "NULL" && [$scan_enable getNet] ne "NULL"} {
    lappend scan_flops [list $x $y [$scan_enable getNet]]
  }
}
if {[llength $scan_flops] == 0} {
  error "no scan flop with its scan enable connected"
}

proc nearest_scan_enable {x y} {
  set nearest ""
  set nearest_distance inf
  foreach flop $::scan_flops {
    lassign $flop flop_x flop_y net
    set distance [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
    if {$distance < $nearest_distance} {
      set nearest $net
      set nearest_distance $distance
    }
  }
  return $nearest
}

# groups
set db [ord::get_db]
set spare_cells [spare_layout $block]
if {[llength $spare_cells] == 0} {
  error "no spare group fits the grid"
}
set fixed_names {}
set spare_area 0
set group_cells [dict create]
foreach cell $spare_cells {
  lassign $cell group kind name master_name x y orient fixed
  set master [$db findMaster $master_name]
  set inst [odb::dbInst_create $block $master $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus [expr {$fixed ? "FIRM" : "PLACED"}]
  if {$fixed} {
    lappend fixed_names $name
  }
  set spare_area [expr {$spare_area + [$master getWidth] * [$master getHeight]}]
  dict lappend group_cells $group $inst
}

# Every input is tied low by the group's own tie cell, the flop's clock and scan
# enable excepted. Its scan input is left for the chains.
set centres {}
dict for {group insts} $group_cells {
  set low ""
  foreach inst $insts {
    if {[[$inst getMaster] getType] eq "CORE_TIELOW"} {
      set low [odb::dbNet_create $block "[$inst getName]_out"]
      [$inst getFirstOutput] connect $low
    }
  }
  if {$low eq ""} {
    error "spare group $group has no low tie cell"
  }
  lassign [[lindex $insts 0] getLocation] x y
  lappend centres [list $x $y]
  foreach inst $insts {
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      switch -- [[$iterm getMTerm] getName] {
        CLK { $iterm connect $clock_net }
        SE { $iterm connect [nearest_scan_enable $x $y] }
        SI {}
        default { $iterm connect $low }
      }
    }
  }
}
global_connect

# Repairs must not resize, buffer or remove the gates and tie cells. A dont_touch flop
# would stop the tree builder, so the flops stay free.
set_dont_touch [get_cells $fixed_names]

# figures
set groups [dict size $group_cells]
set cells [llength $spare_cells]
set area [expr {$spare_area / double($dbu * $dbu)}]
set share [expr {100.0 * $spare_area / $standard_area}]
set farthest 0
foreach cell $standard_cells {
  lassign $cell x y
  set nearest inf
  foreach centre $centres {
    lassign $centre group_x group_y
    set nearest [expr {min($nearest, abs($group_x - $x) + abs($group_y - $y))}]
  }
  set farthest [expr {max($farthest, $nearest)}]
}
puts [format "spares: %d groups of %d cells, %.1f um2" $groups [expr {$cells / max($groups, 1)}] $area]
puts [format "spares: %d cells, %.2f%% of %.1f um2 of standard cells at global placement" \
  $cells $share [expr {$standard_area / double($dbu * $dbu)}]]
puts [format "spares: largest distance from a cell to a group %.1f um at global placement, reach %.1f um" \
  [expr {$farthest / double($dbu)}] $reach]
