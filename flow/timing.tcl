# constraints and wire models, once a design is loaded
# The kit's clock wire estimate is far above M5's, on which the trees are routed.
proc read_constraints {sdc} {
  global design platform_dir
  read_checked_sdc $sdc
  source [file join $platform_dir setRC.tcl]
  set_wire_rc -clock -layer $design(clock_wire_layer)
}

# The object queries only warn on a pattern that matches nothing, and the constraint
# then silently covers less. While the SDC is read, each query is replaced by one that
# tries every pattern alone and notes those that match nothing, unless -quiet is given.
# Queries by -of_objects are left alone.
namespace eval sdc_check {
  variable queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells get_lib_pins}
  variable unmatched {}
}

proc sdc_check::query {command args} {
  variable unmatched
  set options {}
  set patterns {}
  set check 1
  for {set index 0} {$index < [llength $args]} {incr index} {
    set word [lindex $args $index]
    switch -- $word {
      -quiet - -of_objects {
        set check 0
        lappend options $word
        if {$word eq "-of_objects"} {
          lappend options [lindex $args [incr index]]
        }
      }
      -filter - -hsc {
        lappend options $word [lindex $args [incr index]]
      }
      -hierarchical - -regexp - -nocase {
        lappend options $word
      }
      default {
        lappend patterns {*}$word
      }
    }
  }
  if {$check} {
    foreach pattern $patterns {
      if {[llength [sdc_check::original_$command {*}$options -quiet $pattern]] == 0} {
        lappend unmatched "$command $pattern"
      }
    }
  }
  return [sdc_check::original_$command {*}$args]
}

proc read_checked_sdc {sdc} {
  set sdc_check::unmatched {}
  foreach command $sdc_check::queries {
    rename ::$command ::sdc_check::original_$command
    interp alias {} ::$command {} ::sdc_check::query $command
  }
  try {
    read_sdc $sdc
  } finally {
    foreach command $sdc_check::queries {
      interp alias {} ::$command {}
      rename ::sdc_check::original_$command ::$command
    }
  }
  if {[llength $sdc_check::unmatched] > 0} {
    error "patterns in $sdc that match nothing: [join $sdc_check::unmatched {, }]"
  }
}

# Hold repair pads the shift paths too. scan_en is freed and the false paths of the scan
# ports are lifted while the body runs, then set again as the SDC has them. Shift mode
# gives these ports the same hold budgets, and scan_en the earliest arrival of 0 that
# it has there.
proc with_shift_paths {body} {
  unset_case_analysis [get_ports scan_en]
  set_input_delay {*}[at_mean_arrival clk] -min 0 [get_ports scan_en]
  unset_path_exceptions -from [get_ports scan_in*]
  unset_path_exceptions -to [get_ports scan_out*]
  uplevel 1 $body
  set_false_path -from [get_ports scan_in*]
  set_false_path -to [get_ports scan_out*]
  set_case_analysis 0 [get_ports scan_en]
}

# Setup repair may take the cells of design(setup_cells), which every other step leaves
# alone: super-low Vt on a late path is cheaper in area than a larger cell or a buffer, but
# as a port or hold buffer it only makes short paths faster. Setup repair also sizes cells
# on paths that meet, spare flops among them, and these must keep their master. They are
# held only while it runs, since a dont_touch flop stops the tree builder and hold repair
# may need to pad their scan inputs.
proc repair_setup {} {
  global design
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match spare_* [$inst getName]] && [[$inst getMaster] isSequential]} {
      lappend flops [$inst getName]
    }
  }
  if {[llength $flops] > 0} {
    set_dont_touch [get_cells $flops]
  }
  unset_dont_use $design(setup_cells)
  set_dont_use $design(dont_use)
  repair_timing -setup
  set_dont_use $design(setup_cells)
  if {[llength $flops] > 0} {
    unset_dont_touch [get_cells $flops]
  }
}

proc report_stage {stage} {
  global results
  set path [file join $results $stage.rpt]
  report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $path
  report_checks -path_delay min -group_path_count 5 -format full_clock_expanded >> $path
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $path
  report_design_area >> $path
  foreach side {max min} {
    set line [format "%s: worst %s slack %.1f ps, total negative %.1f ps" $stage \
      [expr {$side eq "max" ? "setup" : "hold"}] [worst_slack -$side] [total_negative_slack -$side]]
    puts $line
    set report [open $path a]
    puts $report $line
    close $report
  }
  report_design_area
}
