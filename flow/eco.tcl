# ----------------------------------------------------------------------
# eco.tcl
# Last repair on the extracted routed block
# ----------------------------------------------------------------------

set pnr_dir $::env(PNR_DIR)
set reports $pnr_dir/reports
set flow_dir [file dirname [info script]]
file mkdir $reports

set_thread_count $::env(THREADS)
source $::env(PLATFORM_TCL)

# ----------------------------------------------------------------------
# Parasitics of the routed block
# ----------------------------------------------------------------------

# Extraction rewrites the wires that it measures, and would take its layer
# resistances from the estimate table that this session loads. It runs in
# a session of its own, before and after repair alike.
set ::env(EXTRACT_ODB)  $pnr_dir/8_route.odb
set ::env(EXTRACT_SPEF) $pnr_dir/8_route.spef
exec [info nameofexecutable] -exit -no_init $flow_dir/extract.tcl >@ stdout 2>@ stderr

# ----------------------------------------------------------------------
# Corners and design
# ----------------------------------------------------------------------

define_corners ss ff
foreach corner {ss ff} {
  foreach lib [set libs_$corner] {
    read_liberty -corner $corner $lib
  }
}

read_db $pnr_dir/8_route.odb
foreach corner {ss ff} {
  read_spef -corner $corner $pnr_dir/8_route.spef
}

# Port delays count from the extracted clock arrivals
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)

# Wire values for the buffers and sizes that repair chooses
source $flow_dir/rc.tcl
source $::env(MARGINS)
set_dont_use $dont_use
set block [ord::get_db_block]

# ----------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------

proc worst_slack {clock corner side} {
  set paths [find_timing_paths -path_group $clock -corner $corner -path_delay $side -group_path_count 1]
  if {[llength $paths] == 0} {
    return "none"
  }
  return [format %.1f [get_property [lindex $paths 0] slack]]
}

proc failing_endpoints {corner side} {
  llength [find_timing_paths -corner $corner -path_delay $side -slack_max 0 \
    -group_path_count 100000 -endpoint_path_count 1]
}

# Scan inputs are timed for hold in this mode too: the test inputs' case
# analysis does not disable the flops' SI checks. A path is read before
# the next search, which frees it.
proc figures {} {
  set found [dict create]
  foreach clock $::env(CLOCKS) {
    dict set found "$clock setup ss ps" [worst_slack $clock ss max]
    dict set found "$clock hold ff ps"  [worst_slack $clock ff min]
  }
  if {$::env(SCAN_CHAINS) > 0} {
    set scan_paths [find_timing_paths -to [get_pins */SI] -corner ff -path_delay min -sort_by_slack]
    dict set found "scan SI hold ff ps" [format %.1f [get_property [lindex $scan_paths 0] slack]]
  }
  return [dict merge $found [dict create \
    "setup endpoints ss < 0"  [failing_endpoints ss max] \
    "hold endpoints ff < 0"   [failing_endpoints ff min] \
    "max slew violators"      [sta::max_slew_violation_count] \
    "max cap violators"       [sta::max_capacitance_violation_count]]]
}

# Cell name, master and location, so that a change of any shows
proc pin_list {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
      [$inst getLocation] [$inst getOrient]]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

set before [figures]
report_checks -path_delay max -corner ss -group_path_count 3 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $reports/eco_before_setup_ss.rpt
report_checks -path_delay min -corner ff -group_path_count 3 -digits 1 > $reports/eco_before_hold_ff.rpt
report_check_types -max_slew -max_capacitance -violators > $reports/eco_before_electrical.rpt

# Any miss at all, the margins aside; the slacks are rounded to 0.1 ps,
# so a miss of less than 0.05 ps shows only in the endpoint counts
proc misses {found} {
  foreach clock $::env(CLOCKS) {
    foreach side {"setup ss" "hold ff"} {
      set slack [dict get $found "$clock $side ps"]
      if {$slack ne "none" && $slack < 0} {
        return 1
      }
    }
  }
  foreach key {"setup endpoints ss < 0" "hold endpoints ff < 0" "max slew violators" "max cap violators"} {
    if {[dict get $found $key] > 0} {
      return 1
    }
  }
  return 0
}

# Hold endpoints under the stage's margin at the fast corner
proc hold_under_margin {} {
  llength [find_timing_paths -corner ff -path_delay min -slack_max $::hold_margin(route) \
    -group_path_count 100000 -endpoint_path_count 1]
}

set needed [expr {[misses $before] || [hold_under_margin] > 0}]

# ----------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------

# Threshold-voltage swaps come first: they keep every wire, so that a
# block that they close needs no new routing. Cells and buffers follow
# only for what the swaps leave.
set swapped 0
set after_swaps $before
if {$needed} {
  source $flow_dir/vt_swap.tcl
  incr swapped [vt_swap::hold $hold_margin(route) $setup_margin(route) $dont_use]
  vt_swap::write_list $reports/eco_vt_swaps.txt
  set after_swaps [figures]
}

# Slew and capacitance misses come from the wire and the loads, which a
# swap cannot change (run r5: a 63-load net at 322.9 ps against 320 at the
# far loads, 321.1 ps with its driver in SLVT). With ECO_ELECTRICAL at 1
# they are repaired on the extracted parasitics with no margin, so that
# only the nets that miss are buffered and rerouted: a margin would take
# up every net near the limit. It is off by default, since its route has
# not yet ended on this block (flow document, section 4.8).
set electrical_needed [expr {[dict get $after_swaps "max slew violators"]
                             + [dict get $after_swaps "max cap violators"] > 0}]
set electrical_run [expr {$electrical_needed && $::env(ECO_ELECTRICAL)}]

# Setup and hold buffers touch more nets, each one a reroute. They were
# tried only before the router held the untouched nets (run r4: 5,423
# violations after the first iteration with 13 new cells, then a stop on
# a pin without an access point), so they stay off with ECO_BUFFERS at 0:
# the stage keeps the swaps for timing, and what they leave goes to
# sign-off as it is.
set buffers_needed [expr {[misses $after_swaps] || [hold_under_margin] > 0}]
set timing_run [expr {$buffers_needed && $::env(ECO_BUFFERS)}]
set buffers_run [expr {$electrical_run || $timing_run}]
puts "eco: $swapped threshold-voltage swaps, electrical repair [expr {$electrical_run ? {run}
  : ($electrical_needed ? {needed, not run: ECO_ELECTRICAL is 0} : {not needed})}],\
  timing buffers [expr {$timing_run ? {run} : ($buffers_needed ? {needed, not run: ECO_BUFFERS is 0} : {not needed})}]"

set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
set nets_before [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set nets_before [$net getName] [pin_list $net]
  }
}

set added     0
set resized   0
set moved     0
set rerouted  0
set drc_count 0
set attempts  0

if {$buffers_run} {
  set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_clock_layer-$max_signal_layer
  global_route -start_incremental

  # The test inputs keep their case analysis here: scan_en's tree was
  # repaired at global route, and with the swaps above, releasing and
  # setting the case again left a false -1,011.6 ps setup slack in the
  # timer (run r4).
  if {$electrical_run} {
    repair_design -slew_margin 0 -cap_margin 0
  }
  if {$timing_run} {
    repair_timing -setup -setup_margin $setup_margin(route)
    repair_timing -hold -hold_margin $hold_margin(route) -setup_margin $setup_margin(route)
  }

  # Only new and resized cells are legalised
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $cells_before $name]
        && [lindex [dict get $cells_before $name] 0] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells_before $name]} {
      incr added
      continue
    }
    lassign [dict get $cells_before $name] master location
    if {$master ne [[$inst getMaster] getName]} {
      incr resized
    }
    if {$location ne [$inst getLocation]} {
      incr moved
    }
  }

  # Wires of every net whose pins changed or moved go, so that both
  # routers take it up again
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} {
      continue
    }
    set name [$net getName]
    if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [pin_list $net]} {
      odb::dbWire_destroy [$net getWire]
      incr rerouted
    }
  }
  puts "eco: $added cells added, $resized resized, $moved moved, $rerouted nets to reroute"

  # Every routed wire counts against the global router's capacity, so it
  # may report overflow that the detailed router clears
  global_route -end_incremental -allow_congestion -congestion_report_file $reports/eco_congestion.rpt
  global_connect

  # The detailed router runs in a session of its own, which holds no timing
  # data: beside this one it needed more memory than the machine has.
  write_db $pnr_dir/9_eco_repair.odb

  # Wires that cross a new, resized or moved cell go too, in a session of
  # its own: the router keeps them through its first pass otherwise
  set channel [open $reports/eco_cells.txt w]
  puts $channel "# cells added, resized or moved by the ECO stage, written by flow/eco.tcl"
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells_before $name] || [dict get $cells_before $name]
        ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
      puts $channel $name
    }
  }
  close $channel
  exec [info nameofexecutable] -python -exit -no_init $flow_dir/eco_clear.py \
    $pnr_dir/9_eco_repair.odb $reports/eco_cells.txt $reports/eco_cleared.txt >@ stdout 2>@ stderr
  set channel [open $reports/eco_cleared.txt]
  regexp {(\d+) taken up} [gets $channel] match cleared
  close $channel
  incr rerouted $cleared

  exec [info nameofexecutable] -python -exit -no_init $flow_dir/eco_route.py >@ stdout 2>@ stderr
  set channel [open $reports/eco_route.txt]
  lassign [read $channel] drc_count attempts unreachable
  close $channel
  incr rerouted $unreachable
}

# ----------------------------------------------------------------------
# Save
# ----------------------------------------------------------------------

# The routed database comes from the router's session; without buffer
# repair this one is the routed block, with its swaps if any
if {!$buffers_run} {
  write_db $pnr_dir/9_eco.odb
}

# ----------------------------------------------------------------------
# Extracted timing after repair
# ----------------------------------------------------------------------

if {$needed} {
  set ::env(EXTRACT_ODB)  $pnr_dir/9_eco.odb
  set ::env(EXTRACT_SPEF) $pnr_dir/9_eco.spef
  exec [info nameofexecutable] -exit -no_init $flow_dir/extract.tcl >@ stdout 2>@ stderr
  foreach corner {ss ff} {
    read_spef -corner $corner $pnr_dir/9_eco.spef
  }
  read_sdc $::env(FUNC_SDC)
  set after [figures]
} else {
  set after $before
}
report_checks -path_delay max -corner ss -group_path_count 3 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $reports/eco_setup_ss.rpt
report_checks -path_delay min -corner ff -group_path_count 3 -digits 1 > $reports/eco_hold_ff.rpt
report_check_types -max_slew -max_capacitance -violators > $reports/eco_electrical.rpt

set out [open $reports/eco.rpt w]
puts $out "ECO on 8_route.odb with OpenRCX parasitics, margins setup $setup_margin(route) ps, hold $hold_margin(route) ps"
puts $out ""
puts $out [format "%-24s %10s %10s" figure before after]
dict for {key value} $before {
  puts $out [format "%-24s %10s %10s" $key $value [dict get $after $key]]
}
puts $out ""
if {$needed} {
  puts $out [format "%-24s %10d" "Vt swaps" $swapped]
  puts $out [format "%-24s %10s" "electrical repair" [expr {$electrical_run ? "run" : ($electrical_needed ? "not run" : "not needed")}]]
  puts $out [format "%-24s %10s" "timing buffers" [expr {$timing_run ? "run" : ($buffers_needed ? "not run" : "not needed")}]]
  puts $out [format "%-24s %10d" "cells added" $added]
  puts $out [format "%-24s %10d" "cells resized" $resized]
  puts $out [format "%-24s %10d" "cells moved" $moved]
  puts $out [format "%-24s %10d" "nets rerouted" $rerouted]
  puts $out [format "%-24s %10d" "route DRC violations" $drc_count]
  puts $out [format "%-24s %10d" "route restarts DRT-1231" $attempts]
} else {
  puts $out "no repair needed"
}
close $out
puts [exec cat $reports/eco.rpt]
