# floorplan
set floorplan(core_margin) 1.08
set floorplan(macro_halo) 1.0

# placement
set place(scan_chain_max) 400

# clock tree
# The insertion target (ps) is what the top balances its own registers against.
set cts(insertion_target) 240
set cts(macro_clock_pins) {clk wclk rclk}
