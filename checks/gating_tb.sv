`timescale 1ns / 1ps
`ifndef DUT_TOP
`define DUT_TOP cd_estimator
`endif
`ifndef DUT_LANES
`define DUT_LANES 4
`endif

// ONE SRAM OF BOTH COPIES
module gating_sram_watch #(
  parameter string NAME = "",
  parameter int    WIDTH = 128
) (
  input  logic             clk,
  input  logic             armed,                // the first core reset has begun
  input  logic             gated_clock,          // clock pin of the gated copy's macro
  input  logic             enable,
  input  logic             write,
  input  logic [7:0]       address,
  input  logic [WIDTH-1:0] write_data,
  input  logic             reference_enable,
  input  logic             reference_write,
  input  logic [7:0]       reference_address,
  input  logic [WIDTH-1:0] reference_write_data,
  output int               edges,
  output int               stray_edges,          // clock edges without the chip enable
  output int               missed_edges,         // chip enable without a clock edge
  output int               unknown_edges,        // clock pin to X once armed
  output int               writes,
  output int               enabled_cycles,       // core cycles with the chip enable
  output int               written_cycles,       // and with the write enable
  output int               mismatches
);

  localparam int REPORT_LIMIT = 5;

  bit edge_seen = 1'b0;
  bit edge_due = 1'b0;

  function automatic void report(input string message);
    mismatches++;
    if (mismatches <= REPORT_LIMIT)
      $display("GATING MISMATCH [edge %0d] %s %s", gating_tb.bench.edge_count, NAME, message);
  endfunction

  // PINS
  always @(posedge clk) begin
    edge_due = enable === 1'b1;
    if (enable === 1'b1) begin
      enabled_cycles++;
      if (write === 1'b1)
        written_cycles++;
    end
    if (enable !== reference_enable)
      report($sformatf("chip enable %b, reference %b", enable, reference_enable));
    if (write !== reference_write)
      report($sformatf("write enable %b, reference %b", write, reference_write));
    if (enable === 1'b1 && reference_enable === 1'b1) begin
      if (address !== reference_address)
        report($sformatf("address %h, reference %h", address, reference_address));
      if (write_data !== reference_write_data)
        report($sformatf("write data %h, reference %h", write_data, reference_write_data));
    end
  end

  // MACRO CLOCK
  // The gate's output rises in the same time step as clk, before any flop
  // has updated, so the enable read here is the one of the ending cycle.
  // Before the first core reset the chip enables are unknown, and so is
  // the gate's output on those edges.
  always @(posedge gated_clock) begin
    if (gated_clock !== 1'b1) begin
      if (armed === 1'b1) begin
        unknown_edges++;
        if (unknown_edges <= REPORT_LIMIT)
          $display("GATING UNKNOWN EDGE [edge %0d] %s clock pin went to X", gating_tb.bench.edge_count, NAME);
      end
    end
    else if (enable !== 1'b1) begin
      edge_seen = 1'b1;
      edges++;
      stray_edges++;
      if (stray_edges <= REPORT_LIMIT)
        $display("GATING STRAY EDGE [edge %0d] %s clocked with chip enable %b",
                 gating_tb.bench.edge_count, NAME, enable);
    end
    else begin
      edge_seen = 1'b1;
      edges++;
      if (write === 1'b1)
        writes++;
    end
  end

  always @(negedge clk) begin
    if (edge_due && !edge_seen) begin
      missed_edges++;
      if (missed_edges <= REPORT_LIMIT)
        $display("GATING MISSED EDGE [edge %0d] %s not clocked in a cycle with its chip enable",
                 gating_tb.bench.edge_count, NAME);
    end
    edge_seen = 1'b0;
  end

endmodule

// ONE CLOCK GATE
// Counts the edges that the gate passes, those it should have passed while
// open_due was high and did not, and those it passed while closed_due was
// high. An edge to X is not a passed edge.
module gating_gate_watch #(
  parameter string NAME = ""
) (
  input  logic clk,
  input  logic gated_clock,
  input  logic open_due,
  input  logic closed_due,
  output int   cycles,
  output int   edges,
  output int   unknown_edges,
  output int   due,
  output int   misses,
  output int   extras
);

  localparam int REPORT_LIMIT = 5;

  bit edge_seen = 1'b0;
  bit edge_due = 1'b0;
  bit edge_barred = 1'b0;

  always @(posedge clk) begin
    cycles++;
    edge_due = open_due === 1'b1;
    edge_barred = closed_due === 1'b1;
    if (edge_due)
      due++;
  end

  always @(posedge gated_clock) begin
    if (gated_clock === 1'b1) begin
      edge_seen = 1'b1;
      edges++;
    end
    else
      unknown_edges++;
  end

  always @(negedge clk) begin
    if (edge_due && !edge_seen) begin
      misses++;
      if (misses <= REPORT_LIMIT)
        $display("GATING GATE SHUT [edge %0d] %s did not pass an edge on which it must be open",
                 gating_tb.bench.edge_count, NAME);
    end
    if (edge_barred && edge_seen) begin
      extras++;
      if (extras <= REPORT_LIMIT)
        $display("GATING GATE OPEN [edge %0d] %s passed an edge on which it must be shut",
                 gating_tb.bench.edge_count, NAME);
    end
    edge_seen = 1'b0;
  end

endmodule

module gating_tb;

  localparam int LANES = `DUT_LANES;
  localparam int SRAMS = LANES == 4 ? 17 : 15;
  localparam int FIRST_TABLE = 13;           // TW0's place among the SRAMs
  localparam int IDLE_GATES = 4;
  localparam int REGISTER_GATES = IDLE_GATES + 3 + LANES;
  localparam int REPORT_LIMIT = 20;
  localparam int STOP_AFTER = 200;           // mismatches before the run is cut short
  localparam logic [1:0] OKAY = 2'b00;

  // LOCKED BENCH
  cd_estimator_tb bench ();

  // REFERENCE COPY
  `DUT_TOP reference (
    .clk            (bench.dut.clk),
    .rst_n          (bench.dut.rst_n),
    .sample_valid   (bench.dut.sample_valid),
    .sample_data    (bench.dut.sample_data),
    .sample_ready   (),
    .estimate_data  (),
    .estimate_valid (),
    .estimate_irq   (),
    .axi_phase      (bench.dut.axi_phase),
    .s_axi_aresetn  (bench.dut.s_axi_aresetn),
    .s_axi_awvalid  (bench.dut.s_axi_awvalid),
    .s_axi_awready  (),
    .s_axi_awaddr   (bench.dut.s_axi_awaddr),
    .s_axi_wvalid   (bench.dut.s_axi_wvalid),
    .s_axi_wready   (),
    .s_axi_wdata    (bench.dut.s_axi_wdata),
    .s_axi_wstrb    (bench.dut.s_axi_wstrb),
    .s_axi_bvalid   (),
    .s_axi_bready   (bench.dut.s_axi_bready),
    .s_axi_bresp    (),
    .s_axi_arvalid  (bench.dut.s_axi_arvalid),
    .s_axi_arready  (),
    .s_axi_araddr   (bench.dut.s_axi_araddr),
    .s_axi_rvalid   (),
    .s_axi_rready   (bench.dut.s_axi_rready),
    .s_axi_rdata    (),
    .s_axi_rresp    (),
    .test_mode      (bench.dut.test_mode),
    .scan_en        (bench.dut.scan_en),
    .scan_in        (bench.dut.scan_in),
    .scan_out       ()
  );

  // IDLE GATES FORCED OPEN
  initial begin
    force reference.u_search_sequencer.u_idle_gate.enable = 1'b1;
    force reference.u_transform.u_bank_address.u_idle_gate.enable = 1'b1;
    force reference.u_capture.u_idle_gate.enable = 1'b1;
    force reference.u_register_file.u_idle_gate.enable = 1'b1;
  end

  // RESULTS
  int    cycles = 0;
  int    mismatches = 0;
  int    failures = 0;
  bit    armed = 1'b0;

  function automatic void mismatch(input string message);
    mismatches++;
    if (mismatches <= REPORT_LIMIT)
      $display("GATING MISMATCH [edge %0d] %s", bench.edge_count, message);
    if (mismatches == STOP_AFTER) begin
      $display("GATING: %0d mismatches, run stopped", STOP_AFTER);
      $finish;
    end
  endfunction

  function automatic void failure(input string message);
    failures++;
    if (failures <= REPORT_LIMIT)
      $display("GATING FAILURE [edge %0d] %s", bench.edge_count, message);
  endfunction

  always @(posedge bench.clk)
    if (bench.dut.core_reset === 1'b1)
      armed = 1'b1;

  // OUTPUT PORTS
  `define GATING_COMPARE(port) \
    if (bench.dut.port !== reference.port) \
      mismatch($sformatf("%s %h, reference %h", `"port`", bench.dut.port, reference.port));

  always @(posedge bench.clk) begin
    cycles++;
    `GATING_COMPARE(sample_ready)
    `GATING_COMPARE(estimate_data)
    `GATING_COMPARE(estimate_valid)
    `GATING_COMPARE(estimate_irq)
    `GATING_COMPARE(s_axi_awready)
    `GATING_COMPARE(s_axi_wready)
    `GATING_COMPARE(s_axi_bvalid)
    `GATING_COMPARE(s_axi_bresp)
    `GATING_COMPARE(s_axi_arready)
    `GATING_COMPARE(s_axi_rvalid)
    `GATING_COMPARE(s_axi_rdata)
    `GATING_COMPARE(s_axi_rresp)
    `GATING_COMPARE(scan_out)
  end

  // GATED UNITS
  // The outputs of each unit behind an idle gate, where they must be equal
  // in both copies: all of them for the sequencer, capture and register
  // file, the valid flags and chip enables for the bank address unit.
  // The register file's memory address counts only with one of its enables.
  `define GATING_UNIT(signal) \
    if (bench.dut.signal !== reference.signal) \
      mismatch($sformatf("%s %h, reference %h", `"signal`", bench.dut.signal, reference.signal));

  always @(posedge bench.clk) begin
    `GATING_UNIT(u_search_sequencer.busy)
    `GATING_UNIT(u_search_sequencer.transform_start)
    `GATING_UNIT(u_search_sequencer.chirp)
    `GATING_UNIT(u_search_sequencer.done)
    `GATING_UNIT(u_search_sequencer.estimate)
    `GATING_UNIT(u_search_sequencer.best_cost)
    `GATING_UNIT(u_search_sequencer.evaluations)
    `GATING_UNIT(u_search_sequencer.last_dispersion)
    `GATING_UNIT(u_search_sequencer.last_cost)

    `GATING_UNIT(u_capture.sample_ready)
    `GATING_UNIT(u_capture.busy)
    `GATING_UNIT(u_capture.done)
    `GATING_UNIT(u_capture.record_valid)
    `GATING_UNIT(u_capture.cap_enable)
    `GATING_UNIT(u_capture.cap_write)
    `GATING_UNIT(u_capture.cap_address)
    `GATING_UNIT(u_capture.cap_write_data)

    `GATING_UNIT(u_register_file.write_error)
    `GATING_UNIT(u_register_file.read_data)
    `GATING_UNIT(u_register_file.read_error)
    `GATING_UNIT(u_register_file.capture_start)
    `GATING_UNIT(u_register_file.search_start)
    `GATING_UNIT(u_register_file.grid_start)
    `GATING_UNIT(u_register_file.grid_step)
    `GATING_UNIT(u_register_file.grid_count)
    `GATING_UNIT(u_register_file.tolerance)
    `GATING_UNIT(u_register_file.blocks)
    `GATING_UNIT(u_register_file.radius)
    `GATING_UNIT(u_register_file.chirp_scale)
    `GATING_UNIT(u_register_file.estimate_irq)
    `GATING_UNIT(u_register_file.cap_enable)
    `GATING_UNIT(u_register_file.ws_enable)
    `GATING_UNIT(u_register_file.tw_enable)
    `GATING_UNIT(u_register_file.tw_write)
    `GATING_UNIT(u_register_file.tw_write_data)
    if (|{bench.dut.u_register_file.cap_enable, bench.dut.u_register_file.ws_enable,
          bench.dut.u_register_file.tw_enable} !== 1'b0)
      `GATING_UNIT(u_register_file.memory_address)

    `GATING_UNIT(u_transform.u_bank_address.busy)
    `GATING_UNIT(u_transform.u_bank_address.cap_enable)
    `GATING_UNIT(u_transform.u_bank_address.ws_enable)
    `GATING_UNIT(u_transform.u_bank_address.ws_write)
    `GATING_UNIT(u_transform.u_bank_address.lane_valid)
    `GATING_UNIT(u_transform.u_bank_address.write_valid)
    `GATING_UNIT(u_transform.u_bank_address.cost_valid)
    `GATING_UNIT(u_transform.u_bank_address.chirp_point)
  end

  // SRAMS
  int sram_edges[SRAMS];
  int sram_stray[SRAMS];
  int sram_missed[SRAMS];
  int sram_unknown[SRAMS];
  int sram_writes[SRAMS];
  int sram_enabled[SRAMS];
  int sram_written[SRAMS];
  int sram_mismatches[SRAMS];
  string sram_names[SRAMS];

  `define GATING_SRAM(index, name, width) \
    initial sram_names[index] = `"name`"; \
    gating_sram_watch #(.NAME(`"name`"), .WIDTH(width)) watch_``name ( \
      .clk                  (bench.clk), \
      .armed                (armed), \
      .gated_clock          (bench.dut.name.u_ram.clk), \
      .enable               (bench.dut.name.u_ram.ce_in), \
      .write                (bench.dut.name.u_ram.we_in), \
      .address              (bench.dut.name.u_ram.addr_in), \
      .write_data           (bench.dut.name.u_ram.wd_in), \
      .reference_enable     (reference.name.u_ram.ce_in), \
      .reference_write      (reference.name.u_ram.we_in), \
      .reference_address    (reference.name.u_ram.addr_in), \
      .reference_write_data (reference.name.u_ram.wd_in), \
      .edges                (sram_edges[index]), \
      .stray_edges          (sram_stray[index]), \
      .missed_edges         (sram_missed[index]), \
      .unknown_edges        (sram_unknown[index]), \
      .writes               (sram_writes[index]), \
      .enabled_cycles       (sram_enabled[index]), \
      .written_cycles       (sram_written[index]), \
      .mismatches           (sram_mismatches[index]) \
    );

  `GATING_SRAM(0, CAP0, 128)
  `GATING_SRAM(1, CAP1, 128)
  `GATING_SRAM(2, CAP2, 128)
  `GATING_SRAM(3, CAP3, 128)
  `GATING_SRAM(4, CAP4, 128)
  `GATING_SRAM(5, WS0, 128)
  `GATING_SRAM(6, WS1, 128)
  `GATING_SRAM(7, WS2, 128)
  `GATING_SRAM(8, WS3, 128)
  `GATING_SRAM(9, WS4, 128)
  `GATING_SRAM(10, WS5, 128)
  `GATING_SRAM(11, WS6, 128)
  `GATING_SRAM(12, WS7, 128)
  `GATING_SRAM(13, TW0, 64)
  `GATING_SRAM(14, TW1, 64)
  if (LANES == 4) begin : g_tables
    `GATING_SRAM(15, TW2, 64)
    `GATING_SRAM(16, TW3, 64)
  end

  // REGISTER GATES
  // Each register gate of the gated copy must pass every edge that ends a
  // cycle of core reset, and each forced idle gate of the reference every
  // edge. The sequencer, bank address and capture gates must pass exactly
  // the edges that their rule opens, read from the unit's ports: start, busy
  // and reset, and done where the unit has one. The register file's gate must
  // stay shut on edges more than three after the last bus edge with a
  // request, unless core reset, search done or capture done is high.
  logic [2:0] requests_before;               // a bus edge with a request one to three edges back
  logic       request_now;
  logic       sequencer_rule;
  logic       bank_rule;
  logic       capture_rule;
  logic       register_rule;

  assign request_now = bench.dut.bus_edge & (bench.dut.write_request | bench.dut.read_request);
  assign sequencer_rule = bench.dut.u_search_sequencer.start | bench.dut.u_search_sequencer.busy |
                          bench.dut.u_search_sequencer.done | bench.dut.u_search_sequencer.reset;
  assign bank_rule = bench.dut.u_transform.u_bank_address.start | bench.dut.u_transform.u_bank_address.busy |
                     bench.dut.u_transform.u_bank_address.reset;
  assign capture_rule = bench.dut.u_capture.start | bench.dut.u_capture.busy | bench.dut.u_capture.done |
                        bench.dut.u_capture.reset;
  assign register_rule = bench.dut.core_reset | bench.dut.search_done | bench.dut.capture_done | request_now |
                         (|requests_before);

  always @(posedge bench.clk)
    requests_before <= {requests_before[1:0], request_now === 1'b1};

  string gate_names[REGISTER_GATES];
  int    gate_cycles[REGISTER_GATES];
  int    gate_edges[REGISTER_GATES];
  int    gate_unknown[REGISTER_GATES];
  int    gate_due[REGISTER_GATES];
  int    gate_misses[REGISTER_GATES];
  int    gate_extras[REGISTER_GATES];
  int    forced_cycles[IDLE_GATES];
  int    forced_edges[IDLE_GATES];
  int    forced_unknown[IDLE_GATES];
  int    forced_due[IDLE_GATES];
  int    forced_misses[IDLE_GATES];
  int    forced_extras[IDLE_GATES];

  `define GATING_GATE(index, path, open, closed) \
    initial gate_names[index] = `"path`"; \
    gating_gate_watch #(.NAME(`"path`")) watch_gate_``index ( \
      .clk           (bench.clk), \
      .gated_clock   (bench.dut.path.clock_out), \
      .open_due      (open), \
      .closed_due    (closed), \
      .cycles        (gate_cycles[index]), \
      .edges         (gate_edges[index]), \
      .unknown_edges (gate_unknown[index]), \
      .due           (gate_due[index]), \
      .misses        (gate_misses[index]), \
      .extras        (gate_extras[index]) \
    );

  `define GATING_FORCED(index, path) \
    gating_gate_watch #(.NAME({"reference.", `"path`"})) watch_forced_``index ( \
      .clk           (bench.clk), \
      .gated_clock   (reference.path.clock_out), \
      .open_due      (1'b1), \
      .closed_due    (1'b0), \
      .cycles        (forced_cycles[index]), \
      .edges         (forced_edges[index]), \
      .unknown_edges (forced_unknown[index]), \
      .due           (forced_due[index]), \
      .misses        (forced_misses[index]), \
      .extras        (forced_extras[index]) \
    );

  `GATING_GATE(0, u_search_sequencer.u_idle_gate, sequencer_rule, !sequencer_rule)
  `GATING_GATE(1, u_transform.u_bank_address.u_idle_gate, bank_rule, !bank_rule)
  `GATING_GATE(2, u_capture.u_idle_gate, capture_rule, !capture_rule)
  `GATING_GATE(3, u_register_file.u_idle_gate, bench.dut.core_reset, !register_rule)
  `GATING_GATE(4, u_capture.u_gate, bench.dut.core_reset, 1'b0)
  `GATING_GATE(5, u_register_file.u_staging_gate, bench.dut.core_reset, 1'b0)
  `GATING_GATE(6, u_transform.u_cost_gate, bench.dut.core_reset, 1'b0)
  `GATING_GATE(7, u_transform.g_lane_gate[0].u_lane_gate, bench.dut.core_reset, 1'b0)
  `GATING_GATE(8, u_transform.g_lane_gate[1].u_lane_gate, bench.dut.core_reset, 1'b0)
  if (LANES == 4) begin : g_lanes
    `GATING_GATE(9, u_transform.g_lane_gate[2].u_lane_gate, bench.dut.core_reset, 1'b0)
    `GATING_GATE(10, u_transform.g_lane_gate[3].u_lane_gate, bench.dut.core_reset, 1'b0)
  end

  `GATING_FORCED(0, u_search_sequencer.u_idle_gate)
  `GATING_FORCED(1, u_transform.u_bank_address.u_idle_gate)
  `GATING_FORCED(2, u_capture.u_idle_gate)
  `GATING_FORCED(3, u_register_file.u_idle_gate)

  // SEARCH END
  // The edge after FINISH leaves the sequencer in IDLE with done and
  // estimate_valid high, and the edge after that takes DONE into IRQ_STATUS
  // and drops both. Values read at a rising edge are those the last edge left.
  int finishes = 0;
  bit after_finish = 1'b0;
  bit after_done = 1'b0;

  always @(posedge bench.clk) begin
    if (after_done) begin
      if (bench.dut.u_search_sequencer.done !== 1'b0 || bench.dut.estimate_valid !== 1'b0)
        failure("done or estimate_valid high for a second cycle");
      if (bench.dut.u_register_file.irq_done !== 1'b1)
        failure("IRQ_STATUS.DONE not set on the edge after the one that left FINISH");
    end
    after_done = 1'b0;

    if (after_finish) begin
      if (bench.dut.u_search_sequencer.state !== bench.dut.u_search_sequencer.IDLE)
        failure("the sequencer is not IDLE after FINISH");
      if (bench.dut.u_search_sequencer.done !== 1'b1 || bench.dut.estimate_valid !== 1'b1)
        failure("done or estimate_valid low after FINISH");
      after_done = bench.dut.core_reset !== 1'b1;
    end
    else if (armed && bench.dut.estimate_valid !== 1'b0)
      failure("estimate_valid high without FINISH on the edge before");

    after_finish = bench.dut.u_search_sequencer.state === bench.dut.u_search_sequencer.FINISH &&
                   bench.dut.core_reset !== 1'b1;
    if (after_finish)
      finishes++;
  end

  // MEMORY READS WHILE IDLE
  // A read accepted on bus edge R samples the memory on R + 4 and answers on
  // R + 6. The word expected is taken from the macro's array on R + 4, with
  // MEM_ADDRESS as the register file holds it then.
  int          memory_reads = 0;
  int          refused_reads = 0;
  longint      read_edge = -1;
  logic [11:0] read_address;
  logic [31:0] read_expected;

  function automatic logic [127:0] store_word(input logic [3:0] memory, input logic [7:0] word);
    case (memory)
      4'd0:  return bench.dut.CAP0.u_ram.mem[word];
      4'd1:  return bench.dut.CAP1.u_ram.mem[word];
      4'd2:  return bench.dut.CAP2.u_ram.mem[word];
      4'd3:  return bench.dut.CAP3.u_ram.mem[word];
      4'd4:  return bench.dut.CAP4.u_ram.mem[word];
      4'd5:  return bench.dut.WS0.u_ram.mem[word];
      4'd6:  return bench.dut.WS1.u_ram.mem[word];
      4'd7:  return bench.dut.WS2.u_ram.mem[word];
      4'd8:  return bench.dut.WS3.u_ram.mem[word];
      4'd9:  return bench.dut.WS4.u_ram.mem[word];
      4'd10: return bench.dut.WS5.u_ram.mem[word];
      4'd11: return bench.dut.WS6.u_ram.mem[word];
      4'd12: return bench.dut.WS7.u_ram.mem[word];
      default: return '0;
    endcase
  endfunction

  if (LANES == 4) begin : g_table
    function automatic logic [63:0] word(input int number, input logic [7:0] address);
      case (number)
        0: return bench.dut.TW0.u_ram.mem[address];
        1: return bench.dut.TW1.u_ram.mem[address];
        2: return bench.dut.TW2.u_ram.mem[address];
        3: return bench.dut.TW3.u_ram.mem[address];
        default: return 'x;
      endcase
    endfunction
  end
  else begin : g_table
    function automatic logic [63:0] word(input int number, input logic [7:0] address);
      case (number)
        0: return bench.dut.TW0.u_ram.mem[address];
        1: return bench.dut.TW1.u_ram.mem[address];
        default: return 'x;
      endcase
    endfunction
  end

  function automatic bit memory_window(input logic [11:0] address);
    return address[11] || address[11:4] == 8'h09;
  endfunction

  always @(posedge bench.clk) begin
    logic [11:0] memory_address;
    logic [8:0]  entry;
    logic [127:0] word;

    if (read_edge >= 0 && bench.edge_count == read_edge + 4) begin
      memory_address = bench.dut.u_register_file.mem_address;
      if (read_address[11]) begin
        entry = read_address[10:2];
        word = {64'd0, g_table.word(0, entry[8:1])};
        read_expected = word[32 * entry[0] +: 32];
      end
      else begin
        word = store_word(memory_address[11:8], memory_address[7:0]);
        read_expected = word[32 * read_address[3:2] +: 32];
      end
    end

    if (read_edge >= 0 && bench.edge_count == read_edge + 7) begin
      if (bench.dut.s_axi_rvalid === 1'b1 && bench.dut.s_axi_rresp === OKAY) begin
        memory_reads++;
        if (bench.dut.s_axi_rdata !== read_expected)
          failure($sformatf("read of 0x%03h returned %h, the memory holds %h", read_address,
                            bench.dut.s_axi_rdata, read_expected));
      end
      else
        refused_reads++;
      read_edge = -1;
    end

    if (bench.dut.bus_edge === 1'b1 && bench.dut.s_axi_arvalid === 1'b1 && bench.dut.s_axi_arready === 1'b1 &&
        memory_window(bench.dut.s_axi_araddr)) begin
      read_edge = bench.edge_count;
      read_address = bench.dut.s_axi_araddr;
    end
  end

  // TWIDDLE WRITES
  // An odd entry that the register file takes writes {odd, even} into every
  // table on the next edge, so the arrays hold it two edges after the bus edge.
  int          twiddle_pairs = 0;
  longint      pair_edge = -1;
  logic [7:0]  pair_word;
  logic [63:0] pair_value;
  logic [31:0] staged_value;

  always @(posedge bench.clk) begin
    if (pair_edge >= 0 && bench.edge_count == pair_edge + 2) begin
      twiddle_pairs++;
      for (int number = 0; number < LANES; number++)
        if (g_table.word(number, pair_word) !== pair_value)
          failure($sformatf("TW%0d word %0d holds %h after the write of %h", number, pair_word,
                            g_table.word(number, pair_word), pair_value));
      pair_edge = -1;
    end

    if (bench.dut.bus_edge === 1'b1 && bench.dut.write_request === 1'b1 && bench.dut.write_error === 1'b0 &&
        bench.dut.write_address[9]) begin
      if (!bench.dut.write_address[0])
        staged_value = bench.dut.write_data;
      else begin
        pair_edge = bench.edge_count;
        pair_word = bench.dut.write_address[8:1];
        pair_value = {bench.dut.write_data, staged_value};
      end
    end
  end

  // PORT EVENTS
  // What the SRAM access rules are applied to, read at the design's ports
  // alone and printed with the core edge that sampled them: accepted beats,
  // low samples of rst_n, estimate_valid, and on bus edges the handshakes,
  // the responses as they appear and low samples of s_axi_aresetn. A bus
  // edge is one after a core cycle with axi_phase high.
  longint port_edge = 0;
  bit     port_bus_before = 1'b1;
  bit     port_irregular = 1'b0;
  bit     port_bvalid = 1'b0;
  bit     port_rvalid = 1'b0;

  always @(posedge bench.dut.clk) begin
    bit bus;

    port_edge++;
    bus = bench.dut.axi_phase === 1'b1;
    if (bus == port_bus_before && !port_irregular) begin
      port_irregular = 1'b1;
      $display("gating port: %0d irregular", port_edge);
    end
    port_bus_before = bus;

    if (bench.dut.rst_n !== 1'b1)
      $display("gating port: %0d rst_n %0d", port_edge, bus);
    if (bench.dut.sample_valid === 1'b1 && bench.dut.sample_ready === 1'b1)
      $display("gating port: %0d beat", port_edge);
    if (bench.dut.estimate_valid === 1'b1)
      $display("gating port: %0d estimate_valid", port_edge);

    if (bus) begin
      if (bench.dut.s_axi_aresetn !== 1'b1)
        $display("gating port: %0d aresetn", port_edge);
      if (bench.dut.s_axi_awvalid === 1'b1 && bench.dut.s_axi_awready === 1'b1)
        $display("gating port: %0d aw %03h", port_edge, bench.dut.s_axi_awaddr);
      if (bench.dut.s_axi_wvalid === 1'b1 && bench.dut.s_axi_wready === 1'b1)
        $display("gating port: %0d w %08h %h", port_edge, bench.dut.s_axi_wdata, bench.dut.s_axi_wstrb);
      if (bench.dut.s_axi_arvalid === 1'b1 && bench.dut.s_axi_arready === 1'b1)
        $display("gating port: %0d ar %03h", port_edge, bench.dut.s_axi_araddr);
      if (bench.dut.s_axi_bvalid === 1'b1 && !port_bvalid)
        $display("gating port: %0d b %0d", port_edge, bench.dut.s_axi_bresp);
      if (bench.dut.s_axi_rvalid === 1'b1 && !port_rvalid)
        $display("gating port: %0d r %0d %08h", port_edge, bench.dut.s_axi_rresp, bench.dut.s_axi_rdata);
      port_bvalid = bench.dut.s_axi_bvalid === 1'b1;
      port_rvalid = bench.dut.s_axi_rvalid === 1'b1;
    end
  end

  // FORCED SHUT WINDOW
  // +gating_shut=UNIT holds the output of the gated copy's idle gate in that
  // unit low, once the gate has passed +gating_shut_at edges outside core
  // reset, until it has held back +gating_shut_edges edges that its enable
  // asked for. The run must then fail.
  string shut_unit = "";
  bit    shut_done = 1'b0;

  function automatic logic idle_enable(input int index);
    case (index)
      0: return bench.dut.u_search_sequencer.u_idle_gate.enable;
      1: return bench.dut.u_transform.u_bank_address.u_idle_gate.enable;
      2: return bench.dut.u_capture.u_idle_gate.enable;
      default: return bench.dut.u_register_file.u_idle_gate.enable;
    endcase
  endfunction

  initial begin
    int     at;
    int     span;
    int     index;
    int     passed;
    int     seen;
    int     held;
    longint first;

    if ($value$plusargs("gating_shut=%s", shut_unit)) begin
      at = 10;
      span = 2;
      void'($value$plusargs("gating_shut_at=%d", at));
      void'($value$plusargs("gating_shut_edges=%d", span));
      case (shut_unit)
        "search_sequencer": index = 0;
        "bank_address":     index = 1;
        "capture":          index = 2;
        "register_file":    index = 3;
        default:            $fatal(1, "gating_shut: no idle gate in unit %s", shut_unit);
      endcase
      passed = 0;
      seen = 0;
      while (passed < at) begin
        @(negedge bench.clk);
        if (gate_edges[index] != seen && bench.dut.core_reset === 1'b0)
          passed++;
        seen = gate_edges[index];
      end

      case (index)
        0: force bench.dut.u_search_sequencer.u_idle_gate.clock_out = 1'b0;
        1: force bench.dut.u_transform.u_bank_address.u_idle_gate.clock_out = 1'b0;
        2: force bench.dut.u_capture.u_idle_gate.clock_out = 1'b0;
        3: force bench.dut.u_register_file.u_idle_gate.clock_out = 1'b0;
      endcase
      first = bench.edge_count + 1;
      held = 0;
      while (held < span) begin
        @(posedge bench.clk);
        if (idle_enable(index) === 1'b1)
          held++;
      end
      @(negedge bench.clk);
      case (index)
        0: release bench.dut.u_search_sequencer.u_idle_gate.clock_out;
        1: release bench.dut.u_transform.u_bank_address.u_idle_gate.clock_out;
        2: release bench.dut.u_capture.u_idle_gate.clock_out;
        3: release bench.dut.u_register_file.u_idle_gate.clock_out;
      endcase
      $display("GATING: idle gate of %s held shut on edges %0d to %0d, %0d of them enabled", shut_unit, first,
               bench.edge_count, span);
      shut_done = 1'b1;
    end
  end

  // SUMMARY
  final begin
    string run;
    string problems[$];
    int    stray;
    int    missed;
    int    unknown;
    int    due;
    int    shut;
    int    extra;
    int    reference_shut;

    stray = 0;
    missed = 0;
    unknown = 0;
    for (int i = 0; i < SRAMS; i++) begin
      stray += sram_stray[i];
      missed += sram_missed[i];
      unknown += sram_unknown[i];
      mismatches += sram_mismatches[i];
    end
    for (int number = 0; number < LANES; number++)
      if (sram_writes[FIRST_TABLE + number] != twiddle_pairs)
        failure($sformatf("TW%0d written %0d times for %0d twiddle pairs", number,
                          sram_writes[FIRST_TABLE + number], twiddle_pairs));

    due = 0;
    shut = 0;
    extra = 0;
    for (int i = 0; i < REGISTER_GATES; i++) begin
      due += gate_due[i];
      shut += gate_misses[i];
      extra += gate_extras[i];
      $display("gate %s passed %0d of %0d edges, %0d of them due", gate_names[i], gate_edges[i], gate_cycles[i],
               gate_due[i]);
    end
    reference_shut = 0;
    for (int i = 0; i < IDLE_GATES; i++)
      reference_shut += forced_misses[i] + forced_unknown[i];

    if (mismatches > 0)
      problems.push_back($sformatf("%0d mismatches with the reference", mismatches));
    if (stray > 0)
      problems.push_back($sformatf("%0d SRAM clock edges without chip enable", stray));
    if (missed > 0)
      problems.push_back($sformatf("%0d SRAM cycles with chip enable and no clock edge", missed));
    if (unknown > 0)
      problems.push_back($sformatf("%0d SRAM clock edges to X after the first reset", unknown));
    if (shut > 0)
      problems.push_back($sformatf("%0d edges that a register gate did not pass while due open", shut));
    if (extra > 0)
      problems.push_back($sformatf("%0d edges that an idle gate passed outside its rule", extra));
    if (reference_shut > 0)
      problems.push_back($sformatf("%0d edges that a forced gate of the reference did not pass", reference_shut));
    if (failures > 0)
      problems.push_back($sformatf("%0d failed checks", failures));
    if (cycles == 0)
      problems.push_back("no cycle compared");
    if (shut_unit != "" && !shut_done)
      problems.push_back({"the shut window of ", shut_unit, " was never reached"});

    if (!$value$plusargs("test=%s", run))
      run = "workload";
    $display("gating: %0d cycles compared, %0d mismatches, %0d SRAM edges without chip enable, %0d SRAM cycles with chip enable and no edge",
             cycles, mismatches, stray, missed);
    $display("gating: %0d gate edges due open, %0d shut, %0d passed outside the rule",
             due, shut, extra);
    $display("gating: %0d FINISH ends checked, %0d memory reads checked (%0d refused or dropped), %0d twiddle pairs checked",
             finishes, memory_reads, refused_reads, twiddle_pairs);
    for (int i = 0; i < SRAMS; i++)
      $display("gating enables: %s %0d enabled, %0d written", sram_names[i], sram_enabled[i], sram_written[i]);
    $display("gating enables: %0d SRAMs", SRAMS);
    if (problems.size() == 0)
      $display("GATING PASS %s", run);
    else begin
      $display("GATING FAIL %s: %s", run, problems[0]);
      $error("gating check failed");
    end
  end

endmodule
