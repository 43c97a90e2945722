// AXI4-Lite slave on the bus clock, one write and one read outstanding.
module axi_lite_slave (
  input  logic        axi_clk,
  input  logic        s_axi_aresetn,
  input  logic        bus_hold,
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [11:0] s_axi_awaddr,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  output logic [1:0]  s_axi_bresp,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  input  logic [11:0] s_axi_araddr,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        write_request,       // one bus cycle
  output logic [9:0]  write_address,       // word address
  output logic [31:0] write_data,
  output logic [3:0]  write_strobe,
  input  logic        write_error,
  output logic        read_request,        // one bus cycle
  output logic [9:0]  read_address,
  input  logic [31:0] read_data,
  input  logic        read_error
);

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  logic       bus_reset;
  logic       active;            // low in bus reset
  logic       address_held;
  logic       data_held;
  logic [1:0] read_stage;        // bus cycles since the read was accepted

  assign bus_reset = ~s_axi_aresetn;

  always_ff @(posedge axi_clk) begin
    if (bus_reset)
      active <= 1'b0;
    else
      active <= 1'b1;
  end

  // WRITE
  // AW and W are taken independently. The register file acts on the bus edge
  // after both are held and answers at that edge.
  assign s_axi_awready = active & ~address_held & ~s_axi_bvalid & ~bus_hold;
  assign s_axi_wready = active & ~data_held & ~s_axi_bvalid & ~bus_hold;
  assign write_request = address_held & data_held;

  always_ff @(posedge axi_clk) begin
    if (bus_reset) begin
      address_held <= 1'b0;
      data_held <= 1'b0;
      s_axi_bvalid <= 1'b0;
      s_axi_bresp <= OKAY;
    end
    else begin
      if (write_request) begin
        address_held <= 1'b0;
        data_held <= 1'b0;
        s_axi_bvalid <= 1'b1;
        s_axi_bresp <= write_error ? SLVERR : OKAY;
      end
      else begin
        if (s_axi_awvalid && s_axi_awready)
          address_held <= 1'b1;
        if (s_axi_wvalid && s_axi_wready)
          data_held <= 1'b1;
        if (s_axi_bready)
          s_axi_bvalid <= 1'b0;
      end
    end
  end

  always_ff @(posedge axi_clk) begin
    if (s_axi_awvalid && s_axi_awready)
      write_address <= s_axi_awaddr[11:2];
    if (s_axi_wvalid && s_axi_wready) begin
      write_data <= s_axi_wdata;
      write_strobe <= s_axi_wstrb;
    end
  end

  // READ
  // Fixed latency: the register file takes the request at the next bus edge
  // and its answer is ready two bus edges after that.
  assign s_axi_arready = active & (read_stage == 2'd0) & ~s_axi_rvalid & ~bus_hold;
  assign read_request = read_stage == 2'd1;

  always_ff @(posedge axi_clk) begin
    if (bus_reset) begin
      read_stage <= 2'd0;
      s_axi_rvalid <= 1'b0;
      s_axi_rresp <= OKAY;
      s_axi_rdata <= 32'd0;
    end
    else begin
      if (s_axi_arvalid && s_axi_arready)
        read_stage <= 2'd1;
      else if (read_stage != 2'd0)
        read_stage <= read_stage + 2'd1;
      if (read_stage == 2'd3) begin
        s_axi_rvalid <= 1'b1;
        s_axi_rresp <= read_error ? SLVERR : OKAY;
        s_axi_rdata <= read_data;
      end
      else if (s_axi_rready) begin
        s_axi_rvalid <= 1'b0;
      end
    end
  end

  always_ff @(posedge axi_clk) begin
    if (s_axi_arvalid && s_axi_arready)
      read_address <= s_axi_araddr[11:2];
  end

endmodule
