set corners $::env(CORNER)
source [file join [file dirname [info script]] platform.tcl]
source [file join $flow_dir timing.tcl]

set mode $::env(MODE)
set corner $::env(CORNER)
set stage $::env(FLAT_STAGE)
set session ${mode}_$corner
if {$stage ni {final place}} {
  error "FLAT_STAGE must be final or place, not $stage"
}
# The placed netlists have no clock tree and no parasitics, so their figures only show
# that the script runs.
if {$stage eq "place"} {
  puts "flat timing of the placed netlists, without parasitics and with ideal clocks: for development, not a result"
}

set levels [list $design(top) $design(lane) $design(angle)]
set partitions [list $design(lane) $design(angle)]

proc must_be_readable {path} {
  if {![file isfile $path] || ![file readable $path]} {
    error "missing or unreadable file $path"
  }
  if {[file size $path] == 0} {
    error "empty file $path"
  }
}

source [file join $flow_dir timer_warnings.tcl]

proc timed {value} {
  expr {[string is double -strict $value] && abs($value) < 1e9}
}

proc level_files {variable} {
  set files {}
  foreach item $::env($variable) {
    lassign [split $item =] level path
    dict set files $level $path
  }
  foreach level $::levels {
    if {![dict exists $files $level]} {
      error "$variable names no file for $level"
    }
    must_be_readable [dict get $files $level]
  }
  return $files
}

# partitions' macros
# The cells are read first by the platform, so they set the units.
set partition_macros {}
foreach level $partitions {
  set settings [interp create]
  $settings eval [list source [file join $flow_dir settings $level.tcl]]
  set level_vts [$settings eval {set design(vts)}]
  set level_macros [$settings eval {set design(macros)}]
  interp delete $settings
  foreach vt $level_vts {
    if {$vt ni $design(vts)} {
      error "$level uses the $vt cells, which the top does not read"
    }
  }
  foreach macro $level_macros {
    if {$macro ni $design(macros) && $macro ni $partition_macros} {
      lappend partition_macros $macro
      read_lef [file join $platform_dir lef $macro.lef]
      read_liberty [file join $lib_dir $macro.lib]
    }
  }
}

# netlists
# The partitions are linked as modules of the top, so each instance is timed through
# its own cells and wires.
set netlists [level_files NETLISTS]
utl::teeStringBegin
foreach level $levels {
  read_verilog [dict get $netlists $level]
}
link_design -hier $design(top)
fail_on_warnings [utl::teeStringEnd] "reading and linking the netlists"

set instances {}
foreach cell [get_cells -filter "is_hierarchical == 1" *] {
  set name [get_full_name $cell]
  if {[string first / $name] >= 0} continue
  set reference [get_property $cell ref_name]
  set level ""
  foreach partition $partitions {
    if {$reference eq $partition || $reference eq "${partition}_$name"} {
      set level $partition
    }
  }
  if {$level eq ""} {
    error "instance $name of $reference is no partition"
  }
  if {[llength [get_cells -quiet $name/*]] == 0} {
    error "instance $name of $level holds no cells"
  }
  dict set instances $name $level
}
foreach level $partitions {
  if {$level ni [dict values $instances]} {
    error "no instance of $level is linked as a module"
  }
}
puts "partition instances: [join [lmap {name level} $instances {string cat $name " (" $level ")"}] {, }]"

# parasitics
# A SPEF names its design in its header, which catches one of the wrong level.
if {$stage eq "final"} {
  set parasitics [level_files PARASITICS]
  dict for {level path} $parasitics {
    set channel [open $path]
    set header [read $channel 4096]
    close $channel
    if {![regexp -line {^\*DESIGN\s+"?([^"\s]+)"?} $header -> spef_design] || $spef_design ne $level} {
      error "$path holds the parasitics of [expr {[info exists spef_design] ? $spef_design : {no design}}], not of $level"
    }
    unset -nocomplain spef_design
  }
  utl::teeStringBegin
  read_spef [dict get $parasitics $design(top)]
  dict for {name level} $instances {
    read_spef -path $name [dict get $parasitics $level]
  }
  fail_on_warnings [utl::teeStringEnd] "reading the parasitics"

  # Every driver with a load must be annotated. Outputs left open have no wire to extract.
  with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
  set missing {}
  foreach line [split $annotation \n] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} continue
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      lappend missing $name
      continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne "" && [llength [sta::net_connected_pins_sorted $net]] > 1} {
      lappend missing $name
    }
  }
  if {[regexp {Found (\d+) partially unannotated} $annotation -> partial] && $partial > 0} {
    error "$partial drivers are partly annotated, so a level's parasitics do not join the next"
  }
  if {[llength $missing] > 0} {
    set where {}
    foreach name $missing {
      set owner [lindex [split $name /] 0]
      dict incr where [expr {[dict exists $instances $owner] ? $owner : $design(top)}]
    }
    error "drivers with loads but no parasitics, by level: $where; the first: [lindex $missing 0]"
  }
  puts "parasitics: every driver with a load is annotated"
}

# constraints
set ::clock_tree_built [expr {$stage eq "final"}]
read_checked_sdc $::env(SDC)
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
# The top's constraints derate its own macro only. The partitions' macros also have a
# typical view alone, so they get the 10% of the partitions' own constraints.
set typical_only [get_lib_cells [lmap macro $partition_macros {string cat */ $macro}]]
if {[llength $typical_only] > 0} {
  set_timing_derate -early 0.90 -cell_delay $typical_only
  set_timing_derate -late 1.10 -cell_delay $typical_only
  set_timing_derate -late 1.10 -cell_check $typical_only
  set_timing_derate -early 1.10 -cell_check $typical_only
}

# whole design
set report_path [file join $results $session.rpt]
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded > $report_path
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded >> $report_path
set setup_wns [worst_slack -max]
set setup_tns [total_negative_slack -max]
set hold_wns [worst_slack -min]
set hold_tns [total_negative_slack -min]
set summary [format "flat %s %s %s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, TNS %.1f ps" \
  $stage $mode $corner $setup_wns $setup_tns $hold_wns $hold_tns]

# Port budgets count from the mean clock arrival at a partition's registers, taken
# midway between the early and late arrival, as the partitions' constraints take it.
# A minimum delay takes effect from the early arrival at the reference register, so the
# earliest change of an input counts from the mean early arrival.
set clock [get_clocks clk]
set arrival_sums {}
set register_count {}
set late_range {}
foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
  set cell [get_cells -of_objects $pin]
  # no LEF is read here, so the macros are known by their Liberty cells
  set library_cell [get_lib_cells -of_objects $cell]
  if {[get_property $library_cell is_memory] || [get_property $library_cell is_macro]} continue
  set owner [lindex [split [get_full_name $cell] /] 0]
  if {![dict exists $instances $owner]} {
    set owner $design(top)
  }
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  set middle [expr {($late + $early) / 2.0}]
  if {![dict exists $late_range $owner]} {
    dict set late_range $owner [list $late $late 0.0]
  }
  lassign [dict get $late_range $owner] lowest highest sum
  dict set late_range $owner [list [expr {min($lowest, $late)}] [expr {max($highest, $late)}] [expr {$sum + $late}]]
  if {![dict exists $arrival_sums $owner]} {
    dict set arrival_sums $owner {0.0 0.0}
  }
  lassign [dict get $arrival_sums $owner] middle_sum early_sum
  dict set arrival_sums $owner [list [expr {$middle_sum + $middle}] [expr {$early_sum + $early}]]
  dict incr register_count $owner
}
# Ideal clocks arrive at 0.
set latency {}
set early_latency {}
dict for {owner sums} $arrival_sums {
  set count [dict get $register_count $owner]
  dict set latency $owner [expr {$::clock_tree_built ? [lindex $sums 0] / $count : 0.0}]
  dict set early_latency $owner [expr {$::clock_tree_built ? [lindex $sums 1] / $count : 0.0}]
}

# worst register endpoints of each level
set register_slack {}
foreach pin [all_registers -edge_triggered -data_pins] {
  set owner [lindex [split [get_full_name $pin] /] 0]
  if {![dict exists $instances $owner]} {
    set owner $design(top)
  }
  foreach side {max min} {
    set slack [get_property $pin slack_$side]
    if {[timed $slack]} {
      set key [list $owner $side]
      if {![dict exists $register_slack $key] || $slack < [dict get $register_slack $key]} {
        dict set register_slack $key $slack
      }
    }
  }
}

# port groups, as the partitions' constraints group them, with the mode that budgets each
set port_groups {
  cfar_lane {
    {rst_n wr_* cfg_* ctl_start} func
    {ctl_done} func
    {sum_*} func
    {ft_in_*} func
    {ft_out_*} func
    {scan_in*} shift
    {scan_out*} shift
    {scan_en} shift
  }
  cfar_angle {
    {sum0_*} func
    {sum1_*} func
    {sum2_*} func
    {sum3_*} func
    {rst_n cfg_* stat_*} func
    {rec_valid rec_data rec_last} func
    {rec_ready} func
    {scan_in*} shift
    {scan_out*} shift
    {scan_en} shift
  }
}

# An output budget turns a required time into an output delay with the partition's own
# setup uncertainty.
set constraints_dir [file dirname [file dirname $::env(SDC)]]
set period [get_property $clock period]
set uncertainty {}
foreach level $partitions {
  set path [file join $constraints_dir $level $mode.sdc]
  must_be_readable $path
  set channel [open $path]
  set text [read $channel]
  close $channel
  if {![regexp {set_clock_uncertainty\s+-setup\s+([0-9.]+)} $text -> value]} {
    error "$path sets no setup uncertainty"
  }
  dict set uncertainty $level $value
}

# Each pin is measured at the partition's own side of its net. An input takes the
# earliest of the late arrivals at its loads inside, which bounds the arrival at the pin
# from above and holds the whole wire outside. An output takes its driver inside.
set rows {}
dict for {name level} $instances {
  set instance_latency [dict get $latency $name]
  set instance_early_latency [dict get $early_latency $name]
  foreach {group group_mode} [dict get $port_groups $level] {
    set pins {}
    foreach pattern $group {
      lappend pins {*}[get_pins -quiet $name/$pattern]
    }
    if {[llength $pins] == 0} {
      error "no pin of $name matches $group"
    }
    set direction [lsort -unique [lmap pin $pins {get_property $pin direction}]]
    if {[llength $direction] != 1} {
      error "$name $group mixes directions $direction"
    }
    set worst {}
    set timed_count 0
    foreach pin $pins {
      set inside [[$pin term] net]
      if {$inside eq "NULL"} continue
      set leaves [get_pins -quiet -of_objects $inside -filter "direction == $direction"]
      if {$direction eq "input"} {
        set arrival ""
        set slack ""
        set hold_slack ""
        foreach leaf $leaves {
          set leaf_arrival [get_property $leaf arrival_max]
          if {![timed $leaf_arrival]} continue
          if {$arrival eq "" || $leaf_arrival < $arrival} {
            set arrival $leaf_arrival
          }
          set leaf_slack [get_property $leaf slack_max]
          if {[timed $leaf_slack] && ($slack eq "" || $leaf_slack < $slack)} {
            set slack $leaf_slack
          }
          set leaf_hold [get_property $leaf slack_min]
          if {[timed $leaf_hold] && ($hold_slack eq "" || $leaf_hold < $hold_slack)} {
            set hold_slack $leaf_hold
          }
        }
        set early [get_property $pin arrival_min]
      } else {
        set driver [get_pins -quiet -of_objects $inside -filter "direction == output"]
        if {[llength $driver] != 1} continue
        set arrival [get_property $driver arrival_max]
        set slack [get_property $driver slack_max]
        set hold_slack [get_property $driver slack_min]
        set early [get_property $driver arrival_min]
      }
      if {![timed $arrival] || ![timed $slack]} continue
      incr timed_count
      set required [expr {$arrival + $slack}]
      foreach {key value better} [list arrival $arrival max required $required min slack $slack min \
        early $early min hold_slack $hold_slack min] {
        if {![timed $value]} continue
        if {![dict exists $worst $key] || ($better eq "max" ? $value > [dict get $worst $key] : $value < [dict get $worst $key])} {
          dict set worst $key $value
        }
      }
    }
    lappend rows [list $level $name [join $group ,] $direction [llength $pins] $timed_count \
      $instance_latency $instance_early_latency $worst]
  }
}

# port table
proc figure {worst key {offset 0}} {
  if {![dict exists $worst $key]} {
    return -
  }
  format %.1f [expr {[dict get $worst $key] - $offset}]
}

set table [open [file join $results ports_$session.tsv] w]
puts $table [join {mode corner partition instance ports direction pins timed latency early_latency arrival
  required slack arrival_after_latency required_after_latency early_after_early_latency hold_slack} \t]
foreach row $rows {
  lassign $row level name group direction pin_count timed_count instance_latency instance_early_latency worst
  puts $table [join [list $mode $corner $level $name $group $direction $pin_count $timed_count \
    [format %.1f $instance_latency] [format %.1f $instance_early_latency] [figure $worst arrival] \
    [figure $worst required] [figure $worst slack] [figure $worst arrival $instance_latency] \
    [figure $worst required $instance_latency] [figure $worst early $instance_early_latency] \
    [figure $worst hold_slack]] \t]
}
close $table

# One budget serves every instance of a partition, so it is set from the latest arrival
# and the earliest required time of its ports in any instance, each counted from that
# instance's mean clock arrival. It lies midway between them, rounded up to 5 ps, and
# leaves either side half of the margin. The earliest change bounds the minimum delays.
proc group_budget {level groups} {
  global rows period uncertainty
  set worst {}
  foreach row $rows {
    lassign $row row_level name row_group row_direction pin_count timed_count instance_latency \
      instance_early_latency row_worst
    if {$row_level ne $level || $row_group ni $groups || ![dict exists $row_worst arrival]} continue
    set direction $row_direction
    foreach {key better} {arrival max required min early min} {
      set reference [expr {$key eq "early" ? $instance_early_latency : $instance_latency}]
      set value [expr {[dict get $row_worst $key] - $reference}]
      if {![dict exists $worst $key] || ($better eq "max" ? $value > [lindex [dict get $worst $key] 0] : $value < [lindex [dict get $worst $key] 0])} {
        dict set worst $key [list $value $name]
      }
    }
  }
  if {[dict size $worst] == 0} {
    return ""
  }
  lassign [dict get $worst arrival] arrival arrival_instance
  lassign [dict get $worst required] required required_instance
  lassign [dict get $worst early] early early_instance
  set middle [expr {($arrival + $required) / 2.0}]
  if {$direction eq "input"} {
    set budget $middle
  } else {
    set budget [expr {$period - [dict get $uncertainty $level] - $middle}]
  }
  format "flat budget %s %s %s: %d ps, arrival %.1f ps (%s), required %.1f ps (%s), margin %.1f ps each side, earliest change %.1f ps (%s)" \
    $level [join $groups " "] $direction [expr {int(ceil($budget / 5.0)) * 5}] $arrival $arrival_instance \
    $required $required_instance [expr {($required - $arrival) / 2.0}] $early $early_instance
}

# The lane streams into the angle partition share one budget.
set shared_budgets {
  cfar_angle {{sum0_* sum1_* sum2_* sum3_*} func}
}

set budgets {}
foreach level $partitions {
  foreach {group group_mode} [dict get $port_groups $level] {
    if {$group_mode eq $mode} {
      lappend budgets [group_budget $level [list [join $group ,]]]
    }
  }
  if {[dict exists $shared_budgets $level]} {
    foreach {groups group_mode} [dict get $shared_budgets $level] {
      if {$group_mode eq $mode} {
        lappend budgets [group_budget $level $groups]
      }
    }
  }
}
set budgets [lsearch -all -inline -not -exact $budgets ""]

# insertion delay of each level and skew across them, from the late arrivals
set clock_lines {}
set lowest inf
set highest -inf
set means {}
dict for {owner range} $late_range {
  lassign $range level_lowest level_highest sum
  set mean [expr {$sum / [dict get $register_count $owner]}]
  lappend means $mean
  lappend clock_lines [format "%s %.1f to %.1f ps (mean %.1f)" $owner $level_lowest $level_highest $mean]
  set lowest [expr {min($lowest, $level_lowest)}]
  set highest [expr {max($highest, $level_highest)}]
}
set clock_summary [format "flat clock %s %s: insertion %s; skew %.1f ps over all registers, %.1f ps between the levels' means" \
  $stage $session [join $clock_lines {, }] [expr {$highest - $lowest}] \
  [expr {[tcl::mathfunc::max {*}$means] - [tcl::mathfunc::min {*}$means]}]]

set report [open $report_path a]
foreach channel [list stdout $report] {
  puts $channel $summary
  dict for {owner value} $latency {
    puts $channel [format "mean clock arrival at the registers of %s: %.1f ps, early %.1f ps" \
      $owner $value [dict get $early_latency $owner]]
  }
  if {$::clock_tree_built} {
    puts $channel $clock_summary
  }
  foreach key [lsort [dict keys $register_slack]] {
    lassign $key owner side
    puts $channel [format "worst %s slack at the registers of %s: %.1f ps" \
      [expr {$side eq "max" ? "setup" : "hold"}] $owner [dict get $register_slack $key]]
  }
  puts $channel [join $budgets \n]
}
close $report

if {$setup_wns < 0 || $hold_wns < 0} {
  error "negative slack: $summary"
}
