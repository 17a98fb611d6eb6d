`timescale 1ns/1ps

module tb_scan_flush;

  localparam int CHAINS = 16;
  localparam real PERIOD_NS = 10.0;
  localparam int MIN_WINDOW = 64;

  // test clock on every clock port, resets released
  logic test_clock = 1'b0;
  logic test_mode = 1'b1;
  logic scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  always #(PERIOD_NS / 2) test_clock = ~test_clock;

  // Functional inputs are left open, so any path from them into a chain
  // shows as X at scan_out.
  boaster_fmc dut (
    .core_clk   (test_clock),
    .apb_pclk   (test_clock),
    .d2d_tx_clk (test_clock),
    .d2d_rx0_clk(test_clock),
    .d2d_rx1_clk(test_clock),
    .d2d_rx2_clk(test_clock),
    .d2d_rx3_clk(test_clock),
    .core_rst_n (1'b1),
    .apb_presetn(1'b1),
    .d2d_rst_n  (1'b1),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // chain lengths from the stitch report
  int expected_length [CHAINS];
  int expected_lockups [CHAINS];

  typedef string words_t [$];

  function automatic words_t split_words(string line);
    words_t words;
    string word;
    word = "";
    for (int i = 0; i < line.len(); i++) begin
      if (line[i] inside {8'h09, 8'h0a, 8'h0d, 8'h20}) begin
        if (word.len() != 0) begin
          words.push_back(word);
        end
        word = "";
      end else begin
        word = {word, string'(line[i])};
      end
    end
    if (word.len() != 0) begin
      words.push_back(word);
    end
    return words;
  endfunction

  function automatic bit is_number(string word);
    if (word.len() == 0 || word.len() > 9) begin
      return 1'b0;
    end
    for (int i = 0; i < word.len(); i++) begin
      if (word[i] < "0" || word[i] > "9") begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // A row is chain, flops, lockups and first flop, and the next line holds
  // the last flop alone. Anything else ends the run.
  task automatic read_chains(input string path);
    int file;
    int line_number;
    int rows;
    bit pending;
    string line;
    words_t words;
    int chain;
    bit listed [CHAINS];

    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "scan flush: cannot open chain report %s", path);
    end
    foreach (listed[c]) begin
      listed[c] = 1'b0;
    end
    line_number = 0;
    rows = 0;
    pending = 1'b0;
    while ($fgets(line, file) > 0) begin
      line_number++;
      words = split_words(line);
      if (words.size() == 0 && line_number > 1) begin
        continue;
      end
      if (line_number == 1) begin
        if (words.size() != 7 || words[0] != "chain" || words[1] != "flops" || words[2] != "lockups") begin
          $fatal(1, "scan flush: %s line 1 is not the report header", path);
        end
      end else if (!pending && words.size() == 4 && is_number(words[0]) && is_number(words[1])
                   && is_number(words[2])) begin
        chain = words[0].atoi();
        if (chain >= CHAINS || listed[chain] || words[1].atoi() < 1) begin
          $fatal(1, "scan flush: %s line %0d: bad chain row", path, line_number);
        end
        listed[chain] = 1'b1;
        expected_length[chain] = words[1].atoi();
        expected_lockups[chain] = words[2].atoi();
        rows++;
        pending = 1'b1;
      end else if (pending && words.size() == 1 && !is_number(words[0])) begin
        pending = 1'b0;
      end else begin
        $fatal(1, "scan flush: %s line %0d not understood: %s", path, line_number, line);
      end
    end
    $fclose(file);
    if (pending || rows != CHAINS) begin
      $fatal(1, "scan flush: %s holds %0d whole chain rows, not %0d", path, rows, CHAINS);
    end
  endtask

  // shifted data, index m is the cycle before shift edge m
  int cycles;
  logic [CHAINS-1:0] sent [];
  logic [CHAINS-1:0] seen [];

  // Xorshift with a seed of its own on every chain, so that two chains never
  // carry the same sequence.
  function automatic logic [31:0] next_state(logic [31:0] state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  // Number of delays d at which scan_out[output_chain] repeats
  // scan_in[input_chain] of d cycles before, with one polarity throughout.
  function automatic int matching_delays(int output_chain, int input_chain,
                                         output int first_delay, output logic first_polarity);
    int count;
    logic polarity;
    bit match;
    count = 0;
    first_delay = 0;
    first_polarity = 1'bx;
    for (int delay = 1; delay <= cycles - MIN_WINDOW; delay++) begin
      polarity = seen[delay + 1][output_chain] ^ sent[1][input_chain];
      match = (polarity === 1'b0 || polarity === 1'b1);
      for (int m = delay + 1; match && m <= cycles; m++) begin
        match = (seen[m][output_chain] === (sent[m - delay][input_chain] ^ polarity));
      end
      if (match) begin
        if (count == 0) begin
          first_delay = delay;
          first_polarity = polarity;
        end
        count++;
      end
    end
    return count;
  endfunction

  initial begin
    string chains_path;
    logic [31:0] state [CHAINS];
    int longest;
    int failed;
    int delay;
    logic polarity;
    int count;
    int unknown;
    int known_from;
    logic want_polarity;
    string verdict;
    realtime start;

    if (!$value$plusargs("chains=%s", chains_path)) begin
      $fatal(1, "scan flush: no +chains=FILE");
    end
    read_chains(chains_path);

    longest = 0;
    foreach (expected_length[c]) begin
      if (expected_length[c] > longest) begin
        longest = expected_length[c];
      end
    end
    cycles = 2 * longest + MIN_WINDOW;
    sent = new[cycles + 1];
    seen = new[cycles + 1];
    foreach (state[c]) begin
      state[c] = 32'h2545_F491 ^ (32'h9E37_79B9 * (c + 1));
    end

    // Shift, sampling and driving in the low phase. The first sample comes
    // before the first rising edge, so a chain of n flops that starts unknown
    // is full after n edges.
    #(PERIOD_NS / 4);
    start = $realtime;
    for (int m = 1; m <= cycles; m++) begin
      if (m > 1) begin
        @(negedge test_clock);
      end
      seen[m] = scan_out;
      foreach (state[c]) begin
        state[c] = next_state(state[c]);
        scan_in[c] = state[c][31];
      end
      sent[m] = scan_in;
    end
    $display("scan flush: %0d shift cycles at %0.1f ns, %0.1f us simulated",
             cycles, PERIOD_NS, ($realtime - start) / 1000.0);

    // measure every chain against its report row
    $display("chain  flops  lockups  measured  polarity  filled after  result");
    failed = 0;
    foreach (expected_length[c]) begin
      count = matching_delays(c, c, delay, polarity);
      want_polarity = expected_length[c] % 2;

      unknown = 0;
      known_from = cycles + 1;
      for (int m = cycles; m >= 1; m--) begin
        if ($isunknown(seen[m][c])) begin
          break;
        end
        known_from = m;
      end
      for (int m = expected_length[c] + 1; m <= cycles; m++) begin
        if ($isunknown(seen[m][c])) begin
          unknown++;
        end
      end

      if (count == 1 && delay == expected_length[c] && polarity === want_polarity && unknown == 0) begin
        verdict = "pass";
      end else begin
        verdict = "FAIL";
        failed++;
      end
      $display("%5d  %5d  %7d  %8s  %8s  %12d  %s", c, expected_length[c], expected_lockups[c],
               count == 1 ? $sformatf("%0d", delay) : count == 0 ? "none" : $sformatf("%0d ways", count),
               count == 1 ? (polarity ? "inverted" : "true") : "-", known_from - 1, verdict);

      if (count == 0) begin
        $error("scan flush: chain %0d: scan_out[%0d] never repeats scan_in[%0d]", c, c, c);
      end else if (count > 1) begin
        $error("scan flush: chain %0d: scan_out[%0d] repeats scan_in[%0d] at %0d delays", c, c, c, count);
      end else if (delay != expected_length[c]) begin
        $error("scan flush: chain %0d: length %0d cycles, the report gives %0d flops",
               c, delay, expected_length[c]);
      end
      if (count == 1 && polarity !== want_polarity) begin
        $error("scan flush: chain %0d: output %s, %0d inverting flops give %s",
               c, polarity ? "inverted" : "true", expected_length[c], want_polarity ? "inverted" : "true");
      end
      if (unknown != 0) begin
        $error("scan flush: chain %0d: scan_out[%0d] unknown in %0d cycles after the chain was full",
               c, c, unknown);
      end

      // where a chain's output went astray, name the input it follows
      if (count != 1) begin
        for (int other = 0; other < CHAINS; other++) begin
          if (other != c && matching_delays(c, other, delay, polarity) > 0) begin
            $display("scan flush: chain %0d: scan_out[%0d] follows scan_in[%0d] after %0d cycles",
                     c, c, other, delay);
          end
        end
      end
    end

    if (failed == 0) begin
      $display("scan-flush: %0d passed, 0 failed", CHAINS);
      $display("SCAN FLUSH PASS");
    end else begin
      $display("scan-flush: %0d passed, %0d failed", CHAINS - failed, failed);
      $display("SCAN FLUSH FAIL");
    end
    $finish;
  end

endmodule
