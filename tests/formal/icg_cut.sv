// icg_cut.sv : the kit's clock gate as a black box for the status counter
// proof. Its output is cut to a free signal, so the registers behind a gate
// may load in any cycle; the counters and the reference do not sit behind one.
(* blackbox *)
module ICGx1_ASAP7_75t_R (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);
endmodule
