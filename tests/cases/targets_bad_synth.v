// Synthesized netlist that goes with targets_bad.def: u_regs.buffer is not in
// it, so the target check counts it as added by the layout.
module smilax_bie;
  DFFHQNx1_ASAP7_75t_R \u_pipe_b.count_q  ();
  AND2x2_ASAP7_75t_SL \u_iso_b.g_data[0].u_clamp.u_and  ();
  INVx1_ASAP7_75t_SL \u_regs.inverter  ();
endmodule
