// Bus clock made by passing every other core clock pulse.
module clock_divider (
  input  logic clk,
  input  logic axi_phase,
  input  logic scan_en,
  output logic axi_clk,
  output logic bus_edge          // next clk edge is an axi_clk edge
);

  logic phase;

  // PHASE FLOP
  // No reset, so a core reset leaves the bus clock running. After a cycle
  // with axi_phase high the flop closes the gate, so the pulse after next
  // passes, on the same edge as the DSP's bus clock.
  always_ff @(posedge clk) begin
    if (axi_phase)
      phase <= 1'b0;
    else
      phase <= ~phase;
  end

  // GATE
  clock_gate u_gate (
    .clock_in    (clk),
    .enable      (phase),
    .scan_enable (scan_en),
    .clock_out   (axi_clk)
  );

  assign bus_edge = phase;

endmodule
