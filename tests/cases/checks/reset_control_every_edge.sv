// Reset control whose hold flop loads on every core edge, a bad input for the bus hold checks.
module reset_control (
  input  logic clk,
  input  logic axi_clk,          // unused, so that the case builds in place of the ECO's reset control
  input  logic rst_n,
  input  logic bus_edge,
  output logic core_reset,
  output logic bus_hold
);

  logic request;                 // low sample of rst_n since the last bus edge
  logic low_seen;

  assign low_seen = request | ~rst_n;

  // REQUEST
  always_ff @(posedge clk) begin
    if (bus_edge)
      request <= 1'b0;
    else
      request <= low_seen;
  end

  // HOLD AND RESET
  // The hold no longer waits for a bus edge, so it ends one core cycle after
  // the reset starts, on an edge that the bus clock gate does not pass.
  always_ff @(posedge clk) begin
    bus_hold <= low_seen | (bus_hold & ~core_reset);
    if (bus_edge)
      core_reset <= bus_hold & (low_seen | ~core_reset);
  end

endmodule
