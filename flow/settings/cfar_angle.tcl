source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] partition.tcl]

# design
set design(top) cfar_angle
set design(macros) {}
set design(scan_chains) 20

# lane geometry, which the bus pins follow
set lane_settings [interp create]
$lane_settings eval [list source [file join [file dirname [info script]] cfar_lane.tcl]]
array set lane [$lane_settings eval {array get floorplan}]
interp delete $lane_settings

# floorplan
# The partition's north edge is level with the lanes'. It is shorter by the south strip,
# a whole number of 0.192 um steps so that its M4 and M6 tracks continue the lanes'.
# The width puts the routed cells, taps and hold buffers at 52% of the core.
set floorplan(south_strip) 12.288
set floorplan(width) 94.176
set floorplan(die) [list $floorplan(width) [expr {[lindex $lane(die) 1] - $floorplan(south_strip)}]]

# pins
# sum0_* and sum3_* meet the inner lanes' ft_out_*, sum1_* and sum2_* the channel
# registers that take the inner lanes' sum_*, all straight across the channels.
set floorplan(bus_layer) $lane(bus_layer)
set floorplan(bus_pitch_tracks) $lane(bus_pitch_tracks)
set floorplan(feedthrough_south) [expr {$lane(ft_out_south) - $floorplan(south_strip)}]
set floorplan(sum_south) [expr {$lane(sum_south) - $floorplan(south_strip)}]
set floorplan(record_south) 1.5
set floorplan(north_layer) M5
# The north pins keep the places of release 1.1's abstract (x of each pin's centre, in um),
# on which the top and its port table are built, whatever netlist the partition is rebuilt
# from.
source [file join [file dirname [info script]] cfar_angle_north_pins.tcl]

# power grid
set floorplan(rail_width) $lane(rail_width)
set floorplan(m5_width) $lane(m5_width)
set floorplan(m5_spacing) $lane(m5_spacing)
set floorplan(m5_pitch) $lane(m5_pitch)
set floorplan(m5_offset) $lane(m5_offset)
set floorplan(m6_width) $lane(m6_width)
set floorplan(m6_spacing) $lane(m6_spacing)
set floorplan(m6_pitch) $lane(m6_pitch)
set floorplan(m6_offset) $lane(m6_offset)

# placement
set place(density) 0.55
set spares(pitch) 16.0

# clock tree
# Most hold buffers pad the queue's entry-to-entry shifts and the lane inputs, and each ps
# of margin costs about 23 um2 of a core that the floorplan check holds to 53%.
set cts(hold_margin) 7

# routing
set route(max_layer) M6
# M6 takes the long buses along x and few pins, so it keeps more of its tracks for the
# global route.
set route(upper_layers) M6
