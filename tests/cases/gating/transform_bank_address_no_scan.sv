// Transform that leaves the bank address unit out of shift mode, a bad input for the gating checks.
module transform #(
  parameter int LANES = 4
) (
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  scan_en,
  input  logic                  start,
  input  logic [1:0]            block_last,
  input  logic [39:0]           chirp,
  input  logic [23:0]           radius,
  output logic                  busy,
  output logic                  done,
  output logic [63:0]           cost,
  output logic [4:0]            cap_enable,
  output logic [4:0][7:0]       cap_address,
  input  logic [4:0][127:0]     cap_read_data,
  output logic [7:0]            ws_enable,
  output logic [7:0]            ws_write,
  output logic [7:0][7:0]       ws_address,
  output logic [7:0][127:0]     ws_write_data,
  input  logic [7:0][127:0]     ws_read_data,
  output logic [3:0]            tw_enable,
  output logic [3:0][7:0]       tw_address,
  input  logic [3:0][63:0]      tw_read_data
);

  localparam logic [1:0] SPAN_TWO   = 2'd1;
  localparam logic [1:0] SPAN_ONE   = 2'd2;
  localparam logic [1:0] SPAN_CHIRP = 2'd3;

  logic                   finished;
  logic                   lane_valid;
  logic [LANES-1:0][9:0]  lane_turn;
  logic                   lane_inverse;
  logic                   chirp_point;
  logic                   pass_end;
  logic                   read_phase;
  logic                   read_capture;
  logic [1:0]             read_block;
  logic                   read_polarization;
  logic                   read_half;
  logic                   read_swap;
  logic [1:0]             read_span;
  logic                   first_forward;
  logic                   second_forward;
  logic                   write_valid;
  logic                   write_phase;
  logic                   write_swap;
  logic [1:0]             write_span;
  logic                   cost_valid;
  logic                   cost_last;
  logic                   cost_bank;
  logic                   keep_second;

  bank_address #(
    .LANES (LANES)
  ) u_bank_address (
    .clk               (clk),
    .reset             (reset),
    .scan_en           (1'b0),
    .start             (start),
    .block_last        (block_last),
    .finished          (finished),
    .busy              (busy),
    .cap_enable        (cap_enable),
    .cap_address       (cap_address),
    .ws_enable         (ws_enable),
    .ws_write          (ws_write),
    .ws_address        (ws_address),
    .lane_valid        (lane_valid),
    .lane_turn         (lane_turn),
    .lane_inverse      (lane_inverse),
    .chirp_point       (chirp_point),
    .pass_end          (pass_end),
    .read_phase        (read_phase),
    .read_capture      (read_capture),
    .read_block        (read_block),
    .read_polarization (read_polarization),
    .read_half         (read_half),
    .read_swap         (read_swap),
    .read_span         (read_span),
    .first_forward     (first_forward),
    .second_forward    (second_forward),
    .write_valid       (write_valid),
    .write_phase       (write_phase),
    .write_swap        (write_swap),
    .write_span        (write_span),
    .cost_valid        (cost_valid),
    .cost_last         (cost_last),
    .cost_bank         (cost_bank),
    .keep_second       (keep_second)
  );

  // CLOCK GATES

  logic [LANES-1:0] lane_clock;
  logic             lane_enable;
  logic             cost_clock;
  logic             cost_enable;
  logic             cost_active;

  assign lane_enable = busy || reset;

  for (genvar i = 0; i < LANES; i++) begin : g_lane_gate
    clock_gate u_lane_gate (
      .clock_in    (clk),
      .enable      (lane_enable),
      .scan_enable (scan_en),
      .clock_out   (lane_clock[i])
    );
  end

  clock_gate u_cost_gate (
    .clock_in    (clk),
    .enable      (cost_enable),
    .scan_enable (scan_en),
    .clock_out   (cost_clock)
  );

  // READ PERMUTATION

  function automatic logic [15:0] format_sample(input logic [7:0] value);
    format_sample = {value[7], value, 7'd0};
  endfunction

  logic [127:0]          bank0_word;
  logic [127:0]          bank1_word;
  logic [127:0]          capture_low;
  logic [127:0]          capture_high;
  logic [3:0][31:0]      low_points;
  logic [3:0][31:0]      high_points;
  logic [3:0][31:0]      slot_upper;
  logic [3:0][31:0]      slot_lower;
  logic [LANES-1:0][31:0] lane_upper;
  logic [LANES-1:0][31:0] lane_lower;

  assign bank0_word   = ws_read_data[{read_polarization, read_half, 1'b0}];
  assign bank1_word   = ws_read_data[{read_polarization, read_half, 1'b1}];
  assign capture_low  = cap_read_data[3'(read_block)];
  assign capture_high = cap_read_data[3'(read_block) + 3'd1];

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      if (read_capture && read_polarization) begin
        low_points[j]  = {format_sample(capture_low[32 * j + 24 +: 8]), format_sample(capture_low[32 * j + 16 +: 8])};
        high_points[j] = {format_sample(capture_high[32 * j + 24 +: 8]), format_sample(capture_high[32 * j + 16 +: 8])};
      end
      else if (read_capture) begin
        low_points[j]  = {format_sample(capture_low[32 * j + 8 +: 8]), format_sample(capture_low[32 * j +: 8])};
        high_points[j] = {format_sample(capture_high[32 * j + 8 +: 8]), format_sample(capture_high[32 * j +: 8])};
      end
      else if (read_swap) begin
        low_points[j]  = bank1_word[32 * j +: 32];
        high_points[j] = bank0_word[32 * j +: 32];
      end
      else begin
        low_points[j]  = bank0_word[32 * j +: 32];
        high_points[j] = bank1_word[32 * j +: 32];
      end
    end
  end

  // Spans 2 and 1 give slots 0 and 1 the low word's two butterflies and slots 2 and 3 the high word's.
  always_comb begin
    for (int j = 0; j < 4; j++) begin
      case (read_span)
        SPAN_TWO: begin
          slot_upper[j] = (j < 2) ? low_points[j % 2] : high_points[j % 2];
          slot_lower[j] = (j < 2) ? low_points[j % 2 + 2] : high_points[j % 2 + 2];
        end
        SPAN_ONE: begin
          slot_upper[j] = (j < 2) ? low_points[2 * (j % 2)] : high_points[2 * (j % 2)];
          slot_lower[j] = (j < 2) ? low_points[2 * (j % 2) + 1] : high_points[2 * (j % 2) + 1];
        end
        SPAN_CHIRP: begin
          slot_upper[j] = low_points[j];
          slot_lower[j] = 32'd0;
        end
        default: begin
          slot_upper[j] = low_points[j];
          slot_lower[j] = high_points[j];
        end
      endcase
    end
  end

  // With two lanes the slots 2 and 3 wait one cycle, since the SRAM output is valid for one cycle only.
  if (LANES == 4) begin : g_read_four
    assign lane_upper = slot_upper;
    assign lane_lower = slot_lower;
  end
  else begin : g_read_two
    logic [1:0][31:0] held_upper;
    logic [1:0][31:0] held_lower;

    always_ff @(posedge lane_clock[0]) begin
      if (!read_phase) begin
        held_upper <= slot_upper[3:2];
        held_lower <= slot_lower[3:2];
      end
    end

    assign lane_upper = read_phase ? held_upper : slot_upper[1:0];
    assign lane_lower = read_phase ? held_lower : slot_lower[1:0];
  end

  // LANES

  logic [LANES-1:0][31:0] lane_first;
  logic [LANES-1:0][31:0] lane_second;

  for (genvar i = 0; i < LANES; i++) begin : g_lane
    butterfly_lane #(
      .LANE  (i),
      .LANES (LANES)
    ) u_lane (
      .clk             (lane_clock[i]),
      .reset           (reset),
      .chirp           (chirp),
      .issue_valid     (lane_valid),
      .stage_turn      (lane_turn[i]),
      .stage_inverse   (lane_inverse),
      .chirp_point     (chirp_point),
      .pass_end        (pass_end),
      .upper           (lane_upper[i]),
      .lower           (lane_lower[i]),
      .twiddle_data    (tw_read_data[i]),
      .first_forward   (first_forward),
      .second_forward  (second_forward),
      .twiddle_enable  (tw_enable[i]),
      .twiddle_address (tw_address[i]),
      .first           (lane_first[i]),
      .second          (lane_second[i])
    );
  end

  if (LANES == 2) begin : g_spare_twiddle
    assign tw_enable[3:2]  = 2'b00;
    assign tw_address[3:2] = '0;
  end

  // WRITE PERMUTATION

  logic [3:0][31:0] slot_first;
  logic [3:0][31:0] slot_second;
  logic [3:0][31:0] low_result;
  logic [3:0][31:0] high_result;
  logic             write_load;
  logic [127:0]     bank0_result;
  logic [127:0]     bank1_result;

  if (LANES == 4) begin : g_write_four
    assign slot_first  = lane_first;
    assign slot_second = lane_second;
    assign write_load  = write_valid;
  end
  else begin : g_write_two
    logic [1:0][31:0] held_first;
    logic [1:0][31:0] held_second;

    always_ff @(posedge lane_clock[0]) begin
      if (!write_phase) begin
        held_first  <= lane_first;
        held_second <= lane_second;
      end
    end

    assign slot_first  = {lane_first, held_first};
    assign slot_second = {lane_second, held_second};
    assign write_load  = write_valid && write_phase;
  end

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      case (write_span)
        SPAN_TWO: begin
          low_result[j]  = (j < 2) ? slot_first[j] : slot_second[j - 2];
          high_result[j] = (j < 2) ? slot_first[j + 2] : slot_second[j];
        end
        SPAN_ONE: begin
          low_result[j]  = (j % 2 == 0) ? slot_first[j / 2] : slot_second[j / 2];
          high_result[j] = (j % 2 == 0) ? slot_first[j / 2 + 2] : slot_second[j / 2 + 2];
        end
        SPAN_CHIRP: begin
          low_result[j]  = slot_second[j];
          high_result[j] = slot_second[j];
        end
        default: begin
          low_result[j]  = slot_first[j];
          high_result[j] = slot_second[j];
        end
      endcase
    end
  end

  always_ff @(posedge lane_clock[0]) begin
    if (write_load) begin
      bank0_result <= write_swap ? high_result : low_result;
      bank1_result <= write_swap ? low_result : high_result;
    end
  end

  always_comb begin
    for (int i = 0; i < 8; i++)
      ws_write_data[i] = i[0] ? bank1_result : bank0_result;
  end

  // COST ALIGNMENT

  // The X reads trail the Y reads by 8 cycles. The X read data is registered
  // in lane cycle 9, and the kept Y samples wait three cycles to meet it.
  logic [LANES-1:0][31:0] kept_delay [3];
  logic [2:0]             valid_delay;
  logic [2:0]             last_delay;
  logic [1:0]             phase_delay;
  logic [1:0]             bank_delay;
  logic [127:0]           x_word;
  logic [LANES-1:0][31:0] x_samples;

  always_ff @(posedge cost_clock) begin
    for (int i = 0; i < LANES; i++)
      kept_delay[0][i] <= keep_second ? lane_second[i] : lane_first[i];
    kept_delay[1] <= kept_delay[0];
    kept_delay[2] <= kept_delay[1];
    phase_delay   <= {phase_delay[0], write_phase};
    bank_delay    <= {bank_delay[0], cost_bank};
  end

  always_ff @(posedge cost_clock) begin
    if (reset) begin
      valid_delay <= 3'b000;
      last_delay  <= 3'b000;
    end
    else begin
      valid_delay <= {valid_delay[1:0], cost_valid};
      last_delay  <= {last_delay[1:0], cost_valid && cost_last};
    end
  end

  assign x_word = bank_delay[1] ? ws_read_data[1] : ws_read_data[0];

  if (LANES == 4) begin : g_cost_four
    always_ff @(posedge cost_clock) begin
      x_samples <= x_word;
    end
  end
  else begin : g_cost_two
    logic [1:0][31:0] held_x;

    always_ff @(posedge cost_clock) begin
      if (!phase_delay[1]) begin
        x_samples <= x_word[63:0];
        held_x    <= x_word[127:64];
      end
      else begin
        x_samples <= held_x;
      end
    end
  end

  assign cost_enable = reset || start || cost_valid || (|valid_delay) || cost_active;

  cost_accumulator #(
    .SAMPLES (LANES)
  ) u_cost_accumulator (
    .clk          (cost_clock),
    .reset        (reset),
    .clear        (start && !busy),
    .sample_valid (valid_delay[2]),
    .sample_last  (last_delay[2]),
    .x_sample     (x_samples),
    .y_sample     (kept_delay[2]),
    .radius       (radius),
    .active       (cost_active),
    .finished     (finished),
    .cost         (cost)
  );

  assign done = finished;

endmodule
