set_units -time ps -capacitance fF

# core clock
create_clock -name clk -period 870 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# scan_en is low in functional operation, so every scan flop takes D and every clock gate follows its enable.
set_case_analysis 0 [get_ports scan_en]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the SRAM macros have one typical view for every corner
set macros [get_lib_cells {*/fakeram_256x128 */fakeram_256x64 */fakeregfile_64x64}]
set_timing_derate -early 0.90 -cell_delay $macros
set_timing_derate -late 1.10 -cell_delay $macros

# neighbour drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 7.4 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# quote stream
set quote_in [get_ports {quote_tvalid quote_tdata[*] quote_tlast}]
set_input_delay {*}$outside -max 435 $quote_in
set_input_delay {*}$outside -min 0 $quote_in
set_output_delay {*}$outside -max 435 [get_ports quote_tready]
set_output_delay {*}$outside -min 0 [get_ports quote_tready]

# execution request
set exec_in [get_ports {exec_req_valid exec_req_data[*]}]
set_input_delay {*}$outside -max 352 $exec_in
set_input_delay {*}$outside -min 0 $exec_in
set_output_delay {*}$outside -max 352 [get_ports exec_req_ready]
set_output_delay {*}$outside -min 0 [get_ports exec_req_ready]

# grant or refusal
set grant_out [get_ports {exec_grant_valid exec_grant_data[*]}]
set_output_delay {*}$outside -max 389 $grant_out
set_output_delay {*}$outside -min 0 $grant_out

# book-update stream
set book_out [get_ports {book_tvalid book_tdata[*] book_tlast}]
set_output_delay {*}$outside -max 352 $book_out
set_output_delay {*}$outside -min 0 $book_out
set_input_delay {*}$outside -max 352 [get_ports book_tready]
set_input_delay {*}$outside -min 0 [get_ports book_tready]

# trip event
set trip_out [get_ports {trip_valid trip_data[*]}]
set_output_delay {*}$outside -max 435 $trip_out
set_output_delay {*}$outside -min 0 $trip_out
set_input_delay {*}$outside -max 435 [get_ports trip_ready]
set_input_delay {*}$outside -min 0 [get_ports trip_ready]

# window tick
set_input_delay {*}$outside -max 435 [get_ports tick]
set_input_delay {*}$outside -min 0 [get_ports tick]

# rst_n is asynchronous and only reaches the first stage of the reset synchronizer. The bound keeps
# that wire within one period, and hold is left out because the synchronizer resolves any arrival.
set_max_delay 870 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# scan chains, which carry nothing while scan_en is low
set_input_delay {*}$outside -max 435 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 435 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
