# ----------------------------------------------------------------------
# cts_repair.tcl
# SRAM clocks and post-tree repair
# ----------------------------------------------------------------------

set cts_input 6_1_cts_tree.odb
source [file dirname [info script]]/cts_setup.tcl

# ----------------------------------------------------------------------
# SRAM clock pins onto the register tree
# ----------------------------------------------------------------------

# SRAM clock pins left open by the tree stage, with the nets they came from
set block [ord::get_db_block]
set sram_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set property [odb::dbStringProperty_find $inst "cts_clock_[[$iterm getMTerm] getName]"]
    if {$property ne "NULL"} {
      lappend sram_clocks [list $iterm [$property getValue]]
      odb::dbProperty_destroy $property
    }
  }
}
puts "cts: [llength $sram_clocks] SRAM clock pins to connect"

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
