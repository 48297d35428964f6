# ----------------------------------------------------------------------
# cts.tcl
# Clock tree, SRAM clocks and post-tree repair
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

read_db $pnr_dir/5_scan.odb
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

# ----------------------------------------------------------------------
# SRAM clock pins off the tree
# ----------------------------------------------------------------------

# The tree builder would put the SRAMs on a macro tree of their own, clocked
# well before the registers, so their clock pins wait until the tree is built
set sram_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "CLOCK" || [$iterm getNet] eq "NULL"} {
      continue
    }
    lappend sram_clocks [list $iterm [[$iterm getNet] getName]]
    $iterm disconnect
  }
}
puts "cts: [llength $sram_clocks] SRAM clock pins taken off"

# ----------------------------------------------------------------------
# Clock gates beside their registers
# ----------------------------------------------------------------------

# A gate that drives a whole register group sits at the top of a deep
# subtree, so its enable path loses that subtree's delay and the tree
# builder pads every other branch to match. Each gate is cloned until no
# clone drives more than gate_sinks registers or a group wider than
# gate_span um, and each clone is placed at the centre of its group.
set gate_sinks 24
set gate_span  25.0

# Groups of at most limit sinks and span dbu, halving the longer side
proc bisect {sinks limit span} {
  set xs {}
  set ys {}
  foreach sink $sinks {
    lappend xs [lindex $sink 0]
    lappend ys [lindex $sink 1]
  }
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $sinks] < 2 || ([llength $sinks] <= $limit && $width + $height <= $span)} {
    return [list $sinks]
  }
  set index [expr {$width >= $height ? 0 : 1}]
  set sorted [lsort -integer -index $index $sinks]
  set half [expr {[llength $sorted] / 2}]
  return [concat [bisect [lrange $sorted 0 [expr {$half - 1}]] $limit $span] \
            [bisect [lrange $sorted $half end] $limit $span]]
}

set block [ord::get_db_block]
set span [expr {round($gate_span * [$block getDbUnitsPerMicron])}]
set clones 0

# The RTL places every gate as ICGx1 RVT. An x4 SLVT gate shortens the gated
# branches, so the tree builder pads the ungated registers less.
set gate_master [[ord::get_db] findMaster ICGx4_ASAP7_75t_SL]
foreach gate [$block getInsts] {
  if {![string match ICG* [[$gate getMaster] getName]]} {
    continue
  }
  $gate swapMaster $gate_master
  set output [[$gate findITerm GCLK] getNet]
  set sinks {}
  foreach iterm [$output getITerms] {
    if {[$iterm getIoType] eq "INPUT"} {
      lassign [[$iterm getInst] getLocation] x y
      lappend sinks [list $x $y $iterm]
    }
  }
  set number 0
  foreach group [bisect $sinks $gate_sinks $span] {
    set sum_x 0
    set sum_y 0
    foreach sink $group {
      incr sum_x [lindex $sink 0]
      incr sum_y [lindex $sink 1]
    }
    set x [expr {$sum_x / [llength $group]}]
    set y [expr {$sum_y / [llength $group]}]
    if {$number == 0} {
      $gate setLocation $x $y
      incr number
      continue
    }
    set clone [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_clone_$number"]
    set net [odb::dbNet_create $block "[$output getName]_clone_$number"]
    foreach pin {CLK ENA SE} {
      [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    [$clone findITerm GCLK] connect $net
    foreach sink $group {
      set iterm [lindex $sink 2]
      $iterm disconnect
      $iterm connect $net
    }
    $clone setLocation $x $y
    $clone setPlacementStatus PLACED
    incr number
    incr clones
  }
}
puts "cts: $clones clock gate clones"

# ----------------------------------------------------------------------
# Scan enable to the clock gates
# ----------------------------------------------------------------------

# Electrical repair hung about thirty x4 gates on one BUFx24, whose slew
# passed on the estimate and failed once extracted. The gates' SE pins get a
# planned level of their own instead: groups of at most se_sinks gates within
# se_span um, each driven by one buffer at its centre. Repair then builds
# the levels above from scan_en.
set se_sinks 8
set se_span  30.0
set se_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]

# Whether a net is the scan enable, or hangs below it through buffers only
proc on_scan_enable {net} {
  while {[$net getName] ne $::env(SCAN_ENABLE)} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return 1
}

set se_pins {}
foreach gate [$block getInsts] {
  if {[string match ICG* [[$gate getMaster] getName]]} {
    set iterm [$gate findITerm SE]
    if {![on_scan_enable [$iterm getNet]]} {
      error "cts: SE of [$gate getName] is not driven from scan_en through buffers"
    }
    lassign [$gate getLocation] x y
    lappend se_pins [list $x $y $iterm]
  }
}

set old_nets {}
set se_buffers 0
set se_span_dbu [expr {round($se_span * [$block getDbUnitsPerMicron])}]
set se_groups {}
if {[llength $se_pins]} {
  set se_groups [bisect $se_pins $se_sinks $se_span_dbu]
}
foreach group $se_groups {
  set sum_x 0
  set sum_y 0
  foreach sink $group {
    incr sum_x [lindex $sink 0]
    incr sum_y [lindex $sink 1]
  }
  set source [[lindex $group 0 2] getNet]
  set buffer [odb::dbInst_create $block $se_master scan_en_gate_buffer_$se_buffers]
  set net [odb::dbNet_create $block scan_en_gate_$se_buffers]
  [$buffer findITerm A] connect $source
  [$buffer findITerm Y] connect $net
  foreach sink $group {
    set iterm [lindex $sink 2]
    lappend old_nets [$iterm getNet]
    $iterm disconnect
    $iterm connect $net
  }
  $buffer setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
  $buffer setPlacementStatus PLACED
  incr se_buffers
}

# Buffers of the old enable tree that are left without loads
set removed 0
while {[llength $old_nets]} {
  set next {}
  foreach net [lsort -unique $old_nets] {
    if {[$net getName] eq $::env(SCAN_ENABLE) || [llength [$net getITerms]] != 1} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    set inst [$driver getInst]
    lappend next [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr removed
  }
  set old_nets $next
}
puts "cts: [llength $se_pins] gate SE pins on $se_buffers buffers, $removed unloaded buffers removed"

# The test inputs are held by case analysis, which electrical repair would
# skip, and they switch in shift mode
proc free_test_inputs {} {
  if {[llength $::env(TEST_INPUTS)]} {
    unset_case_analysis [get_ports $::env(TEST_INPUTS)]
  }
}

# One tie cell for each constant pin, beside it. Synthesis maps each
# constant to a single tie cell, and on run r4 the constant-0 net ran
# 156 um from the north-east corner to scan flops on the south edge, with
# 332 ps of slew at their D pins after global-route repair, which does not
# buffer a tie net. Scan stitching has freed the scan outputs by now.
foreach tie [list $tie_high $tie_low] {
  lassign $tie cell port
  set tie_port [lindex [get_lib_pins */$cell/$port] 0]
  if {$tie_port eq ""} {
    error "cts: no tie cell $cell"
  }
  repair_tie_fanout -separation 1.0 $tie_port
}

# The enables and the scan enable now drive every clone
detailed_placement
estimate_parasitics -placement
free_test_inputs
repair_design
read_sdc $::env(FUNC_SDC)

# ----------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------

# The SDC drives each clock port with a small buffer, so a large root
# buffer stands right at the pin. Its master is kept out of the tree
# builder's list, which would otherwise take the net as already built.
foreach port $::env(CLOCKS) {
  set box [[$block findBTerm $port] getBBox]
  set dbu [$block getDbUnitsPerMicron]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set core [$block getCoreArea]
  set y [expr {min(max($y, [$core yMin] / $dbu + 1.0), [$core yMax] / $dbu - 1.0)}]
  insert_buffer -net $port -buffer_cell BUFx24_ASAP7_75t_SL -location [list $x $y] \
    -buffer_name ${port}_root_buffer -net_name ${port}_root
}
global_connect
detailed_placement

set clock_buffers {BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
clock_tree_synthesis -buf_list $clock_buffers -root_buf BUFx16f_ASAP7_75t_SL \
  -sink_clustering_enable -dont_use_dummy_load -repair_clock_nets

# The tree builder hangs the register clusters of the bank channels on a
# bottom-level net about 100 um away, and that wire made the other leaves on
# the net 20 to 25 ps late. A leaf buffer farther than leaf_reach from its
# driver therefore gets a buffer of its own beside the driver.
set leaf_reach [expr {round(60.0 * [$block getDbUnitsPerMicron])}]
set reach_master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_SL]

# Whether a clock buffer drives a sink, not only other buffers
proc drives_sinks {inst} {
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {[$iterm getIoType] eq "INPUT" && ![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

set count 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [$net getFirstOutput] eq "NULL"} {
    continue
  }
  set driver [[$net getFirstOutput] getInst]
  lassign [$driver getLocation] x y
  set leaves 0
  set far {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm getIoType] ne "INPUT" || ![string match BUF* [[$inst getMaster] getName]] || ![drives_sinks $inst]} {
      continue
    }
    incr leaves
    lassign [$inst getLocation] leaf_x leaf_y
    if {abs($leaf_x - $x) + abs($leaf_y - $y) > $leaf_reach} {
      lappend far $iterm
    }
  }
  if {[llength $far] == 0 || [llength $far] == $leaves} {
    continue
  }
  set buffer [odb::dbInst_create $block $reach_master clkbuf_reach_$count]
  set reach_net [odb::dbNet_create $block clknet_reach_$count]
  $reach_net setSigType CLOCK
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $reach_net
  foreach iterm $far {
    $iterm disconnect
    $iterm connect $reach_net
  }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts "cts: [llength $far] of $leaves leaf buffers of [$net getName] on [$buffer getName]"
  incr count
}

# ----------------------------------------------------------------------
# SRAM clock pins onto the register tree
# ----------------------------------------------------------------------

# Whether a leaf net hangs below the named net through buffers only
proc below_through_buffers {leaf root} {
  set net $leaf
  while {[$net getName] ne $root} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return 0
    }
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      return 0
    }
    set net [[$inst findITerm A] getNet]
  }
  return 1
}

# Each SRAM gets a leaf buffer of its own beside its clock pin, driven from
# the net that feeds the leaf buffer of the nearest register on its branch,
# so it is clocked as late as that register
set registers {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SI] ne "NULL"} {
    lappend registers $inst
  }
}
set count 0
foreach entry $sram_clocks {
  lassign $entry iterm root
  set box [$iterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set ranked {}
  foreach register $registers {
    lassign [$register getLocation] rx ry
    lappend ranked [list [expr {abs($rx - $x) + abs($ry - $y)}] $register]
  }
  set leaf ""
  foreach pair [lsort -integer -index 0 $ranked] {
    set candidate [[[lindex $pair 1] findITerm CLK] getNet]
    if {[below_through_buffers $candidate $root]} {
      set leaf $candidate
      break
    }
  }
  if {$leaf eq ""} {
    error "cts: no leaf of $root for [[$iterm getInst] getName]"
  }
  if {[$leaf getName] eq $root} {
    $iterm connect $leaf
    puts "cts: [[$iterm getInst] getName] joins [$leaf getName]"
    continue
  }
  set leaf_buffer [[$leaf getFirstOutput] getInst]
  set parent [[$leaf_buffer findITerm A] getNet]
  set buffer [odb::dbInst_create $block [$leaf_buffer getMaster] clkbuf_sram_$count]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block clknet_sram_$count]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  puts "cts: [[$iterm getInst] getName] on [$buffer getName] from [$parent getName]"
  incr count
}
global_connect

# ----------------------------------------------------------------------
# Constraints with the built tree
# ----------------------------------------------------------------------

# Port delays now count from the registers' mean clock arrival
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)

# Electrical repair of the nets that the tree and the SRAM leaves changed,
# with the test inputs free, as they switch in shift mode
detailed_placement
estimate_parasitics -placement
free_test_inputs
repair_design -slew_margin 20 -cap_margin 10
read_sdc $::env(FUNC_SDC)

detailed_placement
estimate_parasitics -placement
report_insertion $reports/cts_insertion_before_repair.rpt
report_stage cts_before_repair

# ----------------------------------------------------------------------
# Timing repair at SS and FF
# ----------------------------------------------------------------------

repair_timing -setup -setup_margin $setup_margin(cts)
repair_timing -hold -hold_margin $hold_margin(cts) -setup_margin $setup_margin(cts)
detailed_placement
optimize_mirroring

# Legalizing and mirroring the repaired block moved hold endpoints by up to
# 24 ps on its estimate (run r10: a shift path repaired to +17.4 ps read
# -6.1 ps after them), so hold is repaired once more on the final placement
estimate_parasitics -placement
repair_timing -hold -hold_margin $hold_margin(cts) -setup_margin $setup_margin(cts)
detailed_placement
check_placement -verbose

# ----------------------------------------------------------------------
# Save and report
# ----------------------------------------------------------------------

global_connect
write_db $pnr_dir/6_cts.odb

estimate_parasitics -placement
report_insertion $reports/cts_insertion.rpt
report_stage cts
