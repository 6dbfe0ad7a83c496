Release 1.1, ring reach: the ring packet format with the 8-bit hop count, for the bench's ring checks.
Applied by make to a copy of model/, which stays release 1.0's.
--- a/model/rename_model.sv
+++ b/model/rename_model.sv
@@ -817,4 +817,56 @@
     return text;
   endfunction
 
+  // Register ring packets
+  // The hop count has eight bits, hops[3:0] in bits 31:28 and hops[7:4] in bits 24:21, around the response, error
+  // and write bits. A packet whose bits 24:21 are zero reads as it did with the four-bit count.
+  localparam int RING_ID = 16'h5245;
+  localparam int RING_REGISTERS = 6;
+
+  function automatic logic [31:0] ring_packet(int hops, bit response, bit error, bit write, int address, int data);
+    logic [7:0] count;
+    count = 8'(hops);
+    return {count[3:0], response, error, write, count[7:4], 5'(address), 16'(data)};
+  endfunction
+
+  function automatic int ring_hops(logic [31:0] packet);
+    return int'({packet[24:21], packet[31:28]});
+  endfunction
+
+  // A request for this node, answered here
+  function automatic bit ring_taken(logic [31:0] packet);
+    return !packet[27] && ring_hops(packet) == 0;
+  endfunction
+
+  // A request for a node further on
+  function automatic logic [31:0] ring_forwarded(logic [31:0] packet);
+    return ring_packet(ring_hops(packet) - 1, packet[27], packet[26], packet[25], int'(packet[20:16]),
+                       int'(packet[15:0]));
+  endfunction
+
+  // Answer to a request taken here, with the read data or the write data
+  function automatic logic [31:0] ring_answer(logic [31:0] request, bit error, int data);
+    return ring_packet(0, 1, error, request[25], int'(request[20:16]), error ? 0 : data);
+  endfunction
+
+  // Fields of a ring packet against the expected one
+  function automatic string compare_ring_packet(logic [31:0] packet, logic [31:0] expected);
+    string text;
+
+    text = "";
+    if (ring_hops(packet) != ring_hops(expected))
+      text = {text, $sformatf(" hops %0d/%0d", ring_hops(packet), ring_hops(expected))};
+    if (packet[27] !== expected[27])
+      text = {text, $sformatf(" response %0d/%0d", packet[27], expected[27])};
+    if (packet[26] !== expected[26])
+      text = {text, $sformatf(" error %0d/%0d", packet[26], expected[26])};
+    if (packet[25] !== expected[25])
+      text = {text, $sformatf(" write %0d/%0d", packet[25], expected[25])};
+    if (packet[20:16] !== expected[20:16])
+      text = {text, $sformatf(" address %0d/%0d", packet[20:16], expected[20:16])};
+    if (packet[15:0] !== expected[15:0])
+      text = {text, $sformatf(" data %04h/%04h", packet[15:0], expected[15:0])};
+    return text;
+  endfunction
+
 endpackage
