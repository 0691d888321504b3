module smilax_bie (clk,
    hclk,
    rst_n,
    q,
    d);
 input clk;
 input hclk;
 input rst_n;
 output q;
 input [1:0] d;

 wire _002_;
 wire _003_;
 wire _004_;
 wire _007_;
 wire _008_;
 wire _009_;
 wire _010_;
 wire _012_;
 wire clknet_0_clk;
 wire clknet_1_0_clk;
 wire clknet_leaf_clk;
 wire gclk;
 wire gclknet;
 wire hclknet;
 wire spare_ao_00_tie_L;

 BUFx4_ASAP7_75t_R clkbuf_0_clk (.A(clk),
    .Y(clknet_0_clk));
 INVx2_ASAP7_75t_R clkbuf_1_0_clk (.A(clknet_0_clk),
    .Y(clknet_1_0_clk));
 INVx2_ASAP7_75t_R clkbuf_1_1_clk (.A(clknet_1_0_clk),
    .Y(clknet_leaf_clk));
 ICGx1_ASAP7_75t_R \u_power.u_clock_gate.u_icg  (.ENA(rst_n),
    .GCLK(gclk),
    .SE(spare_ao_00_tie_L),
    .CLK(clknet_leaf_clk));
 BUFx2_ASAP7_75t_R clkbuf_0_gclk (.A(gclk),
    .Y(gclknet));
 BUFx2_ASAP7_75t_R clkbuf_0_hclk (.A(hclk),
    .Y(hclknet));
 SDFHx1_ASAP7_75t_R \u_pipe_a.g_lane[0].u_lane.credit[0]$_SDFF_PP1_  (.CLK(clknet_leaf_clk),
    .D(_002_),
    .QN(_003_),
    .SE(spare_ao_00_tie_L),
    .SI(d[0]));
 BUFx2_ASAP7_75t_R rebuffer1 (.A(_003_),
    .Y(_004_));
 NAND2xp33_ASAP7_75t_R _006_ (.A(_004_),
    .B(d[0]),
    .Y(_002_));
 INVx1_ASAP7_75t_R _005_ (.A(d[1]),
    .Y(_007_));
 DHLx1_ASAP7_75t_R \u_regs.mode$_DLATCH_P_  (.CLK(gclknet),
    .D(_007_),
    .Q(_012_));
 fakeram7_256x32 \u_pipe_a.u_bift.u_sram.u_ram  (.rd_out({_010_,
    _008_}),
    .addr_in({d[1],
    d[0]}),
    .wd_in({_012_,
    1'b0}),
    .we_in(rst_n),
    .clk(clknet_leaf_clk));
 HB1xp67_ASAP7_75t_R hold1 (.A(_008_),
    .Y(_009_));
 DFFHQNx1_ASAP7_75t_R \u_bridge.req$_DFF_P_  (.CLK(hclknet),
    .D(_009_));
 AND2x2_ASAP7_75t_R _011_ (.A(_010_),
    .B(rst_n),
    .Y(q));
 AND2x2_ASAP7_75t_SL \g_scan_ao[0].u_clamp.u_and  (.A(_012_),
    .B(rst_n));
 TIELOx1_ASAP7_75t_R spare_ao_00_tie (.L(spare_ao_00_tie_L));
 SDFHx1_ASAP7_75t_R spare_ao_00_sdff (.CLK(spare_ao_00_tie_L),
    .D(spare_ao_00_tie_L),
    .SE(spare_ao_00_tie_L),
    .SI(spare_ao_00_tie_L));
endmodule
