module saida_scan_case_part (core_clk, scan_en, scan_in, scan_out);
 input core_clk;
 input scan_en;
 input [7:0] scan_in;
 output [7:0] scan_out;

 wire low;
 wire chain0_q;
 wire chain1_q;
 wire chain2_q;
 wire chain3_q;
 wire chain4_q;
 wire chain5_q;
 wire chain6_q;
 wire chain7_q;
 wire chain3_n;

 TIELOx1_ASAP7_75t_L tie (.L(low));
 SDFHx1_ASAP7_75t_L chain0_first (.CLK(core_clk), .D(low), .QN(chain0_q), .SE(scan_en), .SI(scan_in[0]));
 SDFHx1_ASAP7_75t_L chain0_second (.CLK(core_clk), .D(low), .QN(scan_out[0]), .SE(scan_en), .SI(chain0_q));
 SDFHx1_ASAP7_75t_L chain1_first (.CLK(core_clk), .D(low), .QN(chain1_q), .SE(scan_en), .SI(scan_in[1]));
 SDFHx1_ASAP7_75t_L chain1_second (.CLK(core_clk), .D(low), .QN(scan_out[1]), .SE(scan_en), .SI(chain1_q));
 SDFHx1_ASAP7_75t_L chain2_first (.CLK(core_clk), .D(low), .QN(chain2_q), .SE(scan_en), .SI(scan_in[2]));
 SDFHx1_ASAP7_75t_L chain2_second (.CLK(core_clk), .D(low), .QN(scan_out[2]), .SE(scan_en), .SI(chain2_q));
 SDFHx1_ASAP7_75t_L chain3_first (.CLK(core_clk), .D(low), .QN(chain3_q), .SE(scan_en), .SI(scan_in[3]));
 INVx1_ASAP7_75t_L chain3_inv (.A(chain3_q), .Y(chain3_n));
 SDFHx1_ASAP7_75t_L chain3_second (.CLK(core_clk), .D(low), .QN(scan_out[3]), .SE(scan_en), .SI(chain3_n));
 SDFHx1_ASAP7_75t_L chain4_first (.CLK(core_clk), .D(low), .QN(chain4_q), .SE(scan_en), .SI(scan_in[4]));
 SDFHx1_ASAP7_75t_L chain4_second (.CLK(core_clk), .D(low), .QN(scan_out[4]), .SE(scan_en), .SI(chain4_q));
 SDFHx1_ASAP7_75t_L chain5_first (.CLK(core_clk), .D(low), .QN(chain5_q), .SE(scan_en), .SI(scan_in[5]));
 // the second flip-flop of chain 5 has lost its scan enable
 SDFHx1_ASAP7_75t_L chain5_second (.CLK(core_clk), .D(low), .QN(scan_out[5]), .SE(low), .SI(chain5_q));
 SDFHx1_ASAP7_75t_L chain6_first (.CLK(core_clk), .D(low), .QN(chain6_q), .SE(scan_en), .SI(scan_in[6]));
 SDFHx1_ASAP7_75t_L chain6_second (.CLK(core_clk), .D(low), .QN(scan_out[6]), .SE(scan_en), .SI(chain6_q));
 SDFHx1_ASAP7_75t_L chain7_first (.CLK(core_clk), .D(low), .QN(chain7_q), .SE(scan_en), .SI(scan_in[7]));
 SDFHx1_ASAP7_75t_L chain7_second (.CLK(core_clk), .D(low), .QN(scan_out[7]), .SE(scan_en), .SI(chain7_q));
endmodule

module saida_scan_case (core_clk, scan_en, test_mode, scan_in, scan_out);
 input core_clk;
 input scan_en;
 input test_mode;
 input [7:0] scan_in;
 output [7:0] scan_out;

 wire low;
 wire chain0_q;
 wire chain1_q;
 wire chain2_q;
 wire chain3_q;
 wire chain4_q;
 wire chain5_q;
 wire chain6_q;
 wire chain7_q;
 wire chain0_gated;
 wire chain1_gated;
 wire chain2_gated;
 wire chain3_gated;
 wire chain4_gated;
 wire chain5_gated;
 wire chain6_gated;
 wire chain7_gated;
 wire chain0_locked;
 wire chain1_locked;
 wire chain2_locked;
 wire chain3_locked;
 wire chain4_locked;
 wire chain5_locked;
 wire chain6_locked;
 wire chain7_locked;
 wire chain0_middle;
 wire chain1_middle;
 wire chain2_middle;
 wire chain3_middle;
 wire chain4_middle;
 wire chain5_middle;
 wire chain6_middle;
 wire chain7_middle;

 TIELOx1_ASAP7_75t_L tie (.L(low));
 SDFHx1_ASAP7_75t_L chain0_top (.CLK(core_clk), .D(low), .QN(chain0_q), .SE(scan_en), .SI(scan_in[0]));
 AND2x2_ASAP7_75t_L chain0_gate (.A(chain0_q), .B(scan_en), .Y(chain0_gated));
 DLLx1_ASAP7_75t_L chain0_lockup (.CLK(core_clk), .D(chain0_gated), .Q(chain0_locked));
 SDFHx1_ASAP7_75t_L chain1_top (.CLK(core_clk), .D(low), .QN(chain1_q), .SE(scan_en), .SI(scan_in[1]));
 AND2x2_ASAP7_75t_L chain1_gate (.A(chain1_q), .B(scan_en), .Y(chain1_gated));
 DLLx1_ASAP7_75t_L chain1_lockup (.CLK(core_clk), .D(chain1_gated), .Q(chain1_locked));
 SDFHx1_ASAP7_75t_L chain2_top (.CLK(core_clk), .D(low), .QN(chain2_q), .SE(scan_en), .SI(scan_in[2]));
 AND2x2_ASAP7_75t_L chain2_gate (.A(chain2_q), .B(scan_en), .Y(chain2_gated));
 DLLx1_ASAP7_75t_L chain2_lockup (.CLK(core_clk), .D(chain2_gated), .Q(chain2_locked));
 SDFHx1_ASAP7_75t_L chain3_top (.CLK(core_clk), .D(low), .QN(chain3_q), .SE(scan_en), .SI(scan_in[3]));
 AND2x2_ASAP7_75t_L chain3_gate (.A(chain3_q), .B(scan_en), .Y(chain3_gated));
 DLLx1_ASAP7_75t_L chain3_lockup (.CLK(core_clk), .D(chain3_gated), .Q(chain3_locked));
 SDFHx1_ASAP7_75t_L chain4_top (.CLK(core_clk), .D(low), .QN(chain4_q), .SE(scan_en), .SI(scan_in[4]));
 AND2x2_ASAP7_75t_L chain4_gate (.A(chain4_q), .B(scan_en), .Y(chain4_gated));
 DLLx1_ASAP7_75t_L chain4_lockup (.CLK(core_clk), .D(chain4_gated), .Q(chain4_locked));
 SDFHx1_ASAP7_75t_L chain5_top (.CLK(core_clk), .D(low), .QN(chain5_q), .SE(scan_en), .SI(scan_in[5]));
 AND2x2_ASAP7_75t_L chain5_gate (.A(chain5_q), .B(scan_en), .Y(chain5_gated));
 DLLx1_ASAP7_75t_L chain5_lockup (.CLK(core_clk), .D(chain5_gated), .Q(chain5_locked));
 SDFHx1_ASAP7_75t_L chain6_top (.CLK(core_clk), .D(low), .QN(chain6_q), .SE(scan_en), .SI(scan_in[6]));
 AND2x2_ASAP7_75t_L chain6_gate (.A(chain6_q), .B(scan_en), .Y(chain6_gated));
 DLLx1_ASAP7_75t_L chain6_lockup (.CLK(core_clk), .D(chain6_gated), .Q(chain6_locked));
 SDFHx1_ASAP7_75t_L chain7_top (.CLK(core_clk), .D(low), .QN(chain7_q), .SE(scan_en), .SI(scan_in[7]));
 AND2x2_ASAP7_75t_L chain7_gate (.A(chain7_q), .B(scan_en), .Y(chain7_gated));
 DLLx1_ASAP7_75t_L chain7_lockup (.CLK(core_clk), .D(chain7_gated), .Q(chain7_locked));
 saida_scan_case_part u_part0 (.core_clk(core_clk), .scan_en(scan_en), .scan_in({chain7_locked, chain6_locked, chain5_locked, chain4_locked, chain3_locked, chain2_locked, chain1_locked, chain0_locked}), .scan_out({chain7_middle, chain6_middle, chain5_middle, chain4_middle, chain3_middle, chain2_middle, chain1_middle, chain0_middle}));
 saida_scan_case_part u_part1 (.core_clk(core_clk), .scan_en(scan_en), .scan_in({chain7_middle, chain6_middle, chain5_middle, chain4_middle, chain3_middle, chain2_middle, chain1_middle, chain0_middle}), .scan_out(scan_out));
endmodule

module saida_scan_case_ungated (core_clk, scan_en, test_mode, scan_in, scan_out);
 input core_clk;
 input scan_en;
 input test_mode;
 input [7:0] scan_in;
 output [7:0] scan_out;

 wire low;
 wire chain0_q;
 wire chain0_gated;
 wire chain0_locked;

 TIELOx1_ASAP7_75t_L tie (.L(low));
 SDFHx1_ASAP7_75t_L chain0_top (.CLK(core_clk), .D(low), .QN(chain0_q), .SE(scan_en), .SI(scan_in[0]));
 // the lockup latch gate takes a tie instead of scan_en
 AND2x2_ASAP7_75t_L chain0_gate (.A(chain0_q), .B(low), .Y(chain0_gated));
 DLLx1_ASAP7_75t_L chain0_lockup (.CLK(core_clk), .D(chain0_gated), .Q(chain0_locked));
 SDFHx1_ASAP7_75t_L chain0_slice (.CLK(core_clk), .D(low), .QN(scan_out[0]), .SE(scan_en), .SI(chain0_locked));
endmodule
