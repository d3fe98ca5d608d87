module result_output #(
  parameter int TOWERS_PER_CYCLE = 8
) (
  input  logic                  clock,
  input  logic                  quarter_clock,
  input  logic                  reset_n,
  input  logic                  quarter_reset_n,
  input  logic [4:0]            phase,
  input  logic [2:0]            crossing_valid,
  input  logic                  stage_error,
  input  logic                  stage_extra,
  input  logic                  realign,
  input  logic                  quarter_enable,
  input  logic                  launch_open_next,
  input  logic [1:0][3:0][11:0] sorted,
  input  logic [3:0][11:0]      region_fields,
  input  logic [31:0]           status,
  output logic [63:0]           result_data,
  output logic                  result_valid,
  output logic                  result_first
);

  // word 0 is staged one cycle before the first quarter edge of the crossing's launch
  localparam int STAGE_TIME = (TOWERS_PER_CYCLE == 4) ? 71 : 63;

  // Realignments 30 to 33 cycles apart each add a triple and take launch
  // slots, so up to seven words can wait after a staging. The queue holds eight.
  localparam int QUEUE_DEPTH = 8;

  typedef struct packed {
    logic        valid;
    logic        first;
    logic        last;
    logic [63:0] data;
  } word_t;

  word_t [QUEUE_DEPTH-1:0] queue;
  word_t [QUEUE_DEPTH-1:0] queue_next;
  word_t [QUEUE_DEPTH-1:0] shifted;
  word_t [5:0]             staged;
  logic [3:0]       queue_count;
  logic             stage_now;
  logic             launch_open;
  logic             advance;
  logic             crossing_error_now;
  logic [31:0]      word_status;
  logic [3:0][11:0] word_regions;
  logic [63:0]      port_data;
  logic             port_valid;
  logic             port_first;

  function automatic logic at_time(input logic [4:0] phase_now, input logic [2:0] valid, input int t);
    at_time = phase_now == 5'(t % 28) && valid[t / 28];
  endfunction

  // at N = 4 the status sample and region sums of the next crossing land before word 0 is staged, so both are held from t = 63
  if (TOWERS_PER_CYCLE == 4) begin : gen_held
    logic [31:0]      held_status;
    logic [3:0][11:0] held_regions;

    always_ff @(posedge clock) begin
      if (at_time(phase, crossing_valid, 62)) begin
        held_status <= status;
        held_regions <= region_fields;
      end
    end

    assign word_status = held_status;
    assign word_regions = held_regions;
  end else begin : gen_direct
    assign word_status = status;
    assign word_regions = region_fields;
  end

  assign stage_now = at_time(phase, crossing_valid, STAGE_TIME - 1);
  assign advance = quarter_enable && launch_open;
  assign crossing_error_now = stage_error || realign;

  // a crossing that carries the triple of the realigning crossing stages six words
  assign staged[0] = {1'b1, 1'b1, 1'b0, word_status[15:0], sorted[0]};
  assign staged[1] = {1'b1, 1'b0, 1'b0, word_status[31:16], sorted[1]};
  assign staged[2] = {1'b1, 1'b0, 1'b1, 15'd0, crossing_error_now, word_regions};
  assign staged[3] = {1'b1, 1'b1, 1'b0, 64'd0};
  assign staged[4] = {1'b1, 1'b0, 1'b0, 64'd0};
  assign staged[5] = {1'b1, 1'b0, 1'b1, 15'd0, 1'b1, 48'd0};

  // words queue up behind the ones still waiting
  always_comb begin
    shifted = advance ? {word_t'(0), queue[QUEUE_DEPTH-1:1]} : queue;
    queue_count = 4'd0;
    for (int index = 0; index < QUEUE_DEPTH; index++) begin
      queue_count = queue_count + 4'(shifted[index].valid);
    end
    queue_next = shifted;
    for (int index = 0; index < QUEUE_DEPTH; index++) begin
      for (int word = 0; word < 6; word++) begin
        if (stage_now && (word < 3 || stage_extra) && index == int'(queue_count) + word) begin
          queue_next[index] = staged[word];
        end
      end
    end
    // words still waiting at a realignment belong to a crossing inside the block
    for (int index = 0; index < QUEUE_DEPTH; index++) begin
      queue_next[index].data[48] = queue_next[index].data[48] || (realign && queue_next[index].last);
    end
  end

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      queue <= '0;
      launch_open <= 1'b0;
    end else begin
      queue <= queue_next;
      launch_open <= launch_open_next;
    end
  end

  // result port registers on the quarter clock
  always_ff @(posedge quarter_clock) begin
    port_data <= queue[0].data & {64{launch_open}};
    port_valid <= queue[0].valid && launch_open;
    port_first <= queue[0].first && launch_open;
  end

  assign result_data = port_data & {64{quarter_reset_n}};
  assign result_valid = port_valid && quarter_reset_n;
  assign result_first = port_first && quarter_reset_n;

endmodule
