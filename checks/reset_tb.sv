`timescale 1ns/1ps
// Four-state reset bench: from X through both resets, then register reads.
`ifndef DUT_TOP
`define DUT_TOP cd_estimator
`endif
`ifndef DUT_LANES
`define DUT_LANES 4
`endif
module reset_tb;

  localparam int RESET_CYCLES = 10;
  localparam int SETTLE_CYCLES = 12;
  localparam int BUS_WAIT = 16;              // bus cycles before a handshake is missed
  localparam logic [1:0] OKAY = 2'b00;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         axi_phase = 1'b1;
  logic         s_axi_aresetn = 1'b0;
  logic         awvalid = 1'b0;
  logic [11:0]  awaddr = '0;
  logic         wvalid = 1'b0;
  logic [31:0]  wdata = '0;
  logic         bready = 1'b0;
  logic         arvalid = 1'b0;
  logic [11:0]  araddr = '0;
  logic         rready = 1'b0;

  logic         sample_ready;
  logic [19:0]  estimate_data;
  logic         estimate_valid;
  logic         estimate_irq;
  logic         awready;
  logic         wready;
  logic         bvalid;
  logic [1:0]   bresp;
  logic         arready;
  logic         rvalid;
  logic [31:0]  rdata;
  logic [1:0]   rresp;

  `DUT_TOP dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .sample_valid   (1'b0),
    .sample_data    (128'd0),
    .sample_ready   (sample_ready),
    .estimate_data  (estimate_data),
    .estimate_valid (estimate_valid),
    .estimate_irq   (estimate_irq),
    .axi_phase      (axi_phase),
    .s_axi_aresetn  (s_axi_aresetn),
    .s_axi_awvalid  (awvalid),
    .s_axi_awready  (awready),
    .s_axi_awaddr   (awaddr),
    .s_axi_wvalid   (wvalid),
    .s_axi_wready   (wready),
    .s_axi_wdata    (wdata),
    .s_axi_wstrb    (4'hF),
    .s_axi_bvalid   (bvalid),
    .s_axi_bready   (bready),
    .s_axi_bresp    (bresp),
    .s_axi_arvalid  (arvalid),
    .s_axi_arready  (arready),
    .s_axi_araddr   (araddr),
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
  // axi_phase runs from the start, so that the divider's phase flop, which
  // has no reset, is known after the first edge.
  int cycle = 0;

  always #5 clk = ~clk;

  always @(negedge clk)
    axi_phase <= ~axi_phase;

  always @(posedge clk)
    cycle <= cycle + 1;

  // RESULTS
  int checks = 0;
  int failures = 0;

  task automatic check(input string what, input bit good);
    checks++;
    if (!good) begin
      failures++;
      if (failures <= 40)
        $display("reset: FAIL %s at cycle %0d", what, cycle);
    end
  endtask

  // The control outputs stay known at every cycle after the reset.
  logic watching = 1'b0;

  always @(negedge clk) begin
    #1;
    if (watching) begin
      check("sample_ready unknown", !$isunknown(sample_ready));
      check("estimate_valid unknown", !$isunknown(estimate_valid));
      check("estimate_irq unknown", !$isunknown(estimate_irq));
      check("estimate_data unknown", !$isunknown(estimate_data));
      check("s_axi_awready unknown", !$isunknown(awready));
      check("s_axi_wready unknown", !$isunknown(wready));
      check("s_axi_arready unknown", !$isunknown(arready));
      check("s_axi_bvalid unknown", !$isunknown(bvalid));
      check("s_axi_bresp unknown", !$isunknown(bresp));
      check("s_axi_rvalid unknown", !$isunknown(rvalid));
      check("s_axi_rresp unknown", !$isunknown(rresp));
    end
  end

  // BUS
  // Returns after a falling edge that is followed by a bus edge. Inputs
  // set there are taken at that bus edge, and outputs read there are those
  // that the bus edge sees.
  task automatic bus_window();
    do begin
      @(negedge clk);
      #1;
    end while (axi_phase !== 1'b1);
  endtask

  task automatic bus_read(input logic [11:0] address, input logic [31:0] expected, input string name);
    int waited;
    bit answered;

    bus_window();
    araddr = address;
    arvalid = 1'b1;
    waited = 0;
    while (arready !== 1'b1 && waited < BUS_WAIT) begin
      bus_window();
      waited++;
    end
    check($sformatf("%s read: ARREADY never high", name), arready === 1'b1);
    bus_window();
    arvalid = 1'b0;

    answered = 0;
    waited = 0;
    while (!answered && waited < BUS_WAIT) begin
      if (rvalid === 1'b1)
        answered = 1;
      else begin
        bus_window();
        waited++;
      end
    end
    check($sformatf("%s read: no RVALID", name), answered);
    if (answered) begin
      check($sformatf("%s read: RRESP %b", name, rresp), rresp === OKAY);
      check($sformatf("%s read: RDATA %h, not %h", name, rdata, expected), rdata === expected);
    end
    bus_window();
  endtask

  task automatic bus_write(input logic [11:0] address, input logic [31:0] data, input string name);
    int waited;
    bit answered;

    bus_window();
    awaddr = address;
    wdata = data;
    awvalid = 1'b1;
    wvalid = 1'b1;
    waited = 0;
    while ((awready !== 1'b1 || wready !== 1'b1) && waited < BUS_WAIT) begin
      bus_window();
      waited++;
    end
    check($sformatf("%s write: AWREADY and WREADY never high", name), awready === 1'b1 && wready === 1'b1);
    bus_window();
    awvalid = 1'b0;
    wvalid = 1'b0;

    answered = 0;
    waited = 0;
    while (!answered && waited < BUS_WAIT) begin
      if (bvalid === 1'b1)
        answered = 1;
      else begin
        bus_window();
        waited++;
      end
    end
    check($sformatf("%s write: no BVALID", name), answered);
    if (answered)
      check($sformatf("%s write: BRESP %b", name, bresp), bresp === OKAY);
    bus_window();
  endtask

  // INTERNAL STATE
  // The RTL's control flops, those behind clock gates included, seen from
  // the bench. A netlist has other names, so it is judged at its outputs.
  task automatic probe(input string name, input bit unknown);
    check($sformatf("%s unknown", name), !unknown);
  endtask

  task automatic probe_state();
`ifdef RESET_PROBES
    probe("core_reset", $isunknown(dut.core_reset));
    probe("bus_hold", $isunknown(dut.bus_hold));
    probe("bus_edge", $isunknown(dut.bus_edge));
    probe("capture_busy", $isunknown(dut.capture_busy));
    probe("capture_done", $isunknown(dut.capture_done));
    probe("record_valid", $isunknown(dut.record_valid));
    probe("search_busy", $isunknown(dut.search_busy));
    probe("search_done", $isunknown(dut.search_done));
    probe("transform_busy", $isunknown(dut.transform_busy));
    probe("transform_done", $isunknown(dut.transform_done));
    probe("transform_start", $isunknown(dut.transform_start));
    probe("cap_enable", $isunknown(dut.cap_enable));
    probe("cap_write", $isunknown(dut.cap_write));
    probe("ws_enable", $isunknown(dut.ws_enable));
    probe("ws_write", $isunknown(dut.ws_write));
    probe("tw_enable", $isunknown(dut.tw_enable));
    probe("tw_write", $isunknown(dut.tw_write));
    probe("u_search_sequencer.state", $isunknown(dut.u_search_sequencer.state));
    probe("u_register_file.search_pending", $isunknown(dut.u_register_file.search_pending));
    probe("u_register_file.irq_done", $isunknown(dut.u_register_file.irq_done));
    probe("u_register_file.staged_valid", $isunknown(dut.u_register_file.staged_valid));
    probe("u_register_file.staged_word", $isunknown(dut.u_register_file.staged_word));
    probe("u_register_file.staged_data", $isunknown(dut.u_register_file.staged_data));
    probe("u_capture.beat_count", $isunknown(dut.u_capture.beat_count));
    probe("u_capture.write_index", $isunknown(dut.u_capture.write_index));
    probe("u_transform.valid_delay", $isunknown(dut.u_transform.valid_delay));
    probe("u_transform.last_delay", $isunknown(dut.u_transform.last_delay));
    probe("u_transform.u_cost_accumulator.active", $isunknown(dut.u_transform.u_cost_accumulator.active));
    probe("u_transform.u_cost_accumulator.finished", $isunknown(dut.u_transform.u_cost_accumulator.finished));
`endif
  endtask

  // SEQUENCE
  // Before the first edge every register is unknown. A simulator that starts
  // from zeros would pass the checks below without meaning, so it fails here.
  initial begin
    #1;
    check("outputs known before the first edge (not a four-state start)",
          $isunknown({sample_ready, awready, wready, arready, bvalid, rvalid}));
    repeat (RESET_CYCLES) @(negedge clk);
    #1;
    rst_n = 1'b1;
    s_axi_aresetn = 1'b1;
    repeat (SETTLE_CYCLES) @(negedge clk);
    #1;
    watching = 1'b1;
    bready = 1'b1;
    rready = 1'b1;
    probe_state();

    bus_read(12'h000, {16'hCDE1, 8'h00, 8'(`DUT_LANES)}, "ID");
    bus_read(12'h004, 32'd0, "CONTROL");
    bus_read(12'h008, 32'd0, "STATUS");
    bus_read(12'h00C, 32'd0, "IRQ_STATUS");
    bus_read(12'h010, 32'd0, "IRQ_ENABLE");
    bus_read(12'h020, 32'd0, "GRID_START");
    bus_read(12'h024, 32'd500, "GRID_STEP");
    bus_read(12'h028, 32'd101, "GRID_COUNT");
    bus_read(12'h02C, 32'd100, "TOLERANCE");
    bus_read(12'h030, 32'd3, "BLOCKS");
    bus_read(12'h034, 32'd74441, "RADIUS");
    bus_read(12'h038, 32'd281963244, "CHIRP_SCALE");
    bus_read(12'h040, 32'd0, "ESTIMATE");
    bus_read(12'h044, 32'd0, "EVALUATIONS");
    bus_read(12'h048, 32'd0, "LAST_DISPERSION");
    bus_read(12'h050, 32'd0, "LAST_COST_LO");
    bus_read(12'h054, 32'd0, "LAST_COST_HI");
    bus_read(12'h058, 32'd0, "BEST_COST_LO");
    bus_read(12'h05C, 32'd0, "BEST_COST_HI");
    bus_read(12'h080, 32'd0, "MEM_ADDRESS");
    bus_write(12'h00C, 32'd1, "IRQ_STATUS");
    bus_read(12'h008, 32'd0, "STATUS");

    repeat (SETTLE_CYCLES) @(negedge clk);
    #1;
    probe_state();
    watching = 1'b0;
    $display("reset: %0d checks, %0d failed", checks, failures);
    $finish;
  end

endmodule
