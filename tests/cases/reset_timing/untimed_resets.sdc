# Bad input for make reset-timing-bad: the reset pins as untimed inputs,
# bounded by a max delay with no hold check
unset_input_delay -clock core_clk [get_ports core_rst_n]
unset_input_delay -clock cfg_clk [get_ports cfg_rst_n]
set_max_delay 888 -ignore_clock_latency -from [get_ports {core_rst_n cfg_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n cfg_rst_n}]
