// ----------------------------------------------------------------------
// tnr_blend.sv
// Recursive blend, four lanes
// ----------------------------------------------------------------------

// in_delta is reference - current, 9-bit two's complement a lane. Output
// follows the input by LATENCY cycles.
module tnr_blend (
  input  logic        clk,
  input  logic        rst_core_n,

  input  logic        in_valid,
  input  logic [31:0] in_current,
  input  logic [35:0] in_delta,
  input  logic [19:0] in_weight,

  output logic        out_valid,
  output logic [31:0] out_pixels
);

  localparam int LATENCY = 2;

  // Stage 1: weighted difference
  logic             stage1_valid;
  logic [3:0][7:0]  stage1_current;
  logic [3:0][13:0] stage1_product;

  logic [3:0][13:0] lane_product;

  for (genvar lane = 0; lane < 4; lane++) begin : g_stage1
    logic signed [8:0] delta;
    logic signed [5:0] weight;

    assign delta  = $signed(in_delta[9*lane +: 9]);
    assign weight = $signed({1'b0, in_weight[5*lane +: 5]});

    assign lane_product[lane] = 14'(weight * delta);
  end

  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      stage1_valid <= 1'b0;
    end else begin
      stage1_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage1_current <= in_current;
    stage1_product <= lane_product;
  end

  // Stage 2: rounding shift and sum. The sum lies between current and
  // reference, so eight bits of it are exact.
  logic [3:0][7:0] lane_pixel;

  for (genvar lane = 0; lane < 4; lane++) begin : g_stage2
    logic signed [13:0] rounded;
    logic signed [9:0]  step;

    assign rounded = $signed(stage1_product[lane]) + 14'sd8;
    assign step    = 10'(rounded >>> 4);

    assign lane_pixel[lane] = stage1_current[lane] + step[7:0];
  end

  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= stage1_valid;
    end
  end

  always_ff @(posedge clk) begin
    out_pixels <= lane_pixel;
  end

endmodule
