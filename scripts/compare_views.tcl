# ----------------------------------------------------------------------
# compare_views.tcl
# Port timing of the block, flat or as its model
# ----------------------------------------------------------------------

set side    $::env(COMPARE_SIDE)
set corner  $::env(COMPARE_CORNER)
set result  $::env(COMPARE_OUT)
set inputs  $::env(COMPARE_INPUTS)
set outputs $::env(COMPARE_OUTPUTS)

# ----------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------

if {$side eq "flat"} {
  set_thread_count $::env(THREADS)
  source $::env(PLATFORM_TCL)
  foreach lib [set libs_$corner] {
    read_liberty $lib
  }
  read_db $::env(PNR_DIR)/final.odb
  read_spef $::env(PNR_DIR)/final.spef
} else {
  read_liberty $::env(VIEWS_DIR)/frevo_tnr_$corner.lib
  read_verilog $::env(COMPARE_WRAPPER)
  link_design frevo_tnr_probe
}

# ----------------------------------------------------------------------
# Probe constraints
# ----------------------------------------------------------------------

# The model's own conditions: ports at the clock edge with no drive,
# no uncertainty and no derate, 4 fF on the outputs
set periods {clk 1000 hclk 2500}
create_clock -name clk  -period 1000 [get_ports clk]
create_clock -name hclk -period 2500 [get_ports hclk]
set_propagated_clock [all_clocks]
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]
set_load 4 [all_outputs]
foreach {port clock} $inputs {
  set_input_delay 0 -clock $clock [get_ports $port]
}
foreach {port clock} $outputs {
  set_output_delay 0 -clock $clock [get_ports $port]
}

# ----------------------------------------------------------------------
# Arcs
# ----------------------------------------------------------------------

proc worst_slack {args} {
  set paths [find_timing_paths {*}$args -group_path_count 1]
  if {[llength $paths] == 0} {
    error "compare_views: no path $args ([get_full_name [lindex $args 1]])"
  }
  return [get_property [lindex $paths 0] slack]
}

# Input setup and hold against the clock pin's edge, and output delay
# after it, latest and earliest
proc measure {out label} {
  foreach {port clock} $::inputs {
    set period [dict get $::periods $clock]
    puts $out [format "%s %s %s setup %.1f" $label $::corner $port \
      [expr {$period - [worst_slack -from [get_ports $port] -path_delay max]}]]
    puts $out [format "%s %s %s hold %.1f" $label $::corner $port \
      [expr {-[worst_slack -from [get_ports $port] -path_delay min]}]]
  }
  foreach {port clock} $::outputs {
    set period [dict get $::periods $clock]
    puts $out [format "%s %s %s output_max %.1f" $label $::corner $port \
      [expr {$period - [worst_slack -to [get_ports $port] -path_delay max]}]]
    puts $out [format "%s %s %s output_min %.1f" $label $::corner $port \
      [worst_slack -to [get_ports $port] -path_delay min]]
  }
}

# Worst slack of each interface under the functional constraints, with
# budgets on register pins, and under the integration constraints
proc measure_budgets {out label} {
  set groups {
    decoder_in  {blk_valid blk_data[*] side_valid side_data[*]}
    decoder_out {blk_ready side_ready}
    fetcher_in  {ref_valid ref_data[*]}
    fetcher_out {ref_credit}
    scaler_in   {out_ready}
    scaler_out  {out_valid out_data[*]}
    ahb_in      {hsel haddr[*] htrans[*] hwrite hsize[*] hburst[*] hprot[*] hwdata[*] hready hresetn}
    ahb_out     {hrdata[*]}
  }
  foreach {group ports} $groups {
    set side [expr {[string match *_in $group] ? "-from" : "-to"}]
    foreach {check delay} {setup max hold min} {
      puts $out [format "%s %s %s %s %.1f" $label $::corner $group $check \
        [worst_slack $side [get_ports $ports] -path_delay $delay]]
    }
  }
}

set out [open $result w]
if {$side eq "flat"} {
  measure $out flat

  # The derates of sign-off, which the model leaves out
  set_timing_derate -early 0.95
  set_timing_derate -late  1.05
  set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x128]
  set_timing_derate -cell_delay -late  1.10 [get_lib_cells */fakeram_256x128]
  set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram7_256x32]
  set_timing_derate -cell_delay -late  1.10 [get_lib_cells */fakeram7_256x32]
  measure $out flat_ocv

  # The integration constraints first, since port delays on register pins
  # can't be replaced afterwards
  set ::clock_tree_built 1
  read_sdc $::env(VIEWS_DIR)/frevo_tnr.sdc
  measure_budgets $out sdc_integration
  read_sdc $::env(FUNC_SDC)
  measure_budgets $out sdc_func
} else {
  measure $out model
}
close $out
