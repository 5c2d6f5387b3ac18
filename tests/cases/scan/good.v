// Scan case with two good chains
module scan_case (clk,
    rst_n,
    scan_en,
    test_mode,
    data_in,
    data_out,
    scan_in,
    scan_out);
 input clk;
 input rst_n;
 input scan_en;
 input test_mode;
 input data_in;
 output data_out;
 input [1:0] scan_in;
 output [1:0] scan_out;

 wire clk_leaf;
 wire gated_clk;
 wire gate_enable;
 wire shift;
 wire chain0_in;
 wire a0_q;
 wire a1_d;
 wire a1_q;
 wire a1_q_bar;
 wire a2_q;
 wire b0_q;
 wire b1_q;
 wire b2_q;
 wire b3_q;
 wire a0_d;

 BUFx4_ASAP7_75t_R clock_buffer (.A(clk),
    .Y(clk_leaf));
 BUFx2_ASAP7_75t_R shift_buffer (.A(scan_en),
    .Y(shift));
 AND2x2_ASAP7_75t_R gate_logic (.A(data_in),
    .B(b0_q),
    .Y(gate_enable));
 ICGx1_ASAP7_75t_R \u_gate.u_icg  (.CLK(clk_leaf),
    .ENA(gate_enable),
    .SE(shift),
    .GCLK(gated_clk));
 AND2x2_ASAP7_75t_R reset_logic (.A(data_in),
    .B(rst_n),
    .Y(a0_d));
 NAND2x2_ASAP7_75t_R merge_logic (.A(a0_q),
    .B(b0_q),
    .Y(a1_d));
 BUFx2_ASAP7_75t_R input0 (.A(scan_in[0]),
    .Y(chain0_in));
 SDFHx1_ASAP7_75t_R \a_reg[0]$_DFF_P_  (.CLK(clk),
    .QN(a0_q),
    .D(a0_d),
    .SE(shift),
    .SI(chain0_in));
 SDFHx1_ASAP7_75t_L \a_reg[1]$_DFF_P_  (.CLK(clk_leaf),
    .QN(a1_q),
    .D(a1_d),
    .SE(shift),
    .SI(a0_q));
 INVx1_ASAP7_75t_SL scan_inverter (.A(a1_q),
    .Y(a1_q_bar));
 SDFHx2_ASAP7_75t_R \a_reg[2]$_DFF_P_  (.CLK(clk_leaf),
    .QN(a2_q),
    .D(a1_q),
    .SE(shift),
    .SI(a1_q_bar));
 BUFx2_ASAP7_75t_R output0 (.A(a2_q),
    .Y(scan_out[0]));
 INVx1_ASAP7_75t_R output1 (.A(a2_q),
    .Y(data_out));
 SDFHx1_ASAP7_75t_R \b_reg[0]$_DFF_P_  (.CLK(clk_leaf),
    .QN(b0_q),
    .D(a2_q),
    .SE(shift),
    .SI(scan_in[1]));
 SDFHx1_ASAP7_75t_R \b_reg[1]$_DFF_P_  (.CLK(gated_clk),
    .QN(b1_q),
    .D(b0_q),
    .SE(shift),
    .SI(b0_q));
 SDFHx3_ASAP7_75t_L \b_reg[2]$_DFF_P_  (.CLK(gated_clk),
    .QN(b2_q),
    .D(b1_q),
    .SE(shift),
    .SI(b1_q));
 SDFHx1_ASAP7_75t_R \b_reg[3]$_DFF_P_  (.CLK(clk),
    .QN(b3_q),
    .D(b2_q),
    .SE(shift),
    .SI(b2_q));
 INVx2_ASAP7_75t_R output2 (.A(b3_q),
    .Y(scan_out[1]));
 TAPCELL_ASAP7_75t_R TAP_0 ();
endmodule
