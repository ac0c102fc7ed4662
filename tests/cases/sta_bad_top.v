// Top of the flat timing and clock bad case, with two copies of its block.
module sta_bad_top (clk, in, out);
  input clk;
  input in;
  output out;
  wire launch_qn;
  wire far;
  wire clk_slow;
  wire q0;
  wire q1;
  wire capture_qn;

  DFFHQNx1_ASAP7_75t_L launch (.CLK(clk), .D(in), .QN(launch_qn));
  BUFx2_ASAP7_75t_L far_drive (.A(launch_qn), .Y(far));
  BUFx2_ASAP7_75t_L clock_drive (.A(clk), .Y(clk_slow));
  sta_bad_block u_block0 (.clk(clk), .d(far), .q(q0));
  sta_bad_block u_block1 (.clk(clk_slow), .d(far), .q(q1));
  DFFHQNx1_ASAP7_75t_L capture (.CLK(clk), .D(q0), .QN(capture_qn));
  AND2x2_ASAP7_75t_L merge (.A(capture_qn), .B(q1), .Y(out));
endmodule
