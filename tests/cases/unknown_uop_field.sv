// Outputs of one cycle with one unknown bit in a transferred micro-op, for the bench's unknown-bit check in Icarus
module unknown_uop_field;
  `include "unknown_outputs.svh"

  logic [359:0] uop_data;
  logic [255:0] scalar_data;
  string text;

  initial begin
    uop_data = {90'h0_2a51_c003_0d00_0004_21f3, 90'h1_0400_8a12_7c30_0c40_1005, 90'h0_0000_0016_3a00_a040_0d17,
                90'h2_8020_0c40_19e1_2080_0a09};
    scalar_data = {64'hffff_0000_1234_5678, 64'h0, 64'h0123_4567_89ab_cdef, 64'h8000_0000_0000_0001};

    // Slots 0 to 2 hold micro-ops, slot 0 with a scalar operand, and a vl result is out.
    text = unknown_outputs(4'b0111, 4'b0111, uop_data, 4'b0001, scalar_data, 1'b1, 9'd17, 8'd5);
    if (text != "")
      $display("known outputs reported: %s", text);

    // Slot 3 holds no micro-op, so its fields are not judged.
    uop_data[90 * 3 + 45] = 1'bx;
    scalar_data[64 * 2 + 7] = 1'bx;
    text = unknown_outputs(4'b0111, 4'b0111, uop_data, 4'b0001, scalar_data, 1'b1, 9'd17, 8'd5);
    if (text != "")
      $display("fields outside a transfer reported: %s", text);

    // Bit 3 of the destination tag of the micro-op in slot 1
    uop_data[90 * 1 + 45] = 1'bx;
    text = unknown_outputs(4'b0111, 4'b0111, uop_data, 4'b0001, scalar_data, 1'b1, 9'd17, 8'd5);
    if (text != "")
      $display("ERROR unknown bits: %s", text);
  end
endmodule
