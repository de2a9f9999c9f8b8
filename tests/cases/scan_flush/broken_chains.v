// ------------------------------------------------------------------------------
// broken_chains.v    Partition netlist with a fault in every chain
// ------------------------------------------------------------------------------

module ecrx_port (clk,
    pclk,
    rst_n,
    scan_en,
    test_mode,
    data,
    scan_in,
    scan_out);
 input clk;
 input pclk;
 input rst_n;
 input scan_en;
 input test_mode;
 input data;
 input [3:0] scan_in;
 output [3:0] scan_out;

 wire q00;
 wire q01;
 wire q10;
 wire q11;
 wire gated_clk;
 wire q20;
 wire q21;
 wire q21_n;
 wire q30;
 wire spare_00_low;

 // Chain 0, the middle flop has its scan enable tied low
 SDFHx1_ASAP7_75t_R f00 (.CLK(clk),
    .QN(q00),
    .D(data),
    .SE(scan_en),
    .SI(scan_in[0]));
 SDFHx1_ASAP7_75t_R f01 (.CLK(clk),
    .QN(q01),
    .D(data),
    .SE(1'b0),
    .SI(q00));
 SDFHx1_ASAP7_75t_L f02 (.CLK(clk),
    .QN(scan_out[0]),
    .D(data),
    .SE(scan_en),
    .SI(q01));

 // Chain 1, the middle flop sits behind a clock gate that never opens
 ICGx1_ASAP7_75t_R gate (.CLK(clk),
    .ENA(1'b0),
    .SE(1'b0),
    .GCLK(gated_clk));
 SDFHx1_ASAP7_75t_R f10 (.CLK(clk),
    .QN(q10),
    .D(data),
    .SE(scan_en),
    .SI(scan_in[1]));
 SDFHx1_ASAP7_75t_R f11 (.CLK(gated_clk),
    .QN(q11),
    .D(data),
    .SE(scan_en),
    .SI(q10));
 BUFx2_ASAP7_75t_SL scan_out_buffer (.A(q11),
    .Y(scan_out[1]));

 // Chain 2, the middle flop is clocked by pclk
 SDFHx1_ASAP7_75t_R f20 (.CLK(clk),
    .QN(q20),
    .D(data),
    .SE(scan_en),
    .SI(scan_in[2]));
 SDFHx1_ASAP7_75t_R f21 (.CLK(pclk),
    .QN(q21),
    .D(data),
    .SE(scan_en),
    .SI(q20));
 INVx1_ASAP7_75t_R f21_inverter (.A(q21),
    .Y(q21_n));
 SDFHx1_ASAP7_75t_R f22 (.CLK(clk),
    .QN(scan_out[2]),
    .D(data),
    .SE(scan_en),
    .SI(q21_n));

 // Chain 3 was never stitched, its scan output is still tied low
 SDFHx1_ASAP7_75t_R f30 (.CLK(clk),
    .QN(q30),
    .D(data),
    .SE(scan_en),
    .SI(scan_in[3]));
 TIELOx1_ASAP7_75t_R tie (.L(scan_out[3]));

 // A plain flop that was never swapped for its scan twin, and a spare flop,
 // which stays off the chains
 DFFHQNx1_ASAP7_75t_R loose_flop (.CLK(clk),
    .QN(),
    .D(data));
 TIELOx1_ASAP7_75t_L spare_00_tie_lo (.L(spare_00_low));
 DFFHQNx1_ASAP7_75t_L spare_00_flop_0 (.CLK(clk),
    .QN(),
    .D(spare_00_low));
endmodule
