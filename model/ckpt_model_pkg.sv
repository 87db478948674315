package ckpt_model_pkg;

  localparam int     LANES = 6;
  localparam longint NEVER = -64'sd1000000;

  localparam int KIND_NONE     = 0;
  localparam int KIND_BRANCH   = 1;
  localparam int KIND_BEGIN    = 2;
  localparam int KIND_RUNAHEAD = 3;

  localparam int OP_BRANCH_ABORT  = 1;
  localparam int OP_TX_ABORT      = 2;
  localparam int OP_RUNAHEAD_EXIT = 3;
  localparam int OP_EXCEPTION     = 4;
  localparam int OP_COMMIT        = 5;
  localparam int OP_RELEASE       = 6;
  localparam int OP_CONFIG        = 7;

  // port values seen just before one rising edge
  typedef struct packed {
    bit           rst_n;
    bit           dec_valid;
    bit           dec_ready;
    logic [107:0] dec_uop;
    bit           disp_valid;
    bit           disp_ready;
    logic [191:0] disp_uop;
    logic [5:0]   disp_lane_valid;
    bit           disp_ckpt_valid;
    logic [5:0]   disp_ckpt_slot;
    bit           ret_valid;
    bit           ret_ready;
    logic [125:0] ret_uop;
    bit           cmd_valid;
    logic [31:0]  cmd_data;
    bit           err_parity;
    bit           err_cmd;
    bit           err_tags;
    bit           err_context;
    logic [27:0]  flip_mask;
  } port_sample_t;

  typedef struct packed {
    int           id;
    longint       accept_edge;
    longint       pos_base;
    logic [107:0] uop;
  } group_t;

  // a renamed lane with a destination; old_tag stays owned until the lane retires
  typedef struct packed {
    longint     pos;
    longint     alloc_index;
    int         group_id;
    logic [4:0] dst;
    logic [7:0] new_tag;
    logic [7:0] old_tag;
    bit         dispatched;
  } lane_t;

  typedef struct packed {
    longint     index;
    logic [7:0] tag;
  } alloc_t;

  // err_context of a cycle that tells whether a group hidden behind the dispatch port had already been
  // renamed: it was renamed before edge at (renamed set), or at edge at or later; checked against the
  // group's rename edges once it reaches the port. Placed is set when dec_ready already told.
  typedef struct packed {
    longint at;
    int     group_id;
    bit     renamed;
    bit     placed;
  } context_doubt_t;

  // a tag in the free list, usable by a rename at an edge after ready_edge
  typedef struct packed {
    logic [7:0] tag;
    longint     ready_edge;
  } free_entry_t;

  function automatic int lane_kind(logic [107:0] uop, int i);
    return int'(uop[18*i+15 +: 2]);
  endfunction

  function automatic bit lane_valid(logic [107:0] uop, int i);
    return uop[18*i+17];
  endfunction

  function automatic logic [4:0] lane_dst(logic [107:0] uop, int i);
    return uop[18*i+10 +: 5];
  endfunction

  function automatic int group_need(logic [107:0] uop);
    int n = 0;
    for (int i = 0; i < LANES; i++)
      if (lane_valid(uop, i) && lane_dst(uop, i) != 0)
        n++;
    return n;
  endfunction

  // lowest valid lane with a checkpoint kind, -1 when none
  function automatic int group_ckpt_lane(logic [107:0] uop);
    for (int i = 0; i < LANES; i++)
      if (lane_valid(uop, i) && lane_kind(uop, i) != KIND_NONE)
        return i;
    return -1;
  endfunction

  function automatic string kind_name(int kind);
    case (kind)
      KIND_BRANCH:   return "branch";
      KIND_BEGIN:    return "begin";
      KIND_RUNAHEAD: return "runahead";
      default:       return "none";
    endcase
  endfunction

  function automatic string op_name(int op);
    case (op)
      OP_BRANCH_ABORT:  return "branch-abort";
      OP_TX_ABORT:      return "tx-abort";
      OP_RUNAHEAD_EXIT: return "runahead-exit";
      OP_EXCEPTION:     return "exception";
      OP_COMMIT:        return "commit";
      OP_RELEASE:       return "release";
      OP_CONFIG:        return "config";
      default:          return "illegal-opcode";
    endcase
  endfunction

  class slot_state;
    bit           live;
    int           kind;
    bit           transaction_class;
    longint       rho_lo;
    longint       rho_hi;
    longint       freed_edge;
    longint       seq_lo;
    longint       seq_hi;
    int           ctx_index;
    int           record_inst[8];
    longint       pos;
    logic [255:0] image;
    longint       hist;
    int           group_id;
    bit           delivered;

    function new();
      live = 0;
      transaction_class = 0;
      freed_edge = NEVER;
      ctx_index = -1;
      image = '0;
      group_id = 0;
      delivered = 0;
    endfunction
  endclass

  class context_state;
    bit         active;
    int         inst;
    int         kind;
    int         slot;
    bit [255:0] pins;
    longint     freed_edge;

    function new();
      active = 0;
      inst = 0;
      freed_edge = NEVER;
    endfunction
  endclass

  class ckpt_model;

    int           pin_contexts;
    int           verbose;
    bit           strict_order;
    bit           late_unpin_allowed;
    bit [255:0]   late_pins;
    longint       late_pins_edge;
    int           stat_late_unpin;
    int           stat_out_of_order;
    int           errors;
    string        first_error;

    longint       now;
    bit           in_reset;
    longint       reset_low_edge;
    longint       reset_high_edge;

    logic [255:0] live_map;
    logic [255:0] ret_map;
    bit           live_corrupt;
    bit           ret_corrupt;

    longint       alloc_total;
    longint       commit_total;

    free_entry_t  free_list[$];
    bit [255:0]   held;
    bit [255:0]   draining;
    longint       drain_from[256];
    longint       drain_owed;
    alloc_t       alloc_log[$];
    lane_t        inflight[$];

    group_t       pending[$];
    int           group_counter;
    bit           head_valid;
    int           head_id;
    port_sample_t head_sample;
    longint       last_rho_lo;
    longint       last_rho_hi;

    slot_state    slots[64];
    int           tx_slots;
    int           tx_slots_prev;
    longint       tx_change_edge;
    bit [7:0]     enables;
    bit [7:0]     enables_prev;
    longint       enable_change_edge;

    context_state ctx[8];
    int           ctx_inst_counter;

    longint       branch_count_lo;
    longint       branch_count_hi;

    bit           cmd_pending;
    logic [31:0]  cmd_pending_data;
    longint       cmd_pending_edge;
    bit           exp_err_cmd[longint];
    bit           exp_err_parity[longint];
    longint       ret_low_until;
    longint       last_abort_edge;
    longint       last_abort_opcode_edge;
    longint       last_config_edge;
    longint       last_retire_edge;
    bit           abort_measured;
    int           abort_accept_limit;

    port_sample_t prev;
    bit           prev_valid;

    int           tags_high_run;
    int           tags_low_run;
    int           stall_run;
    int           stall_group;

    bit           abort_opcode_at[longint];
    bit           legal_abort_at[longint];
    context_doubt_t context_doubts[$];
    longint       squash_log[$];

    // statistics
    int           stat_groups;
    int           stat_lanes;
    int           stat_ckpt[4];
    int           stat_cmd_legal[16];
    int           stat_cmd_illegal[16];
    int           stat_discarded;
    int           stat_parity;
    int           stat_tags_high;
    int           stat_context_high;
    int           stat_context_settled;
    int           stat_context_placed;
    int           stat_context_open;
    int           stat_held;
    int           stat_drained;
    int           stat_passed_restore;
    int           stat_retired;
    int           stat_first_cycle[3];
    int           max_abort_latency;
    int           abort_latency_samples;

    function new();
      foreach (slots[i])
        slots[i] = new();
      foreach (ctx[i])
        ctx[i] = new();
      pin_contexts = 0;
      verbose = 0;
      late_unpin_allowed = 1;
      errors = 0;
      first_error = "";
      now = 0;
      in_reset = 1;
      reset_low_edge = 1;
      reset_high_edge = NEVER;
      prev = '0;
      prev_valid = 0;
      head_sample = '0;
      cmd_pending_data = '0;
      cmd_pending_edge = NEVER;
      abort_accept_limit = 0;
      max_abort_latency = 0;
      abort_latency_samples = 0;
      reset_state();
    endfunction

    function void fail(string msg);
      errors++;
      if (errors == 1)
        first_error = $sformatf("edge %0d: %s", now, msg);
      $display("MISMATCH edge %0d: %s", now, msg);
    endfunction

    function void note(string msg);
      if (verbose > 0)
        $display("model edge %0d: %s", now, msg);
    endfunction

    // state after reset

    function void reset_state();
      live_map = '0;
      for (int r = 0; r < 32; r++)
        live_map[8*r +: 8] = 8'(r);
      ret_map = live_map;
      live_corrupt = 0;
      ret_corrupt = 0;
      alloc_total = 0;
      commit_total = 0;
      free_list.delete();
      for (int t = 32; t < 256; t++)
        free_list.push_back('{tag: 8'(t), ready_edge: NEVER});
      held = '0;
      draining = '0;
      late_pins = '0;
      late_pins_edge = NEVER;
      drain_owed = 0;
      alloc_log.delete();
      inflight.delete();
      pending.delete();
      head_valid = 0;
      last_rho_lo = NEVER;
      last_rho_hi = NEVER;
      foreach (slots[i]) begin
        slots[i].live = 0;
        slots[i].freed_edge = NEVER;
        slots[i].delivered = 0;
      end
      tx_slots = pin_contexts;
      tx_slots_prev = pin_contexts;
      tx_change_edge = NEVER;
      enables = 8'((1 << pin_contexts) - 1);
      enables_prev = enables;
      enable_change_edge = NEVER;
      foreach (ctx[i]) begin
        ctx[i].active = 0;
        ctx[i].pins = '0;
        ctx[i].freed_edge = NEVER;
      end
      branch_count_lo = 0;
      branch_count_hi = 0;
      cmd_pending = 0;
      exp_err_cmd.delete();
      exp_err_parity.delete();
      ret_low_until = NEVER;
      last_abort_edge = NEVER;
      last_abort_opcode_edge = NEVER;
      last_config_edge = NEVER;
      last_retire_edge = NEVER;
      abort_measured = 1;
      tags_high_run = 0;
      tags_low_run = 0;
      stall_run = 0;
      stall_group = -1;
      abort_opcode_at.delete();
      legal_abort_at.delete();
      settle_discarded_doubts();
      squash_log.delete();
    endfunction

    // slot and context views

    function int tx_at(longint rho);
      return (rho >= tx_change_edge) ? tx_slots : tx_slots_prev;
    endfunction

    function bit enabled_at(longint rho, int c);
      return (rho >= enable_change_edge) ? enables[c] : enables_prev[c];
    endfunction

    function bit is_branch_class(int s, int t);
      return s <= 63 - t;
    endfunction

    // a slot that a rename at edge rho still sees as live
    function bit live_at(int s, longint rho);
      return slots[s].live || slots[s].freed_edge > rho;
    endfunction

    function bit slot_free_at(int s, longint rho);
      return !slots[s].live && slots[s].freed_edge <= rho;
    endfunction

    function int lowest_free_slot(bit branch, longint rho);
      int t = tx_at(rho);
      for (int s = 0; s < 64; s++)
        if (is_branch_class(s, t) == branch && slot_free_at(s, rho))
          return s;
      return -1;
    endfunction

    function int lowest_free_context(longint rho);
      for (int c = 0; c < pin_contexts; c++)
        if (!ctx[c].active && ctx[c].freed_edge <= rho && enabled_at(rho, c))
          return c;
      return -1;
    endfunction

    // 0: certainly free to go, 1: certainly waits, 2: depends on discarded renames
    function int branch_span_state(longint rho);
      int state = 0;
      for (int s = 0; s < 64; s++) begin
        if (slots[s].kind != KIND_BRANCH || !live_at(s, rho))
          continue;
        if (branch_count_lo - slots[s].seq_hi >= 127)
          return 1;
        if (branch_count_hi - slots[s].seq_lo >= 127)
          state = 2;
      end
      return state;
    endfunction

    function bit context_in_record(int s, int c);
      return ctx[c].active && slots[s].record_inst[c] == ctx[c].inst;
    endfunction

    function bit [255:0] active_pins();
      bit [255:0] p = '0;
      for (int c = 0; c < 8; c++)
        if (ctx[c].active)
          p |= ctx[c].pins;
      return p;
    endfunction

    function int count_ready_free(longint rho);
      int n = 0;
      foreach (free_list[i])
        if (free_list[i].ready_edge < rho)
          n++;
      return n;
    endfunction

    // draining order and rate are free; at least one tag a cycle with no retire group in T1 is assumed
    function bit drain_certain();
      return draining == 0 || (drain_owed <= 0 && now - last_retire_edge >= 3);
    endfunction

    function int free_lower(longint rho);
      return count_ready_free(rho) + (drain_certain() ? $countones(draining) : 0);
    endfunction

    function int free_upper();
      return free_list.size() + $countones(draining);
    endfunction

    // whether group g could go at edge rho, tags aside
    function bit ckpt_resources_ok(logic [107:0] uop, longint rho);
      int ck = group_ckpt_lane(uop);
      int kind;
      if (ck < 0)
        return 1;
      kind = lane_kind(uop, ck);
      if (kind == KIND_BRANCH)
        return lowest_free_slot(1, rho) >= 0 && branch_span_state(rho) == 0;
      if (pin_contexts == 0)
        return 1;
      return lowest_free_slot(0, rho) >= 0 && lowest_free_context(rho) >= 0;
    endfunction

    function int free_transaction_slots(longint rho);
      int t = tx_at(rho);
      int n = 0;
      for (int s = 0; s < 64; s++)
        if (!is_branch_class(s, t) && slot_free_at(s, rho))
          n++;
      return n;
    endfunction

    function int free_contexts(longint rho);
      int n = 0;
      for (int c = 0; c < pin_contexts; c++)
        if (!ctx[c].active && ctx[c].freed_edge <= rho && enabled_at(rho, c))
          n++;
      return n;
    endfunction

    function bit takes_context(logic [107:0] uop);
      int ck = group_ckpt_lane(uop);
      return ck >= 0 && lane_kind(uop, ck) != KIND_BRANCH;
    endfunction

    // a begin or runahead entry at the head of D that finds no transaction slot or no context at edge rho,
    // after taken begins renamed out of sight; before the context count is known every context is free
    function bit context_wait(logic [107:0] uop, longint rho, int taken);
      if (!takes_context(uop) || pin_contexts == 0)
        return 0;
      return free_transaction_slots(rho) <= taken || free_contexts(rho) <= taken;
    endfunction

    // whether a group may have been renamed at edge rho, erring towards yes
    function bit could_rename(logic [107:0] uop, longint rho);
      int ck = group_ckpt_lane(uop);
      if (group_need(uop) > free_upper())
        return 0;
      if (ck >= 0 && lane_kind(uop, ck) == KIND_BRANCH)
        return lowest_free_slot(1, rho) >= 0 && branch_span_state(rho) != 1;
      return !context_wait(uop, rho, 0);
    endfunction

    // squash and restore

    function void squash_after(longint pos);
      lane_t keep[$];
      squash_log.push_back(pos);
      foreach (inflight[i])
        if (inflight[i].pos <= pos)
          keep.push_back(inflight[i]);
      inflight = keep;
    endfunction

    function void free_slot(int s, longint cmd_edge);
      slots[s].live = 0;
      slots[s].freed_edge = cmd_edge + 2;
    endfunction

    function void drop_context(int c, longint cmd_edge);
      ctx[c].active = 0;
      ctx[c].pins = '0;
      ctx[c].freed_edge = cmd_edge + 2;
    endfunction

    // tags allocated at or after index go back to the head of the free list in allocation order
    function int return_allocations(longint index, longint cmd_edge);
      free_entry_t back[$];
      alloc_t keep[$];
      foreach (alloc_log[i]) begin
        if (alloc_log[i].index >= index)
          back.push_back('{tag: alloc_log[i].tag, ready_edge: cmd_edge + 2});
        else
          keep.push_back(alloc_log[i]);
      end
      alloc_log = keep;
      for (int i = back.size() - 1; i >= 0; i--)
        free_list.push_front(back[i]);
      return back.size();
    endfunction

    function void trim_log();
      longint floor = commit_total;
      foreach (slots[s])
        if (slots[s].live && slots[s].hist < floor)
          floor = slots[s].hist;
      while (alloc_log.size() > 0 && alloc_log[0].index < floor)
        void'(alloc_log.pop_front());
    endfunction

    // the 280-bit word as read through the fault mask: map and parity bits only
    function void read_slot(int s, logic [27:0] mask, output logic [255:0] map, output bit mismatch);
      logic [279:0] word;
      word = '0;
      word[255:0] = slots[s].image;
      for (int k = 0; k < 8; k++)
        word[272+k] = ^slots[s].image[32*k +: 32];
      if (mask[19:4] != 0)
        fail($sformatf("fault mask %h reaches the head or history bits", mask));
      for (int b = 0; b < 10; b++)
        word[28*b +: 28] ^= mask;
      map = word[255:0];
      mismatch = 0;
      for (int k = 0; k < 8; k++)
        if ((^map[32*k +: 32]) != word[272+k])
          mismatch = 1;
      map[7:0] = 8'd0;
    endfunction

    function void restore_from_slot(int s, longint cmd_edge, logic [27:0] mask, bit with_retirement);
      logic [255:0] map;
      bit mismatch;
      int back;
      longint expected_back = alloc_total - slots[s].hist;
      read_slot(s, mask, map, mismatch);
      exp_err_parity[cmd_edge + 3] = mismatch;
      if (mismatch)
        stat_parity++;
      back = return_allocations(slots[s].hist, cmd_edge);
      if (back != expected_back)
        fail($sformatf("restore of slot %0d returns %0d tags but the counts give %0d", s, back, expected_back));
      alloc_total = slots[s].hist;
      live_map = map;
      live_corrupt = (mask != 0);
      if (with_retirement) begin
        ret_map = map;
        ret_corrupt = (mask != 0);
        commit_total = slots[s].hist;
        stat_passed_restore++;
      end
      note($sformatf("restore slot %0d, %0d tags back, parity %0d", s, back, mismatch));
    endfunction

    // commands

    // -1: allocation edge unknown, 0: not live for a command at edge e, 1: live
    function int named_live(int s, longint e);
      if (!slots[s].live)
        return 0;
      if (slots[s].rho_hi <= e - 1)
        return 1;
      if (slots[s].rho_lo >= e)
        return 0;
      return -1;
    endfunction

    // a renamed group may hide behind a visible one in the dispatch register and take a branch number
    function void flush_for_abort(longint e, bit queue_busy);
      if (queue_busy && pending.size() > 0 && group_ckpt_lane(pending[0].uop) >= 0 &&
          lane_kind(pending[0].uop, group_ckpt_lane(pending[0].uop)) == KIND_BRANCH)
        branch_count_hi++;
      if (head_valid) begin
        head_valid = 0;
        stat_discarded++;
      end
      stat_discarded += pending.size();
      pending.delete();
      settle_discarded_doubts();
      legal_abort_at[e] = 1;
      last_abort_edge = e;
      abort_measured = 0;
    endfunction

    function void check_order(int b, int x, bit by_rule);
      bit by_order = slots[x].pos > slots[b].pos;
      if (by_rule != by_order)
        fail($sformatf("slot order rule and program order disagree for slots %0d and %0d", b, x));
    endfunction

    function void do_branch_abort(int b, longint e, logic [27:0] mask);
      bit [7:0] dropped = '0;
      for (int x = 0; x < 64; x++) begin
        bit younger;
        if (x == b || !slots[x].live)
          continue;
        if (slots[x].kind == KIND_BRANCH) begin
          longint d = (slots[x].seq_lo - slots[b].seq_lo) & 255;
          younger = d >= 1 && d <= 127;
        end else begin
          younger = !context_in_record(b, slots[x].ctx_index);
        end
        check_order(b, x, younger);
        if (younger) begin
          if (slots[x].kind != KIND_BRANCH)
            dropped[slots[x].ctx_index] = 1;
          free_slot(x, e);
        end
      end
      for (int c = 0; c < 8; c++)
        if (dropped[c]) begin
          if ((held & ctx[c].pins) != 0)
            fail($sformatf("context %0d dropped by a branch abort pins held tags", c));
          drop_context(c, e);
        end
      free_slot(b, e);
      squash_after(slots[b].pos);
      restore_from_slot(b, e, mask, 0);
    endfunction

    function void do_context_abort(int t, longint e, logic [27:0] mask);
      int c = slots[t].ctx_index;
      bit [7:0] dropped = '0;
      bit [255:0] dropped_pins = '0;
      bit passed = commit_total > slots[t].hist;
      longint a = alloc_total & 255;
      longint m = commit_total & 255;
      longint h = slots[t].hist & 255;
      if ((((a - m) & 255) < ((a - h) & 255)) != passed)
        fail("retirement test of the counts disagrees with program order");
      dropped[c] = 1;
      for (int x = 0; x < 64; x++) begin
        bit younger;
        if (x == t || !slots[x].live)
          continue;
        younger = context_in_record(x, c);
        check_order(t, x, younger);
        if (younger) begin
          if (slots[x].kind != KIND_BRANCH)
            dropped[slots[x].ctx_index] = 1;
          free_slot(x, e);
        end
      end
      for (int d = 0; d < 8; d++)
        if (dropped[d]) begin
          dropped_pins |= ctx[d].pins;
          drop_context(d, e);
        end
      note($sformatf("context abort slot %0d context %0d dropped %b passed %0d", t, c, dropped, passed));
      held &= ~dropped_pins;
      free_slot(t, e);
      squash_after(slots[t].pos);
      restore_from_slot(t, e, mask, passed);
    endfunction

    function void do_exception(longint e);
      int back;
      longint expected_back = alloc_total - commit_total;
      for (int x = 0; x < 64; x++)
        if (slots[x].live)
          free_slot(x, e);
      for (int c = 0; c < 8; c++)
        if (ctx[c].active)
          drop_context(c, e);
      start_drain(held, e);
      held = '0;
      inflight.delete();
      back = return_allocations(commit_total, e);
      if (back != expected_back)
        fail($sformatf("exception returns %0d tags but the counts give %0d", back, expected_back));
      alloc_total = commit_total;
      live_map = ret_map;
      live_corrupt = ret_corrupt;
      exp_err_parity[e + 3] = 0;
    endfunction

    function void start_drain(bit [255:0] tags, longint e);
      if (tags == 0)
        return;
      if (drain_owed < 0)
        drain_owed = 0;
      drain_owed += $countones(tags) + 3;
      draining |= tags;
      note($sformatf("drain of %0d tags from edge %0d, %0d owed", $countones(tags), e, drain_owed));
      for (int t = 0; t < 256; t++)
        if (tags[t])
          drain_from[t] = e + 1;
      stat_drained += $countones(tags);
    endfunction

    function void do_commit(int t, longint e);
      int c = slots[t].ctx_index;
      bit [255:0] release_tags;
      late_pins = ctx[c].pins;
      late_pins_edge = e + 1;
      free_slot(t, e);
      drop_context(c, e);
      release_tags = held & ~active_pins();
      held &= ~release_tags;
      start_drain(release_tags, e);
    endfunction

    function void process_command(logic [31:0] data, longint e, logic [27:0] mask, bit queue_busy);
      int op = int'(data[31:28]);
      int s = int'(data[5:0]);
      int live;
      bit legal = 0;
      string why = "";
      if (op >= 1 && op <= 6 && op != OP_EXCEPTION) begin
        live = named_live(s, e);
        if (live < 0) begin
          fail($sformatf("%s names slot %0d whose allocation edge is uncertain", op_name(op), s));
          live = 0;
        end
      end

      // class and kind as recorded at allocation; a later configuration moves only free slots
      case (op)
        OP_BRANCH_ABORT, OP_RELEASE: begin
          legal = live == 1 && !slots[s].transaction_class;
          why = live != 1 ? "slot not live" : "slot not of branch class";
        end
        OP_TX_ABORT, OP_COMMIT, OP_RUNAHEAD_EXIT: begin
          legal = live == 1 && slots[s].transaction_class &&
                  slots[s].kind == ((op == OP_RUNAHEAD_EXIT) ? KIND_RUNAHEAD : KIND_BEGIN);
          why = live != 1 ? "slot not live" : "slot of wrong class or context kind";
        end
        OP_EXCEPTION:
          legal = 1;
        OP_CONFIG: begin
          int t = int'(data[6:0]);
          bit any_live = 0;
          // a slot allocated at the command's own edge is already live in the flops it is checked against
          if (t >= 1 && t <= 63)
            for (int x = 0; x < 64; x++) begin
              int l = named_live(x, e + 1);
              if (l < 0)
                fail($sformatf("configuration while slot %0d has an uncertain allocation edge", x));
              if (l != 0)
                any_live = 1;
            end
          legal = !any_live && t >= 1 && t <= 63;
          why = any_live ? "slot live" : "transaction slot count out of range";
        end
        default:
          why = "reserved opcode";
      endcase

      exp_err_cmd[e + 2] = !legal;
      if (legal)
        stat_cmd_legal[op]++;
      else
        stat_cmd_illegal[op]++;
      note($sformatf("command %s slot %0d from edge %0d: %s", op_name(op), s, e, legal ? "legal" : why));
      if (!legal)
        return;

      case (op)
        OP_BRANCH_ABORT: begin
          flush_for_abort(e, queue_busy);
          do_branch_abort(s, e, mask);
        end
        OP_TX_ABORT, OP_RUNAHEAD_EXIT: begin
          flush_for_abort(e, queue_busy);
          do_context_abort(s, e, mask);
        end
        OP_EXCEPTION: begin
          flush_for_abort(e, queue_busy);
          do_exception(e);
        end
        OP_COMMIT:
          do_commit(s, e);
        OP_RELEASE:
          free_slot(s, e);
        OP_CONFIG: begin
          tx_slots_prev = tx_slots;
          tx_slots = int'(data[6:0]);
          tx_change_edge = e + 2;
          enables_prev = enables;
          enables = data[15:8] & 8'((1 << pin_contexts) - 1);
          enable_change_edge = e + 2;
          last_config_edge = e;
        end
        default: ;
      endcase
      trim_log();
    endfunction

    // rename of the group that has just reached the dispatch port

    function void process_rename(port_sample_t s);
      group_t g;
      longint lo, hi, rho_min, rho_max;
      logic [255:0] map;
      logic [255:0] image;
      int ck, kind, slot, fifo_used;
      longint need_edge, drain_need;
      bit [255:0] group_tags;
      bit [255:0] drain_used;
      longint hist;
      int new_ctx;
      bit [255:0] new_pins;
      string where;

      if (pending.size() == 0) begin
        fail("dispatch shows a group that decode never delivered or that an abort discarded");
        return;
      end
      g = pending.pop_front();
      stat_groups++;
      where = $sformatf("group %0d (accepted at edge %0d)", g.id, g.accept_edge);

      lo = g.accept_edge + 1;
      if (last_rho_lo != NEVER && last_rho_lo + 1 > lo)
        lo = last_rho_lo + 1;
      if (last_abort_edge != NEVER && g.accept_edge > last_abort_edge && last_abort_edge + 3 > lo)
        lo = last_abort_edge + 3;
      if (reset_high_edge != NEVER && reset_high_edge + 1 > lo)
        lo = reset_high_edge + 1;
      hi = now - 1;
      if (!prev_valid || !prev.disp_valid)
        if (now - 1 > lo)
          lo = now - 1;
      if (lo > hi) begin
        fail($sformatf("%s is at dispatch before it could have been renamed (earliest edge %0d)", where, lo));
        lo = hi;
      end

      // allocation: any tag in the free list or waiting to drain; free-list order is checked only on request,
      // since the tag a lane gets is the implementation's choice
      ck = group_ckpt_lane(g.uop);
      fifo_used = 0;
      need_edge = NEVER;
      drain_need = NEVER;
      group_tags = '0;
      drain_used = '0;
      for (int i = 0; i < LANES; i++) begin
        logic [7:0] tag;
        int at = -1;
        if (!lane_valid(g.uop, i) || lane_dst(g.uop, i) == 0)
          continue;
        tag = s.disp_uop[32*i+16 +: 8];
        if (group_tags[tag] || tag == 0)
          fail($sformatf("%s lane %0d gets tag %0d twice or tag 0", where, i, tag));
        group_tags[tag] = 1;
        foreach (free_list[k])
          if (free_list[k].tag == tag) begin
            at = k;
            break;
          end
        if (at >= 0) begin
          if (at != 0)
            stat_out_of_order++;
          if (at != 0 && strict_order)
            fail($sformatf("%s lane %0d gets tag %0d, expected the free-list head %0d or a drained tag",
                           where, i, tag, free_list[0].tag));
          if (free_list[at].ready_edge > need_edge)
            need_edge = free_list[at].ready_edge;
          free_list.delete(at);
          fifo_used++;
        end else if (draining[tag]) begin
          drain_used[tag] = 1;
          if (drain_from[tag] > drain_need)
            drain_need = drain_from[tag];
        end else begin
          fail($sformatf("%s lane %0d gets tag %0d, which is neither free nor waiting to drain", where, i, tag));
        end
      end

      // checkpoint kind, slot and the edges at which the DUT may have renamed it
      kind = ck >= 0 ? lane_kind(g.uop, ck) : KIND_NONE;
      slot = int'(s.disp_ckpt_slot);
      if (s.disp_ckpt_valid != (ck >= 0))
        fail($sformatf("%s disp_ckpt_valid %0d, expected %0d", where, s.disp_ckpt_valid, ck >= 0));
      if (kind != KIND_NONE && kind != KIND_BRANCH && pin_contexts == 0)
        learn_contexts(slot);

      rho_min = NEVER;
      rho_max = NEVER;
      for (longint r = lo; r <= hi; r++) begin
        if (r <= need_edge || r <= drain_need)
          continue;
        if (kind != KIND_NONE) begin
          if (lowest_free_slot(kind == KIND_BRANCH, r) != slot)
            continue;
          if (kind == KIND_BRANCH && branch_span_state(r) == 1)
            continue;
          if (kind != KIND_BRANCH && lowest_free_context(r) < 0)
            continue;
        end
        if (rho_min == NEVER)
          rho_min = r;
        rho_max = r;
      end
      if (rho_min == NEVER) begin
        if (kind != KIND_NONE)
          fail($sformatf("%s takes %s slot %0d; lowest free slot of its class at edges %0d..%0d: %0d..%0d, contexts %0d..%0d, span %0d, tags ready after %0d, drained after %0d",
                         where, kind_name(kind), slot, lo, hi, lowest_free_slot(kind == KIND_BRANCH, lo),
                         lowest_free_slot(kind == KIND_BRANCH, hi), lowest_free_context(lo), lowest_free_context(hi),
                         branch_span_state(hi), need_edge, drain_need));
        else
          fail($sformatf("%s renamed at edges %0d..%0d with tags that enter the free list after edge %0d",
                         where, lo, hi, need_edge > drain_need ? need_edge : drain_need));
        rho_min = hi;
        rho_max = hi;
      end
      settle_context_doubts(g.id, rho_min, rho_max);

      // abort latency: edge loading the first group renamed on the restored map
      if (!abort_measured && g.accept_edge > last_abort_edge) begin
        abort_measured = 1;
        if (rho_min == rho_max && g.accept_edge <= last_abort_edge + abort_accept_limit &&
            group_need(g.uop) <= count_ready_free(last_abort_edge + 3) &&
            ckpt_resources_ok(g.uop, last_abort_edge + 3)) begin
          int lat = int'(rho_min - last_abort_edge);
          abort_latency_samples++;
          if (lat > max_abort_latency)
            max_abort_latency = lat;
        end
      end

      // expected lanes
      map = live_map;
      image = '0;
      hist = alloc_total;
      new_ctx = -1;
      new_pins = '0;
      for (int i = 0; i < LANES; i++) begin
        logic [31:0] got = s.disp_uop[32*i +: 32];
        logic [4:0] src1 = g.uop[18*i +: 5];
        logic [4:0] src2 = g.uop[18*i+5 +: 5];
        logic [4:0] dst = g.uop[18*i+10 +: 5];
        logic [7:0] exp_src1, exp_src2, exp_old, exp_new;
        if (!lane_valid(g.uop, i)) begin
          if (s.disp_lane_valid[i] || got != 0)
            fail($sformatf("%s empty lane %0d: lane valid %0d, fields %h, expected zeros",
                           where, i, s.disp_lane_valid[i], got));
          continue;
        end
        exp_src1 = (src1 == 0) ? 8'd0 : map[8*src1 +: 8];
        exp_src2 = (src2 == 0) ? 8'd0 : map[8*src2 +: 8];
        exp_old = (dst == 0) ? 8'd0 : map[8*dst +: 8];
        exp_new = (dst == 0) ? 8'd0 : got[23:16];
        if (!s.disp_lane_valid[i] || got != {exp_old, exp_new, exp_src2, exp_src1})
          fail($sformatf("%s lane %0d (dst r%0d src r%0d r%0d): got valid %0d old %0d dst %0d src2 %0d src1 %0d, expected old %0d dst %0d src2 %0d src1 %0d",
                         where, i, dst, src2, src1, s.disp_lane_valid[i], got[31:24], got[23:16], got[15:8], got[7:0],
                         exp_old, exp_new, exp_src2, exp_src1));
        if (dst != 0) begin
          map[8*dst +: 8] = exp_new;
          inflight.push_back('{pos: g.pos_base + i, alloc_index: alloc_total, group_id: g.id, dst: dst,
                               new_tag: exp_new, old_tag: exp_old, dispatched: 0});
          alloc_log.push_back('{index: alloc_total, tag: exp_new});
          alloc_total++;
          stat_lanes++;
          for (int c = 0; c < 8; c++)
            if (ctx[c].active)
              ctx[c].pins[exp_new] = 1;
          if (ck >= 0 && i > ck)
            new_pins[exp_new] = 1;
        end
        if (i == ck) begin
          image = map;
          hist = alloc_total;
        end
      end
      live_map = map;

      draining &= ~drain_used;

      // checkpoint
      if (ck >= 0) begin
        slot_state st = slots[slot];
        stat_ckpt[kind]++;
        st.live = 1;
        st.kind = kind;
        st.transaction_class = !is_branch_class(slot, tx_at(rho_min));
        if (st.transaction_class != (kind != KIND_BRANCH))
          fail($sformatf("%s %s slot %0d is outside its class under the split at edge %0d",
                         where, kind_name(kind), slot, rho_min));
        st.rho_lo = rho_min;
        st.rho_hi = rho_max;
        st.pos = g.pos_base + ck;
        st.image = image;
        st.hist = hist;
        st.group_id = g.id;
        st.delivered = 0;
        st.ctx_index = -1;
        for (int c = 0; c < 8; c++)
          st.record_inst[c] = ctx[c].active ? ctx[c].inst : -1;
        if (kind == KIND_BRANCH) begin
          st.seq_lo = branch_count_lo;
          st.seq_hi = branch_count_hi;
          branch_count_lo++;
          branch_count_hi++;
        end else begin
          new_ctx = lowest_free_context(rho_min);
          if (new_ctx < 0) begin
            fail($sformatf("%s begins a context with none free", where));
            new_ctx = 0;
          end
          st.ctx_index = new_ctx;
          ctx[new_ctx].active = 1;
          ctx[new_ctx].inst = ++ctx_inst_counter;
          ctx[new_ctx].kind = kind;
          ctx[new_ctx].slot = slot;
          ctx[new_ctx].pins = new_pins;
          for (int r = 0; r < 32; r++)
            ctx[new_ctx].pins[image[8*r +: 8]] = 1;
        end
        note($sformatf("%s %s slot %0d at edges %0d..%0d, context %0d, hist %0d",
                       where, kind_name(kind), slot, rho_min, rho_max, new_ctx, hist));
      end

      last_rho_lo = rho_min;
      last_rho_hi = rho_max;
      head_valid = 1;
      head_id = g.id;
      head_sample = s;
    endfunction

    function void learn_contexts(int slot);
      if (slot < 56 || slot > 60) begin
        fail($sformatf("first transaction slot after reset is %0d; the context count must be 4 to 8", slot));
        return;
      end
      pin_contexts = 64 - slot;
      tx_slots = pin_contexts;
      tx_slots_prev = pin_contexts;
      enables = 8'((1 << pin_contexts) - 1);
      enables_prev = enables;
      $display("model: %0d pin contexts", pin_contexts);
    endfunction

    function void deliver_head();
      foreach (inflight[i])
        if (inflight[i].group_id == head_id)
          inflight[i].dispatched = 1;
      foreach (slots[x])
        if (slots[x].live && slots[x].group_id == head_id)
          slots[x].delivered = 1;
      head_valid = 0;
    endfunction

    // retire group accepted at edge k

    function void process_retire(logic [125:0] uop, longint k);
      bit [255:0] pinned = active_pins();
      int nonidle = 0;
      for (int i = 0; i < LANES; i++) begin
        logic [20:0] lane = uop[21*i +: 21];
        logic [4:0] ldst = lane[4:0];
        logic [7:0] new_tag = lane[12:5];
        logic [7:0] old_tag = lane[20:13];
        if (ldst == 0)
          continue;
        nonidle++;
        if (inflight.size() == 0 || !inflight[0].dispatched || inflight[0].dst != ldst ||
            inflight[0].new_tag != new_tag || inflight[0].old_tag != old_tag) begin
          fail($sformatf("retire lane %0d {old %0d new %0d r%0d} is not the oldest dispatched lane", i,
                         old_tag, new_tag, ldst));
          return;
        end
        void'(inflight.pop_front());
        commit_total++;
        stat_retired++;
        ret_map[8*ldst +: 8] = new_tag;
        if (pinned[old_tag]) begin
          held[old_tag] = 1;
          stat_held++;
        end else if (late_unpin_allowed && k == late_pins_edge && late_pins[old_tag]) begin
          // held a cycle late against the committed context, then drained
          bit [255:0] one = '0;
          one[old_tag] = 1;
          start_drain(one, k);
          stat_late_unpin++;
        end else begin
          free_list.push_back('{tag: old_tag, ready_edge: k + 2});
        end
      end
      if (nonidle > 0)
        last_retire_edge = k;
      trim_log();
    endfunction

    // tag conservation: the map, the old tags of renamed lanes not yet retired (in flight), held tags,
    // tags waiting to drain and the free list cover every tag exactly once

    function void check_conservation();
      int owner[256];
      string part[256];
      if (live_corrupt || ret_corrupt)
        return;
      foreach (owner[t])
        owner[t] = 0;
      for (int r = 0; r < 32; r++) begin
        owner[live_map[8*r +: 8]]++;
        part[live_map[8*r +: 8]] = "map";
      end
      foreach (inflight[i]) begin
        owner[inflight[i].old_tag]++;
        part[inflight[i].old_tag] = "in flight";
      end
      for (int t = 0; t < 256; t++) begin
        if (held[t]) begin
          owner[t]++;
          part[t] = "held";
        end
        if (draining[t]) begin
          owner[t]++;
          part[t] = "draining";
        end
      end
      foreach (free_list[i]) begin
        owner[free_list[i].tag]++;
        part[free_list[i].tag] = "free";
      end
      for (int t = 0; t < 256; t++)
        if (owner[t] != 1) begin
          fail($sformatf("tag %0d owned %0d times (last as %s): free %0d held %0d draining %0d in flight %0d",
                         t, owner[t], part[t], free_list.size(), $countones(held), $countones(draining),
                         inflight.size()));
          return;
        end
      if ((held & ~active_pins()) != 0)
        fail("a held tag is pinned by no active context");
      if (alloc_total - commit_total != inflight.size())
        fail($sformatf("alloc count %0d - commit count %0d != %0d lanes in flight", alloc_total, commit_total,
                       inflight.size()));
    endfunction

    // whether D can hold count groups in the cycle that ends at edge x, given dec_ready of that cycle
    function bit decode_holds(int count, longint x);
      if (count < 0 || count > 2)
        return 0;
      if (!prev_valid || !prev.rst_n || x < reset_high_edge + 2)
        return 1;
      return prev.dec_ready == (count < 2);
    endfunction

    // err_context of the cycle that ends at edge now-1. The group that reached the dispatch port at this
    // step may have left D at that edge (or_clear). The oldest group not yet seen may be waiting in D or
    // may already sit behind the port group, and then the next one is the head of D. Each place leaves a
    // different number of groups in D, so dec_ready of that cycle rules places out, and the flag is
    // checked exactly (placed) when the places left expect the same value.
    function void check_context_flag(port_sample_t s, bit renamed_now);
      longint x = now - 1;
      bit or_clear = renamed_now && last_rho_hi == x;
      bit hold = abort_opcode_at.exists(x - 1) || legal_abort_at.exists(x - 2);
      bit waiting = 0;
      bit renamed = 0;
      bit hidden = 0;
      if (s.err_context)
        stat_context_high++;
      if (hold || (renamed_now && last_rho_lo == x)) begin
        if (s.err_context)
          fail("err_context high with no begin waiting at the head of D");
        return;
      end
      if (pending.size() > 0 && pending[0].accept_edge <= x - 1)
        waiting = context_wait(pending[0].uop, x, 0);
      hidden = s.disp_valid && pending.size() > 0 && pending[0].accept_edge <= x - 2 &&
               (!renamed_now || last_rho_lo <= x - 2) && could_rename(pending[0].uop, x - 1);
      if (hidden && pending.size() > 1 && pending[1].accept_edge <= x - 1)
        renamed = context_wait(pending[1].uop, x, takes_context(pending[0].uop));
      if ((!hidden || renamed == waiting) && (!or_clear || !waiting)) begin
        if (s.err_context != waiting)
          fail($sformatf("err_context %0d, expected %0d (%0d transaction slots and %0d contexts free at edge %0d)",
                         s.err_context, waiting, free_transaction_slots(x), free_contexts(x), x));
        return;
      end
      begin
        int ahead = 0;
        bit head_fits;
        bit clear_fits;
        bit port_fits;
        bit placed;
        bit in_decode;
        bit behind_port;
        foreach (pending[i])
          if (pending[i].accept_edge <= x - 1)
            ahead++;
        head_fits = decode_holds(ahead, x);
        clear_fits = or_clear && decode_holds(ahead + 1, x);
        port_fits = hidden && decode_holds(ahead - 1, x);
        placed = !(((head_fits && !waiting) || clear_fits || (port_fits && !renamed)) &&
                   ((head_fits && waiting) || (port_fits && renamed)));
        in_decode = (head_fits && s.err_context == waiting) || (clear_fits && !s.err_context);
        behind_port = port_fits && s.err_context == renamed;
        if (!in_decode && !behind_port) begin
          fail($sformatf("err_context %0d with dec_ready %0d fits neither a waiting nor a renamed group %0d",
                         s.err_context, prev.dec_ready, pending[0].id));
          return;
        end
        if (placed)
          stat_context_placed++;
        if (in_decode && behind_port)
          stat_context_open += !placed;
        else
          context_doubts.push_back('{at: x, group_id: pending[0].id, renamed: behind_port, placed: placed});
      end
    endfunction

    // the edges at which the flag says group id was renamed must overlap those that dispatch allows;
    // a group discarded by an abort is only held to the flag's own consistency
    function void settle_context_doubts(int id, longint rho_min, longint rho_max);
      context_doubt_t left[$];
      longint lo = rho_min;
      longint hi = rho_max;
      int n = 0;
      foreach (context_doubts[i]) begin
        context_doubt_t d = context_doubts[i];
        if (d.group_id != id) begin
          left.push_back(d);
          continue;
        end
        n += !d.placed;
        if (d.renamed && d.at - 1 < hi)
          hi = d.at - 1;
        if (!d.renamed && d.at > lo)
          lo = d.at;
      end
      context_doubts = left;
      if (n == 0)
        return;
      stat_context_settled += n;
      if (lo > hi)
        fail($sformatf("err_context says group %0d was renamed at edge %0d to %0d, but dispatch allows %0d to %0d",
                       id, lo, hi, rho_min, rho_max));
    endfunction

    function void settle_discarded_doubts();
      int ids[$];
      foreach (context_doubts[i])
        if (!(context_doubts[i].group_id inside {ids}))
          ids.push_back(context_doubts[i].group_id);
      foreach (ids[i])
        settle_context_doubts(ids[i], -64'sd1 <<< 40, 64'sd1 <<< 40);
    endfunction

    // err_tags: judged only after its inputs have been steady for a few edges

    function void update_tag_wait();
      bit high = 0;
      bit low = 0;
      if (pending.size() == 0) begin
        low = 1;
      end else begin
        int need = group_need(pending[0].uop);
        int need2 = need + (pending.size() > 1 ? group_need(pending[1].uop) : 0);
        if (inflight.size() > 0 || need2 <= free_lower(now))
          low = 1;
        if (!head_valid && need > free_upper() && inflight.size() == 0 && draining == 0 &&
            now - last_retire_edge >= 3 && now - last_abort_edge >= 5 &&
            pending[0].accept_edge <= now - 3 && ckpt_resources_ok(pending[0].uop, now))
          high = 1;
      end
      tags_high_run = high ? tags_high_run + 1 : 0;
      tags_low_run = low ? tags_low_run + 1 : 0;
    endfunction

    // a group at the head of D with everything it needs must move

    function void check_progress();
      group_t g;
      longint lo;
      bit ok;
      if (pending.size() == 0 || head_valid) begin
        stall_run = 0;
        return;
      end
      g = pending[0];

      // the first group after an abort reaches the dispatch register three edges after the command
      // an abort opcode in the command register, legal or not, may hold stage R for that cycle
      if (!abort_measured && last_abort_edge != NEVER && now == last_abort_edge + 4 &&
          last_abort_opcode_edge == last_abort_edge && g.accept_edge <= last_abort_edge + 2 && group_need(g.uop) <= free_lower(last_abort_edge + 3) &&
          ckpt_resources_ok(g.uop, last_abort_edge + 3))
        fail($sformatf("first group after the abort at edge %0d is not in the dispatch register by edge %0d",
                       last_abort_edge, last_abort_edge + 3));

      lo = g.accept_edge + 1;
      if (last_rho_hi != NEVER && last_rho_hi + 1 > lo)
        lo = last_rho_hi + 1;
      if (last_abort_edge != NEVER && last_abort_edge + 3 > lo)
        lo = last_abort_edge + 3;

      // a command at edge E frees a slot, span or context for a rename at E+2, not later
      if (group_ckpt_lane(g.uop) >= 0 && lo <= now - 2 && prev_valid && !prev.disp_valid &&
          now - last_abort_opcode_edge > 6 && now - last_config_edge > 6 &&
          group_need(g.uop) <= count_ready_free(now - 2) &&
          ckpt_resources_ok(g.uop, now - 1) && !ckpt_resources_ok(g.uop, now - 2))
        fail($sformatf("group %0d not renamed at edge %0d, the first edge its checkpoint resources allowed",
                       g.id, now - 1));

      ok = lo <= now - 1 && now - last_abort_opcode_edge > 6 && now - last_config_edge > 6 &&
           group_need(g.uop) <= free_lower(now - 1) && ckpt_resources_ok(g.uop, now - 1);
      if (!ok || stall_group != g.id) begin
        stall_run = ok ? 1 : 0;
        stall_group = g.id;
        return;
      end
      stall_run++;
      if (stall_run >= 4)
        fail($sformatf("group %0d waits in D although tags (%0d free, %0d needed), slots and contexts allow it",
                       g.id, free_lower(now - 1), group_need(g.uop)));
    endfunction

    // one call per rising edge, with the port values just before it

    function void step(port_sample_t s);
      now++;

      if (!s.rst_n) begin
        if (!in_reset) begin
          normal_step(s);
          in_reset = 1;
          reset_low_edge = now;
          reset_state();
        end else begin
          reset_checks(s);
        end
        prev = s;
        prev_valid = 1;
        return;
      end
      if (in_reset) begin
        reset_checks(s);
        in_reset = 0;
        reset_high_edge = now;
        reset_state();
        prev = s;
        prev_valid = 1;
        return;
      end
      normal_step(s);
      prev = s;
      prev_valid = 1;
    endfunction

    function void reset_checks(port_sample_t s);
      if (now >= reset_low_edge + 1 && (s.dec_ready || s.ret_ready || s.disp_valid))
        fail($sformatf("ready or valid high in reset: dec_ready %0d ret_ready %0d disp_valid %0d",
                       s.dec_ready, s.ret_ready, s.disp_valid));
      if (now >= reset_low_edge + 2 && (s.err_cmd || s.err_parity || s.err_tags || s.err_context))
        fail($sformatf("error flag high in reset: err_cmd %0d err_parity %0d err_tags %0d err_context %0d",
                       s.err_cmd, s.err_parity, s.err_tags, s.err_context));
    endfunction

    function void trace(port_sample_t s);
      string line = $sformatf("edge %0d:", now);
      if (s.dec_valid)
        line = {line, $sformatf(" dec%s %h", s.dec_ready ? "+" : "-", s.dec_uop)};
      if (s.disp_valid)
        line = {line, $sformatf(" disp%s lanes %b ckpt %0d/%0d %h", s.disp_ready ? "+" : "-", s.disp_lane_valid,
                                s.disp_ckpt_valid, s.disp_ckpt_slot, s.disp_uop)};
      if (s.ret_valid)
        line = {line, $sformatf(" ret%s %h", s.ret_ready ? "+" : "-", s.ret_uop)};
      if (s.cmd_valid)
        line = {line, $sformatf(" cmd %s %0d", op_name(int'(s.cmd_data[31:28])), s.cmd_data[5:0])};
      if (s.err_cmd || s.err_parity || s.err_tags || s.err_context)
        line = {line, $sformatf(" err c%0d p%0d t%0d x%0d", s.err_cmd, s.err_parity, s.err_tags, s.err_context)};
      $display("%s", line);
    endfunction

    function void normal_step(port_sample_t s);
      bit first_after_reset = (now == reset_high_edge + 1);
      bit renamed_now = 0;
      int unseen;
      if (verbose > 1)
        trace(s);
      if (drain_owed > $countones(draining) + 3)
        drain_owed = $countones(draining) + 3;
      if (draining == 0)
        drain_owed = 0;
      else if (last_retire_edge != now - 1)
        drain_owed--;

      // bench side of the handshakes
      if (prev_valid && prev.rst_n && !first_after_reset) begin
        if (prev.dec_valid && !prev.dec_ready && (!s.dec_valid || s.dec_uop != prev.dec_uop))
          fail("bench dropped or changed a decode group before dec_ready");
        if (prev.ret_valid && !prev.ret_ready && (!s.ret_valid || s.ret_uop != prev.ret_uop))
          fail("bench dropped or changed a retire group before ret_ready");
      end

      // flags and ready outputs
      begin
        bit e_cmd = exp_err_cmd.exists(now) ? exp_err_cmd[now] : 0;
        bit e_par = exp_err_parity.exists(now) ? exp_err_parity[now] : 0;
        if (s.err_cmd != e_cmd)
          fail($sformatf("err_cmd %0d, expected %0d", s.err_cmd, e_cmd));
        if (s.err_parity != e_par)
          fail($sformatf("err_parity %0d, expected %0d", s.err_parity, e_par));
        if (exp_err_cmd.exists(now))
          exp_err_cmd.delete(now);
        if (exp_err_parity.exists(now))
          exp_err_parity.delete(now);
      end
      if (!first_after_reset) begin
        bit e_ret = now > ret_low_until;
        if (s.ret_ready != e_ret)
          fail($sformatf("ret_ready %0d, expected %0d", s.ret_ready, e_ret));
      end
      if (first_after_reset && s.disp_valid)
        fail("disp_valid high in the first cycle after reset");
      if (first_after_reset) begin
        stat_first_cycle[0] += s.dec_valid && s.dec_ready;
        stat_first_cycle[1] += s.ret_valid && s.ret_ready;
        stat_first_cycle[2] += s.cmd_valid;
      end
      if (tags_high_run >= 5 && !s.err_tags) begin
        fail("err_tags low while rename waits for tags that only an abort can return");
      end
      if (tags_low_run >= 5 && s.err_tags)
        fail("err_tags high while tags are in flight, free enough, or nothing waits");
      if (s.err_tags)
        stat_tags_high++;

      // decode buffer occupancy bounds
      unseen = pending.size();
      if (!first_after_reset) begin
        if (unseen <= 1 && !s.dec_ready)
          fail($sformatf("dec_ready low with %0d undispatched group(s)", unseen));
        if (unseen >= 3 && s.dec_ready)
          fail($sformatf("dec_ready high with %0d undispatched groups", unseen));
      end

      // dispatch port
      if (head_valid) begin
        if (!s.disp_valid)
          fail($sformatf("disp_valid dropped before group %0d was taken", head_id));
        else if (s.disp_uop != head_sample.disp_uop || s.disp_lane_valid != head_sample.disp_lane_valid ||
                 s.disp_ckpt_valid != head_sample.disp_ckpt_valid ||
                 (s.disp_ckpt_valid && s.disp_ckpt_slot != head_sample.disp_ckpt_slot))
          fail($sformatf("dispatch group %0d changed while disp_ready was low", head_id));
      end else if (s.disp_valid) begin
        process_rename(s);
        renamed_now = 1;
      end
      if (s.disp_valid && s.disp_ready && head_valid)
        deliver_head();
      check_context_flag(s, renamed_now);

      // command of the previous edge, then this edge's retire group and decode group
      if (cmd_pending) begin
        cmd_pending = 0;
        process_command(cmd_pending_data, cmd_pending_edge, s.flip_mask, s.disp_valid);
      end
      if (s.ret_valid && s.ret_ready)
        process_retire(s.ret_uop, now);
      if (s.dec_valid && s.dec_ready) begin
        group_t g;
        g.id = group_counter++;
        g.accept_edge = now;
        g.pos_base = longint'(g.id) * 8;
        g.uop = s.dec_uop;
        pending.push_back(g);
      end
      if (s.cmd_valid) begin
        int op = int'(s.cmd_data[31:28]);
        cmd_pending = 1;
        cmd_pending_data = s.cmd_data;
        cmd_pending_edge = now;
        if (op >= 1 && op <= 4) begin
          ret_low_until = now + 2;
          last_abort_opcode_edge = now;
          abort_opcode_at[now] = 1;
        end
      end
      abort_opcode_at.delete(now - 8);
      legal_abort_at.delete(now - 8);

      check_conservation();
      update_tag_wait();
      check_progress();
    endfunction

    // views for the bench

    function int live_slot_count();
      int n = 0;
      foreach (slots[x])
        if (slots[x].live)
          n++;
      return n;
    endfunction

    function int active_context_count();
      int n = 0;
      foreach (ctx[c])
        if (ctx[c].active)
          n++;
      return n;
    endfunction

    // lanes up to this position may retire: no live branch checkpoint before them
    function longint retire_limit();
      longint lim = 64'sh7fffffffffffffff;
      foreach (slots[x])
        if (slots[x].live && slots[x].kind == KIND_BRANCH && slots[x].pos < lim)
          lim = slots[x].pos;
      return lim;
    endfunction

    function bit retirable();
      return inflight.size() > 0 && inflight[0].dispatched && inflight[0].pos <= retire_limit();
    endfunction

    function bit pending_has_ckpt();
      foreach (pending[i])
        if (group_ckpt_lane(pending[i].uop) >= 0)
          return 1;
      return 0;
    endfunction

    function bit quiet();
      return pending.size() == 0 && !head_valid;
    endfunction

    function int newest_slot(int kind);
      int best = -1;
      for (int x = 0; x < 64; x++)
        if (slots[x].live && slots[x].delivered && slots[x].kind == kind && (best < 0 || slots[x].pos > slots[best].pos))
          best = x;
      return best;
    endfunction

    function int oldest_slot(int kind);
      int best = -1;
      for (int x = 0; x < 64; x++)
        if (slots[x].live && slots[x].delivered && slots[x].kind == kind && (best < 0 || slots[x].pos < slots[best].pos))
          best = x;
      return best;
    endfunction

    function int oldest_context_slot();
      int best = -1;
      for (int x = 0; x < 64; x++)
        if (slots[x].live && slots[x].delivered && slots[x].kind != KIND_BRANCH &&
            (best < 0 || slots[x].pos < slots[best].pos))
          best = x;
      return best;
    endfunction

    // live slots in the order a core would free them: branches, then contexts from the innermost
    function void resolve_order(ref int order[$]);
      int contexts[$];
      order.delete();
      for (int x = 0; x < 64; x++)
        if (slots[x].live && slots[x].kind == KIND_BRANCH)
          order.push_back(x);
      for (int x = 0; x < 64; x++)
        if (slots[x].live && slots[x].kind != KIND_BRANCH)
          contexts.push_back(x);
      for (int i = 0; i < contexts.size(); i++)
        for (int j = i + 1; j < contexts.size(); j++)
          if (slots[contexts[j]].pos > slots[contexts[i]].pos) begin
            int x = contexts[i];
            contexts[i] = contexts[j];
            contexts[j] = x;
          end
      foreach (contexts[i])
        order.push_back(contexts[i]);
    endfunction

    function void dump();
      $display("state: %0d pending, head %0d, %0d in flight (first pos %0d dispatched %0d), retire limit %0d, free %0d, held %0d, draining %0d, live slots %0d, contexts %0d",
               pending.size(), head_valid, inflight.size(), inflight.size() ? inflight[0].pos : -1,
               inflight.size() ? inflight[0].dispatched : 0, retire_limit(), free_list.size(), $countones(held),
               $countones(draining), live_slot_count(), active_context_count());
      for (int x = 0; x < 64; x++)
        if (slots[x].live)
          $display("state: slot %0d %s pos %0d delivered %0d context %0d", x, kind_name(slots[x].kind), slots[x].pos,
                   slots[x].delivered, slots[x].ctx_index);
      for (int c = 0; c < 8; c++)
        if (ctx[c].active)
          $display("state: context %0d slot %0d %s pins %0d", c, ctx[c].slot, kind_name(ctx[c].kind),
                   $countones(ctx[c].pins));
      foreach (free_list[i])
        if (i < 24)
          $display("state: free %0d: tag %0d ready after %0d", i, free_list[i].tag, free_list[i].ready_edge);
      if (pending.size() > 0)
        $display("state: waiting group %0d accepted %0d needs %0d: %h", pending[0].id, pending[0].accept_edge,
                 group_need(pending[0].uop), pending[0].uop);
    endfunction

    function void report();
      $display("model: %0d groups, %0d allocating lanes, %0d retired, checkpoints branch %0d begin %0d runahead %0d",
               stat_groups, stat_lanes, stat_retired, stat_ckpt[1], stat_ckpt[2], stat_ckpt[3]);
      for (int op = 0; op < 16; op++)
        if (stat_cmd_legal[op] + stat_cmd_illegal[op] > 0)
          $display("model: opcode %2d %-14s legal %0d illegal %0d", op, op_name(op), stat_cmd_legal[op],
                   stat_cmd_illegal[op]);
      $display("model: %0d groups discarded, %0d parity pulses, %0d held, %0d drained, %0d restores with retirement, %0d cycles err_tags",
               stat_discarded, stat_parity, stat_held, stat_drained, stat_passed_restore, stat_tags_high);
      $display("model: %0d tags taken out of free-list order, %0d released through a drain after a commit",
               stat_out_of_order, stat_late_unpin);
      $display("model: %0d cycles err_context, %0d checked exactly by dec_ready, %0d judged against a hidden group's rename edges, %0d open to either value",
               stat_context_high, stat_context_placed, stat_context_settled, stat_context_open);
      $display("model: first cycle after reset: %0d decode, %0d retire groups taken, %0d commands",
               stat_first_cycle[0], stat_first_cycle[1], stat_first_cycle[2]);
    endfunction

  endclass

endpackage
