`timescale 1ns/10ps

module xprop_sim;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         dec_valid = 1'b0;
  logic         dec_ready;
  logic [107:0] dec_uop;
  logic         disp_valid;
  logic         disp_ready = 1'b1;
  logic [191:0] disp_uop;
  logic [5:0]   disp_lane_valid;
  logic         disp_ckpt_valid;
  logic [5:0]   disp_ckpt_slot;
  logic         ret_valid = 1'b0;
  logic         ret_ready;
  logic [125:0] ret_uop;
  logic         cmd_valid = 1'b0;
  logic [31:0]  cmd_data;
  logic         err_parity;
  logic         err_cmd;
  logic         err_tags;
  logic         err_context;
  logic         scan_en = 1'b0;
  logic [7:0]   scan_in = 8'd0;
  logic [7:0]   scan_out;

  flagfish_ckpt dut (.*);

  always #5 clk = ~clk;

  // idle data is all X, or all 0 with +idle=0
  string idle = "x";
  bit    strict;

  task automatic idle_data();
    if (strict) begin
      dec_uop = '0;
      ret_uop = '0;
      cmd_data = '0;
    end else begin
      dec_uop = 'x;
      ret_uop = 'x;
      cmd_data = 'x;
    end
  endtask

  // cycle 1 is the first cycle after edge H, cycle -2 the one after edge R+1
  int cycle = -4;
  int checked = 0;
  int unknown = 0;

  always @(posedge clk) begin
    cycle++;
  end

  task automatic report(string name, string value);
    unknown++;
    if (unknown <= 10)
      $display("FAIL xprop: %s is %s in cycle %0d after reset (idle data %s)", name, value, cycle, idle);
  endtask

  // outputs only change after an edge, so the middle of the cycle is settled
  always @(negedge clk) begin
    if (cycle >= -2) begin
      if ($isunknown(dec_ready)) report("dec_ready", $sformatf("%b", dec_ready));
      if ($isunknown(disp_valid)) report("disp_valid", $sformatf("%b", disp_valid));
      if ($isunknown(ret_ready)) report("ret_ready", $sformatf("%b", ret_ready));
      if ($isunknown(err_parity)) report("err_parity", $sformatf("%b", err_parity));
      if ($isunknown(err_cmd)) report("err_cmd", $sformatf("%b", err_cmd));
      if ($isunknown(err_tags)) report("err_tags", $sformatf("%b", err_tags));
      if ($isunknown(err_context)) report("err_context", $sformatf("%b", err_context));
      checked++;
    end

    // the lane and checkpoint flags have no meaning without disp_valid
    if (cycle >= 1 && (strict || disp_valid === 1'b1)) begin
      if ($isunknown(disp_lane_valid)) report("disp_lane_valid", $sformatf("%b", disp_lane_valid));
      if ($isunknown(disp_ckpt_valid)) report("disp_ckpt_valid", $sformatf("%b", disp_ckpt_valid));
    end
  end

  // dispatch log
  logic [191:0] dispatched [$];
  logic [5:0]   dispatched_slot [$];

  always @(posedge clk) begin
    if (disp_valid === 1'b1 && disp_ready) begin
      dispatched.push_back(disp_uop);
      dispatched_slot.push_back(disp_ckpt_slot);
    end
  end

  function automatic logic [17:0] lane(int kind, int dst, int src2, int src1);
    return {1'b1, 2'(kind), 5'(dst), 5'(src2), 5'(src1)};
  endfunction

  task automatic fail_timeout(string what);
    $display("FAIL xprop: %s timed out in cycle %0d", what, cycle);
    $finish;
  endtask

  task automatic decode(logic [107:0] group);
    int waited = 0;
    @(negedge clk);
    dec_uop = group;
    dec_valid = 1'b1;
    while (dec_ready !== 1'b1) begin
      @(negedge clk);
      if (++waited > 50)
        fail_timeout("decode transfer");
    end
    @(negedge clk);
    dec_valid = 1'b0;
    idle_data();
  endtask

  task automatic wait_dispatch(int count);
    int waited = 0;
    while (dispatched.size() < count) begin
      @(negedge clk);
      if (++waited > 50)
        fail_timeout("dispatch");
    end
  endtask

  task automatic retire(logic [125:0] group);
    int waited = 0;
    @(negedge clk);
    ret_uop = group;
    ret_valid = 1'b1;
    while (ret_ready !== 1'b1) begin
      @(negedge clk);
      if (++waited > 50)
        fail_timeout("retire transfer");
    end
    @(negedge clk);
    ret_valid = 1'b0;
    idle_data();
  endtask

  task automatic command(int opcode, int argument);
    @(negedge clk);
    cmd_data = {4'(opcode), 28'(argument)};
    cmd_valid = 1'b1;
    @(negedge clk);
    cmd_valid = 1'b0;
    idle_data();
  endtask

  task automatic pause(int count);
    repeat (count) @(negedge clk);
  endtask

  logic [107:0] group;
  logic [191:0] renamed;
  logic [125:0] retired;
  int           branch_slot;
  int           context_slot;

  initial begin
    void'($value$plusargs("idle=%s", idle));
    strict = (idle == "0");
    idle_data();

    // rst_n sampled low at four edges, R to R+3
    repeat (4) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    pause(8);

    // group A, plain with in-group dependences
    for (int i = 0; i < 6; i++)
      group[18*i +: 18] = lane(0, i + 1, i + 2, i);
    decode(group);
    wait_dispatch(1);

    // group A retired, one idle lane
    renamed = dispatched[0];
    for (int i = 0; i < 6; i++)
      retired[21*i +: 21] = (i == 5) ? 21'd0 : {renamed[32*i+24 +: 8], renamed[32*i+16 +: 8], 5'(i + 1)};
    retire(retired);
    pause(4);

    // group B takes a branch checkpoint in lane 1, then the branch is aborted
    for (int i = 0; i < 6; i++)
      group[18*i +: 18] = lane(i == 1 ? 1 : 0, i + 7, i + 1, 3);
    decode(group);
    wait_dispatch(2);
    branch_slot = dispatched_slot[1];
    pause(2);
    command(1, branch_slot);
    pause(6);

    // group C on the restored map, then a configuration and an illegal command
    for (int i = 0; i < 6; i++)
      group[18*i +: 18] = (i == 3) ? 18'd0 : lane(0, 31 - i, i, 31);
    decode(group);
    wait_dispatch(3);
    command(7, 28'h0f08);
    pause(2);
    command(0, 0);
    pause(4);

    // group D begins a transaction, which is committed
    for (int i = 0; i < 6; i++)
      group[18*i +: 18] = lane(i == 0 ? 2 : 0, i + 20, i, i + 1);
    decode(group);
    wait_dispatch(4);
    context_slot = dispatched_slot[3];
    pause(2);
    command(5, context_slot);
    pause(4);

    // exception back to the retirement map
    command(4, 0);
    pause(10);

    if (unknown == 0)
      $display("PASS xprop: %0d cycles checked, %0d groups dispatched, no unknown control output (idle data %s)",
               checked, dispatched.size(), idle);
    else
      $display("FAIL xprop: %0d unknown control output samples in %0d cycles (idle data %s)", unknown, checked, idle);
    $finish;
  end

  initial begin
    #5000;
    fail_timeout("simulation");
  end

endmodule
