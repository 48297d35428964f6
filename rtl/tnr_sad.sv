// ----------------------------------------------------------------------
// tnr_sad.sv
// Candidate window and nine SADs of one predictor
// ----------------------------------------------------------------------

// Cycles are counted from the engine's first address cycle A. The engine
// starts in A-1 and runs the same schedule for every slot, also when it has
// no predictor, so that the decision stages see a fixed timing.
module tnr_sad (
  input  logic         clk,
  input  logic         rst_core_n,
  input  logic         scan_en,

  // Engine start in A-1
  input  logic         start,
  input  logic         active,
  input  logic [1:0]   start_buffer,

  // Window rows from the banks in A+1 to A+3
  input  logic [319:0] win_rows,

  // Current block rows. Engine 0 reads them from the input buffer, and
  // every later engine takes its predecessor's three cycles later.
  output logic [1:0]   cur_buffer,
  output logic [2:0]   cur_row_index,
  input  logic [63:0]  cur_row,
  output logic [63:0]  cur_row_delayed,

  // Results: SADs final in A+12, window stable from A+4 to A+17
  output logic         sad_ready,
  output logic [125:0] sad,
  output logic [799:0] window
);

  // ----------------------------------------------------------------------
  // Schedule
  // ----------------------------------------------------------------------

  // phase[p] is high in cycle A-1+p
  logic [15:1] phase;
  logic        engine_active;

  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      phase <= '0;
    end else begin
      phase <= {phase[14:1], start};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      engine_active <= 1'b0;
    end else if (start) begin
      engine_active <= active;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      cur_buffer <= start_buffer;
    end
  end

  // Row r is read in A+1+r and used in A+2+r
  always_ff @(posedge clk) begin
    if (phase[1]) begin
      cur_row_index <= 3'd0;
    end else begin
      cur_row_index <= cur_row_index + 3'd1;
    end
  end

  assign sad_ready = phase[13];

  logic [2:0][63:0] cur_delay;

  always_ff @(posedge clk) begin
    cur_delay <= {cur_delay[1:0], cur_row};
  end

  assign cur_row_delayed = cur_delay[2];

  // ----------------------------------------------------------------------
  // Window registers, one clock gate per row group
  // ----------------------------------------------------------------------

  logic [9:0][79:0] window_row;

  for (genvar group = 0; group < 3; group++) begin : g_group
    localparam int ROWS = (group == 2) ? 2 : 4;

    logic               group_clock;
    logic [80*ROWS-1:0] group_rows;

    tnr_icg u_icg (
      .clk         (clk),
      .enable      (engine_active & phase[2+group]),
      .test_enable (scan_en),
      .gclk        (group_clock)
    );

    always_ff @(posedge group_clock) begin
      group_rows <= win_rows[80*ROWS-1:0];
    end

    for (genvar row = 0; row < ROWS; row++) begin : g_row
      assign window_row[4*group+row] = group_rows[80*row +: 80];
    end
  end

  for (genvar row = 0; row < 10; row++) begin : g_window
    assign window[80*row +: 80] = window_row[row];
  end

  // ----------------------------------------------------------------------
  // Absolute differences, current row r in A+2+r
  // ----------------------------------------------------------------------

  // Window rows r, r+1 and r+2 for the three vertical offsets. Only row r+2
  // is selected from the window. Rows r+1 and r follow it through two
  // registers, which are loaded with rows 1 and 0 when group 0 arrives.
  logic [79:0] next_row;
  logic [79:0] middle_row;
  logic [79:0] first_row;

  always_comb begin
    next_row = '0;
    for (int r = 0; r < 8; r++) begin
      next_row = next_row | ({80{phase[3+r]}} & window_row[r+2]);
    end
  end

  always_ff @(posedge clk) begin
    if (phase[2]) begin
      middle_row <= win_rows[80 +: 80];
      first_row  <= win_rows[0 +: 80];
    end else begin
      middle_row <= next_row;
      first_row  <= middle_row;
    end
  end

  logic [2:0][79:0] offset_row;

  assign offset_row[0] = first_row;
  assign offset_row[1] = middle_row;
  assign offset_row[2] = next_row;

  // Difference 8*o + c for offset o = 3*b + a and pixel c of the row, as
  // one subtraction and a conditional negation
  logic [71:0][7:0] difference;
  logic [71:0][7:0] difference_reg;

  for (genvar b = 0; b < 3; b++) begin : g_offset_y
    for (genvar a = 0; a < 3; a++) begin : g_offset_x
      for (genvar c = 0; c < 8; c++) begin : g_pixel
        logic [7:0] current_pixel;
        logic [7:0] reference_pixel;
        logic [8:0] forward;

        assign current_pixel   = cur_row[8*c +: 8];
        assign reference_pixel = offset_row[b][8*(c+a) +: 8];
        assign forward         = {1'b0, current_pixel} - {1'b0, reference_pixel};

        assign difference[8*(3*b+a)+c] = (forward[7:0] ^ {8{forward[8]}}) + {7'd0, forward[8]};
      end
    end
  end

  always_ff @(posedge clk) begin
    difference_reg <= difference;
  end

  // ----------------------------------------------------------------------
  // Adder tree in A+3+r, accumulation in A+4+r
  // ----------------------------------------------------------------------

  // Carry-save step: three addends in, sum and shifted carry out
  function automatic logic [21:0] compress(logic [10:0] first, logic [10:0] second, logic [10:0] third);
    logic [10:0] sum;
    logic [10:0] carry;

    sum   = first ^ second ^ third;
    carry = (first & second) | (first & third) | (second & third);
    return {carry[9:0], 1'b0, sum};
  endfunction

  logic [8:0][10:0] row_sum;
  logic [8:0][10:0] row_sum_reg;
  logic [8:0][13:0] total;

  for (genvar offset = 0; offset < 9; offset++) begin : g_sum
    logic [7:0][10:0] addend;
    logic [21:0]      level1_low;
    logic [21:0]      level1_high;
    logic [21:0]      level2_low;
    logic [21:0]      level2_high;
    logic [21:0]      level3;
    logic [21:0]      level4;

    for (genvar c = 0; c < 8; c++) begin : g_addend
      assign addend[c] = {3'b000, difference_reg[8*offset+c]};
    end

    assign level1_low  = compress(addend[0], addend[1], addend[2]);
    assign level1_high = compress(addend[3], addend[4], addend[5]);
    assign level2_low  = compress(level1_low[10:0], level1_low[21:11], level1_high[10:0]);
    assign level2_high = compress(level1_high[21:11], addend[6], addend[7]);
    assign level3      = compress(level2_low[10:0], level2_low[21:11], level2_high[10:0]);
    assign level4      = compress(level3[10:0], level3[21:11], level2_high[21:11]);

    assign row_sum[offset] = level4[10:0] + level4[21:11];

    always_ff @(posedge clk) begin
      row_sum_reg[offset] <= row_sum[offset];
    end

    // First row in A+4 starts the sum, last row writes it in A+11
    always_ff @(posedge clk) begin
      if (phase[5]) begin
        total[offset] <= {3'b000, row_sum_reg[offset]};
      end else if (|phase[12:6]) begin
        total[offset] <= total[offset] + {3'b000, row_sum_reg[offset]};
      end
    end

    assign sad[14*offset +: 14] = total[offset];
  end

endmodule
