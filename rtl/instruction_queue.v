// Instruction queue of 128 entries in four banks of three 32x46 macros.
// Dispatch lane i is written to position tail + i, which lives in bank (tail + i) mod 4, and up to four of the
// oldest entries are read each cycle, one a bank, as far as the cracker's buffer has room. The head moves when an
// entry is read. The start-position table records the position of each marked instruction for the discard range.
module instruction_queue (
  input              clock,
  input              reset,
  input              scan_en,
  input      [3:0]   lane_valid,
  input      [551:0] lane_instr,
  input              discard_lanes,
  input              flush,
  input              kill_valid,
  input              read_block,
  input      [3:0]   buffer_space,
  input      [31:0]  start_select,
  output     [8:0]   start_position,
  output reg [8:0]   tail,
  output reg [8:0]   head,
  output     [7:0]   queue_count,
  output     [3:0]   mark_write_valid,
  output     [19:0]  mark_write_id,
  output reg [3:0]   read_valid,
  output reg [35:0]  read_position,
  output reg [1:0]   read_rotation,
  output     [551:0] read_data
);


  // Write crossbar
  wire [3:0] lane_write = discard_lanes ? 4'b0000 : lane_valid;
  wire [2:0] write_count = {2'b00, lane_write[0]} + {2'b00, lane_write[1]} + {2'b00, lane_write[2]} + {2'b00, lane_write[3]};

  wire [3:0]   bank_write;
  wire [19:0]  bank_write_row;
  wire [551:0] bank_write_data;

  // A configuration instruction's new vtype is checked here, and reserved bit 135 keeps the result, so that the
  // cracker's path behind the queue read does not hold the check.
  wire [551:0] lane_marked;

  genvar lane_check;
  generate
    for (lane_check = 0; lane_check < 4; lane_check = lane_check + 1) begin : g_check
      wire [137:0] instr = lane_instr[138*lane_check +: 138];
      wire [7:0]   vtype = instr[46:39];
      wire [2:0]   avl_form = instr[49:47];
      wire         illegal = avl_form[2] || vtype[2:0] == 3'd4 || vtype[5] || (vtype[2] && vtype[4:3] > vtype[1:0] - 2'd1);
      assign lane_marked[138*lane_check +: 138] = {instr[137:136], illegal, instr[134:0]};
    end
  endgenerate

  genvar bank;
  generate
    for (bank = 0; bank < 4; bank = bank + 1) begin : g_write
      wire [1:0] lane = bank[1:0] - tail[1:0];
      wire [8:0] position = tail + {7'd0, lane};
      assign bank_write[bank] = lane_write[lane];
      assign bank_write_row[5*bank +: 5] = position[6:2];
      assign bank_write_data[138*bank +: 138] = lane_marked[138*lane +: 138];
    end
  endgenerate

  // Marks and start positions
  reg [287:0] start_table;

  genvar lane_index;
  generate
    for (lane_index = 0; lane_index < 4; lane_index = lane_index + 1) begin : g_mark
      assign mark_write_valid[lane_index] = lane_write[lane_index] && lane_instr[138*lane_index + 129];
      assign mark_write_id[5*lane_index +: 5] = lane_instr[138*lane_index + 130 +: 5];
    end
  endgenerate

  integer entry;
  integer mark_lane;
  always @(posedge clock) begin
    for (entry = 0; entry < 32; entry = entry + 1) begin
      for (mark_lane = 0; mark_lane < 4; mark_lane = mark_lane + 1) begin
        if (mark_write_valid[mark_lane] && mark_write_id[5*mark_lane +: 5] == entry[4:0]) begin
          start_table[9*entry +: 9] <= tail + mark_lane[8:0];
        end
      end
    end
  end

  reg     [8:0] start_found;
  integer       select_index;

  always @* begin
    start_found = 9'd0;
    for (select_index = 0; select_index < 32; select_index = select_index + 1) begin
      start_found = start_found | ({9{start_select[select_index]}} & start_table[9*select_index +: 9]);
    end
  end

  assign start_position = start_found;

  // Read selection
  wire [8:0] occupancy = tail - head;
  wire [2:0] in_flight = {2'b00, read_valid[0]} + {2'b00, read_valid[1]} + {2'b00, read_valid[2]} + {2'b00, read_valid[3]};
  wire [4:0] credit = {1'b0, buffer_space} - {2'b00, in_flight};
  wire [2:0] credit_reads = credit[4] ? 3'd0 : (credit[3:0] > 4'd4) ? 3'd4 : credit[2:0];
  wire [2:0] queued_reads = (occupancy > 9'd4) ? 3'd4 : occupancy[2:0];
  wire [2:0] read_count = read_block ? 3'd0 : (credit_reads < queued_reads) ? credit_reads : queued_reads;

  wire [3:0]  bank_read;
  wire [19:0] bank_read_row;

  generate
    for (bank = 0; bank < 4; bank = bank + 1) begin : g_read
      wire [1:0] age = bank[1:0] - head[1:0];
      wire [8:0] position = head + {7'd0, age};
      assign bank_read[bank] = {1'b0, age} < read_count;
      assign bank_read_row[5*bank +: 5] = position[6:2];
    end
  endgenerate

  // Pointers. A discard sets the tail to the region's start, and the head too once the region has left the queue,
  // so that discarded positions are given out again and a live region never starts 512 positions behind the
  // tail. Entries read in the discard cycle past the region's start are skipped, and the cracker drops them.
  wire       start_queued = (head <= tail) ? (start_found >= head && start_found < tail)
                                           : (start_found >= head || start_found < tail);
  wire [8:0] start_offset = start_found - head;
  wire       start_read = start_offset < {6'd0, read_count};
  wire       start_behind = kill_valid && !(start_queued && !start_read);
  wire [8:0] head_next = start_behind ? start_found : head + {6'd0, read_count};
  reg  [8:0] tail_next;

  always @* begin
    if (flush) begin
      tail_next = head;
    end else if (kill_valid) begin
      tail_next = start_found;
    end else begin
      tail_next = tail + {6'd0, write_count};
    end
  end

  wire [8:0] occupancy_now = tail - head;

  assign queue_count = occupancy_now[7:0];

  always @(posedge clock) begin
    if (reset) begin
      head <= 9'd0;
      tail <= 9'd0;
    end else begin
      head <= head_next;
      tail <= tail_next;
    end
  end

  // QR register
  integer valid_age;
  always @(posedge clock) begin
    if (reset) begin
      read_valid <= 4'b0000;
    end else begin
      for (valid_age = 0; valid_age < 4; valid_age = valid_age + 1) begin
        read_valid[valid_age] <= valid_age < read_count;
      end
    end
  end

  integer position_age;
  always @(posedge clock) begin
    for (position_age = 0; position_age < 4; position_age = position_age + 1) begin
      read_position[9*position_age +: 9] <= head + position_age[8:0];
    end
    read_rotation <= head[1:0];
  end

  // Banks
  generate
    for (bank = 0; bank < 4; bank = bank + 1) begin : g_bank
      wire write_clock;
      wire read_clock;

      clock_gate u_write_gate (
        .clock       (clock),
        .enable      (bank_write[bank]),
        .test_enable (scan_en),
        .gated_clock (write_clock)
      );

      clock_gate u_read_gate (
        .clock       (clock),
        .enable      (bank_read[bank]),
        .test_enable (scan_en),
        .gated_clock (read_clock)
      );

      genvar slice;
      for (slice = 0; slice < 3; slice = slice + 1) begin : g_slice
        sram_32x46 u_sram (
          .write_clock   (write_clock),
          .write_enable  (bank_write[bank]),
          .write_address (bank_write_row[5*bank +: 5]),
          .write_data    (bank_write_data[138*bank + 46*slice +: 46]),
          .read_clock    (read_clock),
          .read_enable   (bank_read[bank]),
          .read_address  (bank_read_row[5*bank +: 5]),
          .read_data     (read_data[138*bank + 46*slice +: 46])
        );
      end
    end
  endgenerate

endmodule
