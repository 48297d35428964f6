// ----------------------------------------------------------------------
// fakeram_256x128.sv
// Behavioural model of the 256x128 reference bank
// ----------------------------------------------------------------------

module fakeram_256x128 (
  output logic [127:0] rd_out,
  input  logic [7:0]   addr_in,
  input  logic         we_in,
  input  logic [127:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  // The kit model drives X after an idle cycle. Verilator has two states,
  // so there this pattern stands for X and makes a read of idle data
  // visible. The four-state reset simulation defines FOUR_STATE and gets X.
`ifdef FOUR_STATE
  localparam logic [127:0] POISON = 'x;
`else
  localparam logic [127:0] POISON = {4{32'hDEAD_BEEF}};
`endif

  logic [127:0] memory [256];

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
