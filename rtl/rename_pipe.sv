module rename_pipe (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         reset,
  input  logic         dec_valid,
  input  logic [107:0] dec_uop,
  input  logic         disp_ready,
  input  logic [191:0] renamed_uop,
  input  logic [5:0]   lane_valid,
  input  logic         has_checkpoint,
  input  logic [5:0]   checkpoint_slot,
  input  logic         is_branch,
  input  logic         is_begin,
  input  logic         branch_ok,
  input  logic         transaction_ok,
  input  logic         tags_ok,
  input  logic         abort_kill,
  input  logic         abort_hold,
  output logic         dec_ready,
  output logic         disp_valid,
  output logic [191:0] disp_uop,
  output logic [5:0]   disp_lane_valid,
  output logic         disp_ckpt_valid,
  output logic [5:0]   disp_ckpt_slot,
  output logic [107:0] group,
  output logic         group_valid,
  output logic         take,
  output logic         err_context
);

  logic [107:0] waiting;
  logic         waiting_valid;
  logic [204:0] queued;
  logic         queued_valid;
  logic [204:0] renamed;
  logic         push;
  logic         group_hold;
  logic         group_valid_next;
  logic         waiting_valid_next;
  logic         dispatch_hold;
  logic         disp_valid_next;
  logic         queued_valid_next;

  // stage R proceeds only when the whole group can be renamed
  assign take = group_valid & ~queued_valid & tags_ok & ~(is_branch & ~branch_ok) & ~(is_begin & ~transaction_ok) & ~abort_hold;

  // decode register, head entry feeds stage R
  assign push = dec_valid & dec_ready;
  assign group_hold = group_valid & ~take;

  // an abort clears only valid bits, so that no data move waits on the legality
  // check. After a flush the head entry may be empty behind a valid second entry.
  always_comb begin
    if (group_hold) begin
      group_valid_next = ~abort_kill;
      waiting_valid_next = waiting_valid ? ~abort_kill : push;
    end else begin
      group_valid_next = waiting_valid ? ~abort_kill : push;
      waiting_valid_next = waiting_valid & push;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      group_valid <= 1'b0;
      waiting_valid <= 1'b0;
    end else begin
      group_valid <= group_valid_next;
      waiting_valid <= waiting_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!group_hold)
      group <= waiting_valid ? waiting : dec_uop;
  end

  always_ff @(posedge clk) begin
    if (!waiting_valid || !group_valid)
      waiting <= dec_uop;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      dec_ready <= 1'b0;
    else if (reset)
      dec_ready <= 1'b1;
    else
      dec_ready <= ~(group_valid_next & waiting_valid_next);
  end

  // a begin that waits on a context or transaction slot can wait on an end
  // behind itself, which only the core can resolve
  always_ff @(posedge clk) begin
    if (reset)
      err_context <= 1'b0;
    else
      err_context <= group_valid & is_begin & ~transaction_ok & ~abort_hold;
  end

  // dispatch register, head entry drives the ports
  assign renamed = {has_checkpoint, checkpoint_slot, lane_valid, renamed_uop};
  assign dispatch_hold = disp_valid & ~disp_ready;

  always_comb begin
    if (abort_kill)
      disp_valid_next = 1'b0;
    else if (dispatch_hold)
      disp_valid_next = 1'b1;
    else
      disp_valid_next = queued_valid | take;
    queued_valid_next = ~abort_kill & dispatch_hold & (queued_valid | take);
  end

  always_ff @(posedge clk) begin
    if (!rst_n || reset)
      disp_valid <= 1'b0;
    else
      disp_valid <= disp_valid_next;
  end

  always_ff @(posedge clk) begin
    if (reset)
      queued_valid <= 1'b0;
    else
      queued_valid <= queued_valid_next;
  end

  always_ff @(posedge clk) begin
    if (!dispatch_hold)
      {disp_ckpt_valid, disp_ckpt_slot, disp_lane_valid, disp_uop} <= queued_valid ? queued : renamed;
  end

  always_ff @(posedge clk) begin
    if (!queued_valid)
      queued <= renamed;
  end

endmodule
