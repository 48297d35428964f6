// ----------------------------------------------------------------------
// tnr_decide.sv
// Engine minimum, running best and best-block copies
// ----------------------------------------------------------------------

// One minimum pipeline serves every engine, because engine k reaches A+12
// in slot cycle 3k+12 and no two engines of a slot or of consecutive slots
// meet there. Cycles below are those of the engine being decided.
module tnr_decide #(
  parameter int NUM_PRED = tnr_pkg::NUM_PRED_DEFAULT
) (
  input  logic                    clk,
  input  logic                    rst_core_n,
  input  logic                    scan_en,

  // Engines
  input  logic [NUM_PRED-1:0]     sad_ready,
  input  logic [126*NUM_PRED-1:0] sad,
  input  logic [800*NUM_PRED-1:0] window,

  // Candidates of each engine, held from A+1 to A+15
  input  logic [9*NUM_PRED-1:0]   candidate_mask,
  input  logic [8*NUM_PRED-1:0]   origin_x,
  input  logic [6*NUM_PRED-1:0]   origin_y,

  // Block, sampled in engine 0's A+12
  input  logic                    block_copy,
  input  logic                    block_in_frame,
  input  logic                    block_first,
  input  logic                    block_last,
  input  logic [8:0]              block_x,

  // Validated vector register, written in the left engine's A+14
  output logic                    vector_valid,
  output logic [7:0]              vector_x,
  output logic [5:0]              vector_y,

  // Decision
  output logic [1:0]              decided_count,
  output logic [1:0]              copy_pass,
  output logic                    vector_write,
  output logic [8:0]              vector_write_x,
  output logic                    frame_end,
  output logic                    outside_end,
  output logic [31:0]             signature,

  // Best-block read port, registered
  input  logic                    copy_read_buffer,
  input  logic [3:0]              copy_read_index,
  output logic [31:0]             copy_read_data
);

  typedef struct packed {
    logic        valid;
    logic [13:0] sad;
    logic [3:0]  index;
  } candidate_t;

  // Left argument comes first in raster order and wins a tie
  function automatic candidate_t pick(candidate_t first, candidate_t second);
    if (first.valid & (!second.valid | (first.sad <= second.sad))) begin
      return first;
    end else begin
      return second;
    end
  endfunction

  // ----------------------------------------------------------------------
  // Block context
  // ----------------------------------------------------------------------

  logic       context_copy;
  logic       context_in_frame;
  logic       context_first;
  logic       context_last;
  logic [8:0] context_x;

  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      context_in_frame <= 1'b0;
      context_first    <= 1'b0;
      context_last     <= 1'b0;
    end else if (sad_ready[0]) begin
      context_in_frame <= block_in_frame;
      context_first    <= block_first;
      context_last     <= block_last;
    end
  end

  always_ff @(posedge clk) begin
    if (sad_ready[0]) begin
      context_copy <= block_copy;
      context_x    <= block_x;
    end
  end

  // ----------------------------------------------------------------------
  // A+12: engine select and first two comparison levels
  // ----------------------------------------------------------------------

  logic [125:0] select_sad;
  logic [8:0]   select_mask;
  logic [7:0]   select_x;
  logic [5:0]   select_y;

  always_comb begin
    select_sad  = '0;
    select_mask = '0;
    select_x    = '0;
    select_y    = '0;
    for (int k = 0; k < NUM_PRED; k++) begin
      select_sad  = select_sad  | ({126{sad_ready[k]}} & sad[126*k +: 126]);
      select_mask = select_mask | ({9{sad_ready[k]}}   & candidate_mask[9*k +: 9]);
      select_x    = select_x    | ({8{sad_ready[k]}}   & origin_x[8*k +: 8]);
      select_y    = select_y    | ({6{sad_ready[k]}}   & origin_y[6*k +: 6]);
    end
  end

  candidate_t [8:0] offset_candidate;
  candidate_t [4:0] level1;
  candidate_t [2:0] level2;

  for (genvar offset = 0; offset < 9; offset++) begin : g_candidate
    assign offset_candidate[offset] = {select_mask[offset], select_sad[14*offset +: 14], 4'(offset)};
  end

  assign level1[0] = pick(offset_candidate[0], offset_candidate[1]);
  assign level1[1] = pick(offset_candidate[2], offset_candidate[3]);
  assign level1[2] = pick(offset_candidate[4], offset_candidate[5]);
  assign level1[3] = pick(offset_candidate[6], offset_candidate[7]);
  assign level1[4] = offset_candidate[8];

  assign level2[0] = pick(level1[0], level1[1]);
  assign level2[1] = pick(level1[2], level1[3]);
  assign level2[2] = level1[4];

  logic                stage1_go;
  logic                stage1_first;
  logic                stage1_last;
  logic [NUM_PRED-1:0] stage1_engine;
  candidate_t [2:0]    stage1_candidate;
  logic [7:0] stage1_x;
  logic [5:0] stage1_y;

  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      stage1_go    <= 1'b0;
      stage1_first <= 1'b0;
      stage1_last  <= 1'b0;
    end else begin
      stage1_go    <= |sad_ready;
      stage1_first <= sad_ready[0];
      stage1_last  <= sad_ready[NUM_PRED-1];
    end
  end

  always_ff @(posedge clk) begin
    stage1_engine    <= sad_ready;
    stage1_candidate <= level2;
    stage1_x         <= select_x;
    stage1_y         <= select_y;
  end

  // ----------------------------------------------------------------------
  // A+13: engine minimum
  // ----------------------------------------------------------------------

  candidate_t level3;
  candidate_t engine_minimum;
  logic [2:0] offset_a;
  logic [2:0] offset_b;
  logic [7:0] minimum_x;
  logic [5:0] minimum_y;

  assign level3         = pick(stage1_candidate[0], stage1_candidate[1]);
  assign engine_minimum = pick(level3, stage1_candidate[2]);

  always_comb begin
    case (engine_minimum.index)
      4'd0:    begin offset_a = 3'b001; offset_b = 3'b001; end
      4'd1:    begin offset_a = 3'b010; offset_b = 3'b001; end
      4'd2:    begin offset_a = 3'b100; offset_b = 3'b001; end
      4'd3:    begin offset_a = 3'b001; offset_b = 3'b010; end
      4'd4:    begin offset_a = 3'b010; offset_b = 3'b010; end
      4'd5:    begin offset_a = 3'b100; offset_b = 3'b010; end
      4'd6:    begin offset_a = 3'b001; offset_b = 3'b100; end
      4'd7:    begin offset_a = 3'b010; offset_b = 3'b100; end
      default: begin offset_a = 3'b100; offset_b = 3'b100; end
    endcase
  end

  assign minimum_x = stage1_x + {6'd0, offset_a[2], offset_a[1]};
  assign minimum_y = stage1_y + {4'd0, offset_b[2], offset_b[1]};

  logic                stage2_go;
  logic                stage2_first;
  logic                stage2_last;
  logic [NUM_PRED-1:0] stage2_engine;
  logic                stage2_valid;
  logic [13:0]         stage2_sad;
  logic [7:0]          stage2_x;
  logic [5:0]          stage2_y;
  logic [2:0]          stage2_a;
  logic [2:0]          stage2_b;

  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      stage2_go    <= 1'b0;
      stage2_first <= 1'b0;
      stage2_last  <= 1'b0;
      stage2_valid <= 1'b0;
    end else begin
      stage2_go    <= stage1_go;
      stage2_first <= stage1_first;
      stage2_last  <= stage1_last;
      stage2_valid <= stage1_go & engine_minimum.valid;
    end
  end

  always_ff @(posedge clk) begin
    stage2_engine <= stage1_engine;
    stage2_sad    <= engine_minimum.sad;
    stage2_x      <= minimum_x;
    stage2_y      <= minimum_y;
    stage2_a      <= offset_a;
    stage2_b      <= offset_b;
  end

  // ----------------------------------------------------------------------
  // A+14: running best and validated vector
  // ----------------------------------------------------------------------

  logic        best_valid;
  logic [13:0] best_sad;
  logic [7:0]  best_x;
  logic [5:0]  best_y;

  logic       earlier_valid;
  logic       better;
  logic       final_valid;
  logic [7:0] final_x;
  logic [5:0] final_y;

  assign earlier_valid = best_valid & !stage2_first;
  assign better        = stage2_valid & (!earlier_valid | (stage2_sad < best_sad));
  assign final_valid   = earlier_valid | stage2_valid;
  assign final_x       = better ? stage2_x : best_x;
  assign final_y       = better ? stage2_y : best_y;

  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      best_valid <= 1'b0;
    end else if (stage2_go) begin
      best_valid <= final_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (stage2_go & better) begin
      best_sad <= stage2_sad;
      best_x   <= stage2_x;
      best_y   <= stage2_y;
    end
  end

  logic block_decided;

  assign block_decided = stage2_go & stage2_last;

  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      vector_valid  <= 1'b0;
      vector_x      <= '0;
      vector_y      <= '0;
      decided_count <= '0;
      copy_pass     <= 2'b11;
    end else if (block_decided) begin
      vector_valid            <= final_valid;
      vector_x                <= final_x;
      vector_y                <= final_y;
      decided_count           <= decided_count + 2'd1;
      copy_pass[context_copy] <= !final_valid;
    end
  end

  // ----------------------------------------------------------------------
  // Vector line write and signature in A+15, frame end in A+16
  // ----------------------------------------------------------------------

  logic        signature_update;
  logic [14:0] signature_word;

  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      signature_update <= 1'b0;
      frame_end        <= 1'b0;
      outside_end      <= 1'b0;
    end else begin
      signature_update <= block_decided & context_in_frame;
      frame_end        <= signature_update & context_last;
      outside_end      <= block_decided & !context_in_frame;
    end
  end

  assign vector_write   = signature_update;
  assign vector_write_x = context_x;
  assign signature_word = vector_valid ? {1'b1, vector_y, vector_x} : 15'd0;

  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      signature <= '0;
    end else if (signature_update) begin
      if (context_first) begin
        signature <= {17'd0, signature_word};
      end else begin
        signature <= {signature[30:0], signature[31]} ^ {17'd0, signature_word};
      end
    end
  end

  // ----------------------------------------------------------------------
  // Best-block copy
  // ----------------------------------------------------------------------

  // Window of the engine in A+14, then the 8x8 block at offset (a, b)
  logic [799:0] engine_window;
  logic [639:0] shifted_rows;
  logic [511:0] best_block;

  always_comb begin
    engine_window = '0;
    for (int k = 0; k < NUM_PRED; k++) begin
      engine_window = engine_window | ({800{stage2_engine[k]}} & window[800*k +: 800]);
    end
  end

  always_comb begin
    for (int r = 0; r < 8; r++) begin
      shifted_rows[80*r +: 80] = '0;
      for (int b = 0; b < 3; b++) begin
        shifted_rows[80*r +: 80] = shifted_rows[80*r +: 80] | ({80{stage2_b[b]}} & engine_window[80*(r+b) +: 80]);
      end
    end
  end

  always_comb begin
    for (int r = 0; r < 8; r++) begin
      best_block[64*r +: 64] = '0;
      for (int a = 0; a < 3; a++) begin
        best_block[64*r +: 64] = best_block[64*r +: 64] | ({64{stage2_a[a]}} & shifted_rows[80*r+8*a +: 64]);
      end
    end
  end

  // Two buffers, each in two gated halves of four rows
  logic [1023:0] copy_rows;

  for (genvar buffer = 0; buffer < 2; buffer++) begin : g_copy
    for (genvar half = 0; half < 2; half++) begin : g_half
      logic         half_clock;
      logic [255:0] half_rows;

      tnr_icg u_icg (
        .clk         (clk),
        .enable      (stage2_go & better & (context_copy == 1'(buffer))),
        .test_enable (scan_en),
        .gclk        (half_clock)
      );

      always_ff @(posedge half_clock) begin
        half_rows <= best_block[256*half +: 256];
      end

      assign copy_rows[512*buffer+256*half +: 256] = half_rows;
    end
  end

  // Read index i is row i/2, columns 4*(i%2) to 4*(i%2)+3. A block that
  // passes through reads zeros, because its buffer may never have been
  // written since the reset and its weight is 0 anyway.
  logic [31:0] read_data;

  always_comb begin
    read_data = '0;
    for (int b = 0; b < 2; b++) begin
      for (int i = 0; i < 16; i++) begin
        read_data = read_data | ({32{(copy_read_buffer == 1'(b)) & (copy_read_index == 4'(i)) & !copy_pass[b]}}
                                 & copy_rows[512*b+32*i +: 32]);
      end
    end
  end

  always_ff @(posedge clk) begin
    copy_read_data <= read_data;
  end

endmodule
