// Search sequencer whose idle gate closes with busy, before done falls, a bad input for the gating checks.
module search_sequencer (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        start,
  input  logic [19:0] grid_start,
  input  logic [15:0] grid_step,
  input  logic [9:0]  grid_count,
  input  logic [15:0] tolerance,
  input  logic [31:0] chirp_scale,
  output logic        busy,
  output logic        transform_start,
  output logic [39:0] chirp,
  input  logic        transform_done,
  input  logic [63:0] transform_cost,
  output logic        done,                // one cycle, with the results loaded
  output logic [19:0] estimate,
  output logic [63:0] best_cost,
  output logic [15:0] evaluations,
  output logic [19:0] last_dispersion,
  output logic [63:0] last_cost
);

  localparam logic [31:0] GOLDEN = 32'd25032;   // 0.381966 in 16 fractional bits

  typedef enum logic [4:0] {
    IDLE,
    EVALUATE,
    CHIRP,
    LAUNCH,
    WAIT,
    COMPARE,
    DECIDE,
    BRACKET,
    WIDTH,
    GOLDEN_MULTIPLY,
    GOLDEN_STEP,
    GOLDEN_POINT,
    LOOP,
    LOOP_COMPARE,
    LOOP_DECIDE,
    FINAL,
    FINAL_COMPARE,
    FINAL_DECIDE,
    FINISH
  } state_t;

  typedef enum logic [2:0] {
    POINT_GRID,
    POINT_FIRST_X1,
    POINT_FIRST_X2,
    POINT_X1,
    POINT_X2
  } point_t;

  state_t state;
  point_t point;                 // role of the hypothesis in flight
  logic [19:0] dispersion;       // hypothesis in flight
  logic [9:0]  grid_index;
  logic [19:0] grid_point;
  logic [19:0] middle;           // grid minimum, later the running estimate
  logic [63:0] middle_cost;
  logic [19:0] low;
  logic [19:0] high;
  logic [19:0] x1;
  logic [19:0] x2;
  logic [63:0] f1;
  logic [63:0] f2;
  logic [19:0] golden_step;      // g(b - a)
  logic        golden_ran;
  logic        middle_inside;    // grid minimum inside the bracket
  logic        golden_first;     // next golden point is the initial pair
  logic        golden_lower;     // next golden point is x1, else x2
  logic [5:0]  iterations;
  logic [15:0] evaluated;
  logic        final_second;     // final compare is on x2

  // IDLE STOP
  // Open from the start through the edge that clears done, and in reset.
  logic gated_clk;

  clock_gate u_idle_gate (
    .clock_in    (clk),
    .enable      (start | busy | reset),
    .scan_enable (scan_en),
    .clock_out   (gated_clk)
  );

  // MULTIPLIER
  // Shift and add, one multiplier bit a cycle, for c40 and for the golden
  // step: result = (multiplier * multiplicand + 2^15) >> 16, the multiplier
  // signed.
  logic        multiply_load;
  logic [19:0] multiply_operand;
  logic [31:0] multiply_factor;
  logic [55:0] product;
  logic [55:0] addend;
  logic [19:0] multiplier_bits;
  logic [4:0]  multiply_count;
  logic        multiply_last;

  assign multiply_last = multiply_count == 5'd19;

  always_ff @(posedge gated_clk) begin
    if (multiply_load) begin
      product <= 56'd32768;
      addend <= {24'd0, multiply_factor};
      multiplier_bits <= multiply_operand;
      multiply_count <= 5'd0;
    end
    else begin
      if (multiplier_bits[0] && multiply_last)
        product <= product - addend;
      else if (multiplier_bits[0])
        product <= product + addend;
      addend <= {addend[54:0], 1'b0};
      multiplier_bits <= {1'b0, multiplier_bits[19:1]};
      multiply_count <= multiply_count + 5'd1;
    end
  end

  // COMPARE OPERANDS
  logic [63:0] left_cost;
  logic [63:0] right_cost;
  logic [19:0] left_dispersion;
  logic [19:0] right_dispersion;

  always_comb begin
    left_cost = last_cost;
    left_dispersion = dispersion;
    right_cost = middle_cost;
    right_dispersion = middle;
    if (state == LOOP_COMPARE) begin
      left_cost = f1;
      left_dispersion = x1;
      right_cost = f2;
      right_dispersion = x2;
    end
    else if (state == FINAL_COMPARE && !final_second) begin
      left_cost = f1;
      left_dispersion = x1;
    end
    else if (state == FINAL_COMPARE) begin
      left_cost = f2;
      left_dispersion = x2;
    end
  end

  // COMPARE, FIRST HALF
  // The 64-bit compare is split over two cycles: halves here, the
  // combination in the decide states.
  logic high_less;
  logic high_equal;
  logic low_less;
  logic low_equal;
  logic dispersion_less;

  always_ff @(posedge gated_clk) begin
    high_less <= left_cost[63:32] < right_cost[63:32];
    high_equal <= left_cost[63:32] == right_cost[63:32];
    low_less <= left_cost[31:0] < right_cost[31:0];
    low_equal <= left_cost[31:0] == right_cost[31:0];
    dispersion_less <= $signed(left_dispersion) < $signed(right_dispersion);
  end

  logic cost_less;
  logic cost_equal;
  logic better;                  // lower cost, or equal cost at a lower dispersion

  assign cost_less = high_less | (high_equal & low_less);
  assign cost_equal = high_equal & low_equal;
  assign better = cost_less | (cost_equal & dispersion_less);

  // BRACKET ARITHMETIC
  logic [19:0] width;
  logic [19:0] middle_offset;
  logic        width_done;
  logic        grid_last;

  assign width = high - low;
  assign middle_offset = middle - low;
  assign width_done = width <= {4'd0, tolerance};
  assign grid_last = grid_index + 10'd1 >= grid_count;

  // SEQUENCE
  always_ff @(posedge gated_clk) begin
    if (reset) begin
      state <= IDLE;
      point <= POINT_GRID;
      transform_start <= 1'b0;
      done <= 1'b0;
      estimate <= 20'd0;
      best_cost <= 64'd0;
      evaluations <= 16'd0;
      last_dispersion <= 20'd0;
      last_cost <= 64'd0;
      evaluated <= 16'd0;
      golden_ran <= 1'b0;
      golden_first <= 1'b0;
      golden_lower <= 1'b0;
      final_second <= 1'b0;
      iterations <= 6'd0;
      grid_index <= 10'd0;
    end
    else begin
      transform_start <= 1'b0;
      done <= 1'b0;

      case (state)
        IDLE: begin
          if (start) begin
            grid_index <= 10'd0;
            grid_point <= grid_start;
            dispersion <= grid_start;
            point <= POINT_GRID;
            evaluated <= 16'd0;
            golden_ran <= 1'b0;
            iterations <= 6'd0;
            state <= EVALUATE;
          end
        end

        // One hypothesis: chirp coefficient, transform, cost
        EVALUATE: begin
          state <= CHIRP;
        end

        CHIRP: begin
          if (multiply_last) begin
            state <= LAUNCH;
          end
        end

        LAUNCH: begin
          chirp <= product[55:16];
          transform_start <= 1'b1;
          state <= WAIT;
        end

        WAIT: begin
          if (transform_done) begin
            last_cost <= transform_cost;
            last_dispersion <= dispersion;
            evaluated <= evaluated + 16'd1;
            state <= COMPARE;
          end
        end

        COMPARE: begin
          state <= DECIDE;
        end

        DECIDE: begin
          case (point)
            POINT_GRID: begin
              if (grid_index == 10'd0 || better) begin
                middle <= dispersion;
                middle_cost <= last_cost;
              end
              grid_index <= grid_index + 10'd1;
              grid_point <= grid_point + {4'd0, grid_step};
              dispersion <= grid_point + {4'd0, grid_step};
              if (grid_last)
                state <= BRACKET;
              else
                state <= EVALUATE;
            end
            POINT_FIRST_X1: begin
              f1 <= last_cost;
              dispersion <= x2;
              point <= POINT_FIRST_X2;
              state <= EVALUATE;
            end
            POINT_FIRST_X2: begin
              f2 <= last_cost;
              state <= LOOP;
            end
            POINT_X1: begin
              f1 <= last_cost;
              state <= LOOP;
            end
            default: begin
              f2 <= last_cost;
              state <= LOOP;
            end
          endcase
        end

        // Golden section
        BRACKET: begin
          low <= middle - {4'd0, grid_step};
          high <= middle + {4'd0, grid_step};
          golden_first <= 1'b1;
          state <= WIDTH;
        end

        // The bracket is unchanged from here to FINAL, so the grid minimum's
        // test is registered here, off the final compare's path.
        WIDTH: begin
          middle_inside <= middle_offset <= width;
          if (width_done)
            state <= FINAL;
          else
            state <= GOLDEN_MULTIPLY;
        end

        GOLDEN_MULTIPLY: begin
          if (multiply_last)
            state <= GOLDEN_STEP;
        end

        GOLDEN_STEP: begin
          golden_step <= product[35:16];
          state <= GOLDEN_POINT;
        end

        GOLDEN_POINT: begin
          state <= EVALUATE;
          if (golden_first) begin
            golden_first <= 1'b0;
            golden_ran <= 1'b1;
            x1 <= low + golden_step;
            x2 <= high - golden_step;
            dispersion <= low + golden_step;
            point <= POINT_FIRST_X1;
          end
          else if (golden_lower) begin
            x1 <= low + golden_step;
            dispersion <= low + golden_step;
            point <= POINT_X1;
          end
          else begin
            x2 <= high - golden_step;
            dispersion <= high - golden_step;
            point <= POINT_X2;
          end
        end

        LOOP: begin
          if (iterations == 6'd32)
            state <= FINAL;
          else
            state <= LOOP_COMPARE;
        end

        LOOP_COMPARE: begin
          state <= LOOP_DECIDE;
        end

        LOOP_DECIDE: begin
          iterations <= iterations + 6'd1;
          if (cost_less || cost_equal) begin
            high <= x2;
            x2 <= x1;
            f2 <= f1;
            golden_lower <= 1'b1;
          end
          else begin
            low <= x1;
            x1 <= x2;
            f1 <= f2;
            golden_lower <= 1'b0;
          end
          state <= WIDTH;
        end

        // Estimate: the grid minimum while inside the bracket, then x1, x2
        FINAL: begin
          final_second <= 1'b0;
          if (!middle_inside) begin
            middle <= x1;
            middle_cost <= f1;
            final_second <= 1'b1;
          end
          if (golden_ran)
            state <= FINAL_COMPARE;
          else
            state <= FINISH;
        end

        FINAL_COMPARE: begin
          state <= FINAL_DECIDE;
        end

        FINAL_DECIDE: begin
          if (better && !final_second) begin
            middle <= x1;
            middle_cost <= f1;
          end
          else if (better) begin
            middle <= x2;
            middle_cost <= f2;
          end
          if (final_second)
            state <= FINISH;
          else
            state <= FINAL_COMPARE;
          final_second <= 1'b1;
        end

        FINISH: begin
          estimate <= middle;
          best_cost <= middle_cost;
          evaluations <= evaluated;
          done <= 1'b1;
          state <= IDLE;
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // MULTIPLIER CONTROL
  always_comb begin
    multiply_load = 1'b0;
    multiply_operand = dispersion;
    multiply_factor = chirp_scale;
    if (state == EVALUATE) begin
      multiply_load = 1'b1;
    end
    else if (state == WIDTH) begin
      multiply_load = 1'b1;
      multiply_operand = width;
      multiply_factor = GOLDEN;
    end
  end

  assign busy = state != IDLE;

endmodule
