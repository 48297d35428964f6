# ----------------------------------------------------------------------
# cts.tcl
# Clock gates, scan enable and clock tree
# ----------------------------------------------------------------------

set cts_input 5_scan.odb
source [file dirname [info script]]/cts_setup.tcl

# ----------------------------------------------------------------------
# SRAM clock pins off the tree
# ----------------------------------------------------------------------

# The tree builder would put the SRAMs on a macro tree of their own, clocked
# well before the registers, so their clock pins wait until the tree is built.
# Each pin keeps the name of its net as a property of its SRAM.
set sram_clocks 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "CLOCK" || [$iterm getNet] eq "NULL"} {
      continue
    }
    incr sram_clocks
    odb::dbStringProperty_create $inst "cts_clock_[[$iterm getMTerm] getName]" [[$iterm getNet] getName]
    $iterm disconnect
  }
}
puts "cts: $sram_clocks SRAM clock pins taken off"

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
# Gated branches without buffer levels
# ----------------------------------------------------------------------

# The tree builder hangs one buffer under most gate clones and two leaf
# buffers under that, two levels for at most gate_sinks registers, and pads
# the register tree of the same clock with delay buffers at its root to
# match. On run r10 this put the latest clk register at 355.0 ps at SS on
# the tree estimate, over the 350 ps requirement. Each such gate therefore
# drives its registers itself, and the register root loses as many delay
# buffers as the levels its clock's gates lose. A clock without delay
# buffers at its register root keeps its gated branches as built.
set gate_levels 2

# The clock port above a net, through buffers only, or "" for none
proc clock_above {net} {
  while {[set driver [$net getFirstOutput]] ne "NULL"} {
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      return ""
    }
    set net [[$inst findITerm A] getNet]
  }
  if {[lsearch -exact $::env(CLOCKS) [$net getName]] < 0} {
    return ""
  }
  return [$net getName]
}

proc input_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "INPUT"} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc is_buffer {iterm} {
  string match BUF* [[[$iterm getInst] getMaster] getName]
}

# Gates whose output drives one buffer, which drives registers and leaf
# buffers of registers only, with those buffers and registers
proc gated_branches {block} {
  set gates [dict create]
  foreach gate [$block getInsts] {
    if {![string match ICG* [[$gate getMaster] getName]]} {
      continue
    }
    set loads [input_loads [[$gate findITerm GCLK] getNet]]
    if {[llength $loads] != 1 || ![is_buffer [lindex $loads 0]]} {
      continue
    }
    set buffers $loads
    set sinks {}
    set shallow 1
    foreach load [input_loads [[[[lindex $loads 0] getInst] findITerm Y] getNet]] {
      if {![is_buffer $load]} {
        lappend sinks $load
        continue
      }
      lappend buffers $load
      foreach sink [input_loads [[[$load getInst] findITerm Y] getNet]] {
        if {[is_buffer $sink]} {
          set shallow 0
        }
        lappend sinks $sink
      }
    }
    set clock [clock_above [[$gate findITerm CLK] getNet]]
    if {$shallow && $clock ne ""} {
      dict lappend gates $clock [list $gate $buffers $sinks]
    }
  }
  return $gates
}

# Delay buffers in a chain above the register root, nearest first
proc root_delay_buffers {block clock} {
  set root [$block findInst clkbuf_regs_0_$clock]
  if {$root eq "NULL"} {
    return {}
  }
  set chain {}
  set inst $root
  while {[set driver [[[$inst findITerm A] getNet] getFirstOutput]] ne "NULL"} {
    set inst [$driver getInst]
    if {![string match delaybuf_* [$inst getName]]} {
      break
    }
    lappend chain $inst
  }
  return $chain
}

proc remove_buffer {inst} {
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  foreach iterm [input_loads $output] {
    $iterm disconnect
    $iterm connect $input
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}

set gates_by_clock [gated_branches $block]
foreach clock $::env(CLOCKS) {
  set chain [root_delay_buffers $block $clock]
  if {![dict exists $gates_by_clock $clock] || [llength $chain] < $gate_levels} {
    puts "cts: $clock keeps its gated branches, [llength $chain] delay buffers at its register root"
    continue
  }
  set gates [dict get $gates_by_clock $clock]
  foreach entry $gates {
    lassign $entry gate buffers sinks
    set output [[$gate findITerm GCLK] getNet]
    foreach sink $sinks {
      $sink disconnect
      $sink connect $output
    }
    foreach buffer [lreverse $buffers] {
      set inst [$buffer getInst]
      odb::dbNet_destroy [[$inst findITerm Y] getNet]
      odb::dbInst_destroy $inst
    }
  }
  foreach inst [lrange $chain 0 [expr {$gate_levels - 1}]] {
    remove_buffer $inst
  }
  puts "cts: $clock: [llength $gates] gates drive their registers, $gate_levels of [llength $chain] delay buffers off its register root"
}

# ----------------------------------------------------------------------
# Save
# ----------------------------------------------------------------------

# Repair in the session that edited the tree crashed on run r10's trial
# (signal 11), so the repairs run in a session of their own
global_connect
write_db $pnr_dir/6_1_cts_tree.odb
