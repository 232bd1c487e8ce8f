# CLOCKS
create_clock -name clk -period 12.5 [get_ports clk]
create_clock -name ring_clk -period 50.0 [get_ports ring_clk]
set_clock_uncertainty -setup 0.4 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# TEST PORTS
# The ring registers run on ring_clk, not on clk, in the functional mode.
set_case_analysis 0 [get_ports test_mode]
# The flow sets EVB_SCAN_EN_FREE, so that hold repair also sees the shift paths.
if {[info exists ::env(EVB_SCAN_EN_FREE)] && $::env(EVB_SCAN_EN_FREE)} {
  # scan_en settles over whole shift cycles before the tester pulses clk, and sign-off
  # holds it constant in both modes, so the flow repairs only its hold.
  set_false_path -setup -from [get_ports scan_en]
} else {
  # Scan shift is off in the functional mode.
  set_case_analysis 0 [get_ports scan_en]
}

# PORT ELECTRICALS
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X [all_inputs]
set_load 0.010 [all_outputs]
set_max_transition 1.5 [current_design]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set sram_cells [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]
if {![llength $sram_cells]} {
  error "evb_top_func.sdc: no SRAM Liberty is loaded"
}
# The SRAMs come with a typical Liberty only, so their delays carry 10% each way.
set_timing_derate -cell_delay -early 0.90 $sram_cells
set_timing_derate -cell_delay -late 1.10 $sram_cells

# CORE PORTS
source /opt/signoff/sdc.tcl
set core_arrival [at_mean_arrival clk]

set hit_ports [get_ports {hit_valid[*] hit_time[*] hit_energy[*]}]
set_input_delay {*}$core_arrival -max 5.0 $hit_ports
set_input_delay {*}$core_arrival -min 0.5 $hit_ports

set_input_delay {*}$core_arrival -max 5.6 [get_ports evt_ready]
set_input_delay {*}$core_arrival -min 0.5 [get_ports evt_ready]
set event_outputs [get_ports {evt_data[*] evt_valid evt_first}]
set_output_delay {*}$core_arrival -max 5.6 $event_outputs
set_output_delay {*}$core_arrival -min 0.0 $event_outputs

set control_inputs [get_ports {rst_n scan_en test_mode scan_in[*]}]
set_input_delay {*}$core_arrival -max 5.0 $control_inputs
set_input_delay {*}$core_arrival -min 0.5 $control_inputs
set_output_delay {*}$core_arrival -max 5.0 [get_ports {scan_out[*]}]
set_output_delay {*}$core_arrival -min 0.0 [get_ports {scan_out[*]}]

# RING PORTS
set ring_arrival [at_mean_arrival ring_clk]
set ring_inputs [get_ports {ring_rst_n ring_din ring_shift ring_update ring_capture}]
set_input_delay {*}$ring_arrival -max 20.0 $ring_inputs
set_input_delay {*}$ring_arrival -min 0.5 $ring_inputs
set_output_delay {*}$ring_arrival -max 20.0 [get_ports ring_dout]
set_output_delay {*}$ring_arrival -min 0.0 [get_ports ring_dout]

# CROSSINGS
# Configuration reaches the core as held data that is copied at least two core cycles
# after its update toggle is synchronized, so one core period bounds the data and the toggle.
set_max_delay 12.5 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# The same held data never changes near a core edge that samples it, so hold is not checked.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
# The status snapshot is loaded with the acknowledge toggle and read two ring edges after
# the toggle is synchronized, so one core period bounds the snapshot and the toggle.
set_max_delay 12.5 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
# The snapshot is stable for several ring cycles around the ring edge that reads it.
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
# ring_rst_n sets the core's ring-in-reset flag at once and leaves through a two-stage
# synchronizer, so its bound is the port's 20 ns budget plus one core period.
set_max_delay 32.5 -ignore_clock_latency -from [get_ports ring_rst_n] -to [get_clocks clk]
# The synchronizer absorbs any release time, so removal at the core flag is not checked.
set_false_path -hold -from [get_ports ring_rst_n] -to [get_clocks clk]
