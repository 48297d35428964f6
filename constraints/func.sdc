# ----------------------------------------------------------------------
# func.sdc
# Functional mode constraints of Frevo-TNR
# ----------------------------------------------------------------------

# Times in ps and capacitances in fF, the units of the ASAP7 Liberty

# ----------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------

# Core clock
create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold  10 [get_clocks clk]

# Fabric clock
create_clock -name hclk -period 2500 [get_ports hclk]
set_clock_uncertainty -setup 75 [get_clocks hclk]
set_clock_uncertainty -hold  10 [get_clocks hclk]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late  1.05

# The SRAM views are typical only, so their delays get 10% each way
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -cell_delay -late  1.10 [get_lib_cells */fakeram_256x128]
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram7_256x32]
set_timing_derate -cell_delay -late  1.10 [get_lib_cells */fakeram7_256x32]

# ----------------------------------------------------------------------
# Test inputs
# ----------------------------------------------------------------------

# The chip holds both test inputs low in functional operation, so the flops
# take functional data, the clock gates follow their enables and the core
# reset comes through its synchronizer
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

# ----------------------------------------------------------------------
# Port drive and load
# ----------------------------------------------------------------------

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Port delays count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set clk_outside  [at_mean_arrival clk]
set hclk_outside [at_mean_arrival hclk]

# ----------------------------------------------------------------------
# Core clock interfaces
# ----------------------------------------------------------------------

# Block input and side-info from the adjacent decoder
set decoder_in  [get_ports {blk_valid blk_data[*] side_valid side_data[*]}]
set decoder_out [get_ports {blk_ready side_ready}]
set_input_delay  {*}$clk_outside -max 400 $decoder_in
set_input_delay  {*}$clk_outside -min 0   $decoder_in
set_output_delay {*}$clk_outside -max 400 $decoder_out
set_output_delay {*}$clk_outside -min 0   $decoder_out

# Reference fill from the distant fetcher
set fetcher_in  [get_ports {ref_valid ref_data[*]}]
set fetcher_out [get_ports {ref_credit}]
set_input_delay  {*}$clk_outside -max 550 $fetcher_in
set_input_delay  {*}$clk_outside -min 0   $fetcher_in
set_output_delay {*}$clk_outside -max 550 $fetcher_out
set_output_delay {*}$clk_outside -min 0   $fetcher_out

# Output stream to the scaler and writeback
set scaler_in  [get_ports {out_ready}]
set scaler_out [get_ports {out_valid out_data[*]}]
set_input_delay  {*}$clk_outside -max 450 $scaler_in
set_input_delay  {*}$clk_outside -min 0   $scaler_in
set_output_delay {*}$clk_outside -max 450 $scaler_out
set_output_delay {*}$clk_outside -min 0   $scaler_out

# Scan ports, idle in this mode, at half the core period
set test_in  [get_ports {scan_en scan_mode scan_in[*]}]
set_input_delay  {*}$clk_outside -max 500 $test_in
set_input_delay  {*}$clk_outside -min 0   $test_in

# The last chain ends on fabric clock registers, so its output is timed
# with the fabric ports below
set test_out {}
for {set chain 0} {$chain < 15} {incr chain} {
  lappend test_out [get_ports "scan_out\[$chain\]"]
}
set_output_delay {*}$clk_outside  -max 500  $test_out
set_output_delay {*}$clk_outside  -min 0    $test_out

# ----------------------------------------------------------------------
# Fabric clock interface
# ----------------------------------------------------------------------

# AHB-Lite slave and the fabric reset, which the fabric releases on hclk
set ahb_in  [get_ports {hsel haddr[*] htrans[*] hwrite hsize[*] hburst[*] hprot[*] hwdata[*] hready hresetn}]
set ahb_out [get_ports {hreadyout hresp hrdata[*]}]
set_input_delay  {*}$hclk_outside -max 1250 $ahb_in
set_input_delay  {*}$hclk_outside -min 0    $ahb_in
set_output_delay {*}$hclk_outside -max 1250 $ahb_out
set_output_delay {*}$hclk_outside -min 0    $ahb_out

# Fabric end of the last scan chain, idle in this mode
set fabric_scan_out [get_ports {scan_out[15]}]
set_output_delay {*}$hclk_outside -max 1250 $fabric_scan_out
set_output_delay {*}$hclk_outside -min 0    $fabric_scan_out

# ----------------------------------------------------------------------
# Core reset
# ----------------------------------------------------------------------

# rst_n is asserted asynchronously and reaches only two-stage synchronizers,
# one for each clock, so its paths are bounded instead of timed to a clock
set_max_delay 1000 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# ----------------------------------------------------------------------
# Crossings between clk and hclk
# ----------------------------------------------------------------------

# The clocks are asynchronous, so each crossing is bounded to one core period,
# well inside the two synchronizer stages that qualify it, and has no hold check

# hclk to clk: commit request, committed parameter set, snapshot acknowledge
set_max_delay 1000 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]

# clk to hclk: commit acknowledge, snapshot request and the status snapshot
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
