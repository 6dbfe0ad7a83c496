// Instruction buffer and micro-op cracker.
// Instructions read from the queue enter a 12-entry buffer in age order, and the vtype in effect and the region of
// each are resolved as they enter, with a table of both at every region's start. Each cycle up to four micro-ops are
// cracked from the oldest instructions into the CR register, with their registers, allocation slots and counts, and
// the vl of a configuration instruction. The registers of every micro-op that an instruction can give in this
// cycle are formed beside the group formation, which then only selects among them.
module cracker (
  input              clock,
  input              reset,
  input      [1:0]   rename_width,
  input      [3:0]   read_valid,
  input      [35:0]  read_position,
  input      [1:0]   read_rotation,
  input      [551:0] read_data,
  output     [3:0]   buffer_space,
  input              kill_valid,
  input      [8:0]   kill_start,
  input      [8:0]   kill_tail,
  input              flush,
  input              block,
  input      [3:0]   mark_write_valid,
  input      [19:0]  mark_write_id,
  input              table_restore,
  input      [4:0]   table_restore_id,
  input              restore_committed,
  input      [8:0]   committed_vtype,
  input      [8:0]   committed_vl,
  input              trim_valid,
  input      [8:0]   queue_head,
  input      [8:0]   trim_vl,
  output             vl_result_load,
  output     [8:0]   vl_result_value,
  output     [7:0]   vl_result_register,
  input              rename_fire,
  output reg [3:0]   cr_valid,
  output reg [47:0]  cr_operation,
  output reg [15:0]  cr_kind,
  output reg [23:0]  cr_index,
  output reg [3:0]   cr_last,
  output reg [3:0]   cr_region_start,
  output reg [19:0]  cr_region,
  output reg [35:0]  cr_position,
  output reg [3:0]   cr_dest_valid,
  output reg [19:0]  cr_vd,
  output reg [19:0]  cr_vs1,
  output reg [19:0]  cr_vs2,
  output reg [15:0]  cr_source_valid,
  output reg [7:0]   cr_alloc_slot,
  output reg [2:0]   cr_alloc_count,
  output reg [2:0]   cr_premark_alloc_count,
  output reg [2:0]   cr_uop_count,
  output reg [3:0]   cr_scalar_valid,
  output reg [255:0] cr_scalar,
  output reg [3:0]   cr_config,
  output reg         cr_mark_valid,
  output reg [1:0]   cr_mark_slot,
  output reg [4:0]   cr_mark_id,
  output reg         cr_config_valid,
  output reg [1:0]   cr_config_slot,
  output reg [8:0]   cr_config_vl,
  output reg [8:0]   cr_config_vtype,
  output reg         cr_trim
);

  // Instruction fields
  localparam OPERATION = 0;
  localparam KIND = 12;
  localparam VD = 16;
  localparam VS1 = 21;
  localparam VS2 = 26;
  localparam VD_WRITE = 31;
  localparam VD_READ = 32;
  localparam VS1_READ = 33;
  localparam VS2_READ = 34;
  localparam MASKED = 35;
  localparam EEW = 36;
  localparam VTYPE = 39;
  localparam AVL_FORM = 47;
  localparam AVL_IMM = 50;
  localparam RD = 55;
  localparam RD_VALID = 63;
  localparam SCALAR_VALID = 64;
  localparam SCALAR = 65;
  localparam MARK = 129;
  localparam ID = 130;

  // Fields added as an instruction enters the buffer
  localparam POSITION = 135;
  localparam REGION = 144;
  localparam TAIL_AGNOSTIC = 149;
  localparam MASK_AGNOSTIC = 150;
  localparam COUNT_LOG = 151;
  localparam SHIFT_VD = 154;
  localparam SHIFT_VS1 = 157;
  localparam SHIFT_VS2 = 160;
  localparam VS2_MODULO = 163;
  localparam HAS_VD = 164;
  localparam HAS_VS1 = 165;
  localparam HAS_VS2 = 166;
  localparam ILLEGAL = 167;
  localparam CONFIG_KEEP = 168;
  localparam CONFIG_VL = 169;
  localparam WIDTH = 178;

  // Reserved instruction bit in which the queue write marks an illegal new vtype
  localparam ILLEGAL_IN = 135;

  // A position is discarded when it lies in [start, tail), a range that may wrap.
  function automatic in_range;
    input [8:0] position;
    input [8:0] start;
    input [8:0] tail;
    begin
      if (start <= tail) begin
        in_range = position >= start && position < tail;
      end else begin
        in_range = position >= start || position < tail;
      end
    end
  endfunction

  function automatic [3:0] wrap12;
    input [4:0] value;
    begin
      wrap12 = (value >= 5'd12) ? value[3:0] - 4'd12 : value[3:0];
    end
  endfunction

  function automatic [8:0] config_vl_alone;
    input [7:0]  vtype;
    input [1:0]  avl_form;
    input [4:0]  avl_imm;
    input [63:0] avl_scalar;
    input        illegal;
    reg   [3:0]  exponent;
    reg   [8:0]  vlmax;
    reg   [63:0] avl;
    reg   [15:0] above;
    integer      power;
    begin
      exponent = (vtype[2] ? {2'b00, vtype[1:0]} + 4'd1 : {2'b00, vtype[1:0]} + 4'd5) - {2'b00, vtype[4:3]};
      vlmax = 9'd1 << exponent;
      case (avl_form)
        2'd0: avl = avl_scalar;
        2'd3: avl = {59'd0, avl_imm};
        default: avl = {64{1'b1}};
      endcase

      // Compares with every possible vlmax in parallel with the exponent, then one select
      for (power = 0; power < 16; power = power + 1) begin
        above[power] = avl[8:0] > (9'd1 << power);
      end

      if (illegal || avl_form == 2'd2) begin
        config_vl_alone = 9'd0;
      end else if (avl[63:9] != 55'd0 || above[exponent]) begin
        config_vl_alone = vlmax;
      end else begin
        config_vl_alone = avl[8:0];
      end
    end
  endfunction


  // Buffer state
  reg [WIDTH*12-1:0] buffer;
  reg [3:0]          buffer_head;
  reg [3:0]          buffer_tail;
  reg [3:0]          buffer_count;
  reg [5:0]          head_index;

  // Configuration and region in effect
  reg [8:0]   vtype_current;
  reg [4:0]   region_current;
  reg [8:0]   vl_current;
  reg [447:0] region_table;
  reg [31:0]  region_table_valid;
  reg [287:0] vl_table;
  reg [31:0]  vl_table_valid;

  assign buffer_space = 4'd12 - buffer_count;

  // The buffer and the instructions arriving from the queue take a discard one cycle late, from registered
  // range bounds, because the range lookup and the compares do not fit in front of the buffer writes. Cracking
  // waits in both cycles, and an instruction that the late discard removes never leaves the buffer.
  reg       kill_valid_last;
  reg [8:0] kill_start_last;
  reg [8:0] kill_tail_last;
  reg [4:0] kill_id_last;

  always @(posedge clock) begin
    if (reset) begin
      kill_valid_last <= 1'b0;
    end else begin
      kill_valid_last <= kill_valid;
    end
    kill_start_last <= kill_start;
    kill_tail_last <= kill_tail;
    kill_id_last <= table_restore_id;
  end

  // Entering instructions in age order. Each instruction is decoded for every vtype that can be in effect for it,
  // the one before the group and the new one of each older configuration instruction of the group, and the
  // youngest of those is chosen after the decoders rather than before them.
  wire [551:0] enter_instr;
  wire [3:0]   enter;
  wire [3:0]   enter_config;
  wire [35:0]  enter_vtype;
  wire [44:0]  vtype_chain;
  wire [24:0]  region_chain;
  wire [171:0] enter_added;

  assign vtype_chain[8:0] = vtype_current;
  assign region_chain[4:0] = region_current;

  genvar age;
  genvar source;
  generate
    for (age = 0; age < 4; age = age + 1) begin : g_enter
      wire [1:0]   bank = read_rotation + age;
      wire [137:0] instr = read_data[138*bank +: 138];
      wire [8:0]   position = read_position[9*age +: 9];
      wire         killed = flush || (kill_valid_last && in_range(position, kill_start_last, kill_tail_last));
      wire         older = (age == 0) ? 1'b1 : enter[age-1];
      wire [4:0]   region_in = instr[MARK] ? instr[ID +: 5] : region_chain[5*age +: 5];

      assign enter_instr[138*age +: 138] = instr;
      assign enter_config[age] = instr[KIND +: 4] == 4'd13;
      assign enter_vtype[9*age +: 9] = instr[ILLEGAL_IN] ? 9'h100 : {1'b0, instr[VTYPE +: 8]};
      assign enter[age] = older && read_valid[age] && !killed;
      assign vtype_chain[9*(age+1) +: 9] = (enter[age] && enter_config[age]) ? enter_vtype[9*age +: 9] : vtype_chain[9*age +: 9];
      assign region_chain[5*(age+1) +: 5] = enter[age] ? region_in : region_chain[5*age +: 5];

      // Decodes for each source of the vtype, source 0 being the vtype before the group
      wire [18*(age+1)-1:0] decoded;
      for (source = 0; source <= age; source = source + 1) begin : g_source
        wire [8:0] vtype = (source == 0) ? vtype_current : enter_vtype[9*(source-1) +: 9];
        wire       tail_agnostic;
        wire       mask_agnostic;
        wire [2:0] count_log;
        wire [2:0] shift_vd;
        wire [2:0] shift_vs1;
        wire [2:0] shift_vs2;
        wire       vs2_modulo;
        wire       has_vd;
        wire       has_vs1;
        wire       has_vs2;

        crack_decode u_decode (
          .kind          (instr[KIND +: 4]),
          .eew           (instr[EEW +: 3]),
          .vtype         (vtype),
          .tail_agnostic (tail_agnostic),
          .mask_agnostic (mask_agnostic),
          .count_log     (count_log),
          .shift_vd      (shift_vd),
          .shift_vs1     (shift_vs1),
          .shift_vs2     (shift_vs2),
          .vs2_modulo    (vs2_modulo),
          .has_vd        (has_vd),
          .has_vs1       (has_vs1),
          .has_vs2       (has_vs2)
        );

        assign decoded[18*source +: 18] = {has_vs2, has_vs1, has_vd, vs2_modulo, shift_vs2, shift_vs1, shift_vd, count_log,
                                           mask_agnostic, tail_agnostic};
      end

      // Youngest older configuration instruction of the group
      reg [17:0] decode_chosen;
      integer    older_age;
      always @* begin
        decode_chosen = decoded[17:0];
        for (older_age = 0; older_age < age; older_age = older_age + 1) begin
          if (enter_config[older_age]) begin
            decode_chosen = decoded[18*(older_age+1) +: 18];
          end
        end
      end

      // vl of a configuration instruction from its own fields, except the keep-vl form, which takes the vl in effect
      wire       keep_vl = instr[AVL_FORM +: 2] == 2'd2 && !instr[ILLEGAL_IN];
      wire [8:0] own_vl = config_vl_alone(instr[VTYPE +: 8], instr[AVL_FORM +: 2], instr[AVL_IMM +: 5], instr[SCALAR +: 64],
                                          instr[ILLEGAL_IN]);

      assign enter_added[43*age +: 43] = {own_vl, keep_vl, instr[ILLEGAL_IN], decode_chosen, region_in, position};
    end
  endgenerate

  wire [2:0] enter_count = {2'b00, enter[0]} + {2'b00, enter[1]} + {2'b00, enter[2]} + {2'b00, enter[3]};

  // Buffer writes, one bank of three entries for each queue bank position
  wire [3:0]         bank_write;
  wire [7:0]         bank_write_row;
  wire [WIDTH*4-1:0] bank_write_data;

  genvar bank;
  generate
    for (bank = 0; bank < 4; bank = bank + 1) begin : g_buffer_write
      wire [1:0] age_of_bank = bank[1:0] - buffer_tail[1:0];
      wire [1:0] source_bank = read_rotation + age_of_bank;
      wire [3:0] entry = wrap12({1'b0, buffer_tail} + {3'b000, age_of_bank});
      assign bank_write[bank] = {1'b0, age_of_bank} < enter_count;
      assign bank_write_row[2*bank +: 2] = entry[3:2];
      assign bank_write_data[WIDTH*bank +: WIDTH] = {enter_added[43*age_of_bank +: 43], read_data[138*source_bank +: 135]};
    end
  endgenerate

  integer entry_index;
  always @(posedge clock) begin
    for (entry_index = 0; entry_index < 12; entry_index = entry_index + 1) begin
      if (bank_write[entry_index % 4] && {30'd0, bank_write_row[2*(entry_index % 4) +: 2]} == entry_index / 4) begin
        buffer[WIDTH*entry_index +: WIDTH] <= bank_write_data[WIDTH*(entry_index % 4) +: WIDTH];
      end
    end
  end

  // Discard in the buffer, over a registered mask of the occupied entries
  reg  [11:0] entry_valid;
  reg  [11:0] entry_killed;
  reg  [11:0] entry_written;
  integer     kill_entry;

  always @* begin
    for (kill_entry = 0; kill_entry < 12; kill_entry = kill_entry + 1) begin
      entry_killed[kill_entry] = entry_valid[kill_entry]
                                 && (flush || (kill_valid_last && in_range(buffer[WIDTH*kill_entry + POSITION +: 9],
                                                                           kill_start_last, kill_tail_last)));
      entry_written[kill_entry] = bank_write[kill_entry % 4] && {30'd0, bank_write_row[2*(kill_entry % 4) +: 2]} == kill_entry / 4;
    end
  end

  // The discarded entries are the youngest, so the oldest of them becomes the new tail and its age the new count.
  wire        any_killed = |entry_killed;
  reg  [3:0]  killed_tail;
  reg  [3:0]  survivors;
  reg  [3:0]  entry_age;
  integer     first_entry;

  always @* begin
    killed_tail = 4'd0;
    survivors = 4'd0;
    for (first_entry = 0; first_entry < 12; first_entry = first_entry + 1) begin
      entry_age = wrap12(5'd12 + first_entry[4:0] - {1'b0, buffer_head});
      if (entry_killed[first_entry] && (entry_age == 4'd0 || !entry_killed[(first_entry + 11) % 12])) begin
        killed_tail = killed_tail | first_entry[3:0];
        survivors = survivors | entry_age;
      end
    end
  end

  // Oldest four buffered instructions, through row and rotation selects that are registered one-hot
  reg  [11:0]        head_row_select;
  reg  [15:0]        head_bank_select;
  wire [WIDTH*4-1:0] bank_entry;
  wire [WIDTH*4-1:0] head_entry;
  wire [3:0]         head_valid;

  genvar bank_read;
  generate
    for (bank_read = 0; bank_read < 4; bank_read = bank_read + 1) begin : g_buffer_read
      assign bank_entry[WIDTH*bank_read +: WIDTH] =
          ({WIDTH{head_row_select[3*bank_read]}} & buffer[WIDTH*bank_read +: WIDTH])
        | ({WIDTH{head_row_select[3*bank_read + 1]}} & buffer[WIDTH*(4 + bank_read) +: WIDTH])
        | ({WIDTH{head_row_select[3*bank_read + 2]}} & buffer[WIDTH*(8 + bank_read) +: WIDTH]);
    end
    for (age = 0; age < 4; age = age + 1) begin : g_head
      assign head_entry[WIDTH*age +: WIDTH] =
          ({WIDTH{head_bank_select[4*age]}} & bank_entry[0 +: WIDTH])
        | ({WIDTH{head_bank_select[4*age + 1]}} & bank_entry[WIDTH +: WIDTH])
        | ({WIDTH{head_bank_select[4*age + 2]}} & bank_entry[2*WIDTH +: WIDTH])
        | ({WIDTH{head_bank_select[4*age + 3]}} & bank_entry[3*WIDTH +: WIDTH]);
      assign head_valid[age] = age < buffer_count;
    end
  endgenerate

  // Selects for a head index, bank rows in bits 11:0 and the bank of each age in bits 27:12
  function automatic [27:0] head_selects;
    input [3:0] head;
    reg   [1:0] age_of_bank;
    reg   [3:0] entry;
    reg   [1:0] bank_of_age;
    integer     index;
    begin
      head_selects = 28'd0;
      for (index = 0; index < 4; index = index + 1) begin
        age_of_bank = index[1:0] - head[1:0];
        entry = wrap12({1'b0, head} + {3'b000, age_of_bank});
        head_selects[3*index + {30'd0, entry[3:2]}] = 1'b1;
        bank_of_age = head[1:0] + index[1:0];
        head_selects[12 + 4*index + {30'd0, bank_of_age}] = 1'b1;
      end
    end
  endfunction

  // Saturating sum of two counts of 0 to 5 held as thermometers, bit k-1 set for a count of at least k
  function automatic [4:0] thermometer_sum;
    input [4:0] first;
    input [4:0] second;
    reg   [5:0] first_at_least;
    reg   [5:0] second_at_least;
    integer     total;
    integer     part;
    begin
      first_at_least = {first, 1'b1};
      second_at_least = {second, 1'b1};
      for (total = 1; total <= 5; total = total + 1) begin
        thermometer_sum[total-1] = 1'b0;
        for (part = 0; part <= total; part = part + 1) begin
          thermometer_sum[total-1] = thermometer_sum[total-1] | (first_at_least[part] & second_at_least[total-part]);
        end
      end
    end
  endfunction

  // Group formation. Counts and starts are thermometers, so that each step of the chain is an AND-OR.
  wire [3:0] width_limit = (rename_width == 2'd0) ? 4'b1111 : (rename_width == 2'd1) ? 4'b0001 :
                           (rename_width == 2'd2) ? 4'b0011 : 4'b0111;
  wire [2:0] head_count_log = head_entry[COUNT_LOG +: 3];
  wire [6:0] head_number = {1'b0, head_index};

  // A group that ends an instruction of 64 micro-ops takes nothing younger. At 96 registers that instruction can
  // hold every free tag until it retires, so a younger micro-op in its group could wait for a tag that never comes.
  wire head_alone = head_count_log == 3'd6;

  // Room after the head micro-op for each possible count, from the registered index before the head is read
  reg [31:0] head_room;
  reg [6:0]  head_last;
  integer    count_option;
  integer    further;

  always @* begin
    for (count_option = 0; count_option < 8; count_option = count_option + 1) begin
      head_last = (7'd1 << count_option) - 7'd1;
      for (further = 1; further <= 4; further = further + 1) begin
        head_room[4*count_option + further - 1] = head_number + further[6:0] <= head_last;
      end
    end
  end

  reg [19:0] age_count;
  reg [24:0] group_start;
  reg [3:0]  group_include;
  reg [3:0]  age_mark;
  reg [3:0]  age_config;
  reg [3:0]  age_fits;
  reg        seen_mark;
  reg        seen_config;
  reg [3:0]  slot_count;
  integer    age_index;
  integer    level;

  always @* begin
    age_count[4:0] = {head_room[4*head_count_log +: 4], 1'b1};
    for (age_index = 1; age_index < 4; age_index = age_index + 1) begin
      case (head_entry[WIDTH*age_index + COUNT_LOG +: 3])
        3'd0: age_count[5*age_index +: 5] = 5'b00001;
        3'd1: age_count[5*age_index +: 5] = 5'b00011;
        3'd2: age_count[5*age_index +: 5] = 5'b01111;
        default: age_count[5*age_index +: 5] = 5'b11111;
      endcase
    end
    for (age_index = 0; age_index < 4; age_index = age_index + 1) begin
      age_mark[age_index] = head_entry[WIDTH*age_index + MARK] && (age_index != 0 || head_index == 6'd0);
      age_config[age_index] = head_entry[WIDTH*age_index + KIND +: 4] == 4'd13;
    end

    group_start[4:0] = 5'b00000;
    for (age_index = 0; age_index < 3; age_index = age_index + 1) begin
      group_start[5*(age_index+1) +: 5] = thermometer_sum(group_start[5*age_index +: 5], age_count[5*age_index +: 5]);
    end

    // The sum saturates at five and is associative, so the end of the fourth adds two pairs
    group_start[20 +: 5] = thermometer_sum(group_start[10 +: 5], thermometer_sum(age_count[10 +: 5], age_count[15 +: 5]));
    for (age_index = 0; age_index < 4; age_index = age_index + 1) begin
      age_fits[age_index] = (group_start[5*age_index +: 4] & width_limit) != width_limit;
    end

    group_include[0] = head_valid[0];
    seen_mark = age_mark[0];
    seen_config = age_config[0];
    for (age_index = 1; age_index < 4; age_index = age_index + 1) begin
      group_include[age_index] = group_include[age_index-1] && head_valid[age_index] && age_fits[age_index]
                                 && !head_alone
                                 && !(age_mark[age_index] && seen_mark)
                                 && !(age_config[age_index] && seen_config);
      seen_mark = seen_mark || age_mark[age_index];
      seen_config = seen_config || age_config[age_index];
    end

    for (level = 0; level < 4; level = level + 1) begin
      slot_count[level] = 1'b0;
      for (age_index = 0; age_index < 4; age_index = age_index + 1) begin
        slot_count[level] = slot_count[level] | (group_include[age_index] & group_start[5*(age_index+1) + level]);
      end
      slot_count[level] = slot_count[level] & width_limit[level];
    end
  end

  // Candidate registers of each instruction, for the micro-op numbers that it can have in this group
  function automatic [4:0] register_offset;
    input [5:0] index;
    input [2:0] shift;
    input       modulo;
    reg   [5:0] shifted;
    reg   [5:0] mask;
    begin
      shifted = index >> shift;
      mask = (6'd1 << shift) - 6'd1;
      register_offset = modulo ? index[4:0] & mask[4:0] : shifted[4:0];
    end
  endfunction

  // Candidate c of age 0 is micro-op head_index + c, and candidate c of a younger age is micro-op c.
  reg [239:0] candidate_registers;
  reg [15:0]  candidate_last;
  reg [15:0]  candidate_same;
  reg [95:0]  candidate_index;
  reg [WIDTH-1:0] candidate_entry;
  reg [5:0]   candidate_number;
  reg [5:0]   candidate_mask;
  reg [5:0]   candidate_count_last;
  integer     candidate;

  always @* begin
    for (age_index = 0; age_index < 4; age_index = age_index + 1) begin
      candidate_entry = head_entry[WIDTH*age_index +: WIDTH];
      candidate_count_last = (6'd1 << candidate_entry[COUNT_LOG +: 3]) - 6'd1;
      candidate_mask = (6'd1 << candidate_entry[SHIFT_VD +: 3]) - 6'd1;
      for (candidate = 0; candidate < 4; candidate = candidate + 1) begin
        candidate_number = (age_index == 0) ? head_index + candidate[5:0] : candidate[5:0];
        candidate_index[24*age_index + 6*candidate +: 6] = candidate_number;
        candidate_registers[60*age_index + 15*candidate +: 5] =
            candidate_entry[VD +: 5] + register_offset(candidate_number, candidate_entry[SHIFT_VD +: 3], 1'b0);
        candidate_registers[60*age_index + 15*candidate + 5 +: 5] =
            candidate_entry[VS1 +: 5] + register_offset(candidate_number, candidate_entry[SHIFT_VS1 +: 3], 1'b0);
        candidate_registers[60*age_index + 15*candidate + 10 +: 5] =
            candidate_entry[VS2 +: 5] + register_offset(candidate_number, candidate_entry[SHIFT_VS2 +: 3], candidate_entry[VS2_MODULO]);
        candidate_last[4*age_index + candidate] = candidate_number == candidate_count_last;
        candidate_same[4*age_index + candidate] = (candidate_number & candidate_mask) != 6'd0;
      end
    end
  end

  // Owning instruction and candidate of each micro-op slot
  reg [15:0]        slot_owner;
  reg [63:0]        slot_candidate;
  reg [3:0]         slot_valid;
  reg [WIDTH*4-1:0] slot_entry;
  reg [23:0]        slot_index;
  reg [19:0]        slot_vd;
  reg [19:0]        slot_vs1;
  reg [19:0]        slot_vs2;
  reg [3:0]         slot_dest;
  reg [15:0]        slot_source;
  reg [3:0]         slot_last;
  reg [3:0]         slot_same;
  reg [3:0]         slot_region_start;
  reg [3:0]         slot_config;
  reg [3:0]         slot_scalar;
  reg [7:0]         slot_alloc;
  reg [1:0]         alloc_running;
  reg [WIDTH-1:0]   entry_now;
  reg [14:0]        registers_now;
  reg [5:0]         index_now;
  reg               old_destination;
  reg [5:0]         start_at_least;
  reg [5:0]         end_at_least;
  integer           slot;
  integer           owner;

  always @* begin
    alloc_running = 2'd0;
    for (slot = 0; slot < 4; slot = slot + 1) begin
      slot_valid[slot] = slot_count[slot];
      entry_now = {WIDTH{1'b0}};
      registers_now = 15'd0;
      index_now = 6'd0;
      slot_last[slot] = 1'b0;
      slot_same[slot] = 1'b0;
      for (owner = 0; owner < 4; owner = owner + 1) begin
        start_at_least = {group_start[5*owner +: 5], 1'b1};
        end_at_least = {group_start[5*(owner+1) +: 5], 1'b1};
        slot_owner[4*slot + owner] = owner <= slot && group_include[owner] && !start_at_least[slot + 1] && end_at_least[slot + 1];
        for (candidate = 0; candidate < 4; candidate = candidate + 1) begin
          if (owner == 0) begin
            slot_candidate[16*slot + 4*owner + candidate] = slot_owner[4*slot] && candidate == slot;
          end else if (candidate + owner <= slot) begin
            slot_candidate[16*slot + 4*owner + candidate] = slot_owner[4*slot + owner]
                                                            && start_at_least[slot - candidate] && !start_at_least[slot - candidate + 1];
          end else begin
            slot_candidate[16*slot + 4*owner + candidate] = 1'b0;
          end
          if (slot_candidate[16*slot + 4*owner + candidate]) begin
            registers_now = registers_now | candidate_registers[60*owner + 15*candidate +: 15];
            index_now = index_now | candidate_index[24*owner + 6*candidate +: 6];
            slot_last[slot] = slot_last[slot] | candidate_last[4*owner + candidate];
            slot_same[slot] = slot_same[slot] | candidate_same[4*owner + candidate];
          end
        end
        if (slot_owner[4*slot + owner]) begin
          entry_now = entry_now | head_entry[WIDTH*owner +: WIDTH];
        end
      end
      slot_entry[WIDTH*slot +: WIDTH] = entry_now;
      slot_index[6*slot +: 6] = index_now;
      slot_vd[5*slot +: 5] = registers_now[4:0];
      slot_vs1[5*slot +: 5] = registers_now[9:5];
      slot_vs2[5*slot +: 5] = registers_now[14:10];

      old_destination = entry_now[VD_READ]
                        || (entry_now[VD_WRITE] && (!entry_now[TAIL_AGNOSTIC]
                                                    || (entry_now[MASKED] && !entry_now[MASK_AGNOSTIC])
                                                    || entry_now[KIND +: 4] == 4'd4
                                                    || slot_same[slot]));

      slot_config[slot] = entry_now[KIND +: 4] == 4'd13;
      slot_dest[slot] = slot_valid[slot] && entry_now[HAS_VD] && entry_now[VD_WRITE];
      slot_source[4*slot] = entry_now[HAS_VS1] && entry_now[VS1_READ];
      slot_source[4*slot + 1] = entry_now[HAS_VS2] && entry_now[VS2_READ];
      slot_source[4*slot + 2] = entry_now[HAS_VD] && old_destination;
      slot_source[4*slot + 3] = entry_now[MASKED] && !slot_config[slot];
      slot_region_start[slot] = entry_now[MARK] && index_now == 6'd0;
      slot_scalar[slot] = entry_now[SCALAR_VALID] && index_now == 6'd0;

      slot_alloc[2*slot +: 2] = alloc_running;
      alloc_running = alloc_running + {1'b0, slot_dest[slot]};
    end
  end

  // Mark and configuration of the group
  reg [3:0] mark_age;
  reg [3:0] config_age;
  reg       group_mark;
  reg [1:0] group_mark_slot;
  reg [4:0] group_mark_id;
  reg       group_config;
  reg [1:0] group_config_slot;
  reg [2:0] start_value;
  integer   mark_scan;

  always @* begin
    group_mark = 1'b0;
    group_mark_slot = 2'd0;
    group_mark_id = 5'd0;
    group_config = 1'b0;
    group_config_slot = 2'd0;
    for (mark_scan = 0; mark_scan < 4; mark_scan = mark_scan + 1) begin
      start_value = thermometer_count(group_start[5*mark_scan +: 4]);
      mark_age[mark_scan] = group_include[mark_scan] && age_mark[mark_scan];
      config_age[mark_scan] = group_include[mark_scan] && age_config[mark_scan];
      if (mark_age[mark_scan]) begin
        group_mark = 1'b1;
        group_mark_slot = start_value[1:0];
        group_mark_id = head_entry[WIDTH*mark_scan + ID +: 5];
      end
      if (config_age[mark_scan]) begin
        group_config = 1'b1;
        group_config_slot = start_value[1:0];
      end
    end
  end

  // vl of the oldest configuration instruction among the four. A group holds at most the first of them, so its
  // value does not wait for the group formation, which only decides whether it is in the group.
  reg [WIDTH-1:0] config_entry;
  reg             config_found;
  integer         config_scan;

  always @* begin
    config_entry = head_entry[WIDTH*3 +: WIDTH];
    config_found = 1'b0;
    for (config_scan = 0; config_scan < 4; config_scan = config_scan + 1) begin
      if (age_config[config_scan] && !config_found) begin
        config_found = 1'b1;
        config_entry = head_entry[WIDTH*config_scan +: WIDTH];
      end
    end
  end

  wire [8:0] config_vl_value = config_entry[CONFIG_KEEP] ? vl_current : config_entry[CONFIG_VL +: 9];

  // A group holds a mark only if the first mark among the four is in it, and then every older instruction is in it
  // too. So the table value needs only the order of the first mark and the first configuration, not the group.
  wire config_before_first_mark = (age_mark[1] && !age_mark[0] && age_config[0])
                                  || (age_mark[2] && !(|age_mark[1:0]) && |age_config[1:0])
                                  || (age_mark[3] && !(|age_mark[2:0]) && |age_config[2:0]);
  wire [8:0] config_vtype_value = config_entry[ILLEGAL] ? 9'h100 : {1'b0, config_entry[VTYPE +: 8]};
  wire [7:0] config_rd = config_entry[RD +: 8];
  wire       config_rd_valid = config_entry[RD_VALID];

  // Consumption. An instruction whose last micro-op is in the group leaves the buffer, and the first one that is
  // cracked only in part stays at the head with its next micro-op number.
  function automatic [2:0] thermometer_count;
    input [3:0] value;
    begin
      thermometer_count = {2'b00, value[0]} + {2'b00, value[1]} + {2'b00, value[2]} + {2'b00, value[3]};
    end
  endfunction

  // An included instruction is done when its end is within the width limit, because a group only stops short of
  // the limit at an instruction that is not included. The one that is not done is the last included and fills
  // the group up to the limit.
  wire [2:0] width_total = thermometer_count(width_limit);
  wire [4:0] beyond_width = {width_limit[3], width_limit[2] & !width_limit[3], width_limit[1] & !width_limit[2],
                             width_limit[0] & !width_limit[1], 1'b0};

  reg [3:0] age_done;
  reg [5:0] head_index_after;
  reg       partial_seen;
  reg [2:0] used_slots;
  integer   final_age;

  always @* begin
    head_index_after = 6'd0;
    partial_seen = 1'b0;
    for (final_age = 0; final_age < 4; final_age = final_age + 1) begin
      age_done[final_age] = group_include[final_age] && !(|(group_start[5*(final_age+1) +: 5] & beyond_width));
      used_slots = width_total - thermometer_count(group_start[5*final_age +: 4]);
      if (group_include[final_age] && !age_done[final_age] && !partial_seen) begin
        partial_seen = 1'b1;
        head_index_after = ((final_age == 0) ? head_index : 6'd0) + {3'b000, used_slots};
      end
    end
  end

  // CR register
  wire cr_busy = |cr_valid;
  wire cr_load = !block && !kill_valid_last && (!cr_busy || rename_fire);
  wire trim_load = restore_committed && trim_valid;

  reg [3:0] cr_killed;
  integer   kill_slot;
  always @* begin
    for (kill_slot = 0; kill_slot < 4; kill_slot = kill_slot + 1) begin
      cr_killed[kill_slot] = kill_valid && in_range(cr_position[9*kill_slot +: 9], kill_start, kill_tail);
    end
  end

  always @(posedge clock) begin
    if (reset || flush) begin
      cr_valid <= 4'b0000;
    end else if (trim_load) begin
      cr_valid <= 4'b0001;
    end else if (cr_load) begin
      cr_valid <= slot_valid;
    end else if (rename_fire) begin
      cr_valid <= 4'b0000;
    end else begin
      cr_valid <= cr_valid & ~cr_killed;
    end
  end

  integer field;
  always @(posedge clock) begin
    if (trim_load) begin
      cr_operation <= 48'd0;
      cr_kind <= 16'h000d;
      cr_index <= 24'd0;
      cr_last <= 4'b0001;
      cr_region_start <= 4'b0000;
      cr_region <= 20'd0;
      cr_position <= {27'd0, queue_head - 9'd1};
      cr_dest_valid <= 4'b0000;
      cr_source_valid <= 16'd0;
      cr_scalar_valid <= 4'b0000;
      cr_config <= 4'b0001;
      cr_mark_valid <= 1'b0;
      cr_alloc_count <= 3'd0;
      cr_premark_alloc_count <= 3'd0;
      cr_uop_count <= 3'd1;
      cr_config_valid <= 1'b1;
      cr_config_slot <= 2'd0;
      cr_config_vl <= trim_vl;
      cr_config_vtype <= committed_vtype;
      cr_trim <= 1'b1;
    end else if (cr_load) begin
      for (field = 0; field < 4; field = field + 1) begin
        cr_operation[12*field +: 12] <= slot_entry[WIDTH*field + OPERATION +: 12];
        cr_kind[4*field +: 4] <= slot_entry[WIDTH*field + KIND +: 4];
        cr_region[5*field +: 5] <= slot_entry[WIDTH*field + REGION +: 5];
        cr_position[9*field +: 9] <= slot_entry[WIDTH*field + POSITION +: 9];
        cr_scalar[64*field +: 64] <= slot_entry[WIDTH*field + SCALAR +: 64];
      end
      cr_index <= slot_index;
      cr_last <= slot_last;
      cr_region_start <= slot_region_start;
      cr_dest_valid <= slot_dest;
      cr_vd <= slot_vd;
      cr_vs1 <= slot_vs1;
      cr_vs2 <= slot_vs2;
      cr_source_valid <= slot_source;
      cr_alloc_slot <= slot_alloc;
      cr_alloc_count <= {2'b00, slot_dest[0]} + {2'b00, slot_dest[1]} + {2'b00, slot_dest[2]} + {2'b00, slot_dest[3]};
      cr_premark_alloc_count <= {1'b0, slot_alloc[2*group_mark_slot +: 2]};
      cr_uop_count <= thermometer_count(slot_count);
      cr_scalar_valid <= slot_scalar;
      cr_config <= slot_config;
      cr_mark_valid <= group_mark;
      cr_mark_slot <= group_mark_slot;
      cr_mark_id <= group_mark_id;
      cr_config_valid <= group_config;
      cr_config_slot <= group_config_slot;
      cr_config_vl <= config_vl_value;
      cr_config_vtype <= config_vtype_value;
      cr_trim <= 1'b0;
    end
  end

  // vl result, sent as the instruction enters the rename stage
  assign vl_result_load = cr_load && !flush && group_config && config_rd_valid;
  assign vl_result_value = config_vl_value;
  assign vl_result_register = config_rd;

  // Buffer pointers. The head selects for every possible number of consumed instructions are formed from the
  // current head, so that the done flags of the group only pick one of them.
  wire [4:0] taken_select = cr_load ? {age_done[3], age_done[2] & !age_done[3], age_done[1] & !age_done[2],
                                       age_done[0] & !age_done[1], !age_done[0]} : 5'b00001;
  wire       head_killed = any_killed && survivors == 4'd0;
  reg  [27:0] selects_next;
  reg  [11:0] entry_taken;
  reg  [3:0]  count_chosen;
  integer     taken_option;

  always @* begin
    count_chosen = 4'd0;
    for (taken_option = 0; taken_option < 5; taken_option = taken_option + 1) begin
      if (taken_select[taken_option]) begin
        count_chosen = count_chosen | (buffer_count - taken_option[3:0] + {1'b0, enter_count});
      end
    end
  end

  reg  [3:0]  taken_age;
  integer     taken_entry;

  always @* begin
    for (taken_entry = 0; taken_entry < 12; taken_entry = taken_entry + 1) begin
      taken_age = wrap12(5'd12 + taken_entry[4:0] - {1'b0, buffer_head});
      entry_taken[taken_entry] = |(taken_select & ~((5'd2 << taken_age) - 5'd1));
    end
  end

  reg  [3:0]  head_next;
  integer     head_option;

  always @* begin
    selects_next = 28'd0;
    head_next = 4'd0;
    for (head_option = 0; head_option < 5; head_option = head_option + 1) begin
      if (taken_select[head_option]) begin
        selects_next = selects_next | head_selects(wrap12({1'b0, buffer_head} + head_option[4:0]));
        head_next = head_next | wrap12({1'b0, buffer_head} + head_option[4:0]);
      end
    end
  end

  always @(posedge clock) begin
    if (reset || flush) begin
      entry_valid <= 12'd0;
      buffer_head <= 4'd0;
      buffer_tail <= 4'd0;
      buffer_count <= 4'd0;
      head_index <= 6'd0;
      head_row_select <= 12'b001_001_001_001;
      head_bank_select <= 16'b1000_0100_0010_0001;
    end else begin
      entry_valid <= (entry_valid & ~entry_taken & ~entry_killed) | entry_written;
      buffer_head <= head_next;
      head_row_select <= selects_next[11:0];
      head_bank_select <= selects_next[27:12];
      if (any_killed) begin
        buffer_tail <= killed_tail;
      end else begin
        buffer_tail <= wrap12({1'b0, buffer_tail} + {2'b00, enter_count});
      end
      buffer_count <= any_killed ? survivors : count_chosen;
      if (head_killed) begin
        head_index <= 6'd0;
      end else if (cr_load && head_valid[0]) begin
        head_index <= head_index_after;
      end
    end
  end

  // vtype and region in effect
  wire restore_region = table_restore && region_table_valid[table_restore_id];
  wire restore_region_late = kill_valid_last && region_table_valid[kill_id_last];
  reg       vl_write_valid;
  reg [4:0] vl_write_id;
  reg [8:0] vl_write_value;

  wire vl_pending = vl_write_valid && vl_write_id == table_restore_id;
  wire restore_vl = table_restore && (vl_table_valid[table_restore_id] || vl_pending);

  always @(posedge clock) begin
    if (reset) begin
      vtype_current <= 9'h100;
      region_current <= 5'd0;
    end else if (restore_committed) begin
      vtype_current <= committed_vtype;
      region_current <= 5'd0;
    end else if (restore_region) begin
      vtype_current <= region_table[14*table_restore_id + 5 +: 9];
      region_current <= region_table[14*table_restore_id +: 5];
    end else if (restore_region_late) begin
      vtype_current <= region_table[14*kill_id_last + 5 +: 9];
      region_current <= region_table[14*kill_id_last +: 5];
    end else begin
      vtype_current <= vtype_chain[36 +: 9];
      region_current <= region_chain[20 +: 5];
    end
  end

  always @(posedge clock) begin
    if (reset) begin
      vl_current <= 9'd0;
    end else if (restore_committed) begin
      vl_current <= trim_valid ? trim_vl : committed_vl;
    end else if (restore_vl) begin
      vl_current <= vl_pending ? vl_write_value : vl_table[9*table_restore_id +: 9];
    end else if (cr_load && group_config) begin
      vl_current <= config_vl_value;
    end
  end

  // The vl table is written one cycle after the marked instruction is cracked, from a register, and a restore in
  // that cycle takes the value from the register.

  always @(posedge clock) begin
    if (reset) begin
      vl_write_valid <= 1'b0;
    end else begin
      vl_write_valid <= cr_load && group_mark;
    end
    vl_write_id <= group_mark_id;
    vl_write_value <= config_before_first_mark ? config_vl_value : vl_current;
  end

  // Region tables
  integer table_id;
  integer table_age;
  integer valid_id;
  integer valid_age;
  integer mark_lane;
  always @(posedge clock) begin
    for (table_id = 0; table_id < 32; table_id = table_id + 1) begin
      for (table_age = 0; table_age < 4; table_age = table_age + 1) begin
        if (enter[table_age] && enter_instr[138*table_age + MARK] && enter_instr[138*table_age + ID +: 5] == table_id[4:0]) begin
          region_table[14*table_id +: 14] <= {vtype_chain[9*table_age +: 9], region_chain[5*table_age +: 5]};
        end
      end
      if (vl_write_valid && vl_write_id == table_id[4:0]) begin
        vl_table[9*table_id +: 9] <= vl_write_value;
      end
    end
  end

  always @(posedge clock) begin
    if (reset) begin
      region_table_valid <= 32'd0;
      vl_table_valid <= 32'd0;
    end else begin
      for (valid_id = 0; valid_id < 32; valid_id = valid_id + 1) begin
        for (valid_age = 0; valid_age < 4; valid_age = valid_age + 1) begin
          if (enter[valid_age] && enter_instr[138*valid_age + MARK] && enter_instr[138*valid_age + ID +: 5] == valid_id[4:0]) begin
            region_table_valid[valid_id] <= 1'b1;
          end
        end
        if (vl_write_valid && vl_write_id == valid_id[4:0]) begin
          vl_table_valid[valid_id] <= 1'b1;
        end
        for (mark_lane = 0; mark_lane < 4; mark_lane = mark_lane + 1) begin
          if (mark_write_valid[mark_lane] && mark_write_id[5*mark_lane +: 5] == valid_id[4:0]) begin
            region_table_valid[valid_id] <= 1'b0;
            vl_table_valid[valid_id] <= 1'b0;
          end
        end
      end
    end
  end

endmodule
