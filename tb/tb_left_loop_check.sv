// ----------------------------------------------------------------------
// tb_left_loop_check.sv
// Left-loop gap check bound into the scheduler
// ----------------------------------------------------------------------

`timescale 1ns / 1ps

// The left engine of a slot starts in its origin cycle, and its first row
// leaves the bank two cycles later. The predecessor's last absolute
// difference lies ten cycles after the predecessor's left start. A slot
// that starts late stretches the gap by exactly its wait, so the gap less
// that wait must stay within eight cycles for every slot, back to back or
// not.
module tb_left_loop_check #(
  parameter int NUM_PRED = 3
) (
  input  logic                clk,
  input  logic                rst_core_n,
  input  logic                slot_go,
  input  logic [NUM_PRED-1:0] engine_start
);

  localparam int LEFT          = NUM_PRED - 1;
  localparam int SLOT_CYCLES   = 16;
  localparam int LEFT_LAST_AD  = 10;
  localparam int FIRST_ROW     = 2;
  localparam int LEFT_LOOP_MAX = 8;

  longint cycle;
  longint slot_start;
  longint previous_slot_start;
  longint left_start;
  logic   slot_seen;
  logic   previous_slot_seen;
  logic   left_seen;

  longint gap;
  longint wait_cycles;

  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      cycle              <= 0;
      slot_seen          <= 1'b0;
      previous_slot_seen <= 1'b0;
      left_seen          <= 1'b0;
    end else begin
      cycle <= cycle + 1;

      if (slot_go) begin
        previous_slot_start <= slot_start;
        previous_slot_seen  <= slot_seen;
        slot_start          <= cycle;
        slot_seen           <= 1'b1;
      end

      // The predecessor's left engine and both slot starts must lie after
      // the reset
      if (engine_start[LEFT]) begin
        if (left_seen && previous_slot_seen) begin
          gap         = cycle + FIRST_ROW - (left_start + LEFT_LAST_AD);
          wait_cycles = slot_start - previous_slot_start - SLOT_CYCLES;
          left_loop_gap : assert (gap - (wait_cycles > 0 ? wait_cycles : 0) <= LEFT_LOOP_MAX)
            else $error("left row %0d cycles after the last absolute difference, slot %0d cycles late",
                        gap, wait_cycles);
        end
        left_start <= cycle;
        left_seen  <= 1'b1;
      end
    end
  end

endmodule

bind tnr_sched tb_left_loop_check #(
  .NUM_PRED (NUM_PRED)
) u_left_loop_check (
  .clk          (clk),
  .rst_core_n   (rst_core_n),
  .slot_go      (slot_go),
  .engine_start (engine_start)
);
