source [file join [file dirname [info script]] platform.tcl]
source [file join $flow_dir timing.tcl]

read_db $::env(SLACK_DB)
read_constraints $::env(SDC)
read_spef $::env(SPEF)

# worst setup slack of every endpoint at SS
set paths [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint]
set slacks {}
foreach path $paths {
  lappend slacks [get_property $path slack]
}
if {[llength $slacks] == 0} {
  error "no timed endpoint"
}
set slacks [lsort -real $slacks]
puts [format "endpoint slack: %d endpoints, worst %.1f ps" [llength $slacks] [lindex $slacks 0]]
foreach limit $::env(SLACK_LIMITS) {
  set below 0
  foreach slack $slacks {
    if {$slack < $limit} {
      incr below
    }
  }
  puts [format "endpoint slack: %d below %s ps (%.2f%%)" $below $limit [expr {100.0 * $below / [llength $slacks]}]]
}
