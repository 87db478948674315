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

  int          listed [8];
  int          length;
  int          longest = 0;
  int          cycles;
  int          seed = 1;
  int          failed = 0;
  logic [7:0]  sent [];
  logic [7:0]  seen [];

  initial begin
    for (int c = 0; c < 8; c++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", c), length)) begin
        $display("FAIL scan: no +length%0d given", c);
        $finish;
      end
      listed[c] = length;
      if (listed[c] > longest)
        longest = listed[c];
    end
    cycles = longest + 4 * WINDOW;
    sent = new[cycles];
    seen = new[cycles];

    // scan_out is read in the middle of each cycle, before scan_in moves on
    for (int t = 0; t < cycles; t++) begin
      @(negedge clk);
      seen[t] = scan_out;
      sent[t] = 8'($random(seed));
      scan_in = sent[t];
    end

    for (int c = 0; c < 8; c++) begin
      bit          inverted;
      bit          expected_inverted;
      bit          passed;
      bit          match;
      logic [7:0]  in_word;
      logic [7:0]  out_word;
      string       measured;
      string       polarity;
      string       expected;
      string       verdict;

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

      passed = (length == listed[c]) && (inverted == expected_inverted);
      measured = $sformatf("%0d", length);
      polarity = inverted ? "yes" : "no";
      if (length < 0) begin
        measured = "none";
        polarity = "-";
      end
      expected = expected_inverted ? "yes" : "no";
      verdict = passed ? "PASS" : "FAIL";
      $display("chain %0d length %s (listed %0d) inverted %s (expected %s) %s",
               c, measured, listed[c], polarity, expected, verdict);
      failed += !passed;
    end

    if (failed == 0)
      $display("PASS scan: 8 chains shift over %0d cycles", cycles);
    else
      $display("FAIL scan: %0d of 8 chains wrong", failed);
    $finish;
  end

endmodule
