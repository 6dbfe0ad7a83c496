Release 1.1, ring reach: bench checks of the 8-bit hop count, the answer at hops 0, the address decode and a ring reset
with packets in flight, and a replay of release 1.0's ring answers. Applied by make to a copy of tb/, which stays release 1.0's.
--- a/tb/vector_rename_tb.sv
+++ b/tb/vector_rename_tb.sv
@@ -2111,6 +2111,8 @@
   logic [31:0] ring_transmit[$];
   logic [31:0] ring_received[$];
   int ring_received_cycle[$];
+  logic [31:0] ring_sent_log[$];
+  int ring_sent_log_cycle[$];
   logic next_ring_rst_n;
   logic next_ring_in_valid;
   logic [31:0] next_ring_in_data;
@@ -2139,6 +2141,8 @@
       next_ring_in_valid = 1;
       next_ring_in_data = ring_transmit.pop_front();
       ring_sent_cycle = e;
+      ring_sent_log.push_back(next_ring_in_data);
+      ring_sent_log_cycle.push_back(e);
     end
     else begin
       next_ring_in_valid = 0;
--- a/tb/vector_rename_tests.svh
+++ b/tb/vector_rename_tests.svh
@@ -103,10 +103,6 @@
   endfunction
 
   // Register ring access from the test program
-  function automatic logic [31:0] ring_packet(int hops, bit response, bit error, bit write, int address, int data);
-    return {4'(hops), response, error, write, 9'(address), 16'(data)};
-  endfunction
-
   task automatic ring_access(logic [31:0] packet, output bit received, output logic [31:0] answer);
     int start;
     int sent;
@@ -143,8 +139,10 @@
       fail($sformatf("no ring response to a read of address %0d", address));
       return;
     end
-    if (answer[31:28] != 0 || !answer[27] || answer[25] || answer[24:16] != 9'(address))
-      fail($sformatf("ring response %h to a read of address %0d has wrong header fields", answer, address));
+    if (ring_hops(answer) != 0 || !answer[27] || answer[25] || answer[20:16] != 5'(address))
+      fail($sformatf("ring response %h to a read of address %0d has wrong header fields:%s", answer, address,
+                     compare_ring_packet(answer, ring_answer(ring_packet(0, 0, 0, 0, address, 0), answer[26],
+                                                             int'(answer[15:0])))));
     error = answer[26];
     data = int'(answer[15:0]);
   endtask
@@ -164,7 +162,8 @@
     if (!received)
       fail($sformatf("no ring response to a write of address %0d", address));
     else if (answer != ring_packet(0, 1, 0, 1, address, data))
-      fail($sformatf("ring response %h to a write of %0h to address %0d", answer, data, address));
+      fail($sformatf("ring response %h to a write of %0h to address %0d:%s", answer, data, address,
+                     compare_ring_packet(answer, ring_packet(0, 1, 0, 1, address, data))));
   endtask
 
   task automatic wait_ring_cycles(int count);
@@ -2040,6 +2039,350 @@
     check_occupancy("drained");
   endtask
 
+  // Ring packets sent one a ring cycle
+  // A packet sent in ring cycle s leaves in cycle s + 2 or not at all, so each output is matched to the packet sent two
+  // cycles before it. An output with no packet there is an error. Packets leaving count as progress for the watchdog,
+  // since the core may stay idle for longer than it allows.
+  logic [31:0] stream_sent[$];
+  logic [31:0] stream_output[$];
+  bit stream_left[$];
+  int stream_cycle[$];
+  int stream_group_in_reset;
+
+  task automatic ring_stream(string name, int reset_after, int reset_cycles);
+    int index_of[int];
+    int last = 0;
+    int received = 0;
+    bit reset_requested;
+    bit reset_seen;
+
+    ring_received.delete();
+    ring_received_cycle.delete();
+    ring_sent_log.delete();
+    ring_sent_log_cycle.delete();
+    foreach (stream_sent[i])
+      ring_transmit.push_back(stream_sent[i]);
+    reset_requested = 0;
+    reset_seen = 0;
+    while (ring_sent_log.size() < stream_sent.size() || ring_edge < last + 4) begin
+      wait_edges(1);
+      if (ring_sent_log_cycle.size() > 0)
+        last = ring_sent_log_cycle[$];
+      if (ring_received.size() > received)
+        last_progress_edge = edge_count;
+      received = ring_received.size();
+      if (reset_after > 0 && !reset_requested && ring_sent_log.size() >= reset_after) begin
+        ring_reset_request = reset_cycles;
+        reset_requested = 1;
+        clear_statistics();
+      end
+      else if (reset_requested && !reset_seen && ring_reset_request == 0 && ring_edge >= ring_reset_high_cycle) begin
+        reset_seen = 1;
+        stream_group_in_reset = max_group;
+      end
+    end
+
+    stream_output.delete();
+    stream_left.delete();
+    stream_cycle.delete();
+    foreach (stream_sent[i]) begin
+      index_of[ring_sent_log_cycle[i]] = i;
+      stream_output.push_back(0);
+      stream_left.push_back(0);
+      stream_cycle.push_back(ring_sent_log_cycle[i]);
+    end
+    foreach (ring_received[j])
+      if (index_of.exists(ring_received_cycle[j] - 2)) begin
+        stream_output[index_of[ring_received_cycle[j] - 2]] = ring_received[j];
+        stream_left[index_of[ring_received_cycle[j] - 2]] = 1;
+      end
+      else
+        fail($sformatf("%s: packet %h left the node in ring cycle %0d, two cycles after no packet was sent", name,
+                       ring_received[j], ring_received_cycle[j]));
+    ring_received.delete();
+    ring_received_cycle.delete();
+  endtask
+
+  function automatic string ring_describe(logic [31:0] packet);
+    if (packet[27])
+      return $sformatf("response with hops %0d", ring_hops(packet));
+    if (!ring_taken(packet))
+      return $sformatf("request with hops %0d", ring_hops(packet));
+    if (packet[25])
+      return $sformatf("write of %04h to address %0d at hops 0", packet[15:0], packet[20:16]);
+    return $sformatf("read of address %0d at hops 0", packet[20:16]);
+  endfunction
+
+  // A request for a node further on leaves with the count less one
+  function automatic void check_forwarded(string name, logic [31:0] request, bit left, logic [31:0] packet);
+    logic [31:0] expected;
+    expected = ring_forwarded(request);
+    if (!left)
+      fail($sformatf("%s: request %h with hops %0d did not leave the node, expected it forwarded with hops %0d", name,
+                     request, ring_hops(request), ring_hops(expected)));
+    else if (packet[27] && !request[27])
+      fail($sformatf("%s: request %h with hops %0d was answered as %h, expected it forwarded with hops %0d", name,
+                     request, ring_hops(request), packet, ring_hops(expected)));
+    else if (packet != expected)
+      fail($sformatf("%s: request %h with hops %0d was forwarded as %h, expected %h:%s", name, request,
+                     ring_hops(request), packet, expected, compare_ring_packet(packet, expected)));
+  endfunction
+
+  // A request taken here is answered with every hop bit clear, and refused above the last register
+  function automatic void check_answer(string name, logic [31:0] request, bit left, logic [31:0] packet, int data);
+    logic [31:0] expected;
+    int address;
+    address = int'(request[20:16]);
+    expected = ring_answer(request, address >= RING_REGISTERS, request[25] ? int'(request[15:0]) : data);
+    if (!left)
+      fail($sformatf("%s: %s (%h) was not answered", name, ring_describe(request), request));
+    else if (!packet[27])
+      fail($sformatf("%s: %s (%h) left as %h, not answered", name, ring_describe(request), request, packet));
+    else if (packet[31:28] != 0 || packet[24:21] != 0)
+      fail($sformatf("%s: the answer %h to a %s has hop bits set (31:28 %h, 24:21 %h), expected all clear", name,
+                     packet, ring_describe(request), packet[31:28], packet[24:21]));
+    else if (address >= RING_REGISTERS && !packet[26])
+      fail($sformatf("%s: address %0d was not refused, the %s was answered as %h, expected an error response", name,
+                     address, ring_describe(request), packet));
+    else if (address < RING_REGISTERS && packet[26])
+      fail($sformatf("%s: address %0d was refused, the %s was answered as %h", name, address, ring_describe(request),
+                     packet));
+    else if (request[25] && address < RING_REGISTERS && packet[15:0] != request[15:0])
+      fail($sformatf("%s: the %s was answered with data %04h, expected the write data echoed", name,
+                     ring_describe(request), packet[15:0]));
+    else if (packet != expected)
+      fail($sformatf("%s: the %s was answered as %h, expected %h:%s", name, ring_describe(request), packet, expected,
+                     compare_ring_packet(packet, expected)));
+  endfunction
+
+  // Read data of the node's registers with the core running and idle
+  function automatic int idle_register(int address);
+    case (address)
+      0: return RING_ID;
+      1: return expected_mode;
+      3: return rename_model_pkg::FREE_SLOTS;
+      default: return 0;
+    endcase
+  endfunction
+
+  // Hop counts of eight bits, the answer at hops 0 and the address decode
+  task automatic test_ring_hops();
+    int refused;
+    bit error;
+    int mode;
+
+    generate_mode = GENERATE_NONE;
+    mispredict_percent = 0;
+    exception_per_mille = 0;
+    ready_mode = READY_HIGH;
+    wait_retired(6000);
+    wait_ring_cycles(12);
+
+    // every hop count from 1 to 255
+    stream_sent.delete();
+    for (int hops = 1; hops < 256; hops++)
+      stream_sent.push_back(ring_packet(hops, 0, chance(20), chance(50), random_range(0, 31), random_word()));
+    ring_stream("hop count", 0, 0);
+    foreach (stream_sent[i])
+      check_forwarded("hop count", stream_sent[i], stream_left[i], stream_output[i]);
+    $display("hop count: requests with hops 1 to 255 forwarded");
+
+    // every address read and written at hops 0
+    stream_sent.delete();
+    for (int address = 0; address < 32; address++) begin
+      stream_sent.push_back(ring_packet(0, 0, 0, 0, address, random_word()));
+      if (address != 1)
+        stream_sent.push_back(ring_packet(0, 0, 0, 1, address, random_word()));
+    end
+    stream_sent.push_back(ring_packet(0, 0, 0, 1, 1, 6));
+    stream_sent.push_back(ring_packet(0, 0, 0, 0, 1, random_word()));
+    stream_sent.push_back(ring_packet(0, 0, 0, 1, 1, 0));
+    stream_sent.push_back(ring_packet(0, 0, 0, 0, 1, random_word()));
+    ring_stream("hops 0", 0, 0);
+    refused = 0;
+    mode = expected_mode;
+    foreach (stream_sent[i]) begin
+      int address;
+      address = int'(stream_sent[i][20:16]);
+      check_answer("hops 0", stream_sent[i], stream_left[i], stream_output[i],
+                   address == 1 ? mode : idle_register(address));
+      if (address == 1 && stream_sent[i][25])
+        mode = int'(stream_sent[i][2:0]);
+      if (stream_left[i] && stream_output[i][26])
+        refused++;
+    end
+    expected_mode = 0;
+    $display("hops 0: every address read and written, %0d accesses to addresses 6 to 31 refused", refused);
+
+    // addresses above 31 in release 1.0's format
+    stream_sent.delete();
+    stream_sent.push_back({4'd0, 3'b001, 9'd33, 16'd1});
+    for (int high = 1; high < 16; high++)
+      stream_sent.push_back({4'd0, 3'b001, 4'(high), 5'd1, 16'(random_word())});
+    for (int i = 0; i < 48; i++)
+      stream_sent.push_back({4'(random_range(0, 15)), 1'b0, 1'(chance(20)), 1'(chance(50)), 9'(random_range(32, 511)),
+                             16'(random_word())});
+    ring_stream("address above 31", 0, 0);
+    foreach (stream_sent[i])
+      check_forwarded($sformatf("address above 31 (address %0d in release 1.0's format)", stream_sent[i][24:16]),
+                      stream_sent[i], stream_left[i], stream_output[i]);
+    wait_ring_cycles(4);
+    ring_read(1, error, mode);
+    if (error || mode != expected_mode)
+      fail($sformatf("address above 31: MODE read as %0d (error %0d) after requests for nodes further on, expected %0d",
+                     mode, error, expected_mode));
+    $display("address above 31: %0d requests forwarded, MODE unchanged", stream_sent.size());
+  endtask
+
+  // Ring packets of release 1.0 with bits 24:21 zero, against its recorded answers
+  `include "ring_replay_1_0.svh"
+
+  task automatic test_ring_replay();
+    int matched;
+
+    generate_mode = GENERATE_NONE;
+    mispredict_percent = 0;
+    exception_per_mille = 0;
+    ready_mode = READY_HIGH;
+    wait_retired(6000);
+    wait_ring_cycles(12);
+    stream_sent.delete();
+    for (int i = 0; i < RING_REPLAY_COUNT; i++)
+      stream_sent.push_back(RING_REPLAY[i][64:33]);
+    ring_stream("release 1.0 replay", 0, 0);
+    matched = 0;
+    foreach (stream_sent[i]) begin
+      logic [31:0] recorded;
+      recorded = RING_REPLAY[i][31:0];
+      if (RING_REPLAY[i][32] && !stream_left[i])
+        fail($sformatf("release 1.0 replay: packet %0d, a %s (%h), did not leave the node, release 1.0 sent %h", i,
+                       ring_describe(stream_sent[i]), stream_sent[i], recorded));
+      else if (!RING_REPLAY[i][32] && stream_left[i])
+        fail($sformatf("release 1.0 replay: packet %0d, a %s (%h), left as %h, release 1.0 sent nothing", i,
+                       ring_describe(stream_sent[i]), stream_sent[i], stream_output[i]));
+      else if (stream_left[i] && stream_output[i] != recorded)
+        fail($sformatf("release 1.0 replay: packet %0d, a %s (%h), left as %h, release 1.0 sent %h:%s", i,
+                       ring_describe(stream_sent[i]), stream_sent[i], stream_output[i], recorded,
+                       compare_ring_packet(stream_output[i], recorded)));
+      else
+        matched++;
+    end
+    expected_mode = 0;
+    $display("release 1.0 replay: %0d of %0d packets as release 1.0 sent them", matched, RING_REPLAY_COUNT);
+  endtask
+
+  // Ring reset alone with packets for this node and for nodes up to 255 further on in flight
+  task automatic ring_reset_with_packets(int reset_cycles, string name);
+    int low;
+    int high;
+    int taken_after;
+    int dropped;
+    int held_off;
+    int far_hops[6] = '{1, 15, 16, 17, 128, 255};
+
+    ring_write(1, 4);
+    wait_ring_cycles(12);
+    check_width(2, {name, ", before the reset"});
+
+    stream_sent.delete();
+    for (int i = 0; i < 40; i++)
+      case (i % 4)
+        0: stream_sent.push_back(ring_packet(random_range(16, 255), 0, 0, chance(50), random_range(0, 31),
+                                             random_word()));
+        1: stream_sent.push_back(ring_packet(random_range(1, 15), 0, chance(20), chance(50), random_range(0, 31),
+                                             random_word()));
+        2: stream_sent.push_back(ring_packet(0, 0, 0, 0, random_range(0, 1), random_word()));
+        default: stream_sent.push_back(ring_packet(16 * random_range(1, 15), 0, 0, 1, 1, random_word()));
+      endcase
+    stream_group_in_reset = 0;
+    ring_stream(name, 12, reset_cycles);
+    low = ring_reset_low_cycle;
+    high = ring_reset_high_cycle;
+    $display("%s: ring_rst_n low from ring cycle %0d to %0d, packets sent in cycles %0d to %0d", name, low, high,
+             stream_cycle[0], stream_cycle[$]);
+
+    taken_after = 0;
+    dropped = 0;
+    held_off = 0;
+    foreach (stream_sent[i]) begin
+      int sent;
+      bit optional;
+      logic [31:0] expected;
+      sent = stream_cycle[i];
+      if (sent > low && sent <= high) begin
+        if (stream_left[i])
+          fail($sformatf("%s: the node sent %h in ring cycle %0d, two cycles after a %s (%h) came in with %s", name,
+                         stream_output[i], sent + 2, ring_describe(stream_sent[i]), stream_sent[i], "ring_rst_n low"));
+        else
+          held_off++;
+        continue;
+      end
+
+      // cycles around each edge of the pin, where a packet may be lost
+      optional = sent == low - 1 || sent == low || sent == high + 1;
+      if (!stream_left[i]) begin
+        dropped++;
+        if (!optional)
+          fail($sformatf("%s: a %s (%h) sent in ring cycle %0d did not leave the node", name,
+                         ring_describe(stream_sent[i]), stream_sent[i], sent));
+        continue;
+      end
+      if (sent > high)
+        taken_after++;
+      if (!ring_taken(stream_sent[i]))
+        check_forwarded(name, stream_sent[i], 1, stream_output[i]);
+      else if (stream_sent[i][20:16] == 0)
+        check_answer(name, stream_sent[i], 1, stream_output[i], RING_ID);
+      else begin
+        expected = ring_answer(stream_sent[i], 0, sent < low - 1 ? 4 : 0);
+        if (stream_output[i] != expected && !(sent >= low - 1 && sent <= low && stream_output[i] ==
+                                              ring_answer(stream_sent[i], 0, 4)))
+          fail($sformatf("%s: a read of MODE sent in ring cycle %0d was answered as %h, expected %h (MODE %0d %s)",
+                         name, sent, stream_output[i], expected, expected[15:0],
+                         sent < low - 1 ? "before the reset" : "after the reset"));
+      end
+    end
+    if (taken_after == 0)
+      fail($sformatf("%s: no packet sent after the reset left the node", name));
+    $display("%s: %0d packets sent with ring_rst_n low not taken, %0d lost at the edges of the pin, %0d after it",
+             name, held_off, dropped, taken_after);
+    if (stream_group_in_reset > 2)
+      fail($sformatf("%s: the core left its copy of the mode during ring reset (group of %0d)", name,
+                     stream_group_in_reset));
+
+    // registers back to zero, and the node at work again
+    ring_expect(1, 0);
+    wait_ring_cycles(12);
+    check_width(4, {name, ", after the reset"});
+    stream_sent.delete();
+    foreach (far_hops[k])
+      stream_sent.push_back(ring_packet(far_hops[k], 0, 0, chance(50), random_range(0, 31), random_word()));
+    stream_sent.push_back(ring_packet(0, 0, 0, 1, 1, 2));
+    ring_stream({name, ", after the reset"}, 0, 0);
+    for (int i = 0; i < 6; i++)
+      check_forwarded({name, ", after the reset"}, stream_sent[i], stream_left[i], stream_output[i]);
+    check_answer({name, ", after the reset"}, stream_sent[6], stream_left[6], stream_output[6], 2);
+    wait_ring_cycles(12);
+    check_width(1, {name, ", first MODE write after the reset"});
+    ring_write(1, 0);
+    wait_ring_cycles(12);
+    expected_mode = 0;
+  endtask
+
+  task automatic test_ring_reset_hops();
+    generate_mode = GENERATE_RANDOM;
+    branch_percent = 30;
+    mispredict_percent = 10;
+    exception_per_mille = 2;
+    trim_percent = 30;
+    ready_mode = READY_HIGH;
+    latency_min = 1;
+    latency_max = 4;
+    wait_edges(100);
+    ring_reset_with_packets(6, "ring reset in flight");
+    ring_reset_with_packets(2, "short ring reset in flight");
+  endtask
+
   // Constrained random traffic
   task automatic test_random();
     generate_mode = GENERATE_RANDOM;
@@ -2141,7 +2484,7 @@
   typedef enum int {
     PHASE_NONE, PHASE_WORKLOAD, PHASE_LATENCY, PHASE_RECOVERY, PHASE_CHECKPOINT_IDS, PHASE_WRITEBACK_WINDOW,
     PHASE_CONFIG, PHASE_QUEUE_ALIAS, PHASE_CRACKING, PHASE_TRIM, PHASE_RESET_CORE, PHASE_RESET_RING, PHASE_RANDOM,
-    PHASE_REUSE_LIVE_ID, PHASE_EARLY_RETIRE
+    PHASE_REUSE_LIVE_ID, PHASE_EARLY_RETIRE, PHASE_RING_HOPS, PHASE_RING_REPLAY, PHASE_RING_RESET_HOPS
   } phase_t;
   phase_t running_phase = PHASE_NONE;
 
@@ -2161,6 +2504,9 @@
       "random": return PHASE_RANDOM;
       "reuse_live_id": return PHASE_REUSE_LIVE_ID;
       "early_retire": return PHASE_EARLY_RETIRE;
+      "ring_hops": return PHASE_RING_HOPS;
+      "ring_replay": return PHASE_RING_REPLAY;
+      "ring_reset_hops": return PHASE_RING_RESET_HOPS;
       default: return PHASE_NONE;
     endcase
   endfunction
@@ -2269,6 +2615,24 @@
     running_phase = PHASE_NONE;
   end
 
+  always begin
+    wait (running_phase == PHASE_RING_HOPS);
+    test_ring_hops();
+    running_phase = PHASE_NONE;
+  end
+
+  always begin
+    wait (running_phase == PHASE_RING_REPLAY);
+    test_ring_replay();
+    running_phase = PHASE_NONE;
+  end
+
+  always begin
+    wait (running_phase == PHASE_RING_RESET_HOPS);
+    test_ring_reset_hops();
+    running_phase = PHASE_NONE;
+  end
+
   always @(edge_done)
     if (finish_requested) begin
       $display("stopping after %0d errors or a watchdog", errors);
