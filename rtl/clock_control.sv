module clock_control (
  input  logic       clk_core,
  input  logic       clk_scan,
  input  logic       test_mode,
  input  logic       rst_n,
  input  logic       crossing_strobe,
  input  logic       marker_error_any,
  output logic       clk_root,
  output logic       clk_half_link,
  output logic       clk_half_north,
  output logic       clk_half_south,
  output logic       clk_quarter,
  output logic       core_reset_n,
  output logic       half_reset_n,
  output logic       quarter_reset_n,
  output logic [2:0][4:0] stage_phase,
  output logic [2:0] crossing_valid,
  output logic       stage1_live,
  output logic       stage2_error,
  output logic       stage2_extra,
  output logic       realign,
  output logic       phase_error,
  output logic       launch_open_next,
  output logic       quarter_enable,
  output logic [3:0] half_slot,
  output logic [3:0] half_frame,
  output logic       link_count_enable
);

  typedef enum logic [1:0] {
    RUN,
    SKIP,
    DRAIN,
    HOLD
  } divider_state_t;

  logic           locked;
  logic [4:0]     phase;
  logic           crossing_boundary;
  logic [1:0]     divider_phase;
  divider_state_t divider_state;
  divider_state_t divider_state_next;
  logic           resume_late;
  logic [4:0]     miss_timer;
  logic           half_link_enable;
  logic           half_north_enable;
  logic           half_south_enable;
  logic [2:0]     crossing_hit;
  logic [2:1]     crossing_marker;
  logic [2:0]     crossing_extra;
  logic [2:0]     stage_enter;
  logic [2:0]     stage_end;
  logic           marker_sample;
  logic           lock;
  logic           hold_done;
  logic           divider_running;
  logic           half_next;
  logic           quarter_next;
  logic [3:0]     phase_pair;
  logic [3:0]     slot_ahead;
  logic [3:0]     frame_ahead;
  logic [1:0]     crossing_live;

  // clock root and divided clocks
  clock_mux u_root_mux (
    .clock0   (clk_core),
    .clock1   (clk_scan),
    .select   (test_mode),
    .clock_out(clk_root)
  );

  clock_gate u_half_link_gate (
    .clock      (clk_root),
    .enable     (half_link_enable),
    .test_enable(test_mode),
    .gated_clock(clk_half_link)
  );

  clock_gate u_half_north_gate (
    .clock      (clk_root),
    .enable     (half_north_enable),
    .test_enable(test_mode),
    .gated_clock(clk_half_north)
  );

  clock_gate u_half_south_gate (
    .clock      (clk_root),
    .enable     (half_south_enable),
    .test_enable(test_mode),
    .gated_clock(clk_half_south)
  );

  clock_gate u_quarter_gate (
    .clock      (clk_root),
    .enable     (quarter_enable),
    .test_enable(test_mode),
    .gated_clock(clk_quarter)
  );

  // reset synchronizers
  reset_sync u_core_reset (
    .clock       (clk_root),
    .reset_n     (rst_n),
    .test_mode   (test_mode),
    .sync_reset_n(core_reset_n)
  );

  reset_sync u_half_reset (
    .clock       (clk_half_link),
    .reset_n     (rst_n),
    .test_mode   (test_mode),
    .sync_reset_n(half_reset_n)
  );

  reset_sync u_quarter_reset (
    .clock       (clk_quarter),
    .reset_n     (rst_n),
    .test_mode   (test_mode),
    .sync_reset_n(quarter_reset_n)
  );

  // strobe against the running phase
  assign lock = crossing_strobe && !locked;
  assign phase_error = crossing_strobe && locked && phase != 5'd27;
  assign realign = phase_error && miss_timer == 5'd28;
  assign crossing_boundary = locked && phase == 5'd27;

  // divided-clock enables
  assign hold_done = divider_state == HOLD && phase == (resume_late ? 5'd10 : 5'd6);
  assign divider_running = locked && divider_state != HOLD;
  assign half_next = (divider_running && !divider_phase[0]) || hold_done;
  assign quarter_next = (divider_running && divider_phase == 2'd2) || hold_done;

  always_comb begin
    divider_state_next = divider_state;
    case (divider_state)
      RUN: begin
        if (realign) begin
          divider_state_next = SKIP;
        end
      end
      SKIP: begin
        divider_state_next = DRAIN;
      end
      DRAIN: begin
        if (divider_phase == 2'd3) begin
          divider_state_next = HOLD;
        end
      end
      HOLD: begin
        if (hold_done) begin
          divider_state_next = RUN;
        end
      end
    endcase
  end

  assign launch_open_next = divider_state_next != DRAIN;

  always_ff @(posedge clk_root) begin
    if (!core_reset_n) begin
      locked <= 1'b0;
      phase <= 5'd0;
      divider_phase <= 2'd0;
      divider_state <= RUN;
      resume_late <= 1'b0;
      half_link_enable <= 1'b0;
      half_north_enable <= 1'b0;
      half_south_enable <= 1'b0;
      quarter_enable <= 1'b0;
    end else begin
      locked <= locked || crossing_strobe;
      phase <= (crossing_boundary || realign || !locked) ? 5'd0 : phase + 5'd1;
      divider_phase <= lock ? 2'd0 : (hold_done ? 2'd3 : divider_phase + 2'd1);
      divider_state <= divider_state_next;
      if (realign) begin
        resume_late <= phase[1:0] == 2'd2;
      end
      half_link_enable <= half_next;
      half_north_enable <= half_next;
      half_south_enable <= half_next;
      quarter_enable <= quarter_next;
    end
  end

  // two disagreeing strobes exactly one crossing apart
  always_ff @(posedge clk_root) begin
    if (!core_reset_n) begin
      miss_timer <= 5'd0;
    end else if (phase_error && !realign) begin
      miss_timer <= 5'd1;
    end else if (miss_timer == 5'd28) begin
      miss_timer <= 5'd0;
    end else if (miss_timer != 5'd0) begin
      miss_timer <= miss_timer + 5'd1;
    end
  end

  // crossings in flight
  // Every stage keeps the phase of the crossing in it. A realignment restarts
  // only the strobe phase, so the crossings inside the block finish on their
  // own timing, and the first new crossing enters stage 0 at the next
  // boundary, after the old one has left. The crossing whose boundary is the
  // realignment is not taken in; the crossing in stage 0 then carries an
  // extra error triple for it.
  assign stage_end = crossing_valid & {stage_phase[2] == 5'd27, stage_phase[1] == 5'd27, stage_phase[0] == 5'd27};
  assign stage_enter = {stage_end[1:0], crossing_boundary};

  always_ff @(posedge clk_root) begin
    if (!core_reset_n) begin
      stage_phase <= '0;
      crossing_valid <= 3'b000;
      crossing_hit <= 3'b000;
      crossing_marker <= 2'b00;
      crossing_extra <= 3'b000;
    end else begin
      for (int stage = 0; stage < 3; stage++) begin
        if (stage_enter[stage] || stage_phase[stage] == 5'd27) begin
          stage_phase[stage] <= 5'd0;
        end else begin
          stage_phase[stage] <= stage_phase[stage] + 5'd1;
        end
        if (stage_enter[stage]) begin
          crossing_valid[stage] <= 1'b1;
        end else if (stage_end[stage]) begin
          crossing_valid[stage] <= 1'b0;
        end
      end

      if (stage_enter[0]) begin
        crossing_hit[0] <= 1'b0;
        crossing_extra[0] <= 1'b0;
      end else if (realign) begin
        crossing_hit[0] <= 1'b1;
        crossing_extra[0] <= 1'b1;
      end
      for (int stage = 1; stage < 3; stage++) begin
        if (stage_enter[stage]) begin
          crossing_hit[stage] <= crossing_hit[stage - 1] || realign;
          crossing_extra[stage] <= crossing_extra[stage - 1];
        end else if (realign) begin
          crossing_hit[stage] <= 1'b1;
        end
      end
      if (stage_enter[1]) begin
        crossing_marker[1] <= marker_sample;
      end
      if (stage_enter[2]) begin
        crossing_marker[2] <= crossing_marker[1];
      end
    end
  end

  // link marker errors settle at t = 10 and are taken at t = 13
  always_ff @(posedge clk_root) begin
    if (phase == 5'd12) begin
      marker_sample <= marker_error_any;
    end
  end

  assign crossing_live = crossing_valid[1:0] & ~crossing_hit[1:0];
  assign stage1_live = crossing_live[1];
  assign stage2_error = crossing_marker[2] || crossing_hit[2];
  assign stage2_extra = crossing_extra[2];

  // half-domain slot and event qualifier, both two core cycles ahead of their half edge
  assign phase_pair = phase[4:1];
  assign slot_ahead = (phase_pair >= 4'd12) ? phase_pair - 4'd12 : phase_pair + 4'd2;

  // frame decode slots as {decode, frame}
  always_comb begin
    case (slot_ahead)
      4'd7: frame_ahead = 4'b1000;
      4'd8: frame_ahead = 4'b1001;
      4'd10: frame_ahead = 4'b1010;
      4'd11: frame_ahead = 4'b1011;
      4'd13: frame_ahead = 4'b1100;
      4'd0: frame_ahead = 4'b1101;
      4'd2: frame_ahead = 4'b1110;
      4'd3: frame_ahead = 4'b1111;
      default: frame_ahead = 4'b0000;
    endcase
  end

  always_ff @(posedge clk_root) begin
    if (!core_reset_n) begin
      half_slot <= 4'd0;
      half_frame <= 4'd0;
      link_count_enable <= 1'b0;
    end else begin
      half_slot <= slot_ahead;
      half_frame <= frame_ahead;
      link_count_enable <= divider_state == RUN && (phase <= 5'd6 ? crossing_live[1] : crossing_live[0]);
    end
  end

endmodule
