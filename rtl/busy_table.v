// Busy bit of every physical register, and the registered writeback tags.
// The free list also reads the busy bits, of the tags that retire frees and of the tags next in line for its window,
// to hold a freed tag until its writer's writeback.
module busy_table #(
  parameter PHYS_REGS = 96
) (
  input              clock,
  input              reset,
  input      [3:0]   writeback_valid,
  input      [31:0]  writeback_tag,
  output reg [3:0]   writeback_valid_q,
  output reg [31:0]  writeback_tag_q,
  input      [3:0]   allocate_valid,
  input      [31:0]  allocate_tag,
  input      [31:0]  free_tag,
  output     [3:0]   free_busy,
  input      [31:0]  fetch_tag,
  output     [3:0]   fetch_busy,
  input      [127:0] lookup_tag,
  output     [15:0]  lookup_busy
);

  reg [PHYS_REGS-1:0] busy;

  // Writeback ports
  always @(posedge clock) begin
    if (reset) begin
      writeback_valid_q <= 4'b0000;
    end else begin
      writeback_valid_q <= writeback_valid;
    end
    writeback_tag_q <= writeback_tag;
  end

  // Writeback hits of each tag
  reg [PHYS_REGS-1:0] written;
  integer tag;
  integer port;
  always @* begin
    for (tag = 0; tag < PHYS_REGS; tag = tag + 1) begin
      written[tag] = 1'b0;
      for (port = 0; port < 4; port = port + 1) begin
        if (writeback_valid_q[port] && {24'd0, writeback_tag_q[8*port +: 8]} == tag) begin
          written[tag] = 1'b1;
        end
      end
    end
  end

  wire [PHYS_REGS-1:0] busy_after = busy & ~written;

  // An allocation wins over a writeback of the same tag, which can only be a stale one.
  always @(posedge clock) begin
    if (reset) begin
      busy <= {PHYS_REGS{1'b0}};
    end else begin
      for (tag = 0; tag < PHYS_REGS; tag = tag + 1) begin
        if (written[tag]) begin
          busy[tag] <= 1'b0;
        end
        for (port = 0; port < 4; port = port + 1) begin
          if (allocate_valid[port] && {24'd0, allocate_tag[8*port +: 8]} == tag) begin
            busy[tag] <= 1'b1;
          end
        end
      end
    end
  end

  // Freed tags still waiting for a writeback, and tags next in line for the free-list window
  genvar port_index;
  generate
    for (port_index = 0; port_index < 4; port_index = port_index + 1) begin : g_free
      wire [7:0] free_index = free_tag[8*port_index +: 8];
      wire [7:0] fetch_index = fetch_tag[8*port_index +: 8];
      assign free_busy[port_index] = (free_index < PHYS_REGS) && busy_after[free_index];
      assign fetch_busy[port_index] = (fetch_index < PHYS_REGS) && busy[fetch_index];
    end
  endgenerate

  // Lookups
  genvar lookup;
  generate
    for (lookup = 0; lookup < 16; lookup = lookup + 1) begin : g_lookup
      wire [7:0] lookup_index = lookup_tag[8*lookup +: 8];
      assign lookup_busy[lookup] = (lookup_index < PHYS_REGS) && busy[lookup_index];
    end
  endgenerate

endmodule
