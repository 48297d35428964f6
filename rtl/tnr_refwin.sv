// ----------------------------------------------------------------------
// tnr_refwin.sv
// Reference window banks, fill buffer and window reads
// ----------------------------------------------------------------------

module tnr_refwin
  import tnr_pkg::*;
(
  input  logic         clk,
  input  logic         rst_core_n,
  input  logic         scan_en,

  // Reference fill
  input  logic         ref_valid,
  input  logic [255:0] ref_data,
  output logic         ref_credit,

  // Frame control, sizes stable from fill_frame_start to the next boundary
  input  logic         fill_frame_start,
  input  logic         frame_cut,
  input  logic [6:0]   frame_width_dw,
  input  logic [8:0]   frame_height_blk,

  // Search position and slot read cycles
  input  logic         search_any,
  input  logic [1:0]   search_band,
  input  logic [8:0]   search_bx,
  input  logic         read_busy_next,

  // Window request in cycle A-1, which must be a cycle with read_busy_next
  input  logic         win_start,
  input  logic [11:0]  win_col,
  input  logic [5:0]   win_brow,
  input  logic         win_half,

  // Window rows in cycles A+1 to A+3, 0 in other cycles and in rows 2 and 3
  // of group 2
  output logic [319:0] win_rows,
  output logic [1:0]   win_group,
  output logic         win_rows_valid,

  // Fill progress, registered. A block of band g (mod 4) that reads
  // double-word columns 0 to n may start when fill_in_frame is 1 and either
  // (fill_band - g) mod 4 is 1 or 2, or fill_band equals g and
  // fill_cols_done > n. fill_cols_done counts the leading columns of
  // fill_band whose 48 rows are written, and a completed band moves
  // fill_band on with a count of 0. fill_frame_start sets fill_band to the
  // new frame's first band (search_band + 1, or 0 before any slot) and
  // fill_in_frame to 1, and frame_cut clears fill_in_frame.
  output logic [1:0]   fill_band,
  output logic [6:0]   fill_cols_done,
  output logic         fill_in_frame
);

  localparam int PAIRS     = 4;
  localparam int BANKS     = 8;
  localparam int DEPTH     = FILL_ENTRIES / PAIRS;
  localparam int LAST_ROW  = BAND_ROWS - 1;
  localparam int LAST_QUAD = BAND_ROWS / 4 - 1;

  localparam logic [1:0] ARRIVE_WAIT    = 2'd0;
  localparam logic [1:0] ARRIVE_OPEN    = 2'd1;
  localparam logic [1:0] ARRIVE_DISCARD = 2'd2;

  // ----------------------------------------------------------------------
  // Beat input register
  // ----------------------------------------------------------------------

  logic         beat_valid;
  logic [255:0] beat_data;
  logic         beat_clock;

  tnr_icg u_beat_icg (
    .clk         (clk),
    .enable      (ref_valid),
    .test_enable (scan_en),
    .gclk        (beat_clock)
  );

  always_ff @(posedge beat_clock) begin
    beat_data <= ref_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= ref_valid;
    end
  end

  // ----------------------------------------------------------------------
  // Arrival position by frame
  // ----------------------------------------------------------------------

  // Beats that arrive before their frame's fill_frame_start wait as
  // unlabelled beats (ARRIVE_WAIT). They are at most one buffer, so they
  // all lie in column 0 of the first band and need no frame size, and the
  // size is taken at the pulse.

  logic [1:0] arrive_mode;
  logic       arrive_open_pending;
  logic [5:0] arrive_row;
  logic [6:0] arrive_col;
  logic [8:0] arrive_block_row;
  logic [1:0] arrive_band;
  logic [1:0] arrive_depth;
  logic [6:0] arrive_width;
  logic [8:0] arrive_height;

  logic [1:0] new_band;
  logic [1:0] mode_now;
  logic [1:0] band_now;
  logic       open_pending_now;
  logic       row_last;
  logic       col_last;
  logic       block_row_last;

  assign new_band = search_any ? search_band + 2'd1 : 2'd0;

  always_comb begin
    mode_now = arrive_mode;
    band_now = arrive_band;

    if (arrive_mode == ARRIVE_WAIT && fill_frame_start) begin
      mode_now = ARRIVE_OPEN;
      band_now = new_band;
    end

    if (arrive_mode == ARRIVE_OPEN && frame_cut) begin
      mode_now = ARRIVE_DISCARD;
    end

    open_pending_now = arrive_open_pending || (fill_frame_start && mode_now == ARRIVE_DISCARD);
    row_last = arrive_row == 6'(LAST_ROW);
    col_last = arrive_col == arrive_width - 7'd1;
    block_row_last = arrive_block_row == arrive_height - 9'd1;
  end

  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      arrive_mode <= ARRIVE_WAIT;
      arrive_open_pending <= 1'b0;
      arrive_row <= '0;
      arrive_col <= '0;
      arrive_block_row <= '0;
      arrive_band <= '0;
      arrive_depth <= '0;
    end else begin
      arrive_mode <= mode_now;
      arrive_open_pending <= open_pending_now;

      if (fill_frame_start) begin
        arrive_band <= new_band;
      end

      if (beat_valid && arrive_row[1:0] == 2'd3) begin
        arrive_depth <= arrive_depth == 2'(DEPTH - 1) ? 2'd0 : arrive_depth + 2'd1;
      end

      // Position of the next beat
      if (beat_valid) begin
        if (mode_now == ARRIVE_WAIT || !row_last) begin
          arrive_row <= arrive_row + 6'd1;
        end else begin
          arrive_row <= '0;
          if (!col_last) begin
            arrive_col <= arrive_col + 7'd1;
          end else begin
            arrive_col <= '0;
            if (!block_row_last) begin
              arrive_block_row <= arrive_block_row + 9'd1;
              if (mode_now == ARRIVE_OPEN) begin
                arrive_band <= band_now + 2'd1;
              end
            end else begin
              arrive_block_row <= '0;
              arrive_open_pending <= 1'b0;
              if (mode_now == ARRIVE_DISCARD && open_pending_now) begin
                arrive_mode <= ARRIVE_OPEN;
              end else begin
                arrive_mode <= ARRIVE_WAIT;
              end
            end
          end
        end
      end
    end
  end

  // Frame size of the frame in arrival
  always_ff @(posedge clk) begin
    if (arrive_mode == ARRIVE_WAIT && fill_frame_start) begin
      arrive_width <= frame_width_dw;
      arrive_height <= frame_height_blk;
    end else if (beat_valid && mode_now == ARRIVE_DISCARD && open_pending_now && row_last && col_last && block_row_last) begin
      arrive_width <= frame_width_dw;
      arrive_height <= frame_height_blk;
    end
  end

  // ----------------------------------------------------------------------
  // Search position view
  // ----------------------------------------------------------------------

  // Registered one cycle late, which only delays a release. Column j of the
  // latest block's band may be written once search_bx >= 4*j - 19. Before
  // the first slot after a reset both halves are unused, so bands 0 and 1
  // may be written.

  logic       search_seen;
  logic [1:0] search_band_view;
  logic [6:0] release_limit;
  logic [8:0] release_sum;

  assign release_sum = search_bx + 9'd19;

  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      search_seen <= 1'b0;
      search_band_view <= '0;
      release_limit <= '0;
    end else begin
      search_seen <= search_any;
      search_band_view <= search_band;
      release_limit <= release_sum[8:2];
    end
  end

  // ----------------------------------------------------------------------
  // Window read sequencer
  // ----------------------------------------------------------------------

  // Group 0 is set up from the request in cycle A-1. Groups 1 and 2 step
  // the row field of the address registers, which hold the previous group.

  logic [1:0] read_step;
  logic       issue_valid;
  logic [1:0] issue_group;
  logic [4:0] issue_shift;
  logic [1:0] issue_phase;
  logic       data_valid;
  logic [1:0] data_group;

  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      read_step <= '0;
      issue_valid <= 1'b0;
      issue_group <= '0;
      data_valid <= 1'b0;
      data_group <= '0;
    end else begin
      if (win_start) begin
        read_step <= 2'd1;
        issue_valid <= 1'b1;
        issue_group <= 2'd0;
      end else if (read_step == 2'd1) begin
        read_step <= 2'd2;
        issue_group <= 2'd1;
      end else if (read_step == 2'd2) begin
        read_step <= 2'd0;
        issue_group <= 2'd2;
      end else begin
        issue_valid <= 1'b0;
      end

      data_valid <= issue_valid;
      data_group <= issue_group;
    end
  end

  always_ff @(posedge clk) begin
    if (win_start) begin
      issue_shift <= win_col[4:0];
      issue_phase <= win_brow[1:0];
    end
  end

  // Ring slots of the first group. The odd word of a span is always in
  // slot origin[7:5], the even word one slot on when the span starts in an
  // odd word.

  logic [2:0] even_slot;
  logic [2:0] odd_slot;
  logic       write_slot_free;

  assign even_slot = win_col[7:5] + 3'(win_col[4]);
  assign odd_slot = win_col[7:5];
  assign write_slot_free = !read_busy_next && read_step == 2'd0;

  // ----------------------------------------------------------------------
  // Bank pairs
  // ----------------------------------------------------------------------

  // Beat i of the stream goes to pair i mod 4, which is its band row mod 4
  // because a column has 48 rows, so each pair keeps its own three entries.
  // Every interlock holds a whole column from its first row, so no head
  // passes an older beat that waits, and the retired beats always form a
  // prefix of the stream. A returned credit therefore frees the entry that
  // the next beat will use, and a column is complete when its row 47 is.

  logic [BANKS-1:0][7:0]   bank_address;
  logic [BANKS-1:0]        bank_enable;
  logic [BANKS-1:0]        bank_write;
  logic [BANKS-1:0][127:0] bank_write_data;
  logic [BANKS-1:0][127:0] bank_read;

  logic [PAIRS-1:0]        retire;
  logic [PAIRS-1:0]        write_pair;
  logic [PAIRS-1:0][319:0] pair_rows;
  logic                    last_pair_done;
  logic                    last_pair_band_end;
  logic [1:0]              last_pair_band;
  logic [6:0]              last_pair_col;
  logic [2:0]              retire_count;

  for (genvar p = 0; p < PAIRS; p++) begin : g_pair
    logic                    arrive_here;
    logic [DEPTH-1:0]        valid;
    logic [DEPTH-1:0]        current;
    logic [DEPTH-1:0]        discard;
    logic [DEPTH-1:0]        band_end;
    logic [DEPTH-1:0][1:0]   band;
    logic [DEPTH-1:0][6:0]   col;
    logic [DEPTH-1:0][3:0]   quad;
    logic [DEPTH-1:0][255:0] data;
    logic [1:0]              head;

    assign arrive_here = beat_valid && arrive_row[1:0] == 2'(p);

    // Entry data
    for (genvar d = 0; d < DEPTH; d++) begin : g_entry
      logic         entry_clock;
      logic [255:0] word;

      tnr_icg u_entry_icg (
        .clk         (clk),
        .enable      (arrive_here && arrive_depth == 2'(d)),
        .test_enable (scan_en),
        .gclk        (entry_clock)
      );

      always_ff @(posedge entry_clock) begin
        word <= beat_data;
      end

      assign data[d] = word;
    end

    // Entry state
    always_ff @(posedge clk) begin
      if (!rst_core_n) begin
        valid <= '0;
        current <= '0;
        discard <= '0;
      end else begin
        for (int d = 0; d < DEPTH; d++) begin
          if (arrive_here && arrive_depth == 2'(d)) begin
            valid[d] <= 1'b1;
            current[d] <= mode_now == ARRIVE_OPEN;
            discard[d] <= mode_now == ARRIVE_DISCARD;
          end else begin
            if (retire[p] && head == 2'(d)) begin
              valid[d] <= 1'b0;
            end

            if (frame_cut && current[d]) begin
              current[d] <= 1'b0;
              discard[d] <= 1'b1;
            end

            if (fill_frame_start && valid[d] && !current[d] && !discard[d]) begin
              current[d] <= 1'b1;
            end
          end
        end
      end
    end

    // Entry position
    always_ff @(posedge clk) begin
      for (int d = 0; d < DEPTH; d++) begin
        if (arrive_here && arrive_depth == 2'(d)) begin
          band[d] <= band_now;
          col[d] <= arrive_col;
          quad[d] <= arrive_row[5:2];
          band_end[d] <= mode_now != ARRIVE_WAIT && row_last && col_last;
        end else if (fill_frame_start && !current[d] && !discard[d]) begin
          band[d] <= new_band;
        end
      end
    end

    // Interlocks of every entry, so that the head pointer selects only
    // the result
    logic [DEPTH-1:0] half_free;
    logic [DEPTH-1:0] released;
    logic [DEPTH-1:0] write_ready;
    logic [DEPTH-1:0] discard_ready;

    always_comb begin
      for (int d = 0; d < DEPTH; d++) begin
        logic [1:0] band_number;
        logic [1:0] band_ahead;
        logic [6:0] column;

        band_number = band[d];
        band_ahead = band_number - search_band_view;
        column = col[d];
        half_free[d] = search_seen ? band_ahead[1] == 1'b0 : band_number[1] == 1'b0;
        released[d] = column[6:3] == 4'd0 || (search_seen && band_ahead == 2'd0 && column <= release_limit);
        write_ready[d] = valid[d] && current[d] && half_free[d] && released[d];
        discard_ready[d] = valid[d] && discard[d];
      end
    end

    // Oldest entry
    logic         head_band_end;
    logic [1:0]   head_band;
    logic [6:0]   head_col;
    logic [3:0]   head_quad;
    logic [255:0] head_data;

    assign head_band_end = band_end[head];
    assign head_band = band[head];
    assign head_col = col[head];
    assign head_quad = quad[head];
    assign head_data = data[head];
    assign write_pair[p] = write_ready[head] && write_slot_free;
    assign retire[p] = write_pair[p] || discard_ready[head];

    always_ff @(posedge clk) begin
      if (!rst_core_n) begin
        head <= '0;
      end else if (retire[p]) begin
        head <= head == 2'(DEPTH - 1) ? 2'd0 : head + 2'd1;
      end
    end

    if (p == PAIRS - 1) begin : g_last_row
      assign last_pair_done = write_pair[p] && head_quad == 4'(LAST_QUAD);
      assign last_pair_band_end = head_band_end;
      assign last_pair_band = head_band;
      assign last_pair_col = head_col;
    end

    // Write data beside the pair
    logic         write_clock;
    logic [255:0] write_data;

    tnr_icg u_write_icg (
      .clk         (clk),
      .enable      (write_pair[p]),
      .test_enable (scan_en),
      .gclk        (write_clock)
    );

    always_ff @(posedge write_clock) begin
      write_data <= head_data;
    end

    assign bank_write_data[2 * p] = write_data[127:0];
    assign bank_write_data[2 * p + 1] = write_data[255:128];

    // Address and control registers of the even and odd bank. The origin
    // path passes only the row carry, the slot add and the last mux.
    logic [3:0]      first_quad;
    logic            last_group_row;
    logic [1:0][7:0] address;
    logic [1:0][7:0] first_address;
    logic [1:0][7:0] next_address;
    logic            next_enable;
    logic            next_write;
    logic [1:0]      enable;
    logic [1:0]      write;

    assign first_quad = win_brow[5:2] + 4'(2'(p) < win_brow[1:0]);
    assign first_address[0] = {win_half, first_quad, even_slot};
    assign first_address[1] = {win_half, first_quad, odd_slot};
    assign last_group_row = 2'(2'(p) - issue_phase) < 2'd2;

    always_comb begin
      if (read_step != 2'd0) begin
        next_address[0] = {address[0][7], address[0][6:3] + 4'd1, address[0][2:0]};
        next_address[1] = {address[1][7], address[1][6:3] + 4'd1, address[1][2:0]};
        next_enable = read_step == 2'd1 || last_group_row;
        next_write = 1'b0;
      end else begin
        next_address[0] = {head_band[0], head_quad, head_col[2:0]};
        next_address[1] = {head_band[0], head_quad, head_col[2:0]};
        next_enable = write_pair[p];
        next_write = write_pair[p];
      end
    end

    always_ff @(posedge clk) begin
      address[0] <= win_start ? first_address[0] : next_address[0];
      address[1] <= win_start ? first_address[1] : next_address[1];
    end

    always_ff @(posedge clk) begin
      if (!rst_core_n) begin
        enable <= '0;
        write <= '0;
      end else if (win_start) begin
        enable <= 2'b11;
        write <= 2'b00;
      end else begin
        enable <= {2{next_enable}};
        write <= {2{next_write}};
      end
    end

    assign bank_address[2 * p] = address[0];
    assign bank_address[2 * p + 1] = address[1];
    assign bank_enable[2 * p +: 2] = enable;
    assign bank_write[2 * p +: 2] = write;

    // Extractor and row selects, decoded a cycle ahead into registers of
    // this pair so that the bank read path sees local one-hot selects only.
    // They load when the pair is read, which also keeps them apart in
    // synthesis, and a pair that is not read drives no row.
    logic       read_here;
    logic [3:0] coarse_select;
    logic [7:0] fine_select;
    logic [3:0] row_select;

    assign read_here = enable[0] && !write[0];

    always_ff @(posedge clk) begin
      if (read_here) begin
        coarse_select <= 4'b0001 << issue_shift[4:3];
        fine_select <= 8'b0000_0001 << issue_shift[2:0];
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_core_n) begin
        row_select <= '0;
      end else if (read_here) begin
        row_select <= 4'b0001 << 2'(2'(p) - issue_phase);
      end else begin
        row_select <= '0;
      end
    end

    // Row extractor. The even word holds columns 0 to 15 of a double-word
    // and the odd word columns 16 to 31, so window pixel j is pixel
    // (origin + j) mod 32 of the pair, whichever word comes first. A coarse
    // rotation by 0, 8, 16 or 24 and a fine one by 0 to 7 are AND-OR muxes.
    logic [255:0] pixels;
    logic [135:0] coarse;
    logic [79:0]  fine;

    assign pixels = {bank_read[2 * p + 1], bank_read[2 * p]};

    always_comb begin
      for (int m = 0; m < 17; m++) begin
        coarse[8 * m +: 8] = '0;
        for (int c = 0; c < 4; c++) begin
          coarse[8 * m +: 8] = coarse[8 * m +: 8] | ({8{coarse_select[c]}} & pixels[8 * ((m + 8 * c) % 32) +: 8]);
        end
      end

      for (int m = 0; m < 10; m++) begin
        fine[8 * m +: 8] = '0;
        for (int f = 0; f < 8; f++) begin
          fine[8 * m +: 8] = fine[8 * m +: 8] | ({8{fine_select[f]}} & coarse[8 * (m + f) +: 8]);
        end
      end

      for (int i = 0; i < 4; i++) begin
        pair_rows[p][80 * i +: 80] = {80{row_select[i]}} & fine;
      end
    end
  end

  assign retire_count = 3'(retire[0]) + 3'(retire[1]) + 3'(retire[2]) + 3'(retire[3]);

  // ----------------------------------------------------------------------
  // Banks
  // ----------------------------------------------------------------------

  // Bank {row[1:0], word[0]}: pair p holds band rows 4*q + p, the even
  // word in bank 2p and the odd word in bank 2p+1
  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    tnr_sram_bank u_bank (
      .clk          (clk),
      .chip_enable  (bank_enable[b]),
      .write_enable (bank_write[b]),
      .address      (bank_address[b]),
      .write_data   (bank_write_data[b]),
      .read_data    (bank_read[b])
    );
  end

  // ----------------------------------------------------------------------
  // Row rotator
  // ----------------------------------------------------------------------

  // Pair p serves window row (p - origin) mod 4 of a group, chosen by its
  // own row select, so the rotator is an OR of the four pairs
  assign win_rows = pair_rows[0] | pair_rows[1] | pair_rows[2] | pair_rows[3];

  assign win_group = data_group;
  assign win_rows_valid = data_valid;

  // ----------------------------------------------------------------------
  // Fill progress
  // ----------------------------------------------------------------------

  // A column counts as done in the cycle that decides the write of its row
  // 47, one cycle before the bank write. A window read that starts on it has
  // its first address cycle at least one cycle after that write.

  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      fill_band <= '0;
      fill_cols_done <= '0;
      fill_in_frame <= 1'b0;
    end else if (fill_frame_start) begin
      fill_band <= new_band;
      fill_cols_done <= '0;
      fill_in_frame <= 1'b1;
    end else begin
      if (frame_cut) begin
        fill_in_frame <= 1'b0;
      end

      if (last_pair_done) begin
        if (last_pair_band_end) begin
          fill_band <= last_pair_band + 2'd1;
          fill_cols_done <= '0;
        end else begin
          fill_band <= last_pair_band;
          fill_cols_done <= last_pair_col + 7'd1;
        end
      end
    end
  end

  // ----------------------------------------------------------------------
  // Credits
  // ----------------------------------------------------------------------

  // The retire count is registered first and counted as owed a cycle
  // later, to keep the adder out of the write decision path.

  logic [6:0] credit_hold;
  logic [3:0] credit_owed;
  logic [2:0] retired;
  logic [3:0] owed_now;
  logic       credit_send;

  assign owed_now = credit_owed + 4'(retired);
  assign credit_send = credit_hold == 7'(CREDIT_DELAY) && owed_now != 4'd0;

  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      credit_hold <= '0;
      credit_owed <= 4'(FILL_ENTRIES);
      retired <= '0;
      ref_credit <= 1'b0;
    end else begin
      if (credit_hold != 7'(CREDIT_DELAY)) begin
        credit_hold <= credit_hold + 7'd1;
      end

      retired <= retire_count;
      credit_owed <= owed_now - 4'(credit_send);
      ref_credit <= credit_send;
    end
  end

endmodule
