// Rising edges at an SRAM's clock pin, by the chip enable that each one meets.
module sram_edge_count (
  input wire clk,
  input wire ce_in
);

  longint edges = 0;
  longint enabled = 0;
  longint unknown = 0;
  longint last_unknown = 0;                  // the edge that last met an unknown enable

  // The enable is taken as it stood before the edge's time step. Without
  // cell delays the flop that drives it may switch in that step, before or
  // after the edge, and a gated SRAM clock has no falling edge to sample on.
  logic    enable_before = 1'bx;
  logic    enable_now = 1'bx;
  realtime changed_at = -1.0;

  always @(ce_in) begin
    if ($realtime != changed_at)
      enable_before = enable_now;
    enable_now = ce_in;
    changed_at = $realtime;
  end

  always @(posedge clk) begin
    logic enable;
    enable = ($realtime == changed_at) ? enable_before : enable_now;
    edges = edges + 1;
    if (enable === 1'b1)
      enabled = enabled + 1;
    else if (enable !== 1'b0) begin
      unknown = unknown + 1;
      last_unknown = edges;
    end
  end

  final
    $display("sram edges: %m total %0d enabled %0d unknown %0d last unknown %0d", edges, enabled, unknown,
             last_unknown);

endmodule

bind fakeram_256x128 sram_edge_count u_edge_count (.clk(clk), .ce_in(ce_in));
bind fakeram_256x64 sram_edge_count u_edge_count (.clk(clk), .ce_in(ce_in));
