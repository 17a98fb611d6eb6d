# the flow's settings with signal routing allowed up to M8
source flow/settings.tcl
set max_routing_layer M8
