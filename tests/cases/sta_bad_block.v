// Block of the flat timing and clock bad case, with a slow clock branch inside.
module sta_bad_block (clk, d, q);
  input clk;
  input d;
  output q;
  wire first_qn;
  wire clk_late;

  DFFHQNx1_ASAP7_75t_L first (.CLK(clk), .D(d), .QN(first_qn));
  BUFx2_ASAP7_75t_L clock_delay (.A(clk), .Y(clk_late));
  DFFHQNx1_ASAP7_75t_L second (.CLK(clk_late), .D(first_qn), .QN(q));
endmodule
