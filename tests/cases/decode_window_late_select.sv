// bad input for tests/decode_window/run.sh: the crossbar's enables with a
// select window one slot longer than the decode window, so that a select at
// phase 15 follows no decode; the proof must fail on it
module decode_window_late_select;
  assign decode_load = crossing_valid[1] && phase >= 5'd6 && phase <= 5'd13;
  assign select_load = crossing_valid[1] && phase >= 5'd7 && phase <= 5'd15;
endmodule
