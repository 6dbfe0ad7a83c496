// Vector register rename unit, which queues, cracks and renames four micro-ops a cycle with checkpoint recovery
module vector_rename #(
  parameter PHYS_REGS = 96
) (
  input          core_clk,
  input          core_rst_n,
  input  [3:0]   dispatch_valid,
  input  [551:0] dispatch_instr,
  output [3:0]   dispatch_ready,
  output         vl_result_valid,
  output [8:0]   vl_result_vl,
  output [7:0]   vl_result_rd,
  output [3:0]   uop_valid,
  output [359:0] uop_data,
  output [3:0]   uop_scalar_valid,
  output [255:0] uop_scalar_data,
  input          uop_ready,
  input  [3:0]   writeback_valid,
  input  [31:0]  writeback_tag,
  input  [2:0]   retire_count,
  input          retire_exception,
  input          retire_trim_valid,
  input  [8:0]   retire_trim_vl,
  input          branch_valid,
  input          branch_mispredict,
  input  [4:0]   branch_id,
  input          ring_clk,
  input          ring_rst_n,
  input          ring_in_valid,
  input  [31:0]  ring_in_data,
  output         ring_out_valid,
  output [31:0]  ring_out_data,
  input          scan_en,
  input  [7:0]   scan_in,
  output [7:0]   scan_out
);

  // Scan chains are stitched after synthesis.
  assign scan_out = 8'b0;

  // Resets
  wire core_reset;
  wire ring_reset;

  reset_synchronizer u_core_reset_sync (
    .clock       (core_clk),
    .reset_n_pin (core_rst_n),
    .reset       (core_reset)
  );

  reset_synchronizer u_ring_reset_sync (
    .clock       (ring_clk),
    .reset_n_pin (ring_rst_n),
    .reset       (ring_reset)
  );

  // Register ring
  wire       mode_dispatch_hold;
  wire [1:0] mode_rename_width;
  wire [7:0] queue_count;
  wire [7:0] free_count;
  wire [8:0] log_count;

  config_ring u_ring (
    .ring_clock         (ring_clk),
    .ring_reset         (ring_reset),
    .ring_in_valid      (ring_in_valid),
    .ring_in_data       (ring_in_data),
    .ring_out_valid     (ring_out_valid),
    .ring_out_data      (ring_out_data),
    .core_clock         (core_clk),
    .core_reset         (core_reset),
    .mode_dispatch_hold (mode_dispatch_hold),
    .mode_rename_width  (mode_rename_width),
    .queue_count        (queue_count),
    .free_count         (free_count),
    .log_count          (log_count)
  );

  // Recovery signals
  wire       discard_lanes;
  wire       flush;
  wire       kill_valid;
  wire [8:0] kill_start;
  wire [8:0] kill_tail;
  wire       redirect_read;
  wire       table_restore;
  wire       block;
  wire       read_block;
  wire       snapshot_prepare;
  wire       restore_snapshot;
  wire       committed_prepare;
  wire       restore_committed;
  wire       restore_trim_valid;
  wire [8:0] restore_trim_vl;
  wire [4:0] branch_id_q;
  wire [31:0] branch_select;

  // Dispatch
  wire [3:0]   lane_valid;
  wire [551:0] lane_instr;

  dispatch_input u_dispatch (
    .clock          (core_clk),
    .reset          (core_reset),
    .dispatch_valid (dispatch_valid),
    .dispatch_instr (dispatch_instr),
    .dispatch_ready (dispatch_ready),
    .dispatch_hold  (mode_dispatch_hold),
    .queue_count    (queue_count),
    .lane_valid     (lane_valid),
    .lane_instr     (lane_instr)
  );

  // Instruction queue
  wire [3:0]   buffer_space;
  wire [8:0]   start_position;
  wire [8:0]   queue_tail;
  wire [8:0]   queue_head;
  wire [3:0]   mark_write_valid;
  wire [19:0]  mark_write_id;
  wire [3:0]   read_valid;
  wire [35:0]  read_position;
  wire [1:0]   read_rotation;
  wire [551:0] read_data;

  instruction_queue u_queue (
    .clock            (core_clk),
    .reset            (core_reset),
    .scan_en          (scan_en),
    .lane_valid       (lane_valid),
    .lane_instr       (lane_instr),
    .discard_lanes    (discard_lanes),
    .flush            (flush),
    .kill_valid       (kill_valid),
    .read_block       (read_block),
    .buffer_space     (buffer_space),
    .start_select     (branch_select),
    .start_position   (start_position),
    .tail             (queue_tail),
    .head             (queue_head),
    .queue_count      (queue_count),
    .mark_write_valid (mark_write_valid),
    .mark_write_id    (mark_write_id),
    .read_valid       (read_valid),
    .read_position    (read_position),
    .read_rotation    (read_rotation),
    .read_data        (read_data)
  );

  // Cracker
  wire [8:0]   committed_vtype;
  wire [8:0]   committed_vl;
  wire         vl_result_load;
  wire [8:0]   vl_result_value;
  wire [7:0]   vl_result_register;
  wire         rename_fire;
  wire [3:0]   cr_valid;
  wire [47:0]  cr_operation;
  wire [15:0]  cr_kind;
  wire [23:0]  cr_index;
  wire [3:0]   cr_last;
  wire [3:0]   cr_region_start;
  wire [19:0]  cr_region;
  wire [35:0]  cr_position;
  wire [3:0]   cr_dest_valid;
  wire [19:0]  cr_vd;
  wire [19:0]  cr_vs1;
  wire [19:0]  cr_vs2;
  wire [15:0]  cr_source_valid;
  wire [7:0]   cr_alloc_slot;
  wire [2:0]   cr_alloc_count;
  wire [2:0]   cr_premark_alloc_count;
  wire [2:0]   cr_uop_count;
  wire [3:0]   cr_scalar_valid;
  wire [255:0] cr_scalar;
  wire [3:0]   cr_config;
  wire         cr_mark_valid;
  wire [1:0]   cr_mark_slot;
  wire [4:0]   cr_mark_id;
  wire         cr_config_valid;
  wire [1:0]   cr_config_slot;
  wire [8:0]   cr_config_vl;
  wire [8:0]   cr_config_vtype;
  wire         cr_trim;

  cracker u_cracker (
    .clock                   (core_clk),
    .reset                   (core_reset),
    .rename_width            (mode_rename_width),
    .read_valid              (read_valid),
    .read_position           (read_position),
    .read_rotation           (read_rotation),
    .read_data               (read_data),
    .buffer_space            (buffer_space),
    .kill_valid              (kill_valid),
    .kill_start              (kill_start),
    .kill_tail               (kill_tail),
    .flush                   (flush),
    .block                   (block),
    .mark_write_valid        (mark_write_valid),
    .mark_write_id           (mark_write_id),
    .table_restore           (table_restore),
    .table_restore_id        (branch_id_q),
    .restore_committed       (restore_committed),
    .committed_vtype         (committed_vtype),
    .committed_vl            (committed_vl),
    .trim_valid              (restore_trim_valid),
    .trim_vl                 (restore_trim_vl),
    .queue_head              (queue_head),
    .vl_result_load          (vl_result_load),
    .vl_result_value         (vl_result_value),
    .vl_result_register      (vl_result_register),
    .rename_fire             (rename_fire),
    .cr_valid                (cr_valid),
    .cr_operation            (cr_operation),
    .cr_kind                 (cr_kind),
    .cr_index                (cr_index),
    .cr_last                 (cr_last),
    .cr_region_start         (cr_region_start),
    .cr_region               (cr_region),
    .cr_position             (cr_position),
    .cr_dest_valid           (cr_dest_valid),
    .cr_vd                   (cr_vd),
    .cr_vs1                  (cr_vs1),
    .cr_vs2                  (cr_vs2),
    .cr_source_valid         (cr_source_valid),
    .cr_alloc_slot           (cr_alloc_slot),
    .cr_alloc_count          (cr_alloc_count),
    .cr_premark_alloc_count  (cr_premark_alloc_count),
    .cr_uop_count            (cr_uop_count),
    .cr_scalar_valid         (cr_scalar_valid),
    .cr_scalar               (cr_scalar),
    .cr_config               (cr_config),
    .cr_mark_valid           (cr_mark_valid),
    .cr_mark_slot            (cr_mark_slot),
    .cr_mark_id              (cr_mark_id),
    .cr_config_valid         (cr_config_valid),
    .cr_config_slot          (cr_config_slot),
    .cr_config_vl            (cr_config_vl),
    .cr_config_vtype         (cr_config_vtype),
    .cr_trim                 (cr_trim)
  );

  // Map table, read for each micro-op as vs1, vs2, vd and v0
  wire [79:0]  read_register;
  wire [127:0] read_tag;
  wire [127:0] rename_tag;
  wire [15:0]  bypass_valid;
  wire [31:0]  window_tag;
  wire [255:0] snapshot_map;
  wire [3:0]   retire_valid;
  wire [255:0] retire_entry;
  wire [275:0] restore_data;
  wire [3:0]   commit_valid;
  wire [19:0]  commit_register;
  wire [31:0]  commit_tag;
  wire [31:0]  free_tag;

  genvar slot;
  generate
    for (slot = 0; slot < 4; slot = slot + 1) begin : g_slot
      assign read_register[20*slot +: 20] = {5'd0, cr_vd[5*slot +: 5], cr_vs2[5*slot +: 5], cr_vs1[5*slot +: 5]};
      assign commit_valid[slot] = retire_valid[slot] && retire_entry[64*slot];
      assign commit_register[5*slot +: 5] = retire_entry[64*slot + 2 +: 5];
      assign commit_tag[8*slot +: 8] = retire_entry[64*slot + 7 +: 8];
      assign free_tag[8*slot +: 8] = retire_entry[64*slot + 15 +: 8];
    end
  endgenerate

  map_table #(
    .PHYS_REGS (PHYS_REGS)
  ) u_map (
    .clock             (core_clk),
    .reset             (core_reset),
    .scan_en           (scan_en),
    .read_register     (read_register),
    .uop_valid         (cr_valid),
    .dest_valid        (cr_dest_valid),
    .dest_register     (cr_vd),
    .alloc_slot        (cr_alloc_slot),
    .mark_valid        (cr_mark_valid),
    .mark_slot         (cr_mark_slot),
    .window_tag        (window_tag),
    .read_tag          (read_tag),
    .rename_tag        (rename_tag),
    .bypass_valid      (bypass_valid),
    .rename_fire       (rename_fire),
    .snapshot_map      (snapshot_map),
    .commit_valid      (commit_valid),
    .commit_register   (commit_register),
    .commit_tag        (commit_tag),
    .snapshot_prepare  (snapshot_prepare),
    .restore_map       (restore_data[255:0]),
    .committed_prepare (committed_prepare)
  );

  // Free list
  wire [2:0] allocate_count;
  wire [2:0] premark_allocate_count;
  wire [3:0] window_count;
  wire [7:0] snapshot_head;
  wire [3:0] free_busy;
  wire [31:0] fetch_tag;
  wire [3:0] fetch_busy;

  free_list #(
    .PHYS_REGS (PHYS_REGS)
  ) u_free (
    .clock                  (core_clk),
    .reset                  (core_reset),
    .rename_fire            (rename_fire),
    .allocate_count         (allocate_count),
    .premark_allocate_count (premark_allocate_count),
    .window_tag             (window_tag),
    .window_count           (window_count),
    .snapshot_head          (snapshot_head),
    .free_valid             (commit_valid),
    .free_tag               (free_tag),
    .restore_snapshot       (restore_snapshot),
    .restore_head           (restore_data[263:256]),
    .restore_committed      (restore_committed),
    .free_busy              (free_busy),
    .fetch_tag              (fetch_tag),
    .fetch_busy             (fetch_busy),
    .free_count             (free_count)
  );

  // Busy table
  wire [3:0]  writeback_valid_q;
  wire [31:0] writeback_tag_q;
  wire [3:0]  allocate_valid;
  wire [15:0] read_busy;

  busy_table #(
    .PHYS_REGS (PHYS_REGS)
  ) u_busy (
    .clock             (core_clk),
    .reset             (core_reset),
    .writeback_valid   (writeback_valid),
    .writeback_tag     (writeback_tag),
    .writeback_valid_q (writeback_valid_q),
    .writeback_tag_q   (writeback_tag_q),
    .allocate_valid    (allocate_valid),
    .allocate_tag      (window_tag),
    .free_tag          (free_tag),
    .free_busy         (free_busy),
    .fetch_tag         (fetch_tag),
    .fetch_busy        (fetch_busy),
    .lookup_tag        (read_tag),
    .lookup_busy       (read_busy)
  );

  // Configuration rename
  wire       config_allocate;
  wire       premark_config;
  wire [3:0] current_config;
  wire [3:0] next_config;
  wire       config_full;
  wire [3:0] snapshot_config;

  config_rename u_config (
    .clock              (core_clk),
    .reset              (core_reset),
    .rename_fire        (rename_fire),
    .config_allocate    (config_allocate),
    .premark_config     (premark_config),
    .current_tag        (current_config),
    .next_tag           (next_config),
    .config_full        (config_full),
    .snapshot_tag       (snapshot_config),
    .retire_valid       (retire_valid),
    .retire_entry       (retire_entry),
    .committed_vl       (committed_vl),
    .committed_vtype    (committed_vtype),
    .restore_snapshot   (restore_snapshot),
    .restore_tag        (restore_data[267:264]),
    .restore_committed  (restore_committed),
    .trim_valid         (restore_trim_valid),
    .trim_vl            (restore_trim_vl),
    .vl_result_load     (vl_result_load),
    .vl_result_value    (vl_result_value),
    .vl_result_register (vl_result_register),
    .vl_result_valid    (vl_result_valid),
    .vl_result_vl       (vl_result_vl),
    .vl_result_rd       (vl_result_rd)
  );

  // Rename log
  wire         exception;
  wire         trim_valid;
  wire [8:0]   trim_vl;
  wire [8:0]   log_tail;
  wire [8:0]   log_received_head;
  wire         retire_idle;
  wire [3:0]   log_entry_valid;
  wire [255:0] log_entry;

  rename_log u_log (
    .clock             (core_clk),
    .reset             (core_reset),
    .retire_count      (retire_count),
    .retire_exception  (retire_exception),
    .retire_trim_valid (retire_trim_valid),
    .retire_trim_vl    (retire_trim_vl),
    .exception         (exception),
    .trim_valid        (trim_valid),
    .trim_vl           (trim_vl),
    .rename_fire       (rename_fire),
    .entry_valid       (log_entry_valid),
    .entry_data        (log_entry),
    .tail              (log_tail),
    .log_count         (log_count),
    .received_head     (log_received_head),
    .retire_idle       (retire_idle),
    .retire_valid      (retire_valid),
    .retire_entry      (retire_entry),
    .restore_snapshot  (restore_snapshot),
    .restore_tail      (restore_data[275:268]),
    .restore_committed (restore_committed)
  );

  // Rename stage and micro-op outputs
  wire       snapshot_write;
  wire [8:0] snapshot_log_index;

  rename_stage u_rename (
    .clock                  (core_clk),
    .reset                  (core_reset),
    .uop_ready              (uop_ready),
    .uop_valid              (uop_valid),
    .uop_data               (uop_data),
    .uop_scalar_valid       (uop_scalar_valid),
    .uop_scalar_data        (uop_scalar_data),
    .cr_valid               (cr_valid),
    .cr_operation           (cr_operation),
    .cr_kind                (cr_kind),
    .cr_index               (cr_index),
    .cr_last                (cr_last),
    .cr_region_start        (cr_region_start),
    .cr_region              (cr_region),
    .cr_position            (cr_position),
    .cr_dest_valid          (cr_dest_valid),
    .cr_vd                  (cr_vd),
    .cr_source_valid        (cr_source_valid),
    .cr_alloc_slot          (cr_alloc_slot),
    .cr_alloc_count         (cr_alloc_count),
    .cr_premark_alloc_count (cr_premark_alloc_count),
    .cr_uop_count           (cr_uop_count),
    .cr_scalar_valid        (cr_scalar_valid),
    .cr_scalar              (cr_scalar),
    .cr_config              (cr_config),
    .cr_mark_valid          (cr_mark_valid),
    .cr_mark_slot           (cr_mark_slot),
    .cr_config_valid        (cr_config_valid),
    .cr_config_slot         (cr_config_slot),
    .cr_config_vl           (cr_config_vl),
    .cr_config_vtype        (cr_config_vtype),
    .cr_trim                (cr_trim),
    .read_tag               (read_tag),
    .rename_tag             (rename_tag),
    .read_busy              (read_busy),
    .bypass_valid           (bypass_valid),
    .writeback_valid        (writeback_valid_q),
    .writeback_tag          (writeback_tag_q),
    .window_tag             (window_tag),
    .window_count           (window_count),
    .current_config         (current_config),
    .next_config            (next_config),
    .config_full            (config_full),
    .log_tail               (log_tail),
    .log_count              (log_count),
    .block                  (block),
    .kill_valid             (kill_valid),
    .kill_start             (kill_start),
    .kill_tail              (kill_tail),
    .flush                  (flush),
    .rename_fire            (rename_fire),
    .allocate_count         (allocate_count),
    .premark_allocate_count (premark_allocate_count),
    .allocate_valid         (allocate_valid),
    .config_allocate        (config_allocate),
    .premark_config         (premark_config),
    .snapshot_write         (snapshot_write),
    .snapshot_log_index     (snapshot_log_index),
    .log_entry_valid        (log_entry_valid),
    .log_entry              (log_entry)
  );

  // Checkpoints
  wire taken;

  checkpoint_store u_checkpoint (
    .clock            (core_clk),
    .reset            (core_reset),
    .snapshot_write   (snapshot_write),
    .snapshot_id      (cr_mark_id),
    .snapshot_data    ({snapshot_log_index[7:0], snapshot_config, snapshot_head, snapshot_map}),
    .mark_write_valid (mark_write_valid),
    .mark_write_id    (mark_write_id),
    .flush            (flush),
    .redirect_read    (redirect_read),
    .redirect_id      (branch_id_q),
    .redirect_taken   (taken),
    .restore_load     (snapshot_prepare),
    .restore_data     (restore_data)
  );

  // Recovery
  recovery_control u_recovery (
    .clock                 (core_clk),
    .reset                 (core_reset),
    .branch_valid          (branch_valid),
    .branch_mispredict     (branch_mispredict),
    .branch_id             (branch_id),
    .branch_id_q           (branch_id_q),
    .branch_select         (branch_select),
    .exception             (exception),
    .trim_valid            (trim_valid),
    .trim_vl               (trim_vl),
    .retire_idle           (retire_idle),
    .retire_count          (retire_count),
    .start_position        (start_position),
    .queue_tail            (queue_tail),
    .taken                 (taken),
    .mark_write_valid      (mark_write_valid),
    .mark_write_id         (mark_write_id),
    .mark_rename           (snapshot_write),
    .mark_rename_id        (cr_mark_id),
    .mark_rename_log_index (snapshot_log_index),
    .log_received_head     (log_received_head),
    .log_tail              (log_tail),
    .discard_lanes         (discard_lanes),
    .flush                 (flush),
    .kill_valid            (kill_valid),
    .kill_start            (kill_start),
    .kill_tail             (kill_tail),
    .redirect_read         (redirect_read),
    .table_restore         (table_restore),
    .block                 (block),
    .read_block            (read_block),
    .snapshot_prepare      (snapshot_prepare),
    .restore_snapshot      (restore_snapshot),
    .committed_prepare     (committed_prepare),
    .restore_committed     (restore_committed),
    .restore_trim_valid    (restore_trim_valid),
    .restore_trim_vl       (restore_trim_vl)
  );

endmodule
