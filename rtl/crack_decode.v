// Cracking shape of one instruction from its kind and the vtype in effect.
// The memory group size is taken from a table of the element-width terms for every vsew and group size, filled from
// the instruction alone, so that the vtype in effect, which comes late, only selects from it.
module crack_decode (
  input      [3:0] kind,
  input      [2:0] eew,
  input      [8:0] vtype,
  output           tail_agnostic,
  output           mask_agnostic,
  output reg [2:0] count_log,
  output reg [2:0] shift_vd,
  output reg [2:0] shift_vs1,
  output reg [2:0] shift_vs2,
  output reg       vs2_modulo,
  output reg       has_vd,
  output reg       has_vs1,
  output reg       has_vs2
);

  assign tail_agnostic = vtype[6];
  assign mask_agnostic = vtype[7];

  // Register group sizes
  wire       vill = vtype[8];
  wire [1:0] vsew = vtype[4:3];
  wire [2:0] vlmul = vtype[2:0];
  wire [1:0] group_log = (vill || vlmul[2]) ? 2'd0 : vlmul[1:0];

  // Wide group log, the signed log2 of LMUL plus one, clamped at 0. It is 0 for every fractional vlmul.
  wire       wide_step = vill || !vlmul[2];
  wire [2:0] wide = {1'b0, group_log} + {2'b00, wide_step};
  wire [2:0] step = {2'b00, wide_step};

  // Memory group log for each vsew and vlmul, clamped to 0 to 3
  // A fractional vlmul (5 to 7) counts as -3 to -1 here, so that a wider EEW under mf2 still fits one register.
  reg     [63:0] memory_table;
  integer        sew_index;
  integer        lmul_index;
  integer        sum;

  always @* begin
    for (sew_index = 0; sew_index < 4; sew_index = sew_index + 1) begin
      for (lmul_index = 0; lmul_index < 8; lmul_index = lmul_index + 1) begin
        sum = ((lmul_index > 3) ? lmul_index - 8 : lmul_index) + {29'd0, eew} - sew_index;
        if (sum < 0) begin
          memory_table[16*sew_index + 2*lmul_index +: 2] = 2'd0;
        end else if (sum > 3) begin
          memory_table[16*sew_index + 2*lmul_index +: 2] = 2'd3;
        end else begin
          memory_table[16*sew_index + 2*lmul_index +: 2] = sum[1:0];
        end
      end
    end
  end

  // A vtype in effect has vill set or a vsew of 0 to 3, so vtype[5] is always clear here.
  wire [2:0] memory_lmul = vill ? 3'd0 : vlmul;
  wire [1:0] memory_log = memory_table[16*vsew + 2*memory_lmul +: 2];
  wire [1:0] index_log = (memory_log > group_log) ? memory_log : group_log;
  wire [1:0] whole_log = eew[2] ? 2'd3 : eew[1:0];

  wire [2:0] group = {1'b0, group_log};
  wire [2:0] memory = {1'b0, memory_log};
  wire [2:0] index = {1'b0, index_log};

  always @* begin
    count_log = 3'd0;
    shift_vd = 3'd0;
    shift_vs1 = 3'd0;
    shift_vs2 = 3'd0;
    vs2_modulo = 1'b0;
    has_vd = 1'b1;
    has_vs1 = 1'b1;
    has_vs2 = 1'b1;
    case (kind)
      4'd0: begin
        count_log = group;
      end
      4'd1: begin
        count_log = wide;
        shift_vs1 = step;
        shift_vs2 = step;
      end
      4'd2: begin
        count_log = wide;
        shift_vs1 = step;
      end
      4'd3: begin
        count_log = wide;
        shift_vd = step;
        shift_vs1 = step;
      end
      4'd4: begin
        count_log = group;
        shift_vd = group;
      end
      4'd5: begin
        count_log = group;
        shift_vd = group;
        shift_vs1 = group;
      end
      4'd6: begin
        count_log = {group_log, 1'b0};
        shift_vd = group;
        shift_vs1 = group;
        shift_vs2 = group;
        vs2_modulo = 1'b1;
      end
      4'd7, 4'd9: begin
        count_log = memory;
        has_vs1 = 1'b0;
        has_vs2 = 1'b0;
      end
      4'd8, 4'd10: begin
        count_log = index;
        shift_vd = index - group;
        shift_vs2 = index - memory;
        has_vs1 = 1'b0;
      end
      4'd11: begin
        count_log = {1'b0, whole_log};
        has_vs1 = 1'b0;
      end
      4'd13: begin
        has_vd = 1'b0;
        has_vs1 = 1'b0;
        has_vs2 = 1'b0;
      end
      default: begin
        count_log = 3'd0;
      end
    endcase
  end

endmodule
