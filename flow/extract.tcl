# ----------------------------------------------------------------------
# extract.tcl
# OpenRCX extraction of a routed database
# ----------------------------------------------------------------------

# Run in a session of its own: extract_parasitics rewrites the wires that
# it measures, and takes its resistance from any set_layer_rc before it

set_thread_count $::env(THREADS)
source $::env(PLATFORM_TCL)

read_db $::env(EXTRACT_ODB)
extract_parasitics -ext_model_file $rcx_rules
write_spef $::env(EXTRACT_SPEF)
