`timescale 1ps/1ps

module rct_slice_tb;

  localparam int MAX_CYCLES  = 16384;
  localparam int MAX_LINK    = 8192;
  localparam int MAX_BORDER  = 2048;
  localparam int MAX_RECORDS = 640;
  localparam int MAX_MOVES   = 32;
  localparam int SPAN        = MAX_CYCLES + 256;
  localparam int DRIVE_PS    = 100;
  localparam int SAMPLE_PS   = 20;
  localparam int MAX_ERRORS  = 10;

  localparam logic [1:0] WORDS_EXACT   = 2'd0;
  localparam logic [1:0] WORDS_FRAMING = 2'd1;
  localparam logic [1:0] WORDS_NONE    = 2'd3;

  // ports
  logic         clk_core        = 1'b0;
  logic         clk_scan        = 1'b0;
  logic         rst_n           = 1'b1;
  logic         crossing_strobe = 1'b0;
  logic [159:0] link_data       = '0;
  logic [9:0]   link_marker     = '0;
  logic [79:0]  north_in        = '0;
  logic [79:0]  south_in        = '0;
  logic         test_mode       = 1'b0;
  logic         scan_en         = 1'b0;
  logic [15:0]  scan_in         = '0;
  wire  [79:0]  north_out;
  wire  [79:0]  south_out;
  wire  [63:0]  result_data;
  wire          result_valid;
  wire          result_first;
  wire  [15:0]  scan_out;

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

  // run data
  logic [3:0]   ctl    [MAX_CYCLES];
  logic [171:0] links  [MAX_LINK];
  logic [159:0] border [MAX_BORDER];
  logic [375:0] record [MAX_RECORDS + MAX_MOVES + 1];

  string test;
  real   period_ns;
  int    period_ps = 0;
  int    high_ps;
  int    low_ps;

  int ncycles;
  int nrecords;
  int nlinks;
  int nborder;
  bit workload = 1'b0;
  bit rows_full = 1'b0;

  // realignments, in the order of their edges
  int nmoves = 0;
  int realign_edge   [MAX_MOVES];
  int stop_edge      [MAX_MOVES];
  int restart_edge   [MAX_MOVES];
  int half_stop_edge [MAX_MOVES];

  // expected port schedule, indexed by core cycle
  int result_record [SPAN];
  int result_word   [SPAN];
  int south_record  [SPAN];
  int north_record  [SPAN];

  // border rows of the crossings inside the block whose slot falls at or
  // after R - 1, on the new-phase half edge that takes them
  int south_due     [SPAN];
  int north_due     [SPAN];

  int errors          = 0;
  int launch_offset        = -1;
  int first_record    = 0;
  int last_reset      = -1;
  int latency         = -1;
  int word0_count     = 0;
  int word0_first     = -1;
  int word0_last      = -1;

  logic [63:0] slot_word     = '0;
  logic [63:0] last_result   = '0;
  logic        last_valid    = 1'b0;
  logic        last_first    = 1'b0;
  logic [79:0] last_south    = '0;
  logic [79:0] last_north    = '0;

  // Around a realignment every crossing inside the block sends one triple
  // with the error bit, in crossing order, before the words of the crossing
  // at S + 28. A receiver on the quarter edges of the phase in force
  // collects them. Realignments whose triple windows overlap share one
  // window, which closes at the last one's S + 28, and a crossing inside the
  // block at several of them sends one triple.
  int          nwindows      = 0;
  int          inside_of     [MAX_RECORDS + 1];
  int          first_move    [MAX_MOVES];
  int          last_move     [MAX_MOVES];
  int          inside_first  [MAX_MOVES];
  int          inside_count  [MAX_MOVES];
  int          sent_count    [MAX_MOVES];
  int          sample_start  [MAX_MOVES];
  int          sample_end    [MAX_MOVES];
  int          triple_count  = 0;
  logic [63:0] triple [3];
  logic [65:0] last_sample   = '0;

  function automatic int boundary_of(int i);
    return int'(record[i][375:356]);
  endfunction

  function automatic logic [1:0] mode_of(int i);
    return record[i][353:352];
  endfunction

  function automatic bit rows_any(int i);
    return record[i][354];
  endfunction

  function automatic logic [63:0] word_of(int i, int k);
    case (k)
      0:       return record[i][351:288];
      1:       return record[i][287:224];
      default: return record[i][223:160];
    endcase
  endfunction

  function automatic logic [79:0] south_of(int i);
    return record[i][159:80];
  endfunction

  function automatic logic [79:0] north_of(int i);
    return record[i][79:0];
  endfunction

  function automatic int modulo(int value, int base);
    return ((value % base) + base) % base;
  endfunction

  // the triple window that holds cycle c, or -1
  function automatic int window_at(int c);
    for (int w = 0; w < nwindows; w++)
      if (c >= sample_start[w] && c < sample_end[w])
        return w;
    return -1;
  endfunction

  // the realignment whose phase the result port keeps at cycle c: the last
  // one of window w stopped by then, or the first before any stop
  function automatic int phase_move(int w, int c);
    int m;
    m = first_move[w];
    for (int n = first_move[w] + 1; n <= last_move[w]; n++)
      if (c >= stop_edge[n])
        m = n;
    return m;
  endfunction

  // the last realignment whose half-clock stop is at or before c, while its
  // border row window lasts
  function automatic int row_window_at(int c);
    int found;
    found = -1;
    for (int m = 0; m < nmoves; m++)
      if (c >= half_stop_edge[m])
        found = m;
    if (found >= 0 && c >= realign_edge[found] + 28 + 40)
      return -1;
    return found;
  endfunction

  function automatic bit realigning(int i);
    for (int m = 0; m < nmoves; m++)
      if (boundary_of(i) == realign_edge[m])
        return 1'b1;
    return 1'b0;
  endfunction

  task automatic place_row(bit north, int m, int i, int slot);
    int launch;
    if (slot < restart_edge[m] - 1)
      return;
    launch = slot + modulo(slot - realign_edge[m], 2);
    if (launch >= SPAN)
      return;
    if (north)
      north_due[launch] = i;
    else
      south_due[launch] = i;
  endtask

  function automatic string inside_list(int w);
    string text;
    text = "";
    if (inside_count[w] > 4)
      return $sformatf("%0d to %0d", boundary_of(inside_first[w]),
                       boundary_of(inside_first[w] + inside_count[w] - 1));
    for (int j = 0; j < inside_count[w]; j++) begin
      if (j > 0)
        text = {text, ", "};
      text = {text, $sformatf("%0d", boundary_of(inside_first[w] + j))};
    end
    return text;
  endfunction

  function automatic string window_name(int w);
    if (first_move[w] == last_move[w])
      return $sformatf("the realignment at %0d", realign_edge[first_move[w]]);
    return $sformatf("the %0d realignments at %0d to %0d", last_move[w] - first_move[w] + 1,
                     realign_edge[first_move[w]], realign_edge[last_move[w]]);
  endfunction

  task automatic fail(string message);
    errors++;
    if (errors <= MAX_ERRORS)
      $display("%s: %s", test, message);
    if (errors >= MAX_ERRORS) begin
      $display("%s: stopping after %0d errors", test, errors);
      $display("BENCH FAIL");
      $finish;
    end
  endtask

  // result schedule, once the launch offset of word 0 is known
  task automatic place_results();
    for (int i = 1; i <= nrecords; i++) begin
      if (mode_of(i) == WORDS_NONE)
        continue;
      for (int k = 0; k < 3; k++)
        for (int j = 0; j < 4; j++) begin
          int c = boundary_of(i) + launch_offset + 4 * k + j;
          if (c < SPAN) begin
            result_record[c] = i;
            result_word[c] = k;
          end
        end
    end

    // A crossing is inside the block at S when its boundary is S or earlier
    // and its word 2 leaves after S.
    nwindows = 0;
    for (int m = 0; m < nmoves; m++) begin
      bit at_edge;
      int first;
      int count;
      int start;
      int w;
      at_edge = 1'b0;
      first = 0;
      count = 0;
      for (int i = 1; i <= nrecords; i++) begin
        if (mode_of(i) == WORDS_NONE || boundary_of(i) > realign_edge[m] ||
            boundary_of(i) + launch_offset + 8 <= realign_edge[m])
          continue;
        if (count == 0)
          first = i;
        else if (i != first + count)
          fail($sformatf("crossings inside the block at %0d are not consecutive records", realign_edge[m]));
        count++;
        at_edge |= boundary_of(i) == realign_edge[m];
      end
      if (!at_edge)
        fail($sformatf("no crossing at the realigning edge %0d in the run files", realign_edge[m]));
      start = count > 0 ? boundary_of(first) + launch_offset : realign_edge[m];

      if (nwindows > 0 && start < sample_end[nwindows - 1]) begin
        w = nwindows - 1;
        if (count > 0 && first + count > inside_first[w] + inside_count[w])
          inside_count[w] = first + count - inside_first[w];
      end else begin
        w = nwindows;
        nwindows++;
        first_move[w] = m;
        inside_first[w] = first;
        inside_count[w] = count;
        sent_count[w] = 0;
        sample_start[w] = start;
      end
      last_move[w] = m;
      sample_end[w] = realign_edge[m] + 28 + launch_offset;
    end

    for (int i = 1; i <= nrecords; i++)
      inside_of[i] = -1;
    for (int w = 0; w < nwindows; w++)
      for (int j = 0; j < inside_count[w]; j++)
        inside_of[inside_first[w] + j] = w;
  endtask

  // contents are not defined, so the n-th triple stands for the n-th crossing
  task automatic judge_triple(int c, int w);
    int i;
    if (triple[2][63:49] !== '0)
      fail($sformatf("cycle %0d: word 2 bits 63:49 not zero (%h)", c, triple[2]));
    if (sent_count[w] == inside_count[w]) begin
      fail($sformatf("cycle %0d: a triple beyond the %0d crossings inside the block at %s (%s)",
                     c, inside_count[w], window_name(w), inside_list(w)));
      return;
    end
    i = inside_first[w] + sent_count[w];
    sent_count[w]++;
    if (triple[2][48] !== 1'b1)
      fail($sformatf("cycle %0d: crossing at %0d, inside the block at %s, sent without the error bit",
                     c, boundary_of(i), window_name(w)));
  endtask

  task automatic close_window(int c);
    for (int w = 0; w < nwindows; w++) begin
      if (c != sample_end[w])
        continue;
      if (triple_count != 0)
        fail($sformatf("cycle %0d: %0d words of a triple before the crossing at %0d", c, triple_count,
                       realign_edge[last_move[w]] + 28));
      if (sent_count[w] != inside_count[w])
        fail($sformatf("cycle %0d: %0d triples for the %0d crossings inside the block at %s (%s) before the crossing at %0d",
                       c, sent_count[w], inside_count[w], window_name(w), inside_list(w),
                       realign_edge[last_move[w]] + 28));
      triple_count = 0;
      last_sample = '0;
    end
  endtask

  task automatic sample_new_phase(int c);
    logic [65:0] now;
    int w;
    w = window_at(c);
    if (w < 0)
      return;
    if (modulo(c - realign_edge[phase_move(w, c)], 4) != 3)
      return;
    // the valid bit is kept, so that a valid word of zeros after an idle
    // sample does not pass for a repeat
    now = {result_valid, result_first, result_data};
    if ($isunknown(result_valid) || $isunknown(result_first))
      fail($sformatf("cycle %0d: result_valid or result_first unknown on the new phase", c));
    if (result_valid) begin
      if (now === last_sample)
        fail($sformatf("cycle %0d: result word %h seen twice on the new phase", c, result_data));
      if (result_first) begin
        if (triple_count != 0)
          fail($sformatf("cycle %0d: word 0 after %0d words of a triple", c, triple_count));
        triple[0] = result_data;
        triple_count = 1;
      end else if (triple_count == 0) begin
        fail($sformatf("cycle %0d: word without word 0 on the new phase", c));
      end else begin
        triple[triple_count] = result_data;
        triple_count++;
        if (triple_count == 3) begin
          judge_triple(c, w);
          triple_count = 0;
        end
      end
      last_sample = now;
    end else begin
      last_sample = '0;
    end
  endtask

  task automatic check_results(int c);
    int i;
    int k;
    int w;
    int m;
    i = result_record[c];
    k = result_word[c];
    w = window_at(c);

    if (i != 0 && boundary_of(i) <= last_reset)
      i = 0;

    if (w >= 0 && c >= stop_edge[first_move[w]]) begin
      m = phase_move(w, c);
      if (c < restart_edge[m]) begin
        if (result_valid || result_first || result_data != '0)
          fail($sformatf("cycle %0d: result port not zero while the divided clocks are stopped", c));
      end else if (modulo(c - realign_edge[m], 4) != 0 &&
                   {result_valid, result_first, result_data} != {last_valid, last_first, last_result}) begin
        fail($sformatf("cycle %0d: result port changed off the new-phase quarter edges", c));
      end
      return;
    end

    if (i == 0) begin
      if (result_valid || result_first || result_data != '0)
        fail($sformatf("cycle %0d: result port not zero (valid %b first %b data %h)",
                       c, result_valid, result_first, result_data));
      return;
    end

    if (result_valid !== 1'b1 || result_first !== (k == 0)) begin
      fail($sformatf("cycle %0d: crossing at %0d word %0d expected, valid %b first %b",
                     c, boundary_of(i), k, result_valid, result_first));
      return;
    end

    if (c == boundary_of(i) + launch_offset + 4 * k)
      slot_word = result_data;
    else if (result_data !== slot_word)
      fail($sformatf("cycle %0d: crossing at %0d word %0d changed inside its slot", c, boundary_of(i), k));

    // Crossings that read table entries not yet written, during the setup of
    // a run, are checked for framing only. The model marks them.
    if (mode_of(i) == WORDS_EXACT && inside_of[i] < 0 && c == boundary_of(i) + launch_offset + 4 * k &&
        result_data !== word_of(i, k))
      fail($sformatf("cycle %0d: crossing at %0d word %0d is %h, model %h",
                     c, boundary_of(i), k, result_data, word_of(i, k)));

    if (inside_of[i] < 0 && k == 2 && c == boundary_of(i) + launch_offset + 8) begin
      int measured = c - (boundary_of(i) + 24);
      if (latency < 0)
        latency = measured;
      else if (measured != latency)
        fail($sformatf("cycle %0d: latency %0d, earlier %0d", c, measured, latency));
    end

    if (k == 0 && c == boundary_of(i) + launch_offset) begin
      if (word0_first < 0)
        word0_first = c;
      word0_last = c;
      word0_count++;
    end
  endtask

  task automatic check_row(int c, string name, logic [79:0] value, logic [79:0] previous,
                           int i, logic [79:0] expected, int due);
    int m;
    m = row_window_at(c);
    if (m >= 0) begin
      if (c < restart_edge[m]) begin
        if (value != '0)
          fail($sformatf("cycle %0d: %s not zero while the divided clocks are stopped", c, name));
      end else if (modulo(c - realign_edge[m], 2) != 0) begin
        if (value != previous)
          fail($sformatf("cycle %0d: %s changed off the new-phase half edges", c, name));
      end else if (due > 0) begin
        if (rows_full && (|value) !== 1'b1)
          fail($sformatf("cycle %0d: %s of crossing at %0d, inside the block at the realignment at %0d, not launched for its slot at %0d",
                         c, name, boundary_of(due), realign_edge[m],
                         boundary_of(due) + (name == "south_out" ? 40 : 42)));
      end else if (due == 0 && value !== '0) begin
        fail($sformatf("cycle %0d: %s launched %h after the realignment at %0d, where no crossing inside the block has its slot",
                       c, name, value, realign_edge[m]));
      end
      return;
    end
    if (i != 0 && boundary_of(i) <= last_reset)
      i = 0;
    if (i == 0) begin
      if (value != '0)
        fail($sformatf("cycle %0d: %s not zero outside its slot (%h)", c, name, value));
      return;
    end
    if (!rows_any(i) && value !== expected)
      fail($sformatf("cycle %0d: %s of crossing at %0d is %h, model %h",
                     c, name, boundary_of(i), value, expected));
  endtask

  task automatic check_cycle(int c);
    if (!rst_n) begin
      if (result_valid || result_first || result_data != '0 || north_out != '0 || south_out != '0)
        fail($sformatf("cycle %0d: outputs not zero during reset", c));
      last_reset = c;
    end else begin
      if (launch_offset < 0 && (result_valid || result_first || result_data != '0)) begin
        if (first_record != 0 && result_valid && result_first &&
            (c == boundary_of(first_record) + 64 || c == boundary_of(first_record) + 72)) begin
          launch_offset = c - boundary_of(first_record);
          place_results();
        end else begin
          fail($sformatf("cycle %0d: result port not zero before the first accepted crossing", c));
        end
      end
      if (launch_offset < 0 && first_record != 0 && c >= boundary_of(first_record) + 72) begin
        $display("%s: cycle %0d: no word 0 of the first accepted crossing at t = 64 or 72", test, c);
        $display("BENCH FAIL");
        $finish;
      end
      if (launch_offset >= 0) begin
        check_results(c);
        sample_new_phase(c);
        close_window(c);
      end
      check_row(c, "south_out", south_out, last_south, south_record[c],
                south_record[c] != 0 ? south_of(south_record[c]) : '0, south_due[c]);
      check_row(c, "north_out", north_out, last_north, north_record[c],
                north_record[c] != 0 ? north_of(north_record[c]) : '0, north_due[c]);
    end
    last_result = result_data;
    last_valid = result_valid;
    last_first = result_first;
    last_south = south_out;
    last_north = north_out;
  endtask

  // stimulus
  int link_index = 0;
  int border_index = 0;

  task automatic drive(int c);
    if (c >= ncycles)
      return;
    rst_n = ctl[c][0];
    crossing_strobe = ctl[c][1];
    if (ctl[c][2]) begin
      if (link_index >= nlinks)
        fail("link words exhausted");
      else
        {link_marker, link_data} = links[link_index][169:0];
      link_index++;
    end
    if (ctl[c][3]) begin
      if (border_index >= nborder)
        fail("border rows exhausted");
      else
        {north_in, south_in} = border[border_index];
      border_index++;
    end
  endtask

  initial begin
    logic [375:0] head;
    head = '0;

    for (int c = 0; c < SPAN; c++) begin
      result_record[c] = 0;
      result_word[c] = 0;
      south_record[c] = 0;
      north_record[c] = 0;
      south_due[c] = 0;
      north_due[c] = 0;
    end

    if (!$value$plusargs("test=%s", test)) begin
      $display("no +test=NAME given");
      $display("BENCH FAIL");
      $finish;
    end
    if (!$value$plusargs("period_ns=%f", period_ns) || period_ns * 1000.0 < 4 * DRIVE_PS) begin
      $display("%s: no usable +period_ns", test);
      $display("BENCH FAIL");
      $finish;
    end
    period_ps = int'(period_ns * 1000.0);
    high_ps = period_ps / 2;
    low_ps = period_ps - high_ps;

    for (int i = 0; i <= MAX_RECORDS + MAX_MOVES; i++)
      record[i] = '0;
    $readmemh({"tests/cases/", test, ".ctl"}, ctl);
    $readmemh({"tests/cases/", test, ".lnk"}, links);
    $readmemh({"tests/cases/", test, ".brd"}, border);
    $readmemh({"tests/cases/", test, ".exp"}, record);

    head = record[0];
    ncycles = int'(head[19:0]);
    nrecords = int'(head[39:20]);
    nlinks = int'(head[59:40]);
    nborder = int'(head[79:60]);
    nmoves = int'(head[99:80]);
    workload = head[160];
    rows_full = head[161];
    if (ncycles < 100 || ncycles > MAX_CYCLES || nrecords < 1 || nrecords > MAX_RECORDS ||
        nlinks > MAX_LINK || nborder > MAX_BORDER || nmoves > MAX_MOVES) begin
      $display("%s: run files missing or out of range (%0d cycles, %0d crossings, %0d realignments)",
               test, ncycles, nrecords, nmoves);
      $display("BENCH FAIL");
      $finish;
    end

    // realignments follow the crossings in the expectation file
    for (int m = 0; m < nmoves; m++) begin
      logic [375:0] entry;
      entry = record[nrecords + 1 + m];
      realign_edge[m] = int'(entry[19:0]);
      stop_edge[m] = int'(entry[39:20]);
      restart_edge[m] = int'(entry[59:40]);
      half_stop_edge[m] = (modulo(realign_edge[m] + 2 - stop_edge[m], 2) == 0) ?
                          realign_edge[m] + 2 : realign_edge[m] + 3;
    end

    for (int i = 1; i <= nrecords; i++) begin
      int b;
      b = boundary_of(i);
      if (first_record == 0 && mode_of(i) != WORDS_NONE)
        first_record = i;
      for (int j = 0; j < 2; j++) begin
        if (b + 40 + j < SPAN)
          south_record[b + 40 + j] = i;
        if (b + 42 + j < SPAN)
          north_record[b + 42 + j] = i;
      end
    end

    // Each row leaves on the half edge at its slot or one core cycle later.
    // A crossing at a realigning edge sends no rows, even while it is inside
    // the block at a later realignment.
    for (int m = 0; m < nmoves; m++) begin
      for (int i = 1; i <= nrecords; i++)
        if (mode_of(i) != WORDS_NONE && boundary_of(i) < realign_edge[m] && !realigning(i)) begin
          place_row(1'b0, m, i, boundary_of(i) + 40);
          place_row(1'b1, m, i, boundary_of(i) + 42);
        end
    end

    fork
      begin
        #(64'(ncycles + 200) * 64'(period_ps));
        $display("%s: watchdog expired", test);
        $display("BENCH FAIL");
        $finish;
      end
    join_none

    rst_n = 1'b1;
    #50;
    drive(0);
    for (int c = 0; c < ncycles; c++) begin
      @(posedge clk_core);
      #(DRIVE_PS);
      drive(c + 1);
      // outputs are judged as the next edge would capture them
      #(period_ps - DRIVE_PS - SAMPLE_PS);
      // the first two cycles come before the reset has acted
      if (c >= 2)
        check_cycle(c);
    end

    if (launch_offset < 0)
      fail("no result word seen");
    for (int w = 0; w < nwindows; w++)
      if (sample_end[w] >= ncycles)
        fail($sformatf("run ends before the crossing at %0d, after %s",
                       realign_edge[last_move[w]] + 28, window_name(w)));
    if (latency >= 0)
      $display("FIGURE latency_cycles %0d", latency);
    if (workload) begin
      if (word0_count > 1)
        $display("FIGURE crossing_cycles %0d", (word0_last - word0_first) / (word0_count - 1));
      $display("FIGURE cycles %0d", ncycles);
    end
    if (errors == 0) begin
      $display("%s: %0d cycles, %0d crossings", test, ncycles, nrecords);
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  initial begin
    wait (period_ps > 0);
    forever begin
      #(low_ps) clk_core = 1'b1;
      #(high_ps) clk_core = 1'b0;
    end
  end

endmodule
