`timescale 1ns/1ps
// Idle bench: one short search, then a window of idle core cycles in a VCD.
`ifndef DUT_TOP
`define DUT_TOP cd_estimator
`endif
module idle_tb;

  localparam logic [11:0] CONTROL_ADDRESS    = 12'h004;
  localparam logic [11:0] GRID_START_ADDRESS = 12'h020;
  localparam logic [11:0] GRID_STEP_ADDRESS  = 12'h024;
  localparam logic [11:0] GRID_COUNT_ADDRESS = 12'h028;
  localparam logic [11:0] TOLERANCE_ADDRESS  = 12'h02C;
  localparam logic [11:0] BLOCKS_ADDRESS     = 12'h030;
  localparam logic [31:0] CAPTURE_AND_SEARCH = 32'd3;
  localparam logic [1:0]  OKAY = 2'd0;
  localparam int BEATS = 1280;
  localparam int BUS_LIMIT = 64;             // bus cycles before a handshake is missed
  localparam int SEARCH_LIMIT = 60000;       // core cycles from the start to estimate_valid

  // CLOCKS
  // The core clock comes from +period_ns, and the bus clock rises on every
  // even core edge with axi_phase high in the core cycle before, as the DSP
  // drives them.
  logic   clk = 1'b0;
  logic   axi_phase = 1'b0;
  longint edge_count = 0;
  real    period_ns = 0.941;
  int     period_ps;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.941;
    period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    forever begin
      #((period_ps - period_ps / 2) / 1000.0);
      edge_count = edge_count + 1;
      clk = 1'b1;
      #((period_ps / 2) / 1000.0);
      clk = 1'b0;
      axi_phase = (edge_count % 2 == 1);
    end
  end

  // DESIGN
  logic         rst_n = 1'b0;
  logic         sample_valid = 1'b0;
  logic [127:0] sample_data = '0;
  logic         sample_ready;
  logic [19:0]  estimate_data;
  logic         estimate_valid;
  logic         estimate_irq;
  logic         s_axi_aresetn = 1'b0;
  logic         s_axi_awvalid = 1'b0;
  logic         s_axi_awready;
  logic [11:0]  s_axi_awaddr = '0;
  logic         s_axi_wvalid = 1'b0;
  logic         s_axi_wready;
  logic [31:0]  s_axi_wdata = '0;
  logic         s_axi_bvalid;
  logic         s_axi_bready = 1'b1;
  logic [1:0]   s_axi_bresp;
  logic         s_axi_arvalid = 1'b0;
  logic         s_axi_arready;
  logic         s_axi_rvalid;
  logic [31:0]  s_axi_rdata;
  logic [1:0]   s_axi_rresp;

  `DUT_TOP dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .sample_valid   (sample_valid),
    .sample_data    (sample_data),
    .sample_ready   (sample_ready),
    .estimate_data  (estimate_data),
    .estimate_valid (estimate_valid),
    .estimate_irq   (estimate_irq),
    .axi_phase      (axi_phase),
    .s_axi_aresetn  (s_axi_aresetn),
    .s_axi_awvalid  (s_axi_awvalid),
    .s_axi_awready  (s_axi_awready),
    .s_axi_awaddr   (s_axi_awaddr),
    .s_axi_wvalid   (s_axi_wvalid),
    .s_axi_wready   (s_axi_wready),
    .s_axi_wdata    (s_axi_wdata),
    .s_axi_wstrb    (4'hF),
    .s_axi_bvalid   (s_axi_bvalid),
    .s_axi_bready   (s_axi_bready),
    .s_axi_bresp    (s_axi_bresp),
    .s_axi_arvalid  (s_axi_arvalid),
    .s_axi_arready  (s_axi_arready),
    .s_axi_araddr   (12'h000),
    .s_axi_rvalid   (s_axi_rvalid),
    .s_axi_rready   (1'b1),
    .s_axi_rdata    (s_axi_rdata),
    .s_axi_rresp    (s_axi_rresp),
    .test_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        (16'd0),
    .scan_out       ()
  );

  task automatic stop(input string message);
    $display("idle: FAIL %s (core edge %0d)", message, edge_count);
    $finish;
  endtask

  // BUS
  // A slot is the falling edge before a bus edge: what is driven there meets
  // what the slave shows at that bus edge.
  task automatic bus_slot();
    do
      @(negedge clk);
    while (edge_count % 2 == 0);
  endtask

  task automatic bus_write(input logic [11:0] address, input logic [31:0] data);
    bit address_done;
    bit data_done;
    int waited;

    bus_slot();
    s_axi_awaddr = address;
    s_axi_wdata = data;
    address_done = 1'b0;
    data_done = 1'b0;
    waited = 0;
    forever begin
      s_axi_awvalid = !address_done;
      s_axi_wvalid = !data_done;
      address_done |= s_axi_awready;
      data_done |= s_axi_wready;
      if (address_done && data_done)
        break;
      if (++waited > BUS_LIMIT)
        stop($sformatf("write to 0x%03h not accepted", address));
      bus_slot();
    end

    waited = 0;
    do begin
      bus_slot();
      s_axi_awvalid = 1'b0;
      s_axi_wvalid = 1'b0;
      if (++waited > BUS_LIMIT)
        stop($sformatf("no write response for 0x%03h", address));
    end while (s_axi_bvalid !== 1'b1);
    if (s_axi_bresp !== OKAY)
      stop($sformatf("write to 0x%03h answered with BRESP %b", address, s_axi_bresp));
    bus_slot();
  endtask

  // SAMPLES
  // Random beats from the CONTROL write on, until the record is full
  logic [31:0] random_state = 32'h2545_F491;
  bit          source_on = 1'b0;
  int          beats_taken = 0;

  function automatic logic [31:0] random_word();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  always @(negedge clk) begin
    sample_valid = source_on && beats_taken < BEATS;
    sample_data = sample_valid ? {random_word(), random_word(), random_word(), random_word()} : '0;
    if (sample_valid && sample_ready === 1'b1)
      beats_taken = beats_taken + 1;
  end

  // SEQUENCE
  // One grid point with a tolerance of twice the step is a search of one
  // hypothesis, on one block. The window starts a quarter period after a
  // falling edge, so that it holds exactly its count of rising edges, and
  // window_end marks its last instant in the VCD.
  longint window_cycles = 10000;
  longint search_start;
  longint search_window = 0;       // core cycles after the capture's last beat, or 0 for idle
  logic   estimate_seen = 1'b0;

  always @(posedge clk)
    if (estimate_valid === 1'b1)
      estimate_seen <= 1'b1;
  logic   window_end = 1'b0;
  string  vcd_file = "idle.vcd";

  task automatic record_window(input string kind);
    #(period_ps / 4 / 1000.0);
    $dumpfile(vcd_file);
    $dumpvars(2, dut);
    $dumpvars(0, window_end);
    $display("idle: %s window of %0d core cycles from %0d ps, core edge %0d", kind, window_cycles,
             $rtoi($realtime * 1000.0 + 0.5), edge_count);
    #(window_cycles * period_ps / 1000.0);
    window_end = 1'b1;
    $dumpflush;
    $display("idle: window ends at %0d ps, core edge %0d", $rtoi($realtime * 1000.0 + 0.5), edge_count);
  endtask

  initial begin
    void'($value$plusargs("window=%d", window_cycles));
    void'($value$plusargs("vcd=%s", vcd_file));
    void'($value$plusargs("search_window=%d", search_window));
    repeat (24)
      bus_slot();
    s_axi_aresetn = 1'b1;
    repeat (4)
      bus_slot();
    rst_n = 1'b1;
    repeat (12)
      bus_slot();

    bus_write(GRID_START_ADDRESS, 32'd20000);
    bus_write(GRID_STEP_ADDRESS, 32'd500);
    bus_write(GRID_COUNT_ADDRESS, 32'd1);
    bus_write(TOLERANCE_ADDRESS, 32'd1000);
    bus_write(BLOCKS_ADDRESS, 32'd0);
    source_on = 1'b1;
    search_start = edge_count;
    bus_write(CONTROL_ADDRESS, CAPTURE_AND_SEARCH);

    // A window of the search alone starts once the capture has taken its
    // last beat and must end before the estimate.
    if (search_window > 0) begin
      while (beats_taken < BEATS)
        @(negedge clk);
      repeat (search_window)
        @(negedge clk);
      record_window("search");
      if (estimate_seen)
        stop("the estimate came before the search window ended");
      $finish;
    end

    while (estimate_valid !== 1'b1) begin
      @(negedge clk);
      if (edge_count - search_start > SEARCH_LIMIT)
        stop($sformatf("estimate_valid never rose within %0d core cycles of the start", SEARCH_LIMIT));
    end
    $display("idle: search ended on core edge %0d after %0d beats, estimate %0d", edge_count, beats_taken,
             $signed(estimate_data));
    @(negedge clk);
    if (estimate_valid !== 1'b0)
      stop("estimate_valid did not fall");
    $display("idle: estimate_valid fell on core edge %0d", edge_count);

    record_window("idle");
    $finish;
  end

endmodule
