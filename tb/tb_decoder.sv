// ----------------------------------------------------------------------
// tb_decoder.sv
// Decoder model: side-info words and block beats
// ----------------------------------------------------------------------

`timescale 1ns / 1ps

module tb_decoder
  import tb_case_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  // Stream position after a reset
  input  int           restart_frame,
  input  int           restart_item,
  input  int           gap_percent,

  output logic         side_valid,
  input  logic         side_ready,
  output logic [31:0]  side_data,

  output logic         blk_valid,
  input  logic         blk_ready,
  output logic [127:0] blk_data,

  // Position of the word and beat on offer
  output int           side_frame,
  output int           side_item,
  output int           blk_frame,
  output int           blk_item,
  output int           blk_beat
);

  logic side_offered;
  logic blk_offered;

  // Valid falls with the reset at once and rises with its release, so
  // the first cycle after a reset already offers a word and a beat.
  assign side_valid = side_offered && rst_n && side_frame < int'(frame_total);
  assign blk_valid  = blk_offered && rst_n && blk_frame < int'(frame_total);

  // Far-left hold: the side word of a block whose vector points 56 or more
  // pixels left waits hold_far cycles, so that the fill runs as far ahead
  // as the column release lets it before that block's window is read
  int hold_far = 0;
  int hold_left = 0;
  initial void'($value$plusargs("hold_far=%d", hold_far));

  function automatic logic far_left(logic [31:0] word);
    logic signed [12:0] quarter;
    quarter = $signed({word[11], word[11:0]}) + 13'sd2;
    return !word[28] && ((quarter >>> 2) <= -13'sd56);
  endfunction

  function automatic logic offer_now();
    return gap_percent == 0 || int'($urandom_range(99)) >= gap_percent;
  endfunction

  // ====================================================================
  // Side-info words
  // ====================================================================

  always @(posedge clk) begin
    if (!rst_n) begin
      side_frame   <= restart_frame;
      side_item    <= restart_item;
      side_offered <= 1'b1;
      if (restart_frame < int'(frame_total)) begin
        side_data <= side_word(restart_frame, restart_item);
      end
    end else if (side_valid && side_ready) begin
      side_offered <= offer_now();
      if (side_item + 1 < int'(items(side_frame))) begin
        side_item <= side_item + 1;
        side_data <= side_word(side_frame, side_item + 1);
        if (hold_far > 0 && far_left(side_word(side_frame, side_item + 1))) begin
          side_offered <= 1'b0;
          hold_left <= hold_far;
        end
      end else begin
        side_frame <= side_frame + 1;
        side_item  <= 0;
        if (side_frame + 1 < int'(frame_total)) begin
          side_data <= side_word(side_frame + 1, 0);
        end
      end
    end else if (!side_offered) begin
      if (hold_left > 0) begin
        hold_left <= hold_left - 1;
      end else begin
        side_offered <= offer_now();
      end
    end
  end

  // ====================================================================
  // Block beats
  // ====================================================================

  always @(posedge clk) begin
    if (!rst_n) begin
      blk_frame   <= restart_frame;
      blk_item    <= restart_item;
      blk_beat    <= 0;
      blk_offered <= 1'b1;
      if (restart_frame < int'(frame_total)) begin
        blk_data <= block_beat(restart_frame, restart_item, 0);
      end
    end else if (blk_valid && blk_ready) begin
      blk_offered <= offer_now();
      if (blk_beat < 3) begin
        blk_beat <= blk_beat + 1;
        blk_data <= block_beat(blk_frame, blk_item, blk_beat + 1);
      end else if (blk_item + 1 < int'(items(blk_frame))) begin
        blk_beat <= 0;
        blk_item <= blk_item + 1;
        blk_data <= block_beat(blk_frame, blk_item + 1, 0);
      end else begin
        blk_beat  <= 0;
        blk_item  <= 0;
        blk_frame <= blk_frame + 1;
        if (blk_frame + 1 < int'(frame_total)) begin
          blk_data <= block_beat(blk_frame + 1, 0, 0);
        end
      end
    end else if (!blk_offered) begin
      blk_offered <= offer_now();
    end
  end

endmodule
