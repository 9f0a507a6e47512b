set corners {SS FF}
source [file join [file dirname [info script]] platform.tcl]
source [file join $flow_dir timing.tcl]
source [file join $flow_dir macro_clocks.tcl]

read_db [file join $results place.odb]
read_constraints $::env(SDC)
set_dont_use $design(dont_use)
set_dont_use $design(setup_cells)
set block [ord::get_db_block]

# macro clock buffers
# Every macro clock pin is gated in its wrapper, and ICGx1 cannot drive the pin's 25 fF
# within the macros' 227 ps transition, so each pin gets a buffer of its own here.
set macro_buffers [buffer_macro_clocks $block $cts(macro_clock_pins) $cts(macro_clock_gates) $cts(macro_buffer)]
global_connect
detailed_placement

# clock tree
clock_tree_synthesis -root_buf $cts(root_buffer) -buf_list $cts(buffers) \
  -max_skew $cts(max_skew) -sink_clustering_size $cts(cluster_size) \
  -sink_clustering_max_diameter $cts(cluster_diameter)
detailed_placement

# macro pins within the register skew
set ::clock_tree_built 1
estimate_parasitics -placement
land_macro_clocks $macro_buffers $cts(macro_buffers) clk SS
detailed_placement
fix_macro_clock_cells $macro_buffers
estimate_parasitics -placement
check_macro_clocks $block $cts(macro_clock_pins) $cts(macro_clock_gates) clk SS

# port budgets count from the tree's mean arrival from here on
# The constraints take the mean arrival when they are read, so the wires are estimated
# first, and once more for the port loads that they set.
estimate_parasitics -placement
read_constraints $::env(SDC)
estimate_parasitics -placement

source [file join $flow_dir cts_repair.tcl]
set report_path [file join $results cts.rpt]
set line [format "cts: mean insertion %.1f ps at SS, target %.1f ps" [mean_clock_arrival clk SS] $cts(insertion_target)]
puts $line
set report [open $report_path a]
puts $report $line
close $report

# macro clocks and their gates after repair
check_macro_clocks $block $cts(macro_clock_pins) $cts(macro_clock_gates) clk SS $report_path
report_macro_gate_slacks $cts(macro_gate_enables) "macro clock gates" $report_path

report_clock_latency >> $report_path
report_clock_skew >> $report_path
write_db [file join $results cts.odb]
write_def [file join $results cts.def]
