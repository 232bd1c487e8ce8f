# CLOCKS
create_clock -name clk -period 50.0 [get_ports clk]
set_clock_uncertainty -setup 0.4 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# TEST PORTS
# Scan shift is on, and every clock gate passes clk.
set_case_analysis 1 [get_ports scan_en]
# The ring registers run on clk through their clock mux, and ring_clk reaches no register.
set_case_analysis 1 [get_ports test_mode]

# PORT ELECTRICALS
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X [all_inputs]
set_load 0.010 [all_outputs]
set_max_transition 1.5 [current_design]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# PORT BUDGETS
# Every port is on clk in shift. The top keeps 20 ns at its own pins and the south channel
# adds up to 2 ns, so each side sees 22 ns outside. For hold, every port takes the
# tightest budget of the functional mode, since the wires are the same.
source /opt/signoff/sdc.tcl
set core_arrival [at_mean_arrival clk]

set data_inputs [get_ports {hit_valid[*] hit_time[*] hit_energy[*] result_in[*] presence_west_in[*] presence_east_in[*]
  adjacent_west_in[*] adjacent_east_in[*] core_reset config_window_length[*] config_window_ticks[*]
  config_isolation_reject config_copy ring_reset ring_shift ring_update ring_capture ring_si scan_en test_mode scan_in[*]}]
set_input_delay {*}$core_arrival -max 22.0 $data_inputs
set_input_delay {*}$core_arrival -min 0.25 $data_inputs
set_output_delay {*}$core_arrival -max 22.0 [all_outputs]
set_output_delay {*}$core_arrival -min -0.25 [all_outputs]
