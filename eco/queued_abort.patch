diff --git a/design.json b/design.json
index a07b5fd..c7c72ec 100644
--- a/design.json
+++ b/design.json
@@ -22,7 +22,7 @@
     "inc": [],
     "data": [],
     "seconds": 40,
-    "plusargs": ["+test=workload", "+test=aborts", "+test=commands", "+test=pins", "+test=exhaust", "+test=longtx", "+test=parity,reset", "+test=slots", "+test=random +seed=1", "+test=random +seed=2", "+test=random +seed=3", "+test=context_reuse,tag_wait,context_wait,context_naming,split_change,status"]
+    "plusargs": ["+test=workload", "+test=aborts", "+test=commands", "+test=pins", "+test=exhaust", "+test=longtx", "+test=parity,reset", "+test=slots,slot_records", "+test=random +seed=1", "+test=random +seed=2", "+test=random +seed=3", "+test=context_reuse,tag_wait,context_wait,context_naming,split_change,status,queued_branch_abort,queued_second_abort,queued_context_abort,queued_runahead_exit,commit_drain,nested_commit_drain,exception_drain,commit_retire_lag"]
   },
   "spec": "doc/interface.rst",
   "model": "model/ckpt_model_pkg.sv",
diff --git a/model/ckpt_model_pkg.sv b/model/ckpt_model_pkg.sv
index 83099e2..d0a8827 100644
--- a/model/ckpt_model_pkg.sv
+++ b/model/ckpt_model_pkg.sv
@@ -147,6 +147,7 @@ package ckpt_model_pkg;
     longint       hist;
     int           group_id;
     bit           delivered;
+    longint       transfer_edge;
 
     function new();
       live = 0;
@@ -156,6 +157,7 @@ package ckpt_model_pkg;
       image = '0;
       group_id = 0;
       delivered = 0;
+      transfer_edge = NEVER;
     endfunction
   endclass
 
@@ -257,6 +259,7 @@ package ckpt_model_pkg;
 
     bit           abort_opcode_at[longint];
     bit           legal_abort_at[longint];
+    bit           tags_low_at[longint];
     context_doubt_t context_doubts[$];
     longint       squash_log[$];
 
@@ -352,6 +355,7 @@ package ckpt_model_pkg;
         slots[i].live = 0;
         slots[i].freed_edge = NEVER;
         slots[i].delivered = 0;
+        slots[i].transfer_edge = NEVER;
       end
       tx_slots = pin_contexts;
       tx_slots_prev = pin_contexts;
@@ -385,6 +389,7 @@ package ckpt_model_pkg;
       stall_group = -1;
       abort_opcode_at.delete();
       legal_abort_at.delete();
+      tags_low_at.delete();
       settle_discarded_doubts();
       squash_log.delete();
     endfunction
@@ -632,6 +637,12 @@ package ckpt_model_pkg;
       return -1;
     endfunction
 
+    // 1 when slot s is live and its group was transferred on dispatch at edge e or earlier. A group that
+    // the model has not seen yet is still in Q, and its slot is not live in the model either.
+    function int transferred_by(int s, longint e);
+      return (slots[s].live && slots[s].delivered && slots[s].transfer_edge <= e) ? 1 : 0;
+    endfunction
+
     // a renamed group may hide behind a visible one in the dispatch register and take a branch number
     function void flush_for_abort(longint e, bit queue_busy);
       if (queue_busy && pending.size() > 0 && group_ckpt_lane(pending[0].uop) >= 0 &&
@@ -645,6 +656,7 @@ package ckpt_model_pkg;
       pending.delete();
       settle_discarded_doubts();
       legal_abort_at[e] = 1;
+      tags_low_at[e + 3] = 1;
       last_abort_edge = e;
       abort_measured = 0;
     endfunction
@@ -729,7 +741,7 @@ package ckpt_model_pkg;
       for (int c = 0; c < 8; c++)
         if (ctx[c].active)
           drop_context(c, e);
-      start_drain(held, e);
+      start_drain(held, e + 3);
       held = '0;
       inflight.delete();
       back = return_allocations(commit_total, e);
@@ -740,17 +752,20 @@ package ckpt_model_pkg;
       live_corrupt = ret_corrupt;
     endfunction
 
-    function void start_drain(bit [255:0] tags, longint e);
+    // A tag that drains passes an idle T1 lane and then T2, like a retire release, so a rename can take
+    // it at edge after + 1 at the earliest. For a command sampled at e that is e + 4, because the first
+    // idle T1 lane that can drain it is in the cycle after the command takes effect.
+    function void start_drain(bit [255:0] tags, longint after);
       if (tags == 0)
         return;
       if (drain_owed < 0)
         drain_owed = 0;
       drain_owed += $countones(tags) + 3;
       draining |= tags;
-      note($sformatf("drain of %0d tags from edge %0d, %0d owed", $countones(tags), e, drain_owed));
+      note($sformatf("drain of %0d tags, usable after edge %0d, %0d owed", $countones(tags), after, drain_owed));
       for (int t = 0; t < 256; t++)
         if (tags[t])
-          drain_from[t] = e + 1;
+          drain_from[t] = after;
       stat_drained += $countones(tags);
     endfunction
 
@@ -763,7 +778,11 @@ package ckpt_model_pkg;
       drop_context(c, e);
       release_tags = held & ~active_pins();
       held &= ~release_tags;
-      start_drain(release_tags, e);
+      start_drain(release_tags, e + 3);
+
+      // the released holds wait to drain in cycle t+2, so err_tags is low in cycle t+3
+      if (release_tags != 0)
+        tags_low_at[e + 3] = 1;
     endfunction
 
     function void process_command(logic [31:0] data, longint e, logic [27:0] mask, bit queue_busy);
@@ -772,24 +791,31 @@ package ckpt_model_pkg;
       int live;
       bit legal = 0;
       string why = "";
-      if (op >= 1 && op <= 6 && op != OP_EXCEPTION) begin
+      // An abort restores the state after the checkpointing lane, which the core holds only once the
+      // group has been transferred on dispatch, so the group must have left Q by the command's edge.
+      // Commit and release only need the slot to be live.
+      if (op == OP_COMMIT || op == OP_RELEASE) begin
         live = named_live(s, e);
         if (live < 0) begin
           fail($sformatf("%s names slot %0d whose allocation edge is uncertain", op_name(op), s));
           live = 0;
         end
+      end else if (op >= OP_BRANCH_ABORT && op <= OP_RUNAHEAD_EXIT) begin
+        live = transferred_by(s, e);
       end
 
       // class and kind as recorded at allocation; a later configuration moves only free slots
       case (op)
         OP_BRANCH_ABORT, OP_RELEASE: begin
           legal = live == 1 && !slots[s].transaction_class;
-          why = live != 1 ? "slot not live" : "slot not of branch class";
+          why = live != 1 ? (slots[s].live ? "checkpoint group still in the dispatch register" : "slot not live") :
+                "slot not of branch class";
         end
         OP_TX_ABORT, OP_COMMIT, OP_RUNAHEAD_EXIT: begin
           legal = live == 1 && slots[s].transaction_class &&
                   slots[s].kind == ((op == OP_RUNAHEAD_EXIT) ? KIND_RUNAHEAD : KIND_BEGIN);
-          why = live != 1 ? "slot not live" : "slot of wrong class or context kind";
+          why = live != 1 ? (slots[s].live ? "checkpoint group still in the dispatch register" : "slot not live") :
+                "slot of wrong class or context kind";
         end
         OP_EXCEPTION, OP_CLEAR:
           legal = 1;
@@ -1058,6 +1084,7 @@ package ckpt_model_pkg;
         st.hist = hist;
         st.group_id = g.id;
         st.delivered = 0;
+        st.transfer_edge = NEVER;
         st.ctx_index = -1;
         for (int c = 0; c < 8; c++)
           st.record_inst[c] = ctx[c].active ? ctx[c].inst : -1;
@@ -1110,8 +1137,10 @@ package ckpt_model_pkg;
         if (inflight[i].group_id == head_id)
           inflight[i].dispatched = 1;
       foreach (slots[x])
-        if (slots[x].live && slots[x].group_id == head_id)
+        if (slots[x].live && slots[x].group_id == head_id) begin
           slots[x].delivered = 1;
+          slots[x].transfer_edge = now;
+        end
       head_valid = 0;
     endfunction
 
@@ -1142,10 +1171,10 @@ package ckpt_model_pkg;
           held[old_tag] = 1;
           stat_held++;
         end else if (late_unpin_allowed && k == late_pins_edge && late_pins[old_tag]) begin
-          // held a cycle late against the committed context, then drained
+          // held a cycle late against the committed context in T2 (cycle k+2), then drained
           bit [255:0] one = '0;
           one[old_tag] = 1;
-          start_drain(one, k);
+          start_drain(one, k + 3);
           stat_late_unpin++;
         end else begin
           free_list.push_back('{tag: old_tag, ready_edge: k + 2});
@@ -1494,6 +1523,9 @@ package ckpt_model_pkg;
         stat_first_cycle[1] += s.ret_valid && s.ret_ready;
         stat_first_cycle[2] += s.cmd_valid;
       end
+      if (tags_low_at.exists(now) && s.err_tags)
+        fail("err_tags high in the cycle after an abort held renaming or held tags were released to drain");
+      tags_low_at.delete(now);
       if (tags_high_run >= 5 && !s.err_tags) begin
         fail("err_tags low while rename waits for tags that only an abort can return");
       end
@@ -1551,6 +1583,7 @@ package ckpt_model_pkg;
           ret_low_until = now + 2;
           last_abort_opcode_edge = now;
           abort_opcode_at[now] = 1;
+          tags_low_at[now + 2] = 1;
         end
       end
       abort_opcode_at.delete(now - 8);
diff --git a/rtl/flagfish_ckpt.sv b/rtl/flagfish_ckpt.sv
index e3789e2..1e79363 100644
--- a/rtl/flagfish_ckpt.sv
+++ b/rtl/flagfish_ckpt.sv
@@ -57,6 +57,7 @@ module flagfish_ckpt #(
   logic [5:0]              checkpoint_slot;
   logic [PIN_CONTEXTS-1:0] begin_context;
   logic                    slot_command_legal;
+  logic                    slot_queued;
   logic                    any_live;
   logic [PIN_CONTEXTS-1:0] active;
   logic [PIN_CONTEXTS-1:0] drop_now;
@@ -129,6 +130,7 @@ module flagfish_ckpt #(
     .tags_ok         (tags_ok),
     .abort_kill      (abort_kill),
     .abort_hold      (abort_hold),
+    .command_slot    (command_slot),
     .dec_ready       (dec_ready),
     .disp_valid      (disp_valid),
     .disp_uop        (disp_uop),
@@ -138,7 +140,8 @@ module flagfish_ckpt #(
     .err_context     (err_context),
     .group           (group),
     .group_valid     (group_valid),
-    .take            (take)
+    .take            (take),
+    .slot_queued     (slot_queued)
   );
 
   rename_map u_rename_map (
@@ -261,6 +264,7 @@ module flagfish_ckpt #(
     .commit             (commit),
     .slot_release       (slot_release),
     .command_slot       (command_slot),
+    .slot_queued        (slot_queued),
     .branch_ok          (branch_ok),
     .transaction_ok     (transaction_ok),
     .checkpoint_slot    (checkpoint_slot),
diff --git a/rtl/pin_tracker.sv b/rtl/pin_tracker.sv
index 61014df..9b5a1ce 100644
--- a/rtl/pin_tracker.sv
+++ b/rtl/pin_tracker.sv
@@ -33,6 +33,7 @@ module pin_tracker #(
   logic [255:0]                 later_pins;
   logic [255:0]                 conversion;
   logic [255:0]                 pinned;
+  logic [255:0]                 kept_pins;
   logic [255:0]                 held;
   logic [255:0]                 drainable;
   logic [255:0]                 new_holds;
@@ -131,15 +132,20 @@ module pin_tracker #(
 
   always_comb begin
     pinned = '0;
+    kept_pins = '0;
     abort_clear = '0;
     for (int c = 0; c < CONTEXTS; c++) begin
       pinned |= pins[c];
+      kept_pins |= pins[c] & {256{~released[c]}};
       abort_clear |= pins[c] & {256{abort_dropped[c]}};
     end
   end
 
-  // held tags that no context pins any more wait to drain
-  assign drainable = held & ~pinned;
+  // held tags that no context pins any more wait to drain. A committed context's
+  // bitmap is left out while its clear is pending, so that its holds drain from
+  // the cycle after the commit takes effect. An aborted context's bitmap stays
+  // in, because the abort clears those holds without release.
+  assign drainable = held & ~kept_pins;
   assign drain_pending = |drainable;
 
   // retire check, and a drain pick for every idle release lane
diff --git a/rtl/rename_pipe.sv b/rtl/rename_pipe.sv
index 6ed47c6..f0b7d42 100644
--- a/rtl/rename_pipe.sv
+++ b/rtl/rename_pipe.sv
@@ -16,6 +16,7 @@ module rename_pipe (
   input  logic         tags_ok,
   input  logic         abort_kill,
   input  logic         abort_hold,
+  input  logic [5:0]   command_slot,
   output logic         dec_ready,
   output logic         disp_valid,
   output logic [191:0] disp_uop,
@@ -25,6 +26,7 @@ module rename_pipe (
   output logic [107:0] group,
   output logic         group_valid,
   output logic         take,
+  output logic         slot_queued,
   output logic         err_context
 );
 
@@ -32,6 +34,8 @@ module rename_pipe (
   logic         waiting_valid;
   logic [204:0] queued;
   logic         queued_valid;
+  logic         queued_checkpoint;
+  logic [5:0]   queued_slot;
   logic [204:0] renamed;
   logic         push;
   logic         group_hold;
@@ -136,4 +140,9 @@ module rename_pipe (
       queued <= renamed;
   end
 
+  // the named slot's group has not been transferred yet
+  assign {queued_checkpoint, queued_slot} = queued[204:198];
+  assign slot_queued = (disp_valid & disp_ckpt_valid & (disp_ckpt_slot == command_slot))
+                     | (queued_valid & queued_checkpoint & (queued_slot == command_slot));
+
 endmodule
diff --git a/rtl/slot_manager.sv b/rtl/slot_manager.sv
index 2ca7517..74acb0b 100644
--- a/rtl/slot_manager.sv
+++ b/rtl/slot_manager.sv
@@ -18,6 +18,7 @@ module slot_manager #(
   input  logic                commit,
   input  logic                slot_release,
   input  logic [5:0]          command_slot,
+  input  logic                slot_queued,
   output logic                branch_ok,
   output logic                transaction_ok,
   output logic [5:0]          checkpoint_slot,
@@ -144,9 +145,11 @@ module slot_manager #(
   assign runahead_at = |(context_match & context_runahead);
   assign branch_legal = live_at & ~transaction_at & ~staged_at;
   assign context_legal = live_at & transaction_at & ~staged_at & |context_match;
-  assign apply_branch_abort = branch_abort & branch_legal;
+  // an abort restores the map after lanes that reach the core only once the
+  // group is transferred, so it must not name a slot whose group is still in Q
+  assign apply_branch_abort = branch_abort & branch_legal & ~slot_queued;
   assign apply_release = slot_release & branch_legal;
-  assign apply_context_abort = (transaction_abort & context_legal & ~runahead_at) | (runahead_exit & context_legal & runahead_at);
+  assign apply_context_abort = ((transaction_abort & ~runahead_at) | (runahead_exit & runahead_at)) & context_legal & ~slot_queued;
   assign apply_commit = commit & context_legal & ~runahead_at;
   assign slot_command_legal = apply_branch_abort | apply_release | apply_context_abort | apply_commit;
 
diff --git a/tb/flagfish_ckpt_tb.sv b/tb/flagfish_ckpt_tb.sv
index d2d6204..8387002 100644
--- a/tb/flagfish_ckpt_tb.sv
+++ b/tb/flagfish_ckpt_tb.sv
@@ -517,12 +517,17 @@ package flagfish_bench_pkg;
       return '0;
     endfunction
 
-    // illegal commands whose verdict does not hang on a group still inside the block
+    // illegal commands whose verdict does not hang on a group hidden inside the block
     function logic [31:0] illegal_command();
       int b = oldest_slot(KIND_BRANCH);
       int t = oldest_context_slot();
       int r = newest_slot(KIND_RUNAHEAD);
       int x = newest_slot(KIND_BEGIN);
+
+      // an abort of the checkpoint on the dispatch port, which dispatch does not take at this edge
+      if (vif.disp_valid && vif.disp_ckpt_valid && !vif.disp_ready && chance(30))
+        return cmd(range(OP_BRANCH_ABORT, OP_RUNAHEAD_EXIT), vif.disp_ckpt_slot);
+
       case (range(0, 5))
         0: return cmd(chance(20) ? 0 : range(9, 15), range(0, 63));
         1: if (b >= 0 && b != last_cmd_slot)
@@ -738,23 +743,32 @@ package flagfish_bench_pkg;
         cfg.start_cycle = cycle;
         $display("test %s from cycle %0d", names[i], cycle);
         case (names[i])
-          "workload":       test_workload();
-          "aborts":         test_aborts();
-          "commands":       test_commands();
-          "pins":           test_pins();
-          "exhaust":        test_exhaust();
-          "longtx":         test_long_transaction();
-          "parity":         test_parity();
-          "reset":          test_reset();
-          "random":         test_random();
-          "slots":          test_slots();
-          "context_reuse":  test_context_reuse();
-          "tag_wait":       test_tag_wait();
-          "context_wait":   test_context_wait();
-          "context_naming": test_context_naming();
-          "split_change":   test_split_change();
-          "status":         test_status();
-          default:          fail($sformatf("unknown test %s", names[i]));
+          "workload":             test_workload();
+          "aborts":               test_aborts();
+          "commands":             test_commands();
+          "pins":                 test_pins();
+          "exhaust":              test_exhaust();
+          "longtx":               test_long_transaction();
+          "parity":               test_parity();
+          "reset":                test_reset();
+          "random":               test_random();
+          "slots":                test_slots();
+          "context_reuse":        test_context_reuse();
+          "tag_wait":             test_tag_wait();
+          "context_wait":         test_context_wait();
+          "context_naming":       test_context_naming();
+          "split_change":         test_split_change();
+          "status":               test_status();
+          "queued_branch_abort":  test_queued_branch_abort();
+          "queued_second_abort":  test_queued_second_abort();
+          "queued_context_abort": test_queued_context_abort();
+          "queued_runahead_exit": test_queued_runahead_exit();
+          "commit_drain":         test_commit_drain();
+          "nested_commit_drain":  test_nested_commit_drain();
+          "exception_drain":      test_exception_drain();
+          "commit_retire_lag":    test_commit_retire_lag();
+          "slot_records":         test_slot_records();
+          default:                fail($sformatf("unknown test %s", names[i]));
         endcase
       end
       finish_pass();
@@ -3054,6 +3068,588 @@ package flagfish_bench_pkg;
       $display("split_change: commands followed the class and kind recorded at allocation across four raced changes of the split");
     endtask
 
+    // aborts of a checkpoint whose group is still in Q
+
+    function logic [204:0] port_group();
+      return {vif.disp_ckpt_valid, vif.disp_ckpt_slot, vif.disp_lane_valid, vif.disp_uop};
+    endfunction
+
+    task wait_port_checkpoint(string what);
+      int n = 0;
+      cfg.where = what;
+      while (!(vif.disp_valid && vif.disp_ckpt_valid)) begin
+        tick();
+        if (++n > 40)
+          fail($sformatf("%s: no checkpoint group reached the dispatch port", what));
+      end
+    endtask
+
+    task wait_idle_command();
+      while (cmd_q.size() > 0 || vif.cmd_valid)
+        tick();
+    endtask
+
+    // A command sampled at edge E while dispatch holds a group on the port. An abort opcode lowers
+    // ret_ready in cycles t+1 and t+2, an illegal command sets err_cmd in cycle t+2, and the group stays on
+    // the port unchanged, because only a legal abort discards groups.
+    task command_on_held_port(logic [31:0] data, bit illegal, string what);
+      logic [204:0] offered;
+      int op = int'(data[31:28]);
+      int verdicts = illegal ? model.stat_cmd_illegal[op] : model.stat_cmd_legal[op];
+      bit abort_op = op >= OP_BRANCH_ABORT && op <= OP_EXCEPTION;
+      clear_errors();
+      wait_idle_command();
+      cfg.where = what;
+      if (!cfg.disp_stop || !vif.disp_valid)
+        fail($sformatf("%s: no group held on the dispatch port", what));
+      offered = port_group();
+      command(data);
+      for (int k = 1; k <= 3; k++) begin
+        tick();
+        if (vif.err_cmd !== (illegal && k >= 2))
+          fail($sformatf("%s: err_cmd %0d in cycle t+%0d, expected %0d", what, vif.err_cmd, k, illegal && k >= 2));
+        if (vif.ret_ready !== !(abort_op && k <= 2))
+          fail($sformatf("%s: ret_ready %0d in cycle t+%0d", what, vif.ret_ready, k));
+        if (vif.disp_valid !== 1'b1 || port_group() != offered)
+          fail($sformatf("%s: the group held on the dispatch port changed or left in cycle t+%0d", what, k));
+      end
+      if ((illegal ? model.stat_cmd_illegal[op] : model.stat_cmd_legal[op]) != verdicts + 1)
+        fail($sformatf("%s: the model's verdict is not %s", what, illegal ? "illegal" : "legal"));
+      clear_errors();
+    endtask
+
+    // Dispatch takes the checkpoint group on the port in cycle t, and the abort sampled at that same edge E
+    // is legal. With deliver_next at 1 the group behind it is delivered at E+1, otherwise it is discarded.
+    // Q is empty after E+1 and is loaded again at E+3 at the earliest.
+    task abort_at_transfer(logic [31:0] data, bit deliver_next, string what);
+      int op = int'(data[31:28]);
+      int verdicts = model.stat_cmd_legal[op];
+      clear_errors();
+      wait_idle_command();
+      cfg.where = what;
+      if (!cfg.disp_stop || !vif.disp_valid || !vif.disp_ckpt_valid || vif.disp_ckpt_slot != data[5:0])
+        fail($sformatf("%s: the checkpoint group of slot %0d is not held on the dispatch port", what, data[5:0]));
+      cfg.disp_stop = 0;
+      command(data);
+      tick();
+      cfg.disp_stop = !deliver_next;
+      for (int k = 1; k <= 3; k++) begin
+        if (vif.err_cmd !== 1'b0 || vif.ret_ready !== (k == 3))
+          fail($sformatf("%s: err_cmd %0d ret_ready %0d in cycle t+%0d", what, vif.err_cmd, vif.ret_ready, k));
+        if (k >= 2 && vif.disp_valid !== 1'b0)
+          fail($sformatf("%s: disp_valid high in cycle t+%0d", what, k));
+        tick();
+      end
+      cfg.disp_stop = 0;
+      if (model.stat_cmd_legal[op] != verdicts + 1)
+        fail($sformatf("%s: the model's verdict is not legal", what));
+    endtask
+
+    // r7 to r12 written, with a checkpoint of the given kind in lane 3 (r10)
+    function logic [107:0] lane3_checkpoint(int kind);
+      return group(lane(0, 7), lane(0, 8, 7), lane(0, 9), lane(kind, 10, 9, 8), lane(0, 11, 10), lane(0, 12));
+    endfunction
+
+    function logic [107:0] writes_from(int first);
+      return group(lane(0, first), lane(0, first + 1), lane(0, first + 2), lane(0, first + 3), lane(0, first + 4),
+                   lane(0, first + 5));
+    endfunction
+
+    // everything retired and every slot free: an exception, every free tag allocated, every register read
+    task settle_and_count(string what);
+      cfg.where = what;
+      cfg.disp_stop = 0;
+      wait_until_quiet();
+      retire_all();
+      command_wait(cmd(OP_EXCEPTION));
+      wait_until_quiet();
+      if (model.live_slot_count() != 0 || model.active_context_count() != 0)
+        fail($sformatf("%s: slots or contexts still live", what));
+      expect_all_tags(what);
+      read_all_registers();
+      wait_until_quiet();
+    endtask
+
+    // A writes r1 to r6 and retires, B writes r7 to r12 with a branch in lane 3 and waits on the port.
+    // The abort of B's slot is refused, C behind B takes the next branch slot and reads the map as B left it,
+    // and the abort at the edge that transfers B restores the map after B's lane 3.
+    task test_queued_branch_abort();
+      int b;
+      cfg.where = "test_queued_branch_abort";
+      cfg.max_cycles = 3000;
+      start_dut();
+
+      send_wait(writes_from(1));
+      retire_all();
+      cfg.disp_stop = 1;
+      send(lane3_checkpoint(KIND_BRANCH));
+      wait_port_checkpoint("B on the dispatch port");
+      b = int'(vif.disp_ckpt_slot);
+      if (b != 0)
+        fail($sformatf("B takes slot %0d, expected 0", b));
+      command_on_held_port(cmd(OP_BRANCH_ABORT, b), 1, "branch abort of B on the dispatch port");
+      command_on_held_port(cmd(OP_BRANCH_ABORT, b), 1, "second branch abort of B on the dispatch port");
+
+      send(group(lane(KIND_BRANCH, 0, 8, 7), lane(0, 13, 10, 9), lane(0, 0, 12, 11)));
+      wait_accepted();
+      tick(3);
+      abort_at_transfer(cmd(OP_BRANCH_ABORT, b), 1, "branch abort of B at the edge that transfers it");
+      expect_slot(1, "C behind B after the refused abort");
+      read_all_registers();
+      wait_until_quiet();
+
+      send(writes_from(1));
+      send(writes_from(7));
+      settle_and_count("tags after the aborts of B");
+      $display("queued_branch_abort: the abort of B in Q was refused twice, and the abort at B's transfer restored the map");
+    endtask
+
+    // H waits on the port and B, with the branch in lane 3, sits behind it. B's slot is the lowest
+    // branch-class slot, 0. Its abort is refused both behind H and on the port, and a release of it while B
+    // waits on the port is legal and frees the slot.
+    task test_queued_second_abort();
+      int b = 0;
+      cfg.where = "test_queued_second_abort";
+      cfg.max_cycles = 3000;
+      start_dut();
+
+      send_wait(writes_from(1));
+      retire_all();
+      cfg.disp_stop = 1;
+      send(group(lane(0, 13, 1), lane(0, 14, 13, 2)));
+      send(lane3_checkpoint(KIND_BRANCH));
+      wait_accepted();
+      tick(4);
+      if (!vif.disp_valid || vif.disp_ckpt_valid || model.pending.size() != 1)
+        fail("H is not on the dispatch port with B behind it");
+      command_on_held_port(cmd(OP_BRANCH_ABORT, b), 1, "branch abort of B behind H");
+
+      cfg.disp_stop = 0;
+      tick();
+      cfg.disp_stop = 1;
+      wait_port_checkpoint("B on the dispatch port after H");
+      if (vif.disp_ckpt_slot != b)
+        fail($sformatf("B takes slot %0d, expected %0d", vif.disp_ckpt_slot, b));
+      command_on_held_port(cmd(OP_BRANCH_ABORT, b), 1, "branch abort of B on the dispatch port");
+      command_on_held_port(cmd(OP_RELEASE, b), 0, "release of B on the dispatch port");
+      cfg.disp_stop = 0;
+      send_wait(group(lane(0, 15, 10, 9), lane(KIND_BRANCH, 0, 12, 11)));
+      expect_slot(b, "a branch after the release of B");
+      command_wait(cmd(OP_RELEASE, b));
+
+      settle_and_count("tags after the release of B");
+      $display("queued_second_abort: the abort of B was refused behind H and on the port, and its release was legal");
+    endtask
+
+    // a transaction begin in lane 3 waits on the port: its abort is refused, its commit is legal and
+    // restores nothing, and the next begin takes the same slot and context
+    task test_queued_context_abort();
+      int t;
+      int first;
+      cfg.where = "test_queued_context_abort";
+      cfg.max_cycles = 3000;
+      start_dut();
+      first = 64 - model.tx_slots;
+
+      send_wait(writes_from(1));
+      retire_all();
+      cfg.disp_stop = 1;
+      send(lane3_checkpoint(KIND_BEGIN));
+      wait_port_checkpoint("begin on the dispatch port");
+      t = int'(vif.disp_ckpt_slot);
+      if (t != first)
+        fail($sformatf("the begin takes slot %0d, expected %0d", t, first));
+      command_on_held_port(cmd(OP_TX_ABORT, t), 1, "transaction abort of a begin on the dispatch port");
+      command_on_held_port(cmd(OP_COMMIT, t), 0, "commit of a begin on the dispatch port");
+      command_on_held_port(cmd(OP_TX_ABORT, t), 1, "transaction abort of a committed begin on the dispatch port");
+
+      cfg.disp_stop = 0;
+      send_wait(group(lane(KIND_BEGIN, 0), lane(0, 13, 10, 7)));
+      expect_slot(first, "a begin after the commit");
+      send(writes_from(1));
+      send_wait(writes_from(7));
+      retire_all();
+      verdict(cmd(OP_COMMIT, first), 0, "commit of that begin");
+
+      settle_and_count("tags after the commit of a begin on the dispatch port");
+      $display("queued_context_abort: the abort of a begin on the port was refused and its commit restored nothing");
+    endtask
+
+    // a runahead entry in lane 3 waits on the port: its exit is refused, and the exit at the edge that
+    // transfers it restores the map after lane 3
+    task test_queued_runahead_exit();
+      int t;
+      cfg.where = "test_queued_runahead_exit";
+      cfg.max_cycles = 3000;
+      start_dut();
+
+      send_wait(writes_from(1));
+      retire_all();
+      cfg.disp_stop = 1;
+      send(lane3_checkpoint(KIND_RUNAHEAD));
+      wait_port_checkpoint("runahead entry on the dispatch port");
+      t = int'(vif.disp_ckpt_slot);
+      if (t != 64 - model.tx_slots)
+        fail($sformatf("the runahead entry takes slot %0d, expected %0d", t, 64 - model.tx_slots));
+      command_on_held_port(cmd(OP_RUNAHEAD_EXIT, t), 1, "runahead exit of an entry on the dispatch port");
+      abort_at_transfer(cmd(OP_RUNAHEAD_EXIT, t), 0, "runahead exit at the edge that transfers the entry");
+      read_all_registers();
+      wait_until_quiet();
+
+      send(writes_from(1));
+      send(writes_from(7));
+      settle_and_count("tags after the runahead exit");
+      $display("queued_runahead_exit: the exit of an entry on the port was refused, and the exit at its transfer restored the map");
+    endtask
+
+    // drain of held tags after a commit or an exception
+
+    // A begin, then writes of r1 to r31 in turn until one tag is free, retired inside the transaction, so
+    // every released tag is held. With in_flight set, the last write (r6, whose old tag only the
+    // transaction pins) is dispatched and left unretired.
+    task hold_every_tag(bit in_flight, output int t);
+      int left;
+      int r = 0;
+      int held = $countones(model.held);
+      cfg.where = "hold_every_tag";
+      send_wait(group(lane(KIND_BEGIN, 0)));
+      t = newest_slot(KIND_BEGIN);
+      left = model.free_list.size() - 1;
+      held += left - in_flight;
+      while (left > 0) begin
+        logic [107:0] g = '0;
+        int n = left > 6 ? 6 : left;
+        for (int i = 0; i < n; i++)
+          g[18*i +: 18] = lane(0, 1 + (r++ % 31), range(0, 31), range(0, 31));
+        send(g);
+        left -= n;
+      end
+      wait_until_quiet();
+      if (in_flight)
+        retire_until(1);
+      else
+        retire_all();
+      tick(4);
+      if (model.free_list.size() != 1 || model.draining != 0 || $countones(model.held) != held)
+        fail($sformatf("%0d tags free and %0d held, expected 1 and %0d", model.free_list.size(),
+                       $countones(model.held), held));
+    endtask
+
+    // Commit at edge E with a two-lane group waiting at the head of D and every other tag held. The commit
+    // takes effect at E+1, so the held tags wait to drain in cycle t+2 and err_tags is 1 in cycles t+1 and
+    // t+2 and 0 from t+3. Six of them drain through the idle T1 lanes of cycle t+2, enter the free list in
+    // T2 and count as free from cycle t+4, so the group is renamed at E+4 and offered in cycle t+5.
+    task test_commit_drain();
+      int t;
+      cfg.where = "test_commit_drain";
+      cfg.max_cycles = 3000;
+      start_dut();
+      hold_every_tag(0, t);
+      if (t != 64 - model.tx_slots)
+        fail($sformatf("the begin takes slot %0d, expected %0d", t, 64 - model.tx_slots));
+
+      send(group(lane(0, 7, 1, 2), lane(0, 8, 3, 4)));
+      wait_flag(0, 40, "group waiting with every tag held");
+      tick(3);
+      wait_idle_command();
+      cfg.where = "commit with every tag held";
+      command(cmd(OP_COMMIT, t));
+      for (int k = 0; k <= 12; k++) begin
+        if (k > 0)
+          tick();
+        if (vif.err_tags !== (k <= 2))
+          fail($sformatf("err_tags %0d in cycle t+%0d after the commit, expected %0d", vif.err_tags, k, k <= 2));
+        if (vif.disp_valid !== (k == 5))
+          fail($sformatf("disp_valid %0d in cycle t+%0d after the commit, expected %0d", vif.disp_valid, k, k == 5));
+      end
+
+      retire_all();
+      expect_all_tags("tags after the commit of every held tag");
+      read_all_registers();
+      wait_until_quiet();
+      $display("commit_drain: err_tags fell in cycle t+3 and the waiting group was offered in cycle t+5");
+    endtask
+
+    // X begins and the first write of r24 retires inside it, so X alone pins the old tag 24. Y begins inside
+    // X and every other tag is held under both. The commit of X at edge E releases tag 24 alone, which
+    // waits to drain in cycle t+2 and is released in T2 in cycle t+3, so err_tags is 0 in cycles t+3 and t+4.
+    // A three-lane group still waits with two tags free, so err_tags is 1 again from cycle t+5. The commit
+    // of Y then releases the rest and the group is renamed at E+4. An idle retire group changes nothing.
+    task test_nested_commit_drain();
+      int x;
+      int y;
+      cfg.where = "test_nested_commit_drain";
+      cfg.max_cycles = 3000;
+      start_dut();
+      send_wait(group(lane(KIND_BEGIN, 0)));
+      x = newest_slot(KIND_BEGIN);
+      send_wait(group(lane(0, 24, 24, 24)));
+      retire_all();
+      hold_every_tag(0, y);
+      if (!model.held[24] || $countones(model.held & ~model.ctx[model.slots[y].ctx_index].pins) != 1)
+        fail("tag 24 is not the one held tag that only X pins");
+
+      send(group(lane(0, 7, 1, 2), lane(0, 8, 3, 4), lane(0, 9, 5, 6)));
+      wait_flag(0, 40, "group waiting with every tag held under two contexts");
+      cfg.where = "idle retire group while err_tags is high";
+      while (!vif.ret_ready || ret_hold || vif.ret_valid)
+        tick();
+      ret_q.push_back({6{21'(rand32()) & 21'h1fffe0}});
+      for (int k = 0; k <= 6; k++) begin
+        tick();
+        if (!vif.err_tags)
+          fail($sformatf("err_tags fell in cycle a+%0d after an idle retire group", k + 1));
+      end
+
+      wait_idle_command();
+      cfg.where = "commit of the outer context";
+      command(cmd(OP_COMMIT, x));
+      for (int k = 0; k <= 12; k++) begin
+        if (k > 0)
+          tick();
+        if (vif.err_tags !== (k <= 2 || k >= 5))
+          fail($sformatf("err_tags %0d in cycle t+%0d after the commit of X, expected %0d", vif.err_tags, k,
+                         k <= 2 || k >= 5));
+        if (vif.disp_valid)
+          fail($sformatf("a group was offered in cycle t+%0d after the commit of X", k));
+      end
+
+      cfg.where = "commit of the inner context";
+      command(cmd(OP_COMMIT, y));
+      for (int k = 0; k <= 12; k++) begin
+        if (k > 0)
+          tick();
+        if (vif.err_tags !== (k <= 2))
+          fail($sformatf("err_tags %0d in cycle t+%0d after the commit of Y, expected %0d", vif.err_tags, k, k <= 2));
+        if (vif.disp_valid !== (k == 5))
+          fail($sformatf("disp_valid %0d in cycle t+%0d after the commit of Y, expected %0d", vif.disp_valid, k, k == 5));
+      end
+
+      retire_all();
+      expect_all_tags("tags after the commits of X and Y");
+      read_all_registers();
+      wait_until_quiet();
+      $display("nested_commit_drain: the commit of X drained its one tag with err_tags low for two cycles, and the commit of Y freed the rest");
+    endtask
+
+    // Exception at edge E in the same situation: it holds renaming in cycles t+1 and t+2, so err_tags is 0
+    // from cycle t+2, and D is flushed. G1 (one lane, accepted at E+1) takes the one free tag at E+3. G2
+    // (six lanes, accepted at E+2) needs six drained tags, free from cycle t+4, and is renamed at E+4.
+    task test_exception_drain();
+      int t;
+      cfg.where = "test_exception_drain";
+      cfg.max_cycles = 3000;
+      start_dut();
+      hold_every_tag(0, t);
+
+      send(group(lane(0, 7, 1, 2), lane(0, 8, 3, 4)));
+      wait_flag(0, 40, "group waiting with every tag held");
+      tick(3);
+      wait_idle_command();
+      cfg.where = "exception with every tag held";
+      command(cmd(OP_EXCEPTION));
+      for (int k = 0; k <= 12; k++) begin
+        if (k > 0)
+          tick();
+        if (k == 1) begin
+          send(group(lane(0, 9, 1)));
+          send(writes_from(10));
+        end
+        if (vif.err_tags !== (k <= 1))
+          fail($sformatf("err_tags %0d in cycle t+%0d after the exception, expected %0d", vif.err_tags, k, k <= 1));
+        if (vif.disp_valid !== (k == 4 || k == 5) ||
+            (k == 4 && vif.disp_lane_valid != 6'b000001) || (k == 5 && vif.disp_lane_valid != 6'b111111))
+          fail($sformatf("disp_valid %0d lanes %b in cycle t+%0d after the exception, expected G1 in t+4 and G2 in t+5",
+                         vif.disp_valid, vif.disp_lane_valid, k));
+      end
+
+      retire_all();
+      expect_all_tags("tags after the exception with every tag held");
+      read_all_registers();
+      wait_until_quiet();
+      $display("exception_drain: err_tags fell in cycle t+2, G1 was offered in cycle t+4 and G2 in t+5");
+    endtask
+
+    // Commit at edge E with r6's last write in flight and a two-lane group waiting, and that write retired
+    // at E+1, in lane 0 of an otherwise idle group. Its T1 check in cycle t+2 may still see the committed
+    // pins, so its old tag is held and drains later. The five idle lanes of cycle t+2 drain held tags, so
+    // the waiting group is renamed at E+4 as after a plain commit.
+    task test_commit_retire_lag();
+      int t;
+      logic [125:0] r;
+      cfg.where = "test_commit_retire_lag";
+      cfg.max_cycles = 3000;
+      start_dut();
+      hold_every_tag(1, t);
+
+      send(group(lane(0, 7, 1, 2), lane(0, 8, 3, 4)));
+      wait_accepted();
+      tick(6);
+      if (model.pending.size() != 1 || vif.disp_valid || vif.err_tags)
+        fail("the two-lane group is not waiting with err_tags low");
+      if (model.inflight.size() != 1 || !model.inflight[0].dispatched || model.inflight[0].dst != 6)
+        fail("r6's last write is not the one lane in flight");
+      r = {105'd0, model.inflight[0].old_tag, model.inflight[0].new_tag, model.inflight[0].dst};
+      wait_idle_command();
+      while (!vif.ret_ready || ret_hold || vif.ret_valid)
+        tick();
+      cfg.where = "commit with a retire group on the next edge";
+      command(cmd(OP_COMMIT, t));
+      for (int k = 0; k <= 12; k++) begin
+        if (k > 0)
+          tick();
+        if (k == 1) begin
+          if (!vif.ret_ready)
+            fail("ret_ready low in cycle t+1 after a commit");
+          ret_q.push_back(r);
+        end
+        if (vif.err_tags !== 1'b0)
+          fail($sformatf("err_tags high in cycle t+%0d with a lane in flight or tags draining", k));
+        if (vif.disp_valid !== (k == 5))
+          fail($sformatf("disp_valid %0d in cycle t+%0d after the commit, expected %0d", vif.disp_valid, k, k == 5));
+      end
+      if (model.inflight.size() != 2)
+        fail("the retire group at E+1 was not taken");
+
+      retire_all();
+      expect_all_tags("tags after the commit with a retire group on the next edge");
+      read_all_registers();
+      wait_until_quiet();
+      $display("commit_retire_lag: the waiting group was offered in cycle t+5 and every tag came back");
+    endtask
+
+    // records of the contexts active at each allocation
+
+    // branches in slots 0 to 62, around slot 63, the one transaction slot
+    task fill_branch_slots(string what);
+      int n = 0;
+      for (int s = 0; s < 63; s++)
+        send(group(lane(KIND_BRANCH, 0, range(0, 31), range(0, 31))));
+      cfg.where = what;
+      while (dec_q.size() > 0 || dec_hold || vif.dec_valid || !model.quiet()) begin
+        tick();
+        if (++n > 400)
+          fail($sformatf("%s: the branches did not all take a slot", what));
+      end
+      expect_slot(62, what);
+    endtask
+
+    // a begin that must find slot 63 free
+    task begin_on_top(string what);
+      int n = 0;
+      cfg.where = what;
+      send(group(lane(KIND_BEGIN, 0)));
+      while (dec_q.size() > 0 || dec_hold || vif.dec_valid || !model.quiet()) begin
+        tick();
+        if (++n > 20)
+          fail($sformatf("%s: the begin still waits for slot 63", what));
+      end
+      expect_slot(63, what);
+    endtask
+
+    // a begin that must wait, because the context in slot 63 is still active
+    task begin_waits(string what);
+      cfg.where = what;
+      send(group(lane(KIND_BEGIN, 0)));
+      wait_accepted();
+      cfg.where = what;
+      tick(6);
+      if (model.pending.size() != 1 || !vif.err_context)
+        fail($sformatf("%s: the begin did not wait for slot 63", what));
+    endtask
+
+    // One transaction slot and context c alone, so every begin takes slot 63 and c. Each branch slot is
+    // allocated once with c active and once before c begins, and both aborts are checked against it. The
+    // caller runs each round twice with every command one cycle later, so that each slot is judged both an
+    // even and an odd number of cycles after its allocation.
+    task record_round(int c, int shift);
+      string name = $sformatf("context %0d, shift %0d", c, shift);
+      cfg.where = name;
+      command_wait(config_cmd(1, 1 << c));
+
+      // allocated inside c: a branch abort keeps c. The transaction abort below checks it after slot 0.
+      begin_on_top({name, ": begin"});
+      fill_branch_slots({name, ": branches inside the context"});
+      tick(shift);
+      for (int s = 62; s >= 0; s--) begin
+        command_wait(cmd(OP_BRANCH_ABORT, s));
+        if (s > 0)
+          begin_waits($sformatf("%s: begin after the branch abort of slot %0d", name, s));
+      end
+
+      // allocated inside c: the transaction abort frees every branch, so the refill takes 0 to 62 in order
+      fill_branch_slots({name, ": branches inside the context again"});
+      tick(shift);
+      command_wait(cmd(OP_TX_ABORT, 63));
+      fill_branch_slots({name, ": branches after the transaction abort"});
+
+      // allocated before c: the transaction abort frees none, and a branch abort drops c
+      begin_on_top({name, ": begin after the branches"});
+      tick(shift);
+      command_wait(cmd(OP_TX_ABORT, 63));
+      begin_on_top({name, ": begin after the transaction abort"});
+      for (int s = 62; s >= 0; s--) begin
+        command_wait(cmd(OP_BRANCH_ABORT, s));
+        begin_on_top($sformatf("%s: begin after the branch abort of slot %0d", name, s));
+      end
+
+      // the commit removes c from every record, so the next begin on c is younger than every branch
+      fill_branch_slots({name, ": branches inside the last begin"});
+      command_wait(cmd(OP_COMMIT, 63));
+      begin_on_top({name, ": begin after the commit"});
+      tick(shift);
+      command_wait(cmd(OP_TX_ABORT, 63));
+      for (int s = 0; s < 63; s++)
+        command(cmd(OP_RELEASE, s));
+      wait_commands();
+      if (vif.err_cmd || model.live_slot_count() != 0)
+        fail($sformatf("%s: a branch was freed by the abort of a context begun after it", name));
+    endtask
+
+    // Slot 63 as a context slot. A configuration raced by a begin lets that begin take slot 63 under one
+    // transaction slot, or slot 62 under two, so context c can begin before or after slot 63 takes context a.
+    task top_slot_round(int c, int shift);
+      int a = (c + 1) % model.pin_contexts;
+      string name = $sformatf("slot 63, context %0d, shift %0d", c, shift);
+
+      // slot 63 allocated before c: the abort of c keeps it
+      command_wait(config_cmd(1, 1 << a));
+      split_race(group(lane(KIND_BEGIN, 0)), 2, 1 << c, 63, {name, ": begin raced by a configuration to two transaction slots"});
+      send_wait(group(lane(KIND_BEGIN, 0)));
+      expect_slot(62, {name, ": begin after slot 63"});
+      tick(shift);
+      verdict(cmd(OP_TX_ABORT, 62), 0, {name, ": abort of the context begun after slot 63"});
+      verdict(cmd(OP_COMMIT, 63), 0, {name, ": commit of slot 63 after that abort"});
+
+      // slot 63 allocated inside c: the abort of c frees it and drops its context
+      command_wait(config_cmd(2, 1 << c));
+      split_race(group(lane(KIND_BEGIN, 0)), 2, 1 << a, 62, {name, ": begin raced by a configuration to another context"});
+      send_wait(group(lane(KIND_BEGIN, 0)));
+      expect_slot(63, {name, ": begin inside the context"});
+      tick(shift);
+      verdict(cmd(OP_TX_ABORT, 62), 0, {name, ": abort of the context that slot 63 began inside"});
+      verdict(cmd(OP_COMMIT, 63), 1, {name, ": commit of slot 63 after that abort"});
+      send_wait(group(lane(KIND_BEGIN, 0)));
+      expect_slot(62, {name, ": begin after the abort"});
+      verdict(cmd(OP_COMMIT, 62), 0, {name, ": commit of that begin"});
+    endtask
+
+    task test_slot_records();
+      cfg.where = "test_slot_records";
+      cfg.max_cycles = 40000;
+      start_dut();
+      for (int c = 0; c < model.pin_contexts; c++)
+        for (int shift = 0; shift < 2; shift++) begin
+          record_round(c, shift);
+          top_slot_round(c, shift);
+        end
+      command_wait(config_cmd(model.pin_contexts, 8'hff));
+      read_all_registers();
+      wait_until_quiet();
+      expect_all_tags("tags after the record checks");
+      $display("slot_records: every slot was freed by the abort of each context active at its allocation and kept by the others, and its branch abort kept and dropped them in turn");
+    endtask
+
   endclass
 
 endpackage
