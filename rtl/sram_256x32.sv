module sram_256x32 (
  input  logic        clock,
  input  logic        chip_enable,
  input  logic        write_enable,
  input  logic [7:0]  address,
  input  logic [31:0] write_data,
  output logic [31:0] read_data
);

  fakeram7_256x32 u_macro (
    .rd_out (read_data),
    .addr_in(address),
    .we_in  (write_enable),
    .wd_in  (write_data),
    .clk    (clock),
    .ce_in  (chip_enable)
  );

endmodule
