module rank_lookup #(
  parameter int TOWERS_PER_CYCLE = 8
) (
  input  logic                       clock,
  input  logic                       reset_n,
  input  logic [2:0][4:0]            stage_phase,
  input  logic [2:0]                 crossing_valid,
  input  logic [3:0][1:0][1:0][10:0] keepers,
  input  logic [3:0]                 region_fine_grain,
  input  logic                       rank_write,
  input  logic                       rank_write_nonisolated,
  input  logic [7:0]                 rank_write_address,
  input  logic [17:0]                rank_write_data,
  output logic [1:0][7:0][11:0]      entries
);

  // entry e is region e / 2, keeper e % 2; the southern four are final first
  localparam int SOUTH_READ = (TOWERS_PER_CYCLE == 4) ? 54 : 50;
  localparam int NORTH_READ = (TOWERS_PER_CYCLE == 4) ? 62 : 54;

  logic              read_now;
  logic [2:0]        read_entry;
  logic [1:0]        read_pending;
  logic [1:0][2:0]   pending_entry;
  logic [1:0][7:0]   address_next;
  logic [1:0]        enable_next;
  logic [1:0]        write_next;
  logic [1:0][7:0]   address_q;
  logic [1:0]        enable_q;
  logic [1:0]        write_q;
  logic [17:0]       write_data_q;
  logic [31:0]       isolated_data;
  logic [31:0]       nonisolated_data;
  logic [1:0][31:0]  read_data;
  logic [1:0][7:0][5:0] rank;

  function automatic logic at_time(input logic [2:0][4:0] phase_now, input logic [2:0] valid, input int t);
    at_time = phase_now[t / 28] == 5'(t % 28) && valid[t / 28];
  endfunction

  function automatic int read_time(input int entry);
    read_time = (entry < 4) ? SOUTH_READ + entry : NORTH_READ + entry - 4;
  endfunction

  // address registers at read_time(e), macro read one cycle later, capture one more
  always_comb begin
    read_now = 1'b0;
    read_entry = 3'd0;
    for (int entry = 0; entry < 8; entry++) begin
      if (at_time(stage_phase, crossing_valid, read_time(entry) - 1)) begin
        read_now = 1'b1;
        read_entry = 3'(entry);
      end
    end
  end

  always_comb begin
    for (int class_index = 0; class_index < 2; class_index++) begin
      address_next[class_index] = read_now
                                  ? {region_fine_grain[read_entry[2:1]], keepers[read_entry[2:1]][class_index][read_entry[0]][10:4]}
                                  : rank_write_address;
      write_next[class_index] = !read_now && rank_write && rank_write_nonisolated == 1'(class_index);
      enable_next[class_index] = read_now || write_next[class_index];
    end
  end

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      enable_q <= 2'b00;
      write_q <= 2'b00;
      read_pending <= 2'b00;
    end else begin
      enable_q <= enable_next;
      write_q <= write_next;
      read_pending <= {read_pending[0], read_now};
    end
    address_q <= address_next;
    write_data_q <= rank_write_data;
    pending_entry <= {pending_entry[0], read_entry};
  end

  sram_256x32 u_isolated_table (
    .clock       (clock),
    .chip_enable (enable_q[0]),
    .write_enable(write_q[0]),
    .address     (address_q[0]),
    .write_data  ({14'd0, write_data_q}),
    .read_data   (isolated_data)
  );

  sram_256x32 u_nonisolated_table (
    .clock       (clock),
    .chip_enable (enable_q[1]),
    .write_enable(write_q[1]),
    .address     (address_q[1]),
    .write_data  ({14'd0, write_data_q}),
    .read_data   (nonisolated_data)
  );

  assign read_data = {nonisolated_data, isolated_data};

  // an empty keeper reports rank 0
  always_ff @(posedge clock) begin
    for (int class_index = 0; class_index < 2; class_index++) begin
      for (int entry = 0; entry < 8; entry++) begin
        if (read_pending[1] && pending_entry[1] == 3'(entry)) begin
          rank[class_index][entry] <= (keepers[entry / 2][class_index][entry % 2] == 11'd0) ? 6'd0 : read_data[class_index][5:0];
        end
      end
    end
  end

  // {rank, region, index}, zero when the rank is zero
  always_comb begin
    for (int class_index = 0; class_index < 2; class_index++) begin
      for (int entry = 0; entry < 8; entry++) begin
        entries[class_index][entry] = (rank[class_index][entry] == 6'd0)
                                      ? 12'd0
                                      : {rank[class_index][entry], 2'(entry / 2), ~keepers[entry / 2][class_index][entry % 2][3:0]};
      end
    end
  end

endmodule
