# fdd_tile functional mode (ps, fF)

# core_clk
create_clock -name core_clk -period 888 [get_ports core_clk]
set_clock_uncertainty -setup 27 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# OCV
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Scan is off in functional mode
set_case_analysis 0 [get_ports scan_en]

# Port electrical
# The tile's Liberty views are written without a driver on the clock port,
# because write_timing_model would add that cell's delay to every arc.
set tile_inputs [all_inputs -no_clocks]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y $tile_inputs
if {![info exists ::tile_abstract]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [get_ports core_clk]
}
set_load 5 [all_outputs]

# Spine-facing ports
# Every port is registered on both sides, so the top's wire gets 700 ps of
# the cycle and the tile keeps about 160 ps for its port buffer and wire.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]
set_input_delay {*}$outside -max 700 $tile_inputs
set_input_delay {*}$outside -min 0 $tile_inputs
set_output_delay {*}$outside -max 700 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
