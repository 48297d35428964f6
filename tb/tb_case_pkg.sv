// ----------------------------------------------------------------------
// tb_case_pkg.sv
// Case data of one testbench run
// ----------------------------------------------------------------------

`timescale 1ns / 1ps

package tb_case_pkg;

  // ====================================================================
  // Sizes
  // ====================================================================

  localparam int MAX_FRAMES = 8;
  localparam int MAX_PLAYED = 40000;
  localparam int MAX_LINES  = 4096;
  localparam int MAX_ITEMS  = 1024;
  localparam int MAX_EXTRA  = 16;
  localparam int MAX_WRITES = 128;

  localparam int unsigned NONE = 32'hFFFF_FFFF;

  // Manifest run flags
  localparam int unsigned FLAG_WORKLOAD     = 1;
  localparam int unsigned FLAG_BACKPRESSURE = 2;
  localparam int unsigned FLAG_STARVATION   = 4;

  // Manifest commit kinds
  localparam int unsigned COMMIT_NONE  = 0;
  localparam int unsigned COMMIT_AHEAD = 1;
  localparam int unsigned COMMIT_LATE  = 2;

  // ====================================================================
  // Register map
  // ====================================================================

  localparam logic [11:0] ADDRESS_ID               = 12'h000;
  localparam logic [11:0] ADDRESS_CONTROL          = 12'h004;
  localparam logic [11:0] ADDRESS_STATUS           = 12'h008;
  localparam logic [11:0] ADDRESS_FRAME_SIZE       = 12'h00C;
  localparam logic [11:0] ADDRESS_THRESHOLDS       = 12'h010;
  localparam logic [11:0] ADDRESS_SET_CONTROL      = 12'h014;
  localparam logic [11:0] ADDRESS_FRAME_COUNT      = 12'h018;
  localparam logic [11:0] ADDRESS_VECTOR_SIGNATURE = 12'h01C;
  localparam logic [11:0] ADDRESS_GAIN             = 12'h080;
  localparam logic [11:0] ADDRESS_STRENGTH         = 12'h100;

  localparam logic [31:0] ID_VALUE = 32'h464E_5452;

  localparam int STATUS_PENDING        = 0;
  localparam int STATUS_BUSY           = 1;
  localparam int STATUS_COMMIT_REFUSED = 8;
  localparam int STATUS_FRAME_MISMATCH = 9;
  localparam int STATUS_CORE_RESET     = 10;

  // Bits that read back from a read-write register
  function automatic logic [31:0] readable_bits(input logic [11:0] address);
    logic [11:0] word;
    word = {address[11:2], 2'b00};
    if (word == ADDRESS_FRAME_SIZE) begin
      return 32'h0FF8_0FE0;
    end
    if (word == ADDRESS_THRESHOLDS) begin
      return 32'h00FF_FFFF;
    end
    if (word == ADDRESS_SET_CONTROL) begin
      return 32'h0000_0001;
    end
    if (word >= ADDRESS_GAIN && word < ADDRESS_GAIN + 12'h040) begin
      return 32'h0000_001F;
    end
    if (word >= ADDRESS_STRENGTH && word < ADDRESS_STRENGTH + 12'h100) begin
      return 32'h0000_001F;
    end
    return 32'h0;
  endfunction

  // ====================================================================
  // Storage
  // ====================================================================

  string       folder;
  int          num_pred;
  int unsigned case_frames;
  int unsigned frame_total;
  int unsigned run_flags;

  // Frames as played, the case's frames once for each lap
  int unsigned width        [MAX_PLAYED];
  int unsigned height       [MAX_PLAYED];
  int unsigned sent         [MAX_PLAYED];
  int unsigned extras       [MAX_PLAYED];
  int unsigned commit       [MAX_PLAYED];
  int unsigned writes       [MAX_PLAYED];
  int unsigned core_reset   [MAX_PLAYED];
  int unsigned fabric_reset [MAX_PLAYED];

  logic [31:0]  manifest_words [2 + 8 * MAX_FRAMES];
  logic [31:0]  status_words   [4 * MAX_FRAMES];
  logic [127:0] current_lines  [MAX_FRAMES * MAX_LINES];
  logic [127:0] reference_lines[MAX_FRAMES * MAX_LINES];
  logic [127:0] extra_beats    [MAX_FRAMES * 4 * MAX_EXTRA];
  logic [127:0] expected_beats [MAX_FRAMES * 4 * MAX_ITEMS];
  logic [31:0]  side_words     [MAX_FRAMES * MAX_ITEMS];
  logic [31:0]  vector_words   [MAX_FRAMES * MAX_ITEMS];
  logic [31:0]  register_words [MAX_FRAMES * 2 * MAX_WRITES];

  // ====================================================================
  // Loading
  // ====================================================================

  function automatic string frame_file(input int frame, input string name);
    return $sformatf("%s/f%02d_%s", folder, frame, name);
  endfunction

  // $readmemh leaves a missing file unread, so every file is opened first
  function automatic int missing(input string name);
    int handle;
    handle = $fopen(name, "r");
    if (handle == 0) begin
      $display("BENCH ERROR: case file %s cannot be read", name);
      return 1;
    end
    $fclose(handle);
    return 0;
  endfunction

  function automatic int load(input string case_folder, input int predictors, input int laps);
    int problems;

    folder   = case_folder;
    num_pred = predictors;
    problems = 0;

    if (missing({folder, "/manifest.hex"}) != 0) begin
      return 1;
    end
    $readmemh({folder, "/manifest.hex"}, manifest_words);
    case_frames = manifest_words[0];
    frame_total = case_frames;
    run_flags   = manifest_words[1];
    if (case_frames == 0 || case_frames > MAX_FRAMES) begin
      $display("BENCH ERROR: %s holds %0d frames, the testbench takes 1 to %0d", folder, case_frames, MAX_FRAMES);
      return 1;
    end

    problems += missing($sformatf("%s/status_p%0d.hex", folder, num_pred));
    $readmemh($sformatf("%s/status_p%0d.hex", folder, num_pred), status_words);

    for (int frame = 0; frame < int'(frame_total); frame++) begin
      width[frame]        = manifest_words[2 + 8 * frame];
      height[frame]       = manifest_words[3 + 8 * frame];
      sent[frame]         = manifest_words[4 + 8 * frame];
      extras[frame]       = manifest_words[5 + 8 * frame];
      commit[frame]       = manifest_words[6 + 8 * frame];
      writes[frame]       = manifest_words[7 + 8 * frame];
      core_reset[frame]   = manifest_words[8 + 8 * frame];
      fabric_reset[frame] = manifest_words[9 + 8 * frame];

      if (width[frame] * height[frame] / 16 > MAX_LINES
          || sent[frame] + extras[frame] > MAX_ITEMS
          || extras[frame] > MAX_EXTRA
          || writes[frame] > MAX_WRITES
          || width[frame] % 32 != 0
          || height[frame] % 8 != 0) begin
        $display("BENCH ERROR: frame %0d of %s is beyond the sizes of the testbench", frame, folder);
        problems++;
        continue;
      end

      problems += missing(frame_file(frame, "cur.hex"));
      problems += missing(frame_file(frame, "ref.hex"));
      problems += missing(frame_file(frame, "side.hex"));
      problems += missing(frame_file(frame, $sformatf("out_p%0d.hex", num_pred)));
      problems += missing(frame_file(frame, $sformatf("vec_p%0d.hex", num_pred)));
      if (extras[frame] > 0) begin
        problems += missing(frame_file(frame, "extra.hex"));
      end
      if (commit[frame] != COMMIT_NONE) begin
        problems += missing(frame_file(frame, "regs.hex"));
      end
      if (problems != 0) begin
        continue;
      end

      $readmemh(frame_file(frame, "cur.hex"), current_lines, frame * MAX_LINES);
      $readmemh(frame_file(frame, "ref.hex"), reference_lines, frame * MAX_LINES);
      $readmemh(frame_file(frame, "side.hex"), side_words, frame * MAX_ITEMS);
      $readmemh(frame_file(frame, $sformatf("out_p%0d.hex", num_pred)), expected_beats, frame * 4 * MAX_ITEMS);
      $readmemh(frame_file(frame, $sformatf("vec_p%0d.hex", num_pred)), vector_words, frame * MAX_ITEMS);
      if (extras[frame] > 0) begin
        $readmemh(frame_file(frame, "extra.hex"), extra_beats, frame * 4 * MAX_EXTRA);
      end
      if (commit[frame] != COMMIT_NONE) begin
        $readmemh(frame_file(frame, "regs.hex"), register_words, frame * 2 * MAX_WRITES);
      end
    end

    if (problems == 0 && laps > 1) begin
      problems += repeat_laps(laps);
    end
    return problems;
  endfunction

  // Later laps commit nothing, so the last set must repeat. A reset, an
  // extra block or a late commit would change the frame count of a lap.
  function automatic int repeat_laps(input int laps);
    if (laps * int'(case_frames) > MAX_PLAYED) begin
      $display("BENCH ERROR: %0d laps of %0d frames, the testbench plays at most %0d frames",
               laps, case_frames, MAX_PLAYED);
      return 1;
    end
    for (int frame = 0; frame < int'(case_frames); frame++) begin
      if (core_reset[frame] != NONE || fabric_reset[frame] != NONE || extras[frame] != 0
          || commit[frame] == COMMIT_LATE || (frame > 0 && commit[frame] != COMMIT_NONE)
          || sent[frame] != blocks_wide(frame) * height[frame] / 8) begin
        $display("BENCH ERROR: frame %0d of %s cannot be replayed in laps", frame, folder);
        return 1;
      end
    end

    frame_total = case_frames * laps;
    for (int frame = int'(case_frames); frame < int'(frame_total); frame++) begin
      width[frame]        = width[frame % case_frames];
      height[frame]       = height[frame % case_frames];
      sent[frame]         = sent[frame % case_frames];
      extras[frame]       = 0;
      commit[frame]       = COMMIT_NONE;
      writes[frame]       = 0;
      core_reset[frame]   = NONE;
      fabric_reset[frame] = NONE;
    end
    return 0;
  endfunction

  // Frame of the case that a played frame repeats
  function automatic int case_frame(input int frame);
    return frame % int'(case_frames);
  endfunction

  // ====================================================================
  // Blocks
  // ====================================================================

  function automatic int unsigned blocks_wide(input int frame);
    return width[frame] / 8;
  endfunction

  // Blocks sent, extra blocks included
  function automatic int unsigned items(input int frame);
    return sent[frame] + extras[frame];
  endfunction

  // The block that a core reset cuts has no output
  function automatic int unsigned completed(input int frame);
    if (core_reset[frame] != NONE) begin
      return sent[frame] - 1;
    end
    return sent[frame];
  endfunction

  function automatic int unsigned output_items(input int frame);
    return completed(frame) + extras[frame];
  endfunction

  function automatic logic [31:0] side_word(input int frame, input int item);
    return side_words[case_frame(frame) * MAX_ITEMS + item];
  endfunction

  function automatic logic [31:0] vector_word(input int frame, input int item);
    return vector_words[case_frame(frame) * MAX_ITEMS + item];
  endfunction

  // Beat b holds rows 2b and 2b+1, each the half of one image line
  function automatic logic [127:0] block_beat(input int frame, input int item, input int beat);
    int          bx;
    int          by;
    int          line;
    logic [63:0] rows [2];

    if (item >= int'(sent[frame])) begin
      return extra_beats[case_frame(frame) * 4 * MAX_EXTRA + 4 * (item - int'(sent[frame])) + beat];
    end

    bx = item % int'(blocks_wide(frame));
    by = item / int'(blocks_wide(frame));
    for (int half = 0; half < 2; half++) begin
      line = (8 * by + 2 * beat + half) * int'(width[frame] / 16) + bx / 2;
      if (bx % 2 == 0) begin
        rows[half] = current_lines[case_frame(frame) * MAX_LINES + line][63:0];
      end else begin
        rows[half] = current_lines[case_frame(frame) * MAX_LINES + line][127:64];
      end
    end
    return {rows[1], rows[0]};
  endfunction

  function automatic logic [127:0] expected_beat(input int frame, input int item, input int beat);
    return expected_beats[case_frame(frame) * 4 * MAX_ITEMS + 4 * item + beat];
  endfunction

  // ====================================================================
  // Reference fill
  // ====================================================================

  function automatic int unsigned fill_beats(input int frame);
    return (height[frame] / 8) * (width[frame] / 32) * 48;
  endfunction

  // Band by, double-word column j, band row br, in that order of nesting
  function automatic logic fill_row_inside(input int frame, input int index);
    int columns;
    int by;
    int band_row;
    int y;

    columns  = int'(width[frame] / 32);
    by       = index / (columns * 48);
    band_row = index % 48;
    y        = 8 * by - 20 + band_row;
    return y >= 0 && y < int'(height[frame]);
  endfunction

  function automatic logic [255:0] fill_beat(input int frame, input int index);
    int columns;
    int by;
    int column;
    int band_row;
    int y;
    int line;

    columns  = int'(width[frame] / 32);
    by       = index / (columns * 48);
    column   = (index / 48) % columns;
    band_row = index % 48;
    y        = 8 * by - 20 + band_row;
    line     = case_frame(frame) * MAX_LINES + y * int'(width[frame] / 16) + 2 * column;
    return {reference_lines[line + 1], reference_lines[line]};
  endfunction

  // ====================================================================
  // Expected status
  // ====================================================================

  function automatic logic status_valid(input int frame);
    return status_words[4 * case_frame(frame)] != 0;
  endfunction

  // Each lap adds its frames to the 16-bit count
  function automatic logic [31:0] status_frame_count(input int frame);
    logic [31:0] count;
    count = status_words[4 * case_frame(frame) + 1] + (frame - case_frame(frame));
    return {16'd0, count[15:0]};
  endfunction

  function automatic logic [31:0] status_signature(input int frame);
    return status_words[4 * case_frame(frame) + 2];
  endfunction

  function automatic logic status_mismatch(input int frame);
    return status_words[4 * case_frame(frame) + 3] != 0;
  endfunction

  function automatic logic [11:0] write_address(input int frame, input int index);
    return register_words[case_frame(frame) * 2 * MAX_WRITES + 2 * index][11:0];
  endfunction

  function automatic logic [31:0] write_data(input int frame, input int index);
    return register_words[case_frame(frame) * 2 * MAX_WRITES + 2 * index + 1];
  endfunction

endpackage
