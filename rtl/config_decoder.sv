module config_decoder #(
  parameter int TOWERS_PER_CYCLE = 8
) (
  input  logic               clock,
  input  logic               reset_n,
  input  logic               scan_en,
  input  logic [4:0]         phase,
  input  logic               bank_crossing_valid,
  input  logic               bank_crossing_live,
  input  logic               realign,
  input  logic [9:0][31:0]   link_records,
  output logic               table_write,
  output logic [4:0]         table_write_index,
  output logic [7:0]         table_write_address,
  output logic [17:0]        table_write_data,
  output logic               rank_write,
  output logic               rank_write_nonisolated,
  output logic [7:0]         rank_write_address,
  output logic [17:0]        rank_write_data,
  output logic               map_write,
  output logic [7:0]         map_write_index,
  output logic [7:0]         map_write_data,
  output logic [6:0]         threshold_had,
  output logic [6:0]         threshold_quiet,
  output logic [1:0]         status_select,
  output logic [4:0]         readback_table,
  output logic [7:0]         readback_address
);

  // rank writes follow the last rank read of the crossing
  localparam int RANK_WRITE_START = (TOWERS_PER_CYCLE == 4) ? 66 : 64;
  localparam int WORD2_TIME = (TOWERS_PER_CYCLE == 4) ? 80 : 72;

  logic [9:0][31:0] record_bank;
  logic             bank_load;
  logic             bank_clock;
  logic [6:0]       record_time;
  logic [6:0]       time_now;
  logic             records_live;
  logic             table_window;
  logic             rank_window;
  logic [3:0]       commit_link;
  logic [31:0]      commit_record;
  logic             table_commit;
  logic             rank_commit;
  logic             commit_valid;
  logic [4:0]       target;
  logic [7:0]       address;
  logic [17:0]      data;
  logic             threshold_write;
  logic             status_write;
  logic [6:0]       threshold_had_shadow;
  logic [6:0]       threshold_quiet_shadow;
  logic [1:0]       status_select_shadow;
  logic [4:0]       readback_table_shadow;
  logic [7:0]       readback_address_shadow;

  // record bank, loaded from the link records at t = 48
  assign bank_load = phase == 5'd19 && bank_crossing_valid;

  clock_gate u_bank_gate (
    .clock      (clock),
    .enable     (bank_load),
    .test_enable(scan_en),
    .gated_clock(bank_clock)
  );

  always_ff @(posedge bank_clock) begin
    record_bank <= link_records;
  end

  // the bank's own crossing time, so its commits keep their edges through a realignment
  assign time_now = bank_load ? 7'd47 : record_time;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      record_time <= 7'd0;
    end else if (bank_load) begin
      record_time <= 7'd48;
    end else if (record_time != 7'd0 && record_time < 7'd96) begin
      record_time <= record_time + 7'd1;
    end
  end

  // a realignment drops the writes not yet done of a crossing inside the block
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      records_live <= 1'b0;
    end else if (realign && time_now < 7'(WORD2_TIME - 1)) begin
      records_live <= 1'b0;
    end else if (bank_load) begin
      records_live <= bank_crossing_live;
    end
  end

  // link l commits at t = 50 + l, rank tables at RANK_WRITE_START + l. The
  // link is decoded two cycles ahead and its record registered one cycle
  // ahead, so the write buses to the tables across the wall leave registers.
  always_ff @(posedge clock) begin
    table_commit <= time_now >= 7'd47 && time_now <= 7'd56;
    rank_commit <= time_now >= 7'(RANK_WRITE_START - 3) && time_now <= 7'(RANK_WRITE_START + 6);
    if (time_now >= 7'(RANK_WRITE_START - 3)) begin
      commit_link <= 4'(time_now - 7'(RANK_WRITE_START - 3));
    end else begin
      commit_link <= 4'(time_now - 7'd47);
    end
    table_window <= table_commit;
    rank_window <= rank_commit;
    commit_record <= record_bank[commit_link];
  end

  assign commit_valid = records_live && commit_record[31];
  assign target = commit_record[30:26];
  assign address = commit_record[25:18];
  assign data = commit_record[17:0];

  assign table_write = commit_valid && table_window && target < 5'd20;
  assign table_write_index = target;
  assign table_write_address = address;
  assign table_write_data = data;

  assign rank_write = commit_valid && rank_window && (target == 5'd20 || target == 5'd21);
  assign rank_write_nonisolated = target[0];
  assign rank_write_address = address;
  assign rank_write_data = data;

  // map entries are written one cycle after their commit, which keeps the decode off the gate enables
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      map_write <= 1'b0;
    end else begin
      map_write <= commit_valid && table_window && target == 5'd22;
    end
    map_write_index <= address;
    map_write_data <= data[7:0];
  end

  assign threshold_write = commit_valid && table_window && target == 5'd23;
  assign status_write = commit_valid && table_window && target == 5'd24;

  // shadows take the writes; thresholds go live at t = 62, status registers at t = 64
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      threshold_had_shadow <= 7'd2;
      threshold_quiet_shadow <= 7'd4;
      status_select_shadow <= 2'd0;
      readback_table_shadow <= 5'd0;
      readback_address_shadow <= 8'd0;
      threshold_had <= 7'd2;
      threshold_quiet <= 7'd4;
      status_select <= 2'd0;
      readback_table <= 5'd0;
      readback_address <= 8'd0;
    end else begin
      if (threshold_write && address == 8'd0) begin
        threshold_had_shadow <= data[6:0];
      end
      if (threshold_write && address == 8'd1) begin
        threshold_quiet_shadow <= data[6:0];
      end
      if (status_write && address == 8'd0) begin
        status_select_shadow <= data[1:0];
      end
      if (status_write && address == 8'd1) begin
        readback_table_shadow <= data[4:0];
      end
      if (status_write && address == 8'd2) begin
        readback_address_shadow <= data[7:0];
      end
      if (time_now == 7'd61) begin
        threshold_had <= threshold_had_shadow;
        threshold_quiet <= threshold_quiet_shadow;
      end
      if (time_now == 7'd63) begin
        status_select <= status_select_shadow;
        readback_table <= readback_table_shadow;
        readback_address <= readback_address_shadow;
      end
    end
  end

endmodule
