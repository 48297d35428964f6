# ----------------------------------------------------------------------
# clock_balance.tcl
# Core clock sink classes, delay buffers and reach buffers
# ----------------------------------------------------------------------

foreach name {THREADS PLATFORM_TCL FUNC_SDC CHECK_CORNER CHECK_ODB CHECK_PARASITICS CHECK_REPORT} {
  if {![info exists ::env($name)]} {
    puts "clock_balance: $name is not set"
    exit 1
  }
}
set corner     $::env(CHECK_CORNER)
set database   $::env(CHECK_ODB)
set parasitics $::env(CHECK_PARASITICS)
set report     $::env(CHECK_REPORT)
set started    [clock seconds]
if {$corner ni {ss tt ff}} {
  puts "clock_balance: CHECK_CORNER must be ss, tt or ff, not $corner"
  exit 1
}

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

# Parasitics before the last SDC read, which places the port delays at the
# mean arrival. The placement estimate needs the clocks defined first, so
# that clock nets take the clock wire estimate.
if {$parasitics eq "placement"} {
  source [file dirname [info script]]/../flow/rc.tcl
  read_sdc $::env(FUNC_SDC)
  estimate_parasitics -placement
  set source "placement estimate"
} else {
  read_spef $parasitics
  set source $parasitics
}
sta::redirect_string_begin
report_parasitic_annotation
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
  puts "clock_balance: no parasitic annotation count"
  exit 1
}

set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------
# Figures and errors
# ----------------------------------------------------------------------

# A figure that cannot be measured is written as an error and fails the run
set errors {}
proc unmeasured {text} {
  lappend ::errors $text
  return error
}

proc figure {value text} {
  if {$value eq ""} {
    return [unmeasured $text]
  }
  return [format %.1f $value]
}

proc statistics {values} {
  if {![llength $values]} {
    return [list 0 "" "" ""]
  }
  set low  [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  return [list [llength $values] $low $mean $high]
}

# ----------------------------------------------------------------------
# Netlist walks
# ----------------------------------------------------------------------

# gate, buffer (inverters too), block or other, by master
proc cell_kind {inst} {
  global cell_kinds
  set master [$inst getMaster]
  set name [$master getName]
  if {![info exists cell_kinds($name)]} {
    set cell [sta::find_liberty_cell $name]
    if {[string match ICG* $name]} {
      set cell_kinds($name) gate
    } elseif {[$master isBlock]} {
      set cell_kinds($name) block
    } elseif {$cell ne "NULL" && ([$cell is_buffer] || [$cell is_inverter])} {
      set cell_kinds($name) buffer
    } else {
      set cell_kinds($name) other
    }
  }
  return $cell_kinds($name)
}

# Clock input and output of a buffer or a clock gate
proc clock_pins {inst} {
  if {[cell_kind $inst] eq "gate"} {
    return [list [$inst findITerm CLK] [$inst findITerm GCLK]]
  }
  set input ""
  set output ""
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL"} {
      continue
    }
    if {[$iterm isInputSignal]} {
      set input $iterm
    } elseif {[$iterm isOutputSignal]} {
      set output $iterm
    }
  }
  return [list $input $output]
}

proc pin_key {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Rising arrival of clk at a pin, midway between early and late, ps
proc arrival {iterm} {
  set pin [sta::find_pin [pin_key $iterm]]
  if {$pin eq "NULL"} {
    return ""
  }
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  if {![dict exists $times clk $::corner]} {
    return ""
  }
  return [expr {[dict get $times clk $::corner] * 1e12}]
}

# Port above a clock net, the cells on the way up (nearest first), and
# whether a clock gate is among them. The port is empty where the way
# up meets a cell that is neither a buffer, an inverter nor a gate.
proc clock_path {net} {
  set cells {}
  set gated 0
  while {![llength [$net getBTerms]]} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return [list "" $cells $gated]
    }
    set inst [$driver getInst]
    set kind [cell_kind $inst]
    if {$kind ni {gate buffer}} {
      return [list "" $cells $gated]
    }
    if {$kind eq "gate"} {
      set gated 1
    }
    lappend cells $inst
    set net [[lindex [clock_pins $inst] 0] getNet]
  }
  return [list [[lindex [$net getBTerms] 0] getName] $cells $gated]
}

# Sinks by class and the latest register or SRAM arrival below a net,
# through buffers, inverters and clock gates. Leaf buffers are counted
# above the clock gates only, as the tree builder sees them.
proc below {net} {
  global sink_class sink_arrival
  set counts [dict create leaves 0 ungated 0 gated 0 sram 0 gates 0]
  set latest ""
  set nets [list $net 0]
  while {[llength $nets]} {
    set nets [lassign $nets current under_gate]
    set drives_sinks 0
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set key [pin_key $iterm]
      set inst [$iterm getInst]
      if {[info exists sink_class($key)]} {
        dict incr counts $sink_class($key)
        set latest [expr {$latest eq "" ? $sink_arrival($key) : max($latest, $sink_arrival($key))}]
        set drives_sinks 1
      } elseif {[cell_kind $inst] eq "gate" && [[$iterm getMTerm] getName] eq "CLK"} {
        dict incr counts gates
        lappend nets [[$inst findITerm GCLK] getNet] 1
        set drives_sinks 1
      } elseif {[cell_kind $inst] eq "buffer"} {
        lappend nets [[lindex [clock_pins $inst] 1] getNet] $under_gate
      }
    }
    set driver [$current getFirstOutput]
    if {$current ne $net && $drives_sinks && !$under_gate && [cell_kind [$driver getInst]] eq "buffer"} {
      dict incr counts leaves
    }
  }
  return [list $counts $latest]
}

# ----------------------------------------------------------------------
# Sink classes
# ----------------------------------------------------------------------

# Register and SRAM clock pins of clk, midway between early and late
set latencies [::clock_arrival::latencies]
if {![dict exists $latencies clk]} {
  puts "clock_balance: clk reaches no register"
  exit 1
}

# Every sink keeps the names of the cells on its clock path
set class_arrivals [dict create ungated {} gated {} sram {} gate {} other {}]
set class_instances [dict create ungated {} gated {} sram {}]
set class_paths [dict create ungated {} gated {} sram {} gate {} other {}]
dict for {pin corners} [dict get $latencies clk] {
  set iterm [sta::sta_to_db_pin $pin]
  set key [pin_key $iterm]
  set picoseconds [expr {[dict get $corners $corner] * 1e12}]
  lassign [clock_path [$iterm getNet]] port cells gated
  if {$port ne "clk"} {
    set class other
  } elseif {[cell_kind [$iterm getInst]] eq "block"} {
    set class sram
  } elseif {$gated} {
    set class gated
  } else {
    set class ungated
  }
  set sink_class($key) $class
  set sink_arrival($key) $picoseconds
  dict lappend class_arrivals $class $picoseconds
  set names {}
  foreach cell $cells {
    lappend names [$cell getName]
  }
  dict lappend class_paths $class $names
  if {$class ne "other"} {
    dict lappend class_instances $class [$pin instance]
  }
}

# Clock gates of clk, at their CLK pins
foreach inst [$block getInsts] {
  if {[cell_kind $inst] ne "gate"} {
    continue
  }
  set iterm [$inst findITerm CLK]
  if {[$iterm getNet] eq "NULL"} {
    continue
  }
  lassign [clock_path [$iterm getNet]] port cells gated
  if {$port ne "clk"} {
    continue
  }
  set names {}
  foreach cell $cells {
    lappend names [$cell getName]
  }
  dict lappend class_paths gate $names
  dict lappend class_arrivals gate [arrival $iterm]
}

set registers [concat [dict get $class_arrivals ungated] [dict get $class_arrivals gated]]
set latest_register ""
if {[llength $registers]} {
  set latest_register [tcl::mathfunc::max {*}$registers]
}

# ----------------------------------------------------------------------
# Clock path of the latest ungated register
# ----------------------------------------------------------------------

set worst_pin ""
set worst_arrival ""
foreach key [array names sink_class] {
  if {$sink_class($key) eq "ungated" && ($worst_arrival eq "" || $sink_arrival($key) > $worst_arrival)} {
    set worst_pin $key
    set worst_arrival $sink_arrival($key)
  }
}

# Stages from the root down: name, master, input and output arrival
set stages {}
if {$worst_pin ne ""} {
  set worst_iterm [sta::sta_to_db_pin [sta::find_pin $worst_pin]]
  lassign [clock_path [$worst_iterm getNet]] port cells gated
  foreach inst [lreverse $cells] {
    lassign [clock_pins $inst] input output
    lappend stages [list [$inst getName] [[$inst getMaster] getName] [arrival $input] [arrival $output]]
  }
}
if {![string match clk_root_buffer* [lindex $stages 0 0]]} {
  unmeasured "the latest ungated register's clock path does not start at clk_root_buffer"
}

# The chain is the first run of delay buffers below the root
set chain {}
set delaybuf_total 0.0
set delaybuf_stages 0
set delaybuf_measured 1
set chain_done 0
foreach stage $stages {
  lassign $stage name master input output
  if {![string match delaybuf_* $name]} {
    if {[llength $chain]} {
      set chain_done 1
    }
    continue
  }
  incr delaybuf_stages
  if {$input eq "" || $output eq ""} {
    set delaybuf_measured 0
  } else {
    set delaybuf_total [expr {$delaybuf_total + $output - $input}]
  }
  if {!$chain_done} {
    lappend chain $stage
  }
}
if {!$delaybuf_measured} {
  set delaybuf_total ""
}

set chain_in ""
set chain_out ""
set balance ""
if {[llength $chain]} {
  set chain_in  [lindex $chain 0 2]
  set chain_out [lindex $chain end 3]
  if {$chain_in ne "" && $chain_out ne ""} {
    set balance [expr {$chain_out - $chain_in}]
  }
}

# ----------------------------------------------------------------------
# Delay buffers by side
# ----------------------------------------------------------------------

# The gated side reaches clock gates only, above or below them, and the
# ungated side ungated registers and SRAMs only
set sides [dict create gate_above {} gate_below {} ungated {} mixed {} other {}]
set delaybuf_delay [dict create]
set delaybuf_count 0
foreach inst [$block getInsts] {
  if {![string match delaybuf_* [$inst getName]]} {
    continue
  }
  incr delaybuf_count
  lassign [clock_pins $inst] input output
  lassign [clock_path [$input getNet]] port cells gated
  lassign [below [$output getNet]] counts latest
  if {$port ne "clk"} {
    dict lappend sides other $port
    continue
  }
  if {$gated} {
    set side gate_below
  } elseif {[dict get $counts gates] == 0} {
    set side ungated
  } elseif {[dict get $counts ungated] + [dict get $counts sram] == 0} {
    set side gate_above
  } else {
    set side mixed
  }
  set in_ps [arrival $input]
  set out_ps [arrival $output]
  set delay ""
  if {$in_ps ne "" && $out_ps ne ""} {
    set delay [expr {$out_ps - $in_ps}]
  }
  dict lappend sides $side $delay
  dict set delaybuf_delay [$inst getName] $delay
}

# Delay buffers on each sink's path, and whether the chain is among them
set chain_last ""
if {[llength $chain]} {
  set chain_last [lindex $chain end 0]
}
set class_delaybufs [dict create]
dict for {class paths} $class_paths {
  set counts {}
  set delays {}
  set below_chain 0
  set measured 1
  foreach names $paths {
    set count 0
    set delay 0.0
    foreach name $names {
      if {![dict exists $delaybuf_delay $name]} {
        continue
      }
      incr count
      if {[dict get $delaybuf_delay $name] eq ""} {
        set measured 0
      } else {
        set delay [expr {$delay + [dict get $delaybuf_delay $name]}]
      }
    }
    lappend counts $count
    lappend delays $delay
    if {$chain_last ne "" && $chain_last in $names} {
      incr below_chain
    }
  }
  if {!$measured} {
    set delays {}
  }
  dict set class_delaybufs $class [list $counts $delays $below_chain]
}

# ----------------------------------------------------------------------
# Reach buffers
# ----------------------------------------------------------------------

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

set reach {}
foreach inst [$block getInsts] {
  if {![string match clkbuf_reach_* [$inst getName]]} {
    continue
  }
  lassign [clock_pins $inst] input output
  set driver [[$input getNet] getFirstOutput]
  set distance ""
  set driver_name -
  if {$driver ne "NULL"} {
    set driver_name [[$driver getInst] getName]
    lassign [centre $inst] x y
    lassign [centre [$driver getInst]] driver_x driver_y
    set distance [expr {(abs($x - $driver_x) + abs($y - $driver_y)) / $dbu}]
  }
  set in_ps [arrival $input]
  set out_ps [arrival $output]
  set delay ""
  if {$in_ps ne "" && $out_ps ne ""} {
    set delay [expr {$out_ps - $in_ps}]
  }
  lassign [below [$output getNet]] counts latest
  lappend reach [list [$inst getName] $driver_name $distance $delay $counts $latest]
}
set reach [lsort -dictionary -index 0 $reach]

# ----------------------------------------------------------------------
# Paths between the classes
# ----------------------------------------------------------------------

# Which check moves if the sinks below the chain were clocked D earlier:
# hold where only the launch moves, setup where only the capture moves
proc moved_check {from to} {
  set moved {}
  foreach class [list $from $to] {
    lassign [dict get $::class_delaybufs $class] counts delays below_chain
    set sinks [llength $counts]
    lappend moved [expr {$below_chain == 0 ? "no" : ($below_chain == $sinks ? "yes" : "part")}]
  }
  switch -- $moved {
    {yes no} { return hold }
    {no yes} { return setup }
    {yes yes} - {no no} { return neither }
  }
  return both
}

# Every endpoint's worst path of each group, up to path_cap
set path_cap 200000
set groups {
  gated   ungated
  ungated gated
  ungated sram
  sram    gated
  sram    ungated
  gated   sram
  gated   gated
  ungated ungated
}
set path_rows {}
foreach {from to} $groups {
  set from_instances [dict get $class_instances $from]
  set to_instances [dict get $class_instances $to]
  foreach {side delay} {setup max hold min} {
    if {![llength $from_instances] || ![llength $to_instances]} {
      lappend path_rows [list $from $to $side 0 0 "" "" ""]
      continue
    }
    set paths [find_timing_paths -from $from_instances -to $to_instances -path_delay $delay \
      -endpoint_path_count 1 -group_path_count $path_cap]
    set worst ""
    set below_zero 0
    set below_balance 0
    foreach path $paths {
      set slack [get_property $path slack]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
      if {$slack < 0} {
        incr below_zero
      }
      if {$balance ne "" && $slack < $balance} {
        incr below_balance
      }
    }
    if {$balance eq ""} {
      set below_balance ""
    }
    lappend path_rows [list $from $to $side [llength $paths] [expr {[llength $paths] >= $path_cap}] \
      $worst $below_zero $below_balance]
  }
}

# ----------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------

set class_labels {
  ungated "registers below buffers and inverters only"
  gated   "registers below a clock gate"
  sram    "SRAM clock pins"
  gate    "clock gate CLK pins"
  other   "register clock pins reached through other cells"
}

set out [open $report.part w]
puts $out "clock_balance  database $database  parasitics $source  corner $corner"
puts $out ""
puts $out "Arrivals are clk latencies from the clk port at the rising edge, midway between"
puts $out "early and late, in ps. Drivers without parasitics: $unannotated."

puts $out ""
puts $out "# Sink classes of clk, arrival in ps"
puts $out [format "%-11s %-8s %6s %9s %9s %9s  %s" "#" class sinks min_ps mean_ps max_ps meaning]
foreach {class label} $class_labels {
  set values [dict get $class_arrivals $class]
  if {![llength $values]} {
    puts $out [format "%-11s %-8s %6d %9s %9s %9s  %s" sinks $class 0 - - - $label]
    continue
  }
  set missing [llength [lsearch -all -exact $values ""]]
  if {$missing} {
    set text [unmeasured "no clk arrival at $missing $class pins"]
    puts $out [format "%-11s %-8s %6d %9s %9s %9s  %s" sinks $class [llength $values] $text $text $text $label]
    continue
  }
  lassign [statistics $values] count low mean high
  puts $out [format "%-11s %-8s %6d %9.1f %9.1f %9.1f  %s" sinks $class $count $low $mean $high $label]
}

puts $out ""
puts $out "# Clock path of the latest ungated register, from the root down, ps"
puts $out [format "%-11s %-34s %-22s %8s %8s %8s" "#" cell master in_ps out_ps delay_ps]
foreach stage $stages {
  lassign $stage name master input output
  set delay ""
  if {$input ne "" && $output ne ""} {
    set delay [expr {$output - $input}]
  }
  puts $out [format "%-11s %-34s %-22s %8s %8s %8s" stage $name $master \
    [figure $input "arrival at the input of $name"] [figure $output "arrival at the output of $name"] \
    [figure $delay "delay of $name"]]
}
if {$worst_pin eq ""} {
  puts $out [format "%-11s %s" sink [unmeasured "no ungated register of clk"]]
} else {
  puts $out [format "%-11s %-57s %8s %8.1f" sink [get_full_name [sta::find_pin $worst_pin]] "" $worst_arrival]
}

puts $out ""
puts $out "# Delay buffers (delaybuf_*) of the tree builder"
puts $out [format "%-11s %-44s %9s" "#" figure value]
puts $out [format "%-11s %-44s %9d" delaybuf "instances" $delaybuf_count]
puts $out [format "%-11s %-44s %9d" delaybuf "on the latest ungated register's path" $delaybuf_stages]
puts $out [format "%-11s %-44s %9s" delaybuf "delay they add on that path, ps" \
  [figure $delaybuf_total "delay of the delay buffers on the latest ungated register's path"]]
if {[llength $chain]} {
  set chain_text "[lindex $chain 0 0] to [lindex $chain end 0], [llength $chain] buffers"
} else {
  set chain_text [unmeasured "no delay buffer chain on the latest ungated register's path"]
}
puts $out [format "%-11s %-44s %s" chain "first run of them below the root" $chain_text]
puts $out [format "%-11s %-44s %9s" chain "arrival at its first input, ps" [figure $chain_in "arrival at the chain input"]]
puts $out [format "%-11s %-44s %9s" chain "arrival at its last output, ps" [figure $chain_out "arrival at the chain output"]]
puts $out [format "%-11s %-44s %9s" chain "difference D, ps" [figure $balance "chain delay D"]]

puts $out ""
puts $out "# Delay buffers by side of the clk tree, total delay in ps"
puts $out [format "%-11s %-10s %6s %9s  %s" "#" side count delay_ps meaning]
foreach {side label} {
  gate_above "above clock gates only"
  gate_below "below a clock gate"
  ungated    "above ungated registers and SRAMs only"
  mixed      "above clock gates and ungated sinks"
} {
  set delays [dict get $sides $side]
  if {![llength $delays]} {
    puts $out [format "%-11s %-10s %6d %9s  %s" side $side 0 - $label]
    continue
  }
  set total ""
  if {[lsearch -exact $delays ""] < 0} {
    set total [tcl::mathop::+ {*}$delays]
  }
  puts $out [format "%-11s %-10s %6d %9s  %s" side $side [llength $delays] \
    [figure $total "delay of the $side delay buffers"] $label]
}
set others [dict get $sides other]
set label "on other clocks, not timed here"
if {[llength $others]} {
  set label "on other clocks ([join [lsort -unique $others] {, }]), not timed here"
}
puts $out [format "%-11s %-10s %6d %9s  %s" side other [llength $others] - $label]

puts $out ""
puts $out "# Delay buffers on the clock paths of each sink class, and sinks below the chain"
puts $out [format "%-11s %-8s %6s %7s %9s %9s %9s %9s %9s %11s" "#" class sinks with min_count \
  max_count min_ps mean_ps max_ps below_chain]
foreach {class label} $class_labels {
  lassign [dict get $class_delaybufs $class] counts delays below_chain
  if {![llength $counts]} {
    puts $out [format "%-11s %-8s %6d %7s %9s %9s %9s %9s %9s %11s" delaypath $class 0 - - - - - - -]
    continue
  }
  set with [expr {[llength $counts] - [llength [lsearch -all -exact $counts 0]]}]
  lassign [statistics $delays] count low mean high
  puts $out [format "%-11s %-8s %6d %7d %9d %9d %9s %9s %9s %11d" delaypath $class [llength $counts] $with \
    [tcl::mathfunc::min {*}$counts] [tcl::mathfunc::max {*}$counts] \
    [figure $low "least delay buffer delay on $class paths"] [figure $mean "mean delay buffer delay on $class paths"] \
    [figure $high "most delay buffer delay on $class paths"] $below_chain]
}

puts $out ""
puts $out "# Register paths between classes, one path per endpoint: paths examined, worst"
puts $out "# slack in ps, and endpoints with slack below 0 and below D. Below D counts the"
puts $out "# endpoints that would fail if the sinks below the chain were clocked D earlier,"
puts $out "# in the check that this moves (moves: setup, hold, neither, or both where only"
puts $out "# some sinks of a class are below the chain)."
puts $out [format "%-11s %-8s %-8s %-6s %8s %-7s %9s %8s %8s  %s" "#" from to side paths capped \
  worst_ps below_0 below_D moves]
foreach row $path_rows {
  lassign $row from to side count capped worst below_zero below_balance
  set moves [moved_check $from $to]
  if {$count == 0} {
    puts $out [format "%-11s %-8s %-8s %-6s %8d %-7s %9s %8s %8s  %s" paths $from $to $side 0 no - - - $moves]
    continue
  }
  set prefix [expr {$capped ? ">=" : ""}]
  if {$below_balance eq ""} {
    set below_balance [unmeasured "$side endpoints below D, $from to $to"]
  }
  puts $out [format "%-11s %-8s %-8s %-6s %8s %-7s %9.1f %8s %8s  %s" paths $from $to $side $prefix$count \
    [expr {$capped ? "yes" : "no"}] $worst $prefix$below_zero $prefix$below_balance $moves]
}
puts $out "# A capped group holds at least the paths given, so its counts are lower bounds."

puts $out ""
puts $out "# Reach buffers (clkbuf_reach_*): distance to the driver (Manhattan, cell centres),"
puts $out "# own delay, leaf buffers above the gates, sinks below and their latest arrival"
puts $out "# against the latest register of clk"
puts $out [format "%-11s %-16s %6s %8s %6s %7s %6s %4s %5s %9s %9s  %s" "#" buffer dist_um \
  delay_ps leaves ungated gated sram gates latest_ps to_last_ps driver]
foreach row $reach {
  lassign $row name driver distance delay counts latest
  set late ""
  if {$latest ne "" && $latest_register ne ""} {
    set late [expr {$latest - $latest_register}]
  }
  puts $out [format "%-11s %-16s %6s %8s %6d %7d %6d %4d %5d %9s %9s  %s" reach $name \
    [figure $distance "distance of $name to its driver"] [figure $delay "delay of $name"] \
    [dict get $counts leaves] [dict get $counts ungated] [dict get $counts gated] \
    [dict get $counts sram] [dict get $counts gates] [figure $latest "latest sink arrival below $name"] \
    [figure $late "latest sink below $name against the latest register"] $driver]
}
puts $out [format "%-11s %-16s %6d" reach count [llength $reach]]
puts $out [format "%-11s %-16s %6s  %s" reach latest_ps [figure $latest_register "latest register arrival"] \
  "latest register arrival of clk"]

puts $out ""
foreach text $errors {
  puts $out [format "%-11s %s" error $text]
}
puts $out [format "%-11s %d" seconds [expr {[clock seconds] - $started}]]
close $out
file rename -force $report.part $report
puts [exec cat $report]
if {[llength $errors]} {
  puts "clock_balance: [llength $errors] figures could not be measured"
  exit 1
}
