module smilax_bie (clk,
    hclk,
    d,
    q);
 input clk;
 input hclk;
 input d;
 output q;

 wire clknet_0_clk;

 BUFx4_ASAP7_75t_R clkbuf_0_clk (.A(clk),
    .Y(clknet_0_clk));
 DFFHQNx1_ASAP7_75t_R \u_regs.mode[0]$_DFF_P_  (.CLK(clknet_0_clk),
    .D(d),
    .QN(q));
 fakeram7_256x32 \u_pipe_a.u_bift.u_sram.u_ram  (.clk(clknet_0_clk),
    .we_in(d));
endmodule
