module voter_cones_small (clk, rst_n, enable, upset, x_out, y_out);
  input clk;
  input rst_n;
  input enable;
  output upset;
  output x_out;
  output [1:0] y_out;
  wire \copy_a ;
  wire \copy_b ;
  wire \copy_c ;
  wire next_a;
  wire both_x;
  wire either_x;
  wire vote_x;
  wire both_y;
  wire either_y;
  wire vote_y;
  wire vote_y_buffered;
  wire next_x;
  wire next_y;
  wire differ;

  // three copies of one flag
  sg13g2_inv_1 _01_ (.A(\copy_a ), .Y(next_a));
  sg13g2_dfrbpq_1 \u_src.flag$_DFF_PN0_  (.CLK(clk), .D(next_a), .RESET_B(rst_n), .Q(\copy_a ));
  sg13g2_dfrbpq_1 \u_src.flag_copy$_DFF_PN0_  (.CLK(clk), .D(next_a), .RESET_B(rst_n), .Q(\copy_b ));
  sg13g2_dfrbpq_1 \u_src.flag_second_copy$_DFF_PN0_  (.CLK(clk), .D(next_a), .RESET_B(rst_n), .Q(\copy_c ));

  // voter of x
  sg13g2_and2_1 \u_ctrl.u_vote_x.u_cell_and  (.A(\copy_a ), .B(\copy_b ), .X(both_x));
  sg13g2_or2_1 \u_ctrl.u_vote_x.u_cell_or  (.A(\copy_a ), .B(\copy_b ), .X(either_x));
  sg13g2_a21o_1 \u_ctrl.u_vote_x.u_cell_vote  (.A1(\copy_c ), .A2(either_x), .B1(both_x), .X(vote_x));
  sg13g2_and2_1 _02_ (.A(vote_x), .B(enable), .X(next_x));
  sg13g2_dfrbpq_1 \u_ctrl.x$_DFF_PN0_  (.CLK(clk), .D(next_x), .RESET_B(rst_n), .Q(x_out));

  // voter of y, whose two flops count as one register
  sg13g2_and2_1 \u_ctrl.u_vote_y.u_cell_and  (.A(\copy_b ), .B(\copy_a ), .X(both_y));
  sg13g2_or2_1 \u_ctrl.u_vote_y.u_cell_or  (.A(\copy_a ), .B(\copy_b ), .X(either_y));
  sg13g2_a21o_1 \u_ctrl.u_vote_y.u_cell_vote  (.A1(\copy_c ), .A2(either_y), .B1(both_y), .X(vote_y));
  sg13g2_buf_1 _03_ (.A(vote_y), .X(vote_y_buffered));
  sg13g2_xor2_1 _04_ (.A(vote_y_buffered), .B(y_out[0]), .X(next_y));
  sg13g2_dfrbpq_1 \u_ctrl.y[0]$_DFF_PN0_  (.CLK(clk), .D(vote_y_buffered), .RESET_B(rst_n), .Q(y_out[0]));
  sg13g2_dfrbpq_1 \u_ctrl.y[1]$_DFF_PN0_  (.CLK(clk), .D(next_y), .RESET_B(rst_n), .Q(y_out[1]));

  // copies that differ are reported, into a register that takes no vote
  sg13g2_xor2_1 _05_ (.A(\copy_a ), .B(\copy_c ), .X(differ));
  sg13g2_dfrbpq_1 \u_ctrl.upset$_DFF_PN0_  (.CLK(clk), .D(differ), .RESET_B(rst_n), .Q(upset));
endmodule
