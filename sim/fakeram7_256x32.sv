module fakeram7_256x32 (
  output reg  [31:0] rd_out,
  input  wire [7:0]  addr_in,
  input  wire        we_in,
  input  wire [31:0] wd_in,
  input  wire        clk,
  input  wire        ce_in
);

  reg [31:0] mem [0:255];

  // an unknown address or write enable leaves the array alone and returns an unknown word
  always @(posedge clk) begin
    if (ce_in) begin
      if (^{addr_in, we_in} === 1'bx) begin
        rd_out <= 32'bx;
      end else begin
        if (we_in) begin
          mem[addr_in] <= wd_in;
        end
        rd_out <= mem[addr_in];
      end
    end else begin
      rd_out <= 32'bx;
    end
  end

endmodule
