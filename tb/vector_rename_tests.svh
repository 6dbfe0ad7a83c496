// Directed and random tests of the vector_rename testbench

  // Waiting
  task automatic wait_edges(int count);
    repeat (count) @(edge_done);
  endtask

  function automatic bit drained();
    return dispatch_queue.size() == 0 && model.micro_ops_waiting() == 0 && !flush_after_accept;
  endfunction

  task automatic wait_drained(int limit);
    int start;
    start = edge_count;
    while (!drained()) begin
      if (edge_count - start > limit) begin
        fail($sformatf("timeout waiting for the block to drain (%0d queued, %0d micro-ops waiting)",
                       dispatch_queue.size(), model.micro_ops_waiting()));
        return;
      end
      wait_edges(1);
    end
  endtask

  task automatic wait_retired(int limit);
    int start;
    start = edge_count;
    wait_drained(limit);
    while (in_flight.size() != 0 || executing.size() != 0) begin
      if (edge_count - start > limit) begin
        fail($sformatf("timeout waiting for %0d micro-ops to retire and %0d retired ones to be written back",
                       in_flight.size(), executing.size()));
        return;
      end
      wait_edges(1);
    end
    wait_edges(2);
  endtask

  task automatic wait_transferred(dispatch_entry entry, int limit);
    int start;
    start = edge_count;
    while (entry.first_transfer_edge < 0 && !entry.discarded) begin
      if (edge_count - start > limit) begin
        fail("timeout waiting for an instruction to transfer");
        return;
      end
      wait_edges(1);
    end
  endtask

  task automatic wait_accepted(dispatch_entry entry, int limit);
    int start;
    start = edge_count;
    while (!entry.accepted && !entry.discarded) begin
      if (edge_count - start > limit) begin
        fail("timeout waiting for an instruction to be accepted");
        return;
      end
      wait_edges(1);
    end
  endtask

  task automatic wait_discarded(region_instance region, int limit);
    int start;
    start = edge_count;
    while (!region.discarded) begin
      if (edge_count - start > limit) begin
        fail("timeout waiting for a mispredict");
        return;
      end
      wait_edges(1);
    end
  endtask

  task automatic wait_exception_taken(int limit);
    int start;
    start = edge_count;
    while (exception_request) begin
      if (edge_count - start > limit) begin
        fail("timeout waiting for an exception to be taken");
        exception_request = 0;
        return;
      end
      wait_edges(1);
    end
    wait_edges(4);
  endtask

  function automatic void request_mispredict(region_instance region, int branch);
    resolution_request request;
    request = new();
    request.region = region;
    request.branch = branch;
    request.cycle = edge_count;
    requests.push_back(request);
  endfunction

  function automatic void clear_statistics();
    max_group = 0;
    foreach (group_count[i])
      group_count[i] = 0;
  endfunction

  // Register ring access from the test program
  task automatic ring_access(logic [31:0] packet, output bit received, output logic [31:0] answer);
    int start;
    int sent;
    ring_received.delete();
    ring_received_cycle.delete();
    sent = -1;
    ring_transmit.push_back(packet);
    start = edge_count;
    received = 0;
    answer = 0;
    while (edge_count - start < 150) begin
      wait_edges(1);
      if (sent < 0 && ring_transmit.size() == 0)
        sent = ring_sent_cycle;
      if (ring_received.size() > 0) begin
        received = 1;
        answer = ring_received.pop_front();
        if (ring_received_cycle[0] != sent + 2)
          fail($sformatf("ring response in ring cycle %0d for a packet sent in ring cycle %0d, expected two cycles",
                         ring_received_cycle[0], sent));
        void'(ring_received_cycle.pop_front());
        return;
      end
    end
  endtask

  task automatic ring_read(int address, output bit error, output int data);
    bit received;
    logic [31:0] answer;
    ring_access(ring_packet(0, 0, 0, 0, address, 16'hdead), received, answer);
    error = 1;
    data = 0;
    if (!received) begin
      fail($sformatf("no ring response to a read of address %0d", address));
      return;
    end
    if (ring_hops(answer) != 0 || !answer[27] || answer[25] || answer[20:16] != 5'(address))
      fail($sformatf("ring response %h to a read of address %0d has wrong header fields:%s", answer, address,
                     compare_ring_packet(answer, ring_answer(ring_packet(0, 0, 0, 0, address, 0), answer[26],
                                                             int'(answer[15:0])))));
    error = answer[26];
    data = int'(answer[15:0]);
  endtask

  task automatic ring_expect(int address, int expected);
    bit error;
    int data;
    ring_read(address, error, data);
    if (error || data != expected)
      fail($sformatf("ring read of address %0d gave error %0d data %0h, expected %0h", address, error, data, expected));
  endtask

  task automatic ring_write(int address, int data);
    bit received;
    logic [31:0] answer;
    ring_access(ring_packet(0, 0, 0, 1, address, data), received, answer);
    if (!received)
      fail($sformatf("no ring response to a write of address %0d", address));
    else if (answer != ring_packet(0, 1, 0, 1, address, data))
      fail($sformatf("ring response %h to a write of %0h to address %0d:%s", answer, data, address,
                     compare_ring_packet(answer, ring_packet(0, 1, 0, 1, address, data))));
  endtask

  task automatic wait_ring_cycles(int count);
    int start;
    start = ring_edge;
    while (ring_edge < start + count)
      wait_edges(1);
  endtask

  // Largest group for a rename width
  task automatic check_width(int width, string when);
    clear_statistics();
    wait_edges(240);
    if (max_group > width || group_count[width] == 0)
      fail($sformatf("%s: rename width %0d expected, largest group %0d, %0d groups of %0d", when, width, max_group,
                     group_count[width], width));
    else
      $display("%s: groups of at most %0d micro-ops, %0d groups of %0d", when, width, group_count[width], width);
  endtask

  task automatic check_hold(string when);
    int start;
    int accepted_before;
    wait_edges(20);
    accepted_before = accepted_total;
    start = edge_count;
    while (edge_count - start < 150) begin
      wait_edges(1);
      if (seen_dispatch_ready != 0) begin
        fail($sformatf("%s: dispatch_ready high while dispatch_hold is set", when));
        return;
      end
    end
    if (accepted_total != accepted_before)
      fail($sformatf("%s: instructions accepted while dispatch_hold is set", when));
    else
      $display("%s: no lane accepted for 150 cycles with dispatch_hold set", when);
  endtask

  // Workload throughput at LMUL 1 to 8
  task automatic test_workload();
    real rate;
    int window;

    window = 2400;
    dispatch_lanes_min = 4;
    dataflow = 0;
    ready_mode = READY_HIGH;
    retire_percent = 100;
    writeback_percent = 100;
    latency_min = 1;
    latency_max = 1;
    resolve_min = 4;
    resolve_max = 8;
    mispredict_percent = 0;
    generate_mode = GENERATE_WORKLOAD;
    while (transfers == 0)
      wait_edges(1);
    wait_edges(300);
    window_start = edge_count;
    window_end = edge_count + window;
    wait_edges(window + 1);
    generate_mode = GENERATE_NONE;
    rate = real'(window_transfers) / real'(window);
    $display("workload: %0d micro-ops transferred in %0d steady cycles, %0d loops, %0d vl results", window_transfers,
             window, workload_loop + 1, vl_results);
    $display("FIGURE uops_per_cycle %0.3f", rate);
  endtask

  // Redirect trials
  int offset_count[int];
  int before_rename_count;
  int empty_latency;

  // Variant 0 follows other traffic, variant 1 a 64-micro-op instruction, and variant 2 enters an empty block.
  task automatic recovery_trial(int delay, int variant);
    dispatch_entry mark;
    fields_t f;

    if (variant != 2)
      for (int i = 0; i < 4; i++)
        void'(push(random_instruction(belief_vtype()), chance(50) ? 1 : 0));
    if (variant == 1) begin
      void'(push(vsetvli(256, vtype_code(3, 0, 1, 1), 0), 0));
      f = kind_instruction(6, 9'h003);
      f.vs1_read = 1;
      void'(push(f, 0));
    end
    mark = push(random_instruction(belief_vtype()), 1);
    mark.region.hold_resolution = 1;
    mark.mispredict_delay = delay;
    void'(push(random_config(), 0));
    void'(push(random_instruction(belief_vtype()), 0));
    void'(push(random_instruction(belief_vtype()), 0));
    void'(push(random_instruction(belief_vtype()), 1));
    void'(push(random_instruction(belief_vtype()), 0));
    check_resume = variant == 1 && ready_mode == READY_HIGH;
    wait_discarded(mark.region, 400);
    wait_edges(10);
    check_resume = 0;

    // A micro-op renames two edges before it transfers, and on an empty block at the latency less two edges.
    if (mark.first_transfer_edge >= 0)
      offset_count[mark.accept_edge + delay - (mark.first_transfer_edge - 2)]++;
    else if (variant == 2 && delay >= empty_latency - 2)
      offset_count[delay - (empty_latency - 2)]++;
    else
      before_rename_count++;
    for (int i = 0; i < 5; i++)
      void'(push(random_instruction(belief_vtype()), 0));
    wait_retired(4000);
  endtask

  task automatic measure_empty_latency();
    dispatch_entry entry;
    ready_mode_t mode;
    mode = ready_mode;
    ready_mode = READY_HIGH;
    wait_retired(2000);
    entry = push(arith_vv(1, 2, 3, 0), 0);
    wait_transferred(entry, 100);
    empty_latency = entry.first_transfer_edge - entry.accept_edge;
    wait_retired(1000);
    ready_mode = mode;
  endtask

  // Latencies on an empty block (R12, R16)
  task automatic test_latency();
    dispatch_entry entry;
    fields_t f;
    int latency;
    int worst;

    ready_mode = READY_HIGH;
    worst = 0;
    for (int i = 0; i < 12; i++) begin
      wait_retired(2000);
      case (i % 6)
        0: f = vsetvli(random_range(1, 200), vtype_code(i % 4, 2, 1, 1), 1);
        1: f = arith_vv(8, 16, 24, 1);
        2: f = load_unit(8, 2);
        3: f = store_unit(8, 2);
        4: f = mask_compare(0, 8, 16);
        default: begin
          f = vsetvli(0, vtype_code(0, 0, 0, 0), 1);
          f.avl_form = 3;
          f.avl_imm = random_range(0, 31);
          f.scalar_valid = 0;
        end
      endcase
      entry = push(f, (i % 3 == 0) ? 1 : 0);
      wait_transferred(entry, 100);
      latency = entry.first_transfer_edge - entry.accept_edge;
      if (latency > worst)
        worst = latency;
      if (latency > 7)
        fail($sformatf("dispatch to first micro-op took %0d cycles on an empty block, limit 7", latency));
      if (f.kind == 13) begin
        if (last_vl_result_seq != entry.seq)
          fail("vl result of the configuration instruction not seen");
        else
          $display("vl result latency %0d cycles (accepted at edge %0d, vl_result_valid in cycle %0d)",
                   last_vl_result_cycle - entry.accept_edge, entry.accept_edge, last_vl_result_cycle);
      end
    end
    $display("dispatch to first micro-op on an empty block: at most %0d cycles", worst);

    // four lanes at once into an empty block
    wait_retired(2000);
    entry = push(arith_vv(1, 2, 3, 0), 0);
    void'(push(arith_vv(4, 1, 3, 0), 0));
    void'(push(arith_vx(5, 4, 0), 0));
    void'(push(arith_vv(6, 5, 1, 1), 0));
    wait_transferred(entry, 100);
    if (entry.first_transfer_edge - entry.accept_edge > 7)
      fail("four lanes into an empty block: first micro-op later than 7 cycles");
    wait_retired(2000);

    // redirect to renaming resumed, with an older instruction still being cracked
    measure_empty_latency();
    for (int delay = 6; delay <= 11; delay++)
      recovery_trial(delay, 1);
    if (resume_worst == 0)
      fail("no redirect found older micro-ops waiting to be renamed");
    else
      $display("redirect to renaming resumed: an older micro-op transferred by r+%0d at worst, limit r+6",
               resume_worst);
  endtask

  // Mispredict of a queued region whose id was last used at LMUL 8 (the next id when wanted is -1), with the
  // region's instructions dispatched on at most the given number of lanes
  task automatic queued_region_trial(int wanted, int lanes, int pad, output int k);
    dispatch_entry old;
    dispatch_entry target;

    void'(push(vsetvli(64, vtype_code(3, 2, 1, 1), 0), 1));
    if (wanted >= 0)
      while (next_id != wanted)
        void'(push(arith_vv(random_range(1, 31), random_range(0, 31), random_range(0, 31), 0), 1));
    old = push(arith_vv(8, 16, 24, 0), 1);
    k = old.region.id;
    wait_retired(3000);
    void'(push(vsetvli(8, vtype_code(0, 2, 1, 1), 0), 1));
    while (next_id != k)
      void'(push(arith_vv(random_range(1, 31), random_range(0, 31), random_range(0, 31), 0), 1));
    wait_retired(3000);
    ready_mode = READY_LOW;
    dispatch_lanes_max = lanes;
    for (int i = 0; i < 40 + pad; i++)
      void'(push(arith_vx(random_range(1, 31), random_range(0, 31), chance(30)), 0));
    target = push(arith_vv(2, 3, 4, 0), 1);
    target.region.hold_resolution = 1;
    if (target.region.id != k)
      fail($sformatf("bench: the queued region got id %0d, not %0d", target.region.id, k));
    void'(push(vsetvli(64, vtype_code(3, 2, 1, 1), 0), 0));
    void'(push(arith_vv(8, 16, 24, 0), 0));
    wait_accepted(target, 500);
    wait_edges(20);
    request_mispredict(target.region, 0);
    wait_discarded(target.region, 100);
    wait_edges(4);
    ready_mode = READY_HIGH;
    dispatch_lanes_max = 4;
    for (int i = 0; i < 4; i++)
      void'(push(arith_vv(random_range(1, 31), random_range(0, 31), random_range(0, 31), 0), 0));
    wait_retired(3000);
    $display("queued region %0d discarded with its id last used at LMUL 8; older instructions cracked at LMUL 1", k);
  endtask

  // Exception while the retires of a long backlog are under way, with new instructions dispatched in the first
  // cycle allowed
  task automatic exception_then_dispatch(int delay, int first);
    ready_mode = READY_HIGH;
    void'(push(vsetvli(8, vtype_code(0, 2, 1, 1), 0), 1));
    wait_retired(2000);
    retire_enable = 0;
    for (int i = 0; i < 24; i++)
      void'(push(arith_vv(8 * random_range(0, 3), 8 * random_range(0, 3), 8 * random_range(0, 3), 0), 0));
    void'(push(vsetvli(64, vtype_code(3, 2, 1, 1), 0), 0));
    for (int i = 0; i < 4; i++)
      void'(push(arith_vv(8 * random_range(0, 3), 8 * random_range(0, 3), 8 * random_range(0, 3), 0), 0));
    wait_drained(500);
    wait_edges(4);
    retire_enable = 1;
    wait_edges(delay);
    exception_request = 1;
    exception_retire_first = first;
    exception_trim = 0;
    while (exception_request)
      wait_edges(1);
    for (int i = 0; i < 8; i++)
      void'(push(arith_vv(8 * random_range(0, 3), 8 * random_range(0, 3), 8 * random_range(0, 3), 0), 0));
    wait_retired(3000);
  endtask

  // Exception while the cracker still reads a nearly full queue, with dispatch going on right after it
  task automatic exception_in_flow(int lmul, int delay, int first, bit trim);
    int start;
    int group;

    group = 1 << lmul;
    void'(push(vsetvli(256, vtype_code(lmul, 0, 1, 1), 0), 1));
    wait_retired(2000);
    start = transfers;
    for (int i = 0; i < 240; i++)
      if (i % 16 == 15)
        void'(push(vsetvli(random_range(1, 256), vtype_code((i % 32 == 15) ? 0 : lmul, 0, 1, 1), 0), 0));
      else
        void'(push(arith_vv(8 * random_range(1, 3), 8 * random_range(0, 3), 8 * random_range(0, 3), chance(30)), 0));
    while (transfers - start < 24)
      wait_edges(1);
    wait_edges(30 + delay);
    exception_request = 1;
    exception_retire_first = first;
    exception_trim = trim;
    exception_trim_vl = random_range(1, 8);
    while (exception_request)
      wait_edges(1);
    void'(push(vsetvl_keep(vtype_code(lmul, 0, 1, 1)), 0));
    for (int i = 0; i < 12; i++)
      void'(push(arith_vv(8 * random_range(1, 3), 8 * random_range(0, 3), 8 * random_range(0, 3), 0), 0));
    wait_retired(3000);
  endtask

  // Every register mapped again and not retired, then an exception on the oldest micro-op or on an older store
  task automatic exception_register_trial(int trial);
    int source;

    ready_mode = READY_HIGH;
    void'(push(vsetvli(8, vtype_code(0, 2, 1, 1), 0), 1));
    for (int r = 0; r < 32; r++) begin
      source = (r + 7 + trial) % 32;
      void'(push(arith_vx(r, source, 0), 0));
    end
    wait_retired(3000);

    retire_enable = 0;
    if (trial % 2 == 1)
      void'(push(store_unit(trial % 32, 2), 0));
    for (int r = 0; r < 32; r++) begin
      source = (r + 13) % 32;
      void'(push(arith_vx((r + trial) % 32, source, r % 4 == 1), 0));
    end
    wait_drained(1000);
    wait_edges(4);
    exception_request = 1;
    exception_retire_first = 0;
    exception_trim = 0;
    wait_exception_taken(200);
    retire_enable = 1;

    for (int r = 0; r < 32; r++)
      void'(push(store_unit(r, 2), 0));
    wait_retired(3000);
  endtask

  // Every register written after a mark, with half of them written ahead of it and not yet retired
  task automatic mispredict_register_trial(int trial);
    dispatch_entry mark;
    int source;

    ready_mode = READY_HIGH;
    for (int r = 0; r < 32; r++) begin
      source = (r + 5) % 32;
      void'(push(arith_vx(r, source, 0), 0));
    end
    wait_retired(3000);

    retire_enable = 0;
    for (int r = trial % 2; r < 32; r += 2) begin
      source = (r + 9) % 32;
      void'(push(arith_vx(r, source, 0), 0));
    end
    mark = push(store_unit(trial % 32, 2), 1);
    mark.region.hold_resolution = 1;
    for (int r = 0; r < 32; r++) begin
      source = (r + 3) % 32;
      void'(push(arith_vx((r + trial) % 32, source, r % 4 == 2), 0));
    end
    if (trial < 2)
      wait_drained(1000);
    else
      wait_transferred(mark, 500);
    request_mispredict(mark.region, 0);
    wait_discarded(mark.region, 200);
    retire_enable = 1;

    for (int r = 0; r < 32; r++)
      void'(push(store_unit(r, 2), 0));
    wait_retired(3000);
  endtask

  task automatic register_restore_trials();
    for (int trial = 0; trial < 4; trial++)
      exception_register_trial(trial);
    for (int trial = 0; trial < 4; trial++)
      mispredict_register_trial(trial);
    $display("register restore: all 32 registers read after 4 exceptions and 4 mispredicts");
  endtask

  // Redirects and exceptions (R1, R6, R15, R22)
  task automatic test_recovery();
    dispatch_entry entry;
    int k;

    latency_min = 1;
    latency_max = 3;
    branch_percent = 40;
    generate_mode = GENERATE_RANDOM;
    while (accepted_total < 250)
      wait_edges(1);
    generate_mode = GENERATE_NONE;
    wait_retired(4000);

    before_rename_count = 0;
    measure_empty_latency();
    for (int pass = 0; pass < 2; pass++) begin
      ready_mode = (pass == 0) ? READY_HIGH : READY_RANDOM;
      ready_percent = 80;
      for (int delay = 0; delay <= 11; delay++)
        for (int variant = 0; variant < 3; variant++)
          recovery_trial(delay, variant);
    end
    ready_mode = READY_HIGH;
    $display("recovery: %0d mispredicts, %0d in the cycle of the mark", mispredicts, same_cycle_mispredicts);
    $display("recovery: %0d mispredicts before the region's first micro-op transferred", before_rename_count);
    foreach (offset_count[offset])
      $display("recovery: %0d mispredicts captured %0d cycles after the region's first micro-op renamed",
               offset_count[offset], offset);
    for (int offset = 0; offset <= 3; offset++)
      if (!offset_count.exists(offset))
        fail($sformatf("no mispredict %0d cycles after a region's first micro-op renamed", offset));

    // redirect after a vsetvl that changes LMUL
    void'(push(vsetvli(8, vtype_code(0, 2, 1, 1), 1), 1));
    void'(push(arith_vv(1, 2, 3, 0), 0));
    wait_retired(2000);
    entry = push(vsetvli(64, vtype_code(3, 2, 1, 1), 1), 1);
    entry.region.hold_resolution = 1;
    void'(push(arith_vv(8, 16, 24, 0), 0));
    void'(push(arith_vx(16, 8, 1), 0));
    wait_transferred(entry, 200);
    request_mispredict(entry.region, 0);
    wait_discarded(entry.region, 200);
    void'(push(arith_vv(8, 16, 24, 0), 0));
    void'(push(arith_vx(16, 8, 1), 0));
    wait_retired(2000);

    // exception after a vsetvl that changes LMUL
    retire_enable = 0;
    void'(push(arith_vv(1, 2, 3, 0), 0));
    void'(push(vsetvli(64, vtype_code(3, 2, 1, 1), 1), 1));
    void'(push(arith_vv(8, 16, 24, 0), 0));
    wait_drained(500);
    wait_edges(4);
    exception_request = 1;
    exception_retire_first = 0;
    exception_trim = 0;
    wait_exception_taken(200);
    retire_enable = 1;
    void'(push(arith_vv(8, 16, 24, 0), 0));
    void'(push(arith_vx(16, 8, 1), 0));
    wait_retired(2000);

    // exception and mispredict in one cycle
    retire_enable = 0;
    void'(push(arith_vv(1, 2, 3, 0), 0));
    entry = push(vsetvli(32, vtype_code(2, 2, 0, 0), 1), 1);
    entry.region.hold_resolution = 1;
    void'(push(arith_vv(8, 4, 1, 0), 0));
    wait_drained(500);
    wait_edges(4);
    exception_with_mispredict = entry.region;
    exception_request = 1;
    exception_retire_first = 0;
    exception_trim = 0;
    wait_exception_taken(200);
    retire_enable = 1;
    void'(push(arith_vv(4, 5, 6, 0), 0));
    void'(push(vsetvli(8, vtype_code(0, 2, 1, 1), 1), 0));
    void'(push(arith_vv(4, 5, 6, 0), 0));
    wait_retired(2000);

    // a region still in the queue, its id last used at LMUL 8, then the id that aliases it in the low four bits
    queued_region_trial(-1, 4, 0, k);
    // the aliasing id in each queue bank
    for (int pad = 0; pad < 4; pad++)
      queued_region_trial((k + 16) % 32, 1, pad, k);

    // exceptions followed at once by instructions under the committed vtype
    for (int delay = 0; delay < 8; delay++)
      for (int first = 0; first <= 4; first += 4)
        exception_then_dispatch(delay, first);

    // exceptions while the queue is nearly full and read every cycle or two
    for (int lmul = 1; lmul <= 3; lmul++)
      for (int delay = 0; delay < 8; delay++)
        exception_in_flow(lmul, delay, (delay + lmul) % 3, delay % 3 == 1);
    $display("recovery: %0d exceptions in all, 24 of them with the queue nearly full", exceptions);

    register_restore_trials();
  endtask

  // Checkpoint ids (R4, R5, R21)
  task automatic test_checkpoint_ids();
    dispatch_entry first;
    dispatch_entry second;
    dispatch_entry joined;
    region_instance region;
    region_instance older;
    int k;

    ready_mode = READY_HIGH;
    latency_min = 1;
    latency_max = 2;
    void'(push(vsetvli(16, vtype_code(1, 2, 0, 0), 0), 1));
    wait_retired(2000);

    // a younger id resolved, then discarded by an older mispredict, then marked again at once
    first = push(random_instruction(belief_vtype()), 1);
    region = first.region;
    region.hold_resolution = 1;
    second = push(random_instruction(belief_vtype()), 1);
    older = second.region;
    void'(push(random_instruction(belief_vtype()), 0));
    for (int i = 0; i < 200 && !older.resolved; i++)
      wait_edges(1);
    wait_edges(2);
    request_mispredict(region, 0);
    wait_discarded(region, 200);
    void'(push(random_instruction(belief_vtype()), 0));
    void'(push(random_instruction(belief_vtype()), 1));
    $display("id %0d resolved, discarded by a mispredict of id %0d, and marked again", older.id, region.id);
    wait_retired(3000);

    // two and three branches sharing one id, each one mispredicted
    for (int branches = 2; branches <= 3; branches++)
      for (int bad = 0; bad < branches; bad++)
        for (int queued = 0; queued < 2; queued++) begin
          if (queued) begin
            ready_mode = READY_LOW;
            for (int i = 0; i < 20; i++)
              void'(push(random_instruction(belief_vtype()), 0));
          end
          first = push(random_instruction(belief_vtype()), branches);
          region = first.region;
          region.hold_resolution = 1;
          k = region.id;
          void'(push(random_instruction(belief_vtype()), 0));
          void'(push(random_instruction(belief_vtype()), 0));
          void'(push(random_instruction(belief_vtype()), 1));
          void'(push(random_instruction(belief_vtype()), 0));
          if (queued) begin
            wait_accepted(first, 500);
            wait_edges(6);
          end
          else
            wait_transferred(first, 500);
          request_mispredict(region, bad);
          wait_discarded(region, 200);
          second = push(random_instruction(belief_vtype()), 0);
          if (bad > 0 && (!second.bits[129] || second.bits[134:130] != 5'(k)))
            fail($sformatf("bench: the corrected path was not marked with id %0d again", k));
          if (second.region != null)
            second.region.hold_resolution = 0;
          ready_mode = READY_HIGH;
          for (int i = 0; i < 3; i++)
            void'(push(random_instruction(belief_vtype()), 0));
          wait_retired(3000);
        end
    $display("shared ids: %0d mispredicts of ids held by two or three branches", mispredicts - 1);

    // younger branch of id k mispredicts while V is queued, then the older one after W renamed
    ready_mode = READY_LOW;
    for (int i = 0; i < 30; i++)
      void'(push(random_instruction(belief_vtype()), 0));
    first = push(arith_vv(8, 16, 24, 0), 2);
    region = first.region;
    region.hold_resolution = 1;
    k = region.id;
    void'(push(arith_vx(16, 8, 1), 0));
    void'(push(random_config(), 0));
    wait_accepted(first, 500);
    wait_edges(3);
    request_mispredict(region, 1);
    wait_discarded(region, 200);
    second = push(arith_vv(24, 8, 16, 1), 0);
    if (!second.bits[129] || second.bits[134:130] != 5'(k))
      fail("bench: W was not marked with the id of the older branch");
    void'(push(random_instruction(belief_vtype()), 0));
    void'(push(random_instruction(belief_vtype()), 0));
    ready_mode = READY_HIGH;
    wait_transferred(second, 500);
    wait_edges(3);
    request_mispredict(second.region, 0);
    wait_discarded(second.region, 200);
    for (int i = 0; i < 4; i++)
      void'(push(random_instruction(belief_vtype()), 0));
    wait_retired(3000);
    $display("id %0d: younger branch mispredicted with V queued, older one restored the state before W", k);

    // a mark after 0 to 7 writes of v1 to v3 at LMUL 1, so that it falls in each slot of a full group
    void'(push(vsetvli(8, vtype_code(0, 2, 1, 1), 0), 1));
    wait_retired(2000);
    dispatch_lanes_min = 4;
    for (int leading = 0; leading < 8; leading++)
      for (int delay = 0; delay < 4; delay += 3) begin
        wait_retired(2000);
        for (int i = 0; i < leading; i++)
          void'(push(arith_vx(i % 3 + 1, 9, 0), 0));
        first = push(arith_vx(4, 1, 0), 1);
        region = first.region;
        region.hold_resolution = 1;
        for (int i = 0; i < 3; i++)
          void'(push(arith_vx(i + 1, 10, 0), 0));
        wait_transferred(first, 500);
        wait_edges(delay);
        request_mispredict(region, 0);
        wait_discarded(region, 200);
        void'(push(arith_vv(5, 1, 2, 0), 0));
        void'(push(arith_vv(6, 3, 4, 0), 0));
      end
    dispatch_lanes_min = 1;
    wait_retired(2000);

    // instructions after a mispredict with no branch left join the older region
    force_branch_after_mispredict = 0;
    first = push(random_instruction(belief_vtype()), 1);
    older = first.region;
    older.hold_resolution = 1;
    void'(push(random_instruction(belief_vtype()), 0));
    second = push(random_instruction(belief_vtype()), 1);
    region = second.region;
    region.hold_resolution = 1;
    void'(push(random_instruction(belief_vtype()), 0));
    wait_transferred(second, 500);
    request_mispredict(region, 0);
    wait_discarded(region, 200);
    joined = push(random_instruction(belief_vtype()), 0);
    if (joined.bits[129] || joined.region != older)
      fail("bench: the corrected path did not join the older region");
    void'(push(random_instruction(belief_vtype()), 0));
    wait_drained(2000);
    older.hold_resolution = 0;
    wait_retired(3000);
    force_branch_after_mispredict = 1;

    // ids reused at the earliest legal moment
    retire_percent = 40;
    resolve_min = 5;
    resolve_max = 30;
    for (int i = 0; i < 90; i++)
      void'(push(random_instruction(belief_vtype()), 1));
    wait_retired(6000);
    retire_percent = 100;
    $display("id reuse: marks waited %0d cycles for their ids, %0d dispatched in the first cycle the id was free",
             reuse_waits, earliest_reuses);
    if (earliest_reuses == 0)
      fail("no id was reused at the earliest legal moment");

    id_alias_trials();
    premark_trials();
    group_mark_trials();
  endtask

  // One dispatch group with writes in the lanes ahead of a mark, the registers written again after it. With
  // same_register every writing lane writes one register, and the snapshot takes the youngest of them.
  task automatic group_mark_trial(int mark_lane, int writers, bit same_register, int trial);
    dispatch_entry first;
    dispatch_entry entry;
    dispatch_entry mark;
    int written[4];
    int oldest;
    int youngest;
    int base;
    int source;

    wait_retired(2000);
    base = (5 * trial + 3) % 32;
    oldest = -1;
    youngest = -1;
    for (int lane = 0; lane < 4; lane++) begin
      written[lane] = same_register ? base : (base + lane) % 32;
      if (lane < mark_lane && writers[lane] && oldest < 0)
        oldest = lane;
      if (lane < mark_lane && writers[lane])
        youngest = lane;
    end

    // The mark writes the register of the youngest writing lane, and the lanes after it that of the oldest.
    for (int lane = 0; lane < mark_lane; lane++) begin
      if (writers[lane]) begin
        source = (written[lane] + 16) % 32;
        entry = push(arith_vx(written[lane], source, 0), 0);
      end
      else
        entry = push(store_unit(written[youngest], 2), 0);
      if (lane == 0)
        first = entry;
    end
    source = (written[youngest] + 17) % 32;
    mark = push(arith_vx(written[youngest], source, 0), 1);
    mark.region.hold_resolution = 1;
    for (int lane = mark_lane + 1; lane < 4; lane++) begin
      source = (written[oldest] + 18) % 32;
      void'(push(arith_vx(written[oldest], source, 0), 0));
    end
    for (int lane = 0; lane < 4; lane++) begin
      source = (written[lane] + 19) % 32;
      void'(push(arith_vx(written[lane], source, 0), 0));
    end

    if (trial % 2 == 0)
      wait_drained(500);
    else
      wait_transferred(mark, 500);
    if (mark.accept_edge != first.accept_edge)
      fail($sformatf("bench: the mark in lane %0d was not dispatched with the lanes ahead of it", mark_lane));
    request_mispredict(mark.region, 0);
    wait_discarded(mark.region, 200);

    for (int lane = 0; lane < 4; lane++)
      void'(push(store_unit(written[lane], 2), 0));
    wait_retired(2000);
  endtask

  // Every lane pair and every set of writing lanes ahead of a mark in lanes 1 to 3
  task automatic group_mark_trials();
    int trial;

    ready_mode = READY_HIGH;
    void'(push(vsetvli(8, vtype_code(0, 2, 0, 0), 0), 1));
    wait_retired(2000);
    dispatch_lanes_min = 4;
    trial = 0;
    for (int mark_lane = 1; mark_lane < 4; mark_lane++)
      for (int writers = 1; writers < (1 << mark_lane); writers++)
        for (int same = 0; same < ((writers & (writers - 1)) != 0 ? 2 : 1); same++) begin
          group_mark_trial(mark_lane, writers, same[0], trial);
          trial++;
        end
    dispatch_lanes_min = 1;
    $display("group mark: %0d groups with writes in the lanes ahead of a mark", trial);
  endtask

  // Marked instructions until the next id is the one wanted
  task automatic advance_id(int wanted);
    while (next_id != wanted)
      void'(push(arith_vx(random_range(1, 31), random_range(0, 31), 0), 1));
    wait_retired(3000);
  endtask

  // A mark that enters an empty block renames at the empty latency less two edges after its acceptance.
  function automatic int rename_offset(dispatch_entry mark, int delay);
    if (mark.first_transfer_edge >= 0)
      return last_recovery_edge - (mark.first_transfer_edge - 2);
    if (delay >= empty_latency - 2)
      return delay - (empty_latency - 2);
    return -1;
  endfunction

  function automatic void expect_offsets(string what, int counts[int]);
    string text;
    text = "";
    foreach (counts[offset])
      text = {text, $sformatf(" %0d at %0d", counts[offset], offset)};
    $display("%s: mispredicts by offset from the mark's rename:%s", what, text);
    for (int offset = 0; offset <= 3; offset++)
      if (!counts.exists(offset))
        fail($sformatf("bench: %s has no mispredict %0d cycles after the mark renamed", what, offset));
  endfunction

  // Marks on lane 0 whose ids differ only in bit 4 from a live or queued region
  task automatic id_alias_trials();
    dispatch_entry older;
    dispatch_entry mark;
    dispatch_entry target;
    int own_counts[int];
    int alias_counts[int];

    ready_mode = READY_HIGH;
    void'(push(vsetvli(8, vtype_code(0, 2, 0, 0), 0), 1));
    measure_empty_latency();

    // a mark of a low and of a high id alone on lane 0, mispredicted around its rename
    for (int high = 0; high < 2; high++)
      for (int delay = 4; delay <= 9; delay++) begin
        advance_id(16 * high + delay);
        mark = push(arith_vx(1, 9, 0), 1);
        mark.region.hold_resolution = 1;
        mark.mispredict_delay = delay;
        void'(push(arith_vx(2, 1, 0), 0));
        void'(push(arith_vv(3, 1, 2, 0), 0));
        wait_discarded(mark.region, 400);
        wait_edges(3);
        own_counts[rename_offset(mark, delay)]++;
        void'(push(arith_vv(4, 1, 2, 0), 0));
        void'(push(arith_vv(5, 3, 4, 0), 0));
        wait_retired(2000);
      end
    expect_offsets("own id on lane 0", own_counts);

    // live id a above 15 mispredicted while the mark of a - 16 renames on lane 0
    for (int delay = 4; delay <= 9; delay++) begin
      advance_id(16 + delay);
      older = push(arith_vx(1, 9, 0), 1);
      older.region.hold_resolution = 1;
      void'(push(arith_vx(2, 1, 0), 0));
      for (int i = 0; i < 15; i++)
        target = push(arith_vx(3 + i % 4, 2, 0), 1);
      wait_transferred(target, 500);
      mark = push(arith_vx(1, 3, 0), 1);
      if (mark.region.id != older.region.id - 16)
        fail($sformatf("bench: the lane-0 mark got id %0d beside live id %0d", mark.region.id, older.region.id));
      mark.mispredict_region = older.region;
      mark.mispredict_delay = delay;
      void'(push(arith_vx(2, 1, 0), 0));
      wait_discarded(older.region, 400);
      wait_edges(3);
      alias_counts[rename_offset(mark, delay)]++;
      void'(push(arith_vv(7, 1, 2, 0), 0));
      void'(push(arith_vv(8, 3, 4, 0), 0));
      void'(push(arith_vv(9, 5, 6, 0), 0));
      wait_retired(3000);
    end
    expect_offsets("live id 16 above a lane-0 mark", alias_counts);

    // queued region of id j + 16 mispredicted while the region of j, renamed on lane 0, is live
    for (int low = 2; low <= 13; low += 11) begin
      advance_id(low);
      older = push(arith_vx(1, 9, 0), 1);
      older.region.hold_resolution = 1;
      wait_transferred(older, 500);
      ready_mode = READY_LOW;
      for (int i = 0; i < 15; i++)
        void'(push(arith_vx(2 + i % 4, 1, 0), 1));
      for (int i = 0; i < 40; i++)
        void'(push(arith_vx(random_range(1, 31), random_range(0, 31), chance(30)), 0));
      target = push(arith_vx(6, 1, 0), 1);
      target.region.hold_resolution = 1;
      if (target.region.id != low + 16)
        fail($sformatf("bench: the queued region got id %0d, not %0d", target.region.id, low + 16));
      void'(push(arith_vv(1, 2, 3, 0), 0));
      wait_accepted(target, 500);
      wait_edges(6);
      request_mispredict(target.region, 0);
      wait_discarded(target.region, 200);
      wait_edges(4);
      ready_mode = READY_HIGH;
      for (int i = 0; i < 3; i++)
        void'(push(arith_vv(7 + i, 1 + 2 * i, 2 + 2 * i, 0), 0));
      older.region.hold_resolution = 0;
      wait_retired(3000);
    end
    $display("id alias: lane-0 marks beside live and queued ids that differ in bit 4 only");
  endtask

  // A mark in each slot of the first rename group after an exception or a redirect, mispredicted around its rename
  task automatic premark_trial(int slot, int delay, bit after_redirect, output int offset);
    dispatch_entry older;
    dispatch_entry victim;
    dispatch_entry mark;

    wait_retired(2000);
    if (after_redirect) begin
      force_branch_after_mispredict = 0;
      older = push(arith_vx(5, 6, 0), 1);
      older.region.hold_resolution = 1;
      victim = push(arith_vx(7, 5, 0), 1);
      victim.region.hold_resolution = 1;
      void'(push(arith_vx(1, 7, 0), 0));
      wait_transferred(victim, 500);
      request_mispredict(victim.region, 0);
      wait_discarded(victim.region, 200);
    end
    else begin
      retire_enable = 0;
      for (int i = 0; i < 6; i++)
        void'(push(arith_vx(1 + i % 4, 9, 0), 0));
      wait_drained(500);
      wait_edges(4);
      exception_request = 1;
      exception_retire_first = slot % 2;
      exception_trim = 0;
      while (exception_request)
        wait_edges(1);
      retire_enable = 1;
    end

    for (int i = 0; i < slot; i++)
      void'(push(arith_vx(i + 1, 9 + i, 0), 0));
    mark = push(arith_vx(4, 1, 0), 1);
    mark.region.hold_resolution = 1;
    mark.mispredict_delay = delay;
    for (int i = slot + 1; i < 4; i++)
      void'(push(arith_vx(i, 4, 0), 0));
    void'(push(arith_vx(1, 2, 0), 0));
    void'(push(arith_vx(2, 3, 0), 0));
    wait_discarded(mark.region, 400);
    wait_edges(3);
    offset = rename_offset(mark, delay);
    void'(push(arith_vv(5, 1, 2, 0), 0));
    void'(push(arith_vv(6, 3, 4, 0), 0));
    void'(push(arith_vv(7, 5, 6, 1), 0));
    if (after_redirect) begin
      wait_drained(500);
      older.region.hold_resolution = 0;
      force_branch_after_mispredict = 1;
    end
    wait_retired(3000);
  endtask

  // Writes of three registers ahead of a mark in slot 3, so that each register is restored from each slot
  task automatic premark_register_trial(int trial);
    dispatch_entry mark;
    int written[3];

    wait_retired(2000);
    for (int i = 0; i < 3; i++) begin
      written[i] = (trial + 11 * i) % 32;
      void'(push(arith_vx(written[i], (written[i] + 16) % 32, 0), 0));
    end
    mark = push(store_unit(written[0], 2), 1);
    mark.region.hold_resolution = 1;
    mark.mispredict_delay = empty_latency - 2 + trial % 5;
    for (int i = 0; i < 3; i++)
      void'(push(arith_vx(written[i], written[(i + 1) % 3], 0), 0));
    wait_discarded(mark.region, 400);
    for (int i = 0; i < 3; i++)
      void'(push(store_unit(written[i], 2), 0));
    wait_retired(3000);
  endtask

  task automatic premark_trials();
    int after_exception[int];
    int after_redirect[int];
    int offset;

    ready_mode = READY_HIGH;
    void'(push(vsetvli(8, vtype_code(0, 2, 0, 0), 0), 1));
    measure_empty_latency();
    dispatch_lanes_min = 4;
    for (int redirect = 0; redirect < 2; redirect++)
      for (int slot = 0; slot < 4; slot++)
        for (int delay = 4; delay <= 9; delay++) begin
          premark_trial(slot, delay, redirect[0], offset);
          if (redirect)
            after_redirect[offset]++;
          else
            after_exception[offset]++;
        end
    for (int trial = 0; trial < 32; trial++)
      premark_register_trial(trial);
    dispatch_lanes_min = 1;
    expect_offsets("mark in each slot after an exception", after_exception);
    expect_offsets("mark in each slot after a redirect", after_redirect);
  endtask

  // Writebacks around rename and handover (R2, R24)
  task automatic test_writeback_window();
    dispatch_entry producer[4];
    dispatch_entry consumer;
    int destination[4] = '{1, 2, 3, 0};
    int base;
    int hold;

    ready_mode = READY_HIGH;
    void'(push(vsetvli(8, vtype_code(0, 2, 0, 0), 0), 1));
    wait_retired(2000);
    for (int trial = 0; trial < 52; trial++) begin
      base = trial % 13;
      hold = trial / 13;
      for (int s = 0; s < 4; s++) begin
        producer[s] = push(arith_vx(destination[s], 9, 0), 0);
        producer[s].hold_writeback = 1;
      end
      for (int s = 0; s < 4; s++)
        wait_transferred(producer[s], 200);
      consumer = push(arith_vv(3, 1, 2, 1), 0);
      for (int s = 0; s < 4; s++) begin
        consumer.writeback_request_tag.push_back(producer[s].first_dest_tag);
        consumer.writeback_request_offset.push_back((base + 3 * s) % 13);
      end
      consumer.ready_low_offset = 5;
      consumer.ready_low_count = hold;
      wait_retired(1000);
    end
    $display("writeback window: 52 trials, each source tag written back 0 to 12 cycles after dispatch, uop_ready low 0 to 3");
  endtask

  // Four live regions under five vl values, a redirect to a younger one and then to the first, or to the first
  // alone. With stall, the rename stage stops once every mark has been accepted.
  task automatic vl_four_region_trial(int target, bit stall);
    dispatch_entry mark[4];
    fields_t f;
    int vtype;
    int vl;
    int destination;
    int source;

    ready_mode = READY_HIGH;
    vtype = vtype_code(0, 0, 1, 1);
    vl = random_range(1, 5);
    void'(push(vsetvli(vl, vtype, 1), 0));
    wait_retired(2000);

    if (stall) begin
      ready_mode = READY_LOW;
      for (int i = 0; i < 10 + 2 * target; i++) begin
        destination = random_range(12, 31);
        source = random_range(0, 31);
        void'(push(arith_vx(destination, source, 0), 0));
      end
    end
    for (int region = 0; region < 4; region++) begin
      mark[region] = push(arith_vx(8 + region, 9 + region, 0), 1);
      mark[region].region.hold_resolution = 1;
      vl = random_range(6 + 5 * region, 10 + 5 * region);
      void'(push(vsetvli(vl, vtype, 1), 0));
    end
    void'(push(arith_vx(12, 11, 0), 0));
    if (stall) begin
      wait_accepted(mark[3], 500);
      wait_edges(12);
    end
    else
      wait_transferred(mark[3], 500);

    if (target > 0) begin
      request_mispredict(mark[target].region, 0);
      wait_discarded(mark[target].region, 200);
      wait_edges(4);
      ready_mode = READY_HIGH;
      f = vsetvl_keep(vtype);
      f.rd_valid = 1;
      f.rd = random_range(1, 255);
      void'(push(f, 0));
      void'(push(arith_vx(9, 8, 0), 0));
      vl = random_range(26, 30);
      void'(push(vsetvli(vl, vtype, 1), 0));
      void'(push(arith_vx(10, 9, 0), 0));
      wait_drained(500);
    end
    request_mispredict(mark[0].region, 0);
    wait_discarded(mark[0].region, 200);
    wait_edges(4);
    ready_mode = READY_HIGH;
    f = vsetvl_keep(vtype_code(0, 0, 0, 1));
    f.rd_valid = 1;
    f.rd = random_range(1, 255);
    void'(push(f, 0));
    void'(push(arith_vx(8, 9, 0), 0));
    wait_retired(3000);
  endtask

  // Region vl table, seen through the vl of a keep-vl vsetvl after each redirect
  task automatic vl_region_trials();
    dispatch_entry first;
    dispatch_entry second;
    dispatch_entry target;
    int vtype;
    int k;

    ready_mode = READY_HIGH;
    vtype = vtype_code(0, 0, 1, 1);

    // queued region of an id never marked since reset, then of the same id marked earlier under another vl
    for (int trial = 0; trial < 2; trial++) begin
      if (trial == 1)
        advance_id(k);
      void'(push(vsetvli(random_range(1, 10) + 10 * trial, vtype, 0), 1 - trial));
      wait_retired(2000);
      ready_mode = READY_LOW;
      for (int i = 0; i < 40; i++)
        void'(push(arith_vx(random_range(1, 31), random_range(0, 31), 0), 0));
      target = push(arith_vx(8, 9, 0), 1);
      target.region.hold_resolution = 1;
      k = target.region.id;
      void'(push(vsetvli(random_range(21, 32), vtype, 0), 0));
      wait_accepted(target, 500);
      wait_edges(20);
      request_mispredict(target.region, 0);
      wait_discarded(target.region, 100);
      wait_edges(4);
      ready_mode = READY_HIGH;
      void'(push(vsetvl_keep(vtype), 0));
      void'(push(arith_vx(8, 9, 0), 0));
      wait_retired(3000);
    end

    // two regions under different vl, the older one mispredicted once the younger is renamed or in the buffer
    for (int trial = 0; trial < 4; trial++) begin
      void'(push(vsetvli(random_range(1, 10), vtype, 0), 0));
      if (trial % 2 == 1)
        void'(push(vsetvl_keep(vtype_code(0, 0, 0, 1)), 0));
      first = push(arith_vx(8, 9, 0), 1);
      first.region.hold_resolution = 1;
      void'(push(vsetvli(random_range(11, 20), vtype, 0), 0));
      second = push(arith_vx(9, 8, 0), 1);
      void'(push(vsetvli(random_range(21, 32), vtype, 0), 0));
      void'(push(arith_vx(10, 9, 0), 0));
      if (trial < 2)
        wait_transferred(second, 500);
      else begin
        wait_accepted(second, 500);
        wait_edges(3);
      end
      request_mispredict(first.region, 0);
      wait_discarded(first.region, 200);
      void'(push(vsetvl_keep(vtype), 0));
      void'(push(arith_vx(8, 9, 0), 0));
      wait_retired(3000);
    end

    // the same with both regions in the instruction buffer behind a stalled rename stage
    for (int trial = 0; trial < 4; trial++) begin
      void'(push(vsetvli(random_range(1, 10), vtype, 0), 0));
      if (trial % 2 == 1)
        void'(push(vsetvl_keep(vtype_code(0, 0, 0, 1)), 0));
      wait_retired(2000);
      ready_mode = READY_LOW;
      for (int i = 0; i < 14 + 2 * trial; i++)
        void'(push(arith_vx(random_range(11, 31), random_range(0, 31), 0), 0));
      first = push(arith_vx(8, 9, 0), 1);
      first.region.hold_resolution = 1;
      void'(push(vsetvli(random_range(11, 20), vtype, 0), 0));
      second = push(arith_vx(9, 8, 0), 1);
      void'(push(vsetvli(random_range(21, 32), vtype, 0), 0));
      void'(push(arith_vx(10, 9, 0), 0));
      wait_accepted(second, 500);
      wait_edges(12);
      request_mispredict(first.region, 0);
      wait_discarded(first.region, 200);
      wait_edges(4);
      ready_mode = READY_HIGH;
      void'(push(vsetvl_keep(vtype), 0));
      void'(push(arith_vx(8, 9, 0), 0));
      wait_retired(3000);
    end
    $display("region vl: ten redirects, each followed by a vsetvl that keeps vl");

    for (int target = 0; target < 4; target++)
      for (int stall = 0; stall < 2; stall++)
        vl_four_region_trial(target, stall[0]);
    $display("region vl: four live regions under five vl values, eight redirects to a younger region or the first");
  endtask

  // Redirect to the region of id k after a vsetvl in it and a younger mark of the next id under the new vl
  task automatic vl_id_trial(int k);
    dispatch_entry mark;
    dispatch_entry younger_mark;
    dispatch_entry keep;
    fields_t f;
    int vtype;
    int vl;

    vtype = vtype_code(0, 0, 1, 1);
    advance_id(k);
    vl = random_range(1, 15);
    void'(push(vsetvli(vl, vtype, 0), 0));
    mark = push(arith_vx(8, 9, 0), 1);
    mark.region.hold_resolution = 1;
    if (mark.region.id != k)
      fail($sformatf("bench: the region got id %0d, not %0d", mark.region.id, k));
    vl = random_range(16, 31);
    void'(push(vsetvli(vl, vtype, 0), 0));
    younger_mark = push(arith_vx(9, 8, 0), 1);
    void'(push(arith_vx(10, 9, 0), 0));
    wait_transferred(younger_mark, 500);

    request_mispredict(mark.region, 0);
    wait_discarded(mark.region, 200);
    f = vsetvl_keep(vtype);
    f.rd_valid = 1;
    f.rd = random_range(1, 255);
    keep = push(f, 0);
    void'(push(arith_vx(8, 9, 0), 0));
    wait_transferred(keep, 500);
    wait_edges(2);
    if (last_vl_result_seq != keep.seq)
      fail($sformatf("no vl result of the keep-vl vsetvl after the redirect of id %0d", k));
  endtask

  task automatic vl_id_trials();
    int start;

    ready_mode = READY_HIGH;
    start = next_id;
    for (int k = 0; k < 32; k++)
      vl_id_trial((start + k) % 32);
    wait_retired(3000);
    $display("region vl: a redirect to each of the 32 ids under a younger region of another vl");
  endtask

  // Configuration instructions (R3, R7)
  task automatic test_config();
    dispatch_entry entry;
    dispatch_entry first;
    dispatch_entry last;
    fields_t f;
    int span;

    vl_region_trials();
    vl_id_trials();

    // twenty mispredicts, each discarding a renamed vsetvl and followed by one that keeps vl, then sixteen vsetvls
    for (int i = 0; i < 20; i++) begin
      entry = push(vsetvli(random_range(1, 300), vtype_code(i % 4, i % 3, 1, 1), 1), 1);
      entry.region.hold_resolution = 1;
      void'(push(arith_vx(8, 8, 0), 0));
      wait_transferred(entry, 200);
      request_mispredict(entry.region, 0);
      wait_discarded(entry.region, 200);
      wait_edges(2);
      f = vsetvl_keep(vtype_code(0, 2, 1, 1));
      f.rd_valid = 1;
      f.rd = random_range(1, 255);
      void'(push(f, 0));
    end
    first = push(vsetvli(random_range(1, 300), vtype_code(0, 2, 1, 1), 1), 0);
    last = first;
    for (int i = 1; i < 16; i++)
      last = push(vsetvli(random_range(1, 300), vtype_code(i % 4, 2, 1, 1), 1), 0);
    wait_retired(2000);
    span = last.first_transfer_edge - first.first_transfer_edge;
    $display("sixteen vsetvls after twenty discarded ones: transferred over %0d cycles", span + 1);
    if (span > 20)
      fail($sformatf("sixteen vsetvls took %0d cycles, a stall on vl/vtype registers", span + 1));

    // one vsetvl in every slot of a group at LMUL 1
    void'(push(vsetvli(8, vtype_code(0, 2, 1, 1), 0), 1));
    wait_retired(2000);
    dispatch_lanes_min = 4;
    first = null;
    for (int i = 0; i < 48; i++) begin
      if (i % 5 == 0)
        last = push(vsetvli(8, vtype_code(0, 2, i % 2, 1), 0), 0);
      else
        last = push(arith_vv(random_range(1, 31), random_range(0, 31), random_range(0, 31), 0), 0);
      if (first == null)
        first = last;
    end
    wait_retired(2000);
    dispatch_lanes_min = 1;
    span = last.first_transfer_edge - first.first_transfer_edge + 1;
    $display("vsetvl in every group slot at LMUL 1: 48 micro-ops in %0d cycles", span);
    if (span > 14)
      fail($sformatf("48 micro-ops with a vsetvl every fifth took %0d cycles", span));

    // every AVL form at every LMUL and SEW, illegal vtypes among them
    for (int vlmul = 0; vlmul < 8; vlmul++)
      for (int vsew = 0; vsew < 5; vsew++)
        for (int form = 0; form < 8; form += (form < 3) ? 1 : 2) begin
          f = vsetvli((form == 0 && vsew == 1) ? 32'hffff_fff0 : random_range(0, 600), vtype_code(vlmul, vsew,
                      random_range(0, 1), random_range(0, 1)), 1);
          f.avl_form = form;
          f.avl_imm = random_range(0, 31);
          f.scalar_valid = form % 4 == 0;
          f.rd_valid = (form % 4) != 2;
          void'(push(f, 0));
          void'(push(kind_instruction(0, config_vtype(f)), 0));
        end
    wait_retired(4000);
  endtask

  // Region far behind the tail (R19)
  task automatic test_queue_alias();
    dispatch_entry first;
    int start_transfers;
    int start_accepted;
    int quiet;
    bit error;
    int count;

    ready_mode = READY_HIGH;
    void'(push(vsetvli(8, vtype_code(0, 2, 1, 1), 0), 1));
    wait_retired(2000);
    first = push(store_unit(8, 2), 1);
    first.region.hold_resolution = 1;
    start_transfers = transfers;
    store_register = 8;
    generate_mode = GENERATE_STORES;
    while (transfers - start_transfers < 200)
      wait_edges(1);
    ready_mode = READY_LOW;
    quiet = 0;
    start_accepted = accepted_total;
    while (quiet < 40) begin
      wait_edges(1);
      if (accepted_total == start_accepted)
        quiet++;
      else begin
        quiet = 0;
        start_accepted = accepted_total;
      end
    end
    generate_mode = GENERATE_NONE;
    wait_ring_cycles(8);
    ring_read(2, error, count);
    $display("queue alias: %0d stores of the region transferred, then %0d queued (QUEUE_COUNT)",
             transfers - start_transfers, count);
    if (error || count != 128)
      fail($sformatf("QUEUE_COUNT %0d (error %0d), expected a full queue", count, error));
    request_mispredict(first.region, 0);
    wait_discarded(first.region, 200);
    wait_edges(3);
    ready_mode = READY_HIGH;
    for (int i = 0; i < 6; i++)
      void'(push(arith_vv(random_range(1, 31), random_range(0, 31), random_range(0, 31), chance(30)), 0));
    wait_retired(3000);
    wait_ring_cycles(8);
    ring_expect(2, 0);

    // a full rename log with retire held, which renames must wait on
    retire_enable = 0;
    void'(push(vsetvli(64, vtype_code(3, 2, 1, 1), 0), 1));
    for (int i = 0; i < 4; i++)
      void'(push(arith_vv(8 * i, 8 * ((i + 1) % 4), 8 * ((i + 2) % 4), 0), 0));
    for (int i = 0; i < 36; i++)
      void'(push(store_unit(8 * (i % 4), 2), 0));
    wait_edges(400);
    $display("full rename log: %0d micro-ops transferred with retire held", in_flight.size());
    // A rename group waits whole for room in the log, so up to three entries may stay free.
    if (in_flight.size() > 256 || in_flight.size() < 253)
      fail($sformatf("%0d micro-ops transferred with retire held, expected a full log of 253 to 256", in_flight.size()));
    ring_expect(4, in_flight.size());
    retire_enable = 1;
    wait_retired(4000);
  endtask

  // Memory access of one kind with its data group in vd and its index group in vs2
  function automatic fields_t memory_access(int kind, int eew);
    fields_t f = blank();
    f.kind = kind;
    f.vd = 8;
    f.eew = eew;
    f.vd_write = kind == 7 || kind == 8;
    f.vd_read = kind == 9 || kind == 10;
    if (kind == 8 || kind == 10) begin
      f.vs2 = 16;
      f.vs2_read = 1;
    end
    return f;
  endfunction

  // Memory groups from the signed log2 of LMUL, clamped at both ends (R25)
  task automatic memory_groups();
    fields_t f;
    dispatch_entry entry;
    dispatch_entry checked[$];
    int expected[$];
    int vlmul[12] = '{7, 7, 7, 7, 6, 5, 6, 7, 0, 1, 3, 4};
    int vsew[12] = '{0, 0, 0, 0, 0, 0, 1, 2, 2, 0, 3, 0};
    int eew[12] = '{0, 1, 2, 3, 3, 3, 3, 0, 0, 3, 0, 1};
    int data_ops[12] = '{1, 1, 2, 4, 2, 1, 1, 1, 1, 8, 1, 2};
    int indexed_ops[12] = '{1, 1, 2, 4, 2, 1, 1, 1, 1, 8, 8, 2};
    int kinds[4] = '{7, 9, 8, 10};

    for (int c = 0; c < 12; c++) begin
      void'(push(vsetvli(random_range(1, 300), vtype_code(vlmul[c], vsew[c], c % 2, 1), 0), (c % 4 == 0) ? 1 : 0));
      foreach (kinds[i]) begin
        f = memory_access(kinds[i], eew[c]);
        f.masked = (c + i) % 2;
        entry = push(f, 0);
        checked.push_back(entry);
        expected.push_back((kinds[i] == 8 || kinds[i] == 10) ? indexed_ops[c] : data_ops[c]);
      end
      f = memory_access(7, eew[c]);
      f.scalar_valid = 1;
      f.scalar = 64'(random_range(1, 64));
      entry = push(f, 0);
      checked.push_back(entry);
      expected.push_back(data_ops[c]);
    end
    wait_retired(3000);
    foreach (checked[i])
      if (checked[i].micro_ops != expected[i])
        fail($sformatf("model: memory kind %0d with eew %0d in case %0d cracked into %0d micro-ops, expected %0d",
                       checked[i].bits[15:12], checked[i].bits[38:36], i / 5, checked[i].micro_ops, expected[i]));
    $display("cracking: %0d memory accesses under fractional, whole and illegal LMUL checked for their group size",
             checked.size());
  endtask

  // Every kind at each LMUL and policy (R20)
  task automatic test_cracking();
    fields_t f;
    int vtypes;
    int sew[2] = '{0, 2};
    int lmul[8] = '{0, 1, 2, 3, 5, 6, 7, 4};

    ready_mode = READY_HIGH;
    memory_groups();
    void'(push(vsetvli(256, vtype_code(3, 0, 1, 1), 1), 1));
    f = mask_compare(1, 8, 16);
    void'(push(f, 0));
    f.masked = 1;
    void'(push(f, 0));
    wait_retired(2000);

    vtypes = 0;
    for (int m = 0; m < 8; m++)
      for (int e = 0; e < 2; e++)
        for (int policy = 0; policy < 4; policy++) begin
          f = vsetvli(random_range(1, 300), vtype_code(lmul[m], sew[e], policy[0], policy[1]), chance(50));
          void'(push(f, (policy == 0) ? 1 : 0));
          for (int kind = 0; kind < 16; kind++) begin
            fields_t g;
            if (kind == 13 || (kind >= 1 && kind <= 3 && m == 3))
              continue;
            g = kind_instruction(kind, config_vtype(f));
            g.masked = (kind + policy) % 2;
            void'(push(g, 0));
          end
          vtypes++;
          if (dispatch_queue.size() > 60)
            wait_drained(3000);
        end
    wait_retired(6000);
    $display("cracking: every kind under %0d vtypes, masked and unmasked", vtypes);
  endtask

  // Fault-only-first trims (R23)
  task automatic test_trim();
    fields_t f;
    int vl;

    ready_mode = READY_HIGH;
    for (int i = 0; i < 12; i++) begin
      f = vsetvli(random_range(8, 200), vtype_code(i % 4, i % 3, i % 2, 1), 1);
      void'(push(f, (i % 4 == 0) ? 1 : 0));
      wait_retired(2000);
      retire_enable = 0;
      void'(push(vsetvli(random_range(8, 200), vtype_code((i + 1) % 4, 2, 1, 1), 1), 0));
      void'(push(load_unit(8, 2), 0));
      void'(push(arith_vv(16, 8, 8, 0), 0));
      void'(push(store_unit(16, 2), 0));
      wait_drained(500);
      wait_edges(6);
      exception_request = 1;
      exception_retire_first = i % 3;
      exception_trim = 1;
      vl = random_range(0, 8);
      exception_trim_vl = vl;
      first_transfer_of_trim = -1;
      wait_exception_taken(200);
      retire_enable = 1;
      void'(push(vsetvl_keep(vtype_code(i % 4, i % 3, 1, 1)), 0));
      void'(push(arith_vv(16, 8, 8, 0), 0));
      f = vsetvli(0, vtype_code(0, 2, 1, 1), 1);
      f.avl_form = 1;
      f.scalar_valid = 0;
      void'(push(f, 0));
      wait_retired(2000);
      if (first_transfer_of_trim < 0)
        fail($sformatf("no configuration micro-op after a trim to vl %0d", vl));
    end
    $display("trim: %0d trims, each followed by its configuration micro-op", trims);
  endtask

  // Early retirement at an exception
  int early_fresh[int];
  int early_retired[int];
  int early_back_to_back[int];
  int early_dispatch[int];

  // One trial: leading micro-ops retire as they transfer, at_exception more retire with the exception, which the
  // micro-op behind them takes victim_delay cycles after it transfers. Each retired destination is written back
  // at its own offset from the exception, and instructions that read those registers are dispatched from the
  // third cycle after it plus delay. uop_ready is low for hold cycles as their first micro-ops arrive.
  task automatic early_retire_trial(int leading, int at_exception, int gap, int delay, int victim_delay,
                                    int offset_base, int hold, bit config_last, bit trim, int trial);
    dispatch_entry producers[$];
    dispatch_entry consumers[$];
    dispatch_entry victim;
    dispatch_entry entry;
    fields_t f;
    int registers[$];
    int spare[$];
    bit taken[16];
    int total;
    int start;
    int slot;
    int offset;
    int limit;

    retire_early = 0;
    void'(push(vsetvli(8, vtype_code(0, 2, 1, 1), 0), 0));
    wait_retired(2000);
    retire_early = 1;
    seq_transfers.delete();
    watched_tags.delete();

    // even registers, so that they stay aligned if the exception leaves LMUL 2 committed, and four spare ones
    total = leading + at_exception;
    foreach (taken[i])
      taken[i] = 0;
    for (int i = 0; i < total; i++) begin
      slot = (5 * trial + 3 * i) % 16;
      registers.push_back(2 * slot);
      taken[slot] = 1;
    end
    foreach (taken[i])
      if (!taken[i])
        spare.push_back(2 * i);

    start = edge_count + 1;
    for (int i = 0; i < total; i++) begin
      if (config_last && i == total - 1 && at_exception > 0)
        f = vsetvli(random_range(1, 16), vtype_code(1, 2, 1, 1), 1);
      else
        f = arith_vx(registers[i], (registers[i] + 1) % 32, 0);
      entry = push(f, 0);
      entry.not_before_cycle = (i < leading) ? start : start + gap;
      entry.hold_retire = i >= leading;
      entry.hold_writeback = 1;
      entry.writeback_offset = (offset_base + 3 + 5 * i) % 16 - 3;
      producers.push_back(entry);
    end
    victim = push(load_unit(spare[0], 2), 0);
    victim.not_before_cycle = start + gap;
    victim.hold_retire = 1;

    // wrong path behind the exception
    void'(push(vsetvli(16, vtype_code(0, 0, 0, 0), 0), 0));
    for (int i = 0; i < total && i < 3; i++)
      void'(push(arith_vx(registers[i], 9, 0), 0));

    exception_victim = victim;
    exception_victim_delay = victim_delay;
    exception_dispatch_delay = delay;
    exception_trim = trim;
    exception_trim_vl = random_range(1, 8);
    exception_request = 1;
    limit = edge_count + 300;
    while (exception_request && edge_count < limit)
      wait_edges(1);
    if (exception_request) begin
      fail($sformatf("early retire trial %0d: the exception was never taken", trial));
      exception_request = 0;
      exception_victim = null;
      exception_planned_cycle = NEVER_CYCLE;
      retire_early = 0;
      return;
    end
    early_retired[exception_retired]++;
    if (exception_fresh_retires == exception_retired && exception_retired > 0)
      early_fresh[exception_retired]++;
    if (exception_retired_before > 0)
      early_back_to_back[exception_retired]++;

    // An instruction accepted at edge c + 4 + delay has its first micro-op on the pins in cycle c + 10 + delay.
    for (int k = 0; k < hold; k++) begin
      ready_override_set[exception_cycle + 9 + delay + k] = 1;
      ready_override_value[exception_cycle + 9 + delay + k] = 0;
    end

    // readers of every retired destination, from the first cycle that the interface allows
    foreach (producers[i])
      if (producers[i].first_dest_tag >= 0)
        watched_tags[producers[i].first_dest_tag] = 1;
    for (int i = 0; i < total; i++) begin
      if (producers[i].bits[15:12] == 4'd13)
        continue;
      consumers.push_back(push(arith_vv(spare[1 + i % (spare.size() - 1)], registers[i], registers[(i + 1) % total],
                                        (i + trial) % 2), 0));
      consumers.push_back(push(store_unit(registers[i], 2), 0));
    end
    consumers.push_back(push(arith_vv(spare[1], spare[2], spare[3], 1), 0));
    wait_retired(3000);

    // each reader renamed exactly once
    foreach (consumers[i]) begin
      entry = consumers[i];
      if (!entry.accepted || entry.discarded)
        fail($sformatf("early retire trial %0d: reader %0d after the exception was never accepted", trial, i));
      else if (!seq_transfers.exists(entry.seq) || seq_transfers[entry.seq] != entry.micro_ops)
        fail($sformatf("early retire trial %0d: reader %0d (seq %0d) transferred %0d micro-ops, expected %0d", trial,
                       i, entry.seq, seq_transfers.exists(entry.seq) ? seq_transfers[entry.seq] : 0,
                       entry.micro_ops));
    end
    if (consumers[0].accepted) begin
      offset = consumers[0].accept_edge - 1 - exception_cycle;
      early_dispatch[offset]++;
      if (offset < 3 + delay)
        fail($sformatf("bench: reader dispatched %0d cycles after the exception, delay %0d", offset, delay));
    end
    watched_tags.delete();
    retire_early = 0;
    exception_dispatch_delay = 0;
  endtask

  function automatic void expect_counts(string what, int counts[int], int first, int last);
    string text;
    text = "";
    foreach (counts[key])
      text = {text, $sformatf(" %0d at %0d", counts[key], key)};
    $display("early retire: %s:%s", what, text);
    for (int key = first; key <= last; key++)
      if (!counts.exists(key))
        fail($sformatf("bench: early retire has no trial with %s at %0d", what, key));
  endfunction

  task automatic test_early_retire();
    int trial;
    int frees_before;
    int reuses_before;

    frees_before = owed_frees;
    reuses_before = owed_reuses;
    ready_mode = READY_HIGH;
    latency_min = 1;
    latency_max = 2;
    dispatch_lanes_min = 4;
    writeback_offset_count.delete();
    trial = 0;

    // retire in the cycle after the transfer and with the exception, readers at each dispatch delay
    for (int at_exception = 0; at_exception <= 4; at_exception++)
      for (int leading = 0; leading <= 8; leading += (leading < 4) ? 2 : 4)
        for (int gap = 1; gap <= 2; gap++)
          for (int delay = 0; delay < 4; delay++) begin
            if (at_exception == 0 && leading == 0)
              continue;
            early_retire_trial(leading, at_exception, gap, delay, 0, trial % 13, 0, trial % 3 == 1, trial % 7 == 3,
                               trial);
            trial++;
          end

    // writebacks from three cycles before the exception to twelve after it
    for (int offset = -3; offset <= 12; offset++)
      for (int delay = 0; delay < 4; delay++) begin
        early_retire_trial(2, 2, 2, delay, 3, offset, (offset + 3 + delay) % 4, trial % 3 == 1, 0, trial);
        trial++;
      end

    dispatch_lanes_min = 1;
    $display("early retire: %0d trials, %0d exceptions, %0d trims", trial, exceptions, trims);
    expect_counts("micro-ops retired with the exception", early_retired, 0, 4);
    expect_counts("all of them transferred at the edge before the exception", early_fresh, 1, 3);
    expect_counts("retires in the three cycles before the exception too", early_back_to_back, 0, 4);
    expect_counts("first reader dispatched, cycles after the exception", early_dispatch, 3, 6);
    expect_counts("retired destinations written back, cycles from the exception", writeback_offset_count, -3, 12);
    $display("early retire: readers of retired destinations presented %0d sources busy and %0d ready", watched_busy,
             watched_ready);
    if (watched_busy == 0 || watched_ready == 0)
      fail("bench: early retire presented no busy or no ready source of a retired destination");
    $display("early retire: %0d retires freed a tag before its writer's writeback, %0d such tags renamed again",
             owed_frees - frees_before, owed_reuses - reuses_before);
    if (owed_frees == frees_before || owed_reuses == reuses_before)
      fail("bench: early retire renamed no tag that a retire freed before its writer's writeback");
  endtask

  // Core reset alone in mid-traffic (R8, R13)
  task automatic core_reset_in_traffic(int writes_before, string name);
    bit error;
    int data;
    bit received;
    logic [31:0] answer;

    $display("%s: core reset after %0d MODE writes in this phase", name, writes_before);
    garbage_in_reset = 1;
    core_reset_request = 30;
    wait_edges(4);
    ring_read(2, error, data);
    if (!error || data != 0)
      fail($sformatf("%s: ring read of QUEUE_COUNT during core reset gave error %0d data %0h", name, error, data));
    ring_read(5, error, data);
    if (error || data[0] != 1)
      fail($sformatf("%s: STATUS during core reset gave error %0d data %0h", name, error, data));
    while (next_core_rst_n == 0)
      wait_edges(1);
    while (edge_count <= core_reset_high_cycle + 1)
      wait_edges(1);
    ring_access(ring_packet(0, 0, 0, 0, 2, 0), received, answer);
    if (!received)
      fail($sformatf("%s: no ring response in the first ring cycle after core reset", name));
    else if (answer[26] ? answer[15:0] != 0 : answer[15:0] > 128)
      fail($sformatf("%s: ring response %h in the first ring cycle after core reset", name, answer));
    while (core_reset_ready_cycle < 0 && edge_count < core_reset_high_cycle + 40)
      wait_edges(1);
    $display("%s: dispatch_ready rose in cycle %0d, core_rst_n rose in cycle %0d", name, core_reset_ready_cycle,
             core_reset_high_cycle);
    garbage_in_reset = 0;
  endtask

  // Core reset shortly after a redirect or an exception, then a redirect as soon as renaming starts again
  task automatic reset_after_recovery(int offset, bit exception);
    dispatch_entry mark;
    dispatch_entry first;

    void'(push(vsetvli(8, vtype_code(0, 2, 0, 0), 0), 1));
    for (int i = 0; i < 4; i++)
      void'(push(arith_vx(8 + i % 2, 9 - i % 2, 0), 0));
    wait_retired(2000);
    if (exception) begin
      retire_enable = 0;
      for (int i = 0; i < 4; i++)
        void'(push(arith_vx(8 + i % 2, 9 - i % 2, 0), 0));
      wait_drained(500);
      wait_edges(4);
      exception_request = 1;
      exception_retire_first = 0;
      exception_trim = offset % 2;
      exception_trim_vl = 3;
      while (exception_request)
        wait_edges(1);
      retire_enable = 1;
    end
    else begin
      mark = push(arith_vx(8, 9, 0), 1);
      mark.region.hold_resolution = 1;
      void'(push(arith_vx(9, 8, 0), 0));
      void'(push(arith_vv(8, 9, 8, 0), 0));
      wait_transferred(mark, 500);
      request_mispredict(mark.region, 0);
      wait_discarded(mark.region, 200);
    end
    wait_edges(offset);
    garbage_in_reset = 1;
    core_reset_request = 2 + offset % 2;
    wait_edges(1);
    while (edge_count <= model_reset_edge)
      wait_edges(1);

    first = push(arith_vx(8, 9, 0), 1);
    first.region.hold_resolution = 1;
    first.mispredict_delay = empty_latency - 2 + offset % 4;
    void'(push(arith_vx(9, 8, 0), 0));
    void'(push(arith_vv(8, 9, 8, 0), 0));
    wait_discarded(first.region, 200);
    garbage_in_reset = 0;
    void'(push(arith_vv(10, 8, 9, 0), 0));
    void'(push(arith_vv(9, 8, 10, 1), 0));
    wait_retired(2000);
  endtask

  task automatic test_reset_core();
    generate_mode = GENERATE_RANDOM;
    branch_percent = 30;
    mispredict_percent = 10;
    exception_per_mille = 2;
    trim_percent = 30;
    ready_mode = READY_HIGH;
    latency_min = 1;
    latency_max = 4;
    wait_edges(100);
    ring_expect(0, 16'h5245);
    ring_expect(5, 0);

    // odd number of writes
    ring_write(1, 4);
    wait_ring_cycles(12);
    ring_expect(1, 4);
    check_width(2, "one MODE write");
    core_reset_in_traffic(1, "odd");
    wait_ring_cycles(20);
    ring_expect(1, 4);
    check_width(2, "after core reset, odd");
    ring_write(1, 6);
    wait_ring_cycles(12);
    check_width(3, "first write after core reset, odd");

    // even number of writes
    ring_write(1, 2);
    ring_write(1, 4);
    wait_ring_cycles(12);
    check_width(2, "two more MODE writes");
    core_reset_in_traffic(2, "even");
    wait_ring_cycles(20);
    ring_expect(1, 4);
    check_width(2, "after core reset, even");
    ring_write(1, 0);
    wait_ring_cycles(12);
    check_width(4, "first write after core reset, even");

    // dispatch hold
    ring_write(1, 1);
    wait_ring_cycles(12);
    check_hold("dispatch_hold");
    ring_write(1, 0);
    wait_ring_cycles(12);
    check_width(4, "hold released");
    expected_mode = 0;

    // resets close behind a recovery, each followed by a redirect in the first rename cycles
    generate_mode = GENERATE_NONE;
    mispredict_percent = 0;
    exception_per_mille = 0;
    wait_retired(6000);
    measure_empty_latency();
    for (int offset = 0; offset < 8; offset++)
      for (int exception = 0; exception < 2; exception++)
        reset_after_recovery(offset, exception[0]);
    $display("reset after recovery: 16 core resets 0 to 7 cycles after a redirect or an exception");
  endtask

  // Ring reset alone in mid-traffic (R8)
  task automatic ring_reset_in_traffic(int width_before, string name);
    bit received;
    logic [31:0] answer;

    $display("%s: ring reset with rename width %0d", name, width_before);
    ring_received.delete();
    ring_reset_request = 6;
    wait_ring_cycles(2);
    ring_transmit.push_back(ring_packet(0, 0, 0, 0, 1, 0));
    clear_statistics();
    while (ring_edge < ring_reset_high_cycle)
      wait_edges(1);
    if (ring_received.size() != 0)
      fail($sformatf("%s: a packet sent during ring reset was answered", name));
    if (max_group > width_before)
      fail($sformatf("%s: the core left its copy of the mode during ring reset (group of %0d)", name, max_group));
    ring_access(ring_packet(0, 0, 0, 0, 1, 0), received, answer);
    if (received && answer != ring_packet(0, 1, 0, 0, 1, 0))
      fail($sformatf("%s: ring response %h in the first ring cycle after ring reset", name, answer));
    if (!received)
      $display("%s: the packet in the first ring cycle after ring reset was not answered", name);
    else
      $display("%s: the packet in the first ring cycle after ring reset was answered", name);
  endtask

  // Occupancy readback
  task automatic check_occupancy(string when);
    wait_ring_cycles(12);
    ring_expect(2, 0);
    ring_expect(3, model.free_count());
    ring_expect(4, model.log_count());
    $display("%s: QUEUE_COUNT 0, FREE_COUNT %0d, LOG_COUNT %0d", when, model.free_count(), model.log_count());
  endtask

  task automatic test_reset_ring();
    bit received;
    logic [31:0] answer;
    int start_accepted;
    int quiet;

    generate_mode = GENERATE_RANDOM;
    branch_percent = 30;
    mispredict_percent = 10;
    exception_per_mille = 2;
    trim_percent = 30;
    ready_mode = READY_HIGH;
    latency_min = 1;
    latency_max = 4;
    wait_edges(100);
    ring_expect(0, 16'h5245);

    // forwarding and refusals
    ring_access(ring_packet(2, 0, 0, 1, 1, 16'h1234), received, answer);
    if (!received || answer != ring_packet(1, 0, 0, 1, 1, 16'h1234))
      fail($sformatf("ring request for a later node came out as %h", answer));
    ring_access(ring_packet(3, 1, 0, 0, 7, 16'h00ab), received, answer);
    if (!received || answer != ring_packet(2, 1, 0, 0, 7, 16'h00ab))
      fail($sformatf("ring response passing through came out as %h", answer));
    ring_access(ring_packet(0, 0, 0, 0, 9, 0), received, answer);
    if (!received || !answer[26] || !answer[27])
      fail($sformatf("ring read of an unused address gave %h", answer));
    ring_expect(1, 0);

    // odd number of writes
    ring_write(1, 4);
    wait_ring_cycles(12);
    check_width(2, "one MODE write");
    ring_reset_in_traffic(2, "odd");
    wait_ring_cycles(12);
    ring_expect(1, 0);
    check_width(4, "after ring reset, odd");
    ring_write(1, 6);
    wait_ring_cycles(12);
    ring_expect(1, 6);
    check_width(3, "first write after ring reset, odd");

    // even number of writes
    ring_write(1, 4);
    wait_ring_cycles(12);
    check_width(2, "two MODE writes");
    ring_reset_in_traffic(2, "even");
    wait_ring_cycles(12);
    ring_expect(1, 0);
    check_width(4, "after ring reset, even");
    ring_write(1, 2);
    wait_ring_cycles(12);
    check_width(1, "first write after ring reset, even");
    ring_write(1, 0);
    wait_ring_cycles(12);
    expected_mode = 0;

    // occupancy with micro-ops renamed and not retired, then with a full queue
    generate_mode = GENERATE_NONE;
    mispredict_percent = 0;
    exception_per_mille = 0;
    wait_retired(6000);
    retire_enable = 0;
    void'(push(vsetvli(16, vtype_code(1, 2, 1, 1), 0), 1));
    // fewer tags than the free list holds, so that all of it renames without a retire
    for (int i = 0; i < (rename_model_pkg::FREE_SLOTS - 8) / 4; i++)
      void'(push(kind_instruction(random_range(0, 1) * 7, belief_vtype()), 0));
    wait_drained(2000);
    check_occupancy("renamed, not retired");
    retire_enable = 1;
    wait_retired(3000);
    ready_mode = READY_LOW;
    start_accepted = accepted_total;
    for (int i = 0; i < 200; i++)
      void'(push(arith_vv(random_range(1, 31), random_range(0, 31), random_range(0, 31), 0), 0));
    quiet = 0;
    while (quiet < 40) begin
      wait_edges(1);
      if (accepted_total == start_accepted)
        quiet++;
      else begin
        quiet = 0;
        start_accepted = accepted_total;
      end
    end
    wait_ring_cycles(12);
    ring_expect(2, 128);
    ready_mode = READY_HIGH;
    wait_retired(3000);
    check_occupancy("drained");
  endtask

  // Ring packets sent one a ring cycle
  // A packet sent in ring cycle s leaves in cycle s + 2 or not at all, so each output is matched to the packet sent two
  // cycles before it. An output with no packet there is an error. Packets leaving count as progress for the watchdog,
  // since the core may stay idle for longer than it allows.
  logic [31:0] stream_sent[$];
  logic [31:0] stream_output[$];
  bit stream_left[$];
  int stream_cycle[$];
  int stream_group_in_reset;

  task automatic ring_stream(string name, int reset_after, int reset_cycles);
    int index_of[int];
    int last = 0;
    int received = 0;
    bit reset_requested;
    bit reset_seen;

    ring_received.delete();
    ring_received_cycle.delete();
    ring_sent_log.delete();
    ring_sent_log_cycle.delete();
    foreach (stream_sent[i])
      ring_transmit.push_back(stream_sent[i]);
    reset_requested = 0;
    reset_seen = 0;
    while (ring_sent_log.size() < stream_sent.size() || ring_edge < last + 4) begin
      wait_edges(1);
      if (ring_sent_log_cycle.size() > 0)
        last = ring_sent_log_cycle[$];
      if (ring_received.size() > received)
        last_progress_edge = edge_count;
      received = ring_received.size();
      if (reset_after > 0 && !reset_requested && ring_sent_log.size() >= reset_after) begin
        ring_reset_request = reset_cycles;
        reset_requested = 1;
        clear_statistics();
      end
      else if (reset_requested && !reset_seen && ring_reset_request == 0 && ring_edge >= ring_reset_high_cycle) begin
        reset_seen = 1;
        stream_group_in_reset = max_group;
      end
    end

    stream_output.delete();
    stream_left.delete();
    stream_cycle.delete();
    foreach (stream_sent[i]) begin
      index_of[ring_sent_log_cycle[i]] = i;
      stream_output.push_back(0);
      stream_left.push_back(0);
      stream_cycle.push_back(ring_sent_log_cycle[i]);
    end
    foreach (ring_received[j])
      if (index_of.exists(ring_received_cycle[j] - 2)) begin
        stream_output[index_of[ring_received_cycle[j] - 2]] = ring_received[j];
        stream_left[index_of[ring_received_cycle[j] - 2]] = 1;
      end
      else
        fail($sformatf("%s: packet %h left the node in ring cycle %0d, two cycles after no packet was sent", name,
                       ring_received[j], ring_received_cycle[j]));
    ring_received.delete();
    ring_received_cycle.delete();
  endtask

  function automatic string ring_describe(logic [31:0] packet);
    if (packet[27])
      return $sformatf("response with hops %0d", ring_hops(packet));
    if (!ring_taken(packet))
      return $sformatf("request with hops %0d", ring_hops(packet));
    if (packet[25])
      return $sformatf("write of %04h to address %0d at hops 0", packet[15:0], packet[20:16]);
    return $sformatf("read of address %0d at hops 0", packet[20:16]);
  endfunction

  // A request for a node further on leaves with the count less one
  function automatic void check_forwarded(string name, logic [31:0] request, bit left, logic [31:0] packet);
    logic [31:0] expected;
    expected = ring_forwarded(request);
    if (!left)
      fail($sformatf("%s: request %h with hops %0d did not leave the node, expected it forwarded with hops %0d", name,
                     request, ring_hops(request), ring_hops(expected)));
    else if (packet[27] && !request[27])
      fail($sformatf("%s: request %h with hops %0d was answered as %h, expected it forwarded with hops %0d", name,
                     request, ring_hops(request), packet, ring_hops(expected)));
    else if (packet != expected)
      fail($sformatf("%s: request %h with hops %0d was forwarded as %h, expected %h:%s", name, request,
                     ring_hops(request), packet, expected, compare_ring_packet(packet, expected)));
  endfunction

  // A request taken here is answered with every hop bit clear, and refused above the last register
  function automatic void check_answer(string name, logic [31:0] request, bit left, logic [31:0] packet, int data);
    logic [31:0] expected;
    int address;
    address = int'(request[20:16]);
    expected = ring_answer(request, address >= RING_REGISTERS, request[25] ? int'(request[15:0]) : data);
    if (!left)
      fail($sformatf("%s: %s (%h) was not answered", name, ring_describe(request), request));
    else if (!packet[27])
      fail($sformatf("%s: %s (%h) left as %h, not answered", name, ring_describe(request), request, packet));
    else if (packet[31:28] != 0 || packet[24:21] != 0)
      fail($sformatf("%s: the answer %h to a %s has hop bits set (31:28 %h, 24:21 %h), expected all clear", name,
                     packet, ring_describe(request), packet[31:28], packet[24:21]));
    else if (address >= RING_REGISTERS && !packet[26])
      fail($sformatf("%s: address %0d was not refused, the %s was answered as %h, expected an error response", name,
                     address, ring_describe(request), packet));
    else if (address < RING_REGISTERS && packet[26])
      fail($sformatf("%s: address %0d was refused, the %s was answered as %h", name, address, ring_describe(request),
                     packet));
    else if (request[25] && address < RING_REGISTERS && packet[15:0] != request[15:0])
      fail($sformatf("%s: the %s was answered with data %04h, expected the write data echoed", name,
                     ring_describe(request), packet[15:0]));
    else if (packet != expected)
      fail($sformatf("%s: the %s was answered as %h, expected %h:%s", name, ring_describe(request), packet, expected,
                     compare_ring_packet(packet, expected)));
  endfunction

  // Read data of the node's registers with the core running and idle
  function automatic int idle_register(int address);
    case (address)
      0: return RING_ID;
      1: return expected_mode;
      3: return rename_model_pkg::FREE_SLOTS;
      default: return 0;
    endcase
  endfunction

  // Hop counts of eight bits, the answer at hops 0 and the address decode
  task automatic test_ring_hops();
    int refused;
    bit error;
    int mode;

    generate_mode = GENERATE_NONE;
    mispredict_percent = 0;
    exception_per_mille = 0;
    ready_mode = READY_HIGH;
    wait_retired(6000);
    wait_ring_cycles(12);

    // every hop count from 1 to 255
    stream_sent.delete();
    for (int hops = 1; hops < 256; hops++)
      stream_sent.push_back(ring_packet(hops, 0, chance(20), chance(50), random_range(0, 31), random_word()));
    ring_stream("hop count", 0, 0);
    foreach (stream_sent[i])
      check_forwarded("hop count", stream_sent[i], stream_left[i], stream_output[i]);
    $display("hop count: requests with hops 1 to 255 forwarded");

    // every address read and written at hops 0
    stream_sent.delete();
    for (int address = 0; address < 32; address++) begin
      stream_sent.push_back(ring_packet(0, 0, 0, 0, address, random_word()));
      if (address != 1)
        stream_sent.push_back(ring_packet(0, 0, 0, 1, address, random_word()));
    end
    stream_sent.push_back(ring_packet(0, 0, 0, 1, 1, 6));
    stream_sent.push_back(ring_packet(0, 0, 0, 0, 1, random_word()));
    stream_sent.push_back(ring_packet(0, 0, 0, 1, 1, 0));
    stream_sent.push_back(ring_packet(0, 0, 0, 0, 1, random_word()));
    ring_stream("hops 0", 0, 0);
    refused = 0;
    mode = expected_mode;
    foreach (stream_sent[i]) begin
      int address;
      address = int'(stream_sent[i][20:16]);
      check_answer("hops 0", stream_sent[i], stream_left[i], stream_output[i],
                   address == 1 ? mode : idle_register(address));
      if (address == 1 && stream_sent[i][25])
        mode = int'(stream_sent[i][2:0]);
      if (stream_left[i] && stream_output[i][26])
        refused++;
    end
    expected_mode = 0;
    $display("hops 0: every address read and written, %0d accesses to addresses 6 to 31 refused", refused);

    // addresses above 31 in release 1.0's format
    stream_sent.delete();
    stream_sent.push_back({4'd0, 3'b001, 9'd33, 16'd1});
    for (int high = 1; high < 16; high++)
      stream_sent.push_back({4'd0, 3'b001, 4'(high), 5'd1, 16'(random_word())});
    for (int i = 0; i < 48; i++)
      stream_sent.push_back({4'(random_range(0, 15)), 1'b0, 1'(chance(20)), 1'(chance(50)), 9'(random_range(32, 511)),
                             16'(random_word())});
    ring_stream("address above 31", 0, 0);
    foreach (stream_sent[i])
      check_forwarded($sformatf("address above 31 (address %0d in release 1.0's format)", stream_sent[i][24:16]),
                      stream_sent[i], stream_left[i], stream_output[i]);
    wait_ring_cycles(4);
    ring_read(1, error, mode);
    if (error || mode != expected_mode)
      fail($sformatf("address above 31: MODE read as %0d (error %0d) after requests for nodes further on, expected %0d",
                     mode, error, expected_mode));
    $display("address above 31: %0d requests forwarded, MODE unchanged", stream_sent.size());
  endtask

  // Ring packets of release 1.0 with bits 24:21 zero, against its recorded answers
  `include "ring_replay_1_0.svh"

  task automatic test_ring_replay();
    int matched;

    generate_mode = GENERATE_NONE;
    mispredict_percent = 0;
    exception_per_mille = 0;
    ready_mode = READY_HIGH;
    wait_retired(6000);
    wait_ring_cycles(12);
    stream_sent.delete();
    for (int i = 0; i < RING_REPLAY_COUNT; i++)
      stream_sent.push_back(RING_REPLAY[i][64:33]);
    ring_stream("release 1.0 replay", 0, 0);
    matched = 0;
    foreach (stream_sent[i]) begin
      logic [31:0] recorded;
      recorded = RING_REPLAY[i][31:0];
      if (RING_REPLAY[i][32] && !stream_left[i])
        fail($sformatf("release 1.0 replay: packet %0d, a %s (%h), did not leave the node, release 1.0 sent %h", i,
                       ring_describe(stream_sent[i]), stream_sent[i], recorded));
      else if (!RING_REPLAY[i][32] && stream_left[i])
        fail($sformatf("release 1.0 replay: packet %0d, a %s (%h), left as %h, release 1.0 sent nothing", i,
                       ring_describe(stream_sent[i]), stream_sent[i], stream_output[i]));
      else if (stream_left[i] && stream_output[i] != recorded)
        fail($sformatf("release 1.0 replay: packet %0d, a %s (%h), left as %h, release 1.0 sent %h:%s", i,
                       ring_describe(stream_sent[i]), stream_sent[i], stream_output[i], recorded,
                       compare_ring_packet(stream_output[i], recorded)));
      else
        matched++;
    end
    expected_mode = 0;
    $display("release 1.0 replay: %0d of %0d packets as release 1.0 sent them", matched, RING_REPLAY_COUNT);
  endtask

  // Ring reset alone with packets for this node and for nodes up to 255 further on in flight
  task automatic ring_reset_with_packets(int reset_cycles, string name);
    int low;
    int high;
    int taken_after;
    int dropped;
    int held_off;
    int far_hops[6] = '{1, 15, 16, 17, 128, 255};

    ring_write(1, 4);
    wait_ring_cycles(12);
    check_width(2, {name, ", before the reset"});

    stream_sent.delete();
    for (int i = 0; i < 40; i++)
      case (i % 4)
        0: stream_sent.push_back(ring_packet(random_range(16, 255), 0, 0, chance(50), random_range(0, 31),
                                             random_word()));
        1: stream_sent.push_back(ring_packet(random_range(1, 15), 0, chance(20), chance(50), random_range(0, 31),
                                             random_word()));
        2: stream_sent.push_back(ring_packet(0, 0, 0, 0, random_range(0, 1), random_word()));
        default: stream_sent.push_back(ring_packet(16 * random_range(1, 15), 0, 0, 1, 1, random_word()));
      endcase
    stream_group_in_reset = 0;
    ring_stream(name, 12, reset_cycles);
    low = ring_reset_low_cycle;
    high = ring_reset_high_cycle;
    $display("%s: ring_rst_n low from ring cycle %0d to %0d, packets sent in cycles %0d to %0d", name, low, high,
             stream_cycle[0], stream_cycle[$]);

    taken_after = 0;
    dropped = 0;
    held_off = 0;
    foreach (stream_sent[i]) begin
      int sent;
      bit optional;
      logic [31:0] expected;
      sent = stream_cycle[i];
      if (sent > low && sent <= high) begin
        if (stream_left[i])
          fail($sformatf("%s: the node sent %h in ring cycle %0d, two cycles after a %s (%h) came in with %s", name,
                         stream_output[i], sent + 2, ring_describe(stream_sent[i]), stream_sent[i], "ring_rst_n low"));
        else
          held_off++;
        continue;
      end

      // cycles around each edge of the pin, where a packet may be lost
      optional = sent == low - 1 || sent == low || sent == high + 1;
      if (!stream_left[i]) begin
        dropped++;
        if (!optional)
          fail($sformatf("%s: a %s (%h) sent in ring cycle %0d did not leave the node", name,
                         ring_describe(stream_sent[i]), stream_sent[i], sent));
        continue;
      end
      if (sent > high)
        taken_after++;
      if (!ring_taken(stream_sent[i]))
        check_forwarded(name, stream_sent[i], 1, stream_output[i]);
      else if (stream_sent[i][20:16] == 0)
        check_answer(name, stream_sent[i], 1, stream_output[i], RING_ID);
      else begin
        expected = ring_answer(stream_sent[i], 0, sent < low - 1 ? 4 : 0);
        if (stream_output[i] != expected && !(sent >= low - 1 && sent <= low && stream_output[i] ==
                                              ring_answer(stream_sent[i], 0, 4)))
          fail($sformatf("%s: a read of MODE sent in ring cycle %0d was answered as %h, expected %h (MODE %0d %s)",
                         name, sent, stream_output[i], expected, expected[15:0],
                         sent < low - 1 ? "before the reset" : "after the reset"));
      end
    end
    if (taken_after == 0)
      fail($sformatf("%s: no packet sent after the reset left the node", name));
    $display("%s: %0d packets sent with ring_rst_n low not taken, %0d lost at the edges of the pin, %0d after it",
             name, held_off, dropped, taken_after);
    if (stream_group_in_reset > 2)
      fail($sformatf("%s: the core left its copy of the mode during ring reset (group of %0d)", name,
                     stream_group_in_reset));

    // registers back to zero, and the node at work again
    ring_expect(1, 0);
    wait_ring_cycles(12);
    check_width(4, {name, ", after the reset"});
    stream_sent.delete();
    foreach (far_hops[k])
      stream_sent.push_back(ring_packet(far_hops[k], 0, 0, chance(50), random_range(0, 31), random_word()));
    stream_sent.push_back(ring_packet(0, 0, 0, 1, 1, 2));
    ring_stream({name, ", after the reset"}, 0, 0);
    for (int i = 0; i < 6; i++)
      check_forwarded({name, ", after the reset"}, stream_sent[i], stream_left[i], stream_output[i]);
    check_answer({name, ", after the reset"}, stream_sent[6], stream_left[6], stream_output[6], 2);
    wait_ring_cycles(12);
    check_width(1, {name, ", first MODE write after the reset"});
    ring_write(1, 0);
    wait_ring_cycles(12);
    expected_mode = 0;
  endtask

  task automatic test_ring_reset_hops();
    generate_mode = GENERATE_RANDOM;
    branch_percent = 30;
    mispredict_percent = 10;
    exception_per_mille = 2;
    trim_percent = 30;
    ready_mode = READY_HIGH;
    latency_min = 1;
    latency_max = 4;
    wait_edges(100);
    ring_reset_with_packets(6, "ring reset in flight");
    ring_reset_with_packets(2, "short ring reset in flight");
  endtask

  // Constrained random traffic
  task automatic test_random();
    generate_mode = GENERATE_RANDOM;
    branch_percent = 30;
    branches_max = 3;
    mispredict_percent = 12;
    resolve_min = 1;
    resolve_max = 25;
    exception_per_mille = 3;
    trim_percent = 30;
    ready_mode = READY_RANDOM;
    ready_percent = 75;
    retire_percent = 70;
    writeback_percent = 70;
    latency_min = 1;
    latency_max = 5;
    dispatch_percent = 85;

    // Stretches that retire at transfer, so that a retire can free a tag before its writer's writeback
    for (int stretch = 0; stretch < 30; stretch++) begin
      retire_early = chance(50);
      wait_edges(300);
    end
    retire_early = 0;
    $display("random: %0d micro-ops, %0d mispredicts, %0d exceptions (%0d trims)", transfers, mispredicts, exceptions,
             trims);
    if (below_vlmax_configs == 0 || wide_avl_configs == 0)
      fail("bench: random gave no scalar AVL below VLMAX or none of 2^32 or more");
    if (owed_frees == 0 || owed_reuses == 0)
      fail("bench: random renamed no tag that a retire freed before its writer's writeback");
  endtask

  // Live id marked again
  task automatic test_reuse_live_id();
    dispatch_entry first;
    dispatch_entry second;

    ready_mode = READY_HIGH;
    first = push(arith_vv(1, 2, 3, 0), 1);
    first.region.hold_resolution = 1;
    wait_transferred(first, 200);
    second = push(arith_vv(4, 5, 6, 0), 0);
    second.bits[129] = 1;
    second.bits[134:130] = 5'(first.region.id);
    second.skip_live_check = 1;
    wait_accepted(second, 200);
    wait_edges(100);
    fail($sformatf("id %0d was marked again while its region was live and no assertion stopped the run",
                   first.region.id));
  endtask

  task automatic finish_test();
    bit error;
    int data;

    generate_mode = GENERATE_NONE;
    mispredict_percent = 0;
    exception_per_mille = 0;
    exception_request = 0;
    ready_mode = READY_HIGH;
    retire_enable = 1;
    retire_percent = 100;
    writeback_percent = 100;
    dispatch_enable = 1;
    dispatch_percent = 100;
    requests.delete();
    foreach (instances[i]) begin
      instances[i].hold_resolution = 0;
      foreach (instances[i].branch_bad[b])
        instances[i].branch_bad[b] = 0;
    end
    if (open_region != null)
      foreach (open_region.branch_bad[b])
        open_region.branch_bad[b] = 0;
    foreach (in_flight[i])
      in_flight[i].hold_writeback = 0;
    foreach (executing[i])
      executing[i].hold_writeback = 0;
    retire_early = 0;
    exception_victim = null;
    wait_retired(8000);
    wait_ring_cycles(12);
    ring_expect(0, 16'h5245);
    ring_expect(1, expected_mode);
    ring_expect(2, 0);
    ring_expect(3, rename_model_pkg::FREE_SLOTS);
    ring_expect(4, 0);
    ring_expect(5, 0);
    if (model.free_count() != rename_model_pkg::FREE_SLOTS || model.log_count() != 0)
      fail($sformatf("model: %0d free tags and %0d log entries at the end", model.free_count(), model.log_count()));
    report();
  endtask

  function automatic void report();
    $display("%s: %0d micro-ops checked in %0d groups, %0d instructions accepted, %0d retired, %0d vl results",
             test_name, transfers, transfer_groups, accepted_total, retired_total, vl_results);
    $display("%s: %0d mispredicts, %0d exceptions, %0d trims, %0d errors", test_name, mispredicts, exceptions, trims,
             errors);
    $display("%s: %0d configuration micro-ops with a scalar AVL, %0d below VLMAX, %0d of 2^32 or more", test_name,
             scalar_avl_configs, below_vlmax_configs, wide_avl_configs);
    if (owed_reuses > 0)
      $display("%s: %0d retires freed a tag before its writer's writeback, %0d such tags renamed again, %s %0d",
               test_name, owed_frees, owed_reuses, "edges from that writeback to the new owner's transfer at least",
               owed_reuse_gap);
    else
      $display("%s: %0d retires freed a tag before its writer's writeback, none renamed again", test_name, owed_frees);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endfunction

  // Phases named in +test, separated by commas, run in turn
  // Each phase is a process of its own, which starts when running_phase names it and clears running_phase at its end.
  // A process is compiled with every task that it calls into one C++ coroutine, so this keeps each one small.
  typedef enum int {
    PHASE_NONE, PHASE_WORKLOAD, PHASE_LATENCY, PHASE_RECOVERY, PHASE_CHECKPOINT_IDS, PHASE_WRITEBACK_WINDOW,
    PHASE_CONFIG, PHASE_QUEUE_ALIAS, PHASE_CRACKING, PHASE_TRIM, PHASE_RESET_CORE, PHASE_RESET_RING, PHASE_RANDOM,
    PHASE_REUSE_LIVE_ID, PHASE_EARLY_RETIRE, PHASE_RING_HOPS, PHASE_RING_REPLAY, PHASE_RING_RESET_HOPS,
    PHASE_LATE_WRITEBACK, PHASE_WHOLE_RETIRE, PHASE_OLD_REGION_MISPREDICT, PHASE_EARLY_RESOLUTION,
    PHASE_WIDEN_FRACTIONAL, PHASE_AVL_64BIT, PHASE_MODE_OVER_CORE_RESET, PHASE_NESTED_MISPREDICT, PHASE_HELD_TAGS
  } phase_t;
  phase_t running_phase = PHASE_NONE;

  function automatic phase_t phase_of(string name);
    case (name)
      "workload": return PHASE_WORKLOAD;
      "latency": return PHASE_LATENCY;
      "recovery": return PHASE_RECOVERY;
      "checkpoint_ids": return PHASE_CHECKPOINT_IDS;
      "writeback_window": return PHASE_WRITEBACK_WINDOW;
      "config": return PHASE_CONFIG;
      "queue_alias": return PHASE_QUEUE_ALIAS;
      "cracking": return PHASE_CRACKING;
      "trim": return PHASE_TRIM;
      "reset_core": return PHASE_RESET_CORE;
      "reset_ring": return PHASE_RESET_RING;
      "random": return PHASE_RANDOM;
      "reuse_live_id": return PHASE_REUSE_LIVE_ID;
      "early_retire": return PHASE_EARLY_RETIRE;
      "ring_hops": return PHASE_RING_HOPS;
      "ring_replay": return PHASE_RING_REPLAY;
      "ring_reset_hops": return PHASE_RING_RESET_HOPS;
      "late_writeback": return PHASE_LATE_WRITEBACK;
      "whole_retire": return PHASE_WHOLE_RETIRE;
      "old_region_mispredict": return PHASE_OLD_REGION_MISPREDICT;
      "early_resolution": return PHASE_EARLY_RESOLUTION;
      "widen_fractional": return PHASE_WIDEN_FRACTIONAL;
      "avl_64bit": return PHASE_AVL_64BIT;
      "mode_over_core_reset": return PHASE_MODE_OVER_CORE_RESET;
      "nested_mispredict": return PHASE_NESTED_MISPREDICT;
      "held_tags": return PHASE_HELD_TAGS;
      default: return PHASE_NONE;
    endcase
  endfunction

  initial begin
    int first;
    phase_t phase;
    expected_mode = 0;
    wait_edges(60);
    first = 0;
    for (int i = 0; i <= test_name.len(); i++)
      if (i == test_name.len() || test_name[i] == ",") begin
        phase = phase_of(test_name.substr(first, i - 1));
        if (phase == PHASE_NONE)
          fail($sformatf("unknown test %s", test_name.substr(first, i - 1)));
        else begin
          running_phase = phase;
          wait (running_phase == PHASE_NONE);
        end
        first = i + 1;
      end
    finish_test();
  end

  always begin
    wait (running_phase == PHASE_WORKLOAD);
    test_workload();
    running_phase = PHASE_NONE;
  end

  always begin
    wait (running_phase == PHASE_LATENCY);
    test_latency();
    running_phase = PHASE_NONE;
  end

  always begin
    wait (running_phase == PHASE_RECOVERY);
    test_recovery();
    running_phase = PHASE_NONE;
  end

  always begin
    wait (running_phase == PHASE_CHECKPOINT_IDS);
    test_checkpoint_ids();
    running_phase = PHASE_NONE;
  end

  always begin
    wait (running_phase == PHASE_WRITEBACK_WINDOW);
    test_writeback_window();
    running_phase = PHASE_NONE;
  end

  always begin
    wait (running_phase == PHASE_CONFIG);
    test_config();
    running_phase = PHASE_NONE;
  end

  always begin
    wait (running_phase == PHASE_QUEUE_ALIAS);
    test_queue_alias();
    running_phase = PHASE_NONE;
  end

  always begin
    wait (running_phase == PHASE_CRACKING);
    test_cracking();
    running_phase = PHASE_NONE;
  end

  always begin
    wait (running_phase == PHASE_TRIM);
    test_trim();
    running_phase = PHASE_NONE;
  end

  always begin
    wait (running_phase == PHASE_RESET_CORE);
    test_reset_core();
    running_phase = PHASE_NONE;
  end

  always begin
    wait (running_phase == PHASE_RESET_RING);
    test_reset_ring();
    running_phase = PHASE_NONE;
  end

  always begin
    wait (running_phase == PHASE_RANDOM);
    test_random();
    running_phase = PHASE_NONE;
  end

  always begin
    wait (running_phase == PHASE_REUSE_LIVE_ID);
    test_reuse_live_id();
    running_phase = PHASE_NONE;
  end

  always begin
    wait (running_phase == PHASE_EARLY_RETIRE);
    test_early_retire();
    running_phase = PHASE_NONE;
  end

  always begin
    wait (running_phase == PHASE_RING_HOPS);
    test_ring_hops();
    running_phase = PHASE_NONE;
  end

  always begin
    wait (running_phase == PHASE_RING_REPLAY);
    test_ring_replay();
    running_phase = PHASE_NONE;
  end

  always begin
    wait (running_phase == PHASE_RING_RESET_HOPS);
    test_ring_reset_hops();
    running_phase = PHASE_NONE;
  end

  `include "free_list_tests.svh"
  `include "region_recovery_tests.svh"
  `include "widen_avl_mode_tests.svh"

  always @(edge_done)
    if (finish_requested) begin
      $display("stopping after %0d errors or a watchdog", errors);
      report();
    end
