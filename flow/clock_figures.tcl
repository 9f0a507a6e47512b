set corners {SS FF}
source [file join [file dirname [info script]] platform.tcl]
source [file join $flow_dir timing.tcl]
source [file join $flow_dir macro_clocks.tcl]

set output $::env(CLOCK_FIGURES)
file mkdir $output
set label $::env(CLOCK_LABEL)
set require_gates [expr {$::env(CLOCK_GATES) eq "required"}]
if {$::env(CLOCK_GATES) ni {required report}} {
  error "CLOCK_GATES must be required or report, not $::env(CLOCK_GATES)"
}

# design
# A small case comes as a netlist without placement or parasitics, a level as its routed
# database with the final parasitics.
if {[info exists ::env(CLOCK_NETLIST)] && $::env(CLOCK_NETLIST) ne ""} {
  read_verilog $::env(CLOCK_NETLIST)
  link_design $design(top)
  puts "clock figures $label: netlist $::env(CLOCK_NETLIST) without parasitics"
} else {
  read_db $::env(CLOCK_DB)
  foreach lib [expr {[info exists ::env(BLOCK_LIBS)] ? $::env(BLOCK_LIBS) : {}}] {
    if {[regexp {_([A-Z]+)\.lib$} $lib -> corner] && $corner in $corners} {
      read_liberty -corner $corner $lib
    }
  }
}
set ::clock_tree_built 1
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]
if {![info exists ::env(CLOCK_NETLIST)] || $::env(CLOCK_NETLIST) eq ""} {
  read_spef $::env(SPEF)
}
set block [ord::get_db_block]

proc master_of {inst} {
  return [[$inst getMaster] getName]
}

proc is_clock_buffer {inst} {
  regexp {^(BUF|INV|CKINV|HB)} [master_of $inst]
}

proc is_clock_gate {inst} {
  string match ICG* [master_of $inst]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return ""
}

proc input_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return ""
}

proc plain {name} {
  string map {\\ {}} $name
}

proc sta_pin {iterm} {
  return [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

# clock network from the port
# Buffers, inverters and gates pass the clock on. Every other input on the way is a
# leaf: a register, a macro or a partition.
set clock_port [$block findBTerm clk]
if {$clock_port eq "NULL" || [$clock_port getNet] eq "NULL"} {
  error "$design(top) has no clock port clk on a net"
}
set buffers 0
set buffer_insts {}
set gates 0
set registers {}
set macro_pins {}
set partition_pins {}
set depths {}
set partitions {}
foreach key {lane angle} {
  if {[info exists design($key)]} {
    lappend partitions $design($key)
  }
}
set frontier [list [list [$clock_port getNet] 0]]
while {[llength $frontier] > 0} {
  set frontier [lassign $frontier item]
  lassign $item net depth
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master getName] in $partitions} {
      lappend partition_pins $iterm
    } elseif {[$master isBlock]} {
      lappend macro_pins $iterm
    } elseif {[is_clock_gate $inst] && [[$iterm getMTerm] getName] eq "CLK"} {
      incr gates
      lappend frontier [list [output_net $inst] [expr {$depth + 1}]]
    } elseif {[is_clock_buffer $inst]} {
      incr buffers
      lappend buffer_insts $inst
      lappend frontier [list [output_net $inst] [expr {$depth + 1}]]
    } else {
      lappend registers $iterm
      dict incr depths $depth
    }
  }
}
if {[llength $registers] == 0} {
  error "no register on the clock tree of $design(top)"
}

# register arrival at SS, midway between early and late as the tree stages take it
lassign [register_clock_arrivals clk SS] lowest mean highest
set skew [expr {$highest - $lowest}]
set levels [lsort -integer [dict keys $depths]]
set summary [format "clock figures %s: %d registers at %.1f to %.1f ps (mean %.1f), skew %.1f ps, %d to %d cells deep" \
  $label [llength $registers] $lowest $highest $mean $skew [lindex $levels 0] [lindex $levels end]]
puts $summary
set lines [list $summary]
set windows [dict create SS [list $lowest $highest]]

# register arrival at FF
lassign [register_clock_arrivals clk FF] fast_lowest fast_mean fast_highest
set line [format "clock figures %s: registers at FF from %.1f to %.1f ps (mean %.1f), skew %.1f ps" \
  $label $fast_lowest $fast_highest $fast_mean [expr {$fast_highest - $fast_lowest}]]
puts $line
lappend lines $line
dict set windows FF [list $fast_lowest $fast_highest]

# register skew at both corners
set skew_limit $::env(CLOCK_SKEW_LIMIT)
set window_faults {}
dict for {corner window} $windows {
  lassign $window earliest latest
  if {$latest - $earliest > $skew_limit} {
    lappend window_faults [format "register skew at %s %.1f ps exceeds %.1f ps" $corner \
      [expr {$latest - $earliest}] $skew_limit]
  }
}

# spare flops, which the register figures leave out
# Each must lie within the registers' arrivals at both corners, or the sign-off skew,
# which counts them, grows beyond the registers'.
set spare_pins {}
foreach iterm $registers {
  set inst [$iterm getInst]
  if {[string match spare_* [$inst getName]]} {
    lappend spare_pins [plain [$inst getName]] [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
  }
}
dict for {corner window} $windows {
  if {[dict size $spare_pins] == 0} {
    break
  }
  lassign $window earliest latest
  set spare_arrivals {}
  set outside {}
  dict for {name pin} $spare_pins {
    set arrival [clock_pin_arrival $pin clk $corner]
    if {$arrival eq ""} {
      error "spare flop $name has no clock arrival at $corner"
    }
    lappend spare_arrivals $arrival
    if {$arrival < $earliest || $arrival > $latest} {
      lappend outside [format "%s %.1f ps" $name $arrival]
    }
  }
  set at [expr {$corner eq "SS" ? "at" : "at $corner from"}]
  set line [format "clock figures %s: %d spare flops %s %.1f to %.1f ps" $label [llength $spare_arrivals] $at \
    [tcl::mathfunc::min {*}$spare_arrivals] [tcl::mathfunc::max {*}$spare_arrivals]]
  puts $line
  lappend lines $line
  if {[llength $outside] > 0} {
    lappend window_faults [format "%d spare flops lie outside the registers' %.1f to %.1f ps at %s: %s" \
      [llength $outside] $earliest $latest $corner [join $outside {, }]]
  }
}
foreach fault $window_faults {
  puts "clock figures $label failed: $fault"
}

# copied tree buffers
# The tree stages name every buffer that they add for a macro clkbuf_macro_<N>. One that
# no clock gate drives is a copy of a tree buffer, on that buffer's input net.
set copies {}
foreach inst $buffer_insts {
  if {[string match clkbuf_macro_* [$inst getName]]} {
    set source [[input_net $inst] getFirstOutput]
    if {$source eq "NULL" || ![is_clock_gate [$source getInst]]} {
      lappend copies [plain [$inst getName]]
    }
  }
}
if {[llength $copies] == 0} {
  set line "clock figures $label: no copied tree buffer"
} else {
  set line [format "clock figures %s: %d copied tree %s (%s)" $label [llength $copies] \
    [expr {[llength $copies] == 1 ? "buffer" : "buffers"}] [join $copies {, }]]
}
puts $line
lappend lines $line

# macro clock pins
# Each pin is traced back through buffers to the first other cell, which must be the
# gate of its own wrapper.
set pin_names $cts(macro_clock_pins)
set gate_paths {clk u_clock_gate.u_icg wclk u_write_clock_gate.u_icg rclk u_read_clock_gate.u_icg}
set enable_names {clk ce_in wclk wen_in rclk ren_in}
set table [open [file join $output macro_pins.tsv] w]
puts $table [join {level macro pin arrival_ps slew_ps within_skew buffers_after_gate driver own_gate enable enable_setup_slack_ps} \t]
set outside {}
set level_pins [macro_clock_pins $block $pin_names]
set no_macros [expr {[llength $level_pins] == 0 && [llength $design(macros)] == 0}]
if {$no_macros} {
  set line "clock figures $label: no macro clock pins, $design(top) has no macros"
  puts $line
  lappend lines $line
}
foreach iterm [lsort -command {apply {{a b} {string compare [macro_pin_name $a] [macro_pin_name $b]}}} $level_pins] {
  set inst [$iterm getInst]
  set pin [[$iterm getMTerm] getName]
  set name [plain [$inst getName]]
  set arrival [macro_pin_arrival $iterm clk SS]
  set slew [get_property [sta_pin $iterm] slew_max_rise]
  set within [expr {$arrival >= $lowest && $arrival <= $highest}]

  set drivers [macro_clock_drivers $iterm]
  set driver [lindex $drivers end]
  set expected [plain [macro_clock_gate_name $iterm $gate_paths]]
  set own 0
  set gate_word "no gate"
  set between [llength $drivers]
  if {$driver eq ""} {
    set driver_name "port clk"
  } elseif {[is_clock_buffer $driver]} {
    set source [[input_net $driver] getFirstOutput]
    set driver_name [expr {$source eq "NULL" ? "port clk" : "more buffers"}]
  } else {
    set driver_name [plain [$driver getName]]
    incr between -1
    if {[is_clock_gate $driver]} {
      set own [expr {$driver_name eq $expected}]
      set gate_word [expr {$own ? "own gate" : "another gate"}]
    }
  }
  set enable_inst [expr {$own ? [$driver getName] : [$inst getName]}]
  set enable [expr {$own ? "ENA" : [dict get $enable_names $pin]}]
  set enable_slack [get_property [get_pins $enable_inst/$enable] slack_max]

  puts $table [join [list $label $name $pin [format %.1f $arrival] [format %.1f $slew] \
    [expr {$within ? "yes" : "no"}] $between $driver_name [expr {$own ? "yes" : "no"}] \
    [plain $enable_inst]/$enable [format %.1f $enable_slack]] \t]
  set line [format "clock figures %s: %s/%s at %.1f ps, slew %.1f ps, %s the register skew, %s (from %s through %d %s), setup slack %.1f ps at %s" \
    $label $name $pin $arrival $slew [expr {$within ? "within" : "outside"}] $gate_word $driver_name $between \
    [expr {$between == 1 ? "buffer" : "buffers"}] $enable_slack [plain $enable_inst]/$enable]
  puts $line
  lappend lines $line
  if {!$within} {
    lappend outside [format "%s/%s at %.1f ps lies outside the register skew %.1f to %.1f ps" \
      $name $pin $arrival $lowest $highest]
  }
}
close $table

# partition clock pins, whose registers follow the partitions' own insertion
foreach iterm $partition_pins {
  set line [format "clock figures %s: partition %s/clk at %.1f ps, slew %.1f ps" $label \
    [plain [[$iterm getInst] getName]] [clock_pin_arrival [sta_pin $iterm] clk SS] [get_property [sta_pin $iterm] slew_max_rise]]
  puts $line
  lappend lines $line
}

# hold buffers
# The repair names every buffer that it adds for hold hold<N>. A chain is a run of them
# each driving the next, and a path counts every one between two registers.
set hold_buffers {}
foreach inst [$block getInsts] {
  if {[string match hold* [$inst getName]] && [is_clock_buffer $inst]} {
    dict set hold_buffers [$inst getName] $inst
  }
}

proc hold_series {inst} {
  global hold_buffers series_memo
  set name [$inst getName]
  if {[info exists series_memo($name)]} {
    return $series_memo($name)
  }
  set longest 1
  set net [output_net $inst]
  if {$net ne ""} {
    foreach iterm [$net getITerms] {
      set sink [$iterm getInst]
      if {[$iterm isInputSignal] && [dict exists $hold_buffers [$sink getName]]} {
        set longest [expr {max($longest, 1 + [hold_series $sink])}]
      }
    }
  }
  set series_memo($name) $longest
  return $longest
}

# hold buffers from an instance's output to the next register, the instance included
proc hold_on_path {inst} {
  global hold_buffers path_memo
  set name [$inst getName]
  if {[info exists path_memo($name)]} {
    return $path_memo($name)
  }
  set path_memo($name) 0
  set own [dict exists $hold_buffers $name]
  set longest 0
  set net [output_net $inst]
  if {$net ne "" && ![$net isSpecial]} {
    foreach iterm [$net getITerms] {
      set sink [$iterm getInst]
      set master [$sink getMaster]
      if {![$iterm isInputSignal] || [$master isBlock] || [$master findMTerm CLK] ne "NULL"} {
        continue
      }
      set longest [expr {max($longest, [hold_on_path $sink])}]
    }
  }
  set path_memo($name) [expr {$own + $longest}]
  return $path_memo($name)
}

# what each hold buffer pads: the loads at the end of its run, a macro by name, else a
# register, a port or other logic
proc hold_loads {inst} {
  global hold_buffers
  set loads {}
  set net [output_net $inst]
  if {$net eq ""} {
    return $loads
  }
  if {[llength [$net getBTerms]] > 0} {
    lappend loads port
  }
  foreach iterm [$net getITerms] {
    set sink [$iterm getInst]
    set master [$sink getMaster]
    if {![$iterm isInputSignal]} {
      continue
    } elseif {[dict exists $hold_buffers [$sink getName]]} {
      lappend loads {*}[hold_loads $sink]
    } elseif {[$master isBlock]} {
      lappend loads [plain [$sink getName]]
    } elseif {[$master findMTerm CLK] ne "NULL"} {
      lappend loads [expr {[[$iterm getMTerm] getName] eq "SE" ? "scan enable" : "register"}]
    } else {
      lappend loads logic
    }
  }
  return [lsort -unique $loads]
}

set padded {}
dict for {name inst} $hold_buffers {
  foreach load [hold_loads $inst] {
    dict incr padded $load
  }
}
set line "clock figures $label: hold buffers by load: [join [lmap {load count} [lsort -stride 2 -index 1 -integer -decreasing $padded] {string cat $load " " $count}] {, }]"
puts $line
lappend lines $line

set series 0
set series_start ""
set on_path 0
set path_start ""
dict for {name inst} $hold_buffers {
  if {[hold_series $inst] > $series} {
    set series [hold_series $inst]
    set series_start $name
  }
  if {[hold_on_path $inst] > $on_path} {
    set on_path [hold_on_path $inst]
    set path_start $name
  }
}

# the longest run, and the end of the path with the most
set chain {}
set inst [expr {$series_start eq "" ? "" : [dict get $hold_buffers $series_start]}]
while {$inst ne ""} {
  lappend chain [plain [$inst getName]]
  set next ""
  foreach iterm [[output_net $inst] getITerms] {
    set sink [$iterm getInst]
    if {[$iterm isInputSignal] && [dict exists $hold_buffers [$sink getName]]
        && [hold_series $sink] == [hold_series $inst] - 1} {
      set next $sink
    }
  }
  set inst $next
}
set path_end none
set inst [expr {$path_start eq "" ? "" : [dict get $hold_buffers $path_start]}]
while {$inst ne ""} {
  set next ""
  foreach iterm [[output_net $inst] getITerms] {
    set sink [$iterm getInst]
    set master [$sink getMaster]
    if {![$iterm isInputSignal]} {
      continue
    }
    if {[$master isBlock] || [$master findMTerm CLK] ne "NULL"} {
      if {[hold_on_path $inst] == [dict exists $hold_buffers [$inst getName]]} {
        set path_end [plain [$sink getName]]/[[$iterm getMTerm] getName]
      }
    } elseif {[hold_on_path $sink] == [hold_on_path $inst] - [dict exists $hold_buffers [$inst getName]]} {
      set next $sink
    }
  }
  set inst $next
}
set line [format "clock figures %s: %d clock buffers, %d clock gates, %d macro and %d partition clock pins, %d hold buffers, at most %d in series (%s) and %d on one path (from %s to %s)" \
  $label $buffers $gates [llength $macro_pins] [llength $partition_pins] [dict size $hold_buffers] \
  $series [expr {[llength $chain] ? [join $chain " "] : "none"}] $on_path \
  [expr {$path_start eq "" ? "none" : $path_start}] $path_end]
puts $line
lappend lines $line

set report [open [file join $output figures.txt] w]
puts $report [join $lines \n]
close $report

# The tree stages' check stops on a pin that is not behind its own gate or lies outside
# the registers' arrivals. Without gates only the arrivals are held, and copies of tree
# buffers are only reported. A level without macros is held to its copies alone.
if {$require_gates && [llength $copies] > 0} {
  puts "clock figures $label failed: copied tree buffers [join $copies {, }]"
}
if {$require_gates && !$no_macros} {
  check_macro_clocks $block $pin_names $gate_paths clk SS [file join $output figures.txt]
} elseif {[llength $outside] > 0} {
  foreach failure $outside {
    puts "clock figures $label failed: $failure"
  }
  error "[llength $outside] macro clock pins of $label lie outside the register skew"
}
if {$require_gates && [llength $copies] > 0} {
  error "[llength $copies] copied tree buffers in $label"
}
if {[llength $window_faults] > 0} {
  error "[llength $window_faults] register skew or spare flop faults in $label"
}
if {$no_macros} {
  puts "clock figures $label: passes, no macro clock pins to check"
} else {
  puts "clock figures $label: every macro clock pin passes[expr {$require_gates ? {} : {, gates reported and not required}}]"
}
