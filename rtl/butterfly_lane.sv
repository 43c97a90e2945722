// One butterfly lane: pre-add and subtract, twiddle fold, complex multiply, rounding and the chirp phase.
module butterfly_lane #(
  parameter int LANE  = 0,
  parameter int LANES = 4
) (
  input  logic        clk,
  input  logic        reset,
  input  logic [39:0] chirp,

  // Lane cycle -1
  input  logic        chirp_point,
  input  logic        pass_end,

  // Lane cycle 0
  input  logic        issue_valid,
  input  logic [9:0]  stage_turn,
  input  logic        stage_inverse,

  // Lane cycle 1, {Q, I}
  input  logic [31:0] upper,
  input  logic [31:0] lower,

  // Lane cycle 2
  input  logic [63:0] twiddle_data,

  // Lane cycles 3 and 5
  input  logic        first_forward,
  input  logic        second_forward,

  output logic        twiddle_enable,
  output logic [7:0]  twiddle_address,
  output logic [31:0] first,
  output logic [31:0] second
);

  localparam int SLOTS = 4 / LANES;

  // CHIRP PHASE

  // Every generator walks one slot's bins in order k0, k0 + 1, ..., so the phase
  // c k^2 advances by a first difference that itself grows by 2c. The phase is
  // kept with 2^28 added, which makes the exponent a negation of its top bits.
  function automatic logic [39:0] phase_start(input int slot, input logic [39:0] c40);
    case (slot)
      0:       phase_start = 40'd1 << 28;
      1:       phase_start = (c40 << 20) + (40'd1 << 28);
      default: phase_start = (c40 << 18) + (40'd1 << 28);
    endcase
  endfunction

  function automatic logic [39:0] delta_start(input int slot, input logic [39:0] c40);
    case (slot)
      0:       delta_start = c40;
      1:       delta_start = c40 - (c40 << 11);
      2:       delta_start = c40 + (c40 << 10);
      default: delta_start = c40 - (c40 << 10);
    endcase
  endfunction

  logic                   chirp_step;
  logic                   chirp_restart;
  logic [SLOTS-1:0][39:0] chirp_phase;
  logic [SLOTS-1:0][39:0] chirp_delta;
  logic [10:0]            turn;
  logic                   negate;
  logic [10:0]            exponent;

  // Each lane keeps its own copy of the step controls, for their fan-out.
  always_ff @(posedge clk) begin
    if (reset) begin
      chirp_step    <= 1'b0;
      chirp_restart <= 1'b1;
    end
    else begin
      chirp_step    <= chirp_point;
      chirp_restart <= !chirp_point || pass_end;
    end
  end

  always_ff @(posedge clk) begin
    if (chirp_restart) begin
      for (int g = 0; g < SLOTS; g++) begin
        chirp_phase[g] <= phase_start(LANE + LANES * g, chirp);
        chirp_delta[g] <= delta_start(LANE + LANES * g, chirp);
      end
    end
    else if (chirp_step) begin
      for (int g = 0; g < SLOTS - 1; g++) begin
        chirp_phase[g] <= chirp_phase[g + 1];
        chirp_delta[g] <= chirp_delta[g + 1];
      end
      chirp_phase[SLOTS - 1] <= chirp_phase[0] + chirp_delta[0];
      chirp_delta[SLOTS - 1] <= chirp_delta[0] + {chirp[38:0], 1'b0};
    end
  end

  // Inverse stages and the chirp share one negation.
  assign turn     = chirp_step ? chirp_phase[0][39:29] : {1'b0, stage_turn};
  assign negate   = chirp_step || stage_inverse;
  assign exponent = negate ? 11'd0 - turn : turn;

  // TWIDDLE ADDRESS

  logic [1:0] quadrant_issue;
  logic       half_issue;
  logic [1:0] quadrant;
  logic       half;

  always_ff @(posedge clk) begin
    if (reset) begin
      twiddle_enable  <= 1'b0;
      twiddle_address <= 8'd0;
    end
    else begin
      twiddle_enable  <= issue_valid;
      twiddle_address <= exponent[8:1];
    end
  end

  always_ff @(posedge clk) begin
    quadrant_issue  <= exponent[10:9];
    half_issue      <= exponent[0];
    quadrant        <= quadrant_issue;
    half            <= half_issue;
  end

  // READ DATA

  logic signed [15:0] upper_i;
  logic signed [15:0] upper_q;
  logic signed [15:0] lower_i;
  logic signed [15:0] lower_q;

  always_ff @(posedge clk) begin
    upper_i <= upper[15:0];
    upper_q <= upper[31:16];
    lower_i <= lower[15:0];
    lower_q <= lower[31:16];
  end

  // PRE-ADD AND TWIDDLE FOLD

  // The fold only selects and swaps the table parts, so the SRAM output meets
  // a register after two multiplexers. The quadrant's signs are known a cycle
  // earlier and go into the differences instead, by the order of the operands.
  logic        [31:0] entry;
  logic        [15:0] table_cosine;
  logic        [15:0] table_sine;
  logic               cosine_negative;
  logic               sine_negative;
  logic signed [16:0] sum_i;
  logic signed [16:0] sum_q;
  logic signed [16:0] difference_cosine_i;
  logic signed [16:0] difference_cosine_q;
  logic signed [16:0] difference_sine_i;
  logic signed [16:0] difference_sine_q;
  logic        [15:0] cosine_size;
  logic        [15:0] sine_size;

  // Table entries are unsigned, since the sine reaches 32768 at entry 511.
  assign entry           = half ? twiddle_data[63:32] : twiddle_data[31:0];
  assign table_cosine    = entry[15:0];
  assign table_sine      = entry[31:16];
  assign cosine_negative = quadrant[1] ^ quadrant[0];
  assign sine_negative   = quadrant[1];

  always_ff @(posedge clk) begin
    sum_i               <= upper_i + lower_i;
    sum_q               <= upper_q + lower_q;
    difference_cosine_i <= cosine_negative ? lower_i - upper_i : upper_i - lower_i;
    difference_cosine_q <= cosine_negative ? lower_q - upper_q : upper_q - lower_q;
    difference_sine_i   <= sine_negative ? lower_i - upper_i : upper_i - lower_i;
    difference_sine_q   <= sine_negative ? lower_q - upper_q : upper_q - lower_q;
    cosine_size         <= quadrant[0] ? table_sine : table_cosine;
    sine_size           <= quadrant[0] ? table_cosine : table_sine;
  end

  // FIRST OUTPUT

  function automatic logic [15:0] saturate(input logic signed [19:0] value);
    if (value > 20'sd32767)
      saturate = 16'h7fff;
    else if (value < -20'sd32768)
      saturate = 16'h8000;
    else
      saturate = value[15:0];
  endfunction

  function automatic logic [15:0] first_of(input logic signed [16:0] total, input logic forward);
    logic signed [17:0] rounded;
    rounded = (18'(total) + 18'sd1) >>> 1;
    if (forward)
      first_of = rounded[15:0];
    else
      first_of = saturate(20'(total));
  endfunction

  logic [31:0] first_delay [3];

  always_ff @(posedge clk) begin
    first_delay[0] <= {first_of(sum_q, first_forward), first_of(sum_i, first_forward)};
    first_delay[1] <= first_delay[0];
    first_delay[2] <= first_delay[1];
  end

  // COMPLEX MULTIPLY

  // The twiddle sizes are split into a low part of 9 bits and a high part of 7.
  // Each partial sum pairs the two products that share a part.
  logic signed [9:0]  cosine_low;
  logic signed [7:0]  cosine_high;
  logic signed [9:0]  sine_low;
  logic signed [7:0]  sine_high;
  logic signed [27:0] real_low;
  logic signed [25:0] real_high;
  logic signed [27:0] imaginary_low;
  logic signed [25:0] imaginary_high;
  logic signed [34:0] product_real;
  logic signed [34:0] product_imaginary;
  logic signed [19:0] rounded_real;
  logic signed [19:0] rounded_imaginary;
  logic               scale_forward;

  assign cosine_low  = {1'b0, cosine_size[8:0]};
  assign cosine_high = {1'b0, cosine_size[15:9]};
  assign sine_low    = {1'b0, sine_size[8:0]};
  assign sine_high   = {1'b0, sine_size[15:9]};

  always_ff @(posedge clk) begin
    real_low       <= difference_cosine_i * cosine_low + difference_sine_q * sine_low;
    real_high      <= difference_cosine_i * cosine_high + difference_sine_q * sine_high;
    imaginary_low  <= difference_cosine_q * cosine_low - difference_sine_i * sine_low;
    imaginary_high <= difference_cosine_q * cosine_high - difference_sine_i * sine_high;
  end

  always_ff @(posedge clk) begin
    product_real      <= 35'(real_low) + (35'(real_high) <<< 9);
    product_imaginary <= 35'(imaginary_low) + (35'(imaginary_high) <<< 9);
  end

  // ROUND, SCALE AND SATURATE

  // Both roundings shift by 15 first; the forward one then halves, which
  // floors to the same value as a shift by 16 with its own rounding constant.
  always_ff @(posedge clk) begin
    scale_forward <= second_forward;
    if (second_forward) begin
      rounded_real      <= 20'((product_real + 35'sd32768) >>> 15);
      rounded_imaginary <= 20'((product_imaginary + 35'sd32768) >>> 15);
    end
    else begin
      rounded_real      <= 20'((product_real + 35'sd16384) >>> 15);
      rounded_imaginary <= 20'((product_imaginary + 35'sd16384) >>> 15);
    end
  end

  always_ff @(posedge clk) begin
    first <= first_delay[2];
    if (scale_forward)
      second <= {saturate(rounded_imaginary >>> 1), saturate(rounded_real >>> 1)};
    else
      second <= {saturate(rounded_imaginary), saturate(rounded_real)};
  end

endmodule
