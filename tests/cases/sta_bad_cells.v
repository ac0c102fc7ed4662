// Cell-mix bad case: three of five standard cells are SLVT, and two of them are hold buffers.
module sta_bad_cells (clk, d, q);
  input clk;
  input d;
  output q;
  wire d_held;
  wire d_late;
  wire qn;
  wire q_and;

  BUFx2_ASAP7_75t_SL hold1 (.A(d), .Y(d_held));
  BUFx2_ASAP7_75t_SL hold2 (.A(d_held), .Y(d_late));
  DFFHQNx1_ASAP7_75t_L state (.CLK(clk), .D(d_late), .QN(qn));
  AND2x2_ASAP7_75t_R gate (.A(qn), .B(d), .Y(q_and));
  INVx1_ASAP7_75t_SL invert (.A(q_and), .Y(q));
  TAPCELL_ASAP7_75t_L tap ();
  FILLER_ASAP7_75t_L filler ();
endmodule
