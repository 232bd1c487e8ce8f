set corner $::env(HANDOFF_CORNER)
set out $::env(HANDOFF_OUT)

# ONE CORNER
read_liberty $::env(HANDOFF_CELL_LIBS)/sky130_fd_sc_hd__$corner.lib
read_liberty $::env(HANDOFF_BAND_VIEWS)/evb_band_$corner.lib
read_liberty $::env(HANDOFF_SRAM_LIB)
read_db $::env(HANDOFF_TOP_DB)
read_spef $::env(HANDOFF_TOP_SPEF)

# CONSTRAINTS
# Driving cells are left out, because write_timing_model would count the clock port's
# driver into every arc, and the inputs get the slews of those drivers instead. scan_en
# stays free as in the flow, so the scan pins keep arcs.
set ::clock_tree_built 1
set ::env(EVB_SCAN_EN_FREE) 1
rename set_driving_cell handoff_set_driving_cell
proc set_driving_cell {args} {}
read_sdc $::env(HANDOFF_SDC)
rename set_driving_cell {}
rename handoff_set_driving_cell set_driving_cell
set_propagated_clock [all_clocks]
source $::env(HANDOFF_SLEWS)

# Slews and loads set on the ports after the parasitics are timed wrongly until the
# SPEF is read again. Without this second read the clock-to-output tables came out about
# 40 ps above the session's own timing at ss.
read_spef $::env(HANDOFF_TOP_SPEF)

# TIMING VIEW
write_timing_model -library_name evb_top_$corner $out/evb_top_$corner.lib
puts "handoff_view: $corner written to $out/evb_top_$corner.lib"
if {![info exists ::env(HANDOFF_LEF)]} {
  exit
}

# ABSTRACT
set lef_path $::env(HANDOFF_LEF)
write_abstract_lef -bloat_occupied_layers $lef_path

set cell_lef $::env(HANDOFF_CELL_LEF)
set tech_lef $::env(HANDOFF_TECH_LEF)
source flow/common/lef_antenna.tcl
