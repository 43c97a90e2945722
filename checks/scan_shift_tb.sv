`timescale 1ns/1ps
// Shift bench: random bits into every scan chain, both ports printed each cycle.
`ifndef DUT_TOP
`define DUT_TOP cd_estimator
`endif
module scan_shift_tb;

  logic        clk = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;
  logic [31:0] state = 32'h1234_5678;
  int          cycles;

  always #5 clk = ~clk;

  // SHIFT MODE
  // The SRAMs see test_mode and keep their chip enables low, and every clock
  // gate is open through scan_en.
  `DUT_TOP dut (
    .clk            (clk),
    .rst_n          (1'b1),
    .sample_valid   (1'b0),
    .sample_data    (128'd0),
    .sample_ready   (),
    .estimate_data  (),
    .estimate_valid (),
    .estimate_irq   (),
    .axi_phase      (1'b0),
    .s_axi_aresetn  (1'b1),
    .s_axi_awvalid  (1'b0),
    .s_axi_awready  (),
    .s_axi_awaddr   (12'd0),
    .s_axi_wvalid   (1'b0),
    .s_axi_wready   (),
    .s_axi_wdata    (32'd0),
    .s_axi_wstrb    (4'd0),
    .s_axi_bvalid   (),
    .s_axi_bready   (1'b0),
    .s_axi_bresp    (),
    .s_axi_arvalid  (1'b0),
    .s_axi_arready  (),
    .s_axi_araddr   (12'd0),
    .s_axi_rvalid   (),
    .s_axi_rready   (1'b0),
    .s_axi_rdata    (),
    .s_axi_rresp    (),
    .test_mode      (1'b1),
    .scan_en        (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // PATTERN
  // A xorshift generator, so that every simulator gives the same bits.
  function automatic logic [31:0] next(input logic [31:0] value);
    value ^= value << 13;
    value ^= value >> 17;
    value ^= value << 5;
    return value;
  endfunction

  initial begin
    if (!$value$plusargs("cycles=%d", cycles)) begin
      $display("shift: no +cycles given");
      $fatal(1);
    end

    // Inputs change at the falling edge, and the outputs printed there are
    // those after the rising edge that took the inputs printed beside them.
    for (int cycle = 0; cycle < cycles; cycle++) begin
      state = next(state);
      scan_in = state[23:8];
      @(negedge clk);
      $display("shift %0d %b %b", cycle, scan_in, scan_out);
    end
    $display("shift end %0d", cycles);
    $finish;
  end

endmodule
