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
# The model is scalar, so each arc holds for one slew at its pin. The views take the
# largest slew that the top gives at each band pin, over the four bands, as
# scripts/band_pin_slews.tcl reads them from the sign-off extraction of the ECO'd top in
# the release 1.2 run (commit 63757ec). The hits take the median, because each has a
# buffer beside its pin and only a few reach 0.18 ns at ss. With ideal slews the port
# registers' insertion came out 0.08 ns short of flat timing at ss, and the setup of
# ring_capture 0.24 ns short. Hold is written as a table over the slew (view_checks.tcl).
set corners {ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95}
set column [lsearch -exact $corners $corner]
set clock_slews {
  clk         {{0.184 0.135} {0.117 0.082} {0.085 0.058}}
  ring_clk    {{0.329 0.270} {0.213 0.172} {0.149 0.117}}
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
  config_*        {1.023 0.635 0.421}
  core_reset      {0.743 0.482 0.319}
  ring_capture    {0.612 0.387 0.260}
  ring_reset      {0.932 0.577 0.386}
  ring_shift      {0.791 0.495 0.338}
  ring_si         {0.797 0.489 0.338}
  ring_update     {0.653 0.409 0.274}
  scan_en         {0.966 0.594 0.398}
  scan_in*        {0.124 0.073 0.050}
  test_mode       {1.422 1.039 0.731}
}
dict for {pattern slews} $input_slews {
  set_input_transition [lindex $slews $column] [get_ports $pattern]
}
