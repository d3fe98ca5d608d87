`timescale 1ps/1ps

module rct_slice_xcheck;

  localparam integer PERIOD_PS = 942;
  localparam integer CYCLES = 420;
  localparam integer LINK_WORDS = 256;
  localparam integer BORDER_ROWS = 64;
  localparam integer ALL_DEFINED_FROM = 200;
  localparam integer FORCE_FROM = 260;
  localparam integer FORCE_CYCLES = 20;

  reg          clk_core = 1'b0;
  reg          clk_scan = 1'b0;
  reg          rst_n = 1'b1;
  reg          crossing_strobe = 1'b0;
  reg  [159:0] link_data = 160'd0;
  reg  [9:0]   link_marker = 10'd0;
  reg  [79:0]  north_in = 80'd0;
  reg  [79:0]  south_in = 80'd0;
  reg          test_mode = 1'b0;
  reg          scan_en = 1'b0;
  reg  [15:0]  scan_in = 16'd0;
  wire [79:0]  north_out;
  wire [79:0]  south_out;
  wire [63:0]  result_data;
  wire         result_valid;
  wire         result_first;
  wire [15:0]  scan_out;

  rct_slice dut (
    .clk_core        (clk_core),
    .clk_scan        (clk_scan),
    .rst_n           (rst_n),
    .crossing_strobe (crossing_strobe),
    .link_data       (link_data),
    .link_marker     (link_marker),
    .north_in        (north_in),
    .south_in        (south_in),
    .north_out       (north_out),
    .south_out       (south_out),
    .result_data     (result_data),
    .result_valid    (result_valid),
    .result_first    (result_first),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // stimulus of the skew0 run: reset, table writes, then traffic
  reg [3:0]   ctl [0:CYCLES];
  reg [171:0] links [0:LINK_WORDS - 1];
  reg [159:0] border [0:BORDER_ROWS - 1];

  integer link_index = 0;
  integer border_index = 0;
  integer force_x = 0;
  integer control_x = 0;
  integer output_x = 0;
  integer reset_x = 0;
  integer valid_seen = 0;
  integer passed = 0;
  integer failed = 0;
  integer c;

  always #(PERIOD_PS / 2) clk_core = ~clk_core;

  task drive(input integer cycle);
    begin
      rst_n = ctl[cycle][0];
      crossing_strobe = ctl[cycle][1];
      if (ctl[cycle][2]) begin
        {link_marker, link_data} = links[link_index][169:0];
        link_index = link_index + 1;
      end
      if (ctl[cycle][3]) begin
        {north_in, south_in} = border[border_index];
        border_index = border_index + 1;
      end
      if (force_x && cycle >= FORCE_FROM && cycle < FORCE_FROM + FORCE_CYCLES)
        link_data = {160{1'bx}};
    end
  endtask

  task report(input [8*48-1:0] name, input integer bad);
    begin
      if (bad == 0) begin
        passed = passed + 1;
        $display("pass  %0s", name);
      end else begin
        failed = failed + 1;
        $display("FAIL  %0s (%0d)", name, bad);
      end
    end
  endtask

  initial begin
    if ($test$plusargs("force_x"))
      force_x = 1;
    $readmemh("tests/cases/skew0.ctl", ctl, 0, CYCLES);
    $readmemh("tests/cases/skew0.lnk", links, 0, LINK_WORDS - 1);
    $readmemh("tests/cases/skew0.brd", border, 0, BORDER_ROWS - 1);

    #50;
    drive(0);
    for (c = 0; c < CYCLES; c = c + 1) begin
      @(posedge clk_core);
      #100;
      drive(c + 1);
      @(negedge clk_core);
      if (c >= 2) begin
        if (^{result_valid, result_first} === 1'bx)
          control_x = control_x + 1;
        if (!rst_n && ^{result_data, result_valid, result_first, north_out, south_out, scan_out} === 1'bx)
          reset_x = reset_x + 1;
        if (c >= ALL_DEFINED_FROM &&
            ^{result_data, result_valid, result_first, north_out, south_out, scan_out} === 1'bx)
          output_x = output_x + 1;
        if (result_valid === 1'b1)
          valid_seen = valid_seen + 1;
      end
    end

    report("result_valid and result_first defined", control_x);
    report("outputs defined during reset", reset_x);
    report("every output bit defined after the setup", output_x);
    report("result words seen", valid_seen == 0);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
