# CLOCKS
create_clock -name clk -period 12.5 [get_ports clk]
create_clock -name ring_clk -period 50.0 [get_ports ring_clk]
set_clock_uncertainty -setup 0.4 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# TEST PORTS
# The ring registers run on ring_clk in the functional mode.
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

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core_arrival [at_mean_arrival clk]
set ring_arrival [at_mean_arrival ring_clk]

# HIT PORTS
# The top takes the hits 5.0 ns after the edge at its north pins and passes them
# straight down to the band through a port buffer, which we allow 0.5 ns.
set hit_ports [get_ports {hit_valid[*] hit_time[*] hit_energy[*]}]
set_input_delay {*}$core_arrival -max 5.5 $hit_ports
set_input_delay {*}$core_arrival -min 0.5 $hit_ports

# BAND TO BAND
# Chain, presence and adjacency run from a register in one band to a register in the
# next across a 20 um channel. Of 12.1 ns after uncertainty, the channel takes 0.3 ns and
# each band 5.9 ns, so each side sees 6.2 ns outside. For hold, the sending band holds its
# outputs 0.25 ns past the edge, and the receiving band assumes no more than that.
set neighbour_inputs [get_ports {result_in[*] presence_west_in[*] presence_east_in[*] adjacent_west_in[*] adjacent_east_in[*]}]
set neighbour_outputs [get_ports {result_out[*] presence_west_out[*] presence_east_out[*] adjacent_west_out[*] adjacent_east_out[*]}]
set_input_delay {*}$core_arrival -max 6.2 $neighbour_inputs
set_input_delay {*}$core_arrival -min 0.25 $neighbour_inputs
set_output_delay {*}$core_arrival -max 6.2 $neighbour_outputs
set_output_delay {*}$core_arrival -min -0.25 $neighbour_outputs

# CONFIGURATION AND TEST
# The top drives these from its own registers along the south channel, up to 1.9 mm to
# band 0, and the band registers them at its south pins. The top gets 8.0 ns of the
# period and the band 4.1 ns. Scan ports use the same split. For hold, a top register
# next to band 3 gives no more than a band's own output, 0.25 ns.
set south_inputs [get_ports {core_reset config_window_length[*] config_window_ticks[*] config_isolation_reject config_copy scan_en test_mode scan_in[*]}]
set_input_delay {*}$core_arrival -max 8.0 $south_inputs
set_input_delay {*}$core_arrival -min 0.25 $south_inputs
set_output_delay {*}$core_arrival -max 8.0 [get_ports {scan_out[*]}]
set_output_delay {*}$core_arrival -min 0.0 [get_ports {scan_out[*]}]

# RING PORTS
# The ring controls and data arrive 20 ns after the ring edge at the top's east edge,
# and the south channel to band 0 adds up to 5 ns. ring_so feeds the next segment
# over the same channel, so it gets the same 25 ns.
set ring_inputs [get_ports {ring_reset ring_shift ring_update ring_capture ring_si}]
set_input_delay {*}$ring_arrival -max 25.0 $ring_inputs
set_input_delay {*}$ring_arrival -min 0.25 $ring_inputs
set_output_delay {*}$ring_arrival -max 25.0 [get_ports ring_so]
set_output_delay {*}$ring_arrival -min -0.25 [get_ports ring_so]

# CROSSINGS
# Trims and enables cross from the ring as held data, copied on config_copy at least two
# core cycles after the update toggle is synchronized, so one core period bounds them.
# The scan chains cross here too, where they leave the ring segment for a core register or
# for scan_out, and carry nothing in this mode.
set_max_delay 12.5 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# The held data never changes near a core edge that samples it, so hold is not checked.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
# Only scan crosses from clk to ring_clk: the chains through a lockup latch, and scan_en
# where the flow leaves it free. Both act on clk alone in test mode and carry nothing
# here, so one core period bounds them.
set_max_delay 12.5 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
# In shift the same paths are timed on clk with their hold check.
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
