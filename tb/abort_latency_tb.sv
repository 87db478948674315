`timescale 1ns/10ps

module abort_latency_tb;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         dec_valid = 1'b0;
  logic         dec_ready;
  logic [107:0] dec_uop = '0;
  logic         disp_valid;
  logic         disp_ready = 1'b1;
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
  logic         scan_en = 1'b0;
  logic [7:0]   scan_in = '0;
  logic [7:0]   scan_out;

  flagfish_ckpt dut (.*);

  always #5 clk = ~clk;

  localparam int BOUND = 4;
  localparam int PLAN = 3;
  localparam int PATIENCE = 24;

  int edges = 0;

  always @(posedge clk)
    edges++;

  // lane and group builders

  function automatic logic [17:0] lane(int kind, int dst, int src2, int src1);
    return {1'b1, 2'(kind), 5'(dst), 5'(src2), 5'(src1)};
  endfunction

  // six writes from register first on, which move the live map off the checkpoint
  function automatic logic [107:0] writes(int first);
    logic [107:0] group;
    for (int i = 0; i < 6; i++)
      group[18*i +: 18] = lane(0, first + i, first + i, i + 1);
    return group;
  endfunction

  // lanes 0 to 4 read r1 to r10 and write nothing, lane 5 is empty
  function automatic logic [107:0] probe();
    logic [107:0] group = '0;
    for (int i = 0; i < 5; i++)
      group[18*i +: 18] = lane(0, 0, 2 * i + 2, 2 * i + 1);
    return group;
  endfunction

  function automatic string abort_name(int opcode);
    case (opcode)
      1: return "branch abort";
      2: return "tx abort";
      3: return "runahead exit";
      default: return "exception";
    endcase
  endfunction

  // Every step waits for the falling edge, where the outputs of the cycle
  // ending at the next rising edge are settled and the inputs for it are set.
  // Dispatch is always ready, so a group shows at the port in the cycle
  // after the edge that loads it into the dispatch register.
  bit          accepted;
  logic [5:0]  last_slot;
  bit          slot_seen;
  bit          setup_lost;

  task automatic cycle();
    accepted = dec_valid === 1'b1 && dec_ready === 1'b1;
    @(negedge clk);
    if (disp_valid === 1'b1 && disp_ckpt_valid === 1'b1) begin
      last_slot = disp_ckpt_slot;
      slot_seen = 1'b1;
    end
  endtask

  task automatic offer(logic [107:0] group);
    int waited = 0;
    dec_valid = 1'b1;
    dec_uop = group;
    do begin
      cycle();
      waited++;
    end while (!accepted && waited < PATIENCE);
    dec_valid = 1'b0;
    if (!accepted)
      setup_lost = 1'b1;
  endtask

  task automatic reset_block();
    rst_n = 1'b0;
    dec_valid = 1'b0;
    cmd_valid = 1'b0;
    repeat (3)
      cycle();
    rst_n = 1'b1;
    repeat (2)
      cycle();
  endtask

  // results
  int cases = 0;
  int failed = 0;
  int worst = 0;

  // Each case starts from reset, checkpoints the reset map and then moves r1
  // to r12 to new tags. Every abort kind here restores the reset map, so the
  // probe must read tag r for register r. With busy set, a group is accepted
  // at the command's edge and sits in stage R when the command is decoded.
  task automatic run_case(int opcode, bit busy);
    int command_edge;
    int accept_edge = -1;
    int load_edge = -1;
    int latency;
    int kind;
    bit wrong_map = 1'b0;
    bit early_group = 1'b0;
    bit refused = 1'b0;
    string result;
    string reason = "";
    string accepted_at;
    string measured;

    reset_block();
    slot_seen = 1'b0;
    setup_lost = 1'b0;
    kind = opcode == 1 ? 1 : opcode == 2 ? 2 : 3;
    if (opcode != 4)
      offer({90'd0, lane(kind, 0, 0, 0)});
    offer(writes(1));
    offer(writes(7));
    repeat (6)
      cycle();

    if (setup_lost)
      reason = "decode refused a set-up group";
    else if (opcode != 4 && !slot_seen)
      reason = "checkpoint never reached dispatch";

    // the abort, with or without a group entering stage R at its edge
    if (reason == "") begin
      for (int k = busy ? 0 : 3; k < 4; k++) begin
        dec_valid = busy;
        dec_uop = writes(1 + 6 * (k % 2));
        if (k == 3) begin
          cmd_valid = 1'b1;
          cmd_data = {4'(opcode), 22'd0, opcode == 4 ? 6'd0 : last_slot};
        end
        cycle();
      end
      command_edge = edges;
      cmd_valid = 1'b0;
      if (busy && !accepted)
        reason = "no group accepted at the command's edge";
    end

    // the probe, from the cycle after the command
    if (reason == "") begin
      dec_valid = 1'b1;
      dec_uop = probe();
      for (int k = 1; k <= PATIENCE && load_edge < 0; k++) begin
        cycle();
        if (accepted && accept_edge < 0) begin
          accept_edge = edges;
          dec_valid = 1'b0;
        end
        if (edges == command_edge + 1 && err_cmd === 1'b1)
          refused = 1'b1;
        if (disp_valid === 1'b1) begin
          if (disp_lane_valid !== 6'b011111 || accept_edge < 0) begin
            early_group = 1'b1;
          end else begin
            load_edge = edges;
            for (int i = 0; i < 5; i++)
              if (disp_uop[32*i +: 32] !== {8'd0, 8'd0, 8'(2 * i + 2), 8'(2 * i + 1)})
                wrong_map = 1'b1;
          end
        end
      end
      dec_valid = 1'b0;
      if (refused)
        reason = "command judged illegal";
      else if (early_group)
        reason = "a group older than the abort reached dispatch";
      else if (load_edge < 0)
        reason = $sformatf("no group renamed within %0d cycles", PATIENCE);
      else if (wrong_map)
        reason = "probe renamed on a map other than the restored one";
    end

    cases++;
    latency = load_edge - command_edge;
    if (reason == "" && latency > BOUND)
      reason = $sformatf("over the bound of %0d cycles", BOUND);
    else if (reason == "" && latency > PLAN)
      reason = $sformatf("longer than the architecture's %0d cycles", PLAN);
    if (load_edge >= 0 && latency > worst)
      worst = latency;
    result = "PASS";
    if (reason != "") begin
      result = {"FAIL (", reason, ")"};
      failed++;
    end
    accepted_at = "-";
    if (accept_edge >= 0)
      accepted_at = $sformatf("E+%0d", accept_edge - command_edge);
    measured = "-";
    if (load_edge >= 0)
      measured = $sformatf("%0d", latency);
    $display("%-15s %-11s %-9s %-8s %-6d %-5d %s", abort_name(opcode), busy ? "yes" : "no", accepted_at, measured,
             BOUND, PLAN, result);
  endtask

  initial begin
    $display("%-15s %-11s %-9s %-8s %-6s %-5s %s", "abort", "group in R", "accepted", "latency", "bound", "plan",
             "result");
    for (int opcode = 1; opcode <= 4; opcode++)
      for (int busy = 0; busy < 2; busy++)
        run_case(opcode, busy[0]);
    if (failed == 0)
      $display("PASS latency: %0d of %0d cases within the architecture's %0d cycles (bound %0d), worst %0d", cases, cases,
               PLAN, BOUND, worst);
    else
      $display("FAIL latency: %0d of %0d cases over %0d cycles or not measured, worst measured %0d", failed, cases, PLAN,
               worst);
    $display("FIGURE abort_latency_cycles %0d", worst);
    $finish;
  end

  initial begin
    #20000;
    $display("FAIL latency: simulation timed out at edge %0d", edges);
    $finish;
  end

endmodule
