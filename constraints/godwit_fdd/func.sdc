# godwit_fdd functional mode (ps, fF)

# Clocks
create_clock -name core_clk -period 888 [get_ports core_clk]
create_clock -name cfg_clk -period 5000 [get_ports cfg_clk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# OCV
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM views are typical only, so they carry 10% in place of 5%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_*]

# Scan is off in functional mode
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# Port electrical
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]
set_load 10 [get_ports {csr_ack csr_rdata[*]}]

source /opt/signoff/sdc.tcl
# Port budgets count from the register nearest the mean clock arrival of
# this level's registers. Flat timing, with the tiles expanded, names the
# partition's reference registers in ::port_reference (clock to pin), as
# the views stage wrote them, since its own mean would take in the tiles'
# registers too.
if {[info exists ::port_reference]} {
  # at_mean_arrival would also propagate the clocks of the built tree
  set_propagated_clock [all_clocks]
  set core_outside [list -clock core_clk -reference_pin [get_pins [dict get $::port_reference core_clk]]]
  set cfg_outside [list -clock cfg_clk -reference_pin [get_pins [dict get $::port_reference cfg_clk]]]
} else {
  set core_outside [at_mean_arrival core_clk]
  set cfg_outside [at_mean_arrival cfg_clk]
}

# Solver streams (west edge)
set solver_inputs [get_ports {solver_in_valid solver_in_data[*] solver_in_last solver_out_ready}]
set solver_outputs [get_ports {solver_in_ready solver_out_valid solver_out_data[*] solver_out_last}]
set_input_delay {*}$core_outside -max 400 $solver_inputs
set_input_delay {*}$core_outside -min 0 $solver_inputs
set_output_delay {*}$core_outside -max 400 $solver_outputs
set_output_delay {*}$core_outside -min 0 $solver_outputs

# Register port (south edge)
set csr_inputs [get_ports {csr_req csr_we csr_addr[*] csr_wdata[*]}]
set csr_outputs [get_ports {csr_ack csr_rdata[*]}]
set_input_delay {*}$cfg_outside -max 2500 $csr_inputs
set_input_delay {*}$cfg_outside -min 0 $csr_inputs
set_output_delay {*}$cfg_outside -max 2500 $csr_outputs
set_output_delay {*}$cfg_outside -min 0 $csr_outputs

# Scan ports, chains 0 to 6 on core_clk and chain 7 on cfg_clk
# The chains stand still in functional mode, so their ports keep 100 ps
# outside. Chain 0 runs about 420 um from the south pins to tile_0, and
# with 400 ps outside it missed by 82 ps at global route (run top_11).
set core_scan [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_outside -max 100 $core_scan
set_input_delay {*}$core_outside -min 0 $core_scan
set_output_delay {*}$core_outside -max 100 $core_scan_out
set_output_delay {*}$core_outside -min 0 $core_scan_out
set_input_delay {*}$cfg_outside -max 2500 [get_ports {scan_in[7]}]
set_input_delay {*}$cfg_outside -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$cfg_outside -max 2500 [get_ports {scan_out[7]}]
set_output_delay {*}$cfg_outside -min 0 [get_ports {scan_out[7]}]

# Register-port crossing
# Request, acknowledge, address, write data and read data pass between the
# asynchronous clocks through two-stage synchronizers or as held data, so we
# bound them to one core cycle and leave hold to the handshake.
set_max_delay 888 -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks core_clk]
set_max_delay 888 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks cfg_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks cfg_clk]

# Resets
# Each reset asserts at once through the asynchronous clear of its
# synchronizers, and the clear's output reaches solver_in_ready,
# solver_out_valid and the enables of the register port's unreset registers.
# The pins are therefore inputs of their own clocks, driven from a register
# on that clock, so that those paths are timed. OpenSTA times through a
# clear pin only with its preset and clear arcs enabled. core_rst_n keeps
# 100 ps outside, because its path to the stream outputs also spends their
# 400 ps.
set sta_preset_clear_arcs_enabled 1
set_input_delay {*}$core_outside -max 100 [get_ports core_rst_n]
set_input_delay {*}$core_outside -min 0 [get_ports core_rst_n]
set_input_delay {*}$cfg_outside -max 2500 [get_ports cfg_rst_n]
set_input_delay {*}$cfg_outside -min 0 [get_ports cfg_rst_n]

# Release through the synchronizers
# A release just after an edge can leave a synchronizer's first stage
# metastable, which its second stage resolves: the second stage samples the
# cleared first stage at that edge and its settled value one edge later, so
# the output rises cleanly two or three edges after the release. The
# removal checks at both stages are therefore left out, and recovery stays
# timed. Kept, they wanted about 80 ps more on the pin's path at SS at
# u_west_reset, which is also the path to solver_in_ready and
# solver_out_valid.
set_false_path -hold -to [get_pins {u_core_reset.*/RESETN u_west_reset.*/RESETN u_cfg_reset.*/RESETN}]
