read_db $::env(EVB_VIEW_RESULTS)/6_final.odb

# ABSTRACT
set lef_path $::env(EVB_VIEW_OUT)/evb_band.lef
write_abstract_lef -bloat_occupied_layers $lef_path

set cell_lef $::env(EVB_CELL_LEF)
set tech_lef $::env(EVB_TECH_LEF)
source flow/common/lef_antenna.tcl
