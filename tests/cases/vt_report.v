module vt_case_leaf (input a, input b, output y);
  wire n1;
  NAND2x1_ASAP7_75t_SL u_nand (.A(a), .B(b), .Y(n1));
  INVx2_ASAP7_75t_SL u_inv (.A(n1), .Y(y));
endmodule

module vt_case (input clk, input a, input b, output y, output z);
  wire n2;
  wire n3;
  vt_case_leaf u_leaf0 (.a(a), .b(b), .y(n2));
  vt_case_leaf u_leaf1 (.a(b), .b(a), .y(n3));
  DFFHQNx1_ASAP7_75t_R u_flop (.CLK(clk), .D(n2), .QN(y));
  NAND2xp5_ASAP7_75t_R u_fractional (.A(n2), .B(n3), .Y(z));
  BUFx2_ASAP7_75t_R \u_buffer[0] (.A(n3), .Y());
  FILLERxp5_ASAP7_75t_R u_fill ();
  TAPCELL_ASAP7_75t_R u_tap ();
  fakeram_256x64 u_ram (.clk(clk));
endmodule
