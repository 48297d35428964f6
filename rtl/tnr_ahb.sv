// ----------------------------------------------------------------------
// tnr_ahb.sv
// AHB-Lite slave and register file
// ----------------------------------------------------------------------

// hsize, hburst and hprot do not change an access and are not connected.
module tnr_ahb (
  input  logic         hclk,
  input  logic         hresetn,
  input  logic         scan_en,

  input  logic         hsel,
  input  logic [11:0]  haddr,
  input  logic [1:0]   htrans,
  input  logic         hwrite,
  input  logic [31:0]  hwdata,
  input  logic         hready,
  output logic         hreadyout,
  output logic         hresp,
  output logic [31:0]  hrdata,

  output logic         commit_accept,
  input  logic         commit_pending,
  input  logic         commit_busy,
  input  logic         core_reset_seen,

  input  logic         status_load,
  input  logic [15:0]  status_frame_count,
  input  logic [31:0]  status_signature,
  input  logic         status_mismatch,

  output logic         committed_repeat,
  output logic [6:0]   committed_width_dw,
  output logic [8:0]   committed_height_blk,
  output logic [23:0]  committed_thresholds,
  output logic [79:0]  committed_gain,
  output logic [319:0] committed_strength
);

  localparam logic [31:0] BLOCK_ID = 32'h464E_5452;

  // Word addresses
  localparam logic [9:0] ADDRESS_ID          = 10'h000;
  localparam logic [9:0] ADDRESS_CONTROL     = 10'h001;
  localparam logic [9:0] ADDRESS_STATUS      = 10'h002;
  localparam logic [9:0] ADDRESS_FRAME_SIZE  = 10'h003;
  localparam logic [9:0] ADDRESS_THRESHOLDS  = 10'h004;
  localparam logic [9:0] ADDRESS_SET_CONTROL = 10'h005;
  localparam logic [9:0] ADDRESS_FRAME_COUNT = 10'h006;
  localparam logic [9:0] ADDRESS_SIGNATURE   = 10'h007;

  // Frame size limits in width / 32 and height / 8
  localparam logic [6:0] WIDTH_MIN  = 7'd2;
  localparam logic [6:0] WIDTH_MAX  = 7'd120;
  localparam logic [8:0] HEIGHT_MIN = 9'd2;
  localparam logic [8:0] HEIGHT_MAX = 9'd270;

  assign hreadyout = 1'b1;
  assign hresp     = 1'b0;

  // ----------------------------------------------------------------------
  // Address phase
  // ----------------------------------------------------------------------

  logic       data_valid;
  logic       data_write;
  logic [9:0] data_address;

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      data_valid   <= 1'b0;
      data_write   <= 1'b0;
      data_address <= 10'd0;
    end else begin
      data_valid <= hready & hsel & htrans[1];

      if (hready) begin
        data_write   <= hwrite;
        data_address <= haddr[11:2];
      end
    end
  end

  // ----------------------------------------------------------------------
  // Data phase decode
  // ----------------------------------------------------------------------

  logic write_enable;
  logic read_enable;
  logic write_control;
  logic write_status;
  logic write_frame_size;
  logic write_thresholds;
  logic write_set_control;
  logic write_gain;
  logic write_strength;

  assign write_enable      = data_valid & data_write;
  assign read_enable       = data_valid & !data_write;
  assign write_control     = write_enable & (data_address == ADDRESS_CONTROL);
  assign write_status      = write_enable & (data_address == ADDRESS_STATUS);
  assign write_frame_size  = write_enable & (data_address == ADDRESS_FRAME_SIZE);
  assign write_thresholds  = write_enable & (data_address == ADDRESS_THRESHOLDS);
  assign write_set_control = write_enable & (data_address == ADDRESS_SET_CONTROL);
  assign write_gain        = write_enable & (data_address[9:4] == 6'h02);
  assign write_strength    = write_enable & (data_address[9:6] == 4'h1);

  // ----------------------------------------------------------------------
  // Shadow registers
  // ----------------------------------------------------------------------

  logic             shadow_repeat;
  logic [6:0]       shadow_width_dw;
  logic [8:0]       shadow_height_blk;
  logic [23:0]      shadow_thresholds;
  logic [15:0][4:0] shadow_gain;
  logic [63:0][4:0] shadow_strength;

  // The gated groups also need their clock to take the reset
  logic setup_clock;

  tnr_icg u_setup_icg (
    .clk         (hclk),
    .enable      (!hresetn | write_frame_size | write_thresholds | write_set_control),
    .test_enable (scan_en),
    .gclk        (setup_clock)
  );

  always_ff @(posedge setup_clock) begin
    if (!hresetn) begin
      shadow_repeat     <= 1'b0;
      shadow_width_dw   <= 7'd0;
      shadow_height_blk <= 9'd0;
      shadow_thresholds <= 24'd0;
    end else begin
      if (write_frame_size) begin
        shadow_width_dw   <= hwdata[11:5];
        shadow_height_blk <= hwdata[27:19];
      end

      if (write_thresholds) begin
        shadow_thresholds <= hwdata[23:0];
      end

      if (write_set_control) begin
        shadow_repeat <= hwdata[0];
      end
    end
  end

  logic gain_clock;

  tnr_icg u_gain_icg (
    .clk         (hclk),
    .enable      (!hresetn | write_gain),
    .test_enable (scan_en),
    .gclk        (gain_clock)
  );

  always_ff @(posedge gain_clock) begin
    if (!hresetn) begin
      shadow_gain <= '0;
    end else if (write_gain) begin
      shadow_gain[data_address[3:0]] <= hwdata[4:0];
    end
  end

  // Strength in four groups of 16 entries
  for (genvar group = 0; group < 4; group++) begin : g_strength
    logic group_write;
    logic group_clock;

    assign group_write = write_strength & (data_address[5:4] == 2'(group));

    tnr_icg u_strength_icg (
      .clk         (hclk),
      .enable      (!hresetn | group_write),
      .test_enable (scan_en),
      .gclk        (group_clock)
    );

    logic [15:0][4:0] group_strength;

    always_ff @(posedge group_clock) begin
      if (!hresetn) begin
        group_strength <= '0;
      end else if (group_write) begin
        group_strength[data_address[3:0]] <= hwdata[4:0];
      end
    end

    assign shadow_strength[16*group +: 16] = group_strength;
  end

  // ----------------------------------------------------------------------
  // Commit
  // ----------------------------------------------------------------------

  logic size_valid;
  logic commit_request;
  logic commit_refuse;

  assign size_valid = (shadow_width_dw >= WIDTH_MIN) & (shadow_width_dw <= WIDTH_MAX) &
                      (shadow_height_blk >= HEIGHT_MIN) & (shadow_height_blk <= HEIGHT_MAX);

  assign commit_request = write_control & hwdata[0];
  assign commit_accept  = commit_request & !commit_busy & size_valid;
  assign commit_refuse  = commit_request & !commit_accept;

  // Committed set, no reset: it changes only on an accepted commit
  logic committed_setup_clock;
  logic committed_low_clock;
  logic committed_high_clock;

  tnr_icg u_committed_setup_icg (
    .clk         (hclk),
    .enable      (commit_accept),
    .test_enable (scan_en),
    .gclk        (committed_setup_clock)
  );

  tnr_icg u_committed_low_icg (
    .clk         (hclk),
    .enable      (commit_accept),
    .test_enable (scan_en),
    .gclk        (committed_low_clock)
  );

  tnr_icg u_committed_high_icg (
    .clk         (hclk),
    .enable      (commit_accept),
    .test_enable (scan_en),
    .gclk        (committed_high_clock)
  );

  always_ff @(posedge committed_setup_clock) begin
    committed_repeat     <= shadow_repeat;
    committed_width_dw   <= shadow_width_dw;
    committed_height_blk <= shadow_height_blk;
    committed_thresholds <= shadow_thresholds;
    committed_gain       <= shadow_gain;
  end

  logic [159:0] committed_strength_low;
  logic [159:0] committed_strength_high;

  always_ff @(posedge committed_low_clock) begin
    committed_strength_low <= shadow_strength[31:0];
  end

  always_ff @(posedge committed_high_clock) begin
    committed_strength_high <= shadow_strength[63:32];
  end

  assign committed_strength = {committed_strength_high, committed_strength_low};

  // ----------------------------------------------------------------------
  // Status
  // ----------------------------------------------------------------------

  logic        commit_refused;
  logic        frame_mismatch;
  logic        core_reset;
  logic [15:0] frame_count;
  logic [31:0] signature;

  // A status event in the cycle of a clearing write wins, so no event is lost
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      commit_refused <= 1'b0;
      frame_mismatch <= 1'b0;
      core_reset     <= 1'b0;
    end else begin
      if (commit_refuse) begin
        commit_refused <= 1'b1;
      end else if (write_status & hwdata[8]) begin
        commit_refused <= 1'b0;
      end

      if (status_load & status_mismatch) begin
        frame_mismatch <= 1'b1;
      end else if (write_status & hwdata[9]) begin
        frame_mismatch <= 1'b0;
      end

      if (core_reset_seen) begin
        core_reset <= 1'b1;
      end else if (write_status & hwdata[10]) begin
        core_reset <= 1'b0;
      end
    end
  end

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      frame_count <= 16'd0;
      signature   <= 32'd0;
    end else if (status_load) begin
      frame_count <= status_frame_count;
      signature   <= status_signature;
    end
  end

  // ----------------------------------------------------------------------
  // Read data
  // ----------------------------------------------------------------------

  // Decoded from the registered address, so a read directly after a write
  // returns the new value
  logic [31:0] read_data;

  always_comb begin
    read_data = 32'd0;

    case (data_address)
      ADDRESS_ID:          read_data = BLOCK_ID;
      ADDRESS_STATUS:      read_data = {21'd0, core_reset, frame_mismatch, commit_refused, 6'd0, commit_busy, commit_pending};
      ADDRESS_FRAME_SIZE:  read_data = {4'd0, shadow_height_blk, 3'd0, 4'd0, shadow_width_dw, 5'd0};
      ADDRESS_THRESHOLDS:  read_data = {8'd0, shadow_thresholds};
      ADDRESS_SET_CONTROL: read_data = {31'd0, shadow_repeat};
      ADDRESS_FRAME_COUNT: read_data = {16'd0, frame_count};
      ADDRESS_SIGNATURE:   read_data = signature;
      default:             read_data = 32'd0;
    endcase

    if (data_address[9:4] == 6'h02) begin
      read_data = {27'd0, shadow_gain[data_address[3:0]]};
    end

    if (data_address[9:6] == 4'h1) begin
      read_data = {27'd0, shadow_strength[data_address[5:0]]};
    end
  end

  assign hrdata = read_enable ? read_data : 32'd0;

endmodule
