# ----------------------------------------------------------------------
# rc.tcl
# Per-layer resistance and capacitance for estimates
# ----------------------------------------------------------------------

# Every stage and the project's own checks take the one table that is fitted
# to OpenRCX on the routed block (make rc-fit)
source [file join [file dirname [info script]] rc_table.tcl]
