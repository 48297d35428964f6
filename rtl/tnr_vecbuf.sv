// ----------------------------------------------------------------------
// tnr_vecbuf.sv
// Validated vectors of the block row above
// ----------------------------------------------------------------------

// Word bx lies in macro bx[8] at address bx[7:0] and holds
// {valid, vy[5:0], vx[7:0]}. A request comes in the cycle before its
// address cycle, and the macro pins are registers.
module tnr_vecbuf (
  input  logic       clk,
  input  logic       rst_core_n,

  // Reads
  input  logic       slot_go,
  input  logic       read_request,
  input  logic [8:0] read_word,
  input  logic       read_upper,

  output logic       upper_valid,
  output logic [7:0] upper_x,
  output logic [5:0] upper_y,
  output logic       upright_valid,
  output logic [7:0] upright_x,
  output logic [5:0] upright_y,

  // Writes
  input  logic       write_request,
  input  logic [8:0] write_word,
  input  logic       write_valid,
  input  logic [7:0] write_x,
  input  logic [5:0] write_y
);

  // ----------------------------------------------------------------------
  // Pending write, issued in the first cycle without a read of its macro
  // ----------------------------------------------------------------------

  logic        pending;
  logic [8:0]  pending_word;
  logic [14:0] pending_data;
  logic        write_go;

  assign write_go = pending & !(read_request & (read_word[8] == pending_word[8]));

  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      pending <= 1'b0;
    end else if (write_request) begin
      pending <= 1'b1;
    end else if (write_go) begin
      pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (write_request) begin
      pending_word <= write_word;
      pending_data <= write_valid ? {1'b1, write_y, write_x} : 15'd0;
    end
  end

  // ----------------------------------------------------------------------
  // Macros
  // ----------------------------------------------------------------------

  logic [63:0] read_data;

  for (genvar m = 0; m < 2; m++) begin : g_macro
    logic        read_here;
    logic        write_here;
    logic        chip_enable;
    logic        write_enable;
    logic [7:0]  address;
    logic [31:0] write_data;

    assign read_here  = read_request & (read_word[8] == 1'(m));
    assign write_here = write_go & (pending_word[8] == 1'(m));

    always_ff @(posedge clk) begin
      if (!rst_core_n) begin
        chip_enable  <= 1'b0;
        write_enable <= 1'b0;
      end else begin
        chip_enable  <= read_here | write_here;
        write_enable <= write_here;
      end
    end

    always_ff @(posedge clk) begin
      if (read_here | write_here) begin
        address    <= read_here ? read_word[7:0] : pending_word[7:0];
        write_data <= {17'd0, pending_data};
      end
    end

    tnr_sram_vec u_sram (
      .clk          (clk),
      .chip_enable  (chip_enable),
      .write_enable (write_enable),
      .address      (address),
      .write_data   (write_data),
      .read_data    (read_data[32*m +: 32])
    );
  end

  // ----------------------------------------------------------------------
  // Read data, one cycle after the address cycle
  // ----------------------------------------------------------------------

  logic address_read;
  logic address_upper;
  logic address_macro;
  logic data_read;
  logic data_upper;
  logic data_macro;

  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      address_read <= 1'b0;
      data_read    <= 1'b0;
    end else begin
      address_read <= read_request;
      data_read    <= address_read;
    end
  end

  always_ff @(posedge clk) begin
    address_upper <= read_upper;
    address_macro <= read_word[8];
    data_upper    <= address_upper;
    data_macro    <= address_macro;
  end

  logic [14:0] read_vector;
  logic [14:0] upper;
  logic [14:0] upright;

  assign read_vector = read_data[32*data_macro +: 15];

  // A new slot moves the upper-right word into the upper one, which is
  // right when the next block lies to the right, and is overwritten by the
  // slot's own read of word 0 otherwise
  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      upper   <= '0;
      upright <= '0;
    end else if (slot_go) begin
      upper   <= upright;
      upright <= '0;
    end else if (data_read & data_upper) begin
      upper <= read_vector;
    end else if (data_read) begin
      upright <= read_vector;
    end
  end

  assign upper_valid   = upper[14];
  assign upper_y       = upper[13:8];
  assign upper_x       = upper[7:0];
  assign upright_valid = upright[14];
  assign upright_y     = upright[13:8];
  assign upright_x     = upright[7:0];

endmodule
