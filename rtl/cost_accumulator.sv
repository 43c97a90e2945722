// Joint power of the kept samples, error against the radius, square and sum over the blocks.
module cost_accumulator #(
  parameter int SAMPLES = 4
) (
  input  logic                     clk,
  input  logic                     reset,
  input  logic                     clear,
  input  logic                     sample_valid,
  input  logic                     sample_last,
  input  logic [SAMPLES-1:0][31:0] x_sample,
  input  logic [SAMPLES-1:0][31:0] y_sample,
  input  logic [23:0]              radius,
  output logic                     active,
  output logic                     finished,
  output logic [63:0]              cost
);

  localparam int SUM_WIDTH = 49 + $clog2(SAMPLES);

  // VALID PIPELINE

  logic [2:0] valid;
  logic [2:0] last;

  always_ff @(posedge clk) begin
    if (reset) begin
      valid    <= 3'b000;
      last     <= 3'b000;
      finished <= 1'b0;
    end
    else begin
      valid    <= {valid[1:0], sample_valid};
      last     <= {last[1:0], sample_valid && sample_last};
      finished <= last[2];
    end
  end

  assign active = |valid || finished;

  // POWER

  function automatic logic [31:0] power_of(input logic [31:0] point);
    logic signed [15:0] in_phase;
    logic signed [15:0] quadrature;
    in_phase   = point[15:0];
    quadrature = point[31:16];
    power_of   = 32'(in_phase * in_phase) + 32'(quadrature * quadrature);
  endfunction

  logic [SAMPLES-1:0][31:0] power_x;
  logic [SAMPLES-1:0][31:0] power_y;

  always_ff @(posedge clk) begin
    for (int j = 0; j < SAMPLES; j++) begin
      power_x[j] <= power_of(x_sample[j]);
      power_y[j] <= power_of(y_sample[j]);
    end
  end

  // ERROR

  logic [SAMPLES-1:0][24:0] error;

  always_ff @(posedge clk) begin
    for (int j = 0; j < SAMPLES; j++)
      error[j] <= 25'((33'(power_x[j]) + 33'(power_y[j])) >> 10) - 25'(radius);
  end

  // SQUARE

  logic [SAMPLES-1:0][48:0] square;

  always_ff @(posedge clk) begin
    for (int j = 0; j < SAMPLES; j++)
      square[j] <= 49'($signed(error[j]) * $signed(error[j]));
  end

  // SUM

  logic [SUM_WIDTH-1:0] block_sum;

  always_comb begin
    block_sum = '0;
    for (int j = 0; j < SAMPLES; j++)
      block_sum = block_sum + SUM_WIDTH'(square[j]);
  end

  always_ff @(posedge clk) begin
    if (reset || clear)
      cost <= 64'd0;
    else if (valid[2])
      cost <= cost + 64'(block_sum);
  end

endmodule
