source [file join [file dirname [info script]] platform.tcl]
source [file join $flow_dir pins.tcl]
source [file join $flow_dir die_partition.tcl]

# taps and power grid
source [file join $flow_dir pdn_partition.tcl]

# pins
set layer $floorplan(bus_layer)
set pitch $floorplan(bus_pitch_tracks)
set spans {}
lappend spans sum0 [place_bus [bus_ports sum0] west $layer $floorplan(feedthrough_south) $pitch]
lappend spans sum1 [place_bus [bus_ports sum1] west $layer $floorplan(sum_south) $pitch]
lappend spans sum3 [place_bus [bus_ports sum3] east $layer $floorplan(feedthrough_south) $pitch]
lappend spans sum2 [place_bus [bus_ports sum2] east $layer $floorplan(sum_south) $pitch]
lappend spans rec [place_bus [concat [bus_ports rec] rec_last rec_ready] east $layer $floorplan(record_south) $pitch]
foreach {bus span} $spans {
  puts [format "pins: %s_* %.3f to %.3f um" $bus {*}$span]
}
if {[lindex [dict get $spans sum0] 1] >= $floorplan(sum_south)} {
  error "sum0_* pins reach into sum1_*"
}
if {[lindex [dict get $spans rec] 1] >= $floorplan(feedthrough_south)} {
  error "rec_* pins reach into sum3_*"
}

place_north_pin clk $floorplan(north_layer) [expr {$width / 2.0}]
place_scan_pins $floorplan(north_layer) [list $margin [expr {$width - $margin}]] $design(scan_chains)
place_listed_north_pins $floorplan(north_layer) $floorplan(north_pins)

# scan flops
source [file join $flow_dir scan_swap.tcl]

write_db [file join $results floorplan.odb]
write_def [file join $results floorplan.def]
report_design_area
