// Mispredicts of long-lived regions and resolutions around a mark's dispatch

  // Region ids of the group that transferred at this edge
  function automatic string transferred_regions();
    string text;
    text = "";
    for (int slot = 0; slot < 4; slot++)
      if (seen_uop_valid[slot])
        text = {text, $sformatf(" %0d", seen_uop_data[90 * slot + 24 +: 5])};
    return text;
  endfunction

  // Region K of stores is left unresolved while younger regions of up to eight stores are renamed and mispredicted
  // in turn, so that many instructions pass while the log stays nearly empty. Region L then starts the given number
  // of instructions after K's mark, with LMUL 8 and uop_ready random, and K mispredicts while L is in the block.
  task automatic old_region_trial(int distance, int percent);
    dispatch_entry old;
    dispatch_entry entry;
    region_instance region;
    int base;
    int size;
    int groups;
    int recovery_before;
    int redirect_edge;

    ready_mode = READY_HIGH;
    void'(push(vsetvli(8, vtype_code(0, 2, 1, 1), 0), 1));
    wait_retired(2000);

    // region K
    base = accepted_total;
    old = push(store_unit(8, 2), 1);
    old.region.hold_resolution = 1;
    for (int i = 0; i < 3; i++)
      void'(push(store_unit(9 + i, 2), 0));
    wait_drained(500);

    // younger regions, each renamed and then discarded
    while (accepted_total - base < distance) begin
      size = distance - (accepted_total - base);
      if (size > 8)
        size = 8;
      entry = push(store_unit(12, 2), 1);
      region = entry.region;
      region.hold_resolution = 1;
      for (int i = 1; i < size; i++)
        void'(push(store_unit(12 + i % 4, 2), 0));
      wait_drained(500);
      request_mispredict(region, 0);
      wait_discarded(region, 200);
    end
    if (accepted_total - base != distance)
      fail($sformatf("bench: region L starts %0d instructions after K's mark, not %0d", accepted_total - base,
                     distance));

    // region L
    ready_mode = READY_RANDOM;
    ready_percent = percent;
    entry = push(vsetvli(256, vtype_code(3, 0, 1, 1), 0), 1);
    for (int i = 0; i < 40; i++)
      if (i % 8 == 3)
        entry = push(arith_vx(8 * (i % 4), 8 * ((i + 1) % 4), 0), 0);
      else
        entry = push(store_unit(8 * (i % 4), 0), 0);
    wait_accepted(entry, 1000);
    wait_edges(2 + distance % 5);
    if (accepted_total - base <= 512)
      fail($sformatf("bench: only %0d instructions accepted since K's mark", accepted_total - base));
    if (model.micro_ops_waiting() == 0)
      fail("bench: region L left the block before K's mispredict");

    // K mispredicts, and nothing younger transfers after edge r+1
    groups = transfer_groups;
    recovery_before = last_recovery_edge;
    redirect_edge = -1;
    request_mispredict(old.region, 0);
    for (int i = 0; i < 60; i++) begin
      wait_edges(1);
      if (redirect_edge < 0 && last_recovery_edge != recovery_before)
        redirect_edge = last_recovery_edge;
      if (redirect_edge >= 0 && edge_count > redirect_edge + 1 && transfer_groups != groups) begin
        fail($sformatf("mispredict of id %0d at edge %0d, %0d instructions after its mark: regions%s transferred %s",
                       old.region.id, redirect_edge, accepted_total - base, transferred_regions(),
                       $sformatf("at edge %0d", edge_count)));
        break;
      end
      groups = transfer_groups;
    end
    if (redirect_edge < 0)
      fail($sformatf("bench: the mispredict of id %0d was not sent", old.region.id));
    $display("old region: id %0d mispredicted at edge %0d, region L %0d and the last instruction %0d after its mark",
             old.region.id, redirect_edge, distance, accepted_total - base);

    ready_mode = READY_HIGH;
    for (int i = 0; i < 4; i++)
      void'(push(store_unit(8 + i, 2), 0));
    wait_retired(3000);
  endtask

  task automatic test_old_region_mispredict();
    latency_min = 1;
    latency_max = 2;
    old_region_trial(472, 50);
    old_region_trial(500, 30);
    old_region_trial(600, 70);
    old_region_trial(1010, 50);
  endtask

  // Id k is resolved correctly in the cycle that dispatches its mark, or the given number of cycles before. Once
  // region k has retired and older instructions wait in the queue, k is used again and mispredicts in the cycle that
  // dispatches the new mark, or two cycles before it. Only a mark dispatched with the mispredict is discarded.
  task automatic early_resolution_trial(int lead, bit same_cycle, int older_count);
    dispatch_entry mark;
    dispatch_entry entry;
    dispatch_entry older[$];
    region_instance region;
    int k;
    int planned;
    int mispredict_cycle;
    int groups;
    int expected_log;
    int expected_seq;
    int expected_index;
    logic [89:0] data;

    ready_mode = READY_HIGH;
    wait_retired(2000);

    // mark of k and a second writer, resolved before or with the mark's dispatch
    mark = push(arith_vv(1, 2, 3, 0), 1);
    region = mark.region;
    region.hold_resolution = 1;
    k = region.id;
    void'(push(arith_vx(2, 1, 0), 0));
    planned = edge_count + 6;
    mark.not_before_cycle = planned;
    while (edge_count < planned - lead || next_branch_valid)
      wait_edges(1);
    if (edge_count != planned - lead)
      fail("bench: the branch port was taken in the cycle planned for the resolution");
    next_branch_valid = 1;
    next_branch_mispredict = 0;
    next_branch_id = 5'(k);
    region.resolved = 1;
    region.resolved_cycle = edge_count;
    wait_accepted(mark, 100);
    if (mark.accept_edge != planned + 1)
      fail($sformatf("bench: the mark of id %0d was accepted at edge %0d, not %0d", k, mark.accept_edge, planned + 1));
    wait_retired(2000);

    // the ids in between, then older instructions waiting in the queue
    while (next_id != (k + 31) % 32)
      void'(push(arith_vx(random_range(1, 31), random_range(0, 31), 0), 1));
    wait_retired(3000);
    ready_mode = READY_LOW;
    for (int i = 0; i < older_count; i++)
      older.push_back(push(arith_vx(random_range(1, 31), random_range(0, 31), chance(30)), (i == 0) ? 1 : 0));
    wait_accepted(older[older_count - 1], 500);
    wait_edges(4);

    // k used again and mispredicted
    entry = push(arith_vv(4, 5, 6, 0), 1);
    if (entry.region.id != k)
      fail($sformatf("bench: the new mark got id %0d, not %0d", entry.region.id, k));
    entry.region.hold_resolution = 1;
    if (same_cycle) begin
      entry.mispredict_delay = 0;
      wait_discarded(entry.region, 200);
      if (entry.accept_edge != edge_count || last_recovery_edge != edge_count)
        fail($sformatf("bench: the new mark of id %0d was not dispatched with its mispredict", k));
    end
    else begin
      entry.not_before_cycle = NEVER_CYCLE;
      while (next_branch_valid || same_cycle_lane >= 0)
        wait_edges(1);
      mispredict(entry.region, 0, edge_count, 32'h7fffffff);
      mispredict_cycle = edge_count;
      entry = push(arith_vv(4, 5, 6, 0), 0);
      if (!entry.bits[129] || entry.bits[134:130] != 5'(k))
        fail($sformatf("bench: the instruction after the mispredict was not marked with id %0d", k));
      entry.not_before_cycle = mispredict_cycle + 2;
      wait_accepted(entry, 100);
      if (entry.accept_edge != mispredict_cycle + 3)
        fail($sformatf("bench: the new mark of id %0d was accepted at edge %0d, not %0d", k, entry.accept_edge,
                       mispredict_cycle + 3));
    end
    wait_edges(6);

    // the next micro-op continues the older instructions with the log index before the mispredict
    expected_log = model.log_tail;
    expected_seq = (model.pending.size() > 0) ? model.pending[0].seq : -1;
    expected_index = model.pending_index;
    groups = transfer_groups;
    ready_mode = READY_HIGH;
    for (int i = 0; i < 100 && transfer_groups == groups; i++)
      wait_edges(1);
    data = seen_uop_data[89:0];
    if (transfer_groups == groups)
      fail($sformatf("no micro-op transferred after the mispredict of id %0d", k));
    else if (expected_seq < 0 || !model.history.exists(expected_seq))
      fail($sformatf("bench: no older instruction waits after the mispredict of id %0d", k));
    else if (int'(data[36:29]) != expected_log % 256 || data[11:0] != model.history[expected_seq].operation ||
             int'(data[21:16]) != expected_index)
      fail($sformatf("mispredict of id %0d: next micro-op log_index %0d operation %03h j %0d, expected %0d %03h %0d",
                     k, data[36:29], data[11:0], data[21:16], expected_log % 256,
                     model.history[expected_seq].operation, expected_index));
    wait_retired(3000);
    foreach (older[i])
      if (older[i].first_transfer_edge < 0) begin
        fail($sformatf("mispredict of id %0d: older instruction %0d of %0d was lost", k, i, older_count));
        break;
      end
  endtask

  task automatic test_early_resolution();
    int trial;

    latency_min = 1;
    latency_max = 2;
    void'(push(vsetvli(8, vtype_code(0, 2, 1, 1), 0), 1));
    trial = 0;
    for (int lead = 0; lead <= 3; lead++)
      for (int same = 1; same >= 0; same--) begin
        early_resolution_trial(lead, same[0], 10 + 4 * trial);
        trial++;
      end
    $display("early resolution: %0d ids resolved 0 to 3 cycles before their mark, then mispredicted at reuse", trial);
  endtask

  // Region A and the younger region B are renamed and left unresolved. B mispredicts, which moves the log tail back
  // to B's first micro-op, and A mispredicts the given number of cycles after B's redirect. A has not retired, so it
  // is discarded whole and the state before its first micro-op comes back. With a second region, an instruction
  // marked after B's discard is on its way when A mispredicts.
  int nested_gap_count[int];

  task automatic nested_mispredict_trial(int delay, int size, bit second_region);
    dispatch_entry older;
    dispatch_entry younger;
    dispatch_entry entry;
    int expected_log;
    int recovery_before;
    int younger_edge;
    logic [89:0] data;

    ready_mode = READY_HIGH;
    wait_retired(2000);
    expected_log = model.log_tail;

    // regions A and B
    older = push(arith_vv(1, 2, 3, 0), 1);
    older.region.hold_resolution = 1;
    for (int i = 1; i < size; i++)
      void'(push(arith_vx(1 + i, 9, 0), 0));
    younger = push(arith_vv(10, 1, 2, 0), 1);
    younger.region.hold_resolution = 1;
    for (int i = 1; i < size; i++)
      void'(push(arith_vx(10 + i, 1, 0), 0));
    wait_drained(500);
    if (older.first_transfer_edge < 0 || younger.first_transfer_edge < 0) begin
      fail($sformatf("bench: nested mispredict: regions of ids %0d and %0d were not renamed", older.region.id,
                     younger.region.id));
      return;
    end

    // B mispredicts, then A
    recovery_before = last_recovery_edge;
    request_mispredict(younger.region, 0);
    wait_discarded(younger.region, 200);
    while (last_recovery_edge == recovery_before)
      wait_edges(1);
    younger_edge = last_recovery_edge;
    if (second_region) begin
      entry = push(arith_vv(20, 1, 2, 0), 1);
      entry.region.hold_resolution = 1;
    end
    while (edge_count < younger_edge + delay - 2)
      wait_edges(1);
    recovery_before = last_recovery_edge;
    request_mispredict(older.region, 0);
    wait_discarded(older.region, 200);
    while (last_recovery_edge == recovery_before)
      wait_edges(1);
    nested_gap_count[last_recovery_edge - younger_edge]++;

    // the correct path continues at A's first log entry
    entry = push(arith_vv(4, 5, 6, 0), 0);
    void'(push(arith_vx(5, 4, 0), 0));
    for (int i = 0; i < 100 && entry.first_transfer_edge < 0; i++)
      wait_edges(1);
    data = seen_uop_data[89:0];
    if (entry.first_transfer_edge < 0)
      fail($sformatf("nested mispredict: nothing transferred after the mispredict of id %0d", older.region.id));
    else if (int'(data[36:29]) != expected_log % 256)
      fail($sformatf("nested mispredict: id %0d mispredicted %0d edges after id %0d, next log_index %0d, expected %0d",
                     older.region.id, last_recovery_edge - younger_edge, younger.region.id, data[36:29],
                     expected_log % 256));
    wait_retired(2000);
  endtask

  task automatic test_nested_mispredict();
    int trials;

    latency_min = 1;
    latency_max = 2;
    mispredict_percent = 0;
    void'(push(vsetvli(8, vtype_code(0, 2, 1, 1), 0), 1));
    trials = 0;

    // every id as region A, mispredicted while B is restored and after renaming has resumed
    for (int pass = 0; pass < 2; pass++)
      for (int trial = 0; trial < 32; trial++) begin
        if (pass == 0)
          nested_mispredict_trial(1 + trial % 4, 1 + trial % 3, 0);
        else
          nested_mispredict_trial(5 + trial % 4, 1 + trial % 3, trial % 2);
        trials++;
      end
    foreach (nested_gap_count[gap])
      $display("nested mispredict: %0d older regions mispredicted %0d edges after a younger one", nested_gap_count[gap],
               gap);
    $display("nested mispredict: %0d trials", trials);
  endtask

  always begin
    wait (running_phase == PHASE_OLD_REGION_MISPREDICT);
    test_old_region_mispredict();
    running_phase = PHASE_NONE;
  end

  always begin
    wait (running_phase == PHASE_EARLY_RESOLUTION);
    test_early_resolution();
    running_phase = PHASE_NONE;
  end

  always begin
    wait (running_phase == PHASE_NESTED_MISPREDICT);
    test_nested_mispredict();
    running_phase = PHASE_NONE;
  end
