// ----------------------------------------------------------------------
// tb_sink.sv
// Output sink model and pixel checker
// ----------------------------------------------------------------------

`timescale 1ns / 1ps

module tb_sink
  import tb_case_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  // Stream position after a reset
  input  int           restart_frame,
  input  int           restart_item,
  input  int           ready_percent,
  input  longint       cycle,

  input  logic         out_valid,
  output logic         out_ready,
  input  logic [127:0] out_data,

  // Position of the next expected beat
  output int           frame,
  output int           item,
  output int           beat,
  output int unsigned  errors,
  output int unsigned  beats_received
);

  localparam int REPORT_LIMIT = 40;

  // First output beat of every block, in clk cycles
  longint first_beat_cycle [MAX_FRAMES * MAX_ITEMS];

  int unsigned reported;

  initial begin
    errors         = 0;
    reported       = 0;
    beats_received = 0;
    out_ready      = 1'b0;
  end

  // ====================================================================
  // Backpressure
  // ====================================================================

  always @(posedge clk) begin
    if (ready_percent >= 100) begin
      out_ready <= 1'b1;
    end else begin
      out_ready <= int'($urandom_range(99)) < ready_percent;
    end
  end

  // ====================================================================
  // Pixel comparison
  // ====================================================================

  task automatic report_beat(input logic [127:0] expected, input logic [127:0] got);
    int          bx;
    int          by;
    int          shown;
    logic [31:0] vector;

    errors++;
    if (reported >= REPORT_LIMIT) begin
      return;
    end
    reported++;

    if (item < int'(completed(frame))) begin
      bx     = item % int'(blocks_wide(frame));
      by     = item / int'(blocks_wide(frame));
      vector = vector_word(frame, item);
      $display("BENCH ERROR %0t ns: output of frame %0d block %0d (bx %0d, by %0d) beat %0d: expected %032h got %032h",
               $realtime, frame, item, bx, by, beat, expected, got);
      if (vector[14]) begin
        $display("BENCH ERROR     the model validated vector (%0d, %0d) for this block",
                 $signed(vector[7:0]), $signed(vector[13:8]));
      end else begin
        $display("BENCH ERROR     the model passes this block through unfiltered");
      end
    end else begin
      $display("BENCH ERROR %0t ns: output of frame %0d extra block %0d beat %0d: expected %032h got %032h",
               $realtime, frame, item - int'(completed(frame)), beat, expected, got);
    end

    shown = 0;
    for (int pixel = 0; pixel < 16 && shown < 4; pixel++) begin
      if (expected[8*pixel +: 8] != got[8*pixel +: 8]) begin
        $display("BENCH ERROR     pixel (%0d, %0d): expected %0d got %0d",
                 2 * beat + pixel / 8, pixel % 8, expected[8*pixel +: 8], got[8*pixel +: 8]);
        shown++;
      end
    end
  endtask

  always @(posedge clk) begin
    if (!rst_n) begin
      frame <= restart_frame;
      item  <= restart_item;
      beat  <= 0;
    end else if (out_valid && out_ready) begin
      beats_received <= beats_received + 1;

      if (frame >= int'(frame_total)) begin
        errors++;
        $display("BENCH ERROR %0t ns: output beat %032h after the last expected beat", $realtime, out_data);
      end else begin
        if (out_data !== expected_beat(frame, item, beat)) begin
          report_beat(expected_beat(frame, item, beat), out_data);
        end
        // Block times are kept for the frames of the case, not of later laps
        if (beat == 0 && frame < MAX_FRAMES) begin
          first_beat_cycle[frame * MAX_ITEMS + item] <= cycle;
        end

        if (beat < 3) begin
          beat <= beat + 1;
        end else if (item + 1 < int'(output_items(frame))) begin
          beat <= 0;
          item <= item + 1;
        end else begin
          beat  <= 0;
          item  <= 0;
          frame <= frame + 1;
        end
      end
    end
  end

  function automatic longint first_beat(input int beat_frame, input int beat_item);
    return first_beat_cycle[beat_frame * MAX_ITEMS + beat_item];
  endfunction

endmodule
