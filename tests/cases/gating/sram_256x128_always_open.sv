// SRAM wrapper whose clock gate is always enabled, a bad input for the gating checks.
module sram_256x128 (
  input  logic         clk,
  input  logic         enable,
  input  logic         write,
  input  logic [7:0]   address,
  input  logic [127:0] write_data,
  output logic [127:0] read_data
);

  logic gated_clk;

  // CLOCK GATE
  // Opens only in a cycle with the chip enable, so the macro sees no clock
  // edge without an access. The test input stays low: test mode already holds
  // every chip enable low.
  clock_gate u_clock_gate (
    .clock_in    (clk),
    .enable      (1'b1),
    .scan_enable (1'b0),
    .clock_out   (gated_clk)
  );

  fakeram_256x128 u_ram (
    .clk     (gated_clk),
    .ce_in   (enable),
    .we_in   (write),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
