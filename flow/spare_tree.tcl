# Sizing of the top's spare flop clock tree after the detailed route (flow/route_top.tcl).
# Needs the clock arrival procs of flow/macro_clocks.tcl.

# spare flop clock pins below a tree buffer, for every buffer of its tree
proc spare_tree_pins {inst pins_name order_name} {
  upvar 1 $pins_name pins_of $order_name order
  set pins {}
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set load [$iterm getInst]
    if {[string match spare_* [$load getName]]} {
      lappend pins [get_pins [$load getName]/[[$iterm getMTerm] getName]]
    } else {
      lappend pins {*}[uplevel 1 [list spare_tree_pins $load $pins_name $order_name]]
    }
  }
  dict set pins_of [$inst getName] $pins
  lappend order $inst
  return $pins
}

# squared distance of the pins' arrivals outside the windows of each corner, and
# infinite where a pin's clock slew passes the limit
proc spare_window_excess {pins windows slew_limit} {
  set sum 0.0
  foreach pin $pins {
    if {[get_property $pin slew_max_rise] > $slew_limit} {
      return Inf
    }
    dict for {corner window} $windows {
      lassign $window earliest latest
      set arrival [clock_pin_arrival $pin clk $corner]
      set gap [expr {$arrival < $earliest ? $earliest - $arrival : ($arrival > $latest ? $arrival - $latest : 0)}]
      set sum [expr {$sum + $gap * $gap}]
    }
  }
  return $sum
}

# The spare tree's buffers below its root take the sizes that bring every spare flop
# within the registers' arrivals at SS and at FF, margin ps inside them, on the current
# parasitics. Each buffer is judged on the spares below its driver, so that the load it
# puts on its siblings counts. Returns the buffers whose size changed, with their sizes.
proc size_spare_tree {root_name margin master_names} {
  set block [ord::get_db_block]
  set windows {}
  foreach corner {SS FF} {
    lassign [register_clock_arrivals clk $corner] earliest mean latest
    dict set windows $corner [list [expr {$earliest + $margin}] [expr {$latest - $margin}]]
  }
  set slew_limit 0.0
  foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
    if {[is_plain_register [get_cells -of_objects $pin]]} {
      set slew_limit [expr {max($slew_limit, [get_property $pin slew_max_rise])}]
    }
  }
  set root [$block findInst $root_name]
  set pins_of [dict create]
  set order {}
  set all [spare_tree_pins $root pins_of order]
  set before [dict create]
  foreach inst $order {
    dict set before [$inst getName] [$inst getMaster]
  }
  set masters [lmap name $master_names {[ord::get_db] findMaster $name}]
  puts [format "spare tree: %d spare flops, excess %.1f ps2 against SS %s and FF %s" [llength $all] \
    [spare_window_excess $all $windows Inf] [dict get $windows SS] [dict get $windows FF]]
  foreach pass {1 2 3} {
    foreach inst $order {
      if {$inst eq $root} {
        continue
      }
      set driver [[[[$inst findITerm A] getNet] getFirstOutput] getInst]
      set pins [dict get $pins_of [$driver getName]]
      set best [$inst getMaster]
      set best_excess [spare_window_excess $pins $windows $slew_limit]
      if {$best_excess == 0} {
        continue
      }
      foreach master $masters {
        $inst swapMaster $master
        set trial [spare_window_excess $pins $windows $slew_limit]
        if {$trial < $best_excess * 0.99} {
          set best $master
          set best_excess $trial
        }
      }
      $inst swapMaster $best
    }
  }
  set excess [spare_window_excess $all $windows Inf]
  puts [format "spare tree: excess %.1f ps2 after sizing, clock slew at most %.1f ps" $excess $slew_limit]
  set changed {}
  foreach inst $order {
    set old [dict get $before [$inst getName]]
    if {[$inst getMaster] ne $old} {
      dict set changed $inst [$inst getMaster]
      $inst swapMaster $old
    }
  }
  return [list $changed $excess]
}
