# ----------------------------------------------------------------------
# bad_layers.tcl
# Bad flow setting for the check: signals up to M9
# ----------------------------------------------------------------------

set_routing_layers -signal M2-M9 -clock M4-M7
