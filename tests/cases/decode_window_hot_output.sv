// bad input for tests/decode_window/run.sh: a crossbar cut down to one table
// whose one-hot link select also drives an output port, so that a select
// loaded outside the read window would show; the structure check must fail
module decode_window_hot_output (
  input  logic       clock,
  input  logic       scan_en,
  input  logic [4:0] phase,
  input  logic [2:0] crossing_valid,
  input  logic [7:0] source,
  input  logic [9:0] column,
  output logic       selected_out,
  output logic [9:0] hot_out
);

  logic decode_load;
  logic select_load;

  assign decode_load = crossing_valid[1] && phase >= 5'd6 && phase <= 5'd13;
  assign select_load = crossing_valid[1] && phase >= 5'd7 && phase <= 5'd14;

  for (genvar table_index = 0; table_index < 1; table_index++) begin : gen_table
    logic       decode_clock;
    logic       select_clock;
    logic [9:0] link_hot;
    logic [15:0] tower_hot;

    clock_gate u_decode_gate (
      .clock      (clock),
      .enable     (decode_load),
      .test_enable(scan_en),
      .gated_clock(decode_clock)
    );

    clock_gate u_gate (
      .clock      (clock),
      .enable     (select_load),
      .test_enable(scan_en),
      .gated_clock(select_clock)
    );

    always_ff @(posedge decode_clock) begin
      for (int link = 0; link < 10; link++) begin
        link_hot[link] <= source[7:4] == 4'(link);
      end
      for (int tower = 0; tower < 16; tower++) begin
        tower_hot[tower] <= source[3:0] == 4'(tower);
      end
    end

    for (genvar bit_index = 0; bit_index < 1; bit_index++) begin : gen_bit
      if (1) begin : gen_used
        logic selected;

        always_ff @(posedge select_clock) begin
          selected <= |(column & link_hot) && |tower_hot;
        end
      end
    end

    assign selected_out = gen_bit[0].gen_used.selected;
    assign hot_out = link_hot;
  end

endmodule
