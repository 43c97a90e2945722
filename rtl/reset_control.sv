// Core reset on clk and bus hold on the bus clock, both changing on bus edges.
module reset_control (
  input  logic clk,
  input  logic axi_clk,
  input  logic rst_n,
  input  logic bus_edge,
  output logic core_reset,
  output logic bus_hold
);

  logic request;                 // low sample of rst_n since the last bus edge
  logic low_seen;

  assign low_seen = request | ~rst_n;

  // REQUEST
  // Stays on clk, so that a low sample between two bus edges is kept.
  always_ff @(posedge clk) begin
    if (bus_edge)
      request <= 1'b0;
    else
      request <= low_seen;
  end

  // HOLD
  // On the bus clock, so that the READY outputs have one launching clock. The
  // bus-edge enable is always high on an axi_clk edge in functional mode, and
  // is kept so that the flop's data cone stays as it was.
  always_ff @(posedge axi_clk) begin
    if (bus_edge)
      bus_hold <= low_seen | (bus_hold & ~core_reset);
  end

  // RESET
  // Idle, hold (one bus cycle) and reset. The reset repeats its bus cycle while
  // rst_n was sampled low during it, and releases together with the hold.
  always_ff @(posedge clk) begin
    if (bus_edge)
      core_reset <= bus_hold & (low_seen | ~core_reset);
  end

endmodule
