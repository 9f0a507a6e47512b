set case_dir [file dirname [file normalize [info script]]]
set flow_dir [file normalize [file join $case_dir .. .. .. flow]]
source [file join $flow_dir settings $::env(DESIGN).tcl]
source [file join $flow_dir spare_rules.tcl]

read_db $::env(SPARE_DB)
set block [ord::get_db_block]
set db [ord::get_db]
set reach [spare_read_reach $::env(SPARE_REACH)]

# the stage's layout: names by group, kind and index, and each group's first cell
set names [dict create]
set points [dict create]
foreach cell [spare_layout $block] {
  lassign $cell group kind name master x y
  set index 1
  while {[dict exists $names "$group $kind $index"]} {
    incr index
  }
  dict set names "$group $kind $index" $name
  if {![dict exists $points $group]} {
    dict set points $group [list $x $y]
  }
}
set count [dict size $points]

proc run_check {used} {
  lassign [spare_check $::block $used $::reach] faults figures
  return $faults
}

# The stage keeps the gates and tie cells from edits, so each fault lifts that first,
# from the cell and its nets.
proc spare {group kind {index 1}} {
  set name [dict get $::names "$group $kind $index"]
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "spare check bad: no $name in the database"
  }
  $inst setDoNotTouch 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      [$iterm getNet] setDoNotTouch 0
    }
  }
  return $inst
}

# the database as built
set faults [run_check {}]
if {[llength $faults] > 0} {
  error "spare check bad: the database as built fails the check: [join [lmap fault $faults {lindex $fault 2}] {; }]"
}
puts "spare check bad: the database as built passes ($count groups)"

# Groups for the faults
# The group whose loss leaves some cell furthest from the rest goes whole, so that the
# reach fails. The single faults go to the groups whose loss matters least, so that they
# leave the reach alone, and each to a group of its own.
set cells [spare_logic_cells $block]
set nearest_cost [dict create]
foreach {x y inst} $cells {
  set first ""
  set second ""
  dict for {group point} $points {
    lassign $point px py
    set distance [expr {abs($px - $x) + abs($py - $y)}]
    if {$first eq "" || $distance < [lindex $first 0]} {
      set second $first
      set first [list $distance $group]
    } elseif {$second eq "" || $distance < [lindex $second 0]} {
      set second [list $distance $group]
    }
  }
  set owner [lindex $first 1]
  if {![dict exists $nearest_cost $owner] || [lindex $second 0] > [dict get $nearest_cost $owner]} {
    dict set nearest_cost $owner [lindex $second 0]
  }
}
set ranked {}
dict for {group point} $points {
  lappend ranked [list $group [expr {[dict exists $nearest_cost $group] ? [dict get $nearest_cost $group] : 0}]]
}
set ranked [lsort -integer -index 1 $ranked]
set removed [lindex $ranked end 0]
set group_label [spare_group_label [dict get $names "$removed inv 1"]]
puts [format "spare check bad: without group %s a cell lies %s um from the next group (reach %s um)" \
  $group_label [spare_microns $block [lindex $ranked end 1]] $reach]

# A flop whose scan input comes from a spare flop would take that flop's chain along.
proc chain_neighbour_is_spare {inst} {
  lassign [spare_trace_back [spare_input_net $inst SI] {BUF* A}] type object
  expr {$type eq "cell" && [string match spare_* [$object getName]]}
}
set victims {}
foreach entry $ranked {
  set group [lindex $entry 0]
  if {$group == $removed} {
    continue
  }
  if {[llength $victims] >= 5 && [chain_neighbour_is_spare [spare $group dff]]} {
    continue
  }
  lappend victims $group
  if {[llength $victims] == 9} {
    break
  }
}
if {[llength $victims] < 9} {
  error "spare check bad: the level has too few groups for the faults"
}
lassign $victims kind_group moved_group output_group input_group listed_group master_group clock_group chain_group \
  flop_moved_group

# faults
set expected {}

odb::dbInst_destroy [spare $kind_group xor2]
lappend expected [list kind_missing [dict get $names "$kind_group xor2 1"] "one kind removed from a group"]

set moved [spare $moved_group nand2]
lassign [$moved getLocation] x y
$moved setPlacementStatus PLACED
$moved setLocation [expr {$x + round(5.0 * [$block getDbUnitsPerMicron])}] $y
$moved setPlacementStatus FIRM
lappend expected [list off_grid [$moved getName] "a gate moved off its grid point"]

set connected [spare $output_group inv 1]
[$connected getFirstOutput] connect [odb::dbNet_create $block spare_bad_output]
lappend expected [list output_connected [$connected getName] "an unused spare's output connected to a net"]

set untied [spare $input_group nand2]
[$untied findITerm B] disconnect
lappend expected [list input_untied [$untied getName] "an input disconnected from its tie"]

set listed [spare $listed_group nor2]
[$listed getFirstOutput] connect [odb::dbNet_create $block spare_bad_listed]
lappend expected [list output_connected [$listed getName] "a spare connected on its output and not listed"]

set swapped [spare $master_group dff]
set other_master [$db findMaster SDFHx2_ASAP7_75t_R]
if {![$swapped swapMaster $other_master]} {
  error "spare check bad: [$swapped getName] takes no SDFHx2_ASAP7_75t_R"
}
lappend expected [list flop_master [$swapped getName] "the flop's master swapped"]

set unclocked [spare $clock_group dff]
[$unclocked findITerm CLK] disconnect
lappend expected [list flop_clock [$unclocked getName] "the flop's clock disconnected"]

set unchained [spare $chain_group dff]
[$unchained findITerm SI] disconnect
lappend expected [list flop_chain [$unchained getName] "the flop's SI disconnected"]

set wandered [spare $flop_moved_group dff]
lassign [$wandered getLocation] x y
$wandered setLocation [expr {$x + round(20.0 * [$block getDbUnitsPerMicron])}] $y
lappend expected [list flop_place [$wandered getName] "a flop moved away from its group"]

# Each expected fault must be found for its own rule and instance, and nothing else but
# what the list allows.
proc judge {faults expected {quiet 0}} {
  set found 0
  foreach item $expected {
    lassign $item rule subject label
    set hit [lsearch -exact -index 1 [lsearch -all -inline -exact -index 0 $faults $rule] $subject]
    if {$hit < 0} {
      puts "spare check bad: missed: $label ($rule on $subject)"
    } else {
      set fault [lindex [lsearch -all -inline -exact -index 0 $faults $rule] $hit]
      if {!$quiet} {
        puts "spare check bad: found: $label: [lindex $fault 2]"
      }
      incr found
    }
  }
  return $found
}

proc strays {faults expected {allow {}}} {
  set extra {}
  foreach fault $faults {
    set matched 0
    foreach item $expected {
      if {[lindex $fault 0] eq [lindex $item 0] && [lindex $fault 1] eq [lindex $item 1]} {
        set matched 1
      }
    }
    if {!$matched && [lindex $fault 0] ni $allow} {
      lappend extra $fault
      puts "spare check bad: unexpected: [lindex $fault 0]: [lindex $fault 2]"
    }
  }
  return [llength $extra]
}

set total 0
set found 0
set unexpected 0

# every fault unlisted
set faults [run_check {}]
incr found [judge $faults $expected]
incr total [llength $expected]
incr unexpected [strays $faults $expected]

# the connected spare listed as used: its fault must go, the rest stay
set listed_name [$listed getName]
set faults [run_check [list $listed_name]]
incr total
set listed_hit [lsearch -exact -index 1 [lsearch -all -inline -exact -index 0 $faults output_connected] $listed_name]
if {$listed_hit < 0} {
  puts "spare check bad: found: the same spare listed as used passes ($listed_name)"
  incr found
} else {
  puts "spare check bad: missed: $listed_name listed as used still fails"
}
set remaining [lsearch -all -inline -not -exact -index 1 $expected $listed_name]
if {[judge $faults $remaining 1] != [llength $remaining]} {
  puts "spare check bad: listing $listed_name lost another fault"
  incr unexpected
}
incr unexpected [strays $faults $remaining]

# a whole group removed, which also takes the reach over
dict for {key name} $names {
  if {[lindex $key 0] == $removed} {
    odb::dbInst_destroy [spare {*}$key]
  }
}
set faults [run_check [list $listed_name]]
set group_expected [list [list group_missing $group_label "a whole group removed"]]
incr found [judge $faults $group_expected]
incr total
set over [lmap fault [lsearch -all -inline -exact -index 0 $faults reach] {lindex $fault 1}]
incr total
if {[llength $over] > 0} {
  puts "spare check bad: found: the reach fails without group $group_label for [llength $over] of [llength [spare_mix]] kinds ([join $over {, }])"
  foreach fault [lsearch -all -inline -exact -index 0 $faults reach] {
    puts "spare check bad:   [lindex $fault 2]"
  }
  incr found
} else {
  puts "spare check bad: missed: the reach holds without group $group_label"
}
incr unexpected [strays $faults [concat $remaining $group_expected] {reach}]

if {$unexpected > 0} {
  error "spare check bad: $unexpected faults reported that were not made"
}
if {$found != $total} {
  error "spare check bad: $found of $total faults found"
}
puts "spare check bad: $found of $total faults found"
