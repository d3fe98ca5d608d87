module ring_crossbar (
  input  logic                clock,
  input  logic                reset_n,
  input  logic                scan_en,
  input  logic [4:0]          phase,
  input  logic [2:0]          crossing_valid,
  input  logic [159:0][8:0]   staging,
  input  logic                map_write,
  input  logic [7:0]          map_write_index,
  input  logic [7:0]          map_write_data,
  output logic [19:0][8:0]    table_source
);

  // local rows in read order
  localparam logic [23:0] READ_ROW = {3'd6, 3'd5, 3'd4, 3'd3, 3'd2, 3'd1, 3'd7, 3'd0};

  logic [159:0][8:0]    bank;
  logic [19:0][7:0][7:0] map;
  logic [2:0]           read_row;
  logic                 bank_load;
  logic                 decode_load;
  logic                 select_load;

  function automatic logic at_time(input logic [4:0] phase_now, input logic [2:0] valid, input int t);
    at_time = phase_now == 5'(t % 28) && valid[t / 28];
  endfunction

  // eta ring e comes from link e - 1, rings 0 and 9 from links 8 and 9
  function automatic logic [7:0] map_default(input int table_index, input int row);
    int ring;
    int link;
    ring = table_index / 2;
    link = (ring == 0) ? 8 : ((ring == 9) ? 9 : ring - 1);
    map_default = 8'(16 * link + 2 * row + table_index % 2);
  endfunction

  // core bank, loaded at t = 35
  assign bank_load = at_time(phase, crossing_valid, 34);

  for (genvar link = 0; link < 10; link++) begin : gen_bank
    logic             bank_clock;
    logic [15:0][8:0] towers;

    clock_gate u_gate (
      .clock      (clock),
      .enable     (bank_load),
      .test_enable(scan_en),
      .gated_clock(bank_clock)
    );

    always_ff @(posedge bank_clock) begin
      towers <= staging[16 * link +: 16];
    end

    assign bank[16 * link +: 16] = towers;
  end

  // crossbar map
  for (genvar table_index = 0; table_index < 20; table_index++) begin : gen_map_table
    for (genvar row = 0; row < 8; row++) begin : gen_map_row
      logic       map_clock;
      logic [7:0] entry;

      clock_gate u_gate (
        .clock      (clock),
        .enable     (!reset_n || (map_write && map_write_index == 8'(8 * table_index + row))),
        .test_enable(scan_en),
        .gated_clock(map_clock)
      );

      always_ff @(posedge map_clock) begin
        entry <= reset_n ? map_write_data : map_default(table_index, row);
      end

      assign map[table_index][row] = entry;
    end
  end

  // read slot k decodes the map at t = 35 + k, selects at t = 36 + k and
  // addresses the table at t = 37 + k
  always_ff @(posedge clock) begin
    read_row <= READ_ROW[3 * (3'(phase - 5'd5)) +: 3];
  end

  assign decode_load = crossing_valid[1] && phase >= 5'd6 && phase <= 5'd13;
  assign select_load = crossing_valid[1] && phase >= 5'd7 && phase <= 5'd14;

  for (genvar table_index = 0; table_index < 20; table_index++) begin : gen_table
    // only the own EM tables carry the feature bit on
    localparam bit FEATURE = table_index % 2 == 0 && table_index >= 2 && table_index <= 16;
    localparam int WIDTH = FEATURE ? 9 : 8;

    logic [7:0]   source;
    logic         decode_clock;
    logic         select_clock;
    logic [9:0]   link_hot;
    logic [15:0]  tower_hot;
    logic [159:0] source_hot;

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

    assign source = map[table_index][read_row];

    // The select stays one-hot in registers: decoded from a binary register,
    // the and-or was mapped as a 160:1 mux tree whose wiring grew the core
    // bank's nets threefold.
    always_ff @(posedge decode_clock) begin
      for (int link = 0; link < 10; link++) begin
        link_hot[link] <= source[7:4] == 4'(link);
      end
      for (int tower = 0; tower < 16; tower++) begin
        tower_hot[tower] <= source[3:0] == 4'(tower);
      end
    end

    for (genvar link = 0; link < 10; link++) begin : gen_source_hot
      assign source_hot[16 * link +: 16] = tower_hot & {16{link_hot[link]}};
    end

    // and-or select over the 160 sources, registered beside the core bank so
    // that the wire across the table wall to the address register has a
    // cycle of its own
    for (genvar bit_index = 0; bit_index < 9; bit_index++) begin : gen_bit
      if (bit_index < WIDTH) begin : gen_used
        logic [159:0] column;
        logic         selected;

        for (genvar source_index = 0; source_index < 160; source_index++) begin : gen_column
          assign column[source_index] = bank[source_index][bit_index];
        end

        always_ff @(posedge select_clock) begin
          selected <= |(column & source_hot);
        end

        assign table_source[table_index][bit_index] = selected;
      end else begin : gen_unused
        assign table_source[table_index][bit_index] = 1'b0;
      end
    end
  end

endmodule
