# ----------------------------------------------------------------------
# clock_report.tcl
# Insertion delay, port register arrival and slack, one corner
# ----------------------------------------------------------------------

set corner     $::env(CHECK_CORNER)
set database   $::env(CHECK_ODB)
set parasitics $::env(CHECK_PARASITICS)
set report     $::env(CHECK_REPORT)
set started    [clock seconds]

set_thread_count $::env(THREADS)
source $::env(PLATFORM_TCL)

# ----------------------------------------------------------------------
# Corner and design
# ----------------------------------------------------------------------

# One corner's Liberty only: the clock arrival procedures key their latencies by
# corner, and with several corners loaded their arrivals mix
define_corners $corner
foreach lib [set libs_$corner] {
  read_liberty -corner $corner $lib
}
read_db $database

# The SDC places its port delays at the mean arrival when it is read, so
# the parasitics come first, as in sign-off. The placement estimate serves
# only for work on databases that are not routed.
# The RC table generator times its candidate clock wires in place of the flow's
set rc_table [file dirname [info script]]/../flow/rc.tcl
if {[info exists ::env(CHECK_RC_TABLE)]} {
  set rc_table $::env(CHECK_RC_TABLE)
}
if {$parasitics eq "placement"} {
  source $rc_table
  # Clock nets take the clock wire estimate only once the clocks exist
  read_sdc $::env(FUNC_SDC)
  estimate_parasitics -placement
  set source "estimate placement"
} else {
  read_spef $parasitics
  set source "spef $parasitics"
}
sta::redirect_string_begin
report_parasitic_annotation
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
  error "clock_report: no parasitic annotation count"
}

set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)

# ----------------------------------------------------------------------
# Sink kinds
# ----------------------------------------------------------------------

set block [ord::get_db_block]

# Whether a clock net hangs below a clock gate through single-input cells
proc gated {net} {
  global gated_nets
  set name [$net getName]
  if {[info exists gated_nets($name)]} {
    return $gated_nets($name)
  }
  set result 0
  set driver [$net getFirstOutput]
  if {$driver ne "NULL"} {
    set inst [$driver getInst]
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs $iterm
      }
    }
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set result 1
    } elseif {[llength $inputs] == 1} {
      set result [gated [[lindex $inputs 0] getNet]]
    }
  }
  set gated_nets($name) $result
  return $result
}

proc sink_kind {pin} {
  set iterm [sta::sta_to_db_pin $pin]
  if {[[[$iterm getInst] getMaster] isBlock]} {
    return macro
  }
  if {[gated [$iterm getNet]]} {
    return gated
  }
  return register
}

# ----------------------------------------------------------------------
# Insertion delay
# ----------------------------------------------------------------------

# Every register and SRAM clock pin, midway between early and late
set latencies [::clock_arrival::latencies]
set arrival [dict create]
set instance_clock [dict create]
dict for {clock pins} $latencies {
  dict for {pin corners} $pins {
    set picoseconds [expr {[dict get $corners $corner] * 1e12}]
    set kind [sink_kind $pin]
    dict lappend arrival $clock,$kind $picoseconds
    dict lappend arrival $clock,all $picoseconds
    dict set instance_clock [get_full_name [$pin instance]] [list $clock $kind $picoseconds]
  }
}

proc statistics {values} {
  set low  [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  return [list [llength $values] $low $mean $high]
}

set out [open $report.part w]
puts $out [format "%-11s %s" corner $corner]
puts $out [format "%-11s %s" database $database]
puts $out [format "%-11s %s" parasitics $source]
puts $out [format "%-11s %s" unannotated $unannotated]
puts $out ""
puts $out "# Insertion delay from the clock port, ps"
puts $out [format "%-11s %-6s %-10s %6s %9s %9s %9s" "#" clock kind sinks min_ps mean_ps max_ps]
foreach clock [dict keys $latencies] {
  foreach kind {register gated macro all} {
    if {![dict exists $arrival $clock,$kind]} {
      puts $out [format "%-11s %-6s %-10s %6d %9s %9s %9s" insertion $clock $kind 0 - - -]
      continue
    }
    lassign [statistics [dict get $arrival $clock,$kind]] count low mean high
    puts $out [format "%-11s %-6s %-10s %6d %9.1f %9.1f %9.1f" insertion $clock $kind $count $low $mean $high]
  }
}

# ----------------------------------------------------------------------
# Mean arrival of the SDC
# ----------------------------------------------------------------------

# The SDC counts port budgets from a reference register chosen at its
# mean, which leaves the SRAMs out
puts $out ""
puts $out "# Mean register arrival and reference pin of the SDC, ps"
puts $out [format "%-11s %-6s %9s %9s %9s  %s" "#" clock mean_ps ref_ps offset_ps reference]
set means [dict create]
foreach clock [dict keys $latencies] {
  set mean [mean_clock_arrival $clock]
  dict set means $clock $mean
  set reference [array names ::clock_arrival::chosen $clock,*]
  if {[llength $reference] != 1} {
    error "clock_report: no single reference pin for $clock"
  }
  set pin $::clock_arrival::chosen([lindex $reference 0])
  set picoseconds [expr {[dict get $latencies $clock $pin $corner] * 1e12}]
  puts $out [format "%-11s %-6s %9.1f %9.1f %9.1f  %s" mean $clock $mean $picoseconds \
    [expr {$picoseconds - $mean}] [get_full_name $pin]]
}

# ----------------------------------------------------------------------
# Port registers
# ----------------------------------------------------------------------

# Interfaces as in the SDC. The clock ports and the asynchronous core
# reset have no register budget; constant test inputs reach no register.
set interfaces {
  decoder {blk_* side_*}
  fetcher {ref_*}
  scaler  {out_*}
  test    {scan_*}
  fabric  {h*}
}
set untimed {rst_n}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend untimed [get_full_name $source]
  }
}

set covered {}
set groups [dict create]
dict for {interface patterns} $interfaces {
  foreach direction {input output} {
    set ports {}
    foreach port [get_ports $patterns] {
      set name [get_full_name $port]
      if {$name in $untimed || [get_property $port direction] ne $direction} {
        continue
      }
      lappend ports $port
      lappend covered $name
    }
    if {![llength $ports]} {
      continue
    }
    if {$direction eq "input"} {
      set pins [get_fanout -from $ports -endpoints_only -flat -trace_arcs enabled]
      set group ${interface}_in
    } else {
      set pins [get_fanin -to $ports -startpoints_only -flat -trace_arcs enabled]
      set group ${interface}_out
    }

    # Clock gate enables and ports are endpoints too, but not sinks
    set seen [dict create]
    foreach pin $pins {
      if {[$pin instance] eq "NULL"} {
        continue
      }
      set instance [get_full_name [$pin instance]]
      if {[dict exists $seen $instance] || ![dict exists $instance_clock $instance]} {
        continue
      }
      dict set seen $instance 1
      lassign [dict get $instance_clock $instance] clock kind picoseconds
      dict lappend groups [list $clock $group] [expr {$picoseconds - [dict get $means $clock]}]
    }
  }
}

set missing {}
foreach port [concat [all_inputs] [all_outputs]] {
  set name [get_full_name $port]
  if {$name ni $covered && $name ni $untimed} {
    lappend missing $name
  }
}
if {[llength $missing]} {
  error "clock_report: ports in no interface: [lrange $missing 0 9]"
}

puts $out ""
puts $out "# Port registers, arrival less the mean of the SDC, ps"
puts $out [format "%-11s %-6s %-12s %6s %9s %9s %9s" "#" clock group sinks min_ps mean_ps max_ps]
set offsets [dict create]
dict for {key values} $groups {
  lassign $key clock group
  lassign [statistics $values] count low mean high
  puts $out [format "%-11s %-6s %-12s %6d %9.1f %9.1f %9.1f" port $clock $group $count $low $mean $high]
  dict lappend offsets $clock {*}$values
}

puts $out ""
puts $out "# All port registers of a clock: spread and largest distance from the mean, ps"
puts $out [format "%-11s %-6s %6s %9s %9s %9s %9s" "#" clock sinks min_ps max_ps spread_ps worst_ps]
foreach clock [dict keys $latencies] {
  if {![dict exists $offsets $clock]} {
    puts $out [format "%-11s %-6s %6d %9s %9s %9s %9s" spread $clock 0 - - - -]
    continue
  }
  lassign [statistics [dict get $offsets $clock]] count low mean high
  puts $out [format "%-11s %-6s %6d %9.1f %9.1f %9.1f %9.1f" spread $clock $count $low $high \
    [expr {$high - $low}] [expr {max(abs($low), abs($high))}]]
}

# ----------------------------------------------------------------------
# Worst slack
# ----------------------------------------------------------------------

puts $out ""
puts $out "# Worst slack by capture clock, ps"
puts $out [format "%-11s %-6s %-6s %9s" "#" clock side slack_ps]
foreach clock [dict keys $latencies] {
  foreach {side delay} {setup max hold min} {
    set paths [find_timing_paths -path_group $clock -path_delay $delay -group_path_count 1]
    if {![llength $paths]} {
      puts $out [format "%-11s %-6s %-6s %9s" slack $clock $side -]
      continue
    }
    puts $out [format "%-11s %-6s %-6s %9.1f" slack $clock $side [get_property [lindex $paths 0] slack]]
  }
}

puts $out ""
puts $out [format "%-11s %d" seconds [expr {[clock seconds] - $started}]]
close $out
file rename -force $report.part $report
puts [exec cat $report]
