// Scan test case: two chains on two clocks, one of them behind a clock gate
module atpg_small (clk,
    clk2,
    rst_n,
    scan_en,
    scan_mode,
    a,
    b,
    c,
    y,
    z,
    scan_in,
    scan_out);
 input clk;
 input clk2;
 input rst_n;
 input scan_en;
 input scan_mode;
 input a;
 input b;
 input c;
 output y;
 output z;
 input [1:0] scan_in;
 output [1:0] scan_out;

 wire d0;
 wire d1;
 wire d2;
 wire d3;
 wire d4;
 wire q0n;
 wire q1n;
 wire q2n;
 wire q3n;
 wire q4n;
 wire s2;
 wire a_or_b;
 wire gclk2;
 wire \scan_head[0] ;
 wire \scan_head[1] ;

 BUFx2_ASAP7_75t_R scan_in_buffer_0 (.A(scan_in[0]),
    .Y(\scan_head[0] ));
 BUFx2_ASAP7_75t_R scan_in_buffer_1 (.A(scan_in[1]),
    .Y(\scan_head[1] ));
 AND2x2_ASAP7_75t_R and_d0 (.A(a),
    .B(rst_n),
    .Y(d0));
 XOR2xp5_ASAP7_75t_R xor_d1 (.A(q0n),
    .B(b),
    .Y(d1));
 NAND2xp5_ASAP7_75t_R nand_d2 (.A(q1n),
    .B(q3n),
    .Y(d2));
 INVx1_ASAP7_75t_R inv_s2 (.A(q2n),
    .Y(s2));
 AND2x2_ASAP7_75t_R and_d3 (.A(s2),
    .B(scan_mode),
    .Y(d3));
 NOR2xp33_ASAP7_75t_R nor_d4 (.A(q3n),
    .B(b),
    .Y(d4));
 OR2x2_ASAP7_75t_R or_ab (.A(a),
    .B(b),
    .Y(a_or_b));
 AND2x2_ASAP7_75t_R and_y (.A(a),
    .B(a_or_b),
    .Y(y));
 XOR2xp5_ASAP7_75t_R xor_z (.A(q4n),
    .B(q1n),
    .Y(z));
 ICGx1_ASAP7_75t_R gate_clk2 (.CLK(clk2),
    .ENA(c),
    .SE(scan_en),
    .GCLK(gclk2));
 SDFHx1_ASAP7_75t_R \u_core/state_reg[0]  (.CLK(clk),
    .D(d0),
    .QN(q0n),
    .SE(scan_en),
    .SI(\scan_head[0] ));
 SDFHx1_ASAP7_75t_R \u_core/state_reg[1]  (.CLK(clk),
    .D(d1),
    .QN(q1n),
    .SE(scan_en),
    .SI(q0n));
 SDFHx1_ASAP7_75t_R \u_core/state_reg[2]  (.CLK(clk),
    .D(d2),
    .QN(q2n),
    .SE(scan_en),
    .SI(q1n));
 SDFHx1_ASAP7_75t_R \u_reg/state_reg[0]  (.CLK(gclk2),
    .D(d3),
    .QN(q3n),
    .SE(scan_en),
    .SI(\scan_head[1] ));
 SDFHx1_ASAP7_75t_R \u_reg/state_reg[1]  (.CLK(gclk2),
    .D(d4),
    .QN(q4n),
    .SE(scan_en),
    .SI(q3n));
 BUFx2_ASAP7_75t_R scan_out_buffer_0 (.A(q2n),
    .Y(scan_out[0]));
 BUFx2_ASAP7_75t_R scan_out_buffer_1 (.A(q4n),
    .Y(scan_out[1]));
endmodule
