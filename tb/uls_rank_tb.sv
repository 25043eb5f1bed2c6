// Self-checking bench of uls_rank, driven and checked from the case files
`timescale 1ns/1ps

module uls_rank_tb;

  localparam int DEPTH = 8192;
  localparam int POWER_ON_CYCLES = 8;
  localparam int CLEAR_CYCLES = 256;
  localparam int CLEAR_LIMIT = 300;
  localparam int SWEEP_LIMIT = 296;
  localparam int WATCHDOG_CYCLES = 5000;
  localparam int DRAIN_CYCLES = 600;
  localparam int END_LIMIT = 4000;

  // Ports
  logic         core_clk;
  logic         core_rst_n;
  logic [63:0]  s_bsr_tdata;
  logic         s_bsr_tuser;
  logic         s_bsr_tlast;
  logic         s_bsr_tvalid;
  logic         s_bsr_tready;
  logic [63:0]  s_grant_data;
  logic         s_grant_first;
  logic         s_grant_last;
  logic         s_grant_valid;
  logic         s_grant_ready;
  logic [63:0]  m_topk_tdata;
  logic         m_topk_tuser;
  logic         m_topk_tlast;
  logic         m_topk_tvalid;
  logic         m_topk_tready;
  logic         fab_clk;
  logic [527:0] tbus_in;
  logic [527:0] tbus_out;
  logic         scan_en;
  logic [11:0]  scan_in;
  logic [11:0]  scan_out;

  uls_rank dut (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .s_bsr_tdata  (s_bsr_tdata),
    .s_bsr_tuser  (s_bsr_tuser),
    .s_bsr_tlast  (s_bsr_tlast),
    .s_bsr_tvalid (s_bsr_tvalid),
    .s_bsr_tready (s_bsr_tready),
    .s_grant_data (s_grant_data),
    .s_grant_first(s_grant_first),
    .s_grant_last (s_grant_last),
    .s_grant_valid(s_grant_valid),
    .s_grant_ready(s_grant_ready),
    .m_topk_tdata (m_topk_tdata),
    .m_topk_tuser (m_topk_tuser),
    .m_topk_tlast (m_topk_tlast),
    .m_topk_tvalid(m_topk_tvalid),
    .m_topk_tready(m_topk_tready),
    .fab_clk      (fab_clk),
    .tbus_in      (tbus_in),
    .tbus_out     (tbus_out),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  assign scan_en = 1'b0;
  assign scan_in = 12'd0;

  // Random sources
  logic [63:0]  sink_random;
  logic [63:0]  bus_random;
  logic [527:0] bus_word;

  function automatic logic [63:0] random_next(input logic [63:0] state);
    logic [63:0] x;
    x = state;
    x = x ^ (x << 13);
    x = x ^ (x >> 7);
    x = x ^ (x << 17);
    return x;
  endfunction

  task automatic bus_fill();
    logic [575:0] word;
    for (int i = 0; i < 9; i++) begin
      bus_random = random_next(bus_random);
      word[64*i +: 64] = bus_random;
    end
    bus_word = word[527:0];
  endtask

  // Options
  string       test_name;
  string       case_root;
  string       lists_path;
  real         core_period_ns;
  int          seed;
  int          stall;
  int          stall_hold;
  int          max_cycles;
  logic        measure;
  logic [67:0] expected [0:DEPTH-1];
  logic [31:0] grant_order [0:DEPTH-1];

  initial begin
    core_period_ns = 1.176;
    void'($value$plusargs("period_ns=%f", core_period_ns));
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    stall = 0;
    void'($value$plusargs("stall=%d", stall));
    stall_hold = 0;
    void'($value$plusargs("stall_hold=%d", stall_hold));
    max_cycles = 200000;
    void'($value$plusargs("max_cycles=%d", max_cycles));
    measure = (stall == 0) && (stall_hold == 0);
    sink_random = (64'(seed) * 64'hD6E8FEB86659FD93) ^ 64'h3C6EF372FE94F82B;
    bus_random = (64'(seed) * 64'hBF58476D1CE4E5B9) ^ 64'h94D049BB133111EB;
    bus_fill();
    tbus_in = bus_word;

    if (!$value$plusargs("test=%s", test_name)) begin
      $display("BENCH FAIL no +test=NAME given");
      $finish;
    end
    case_root = "tests/cases";
    void'($value$plusargs("cases=%s", case_root));
    lists_path = $sformatf("%0s/%0s/lists.hex", case_root, test_name);

    // Unfilled entries read as malformed lines
    for (int i = 0; i < DEPTH; i++) begin
      expected[i] = {68{1'b1}};
    end
    $readmemh(lists_path, expected);
    if (expected[0] === {68{1'b1}}) begin
      $display("BENCH FAIL cannot read %0s", lists_path);
      $finish;
    end
  end

  // Clocks
  initial begin
    core_clk = 1'b0;
    #0.001;
    forever begin
      #(core_period_ns / 2.0);
      core_clk = ~core_clk;
    end
  end

  // The fabric clock starts at an odd offset, so its edges drift against core_clk
  initial begin
    fab_clk = 1'b0;
    #0.237;
    forever begin
      #0.5;
      fab_clk = ~fab_clk;
    end
  end

  // The first failure ends the run; we print no second one from the same time step
  logic failed = 1'b0;

  task automatic fail(input string message);
    if (!failed) begin
      $display("BENCH FAIL %0s", message);
    end
    failed = 1'b1;
    $finish;
  endtask

  // Reset
  int   cycle;
  logic power_on_rst_n;
  logic start;
  logic bsr_reset_hold;
  logic grant_reset_hold;

  assign core_rst_n = power_on_rst_n & ~bsr_reset_hold & ~grant_reset_hold;
  assign start = (cycle >= POWER_ON_CYCLES - 1);

  initial begin
    cycle = 0;
    power_on_rst_n = 1'b0;
  end

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
    if (cycle == POWER_ON_CYCLES - 1) begin
      power_on_rst_n <= 1'b1;
    end
  end

  // Stream drivers
  logic [31:0] bsr_last_count;
  logic [31:0] grant_last_count;
  logic [31:0] list_count;
  logic [31:0] topk_beat_count;
  logic [31:0] reset_count;
  logic        bsr_done;
  logic        grant_done;
  logic        bsr_counting;
  logic        grant_counting;
  int          bsr_item;
  int          grant_item;

  stream_driver #(
    .FILE_NAME("bsr.hex"),
    .SALT     (64'h5BD1E995_0000_0001)
  ) u_bsr_driver (
    .clk             (core_clk),
    .start           (start),
    .ready           (s_bsr_tready),
    .bsr_last_count  (bsr_last_count),
    .grant_last_count(grant_last_count),
    .list_count      (list_count),
    .topk_beat_count (topk_beat_count),
    .reset_count     (reset_count),
    .valid           (s_bsr_tvalid),
    .data            (s_bsr_tdata),
    .header          (s_bsr_tuser),
    .last            (s_bsr_tlast),
    .reset_hold      (bsr_reset_hold),
    .done            (bsr_done),
    .counting        (bsr_counting),
    .item_index      (bsr_item)
  );

  stream_driver #(
    .FILE_NAME("grant.hex"),
    .SALT     (64'hC2B2AE35_0000_0002)
  ) u_grant_driver (
    .clk             (core_clk),
    .start           (start),
    .ready           (s_grant_ready),
    .bsr_last_count  (bsr_last_count),
    .grant_last_count(grant_last_count),
    .list_count      (list_count),
    .topk_beat_count (topk_beat_count),
    .reset_count     (reset_count),
    .valid           (s_grant_valid),
    .data            (s_grant_data),
    .header          (s_grant_first),
    .last            (s_grant_last),
    .reset_hold      (grant_reset_hold),
    .done            (grant_done),
    .counting        (grant_counting),
    .item_index      (grant_item)
  );

  // m_topk sink
  logic        valid_seen;
  int          hold_left;

  initial begin
    m_topk_tready = 1'b0;
    valid_seen = 1'b0;
    hold_left = 0;
  end

  always @(posedge core_clk) begin
    sink_random = random_next(sink_random);
    if (!valid_seen && m_topk_tvalid === 1'b1 && core_rst_n) begin
      valid_seen = 1'b1;
      hold_left = stall_hold;
    end
    if (!start) begin
      m_topk_tready <= 1'b0;
    end else if (stall_hold > 0 && !valid_seen) begin
      m_topk_tready <= 1'b0;
    end else if (hold_left > 0) begin
      hold_left = hold_left - 1;
      m_topk_tready <= 1'b0;
    end else begin
      m_topk_tready <= (sink_random[63:32] % 100) >= stall;
    end
  end

  // Transport bus
  logic [527:0] bus_in_1;
  logic [527:0] bus_in_2;
  int           fab_edges;

  initial begin
    fab_edges = 0;
  end

  always @(posedge fab_clk) begin
    fab_edges = fab_edges + 1;
    if (fab_edges >= 3 && tbus_out !== bus_in_2) begin
      fail($sformatf("tbus_out at fab_clk edge %0d is %h, expected tbus_in of two edges earlier %h (core_rst_n %b)",
                     fab_edges, tbus_out, bus_in_2, core_rst_n));
    end
    bus_in_2 = bus_in_1;
    bus_in_1 = tbus_in;
    bus_fill();
    tbus_in <= bus_word;
  end

  // Core monitor
  int          expected_line;
  int          beats_received;
  int          lists_received;
  logic [67:0] line;
  logic [67:0] actual;

  logic        in_reset;
  logic        power_on_reset;
  int          reset_edges;
  logic        boundary_taken;
  logic        clearing;
  int          clear_edges;
  logic        bsr_ready_up;
  logic        grant_ready_up;
  logic        quiet;
  logic        known_check;

  logic        held_valid;
  logic        held_ready;
  logic [65:0] held_beat;
  logic        held_in_reset;

  int          sweep_start [0:7];
  int          sweep_count;
  int          sweep_max;
  int          sweeps_measured;

  int          idle_cycles;
  int          end_cycles;
  int          bsr_blocked;
  int          grant_blocked;
  int          topk_stalled;
  int          drain_left;
  int          last_bsr_item;
  int          last_grant_item;

  initial begin
    bsr_last_count = 0;
    grant_last_count = 0;
    list_count = 0;
    topk_beat_count = 0;
    reset_count = 0;
    expected_line = 0;
    beats_received = 0;
    lists_received = 0;
    in_reset = 1'b0;
    power_on_reset = 1'b1;
    reset_edges = 0;
    boundary_taken = 1'b1;
    clearing = 1'b0;
    clear_edges = 0;
    bsr_ready_up = 1'b0;
    grant_ready_up = 1'b0;
    quiet = 1'b0;
    known_check = 1'b0;
    held_valid = 1'b0;
    held_ready = 1'b0;
    held_beat = '0;
    held_in_reset = 1'b1;
    sweep_count = 0;
    sweep_max = 0;
    sweeps_measured = 0;
    idle_cycles = 0;
    end_cycles = 0;
    bsr_blocked = 0;
    grant_blocked = 0;
    topk_stalled = 0;
    drain_left = -1;
    last_bsr_item = 0;
    last_grant_item = 0;
  end

  function automatic string beat_text(input logic [67:0] word);
    return $sformatf("tdata %h tuser %b tlast %b", word[63:0], word[64], word[65]);
  endfunction

  // Order lines
  // An order line names grant message g and s_bsr packet b, counted by their last beats, whose
  // order the stimulus leaves open. Its next lines hold the lists for g first, through their own
  // end line, and the lists for b first follow them. We pick by the cycles in which the block
  // took the two last beats, the grant first in a tie, as the specification orders requests.
  task automatic take_order();
    logic [67:0] order;
    int          bsr_packet;
    int          grant_message;
    logic        grant_first;

    while (expected_line < DEPTH && expected[expected_line][67:66] == 2'd2 && (^expected[expected_line]) !== 1'bx) begin
      order = expected[expected_line];
      bsr_packet = int'(order[15:0]);
      grant_message = int'(order[31:16]);
      if (bsr_packet == 0 || grant_message == 0 || bsr_last_count < 32'(bsr_packet)) begin
        fail($sformatf("%0s line %0d needs the order of grant message %0d and s_bsr packet %0d at cycle %0d, but only %0d s_bsr packets are in",
                       lists_path, expected_line, grant_message, bsr_packet, cycle, bsr_last_count));
        return;
      end
      grant_first = grant_last_count >= 32'(grant_message) && grant_order[grant_message - 1] < 32'(bsr_packet);
      $display("order: grant message %0d %0s s_bsr packet %0d", grant_message,
               grant_first ? "before" : "after", bsr_packet);
      expected_line = expected_line + 1 + (grant_first ? 0 : int'(order[63:32]));
    end
  endtask

  // Skip to the line after the next reset boundary, dropping any partly received list
  task automatic take_boundary();
    take_order();
    while (expected_line < DEPTH && expected[expected_line][67:66] != 2'd1) begin
      if (expected[expected_line][67:66] == 2'd3 || ((^expected[expected_line]) === 1'bx)) begin
        fail($sformatf("reset %0d has no reset boundary in %0s (line %0d)", reset_count + 1, lists_path, expected_line));
        return;
      end
      expected_line = expected_line + 1;
      take_order();
    end
    expected_line = expected_line + 1;
    sweep_count = 0;
  endtask

  always @(posedge core_clk) begin
    logic bsr_transfer;
    logic grant_transfer;
    logic topk_transfer;
    logic progress;

    bsr_transfer = s_bsr_tvalid && s_bsr_tready === 1'b1;
    grant_transfer = s_grant_valid && s_grant_ready === 1'b1;
    topk_transfer = m_topk_tvalid === 1'b1 && m_topk_tready && power_on_rst_n;
    progress = bsr_transfer || grant_transfer || topk_transfer || bsr_counting || grant_counting
               || bsr_item != last_bsr_item || grant_item != last_grant_item || in_reset || clearing;
    last_bsr_item = bsr_item;
    last_grant_item = grant_item;

    // Reset phases: held low, then the clear until both readies rise
    if (!core_rst_n) begin
      if (!in_reset) begin
        in_reset = 1'b1;
        reset_edges = 0;
        clearing = 1'b0;
        power_on_reset = !power_on_rst_n;
        boundary_taken = power_on_reset;
      end
      reset_edges = reset_edges + 1;
      if (reset_edges >= 3) begin
        quiet = 1'b1;
        known_check = 1'b1;
        if (!boundary_taken) begin
          take_boundary();
          boundary_taken = 1'b1;
        end
      end
    end else if (in_reset) begin
      in_reset = 1'b0;
      if (!boundary_taken) begin
        take_boundary();
        boundary_taken = 1'b1;
      end
      if (!power_on_reset) begin
        reset_count <= reset_count + 1;
      end
      quiet = 1'b1;
      clearing = 1'b1;
      clear_edges = 0;
      bsr_ready_up = 1'b0;
      grant_ready_up = 1'b0;
    end

    // Unknown outputs
    if (known_check && ((^{s_bsr_tready, s_grant_ready, m_topk_tvalid}) === 1'bx)) begin
      fail($sformatf("unknown control output at cycle %0d: s_bsr_tready %b s_grant_ready %b m_topk_tvalid %b",
                     cycle, s_bsr_tready, s_grant_ready, m_topk_tvalid));
    end
    if (m_topk_tvalid === 1'b1 && ((^{m_topk_tdata, m_topk_tuser, m_topk_tlast}) === 1'bx)) begin
      fail($sformatf("unknown m_topk beat at cycle %0d while m_topk_tvalid is high: %0s", cycle,
                     beat_text({2'b00, m_topk_tlast, m_topk_tuser, m_topk_tdata})));
    end

    // Quiet while in reset and during the clear
    if (clearing) begin
      clear_edges = clear_edges + 1;
      if (clear_edges <= CLEAR_CYCLES && (s_bsr_tready || s_grant_ready)) begin
        fail($sformatf("s_bsr_tready %b s_grant_ready %b high %0d cycles after core_rst_n rose, before the %0d-cycle clear",
                       s_bsr_tready, s_grant_ready, clear_edges, CLEAR_CYCLES));
      end
      if (s_bsr_tready) begin
        bsr_ready_up = 1'b1;
      end
      if (s_grant_ready) begin
        grant_ready_up = 1'b1;
      end
      if (clear_edges >= CLEAR_LIMIT && !(bsr_ready_up && grant_ready_up)) begin
        fail($sformatf("readies not up %0d cycles after core_rst_n rose: s_bsr_tready rose %b, s_grant_ready rose %b",
                       clear_edges, bsr_ready_up, grant_ready_up));
      end
    end
    if (quiet) begin
      if (in_reset && (s_bsr_tready || s_grant_ready || m_topk_tvalid)) begin
        fail($sformatf("in reset (edge %0d after core_rst_n fell): s_bsr_tready %b s_grant_ready %b m_topk_tvalid %b",
                       reset_edges, s_bsr_tready, s_grant_ready, m_topk_tvalid));
      end
      if (clearing && m_topk_tvalid) begin
        fail($sformatf("m_topk_tvalid high %0d cycles after core_rst_n rose, before the clear is done", clear_edges));
      end
      if (clearing && bsr_ready_up && grant_ready_up) begin
        clearing = 1'b0;
        quiet = 1'b0;
      end
    end

    // m_topk handshake rules
    if (held_valid && !held_ready && core_rst_n && !held_in_reset) begin
      if (m_topk_tvalid !== 1'b1) begin
        fail($sformatf("m_topk_tvalid fell at cycle %0d without a transfer", cycle));
      end
      if ({m_topk_tlast, m_topk_tuser, m_topk_tdata} !== held_beat) begin
        fail($sformatf("m_topk beat changed at cycle %0d while stalled: was %0s, now %0s", cycle,
                       beat_text({2'b00, held_beat}), beat_text({2'b00, m_topk_tlast, m_topk_tuser, m_topk_tdata})));
      end
    end
    held_valid = m_topk_tvalid === 1'b1;
    held_ready = m_topk_tready;
    held_beat = {m_topk_tlast, m_topk_tuser, m_topk_tdata};
    held_in_reset = !core_rst_n;

    // Input stream counters and sweep timing
    if (bsr_transfer) begin
      if (s_bsr_tlast) begin
        bsr_last_count <= bsr_last_count + 1;
      end
      if (s_bsr_tuser && s_bsr_tlast && s_bsr_tdata[63:60] == 4'd8 && !quiet) begin
        if (sweep_count < 8) begin
          sweep_start[sweep_count] = cycle;
          sweep_count = sweep_count + 1;
        end
      end
    end
    if (grant_transfer && s_grant_last) begin
      grant_order[grant_last_count] = bsr_last_count;
      grant_last_count <= grant_last_count + 1;
    end

    // Expected lists
    if (topk_transfer) begin
      actual = {2'b00, m_topk_tlast, m_topk_tuser, m_topk_tdata};
      take_order();
      line = expected[expected_line];
      if (((^line) === 1'bx) || line[67:66] == 2'd2) begin
        fail($sformatf("%0s line %0d is malformed or past the end: %h", lists_path, expected_line, line));
      end else if (line[67:66] == 2'd1) begin
        fail($sformatf("unexpected m_topk beat %0d at cycle %0d: %0s; the next list is expected only after a reset (line %0d)",
                       beats_received, cycle, beat_text(actual), expected_line));
      end else if (line[67:66] == 2'd3) begin
        fail($sformatf("unexpected m_topk beat %0d at cycle %0d after the last expected list: %0s",
                       beats_received, cycle, beat_text(actual)));
      end else if (actual[65:0] !== line[65:0]) begin
        fail($sformatf("m_topk beat %0d (lists.hex line %0d, list %0d) at cycle %0d: expected %0s, actual %0s",
                       beats_received, expected_line, lists_received, cycle, beat_text(line), beat_text(actual)));
      end
      expected_line = expected_line + 1;
      beats_received = beats_received + 1;
      topk_beat_count <= topk_beat_count + 1;
      if (m_topk_tlast) begin
        lists_received = lists_received + 1;
        list_count <= list_count + 1;
        if (sweep_count > 0) begin
          if (cycle - sweep_start[0] > sweep_max) begin
            sweep_max = cycle - sweep_start[0];
          end
          if (measure && cycle - sweep_start[0] > SWEEP_LIMIT) begin
            fail($sformatf("sweep accepted at cycle %0d took %0d cycles to its last list beat with m_topk_tready high (limit %0d)",
                           sweep_start[0], cycle - sweep_start[0], SWEEP_LIMIT));
          end
          sweeps_measured = sweeps_measured + 1;
          for (int i = 0; i < 7; i++) begin
            sweep_start[i] = sweep_start[i + 1];
          end
          sweep_count = sweep_count - 1;
        end
      end
    end

    // Activity
    if (s_bsr_tvalid && s_bsr_tready !== 1'b1) begin
      bsr_blocked = bsr_blocked + 1;
    end
    if (s_grant_valid && s_grant_ready !== 1'b1) begin
      grant_blocked = grant_blocked + 1;
    end
    if (m_topk_tvalid === 1'b1 && !m_topk_tready) begin
      topk_stalled = topk_stalled + 1;
    end

    // Watchdog and limits
    idle_cycles = progress ? 0 : idle_cycles + 1;
    if (idle_cycles >= WATCHDOG_CYCLES) begin
      fail($sformatf("watchdog: no progress for %0d cycles at cycle %0d (bsr item %0d done %b, grant item %0d done %b, beats received %0d, lists.hex line %0d)",
                     WATCHDOG_CYCLES, cycle, bsr_item, bsr_done, grant_item, grant_done, beats_received, expected_line));
    end
    if (cycle >= max_cycles) begin
      fail($sformatf("cycle limit %0d reached (bsr item %0d, grant item %0d, beats received %0d, lists.hex line %0d)",
                     max_cycles, bsr_item, grant_item, beats_received, expected_line));
    end

    // End of run
    if (bsr_done && grant_done && !in_reset && !clearing) begin
      end_cycles = end_cycles + 1;
      take_order();
      line = expected[expected_line];
      if (drain_left < 0 && line[67:66] == 2'd3 && (^line) !== 1'bx) begin
        drain_left = DRAIN_CYCLES;
      end
      if (drain_left < 0 && end_cycles >= END_LIMIT) begin
        fail($sformatf("expected lists missing %0d cycles after the end of stimulus: %0d beats received, lists.hex line %0d is %h",
                       end_cycles, beats_received, expected_line, line));
      end
      if (drain_left == 0) begin
        if (measure && sweeps_measured > 0) begin
          $display("FIGURE sweep_cycles %0d", sweep_max);
        end
        $display("FIGURE lanes 4");
        $display("bench: %0d cycles, %0d lists, %0d beats, %0d resets; held cycles s_bsr %0d, s_grant %0d, m_topk %0d",
                 cycle, lists_received, beats_received, reset_count, bsr_blocked, grant_blocked, topk_stalled);
        $display("BENCH PASS");
        $finish;
      end
      if (drain_left > 0) begin
        drain_left = drain_left - 1;
      end
    end
  end

endmodule
