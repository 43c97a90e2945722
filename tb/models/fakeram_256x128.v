// Simulation model of fakeram_256x128 in which a write replaces the word.
module fakeram_256x128 (
  input  wire           clk,
  input  wire           ce_in,
  input  wire           we_in,
  input  wire [7:0]     addr_in,
  input  wire [127:0]  wd_in,
  output reg  [127:0]  rd_out
);

  reg [127:0] mem [0:255];
  integer index;

  // An unknown address or write enable spoils the whole array, and a cycle
  // without chip enable leaves the read data unknown, as in the kit's model.
  always @(posedge clk) begin
    if (ce_in) begin
      if ((^we_in === 1'bx) || (^addr_in === 1'bx)) begin
        for (index = 0; index < 256; index = index + 1)
          mem[index] <= {128{1'bx}};
      end
      else if (we_in) begin
        mem[addr_in] <= wd_in;
      end
      rd_out <= mem[addr_in];
    end
    else begin
      rd_out <= {128{1'bx}};
    end
  end

endmodule
