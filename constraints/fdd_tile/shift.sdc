# fdd_tile scan shift mode (ps, fF)

# core_clk at 100 MHz from its port
create_clock -name core_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 27 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# OCV
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Scan shift holds scan_en high
set_case_analysis 1 [get_ports scan_en]

# Port electrical
# The tile's Liberty views are written without a driver on the clock port,
# because write_timing_model would add that cell's delay to every arc.
set tile_inputs [all_inputs -no_clocks]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y $tile_inputs
if {![info exists ::tile_abstract]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [get_ports core_clk]
}
set_load 5 [all_outputs]

# All ports at a fifth of the shift cycle
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]
set_input_delay {*}$outside -max 2000 $tile_inputs
set_input_delay {*}$outside -min 0 $tile_inputs
set_output_delay {*}$outside -max 2000 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
