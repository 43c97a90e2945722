`timescale 1ns / 1ps
`ifndef DUT_TOP
`define DUT_TOP cd_estimator
`endif
`ifndef DUT_LANES
`define DUT_LANES 4
`endif

// Clean rising edges of one clock
module gating_edge_count (
  input  logic clock,
  output int   edges
);

  always @(posedge clock)
    if (clock === 1'b1)
      edges++;

endmodule

module gating_scan_tb;

  localparam int LANES = `DUT_LANES;
  localparam int SRAMS = LANES == 4 ? 17 : 15;
  localparam int IDLE_GATES = 4;
  localparam int REGISTER_GATES = IDLE_GATES + 3 + LANES;
  localparam int RESET_CYCLES = 20;
  localparam int WINDOW = 40;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic axi_phase = 1'b0;
  logic s_axi_aresetn = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  int   edge_number = 0;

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
    .s_axi_arvalid  (1'b0),
    .s_axi_arready  (),
    .s_axi_araddr   (12'd0),
    .s_axi_rvalid   (),
    .s_axi_rready   (1'b1),
    .s_axi_rdata    (),
    .s_axi_rresp    (),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (16'd0),
    .scan_out       ()
  );

  // CLOCK AND BUS PHASE
  // As the locked bench makes them: axi_phase high in the cycle before each
  // even edge, every input changed on a falling edge.
  always begin
    #5;
    edge_number++;
    clk = 1'b1;
    #5;
    clk = 1'b0;
    axi_phase = edge_number % 2 == 1;
  end

  // GATES
  string gate_names[REGISTER_GATES];
  int    gate_edges[REGISTER_GATES];
  int    bus_edges;
  string sram_names[SRAMS];
  int    sram_edges[SRAMS];

  `define GATING_GATE(index, path) \
    initial gate_names[index] = `"path`"; \
    gating_edge_count count_gate_``index (.clock(dut.path.clock_out), .edges(gate_edges[index]));

  `define GATING_SRAM(index, name) \
    initial sram_names[index] = `"name`"; \
    gating_edge_count count_``name (.clock(dut.name.u_ram.clk), .edges(sram_edges[index]));

  `GATING_GATE(0, u_search_sequencer.u_idle_gate)
  `GATING_GATE(1, u_transform.u_bank_address.u_idle_gate)
  `GATING_GATE(2, u_capture.u_idle_gate)
  `GATING_GATE(3, u_register_file.u_idle_gate)
  `GATING_GATE(4, u_capture.u_gate)
  `GATING_GATE(5, u_register_file.u_staging_gate)
  `GATING_GATE(6, u_transform.u_cost_gate)
  `GATING_GATE(7, u_transform.g_lane_gate[0].u_lane_gate)
  `GATING_GATE(8, u_transform.g_lane_gate[1].u_lane_gate)
  if (LANES == 4) begin : g_lanes
    `GATING_GATE(9, u_transform.g_lane_gate[2].u_lane_gate)
    `GATING_GATE(10, u_transform.g_lane_gate[3].u_lane_gate)
  end

  gating_edge_count count_bus (.clock(dut.u_clock_divider.u_gate.clock_out), .edges(bus_edges));

  `GATING_SRAM(0, CAP0)
  `GATING_SRAM(1, CAP1)
  `GATING_SRAM(2, CAP2)
  `GATING_SRAM(3, CAP3)
  `GATING_SRAM(4, CAP4)
  `GATING_SRAM(5, WS0)
  `GATING_SRAM(6, WS1)
  `GATING_SRAM(7, WS2)
  `GATING_SRAM(8, WS3)
  `GATING_SRAM(9, WS4)
  `GATING_SRAM(10, WS5)
  `GATING_SRAM(11, WS6)
  `GATING_SRAM(12, WS7)
  `GATING_SRAM(13, TW0)
  `GATING_SRAM(14, TW1)
  if (LANES == 4) begin : g_tables
    `GATING_SRAM(15, TW2)
    `GATING_SRAM(16, TW3)
  end

  // WINDOWS
  int failures = 0;
  int windows = 0;
  int gate_start[REGISTER_GATES];
  int sram_start[SRAMS];
  int bus_start;
  int reset_cycles;

  function automatic void expect_edges(input string name, input string window, input int edges, input int expected);
    if (edges != expected) begin
      failures++;
      $display("GATING SCAN FAIL %s: %s passed %0d of %0d edges, expected %0d", window, name, edges, WINDOW,
               expected);
    end
  endfunction

  task automatic open_window();
    gate_start = gate_edges;
    sram_start = sram_edges;
    bus_start = bus_edges;
    repeat (WINDOW) @(negedge clk);
  endtask

  // Every register gate passes gate_expected edges, the bus clock gate
  // bus_expected and every SRAM none.
  task automatic close_window(input string window, input int gate_expected, input int bus_expected);
    windows++;
    for (int i = 0; i < REGISTER_GATES; i++)
      expect_edges(gate_names[i], window, gate_edges[i] - gate_start[i], gate_expected);
    expect_edges("u_clock_divider.u_gate", window, bus_edges - bus_start, bus_expected);
    for (int i = 0; i < SRAMS; i++)
      expect_edges(sram_names[i], window, sram_edges[i] - sram_start[i], 0);
    $display("gating scan: %s, %0d cycles, register gates %0d edges each, bus clock %0d", window, WINDOW,
             gate_expected, bus_expected);
  endtask

  // SEQUENCE
  initial begin
    // core reset held by rst_n low
    repeat (4) @(negedge clk);
    s_axi_aresetn = 1'b1;
    wait (dut.core_reset === 1'b1);
    @(negedge clk);
    open_window();
    if (dut.core_reset !== 1'b1) begin
      failures++;
      $display("GATING SCAN FAIL core reset ended inside its window");
    end
    close_window("core reset", WINDOW, WINDOW / 2);

    // idle in functional mode
    rst_n = 1'b1;
    wait (dut.core_reset === 1'b0);
    repeat (20) @(negedge clk);
    open_window();
    close_window("idle", 0, WINDOW / 2);

    // shift mode
    test_mode = 1'b1;
    scan_en = 1'b1;
    @(negedge clk);
    open_window();
    close_window("shift", WINDOW, WINDOW);

    // back to functional mode
    test_mode = 1'b0;
    scan_en = 1'b0;
    repeat (4) @(negedge clk);
    open_window();
    close_window("idle after shift", 0, WINDOW / 2);

    if (failures == 0 && windows == 4)
      $display("GATING SCAN PASS");
    else begin
      $display("GATING SCAN FAIL: %0d failures in %0d windows", failures, windows);
      $error("gating scan check failed");
    end
    $finish;
  end

endmodule
