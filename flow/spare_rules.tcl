source [file join [file dirname [file normalize [info script]]] spare_grid.tcl]

# A gate or tie cell may lie this far (um, Manhattan, centre to grid point) from its
# group's grid point: the cluster's half width and row, with room for legalization.
set spare_tolerance 4.0

# Faults are lists of {rule subject message}. The subject is the instance, the group
# (g07) or the kind, so that a bad case can tell each fault by its rule and place.
proc spare_fault {rule subject message} {
  return [list $rule $subject $message]
}

# the mix as {kind master count ...}, from the settings
proc spare_mix {} {
  global spares
  set mix {}
  foreach {kind cell number} $spares(mix) {
    if {![string match *_ASAP7_* $cell]} {
      set cell ${cell}_ASAP7_75t_R
    }
    lappend mix $kind $cell $number
  }
  return $mix
}

# the clock port of every level (the plan's names)
proc spare_clock_port {} {
  return clk
}

proc spare_plain {name} {
  string map {\\ {}} $name
}

proc spare_center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc spare_microns {block value} {
  format %.3f [expr {$value / double([$block getDbUnitsPerMicron])}]
}

proc spare_is_used {name used} {
  foreach pattern $used {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# spare_g<NN>_<kind>_<k>, or spare_g<NN>_<kind> for the tie cells
proc spare_parse {name} {
  if {[regexp {^spare_g([0-9]+)_([a-z0-9]+)(?:_([0-9]+))?$} $name -> group kind index]} {
    return [list [scan $group %d] $kind [expr {$index eq "" ? 0 : $index}]]
  }
  return ""
}

proc spare_group_label {group count} {
  format "g%0*d" [expr {$count >= 100 ? 3 : 2}] $group
}

proc spare_is_tie {kind} {
  expr {$kind in {tielo tiehi}}
}

proc spare_names {group count kind number} {
  set label [spare_group_label $group $count]
  if {[spare_is_tie $kind]} {
    return [list spare_${label}_$kind]
  }
  set names {}
  for {set k 1} {$k <= $number} {incr k} {
    lappend names spare_${label}_${kind}_$k
  }
  return $names
}

proc spare_net_name {net} {
  expr {$net eq "NULL" ? "no net" : "net [spare_plain [$net getName]]"}
}

proc spare_pins {inst direction} {
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    if {($direction eq "input" && [$iterm isInputSignal]) || ($direction eq "output" && [$iterm isOutputSignal])} {
      lappend pins $iterm
    }
  }
  return $pins
}

proc spare_input_net {inst pin} {
  set iterm [$inst findITerm $pin]
  expr {$iterm eq "NULL" ? "NULL" : [$iterm getNet]}
}

proc spare_output_net {inst} {
  foreach iterm [spare_pins $inst output] {
    return [$iterm getNet]
  }
  return NULL
}

# Follows a net back to its source through cells whose master matches one of the
# patterns, each entered by the named input. Returns {port NAME}, {cell INST PIN},
# {open} for no net or no driver, or {loop}.
proc spare_trace_back {net passes} {
  for {set step 0} {$step < 256} {incr step} {
    if {$net eq "NULL"} {
      return open
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [$bterm getName]]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
        break
      }
    }
    if {$driver eq ""} {
      return open
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    set through ""
    foreach {pattern pin} $passes {
      if {[string match $pattern $master]} {
        set through $pin
        break
      }
    }
    if {$through eq ""} {
      return [list cell $inst [[$driver getMTerm] getName]]
    }
    set net [spare_input_net $inst $through]
  }
  return loop
}

proc spare_is_scan_flop {inst} {
  expr {[$inst findITerm SI] ne "NULL" && [$inst findITerm SE] ne "NULL"}
}

# The loads of a spare flop's QN, followed through buffers: the scan inputs and scan_out
# ports that it reaches, and every other load.
proc spare_chain_loads {net} {
  set chain {}
  set other {}
  set nets [list $net]
  for {set step 0} {$step < 256 && [llength $nets] > 0} {incr step} {
    set nets [lassign $nets net]
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
        lappend chain "port [$bterm getName]"
      } else {
        lappend other "port [$bterm getName]"
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SI" && [spare_is_scan_flop $inst]} {
        lappend chain "[spare_plain [$inst getName]]/SI"
      } elseif {[string match BUF* [[$inst getMaster] getName]]} {
        set next [spare_output_net $inst]
        if {$next ne "NULL"} {
          lappend nets $next
        }
      } else {
        lappend other "[spare_plain [$inst getName]]/$pin"
      }
    }
  }
  list $chain $other
}

# One flop's master, clock and chain, against the mix's master and the level's ports.
proc spare_flop_faults {inst master clock_port} {
  set name [spare_plain [$inst getName]]
  set faults {}
  set actual [[$inst getMaster] getName]
  if {$actual ne $master} {
    lappend faults [spare_fault flop_master $name "$name is $actual, not $master"]
  }

  # clock from the port through tree buffers and clock gates
  set source [spare_trace_back [spare_input_net $inst CLK] {BUF* A ICG* CLK}]
  if {$source ne [list port $clock_port]} {
    lappend faults [spare_fault flop_clock $name \
      "$name/CLK is not on the clock tree of port $clock_port: [spare_source_text $source]"]
  }

  # scan enable from its port through buffers
  set source [spare_trace_back [spare_input_net $inst SE] {BUF* A}]
  if {$source ne {port scan_en}} {
    lappend faults [spare_fault flop_chain $name "$name/SE is not on scan_en: [spare_source_text $source]"]
  }

  # scan input from a scan_in port or the QN of a scan flop
  set source [spare_trace_back [spare_input_net $inst SI] {BUF* A}]
  lassign $source type object pin
  set chained [expr {($type eq "port" && [string match scan_in* $object]) \
    || ($type eq "cell" && $pin eq "QN" && [spare_is_scan_flop $object])}]
  if {!$chained} {
    lappend faults [spare_fault flop_chain $name "$name/SI is not on a scan chain: [spare_source_text $source]"]
  }

  # scan output to a scan_out port or the SI of a scan flop, and nothing else
  set net [spare_input_net $inst QN]
  if {$net eq "NULL"} {
    lappend faults [spare_fault flop_chain $name "$name/QN is not on a scan chain: no net"]
  } else {
    lassign [spare_chain_loads $net] chain other
    if {[llength $chain] != 1} {
      lappend faults [spare_fault flop_chain $name \
        "$name/QN is not on a scan chain: it reaches [llength $chain] scan inputs or outputs ([join [lrange $chain 0 3] {, }])"]
    }
    if {[llength $other] > 0} {
      lappend faults [spare_fault output_connected $name \
        "$name/QN drives [llength $other] loads besides its chain ([join [lrange $other 0 3] {, }])"]
    }
  }
  return $faults
}

proc spare_source_text {source} {
  lassign $source type object pin
  switch -- $type {
    port { return "driven from port $object" }
    cell { return "driven from [spare_plain [$object getName]]/$pin ([[$object getMaster] getName])" }
    open { return "no net or no driver" }
    default { return "no source within 256 cells" }
  }
}

# Standard cells that an ECO may need a spare for: not spares, taps, fill, decap or other
# physical-only cells, and not macros or partitions.
proc spare_logic_cells {block} {
  set cells {}
  foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]] || [$inst isPhysicalOnly]} {
      continue
    }
    if {[[$inst getMaster] getType] ni {CORE CORE_TIEHIGH CORE_TIELOW}} {
      continue
    }
    lassign [spare_center $inst] x y
    lappend cells $x $y $inst
  }
  return $cells
}

# Largest distance, Manhattan between centres, from any of the cells to the nearest of
# the points. Returns {distance cell nearest}.
proc spare_largest_distance {cells points} {
  set worst -1
  set worst_cell ""
  set worst_near ""
  foreach {x y inst} $cells {
    set best ""
    foreach {px py near} $points {
      set distance [expr {abs($px - $x) + abs($py - $y)}]
      if {$best eq "" || $distance < $best} {
        set best $distance
        set best_near $near
        if {$best <= $worst} {
          break
        }
      }
    }
    if {$best > $worst} {
      set worst $best
      set worst_cell $inst
      set worst_near $best_near
    }
  }
  list $worst $worst_cell $worst_near
}

# The reach, from the last line of the reach file
proc spare_read_reach {path} {
  if {![file exists $path]} {
    error "spare check: no reach file $path"
  }
  set channel [open $path]
  set lines [split [string trim [read $channel]] "\n"]
  close $channel
  if {![regexp {^reach ([0-9]+(\.[0-9]+)?) um$} [string trim [lindex $lines end]] -> reach]} {
    error "spare check: the last line of $path is not \"reach <distance> um\": [lindex $lines end]"
  }
  return $reach
}

# Every fault of the level's spares, the used ones left out but for their presence.
# Returns {faults figures spares}: figures are lines to print, spares the rows of the
# spare list.
proc spare_check {block used reach} {
  global spare_tolerance
  set dbu [$block getDbUnitsPerMicron]
  set tolerance [expr {round($spare_tolerance * $dbu)}]
  set mix [spare_mix]
  set points [spare_grid_points $block]
  set count [llength $points]
  set faults {}
  set figures {}

  # spares by group
  set spares [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match spare_* $name]} {
      continue
    }
    set parsed [spare_parse $name]
    if {$parsed eq "" || [lindex $parsed 0] >= $count} {
      lappend faults [spare_fault stray $name "$name belongs to no group of the $count grid points"]
      continue
    }
    dict set spares $name $inst
  }

  # groups and their mix
  set rows {}
  set missing_groups 0
  set unused [dict create]
  for {set group 0} {$group < $count} {incr group} {
    lassign [lindex $points $group] point_x point_y
    set label [spare_group_label $group $count]
    set expected {}
    foreach {kind master number} $mix {
      foreach name [spare_names $group $count $kind $number] {
        lappend expected $name $kind $master
      }
    }
    set present 0
    foreach {name kind master} $expected {
      if {[dict exists $spares $name]} {
        incr present
      }
    }
    if {$present == 0} {
      lappend faults [spare_fault group_missing $label [format "group %s at %s %s is missing" \
        $label [spare_microns $block $point_x] [spare_microns $block $point_y]]]
      incr missing_groups
      continue
    }

    set tie_net NULL
    set tie_name spare_${label}_tielo
    if {[dict exists $spares $tie_name]} {
      set tie_net [spare_output_net [dict get $spares $tie_name]]
    }
    foreach {name kind master} $expected {
      if {![dict exists $spares $name]} {
        lappend faults [spare_fault kind_missing $name "group $label lacks $kind: no $name"]
        continue
      }
      set inst [dict get $spares $name]
      lassign [spare_center $inst] x y
      set is_used [spare_is_used $name $used]
      lappend rows [list $name [[$inst getMaster] getName] [spare_microns $block $x] [spare_microns $block $y] \
        [expr {$is_used ? "used" : "unused"}]]
      if {$is_used} {
        continue
      }
      dict lappend unused $kind $x $y $inst

      if {$kind eq "dff"} {
        lappend faults {*}[spare_flop_faults $inst $master [spare_clock_port]]
      } else {
        if {[[$inst getMaster] getName] ne $master} {
          lappend faults [spare_fault kind_missing $name \
            "group $label lacks $kind: $name is [[$inst getMaster] getName], not $master"]
        }
        set offset [expr {abs($x - $point_x) + abs($y - $point_y)}]
        if {$offset > $tolerance} {
          lappend faults [spare_fault off_grid $name [format "%s is %s um from its grid point %s %s (tolerance %s um)" \
            $name [spare_microns $block $offset] [spare_microns $block $point_x] [spare_microns $block $point_y] \
            $spare_tolerance]]
        }
      }

      # outputs unconnected, but the tie cell's, which feeds its own group only
      foreach iterm [spare_pins $inst output] {
        set net [$iterm getNet]
        set pin [[$iterm getMTerm] getName]
        if {$net eq "NULL" || $kind eq "dff"} {
          continue
        }
        if {$kind ne "tielo"} {
          lappend faults [spare_fault output_connected $name "$name/$pin is on [spare_net_name $net]"]
          continue
        }
        set strangers {}
        foreach load [$net getITerms] {
          set load_name [spare_plain [[$load getInst] getName]]
          if {$load ne $iterm && ![string match spare_${label}_* $load_name]} {
            lappend strangers "$load_name/[[$load getMTerm] getName]"
          }
        }
        foreach bterm [$net getBTerms] {
          lappend strangers "port [$bterm getName]"
        }
        if {[llength $strangers] > 0} {
          lappend faults [spare_fault output_connected $name \
            "$name/$pin feeds [llength $strangers] pins outside its group ([join [lrange $strangers 0 3] {, }])"]
        }
      }

      # inputs on the group's tie net: every input of a gate, the flop's D
      set inputs [expr {$kind eq "dff" ? [list [$inst findITerm D]] : [spare_pins $inst input]}]
      foreach iterm $inputs {
        if {$iterm eq "NULL"} {
          continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || $net ne $tie_net} {
          lappend faults [spare_fault input_untied $name \
            "$name/[[$iterm getMTerm] getName] is on [spare_net_name $net], not on the output of $tie_name"]
        }
      }
    }
  }
  lappend figures "groups: [expr {$count - $missing_groups}] of $count grid points ([llength [dict keys $spares]] spares, [llength $used] names listed as used)"

  # reach of each kind over the unused spares
  set cells [spare_logic_cells $block]
  set reach_dbu [expr {round($reach * $dbu)}]
  foreach {kind master number} $mix {
    if {![dict exists $unused $kind]} {
      lappend faults [spare_fault reach $kind "no unused spare of kind $kind"]
      continue
    }
    lassign [spare_largest_distance $cells [dict get $unused $kind]] distance cell near
    set text [format "reach of %s: %s um at %s from %s (reach %s um)" $kind [spare_microns $block $distance] \
      [spare_plain [$cell getName]] [spare_plain [$near getName]] $reach]
    lappend figures $text
    if {$distance > $reach_dbu} {
      lappend faults [spare_fault reach $kind "$text is over the reach"]
    }
  }
  lappend figures "[expr {[llength $cells] / 3}] standard cells judged for reach"
  list $faults $figures $rows
}
