// Circular free list of physical tags in flops, with a window of the next eight tags.
// The list is held in four banks by position mod 4, so that the window refills four tags and retire appends four
// tags a cycle with one read and one write port a bank. Renaming takes its tags from the window in order, and a
// restore moves the head back and refills the window from the list. A tag freed before its writer's writeback is
// held in the list until the busy table shows it written, and the refill stops at it, so tags still leave the list
// in order and none is taken while a writeback for its earlier writer can come.
module free_list #(
  parameter PHYS_REGS = 96
) (
  input             clock,
  input             reset,
  input             rename_fire,
  input      [2:0]  allocate_count,
  input      [2:0]  premark_allocate_count,
  output     [31:0] window_tag,
  output reg [3:0]  window_count,
  output     [7:0]  snapshot_head,
  input      [3:0]  free_valid,
  input      [31:0] free_tag,
  input             restore_snapshot,
  input      [7:0]  restore_head,
  input             restore_committed,
  input      [3:0]  free_busy,
  output     [31:0] fetch_tag,
  input      [3:0]  fetch_busy,
  output reg [7:0]  free_count
);

  // The list size must be a power of two so that positions wrap by their width.
  localparam ENTRIES = PHYS_REGS - 32;
  localparam POINTER_BITS = $clog2(ENTRIES) + 1;
  localparam ROW_BITS = $clog2(ENTRIES / 4);
  localparam ROWS = ENTRIES / 4;
  localparam TAG_BITS = $clog2(PHYS_REGS);

  reg [POINTER_BITS-1:0] head;
  reg [POINTER_BITS-1:0] tail;
  reg [POINTER_BITS-1:0] committed_head;
  reg [TAG_BITS*ENTRIES-1:0] list;
  reg [ENTRIES-1:0]      list_held;
  reg [63:0]             window;

  wire [POINTER_BITS-1:0] window_span = {{(POINTER_BITS-4){1'b0}}, window_count};

  assign window_tag = window[31:0];

  wire [POINTER_BITS-1:0] premark_head = head + {{(POINTER_BITS-3){1'b0}}, premark_allocate_count};
  assign snapshot_head = premark_head;

  // Allocation and window refill
  wire [2:0]              taken = rename_fire ? allocate_count : 3'd0;
  wire [POINTER_BITS-1:0] count = tail - head;
  wire [POINTER_BITS-1:0] beyond_window = count - window_span;
  wire [2:0]              list_available = (beyond_window > {{(POINTER_BITS-3){1'b0}}, 3'd4}) ? 3'd4 : beyond_window[2:0];
  wire [POINTER_BITS-1:0] fetch_position = head + window_span;

  wire [31:0] bank_tag;
  wire [ROW_BITS*4-1:0] bank_fetch_row;
  wire [31:0] fetched;

  genvar bank;
  generate
    for (bank = 0; bank < 4; bank = bank + 1) begin : g_fetch
      wire [1:0]              offset = bank[1:0] - fetch_position[1:0];
      wire [POINTER_BITS-1:0] position = fetch_position + {{(POINTER_BITS-2){1'b0}}, offset};
      wire [ROW_BITS-1:0]     row = position[ROW_BITS+1:2];
      assign bank_tag[8*bank +: 8] = list[TAG_BITS*(4*row + bank) +: TAG_BITS];
      assign bank_fetch_row[ROW_BITS*bank +: ROW_BITS] = row;
    end
    for (bank = 0; bank < 4; bank = bank + 1) begin : g_fetched
      wire [1:0] source = fetch_position[1:0] + bank;
      assign fetched[8*bank +: 8] = bank_tag[8*source +: 8];
    end
  endgenerate

  // Held flags of the eight places after the window, registered a cycle ahead. The window's end moves by the
  // number of tags fetched, so that number picks the flags of this cycle's places.
  reg [7:0] ahead_held;
  reg [2:0] ahead_fill;
  reg [3:0] fetched_held;
  integer   candidate;

  always @* begin
    for (candidate = 0; candidate < 4; candidate = candidate + 1) begin
      fetched_held[candidate] = ahead_held[ahead_fill + candidate[2:0]];
    end
  end

  // Fetch stops at the first held tag
  wire [2:0] fetch_clear = fetched_held[0] ? 3'd0 : fetched_held[1] ? 3'd1 : fetched_held[2] ? 3'd2 :
                           fetched_held[3] ? 3'd3 : 3'd4;

  // Tags next in line, registered for the busy lookup that releases a held one. Only a place below the tail holds a
  // tag, and it keeps that tag until it is allocated.
  reg [31:0]            fetch_tag_q;
  reg [ROW_BITS*4-1:0]  fetch_row_q;
  reg [3:0]             fetch_valid_q;
  integer               fetch_bank;

  always @(posedge clock) begin
    if (reset) begin
      fetch_valid_q <= 4'b0000;
    end else begin
      for (fetch_bank = 0; fetch_bank < 4; fetch_bank = fetch_bank + 1) begin
        fetch_valid_q[fetch_bank] <= {1'b0, fetch_bank[1:0] - fetch_position[1:0]} < list_available;
      end
    end
    fetch_tag_q <= bank_tag;
    fetch_row_q <= bank_fetch_row;
  end

  assign fetch_tag = fetch_tag_q;

  // Window after each possible number of allocations, so that the allocation count only picks one
  reg [319:0] window_option;
  reg [3:0]   kept;
  reg [3:0]   shifted;
  integer     slot;
  integer     taken_option;

  always @* begin
    window_option = 320'd0;
    for (taken_option = 0; taken_option < 5; taken_option = taken_option + 1) begin
      kept = window_count - taken_option[3:0];
      for (slot = 0; slot < 8 - taken_option; slot = slot + 1) begin
        window_option[64*taken_option + 8*slot +: 8] = window[8*(slot + taken_option) +: 8];
      end
      for (slot = 0; slot < 8; slot = slot + 1) begin
        shifted = slot[3:0] - kept;
        if (slot >= kept) begin
          window_option[64*taken_option + 8*slot +: 8] = fetched[8*shifted[1:0] +: 8];
        end
      end
    end
  end

  wire [63:0] window_next = window_option[64*taken +: 64];

  // Frees appended at the tail in log order
  wire [2:0] free_number = {2'b00, free_valid[0]} + {2'b00, free_valid[1]} + {2'b00, free_valid[2]} + {2'b00, free_valid[3]};
  reg  [7:0] free_order;
  reg  [1:0] free_running;
  integer    free_index;

  always @* begin
    free_running = 2'd0;
    for (free_index = 0; free_index < 4; free_index = free_index + 1) begin
      free_order[2*free_index +: 2] = free_running;
      free_running = free_running + {1'b0, free_valid[free_index]};
    end
  end

  wire [3:0]  bank_free;
  wire [31:0] bank_free_tag;
  wire [3:0]  bank_free_held;
  wire [ROW_BITS*4-1:0] bank_free_row;

  generate
    for (bank = 0; bank < 4; bank = bank + 1) begin : g_free
      wire [1:0]              offset = bank[1:0] - tail[1:0];
      wire [POINTER_BITS-1:0] position = tail + {{(POINTER_BITS-2){1'b0}}, offset};
      reg  [7:0]              tag;
      reg                     held;
      integer                 source;
      always @* begin
        tag = 8'd0;
        held = 1'b0;
        for (source = 0; source < 4; source = source + 1) begin
          if (free_valid[source] && free_order[2*source +: 2] == offset) begin
            tag = free_tag[8*source +: 8];
            held = free_busy[source];
          end
        end
      end
      assign bank_free[bank] = {1'b0, offset} < free_number;
      assign bank_free_tag[8*bank +: 8] = tag;
      assign bank_free_held[bank] = held;
      assign bank_free_row[ROW_BITS*bank +: ROW_BITS] = position[ROW_BITS+1:2];
    end
  endgenerate

  integer row_index;
  integer bank_index;
  always @(posedge clock) begin
    if (reset) begin
      for (row_index = 0; row_index < ENTRIES; row_index = row_index + 1) begin
        list[TAG_BITS*row_index +: TAG_BITS] <= 32 + row_index[TAG_BITS-1:0];
      end
    end else begin
      for (row_index = 0; row_index < ROWS; row_index = row_index + 1) begin
        for (bank_index = 0; bank_index < 4; bank_index = bank_index + 1) begin
          if (bank_free[bank_index] && {{(32-ROW_BITS){1'b0}}, bank_free_row[ROW_BITS*bank_index +: ROW_BITS]} == row_index) begin
            list[TAG_BITS*(4*row_index + bank_index) +: TAG_BITS] <= bank_free_tag[8*bank_index +: TAG_BITS];
          end
        end
      end
    end
  end

  // Held flags, set by a free and cleared once the busy table shows the writeback
  reg [ENTRIES-1:0] list_held_next;

  always @* begin
    list_held_next = list_held;
    for (row_index = 0; row_index < ROWS; row_index = row_index + 1) begin
      for (bank_index = 0; bank_index < 4; bank_index = bank_index + 1) begin
        if (fetch_valid_q[bank_index] && !fetch_busy[bank_index]
            && {{(32-ROW_BITS){1'b0}}, fetch_row_q[ROW_BITS*bank_index +: ROW_BITS]} == row_index) begin
          list_held_next[4*row_index + bank_index] = 1'b0;
        end
        if (bank_free[bank_index] && {{(32-ROW_BITS){1'b0}}, bank_free_row[ROW_BITS*bank_index +: ROW_BITS]} == row_index) begin
          list_held_next[4*row_index + bank_index] = bank_free_held[bank_index];
        end
      end
    end
  end

  always @(posedge clock) begin
    if (reset) begin
      list_held <= {ENTRIES{1'b0}};
    end else begin
      list_held <= list_held_next;
    end
  end

  // Pointers
  wire [POINTER_BITS-1:0] freed = {{(POINTER_BITS-3){1'b0}}, free_number};
  wire [POINTER_BITS-1:0] tail_next = tail + freed;
  reg  [POINTER_BITS-1:0] head_next;

  always @* begin
    if (restore_committed) begin
      head_next = committed_head;
    end else if (restore_snapshot) begin
      head_next = restore_head[POINTER_BITS-1:0];
    end else begin
      head_next = head + {{(POINTER_BITS-3){1'b0}}, taken};
    end
  end

  wire [POINTER_BITS-1:0] count_next = tail_next - head_next;

  always @(posedge clock) begin
    if (reset) begin
      head <= {POINTER_BITS{1'b0}};
      tail <= ENTRIES;
      committed_head <= {POINTER_BITS{1'b0}};
      free_count <= ENTRIES;
    end else begin
      head <= head_next;
      tail <= tail_next;
      committed_head <= committed_head + freed;
      free_count <= count_next;
    end
  end

  // Window
  integer window_index;
  // Window counts after each possible number of allocations, formed before the allocations are known
  reg     [19:0] count_after;
  reg     [14:0] fill_after;
  reg     [3:0]  left;
  reg     [3:0]  room;
  reg     [2:0]  fill;
  integer        option;

  always @* begin
    for (option = 0; option < 5; option = option + 1) begin
      left = window_count - option[3:0];
      room = 4'd8 - left;
      fill = (room > 4'd4) ? 3'd4 : room[2:0];
      fill = (fill < fetch_clear) ? fill : fetch_clear;
      fill = (fill < list_available) ? fill : list_available;
      count_after[4*option +: 4] = left + {1'b0, fill};
      fill_after[3*option +: 3] = fill;
    end
  end

  // Held flags ahead, at the places after the next cycle's window, which starts where this one ends or at the
  // restored head. The place where this window ends is formed again from the flags' own registers, to keep the load
  // off the refill path.
  reg  [POINTER_BITS-1:0] ahead_start;
  wire [POINTER_BITS-1:0] window_end = ahead_start + {{(POINTER_BITS-3){1'b0}}, ahead_fill};
  wire [POINTER_BITS-1:0] ahead_base = restore_committed ? committed_head :
                                       restore_snapshot ? restore_head[POINTER_BITS-1:0] : window_end;
  reg  [7:0]              ahead_next;
  reg  [POINTER_BITS-1:0] ahead_position;
  integer                 ahead_index;

  always @* begin
    for (ahead_index = 0; ahead_index < 8; ahead_index = ahead_index + 1) begin
      ahead_position = ahead_base + ahead_index[POINTER_BITS-1:0];
      ahead_next[ahead_index] = list_held_next[ahead_position[ROW_BITS+1:0]];
    end
  end

  always @(posedge clock) begin
    if (reset) begin
      ahead_start <= {{(POINTER_BITS-4){1'b0}}, 4'd8};
      ahead_held <= 8'd0;
      ahead_fill <= 3'd0;
    end else begin
      ahead_start <= ahead_base;
      ahead_held <= ahead_next;
      ahead_fill <= (restore_committed || restore_snapshot) ? 3'd0 : fill_after[3*taken +: 3];
    end
  end

  always @(posedge clock) begin
    if (reset) begin
      for (window_index = 0; window_index < 8; window_index = window_index + 1) begin
        window[8*window_index +: 8] <= 8'd32 + window_index[7:0];
      end
      window_count <= 4'd8;
    end else if (restore_committed || restore_snapshot) begin
      window_count <= 4'd0;
    end else begin
      window <= window_next;
      window_count <= count_after[4*taken +: 4];
    end
  end

endmodule
