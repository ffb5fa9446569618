module small (clk, load, data, q);
 input clk;
 input load;
 input [1:0] data;
 output [1:0] q;

 wire sel;
 wire clk_leaf;
 wire d0;
 wire d1;

 sg13g2_buf_8 clkbuf_0 (.A(clk),
    .X(clk_leaf));
 sg13g2_buf_2 sel_buf (.A(load),
    .X(sel));
 sg13g2_mux2_2 feed_0 (.A0(\u_unit.word[0] ),
    .A1(data[0]),
    .S(sel),
    .X(d0));
 sg13g2_mux2_2 feed_1 (.A0(\u_unit.word[1] ),
    .A1(data[1]),
    .S(sel),
    .X(d1));
 sg13g2_sdfrbpq_1 \u_unit.word[0]$_DFFE_PP_  (.Q(\u_unit.word[0] ),
    .CLK(clk_leaf),
    .RESET_B(1'b1),
    .SCD(1'b0),
    .D(d0),
    .SCE(1'b0));
 sg13g2_sdfrbpq_1 \u_unit.word[1]$_DFFE_PP_  (.Q(\u_unit.word[1] ),
    .CLK(clk_leaf),
    .RESET_B(1'b1),
    .SCD(1'b0),
    .D(d1),
    .SCE(1'b0));
endmodule
