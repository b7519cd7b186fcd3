create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the two top macros have a typical view only
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_256x32]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_256x32]
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# port environment
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# attention lanes
set_input_delay {*}$outside -max 350 [get_ports -filter "direction == input" att_*]
set_input_delay {*}$outside -min 0 [get_ports -filter "direction == input" att_*]
set_output_delay {*}$outside -max 350 [get_ports -filter "direction == output" att_*]
set_output_delay {*}$outside -min 0 [get_ports -filter "direction == output" att_*]

# kv fill
set_input_delay {*}$outside -max 450 [get_ports -filter "direction == input" fill_*]
set_input_delay {*}$outside -min 0 [get_ports -filter "direction == input" fill_*]
set_output_delay {*}$outside -max 450 [get_ports -filter "direction == output" fill_*]
set_output_delay {*}$outside -min 0 [get_ports -filter "direction == output" fill_*]

# packets
set_input_delay {*}$outside -max 500 [get_ports -filter "direction == input" pkt_*]
set_input_delay {*}$outside -min 0 [get_ports -filter "direction == input" pkt_*]
set_output_delay {*}$outside -max 500 [get_ports -filter "direction == output" pkt_*]
set_output_delay {*}$outside -min 0 [get_ports -filter "direction == output" pkt_*]

# reset and scan
set_input_delay {*}$outside -max 500 [get_ports {rst_n scan_en scan_in*}]
set_input_delay {*}$outside -min 0 [get_ports {rst_n scan_en scan_in*}]

# rst_n is asserted asynchronously and reaches only the asynchronous clears of the reset synchronizer's
# two flops, which retime its release; so its paths keep a bound of one period from the pin, without
# the clock's latency, and no hold check
set_max_delay -ignore_clock_latency 1000 -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_output_delay {*}$outside -max 500 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# mission mode holds scan shift off, so the scan muxes pass D and the clock gates follow their enables
set_case_analysis 0 [get_ports scan_en]

# with scan_en at 0 no scan flop samples its SI pin, so scan_in reaches no state, and scan_out has
# no meaning outside shift; the chains of u_bank0 run 450 um from the south edge, and shift mode
# times them at 100 MHz; hold stays checked here
set_false_path -setup -from [get_ports scan_in*]
set_false_path -setup -to [get_ports scan_out*]
