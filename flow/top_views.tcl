set view $::env(VIEW)
if {$view ne "abstract"} {
  set corners $view
}
source [file join [file dirname [info script]] platform.tcl]
source [file join $flow_dir timing.tcl]

read_db $::env(TOP_DB)

# abstract
# The SoC grid joins the top's M9 straps, so the supply pins become those straps in place
# of the rail ends that the power grid stage left as pins. The database is not written.
if {$view eq "abstract"} {
  set block [ord::get_db_block]
  set strap_layer [[ord::get_db_tech] findLayer M9]
  foreach net_name {VDD VSS} {
    set bterm [$block findBTerm $net_name]
    foreach bpin [$bterm getBPins] {
      odb::dbBPin_destroy $bpin
    }
    set count 0
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [$box getTechLayer] ne $strap_layer} continue
        set bpin [odb::dbBPin_create $bterm]
        odb::dbBox_create $bpin $strap_layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        $bpin setPlacementStatus FIRM
        incr count
      }
    }
    if {$count == 0} {
      error "$net_name has no strap on M9"
    }
    puts "abstract: $net_name pins on $count M9 straps"
  }
  write_abstract_lef -bloat_occupied_layers $::env(OUTPUT)
} else {
  # timing view at one corner, the partitions as their own views
  foreach lib $::env(BLOCK_LIBS) {
    read_liberty $lib
  }
  read_spef $::env(SPEF)
  set ::clock_tree_built 1
  read_constraints $::env(VIEW_SDC)
  write_timing_model -library_name $design(top)_$view $::env(OUTPUT)

  # port slacks for the view's check
  # Every port delay counts from the clock edge at clk and is 0, so an input's setup slack
  # is the latest arrival that it allows, and an output's is the period less the
  # uncertainty and its arrival.
  set clock [get_clocks clk]
  set data_inputs [all_inputs -no_clocks]
  unset_input_delay -clock $clock $data_inputs
  unset_output_delay -clock $clock [all_outputs]
  set_input_delay -clock $clock 0 $data_inputs
  set_output_delay -clock $clock 0 [all_outputs]

  source [file join $flow_dir slack_figure.tcl]

  set table [open $::env(FIGURES) w]
  puts $table [join {port direction setup hold} \t]
  set ports [lsort -dictionary [lmap port [concat $data_inputs [all_outputs]] {get_full_name $port}]]
  foreach port $ports {
    set pin [get_ports $port]
    set direction [get_property $pin direction]
    set setup [slack_figure [get_property $pin slack_max]]
    set hold [slack_figure [get_property $pin slack_min]]
    puts $table [join [list $port $direction $setup $hold] \t]
  }
  close $table

  set report [file join $results views_$view.rpt]
  report_checks -path_delay max -from [get_ports {s_axis_cube_tdata[0]}] -format full_clock_expanded > $report
  report_checks -path_delay min -from [get_ports {s_axis_cube_tdata[0]}] -format full_clock_expanded >> $report
  report_checks -path_delay max -to [get_ports {m_axis_det_tdata[0]}] -format full_clock_expanded >> $report
  report_checks -path_delay min -to [get_ports {m_axis_det_tdata[0]}] -format full_clock_expanded >> $report
}
