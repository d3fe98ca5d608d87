module candidate_select #(
  parameter int TOWERS_PER_CYCLE = 8
) (
  input  logic                                 clock,
  input  logic                                 scan_en,
  input  logic                                 sweep_valid,
  input  logic [3:0]                           next_step,
  input  logic                                 keeper_clear,
  input  logic [TOWERS_PER_CYCLE-1:0][6:0]     cell_sum,
  input  logic [TOWERS_PER_CYCLE-1:0]          cell_candidate,
  input  logic [TOWERS_PER_CYCLE-1:0]          cell_isolated,
  output logic [3:0][1:0][1:0][10:0]           keepers
);

  // each keeper is {sum, inverted tower index}, zero when empty; class 0 isolated, 1 non-isolated
  localparam int NEW = (TOWERS_PER_CYCLE == 16) ? 8 : 4;
  localparam int ENTRIES = NEW + 2;
  localparam int SIDE_STRIDE = (TOWERS_PER_CYCLE == 4) ? 0 : 4;
  localparam logic [23:0] SWEEP_ROW = {3'd7, 3'd6, 3'd5, 3'd4, 3'd0, 3'd3, 3'd2, 3'd1};

  logic [NEW-1:0][2:0] row_next;
  logic [3:0]          active_next;
  logic [NEW-1:0][2:0] new_row;
  logic [3:0]          region_active;

  // which regions a step feeds, and the rows of its towers, decoded one stage ahead
  if (TOWERS_PER_CYCLE == 4) begin : gen_half_rows
    for (genvar index = 0; index < NEW; index++) begin : gen_new_row
      assign row_next[index] = SWEEP_ROW[3 * next_step[3:1] +: 3];
    end
    for (genvar region = 0; region < 4; region++) begin : gen_region_step
      assign active_next[region] = next_step[3] == 1'(region / 2) && next_step[0] == 1'(region % 2);
    end
  end else if (TOWERS_PER_CYCLE == 8) begin : gen_full_rows
    for (genvar index = 0; index < NEW; index++) begin : gen_new_row
      assign row_next[index] = SWEEP_ROW[3 * next_step[2:0] +: 3];
    end
    for (genvar region = 0; region < 4; region++) begin : gen_region_step
      assign active_next[region] = next_step[3:2] == 2'(region / 2);
    end
  end else begin : gen_row_pairs
    for (genvar index = 0; index < NEW; index++) begin : gen_new_row
      assign row_next[index] = SWEEP_ROW[3 * {next_step[1:0], 1'(index / 4)} +: 3];
    end
    for (genvar region = 0; region < 4; region++) begin : gen_region_step
      assign active_next[region] = next_step[3:1] == 3'(region / 2);
    end
  end

  always_ff @(posedge clock) begin
    new_row <= row_next;
    region_active <= active_next;
  end

  for (genvar region = 0; region < 4; region++) begin : gen_region
    logic                  region_clock;
    logic [1:0][1:0][10:0] best;
    logic [1:0][1:0][10:0] stored;

    for (genvar class_index = 0; class_index < 2; class_index++) begin : gen_class
      logic [ENTRIES-1:0][10:0]           entry;
      logic [ENTRIES-1:0][ENTRIES-1:0]    ahead;
      logic [ENTRIES-1:0][ENTRIES-1:0]    lost;
      logic [1:0][10:0]                   kept;

      assign entry[0] = keepers[region][class_index][0];
      assign entry[1] = keepers[region][class_index][1];

      for (genvar index = 0; index < NEW; index++) begin : gen_new
        localparam int CELL = (index / 4) * 8 + SIDE_STRIDE * (region % 2) + index % 4;
        localparam logic [1:0] COLUMN = 2'(index % 4);

        assign entry[2 + index] = (cell_candidate[CELL] && cell_isolated[CELL] == 1'(class_index == 0))
                                  ? {cell_sum[CELL], ~new_row[index][1:0], ~COLUMN} : 11'd0;
      end

      // rank by key, ties to the lower entry position; keep the two entries that lose at most once
      always_comb begin
        ahead = '0;
        lost = '0;
        for (int first = 0; first < ENTRIES; first++) begin
          for (int second = first + 1; second < ENTRIES; second++) begin
            ahead[first][second] = entry[first] >= entry[second];
          end
        end
        for (int index = 0; index < ENTRIES; index++) begin
          for (int other = 0; other < index; other++) begin
            lost[index][other] = ahead[other][index];
          end
          for (int other = index + 1; other < ENTRIES; other++) begin
            lost[index][other] = !ahead[index][other];
          end
        end
        kept = '0;
        for (int index = 0; index < ENTRIES; index++) begin
          kept[0] = kept[0] | (entry[index] & {11{lost[index] == '0}});
          kept[1] = kept[1] | (entry[index] & {11{lost[index] != '0 && (lost[index] & (lost[index] - 1'b1)) == '0}});
        end
      end

      assign best[class_index] = kept;
    end

    clock_gate u_gate (
      .clock      (clock),
      .enable     (keeper_clear || (sweep_valid && region_active[region])),
      .test_enable(scan_en),
      .gated_clock(region_clock)
    );

    always_ff @(posedge region_clock) begin
      stored <= best & {44{!keeper_clear}};
    end

    assign keepers[region] = stored;
  end

endmodule
