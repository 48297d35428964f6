# ----------------------------------------------------------------------
# grt.tcl
# Global routing with repair on routed estimates
# ----------------------------------------------------------------------

set pnr_dir $::env(PNR_DIR)
set reports $pnr_dir/reports
set flow_dir [file dirname [info script]]
file mkdir $reports

set_thread_count $::env(THREADS)
source $::env(PLATFORM_TCL)

# ----------------------------------------------------------------------
# Corners and design
# ----------------------------------------------------------------------

define_corners ss ff
foreach lib $libs_ss {
  read_liberty -corner ss $lib
}
foreach lib $libs_ff {
  read_liberty -corner ff $lib
}

read_db $pnr_dir/6_cts.odb
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)

source $flow_dir/rc.tcl
source $::env(MARGINS)
set_dont_use $dont_use

# ----------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------

proc worst_slack {clock corner side} {
  set paths [find_timing_paths -path_group $clock -corner $corner -path_delay $side -group_path_count 1]
  if {[llength $paths] == 0} {
    return "none"
  }
  return [format %.1f [get_property [lindex $paths 0] slack]]
}

proc report_stage {name} {
  set file $::reports/$name.rpt
  set out [open $file w]
  foreach clock $::env(CLOCKS) {
    puts $out [format "%-6s setup ss %8s ps   hold ff %8s ps" $clock \
      [worst_slack $clock ss max] [worst_slack $clock ff min]]
  }
  close $out
  report_tns -max >> $file
  report_tns -min >> $file
  report_design_area >> $file
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file
  report_checks -path_delay max -corner ss -group_path_count 3 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $::reports/${name}_setup_ss.rpt
  report_checks -path_delay min -corner ff -group_path_count 3 -digits 1 > $::reports/${name}_hold_ff.rpt
  puts [exec cat $file]
}

# ----------------------------------------------------------------------
# Layers
# ----------------------------------------------------------------------

# M8 and M9 carry the grid only
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_clock_layer-$max_signal_layer

# Lower layers lose more to pin access and the M1 and M2 rails
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3 0.30
set_global_routing_layer_adjustment M4-$max_signal_layer 0.20

# ----------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------

global_route -congestion_iterations 100 -congestion_report_file $reports/grt_congestion.rpt -verbose

set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
report_stage grt_before_repair

# ----------------------------------------------------------------------
# Repair on global-route parasitics
# ----------------------------------------------------------------------

# The test inputs are held by case analysis, and switch in shift mode. The
# margins keep the scan enable's long nets under the limits after the
# detailed placement that follows. The slew margin is 20%: with 10%, eight
# nets of run r4's first build broke the 320 ps limit once extracted, the
# worst a 64-load net at 347 ps on its far loads and 52 ps at its driver,
# because the estimate falls short of the extracted slew on long wires.
set test_inputs $::env(TEST_INPUTS)
if {[llength $test_inputs]} {
  unset_case_analysis [get_ports $test_inputs]
}
repair_design -slew_margin 20 -cap_margin 10
if {[llength $test_inputs]} {
  set_case_analysis 0 [get_ports $test_inputs]
}

global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/grt_congestion_repair_design.rpt

estimate_parasitics -global_routing
repair_timing -setup -setup_margin $setup_margin(grt)
repair_timing -hold -hold_margin $hold_margin(grt) -setup_margin $setup_margin(grt)

global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/grt_congestion_repair_timing.rpt
check_placement -verbose

# ----------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------

check_antennas -report_file $reports/grt_antennas.rpt

# ----------------------------------------------------------------------
# Save and report
# ----------------------------------------------------------------------

global_connect
write_db $pnr_dir/7_grt.odb

estimate_parasitics -global_routing
report_stage grt
