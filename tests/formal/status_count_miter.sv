// ============================================================================
// status_count_miter.sv : lyr_in's two-byte status counters against plain
// 16-bit counters of the same events
// ============================================================================
// The reference counts each cycle in which lyr_in's install (or drop) output
// was high one cycle before, as the RTL's install_counted and drop_counted
// do, and resets with rst_n. bad rises in any cycle in which a count of
// lyr_in differs from its reference. Property-directed reachability proves
// bad never rises from a start of zeros (scripts/checks/status_count_proof.sh).

module status_count_miter
  import bf_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              lyr_tvalid,
  input  logic [63:0]       lyr_tdata,
  input  logic [16:0]       lyr_tuser,
  input  logic              lyr_tlast,
  input  logic [SLICES-1:0] credit_one,
  input  logic [SLICES-1:0] credit_two,
  input  logic [SLICES-1:0] sym_done,
  input  logic              pending_ready,
  input  logic [3:0]        pending_slot,
  input  logic              pending_half,
  output logic              bad
);

  logic        install;
  logic        drop;
  logic [15:0] slots_installed;
  logic [15:0] slots_dropped;

  lyr_in dut (
    .clk, .rst_n, .scan_en,
    .lyr_tvalid, .lyr_tready (), .lyr_tdata, .lyr_tuser, .lyr_tlast,
    .credit_one, .credit_two, .spend_word (), .spend_end (),
    .beat_valid (), .beat_odd (), .beat_layer (), .beat_quad (), .beat_slice (),
    .beat_elements (), .end_valid (), .end_tag (), .beat_install (),
    .install, .sym_done, .pending_ready, .pending_slot, .pending_half,
    .drop, .drop_slot (), .in_use_half (), .computing (), .computing_tag (),
    .slots_installed, .slots_dropped
  );

  logic        install_seen;
  logic        drop_seen;
  logic [15:0] installed_ref;
  logic [15:0] dropped_ref;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      install_seen  <= 1'b0;
      drop_seen     <= 1'b0;
      installed_ref <= 16'd0;
      dropped_ref   <= 16'd0;
    end else begin
      install_seen  <= install;
      drop_seen     <= drop;
      installed_ref <= installed_ref + {15'd0, install_seen};
      dropped_ref   <= dropped_ref + {15'd0, drop_seen};
    end
  end

  assign bad = (slots_installed != installed_ref) || (slots_dropped != dropped_ref);

endmodule
