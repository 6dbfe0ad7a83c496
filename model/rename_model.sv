// Transaction-level reference model of vector_rename
package rename_model_pkg;

  localparam int PHYS_REGS = 96;
  localparam int FREE_SLOTS = PHYS_REGS - 32;
  localparam int CONFIG_REGS = 16;
  localparam int LOG_ENTRIES = 256;
  localparam int NEVER = 32'h7fffffff;

  // Fields of one decoded instruction
  class instruction;
    logic [137:0] bits;
    int seq;
    int accept_edge;

    logic [11:0] operation;
    logic [3:0] kind;
    logic [4:0] vd;
    logic [4:0] vs1;
    logic [4:0] vs2;
    logic vd_write;
    logic vd_read;
    logic vs1_read;
    logic vs2_read;
    logic masked;
    logic [2:0] eew;
    logic [7:0] vtype_field;
    logic [2:0] avl_form;
    logic [4:0] avl_imm;
    logic [7:0] rd;
    logic rd_valid;
    logic scalar_valid;
    logic [63:0] scalar;
    logic mark;
    logic [4:0] checkpoint_id;

    // configuration in effect when the instruction was accepted
    logic [8:0] vtype_in_effect;
    int vl_in_effect;

    // result of a configuration instruction
    logic [8:0] new_vtype;
    int new_vl;

    // cracking
    int log_count;
    int group_log[3];
    int has_operand[3];
    int micro_ops;

    function void decode(logic [137:0] value);
      bits = value;
      operation = value[11:0];
      kind = value[15:12];
      vd = value[20:16];
      vs1 = value[25:21];
      vs2 = value[30:26];
      vd_write = value[31];
      vd_read = value[32];
      vs1_read = value[33];
      vs2_read = value[34];
      masked = value[35];
      eew = value[38:36];
      vtype_field = value[46:39];
      avl_form = value[49:47];
      avl_imm = value[54:50];
      rd = value[62:55];
      rd_valid = value[63];
      scalar_valid = value[64];
      scalar = value[128:65];
      mark = value[129];
      checkpoint_id = value[134:130];
    endfunction

    // Group sizes of the crack table
    function void crack();
      int l;
      int lmul_log;
      int l_mem;
      int wide;
      logic [2:0] vlmul;
      logic [2:0] vsew;

      vlmul = vtype_in_effect[2:0];
      vsew = vtype_in_effect[5:3];
      l = 0;
      if (!vtype_in_effect[8] && vlmul <= 3)
        l = int'(vlmul);

      // signed log2 of LMUL, negative for fractional settings
      lmul_log = l;
      if (!vtype_in_effect[8] && vlmul >= 5)
        lmul_log = int'(vlmul) - 8;
      l_mem = lmul_log + int'(eew) - int'(vsew);
      if (l_mem < 0)
        l_mem = 0;
      if (l_mem > 3)
        l_mem = 3;

      // wide group of widening and narrowing forms, one register for a fractional LMUL
      wide = lmul_log + 1;
      if (wide < 0)
        wide = 0;

      // operand order: 0 vd, 1 vs1, 2 vs2
      has_operand[0] = 1;
      has_operand[1] = 1;
      has_operand[2] = 1;
      group_log[0] = 0;
      group_log[1] = 0;
      group_log[2] = 0;
      log_count = 0;
      case (kind)
        4'd0: begin
          log_count = l;
          group_log[0] = l;
          group_log[1] = l;
          group_log[2] = l;
        end
        4'd1: begin
          log_count = wide;
          group_log[0] = wide;
          group_log[1] = l;
          group_log[2] = l;
        end
        4'd2: begin
          log_count = wide;
          group_log[0] = wide;
          group_log[1] = l;
          group_log[2] = wide;
        end
        4'd3: begin
          log_count = wide;
          group_log[0] = l;
          group_log[1] = l;
          group_log[2] = wide;
        end
        4'd4: begin
          log_count = l;
          group_log[0] = 0;
          group_log[1] = l;
          group_log[2] = l;
        end
        4'd5: begin
          log_count = l;
          group_log[0] = 0;
          group_log[1] = 0;
          group_log[2] = l;
        end
        4'd6: begin
          log_count = 2 * l;
          group_log[0] = l;
          group_log[1] = l;
          group_log[2] = l;
        end
        4'd7, 4'd9: begin
          log_count = l_mem;
          group_log[0] = l_mem;
          has_operand[1] = 0;
          has_operand[2] = 0;
        end
        4'd8, 4'd10: begin
          log_count = (l > l_mem) ? l : l_mem;
          group_log[0] = l;
          has_operand[1] = 0;
          group_log[2] = l_mem;
        end
        4'd11: begin
          log_count = int'(eew);
          group_log[0] = int'(eew);
          has_operand[1] = 0;
          group_log[2] = int'(eew);
        end
        4'd13: begin
          log_count = 0;
          has_operand[0] = 0;
          has_operand[1] = 0;
          has_operand[2] = 0;
        end
        default: begin
          log_count = 0;
        end
      endcase
      micro_ops = 1 << log_count;
    endfunction

    // Architectural register of operand o in micro-op j
    function int operand_register(int operand, int j);
      int base;
      int offset;

      base = (operand == 0) ? int'(vd) : (operand == 1) ? int'(vs1) : int'(vs2);
      if (kind == 4'd6 && operand == 2)
        offset = j % (1 << group_log[0]);
      else
        offset = j >> (log_count - group_log[operand]);
      return (base + offset) % 32;
    endfunction

    function bit writes_destination();
      return vd_write && kind != 4'd13;
    endfunction

    // Slot 2 rule of the interface
    function bit reads_old_destination(int j);
      if (kind == 4'd13)
        return 0;
      if (vd_read)
        return 1;
      if (!vd_write)
        return 0;
      if (!vtype_in_effect[6])
        return 1;
      if (masked && !vtype_in_effect[7])
        return 1;
      if (kind == 4'd4)
        return 1;
      if (j > 0 && operand_register(0, j) == operand_register(0, j - 1))
        return 1;
      return 0;
    endfunction
  endclass

  // One micro-op as expected at the south port
  class micro_op;
    int seq;
    int index;
    logic [11:0] operation;
    logic [3:0] kind;
    logic last;
    logic region_start;
    logic [4:0] region;
    logic [7:0] log_index;
    logic [3:0] config_tag;
    logic dest_valid;
    logic [7:0] dest_tag;
    logic [7:0] source_tag[4];
    logic source_valid[4];
    logic source_ready[4];
    logic is_config;
    logic [8:0] config_vl;
    logic [8:0] config_vtype;
    logic scalar_valid;
    logic [63:0] scalar;
    logic rd_valid;
    logic trim;

    function string describe();
      string text;
      text = $sformatf("seq %0d j %0d op %03h kind %0d last %0d start %0d region %0d log %0d cfg %0d",
                       seq, index, operation, kind, last, region_start, region, log_index, config_tag);
      if (is_config)
        text = {text, $sformatf(" vl %0d vtype %03h", config_vl, config_vtype)};
      else begin
        text = {text, $sformatf(" dest %0d/%0d", dest_valid, dest_tag)};
        for (int s = 0; s < 4; s++)
          text = {text, $sformatf(" s%0d %0d/%0d/%0d", s, source_valid[s], source_tag[s], source_ready[s])};
      end
      return text;
    endfunction
  endclass

  // Rename log entry
  typedef struct {
    bit dest_valid;
    int destination;
    int new_tag;
    int old_tag;
    bit is_config;
    int config_tag;
    int vl;
    logic [8:0] vtype;
    int seq;
    int last;
  } log_entry_t;

  // Rename state before a region's first micro-op
  class snapshot;
    int map[32];
    int free_head;
    int config_tag;
    int log_tail;
    int region;
  endclass

  typedef struct {
    int seq;
    int vl;
    int rd;
  } vl_result_t;

  class rename_model;
    // accept side
    instruction history[int];
    int next_seq;
    int mark_seq[32];
    int accept_vl;
    logic [8:0] accept_vtype;
    int last_accept_edge;
    int last_accept_edge_first_seq;
    vl_result_t vl_expected[$];
    int last_vl_result_seq;

    // rename side
    instruction pending[$];
    int pending_index;
    micro_op special[$];
    int map[32];
    int committed_map[32];
    int free_list[FREE_SLOTS];
    int free_head;
    int committed_free_head;
    int free_tail;
    int config_tag;
    int committed_config_tag;
    int committed_vl;
    logic [8:0] committed_vtype;
    int log_tail;
    int log_head;
    log_entry_t log_table[LOG_ENTRIES];
    int region;
    snapshot snapshots[int];
    bit busy[PHYS_REGS];
    int writeback_cycle[PHYS_REGS];
    bit writeback_owed[PHYS_REGS];

    function new();
      reset();
    endfunction

    function void reset();
      history.delete();
      pending.delete();
      special.delete();
      snapshots.delete();
      vl_expected.delete();
      next_seq = next_seq + 1000;
      for (int k = 0; k < 32; k++)
        mark_seq[k] = -1;
      accept_vl = 0;
      accept_vtype = 9'h100;
      last_accept_edge = -1;
      last_accept_edge_first_seq = -1;
      pending_index = 0;
      for (int r = 0; r < 32; r++) begin
        map[r] = r;
        committed_map[r] = r;
      end
      for (int i = 0; i < FREE_SLOTS; i++)
        free_list[i] = 32 + i;
      free_head = 0;
      committed_free_head = 0;
      free_tail = FREE_SLOTS;
      config_tag = 0;
      committed_config_tag = 0;
      committed_vl = 0;
      committed_vtype = 9'h100;
      log_tail = 0;
      log_head = 0;
      region = 0;
      for (int t = 0; t < PHYS_REGS; t++) begin
        busy[t] = 0;
        writeback_cycle[t] = NEVER;
        writeback_owed[t] = 0;
      end
    endfunction

    // New vtype and vl of a configuration instruction
    function void configure(instruction ins);
      logic [2:0] vlmul;
      logic [2:0] vsew;
      bit illegal;
      int sew;
      int vlmax;
      logic [63:0] avl;

      vlmul = ins.vtype_field[2:0];
      vsew = ins.vtype_field[5:3];
      sew = 8 << vsew;
      illegal = ins.avl_form >= 4 || vlmul == 3'd4 || vsew > 3;
      if (!illegal && vlmul >= 5 && sew > (64 >> (8 - int'(vlmul))))
        illegal = 1;
      if (illegal) begin
        ins.new_vtype = 9'h100;
        ins.new_vl = 0;
        return;
      end
      ins.new_vtype = {1'b0, ins.vtype_field};
      if (vlmul <= 3)
        vlmax = (256 / sew) << vlmul;
      else
        vlmax = (256 / sew) >> (8 - int'(vlmul));
      case (ins.avl_form)
        3'd0: avl = ins.scalar;
        3'd1: avl = 64'(vlmax);
        3'd2: avl = 64'(ins.vl_in_effect);
        default: avl = 64'(ins.avl_imm);
      endcase
      if (ins.avl_form == 3'd2)
        ins.new_vl = ins.vl_in_effect;
      else if (avl < 64'(vlmax))
        ins.new_vl = int'(avl);
      else
        ins.new_vl = vlmax;
    endfunction

    // Accepted instruction
    function instruction accept(logic [137:0] value, int edge_number);
      instruction ins;

      ins = new();
      ins.decode(value);
      ins.seq = next_seq;
      next_seq++;
      ins.accept_edge = edge_number;
      ins.vtype_in_effect = accept_vtype;
      ins.vl_in_effect = accept_vl;
      ins.crack();
      if (ins.kind == 4'd13) begin
        configure(ins);
        accept_vtype = ins.new_vtype;
        accept_vl = ins.new_vl;
        if (ins.rd_valid)
          vl_expected.push_back('{seq: ins.seq, vl: ins.new_vl, rd: int'(ins.rd)});
      end
      if (ins.mark)
        mark_seq[ins.checkpoint_id] = ins.seq;
      if (last_accept_edge != edge_number) begin
        last_accept_edge = edge_number;
        last_accept_edge_first_seq = ins.seq;
      end
      history[ins.seq] = ins;
      pending.push_back(ins);
      return ins;
    endfunction

    // First instruction discarded by a mispredict
    // Region k can be discarded from its mark's acceptance until its first micro-op retires. A correct resolution
    // before that retire is not seen here, because a mispredict of the same use of k never follows it.
    function int discard_start(int k, int redirect_edge);
      int start;

      start = -1;
      if (mark_seq[k] >= 0 && history.exists(mark_seq[k]))
        start = mark_seq[k];
      if (start >= 0 && snapshots.exists(start) && log_head > snapshots[start].log_tail)
        start = -1;
      if (last_accept_edge == redirect_edge)
        if (start < 0 || last_accept_edge_first_seq < start)
          start = last_accept_edge_first_seq;
      return start;
    endfunction

    // Accept side of a mispredict
    function void accept_side_discard(int start);
      if (start < 0 || !history.exists(start))
        return;
      accept_vtype = history[start].vtype_in_effect;
      accept_vl = history[start].vl_in_effect;
    endfunction

    // Rename side of a mispredict
    // It acts after the transfers of the edge that follows the capturing edge, since discarded micro-ops may still
    // transfer at that edge.
    function string rename_side_discard(int start);
      string message;
      snapshot snap;
      int keep;
      int stale[$];

      message = "";
      if (start < 0)
        return message;
      if (snapshots.exists(start)) begin
        snap = snapshots[start];
        map = snap.map;
        free_head = snap.free_head;
        config_tag = snap.config_tag;
        log_tail = snap.log_tail;
        region = snap.region;
      end
      else if (start <= last_renamed_seq())
        message = $sformatf("model: discard from seq %0d, which is renamed without a snapshot", start);
      keep = 0;
      while (keep < pending.size() && pending[keep].seq < start)
        keep++;
      if (keep == 0)
        pending_index = 0;
      while (pending.size() > keep)
        void'(pending.pop_back());
      foreach (snapshots[seq])
        if (seq >= start)
          stale.push_back(seq);
      foreach (stale[i])
        snapshots.delete(stale[i]);
      stale.delete();
      foreach (history[seq])
        if (seq >= start)
          stale.push_back(seq);
      foreach (stale[i])
        history.delete(stale[i]);
      for (int i = vl_expected.size() - 1; i >= 0; i--)
        if (vl_expected[i].seq >= start)
          vl_expected.delete(i);
      for (int k = 0; k < 32; k++)
        if (mark_seq[k] >= start)
          mark_seq[k] = -1;
      return message;
    endfunction

    function int last_renamed_seq();
      if (pending.size() > 0)
        return (pending_index > 0) ? pending[0].seq : pending[0].seq - 1;
      return next_seq - 1;
    endfunction

    // Accept side of an exception
    function void accept_side_exception(bit trim_valid, int trim_vl);
      accept_vtype = committed_vtype;
      accept_vl = trim_valid ? trim_vl : committed_vl;
    endfunction

    // Rename side of an exception
    function void rename_side_exception(bit trim_valid, int trim_vl);
      micro_op op;

      pending.delete();
      pending_index = 0;
      special.delete();
      snapshots.delete();
      history.delete();
      vl_expected.delete();
      for (int k = 0; k < 32; k++)
        mark_seq[k] = -1;
      map = committed_map;
      free_head = committed_free_head;
      config_tag = committed_config_tag;
      log_tail = log_head;
      region = 0;
      if (!trim_valid)
        return;

      committed_config_tag = (committed_config_tag + 1) % CONFIG_REGS;
      config_tag = committed_config_tag;
      committed_vl = trim_vl;
      op = new();
      op.seq = -1;
      op.index = 0;
      op.operation = 0;
      op.kind = 4'd13;
      op.last = 1;
      op.region_start = 0;
      op.region = 0;
      op.log_index = log_tail[7:0];
      op.config_tag = config_tag[3:0];
      op.dest_valid = 0;
      op.dest_tag = 0;
      op.is_config = 1;
      op.config_vl = trim_vl[8:0];
      op.config_vtype = committed_vtype;
      op.scalar_valid = 0;
      op.scalar = 0;
      op.rd_valid = 0;
      op.trim = 1;
      for (int s = 0; s < 4; s++) begin
        op.source_valid[s] = 0;
        op.source_tag[s] = 0;
        op.source_ready[s] = 0;
      end
      log_table[log_tail % LOG_ENTRIES] = '{dest_valid: 0, destination: 0, new_tag: 0, old_tag: 0,
                                            is_config: 1, config_tag: config_tag, vl: trim_vl,
                                            vtype: committed_vtype, seq: -1, last: 1};
      log_tail++;
      special.push_back(op);
    endfunction

    function bit tag_ready(int tag, int transfer_edge);
      if (!busy[tag])
        return 1;
      return writeback_cycle[tag] <= transfer_edge - 3;
    endfunction

    function int micro_ops_waiting();
      int count;
      count = special.size();
      foreach (pending[i])
        count += pending[i].micro_ops;
      return count - pending_index;
    endfunction

    // Next micro-op in program order
    function micro_op next_micro_op(int transfer_edge, output string error_text);
      instruction ins;
      micro_op op;
      snapshot snap;
      int j;
      int destination;
      int tag;

      error_text = "";
      if (special.size() > 0)
        return special.pop_front();
      if (pending.size() == 0) begin
        error_text = "a micro-op transferred with no accepted instruction left to crack";
        return null;
      end
      ins = pending[0];
      j = pending_index;
      if (j == 0 && ins.mark) begin
        snap = new();
        snap.map = map;
        snap.free_head = free_head;
        snap.config_tag = config_tag;
        snap.log_tail = log_tail;
        snap.region = region;
        snapshots[ins.seq] = snap;
        region = int'(ins.checkpoint_id);
      end
      if (log_tail - log_head >= LOG_ENTRIES)
        error_text = $sformatf("micro-op renamed while the rename log holds %0d entries", log_tail - log_head);

      op = new();
      op.seq = ins.seq;
      op.index = j;
      op.operation = ins.operation;
      op.kind = ins.kind;
      op.last = (j == ins.micro_ops - 1);
      op.region_start = ins.mark && j == 0;
      op.region = region[4:0];
      op.log_index = log_tail[7:0];
      op.scalar_valid = ins.scalar_valid && j == 0;
      op.scalar = ins.scalar;
      op.rd_valid = ins.rd_valid;
      op.trim = 0;
      for (int s = 0; s < 4; s++) begin
        op.source_valid[s] = 0;
        op.source_tag[s] = 0;
        op.source_ready[s] = 0;
      end

      if (ins.kind == 4'd13) begin
        tag = (config_tag + 1) % CONFIG_REGS;
        if (tag == committed_config_tag)
          error_text = $sformatf("configuration micro-op renamed while all 16 vl/vtype registers are live (next %0d)", tag);
        config_tag = tag;
        op.is_config = 1;
        op.config_tag = tag[3:0];
        op.config_vl = ins.new_vl[8:0];
        op.config_vtype = ins.new_vtype;
        op.dest_valid = 0;
        op.dest_tag = 0;
        log_table[log_tail % LOG_ENTRIES] = '{dest_valid: 0, destination: 0, new_tag: 0, old_tag: 0,
                                              is_config: 1, config_tag: tag, vl: ins.new_vl,
                                              vtype: ins.new_vtype, seq: ins.seq, last: 1};
      end
      else begin
        op.is_config = 0;
        op.config_tag = config_tag[3:0];
        if (ins.vs1_read && ins.has_operand[1]) begin
          op.source_valid[0] = 1;
          op.source_tag[0] = map[ins.operand_register(1, j)];
        end
        if (ins.vs2_read && ins.has_operand[2]) begin
          op.source_valid[1] = 1;
          op.source_tag[1] = map[ins.operand_register(2, j)];
        end
        destination = ins.operand_register(0, j);
        if (ins.reads_old_destination(j)) begin
          op.source_valid[2] = 1;
          op.source_tag[2] = map[destination];
        end
        if (ins.masked) begin
          op.source_valid[3] = 1;
          op.source_tag[3] = map[0];
        end
        for (int s = 0; s < 4; s++)
          if (op.source_valid[s])
            op.source_ready[s] = tag_ready(int'(op.source_tag[s]), transfer_edge);

        if (ins.writes_destination()) begin
          if (free_head >= free_tail) begin
            error_text = "micro-op renamed with no free tag left";
            tag = 0;
          end
          else
            tag = free_list[free_head % FREE_SLOTS];

          // A tag freed before its writer's writeback is taken again only from edge c+5 after that writeback in
          // cycle c. Any other tag is taken at least three cycles after its last writeback, because the vector side
          // matches the writebacks of the two cycles before a transfer to the new owner.
          if (writeback_owed[tag] && writeback_cycle[tag] == NEVER)
            error_text = $sformatf("tag %0d allocated before the writeback of its previous writer", tag);
          else if (writeback_owed[tag] && writeback_cycle[tag] > transfer_edge - 5)
            error_text = $sformatf("tag %0d freed before its writeback in cycle %0d and allocated at edge %0d",
                                   tag, writeback_cycle[tag], transfer_edge);
          else if (busy[tag] && writeback_cycle[tag] != NEVER && writeback_cycle[tag] > transfer_edge - 3)
            error_text = $sformatf("tag %0d allocated at edge %0d after its previous writer's writeback in cycle %0d",
                                   tag, transfer_edge, writeback_cycle[tag]);
          writeback_owed[tag] = 0;
          free_head++;
          log_table[log_tail % LOG_ENTRIES] = '{dest_valid: 1, destination: destination, new_tag: tag,
                                                old_tag: map[destination], is_config: 0, config_tag: config_tag,
                                                vl: 0, vtype: 0, seq: ins.seq, last: op.last};
          map[destination] = tag;
          busy[tag] = 1;
          writeback_cycle[tag] = NEVER;
          op.dest_valid = 1;
          op.dest_tag = tag[7:0];
        end
        else begin
          op.dest_valid = 0;
          op.dest_tag = 0;
          log_table[log_tail % LOG_ENTRIES] = '{dest_valid: 0, destination: destination, new_tag: 0,
                                                old_tag: 0, is_config: 0, config_tag: config_tag,
                                                vl: 0, vtype: 0, seq: ins.seq, last: op.last};
        end
      end
      log_tail++;

      pending_index++;
      if (pending_index == ins.micro_ops) begin
        void'(pending.pop_front());
        pending_index = 0;
      end
      return op;
    endfunction

    function void writeback(int tag, int cycle);
      if (tag >= PHYS_REGS)
        return;
      if (busy[tag] && writeback_cycle[tag] == NEVER)
        writeback_cycle[tag] = cycle;
    endfunction

    // Retire the oldest log entries
    function string retire(int count);
      log_entry_t entry;

      for (int i = 0; i < count; i++) begin
        if (log_head >= log_tail)
          return $sformatf("retire of %0d micro-ops with only %0d renamed", count, i);
        entry = log_table[log_head % LOG_ENTRIES];
        if (entry.dest_valid) begin
          committed_map[entry.destination] = entry.new_tag;
          free_list[free_tail % FREE_SLOTS] = entry.old_tag;
          free_tail++;
          if (busy[entry.old_tag] && writeback_cycle[entry.old_tag] == NEVER)
            writeback_owed[entry.old_tag] = 1;
          committed_free_head++;
        end
        if (entry.is_config) begin
          committed_config_tag = entry.config_tag;
          committed_vl = entry.vl;
          committed_vtype = entry.vtype;
        end
        if (entry.last && history.exists(entry.seq)) begin
          snapshots.delete(entry.seq);
          history.delete(entry.seq);
        end
        log_head++;
      end
      return "";
    endfunction

    function int free_count();
      return free_tail - free_head;
    endfunction

    function int log_count();
      return log_tail - log_head;
    endfunction

    // vl result in program order
    function string vl_result(int vl, int rd);
      vl_result_t expected;

      if (vl_expected.size() == 0)
        return $sformatf("vl result vl %0d rd %0d with none expected", vl, rd);
      expected = vl_expected.pop_front();
      last_vl_result_seq = expected.seq;
      if (expected.vl != vl || expected.rd != rd)
        return $sformatf("vl result vl %0d rd %0d, expected vl %0d rd %0d (seq %0d)", vl, rd, expected.vl,
                         expected.rd, expected.seq);
      return "";
    endfunction

    function bit vl_result_outstanding(int seq);
      foreach (vl_expected[i])
        if (vl_expected[i].seq == seq)
          return 1;
      return 0;
    endfunction
  endclass

  // Micro-op slot against the expected one
  function automatic string compare_micro_op(micro_op expected, logic [89:0] data, logic scalar_valid,
                                             logic [63:0] scalar);
    string text;

    text = "";
    if (data[11:0] !== expected.operation)
      text = {text, $sformatf(" operation %03h/%03h", data[11:0], expected.operation)};
    if (data[15:12] !== expected.kind)
      text = {text, $sformatf(" kind %0d/%0d", data[15:12], expected.kind)};
    if (data[21:16] !== expected.index[5:0])
      text = {text, $sformatf(" index %0d/%0d", data[21:16], expected.index)};
    if (data[22] !== expected.last)
      text = {text, $sformatf(" last %0d/%0d", data[22], expected.last)};
    if (data[23] !== expected.region_start)
      text = {text, $sformatf(" region_start %0d/%0d", data[23], expected.region_start)};
    if (data[28:24] !== expected.region)
      text = {text, $sformatf(" region %0d/%0d", data[28:24], expected.region)};
    if (data[36:29] !== expected.log_index)
      text = {text, $sformatf(" log_index %0d/%0d", data[36:29], expected.log_index)};
    if (data[40:37] !== expected.config_tag)
      text = {text, $sformatf(" config_tag %0d/%0d", data[40:37], expected.config_tag)};
    if (data[41] !== expected.dest_valid)
      text = {text, $sformatf(" dest_valid %0d/%0d", data[41], expected.dest_valid)};
    if (data[49:42] !== expected.dest_tag)
      text = {text, $sformatf(" dest_tag %0d/%0d", data[49:42], expected.dest_tag)};
    if (expected.is_config) begin
      if (data[58:50] !== expected.config_vl)
        text = {text, $sformatf(" vl %0d/%0d", data[58:50], expected.config_vl)};
      if (data[67:59] !== expected.config_vtype)
        text = {text, $sformatf(" vtype %03h/%03h", data[67:59], expected.config_vtype)};
      if (data[89:68] !== 22'd0)
        text = {text, $sformatf(" bits 89:68 %06h/0", data[89:68])};
    end
    else
      for (int s = 0; s < 4; s++) begin
        if (data[50 + 10 * s + 8] !== expected.source_valid[s])
          text = {text, $sformatf(" s%0d.valid %0d/%0d", s, data[50 + 10 * s + 8], expected.source_valid[s])};
        else if (expected.source_valid[s]) begin
          if (data[50 + 10 * s +: 8] !== expected.source_tag[s])
            text = {text, $sformatf(" s%0d.tag %0d/%0d", s, data[50 + 10 * s +: 8], expected.source_tag[s])};
          if (data[50 + 10 * s + 9] !== expected.source_ready[s])
            text = {text, $sformatf(" s%0d.ready %0d/%0d", s, data[50 + 10 * s + 9], expected.source_ready[s])};
        end
      end
    if (scalar_valid !== expected.scalar_valid)
      text = {text, $sformatf(" scalar_valid %0d/%0d", scalar_valid, expected.scalar_valid)};
    else if (expected.scalar_valid && scalar !== expected.scalar)
      text = {text, $sformatf(" scalar %016h/%016h", scalar, expected.scalar)};
    return text;
  endfunction

  // Register ring packets
  // The hop count has eight bits, hops[3:0] in bits 31:28 and hops[7:4] in bits 24:21, around the response, error
  // and write bits. A packet whose bits 24:21 are zero reads as it did with the four-bit count.
  localparam int RING_ID = 16'h5245;
  localparam int RING_REGISTERS = 6;

  function automatic logic [31:0] ring_packet(int hops, bit response, bit error, bit write, int address, int data);
    logic [7:0] count;
    count = 8'(hops);
    return {count[3:0], response, error, write, count[7:4], 5'(address), 16'(data)};
  endfunction

  function automatic int ring_hops(logic [31:0] packet);
    return int'({packet[24:21], packet[31:28]});
  endfunction

  // A request for this node, answered here
  function automatic bit ring_taken(logic [31:0] packet);
    return !packet[27] && ring_hops(packet) == 0;
  endfunction

  // A request for a node further on
  function automatic logic [31:0] ring_forwarded(logic [31:0] packet);
    return ring_packet(ring_hops(packet) - 1, packet[27], packet[26], packet[25], int'(packet[20:16]),
                       int'(packet[15:0]));
  endfunction

  // Answer to a request taken here, with the read data or the write data
  function automatic logic [31:0] ring_answer(logic [31:0] request, bit error, int data);
    return ring_packet(0, 1, error, request[25], int'(request[20:16]), error ? 0 : data);
  endfunction

  // Fields of a ring packet against the expected one
  function automatic string compare_ring_packet(logic [31:0] packet, logic [31:0] expected);
    string text;

    text = "";
    if (ring_hops(packet) != ring_hops(expected))
      text = {text, $sformatf(" hops %0d/%0d", ring_hops(packet), ring_hops(expected))};
    if (packet[27] !== expected[27])
      text = {text, $sformatf(" response %0d/%0d", packet[27], expected[27])};
    if (packet[26] !== expected[26])
      text = {text, $sformatf(" error %0d/%0d", packet[26], expected[26])};
    if (packet[25] !== expected[25])
      text = {text, $sformatf(" write %0d/%0d", packet[25], expected[25])};
    if (packet[20:16] !== expected[20:16])
      text = {text, $sformatf(" address %0d/%0d", packet[20:16], expected[20:16])};
    if (packet[15:0] !== expected[15:0])
      text = {text, $sformatf(" data %04h/%04h", packet[15:0], expected[15:0])};
    return text;
  endfunction

endpackage
