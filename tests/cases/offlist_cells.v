// one sg13g2_buf_1, which the approved list removes as the smallest buffer
module offlist_cells (clk, rst_n, d, q);
  input clk;
  input rst_n;
  input d;
  output q;
  wire d_buf;
  wire q_raw;
  wire tie_low;

  sg13g2_tielo tie_0 (.L_LO(tie_low));
  sg13g2_buf_1 in_buf (.A(d), .X(d_buf));
  sg13g2_sdfrbp_1 q_reg (.CLK(clk), .RESET_B(rst_n), .D(d_buf), .SCE(tie_low), .SCD(tie_low), .Q(q_raw), .Q_N());
  sg13g2_buf_2 out_buf (.A(q_raw), .X(q));
endmodule
