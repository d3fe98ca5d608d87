module reset_sync (
  input  logic clock,
  input  logic reset_n,
  input  logic test_mode,
  output logic sync_reset_n
);

  logic [1:0] stages;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      stages <= 2'b00;
    end else begin
      stages <= {stages[0], 1'b1};
    end
  end

  assign sync_reset_n = stages[1] | test_mode;

endmodule
