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
# The model is scalar, so each arc holds for one slew at its pin. The views take the slews
# that the top gives at the band pins, the largest of the four bands, as
# scripts/band_pin_slews.tcl reads them from the top's sign-off extraction (top route run
# 19). The hits take the median, 0.048 ns at ss, because each has a buffer beside its pin
# and only a few reach 0.18 ns. With ideal slews the port registers' insertion came out
# 0.08 ns short of flat timing at ss, and the setup of ring_capture 0.24 ns short.
set corners {ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95}
set column [lsearch -exact $corners $corner]
set clock_slews {
  clk         {{0.195 0.143} {0.121 0.083} {0.089 0.061}}
  ring_clk    {{0.346 0.288} {0.225 0.183} {0.162 0.130}}
}
dict for {port slews} $clock_slews {
  lassign [lindex $slews $column] rise fall
  set_input_transition -rise $rise [get_ports $port]
  set_input_transition -fall $fall [get_ports $port]
}
set input_slews {
  hit_*           {0.05 0.03 0.02}
  result_in*      {0.55 0.31 0.21}
  presence_*_in*  {0.89 0.52 0.34}
  adjacent_*_in*  {0.48 0.28 0.19}
  config_*        {0.98 0.60 0.40}
  core_reset      {0.70 0.43 0.29}
  ring_capture    {0.62 0.40 0.27}
  ring_reset      {0.84 0.53 0.35}
  ring_shift      {0.67 0.43 0.29}
  ring_si         {0.87 0.57 0.39}
  ring_update     {0.68 0.42 0.29}
  scan_en         {0.69 0.43 0.32}
  scan_in*        {0.12 0.07 0.05}
  test_mode       {1.13 0.82 0.59}
}
dict for {pattern slews} $input_slews {
  set_input_transition [lindex $slews $column] [get_ports $pattern]
}
