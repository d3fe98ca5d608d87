module region_sum (
  input  logic               clock,
  input  logic [4:0]         phase,
  input  logic               row_crossing_valid,
  input  logic [15:0][9:0]   capture_et,
  input  logic [15:0]        capture_overflow,
  input  logic [7:0]         capture_feature,
  output logic [3:0][11:0]   region_fields,
  output logic [3:0]         region_fine_grain
);

  // local rows in read order
  localparam logic [23:0] READ_ROW = {3'd6, 3'd5, 3'd4, 3'd3, 3'd2, 3'd1, 3'd7, 3'd0};

  logic [7:0][10:0]  tower_et;
  logic [7:0]        tower_overflow;
  logic [7:0]        tower_feature;
  logic [1:0][12:0]  side_et;
  logic [1:0]        side_overflow;
  logic [1:0]        side_feature;
  logic              accumulate;
  logic [2:0]        read_slot;
  logic              north;
  logic              first_row;
  logic [3:0][14:0]  region_et;
  logic [3:0]        region_overflow;

  // tower sums at t = 40 + k, row sums per region at 41 + k
  always_ff @(posedge clock) begin
    for (int ring = 0; ring < 8; ring++) begin
      tower_et[ring] <= {1'b0, capture_et[2 * ring]} + {1'b0, capture_et[2 * ring + 1]};
      tower_overflow[ring] <= capture_overflow[2 * ring] || capture_overflow[2 * ring + 1];
    end
    tower_feature <= capture_feature;
    for (int side = 0; side < 2; side++) begin
      side_et[side] <= {2'b00, tower_et[4 * side]} + {2'b00, tower_et[4 * side + 1]}
                       + {2'b00, tower_et[4 * side + 2]} + {2'b00, tower_et[4 * side + 3]};
      side_overflow[side] <= |tower_overflow[4 * side +: 4];
      side_feature[side] <= |tower_feature[4 * side +: 4];
    end
  end

  // accumulated at 42 + k; the first row of each half restarts its two regions
  assign read_slot = 3'(phase - 5'd12);

  always_ff @(posedge clock) begin
    accumulate <= row_crossing_valid && phase >= 5'd12 && phase <= 5'd19;
    north <= READ_ROW[3 * read_slot +: 3] >= 3'd4;
    first_row <= read_slot <= 3'd1;
  end

  always_ff @(posedge clock) begin
    for (int region = 0; region < 4; region++) begin
      if (accumulate && north == 1'(region / 2)) begin
        region_et[region] <= first_row ? {2'b00, side_et[region % 2]} : region_et[region] + {2'b00, side_et[region % 2]};
        region_overflow[region] <= (!first_row && region_overflow[region]) || side_overflow[region % 2];
        region_fine_grain[region] <= (!first_row && region_fine_grain[region]) || side_feature[region % 2];
      end
    end
  end

  // {aov, tov, et}, with et forced to 0x3FF on either overflow
  always_comb begin
    for (int region = 0; region < 4; region++) begin
      region_fields[region][11] = region_et[region] > 15'd1023;
      region_fields[region][10] = region_overflow[region];
      region_fields[region][9:0] = region_et[region][9:0] | {10{region_fields[region][11] || region_overflow[region]}};
    end
  end

endmodule
