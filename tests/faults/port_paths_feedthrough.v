// port_paths_feedthrough.v : bad input for scripts/checks/port_paths.py,
// written for the check's fault run. lyr_tlast reaches lyr_tready through
// one gate, and lane0_tready reaches a clock gate's enable; the check must
// fail on both.
module bf_top (core_clk, lyr_tlast, lyr_tvalid, lane0_tready, lyr_tready, gclk);
  input  core_clk;
  input  lyr_tlast;
  input  lyr_tvalid;
  input  lane0_tready;
  output lyr_tready;
  output gclk;
  AND2x2_ASAP7_75t_R u_ready (.A(lyr_tlast), .B(lyr_tvalid), .Y(lyr_tready));
  ICGx1_ASAP7_75t_R u_gate (.CLK(core_clk), .ENA(lane0_tready), .SE(1'b0), .GCLK(gclk));
endmodule
