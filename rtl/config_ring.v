// Register ring node on ring_clk, with the MODE register and the occupancy readback from the core.
// A packet is registered on entry and on exit, and a request with hops 0 is answered from the ring registers.
// The hop count has 8 bits, in two fields (bits 31:28 low, bits 24:21 high), and the address 5 (bits 20:16).
// MODE reaches the core as a held word with a toggle, and the counts come back through a four-phase request and
// acknowledge around a held register in the core. Each domain shows the other that it is running by a flag that stays
// low after its reset until the other side has seen it low, and no crossing moves unless both flags are seen high.
module config_ring (
  input         ring_clock,
  input         ring_reset,
  input         ring_in_valid,
  input  [31:0] ring_in_data,
  output        ring_out_valid,
  output [31:0] ring_out_data,
  input         core_clock,
  input         core_reset,
  output        mode_dispatch_hold,
  output [1:0]  mode_rename_width,
  input  [7:0]  queue_count,
  input  [7:0]  free_count,
  input  [8:0]  log_count
);

  // Running flags
  reg  ring_running;
  reg  core_running;
  wire ring_running_seen;
  wire ring_running_echo;
  wire core_running_seen;
  wire core_running_echo;

  // Synchronisers in this node have no reset, so that each side sees the other's state as it is, also right after
  // its own reset.
  synchronizer u_ring_running_sync (
    .clock    (core_clock),
    .reset    (1'b0),
    .data_in  (ring_running),
    .data_out (ring_running_seen)
  );

  synchronizer u_ring_running_echo_sync (
    .clock    (ring_clock),
    .reset    (1'b0),
    .data_in  (ring_running_seen),
    .data_out (ring_running_echo)
  );

  synchronizer u_core_running_sync (
    .clock    (ring_clock),
    .reset    (1'b0),
    .data_in  (core_running),
    .data_out (core_running_seen)
  );

  synchronizer u_core_running_echo_sync (
    .clock    (core_clock),
    .reset    (1'b0),
    .data_in  (core_running_seen),
    .data_out (core_running_echo)
  );

  always @(posedge ring_clock) begin
    if (ring_reset) begin
      ring_running <= 1'b0;
    end else if (!ring_running_echo) begin
      ring_running <= 1'b1;
    end
  end

  always @(posedge core_clock) begin
    if (core_reset) begin
      core_running <= 1'b0;
    end else if (!core_running_echo) begin
      core_running <= 1'b1;
    end
  end

  wire ring_link_up = ring_running && ring_running_echo && core_running_seen;
  wire core_link_up = core_running && ring_running_seen;

  reg ring_link_was_up;

  always @(posedge ring_clock) begin
    if (ring_reset) begin
      ring_link_was_up <= 1'b0;
    end else begin
      ring_link_was_up <= ring_link_up;
    end
  end

  // Input register
  reg        packet_valid;
  reg [31:0] packet;

  always @(posedge ring_clock) begin
    if (ring_reset) begin
      packet_valid <= 1'b0;
      packet <= 32'd0;
    end else begin
      packet_valid <= ring_in_valid;
      packet <= ring_in_data;
    end
  end

  wire [7:0]  hops = {packet[24:21], packet[31:28]};
  wire        response = packet[27];
  wire        write = packet[25];
  wire [4:0]  address = packet[20:16];
  wire [15:0] write_data = packet[15:0];

  // Address decode
  wire request_here = packet_valid && hops == 8'd0 && !response;
  wire address_id = address == 5'd0;
  wire address_mode = address == 5'd1;
  wire address_queue_count = address == 5'd2;
  wire address_free_count = address == 5'd3;
  wire address_log_count = address == 5'd4;
  wire address_status = address == 5'd5;
  wire address_core = address_mode || address_queue_count || address_free_count || address_log_count;
  wire address_known = address_id || address_core || address_status;

  // Core state as the ring sees it
  reg  counts_stale;
  wire core_in_reset = !core_running_seen || counts_stale;
  wire refused = !address_known || (address_core && core_in_reset);

  // MODE register
  reg [2:0] mode;
  wire      mode_write = request_here && write && address_mode && !core_in_reset;

  always @(posedge ring_clock) begin
    if (ring_reset) begin
      mode <= 3'd0;
    end else if (mode_write) begin
      mode <= write_data[2:0];
    end
  end

  // Occupancy copies
  reg [7:0] queue_copy;
  reg [7:0] free_copy;
  reg [8:0] log_copy;

  // Read data
  reg [15:0] read_data;

  always @(*) begin
    case (address)
      5'd0: read_data = 16'h5245;
      5'd1: read_data = {13'd0, mode};
      5'd2: read_data = {8'd0, queue_copy};
      5'd3: read_data = {8'd0, free_copy};
      5'd4: read_data = {7'd0, log_copy};
      5'd5: read_data = {15'd0, core_in_reset};
      default: read_data = 16'd0;
    endcase
  end

  wire [15:0] answer_data = refused ? 16'd0 : (write ? write_data : read_data);
  // An answer clears both hop fields, and a forwarded request carries the 8-bit count less one
  wire [7:0]  hops_left = hops - 8'd1;
  wire [31:0] answer = {4'd0, 1'b1, refused, write, 4'd0, address, answer_data};
  wire [31:0] passed = {hops_left[3:0], packet[27:25], hops_left[7:4], packet[20:0]};

  // Output register
  reg        out_valid;
  reg [31:0] out_packet;

  always @(posedge ring_clock) begin
    if (ring_reset) begin
      out_valid <= 1'b0;
      out_packet <= 32'd0;
    end else begin
      out_valid <= packet_valid;
      if (request_here) begin
        out_packet <= answer;
      end else if (hops != 8'd0) begin
        out_packet <= passed;
      end else begin
        out_packet <= packet;
      end
    end
  end

  assign ring_out_valid = out_valid;
  assign ring_out_data = out_packet;

  // MODE toward the core
  reg       mode_toggle;
  reg [2:0] mode_held;
  wire      mode_send = ring_link_up && (mode_write || !ring_link_was_up);

  always @(posedge ring_clock) begin
    if (ring_reset) begin
      mode_toggle <= 1'b0;
    end else if (mode_send) begin
      mode_toggle <= !mode_toggle;
    end
  end

  // The held word has no reset. A ring reset may flip the toggle, and the core must then take the old word again.
  always @(posedge ring_clock) begin
    if (mode_send) begin
      mode_held <= mode_write ? write_data[2:0] : mode;
    end
  end

  // The core samples the word about three core cycles after the toggle, well inside the ring cycle that it stays still.
  wire mode_toggle_seen;
  reg  mode_toggle_taken;

  synchronizer u_mode_toggle_sync (
    .clock    (core_clock),
    .reset    (1'b0),
    .data_in  (mode_toggle),
    .data_out (mode_toggle_seen)
  );

  always @(posedge core_clock) begin
    mode_toggle_taken <= mode_toggle_seen;
  end

  wire mode_arrived = core_link_up && mode_toggle_seen != mode_toggle_taken;

  // A core reset sets the hold, so dispatch stays closed until the ring's word arrives again and brings back the
  // mode bits in force.
  reg       dispatch_hold;
  reg [1:0] rename_width;

  always @(posedge core_clock) begin
    if (core_reset) begin
      dispatch_hold <= 1'b1;
      rename_width <= 2'd0;
    end else if (mode_arrived) begin
      dispatch_hold <= mode_held[0];
      rename_width <= mode_held[2:1];
    end
  end

  assign mode_dispatch_hold = dispatch_hold;
  assign mode_rename_width = rename_width;

  // Count request from the ring
  reg  count_request;
  wire count_request_seen;
  reg  count_acknowledge;
  wire count_acknowledge_seen;
  wire count_sample = ring_link_up && count_request && count_acknowledge_seen;

  always @(posedge ring_clock) begin
    if (ring_reset) begin
      count_request <= 1'b0;
    end else if (ring_link_up && count_request == count_acknowledge_seen) begin
      count_request <= !count_request;
    end
  end

  synchronizer u_count_request_sync (
    .clock    (core_clock),
    .reset    (1'b0),
    .data_in  (count_request),
    .data_out (count_request_seen)
  );

  // Held counts in the core
  // They have no reset, so that a core reset cannot move them while the ring may still be sampling them.
  reg [7:0] held_queue_count;
  reg [7:0] held_free_count;
  reg [8:0] held_log_count;

  always @(posedge core_clock) begin
    if (core_reset) begin
      count_acknowledge <= 1'b0;
    end else if (core_link_up) begin
      count_acknowledge <= count_request_seen;
    end
  end

  always @(posedge core_clock) begin
    if (core_link_up && count_request_seen && !count_acknowledge) begin
      held_queue_count <= queue_count;
      held_free_count <= free_count;
      held_log_count <= log_count;
    end
  end

  synchronizer u_count_acknowledge_sync (
    .clock    (ring_clock),
    .reset    (1'b0),
    .data_in  (count_acknowledge),
    .data_out (count_acknowledge_seen)
  );

  // Count sample in the ring
  always @(posedge ring_clock) begin
    if (ring_reset) begin
      queue_copy <= 8'd0;
      free_copy <= 8'd0;
      log_copy <= 9'd0;
    end else if (count_sample) begin
      queue_copy <= held_queue_count;
      free_copy <= held_free_count;
      log_copy <= held_log_count;
    end
  end

  // After a core reset the copies are refused until a sample taken since then has arrived.
  always @(posedge ring_clock) begin
    if (ring_reset) begin
      counts_stale <= 1'b0;
    end else if (!core_running_seen) begin
      counts_stale <= 1'b1;
    end else if (count_sample) begin
      counts_stale <= 1'b0;
    end
  end

endmodule
