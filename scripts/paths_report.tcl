# ----------------------------------------------------------------------
# paths_report.tcl
# Worst setup and hold paths of the routed block
# ----------------------------------------------------------------------

foreach name {PLATFORM_TCL FUNC_SDC PATHS_ODB PATHS_SPEF PATHS_OUT THREADS} {
  if {![info exists ::env($name)]} {
    puts "paths_report: $name is not set"
    exit 1
  }
}
foreach file [list $::env(PLATFORM_TCL) $::env(FUNC_SDC) $::env(PATHS_ODB) $::env(PATHS_SPEF)] {
  if {![file isfile $file]} {
    puts "paths_report: missing $file"
    exit 1
  }
}
set flow_dir [file join [file dirname [info script]] .. flow]

set_thread_count $::env(THREADS)
source $::env(PLATFORM_TCL)

# ----------------------------------------------------------------------
# Corners and design
# ----------------------------------------------------------------------

define_corners ss ff
foreach corner {ss ff} {
  foreach lib [set libs_$corner] {
    read_liberty -corner $corner $lib
  }
}

read_db $::env(PATHS_ODB)
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
source $flow_dir/rc.tcl
set_propagated_clock [all_clocks]
foreach corner {ss ff} {
  read_spef -corner $corner $::env(PATHS_SPEF)
}

# ----------------------------------------------------------------------
# Path lists
# ----------------------------------------------------------------------

# The ten worst paths over every path group, one an endpoint
proc worst_paths {corner side} {
  set paths [find_timing_paths -corner $corner -path_delay $side -group_path_count 10 \
    -endpoint_path_count 1 -sort_by_slack]
  return [lrange $paths 0 9]
}

proc path_lines {out title corner side} {
  set paths [worst_paths $corner $side]
  if {[llength $paths] == 0} {
    puts "paths_report: no $side paths at $corner"
    exit 1
  }
  puts $out $title
  puts $out ""
  puts $out [format "%9s  %9s  %-6s  %-56s  %s" "slack ps" "arrive ps" "clock" startpoint endpoint]
  foreach path $paths {
    set points [get_property $path points]
    set arrival [get_property [lindex $points end] arrival]
    set clock [get_property $path endpoint_clock]
    puts $out [format "%9.1f  %9.1f  %-6s  %-56s  %s" [get_property $path slack] $arrival \
      [get_name $clock] [get_full_name [get_property $path startpoint]] \
      [get_full_name [get_property $path endpoint]]]
  }
  puts $out ""

  # Path ends die with the next search, their pins do not
  set worst [lindex $paths 0]
  return [list [get_property $worst startpoint] [get_property $worst endpoint]]
}

# ----------------------------------------------------------------------
# Excerpt
# ----------------------------------------------------------------------

set out [open $::env(PATHS_OUT) w]
puts $out "Worst paths of [current_design] from [file tail $::env(PATHS_ODB)] and\
  [file tail $::env(PATHS_SPEF)], func mode, written by scripts/paths_report.tcl"
puts $out ""
set worst_setup [path_lines $out "Setup at SS, ten worst endpoints" ss max]
set worst_hold  [path_lines $out "Hold at FF, ten worst endpoints" ff min]
close $out

# Worst path of each side in full, found again by its ends
set full [file rootname $::env(PATHS_OUT)].full
foreach {title ends corner side} [list \
    "Worst setup path at SS" $worst_setup ss max \
    "Worst hold path at FF"  $worst_hold  ff min] {
  report_checks -path_delay $side -corner $corner -format full_clock_expanded -fields {slew cap fanout} \
    -digits 1 -through [lindex $ends 0] -to [lindex $ends 1] > $full
  set in [open $full]
  set text [string trim [read $in]]
  close $in
  file delete $full
  if {![string match "*slack*" $text]} {
    puts "paths_report: no full report of the $title"
    exit 1
  }
  set out [open $::env(PATHS_OUT) a]
  puts $out $title
  puts $out ""
  puts $out $text
  puts $out ""
  close $out
}
puts "paths_report: $::env(PATHS_OUT)"
