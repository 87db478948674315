Release 1.1 error status: err_parity and err_cmd held until a clear command (opcode 8).
make applies this patch (patch -p1) to a copy of the frozen sources under build/flagfish_ckpt_eco/tree;
it is the git diff of that copy after the change.

diff --git a/design.json b/design.json
index e96528f..a07b5fd 100644
--- a/design.json
+++ b/design.json
@@ -22,7 +22,7 @@
     "inc": [],
     "data": [],
     "seconds": 40,
-    "plusargs": ["+test=workload", "+test=aborts", "+test=commands", "+test=pins", "+test=exhaust", "+test=longtx", "+test=parity,reset", "+test=slots", "+test=random +seed=1", "+test=random +seed=2", "+test=random +seed=3", "+test=context_reuse,tag_wait,context_wait,context_naming,split_change"]
+    "plusargs": ["+test=workload", "+test=aborts", "+test=commands", "+test=pins", "+test=exhaust", "+test=longtx", "+test=parity,reset", "+test=slots", "+test=random +seed=1", "+test=random +seed=2", "+test=random +seed=3", "+test=context_reuse,tag_wait,context_wait,context_naming,split_change,status"]
   },
   "spec": "doc/interface.rst",
   "model": "model/ckpt_model_pkg.sv",
diff --git a/model/ckpt_model_pkg.sv b/model/ckpt_model_pkg.sv
index 6e68e90..83099e2 100644
--- a/model/ckpt_model_pkg.sv
+++ b/model/ckpt_model_pkg.sv
@@ -15,6 +15,7 @@ package ckpt_model_pkg;
   localparam int OP_COMMIT        = 5;
   localparam int OP_RELEASE       = 6;
   localparam int OP_CONFIG        = 7;
+  localparam int OP_CLEAR         = 8;
 
   // port values seen just before one rising edge
   typedef struct packed {
@@ -125,6 +126,7 @@ package ckpt_model_pkg;
       OP_COMMIT:        return "commit";
       OP_RELEASE:       return "release";
       OP_CONFIG:        return "config";
+      OP_CLEAR:         return "clear";
       default:          return "illegal-opcode";
     endcase
   endfunction
@@ -231,8 +233,12 @@ package ckpt_model_pkg;
     bit           cmd_pending;
     logic [31:0]  cmd_pending_data;
     longint       cmd_pending_edge;
-    bit           exp_err_cmd[longint];
-    bit           exp_err_parity[longint];
+    bit           flag_cmd;
+    bit           flag_parity;
+    bit           cmd_set_at[longint];
+    bit           cmd_clear_at[longint];
+    bit           parity_set_at[longint];
+    bit           parity_clear_at[longint];
     longint       ret_low_until;
     longint       last_abort_edge;
     longint       last_abort_opcode_edge;
@@ -262,6 +268,11 @@ package ckpt_model_pkg;
     int           stat_cmd_illegal[16];
     int           stat_discarded;
     int           stat_parity;
+    int           stat_clear[4];
+    int           stat_cleared_cmd;
+    int           stat_cleared_parity;
+    int           stat_set_while_set;
+    int           stat_flag_cycles[2];
     int           stat_tags_high;
     int           stat_context_high;
     int           stat_context_settled;
@@ -356,8 +367,12 @@ package ckpt_model_pkg;
       branch_count_lo = 0;
       branch_count_hi = 0;
       cmd_pending = 0;
-      exp_err_cmd.delete();
-      exp_err_parity.delete();
+      flag_cmd = 0;
+      flag_parity = 0;
+      cmd_set_at.delete();
+      cmd_clear_at.delete();
+      parity_set_at.delete();
+      parity_clear_at.delete();
       ret_low_until = NEVER;
       last_abort_edge = NEVER;
       last_abort_opcode_edge = NEVER;
@@ -585,9 +600,10 @@ package ckpt_model_pkg;
       int back;
       longint expected_back = alloc_total - slots[s].hist;
       read_slot(s, mask, map, mismatch);
-      exp_err_parity[cmd_edge + 3] = mismatch;
-      if (mismatch)
+      if (mismatch) begin
+        parity_set_at[cmd_edge + 3] = 1;
         stat_parity++;
+      end
       back = return_allocations(slots[s].hist, cmd_edge);
       if (back != expected_back)
         fail($sformatf("restore of slot %0d returns %0d tags but the counts give %0d", s, back, expected_back));
@@ -722,7 +738,6 @@ package ckpt_model_pkg;
       alloc_total = commit_total;
       live_map = ret_map;
       live_corrupt = ret_corrupt;
-      exp_err_parity[e + 3] = 0;
     endfunction
 
     function void start_drain(bit [255:0] tags, longint e);
@@ -776,7 +791,7 @@ package ckpt_model_pkg;
                   slots[s].kind == ((op == OP_RUNAHEAD_EXIT) ? KIND_RUNAHEAD : KIND_BEGIN);
           why = live != 1 ? "slot not live" : "slot of wrong class or context kind";
         end
-        OP_EXCEPTION:
+        OP_EXCEPTION, OP_CLEAR:
           legal = 1;
         OP_CONFIG: begin
           int t = int'(data[6:0]);
@@ -797,7 +812,8 @@ package ckpt_model_pkg;
           why = "reserved opcode";
       endcase
 
-      exp_err_cmd[e + 2] = !legal;
+      if (!legal)
+        cmd_set_at[e + 2] = 1;
       if (legal)
         stat_cmd_legal[op]++;
       else
@@ -823,6 +839,13 @@ package ckpt_model_pkg;
           do_commit(s, e);
         OP_RELEASE:
           free_slot(s, e);
+        OP_CLEAR: begin
+          stat_clear[data[1:0]]++;
+          if (data[0])
+            parity_clear_at[e + 2] = 1;
+          if (data[1])
+            cmd_clear_at[e + 2] = 1;
+        end
         OP_CONFIG: begin
           tx_slots_prev = tx_slots;
           tx_slots = int'(data[6:0]);
@@ -1413,6 +1436,25 @@ package ckpt_model_pkg;
       $display("%s", line);
     endfunction
 
+    // a set that lands at a clear's effect edge wins over the clear
+    function void update_status();
+      bit cmd_set = cmd_set_at.exists(now);
+      bit cmd_clear = cmd_clear_at.exists(now);
+      bit parity_set = parity_set_at.exists(now);
+      bit parity_clear = parity_clear_at.exists(now);
+      stat_set_while_set += (cmd_set && flag_cmd) + (parity_set && flag_parity);
+      stat_cleared_cmd += flag_cmd && cmd_clear && !cmd_set;
+      stat_cleared_parity += flag_parity && parity_clear && !parity_set;
+      flag_cmd = cmd_set || (flag_cmd && !cmd_clear);
+      flag_parity = parity_set || (flag_parity && !parity_clear);
+      stat_flag_cycles[0] += flag_parity;
+      stat_flag_cycles[1] += flag_cmd;
+      cmd_set_at.delete(now);
+      cmd_clear_at.delete(now);
+      parity_set_at.delete(now);
+      parity_clear_at.delete(now);
+    endfunction
+
     function void normal_step(port_sample_t s);
       bit first_after_reset = (now == reset_high_edge + 1);
       bit renamed_now = 0;
@@ -1435,18 +1477,11 @@ package ckpt_model_pkg;
       end
 
       // flags and ready outputs
-      begin
-        bit e_cmd = exp_err_cmd.exists(now) ? exp_err_cmd[now] : 0;
-        bit e_par = exp_err_parity.exists(now) ? exp_err_parity[now] : 0;
-        if (s.err_cmd != e_cmd)
-          fail($sformatf("err_cmd %0d, expected %0d", s.err_cmd, e_cmd));
-        if (s.err_parity != e_par)
-          fail($sformatf("err_parity %0d, expected %0d", s.err_parity, e_par));
-        if (exp_err_cmd.exists(now))
-          exp_err_cmd.delete(now);
-        if (exp_err_parity.exists(now))
-          exp_err_parity.delete(now);
-      end
+      update_status();
+      if (s.err_cmd != flag_cmd)
+        fail($sformatf("err_cmd %0d, expected %0d", s.err_cmd, flag_cmd));
+      if (s.err_parity != flag_parity)
+        fail($sformatf("err_parity %0d, expected %0d", s.err_parity, flag_parity));
       if (!first_after_reset) begin
         bit e_ret = now > ret_low_until;
         if (s.ret_ready != e_ret)
@@ -1642,8 +1677,11 @@ package ckpt_model_pkg;
         if (stat_cmd_legal[op] + stat_cmd_illegal[op] > 0)
           $display("model: opcode %2d %-14s legal %0d illegal %0d", op, op_name(op), stat_cmd_legal[op],
                    stat_cmd_illegal[op]);
-      $display("model: %0d groups discarded, %0d parity pulses, %0d held, %0d drained, %0d restores with retirement, %0d cycles err_tags",
+      $display("model: %0d groups discarded, %0d parity mismatches, %0d held, %0d drained, %0d restores with retirement, %0d cycles err_tags",
                stat_discarded, stat_parity, stat_held, stat_drained, stat_passed_restore, stat_tags_high);
+      $display("model: clears by mask 0 to 3: %0d %0d %0d %0d; err_parity cleared %0d times and high %0d cycles, err_cmd cleared %0d times and high %0d cycles, %0d sets on a flag already high",
+               stat_clear[0], stat_clear[1], stat_clear[2], stat_clear[3], stat_cleared_parity, stat_flag_cycles[0],
+               stat_cleared_cmd, stat_flag_cycles[1], stat_set_while_set);
       $display("model: %0d tags taken out of free-list order, %0d released through a drain after a commit",
                stat_out_of_order, stat_late_unpin);
       $display("model: %0d cycles err_context, %0d checked exactly by dec_ready, %0d judged against a hidden group's rename edges, %0d open to either value",
diff --git a/rtl/abort_sequencer.sv b/rtl/abort_sequencer.sv
index 65648cd..c6df06f 100644
--- a/rtl/abort_sequencer.sv
+++ b/rtl/abort_sequencer.sv
@@ -26,6 +26,7 @@ module abort_sequencer #(
   output logic                restore_context,
   output logic [63:0]         transaction_slots,
   output logic [CONTEXTS-1:0] context_enable,
+  output logic                clear_parity,
   output logic                err_cmd
 );
 
@@ -35,6 +36,7 @@ module abort_sequencer #(
   logic [CONTEXTS-1:0] command_enable;
   logic                configure;
   logic                configure_legal;
+  logic                clear_status;
   logic                slot_abort;
   logic                config_clock;
   logic [63:0]         transaction_mask;
@@ -61,6 +63,7 @@ module abort_sequencer #(
   assign commit = command_valid & (command_opcode == 4'd5);
   assign slot_release = command_valid & (command_opcode == 4'd6);
   assign configure = command_valid & (command_opcode == 4'd7);
+  assign clear_status = command_valid & (command_opcode == 4'd8);
   assign command_slot = command_count[5:0];
 
   // abort opcodes at the port hold off retirement from the next cycle on
@@ -69,11 +72,15 @@ module abort_sequencer #(
 
   assign configure_legal = configure & ~any_live & ~command_count[6] & (command_count[5:0] != 6'd0);
 
+  // error status, held until cleared
+  assign clear_parity = clear_status & command_count[0];
+
   always_ff @(posedge clk) begin
     if (reset)
       err_cmd <= 1'b0;
     else
-      err_cmd <= command_valid & ~(slot_command_legal | exception | configure_legal);
+      err_cmd <= (command_valid & ~(slot_command_legal | exception | configure_legal | clear_status))
+               | (err_cmd & ~(clear_status & command_count[1]));
   end
 
   // restore control
diff --git a/rtl/flagfish_ckpt.sv b/rtl/flagfish_ckpt.sv
index 083b37a..e3789e2 100644
--- a/rtl/flagfish_ckpt.sv
+++ b/rtl/flagfish_ckpt.sv
@@ -83,6 +83,7 @@ module flagfish_ckpt #(
   logic                    read_request;
   logic                    read_legal;
   logic                    restore_slot;
+  logic                    clear_parity;
   logic                    restore_exception;
   logic                    restore_context;
   logic [63:0]             transaction_slots;
@@ -285,6 +286,7 @@ module flagfish_ckpt #(
     .read_legal      (read_legal),
     .read_slot       (command_slot),
     .restore_slot    (restore_slot),
+    .clear_parity    (clear_parity),
     .staged_fresh    (staged_fresh),
     .staged_slot     (staged_slot),
     .staged_map      (staged_map),
@@ -322,6 +324,7 @@ module flagfish_ckpt #(
     .restore_context    (restore_context),
     .transaction_slots  (transaction_slots),
     .context_enable     (context_enable),
+    .clear_parity       (clear_parity),
     .err_cmd            (err_cmd)
   );
 
diff --git a/rtl/snapshot_store.sv b/rtl/snapshot_store.sv
index 038257c..1bd0c46 100644
--- a/rtl/snapshot_store.sv
+++ b/rtl/snapshot_store.sv
@@ -12,6 +12,7 @@ module snapshot_store (
   input  logic             read_legal,
   input  logic [5:0]       read_slot,
   input  logic             restore_slot,
+  input  logic             clear_parity,
   output logic             staged_fresh,
   output logic [5:0]       staged_slot,
   output logic [31:1][7:0] staged_map,
@@ -128,11 +129,13 @@ module snapshot_store (
     assign read_parity[k] = ^read_word[32*k +: 32];
   end
 
+  // the hold term follows the compare, so that the restore path stays as it was
   always_ff @(posedge clk) begin
     if (reset)
       err_parity <= 1'b0;
     else
-      err_parity <= restore_slot & ~restore_staged & (read_parity != read_word[279:272]);
+      err_parity <= (restore_slot & ~restore_staged & (read_parity != read_word[279:272]))
+                  | (err_parity & ~clear_parity);
   end
 
 endmodule
diff --git a/scripts/xprop_sim.sv b/scripts/xprop_sim.sv
index 733943c..e9b39df 100644
--- a/scripts/xprop_sim.sv
+++ b/scripts/xprop_sim.sv
@@ -133,6 +133,11 @@ module xprop_sim;
   int           offered_lanes;
   bit           was_reset = 1'b1;
 
+  // err_cmd holds until a clear, so a verdict needs the flag low on the edge after the command: a command
+  // other than a clear goes out only with err_cmd low and no such command judged on the edge before
+  int           last_judged_edge = -1;
+  bit           last_judged_clear = 1'b0;
+
   // a retire offer made while ret_ready is 0, held unchanged until it is taken
   bit           retire_held = 1'b0;
   logic [125:0] held_uop;
@@ -161,6 +166,7 @@ module xprop_sim;
   int retired = 0;
   int commands = 0;
   int legal = 0;
+  int clears = 0;
   int restores = 0;
   int resets = 0;
   int held_offers = 0;
@@ -176,6 +182,7 @@ module xprop_sim;
     for (int s = 0; s < 64; s++)
       live[s] = 1'b0;
     retire_held = 1'b0;
+    last_judged_edge = -1;
   endtask
 
   // checkpoint kind and lane of a decode group, lane -1 when it has none
@@ -203,6 +210,8 @@ module xprop_sim;
     int want;
 
     legal++;
+    if (opcode == 8)
+      return;
     want = opcode == 1 || opcode == 6 ? KIND_BRANCH : opcode == 3 ? KIND_RUNAHEAD : KIND_BEGIN;
     if ((opcode == 1 || opcode == 2 || opcode == 3 || opcode == 5 || opcode == 6) && (!live[slot] || slot_kind[slot] != want)) begin
       lost_track($sformatf("opcode %0d on slot %0d taken as legal", opcode, slot));
@@ -293,12 +302,17 @@ module xprop_sim;
     if (sampled_ret_valid === 1'b1 && sampled_ret_ready === 1'b0)
       held_cycles++;
 
-    // err_cmd gives the verdict of a command two edges after it was sampled
+    // err_cmd gives the verdict of a command two edges after it was sampled; a clear is always legal
     while (command_edge.size() > 0 && command_edge[0] <= edges - 2) begin
       logic [31:0] word = command_word.pop_front();
       int sampled = command_edge.pop_front();
-      if (sampled_err_cmd === 1'b0)
+      if (word[31:28] == 4'd8) begin
+        if (word[1] === 1'b1 && sampled_err_cmd !== 1'b0)
+          lost_track("err_cmd set after a clear of it");
+        apply(word, sampled);
+      end else if (sampled_err_cmd === 1'b0) begin
         apply(word, sampled);
+      end
     end
 
     if (sampled_disp_valid === 1'b1 && sampled_disp_ready === 1'b1)
@@ -307,8 +321,11 @@ module xprop_sim;
     // commands at edge H are ignored
     if (sampled_cmd_valid === 1'b1 && !was_reset) begin
       commands++;
+      clears += sampled_cmd_data[31:28] == 4'd8;
       command_word.push_back(sampled_cmd_data);
       command_edge.push_back(edges);
+      last_judged_edge = edges;
+      last_judged_clear = sampled_cmd_data[31:28] == 4'd8;
     end
 
     if (sampled_dec_valid === 1'b1 && sampled_dec_ready === 1'b1) begin
@@ -462,11 +479,16 @@ module xprop_sim;
       slot = live_slot(KIND_BRANCH);
       if (slot >= 0 && chance(50))
         return {1'b1, command(chance(50) ? 5 : 2, slot)};
-      return {1'b1, command(chance(20) ? 0 : range(8, 15), range(0, 63))};
+      return {1'b1, command(chance(20) ? 0 : range(9, 15), range(0, 63))};
     end
     return '0;
   endfunction
 
+  // mask in bits 1:0, idle value in the bits a clear ignores
+  function automatic logic [31:0] clear(int mask);
+    return {4'd8, {26{idle_bit}}, 2'(mask)};
+  endfunction
+
   task automatic drive_idle();
     dec_valid = 1'b0;
     dec_uop = {108{idle_bit}};
@@ -546,11 +568,19 @@ module xprop_sim;
         choice = {1'b1, configuration()};
       if (retire_held && squashing(choice[31:0]))
         choice = '0;
+      if (err_cmd !== 1'b0 || (last_judged_edge == next - 1 && !last_judged_clear))
+        choice = '0;
       if (choice[32]) begin
         cmd_valid = 1'b1;
         cmd_data = choice[31:0];
       end
     end
+
+    // the core clears err_cmd once it reads it set, and sends a clear with any mask now and then
+    if (!cmd_valid && !low_at(next) && (err_cmd === 1'b1 ? chance(60) : chance(3))) begin
+      cmd_valid = 1'b1;
+      cmd_data = clear(err_cmd === 1'b1 ? 2 + range(0, 1) : range(0, 3));
+    end
   endtask
 
   task automatic sample();
@@ -584,8 +614,8 @@ module xprop_sim;
         $display("FAIL xprop: too little traffic, %0d groups dispatched, %0d lanes retired, %0d restores, %0d cycles of a retire offer waiting (seed %0d, idle data %s)",
                  groups, retired, restores, held_cycles, seed, idle);
       else if (unknown == 0 && lost == 0)
-        $display("PASS xprop: seed %0d, idle data %s, %0d cycles checked, %0d resets, %0d groups dispatched, %0d lanes retired, %0d retire offers waiting %0d cycles, %0d of %0d commands legal, %0d restores, no unknown control output",
-                 seed, idle, checked, resets, groups, retired, held_offers, held_cycles, legal, commands, restores);
+        $display("PASS xprop: seed %0d, idle data %s, %0d cycles checked, %0d resets, %0d groups dispatched, %0d lanes retired, %0d retire offers waiting %0d cycles, %0d of %0d commands legal, %0d clears, %0d restores, no unknown control output",
+                 seed, idle, checked, resets, groups, retired, held_offers, held_cycles, legal, commands, clears, restores);
       if (unknown > 0)
         $display("FAIL xprop: %0d unknown control output samples in %0d cycles (seed %0d, idle data %s)", unknown, checked, seed, idle);
       $finish;
diff --git a/tb/flagfish_ckpt_tb.sv b/tb/flagfish_ckpt_tb.sv
index 558a2ef..d2d6204 100644
--- a/tb/flagfish_ckpt_tb.sv
+++ b/tb/flagfish_ckpt_tb.sv
@@ -145,6 +145,9 @@ package flagfish_bench_pkg;
     bit           answer_flags;
     int           exception_permille;
     int           illegal_permille;
+    int           clear_pct;
+    int           clear_permille;
+    int           parity_pct;
     bit           quiesce;
     bit           window_on;
     int           keep_slot;
@@ -190,6 +193,9 @@ package flagfish_bench_pkg;
       answer_flags = 0;
       exception_permille = 0;
       illegal_permille = 0;
+      clear_pct = 0;
+      clear_permille = 0;
+      parity_pct = 0;
       quiesce = 0;
       window_on = 0;
       keep_slot = -1;
@@ -261,6 +267,7 @@ package flagfish_bench_pkg;
     int           last_cmd_slot = -1;
     int           cmd_op_now = 0;
     longint       last_free_cycle = 0;
+    logic [27:0]  flip_next = '0;
     port_sample_t observed;
     longint       last_progress = 0;
 
@@ -418,6 +425,16 @@ package flagfish_bench_pkg;
       return {4'(OP_CONFIG), 12'd0, 8'(enables), 1'b0, 7'(tx_slots)};
     endfunction
 
+    // bit 0 clears err_parity, bit 1 err_cmd; the other bits carry noise
+    function logic [31:0] clear_cmd(int mask);
+      return {4'(OP_CLEAR), 26'(rand32()), 2'(mask)};
+    endfunction
+
+    // one flipped bit of the restore read, in a map or parity bit of every bank
+    function logic [27:0] parity_flip();
+      return 28'(1) << (chance(50) ? range(0, 3) : range(20, 27));
+    endfunction
+
     // commands that squash lanes the retire engine may be offering
     function bit squashing(int op);
       return op == OP_TX_ABORT || op == OP_RUNAHEAD_EXIT || op == OP_EXCEPTION;
@@ -451,6 +468,12 @@ package flagfish_bench_pkg;
     function logic [32:0] auto_command();
       bit retire_blocked = ret_hold && !vif.ret_ready;
       int best = -1;
+
+      // the error logger clears what it has read, now and then with another mask, even during a restore
+      if ((vif.err_cmd || vif.err_parity) && chance(cfg.clear_pct))
+        return {1'b1, clear_cmd(chance(80) ? {vif.err_cmd, vif.err_parity} : range(0, 3))};
+      if (permille(cfg.clear_permille))
+        return {1'b1, clear_cmd(range(0, 3))};
       if (last_cmd_op >= 1 && last_cmd_op <= 4)
         return '0;
 
@@ -472,8 +495,18 @@ package flagfish_bench_pkg;
                           range(cfg.ctx_min, cfg.ctx_max));
       if (best < 0)
         return '0;
-      if (model.slots[best].kind == KIND_BRANCH)
-        return {1'b1, cmd(!cfg.quiesce && chance(cfg.mispredict_pct) ? OP_BRANCH_ABORT : OP_RELEASE, best)};
+      if (model.slots[best].kind == KIND_BRANCH) begin
+        if (cfg.quiesce || !chance(cfg.mispredict_pct))
+          return {1'b1, cmd(OP_RELEASE, best)};
+
+        // A flipped restore read sets err_parity, and the exception on the next edge puts back a clean map.
+        // No retire offer may wait, because that exception squashes every lane.
+        if (chance(cfg.parity_pct) && !ret_hold && vif.ret_ready && cmd_q.size() == 0) begin
+          flip_next = parity_flip();
+          cmd_q.push_back(cmd(OP_EXCEPTION));
+        end
+        return {1'b1, cmd(OP_BRANCH_ABORT, best)};
+      end
       if (retire_blocked)
         return '0;
       if (model.slots[best].kind == KIND_RUNAHEAD)
@@ -491,7 +524,7 @@ package flagfish_bench_pkg;
       int r = newest_slot(KIND_RUNAHEAD);
       int x = newest_slot(KIND_BEGIN);
       case (range(0, 5))
-        0: return cmd(chance(20) ? 0 : range(8, 15), range(0, 63));
+        0: return cmd(chance(20) ? 0 : range(9, 15), range(0, 63));
         1: if (b >= 0 && b != last_cmd_slot)
              return cmd(chance(50) ? OP_COMMIT : OP_TX_ABORT, b);
         2: if (t >= 0 && t != last_cmd_slot)
@@ -514,7 +547,8 @@ package flagfish_bench_pkg;
       bit squash_now;
 
       vif.disp_ready = !cfg.disp_stop && chance(cfg.disp_ready_pct);
-      fakeram_fault_pkg::read_flip_mask = cfg.flip_mask;
+      fakeram_fault_pkg::read_flip_mask = cfg.flip_mask | flip_next;
+      flip_next = '0;
 
       cmd_op_now = 0;
       if (cmd_q.size() > 0) begin
@@ -719,6 +753,7 @@ package flagfish_bench_pkg;
           "context_wait":   test_context_wait();
           "context_naming": test_context_naming();
           "split_change":   test_split_change();
+          "status":         test_status();
           default:          fail($sformatf("unknown test %s", names[i]));
         endcase
       end
@@ -802,6 +837,8 @@ package flagfish_bench_pkg;
       cfg.dec_auto = 0;
       cfg.exception_permille = 0;
       cfg.illegal_permille = 0;
+      cfg.clear_permille = 0;
+      cfg.parity_pct = 0;
       cfg.where = "stop_traffic";
       wait_until_quiet(1000);
       cfg.ret_rate = 100;
@@ -1343,18 +1380,28 @@ package flagfish_bench_pkg;
         clean_slate();
       end
 
-      // a command naming the slot still in the staging register is ignored
-      for (int k = 0; k < 2; k++) begin
-        int predicted = model.lowest_free_slot(1, model.now + 2);
-        send(ckpt_group(KIND_BRANCH, 2, 3));
+      // A command naming the slot still in the staging register is ignored. An illegal abort naming a free
+      // slot delays the staged write, so a legal abort of the staged slot on the next edge restores from the
+      // staging register.
+      for (int k = 0; k < 4; k++) begin
+        bit branch = k != 3;
+        int abort_op = branch ? OP_BRANCH_ABORT : OP_TX_ABORT;
+        int first_op = k == 1 ? OP_RELEASE : abort_op;
+        int second_op = k == 0 ? OP_RELEASE : abort_op;
+        int predicted = model.lowest_free_slot(branch, model.now + 2);
+        int illegal_before = model.stat_cmd_illegal[first_op];
+        int legal_before = model.stat_cmd_legal[second_op];
+        send(ckpt_group(branch ? KIND_BRANCH : KIND_BEGIN, 2, 3));
         while (!(model.pending.size() == 1 && model.pending[0].accept_edge == model.now))
           tick();
-        command(cmd(k == 0 ? OP_BRANCH_ABORT : OP_RELEASE, predicted));
-        command(cmd(k == 0 ? OP_RELEASE : OP_BRANCH_ABORT, predicted));
+        command(cmd(first_op, k < 2 ? predicted : predicted + 1));
+        command(cmd(second_op, predicted));
         wait_commands();
         wait_until_quiet();
-        if (model.stat_cmd_illegal[k == 0 ? OP_BRANCH_ABORT : OP_RELEASE] == 0)
-          fail("command on the staging slot was not judged illegal");
+        if (model.stat_cmd_illegal[first_op] != illegal_before + 1)
+          fail("command on the staging slot or a free slot was not judged illegal");
+        if (model.stat_cmd_legal[second_op] != legal_before + 1)
+          fail("command on the staged slot one edge later was not judged legal");
         read_all_registers();
         wait_until_quiet();
       end
@@ -1401,7 +1448,8 @@ package flagfish_bench_pkg;
           OP_COMMIT:        first = cmd(a, nest_t1);
           OP_RELEASE:       first = cmd(a, nest_b1);
           OP_EXCEPTION:     first = cmd(a);
-          default:          first = cmd(range(8, 15), range(0, 63));
+          OP_CLEAR:         first = clear_cmd(range(0, 3));
+          default:          first = cmd(chance(20) ? 0 : range(9, 15), range(0, 63));
         endcase
       end
       case (b)
@@ -1414,8 +1462,10 @@ package flagfish_bench_pkg;
         target = range(0, 63);
       if (b == OP_CONFIG)
         second = config_cmd(model.pin_contexts + range(0, 3), 255);
-      else if (b == 8)
-        second = cmd(0, range(0, 63));
+      else if (b == OP_CLEAR)
+        second = clear_cmd(range(0, 3));
+      else if (b > OP_CLEAR)
+        second = cmd(chance(20) ? 0 : range(9, 15), range(0, 63));
       else
         second = cmd(b, target);
       command(first);
@@ -1424,6 +1474,7 @@ package flagfish_bench_pkg;
       read_all_registers();
       wait_until_quiet();
       clean_slate();
+      clear_errors(range(0, 3));
     endtask
 
     task fill_and_wait(logic [107:0] g, int count);
@@ -1443,8 +1494,8 @@ package flagfish_bench_pkg;
       start_dut();
       p = model.pin_contexts;
 
-      for (int a = 1; a <= 8; a++)
-        for (int b = 1; b <= 8; b++)
+      for (int a = 1; a <= 9; a++)
+        for (int b = 1; b <= 9; b++)
           for (int v = 0; v < ((b == OP_BRANCH_ABORT || b == OP_RELEASE) ? 2 : 1); v++)
             issue_pair(a, b, v);
 
@@ -1522,6 +1573,9 @@ package flagfish_bench_pkg;
       cfg.ctx_max = 80;
       cfg.answer_flags = 1;
       cfg.illegal_permille = 60;
+      cfg.clear_pct = 40;
+      cfg.clear_permille = 5;
+      cfg.parity_pct = 20;
       cfg.exception_permille = 5;
       cfg.disp_ready_pct = 80;
       tick(1500);
@@ -1987,6 +2041,8 @@ package flagfish_bench_pkg;
         reset_dut(2);
         tick(2);
       end else begin
+        tick(range(0, 20));
+        clear_errors(range(0, 3));
         command_wait(cmd(OP_EXCEPTION));
         read_all_registers();
         wait_until_quiet();
@@ -2032,12 +2088,15 @@ package flagfish_bench_pkg;
       cfg.ctx_max = 100;
       cfg.answer_flags = 1;
       cfg.exception_permille = 3;
-      cfg.illegal_permille = 5;
+      cfg.illegal_permille = 12;
+      cfg.clear_pct = 25;
+      cfg.clear_permille = 4;
+      cfg.parity_pct = 15;
       cfg.disp_ready_pct = 80;
     endtask
 
     task test_reset();
-      logic [31:0] first_cmds[8];
+      logic [31:0] first_cmds[9];
       cfg.where = "test_reset";
       cfg.max_cycles = 6000;
       start_dut();
@@ -2049,8 +2108,9 @@ package flagfish_bench_pkg;
       first_cmds[4] = config_cmd(0, 255);
       first_cmds[5] = cmd(OP_COMMIT, 63);
       first_cmds[6] = cmd(9, 3);
-      first_cmds[7] = config_cmd(model.pin_contexts, 255);
-      for (int k = 0; k < 8; k++) begin
+      first_cmds[7] = clear_cmd(range(0, 3));
+      first_cmds[8] = config_cmd(model.pin_contexts, 255);
+      for (int k = 0; k < 9; k++) begin
         tick(range(150, 350));
         vif.rst_n = 0;
         for (int i = 0; i < 1 + k % 3; i++) begin
@@ -2095,7 +2155,10 @@ package flagfish_bench_pkg;
       cfg.mispredict_pct = range(5, 30);
       cfg.ctx_abort_pct = range(10, 50);
       cfg.exception_permille = range(1, 6);
-      cfg.illegal_permille = range(2, 20);
+      cfg.illegal_permille = range(5, 30);
+      cfg.clear_pct = range(5, 50);
+      cfg.clear_permille = range(0, 10);
+      cfg.parity_pct = range(5, 30);
       for (int k = 0; k < 4; k++) begin
         int n = 0;
         tick(range(500, 900));
@@ -2116,18 +2179,300 @@ package flagfish_bench_pkg;
       exhaust_and_recover();
     endtask
 
+    // error status: flags held until a clear, each mask, sets and clears on neighbouring edges, resets
+
+    task status_setup(output int b);
+      cfg.where = "status_setup";
+      send_wait(group(lane(0, 3), lane(KIND_BRANCH, 0), lane(0, 4, 3)));
+      b = newest_slot(KIND_BRANCH);
+      send_wait(six_writes(range(0, 30)));
+      while (cmd_q.size() > 0 || vif.cmd_valid)
+        tick();
+    endtask
+
+    // the exception puts back the clean map after a flipped restore
+    task status_recover();
+      cfg.flip_mask = '0;
+      command_wait(cmd(OP_EXCEPTION));
+      read_all_registers();
+      wait_until_quiet();
+    endtask
+
+    task raise_parity();
+      int b;
+      status_setup(b);
+      cfg.flip_mask = parity_flip();
+      command(cmd(OP_BRANCH_ABORT, b));
+      tick(4);
+      status_recover();
+      if (vif.err_parity !== 1'b1)
+        fail("err_parity low after a flipped restore");
+    endtask
+
+    task raise_cmd();
+      cfg.where = "raise_cmd";
+      command(cmd(chance(20) ? 0 : range(9, 15), range(0, 63)));
+      wait_commands();
+      if (vif.err_cmd !== 1'b1)
+        fail("err_cmd low after a reserved opcode");
+    endtask
+
+    // A flipped restore of a branch aborted at edge A sets err_parity at A+2. A clear sampled at A+1 takes
+    // effect at that same edge and loses; sampled at A+2 or later it removes the flag.
+    task parity_against_clear(int d, bit was_set);
+      int b;
+      status_setup(b);
+      expect_flags(was_set, 0, "before the flipped restore");
+      cfg.where = $sformatf("clear %0d edges after a flipped restore", d);
+      cfg.flip_mask = parity_flip();
+      command(cmd(OP_BRANCH_ABORT, b));
+      tick(d);
+      command(clear_cmd(chance(50) ? 1 : 3));
+      tick(1);
+      expect_flags(d == 1 ? was_set : 1, 0, $sformatf("clear %0d edges after the abort, one cycle on", d));
+      tick(1);
+      expect_flags(d == 1, 0, $sformatf("clear %0d edges after the abort, two cycles on", d));
+      tick(range(2, 12));
+      expect_flags(d == 1, 0, $sformatf("clear %0d edges after the abort, later", d));
+      status_recover();
+    endtask
+
+    // an illegal command sampled at edge E-1 is removed by the clear at E; one at E+1 sets the flag again
+    task command_against_clear(bit illegal_first, bit was_set);
+      logic [31:0] illegal = chance(50) ? cmd(chance(20) ? 0 : range(9, 15), range(0, 63)) : config_cmd(0, 255);
+      cfg.where = illegal_first ? "illegal command on the edge before a clear" : "illegal command on the edge after a clear";
+      expect_flags(0, was_set, cfg.where);
+      command(illegal_first ? illegal : clear_cmd(chance(50) ? 2 : 3));
+      tick(1);
+      command(illegal_first ? clear_cmd(chance(50) ? 2 : 3) : illegal);
+      tick(1);
+      expect_flags(0, illegal_first, {cfg.where, ", one cycle on"});
+      tick(1);
+      expect_flags(0, !illegal_first, {cfg.where, ", two cycles on"});
+      tick(range(2, 12));
+      expect_flags(0, !illegal_first, {cfg.where, ", later"});
+    endtask
+
+    task test_status();
+      int b;
+      int p;
+      cfg.where = "test_status";
+      cfg.max_cycles = 6000;
+      start_dut();
+      p = model.pin_contexts;
+
+      // parity mismatch then clear, illegal command then clear
+      raise_parity();
+      tick(range(10, 40));
+      expect_flags(1, 0, "err_parity held");
+      clear_errors(1);
+      raise_cmd();
+      tick(range(10, 40));
+      expect_flags(0, 1, "err_cmd held");
+      clear_errors(2);
+
+      // err_parity set at the clear's effect edge and at the edges before it, with the flag low or high beforehand
+      parity_against_clear(1, 0);
+      parity_against_clear(2, 1);
+      parity_against_clear(3, 0);
+      parity_against_clear(1, 0);
+      parity_against_clear(1, 1);
+      clear_errors(1);
+
+      // illegal commands beside a clear, with the flag low and high beforehand
+      command_against_clear(0, 0);
+      command_against_clear(1, 1);
+      command_against_clear(1, 0);
+      raise_cmd();
+      command_against_clear(0, 1);
+      clear_errors(2);
+
+      // each mask with both flags set
+      raise_parity();
+      raise_cmd();
+      command(clear_cmd(0));
+      tick(range(3, 8));
+      expect_flags(1, 1, "clear with mask 0");
+      command(clear_cmd(1));
+      tick(2);
+      expect_flags(0, 1, "clear with mask 1");
+      command(clear_cmd(1));
+      tick(2);
+      expect_flags(0, 1, "second clear with mask 1");
+      raise_parity();
+      command(clear_cmd(2));
+      tick(2);
+      expect_flags(1, 0, "clear with mask 2");
+      raise_cmd();
+      command(clear_cmd(3));
+      tick(2);
+      expect_flags(0, 0, "clear with mask 3");
+      command(clear_cmd(3));
+      tick(2);
+      expect_flags(0, 0, "clear with mask 3 and both flags low");
+
+      // clears in every restore cycle of an abort, with groups offered around it
+      for (int k = 0; k < 4; k++) begin
+        raise_parity();
+        raise_cmd();
+        status_setup(b);
+        for (int i = 0; i < 4; i++)
+          send(random_group());
+        tick(2);
+        command(cmd(k < 2 ? OP_BRANCH_ABORT : OP_EXCEPTION, b));
+        command(clear_cmd(k % 2 ? 2 : 1));
+        command(clear_cmd(k % 2 ? 1 : 2));
+        command(clear_cmd(range(0, 3)));
+        for (int i = 0; i < 4; i++)
+          send(random_group());
+        wait_commands();
+        expect_flags(0, 0, "clears in the restore cycles");
+        read_all_registers();
+        wait_until_quiet();
+        clean_slate();
+      end
+
+      // reserved opcodes stay illegal, also when they name a live slot; a clear is legal with any mask
+      send_wait(group(lane(KIND_BRANCH, 0)));
+      b = newest_slot(KIND_BRANCH);
+      verdict(cmd(0, b), 1, "opcode 0");
+      for (int op = 9; op <= 15; op++)
+        verdict(cmd(op, chance(50) ? b : range(0, 63)), 1, $sformatf("opcode %0d", op));
+      for (int m = 0; m < 4; m++)
+        verdict(clear_cmd(m), 0, $sformatf("clear with mask %0d", m));
+
+      // legal commands take effect while err_cmd stays set, because its verdict is not per command
+      raise_cmd();
+      command_wait(cmd(OP_RELEASE, b));
+      send_wait(group(lane(KIND_BRANCH, 0)));
+      expect_slot(b, "a branch after the release with err_cmd set");
+      if (!vif.err_cmd)
+        fail("err_cmd fell without a clear");
+      send_wait(six_writes(range(0, 30)));
+      command_wait(cmd(OP_BRANCH_ABORT, b));
+      read_all_registers();
+      wait_until_quiet();
+      command_wait(config_cmd(p + 2, 8'hff));
+      send_wait(group(lane(KIND_BEGIN, 0)));
+      expect_slot(64 - p - 2, "a begin after the configuration with err_cmd set");
+      command_wait(cmd(OP_COMMIT, 64 - p - 2));
+      command_wait(config_cmd(p, 8'hff));
+      expect_flags(0, 1, "after legal commands");
+      clear_errors(2);
+
+      // clears every other cycle leave renaming and retirement at six lanes a cycle
+      raise_parity();
+      raise_cmd();
+      cfg.dec_auto = 1;
+      cfg.dec_rate = 100;
+      cfg.empty_pct = 0;
+      cfg.dst0_pct = 0;
+      cfg.ret_auto = 1;
+      cfg.ret_full = 1;
+      cfg.ret_scatter_pct = 0;
+      cfg.ret_hold_pct = 0;
+      cfg.disp_ready_pct = 100;
+      tick(60);
+      window_cycles = 0;
+      window_lanes = 0;
+      cfg.window_on = 1;
+      for (int i = 0; i < 200; i++) begin
+        if (i % 2 == 0)
+          command(clear_cmd(range(0, 3)));
+        tick();
+      end
+      cfg.window_on = 0;
+      if (window_lanes != 6 * window_cycles)
+        fail($sformatf("%0d lanes renamed in %0d cycles with clears every other cycle", window_lanes, window_cycles));
+      stop_traffic();
+
+      // reset with both flags set and a flipped restore and an illegal command on their way
+      raise_parity();
+      raise_cmd();
+      status_setup(b);
+      cfg.flip_mask = parity_flip();
+      command(cmd(OP_BRANCH_ABORT, b));
+      tick(1);
+      command(cmd(range(9, 15), 0));
+      vif.rst_n = 0;
+      tick(1);
+      cfg.flip_mask = '0;
+      tick(range(1, 3));
+      expect_flags(0, 0, "in reset");
+      dec_q.delete();
+      cmd_q.delete();
+      vif.rst_n = 1;
+      tick(1);
+
+      // a clear in the first cycle after reset, then an illegal command that it must not hide
+      command(clear_cmd(range(0, 3)));
+      tick(1);
+      command(cmd(range(9, 15), 0));
+      tick(1);
+      expect_flags(0, 0, "illegal command after the first-cycle clear, one cycle on");
+      tick(1);
+      expect_flags(0, 1, "illegal command after the first-cycle clear, two cycles on");
+
+      // an illegal command in the first cycle after reset, removed by the clear on the next edge
+      reset_dut(2);
+      tick(1);
+      command(cmd(0, 0));
+      tick(1);
+      command(clear_cmd(2));
+      tick(1);
+      expect_flags(0, 1, "first-cycle illegal command, one cycle on");
+      tick(1);
+      expect_flags(0, 0, "first-cycle illegal command, two cycles on");
+      read_all_registers();
+      wait_until_quiet();
+      $display("status: %0d clears, err_parity cleared %0d times and err_cmd %0d times", seen.sent[OP_CLEAR],
+               model.stat_cleared_parity, model.stat_cleared_cmd);
+    endtask
+
     // checks of the directed context tests
 
-    // err_cmd two cycles after the command gives its verdict
+    // err_cmd two cycles after the command gives its verdict, from a cleared flag; the core then clears it
     task verdict(logic [31:0] data, bit illegal, string what);
       cfg.where = what;
       while (cmd_q.size() > 0 || vif.cmd_valid)
         tick();
+      if (vif.err_cmd)
+        clear_errors(2);
+      cfg.where = what;
       cmd_q.push_back(data);
       tick(2);
       if (vif.err_cmd !== illegal)
         fail($sformatf("%s: err_cmd %0d, expected %0d", what, vif.err_cmd, illegal));
+      if (illegal) begin
+        cmd_q.push_back(clear_cmd(chance(50) ? 2 : 3));
+        tick(2);
+        if (vif.err_cmd !== 1'b0)
+          fail($sformatf("%s: err_cmd %0d after the clear", what, vif.err_cmd));
+      end
+      tick(2);
+    endtask
+
+    // clear every flag that is set, with extra mask bits, once the last command's verdict is out
+    task clear_errors(int extra = 0);
+      logic [1:0] mask;
+      cfg.where = "clear_errors";
+      while (cmd_q.size() > 0 || vif.cmd_valid)
+        tick();
       tick(2);
+      mask = {vif.err_cmd, vif.err_parity} | 2'(extra);
+      if (mask == 0)
+        return;
+      command(clear_cmd(mask));
+      tick(2);
+      if ((mask[1] && vif.err_cmd !== 1'b0) || (mask[0] && vif.err_parity !== 1'b0))
+        fail($sformatf("clear with mask %0d leaves err_cmd %0d err_parity %0d", mask, vif.err_cmd, vif.err_parity));
+    endtask
+
+    // both flags as the core reads them now
+    task expect_flags(bit parity, bit illegal, string what);
+      if (vif.err_parity !== parity || vif.err_cmd !== illegal)
+        fail($sformatf("%s: err_parity %0d err_cmd %0d, expected %0d and %0d", what, vif.err_parity, vif.err_cmd,
+                       parity, illegal));
     endtask
 
     task expect_slot(int slot, string what);
