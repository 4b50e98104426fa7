// Small top netlist for power-classes-test: one tile and one macro beside
// a clock buffer, a flop and a gate of the top's own logic
module hsr_top (gclk, d, q);
  input gclk;
  input d;
  output q;
  wire clknet_0_gclk;
  wire tile_q;
  wire macro_q;
  wire q_first;

  BUFx8_ASAP7_75t_L clkbuf_0_gclk (.A(gclk),
    .Y(clknet_0_gclk));
  hsr_tile \g_tile[0].u_tile  (.gclk(clknet_0_gclk),
    .d(d),
    .q(tile_q));
  fakeregfile_64x64 \g_bank[0].u_macro  (.clk(clknet_0_gclk),
    .d(tile_q),
    .q(macro_q));
  SDFHx1_ASAP7_75t_L \first$_DFF_P_  (.CLK(clknet_0_gclk),
    .D(macro_q),
    .SE(1'b0),
    .SI(1'b0),
    .QN(q_first));
  INVx2_ASAP7_75t_R _1_ (.A(q_first),
    .Y(q));
endmodule
