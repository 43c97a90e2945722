`timescale 1ns / 1ps

// The design file of each top names it; the four-lane block is the default.
`ifndef DUT_TOP
`define DUT_TOP cd_estimator
`endif

module cd_estimator_tb;

  // REGISTER MAP

  localparam logic [11:0] ID_ADDRESS              = 12'h000;
  localparam logic [11:0] CONTROL_ADDRESS         = 12'h004;
  localparam logic [11:0] STATUS_ADDRESS          = 12'h008;
  localparam logic [11:0] IRQ_STATUS_ADDRESS      = 12'h00C;
  localparam logic [11:0] IRQ_ENABLE_ADDRESS      = 12'h010;
  localparam logic [11:0] GRID_START_ADDRESS      = 12'h020;
  localparam logic [11:0] GRID_STEP_ADDRESS       = 12'h024;
  localparam logic [11:0] GRID_COUNT_ADDRESS      = 12'h028;
  localparam logic [11:0] TOLERANCE_ADDRESS       = 12'h02C;
  localparam logic [11:0] BLOCKS_ADDRESS          = 12'h030;
  localparam logic [11:0] RADIUS_ADDRESS          = 12'h034;
  localparam logic [11:0] CHIRP_SCALE_ADDRESS     = 12'h038;
  localparam logic [11:0] ESTIMATE_ADDRESS        = 12'h040;
  localparam logic [11:0] EVALUATIONS_ADDRESS     = 12'h044;
  localparam logic [11:0] LAST_DISPERSION_ADDRESS = 12'h048;
  localparam logic [11:0] LAST_COST_LO_ADDRESS    = 12'h050;
  localparam logic [11:0] LAST_COST_HI_ADDRESS    = 12'h054;
  localparam logic [11:0] BEST_COST_LO_ADDRESS    = 12'h058;
  localparam logic [11:0] BEST_COST_HI_ADDRESS    = 12'h05C;
  localparam logic [11:0] MEM_ADDRESS_ADDRESS     = 12'h080;
  localparam logic [11:0] MEM_DATA_ADDRESS        = 12'h090;
  localparam logic [11:0] TWIDDLE_ADDRESS         = 12'h800;

  localparam logic [1:0] OKAY = 2'd0;
  localparam logic [1:0] SLVERR = 2'd2;

  localparam logic [31:0] CAPTURE = 32'd1;
  localparam logic [31:0] SEARCH = 32'd2;

  // documented defaults
  localparam logic [31:0] DEFAULT_GRID_STEP = 32'd500;
  localparam logic [31:0] DEFAULT_GRID_COUNT = 32'd101;
  localparam logic [31:0] DEFAULT_TOLERANCE = 32'd100;
  localparam logic [31:0] DEFAULT_BLOCKS = 32'd3;
  localparam logic [31:0] DEFAULT_RADIUS = 32'd74441;         // 1550 nm, 64 GSa/s
  localparam logic [31:0] DEFAULT_CHIRP_SCALE = 32'd281963244;

  localparam int BEATS = 1280;
  localparam int POINTS = 2048;
  localparam int HYPOTHESIS_LIMIT = 12600;   // cycles for one hypothesis on one block at 4 lanes
  localparam int BLOCK_LANE_CYCLES = 49152;  // passes of both polarizations on one block, times the lanes
  localparam int BUS_LIMIT = 4000;           // bus cycles before a transfer counts as hung

  // CLOCKS

  logic clk = 1'b0;
  logic bus_clk = 1'b0;
  logic axi_phase = 1'b0;
  longint edge_count = 0;                    // core rising edges so far; even ones are bus edges
  real period_ns = 0.941;

  initial begin
    int period_ps;
    realtime high_time;
    realtime low_time;

    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.941;
    period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    high_time = (period_ps / 2) / 1000.0;
    low_time = (period_ps - period_ps / 2) / 1000.0;

    // The bus clock and axi_phase follow from the bench's own edge count, as the
    // DSP's clock controller makes them, never from a clock inside the block.
    // Every input changes at a falling edge of clk, so no input races a rising one.
    forever begin
      #(low_time);
      edge_count = edge_count + 1;
      clk = 1'b1;
      bus_clk = (edge_count % 2 == 0);
      #(high_time);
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
  logic [3:0]   s_axi_wstrb = '0;
  logic         s_axi_bvalid;
  logic         s_axi_bready = 1'b0;
  logic [1:0]   s_axi_bresp;
  logic         s_axi_arvalid = 1'b0;
  logic         s_axi_arready;
  logic [11:0]  s_axi_araddr = '0;
  logic         s_axi_rvalid;
  logic         s_axi_rready = 1'b0;
  logic [31:0]  s_axi_rdata;
  logic [1:0]   s_axi_rresp;
  logic [15:0]  scan_out;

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
    .s_axi_wstrb    (s_axi_wstrb),
    .s_axi_bvalid   (s_axi_bvalid),
    .s_axi_bready   (s_axi_bready),
    .s_axi_bresp    (s_axi_bresp),
    .s_axi_arvalid  (s_axi_arvalid),
    .s_axi_arready  (s_axi_arready),
    .s_axi_araddr   (s_axi_araddr),
    .s_axi_rvalid   (s_axi_rvalid),
    .s_axi_rready   (s_axi_rready),
    .s_axi_rdata    (s_axi_rdata),
    .s_axi_rresp    (s_axi_rresp),
    .test_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        (16'h0000),
    .scan_out       (scan_out)
  );

  // CHECKS AND RESULT

  int checks = 0;
  int failures = 0;
  string test_name = "";

  task automatic finish_bench();
    $display("checks %0d, failures %0d, last edge %0d", checks, failures, edge_count);
    if (failures == 0 && checks > 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  function automatic void report_failure(string message);
    failures = failures + 1;
    if (failures <= 200)
      $display("FAIL [edge %0d] %s", edge_count, message);
  endfunction

  function automatic void check(bit condition, string message);
    checks = checks + 1;
    if (condition)
      $display("ok   %s", message);
    else
      report_failure(message);
  endfunction

  // For checks made every cycle or every transfer: only a failure is printed.
  function automatic void check_quiet(bit condition, string message);
    checks = checks + 1;
    if (!condition)
      report_failure(message);
  endfunction

  task automatic stop_on_failure(string message);
    report_failure(message);
    finish_bench();
  endtask

  // RANDOM NUMBERS

  logic [31:0] random_state = 32'h2545_F491;

  function automatic logic [31:0] random_word();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int random_below(int limit);
    return int'(random_word() % limit);
  endfunction

  // WATCHDOG

  longint watchdog_edges = 4000000;

  always @(posedge clk)
    if (edge_count > watchdog_edges)
      stop_on_failure($sformatf("watchdog: run %s still going after %0d core cycles", test_name, watchdog_edges));

  // SAMPLE SOURCE

  localparam int SOURCE_IDLE = 0;
  localparam int SOURCE_RECORD = 1;
  localparam int SOURCE_GARBAGE = 2;

  logic [127:0] beats [0:BEATS-1];
  int     source_mode = SOURCE_GARBAGE;
  int     source_index = 0;
  int     source_valid_percent = 100;
  int     source_long_gap_permille = 0;
  int     source_gap_left = 0;
  bit     source_hold_last = 1'b0;           // keeps the last beat back until cleared
  longint last_beat_edge = 0;
  longint garbage_tolerated_until = 0;       // a garbage beat accepted up to this edge is not an error
  bit     monitors_on = 1'b0;

  // Outside a capture the source offers random beats with sample_valid high, so any
  // beat accepted then is a fault that the compare would otherwise miss. The
  // beat driven at a falling edge meets sample_ready as the next rising edge
  // samples it, so the handshake is known here.
  always @(negedge clk) begin
    bit record;
    bit valid;

    record = 1'b0;
    valid = 1'b0;
    if (source_mode == SOURCE_RECORD && source_index < BEATS) begin
      if (source_gap_left > 0) begin
        source_gap_left = source_gap_left - 1;
      end else if (random_below(1000) < source_long_gap_permille) begin
        source_gap_left = 20 + random_below(200);
      end else if (source_index == BEATS - 1 && source_hold_last) begin
        valid = 1'b0;
      end else if (random_below(100) < source_valid_percent) begin
        valid = 1'b1;
        record = 1'b1;
      end
    end else if (source_mode != SOURCE_IDLE) begin
      valid = 1'b1;
    end
    sample_valid = valid;
    sample_data = record ? beats[source_index] : {random_word(), random_word(), random_word(), random_word()};

    if (monitors_on && valid && sample_ready) begin
      if (record) begin
        source_index = source_index + 1;
        last_beat_edge = edge_count + 1;
      end
      else
        check_quiet(edge_count + 1 <= garbage_tolerated_until,
                    $sformatf("beat accepted on edge %0d while the block should not capture (record beats taken %0d)",
                              edge_count + 1, source_index));
    end
  end

  task automatic start_source(int valid_percent, int long_gap_permille);
    source_index = 0;
    source_gap_left = 0;
    source_valid_percent = valid_percent;
    source_long_gap_permille = long_gap_permille;
    source_mode = SOURCE_RECORD;
  endtask

  // OUTPUT MONITORS

  // Outputs are looked at on the falling edge, where they hold what the last
  // rising edge (edge_count) left for the next one.
  int          valid_count = 0;
  longint      last_valid_edge = 0;
  bit          estimate_expected = 1'b0;
  logic [19:0] expected_estimate = '0;
  longint      expected_cycles = -1;         // length of the search under way, -1 while none is armed
  bit          cycles_from_capture = 1'b0;   // the search starts at the last beat, not at its write
  longint      search_write_edge = -1;       // bus edge that accepted the SEARCH write
  logic        previous_valid = 1'b0;
  logic [19:0] previous_estimate = '0;
  logic        previous_irq = 1'b0;
  longint      irq_rise_edge = 0;
  longint      irq_fall_edge = 0;
  longint      reset_window_first = -1;      // edges after which a core reset may clear the outputs
  longint      reset_window_last = -1;
  logic [41:0] bus_outputs;
  logic [41:0] previous_bus_outputs = '0;
  longint      ready_low_first = -1;         // edges after which the core reset holds READY low
  longint      core_reset_first = -1;        // edges after which core_reset is high
  longint      core_reset_last = -1;
  longint      bus_reset_first = -1;         // edges after which the bus reset holds the slave
  longint      bus_reset_last = -1;

  always @(negedge clk) begin
    if (monitors_on) begin
      if (estimate_valid) begin
        valid_count = valid_count + 1;
        last_valid_edge = edge_count;
        check_quiet(!previous_valid, "estimate_valid high for more than one cycle");
        check(estimate_expected, $sformatf("estimate_valid comes only when a search is due to end (estimate %0d)",
                                           $signed(estimate_data)));
        check(estimate_data == expected_estimate,
              $sformatf("estimate_data with estimate_valid is %0d, expected %0d",
                        $signed(estimate_data), $signed(expected_estimate)));
        estimate_expected = 1'b0;
      end
      if (estimate_data != previous_estimate && !estimate_valid)
        check_quiet(edge_count >= reset_window_first && edge_count <= reset_window_last && estimate_data == '0,
                    $sformatf("estimate_data changed from %0d to %0d without estimate_valid",
                              $signed(previous_estimate), $signed(estimate_data)));
      if (estimate_irq && !previous_irq)
        irq_rise_edge = edge_count;
      if (!estimate_irq && previous_irq)
        irq_fall_edge = edge_count;
    end
    previous_valid = estimate_valid;
    previous_estimate = estimate_data;
    previous_irq = estimate_irq;

    // Each bus output must hold between bus edges; a bus clock one core cycle
    // off moves every change onto the odd edges.
    bus_outputs = {s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid,
                   s_axi_bvalid ? s_axi_bresp : 2'b00,
                   s_axi_rvalid ? s_axi_rresp : 2'b00,
                   s_axi_rvalid ? s_axi_rdata : 32'h0};
    if (monitors_on && bus_outputs != previous_bus_outputs)
      check_quiet(edge_count % 2 == 0,
                  $sformatf("bus outputs changed on core edge %0d, which is not a bus edge", edge_count));
    previous_bus_outputs = bus_outputs;

    // resets in progress
    if (monitors_on && edge_count >= ready_low_first && edge_count < core_reset_last)
      check_quiet(!s_axi_awready && !s_axi_wready && !s_axi_arready,
                  "AWREADY, WREADY and ARREADY low while the core reset holds the slave");
    if (monitors_on && edge_count >= core_reset_first && edge_count < core_reset_last)
      check_quiet(!sample_ready, "sample_ready low while the core reset is asserted");
    if (monitors_on && edge_count > core_reset_first && edge_count < core_reset_last)
      check_quiet(!estimate_valid && !estimate_irq && estimate_data == '0, "estimate outputs low in core reset");
    if (monitors_on && edge_count >= bus_reset_first && edge_count <= bus_reset_last)
      check_quiet(!s_axi_awready && !s_axi_wready && !s_axi_arready && !s_axi_bvalid && !s_axi_rvalid,
                  "READY and response valids low during bus reset");
  end

  // BUS MASTER

  // The master works in bus slots, the falling edges before bus edges: what it
  // drives in a slot meets what the slave shows there at the next bus edge.
  int ready_gap_percent = 0;                 // chance of holding BREADY or RREADY low for a slot
  bit address_waiting = 1'b0;                // offered and not yet seen accepted
  bit data_waiting = 1'b0;
  bit read_waiting = 1'b0;

  task automatic bus_slot();
    do
      @(negedge clk);
    while (edge_count % 2 == 0);
  endtask

  task automatic bus_write_engine(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                                  output logic [1:0] response, output longint accept_edge,
                                  output longint issue_edge);
    bit address_done;
    bit data_done;
    int waited;

    bus_slot();
    issue_edge = edge_count + 1;
    s_axi_awaddr = address;
    s_axi_wdata = data;
    s_axi_wstrb = strobe;
    s_axi_bready = 1'b0;
    address_done = 1'b0;
    data_done = 1'b0;
    address_waiting = 1'b1;
    data_waiting = 1'b1;
    waited = 0;
    accept_edge = 0;
    forever begin
      s_axi_awvalid = !address_done;
      s_axi_wvalid = !data_done;
      if (!address_done && s_axi_awready) begin
        address_done = 1'b1;
        address_waiting = 1'b0;
        accept_edge = edge_count + 1;
      end
      if (!data_done && s_axi_wready) begin
        data_done = 1'b1;
        data_waiting = 1'b0;
        accept_edge = edge_count + 1;
      end
      if (address_done && data_done)
        break;
      waited = waited + 1;
      if (waited > BUS_LIMIT)
        stop_on_failure($sformatf("write to 0x%03h not accepted", address));
      bus_slot();
    end

    waited = 0;
    forever begin
      bus_slot();
      s_axi_awvalid = 1'b0;
      s_axi_wvalid = 1'b0;
      s_axi_bready = (random_below(100) >= ready_gap_percent);
      if (s_axi_bvalid && s_axi_bready) begin
        response = s_axi_bresp;
        break;
      end
      waited = waited + 1;
      if (waited > BUS_LIMIT)
        stop_on_failure($sformatf("no write response for 0x%03h", address));
    end
  endtask

  task automatic bus_read_engine(input logic [11:0] address, output logic [31:0] data,
                                 output logic [1:0] response, output longint accept_edge,
                                 output longint issue_edge);
    int waited;

    bus_slot();
    issue_edge = edge_count + 1;
    s_axi_araddr = address;
    s_axi_rready = 1'b0;
    read_waiting = 1'b1;
    waited = 0;
    forever begin
      s_axi_arvalid = 1'b1;
      if (s_axi_arready) begin
        read_waiting = 1'b0;
        accept_edge = edge_count + 1;
        break;
      end
      waited = waited + 1;
      if (waited > BUS_LIMIT)
        stop_on_failure($sformatf("read of 0x%03h not accepted", address));
      bus_slot();
    end

    waited = 0;
    forever begin
      bus_slot();
      s_axi_arvalid = 1'b0;
      s_axi_rready = (random_below(100) >= ready_gap_percent);
      if (s_axi_rvalid && s_axi_rready) begin
        data = s_axi_rdata;
        response = s_axi_rresp;
        break;
      end
      waited = waited + 1;
      if (waited > BUS_LIMIT)
        stop_on_failure($sformatf("no read data for 0x%03h", address));
    end
  endtask

  // One process a channel runs the transfers, so that the simulator builds the
  // channel's sequence once rather than at every call.
  logic [11:0] write_request_address = '0;
  logic [31:0] write_request_data = '0;
  logic [3:0]  write_request_strobe = '0;
  logic [1:0]  write_result_response = '0;
  longint      write_result_edge = 0;
  longint      write_issue_edge = 0;         // bus edge that first saw the last write
  int          write_requests = 0;
  int          write_completions = 0;
  logic [11:0] read_request_address = '0;
  logic [31:0] read_result_data = '0;
  logic [1:0]  read_result_response = '0;
  longint      read_result_edge = 0;
  longint      read_issue_edge = 0;
  int          read_requests = 0;
  int          read_completions = 0;

  initial forever begin
    wait (write_requests != write_completions);
    bus_write_engine(write_request_address, write_request_data, write_request_strobe, write_result_response,
                     write_result_edge, write_issue_edge);
    write_completions = write_completions + 1;
  end

  initial forever begin
    wait (read_requests != read_completions);
    bus_read_engine(read_request_address, read_result_data, read_result_response, read_result_edge,
                    read_issue_edge);
    read_completions = read_completions + 1;
  end

  task automatic bus_write_full(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                                output logic [1:0] response, output longint accept_edge);
    write_request_address = address;
    write_request_data = data;
    write_request_strobe = strobe;
    write_requests = write_requests + 1;
    wait (write_completions == write_requests);
    response = write_result_response;
    accept_edge = write_result_edge;
  endtask

  task automatic bus_read_full(input logic [11:0] address, output logic [31:0] data,
                               output logic [1:0] response, output longint accept_edge);
    read_request_address = address;
    read_requests = read_requests + 1;
    wait (read_completions == read_requests);
    data = read_result_data;
    response = read_result_response;
    accept_edge = read_result_edge;
  endtask

  task automatic bus_write(input logic [11:0] address, input logic [31:0] data, output logic [1:0] response);
    longint accept_edge;
    bus_write_full(address, data, 4'hF, response, accept_edge);
  endtask

  task automatic bus_read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response);
    longint accept_edge;
    bus_read_full(address, data, response, accept_edge);
  endtask

  function automatic string response_name(logic [1:0] response);
    return response == OKAY ? "OKAY" : response == SLVERR ? "SLVERR" : $sformatf("response %0d", response);
  endfunction

  task automatic write_expect(input logic [11:0] address, input logic [31:0] data, input logic [1:0] expected,
                              input string name);
    logic [1:0] response;
    bus_write(address, data, response);
    check(response == expected, $sformatf("write %s = 0x%08h gets %s (expected %s)", name, data,
                                          response_name(response), response_name(expected)));
  endtask

  task automatic write_okay(input logic [11:0] address, input logic [31:0] data);
    logic [1:0] response;
    bus_write(address, data, response);
    check_quiet(response == OKAY, $sformatf("write 0x%03h = 0x%08h gets %s", address, data, response_name(response)));
  endtask

  task automatic read_expect(input logic [11:0] address, input logic [31:0] expected, input logic [31:0] mask,
                             input logic [1:0] expected_response, input string name);
    logic [31:0] data;
    logic [1:0] response;
    bus_read(address, data, response);
    check(response == expected_response && (data & mask) == (expected & mask),
          $sformatf("%s reads 0x%08h with %s (expected 0x%08h with %s)", name, data & mask,
                    response_name(response), expected & mask, response_name(expected_response)));
  endtask

  task automatic read_okay(input logic [11:0] address, output logic [31:0] data);
    logic [1:0] response;
    bus_read(address, data, response);
    check_quiet(response == OKAY, $sformatf("read of 0x%03h gets %s", address, response_name(response)));
  endtask

  // RESETS

  function automatic longint max_edge(longint first, longint second);
    return first > second ? first : second;
  endfunction

  // Core reset timing: a low rst_n sample on edge n is taken by bus edge b (n,
  // or n + 1 when n is not a bus edge), which holds READY low; core_reset is high
  // from b + 2 and falls, with the hold, on the first bus edge at least b + 4
  // whose bus cycle saw no low sample. The first transfer after it is accepted
  // on the next bus edge.
  longint core_reset_request_edge = 0;
  longint core_reset_end = 0;
  int     core_reset_number = 0;

  task automatic core_reset(input bit first_low_odd, input int low_edges);
    longint first_low;
    longint last_low;

    do
      @(negedge clk);
    while (((edge_count + 1) % 2 == 1) != first_low_odd);
    first_low = edge_count + 1;
    last_low = first_low + low_edges - 1;
    core_reset_request_edge = (first_low % 2 == 0) ? first_low : first_low + 1;
    core_reset_end = (last_low % 2 == 0) ? last_low + 2 : last_low + 3;
    if (core_reset_end < core_reset_request_edge + 4)
      core_reset_end = core_reset_request_edge + 4;
    ready_low_first = core_reset_request_edge;
    core_reset_first = core_reset_request_edge + 2;
    core_reset_last = core_reset_end;
    reset_window_first = core_reset_request_edge;
    reset_window_last = core_reset_end;
    garbage_tolerated_until = core_reset_request_edge + 3;
    estimate_expected = 1'b0;
    expected_cycles = -1;
    core_reset_number = core_reset_number + 1;
    $display("core reset %0d: rst_n low from %s edge %0d for %0d core cycles, taken on bus edge %0d, ends on %0d",
             core_reset_number, first_low_odd ? "odd" : "even", first_low, low_edges, core_reset_request_edge,
             core_reset_end);

    rst_n = 1'b0;
    repeat (low_edges)
      @(negedge clk);
    rst_n = 1'b1;
  endtask

  task automatic check_after_core_reset();
    while (edge_count < core_reset_end + 8)
      @(negedge clk);
    check(!estimate_valid && !estimate_irq && estimate_data == '0 && !sample_ready,
          "estimate outputs and sample_ready low after the core reset");
  endtask

  // Bus reset for a number of bus edges, driven from a bus slot; it returns in
  // the slot that raises s_axi_aresetn again, so a request can go with it.
  task automatic bus_reset(input int low_bus_edges);
    bus_slot();
    bus_reset_first = edge_count + 1;
    bus_reset_last = edge_count + 2 * low_bus_edges;
    s_axi_aresetn = 1'b0;
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_bready = 1'b0;
    s_axi_rready = 1'b0;
    $display("bus reset: s_axi_aresetn low on bus edges %0d to %0d", bus_reset_first, bus_reset_last - 1);
    repeat (low_bus_edges)
      bus_slot();
    s_axi_aresetn = 1'b1;
  endtask

  // BUS HOLD
  // The hold clears AWREADY, WREADY and ARREADY, which are bus outputs, so it
  // may change only on bus edges, whichever clock its flop is on. A READY high
  // shows it released. A READY low on a channel that is otherwise free (slave
  // out of bus reset, nothing accepted on the channel, no response waiting)
  // shows it set. Seen in two core cycles in a row, it may differ only across
  // a bus edge. This port view is the check of the hold, and it uses the ports
  // alone, so it runs on netlists as on the RTL.
  localparam int HOLD_UNSEEN = 0;
  localparam int HOLD_RELEASED = 1;
  localparam int HOLD_SET = 2;

  bit     hold_watch = 1'b0;
  bit     manual_transfers = 1'b0;           // transfers driven by hand, which the view does not follow
  int     active_bus_edges = 0;              // bus edges in a row with s_axi_aresetn high
  int     hold_view = HOLD_UNSEEN;
  int     hold_seen_cycles = 0;
  int     hold_releases = 0;
  int     hold_sets = 0;
  int     hold_faults = 0;

  function automatic int hold_at_ports();
    bit write_free;
    bit address_free;
    bit data_free;
    bit read_free;

    if (s_axi_awready === 1'b1 || s_axi_wready === 1'b1 || s_axi_arready === 1'b1)
      return HOLD_RELEASED;
    if (active_bus_edges == 0 || manual_transfers)
      return HOLD_UNSEEN;
    write_free = write_requests == write_completions;
    address_free = s_axi_bvalid === 1'b0 && (write_free || address_waiting) && s_axi_awready === 1'b0;
    data_free = s_axi_bvalid === 1'b0 && (write_free || data_waiting) && s_axi_wready === 1'b0;
    read_free = s_axi_rvalid === 1'b0 && (read_requests == read_completions || read_waiting) && s_axi_arready === 1'b0;
    return (address_free || data_free || read_free) ? HOLD_SET : HOLD_UNSEEN;
  endfunction

  always @(negedge clk) begin
    int seen;
    string change;

    if (edge_count % 2 == 0)
      active_bus_edges = (s_axi_aresetn === 1'b1) ? active_bus_edges + 1 : 0;
    seen = hold_watch ? hold_at_ports() : HOLD_UNSEEN;
    if (seen != HOLD_UNSEEN)
      hold_seen_cycles = hold_seen_cycles + 1;
    if (seen != HOLD_UNSEEN && hold_view != HOLD_UNSEEN && seen != hold_view) begin
      checks = checks + 1;
      if (seen == HOLD_RELEASED) begin
        hold_releases = hold_releases + 1;
        change = "released";
      end else begin
        hold_sets = hold_sets + 1;
        change = "set";
      end
      if (edge_count % 2 != 0) begin
        hold_faults = hold_faults + 1;
        report_failure($sformatf("bus hold %s at the ports after core edge %0d, which is not a bus edge", change,
                                 edge_count));
        $error("bus hold %s at the ports after core edge %0d, which is not a bus edge", change, edge_count);
      end
    end
    hold_view = seen;
  end

`ifdef RESET_PROBES
  // The project's own RTL runs define RESET_PROBES, which checks that the
  // divider's gate passes exactly the bench's bus edges and watches the hold
  // flop against its pulses. Since ECO 1 the flop is clocked by that gate, so
  // a change off a bus edge cannot show here. The probe still names the flop
  // where a reset control clocks it from clk (the bus-edge enable of release
  // 1.0, the bad case of the checks), and the port view above remains the
  // check at the ports. The sign-off bench may not reach inside the design
  // and the netlists name the flop otherwise, so this part is left out there.
  bit   gate_passed = 1'b0;
  logic hold_flop_before;
  int   hold_flop_changes = 0;
  int   hold_flop_faults = 0;

  always @(posedge dut.axi_clk)
    gate_passed = 1'b1;

  always @(negedge clk) begin
    if (hold_watch) begin
      if (gate_passed && edge_count % 2 != 0) begin
        report_failure($sformatf("the bus clock gate passed core edge %0d, which is not a bus edge", edge_count));
        $error("the bus clock gate passed core edge %0d, which is not a bus edge", edge_count);
      end
      if (!gate_passed && edge_count % 2 == 0) begin
        report_failure($sformatf("the bus clock gate did not pass core edge %0d, a bus edge", edge_count));
        $error("the bus clock gate did not pass core edge %0d, a bus edge", edge_count);
      end
      if (dut.u_reset_control.bus_hold !== hold_flop_before) begin
        checks = checks + 1;
        hold_flop_changes = hold_flop_changes + 1;
        if (!gate_passed) begin
          hold_flop_faults = hold_flop_faults + 1;
          report_failure($sformatf("bus_hold changed to %b on core edge %0d, which the bus clock gate did not pass",
                                   dut.u_reset_control.bus_hold, edge_count));
          $error("bus_hold changed to %b on core edge %0d, which the bus clock gate did not pass",
                 dut.u_reset_control.bus_hold, edge_count);
        end
      end
    end
    hold_flop_before = dut.u_reset_control.bus_hold;
    gate_passed = 1'b0;
  end
`endif

  task automatic check_bus_hold();
    check(hold_releases > 1 && hold_sets > 0 && hold_faults == 0,
          $sformatf("bus hold seen at the ports in %0d core cycles, released %0d and set %0d times, %0d of them off a bus edge",
                    hold_seen_cycles, hold_releases, hold_sets, hold_faults));
`ifdef RESET_PROBES
    check(hold_flop_changes > 0 && hold_flop_faults == 0,
          $sformatf("hold flop changed %0d times, %0d of them on core edges that the bus clock gate did not pass",
                    hold_flop_changes, hold_flop_faults));
`endif
  endtask

  // INITIAL STATE

  int lanes = 4;

  task automatic start_bench();
    logic [31:0] data;

    rst_n = 1'b0;
    s_axi_aresetn = 1'b0;
    repeat (24)
      bus_slot();

    // The slave leaves its reset first, and a one-cycle rst_n pulse on an
    // odd edge follows with the bus idle, so that every run sees the hold set
    // and released at the ports.
    s_axi_aresetn = 1'b1;
    repeat (4)
      bus_slot();
    hold_watch = 1'b1;
    rst_n = 1'b1;
    repeat (8)
      bus_slot();
    @(negedge clk);
    rst_n = 1'b0;
    @(negedge clk);
    rst_n = 1'b1;
    repeat (12)
      bus_slot();
    monitors_on = 1'b1;

    // Every lane-dependent expectation follows from ID[7:0]: the cycle limits,
    // the ID itself, the search lengths and the watchdogs.
    read_okay(ID_ADDRESS, data);
    lanes = int'(data[7:0]);
    check(data[31:8] == 24'hCDE100 && (lanes == 2 || lanes == 4),
          $sformatf("ID reads 0x%08h (0xCDE100 and a lane count of 2 or 4)", data));
    if (lanes != 2 && lanes != 4)
      stop_on_failure($sformatf("no cycle counts are known for a lane count of %0d", lanes));
    $display("%0d lanes, %0d cycles of passes a block", lanes, block_cycles());
  endtask

  function automatic int block_cycles();
    return BLOCK_LANE_CYCLES / lanes;
  endfunction

  function automatic int hypothesis_limit();
    return HYPOTHESIS_LIMIT * 4 / lanes;
  endfunction

  function automatic int hypothesis_budget(int hypotheses, int blocks);
    return (hypotheses * blocks * hypothesis_limit()) * 5 / 4 + 4000;
  endfunction

  // SEARCH LENGTH
  // Every search that ends must take exactly the core cycles that the
  // model gives, counted from the bus edge that accepts its SEARCH write, or
  // from the edge that accepts the last beat of a CAPTURE | SEARCH, to the edge
  // that raises estimate_valid. Only the passes depend on the lane count.
  logic previous_length_valid = 1'b0;

  task automatic expect_search_cycles(input longint cycles, input bit from_capture);
    expected_cycles = cycles;
    cycles_from_capture = from_capture;
    search_write_edge = -1;
  endtask

  function automatic longint search_length(input int evaluations, input int grid_points, input int blocks,
                                           input int rounds, input bit bounded, input int final_compares);
    int golden_steps;
    golden_steps = (evaluations - grid_points > 0) ? evaluations - grid_points - 1 : 0;
    return 6 + longint'(evaluations) * (block_cycles() * blocks + 40) + 22 * golden_steps + 4 * rounds
           + int'(bounded) + 2 * final_compares;
  endfunction

  always @(negedge clk) begin
    if (monitors_on && estimate_valid && !previous_length_valid) begin
      longint origin;
      longint measured;
      string  start;

      origin = search_write_edge;
      start = "its SEARCH write";
      if (cycles_from_capture) begin
        origin = last_beat_edge;
        start = "its last beat";
      end
      measured = edge_count - origin;
      checks = checks + 1;
      if (expected_cycles < 0 || origin < 0) begin
        report_failure("estimate_valid ends a search whose length the bench does not know");
        $error("estimate_valid on core edge %0d ends a search whose length the bench does not know", edge_count);
      end else if (measured != expected_cycles) begin
        report_failure($sformatf("search took %0d core cycles from %s on edge %0d to estimate_valid, expected %0d",
                                 measured, start, origin, expected_cycles));
        $error("search took %0d core cycles from %s on edge %0d to estimate_valid, expected %0d", measured, start,
               origin, expected_cycles);
      end else begin
        $display("ok   search of %0d core cycles from %s on edge %0d to estimate_valid, as the model gives at %0d lanes",
                 measured, start, origin, lanes);
      end
      expected_cycles = -1;
    end
    previous_length_valid = estimate_valid;
  end

  // DEFAULTS

  localparam int DEFAULT_COUNT = 20;
  localparam logic [11:0] DEFAULT_ADDRESSES [0:DEFAULT_COUNT-1] = '{
    ID_ADDRESS, CONTROL_ADDRESS, STATUS_ADDRESS, IRQ_STATUS_ADDRESS, IRQ_ENABLE_ADDRESS, GRID_START_ADDRESS,
    GRID_STEP_ADDRESS, GRID_COUNT_ADDRESS, TOLERANCE_ADDRESS, BLOCKS_ADDRESS, RADIUS_ADDRESS, CHIRP_SCALE_ADDRESS,
    ESTIMATE_ADDRESS, EVALUATIONS_ADDRESS, LAST_DISPERSION_ADDRESS, LAST_COST_LO_ADDRESS, LAST_COST_HI_ADDRESS,
    BEST_COST_LO_ADDRESS, BEST_COST_HI_ADDRESS, MEM_ADDRESS_ADDRESS};
  localparam logic [31:0] DEFAULT_VALUES [0:DEFAULT_COUNT-1] = '{
    32'hCDE1_0000, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0, DEFAULT_GRID_STEP, DEFAULT_GRID_COUNT, DEFAULT_TOLERANCE,
    DEFAULT_BLOCKS, DEFAULT_RADIUS, DEFAULT_CHIRP_SCALE, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0};

  function automatic string register_name(logic [11:0] address);
    case (address)
      ID_ADDRESS:              return "ID";
      CONTROL_ADDRESS:         return "CONTROL";
      STATUS_ADDRESS:          return "STATUS";
      IRQ_STATUS_ADDRESS:      return "IRQ_STATUS";
      IRQ_ENABLE_ADDRESS:      return "IRQ_ENABLE";
      GRID_START_ADDRESS:      return "GRID_START";
      GRID_STEP_ADDRESS:       return "GRID_STEP";
      GRID_COUNT_ADDRESS:      return "GRID_COUNT";
      TOLERANCE_ADDRESS:       return "TOLERANCE";
      BLOCKS_ADDRESS:          return "BLOCKS";
      RADIUS_ADDRESS:          return "RADIUS";
      CHIRP_SCALE_ADDRESS:     return "CHIRP_SCALE";
      ESTIMATE_ADDRESS:        return "ESTIMATE";
      EVALUATIONS_ADDRESS:     return "EVALUATIONS";
      LAST_DISPERSION_ADDRESS: return "LAST_DISPERSION";
      LAST_COST_LO_ADDRESS:    return "LAST_COST_LO";
      LAST_COST_HI_ADDRESS:    return "LAST_COST_HI";
      BEST_COST_LO_ADDRESS:    return "BEST_COST_LO";
      BEST_COST_HI_ADDRESS:    return "BEST_COST_HI";
      MEM_ADDRESS_ADDRESS:     return "MEM_ADDRESS";
      default:                 return $sformatf("0x%03h", address);
    endcase
  endfunction

  task automatic check_defaults(input string when);
    int index;
    logic [31:0] expected;
    for (index = 0; index < DEFAULT_COUNT; index++) begin
      expected = DEFAULT_VALUES[index];
      if (DEFAULT_ADDRESSES[index] == ID_ADDRESS)
        expected[7:0] = 8'(lanes);
      read_expect(DEFAULT_ADDRESSES[index], expected, field_mask(DEFAULT_ADDRESSES[index]), OKAY,
                  {register_name(DEFAULT_ADDRESSES[index]), " ", when});
    end
  endtask

  // Bits outside a field read as 0, so every read is compared whole.
  function automatic logic [31:0] field_mask(logic [11:0] address);
    return 32'hFFFF_FFFF;
  endfunction

  // Values unlike every default, so that a register that misses the reset shows.
  task automatic write_non_defaults();
    write_okay(GRID_START_ADDRESS, 32'hF_A5A5);
    write_okay(GRID_STEP_ADDRESS, 32'd777);
    write_okay(GRID_COUNT_ADDRESS, 32'd7);
    write_okay(TOLERANCE_ADDRESS, 32'd55);
    write_okay(BLOCKS_ADDRESS, 32'd1);
    write_okay(RADIUS_ADDRESS, 32'h5A_5A5A);
    write_okay(CHIRP_SCALE_ADDRESS, 32'h0123_4567);
    write_okay(IRQ_ENABLE_ADDRESS, 32'd1);
    write_okay(MEM_ADDRESS_ADDRESS, 32'h5A3);
  endtask

  // CASE FILES

  logic [47:0] setup_lines [0:31];
  logic [63:0] expect_lines [0:15];
  logic [31:0] output_points [0:2*POINTS-1];
  logic [31:0] twiddle_words [0:511];
  logic [83:0] trace_lines [0:127];
  string       case_name = "";
  int          case_blocks = 1;
  int          case_evaluations = 1;
  bit          case_has_output = 1'b0;
  longint      case_cycles = 0;              // search length at the lane count that ID reports

  task automatic require_file(input string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0)
      stop_on_failure({"cannot open ", path});
    $fclose(handle);
  endtask

  task automatic load_twiddles();
    require_file("tests/cases/twiddle.hex");
    twiddle_words[511] = 32'hDEAD_BEEF;
    $readmemh("tests/cases/twiddle.hex", twiddle_words);
    if (twiddle_words[511] == 32'hDEAD_BEEF)
      stop_on_failure("tests/cases/twiddle.hex holds fewer than 512 entries");
  endtask

  task automatic load_case(input string name);
    string folder;
    int line;

    folder = {"tests/cases/", name, "/"};
    require_file({folder, "beats.hex"});
    require_file({folder, "setup.hex"});
    require_file({folder, "expect.hex"});
    require_file({folder, "trace.hex"});
    for (line = 0; line < 32; line++)
      setup_lines[line] = '1;
    for (line = 0; line < 128; line++)
      trace_lines[line] = '1;
    beats[BEATS-1] = '1;
    expect_lines[15] = '1;
    $readmemh({folder, "beats.hex"}, beats);
    $readmemh({folder, "setup.hex"}, setup_lines);
    $readmemh({folder, "expect.hex"}, expect_lines);
    $readmemh({folder, "trace.hex"}, trace_lines);
    if (beats[BEATS-1] == '1 || expect_lines[15] == '1)
      stop_on_failure({"short case files in ", folder});

    case_name = name;
    case_evaluations = int'(expect_lines[1]);
    case_has_output = (expect_lines[5] == 64'd2048);
    case_cycles = longint'(lanes == 2 ? expect_lines[7] : expect_lines[6]);
    if (case_cycles == 0)
      stop_on_failure($sformatf("expect.hex of %s gives no search length at %0d lanes", name, lanes));
    case_blocks = 0;
    for (line = 0; line < 32 && setup_lines[line] != 48'hFFFF_FFFF_FFFF; line++)
      if (setup_lines[line][43:32] == BLOCKS_ADDRESS)
        case_blocks = int'(setup_lines[line][1:0]) + 1;
    if (line == 32 || case_blocks == 0)
      stop_on_failure({"setup.hex of ", name, " has no end line or no BLOCKS write"});
    if (case_has_output) begin
      require_file({folder, "output.hex"});
      output_points[2*POINTS-1] = 32'hDEAD_BEEF;
      $readmemh({folder, "output.hex"}, output_points);
      if (output_points[2*POINTS-1] == 32'hDEAD_BEEF)
        stop_on_failure({"short output.hex in ", folder});
    end
    $display("case %s: %0d hypotheses, %0d blocks, expected estimate %0d after %0d core cycles at %0d lanes", name,
             case_evaluations, case_blocks, $signed(expect_lines[0][19:0]), case_cycles, lanes);
  endtask

  task automatic apply_setup();
    int line;
    for (line = 0; setup_lines[line] != 48'hFFFF_FFFF_FFFF; line++)
      write_expect(setup_lines[line][43:32], setup_lines[line][31:0], OKAY,
                   $sformatf("setup 0x%03h", setup_lines[line][43:32]));
  endtask

  task automatic write_twiddle_table();
    int entry;
    for (entry = 0; entry < 512; entry++)
      write_okay(TWIDDLE_ADDRESS + 12'(4 * entry), twiddle_words[entry]);
  endtask

  // SEARCH RESULTS

  task automatic check_results(input string when);
    logic [11:0] addresses [0:7];
    logic [31:0] values [0:7];
    int index;
    addresses = '{STATUS_ADDRESS, ESTIMATE_ADDRESS, EVALUATIONS_ADDRESS, LAST_DISPERSION_ADDRESS,
                  LAST_COST_LO_ADDRESS, LAST_COST_HI_ADDRESS, BEST_COST_LO_ADDRESS, BEST_COST_HI_ADDRESS};
    values = '{32'h8, expect_lines[0][31:0], expect_lines[1][31:0], expect_lines[2][31:0], expect_lines[3][31:0],
               expect_lines[3][63:32], expect_lines[4][31:0], expect_lines[4][63:32]};
    for (index = 0; index < 8; index++)
      read_expect(addresses[index], values[index], field_mask(addresses[index]), OKAY,
                  {register_name(addresses[index]), " ", when});
  endtask

  function automatic bit parity8(logic [7:0] value);
    return ^value;
  endfunction

  // Point n of one polarization lies in word n / 4, slot n mod 4; the word's
  // parity picks the SRAM of the pair and the rest of it is the SRAM address.
  task automatic compare_output();
    int polarization;
    int bank;
    int address;
    int slot;
    int word;
    int point;
    int mismatches;
    logic [31:0] data;
    logic [31:0] expected;

    mismatches = 0;
    for (polarization = 0; polarization < 2; polarization++)
      for (bank = 0; bank < 2; bank++)
        for (address = 0; address < 256; address++) begin
          write_okay(MEM_ADDRESS_ADDRESS, 32'((5 + 4 * polarization + bank) << 8 | address));
          word = (address << 1) | (bank ^ int'(parity8(8'(address))));
          for (slot = 0; slot < 4; slot++) begin
            read_okay(MEM_DATA_ADDRESS + 12'(4 * slot), data);
            point = 4 * word + slot;
            expected = output_points[polarization * POINTS + point];
            if (data != expected) begin
              mismatches = mismatches + 1;
              if (mismatches <= 8)
                $display("     %s point %0d (WS%0d word %0d slot %0d) reads %08h, expected %08h",
                         polarization == 0 ? "X" : "Y", point, 4 * polarization + bank, address, slot, data, expected);
            end
          end
        end
    check(mismatches == 0, $sformatf("compensated output of %s read through MEM_DATA: %0d of 4096 points differ",
                                     case_name, mismatches));
    compare_half_b();
  endtask

  // HALF B
  // Pass 23 is the inverse stage of span 1024, whose exponent is 0 for every
  // pair, so half B still holds its inputs u = point n and v = point n + 1024.
  // With S[0] = 0 the outputs are sat16(u + v) and sat16(rnd((u - v) C[0], 15))
  // for each of I and Q, and u - v has the parity of u + v, which leaves one
  // answer. A part whose output saturated is not compared.
  function automatic bit split_part(input logic [15:0] sum_part, input logic [15:0] product_part,
                                    input longint cosine, output logic [15:0] upper, output logic [15:0] lower);
    longint sum;
    longint product;
    longint difference;
    longint candidate;
    int found;

    sum = longint'($signed(sum_part));
    product = longint'($signed(product_part));
    upper = '0;
    lower = '0;
    if (sum == 32767 || sum == -32768 || product == 32767 || product == -32768)
      return 1'b0;
    found = 0;
    difference = 0;
    for (candidate = product - 2; candidate <= product + 2; candidate++)
      if (((candidate - sum) & 1) == 0 && ((candidate * cosine + 16384) >>> 15) == product) begin
        found = found + 1;
        difference = candidate;
      end
    if (found != 1)
      return 1'b0;
    upper = 16'((sum + difference) / 2);
    lower = 16'((sum - difference) / 2);
    return 1'b1;
  endfunction

  task automatic compare_half_b();
    int polarization;
    int bank;
    int address;
    int slot;
    int word;
    int point;
    int pair;
    int part;
    int mismatches;
    int skipped;
    logic [31:0] data;
    logic [31:0] expected;
    logic [31:0] compared;
    logic [15:0] upper;
    logic [15:0] lower;
    logic [31:0] sums;
    logic [31:0] products;

    check(twiddle_words[0] == 32'h0000_7FFF,
          $sformatf("twiddle entry 0 is %08h, C[0] = 32767 and S[0] = 0, as the half B check assumes", twiddle_words[0]));
    mismatches = 0;
    skipped = 0;
    for (polarization = 0; polarization < 2; polarization++)
      for (bank = 0; bank < 2; bank++)
        for (address = 0; address < 256; address++) begin
          write_okay(MEM_ADDRESS_ADDRESS, 32'((7 + 4 * polarization + bank) << 8 | address));
          word = (address << 1) | (bank ^ int'(parity8(8'(address))));
          for (slot = 0; slot < 4; slot++) begin
            read_okay(MEM_DATA_ADDRESS + 12'(4 * slot), data);
            point = 4 * word + slot;
            pair = point % 1024;
            sums = output_points[polarization * POINTS + pair];
            products = output_points[polarization * POINTS + pair + 1024];
            expected = '0;
            compared = '0;
            for (part = 0; part < 2; part++)
              if (split_part(sums[16 * part +: 16], products[16 * part +: 16], longint'(twiddle_words[0][15:0]),
                             upper, lower)) begin
                expected[16 * part +: 16] = (point < 1024) ? upper : lower;
                compared[16 * part +: 16] = 16'hFFFF;
              end
              else
                skipped = skipped + 1;
            if ((data & compared) != expected) begin
              mismatches = mismatches + 1;
              if (mismatches <= 8)
                $display("     %s half B point %0d (WS%0d word %0d slot %0d) reads %08h, expected %08h under %08h",
                         polarization == 0 ? "X" : "Y", point, 4 * polarization + bank + 2, address, slot,
                         data, expected, compared);
            end
          end
        end
    check(mismatches == 0 && skipped < 400,
          $sformatf("half B of %s read through MEM_DATA: %0d of 4096 points differ from the inputs of pass 23, %0d of 8192 parts saturated and skipped",
                    case_name, mismatches, skipped));
  endtask

  // Reads the last hypothesis while a search runs; each new one must be the
  // next line of the model's trace, so a search that turns off shows where.
  task automatic follow_trace(input int valid_count_at_start);
    logic [31:0] first_dispersion;
    logic [31:0] second_dispersion;
    logic [31:0] cost_low;
    logic [31:0] cost_high;
    logic [63:0] cost;
    logic [83:0] shown;
    int next_line;
    int strays;

    read_okay(LAST_DISPERSION_ADDRESS, first_dispersion);
    read_okay(LAST_COST_LO_ADDRESS, cost_low);
    read_okay(LAST_COST_HI_ADDRESS, cost_high);
    shown = {first_dispersion[19:0], cost_high, cost_low};
    next_line = 0;
    strays = 0;
    while (valid_count == valid_count_at_start) begin
      repeat (400) bus_slot();
      if (valid_count != valid_count_at_start)
        break;
      read_okay(LAST_DISPERSION_ADDRESS, first_dispersion);
      read_okay(LAST_COST_LO_ADDRESS, cost_low);
      read_okay(LAST_COST_HI_ADDRESS, cost_high);
      read_okay(LAST_DISPERSION_ADDRESS, second_dispersion);
      cost = {cost_high, cost_low};
      if (first_dispersion == second_dispersion && {first_dispersion[19:0], cost} != shown
          && valid_count == valid_count_at_start) begin
        shown = {first_dispersion[19:0], cost};
        if (next_line < case_evaluations && trace_lines[next_line] == shown) begin
          next_line = next_line + 1;
          $display("     hypothesis %0d: %0d ps/nm, cost %0d, as in the trace", next_line,
                   $signed(first_dispersion), cost);
        end else begin
          strays = strays + 1;
          $display("     hypothesis %0d ps/nm with cost %0d is not trace line %0d", $signed(first_dispersion), cost,
                   next_line + 1);
        end
      end
    end
    check(strays == 0 && next_line >= case_evaluations - 1,
          $sformatf("LAST_DISPERSION and LAST_COST followed trace lines 1 to %0d of %0d during the search (%0d strays)",
                    next_line, case_evaluations, strays));
  endtask

  // Runs one case from its setup to the interrupt and checks every result.
  longint search_start_edge = 0;
  longint search_irq_edge = 0;

  task automatic run_case(input string name, input logic [31:0] control, input bit compare,
                          input bit follow, input int valid_percent, input int long_gap_permille);
    logic [1:0] response;
    int count_before;
    longint deadline;

    load_case(name);
    apply_setup();
    write_expect(IRQ_ENABLE_ADDRESS, 32'd1, OKAY, "IRQ_ENABLE");
    expected_estimate = expect_lines[0][19:0];
    estimate_expected = 1'b1;
    expect_search_cycles(case_cycles, control[0]);
    count_before = valid_count;
    if (control[0])
      start_source(valid_percent, long_gap_permille);

    bus_write_full(CONTROL_ADDRESS, control, 4'hF, response, search_start_edge);
    search_write_edge = search_start_edge;
    check(response == OKAY, $sformatf("CONTROL = %0d starts %s (%s)", control, name, response_name(response)));

    if (follow)
      follow_trace(count_before);
    deadline = edge_count + hypothesis_budget(case_evaluations, case_blocks) + (control[0] ? 60 * BEATS : 0);
    while (!estimate_irq && edge_count < deadline)
      @(negedge clk);
    @(negedge clk);
    search_irq_edge = irq_rise_edge;
    check(estimate_irq, $sformatf("estimate_irq rises at the end of %s (%0d core cycles after the start)",
                                  name, search_irq_edge - search_start_edge));
    if (!estimate_irq)
      finish_bench();
    repeat (6) @(negedge clk);
    check(valid_count == count_before + 1, $sformatf("one estimate_valid pulse for %s (seen %0d)",
                                                     name, valid_count - count_before));
    if (control[0])
      check(source_index == BEATS, $sformatf("capture took %0d beats", source_index));
    check(estimate_data == expect_lines[0][19:0], $sformatf("estimate_data holds %0d after the search",
                                                            $signed(estimate_data)));

    check_results(name);
    read_expect(IRQ_STATUS_ADDRESS, 32'h1, 32'hFFFF_FFFF, OKAY, "IRQ_STATUS.DONE set");
    write_okay(IRQ_STATUS_ADDRESS, 32'h1);
    repeat (8) @(negedge clk);
    check(!estimate_irq, "estimate_irq falls after the IRQ_STATUS clear");
    read_expect(IRQ_STATUS_ADDRESS, 32'h0, 32'hFFFF_FFFF, OKAY, "IRQ_STATUS after the clear");
    if (compare && case_has_output)
      compare_output();
  endtask

  // TESTS

  task automatic test_workload();
    longint cycles;
    load_twiddles();
    write_twiddle_table();
    run_case("workload", CAPTURE | SEARCH, 1'b1, 1'b1, 100, 0);
    cycles = (search_irq_edge - search_start_edge) / (case_evaluations * case_blocks);
    $display("FIGURE hypothesis_cycles %0d", cycles);
    $display("FIGURE lanes %0d", lanes);
    check(cycles <= hypothesis_limit(),
          $sformatf("%0d cycles a hypothesis-block from start to interrupt, capture included (limit %0d at %0d lanes)",
                    cycles, hypothesis_limit(), lanes));
  endtask

  task automatic test_case(input string name);
    load_twiddles();
    write_twiddle_table();
    run_case(name, CAPTURE | SEARCH, 1'b1, 1'b1, 100, 0);
  endtask

  task automatic test_ends();
    load_twiddles();
    write_twiddle_table();
    run_case("low_end", CAPTURE | SEARCH, 1'b1, 1'b1, 100, 0);
    run_case("high_end", CAPTURE | SEARCH, 1'b1, 1'b1, 100, 0);
  endtask

  // Reads one register back to back until a read is accepted after the core
  // reset number given: that read is the first access once the reset ends.
  task automatic read_across_reset(input int number, input logic [11:0] address, input logic [31:0] expected,
                                   input string name);
    logic [31:0] data;
    logic [1:0] response;
    longint accept_edge;

    while (core_reset_number < number)
      @(negedge clk);
    do
      bus_read_full(address, data, response, accept_edge);
    while (accept_edge <= core_reset_request_edge);
    check(accept_edge == max_edge(read_issue_edge, core_reset_end + 2),
          $sformatf("first access after the core reset offered on bus edge %0d, accepted on %0d (the reset ends on %0d)",
                    read_issue_edge, accept_edge, core_reset_end));
    check(response == OKAY && data == expected,
          $sformatf("first access after the core reset: %s reads 0x%08h with %s (default 0x%08h)", name, data,
                    response_name(response), expected));
  endtask

  // Beats with random gaps and long pauses, beats offered before the capture and
  // all through a core reset in mid-capture, and the interrupt left disabled.
  task automatic test_samples();
    load_twiddles();
    write_twiddle_table();
    load_case("short");

    apply_setup();
    start_source(60, 8);
    write_expect(CONTROL_ADDRESS, CAPTURE | SEARCH, OKAY, "CONTROL = CAPTURE | SEARCH");
    while (source_index < 300)
      @(negedge clk);
    garbage_tolerated_until = edge_count + 1000;
    source_mode = SOURCE_GARBAGE;
    fork
      core_reset(1'b0, 12);
      read_across_reset(core_reset_number + 1, GRID_COUNT_ADDRESS, DEFAULT_GRID_COUNT, "GRID_COUNT");
    join
    check_after_core_reset();
    read_expect(STATUS_ADDRESS, 32'h0, 32'hFFFF_FFFF, OKAY, "STATUS after a core reset with beats offered");
    repeat (100) @(negedge clk);

    // full record with gaps, interrupt disabled
    apply_setup();
    expected_estimate = expect_lines[0][19:0];
    estimate_expected = 1'b1;
    expect_search_cycles(case_cycles, 1'b1);
    start_source(55, 10);
    ready_gap_percent = 30;
    write_expect(CONTROL_ADDRESS, CAPTURE | SEARCH, OKAY, "CONTROL = CAPTURE | SEARCH");
    begin
      longint deadline;
      int count_before;
      count_before = valid_count;
      deadline = edge_count + hypothesis_budget(case_evaluations, case_blocks) + 60 * BEATS;
      while (valid_count == count_before && edge_count < deadline) begin
        @(negedge clk);
        check_quiet(!estimate_irq, "estimate_irq low while IRQ_ENABLE is 0");
      end
      check(valid_count == count_before + 1, "estimate_valid after a capture with random gaps");
    end
    check(source_index == BEATS, $sformatf("capture took %0d beats", source_index));
    repeat (20) @(negedge clk);
    check(!estimate_irq, "estimate_irq stays low with IRQ_ENABLE 0");
    check_results("after a capture with random gaps");
    read_expect(IRQ_STATUS_ADDRESS, 32'h1, 32'hFFFF_FFFF, OKAY, "IRQ_STATUS.DONE set with IRQ_ENABLE 0");
    write_okay(IRQ_ENABLE_ADDRESS, 32'h1);
    repeat (8) @(negedge clk);
    check(estimate_irq, "estimate_irq rises when IRQ_ENABLE is set over a pending DONE");
    write_okay(IRQ_STATUS_ADDRESS, 32'h0);
    repeat (8) @(negedge clk);
    check(estimate_irq, "writing 0 to IRQ_STATUS leaves DONE set");
    write_okay(IRQ_STATUS_ADDRESS, 32'h1);
    repeat (8) @(negedge clk);
    check(!estimate_irq, "estimate_irq falls after the IRQ_STATUS clear");
    ready_gap_percent = 0;
  endtask

  // WRITE SPLIT BY A CORE RESET
  // The core reset leaves the slave alone, so the half of a write that was
  // taken before the hold stays held through the reset. The other half is
  // taken on the bus edge after the one that ends the reset, and the write
  // acts on the next bus edge, over the defaults that the reset loaded, with
  // its address and data from either side of the reset.
  task automatic split_write_across_reset(input bit address_first, input bit first_low_odd,
                                          input logic [11:0] address, input logic [31:0] data);
    string first_half;
    string second_half;
    longint first_edge;
    longint second_edge;
    longint response_edge;
    logic [1:0] response;
    logic [31:0] expected;
    int waited;
    int index;

    first_half = address_first ? "AW" : "W";
    second_half = address_first ? "W" : "AW";
    write_non_defaults();

    // first half alone
    manual_transfers = 1'b1;
    bus_slot();
    s_axi_awaddr = address;
    s_axi_wdata = data;
    s_axi_wstrb = 4'hF;
    s_axi_bready = 1'b0;
    waited = 0;
    forever begin
      s_axi_awvalid = address_first;
      s_axi_wvalid = !address_first;
      if (address_first ? s_axi_awready : s_axi_wready)
        break;
      waited = waited + 1;
      if (waited > BUS_LIMIT)
        stop_on_failure($sformatf("%s alone to 0x%03h not accepted", first_half, address));
      bus_slot();
    end
    first_edge = edge_count + 1;
    bus_slot();
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;

    // one low sample of rst_n
    core_reset(first_low_odd, 1);
    check(first_edge < core_reset_request_edge,
          $sformatf("%s of the split write taken on bus edge %0d, before the hold from %0d", first_half, first_edge,
                    core_reset_request_edge));

    // second half once the reset has ended
    while (edge_count < core_reset_end)
      @(negedge clk);
    bus_slot();
    waited = 0;
    forever begin
      s_axi_awvalid = !address_first;
      s_axi_wvalid = address_first;
      if (address_first ? s_axi_wready : s_axi_awready)
        break;
      waited = waited + 1;
      if (waited > BUS_LIMIT)
        stop_on_failure($sformatf("%s of the split write to 0x%03h not accepted after the core reset", second_half,
                                  address));
      bus_slot();
    end
    second_edge = edge_count + 1;
    bus_slot();
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    check(second_edge == core_reset_end + 2,
          $sformatf("%s of the split write taken on bus edge %0d (the reset ends on %0d)", second_half, second_edge,
                    core_reset_end));

    // response on the bus edge after the second half
    waited = 0;
    while (!s_axi_bvalid) begin
      waited = waited + 1;
      if (waited > BUS_LIMIT)
        stop_on_failure($sformatf("no write response for the split write to 0x%03h", address));
      bus_slot();
    end
    response_edge = edge_count - 1;
    response = s_axi_bresp;
    s_axi_bready = 1'b1;
    bus_slot();
    s_axi_bready = 1'b0;
    manual_transfers = 1'b0;
    check(response_edge == second_edge + 2 && response == OKAY,
          $sformatf("split write %s first: BVALID from bus edge %0d with %s (expected %0d with OKAY)", first_half,
                    response_edge, response_name(response), second_edge + 2));

    // the write over the defaults
    for (index = 0; index < DEFAULT_COUNT; index++) begin
      expected = DEFAULT_VALUES[index];
      if (DEFAULT_ADDRESSES[index] == ID_ADDRESS)
        expected[7:0] = 8'(lanes);
      if (DEFAULT_ADDRESSES[index] == address)
        expected = data;
      read_expect(DEFAULT_ADDRESSES[index], expected, 32'hFFFF_FFFF, OKAY,
                  $sformatf("%s after a write split by a core reset, %s first", register_name(DEFAULT_ADDRESSES[index]),
                            first_half));
    end
  endtask

  // Core reset in mid-capture with sample_valid low, then a full capture and
  // search with bus resets in mid-transfer, a core reset in mid-search, one
  // after a completed search and two that split a write.
  task automatic test_reset_core();
    bit address_pending;
    bit data_pending;
    logic [1:0] response;
    logic [31:0] data;
    longint accept_edge;
    int count_before;
    longint deadline;

    load_twiddles();
    write_twiddle_table();
    load_case("single");
    apply_setup();
    expected_estimate = expect_lines[0][19:0];
    start_source(60, 8);
    write_expect(CONTROL_ADDRESS, CAPTURE | SEARCH, OKAY, "CONTROL = CAPTURE | SEARCH");
    while (source_index < 700)
      @(negedge clk);
    source_mode = SOURCE_IDLE;
    repeat (16) @(negedge clk);
    read_expect(STATUS_ADDRESS, 32'h3, 32'hFFFF_FFFF, OKAY, "STATUS while capturing (busy, capturing)");
    fork
      core_reset(1'b1, 7);
      read_across_reset(core_reset_number + 1, GRID_STEP_ADDRESS, DEFAULT_GRID_STEP, "GRID_STEP");
    join
    check_after_core_reset();
    check_defaults("after a core reset in mid-capture with sample_valid low");

    apply_setup();
    write_okay(IRQ_ENABLE_ADDRESS, 32'h1);
    expected_estimate = expect_lines[0][19:0];
    estimate_expected = 1'b1;
    expect_search_cycles(case_cycles, 1'b1);
    count_before = valid_count;
    start_source(100, 0);
    write_expect(CONTROL_ADDRESS, CAPTURE | SEARCH, OKAY, "CONTROL = CAPTURE | SEARCH");
    while (source_index < BEATS)
      @(negedge clk);
    repeat (3000) @(negedge clk);

    // read left waiting on RREADY, then the bus reset
    manual_transfers = 1'b1;
    bus_slot();
    s_axi_araddr = ESTIMATE_ADDRESS;
    s_axi_arvalid = 1'b1;
    s_axi_rready = 1'b0;
    while (!s_axi_arready)
      bus_slot();
    bus_slot();
    s_axi_arvalid = 1'b0;
    while (!s_axi_rvalid)
      bus_slot();
    bus_reset(3);
    s_axi_araddr = STATUS_ADDRESS;
    s_axi_arvalid = 1'b1;
    while (!s_axi_arready)
      bus_slot();
    accept_edge = edge_count + 1;
    check(accept_edge == bus_reset_last + 3,
          $sformatf("read offered as the bus reset ends is accepted on bus edge %0d (reset first sampled high on %0d)",
                    accept_edge, bus_reset_last + 1));
    bus_slot();
    s_axi_arvalid = 1'b0;
    s_axi_rready = 1'b1;
    while (!s_axi_rvalid)
      bus_slot();
    check(s_axi_rresp == OKAY && s_axi_rdata[3:0] == 4'b1101,
          $sformatf("first read after the bus reset: STATUS 0x%01h with %s (searching, record valid)",
                    s_axi_rdata[3:0], response_name(s_axi_rresp)));
    bus_slot();
    s_axi_rready = 1'b0;

    // write left waiting on BREADY, then the bus reset
    s_axi_awaddr = IRQ_ENABLE_ADDRESS;
    s_axi_wdata = 32'h1;
    s_axi_wstrb = 4'hF;
    s_axi_bready = 1'b0;
    address_pending = 1'b1;
    data_pending = 1'b1;
    while (address_pending || data_pending) begin
      s_axi_awvalid = address_pending;
      s_axi_wvalid = data_pending;
      if (s_axi_awready)
        address_pending = 1'b0;
      if (s_axi_wready)
        data_pending = 1'b0;
      bus_slot();
    end
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    while (!s_axi_bvalid)
      bus_slot();
    bus_reset(1);
    bus_slot();
    check(!s_axi_bvalid, "write response dropped by the bus reset");

    // write address without its data, then the bus reset; the write must not act
    s_axi_awaddr = IRQ_ENABLE_ADDRESS;
    s_axi_wdata = 32'h0;
    address_pending = 1'b1;
    repeat (3) begin
      s_axi_awvalid = address_pending;
      if (s_axi_awready)
        address_pending = 1'b0;
      bus_slot();
    end
    s_axi_awvalid = 1'b0;
    bus_reset(2);
    manual_transfers = 1'b0;
    read_expect(IRQ_ENABLE_ADDRESS, 32'h1, 32'hFFFF_FFFF, OKAY, "IRQ_ENABLE after a write address dropped by bus reset");
    read_expect(STATUS_ADDRESS, 32'hD, 32'hFFFF_FFFF, OKAY, "STATUS after the bus resets (search undisturbed)");

    deadline = edge_count + hypothesis_budget(case_evaluations, case_blocks);
    while (!estimate_irq && edge_count < deadline)
      @(negedge clk);
    check(estimate_irq, "the search ends with the interrupt after three bus resets");
    repeat (6) @(negedge clk);
    check(valid_count == count_before + 1, "one estimate_valid pulse after the bus resets");
    check_results("after bus resets in mid-search");
    write_okay(IRQ_STATUS_ADDRESS, 32'h1);

    // core reset in mid-search, with reads going on
    expected_estimate = expect_lines[0][19:0];
    estimate_expected = 1'b1;
    count_before = valid_count;
    write_expect(CONTROL_ADDRESS, SEARCH, OKAY, "CONTROL = SEARCH on the held record");
    repeat (5000) @(negedge clk);
    fork
      core_reset(1'b0, 6);
      read_across_reset(core_reset_number + 1, LAST_COST_LO_ADDRESS, 32'h0, "LAST_COST_LO");
    join
    check_after_core_reset();
    check_defaults("after a core reset in mid-search");
    repeat (hypothesis_budget(1, 1)) @(negedge clk);
    check(valid_count == count_before, "no estimate_valid after a core reset in mid-search");
    write_expect(CONTROL_ADDRESS, SEARCH, SLVERR, "SEARCH after a core reset in mid-search (no record)");

    // lanes and sequencer must start clean
    run_case("short", CAPTURE | SEARCH, 1'b0, 1'b0, 100, 0);

    // a completed search, then a core reset: every result returns to its default
    write_okay(IRQ_ENABLE_ADDRESS, 32'h1);
    write_okay(MEM_ADDRESS_ADDRESS, 32'h6FF);
    fork
      core_reset(1'b1, 3);
      read_across_reset(core_reset_number + 1, ESTIMATE_ADDRESS, 32'h0, "ESTIMATE");
    join
    check_after_core_reset();
    check_defaults("after a core reset that follows a search");
    write_expect(CONTROL_ADDRESS, SEARCH, SLVERR, "SEARCH after a core reset (the record is cleared)");

    // AW, then W, on either side of a core reset, and the reverse
    split_write_across_reset(1'b1, 1'b0, GRID_STEP_ADDRESS, 32'd1234);
    split_write_across_reset(1'b0, 1'b1, TOLERANCE_ADDRESS, 32'd4321);
  endtask

  // Core reset on odd and even edges during back-to-back bus traffic.
  int      traffic_count;
  logic [11:0] traffic_address [0:255];
  logic [31:0] traffic_data [0:255];
  logic [1:0]  traffic_response [0:255];
  longint      traffic_edge [0:255];
  longint      traffic_issue [0:255];
  bit          traffic_is_read [0:255];
  logic [31:0] twiddle_model [0:511];
  bit          stop_traffic;
  int          hold_edge_writes = 0;         // writes accepted on the bus edge that takes the reset request
  int          refused_after_reset = 0;      // odd entries refused because the reset cleared their partner

  task automatic edge_reset_case(input int scenario, input bit first_low_odd, input int low_edges);
    int base;
    int index;
    int entry;
    int even_entry;
    logic [31:0] staged_value;
    bit staged_before_reset;
    bit staged;
    int after;
    logic [31:0] data;

    write_non_defaults();
    base = 64 * scenario;
    traffic_count = 0;
    stop_traffic = 1'b0;
    fork
      begin
        int serial;
        serial = 0;
        while (!stop_traffic && traffic_count < 250) begin
          logic [1:0] response;
          longint accept_edge;
          logic [31:0] value;
          logic [11:0] address;
          int slot;
          value = {8'(scenario), 8'(serial), 16'(random_word())};
          address = TWIDDLE_ADDRESS + 12'(4 * (base + serial % 64));
          bus_write_full(address, value, 4'hF, response, accept_edge);
          slot = traffic_count;
          traffic_count = traffic_count + 1;
          traffic_address[slot] = address;
          traffic_data[slot] = value;
          traffic_response[slot] = response;
          traffic_edge[slot] = accept_edge;
          traffic_issue[slot] = write_issue_edge;
          traffic_is_read[slot] = 1'b0;
          serial = serial + 1;
        end
      end
      begin
        while (!stop_traffic && traffic_count < 250) begin
          logic [1:0] response;
          longint accept_edge;
          logic [31:0] value;
          int slot;
          bus_read_full(GRID_COUNT_ADDRESS, value, response, accept_edge);
          slot = traffic_count;
          traffic_count = traffic_count + 1;
          traffic_address[slot] = GRID_COUNT_ADDRESS;
          traffic_data[slot] = value;
          traffic_response[slot] = response;
          traffic_edge[slot] = accept_edge;
          traffic_issue[slot] = read_issue_edge;
          traffic_is_read[slot] = 1'b1;
        end
      end
      begin
        repeat (13 + scenario) @(negedge clk);
        core_reset(first_low_odd, low_edges);
        while (edge_count < core_reset_end + 40)
          @(negedge clk);
        stop_traffic = 1'b1;
      end
    join

    // accepted transfers against the reset's timing
    after = 0;
    for (index = 0; index < traffic_count; index++) begin
      check_quiet(traffic_edge[index] <= core_reset_request_edge || traffic_edge[index] > core_reset_end,
                  $sformatf("transfer accepted at bus edge %0d during the core reset", traffic_edge[index]));
      if (traffic_edge[index] > core_reset_request_edge) begin
        check_quiet(traffic_edge[index] == max_edge(traffic_issue[index], core_reset_end + 2),
                    $sformatf("transfer offered on bus edge %0d accepted on %0d (the reset ends on %0d)",
                              traffic_issue[index], traffic_edge[index], core_reset_end));
        if (traffic_edge[index] == core_reset_end + 2)
          after = after + 1;
      end
      if (traffic_is_read[index]) begin
        if (traffic_edge[index] > core_reset_end)
          check_quiet(traffic_response[index] == OKAY && traffic_data[index] == DEFAULT_GRID_COUNT,
                      $sformatf("GRID_COUNT read accepted at %0d after the reset gives %0d (%s)", traffic_edge[index],
                                traffic_data[index], response_name(traffic_response[index])));
        else
          check_quiet(traffic_response[index] == OKAY &&
                      (traffic_data[index] == 32'd7 || traffic_data[index] == DEFAULT_GRID_COUNT),
                      $sformatf("GRID_COUNT read accepted at %0d before the reset gives %0d (%s)", traffic_edge[index],
                                traffic_data[index], response_name(traffic_response[index])));
      end
    end
    check(after > 0, $sformatf("%0d transfers waited through the core reset and were accepted on bus edge %0d, the first after it",
                               after, core_reset_end + 2));

    // every odd write with OKAY must have reached the table with its staged partner
    staged = 1'b0;
    staged_value = '0;
    staged_before_reset = 1'b0;
    even_entry = 0;
    for (index = 0; index < traffic_count; index++) begin
      if (traffic_is_read[index])
        continue;
      entry = int'((traffic_address[index] - TWIDDLE_ADDRESS) >> 2);
      if (entry % 2 == 0) begin
        check_quiet(traffic_response[index] == OKAY, $sformatf("even TWIDDLE entry %0d gets %s", entry,
                                                               response_name(traffic_response[index])));
        staged = 1'b1;
        staged_value = traffic_data[index];
        if (traffic_edge[index] == core_reset_request_edge)
          hold_edge_writes = hold_edge_writes + 1;
        even_entry = entry;
        staged_before_reset = traffic_edge[index] <= core_reset_request_edge;
      end else if (staged && even_entry == entry - 1 && staged_before_reset &&
                   traffic_edge[index] > core_reset_end) begin
        check_quiet(traffic_response[index] == SLVERR,
                    $sformatf("odd TWIDDLE entry %0d after a core reset that cleared its staged partner gets %s",
                              entry, response_name(traffic_response[index])));
        refused_after_reset = refused_after_reset + 1;
        staged = 1'b0;
      end else begin
        check_quiet(traffic_response[index] == OKAY, $sformatf("odd TWIDDLE entry %0d gets %s", entry,
                                                               response_name(traffic_response[index])));
        if (traffic_edge[index] == core_reset_request_edge)
          hold_edge_writes = hold_edge_writes + 1;
        if (traffic_response[index] == OKAY) begin
          twiddle_model[entry - 1] = staged_value;
          twiddle_model[entry] = traffic_data[index];
        end
        staged = 1'b0;
      end
    end
    begin
      int mismatches;
      mismatches = 0;
      for (entry = base; entry < base + 64; entry++) begin
        read_okay(TWIDDLE_ADDRESS + 12'(4 * entry), data);
        if (data != twiddle_model[entry]) begin
          mismatches = mismatches + 1;
          $display("     TWIDDLE entry %0d reads %08h, expected %08h", entry, data, twiddle_model[entry]);
        end
      end
      check(mismatches == 0, $sformatf("no write lost with OKAY across the reset (%0d transfers, %0d entries differ)",
                                       traffic_count, mismatches));
    end
    check_defaults($sformatf("after core reset %0d", scenario));
  endtask

  task automatic test_reset_bus();
    logic [31:0] dispersion;
    logic [31:0] cost_low;
    longint search_edge;
    longint first_done_edge;
    longint deadline;
    int entry;

    load_twiddles();
    write_twiddle_table();
    for (entry = 0; entry < 512; entry++)
      twiddle_model[entry] = twiddle_words[entry];
    edge_reset_case(0, 1'b1, 6);
    edge_reset_case(1, 1'b0, 6);
    edge_reset_case(2, 1'b1, 1);
    edge_reset_case(3, 1'b0, 1);
    edge_reset_case(4, 1'b1, 2);
    edge_reset_case(5, 1'b0, 3);
    check(hold_edge_writes > 0 && refused_after_reset > 0,
          $sformatf("%0d writes accepted on the bus edge that took a reset request, %0d odd entries refused after a reset",
                    hold_edge_writes, refused_after_reset));

    // A search on the defaults: the grid starts at 0 and steps by 500 with four
    // blocks a hypothesis. Two hypotheses are enough to show that, and a core
    // reset then ends the search to save time.
    write_twiddle_table();
    load_case("single");
    start_source(100, 0);
    write_expect(CONTROL_ADDRESS, CAPTURE | SEARCH, OKAY, "CONTROL = CAPTURE | SEARCH on the defaults");
    while (source_index < BEATS)
      @(negedge clk);
    search_edge = edge_count;
    read_expect(STATUS_ADDRESS, 32'hD, 32'hFFFF_FFFF, OKAY, "STATUS searching on the defaults");
    deadline = edge_count + hypothesis_budget(1, 4);
    cost_low = '0;
    while (cost_low == '0 && edge_count < deadline) begin
      repeat (100) bus_slot();
      read_okay(LAST_COST_LO_ADDRESS, cost_low);
    end
    first_done_edge = edge_count;
    read_okay(LAST_DISPERSION_ADDRESS, dispersion);
    check(cost_low != '0 && dispersion == 32'd0,
          $sformatf("first default hypothesis at %0d ps/nm, done after %0d cycles", $signed(dispersion),
                    first_done_edge - search_edge));
    check(first_done_edge - search_edge > 4 * block_cycles() * 9 / 10,
          "the first default hypothesis takes four blocks");
    deadline = edge_count + hypothesis_budget(1, 4);
    while (dispersion == 32'd0 && edge_count < deadline) begin
      repeat (100) bus_slot();
      read_okay(LAST_DISPERSION_ADDRESS, dispersion);
    end
    check(dispersion == DEFAULT_GRID_STEP, $sformatf("second default hypothesis at %0d ps/nm", $signed(dispersion)));
    read_expect(STATUS_ADDRESS, 32'hD, 32'hFFFF_FFFF, OKAY, "STATUS still searching after two default hypotheses");
    check(valid_count == 0, "no estimate_valid during the default search");
    fork
      core_reset(1'b1, 4);
      read_across_reset(core_reset_number + 1, STATUS_ADDRESS, 32'h0, "STATUS");
    join
    check_after_core_reset();
    check_defaults("after the core reset that ends the default search");
  endtask

  // Requests that meet: conflicts during capture and search, and the interrupt
  // clear on the edge on which a search ends.
  task automatic conflict_accesses(input string phase);
    logic [31:0] data;
    logic [1:0] response;
    int index;
    logic [11:0] parameter_addresses [0:6];

    parameter_addresses = '{GRID_START_ADDRESS, GRID_STEP_ADDRESS, GRID_COUNT_ADDRESS, TOLERANCE_ADDRESS,
                            BLOCKS_ADDRESS, RADIUS_ADDRESS, CHIRP_SCALE_ADDRESS};
    write_expect(CONTROL_ADDRESS, SEARCH, SLVERR, {"CONTROL = SEARCH ", phase});
    write_expect(CONTROL_ADDRESS, CAPTURE | SEARCH, SLVERR, {"CONTROL = CAPTURE | SEARCH ", phase});
    for (index = 0; index < 7; index++)
      write_expect(parameter_addresses[index], 32'h0000_0101, SLVERR,
                   $sformatf("parameter 0x%03h %s", parameter_addresses[index], phase));
    for (index = 0; index < 7; index++) begin
      logic [31:0] expected;
      int line;
      expected = '0;
      for (line = 0; setup_lines[line] != 48'hFFFF_FFFF_FFFF; line++)
        if (setup_lines[line][43:32] == parameter_addresses[index])
          expected = setup_lines[line][31:0];
      read_expect(parameter_addresses[index], expected, field_mask(parameter_addresses[index]), OKAY,
                  $sformatf("parameter 0x%03h unchanged %s", parameter_addresses[index], phase));
    end
    read_expect(MEM_DATA_ADDRESS, 32'h0, 32'hFFFF_FFFF, SLVERR, {"MEM_DATA0 ", phase});
    read_expect(MEM_DATA_ADDRESS + 12'hC, 32'h0, 32'hFFFF_FFFF, SLVERR, {"MEM_DATA3 ", phase});
    write_expect(MEM_DATA_ADDRESS + 12'h4, 32'h1234_5678, SLVERR, {"MEM_DATA1 ", phase});
    read_expect(TWIDDLE_ADDRESS + 12'd40, 32'h0, 32'hFFFF_FFFF, SLVERR, {"TWIDDLE entry 10 ", phase});
    write_expect(TWIDDLE_ADDRESS + 12'd40, 32'h0BAD_0BAD, SLVERR, {"TWIDDLE entry 10 ", phase});
    write_expect(TWIDDLE_ADDRESS + 12'd44, 32'h0BAD_0BAD, SLVERR, {"TWIDDLE entry 11 ", phase});
    read_expect(ID_ADDRESS, {24'hCDE100, 8'(lanes)}, 32'hFFFF_FFFF, OKAY, {"ID ", phase});
    read_expect(IRQ_ENABLE_ADDRESS, 32'h1, 32'h1, OKAY, {"IRQ_ENABLE ", phase});
    read_okay(ESTIMATE_ADDRESS, data);
    read_okay(EVALUATIONS_ADDRESS, data);
    read_okay(LAST_DISPERSION_ADDRESS, data);
    read_okay(BEST_COST_HI_ADDRESS, data);
    write_expect(IRQ_ENABLE_ADDRESS, 32'h1, OKAY, {"IRQ_ENABLE ", phase});
  endtask

  task automatic test_conflicts();
    logic [31:0] data;
    logic [1:0] response;
    logic [1:0] read_response;
    longint write_edge;
    longint read_edge;
    longint start_edge;
    longint end_delay;
    longint clear_delay;
    longint accept_delay;
    longint issue_edge;
    longint target_edge;
    int offset;
    int same_edge;
    int count_before;
    longint deadline;
    logic [11:0] unmapped [0:9];
    int index;

    load_twiddles();
    write_twiddle_table();
    load_case("single");

    // idle, with no record
    write_expect(CONTROL_ADDRESS, SEARCH, SLVERR, "CONTROL = SEARCH without a record");
    repeat (200) @(negedge clk);
    read_expect(STATUS_ADDRESS, 32'h0, 32'hFFFF_FFFF, OKAY, "STATUS after SEARCH without a record");

    unmapped = '{12'h014, 12'h01C, 12'h03C, 12'h04C, 12'h060, 12'h07C, 12'h084, 12'h0A0, 12'h400, 12'h7FC};
    for (index = 0; index < 10; index++) begin
      read_expect(unmapped[index], 32'h0, 32'hFFFF_FFFF, SLVERR, $sformatf("unmapped 0x%03h", unmapped[index]));
      write_expect(unmapped[index], 32'hFFFF_FFFF, SLVERR, $sformatf("unmapped 0x%03h", unmapped[index]));
    end
    read_expect(CHIRP_SCALE_ADDRESS, DEFAULT_CHIRP_SCALE, 32'hFFFF_FFFF, OKAY, "CHIRP_SCALE after unmapped writes");
    read_expect(MEM_ADDRESS_ADDRESS, 32'h0, 32'hFFF, OKAY, "MEM_ADDRESS after unmapped writes");
    read_expect(BEST_COST_LO_ADDRESS, 32'h0, 32'hFFFF_FFFF, OKAY, "BEST_COST_LO after unmapped writes");

    bus_write_full(GRID_START_ADDRESS, 32'h1234, 4'h3, response, write_edge);
    check(response == SLVERR, $sformatf("GRID_START with WSTRB 0011 gets %s", response_name(response)));
    bus_write_full(GRID_STEP_ADDRESS, 32'h4321, 4'hE, response, write_edge);
    check(response == SLVERR, $sformatf("GRID_STEP with WSTRB 1110 gets %s", response_name(response)));
    bus_write_full(TOLERANCE_ADDRESS, 32'h4321, 4'h0, response, write_edge);
    check(response == SLVERR, $sformatf("TOLERANCE with WSTRB 0000 gets %s", response_name(response)));
    bus_write_full(CONTROL_ADDRESS, CAPTURE, 4'h1, response, write_edge);
    check(response == SLVERR, $sformatf("CONTROL = CAPTURE with WSTRB 0001 gets %s", response_name(response)));
    repeat (40) @(negedge clk);
    read_expect(STATUS_ADDRESS, 32'h0, 32'hFFFF_FFFF, OKAY, "STATUS after a partial CONTROL write (no capture)");
    read_expect(GRID_START_ADDRESS, 32'h0, 32'hF_FFFF, OKAY, "GRID_START after a partial write");
    read_expect(GRID_STEP_ADDRESS, DEFAULT_GRID_STEP, 32'hFFFF, OKAY, "GRID_STEP after a partial write");
    read_expect(TOLERANCE_ADDRESS, DEFAULT_TOLERANCE, 32'hFFFF, OKAY, "TOLERANCE after a partial write");
    write_expect(ID_ADDRESS, 32'h0, OKAY, "ID (read-only, ignored)");
    write_expect(ESTIMATE_ADDRESS, 32'h1234, OKAY, "ESTIMATE (read-only, ignored)");
    read_expect(ESTIMATE_ADDRESS, 32'h0, 32'hFFFF_FFFF, OKAY, "ESTIMATE after a write");
    write_expect(MEM_ADDRESS_ADDRESS, 32'hD05, OKAY, "MEM_ADDRESS = memory 13");
    read_expect(MEM_DATA_ADDRESS, 32'h0, 32'hFFFF_FFFF, OKAY, "MEM_DATA0 of memory 13");
    write_okay(MEM_ADDRESS_ADDRESS, 32'h0);
    read_expect(ID_ADDRESS, {24'hCDE100, 8'(lanes)}, 32'hFFFF_FFFF, OKAY, "ID after a write");
    write_okay(CONTROL_ADDRESS, 32'h0);
    read_expect(CONTROL_ADDRESS, 32'h0, 32'hFFFF_FFFF, OKAY, "CONTROL reads as 0");

    // byte address bits 1 and 0 are ignored
    write_expect(GRID_COUNT_ADDRESS + 12'd3, 32'd9, OKAY, "GRID_COUNT at byte address 0x02B");
    read_expect(GRID_COUNT_ADDRESS + 12'd2, 32'd9, 32'h3FF, OKAY, "GRID_COUNT at byte address 0x02A");

    // write and read of one register at one bus edge
    same_edge = 0;
    for (offset = 0; offset < 4; offset++) begin
      logic [31:0] old_value;
      old_value = 32'd2000 + 32'(offset);
      write_okay(GRID_STEP_ADDRESS, old_value);
      fork
        bus_write_full(GRID_STEP_ADDRESS, old_value + 32'd100, 4'hF, response, write_edge);
        begin
          repeat (offset) bus_slot();
          bus_read_full(GRID_STEP_ADDRESS, data, read_response, read_edge);
        end
      join
      if (read_edge == write_edge)
        same_edge = same_edge + 1;
      check(read_response == OKAY &&
            data[15:0] == ((read_edge >= write_edge) ? old_value[15:0] + 16'd100 : old_value[15:0]),
            $sformatf("GRID_STEP read accepted at %0d, write at %0d: reads %0d", read_edge, write_edge, data[15:0]));
    end
    check(same_edge > 0, $sformatf("a write and a read met at one bus edge %0d times", same_edge));

    // conflicts during capture
    apply_setup();
    write_okay(IRQ_ENABLE_ADDRESS, 32'h1);
    start_source(30, 0);
    write_expect(CONTROL_ADDRESS, CAPTURE, OKAY, "CONTROL = CAPTURE alone");
    read_expect(STATUS_ADDRESS, 32'h3, 32'hFFFF_FFFF, OKAY, "STATUS while capturing");
    conflict_accesses("while capturing");
    check(source_index < BEATS, $sformatf("conflict accesses ran inside the capture (%0d beats so far)", source_index));
    while (source_index < BEATS)
      @(negedge clk);
    repeat (20) @(negedge clk);
    read_expect(STATUS_ADDRESS, 32'h8, 32'hFFFF_FFFF, OKAY, "STATUS after CAPTURE alone (idle, record valid)");
    check(valid_count == 0, "CAPTURE alone starts no search");

    // conflicts during search
    expected_estimate = expect_lines[0][19:0];
    estimate_expected = 1'b1;
    expect_search_cycles(case_cycles, 1'b0);
    count_before = valid_count;
    bus_write_full(CONTROL_ADDRESS, SEARCH, 4'hF, response, start_edge);
    search_write_edge = start_edge;
    check(response == OKAY, $sformatf("CONTROL = SEARCH on the held record gets %s", response_name(response)));
    read_expect(STATUS_ADDRESS, 32'hD, 32'hFFFF_FFFF, OKAY, "STATUS while searching");
    conflict_accesses("while searching");
    deadline = edge_count + hypothesis_budget(case_evaluations, case_blocks);
    while (!estimate_irq && edge_count < deadline)
      @(negedge clk);
    check(estimate_irq, "the search ends with the interrupt despite the conflicts");
    @(negedge clk);
    check(irq_rise_edge % 2 == 1,
          $sformatf("a search started by SEARCH alone sets DONE on core edge %0d, an odd one, which no clear can meet",
                    irq_rise_edge));
    check(last_valid_edge - start_edge <= hypothesis_limit() * case_blocks * case_evaluations,
          $sformatf("SEARCH to estimate_valid in %0d cycles for %0d hypothesis-blocks", last_valid_edge - start_edge,
                    case_blocks * case_evaluations));
    repeat (6) @(negedge clk);
    check(valid_count == count_before + 1, "one estimate_valid for the search and none for the refused starts");
    check_results("after conflicting accesses");
    for (index = 10; index < 12; index++)
      read_expect(TWIDDLE_ADDRESS + 12'(4 * index), twiddle_words[index], 32'hFFFF_FFFF, OKAY,
                  $sformatf("TWIDDLE entry %0d after refused writes", index));

    // latency of a clear, from its acceptance to the fall of estimate_irq
    bus_slot();
    issue_edge = edge_count;
    bus_write_full(IRQ_STATUS_ADDRESS, 32'h1, 4'hF, response, write_edge);
    accept_delay = write_edge - issue_edge;
    while (estimate_irq)
      @(negedge clk);
    @(negedge clk);
    clear_delay = irq_fall_edge - write_edge;

    // With CAPTURE | SEARCH the search starts after the capture's last write, so
    // the last beat fixes the edge on which the search ends. A first run measures
    // that delay, and a second one times its last beat so that the end falls on a
    // bus edge, where the clear is aimed.
    expected_estimate = expect_lines[0][19:0];
    estimate_expected = 1'b1;
    expect_search_cycles(case_cycles, 1'b1);
    source_hold_last = 1'b1;
    start_source(100, 0);
    write_expect(CONTROL_ADDRESS, CAPTURE | SEARCH, OKAY, "CONTROL = CAPTURE | SEARCH with the last beat held");
    while (source_index < BEATS - 1)
      @(negedge clk);
    repeat (10) @(posedge clk);
    source_hold_last = 1'b0;
    deadline = edge_count + hypothesis_budget(case_evaluations, case_blocks);
    while (!estimate_irq && edge_count < deadline)
      @(negedge clk);
    @(negedge clk);
    end_delay = irq_rise_edge - last_beat_edge;
    check(estimate_irq, $sformatf("estimate_irq rises %0d cycles after the last beat", end_delay));
    write_okay(IRQ_STATUS_ADDRESS, 32'h1);

    expected_estimate = expect_lines[0][19:0];
    estimate_expected = 1'b1;
    expect_search_cycles(case_cycles, 1'b1);
    source_hold_last = 1'b1;
    start_source(100, 0);
    write_expect(CONTROL_ADDRESS, CAPTURE | SEARCH, OKAY, "CONTROL = CAPTURE | SEARCH with the last beat aimed");
    while (source_index < BEATS - 1)
      @(negedge clk);
    do
      @(posedge clk);
    while ((edge_count + 1 + end_delay - clear_delay) % 2 != 0);
    source_hold_last = 1'b0;
    target_edge = edge_count + 1 + end_delay - clear_delay;
    $display("search ends %0d cycles after its last beat; a clear shows %0d cycles after acceptance; aiming at bus edge %0d",
             end_delay, clear_delay, target_edge);
    while (edge_count < target_edge - accept_delay)
      bus_slot();
    bus_write_full(IRQ_STATUS_ADDRESS, 32'h1, 4'hF, response, write_edge);
    check(write_edge == target_edge, $sformatf("clear accepted at bus edge %0d, aimed at %0d", write_edge,
                                               target_edge));
    deadline = edge_count + hypothesis_budget(case_evaluations, case_blocks);
    while (!estimate_irq && edge_count < deadline)
      @(negedge clk);
    @(negedge clk);
    check(irq_rise_edge == target_edge + clear_delay,
          $sformatf("search ended on the aimed edge (estimate_irq after %0d, expected %0d)", irq_rise_edge,
                    target_edge + clear_delay));
    repeat (20) @(negedge clk);
    check(estimate_irq, "estimate_irq stays high after a clear on the edge on which the search ends");
    read_expect(IRQ_STATUS_ADDRESS, 32'h1, 32'hFFFF_FFFF, OKAY, "IRQ_STATUS.DONE stays set after that clear");
    check_results("after the repeated search");
    write_okay(IRQ_STATUS_ADDRESS, 32'h1);
    repeat (8) @(negedge clk);
    check(!estimate_irq, "a later clear takes estimate_irq low");
  endtask

  // Twiddle staging: pairs, refused odd entries and lone even entries.
  task automatic twiddle_write(input int entry, input logic [31:0] value, input logic [3:0] strobe,
                               input logic [1:0] expected, input string note);
    logic [1:0] response;
    longint accept_edge;
    bus_write_full(TWIDDLE_ADDRESS + 12'(4 * entry), value, strobe, response, accept_edge);
    check(response == expected, $sformatf("TWIDDLE entry %0d = %08h (%s) gets %s", entry, value, note,
                                          response_name(response)));
  endtask

  task automatic twiddle_expect(input int entry, input logic [31:0] expected, input string note);
    read_expect(TWIDDLE_ADDRESS + 12'(4 * entry), expected, 32'hFFFF_FFFF, OKAY,
                $sformatf("TWIDDLE entry %0d %s", entry, note));
  endtask

  // TABLES THAT NO ADDRESS SELECTS
  // The TWIDDLE window writes every lane's table and reads TW0, and MEM_ADDRESS
  // numbers no table, so memories 13 to 15 read 0 with OKAY. Two lanes have no
  // TW2 and TW3, and an access meant for them must get what it gets on four.
  task automatic twiddle_tables_unselected();
    logic [7:0] words [0:2];
    logic [11:0] selected;
    int memory;
    int index;
    int slot;

    words = '{8'h00, 8'h5A, 8'hFF};
    for (memory = 13; memory < 16; memory++) begin
      for (index = 0; index < 3; index++) begin
        selected = 12'(memory << 8) | 12'(words[index]);
        write_expect(MEM_ADDRESS_ADDRESS, 32'(selected), OKAY, $sformatf("MEM_ADDRESS = memory %0d", memory));
        read_expect(MEM_ADDRESS_ADDRESS, 32'(selected), 32'hFFFF_FFFF, OKAY,
                    $sformatf("MEM_ADDRESS with memory %0d", memory));
        for (slot = 0; slot < 4; slot++)
          read_expect(MEM_DATA_ADDRESS + 12'(4 * slot), 32'h0, 32'hFFFF_FFFF, OKAY,
                      $sformatf("MEM_DATA%0d of memory %0d word %0d at %0d lanes", slot, memory, words[index], lanes));
      end
      write_expect(MEM_DATA_ADDRESS, 32'hA5A5_0000 | 32'(memory), OKAY,
                   $sformatf("MEM_DATA0 of memory %0d (read-only, ignored)", memory));
      read_expect(MEM_DATA_ADDRESS, 32'h0, 32'hFFFF_FFFF, OKAY,
                  $sformatf("MEM_DATA0 of memory %0d after a write", memory));
    end
    write_okay(MEM_ADDRESS_ADDRESS, 32'h0);
    for (index = 0; index < 3; index++) begin
      twiddle_expect(2 * int'(words[index]), twiddle_words[2 * int'(words[index])], "from TW0, unchanged");
      twiddle_expect(2 * int'(words[index]) + 1, twiddle_words[2 * int'(words[index]) + 1], "from TW0, unchanged");
    end
  endtask

  task automatic test_twiddle();
    int entry;
    int mismatches;
    logic [31:0] data;
    logic [1:0] response;
    logic [1:0] read_response;
    longint write_edge;
    longint read_edge;

    load_twiddles();
    write_twiddle_table();
    mismatches = 0;
    for (entry = 0; entry < 512; entry++) begin
      read_okay(TWIDDLE_ADDRESS + 12'(4 * entry), data);
      if (data != twiddle_words[entry]) begin
        mismatches = mismatches + 1;
        if (mismatches <= 8)
          $display("     TWIDDLE entry %0d reads %08h, expected %08h", entry, data, twiddle_words[entry]);
      end
    end
    check(mismatches == 0, $sformatf("twiddle table read back: %0d of 512 entries differ", mismatches));
    twiddle_tables_unselected();

    twiddle_write(6, 32'h1111_0006, 4'hF, OKAY, "even of a matched pair");
    twiddle_write(7, 32'h1111_0007, 4'hF, OKAY, "odd of a matched pair");
    twiddle_expect(6, 32'h1111_0006, "after a matched pair");
    twiddle_expect(7, 32'h1111_0007, "after a matched pair");
    twiddle_write(7, 32'h1111_1007, 4'hF, SLVERR, "odd again once its pair is written");
    twiddle_expect(6, 32'h1111_0006, "unchanged by a second odd write");
    twiddle_expect(7, 32'h1111_0007, "unchanged by a second odd write");

    twiddle_write(10, 32'h2222_000A, 4'hF, OKAY, "even, staged for word 5");
    twiddle_write(13, 32'h2222_000D, 4'hF, SLVERR, "odd of word 6 while word 5 is staged");
    twiddle_expect(12, twiddle_words[12], "unchanged after a mismatched odd write");
    twiddle_expect(13, twiddle_words[13], "unchanged after a mismatched odd write");
    twiddle_expect(10, twiddle_words[10], "unchanged while staged");
    twiddle_write(11, 32'h2222_000B, 4'hF, OKAY, "odd of the staged word, staging kept");
    twiddle_expect(10, 32'h2222_000A, "after the staging was kept");
    twiddle_expect(11, 32'h2222_000B, "after the staging was kept");

    twiddle_write(0, 32'h3333_0000, 4'hF, OKAY, "lone even");
    twiddle_expect(0, twiddle_words[0], "still old after a lone even write");
    twiddle_write(2, 32'h3333_0002, 4'hF, OKAY, "second even, replaces the staged one");
    twiddle_write(3, 32'h3333_0003, 4'hF, OKAY, "odd of the second even");
    twiddle_expect(0, twiddle_words[0], "old after its staging was replaced");
    twiddle_expect(1, twiddle_words[1], "old after its staging was replaced");
    twiddle_expect(2, 32'h3333_0002, "after the replacing pair");
    twiddle_expect(3, 32'h3333_0003, "after the replacing pair");
    twiddle_write(1, 32'h3333_0001, 4'hF, SLVERR, "odd with nothing staged");
    twiddle_expect(1, twiddle_words[1], "unchanged after an unstaged odd write");

    twiddle_write(20, 32'h4444_0014, 4'hF, OKAY, "even, staged for word 10");
    twiddle_write(22, 32'h4444_0016, 4'h3, SLVERR, "even with WSTRB 0011");
    twiddle_write(21, 32'h4444_0015, 4'hE, SLVERR, "odd with WSTRB 1110");
    twiddle_expect(20, twiddle_words[20], "unchanged after partial writes");
    twiddle_expect(21, twiddle_words[21], "unchanged after partial writes");
    twiddle_write(21, 32'h4444_1015, 4'hF, OKAY, "odd, staging untouched by partial writes");
    twiddle_expect(20, 32'h4444_0014, "after partial writes left the staging");
    twiddle_expect(21, 32'h4444_1015, "after partial writes left the staging");
    twiddle_expect(22, twiddle_words[22], "unchanged by a partial write");

    // write of an odd entry and read of it at one bus edge
    twiddle_write(50, 32'h5555_0032, 4'hF, OKAY, "even before a write and read that meet");
    fork
      bus_write_full(TWIDDLE_ADDRESS + 12'd204, 32'h5555_0033, 4'hF, response, write_edge);
      bus_read_full(TWIDDLE_ADDRESS + 12'd204, data, read_response, read_edge);
    join
    check(response == OKAY && read_response == OKAY &&
          data == ((read_edge >= write_edge) ? 32'h5555_0033 : twiddle_words[51]),
          $sformatf("TWIDDLE entry 51 read accepted at %0d with its write at %0d reads %08h", read_edge, write_edge,
                    data));
    twiddle_expect(50, 32'h5555_0032, "after the pair that met a read");

    // staging is cleared by core reset, even with the bus idle
    twiddle_write(30, 32'h6666_001E, 4'hF, OKAY, "even staged before a core reset");
    core_reset(1'b0, 4);
    check_after_core_reset();
    twiddle_write(31, 32'h6666_001F, 4'hF, SLVERR, "odd after a core reset cleared the staging");
    twiddle_expect(30, twiddle_words[30], "unchanged after the core reset");
    twiddle_expect(31, twiddle_words[31], "unchanged after the core reset");
    twiddle_write(4, 32'h7777_0004, 4'hF, OKAY, "even after the core reset");
    twiddle_write(5, 32'h7777_0005, 4'hF, OKAY, "odd after the core reset");
    twiddle_expect(4, 32'h7777_0004, "after a pair following the core reset");
    twiddle_expect(5, 32'h7777_0005, "after a pair following the core reset");
    twiddle_write(40, 32'h8888_0028, 4'hF, OKAY, "even, then a core reset on an odd edge");
    core_reset(1'b1, 1);
    check_after_core_reset();
    twiddle_write(41, 32'h8888_0029, 4'hF, SLVERR, "odd after a one-cycle core reset");
    twiddle_expect(40, twiddle_words[40], "unchanged after the one-cycle core reset");

    // Word 0 is also the staging register's reset value, so only a cleared
    // valid flag refuses this odd entry.
    twiddle_write(0, 32'h9999_0000, 4'hF, OKAY, "even of word 0, then a core reset");
    core_reset(1'b0, 2);
    check_after_core_reset();
    twiddle_write(1, 32'h9999_0001, 4'hF, SLVERR, "odd of word 0 after a core reset");
    twiddle_expect(0, twiddle_words[0], "unchanged after the core reset");
    twiddle_expect(1, twiddle_words[1], "unchanged after the core reset");
  endtask

  // GOLDEN SECTION ON MEASURED COSTS
  // A search of one grid point and a wide tolerance measures the cost of one
  // chirp coefficient. The search pseudocode of the specification, run here on
  // those costs, then gives every result of a search whose dispersions all map
  // to measured coefficients. CHIRP_SCALE 32768 makes c40 = (D + 1) >> 1, so
  // D = 2j - 1 and 2j cost the same and ties between dispersions occur.
  localparam logic [31:0] PAIR_SCALE = 32'd32768;
  localparam logic [19:0] PAIR_INDEX = 20'd200014;  // record short: cost falls from pair j - 1 to j

  logic [31:0] search_scale = PAIR_SCALE;
  logic [39:0] measured_chirp [0:7];
  logic [63:0] measured_cost [0:7];
  int          measured_count = 0;
  int          unmeasured = 0;

  function automatic logic [39:0] chirp_of(input logic [19:0] dispersion, input logic [31:0] scale);
    longint product;
    product = longint'($signed(dispersion)) * longint'({32'd0, scale});
    return 40'((product + 32768) >>> 16);
  endfunction

  function automatic logic [63:0] cost_of(input logic [19:0] dispersion, input logic [31:0] scale);
    int index;
    for (index = 0; index < measured_count; index++)
      if (measured_chirp[index] == chirp_of(dispersion, scale))
        return measured_cost[index];
    unmeasured = unmeasured + 1;
    return '1;
  endfunction

  function automatic bit ranks_lower(input logic [63:0] cost, input logic [19:0] dispersion,
                                     input logic [63:0] other_cost, input logic [19:0] other_dispersion);
    return cost < other_cost || (cost == other_cost && $signed(dispersion) < $signed(other_dispersion));
  endfunction

  function automatic logic [19:0] golden_step(input logic [19:0] width);
    return 20'((longint'(width) * 25032 + 32768) >> 16);
  endfunction

  typedef struct {
    logic [19:0] estimate;
    int          evaluations;
    logic [19:0] last_dispersion;
    logic [63:0] last_cost;
    logic [63:0] best_cost;
    int          rounds;
    longint      cycles;
  } search_outcome;

  function automatic search_outcome model_search(input logic [19:0] start, input logic [15:0] step,
                                                 input logic [9:0] count_field, input logic [15:0] tolerance,
                                                 input logic [31:0] scale);
    search_outcome outcome;
    int count;
    int index;
    logic [19:0] point;
    logic [19:0] middle;
    logic [19:0] low;
    logic [19:0] high;
    logic [19:0] x1;
    logic [19:0] x2;
    logic [63:0] cost;
    logic [63:0] middle_cost;
    logic [63:0] f1;
    logic [63:0] f2;
    bit golden;
    bit bounded;
    bit middle_inside;

    count = (count_field == 0) ? 1 : int'(count_field);
    outcome.evaluations = 0;
    outcome.rounds = 0;
    middle = start;
    middle_cost = '1;
    for (index = 0; index < count; index++) begin
      point = start + 20'(index * int'(step));
      cost = cost_of(point, scale);
      outcome.evaluations++;
      outcome.last_dispersion = point;
      outcome.last_cost = cost;
      if (index == 0 || ranks_lower(cost, point, middle_cost, middle)) begin
        middle = point;
        middle_cost = cost;
      end
    end

    // golden section
    low = middle - 20'(step);
    high = middle + 20'(step);
    golden = (high - low) > 20'(tolerance);
    x1 = middle;
    x2 = middle;
    f1 = middle_cost;
    f2 = middle_cost;
    bounded = 1'b0;
    if (golden) begin
      x1 = low + golden_step(high - low);
      x2 = high - golden_step(high - low);
      f1 = cost_of(x1, scale);
      f2 = cost_of(x2, scale);
      outcome.evaluations += 2;
      outcome.last_dispersion = x2;
      outcome.last_cost = f2;
      bounded = 1'b1;
      while (outcome.rounds < 32) begin
        outcome.rounds++;
        if (f1 <= f2) begin
          high = x2;
          x2 = x1;
          f2 = f1;
          if (high - low <= 20'(tolerance)) begin
            bounded = 1'b0;
            break;
          end
          x1 = low + golden_step(high - low);
          f1 = cost_of(x1, scale);
          outcome.last_dispersion = x1;
          outcome.last_cost = f1;
        end
        else begin
          low = x1;
          x1 = x2;
          f1 = f2;
          if (high - low <= 20'(tolerance)) begin
            bounded = 1'b0;
            break;
          end
          x2 = high - golden_step(high - low);
          f2 = cost_of(x2, scale);
          outcome.last_dispersion = x2;
          outcome.last_cost = f2;
        end
        outcome.evaluations++;
      end
    end

    // estimate
    outcome.estimate = x1;
    outcome.best_cost = f1;
    if (golden && ranks_lower(f2, x2, f1, x1)) begin
      outcome.estimate = x2;
      outcome.best_cost = f2;
    end
    middle_inside = middle - low <= high - low;
    if (middle_inside && (!golden || ranks_lower(middle_cost, middle, outcome.best_cost, outcome.estimate))) begin
      outcome.estimate = middle;
      outcome.best_cost = middle_cost;
    end
    outcome.cycles = search_length(outcome.evaluations, count, 1, outcome.rounds, bounded,
                                   golden ? (middle_inside ? 2 : 1) : 0);
    return outcome;
  endfunction

  task automatic search_held_record(input logic [19:0] start, input logic [15:0] step, input logic [9:0] count,
                                    input logic [15:0] tolerance, input search_outcome expected, input bit costs_known,
                                    input string name);
    int count_before;
    longint deadline;
    logic [1:0] response;

    write_okay(GRID_START_ADDRESS, {12'd0, start});
    write_okay(GRID_STEP_ADDRESS, {16'd0, step});
    write_okay(GRID_COUNT_ADDRESS, {22'd0, count});
    write_okay(TOLERANCE_ADDRESS, {16'd0, tolerance});
    expected_estimate = expected.estimate;
    estimate_expected = 1'b1;
    expect_search_cycles(expected.cycles, 1'b0);
    count_before = valid_count;
    bus_write_full(CONTROL_ADDRESS, SEARCH, 4'hF, response, search_write_edge);
    check(response == OKAY, $sformatf("CONTROL = SEARCH for %s gets %s", name, response_name(response)));
    deadline = edge_count + hypothesis_budget(expected.evaluations, 1);
    while (valid_count == count_before && edge_count < deadline)
      @(negedge clk);
    if (valid_count != count_before + 1)
      stop_on_failure({"no estimate_valid at the end of ", name});
    read_expect(ESTIMATE_ADDRESS, {{12{expected.estimate[19]}}, expected.estimate}, 32'hFFFF_FFFF, OKAY,
                {"ESTIMATE after ", name});
    read_expect(EVALUATIONS_ADDRESS, 32'(expected.evaluations), 32'hFFFF_FFFF, OKAY, {"EVALUATIONS after ", name});
    read_expect(LAST_DISPERSION_ADDRESS, {{12{expected.last_dispersion[19]}}, expected.last_dispersion},
                32'hFFFF_FFFF, OKAY, {"LAST_DISPERSION after ", name});
    if (!costs_known)
      return;
    read_expect(LAST_COST_LO_ADDRESS, expected.last_cost[31:0], 32'hFFFF_FFFF, OKAY, {"LAST_COST_LO after ", name});
    read_expect(LAST_COST_HI_ADDRESS, expected.last_cost[63:32], 32'hFFFF_FFFF, OKAY, {"LAST_COST_HI after ", name});
    read_expect(BEST_COST_LO_ADDRESS, expected.best_cost[31:0], 32'hFFFF_FFFF, OKAY, {"BEST_COST_LO after ", name});
    read_expect(BEST_COST_HI_ADDRESS, expected.best_cost[63:32], 32'hFFFF_FFFF, OKAY, {"BEST_COST_HI after ", name});
  endtask

  task automatic measure_cost(input logic [19:0] dispersion);
    search_outcome expected;
    logic [31:0] cost_low;
    logic [31:0] cost_high;

    expected.estimate = dispersion;
    expected.evaluations = 1;
    expected.last_dispersion = dispersion;
    expected.cycles = search_length(1, 1, 1, 0, 1'b0, 0);
    search_held_record(dispersion, 16'd1, 10'd1, 16'd2, expected, 1'b0,
                       $sformatf("the measurement at %0d ps/nm", $signed(dispersion)));
    read_okay(BEST_COST_LO_ADDRESS, cost_low);
    read_okay(BEST_COST_HI_ADDRESS, cost_high);
    measured_chirp[measured_count] = chirp_of(dispersion, search_scale);
    measured_cost[measured_count] = {cost_high, cost_low};
    measured_count = measured_count + 1;
    $display("     c40 %0d costs %0d", chirp_of(dispersion, search_scale), {cost_high, cost_low});
  endtask

  task automatic golden_case(input logic [19:0] start, input logic [15:0] step, input logic [9:0] count,
                             input logic [15:0] tolerance, input string name);
    search_outcome expected;

    unmeasured = 0;
    expected = model_search(start, step, count, tolerance, search_scale);
    check(unmeasured == 0, $sformatf("%s needs only measured costs (%0d missing)", name, unmeasured));
    $display("     %s: %0d hypotheses, %0d rounds, estimate %0d after %0d core cycles", name, expected.evaluations,
             expected.rounds, $signed(expected.estimate), expected.cycles);
    search_held_record(start, step, count, tolerance, expected, 1'b1, name);
  endtask

  // The first search stops with x1 = x2 above the grid point and at its cost,
  // so the tie must go to the lower grid point. In the second the bracket
  // sticks at one ps/nm, the search meets its bound of 32 rounds with x1 and
  // x2 apart, and the final compare has to take x2 from them.
  task automatic test_golden();
    logic [31:0] status;
    longint deadline;

    load_twiddles();
    write_twiddle_table();
    load_case("short");
    apply_setup();
    write_okay(BLOCKS_ADDRESS, 32'd0);
    write_okay(CHIRP_SCALE_ADDRESS, PAIR_SCALE);
    start_source(100, 0);
    write_expect(CONTROL_ADDRESS, CAPTURE, OKAY, "CONTROL = CAPTURE alone");
    deadline = edge_count + 60 * BEATS;
    status = '0;
    while (status != 32'h8 && edge_count < deadline)
      read_okay(STATUS_ADDRESS, status);
    check(status == 32'h8 && source_index == BEATS,
          $sformatf("capture alone ends with STATUS 0x%0h after %0d beats", status, source_index));

    measure_cost(2 * PAIR_INDEX - 20'd2);
    measure_cost(2 * PAIR_INDEX);
    check(measured_cost[0] > measured_cost[1],
          $sformatf("cost falls from c40 %0d to %0d, as both searches need", PAIR_INDEX - 1, PAIR_INDEX));
    golden_case(2 * PAIR_INDEX - 20'd1, 16'd4, 10'd1, 16'd5, "a tie between x2 and the grid point");
    golden_case(2 * PAIR_INDEX - 20'd2, 16'd3, 10'd1, 16'd0, "a search that meets the round bound");

    // With CHIRP_SCALE 0 every dispersion has c40 = 0 and the same cost, so
    // only the order of signed dispersions decides, across 0 and across the
    // wrap from 524,287 to -524,288.
    search_scale = 32'd0;
    write_okay(CHIRP_SCALE_ADDRESS, search_scale);
    measure_cost(20'd0);
    golden_case(20'd0, 16'd4, 10'd1, 16'd5, "equal costs around 0");
    golden_case(20'h7_FFFC, 16'd4, 10'd3, 16'd5, "equal costs across the wrap");
  endtask

  // RUN SELECTION

  task automatic set_watchdog(input longint cycles);
    watchdog_edges = edge_count + cycles * 4 / lanes;
  endtask

  initial begin
    int seed;

    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if ($value$plusargs("seed=%d", seed))
      random_state = 32'h2545_F491 ^ (32'(seed) * 32'h9E37_79B9);
    if (random_state == '0)
      random_state = 32'h1;
    $display("run %s, core clock period %0.3f ns", test_name, period_ns);

    // watchdogs in core cycles at 4 lanes, with room for the bus traffic
    start_bench();
    case (test_name)
      "workload":    begin set_watchdog(350000);  test_workload(); end
      "single":      begin set_watchdog(200000);  test_case("single"); end
      "four_blocks": begin set_watchdog(400000);  test_case("four_blocks"); end
      "midway":      begin set_watchdog(300000);  test_case("midway"); end
      "ends":        begin set_watchdog(500000);  test_ends(); end
      "samples":     begin set_watchdog(100000);  test_samples(); end
      "reset_core":  begin set_watchdog(200000);  test_reset_core(); end
      "reset_bus":   begin set_watchdog(250000);  test_reset_bus(); end
      "conflicts":   begin set_watchdog(150000);  test_conflicts(); end
      "twiddle":     begin set_watchdog(60000);   test_twiddle(); end
      "golden":      begin set_watchdog(850000);  test_golden(); end
      default:       report_failure({"unknown run ", test_name});
    endcase
    repeat (20) @(negedge clk);
    check_bus_hold();
    finish_bench();
  end

endmodule
