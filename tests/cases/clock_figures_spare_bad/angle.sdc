set_units -time ps -capacitance fF

create_clock -name clk -period 937 [get_ports clk]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
