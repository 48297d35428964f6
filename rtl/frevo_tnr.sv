// ----------------------------------------------------------------------
// frevo_tnr.sv
// Frevo-TNR temporal noise reducer top level
// ----------------------------------------------------------------------

module frevo_tnr #(
  parameter int NUM_PRED = tnr_pkg::NUM_PRED_DEFAULT
) (
  input  logic         clk,
  input  logic         rst_n,

  // Block input
  input  logic         blk_valid,
  output logic         blk_ready,
  input  logic [127:0] blk_data,

  // Side-info
  input  logic         side_valid,
  output logic         side_ready,
  input  logic [31:0]  side_data,

  // Reference fill
  input  logic         ref_valid,
  input  logic [255:0] ref_data,
  output logic         ref_credit,

  // Output
  output logic         out_valid,
  input  logic         out_ready,
  output logic [127:0] out_data,

  // AHB-Lite slave
  input  logic         hclk,
  input  logic         hresetn,
  input  logic         hsel,
  input  logic [11:0]  haddr,
  input  logic [1:0]   htrans,
  input  logic         hwrite,
  input  logic [2:0]   hsize,
  input  logic [2:0]   hburst,
  input  logic [3:0]   hprot,
  input  logic [31:0]  hwdata,
  input  logic         hready,
  output logic         hreadyout,
  output logic         hresp,
  output logic [31:0]  hrdata,

  // Test
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // Chains are stitched into the netlist after synthesis
  assign scan_out = '0;

  // ----------------------------------------------------------------------
  // Core reset
  // ----------------------------------------------------------------------

  logic rst_core_n;

  tnr_rst_sync u_rst_sync (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (rst_core_n)
  );

  // ----------------------------------------------------------------------
  // Signals between units
  // ----------------------------------------------------------------------

  // Input buffer
  logic                    frame_start_enable;
  logic                    frame_start_waiting;
  logic                    side_accept;
  logic                    side_accept_frame_start;
  logic [1:0]              side_accept_buffer;
  logic [2:0]              loaded_count;
  logic                    inbuf_empty;
  logic [95:0]             side_words;
  logic                    blend_end;
  logic [1:0]              blend_buffer;
  logic [3:0]              blend_index;
  logic [31:0]             blend_cur;
  logic [1:0]              engine_buffer;
  logic [2:0]              engine_row;
  logic [64*NUM_PRED+63:0] engine_cur;

  // Active set and snapshot
  logic         set_request;
  logic         set_ready;
  logic         set_valid;
  logic         set_taken;
  logic         commit_waiting;
  logic         set_repeat;
  logic [6:0]   set_width_dw;
  logic [8:0]   set_height_blk;
  logic [23:0]  set_thresholds;
  logic [79:0]  set_gain;
  logic [319:0] set_strength;
  logic         snap_valid;
  logic [15:0]  snap_frame_count;
  logic [31:0]  snap_signature;
  logic         snap_mismatch;

  // Reference window
  logic         read_busy_next;
  logic [1:0]   search_band;
  logic [8:0]   search_bx;
  logic         search_any;
  logic         fill_frame_start;
  logic         frame_cut;
  logic [1:0]   fill_band;
  logic [6:0]   fill_cols_done;
  logic         fill_in_frame;
  logic         win_start;
  logic [11:0]  win_col;
  logic [5:0]   win_brow;
  logic         win_half;
  logic [319:0] win_rows;
  logic [1:0]   win_group;
  logic         win_rows_valid;

  // Slot
  logic                block_load;
  logic [31:0]         block_side;
  logic                block_in_frame;
  logic [8:0]          block_x;
  logic [8:0]          block_y;
  logic                slot_go;
  logic [NUM_PRED-1:0] engine_start;
  logic [NUM_PRED-1:0] engine_active;
  logic [1:0]          slot_buffer;
  logic                slot_copy;
  logic                slot_in_frame;
  logic                slot_first;
  logic                slot_last;
  logic [8:0]          slot_x;

  // Engines and decision
  logic [NUM_PRED-1:0]     sad_ready;
  logic [126*NUM_PRED-1:0] sad;
  logic [800*NUM_PRED-1:0] window;
  logic [9*NUM_PRED-1:0]   candidate_mask;
  logic [8*NUM_PRED-1:0]   origin_x;
  logic [6*NUM_PRED-1:0]   origin_y;
  logic                    vector_valid;
  logic [7:0]              vector_x;
  logic [5:0]              vector_y;
  logic [1:0]              decided_count;
  logic [1:0]              copy_pass;
  logic                    vector_write;
  logic [8:0]              vector_write_x;
  logic                    frame_end;
  logic                    outside_end;
  logic [31:0]             signature;
  logic                    copy_read_buffer;
  logic [3:0]              copy_read_index;
  logic [31:0]             copy_read_data;

  // Vector line
  logic       vector_read_request;
  logic [8:0] vector_read_word;
  logic       vector_read_upper;
  logic       upper_valid;
  logic [7:0] upper_x;
  logic [5:0] upper_y;
  logic       upright_valid;
  logic [7:0] upright_x;
  logic [5:0] upright_y;

  // Weight, blend and output
  logic         weight_valid;
  logic [2:0]   weight_row;
  logic [2:0]   weight_column;
  logic         weight_pass;
  logic [5:0]   weight_qp;
  logic         weighted_valid;
  logic [19:0]  weighted_weight;
  logic [31:0]  weighted_current;
  logic [35:0]  weighted_delta;
  logic         blend_valid;
  logic [31:0]  blend_pixels;
  logic [2:0]   out_free;
  logic         out_push;
  logic [127:0] out_push_data;

  // Fabric side
  logic         commit_accept;
  logic         commit_pending;
  logic         commit_busy;
  logic         core_reset_seen;
  logic         status_load;
  logic [15:0]  status_frame_count;
  logic [31:0]  status_signature;
  logic         status_mismatch;
  logic         committed_repeat;
  logic [6:0]   committed_width_dw;
  logic [8:0]   committed_height_blk;
  logic [23:0]  committed_thresholds;
  logic [79:0]  committed_gain;
  logic [319:0] committed_strength;

  // ----------------------------------------------------------------------
  // Input and schedule
  // ----------------------------------------------------------------------

  tnr_inbuf u_inbuf (
    .clk                     (clk),
    .rst_core_n              (rst_core_n),
    .scan_en                 (scan_en),
    .blk_valid               (blk_valid),
    .blk_ready               (blk_ready),
    .blk_data                (blk_data),
    .side_valid              (side_valid),
    .side_ready              (side_ready),
    .side_data               (side_data),
    .frame_start_enable      (frame_start_enable),
    .frame_start_waiting     (frame_start_waiting),
    .side_accept             (side_accept),
    .side_accept_frame_start (side_accept_frame_start),
    .side_accept_buffer      (side_accept_buffer),
    .loaded_count            (loaded_count),
    .empty                   (inbuf_empty),
    .side_words              (side_words),
    .blend_end               (blend_end),
    .engine_buffer           (engine_buffer),
    .engine_row              (engine_row),
    .engine_cur              (engine_cur[63:0]),
    .blend_buffer            (blend_buffer),
    .blend_index             (blend_index),
    .blend_cur               (blend_cur)
  );

  tnr_sched #(
    .NUM_PRED (NUM_PRED)
  ) u_sched (
    .clk                     (clk),
    .rst_core_n              (rst_core_n),
    .frame_start_enable      (frame_start_enable),
    .frame_start_waiting     (frame_start_waiting),
    .side_accept             (side_accept),
    .side_accept_frame_start (side_accept_frame_start),
    .side_accept_buffer      (side_accept_buffer),
    .loaded_count            (loaded_count),
    .inbuf_empty             (inbuf_empty),
    .side_words              (side_words),
    .blend_end               (blend_end),
    .blend_buffer            (blend_buffer),
    .blend_index             (blend_index),
    .set_ready               (set_ready),
    .set_width_dw            (set_width_dw),
    .set_height_blk          (set_height_blk),
    .set_request             (set_request),
    .snap_valid              (snap_valid),
    .snap_frame_count        (snap_frame_count),
    .snap_signature          (snap_signature),
    .snap_mismatch           (snap_mismatch),
    .read_busy_next          (read_busy_next),
    .search_band             (search_band),
    .search_bx               (search_bx),
    .search_any              (search_any),
    .fill_frame_start        (fill_frame_start),
    .frame_cut               (frame_cut),
    .fill_band               (fill_band),
    .fill_cols_done          (fill_cols_done),
    .fill_in_frame           (fill_in_frame),
    .win_half                (win_half),
    .block_load              (block_load),
    .block_side              (block_side),
    .block_in_frame          (block_in_frame),
    .block_x                 (block_x),
    .block_y                 (block_y),
    .slot_go                 (slot_go),
    .engine_start            (engine_start),
    .slot_buffer             (slot_buffer),
    .slot_copy               (slot_copy),
    .slot_in_frame           (slot_in_frame),
    .slot_first              (slot_first),
    .slot_last               (slot_last),
    .slot_x                  (slot_x),
    .vector_read_request     (vector_read_request),
    .vector_read_word        (vector_read_word),
    .vector_read_upper       (vector_read_upper),
    .decided_count           (decided_count),
    .copy_pass               (copy_pass),
    .frame_end               (frame_end),
    .outside_end             (outside_end),
    .signature               (signature),
    .copy_read_buffer        (copy_read_buffer),
    .copy_read_index         (copy_read_index),
    .weight_valid            (weight_valid),
    .weight_row              (weight_row),
    .weight_column           (weight_column),
    .weight_pass             (weight_pass),
    .weight_qp               (weight_qp),
    .blend_valid             (blend_valid),
    .blend_pixels            (blend_pixels),
    .out_free                ({1'b0, out_free}),
    .out_push                (out_push),
    .out_push_data           (out_push_data)
  );

  // ----------------------------------------------------------------------
  // Predictors and reference window
  // ----------------------------------------------------------------------

  tnr_pred #(
    .NUM_PRED (NUM_PRED)
  ) u_pred (
    .clk            (clk),
    .rst_core_n     (rst_core_n),
    .block_load     (block_load),
    .block_side     (block_side),
    .block_in_frame (block_in_frame),
    .block_x        (block_x),
    .block_y        (block_y),
    .width_dw       (set_width_dw),
    .height_blk     (set_height_blk),
    .engine_start   (engine_start),
    .upper_valid    (upper_valid),
    .upper_x        (upper_x),
    .upper_y        (upper_y),
    .upright_valid  (upright_valid),
    .upright_x      (upright_x),
    .upright_y      (upright_y),
    .left_valid     (vector_valid),
    .left_x         (vector_x),
    .left_y         (vector_y),
    .win_start      (win_start),
    .win_col        (win_col),
    .win_brow       (win_brow),
    .engine_active  (engine_active),
    .candidate_mask (candidate_mask),
    .origin_x       (origin_x),
    .origin_y       (origin_y)
  );

  tnr_refwin u_refwin (
    .clk              (clk),
    .rst_core_n       (rst_core_n),
    .scan_en          (scan_en),
    .ref_valid        (ref_valid),
    .ref_data         (ref_data),
    .ref_credit       (ref_credit),
    .fill_frame_start (fill_frame_start),
    .frame_cut        (frame_cut),
    .frame_width_dw   (set_width_dw),
    .frame_height_blk (set_height_blk),
    .search_any       (search_any),
    .search_band      (search_band),
    .search_bx        (search_bx),
    .read_busy_next   (read_busy_next),
    .win_start        (win_start),
    .win_col          (win_col),
    .win_brow         (win_brow),
    .win_half         (win_half),
    .win_rows         (win_rows),
    .win_group        (win_group),
    .win_rows_valid   (win_rows_valid),
    .fill_band        (fill_band),
    .fill_cols_done   (fill_cols_done),
    .fill_in_frame    (fill_in_frame)
  );

  tnr_vecbuf u_vecbuf (
    .clk           (clk),
    .rst_core_n    (rst_core_n),
    .slot_go       (slot_go),
    .read_request  (vector_read_request),
    .read_word     (vector_read_word),
    .read_upper    (vector_read_upper),
    .upper_valid   (upper_valid),
    .upper_x       (upper_x),
    .upper_y       (upper_y),
    .upright_valid (upright_valid),
    .upright_x     (upright_x),
    .upright_y     (upright_y),
    .write_request (vector_write),
    .write_word    (vector_write_x),
    .write_valid   (vector_valid),
    .write_x       (vector_x),
    .write_y       (vector_y)
  );

  // ----------------------------------------------------------------------
  // SAD engines and decision
  // ----------------------------------------------------------------------

  // Engine k takes the current rows of engine k-1 three cycles later, so
  // only engine 0 reads the input buffer
  for (genvar k = 0; k < NUM_PRED; k++) begin : g_engine
    logic [1:0] cur_buffer;
    logic [2:0] cur_row_index;

    if (k == 0) begin : g_first
      assign engine_buffer = cur_buffer;
      assign engine_row    = cur_row_index;
    end

    tnr_sad u_sad (
      .clk             (clk),
      .rst_core_n      (rst_core_n),
      .scan_en         (scan_en),
      .start           (engine_start[k]),
      .active          (engine_active[k]),
      .start_buffer    (slot_buffer),
      .win_rows        (win_rows),
      .cur_buffer      (cur_buffer),
      .cur_row_index   (cur_row_index),
      .cur_row         (engine_cur[64*k +: 64]),
      .cur_row_delayed (engine_cur[64*(k+1) +: 64]),
      .sad_ready       (sad_ready[k]),
      .sad             (sad[126*k +: 126]),
      .window          (window[800*k +: 800])
    );
  end

  tnr_decide #(
    .NUM_PRED (NUM_PRED)
  ) u_decide (
    .clk              (clk),
    .rst_core_n       (rst_core_n),
    .scan_en          (scan_en),
    .sad_ready        (sad_ready),
    .sad              (sad),
    .window           (window),
    .candidate_mask   (candidate_mask),
    .origin_x         (origin_x),
    .origin_y         (origin_y),
    .block_copy       (slot_copy),
    .block_in_frame   (slot_in_frame),
    .block_first      (slot_first),
    .block_last       (slot_last),
    .block_x          (slot_x),
    .vector_valid     (vector_valid),
    .vector_x         (vector_x),
    .vector_y         (vector_y),
    .decided_count    (decided_count),
    .copy_pass        (copy_pass),
    .vector_write     (vector_write),
    .vector_write_x   (vector_write_x),
    .frame_end        (frame_end),
    .outside_end      (outside_end),
    .signature        (signature),
    .copy_read_buffer (copy_read_buffer),
    .copy_read_index  (copy_read_index),
    .copy_read_data   (copy_read_data)
  );

  // ----------------------------------------------------------------------
  // Weight, blend and output
  // ----------------------------------------------------------------------

  tnr_weight u_weight (
    .clk           (clk),
    .rst_core_n    (rst_core_n),
    .in_valid      (weight_valid),
    .in_current    (blend_cur),
    .in_reference  (copy_read_data),
    .in_row        (weight_row),
    .in_column     (weight_column),
    .in_pass       (weight_pass),
    .in_qp         (weight_qp),
    .thresholds    (set_thresholds),
    .gain          (set_gain),
    .strength      (set_strength),
    .out_valid     (weighted_valid),
    .out_weight    (weighted_weight),
    .out_current   (weighted_current),
    .out_delta     (weighted_delta)
  );

  tnr_blend u_blend (
    .clk          (clk),
    .rst_core_n   (rst_core_n),
    .in_valid     (weighted_valid),
    .in_current   (weighted_current),
    .in_delta     (weighted_delta),
    .in_weight    (weighted_weight),
    .out_valid    (blend_valid),
    .out_pixels   (blend_pixels)
  );

  tnr_outbuf u_outbuf (
    .clk        (clk),
    .rst_core_n (rst_core_n),
    .scan_en    (scan_en),
    .push       (out_push),
    .push_data  (out_push_data),
    .free       (out_free),
    .out_valid  (out_valid),
    .out_ready  (out_ready),
    .out_data   (out_data)
  );

  // ----------------------------------------------------------------------
  // Fabric interface
  // ----------------------------------------------------------------------

  tnr_cfgsync u_cfgsync (
    .clk                  (clk),
    .rst_core_n           (rst_core_n),
    .core_rst_n_raw       (rst_n),
    .scan_en              (scan_en),
    .set_request          (set_request),
    .set_ready            (set_ready),
    .set_valid            (set_valid),
    .set_taken            (set_taken),
    .commit_waiting       (commit_waiting),
    .set_repeat           (set_repeat),
    .set_width_dw         (set_width_dw),
    .set_height_blk       (set_height_blk),
    .set_thresholds       (set_thresholds),
    .set_gain             (set_gain),
    .set_strength         (set_strength),
    .snap_valid           (snap_valid),
    .snap_frame_count     (snap_frame_count),
    .snap_signature       (snap_signature),
    .snap_mismatch        (snap_mismatch),
    .hclk                 (hclk),
    .hresetn              (hresetn),
    .commit_accept        (commit_accept),
    .commit_pending       (commit_pending),
    .commit_busy          (commit_busy),
    .core_reset_seen      (core_reset_seen),
    .status_load          (status_load),
    .status_frame_count   (status_frame_count),
    .status_signature     (status_signature),
    .status_mismatch      (status_mismatch),
    .committed_repeat     (committed_repeat),
    .committed_width_dw   (committed_width_dw),
    .committed_height_blk (committed_height_blk),
    .committed_thresholds (committed_thresholds),
    .committed_gain       (committed_gain),
    .committed_strength   (committed_strength)
  );

  tnr_ahb u_ahb (
    .hclk                 (hclk),
    .hresetn              (hresetn),
    .scan_en              (scan_en),
    .hsel                 (hsel),
    .haddr                (haddr),
    .htrans               (htrans),
    .hwrite               (hwrite),
    .hwdata               (hwdata),
    .hready               (hready),
    .hreadyout            (hreadyout),
    .hresp                (hresp),
    .hrdata               (hrdata),
    .commit_accept        (commit_accept),
    .commit_pending       (commit_pending),
    .commit_busy          (commit_busy),
    .core_reset_seen      (core_reset_seen),
    .status_load          (status_load),
    .status_frame_count   (status_frame_count),
    .status_signature     (status_signature),
    .status_mismatch      (status_mismatch),
    .committed_repeat     (committed_repeat),
    .committed_width_dw   (committed_width_dw),
    .committed_height_blk (committed_height_blk),
    .committed_thresholds (committed_thresholds),
    .committed_gain       (committed_gain),
    .committed_strength   (committed_strength)
  );

endmodule
