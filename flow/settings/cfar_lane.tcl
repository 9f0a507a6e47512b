source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] partition.tcl]

# design
set design(top) cfar_lane
set design(macros) {fakeram_256x64 fakeregfile_64x64}
set design(scan_chains) 20

# floorplan
# Width is a whole number of 0.432 um steps (sites, M3 and M5 tracks), height a whole
# number of rows. The inner edge is at x = 0.
set floorplan(die) {137.376 126.36}

# cube banks, two columns of two back-to-back pairs in the south of the outer part
set floorplan(bank_master) fakeram_256x64
set floorplan(bank_channel) 10.0
set floorplan(bank_south) 2.16
set floorplan(bank_gap) 0.96

# column-sum RAMs, stacked against the inner edge under the feedthrough pins
set floorplan(colsum_master) fakeregfile_64x64
set floorplan(colsum_x) 2.16
set floorplan(colsum_south) 2.16
set floorplan(colsum_gap) 2.16

# pins
# The buses sit on M4 every second track, in bit order from the south, valid last.
# sum_* and ft_in_* share heights so that a bus runs straight across the channel into
# the next lane, and the angle partition takes the same heights less its south strip.
set floorplan(bus_layer) M4
set floorplan(bus_pitch_tracks) 2
set floorplan(sum_south) 95.0
set floorplan(ft_out_south) 64.0
set floorplan(north_layer) M5
# The north pins keep the places of release 1.1's abstract (x of each pin's centre, in um),
# on which the top and its port table are built, whatever netlist the lane is rebuilt from.
source [file join [file dirname [info script]] cfar_lane_north_pins.tcl]

# power grid
set floorplan(rail_width) 0.018
set floorplan(m5_width) 0.12
set floorplan(m5_spacing) 0.072
set floorplan(m5_pitch) 2.16
set floorplan(m5_offset) 1.08
set floorplan(m6_width) 0.288
set floorplan(m6_spacing) 0.096
set floorplan(m6_pitch) 4.32
set floorplan(m6_offset) 2.16
set floorplan(grid_halo) 0.5
set floorplan(macro_m5_pitch) 1.08
set floorplan(macro_m5_offset) 1.0

# placement
set place(density) 0.50
set spares(pitch) 16.0
# The placer puts logic into the pin channels between the bank pairs, so a column of
# groups runs along each of them.
set spares(channel_columns) [expr {$floorplan(bank_channel) + 2.0}]
# The grid is centred on the core along x, and a row of groups stands just above the
# bank block, where the band's logic begins.
set spares(origin) {3.6 8.0}

# clock tree
# Every macro clock pin is gated in its wrapper, by the gate named here for the pin.
set cts(macro_clock_gates) {clk u_clock_gate.u_icg wclk u_write_clock_gate.u_icg rclk u_read_clock_gate.u_icg}
set cts(macro_gate_enables) {*clock_gate.u_icg/ENA}
# The tree is built with BUFx4f, and a pin may then take another size to land nearer
# the registers' mean. All of them keep the pin's slew far below the macros' 227 ps.
# BUFx4 and BUFx5 fill the step of about 9.5 ps from BUFx4f to BUFx6f, which is wider
# than the registers' spread: with the spare flops on the tree, three pins fell outside
# it on either side of that step.
set cts(macro_buffer) BUFx4f_ASAP7_75t_L
set cts(macro_buffers) {BUFx4_ASAP7_75t_L BUFx4f_ASAP7_75t_L BUFx5_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L
  BUFx12_ASAP7_75t_L}

# routing
set route(max_layer) M6
# M6 is the one layer that crosses the bank block along x, and no pins lie under it
# there, so it keeps more of its tracks for the global route.
set route(upper_layers) M6
