// ----------------------------------------------------------------------
// tnr_outbuf.sv
// Output FIFO with registered outputs
// ----------------------------------------------------------------------

// The output register is the head of the FIFO and DEPTH - 1 entries wait
// behind it, so free counts all DEPTH. A push into a full FIFO is a caller
// error.
module tnr_outbuf #(
  parameter int DEPTH = 6
) (
  input  logic                       clk,
  input  logic                       rst_core_n,
  input  logic                       scan_en,

  input  logic                       push,
  input  logic [127:0]               push_data,
  output logic [$clog2(DEPTH+1)-1:0] free,

  output logic                       out_valid,
  input  logic                       out_ready,
  output logic [127:0]               out_data
);

  localparam int ENTRIES     = DEPTH - 1;
  localparam int INDEX_BITS  = (ENTRIES > 1) ? $clog2(ENTRIES) : 1;
  localparam int COUNT_BITS  = $clog2(DEPTH + 1);

  localparam logic [INDEX_BITS-1:0] LAST_INDEX = INDEX_BITS'(ENTRIES - 1);

  logic [127:0]          entry [ENTRIES];
  logic [INDEX_BITS-1:0] read_index;
  logic [INDEX_BITS-1:0] write_index;
  logic [COUNT_BITS-1:0] entry_count;

  logic                  entries_empty;
  logic                  pop;
  logic                  head_open;
  logic                  head_load;
  logic                  entry_read;
  logic                  entry_write;

  // Head register
  assign entries_empty = (entry_count == '0);
  assign pop           = out_valid & out_ready;
  assign head_open     = !out_valid | pop;
  assign head_load     = head_open & (!entries_empty | push);
  assign entry_read    = head_load & !entries_empty;

  // A push bypasses the entries only when they are empty
  assign entry_write = push & !(head_load & entries_empty);

  assign free = COUNT_BITS'(DEPTH) - COUNT_BITS'(out_valid) - entry_count;

  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      out_valid <= 1'b0;
    end else if (head_load) begin
      out_valid <= 1'b1;
    end else if (pop) begin
      out_valid <= 1'b0;
    end
  end

  logic head_clock;

  tnr_icg u_head_icg (
    .clk         (clk),
    .enable      (head_load),
    .test_enable (scan_en),
    .gclk        (head_clock)
  );

  always_ff @(posedge head_clock) begin
    out_data <= entries_empty ? push_data : entry[read_index];
  end

  // Waiting entries
  for (genvar index = 0; index < ENTRIES; index++) begin : g_entry
    logic         entry_clock;
    logic [127:0] stored;

    tnr_icg u_entry_icg (
      .clk         (clk),
      .enable      (entry_write & (write_index == INDEX_BITS'(index))),
      .test_enable (scan_en),
      .gclk        (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      stored <= push_data;
    end

    assign entry[index] = stored;
  end

  // Pointers
  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      read_index  <= '0;
      write_index <= '0;
      entry_count <= '0;
    end else begin
      if (entry_read) begin
        read_index <= (read_index == LAST_INDEX) ? '0 : read_index + 1'b1;
      end

      if (entry_write) begin
        write_index <= (write_index == LAST_INDEX) ? '0 : write_index + 1'b1;
      end

      entry_count <= entry_count + COUNT_BITS'(entry_write) - COUNT_BITS'(entry_read);
    end
  end

endmodule
