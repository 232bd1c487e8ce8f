set corner $::env(EVB_VIEW_CORNER)
set signoff $::env(EVB_VIEW_SIGNOFF)

# ONE CORNER
# The view reads the band's sign-off netlist and extraction of this corner, as flat
# timing does.
read_liberty $::env(EVB_CELL_LIBS)/sky130_fd_sc_hd__$corner.lib
read_lef $::env(EVB_TECH_LEF)
read_lef $::env(EVB_CELL_LEF)
read_verilog $signoff/layout/final.v
link_design evb_band
read_spef $signoff/parasitics/$corner.spef

# CONSTRAINTS
# Driving cells are left out, because write_timing_model would count the clock port's
# driver into every arc. scan_en stays free as in the flow, so the scan pins keep arcs.
set ::clock_tree_built 1
set ::env(EVB_SCAN_EN_FREE) 1
foreach command $view_skipped {
  rename $command view_$command
  proc $command {args} {}
}
read_sdc $::env(EVB_VIEW_SDC)
foreach command $view_skipped {
  rename $command {}
  rename view_$command $command
}
set_propagated_clock [all_clocks]

# PIN SLEWS
# The clock-to-output arcs and the port registers' insertion hold for one slew at each
# clock port, and the model's own checks for one slew at each data pin. The views take the
# largest slew that the top gives at each band pin, over the four bands, as
# scripts/band_pin_slews.tcl reads them from the top's sign-off extraction in the release
# 1.2.1 run (commit 762f1aa). With ideal slews the port registers' insertion came out
# 0.08 ns short of flat timing at ss. Setup and hold are written as tables over the pin
# slews (view_checks.tcl), so the top reads them at the slews it gives.
set corners {ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95}
set column [lsearch -exact $corners $corner]
set clock_slews {
  clk         {{0.185 0.136} {0.117 0.083} {0.085 0.059}}
  ring_clk    {{0.383 0.320} {0.251 0.206} {0.181 0.146}}
}
dict for {port slews} $clock_slews {
  lassign [lindex $slews $column] rise fall
  set_input_transition -rise $rise [get_ports $port]
  set_input_transition -fall $fall [get_ports $port]
}

set input_slews {
  hit_*           {0.048 0.027 0.019}
  result_in*      {0.544 0.311 0.208}
  presence_*_in*  {0.857 0.494 0.328}
  adjacent_*_in*  {0.490 0.278 0.187}
  config_*        {0.998 0.617 0.416}
  core_reset      {0.874 0.535 0.361}
  ring_capture    {0.861 0.540 0.364}
  ring_reset      {0.813 0.512 0.343}
  ring_shift      {0.872 0.545 0.365}
  ring_si         {0.777 0.483 0.334}
  ring_update     {0.829 0.529 0.355}
  scan_en         {0.942 0.587 0.395}
  scan_in*        {0.123 0.071 0.049}
  test_mode       {1.189 0.863 0.605}
}
dict for {pattern slews} $input_slews {
  set_input_transition [lindex $slews $column] [get_ports $pattern]
}
