module clock_mux (
  input  logic clock0,
  input  logic clock1,
  input  logic select,
  output logic clock_out
);

  logic select_n;

  // the select is static, so its inverter is not part of the clock path
  assign select_n = ~select;

  AO22x1_ASAP7_75t_R u_cell (
    .A1(clock1),
    .A2(select),
    .B1(clock0),
    .B2(select_n),
    .Y (clock_out)
  );

endmodule
