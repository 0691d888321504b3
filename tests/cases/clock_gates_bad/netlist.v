module smilax_bie (clk, copy_ready, valid);
  input clk;
  input copy_ready;
  input valid;
  ICGx1_ASAP7_75t_R clockgate$_1 (
    .GCLK(gated),
    .CLK(clk),
    .ENA(enable),
    .SE(1'b0)
  );
endmodule
