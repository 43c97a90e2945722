// Capture whose control gate closes before done falls, a bad input for the gating checks.
module capture (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         start,
  input  logic         sample_valid,
  input  logic [127:0] sample_data,
  output logic         sample_ready,
  output logic         busy,
  output logic         done,                // one cycle, after the last write
  output logic         record_valid,
  output logic [4:0]   cap_enable,
  output logic         cap_write,
  output logic [7:0]   cap_address,
  output logic [127:0] cap_write_data
);

  localparam logic [10:0] LAST_BEAT = 11'd1279;

  logic         accepting;
  logic         accept;
  logic         write_pending;
  logic         write_last;
  logic         gate_enable;
  logic         gated_clk;
  logic [10:0]  beat_count;       // next beat
  logic [10:0]  write_index;      // beat being written: store [10:8], word [7:0]
  logic [127:0] write_data;

  assign sample_ready = accepting & ~reset;
  assign accept = sample_valid & sample_ready;

  // CONTROL
  // Open from the start through the edge that clears done, and in reset.
  logic control_clk;

  clock_gate u_idle_gate (
    .clock_in    (clk),
    .enable      (start | accepting | write_pending | reset),
    .scan_enable (scan_en),
    .clock_out   (control_clk)
  );

  always_ff @(posedge control_clk) begin
    if (reset) begin
      accepting <= 1'b0;
      write_pending <= 1'b0;
      write_last <= 1'b0;
      done <= 1'b0;
      record_valid <= 1'b0;
    end
    else begin
      write_pending <= accept;
      write_last <= accept && beat_count == LAST_BEAT;
      done <= write_pending & write_last;
      if (start) begin
        accepting <= 1'b1;
        record_valid <= 1'b0;
      end
      else if (accept && beat_count == LAST_BEAT) begin
        accepting <= 1'b0;
      end
      if (write_pending && write_last)
        record_valid <= 1'b1;
    end
  end

  // BEAT REGISTERS
  // Open in reset so that the synchronous reset reaches the counter.
  assign gate_enable = accept | start | reset;

  clock_gate u_gate (
    .clock_in    (clk),
    .enable      (gate_enable),
    .scan_enable (scan_en),
    .clock_out   (gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      beat_count <= 11'd0;
      write_index <= 11'd0;
      write_data <= 128'd0;
    end
    else if (start) begin
      beat_count <= 11'd0;
    end
    else begin
      beat_count <= beat_count + 11'd1;
      write_index <= beat_count;
      write_data <= sample_data;
    end
  end

  // STORE WRITE
  always_comb begin
    for (int store = 0; store < 5; store++)
      cap_enable[store] = write_pending && write_index[10:8] == store[2:0];
  end

  assign cap_write = write_pending;
  assign cap_address = write_index[7:0];
  assign cap_write_data = write_data;
  assign busy = accepting | write_pending;

endmodule
