module status_block (
  input  logic        clock,
  input  logic        half_clock,
  input  logic        reset_n,
  input  logic        half_reset_n,
  input  logic        scan_en,
  input  logic [4:0]  phase,
  input  logic [2:0]  crossing_valid,
  input  logic        phase_error,
  input  logic        link_count_enable,
  input  logic [9:0]  marker_missing,
  input  logic [9:0]  marker_events,
  input  logic [9:0]  hamming_events,
  input  logic [9:0]  packet_events,
  input  logic [1:0]  status_select,
  input  logic [17:0] readback_word,
  output logic        marker_error_any,
  output logic [31:0] status
);

  logic        count_enable;
  logic [3:0]  marker_increment;
  logic [3:0]  hamming_increment;
  logic [3:0]  packet_increment;
  logic [15:0] marker_errors;
  logic [15:0] hamming_errors;
  logic [15:0] packet_errors;
  logic        phase_event;
  logic [15:0] phase_errors;
  logic [15:0] phase_sample;
  logic        sample_load;
  logic        sample_clock;
  logic [31:0] sample;
  logic [1:0]  sample_select;

  function automatic logic at_time(input logic [4:0] phase_now, input logic [2:0] valid, input int t);
    at_time = phase_now == 5'(t % 28) && valid[t / 28];
  endfunction

  function automatic logic [3:0] event_count(input logic [9:0] events);
    event_count = 4'd0;
    for (int link = 0; link < 10; link++) begin
      event_count = event_count + 4'(events[link]);
    end
  endfunction

  function automatic logic [15:0] saturating_add(input logic [15:0] value, input logic [3:0] increment);
    logic [16:0] total;
    total = {1'b0, value} + {13'd0, increment};
    saturating_add = total[15:0] | {16{total[16]}};
  endfunction

  // link events: counted one half cycle after they are flagged, added one half cycle later
  always_ff @(posedge half_clock) begin
    count_enable <= link_count_enable;
    marker_error_any <= |marker_missing;
  end

  always_ff @(posedge half_clock) begin
    if (!half_reset_n) begin
      marker_increment <= 4'd0;
      hamming_increment <= 4'd0;
      packet_increment <= 4'd0;
      marker_errors <= 16'd0;
      hamming_errors <= 16'd0;
      packet_errors <= 16'd0;
    end else begin
      marker_increment <= event_count(marker_events & {10{count_enable}});
      hamming_increment <= event_count(hamming_events & {10{count_enable}});
      packet_increment <= event_count(packet_events & {10{count_enable}});
      marker_errors <= saturating_add(marker_errors, marker_increment);
      hamming_errors <= saturating_add(hamming_errors, hamming_increment);
      packet_errors <= saturating_add(packet_errors, packet_increment);
    end
  end

  // the strobe arrives late in the cycle, so its event is registered before the count
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      phase_event <= 1'b0;
      phase_errors <= 16'd0;
    end else begin
      phase_event <= phase_error;
      phase_errors <= saturating_add(phase_errors, {3'd0, phase_event});
    end
  end

  // phase errors belong to the crossing period they fall in, so they are taken one cycle after its end
  always_ff @(posedge clock) begin
    if (at_time(phase, crossing_valid, 28)) begin
      phase_sample <= phase_errors;
    end
  end

  // link counters sampled at t = 41, after the last event of the crossing and before the first of the next
  assign sample_load = at_time(phase, crossing_valid, 40);

  clock_gate u_sample_gate (
    .clock      (clock),
    .enable     (sample_load),
    .test_enable(scan_en),
    .gated_clock(sample_clock)
  );

  always_ff @(posedge sample_clock) begin
    sample <= status_select[0] ? {phase_sample, packet_errors} : {marker_errors, hamming_errors};
    sample_select <= status_select;
  end

  always_comb begin
    if (sample_select == 2'd2) begin
      status = {14'd0, readback_word};
    end else if (sample_select == 2'd3) begin
      status = 32'd0;
    end else begin
      status = sample;
    end
  end

endmodule
