# ----------------------------------------------------------------------
# finish.tcl
# Fill, final views and extracted timing
# ----------------------------------------------------------------------

set pnr_dir $::env(PNR_DIR)
set reports $pnr_dir/reports
file mkdir $reports

set_thread_count $::env(THREADS)
source $::env(PLATFORM_TCL)

# ----------------------------------------------------------------------
# Corners and design
# ----------------------------------------------------------------------

define_corners ss ff tt
foreach corner {ss ff tt} {
  foreach lib [set libs_$corner] {
    read_liberty -corner $corner $lib
  }
}

read_db $pnr_dir/9_eco.odb

# ----------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------

# Fillers only: decap cells placed after routing can break spacing to wires
set fillers {}
foreach cell $fill_cells {
  if {[string match FILLER* $cell]} {
    lappend fillers $cell
  }
}
filler_placement $fillers
global_connect
check_placement -verbose

# ----------------------------------------------------------------------
# Final views
# ----------------------------------------------------------------------

# Written ahead of extraction, which drops the router's patches
write_db      $pnr_dir/final.odb
write_def     $pnr_dir/final.def
write_verilog -remove_cells [concat $fillers [list $tap_cell]] $pnr_dir/final.v

# ----------------------------------------------------------------------
# Extracted timing
# ----------------------------------------------------------------------

# No estimate table is loaded here, since OpenRCX would take its layer
# resistances from it. The SDC follows the parasitics, so that its port
# delays count from the extracted clock arrivals.
extract_parasitics -ext_model_file $rcx_rules
write_spef $pnr_dir/final.spef
foreach corner {ss ff tt} {
  read_spef -corner $corner $pnr_dir/final.spef
}
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)

proc worst_slack {clock corner side} {
  set paths [find_timing_paths -path_group $clock -corner $corner -path_delay $side -group_path_count 1]
  if {[llength $paths] == 0} {
    return "none"
  }
  return [format %.1f [get_property [lindex $paths 0] slack]]
}

set file $reports/final.rpt
set out [open $file w]
foreach clock $::env(CLOCKS) {
  foreach corner {ss ff tt} {
    puts $out [format "%-6s %-3s setup %8s ps   hold %8s ps" $clock $corner \
      [worst_slack $clock $corner max] [worst_slack $clock $corner min]]
  }
}

# Latency of every register and SRAM clock pin, midway between early and late
puts $out ""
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

report_tns -max >> $file
report_tns -min >> $file
report_design_area >> $file
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file
report_checks -path_delay max -corner ss -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $reports/final_setup_ss.rpt
report_checks -path_delay min -corner ff -group_path_count 5 -digits 1 > $reports/final_hold_ff.rpt
puts [exec cat $file]
