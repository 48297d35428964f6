# ----------------------------------------------------------------------
# eco_route.tcl
# Incremental detailed route of the repaired block
# ----------------------------------------------------------------------

set pnr_dir $::env(PNR_DIR)
set reports $pnr_dir/reports

set_thread_count $::env(ECO_ROUTE_THREADS)
source $::env(PLATFORM_TCL)

read_db $pnr_dir/9_eco_repair.odb
if {![grt::have_routes]} {
  error "eco_route: 9_eco_repair.odb holds no global routes"
}
set block [ord::get_db_block]
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_clock_layer-$max_signal_layer

# The router can stop on a pin without an access point (DRT-1231) on a net
# that repair never touched. That net's wire is then taken up as well and
# the route started again. tee runs its command as a list of words, with no
# substitution, so the command is built with list.
file delete $reports/eco_drc.rpt
set attempts 0
set unreachable 0
set route_command [list detailed_route -output_drc $reports/eco_drc.rpt -droute_end_iter 64 -verbose 1]
while {[catch {tee -variable route_log $route_command} message]} {
  set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have} $route_log]
  if {$message ne "DRT-1231" || [llength $pins] == 0 || [incr attempts] > 3} {
    error "eco_route: detailed route failed: $message"
  }
  foreach {match pin} $pins {
    set net [[$block findITerm $pin] getNet]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr unreachable
    }
    puts "eco_route: $pin has no access point, [$net getName] to reroute"
  }
}
if {![file exists $reports/eco_drc.rpt]} {
  error "eco_route: the router wrote no violation report"
}
set drc_count [regexp -all {violation type} [exec cat $reports/eco_drc.rpt]]
check_antennas -report_file $reports/eco_antennas.rpt

report_design_area
write_db $pnr_dir/9_eco.odb

set channel [open $reports/eco_route.txt w]
puts $channel "$drc_count $attempts $unreachable"
close $channel
