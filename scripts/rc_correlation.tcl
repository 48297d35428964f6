# ----------------------------------------------------------------------
# rc_correlation.tcl
# Estimated against extracted delay of the worst setup paths
# ----------------------------------------------------------------------

set database   $::env(CHECK_ODB)
set parasitics $::env(CHECK_PARASITICS)
set estimate   $::env(CHECK_ESTIMATE)
set count      $::env(CHECK_ENDPOINTS)
set report     $::env(CHECK_REPORT)
set started    [clock seconds]

if {$estimate ni {global_routing placement}} {
  error "rc_correlation: estimate must be global_routing or placement, not $estimate"
}

# The RC table generator times its candidate tables in place of the flow's
set rc_table [file dirname [info script]]/../flow/rc.tcl
if {[info exists ::env(CHECK_RC_TABLE)]} {
  set rc_table $::env(CHECK_RC_TABLE)
}

set_thread_count $::env(THREADS)
source $::env(PLATFORM_TCL)

# ----------------------------------------------------------------------
# Slow corner with extracted parasitics
# ----------------------------------------------------------------------

define_corners ss
foreach lib $libs_ss {
  read_liberty -corner ss $lib
}
read_db $database

# A placement estimate as the reference serves only to try the script on
# a database that is not routed
if {$parasitics eq "placement"} {
  source $rc_table
  # Clock nets take the clock wire estimate only once the clocks exist
  read_sdc $::env(FUNC_SDC)
  estimate_parasitics -placement
  set reference "estimate placement"
} else {
  read_spef $parasitics
  set reference "spef $parasitics"
}
sta::redirect_string_begin
report_parasitic_annotation
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
  error "rc_correlation: no parasitic annotation count"
}

set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)

# ----------------------------------------------------------------------
# Paths
# ----------------------------------------------------------------------

proc pin_by_name {name} {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    set pin [get_ports $name]
  }
  return $pin
}

# Data path delay: arrival at the endpoint less arrival at the launching
# pin, so the clock network and the port budgets stay out
proc data_delay {path_end} {
  set points [get_property $path_end points]
  return [expr {[get_property [lindex $points end] arrival] - [get_property [lindex $points 0] arrival]}]
}

# Worst path of each endpoint, as {endpoint startpoint delay slack}. The
# path objects die with the next search, so each is read at once.
proc worst_paths {arguments} {
  set found [dict create]
  foreach path_end [find_timing_paths -path_delay max -endpoint_path_count 1 {*}$arguments] {
    set endpoint [get_full_name [get_property $path_end endpoint]]
    set slack [get_property $path_end slack]
    if {[dict exists $found $endpoint] && [lindex [dict get $found $endpoint] 2] <= $slack} {
      continue
    }
    dict set found $endpoint [list [get_full_name [get_property $path_end startpoint]] \
      [data_delay $path_end] $slack]
  }
  return $found
}

# The group count applies to each path group, so the worst endpoints of
# the whole block are taken after sorting
set ranked {}
dict for {endpoint entry} [worst_paths [list -group_path_count $count]] {
  lassign $entry startpoint delay slack
  lappend ranked [list $endpoint $startpoint $delay $slack]
}
set ranked [lrange [lsort -real -index 3 $ranked] 0 [expr {$count - 1}]]
if {[llength $ranked] < $count} {
  error "rc_correlation: only [llength $ranked] constrained setup endpoints"
}

# ----------------------------------------------------------------------
# Same paths with the estimate
# ----------------------------------------------------------------------

source $rc_table
if {$estimate eq "global_routing" && ![grt::have_routes]} {
  error "rc_correlation: $database holds no global routes for the estimate"
}
estimate_parasitics -$estimate

set endpoints [lmap row $ranked {pin_by_name [lindex $row 0]}]
set estimated [worst_paths [list -to $endpoints -group_path_count $count]]

# Where the worst path of an endpoint now starts elsewhere, the path from
# the original startpoint is searched on its own
set out [open $report.part w]
puts $out [format "%-10s %s" database $database]
puts $out [format "%-10s %s" reference $reference]
puts $out [format "%-10s %s" unannotated $unannotated]
puts $out [format "%-10s %s" estimate $estimate]
puts $out [format "%-10s %s" rc_table $rc_table]
puts $out [format "%-10s %d" endpoints $count]
puts $out ""
puts $out "# Data path delay of the worst setup endpoints at ss, ps"
puts $out [format "%-5s %5s %9s %11s %11s %9s  %s" "#" rank slack_ps extracted_ps estimated_ps error_pct "endpoint startpoint"]
set rank 0
set searched 0
foreach row $ranked {
  lassign $row endpoint startpoint delay slack
  incr rank
  if {[dict exists $estimated $endpoint] && [lindex [dict get $estimated $endpoint] 0] eq $startpoint} {
    set estimate_delay [lindex [dict get $estimated $endpoint] 1]
  } else {
    set paths [find_timing_paths -path_delay max -from [pin_by_name $startpoint] -to [pin_by_name $endpoint] \
      -group_path_count 1 -endpoint_path_count 1]
    if {[llength $paths] != 1} {
      error "rc_correlation: no estimated path from $startpoint to $endpoint"
    }
    set estimate_delay [data_delay [lindex $paths 0]]
    incr searched
  }
  if {$delay <= 0} {
    error "rc_correlation: no data path delay from $startpoint to $endpoint"
  }
  set error_pct [expr {100.0 * ($estimate_delay - $delay) / $delay}]
  puts $out [format "%-5s %5d %9.1f %11.1f %11.1f %9.2f  %s %s" path $rank $slack $delay \
    $estimate_delay $error_pct $endpoint $startpoint]
}

puts $out ""
puts $out [format "%-10s %d" searched $searched]
puts $out [format "%-10s %d" seconds [expr {[clock seconds] - $started}]]
close $out
file rename -force $report.part $report
puts "rc_correlation: $count paths in $report"
