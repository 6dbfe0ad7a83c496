// Widening under fractional LMUL, 64-bit AVL and the mode bits over a core reset

  // Transfers and vl results seen at the pins
  bit pin_watch;
  logic pin_ready_before;
  logic [89:0] pin_words[$];
  int pin_vl[$];
  int pin_vl_rd[$];

  always @(edge_done) begin
    if (pin_watch && !in_quiet_window(edge_count - 1, 2)) begin
      if (pin_ready_before === 1'b1)
        for (int slot = 0; slot < 4; slot++)
          if (seen_uop_valid[slot] === 1'b1)
            pin_words.push_back(seen_uop_data[90 * slot +: 90]);
      if (seen_vl_valid === 1'b1) begin
        pin_vl.push_back(int'(seen_vl));
        pin_vl_rd.push_back(int'(seen_vl_rd));
      end
    end
    pin_ready_before = ready_two_back;
  end

  task automatic start_pin_watch();
    pin_words.delete();
    pin_vl.delete();
    pin_vl_rd.delete();
    pin_watch = 1;
  endtask

  // Micro-ops of one instruction, found by its operation code
  function automatic void words_of(int operation, output logic [89:0] words[$]);
    words.delete();
    foreach (pin_words[i])
      if (int'(pin_words[i][11:0]) == operation)
        words.push_back(pin_words[i]);
  endfunction

  function automatic int source_tag(logic [89:0] word, int slot);
    return int'(word[50 + 10 * slot +: 8]);
  endfunction

  // Widening and narrowing forms
  int widen_operation;

  function automatic dispatch_entry push_coded(fields_t f, output int operation);
    widen_operation++;
    operation = 12'h800 + widen_operation;
    f.operation = operation;
    return push(f, 0);
  endfunction

  function automatic fields_t widening(int kind, int vd, int vs1, int vs2, bit masked);
    fields_t f = arith_vv(vd, vs1, vs2, masked);
    f.kind = kind;
    return f;
  endfunction

  // Tag of a register, read by a one-micro-op probe that writes v21
  function automatic dispatch_entry push_probe(int register, output int operation);
    return push_coded(arith_vv(21, register, register, 0), operation);
  endfunction

  // Shape of one widening or narrowing instruction at the south port
  function automatic void check_widening(string name, int kind, int operation, int count_log, dispatch_entry entry);
    logic [89:0] words[$];
    int count;

    count = 1 << count_log;
    words_of(operation, words);
    if (words.size() != count) begin
      fail($sformatf("%s: %0d micro-ops at the south port, expected %0d", name, words.size(), count));
      return;
    end
    if (entry.micro_ops != count)
      fail($sformatf("model: %s cracked into %0d micro-ops, expected %0d", name, entry.micro_ops, count));
    foreach (words[j]) begin
      if (int'(words[j][15:12]) != kind || int'(words[j][21:16]) != j || words[j][22] != (j == count - 1) ||
          !words[j][41])
        fail($sformatf("%s: micro-op %0d has kind %0d index %0d last %0d dest_valid %0d", name, j, words[j][15:12],
                       words[j][21:16], words[j][22], words[j][41]));

      // vs2 is wide for kinds 2 and 3, so every micro-op reads another register
      for (int i = 0; i < j; i++)
        if ((kind != 1 || (i >> 1) != (j >> 1)) && source_tag(words[i], 1) == source_tag(words[j], 1))
          fail($sformatf("%s: micro-ops %0d and %0d read vs2 tag %0d, expected different registers", name, i, j,
                         source_tag(words[j], 1)));
      if (kind == 1 && source_tag(words[j], 1) != source_tag(words[j & ~1], 1))
        fail($sformatf("%s: micro-op %0d reads vs2 tag %0d, micro-op %0d tag %0d, expected one register", name, j,
                       source_tag(words[j], 1), j & ~1, source_tag(words[j & ~1], 1)));

      // a narrowing pair writes one register, and the second adds to the first
      if (kind == 3 && j % 2 == 1 && (!words[j][78] || source_tag(words[j], 2) != int'(words[j - 1][49:42])))
        fail($sformatf("%s: micro-op %0d old destination %0d/%0d, expected micro-op %0d's new tag %0d", name, j,
                       words[j][78], source_tag(words[j], 2), j - 1, words[j - 1][49:42]));
    end
  endfunction

  // A register that the instruction must not write keeps its tag
  function automatic void check_kept(string name, int register, int probe_before, int probe_after);
    logic [89:0] first[$];
    logic [89:0] second[$];

    words_of(probe_before, first);
    words_of(probe_after, second);
    if (first.size() != 1 || second.size() != 1)
      fail($sformatf("%s: probes of v%0d gave %0d and %0d micro-ops, expected one each", name, register, first.size(),
                     second.size()));
    else if (source_tag(first[0], 0) != source_tag(second[0], 0))
      fail($sformatf("%s: v%0d was renamed from tag %0d to %0d by an instruction that does not write it", name,
                     register, source_tag(first[0], 0), source_tag(second[0], 0)));
  endfunction

  task automatic test_widen_fractional();
    fields_t f;
    dispatch_entry entry[$];
    int operation[$];
    int probe_before[$];
    int probe_after[$];
    int kinds[$];
    int count_log[$];
    int kept[$];
    string names[$];
    int code;
    int lmul_log;
    int wide;
    int cases;
    int vlmul[8] = '{7, 7, 6, 5, 7, 0, 1, 2};
    int vsew[8] = '{1, 0, 1, 0, 2, 1, 0, 2};
    int vd[4];
    int vs1[4];
    int vs2[4];
    int neighbour[4];

    ready_mode = READY_HIGH;
    dispatch_lanes_min = 1;
    widen_operation = 0;
    start_pin_watch();
    cases = 0;
    foreach (vlmul[v]) begin
      lmul_log = (vlmul[v] >= 5) ? vlmul[v] - 8 : vlmul[v];
      wide = (lmul_log + 1 > 0) ? lmul_log + 1 : 0;

      // registers of vwadd.vv, vwadd.wv, vnsrl.wv and vwadd.vv into v31, aligned to the wide group
      if (lmul_log < 0) begin
        vd = '{4, 5, 6, 31};
        vs1 = '{8, 9, 9, 2};
        vs2 = '{10, 12, 13, 3};
        neighbour = '{5, 6, 7, 0};
      end
      else begin
        vd = '{16, 16, 4, 24};
        vs1 = '{8, 8, 12, 0};
        vs2 = '{12, 24, 16, 4};
        neighbour = '{-1, -1, -1, -1};
      end
      void'(push(vsetvli(random_range(1, 300), vtype_code(vlmul[v], vsew[v], v != 1, v != 1), 0), 0));
      for (int i = 0; i < 4; i++) begin
        if (i == 3 && lmul_log >= 0)
          continue;
        kinds.push_back((i == 3) ? 1 : i + 1);
        f = widening(kinds[cases], vd[i], vs1[i], vs2[i], v > 0 && i == 1);
        if (neighbour[i] >= 0) begin
          void'(push_probe(neighbour[i], code));
          probe_before.push_back(code);
        end
        else
          probe_before.push_back(-1);
        entry.push_back(push_coded(f, code));
        operation.push_back(code);
        if (neighbour[i] >= 0) begin
          void'(push_probe(neighbour[i], code));
          probe_after.push_back(code);
        end
        else
          probe_after.push_back(-1);
        kept.push_back(neighbour[i]);
        count_log.push_back(wide);
        names.push_back($sformatf("widen_fractional: kind %0d v%0d, v%0d, v%0d under vtype %02h", kinds[cases], vd[i],
                                  vs1[i], vs2[i], vtype_code(vlmul[v], vsew[v], v != 1, v != 1)));
        cases++;

        // The first case is checked alone, so that a wrong count shows before the stream goes out of step.
        if (cases == 1) begin
          wait_retired(2000);
          check_widening(names[0], kinds[0], operation[0], count_log[0], entry[0]);
          check_kept(names[0], kept[0], probe_before[0], probe_after[0]);
        end
      end
    end
    wait_retired(4000);
    for (int c = 1; c < cases; c++) begin
      check_widening(names[c], kinds[c], operation[c], count_log[c], entry[c]);
      if (kept[c] >= 0)
        check_kept(names[c], kept[c], probe_before[c], probe_after[c]);
    end
    pin_watch = 0;
    $display("widen_fractional: %0d widening and narrowing forms under fractional and whole LMUL checked at the pins",
             cases);
  endtask

  // AVL from all 64 bits of the scalar operand
  function automatic void check_configurations(int operation[$], int expected[$], int rd[$], int first);
    logic [89:0] words[$];
    int found;

    for (int i = first; i < operation.size(); i++) begin
      words_of(operation[i], words);
      if (words.size() != 1 || words[0][15:12] != 4'd13)
        fail($sformatf("avl_64bit: configuration %0d gave %0d micro-ops", i, words.size()));
      else if (int'(words[0][58:50]) != expected[i])
        fail($sformatf("avl_64bit: configuration %0d micro-op vl %0d, expected %0d", i, words[0][58:50], expected[i]));
      if (rd[i] < 0)
        continue;
      found = 0;
      foreach (pin_vl_rd[r])
        if (pin_vl_rd[r] == rd[i]) begin
          found++;
          if (pin_vl[r] != expected[i])
            fail($sformatf("avl_64bit: configuration %0d vl result %0d, expected %0d", i, pin_vl[r], expected[i]));
        end
      if (found != 1)
        fail($sformatf("avl_64bit: configuration %0d sent %0d vl results to rd %0d, expected one", i, found, rd[i]));
    end
  endfunction

  task automatic test_avl_64bit();
    fields_t f;
    int operation[$];
    int expected[$];
    int rd[$];
    logic [63:0] avl[14] = '{64'h1_0000_0000, 64'h1_0000_0003, 64'h3, 64'h0, 64'h1f, 64'h20, 64'h21, 64'h1ff,
                             64'h200, 64'hffff_ffff, 64'h8000_0000_0000_0000, 64'hffff_ffff_ffff_ffff,
                             64'h0000_0100_0000_0000, 64'h1_0000_001f};
    int vlmul[6] = '{3, 3, 3, 7, 6, 5};
    int vsew[6] = '{3, 0, 0, 2, 1, 0};
    logic [63:0] wide_avl[6] = '{64'h2_0000_0005, 64'h1_0000_00ff, 64'hff, 64'h4000_0000_0000_0002,
                                 64'h10_0000_0001, 64'h8000_0000_0000_0003};
    int code;
    int vlmax;

    ready_mode = READY_HIGH;
    widen_operation = 0;
    start_pin_watch();

    // e8, m1: VLMAX 32
    foreach (avl[i]) begin
      f = vsetvli(0, vtype_code(0, 0, 1, 1), 1);
      f.scalar = avl[i];
      f.rd = 1 + i;
      void'(push_coded(f, code));
      operation.push_back(code);
      expected.push_back((avl[i] < 64'd32) ? int'(avl[i]) : 32);
      rd.push_back(f.rd);

      // The first two are checked alone, so that their vl shows before the stream goes out of step.
      if (i == 1) begin
        wait_retired(2000);
        check_configurations(operation, expected, rd, 0);
      end
    end

    // the keep-vl form after an AVL above 32 bits
    f = vsetvli(0, vtype_code(0, 0, 1, 1), 1);
    f.scalar = 64'h1_0000_0000;
    f.rd = 100;
    void'(push_coded(f, code));
    operation.push_back(code);
    expected.push_back(32);
    rd.push_back(f.rd);
    void'(push_coded(vsetvl_keep(vtype_code(1, 1, 1, 1)), code));
    operation.push_back(code);
    expected.push_back(32);
    rd.push_back(-1);

    // other VLMAX values
    foreach (wide_avl[i]) begin
      f = vsetvli(0, vtype_code(vlmul[i], vsew[i], 0, 0), 1);
      f.scalar = wide_avl[i];
      f.rd = 120 + i;
      vlmax = (vlmul[i] <= 3) ? (256 / (8 << vsew[i])) << vlmul[i] : (256 / (8 << vsew[i])) >> (8 - vlmul[i]);
      void'(push_coded(f, code));
      operation.push_back(code);
      expected.push_back((wide_avl[i] < 64'(vlmax)) ? int'(wide_avl[i]) : vlmax);
      rd.push_back(f.rd);
    end
    wait_retired(3000);
    pin_watch = 0;
    check_configurations(operation, expected, rd, 2);
    $display("avl_64bit: %0d configuration instructions with AVL from 64-bit scalars checked at the pins",
             operation.size());
  endtask

  // MODE kept over a core reset
  task automatic core_reset_pulse(int cycles);
    core_reset_request = cycles;
    wait_edges(1);
    while (edge_count < model_reset_edge)
      wait_edges(1);
  endtask

  task automatic test_mode_over_core_reset();
    int pulse[6] = '{2, 3, 5, 9, 14, 20};
    int traffic_pulse[4] = '{2, 6, 13, 20};
    int accepted_before;
    int open_cycles;
    int mode;

    generate_mode = GENERATE_NONE;
    mispredict_percent = 0;
    exception_per_mille = 0;
    branch_percent = 0;
    ready_mode = READY_HIGH;
    dispatch_lanes_min = 4;
    wait_retired(4000);

    // dispatch_hold with dispatch_valid high
    foreach (pulse[p]) begin
      mode = 1 + 2 * (p % 4);
      ring_write(1, mode);
      wait_ring_cycles(12);
      for (int i = 0; i < 8; i++)
        void'(push(arith_vv(random_range(1, 31), random_range(0, 31), random_range(0, 31), 0), 0));
      wait_edges(20);
      accepted_before = accepted_total;
      core_reset_pulse(pulse[p]);
      for (int i = 0; i < 8; i++)
        void'(push(arith_vv(random_range(1, 31), random_range(0, 31), random_range(0, 31), 0), 0));
      open_cycles = 0;
      while (edge_count < core_reset_high_cycle + 200) begin
        wait_edges(1);
        if (seen_dispatch_ready != 0)
          open_cycles++;
      end
      if (open_cycles != 0 || accepted_total != accepted_before)
        fail($sformatf("mode_over_core_reset: MODE %0d, core reset of %0d cycles: %s in %0d cycles, %0d lanes accepted",
                       mode, pulse[p], "dispatch_ready high", open_cycles, accepted_total - accepted_before));
      ring_expect(1, mode);
      ring_write(1, 0);
      wait_retired(2000);
    end
    $display("mode_over_core_reset: dispatch stayed closed after core resets of 2 to 20 cycles with dispatch_hold set");

    // rename width 2 in mid-traffic
    ring_write(1, 4);
    wait_ring_cycles(12);
    store_register = 8;
    generate_mode = GENERATE_STORES;
    check_width(2, "mode_over_core_reset: width 2 before the core resets");
    foreach (traffic_pulse[p]) begin
      core_reset_pulse(traffic_pulse[p]);
      clear_statistics();
      while (edge_count < core_reset_high_cycle + 250)
        wait_edges(1);
      if (max_group > 2 || group_count[2] == 0)
        fail($sformatf("mode_over_core_reset: after a core reset of %0d cycles, largest group %0d, %0d groups of 2",
                       traffic_pulse[p], max_group, group_count[2]));
    end
    generate_mode = GENERATE_NONE;
    ring_expect(1, 4);
    ring_write(1, 0);
    expected_mode = 0;
    dispatch_lanes_min = 1;
    wait_retired(4000);
    $display("mode_over_core_reset: width 2 held over %0d core resets in mid-traffic", $size(traffic_pulse));
  endtask

  always begin
    wait (running_phase == PHASE_WIDEN_FRACTIONAL);
    test_widen_fractional();
    running_phase = PHASE_NONE;
  end

  always begin
    wait (running_phase == PHASE_AVL_64BIT);
    test_avl_64bit();
    running_phase = PHASE_NONE;
  end

  always begin
    wait (running_phase == PHASE_MODE_OVER_CORE_RESET);
    test_mode_over_core_reset();
    running_phase = PHASE_NONE;
  end
