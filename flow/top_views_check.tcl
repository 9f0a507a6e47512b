read_lef $::env(TECH_LEF)
read_lef $::env(TOP_LEF)
read_liberty $::env(TOP_LIB)
read_verilog $::env(WRAPPER)
link_design $::env(WRAPPER_TOP)

# clock as the top's constraints set it
set channel [open $::env(VIEW_SDC)]
set sdc [read $channel]
close $channel
if {![regexp {create_clock\s.*-period\s+([0-9.]+)} $sdc -> period]
    || ![regexp {set_clock_uncertainty\s+-setup\s+([0-9.]+)} $sdc -> setup_uncertainty]
    || ![regexp {set_clock_uncertainty\s+-hold\s+([0-9.]+)} $sdc -> hold_uncertainty]} {
  error "$::env(VIEW_SDC) sets no clock period or uncertainty"
}
set_cmd_units -time ps -capacitance fF
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup $setup_uncertainty [get_clocks clk]
set_clock_uncertainty -hold $hold_uncertainty [get_clocks clk]
# The view's arcs start at the engine's clock pin and its tree delay is the pin's latency.
set_propagated_clock [get_clocks clk]

# the top's loads, case analysis, exceptions and whole-design derates, on each engine's
# ports
# The view's arcs are not derated, so the top's derates of all cells and nets are set
# again here. Those of the record FIFO's typical-only view name no cell of the wrapper,
# and the driving cells are left out, because the view takes the input slew as an index.
set engines [lsort [lmap cell [get_cells *] {get_full_name $cell}]]
if {[llength $engines] != 2} {
  error "the wrapper holds [llength $engines] instances, not two"
}
set constant {}
foreach line [split $sdc \n] {
  if {[regexp {^\s*set_timing_derate\s+-(early|late)\s+[0-9.]+\s+-(cell|net)_delay\s*$} $line]} {
    eval $line
    continue
  }
  if {![regexp {^\s*(set_load|set_case_analysis|set_false_path|set_max_delay)\M} $line]} continue
  foreach engine $engines {
    set prefix e[string index $engine end]_
    if {[regexp {^\s*set_case_analysis\s+\S+\s+\[get_ports \{?([^\]\}]+)\}?\]} $line -> name]} {
      lappend constant {*}[lmap port [get_ports $prefix$name] {get_full_name $port}]
    }
    eval [regsub -all {\[get_ports \{?([^\]\}]+)\}?\]} $line "\[get_ports ${prefix}\\1\]"]
  }
}

# every port delay 0 from the clock edge at clk, as in the top's own session
set clock [get_clocks clk]
set_input_delay -clock $clock 0 [all_inputs -no_clocks]
set_output_delay -clock $clock 0 [all_outputs]

source [file join [file dirname [info script]] slack_figure.tcl]

set table [open $::env(FIGURES) w]
puts $table [join {engine port direction setup hold} \t]
set ports [lsort -dictionary [lmap port [concat [all_inputs -no_clocks] [all_outputs]] {get_full_name $port}]]
foreach port $ports {
  set pin [get_ports $port]
  set direction [get_property $pin direction]
  # A port held by case analysis is not timed, as in the top, where the constant
  # reaches no register.
  if {$port in $constant} {
    set setup -
    set hold -
  } else {
    set setup [slack_figure [get_property $pin slack_max]]
    set hold [slack_figure [get_property $pin slack_min]]
  }
  regexp {^e(\d+)_(.*)$} $port -> engine name
  puts $table [join [list u_engine$engine $name $direction $setup $hold] \t]
}
close $table

set report [file join [file dirname $::env(FIGURES)] [file rootname [file tail $::env(FIGURES)]].rpt]
report_checks -path_delay max -from [get_ports {e1_s_axis_cube_tdata[0]}] -format full_clock_expanded > $report
report_checks -path_delay min -from [get_ports {e1_s_axis_cube_tdata[0]}] -format full_clock_expanded >> $report
report_checks -path_delay max -to [get_ports {e1_m_axis_det_tdata[0]}] -format full_clock_expanded >> $report
report_checks -path_delay min -to [get_ports {e1_m_axis_det_tdata[0]}] -format full_clock_expanded >> $report
