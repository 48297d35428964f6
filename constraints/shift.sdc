# ----------------------------------------------------------------------
# shift.sdc
# Scan shift mode constraints of Frevo-TNR
# ----------------------------------------------------------------------

# Times in ps and capacitances in fF, the units of the ASAP7 Liberty

# ----------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------

# The tester drives both clocks in phase at 100 MHz. They are timed together,
# because chains pass from one to the other through lockup latches.
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold  10 [get_clocks clk]

create_clock -name hclk -period 10000 [get_ports hclk]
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

# The tester holds both test inputs high while it shifts, so every scan
# flop takes its scan input, every clock gate is open and the core reset
# bypasses its synchronizer
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]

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
# Core clock ports
# ----------------------------------------------------------------------

# Scan chains, stream ports and test inputs at half the tester period
set core_in  [get_ports {scan_en scan_mode scan_in[*] blk_valid blk_data[*] side_valid side_data[*] ref_valid ref_data[*] out_ready}]
set core_out [get_ports {blk_ready side_ready ref_credit out_valid out_data[*]}]
set_input_delay  {*}$clk_outside -max 5000 $core_in
set_input_delay  {*}$clk_outside -min 0    $core_in
set_output_delay {*}$clk_outside -max 5000 $core_out
set_output_delay {*}$clk_outside -min 0    $core_out

# The stitcher packs the fabric clock's registers into the last chain, so
# that chain's output counts from the fabric clock and the others from the
# core clock
set core_scan_out {}
for {set chain 0} {$chain < 15} {incr chain} {
  lappend core_scan_out [get_ports "scan_out\[$chain\]"]
}
set fabric_scan_out [get_ports {scan_out[15]}]
set_output_delay {*}$clk_outside  -max 5000 $core_scan_out
set_output_delay {*}$clk_outside  -min 0    $core_scan_out
set_output_delay {*}$hclk_outside -max 5000 $fabric_scan_out
set_output_delay {*}$hclk_outside -min 0    $fabric_scan_out

# ----------------------------------------------------------------------
# Fabric clock ports
# ----------------------------------------------------------------------

# AHB-Lite slave and the fabric reset at half the tester period
set ahb_in  [get_ports {hsel haddr[*] htrans[*] hwrite hsize[*] hburst[*] hprot[*] hwdata[*] hready hresetn}]
set ahb_out [get_ports {hreadyout hresp hrdata[*]}]
set_input_delay  {*}$hclk_outside -max 5000 $ahb_in
set_input_delay  {*}$hclk_outside -min 0    $ahb_in
set_output_delay {*}$hclk_outside -max 5000 $ahb_out
set_output_delay {*}$hclk_outside -min 0    $ahb_out

# ----------------------------------------------------------------------
# Core reset
# ----------------------------------------------------------------------

# rst_n stays asynchronous in shift, and is bounded as in functional mode
set_max_delay 1000 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# ----------------------------------------------------------------------
# Functional capture
# ----------------------------------------------------------------------

# scan_en selects the scan input of every mux-scan flop, so no functional D
# pin captures while the tester shifts. Hold from the fabric clock into the D
# pins of the core-clock scan flops is cut for that reason alone, and setup
# stays timed. make shift-proof shows on the netlist that the SE pin of each
# of these flops is driven from scan_en through buffers and inverters only.
set core_scan_flops [get_cells -filter "ref_name =~ SDFH*" [all_registers -clock clk -edge_triggered -cells]]
set_false_path -hold -from [get_clocks hclk] -to [get_pins -filter "lib_pin_name == D" -of_objects $core_scan_flops]
