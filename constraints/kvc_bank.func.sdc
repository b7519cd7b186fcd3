# clock
create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the macros have a typical view only
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_check [get_lib_cells */fakeram_256x128]

# mission mode holds scan shift off, so the scan muxes pass D and the clock gates follow their enables
set_case_analysis 0 [get_ports scan_en]

# drivers and loads of the top's routes
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# reset
set_input_delay {*}$outside -max 660 [get_ports rst_n]
set_input_delay {*}$outside -min 30 [get_ports rst_n]

# attention requests
set_input_delay {*}$outside -max 660 [get_ports {req_valid req_slot* req_beat*}]
set_input_delay {*}$outside -min 30 [get_ports {req_valid req_slot* req_beat*}]
set_output_delay {*}$outside -max 600 [get_ports req_credit]
set_output_delay {*}$outside -min 0 [get_ports req_credit]

# attention returns
set_input_delay {*}$outside -max 660 [get_ports rsp_credit]
set_input_delay {*}$outside -min 30 [get_ports rsp_credit]
set_output_delay {*}$outside -max 600 [get_ports {rsp_valid rsp_data* rsp_par*}]
set_output_delay {*}$outside -min 0 [get_ports {rsp_valid rsp_data* rsp_par*}]

# move commands
set_input_delay {*}$outside -max 660 [get_ports {mv_valid mv_slot* mv_beat* mv_age*}]
set_input_delay {*}$outside -min 30 [get_ports {mv_valid mv_slot* mv_beat* mv_age*}]
set_output_delay {*}$outside -max 600 [get_ports mv_refuse]
set_output_delay {*}$outside -min 0 [get_ports mv_refuse]

# move read data
set_output_delay {*}$outside -max 600 [get_ports {mvo_valid mvo_data* mvo_par*}]
set_output_delay {*}$outside -min 0 [get_ports {mvo_valid mvo_data* mvo_par*}]

# write bus
set_input_delay {*}$outside -max 660 [get_ports {wr_valid wr_fill wr_slot* wr_beat* wr_data* wr_par*}]
set_input_delay {*}$outside -min 30 [get_ports {wr_valid wr_fill wr_slot* wr_beat* wr_data* wr_par*}]
set_output_delay {*}$outside -max 600 [get_ports wr_credit]
set_output_delay {*}$outside -min 0 [get_ports wr_credit]

# parity errors
set_output_delay {*}$outside -max 600 [get_ports {err_valid err_fill err_slot* err_beat*}]
set_output_delay {*}$outside -min 0 [get_ports {err_valid err_fill err_slot* err_beat*}]

# scan
set_input_delay {*}$outside -max 660 [get_ports {scan_en scan_in*}]
set_input_delay {*}$outside -min 30 [get_ports {scan_en scan_in*}]
set_output_delay {*}$outside -max 600 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
