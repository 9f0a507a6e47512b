source [file join [file dirname [info script]] common.tcl]

# design
set design(top) cfar_top
set design(cells_per_cycle) 4
set design(macros) {fakeregfile_32x46}
set design(lane) cfar_lane
set design(angle) cfar_angle
set design(fifo) fakeregfile_32x46
set design(scan_chains) 12

# floorplan
# The die follows from the abstracts: along x the end strips, four lanes, four channels
# and the angle partition, along y the lanes and the north strip. The angle partition
# hangs from the north strip and leaves the south strip for the output registers.
set floorplan(north_strip) 12.0
set floorplan(end_strip) 6.0
set floorplan(channel) 12.0
set floorplan(south_strip_min) 12.0
set floorplan(block_halo) 1.0
set floorplan(fifo_halo) 1.0
# The FIFO stands between the VDD bump at the channel's south end and the VSS bump above
# it, so that both rails reach it over short M9 straps.
set floorplan(fifo_south) 15.8
set floorplan(west_orientation) MY
set floorplan(east_orientation) R0
set floorplan(angle_orientation) R0
set floorplan(fifo_orientation) R0
set floorplan(track_margin) 0.048

# end strips
set floorplan(tie_separation) 1.0

# pins
# North and south pins are on M7, because the M5 straps' vias at the last row's rail
# stand too close to pins on M5.
set floorplan(pin_layer_horizontal) M4
set floorplan(pin_layer_vertical) M7
set floorplan(cube_span) {0.3333 0.6667}
set floorplan(control_span) 20.0
set floorplan(pin_corner_keepout) 2.0
set floorplan(pin_min_tracks) 2

# power grid
set pdn(rail_width) 0.018
set pdn(m5_width) 0.12
set pdn(m5_pitch) 2.16
set pdn(m5_offset) 1.0
set pdn(fifo_m5_width) 0.312
set pdn(fifo_m5_pitch) 1.08
set pdn(fifo_m5_offset) 0.6
set pdn(m6_width) 0.288
set pdn(m6_pitch) 2.16
set pdn(m6_offset) 1.2
# M9 straps 1 um apart, the deck's least spacing for wide M9
set pdn(top_width) 1.5
set pdn(top_pitch) 5.0
set pdn(top_offset) 2.0
set pdn(m8_width) 1.6
set pdn(partition_m8_pitch) 60.0
# pdngen spaces V6 and V8 cuts closer than the kit allows, so the stacks to M9 get this
# cut pitch in x and y.
set pdn(cut_pitch) {0.34 0.114}
# M7 is a vertical layer at most 640 nm wide, so the stacks' M7 landings take two columns
# of cuts (628 nm); four columns made them 1.3 um wide.
set pdn(stack_columns) 2
# um: a stack's V8 via nearer than this to a larger V8 via is left out (see pdn_top.tcl)
set pdn(stack_gap) 0.2
set pdn(m8_resistance) 8.4e-3
set pdn(m9_resistance) 8.9e-3

# bumps
# 16 um pads, VDD and VSS alternating. The grid starts over the west lane's middle, and
# across it takes the pitch that brings a column within 2 um of every other lane's middle
# (149.376 um to the next lane, 404.928 um across u_angle). Along, the least pitch that
# gives the die's height six rows.
set pdn(bump_pitch_x) 25.2
set pdn(bump_pitch_y) 24.4
set pdn(bump_lane_offset) 3.5
set pdn(bump_size) 16.0
set pdn(source_step) 2.0

# placement
set place(density) 0.60
set place(scan_chain_max) 400
set place(scan_port_first) 100
# The top's logic lies in the strips and channels around the partitions, so its spare
# groups stand in one line along the middle of each.
set spares(pitch) 16.0
set spares(regions) strips

# clock tree
# Times in ps. The record FIFO's clock pins are gated in record_ram, each with a buffer
# of its own, of the size in the list that lands it nearest the registers' mean arrival.
set cts(macro_clock_pins) {wclk rclk}
set cts(macro_clock_gates) {wclk u_write_clock_gate.u_icg rclk u_read_clock_gate.u_icg}
set cts(macro_gate_enables) {u_record_fifo.u_record_ram.*_clock_gate.u_icg/ENA}
set cts(macro_buffer) BUFx4f_ASAP7_75t_L
set cts(macro_buffers) {BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}

# partition trunk
# Repeaters at most this many um apart on the north strip, and a branch buffer this far
# from the split point towards each lane's pin (0 at the split, 1 at the pin). The last
# delay buffers in front of u_angle and of the register tree take the sizes that land
# their registers.
set cts(trunk_root) BUFx16f_ASAP7_75t_L
set cts(trunk_buffer) BUFx16f_ASAP7_75t_L
set cts(repeater_distance) 140.0
set cts(branch_buffer) BUFx16f_ASAP7_75t_L
set cts(branch_position) 0.5
set cts(pad_buffer) BUFx4_ASAP7_75t_L
set cts(pad_buffers) {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx5_ASAP7_75t_L BUFx6f_ASAP7_75t_L}
set cts(angle_pads_max) 16
set cts(pads_landed) 3
# Spacing of the trunk's wires, in um or times the layer's own. The strip's M6 supply
# straps lie 1.08 um apart, and a trunk wire routed next to one carries about 15% more
# capacitance, so 0.2 um keeps it in the middle of the gap. The wide M4 spacing keeps
# the trunk off M4, whose wires have 1.7 times M6's resistance.
set cts(trunk_wire_spacing) {M2:M3 *2 M4 0.6 M5 *2 M6 0.2 M7 *2}

set cts(delay_buffer) BUFx2_ASAP7_75t_L
set cts(delay_buffers_max) 12
set cts(delay_tolerance) 8

# register tree
# Tree buffers take sizes from the list while their registers lie outside the window
# (ps) around the registers' mean. Routed, the clock nets west of the port in the north
# strip carry about 12% more wire capacitance than estimated, and their registers come
# 7 to 8 ps later against the east half's than the tree stage sees. The wider spacing on
# the upper half of the levels took 2 to 3 ps off the routed spread.
set cts(register_ndr) half
set cts(branch_buffers) {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L
  BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set cts(branch_window) 5.0
# Hold repair stops at its margin, and with the partitions' 10 ps the top's worst hold
# came to +10.0 ps, so the top keeps 0.2 ps more.
set cts(hold_margin) 10.2

# routing
# Partitions own M1 to M6, so top nets cross them on M7 only.
set route(max_layer) M7
# Above M3 the strip's wires are long and its cells' pins few, so these layers keep more
# of their tracks for the global route.
set route(upper_layers) M4-M7

# spare flop tree on the routed wires
# Its buffers take sizes from the list until every spare flop lies this many ps inside
# the registers' arrivals at SS and FF, in at most this many rounds of routing.
set route(spare_margin) 2.0
set route(spare_rounds) 2
set route(spare_buffers) {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx4f_ASAP7_75t_L BUFx5_ASAP7_75t_L
  BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L
  BUFx24_ASAP7_75t_L}
