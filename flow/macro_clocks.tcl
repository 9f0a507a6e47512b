proc macro_clock_pins {block pin_names} {
  set pins {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach name $pin_names {
      set iterm [$inst findITerm $name]
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
        lappend pins $iterm
      }
    }
  }
  return $pins
}

proc macro_pin_name {iterm} {
  string map {\\ {}} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc is_buffer_master {master} {
  set cell [lindex [get_lib_cells -quiet */[$master getName]] 0]
  expr {$cell ne "" && [get_property $cell is_buffer]}
}

proc buffer_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# cells from a macro clock pin back to the first one that is not a buffer
proc macro_clock_drivers {iterm} {
  set drivers {}
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set output [$net getFirstOutput]
    if {$output eq "NULL"} {
      break
    }
    set inst [$output getInst]
    lappend drivers $inst
    if {![is_buffer_master [$inst getMaster]] || [llength $drivers] > 16} {
      break
    }
    set net [[buffer_input $inst] getNet]
  }
  return $drivers
}

# The gate that must drive a macro clock pin: the named gate of the macro's own wrapper,
# the wrapper being the macro's parent in the flat instance names.
proc macro_clock_gate_name {iterm gate_paths} {
  set macro [[$iterm getInst] getName]
  set wrapper [string range $macro 0 [expr {[string last . $macro] - 1}]]
  set pin [[$iterm getMTerm] getName]
  if {![dict exists $gate_paths $pin]} {
    error "macro clocks: no gate is named for pin $pin"
  }
  return "$wrapper.[dict get $gate_paths $pin]"
}

# own buffers
# Each gated macro pin gets a buffer of its own at the pin, driven by the gate's output.
# The gate's clock input stays on the clock net, so that the tree builder hangs the gate
# early by the branch behind it. Both nets of the branch are kept from the builder, which
# would otherwise put a root buffer of its own on the net of one sink.
proc buffer_macro_clocks {block pin_names gate_paths master_name} {
  set master [[ord::get_db] findMaster $master_name]
  set buffers {}
  foreach iterm [macro_clock_pins $block $pin_names] {
    set gate_net [$iterm getNet]
    set driver [$gate_net getFirstOutput]
    set expected [macro_clock_gate_name $iterm $gate_paths]
    if {$driver eq "NULL" || [[$driver getInst] getName] ne $expected} {
      error "macro clocks: [macro_pin_name $iterm] is not driven by [string map {\\ {}} $expected]"
    }
    set index [llength $buffers]
    set buffer [odb::dbInst_create $block $master "clkbuf_macro_$index"]
    set net [odb::dbNet_create $block "clknet_macro_$index"]
    $net setSigType CLOCK
    $gate_net setSigType CLOCK
    [buffer_input $buffer] connect $gate_net
    [$buffer getFirstOutput] connect $net
    $iterm connect $net
    $gate_net setDoNotTouch 1
    $net setDoNotTouch 1
    set box [$iterm getBBox]
    $buffer setLocation [$box xMin] [$box yMin]
    $buffer setPlacementStatus PLACED
    puts "macro clocks: [macro_pin_name $iterm] buffered by [$buffer getName] behind [string map {\\ {}} $expected]"
    lappend buffers $buffer
  }
  return $buffers
}

# The clock arrival at a pin, midway between early and late, of the rising edge.
proc clock_pin_arrival {pin clock corner} {
  sta::with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
  if {[regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    return [expr {($early + $late) / 2.0}]
  }
  return ""
}

# a register that the clock windows count: no macro, clock gate or spare flop
# Spare flops serve no function and must not widen the window.
proc is_plain_register {cell} {
  expr {![get_property $cell is_memory] && ![get_property $cell is_macro] && ![get_property $cell is_clock_gate]
    && ![string match spare_* [get_full_name $cell]]}
}

# register clock pins, without macros, clock gates and spares
proc register_clock_arrivals {clock corner} {
  set arrivals {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    if {![is_plain_register [get_cells -of_objects $pin]]} {
      continue
    }
    set arrival [clock_pin_arrival $pin $clock $corner]
    if {$arrival ne ""} {
      lappend arrivals $arrival
    }
  }
  if {[llength $arrivals] == 0} {
    error "macro clocks: no register of $clock has a clock arrival at $corner"
  }
  list [tcl::mathfunc::min {*}$arrivals] [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}] \
    [tcl::mathfunc::max {*}$arrivals]
}

proc macro_pin_arrival {iterm clock corner} {
  clock_pin_arrival [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] $clock $corner
}

# The tree builder lands a macro pin a few ps from the registers' mean. Each own buffer
# takes the size of the list that brings its pin nearest that mean.
proc land_macro_clocks {buffers master_names clock corner} {
  lassign [register_clock_arrivals $clock $corner] earliest mean latest
  foreach buffer $buffers {
    set pin [lindex [macro_clock_pins_of $buffer] 0]
    set best [$buffer getMaster]
    set best_gap [expr {abs([macro_pin_arrival $pin $clock $corner] - $mean)}]
    foreach name $master_names {
      $buffer swapMaster [[ord::get_db] findMaster $name]
      set gap [expr {abs([macro_pin_arrival $pin $clock $corner] - $mean)}]
      if {$gap < $best_gap - 0.05} {
        set best [$buffer getMaster]
        set best_gap $gap
      }
    }
    $buffer swapMaster $best
    puts [format "macro clocks: %s takes %s, %.1f ps from the registers' mean" [macro_pin_name $pin] \
      [$best getName] $best_gap]
  }
}

# largest distance of the arrivals that a script gives from its target
proc arrival_gap {arrival target} {
  set values [uplevel #0 $arrival]
  set goal [uplevel #0 $target]
  tcl::mathfunc::max {*}[lmap value $values {expr {abs($value - $goal)}}]
}

# sizes of delay buffers from the list that land an arrival nearest its target, one
# buffer at a time, twice over
# An arrival script may give several arrivals behind the same buffers, such as the
# record FIFO's two clock pins, and the one farthest from the target then counts.
proc land_buffers {buffers master_names arrival target} {
  set best_gap [arrival_gap $arrival $target]
  foreach pass {1 2} {
    foreach buffer $buffers {
      set best [$buffer getMaster]
      foreach name $master_names {
        $buffer swapMaster [[ord::get_db] findMaster $name]
        estimate_parasitics -placement
        set gap [arrival_gap $arrival $target]
        if {$gap < $best_gap - 0.05} {
          set best [$buffer getMaster]
          set best_gap $gap
        }
      }
      $buffer swapMaster $best
    }
  }
  detailed_placement
  estimate_parasitics -placement
  set sizes {}
  foreach buffer $buffers {
    lappend sizes [[$buffer getMaster] getName]
  }
  set verb [expr {[llength $buffers] == 1 ? "takes" : "take"}]
  puts [format "cts: %s %s %s, %.1f ps from the target" [lmap buffer $buffers {$buffer getName}] $verb $sizes $best_gap]
}

# Once legal, each own buffer and its gate are fixed in place, since a move of a few um
# by later repair shifts the pin by about as much as the register skew leaves.
proc fix_macro_clock_cells {buffers} {
  foreach buffer $buffers {
    $buffer setPlacementStatus FIRM
    [[[[buffer_input $buffer] getNet] getFirstOutput] getInst] setPlacementStatus FIRM
  }
}

proc macro_clock_pins_of {buffer} {
  set pins {}
  foreach iterm [[[$buffer getFirstOutput] getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      lappend pins $iterm
    }
  }
  return $pins
}

# The check stops the stage when a macro clock pin is not driven, through buffers alone,
# by its own wrapper's gate, when two pins share a gate, or when a pin's arrival lies
# outside the registers' arrivals. Every pin is reported before it stops.
proc check_macro_clocks {block pin_names gate_paths clock corner {report ""}} {
  lassign [register_clock_arrivals $clock $corner] earliest mean latest
  set lines [list [format "macro clocks: registers of %s at %s from %.1f to %.1f ps, mean %.1f ps" \
    $clock $corner $earliest $latest $mean]]
  set faults {}
  set gates {}
  set pins [macro_clock_pins $block $pin_names]
  if {[llength $pins] == 0} {
    lappend faults "no macro clock pin found"
  }
  foreach iterm $pins {
    set name [macro_pin_name $iterm]
    set expected [macro_clock_gate_name $iterm $gate_paths]
    set drivers [macro_clock_drivers $iterm]
    set gate [lindex $drivers end]
    set buffers [lmap inst [lrange $drivers 0 end-1] {$inst getName}]
    if {$gate eq "" || [$gate getName] ne $expected} {
      set path [lmap inst $drivers {string map {\\ {}} [$inst getName]}]
      if {$gate eq "" || [is_buffer_master [$gate getMaster]]} {
        set found "a port"
        lappend path $found
      } else {
        set found [string map {\\ {}} [$gate getName]]
      }
      lappend faults "$name is driven from $found, not through its gate [string map {\\ {}} $expected]"
      set path "through [join $path {, }]"
    } else {
      if {[dict exists $gates $expected]} {
        lappend faults "$name shares its gate with [dict get $gates $expected]"
      }
      dict set gates $expected $name
      if {[llength $buffers] == 0} {
        lappend faults "$name hangs on its gate without a buffer"
      }
      set gate_clock [clock_pin_arrival [get_pins "[$gate getName]/CLK"] $clock $corner]
      set path [format "through %s and its gate, whose clock input is at %s ps" [join $buffers {, }] \
        [expr {$gate_clock eq "" ? "no arrival" : [format %.1f $gate_clock]}]]
    }
    set arrival [macro_pin_arrival $iterm $clock $corner]
    if {$arrival eq ""} {
      lappend faults "$name has no arrival of $clock"
      lappend lines "macro clocks: $name $path, no arrival"
      continue
    }
    lappend lines [format "macro clocks: %s %.1f ps (%+.1f from the mean) %s" $name $arrival \
      [expr {$arrival - $mean}] $path]
    if {$arrival < $earliest || $arrival > $latest} {
      lappend faults [format "%s arrives at %.1f ps, outside the registers' %.1f to %.1f ps" $name $arrival \
        $earliest $latest]
    }
  }
  foreach line $lines {
    puts $line
  }
  if {$report ne ""} {
    set file [open $report a]
    puts $file [join $lines "\n"]
    close $file
  }
  if {[llength $faults] > 0} {
    foreach fault $faults {
      puts "macro clocks: fault: $fault"
    }
    error "macro clocks: [llength $faults] fault(s): [join $faults {; }]"
  }
}

# worst setup and hold slack at the macro gates' enables, as the label names them
proc report_macro_gate_slacks {enable_pins label report} {
  set gate_pins [get_pins $enable_pins]
  foreach corner {SS FF} {
    foreach side {max min} {
      set path [find_timing_paths -path_delay $side -to $gate_pins -corner $corner]
      set line [format "cts: worst %s slack at the %s %.1f ps at %s" \
        [expr {$side eq "max" ? "setup" : "hold"}] $label [get_property $path slack] $corner]
      puts $line
      set file [open $report a]
      puts $file $line
      close $file
    }
  }
  report_checks -path_delay max -to $gate_pins -format full_clock_expanded >> $report
}
