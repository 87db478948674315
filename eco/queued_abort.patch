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
 
