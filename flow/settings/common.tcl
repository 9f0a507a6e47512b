# design
set design(vts) {R L SL}
set design(dont_use) {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DFFASRHQN* DHLx* DLLx* ICG* SDFL*}
set design(setup_cells) {*_ASAP7_75t_SL}
set design(clock_wire_layer) M5

# taps
set floorplan(tap_distance) 25
set floorplan(tap_cell) TAPCELL_ASAP7_75t_R

# scan flops
set floorplan(scan_swap) {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}

# placement
set place(synchronizer_pattern) {*sync*}

# spare cells
# One group: kind, master and count, in placement order. The reach comes from make
# spare-reach, and a level's grid pitch must not pass it.
set spares(mix) {
  inv INVx1_ASAP7_75t_R 2
  nand2 NAND2x1_ASAP7_75t_R 1
  nor2 NOR2x1_ASAP7_75t_R 1
  aoi22 AOI22x1_ASAP7_75t_R 1
  oai22 OAI22x1_ASAP7_75t_R 1
  xor2 XOR2x1_ASAP7_75t_R 1
  buf BUFx4f_ASAP7_75t_R 1
  dff SDFHx1_ASAP7_75t_R 1
  tielo TIELOx1_ASAP7_75t_R 1
  tiehi TIEHIx1_ASAP7_75t_R 1
}
set spares(reach_file) spare_reach.txt

# clock tree
# Times in ps, the cluster diameter in um.
set cts(buffers) {BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L}
set cts(root_buffer) BUFx12_ASAP7_75t_L
set cts(cluster_size) 32
set cts(cluster_diameter) 50
set cts(max_skew) 30
set cts(hold_margin) 10

# routing
set route(min_layer) M2
set route(min_clock_layer) M4
set route(layer_adjustment) 0.25
set route(upper_layer_adjustment) 0.1
set route(fill_cells) {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10}

# finish
# The kit has no drawn view of its fake macros, so they stay empty cells in the GDS.
set finish(empty_cells) {fakeram_* fakeregfile_*}

# parasitics for each corner
# The kit's extraction rules hold one model, so every corner takes it.
set extract(models) {SS 0 TT 0 FF 0}
