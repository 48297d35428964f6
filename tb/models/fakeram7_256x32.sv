// ----------------------------------------------------------------------
// fakeram7_256x32.sv
// Behavioural model of the 256x32 vector macro
// ----------------------------------------------------------------------

module fakeram7_256x32 (
  output logic [31:0]  rd_out,
  input  logic [7:0]   addr_in,
  input  logic         we_in,
  input  logic [31:0]  wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  // The kit model drives X after an idle cycle. Verilator has two states,
  // so there this pattern stands for X and makes a read of idle data
  // visible. The four-state reset simulation defines FOUR_STATE and gets X.
`ifdef FOUR_STATE
  localparam logic [31:0] POISON = 'x;
`else
  localparam logic [31:0] POISON = 32'hDEAD_BEEF;
`endif

  logic [31:0] memory [256];

  // A write stores the word as given, unlike the kit model, which ORs it
  // into the old word. rd_out then shows the old word.
  always_ff @(posedge clk) begin
    if (ce_in) begin
      rd_out <= memory[addr_in];
      if (we_in) begin
        memory[addr_in] <= wd_in;
      end
    end else begin
      rd_out <= POISON;
    end
  end

endmodule
