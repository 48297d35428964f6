# ----------------------------------------------------------------------
# route.tcl
# Detailed routing
# ----------------------------------------------------------------------

set pnr_dir $::env(PNR_DIR)
set reports $pnr_dir/reports
file mkdir $reports

set_thread_count $::env(THREADS)
source $::env(PLATFORM_TCL)

read_db $pnr_dir/7_grt.odb
if {![grt::have_routes]} {
  error "route: 7_grt.odb holds no global routes"
}

# ----------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------

# Signals stay below the M8 and M9 grid
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_clock_layer-$max_signal_layer

# A report after every iteration, the first one included, for the map of
# where the router starts
set_debug_level DRT report 1
detailed_route \
  -output_drc $reports/route_drc.rpt \
  -drc_report_iter_step 1 \
  -droute_end_iter 64 \
  -verbose 1

check_antennas -report_file $reports/route_antennas.rpt

# ----------------------------------------------------------------------
# Save
# ----------------------------------------------------------------------

report_design_area
write_db $pnr_dir/8_route.odb
