`timescale 1ns/10ps

module scan_shift_sim;

  logic         clk = 1'b0;
  logic         rst_n = 1'b1;
  logic         dec_valid = 1'b0;
  logic         dec_ready;
  logic [107:0] dec_uop = '0;
  logic         disp_valid;
  logic         disp_ready = 1'b0;
  logic [191:0] disp_uop;
  logic [5:0]   disp_lane_valid;
  logic         disp_ckpt_valid;
  logic [5:0]   disp_ckpt_slot;
  logic         ret_valid = 1'b0;
  logic         ret_ready;
  logic [125:0] ret_uop = '0;
  logic         cmd_valid = 1'b0;
  logic [31:0]  cmd_data = '0;
  logic         err_parity;
  logic         err_cmd;
  logic         err_tags;
  logic         err_context;
  logic         scan_en = 1'b1;
  logic [7:0]   scan_in = 8'd0;
  logic [7:0]   scan_out;

  flagfish_ckpt dut (.*);

  // 100 MHz shift clock
  always #5 clk = ~clk;

  // a lag is accepted only over at least this many cycles of random data
  localparam int WINDOW = 64;

  // QN of every scan register in chain list order, with its name
  `include "scan_taps.svh"

  int          listed [8];
  int          length;
  int          longest = 0;
  int          cycles;
  int          seed = 1;
  int          failed = 0;
  logic [7:0]  sent [];
  logic [7:0]  seen [];
  logic [REGISTERS-1:0] snapshot [WINDOW];
  int          offset [8];
  int          total = 0;
  int          reported = 0;

  // windows hashed on their low bits, to find equal ones without a pairwise search
  localparam int BUCKETS = 4096;

  logic [WINDOW-1:0] expected_window [REGISTERS];
  logic [WINDOW-1:0] predicted;
  logic [7:0]  word;
  int          first_in_bucket [BUCKETS];
  int          next_in_bucket [REGISTERS];
  int          alike = 0;

  // listed register, on any chain, that holds this window
  function automatic int holder(logic [WINDOW-1:0] window);
    if ($isunknown(window))
      return -1;
    for (int k = first_in_bucket[window % BUCKETS]; k >= 0; k = next_in_bucket[k])
      if (expected_window[k] === window)
        return k;
    return -1;
  endfunction

  function automatic string place(int k);
    int c = 7;
    while (offset[c] > k)
      c--;
    return $sformatf("chain %0d position %0d", c, k - offset[c]);
  endfunction

  initial begin
    for (int c = 0; c < 8; c++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", c), length)) begin
        $display("FAIL scan: no +length%0d given", c);
        $finish;
      end
      listed[c] = length;
      offset[c] = total;
      total += length;
      if (listed[c] > longest)
        longest = listed[c];
    end
    if (total != REGISTERS) begin
      $display("FAIL scan: chains list %0d registers, %0d tapped", total, REGISTERS);
      $finish;
    end
    cycles = longest + 4 * WINDOW;
    sent = new[cycles];
    seen = new[cycles];

    // scan_out is read in the middle of each cycle, before scan_in moves on
    for (int t = 0; t < cycles; t++) begin
      @(negedge clk);
      seen[t] = scan_out;
      if (t >= cycles - WINDOW)
        snapshot[t - cycles + WINDOW] = taps;
      sent[t] = 8'($random(seed));
      scan_in = sent[t];
    end

    // data that each listed position holds over the last WINDOW cycles
    for (int b = 0; b < BUCKETS; b++)
      first_in_bucket[b] = -1;
    for (int c = 0; c < 8; c++) begin
      for (int i = 0; i < listed[c]; i++) begin
        for (int s = 0; s < WINDOW; s++) begin
          word = sent[cycles - WINDOW + s - 1 - i];
          predicted[s] = word[c] ^ ((i + 1) % 2);
        end
        alike += (holder(predicted) >= 0);
        expected_window[offset[c] + i] = predicted;
        next_in_bucket[offset[c] + i] = first_in_bucket[predicted % BUCKETS];
        first_in_bucket[predicted % BUCKETS] = offset[c] + i;
      end
    end

    // A register that holds the data of its own position can sit nowhere else
    // only if no two positions hold the same data.
    if (alike > 0)
      $display("FAIL scan: %0d positions hold the same data as an earlier one, order not proven", alike);

    for (int c = 0; c < 8; c++) begin
      bit          inverted;
      bit          expected_inverted;
      bit          passed;
      bit          match;
      int          ordered;
      int          found;
      logic [WINDOW-1:0] observed_window;
      logic [7:0]  in_word;
      logic [7:0]  out_word;
      string       measured;
      string       polarity;
      string       expected;
      string       verdict;
      string       source;

      // smallest lag at which the output repeats the input, plain or inverted
      length = -1;
      inverted = 0;
      // every SDFH drives QN, so a chain of odd length inverts
      expected_inverted = listed[c] % 2;
      for (int k = 1; k <= cycles - WINDOW && length < 0; k++) begin
        for (int flip = 0; flip < 2 && length < 0; flip++) begin
          match = 1;
          for (int t = 0; t + k < cycles && match; t++) begin
            in_word = sent[t];
            out_word = seen[t + k];
            match = (out_word[c] === (in_word[c] ^ flip[0]));
          end
          if (match) begin
            length = k;
            inverted = flip[0];
          end
        end
      end

      // every register against its listed position
      ordered = 0;
      for (int i = 0; i < listed[c]; i++) begin
        for (int s = 0; s < WINDOW; s++)
          observed_window[s] = snapshot[s][offset[c] + i];
        if (observed_window === expected_window[offset[c] + i]) begin
          ordered++;
        end else if (reported < 10) begin
          found = holder(observed_window);
          source = "no listed position";
          if (found >= 0)
            source = place(found);
          $display("FAIL scan: chain %0d position %0d %s holds the data of %s",
                   c, i, names[offset[c] + i], source);
          reported++;
        end
      end

      passed = (length == listed[c]) && (inverted == expected_inverted) && (ordered == listed[c]);
      measured = $sformatf("%0d", length);
      polarity = inverted ? "yes" : "no";
      if (length < 0) begin
        measured = "none";
        polarity = "-";
      end
      expected = expected_inverted ? "yes" : "no";
      verdict = passed ? "PASS" : "FAIL";
      $display("chain %0d length %s (listed %0d) inverted %s (expected %s) in order %0d of %0d %s",
               c, measured, listed[c], polarity, expected, ordered, listed[c], verdict);
      failed += !passed;
    end

    if (failed == 0 && alike == 0)
      $display("PASS scan: 8 chains shift over %0d cycles, %0d registers in listed order", cycles, total);
    else if (failed > 0)
      $display("FAIL scan: %0d of 8 chains wrong", failed);
    $finish;
  end

endmodule
