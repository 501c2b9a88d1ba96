// ===========================================================================
// scan_shift_skew.v -- short scan chains behind skewed clock trees
// ===========================================================================

module koocanusa_ca (clk,
    pclk,
    presetn,
    rst_n,
    scan_en,
    test_mode,
    data_in,
    data_out,
    scan_in,
    scan_out);
 input clk;
 input pclk;
 input presetn;
 input rst_n;
 input scan_en;
 input test_mode;
 input data_in;
 output data_out;
 input [7:0] scan_in;
 output [7:0] scan_out;

 wire clk_1;
 wire clk_2;
 wire clk_3;
 wire clk_4;
 wire clk_5;
 wire clk_6;
 wire clk_7;
 wire clk_8;
 wire clk_gated;
 wire pclk_1;
 wire pclk_2;
 wire gate_low;
 wire reset_core;
 wire q00;
 wire q01;
 wire q02;
 wire in1;
 wire q10;
 wire q11;
 wire q12;
 wire in2;
 wire q20;
 wire q20_n;
 wire q21;
 wire in3;
 wire q30;
 wire q31;
 wire q40;
 wire q41;
 wire q50;
 wire q51;
 wire q60;
 wire q61;
 wire q70;
 wire q71;
 wire q72;
 wire logic_a;
 wire spare_0_low;
 wire spare_0_high;

 // Clock trees
 sg13g2_buf_8 clkbuf_1 (.A(clk),
    .X(clk_1));
 sg13g2_buf_8 clkbuf_2 (.A(clk_1),
    .X(clk_2));
 sg13g2_buf_8 clkbuf_3 (.A(clk_2),
    .X(clk_3));
 sg13g2_buf_8 clkbuf_4 (.A(clk_3),
    .X(clk_4));
 sg13g2_buf_8 clkbuf_5 (.A(clk_4),
    .X(clk_5));
 sg13g2_buf_8 clkbuf_6 (.A(clk_5),
    .X(clk_6));
 sg13g2_buf_8 clkbuf_7 (.A(clk_6),
    .X(clk_7));
 sg13g2_buf_8 clkbuf_8 (.A(clk_7),
    .X(clk_8));
 sg13g2_tielo gate_tie (.L_LO(gate_low));
 sg13g2_slgcp_1 clock_gate (.GATE(gate_low),
    .SCE(scan_en),
    .CLK(clk_2),
    .GCLK(clk_gated));
 sg13g2_buf_4 pclkbuf_1 (.A(pclk),
    .X(pclk_1));
 sg13g2_buf_4 pclkbuf_2 (.A(pclk_1),
    .X(pclk_2));
 sg13g2_buf_2 reset_buf (.A(rst_n),
    .X(reset_core));

 // Chain 0
 // The middle flop sits eight buffers behind its neighbours, deep enough for
 // a flop model without output delay to shoot through in Icarus.
 sg13g2_sdfrbpq_1 f00 (.CLK(clk),
    .D(data_in),
    .RESET_B(reset_core),
    .SCD(scan_in[0]),
    .SCE(scan_en),
    .Q(q00));
 sg13g2_sdfrbpq_1 f01 (.CLK(clk_8),
    .D(logic_a),
    .RESET_B(reset_core),
    .SCD(q00),
    .SCE(scan_en),
    .Q(q01));
 sg13g2_sdfrbpq_2 f02 (.CLK(clk),
    .D(q01),
    .RESET_B(reset_core),
    .SCD(q01),
    .SCE(scan_en),
    .Q(q02));
 sg13g2_buf_1 out_0 (.A(q02),
    .X(scan_out[0]));
 sg13g2_nand2_1 logic_0 (.A(q00),
    .B(q02),
    .Y(logic_a));
 sg13g2_buf_1 out_data (.A(logic_a),
    .X(data_out));

 // Chain 1, through a clock gate held open by scan_en
 sg13g2_buf_2 in_1 (.A(scan_in[1]),
    .X(in1));
 sg13g2_sdfrbpq_1 f10 (.CLK(clk_2),
    .D(q12),
    .RESET_B(reset_core),
    .SCD(in1),
    .SCE(scan_en),
    .Q(q10));
 sg13g2_sdfrbpq_1 f11 (.CLK(clk_gated),
    .D(q10),
    .RESET_B(reset_core),
    .SCD(q10),
    .SCE(scan_en),
    .Q(q11));
 sg13g2_sdfrbpq_1 f12 (.CLK(clk_4),
    .D(q11),
    .RESET_B(reset_core),
    .SCD(q11),
    .SCE(scan_en),
    .Q(q12));
 sg13g2_dlygate4sd3_1 out_1 (.A(q12),
    .X(scan_out[1]));

 // Chain 2, two inversions
 sg13g2_inv_1 in_2 (.A(scan_in[2]),
    .Y(in2));
 sg13g2_sdfrbpq_1 f20 (.CLK(clk_1),
    .D(logic_a),
    .RESET_B(reset_core),
    .SCD(in2),
    .SCE(scan_en),
    .Q(q20));
 sg13g2_inv_2 inv_20 (.A(q20),
    .Y(q20_n));
 sg13g2_sdfrbpq_1 f21 (.CLK(clk_1),
    .D(q20),
    .RESET_B(reset_core),
    .SCD(q20_n),
    .SCE(scan_en),
    .Q(q21));
 assign scan_out[2] = q21;

 // Chain 3, one inversion
 sg13g2_inv_1 in_3 (.A(scan_in[3]),
    .Y(in3));
 sg13g2_sdfrbpq_1 f30 (.CLK(clk_3),
    .D(q31),
    .RESET_B(reset_core),
    .SCD(in3),
    .SCE(scan_en),
    .Q(q30));
 sg13g2_sdfrbpq_1 f31 (.CLK(clk_3),
    .D(q30),
    .RESET_B(reset_core),
    .SCD(q30),
    .SCE(scan_en),
    .Q(q31));
 sg13g2_buf_1 out_3 (.A(q31),
    .X(scan_out[3]));

 // Chains 4 to 6
 sg13g2_sdfrbpq_1 f40 (.CLK(clk),
    .D(q41),
    .RESET_B(reset_core),
    .SCD(scan_in[4]),
    .SCE(scan_en),
    .Q(q40));
 sg13g2_sdfrbpq_1 f41 (.CLK(clk),
    .D(q40),
    .RESET_B(reset_core),
    .SCD(q40),
    .SCE(scan_en),
    .Q(q41));
 sg13g2_buf_1 out_4 (.A(q41),
    .X(scan_out[4]));
 sg13g2_sdfrbpq_1 f50 (.CLK(clk_5),
    .D(q51),
    .RESET_B(reset_core),
    .SCD(scan_in[5]),
    .SCE(scan_en),
    .Q(q50));
 sg13g2_sdfrbpq_1 f51 (.CLK(clk_5),
    .D(q50),
    .RESET_B(reset_core),
    .SCD(q50),
    .SCE(scan_en),
    .Q(q51));
 sg13g2_buf_1 out_5 (.A(q51),
    .X(scan_out[5]));
 sg13g2_sdfrbpq_1 f60 (.CLK(clk_6),
    .D(q61),
    .RESET_B(reset_core),
    .SCD(scan_in[6]),
    .SCE(scan_en),
    .Q(q60));
 sg13g2_sdfrbpq_1 f61 (.CLK(clk_6),
    .D(q60),
    .RESET_B(reset_core),
    .SCD(q60),
    .SCE(scan_en),
    .Q(q61));
 sg13g2_buf_1 out_6 (.A(q61),
    .X(scan_out[6]));

 // Chain 7, on pclk
 sg13g2_sdfrbpq_1 f70 (.CLK(pclk_2),
    .D(q72),
    .RESET_B(presetn),
    .SCD(scan_in[7]),
    .SCE(scan_en),
    .Q(q70));
 sg13g2_sdfrbpq_1 f71 (.CLK(pclk),
    .D(q70),
    .RESET_B(presetn),
    .SCD(q70),
    .SCE(scan_en),
    .Q(q71));
 sg13g2_sdfrbpq_1 f72 (.CLK(pclk_2),
    .D(q71),
    .RESET_B(presetn),
    .SCD(q71),
    .SCE(scan_en),
    .Q(q72));
 sg13g2_buf_1 out_7 (.A(q72),
    .X(scan_out[7]));

 // Spare
 sg13g2_tielo spare_0_tielo (.L_LO(spare_0_low));
 sg13g2_tiehi spare_0_tiehi (.L_HI(spare_0_high));
 sg13g2_sdfrbpq_1 spare_0_flop (.CLK(clk),
    .D(spare_0_low),
    .RESET_B(spare_0_high),
    .SCD(spare_0_low),
    .SCE(spare_0_low));
endmodule
