// Two off-list instances: a hold buffer of drive 0.67 and an SLVT flip-flop
module audit_offlist (clk, d, q);
  input clk;
  input d;
  output q;
  wire delayed;
  wire q_n;

  HB1xp67_ASAP7_75t_R hold_buffer (.A(d), .Y(delayed));
  DFFHQNx1_ASAP7_75t_SL capture (.CLK(clk), .D(delayed), .QN(q_n));
  INVx1_ASAP7_75t_R output_inverter (.A(q_n), .Y(q));
endmodule
