// ----------------------------------------------------------------------
// tnr_pred.sv
// Predictors, window origins and candidate masks
// ----------------------------------------------------------------------

// Engine k takes the decoded vector (k = 0), the upper (k = 1), the
// upper-right (k = 2 with four engines) or the left neighbour's vector
// (k = NUM_PRED-1). Every engine forms its origin in its own A-1 from a
// register, and a one-hot select by engine start passes it on, so every
// origin path has the depth of the left one.
module tnr_pred #(
  parameter int NUM_PRED = tnr_pkg::NUM_PRED_DEFAULT
) (
  input  logic                   clk,
  input  logic                   rst_core_n,

  // Next block, loaded in its slot cycle -2
  input  logic                   block_load,
  input  logic [31:0]            block_side,
  input  logic                   block_in_frame,
  input  logic [8:0]             block_x,
  input  logic [8:0]             block_y,
  input  logic [6:0]             width_dw,
  input  logic [8:0]             height_blk,

  // Engine starts in A-1
  input  logic [NUM_PRED-1:0]    engine_start,

  // Neighbour vectors
  input  logic                   upper_valid,
  input  logic [7:0]             upper_x,
  input  logic [5:0]             upper_y,
  input  logic                   upright_valid,
  input  logic [7:0]             upright_x,
  input  logic [5:0]             upright_y,
  input  logic                   left_valid,
  input  logic [7:0]             left_x,
  input  logic [5:0]             left_y,

  // Window request in A-1
  output logic                   win_start,
  output logic [11:0]            win_col,
  output logic [5:0]             win_brow,
  output logic [NUM_PRED-1:0]    engine_active,

  // Candidates from A+1 until the engine's next A
  output logic [9*NUM_PRED-1:0]  candidate_mask,
  output logic [8*NUM_PRED-1:0]  origin_x,
  output logic [6*NUM_PRED-1:0]  origin_y
);

  localparam int LEFT = NUM_PRED - 1;

  // ----------------------------------------------------------------------
  // Decoded vector: rounding and range
  // ----------------------------------------------------------------------

  logic signed [12:0] quarter_x;
  logic signed [10:0] quarter_y;
  logic signed [10:0] pixel_x;
  logic signed [8:0]  pixel_y;
  logic               in_range;

  assign quarter_x = $signed({block_side[11], block_side[11:0]}) + 13'sd2;
  assign quarter_y = $signed({block_side[21], block_side[21:12]}) + 11'sd2;
  assign pixel_x   = 11'(quarter_x >>> 2);
  assign pixel_y   = 9'(quarter_y >>> 2);

  assign in_range = (pixel_x >= -11'sd64) & (pixel_x <= 11'sd64) & (pixel_y >= -9'sd16) & (pixel_y <= 9'sd16);

  // ----------------------------------------------------------------------
  // Block limits
  // ----------------------------------------------------------------------

  // A vector component v gives the origin base + v. Instead of comparing
  // the sum, v is compared with limits prepared here, so the clamp runs in
  // parallel with the 12-bit add.
  function automatic logic signed [7:0] saturate8(logic signed [13:0] value);
    if (value > 14'sd127) begin
      return 8'sd127;
    end else if (value < -14'sd128) begin
      return -8'sd128;
    end else begin
      return 8'(value);
    end
  endfunction

  function automatic logic signed [5:0] saturate6(logic signed [13:0] value);
    if (value > 14'sd31) begin
      return 6'sd31;
    end else if (value < -14'sd32) begin
      return -6'sd32;
    end else begin
      return 6'(value);
    end
  endfunction

  logic signed [13:0] left_edge_x;
  logic signed [13:0] right_edge_x;
  logic signed [13:0] top_edge_y;
  logic signed [13:0] bottom_edge_y;

  // Origin column range relative to 8*bx, and row range relative to 8*by
  assign left_edge_x   = -$signed({2'b00, block_x, 3'b000});
  assign right_edge_x  = $signed({2'b00, width_dw, 5'b00000}) - 14'sd10 - $signed({2'b00, block_x, 3'b000});
  assign top_edge_y    = -$signed({2'b00, block_y, 3'b000});
  assign bottom_edge_y = $signed({2'b00, height_blk, 3'b000}) - 14'sd10 - $signed({2'b00, block_y, 3'b000});

  logic              block_search;
  logic              block_has_upper;
  logic              block_has_upright;
  logic              block_has_left;
  logic signed [7:0] decoded_x;
  logic signed [5:0] decoded_y;
  logic [11:0]       column_base;
  logic [11:0]       column_high;
  logic signed [7:0] low_x;
  logic signed [7:0] high_x;
  logic signed [5:0] low_y;
  logic signed [5:0] high_y;
  logic [5:0]        band_row_low;
  logic [5:0]        band_row_high;
  logic signed [7:0] relative_low_x;
  logic signed [7:0] relative_high_x;
  logic signed [5:0] relative_low_y;
  logic signed [5:0] relative_high_y;

  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      block_search      <= 1'b0;
      block_has_upper   <= 1'b0;
      block_has_upright <= 1'b0;
      block_has_left    <= 1'b0;
    end else if (block_load) begin
      block_search      <= block_in_frame & !block_side[tnr_pkg::SIDE_INTRA] & in_range;
      block_has_upper   <= (block_y != 9'd0);
      block_has_upright <= (block_y != 9'd0) & ({2'b00, block_x} + 11'd1 != {2'b00, width_dw, 2'b00});
      block_has_left    <= (block_x != 9'd0);
    end
  end

  // The origin base 8*bx-1 wraps to 4095 at bx = 0, which the low limit covers
  always_ff @(posedge clk) begin
    if (block_load) begin
      decoded_x       <= 8'(pixel_x);
      decoded_y       <= 6'(pixel_y);
      column_base     <= {block_x, 3'b000} - 12'd1;
      column_high     <= {width_dw, 5'b00000} - 12'd10;
      low_x           <= saturate8(left_edge_x + 14'sd1);
      high_x          <= saturate8(right_edge_x + 14'sd1);
      low_y           <= saturate6(top_edge_y + 14'sd1);
      high_y          <= saturate6(bottom_edge_y + 14'sd1);
      band_row_low    <= 6'(top_edge_y + 14'sd20);
      band_row_high   <= 6'(bottom_edge_y + 14'sd20);
      relative_low_x  <= saturate8(left_edge_x);
      relative_high_x <= saturate8(right_edge_x);
      relative_low_y  <= saturate6(top_edge_y);
      relative_high_y <= saturate6(bottom_edge_y);
    end
  end

  // ----------------------------------------------------------------------
  // Engines
  // ----------------------------------------------------------------------

  logic [12*NUM_PRED-1:0] engine_col;
  logic [6*NUM_PRED-1:0]  engine_brow;

  for (genvar k = 0; k < NUM_PRED; k++) begin : g_engine
    logic              source_valid;
    logic signed [7:0] source_x;
    logic signed [5:0] source_y;

    if (k == 0) begin : g_decoded
      assign source_valid = 1'b1;
      assign source_x     = decoded_x;
      assign source_y     = decoded_y;
    end else if (k == LEFT) begin : g_left
      assign source_valid = left_valid & block_has_left;
      assign source_x     = left_x;
      assign source_y     = left_y;
    end else if (k == 1) begin : g_upper
      assign source_valid = upper_valid & block_has_upper;
      assign source_x     = upper_x;
      assign source_y     = upper_y;
    end else begin : g_upright
      assign source_valid = upright_valid & block_has_upright;
      assign source_x     = upright_x;
      assign source_y     = upright_y;
    end

    // Origin: 12-bit add and limit compares side by side, then a 3:1 select
    logic [11:0] column_sum;
    logic        column_low;
    logic        column_over;
    logic [5:0]  row_sum;
    logic        row_low;
    logic        row_over;

    assign column_sum  = column_base + {{4{source_x[7]}}, source_x};
    assign column_low  = source_x < low_x;
    assign column_over = source_x > high_x;
    assign row_sum     = 6'(source_y + 6'sd19);
    assign row_low     = source_y < low_y;
    assign row_over    = source_y > high_y;

    always_comb begin
      if (column_low) begin
        engine_col[12*k +: 12] = 12'd0;
      end else if (column_over) begin
        engine_col[12*k +: 12] = column_high;
      end else begin
        engine_col[12*k +: 12] = column_sum;
      end
    end

    always_comb begin
      if (row_low) begin
        engine_brow[6*k +: 6] = band_row_low;
      end else if (row_over) begin
        engine_brow[6*k +: 6] = band_row_high;
      end else begin
        engine_brow[6*k +: 6] = row_sum;
      end
    end

    assign engine_active[k] = block_search & source_valid;

    // Predictor held from A
    logic              held_active;
    logic              mask_load;
    logic signed [7:0] held_x;
    logic signed [5:0] held_y;

    always_ff @(posedge clk) begin
      if (!rst_core_n) begin
        held_active <= 1'b0;
        mask_load   <= 1'b0;
      end else begin
        mask_load <= engine_start[k];
        if (engine_start[k]) begin
          held_active <= engine_active[k];
        end
      end
    end

    always_ff @(posedge clk) begin
      if (engine_start[k]) begin
        held_x <= source_x;
        held_y <= source_y;
      end
    end

    // Clamped origin relative to the block, and the valid offsets, in A
    logic signed [7:0] start_x;
    logic signed [5:0] start_y;
    logic signed [7:0] clamped_x;
    logic signed [5:0] clamped_y;
    logic [2:0]        column_valid;
    logic [2:0]        row_valid;

    assign start_x = held_x - 8'sd1;
    assign start_y = held_y - 6'sd1;

    always_comb begin
      if (start_x < relative_low_x) begin
        clamped_x = relative_low_x;
      end else if (start_x > relative_high_x) begin
        clamped_x = relative_high_x;
      end else begin
        clamped_x = start_x;
      end
    end

    always_comb begin
      if (start_y < relative_low_y) begin
        clamped_y = relative_low_y;
      end else if (start_y > relative_high_y) begin
        clamped_y = relative_high_y;
      end else begin
        clamped_y = start_y;
      end
    end

    // A clamped window stays inside the frame, so only the distance to the
    // predictor and the search range decide
    for (genvar offset = 0; offset < 3; offset++) begin : g_offset
      logic signed [8:0] vector_x;
      logic signed [8:0] step_x;
      logic signed [6:0] vector_y;
      logic signed [6:0] step_y;

      assign vector_x = 9'(clamped_x) + 9'(offset);
      assign step_x   = vector_x - 9'(held_x);
      assign vector_y = 7'(clamped_y) + 7'(offset);
      assign step_y   = vector_y - 7'(held_y);

      assign column_valid[offset] = (step_x >= -9'sd1) & (step_x <= 9'sd1) & (vector_x >= -9'sd64) & (vector_x <= 9'sd64);
      assign row_valid[offset]    = (step_y >= -7'sd1) & (step_y <= 7'sd1) & (vector_y >= -7'sd16) & (vector_y <= 7'sd16);
    end

    always_ff @(posedge clk) begin
      if (!rst_core_n) begin
        candidate_mask[9*k +: 9] <= '0;
      end else if (mask_load) begin
        for (int b = 0; b < 3; b++) begin
          for (int a = 0; a < 3; a++) begin
            candidate_mask[9*k+3*b+a] <= held_active & row_valid[b] & column_valid[a];
          end
        end
      end
    end

    always_ff @(posedge clk) begin
      if (mask_load) begin
        origin_x[8*k +: 8] <= clamped_x;
        origin_y[6*k +: 6] <= clamped_y;
      end
    end
  end

  // ----------------------------------------------------------------------
  // Window request of the starting engine
  // ----------------------------------------------------------------------

  assign win_start = |(engine_start & engine_active);

  always_comb begin
    win_col  = '0;
    win_brow = '0;
    for (int k = 0; k < NUM_PRED; k++) begin
      win_col  = win_col  | ({12{engine_start[k]}} & engine_col[12*k +: 12]);
      win_brow = win_brow | ({6{engine_start[k]}}  & engine_brow[6*k +: 6]);
    end
  end

endmodule
