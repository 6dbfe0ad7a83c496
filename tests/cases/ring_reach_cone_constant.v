// A register whose D logic reads a constant: the cone must stop on it
module broken (clock, out);
  input clock;
  output out;
  wire d;
  wire q;
  AND2x2_ASAP7_75t_R gate (.A(q), .B(1'b1), .Y(d));
  DFFHQNx1_ASAP7_75t_L \u_ring.out_packet[0]_reg (.CLK(clock), .D(d), .QN(q));
  BUFx2_ASAP7_75t_R out_buffer (.A(q), .Y(out));
endmodule
