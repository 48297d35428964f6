# ----------------------------------------------------------------------
# stage_slacks.tcl
# Worst slack of one stage database, for the margins
# ----------------------------------------------------------------------

set database   $::env(STAGE_ODB)
set parasitics $::env(STAGE_PARASITICS)
set label      $::env(STAGE_LABEL)

set_thread_count $::env(THREADS)
source $::env(PLATFORM_TCL)

define_corners ss ff
foreach lib $libs_ss {
  read_liberty -corner ss $lib
}
foreach lib $libs_ff {
  read_liberty -corner ff $lib
}
read_db $database

# Placement runs on ideal clocks; later stages read the SDC with the tree
# built, as their stage does
if {$::env(STAGE_BUILT)} {
  set ::clock_tree_built 1
}
read_sdc $::env(FUNC_SDC)

if {$parasitics eq "placement" || $parasitics eq "global_routing"} {
  source [file dirname [info script]]/../flow/rc.tcl
  estimate_parasitics -$parasitics
} else {
  foreach corner {ss ff} {
    read_spef -corner $corner $parasitics
  }
}
read_sdc $::env(FUNC_SDC)

proc worst_slack {clock corner side} {
  set paths [find_timing_paths -path_group $clock -corner $corner -path_delay $side -group_path_count 1]
  if {[llength $paths] == 0} {
    error "stage_slacks: no $side path of $clock at $corner"
  }
  return [format %.1f [get_property [lindex $paths 0] slack]]
}

foreach clock {clk hclk} {
  puts [format "stage %-6s %-5s setup ss %8s ps   hold ff %8s ps" $label $clock \
    [worst_slack $clock ss max] [worst_slack $clock ff min]]
}
