// Register file whose idle gate misses the edge that takes the capture done, a bad input for the gating checks.
module register_file #(
  parameter int LANES = 4,
  parameter logic [7:0] METAL_REVISION = 8'h00
) (
  input  logic                  clk,
  input  logic                  core_reset,
  input  logic                  scan_en,
  input  logic                  bus_edge,

  // Bus requests
  input  logic                  write_request,
  input  logic [9:0]            write_address,
  input  logic [31:0]           write_data,
  input  logic [3:0]            write_strobe,
  output logic                  write_error,
  input  logic                  read_request,
  input  logic [9:0]            read_address,
  output logic [31:0]           read_data,
  output logic                  read_error,

  // Capture and search
  output logic                  capture_start,
  input  logic                  capture_busy,
  input  logic                  capture_done,
  input  logic                  record_valid,
  output logic                  search_start,
  input  logic                  search_busy,
  input  logic                  search_done,
  input  logic [19:0]           estimate,
  input  logic [63:0]           best_cost,
  input  logic [15:0]           evaluations,
  input  logic [19:0]           last_dispersion,
  input  logic [63:0]           last_cost,
  output logic [19:0]           grid_start,
  output logic [15:0]           grid_step,
  output logic [9:0]            grid_count,
  output logic [15:0]           tolerance,
  output logic [1:0]            blocks,
  output logic [23:0]           radius,
  output logic [31:0]           chirp_scale,
  output logic                  estimate_irq,

  // Memories while idle
  output logic [4:0]            cap_enable,
  output logic [7:0]            ws_enable,
  output logic [3:0]            tw_enable,
  output logic                  tw_write,
  output logic [7:0]            memory_address,
  output logic [63:0]           tw_write_data,
  input  logic [4:0][127:0]     cap_read_data,
  input  logic [7:0][127:0]     ws_read_data,
  input  logic [63:0]           tw_read_data
);

  // Word addresses
  localparam logic [9:0] ID = 10'h000;
  localparam logic [9:0] CONTROL = 10'h001;
  localparam logic [9:0] STATUS = 10'h002;
  localparam logic [9:0] IRQ_STATUS = 10'h003;
  localparam logic [9:0] IRQ_ENABLE = 10'h004;
  localparam logic [9:0] GRID_START = 10'h008;
  localparam logic [9:0] GRID_STEP = 10'h009;
  localparam logic [9:0] GRID_COUNT = 10'h00A;
  localparam logic [9:0] TOLERANCE = 10'h00B;
  localparam logic [9:0] BLOCKS = 10'h00C;
  localparam logic [9:0] RADIUS = 10'h00D;
  localparam logic [9:0] CHIRP_SCALE = 10'h00E;
  localparam logic [9:0] ESTIMATE = 10'h010;
  localparam logic [9:0] EVALUATIONS = 10'h011;
  localparam logic [9:0] LAST_DISPERSION = 10'h012;
  localparam logic [9:0] LAST_COST_LO = 10'h014;
  localparam logic [9:0] LAST_COST_HI = 10'h015;
  localparam logic [9:0] BEST_COST_LO = 10'h016;
  localparam logic [9:0] BEST_COST_HI = 10'h017;
  localparam logic [9:0] MEM_ADDRESS = 10'h020;

  // Defaults
  localparam logic [15:0] DEFAULT_GRID_STEP = 16'd500;
  localparam logic [9:0]  DEFAULT_GRID_COUNT = 10'd101;
  localparam logic [15:0] DEFAULT_TOLERANCE = 16'd100;
  localparam logic [1:0]  DEFAULT_BLOCKS = 2'd3;
  localparam logic [23:0] DEFAULT_RADIUS = 24'd74441;            // 1550 nm, 64 GSa/s
  localparam logic [31:0] DEFAULT_CHIRP_SCALE = 32'd281963244;

  logic        engaged;          // capturing, searching or a search waiting on capture
  logic        search_pending;
  logic        irq_done;
  logic        irq_enable;
  logic [11:0] mem_address;
  logic        staged_valid;
  logic [7:0]  staged_word;
  logic [31:0] staged_data;

  assign engaged = capture_busy | search_busy | search_pending;

  // WRITE DECODE
  logic       write_act;
  logic       write_twiddle;
  logic       write_setting;
  logic       write_mapped;
  logic       write_refused;
  logic       write_ok;
  logic       staged_match;
  logic       stage_load;
  logic       twiddle_store;
  logic       control_capture;
  logic       control_search;

  assign write_act = bus_edge & write_request;
  assign write_twiddle = write_address[9];
  assign write_setting = write_address >= GRID_START && write_address <= CHIRP_SCALE;
  assign staged_match = staged_valid && staged_word == write_address[8:1];

  always_comb begin
    case (write_address)
      ID, CONTROL, STATUS, IRQ_STATUS, IRQ_ENABLE,
      ESTIMATE, EVALUATIONS, LAST_DISPERSION,
      LAST_COST_LO, LAST_COST_HI, BEST_COST_LO, BEST_COST_HI,
      MEM_ADDRESS:
        write_mapped = 1'b1;
      10'h024, 10'h025, 10'h026, 10'h027:
        write_mapped = 1'b1;
      default:
        write_mapped = write_twiddle | write_setting;
    endcase
  end

  always_comb begin
    write_refused = 1'b0;
    if (write_address == CONTROL && engaged)
      write_refused = 1'b1;
    if (write_address == CONTROL && write_data[1] && !write_data[0] && !record_valid)
      write_refused = 1'b1;
    if (write_setting && engaged)
      write_refused = 1'b1;
    if (write_address[9:2] == 8'h09 && engaged)
      write_refused = 1'b1;
    if (write_twiddle && engaged)
      write_refused = 1'b1;
    if (write_twiddle && write_address[0] && !staged_match)
      write_refused = 1'b1;
  end

  assign write_error = ~write_mapped | write_refused | (write_strobe != 4'hF);
  assign write_ok = write_act & ~write_error;
  assign stage_load = write_ok & write_twiddle & ~write_address[0];
  assign twiddle_store = write_ok & write_twiddle & write_address[0];
  assign control_capture = write_ok && write_address == CONTROL && write_data[0];
  assign control_search = write_ok && write_address == CONTROL && write_data[1];

  // STARTS
  assign capture_start = control_capture;
  assign search_start = (control_search & ~control_capture) | (capture_done & search_pending);

  // IDLE STOP
  // Open on a bus edge with a request, on each edge while a read or a twiddle
  // write is in the pipeline below, on the edge that takes a search's or a
  // capture's done, and in reset. The pipeline flops are declared here
  // because the enable reads them.
  logic        idle_enable;
  logic        gated_clk;
  logic        read_taken;
  logic        read_slice_load;
  logic        memory_read_now;  // SRAM output valid this cycle

  assign idle_enable = core_reset | (bus_edge & (write_request | read_request)) | read_taken |
                       read_slice_load | memory_read_now | tw_write | search_done;

  clock_gate u_idle_gate (
    .clock_in    (clk),
    .enable      (idle_enable),
    .scan_enable (scan_en),
    .clock_out   (gated_clk)
  );

  // REGISTERS
  always_ff @(posedge gated_clk) begin
    if (core_reset) begin
      irq_enable <= 1'b0;
      grid_start <= 20'd0;
      grid_step <= DEFAULT_GRID_STEP;
      grid_count <= DEFAULT_GRID_COUNT;
      tolerance <= DEFAULT_TOLERANCE;
      blocks <= DEFAULT_BLOCKS;
      radius <= DEFAULT_RADIUS;
      chirp_scale <= DEFAULT_CHIRP_SCALE;
      mem_address <= 12'd0;
    end
    else if (write_ok) begin
      case (write_address)
        IRQ_ENABLE:  irq_enable <= write_data[0];
        GRID_START:  grid_start <= write_data[19:0];
        GRID_STEP:   grid_step <= write_data[15:0];
        GRID_COUNT:  grid_count <= write_data[9:0];
        TOLERANCE:   tolerance <= write_data[15:0];
        BLOCKS:      blocks <= write_data[1:0];
        RADIUS:      radius <= write_data[23:0];
        CHIRP_SCALE: chirp_scale <= write_data;
        MEM_ADDRESS: mem_address <= write_data[11:0];
        default:     ;
      endcase
    end
  end

  // A new DONE event wins over a clear on the same edge.
  always_ff @(posedge gated_clk) begin
    if (core_reset)
      irq_done <= 1'b0;
    else if (search_done)
      irq_done <= 1'b1;
    else if (write_ok && write_address == IRQ_STATUS && write_data[0])
      irq_done <= 1'b0;
  end

  always_ff @(posedge gated_clk) begin
    if (core_reset)
      search_pending <= 1'b0;
    else if (control_capture && control_search)
      search_pending <= 1'b1;
    else if (capture_done)
      search_pending <= 1'b0;
  end

  assign estimate_irq = irq_done & irq_enable;

  // TWIDDLE STAGING
  logic staging_clk;

  always_ff @(posedge gated_clk) begin
    if (core_reset)
      staged_valid <= 1'b0;
    else if (stage_load)
      staged_valid <= 1'b1;
    else if (twiddle_store)
      staged_valid <= 1'b0;
  end

  clock_gate u_staging_gate (
    .clock_in    (clk),
    .enable      (stage_load | core_reset),
    .scan_enable (scan_en),
    .clock_out   (staging_clk)
  );

  always_ff @(posedge staging_clk) begin
    if (core_reset) begin
      staged_word <= 8'd0;
      staged_data <= 32'd0;
    end
    else begin
      staged_word <= write_address[8:1];
      staged_data <= write_data;
    end
  end

  // READ PIPELINE
  // These flops have no reset, so that a read accepted just before the hold
  // still completes through a core reset. They follow the slave's request,
  // which the bus reset clears. The read is decoded one edge after the bus
  // edge, after a write on that edge has acted.
  logic [9:0]  read_word;
  logic        read_twiddle;
  logic        read_memory;
  logic        read_mapped;
  logic [31:0] register_value;
  logic        memory_go;
  logic [3:0]  memory_select;

  always_ff @(posedge gated_clk) begin
    read_taken <= bus_edge & read_request;
    if (bus_edge)
      read_word <= read_address;
  end

  assign read_twiddle = read_word[9];
  assign read_memory = read_word[9:2] == 8'h09;
  assign memory_select = mem_address[11:8];

  // METAL REVISION
  logic [7:0] revision;

  metal_revision #(
    .REVISION (METAL_REVISION)
  ) u_metal_revision (
    .revision (revision)
  );

  always_comb begin
    read_mapped = 1'b1;
    register_value = 32'd0;
    case (read_word)
      ID:              register_value = {16'hCDE1, revision, 8'(LANES)};
      CONTROL:         register_value = 32'd0;
      STATUS:          register_value = {28'd0, record_valid, search_busy | (search_pending & ~capture_busy), capture_busy, engaged};
      IRQ_STATUS:      register_value = {31'd0, irq_done};
      IRQ_ENABLE:      register_value = {31'd0, irq_enable};
      GRID_START:      register_value = {12'd0, grid_start};
      GRID_STEP:       register_value = {16'd0, grid_step};
      GRID_COUNT:      register_value = {22'd0, grid_count};
      TOLERANCE:       register_value = {16'd0, tolerance};
      BLOCKS:          register_value = {30'd0, blocks};
      RADIUS:          register_value = {8'd0, radius};
      CHIRP_SCALE:     register_value = chirp_scale;
      ESTIMATE:        register_value = {{12{estimate[19]}}, estimate};
      EVALUATIONS:     register_value = {16'd0, evaluations};
      LAST_DISPERSION: register_value = {{12{last_dispersion[19]}}, last_dispersion};
      LAST_COST_LO:    register_value = last_cost[31:0];
      LAST_COST_HI:    register_value = last_cost[63:32];
      BEST_COST_LO:    register_value = best_cost[31:0];
      BEST_COST_HI:    register_value = best_cost[63:32];
      MEM_ADDRESS:     register_value = {20'd0, mem_address};
      default:         read_mapped = read_twiddle | read_memory;
    endcase
  end

  assign memory_go = read_taken & ~engaged & (read_twiddle | (read_memory & memory_select <= 4'd12));

  logic        read_refused;
  logic        read_from_memory;
  logic [3:0]  read_select;      // 0 to 12 as MEM_ADDRESS, 13 the twiddle table
  logic [1:0]  read_slice;
  logic [31:0] register_value_q;
  logic [31:0] memory_value_q;

  always_ff @(posedge gated_clk) begin
    if (read_taken) begin
      read_refused <= ~read_mapped | ((read_twiddle | read_memory) & engaged);
      read_from_memory <= memory_go;
      register_value_q <= register_value;
      read_select <= read_twiddle ? 4'd13 : memory_select;
      read_slice <= read_twiddle ? {1'b0, read_word[0]} : read_word[1:0];
    end
  end

  // MEMORY PORT
  // Pulses, no reset: the twiddle write leaves on the edge after the bus
  // edge and a memory read one edge later, so the two never meet.
  logic [7:0] write_word;

  assign write_word = write_address[8:1];

  always_ff @(posedge gated_clk) begin
    tw_write <= twiddle_store;
    tw_enable <= {4{twiddle_store}} | {3'd0, memory_go & read_twiddle};
    for (int store = 0; store < 5; store++)
      cap_enable[store] <= memory_go && !read_twiddle && memory_select == store[3:0];
    for (int store = 0; store < 8; store++)
      ws_enable[store] <= memory_go && !read_twiddle && memory_select == 4'(store + 5);
    if (twiddle_store)
      memory_address <= write_word;
    else if (read_twiddle)
      memory_address <= read_word[8:1];
    else
      memory_address <= mem_address[7:0];
    if (twiddle_store)
      tw_write_data <= {write_data, staged_data};
    read_slice_load <= memory_go;
  end

  // MEMORY READ DATA
  logic [127:0] memory_word;

  always_comb begin
    memory_word = {64'd0, tw_read_data};
    for (int store = 0; store < 5; store++)
      if (read_select == store[3:0])
        memory_word = cap_read_data[store];
    for (int store = 0; store < 8; store++)
      if (read_select == 4'(store + 5))
        memory_word = ws_read_data[store];
  end


  always_ff @(posedge gated_clk) begin
    memory_read_now <= read_slice_load;
    if (memory_read_now)
      memory_value_q <= memory_word[32 * read_slice +: 32];
  end

  // BUS ANSWER
  always_comb begin
    read_error = read_refused;
    if (read_refused)
      read_data = 32'd0;
    else if (read_from_memory)
      read_data = memory_value_q;
    else
      read_data = register_value_q;
  end

endmodule
