module spare_case (clk,
    scan_en,
    scan_in,
    scan_out);
 input clk;
 input scan_en;
 input [0:0] scan_in;
 output [0:0] scan_out;

 wire n1;
 wire n2;
 wire n3;
 wire n4;
 wire n5;
 wire n6;
 wire n7;
 wire spare_0_zero_0;
 wire spare_0_zero_1;
 wire spare_1_zero_0;
 wire spare_1_zero_1;
 wire spare_2_zero_0;
 wire spare_2_zero_1;
 wire spare_3_zero_0;
 wire spare_3_zero_1;

 INVx1_ASAP7_75t_R u_inv0 (.A(n3),
    .Y(n2));
 NAND2x1_ASAP7_75t_R u_nand0 (.A(n2),
    .B(n2),
    .Y(n1));
 BUFx2_ASAP7_75t_R u_buf0 (.A(scan_out[0]),
    .Y(n4));
 AND2x2_ASAP7_75t_L u_and0 (.A(scan_out[0]),
    .B(n6),
    .Y(n5));
 OR2x2_ASAP7_75t_SL u_or0 (.A(n5),
    .B(n5),
    .Y(n6));
 XOR2x2_ASAP7_75t_R u_xor0 (.A(n6),
    .B(n6),
    .Y(n7));
 AO21x1_ASAP7_75t_R u_ao0 (.A1(n3),
    .A2(n5),
    .B(n7));
 INVx2_ASAP7_75t_R u_inv1 (.A(n7));
 SDFHx1_ASAP7_75t_R f0 (.CLK(clk),
    .D(n1),
    .QN(n3),
    .SE(scan_en),
    .SI(scan_in[0]));
 SDFHx1_ASAP7_75t_R f1 (.CLK(clk),
    .D(n4),
    .QN(scan_out[0]),
    .SE(scan_en),
    .SI(n3));
 INVx1_ASAP7_75t_R spare_0_inv_0 (.A(spare_0_zero_0));
 INVx1_ASAP7_75t_R spare_0_inv_1 (.A(spare_0_zero_0));
 BUFx2_ASAP7_75t_R spare_0_buf_0 (.A(spare_0_zero_0));
 NAND2x1_ASAP7_75t_R spare_0_nand2_0 (.A(spare_0_zero_0),
    .B(spare_0_zero_0));
 NAND2x1_ASAP7_75t_R spare_0_nand2_1 (.A(spare_0_zero_0),
    .B(spare_0_zero_0));
 NOR2x1_ASAP7_75t_R spare_0_nor2_0 (.A(spare_0_zero_0),
    .B(spare_0_zero_0));
 NOR2x1_ASAP7_75t_R spare_0_nor2_1 (.A(spare_0_zero_0),
    .B(spare_0_zero_0));
 AND2x2_ASAP7_75t_R spare_0_and2_0 (.A(spare_0_zero_0),
    .B(spare_0_zero_0));
 AO21x1_ASAP7_75t_R spare_0_ao21_0 (.A1(spare_0_zero_0),
    .A2(spare_0_zero_0),
    .B(spare_0_zero_0));
 OA21x2_ASAP7_75t_R spare_0_oa21_0 (.A1(spare_0_zero_1),
    .A2(spare_0_zero_1),
    .B(spare_0_zero_1));
 XOR2x2_ASAP7_75t_R spare_0_xor2_0 (.A(spare_0_zero_1),
    .B(spare_0_zero_1));
 DFFHQNx1_ASAP7_75t_R spare_0_flop_0 (.CLK(spare_0_zero_1),
    .D(spare_0_zero_1));
 DFFHQNx1_ASAP7_75t_R spare_0_flop_1 (.CLK(spare_0_zero_1),
    .D(spare_0_zero_1));
 TIELOx1_ASAP7_75t_R spare_0_tie_0 (.L(spare_0_zero_0));
 TIELOx1_ASAP7_75t_R spare_0_tie_1 (.L(spare_0_zero_1));
 INVx1_ASAP7_75t_R spare_1_inv_0 (.A(spare_1_zero_0));
 INVx1_ASAP7_75t_R spare_1_inv_1 (.A(spare_1_zero_0));
 BUFx2_ASAP7_75t_R spare_1_buf_0 (.A(spare_1_zero_0));
 NAND2x1_ASAP7_75t_R spare_1_nand2_0 (.A(spare_1_zero_0),
    .B(spare_1_zero_0));
 NAND2x1_ASAP7_75t_R spare_1_nand2_1 (.A(spare_1_zero_0),
    .B(spare_1_zero_0));
 NOR2x1_ASAP7_75t_R spare_1_nor2_0 (.A(spare_1_zero_0),
    .B(spare_1_zero_0));
 NOR2x1_ASAP7_75t_R spare_1_nor2_1 (.A(spare_1_zero_0),
    .B(spare_1_zero_0));
 AND2x2_ASAP7_75t_R spare_1_and2_0 (.A(spare_1_zero_0),
    .B(spare_1_zero_0));
 AO21x1_ASAP7_75t_R spare_1_ao21_0 (.A1(spare_1_zero_0),
    .A2(spare_1_zero_0),
    .B(spare_1_zero_0));
 OA21x2_ASAP7_75t_R spare_1_oa21_0 (.A1(spare_1_zero_1),
    .A2(spare_1_zero_1),
    .B(spare_1_zero_1));
 XOR2x2_ASAP7_75t_R spare_1_xor2_0 (.A(spare_1_zero_1),
    .B(spare_1_zero_1));
 DFFHQNx1_ASAP7_75t_R spare_1_flop_0 (.CLK(spare_1_zero_1),
    .D(spare_1_zero_1));
 DFFHQNx1_ASAP7_75t_R spare_1_flop_1 (.CLK(spare_1_zero_1),
    .D(spare_1_zero_1));
 TIELOx1_ASAP7_75t_R spare_1_tie_0 (.L(spare_1_zero_0));
 TIELOx1_ASAP7_75t_R spare_1_tie_1 (.L(spare_1_zero_1));
 INVx1_ASAP7_75t_R spare_2_inv_0 (.A(spare_2_zero_0));
 INVx1_ASAP7_75t_R spare_2_inv_1 (.A(spare_2_zero_0));
 BUFx2_ASAP7_75t_R spare_2_buf_0 (.A(spare_2_zero_0));
 NAND2x1_ASAP7_75t_R spare_2_nand2_0 (.A(spare_2_zero_0),
    .B(spare_2_zero_0));
 NAND2x1_ASAP7_75t_R spare_2_nand2_1 (.A(spare_2_zero_0),
    .B(spare_2_zero_0));
 NOR2x1_ASAP7_75t_R spare_2_nor2_0 (.A(spare_2_zero_0),
    .B(spare_2_zero_0));
 NOR2x1_ASAP7_75t_R spare_2_nor2_1 (.A(spare_2_zero_0),
    .B(spare_2_zero_0));
 AND2x2_ASAP7_75t_R spare_2_and2_0 (.A(spare_2_zero_0),
    .B(spare_2_zero_0));
 AO21x1_ASAP7_75t_R spare_2_ao21_0 (.A1(spare_2_zero_0),
    .A2(spare_2_zero_0),
    .B(spare_2_zero_0));
 OA21x2_ASAP7_75t_R spare_2_oa21_0 (.A1(spare_2_zero_1),
    .A2(spare_2_zero_1),
    .B(spare_2_zero_1));
 XOR2x2_ASAP7_75t_R spare_2_xor2_0 (.A(spare_2_zero_1),
    .B(spare_2_zero_1));
 DFFHQNx1_ASAP7_75t_R spare_2_flop_0 (.CLK(spare_2_zero_1),
    .D(spare_2_zero_1));
 DFFHQNx1_ASAP7_75t_R spare_2_flop_1 (.CLK(spare_2_zero_1),
    .D(spare_2_zero_1));
 TIELOx1_ASAP7_75t_R spare_2_tie_0 (.L(spare_2_zero_0));
 TIELOx1_ASAP7_75t_R spare_2_tie_1 (.L(spare_2_zero_1));
 INVx1_ASAP7_75t_R spare_3_inv_0 (.A(spare_3_zero_0));
 INVx1_ASAP7_75t_R spare_3_inv_1 (.A(spare_3_zero_0));
 BUFx2_ASAP7_75t_R spare_3_buf_0 (.A(spare_3_zero_0));
 NAND2x1_ASAP7_75t_R spare_3_nand2_0 (.A(spare_3_zero_0),
    .B(spare_3_zero_0));
 NAND2x1_ASAP7_75t_R spare_3_nand2_1 (.A(spare_3_zero_0),
    .B(spare_3_zero_0));
 NOR2x1_ASAP7_75t_R spare_3_nor2_0 (.A(spare_3_zero_0),
    .B(spare_3_zero_0));
 NOR2x1_ASAP7_75t_R spare_3_nor2_1 (.A(spare_3_zero_0),
    .B(spare_3_zero_0));
 AND2x2_ASAP7_75t_R spare_3_and2_0 (.A(spare_3_zero_0),
    .B(spare_3_zero_0));
 AO21x1_ASAP7_75t_R spare_3_ao21_0 (.A1(spare_3_zero_0),
    .A2(spare_3_zero_0),
    .B(spare_3_zero_0));
 OA21x2_ASAP7_75t_R spare_3_oa21_0 (.A1(spare_3_zero_1),
    .A2(spare_3_zero_1),
    .B(spare_3_zero_1));
 XOR2x2_ASAP7_75t_R spare_3_xor2_0 (.A(spare_3_zero_1),
    .B(spare_3_zero_1));
 DFFHQNx1_ASAP7_75t_R spare_3_flop_0 (.CLK(spare_3_zero_1),
    .D(spare_3_zero_1));
 DFFHQNx1_ASAP7_75t_R spare_3_flop_1 (.CLK(spare_3_zero_1),
    .D(spare_3_zero_1));
 TIELOx1_ASAP7_75t_R spare_3_tie_0 (.L(spare_3_zero_0));
 TIELOx1_ASAP7_75t_R spare_3_tie_1 (.L(spare_3_zero_1));
 fakeram_256x64 u_ram ();
endmodule
