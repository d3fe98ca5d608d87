module candidate_sort (
  input  logic                  clock,
  input  logic [1:0][7:0][11:0] entries,
  output logic [1:0][3:0][11:0] sorted
);

  function automatic logic [2:0] count_ones(input logic [7:0] bits);
    count_ones = 3'd0;
    for (int index = 0; index < 8; index++) begin
      count_ones = count_ones + 3'(bits[index]);
    end
  endfunction

  // the entries hold still from the last rank capture to the next crossing, so the three stages run freely
  for (genvar class_index = 0; class_index < 2; class_index++) begin : gen_class
    logic [7:0][11:0] key;
    logic [7:0][7:0]  ahead;
    logic [7:0][7:0]  lost;
    logic [7:0][3:0]  place;
    logic [3:0][11:0] chosen;
    logic [3:0][11:0] sorted_class;

    // {rank, inverted region, inverted index}; zero entries sort last because their rank is zero
    always_comb begin
      for (int entry = 0; entry < 8; entry++) begin
        key[entry] = {entries[class_index][entry][11:6], ~entries[class_index][entry][5:0]};
      end
    end

    // stage 1: pairwise compares, ties to the lower entry
    always_ff @(posedge clock) begin
      ahead <= '0;
      for (int first = 0; first < 8; first++) begin
        for (int second = first + 1; second < 8; second++) begin
          ahead[first][second] <= key[first] >= key[second];
        end
      end
    end

    // stage 2: place of each entry, as one-hot over the first four
    always_comb begin
      lost = '0;
      for (int entry = 0; entry < 8; entry++) begin
        for (int other = 0; other < entry; other++) begin
          lost[entry][other] = ahead[other][entry];
        end
        for (int other = entry + 1; other < 8; other++) begin
          lost[entry][other] = !ahead[entry][other];
        end
      end
    end

    always_ff @(posedge clock) begin
      for (int entry = 0; entry < 8; entry++) begin
        for (int slot = 0; slot < 4; slot++) begin
          place[entry][slot] <= count_ones(lost[entry]) == 3'(slot);
        end
      end
    end

    // stage 3: the first four entries in order
    always_comb begin
      chosen = '0;
      for (int slot = 0; slot < 4; slot++) begin
        for (int entry = 0; entry < 8; entry++) begin
          chosen[slot] = chosen[slot] | (entries[class_index][entry] & {12{place[entry][slot]}});
        end
      end
    end

    always_ff @(posedge clock) begin
      sorted_class <= chosen;
    end

    assign sorted[class_index] = sorted_class;
  end

endmodule
