// ----------------------------------------------------------------------
// tnr_cfgsync.sv
// Commit handshake, active set and status snapshot
// ----------------------------------------------------------------------

// Active set protocol with tnr_sched. At a frame boundary, after the drain,
// set_request is held high until set_ready is seen with it. A waiting commit
// is taken in a cycle of set_request (set_taken follows), and set_ready is
// set_valid without a waiting commit, so a waiting commit always goes first.
// The cycle in which set_request and set_ready are both high starts the frame
// with the active set, which then stays valid only if its repeat bit is set.
//
// Snapshot: snap_valid is a pulse at least 256 cycles after the previous one.
// The values are captured here at that pulse.
module tnr_cfgsync (
  // Core domain
  input  logic         clk,
  input  logic         rst_core_n,
  input  logic         core_rst_n_raw,
  input  logic         scan_en,

  input  logic         set_request,
  output logic         set_ready,
  output logic         set_valid,
  output logic         set_taken,
  output logic         commit_waiting,
  output logic         set_repeat,
  output logic [6:0]   set_width_dw,
  output logic [8:0]   set_height_blk,
  output logic [23:0]  set_thresholds,
  output logic [79:0]  set_gain,
  output logic [319:0] set_strength,

  input  logic         snap_valid,
  input  logic [15:0]  snap_frame_count,
  input  logic [31:0]  snap_signature,
  input  logic         snap_mismatch,

  // Fabric domain
  input  logic         hclk,
  input  logic         hresetn,

  input  logic         commit_accept,
  output logic         commit_pending,
  output logic         commit_busy,
  output logic         core_reset_seen,

  output logic         status_load,
  output logic [15:0]  status_frame_count,
  output logic [31:0]  status_signature,
  output logic         status_mismatch,

  input  logic         committed_repeat,
  input  logic [6:0]   committed_width_dw,
  input  logic [8:0]   committed_height_blk,
  input  logic [23:0]  committed_thresholds,
  input  logic [79:0]  committed_gain,
  input  logic [319:0] committed_strength
);

  // Fabric cycles for which a request dropped by a fabric reset keeps the
  // handshake busy. They cover the core's last possible copy of it and the
  // return of the resulting acknowledge, for a clk period up to hclk's.
  localparam int WITHDRAW_CYCLES = 8;

  logic request;
  logic acknowledge;
  logic snap_request;
  logic snap_acknowledge;

  // ----------------------------------------------------------------------
  // Crossings
  // ----------------------------------------------------------------------

  // None of these synchronizers is reset, so each side always sees the
  // other's true state, also just after its own reset
  logic request_seen;
  logic acknowledge_seen;
  logic core_running;
  logic snap_request_seen;
  logic snap_acknowledge_seen;

  tnr_sync u_request_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (request),
    .q     (request_seen)
  );

  tnr_sync u_acknowledge_sync (
    .clk   (hclk),
    .rst_n (1'b1),
    .d     (acknowledge),
    .q     (acknowledge_seen)
  );

  tnr_sync u_core_reset_sync (
    .clk   (hclk),
    .rst_n (1'b1),
    .d     (core_rst_n_raw),
    .q     (core_running)
  );

  tnr_sync u_snap_request_sync (
    .clk   (hclk),
    .rst_n (1'b1),
    .d     (snap_request),
    .q     (snap_request_seen)
  );

  tnr_sync u_snap_acknowledge_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (snap_acknowledge),
    .q     (snap_acknowledge_seen)
  );

  // ----------------------------------------------------------------------
  // Commit, fabric side
  // ----------------------------------------------------------------------

  assign core_reset_seen = !core_running;

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      request <= 1'b0;
    end else if (acknowledge_seen | core_reset_seen) begin
      request <= 1'b0;
    end else if (commit_accept) begin
      request <= 1'b1;
    end
  end

  // The core may still copy a request that a fabric reset has dropped, and
  // its late acknowledge must not meet a new request
  logic [WITHDRAW_CYCLES-1:0] withdraw;

  always_ff @(posedge hclk) begin
    withdraw <= {withdraw[WITHDRAW_CYCLES-2:0], !hresetn & request};
  end

  assign commit_pending = request;
  assign commit_busy    = request | acknowledge_seen | core_reset_seen | (|withdraw);

  // ----------------------------------------------------------------------
  // Commit, core side
  // ----------------------------------------------------------------------

  // After a core reset a request counts only once it has been seen low, so
  // a set taken before the reset is never taken again
  logic armed;
  logic take;
  logic start;

  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      armed <= 1'b0;
    end else if (!request_seen) begin
      armed <= 1'b1;
    end
  end

  assign commit_waiting = armed & request_seen & !acknowledge;
  assign take           = set_request & commit_waiting;
  assign set_ready      = set_valid & !commit_waiting;
  assign start          = set_request & set_ready;

  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      acknowledge <= 1'b0;
      set_valid   <= 1'b0;
      set_taken   <= 1'b0;
    end else begin
      if (take) begin
        acknowledge <= 1'b1;
      end else if (!request_seen) begin
        acknowledge <= 1'b0;
      end

      if (take) begin
        set_valid <= 1'b1;
      end else if (start & !set_repeat) begin
        set_valid <= 1'b0;
      end

      set_taken <= take;
    end
  end

  // Active set, no reset: set_valid says whether it applies
  logic active_setup_clock;
  logic active_low_clock;
  logic active_high_clock;

  tnr_icg u_active_setup_icg (
    .clk         (clk),
    .enable      (take),
    .test_enable (scan_en),
    .gclk        (active_setup_clock)
  );

  tnr_icg u_active_low_icg (
    .clk         (clk),
    .enable      (take),
    .test_enable (scan_en),
    .gclk        (active_low_clock)
  );

  tnr_icg u_active_high_icg (
    .clk         (clk),
    .enable      (take),
    .test_enable (scan_en),
    .gclk        (active_high_clock)
  );

  // The committed set is stable while a request is seen, because the
  // fabric changes it only when the handshake is idle
  always_ff @(posedge active_setup_clock) begin
    set_repeat     <= committed_repeat;
    set_width_dw   <= committed_width_dw;
    set_height_blk <= committed_height_blk;
    set_thresholds <= committed_thresholds;
    set_gain       <= committed_gain;
  end

  logic [159:0] active_strength_low;
  logic [159:0] active_strength_high;

  always_ff @(posedge active_low_clock) begin
    active_strength_low <= committed_strength[159:0];
  end

  always_ff @(posedge active_high_clock) begin
    active_strength_high <= committed_strength[319:160];
  end

  assign set_strength = {active_strength_high, active_strength_low};

  // ----------------------------------------------------------------------
  // Status snapshot, core side
  // ----------------------------------------------------------------------

  // A four-phase request rather than a toggle, so that a core reset, which
  // clears the request, never makes the fabric copy a snapshot
  logic        snap_clock;
  logic [15:0] captured_frame_count;
  logic [31:0] captured_signature;
  logic        captured_mismatch;

  tnr_icg u_snap_icg (
    .clk         (clk),
    .enable      (snap_valid),
    .test_enable (scan_en),
    .gclk        (snap_clock)
  );

  always_ff @(posedge snap_clock) begin
    captured_frame_count <= snap_frame_count;
    captured_signature   <= snap_signature;
    captured_mismatch    <= snap_mismatch;
  end

  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      snap_request <= 1'b0;
    end else if (snap_valid) begin
      snap_request <= 1'b1;
    end else if (snap_acknowledge_seen) begin
      snap_request <= 1'b0;
    end
  end

  // ----------------------------------------------------------------------
  // Status snapshot, fabric side
  // ----------------------------------------------------------------------

  // No reset: a fabric reset must not copy a snapshot again
  always_ff @(posedge hclk) begin
    snap_acknowledge <= snap_request_seen;
  end

  assign status_load        = snap_request_seen & !snap_acknowledge;
  assign status_frame_count = captured_frame_count;
  assign status_signature   = captured_signature;
  assign status_mismatch    = captured_mismatch;

endmodule
