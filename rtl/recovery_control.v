// Redirect and exception sequencing.
// A mispredict of a region that was written to the queue, and has neither been resolved correctly nor retired its
// first micro-op, discards the queue positions from the region's start to the tail, and restores the rename state
// from the checkpoint when the region's first micro-op has been renamed.
// An exception discards everything and restores the committed state once every retire before it has been applied.
module recovery_control (
  input            clock,
  input            reset,
  input            branch_valid,
  input            branch_mispredict,
  input      [4:0] branch_id,
  output reg [4:0] branch_id_q,
  output reg [31:0] branch_select,
  input            exception,
  input            trim_valid,
  input      [8:0] trim_vl,
  input            retire_idle,
  input      [2:0] retire_count,
  input      [8:0] start_position,
  input      [8:0] queue_tail,
  input            taken,
  input      [3:0] mark_write_valid,
  input      [19:0] mark_write_id,
  input            mark_rename,
  input      [4:0] mark_rename_id,
  input      [8:0] mark_rename_log_index,
  input      [8:0] log_received_head,
  input      [8:0] log_tail,
  output           discard_lanes,
  output           flush,
  output           kill_valid,
  output     [8:0] kill_start,
  output     [8:0] kill_tail,
  output           redirect_read,
  output           table_restore,
  output           block,
  output           read_block,
  output reg       snapshot_prepare,
  output reg       restore_snapshot,
  output           committed_prepare,
  output reg       restore_committed,
  output reg       restore_trim_valid,
  output reg [8:0] restore_trim_vl
);

  reg branch_valid_q;
  reg branch_mispredict_q;

  // Branch port
  always @(posedge clock) begin
    if (reset) begin
      branch_valid_q <= 1'b0;
      branch_mispredict_q <= 1'b0;
    end else begin
      branch_valid_q <= branch_valid;
      branch_mispredict_q <= branch_valid && branch_mispredict;
    end
    branch_id_q <= branch_id;
    branch_select <= 32'd1 << branch_id;
  end

  // Regions that a mispredict can discard, from the queue write of the mark until resolved correctly, discarded,
  // or until the first micro-op has retired
  reg [31:0] present;
  reg [4:0]  latest;

  wire redirect = branch_mispredict_q && !exception;
  wire region_present = |(present & branch_select);

  // Regions from the redirected one to the latest, in circular id order
  reg [31:0] kill_range;
  reg [4:0]  age_from_redirect;
  reg [4:0]  latest_age;
  integer    mask_id;

  always @* begin
    latest_age = latest - branch_id_q;
    for (mask_id = 0; mask_id < 32; mask_id = mask_id + 1) begin
      age_from_redirect = mask_id[4:0] - branch_id_q;
      kill_range[mask_id] = redirect && region_present && age_from_redirect <= latest_age;
    end
  end

  wire [31:0] kill_mask = kill_range & present;

  // First micro-op of each region retired, counting the retires registered in this cycle that the log has not
  // yet received
  reg [2:0]   retire_count_q;
  reg [31:0]  renamed;
  reg [287:0] first_log_index;
  reg [31:0]  first_retired;
  reg [8:0]   log_offset;
  wire [8:0]  log_occupancy = log_tail - log_received_head;
  integer     retired_id;
  integer     renamed_id;
  integer     renamed_lane;

  always @* begin
    for (retired_id = 0; retired_id < 32; retired_id = retired_id + 1) begin
      log_offset = first_log_index[9*retired_id +: 9] - log_received_head;
      first_retired[retired_id] = renamed[retired_id]
                                  && (log_offset >= log_occupancy || log_offset < {6'd0, retire_count_q});
    end
  end

  always @(posedge clock) begin
    if (reset) begin
      retire_count_q <= 3'd0;
    end else begin
      retire_count_q <= retire_count;
    end
    if (reset || exception) begin
      renamed <= 32'd0;
    end else begin
      for (renamed_id = 0; renamed_id < 32; renamed_id = renamed_id + 1) begin
        if (mark_rename && mark_rename_id == renamed_id[4:0]) begin
          renamed[renamed_id] <= 1'b1;
        end
        for (renamed_lane = 0; renamed_lane < 4; renamed_lane = renamed_lane + 1) begin
          if (mark_write_valid[renamed_lane] && mark_write_id[5*renamed_lane +: 5] == renamed_id[4:0]) begin
            renamed[renamed_id] <= 1'b0;
          end
        end
      end
    end
  end

  // A loop over constant indices: with a computed part-select base, the design as Yosys reads it wrote entry 0 alone
  integer first_id;
  always @(posedge clock) begin
    for (first_id = 0; first_id < 32; first_id = first_id + 1) begin
      if (mark_rename && mark_rename_id == first_id[4:0]) begin
        first_log_index[9*first_id +: 9] <= mark_rename_log_index;
      end
    end
  end

  integer present_id;
  integer present_lane;
  always @(posedge clock) begin
    if (reset || exception) begin
      present <= 32'd0;
    end else begin
      for (present_id = 0; present_id < 32; present_id = present_id + 1) begin
        if (kill_mask[present_id] || first_retired[present_id]) begin
          present[present_id] <= 1'b0;
        end
        for (present_lane = 0; present_lane < 4; present_lane = present_lane + 1) begin
          if (mark_write_valid[present_lane] && mark_write_id[5*present_lane +: 5] == present_id[4:0]) begin
            present[present_id] <= 1'b1;
          end
        end

        // A resolution at the edge of the mark's queue write wins, because it was sent with or before the mark.
        if (branch_valid_q && !branch_mispredict_q && branch_id_q == present_id[4:0]) begin
          present[present_id] <= 1'b0;
        end
      end
    end
  end

  integer latest_lane;
  always @(posedge clock) begin
    if (reset) begin
      latest <= 5'd0;
    end else begin
      for (latest_lane = 0; latest_lane < 4; latest_lane = latest_lane + 1) begin
        if (mark_write_valid[latest_lane]) begin
          latest <= mark_write_id[5*latest_lane +: 5];
        end
      end
    end
  end

  // Discard range
  assign discard_lanes = branch_mispredict_q || exception;
  assign flush = exception;
  assign kill_valid = redirect && region_present;
  assign kill_start = start_position;
  assign kill_tail = queue_tail;
  assign redirect_read = kill_valid;
  assign table_restore = kill_valid;

  // Snapshot restore over three edges
  always @(posedge clock) begin
    if (reset || exception) begin
      snapshot_prepare <= 1'b0;
      restore_snapshot <= 1'b0;
    end else begin
      snapshot_prepare <= kill_valid && taken;
      restore_snapshot <= snapshot_prepare;
    end
  end

  // Exception restore, once the retires before it have reached the committed state
  reg exception_pending;

  assign committed_prepare = exception_pending && retire_idle;

  always @(posedge clock) begin
    if (reset) begin
      exception_pending <= 1'b0;
      restore_committed <= 1'b0;
      restore_trim_valid <= 1'b0;
    end else begin
      restore_committed <= committed_prepare;
      if (exception) begin
        exception_pending <= 1'b1;
        restore_trim_valid <= trim_valid;
      end else if (committed_prepare) begin
        exception_pending <= 1'b0;
      end
    end
    if (exception) begin
      restore_trim_vl <= trim_vl;
    end
  end

  assign block = branch_mispredict_q || exception || exception_pending || restore_committed || snapshot_prepare || restore_snapshot;

  // Queue reads go on through a redirect, so that an older instruction still in the queue keeps its latency.
  assign read_block = exception || exception_pending || restore_committed;

  // Region liveness for the checkpoint-id assertion. A region counts as live from its mark until it is discarded or
  // until its first micro-op has retired, which never flags a legal reuse of its id.
  reg [31:0]  live;
  integer     live_id;
  integer     live_lane;

  wire [31:0] live_kept = live & ~kill_range & ~first_retired;

  always @(posedge clock) begin
    if (reset || exception) begin
      live <= 32'd0;
    end else begin
      live <= live_kept;
      for (live_id = 0; live_id < 32; live_id = live_id + 1) begin
        for (live_lane = 0; live_lane < 4; live_lane = live_lane + 1) begin
          if (mark_write_valid[live_lane] && mark_write_id[5*live_lane +: 5] == live_id[4:0]) begin
            live[live_id] <= 1'b1;
          end
        end
      end
    end
  end

  reg     mark_reuse;
  integer reuse_lane;
  always @* begin
    mark_reuse = 1'b0;
    for (reuse_lane = 0; reuse_lane < 4; reuse_lane = reuse_lane + 1) begin
      if (mark_write_valid[reuse_lane] && live_kept[mark_write_id[5*reuse_lane +: 5]]) begin
        mark_reuse = 1'b1;
      end
    end
  end

  always @(posedge clock) begin
    if (!reset) begin
      assert (!mark_reuse);
    end
  end

endmodule
