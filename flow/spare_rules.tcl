source [file join [file dirname [file normalize [info script]]] spare_grid.tcl]

# A gate or tie cell may lie this far (um, Manhattan) from the place that the stage's
# layout gives it. The stage places them FIRM, so nothing later should move them at all.
set spare_tolerance 0.5

# A spare flop is free, so legalization and repair may shift it a little, but it must
# stay with its group.
set spare_flop_tolerance 5.0

# Faults are lists of {rule subject message}. The subject is the instance, the group
# (g07) or the kind, so that a bad case can tell each fault by its rule and place.
proc spare_fault {rule subject message} {
  return [list $rule $subject $message]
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

# Inverter masters: the library's INV* and the repairs' CKINV*. A signal may run through
# them and through buffers, each entered by A (the trace back's passes).
set spare_inverters {INV* CKINV*}
set spare_pass_masters [concat BUF* $spare_inverters]
set spare_buffer_passes {}
foreach pattern $spare_pass_masters {
  lappend spare_buffer_passes $pattern A
}
unset pattern

proc spare_is_inverter {master} {
  spare_is_used $master $::spare_inverters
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
# patterns, each entered by the named input. Inverters count as a pass where the
# patterns name them, and an odd number of them makes the source {inverted ...}.
# Returns {port NAME}, {cell INST PIN}, {open} for no net or no driver, or {loop}.
proc spare_trace_back {net passes} {
  set inversions 0
  for {set step 0} {$step < 256} {incr step} {
    if {$net eq "NULL"} {
      return open
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [spare_source $inversions [list port [$bterm getName]]]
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
      return [spare_source $inversions [list cell $inst [[$driver getMTerm] getName]]]
    }
    if {[spare_is_inverter $master]} {
      incr inversions
    }
    set net [spare_input_net $inst $through]
  }
  return loop
}

proc spare_source {inversions source} {
  if {$inversions % 2} {
    return [concat inverted $source]
  }
  return $source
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
      } elseif {[spare_is_used [[$inst getMaster] getName] $::spare_pass_masters]} {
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

  # scan enable from its port through buffers and inverter pairs
  set source [spare_trace_back [spare_input_net $inst SE] $::spare_buffer_passes]
  if {$source ne {port scan_en}} {
    lappend faults [spare_fault flop_chain $name "$name/SE is not on scan_en: [spare_source_text $source]"]
  }

  # scan input from a scan_in port or the QN of a scan flop
  set source [spare_trace_back [spare_input_net $inst SI] $::spare_buffer_passes]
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
  if {[lindex $source 0] eq "inverted"} {
    return "inverted, [spare_source_text [lrange $source 1 end]]"
  }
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

# group label of a spare's name (g07)
proc spare_group_label {name} {
  regexp {^spare_(g[0-9]+)_} $name -> label
  return $label
}

# Every fault of the level's spares, the used ones left out but for their presence.
# Returns {faults figures rows}: figures are lines to print, rows those of the spare list.
proc spare_check {block used reach} {
  global spare_tolerance spare_flop_tolerance
  set db [ord::get_db]
  set dbu [$block getDbUnitsPerMicron]
  set tolerance [expr {round($spare_tolerance * $dbu)}]
  set flop_tolerance [expr {round($spare_flop_tolerance * $dbu)}]
  set layout [spare_layout $block]
  set faults {}
  set figures {}

  # the layout by group, and the spares in the database
  set groups [dict create]
  set kinds {}
  foreach cell $layout {
    lassign $cell group kind name
    dict lappend groups $group $cell
    if {$kind ni $kinds} {
      lappend kinds $kind
    }
  }
  set spares [dict create]
  foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
      dict set spares [$inst getName] $inst
    }
  }
  foreach cell $layout {
    dict unset spares [lindex $cell 2]
  }
  foreach name [lsort -dictionary [dict keys $spares]] {
    lappend faults [spare_fault stray $name "$name is in no group of the layout"]
  }

  set rows {}
  set missing_groups 0
  set unused [dict create]
  set flop_offset 0
  set flop_offset_name ""
  dict for {group cells} $groups {
    set label [spare_group_label [lindex $cells 0 2]]
    set present {}
    foreach cell $cells {
      set inst [$block findInst [lindex $cell 2]]
      if {$inst ne "NULL"} {
        lappend present $inst
      }
    }
    if {[llength $present] == 0} {
      lassign [lindex $cells 0] - - - - x y
      lappend faults [spare_fault group_missing $label [format "group %s at %s %s is missing" \
        $label [spare_microns $block $x] [spare_microns $block $y]]]
      incr missing_groups
      continue
    }

    # the group's low tie net
    set tie_name ""
    set tie_net NULL
    foreach cell $cells {
      lassign $cell - kind name master_name
      if {[[$db findMaster $master_name] getType] eq "CORE_TIELOW"} {
        set tie_name $name
        set tie_inst [$block findInst $name]
        if {$tie_inst ne "NULL"} {
          set tie_net [spare_output_net $tie_inst]
        }
      }
    }

    foreach cell $cells {
      lassign $cell - kind name master_name x y orient fixed
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        lappend faults [spare_fault kind_missing $name "group $label lacks $kind: no $name"]
        continue
      }
      lassign [spare_center $inst] center_x center_y
      set is_used [spare_is_used $name $used]
      lappend rows [list $name [[$inst getMaster] getName] [spare_microns $block $center_x] \
        [spare_microns $block $center_y] [expr {$is_used ? "used" : "unused"}]]
      if {$is_used} {
        continue
      }
      dict lappend unused $kind $center_x $center_y $inst
      lassign [$inst getLocation] inst_x inst_y
      set offset [expr {abs($inst_x - $x) + abs($inst_y - $y)}]
      set is_flop [[$db findMaster $master_name] isSequential]

      if {$is_flop} {
        lappend faults {*}[spare_flop_faults $inst $master_name clk]
        if {$offset > $flop_offset} {
          set flop_offset $offset
          set flop_offset_name $name
        }
        if {$offset > $flop_tolerance} {
          lappend faults [spare_fault flop_place $name [format "%s is at %s %s, %s um from its place %s %s in the group (tolerance %s um)" \
            $name [spare_microns $block $inst_x] [spare_microns $block $inst_y] [spare_microns $block $offset] \
            [spare_microns $block $x] [spare_microns $block $y] $spare_flop_tolerance]]
        }
      } else {
        if {[[$inst getMaster] getName] ne $master_name} {
          lappend faults [spare_fault kind_missing $name \
            "group $label lacks $kind: $name is [[$inst getMaster] getName], not $master_name"]
        }
        if {$offset > $tolerance} {
          lappend faults [spare_fault off_grid $name [format "%s is at %s %s, %s um from its place %s %s in the group (tolerance %s um)" \
            $name [spare_microns $block $inst_x] [spare_microns $block $inst_y] [spare_microns $block $offset] \
            [spare_microns $block $x] [spare_microns $block $y] $spare_tolerance]]
        }
      }

      # outputs unconnected, but the low tie cell's, which feeds its own group only
      foreach iterm [spare_pins $inst output] {
        set net [$iterm getNet]
        set pin [[$iterm getMTerm] getName]
        if {$net eq "NULL" || $is_flop} {
          continue
        }
        if {$name ne $tie_name} {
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

      # inputs on the group's low tie net: every input of a gate, the flop's D
      set inputs [expr {$is_flop ? [list [$inst findITerm D]] : [spare_pins $inst input]}]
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
  set count [dict size $groups]
  lappend figures "groups: [expr {$count - $missing_groups}] of $count in the layout, [llength $layout] spares, [llength $used] names listed as used"
  if {$flop_offset_name ne ""} {
    lappend figures "flops: the furthest from its place in the group is $flop_offset_name, [spare_microns $block $flop_offset] um"
  }

  # reach of each kind over the unused spares
  set cells [spare_logic_cells $block]
  set reach_dbu [expr {round($reach * $dbu)}]
  foreach kind $kinds {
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
