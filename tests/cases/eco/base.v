// Test netlist for tests/test_eco_cones.py: the base design, whose decode is a named net.
module top (clk, r, a, b);
  input clk;
  input r;
  input [9:0] a;
  input [9:0] b;
  INVt u_nb0 (.A(b[0]), .Y(nb0));
  INVt u_nb1 (.A(b[1]), .Y(nb1));
  INVt u_nb2 (.A(b[2]), .Y(nb2));
  INVt u_nb3 (.A(b[3]), .Y(nb3));
  INVt u_nb4 (.A(b[4]), .Y(nb4));
  INVt u_nb5 (.A(b[5]), .Y(nb5));
  INVt u_nb6 (.A(b[6]), .Y(nb6));
  INVt u_nb7 (.A(b[7]), .Y(nb7));
  INVt u_nb8 (.A(b[8]), .Y(nb8));
  INVt u_nb9 (.A(b[9]), .Y(nb9));
  AND2t u_t0_0 (.A(a[0]), .B(a[1]), .Y(t0_0));
  AND2t u_t0_2 (.A(a[2]), .B(a[3]), .Y(t0_2));
  AND2t u_t0_4 (.A(a[4]), .B(a[5]), .Y(t0_4));
  AND2t u_t0_6 (.A(a[6]), .B(a[7]), .Y(t0_6));
  AND2t u_t0_8 (.A(a[8]), .B(a[9]), .Y(t0_8));
  AND2t u_t0_10 (.A(nb0), .B(nb1), .Y(t0_10));
  AND2t u_t0_12 (.A(nb2), .B(nb3), .Y(t0_12));
  AND2t u_t0_14 (.A(nb4), .B(nb5), .Y(t0_14));
  AND2t u_t0_16 (.A(nb6), .B(nb7), .Y(t0_16));
  AND2t u_t0_18 (.A(nb8), .B(nb9), .Y(t0_18));
  AND2t u_t1_0 (.A(t0_0), .B(t0_2), .Y(t1_0));
  AND2t u_t1_2 (.A(t0_4), .B(t0_6), .Y(t1_2));
  AND2t u_t1_4 (.A(t0_8), .B(t0_10), .Y(t1_4));
  AND2t u_t1_6 (.A(t0_12), .B(t0_14), .Y(t1_6));
  AND2t u_t1_8 (.A(t0_16), .B(t0_18), .Y(t1_8));
  AND2t u_t2_0 (.A(t1_0), .B(t1_2), .Y(t2_0));
  AND2t u_t2_2 (.A(t1_4), .B(t1_6), .Y(t2_2));
  AND2t u_t3_0 (.A(t2_0), .B(t2_2), .Y(t3_0));
  AND2t u_t4_0 (.A(t3_0), .B(t1_8), .Y(dec_write));
  BUFt u_bw (.A(dec_write), .Y(_20_));
  DFFt q_dec (.CLK(clk), .D(_20_), .QN(q_dec_qn));
  BUFt u_r (.A(r), .Y(_11_));
  DFFt q_r (.CLK(clk), .D(_11_), .QN(q_r_qn));
endmodule
