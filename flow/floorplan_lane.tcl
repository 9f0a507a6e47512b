source [file join [file dirname [info script]] platform.tcl]
source [file join $flow_dir pins.tcl]
source [file join $flow_dir die_partition.tcl]

proc instances_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [list [$inst getName] $inst]
    }
  }
  set sorted {}
  foreach entry [lsort -dictionary -index 0 $found] {
    lappend sorted [lindex $entry 1]
  }
  return $sorted
}

# cube banks
# Each pair stands back to back with its pins on the outer faces, and the three 10 um
# channels between and beside the pairs take the pin logic and the hold buffers. The
# block is flush with the outer edge, so the write landing above it is short. Stacked
# banks keep a small gap, because a wire into the lowest pin of the upper bank breaks
# M4 spacing to the obstruction of an abutting lower one.
set banks [instances_of $floorplan(bank_master)]
if {[llength $banks] != 8} {
  error "expected 8 $floorplan(bank_master), found [llength $banks]"
}
set bank_master [[lindex $banks 0] getMaster]
set bank_width [microns [$bank_master getWidth]]
set bank_height [microns [$bank_master getHeight]]
set channel $floorplan(bank_channel)
set pair_width [expr {2 * $bank_width}]
set outer_column_x [expr {$width - $margin - $channel - $pair_width}]
set inner_column_x [expr {$outer_column_x - $channel - $pair_width}]

set index 0
foreach bank $banks {
  set column [expr {$index / 4}]
  set row [expr {($index / 2) % 2}]
  set side [expr {$index % 2}]
  set x [expr {($column == 0 ? $inner_column_x : $outer_column_x) + $side * $bank_width}]
  set y [expr {$floorplan(bank_south) + $row * ($bank_height + $floorplan(bank_gap))}]
  place_macro -macro_name [$bank getName] -location [list $x $y] -orientation [expr {$side ? "MY" : "R0"}]
  $bank setPlacementStatus FIRM
  incr index
}
set bank_west [expr {$inner_column_x - $channel}]
set bank_north [expr {$floorplan(bank_south) + 2 * $bank_height + $floorplan(bank_gap)}]
puts [format "banks: %.3f to %.3f in x, %.3f to %.3f in y" \
  $bank_west [expr {$width - $margin}] $floorplan(bank_south) $bank_north]

# column-sum RAMs, pins facing the sum logic
set colsums [instances_of $floorplan(colsum_master)]
if {[llength $colsums] != 2} {
  error "expected 2 $floorplan(colsum_master), found [llength $colsums]"
}
set y $floorplan(colsum_south)
foreach ram $colsums {
  place_macro -macro_name [$ram getName] -location [list $floorplan(colsum_x) $y] -orientation MY
  $ram setPlacementStatus FIRM
  set y [expr {$y + [microns [[$ram getMaster] getHeight]] + $floorplan(colsum_gap)}]
}
set colsum_north [expr {$y - $floorplan(colsum_gap)}]

foreach inst [concat $banks $colsums] {
  lassign [$inst getLocation] x y
  puts [format "  %-40s %-4s %8.3f %8.3f" [$inst getName] [$inst getOrient] [microns $x] [microns $y]]
}

# taps and power grid
source [file join $flow_dir pdn_partition.tcl]

# pins
if {$floorplan(ft_out_south) < $colsum_north} {
  error "ft_out_* pins start at $floorplan(ft_out_south) um, under the column-sum RAMs ($colsum_north um)"
}
set sum_span [place_bus [bus_ports sum] west $floorplan(bus_layer) $floorplan(sum_south) $floorplan(bus_pitch_tracks)]
place_bus [bus_ports ft_in] east $floorplan(bus_layer) $floorplan(sum_south) $floorplan(bus_pitch_tracks)
set ft_out_span [place_bus [bus_ports ft_out] west $floorplan(bus_layer) $floorplan(ft_out_south) $floorplan(bus_pitch_tracks)]
if {[lindex $ft_out_span 1] >= $floorplan(sum_south)} {
  error "ft_out_* pins reach [lindex $ft_out_span 1] um, into sum_* at $floorplan(sum_south) um"
}
puts [format "pins: sum_* and ft_in_* %.3f to %.3f um, ft_out_* %.3f to %.3f um" {*}$sum_span {*}$ft_out_span]

# The write bus lands over the bank block, and the windows and test controls over the
# read and sum logic beside it.
place_north_pin clk $floorplan(north_layer) [expr {$width / 2.0}]
place_scan_pins $floorplan(north_layer) [list $margin [expr {$width - $margin}]] $design(scan_chains)
place_listed_north_pins $floorplan(north_layer) $floorplan(north_pins)

# scan flops
source [file join $flow_dir scan_swap.tcl]

write_db [file join $results floorplan.odb]
write_def [file join $results floorplan.def]
report_design_area
