// ============================================================================
// lyr_in.sv : layer stream input, slot starts and symbol hold
// ============================================================================

module lyr_in
  import bf_pkg::*;
#(
  parameter int RETURN_DEPTH [4] = '{2, 3, 4, 5}
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  // Layer stream port
  input  logic               lyr_tvalid,
  output logic               lyr_tready,
  input  logic [63:0]        lyr_tdata,
  input  logic [16:0]        lyr_tuser,
  input  logic               lyr_tlast,

  // Grid bus credits from the scatter
  input  logic [SLICES-1:0]  credit_one,
  input  logic [SLICES-1:0]  credit_two,
  output logic [SLICES-1:0]  spend_word,
  output logic               spend_end,

  // Beats to the scatter
  output logic               beat_valid,
  output logic               beat_odd,
  output logic [2:0]         beat_layer,
  output logic [6:0]         beat_quad,
  output logic [2:0]         beat_slice,
  output logic [47:0]        beat_elements,
  output logic               end_valid,
  output logic               end_tag,
  output logic               beat_install,
  output logic               install,

  // Symbol completion from the slices
  input  logic [SLICES-1:0]  sym_done,

  // Set state
  input  logic               pending_ready,
  input  logic [3:0]         pending_slot,
  input  logic               pending_half,
  output logic               drop,
  output logic [3:0]         drop_slot,
  output logic               in_use_half,
  output logic               computing,
  output logic               computing_tag,

  // Status
  output logic [15:0]        slots_installed,
  output logic [15:0]        slots_dropped
);

  localparam int BEAT_W = 64 + 17 + 1;

  // --------------------------------------------------------------------------
  // Input register
  // --------------------------------------------------------------------------

  logic              port_ready;
  logic              port_fire;
  logic              port_close;
  logic              hold_next;
  logic              head_valid;
  logic              head_take;
  logic [BEAT_W-1:0] head_beat;

  // A tlast beat is refused at the pin while the previous symbol computes,
  // so that the symbol latency is counted from the real transfer. The ready
  // leaves the input register's flop, so it cannot look at the beat of its
  // own cycle: while the previous symbol computes, the port opens only for a
  // beat that already waits at the pin and is not a tlast beat, and every
  // beat then takes two cycles. The waiting beat is held by the sender,
  // which AXI4-Stream requires.
  assign lyr_tready = port_ready;
  assign port_fire  = lyr_tvalid & lyr_tready;
  assign port_close = hold_next & ~(lyr_tvalid & ~lyr_tready & ~lyr_tlast);

  skid_buffer #(
    .WIDTH   (BEAT_W),
    .IN_PORT (1'b1)
  ) u_input (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (lyr_tvalid),
    .in_ready  (port_ready),
    .in_data   ({lyr_tlast, lyr_tuser, lyr_tdata}),
    .in_close  (port_close),
    .out_valid (head_valid),
    .out_ready (head_take),
    .out_data  (head_beat)
  );

  // --------------------------------------------------------------------------
  // Beat fields
  // --------------------------------------------------------------------------

  logic [63:0] head_data;
  logic [16:0] head_user;
  logic        head_last;
  logic        head_first;
  logic        head_start;
  logic [3:0]  head_slot;
  logic [7:0]  head_prb;
  logic [2:0]  head_number;
  logic [2:0]  next_number;
  logic [2:0]  head_slice;
  logic [6:0]  head_quad;
  logic        head_odd;

  assign head_data   = head_beat[63:0];
  assign head_user   = head_beat[80:64];
  assign head_last   = head_beat[81];
  assign head_first  = head_user[LYR_FIRST_BIT];
  assign head_start  = head_user[LYR_START_BIT];
  assign head_slot   = head_user[LYR_SLOT_LSB +: 4];
  assign head_prb    = head_user[LYR_PRB_LSB +: 8];
  assign head_number = head_first ? 3'd0 : next_number;
  assign head_odd    = head_number[0];
  assign head_slice  = head_prb[4:2];

  // Local quad: 12 per local group, 3 per PRB of the group, one per beat pair
  assign head_quad = 7'({head_prb[7:5], 3'b000}) + 7'({head_prb[7:5], 2'b00}) + 7'({head_prb[1:0], 1'b0})
                   + 7'(head_prb[1:0]) + 7'(head_number[2:1]);

  // --------------------------------------------------------------------------
  // Acceptance
  // --------------------------------------------------------------------------

  logic              active;
  logic              end_slot;
  logic [SLICES-1:0] pending;
  logic              pending_any;
  logic              install_now;
  logic              last_ok;
  logic              word_ok;
  logic              head_send;

  assign pending_any = |pending;
  assign install_now = head_start & pending_ready & ~install & (pending_slot == head_slot);
  assign word_ok     = ~head_odd | credit_one[head_slice];
  assign last_ok     = (&credit_one) & (~head_odd | credit_two[head_slice]) & ~pending_any;

  always_comb begin
    head_take = 1'b0;
    if (head_valid && !end_slot) begin
      if (head_start || !active) begin
        head_take = 1'b1;
      end else if (head_last) begin
        head_take = last_ok;
      end else begin
        head_take = word_ok;
      end
    end
  end

  // Beats of an installed slot go on to the scatter, others are discarded
  assign head_send = head_take & (head_start ? install_now : active);

  // --------------------------------------------------------------------------
  // Slot state
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active      <= 1'b0;
      next_number <= 3'd0;
      in_use_half <= 1'b1;
    end else begin
      if (head_take) begin
        next_number <= head_number + 3'd1;
      end
      if (head_take && head_start) begin
        active <= install_now;
        if (install_now) begin
          in_use_half <= pending_half;
        end
      end
    end
  end

  // Slot events leave registered, so wgt_dist still shows the installed set
  // as ready for one more cycle. A slot start in that cycle, which a stream
  // of six-beat PRBs never has, is dropped instead of installing it twice.
  // The status counters sit by the register port, so they count a copy of
  // the events one cycle later.
  // Each counter counts in two bytes: the high byte steps on a registered
  // flag that holds while the low byte reads 8'hFF, so no carry runs
  // through all sixteen bits in one cycle (a 16-bit increment was a chain of
  // 15 gates, about 900 ps at SS on the top's global routes). The flag is
  // set from the low byte's next value, so every count equals that of a
  // plain 16-bit counter in every cycle after reset.
  logic install_counted;
  logic drop_counted;
  logic installed_low_full;
  logic dropped_low_full;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      install            <= 1'b0;
      drop               <= 1'b0;
      install_counted    <= 1'b0;
      drop_counted       <= 1'b0;
      slots_installed    <= 16'd0;
      slots_dropped      <= 16'd0;
      installed_low_full <= 1'b0;
      dropped_low_full   <= 1'b0;
    end else begin
      install         <= beat_install;
      drop            <= head_take & head_start & ~install_now;
      install_counted <= install;
      drop_counted    <= drop;
      if (install_counted) begin
        slots_installed[7:0] <= slots_installed[7:0] + 8'd1;
        if (installed_low_full) begin
          slots_installed[15:8] <= slots_installed[15:8] + 8'd1;
        end
      end
      installed_low_full <= install_counted ? (slots_installed[7:0] == 8'hFE)
                                            : (slots_installed[7:0] == 8'hFF);
      if (drop_counted) begin
        slots_dropped[7:0] <= slots_dropped[7:0] + 8'd1;
        if (dropped_low_full) begin
          slots_dropped[15:8] <= slots_dropped[15:8] + 8'd1;
        end
      end
      dropped_low_full <= drop_counted ? (slots_dropped[7:0] == 8'hFE)
                                       : (slots_dropped[7:0] == 8'hFF);
    end
  end

  always_ff @(posedge clk) begin
    if (head_take && head_start) begin
      drop_slot <= head_slot;
    end
  end

  // --------------------------------------------------------------------------
  // Symbol end and hold
  // --------------------------------------------------------------------------

  logic [SLICES-1:0] sym_done_seen;
  logic              tlast_inflight;
  logic              tlast_inflight_next;
  logic              end_slot_next;
  logic [SLICES-1:0] pending_next;

  for (genvar s = 0; s < SLICES; s++) begin : g_sym_done
    delay_line #(
      .WIDTH (1),
      .DEPTH (RETURN_DEPTH[s % 4])
    ) u_return (
      .clk   (clk),
      .d     (sym_done[s]),
      .q     (sym_done_seen[s])
    );
  end

  assign end_slot_next       = head_send & head_last;
  assign tlast_inflight_next = port_fire & lyr_tlast | tlast_inflight & ~(head_take & head_last);
  assign pending_next        = end_slot ? {SLICES{1'b1}} : pending & ~sym_done_seen;
  assign hold_next           = tlast_inflight_next | end_slot_next | (|pending_next);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      end_slot       <= 1'b0;
      tlast_inflight <= 1'b0;
      pending        <= '0;
      computing_tag  <= 1'b0;
    end else begin
      end_slot       <= end_slot_next;
      tlast_inflight <= tlast_inflight_next;
      pending        <= pending_next;
      if (end_slot) begin
        computing_tag <= in_use_half;
      end
    end
  end

  assign computing = pending_any;

  // --------------------------------------------------------------------------
  // Outputs to the scatter
  // --------------------------------------------------------------------------

  // The scatter takes the spent credits off one cycle late. Words to one
  // slice are never taken in consecutive cycles, because only odd beats
  // carry a word, so no credit check sees a stale count.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      spend_word <= '0;
      spend_end  <= 1'b0;
    end else begin
      spend_word <= (head_send && head_odd) ? SLICES'(1) << head_slice : '0;
      spend_end  <= end_slot_next;
    end
  end

  assign beat_valid    = head_send;
  assign beat_install  = head_take & head_start & install_now;
  assign beat_odd      = head_odd;
  assign beat_layer    = head_user[LYR_LAYER_LSB +: 3];
  assign beat_quad     = head_quad;
  assign beat_slice    = head_slice;
  assign beat_elements = {head_data[59:48], head_data[43:32], head_data[27:16], head_data[11:0]};
  assign end_valid     = end_slot;
  assign end_tag       = in_use_half;

endmodule
