module border_exchange (
  input  logic             clock,
  input  logic             north_clock,
  input  logic             south_clock,
  input  logic             reset_n,
  input  logic             half_reset_n,
  input  logic [4:0]       phase,
  input  logic [2:0]       crossing_valid,
  input  logic             launch_open_next,
  input  logic [79:0]      north_in,
  input  logic [79:0]      south_in,
  input  logic [9:0][7:0]  capture_row,
  input  logic [79:0]      grid_row_north,
  output logic [79:0]      north_out,
  output logic [79:0]      south_out,
  output logic [79:0]      north_row,
  output logic [79:0]      south_row
);

  logic        south_launch;
  logic        north_launch;
  logic [79:0] south_port;
  logic [79:0] north_port;

  function automatic logic at_time(input logic [4:0] phase_now, input logic [2:0] valid, input int t);
    at_time = phase_now == 5'(t % 28) && valid[t / 28];
  endfunction

  // slot enables: own row 0 leaves at t = 40 from the capture, own row 7 at t = 42 from grid row 8
  // Each enable is two cycles wide, so a crossing that finishes on its old
  // phase after a realignment still meets one edge of the new-phase half clock.
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      south_launch <= 1'b0;
      north_launch <= 1'b0;
    end else begin
      south_launch <= (at_time(phase, crossing_valid, 38) || at_time(phase, crossing_valid, 39)) && launch_open_next;
      north_launch <= (at_time(phase, crossing_valid, 40) || at_time(phase, crossing_valid, 41)) && launch_open_next;
    end
  end

  always_ff @(posedge south_clock) begin
    south_port <= capture_row & {80{south_launch}};
    south_row <= south_in;
  end

  always_ff @(posedge north_clock) begin
    north_port <= grid_row_north & {80{north_launch}};
    north_row <= north_in;
  end

  assign south_out = south_port & {80{half_reset_n}};
  assign north_out = north_port & {80{half_reset_n}};

endmodule
