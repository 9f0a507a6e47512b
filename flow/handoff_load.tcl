set corners $::env(CORNER)
source [file join [file dirname [info script]] platform.tcl]

# The timer's warnings while the netlist and parasitics are read mean a cell, pin or
# net that did not match, which leaves part of the design untimed.
proc fail_on_warnings {log what} {
  set warnings [regexp -all -inline -line {^\[WARNING STA-\d+\].*$} $log]
  if {[llength $warnings] > 0} {
    error "$what gave [llength $warnings] warnings, the first: [lindex $warnings 0]"
  }
}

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
