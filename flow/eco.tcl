# ----------------------------------------------------------------------
# eco.tcl
# Last repair on the extracted routed block
# ----------------------------------------------------------------------

set pnr_dir $::env(PNR_DIR)
set reports $pnr_dir/reports
set flow_dir [file dirname [info script]]
file mkdir $reports

# The stage runs in passes, each a session, at most ECO_PASSES. The first
# repairs the routed block; when a pass's extracted result still misses,
# when it fed clock leaves, whose launching registers lost hold that the
# pass could not time (the changed wires have no parasitics in its
# session), or when its route left nets near each other, the next pass
# repairs that result on its own extraction. Reports of pass N after the
# first are named eco_passN*.
set pass   [expr {[info exists ::env(ECO_PASS)] ? $::env(ECO_PASS) : 1}]
set passes $::env(ECO_PASSES)
if {$pass == 1} {
  set input  8_route
  set prefix $reports/eco
} else {
  set input  9_eco_pass[expr {$pass - 1}]
  set prefix $reports/eco_pass$pass
}
set previous_prefix [expr {$pass == 2 ? "$reports/eco" : "$reports/eco_pass[expr {$pass - 1}]"}]
# Results of the later passes of an earlier run go
if {$pass == 1} {
  file delete -force {*}[glob -nocomplain $reports/eco_pass* $pnr_dir/9_eco_pass* $pnr_dir/9_eco_repair_pass*]
}
set repair_odb $pnr_dir/9_eco_repair[expr {$pass == 1 ? "" : "_pass$pass"}].odb

set_thread_count $::env(THREADS)
source $::env(PLATFORM_TCL)

# ----------------------------------------------------------------------
# Parasitics of the routed block
# ----------------------------------------------------------------------

# Extraction rewrites the wires that it measures, and would take its layer
# resistances from the estimate table that this session loads. It runs in
# a session of its own, before and after repair alike.
# A later pass reads the extraction of the pass before.
if {$pass == 1} {
  set ::env(EXTRACT_ODB)  $pnr_dir/8_route.odb
  set ::env(EXTRACT_SPEF) $pnr_dir/8_route.spef
  exec [info nameofexecutable] -exit -no_init $flow_dir/extract.tcl >@ stdout 2>@ stderr
}

# ----------------------------------------------------------------------
# Corners and design
# ----------------------------------------------------------------------

define_corners ss ff
foreach corner {ss ff} {
  foreach lib [set libs_$corner] {
    read_liberty -corner $corner $lib
  }
}

read_db $pnr_dir/$input.odb
foreach corner {ss ff} {
  read_spef -corner $corner $pnr_dir/$input.spef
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

# Largest clock latency of a register or SRAM clock pin, midway between
# early and late (the SDC's helper, as the own checks read it), ps
proc max_insertion {clock corner} {
  set high 0.0
  dict for {pin corners} [dict get [::clock_arrival::latencies] $clock] {
    set high [expr {max($high, [dict get $corners $corner] * 1e12)}]
  }
  return $high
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
    "clk insertion ss ps"     [format %.1f [max_insertion clk ss]] \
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
  -fields {slew cap fanout} -digits 1 > ${prefix}_before_setup_ss.rpt
report_checks -path_delay min -corner ff -group_path_count 3 -digits 1 > ${prefix}_before_hold_ff.rpt
report_check_types -max_slew -max_capacitance -violators > ${prefix}_before_electrical.rpt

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

# The requirements cap the core clock's insertion delay at 350 ps, macro
# clock pins included, and the clock item keeps 10 ps of it
set insertion_target 340.0

# Both nets of each pair that the route of the pass before left near each
# other (flow/eco_route.py) are routed again
set near_nets {}
if {$pass > 1 && [file exists ${previous_prefix}_near.txt]} {
  set channel [open ${previous_prefix}_near.txt]
  foreach line [split [read $channel] \n] {
    if {[string match "#*" $line] || [string trim $line] eq ""} {
      continue
    }
    # split keeps the backslashes of the database's names
    set fields [split [string trim $line]]
    lappend near_nets [lindex $fields 0] [lindex $fields 1]
  }
  close $channel
  set near_nets [lsort -unique $near_nets]
}

set needed [expr {[misses $before] || [hold_under_margin] > 0 || [llength $near_nets] > 0
                  || [dict get $before "clk insertion ss ps"] > $insertion_target}]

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
  vt_swap::write_list ${prefix}_vt_swaps.txt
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

# Clock leaves whose registers are clocked later than the target at SS
# (run r6: twelve registers at 352.6 ps under one leaf buffer 109 um from
# its driver, a buffer that the clock tree stage had put beside the net
# above for four far leaves; the next latest registers read 335.5 ps)
# are fed again, with ECO_CLOCK at 1, as the flow document's ECO section
# describes.
set clock_needed [expr {[dict get $after_swaps "clk insertion ss ps"] > $insertion_target}]
set clock_run [expr {$clock_needed && $::env(ECO_CLOCK)}]
set buffers_run [expr {$electrical_run || $timing_run || $clock_run || [llength $near_nets] > 0}]
puts "eco: $swapped threshold-voltage swaps, electrical repair [expr {$electrical_run ? {run}
  : ($electrical_needed ? {needed, not run: ECO_ELECTRICAL is 0} : {not needed})}],\
  timing buffers [expr {$timing_run ? {run} : ($buffers_needed ? {needed, not run: ECO_BUFFERS is 0} : {not needed})}],\
  clock leaves [expr {$clock_run ? {run} : ($clock_needed ? {needed, not run: ECO_CLOCK is 0} : {not needed})}]"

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

# ----------------------------------------------------------------------
# Slew misses that the wire makes
# ----------------------------------------------------------------------

# The buffer that splits a net: the drive of the timing-repair buffer that
# missed in run r6, in the first threshold voltage of the flow
set slew_buffer BUFx10_ASAP7_75t_L

# Pins over their slew limit at any corner, from the timer's own report;
# a line that names a violation and cannot be read stops the stage
proc slew_violating_pins {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text \n] {
    if {![string match *VIOLATED* $line]} {
      continue
    }
    if {![regexp {^\s*(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)\s*$} $line -> pin]} {
      error "eco: slew report line not understood: $line"
    }
    lappend pins $pin
  }
  return $pins
}

proc pin_xy {pin} {
  lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
  if {!$found} {
    error "eco: pin [get_full_name $pin] has no location"
  }
  return [list $x $y]
}

# One buffer for each net with a slew miss. It drives the loads that lie
# more than half the distance to the farthest load from the driver, and
# stands half-way between the driver and their centre, so that each half
# of the wire carries about half its length. Returns the buffers added.
proc split_slew_nets {buffer_cell} {
  set nets [dict create]
  foreach name [slew_violating_pins] {
    set net [get_nets -of_objects [get_pins $name]]
    dict set nets [get_full_name $net] $net
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set count 0
  dict for {name net} $nets {
    set driver {}
    set loads {}
    foreach pin [get_pins -of_objects $net] {
      if {[get_property $pin direction] eq "output"} {
        lappend driver $pin
      } else {
        lappend loads $pin
      }
    }
    if {[llength $driver] != 1 || ![llength $loads]} {
      error "eco: net $name has [llength $driver] drivers and [llength $loads] loads"
    }
    lassign [pin_xy [lindex $driver 0]] dx dy
    set far 0
    foreach pin $loads {
      lassign [pin_xy $pin] x y
      set distance($pin) [expr {abs($x - $dx) + abs($y - $dy)}]
      set far [expr {max($far, $distance($pin))}]
    }
    set chosen {}
    set sx 0.0
    set sy 0.0
    foreach pin $loads {
      if {$distance($pin) >= 0.5 * $far} {
        lappend chosen $pin
        lassign [pin_xy $pin] x y
        set sx [expr {$sx + $x}]
        set sy [expr {$sy + $y}]
      }
    }
    set n [llength $chosen]
    set bx [expr {($dx + $sx / $n) / 2.0 / $dbu}]
    set by [expr {($dy + $sy / $n) / 2.0 / $dbu}]
    incr count
    insert_buffer -buffer_cell $buffer_cell -net $net -load_pins $chosen \
      -location [list $bx $by] -buffer_name eco_slew_${::pass}_$count -net_name eco_slew_net_${::pass}_$count
    puts [format "eco: net %s split, buffer eco_slew_%d_%d at (%.1f, %.1f) um drives %d of %d loads, farthest %.1f um" \
      $name $::pass $count $bx $by $n [llength $loads] [expr {$far / double($dbu)}]]
  }
  return $count
}

# ----------------------------------------------------------------------
# Clock leaves later than the insertion target
# ----------------------------------------------------------------------

# A leaf buffer farther than leaf_reach from its driver, a buffer, gets a
# BUFx16f SLVT of its own, in one of two ways:
#  - If that driver stands within leaf_beside of its own driver, a buffer,
#    it is a reach buffer that the clock tree stage put beside the level
#    above, and it adds a stage without covering distance (run r6: the
#    twelve latest registers hung on a leaf 108 um from clkbuf_reach_4,
#    which stood 0.3 um from clkbuf_5_11_0). The new buffer then stands
#    beside that level's buffer and is fed from the net that feeds it, so
#    that the path loses one buffer and its long wire stays as long.
#  - Otherwise the new buffer stands half-way to the driver's place and is
#    fed from the net that feeds the driver: the path keeps its number of
#    buffers and each wire is about half as long. On run r6 this took the
#    leaf above from 352.6 to only 344.4 ps, since the half-way wire then
#    hung on the level buffer's net of eight loads (97 ps of slew at its
#    far end).
# A leaf is fed only if its registers have clock_allowance of setup at SS
# as capturing flops, since they are then clocked earlier and no repair
# follows in the same pass (the new wires have no parasitics until the
# route is extracted). The hold that their launching paths lose at FF is
# repaired by the next pass, so only the last pass also asks for
# clock_allowance of hold. A feed reroutes the net above, which moves the
# other leaves under it: on run r8, feeding clkbuf_leaf_19 beside
# clkbuf_5_11_0 took it from 352.6 to about 313 ps, and the new route
# of clknet_3_2_0 (49 vias against 26) took clkbuf_leaf_18, behind a reach
# buffer beside clkbuf_5_10_0, from 332.9 to 341.8 ps; the second pass
# then feeds that leaf too.
set leaf_reach      [expr {round(60.0 * [$block getDbUnitsPerMicron])}]
set leaf_beside     [expr {round(10.0 * [$block getDbUnitsPerMicron])}]
set clock_allowance 40.0
set clock_master    [[ord::get_db] findMaster BUFx16f_ASAP7_75t_SL]

proc late_leaves {target} {
  set leaves [dict create]
  dict for {clock pins} [::clock_arrival::latencies] {
    dict for {pin corners} $pins {
      set ps [expr {[dict get $corners ss] * 1e12}]
      if {$ps <= $target} {
        continue
      }
      set driver [[[sta::sta_to_db_pin $pin] getNet] getFirstOutput]
      if {$driver eq "NULL"} {
        error "eco: clock pin [get_full_name $pin] has no driver"
      }
      set leaf [[$driver getInst] getName]
      if {![dict exists $leaves $leaf] || [dict get $leaves $leaf] < $ps} {
        dict set leaves $leaf $ps
      }
    }
  }
  return $leaves
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      return [$iterm getNet]
    }
  }
  error "eco: [$inst getName] has no output"
}

proc leaf_slack {inst corner side} {
  set sinks {}
  foreach iterm [[output_net $inst] getITerms] {
    if {[$iterm isInputSignal] || [[$iterm getMTerm] getSigType] eq "CLOCK"} {
      lappend sinks [get_cells [[$iterm getInst] getName]]
    }
  }
  set option [expr {$side eq "min" ? "-from" : "-to"}]
  set paths [find_timing_paths $option $sinks -corner $corner -path_delay $side -group_path_count 1]
  if {![llength $paths]} {
    return inf
  }
  return [get_property [lindex $paths 0] slack]
}

# A late clock gate whose driver is a delay buffer of its own loses that
# buffer and is fed from the net above it, about 19 ps earlier at SS. The
# delay buffers above the gates balance them against one another, and on
# run r11's global-route estimate two gate clones behind five of them
# were the latest gated sinks (351.6 ps).
proc feed_gate {gate delay_buffer note} {
  global clock_allowance pass passes
  set output [[$delay_buffer findITerm Y] getNet]
  if {[llength [$output getITerms]] != 2} {
    puts "$note: delay buffer drives other loads, left"
    return 0
  }
  set setup [leaf_slack $gate ss max]
  set hold  [leaf_slack $gate ff min]
  if {$setup < $clock_allowance || ($pass == $passes && $hold < $clock_allowance)} {
    puts [format "%s: setup %.1f ps, hold %.1f ps under the allowance, left" $note $setup $hold]
    return 0
  }
  set parent [[$delay_buffer findITerm A] getNet]
  [$gate findITerm CLK] disconnect
  [$gate findITerm CLK] connect $parent
  odb::dbNet_destroy $output
  odb::dbInst_destroy $delay_buffer
  puts [format "%s: fed from %s, delay buffer removed (setup %.1f ps, hold %.1f ps)" $note \
    [$parent getName] $setup $hold]
  return 1
}

proc feed_late_leaves {target} {
  global block leaf_reach leaf_beside clock_allowance clock_master pass passes
  set fed 0
  dict for {name ps} [late_leaves $target] {
    set leaf [$block findInst $name]
    set master [[$leaf getMaster] getName]
    set input [$leaf findITerm [expr {[string match ICG* $master] ? "CLK" : "A"}]]
    if {$input eq "NULL" || [$input getNet] eq "NULL" || [[$input getNet] getFirstOutput] eq "NULL"} {
      puts [format "eco: clock leaf %s at %.1f ps: %s, not a buffer or gate with a driver, left" $name $ps $master]
      continue
    }
    set driver [[[$input getNet] getFirstOutput] getInst]
    lassign [$leaf getLocation] lx ly
    lassign [$driver getLocation] dx dy
    set distance [expr {abs($lx - $dx) + abs($ly - $dy)}]
    set note [format "eco: clock leaf %s at %.1f ps, %.1f um from %s" $name $ps \
      [expr {$distance / double([$block getDbUnitsPerMicron])}] [$driver getName]]
    if {[string match ICG* $master] && [string match delaybuf_* [$driver getName]]} {
      set fed [expr {$fed + [feed_gate $leaf $driver $note]}]
      continue
    }
    if {![string match BUF* $master] || ![string match BUF* [[$driver getMaster] getName]]} {
      puts "$note: not a buffer pair, left"
      continue
    }
    if {$distance <= $leaf_reach} {
      puts "$note: within reach, left"
      continue
    }
    set setup [leaf_slack $leaf ss max]
    set hold  [leaf_slack $leaf ff min]
    if {$setup < $clock_allowance || ($pass == $passes && $hold < $clock_allowance)} {
      puts [format "%s: setup %.1f ps, hold %.1f ps under the allowance, left" $note $setup $hold]
      continue
    }
    set parent [[$driver findITerm A] getNet]
    set bx [expr {($lx + $dx) / 2}]
    set by [expr {($ly + $dy) / 2}]
    set way "half-way"
    set upper_iterm [$parent getFirstOutput]
    if {$upper_iterm ne "NULL"} {
      set upper [$upper_iterm getInst]
      lassign [$upper getLocation] ux uy
      set upper_input [$upper findITerm A]
      if {[string match BUF* [[$upper getMaster] getName]] && $upper_input ne "NULL"
          && [$upper_input getNet] ne "NULL"
          && abs($dx - $ux) + abs($dy - $uy) <= $leaf_beside} {
        set parent [$upper_input getNet]
        set bx $ux
        set by $uy
        set way "beside [$upper getName]"
      }
    }
    set buffer [odb::dbInst_create $block $clock_master eco_clock_${pass}_$fed]
    set net [odb::dbNet_create $block eco_clknet_${pass}_$fed]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $parent
    [$buffer findITerm Y] connect $net
    [$leaf findITerm A] disconnect
    [$leaf findITerm A] connect $net
    $buffer setLocation $bx $by
    $buffer setPlacementStatus PLACED
    puts [format "%s: fed from %s by %s %s (setup %.1f ps, hold %.1f ps)" $note \
      [$parent getName] [$buffer getName] $way $setup $hold]
    incr fed
  }
  return $fed
}

set added     0
set split     0
set fed       0
set resized   0
set moved     0
set rerouted  0
set drc_count 0
set attempts  0
set near_left 0

if {$buffers_run} {
  set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_clock_layer-$max_signal_layer
  global_route -start_incremental

  # The test inputs keep their case analysis here: scan_en's tree was
  # repaired at global route, and with the swaps above, releasing and
  # setting the case again left a false -1,011.6 ps setup slack in the
  # timer (run r4).
  if {$electrical_run} {
    repair_design -slew_margin 0 -cap_margin 0
    # This session times with the extracted SPEF, which is no estimate, so
    # repair_design sees no wire on the nets (EST-0027) and leaves a slew
    # that the wire makes (run r6: net13933, four loads 121 um from a
    # BUFx10 LVT, 323.7 ps at SS against 320, left as it was). Each net
    # that still misses on the SPEF gets one buffer half-way to its far
    # loads.
    set split [split_slew_nets $slew_buffer]
  }
  if {$timing_run} {
    repair_timing -setup -setup_margin $setup_margin(route)
    repair_timing -hold -hold_margin $hold_margin(route) -setup_margin $setup_margin(route)
  }
  if {$clock_run} {
    set fed [feed_late_leaves $insertion_target]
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
    if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [pin_list $net]
        || $name in $near_nets} {
      odb::dbWire_destroy [$net getWire]
      incr rerouted
    }
  }
  puts "eco: $added cells added, $resized resized, $moved moved, $rerouted nets to reroute"

  # Every routed wire counts against the global router's capacity, so it
  # may report overflow that the detailed router clears
  global_route -end_incremental -allow_congestion -congestion_report_file ${prefix}_congestion.rpt
  global_connect

  # The detailed router runs in a session of its own, which holds no timing
  # data: beside this one it needed more memory than the machine has.
  write_db $repair_odb

  # Wires that cross a new, resized or moved cell go too, in a session of
  # its own: the router keeps them through its first pass otherwise
  set channel [open ${prefix}_cells.txt w]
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
    $repair_odb ${prefix}_cells.txt ${prefix}_cleared.txt >@ stdout 2>@ stderr
  set channel [open ${prefix}_cleared.txt]
  regexp {(\d+) taken up} [gets $channel] match cleared
  close $channel
  incr rerouted $cleared

  set ::env(ECO_REPAIR_ODB) $repair_odb
  set ::env(ECO_REPORTS)    $prefix
  exec [info nameofexecutable] -python -exit -no_init $flow_dir/eco_route.py >@ stdout 2>@ stderr
  set channel [open ${prefix}_route.txt]
  lassign [read $channel] drc_count attempts unreachable near_left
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
  -fields {slew cap fanout} -digits 1 > ${prefix}_setup_ss.rpt
report_checks -path_delay min -corner ff -group_path_count 3 -digits 1 > ${prefix}_hold_ff.rpt
report_check_types -max_slew -max_capacitance -violators > ${prefix}_electrical.rpt

set out [open $prefix.rpt w]
puts $out "ECO pass $pass on $input.odb with OpenRCX parasitics, margins setup $setup_margin(route) ps, hold $hold_margin(route) ps"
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
  puts $out [format "%-24s %10s" "clock leaves" [expr {$clock_run ? "run" : ($clock_needed ? "not run" : "not needed")}]]
  puts $out [format "%-24s %10d" "slew nets split" $split]
  puts $out [format "%-24s %10d" "clock leaves fed" $fed]
  puts $out [format "%-24s %10d" "cells added" $added]
  puts $out [format "%-24s %10d" "cells resized" $resized]
  puts $out [format "%-24s %10d" "cells moved" $moved]
  puts $out [format "%-24s %10d" "nets rerouted" $rerouted]
  puts $out [format "%-24s %10d" "route DRC violations" $drc_count]
  puts $out [format "%-24s %10d" "route restarts DRT-1231" $attempts]
  puts $out [format "%-24s %10d" "nets near new wires" $near_left]
} else {
  puts $out "no repair needed"
}
close $out
puts [exec cat $prefix.rpt]

# ----------------------------------------------------------------------
# Next pass
# ----------------------------------------------------------------------

# The result goes to the next pass under its own name
if {$pass < $passes && $needed && ([misses $after] || $fed > 0 || $near_left > 0)} {
  foreach kind {odb spef} {
    file rename -force $pnr_dir/9_eco.$kind $pnr_dir/9_eco_pass$pass.$kind
  }
  set ::env(ECO_PASS) [expr {$pass + 1}]
  exec [info nameofexecutable] -exit -no_init [info script] >@ stdout 2>@ stderr
} else {
  puts "eco: last pass $pass of at most $passes"
}
