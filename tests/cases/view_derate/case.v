// A flop behind two clock buffers, driving an output through a buffer:
// the smallest case on which a timing model's clock-to-output shows whether
// write_timing_model applies set_timing_derate
module view_derate_case (clk, d, q);
  input  clk, d;
  output q;
  wire   c1, c2, qn;
  BUFx12_ASAP7_75t_L u_clk_root (.A(clk), .Y(c1));
  BUFx12_ASAP7_75t_L u_clk_leaf (.A(c1), .Y(c2));
  DFFHQNx1_ASAP7_75t_L u_flop (.CLK(c2), .D(d), .QN(qn));
  BUFx4_ASAP7_75t_L u_out (.A(qn), .Y(q));
endmodule
