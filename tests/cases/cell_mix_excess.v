// Half the cells SLVT and a hold buffer of about a fifth of the cell area
module cell_mix_excess (clk, d, q);
  input clk;
  input d;
  output q;
  wire delayed;
  wire inverted;
  wire q_n;

  BUFx2_ASAP7_75t_R hold1 (.A(d), .Y(delayed));
  INVx1_ASAP7_75t_SL input_inverter (.A(delayed), .Y(inverted));
  DFFHQNx1_ASAP7_75t_L capture (.CLK(clk), .D(inverted), .QN(q_n));
  INVx1_ASAP7_75t_SL output_inverter (.A(q_n), .Y(q));
endmodule
