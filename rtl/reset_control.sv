// Core reset and bus hold, both changing on bus edges.
module reset_control (
  input  logic clk,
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
  // Idle, hold (one bus cycle) and reset. The reset repeats its bus cycle while
  // rst_n was sampled low during it, and releases together with the hold.
  always_ff @(posedge clk) begin
    if (bus_edge) begin
      bus_hold <= low_seen | (bus_hold & ~core_reset);
      core_reset <= bus_hold & (low_seen | ~core_reset);
    end
  end

endmodule
