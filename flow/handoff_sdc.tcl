source [file join [file dirname [info script]] handoff_load.tcl]

set corner $::env(CORNER)
set sdc $::env(SDC)
set helper $::env(SDC_HELPER)

# project constraints, as the routed layout is timed
set ::clock_tree_built 1
read_sdc $sdc

set channel [open $sdc]
set text [read $channel]
close $channel

# The helper sets every clock propagated once the tree is built, so that line takes its place.
set propagated {}
foreach clock [all_clocks] {
  if {[$clock is_propagated]} {
    lappend propagated [get_name $clock]
  }
}
if {[llength $propagated] == 0} {
  error "no clock is propagated after $sdc is read"
}
set lines {}
set sourced 0
foreach line [split $text \n] {
  if {[regexp {^\s*source\s+(\S+)\s*$} $line -> path] && $path eq $helper} {
    lappend lines "# clock arrival at $corner" "set_propagated_clock \[get_clocks {$propagated}\]"
    incr sourced
  } else {
    lappend lines $line
  }
}
if {$sourced == 0} {
  error "$sdc does not source $helper"
}
set text [join $lines \n]

# The register clock pin that at_mean_arrival picks for this corner's session becomes the
# reference pin, so the port delays keep counting from the mean clock arrival.
foreach {call clock_name} [regexp -all -inline {\[at_mean_arrival\s+(\w+)\]} $text] {
  set arrival [at_mean_arrival $clock_name]
  if {[lindex $arrival 2] ne "-reference_pin"} {
    error "$clock_name reaches no register through a built tree"
  }
  set pin_name [get_full_name [lindex $arrival 3]]
  set found [get_pins $pin_name]
  if {[llength $found] != 1 || [get_full_name $found] ne $pin_name || [regexp {[{}\\]} $pin_name]} {
    error "the reference pin $pin_name can't be named in braces and found again"
  }
  set words [format {[list -clock %s -reference_pin [get_pins {%s}]]} $clock_name $pin_name]
  set text [string map [list $call $words] $text]
  puts [format "%s: reference pin %s, mean arrival %.1f ps" $clock_name $pin_name [mean_clock_arrival $clock_name]]
}

if {[regexp {at_mean_arrival|mean_clock_arrival|clock_arrival::} $text word]} {
  error "$sdc uses $word of the helper, which is not resolved here"
}

set output [open $::env(OUTPUT) w]
puts $output "# $design(top), mode $::env(MODE) at $corner, written by flow/handoff_sdc.tcl from $sdc with the clock arrival resolved"
puts -nonewline $output $text
close $output
