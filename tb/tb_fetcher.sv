// ----------------------------------------------------------------------
// tb_fetcher.sv
// Memory fetcher model: credits and reference beats
// ----------------------------------------------------------------------

`timescale 1ns / 1ps

module tb_fetcher
  import tb_case_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  // Frame sent first after a reset
  input  int           restart_frame,

  // Latency from credit to beat, 0 to 2, or -1 for a random one
  input  int           latency,

  // Pauses that hold credits, past the latency bound unless bounded
  input  logic         pauses,
  input  logic         bounded,

  input  logic         ref_credit,
  output logic         ref_valid,
  output logic [255:0] ref_data,

  output int           frame,
  output int unsigned  outstanding,
  output int unsigned  credits_received,
  output longint       paused_cycles,
  output int unsigned  errors
);

  localparam int CREDITS = 12;

  longint      cycle;
  longint      due_cycles [$];
  longint      credit_cycles [$];
  logic        head_due;
  logic        head_late;
  logic        queue_empty;
  int          latency_now;
  int          index;
  logic        beat_left;
  int          pause_left;
  int          run_left;
  logic        take_now;

  // A credit with latency 0 is answered in its own cycle. A bounded pause
  // lets a beat go only once it is two cycles after its credit.
  assign take_now  = queue_empty && ref_credit && latency_now == 0 && pause_left == 0;
  assign ref_valid = rst_n && beat_left && (pause_left == 0 ? (head_due || take_now) : (bounded && head_late));

  initial begin
    errors        = 0;
    paused_cycles = 0;
  end

  function automatic int draw_latency();
    if (latency >= 0) begin
      return latency;
    end
    return int'($urandom_range(2));
  endfunction

  function automatic logic [255:0] beat_data(input int beat_frame, input int beat_index);
    if (fill_row_inside(beat_frame, beat_index)) begin
      return fill_beat(beat_frame, beat_index);
    end
    return {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
  endfunction

  // ====================================================================
  // Credits and beats
  // ====================================================================

  always @(posedge clk) begin
    if (!rst_n) begin
      cycle            <= 0;
      outstanding      <= 0;
      credits_received <= 0;
      frame       <= restart_frame;
      index       <= 0;
      head_due    <= 1'b0;
      head_late   <= 1'b0;
      queue_empty <= 1'b1;
      latency_now <= draw_latency();
      pause_left  <= 0;
      run_left    <= 200;
      due_cycles.delete();
      credit_cycles.delete();
      if (restart_frame < int'(frame_total)) begin
        beat_left <= 1'b1;
        ref_data  <= beat_data(restart_frame, 0);
      end else begin
        beat_left <= 1'b0;
      end
    end else begin
      automatic int unsigned count = outstanding;

      if (ref_valid) begin
        if (!take_now) begin
          void'(due_cycles.pop_front());
          if ((!pauses || bounded) && cycle - credit_cycles[0] > 2) begin
            $display("BENCH ERROR %0t ns: fetcher model sent a beat %0d cycles after its credit",
                     $realtime, cycle - credit_cycles[0]);
            errors++;
          end
          void'(credit_cycles.pop_front());
        end
        count--;
        if (index + 1 < int'(fill_beats(frame))) begin
          index    <= index + 1;
          ref_data <= beat_data(frame, index + 1);
        end else begin
          frame <= frame + 1;
          index <= 0;
          if (frame + 1 < int'(frame_total)) begin
            ref_data <= beat_data(frame + 1, 0);
          end else begin
            beat_left <= 1'b0;
          end
        end
      end

      if (ref_credit) begin
        count++;
        credits_received <= credits_received + 1;
        if (!(ref_valid && take_now)) begin
          due_cycles.push_back(cycle + longint'(latency_now));
          credit_cycles.push_back(cycle);
        end
      end

      if (count > CREDITS) begin
        $display("BENCH ERROR %0t ns: fetcher holds %0d credits, more than %0d", $realtime, count, CREDITS);
        errors++;
      end

      outstanding <= count;
      cycle       <= cycle + 1;
      latency_now <= draw_latency();
      queue_empty <= due_cycles.size() == 0;
      head_due    <= due_cycles.size() > 0 && due_cycles[0] <= cycle + 1;
      head_late   <= credit_cycles.size() > 0 && credit_cycles[0] + 2 <= cycle + 1;

      if (pause_left > 0 && due_cycles.size() > 0) begin
        paused_cycles <= paused_cycles + 1;
      end

      // Stall of the memory behind the fetcher
      if (pauses) begin
        if (pause_left > 0) begin
          pause_left <= pause_left - 1;
        end else if (run_left > 0) begin
          run_left <= run_left - 1;
        end else begin
          pause_left <= 16 + int'($urandom_range(80));
          run_left   <= 100 + int'($urandom_range(300));
        end
      end
    end
  end

endmodule
