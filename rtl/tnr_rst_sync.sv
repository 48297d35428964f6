// ----------------------------------------------------------------------
// tnr_rst_sync.sv
// Core reset synchronizer with scan bypass
// ----------------------------------------------------------------------

module tnr_rst_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic scan_mode,
  output logic rst_n_out
);

  logic stage1;
  logic stage2;

  // The only asynchronous clear of the design: assertion must not wait for clk
  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  // Scan shift takes the reset from the port
  assign rst_n_out = scan_mode ? rst_n_in : stage2;

endmodule
