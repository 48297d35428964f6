// ----------------------------------------------------------------------
// tnr_icg.sv
// Clock gate with test enable
// ----------------------------------------------------------------------

module tnr_icg (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gclk
);

  ICGx1_ASAP7_75t_R u_cell (
    .CLK  (clk),
    .ENA  (enable),
    .SE   (test_enable),
    .GCLK (gclk)
  );

endmodule
