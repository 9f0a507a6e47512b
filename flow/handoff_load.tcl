set corners $::env(CORNER)
source [file join [file dirname [info script]] platform.tcl]

source [file join $flow_dir timer_warnings.tcl]

# partitions, as macros of the top
if {[info exists ::env(BLOCK_LEFS)]} {
  foreach lef $::env(BLOCK_LEFS) {
    read_lef $lef
  }
  foreach lib $::env(BLOCK_LIBS) {
    read_liberty $lib
  }
}

# netlist and parasitics
utl::teeStringBegin
read_verilog $::env(NETLIST)
link_design $design(top)
read_spef $::env(SPEF)
fail_on_warnings [utl::teeStringEnd] "reading $::env(NETLIST) and $::env(SPEF)"

with_output_to_variable annotation {report_parasitic_annotation}
puts [string trim $annotation]
