# ----------------------------------------------------------------------
# place.tcl
# Global and detailed placement with timing repair
# ----------------------------------------------------------------------

set pnr_dir $::env(PNR_DIR)
set step    $::env(PLACE_STEP)
set reports $pnr_dir/reports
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

if {$step eq "global"} {
  read_db $pnr_dir/3_scan_swap.odb
} else {
  read_db $pnr_dir/4_1_place_global.odb
}
read_sdc $::env(FUNC_SDC)

source [file dirname [info script]]/rc.tcl
source $::env(MARGINS)

set_dont_use $dont_use
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_clock_layer-$max_signal_layer
set_global_routing_layer_adjustment $min_signal_layer-$max_signal_layer 0.25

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
  tee -file $file -append {report_design_area}
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file
  report_checks -path_delay max -corner ss -group_path_count 3 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $::reports/${name}_setup_ss.rpt
  report_checks -path_delay min -corner ff -group_path_count 3 -digits 1 > $::reports/${name}_hold_ff.rpt
  puts [exec head -20 $file]
}

# ----------------------------------------------------------------------
# Test inputs
# ----------------------------------------------------------------------

# The SDC holds the test inputs (scan_en, scan_mode) by case analysis, and
# buffer_ports and repair_design skip constant nets. They switch in shift
# mode, so electrical repair sees them free and the SDC is read again for
# timing repair.
proc free_test_inputs {} {
  if {[llength $::env(TEST_INPUTS)]} {
    unset_case_analysis [get_ports $::env(TEST_INPUTS)]
  }
}

# The margins leave room for the small moves of detailed placement. A
# fanout limit (MAX_FANOUT) splits wide nets here, before any wire exists:
# the estimate of a wide net's slew falls far short of its extracted slew
# (run r5: a 63-load net read 220.2 ps on the global-route estimate and
# 322.9 ps extracted at FF), so no margin at a later stage catches it.
proc repair_electrical {} {
  estimate_parasitics -placement
  free_test_inputs
  if {$::env(MAX_FANOUT) ne ""} {
    set_max_fanout $::env(MAX_FANOUT) [current_design]
  }
  repair_design -slew_margin 10 -cap_margin 10
  read_sdc $::env(FUNC_SDC)
  detailed_placement
}

# ----------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------

if {$step eq "global"} {
  remove_buffers
  free_test_inputs
  buffer_ports -inputs -outputs -buffer_cell [lindex $buffer_cell 0]
  read_sdc $::env(FUNC_SDC)

  # Timing-driven mode repairs the netlist inside the placer twice, which
  # takes most of this step; PLACE_TIMING_DRIVEN=0 leaves that to the next
  set modes {-routability_driven}
  if {$::env(PLACE_TIMING_DRIVEN)} {
    lappend modes -timing_driven
  }
  global_placement {*}$modes -density 0.60 -pad_left 1 -pad_right 1

  # Legal for the floorplan check and the tap rule, which read this database
  detailed_placement
  estimate_parasitics -placement
  report_stage place_global
  write_db $pnr_dir/4_1_place_global.odb
  exit
}

# ----------------------------------------------------------------------
# Electrical repair
# ----------------------------------------------------------------------

repair_electrical

# ----------------------------------------------------------------------
# Setup repair at SS, functional mode
# ----------------------------------------------------------------------

estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin(place)

# Cloned and resized drivers can leave slew misses behind
repair_electrical
optimize_mirroring
check_placement -verbose

# ----------------------------------------------------------------------
# Save
# ----------------------------------------------------------------------

estimate_parasitics -placement
report_stage place
write_db  $pnr_dir/4_place.odb
write_def $pnr_dir/4_place.def
