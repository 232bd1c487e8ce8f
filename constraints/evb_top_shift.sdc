# CLOCKS
# In test mode every ring register runs on clk through its clock mux, but the band views
# relate their ring registers to the band's ring_clk pin. Both ports carry the shift
# clock, so that those paths are timed on it too.
create_clock -name clk -period 50.0 [get_ports {clk ring_clk}]
set_clock_uncertainty -setup 0.4 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# TEST PORTS
# Scan shift is on, and every clock gate passes clk.
set_case_analysis 1 [get_ports scan_en]
# The ring registers run on clk through their clock muxes, and both resets are held inactive.
set_case_analysis 1 [get_ports test_mode]
# Neither reset is asserted while a chain shifts.
set_case_analysis 1 [get_ports {rst_n ring_rst_n}]

# PORT ELECTRICALS
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X [all_inputs]
set_load 0.010 [all_outputs]
set_max_transition 1.5 [current_design]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set sram_cells [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]
if {![llength $sram_cells]} {
  error "evb_top_shift.sdc: no SRAM Liberty is loaded"
}
# The SRAMs come with a typical Liberty only, so their delays carry 10% each way.
set_timing_derate -cell_delay -early 0.90 $sram_cells
set_timing_derate -cell_delay -late 1.10 $sram_cells

# PORTS
source /opt/signoff/sdc.tcl
set core_arrival [at_mean_arrival clk]

set inputs [get_ports {hit_valid[*] hit_time[*] hit_energy[*] evt_ready rst_n scan_en test_mode scan_in[*] ring_rst_n ring_din ring_shift ring_update ring_capture}]
set_input_delay {*}$core_arrival -max 20.0 $inputs
set_input_delay {*}$core_arrival -min 0.5 $inputs
set_output_delay {*}$core_arrival -max 20.0 [all_outputs]
set_output_delay {*}$core_arrival -min 0.0 [all_outputs]
