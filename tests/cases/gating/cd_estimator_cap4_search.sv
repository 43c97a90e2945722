// Chromatic-dispersion estimator: ports, memories and their owners.
module cd_estimator #(
  parameter int LANES = 4,
  parameter logic [7:0] METAL_REVISION = 8'h00  // raised by metal-only changes
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         sample_valid,
  input  logic [127:0] sample_data,
  output logic         sample_ready,
  output logic [19:0]  estimate_data,
  output logic         estimate_valid,
  output logic         estimate_irq,
  input  logic         axi_phase,
  input  logic         s_axi_aresetn,
  input  logic         s_axi_awvalid,
  output logic         s_axi_awready,
  input  logic [11:0]  s_axi_awaddr,
  input  logic         s_axi_wvalid,
  output logic         s_axi_wready,
  input  logic [31:0]  s_axi_wdata,
  input  logic [3:0]   s_axi_wstrb,
  output logic         s_axi_bvalid,
  input  logic         s_axi_bready,
  output logic [1:0]   s_axi_bresp,
  input  logic         s_axi_arvalid,
  output logic         s_axi_arready,
  input  logic [11:0]  s_axi_araddr,
  output logic         s_axi_rvalid,
  input  logic         s_axi_rready,
  output logic [31:0]  s_axi_rdata,
  output logic [1:0]   s_axi_rresp,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // Scan chains are stitched after placement.
  assign scan_out = 16'd0;

  // CLOCKS AND RESETS
  logic axi_clk;
  logic bus_edge;
  logic core_reset;
  logic bus_hold;

  clock_divider u_clock_divider (
    .clk       (clk),
    .axi_phase (axi_phase),
    .scan_en   (scan_en),
    .axi_clk   (axi_clk),
    .bus_edge  (bus_edge)
  );

  reset_control u_reset_control (
    .clk        (clk),
    .axi_clk    (axi_clk),
    .rst_n      (rst_n),
    .bus_edge   (bus_edge),
    .core_reset (core_reset),
    .bus_hold   (bus_hold)
  );

  // BUS
  logic        write_request;
  logic [9:0]  write_address;
  logic [31:0] write_data;
  logic [3:0]  write_strobe;
  logic        write_error;
  logic        read_request;
  logic [9:0]  read_address;
  logic [31:0] read_data;
  logic        read_error;

  axi_lite_slave u_axi_lite_slave (
    .axi_clk       (axi_clk),
    .s_axi_aresetn (s_axi_aresetn),
    .bus_hold      (bus_hold),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .write_request (write_request),
    .write_address (write_address),
    .write_data    (write_data),
    .write_strobe  (write_strobe),
    .write_error   (write_error),
    .read_request  (read_request),
    .read_address  (read_address),
    .read_data     (read_data),
    .read_error    (read_error)
  );

  // REGISTERS
  logic        capture_start;
  logic        capture_busy;
  logic        capture_done;
  logic        record_valid;
  logic        search_start;
  logic        search_busy;
  logic        search_done;
  logic [19:0] estimate;
  logic [63:0] best_cost;
  logic [15:0] evaluations;
  logic [19:0] last_dispersion;
  logic [63:0] last_cost;
  logic [19:0] grid_start;
  logic [15:0] grid_step;
  logic [9:0]  grid_count;
  logic [15:0] tolerance;
  logic [1:0]  blocks;
  logic [23:0] radius;
  logic [31:0] chirp_scale;

  logic [4:0]          register_cap_enable;
  logic [7:0]          register_ws_enable;
  logic [3:0]          register_tw_enable;
  logic                register_tw_write;
  logic [7:0]          register_address;
  logic [63:0]         register_tw_data;
  logic [4:0][127:0]   cap_read_data;
  logic [7:0][127:0]   ws_read_data;
  logic [3:0][63:0]    tw_read_data;

  register_file #(
    .LANES          (LANES),
    .METAL_REVISION (METAL_REVISION)
  ) u_register_file (
    .clk             (clk),
    .core_reset      (core_reset),
    .scan_en         (scan_en),
    .bus_edge        (bus_edge),
    .write_request   (write_request),
    .write_address   (write_address),
    .write_data      (write_data),
    .write_strobe    (write_strobe),
    .write_error     (write_error),
    .read_request    (read_request),
    .read_address    (read_address),
    .read_data       (read_data),
    .read_error      (read_error),
    .capture_start   (capture_start),
    .capture_busy    (capture_busy),
    .capture_done    (capture_done),
    .record_valid    (record_valid),
    .search_start    (search_start),
    .search_busy     (search_busy),
    .search_done     (search_done),
    .estimate        (estimate),
    .best_cost       (best_cost),
    .evaluations     (evaluations),
    .last_dispersion (last_dispersion),
    .last_cost       (last_cost),
    .grid_start      (grid_start),
    .grid_step       (grid_step),
    .grid_count      (grid_count),
    .tolerance       (tolerance),
    .blocks          (blocks),
    .radius          (radius),
    .chirp_scale     (chirp_scale),
    .estimate_irq    (estimate_irq),
    .cap_enable      (register_cap_enable),
    .ws_enable       (register_ws_enable),
    .tw_enable       (register_tw_enable),
    .tw_write        (register_tw_write),
    .memory_address  (register_address),
    .tw_write_data   (register_tw_data),
    .cap_read_data   (cap_read_data),
    .ws_read_data    (ws_read_data),
    .tw_read_data    (tw_read_data[0])
  );

  // CAPTURE
  logic [4:0]   capture_cap_enable;
  logic         capture_cap_write;
  logic [7:0]   capture_cap_address;
  logic [127:0] capture_cap_data;

  capture u_capture (
    .clk            (clk),
    .reset          (core_reset),
    .scan_en        (scan_en),
    .start          (capture_start),
    .sample_valid   (sample_valid),
    .sample_data    (sample_data),
    .sample_ready   (sample_ready),
    .busy           (capture_busy),
    .done           (capture_done),
    .record_valid   (record_valid),
    .cap_enable     (capture_cap_enable),
    .cap_write      (capture_cap_write),
    .cap_address    (capture_cap_address),
    .cap_write_data (capture_cap_data)
  );

  // SEARCH
  logic        transform_start;
  logic        transform_busy;
  logic        transform_done;
  logic [39:0] chirp;
  logic [63:0] transform_cost;

  search_sequencer u_search_sequencer (
    .clk             (clk),
    .reset           (core_reset),
    .scan_en         (scan_en),
    .start           (search_start),
    .grid_start      (grid_start),
    .grid_step       (grid_step),
    .grid_count      (grid_count),
    .tolerance       (tolerance),
    .chirp_scale     (chirp_scale),
    .busy            (search_busy),
    .transform_start (transform_start),
    .chirp           (chirp),
    .transform_done  (transform_done),
    .transform_cost  (transform_cost),
    .done            (search_done),
    .estimate        (estimate),
    .best_cost       (best_cost),
    .evaluations     (evaluations),
    .last_dispersion (last_dispersion),
    .last_cost       (last_cost)
  );

  assign estimate_data = estimate;
  assign estimate_valid = search_done;

  logic [4:0]        transform_cap_enable;
  logic [4:0][7:0]   transform_cap_address;
  logic [7:0]        transform_ws_enable;
  logic [7:0]        transform_ws_write;
  logic [7:0][7:0]   transform_ws_address;
  logic [7:0][127:0] transform_ws_data;
  logic [3:0]        transform_tw_enable;
  logic [3:0][7:0]   transform_tw_address;

  transform #(
    .LANES (LANES)
  ) u_transform (
    .clk           (clk),
    .reset         (core_reset),
    .scan_en       (scan_en),
    .start         (transform_start),
    .block_last    (blocks),
    .chirp         (chirp),
    .radius        (radius),
    .busy          (transform_busy),
    .done          (transform_done),
    .cost          (transform_cost),
    .cap_enable    (transform_cap_enable),
    .cap_address   (transform_cap_address),
    .cap_read_data (cap_read_data),
    .ws_enable     (transform_ws_enable),
    .ws_write      (transform_ws_write),
    .ws_address    (transform_ws_address),
    .ws_write_data (transform_ws_data),
    .ws_read_data  (ws_read_data),
    .tw_enable     (transform_tw_enable),
    .tw_address    (transform_tw_address),
    .tw_read_data  (tw_read_data)
  );

  // MEMORY OWNERS
  // Searching gives every memory to the transform, capturing gives the
  // capture store to capture, and otherwise the register file has them all.
  // Test mode holds every chip enable low.
  logic [4:0]        cap_enable;
  logic [4:0]        cap_write;
  logic [4:0][7:0]   cap_address;
  logic [7:0]        ws_enable;
  logic [7:0]        ws_write;
  logic [7:0][7:0]   ws_address;
  logic [3:0]        tw_enable;
  logic [3:0]        tw_write;
  logic [3:0][7:0]   tw_address;

  always_comb begin
    for (int store = 0; store < 5; store++) begin
      if (search_busy) begin
        cap_enable[store] = transform_cap_enable[store] | (store == 4);
        cap_write[store] = 1'b0;
        cap_address[store] = transform_cap_address[store];
      end
      else if (capture_busy) begin
        cap_enable[store] = capture_cap_enable[store];
        cap_write[store] = capture_cap_write;
        cap_address[store] = capture_cap_address;
      end
      else begin
        cap_enable[store] = register_cap_enable[store];
        cap_write[store] = 1'b0;
        cap_address[store] = register_address;
      end
      cap_enable[store] = cap_enable[store] & ~test_mode;
    end

    for (int store = 0; store < 8; store++) begin
      if (search_busy) begin
        ws_enable[store] = transform_ws_enable[store];
        ws_write[store] = transform_ws_write[store];
        ws_address[store] = transform_ws_address[store];
      end
      else begin
        ws_enable[store] = register_ws_enable[store];
        ws_write[store] = 1'b0;
        ws_address[store] = register_address;
      end
      ws_enable[store] = ws_enable[store] & ~test_mode;
    end

    for (int store = 0; store < 4; store++) begin
      if (search_busy) begin
        tw_enable[store] = transform_tw_enable[store];
        tw_write[store] = 1'b0;
        tw_address[store] = transform_tw_address[store];
      end
      else begin
        tw_enable[store] = register_tw_enable[store];
        tw_write[store] = register_tw_write;
        tw_address[store] = register_address;
      end
      tw_enable[store] = tw_enable[store] & ~test_mode;
    end
  end

  // MEMORIES
  // Instance names are fixed: the floorplan finds the macros by them.

  sram_256x128 CAP0 (
    .clk        (clk),
    .enable     (cap_enable[0]),
    .write      (cap_write[0]),
    .address    (cap_address[0]),
    .write_data (capture_cap_data),
    .read_data  (cap_read_data[0])
  );

  sram_256x128 CAP1 (
    .clk        (clk),
    .enable     (cap_enable[1]),
    .write      (cap_write[1]),
    .address    (cap_address[1]),
    .write_data (capture_cap_data),
    .read_data  (cap_read_data[1])
  );

  sram_256x128 CAP2 (
    .clk        (clk),
    .enable     (cap_enable[2]),
    .write      (cap_write[2]),
    .address    (cap_address[2]),
    .write_data (capture_cap_data),
    .read_data  (cap_read_data[2])
  );

  sram_256x128 CAP3 (
    .clk        (clk),
    .enable     (cap_enable[3]),
    .write      (cap_write[3]),
    .address    (cap_address[3]),
    .write_data (capture_cap_data),
    .read_data  (cap_read_data[3])
  );

  sram_256x128 CAP4 (
    .clk        (clk),
    .enable     (cap_enable[4]),
    .write      (cap_write[4]),
    .address    (cap_address[4]),
    .write_data (capture_cap_data),
    .read_data  (cap_read_data[4])
  );

  sram_256x128 WS0 (
    .clk        (clk),
    .enable     (ws_enable[0]),
    .write      (ws_write[0]),
    .address    (ws_address[0]),
    .write_data (transform_ws_data[0]),
    .read_data  (ws_read_data[0])
  );

  sram_256x128 WS1 (
    .clk        (clk),
    .enable     (ws_enable[1]),
    .write      (ws_write[1]),
    .address    (ws_address[1]),
    .write_data (transform_ws_data[1]),
    .read_data  (ws_read_data[1])
  );

  sram_256x128 WS2 (
    .clk        (clk),
    .enable     (ws_enable[2]),
    .write      (ws_write[2]),
    .address    (ws_address[2]),
    .write_data (transform_ws_data[2]),
    .read_data  (ws_read_data[2])
  );

  sram_256x128 WS3 (
    .clk        (clk),
    .enable     (ws_enable[3]),
    .write      (ws_write[3]),
    .address    (ws_address[3]),
    .write_data (transform_ws_data[3]),
    .read_data  (ws_read_data[3])
  );

  sram_256x128 WS4 (
    .clk        (clk),
    .enable     (ws_enable[4]),
    .write      (ws_write[4]),
    .address    (ws_address[4]),
    .write_data (transform_ws_data[4]),
    .read_data  (ws_read_data[4])
  );

  sram_256x128 WS5 (
    .clk        (clk),
    .enable     (ws_enable[5]),
    .write      (ws_write[5]),
    .address    (ws_address[5]),
    .write_data (transform_ws_data[5]),
    .read_data  (ws_read_data[5])
  );

  sram_256x128 WS6 (
    .clk        (clk),
    .enable     (ws_enable[6]),
    .write      (ws_write[6]),
    .address    (ws_address[6]),
    .write_data (transform_ws_data[6]),
    .read_data  (ws_read_data[6])
  );

  sram_256x128 WS7 (
    .clk        (clk),
    .enable     (ws_enable[7]),
    .write      (ws_write[7]),
    .address    (ws_address[7]),
    .write_data (transform_ws_data[7]),
    .read_data  (ws_read_data[7])
  );

  sram_256x64 TW0 (
    .clk        (clk),
    .enable     (tw_enable[0]),
    .write      (tw_write[0]),
    .address    (tw_address[0]),
    .write_data (register_tw_data),
    .read_data  (tw_read_data[0])
  );

  sram_256x64 TW1 (
    .clk        (clk),
    .enable     (tw_enable[1]),
    .write      (tw_write[1]),
    .address    (tw_address[1]),
    .write_data (register_tw_data),
    .read_data  (tw_read_data[1])
  );

  sram_256x64 TW2 (
    .clk        (clk),
    .enable     (tw_enable[2]),
    .write      (tw_write[2]),
    .address    (tw_address[2]),
    .write_data (register_tw_data),
    .read_data  (tw_read_data[2])
  );

  sram_256x64 TW3 (
    .clk        (clk),
    .enable     (tw_enable[3]),
    .write      (tw_write[3]),
    .address    (tw_address[3]),
    .write_data (register_tw_data),
    .read_data  (tw_read_data[3])
  );

endmodule
