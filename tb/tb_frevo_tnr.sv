// ----------------------------------------------------------------------
// tb_frevo_tnr.sv
// Self-checking top-level testbench of frevo_tnr
// ----------------------------------------------------------------------

`timescale 1ns / 1ps

module tb_frevo_tnr;

  import tb_case_pkg::*;

  // The design reads the same define, so both agree on the expected data
`ifdef TNR_NUM_PRED
  localparam int NUM_PRED = `TNR_NUM_PRED;
`else
  localparam int NUM_PRED = 3;
`endif

  localparam int CREDITS        = 12;
  localparam int CREDIT_HOLD    = 64;
  localparam int POLL_CYCLES    = 2000;
  localparam int STALL_CYCLES   = 20000;
  localparam int STEADY_FROM    = 4;
  localparam int ERROR_LIMIT    = 200;

  localparam int SIDE_FRAME_START = 30;

  // ====================================================================
  // Run settings
  // ====================================================================

  string  test_name;
  string  case_root;
  int     seed;
  int     gap_percent;
  int     ready_percent;
  int     fetch_latency;
  logic   fetch_pauses;
  logic   fetch_bounded;
  int     fetch_release;
  int     steady_period;
  int     laps;
  longint timeout_cycles;
  real    clk_period_ns;
  real    hclk_period_ns;

  // ====================================================================
  // Clocks and resets
  // ====================================================================

  logic clk;
  logic hclk;
  logic rst_n;
  logic hresetn;
  logic fetch_rst_n;
  logic fetch_released;

  longint cycle;

  initial begin
    clk_period_ns  = 1.0;
    hclk_period_ns = 2.5;
    void'($value$plusargs("period_ns=%f", clk_period_ns));
    void'($value$plusargs("hclk_ns=%f", hclk_period_ns));
    clk  = 1'b0;
    hclk = 1'b0;
    fork
      forever #(clk_period_ns / 2.0) clk = ~clk;
      forever #(hclk_period_ns / 2.0) hclk = ~hclk;
    join_none
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // The fetcher leaves its reset fetch_release cycles after the core
  int fetch_release_count;

  always @(posedge clk) begin
    if (!rst_n) begin
      fetch_released      <= 1'b0;
      fetch_release_count <= 0;
    end else if (!fetch_released) begin
      fetch_release_count <= fetch_release_count + 1;
      if (fetch_release_count + 1 >= fetch_release) begin
        fetch_released <= 1'b1;
      end
    end
  end

  assign fetch_rst_n = rst_n && (fetch_release == 0 || fetch_released);

  // ====================================================================
  // Design
  // ====================================================================

  logic         blk_valid;
  logic         blk_ready;
  logic [127:0] blk_data;
  logic         side_valid;
  logic         side_ready;
  logic [31:0]  side_data;
  logic         ref_valid;
  logic [255:0] ref_data;
  logic         ref_credit;
  logic         out_valid;
  logic         out_ready;
  logic [127:0] out_data;
  logic         hsel;
  logic [11:0]  haddr;
  logic [1:0]   htrans;
  logic         hwrite;
  logic [2:0]   hsize;
  logic [2:0]   hburst;
  logic [3:0]   hprot;
  logic [31:0]  hwdata;
  logic         hready;
  logic         hreadyout;
  logic         hresp;
  logic [31:0]  hrdata;
  logic [15:0]  scan_out;

  frevo_tnr dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .blk_valid  (blk_valid),
    .blk_ready  (blk_ready),
    .blk_data   (blk_data),
    .side_valid (side_valid),
    .side_ready (side_ready),
    .side_data  (side_data),
    .ref_valid  (ref_valid),
    .ref_data   (ref_data),
    .ref_credit (ref_credit),
    .out_valid  (out_valid),
    .out_ready  (out_ready),
    .out_data   (out_data),
    .hclk       (hclk),
    .hresetn    (hresetn),
    .hsel       (hsel),
    .haddr      (haddr),
    .htrans     (htrans),
    .hwrite     (hwrite),
    .hsize      (hsize),
    .hburst     (hburst),
    .hprot      (hprot),
    .hwdata     (hwdata),
    .hready     (hready),
    .hreadyout  (hreadyout),
    .hresp      (hresp),
    .hrdata     (hrdata),
    .scan_en    (1'b0),
    .scan_mode  (1'b0),
    .scan_in    (16'h0000),
    .scan_out   (scan_out)
  );

  // ====================================================================
  // Bench models
  // ====================================================================

  int          decoder_restart_frame;
  int          decoder_restart_item;
  int          sink_restart_frame;
  int          sink_restart_item;
  int          fetcher_restart_frame;

  int          side_frame;
  int          side_item;
  int          blk_frame;
  int          blk_item;
  int          blk_beat;
  int          sink_frame;
  int          sink_item;
  int          sink_beat;
  int          fetch_frame;
  int unsigned fetch_outstanding;
  int unsigned fetch_credits;
  longint      fetch_paused;
  int unsigned fetch_errors;
  int unsigned sink_errors;
  int unsigned beats_received;

  tb_decoder u_decoder (
    .clk           (clk),
    .rst_n         (rst_n),
    .restart_frame (decoder_restart_frame),
    .restart_item  (decoder_restart_item),
    .gap_percent   (gap_percent),
    .side_valid    (side_valid),
    .side_ready    (side_ready),
    .side_data     (side_data),
    .blk_valid     (blk_valid),
    .blk_ready     (blk_ready),
    .blk_data      (blk_data),
    .side_frame    (side_frame),
    .side_item     (side_item),
    .blk_frame     (blk_frame),
    .blk_item      (blk_item),
    .blk_beat      (blk_beat)
  );

  tb_fetcher u_fetcher (
    .clk           (clk),
    .rst_n         (fetch_rst_n),
    .restart_frame (fetcher_restart_frame),
    .latency       (fetch_latency),
    .pauses        (fetch_pauses),
    .bounded       (fetch_bounded),
    .ref_credit    (ref_credit),
    .ref_valid     (ref_valid),
    .ref_data      (ref_data),
    .frame         (fetch_frame),
    .outstanding      (fetch_outstanding),
    .credits_received (fetch_credits),
    .paused_cycles    (fetch_paused),
    .errors           (fetch_errors)
  );

  tb_sink u_sink (
    .clk            (clk),
    .rst_n          (rst_n),
    .restart_frame  (sink_restart_frame),
    .restart_item   (sink_restart_item),
    .ready_percent  (ready_percent),
    .cycle          (cycle),
    .out_valid      (out_valid),
    .out_ready      (out_ready),
    .out_data       (out_data),
    .frame          (sink_frame),
    .item           (sink_item),
    .beat           (sink_beat),
    .errors         (sink_errors),
    .beats_received (beats_received)
  );

  tb_ahb_master u_ahb (
    .hclk      (hclk),
    .hresetn   (hresetn),
    .hsel      (hsel),
    .haddr     (haddr),
    .htrans    (htrans),
    .hwrite    (hwrite),
    .hsize     (hsize),
    .hburst    (hburst),
    .hprot     (hprot),
    .hwdata    (hwdata),
    .hready    (hready),
    .hreadyout (hreadyout),
    .hresp     (hresp),
    .hrdata    (hrdata)
  );

  // ====================================================================
  // Errors
  // ====================================================================

  int unsigned errors;

  function automatic int unsigned total_errors();
    return errors + fetch_errors + sink_errors + u_ahb.errors;
  endfunction

  task automatic fail(input string message);
    errors++;
    $display("BENCH ERROR %0t ns: %s", $realtime, message);
  endtask

  // ====================================================================
  // Stream events
  // ====================================================================

  int   blocks_accepted [MAX_PLAYED];
  logic commit_played   [MAX_PLAYED];
  logic late_due        [MAX_PLAYED];
  int   late_cycles;

  logic first_after_reset;
  logic core_reset_active;
  logic core_reset_handled;
  int   core_reset_frame;
  logic commit_after_reset;
  logic fabric_reset_due;
  logic fabric_reset_done;
  int   fabric_reset_frame;

  longint last_progress;

  always @(posedge clk) begin
    if (rst_n && side_valid && side_ready) begin
      last_progress <= cycle;
      if (!commit_after_reset && side_data[SIDE_FRAME_START]) begin
        fail($sformatf("frame-start word of frame %0d item %0d accepted after a core reset and before the new commit",
                       side_frame, side_item));
      end else if (side_item == 0 && commit[side_frame] != COMMIT_NONE && !commit_played[side_frame]) begin
        fail($sformatf("frame %0d started before its parameter set was committed", side_frame));
      end
    end

    if (rst_n && blk_valid && blk_ready) begin
      last_progress <= cycle;
      if (blk_beat == 3) begin
        blocks_accepted[blk_frame] <= blocks_accepted[blk_frame] + 1;
        if (fabric_reset[blk_frame] != NONE && blk_item == int'(fabric_reset[blk_frame]) && !fabric_reset_done) begin
          fabric_reset_due   <= 1'b1;
          fabric_reset_frame <= blk_frame;
        end
      end

      // Core reset after the side word and two beats of the block
      if (blk_beat == 1 && core_reset[blk_frame] != NONE && blk_item == int'(core_reset[blk_frame])
          && !core_reset_active && !core_reset_handled) begin
        core_reset_frame      <= blk_frame;
        core_reset_active     <= 1'b1;
        commit_after_reset    <= 1'b0;
        fetcher_restart_frame <= blk_frame + 1;
        if (extras[blk_frame] > 0) begin
          decoder_restart_frame <= blk_frame;
          decoder_restart_item  <= int'(sent[blk_frame]);
          sink_restart_frame    <= blk_frame;
          sink_restart_item     <= int'(completed(blk_frame));
        end else begin
          decoder_restart_frame <= blk_frame + 1;
          decoder_restart_item  <= 0;
          sink_restart_frame    <= blk_frame + 1;
          sink_restart_item     <= 0;
        end
        fork
          begin
            #(clk_period_ns * 0.3);
            rst_n = 1'b0;
            $display("BENCH NOTE %0t ns: core reset asserted after two beats of frame %0d block %0d",
                     $realtime, blk_frame, blk_item);
          end
        join_none
      end
    end

    if (rst_n && out_valid && out_ready) begin
      last_progress <= cycle;
    end

    // Late commit once the core has held the first word for 64 cycles
    if (rst_n && side_valid && !side_ready && side_item == 0 && side_frame < int'(frame_total)
        && commit[side_frame] == COMMIT_LATE) begin
      late_cycles <= late_cycles + 1;
      if (late_cycles + 1 >= 64) begin
        late_due[side_frame] <= 1'b1;
      end
    end else begin
      late_cycles <= 0;
    end
  end

  // ====================================================================
  // Protocol checks
  // ====================================================================

  logic         reset_before;
  int           cycles_since_release;
  longint       side_waits;
  longint       blk_waits;
  longint       out_waits;
  longint       credit_cycles;
  longint       fill_beats_seen;
  logic         out_hold;
  logic [127:0] out_held_data;

  always @(posedge clk) begin
    reset_before <= !rst_n;

    // Registered outputs are 0 from the first edge that sees the reset. The
    // first edges of the run are skipped, because the synchronizer may not
    // yet hold the reset that rst_n asserted at time 0.
    if (reset_before && !rst_n && cycle >= 4) begin
      if (blk_ready || side_ready || out_valid || ref_credit) begin
        fail($sformatf("core in reset, but blk_ready %b side_ready %b out_valid %b ref_credit %b",
                       blk_ready, side_ready, out_valid, ref_credit));
      end
    end

    if (!rst_n) begin
      cycles_since_release <= 0;
    end else if (cycles_since_release < 4 * CREDIT_HOLD) begin
      cycles_since_release <= cycles_since_release + 1;
    end

    if (rst_n && ref_credit && cycles_since_release < CREDIT_HOLD) begin
      fail($sformatf("ref_credit high %0d cycles after the core reset, within its %0d-cycle hold",
                     cycles_since_release, CREDIT_HOLD));
    end

    if (rst_n && !fetch_rst_n && ref_credit) begin
      fail("ref_credit high while the fetcher is still in reset, so the credit is lost");
    end

    // Output beat held until taken
    if (rst_n && !reset_before && out_hold) begin
      if (!out_valid) begin
        fail("out_valid fell before the beat was taken");
      end else if (out_data !== out_held_data) begin
        fail($sformatf("out_data changed from %032h to %032h while out_valid waited for out_ready",
                       out_held_data, out_data));
      end
    end
    out_hold      <= rst_n && out_valid && !out_ready;
    out_held_data <= out_data;

    // Stream statistics
    side_waits      <= side_waits + longint'(rst_n && side_valid && !side_ready);
    blk_waits       <= blk_waits + longint'(rst_n && blk_valid && !blk_ready);
    out_waits       <= out_waits + longint'(rst_n && out_valid && !out_ready);
    credit_cycles   <= credit_cycles + longint'(rst_n && ref_credit);
    fill_beats_seen <= fill_beats_seen + longint'(rst_n && ref_valid);
  end

  // ====================================================================
  // Host
  // ====================================================================

  logic host_done;

  task automatic read_register(input logic [11:0] address, output logic [31:0] data);
    u_ahb.read(address, data);
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] data);
    u_ahb.write(address, data);
  endtask

  // Reads STATUS until one bit has a value, for at most POLL_CYCLES cycles
  task automatic poll_status(input int bit_index, input logic value, input string what, output logic [31:0] status);
    longint deadline;

    deadline = cycle + POLL_CYCLES;
    read_register(ADDRESS_STATUS, status);
    while (status[bit_index] !== value && cycle < deadline) begin
      read_register(ADDRESS_STATUS, status);
    end
    if (status[bit_index] !== value) begin
      fail($sformatf("STATUS bit %0d stayed %b for %0d cycles, waiting for %s (STATUS 0x%08h)",
                     bit_index, !value, POLL_CYCLES, what, status));
    end
  endtask

  // A frame size outside 64..3840 by 16..2160 is refused, and nothing waits
  task automatic check_size_refusal(input logic [31:0] size, input string what);
    logic [31:0] status;

    write_register(ADDRESS_FRAME_SIZE, size);
    write_register(ADDRESS_CONTROL, 32'h1);
    read_register(ADDRESS_STATUS, status);
    if (!status[STATUS_COMMIT_REFUSED] || status[STATUS_PENDING]) begin
      fail($sformatf("commit of %s not refused (STATUS 0x%08h)", what, status));
    end
    write_register(ADDRESS_STATUS, 32'h1 << STATUS_COMMIT_REFUSED);
  endtask

  // Register list of a frame, its commit last
  task automatic play_writes(input int frame, input int first, input int last);
    for (int index = first; index <= last; index++) begin
      u_ahb.push_write(write_address(frame, index), write_data(frame, index));
    end
    u_ahb.run_queue();
  endtask

  task automatic play_commit(input int frame);
    logic [31:0] status;
    int          last;

    // Before the first set after a reset no beat can leave the fill buffer,
    // so the fetcher holds exactly the full count
    if (first_after_reset) begin
      while (cycles_since_release < CREDIT_HOLD + CREDITS + 8) begin
        u_ahb.next_cycle();
      end
      if (fetch_credits != CREDITS) begin
        fail($sformatf("%0d credits after the core reset and before any active set, expected exactly %0d",
                       fetch_credits, CREDITS));
      end
      first_after_reset = 1'b0;
    end

    last = int'(writes[frame]) - 1;
    if (write_address(frame, last) != ADDRESS_CONTROL || write_data(frame, last) != 32'h1) begin
      fail($sformatf("register list of frame %0d does not end with the commit", frame));
    end

    commit_played[frame] = 1'b1;
    write_register(ADDRESS_CONTROL, 32'h1);
    read_register(ADDRESS_STATUS, status);
    if (status[STATUS_COMMIT_REFUSED]) begin
      fail($sformatf("commit of frame %0d refused (STATUS 0x%08h)", frame, status));
    end
    $display("BENCH NOTE %0t ns: parameter set of frame %0d committed", $realtime, frame);
  endtask

  task automatic play_list(input int frame);
    logic [31:0] status;

    poll_status(STATUS_BUSY, 1'b0, $sformatf("the commit of frame %0d", frame), status);
    play_writes(frame, 0, int'(writes[frame]) - 2);
    play_commit(frame);
  endtask

  // FRAME_COUNT and VECTOR_SIGNATURE once the frame has ended
  task automatic check_frame_status(input int frame);
    logic [31:0] count;
    logic [31:0] signature;
    longint      deadline;

    deadline = cycle + POLL_CYCLES;
    forever begin
      u_ahb.push_read(ADDRESS_FRAME_COUNT);
      u_ahb.push_read(ADDRESS_VECTOR_SIGNATURE);
      u_ahb.run_queue();
      count     = u_ahb.read_data[0];
      signature = u_ahb.read_data[1];
      if (count == status_frame_count(frame) && signature == status_signature(frame)) begin
        $display("BENCH NOTE %0t ns: frame %0d ended, FRAME_COUNT %0d, VECTOR_SIGNATURE 0x%08h",
                 $realtime, frame, count, signature);
        break;
      end
      if (cycle >= deadline) begin
        fail($sformatf("frame %0d: FRAME_COUNT %0d VECTOR_SIGNATURE 0x%08h, expected %0d and 0x%08h",
                       frame, count, signature, status_frame_count(frame), status_signature(frame)));
        break;
      end
    end
  endtask

  // FRAME_MISMATCH is never cleared during a run. It may be set early by an
  // event that belongs to the next frame, so it is required clear only when
  // no frame up to the next one expects it.
  task automatic check_mismatch_bit(input int frame);
    logic [31:0] status;
    logic        expected;
    logic        next_expected;

    expected = 1'b0;
    for (int earlier = 0; earlier <= frame; earlier++) begin
      expected |= status_mismatch(earlier);
    end
    next_expected = frame + 1 < int'(frame_total) && status_mismatch(frame + 1);

    read_register(ADDRESS_STATUS, status);
    if (expected && !status[STATUS_FRAME_MISMATCH]) begin
      fail($sformatf("FRAME_MISMATCH not set once frame %0d has ended (STATUS 0x%08h)", frame, status));
    end
    if (!expected && !next_expected && status[STATUS_FRAME_MISMATCH]) begin
      fail($sformatf("FRAME_MISMATCH set once frame %0d has ended, with no frame-start flag error", frame));
    end
  endtask

  // Sink positions
  function automatic logic sink_passed_blocks(input int frame, input int count);
    return sink_frame > frame || (sink_frame == frame && sink_item >= count);
  endfunction

  function automatic logic sink_started(input int frame);
    return sink_frame > frame || (sink_frame == frame && (sink_item > 0 || sink_beat > 0));
  endfunction

  // ====================================================================
  // Resets in mid-traffic
  // ====================================================================

  // A commit left waiting in the core when the core reset falls, with the
  // set of an earlier frame, must be dropped by the reset
  logic pending_commit_done;

  function automatic logic pending_commit_due();
    for (int frame = 1; frame < int'(frame_total); frame++) begin
      if (core_reset[frame] != NONE) begin
        return !pending_commit_done && commit[0] != COMMIT_NONE && commit_played[frame]
               && blocks_accepted[frame] > 0 && !core_reset_active && !core_reset_handled;
      end
    end
    return 1'b0;
  endfunction

  task automatic play_pending_commit();
    logic [31:0] status;

    pending_commit_done = 1'b1;
    poll_status(STATUS_BUSY, 1'b0, "the set of the frame before the core reset", status);
    play_writes(0, 0, int'(writes[0]) - 2);
    play_commit(0);
    $display("BENCH NOTE %0t ns: that commit is left pending for the core reset", $realtime);
    read_register(ADDRESS_STATUS, status);
    if (!status[STATUS_PENDING]) begin
      fail($sformatf("no commit pending in mid-frame (STATUS 0x%08h)", status));
    end
  endtask

  // Blocks outside a frame need no set, so the extra blocks of the
  // interrupted frame, the first blocks after the reset, must all leave
  // before the new set is committed
  task automatic wait_outside_blocks(input int frame);
    longint deadline;

    if (extras[frame] == 0) begin
      return;
    end
    deadline = cycle + POLL_CYCLES;
    while (!sink_passed_blocks(frame, int'(output_items(frame))) && cycle < deadline) begin
      u_ahb.next_cycle();
    end
    if (!sink_passed_blocks(frame, int'(output_items(frame)))) begin
      fail($sformatf("%0d blocks outside a frame after the core reset have not all left, %0d cycles on, with no set committed",
                     extras[frame], POLL_CYCLES));
    end
  endtask

  // A commit while the core is in reset must be refused, and the new set
  // is committed in the first cycle in which STATUS shows the core out of
  // reset and the blocks outside a frame have left.
  task automatic handle_core_reset();
    logic [31:0] status;
    int          frame;
    int          next;

    frame = core_reset_frame;
    next  = frame + 1;

    first_after_reset = 1'b1;
    poll_status(STATUS_BUSY, 1'b1, "the core reset to reach the fabric", status);
    write_register(ADDRESS_CONTROL, 32'h1);
    read_register(ADDRESS_STATUS, status);
    if (!status[STATUS_COMMIT_REFUSED]) begin
      fail($sformatf("commit accepted while the core was in reset (STATUS 0x%08h)", status));
    end
    write_register(ADDRESS_STATUS, 32'h1 << STATUS_COMMIT_REFUSED);

    // At least eight hclk periods low, released between clk edges
    u_ahb.idle_cycles(8);
    #(hclk_period_ns * 0.37);
    rst_n = 1'b1;
    $display("BENCH NOTE %0t ns: core reset released", $realtime);
    u_ahb.next_cycle();

    if (next < int'(frame_total) && commit[next] != COMMIT_NONE) begin
      play_writes(next, 0, int'(writes[next]) - 2);
      wait_outside_blocks(frame);
      read_register(ADDRESS_STATUS, status);
      while (status[STATUS_BUSY]) begin
        read_register(ADDRESS_STATUS, status);
      end
      if (status[STATUS_PENDING]) begin
        fail($sformatf("commit still pending after the core reset (STATUS 0x%08h)", status));
      end
      commit_after_reset = 1'b1;
      play_commit(next);
    end else begin
      fail($sformatf("frame %0d after the core reset has no register list", next));
    end

    read_register(ADDRESS_STATUS, status);
    if (!status[STATUS_CORE_RESET]) begin
      fail($sformatf("CORE_RESET not set after the core reset (STATUS 0x%08h)", status));
    end
    write_register(ADDRESS_STATUS, 32'h1 << STATUS_CORE_RESET);

    core_reset_active  = 1'b0;
    core_reset_handled = 1'b1;
  endtask

  // The first write of the next set lands in the first hclk cycle after the
  // reset, and every read-write register is back at 0 before its own write.
  task automatic handle_fabric_reset();
    logic [31:0] readback;
    logic [31:0] status;
    logic [31:0] value;
    logic [11:0] address;
    int          next;

    next = fabric_reset_frame + 1;

    hresetn = 1'b0;
    u_ahb.idle_cycles(4);
    hresetn = 1'b1;
    $display("BENCH NOTE %0t ns: fabric reset released", $realtime);

    if (next >= int'(frame_total) || commit[next] == COMMIT_NONE) begin
      fail($sformatf("frame %0d after the fabric reset has no register list", next));
      fabric_reset_done = 1'b1;
      return;
    end

    address = write_address(next, 0);
    u_ahb.write_read(address, write_data(next, 0), readback);
    if ((readback & readable_bits(address)) != (write_data(next, 0) & readable_bits(address))) begin
      fail($sformatf("write in the first cycle after the fabric reset lost: 0x%03h reads 0x%08h, written 0x%08h",
                     address, readback, write_data(next, 0)));
    end

    for (int index = 1; index < int'(writes[next]) - 1; index++) begin
      u_ahb.push_read(write_address(next, index));
    end
    u_ahb.run_queue();
    for (int index = 1; index < int'(writes[next]) - 1; index++) begin
      value = u_ahb.read_data[index - 1];
      if (value != 32'h0) begin
        fail($sformatf("register 0x%03h reads 0x%08h after the fabric reset, expected 0",
                       write_address(next, index), value));
      end
    end

    read_register(ADDRESS_STATUS, status);
    if (status != 32'h0) begin
      fail($sformatf("STATUS reads 0x%08h after the fabric reset, expected 0", status));
    end

    play_writes(next, 1, int'(writes[next]) - 2);
    play_commit(next);
    fabric_reset_done = 1'b1;
    fabric_reset_due  = 1'b0;
  endtask

  // ====================================================================
  // Host sequence
  // ====================================================================

  int next_check;
  int next_commit;

  // A cut frame ends when the next one starts
  function automatic logic check_due(input int frame);
    if (!status_valid(frame)) begin
      return 1'b1;
    end
    if (sent[frame] < blocks_wide(frame) * height[frame] / 8 && core_reset[frame] == NONE) begin
      return sink_started(frame + 1);
    end
    return sink_passed_blocks(frame, int'(completed(frame)));
  endfunction

  function automatic logic commit_due(input int frame);
    if (commit[frame] == COMMIT_NONE || commit_played[frame]) begin
      return 1'b1;
    end
    if (frame > 0 && (core_reset[frame-1] != NONE || fabric_reset[frame-1] != NONE)) begin
      return 1'b0;
    end
    if (commit[frame] == COMMIT_LATE) begin
      return late_due[frame];
    end
    return blocks_accepted[frame-1] > 0;
  endfunction

  task automatic host();
    logic [31:0] value;

    // Resets at the start
    hresetn = 1'b0;
    rst_n   = 1'b0;
    u_ahb.idle_cycles(4);
    hresetn = 1'b1;
    u_ahb.idle_cycles(8);
    #(hclk_period_ns * 0.37);
    rst_n = 1'b1;
    u_ahb.next_cycle();

    read_register(ADDRESS_ID, value);
    if (value != ID_VALUE) begin
      fail($sformatf("ID reads 0x%08h, expected 0x%08h", value, ID_VALUE));
    end

    poll_status(STATUS_BUSY, 1'b0, "the core to leave its reset", value);
    write_register(ADDRESS_STATUS, 32'h0000_0700);
    check_size_refusal({16'd16, 16'd3872}, "a width of 3872");
    check_size_refusal({16'd2168, 16'd64}, "a height of 2168");
    check_size_refusal({16'd16, 16'd32}, "a width of 32");
    play_list(0);

    next_check  = 0;
    next_commit = 1;

    while (next_check < int'(frame_total) || next_commit < int'(frame_total)) begin
      if (core_reset_active && !core_reset_handled) begin
        handle_core_reset();
      end else if (pending_commit_due()) begin
        play_pending_commit();
      end else if (fabric_reset_due && !fabric_reset_done) begin
        handle_fabric_reset();
      end else if (next_check < int'(frame_total) && check_due(next_check)) begin
        if (status_valid(next_check)) begin
          check_frame_status(next_check);
          check_mismatch_bit(next_check);
        end
        next_check++;
      end else if (next_commit < int'(frame_total) && commit_due(next_commit)) begin
        if (!commit_played[next_commit] && commit[next_commit] != COMMIT_NONE) begin
          play_list(next_commit);
        end
        next_commit++;
      end else begin
        u_ahb.next_cycle();
      end
    end

    // No refused commit or core reset left unexplained
    read_register(ADDRESS_STATUS, value);
    if (value[STATUS_COMMIT_REFUSED] || value[STATUS_CORE_RESET]) begin
      fail($sformatf("STATUS reads 0x%08h at the end, with a sticky bit that no event explains", value));
    end

    host_done = 1'b1;
  endtask

  // ====================================================================
  // Throughput
  // ====================================================================

  task automatic check_steady_period();
    int     shown;
    longint gap;

    shown = 0;
    for (int frame = 0; frame < int'(frame_total); frame++) begin
      for (int item = STEADY_FROM; item < int'(completed(frame)); item++) begin
        gap = u_sink.first_beat(frame, item) - u_sink.first_beat(frame, item - 1);
        if (gap != longint'(steady_period)) begin
          errors++;
          if (shown < 20) begin
            $display("BENCH ERROR: frame %0d block %0d (bx %0d, by %0d) left at %0.1f ns, %0d cycles after its predecessor, expected %0d",
                     frame, item, item % int'(blocks_wide(frame)), item / int'(blocks_wide(frame)),
                     real'(u_sink.first_beat(frame, item)) * clk_period_ns, gap, steady_period);
            shown++;
          end
        end
      end
    end
    $display("BENCH NOTE: block period checked against %0d cycles from block %0d of every frame", steady_period, STEADY_FROM);
  endtask

  // Whole frame periods, each with its own boundary, from the first block
  // of the first frame to the first block of the last frame
  task automatic report_workload();
    longint start;
    longint finish;
    int     blocks;
    real    per_block;

    for (int frame = 0; frame < int'(frame_total); frame++) begin
      start  = u_sink.first_beat(frame, 0);
      finish = u_sink.first_beat(frame, int'(completed(frame)) - 1);
      $display("BENCH NOTE: frame %0d, %0d blocks, %0.3f cycles per block within the frame",
               frame, completed(frame), real'(finish - start) / real'(completed(frame) - 1));
    end

    if (frame_total > 1) begin
      start  = u_sink.first_beat(0, 0);
      finish = u_sink.first_beat(int'(frame_total) - 1, 0);
      blocks = 0;
      for (int frame = 0; frame < int'(frame_total) - 1; frame++) begin
        blocks += int'(output_items(frame));
      end
    end else begin
      start  = u_sink.first_beat(0, 0);
      finish = u_sink.first_beat(0, int'(completed(0)) - 1);
      blocks = int'(completed(0)) - 1;
    end

    per_block = real'(finish - start) / real'(blocks);
    $display("FIGURE cycles_per_block %0.3f", per_block);
    $display("FIGURE steady_start_ns %0.1f", real'(start) * clk_period_ns);
    $display("FIGURE steady_end_ns %0.1f", real'(finish) * clk_period_ns);
  endtask

  // ====================================================================
  // Run
  // ====================================================================

  initial begin
    $timeformat(-9, 1, "", 0);

    rst_n                 = 1'b0;
    hresetn               = 1'b0;
    cycle                 = 0;
    errors                = 0;
    host_done             = 1'b0;
    late_cycles           = 0;
    first_after_reset     = 1'b1;
    core_reset_active     = 1'b0;
    core_reset_handled    = 1'b0;
    pending_commit_done   = 1'b0;
    commit_after_reset    = 1'b1;
    fabric_reset_due      = 1'b0;
    fabric_reset_done     = 1'b0;
    decoder_restart_frame = 0;
    decoder_restart_item  = 0;
    sink_restart_frame    = 0;
    sink_restart_item     = 0;
    fetcher_restart_frame = 0;
    last_progress         = 0;
    side_waits            = 0;
    blk_waits             = 0;
    out_waits             = 0;
    credit_cycles         = 0;
    fill_beats_seen       = 0;
    for (int frame = 0; frame < MAX_PLAYED; frame++) begin
      blocks_accepted[frame] = 0;
      commit_played[frame]   = 1'b0;
      late_due[frame]        = 1'b0;
    end

    if (!$value$plusargs("test=%s", test_name)) begin
      $display("BENCH ERROR: no +test=NAME given");
      $display("BENCH FAIL");
      $finish;
    end
    case_root = "tests/cases";
    void'($value$plusargs("cases=%s", case_root));
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    gap_percent = 0;
    void'($value$plusargs("gaps=%d", gap_percent));
    fetch_latency = -1;
    void'($value$plusargs("fetch_latency=%d", fetch_latency));
    fetch_release = 0;
    void'($value$plusargs("fetch_release=%d", fetch_release));
    steady_period = 0;
    void'($value$plusargs("steady_period=%d", steady_period));
    laps = 1;
    void'($value$plusargs("laps=%d", laps));

    if (load($sformatf("%s/%s", case_root, test_name), NUM_PRED, laps) != 0) begin
      $display("BENCH FAIL");
      $finish;
    end

    ready_percent = 100;
    if ((run_flags & FLAG_BACKPRESSURE) != 0) begin
      ready_percent = 50;
    end
    void'($value$plusargs("ready=%d", ready_percent));

    // Bounded pauses start from latency 0 unless told otherwise, so that
    // each pause stretches the round trip from two cycles to four
    fetch_pauses  = 1'b0;
    fetch_bounded = 1'b0;
    if ((run_flags & FLAG_STARVATION) != 0) begin
      fetch_pauses = 1'b1;
      if ($test$plusargs("bounded_pauses")) begin
        fetch_bounded = 1'b1;
        if (fetch_latency < 0) begin
          fetch_latency = 0;
        end
      end else begin
        fetch_latency = 2;
      end
    end

    timeout_cycles = 0;
    for (int frame = 0; frame < int'(frame_total); frame++) begin
      timeout_cycles += 64 * longint'(items(frame)) + 5000;
    end
    void'($value$plusargs("timeout_cycles=%d", timeout_cycles));

    $display("BENCH NOTE: run %s, %0d frames in %0d laps, NUM_PRED %0d, seed %0d, gaps %0d%%, out_ready %0d%%",
             test_name, frame_total, laps, NUM_PRED, seed, gap_percent, ready_percent);
    $display("BENCH NOTE: fetch latency %0d (-1 for random), pauses %0d, bounded %0d, fetcher release %0d cycles after the core",
             fetch_latency, fetch_pauses, fetch_bounded, fetch_release);

    fork
      host();
    join_none

    // Wait for the last output beat, then for the credits to settle
    wait (host_done && sink_frame >= int'(frame_total));
    repeat (200) @(posedge clk);
    begin
      longint deadline;
      deadline = cycle + 4000;
      while ((fetch_outstanding != CREDITS || fetch_frame < int'(frame_total)) && cycle < deadline) begin
        @(posedge clk);
      end
    end
    if (fetch_frame < int'(frame_total)) begin
      fail($sformatf("fetcher still has beats of frame %0d to send at the end", fetch_frame));
    end
    if (fetch_outstanding != CREDITS) begin
      fail($sformatf("fetcher holds %0d credits at the end, expected exactly %0d", fetch_outstanding, CREDITS));
    end

    if (steady_period > 0) begin
      check_steady_period();
    end
    if ((run_flags & FLAG_WORKLOAD) != 0) begin
      report_workload();
    end

    $display("BENCH NOTE: cycles waiting for the core: side %0d, block %0d; output waiting %0d; credits %0d, fill beats %0d",
             side_waits, blk_waits, out_waits, credit_cycles, fill_beats_seen);
    $display("BENCH NOTE: fetcher paused for %0d cycles while it owed beats", fetch_paused);
    $display("BENCH NOTE: %0d output beats, %0d AHB transfers, %0d cycles, %0d errors",
             beats_received, u_ahb.transfers, cycle, total_errors());
    if (total_errors() == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  // ====================================================================
  // Watchdog
  // ====================================================================

  task automatic watchdog_report(input string reason);
    $display("BENCH ERROR %0t ns: %s", $realtime, reason);
    $display("BENCH ERROR     decoder side at frame %0d item %0d, beats at frame %0d item %0d beat %0d",
             side_frame, side_item, blk_frame, blk_item, blk_beat);
    $display("BENCH ERROR     sink at frame %0d item %0d beat %0d, fetcher at frame %0d with %0d credits",
             sink_frame, sink_item, sink_beat, fetch_frame, fetch_outstanding);
    $display("BENCH ERROR     host at the check of frame %0d and the commit of frame %0d", next_check, next_commit);
    $display("BENCH FAIL");
    $finish;
  endtask

  always @(posedge clk) begin
    if (timeout_cycles > 0 && cycle > timeout_cycles) begin
      watchdog_report($sformatf("watchdog: run not finished after %0d cycles", timeout_cycles));
    end
    if (sink_frame < int'(frame_total) && cycle - last_progress > STALL_CYCLES) begin
      watchdog_report($sformatf("watchdog: no transfer on any stream for %0d cycles", STALL_CYCLES));
    end
    if (total_errors() > ERROR_LIMIT) begin
      watchdog_report($sformatf("more than %0d errors, run stopped", ERROR_LIMIT));
    end
  end

endmodule
