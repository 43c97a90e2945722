// Wrapper of the kit's integrated clock gate.
module clock_gate (
  input  logic clock_in,
  input  logic enable,
  input  logic scan_enable,
  output logic clock_out
);

  ICGx2_ASAP7_75t_R u_icg (
    .CLK  (clock_in),
    .ENA  (enable),
    .SE   (scan_enable),
    .GCLK (clock_out)
  );

endmodule
