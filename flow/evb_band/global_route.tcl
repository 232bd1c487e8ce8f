source $::env(EVB_COMMON_FLOW)/tie_padding.tcl

# LAYER ADJUSTMENTS
# Rails and cell pins take much of met1, so global routing counts half of it. met4 loses a
# fifth of its tracks to the straps already, so it keeps more than the stock 0.2. These are
# set here and not in FASTROUTE_TCL, because the placer reads that one too. With the spare
# groups in, the reroute after hold repair left one or two vertical tracks over in a 7 um
# column at the band's centre, where a met4 strap runs (GRT-0116, with GRT-0704 asking for
# 8% on met4). met2 and met4, the vertical layers, were 74% and 57% used overall, so both
# give up less to the adjustment.
set_global_routing_layer_adjustment met1 0.5
set_global_routing_layer_adjustment met2 0.15
set_global_routing_layer_adjustment met3 0.2
set_global_routing_layer_adjustment met4 0.08

# REPAIR MARGINS
# Extracted wires load the nets more than the global route estimate does, so the stage's
# own repair keeps 20% of slew and capacitance in hand. A separate repair after the diodes
# overflowed its incremental route (GRT-0232) twice.
set ::env(SLEW_MARGIN) 20
set ::env(CAP_MARGIN) 20
