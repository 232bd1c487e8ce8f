source $::env(EVB_COMMON_FLOW)/tie_padding.tcl

# LAYER ADJUSTMENTS
# Rails and cell pins take much of met1, so global routing counts half of it. met4 loses a
# fifth of its tracks to the straps already, so it keeps more than the stock 0.2. These are
# set here and not in FASTROUTE_TCL, because the placer reads that one too.
set_global_routing_layer_adjustment met1 0.5
set_global_routing_layer_adjustment met2 0.2
set_global_routing_layer_adjustment met3 0.2
set_global_routing_layer_adjustment met4 0.1

# REPAIR MARGINS
# Extracted wires load the nets more than the global route estimate does, so the stage's
# own repair keeps 20% of slew and capacitance in hand. A separate repair after the diodes
# overflowed its incremental route (GRT-0232) twice.
set ::env(SLEW_MARGIN) 20
set ::env(CAP_MARGIN) 20
