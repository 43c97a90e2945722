// Pass schedule, working-store and capture addresses, slot permutation controls and twiddle exponents.
module bank_address #(
  parameter int LANES = 4
) (
  input  logic                    clk,
  input  logic                    reset,
  input  logic                    scan_en,
  input  logic                    start,
  input  logic [1:0]              block_last,
  input  logic                    finished,
  output logic                    busy,

  // SRAM ports
  output logic [4:0]              cap_enable,
  output logic [4:0][7:0]         cap_address,
  output logic [7:0]              ws_enable,
  output logic [7:0]              ws_write,
  output logic [7:0][7:0]         ws_address,

  // Lane cycle -1
  output logic                    chirp_point,
  output logic                    pass_end,

  // Lane cycle 0
  output logic                    lane_valid,
  output logic [LANES-1:0][9:0]   lane_turn,
  output logic                    lane_inverse,

  // Lane cycle 1, read permutation
  output logic                    read_phase,
  output logic                    read_capture,
  output logic [1:0]              read_block,
  output logic                    read_polarization,
  output logic                    read_half,
  output logic                    read_swap,
  output logic [1:0]              read_span,

  // Lane cycles 3 and 5, rounding
  output logic                    first_forward,
  output logic                    second_forward,

  // Lane cycle 7, write permutation and kept samples
  output logic                    write_valid,
  output logic                    write_phase,
  output logic                    write_swap,
  output logic [1:0]              write_span,
  output logic                    cost_valid,
  output logic                    cost_last,
  output logic                    cost_bank,
  output logic                    keep_second
);

  localparam logic [1:0] SPAN_WIDE  = 2'd0;
  localparam logic [1:0] SPAN_TWO   = 2'd1;
  localparam logic [1:0] SPAN_ONE   = 2'd2;
  localparam logic [1:0] SPAN_CHIRP = 2'd3;
  localparam int         DEPTH      = 8;

  typedef struct packed {
    logic       valid;
    logic       phase;
    logic       capture;
    logic [1:0] block;
    logic       chirp;
    logic       forward;
    logic [1:0] span;
    logic       polarization;
    logic       read_half;
    logic       write_half;
    logic       swap;
    logic [7:0] address0;
    logic [7:0] address1;
    logic       cost;
    logic       keep_second;
    logic       pass_last;
    logic       hypothesis_last;
  } pass_record;

  // PASS STATE

  logic       running;
  logic [1:0] block;
  logic [4:0] pass_number;
  logic       polarization;
  logic [8:0] count;
  logic       phase;
  logic       launch;
  logic       issue_end;
  logic       word_end;

  logic [4:0] next_pass;
  logic [3:0] next_span_log;
  logic [3:0] next_gap;
  logic [3:0] span_log;
  logic [3:0] position_shift;
  logic       span_two;
  logic       span_one;
  logic [8:0] low_mask;
  logic [8:0] pair_bit;
  logic       capture_pass;
  logic       chirp_pass;
  logic       forward_pass;
  logic       last_pass;

  assign launch = start && !busy;

  // IDLE STOP
  // Open from the launch until busy falls, by when the record pipeline has
  // drained, and in reset.
  logic gated_clk;

  clock_gate u_idle_gate (
    .clock_in    (clk),
    .enable      (start | busy | reset),
    .scan_enable (scan_en),
    .clock_out   (gated_clk)
  );

  always_comb begin
    issue_end = 1'b0;
    if (LANES == 4 || phase) begin
      if (chirp_pass)
        issue_end = (count == 9'd511);
      else
        issue_end = (count == 9'd255);
    end
  end

  assign word_end = (LANES == 4) || phase;

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      busy         <= 1'b0;
      running      <= 1'b0;
      block        <= 2'd0;
      polarization <= 1'b0;
      count        <= 9'd0;
      phase        <= 1'b0;
    end
    else if (launch) begin
      busy         <= 1'b1;
      running      <= 1'b1;
      block        <= 2'd0;
      polarization <= 1'b0;
      count        <= 9'd0;
      phase        <= 1'b0;
    end
    else begin
      if (finished)
        busy <= 1'b0;
      if (running) begin
        if (LANES == 2)
          phase <= !phase;
        if (issue_end)
          count <= 9'd0;
        else if (word_end)
          count <= count + 9'd1;
        if (issue_end) begin
          polarization <= !polarization;
          if (polarization && last_pass) begin
            block <= block + 2'd1;
            if (block == block_last)
              running <= 1'b0;
          end
        end
      end
    end
  end

  // PASS DECODE

  // The pass's span and kind are registered with the pass number, which keeps
  // the decode out of the address and exponent paths.
  always_comb begin
    next_pass = pass_number;
    if (launch)
      next_pass = 5'd1;
    else if (running && issue_end && polarization && last_pass)
      next_pass = 5'd1;
    else if (running && issue_end && polarization)
      next_pass = pass_number + 5'd1;
    if (next_pass < 5'd12)
      next_span_log = 4'd11 - next_pass[3:0];
    else
      next_span_log = next_pass[3:0] - 4'd13;
    if (next_span_log >= 4'd2)
      next_gap = next_span_log - 4'd2;
    else
      next_gap = 4'd0;
  end

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      pass_number    <= 5'd1;
      span_log       <= 4'd10;
      position_shift <= 4'd0;
      span_two       <= 1'b0;
      span_one       <= 1'b0;
      low_mask       <= 9'h0ff;
      pair_bit       <= 9'h100;
      capture_pass   <= 1'b1;
      chirp_pass     <= 1'b0;
      forward_pass   <= 1'b1;
      last_pass      <= 1'b0;
    end
    else begin
      pass_number    <= next_pass;
      span_log       <= next_span_log;
      position_shift <= 4'd10 - next_span_log;
      span_two       <= (next_span_log == 4'd1);
      span_one       <= (next_span_log == 4'd0);
      low_mask       <= (9'd1 << next_gap) - 9'd1;
      pair_bit       <= 9'd1 << next_gap;
      capture_pass   <= (next_pass == 5'd1);
      chirp_pass     <= (next_pass == 5'd12);
      forward_pass   <= (next_pass < 5'd12);
      last_pass      <= (next_pass == 5'd23);
    end
  end

  // ISSUE

  pass_record issue;
  logic [8:0] word_low;
  logic [8:0] word_high;
  logic [8:0] reversed_count;
  logic [7:0] reversed_word;

  always_comb begin
    for (int i = 0; i < 9; i++)
      reversed_count[i] = count[8 - i];
    for (int i = 0; i < 8; i++)
      reversed_word[i] = count[7 - i];
  end

  always_comb begin
    // Word pair: a zero inserted into the count at the pair bit
    word_low  = ({1'b0, count[7:0]} & low_mask) | (({1'b0, count[7:0]} & ~low_mask) << 1);
    word_high = word_low | pair_bit;
    if (chirp_pass) begin
      word_low  = reversed_count;
      word_high = reversed_count;
    end

    issue.valid           = running;
    issue.phase           = phase;
    issue.capture         = capture_pass;
    issue.block           = block;
    issue.chirp           = chirp_pass;
    issue.forward         = forward_pass;
    issue.polarization    = polarization;
    issue.read_half       = pass_number[0];
    issue.write_half      = !pass_number[0];
    issue.swap            = ^count;
    issue.cost            = polarization && last_pass;
    issue.keep_second     = !count[7];
    issue.pass_last       = issue_end;
    issue.hypothesis_last = issue_end && polarization && last_pass && (block == block_last);
    if (issue.swap) begin
      issue.address0 = word_high[8:1];
      issue.address1 = word_low[8:1];
    end
    else begin
      issue.address0 = word_low[8:1];
      issue.address1 = word_high[8:1];
    end
    if (chirp_pass)
      issue.span = SPAN_CHIRP;
    else if (span_two)
      issue.span = SPAN_TWO;
    else if (span_one)
      issue.span = SPAN_ONE;
    else
      issue.span = SPAN_WIDE;
  end

  // TWIDDLE EXPONENTS

  // Forward exponent: (n mod s)(1024 / s). Inverse: s bitrev(n / 2s), the group
  // reversed over log2(1024 / s) bits, which the lane negates.
  function automatic logic [9:0] turn_of(
    input logic [7:0] word,
    input logic [7:0] reversed,
    input logic [3:0] span_log2,
    input logic [3:0] shift,
    input logic       two,
    input logic       one,
    input logic       forward,
    input logic [1:0] slot
  );
    logic [9:0] position;
    logic [9:0] turn;
    position = {word, slot} << shift;
    turn     = {2'b00, reversed} << span_log2;
    if (two)
      turn[9] = slot[1];
    if (one)
      turn[9:8] = {slot[0], slot[1]};
    if (forward)
      turn_of = position;
    else
      turn_of = turn;
  endfunction

  // PIPELINE RECORD

  pass_record record [DEPTH];

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      for (int i = 0; i < DEPTH; i++)
        record[i] <= '0;
    end
    else begin
      record[0] <= issue;
      for (int i = 1; i < DEPTH; i++)
        record[i] <= record[i - 1];
    end
  end

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      lane_turn <= '0;
    end
    else begin
      for (int i = 0; i < LANES; i++)
        lane_turn[i] <= turn_of(count[7:0], reversed_word, span_log, position_shift, span_two, span_one, issue.forward, 2'(i + LANES * phase));
    end
  end

  assign chirp_point   = issue.valid && issue.chirp;
  assign pass_end      = issue.pass_last;
  assign lane_valid    = record[0].valid;
  assign lane_inverse  = !record[0].forward;

  assign read_phase        = record[1].phase;
  assign read_capture      = record[1].capture;
  assign read_block        = record[1].block;
  assign read_polarization = record[1].polarization;
  assign read_half         = record[1].read_half;
  assign read_swap         = record[1].swap;
  assign read_span         = record[1].span;

  assign first_forward  = record[3].forward;
  assign second_forward = record[5].forward;

  assign write_valid = record[7].valid;
  assign write_phase = record[7].phase;
  assign write_swap  = record[7].swap;
  assign write_span  = record[7].span;
  assign cost_valid  = record[7].valid && record[7].cost;
  assign cost_last   = record[7].hypothesis_last;
  assign cost_bank   = record[7].keep_second ^ record[7].swap;
  assign keep_second = record[7].keep_second;

  // SRAM REQUESTS

  logic [7:0] read_request;
  logic [7:0] write_request;
  logic [7:0] cost_request;
  logic       read_word;
  logic       write_word;
  logic       cost_word;
  logic [2:0] read_base;
  logic [2:0] write_base;

  assign read_word  = issue.valid && !issue.phase && !issue.capture;
  assign write_word = record[7].valid && (LANES == 4 || record[7].phase);
  assign cost_word  = cost_valid && (LANES == 4 || !record[7].phase);
  assign read_base  = {issue.polarization, issue.read_half, 1'b0};
  assign write_base = {record[7].polarization, record[7].write_half, 1'b0};

  always_comb begin
    read_request  = '0;
    write_request = '0;
    cost_request  = '0;
    for (int bank = 0; bank < 2; bank++) begin
      if (read_word && (!issue.chirp || issue.swap == bank[0]))
        read_request[read_base + 3'(bank)] = 1'b1;
      if (write_word && (!record[7].chirp || record[7].swap == bank[0]))
        write_request[write_base + 3'(bank)] = 1'b1;
    end
    if (cost_word)
      cost_request[3'(cost_bank)] = 1'b1;
  end

  always_ff @(posedge gated_clk) begin
    if (!reset) begin
      for (int i = 0; i < 8; i++)
        assert (32'(write_request[i]) + 32'(read_request[i]) + 32'(cost_request[i]) <= 1)
          else $error("working store %0d gets two requests in one cycle", i);
    end
  end

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      ws_enable   <= '0;
      ws_write    <= '0;
      ws_address  <= '0;
      cap_enable  <= '0;
      cap_address <= '0;
    end
    else begin
      ws_enable <= read_request | write_request | cost_request | {3'b0, read_word && (!issue.chirp || issue.swap), 4'b0};
      ws_write  <= write_request;
      for (int i = 0; i < 8; i++) begin
        if (write_request[i] || cost_request[i])
          ws_address[i] <= i[0] ? record[7].address1 : record[7].address0;
        else if (read_request[i])
          ws_address[i] <= i[0] ? issue.address1 : issue.address0;
        else
          ws_address[i] <= 8'd0;
      end
      for (int i = 0; i < 5; i++) begin
        cap_enable[i]  <= running && !phase && issue.capture && (3'(i) == {1'b0, block} || 3'(i) == {1'b0, block} + 3'd1);
        cap_address[i] <= (running && issue.capture) ? count[7:0] : 8'd0;
      end
    end
  end

endmodule
