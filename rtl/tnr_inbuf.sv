// ----------------------------------------------------------------------
// tnr_inbuf.sv
// Input block buffers and side-info words
// ----------------------------------------------------------------------

// Block n uses buffer n mod 3 once the blend of block n-3 has ended. The
// ready outputs are registers, and a side word is accepted only after it
// has been seen for one cycle, because a frame-start word must wait for the
// frame boundary while the ready is already decided.
module tnr_inbuf (
  input  logic                   clk,
  input  logic                   rst_core_n,
  input  logic                   scan_en,

  // Block and side-info ports
  input  logic                   blk_valid,
  output logic                   blk_ready,
  input  logic [127:0]           blk_data,
  input  logic                   side_valid,
  output logic                   side_ready,
  input  logic [31:0]            side_data,

  // Acceptance
  input  logic                   frame_start_enable,
  output logic                   frame_start_waiting,
  output logic                   side_accept,
  output logic                   side_accept_frame_start,
  output logic [1:0]             side_accept_buffer,
  output logic [2:0]             loaded_count,
  output logic                   empty,
  output logic [95:0]            side_words,

  // Release by the blend
  input  logic                   blend_end,

  // Current rows of the first engine, registered
  input  logic [1:0]             engine_buffer,
  input  logic [2:0]             engine_row,
  output logic [63:0]            engine_cur,

  // Blend pixels, registered: row index/2, columns 4*(index%2) to +3
  input  logic [1:0]             blend_buffer,
  input  logic [3:0]             blend_index,
  output logic [31:0]            blend_cur
);

  // ----------------------------------------------------------------------
  // Block counts
  // ----------------------------------------------------------------------

  logic [2:0] side_count;
  logic [2:0] ended_count;
  logic [1:0] side_pointer;
  logic [1:0] load_pointer;
  logic [1:0] beat;

  logic       side_fire;
  logic       blk_fire;
  logic       block_loaded;
  logic       side_allowed;

  assign side_fire    = side_valid & side_ready;
  assign blk_fire     = blk_valid & blk_ready;
  assign block_loaded = blk_fire & (beat == 2'd3);
  assign side_allowed = !side_data[tnr_pkg::SIDE_FRAME] | frame_start_enable;

  // The port inputs arrive late, so each case of this cycle's transfers is
  // decided from registers first and the transfers only select the result
  logic [2:0] ended_count_next;
  logic [2:0] loaded_count_beat;
  logic [3:0] blk_ready_case;
  logic       side_room;

  assign ended_count_next  = ended_count + {2'd0, blend_end};
  assign loaded_count_beat = loaded_count + {2'd0, beat == 2'd3};

  always_comb begin
    for (int transfers = 0; transfers < 4; transfers++) begin
      logic [2:0] loaded;
      logic [2:0] sides;

      loaded = transfers[0] ? loaded_count_beat : loaded_count;
      sides  = side_count + 3'(transfers[1]);

      blk_ready_case[transfers] = (loaded != sides) & (3'(loaded - ended_count_next) < 3'd3);
    end
  end

  // A side word is taken only in the cycle after it was first seen
  assign side_room = (3'(side_count - ended_count_next) < 3'd3);

  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      side_count          <= '0;
      ended_count         <= '0;
      loaded_count        <= '0;
      side_pointer        <= '0;
      load_pointer        <= '0;
      beat                <= '0;
      side_ready          <= 1'b0;
      blk_ready           <= 1'b0;
      frame_start_waiting <= 1'b0;
    end else begin
      side_count    <= side_count + {2'd0, side_fire};
      ended_count   <= ended_count_next;
      loaded_count  <= loaded_count + {2'd0, block_loaded};

      if (side_fire) begin
        side_pointer <= (side_pointer == 2'd2) ? 2'd0 : side_pointer + 2'd1;
      end

      if (block_loaded) begin
        load_pointer <= (load_pointer == 2'd2) ? 2'd0 : load_pointer + 2'd1;
      end

      if (blk_fire) begin
        beat <= beat + 2'd1;
      end

      side_ready          <= side_valid & !side_ready & side_room & side_allowed;
      blk_ready           <= blk_ready_case[{side_fire, blk_fire}];
      frame_start_waiting <= side_valid & !side_ready & side_data[tnr_pkg::SIDE_FRAME];
    end
  end

  assign side_accept             = side_fire;
  assign side_accept_frame_start = side_data[tnr_pkg::SIDE_FRAME];
  assign side_accept_buffer      = side_pointer;
  assign empty                   = (ended_count == side_count);

  // ----------------------------------------------------------------------
  // Storage, one clock gate per beat
  // ----------------------------------------------------------------------

  logic [1535:0] beat_data;

  for (genvar buffer = 0; buffer < 3; buffer++) begin : g_buffer
    for (genvar index = 0; index < 4; index++) begin : g_beat
      logic         beat_clock;
      logic [127:0] stored;

      tnr_icg u_icg (
        .clk         (clk),
        .enable      (blk_fire & (load_pointer == 2'(buffer)) & (beat == 2'(index))),
        .test_enable (scan_en),
        .gclk        (beat_clock)
      );

      always_ff @(posedge beat_clock) begin
        stored <= blk_data;
      end

      assign beat_data[512*buffer+128*index +: 128] = stored;
    end

    logic [31:0] stored_side;

    always_ff @(posedge clk) begin
      if (side_fire & (side_pointer == 2'(buffer))) begin
        stored_side <= side_data;
      end
    end

    assign side_words[32*buffer +: 32] = stored_side;
  end

  // ----------------------------------------------------------------------
  // Read ports
  // ----------------------------------------------------------------------

  // Row r of buffer b lies at 512*b + 64*r
  logic [63:0] engine_data;

  always_comb begin
    engine_data = '0;
    for (int b = 0; b < 3; b++) begin
      for (int r = 0; r < 8; r++) begin
        engine_data = engine_data | ({64{(engine_buffer == 2'(b)) & (engine_row == 3'(r))}} & beat_data[512*b+64*r +: 64]);
      end
    end
  end

  always_ff @(posedge clk) begin
    engine_cur <= engine_data;
  end

  logic [31:0] blend_data;

  always_comb begin
    blend_data = '0;
    for (int b = 0; b < 3; b++) begin
      for (int i = 0; i < 16; i++) begin
        blend_data = blend_data | ({32{(blend_buffer == 2'(b)) & (blend_index == 4'(i))}} & beat_data[512*b+32*i +: 32]);
      end
    end
  end

  always_ff @(posedge clk) begin
    blend_cur <= blend_data;
  end

endmodule
