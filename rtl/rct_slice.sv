module rct_slice #(
  parameter int TOWERS_PER_CYCLE = 8
) (
  input  logic         clk_core,
  input  logic         clk_scan,
  input  logic         rst_n,
  input  logic         crossing_strobe,
  input  logic [159:0] link_data,
  input  logic [9:0]   link_marker,
  input  logic [79:0]  north_in,
  input  logic [79:0]  south_in,
  output logic [79:0]  north_out,
  output logic [79:0]  south_out,
  output logic [63:0]  result_data,
  output logic         result_valid,
  output logic         result_first,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  localparam int N = TOWERS_PER_CYCLE;

  // clocks, resets and crossing tracking
  logic                       clk_root;
  logic                       clk_half_link;
  logic                       clk_half_north;
  logic                       clk_half_south;
  logic                       clk_quarter;
  logic                       core_reset_n;
  logic                       half_reset_n;
  logic                       quarter_reset_n;
  logic [2:0][4:0]            stage_phase;
  logic [2:0]                 crossing_valid;
  logic                       stage1_live;
  logic                       stage2_error;
  logic                       stage2_extra;
  logic                       realign;
  logic                       phase_error;
  logic                       launch_open_next;
  logic                       quarter_enable;
  logic [3:0]                 half_slot;
  logic [3:0]                 half_frame;
  logic                       link_count_enable;
  logic                       marker_error_any;

  // links
  logic [9:0][17:0]           frame_towers;
  logic [9:0][7:0]            frame_write;
  logic [9:0]                 marker_missing;
  logic [9:0]                 marker_events;
  logic [9:0]                 hamming_events;
  logic [9:0]                 packet_events;
  logic [9:0][31:0]           link_records;
  logic [159:0][8:0]          staging;

  // configuration
  logic                       table_write;
  logic [4:0]                 table_write_index;
  logic [7:0]                 table_write_address;
  logic [17:0]                table_write_data;
  logic                       rank_write;
  logic                       rank_write_nonisolated;
  logic [7:0]                 rank_write_address;
  logic [17:0]                rank_write_data;
  logic                       map_write;
  logic [7:0]                 map_write_index;
  logic [7:0]                 map_write_data;
  logic [6:0]                 threshold_had;
  logic [6:0]                 threshold_quiet;
  logic [1:0]                 status_select;
  logic [4:0]                 readback_table;
  logic [7:0]                 readback_address;

  // tables and grid
  logic [19:0][8:0]           table_source;
  logic [9:0][7:0]            capture_row;
  logic [15:0][9:0]           capture_et;
  logic [15:0]                capture_overflow;
  logic [7:0]                 capture_feature;
  logic [17:0]                readback_word;
  logic [79:0]                north_row;
  logic [79:0]                south_row;
  logic [79:0]                grid_row_north;
  logic [N-1:0][8:0][7:0]     windows;
  logic                       sweep_valid;
  logic [3:0]                 next_step;
  logic                       keeper_clear;

  // candidates and results
  logic [N-1:0][6:0]          cell_sum;
  logic [N-1:0]               cell_candidate;
  logic [N-1:0]               cell_isolated;
  logic [3:0][1:0][1:0][10:0] keepers;
  logic [3:0][11:0]           region_fields;
  logic [3:0]                 region_fine_grain;
  logic [1:0][7:0][11:0]      rank_entries;
  logic [1:0][3:0][11:0]      sorted;
  logic [31:0]                status;

  // scan chains are stitched after placement
  assign scan_out = 16'd0;

  clock_control u_clock_control (
    .clk_core         (clk_core),
    .clk_scan         (clk_scan),
    .test_mode        (test_mode),
    .rst_n            (rst_n),
    .crossing_strobe  (crossing_strobe),
    .marker_error_any (marker_error_any),
    .clk_root         (clk_root),
    .clk_half_link    (clk_half_link),
    .clk_half_north   (clk_half_north),
    .clk_half_south   (clk_half_south),
    .clk_quarter      (clk_quarter),
    .core_reset_n     (core_reset_n),
    .half_reset_n     (half_reset_n),
    .quarter_reset_n  (quarter_reset_n),
    .stage_phase      (stage_phase),
    .crossing_valid   (crossing_valid),
    .stage1_live      (stage1_live),
    .stage2_error     (stage2_error),
    .stage2_extra     (stage2_extra),
    .realign          (realign),
    .phase_error      (phase_error),
    .launch_open_next (launch_open_next),
    .quarter_enable   (quarter_enable),
    .half_slot        (half_slot),
    .half_frame       (half_frame),
    .link_count_enable(link_count_enable)
  );

  for (genvar link = 0; link < 10; link++) begin : gen_link
    link_receiver u_link_receiver (
      .clock         (clk_half_link),
      .reset_n       (half_reset_n),
      .link_word     (link_data[16 * link +: 16]),
      .link_marker   (link_marker[link]),
      .half_slot     (half_slot),
      .half_frame    (half_frame),
      .frame_towers  (frame_towers[link]),
      .frame_write   (frame_write[link]),
      .marker_missing(marker_missing[link]),
      .marker_event  (marker_events[link]),
      .hamming_event (hamming_events[link]),
      .packet_event  (packet_events[link]),
      .record        (link_records[link])
    );
  end

  tower_staging u_tower_staging (
    .clock       (clk_half_link),
    .scan_en     (scan_en),
    .frame_towers(frame_towers),
    .frame_write (frame_write),
    .towers      (staging)
  );

  status_block u_status_block (
    .clock            (clk_root),
    .half_clock       (clk_half_link),
    .reset_n          (core_reset_n),
    .half_reset_n     (half_reset_n),
    .scan_en          (scan_en),
    .phase            (stage_phase[1]),
    .crossing_valid   (crossing_valid),
    .phase_error      (phase_error),
    .link_count_enable(link_count_enable),
    .marker_missing   (marker_missing),
    .marker_events    (marker_events),
    .hamming_events   (hamming_events),
    .packet_events    (packet_events),
    .status_select    (status_select),
    .readback_word    (readback_word),
    .marker_error_any (marker_error_any),
    .status           (status)
  );

  config_decoder #(
    .TOWERS_PER_CYCLE(N)
  ) u_config_decoder (
    .clock                 (clk_root),
    .reset_n               (core_reset_n),
    .scan_en               (scan_en),
    .phase                 (stage_phase[1]),
    .bank_crossing_valid   (crossing_valid[1]),
    .bank_crossing_live    (stage1_live),
    .realign               (realign),
    .link_records          (link_records),
    .table_write           (table_write),
    .table_write_index     (table_write_index),
    .table_write_address   (table_write_address),
    .table_write_data      (table_write_data),
    .rank_write            (rank_write),
    .rank_write_nonisolated(rank_write_nonisolated),
    .rank_write_address    (rank_write_address),
    .rank_write_data       (rank_write_data),
    .map_write             (map_write),
    .map_write_index       (map_write_index),
    .map_write_data        (map_write_data),
    .threshold_had         (threshold_had),
    .threshold_quiet       (threshold_quiet),
    .status_select         (status_select),
    .readback_table        (readback_table),
    .readback_address      (readback_address)
  );

  ring_crossbar u_ring_crossbar (
    .clock          (clk_root),
    .reset_n        (core_reset_n),
    .scan_en        (scan_en),
    .phase          (stage_phase[1]),
    .crossing_valid (crossing_valid),
    .staging        (staging),
    .map_write      (map_write),
    .map_write_index(map_write_index),
    .map_write_data (map_write_data),
    .table_source   (table_source)
  );

  lut_bank u_lut_bank (
    .clock              (clk_root),
    .reset_n            (core_reset_n),
    .scan_en            (scan_en),
    .stage_phase        (stage_phase),
    .crossing_valid     (crossing_valid),
    .table_source       (table_source),
    .threshold_had      (threshold_had),
    .table_write        (table_write),
    .table_write_index  (table_write_index),
    .table_write_address(table_write_address),
    .table_write_data   (table_write_data),
    .status_select      (status_select),
    .readback_table     (readback_table),
    .readback_address   (readback_address),
    .capture_row        (capture_row),
    .capture_et         (capture_et),
    .capture_overflow   (capture_overflow),
    .capture_feature    (capture_feature),
    .readback_word      (readback_word)
  );

  border_exchange u_border_exchange (
    .clock           (clk_root),
    .north_clock     (clk_half_north),
    .south_clock     (clk_half_south),
    .reset_n         (core_reset_n),
    .half_reset_n    (half_reset_n),
    .phase           (stage_phase[1]),
    .crossing_valid  (crossing_valid),
    .launch_open_next(launch_open_next),
    .north_in        (north_in),
    .south_in        (south_in),
    .capture_row     (capture_row),
    .grid_row_north  (grid_row_north),
    .north_out       (north_out),
    .south_out       (south_out),
    .north_row       (north_row),
    .south_row       (south_row)
  );

  tower_grid #(
    .TOWERS_PER_CYCLE(N)
  ) u_tower_grid (
    .clock         (clk_root),
    .reset_n       (core_reset_n),
    .scan_en       (scan_en),
    .phase         (stage_phase[1]),
    .crossing_valid(crossing_valid),
    .capture_row   (capture_row),
    .north_row     (north_row),
    .south_row     (south_row),
    .grid_row_north(grid_row_north),
    .windows       (windows),
    .sweep_valid   (sweep_valid),
    .next_step     (next_step),
    .keeper_clear  (keeper_clear)
  );

  for (genvar cell_index = 0; cell_index < N; cell_index++) begin : gen_cell
    isolation_cell u_isolation_cell (
      .clock          (clk_root),
      .window         (windows[cell_index]),
      .threshold_quiet(threshold_quiet),
      .sum            (cell_sum[cell_index]),
      .candidate      (cell_candidate[cell_index]),
      .isolated       (cell_isolated[cell_index])
    );
  end

  region_sum u_region_sum (
    .clock            (clk_root),
    .phase            (stage_phase[1]),
    .row_crossing_valid(crossing_valid[1]),
    .capture_et       (capture_et),
    .capture_overflow (capture_overflow),
    .capture_feature  (capture_feature),
    .region_fields    (region_fields),
    .region_fine_grain(region_fine_grain)
  );

  candidate_select #(
    .TOWERS_PER_CYCLE(N)
  ) u_candidate_select (
    .clock         (clk_root),
    .scan_en       (scan_en),
    .sweep_valid   (sweep_valid),
    .next_step     (next_step),
    .keeper_clear  (keeper_clear),
    .cell_sum      (cell_sum),
    .cell_candidate(cell_candidate),
    .cell_isolated (cell_isolated),
    .keepers       (keepers)
  );

  rank_lookup #(
    .TOWERS_PER_CYCLE(N)
  ) u_rank_lookup (
    .clock                 (clk_root),
    .reset_n               (core_reset_n),
    .stage_phase           (stage_phase),
    .crossing_valid        (crossing_valid),
    .keepers               (keepers),
    .region_fine_grain     (region_fine_grain),
    .rank_write            (rank_write),
    .rank_write_nonisolated(rank_write_nonisolated),
    .rank_write_address    (rank_write_address),
    .rank_write_data       (rank_write_data),
    .entries               (rank_entries)
  );

  candidate_sort u_candidate_sort (
    .clock  (clk_root),
    .entries(rank_entries),
    .sorted (sorted)
  );

  result_output #(
    .TOWERS_PER_CYCLE(N)
  ) u_result_output (
    .clock            (clk_root),
    .quarter_clock    (clk_quarter),
    .reset_n          (core_reset_n),
    .quarter_reset_n  (quarter_reset_n),
    .phase            (stage_phase[2]),
    .crossing_valid   (crossing_valid),
    .stage_error      (stage2_error),
    .stage_extra      (stage2_extra),
    .realign          (realign),
    .quarter_enable   (quarter_enable),
    .launch_open_next (launch_open_next),
    .sorted           (sorted),
    .region_fields    (region_fields),
    .status           (status),
    .result_data      (result_data),
    .result_valid     (result_valid),
    .result_first     (result_first)
  );

endmodule
