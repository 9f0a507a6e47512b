lassign $argv level cells_per_cycle out_dir
set sources [lrange $argv 3 end]
if {$level eq "" || $out_dir eq "" || [llength $sources] == 0} {
  error "usage: gatesyn tools/synth.tcl LEVEL CELLS_PER_CYCLE OUT_DIR SOURCES.."
}
file mkdir $out_dir

set_thread_count 4

# libraries
# Regular Vt comes first and sets the units (ps, fF). Low and super-low Vt serve the late
# paths, and synth_counts.txt gives the super-low share. The macros' Liberty is in ns and
# goes last.
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
set cell_libs {}
foreach vt {RVT LVT SLVT} {
  lappend cell_libs \
    $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib \
    $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
    $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
}
set macro_libs {}
foreach macro {fakeram_256x64 fakeregfile_64x64 fakeregfile_32x46} {
  lappend macro_libs $lib_dir/$macro.lib
}
read_liberty [concat $cell_libs $macro_libs]

set library_list [open $out_dir/synth_libs.txt w]
puts $library_list [join [concat $cell_libs $macro_libs] \n]
close $library_list

read_lef -tech $::env(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $::env(PLATFORM_DIR)/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram_256x64 fakeregfile_64x64 fakeregfile_32x46} {
  read_lef $::env(PLATFORM_DIR)/lef/$macro.lef
}
flow_source $::env(PLATFORM_DIR)/setRC.tcl

# cells
# Every register must become a DFFHQN flop, which the floorplan step swaps for its SDFH scan
# twin. DFFHQx4, the falling-edge, set-reset and latch cells have no such twin. Clock gates
# are not inferred, so ICG cells come only from the RTL's clock_gate wrapper.
set_dont_use {
  *x1p*_ASAP7* *xp*_ASAP7*
  DFFHQx4_* DFFLQ* DFFASRHQNx1_* DHLx* DLLx*
  SDF*
}

# design
read_rtl -top $level
if {$level eq "cfar_top"} {
  # the partitions are hardened apart and stay instances here
  read_rtl -blackbox cfar_lane -blackbox cfar_angle
}
read_rtl $sources

# registers
# Keep every register of the RTL under its own name and polarity, also where it is constant
# or equal to another, so that the sign-off RTL comparison and eqcheck can pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# hierarchy
# Submodules stay apart in the reports, and the netlist is written flat with their paths.
set_keep_hierarchy -all -min_size 200 -across

# constraints
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# The port budgets count from the registers' mean clock arrival, as the clock of an ideal
# tree does. Without a latency here the estimate's tree would be taken off every output.
set_clock_latency 0 [get_clocks clk]

# The flops become SDFH scan flops after synthesis, whose D setup is 13 ps longer. The
# extra 20 ps of uncertainty keeps that room on every register path.
set_clock_uncertainty -setup 48 [get_clocks clk]

# clock gates
# The RTL's clock gates stay as placed, also those that a parameter leaves always enabled.
set clock_gates [get_cells -hierarchical *u_icg]
if {[llength $clock_gates] > 0} {
  set_dont_touch $clock_gates
}

synthesize -stages $out_dir/stages

set mapped_gates [get_cells -filter "ref_name =~ ICG*" *]
if {[llength $mapped_gates] != [llength $clock_gates]} {
  error "the RTL places [llength $clock_gates] clock gates, the netlist holds [llength $mapped_gates]"
}

write_netlist -flat -paths $out_dir/synth.v

# The partitions take their size from the sizing package, as the top does, and must stay
# instances of their own names.
if {$level eq "cfar_top"} {
  set netlist [open $out_dir/synth.v r]
  set boxes [regexp -all {\m(cfar_lane|cfar_angle) u_} [read $netlist]]
  close $netlist
  if {$boxes != 5} {
    error "expected 5 partition instances in $out_dir/synth.v, found $boxes"
  }
}

# reports
report_results > $out_dir/synth_results.txt
report_estimate -path_count 4 > $out_dir/synth_estimate.txt
report_checks -path_count 10 -format end > $out_dir/synth_ends.txt
report_checks > $out_dir/synth_worst_path.txt
report_cell_usage > $out_dir/synth_cells.txt
report_check_types > $out_dir/synth_electrical.txt
report_memories > $out_dir/synth_memories.txt
write_register_record -flat $out_dir/synth_registers.tsv

# counts
# Standard cells only: macros and the partitions' boxes are counted apart.
set cells 0
set flops 0
set slvt 0
set area 0.0
set macros 0
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  if {![string match *_ASAP7_75t_* $master]} {
    incr macros
    continue
  }
  incr cells
  if {[string match DFF* $master] || [string match SDF* $master]} {
    incr flops
  }
  if {[string match *_SL $master]} {
    incr slvt
  }
  set area [expr {$area + [get_property $cell area]}]
}
set counts [open $out_dir/synth_counts.txt w]
puts $counts "level $level"
puts $counts "cells_per_cycle $cells_per_cycle"
puts $counts "cells $cells"
puts $counts "flops $flops"
puts $counts "macros $macros"
puts $counts [format "area_um2 %.1f" $area]
puts $counts [format "slvt_share %.3f" [expr {$cells > 0 ? double($slvt) / $cells : 0.0}]]
puts $counts [format "worst_slack_ps %.1f" [worst_slack]]
close $counts
