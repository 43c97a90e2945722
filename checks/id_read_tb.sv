`timescale 1ns/1ps
// ID register read on a netlist, from X through both resets.
`ifndef DUT_TOP
`define DUT_TOP cd_estimator
`endif
module id_read_tb;

  localparam int RESET_CYCLES = 10;
  localparam int SETTLE_CYCLES = 12;
  localparam int BUS_WAIT = 16;              // bus cycles before a handshake is missed

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         axi_phase = 1'b1;
  logic         s_axi_aresetn = 1'b0;
  logic         arvalid = 1'b0;
  logic         rready = 1'b0;

  logic         arready;
  logic         rvalid;
  logic [31:0]  rdata;
  logic [1:0]   rresp;

  `DUT_TOP dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .sample_valid   (1'b0),
    .sample_data    (128'd0),
    .sample_ready   (),
    .estimate_data  (),
    .estimate_valid (),
    .estimate_irq   (),
    .axi_phase      (axi_phase),
    .s_axi_aresetn  (s_axi_aresetn),
    .s_axi_awvalid  (1'b0),
    .s_axi_awready  (),
    .s_axi_awaddr   (12'd0),
    .s_axi_wvalid   (1'b0),
    .s_axi_wready   (),
    .s_axi_wdata    (32'd0),
    .s_axi_wstrb    (4'hF),
    .s_axi_bvalid   (),
    .s_axi_bready   (1'b1),
    .s_axi_bresp    (),
    .s_axi_arvalid  (arvalid),
    .s_axi_arready  (arready),
    .s_axi_araddr   (12'h000),
    .s_axi_rvalid   (rvalid),
    .s_axi_rready   (rready),
    .s_axi_rdata    (rdata),
    .s_axi_rresp    (rresp),
    .test_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        (16'd0),
    .scan_out       ()
  );

  // CLOCK AND BUS PHASE
  always #5 clk = ~clk;

  always @(negedge clk)
    axi_phase <= ~axi_phase;

  // A falling edge that is followed by a bus edge
  task automatic bus_window();
    do begin
      @(negedge clk);
      #1;
    end while (axi_phase !== 1'b1);
  endtask

  // SEQUENCE
  int waited;

  initial begin
    repeat (RESET_CYCLES) @(negedge clk);
    #1;
    rst_n = 1'b1;
    s_axi_aresetn = 1'b1;
    repeat (SETTLE_CYCLES) @(negedge clk);
    rready = 1'b1;

    bus_window();
    arvalid = 1'b1;
    waited = 0;
    while (arready !== 1'b1 && waited < BUS_WAIT) begin
      bus_window();
      waited++;
    end
    bus_window();
    arvalid = 1'b0;
    waited = 0;
    while (rvalid !== 1'b1 && waited < BUS_WAIT) begin
      bus_window();
      waited++;
    end

    if (rvalid !== 1'b1)
      $display("id read: no answer");
    else
      $display("id read: %h %b", rdata, rresp);
    $finish;
  end

endmodule
