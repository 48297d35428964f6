// ----------------------------------------------------------------------
// tnr_weight.sv
// Per-pixel blend weight, four lanes
// ----------------------------------------------------------------------

// Lane i holds block pixel (row, column + i), with column 0 or 4. The
// strength table is looked up here from the block's qp. The reference pixel
// leaves as its difference from the current one (out_delta = reference -
// current, 9-bit two's complement a lane), which is all the blend needs.
// Output follows the input by LATENCY cycles.
module tnr_weight (
  input  logic           clk,
  input  logic           rst_core_n,

  input  logic           in_valid,
  input  logic [31:0]    in_current,
  input  logic [31:0]    in_reference,
  input  logic [2:0]     in_row,
  input  logic [2:0]     in_column,
  input  logic           in_pass,
  input  logic [5:0]     in_qp,

  input  logic [23:0]    thresholds,
  input  logic [79:0]    gain,
  input  logic [319:0]   strength,

  output logic           out_valid,
  output logic [19:0]    out_weight,
  output logic [31:0]    out_current,
  output logic [35:0]    out_delta
);

  localparam int LATENCY = 3;

  // Stage 1: absolute difference, edge distance, strength
  logic            stage1_valid;
  logic            stage1_pass;
  logic [4:0]      stage1_strength;
  logic [3:0][7:0] stage1_difference;
  logic [3:0][1:0] stage1_edge;
  logic [31:0]     stage1_current;
  logic [3:0][8:0] stage1_delta;

  logic [1:0]      row_distance;
  logic [3:0][2:0] lane_column;
  logic [3:0][1:0] column_distance;
  logic [3:0][1:0] lane_edge;
  logic [3:0][7:0] lane_difference;
  logic [3:0][8:0] lane_delta;

  assign row_distance = in_row[2] ? ~in_row[1:0] : in_row[1:0];

  for (genvar lane = 0; lane < 4; lane++) begin : g_stage1
    logic [7:0] current_pixel;
    logic [7:0] reference_pixel;

    assign current_pixel         = in_current[8*lane +: 8];
    assign reference_pixel       = in_reference[8*lane +: 8];
    assign lane_column[lane]     = in_column + 3'(lane);
    assign column_distance[lane] = lane_column[lane][2] ? ~lane_column[lane][1:0] : lane_column[lane][1:0];
    assign lane_edge[lane]       = (row_distance < column_distance[lane]) ? row_distance : column_distance[lane];
    assign lane_difference[lane] = (current_pixel > reference_pixel) ? (current_pixel - reference_pixel) : (reference_pixel - current_pixel);
    assign lane_delta[lane]      = {1'b0, reference_pixel} - {1'b0, current_pixel};
  end

  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      stage1_valid <= 1'b0;
    end else begin
      stage1_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage1_pass       <= in_pass;
    stage1_strength   <= strength[5*in_qp +: 5];
    stage1_difference <= lane_difference;
    stage1_edge       <= lane_edge;
    stage1_current    <= in_current;
    stage1_delta      <= lane_delta;
  end

  // Stage 2: difference class, gain
  logic            stage2_valid;
  logic            stage2_pass;
  logic [4:0]      stage2_strength;
  logic [3:0][4:0] stage2_gain;
  logic [31:0]     stage2_current;
  logic [35:0]     stage2_delta;

  logic [7:0]      threshold0;
  logic [7:0]      threshold1;
  logic [7:0]      threshold2;
  logic [3:0][1:0] lane_class;
  logic [3:0][4:0] lane_gain;

  assign threshold0 = thresholds[7:0];
  assign threshold1 = thresholds[15:8];
  assign threshold2 = thresholds[23:16];

  // Evaluated in priority order, so thresholds out of order still give the rule's class
  for (genvar lane = 0; lane < 4; lane++) begin : g_stage2
    logic [7:0] difference;

    assign difference = stage1_difference[lane];

    always_comb begin
      if (difference > threshold2) begin
        lane_class[lane] = 2'd3;
      end else if (difference > threshold1) begin
        lane_class[lane] = 2'd2;
      end else if (difference > threshold0) begin
        lane_class[lane] = 2'd1;
      end else begin
        lane_class[lane] = 2'd0;
      end
    end

    assign lane_gain[lane] = gain[5*{stage1_edge[lane], lane_class[lane]} +: 5];
  end

  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      stage2_valid <= 1'b0;
    end else begin
      stage2_valid <= stage1_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage2_pass      <= stage1_pass;
    stage2_strength  <= stage1_strength;
    stage2_gain      <= lane_gain;
    stage2_current   <= stage1_current;
    stage2_delta     <= stage1_delta;
  end

  // Stage 3: product, rounding, limit
  logic [3:0][4:0] lane_weight;

  for (genvar lane = 0; lane < 4; lane++) begin : g_stage3
    logic [9:0] product;
    logic [4:0] rounded;

    assign product = stage2_strength * stage2_gain[lane];

    assign rounded = 5'((product + 10'd16) >> 5);

    always_comb begin
      if (stage2_pass) begin
        lane_weight[lane] = 5'd0;
      end else if (rounded > 5'd16) begin
        lane_weight[lane] = 5'd16;
      end else begin
        lane_weight[lane] = rounded;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= stage2_valid;
    end
  end

  always_ff @(posedge clk) begin
    out_weight    <= lane_weight;
    out_current   <= stage2_current;
    out_delta     <= stage2_delta;
  end

endmodule
