Release 1.1, ring reach: the 8-bit hop count in two fields and the 5-bit address (config_ring.v only).
Applied by make to a copy of the RTL under build/ring_reach/src; rtl/ itself stays release 1.0's.
--- a/rtl/config_ring.v
+++ b/rtl/config_ring.v
@@ -1,5 +1,6 @@
 // Register ring node on ring_clk, with the MODE register and the occupancy readback from the core.
 // A packet is registered on entry and on exit, and a request with hops 0 is answered from the ring registers.
+// The hop count has 8 bits, in two fields (bits 31:28 low, bits 24:21 high), and the address 5 (bits 20:16).
 // MODE reaches the core as a held word with a toggle, and the counts come back through a four-phase request and
 // acknowledge around a held register in the core. Each domain shows the other that it is running by a flag that stays
 // low after its reset until the other side has seen it low, and no crossing moves unless both flags are seen high.
@@ -100,20 +101,20 @@
     end
   end
 
-  wire [3:0]  hops = packet[31:28];
+  wire [7:0]  hops = {packet[24:21], packet[31:28]};
   wire        response = packet[27];
   wire        write = packet[25];
-  wire [8:0]  address = packet[24:16];
+  wire [4:0]  address = packet[20:16];
   wire [15:0] write_data = packet[15:0];
 
   // Address decode
-  wire request_here = packet_valid && hops == 4'd0 && !response;
-  wire address_id = address == 9'd0;
-  wire address_mode = address == 9'd1;
-  wire address_queue_count = address == 9'd2;
-  wire address_free_count = address == 9'd3;
-  wire address_log_count = address == 9'd4;
-  wire address_status = address == 9'd5;
+  wire request_here = packet_valid && hops == 8'd0 && !response;
+  wire address_id = address == 5'd0;
+  wire address_mode = address == 5'd1;
+  wire address_queue_count = address == 5'd2;
+  wire address_free_count = address == 5'd3;
+  wire address_log_count = address == 5'd4;
+  wire address_status = address == 5'd5;
   wire address_core = address_mode || address_queue_count || address_free_count || address_log_count;
   wire address_known = address_id || address_core || address_status;
 
@@ -144,19 +145,21 @@
 
   always @(*) begin
     case (address)
-      9'd0: read_data = 16'h5245;
-      9'd1: read_data = {13'd0, mode};
-      9'd2: read_data = {8'd0, queue_copy};
-      9'd3: read_data = {8'd0, free_copy};
-      9'd4: read_data = {7'd0, log_copy};
-      9'd5: read_data = {15'd0, core_in_reset};
+      5'd0: read_data = 16'h5245;
+      5'd1: read_data = {13'd0, mode};
+      5'd2: read_data = {8'd0, queue_copy};
+      5'd3: read_data = {8'd0, free_copy};
+      5'd4: read_data = {7'd0, log_copy};
+      5'd5: read_data = {15'd0, core_in_reset};
       default: read_data = 16'd0;
     endcase
   end
 
   wire [15:0] answer_data = refused ? 16'd0 : (write ? write_data : read_data);
-  wire [31:0] answer = {4'd0, 1'b1, refused, write, address, answer_data};
-  wire [31:0] passed = {hops - 4'd1, packet[27:0]};
+  // An answer clears both hop fields, and a forwarded request carries the 8-bit count less one
+  wire [7:0]  hops_left = hops - 8'd1;
+  wire [31:0] answer = {4'd0, 1'b1, refused, write, 4'd0, address, answer_data};
+  wire [31:0] passed = {hops_left[3:0], packet[27:25], hops_left[7:4], packet[20:0]};
 
   // Output register
   reg        out_valid;
@@ -170,7 +173,7 @@
       out_valid <= packet_valid;
       if (request_here) begin
         out_packet <= answer;
-      end else if (hops != 4'd0) begin
+      end else if (hops != 8'd0) begin
         out_packet <= passed;
       end else begin
         out_packet <= packet;
