// Unknown bits in the outputs of one cycle, included by the bench and by its four-state case in tests/cases

  // Every field that the interface defines in this cycle, as faults separated by semicolons, or empty
  // Each slot is copied to a variable before $isunknown, which Icarus 13 gets wrong on an indexed part select.
  function automatic string unknown_outputs(logic [3:0] dispatch_ready, logic [3:0] uop_valid, logic [359:0] uop_data,
                                            logic [3:0] uop_scalar_valid, logic [255:0] uop_scalar_data,
                                            logic vl_result_valid, logic [8:0] vl_result_vl,
                                            logic [7:0] vl_result_rd);
    string text;
    logic valid;
    logic [89:0] data;
    logic scalar_valid;
    logic [63:0] scalar;

    text = "";
    if ($isunknown(dispatch_ready))
      text = {text, $sformatf("; dispatch_ready %b", dispatch_ready)};
    if ($isunknown(uop_valid))
      text = {text, $sformatf("; uop_valid %b", uop_valid)};
    if ($isunknown(vl_result_valid))
      text = {text, "; vl_result_valid"};
    else if (vl_result_valid === 1'b1 && ($isunknown(vl_result_vl) || $isunknown(vl_result_rd)))
      text = {text, $sformatf("; vl result vl %b rd %b", vl_result_vl, vl_result_rd)};
    for (int slot = 0; slot < 4; slot++) begin
      valid = uop_valid[slot];
      data = uop_data[90 * slot +: 90];
      scalar_valid = uop_scalar_valid[slot];
      scalar = uop_scalar_data[64 * slot +: 64];
      if (valid === 1'b1) begin
        if ($isunknown(data))
          text = {text, $sformatf("; uop_data slot %0d %b", slot, data)};
        if ($isunknown(scalar_valid))
          text = {text, $sformatf("; uop_scalar_valid of slot %0d", slot)};
        else if (scalar_valid === 1'b1 && $isunknown(scalar))
          text = {text, $sformatf("; uop_scalar_data slot %0d %b", slot, scalar)};
      end
    end
    if (text != "")
      text = text.substr(2, text.len() - 1);
    return text;
  endfunction
