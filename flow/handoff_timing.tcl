source [file join [file dirname [info script]] handoff_load.tcl]

# constraints
# The project's own constraints need the tree marked as built for the helper. Every other
# file that is opened or sourced while the constraints are read is noted.
if {$::env(SDC_KIND) eq "project"} {
  set ::clock_tree_built 1
}
set files_read {}
proc note_file {command operation} {
  set path [expr {[lindex $command 0] eq "open" ? [lindex $command 1] : [lindex $command end]}]
  lappend ::files_read [file normalize $path]
}
trace add execution open enter note_file
trace add execution source enter note_file
utl::teeStringBegin
read_sdc $::env(SDC)
set log [utl::teeStringEnd]
trace remove execution open enter note_file
trace remove execution source enter note_file

set folder [file normalize $::env(HANDOFF)]
set outside {}
foreach path [lsort -unique $files_read] {
  if {$path ne [file normalize $::env(SDC)] && [string first $folder/ $path] != 0} {
    lappend outside $path
  }
}
set warnings [llength [timer_warnings $log]]

# figures, in the constraints' time unit
proc worst {side args} {
  set slacks [lmap end [find_timing_paths -path_delay $side {*}$args] {$end slack}]
  if {[llength $slacks] == 0} {
    return none
  }
  format %.6f [sta::time_sta_ui [tcl::mathfunc::min {*}$slacks]]
}
set figures [dict create \
  setup_wns [format %.6f [worst_slack -max]] \
  setup_tns [format %.6f [total_negative_slack -max]] \
  hold_wns [format %.6f [worst_slack -min]] \
  hold_tns [format %.6f [total_negative_slack -min]] \
  input_setup [worst max -from [all_inputs]] \
  input_hold [worst min -from [all_inputs]] \
  output_setup [worst max -to [all_outputs]] \
  output_hold [worst min -to [all_outputs]] \
  sdc_warnings $warnings \
  files_outside [join $outside ,]]

set output [open $::env(FIGURES) w]
puts $output [join [dict keys $figures] \t]
puts $output [join [dict values $figures] \t]
close $output
puts "$::env(SDC_KIND) constraints $::env(SDC) at $::env(CORNER): $figures"
