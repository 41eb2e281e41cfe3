// ============================================================================
// netlist.v -- ten cells, four of them SLVT
// ============================================================================

module bad (a, y);
  input a;
  output y;
  wire [10:0] n;
  assign n[0] = a;
  INVx1_ASAP7_75t_SL u_0 (.A(n[0]), .Y(n[1]));
  INVx1_ASAP7_75t_SL u_1 (.A(n[1]), .Y(n[2]));
  INVx1_ASAP7_75t_SL u_2 (.A(n[2]), .Y(n[3]));
  INVx1_ASAP7_75t_SL u_3 (.A(n[3]), .Y(n[4]));
  INVx1_ASAP7_75t_R u_4 (.A(n[4]), .Y(n[5]));
  INVx1_ASAP7_75t_R u_5 (.A(n[5]), .Y(n[6]));
  INVx1_ASAP7_75t_R u_6 (.A(n[6]), .Y(n[7]));
  INVx1_ASAP7_75t_L u_7 (.A(n[7]), .Y(n[8]));
  INVx1_ASAP7_75t_L u_8 (.A(n[8]), .Y(n[9]));
  INVx1_ASAP7_75t_R u_9 (.A(n[9]), .Y(n[10]));
  assign y = n[10];
endmodule
