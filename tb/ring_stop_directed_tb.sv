// Hartland-RS directed testbench

`timescale 1ns / 1ps

module ring_stop_directed_tb;

  localparam int FLIT_BITS = 540;
  localparam int RINGS = 4;
  localparam int CLASSES = 2;
  localparam int STOPS = 64;
  localparam int BUFFER_ENTRIES = 66;
  localparam int QUEUE_ENTRIES = 128;
  localparam int LOOP_LIMIT = 15;
  localparam int HISTORY = 16;
  localparam int CREDIT_SETTLE = 10;
  localparam int BACKLOG = 8;

  localparam logic [11:0] ADDR_CONTROL = 12'h000;
  localparam logic [11:0] ADDR_LOOP_THRESHOLD = 12'h001;
  localparam logic [11:0] ADDR_STARVATION_THRESHOLD = 12'h002;
  localparam logic [11:0] ADDR_STATUS = 12'h003;
  localparam logic [11:0] ADDR_INJECT_COUNT = 12'h004;
  localparam logic [11:0] ADDR_EJECT_COUNT = 12'h005;

  // arrival kinds
  localparam int KIND_PASS = 0;
  localparam int KIND_HERE = 1;
  localparam int KIND_BID = 2;
  localparam int KIND_EXCHANGE = 3;

  // tile agent modes
  localparam int AGENT_IDLE = 0;
  localparam int AGENT_ALWAYS = 1;
  localparam int AGENT_RANDOM = 2;
  localparam int AGENT_COUNT = 3;
  localparam int AGENT_EVERY = 4;

  // bid expectations
  localparam int EXPECT_ACCEPT = 1;
  localparam int EXPECT_REFUSE = 2;

  typedef logic [FLIT_BITS-1:0] flit_t;

  // run options
  string test_name = "buffer_fill";
  int    seed = 1;
  real   period_ns = 1.176;
  real   reg_period_ns = 10.0;

  // clocks and resets
  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic rst_n = 1'b0;
  logic reg_rst_n = 1'b0;

  // ring ports
  logic  ring_in_valid [RINGS];
  flit_t ring_in_flit [RINGS];
  logic  ring_out_valid [RINGS];
  flit_t ring_out_flit [RINGS];

  // throttle ports, held idle
  logic       throttle_in_valid = 1'b0;
  logic [5:0] throttle_in_stop = '0;
  logic [5:0] throttle_in_hops = '0;
  logic       throttle_out_valid;
  logic [5:0] throttle_out_stop;
  logic [5:0] throttle_out_hops;

  // tile ports
  logic [CLASSES-1:0]           tile_inject_valid = '0;
  logic [CLASSES-1:0]           tile_inject_ready;
  logic [FLIT_BITS*CLASSES-1:0] tile_inject_flit = '0;
  logic                         tile_eject_valid;
  logic                         tile_eject_ready = 1'b0;
  flit_t                        tile_eject_flit;

  // register port
  logic        reg_req = 1'b0;
  logic        reg_ack;
  logic        reg_write = 1'b0;
  logic [11:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic [31:0] reg_rdata;

  // scan held off
  logic        scan_en = 1'b0;
  logic [11:0] scan_in = '0;
  logic [11:0] scan_out;

  ring_stop dut (
    .clk                (clk),
    .rst_n              (rst_n),
    .reg_clk            (reg_clk),
    .reg_rst_n          (reg_rst_n),
    .ring_in_valid_0    (ring_in_valid[0]),
    .ring_in_flit_0     (ring_in_flit[0]),
    .ring_in_valid_1    (ring_in_valid[1]),
    .ring_in_flit_1     (ring_in_flit[1]),
    .ring_in_valid_2    (ring_in_valid[2]),
    .ring_in_flit_2     (ring_in_flit[2]),
    .ring_in_valid_3    (ring_in_valid[3]),
    .ring_in_flit_3     (ring_in_flit[3]),
    .ring_out_valid_0   (ring_out_valid[0]),
    .ring_out_flit_0    (ring_out_flit[0]),
    .ring_out_valid_1   (ring_out_valid[1]),
    .ring_out_flit_1    (ring_out_flit[1]),
    .ring_out_valid_2   (ring_out_valid[2]),
    .ring_out_flit_2    (ring_out_flit[2]),
    .ring_out_valid_3   (ring_out_valid[3]),
    .ring_out_flit_3    (ring_out_flit[3]),
    .throttle_in_valid  (throttle_in_valid),
    .throttle_in_stop   (throttle_in_stop),
    .throttle_in_hops   (throttle_in_hops),
    .throttle_out_valid (throttle_out_valid),
    .throttle_out_stop  (throttle_out_stop),
    .throttle_out_hops  (throttle_out_hops),
    .tile_inject_valid  (tile_inject_valid),
    .tile_inject_ready  (tile_inject_ready),
    .tile_inject_flit   (tile_inject_flit),
    .tile_eject_valid   (tile_eject_valid),
    .tile_eject_ready   (tile_eject_ready),
    .tile_eject_flit    (tile_eject_flit),
    .reg_req            (reg_req),
    .reg_ack            (reg_ack),
    .reg_write          (reg_write),
    .reg_addr           (reg_addr),
    .reg_wdata          (reg_wdata),
    .reg_rdata          (reg_rdata),
    .scan_en            (scan_en),
    .scan_in            (scan_in),
    .scan_out           (scan_out)
  );

  // clocks
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    #3.3;
    forever #(reg_period_ns / 2.0) reg_clk = ~reg_clk;
  end

  // random numbers
  longint unsigned random_state = 64'h2545_f491_4f6c_dd1d;

  function automatic int unsigned random_word();
    random_state ^= random_state >> 12;
    random_state ^= random_state << 25;
    random_state ^= random_state >> 27;
    return 32'((random_state * 64'h9e37_79b9_7f4a_7c15) >> 32);
  endfunction

  function automatic int random_below(int limit);
    return int'(random_word() % 32'(limit));
  endfunction

  function automatic bit chance(int percent);
    return random_below(100) < percent;
  endfunction

  // run state
  int cycle = -1;
  int errors = 0;
  bit finished = 1'b0;
  int watchdog_cycles = 40000;

  // configuration as programmed
  int cfg_stop = 0;
  bit cfg_enable = 1'b0;

  // reset bookkeeping
  bit  reset_active = 1'b1;
  real reset_assert_time = 0.0;
  real reset_release_time = -1000.0;
  int  release_cycle = -1000;
  int  score_from = 1 << 30;
  int  quiet_until = -1;

  function automatic void error(string message);
    errors++;
    if (errors <= 25)
      $display("ERROR %0t cycle %0d: %s", $time, cycle, message);
  endfunction

  // flit fields
  function automatic int flit_dest(flit_t f);
    return int'(f[5:0]);
  endfunction

  function automatic int flit_loop(flit_t f);
    return int'(f[11:8]);
  endfunction

  // Scramble the serial number over its 32 data bits, so that no data bit
  // stays constant across a run.
  localparam logic [31:0] SERIAL_SPREAD = 32'h9e37_79b1;
  localparam logic [31:0] SERIAL_UNSPREAD = 32'h0e8b_2f51;

  function automatic int flit_serial(flit_t f);
    return int'(f[59:28] * SERIAL_UNSPREAD);
  endfunction

  function automatic string describe(flit_t f);
    return $sformatf("#%0d (dest %0d, loop %0d, source %0d, tag %0d)", flit_serial(f), flit_dest(f),
                     flit_loop(f), int'(f[17:12]), int'(f[27:18]));
  endfunction

  function automatic flit_t with_loop_step(flit_t f);
    flit_t g = f;
    if (g[11:8] != 4'hf)
      g[11:8] = g[11:8] + 4'd1;
    return g;
  endfunction

  // flits
  int next_serial = 1;

  function automatic flit_t make_flit(int dest, int cls, int loop, int source);
    flit_t f;
    f[5:0] = 6'(dest);
    f[7:6] = 2'(cls);
    f[11:8] = 4'(loop);
    f[17:12] = 6'(source);
    f[27:18] = 10'(next_serial * 37 + random_below(2) * 512);
    f[59:28] = 32'(next_serial) * SERIAL_SPREAD;
    next_serial++;
    for (int i = 60; i < FLIT_BITS; i += 32)
      f[i +: 32] = random_word();
    return f;
  endfunction

  function automatic int other_stop();
    int s;
    do
      s = random_below(STOPS);
    while (s == cfg_stop);
    return s;
  endfunction

  // pick a destination on the home ring other than this stop
  function automatic int dest_on(int home);
    int d;
    do
      d = home + RINGS * random_below(STOPS / RINGS);
    while (d == cfg_stop);
    return d;
  endfunction

  function automatic flit_t ring_flit(int dest, int loop);
    return make_flit(dest, random_below(CLASSES), loop, other_stop());
  endfunction

  function automatic flit_t pass_flit(int r);
    return ring_flit(dest_on(r), random_below(3));
  endfunction

  function automatic flit_t junk_flit();
    flit_t f;
    for (int i = 0; i < FLIT_BITS; i += 32)
      f[i +: 32] = random_word();
    return f;
  endfunction

  // ring traffic
  flit_t plan [RINGS][int];
  bit    hole [RINGS][int];
  bit    pass_full [RINGS];
  int    mix_percent [RINGS];
  int    mix_offhome = 45;
  int    mix_here = 15;
  int    mix_near = 10;

  bit    history_valid [HISTORY][RINGS];
  flit_t history_flit [HISTORY][RINGS];
  bit    history_enable [HISTORY];
  int    history_stop [HISTORY];

  // scoreboard state
  flit_t swap_fifo [RINGS][$];
  flit_t eject_fifo [$];
  flit_t inject_fifo [CLASSES][$];
  int    bid_expect [int];
  bit    strict_accept [RINGS];
  bit    gap_check [RINGS];
  int    idle_run [RINGS];
  bit    buffer_out_at [RINGS][int];
  bit    inject_rate_check = 1'b0;
  int    last_inject_class = -1;

  // counters
  int accepted [RINGS];
  int refused [RINGS];
  int straight [RINGS];
  int drained [RINGS];
  int exchanges = 0;
  int ejected = 0;
  int deflected = 0;
  int injected [CLASSES];
  int eject_taken = 0;
  int last_take_cycle = -1000;

  // tile agents
  int    inject_mode [CLASSES];
  int    inject_percent [CLASSES];
  int    inject_remaining [CLASSES];
  bit    inject_holding [CLASSES];
  flit_t inject_current [CLASSES];
  int    inject_accepted [CLASSES];
  bit    inject_strict [CLASSES];
  bit    inject_seen_ready [CLASSES];
  int    eject_mode = AGENT_IDLE;
  int    eject_percent = 100;
  int    eject_every = 1;
  logic  eject_valid_before = 1'b0;
  flit_t eject_flit_before = '0;
  bit    eject_taken_before = 1'b0;

  initial begin
    for (int r = 0; r < RINGS; r++) begin
      ring_in_valid[r] = 1'b0;
      ring_in_flit[r] = '0;
      pass_full[r] = 1'b0;
      mix_percent[r] = 0;
      strict_accept[r] = 1'b0;
      gap_check[r] = 1'b0;
      idle_run[r] = 0;
      accepted[r] = 0;
      refused[r] = 0;
      straight[r] = 0;
      drained[r] = 0;
    end
    for (int k = 0; k < CLASSES; k++) begin
      inject_mode[k] = AGENT_IDLE;
      inject_percent[k] = 0;
      inject_remaining[k] = 0;
      inject_holding[k] = 1'b0;
      inject_current[k] = '0;
      inject_accepted[k] = 0;
      inject_strict[k] = 1'b0;
      inject_seen_ready[k] = 1'b0;
      injected[k] = 0;
    end
    for (int i = 0; i < HISTORY; i++) begin
      history_enable[i] = 1'b0;
      history_stop[i] = 0;
      for (int r = 0; r < RINGS; r++) begin
        history_valid[i][r] = 1'b0;
        history_flit[i][r] = '0;
      end
    end
  end

  function automatic bit scoring();
    return !reset_active && cycle >= score_from + 3;
  endfunction

  function automatic int inject_pending(int k);
    return inject_fifo[k].size();
  endfunction

  // judge one clk cycle, then drive the next inputs
  always @(negedge clk) begin
    if (!finished)
      step();
  end

  function automatic void step();
    cycle++;
    check_reset_outputs();
    if (scoring() && cycle - 3 >= score_from)
      check_slot(cycle - 3);
    tile_eject_step();
    tile_inject_step();
    drive_rings(cycle);
    if (cycle > watchdog_cycles) begin
      error($sformatf("watchdog: test %s still running after %0d cycles", test_name, cycle));
      finish_run();
    end
    if (errors >= 25)
      finish_run();
  endfunction

  // check outputs low through a core reset and four cycles after it
  function automatic void check_reset_outputs();
    real now = $realtime;
    bit quiet_due;
    quiet_due = (reset_active && now > reset_assert_time + 3.0 * period_ns) ||
                (!reset_active && now < reset_release_time + 4.0 * period_ns);
    if (!quiet_due)
      return;
    for (int r = 0; r < RINGS; r++)
      if (ring_out_valid[r] !== 1'b0)
        error($sformatf("ring_out_valid_%0d is %b during core reset", r, ring_out_valid[r]));
    if (throttle_out_valid !== 1'b0)
      error("throttle_out_valid is not low during core reset");
    if (tile_eject_valid !== 1'b0)
      error("tile_eject_valid is not low during core reset");
    for (int k = 0; k < CLASSES; k++)
      if (tile_inject_ready[k] !== 1'b0)
        error($sformatf("tile_inject_ready[%0d] is %b during core reset or within four cycles after it",
                        k, tile_inject_ready[k]));
  endfunction

  // find a misplaced flit for the message
  function automatic string locate(flit_t f);
    for (int r = 0; r < RINGS; r++)
      for (int i = 0; i < swap_fifo[r].size(); i++)
        if (swap_fifo[r][i] === f)
          return $sformatf("entry %0d of swap buffer %0d", i, r);
    for (int k = 0; k < CLASSES; k++)
      for (int i = 0; i < inject_fifo[k].size(); i++)
        if (inject_fifo[k][i] === f)
          return $sformatf("entry %0d of inject class %0d", i, k);
    return "nothing expected";
  endfunction

  // judge the ring outputs of slot s, three cycles after it
  function automatic void check_slot(int s);
    int    h = s % HISTORY;
    bit    enable = history_enable[h];
    int    stop = history_stop[h];
    bit    arrive [RINGS];
    flit_t arrival [RINGS];
    int    kind [RINGS];
    int    target [RINGS];
    flit_t leave [RINGS];
    bit    out_valid [RINGS];
    flit_t out_flit [RINGS];
    bit    taken [RINGS];
    bit    ring_ejected [RINGS];
    int    size_start [RINGS];
    bit    bid_refused [RINGS];
    bit    bid_straight [RINGS];
    bit    bid_buffered [RINGS];
    int    inject_count = 0;

    for (int r = 0; r < RINGS; r++) begin
      arrive[r] = history_valid[h][r];
      arrival[r] = history_flit[h][r];
      out_valid[r] = ring_out_valid[r] === 1'b1;
      out_flit[r] = ring_out_flit[r];
      if (ring_out_valid[r] !== 1'b0 && ring_out_valid[r] !== 1'b1)
        error($sformatf("ring_out_valid_%0d is unknown", r));
      taken[r] = 1'b0;
      ring_ejected[r] = 1'b0;
      size_start[r] = swap_fifo[r].size();
      bid_refused[r] = 1'b0;
      bid_straight[r] = 1'b0;
      bid_buffered[r] = 1'b0;
      target[r] = r;
      kind[r] = KIND_PASS;
      leave[r] = arrival[r];
    end

    // classify the arrivals
    for (int r = 0; r < RINGS; r++) begin
      int home;
      if (!arrive[r] || !enable)
        continue;
      home = flit_dest(arrival[r]) % RINGS;
      if (flit_dest(arrival[r]) == stop)
        leave[r] = with_loop_step(arrival[r]);
      if (home == r) begin
        kind[r] = flit_dest(arrival[r]) == stop ? KIND_HERE : KIND_PASS;
      end else begin
        kind[r] = KIND_BID;
        target[r] = home > r ? r + 1 : r - 1;
      end
    end
    for (int r = 0; r < RINGS - 1; r++)
      if (arrive[r] && arrive[r + 1] && kind[r] == KIND_BID && target[r] == r + 1 &&
          kind[r + 1] == KIND_BID && target[r + 1] == r) begin
        kind[r] = KIND_EXCHANGE;
        kind[r + 1] = KIND_EXCHANGE;
      end

    // check passing flits on their own ring
    for (int r = 0; r < RINGS; r++) begin
      if (!arrive[r] || kind[r] != KIND_PASS)
        continue;
      if (!out_valid[r] || out_flit[r] !== leave[r])
        error($sformatf("slot %0d: %s should pass on ring_out_%0d, got %s%s", s, describe(arrival[r]), r,
                        out_valid[r] ? "" : "nothing ", out_valid[r] ? describe(out_flit[r]) : ""));
      taken[r] = 1'b1;
    end

    // check exchanged pairs on the other ring
    for (int r = 0; r < RINGS; r++) begin
      if (!arrive[r] || kind[r] != KIND_EXCHANGE)
        continue;
      if (!out_valid[target[r]] || out_flit[target[r]] !== leave[r])
        error($sformatf("slot %0d: %s should be exchanged onto ring_out_%0d", s, describe(arrival[r]),
                        target[r]));
      taken[target[r]] = 1'b1;
      exchanges++;
    end

    // sort flits for this stop into ejects and deflects
    for (int r = 0; r < RINGS; r++) begin
      int held;
      if (!arrive[r] || kind[r] != KIND_HERE)
        continue;
      held = ejected - eject_taken;

      // A flit that the tile took frees its credit a few cycles later, so a
      // deflect counts as wrong only after a quiet spell on the eject port.
      if (out_valid[r] && out_flit[r] === leave[r]) begin
        taken[r] = 1'b1;
        deflected++;
        if (held < QUEUE_ENTRIES && cycle - last_take_cycle > CREDIT_SETTLE)
          error($sformatf("slot %0d: %s deflected with %0d flits in the eject queue", s, describe(arrival[r]),
                          held));
      end else begin
        ring_ejected[r] = 1'b1;
        ejected++;
        eject_fifo.push_back(arrival[r]);
        if (held >= QUEUE_ENTRIES)
          error($sformatf("slot %0d: %s ejected into a full eject queue", s, describe(arrival[r])));
      end
    end

    // sort bids into refused, straight through and buffered
    for (int r = 0; r < RINGS; r++) begin
      int b = target[r];
      if (!arrive[r] || kind[r] != KIND_BID)
        continue;
      if (out_valid[r] && out_flit[r] === leave[r]) begin
        bid_refused[r] = 1'b1;
        taken[r] = 1'b1;
      end else if (!taken[b] && out_valid[b] && out_flit[b] === leave[r]) begin
        bid_straight[r] = 1'b1;
        taken[b] = 1'b1;
        straight[b]++;
        if (size_start[b] != 0)
          error($sformatf("slot %0d: %s went straight through to ring %0d past %0d buffered flits", s,
                          describe(arrival[r]), b, size_start[b]));
        if (arrive[b] && !ring_ejected[b])
          error($sformatf("slot %0d: %s went straight through to ring %0d over its arriving flit", s,
                          describe(arrival[r]), b));
      end else begin
        bid_buffered[r] = 1'b1;
      end
    end

    // check each buffer's write port
    for (int b = 0; b < RINGS; b++) begin
      int south = b - 1;
      int north = b + 1;
      bit south_bid = south >= 0 && arrive[south] && kind[south] == KIND_BID && target[south] == b;
      bit north_bid = north < RINGS && arrive[north] && kind[north] == KIND_BID && target[north] == b;
      int winner;
      int wins = 0;
      if (!south_bid && !north_bid)
        continue;
      winner = south_bid ? south : north;
      if (south_bid && !bid_refused[south])
        wins++;
      if (north_bid && !bid_refused[north])
        wins++;
      if (wins > 1)
        error($sformatf("slot %0d: buffer %0d took two flits in one cycle", s, b));
      if (south_bid && north_bid && !bid_refused[north])
        error($sformatf("slot %0d: the flit from ring %0d won buffer %0d over ring %0d", s, north, b, south));
      for (int side = 0; side < 2; side++) begin
        int r = side == 0 ? south : north;
        int serial;
        if (r < 0 || r >= RINGS || !(side == 0 ? south_bid : north_bid))
          continue;
        serial = flit_serial(arrival[r]);
        if (bid_buffered[r] && size_start[b] >= BUFFER_ENTRIES)
          error($sformatf("slot %0d: %s written to buffer %0d, which holds %0d flits", s, describe(arrival[r]),
                          b, size_start[b]));
        if (bid_refused[r])
          refused[b]++;
        else
          accepted[b]++;
        if (bid_expect.exists(serial)) begin
          if (bid_expect[serial] == EXPECT_ACCEPT && bid_refused[r])
            error($sformatf("slot %0d: %s refused by buffer %0d", s, describe(arrival[r]), b));
          if (bid_expect[serial] == EXPECT_REFUSE && !bid_refused[r])
            error($sformatf("slot %0d: %s taken by buffer %0d, which should refuse it", s,
                            describe(arrival[r]), b));
          bid_expect.delete(serial);
        end
      end
      if (strict_accept[b] && size_start[b] < BUFFER_ENTRIES && bid_refused[winner])
        error($sformatf("slot %0d: %s refused by buffer %0d holding %0d flits", s, describe(arrival[winner]),
                        b, size_start[b]));
      if (size_start[b] == 0 && (!arrive[b] || ring_ejected[b]) && !bid_straight[winner])
        error($sformatf("slot %0d: %s should go straight through to the idle ring %0d", s,
                        describe(arrival[winner]), b));
    end

    // match the other outputs to a buffer head or an inject queue
    for (int r = 0; r < RINGS; r++) begin
      if (taken[r])
        continue;
      if (!out_valid[r]) begin
        if (size_start[r] > 0) begin
          idle_run[r]++;
          if (gap_check[r] && idle_run[r] > 1)
            error($sformatf("ring_out_%0d idle for %0d cycles in a row while buffer %0d holds %0d flits",
                            r, idle_run[r], r, size_start[r]));
        end
        continue;
      end
      idle_run[r] = 0;
      if (swap_fifo[r].size() > 0 && out_flit[r] === swap_fifo[r][0]) begin
        void'(swap_fifo[r].pop_front());
        drained[r]++;
        buffer_out_at[r][cycle] = 1'b1;
        continue;
      end
      begin
        bit found = 1'b0;
        for (int k = 0; k < CLASSES; k++) begin
          if (found || inject_fifo[k].size() == 0 || out_flit[r] !== inject_fifo[k][0])
            continue;
          found = 1'b1;
          check_inject(s, k, r, out_valid, inject_count);
          void'(inject_fifo[k].pop_front());
          injected[k]++;
        end
        if (!found)
          error($sformatf("slot %0d: unexpected %s on ring_out_%0d (%s; buffer %0d front %s)", s,
                          describe(out_flit[r]), r, locate(out_flit[r]), r,
                          swap_fifo[r].size() > 0 ? describe(swap_fifo[r][0]) : "empty"));
      end
    end

    // require an inject into a free output while a queue is long
    if (inject_rate_check && enable && inject_count == 0) begin
      bit free_ring = 1'b0;
      for (int r = 0; r < RINGS; r++)
        if (!out_valid[r] && size_start[r] == 0)
          free_ring = 1'b1;
      for (int k = 0; k < CLASSES; k++)
        if (free_ring && inject_pending(k) >= BACKLOG)
          error($sformatf("slot %0d: an output was free and class %0d had %0d flits waiting, but none was injected",
                          s, k, inject_pending(k)));
    end

    // append buffered bids to their buffers
    for (int r = 0; r < RINGS; r++)
      if (arrive[r] && kind[r] == KIND_BID && bid_buffered[r])
        swap_fifo[target[r]].push_back(leave[r]);
    for (int r = 0; r < RINGS; r++)
      if (swap_fifo[r].size() == 0)
        idle_run[r] = 0;
  endfunction

  // check the ring and class of an injected flit
  function automatic void check_inject(int s, int k, int r, bit out_valid [RINGS], inout int inject_count);
    int home = flit_dest(inject_fifo[k][0]) % RINGS;
    inject_count++;
    if (inject_count > 1)
      error($sformatf("slot %0d: more than one flit injected in one cycle", s));
    if (r != home && !out_valid[home])
      error($sformatf("slot %0d: %s injected on ring %0d while its home ring %0d was free", s,
                      describe(inject_fifo[k][0]), r, home));
    for (int q = 0; q < r; q++)
      if (r != home && !out_valid[q])
        error($sformatf("slot %0d: %s injected on ring %0d while ring %0d was free", s,
                        describe(inject_fifo[k][0]), r, q));
    if (last_inject_class == k && inject_pending(1 - k) >= BACKLOG && inject_pending(k) >= BACKLOG)
      error($sformatf("slot %0d: class %0d injected twice in a row while class %0d waited", s, k, 1 - k));
    last_inject_class = k;
  endfunction

  // drive the ring inputs of slot c
  function automatic void drive_rings(int c);
    bit dropped = reset_active || c <= release_cycle + 3;
    bit idle = c > release_cycle + 3 && c <= quiet_until;
    int h = c % HISTORY;
    for (int r = 0; r < RINGS; r++) begin
      bit valid = 1'b0;
      flit_t f;

      // Drive random bits while valid is low, so that a flit taken without
      // its valid bit shows on the outputs.
      f = junk_flit();
      if (hole[r].exists(c)) begin
        hole[r].delete(c);
        if (plan[r].exists(c)) begin
          valid = 1'b1;
          f = plan[r][c];
          plan[r].delete(c);
        end
      end else if (plan[r].exists(c)) begin
        valid = 1'b1;
        f = plan[r][c];
        plan[r].delete(c);
      end else if (idle) begin
        valid = 1'b0;
      end else if (pass_full[r]) begin
        valid = 1'b1;
        f = pass_flit(r);
      end else if (mix_percent[r] > 0 && chance(mix_percent[r])) begin
        valid = 1'b1;
        f = mix_flit(r);
      end
      ring_in_valid[r] = valid;
      ring_in_flit[r] = f;
      history_valid[h][r] = valid && !dropped;
      history_flit[h][r] = f;
    end
    history_enable[h] = cfg_enable;
    history_stop[h] = cfg_stop;
  endfunction

  function automatic flit_t mix_flit(int r);
    int pick = random_below(100);
    int home_ring = cfg_stop % RINGS;
    int loop = random_below(4);
    if (pick < mix_offhome && r != home_ring && chance(10))
      return ring_flit(cfg_stop, random_below(LOOP_LIMIT + 1));
    if (pick < mix_offhome) begin
      int home;
      do
        home = random_below(RINGS);
      while (home == r);
      return ring_flit(dest_on(home), loop);
    end
    if (r == home_ring && pick < mix_offhome + mix_here)
      return ring_flit(cfg_stop, loop);
    if (r == home_ring && pick < mix_offhome + mix_here + mix_near)
      return ring_flit(cfg_stop ^ (4 << random_below(4)), loop);
    return ring_flit(dest_on(r), loop);
  endfunction

  // eject side of the tile
  function automatic void tile_eject_step();
    logic  valid = tile_eject_valid;
    flit_t f = tile_eject_flit;
    bit    ready;
    bit    taken;

    case (eject_mode)
      AGENT_ALWAYS: ready = 1'b1;
      AGENT_RANDOM: ready = chance(eject_percent);
      AGENT_EVERY: ready = cycle % eject_every == 0;
      default: ready = 1'b0;
    endcase
    tile_eject_ready = ready;
    if (!scoring()) begin
      eject_valid_before = 1'b0;
      eject_taken_before = 1'b0;
      return;
    end

    if (valid !== 1'b0 && valid !== 1'b1)
      error("tile_eject_valid is unknown");
    if (eject_valid_before === 1'b1 && !eject_taken_before && (valid !== 1'b1 || f !== eject_flit_before))
      error("tile_eject_valid fell or its flit changed before the tile took it");
    if (valid === 1'b1) begin
      if (eject_fifo.size() == 0)
        error($sformatf("tile_eject offers %s, which never ejected", describe(f)));
      else if (f !== eject_fifo[0])
        error($sformatf("tile_eject offers %s, expected the oldest ejected flit %s", describe(f),
                        describe(eject_fifo[0])));
    end
    taken = ready && valid === 1'b1;
    if (taken) begin
      if (eject_fifo.size() > 0)
        void'(eject_fifo.pop_front());
      eject_taken++;
      last_take_cycle = cycle;
    end
    eject_valid_before = valid;
    eject_flit_before = f;
    eject_taken_before = taken;
  endfunction

  // inject side of the tile
  function automatic void tile_inject_step();
    for (int k = 0; k < CLASSES; k++) begin
      logic ready = tile_inject_ready[k];
      int   held = inject_accepted[k] - injected[k];

      if (scoring()) begin
        if (ready !== 1'b0 && ready !== 1'b1)
          error($sformatf("tile_inject_ready[%0d] is unknown", k));
        if (ready === 1'b1)
          inject_seen_ready[k] = 1'b1;
        if (inject_strict[k] && inject_seen_ready[k] && ready !== (held < QUEUE_ENTRIES))
          error($sformatf("tile_inject_ready[%0d] is %b with %0d flits queued", k, ready, held));
        if (ready === 1'b1 && held >= QUEUE_ENTRIES + 3)
          error($sformatf("tile_inject_ready[%0d] is high with %0d flits queued", k, held));
      end

      if (!inject_holding[k]) begin
        bit present;
        case (inject_mode[k])
          AGENT_ALWAYS: present = 1'b1;
          AGENT_RANDOM: present = chance(inject_percent[k]);
          AGENT_COUNT: present = inject_remaining[k] > 0;
          default: present = 1'b0;
        endcase
        if (present) begin
          inject_current[k] = make_flit(other_stop(), k, 0, cfg_stop);
          inject_holding[k] = 1'b1;
          if (inject_mode[k] == AGENT_COUNT)
            inject_remaining[k]--;
        end
      end
      tile_inject_valid[k] = inject_holding[k];
      tile_inject_flit[k * FLIT_BITS +: FLIT_BITS] = inject_holding[k] ? inject_current[k] : junk_flit();

      if (inject_holding[k] && ready === 1'b1) begin
        inject_fifo[k].push_back(inject_current[k]);
        inject_accepted[k]++;
        inject_holding[k] = 1'b0;
      end
    end
  endfunction

  function automatic void finish_run();
    if (finished)
      return;
    finished = 1'b1;
    $display("swap buffers: accepted %0d %0d %0d %0d, refused %0d %0d %0d %0d, straight %0d %0d %0d %0d",
             accepted[0], accepted[1], accepted[2], accepted[3], refused[0], refused[1], refused[2], refused[3],
             straight[0], straight[1], straight[2], straight[3]);
    $display("flits: %0d exchanges, %0d ejected, %0d deflected, %0d taken by the tile, %0d and %0d injected",
             exchanges, ejected, deflected, eject_taken, injected[0], injected[1]);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  endfunction

  // waits
  task automatic wait_cycles(int n);
    repeat (n) @(negedge clk);
  endtask

  task automatic wait_until(int c);
    while (cycle < c)
      @(negedge clk);
  endtask

  // register port, four-phase
  task automatic reg_access(bit write, logic [11:0] addr, logic [31:0] wdata, output logic [31:0] rdata);
    int waited = 0;
    rdata = '0;
    @(negedge reg_clk);
    while (reg_ack !== 1'b0 && waited < 100) begin
      @(negedge reg_clk);
      waited++;
    end
    reg_write = write;
    reg_addr = addr;
    reg_wdata = wdata;
    reg_req = 1'b1;
    waited = 0;
    do begin
      @(negedge reg_clk);
      waited++;
    end while (reg_ack !== 1'b1 && waited < 300);
    if (reg_ack !== 1'b1)
      error($sformatf("no reg_ack for the %s of 0x%03x", write ? "write" : "read", addr));
    rdata = reg_rdata;
    reg_req = 1'b0;
    waited = 0;
    while (reg_ack !== 1'b0 && waited < 300) begin
      @(negedge reg_clk);
      waited++;
    end
    if (reg_ack !== 1'b0)
      error("reg_ack stays high after reg_req fell");
  endtask

  task automatic write_register(logic [11:0] addr, logic [31:0] data);
    logic [31:0] unused;
    reg_access(1'b1, addr, data, unused);
  endtask

  task automatic expect_register(logic [11:0] addr, logic [31:0] value, string label);
    logic [31:0] data;
    reg_access(1'b0, addr, 32'd0, data);
    if (data !== value)
      error($sformatf("%s: register 0x%03x reads 0x%08x, expected 0x%08x", label, addr, data, value));
    else
      $display("%0t cycle %0d: %s: register 0x%03x reads 0x%08x", $time, cycle, label, addr, data);
  endtask

  // program the stop while the rings are idle
  task automatic configure(int stop, bit enable, int loop_threshold, int starvation_threshold);
    write_register(ADDR_LOOP_THRESHOLD, 32'(loop_threshold));
    write_register(ADDR_STARVATION_THRESHOLD, 32'(starvation_threshold));
    set_control(stop, enable);
  endtask

  task automatic set_control(int stop, bit enable);
    write_register(ADDR_CONTROL, 32'((stop << 8) | int'(enable)));
    wait_cycles(4);
    cfg_stop = stop;
    cfg_enable = enable;
    $display("%0t cycle %0d: stop %0d, enable %0b", $time, cycle, stop, enable);
  endtask

  // drop what the bench expects from before a core reset
  function automatic void forget_traffic();
    for (int r = 0; r < RINGS; r++) begin
      swap_fifo[r].delete();
      plan[r].delete();
      hole[r].delete();
      idle_run[r] = 0;
    end
    eject_fifo.delete();
    bid_expect.delete();
    for (int k = 0; k < CLASSES; k++) begin
      inject_fifo[k].delete();
      inject_accepted[k] = 0;
      injected[k] = 0;
      inject_seen_ready[k] = 1'b0;
    end
    ejected = 0;
    eject_taken = 0;
    last_inject_class = -1;
    cfg_stop = 0;
    cfg_enable = 1'b0;
  endfunction

  // core reset in mid-traffic
  task automatic core_reset(int low_cycles);
    @(negedge clk);
    #(period_ns * 0.3);
    rst_n = 1'b0;
    reset_active = 1'b1;
    reset_assert_time = $realtime;
    score_from = 1 << 30;
    $display("%0t cycle %0d: core reset asserted", $time, cycle);
    wait_cycles(low_cycles);
    #(period_ns * 0.3);
    rst_n = 1'b1;
    release_cycle = cycle;
    reset_release_time = $realtime;

    // Leave the slots after the drop window empty, because the interface
    // does not fix the cycle in which the stop takes flits again.
    quiet_until = cycle + 7;
    forget_traffic();
    reset_active = 1'b0;
    score_from = cycle;
    $display("%0t cycle %0d: core reset released", $time, cycle);
    wait_cycles(10);
  endtask

  // both resets from power on, the register side first
  task automatic power_on();
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    reset_active = 1'b1;
    reset_assert_time = 0.0;
    repeat (10) @(negedge reg_clk);
    reg_rst_n = 1'b1;
    repeat (2) @(negedge reg_clk);
    @(negedge clk);
    #(period_ns * 0.3);
    rst_n = 1'b1;
    release_cycle = cycle;
    reset_release_time = $realtime;
    quiet_until = cycle + 7;
    forget_traffic();
    reset_active = 1'b0;
    score_from = cycle;
    wait_cycles(10);
  endtask

  // let every flit reach its end
  task automatic settle(string label, int limit);
    int start = cycle;
    bit busy;
    for (int r = 0; r < RINGS; r++) begin
      pass_full[r] = 1'b0;
      mix_percent[r] = 0;
    end
    do begin
      wait_cycles(1);
      busy = eject_fifo.size() > 0 || inject_fifo[0].size() > 0 || inject_fifo[1].size() > 0 ||
             inject_holding[0] || inject_holding[1];
      for (int r = 0; r < RINGS; r++)
        if (swap_fifo[r].size() > 0 || plan[r].size() > 0)
          busy = 1'b1;
    end while (busy && cycle - start < limit);
    wait_cycles(6);
    if (busy) begin
      error($sformatf("%s: flits still held after %0d cycles", label, cycle - start));
      for (int r = 0; r < RINGS; r++)
        if (swap_fifo[r].size() > 0)
          error($sformatf("%s: buffer %0d still holds %0d flits, oldest %s", label, r, swap_fifo[r].size(),
                          describe(swap_fifo[r][0])));
      if (eject_fifo.size() > 0)
        error($sformatf("%s: %0d ejected flits never reached the tile, oldest %s", label, eject_fifo.size(),
                        describe(eject_fifo[0])));
      for (int k = 0; k < CLASSES; k++)
        if (inject_fifo[k].size() > 0)
          error($sformatf("%s: %0d flits of class %0d never injected, oldest %s", label, inject_fifo[k].size(),
                          k, describe(inject_fifo[k][0])));
    end
    $display("%0t cycle %0d: %s settled", $time, cycle, label);
  endtask

  // plan flits that pass on ring r in slots first to last
  function automatic void hold_ring(int r, int first, int last);
    for (int c = first; c <= last; c++)
      plan[r][c] = pass_flit(r);
  endfunction

  // pick a ring that feeds buffer b
  function automatic int feeder(int b, int i);
    if (b == 0)
      return 1;
    if (b == RINGS - 1)
      return RINGS - 2;
    return i % 2 == 0 ? b - 1 : b + 1;
  endfunction

  function automatic void clear_counts();
    for (int r = 0; r < RINGS; r++) begin
      accepted[r] = 0;
      refused[r] = 0;
      straight[r] = 0;
      drained[r] = 0;
    end
  endfunction

  // Fill buffer b behind a full ring and drain it in order. In the first
  // contests slots a bid arrives from each side, and the lower ring must win.
  task automatic fill_and_drain(int b, int contests);
    int offers = BUFFER_ENTRIES + 5;
    int first = cycle + 6;
    int release_slot;
    int drain_start;
    int contested = 0;

    $display("%0t cycle %0d: filling buffer %0d", $time, cycle, b);
    clear_counts();
    hold_ring(b, first - 2, first + offers + 8);
    strict_accept[b] = 1'b1;
    for (int i = 0; i < offers; i++) begin
      int side = feeder(b, i);
      plan[side][first + i] = ring_flit(dest_on(b), random_below(3));
      if (i < contests && b > 0 && b < RINGS - 1) begin
        flit_t loser = ring_flit(dest_on(b), random_below(3));
        plan[b + 1][first + i] = loser;
        plan[b - 1][first + i] = ring_flit(dest_on(b), random_below(3));
        bid_expect[flit_serial(loser)] = EXPECT_REFUSE;
        contested++;
      end
    end
    wait_until(first + offers + 6);
    strict_accept[b] = 1'b0;
    if (accepted[b] != BUFFER_ENTRIES || refused[b] != offers - BUFFER_ENTRIES + contested)
      error($sformatf("buffer %0d took %0d of %0d flits and refused %0d, expected %0d and %0d", b, accepted[b],
                      offers + contested, refused[b], BUFFER_ENTRIES, offers - BUFFER_ENTRIES + contested));
    else
      $display("%0t cycle %0d: buffer %0d full with %0d flits, %0d refused", $time, cycle, b, accepted[b],
               refused[b]);

    // send the head register in the first two free cycles
    release_slot = first + offers + 9;
    gap_check[b] = 1'b1;
    wait_until(release_slot + 5);
    if (!buffer_out_at[b].exists(release_slot + 3) || !buffer_out_at[b].exists(release_slot + 4))
      error($sformatf("buffer %0d did not send its head register in cycles %0d and %0d", b, release_slot + 3,
                      release_slot + 4));
    drain_start = cycle;
    while (swap_fifo[b].size() > 0 && cycle - drain_start < 3 * BUFFER_ENTRIES)
      wait_cycles(1);
    gap_check[b] = 1'b0;
    if (swap_fifo[b].size() > 0)
      error($sformatf("buffer %0d still holds %0d flits after the drain", b, swap_fifo[b].size()));
    else
      $display("%0t cycle %0d: buffer %0d drained %0d flits in order", $time, cycle, b, drained[b]);
    buffer_out_at[b].delete();
  endtask

  // swap into buffer b while its ring is busy part of the time
  task automatic churn(int b, int slots, int busy_percent, int offer_percent);
    int first = cycle + 4;
    $display("%0t cycle %0d: churning buffer %0d", $time, cycle, b);
    clear_counts();
    for (int i = 0; i < slots; i++) begin
      if (chance(busy_percent))
        plan[b][first + i] = pass_flit(b);
      if (chance(offer_percent))
        plan[feeder(b, random_below(2))][first + i] = ring_flit(dest_on(b), random_below(3));
      if (b > 0 && b < RINGS - 1 && chance(10)) begin
        plan[b - 1][first + i] = ring_flit(dest_on(b), random_below(3));
        plan[b + 1][first + i] = ring_flit(dest_on(b), random_below(3));
      end
    end
    wait_until(first + slots + 3);
    settle($sformatf("churn of buffer %0d", b), 400);
    $display("%0t cycle %0d: buffer %0d took %0d, refused %0d, sent %0d straight through", $time, cycle, b,
             accepted[b], refused[b], straight[b]);
    if (accepted[b] < slots / 4)
      error($sformatf("buffer %0d took only %0d flits", b, accepted[b]));
  endtask

  // fill and drain every buffer through its head register and memory
  task automatic test_buffer_fill();
    power_on();
    configure(45, 1'b1, 15, 16'hffff);
    for (int b = 0; b < RINGS; b++)
      fill_and_drain(b, b == 1 || b == 2 ? 4 : 0);
    for (int b = RINGS - 1; b >= 0; b--)
      fill_and_drain(b, 0);
    for (int b = 0; b < RINGS; b++)
      churn(b, 300, 55, 75);
    settle("buffer fill", 400);
  endtask

  // run random traffic on every ring with a slow tile
  task automatic test_buffer_mix();
    int stops [2] = '{22, 51};
    power_on();
    configure(stops[(seed - 1) % 2], 1'b1, 15, 16'hffff);
    eject_mode = AGENT_RANDOM;
    eject_percent = 60;
    for (int k = 0; k < CLASSES; k++) begin
      inject_mode[k] = AGENT_RANDOM;
      inject_percent[k] = 25;
    end
    for (int round = 0; round < 5; round++) begin
      $display("%0t cycle %0d: mixed traffic, round %0d", $time, cycle, round);
      for (int r = 0; r < RINGS; r++)
        mix_percent[r] = 60 + random_below(35);
      mix_offhome = 30 + 10 * round;
      wait_cycles(500);
      for (int r = 0; r < RINGS; r++)
        mix_percent[r] = 0;
      wait_cycles(60);
    end
    for (int k = 0; k < CLASSES; k++)
      inject_mode[k] = AGENT_IDLE;
    eject_mode = AGENT_ALWAYS;
    settle("mixed traffic", 600);
  endtask

  // make and claim one reservation in buffer b from ring side
  task automatic reservation_case(int b, int side, int threshold, bit reset_after);
    int first;
    int slot;
    flit_t below;
    flit_t owner;
    flit_t other;

    $display("%0t cycle %0d: loop threshold %0d, buffer %0d fed from ring %0d", $time, cycle, threshold, b, side);
    clear_counts();
    pass_full[b] = 1'b1;
    first = cycle + 6;
    strict_accept[b] = 1'b1;
    for (int i = 0; i < BUFFER_ENTRIES; i++)
      plan[side][first + i] = ring_flit(dest_on(b), 0);
    wait_until(first + BUFFER_ENTRIES + 4);
    strict_accept[b] = 1'b0;
    if (accepted[b] != BUFFER_ENTRIES)
      error($sformatf("buffer %0d took %0d flits, expected %0d", b, accepted[b], BUFFER_ENTRIES));

    // refuse just below the threshold without a reservation
    below = ring_flit(dest_on(b), threshold - 1);
    bid_expect[flit_serial(below)] = EXPECT_REFUSE;
    plan[side][cycle + 3] = below;
    wait_cycles(8);
    expect_register(ADDR_STATUS, 32'h0, $sformatf("status after a refusal at loop %0d", threshold - 1));

    // refuse at the threshold and hold a reservation
    owner = ring_flit(dest_on(b), threshold);
    bid_expect[flit_serial(owner)] = EXPECT_REFUSE;
    plan[side][cycle + 3] = owner;
    wait_cycles(8);
    expect_register(ADDR_STATUS, 32'(1 << (4 + b)), $sformatf("status after a refusal at loop %0d", threshold));

    if (reset_after) begin
      core_reset(12);
      pass_full[b] = 1'b0;
      expect_register(ADDR_STATUS, 32'h0, "status after core reset");
      expect_register(ADDR_LOOP_THRESHOLD, 32'd8, "loop threshold after core reset");
      expect_register(ADDR_CONTROL, 32'h0, "control after core reset");
      configure(46, 1'b1, 15, 16'hffff);
      wait_cycles(20);
      return;
    end

    // keep one free entry for the owner
    slot = cycle + 4;
    hole[b][slot] = 1'b1;
    other = ring_flit(dest_on(b), 0);
    bid_expect[flit_serial(other)] = EXPECT_REFUSE;
    plan[side][slot + 5] = other;
    bid_expect[flit_serial(owner)] = EXPECT_ACCEPT;
    plan[side][slot + 7] = owner;
    wait_until(slot + 12);
    if (bid_expect.exists(flit_serial(owner)) || bid_expect.exists(flit_serial(other)))
      error("the reservation bids never reached the buffer");
    expect_register(ADDR_STATUS, 32'h0, "status after the owner was written");

    // drain with the owner last
    pass_full[b] = 1'b0;
    settle($sformatf("buffer %0d after the reservation", b), 3 * BUFFER_ENTRIES);
  endtask

  // compare loop counts just below and at each threshold
  task automatic test_threshold();
    int thresholds [7] = '{8, 1, 15, 6, 11, 3, 12};
    int buffers [7] = '{1, 2, 2, 1, 0, 3, 1};
    int sides [7] = '{0, 3, 1, 2, 1, 2, 2};
    power_on();
    expect_register(ADDR_LOOP_THRESHOLD, 32'd8, "loop threshold after power on");
    set_control(46, 1'b1);
    write_register(ADDR_STARVATION_THRESHOLD, 32'hffff);

    // keep the reset value for the first case, and reset in the third
    for (int i = 0; i < 7; i++) begin
      if (i > 0)
        write_register(ADDR_LOOP_THRESHOLD, 32'(thresholds[i]));
      reservation_case(buffers[i], sides[i], thresholds[i], i == 2);
    end
    settle("threshold", 300);
  endtask

  // fill both inject queues while the stop is disabled
  task automatic fill_inject(string label);
    int start = cycle;
    for (int k = 0; k < CLASSES; k++) begin
      inject_mode[k] = AGENT_ALWAYS;
      inject_strict[k] = 1'b1;
    end
    while ((tile_inject_ready[0] !== 1'b0 || tile_inject_ready[1] !== 1'b0 || cycle - start < 20) &&
           cycle - start < 600)
      wait_cycles(1);
    wait_cycles(30);
    for (int k = 0; k < CLASSES; k++) begin
      if (inject_accepted[k] - injected[k] != QUEUE_ENTRIES)
        error($sformatf("%s: class %0d holds %0d flits when ready stays low, expected %0d", label, k,
                        inject_accepted[k] - injected[k], QUEUE_ENTRIES));
      inject_strict[k] = 1'b0;
    end
    $display("%0t cycle %0d: %s: inject queues hold %0d and %0d flits", $time, cycle, label,
             inject_accepted[0] - injected[0], inject_accepted[1] - injected[1]);
  endtask

  // fill the inject queues to 128 and drain them, with a reset between
  task automatic test_inject_fill();
    power_on();
    configure(9, 1'b0, 15, 16'hffff);
    fill_inject("first fill");

    // enable for round-robin injects on idle rings
    set_control(9, 1'b1);
    inject_rate_check = 1'b1;
    inject_mode[1] = AGENT_RANDOM;
    inject_percent[1] = 50;
    wait_cycles(400);
    for (int k = 0; k < CLASSES; k++)
      if (inject_accepted[k] < QUEUE_ENTRIES + 60)
        error($sformatf("class %0d took only %0d flits after the stop began to inject", k,
                        inject_accepted[k] - QUEUE_ENTRIES));

    // busy some rings to move injects to the lowest free one
    for (int r = 0; r < RINGS; r++)
      mix_percent[r] = r == 1 || r == 3 ? 70 : 40;
    mix_offhome = 0;
    mix_here = 0;
    mix_near = 0;
    wait_cycles(300);
    for (int r = 0; r < RINGS; r++)
      mix_percent[r] = 0;
    inject_rate_check = 1'b0;
    wait_cycles(10);

    // disable and fill again
    set_control(9, 1'b0);
    wait_cycles(8);
    fill_inject("second fill");

    // reset with both queues full
    core_reset(10);
    configure(9, 1'b0, 15, 16'hffff);
    fill_inject("fill after reset");
    set_control(9, 1'b1);
    inject_rate_check = 1'b1;
    for (int k = 0; k < CLASSES; k++)
      inject_mode[k] = AGENT_IDLE;
    settle("inject fill", 800);
    inject_rate_check = 1'b0;
    expect_register(ADDR_INJECT_COUNT, 32'(injected[0] + injected[1]), "inject count");
  endtask

  // push and pop unevenly so that both bank orders occur
  task automatic test_inject_banks();
    power_on();
    configure(34, 1'b1, 15, 16'hffff);
    mix_offhome = 0;
    mix_here = 0;
    mix_near = 0;
    for (int round = 0; round < 6; round++) begin
      $display("%0t cycle %0d: inject round %0d", $time, cycle, round);
      inject_mode[0] = AGENT_RANDOM;
      inject_percent[0] = 40 + 10 * round;
      inject_mode[1] = round % 2 == 0 ? AGENT_RANDOM : AGENT_ALWAYS;
      inject_percent[1] = 30 + 7 * round;
      for (int r = 0; r < RINGS; r++)
        mix_percent[r] = random_below(4) * 20;
      wait_cycles(150);

      // hold every ring so that the queues fill
      for (int r = 0; r < RINGS; r++)
        pass_full[r] = 1'b1;
      wait_cycles(60 + 23 * round);
      for (int r = 0; r < RINGS; r++) begin
        pass_full[r] = 1'b0;
        mix_percent[r] = 0;
      end
      wait_cycles(4);
      inject_rate_check = 1'b1;
      wait_cycles(120);
      inject_rate_check = 1'b0;
    end
    for (int k = 0; k < CLASSES; k++)
      inject_mode[k] = AGENT_IDLE;
    settle("inject banks", 800);
  endtask

  // send flits for this stop on its home ring
  function automatic void send_here(int first, int count, int percent);
    int home = cfg_stop % RINGS;
    for (int i = 0; i < count; i++)
      if (chance(percent))
        plan[home][first + i] = ring_flit(cfg_stop, random_below(14));
  endfunction

  // fill the eject queue while the tile is stalled
  task automatic eject_fill_case(string label, int count);
    int first = cycle + 4;
    int ejects_before = ejected;
    int deflects_before = deflected;
    eject_mode = AGENT_IDLE;
    send_here(first, count, 100);
    wait_until(first + count + 8);
    if (ejected - ejects_before != (count < QUEUE_ENTRIES ? count : QUEUE_ENTRIES) ||
        deflected - deflects_before != (count < QUEUE_ENTRIES ? 0 : count - QUEUE_ENTRIES))
      error($sformatf("%s: %0d ejected and %0d deflected of %0d", label, ejected - ejects_before,
                      deflected - deflects_before, count));
    else
      $display("%0t cycle %0d: %s: %0d ejected, %0d deflected", $time, cycle, label, ejected - ejects_before,
               deflected - deflects_before);
    wait_cycles(20);
  endtask

  task automatic test_eject_fill();
    int first;
    power_on();
    configure(27, 1'b1, 15, 16'hffff);
    eject_fill_case("full queue", QUEUE_ENTRIES + 12);

    // drain while a flit arrives in every cycle
    eject_mode = AGENT_ALWAYS;
    first = cycle + 2;
    send_here(first, 200, 100);
    wait_until(first + 210);
    settle("eject drain", 400);

    // fill to an odd count, then take at random
    eject_fill_case("odd fill", 77);
    eject_mode = AGENT_RANDOM;
    eject_percent = 50;
    first = cycle + 2;
    send_here(first, 400, 70);
    wait_until(first + 410);
    eject_mode = AGENT_ALWAYS;
    settle("random takes", 400);

    // take slowly while the queue fills up
    eject_mode = AGENT_EVERY;
    eject_every = 3;
    first = cycle + 2;
    send_here(first, 300, 100);
    wait_until(first + 310);
    eject_mode = AGENT_ALWAYS;
    settle("slow takes", 400);

    // reset with the queue part full
    eject_fill_case("fill before reset", 93);
    core_reset(9);
    configure(27, 1'b1, 15, 16'hffff);
    expect_register(ADDR_EJECT_COUNT, 32'd0, "eject count after reset");
    eject_fill_case("full queue after reset", QUEUE_ENTRIES + 3);
    eject_mode = AGENT_EVERY;
    eject_every = 2;
    first = cycle + 2;
    send_here(first, 150, 100);
    wait_until(first + 160);
    eject_mode = AGENT_ALWAYS;
    settle("eject fill", 400);
  endtask

  // load the buffers and queues for a reset in mid-traffic
  task automatic load_everything(int extra);
    int first;
    configure(38, 1'b0, 15, 16'hffff);
    inject_mode[0] = AGENT_ALWAYS;
    inject_mode[1] = AGENT_COUNT;
    inject_remaining[1] = 211 - extra;
    wait_cycles(140);
    set_control(38, 1'b1);
    wait_cycles(17 + extra);

    // hold every ring so that injects wait
    for (int r = 0; r < RINGS; r++)
      pass_full[r] = 1'b1;
    eject_mode = AGENT_IDLE;
    first = cycle + 4;
    for (int i = 0; i < 45 + extra; i++)
      plan[2][first + i] = ring_flit(cfg_stop, random_below(3));

    // fill buffers 1 and 2 behind full rings
    for (int i = 0; i < 37 + extra; i++)
      plan[0][first + 50 + i] = ring_flit(dest_on(1 + random_below(3)), 0);
    for (int i = 0; i < 23 + extra; i++)
      plan[3][first + 50 + i] = ring_flit(dest_on(random_below(3)), 0);
    wait_until(first + 95 + extra);
    $display("%0t cycle %0d: buffers hold %0d %0d %0d %0d, eject queue %0d, inject queues %0d and %0d", $time,
             cycle, swap_fifo[0].size(), swap_fifo[1].size(), swap_fifo[2].size(), swap_fifo[3].size(),
             eject_fifo.size(), inject_fifo[0].size(), inject_fifo[1].size());

    // drain part way, so that reads are in flight at the reset
    pass_full[1] = 1'b0;
    pass_full[2] = 1'b0;
    eject_mode = AGENT_RANDOM;
    eject_percent = 50;
    wait_cycles(9 + extra);
  endtask

  task automatic check_empty_after_reset(string label);
    int start = cycle;
    expect_register(ADDR_CONTROL, 32'h0, $sformatf("%s: control", label));
    expect_register(ADDR_STATUS, 32'h0, $sformatf("%s: status", label));
    expect_register(ADDR_INJECT_COUNT, 32'h0, $sformatf("%s: inject count", label));
    expect_register(ADDR_EJECT_COUNT, 32'h0, $sformatf("%s: eject count", label));
    set_control(38, 1'b1);
    wait_cycles(30);
  endtask

  task automatic test_core_reset();
    power_on();
    for (int round = 0; round < 2; round++) begin
      load_everything(round);
      core_reset(8 + round);
      for (int r = 0; r < RINGS; r++)
        pass_full[r] = 1'b0;
      check_empty_after_reset($sformatf("reset %0d", round));
      for (int k = 0; k < CLASSES; k++)
        inject_mode[k] = AGENT_IDLE;
      eject_mode = AGENT_ALWAYS;
      settle($sformatf("after reset %0d", round), 600);

      // run every buffer and queue from its reset state
      for (int b = 0; b < RINGS; b++)
        fill_and_drain(b, 0);
      eject_fill_case($sformatf("eject queue after reset %0d", round), QUEUE_ENTRIES + 2);
      eject_mode = AGENT_ALWAYS;
      settle($sformatf("eject drain after reset %0d", round), 400);
      set_control(38, 1'b0);
      wait_cycles(8);
      fill_inject($sformatf("inject queues after reset %0d", round));
      set_control(38, 1'b1);
      for (int k = 0; k < CLASSES; k++)
        inject_mode[k] = AGENT_IDLE;
      settle($sformatf("inject drain after reset %0d", round), 800);
    end
  endtask

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    random_state ^= 64'(seed) * 64'h0000_0100_0000_01b3;
    $display("test %s, seed %0d, clk period %0.3f ns", test_name, seed, period_ns);
    case (test_name)
      "buffer_fill": test_buffer_fill();
      "buffer_mix": test_buffer_mix();
      "threshold": test_threshold();
      "inject_fill": test_inject_fill();
      "inject_banks": test_inject_banks();
      "eject_fill": test_eject_fill();
      "core_reset": test_core_reset();
      default: error($sformatf("unknown test %s", test_name));
    endcase
    wait_cycles(8);
    finish_run();
  end

endmodule
