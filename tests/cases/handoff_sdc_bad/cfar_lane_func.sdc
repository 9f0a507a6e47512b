set_units -time ps -capacitance fF

# clock
create_clock -name clk -period 937 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# scan enable
# Held low in functional mode: the clock gates' test enables and the scan flops' muxes
# then pass functional data only.
set_case_analysis 0 [get_ports scan_en]

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The cube banks and column-sum RAMs have a typical view only, so they take 10%.
set typical_only [get_lib_cells {*/fakeram_256x64 */fakeregfile_64x64}]
set_timing_derate -early 0.90 -cell_delay $typical_only
set_timing_derate -late 1.10 -cell_delay $typical_only
set_timing_derate -late 1.10 -cell_check $typical_only
# Their hold checks are raised by 10% too, because a lowered hold figure would be optimistic.
set_timing_derate -early 1.10 -cell_check $typical_only

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# clock arrival, resolved before the clock tree
set_propagated_clock [get_clocks {clk}]
set outside [list -clock clk]

# A scan flop's output changes no earlier than 25 ps after its clock at FF. Inputs come
# from such flops in the neighbouring level and may change that early. Outputs hold at least
# as long, since that level takes the same figure for its own inputs.
set earliest_change 25

# write bus, windows, test start and reset from the north strip
set north_inputs [get_ports {rst_n wr_* cfg_* ctl_start}]
set_input_delay {*}$outside -max 635 $north_inputs
set_input_delay {*}$outside -min $earliest_change $north_inputs

# reads done to the north strip
set_output_delay {*}$outside -max 510 [get_ports ctl_done]
set_output_delay {*}$outside -min [expr {-$earliest_change}] [get_ports ctl_done]

# window sums to the neighbour lane or the channel register
set_output_delay {*}$outside -max 390 [get_ports sum_*]
set_output_delay {*}$outside -min [expr {-$earliest_change}] [get_ports sum_*]

# feedthrough from the end lane, across this lane
set_input_delay {*}$outside -max 535 [get_ports ft_in_*]
set_input_delay {*}$outside -min $earliest_change [get_ports ft_in_*]

# feedthrough to the angle partition
set_output_delay {*}$outside -max 355 [get_ports ft_out_*]
set_output_delay {*}$outside -min [expr {-$earliest_change}] [get_ports ft_out_*]

# scan ports
# The chains are timed in shift mode. The delays here only keep every port constrained.
set_input_delay {*}$outside 0 [get_ports scan_in*]
set_output_delay {*}$outside 0 [get_ports scan_out*]
# No flop captures scan_in while scan_en is low.
set_false_path -from [get_ports scan_in*]
# scan_out carries no functional data.
set_false_path -to [get_ports scan_out*]
