set corners {SS FF}
source [file join [file dirname [info script]] platform.tcl]
source [file join $flow_dir timing.tcl]

read_db [file join $results place.odb]
read_constraints $::env(SDC)
set_dont_use $design(dont_use)
set_dont_use $design(setup_cells)
set block [ord::get_db_block]

# macro clock pins
# The tree builder would give the macros a tree of their own, earlier than the
# registers'. They leave the clock net here and join the register tree below.
set macro_pins {}
set macro_roots {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach pin $cts(macro_clock_pins) {
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      dict lappend macro_pins $inst $iterm
      dict set macro_roots $inst [$iterm getNet]
      $iterm disconnect
    }
  }
}

# clock tree
clock_tree_synthesis -root_buf $cts(root_buffer) -buf_list $cts(buffers) \
  -max_skew $cts(max_skew) -sink_clustering_size $cts(cluster_size) \
  -sink_clustering_max_diameter $cts(cluster_diameter)

# nets of a tree that drive its sinks, with their drivers
proc leaf_drivers {net} {
  set leaves {}
  set sinks 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set output [$inst getFirstOutput]
    if {[[$inst getMaster] getName] in $::cts(buffers) && $output ne "NULL" && [$output getNet] ne "NULL"} {
      lappend leaves {*}[leaf_drivers [$output getNet]]
    } else {
      incr sinks
    }
  }
  set driver [$net getFirstOutput]
  if {$sinks > 0 && $driver ne "NULL" && [[[$driver getInst] getMaster] getName] in $::cts(buffers)} {
    lappend leaves [$driver getInst]
  }
  return $leaves
}

# Each macro's clock pins get a buffer of their own beside the macro, a copy of the
# nearest leaf buffer of the tree they left and driven from the same net. The macro is
# then clocked at the registers' depth without loading a register leaf.
set leaves {}
foreach root [lsort -unique [dict values $macro_roots]] {
  dict set leaves $root [leaf_drivers $root]
}
set added 0
dict for {macro pins} $macro_pins {
  set root [dict get $macro_roots $macro]
  set pin_box [[lindex $pins 0] getBBox]
  set pin_x [$pin_box xMin]
  set pin_y [$pin_box yMin]
  set nearest ""
  set nearest_distance inf
  foreach leaf [dict get $leaves $root] {
    lassign [$leaf getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $nearest_distance} {
      set nearest $leaf
      set nearest_distance $distance
    }
  }
  if {$nearest eq ""} {
    error "no leaf of the tree on [$root getName] for [$macro getName]"
  }
  set input_net ""
  foreach iterm [$nearest getITerms] {
    if {[$iterm isInputSignal]} {
      set input_net [$iterm getNet]
    }
  }
  set buffer [odb::dbInst_create $block [$nearest getMaster] "clkbuf_macro_$added"]
  set net [odb::dbNet_create $block "clknet_macro_$added"]
  $net setSigType CLOCK
  foreach iterm [$buffer getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm connect $input_net
    } elseif {[$iterm isOutputSignal]} {
      $iterm connect $net
    }
  }
  foreach pin $pins {
    $pin connect $net
  }
  $buffer setLocation $pin_x $pin_y
  $buffer setPlacementStatus PLACED
  puts [format "cts: %s clocked by %s, a copy of %s %.1f um away" [$macro getName] \
    [$buffer getName] [$nearest getName] [expr {$nearest_distance / 1000.0}]]
  incr added
}
global_connect
detailed_placement

# port budgets count from the tree's mean arrival from here on
# The constraints take the mean arrival when they are read, so the wires are estimated
# first, and once more for the port loads that they set.
estimate_parasitics -placement
set ::clock_tree_built 1
read_constraints $::env(SDC)
estimate_parasitics -placement

source [file join $flow_dir cts_repair.tcl]
set line [format "cts: mean insertion %.1f ps at SS, target %.1f ps" [mean_clock_arrival clk SS] $cts(insertion_target)]
puts $line
set report [open [file join $results cts.rpt] a]
puts $report $line
close $report
report_clock_latency >> [file join $results cts.rpt]
report_clock_skew >> [file join $results cts.rpt]
write_db [file join $results cts.odb]
write_def [file join $results cts.def]
