`timescale 1ns/10ps

module xprop_sim;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         dec_valid = 1'b0;
  logic         dec_ready;
  logic [107:0] dec_uop;
  logic         disp_valid;
  logic         disp_ready = 1'b0;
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
  logic [7:0]   scan_in;
  logic [7:0]   scan_out;

  flagfish_ckpt dut (.*);

  always #5 clk = ~clk;

  // run settings
  int    seed = 1;
  int    cycles = 400;
  string idle = "x";
  bit    strict;
  logic  idle_bit;

  // xorshift, so a seed gives the same run on every simulator
  longint unsigned state;

  function automatic int unsigned random32();
    state ^= state << 13;
    state ^= state >> 7;
    state ^= state << 17;
    return state[47:16];
  endfunction

  function automatic int range(int low, int high);
    return low + int'(random32() % (high - low + 1));
  endfunction

  function automatic bit chance(int percent);
    return int'(random32() % 100) < percent;
  endfunction

  // reset plan in edges, edge 1 being the first edge R
  int first_low;
  int traffic_start;
  int middle_start;
  int middle_low;
  int last_edge;
  int strict_from;

  function automatic bit low_at(int edge_number);
    return edge_number <= first_low || (edge_number >= middle_start && edge_number < middle_start + middle_low);
  endfunction

  int edges = 0;

  always @(posedge clk) begin
    edges++;
  end

  // x check
  int checked = 0;
  int unknown = 0;
  int lost = 0;

  task automatic report(string name, string value);
    unknown++;
    if (unknown <= 10)
      $display("FAIL xprop: %s is %s in cycle %0d after reset (seed %0d, idle data %s)",
               name, value, edges - first_low, seed, idle);
  endtask

  task automatic lost_track(string what);
    lost++;
    if (lost <= 5)
      $display("FAIL xprop: stimulus lost track, %s at edge %0d (seed %0d, idle data %s)", what, edges, seed, idle);
  endtask

  // outputs only change after an edge, so the middle of the cycle is settled
  task automatic check_outputs();
    if (edges >= 2) begin
      if ($isunknown(dec_ready)) report("dec_ready", $sformatf("%b", dec_ready));
      if ($isunknown(disp_valid)) report("disp_valid", $sformatf("%b", disp_valid));
      if ($isunknown(ret_ready)) report("ret_ready", $sformatf("%b", ret_ready));
      if ($isunknown(err_parity)) report("err_parity", $sformatf("%b", err_parity));
      if ($isunknown(err_cmd)) report("err_cmd", $sformatf("%b", err_cmd));
      if ($isunknown(err_tags)) report("err_tags", $sformatf("%b", err_tags));
      if ($isunknown(err_context)) report("err_context", $sformatf("%b", err_context));
      checked++;
    end

    // The lane and checkpoint fields have no meaning without disp_valid. With
    // idle data 0 they are checked anyway, from cycle 2 after a two-edge reset
    // because the dispatch register first loads known data at edge H+1 then.
    if (edges > first_low && (disp_valid === 1'b1 || (strict && edges >= strict_from))) begin
      if ($isunknown(disp_lane_valid)) report("disp_lane_valid", $sformatf("%b", disp_lane_valid));
      if ($isunknown(disp_ckpt_valid)) report("disp_ckpt_valid", $sformatf("%b", disp_ckpt_valid));
    end
    if (edges > first_low && disp_valid === 1'b1 && disp_ckpt_valid === 1'b1 && $isunknown(disp_ckpt_slot))
      report("disp_ckpt_slot", $sformatf("%b", disp_ckpt_slot));
  endtask

  // ports as they were in the cycle that ended at the last edge
  logic         sampled_rst_n = 1'b0;
  logic         sampled_dec_valid;
  logic         sampled_dec_ready;
  logic [107:0] sampled_dec_uop;
  logic         sampled_disp_valid;
  logic         sampled_disp_ready;
  logic [191:0] sampled_disp_uop;
  logic         sampled_ckpt_valid;
  logic [5:0]   sampled_ckpt_slot;
  logic         sampled_ret_valid;
  logic         sampled_ret_ready;
  logic         sampled_cmd_valid;
  logic [31:0]  sampled_cmd_data;
  logic         sampled_err_cmd;
  int           offered_lanes;
  bit           was_reset = 1'b1;

  // a retire offer made while ret_ready is 0, held unchanged until it is taken
  bit           retire_held = 1'b0;
  logic [125:0] held_uop;
  int           held_lanes;

  // the core's view: groups inside the block, dispatched lanes not yet retired, live slots
  localparam int KIND_BRANCH = 1;
  localparam int KIND_BEGIN = 2;
  localparam int KIND_RUNAHEAD = 3;

  logic [107:0] pending [$];
  int           pending_edge [$];
  logic [20:0]  lane_uop [$];
  int           lane_position [$];
  bit           live [64];
  int           slot_kind [64];
  int           slot_position [64];
  int           slot_order [64];
  logic [31:0]  command_word [$];
  int           command_edge [$];
  int           allocated;
  int           checkpoints;

  // figures
  int groups = 0;
  int retired = 0;
  int commands = 0;
  int legal = 0;
  int restores = 0;
  int resets = 0;
  int held_offers = 0;
  int held_cycles = 0;

  task automatic forget_all();
    pending.delete();
    pending_edge.delete();
    lane_uop.delete();
    lane_position.delete();
    command_word.delete();
    command_edge.delete();
    for (int s = 0; s < 64; s++)
      live[s] = 1'b0;
    retire_held = 1'b0;
  endtask

  // checkpoint kind and lane of a decode group, lane -1 when it has none
  function automatic int checkpoint_lane(logic [107:0] group);
    for (int i = 0; i < 6; i++)
      if (group[18*i+17] === 1'b1 && group[18*i+15 +: 2] != 2'd0)
        return i;
    return -1;
  endfunction

  // slot and the slots younger than it are freed, with the lanes younger than it
  task automatic squash(int slot);
    for (int s = 0; s < 64; s++)
      if (live[s] && slot_order[s] >= slot_order[slot])
        live[s] = 1'b0;
    while (lane_position.size() > 0 && lane_position[lane_position.size() - 1] > slot_position[slot]) begin
      void'(lane_uop.pop_back());
      void'(lane_position.pop_back());
    end
  endtask

  task automatic apply(logic [31:0] word, int sampled);
    int opcode = int'(word[31:28]);
    int slot = int'(word[5:0]);
    int want;

    legal++;
    want = opcode == 1 || opcode == 6 ? KIND_BRANCH : opcode == 3 ? KIND_RUNAHEAD : KIND_BEGIN;
    if ((opcode == 1 || opcode == 2 || opcode == 3 || opcode == 5 || opcode == 6) && (!live[slot] || slot_kind[slot] != want)) begin
      lost_track($sformatf("opcode %0d on slot %0d taken as legal", opcode, slot));
      return;
    end

    // an abort discards every group accepted up to the edge that sampled it
    if (opcode >= 1 && opcode <= 4) begin
      restores++;
      while (pending_edge.size() > 0 && pending_edge[0] <= sampled) begin
        void'(pending.pop_front());
        void'(pending_edge.pop_front());
      end
    end

    case (opcode)
      1, 2, 3: squash(slot);
      4: begin
        for (int s = 0; s < 64; s++)
          live[s] = 1'b0;
        lane_uop.delete();
        lane_position.delete();
      end
      5, 6: live[slot] = 1'b0;
      default: ;
    endcase
  endtask

  task automatic record_dispatch();
    logic [107:0] group;
    int at;
    int position;

    if (pending.size() == 0) begin
      lost_track("dispatch without an accepted group");
      return;
    end
    group = pending.pop_front();
    void'(pending_edge.pop_front());
    groups++;

    at = checkpoint_lane(group);
    position = allocated;
    for (int i = 0; i < 6; i++) begin
      if (group[18*i+17] === 1'b1 && group[18*i+10 +: 5] != 5'd0) begin
        allocated++;
        lane_uop.push_back({sampled_disp_uop[32*i+24 +: 8], sampled_disp_uop[32*i+16 +: 8], group[18*i+10 +: 5]});
        lane_position.push_back(allocated);
      end
      if (i == at)
        position = allocated;
    end

    if (sampled_ckpt_valid !== 1'b1) begin
      if (at >= 0)
        lost_track("checkpoint dispatched without a slot");
      return;
    end
    if (at < 0 || $isunknown(sampled_ckpt_slot)) begin
      lost_track("slot reported for a group without a checkpoint");
      return;
    end
    if (live[sampled_ckpt_slot]) begin
      lost_track($sformatf("slot %0d allocated while live", sampled_ckpt_slot));
      return;
    end
    live[sampled_ckpt_slot] = 1'b1;
    slot_kind[sampled_ckpt_slot] = int'(group[18*at+15 +: 2]);
    slot_position[sampled_ckpt_slot] = position;
    slot_order[sampled_ckpt_slot] = ++checkpoints;
  endtask

  task automatic process_edge();
    if (sampled_rst_n !== 1'b1) begin
      forget_all();
      was_reset = 1'b1;
      return;
    end

    if (sampled_ret_valid === 1'b1 && sampled_ret_ready === 1'b1) begin
      retired += offered_lanes;
      repeat (offered_lanes) begin
        void'(lane_uop.pop_front());
        void'(lane_position.pop_front());
      end
      retire_held = 1'b0;
    end
    if (sampled_ret_valid === 1'b1 && sampled_ret_ready === 1'b0)
      held_cycles++;

    // err_cmd gives the verdict of a command two edges after it was sampled
    while (command_edge.size() > 0 && command_edge[0] <= edges - 2) begin
      logic [31:0] word = command_word.pop_front();
      int sampled = command_edge.pop_front();
      if (sampled_err_cmd === 1'b0)
        apply(word, sampled);
    end

    if (sampled_disp_valid === 1'b1 && sampled_disp_ready === 1'b1)
      record_dispatch();

    // commands at edge H are ignored
    if (sampled_cmd_valid === 1'b1 && !was_reset) begin
      commands++;
      command_word.push_back(sampled_cmd_data);
      command_edge.push_back(edges);
    end

    if (sampled_dec_valid === 1'b1 && sampled_dec_ready === 1'b1) begin
      pending.push_back(sampled_dec_uop);
      pending_edge.push_back(edges);
    end
    was_reset = 1'b0;
  endtask

  // stimulus

  function automatic logic [17:0] decode_lane(int kind, int dst, int src2, int src1);
    return {1'b1, 2'(kind), 5'(dst), 5'(src2), 5'(src1)};
  endfunction

  function automatic logic [107:0] random_group();
    logic [107:0] group;
    int dsts [6];
    int count = 0;
    int at;
    int roll;
    for (int i = 0; i < 6; i++) begin
      int dst = chance(15) ? 0 : range(1, 31);
      int src1 = range(0, 31);
      int src2 = range(0, 31);
      if (count > 0 && chance(40))
        src1 = dsts[range(0, count - 1)];
      if (count > 0 && chance(40))
        src2 = dsts[range(0, count - 1)];
      if (chance(10)) begin
        group[18*i +: 18] = {1'b0, {17{idle_bit}}};
      end else begin
        group[18*i +: 18] = decode_lane(0, dst, src2, src1);
        dsts[count++] = dst;
      end
    end

    // at most one checkpoint kind, with a few groups carrying extra kinds that must rename as plain lanes
    at = range(0, 5);
    roll = range(0, 99);
    if (group[18*at+17] === 1'b1) begin
      if (roll < 25)
        group[18*at+15 +: 2] = 2'(KIND_BRANCH);
      else if (roll < 31)
        group[18*at+15 +: 2] = 2'(KIND_BEGIN);
      else if (roll < 35)
        group[18*at+15 +: 2] = 2'(KIND_RUNAHEAD);
      if (roll < 35 && chance(5))
        for (int i = at + 1; i < 6; i++)
          if (group[18*i+17] === 1'b1)
            group[18*i+15 +: 2] = 2'(range(1, 3));
    end
    return group;
  endfunction

  // oldest lanes up to the oldest live branch, because the core never retires past an unresolved branch
  function automatic logic [125:0] retire_group(int ceiling);
    logic [125:0] group;
    int limit = ceiling;
    int want = range(1, 6);
    int taken = 0;
    for (int s = 0; s < 64; s++)
      if (live[s] && slot_kind[s] == KIND_BRANCH && slot_position[s] < limit)
        limit = slot_position[s];
    for (int i = 0; i < 6; i++) begin
      bit place = taken < want && taken < lane_uop.size() && lane_position[taken] <= limit && (6 - i <= want - taken || chance(60));
      if (place) begin
        group[21*i +: 21] = lane_uop[taken];
        taken++;
      end else begin
        group[21*i +: 21] = {{16{idle_bit}}, 5'd0};
      end
    end
    offered_lanes = taken;
    return group;
  endfunction

  function automatic int live_slot(int kind);
    int count = 0;
    int pick;
    for (int s = 0; s < 64; s++)
      count += live[s] && slot_kind[s] == kind;
    if (count == 0)
      return -1;
    pick = range(1, count);
    for (int s = 0; s < 64; s++) begin
      pick -= live[s] && slot_kind[s] == kind;
      if (pick == 0)
        return s;
    end
    return -1;
  endfunction

  function automatic int oldest_slot(int kind);
    int found = -1;
    for (int s = 0; s < 64; s++)
      if (live[s] && slot_kind[s] == kind && (found < 0 || slot_order[s] < slot_order[found]))
        found = s;
    return found;
  endfunction

  function automatic bit any_live();
    for (int s = 0; s < 64; s++)
      if (live[s])
        return 1'b1;
    return 1'b0;
  endfunction

  // unused command bits carry the idle value
  function automatic logic [31:0] command(int opcode, int slot);
    return {4'(opcode), {22{idle_bit}}, 6'(slot)};
  endfunction

  function automatic logic [31:0] configuration();
    int split = chance(90) ? range(1, 63) : (chance(50) ? 0 : range(64, 127));
    int enables = range(1, 15) | (range(0, 15) << 4);
    return {4'd7, {12{idle_bit}}, 8'(enables), idle_bit, 7'(split)};
  endfunction

  // a mix of the commands a core sends, mostly legal, returns 0 for none
  function automatic logic [32:0] choose_command();
    int roll = range(0, 99);
    int slot;
    if (roll < 30) begin
      slot = chance(70) ? oldest_slot(KIND_BRANCH) : live_slot(KIND_BRANCH);
      if (slot >= 0)
        return {1'b1, command(6, slot)};
    end else if (roll < 45) begin
      slot = live_slot(KIND_BRANCH);
      if (slot >= 0)
        return {1'b1, command(1, slot)};
    end else if (roll < 57) begin
      slot = live_slot(KIND_BEGIN);
      if (slot >= 0)
        return {1'b1, command(5, slot)};
    end else if (roll < 65) begin
      slot = live_slot(KIND_BEGIN);
      if (slot >= 0)
        return {1'b1, command(2, slot)};
    end else if (roll < 74) begin
      slot = live_slot(KIND_RUNAHEAD);
      if (slot >= 0)
        return {1'b1, command(3, slot)};
    end else if (roll < 78) begin
      return {1'b1, command(4, range(0, 63))};
    end else if (roll < 88) begin
      if (!any_live() || chance(20))
        return {1'b1, configuration()};
    end else begin
      // illegal ones name no slot that the block may hold unseen in its queues
      slot = live_slot(KIND_BRANCH);
      if (slot >= 0 && chance(50))
        return {1'b1, command(chance(50) ? 5 : 2, slot)};
      return {1'b1, command(chance(20) ? 0 : range(8, 15), range(0, 63))};
    end
    return '0;
  endfunction

  task automatic drive_idle();
    dec_valid = 1'b0;
    dec_uop = {108{idle_bit}};
    ret_valid = 1'b0;
    ret_uop = {126{idle_bit}};
    cmd_valid = 1'b0;
    cmd_data = {32{idle_bit}};
    offered_lanes = 0;
  endtask

  function automatic bit squashing(logic [31:0] word);
    return word[31:28] == 4'd2 || word[31:28] == 4'd3 || word[31:28] == 4'd4;
  endfunction

  // lanes up to this position survive every command sent and not yet judged, -1 when an exception may
  // squash them all; a context command on a slot that is not live is illegal and squashes nothing
  function automatic int squash_floor();
    int floor = allocated;
    logic [31:0] word;
    for (int i = 0; i < command_word.size(); i++) begin
      word = command_word[i];
      if (word[31:28] == 4'd4)
        return -1;
      if (squashing(word) && live[word[5:0]] && slot_position[word[5:0]] < floor)
        floor = slot_position[word[5:0]];
    end
    return floor;
  endfunction

  // inputs for the cycle that ends at edge next
  task automatic drive(int next);
    logic [32:0] choice;
    bit first = !low_at(next - 1) && low_at(next - 2);

    rst_n = !low_at(next);
    drive_idle();
    if (next <= traffic_start)
      return;
    disp_ready = chance(75);

    // the first cycle after each reset carries a group and a command
    if (first || chance(70)) begin
      dec_valid = 1'b1;
      dec_uop = random_group();
    end

    // An offer made while ret_ready is 0 waits, and the core then sends no
    // command that could squash its lanes until it is taken. Reset withdraws it.
    if (low_at(next) || low_at(next - 1))
      retire_held = 1'b0;
    if (retire_held) begin
      ret_valid = 1'b1;
      ret_uop = held_uop;
      offered_lanes = held_lanes;
    end else if (ret_ready === 1'b1 && lane_uop.size() > 0 && chance(70)) begin
      logic [125:0] group = retire_group(allocated);
      if (offered_lanes > 0) begin
        ret_valid = 1'b1;
        ret_uop = group;
      end
    end else if (ret_ready === 1'b0 && !low_at(next) && !low_at(next - 1) && lane_uop.size() > 0 && squash_floor() >= 0 &&
                 chance(70)) begin
      logic [125:0] group = retire_group(squash_floor());
      if (offered_lanes > 0) begin
        ret_valid = 1'b1;
        ret_uop = group;
        retire_held = 1'b1;
        held_uop = group;
        held_lanes = offered_lanes;
        held_offers++;
      end
    end

    if (first || chance(20)) begin
      choice = choose_command();
      if (!choice[32] && first)
        choice = {1'b1, configuration()};
      if (retire_held && squashing(choice[31:0]))
        choice = '0;
      if (choice[32]) begin
        cmd_valid = 1'b1;
        cmd_data = choice[31:0];
      end
    end
  endtask

  task automatic sample();
    sampled_rst_n = rst_n;
    sampled_dec_valid = dec_valid;
    sampled_dec_ready = dec_ready;
    sampled_dec_uop = dec_uop;
    sampled_disp_valid = disp_valid;
    sampled_disp_ready = disp_ready;
    sampled_disp_uop = disp_uop;
    sampled_ckpt_valid = disp_ckpt_valid;
    sampled_ckpt_slot = disp_ckpt_slot;
    sampled_ret_valid = ret_valid;
    sampled_ret_ready = ret_ready;
    sampled_cmd_valid = cmd_valid;
    sampled_cmd_data = cmd_data;
    sampled_err_cmd = err_cmd;
  endtask

  always @(negedge clk) begin
    if (edges > 0)
      process_edge();
    if (edges > 0 && low_at(edges) && (edges == 1 || !low_at(edges - 1)))
      resets++;
    check_outputs();
    drive(edges + 1);
    sample();

    if (edges == last_edge) begin
      if (groups == 0 || retired == 0 || restores == 0 || held_cycles == 0)
        $display("FAIL xprop: too little traffic, %0d groups dispatched, %0d lanes retired, %0d restores, %0d cycles of a retire offer waiting (seed %0d, idle data %s)",
                 groups, retired, restores, held_cycles, seed, idle);
      else if (unknown == 0 && lost == 0)
        $display("PASS xprop: seed %0d, idle data %s, %0d cycles checked, %0d resets, %0d groups dispatched, %0d lanes retired, %0d retire offers waiting %0d cycles, %0d of %0d commands legal, %0d restores, no unknown control output",
                 seed, idle, checked, resets, groups, retired, held_offers, held_cycles, legal, commands, restores);
      if (unknown > 0)
        $display("FAIL xprop: %0d unknown control output samples in %0d cycles (seed %0d, idle data %s)", unknown, checked, seed, idle);
      $finish;
    end
  end

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cycles=%d", cycles));
    void'($value$plusargs("idle=%s", idle));
    strict = (idle == "0");
    idle_bit = strict ? 1'b0 : 1'bx;
    state = 64'h9e3779b97f4a7c15 ^ (longint'(seed) * 64'h2545f4914f6cdd1d);
    if (state == 0)
      state = 1;

    // rst_n low at two to five edges at power-up, then once more in mid traffic
    first_low = range(2, 5);
    traffic_start = first_low + 1;
    strict_from = first_low == 2 ? 4 : first_low + 1;
    middle_start = traffic_start + range(cycles / 3, 2 * cycles / 3);
    middle_low = range(2, 5);
    last_edge = traffic_start + cycles;

    scan_in = {8{idle_bit}};
    drive_idle();
    dec_valid = 1'b0;
  end

  initial begin
    #(20 * (cycles + 20));
    $display("FAIL xprop: simulation timed out at edge %0d (seed %0d, idle data %s)", edges, seed, idle);
    $finish;
  end

endmodule
