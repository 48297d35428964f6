// ----------------------------------------------------------------------
// tnr_sched.sv
// Frame position, slot schedule and blend sequencer
// ----------------------------------------------------------------------

// Slot cycles are counted from 0. A slot is decided in its cycle -2 and
// slot_go is high in cycle -1, which is the origin cycle of window 0.
module tnr_sched #(
  parameter int NUM_PRED = tnr_pkg::NUM_PRED_DEFAULT
) (
  input  logic                clk,
  input  logic                rst_core_n,

  // Input buffer
  output logic                frame_start_enable,
  input  logic                frame_start_waiting,
  input  logic                side_accept,
  input  logic                side_accept_frame_start,
  input  logic [1:0]          side_accept_buffer,
  input  logic [2:0]          loaded_count,
  input  logic                inbuf_empty,
  input  logic [95:0]         side_words,
  output logic                blend_end,
  output logic [1:0]          blend_buffer,
  output logic [3:0]          blend_index,

  // Active set and status snapshot
  input  logic                set_ready,
  input  logic [6:0]          set_width_dw,
  input  logic [8:0]          set_height_blk,
  output logic                set_request,
  output logic                snap_valid,
  output logic [15:0]         snap_frame_count,
  output logic [31:0]         snap_signature,
  output logic                snap_mismatch,

  // Reference window
  output logic                read_busy_next,
  output logic [1:0]          search_band,
  output logic [8:0]          search_bx,
  output logic                search_any,
  output logic                fill_frame_start,
  output logic                frame_cut,
  input  logic [1:0]          fill_band,
  input  logic [6:0]          fill_cols_done,
  input  logic                fill_in_frame,
  output logic                win_half,

  // Next block for tnr_pred, in slot cycle -2
  output logic                block_load,
  output logic [31:0]         block_side,
  output logic                block_in_frame,
  output logic [8:0]          block_x,
  output logic [8:0]          block_y,

  // Slot
  output logic                slot_go,
  output logic [NUM_PRED-1:0] engine_start,
  output logic [1:0]          slot_buffer,
  output logic                slot_copy,
  output logic                slot_in_frame,
  output logic                slot_first,
  output logic                slot_last,
  output logic [8:0]          slot_x,

  // Vector line reads
  output logic                vector_read_request,
  output logic [8:0]          vector_read_word,
  output logic                vector_read_upper,

  // Decision
  input  logic [1:0]          decided_count,
  input  logic [1:0]          copy_pass,
  input  logic                frame_end,
  input  logic                outside_end,
  input  logic [31:0]         signature,
  output logic                copy_read_buffer,
  output logic [3:0]          copy_read_index,

  // Weight and blend lanes
  output logic                weight_valid,
  output logic [2:0]          weight_row,
  output logic [2:0]          weight_column,
  output logic                weight_pass,
  output logic [5:0]          weight_qp,
  input  logic                blend_valid,
  input  logic [31:0]         blend_pixels,

  // Output FIFO
  input  logic [3:0]          out_free,
  output logic                out_push,
  output logic [127:0]        out_push_data
);

  localparam int LEFT = NUM_PRED - 1;

  // Read cycles of a slot, the left engine's last absolute difference
  // counted from its A-1, and the left loop limit
  localparam int READ_CYCLES   = 3 * NUM_PRED;
  localparam int LEFT_LAST_AD  = 10;
  localparam int LEFT_LOOP_MAX = 8;

  // ----------------------------------------------------------------------
  // Frame size
  // ----------------------------------------------------------------------

  logic [8:0] last_column;
  logic [8:0] last_row;

  assign last_column = {set_width_dw, 2'b00} - 9'd1;
  assign last_row    = set_height_blk - 9'd1;

  // ----------------------------------------------------------------------
  // Block position, assigned in the cycle after the side word is accepted
  // ----------------------------------------------------------------------

  // The acceptance is registered first, so that no port path reaches the
  // position counters and the block table
  logic       accept;
  logic       accept_frame_start;
  logic [1:0] accept_buffer;

  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      accept <= 1'b0;
    end else begin
      accept <= side_accept;
    end
  end

  always_ff @(posedge clk) begin
    accept_frame_start <= side_accept_frame_start;
    accept_buffer      <= side_accept_buffer;
  end

  logic       frame_active;
  logic [8:0] next_x;
  logic [8:0] next_y;
  logic [1:0] frame_band;

  logic       accept_in_frame;
  logic       accept_first;
  logic       accept_last;
  logic [8:0] accept_x;
  logic [8:0] accept_y;
  logic [6:0] accept_need;
  logic [6:0] window_columns;

  always_comb begin
    if (accept_frame_start) begin
      accept_in_frame = 1'b1;
      accept_first    = 1'b1;
      accept_x        = 9'd0;
      accept_y        = 9'd0;
    end else begin
      accept_in_frame = frame_active;
      accept_first    = 1'b0;
      accept_x        = next_x;
      accept_y        = next_y;
    end
  end

  assign accept_last = accept_in_frame & (accept_x == last_column) & (accept_y == last_row);

  // Double-word columns up to min(W-1, 8*bx+72) must be complete
  assign window_columns = 7'((accept_x + 9'd9) >> 2) + 7'd1;
  assign accept_need    = (window_columns > set_width_dw) ? set_width_dw : window_columns;

  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      frame_active <= 1'b0;
      next_x       <= '0;
      next_y       <= '0;
    end else if (accept & accept_in_frame) begin
      frame_active <= !accept_last;
      if (accept_x == last_column) begin
        next_x <= 9'd0;
        next_y <= accept_y + 9'd1;
      end else begin
        next_x <= accept_x + 9'd1;
        next_y <= accept_y;
      end
    end
  end

  // Block table, one entry per input buffer
  logic       table_in_frame [3];
  logic       table_first    [3];
  logic       table_last     [3];
  logic [8:0] table_x        [3];
  logic [8:0] table_y        [3];
  logic [1:0] table_band     [3];
  logic [6:0] table_need     [3];

  always_ff @(posedge clk) begin
    if (accept) begin
      table_in_frame[accept_buffer] <= accept_in_frame;
      table_first[accept_buffer]    <= accept_first;
      table_last[accept_buffer]     <= accept_last;
      table_x[accept_buffer]        <= accept_x;
      table_y[accept_buffer]        <= accept_y;
      table_band[accept_buffer]     <= frame_band + accept_y[1:0];
      table_need[accept_buffer]     <= accept_need;
    end
  end

  // ----------------------------------------------------------------------
  // Frame boundary
  // ----------------------------------------------------------------------

  typedef enum logic [2:0] {
    BOUNDARY_IDLE,
    BOUNDARY_DRAIN,
    BOUNDARY_PUBLISH,
    BOUNDARY_SET,
    BOUNDARY_OPEN
  } boundary_t;

  boundary_t   boundary;
  logic        mismatch;
  logic        drained;
  logic        publish_cut;
  logic [8:0]  snapshot_age;
  logic [15:0] frame_count;

  assign set_request        = (boundary == BOUNDARY_SET);
  assign frame_start_enable = (boundary == BOUNDARY_OPEN);
  assign publish_cut        = (boundary == BOUNDARY_PUBLISH) & snapshot_age[8];

  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      boundary         <= BOUNDARY_IDLE;
      frame_cut        <= 1'b0;
      fill_frame_start <= 1'b0;
      frame_band       <= '0;
    end else begin
      frame_cut        <= 1'b0;
      fill_frame_start <= 1'b0;

      case (boundary)
        BOUNDARY_IDLE: begin
          if (frame_start_waiting) begin
            boundary <= BOUNDARY_DRAIN;
          end
        end

        // A frame-start flag before the count has ended cuts the frame
        BOUNDARY_DRAIN: begin
          if (drained & frame_active) begin
            frame_cut <= 1'b1;
            boundary  <= BOUNDARY_PUBLISH;
          end else if (drained) begin
            boundary <= BOUNDARY_SET;
          end
        end

        BOUNDARY_PUBLISH: begin
          if (publish_cut) begin
            boundary <= BOUNDARY_SET;
          end
        end

        BOUNDARY_SET: begin
          if (set_ready) begin
            fill_frame_start <= 1'b1;
            frame_band       <= search_any ? search_band + 2'd1 : 2'd0;
            boundary         <= BOUNDARY_OPEN;
          end
        end

        BOUNDARY_OPEN: begin
          if (side_accept & side_accept_frame_start) begin
            boundary <= BOUNDARY_IDLE;
          end
        end

        default: begin
          boundary <= BOUNDARY_IDLE;
        end
      endcase
    end
  end

  // A block outside a frame is reported with the next snapshot in block
  // order, so it is counted when it is decided. A cut is reported with its
  // own snapshot and does not set the bit here.
  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      mismatch <= 1'b0;
    end else if (outside_end) begin
      mismatch <= 1'b1;
    end else if (frame_end | publish_cut) begin
      mismatch <= 1'b0;
    end
  end

  // ----------------------------------------------------------------------
  // Status snapshot
  // ----------------------------------------------------------------------

  // The fabric copy needs 256 cycles between snapshots. A frame that ends
  // normally is at least 16 blocks long, and only a cut may have to wait.
  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      snap_valid   <= 1'b0;
      frame_count  <= '0;
      snapshot_age <= 9'd256;
    end else begin
      snap_valid <= frame_end | publish_cut;

      if (frame_end | publish_cut) begin
        frame_count  <= frame_count + 16'd1;
        snapshot_age <= 9'd0;
      end else if (!snapshot_age[8]) begin
        snapshot_age <= snapshot_age + 9'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (frame_end | publish_cut) begin
      snap_frame_count <= frame_count + 16'd1;
      snap_signature   <= signature;
      snap_mismatch    <= mismatch | publish_cut;
    end
  end

  // ----------------------------------------------------------------------
  // Slot start
  // ----------------------------------------------------------------------

  logic [2:0] slot_count;
  logic [1:0] slot_pointer;
  logic       copy_pointer;
  logic [2:0] blend_count;
  logic [3:0] age;
  logic [3:0] age_next;
  logic [3:0] age_after;

  logic head_loaded;
  logic blend_clear;
  logic interlock;
  logic slot_due;
  logic slot_decide;

  logic       head_in_frame;
  logic [1:0] head_band;
  logic [6:0] head_need;

  assign head_in_frame = table_in_frame[slot_pointer];
  assign head_band     = table_band[slot_pointer];
  assign head_need     = table_need[slot_pointer];

  assign head_loaded = (loaded_count != slot_count);
  assign blend_clear = (3'(slot_count - blend_count) <= 3'd1);
  assign slot_due    = (age >= 4'd14) & !slot_go;

  // Read interlock: the block's band is complete, or its leading columns
  logic [1:0] fill_ahead;

  assign fill_ahead = fill_band - head_band;

  always_comb begin
    if (!head_in_frame) begin
      interlock = 1'b1;
    end else if (fill_ahead == 2'd0) begin
      interlock = fill_in_frame & (fill_cols_done >= head_need);
    end else begin
      interlock = fill_in_frame & (fill_ahead != 2'd3);
    end
  end

  assign slot_decide = slot_due & head_loaded & blend_clear & interlock;

  // tnr_pred takes the next block at the same edge
  assign block_load     = slot_decide;
  assign block_side     = side_words[32*slot_pointer +: 32];
  assign block_in_frame = head_in_frame;
  assign block_x        = table_x[slot_pointer];
  assign block_y        = table_y[slot_pointer];

  assign age_next  = slot_go ? 4'd0 : ((age == 4'd15) ? 4'd15 : age + 4'd1);
  assign age_after = (age_next == 4'd15) ? 4'd15 : age_next + 4'd1;

  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      slot_go        <= 1'b0;
      slot_count     <= '0;
      slot_pointer   <= '0;
      copy_pointer   <= 1'b0;
      age            <= 4'd15;
      read_busy_next <= 1'b0;
    end else begin
      slot_go        <= slot_decide;
      age            <= age_next;
      read_busy_next <= slot_decide | (age_after < 4'(READ_CYCLES));

      if (slot_decide) begin
        slot_count   <= slot_count + 3'd1;
        slot_pointer <= (slot_pointer == 2'd2) ? 2'd0 : slot_pointer + 2'd1;
        copy_pointer <= !copy_pointer;
      end
    end
  end

  // Slot context, valid from cycle -1 to cycle 14
  logic [1:0] slot_band;
  logic [8:0] slot_y;

  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      slot_in_frame <= 1'b0;
      slot_first    <= 1'b0;
      slot_last     <= 1'b0;
    end else if (slot_decide) begin
      slot_in_frame <= head_in_frame;
      slot_first    <= table_first[slot_pointer];
      slot_last     <= table_last[slot_pointer];
    end
  end

  always_ff @(posedge clk) begin
    if (slot_decide) begin
      slot_buffer <= slot_pointer;
      slot_copy   <= copy_pointer;
      slot_x      <= table_x[slot_pointer];
      slot_y      <= table_y[slot_pointer];
      slot_band   <= head_band;
    end
  end

  assign win_half = slot_band[0];

  // Engine k starts in slot cycle 3k-1
  logic [NUM_PRED-1:1] later_start;

  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      later_start <= '0;
    end else begin
      for (int k = 1; k < NUM_PRED; k++) begin
        later_start[k] <= (age_next == 4'(3*k-1));
      end
    end
  end

  assign engine_start = {later_start, slot_go};

  // Latest block that started a slot inside a frame
  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      search_any  <= 1'b0;
      search_band <= '0;
      search_bx   <= '0;
    end else if (slot_go & slot_in_frame) begin
      search_any  <= 1'b1;
      search_band <= slot_band;
      search_bx   <= slot_x;
    end
  end

  // ----------------------------------------------------------------------
  // Vector line reads: word 0 in cycle 0 at a row start, word bx+1 in cycle 1
  // ----------------------------------------------------------------------

  logic slot_cycle0;

  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      slot_cycle0 <= 1'b0;
    end else begin
      slot_cycle0 <= slot_go;
    end
  end

  always_comb begin
    vector_read_request = 1'b0;
    vector_read_word    = slot_x + 9'd1;
    vector_read_upper   = 1'b0;
    if (slot_go & slot_in_frame & (slot_y != 9'd0) & (slot_x == 9'd0)) begin
      vector_read_request = 1'b1;
      vector_read_word    = 9'd0;
      vector_read_upper   = 1'b1;
    end else if (slot_cycle0 & slot_in_frame & (slot_y != 9'd0) & (slot_x != last_column)) begin
      vector_read_request = 1'b1;
    end
  end

  // ----------------------------------------------------------------------
  // Blend sequencer
  // ----------------------------------------------------------------------

  logic        sequence_busy;
  logic        blend_start;
  logic [3:0]  sequence_index;
  logic [1:0]  sequence_buffer;
  logic        sequence_copy;
  logic [1:0]  blend_pointer;
  logic        blend_copy;
  logic [3:0]  in_flight;
  logic        room;
  logic        read_enable;
  logic [1:0]  push_group;
  logic [95:0] push_rows;

  // A blend starts only when the FIFO can take all four of its beats
  assign room        = ({1'b0, out_free} >= {1'b0, in_flight} + 5'd4);
  assign blend_start = !sequence_busy & (decided_count != blend_count[1:0]) & room;
  assign blend_end   = sequence_busy & (sequence_index == 4'd15);
  assign read_enable = blend_start | sequence_busy;

  assign blend_buffer     = sequence_busy ? sequence_buffer : blend_pointer;
  assign blend_index      = sequence_busy ? sequence_index : 4'd0;
  assign copy_read_buffer = sequence_busy ? sequence_copy : blend_copy;
  assign copy_read_index  = blend_index;

  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      sequence_busy  <= 1'b0;
      sequence_index <= '0;
      blend_pointer  <= '0;
      blend_copy     <= 1'b0;
      blend_count    <= '0;
      in_flight      <= '0;
      weight_valid   <= 1'b0;
    end else begin
      weight_valid <= read_enable;
      in_flight    <= in_flight + (blend_start ? 4'd4 : 4'd0) - {3'd0, out_push};

      if (blend_start) begin
        sequence_busy  <= 1'b1;
        sequence_index <= 4'd1;
        blend_pointer  <= (blend_pointer == 2'd2) ? 2'd0 : blend_pointer + 2'd1;
        blend_copy     <= !blend_copy;
        blend_count    <= blend_count + 3'd1;
      end else if (sequence_busy) begin
        sequence_index <= sequence_index + 4'd1;
        if (sequence_index == 4'd15) begin
          sequence_busy <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (blend_start) begin
      sequence_buffer <= blend_pointer;
      sequence_copy   <= blend_copy;
      weight_pass     <= copy_pass[blend_copy];
      weight_qp       <= side_words[32*blend_pointer+tnr_pkg::SIDE_QP_LSB +: 6];
    end
  end

  always_ff @(posedge clk) begin
    weight_row    <= blend_index[3:1];
    weight_column <= {blend_index[0], 2'b00};
  end

  // Four pixel groups make a beat
  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      push_group <= '0;
    end else if (blend_valid) begin
      push_group <= push_group + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (blend_valid & (push_group != 2'd3)) begin
      push_rows <= {blend_pixels, push_rows[95:32]};
    end
  end

  assign out_push      = blend_valid & (push_group == 2'd3);
  assign out_push_data = {blend_pixels, push_rows};

  assign drained = inbuf_empty & !sequence_busy & (in_flight == 4'd0);

  // ----------------------------------------------------------------------
  // Schedule checks
  // ----------------------------------------------------------------------

  // Slots start exactly 16 cycles apart unless a start condition held one
  // back. The left loop then closes in time: the successor's first left
  // row leaves the bank at most 8 cycles after the last absolute difference
  // of its predecessor's left engine.
  logic [5:0] slot_interval;
  logic       slot_waited;
  logic       back_to_back;
  logic [4:0] left_phase;
  logic [4:0] left_since_last;

  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      slot_interval   <= 6'd63;
      slot_waited     <= 1'b0;
      back_to_back    <= 1'b0;
      left_phase      <= 5'd31;
      left_since_last <= 5'd31;
    end else begin
      if (slot_go) begin
        slot_interval <= '0;
      end else if (slot_interval != 6'd63) begin
        slot_interval <= slot_interval + 6'd1;
      end

      if (slot_go) begin
        slot_waited <= 1'b0;
      end else if (slot_due & !slot_decide) begin
        slot_waited <= 1'b1;
      end

      if (slot_go) begin
        back_to_back <= (slot_interval == 6'd15);
      end

      if (engine_start[LEFT]) begin
        left_phase <= 5'd1;
      end else if (left_phase != 5'd31) begin
        left_phase <= left_phase + 5'd1;
      end

      if (left_phase == 5'(LEFT_LAST_AD)) begin
        left_since_last <= 5'd1;
      end else if (left_since_last != 5'd31) begin
        left_since_last <= left_since_last + 5'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst_core_n) begin
      slot_spacing : assert (!slot_go | (slot_interval >= 6'd15));
      slot_no_wait : assert (!slot_go | (slot_interval == 6'd15) | (slot_interval == 6'd63) | slot_waited);
      left_loop_gap : assert (!(engine_start[LEFT] & back_to_back) | (left_since_last + 5'd2 <= 5'(LEFT_LOOP_MAX)));
    end
  end

endmodule
