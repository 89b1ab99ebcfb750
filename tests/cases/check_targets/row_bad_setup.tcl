# The row's settings with two faults that the target check must report: a
# routing layer above the row's M6 and a scan chain count the row lacks.
source flow/sketch_row/setup.tcl
set top_routing_layer M7
set scan_chains 7
