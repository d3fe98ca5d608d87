module isolation_cell (
  input  logic            clock,
  input  logic [8:0][7:0] window,
  input  logic [6:0]      threshold_quiet,
  output logic [6:0]      sum,
  output logic            candidate,
  output logic            isolated
);

  // window index 3 * row + ring, south row and west ring first; each tower is {em, hv}
  localparam int SW = 0;
  localparam int S = 1;
  localparam int SE = 2;
  localparam int W = 3;
  localparam int C = 4;
  localparam int E = 5;
  localparam int NW = 6;
  localparam int N = 7;
  localparam int NE = 8;

  logic [8:0][6:0] em;
  logic [8:0]      hv;
  logic [8:0]      below;
  logic [6:0]      center;
  logic [6:0]      max_north_south;
  logic [6:0]      max_east_west;
  logic            local_max;
  logic            quiet;
  logic            neighbor_veto;
  logic            center_veto;
  logic [7:0]      pair_north_south;
  logic [7:0]      pair_east_west;
  logic [7:0]      pair;

  always_comb begin
    for (int tower = 0; tower < 9; tower++) begin
      em[tower] = window[tower][7:1];
      hv[tower] = window[tower][0];
      below[tower] = window[tower][7:1] < threshold_quiet;
    end
  end

  // stage 1: neighbor compares, pair maxima, vetoes and quiet corners
  always_ff @(posedge clock) begin
    center <= em[C];
    center_veto <= hv[C];
    local_max <= em[C] > em[N] && em[C] > em[E] && em[C] >= em[S] && em[C] >= em[W];
    max_north_south <= (em[N] > em[S]) ? em[N] : em[S];
    max_east_west <= (em[E] > em[W]) ? em[E] : em[W];
    neighbor_veto <= hv[SW] || hv[S] || hv[SE] || hv[W] || hv[E] || hv[NW] || hv[N] || hv[NE];
    quiet <= (below[NW] && below[N] && below[NE] && below[E] && below[SE])
             || (below[NE] && below[N] && below[NW] && below[W] && below[SW])
             || (below[SW] && below[S] && below[SE] && below[E] && below[NE])
             || (below[SE] && below[S] && below[SW] && below[W] && below[NW]);
  end

  // stage 2: tower plus its largest edge neighbor, saturated at 127
  assign pair_north_south = {1'b0, center} + {1'b0, max_north_south};
  assign pair_east_west = {1'b0, center} + {1'b0, max_east_west};
  assign pair = (max_east_west > max_north_south) ? pair_east_west : pair_north_south;

  always_ff @(posedge clock) begin
    sum <= local_max ? (pair[6:0] | {7{pair[7]}}) : 7'd0;
    candidate <= local_max && !center_veto;
    isolated <= !neighbor_veto && quiet;
  end

endmodule
