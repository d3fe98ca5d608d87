module tower_staging (
  input  logic                clock,
  input  logic                scan_en,
  input  logic [9:0][17:0]    frame_towers,
  input  logic [9:0][7:0]     frame_write,
  output logic [159:0][8:0]   towers
);

  // one gate per link frame, so each pair of towers loads once per crossing
  for (genvar link = 0; link < 10; link++) begin : gen_link
    for (genvar frame = 0; frame < 8; frame++) begin : gen_frame
      logic       frame_clock;
      logic [8:0] tower_a;
      logic [8:0] tower_b;

      clock_gate u_gate (
        .clock      (clock),
        .enable     (frame_write[link][frame]),
        .test_enable(scan_en),
        .gated_clock(frame_clock)
      );

      always_ff @(posedge frame_clock) begin
        tower_a <= frame_towers[link][17:9];
        tower_b <= frame_towers[link][8:0];
      end

      assign towers[16 * link + 2 * frame] = tower_a;
      assign towers[16 * link + 2 * frame + 1] = tower_b;
    end
  end

endmodule
