// Self-checking top-level testbench of vector_rename
`timescale 1ns/1ps

module vector_rename_tb;
  import rename_model_pkg::*;

  localparam int NEVER_CYCLE = 32'h7fffffff;

  // Pins
  logic core_clk;
  logic core_rst_n;
  logic [3:0] dispatch_valid;
  logic [551:0] dispatch_instr;
  wire [3:0] dispatch_ready;
  wire vl_result_valid;
  wire [8:0] vl_result_vl;
  wire [7:0] vl_result_rd;
  wire [3:0] uop_valid;
  wire [359:0] uop_data;
  wire [3:0] uop_scalar_valid;
  wire [255:0] uop_scalar_data;
  logic uop_ready;
  logic [3:0] writeback_valid;
  logic [31:0] writeback_tag;
  logic [2:0] retire_count;
  logic retire_exception;
  logic retire_trim_valid;
  logic [8:0] retire_trim_vl;
  logic branch_valid;
  logic branch_mispredict;
  logic [4:0] branch_id;
  logic ring_clk;
  logic ring_rst_n;
  logic ring_in_valid;
  logic [31:0] ring_in_data;
  wire ring_out_valid;
  wire [31:0] ring_out_data;
  logic scan_en;
  logic [7:0] scan_in;
  wire [7:0] scan_out;

  vector_rename dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .dispatch_valid(dispatch_valid),
    .dispatch_instr(dispatch_instr),
    .dispatch_ready(dispatch_ready),
    .vl_result_valid(vl_result_valid),
    .vl_result_vl(vl_result_vl),
    .vl_result_rd(vl_result_rd),
    .uop_valid(uop_valid),
    .uop_data(uop_data),
    .uop_scalar_valid(uop_scalar_valid),
    .uop_scalar_data(uop_scalar_data),
    .uop_ready(uop_ready),
    .writeback_valid(writeback_valid),
    .writeback_tag(writeback_tag),
    .retire_count(retire_count),
    .retire_exception(retire_exception),
    .retire_trim_valid(retire_trim_valid),
    .retire_trim_vl(retire_trim_vl),
    .branch_valid(branch_valid),
    .branch_mispredict(branch_mispredict),
    .branch_id(branch_id),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Run options
  string test_name;
  int seed;
  bit trace;
  real core_period;
  real ring_period;

  // Instruction fields
  typedef struct {
    int operation;
    int kind;
    int vd;
    int vs1;
    int vs2;
    bit vd_write;
    bit vd_read;
    bit vs1_read;
    bit vs2_read;
    bit masked;
    int eew;
    int vtype;
    int avl_form;
    int avl_imm;
    int rd;
    bit rd_valid;
    bit scalar_valid;
    logic [63:0] scalar;
  } fields_t;

  // Random numbers and instructions
  // The generators are methods of one object, because Verilator inlines every function of a module into each caller
  // and the tests call them from some 500 places. The methods change nothing but the object's random state: Verilator
  // 5.046 drops a store in a class method when the only reads before the next store are in calls made from a loop.
  class instruction_source;
    int unsigned random_state;

    function new(int seed);
      random_state = 32'h9e3779b9 ^ (seed * 32'h85ebca6b);
      if (random_state == 0)
        random_state = 1;
    endfunction

    function int unsigned random_word();
      random_state ^= random_state << 13;
      random_state ^= random_state >> 17;
      random_state ^= random_state << 5;
      return random_state;
    endfunction

    function int random_range(int low, int high);
      if (high <= low)
        return low;
      return low + int'(random_word() % (high - low + 1));
    endfunction

    function bit chance(int percent);
      return int'(random_word() % 100) < percent;
    endfunction

    // Draw one number a statement, because the order of calls within an expression, and whether a call in a branch
    // not taken is made, differ between Verilator builds.
    function logic [63:0] random_long();
      logic [63:0] value;
      value[63:32] = random_word();
      value[31:0] = random_word();
      return value;
    endfunction

    function logic [137:0] pack(fields_t f);
      logic [137:0] bits;
      bits = '0;
      bits[11:0] = f.operation[11:0];
      bits[15:12] = f.kind[3:0];
      bits[20:16] = f.vd[4:0];
      bits[25:21] = f.vs1[4:0];
      bits[30:26] = f.vs2[4:0];
      bits[31] = f.vd_write;
      bits[32] = f.vd_read;
      bits[33] = f.vs1_read;
      bits[34] = f.vs2_read;
      bits[35] = f.masked;
      bits[38:36] = f.eew[2:0];
      bits[46:39] = f.vtype[7:0];
      bits[49:47] = f.avl_form[2:0];
      bits[54:50] = f.avl_imm[4:0];
      bits[62:55] = f.rd[7:0];
      bits[63] = f.rd_valid;
      bits[64] = f.scalar_valid;
      bits[128:65] = f.scalar;
      return bits;
    endfunction

    function fields_t blank();
      fields_t f;
      f.operation = random_range(0, 4095);
      f.kind = 0;
      f.vd = 0;
      f.vs1 = 0;
      f.vs2 = 0;
      f.vd_write = 0;
      f.vd_read = 0;
      f.vs1_read = 0;
      f.vs2_read = 0;
      f.masked = 0;
      f.eew = 0;
      f.vtype = 0;
      f.avl_form = 0;
      f.avl_imm = 0;
      f.rd = 0;
      f.rd_valid = 0;
      f.scalar_valid = 0;
      f.scalar = 0;
      return f;
    endfunction

    function int vtype_code(int vlmul, int vsew, bit vta, bit vma);
      return (int'(vma) << 7) | (int'(vta) << 6) | (vsew << 3) | vlmul;
    endfunction

    function fields_t arith_vv(int vd, int vs1, int vs2, bit masked);
      fields_t f = blank();
      f.vd = vd;
      f.vs1 = vs1;
      f.vs2 = vs2;
      f.vd_write = 1;
      f.vs1_read = 1;
      f.vs2_read = 1;
      f.masked = masked;
      return f;
    endfunction

    function fields_t arith_vx(int vd, int vs2, bit masked);
      fields_t f = blank();
      f.vd = vd;
      f.vs2 = vs2;
      f.vd_write = 1;
      f.vs2_read = 1;
      f.masked = masked;
      f.scalar_valid = 1;
      f.scalar = random_long();
      return f;
    endfunction

    function fields_t mask_compare(int vd, int vs1, int vs2);
      fields_t f = blank();
      f.kind = 4;
      f.vd = vd;
      f.vs1 = vs1;
      f.vs2 = vs2;
      f.vd_write = 1;
      f.vs1_read = 1;
      f.vs2_read = 1;
      return f;
    endfunction

    function fields_t load_unit(int vd, int eew);
      fields_t f = blank();
      f.kind = 7;
      f.vd = vd;
      f.eew = eew;
      f.vd_write = 1;
      return f;
    endfunction

    function fields_t store_unit(int vd, int eew);
      fields_t f = blank();
      f.kind = 9;
      f.vd = vd;
      f.eew = eew;
      f.vd_read = 1;
      return f;
    endfunction

    // One AVL in 16 gets nonzero upper bits, since any such AVL gives vl = VLMAX.
    function fields_t vsetvli(int avl, int vtype, bit rd_valid);
      fields_t f = blank();
      logic [31:0] upper;
      f.kind = 13;
      f.vtype = vtype;
      f.avl_form = 0;
      f.scalar_valid = 1;
      upper = 0;
      if (random_range(0, 15) == 0)
        upper = random_word();
      f.scalar = {upper, 32'(avl)};
      f.rd = random_range(1, 255);
      f.rd_valid = rd_valid;
      return f;
    endfunction

    function fields_t vsetvl_keep(int vtype);
      fields_t f = blank();
      f.kind = 13;
      f.vtype = vtype;
      f.avl_form = 2;
      return f;
    endfunction

    // vtype after a configuration instruction
    function logic [8:0] config_vtype(fields_t f);
      int vlmul;
      int vsew;
      vlmul = f.vtype & 7;
      vsew = (f.vtype >> 3) & 7;
      if (f.avl_form >= 4 || vlmul == 4 || vsew > 3)
        return 9'h100;
      if (vlmul >= 5 && (8 << vsew) > (64 >> (8 - vlmul)))
        return 9'h100;
      return {1'b0, f.vtype[7:0]};
    endfunction

    function int aligned_register(int group_log);
      return (random_range(0, 31) >> group_log) << group_log;
    endfunction

    function fields_t random_config();
      fields_t f;
      int vlmul;
      int vsew;
      int pick;

      pick = random_range(0, 99);
      if (pick < 70)
        vlmul = random_range(0, 3);
      else if (pick < 95)
        vlmul = random_range(5, 7);
      else
        vlmul = 4;
      if (chance(95))
        vsew = random_range(0, 3);
      else
        vsew = random_range(4, 7);
      f = vsetvli(random_range(0, 300), vtype_code(vlmul, vsew, chance(50), chance(50)), chance(60));
      pick = random_range(0, 99);
      if (pick < 45)
        f.avl_form = 0;
      else if (pick < 60) begin
        f.avl_form = 1;
        f.scalar_valid = 0;
      end
      else if (pick < 75) begin
        f.avl_form = 2;
        f.scalar_valid = 0;
        f.rd_valid = 0;
      end
      else if (pick < 95) begin
        f.avl_form = 3;
        f.scalar_valid = 0;
        f.avl_imm = random_range(0, 31);
      end
      else
        f.avl_form = random_range(4, 7);
      if (f.avl_form == 0 && chance(10))
        f.scalar[31:0] = random_word();
      return f;
    endfunction

    // Instruction of one kind
    function fields_t kind_instruction(int kind, logic [8:0] vtype);
      fields_t f;
      int l;
      int lmul_log;
      int vsew;
      bit vill;
      int eew;
      int l_mem;

      vill = vtype[8];
      vsew = vill ? 0 : int'(vtype[5:3]);
      l = (vill || vtype[2:0] > 3) ? 0 : int'(vtype[2:0]);
      lmul_log = (!vill && vtype[2:0] >= 5) ? int'(vtype[2:0]) - 8 : l;
      f = blank();

      // memory element width with a data group of at most eight registers
      if (vill)
        eew = 0;
      else
        eew = random_range(0, (vsew + 3 - lmul_log < 3) ? vsew + 3 - lmul_log : 3);
      l_mem = lmul_log + eew - vsew;
      if (l_mem < 0)
        l_mem = 0;
      if (l_mem > 3)
        l_mem = 3;

      f.kind = kind;
      case (kind)
        0: begin
          f.vd = aligned_register(l);
          f.vs2 = aligned_register(l);
          f.vd_write = 1;
          f.vs2_read = 1;
          f.masked = chance(30);
          f.vd_read = chance(15);
          case (random_range(0, 9))
            0, 1, 2, 3, 4: begin
              f.vs1 = aligned_register(l);
              f.vs1_read = 1;
            end
            5, 6, 7, 8: begin
              f.scalar_valid = 1;
              f.scalar = random_long();
            end
            default: ;
          endcase
        end
        1, 2, 3: begin
          f.vd = aligned_register((kind == 3) ? l : l + 1);
          f.vs1 = aligned_register(l);
          f.vs2 = aligned_register((kind == 1) ? l : l + 1);
          f.vd_write = 1;
          f.vs1_read = chance(60);
          f.vs2_read = 1;
          f.masked = chance(25);
          if (!f.vs1_read) begin
            f.scalar_valid = 1;
            f.scalar = random_long();
          end
        end
        4: begin
          f.vd = random_range(0, 31);
          f.vs1 = aligned_register(l);
          f.vs2 = aligned_register(l);
          f.vd_write = 1;
          f.vs1_read = chance(60);
          f.vs2_read = 1;
          f.masked = chance(20);
          if (!f.vs1_read) begin
            f.scalar_valid = 1;
            f.scalar = random_long();
          end
        end
        5: begin
          f.vd = random_range(0, 31);
          f.vs1 = random_range(0, 31);
          f.vs2 = aligned_register(l);
          f.vd_write = 1;
          f.vs1_read = 1;
          f.vs2_read = 1;
          f.masked = chance(20);
        end
        6: begin
          f.vd = aligned_register(l);
          f.vs1 = aligned_register(l);
          f.vs2 = aligned_register(l);
          f.vd_write = 1;
          f.vs1_read = chance(50);
          f.vs2_read = 1;
          f.masked = chance(20);
        end
        7, 9: begin
          f.eew = eew;
          f.vd = aligned_register(l_mem);
          f.vd_write = kind == 7;
          f.vd_read = kind == 9;
          f.masked = chance(20);
          f.scalar_valid = chance(40);
          f.scalar = random_long();
        end
        8, 10: begin
          f.eew = eew;
          f.vd = aligned_register(l);
          f.vs2 = aligned_register(l_mem);
          f.vd_write = kind == 8;
          f.vd_read = kind == 10;
          f.vs2_read = 1;
          f.masked = chance(20);
        end
        11: begin
          f.eew = random_range(0, 3);
          f.vd = aligned_register(f.eew);
          f.vs2 = aligned_register(f.eew);
          case (random_range(0, 2))
            0: f.vd_write = 1;
            1: f.vd_read = 1;
            default: begin
              f.vd_write = 1;
              f.vs2_read = 1;
            end
          endcase
        end
        13: f = random_config();
        default: begin
          f.vd = random_range(0, 31);
          f.vs1 = random_range(0, 31);
          f.vs2 = random_range(0, 31);
          if (chance(50)) begin
            f.vd_write = 1;
            f.scalar_valid = 1;
            f.scalar = random_long();
          end
          else
            f.vs2_read = 1;
        end
      endcase
      return f;
    endfunction

    // Random instruction for the vtype believed to be in effect
    function fields_t random_instruction(logic [8:0] vtype);
      int l;
      int pick;
      int kind;

      l = (vtype[8] || vtype[2:0] > 3) ? 0 : int'(vtype[2:0]);
      pick = random_range(0, 99);
      if (pick < 36)
        kind = 0;
      else if (pick < 44)
        kind = (l <= 2) ? random_range(1, 3) : 0;
      else if (pick < 50)
        kind = 4;
      else if (pick < 54)
        kind = 5;
      else if (pick < 57)
        kind = (l <= 2 || chance(20)) ? 6 : 0;
      else if (pick < 67)
        kind = 7;
      else if (pick < 71)
        kind = 8;
      else if (pick < 79)
        kind = 9;
      else if (pick < 82)
        kind = 10;
      else if (pick < 85)
        kind = 11;
      else if (pick < 90) begin
        kind = 12;
        if (!chance(90))
          kind = random_range(14, 15);
      end
      else
        kind = 13;
      return kind_instruction(kind, vtype);
    endfunction
  endclass

  instruction_source stimulus;

  // The engine and the tests call the generators by these names.
  function automatic int unsigned random_word();
    return stimulus.random_word();
  endfunction

  function automatic int random_range(int low, int high);
    return stimulus.random_range(low, high);
  endfunction

  function automatic bit chance(int percent);
    return stimulus.chance(percent);
  endfunction

  function automatic logic [63:0] random_long();
    return stimulus.random_long();
  endfunction

  function automatic logic [137:0] pack(fields_t f);
    return stimulus.pack(f);
  endfunction

  function automatic fields_t blank();
    return stimulus.blank();
  endfunction

  function automatic int vtype_code(int vlmul, int vsew, bit vta, bit vma);
    return stimulus.vtype_code(vlmul, vsew, vta, vma);
  endfunction

  function automatic fields_t arith_vv(int vd, int vs1, int vs2, bit masked);
    return stimulus.arith_vv(vd, vs1, vs2, masked);
  endfunction

  function automatic fields_t arith_vx(int vd, int vs2, bit masked);
    return stimulus.arith_vx(vd, vs2, masked);
  endfunction

  function automatic fields_t mask_compare(int vd, int vs1, int vs2);
    return stimulus.mask_compare(vd, vs1, vs2);
  endfunction

  function automatic fields_t load_unit(int vd, int eew);
    return stimulus.load_unit(vd, eew);
  endfunction

  function automatic fields_t store_unit(int vd, int eew);
    return stimulus.store_unit(vd, eew);
  endfunction

  function automatic fields_t vsetvli(int avl, int vtype, bit rd_valid);
    return stimulus.vsetvli(avl, vtype, rd_valid);
  endfunction

  function automatic fields_t vsetvl_keep(int vtype);
    return stimulus.vsetvl_keep(vtype);
  endfunction

  function automatic logic [8:0] config_vtype(fields_t f);
    return stimulus.config_vtype(f);
  endfunction

  function automatic fields_t random_config();
    return stimulus.random_config();
  endfunction

  function automatic fields_t kind_instruction(int kind, logic [8:0] vtype);
    return stimulus.kind_instruction(kind, vtype);
  endfunction

  function automatic fields_t random_instruction(logic [8:0] vtype);
    return stimulus.random_instruction(vtype);
  endfunction

  // Checkpoint regions of the dispatch block
  class region_instance;
    int number;
    int id;
    int branch_delay[$];
    bit branch_bad[$];
    int branch_due[$];
    bit mark_accepted;
    int mark_seq;
    bit resolved;
    int resolved_cycle;
    bit discarded;
    int open_instructions;
    int last_retire_cycle;
    bit hold_resolution;
  endclass

  class dispatch_entry;
    logic [137:0] bits;
    region_instance region;
    logic [8:0] vtype_after;
    bit accepted;
    int seq;
    int accept_edge;
    int first_transfer_edge;
    bit discarded;
    int mispredict_delay;
    int mispredict_branch;
    region_instance mispredict_region;
    bit same_cycle_done;
    int writeback_request_tag[$];
    int writeback_request_offset[$];
    int ready_low_offset;
    int ready_low_count;
    int not_before_cycle;
    bit hold_writeback;
    bit skip_live_check;
    int first_dest_tag;
    int micro_ops;
    bit hold_retire;
    int writeback_offset;
  endclass

  // Transferred micro-op on the vector side
  class flight;
    micro_op op;
    dispatch_entry entry;
    int transfer_edge;
    bit ready[4];
    int truth_ready_since[4];
    bit issued;
    int complete_cycle;
    bit written;
    int writeback_cycle;
    bit hold_writeback;
    int writeback_due;
    bit region_start;
    int region_id;
    int region_position;
  endclass

  class resolution_request;
    region_instance region;
    int branch;
    int cycle;
  endclass

  // Engine state
  rename_model model;
  event edge_done;
  int edge_count;
  int errors;
  bit finish_requested;
  int watchdog_edges;
  int last_progress_edge;

  dispatch_entry dispatch_queue[$];
  dispatch_entry by_seq[int];
  flight in_flight[$];
  flight executing[$];
  region_instance instances[$];
  region_instance generation_region;
  region_instance open_region;
  resolution_request requests[$];
  int next_id;
  int region_counter;
  bit force_branch;
  bit force_branch_after_mispredict;
  bit flush_after_accept;
  int flush_count;
  logic [8:0] flush_belief;
  int lanes_driven;

  // Sampled outputs of the last cycle
  logic [3:0] seen_dispatch_ready;
  logic seen_vl_valid;
  logic [8:0] seen_vl;
  logic [7:0] seen_vl_rd;
  logic [3:0] seen_uop_valid;
  logic [359:0] seen_uop_data;
  logic [3:0] seen_scalar_valid;
  logic [255:0] seen_scalar_data;
  int outputs_known_from;
  logic ready_two_back;
  logic [3:0] writeback_valid_two_back;
  logic [31:0] writeback_tag_two_back;

  // Drives for the next cycle
  logic next_core_rst_n;
  logic [3:0] next_dispatch_valid;
  logic [551:0] next_dispatch_instr;
  logic next_uop_ready;
  logic [3:0] next_writeback_valid;
  logic [31:0] next_writeback_tag;
  logic [2:0] next_retire_count;
  logic next_retire_exception;
  logic next_retire_trim_valid;
  logic [8:0] next_retire_trim_vl;
  logic next_branch_valid;
  logic next_branch_mispredict;
  logic [4:0] next_branch_id;

  // Policies
  typedef enum int {GENERATE_NONE, GENERATE_RANDOM, GENERATE_WORKLOAD, GENERATE_STORES} generate_mode_t;
  typedef enum int {READY_HIGH, READY_RANDOM, READY_LOW} ready_mode_t;
  generate_mode_t generate_mode;
  ready_mode_t ready_mode;
  int ready_percent;
  int dispatch_percent;
  int dispatch_lanes_min;
  int dispatch_lanes_max;
  bit dispatch_enable;
  int dispatch_block_until;
  bit retire_enable;
  int retire_percent;
  int writeback_percent;
  int latency_min;
  int latency_max;
  int issue_width;
  bit dataflow;
  int branch_percent;
  int branches_max;
  int mispredict_percent;
  int resolve_min;
  int resolve_max;
  int exception_per_mille;
  int trim_percent;
  bit garbage_in_reset;

  // Directed requests
  bit ready_override_set[int];
  bit ready_override_value[int];
  int writeback_request_cycle[$];
  int writeback_request_tag[$];
  bit exception_request;
  int exception_retire_first;
  bit exception_trim;
  int exception_trim_vl;
  region_instance exception_with_mispredict;
  int same_cycle_lane;
  dispatch_entry same_cycle_entry;

  // Early retirement
  bit retire_early;
  dispatch_entry exception_victim;
  int exception_victim_delay;
  int exception_planned_cycle;
  int exception_dispatch_delay;
  int exception_cycle;
  int exception_retired;
  int exception_fresh_retires;
  int exception_retired_before;
  int exception_reference_cycle;
  int recent_retire_cycle[$];
  int recent_retire_count[$];
  int writeback_offset_count[int];
  int seq_transfers[int];
  int watched_tags[int];
  int watched_busy;
  int watched_ready;

  // Recovery bookkeeping
  int pin_exception_cycle;
  int doom_seq[$];
  int doom_until[$];
  int doom_all_until;

  // Discard by region on the vector side, a count of region starts in the stream it received
  int region_starts[$];
  int next_region_position;
  int stream_position;
  int discard_position[$];
  int discard_position_until[$];
  int discard_wait_id[$];
  int discard_wait_until[$];
  int recovery_edge[$];
  bit recovery_exception[$];
  int recovery_start[$];
  bit recovery_trim[$];
  int recovery_trim_vl[$];
  int last_recovery_edge;
  bit check_resume;
  int resume_redirect_edge;
  bit resume_armed;
  int resume_worst;

  // Reset bookkeeping
  int core_reset_request;
  int core_reset_low_cycle;
  int core_reset_high_cycle;
  int model_reset_edge;
  int core_reset_ready_cycle;
  int expected_mode;

  // Held group check
  bit held_valid;
  logic [3:0] held_uop_valid;
  logic [359:0] held_uop_data;
  logic [3:0] held_scalar_valid;
  logic [255:0] held_scalar_data;

  // Statistics
  int transfers;
  int transfer_groups;
  int accepted_total;
  int retired_total;
  int mispredicts;
  int same_cycle_mispredicts;
  int exceptions;
  int trims;
  int vl_results;
  int earliest_reuses;
  int reuse_waits;
  int max_group;
  int group_count[5];
  int window_start;
  int window_end;
  int window_transfers;
  int last_vl_result_cycle;
  int last_vl_result_seq;
  int first_transfer_of_trim;
  int scalar_avl_configs;
  int below_vlmax_configs;
  int wide_avl_configs;
  int owed_frees;
  int owed_reuses;
  int owed_reuse_gap;
  int owed_writeback_cycle[int];

  // Workload generator
  int workload_loop;
  int workload_remaining;
  int workload_step;
  int workload_lmul;
  int workload_vtype;
  int workload_loop_elements;
  int store_register;

  function automatic void fail(string text);
    errors++;
    $display("ERROR edge %0d: %s", edge_count, text);
    if (errors >= 20)
      finish_requested = 1;
  endfunction

  function automatic bit thermometer(logic [3:0] value);
    return value == 4'b0000 || value == 4'b0001 || value == 4'b0011 || value == 4'b0111 || value == 4'b1111;
  endfunction

  function automatic int popcount(logic [3:0] value);
    return int'(value[0]) + int'(value[1]) + int'(value[2]) + int'(value[3]);
  endfunction

  // The compares act only in a four-state simulator, since the Verilator build of the bench is two-state.
  `include "unknown_outputs.svh"

  // Dispatch block
  function automatic int allocate_id();
    int id;
    id = next_id;
    next_id = (next_id + 1) % 32;
    return id;
  endfunction

  function automatic region_instance new_region(int id);
    region_instance region;
    region = new();
    region_counter++;
    region.number = region_counter;
    region.id = id;
    region.mark_accepted = 0;
    region.mark_seq = -1;
    region.resolved = 0;
    region.resolved_cycle = NEVER_CYCLE;
    region.discarded = 0;
    region.open_instructions = 0;
    region.last_retire_cycle = -1;
    region.hold_resolution = 0;
    return region;
  endfunction

  function automatic void add_branches(region_instance region, int count);
    for (int b = 0; b < count; b++) begin
      region.branch_delay.push_back(random_range(resolve_min, resolve_max));
      region.branch_bad.push_back(chance(mispredict_percent));
      region.branch_due.push_back(NEVER_CYCLE);
    end
  endfunction

  // Id held by an earlier region
  function automatic bit id_live(int k, region_instance except, int cycle);
    foreach (instances[i]) begin
      region_instance region;
      region = instances[i];
      if (region == except || region.id != k || region.discarded)
        continue;
      if (except != null && region.number > except.number)
        continue;
      if (!(region.resolved && region.resolved_cycle < cycle && region.open_instructions == 0 &&
            region.last_retire_cycle < cycle && region != generation_region))
        return 1;
    end
    return 0;
  endfunction

  function automatic void clean_instances(int cycle);
    region_instance kept[$];
    foreach (instances[i]) begin
      region_instance region;
      region = instances[i];
      if (region.discarded)
        continue;
      if (region.resolved && region.resolved_cycle < cycle && region.open_instructions == 0 &&
          region.last_retire_cycle < cycle && region != generation_region)
        continue;
      kept.push_back(region);
    end
    instances = kept;
  endfunction

  // Entries pushed after a mispredict decision follow the discard. The wrong path ahead of them does not count.
  function automatic logic [8:0] belief_vtype();
    if (flush_after_accept && dispatch_queue.size() <= flush_count)
      return flush_belief;
    if (dispatch_queue.size() > 0)
      return dispatch_queue[dispatch_queue.size() - 1].vtype_after;
    return model.accept_vtype;
  endfunction

  // Instruction after a number of branches
  function automatic dispatch_entry push(fields_t f, int branches);
    dispatch_entry entry;
    entry = new();
    entry.bits = pack(f);
    entry.accepted = 0;
    entry.seq = -1;
    entry.accept_edge = -1;
    entry.first_transfer_edge = -1;
    entry.discarded = 0;
    entry.mispredict_delay = -1;
    entry.mispredict_branch = 0;
    entry.mispredict_region = null;
    entry.same_cycle_done = 0;
    entry.ready_low_offset = 0;
    entry.ready_low_count = 0;
    entry.not_before_cycle = 0;
    entry.hold_writeback = 0;
    entry.skip_live_check = 0;
    entry.first_dest_tag = -1;
    entry.micro_ops = -1;
    entry.hold_retire = 0;
    entry.writeback_offset = NEVER_CYCLE;
    if (f.kind == 13)
      entry.vtype_after = config_vtype(f);
    else
      entry.vtype_after = belief_vtype();

    if (branches > 0 || force_branch) begin
      if (open_region == null)
        open_region = new_region(allocate_id());
      add_branches(open_region, (branches > 0) ? branches : 1);
      force_branch = 0;
    end
    if (open_region != null) begin
      entry.bits[129] = 1;
      entry.bits[134:130] = open_region.id[4:0];
      instances.push_back(open_region);
      generation_region = open_region;
      open_region = null;
    end
    entry.region = generation_region;
    if (generation_region != null)
      generation_region.open_instructions++;
    dispatch_queue.push_back(entry);
    if (trace && entry.bits[129])
      $display("trace %0d: push mark id %0d region %0d", edge_count, entry.bits[134:130], generation_region.number);
    return entry;
  endfunction

  // Strip-mined loops of the workload
  function automatic void workload_next();
    fields_t f;
    int vsew;
    int vlmax;
    int vl;
    bit undisturbed;
    int lmul_order[8] = '{0, 1, 2, 3, 1, 3, 0, 2};

    if (workload_step == 0 && workload_remaining <= 0) begin
      workload_loop++;
      workload_lmul = lmul_order[workload_loop % 8];
      workload_remaining = workload_loop_elements;
      undisturbed = (workload_loop % 2) == 0;
      workload_vtype = vtype_code(workload_lmul, 2, !undisturbed, !undisturbed);
    end
    vsew = 2;
    vlmax = (256 / (8 << vsew)) << workload_lmul;
    case (workload_step)
      0: begin
        f = vsetvli(workload_remaining, workload_vtype, 1);
        vl = (workload_remaining < vlmax) ? workload_remaining : vlmax;
        workload_remaining -= vl;
        void'(push(f, 1));
      end
      1: void'(push(load_unit(8, 2), 0));
      2: begin
        f = load_unit(16, 2);
        f.scalar_valid = 1;
        f.scalar = 64'(random_range(4, 64));
        void'(push(f, 0));
      end
      3: void'(push(arith_vv(24, 8, 16, 0), 0));
      4: void'(push(arith_vx(24, 24, 0), 0));
      5: begin
        f = mask_compare(0, 0, 24);
        f.vs1_read = 0;
        f.scalar_valid = 1;
        f.scalar = random_long();
        void'(push(f, 0));
      end
      6: void'(push(arith_vx(8, 24, 1), 0));
      default: void'(push(store_unit(8, 2), 0));
    endcase
    workload_step = (workload_step + 1) % 8;
  endfunction

  function automatic void generate_instructions();
    if (flush_after_accept)
      return;
    while (dispatch_queue.size() < 12) begin
      case (generate_mode)
        GENERATE_RANDOM: void'(push(random_instruction(belief_vtype()), chance(branch_percent) ?
                                     random_range(1, branches_max) : 0));
        GENERATE_WORKLOAD: workload_next();
        GENERATE_STORES: void'(push(store_unit(store_register, 2), 0));
        default: return;
      endcase
    end
  endfunction

  // Checks at a rising edge
  function automatic bit doomed(int seq, int transfer_edge);
    if (doom_all_until >= transfer_edge)
      return 1;
    foreach (doom_seq[i])
      if (doom_until[i] >= transfer_edge && seq >= doom_seq[i])
        return 1;
    return 0;
  endfunction

  function automatic void receive(micro_op op, logic [89:0] data, int transfer_edge);
    flight item;
    int position;
    bit by_region;

    position = stream_position;
    if (data[23]) begin
      next_region_position++;
      position = next_region_position;
      stream_position = position;
      foreach (discard_wait_id[i])
        if (discard_wait_until[i] >= transfer_edge && discard_wait_id[i] == int'(data[28:24])) begin
          discard_position.push_back(position);
          discard_position_until.push_back(discard_wait_until[i]);
        end
    end
    by_region = doom_all_until >= transfer_edge;
    foreach (discard_position[i])
      if (discard_position_until[i] >= transfer_edge && position >= discard_position[i])
        by_region = 1;
    if (by_region != doomed(op.seq, transfer_edge))
      fail($sformatf("vector side: discard by region %0d gives %0d, program order gives %0d (seq %0d j %0d)",
                     data[28:24], by_region, !by_region, op.seq, op.index));
    if (by_region)
      return;
    if (data[23])
      region_starts.push_back(position);

    item = new();
    item.region_start = data[23];
    item.region_id = int'(data[28:24]);
    item.region_position = position;
    item.op = op;
    item.entry = by_seq.exists(op.seq) ? by_seq[op.seq] : null;
    item.transfer_edge = transfer_edge;
    item.issued = 0;
    item.written = 0;
    item.complete_cycle = NEVER_CYCLE;
    item.writeback_cycle = NEVER_CYCLE;
    item.hold_writeback = item.entry != null && item.entry.hold_writeback;
    item.writeback_due = NEVER_CYCLE;
    for (int s = 0; s < 4; s++) begin
      item.ready[s] = op.is_config || !op.source_valid[s] || data[50 + 10 * s + 9];
      item.truth_ready_since[s] = NEVER_CYCLE;
      for (int p = 0; p < 4; p++)
        if (writeback_valid_two_back[p] && !op.is_config && op.source_valid[s] &&
            writeback_tag_two_back[8 * p +: 8] == op.source_tag[s])
          item.ready[s] = 1;
    end
    if (item.entry != null && op.index == 0 && op.dest_valid)
      item.entry.first_dest_tag = int'(op.dest_tag);
    in_flight.push_back(item);
  endfunction

  function automatic void wake_item(flight item, int tag);
    if (!item.op.is_config)
      for (int s = 0; s < 4; s++)
        if (item.op.source_valid[s] && int'(item.op.source_tag[s]) == tag)
          item.ready[s] = 1;
  endfunction

  function automatic void wake(int tag);
    foreach (in_flight[i])
      wake_item(in_flight[i], tag);
    foreach (executing[i])
      wake_item(executing[i], tag);
  endfunction

  // Scalar AVLs of the configuration micro-ops
  function automatic void note_config(micro_op op);
    instruction ins;
    int sew;
    int vlmax;
    if (!op.is_config || op.trim || op.config_vtype[8] || !model.history.exists(op.seq))
      return;
    ins = model.history[op.seq];
    if (ins.avl_form != 0)
      return;
    sew = 8 << int'(op.config_vtype[5:3]);
    if (op.config_vtype[2:0] <= 3)
      vlmax = (256 / sew) << int'(op.config_vtype[2:0]);
    else
      vlmax = (256 / sew) >> (8 - int'(op.config_vtype[2:0]));
    scalar_avl_configs++;
    if (ins.scalar[63:32] != 0)
      wide_avl_configs++;
    else if (ins.scalar < 64'(vlmax))
      below_vlmax_configs++;
  endfunction

  // Old tags freed by retire before their writer's writeback, and their next allocation
  function automatic void note_owed_frees(int first_retired);
    log_entry_t entry;
    for (int i = first_retired; i < model.log_head; i++) begin
      entry = model.log_table[i % LOG_ENTRIES];
      if (entry.dest_valid && model.writeback_owed[entry.old_tag]) begin
        owed_frees++;
        owed_writeback_cycle[entry.old_tag] = NEVER_CYCLE;
      end
    end
  endfunction

  function automatic void note_owed_reuse(micro_op op, int e);
    int tag;
    tag = int'(op.dest_tag);
    if (op.is_config || !op.dest_valid || !owed_writeback_cycle.exists(tag))
      return;
    owed_reuses++;
    if (e - owed_writeback_cycle[tag] < owed_reuse_gap)
      owed_reuse_gap = e - owed_writeback_cycle[tag];
    owed_writeback_cycle.delete(tag);
  endfunction

  function automatic void transfer_group(int e);
    micro_op op;
    string error_text;
    string difference;
    logic [89:0] data;

    for (int slot = 0; slot < 4; slot++) begin
      if (!seen_uop_valid[slot])
        continue;
      data = seen_uop_data[90 * slot +: 90];
      op = model.next_micro_op(e, error_text);
      if (error_text != "")
        fail($sformatf("slot %0d: %s", slot, error_text));
      if (op == null)
        continue;
      difference = compare_micro_op(op, data, seen_scalar_valid[slot], seen_scalar_data[64 * slot +: 64]);
      if (difference != "")
        fail($sformatf("slot %0d micro-op differs (seen/expected):%s; expected %s", slot, difference, op.describe()));
      if (op.is_config && op.rd_valid && !op.trim && model.vl_result_outstanding(op.seq))
        fail($sformatf("configuration micro-op seq %0d transferred before its vl result", op.seq));
      note_config(op);
      note_owed_reuse(op, e);
      if (op.trim && first_transfer_of_trim < 0)
        first_transfer_of_trim = e;
      if (by_seq.exists(op.seq) && op.index == 0)
        by_seq[op.seq].first_transfer_edge = e;
      if (op.seq >= 0) begin
        if (seq_transfers.exists(op.seq))
          seq_transfers[op.seq]++;
        else
          seq_transfers[op.seq] = 1;
      end
      if (!op.is_config && !doomed(op.seq, e))
        for (int s = 0; s < 4; s++)
          if (op.source_valid[s] && watched_tags.exists(int'(op.source_tag[s]))) begin
            if (data[50 + 10 * s + 9])
              watched_ready++;
            else
              watched_busy++;
          end
      if (trace)
        $display("trace %0d: transfer %s", e, op.describe());
      receive(op, data, e);
      transfers++;
      if (e > window_start && e <= window_end)
        window_transfers++;
    end
    transfer_groups++;
    group_count[popcount(seen_uop_valid)]++;
    if (popcount(seen_uop_valid) > max_group)
      max_group = popcount(seen_uop_valid);
    last_progress_edge = e;

    if (resume_armed && e >= resume_redirect_edge + 4) begin
      resume_armed = 0;
      if (e - resume_redirect_edge > resume_worst)
        resume_worst = e - resume_redirect_edge;
      $display("redirect at edge %0d: renaming resumed, older micro-op transferred at r+%0d",
               resume_redirect_edge, e - resume_redirect_edge);
    end
  endfunction

  // Older micro-ops waiting at a redirect
  function automatic int older_waiting(int r);
    int count;
    count = 0;
    foreach (model.pending[i])
      if (model.pending[i].accept_edge <= r)
        count += model.pending[i].micro_ops - ((i == 0) ? model.pending_index : 0);
    return count;
  endfunction

  function automatic bit in_quiet_window(int cycle, int first_offset);
    if (core_reset_low_cycle < 0)
      return 0;
    return cycle >= core_reset_low_cycle + first_offset && cycle <= core_reset_high_cycle;
  endfunction

  function automatic bit inputs_ignored(int cycle);
    return in_quiet_window(cycle, 2);
  endfunction

  function automatic void reset_everything();
    model.reset();
    dispatch_queue.delete();
    by_seq.delete();
    in_flight.delete();
    executing.delete();
    instances.delete();
    requests.delete();
    generation_region = null;
    open_region = null;
    force_branch = 0;
    flush_after_accept = 0;
    writeback_request_cycle.delete();
    writeback_request_tag.delete();
    exception_request = 0;
    exception_with_mispredict = null;
    exception_victim = null;
    exception_planned_cycle = NEVER_CYCLE;
    same_cycle_lane = -1;
    same_cycle_entry = null;
    doom_seq.delete();
    doom_until.delete();
    doom_all_until = -1;
    region_starts.delete();
    stream_position = 0;
    discard_position.delete();
    discard_position_until.delete();
    discard_wait_id.delete();
    discard_wait_until.delete();
    recovery_edge.delete();
    recovery_exception.delete();
    recovery_start.delete();
    recovery_trim.delete();
    recovery_trim_vl.delete();
    held_valid = 0;
    resume_armed = 0;
    owed_writeback_cycle.delete();
    workload_step = 0;
    workload_remaining = 0;
  endfunction

  function automatic void on_edge();
    int e;
    int lanes;
    logic [3:0] both;
    bit mispredict_now;
    string text;

    edge_count++;
    e = edge_count;

    // Outputs before the first reset edge are not judged, since a netlist starts from any state.
    if (e - 1 < core_reset_low_cycle + 2 && core_reset_low_cycle == 2) begin
      ready_two_back = uop_ready;
      decide(e);
      return;
    end

    if (e - 1 >= outputs_known_from) begin
      text = unknown_outputs(seen_dispatch_ready, seen_uop_valid, seen_uop_data, seen_scalar_valid, seen_scalar_data,
                             seen_vl_valid, seen_vl, seen_vl_rd);
      if (text != "")
        fail($sformatf("unknown bits in cycle %0d: %s", e - 1, text));
    end

    // reset windows
    if (in_quiet_window(e - 1, 2) && seen_dispatch_ready !== 4'b0000)
      fail($sformatf("dispatch_ready %b in cycle %0d while the core is in reset", seen_dispatch_ready, e - 1));
    if (in_quiet_window(e - 1, 3) && (seen_uop_valid !== 4'b0000 || seen_vl_valid !== 1'b0))
      fail($sformatf("uop_valid %b vl_result_valid %b in cycle %0d while the core is in reset", seen_uop_valid,
                     seen_vl_valid, e - 1));
    if (core_reset_low_cycle >= 0 && e - 1 > core_reset_high_cycle && e - 1 <= core_reset_high_cycle + 10 &&
        seen_dispatch_ready != 0 && core_reset_ready_cycle < 0)
      core_reset_ready_cycle = e - 1;

    if (e > watchdog_edges) begin
      fail("watchdog: the test did not finish in time");
      finish_requested = 1;
    end
    if (e - last_progress_edge > 4000) begin
      fail($sformatf("no transfer or acceptance for 4000 edges (%0d micro-ops waiting in the model, %0d queued)",
                     model.micro_ops_waiting(), dispatch_queue.size()));
      if (dispatch_queue.size() > 0 && dispatch_queue[0].bits[129])
        foreach (instances[i])
          if (instances[i].id == int'(dispatch_queue[0].bits[134:130]) && instances[i] != dispatch_queue[0].region)
            $display("  queued mark of id %0d waits for region %0d: resolved %0d open %0d hold %0d accepted %0d",
                     instances[i].id, instances[i].number, instances[i].resolved, instances[i].open_instructions,
                     instances[i].hold_resolution, instances[i].mark_accepted);
      if (in_flight.size() > 0)
        $display("  oldest in flight: seq %0d j %0d issued %0d written %0d region %0d", in_flight[0].op.seq,
                 in_flight[0].op.index, in_flight[0].issued, in_flight[0].written,
                 (in_flight[0].entry == null || in_flight[0].entry.region == null) ? 0 :
                 in_flight[0].entry.region.number);
      last_progress_edge = e;
      finish_requested = 1;
    end

    // micro-op transfers
    if (!thermometer(seen_uop_valid) && !$isunknown(seen_uop_valid))
      fail($sformatf("uop_valid %b is not filled from slot 0", seen_uop_valid));
    if (held_valid && e - last_recovery_edge > 4 && !in_quiet_window(e - 1, 0)) begin
      if (seen_uop_valid !== held_uop_valid || seen_scalar_valid !== held_scalar_valid)
        fail("a held micro-op group changed its valid bits");
      else
        for (int slot = 0; slot < 4; slot++)
          if (held_uop_valid[slot]) begin
            logic [89:0] held_word;
            logic [89:0] now_word;
            held_word = held_uop_data[90 * slot +: 90];
            now_word = seen_uop_data[90 * slot +: 90];
            if (held_scalar_valid[slot] && held_scalar_data[64 * slot +: 64] !== seen_scalar_data[64 * slot +: 64])
              fail($sformatf("a held micro-op changed its scalar operand in slot %0d", slot));
            if (held_word[15:12] != 4'd13)
              for (int s = 0; s < 4; s++) begin
                if (held_word[50 + 10 * s + 9] && !now_word[50 + 10 * s + 9])
                  fail($sformatf("a held micro-op lost a ready bit in slot %0d source %0d", slot, s));
                held_word[50 + 10 * s + 9] = 0;
                now_word[50 + 10 * s + 9] = 0;
              end
            if (held_word !== now_word)
              fail($sformatf("a held micro-op changed in slot %0d: %h then %h", slot, held_word, now_word));
          end
    end
    held_valid = 0;
    if (seen_uop_valid != 0 && !$isunknown(seen_uop_valid) && !in_quiet_window(e - 1, 2)) begin
      if (ready_two_back === 1'b1)
        transfer_group(e);
      else begin
        held_valid = 1;
        held_uop_valid = seen_uop_valid;
        held_uop_data = seen_uop_data;
        held_scalar_valid = seen_scalar_valid;
        held_scalar_data = seen_scalar_data;
      end
    end
    if (resume_armed && e == resume_redirect_edge + 3)
      if (older_waiting(resume_redirect_edge) == 0)
        resume_armed = 0;
    if (resume_armed && e > resume_redirect_edge + 6) begin
      resume_armed = 0;
      fail($sformatf("redirect at edge %0d: no older micro-op transferred by edge r+6", resume_redirect_edge));
    end

    for (int i = doom_seq.size() - 1; i >= 0; i--)
      if (doom_until[i] < e) begin
        doom_seq.delete(i);
        doom_until.delete(i);
      end
    for (int i = discard_position.size() - 1; i >= 0; i--)
      if (discard_position_until[i] < e) begin
        discard_position.delete(i);
        discard_position_until.delete(i);
        stream_position = (region_starts.size() > 0) ? region_starts[region_starts.size() - 1] : 0;
      end
    for (int i = discard_wait_id.size() - 1; i >= 0; i--)
      if (discard_wait_until[i] < e) begin
        discard_wait_id.delete(i);
        discard_wait_until.delete(i);
      end

    // vl results
    if (seen_vl_valid === 1'b1 && !in_quiet_window(e - 1, 2)) begin
      text = model.vl_result(int'(seen_vl), int'(seen_vl_rd));
      if (text != "")
        fail(text);
      vl_results++;
      last_vl_result_cycle = e - 1;
      last_vl_result_seq = model.last_vl_result_seq;
    end

    // rename side of a redirect or exception captured one edge earlier
    for (int i = recovery_edge.size() - 1; i >= 0; i--)
      if (recovery_edge[i] == e) begin
        if (recovery_exception[i])
          model.rename_side_exception(recovery_trim[i], recovery_trim_vl[i]);
        else begin
          text = model.rename_side_discard(recovery_start[i]);
          if (text != "")
            fail(text);
        end
        recovery_edge.delete(i);
        recovery_exception.delete(i);
        recovery_start.delete(i);
        recovery_trim.delete(i);
        recovery_trim_vl.delete(i);
      end

    if (!inputs_ignored(e - 1)) begin
      // writebacks of the last cycle
      for (int p = 0; p < 4; p++)
        if (writeback_valid[p]) begin
          model.writeback(int'(writeback_tag[8 * p +: 8]), e - 1);
          wake(int'(writeback_tag[8 * p +: 8]));
          if (owed_writeback_cycle.exists(int'(writeback_tag[8 * p +: 8])) &&
              owed_writeback_cycle[int'(writeback_tag[8 * p +: 8])] == NEVER_CYCLE)
            owed_writeback_cycle[int'(writeback_tag[8 * p +: 8])] = e - 1;
        end

      // retire and exception
      if (retire_count != 0) begin
        int first_retired;
        first_retired = model.log_head;
        text = model.retire(int'(retire_count));
        if (text != "")
          fail(text);
        note_owed_frees(first_retired);
      end
      if (retire_exception) begin
        model.accept_side_exception(retire_trim_valid, int'(retire_trim_vl));
        recovery_edge.push_back(e + 1);
        recovery_exception.push_back(1);
        recovery_start.push_back(-1);
        recovery_trim.push_back(retire_trim_valid);
        recovery_trim_vl.push_back(int'(retire_trim_vl));
        last_recovery_edge = e;
      end
      mispredict_now = branch_valid && branch_mispredict && !retire_exception;

      // The dispatch block sends nothing in the cycle of an exception or in the two cycles after it, which is why no
      // instruction waits in the queue at the committed restore.
      if (retire_exception)
        pin_exception_cycle = e - 1;
      if (dispatch_valid != 0 && e - 1 - pin_exception_cycle <= 2)
        fail($sformatf("dispatch_valid %b in cycle %0d, %0d cycles after the exception in cycle %0d", dispatch_valid,
                       e - 1, e - 1 - pin_exception_cycle, pin_exception_cycle));

      // dispatch acceptances
      both = dispatch_valid & seen_dispatch_ready;
      if (!thermometer(seen_dispatch_ready) && !$isunknown(seen_dispatch_ready))
        fail($sformatf("dispatch_ready %b is not a thermometer code", seen_dispatch_ready));
      lanes = 0;
      while (lanes < 4 && both[lanes] === 1'b1)
        lanes++;
      if (lanes > lanes_driven)
        fail("bench: more lanes accepted than driven");
      for (int i = 0; i < lanes && i < lanes_driven; i++) begin
        dispatch_entry entry;
        instruction ins;
        entry = dispatch_queue[i];
        if (dispatch_instr[138 * i +: 138] !== entry.bits)
          fail("bench: lane content differs from the dispatch queue");
        ins = model.accept(entry.bits, e);
        entry.accepted = 1;
        entry.seq = ins.seq;
        entry.accept_edge = e;
        entry.micro_ops = ins.micro_ops;
        by_seq[ins.seq] = entry;
        if (entry.bits[129] && entry.region != null) begin
          region_instance region;
          region = entry.region;
          region.mark_accepted = 1;
          region.mark_seq = ins.seq;
          foreach (region.branch_due[b])
            region.branch_due[b] = e + region.branch_delay[b];
        end
        if (entry.mispredict_delay >= 1 && entry.region != null) begin
          resolution_request request;
          request = new();
          request.region = (entry.mispredict_region != null) ? entry.mispredict_region : entry.region;
          request.branch = entry.mispredict_branch;
          request.cycle = e + entry.mispredict_delay - 1;
          requests.push_back(request);
        end
        foreach (entry.writeback_request_tag[w]) begin
          writeback_request_cycle.push_back(e + entry.writeback_request_offset[w]);
          writeback_request_tag.push_back(entry.writeback_request_tag[w]);
        end
        for (int k = 0; k < entry.ready_low_count; k++) begin
          ready_override_set[e + entry.ready_low_offset + k] = 1;
          ready_override_value[e + entry.ready_low_offset + k] = 0;
        end
        accepted_total++;
        last_progress_edge = e;
        if (trace)
          $display("trace %0d: accept seq %0d kind %0d mark %0d id %0d region %0d uops %0d", e, ins.seq, ins.kind,
                   ins.mark, ins.checkpoint_id, (entry.region == null) ? 0 : entry.region.number, ins.micro_ops);
      end
      for (int i = 0; i < lanes && dispatch_queue.size() > 0; i++)
        void'(dispatch_queue.pop_front());
      if (flush_after_accept) begin
        for (int i = lanes; i < flush_count && dispatch_queue.size() > 0; i++)
          void'(dispatch_queue.pop_front());
        flush_after_accept = 0;
      end

      // accept side of a mispredict captured at this edge
      if (mispredict_now) begin
        int start;
        start = model.discard_start(int'(branch_id), e);
        model.accept_side_discard(start);
        recovery_edge.push_back(e + 1);
        recovery_exception.push_back(0);
        recovery_start.push_back(start);
        recovery_trim.push_back(0);
        recovery_trim_vl.push_back(0);
        last_recovery_edge = e;
        if (check_resume) begin
          resume_armed = 1;
          resume_redirect_edge = e;
        end
      end
    end

    if (e == model_reset_edge)
      reset_everything();

    if (trace)
      $display("trace %0d: state free %0d log %0d config %0d/%0d in flight %0d queued %0d groups %b ready %b", e,
               model.free_count(), model.log_count(), model.config_tag, model.committed_config_tag, in_flight.size(),
               dispatch_queue.size(), seen_uop_valid, ready_two_back);
    writeback_valid_two_back = writeback_valid;
    writeback_tag_two_back = writeback_tag;
    ready_two_back = uop_ready;

    decide(e);
  endfunction

  // Decisions for the next cycle
  function automatic bit source_ready(flight item);
    for (int s = 0; s < 4; s++)
      if (!item.op.is_config && item.op.source_valid[s] && !item.ready[s])
        return 0;
    return 1;
  endfunction

  function automatic bit is_done(flight item, int cycle);
    if (item.op.dest_valid)
      return item.written && item.writeback_cycle < cycle;
    return item.issued && item.complete_cycle < cycle;
  endfunction

  function automatic bit is_resolved(flight item, int cycle);
    if (item.entry == null || item.entry.region == null)
      return 1;
    return item.entry.region.resolved && item.entry.region.resolved_cycle < cycle;
  endfunction

  function automatic void decide_writebacks(int cycle);
    int ports;
    int order[4];
    int swap;
    int position;

    for (int p = 0; p < 4; p++)
      order[p] = p;
    for (int p = 3; p > 0; p--) begin
      position = random_range(0, p);
      swap = order[p];
      order[p] = order[position];
      order[position] = swap;
    end
    ports = 0;

    for (int i = 0; i < writeback_request_cycle.size(); i++)
      if (writeback_request_cycle[i] <= cycle && ports < 4) begin
        next_writeback_valid[order[ports]] = 1;
        next_writeback_tag[8 * order[ports] +: 8] = writeback_request_tag[i][7:0];
        ports++;
        foreach (in_flight[j])
          if (in_flight[j].op.dest_valid && int'(in_flight[j].op.dest_tag) == writeback_request_tag[i] &&
              !in_flight[j].written) begin
            in_flight[j].written = 1;
            in_flight[j].writeback_cycle = cycle;
          end
        writeback_request_cycle.delete(i);
        writeback_request_tag.delete(i);
        i--;
      end

    foreach (in_flight[i]) begin
      flight item;
      item = in_flight[i];
      if (ports == 4)
        break;
      if (writeback_now(item, cycle)) begin
        next_writeback_valid[order[ports]] = 1;
        next_writeback_tag[8 * order[ports] +: 8] = item.op.dest_tag;
        written_back(item, cycle);
        ports++;
      end
    end

    // retired micro-ops still executing
    for (int i = 0; i < executing.size() && ports < 4; i++)
      if (writeback_now(executing[i], cycle)) begin
        next_writeback_valid[order[ports]] = 1;
        next_writeback_tag[8 * order[ports] +: 8] = executing[i].op.dest_tag;
        written_back(executing[i], cycle);
        ports++;
        executing.delete(i);
        i--;
      end
  endfunction

  function automatic bit writeback_now(flight item, int cycle);
    if (!item.op.dest_valid || item.written)
      return 0;
    if (item.writeback_due != NEVER_CYCLE)
      return item.writeback_due <= cycle;
    return item.issued && !item.hold_writeback && item.complete_cycle <= cycle && chance(writeback_percent);
  endfunction

  function automatic void written_back(flight item, int cycle);
    if (item.writeback_due != NEVER_CYCLE) begin
      if (writeback_offset_count.exists(cycle - exception_reference_cycle))
        writeback_offset_count[cycle - exception_reference_cycle]++;
      else
        writeback_offset_count[cycle - exception_reference_cycle] = 1;
    end
    item.issued = 1;
    item.written = 1;
    item.writeback_cycle = cycle;
  endfunction

  function automatic bit truth_ready(int tag, int cycle);
    return !model.busy[tag] || model.writeback_cycle[tag] <= cycle - 3;
  endfunction

  function automatic void issue_item(flight item, int cycle, inout int count);
    if (item.issued)
      return;
    if (!dataflow || source_ready(item)) begin
      if (count < issue_width) begin
        item.issued = 1;
        item.complete_cycle = cycle + random_range(latency_min, latency_max);
        count++;
      end
    end
    else
      for (int s = 0; s < 4; s++)
        if (item.op.source_valid[s] && !item.ready[s]) begin
          if (!truth_ready(int'(item.op.source_tag[s]), cycle))
            item.truth_ready_since[s] = NEVER_CYCLE;
          else if (item.truth_ready_since[s] == NEVER_CYCLE)
            item.truth_ready_since[s] = cycle;
          else if (cycle - item.truth_ready_since[s] > 3) begin
            fail($sformatf("issue queue never woken: seq %0d j %0d source %0d tag %0d was written back",
                           item.op.seq, item.op.index, s, item.op.source_tag[s]));
            item.ready[s] = 1;
          end
        end
  endfunction

  // Retired micro-ops that still execute are older, so they go first.
  function automatic void decide_issue(int cycle);
    int count;
    count = 0;
    foreach (executing[i])
      issue_item(executing[i], cycle, count);
    foreach (in_flight[i])
      issue_item(in_flight[i], cycle, count);
  endfunction

  function automatic void retire_bookkeeping(flight item, int cycle);
    if (item.op.dest_valid && !item.written)
      executing.push_back(item);
    if (item.op.last && item.entry != null) begin
      if (item.entry.region != null) begin
        item.entry.region.open_instructions--;
        item.entry.region.last_retire_cycle = cycle;
      end
      by_seq.delete(item.op.seq);
    end
    retired_total++;
  endfunction

  function automatic void discard_all_regions();
    foreach (instances[i])
      instances[i].discarded = 1;
    if (open_region != null)
      open_region.discarded = 1;
    instances.delete();
    generation_region = null;
    open_region = null;
    requests.delete();
    force_branch = 0;
  endfunction

  function automatic void decide_retire(int cycle);
    int count;
    int limit;
    flight item;
    bit take_exception;

    count = 0;
    if (retire_enable && chance(retire_percent))
      while (count < in_flight.size() && count < 4) begin
        item = in_flight[count];
        if (!is_resolved(item, cycle))
          break;
        if (retire_early) begin
          if (item.entry != null && item.entry.hold_retire)
            break;
        end
        else if (!is_done(item, cycle))
          break;
        count++;
      end
    if (count > 0 && retire_percent < 100)
      count = random_range(1, count);

    take_exception = exception_request || (exception_per_mille > 0 && int'(random_word() % 1000) < exception_per_mille);
    if (take_exception && exception_victim != null && cycle < exception_planned_cycle)
      take_exception = 0;
    if (take_exception) begin
      if (exception_victim != null) begin
        limit = 0;
        while (limit < in_flight.size() && in_flight[limit].entry != exception_victim)
          limit++;
        if (limit > 4) begin
          fail($sformatf("bench: %0d micro-ops ahead of the one that takes the exception", limit));
          limit = 4;
        end
      end
      else begin
        limit = exception_request ? exception_retire_first : random_range(0, count);
        if (limit > count)
          limit = count;
      end
      if (in_flight.size() > limit && is_resolved(in_flight[limit], cycle)) begin
        bit trim;
        int trim_vl;
        trim = exception_request ? exception_trim : chance(trim_percent);
        trim_vl = exception_request ? exception_trim_vl : random_range(0, 64);
        exception_cycle = cycle;
        exception_retired = limit;
        exception_fresh_retires = 0;
        exception_retired_before = 0;
        foreach (recent_retire_cycle[i])
          if (recent_retire_cycle[i] >= cycle - 3)
            exception_retired_before += recent_retire_count[i];
        for (int i = 0; i < limit; i++) begin
          if (in_flight[0].transfer_edge == cycle)
            exception_fresh_retires++;
          retire_bookkeeping(in_flight.pop_front(), cycle);
        end
        next_retire_count = 3'(limit);
        next_retire_exception = 1;
        next_retire_trim_valid = trim;
        next_retire_trim_vl = 9'(trim_vl);
        if (exception_with_mispredict != null) begin
          next_branch_valid = 1;
          next_branch_mispredict = 1;
          next_branch_id = exception_with_mispredict.id[4:0];
          exception_with_mispredict = null;
        end
        in_flight.delete();
        doom_all_until = cycle + 2;
        region_starts.delete();
        stream_position = 0;
        discard_all_regions();
        dispatch_queue.delete();
        flush_after_accept = 0;
        by_seq.delete();
        writeback_request_cycle.delete();
        writeback_request_tag.delete();
        dispatch_block_until = cycle + 2 + exception_dispatch_delay;
        same_cycle_lane = -1;
        exception_request = 0;
        exception_victim = null;
        exception_planned_cycle = NEVER_CYCLE;
        exceptions++;
        if (trim)
          trims++;
        return;
      end
    end

    for (int i = 0; i < count; i++)
      retire_bookkeeping(in_flight.pop_front(), cycle);
    next_retire_count = 3'(count);
    if (count > 0) begin
      recent_retire_cycle.push_back(cycle);
      recent_retire_count.push_back(count);
      if (recent_retire_cycle.size() > 3) begin
        void'(recent_retire_cycle.pop_front());
        void'(recent_retire_count.pop_front());
      end
    end
  endfunction

  // Exception planned once its micro-op has transferred, and the writebacks of the older micro-ops placed around it
  function automatic void plan_exception(int cycle);
    bit found;
    if (exception_victim == null || !exception_request || exception_planned_cycle != NEVER_CYCLE)
      return;
    found = 0;
    foreach (in_flight[i])
      if (in_flight[i].entry == exception_victim)
        found = 1;
    if (!found)
      return;
    exception_planned_cycle = cycle + exception_victim_delay;
    exception_reference_cycle = exception_planned_cycle;
    foreach (in_flight[i])
      plan_writeback(in_flight[i], cycle);
    foreach (executing[i])
      plan_writeback(executing[i], cycle);
  endfunction

  function automatic void plan_writeback(flight item, int cycle);
    int due;
    if (item.entry == null || item.entry.writeback_offset == NEVER_CYCLE || !item.op.dest_valid || item.written)
      return;
    due = exception_planned_cycle + item.entry.writeback_offset;
    item.writeback_due = (due < cycle) ? cycle : due;
  endfunction

  // Mispredict of one branch of a region
  function automatic void mispredict(region_instance region, int branch, int cycle, int doom_from);
    flight kept[$];
    int position;
    region_instance reopened;
    region_instance previous;

    next_branch_valid = 1;
    next_branch_mispredict = 1;
    next_branch_id = region.id[4:0];

    position = -1;
    foreach (in_flight[i])
      if (in_flight[i].region_start && in_flight[i].region_id == region.id)
        position = in_flight[i].region_position;
    foreach (in_flight[i]) begin
      bit by_region;
      bit by_order;
      by_region = position >= 0 && in_flight[i].region_position >= position;
      by_order = in_flight[i].op.seq >= doom_from && in_flight[i].op.seq >= 0;
      if (by_region != by_order)
        fail($sformatf("vector side: discard of id %0d by region gives %0d, program order gives %0d (seq %0d)",
                       region.id, by_region, by_order, in_flight[i].op.seq));
      if (!by_region)
        kept.push_back(in_flight[i]);
    end
    in_flight = kept;
    if (position >= 0) begin
      while (region_starts.size() > 0 && region_starts[region_starts.size() - 1] >= position)
        void'(region_starts.pop_back());
      discard_position.push_back(position);
      discard_position_until.push_back(cycle + 2);
    end
    else begin
      discard_wait_id.push_back(region.id);
      discard_wait_until.push_back(cycle + 2);
    end
    doom_seq.push_back(doom_from);
    doom_until.push_back(cycle + 2);
    for (int i = writeback_request_cycle.size() - 1; i >= 0; i--) begin
      bit live;
      live = 0;
      foreach (in_flight[j])
        if (in_flight[j].op.dest_valid && int'(in_flight[j].op.dest_tag) == writeback_request_tag[i])
          live = 1;
      if (!live) begin
        writeback_request_cycle.delete(i);
        writeback_request_tag.delete(i);
      end
    end

    previous = null;
    foreach (instances[i])
      if (instances[i].number >= region.number)
        instances[i].discarded = 1;
      else if (!instances[i].discarded)
        previous = instances[i];
    region.discarded = 1;
    if (open_region != null)
      open_region.discarded = 1;
    open_region = null;

    foreach (dispatch_queue[i]) begin
      dispatch_entry entry;
      entry = dispatch_queue[i];
      entry.discarded = 1;
      if (entry.region != null && !entry.region.discarded)
        entry.region.open_instructions--;
    end
    flush_after_accept = 1;
    flush_count = dispatch_queue.size();
    if (doom_from < 32'h7fffffff && model.history.exists(doom_from))
      flush_belief = model.history[doom_from].vtype_in_effect;
    else
      flush_belief = model.accept_vtype;

    if (branch > 0) begin
      reopened = new_region(region.id);
      for (int b = 0; b < branch; b++) begin
        reopened.branch_delay.push_back(region.branch_delay[b]);
        reopened.branch_bad.push_back(region.branch_bad[b]);
        reopened.branch_due.push_back(NEVER_CYCLE);
      end
      reopened.hold_resolution = region.hold_resolution;
      open_region = reopened;
      next_id = (region.id + 1) % 32;
    end
    else begin
      next_id = region.id;
      if (force_branch_after_mispredict || previous == null || previous.resolved)
        force_branch = 1;
    end
    generation_region = previous;
    mispredicts++;
  endfunction

  function automatic void resolve_correct(region_instance region, int cycle);
    next_branch_valid = 1;
    next_branch_mispredict = 0;
    next_branch_id = region.id[4:0];
    region.resolved = 1;
    region.resolved_cycle = cycle;
  endfunction

  function automatic void decide_branch(int cycle);
    if (next_branch_valid || same_cycle_lane >= 0)
      return;

    for (int i = 0; i < requests.size(); i++) begin
      resolution_request request;
      request = requests[i];
      if (request.region.discarded) begin
        requests.delete(i);
        i--;
        continue;
      end
      if (request.cycle > cycle || !request.region.mark_accepted)
        continue;
      requests.delete(i);
      if (request.region.resolved) begin
        fail($sformatf("bench: mispredict requested for id %0d after its resolution", request.region.id));
        return;
      end
      mispredict(request.region, request.branch, cycle, request.region.mark_seq);
      return;
    end

    foreach (instances[i]) begin
      region_instance region;
      region = instances[i];
      if (region.discarded || region.resolved || !region.mark_accepted || region.hold_resolution)
        continue;
      for (int b = 0; b < region.branch_due.size(); b++)
        if (region.branch_due[b] <= cycle) begin
          if (region.branch_bad[b]) begin
            mispredict(region, b, cycle, region.mark_seq);
            return;
          end
          region.branch_delay.delete(b);
          region.branch_bad.delete(b);
          region.branch_due.delete(b);
          b--;
        end
      if (region.branch_due.size() == 0) begin
        resolve_correct(region, cycle);
        return;
      end
    end
  endfunction

  function automatic void decide_dispatch(int cycle);
    int lanes;
    int limit;

    lanes = 0;
    if (cycle > dispatch_block_until && dispatch_enable) begin
      generate_instructions();
      limit = 0;
      if (chance(dispatch_percent))
        limit = random_range(dispatch_lanes_min, dispatch_lanes_max);
      while (lanes < limit && lanes < dispatch_queue.size()) begin
        dispatch_entry entry;
        entry = dispatch_queue[lanes];
        if (entry.not_before_cycle > cycle)
          break;

        // A mark whose mispredict goes in its own dispatch cycle waits while the branch port is taken, or it would
        // be accepted with no mispredict at all.
        if (entry.mispredict_delay == 0 && !entry.same_cycle_done && entry.region != null && !flush_after_accept &&
            next_branch_valid)
          break;

        if (entry.bits[129] && !entry.skip_live_check &&
            id_live(int'(entry.bits[134:130]), entry.region, cycle)) begin
          reuse_waits++;
          entry.not_before_cycle = -1;
          break;
        end
        if (entry.bits[129] && entry.not_before_cycle == -1) begin
          earliest_reuses++;
          entry.not_before_cycle = 0;
        end
        lanes++;
      end
    end
    next_dispatch_valid = 4'((1 << lanes) - 1);
    for (int i = 0; i < 4; i++) begin
      logic [137:0] filler;
      if (i < lanes)
        next_dispatch_instr[138 * i +: 138] = dispatch_queue[i].bits;
      else begin
        filler[137:74] = random_long();
        filler[73:10] = random_long();
        filler[9:0] = 10'(random_word());
        next_dispatch_instr[138 * i +: 138] = filler;
      end
      if (i < lanes && dispatch_queue[i].mispredict_delay == 0 && !dispatch_queue[i].same_cycle_done &&
          !next_branch_valid && same_cycle_lane < 0 && dispatch_queue[i].region != null && !flush_after_accept) begin
        same_cycle_lane = i;
        same_cycle_entry = dispatch_queue[i];
      end
    end
    lanes_driven = lanes;
    if (trace && (next_branch_valid || next_retire_count != 0 || next_retire_exception))
      $display("trace %0d: drive branch %0d/%0d id %0d retire %0d exception %0d", cycle, next_branch_valid,
               next_branch_mispredict, next_branch_id, next_retire_count, next_retire_exception);
  endfunction

  function automatic void decide(int cycle);
    next_writeback_valid = 0;
    next_writeback_tag = random_word();
    next_retire_count = 0;
    next_retire_exception = 0;
    next_retire_trim_valid = 0;
    next_retire_trim_vl = 9'(random_word());
    next_branch_valid = 0;
    next_branch_mispredict = 1'(random_word());
    next_branch_id = 5'(random_word());

    if (core_reset_request > 0) begin
      core_reset_low_cycle = cycle;
      core_reset_high_cycle = cycle + core_reset_request;
      model_reset_edge = cycle + 3;
      core_reset_ready_cycle = -1;
      core_reset_request = 0;
    end
    next_core_rst_n = !(core_reset_low_cycle >= 0 && cycle < core_reset_high_cycle &&
                        (cycle >= core_reset_low_cycle || core_reset_low_cycle == 2));

    clean_instances(cycle);
    if (inputs_ignored(cycle)) begin
      if (garbage_in_reset) begin
        next_writeback_valid = 4'(random_word());
        next_retire_count = 3'(random_word());
        next_retire_exception = 1'(random_word());
        next_retire_trim_valid = 1'(random_word());
        next_branch_valid = 1'(random_word());
      end
    end
    else if (!(core_reset_low_cycle >= 0 && cycle >= core_reset_low_cycle && cycle <= core_reset_high_cycle)) begin
      plan_exception(cycle);
      decide_writebacks(cycle);
      decide_issue(cycle);
      decide_retire(cycle);
      decide_branch(cycle);
    end

    if (ready_override_set.exists(cycle)) begin
      next_uop_ready = ready_override_value[cycle];
      ready_override_set.delete(cycle);
      ready_override_value.delete(cycle);
    end
    else
      case (ready_mode)
        READY_HIGH: next_uop_ready = 1;
        READY_LOW: next_uop_ready = 0;
        default: next_uop_ready = chance(ready_percent);
      endcase

    decide_dispatch(cycle);
  endfunction

  // Drives and samples at the falling edge
  // A mispredict in the cycle that dispatches its own mark is decided here, once that cycle's dispatch_ready is
  // known, because the mark must be accepted at the edge that captures the mispredict.
  function automatic void on_falling_edge();
    core_rst_n = next_core_rst_n;
    dispatch_valid = next_dispatch_valid;
    dispatch_instr = next_dispatch_instr;
    uop_ready = next_uop_ready;
    writeback_valid = next_writeback_valid;
    writeback_tag = next_writeback_tag;
    retire_count = next_retire_count;
    retire_exception = next_retire_exception;
    retire_trim_valid = next_retire_trim_valid;
    retire_trim_vl = next_retire_trim_vl;
    branch_valid = next_branch_valid;
    branch_mispredict = next_branch_mispredict;
    branch_id = next_branch_id;

    seen_dispatch_ready = dispatch_ready;
    seen_vl_valid = vl_result_valid;
    seen_vl = vl_result_vl;
    seen_vl_rd = vl_result_rd;
    seen_uop_valid = uop_valid;
    seen_uop_data = uop_data;
    seen_scalar_valid = uop_scalar_valid;
    seen_scalar_data = uop_scalar_data;

    if (same_cycle_lane >= 0) begin
      if (dispatch_ready[same_cycle_lane] === 1'b1 && !same_cycle_entry.region.discarded) begin
        mispredict(same_cycle_entry.region, same_cycle_entry.mispredict_branch, edge_count, 32'h7fffffff);
        branch_valid = next_branch_valid;
        branch_mispredict = next_branch_mispredict;
        branch_id = next_branch_id;
        same_cycle_entry.same_cycle_done = 1;
        same_cycle_mispredicts++;
      end
      same_cycle_lane = -1;
      same_cycle_entry = null;
    end
  endfunction

  // Register ring
  int ring_edge;
  int ring_reset_low_cycle;
  int ring_reset_high_cycle;
  int ring_reset_request;
  logic [31:0] ring_transmit[$];
  logic [31:0] ring_received[$];
  int ring_received_cycle[$];
  logic [31:0] ring_sent_log[$];
  int ring_sent_log_cycle[$];
  logic next_ring_rst_n;
  logic next_ring_in_valid;
  logic [31:0] next_ring_in_data;
  logic seen_ring_out_valid;
  logic [31:0] seen_ring_out_data;
  int ring_sent_cycle;

  function automatic void on_ring_edge();
    int e;
    ring_edge++;
    e = ring_edge;
    if (ring_reset_low_cycle >= 0 && e - 1 >= ring_reset_low_cycle + 3 && e - 1 <= ring_reset_high_cycle &&
        seen_ring_out_valid !== 1'b0)
      fail($sformatf("ring_out_valid in ring cycle %0d while the ring is in reset", e - 1));
    if (seen_ring_out_valid === 1'b1 && e - 1 >= 3) begin
      ring_received.push_back(seen_ring_out_data);
      ring_received_cycle.push_back(e - 1);
    end
    if (ring_reset_request > 0) begin
      ring_reset_low_cycle = e;
      ring_reset_high_cycle = e + ring_reset_request;
      ring_reset_request = 0;
    end
    next_ring_rst_n = !(ring_reset_low_cycle >= 0 && e >= ring_reset_low_cycle && e < ring_reset_high_cycle);
    if (ring_transmit.size() > 0) begin
      next_ring_in_valid = 1;
      next_ring_in_data = ring_transmit.pop_front();
      ring_sent_cycle = e;
      ring_sent_log.push_back(next_ring_in_data);
      ring_sent_log_cycle.push_back(e);
    end
    else begin
      next_ring_in_valid = 0;
      next_ring_in_data = random_word();
    end
  endfunction

  // Clocks
  initial begin
    core_period = 1.111;
    if ($value$plusargs("period_ns=%f", core_period))
      ;
    ring_period = 10.0;
    core_clk = 0;
    ring_clk = 0;
    fork
      forever #(core_period / 2.0) core_clk = ~core_clk;
      begin
        #(ring_period / 4.0);
        forever #(ring_period / 2.0) ring_clk = ~ring_clk;
      end
    join_none
  end

  // Engine
  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "random";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    trace = $test$plusargs("trace");
    stimulus = new(seed);
    model = new();

    edge_count = 0;
    errors = 0;
    finish_requested = 0;
    watchdog_edges = 60000;
    last_progress_edge = 0;
    next_id = 0;
    region_counter = 0;
    force_branch = 0;
    force_branch_after_mispredict = 1;
    flush_after_accept = 0;
    flush_count = 0;
    flush_belief = 9'h100;
    lanes_driven = 0;
    generation_region = null;
    open_region = null;
    generate_mode = GENERATE_NONE;
    ready_mode = READY_HIGH;
    ready_percent = 100;
    dispatch_percent = 100;
    dispatch_lanes_min = 1;
    dispatch_lanes_max = 4;
    dispatch_enable = 1;
    dispatch_block_until = -1;
    retire_enable = 1;
    retire_percent = 100;
    writeback_percent = 100;
    latency_min = 1;
    latency_max = 1;
    issue_width = 8;
    dataflow = 1;
    branch_percent = 20;
    branches_max = 1;
    mispredict_percent = 0;
    resolve_min = 2;
    resolve_max = 12;
    exception_per_mille = 0;
    trim_percent = 0;
    garbage_in_reset = 0;
    exception_request = 0;
    exception_with_mispredict = null;
    same_cycle_lane = -1;
    same_cycle_entry = null;
    retire_early = 0;
    exception_victim = null;
    exception_victim_delay = 0;
    exception_planned_cycle = NEVER_CYCLE;
    exception_dispatch_delay = 0;
    exception_cycle = -1;
    exception_retired = 0;
    exception_fresh_retires = 0;
    exception_retired_before = 0;
    exception_reference_cycle = 0;
    recent_retire_cycle.delete();
    recent_retire_count.delete();
    watched_busy = 0;
    watched_ready = 0;
    doom_all_until = -1;
    next_region_position = 0;
    stream_position = 0;
    last_recovery_edge = -100;
    pin_exception_cycle = -100;
    check_resume = 0;
    resume_armed = 0;
    resume_worst = 0;
    core_reset_request = 0;
    // The first reset is judged from cycle 4, once the synchroniser and the first reset edge have acted.
    core_reset_low_cycle = 2;
    core_reset_high_cycle = 12;
    core_reset_ready_cycle = -1;
    model_reset_edge = 5;
    outputs_known_from = core_reset_high_cycle;
    held_valid = 0;
    transfers = 0;
    transfer_groups = 0;
    accepted_total = 0;
    retired_total = 0;
    mispredicts = 0;
    same_cycle_mispredicts = 0;
    exceptions = 0;
    trims = 0;
    vl_results = 0;
    earliest_reuses = 0;
    reuse_waits = 0;
    max_group = 0;
    foreach (group_count[i])
      group_count[i] = 0;
    window_start = NEVER_CYCLE;
    window_end = NEVER_CYCLE;
    window_transfers = 0;
    last_vl_result_cycle = -1;
    last_vl_result_seq = -1;
    first_transfer_of_trim = -1;
    scalar_avl_configs = 0;
    below_vlmax_configs = 0;
    wide_avl_configs = 0;
    owed_frees = 0;
    owed_reuses = 0;
    owed_reuse_gap = NEVER_CYCLE;
    workload_loop = -1;
    workload_remaining = 0;
    workload_step = 0;
    workload_loop_elements = 600;
    store_register = 8;
    ready_two_back = 0;
    writeback_valid_two_back = 0;
    writeback_tag_two_back = 0;

    core_rst_n = 0;
    dispatch_valid = 0;
    dispatch_instr = 0;
    uop_ready = 0;
    writeback_valid = 0;
    writeback_tag = 0;
    retire_count = 0;
    retire_exception = 0;
    retire_trim_valid = 0;
    retire_trim_vl = 0;
    branch_valid = 0;
    branch_mispredict = 0;
    branch_id = 0;
    scan_en = 0;
    scan_in = 0;
    next_core_rst_n = 0;
    next_dispatch_valid = 0;
    next_dispatch_instr = 0;
    next_uop_ready = 0;
    next_writeback_valid = 0;
    next_writeback_tag = 0;
    next_retire_count = 0;
    next_retire_exception = 0;
    next_retire_trim_valid = 0;
    next_retire_trim_vl = 0;
    next_branch_valid = 0;
    next_branch_mispredict = 0;
    next_branch_id = 0;
    seen_dispatch_ready = 0;
    seen_vl_valid = 0;
    seen_vl = 0;
    seen_vl_rd = 0;
    seen_uop_valid = 0;
    seen_uop_data = 0;
    seen_scalar_valid = 0;
    seen_scalar_data = 0;

    forever begin
      @(posedge core_clk);
      on_edge();
      -> edge_done;
      @(negedge core_clk);
      on_falling_edge();
    end
  end

  initial begin
    ring_edge = 0;
    ring_reset_low_cycle = 0;
    ring_reset_high_cycle = 4;
    ring_reset_request = 0;
    ring_sent_cycle = -1;
    ring_rst_n = 0;
    ring_in_valid = 0;
    ring_in_data = 0;
    next_ring_rst_n = 0;
    next_ring_in_valid = 0;
    next_ring_in_data = 0;
    seen_ring_out_valid = 0;
    seen_ring_out_data = 0;
    forever begin
      @(posedge ring_clk);
      on_ring_edge();
      @(negedge ring_clk);
      ring_rst_n = next_ring_rst_n;
      ring_in_valid = next_ring_in_valid;
      ring_in_data = next_ring_in_data;
      seen_ring_out_valid = ring_out_valid;
      seen_ring_out_data = ring_out_data;
    end
  end

  `include "vector_rename_tests.svh"

endmodule
