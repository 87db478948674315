module flagfish_ckpt #(
  parameter int PIN_CONTEXTS = 4
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         dec_valid,
  output logic         dec_ready,
  input  logic [107:0] dec_uop,
  output logic         disp_valid,
  input  logic         disp_ready,
  output logic [191:0] disp_uop,
  output logic [5:0]   disp_lane_valid,
  output logic         disp_ckpt_valid,
  output logic [5:0]   disp_ckpt_slot,
  input  logic         ret_valid,
  output logic         ret_ready,
  input  logic [125:0] ret_uop,
  input  logic         cmd_valid,
  input  logic [31:0]  cmd_data,
  output logic         err_parity,
  output logic         err_cmd,
  output logic         err_tags,
  output logic         err_context,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  logic                    rst_n_registered;
  logic                    reset;

  logic [107:0]            group;
  logic                    group_valid;
  logic                    take;

  logic [5:0]              lane_valid;
  logic [5:0]              alloc_lanes;
  logic [5:0]              after_lanes;
  logic [5:0][5:0]         alloc_position;
  logic [2:0]              alloc_total;
  logic [2:0]              image_total;
  logic                    has_checkpoint;
  logic                    is_branch;
  logic                    is_begin;
  logic                    is_runahead;
  logic [191:0]            renamed_uop;
  logic [31:1][7:0]        image;

  logic [5:0][7:0]         new_tag;
  logic                    tags_ok;
  logic [7:0]              image_head;
  logic [7:0]              image_history;
  logic [7:0]              alloc_count;

  logic                    branch_ok;
  logic                    transaction_ok;
  logic [5:0]              checkpoint_slot;
  logic [PIN_CONTEXTS-1:0] begin_context;
  logic                    slot_command_legal;
  logic                    any_live;
  logic [PIN_CONTEXTS-1:0] active;
  logic [PIN_CONTEXTS-1:0] drop_now;
  logic [PIN_CONTEXTS-1:0] drop_abort;

  logic                    staged_fresh;
  logic [5:0]              staged_slot;
  logic [31:1][7:0]        staged_map;
  logic [31:1][7:0]        slot_map;
  logic [7:0]              slot_head;
  logic [7:0]              slot_history;

  logic                    branch_abort;
  logic                    transaction_abort;
  logic                    runahead_exit;
  logic                    exception;
  logic                    commit;
  logic                    slot_release;
  logic [5:0]              command_slot;
  logic                    port_abort;
  logic                    command_abort;
  logic                    abort_kill;
  logic                    abort_hold;
  logic                    read_request;
  logic                    read_legal;
  logic                    restore_slot;
  logic                    restore_exception;
  logic                    restore_context;
  logic [63:0]             transaction_slots;
  logic [PIN_CONTEXTS-1:0] context_enable;

  logic                    retire_valid;
  logic [5:0][7:0]         retire_old_tag;
  logic [5:0]              retire_nonidle;
  logic [31:1][7:0]        retire_map;
  logic [7:0]              commit_head;
  logic [7:0]              commit_count;

  logic [5:0]              release_valid;
  logic [5:0][7:0]         release_tag;
  logic                    drain_pending;
  logic                    release_busy;

  // the logic resets one edge after the ready flops
  always_ff @(posedge clk) begin
    rst_n_registered <= rst_n;
  end

  assign reset = ~rst_n_registered;

  // chains are stitched in layout
  assign scan_out = 8'd0;

  rename_pipe u_rename_pipe (
    .clk             (clk),
    .rst_n           (rst_n),
    .reset           (reset),
    .dec_valid       (dec_valid),
    .dec_uop         (dec_uop),
    .disp_ready      (disp_ready),
    .renamed_uop     (renamed_uop),
    .lane_valid      (lane_valid),
    .has_checkpoint  (has_checkpoint),
    .checkpoint_slot (checkpoint_slot),
    .is_branch       (is_branch),
    .is_begin        (is_begin),
    .branch_ok       (branch_ok),
    .transaction_ok  (transaction_ok),
    .tags_ok         (tags_ok),
    .abort_kill      (abort_kill),
    .abort_hold      (abort_hold),
    .dec_ready       (dec_ready),
    .disp_valid      (disp_valid),
    .disp_uop        (disp_uop),
    .disp_lane_valid (disp_lane_valid),
    .disp_ckpt_valid (disp_ckpt_valid),
    .disp_ckpt_slot  (disp_ckpt_slot),
    .err_context     (err_context),
    .group           (group),
    .group_valid     (group_valid),
    .take            (take)
  );

  rename_map u_rename_map (
    .clk               (clk),
    .reset             (reset),
    .group             (group),
    .take              (take),
    .new_tag           (new_tag),
    .restore_slot      (restore_slot),
    .restore_exception (restore_exception),
    .slot_map          (slot_map),
    .retire_map        (retire_map),
    .lane_valid        (lane_valid),
    .alloc_lanes       (alloc_lanes),
    .after_lanes       (after_lanes),
    .alloc_position    (alloc_position),
    .alloc_total       (alloc_total),
    .image_total       (image_total),
    .has_checkpoint    (has_checkpoint),
    .is_branch         (is_branch),
    .is_begin          (is_begin),
    .is_runahead       (is_runahead),
    .renamed_uop       (renamed_uop),
    .image             (image)
  );

  free_list u_free_list (
    .clk               (clk),
    .reset             (reset),
    .scan_en           (scan_en),
    .take              (take),
    .alloc_lanes       (alloc_lanes),
    .alloc_position    (alloc_position),
    .alloc_total       (alloc_total),
    .image_total       (image_total),
    .release_valid     (release_valid),
    .release_tag       (release_tag),
    .restore_slot      (restore_slot),
    .restore_exception (restore_exception),
    .slot_head         (slot_head),
    .slot_history      (slot_history),
    .commit_head       (commit_head),
    .commit_count      (commit_count),
    .group_valid       (group_valid),
    .abort_hold        (abort_hold),
    .drain_pending     (drain_pending),
    .release_busy      (release_busy),
    .new_tag           (new_tag),
    .tags_ok           (tags_ok),
    .image_head        (image_head),
    .image_history     (image_history),
    .alloc_count       (alloc_count),
    .err_tags          (err_tags)
  );

  pin_tracker #(
    .CONTEXTS (PIN_CONTEXTS)
  ) u_pin_tracker (
    .clk            (clk),
    .reset          (reset),
    .scan_en        (scan_en),
    .begin_take     (take & is_begin),
    .begin_context  (begin_context),
    .alloc_lanes    (alloc_lanes & {6{take}}),
    .after_lanes    (after_lanes),
    .new_tag        (new_tag),
    .staged_map     (staged_map),
    .active         (active),
    .drop_now       (drop_now),
    .drop_abort     (drop_abort),
    .retire_valid   (retire_valid),
    .retire_old_tag (retire_old_tag),
    .retire_nonidle (retire_nonidle),
    .release_valid  (release_valid),
    .release_tag    (release_tag),
    .drain_pending  (drain_pending),
    .release_busy   (release_busy)
  );

  retire_unit u_retire_unit (
    .clk             (clk),
    .rst_n           (rst_n),
    .reset           (reset),
    .scan_en         (scan_en),
    .ret_valid       (ret_valid),
    .ret_uop         (ret_uop),
    .port_abort      (port_abort),
    .command_abort   (command_abort),
    .restore_context (restore_context),
    .alloc_count     (alloc_count),
    .slot_map        (slot_map),
    .slot_head       (slot_head),
    .slot_history    (slot_history),
    .ret_ready       (ret_ready),
    .retire_valid    (retire_valid),
    .retire_old_tag  (retire_old_tag),
    .retire_nonidle  (retire_nonidle),
    .retire_map      (retire_map),
    .commit_head     (commit_head),
    .commit_count    (commit_count)
  );

  slot_manager #(
    .CONTEXTS (PIN_CONTEXTS)
  ) u_slot_manager (
    .clk                (clk),
    .reset              (reset),
    .transaction_slots  (transaction_slots),
    .context_enable     (context_enable),
    .is_branch          (is_branch),
    .is_runahead        (is_runahead),
    .take_branch        (take & is_branch),
    .take_begin         (take & is_begin),
    .staged_fresh       (staged_fresh),
    .staged_slot        (staged_slot),
    .branch_abort       (branch_abort),
    .transaction_abort  (transaction_abort),
    .runahead_exit      (runahead_exit),
    .exception          (exception),
    .commit             (commit),
    .slot_release       (slot_release),
    .command_slot       (command_slot),
    .branch_ok          (branch_ok),
    .transaction_ok     (transaction_ok),
    .checkpoint_slot    (checkpoint_slot),
    .begin_context      (begin_context),
    .slot_command_legal (slot_command_legal),
    .any_live           (any_live),
    .active             (active),
    .drop_now           (drop_now),
    .drop_abort         (drop_abort)
  );

  snapshot_store u_snapshot_store (
    .clk             (clk),
    .reset           (reset),
    .scan_en         (scan_en),
    .stage           (take & has_checkpoint),
    .stage_ready     (group_valid & has_checkpoint & ~abort_hold),
    .image           (image),
    .image_head      (image_head),
    .image_history   (image_history),
    .checkpoint_slot (checkpoint_slot),
    .read_request    (read_request),
    .read_legal      (read_legal),
    .read_slot       (command_slot),
    .restore_slot    (restore_slot),
    .staged_fresh    (staged_fresh),
    .staged_slot     (staged_slot),
    .staged_map      (staged_map),
    .slot_map        (slot_map),
    .slot_head       (slot_head),
    .slot_history    (slot_history),
    .err_parity      (err_parity)
  );

  abort_sequencer #(
    .CONTEXTS (PIN_CONTEXTS)
  ) u_abort_sequencer (
    .clk                (clk),
    .reset              (reset),
    .scan_en            (scan_en),
    .cmd_valid          (cmd_valid),
    .cmd_data           (cmd_data),
    .slot_command_legal (slot_command_legal),
    .any_live           (any_live),
    .branch_abort       (branch_abort),
    .transaction_abort  (transaction_abort),
    .runahead_exit      (runahead_exit),
    .exception          (exception),
    .commit             (commit),
    .slot_release       (slot_release),
    .command_slot       (command_slot),
    .port_abort         (port_abort),
    .command_abort      (command_abort),
    .abort_kill         (abort_kill),
    .abort_hold         (abort_hold),
    .read_request       (read_request),
    .read_legal         (read_legal),
    .restore_slot       (restore_slot),
    .restore_exception  (restore_exception),
    .restore_context    (restore_context),
    .transaction_slots  (transaction_slots),
    .context_enable     (context_enable),
    .err_cmd            (err_cmd)
  );

endmodule
