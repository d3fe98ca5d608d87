module lut_bank (
  input  logic               clock,
  input  logic               reset_n,
  input  logic               scan_en,
  input  logic [2:0][4:0]    stage_phase,
  input  logic [2:0]         crossing_valid,
  input  logic [19:0][8:0]   table_source,
  input  logic [6:0]         threshold_had,
  input  logic               table_write,
  input  logic [4:0]         table_write_index,
  input  logic [7:0]         table_write_address,
  input  logic [17:0]        table_write_data,
  input  logic [1:0]         status_select,
  input  logic [4:0]         readback_table,
  input  logic [7:0]         readback_address,
  output logic [9:0][7:0]    capture_row,
  output logic [15:0][9:0]   capture_et,
  output logic [15:0]        capture_overflow,
  output logic [7:0]         capture_feature,
  output logic [17:0]        readback_word
);

  logic [19:0][31:0] read_data;
  logic              read_slot;
  logic              capture_load;
  logic              capture_clock;
  logic              readback_read;
  logic              write_enable_q;
  logic [17:0]       write_data_q;
  logic [7:0]        feature_address;
  logic [7:0]        feature_read;
  logic [4:0]        readback_index;
  logic              readback_hit;

  function automatic logic at_time(input logic [2:0][4:0] phase_now, input logic [2:0] valid, input int t);
    at_time = phase_now[t / 28] == 5'(t % 28) && valid[t / 28];
  endfunction

  function automatic logic hadronic_veto(input logic [6:0] em, input logic [6:0] had, input logic [6:0] threshold);
    hadronic_veto = had >= threshold && {had, 4'b0000} > {4'b0000, em};
  endfunction

  // address registers load at t = 37 to 44 for reads, 50 to 59 for writes and 60 for the read-back
  assign read_slot = crossing_valid[1] && stage_phase[1] >= 5'd8 && stage_phase[1] <= 5'd15;
  assign readback_read = at_time(stage_phase, crossing_valid, 59) && status_select == 2'd2 && readback_table < 5'd20;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      write_enable_q <= 1'b0;
    end else begin
      write_enable_q <= table_write;
    end
    write_data_q <= table_write_data;
  end

  for (genvar table_index = 0; table_index < 20; table_index++) begin : gen_table
    logic       enable_q;
    logic [7:0] address_q;
    logic       write_here;
    logic       readback_here;

    assign write_here = table_write && table_write_index == 5'(table_index);
    assign readback_here = readback_read && readback_table == 5'(table_index);

    always_ff @(posedge clock) begin
      if (!reset_n) begin
        enable_q <= 1'b0;
      end else begin
        enable_q <= read_slot || write_here || readback_here;
      end
      address_q <= read_slot ? table_source[table_index][7:0] : (write_here ? table_write_address : readback_address);
    end

    sram_256x32 u_table (
      .clock       (clock),
      .chip_enable (enable_q),
      .write_enable(write_enable_q),
      .address     (address_q),
      .write_data  ({14'd0, write_data_q}),
      .read_data   (read_data[table_index])
    );
  end

  // feature bits follow their addresses to the capture
  always_ff @(posedge clock) begin
    for (int ring = 1; ring <= 8; ring++) begin
      feature_address[ring - 1] <= table_source[2 * ring][8];
    end
    feature_read <= feature_address;
  end

  // read capture at t = 39 to 46
  assign capture_load = crossing_valid[1] && stage_phase[1] >= 5'd10 && stage_phase[1] <= 5'd17;

  clock_gate u_capture_gate (
    .clock      (clock),
    .enable     (capture_load),
    .test_enable(scan_en),
    .gated_clock(capture_clock)
  );

  always_ff @(posedge capture_clock) begin
    for (int ring = 0; ring < 10; ring++) begin
      capture_row[ring] <= {read_data[2 * ring][6:0], hadronic_veto(read_data[2 * ring][6:0], read_data[2 * ring + 1][6:0], threshold_had)};
    end
    for (int index = 0; index < 16; index++) begin
      capture_et[index] <= read_data[index + 2][16:7];
      capture_overflow[index] <= read_data[index + 2][17];
    end
    capture_feature <= feature_read;
  end

  // read-back: address at t = 60, macro read at 61, capture at 62
  always_ff @(posedge clock) begin
    if (at_time(stage_phase, crossing_valid, 59)) begin
      readback_index <= readback_table;
      readback_hit <= readback_read;
    end
    if (at_time(stage_phase, crossing_valid, 61)) begin
      readback_word <= readback_hit ? read_data[readback_index][17:0] : 18'd0;
    end
  end

endmodule
