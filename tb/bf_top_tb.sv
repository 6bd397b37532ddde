// ============================================================================
// bf_top_tb.sv : self-checking top-level testbench of bf_top
// ============================================================================

module bf_top_tb;

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam real CFG_PERIOD_NS   = 10.0;
  localparam real RST_MIN_NS      = 30.2;
  localparam real CFG_RST_MIN_NS  = 40.0;

  localparam int  SET_BEATS       = 10496;
  localparam int  LANES_OUT       = 8;

  // Bounds from a reset edge to the ports, in cycles of the port's clock
  localparam int  CORE_CLOSE_BOUND = 8;
  localparam int  CORE_OPEN_BOUND  = 8;
  localparam int  CFG_CLOSE_BOUND  = 3;
  localparam int  CFG_OPEN_BOUND   = 5;

  localparam int  STALL_LIMIT_US  = 50;
  localparam real EDGE_WINDOW_NS  = 1000.0;

  // Samples of every lane checked after a reset: two subcarriers
  localparam int  FIRST_SAMPLES   = 64;

  // Lanes held before a reset, more than the slice FIFO and lane stages hold
  localparam int  LANE_FILL_CYCLES = 200;

  // Compute time of a subcarrier, and a delay into a symbol's compute
  localparam int  SUBCARRIER_CYCLES = bf_pkg::SLICE_LANES == 3 ? 86 : 64;
  localparam int  BANK_EARLY_CYCLES = 1000;

  // Quiet lanes at the end of a run, five subcarriers of compute
  localparam int  DRAIN_CYCLES      = 5 * SUBCARRIER_CYCLES;

  // One lane held while the others run, far longer than its buffers last
  localparam int  LANE_HOLD_CYCLES  = 2000;

  // A paced lane takes a sample in every third cycle
  localparam int  LANE_PACE_CYCLES  = 3;

  // Core cycles for the status mirror to follow the core
  localparam int  MIRROR_CYCLES     = 600;

  // Grid credits of a slice and the cycles before a spent one is back, by
  // column (slice mod 4); 0 where credits are always back in time
  localparam int  GRID_CREDITS      = 8;
  localparam int  CREDIT_REUSE_CYCLES [4] = '{0, 0, 17, 19};

  // Idle before a credit burst, longer than any credit takes to come back
  localparam int  CREDIT_GAP_CYCLES = 40;

  // Specification's symbol latency bounds in core cycles, by lanes per slice
  localparam int  LATENCY_BOUND_FOUR_LANES  = 18900;
  localparam int  LATENCY_BOUND_THREE_LANES = 26000;

  localparam logic [7:0] ADDR_ID          = 8'h00;
  localparam logic [7:0] ADDR_PASS_CTRL   = 8'h01;
  localparam logic [7:0] ADDR_PWR_LIMIT   = 8'h02;
  localparam logic [7:0] ADDR_GAIN0       = 8'h08;
  localparam logic [7:0] ADDR_PLL_DIV     = 8'h10;
  localparam logic [7:0] ADDR_PLL_CTRL    = 8'h11;
  localparam logic [7:0] ADDR_STATUS      = 8'h18;
  localparam logic [7:0] ADDR_SLOT_STATUS = 8'h19;
  localparam logic [7:0] ADDR_PASS_STATUS = 8'h1A;
  localparam logic [7:0] ADDR_APPLIED0    = 8'h20;

  localparam logic [31:0] PLL_DIV_RESET   = 32'h08A5_8AAB;
  localparam logic [31:0] PLL_DIV_OTHER   = 32'h0800_0000;
  localparam logic [15:0] GAIN_UNITY      = 16'h4000;

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  real  ref_period_ns;
  logic ref_clk   = 1'b0;
  logic cfg_clk   = 1'b0;
  logic scan_clk  = 1'b0;
  logic rst_n     = 1'b0;
  logic cfg_rst_n = 1'b0;

  // ==========================================================================
  // Design under test
  // ==========================================================================

  wire         west_clk;
  wire         east_clk;
  wire  [27:0] scan_out;

  logic        lyr_tvalid = 1'b0;
  wire         lyr_tready;
  logic [63:0] lyr_tdata  = '0;
  logic [16:0] lyr_tuser  = '0;
  logic        lyr_tlast  = 1'b0;

  logic        wgt_tvalid = 1'b0;
  wire         wgt_tready;
  logic [31:0] wgt_tdata  = '0;
  logic [4:0]  wgt_tuser  = '0;
  logic        wgt_tlast  = 1'b0;

  logic [7:0]  lane_tready = '1;
  wire  [7:0]  lane_tvalid;
  wire  [7:0]  lane_tlast;
  wire  [47:0] lane_tdata [LANES_OUT];

  logic        reg_req   = 1'b0;
  logic        reg_we    = 1'b0;
  logic [7:0]  reg_addr  = '0;
  logic [31:0] reg_wdata = '0;
  wire         reg_ack;
  wire  [31:0] reg_rdata;

  // Copies at the DUT inputs, written only by the process below
  logic        rst_n_pin      = 1'b0;
  logic        cfg_rst_n_pin  = 1'b0;
  logic        lyr_tvalid_pin = 1'b0;
  logic [63:0] lyr_tdata_pin  = '0;
  logic [16:0] lyr_tuser_pin  = '0;
  logic        lyr_tlast_pin  = 1'b0;
  logic        wgt_tvalid_pin = 1'b0;
  logic [31:0] wgt_tdata_pin  = '0;
  logic [4:0]  wgt_tuser_pin  = '0;
  logic        wgt_tlast_pin  = 1'b0;
  logic        reg_req_pin    = 1'b0;
  logic        reg_we_pin     = 1'b0;
  logic [7:0]  reg_addr_pin   = '0;
  logic [31:0] reg_wdata_pin  = '0;
  event        drive_ports;

  bf_top dut (
    .ref_clk      (ref_clk),
    .cfg_clk      (cfg_clk),
    .cfg_rst_n    (cfg_rst_n_pin),
    .rst_n        (rst_n_pin),
    .west_clk     (west_clk),
    .east_clk     (east_clk),
    .scan_clk     (scan_clk),
    .scan_mode    (1'b0),
    .scan_en      (1'b0),
    .scan_in      (28'd0),
    .scan_out     (scan_out),
    .lyr_tvalid   (lyr_tvalid_pin),
    .lyr_tready   (lyr_tready),
    .lyr_tdata    (lyr_tdata_pin),
    .lyr_tuser    (lyr_tuser_pin),
    .lyr_tlast    (lyr_tlast_pin),
    .wgt_tvalid   (wgt_tvalid_pin),
    .wgt_tready   (wgt_tready),
    .wgt_tdata    (wgt_tdata_pin),
    .wgt_tuser    (wgt_tuser_pin),
    .wgt_tlast    (wgt_tlast_pin),
    .lane0_tvalid (lane_tvalid[0]),
    .lane0_tready (lane_tready[0]),
    .lane0_tdata  (lane_tdata[0]),
    .lane0_tlast  (lane_tlast[0]),
    .lane1_tvalid (lane_tvalid[1]),
    .lane1_tready (lane_tready[1]),
    .lane1_tdata  (lane_tdata[1]),
    .lane1_tlast  (lane_tlast[1]),
    .lane2_tvalid (lane_tvalid[2]),
    .lane2_tready (lane_tready[2]),
    .lane2_tdata  (lane_tdata[2]),
    .lane2_tlast  (lane_tlast[2]),
    .lane3_tvalid (lane_tvalid[3]),
    .lane3_tready (lane_tready[3]),
    .lane3_tdata  (lane_tdata[3]),
    .lane3_tlast  (lane_tlast[3]),
    .lane4_tvalid (lane_tvalid[4]),
    .lane4_tready (lane_tready[4]),
    .lane4_tdata  (lane_tdata[4]),
    .lane4_tlast  (lane_tlast[4]),
    .lane5_tvalid (lane_tvalid[5]),
    .lane5_tready (lane_tready[5]),
    .lane5_tdata  (lane_tdata[5]),
    .lane5_tlast  (lane_tlast[5]),
    .lane6_tvalid (lane_tvalid[6]),
    .lane6_tready (lane_tready[6]),
    .lane6_tdata  (lane_tdata[6]),
    .lane6_tlast  (lane_tlast[6]),
    .lane7_tvalid (lane_tvalid[7]),
    .lane7_tready (lane_tready[7]),
    .lane7_tdata  (lane_tdata[7]),
    .lane7_tlast  (lane_tlast[7]),
    .reg_req      (reg_req_pin),
    .reg_we       (reg_we_pin),
    .reg_addr     (reg_addr_pin),
    .reg_wdata    (reg_wdata_pin),
    .reg_ack      (reg_ack),
    .reg_rdata    (reg_rdata)
  );

  // ==========================================================================
  // Bench state
  // ==========================================================================

  string       test_name;
  string       phase = "start";
  string       case_root;
  longint      core_cycle = 0;
  longint      cfg_cycle  = 0;

  // Own generator, so that a run repeats whatever seeds the simulator uses
  int unsigned random_state = 32'h1234_5678;

  longint      progress     = 0;
  real         run_limit_ns = 2.0e6;

  // Register port
  int          reg_ticket_next   = 0;
  int          reg_ticket_served = 0;
  bit          reg_polled   = 1'b0;
  longint      reg_accesses = 0;
  bit          reg_req_edge = 1'b0;
  int          cfg_reset_cycles = 0;

  // Streams
  bit          stream_abort   = 1'b0;
  longint      lyr_taken      = 0;
  longint      wgt_taken      = 0;
  int          lyr_prb_beat   = 0;
  int          wgt_set_beat   = 0;
  longint      wgt_last_cycle = -1;
  longint      lyr_tlast_cycle [$];
  bit          lyr_aligned    = 1'b0;
  bit          lyr_ready_edge = 1'b0;
  bit          wgt_ready_edge = 1'b0;
  bit          wgt_aligned    = 1'b0;

  // Output lanes
  logic [48:0] lane_expect [LANES_OUT][$];
  longint      lane_taken [LANES_OUT];
  int          lane_symbols [LANES_OUT];
  int          lane_ready_mode = 0;
  int          lane_stall [LANES_OUT];
  logic [7:0]  lane_held = '0;
  logic [7:0]  lane_paced = '0;
  bit          hold_exempt = 1'b0;
  bit          lane_free   = 1'b0;

  // Symbol ends and subcarrier pace
  longint      symbol_end_cycle [int];
  int          symbol_end_lanes [int];
  longint      lane_first_cycle [LANES_OUT];
  longint      lane_second_cycle [LANES_OUT];
  int          lane_subcarriers [LANES_OUT];
  longint      subcarrier_pace    = 0;
  longint      subcarrier_gap_max = 0;

  // Port quietness while the core is in reset. The cycle of the fall is set
  // with rst_n itself, because a process woken by the fall could run after
  // the lane monitor in a time step that is also a falling edge of west_clk.
  longint      rst_fall_cycle = 0;
  bit          lock_quiet     = 1'b0;
  longint      quiet_checks   = 0;

  // Case files
  typedef struct packed {
    logic [7:0]  kind;
    logic [63:0] a;
    logic [63:0] b;
    logic [63:0] c;
    logic [31:0] line;
  } command_t;

  command_t    lyr_commands [$];
  command_t    wgt_commands [$];
  command_t    end_commands [$];
  bit          marker_passed [longint];
  int          case_symbols;
  string       case_name;
  bit          case_running = 1'b0;
  logic [31:0] case_slots_before;
  longint      pass_cycles_max = 0;
  int          pass_reads      = 0;

  // Last case read, so that a run that repeats a case reads its files once
  string       kept_name = "";
  command_t    kept_lyr [$];
  command_t    kept_wgt [$];
  command_t    kept_end [$];
  logic [48:0] kept_expect [LANES_OUT][$];
  int          kept_symbols;

  // Bench-made streams
  logic [15:0] model_gain [8];
  logic [11:0] probe_i [8][162][12];
  logic [11:0] probe_q [8][162][12];
  bit          probe_sent [8][162];
  int          probe_prbs [$] = '{0, 4, 8, 12, 16, 20, 24, 28, 160};
  bit          credit_watch = 1'b0;
  int          burst_waits [$];
  logic [15:0] storm_gain4 [$];
  logic [15:0] storm_gain5 [$];
  bit          traffic_done = 1'b0;

  // ==========================================================================
  // Bench steps
  // ==========================================================================

  // Static methods, so that the simulator builds each step once rather than
  // inlining it at every call
  class bench;

    // ------------------------------------------------------------------------
    // Failure and random numbers
    // ------------------------------------------------------------------------

    // The caller waits for good, because $finish takes effect only at the end
    // of the time step and the caller would otherwise go on to BENCH PASS
    static task automatic fail(input string reason);
      $display("BENCH FAIL %s: %s (%0.3f ns, core cycle %0d)", phase, reason, $realtime, core_cycle);
      $finish;
      forever #1000.0;
    endtask

    static function automatic int unsigned random_next();
      random_state = random_state ^ (random_state << 13);
      random_state = random_state ^ (random_state >> 17);
      random_state = random_state ^ (random_state << 5);
      return random_state;
    endfunction

    static function automatic int random_range(input int low, input int high);
      return low + int'(random_next() % (high - low + 1));
    endfunction

    // ------------------------------------------------------------------------
    // Register port
    // ------------------------------------------------------------------------

    // Tickets serve waiting accesses in order, so that a poll cannot starve a write
    static task automatic reg_lock();
      int ticket;
      ticket = reg_ticket_next;
      reg_ticket_next++;
      wait (reg_ticket_served == ticket);
    endtask

    static task automatic reg_unlock();
      reg_ticket_served++;
    endtask

    // Request at a falling edge; reg_ack must be high in the next cycle only
    static task automatic reg_access(input bit write, input logic [7:0] addr, input logic [31:0] wdata,
                                     output logic [31:0] rdata);
      string what;
      what = $sformatf("read of 0x%02h", addr);
      if (write) what = $sformatf("write of 0x%02h", addr);
      reg_lock();
      @(negedge cfg_clk);
      reg_req   = 1'b1;
      reg_we    = write;
      reg_addr  = addr;
      reg_wdata = wdata;
      -> drive_ports;
      if (reg_ack) fail({"reg_ack high before the ", what});
      @(negedge cfg_clk);
      if (!reg_ack) fail({"reg_ack missing one cycle after the ", what});
      rdata = reg_rdata;
      @(negedge cfg_clk);
      reg_req = 1'b0;
      reg_we  = 1'b0;
      -> drive_ports;
      if (reg_ack) fail({"reg_ack high for more than one cycle after the ", what});
      reg_accesses++;
      if (!reg_polled) progress++;
      reg_unlock();
    endtask

    static task automatic reg_write(input logic [7:0] addr, input logic [31:0] value);
      logic [31:0] unused;
      reg_access(1'b1, addr, value, unused);
    endtask

    static task automatic reg_read(input logic [7:0] addr, output logic [31:0] value);
      reg_access(1'b0, addr, 32'd0, value);
    endtask

    static task automatic reg_check(input logic [7:0] addr, input logic [31:0] mask, input logic [31:0] value,
                                    input string context_text);
      logic [31:0] read_value;
      reg_read(addr, read_value);
      if ((read_value & mask) != (value & mask)) begin
        fail($sformatf("%s: register 0x%02h reads 0x%08h, expected 0x%08h under mask 0x%08h",
                       context_text, addr, read_value, value, mask));
      end
    endtask

    // ------------------------------------------------------------------------
    // Layer and weight streams
    // ------------------------------------------------------------------------

    static task automatic lyr_send(input logic [16:0] user, input logic last, input logic [63:0] data,
                                   output bit taken);
      int waited;
      if (!lyr_aligned) @(negedge west_clk);
      lyr_aligned = 1'b1;
      lyr_tuser  = user;
      lyr_tlast  = last;
      lyr_tdata  = data;
      lyr_tvalid = 1'b1;
      -> drive_ports;
      taken      = 1'b0;
      waited     = 0;
      forever begin
        @(negedge west_clk);
        if (lyr_ready_edge) begin
          taken = 1'b1;
          break;
        end
        if (stream_abort) break;
        waited++;
      end
      lyr_tvalid = 1'b0;
      -> drive_ports;
      if (taken && credit_watch) burst_waits.push_back(waited);
      if (taken) begin
        lyr_taken++;
        progress++;
        lyr_prb_beat = user[11] ? 1 : lyr_prb_beat + 1;
        if (last) lyr_tlast_cycle.push_back(core_cycle);
      end
    endtask

    static task automatic wgt_send(input logic [4:0] user, input logic last, input logic [31:0] data,
                                   output bit taken);
      if (!wgt_aligned) @(negedge west_clk);
      wgt_aligned = 1'b1;
      wgt_tuser  = user;
      wgt_tlast  = last;
      wgt_tdata  = data;
      wgt_tvalid = 1'b1;
      -> drive_ports;
      taken      = 1'b0;
      forever begin
        @(negedge west_clk);
        if (wgt_ready_edge) begin
          taken = 1'b1;
          break;
        end
        if (stream_abort) break;
      end
      wgt_tvalid = 1'b0;
      -> drive_ports;
      if (taken) begin
        wgt_taken++;
        progress++;
        wgt_set_beat = user[0] ? 1 : wgt_set_beat + 1;
        if (last) wgt_last_cycle = core_cycle;
      end
    endtask

    static task automatic lyr_idle(input longint cycles);
      if (!lyr_aligned) @(negedge west_clk);
      lyr_aligned = 1'b1;
      lyr_tvalid  = 1'b0;
      -> drive_ports;
      repeat (cycles) begin
        if (stream_abort) break;
        @(negedge west_clk);
      end
    endtask

    static task automatic wgt_idle(input longint cycles);
      if (!wgt_aligned) @(negedge west_clk);
      wgt_aligned = 1'b1;
      wgt_tvalid  = 1'b0;
      -> drive_ports;
      repeat (cycles) begin
        if (stream_abort) break;
        @(negedge west_clk);
      end
    endtask

    // ------------------------------------------------------------------------
    // Output lanes
    // ------------------------------------------------------------------------

    static function automatic string sample_text(input logic [48:0] sample);
      return $sformatf("subcarrier %0d antenna %0d I %0d Q %0d tlast %0d",
                       sample[47:37], sample[36:32], $signed(sample[15:0]), $signed(sample[31:16]),
                       sample[48]);
    endfunction

    static task automatic lane_take(input int lane, input logic [48:0] sample);
      logic [48:0] expected;
      longint      pace;
      progress++;
      lane_taken[lane]++;
      if (lane_free) return;
      if (lane_expect[lane].size() == 0) begin
        fail($sformatf("lane %0d: sample not expected (%s)", lane, sample_text(sample)));
      end
      expected = lane_expect[lane].pop_front();
      if (expected !== sample) begin
        fail($sformatf("lane %0d sample %0d: got %s, expected %s", lane, lane_taken[lane] - 1,
                       sample_text(sample), sample_text(expected)));
      end

      if (sample[36:32] == 5'd0) begin
        lane_subcarriers[lane]++;
        if (lane_subcarriers[lane] == 2) begin
          lane_second_cycle[lane] = core_cycle;
        end
        if (lane_subcarriers[lane] >= 3 && core_cycle - lane_first_cycle[lane] > subcarrier_gap_max) begin
          subcarrier_gap_max = core_cycle - lane_first_cycle[lane];
        end
        lane_first_cycle[lane] = core_cycle;
      end

      if (sample[48]) begin
        if (lane_subcarriers[lane] >= 3) begin
          pace = (lane_first_cycle[lane] - lane_second_cycle[lane] + lane_subcarriers[lane] - 3)
                 / (lane_subcarriers[lane] - 2);
          if (pace > subcarrier_pace) subcarrier_pace = pace;
        end
        lane_subcarriers[lane] = 0;
        if (!symbol_end_cycle.exists(lane_symbols[lane])) begin
          symbol_end_cycle[lane_symbols[lane]] = core_cycle;
          symbol_end_lanes[lane_symbols[lane]] = 0;
        end
        if (core_cycle > symbol_end_cycle[lane_symbols[lane]]) begin
          symbol_end_cycle[lane_symbols[lane]] = core_cycle;
        end
        symbol_end_lanes[lane_symbols[lane]]++;
        lane_symbols[lane]++;
      end
    endtask

    static function automatic logic [7:0] lane_ready_next();
      logic [7:0] ready;
      for (int lane = 0; lane < LANES_OUT; lane++) begin
        if (lane_ready_mode == 0) begin
          ready[lane] = 1'b1;
        end else if (lane_ready_mode == 2) begin
          ready[lane] = 1'b0;
        end else if (lane_ready_mode == 3) begin
          ready[lane] = !lane_held[lane] && (!lane_paced[lane] || core_cycle % LANE_PACE_CYCLES == 0);
        end else if (lane_stall[lane] > 0) begin
          lane_stall[lane]--;
          ready[lane] = 1'b0;
        end else if (random_range(0, 2999) == 0) begin
          lane_stall[lane] = random_range(300, 2500);
          ready[lane] = 1'b0;
        end else begin
          ready[lane] = random_range(0, 3) != 0;
        end
      end
      return ready;
    endfunction

    static function automatic int expected_left();
      int total;
      total = 0;
      for (int lane = 0; lane < LANES_OUT; lane++) total += lane_expect[lane].size();
      return total;
    endfunction

    static task automatic flush_expected();
      for (int lane = 0; lane < LANES_OUT; lane++) lane_expect[lane].delete();
    endtask

    static task automatic wait_lanes_drained();
      while (expected_left() != 0 && !stream_abort) @(negedge west_clk);
    endtask

    // Every lane ready with nothing more expected, so that any further sample
    // fails in lane_take. Every lane must be idle at the end.
    static task automatic drain_lanes();
      phase = "drain after the last expected sample";
      lane_ready_mode = 0;
      lane_free       = 1'b0;
      repeat (DRAIN_CYCLES) @(negedge west_clk);
      if (lane_tvalid != 8'd0) fail($sformatf("lane tvalid 0x%02h at the end of the drain", lane_tvalid));
      $display("drain: no lane sent in %0d core cycles after the last expected sample", DRAIN_CYCLES);
    endtask

    // ------------------------------------------------------------------------
    // Case files
    // ------------------------------------------------------------------------

    static function automatic bit blank_line(input string line);
      for (int index = 0; index < line.len(); index++) begin
        if (line.getc(index) != " " && line.getc(index) != "\t" && line.getc(index) != "\n"
            && line.getc(index) != "\r") return 1'b0;
      end
      return 1'b1;
    endfunction

    // Sample lines make up most of a case. A line in the generator's own
    // layout (L 3 0123456789ab 0) is read by position, in under half the time
    // that $sscanf takes, and any other line goes through $sscanf.
    static function automatic bit sample_line(input string line);
      byte character;
      if (line.len() != 18 && !(line.len() == 19 && line.getc(18) == "\n")) return 1'b0;
      if (line.getc(1) != " " || line.getc(3) != " " || line.getc(16) != " ") return 1'b0;
      for (int index = 4; index < 16; index++) begin
        character = line.getc(index);
        if (!((character >= "0" && character <= "9") || (character >= "a" && character <= "f"))) return 1'b0;
      end
      return 1'b1;
    endfunction

    static task automatic read_case_file(input string file_name, input int which);
      int          file;
      string       path;
      string       line;
      int          line_number;
      int          fields;
      byte         kind;
      logic [63:0] a;
      logic [63:0] b;
      logic [63:0] c;
      command_t    command;
      bit          ok;

      path = {case_root, "/", case_name, "/", file_name};
      file = $fopen(path, "r");
      if (file == 0) fail({"cannot open ", path});
      line_number = 0;
      while ($fgets(line, file) > 0) begin
        line_number++;
        if (blank_line(line) || line.getc(0) == "#") continue;
        kind = line.getc(0);
        a = '0;
        b = '0;
        c = '0;
        ok = 1'b0;
        case (kind)
          "B": begin
            fields = $sscanf(line, "B %h %h %h", a, b, c);
            ok = which != 2 && fields == 3 && b <= 1;
          end
          "I": begin
            fields = $sscanf(line, "I %d", a);
            ok = which != 2 && fields == 1;
          end
          "R": ok = which == 0;
          "A": begin
            fields = $sscanf(line, "A %d", a);
            ok = which == 0 && fields == 1;
          end
          "M": begin
            fields = $sscanf(line, "M %d", a);
            ok = which == 1 && fields == 1;
          end
          "W": begin
            fields = $sscanf(line, "W %h %h", a, b);
            ok = which == 1 && fields == 2 && a <= 255;
          end
          "C": begin
            fields = $sscanf(line, "C %h %h %h", a, b, c);
            ok = fields == 3 && a <= 255;
          end
          "L": begin
            if (sample_line(line)) begin
              a      = 64'(line.getc(2) - "0");
              b      = {16'd0, 24'(line.substr(4, 9).atohex()), 24'(line.substr(10, 15).atohex())};
              c      = 64'(line.getc(17) - "0");
              fields = 3;
            end else begin
              fields = $sscanf(line, "L %d %h %h", a, b, c);
            end
            ok = which == 2 && fields == 3 && a < LANES_OUT && c <= 1;
          end
          "S": begin
            fields = $sscanf(line, "S %d", a);
            ok = which == 2 && fields == 1;
          end
          default: ok = 1'b0;
        endcase
        if (!ok) fail($sformatf("%s line %0d not understood: %s", path, line_number, line));
        command.kind = kind;
        command.a    = a;
        command.b    = b;
        command.c    = c;
        command.line = line_number;
        if (which == 0) begin
          lyr_commands.push_back(command);
        end else if (which == 1) begin
          wgt_commands.push_back(command);
        end else if (kind == "L") begin
          lane_expect[a].push_back({c[0], b[47:0]});
        end else if (kind == "S") begin
          case_symbols = int'(a);
        end else begin
          end_commands.push_back(command);
        end
      end
      $fclose(file);
    endtask

    static task automatic load_case(input string name);
      case_name = name;
      marker_passed.delete();
      if (expected_left() != 0) fail("samples of an earlier step still expected");

      if (name == kept_name) begin
        lyr_commands = kept_lyr;
        wgt_commands = kept_wgt;
        end_commands = kept_end;
        case_symbols = kept_symbols;
        for (int lane = 0; lane < LANES_OUT; lane++) lane_expect[lane] = kept_expect[lane];
        return;
      end

      lyr_commands.delete();
      wgt_commands.delete();
      end_commands.delete();
      case_symbols = -1;
      read_case_file("lyr.txt", 0);
      read_case_file("wgt.txt", 1);
      read_case_file("expect.txt", 2);
      if (case_symbols < 0) fail({"case ", name, " gives no symbol count"});

      kept_name    = name;
      kept_lyr     = lyr_commands;
      kept_wgt     = wgt_commands;
      kept_end     = end_commands;
      kept_symbols = case_symbols;
      for (int lane = 0; lane < LANES_OUT; lane++) kept_expect[lane] = lane_expect[lane];
    endtask

    static task automatic wait_passes();
      logic [31:0] status;
      reg_polled = 1'b1;
      do begin
        reg_read(ADDR_STATUS, status);
      end while (!status[3] && !stream_abort);
      reg_polled = 1'b0;
      if (stream_abort) return;
      reg_read(ADDR_PASS_STATUS, status);
      pass_reads++;
      if (status[31:16] > pass_cycles_max) pass_cycles_max = status[31:16];
    endtask

    // Slot counts are compared from the count at the start of the case
    static task automatic case_compare(input command_t command, input string file_name);
      logic [31:0] expected_value;
      expected_value = command.c[31:0];
      if (command.a[7:0] == ADDR_SLOT_STATUS) begin
        expected_value[15:0]  = expected_value[15:0] + case_slots_before[15:0];
        expected_value[31:16] = expected_value[31:16] + case_slots_before[31:16];
      end
      reg_check(command.a[7:0], command.b[31:0], expected_value,
                $sformatf("case %s %s line %0d", case_name, file_name, command.line));
    endtask

    static task automatic lyr_stream();
      bit taken;
      lyr_aligned = 1'b0;
      foreach (lyr_commands[index]) begin
        if (stream_abort) break;
        case (lyr_commands[index].kind)
          "B": lyr_send(lyr_commands[index].a[16:0], lyr_commands[index].b[0], lyr_commands[index].c, taken);
          "I": lyr_idle(lyr_commands[index].a);
          "R": begin
            wait_passes();
            lyr_aligned = 1'b0;
          end
          "A": begin
            while (!marker_passed.exists(lyr_commands[index].a) && !stream_abort) @(negedge west_clk);
            lyr_aligned = 1'b1;
          end
          "C": begin
            case_compare(lyr_commands[index], "lyr.txt");
            lyr_aligned = 1'b0;
          end
          default: fail("bad layer command");
        endcase
      end
      lyr_tvalid = 1'b0;
      -> drive_ports;
    endtask

    static task automatic wgt_stream();
      bit taken;
      wgt_aligned = 1'b0;
      foreach (wgt_commands[index]) begin
        if (stream_abort) break;
        case (wgt_commands[index].kind)
          "B": wgt_send(wgt_commands[index].a[4:0], wgt_commands[index].b[0], wgt_commands[index].c[31:0], taken);
          "I": wgt_idle(wgt_commands[index].a);
          "M": marker_passed[wgt_commands[index].a] = 1'b1;
          "W": begin
            reg_write(wgt_commands[index].a[7:0], wgt_commands[index].b[31:0]);
            wgt_aligned = 1'b0;
          end
          "C": begin
            case_compare(wgt_commands[index], "wgt.txt");
            wgt_aligned = 1'b0;
          end
          default: fail("bad weight command");
        endcase
      end
      wgt_tvalid = 1'b0;
      -> drive_ports;
    endtask

    static task automatic run_loaded_case();
      int          symbols_before [LANES_OUT];
      case_running = 1'b1;
      reg_read(ADDR_SLOT_STATUS, case_slots_before);
      for (int lane = 0; lane < LANES_OUT; lane++) symbols_before[lane] = lane_symbols[lane];
      fork
        lyr_stream();
        wgt_stream();
      join
      wait_lanes_drained();
      if (!stream_abort) begin
        foreach (end_commands[index]) case_compare(end_commands[index], "expect.txt");
        for (int lane = 0; lane < LANES_OUT; lane++) begin
          if (lane_symbols[lane] - symbols_before[lane] != case_symbols) begin
            fail($sformatf("case %s: lane %0d ended %0d symbols, expected %0d", case_name, lane,
                           lane_symbols[lane] - symbols_before[lane], case_symbols));
          end
        end
      end
      case_running = 1'b0;
    endtask

    static task automatic run_case(input string name);
      phase = {"case ", name};
      load_case(name);
      run_loaded_case();
      $display("case %s: %0d symbols, every sample matched", name, case_symbols);
    endtask

    // Starts a case in the background, for a reset in its middle
    static task automatic start_case(input string name);
      phase = {"case ", name, " before a reset"};
      load_case(name);
      fork
        run_loaded_case();
      join_none
      #0;
    endtask

    // Checks a case up to the first samples of every lane and its end
    // registers, then ends the symbol with a core reset to save compute time,
    // or leaves it running for the next step
    static task automatic run_case_start(input string name, input int samples, input bit cut = 1'b1);
      longint target [LANES_OUT];
      bit     reached;
      phase = {"case ", name, ", first samples"};
      load_case(name);
      for (int lane = 0; lane < LANES_OUT; lane++) target[lane] = lane_taken[lane] + samples;
      fork
        run_loaded_case();
      join_none
      #0;
      do begin
        @(negedge west_clk);
        reached = 1'b1;
        for (int lane = 0; lane < LANES_OUT; lane++) begin
          if (lane_taken[lane] < target[lane]) reached = 1'b0;
        end
      end while (!reached);
      foreach (end_commands[index]) case_compare(end_commands[index], "expect.txt");
      $display("case %s: first %0d samples of every lane matched", name, samples);
      if (!cut) return;
      phase = {"cutting case ", name};
      pulse_rst(RST_MIN_NS, 1'b0);
    endtask

    static task automatic abort_case();
      stream_abort = 1'b1;
      while (case_running) @(negedge cfg_clk);
      lyr_tvalid   = 1'b0;
      wgt_tvalid   = 1'b0;
      -> drive_ports;
      stream_abort = 1'b0;
    endtask

    // ------------------------------------------------------------------------
    // Bench-made streams
    // ------------------------------------------------------------------------

    static function automatic logic [15:0] saturate16(input longint value);
      if (value > 32767) return 16'h7FFF;
      if (value < -32768) return 16'h8000;
      return value[15:0];
    endfunction

    static function automatic longint gain_scale(input logic [11:0] element, input logic [15:0] gain);
      longint product;
      product = longint'($signed(element)) * longint'(gain) + 2048;
      return longint'($signed(saturate16(product >>> 12)));
    endfunction

    static function automatic logic [15:0] identity_out(input longint scaled);
      longint accumulator;
      accumulator = -2048 * scaled;
      return saturate16((accumulator + 1024) >>> 11);
    endfunction

    static task automatic send_identity_set(input int slot, input int variant);
      send_identity_beats(slot, variant, 0, SET_BEATS);
    endtask

    // Beats first to last - 1 of an identity set, so that a step can pause a set
    static task automatic send_identity_beats(input int slot, input int variant, input int first, input int last);
      bit          taken;
      int          antenna;
      int          layer;
      logic [11:0] weight;
      for (int beat = first; beat < last; beat++) begin
        antenna = (beat / 8) % 32;
        layer   = beat % 8;
        weight  = ((antenna + variant) % 8 == layer) ? 12'h800 : 12'h000;
        wgt_send({slot[3:0], beat == 0}, beat == SET_BEATS - 1, {20'd0, weight}, taken);
        if (!taken) return;
      end
    endtask

    // One symbol with the given PRBs of the given layers, and its samples
    static task automatic send_identity_symbol(input int slot, input bit slot_start, input int variant,
                                               input logic [7:0] layers, input int prbs [$]);
      plan_identity_symbol(layers, prbs);
      expect_identity_symbol(variant);
      send_identity_prbs(slot, slot_start, layers, prbs, 1'b1);
    endtask

    // Random elements for the given layers and PRBs; every other pair is not sent
    static task automatic plan_identity_symbol(input logic [7:0] layers, input int prbs [$]);
      foreach (probe_sent[layer_index, prb]) probe_sent[layer_index][prb] = 1'b0;
      for (int layer_index = 0; layer_index < 8; layer_index++) begin
        foreach (prbs[index]) begin
          if (layers[layer_index]) begin
            probe_sent[layer_index][prbs[index]] = 1'b1;
            for (int element = 0; element < 12; element++) begin
              probe_i[layer_index][prbs[index]][element] = 12'(random_next());
              probe_q[layer_index][prbs[index]][element] = 12'(random_next());
            end
          end
        end
      end
    endtask

    static task automatic expect_identity_symbol(input int variant);
      int          subcarrier;
      int          layer;
      logic [15:0] out_i;
      logic [15:0] out_q;
      for (int lane = 0; lane < LANES_OUT; lane++) begin
        for (int local_index = 0; local_index < (lane == 0 ? 264 : 240); local_index++) begin
          subcarrier = 48 * (lane + 8 * (local_index / 48)) + local_index % 48;
          for (int antenna = 0; antenna < 32; antenna++) begin
            layer = (antenna + variant) % 8;
            out_i = 16'd0;
            out_q = 16'd0;
            if (probe_sent[layer][subcarrier / 12]) begin
              out_i = identity_out(gain_scale(probe_i[layer][subcarrier / 12][subcarrier % 12], model_gain[layer]));
              out_q = identity_out(gain_scale(probe_q[layer][subcarrier / 12][subcarrier % 12], model_gain[layer]));
            end
            lane_expect[lane].push_back({local_index == (lane == 0 ? 263 : 239) && antenna == 31,
                                         11'(subcarrier), 5'(antenna), out_q, out_i});
          end
        end
      end
    endtask

    // Beats of the planned pairs, layer by layer; tlast on the last beat if asked
    static task automatic send_identity_prbs(input int slot, input bit slot_start, input logic [7:0] layers,
                                             input int prbs [$], input bit last);
      bit          taken;
      bit          first;
      int          last_layer;
      logic [16:0] user;
      logic [63:0] data;

      last_layer = 0;
      for (int layer_index = 0; layer_index < 8; layer_index++) begin
        if (layers[layer_index]) last_layer = layer_index;
      end

      first = 1'b1;
      for (int layer_index = 0; layer_index < 8; layer_index++) begin
        if (!layers[layer_index]) continue;
        foreach (prbs[index]) begin
          for (int beat = 0; beat < 6; beat++) begin
            user = {slot[3:0], slot_start && first, beat == 0, 8'(prbs[index]), 3'(layer_index)};
            data = {4'd0, probe_q[layer_index][prbs[index]][2 * beat + 1], 4'd0, probe_i[layer_index][prbs[index]][2 * beat + 1],
                    4'd0, probe_q[layer_index][prbs[index]][2 * beat],     4'd0, probe_i[layer_index][prbs[index]][2 * beat]};
            lyr_send(user, last && layer_index == last_layer && index == prbs.size() - 1 && beat == 5, data, taken);
            if (!taken) return;
            first = 1'b0;
          end
        end
      end
      lyr_tvalid = 1'b0;
      -> drive_ports;
    endtask

    // ------------------------------------------------------------------------
    // Grid credits
    // ------------------------------------------------------------------------

    // Cycles that each beat of a burst to one slice waits at the pin, from an
    // empty input register and with every credit back. Beats leave the
    // two-beat register one a cycle, at the earliest in the cycle after they
    // arrived, and lyr_tready is low while it holds two. The second beat of
    // each grid word leaves only while a credit is in, and takes it out for
    // reuse_cycles cycles.
    static function automatic void credit_burst_model(input int beats, input int reuse_cycles,
                                                      output int waits [$]);
      int     held_beat [$];
      longint held_since [$];
      longint spent [$];
      int     offered;
      int     passed;
      longint cycle;
      bit     leaves;
      bit     arrives;

      waits.delete();
      for (int beat = 0; beat < beats; beat++) waits.push_back(0);
      offered = 0;
      passed  = 0;
      cycle   = 0;
      while (passed < beats) begin
        while (spent.size() > 0 && spent[0] + reuse_cycles <= cycle) void'(spent.pop_front());

        leaves = 1'b0;
        if (held_beat.size() > 0 && held_since[0] < cycle) begin
          if (held_beat[0] % 2 == 0 || reuse_cycles == 0) begin
            leaves = 1'b1;
          end else if (spent.size() < GRID_CREDITS) begin
            leaves = 1'b1;
            spent.push_back(cycle);
          end
        end

        arrives = 1'b0;
        if (offered < beats) begin
          if (held_beat.size() < 2) arrives = 1'b1;
          else waits[offered]++;
        end

        if (leaves) begin
          void'(held_beat.pop_front());
          void'(held_since.pop_front());
          passed++;
        end
        if (arrives) begin
          held_beat.push_back(offered);
          held_since.push_back(cycle);
          offered++;
        end
        cycle++;
      end
    endfunction

    static function automatic string beat_text(input int beat);
      if (beat == 0) return "none";
      return $sformatf("%0d", beat);
    endfunction

    // Whole PRBs of one slice, sent with lyr_tvalid held high after an idle
    // that empties the input register and brings every credit back. The
    // cycles each beat waited must be those of the model.
    static task automatic send_credit_burst(input int slot, input bit slot_start, input logic [7:0] layers,
                                            input int prbs [$], input bit last);
      int slice;
      int column;
      int expected [$];
      int waited_total;
      int expected_total;
      int waited_first;
      int expected_first;

      slice  = (prbs[0] / 4) % 8;
      column = slice % 4;
      foreach (prbs[index]) begin
        if ((prbs[index] / 4) % 8 != slice) fail($sformatf("credit burst: PRB %0d is not of slice %0d", prbs[index], slice));
      end

      lyr_idle(CREDIT_GAP_CYCLES);
      burst_waits.delete();
      credit_watch = 1'b1;
      send_identity_prbs(slot, slot_start, layers, prbs, last);
      credit_watch = 1'b0;
      if (burst_waits.size() != 6 * $countones(layers) * prbs.size()) begin
        fail($sformatf("credit burst to slice %0d cut after %0d beats", slice, burst_waits.size()));
      end
      credit_burst_model(burst_waits.size(), CREDIT_REUSE_CYCLES[column], expected);

      waited_total   = 0;
      expected_total = 0;
      waited_first   = 0;
      expected_first = 0;
      foreach (expected[beat]) begin
        waited_total   += burst_waits[beat];
        expected_total += expected[beat];
        if (waited_first == 0 && burst_waits[beat] != 0) waited_first = beat + 1;
        if (expected_first == 0 && expected[beat] != 0) expected_first = beat + 1;
      end
      $display("grid credits, slice %0d (column %0d): %0d beats waited %0d cycles (expected %0d), first waiting beat %s (expected %s)",
               slice, column, burst_waits.size(), waited_total, expected_total, beat_text(waited_first),
               beat_text(expected_first));

      foreach (expected[beat]) begin
        if (burst_waits[beat] != expected[beat]) begin
          fail($sformatf("grid credits, slice %0d: beat %0d of the burst waited %0d cycles, expected %0d (%0d in all, expected %0d)",
                         slice, beat + 1, burst_waits[beat], expected[beat], waited_total, expected_total));
        end
      end
    endtask

    static task automatic probe(input int slot, input int variant, input logic [7:0] layers, input bit drain);
      phase = $sformatf("bench-made slot %0d", slot);
      stream_abort = 1'b0;
      lyr_aligned  = 1'b0;
      wgt_aligned  = 1'b0;
      send_identity_set(slot, variant);
      wait_passes();
      lyr_aligned = 1'b0;
      send_identity_symbol(slot, 1'b1, variant, layers, probe_prbs);
      if (drain) wait_lanes_drained();
    endtask

    // Waits for the first samples of lane 0, which carry PRB 0
    static task automatic wait_lane0(input int samples);
      longint target;
      target = lane_taken[0] + samples;
      while (lane_taken[0] < target) @(negedge west_clk);
    endtask

    static task automatic set_model_gains_from_registers();
      logic [31:0] value;
      for (int layer = 0; layer < 8; layer++) begin
        reg_read(ADDR_GAIN0 + 8'(layer), value);
        model_gain[layer] = value[15:0];
      end
    endtask

    // ------------------------------------------------------------------------
    // Resets
    // ------------------------------------------------------------------------

    // A read held through cfg_rst_n must be acknowledged by the check that
    // follows the fifth cfg_clk rising edge after the release
    static task automatic wait_held_read(output logic [31:0] read_value);
      longint release_cycle;
      release_cycle = cfg_cycle;
      do begin
        @(negedge cfg_clk);
        if (!reg_ack && cfg_cycle - release_cycle >= CFG_OPEN_BOUND) begin
          fail($sformatf("no reg_ack for a read held through cfg_rst_n, %0d cfg_clk cycles after its release",
                         cfg_cycle - release_cycle));
        end
      end while (!reg_ack);
      read_value = reg_rdata;
    endtask

    // Configuration reset alone, with a read held through it
    static task automatic pulse_cfg_rst(input real low_ns, input logic [7:0] read_addr, output logic [31:0] read_value);
      reg_lock();
      @(negedge cfg_clk);
      cfg_rst_n = 1'b0;
      reg_req   = 1'b1;
      reg_we    = 1'b0;
      reg_addr  = read_addr;
      -> drive_ports;
      #(low_ns);
      cfg_rst_n = 1'b1;
      -> drive_ports;
      wait_held_read(read_value);
      @(negedge cfg_clk);
      reg_req = 1'b0;
      -> drive_ports;
      if (reg_ack) fail("reg_ack high for more than one cycle after cfg_rst_n");
      reg_unlock();
      progress++;
    endtask

    // Waits for lock and the end of the core reset
    static task automatic wait_core_running();
      logic [31:0] status;
      int          reads;
      reads = 0;
      reg_polled = 1'b1;
      do begin
        reg_read(ADDR_STATUS, status);
        reads++;
        if (reads > 400) fail($sformatf("core not running, STATUS 0x%08h", status));
      end while (!(status[0] && !status[1]));
      reg_polled = 1'b0;
    endtask

    // Reset values of the read/write registers
    static task automatic check_reset_values(input string context_text);
      reg_check(ADDR_PASS_CTRL, 32'hFFFF_FFFF, 32'h0000_0008, context_text);
      reg_check(ADDR_PWR_LIMIT, 32'hFFFF_FFFF, 32'hFFFF_FFFF, context_text);
      for (int layer = 0; layer < 8; layer++) begin
        reg_check(ADDR_GAIN0 + 8'(layer), 32'hFFFF_FFFF, 32'h0000_4000, context_text);
      end
      reg_check(ADDR_PLL_DIV, 32'hFFFF_FFFF, PLL_DIV_RESET, context_text);
      reg_check(ADDR_PLL_CTRL, 32'hFFFF_FFFF, 32'h0000_0001, context_text);
    endtask

    // ------------------------------------------------------------------------
    // Workload and back pressure
    // ------------------------------------------------------------------------

    static task automatic run_workload();
      logic [31:0] id;
      longint      latency;
      longint      latency_max;
      longint      latency_bound;
      int          latency_symbol;
      phase = "workload";
      reg_read(ADDR_ID, id);
      run_case("workload");
      if (pass_reads == 0) fail("workload: no power pass was read");
      if (lyr_tlast_cycle.size() != case_symbols) begin
        fail($sformatf("workload: %0d tlast beats for %0d computed symbols", lyr_tlast_cycle.size(), case_symbols));
      end
      latency_max    = 0;
      latency_symbol = 0;
      for (int symbol = 0; symbol < case_symbols; symbol++) begin
        if (!symbol_end_cycle.exists(symbol) || symbol_end_lanes[symbol] != LANES_OUT) begin
          fail($sformatf("workload: symbol %0d did not end on every lane", symbol));
        end
        latency = symbol_end_cycle[symbol] - lyr_tlast_cycle[symbol];
        $display("symbol %0d: tlast in at cycle %0d, last sample out at cycle %0d, latency %0d",
                 symbol, lyr_tlast_cycle[symbol], symbol_end_cycle[symbol], latency);
        if (latency > latency_max) begin
          latency_max    = latency;
          latency_symbol = symbol;
        end
      end
      if (subcarrier_pace == 0) fail("workload: no subcarrier pace measured");
      $display("longest gap between subcarriers %0d cycles", subcarrier_gap_max);
      $display("FIGURE symbol_latency_cycles %0d", latency_max);
      $display("FIGURE subcarrier_cycles %0d", subcarrier_pace);
      $display("FIGURE lanes %0d", id[3:0]);
      $display("FIGURE power_pass_cycles %0d", pass_cycles_max);

      // Symbol latency against the bound for the lane count in ID
      case (id[3:0])
        4'd4:    latency_bound = LATENCY_BOUND_FOUR_LANES;
        4'd3:    latency_bound = LATENCY_BOUND_THREE_LANES;
        default: fail($sformatf("workload: ID gives %0d lanes a slice, which has no latency bound", id[3:0]));
      endcase
      if (latency_max > latency_bound) begin
        fail($sformatf("workload: symbol %0d has a latency of %0d cycles, over the bound of %0d with %0d lanes",
                       latency_symbol, latency_max, latency_bound, id[3:0]));
      end
      $display("symbol latency %0d cycles, within the bound of %0d with %0d lanes", latency_max, latency_bound, id[3:0]);
    endtask

    static task automatic run_backpressure();
      lane_ready_mode = 1;
      run_case("small");
      lane_ready_mode = 0;
    endtask

    // ------------------------------------------------------------------------
    // Writes into the bank that compute reads
    // ------------------------------------------------------------------------

    // Grid bank 2 and weight bank 1 of a slice each hold the end of half 0 and
    // the start of half 1, and compute reads win them. Symbol A fills slice 3
    // and is computed from grid half 0 and the first set. Nothing is computed
    // while A arrives, so A also carries one group of every other slice, and
    // each slice's beats come as a burst timed against the grid credits. Late
    // in A, when local group 4 is read, the grid words of symbol B for layers
    // 0 to 3 and the next set's groups 4 and 12 for slice 4 are sent, and both
    // land in those banks. Symbol B is checked whole and symbol C, with the
    // next set, up to the end of group 12 on lane 4. The layer 7 words of B
    // are sent early, which meets the reads of A if A had been given half 1.
    //
    // Lane 4 is held for long after A's last beat while the other lanes run,
    // so the next set's groups are timed from the subcarriers that lane 4 has
    // sent. Lane 0 is held while groups 4 to 12 are sent, so that slice 0
    // takes group 8 at once while slice 4's writes wait for its compute reads.
    // Lane 4 is paced meanwhile. Its MAC then stalls so that the free cycles
    // between the weight reads often miss slice 4's word writes, and its
    // buffer falls behind a stream of one beat a cycle. The top must stop at
    // slice 4's credits, or the set loses beats and never completes.
    static task automatic run_bank_sharing(input int slot);
      int     slice3_prbs [$];
      int     slice4_prbs [$];
      int     late_prbs [$];
      int     group7_prbs [$];
      int     burst_order [$];
      int     burst_prbs [$];
      int     a_prbs [$];
      longint a_end;
      longint lane4_start;
      int     lane4_left;

      phase = "writes into the shared banks";
      for (int group = 3; group < 41; group += 8) begin
        for (int prb = 4 * group; prb < 4 * group + 4; prb++) slice3_prbs.push_back(prb);
      end
      slice4_prbs = '{16, 48, 144};
      late_prbs   = slice3_prbs[0:15];
      group7_prbs = slice3_prbs[16:19];

      // Symbol A, group s of each slice s but slice 3, then every group of
      // slice 3, all layers, one burst for each slice
      burst_order = '{0, 1, 4, 5, 2, 6, 7};
      foreach (burst_order[index]) begin
        for (int prb = 4 * burst_order[index]; prb < 4 * burst_order[index] + 4; prb++) a_prbs.push_back(prb);
      end
      a_prbs = {a_prbs, slice3_prbs};
      lyr_aligned = 1'b0;
      wgt_aligned = 1'b0;
      send_identity_set(slot, 1);
      wait_passes();
      lane4_start     = lane_taken[4];
      lane_held       = 8'h10;
      lane_ready_mode = 3;
      lyr_aligned = 1'b0;
      phase = "grid credit bursts of symbol A";
      plan_identity_symbol(8'hFF, a_prbs);
      expect_identity_symbol(1);
      foreach (burst_order[index]) begin
        burst_prbs = a_prbs[4 * index : 4 * index + 3];
        send_credit_burst(slot, index == 0, 8'hFF, burst_prbs, 1'b0);
      end
      send_credit_burst(slot, 1'b0, 8'hFF, slice3_prbs, 1'b1);
      a_end = core_cycle;
      phase = "writes into the shared banks";

      fork
        begin
          repeat (LANE_HOLD_CYCLES) @(negedge west_clk);
          lane_held[4] = 1'b0;
        end
        begin
          plan_identity_symbol(8'hFF, slice3_prbs);
          expect_identity_symbol(1);
          lyr_idle(BANK_EARLY_CYCLES);
          send_identity_prbs(slot, 1'b0, 8'h80, group7_prbs, 1'b0);
          lyr_idle(a_end + 200 * SUBCARRIER_CYCLES - core_cycle);
          send_identity_prbs(slot, 1'b0, 8'h0F, slice3_prbs, 1'b0);
          send_identity_prbs(slot, 1'b0, 8'h70, slice3_prbs, 1'b0);
          send_identity_prbs(slot, 1'b0, 8'h80, late_prbs, 1'b1);
        end
        begin
          send_identity_beats(slot + 1, 2, 0, 4 * 256);
          while (lane_taken[4] - lane4_start < 32 * 191) @(negedge west_clk);
          lane_held[0]  = 1'b1;
          lane_paced[4] = 1'b1;
          send_identity_beats(slot + 1, 2, 4 * 256, 12 * 256);
          $display("%s: groups 4 and 12 of the next set sent from subcarriers 191 and %0d of lane 4", phase,
                   (lane_taken[4] - lane4_start) / 32);
          send_identity_beats(slot + 1, 2, 12 * 256, 13 * 256);
          lane_held[0]  = 1'b0;
          lane_paced[4] = 1'b0;
          send_identity_beats(slot + 1, 2, 13 * 256, SET_BEATS);
        end
      join
      lane_ready_mode = 0;

      wait_passes();
      lyr_aligned = 1'b0;
      send_identity_symbol(slot + 1, 1'b1, 2, 8'hFF, slice4_prbs);
      lane4_left = (240 - 96) * 32;
      while (lane_expect[4].size() > lane4_left) @(negedge west_clk);
      $display("%s: symbols A and B and the first 96 subcarriers of C on lane 4 matched", phase);
      phase = "cutting symbol C";
      pulse_rst(RST_MIN_NS, 1'b0);
    endtask

    // ------------------------------------------------------------------------
    // Core reset in mid-traffic
    // ------------------------------------------------------------------------

    // Asserts rst_n at once, stops the streams and drops the samples in flight
    static task automatic enter_rst();
      hold_exempt    = 1'b1;
      rst_n          = 1'b0;
      rst_fall_cycle = core_cycle;
      -> drive_ports;
      repeat (CORE_CLOSE_BOUND + 1) @(negedge west_clk);
      abort_case();
      flush_expected();
    endtask

    static task automatic leave_rst(input real low_ns, input bit offer_junk);
      bit     taken;
      longint release_cycle;
      if (offer_junk) begin
        fork
          begin
            lyr_aligned = 1'b0;
            lyr_send({4'd3, 1'b0, 1'b0, 8'd5, 3'd1}, 1'b0, 64'h0123_0456_0789_0ABC, taken);
          end
          begin
            wgt_aligned = 1'b0;
            wgt_send(5'd0, 1'b0, 32'h0000_0400, taken);
          end
          begin
            #(low_ns);
            rst_n = 1'b1;
            -> drive_ports;
            release_cycle = core_cycle;
          end
        join
        if (core_cycle - release_cycle > CORE_OPEN_BOUND + 1) begin
          fail($sformatf("beats offered during rst_n taken %0d cycles after its release",
                         core_cycle - release_cycle));
        end
      end else begin
        #(low_ns);
        rst_n = 1'b1;
        -> drive_ports;
      end
      repeat (CORE_OPEN_BOUND) @(negedge west_clk);
      hold_exempt = 1'b0;
    endtask

    static task automatic pulse_rst(input real low_ns, input bit offer_junk);
      enter_rst();
      leave_rst(low_ns, offer_junk);
    endtask

    // Register port accesses in the first cycle after rst_n, and values kept
    static task automatic check_kept(input logic [7:0] addr, input logic [31:0] value, input string where);
      reg_check(addr, 32'hFFFF_FFFF, value, {"register kept across rst_n ", where});
    endtask

    // The source goes on with the set from the beat it had reached, as one
    // that does not see the reset would. Every beat must be taken and
    // discarded, so no set is pending after the last one, and a slot start
    // with the set's number is dropped.
    static task automatic resume_set(input string where);
      int          first;
      bit          taken;
      logic [31:0] slots_before;

      first = -1;
      foreach (wgt_commands[index]) begin
        if (first < 0 && wgt_commands[index].kind == "B" && wgt_commands[index].a[0]) first = index;
      end
      if (first < 0) fail("case gives no set start");
      wgt_aligned = 1'b0;
      for (int index = first + wgt_set_beat; index < wgt_commands.size(); index++) begin
        if (wgt_commands[index].kind != "B") break;
        wgt_send(wgt_commands[index].a[4:0], wgt_commands[index].b[0], wgt_commands[index].c[31:0], taken);
      end
      wgt_idle(MIRROR_CYCLES);
      reg_check(ADDR_STATUS, 32'h0000_000C, 32'd0, {"set resumed after rst_n ", where, ", set pending"});

      reg_read(ADDR_SLOT_STATUS, slots_before);
      plan_identity_symbol(8'h01, '{0});
      lyr_aligned = 1'b0;
      send_identity_prbs(int'(wgt_commands[first].a[4:1]), 1'b1, 8'h01, '{0}, 1'b1);
      lyr_idle(MIRROR_CYCLES);
      reg_check(ADDR_SLOT_STATUS, 32'hFFFF_FFFF, slots_before + 32'h0001_0000,
                {"set resumed after rst_n ", where, ", slot start with its number"});
    endtask

    // after 0: check case small and cut it, 1: check it and leave it running,
    // 2: start it unchecked for the next reset
    static task automatic core_reset_at(input string where, input int kind, input longint position, input bit junk,
                                        input int after, input bit resume = 1'b0);
      logic [7:0]  witness_addr;
      logic [31:0] witness_value;
      logic [31:0] witness_restore;
      longint      target;

      if (!case_running) start_case("small");
      wgt_set_beat = 0;
      lyr_prb_beat = 0;
      witness_addr    = ADDR_GAIN0 + 8'd7;
      witness_value   = 32'h0000_1357;
      witness_restore = 32'h0000_4000;
      case (kind)
        0: begin
          while (wgt_set_beat < position) @(negedge west_clk);
          reg_write(witness_addr, witness_value);
        end
        1: begin
          while (lyr_prb_beat != position) @(negedge west_clk);
          reg_write(witness_addr, witness_value);
        end
        2: begin
          // A low power limit keeps every pass overloaded, so that the passes last
          witness_addr    = ADDR_PWR_LIMIT;
          witness_value   = 32'h0000_0001;
          witness_restore = 32'hFFFF_FFFF;
          while (wgt_set_beat < 100) @(negedge west_clk);
          reg_write(witness_addr, witness_value);
          wgt_last_cycle = -1;
          while (wgt_last_cycle < 0) @(negedge west_clk);
          target = wgt_last_cycle + position;
          while (core_cycle < target) @(negedge west_clk);
        end
        default: begin
          target = lane_taken[0] + position;
          while (lane_taken[0] < target) @(negedge west_clk);
          reg_write(witness_addr, witness_value);

          // Every lane held long enough to fill its pipeline, and through the
          // reset, so that a stage left out of the reset would send an old
          // sample once the lanes are ready again
          lane_ready_mode = 2;
          repeat (LANE_FILL_CYCLES) @(negedge west_clk);
        end
      endcase
      phase = {"rst_n ", where};
      enter_rst();
      leave_rst(100.0, junk);
      lane_ready_mode = 0;
      check_kept(witness_addr, witness_value, where);
      reg_write(witness_addr, witness_restore);
      if (resume) resume_set(where);
      if (after == 2) start_case("small");
      else run_case_start("small", FIRST_SAMPLES, after == 0);
    endtask

    // LOCK falls within eight reference cycles of a PLL_DIV write and rises 32
    // steady reference cycles after the last one, so the bench knows a window in
    // which the core must be held in reset.
    static task automatic lock_loss(input longint lane_samples);
      real         quiet_start;
      real         quiet_end;
      real         junk_deadline;
      logic [31:0] status;
      bit          reset_seen;
      bit          taken;
      longint      target;

      if (!case_running) start_case("small");
      target = lane_taken[0] + lane_samples;
      while (lane_taken[0] < target) @(negedge west_clk);
      phase = "lock loss mid-symbol";
      hold_exempt = 1'b1;
      reg_write(ADDR_PLL_DIV, PLL_DIV_OTHER);
      quiet_start = $realtime + 10.0 * ref_period_ns + 6.0;
      reg_write(ADDR_PLL_DIV, PLL_DIV_RESET);
      quiet_end     = $realtime - 2.0 * CFG_PERIOD_NS + 32.0 * ref_period_ns;
      junk_deadline = $realtime + 42.0 * ref_period_ns + 2.0 * CORE_OPEN_BOUND;
      #(quiet_start - $realtime);
      lock_quiet = 1'b1;
      abort_case();
      flush_expected();
      reset_seen = 1'b0;
      fork
        begin
          reg_polled = 1'b1;
          while ($realtime < quiet_end - 3.0 * CFG_PERIOD_NS) begin
            reg_read(ADDR_STATUS, status);
            if (status[1] && !status[0]) reset_seen = 1'b1;
          end
          reg_polled = 1'b0;
        end
        begin
          #(quiet_end - $realtime);
          lock_quiet = 1'b0;
        end
        begin
          lyr_aligned = 1'b0;
          lyr_send({4'd3, 1'b0, 1'b0, 8'd9, 3'd2}, 1'b0, 64'h0BAD_0BAD_0BAD_0BAD, taken);
          if ($realtime > junk_deadline) fail("layer beat not taken after the PLL relocked");
        end
        begin
          wgt_aligned = 1'b0;
          wgt_send(5'd0, 1'b0, 32'h0000_0123, taken);
          if ($realtime > junk_deadline) fail("weight beat not taken after the PLL relocked");
        end
      join
      if (!reset_seen) fail("STATUS never showed the core in reset and the PLL unlocked");
      hold_exempt = 1'b0;
      wait_core_running();
      reg_check(ADDR_PLL_DIV, 32'hFFFF_FFFF, PLL_DIV_RESET, "PLL_DIV after the lock loss");
      run_case_start("small", FIRST_SAMPLES);
    endtask

    static task automatic run_core_reset();
      core_reset_at("at weight beat 1",        0, 1,     1'b1, 0);

      // Each reset below hits the case that the step before left running. The
      // reset at weight beat 4100 is therefore followed only by the rest of
      // the cut set, which must be discarded, and a set taken to its last
      // beat, and the reset at beat 10495 by a set, its passes and the start
      // of its symbol.
      core_reset_at("at weight beat 4100",     0, 4100,  1'b0, 2, 1'b1);
      core_reset_at("at weight beat 10495",    0, 10495, 1'b1, 2);
      core_reset_at("at beat 3 of a PRB",      1, 3,     1'b1, 0);
      core_reset_at("during the power passes", 2, 300,   1'b0, 1);
      core_reset_at("while the lanes send",    3, 300,   1'b1, 1);
      lock_loss(400);
      if (quiet_checks == 0) fail("no quiet check made");
    endtask

    // ------------------------------------------------------------------------
    // Configuration reset and the configuration copy
    // ------------------------------------------------------------------------

    // Checks the first samples of lane 0, which carry PRB 0 of every layer, then
    // ends the slot with a core reset to save the rest of the compute time
    static task automatic probe_and_cut(input int slot, input int variant, input logic [7:0] layers);
      probe(slot, variant, layers, 1'b0);
      wait_lane0(12 * 32);
      phase = "cutting a bench-made slot";
      pulse_rst(RST_MIN_NS, 1'b0);
    endtask

    static function automatic logic [15:0] storm_value(input int index);
      logic [15:0] value;
      value = 16'h5A00 ^ 16'(index * 16'h0111);
      return index % 2 == 1 ? ~value : value;
    endfunction

    static task automatic write_storm(input int writes, input int offset);
      logic [15:0] gain4;
      logic [15:0] gain5;
      logic [31:0] value;
      reg_read(ADDR_GAIN0 + 8'd4, value);
      gain4 = value[15:0];
      reg_read(ADDR_GAIN0 + 8'd5, value);
      gain5 = value[15:0];
      storm_gain4.delete();
      storm_gain5.delete();
      storm_gain4.push_back(gain4);
      storm_gain5.push_back(gain5);
      reg_lock();
      repeat (offset + 1) @(negedge cfg_clk);
      for (int index = 0; index < writes; index++) begin
        reg_req   = 1'b1;
        reg_we    = 1'b1;
        reg_addr  = ADDR_GAIN0 + ((index % 2 == 0) ? 8'd4 : 8'd5);
        reg_wdata = {16'd0, storm_value(index / 2)};
        -> drive_ports;
        if (reg_ack) fail("reg_ack high in the cycle of a back-to-back request");
        @(negedge cfg_clk);
        if (!reg_ack) fail("reg_ack missing in a back-to-back write");
        if (index % 2 == 0) gain4 = storm_value(index / 2);
        else                gain5 = storm_value(index / 2);
        storm_gain4.push_back(gain4);
        storm_gain5.push_back(gain5);
        @(negedge cfg_clk);
      end
      reg_req = 1'b0;
      reg_we  = 1'b0;
      -> drive_ports;
      reg_unlock();
      progress++;
    endtask

    static task automatic check_storm_copy(input string where);
      logic [31:0] applied4;
      logic [31:0] applied5;
      bit          found;
      reg_read(ADDR_APPLIED0 + 8'd4, applied4);
      reg_read(ADDR_APPLIED0 + 8'd5, applied5);
      found = 1'b0;
      foreach (storm_gain4[index]) begin
        if (storm_gain4[index] == applied4[15:0] && storm_gain5[index] == applied5[15:0]) found = 1'b1;
      end
      if (!found) begin
        fail($sformatf("%s: applied gains 0x%04h and 0x%04h are no state of the written sequence",
                       where, applied4[15:0], applied5[15:0]));
      end
      $display("%s: copy found the gains 0x%04h and 0x%04h", where, applied4[15:0], applied5[15:0]);
    endtask

    static task automatic storm_slot(input int slot, input int offset);
      phase = $sformatf("register writes around a copy, offset %0d", offset);
      fork
        send_identity_set(slot, 0);
        begin
          while (wgt_set_beat < SET_BEATS - 60) @(negedge west_clk);
          write_storm(120, offset);
        end
      join
      wait_passes();
      lyr_aligned = 1'b0;
      send_identity_symbol(slot, 1'b1, 0, 8'h0F, probe_prbs);
      wait_lane0(12 * 32);
      check_storm_copy(phase);
      pulse_rst(RST_MIN_NS, 1'b0);
    endtask

    // A copy follows the end of cfg_rst_n. A set whose last beat comes while
    // that copy is still open must wait for a copy of its own, which holds a
    // gain write acknowledged before the beat. The write is issued right
    // after a read held through the reset, and the last beat follows its
    // acknowledge within two core cycles.
    static task automatic write_before_last_beat(input int slot);
      logic [31:0] value;
      phase = "gain write after cfg_rst_n, then a set's last beat";
      wgt_aligned = 1'b0;
      send_identity_beats(slot, 1, 0, SET_BEATS - 1);
      pulse_cfg_rst(CFG_RST_MIN_NS, ADDR_GAIN0 + 8'd3, value);
      fork
        reg_write(ADDR_GAIN0 + 8'd3, 32'h0000_2345);
        begin
          @(posedge reg_ack);
          wgt_aligned = 1'b0;
          send_identity_beats(slot, 1, SET_BEATS - 1, SET_BEATS);
        end
      join
      wait_passes();
      set_model_gains_from_registers();
      lyr_aligned = 1'b0;
      send_identity_symbol(slot, 1'b1, 1, 8'h08, '{0});
      wait_lane0(12 * 32);
      reg_check(ADDR_APPLIED0 + 8'd3, 32'hFFFF_FFFF, 32'h0000_2345, phase);
      phase = "cutting a bench-made slot";
      pulse_rst(RST_MIN_NS, 1'b0);
    endtask

    static task automatic run_cfg_reset();
      logic [31:0] value;
      int          slot;
      slot = 1;

      // cfg_rst_n alone after zero, one and two writes. The first slot with
      // register writes around its copy also shows the reset gains of layers
      // 0 to 3, GAIN2 among them.
      for (int writes = 0; writes < 3; writes++) begin
        phase = $sformatf("cfg_rst_n after %0d gain writes", writes);
        if (writes >= 1) reg_write(ADDR_GAIN0 + 8'd2, 32'h0000_2345);
        if (writes >= 2) reg_write(ADDR_GAIN0 + 8'd2, 32'h0000_6789);
        pulse_cfg_rst(60.0, ADDR_GAIN0 + 8'd2, value);
        if (value != 32'h0000_4000) begin
          fail($sformatf("read held through cfg_rst_n returned 0x%08h", value));
        end
        check_reset_values(phase);
      end
      set_model_gains_from_registers();

      // Writes in every cycle around a copy, in both phases of the port
      storm_slot(slot, 0);
      slot++;
      storm_slot(slot, 1);
      slot++;

      // rst_n alone after zero, one and two writes. A slot follows only the
      // reset after two writes, to keep the run short.
      for (int writes = 0; writes < 3; writes++) begin
        phase = $sformatf("rst_n after %0d gain writes", writes);
        if (writes >= 1) reg_write(ADDR_GAIN0 + 8'd1, 32'h0000_3000);
        if (writes >= 2) reg_write(ADDR_GAIN0 + 8'd1, 32'h0000_5000);
        pulse_rst(100.0, 1'b0);
        reg_check(ADDR_GAIN0 + 8'd1, 32'hFFFF_FFFF, writes == 0 ? 32'h4000 : writes == 1 ? 32'h3000 : 32'h5000, phase);
        if (writes != 2) continue;
        set_model_gains_from_registers();
        probe_and_cut(slot, writes + 3, 8'hFF);
        slot++;
      end

      // Gain write and last beat inside the copy after cfg_rst_n
      write_before_last_beat(slot);
    endtask

    // ------------------------------------------------------------------------
    // Resets at their minimum length
    // ------------------------------------------------------------------------

    // kind 0: rst_n, 1: cfg_rst_n, 2: both
    static task automatic min_reset(input int kind);
      fork
        begin
          if (kind != 1) begin
            hold_exempt    = 1'b1;
            rst_n          = 1'b0;
            rst_fall_cycle = core_cycle;
            -> drive_ports;
            #(RST_MIN_NS);
            rst_n = 1'b1;
            -> drive_ports;
          end
        end
        begin
          if (kind != 0) begin
            cfg_rst_n = 1'b0;
            -> drive_ports;
            #(CFG_RST_MIN_NS);
            cfg_rst_n = 1'b1;
            -> drive_ports;
            repeat (CFG_OPEN_BOUND) @(negedge cfg_clk);
          end
        end
      join
    endtask

    // Restores the register values that the bench-made and case streams expect
    static task automatic restore_registers();
      reg_write(ADDR_PASS_CTRL, 32'h0000_0008);
      reg_write(ADDR_PWR_LIMIT, 32'hFFFF_FFFF);
      for (int layer = 0; layer < 8; layer++) reg_write(ADDR_GAIN0 + 8'(layer), 32'h0000_4000);
      set_model_gains_from_registers();
    endtask

    // Random framing and data on both streams, random registers and lanes
    static task automatic random_traffic(input int cycles);
      bit taken;
      lane_ready_mode = 1;
      lane_free       = 1'b1;
      fork
        begin
          lyr_aligned = 1'b0;
          repeat (cycles / 2) begin
            if (stream_abort) break;
            lyr_send(17'(random_next()), random_range(0, 40) == 0, {random_next(), random_next()}, taken);
          end
        end
        begin
          wgt_aligned = 1'b0;
          repeat (cycles / 2) begin
            if (stream_abort) break;
            wgt_send(5'(random_next() & 32'h1E) | 5'(random_range(0, 300) == 0), random_range(0, 500) == 0,
                     random_next(), taken);
          end
        end
        begin
          repeat (6) begin
            if (stream_abort) break;
            reg_write(ADDR_GAIN0 + 8'(random_range(0, 7)), random_next() & 32'hFFFF);
            reg_write(ADDR_PASS_CTRL, random_range(0, 8));
          end
        end
      join
      lane_ready_mode = 0;
      traffic_done    = 1'b1;
    endtask

    // Stops random traffic at a random point with a minimum reset
    // Case small follows unless the next step resets both domains anyway
    static task automatic random_then_reset(input int kind, input bit check);
      phase = $sformatf("minimum reset %0d after random traffic", kind);
      traffic_done = 1'b0;
      fork
        random_traffic(4000);
        begin
          repeat (random_range(500, 1500)) @(negedge west_clk);
          stream_abort = 1'b1;
          wait (traffic_done);
          min_reset(kind);
        end
      join
      stream_abort = 1'b0;
      lane_free    = 1'b0;
      flush_expected();
      repeat (CORE_OPEN_BOUND) @(negedge west_clk);
      hold_exempt = 1'b0;
      wait_core_running();
      if (kind != 0) check_reset_values(phase);
      restore_registers();
      if (kind == 1) pulse_rst(100.0, 1'b0);
      if (check) run_case_start("small", FIRST_SAMPLES);
    endtask

    // A copy starts at every reset release and after every set's last beat
    static task automatic reset_in_copy(input int kind, input int offset, input bit after_set, input int slot);
      phase = $sformatf("minimum reset %0d at cfg cycle %0d of a copy", kind, offset);
      // Registers at their reset values, so that the set's copy reads the same
      // values whether or not the reset meets it
      if (after_set) begin
        restore_registers();
        wgt_aligned = 1'b0;
        send_identity_set(slot, 1);
      end else begin
        pulse_rst(100.0, 1'b0);
      end
      repeat (offset) @(negedge cfg_clk);
      min_reset(kind);
      repeat (CORE_OPEN_BOUND) @(negedge west_clk);
      hold_exempt = 1'b0;
      wait_core_running();

      // A set that survives the reset must still get its copy and passes, and
      // carries a bench-made symbol with the reset gains
      if (after_set && kind == 1) begin
        wait_passes();
        set_model_gains_from_registers();
        lyr_aligned = 1'b0;
        send_identity_symbol(slot, 1'b1, 1, 8'hFF, probe_prbs);
        wait_lane0(12 * 32);
        phase = "cutting a bench-made slot";
        pulse_rst(RST_MIN_NS, 1'b0);
      end
    endtask

    // A read held through a minimum cfg_rst_n that starts at a given cycle of it
    static task automatic reset_in_access(input int offset);
      logic [31:0] value;
      phase = $sformatf("minimum cfg_rst_n at cycle %0d of a read", offset);
      reg_write(ADDR_GAIN0 + 8'd6, 32'h0000_1111);
      reg_lock();
      @(negedge cfg_clk);
      reg_req  = 1'b1;
      reg_we   = 1'b0;
      reg_addr = ADDR_GAIN0 + 8'd6;
      -> drive_ports;
      repeat (offset) @(negedge cfg_clk);
      cfg_rst_n = 1'b0;
      -> drive_ports;
      #(CFG_RST_MIN_NS);
      cfg_rst_n = 1'b1;
      -> drive_ports;
      wait_held_read(value);
      @(negedge cfg_clk);
      reg_req = 1'b0;
      -> drive_ports;
      reg_unlock();
      if (value != 32'h0000_4000) fail($sformatf("read after cfg_rst_n returned 0x%08h", value));
      check_reset_values(phase);
    endtask

    // The status mirror runs all the time; reset it at consecutive cycles
    static task automatic reset_in_mirror(input int offset, input logic [31:0] slots, input logic [31:0] passes);
      logic [31:0] value;
      int          reads;
      phase = $sformatf("minimum cfg_rst_n at cycle %0d of the status mirror", offset);
      repeat (offset + 1) @(negedge cfg_clk);
      min_reset(1);
      reads = 0;
      do begin
        reg_read(ADDR_SLOT_STATUS, value);
        reads++;
        if (reads > 20) fail($sformatf("SLOT_STATUS reads 0x%08h after cfg_rst_n, expected 0x%08h", value, slots));
      end while (value != slots);
      reg_check(ADDR_PASS_STATUS, 32'hFFFF_FFFF, passes, phase);
    endtask

    static task automatic run_reset_min();
      logic [31:0] slots;
      logic [31:0] passes;
      int          slot;

      for (int kind = 0; kind < 3; kind++) random_then_reset(kind, kind != 1);

      // Case small after the last offset only, to keep the run short
      slot = 1;
      for (int offset = 0; offset < 6; offset++) begin
        for (int kind = 0; kind < 3; kind++) begin
          reset_in_copy(kind, offset, 1'b0, slot);
        end
      end
      run_case_start("small", FIRST_SAMPLES);

      // Kinds 0, 2 and 1 in turn. The bench-made slot after kind 1 also shows
      // that the core recovered from the two before.
      for (int offset = 0; offset < 6; offset += 2) begin
        reset_in_copy(offset % 3, offset, 1'b1, slot);
        slot++;
        restore_registers();
      end

      reg_read(ADDR_SLOT_STATUS, slots);
      reg_read(ADDR_PASS_STATUS, passes);
      for (int offset = 0; offset < 6; offset++) reset_in_mirror(offset, slots, passes);
      for (int offset = 0; offset < 4; offset++) reset_in_access(offset);
      run_case_start("small", FIRST_SAMPLES);
    endtask

    // ------------------------------------------------------------------------
    // Registers
    // ------------------------------------------------------------------------

    static function automatic bit writable(input logic [7:0] addr);
      return addr == ADDR_PASS_CTRL || addr == ADDR_PWR_LIMIT || (addr >= 8'h08 && addr <= 8'h0F);
    endfunction

    static function automatic bit read_only(input logic [7:0] addr);
      return addr == ADDR_ID || addr == ADDR_STATUS || addr == ADDR_SLOT_STATUS || addr == ADDR_PASS_STATUS
             || (addr >= 8'h20 && addr <= 8'h27);
    endfunction

    static function automatic bit mapped(input logic [7:0] addr);
      return writable(addr) || read_only(addr) || addr == ADDR_PLL_DIV || addr == ADDR_PLL_CTRL;
    endfunction

    static function automatic logic [31:0] field_mask(input logic [7:0] addr);
      if (addr == ADDR_PASS_CTRL) return 32'h0000_000F;
      if (addr >= 8'h08 && addr <= 8'h0F) return 32'h0000_FFFF;
      if (addr == ADDR_PLL_CTRL) return 32'h0000_0001;
      return 32'hFFFF_FFFF;
    endfunction

    static function automatic logic [31:0] pattern_value(input int pattern, input logic [7:0] addr);
      case (pattern)
        0:       return 32'hFFFF_FFFF;
        1:       return 32'h0000_0000;
        2:       return 32'hA5A5_A5A5 ^ {4{addr}};
        default: return 32'h5A5A_5A5A ^ {addr, ~addr, addr, ~addr};
      endcase
    endfunction

    // Counts core clock edges over one microsecond
    static task automatic measure_core_edges(output longint edges);
      longint start;
      start = core_cycle;
      #(EDGE_WINDOW_NS);
      edges = core_cycle - start;
    endtask

    static task automatic check_core_edges(input logic [31:0] divider);
      longint edges;
      real    expected;
      expected = EDGE_WINDOW_NS * real'(divider) / 16777216.0 / ref_period_ns;
      measure_core_edges(edges);
      if (real'(edges) < expected - 3.0 || real'(edges) > expected + 3.0) begin
        fail($sformatf("%0d core edges in %0.0f ns with PLL_DIV 0x%08h, expected %0.1f", edges, EDGE_WINDOW_NS,
                       divider, expected));
      end
    endtask

    static task automatic back_to_back();
      logic [31:0] value;
      logic [31:0] first;
      logic [31:0] second;
      first  = 32'h0000_1234;
      second = 32'h0000_4321;
      phase = "back-to-back requests";
      reg_lock();
      @(negedge cfg_clk);
      for (int index = 0; index < 4; index++) begin
        reg_req   = 1'b1;
        reg_we    = index % 2 == 0;
        reg_addr  = ADDR_GAIN0 + 8'd6;
        reg_wdata = index < 2 ? first : second;
        -> drive_ports;
        if (reg_ack) fail($sformatf("reg_ack high in the request cycle of request %0d", index));
        @(negedge cfg_clk);
        if (!reg_ack) fail($sformatf("reg_ack missing one cycle after request %0d", index));
        value = reg_rdata;
        if (index == 1 && value[15:0] != first[15:0]) fail($sformatf("read after a write returned 0x%08h", value));
        if (index == 3 && value[15:0] != second[15:0]) fail($sformatf("read after a write returned 0x%08h", value));
        @(negedge cfg_clk);
      end
      reg_req = 1'b0;
      reg_we  = 1'b0;
      -> drive_ports;
      if (reg_ack) fail("reg_ack after the last back-to-back request");
      reg_unlock();
      reg_write(ADDR_GAIN0 + 8'd6, 32'h0000_4000);
    endtask

    static task automatic run_registers();
      logic [31:0] value;
      logic [31:0] id;
      logic [31:0] status;
      longint      edges;
      int          reads;

      phase = "register reset values";
      reg_read(ADDR_ID, id);
      if (id[31:8] != 24'hBF_0101 || id[7:4] != 4'd0 || id[3:0] != 4'(bf_pkg::SLICE_LANES)) begin
        fail($sformatf("ID reads 0x%08h", id));
      end
      check_reset_values(phase);
      reg_check(ADDR_STATUS, 32'h0000_000F, 32'h0000_0001, phase);
      reg_check(ADDR_SLOT_STATUS, 32'hFFFF_FFFF, 32'd0, phase);
      reg_check(ADDR_PASS_STATUS, 32'hFFFF_FFFF, 32'd0, phase);
      for (int layer = 0; layer < 8; layer++) begin
        reg_check(ADDR_APPLIED0 + 8'(layer), 32'hFFFF_FFFF, 32'd0, phase);
      end

      phase = "unmapped reads";
      for (int addr = 0; addr < 256; addr++) begin
        if (!mapped(8'(addr))) reg_check(8'(addr), 32'hFFFF_FFFF, 32'd0, phase);
      end

      // Each register gets its own value, so that an alias shows
      for (int pattern = 0; pattern < 4; pattern++) begin
        phase = $sformatf("read/write pattern %0d", pattern);
        for (int addr = 0; addr < 16; addr++) begin
          if (writable(8'(addr))) reg_write(8'(addr), pattern_value(pattern, 8'(addr)));
        end
        for (int addr = 0; addr < 16; addr++) begin
          if (writable(8'(addr))) reg_check(8'(addr), field_mask(8'(addr)), pattern_value(pattern, 8'(addr)), phase);
        end
      end
      for (int pass_max = 0; pass_max < 16; pass_max++) begin
        reg_write(ADDR_PASS_CTRL, pass_max);
        reg_check(ADDR_PASS_CTRL, 32'h0000_000F, pass_max, "PASS_CTRL field");
      end

      phase = "writes to read-only and unmapped addresses";
      for (int addr = 0; addr < 16; addr++) begin
        if (writable(8'(addr))) reg_write(8'(addr), pattern_value(2, 8'(addr)));
      end
      for (int addr = 0; addr < 256; addr++) begin
        if (!mapped(8'(addr)) || read_only(8'(addr))) reg_write(8'(addr), 32'hFFFF_FFFF);
      end
      reg_check(ADDR_ID, 32'hFFFF_FFFF, id, phase);
      reg_check(ADDR_STATUS, 32'h0000_000F, 32'h0000_0001, phase);
      reg_check(ADDR_SLOT_STATUS, 32'hFFFF_FFFF, 32'd0, phase);
      reg_check(ADDR_PASS_STATUS, 32'hFFFF_FFFF, 32'd0, phase);
      for (int addr = 0; addr < 256; addr++) begin
        if (writable(8'(addr))) reg_check(8'(addr), field_mask(8'(addr)), pattern_value(2, 8'(addr)), phase);
        else if (read_only(8'(addr)) && addr >= 8'h20) reg_check(8'(addr), 32'hFFFF_FFFF, 32'd0, phase);
        else if (!mapped(8'(addr))) reg_check(8'(addr), 32'hFFFF_FFFF, 32'd0, phase);
      end
      restore_registers();

      back_to_back();

      // The divider reaches the PLL, which relocks at the new frequency
      phase = "PLL_DIV";
      check_core_edges(PLL_DIV_RESET);
      hold_exempt = 1'b1;
      reg_write(ADDR_PLL_DIV, PLL_DIV_OTHER);
      reg_check(ADDR_PLL_DIV, 32'hFFFF_FFFF, PLL_DIV_OTHER, phase);
      reads = 0;
      do begin
        reg_read(ADDR_STATUS, status);
        reads++;
        if (reads > 20) fail($sformatf("STATUS 0x%08h after a PLL_DIV write", status));
      end while (status[0] || !status[1]);
      wait_core_running();
      check_core_edges(PLL_DIV_OTHER);
      reg_write(ADDR_PLL_DIV, PLL_DIV_RESET);
      wait_core_running();

      // With the PLL off the core clock stops, and reads still complete
      phase = "PLL_CTRL";
      reg_write(ADDR_PLL_CTRL, 32'd0);
      reg_check(ADDR_PLL_CTRL, 32'h0000_0001, 32'd0, phase);
      reads = 0;
      do begin
        reg_read(ADDR_STATUS, status);
        reads++;
        if (reads > 20) fail($sformatf("STATUS 0x%08h with the PLL disabled", status));
      end while (status[0] || !status[1]);
      measure_core_edges(edges);
      if (edges != 0) fail($sformatf("%0d core edges with the PLL disabled", edges));
      reg_write(ADDR_PLL_CTRL, 32'd1);
      wait_core_running();
      hold_exempt = 1'b0;
      check_reset_values("registers at the end");
    endtask

  endclass

  // ==========================================================================
  // Processes
  // ==========================================================================

  // Input drive
  // The simulator (Verilator 5.046) does not re-evaluate the DUT's combinational
  // logic when a class method writes a variable that feeds a DUT input. The
  // bench steps therefore write the variables above and trigger drive_ports,
  // and this process alone writes the inputs, in the same time step.
  always @(drive_ports) begin
    rst_n_pin      = rst_n;
    cfg_rst_n_pin  = cfg_rst_n;
    lyr_tvalid_pin = lyr_tvalid;
    lyr_tdata_pin  = lyr_tdata;
    lyr_tuser_pin  = lyr_tuser;
    lyr_tlast_pin  = lyr_tlast;
    wgt_tvalid_pin = wgt_tvalid;
    wgt_tdata_pin  = wgt_tdata;
    wgt_tuser_pin  = wgt_tuser;
    wgt_tlast_pin  = wgt_tlast;
    reg_req_pin    = reg_req;
    reg_we_pin     = reg_we;
    reg_addr_pin   = reg_addr;
    reg_wdata_pin  = reg_wdata;
  end

  // With +core_period the period given is that of the core clock, as the
  // slice's own sign-off passes it, and the reference period follows from the
  // PLL's reset divider
  initial begin
    real period_ns;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 8.1381;
    ref_period_ns = period_ns;
    if ($test$plusargs("core_period")) ref_period_ns = period_ns * real'(PLL_DIV_RESET) / 16777216.0;
    forever #(ref_period_ns / 2.0) ref_clk = ~ref_clk;
  end

  always #(CFG_PERIOD_NS / 2.0) cfg_clk = ~cfg_clk;

  // Stream ready as the design samples it at each rising edge
  always @(posedge west_clk) begin
    lyr_ready_edge = lyr_tready;
    wgt_ready_edge = wgt_tready;
    core_cycle <= core_cycle + 1;
  end

  // Register port request and reset as the design samples them
  always @(posedge cfg_clk) begin
    reg_req_edge = reg_req_pin;
    if (cfg_rst_n_pin) begin
      cfg_reset_cycles = 0;
    end else begin
      cfg_reset_cycles++;
    end
    cfg_cycle <= cfg_cycle + 1;
  end

  initial begin : watchdog
    longint last_progress;
    int     stalled_us;
    last_progress = -1;
    stalled_us    = 0;
    forever begin
      #1000.0;
      if (progress == last_progress) begin
        stalled_us++;
      end else begin
        stalled_us = 0;
      end
      last_progress = progress;
      if (stalled_us >= STALL_LIMIT_US) begin
        bench::fail($sformatf("watchdog: no transfer for %0d us (%0d layer beats, %0d weight beats, %0d samples taken; tready %b %b)",
                              stalled_us, lyr_taken, wgt_taken, lane_taken.sum(), lyr_tready, wgt_tready));
      end
      if ($realtime > run_limit_ns) begin
        bench::fail($sformatf("watchdog: run longer than %0.0f us", run_limit_ns / 1000.0));
      end
    end
  end

  // reg_ack and reg_rdata leave registers, so they are read at the falling
  // edge without waiting for the inputs driven there. reg_ack is not judged
  // in the first cycles of cfg_rst_n, before the reset has acted.
  initial begin : ack_monitor
    logic ack_before;
    ack_before = 1'b0;
    forever begin
      @(negedge cfg_clk);
      if (cfg_reset_cycles == 0 || cfg_reset_cycles >= CFG_CLOSE_BOUND) begin
        if (reg_ack && !reg_req_edge) bench::fail("reg_ack without a request");
        if (reg_ack && ack_before) bench::fail("reg_ack high for two cycles");
        if (reg_ack && cfg_reset_cycles >= CFG_CLOSE_BOUND) bench::fail("reg_ack high while cfg_rst_n is low");
      end
      ack_before = reg_ack;
    end
  end

  // Lane outputs leave registers, so they are read at the falling edge
  // before lane_tready changes there
  initial begin : lane_monitor
    logic [7:0]  seen_valid;
    logic [48:0] seen_sample [LANES_OUT];
    logic [7:0]  held;
    logic [48:0] sample;
    seen_valid = '0;
    held       = '0;
    forever begin
      @(negedge west_clk);

      // Flops of a gate netlist start random and the core resets are
      // synchronous, so the lanes are judged only from the close bound of the
      // first reset on
      if (core_cycle < CORE_CLOSE_BOUND) continue;

      for (int lane = 0; lane < LANES_OUT; lane++) begin
        held[lane] = seen_valid[lane] && !lane_tready[lane];
        if (seen_valid[lane] && lane_tready[lane]) bench::lane_take(lane, seen_sample[lane]);
      end
      for (int lane = 0; lane < LANES_OUT; lane++) begin
        sample = {lane_tlast[lane], lane_tdata[lane]};
        if (held[lane] && rst_n && !hold_exempt && (!lane_tvalid[lane] || sample !== seen_sample[lane])) begin
          bench::fail($sformatf("lane %0d: sample changed or withdrawn before it was taken", lane));
        end
        seen_valid[lane]  = lane_tvalid[lane];
        seen_sample[lane] = sample;
      end
      lane_tready = bench::lane_ready_next();
      if ((!rst_n && core_cycle - rst_fall_cycle >= CORE_CLOSE_BOUND) || lock_quiet) begin
        quiet_checks++;
        if (lyr_tready) bench::fail("lyr_tready high while the core is in reset");
        if (wgt_tready) bench::fail("wgt_tready high while the core is in reset");
        if (lane_tvalid != 8'd0) bench::fail($sformatf("lane tvalid 0x%02h while the core is in reset", lane_tvalid));
      end
    end
  end

  initial begin : main
    int seed;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("cases=%s", case_root)) case_root = "tests/cases";
    if ($value$plusargs("seed=%d", seed)) begin
      random_state = 32'h9E37_79B9 * (seed + 1);
    end
    for (int layer = 0; layer < 8; layer++) model_gain[layer] = GAIN_UNITY;
    for (int lane = 0; lane < LANES_OUT; lane++) begin
      lane_taken[lane]       = 0;
      lane_symbols[lane]     = 0;
      lane_stall[lane]       = 0;
      lane_subcarriers[lane] = 0;
    end

    phase = "reset";
    #50.0;
    cfg_rst_n = 1'b1;
    -> drive_ports;
    #100.0;
    rst_n = 1'b1;
    -> drive_ports;
    bench::wait_core_running();

    case (test_name)
      "workload":     bench::run_workload();
      "slot_gain":    bench::run_case("slot_gain");
      "sparse":       bench::run_case("sparse");
      "backpressure": bench::run_backpressure();
      "set_order":    bench::run_case("set_order");
      "slot_number":  bench::run_case("slot_number");
      "core_reset":   bench::run_core_reset();
      "cfg_reset":    bench::run_cfg_reset();
      "reset_min":    bench::run_reset_min();
      "registers":    bench::run_registers();
      "bank_sharing": bench::run_bank_sharing(9);
      default:        bench::fail({"unknown test ", test_name});
    endcase

    if (bench::expected_left() != 0) bench::fail($sformatf("%0d samples never sent", bench::expected_left()));
    bench::drain_lanes();
    $display("simulated %0.1f us, %0d core cycles", $realtime / 1000.0, core_cycle);
    $display("BENCH PASS");
    $finish;
  end

endmodule
