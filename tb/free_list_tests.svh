// Tag reuse after early retirement, and whole-instruction retirement

  // Retire driven by the test program, in place of the engine's, once in each cycle:
  // every transferred micro-op at once, or an instruction's micro-ops once its last one has transferred.
  bit retire_whole;

  task automatic retire_step();
    int count;
    int last;

    @(edge_done);
    count = 0;
    while (count < 4 && count < in_flight.size()) begin
      if (retire_whole) begin
        last = -1;
        for (int i = count; i < in_flight.size() && last < 0; i++)
          if (in_flight[i].op.seq == in_flight[count].op.seq && in_flight[i].op.last)
            last = i;
        if (last < 0)
          break;
      end
      count++;
    end
    for (int i = 0; i < count; i++)
      retire_bookkeeping(in_flight.pop_front(), edge_count);
    if (count > 0)
      next_retire_count = 3'(count);
  endtask

  // Until every accepted micro-op has retired, and with written_back until every retired one is written back too
  task automatic retire_until_empty(int limit, bit written_back, string what);
    int start;
    start = edge_count;
    while (!drained() || in_flight.size() != 0 || (written_back && executing.size() != 0)) begin
      if (edge_count - start > limit) begin
        fail($sformatf("%s: timeout waiting for the block to drain (%0d queued, %0d micro-ops waiting, %0d in flight)",
                       what, dispatch_queue.size(), model.micro_ops_waiting(), in_flight.size()));
        finish_requested = 1;
        return;
      end
      retire_step();
    end
    retire_step();
    retire_step();
  endtask

  function automatic flight find_flight(dispatch_entry entry);
    foreach (in_flight[i])
      if (in_flight[i].entry == entry)
        return in_flight[i];
    foreach (executing[i])
      if (executing[i].entry == entry)
        return executing[i];
    return null;
  endfunction

  // Late writeback of a freed tag
  // A first writer of v1 retires at once with its writeback held. A second writer of v1 retires before its own
  // writeback, which frees the first writer's tag while that writeback is still owed. Writers of v10 to v31 follow
  // until the tag is the next free one, then a new owner writes v9 and a reader reads it. The old writeback is
  // sent while the reader is held by uop_ready low for hold cycles, and the reader's source must stay busy, because
  // the new owner has not been written back.
  task automatic late_writeback_trial(int hold);
    dispatch_entry first_writer;
    dispatch_entry new_owner;
    dispatch_entry reader;
    flight item;
    flight old_writer;
    int freed_tag;
    int position;
    int fillers;
    int start;
    int accept;

    ready_mode = READY_HIGH;
    latency_min = 1;
    latency_max = 1;
    writeback_percent = 100;
    void'(push(vsetvli(8, vtype_code(0, 2, 1, 1), 0), 0));
    wait_retired(2000);
    retire_enable = 0;
    retire_whole = 0;

    first_writer = push(arith_vv(1, 2, 3, 0), 0);
    first_writer.hold_writeback = 1;
    void'(push(arith_vv(1, 4, 5, 0), 0));
    retire_until_empty(400, 0, "late writeback, first and second writer");
    freed_tag = first_writer.first_dest_tag;
    if (freed_tag < 0 || find_flight(first_writer) == null || find_flight(first_writer).written) begin
      fail("bench: late writeback: the first writer was not retired with its writeback outstanding");
      return;
    end

    // writers until the freed tag is the next free one
    position = -1;
    for (int p = model.free_head; p < model.free_tail; p++)
      if (model.free_list[p % rename_model_pkg::FREE_SLOTS] == freed_tag)
        position = p;
    if (position < 0) begin
      fail($sformatf("bench: late writeback: the first writer's tag %0d is not in the free list", freed_tag));
      return;
    end
    fillers = position - model.free_head;
    for (int i = 0; i < fillers; i++)
      void'(push(arith_vv(10 + i % 22, 2, 3, 0), 0));
    new_owner = push(arith_vv(9, 2, 3, 0), 0);
    new_owner.hold_writeback = 1;

    // The new owner transfers, or waits in the rename stage for the old writeback
    start = edge_count;
    while (new_owner.first_transfer_edge < 0 && !(new_owner.accepted && edge_count - new_owner.accept_edge > 40)) begin
      if (edge_count - start > 600) begin
        fail("late writeback: the new owner was never accepted");
        finish_requested = 1;
        return;
      end
      retire_step();
    end
    $display("late writeback: tag %0d freed before its writeback, %0d writers ahead of the new owner, which %s",
             freed_tag, fillers, (new_owner.first_transfer_edge >= 0) ?
             $sformatf("transferred at edge %0d", new_owner.first_transfer_edge) :
             $sformatf("not transferred %0d cycles after its acceptance", edge_count - new_owner.accept_edge));

    // the reader is held on the pins with uop_ready low while the old writeback arrives
    reader = push(arith_vv(11, 9, 4, 0), 0);
    reader.ready_low_offset = 5;
    reader.ready_low_count = hold;
    start = edge_count;
    while (!reader.accepted) begin
      if (edge_count - start > 200) begin
        fail("late writeback: the reader was never accepted");
        finish_requested = 1;
        return;
      end
      retire_step();
    end
    accept = reader.accept_edge;
    while (edge_count < accept + 8)
      retire_step();
    old_writer = find_flight(first_writer);
    if (old_writer != null)
      old_writer.hold_writeback = 0;

    start = edge_count;
    while (reader.first_transfer_edge < 0) begin
      if (edge_count - start > 200) begin
        fail("late writeback: the reader never transferred");
        finish_requested = 1;
        return;
      end
      retire_step();
    end
    $display("late writeback: uop_ready low for %0d cycles, old writeback of tag %0d in cycle %0d, %s %0d and %0d",
             hold, freed_tag, (old_writer != null) ? old_writer.writeback_cycle : -1,
             "new owner and reader accepted at edges", new_owner.accept_edge, accept);
    $display("late writeback: new owner transferred at edge %0d, reader at edge %0d", new_owner.first_transfer_edge,
             reader.first_transfer_edge);
    item = find_flight(reader);
    if (item == null)
      fail("bench: late writeback: the reader is not in flight");
    else if (!item.op.source_valid[0] || int'(item.op.source_tag[0]) != new_owner.first_dest_tag)
      fail($sformatf("late writeback: the reader's source 0 reads tag %0d, the new owner of v9 has tag %0d",
                     item.op.source_tag[0], new_owner.first_dest_tag));
    else if (item.ready[0])
      fail($sformatf("late writeback: the reader transferred at edge %0d with v9 (tag %0d) ready, %s",
                     reader.first_transfer_edge, item.op.source_tag[0], "before its writer's writeback"));
    else
      $display("late writeback: the reader transferred at edge %0d with v9 (tag %0d) busy, its writer not written back",
               reader.first_transfer_edge, item.op.source_tag[0]);

    item = find_flight(new_owner);
    if (item != null)
      item.hold_writeback = 0;
    retire_until_empty(400, 1, "late writeback, new owner and reader");
    retire_enable = 1;
  endtask

  // Reader held while the old writeback arrives, and reader not held, so that the new owner goes at the earliest
  task automatic test_late_writeback();
    late_writeback_trial(14);
    if (!finish_requested)
      late_writeback_trial(0);
  endtask

  // Whole-instruction retirement at 96 tags
  // A permutation at LMUL 8 allocates 64 tags, as many as the free list holds, and three whole-register loads
  // follow it. The vector side retires an instruction only once its last micro-op has transferred, so every
  // micro-op of the permutation must transfer before any tag comes back.
  task automatic whole_retire_trial(int stores);
    dispatch_entry permutation;
    dispatch_entry loads[$];
    fields_t f;
    int start;
    bit done;

    if (model.free_count() != rename_model_pkg::FREE_SLOTS)
      fail($sformatf("bench: whole retire with %0d stores starts with %0d free tags", stores, model.free_count()));
    void'(push(vsetvli(256, vtype_code(3, 0, 0, 1), 0), 0));
    for (int i = 0; i < stores; i++) begin
      f = blank();
      f.kind = 11;
      f.vd = 1 + i;
      f.vd_read = 1;
      void'(push(f, 0));
    end
    f = blank();
    f.kind = 6;
    f.vd = 8;
    f.vs2 = 16;
    f.vd_write = 1;
    f.vs2_read = 1;
    permutation = push(f, 0);
    for (int i = 0; i < 3; i++) begin
      f = blank();
      f.kind = 11;
      f.vd = 4 + i;
      f.vd_write = 1;
      loads.push_back(push(f, 0));
    end

    start = edge_count;
    done = 0;
    while (!done) begin
      done = 1;
      foreach (loads[i])
        if (loads[i].first_transfer_edge < 0)
          done = 0;
      if (!done && edge_count - start > 600) begin
        fail($sformatf("whole retire with %0d stores: %0d of %0d micro-ops of the permutation and %0d of 3 loads %s",
                       stores, seq_transfers.exists(permutation.seq) ? seq_transfers[permutation.seq] : 0,
                       permutation.micro_ops, loads.size() - loads_waiting(loads), "transferred in 600 cycles"));
        finish_requested = 1;
        return;
      end
      retire_step();
    end
    $display("whole retire with %0d stores: permutation of %0d micro-ops transferred, loads at edges %0d %0d %0d",
             stores, permutation.micro_ops, loads[0].first_transfer_edge, loads[1].first_transfer_edge,
             loads[2].first_transfer_edge);
    retire_until_empty(600, 1, $sformatf("whole retire with %0d stores", stores));
  endtask

  function automatic int loads_waiting(dispatch_entry loads[$]);
    int count;
    count = 0;
    foreach (loads[i])
      if (loads[i].first_transfer_edge < 0)
        count++;
    return count;
  endfunction

  task automatic test_whole_retire();
    ready_mode = READY_HIGH;
    latency_min = 1;
    latency_max = 1;
    writeback_percent = 100;
    dispatch_lanes_min = 4;
    wait_retired(2000);
    retire_enable = 0;
    retire_whole = 1;
    for (int stores = 0; stores <= 3 && !finish_requested; stores++)
      whole_retire_trial(stores);
    retire_whole = 0;
    retire_enable = 1;
    dispatch_lanes_min = 1;
  endtask

  // Held tags in a row
  // Writers of v1 and up retire with their writebacks held, and second writers of the same registers retire at once,
  // so that the first writers' tags join the free list held, in a row from the given place. Writers of v23 to v31
  // then take every free tag ahead of the row, and the next ones wait for the held tags. The held writebacks are sent
  // one at a time, a few cycles apart, in list order or shuffled. The model checks that no held tag is renamed before
  // its writeback and that tags still leave the list in order.
  task automatic held_tags_trial(int place, int count, bit shuffled, int gap);
    dispatch_entry first_writers[$];
    dispatch_entry owners[$];
    int order[$];
    int pad;
    int row_start;
    int tag;
    int swap;
    int start;
    int last_writeback;
    int last_transfer;
    string order_text;
    flight item;

    ready_mode = READY_HIGH;
    latency_min = 1;
    latency_max = 1;
    writeback_percent = 100;
    wait_retired(2000);
    retire_enable = 0;
    retire_whole = 0;

    // writers that move the list head, so that the row starts at the given place
    pad = ((place - count - model.free_head) % rename_model_pkg::FREE_SLOTS + rename_model_pkg::FREE_SLOTS) %
          rename_model_pkg::FREE_SLOTS;
    for (int i = 0; i < pad; i++)
      void'(push(arith_vv(23 + i % 9, 0, 0, 0), 0));
    retire_until_empty(600, 1, "held tags, writers ahead of the row");
    row_start = model.free_head + count + rename_model_pkg::FREE_SLOTS;

    // first writers, written back late, and second writers
    for (int i = 0; i < count; i++) begin
      first_writers.push_back(push(arith_vv(1 + i, 0, 0, 0), 0));
      first_writers[i].hold_writeback = 1;
    end
    for (int i = 0; i < count; i++)
      void'(push(arith_vv(1 + i, 0, 0, 0), 0));
    retire_until_empty(600, 0, "held tags, first and second writers");
    for (int i = 0; i < count; i++) begin
      tag = first_writers[i].first_dest_tag;
      item = find_flight(first_writers[i]);
      if (item == null || item.written || model.free_list[(row_start + i) % rename_model_pkg::FREE_SLOTS] != tag ||
          !model.writeback_owed[tag]) begin
        fail($sformatf("bench: held tags: tag %0d of the first writer of v%0d is not held at place %0d", tag, 1 + i,
                       (row_start + i) % rename_model_pkg::FREE_SLOTS));
        return;
      end
    end

    // Writers take the free tags ahead of the row. Each new owner is followed by three stores, so that a rename group
    // holds at most one of them and waits for one held tag alone.
    for (int i = 0; i < rename_model_pkg::FREE_SLOTS - count; i++)
      void'(push(arith_vv(23 + i % 9, 0, 0, 0), 0));
    for (int i = 0; i < count + 8; i++) begin
      owners.push_back(push(arith_vv(23 + i % 9, 0, 0, 0), 0));
      for (int j = 0; j < 3; j++)
        void'(push(store_unit(j, 2), 0));
    end
    start = edge_count;
    while (model.free_head < row_start - 3 && edge_count - start < 300)
      retire_step();
    repeat (12)
      retire_step();
    if (model.free_head > row_start || model.free_head < row_start - 3)
      fail($sformatf("held tags: before the held writebacks, renaming stopped at place %0d, the held row starts at %0d",
                     model.free_head % rename_model_pkg::FREE_SLOTS, row_start % rename_model_pkg::FREE_SLOTS));

    // held writebacks one at a time
    for (int i = 0; i < count; i++)
      order.push_back(i);
    if (shuffled)
      for (int i = count - 1; i > 0; i--) begin
        int other;
        other = random_range(0, i);
        swap = order[i];
        order[i] = order[other];
        order[other] = swap;
      end
    foreach (order[i]) begin
      item = find_flight(first_writers[order[i]]);
      if (item != null)
        item.hold_writeback = 0;
      last_writeback = edge_count;
      for (int g = 0; g < gap; g++)
        retire_step();
    end

    // every new owner transfers soon after the last writeback
    start = edge_count;
    while (owners[owners.size() - 1].first_transfer_edge < 0 && edge_count - start < 60)
      retire_step();
    last_transfer = owners[owners.size() - 1].first_transfer_edge;
    if (last_transfer < 0 || last_transfer > last_writeback + 30)
      fail($sformatf("held tags: the last new owner transferred at edge %0d, last held writeback released in cycle %0d",
                     last_transfer, last_writeback));
    order_text = shuffled ? "shuffled" : "in list order";
    $display("held tags: %0d held at places %0d to %0d, released %s %0d cycles apart, last new owner %0d edges later",
             count, row_start % rename_model_pkg::FREE_SLOTS, (row_start + count - 1) % rename_model_pkg::FREE_SLOTS,
             order_text, gap, last_transfer - last_writeback);
    retire_until_empty(600, 1, "held tags, new owners");
    retire_enable = 1;
  endtask

  // Rows that cover every place of the list, and a shuffled row
  task automatic test_held_tags();
    void'(push(vsetvli(8, vtype_code(0, 2, 1, 1), 0), 0));
    for (int place = 0; place < 63 && !finish_requested; place += 21)
      held_tags_trial(place, 22, 0, 6);
    if (!finish_requested)
      held_tags_trial(10, 16, 1, 4);
  endtask

  always begin
    wait (running_phase == PHASE_HELD_TAGS);
    test_held_tags();
    running_phase = PHASE_NONE;
  end

  always begin
    wait (running_phase == PHASE_LATE_WRITEBACK);
    test_late_writeback();
    running_phase = PHASE_NONE;
  end

  always begin
    wait (running_phase == PHASE_WHOLE_RETIRE);
    test_whole_retire();
    running_phase = PHASE_NONE;
  end
