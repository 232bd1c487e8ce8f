# AFTER GLOBAL PLACEMENT
# Buffers for the inputs that buffer_ports leaves out, then every port buffer to its pin.
source $::env(EVB_COMMON_FLOW)/port_buffers.tcl
source $::env(EVB_COMMON_FLOW)/port_buffers_at_pins.tcl
