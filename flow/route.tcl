# ----------------------------------------------------------------------
# route.tcl
# Detailed routing, resumable from its snapshots
# ----------------------------------------------------------------------

set pnr_dir $::env(PNR_DIR)
set reports $pnr_dir/reports
file mkdir $reports

set_thread_count $::env(THREADS)
source $::env(PLATFORM_TCL)

# ----------------------------------------------------------------------
# Start or resume
# ----------------------------------------------------------------------

# The router writes a snapshot database after each iteration, into a
# folder of its own for each part of the route. A route that was stopped
# resumes from the latest snapshot of the same global route and the same
# stage inputs; any other snapshot folder is discarded.
set snapshots $pnr_dir/route_snapshots
set origin [lmap line [split [exec sha256sum $pnr_dir/7_grt.odb $pnr_dir/8_route.stamp] "\n"] {
  lindex $line 0
}]
set origin_file $snapshots/origin.txt
if {![file exists $origin_file] || [string trim [exec cat $origin_file]] ne $origin} {
  file delete -force $snapshots $reports/route_parts.txt
  file mkdir $snapshots
  set out [open $origin_file w]
  puts $out $origin
  close $out
}

# Latest snapshot, from the last part that wrote one
set parts [lsort -integer [lmap dir [glob -nocomplain -type d -directory $snapshots part*] {
  string range [file tail $dir] 4 end
}]]
set resume ""
foreach part [lreverse $parts] {
  set iterations {}
  foreach file [glob -nocomplain -directory $snapshots/part$part drt_iter*.odb] {
    if {[regexp {^drt_iter([0-9]+)\.odb$} [file tail $file] -> iteration]} {
      lappend iterations $iteration
    }
  }
  if {[llength $iterations]} {
    set resume [list $part [tcl::mathfunc::max {*}$iterations]]
    break
  }
}
set part [expr {[llength $parts] ? [lindex $parts end] + 1 : 1}]
file mkdir $snapshots/part$part

# Each part adds a line to the history of the route
set history [open $reports/route_parts.txt a]
if {$resume eq ""} {
  read_db $pnr_dir/7_grt.odb
  if {![grt::have_routes]} {
    error "route: 7_grt.odb holds no global routes"
  }
  set from "7_grt.odb"
  set drc_report $reports/route_drc.rpt
} else {
  lassign $resume from_part from_iteration
  read_db $snapshots/part$from_part/drt_iter$from_iteration.odb
  set from "snapshot after iteration $from_iteration of part $from_part"
  set drc_report $reports/route_drc_part$part.rpt
}
puts $history "part $part: started [clock format [clock seconds] -gmt 1 -format {%Y-%m-%d %H:%M UTC}] from $from"
close $history
puts "route: part $part from $from"

# ----------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------

# Signals stay below the M8 and M9 grid
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_clock_layer-$max_signal_layer

# A report after every iteration, the first one included, for the map of
# where the router starts. Nets routed in an earlier part keep their wires,
# and the router's rip-up iterations pass them by.
set_debug_level DRT report 1
set_debug_level DRT snapshot 1
detailed_route_debug -snapshot_dir $snapshots/part$part
detailed_route \
  -output_drc $drc_report \
  -drc_report_iter_step 1 \
  -droute_end_iter 64 \
  -verbose 1

check_antennas -report_file $reports/route_antennas.rpt

# ----------------------------------------------------------------------
# Save
# ----------------------------------------------------------------------

report_design_area
write_db $pnr_dir/8_route.odb

set history [open $reports/route_parts.txt a]
puts $history "part $part: ended [clock format [clock seconds] -gmt 1 -format {%Y-%m-%d %H:%M UTC}], 8_route.odb written"
close $history
file delete -force $snapshots
