# ----------------------------------------------------------------------
# cts_setup.tcl
# Session of both clock tree stages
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

read_db $pnr_dir/$cts_input
read_sdc $::env(FUNC_SDC)

source $flow_dir/rc.tcl
source $::env(MARGINS)
set_dont_use $dont_use

# ----------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------

# Latency of every register and SRAM clock pin, midway between early and
# late, from the helper that the SDC sources
proc report_insertion {file} {
  set out [open $file w]
  puts $out [format "%-6s %-6s %6s %9s %9s %9s %9s" clock corner sinks min_ps mean_ps max_ps skew_ps]
  dict for {clock pins} [::clock_arrival::latencies] {
    set times {}
    dict for {pin corners} $pins {
      dict for {corner seconds} $corners {
        dict lappend times $corner [expr {$seconds * 1e12}]
      }
    }
    dict for {corner values} $times {
      set low  [tcl::mathfunc::min {*}$values]
      set high [tcl::mathfunc::max {*}$values]
      set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
      puts $out [format "%-6s %-6s %6d %9.1f %9.1f %9.1f %9.1f" $clock $corner [llength $values] \
        $low $mean $high [expr {$high - $low}]]
    }
  }
  close $out
  puts [exec cat $file]
}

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

# The test inputs are held by case analysis, which electrical repair would
# skip, and they switch in shift mode
proc free_test_inputs {} {
  if {[llength $::env(TEST_INPUTS)]} {
    unset_case_analysis [get_ports $::env(TEST_INPUTS)]
  }
}
