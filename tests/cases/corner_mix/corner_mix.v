module corner_mix (
  input  clk_core,
  input  test_enable,
  input  data_in,
  output data_out
);

  wire root_clock;
  wire core_clock;
  wire gated_clock;
  wire half_clock;
  wire enable_n;
  wire core_q_n;
  wire first_q_n;
  wire second_q_n;

  // clock tree
  BUFx4_ASAP7_75t_R u_root_buf (.A(clk_core), .Y(root_clock));
  BUFx2_ASAP7_75t_R u_core_buf (.A(root_clock), .Y(core_clock));
  ICGx1_ASAP7_75t_R u_half_icg (.CLK(root_clock), .ENA(enable_n), .SE(test_enable), .GCLK(gated_clock));
  BUFx2_ASAP7_75t_R u_half_buf (.A(gated_clock), .Y(half_clock));

  // divider enable, toggles every core cycle
  DFFHQNx1_ASAP7_75t_R u_enable (.CLK(core_clock), .D(enable_n), .QN(enable_n));

  // core to half
  DFFHQNx1_ASAP7_75t_R u_core_launch (.CLK(core_clock), .D(data_in), .QN(core_q_n));
  DFFHQNx1_ASAP7_75t_R u_half_first (.CLK(half_clock), .D(core_q_n), .QN(first_q_n));

  // half to half
  DFFHQNx1_ASAP7_75t_R u_half_second (.CLK(half_clock), .D(first_q_n), .QN(second_q_n));
  BUFx2_ASAP7_75t_R u_out_buf (.A(second_q_n), .Y(data_out));

endmodule
