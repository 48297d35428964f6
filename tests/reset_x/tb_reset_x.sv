// ----------------------------------------------------------------------
// tb_reset_x.sv
// Four-state reset check of the control outputs
// ----------------------------------------------------------------------

`timescale 1ns / 1ps

module tb_reset_x;

  // Clocks and run length
  localparam real CLK_PERIOD   = 1.0;
  localparam real HCLK_PERIOD  = 2.5;
  localparam real HCLK_START   = 0.37;
  localparam int  RESET_HCLK   = 16;
  localparam int  RUN_CYCLES   = 400;
  localparam int  SETTLE_EDGES = 4;

  // ====================================================================
  // Design
  // ====================================================================

  logic         clk;
  logic         rst_n;
  logic         blk_valid;
  logic         blk_ready;
  logic [127:0] blk_data;
  logic         side_valid;
  logic         side_ready;
  logic [31:0]  side_data;
  logic         ref_valid;
  logic [255:0] ref_data;
  logic         ref_credit;
  logic         out_valid;
  logic         out_ready;
  logic [127:0] out_data;
  logic         hclk;
  logic         hresetn;
  logic         hsel;
  logic [11:0]  haddr;
  logic [1:0]   htrans;
  logic         hwrite;
  logic [2:0]   hsize;
  logic [2:0]   hburst;
  logic [3:0]   hprot;
  logic [31:0]  hwdata;
  logic         hready;
  logic         hreadyout;
  logic         hresp;
  logic [31:0]  hrdata;
  logic         scan_en;
  logic         scan_mode;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;

  frevo_tnr dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .blk_valid  (blk_valid),
    .blk_ready  (blk_ready),
    .blk_data   (blk_data),
    .side_valid (side_valid),
    .side_ready (side_ready),
    .side_data  (side_data),
    .ref_valid  (ref_valid),
    .ref_data   (ref_data),
    .ref_credit (ref_credit),
    .out_valid  (out_valid),
    .out_ready  (out_ready),
    .out_data   (out_data),
    .hclk       (hclk),
    .hresetn    (hresetn),
    .hsel       (hsel),
    .haddr      (haddr),
    .htrans     (htrans),
    .hwrite     (hwrite),
    .hsize      (hsize),
    .hburst     (hburst),
    .hprot      (hprot),
    .hwdata     (hwdata),
    .hready     (hready),
    .hreadyout  (hreadyout),
    .hresp      (hresp),
    .hrdata     (hrdata),
    .scan_en    (scan_en),
    .scan_mode  (scan_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // ====================================================================
  // Clocks
  // ====================================================================

  initial begin
    clk = 1'b0;
    forever #(CLK_PERIOD / 2.0) clk = ~clk;
  end

  // Started late so that no hclk edge meets a clk edge
  initial begin
    hclk = 1'b0;
    #(HCLK_START);
    forever #(HCLK_PERIOD / 2.0) hclk = ~hclk;
  end

  // ====================================================================
  // Inputs
  // ====================================================================

  // Every input qualified by a valid, a select or scan_en is left unknown.
  // hready is held high as on an idle bus.
  initial begin
    rst_n      = 1'b0;
    hresetn    = 1'b0;
    blk_valid  = 1'b0;
    blk_data   = 'x;
    side_valid = 1'b0;
    side_data  = 'x;
    ref_valid  = 1'b0;
    ref_data   = 'x;
    out_ready  = 1'b0;
    hsel       = 1'b0;
    haddr      = 'x;
    htrans     = 2'b00;
    hwrite     = 1'bx;
    hsize      = 'x;
    hburst     = 'x;
    hprot      = 'x;
    hwdata     = 'x;
    hready     = 1'b1;
    scan_en    = 1'b0;
    scan_mode  = 1'b0;
    scan_in    = 'x;
  end

  // ====================================================================
  // Reset sequence
  // ====================================================================

  real settle_time;
  real release_time;
  real end_time;
  bit  checking;

  initial begin
    checking = 1'b0;

    repeat (SETTLE_EDGES) @(posedge clk);
    repeat (SETTLE_EDGES) @(posedge hclk);
    settle_time = $realtime;
    checking    = 1'b1;

    // Fabric first, then the core
    repeat (RESET_HCLK - SETTLE_EDGES) @(posedge hclk);
    @(negedge hclk);
    hresetn = 1'b1;
    @(negedge clk);
    rst_n        = 1'b1;
    release_time = $realtime;

    repeat (RUN_CYCLES) @(posedge clk);
    @(negedge clk);
    end_time = $realtime;
    checking = 1'b0;
    report();
  end

  // ====================================================================
  // Control outputs
  // ====================================================================

  localparam int CONTROLS = 6;

  logic [CONTROLS-1:0] control;
  int                  unknown_count [CONTROLS];
  int                  sample_count  [CONTROLS];
  int                  high_count    [CONTROLS];
  real                 first_unknown [CONTROLS];

  assign control = {hresp, hreadyout, out_valid, ref_credit, side_ready, blk_ready};

  function automatic string control_name(int index);
    case (index)
      0:       return "blk_ready";
      1:       return "side_ready";
      2:       return "ref_credit";
      3:       return "out_valid";
      4:       return "hreadyout";
      default: return "hresp";
    endcase
  endfunction

  function automatic string control_clock(int index);
    return (index < 4) ? "clk" : "hclk";
  endfunction

  task automatic sample(int first, int last);
    for (int index = first; index <= last; index++) begin
      sample_count[index]++;
      if (control[index] === 1'bx || control[index] === 1'bz) begin
        if (unknown_count[index] == 0) begin
          first_unknown[index] = $realtime;
        end
        unknown_count[index]++;
      end else if (control[index]) begin
        high_count[index]++;
      end
    end
  endtask

  initial begin
    for (int index = 0; index < CONTROLS; index++) begin
      unknown_count[index] = 0;
      sample_count[index]  = 0;
      high_count[index]    = 0;
      first_unknown[index] = 0.0;
    end
  end

  // Sampled mid-cycle, away from both edges of the own clock
  always @(negedge clk) begin
    if (checking) begin
      sample(0, 3);
    end
  end

  always @(negedge hclk) begin
    if (checking) begin
      sample(4, 5);
    end
  end

  // ====================================================================
  // Verdict
  // ====================================================================

  function automatic string state_name(bit unknown);
    return unknown ? "unknown" : "known";
  endfunction

  task automatic report();
    string unknown_names;

    unknown_names = "";
    $display("- reset released at %0.2f ns (rst_n), checked from %0.2f ns to %0.2f ns", release_time, settle_time, end_time);

    for (int index = 0; index < CONTROLS; index++) begin
      string line;

      if (sample_count[index] == 0) begin
        unknown_names = {unknown_names, " ", control_name(index), "(never sampled)"};
      end else if (unknown_count[index] != 0) begin
        unknown_names = {unknown_names, " ", control_name(index)};
      end

      line = $sformatf("- %-10s %-4s samples %4d  unknown %4d  high %4d", control_name(index), control_clock(index),
                       sample_count[index], unknown_count[index], high_count[index]);
      if (unknown_count[index] != 0) begin
        line = {line, $sformatf("  first unknown at %0.2f ns", first_unknown[index])};
      end
      $display("%s", line);
    end

    // Data outputs are reported, never judged
    $display("- data outputs at the end: out_data %s, hrdata %s, scan_out %s",
             state_name($isunknown(out_data)), state_name($isunknown(hrdata)), state_name($isunknown(scan_out)));

    if (unknown_names == "") begin
      $display("RESET-X PASS: no control output unknown from %0.2f ns to %0.2f ns", settle_time, end_time);
      $finish;
    end else begin
      $display("RESET-X FAIL: unknown after %0.2f ns:%s", settle_time, unknown_names);
      $fatal(1, "control outputs unknown after reset");
    end
  endtask

endmodule
