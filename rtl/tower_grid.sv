module tower_grid #(
  parameter int TOWERS_PER_CYCLE = 8
) (
  input  logic                                   clock,
  input  logic                                   reset_n,
  input  logic                                   scan_en,
  input  logic [4:0]                             phase,
  input  logic [2:0]                             crossing_valid,
  input  logic [9:0][7:0]                        capture_row,
  input  logic [79:0]                            north_row,
  input  logic [79:0]                            south_row,
  output logic [79:0]                            grid_row_north,
  output logic [TOWERS_PER_CYCLE-1:0][8:0][7:0]  windows,
  output logic                                   sweep_valid,
  output logic [3:0]                             next_step,
  output logic                                   keeper_clear
);

  localparam int STEPS = 64 / TOWERS_PER_CYCLE;
  localparam int SWEEP_START = (TOWERS_PER_CYCLE == 16) ? 46 : 44;
  localparam int GROUPS = (TOWERS_PER_CYCLE == 16) ? 2 : 1;
  localparam logic [3:0] LAST_STEP = 4'(STEPS - 1);

  // sweep order of local rows: each row waits for the three grid rows it reads
  localparam logic [23:0] SWEEP_ROW = {3'd7, 3'd6, 3'd5, 3'd4, 3'd0, 3'd3, 3'd2, 3'd1};

  logic [9:0][79:0]         grid;
  logic                     sweep_start;
  logic                     sweep_load;
  logic [3:0]               load_step;
  logic [3:0]               step_next;
  logic [GROUPS-1:0][2:0]   row_next;
  logic [GROUPS-1:0][7:0]   window_base;
  logic [GROUPS-1:0][2:0][79:0] window_rows;
  logic                     stage1_valid;
  logic                     first_row_write;
  logic                     last_sweep_load;
  logic                     sweep_pending;

  function automatic logic at_time(input logic [4:0] phase_now, input logic [2:0] valid, input int t);
    at_time = phase_now == 5'(t % 28) && valid[t / 28];
  endfunction

  // grid row p holds local row p - 1; rows 0 and 9 are the halo from the neighbor slices
  for (genvar row = 0; row < 10; row++) begin : gen_row
    logic        row_write;
    logic        row_clock;
    logic [79:0] towers;

    if (row == 0) begin : gen_south_halo
      assign row_write = at_time(phase, crossing_valid, 44);
    end else if (row == 9) begin : gen_north_halo
      assign row_write = at_time(phase, crossing_valid, 42);
    end else if (row == 8) begin : gen_top_row
      assign row_write = at_time(phase, crossing_valid, 40);
    end else if (row == 1) begin : gen_bottom_row
      assign row_write = at_time(phase, crossing_valid, 39);
    end else begin : gen_inner_row
      assign row_write = at_time(phase, crossing_valid, 39 + row);
    end

    clock_gate u_gate (
      .clock      (clock),
      .enable     (row_write),
      .test_enable(scan_en),
      .gated_clock(row_clock)
    );

    if (row == 0) begin : gen_south_load
      always_ff @(posedge row_clock) begin
        towers <= south_row;
      end
    end else if (row == 9) begin : gen_north_load
      always_ff @(posedge row_clock) begin
        towers <= north_row;
      end
    end else begin : gen_capture_load
      always_ff @(posedge row_clock) begin
        towers <= capture_row;
      end
    end

    assign grid[row] = towers;
  end

  assign grid_row_north = grid[8];

  // sweep steps, one group of cells per step
  assign sweep_start = at_time(phase, crossing_valid, SWEEP_START - 2);
  assign step_next = sweep_start ? 4'd0 : load_step + 4'd1;

  // the keepers of the previous crossing are cleared as its sweep starts
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      sweep_load <= 1'b0;
      load_step <= 4'd0;
      keeper_clear <= 1'b0;
    end else begin
      sweep_load <= sweep_start || (sweep_load && load_step != LAST_STEP);
      load_step <= step_next;
      keeper_clear <= sweep_start;
    end
  end

  if (TOWERS_PER_CYCLE == 4) begin : gen_half_rows
    assign row_next[0] = SWEEP_ROW[3 * step_next[3:1] +: 3];
  end else if (TOWERS_PER_CYCLE == 8) begin : gen_full_rows
    assign row_next[0] = SWEEP_ROW[3 * step_next[2:0] +: 3];
  end else begin : gen_row_pairs
    assign row_next[0] = SWEEP_ROW[3 * {step_next[1:0], 1'b0} +: 3];
    assign row_next[1] = SWEEP_ROW[3 * {step_next[1:0], 1'b1} +: 3];
  end

  always_ff @(posedge clock) begin
    for (int group = 0; group < GROUPS; group++) begin
      window_base[group] <= 8'b00000001 << row_next[group];
    end
  end

  // three grid rows per group, picked by a one-hot base row
  always_comb begin
    for (int group = 0; group < GROUPS; group++) begin
      for (int offset = 0; offset < 3; offset++) begin
        window_rows[group][offset] = '0;
        for (int base = 0; base < 8; base++) begin
          window_rows[group][offset] = window_rows[group][offset] | (grid[base + offset] & {80{window_base[group][base]}});
        end
      end
    end
  end

  if (TOWERS_PER_CYCLE == 4) begin : gen_half_windows
    logic upper_half;

    always_ff @(posedge clock) begin
      upper_half <= step_next[0];
    end

    for (genvar cell_index = 0; cell_index < 4; cell_index++) begin : gen_cell
      for (genvar offset = 0; offset < 3; offset++) begin : gen_offset
        for (genvar ring = 0; ring < 3; ring++) begin : gen_ring
          assign windows[cell_index][3 * offset + ring] = upper_half
                                                          ? window_rows[0][offset][8 * (cell_index + ring + 4) +: 8]
                                                          : window_rows[0][offset][8 * (cell_index + ring) +: 8];
        end
      end
    end
  end else begin : gen_full_windows
    for (genvar cell_index = 0; cell_index < TOWERS_PER_CYCLE; cell_index++) begin : gen_cell
      for (genvar offset = 0; offset < 3; offset++) begin : gen_offset
        for (genvar ring = 0; ring < 3; ring++) begin : gen_ring
          assign windows[cell_index][3 * offset + ring] = window_rows[cell_index / 8][offset][8 * (cell_index % 8 + ring) +: 8];
        end
      end
    end
  end

  // the cells register at the load edge and once more; their outputs follow two cycles later
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      stage1_valid <= 1'b0;
      sweep_valid <= 1'b0;
    end else begin
      stage1_valid <= sweep_load;
      sweep_valid <= stage1_valid;
    end
    next_step <= load_step;
  end

  // single grid buffer: the first row write of a crossing must find the previous sweep done
  assign first_row_write = at_time(phase, crossing_valid, 39);
  assign last_sweep_load = sweep_load && load_step == LAST_STEP;

  always_ff @(posedge clock) begin
    sweep_pending <= reset_n && (first_row_write || (sweep_pending && !last_sweep_load));
    assert (!reset_n || !(first_row_write && sweep_pending));
  end

endmodule
