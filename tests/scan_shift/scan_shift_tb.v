`timescale 1ns/10ps

module scan_shift_tb;

  parameter CHAINS = 16;
  parameter CYCLES = 1024;

  reg                clk_core = 1'b0;
  reg                clk_scan = 1'b0;
  reg                test_mode = 1'b1;
  reg                scan_en = 1'b1;
  reg  [CHAINS-1:0]  scan_in = {CHAINS{1'b0}};
  wire [CHAINS-1:0]  scan_out;
  wire [79:0]        north_out;
  wire [79:0]        south_out;
  wire [63:0]        result_data;
  wire               result_valid;
  wire               result_first;

  // reset stays asserted: the shift must not depend on the synchronizers
  reg                rst_n = 1'b0;

  rct_slice dut (
    .clk_core       (clk_core),
    .clk_scan       (clk_scan),
    .rst_n          (rst_n),
    .crossing_strobe(1'b0),
    .link_data      (160'd0),
    .link_marker    (10'd0),
    .north_in       (80'd0),
    .south_in       (80'd0),
    .north_out      (north_out),
    .south_out      (south_out),
    .result_data    (result_data),
    .result_valid   (result_valid),
    .result_first   (result_first),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // QN of the first and last flop of each recorded chain
  wire [CHAINS-1:0] first_probe;
  wire [CHAINS-1:0] last_probe;

  scan_shift_probes probes (
    .first(first_probe),
    .last (last_probe)
  );

  reg  [31:0]       expectation [0:5*CHAINS];
  reg  [1023:0]     expectation_file;
  integer           delay [0:CHAINS-1];
  integer           length [0:CHAINS-1];
  reg               inverting [0:CHAINS-1];
  reg               traced [0:CHAINS-1];
  integer           problems [0:CHAINS-1];
  integer           off_chain;
  reg  [CHAINS-1:0] pattern [0:CYCLES-1];
  reg  [CHAINS-1:0] observed [0:CYCLES-1];
  reg  [CHAINS-1:0] first_seen [0:CYCLES-1];
  reg  [CHAINS-1:0] last_seen [0:CYCLES-1];
  integer           agree;
  integer           disagree;
  reg               ends_follow;
  integer           seed;
  integer           word;
  integer           chain;
  integer           cycle;
  integer           wrong;
  integer           first;
  reg               expected;
  reg               first_expected;
  reg               first_observed;
  integer           passed;
  integer           failed;

  initial begin
    // chains as recorded, five words each and the off-chain count
    if (!$value$plusargs("expectation=%s", expectation_file)) begin
      $display("scan_shift: no +expectation file");
      $finish;
    end
    for (word = 0; word <= 5 * CHAINS; word = word + 1) begin
      expectation[word] = 32'bx;
    end
    $readmemh(expectation_file, expectation);
    if (^expectation[5 * CHAINS] === 1'bx) begin
      $display("scan_shift: cannot read %0s", expectation_file);
      $finish;
    end
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      traced[chain] = expectation[5 * chain];
      delay[chain] = expectation[5 * chain + 1];
      inverting[chain] = expectation[5 * chain + 2];
      length[chain] = expectation[5 * chain + 3];
      problems[chain] = expectation[5 * chain + 4];
    end
    off_chain = expectation[5 * CHAINS];

    // shift: scan_in changes and scan_out is read at 10c, clk_scan rises at 10c + 2.5
    seed = 1;
    for (cycle = 0; cycle < CYCLES; cycle = cycle + 1) begin
      observed[cycle] = scan_out;
      first_seen[cycle] = first_probe;
      last_seen[cycle] = last_probe;
      pattern[cycle] = $random(seed);
      scan_in = pattern[cycle];
      #2.5 clk_scan = 1'b1;
      #5 clk_scan = 1'b0;
      #2.5;
    end

    // compare
    passed = 0;
    failed = 0;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      wrong = 0;
      first = -1;
      if (traced[chain]) begin
        for (cycle = delay[chain]; cycle < CYCLES; cycle = cycle + 1) begin
          expected = pattern[cycle - delay[chain]][chain] ^ inverting[chain];
          if (observed[cycle][chain] !== expected) begin
            if (first < 0) begin
              first = cycle;
              first_expected = expected;
              first_observed = observed[cycle][chain];
            end
            wrong = wrong + 1;
          end
        end
      end

      // the recorded first flop takes scan_in one cycle later and the
      // recorded last flop drives scan_out, each at one polarity
      agree = 0;
      disagree = 0;
      for (cycle = 1; cycle < CYCLES; cycle = cycle + 1) begin
        if (first_seen[cycle][chain] === pattern[cycle - 1][chain])
          agree = agree + 1;
        else if (first_seen[cycle][chain] === ~pattern[cycle - 1][chain])
          disagree = disagree + 1;
      end
      ends_follow = agree == CYCLES - 1 || disagree == CYCLES - 1;
      agree = 0;
      disagree = 0;
      for (cycle = length[chain]; cycle < CYCLES; cycle = cycle + 1) begin
        if (last_seen[cycle][chain] === observed[cycle][chain])
          agree = agree + 1;
        else if (last_seen[cycle][chain] === ~observed[cycle][chain])
          disagree = disagree + 1;
      end
      ends_follow = ends_follow && (agree == CYCLES - length[chain] || disagree == CYCLES - length[chain]);

      if (!traced[chain]) begin
        $display("chain %0d: not traced, fail", chain);
      end else if (CYCLES - delay[chain] < 64) begin
        $display("chain %0d: length %0d, delay %0d, only %0d bits in %0d cycles, fail",
                 chain, length[chain], delay[chain], CYCLES - delay[chain], CYCLES);
        wrong = -1;
      end else if (wrong > 0) begin
        $display("chain %0d: length %0d, delay %0d, %0s, %0d of %0d bits wrong, first at cycle %0d (expected %b, got %b), fail",
                 chain, length[chain], delay[chain], inverting[chain] ? "inverting" : "not inverting",
                 wrong, CYCLES - delay[chain], first, first_expected, first_observed);
      end else if (!ends_follow) begin
        $display("chain %0d: length %0d, delay %0d, %0s, %0d bits right, recorded first or last flop not on the chain, fail",
                 chain, length[chain], delay[chain], inverting[chain] ? "inverting" : "not inverting",
                 CYCLES - delay[chain]);
      end else begin
        $display("chain %0d: length %0d, delay %0d, %0s, %0d bits right, %0s",
                 chain, length[chain], delay[chain], inverting[chain] ? "inverting" : "not inverting",
                 CYCLES - delay[chain], problems[chain] ? "fail" : "pass");
      end
      if (traced[chain] && wrong == 0 && ends_follow && problems[chain] == 0) begin
        passed = passed + 1;
      end else begin
        failed = failed + 1;
      end
    end
    $display("scan_shift: %0d chains passed, %0d failed, %0d scan flops on no chain", passed, failed, off_chain);
    $finish;
  end

endmodule
