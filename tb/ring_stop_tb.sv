// Hartland-RS top-level testbench

`timescale 1ns / 1ps

module ring_stop_tb;

  import ring_stop_model::*;

  localparam int LAP = 192;
  localparam int RETURN_DELAY = LAP - 3;
  localparam int TOKEN_RETURN = 126;
  localparam int HISTORY = 64;
  localparam int WATCHDOG_CYCLES = 24000;

  localparam int MODE_IDLE = 0;
  localparam int MODE_NEUTRAL = 1;
  localparam int MODE_RANDOM = 2;
  localparam int MODE_HERE = 3;
  localparam int MODE_WANT = 4;
  localparam int MODE_MIX = 5;
  localparam int MODE_CONTROL = 6;

  localparam int AGENT_IDLE = 0;
  localparam int AGENT_ALWAYS = 1;
  localparam int AGENT_RANDOM = 2;
  localparam int AGENT_COUNT = 3;
  localparam int AGENT_EVERY = 4;

  localparam int TOKENS_NONE = 0;
  localparam int TOKENS_RANDOM = 1;
  localparam int TOKENS_EVERY = 2;

  // run options
  string test_name = "workload";
  int    seed = 1;
  int    trace_serial = -1;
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

  // throttle ports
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

  // scan is held off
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

  stop_model model;

  // random numbers, independent of the simulator's own
  longint unsigned random_state = 64'h9e37_79b9_7f4a_7c15;

  function automatic int unsigned random_word();
    random_state ^= random_state >> 12;
    random_state ^= random_state << 25;
    random_state ^= random_state >> 27;
    return 32'((random_state * 64'h2545_f491_4f6c_dd1d) >> 32);
  endfunction

  function automatic int random_below(int limit);
    return int'(random_word() % 32'(limit));
  endfunction

  function automatic bit chance(int percent);
    return random_below(100) < percent;
  endfunction

  // Idle inputs carry random bits, so that a flit taken without its valid
  // bit shows on the outputs. They have a generator of their own, which
  // leaves the traffic of every test as it was.
  longint unsigned junk_state = 64'h2545_f491_4f6c_dd1d;

  function automatic flit_t junk_flit();
    flit_t f;
    for (int i = 0; i < FLIT_BITS; i += 32) begin
      junk_state ^= junk_state >> 12;
      junk_state ^= junk_state << 25;
      junk_state ^= junk_state >> 27;
      f[i +: 32] = 32'((junk_state * 64'h2545_f491_4f6c_dd1d) >> 32);
    end
    return f;
  endfunction

  // run state
  int cycle = -1;
  int judge_from = 4;
  int stop_id = 0;
  int errors = 0;
  bit finished = 1'b0;

  // core reset timeline: asserted in cycle reset_assert, released in cycle reset_release
  int reset_assert = -100;
  int reset_release = -90;
  bit core_in_reset = 1'b0;
  bit reset_quiet = 1'b0;
  bit config_busy = 1'b0;
  int resets_done = 0;
  int reg_resets_done = 0;

  // traffic from the other 63 stops
  int  ring_mode [RINGS];
  int  want_ring [RINGS];
  int  fill_percent [RINGS];
  int  here_percent = 10;
  int  offhome_percent = 40;
  int  near_percent = 0;
  int  loop_max = 2;
  int  exchange_percent = 0;

  // insertion against inject under the throttle, slot by slot
  bit  agreement_watch = 1'b0;
  int  agreement_checked = 0;
  int  agreement_skipped = 0;

  // flits followed through a CONTROL write, by serial
  bit  control_watch = 1'b0;
  int  control_stops [2];
  bit  control_here [STOPS];
  int  control_probe = -1;

  // a second stop whose flits the tile may receive while CONTROL changes
  int  stop_also = -1;
  int  control_slot [int];
  int  control_ring [int];
  int  control_loop [int];
  bit  control_left [int];
  bit  control_ejected [int];

  // The directed cases count ejects and deflects exactly, so a flit that
  // deflects there leaves the bench instead of coming back a lap later.
  bit  lap_returns = 1'b1;

  typedef struct {
    int    due;
    flit_t flit;
  } lap_entry_t;

  lap_entry_t lap [RINGS][$];
  int         last_arrival_cycle = -100;
  flit_t      directed_flit [RINGS][int];
  bit         directed_hole [RINGS][int];
  bit         held [int];
  flit_t      held_flit [int];
  int         held_cycle [int];
  int         next_serial = 1;
  int         next_tag [STOPS];

  // tokens from the other stops
  int token_mode = TOKENS_NONE;
  int token_percent = 0;
  int token_every_stop = 7;
  int token_every_hops = 5;
  int own_token_percent = 0;
  int directed_token_stop [int];
  int directed_token_hops [int];
  int token_lap_due [$];
  int token_lap_stop [$];
  int own_tokens_seen = 0;
  int first_own_token = -1;

  // tile agents
  int    inject_mode [CLASSES];
  int    inject_percent [CLASSES];
  int    inject_remaining [CLASSES];
  bit    inject_holding [CLASSES];
  flit_t inject_current [CLASSES];
  int    inject_waited [CLASSES];
  int    inject_accepted_total [CLASSES];
  logic  inject_ready_sampled [CLASSES];
  bit    inject_ready_exact [CLASSES];
  bit    inject_ready_seen [CLASSES];
  int    tile_tag = 0;
  int    eject_mode = AGENT_ALWAYS;
  int    eject_percent = 100;
  int    eject_every = 1;
  int    eject_remaining = 0;
  int    eject_taken_total = 0;
  logic  eject_valid_before = 1'b0;
  flit_t eject_flit_before = '0;
  bit    eject_taken_before = 1'b0;

  // per-cycle history
  bit    arrive_valid_history [HISTORY][RINGS];
  flit_t arrive_flit_history [HISTORY][RINGS];
  bit    token_valid_history [HISTORY];
  int    token_stop_history [HISTORY];
  int    token_hops_history [HISTORY];
  logic  token_out_valid_history [HISTORY];
  logic [5:0] token_out_stop_history [HISTORY];
  logic [5:0] token_out_hops_history [HISTORY];

  // figures
  longint ring_flits_total = 0;
  longint eject_flits_total = 0;

  // register host
  int reg_accesses = 0;
  bit reg_busy = 1'b0;

  initial begin
    for (int r = 0; r < RINGS; r++) begin
      ring_in_valid[r] = 1'b0;
      ring_in_flit[r] = '0;
      ring_mode[r] = MODE_IDLE;
      want_ring[r] = r;
      fill_percent[r] = 0;
    end
    for (int k = 0; k < CLASSES; k++) begin
      inject_mode[k] = AGENT_IDLE;
      inject_percent[k] = 0;
      inject_remaining[k] = 0;
      inject_holding[k] = 1'b0;
      inject_current[k] = '0;
      inject_waited[k] = 0;
      inject_accepted_total[k] = 0;
      inject_ready_sampled[k] = 1'b0;
      inject_ready_exact[k] = 1'b0;
      inject_ready_seen[k] = 1'b0;
    end
    // start the sources' tags apart, so that every tag bit changes in a run
    for (int i = 0; i < STOPS; i++)
      next_tag[i] = (i * 397) % 1024;
    for (int i = 0; i < HISTORY; i++) begin
      token_valid_history[i] = 1'b0;
      token_stop_history[i] = 0;
      token_hops_history[i] = 0;
      token_out_valid_history[i] = 1'b0;
      token_out_stop_history[i] = '0;
      token_out_hops_history[i] = '0;
      for (int r = 0; r < RINGS; r++) begin
        arrive_valid_history[i][r] = 1'b0;
        arrive_flit_history[i][r] = '0;
      end
    end
  end

  // clocks
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    #3.3;
    forever #(reg_period_ns / 2.0) reg_clk = ~reg_clk;
  end

  function automatic void error(string message);
    errors++;
    if (errors <= 20)
      $display("ERROR %0t cycle %0d: %s", $time, cycle, message);
  endfunction

  function automatic int total_errors();
    return errors + (model == null ? 0 : model.errors);
  endfunction

  // flits
  function automatic flit_t make_flit(int dest, int cls, int loop, int source, int tag);
    flit_t f;
    f[5:0] = 6'(dest);
    f[7:6] = 2'(cls);
    f[11:8] = 4'(loop);
    f[17:12] = 6'(source);
    f[27:18] = 10'(tag);
    f[59:28] = serial_bits(next_serial);
    next_serial++;
    for (int i = 60; i < FLIT_BITS; i += 32)
      f[i +: 32] = random_word();
    return f;
  endfunction

  function automatic int other_stop();
    int s;
    do
      s = random_below(STOPS);
    while (s == stop_id);
    return s;
  endfunction

  function automatic flit_t ring_flit(int dest, int loop);
    int source = other_stop();
    int tag = next_tag[source];
    next_tag[source] = (tag + 1) % 1024;
    return make_flit(dest, random_below(2), loop, source, tag);
  endfunction

  // a destination other than this stop whose home ring is home
  function automatic int dest_on_ring(int home);
    int d;
    do
      d = home + RINGS * random_below(STOPS / RINGS);
    while (d == stop_id || (model != null && d == model.pending_stop));
    return d;
  endfunction

  // a destination whose home lies beyond ring target, seen from ring r
  function automatic int dest_toward(int r, int target);
    int home;
    if (target > r)
      home = target + random_below(RINGS - target);
    else
      home = random_below(target + 1);
    return dest_on_ring(home);
  endfunction

  function automatic int random_loop();
    if (loop_max <= 0)
      return 0;
    if (chance(15))
      return loop_max;
    return random_below(loop_max + 1);
  endfunction

  function automatic flit_t random_ring_flit(int r);
    int pick = random_below(100);
    if (pick < here_percent)
      return ring_flit(stop_id, random_loop());
    if (pick < here_percent + offhome_percent) begin
      int home;
      do
        home = random_below(RINGS);
      while (home == r);
      return ring_flit(dest_on_ring(home), random_loop());
    end
    return ring_flit(dest_on_ring(r), random_loop());
  endfunction

  // traffic of the mixed mode: off-home flits, some of them for this stop at
  // any loop count, flits for this stop, and flits for stops whose number
  // differs from this one in one bit above the home ring
  function automatic flit_t mix_ring_flit(int r);
    int pick = random_below(100);
    int home = stop_id % RINGS;
    int loop = random_below(4);
    if (pick < offhome_percent && r != home && chance(10))
      return ring_flit(stop_id, random_below(LOOP_LIMIT + 1));
    if (pick < offhome_percent) begin
      int other;
      do
        other = random_below(RINGS);
      while (other == r);
      return ring_flit(dest_on_ring(other), loop);
    end
    if (r == home && pick < offhome_percent + here_percent)
      return ring_flit(stop_id, loop);
    if (r == home && pick < offhome_percent + here_percent + near_percent)
      return ring_flit(stop_id ^ (4 << random_below(4)), loop);
    return ring_flit(dest_on_ring(r), loop);
  endfunction

  function automatic flit_t tile_flit(int cls);
    int dest = other_stop();
    flit_t f = make_flit(dest, cls, 0, stop_id, tile_tag);
    tile_tag = (tile_tag + 1) % 1024;
    return f;
  endfunction

  // slot state
  function automatic bit slot_dropped(int s);
    return s > reset_assert && s <= reset_release + 6;
  endfunction

  function automatic int output_mode(int c);
    if (c >= reset_assert && c <= reset_assert + 3)
      return 1;
    if (c > reset_assert + 3 && (core_in_reset || c <= reset_release + 4))
      return 2;
    return 0;
  endfunction

  function automatic bit foreign_token(int s, bit forwardable);
    int i = (s + HISTORY) % HISTORY;
    if (s < 0 || s > cycle || slot_dropped(s) || !token_valid_history[i])
      return 1'b0;
    if (token_stop_history[i] == int'(model.setting_at(s).stop))
      return 1'b0;
    return !forwardable || token_hops_history[i] < HOP_LIMIT;
  endfunction

  // one clk cycle: check what the stop did, then drive the next inputs
  always @(negedge clk) begin
    if (model != null && !finished)
      step();
  end

  function automatic void step();
    int c;
    int s;
    int mode;
    bit arrive_valid [RINGS];
    flit_t arrive_flit [RINGS];
    bit leave_valid [RINGS];
    flit_t leave_flit [RINGS];

    cycle++;
    c = cycle;
    s = c - 3;

    for (int r = 0; r < RINGS; r++) begin
      leave_valid[r] = ring_out_valid[r] === 1'b1;
      leave_flit[r] = ring_out_flit[r];
    end
    token_out_valid_history[c % HISTORY] = throttle_out_valid;
    token_out_stop_history[c % HISTORY] = throttle_out_stop;
    token_out_hops_history[c % HISTORY] = throttle_out_hops;

    if (c == reset_assert + 4)
      model.core_reset(reset_assert, c);

    if (c >= judge_from) begin
      mode = output_mode(c);
      if (control_probe >= 0 && c >= 2)
        mark_control(c - 2);

      // check the ring outputs
      for (int r = 0; r < RINGS; r++) begin
        arrive_valid[r] = s >= 0 && !slot_dropped(s) && arrive_valid_history[s % HISTORY][r];
        arrive_flit[r] = arrive_flit_history[(s + HISTORY) % HISTORY][r];
        if (ring_out_valid[r] !== 1'b0 && ring_out_valid[r] !== 1'b1 && mode != 1)
          error($sformatf("ring_out_valid_%0d is unknown", r));
      end
      model.slot(s, arrive_valid, arrive_flit, leave_valid, leave_flit,
                 foreign_token(s - 2, 1) && foreign_token(s - 1, 1) && foreign_token(s, 1) &&
                 foreign_token(s + 1, 1),
                 foreign_token(s - 3, 0) || foreign_token(s - 2, 0) || foreign_token(s - 1, 0) ||
                 foreign_token(s, 0) || foreign_token(s + 1, 0) || foreign_token(s + 2, 0),
                 mode);

      if (agreement_watch)
        check_agreement(s, leave_valid, leave_flit);

      // check the throttle channel two cycles behind
      check_token(c - 2);

      // follow one flit on request
      for (int r = 0; r < RINGS; r++) begin
        if (arrive_valid[r] && flit_serial(arrive_flit[r]) == trace_serial)
          $display("trace: slot %0d ring_in_%0d %s", s, r, describe(arrive_flit[r]));
        if (leave_valid[r] && flit_serial(leave_flit[r]) == trace_serial)
          $display("trace: cycle %0d ring_out_%0d %s", c, r, describe(leave_flit[r]));
      end
      if (tile_eject_valid === 1'b1 && flit_serial(tile_eject_flit) == trace_serial)
        $display("trace: cycle %0d tile_eject %s ready %b", c, describe(tile_eject_flit), tile_eject_ready);

      // send the outputs around the ring
      for (int r = 0; r < RINGS; r++)
        if (leave_valid[r]) begin
          ring_flits_total++;
          around_ring(c, r, leave_flit[r]);
          if (control_watch)
            control_leave(r, leave_flit[r]);
        end

      if (throttle_out_valid === 1'b1 && int'(throttle_out_stop) == stop_id && throttle_out_hops == 0 &&
          mode == 0) begin
        own_tokens_seen++;
        if (first_own_token < 0)
          first_own_token = c;
        token_lap_due.push_back(c + TOKEN_RETURN);
        token_lap_stop.push_back(stop_id);
      end
    end

    tile_eject_step(c);
    tile_inject_step(c);
    drive_ring(c);
    drive_token(c);

    if (c > WATCHDOG_CYCLES) begin
      error($sformatf("watchdog: test %s still running after %0d cycles", test_name, c));
      finish_run();
    end
    if (total_errors() >= 20)
      finish_run();
  endfunction

  function automatic void check_token(int t);
    int i;
    int j;
    int mode;
    if (t < judge_from)
      return;
    mode = output_mode(t);
    i = t % HISTORY;
    j = (t - 2 + HISTORY) % HISTORY;
    if (mode == 1)
      return;
    if (mode == 2) begin
      if (token_out_valid_history[i] !== 1'b0)
        error("throttle_out_valid high during core reset");
      return;
    end
    model.token(t, token_valid_history[j] && !slot_dropped(t - 2), token_stop_history[j],
                token_hops_history[j], token_out_valid_history[i], token_out_stop_history[i],
                token_out_hops_history[i]);
  endfunction

  // In a slot whose token is another stop's at its last hop, the stop is
  // throttled and the token leaves an empty slot. It inserts its own token
  // there when any counter is starved, and injects into a free output only
  // when its inject counter is starved. With the inject head waiting, a
  // threshold of zero gives both, and one far above every count neither.
  function automatic void check_agreement(int s, bit leave_valid [RINGS], flit_t leave_flit [RINGS]);
    int i = s % HISTORY;
    int o = (s + 2) % HISTORY;
    bit inserted;
    bit injected = 1'b0;
    bit free = 1'b0;
    int longest = 0;
    if (s < 0 || slot_dropped(s) || !token_valid_history[i] || token_stop_history[i] == stop_id ||
        token_hops_history[i] != HOP_LIMIT)
      return;
    inserted = token_out_valid_history[o] === 1'b1 && int'(token_out_stop_history[o]) == stop_id &&
               token_out_hops_history[o] == 0;
    for (int r = 0; r < RINGS; r++) begin
      if (leave_valid[r] && flit_source(leave_flit[r]) == stop_id)
        injected = 1'b1;
      else if (!leave_valid[r] && model.buffer_level(r) == 0)
        free = 1'b1;
      if (model.buffer_wait_high[r] > longest)
        longest = model.buffer_wait_high[r];
    end

    // skip slots in which a swap buffer's head may be near the threshold
    if (!(injected || free) || model.inject_occupancy(0) < BACKLOG || model.inject_occupancy(1) < BACKLOG ||
        longest >= 48) begin
      agreement_skipped++;
      return;
    end
    agreement_checked++;
    if (inserted && !injected)
      error($sformatf("slot %0d: own token inserted under another stop's last-hop token, but nothing injected into a free output; the counters used two starvation thresholds",
                      s));
    if (injected && !inserted)
      error($sformatf("slot %0d: injected under another stop's last-hop token, but no own token inserted into the empty slot; the counters used two starvation thresholds",
                      s));
  endfunction

  // A token with the stop number that a CONTROL write sets is forwarded
  // under the old setting and removed under the new one.
  function automatic void mark_control(int t);
    int i = t % HISTORY;
    int hops = token_hops_history[i];
    if (slot_dropped(t) || !token_valid_history[i] || token_stop_history[i] != control_probe || hops >= HOP_LIMIT)
      return;
    if (throttle_out_valid === 1'b1 && int'(throttle_out_stop) == control_probe && int'(throttle_out_hops) == hops + 1)
      model.mark_setting(t, 1'b0);
    else if (throttle_out_valid === 1'b0 ||
             (throttle_out_valid === 1'b1 && int'(throttle_out_stop) == control_probe && throttle_out_hops == 0))
      model.mark_setting(t, 1'b1);
    else
      error($sformatf("throttle_out %b/%0d/%0d for the token of stop %0d with %0d hops in slot %0d, neither forwarded nor removed",
                      throttle_out_valid, throttle_out_stop, throttle_out_hops, control_probe, hops, t));
  endfunction

  // traffic for a CONTROL write: flits for the stops of both settings and others
  function automatic flit_t control_flit();
    int pick = random_below(100);
    int dest;
    if (pick < 45)
      dest = control_stops[0];
    else if (pick < 75)
      dest = control_stops[1];
    else
      do
        dest = random_below(STOPS);
      while (dest == control_stops[0] || dest == control_stops[1]);
    return ring_flit(dest, random_below(5));
  endfunction

  function automatic void control_leave(int r, flit_t f);
    int serial = flit_serial(f);
    if (!control_slot.exists(serial))
      return;
    if (control_left.exists(serial))
      error($sformatf("%s left the stop twice", describe(f)));
    if (control_ejected.exists(serial))
      error($sformatf("%s was delivered to the tile and also left on ring_out_%0d", describe(f), r));
    control_left[serial] = 1'b1;
    if (!control_here[flit_dest(f)] && flit_loop(f) != control_loop[serial])
      error($sformatf("%s is for this stop under neither setting but left on ring_out_%0d with loop count %0d, arrived with %0d",
                      describe(f), r, flit_loop(f), control_loop[serial]));
  endfunction

  function automatic void control_eject(flit_t f);
    int serial = flit_serial(f);
    config_t setting;
    if (!control_slot.exists(serial))
      return;
    if (control_ejected.exists(serial))
      error($sformatf("%s was delivered to the tile twice", describe(f)));
    if (control_left.exists(serial))
      error($sformatf("%s left on ring_out and was also delivered to the tile", describe(f)));
    control_ejected[serial] = 1'b1;
    setting = model.setting_at(control_slot[serial]);
    if (!setting.enable || flit_dest(f) != int'(setting.stop) || control_ring[serial] != int'(setting.stop) % RINGS)
      error($sformatf("tile received %s from ring %0d in slot %0d, which was handled as stop %0d with enable %0d",
                      describe(f), control_ring[serial], control_slot[serial], setting.stop, setting.enable));
  endfunction

  function automatic void around_ring(int c, int r, flit_t f);
    int serial = flit_serial(f);
    if (held.exists(serial)) begin
      held_flit[serial] = f;
      held_cycle[serial] = c;
      return;
    end
    if (lap_returns && flit_dest(f) == stop_id) begin
      lap_entry_t e;
      e.due = c + RETURN_DELAY;
      e.flit = f;
      lap[r].push_back(e);
    end
  endfunction

  // Arrivals in the four cycles after a core reset is released must be dropped,
  // so traffic goes on there. The next cycles are left empty because the
  // interface does not fix the cycle in which the stop starts taking flits.
  function automatic bit quiet(int c);
    return reset_quiet || (c >= reset_release + 4 && c <= reset_release + 8);
  endfunction

  // ring inputs for slot c
  function automatic void drive_ring(int c);
    bit pair = exchange_percent > 0 && !config_busy && !quiet(c) && chance(exchange_percent);
    for (int r = 0; r < RINGS; r++) begin
      bit valid = 1'b0;
      flit_t f = '0;
      if (directed_hole[r].exists(c)) begin
        directed_hole[r].delete(c);
      end else if (directed_flit[r].exists(c)) begin
        valid = 1'b1;
        f = directed_flit[r][c];
        directed_flit[r].delete(c);
      end else if (quiet(c)) begin
        valid = 1'b0;
      end else if (config_busy) begin
        if (ring_mode[r] == MODE_NEUTRAL || ring_mode[r] == MODE_HERE) begin
          valid = 1'b1;
          f = ring_flit(dest_on_ring(r), 0);
        end
      end else if (lap[r].size() > 0 && lap[r][0].due <= c) begin
        valid = 1'b1;
        f = lap[r][0].flit;
        void'(lap[r].pop_front());
      end else if (pair && r >= 2) begin
        valid = 1'b1;
        f = ring_flit(dest_on_ring(r == 2 ? 3 : 2), random_loop());
      end else begin
        case (ring_mode[r])
          MODE_NEUTRAL: begin
            valid = 1'b1;
            f = ring_flit(dest_on_ring(r), random_loop());
          end
          MODE_HERE: begin
            valid = 1'b1;
            f = ring_flit(stop_id, random_below(3));
          end
          MODE_RANDOM: begin
            if (chance(fill_percent[r])) begin
              valid = 1'b1;
              f = random_ring_flit(r);
            end
          end
          MODE_WANT: begin
            if (chance(fill_percent[r])) begin
              valid = 1'b1;
              f = ring_flit(dest_toward(r, want_ring[r]), random_loop());
            end
          end
          MODE_MIX: begin
            if (chance(fill_percent[r])) begin
              valid = 1'b1;
              f = mix_ring_flit(r);
            end
          end
          MODE_CONTROL: begin
            valid = 1'b1;
            f = control_flit();
          end
          default: valid = 1'b0;
        endcase
      end
      if (valid && control_watch) begin
        control_slot[flit_serial(f)] = c;
        control_ring[flit_serial(f)] = r;
        control_loop[flit_serial(f)] = flit_loop(f);
      end
      ring_in_valid[r] = valid;
      ring_in_flit[r] = valid ? f : junk_flit();
      if (valid)
        last_arrival_cycle = c;
      arrive_valid_history[c % HISTORY][r] = valid;
      arrive_flit_history[c % HISTORY][r] = f;
    end
  endfunction

  function automatic void drive_token(int c);
    bit valid = 1'b0;
    int stop = 0;
    int hops = 0;
    if (directed_token_stop.exists(c)) begin
      valid = 1'b1;
      stop = directed_token_stop[c];
      hops = directed_token_hops[c];
      directed_token_stop.delete(c);
      directed_token_hops.delete(c);
    end else if (quiet(c) || config_busy) begin
      valid = 1'b0;
    end else if (token_mode == TOKENS_EVERY) begin
      valid = 1'b1;
      stop = token_every_stop;
      hops = token_every_hops;
      while (token_lap_due.size() > 0 && token_lap_due[0] <= c) begin
        void'(token_lap_due.pop_front());
        void'(token_lap_stop.pop_front());
      end
    end else if (token_lap_due.size() > 0 && token_lap_due[0] <= c) begin
      valid = 1'b1;
      stop = token_lap_stop[0];
      hops = HOP_LIMIT;
      void'(token_lap_due.pop_front());
      void'(token_lap_stop.pop_front());
    end else if (token_mode == TOKENS_RANDOM && chance(token_percent)) begin
      valid = 1'b1;
      if (chance(own_token_percent))
        stop = stop_id;
      else
        stop = other_stop();
      case (random_below(4))
        0: hops = HOP_LIMIT;
        1: hops = HOP_LIMIT - 1;
        default: hops = random_below(HOP_LIMIT + 1);
      endcase
    end
    throttle_in_valid = valid;
    throttle_in_stop = 6'(stop);
    throttle_in_hops = 6'(hops);
    token_valid_history[c % HISTORY] = valid;
    token_stop_history[c % HISTORY] = stop;
    token_hops_history[c % HISTORY] = hops;
  endfunction

  // eject side of the tile
  function automatic void tile_eject_step(int c);
    int mode = output_mode(c);
    logic valid = tile_eject_valid;
    flit_t f = tile_eject_flit;
    bit ready;
    bit taken;

    if (c >= judge_from && mode == 2 && valid !== 1'b0)
      error("tile_eject_valid high during core reset");
    if (c >= judge_from && mode == 0 && c > reset_release + 4) begin
      if (eject_valid_before === 1'b1 && !eject_taken_before &&
          (valid !== 1'b1 || f !== eject_flit_before))
        error("tile_eject_valid dropped or its flit changed before the tile took it");
      model.eject_port(c, valid, f);
    end

    case (eject_mode)
      AGENT_ALWAYS: ready = 1'b1;
      AGENT_RANDOM: ready = chance(eject_percent);
      AGENT_COUNT: ready = eject_remaining > 0;
      AGENT_EVERY: ready = c % eject_every == 0;
      default: ready = 1'b0;
    endcase
    tile_eject_ready = ready;
    taken = ready && valid === 1'b1 && c >= judge_from && mode != 2;
    if (taken) begin
      model.eject_take(c, f);
      eject_taken_total++;
      eject_flits_total++;
      if (eject_mode == AGENT_COUNT)
        eject_remaining--;
      if (flit_dest(f) != stop_id && flit_dest(f) != stop_also && mode == 0)
        error($sformatf("tile received %s, which is not for stop %0d", describe(f), stop_id));
      if (control_watch)
        control_eject(f);
    end
    eject_valid_before = valid;
    eject_flit_before = f;
    eject_taken_before = taken;
  endfunction

  // injects the model has not seen yet, at most one a cycle while enabled
  function automatic int inject_slack(int c);
    int slack = 0;
    for (int x = c - 3; x <= c; x++)
      if (model.config_at(x).enable || model.config_unsure(x))
        slack++;
    return slack;
  endfunction

  // inject side of the tile
  function automatic void tile_inject_step(int c);
    int mode = output_mode(c);
    for (int k = 0; k < CLASSES; k++) begin
      logic ready = tile_inject_ready[k];
      inject_ready_sampled[k] = ready;
      if (c >= judge_from && mode == 2 && ready !== 1'b0)
        error($sformatf("tile_inject_ready[%0d] high during core reset", k));
      if (c >= judge_from && mode == 0 && ready !== 1'b0 && ready !== 1'b1)
        error($sformatf("tile_inject_ready[%0d] is unknown", k));

      // While the stop is disabled nothing leaves the queue, so ready must
      // follow its occupancy exactly once it has been seen high.
      if (inject_ready_exact[k] && c >= judge_from && mode == 0) begin
        if (ready === 1'b1)
          inject_ready_seen[k] = 1'b1;
        if (inject_ready_seen[k] && ready !== (model.inject_occupancy(k) < INJECT_ENTRIES))
          error($sformatf("tile_inject_ready[%0d] is %b with %0d flits queued", k, ready,
                          model.inject_occupancy(k)));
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
          inject_current[k] = tile_flit(k);
          inject_holding[k] = 1'b1;
          inject_waited[k] = 0;
          if (inject_mode[k] == AGENT_COUNT)
            inject_remaining[k]--;
        end
      end
      tile_inject_valid[k] = inject_holding[k];
      tile_inject_flit[k * FLIT_BITS +: FLIT_BITS] = inject_holding[k] ? inject_current[k] : junk_flit();

      if (inject_holding[k] && ready === 1'b1 && c >= judge_from) begin
        if (mode == 2)
          error($sformatf("class %0d accepted a flit during core reset", k));
        if (mode == 0 && model.inject_occupancy(k) - inject_slack(c) >= INJECT_ENTRIES)
          error($sformatf("class %0d accepted a flit with %0d already queued", k, model.inject_occupancy(k)));
        model.inject_accept(c, k, inject_current[k]);
        inject_accepted_total[k]++;
        inject_holding[k] = 1'b0;
      end else if (inject_holding[k]) begin
        inject_waited[k]++;
        if (mode == 0 && c > reset_release + 40 && inject_waited[k] > 40 &&
            model.inject_occupancy(k) < INJECT_ENTRIES - 8) begin
          error($sformatf("class %0d holds %0d flits and has not taken a new one for %0d cycles",
                          k, model.inject_occupancy(k), inject_waited[k]));
          inject_waited[k] = 0;
        end
      end
    end
  endfunction

  // ready must not follow what the tile drives in the same cycle
  always @(negedge clk) begin
    #(period_ns / 4.0);
    if (model != null && !finished && cycle >= judge_from && output_mode(cycle) == 0)
      for (int k = 0; k < CLASSES; k++)
        if (tile_inject_ready[k] !== inject_ready_sampled[k])
          error($sformatf("tile_inject_ready[%0d] changed with tile_inject_valid in the same cycle", k));
  end

  // time of the last core reset assertion and of the last rise of reg_ack
  real reset_fall_ns = -1.0e9;
  real ack_rise_ns = -1.0e9;

  always @(negedge rst_n)
    reset_fall_ns = $realtime;

  always @(posedge reg_ack)
    ack_rise_ns = $realtime;

  // The stop performs an access two to three reg_clk cycles, plus up to
  // three clk cycles, before reg_ack rises. A core reset asserted earlier
  // than that came before the access.
  function automatic real access_lead_ns();
    return 3.0 * reg_period_ns + 3.0 * period_ns;
  endfunction

  // register port watch, away from the host's edge
  logic reg_ack_before = 1'b0;
  logic reg_req_before = 1'b0;
  logic [31:0] reg_rdata_before = '0;
  int reg_reset_cycles = 0;
  always @(posedge reg_clk) begin
    if (model != null && !finished) begin
      if (!reg_rst_n)
        reg_reset_cycles++;
      else
        reg_reset_cycles = 0;
      if (reg_reset_cycles > 3 && reg_ack !== 1'b0)
        error("reg_ack high during register reset");
      if (reg_rst_n && reg_ack === 1'b1 && !reg_ack_before) begin
        if (!reg_req_before)
          error("reg_ack rose without reg_req");
        if (core_in_reset && cycle > reset_assert + 4 && ack_rise_ns - reset_fall_ns > access_lead_ns())
          error("reg_ack rose while the core is in reset");
      end
      if (reg_rst_n && reg_ack === 1'b1 && reg_ack_before === 1'b1 && reg_rdata !== reg_rdata_before &&
          !reg_write)
        error("reg_rdata changed while reg_ack is high");
      reg_ack_before = reg_ack;
      reg_req_before = reg_req;
      reg_rdata_before = reg_rdata;
    end
  end

  // one register access, cut short by a register reset
  task automatic reg_access(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit done);
    int req_cycle;
    int ack_cycle;
    int wait_cycles = 0;
    int reset_before = resets_done;
    logic [31:0] previous;
    done = 1'b0;
    rdata = '0;
    while (reg_busy)
      @(negedge reg_clk);
    reg_busy = 1'b1;
    @(negedge reg_clk);
    while (!reg_rst_n || reg_ack === 1'b1)
      @(negedge reg_clk);
    previous = addr <= ADDR_STARVATION_THRESHOLD ? model.register_now(addr) : 32'd0;
    reg_write = write;
    reg_addr = addr;
    reg_wdata = wdata;
    reg_req = 1'b1;
    req_cycle = cycle;
    model.register_request(write, addr, wdata, req_cycle);
    forever begin
      @(negedge reg_clk);
      if (!reg_rst_n) begin
        reg_req = 1'b0;
        model.register_abort(write, addr, wdata, req_cycle, cycle + 40);
        $display("%0t cycle %0d: register reset cut the %s of 0x%03x short", $time, cycle,
                 write ? "write" : "read", addr);
        reg_busy = 1'b0;
        return;
      end
      if (reg_ack === 1'b1)
        break;
      wait_cycles++;
      if (wait_cycles > 400) begin
        error($sformatf("no reg_ack for the %s of 0x%03x", write ? "write" : "read", addr));
        reg_req = 1'b0;
        reg_busy = 1'b0;
        return;
      end
    end
    ack_cycle = cycle;
    rdata = reg_rdata;
    reg_req = 1'b0;
    if (resets_done != reset_before || (core_in_reset && cycle >= reset_assert - 1) ||
        (req_cycle <= reset_release + 8 && ack_cycle >= reset_assert - 1 && reset_assert >= 0)) begin
      // Settle an access that met a core reset by the rows of the reset
      // table. An access acknowledged before one performed after the reset
      // could be was performed before it as well.
      real lead = ack_rise_ns - reset_fall_ns;
      bit performed_before = lead < 2.0 * reg_period_ns ||
                             ack_cycle < reset_release + 6 + int'(2.0 * reg_period_ns / period_ns);
      bit performed_after = lead > access_lead_ns() &&
                            ack_cycle > reset_assert + 4 + int'(4.0 * reg_period_ns / period_ns);
      if (write && performed_before)
        model.register_undone(addr, wdata, req_cycle, ack_cycle);
      else if (write && performed_after)
        model.register_done(write, addr, wdata, rdata, req_cycle, ack_cycle);
      else if (write)
        model.register_abort(write, addr, wdata, req_cycle, ack_cycle);
      else
        model.register_read_across_reset(addr, rdata, previous, !performed_after, !performed_before);
    end else begin
      model.register_done(write, addr, wdata, rdata, req_cycle, ack_cycle);
    end
    wait_cycles = 0;
    forever begin
      @(negedge reg_clk);
      if (!reg_rst_n || reg_ack !== 1'b1)
        break;
      wait_cycles++;
      if (wait_cycles > 400) begin
        error("reg_ack stays high after reg_req fell");
        break;
      end
    end
    reg_accesses++;
    done = 1'b1;
    reg_busy = 1'b0;
  endtask

  task automatic write_register(logic [11:0] addr, logic [31:0] data);
    logic [31:0] unused;
    bit done;
    reg_access(1'b1, addr, data, unused, done);
  endtask

  task automatic read_register(logic [11:0] addr);
    logic [31:0] unused;
    bit done;
    reg_access(1'b0, addr, 32'd0, unused, done);
  endtask

  task automatic read_register_value(logic [11:0] addr, output logic [31:0] data);
    bit done;
    reg_access(1'b0, addr, 32'd0, data, done);
  endtask

  task automatic read_all_registers();
    for (int a = 0; a < 8; a++)
      read_register(12'(a));
  endtask

  // configuration writes hold the rings to neutral traffic
  task automatic set_control(int stop, bit enable);
    config_busy = 1'b1;
    write_register(ADDR_CONTROL, 32'((stop << 8) | int'(enable)));
    stop_id = stop;
    wait_cycles(6);
    config_busy = 1'b0;
  endtask

  task automatic set_thresholds(int loop_threshold, int starvation_threshold);
    config_busy = 1'b1;
    write_register(ADDR_LOOP_THRESHOLD, 32'(loop_threshold));
    write_register(ADDR_STARVATION_THRESHOLD, 32'(starvation_threshold));
    wait_cycles(6);
    config_busy = 1'b0;
  endtask

  task automatic wait_cycles(int n);
    repeat (n) @(negedge clk);
  endtask

  task automatic wait_until(int c);
    while (cycle < c)
      @(negedge clk);
  endtask

  function automatic void send(int r, int s, flit_t f);
    directed_flit[r][s] = f;
  endfunction

  function automatic void hole(int r, int s);
    directed_hole[r][s] = 1'b1;
  endfunction

  function automatic void hold(flit_t f);
    held[flit_serial(f)] = 1'b1;
  endfunction

  // send a held flit again as it last left the stop
  function automatic void send_again(int r, int s, flit_t f);
    int serial = flit_serial(f);
    if (!held_flit.exists(serial)) begin
      error($sformatf("held flit #%0d never left the stop", serial));
      return;
    end
    directed_flit[r][s] = held_flit[serial];
  endfunction

  function automatic void set_rings(int m0, int m1, int m2, int m3);
    ring_mode[0] = m0;
    ring_mode[1] = m1;
    ring_mode[2] = m2;
    ring_mode[3] = m3;
  endfunction

  function automatic void set_inject(int mode, int percent);
    for (int k = 0; k < CLASSES; k++) begin
      inject_mode[k] = mode;
      inject_percent[k] = percent;
    end
  endfunction

  function automatic void inject_count(int k, int n);
    inject_mode[k] = AGENT_COUNT;
    inject_remaining[k] = n;
  endfunction

  function automatic void set_eject(int mode, int percent);
    eject_mode = mode;
    eject_percent = percent;
  endfunction

  // A flit sent in the last three cycles is still inside the stop, where
  // neither the lap nor the model holds it yet.
  function automatic bit rings_empty();
    if (cycle - last_arrival_cycle <= 3)
      return 1'b0;
    for (int r = 0; r < RINGS; r++)
      if (lap[r].size() > 0 || directed_flit[r].size() > 0)
        return 1'b0;
    return 1'b1;
  endfunction

  // let every flit in flight reach its end
  task automatic drain(string label);
    int start = cycle;
    set_rings(MODE_IDLE, MODE_IDLE, MODE_IDLE, MODE_IDLE);
    for (int k = 0; k < CLASSES; k++)
      if (inject_mode[k] != AGENT_COUNT || inject_remaining[k] > 0)
        inject_mode[k] = AGENT_IDLE;
    exchange_percent = 0;
    token_mode = TOKENS_NONE;
    set_eject(AGENT_ALWAYS, 100);
    wait_cycles(8);
    while (cycle - start < 6 * LAP && (!rings_empty() || model.busy() ||
           inject_holding[0] || inject_holding[1]))
      wait_cycles(1);
    wait_cycles(8);
    if (!rings_empty() || model.busy() || inject_holding[0] || inject_holding[1]) begin
      error($sformatf("%s: flits still in flight after %0d cycles of drain", label, cycle - start));
      for (int r = 0; r < RINGS; r++) begin
        for (int i = 0; i < lap[r].size(); i++)
          error($sformatf("%s due back on ring %0d in cycle %0d", describe(lap[r][i].flit), r, lap[r][i].due));
        foreach (directed_flit[r][x])
          error($sformatf("%s never sent on ring %0d in slot %0d", describe(directed_flit[r][x]), r, x));
      end
      for (int k = 0; k < CLASSES; k++)
        if (inject_holding[k])
          error($sformatf("class %0d still offers %s", k, describe(inject_current[k])));
      model.report_leftovers();
    end
    $display("%0t cycle %0d: %s drained", $time, cycle, label);
  endtask

  // core reset in mid-traffic: low for the given number of clk cycles
  task automatic core_reset(int low_cycles);
    @(negedge clk);
    #(period_ns * 0.3);
    rst_n = 1'b0;
    core_in_reset = 1'b1;
    reset_assert = cycle;
    reset_release = cycle + 100000;
    $display("%0t cycle %0d: core reset asserted after %0d register accesses", $time, cycle, reg_accesses);
    wait_cycles(low_cycles);
    #(period_ns * 0.3);
    rst_n = 1'b1;
    reset_release = cycle;
    core_in_reset = 1'b0;
    resets_done++;
    for (int k = 0; k < CLASSES; k++) begin
      inject_waited[k] = 0;
      inject_ready_seen[k] = 1'b0;
    end
    $display("%0t cycle %0d: core reset released", $time, cycle);
    wait_cycles(9);
  endtask

  // Core reset of low_cycles clk cycles from time at_ns, at any phase of
  // clk. Its cycle in the bench's timeline is the one whose rising edge
  // first samples rst_n low.
  task automatic timed_core_reset(real at_ns, int low_cycles);
    real half = period_ns / 2.0;
    real phase;
    if (at_ns > $realtime)
      #(at_ns - $realtime);

    // keep clear of a clk edge
    phase = $realtime - half * $floor($realtime / half);
    if (phase < 0.02 || phase > half - 0.02)
      #0.05;
    rst_n = 1'b0;
    core_in_reset = 1'b1;
    reset_assert = clk ? cycle + 1 : cycle;
    reset_release = cycle + 100000;
    $display("%0t cycle %0d: core reset asserted for %0d cycles after %0d register accesses", $time, cycle,
             low_cycles, reg_accesses);
    #(low_cycles * period_ns);
    rst_n = 1'b1;
    reset_release = clk ? cycle + 1 : cycle;
    core_in_reset = 1'b0;
    resets_done++;
    for (int k = 0; k < CLASSES; k++) begin
      inject_waited[k] = 0;
      inject_ready_seen[k] = 1'b0;
    end
    wait_cycles(9);
  endtask

  task automatic register_reset(int low_cycles);
    @(negedge reg_clk);
    #(reg_period_ns * 0.2);
    reg_rst_n = 1'b0;
    $display("%0t cycle %0d: register reset asserted after %0d register accesses", $time, cycle, reg_accesses);
    repeat (low_cycles) @(negedge reg_clk);
    #(reg_period_ns * 0.2);
    reg_rst_n = 1'b1;
    reg_resets_done++;
    $display("%0t cycle %0d: register reset released", $time, cycle);
  endtask

  function automatic void finish_run();
    if (finished)
      return;
    finished = 1'b1;
    $display("checked %0d ring outputs, %0d register reads", model.checked_outputs, model.register_reads_checked);
    $display("flits: %0d injected, %0d ejected, %0d swapped (%0d exchanged pairs, %0d straight through, %0d buffered), %0d deflected",
             model.injects_seen, model.ejects_seen, model.swaps_seen, model.exchanges_seen,
             model.straight_seen, model.buffered_seen, model.deflects_seen);
    $display("swap refusals %0d (%0d with room, while the buffer head refilled), contests %0d, swap reservations %0d made %0d taken, eject reservations %0d made %0d taken",
             model.refusals_seen, model.hazard_refusals, model.contests_seen, model.swap_reservations_made,
             model.swap_reservations_taken, model.eject_reservations_made, model.eject_reservations_taken);
    $display("tokens: %0d forwarded, %0d removed, %0d inserted; %0d injects past the throttle while starved",
             model.tokens_forwarded, model.tokens_removed, model.tokens_inserted, model.throttle_bypass_injects);
    if (total_errors() == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", total_errors());
      $display("BENCH FAIL");
    end
    $finish;
  endfunction

  // both resets from power on
  bit powered = 1'b0;

  task automatic power_on();
    powered = 1'b1;
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    reset_assert = -100;
    reset_release = -90;
    core_in_reset = 1'b1;
    repeat (10) @(negedge reg_clk);
    reg_rst_n = 1'b1;
    #(period_ns * 0.3);
    rst_n = 1'b1;
    core_in_reset = 1'b0;
    reset_release = cycle;
    reset_quiet = 1'b1;
    wait_cycles(9);
    reset_quiet = 1'b0;
  endtask

  // common start: the stop programmed and enabled
  // A run may hold several tests, and only the first powers the stop on.
  task automatic start(int stop, int loop_threshold, int starvation_threshold, bit enable = 1'b1);
    if (!powered)
      power_on();
    stop_id = stop;
    $display("%0t cycle %0d: test %s, seed %0d, stop %0d, clk period %0.3f ns", $time, cycle, test_name,
             seed, stop, period_ns);
    configure(stop, loop_threshold, starvation_threshold, enable);
  endtask

  task automatic configure(int stop, int loop_threshold, int starvation_threshold, bit enable);
    set_thresholds(loop_threshold, starvation_threshold);
    set_control(stop, enable);
  endtask

  // sustained workload: four full rings, one inject and one eject per cycle
  task automatic test_workload();
    int window_start;
    int window_end;
    longint rings_at_start;
    longint ejects_at_start;
    int injects_at_start;
    real ring_rate;
    real inject_rate;
    real eject_rate;

    start(37, 8, 256);
    set_rings(MODE_NEUTRAL, MODE_HERE, MODE_NEUTRAL, MODE_NEUTRAL);
    exchange_percent = 8;
    loop_max = 2;
    set_inject(AGENT_ALWAYS, 100);
    set_eject(AGENT_ALWAYS, 100);
    wait_cycles(300);

    window_start = cycle;
    rings_at_start = ring_flits_total;
    ejects_at_start = eject_flits_total;
    injects_at_start = model.injects_seen;
    $display("%0t cycle %0d: measuring", $time, cycle);
    fork
      begin
        read_register(ADDR_STATUS);
        read_register(ADDR_INJECT_COUNT);
        read_register(ADDR_EJECT_COUNT);
        read_register(ADDR_SWAP_COUNT);
        read_register(ADDR_DEFLECT_COUNT);
        write_register(ADDR_SWAP_COUNT, 32'd0);
        read_register(ADDR_SWAP_COUNT);
      end
      wait_cycles(2400);
    join
    window_end = cycle;
    ring_rate = real'(ring_flits_total - rings_at_start) / real'(window_end - window_start);
    inject_rate = real'(model.injects_seen - injects_at_start) / real'(window_end - window_start);
    eject_rate = real'(eject_flits_total - ejects_at_start) / real'(window_end - window_start);
    $display("FIGURE ring_flits_per_cycle %0.4f", ring_rate);
    $display("FIGURE inject_flits_per_cycle %0.4f", inject_rate);
    $display("FIGURE eject_flits_per_cycle %0.4f", eject_rate);
    $display("FIGURE cycles %0d", window_end - window_start);
    if (ring_rate < 3.99 || inject_rate < 0.99 || eject_rate < 0.99)
      error("sustained workload below one flit per cycle on every ring, inject and eject");
    drain("workload");
    read_register(ADDR_INJECT_COUNT);
    read_register(ADDR_EJECT_COUNT);
  endtask

  // swaps up, down and straight through, exchanges, contests and full buffers
  task automatic test_swaps();
    int t;
    int level;

    start(22, 8, 256);
    $display("%0t cycle %0d: straight through and exchanges on idle rings", $time, cycle);
    t = cycle + 10;
    send(1, t, ring_flit(dest_on_ring(2), 0));
    send(2, t + 6, ring_flit(dest_on_ring(1), 1));
    send(0, t + 12, ring_flit(dest_on_ring(3), 0));
    send(3, t + 18, ring_flit(dest_on_ring(0), 2));
    send(3, t + 24, ring_flit(stop_id, 3));
    send(1, t + 30, ring_flit(dest_on_ring(2), 0));
    send(2, t + 30, ring_flit(stop_id, 0));
    send(1, t + 36, ring_flit(dest_on_ring(3), 0));
    send(2, t + 36, ring_flit(dest_on_ring(2), 0));
    send(0, t + 42, ring_flit(dest_on_ring(1), 0));
    send(1, t + 42, ring_flit(dest_on_ring(0), 0));
    send(2, t + 48, ring_flit(dest_on_ring(3), 0));
    send(3, t + 48, ring_flit(dest_on_ring(1), 0));
    send(1, t + 54, ring_flit(dest_on_ring(2), 0));
    send(2, t + 54, ring_flit(dest_on_ring(0), 0));
    send(1, t + 60, ring_flit(dest_on_ring(0), 0));
    send(0, t + 66, ring_flit(dest_on_ring(1), 0));
    send(2, t + 66, ring_flit(dest_on_ring(0), 0));
    send(0, t + 72, ring_flit(dest_on_ring(2), 0));
    send(1, t + 72, ring_flit(dest_on_ring(1), 0));
    send(2, t + 72, ring_flit(dest_on_ring(1), 0));
    send(1, t + 78, ring_flit(dest_on_ring(3), 0));
    send(3, t + 78, ring_flit(dest_on_ring(2), 0));
    send(0, t + 84, ring_flit(stop_id, 0));
    send(2, t + 84, ring_flit(dest_on_ring(3), 0));
    send(3, t + 90, ring_flit(stop_id, 1));
    send(2, t + 90, ring_flit(dest_on_ring(2), 0));
    send(1, t + 94, ring_flit(stop_id, LOOP_LIMIT));
    send(3, t + 96, ring_flit(stop_id, LOOP_LIMIT - 1));
    wait_until(t + 100);
    $display("%0t cycle %0d: %0d straight through, %0d exchanges, %0d buffered, %0d contests so far", $time,
             cycle, model.straight_seen, model.exchanges_seen, model.buffered_seen, model.contests_seen);
    if (model.straight_seen < 8 || model.exchanges_seen < 3)
      error("directed swaps did not go straight through or exchange");

    // fill buffers 1 and 2 behind full rings
    $display("%0t cycle %0d: filling swap buffers 1 and 2", $time, cycle);
    want_ring[0] = 1;
    want_ring[3] = 2;
    fill_percent[0] = 100;
    fill_percent[3] = 100;
    loop_max = 1;
    set_rings(MODE_WANT, MODE_NEUTRAL, MODE_NEUTRAL, MODE_WANT);
    inject_count(0, 2);
    wait_cycles(90);
    $display("%0t cycle %0d: buffers hold %0d and %0d flits", $time, cycle, model.buffer_level(1),
             model.buffer_level(2));
    if (model.buffer_level(1) != BUFFER_ENTRIES || model.buffer_level(2) != BUFFER_ENTRIES)
      error("swap buffers 1 and 2 did not fill to 66 flits");

    // exchange flits while both buffers are full
    set_rings(MODE_WANT, MODE_IDLE, MODE_IDLE, MODE_WANT);
    t = cycle + 4;
    for (int i = 0; i < 30; i++) begin
      send(1, t + i, ring_flit(dest_toward(1, 2), 0));
      send(2, t + i, ring_flit(dest_toward(2, 1), 0));
    end
    wait_until(t + 32);
    set_rings(MODE_WANT, MODE_NEUTRAL, MODE_NEUTRAL, MODE_WANT);
    wait_cycles(10);
    $display("%0t cycle %0d: %0d exchanges, %0d refusals", $time, cycle, model.exchanges_seen,
             model.refusals_seen);

    // drain with injects and new swaps competing for the outputs
    fill_percent[0] = 30;
    fill_percent[3] = 0;
    set_rings(MODE_WANT, MODE_IDLE, MODE_IDLE, MODE_IDLE);
    set_inject(AGENT_RANDOM, 60);
    wait_cycles(160);

    // run random swap traffic
    $display("%0t cycle %0d: random swap traffic", $time, cycle);
    for (int r = 0; r < RINGS; r++)
      fill_percent[r] = 75;
    here_percent = 10;
    offhome_percent = 60;
    loop_max = 3;
    set_rings(MODE_RANDOM, MODE_RANDOM, MODE_RANDOM, MODE_RANDOM);
    set_inject(AGENT_RANDOM, 40);
    set_eject(AGENT_RANDOM, 70);
    wait_cycles(500);
    read_register(ADDR_SWAP_COUNT);
    read_register(ADDR_DEFLECT_COUNT);
    drain("swaps");
    read_register(ADDR_SWAP_COUNT);
    read_register(ADDR_STATUS);
  endtask

  // one reservation in buffer w, made by a flit from ring r
  task automatic reserve_case(int w, int r, int loop_threshold);
    int a;
    flit_t below;
    flit_t owner;
    ring_mode[w] = MODE_NEUTRAL;
    a = cycle + 4;
    for (int i = 0; i < BUFFER_ENTRIES; i++)
      send(r, a + i, ring_flit(dest_toward(r, w), 0));
    a = a + BUFFER_ENTRIES + 2;
    below = ring_flit(dest_toward(r, w), loop_threshold - 1);
    owner = ring_flit(dest_toward(r, w), loop_threshold);
    hold(owner);
    send(r, a, below);
    send(r, a + 2, owner);
    hole(w, a + 6);
    send(r, a + 10, ring_flit(dest_toward(r, w), 0));

    // send strangers whose key differs from the owner's in one bit
    for (int bit_index = 0; bit_index < 16; bit_index++) begin
      flit_t stranger = make_flit(flit_dest(owner), flit_class(owner), 0, flit_source(owner), flit_tag(owner));
      stranger[12 + bit_index] = ~stranger[12 + bit_index];
      send(r, a + 12 + bit_index, stranger);
    end
    wait_until(a + 30);
    read_register(ADDR_STATUS);
    send_again(r, cycle + 2, owner);
    hole(w, cycle + 6);
    send(r, cycle + 10, ring_flit(dest_toward(r, w), 0));
    wait_cycles(14);
    ring_mode[w] = MODE_IDLE;
    while (model.buffer_level(w) > 0)
      wait_cycles(1);
    wait_cycles(2);
  endtask

  // swap reservations: made at the threshold, owner only, lapse
  task automatic test_reserve();
    int a;
    int b;
    flit_t owner;
    flit_t second;
    flit_t other_side;
    flit_t loser;
    int made_before;
    int taken_before;

    start(45, 4, 1000);
    made_before = model.swap_reservations_made;
    taken_before = model.swap_reservations_taken;
    $display("%0t cycle %0d: filling swap buffer 2 from ring 3", $time, cycle);
    set_rings(MODE_IDLE, MODE_IDLE, MODE_NEUTRAL, MODE_IDLE);
    loop_max = 1;
    a = cycle + 4;
    for (int i = 0; i < 70; i++)
      send(3, a + i, ring_flit(dest_toward(3, 2), 0));
    a = a + 80;

    // let a qualified flit reserve for the upper side and a second one fail to
    owner = ring_flit(dest_on_ring(2), 5);
    second = ring_flit(dest_on_ring(1), 6);
    other_side = ring_flit(dest_on_ring(2), 7);
    hold(owner);
    hold(second);
    hold(other_side);
    send(3, a, owner);
    send(3, a + 2, second);
    send(1, a + 4, other_side);
    hole(2, a + 40);
    send(3, a + 60, ring_flit(dest_on_ring(2), 0));
    send(3, a + 80, ring_flit(dest_on_ring(0), 9));
    send(1, a + 90, ring_flit(dest_on_ring(2), 1));
    wait_until(a + 10);
    if (model.swap_reservations_made - made_before != 2)
      error($sformatf("expected two swap reservations in buffer 2, model made %0d",
                      model.swap_reservations_made - made_before));
    read_register(ADDR_STATUS);
    wait_until(a + 100);
    read_register(ADDR_STATUS);

    // bring the owner back after exactly 256 cycles
    wait_until(a + 200);
    send_again(3, a + 256, owner);
    hole(2, a + 270);
    send(1, a + 300, ring_flit(dest_on_ring(2), 0));
    send(1, a + 340, ring_flit(dest_on_ring(3), 0));
    wait_until(a + 262);
    if (model.swap_reservations_taken - taken_before != 1)
      error("the owner returning after 256 cycles did not take its reservation");
    $display("%0t cycle %0d: owner took its entry after 256 cycles", $time, cycle);
    read_register(ADDR_STATUS);
    wait_until(a + 350);
    read_register(ADDR_STATUS);

    // make a contest loser at the threshold reserve in buffer 1
    $display("%0t cycle %0d: contest for buffer 1", $time, cycle);
    set_rings(MODE_IDLE, MODE_NEUTRAL, MODE_NEUTRAL, MODE_IDLE);
    b = cycle + 10;
    loser = ring_flit(dest_on_ring(0), 4);
    hold(loser);
    send(0, b, ring_flit(dest_on_ring(1), 0));
    send(2, b, loser);
    send(0, b + 1, ring_flit(dest_on_ring(2), 0));
    send(2, b + 1, ring_flit(dest_on_ring(1), 6));
    wait_until(b + 20);
    read_register(ADDR_STATUS);
    wait_until(b + 120);
    send_again(2, b + LAP, loser);
    wait_until(b + LAP + 8);
    read_register(ADDR_STATUS);

    // repeat for every other buffer and side
    set_rings(MODE_IDLE, MODE_IDLE, MODE_IDLE, MODE_IDLE);
    wait_cycles(20);
    while (model.buffer_level(1) > 0 || model.buffer_level(2) > 0)
      wait_cycles(1);
    begin
      int taken = model.swap_reservations_taken;
      $display("%0t cycle %0d: reservations in every buffer", $time, cycle);
      reserve_case(0, 1, 4);
      reserve_case(1, 0, 4);
      reserve_case(1, 2, 4);
      reserve_case(2, 1, 4);
      reserve_case(3, 2, 4);
      if (model.swap_reservations_taken != taken + 5)
        error("an owner did not take its reservation");
    end

    // run random traffic at a low threshold
    $display("%0t cycle %0d: random traffic with a low loop threshold", $time, cycle);
    for (int r = 0; r < RINGS; r++)
      fill_percent[r] = 85;
    here_percent = 15;
    offhome_percent = 55;
    loop_max = 6;
    set_rings(MODE_RANDOM, MODE_NEUTRAL, MODE_RANDOM, MODE_RANDOM);
    set_inject(AGENT_RANDOM, 30);
    set_eject(AGENT_RANDOM, 50);
    wait_cycles(300);
    set_rings(MODE_RANDOM, MODE_RANDOM, MODE_NEUTRAL, MODE_RANDOM);
    wait_cycles(300);
    read_register(ADDR_STATUS);
    drain("reserve");
    wait_cycles(340);
    read_register(ADDR_STATUS);
  endtask

  // fill buffer w from ring r and leave a reservation there that nobody claims
  function automatic void unclaimed_reservation(int w, int r, int first, int loop_threshold);
    for (int i = 0; i < BUFFER_ENTRIES + 2; i++)
      send(r, first + i, ring_flit(dest_toward(r, w), 0));
    send(r, first + BUFFER_ENTRIES + 4, ring_flit(dest_toward(r, w), loop_threshold));
  endfunction

  // a stranger after the lapse finds the one free entry
  function automatic void after_lapse(int w, int r, int first);
    hole(w, first);
    send(r, first + 4, ring_flit(dest_toward(r, w), 0));
  endfunction

  // every reservation slot lapses after 320 cycles
  task automatic test_lapse();
    int a;
    int written;
    start(26, 3, 1000);

    $display("%0t cycle %0d: reservations in buffers 0 and 3", $time, cycle);
    set_rings(MODE_NEUTRAL, MODE_IDLE, MODE_IDLE, MODE_NEUTRAL);
    a = cycle + 4;
    unclaimed_reservation(0, 1, a, 3);
    unclaimed_reservation(3, 2, a, 3);
    wait_until(a + BUFFER_ENTRIES + 10);
    read_register(ADDR_STATUS);
    a = a + BUFFER_ENTRIES + 4;
    after_lapse(0, 1, a + RESERVATION_LIFE + 10);
    after_lapse(3, 2, a + RESERVATION_LIFE + 10);
    wait_until(a + RESERVATION_LIFE - 120);
    read_register(ADDR_STATUS);
    wait_until(a + RESERVATION_LIFE + 8);
    written = model.buffered_seen;
    wait_until(a + RESERVATION_LIFE + 20);
    if (model.buffered_seen != written + 2)
      error("a stranger was refused after the reservations in buffers 0 and 3 lapsed");
    read_register(ADDR_STATUS);
    set_rings(MODE_IDLE, MODE_IDLE, MODE_IDLE, MODE_IDLE);
    while (model.buffer_level(0) > 0 || model.buffer_level(3) > 0)
      wait_cycles(1);

    $display("%0t cycle %0d: reservations on both sides of buffers 1 and 2", $time, cycle);
    set_rings(MODE_IDLE, MODE_NEUTRAL, MODE_NEUTRAL, MODE_IDLE);
    a = cycle + 4;
    unclaimed_reservation(1, 0, a, 3);
    unclaimed_reservation(2, 3, a, 3);
    send(2, a + BUFFER_ENTRIES + 6, ring_flit(dest_toward(2, 1), 5));
    send(1, a + BUFFER_ENTRIES + 8, ring_flit(dest_toward(1, 2), 6));
    wait_until(a + BUFFER_ENTRIES + 12);
    read_register(ADDR_STATUS);
    a = a + BUFFER_ENTRIES + 8;
    after_lapse(1, 0, a + RESERVATION_LIFE + 10);
    after_lapse(2, 3, a + RESERVATION_LIFE + 10);
    wait_until(a + RESERVATION_LIFE - 120);
    read_register(ADDR_STATUS);
    wait_until(a + RESERVATION_LIFE + 8);
    written = model.buffered_seen;
    wait_until(a + RESERVATION_LIFE + 20);
    if (model.buffered_seen != written + 2)
      error("a stranger was refused after the reservations in buffers 1 and 2 lapsed");
    read_register(ADDR_STATUS);
    drain("lapse");
  endtask

  // eject credits, the eject reservation and full and empty queues
  task automatic test_eject();
    int t;
    flit_t late;
    flit_t looping;
    flit_t waiting;
    flit_t absent;
    flit_t blocked;

    start(13, 3, 1000);
    $display("%0t cycle %0d: single flits in the inject queues", $time, cycle);
    inject_count(0, 1);
    wait_cycles(30);
    inject_count(1, 1);
    wait_cycles(30);
    inject_count(0, 3);
    inject_count(1, 3);
    wait_cycles(40);
    if (model.injects_seen != 8)
      error($sformatf("expected 8 injects, saw %0d", model.injects_seen));

    // offer one class alone in every cycle
    for (int k = 0; k < CLASSES; k++) begin
      int injected_before = model.injects_seen;
      $display("%0t cycle %0d: class %0d alone in every cycle", $time, cycle, k);
      inject_mode[k] = AGENT_ALWAYS;
      wait_cycles(100);
      $display("%0t cycle %0d: class %0d injected %0d flits", $time, cycle, k, model.injects_seen - injected_before);

      // inject from a deep queue while the tile writes and the other class cuts in
      set_rings(MODE_NEUTRAL, MODE_NEUTRAL, MODE_NEUTRAL, MODE_NEUTRAL);
      inject_count(1 - k, 1);
      wait_cycles(100);
      set_rings(MODE_IDLE, MODE_IDLE, MODE_IDLE, MODE_IDLE);
      injected_before = model.injects_seen;
      for (int i = 0; i < 6; i++) begin
        wait_cycles(15);
        inject_count(1 - k, 1);
      end
      wait_cycles(10);
      $display("%0t cycle %0d: class %0d injected %0d flits from a deep queue", $time, cycle, k,
               model.injects_seen - injected_before);
      inject_mode[k] = AGENT_IDLE;
      wait_cycles(130);
    end

    // vary the rates with the queues near empty
    for (int i = 0; i < 6; i++) begin
      inject_mode[0] = AGENT_RANDOM;
      inject_mode[1] = AGENT_RANDOM;
      inject_percent[0] = 10 + 17 * i;
      inject_percent[1] = 95 - 15 * i;
      for (int r = 0; r < RINGS; r++)
        fill_percent[r] = 20 * i;
      here_percent = 0;
      offhome_percent = 0;
      loop_max = 0;
      set_rings(MODE_RANDOM, MODE_RANDOM, MODE_RANDOM, MODE_RANDOM);
      wait_cycles(60);
    end
    set_rings(MODE_IDLE, MODE_IDLE, MODE_IDLE, MODE_IDLE);
    set_inject(AGENT_IDLE, 0);
    wait_cycles(20);

    // fill the eject queue to one entry from full, then send two flits back to back
    $display("%0t cycle %0d: eject queue to one entry from full", $time, cycle);
    set_eject(AGENT_IDLE, 0);
    t = cycle + 4;
    for (int i = 0; i < EJECT_ENTRIES - 1; i++)
      send(1, t + i, ring_flit(stop_id, random_below(2)));
    t = t + EJECT_ENTRIES - 1;
    late = ring_flit(stop_id, 0);
    hold(late);
    send(1, t, ring_flit(stop_id, 0));
    send(1, t + 1, late);
    wait_until(t + 8);
    if (model.ejects_seen != EJECT_ENTRIES || model.eject_backlog() != EJECT_ENTRIES)
      error($sformatf("expected 128 ejects with the tile not ready, saw %0d", model.ejects_seen));

    // let a looping flit at the threshold reserve the next credit
    $display("%0t cycle %0d: eject reservation", $time, cycle);
    looping = ring_flit(stop_id, 4);
    hold(looping);
    send(1, t + 10, looping);
    wait_until(t + 14);
    read_register(ADDR_STATUS);
    eject_remaining = 1;
    set_eject(AGENT_COUNT, 0);
    waiting = ring_flit(stop_id, 0);
    hold(waiting);
    t = cycle;
    send(1, t + 20, waiting);
    wait_until(t + 100);
    send_again(1, t + 101, looping);
    wait_until(t + 110);
    if (model.eject_reservations_taken != 1)
      error("the looping flit did not eject on its reserved credit");
    read_register(ADDR_STATUS);

    // leave an eject reservation unclaimed until it lapses
    $display("%0t cycle %0d: eject reservation lapse", $time, cycle);
    absent = ring_flit(stop_id, 5);
    hold(absent);
    t = cycle + 4;
    send(1, t, absent);
    wait_cycles(12);
    eject_remaining = 1;
    wait_cycles(20);
    blocked = ring_flit(stop_id, 0);
    hold(blocked);
    send(1, t + 100, blocked);
    send(1, t + RESERVATION_LIFE + 20, ring_flit(stop_id, 0));
    send(1, t + RESERVATION_LIFE + 24, ring_flit(stop_id, 2));
    send(1, t + RESERVATION_LIFE + 26, ring_flit(stop_id, LOOP_LIMIT));
    wait_until(t + RESERVATION_LIFE + 30);
    if (model.eject_reservations_made != 3)
      error("the absent flit or the saturated one did not reserve a credit");
    read_register(ADDR_STATUS);

    // empty the eject queue, then the held flits come back
    $display("%0t cycle %0d: emptying the eject queue", $time, cycle);
    set_eject(AGENT_RANDOM, 80);
    wait_cycles(200);
    send_again(1, cycle + 2, late);
    send_again(1, cycle + 4, waiting);
    send_again(1, cycle + 6, blocked);
    wait_cycles(60);
    read_register(ADDR_EJECT_COUNT);

    // fill both inject queues while the stop is disabled
    $display("%0t cycle %0d: filling the inject queues with the stop disabled", $time, cycle);
    set_control(stop_id, 1'b0);
    set_inject(AGENT_ALWAYS, 100);
    wait_cycles(300);
    for (int k = 0; k < CLASSES; k++)
      if (model.inject_occupancy(k) != INJECT_ENTRIES || tile_inject_ready[k] !== 1'b0)
        error($sformatf("class %0d queue holds %0d flits with ready %b, expected 128 and low",
                        k, model.inject_occupancy(k), tile_inject_ready[k]));
    set_inject(AGENT_IDLE, 0);
    set_control(stop_id, 1'b1);
    wait_cycles(300);
    read_register(ADDR_INJECT_COUNT);
    drain("eject");
  endtask

  // a flit swapped into buffer w from ring r waits behind a full ring w
  task automatic buffer_starvation(int w, int r, int threshold);
    int buffered_at;
    $display("%0t cycle %0d: buffer %0d head behind a full ring, threshold %0d", $time, cycle, w, threshold);
    set_thresholds(8, threshold);
    set_rings(MODE_IDLE, MODE_IDLE, MODE_IDLE, MODE_IDLE);
    ring_mode[w] = MODE_NEUTRAL;
    wait_cycles(10);
    first_own_token = -1;
    buffered_at = cycle + 2;
    send(r, buffered_at, ring_flit(dest_on_ring(w), 0));
    while (first_own_token < 0 && cycle < buffered_at + threshold + 100)
      wait_cycles(1);
    $display("%0t cycle %0d: first own token %0d cycles after the swap", $time, cycle,
             first_own_token - buffered_at);
    if (first_own_token < 0 || first_own_token - buffered_at > threshold + 12)
      error($sformatf("the starved head of buffer %0d did not raise the throttle within the threshold", w));
    wait_cycles(10);
    ring_mode[w] = MODE_IDLE;
    wait_cycles(20);
    if (model.buffer_level(w) != 0)
      error($sformatf("the head of buffer %0d did not leave after the ring drained", w));
  endtask

  // throttle tokens, starvation and the enable
  task automatic test_throttle();
    int t;

    start(50, 8, 24);
    $display("%0t cycle %0d: forwarding and removing tokens", $time, cycle);
    token_mode = TOKENS_RANDOM;
    token_percent = 60;
    own_token_percent = 15;
    wait_cycles(150);
    t = cycle + 4;
    directed_token_stop[t] = 9;
    directed_token_hops[t] = HOP_LIMIT;
    directed_token_stop[t + 1] = 9;
    directed_token_hops[t + 1] = HOP_LIMIT - 1;
    directed_token_stop[t + 2] = stop_id;
    directed_token_hops[t + 2] = 3;
    directed_token_stop[t + 3] = 0;
    directed_token_hops[t + 3] = 0;
    wait_until(t + 8);
    token_mode = TOKENS_NONE;
    if (own_tokens_seen != 0)
      error("own tokens inserted with nothing waiting");

    // starve the inject head behind four full rings
    $display("%0t cycle %0d: inject starvation", $time, cycle);
    set_rings(MODE_NEUTRAL, MODE_NEUTRAL, MODE_NEUTRAL, MODE_NEUTRAL);
    inject_count(0, 1);
    wait_cycles(90);
    $display("%0t cycle %0d: %0d own tokens", $time, cycle, own_tokens_seen);
    if (own_tokens_seen == 0)
      error("no own token while the inject head starved");
    read_register(ADDR_STATUS);
    hole(0, cycle + 2);
    wait_cycles(20);

    // send foreign tokens in every cycle while the stop is starved
    $display("%0t cycle %0d: foreign tokens while starved", $time, cycle);
    inject_count(1, 1);
    wait_cycles(60);
    token_mode = TOKENS_EVERY;
    token_every_stop = 7;
    token_every_hops = 5;
    wait_cycles(30);
    t = model.injects_seen;
    hole(3, cycle + 2);
    wait_cycles(10);
    if (model.injects_seen != t + 1)
      error("a starved stop did not inject under foreign tokens");

    // hold a new flit back while throttled and not starved
    inject_count(0, 1);
    wait_cycles(40);
    t = model.injects_seen;
    hole(1, cycle + 2);
    hole(2, cycle + 3);
    fork
      read_register(ADDR_STATUS);
      wait_cycles(100);
    join
    if (model.injects_seen != t)
      error("a throttled stop injected");
    token_mode = TOKENS_NONE;
    wait_cycles(60);
    hole(2, cycle + 2);
    wait_cycles(10);
    set_rings(MODE_IDLE, MODE_IDLE, MODE_IDLE, MODE_IDLE);
    wait_cycles(20);

    // starve each swap-buffer head behind a full ring
    set_inject(AGENT_RANDOM, 50);
    buffer_starvation(1, 0, 24);
    buffer_starvation(0, 1, 16);
    buffer_starvation(2, 3, 33);
    buffer_starvation(3, 2, 9);
    set_inject(AGENT_IDLE, 0);
    wait_cycles(20);

    // try a starvation threshold of zero
    $display("%0t cycle %0d: starvation threshold zero", $time, cycle);
    set_thresholds(8, 0);
    set_rings(MODE_NEUTRAL, MODE_NEUTRAL, MODE_NEUTRAL, MODE_NEUTRAL);
    wait_cycles(10);
    t = own_tokens_seen;
    inject_count(1, 1);
    wait_cycles(30);
    if (own_tokens_seen == t)
      error("no own token with a starvation threshold of zero");
    hole(2, cycle + 2);
    wait_cycles(30);
    set_rings(MODE_IDLE, MODE_IDLE, MODE_IDLE, MODE_IDLE);
    wait_cycles(10);

    // clear the enable with a flit queued
    $display("%0t cycle %0d: enable cleared with a flit queued", $time, cycle);
    set_thresholds(8, 150);
    set_rings(MODE_NEUTRAL, MODE_NEUTRAL, MODE_NEUTRAL, MODE_NEUTRAL);
    inject_count(0, 1);
    wait_cycles(4);
    set_control(stop_id, 1'b0);
    t = own_tokens_seen;
    wait_cycles(300);
    read_register(ADDR_STATUS);
    if (own_tokens_seen != t)
      error("a disabled stop inserted tokens");
    set_rings(MODE_IDLE, MODE_IDLE, MODE_IDLE, MODE_IDLE);
    wait_cycles(10);
    set_control(stop_id, 1'b1);

    // run random tokens and traffic
    $display("%0t cycle %0d: random tokens and traffic", $time, cycle);
    for (int r = 0; r < RINGS; r++)
      fill_percent[r] = 90;
    here_percent = 10;
    offhome_percent = 30;
    loop_max = 2;
    set_rings(MODE_RANDOM, MODE_RANDOM, MODE_RANDOM, MODE_RANDOM);
    set_inject(AGENT_RANDOM, 50);
    set_eject(AGENT_RANDOM, 80);
    token_mode = TOKENS_RANDOM;
    token_percent = 20;
    own_token_percent = 5;
    wait_cycles(400);
    read_register(ADDR_STATUS);
    drain("throttle");
  endtask

  // Write STARVATION_THRESHOLD back and forth between zero and values far
  // above every count, while another stop's last-hop token arrives in every
  // cycle, the rings are busy and both classes present flits. Rings 1 and 2
  // swap out into buffers 0 and 3, whose heads wait behind rings 0 and 3
  // and leave in about a quarter of the cycles.
  task automatic test_starvation_change();
    int thresholds [9] = '{56, 0, 54, 0, 56, 0, 54, 0, 256};
    start(50, 8, 0);
    lap_returns = 1'b0;
    here_percent = 0;
    offhome_percent = 0;
    loop_max = 2;
    fill_percent[0] = 75;
    fill_percent[1] = 60;
    fill_percent[2] = 60;
    fill_percent[3] = 75;
    want_ring[1] = 0;
    want_ring[2] = 3;
    set_rings(MODE_RANDOM, MODE_WANT, MODE_WANT, MODE_RANDOM);
    set_inject(AGENT_ALWAYS, 100);
    set_eject(AGENT_ALWAYS, 100);
    token_mode = TOKENS_EVERY;
    token_every_stop = 7;
    token_every_hops = HOP_LIMIT;
    wait_cycles(150);

    $display("%0t cycle %0d: starvation thresholds written under tokens, buffer 3 holds %0d flits", $time, cycle,
             model.buffer_level(3));
    agreement_watch = 1'b1;
    foreach (thresholds[i]) begin
      write_register(ADDR_STARVATION_THRESHOLD, 32'(thresholds[i]));
      wait_cycles(20);
    end
    agreement_watch = 1'b0;
    $display("%0t cycle %0d: %0d slots compared insertion with inject, %0d skipped", $time, cycle,
             agreement_checked, agreement_skipped);
    if (agreement_checked < 200)
      error($sformatf("only %0d slots compared insertion with inject", agreement_checked));

    token_mode = TOKENS_NONE;
    set_inject(AGENT_IDLE, 0);
    settle("starvation thresholds", 800);
  endtask

  // every register, unmapped addresses and the disabled stop
  task automatic test_registers();
    logic [11:0] unmapped [10] = '{12'h008, 12'h00f, 12'h010, 12'h0ff, 12'h100, 12'h400, 12'h800,
                                   12'h801, 12'h803, 12'hfff};
    power_on();
    stop_id = 0;
    $display("%0t cycle %0d: test registers, reset values", $time, cycle);
    read_all_registers();
    foreach (unmapped[i])
      read_register(unmapped[i]);

    $display("%0t cycle %0d: writable fields", $time, cycle);
    config_busy = 1'b1;
    write_register(ADDR_CONTROL, 32'hffff_ffff);
    read_register(ADDR_CONTROL);
    write_register(ADDR_CONTROL, 32'h0000_0000);
    read_register(ADDR_CONTROL);
    write_register(ADDR_CONTROL, 32'h0000_2a01);
    read_register(ADDR_CONTROL);
    write_register(ADDR_LOOP_THRESHOLD, 32'hffff_fff0);
    read_register(ADDR_LOOP_THRESHOLD);
    write_register(ADDR_LOOP_THRESHOLD, 32'hffff_ffff);
    read_register(ADDR_LOOP_THRESHOLD);
    write_register(ADDR_STARVATION_THRESHOLD, 32'hdead_beef);
    read_register(ADDR_STARVATION_THRESHOLD);
    write_register(ADDR_STATUS, 32'hffff_ffff);
    read_register(ADDR_STATUS);
    foreach (unmapped[i])
      write_register(unmapped[i], 32'hffff_ffff);
    read_register(ADDR_CONTROL);
    read_register(ADDR_LOOP_THRESHOLD);
    read_register(ADDR_STARVATION_THRESHOLD);
    write_register(ADDR_LOOP_THRESHOLD, 32'd8);
    write_register(ADDR_STARVATION_THRESHOLD, 32'd256);
    write_register(ADDR_CONTROL, 32'h0000_0601);
    stop_id = 6;
    wait_cycles(6);
    config_busy = 1'b0;

    // count random traffic
    $display("%0t cycle %0d: counters", $time, cycle);
    for (int r = 0; r < RINGS; r++)
      fill_percent[r] = 70;
    here_percent = 20;
    offhome_percent = 40;
    loop_max = 2;
    set_rings(MODE_RANDOM, MODE_RANDOM, MODE_RANDOM, MODE_RANDOM);
    set_inject(AGENT_RANDOM, 50);
    set_eject(AGENT_RANDOM, 70);
    for (int a = 4; a < 8; a++)
      read_register(12'(a));
    drain("counters");
    for (int a = 4; a < 8; a++) begin
      read_register(12'(a));
      write_register(12'(a), 32'h1234_5678);
      read_register(12'(a));
    end

    // disable the stop with flits in buffer 2
    $display("%0t cycle %0d: disabled stop", $time, cycle);
    set_rings(MODE_IDLE, MODE_WANT, MODE_NEUTRAL, MODE_IDLE);
    want_ring[1] = 2;
    fill_percent[1] = 100;
    wait_cycles(12);
    set_rings(MODE_IDLE, MODE_IDLE, MODE_NEUTRAL, MODE_IDLE);
    wait_cycles(4);
    if (model.buffer_level(2) == 0)
      error("buffer 2 did not take the swaps before the stop was disabled");
    set_control(stop_id, 1'b0);
    set_rings(MODE_RANDOM, MODE_RANDOM, MODE_RANDOM, MODE_RANDOM);
    here_percent = 30;
    offhome_percent = 50;
    loop_max = 15;
    set_inject(AGENT_RANDOM, 30);
    token_mode = TOKENS_RANDOM;
    token_percent = 30;
    own_token_percent = 10;
    wait_cycles(300);
    if (model.buffer_level(2) != 0)
      error("a disabled stop did not drain its swap buffer");
    for (int a = 4; a < 7; a++)
      read_register(12'(a));
    set_rings(MODE_IDLE, MODE_IDLE, MODE_IDLE, MODE_IDLE);
    set_inject(AGENT_IDLE, 0);
    token_mode = TOKENS_NONE;
    wait_cycles(10);

    // move the ejects with a new stop number
    $display("%0t cycle %0d: new stop number", $time, cycle);
    set_control(9, 1'b1);
    loop_max = 2;
    here_percent = 30;
    set_rings(MODE_RANDOM, MODE_RANDOM, MODE_RANDOM, MODE_RANDOM);
    set_inject(AGENT_RANDOM, 40);
    wait_cycles(200);
    drain("registers");
    read_all_registers();
  endtask

  // background traffic for the reset runs
  function automatic void busy_traffic();
    for (int r = 0; r < RINGS; r++)
      fill_percent[r] = 70;
    here_percent = 15;
    offhome_percent = 40;
    loop_max = 2;
    set_rings(MODE_RANDOM, MODE_RANDOM, MODE_RANDOM, MODE_RANDOM);
    set_inject(AGENT_RANDOM, 50);
    set_eject(AGENT_RANDOM, 70);
    token_mode = TOKENS_RANDOM;
    token_percent = 10;
    own_token_percent = 5;
  endfunction

  // core reset alone, in mid-traffic
  task automatic test_core_reset();
    start(29, 5, 200);
    busy_traffic();
    wait_cycles(300);

    // reset after an odd count, then access in the first cycle after release
    if (reg_accesses % 2 == 0)
      read_register(ADDR_STATUS);
    fork
      core_reset(24);
      begin
        wait (rst_n === 1'b0);
        wait (rst_n === 1'b1);
        config_busy = 1'b1;
        write_register(ADDR_CONTROL, 32'((29 << 8) | 1));
        wait_cycles(6);
        config_busy = 1'b0;
      end
    join
    wait_cycles(20);
    read_all_registers();
    wait_cycles(200);

    // reset after an even count, with a write in flight
    if (reg_accesses % 2 == 1)
      read_register(ADDR_STATUS);
    fork
      write_register(ADDR_STARVATION_THRESHOLD, 32'h0000_0123);
      begin
        wait_cycles(12);
        core_reset(20);
      end
    join
    read_register(ADDR_STARVATION_THRESHOLD);
    read_register(ADDR_CONTROL);
    set_control(29, 1'b1);
    wait_cycles(200);

    // raise a request during the reset
    fork
      core_reset(60);
      begin
        wait_cycles(10);
        write_register(ADDR_LOOP_THRESHOLD, 32'd5);
        read_register(ADDR_CONTROL);
      end
    join
    read_register(ADDR_LOOP_THRESHOLD);
    set_control(29, 1'b1);
    wait_cycles(200);

    // reset with a read in flight, after an odd count
    if (reg_accesses % 2 == 0)
      read_register(ADDR_STATUS);
    fork
      read_register(ADDR_CONTROL);
      begin
        wait_cycles(20);
        core_reset(16);
      end
    join
    set_control(29, 1'b1);
    wait_cycles(100);
    read_all_registers();
    drain("core reset");
    read_all_registers();
  endtask

  // Write CONTROL between two settings while a flit arrives on every ring
  // in every cycle. A token with the stop number being written arrives in
  // every cycle too, and shows which setting each slot was handled under.
  task automatic control_writes(int first_stop, bit first_enable, int second_stop, int writes);
    int marked_old;
    int marked_new;
    $display("%0t cycle %0d: CONTROL between stop %0d (enable %0d) and stop %0d under traffic", $time, cycle,
             first_stop, first_enable, second_stop);
    set_control(first_stop, first_enable);
    control_stops[0] = first_stop;
    control_stops[1] = second_stop;
    foreach (control_here[i])
      control_here[i] = 1'b0;
    control_here[first_stop] = first_enable;
    control_here[second_stop] = 1'b1;
    control_watch = 1'b1;
    token_mode = TOKENS_EVERY;
    token_every_hops = 5;
    set_rings(MODE_CONTROL, MODE_CONTROL, MODE_CONTROL, MODE_CONTROL);
    for (int i = 0; i < writes; i++) begin
      int stop = i % 2 == 0 ? second_stop : first_stop;
      bit enable = i % 2 == 0 ? 1'b1 : first_enable;
      token_every_stop = stop;
      control_probe = stop;
      wait_cycles(8);
      stop_also = stop;
      marked_old = model.slots_marked_old;
      marked_new = model.slots_marked_new;
      write_register(ADDR_CONTROL, 32'((stop << 8) | int'(enable)));
      stop_also = stop_id;
      stop_id = stop;
      wait_cycles(10);
      marked_old = model.slots_marked_old - marked_old;
      marked_new = model.slots_marked_new - marked_new;
      $display("%0t cycle %0d: write of stop %0d, enable %0d: %0d slots of the write under the old setting, %0d under the new",
               $time, cycle, stop, enable, marked_old, marked_new);
      if (marked_old == 0 || marked_new == 0)
        error($sformatf("the write of stop %0d left no slot marked under the old or the new setting", stop));
    end
    set_rings(MODE_IDLE, MODE_IDLE, MODE_IDLE, MODE_IDLE);
    token_mode = TOKENS_NONE;
    control_probe = -1;
    wait_cycles(4);
    settle($sformatf("CONTROL between stops %0d and %0d", first_stop, second_stop), 800);
    $display("%0t cycle %0d: followed %0d flits, %0d delivered to the tile", $time, cycle, control_slot.size(),
             control_ejected.size());
    control_watch = 1'b0;
    stop_also = -1;
    control_slot.delete();
    control_ring.delete();
    control_loop.delete();
    control_left.delete();
    control_ejected.delete();
  endtask

  // bring the stop up from disabled stop 0, then renumber it from 43 to 61
  task automatic test_control_change();
    start(0, 8, 16'hffff, 1'b0);
    lap_returns = 1'b0;
    set_inject(AGENT_RANDOM, 30);
    control_writes(0, 1'b0, 39, 3);
    control_writes(43, 1'b1, 61, 3);
    set_inject(AGENT_IDLE, 0);
    settle("control change", 400);
  endtask

  // A read of LOOP_THRESHOLD met by a core reset of eight cycles. The reset
  // falls at offsets around the reg_clk edge that raises reg_ack and loads
  // reg_rdata, three and a half reg_clk cycles after the request rises. The
  // fine steps put the clk edges of an access repeated after the reset on
  // both sides of that edge.
  task automatic test_read_reset();
    real offsets [$];
    int  late = 0;
    int  near = 0;
    int  between = 0;
    int  early = 0;
    start(17, 8, 16'hffff, 1'b0);
    lap_returns = 1'b0;
    $display("%0t cycle %0d: reads of LOOP_THRESHOLD met by a core reset", $time, cycle);
    for (real y = -33.1; y < 7.0; y += 3.6)
      offsets.push_back(y);
    for (real y = -21.4; y < -16.8; y += 0.29)
      offsets.push_back(y);

    foreach (offsets[i]) begin
      logic [31:0] data;
      real lead;
      write_register(ADDR_LOOP_THRESHOLD, 32'd5);
      fork
        read_register_value(ADDR_LOOP_THRESHOLD, data);
        begin
          wait (reg_req === 1'b1);
          timed_core_reset($realtime + 3.5 * reg_period_ns + offsets[i], 8);
        end
      join
      lead = ack_rise_ns - reset_fall_ns;
      $display("%0t cycle %0d: rst_n fell %0.2f ns before reg_ack rose, the read returned %0d", $time, cycle,
               lead, data);

      // judge the read by the rows of the reset table
      if (lead < 0.0) begin
        late++;
        if (data !== 32'd5)
          error($sformatf("read with rst_n falling %0.2f ns after reg_ack rose returned %0d, expected 5", -lead,
                          data));
      end else if (lead < 2.0 * reg_period_ns) begin
        near++;
        if (data !== 32'd5)
          error($sformatf("read with rst_n falling %0.2f ns before reg_ack rose returned %0d, expected 5 from before the reset",
                          lead, data));
      end else if (lead <= access_lead_ns()) begin
        between++;
        if (data !== 32'd5 && data !== 32'd8)
          error($sformatf("read with rst_n falling %0.2f ns before reg_ack rose returned %0d, expected 5 or 8", lead,
                          data));
      end else begin
        early++;
        if (data !== 32'd8)
          error($sformatf("read with rst_n falling %0.2f ns before reg_ack rose returned %0d, expected the reset value 8",
                          lead, data));
      end
      expect_register(ADDR_LOOP_THRESHOLD, 32'd8, "loop threshold after the core reset");
    end
    $display("%0t cycle %0d: %0d resets after reg_ack, %0d less than two reg_clk cycles before it, %0d between, %0d earlier",
             $time, cycle, late, near, between, early);
    if (late == 0 || near == 0 || between == 0 || early == 0)
      error("the offsets missed a row of the reset table");
  endtask

  // register reset alone, in mid-traffic
  task automatic test_register_reset();
    logic [31:0] value;
    bit done;
    start(54, 12, 300);
    busy_traffic();
    wait_cycles(200);

    // reset after an odd count, the last access a clear
    if (reg_accesses % 2 == 1)
      read_register(ADDR_STATUS);
    write_register(ADDR_INJECT_COUNT, 32'd0);
    register_reset(8);
    read_register(ADDR_INJECT_COUNT);
    read_register(ADDR_CONTROL);
    wait_cycles(100);

    // reset after an even count
    if (reg_accesses % 2 == 0)
      read_register(ADDR_STATUS);
    write_register(ADDR_EJECT_COUNT, 32'd0);
    register_reset(10);
    read_register(ADDR_EJECT_COUNT);
    read_register(ADDR_LOOP_THRESHOLD);
    wait_cycles(100);

    // cut a clear short
    fork
      reg_access(1'b1, ADDR_SWAP_COUNT, 32'd0, value, done);
      begin
        repeat (2) @(negedge reg_clk);
        register_reset(9);
      end
    join
    if (done)
      $display("%0t cycle %0d: the clear finished before the register reset", $time, cycle);
    read_register(ADDR_SWAP_COUNT);
    wait_cycles(100);
    read_register(ADDR_SWAP_COUNT);

    // reset while reg_ack is high
    fork
      begin
        reg_busy = 1'b1;
        @(negedge reg_clk);
        reg_write = 1'b0;
        reg_addr = ADDR_DEFLECT_COUNT;
        reg_req = 1'b1;
        wait (reg_ack === 1'b1);
        register_reset(8);
        reg_req = 1'b0;
        reg_busy = 1'b0;
      end
    join
    read_register(ADDR_DEFLECT_COUNT);

    // raise a request during the reset
    reg_busy = 1'b1;
    fork
      register_reset(12);
      begin
        repeat (2) @(negedge reg_clk);
        reg_write = 1'b0;
        reg_addr = ADDR_CONTROL;
        reg_req = 1'b1;
        wait (reg_rst_n === 1'b1);
      end
    join
    while (reg_ack !== 1'b1)
      @(negedge reg_clk);
    if (reg_rdata !== model.register_now(ADDR_CONTROL))
      error($sformatf("CONTROL read through a register reset gave 0x%08x", reg_rdata));
    reg_req = 1'b0;
    while (reg_ack === 1'b1)
      @(negedge reg_clk);
    reg_busy = 1'b0;
    read_register(ADDR_CONTROL);
    read_register(ADDR_LOOP_THRESHOLD);
    read_register(ADDR_STARVATION_THRESHOLD);
    for (int a = 4; a < 8; a++)
      read_register(12'(a));
    drain("register reset");
    for (int a = 4; a < 8; a++)
      read_register(12'(a));
  endtask

  // One access that a register reset cuts short while a core reset holds
  // the clk side back. The host drives other fields from the start of the
  // register reset, and the core leaves reset while the clk side still sees
  // the request, so the clk side takes the held access after the fields have
  // changed. Only the accepted access may take effect, once or not at all.
  task automatic held_access_round(bit write, logic [11:0] addr, logic [31:0] wdata, bit later_write,
                                   logic [11:0] later_addr, logic [31:0] later_wdata, int low_cycles,
                                   output bit took_effect);
    logic [11:0] checked [3] = '{ADDR_CONTROL, ADDR_LOOP_THRESHOLD, ADDR_STARVATION_THRESHOLD};
    logic [31:0] reset_value [3] = '{32'd0, LOOP_RESET, STARVATION_RESET};
    logic [31:0] mask [3] = '{CONTROL_MASK, LOOP_MASK, STARVATION_MASK};
    string access;
    int req_cycle;
    real accept_ns;
    real release_ns;
    bit acknowledged = 1'b0;
    took_effect = 1'b0;
    if (write)
      access = $sformatf("write of 0x%08x to 0x%03x", wdata, addr);
    else
      access = $sformatf("read of 0x%03x", addr);
    while (reg_busy)
      @(negedge reg_clk);
    reg_busy = 1'b1;
    repeat (2) @(negedge reg_clk);
    while (!reg_rst_n || reg_ack === 1'b1)
      @(negedge reg_clk);

    // raise the request, with the core reset falling before the edge that accepts it
    reg_write = write;
    reg_addr = addr;
    reg_wdata = wdata;
    reg_req = 1'b1;
    req_cycle = cycle;
    accept_ns = $realtime + reg_period_ns / 2.0;
    model.register_request(write, addr, wdata, req_cycle);
    fork
      timed_core_reset($realtime + 1.0, low_cycles);
      begin
        wait (rst_n === 1'b0);
        wait (rst_n === 1'b1);
        release_ns = $realtime;
      end
      begin
        // cut the access short and drive the other fields through the reset
        @(negedge reg_clk);
        reg_rst_n = 1'b0;
        reg_req = 1'b0;
        reg_write = later_write;
        reg_addr = later_addr;
        reg_wdata = later_wdata;
        repeat (9) begin
          @(negedge reg_clk);
          if (reg_ack === 1'b1)
            acknowledged = 1'b1;
        end
        reg_rst_n = 1'b1;
        reg_resets_done++;
      end
    join
    $display("%0t cycle %0d: %s cut short, rst_n rose %0.2f ns after the request was accepted", $time, cycle,
             access, release_ns - accept_ns);
    if (acknowledged)
      error($sformatf("the %s was acknowledged through a register reset", access));
    model.register_abort(write, addr, wdata, req_cycle, cycle);
    reg_busy = 1'b0;

    // The fields that the host drove after the request still stand on the
    // port until the first read below, which starts right after the reset.
    foreach (checked[i]) begin
      logic [31:0] value;
      logic [31:0] performed = wdata & mask[i];
      bit written = write && addr == checked[i];
      read_register_value(checked[i], value);
      if (written && value === performed && performed !== reset_value[i])
        took_effect = 1'b1;
      if (value !== reset_value[i] && !(written && value === performed))
        error($sformatf("after the %s, register 0x%03x reads 0x%08x, expected 0x%08x%s", access, checked[i],
                        value, reset_value[i], written ? $sformatf(" or 0x%08x", performed) : ""));
    end
    if (took_effect)
      $display("%0t cycle %0d: the %s took effect once", $time, cycle, access);
    else
      $display("%0t cycle %0d: the %s took no effect", $time, cycle, access);
  endtask

  // Accesses cut short by a register reset, each followed by other fields
  task automatic test_held_access();
    int low_cycles [2] = '{13, 18};
    int writes_performed = 0;
    bit took_effect;
    if (!powered)
      power_on();
    $display("%0t cycle %0d: test held_access, accesses held through a register reset", $time, cycle);

    // finish one access first, so that the port has seen the core out of reset
    read_register(ADDR_CONTROL);
    foreach (low_cycles[i]) begin
      held_access_round(1'b1, ADDR_LOOP_THRESHOLD, 32'd3, 1'b1, ADDR_LOOP_THRESHOLD, 32'd12, low_cycles[i],
                        took_effect);
      writes_performed += took_effect;
      held_access_round(1'b1, ADDR_LOOP_THRESHOLD, 32'd3, 1'b1, ADDR_STARVATION_THRESHOLD, 32'h0000_0321,
                        low_cycles[i], took_effect);
      writes_performed += took_effect;
      held_access_round(1'b0, ADDR_LOOP_THRESHOLD, 32'd0, 1'b1, ADDR_CONTROL, 32'h0000_2a01, low_cycles[i],
                        took_effect);
      held_access_round(1'b1, ADDR_STARVATION_THRESHOLD, 32'h0000_0044, 1'b0, ADDR_STARVATION_THRESHOLD,
                        32'h0000_ffff, low_cycles[i], took_effect);
      writes_performed += took_effect;
    end
    $display("%0t cycle %0d: %0d of 6 writes took effect after the core reset", $time, cycle,
             writes_performed);
  endtask

  // mixed random traffic
  task automatic test_random();
    int stop = random_below(STOPS);
    int phases = 8;
    start(stop, random_below(6), random_below(80));
    for (int phase = 0; phase < phases; phase++) begin
      int pattern = random_below(5);
      for (int r = 0; r < RINGS; r++)
        fill_percent[r] = 40 + random_below(61);
      here_percent = 5 + random_below(25);
      offhome_percent = 20 + random_below(50);
      loop_max = random_below(8);
      set_rings(MODE_RANDOM, MODE_RANDOM, MODE_RANDOM, MODE_RANDOM);
      case (pattern)
        0: ring_mode[1 + random_below(2)] = MODE_NEUTRAL;
        1: begin
          int r = random_below(RINGS);
          ring_mode[r] = MODE_NEUTRAL;
          if (r > 0) begin
            ring_mode[r - 1] = MODE_WANT;
            want_ring[r - 1] = r;
          end
          if (r < RINGS - 1) begin
            ring_mode[r + 1] = MODE_WANT;
            want_ring[r + 1] = r;
          end
        end
        2: for (int r = 0; r < RINGS; r++) fill_percent[r] = 15;
        default: ;
      endcase
      set_inject(AGENT_RANDOM, 0);
      inject_percent[0] = random_below(101);
      inject_percent[1] = random_below(101);
      set_eject(AGENT_RANDOM, 20 + random_below(81));
      token_mode = chance(50) ? TOKENS_RANDOM : TOKENS_NONE;
      token_percent = random_below(30);
      own_token_percent = 5;
      $display("%0t cycle %0d: phase %0d, pattern %0d", $time, cycle, phase, pattern);
      fork
        begin
          read_register(ADDR_STATUS);
          read_register(12'(ADDR_INJECT_COUNT + random_below(4)));
        end
        wait_cycles(260);
      join
    end
    drain("random");
    read_all_registers();
  endtask

  // expected outcome of one flit's swap bid
  localparam int EXPECT_REFUSE = 0;
  localparam int EXPECT_TAKE = 1;

  task automatic expect_register(logic [11:0] addr, logic [31:0] value, string label);
    logic [31:0] data;
    read_register_value(addr, data);
    if (data !== value)
      error($sformatf("%s: register 0x%03x reads 0x%08x, expected 0x%08x", label, addr, data, value));
    else
      $display("%0t cycle %0d: %s: register 0x%03x reads 0x%08x", $time, cycle, label, addr, data);
  endtask

  function automatic void expect_outcome(flit_t f, int expected, string label);
    int serial = flit_serial(f);
    if (!model.swap_outcome.exists(serial))
      error($sformatf("%s: %s never bid for a swap buffer", label, describe(f)));
    else if (expected == EXPECT_REFUSE && model.swap_outcome[serial] != OUTCOME_REFUSED)
      error($sformatf("%s: %s taken by a swap buffer, which should refuse it", label, describe(f)));
    else if (expected == EXPECT_TAKE && model.swap_outcome[serial] == OUTCOME_REFUSED)
      error($sformatf("%s: %s refused by its swap buffer", label, describe(f)));
  endfunction

  function automatic bit directed_pending();
    for (int r = 0; r < RINGS; r++)
      if (directed_flit[r].size() > 0)
        return 1'b1;
    return 1'b0;
  endfunction

  // Wait until the stop holds no flit, without waiting for flits that have
  // gone on around the ring.
  task automatic settle(string label, int limit);
    int start = cycle;
    bit busy;
    set_rings(MODE_IDLE, MODE_IDLE, MODE_IDLE, MODE_IDLE);
    do begin
      wait_cycles(1);
      busy = model.busy() || directed_pending() || inject_holding[0] || inject_holding[1];
    end while (busy && cycle - start < limit);
    wait_cycles(6);
    if (busy) begin
      error($sformatf("%s: flits still held after %0d cycles", label, cycle - start));
      for (int r = 0; r < RINGS; r++)
        foreach (directed_flit[r][x])
          error($sformatf("%s never sent on ring %0d in slot %0d", describe(directed_flit[r][x]), r, x));
      model.report_leftovers();
    end
    $display("%0t cycle %0d: %s settled", $time, cycle, label);
  endtask

  // a ring that feeds buffer b
  function automatic int feeder(int b, int i);
    if (b == 0)
      return 1;
    if (b == RINGS - 1)
      return RINGS - 2;
    return i % 2 == 0 ? b - 1 : b + 1;
  endfunction

  // Fill buffer b behind a full ring and drain it in order. In the first
  // contests slots a flit bids from each side, and the lower ring must win.
  task automatic fill_and_drain(int b, int contests);
    int offers = BUFFER_ENTRIES + 5;
    int first = cycle + 6;
    int release_slot = first + offers + 9;
    int taken = model.buffer_taken[b];
    int refused = model.buffer_refused[b];
    int contested = 0;
    int drain_start;
    flit_t losers [$];

    $display("%0t cycle %0d: filling buffer %0d", $time, cycle, b);
    for (int s = first - 2; s < release_slot; s++)
      send(b, s, ring_flit(dest_on_ring(b), random_below(3)));
    for (int i = 0; i < offers; i++) begin
      send(feeder(b, i), first + i, ring_flit(dest_on_ring(b), random_below(3)));
      if (i < contests && b > 0 && b < RINGS - 1) begin
        flit_t loser = ring_flit(dest_on_ring(b), random_below(3));
        send(b + 1, first + i, loser);
        send(b - 1, first + i, ring_flit(dest_on_ring(b), random_below(3)));
        losers.push_back(loser);
        contested++;
      end
    end
    wait_until(first + offers + 6);
    taken = model.buffer_taken[b] - taken;
    refused = model.buffer_refused[b] - refused;
    if (taken != BUFFER_ENTRIES || refused != offers - BUFFER_ENTRIES + contested)
      error($sformatf("buffer %0d took %0d of %0d flits and refused %0d, expected %0d and %0d", b, taken,
                      offers + contested, refused, BUFFER_ENTRIES, offers - BUFFER_ENTRIES + contested));
    else
      $display("%0t cycle %0d: buffer %0d full with %0d flits, %0d refused", $time, cycle, b, taken, refused);
    foreach (losers[i])
      expect_outcome(losers[i], EXPECT_REFUSE, $sformatf("contest for buffer %0d", b));

    // A buffer that drains with no write competing leaves its ring idle for
    // at most one cycle, and its head register goes in the first two slots.
    model.gap_limit[b] = 1;
    wait_until(release_slot + 5);
    if (!model.departure_slot[b].exists(release_slot) || !model.departure_slot[b].exists(release_slot + 1))
      error($sformatf("buffer %0d did not send its head register in slots %0d and %0d", b, release_slot,
                      release_slot + 1));
    drain_start = cycle;
    while (model.buffer_level(b) > 0 && cycle - drain_start < 3 * BUFFER_ENTRIES)
      wait_cycles(1);
    model.gap_limit[b] = BUFFER_GAP;
    if (model.buffer_level(b) > 0)
      error($sformatf("buffer %0d still holds %0d flits after the drain", b, model.buffer_level(b)));
    else
      $display("%0t cycle %0d: buffer %0d drained in order", $time, cycle, b);
    model.departure_slot[b].delete();
  endtask

  // swap into buffer b while its ring is busy part of the time
  task automatic churn(int b, int slots, int busy_percent, int offer_percent);
    int first = cycle + 4;
    int taken = model.buffer_taken[b];
    int refused = model.buffer_refused[b];
    int straight = model.buffer_straight[b];
    $display("%0t cycle %0d: churning buffer %0d", $time, cycle, b);
    for (int i = 0; i < slots; i++) begin
      if (chance(busy_percent))
        send(b, first + i, ring_flit(dest_on_ring(b), random_below(3)));
      if (chance(offer_percent))
        send(feeder(b, random_below(2)), first + i, ring_flit(dest_on_ring(b), random_below(3)));
      if (b > 0 && b < RINGS - 1 && chance(10)) begin
        send(b - 1, first + i, ring_flit(dest_on_ring(b), random_below(3)));
        send(b + 1, first + i, ring_flit(dest_on_ring(b), random_below(3)));
      end
    end
    wait_until(first + slots + 3);
    settle($sformatf("churn of buffer %0d", b), 400);
    taken = model.buffer_taken[b] - taken;
    $display("%0t cycle %0d: buffer %0d took %0d, refused %0d, sent %0d straight through", $time, cycle, b,
             taken, model.buffer_refused[b] - refused, model.buffer_straight[b] - straight);
    if (taken < slots / 4)
      error($sformatf("buffer %0d took only %0d flits", b, taken));
  endtask

  // fill and drain every buffer through its head register and memory
  task automatic test_buffer_fill();
    start(45, 15, 16'hffff);
    lap_returns = 1'b0;
    for (int b = 0; b < RINGS; b++)
      fill_and_drain(b, b == 1 || b == 2 ? 4 : 0);
    for (int b = RINGS - 1; b >= 0; b--)
      fill_and_drain(b, 0);
    for (int b = 0; b < RINGS; b++)
      churn(b, 300, 55, 75);
    settle("buffer fill", 400);
  endtask

  // random traffic on every ring with a slow tile
  task automatic test_buffer_mix();
    int stops [2] = '{22, 51};
    start(stops[(seed - 1) % 2], 15, 16'hffff);
    lap_returns = 1'b0;
    set_eject(AGENT_RANDOM, 60);
    set_inject(AGENT_RANDOM, 25);
    here_percent = 15;
    near_percent = 10;
    for (int round = 0; round < 5; round++) begin
      $display("%0t cycle %0d: mixed traffic, round %0d", $time, cycle, round);
      for (int r = 0; r < RINGS; r++)
        fill_percent[r] = 60 + random_below(35);
      offhome_percent = 30 + 10 * round;
      set_rings(MODE_MIX, MODE_MIX, MODE_MIX, MODE_MIX);
      wait_cycles(500);
      set_rings(MODE_IDLE, MODE_IDLE, MODE_IDLE, MODE_IDLE);
      wait_cycles(60);
    end
    set_inject(AGENT_IDLE, 0);
    set_eject(AGENT_ALWAYS, 100);
    settle("mixed traffic", 600);
  endtask

  // make and claim one reservation in buffer b from ring side
  task automatic reservation_case(int b, int side, int threshold, bit reset_after);
    int first = cycle + 6;
    int taken = model.buffer_taken[b];
    int slot;
    flit_t below;
    flit_t owner;
    flit_t other;

    $display("%0t cycle %0d: loop threshold %0d, buffer %0d fed from ring %0d", $time, cycle, threshold, b, side);
    ring_mode[b] = MODE_NEUTRAL;
    for (int i = 0; i < BUFFER_ENTRIES; i++)
      send(side, first + i, ring_flit(dest_on_ring(b), 0));
    wait_until(first + BUFFER_ENTRIES + 4);
    if (model.buffer_taken[b] - taken != BUFFER_ENTRIES)
      error($sformatf("buffer %0d took %0d flits, expected %0d", b, model.buffer_taken[b] - taken, BUFFER_ENTRIES));

    // refuse just below the threshold without a reservation
    below = ring_flit(dest_on_ring(b), threshold - 1);
    send(side, cycle + 3, below);
    wait_cycles(8);
    expect_outcome(below, EXPECT_REFUSE, "full buffer");
    expect_register(ADDR_STATUS, 32'h0, $sformatf("status after a refusal at loop %0d", threshold - 1));

    // refuse at the threshold and hold a reservation
    owner = ring_flit(dest_on_ring(b), threshold);
    send(side, cycle + 3, owner);
    wait_cycles(8);
    expect_outcome(owner, EXPECT_REFUSE, "full buffer");
    expect_register(ADDR_STATUS, 32'(1 << (4 + b)), $sformatf("status after a refusal at loop %0d", threshold));

    if (reset_after) begin
      core_reset(12);
      ring_mode[b] = MODE_IDLE;
      expect_register(ADDR_STATUS, 32'h0, "status after core reset");
      expect_register(ADDR_LOOP_THRESHOLD, 32'd8, "loop threshold after core reset");
      expect_register(ADDR_CONTROL, 32'h0, "control after core reset");
      configure(46, 15, 16'hffff, 1'b1);
      wait_cycles(20);
      return;
    end

    // keep one free entry, which only the owner may take
    slot = cycle + 4;
    hole(b, slot);
    other = ring_flit(dest_on_ring(b), 0);
    send(side, slot + 5, other);
    model.swap_outcome.delete(flit_serial(owner));
    send(side, slot + 7, owner);
    wait_until(slot + 12);
    expect_outcome(other, EXPECT_REFUSE, "reserved entry");
    expect_outcome(owner, EXPECT_TAKE, "reserved entry");
    expect_register(ADDR_STATUS, 32'h0, "status after the owner was written");

    // drain with the owner last
    ring_mode[b] = MODE_IDLE;
    settle($sformatf("buffer %0d after the reservation", b), 3 * BUFFER_ENTRIES);
  endtask

  // compare loop counts just below and at each threshold
  task automatic test_threshold();
    int thresholds [7] = '{8, 1, 15, 6, 11, 3, 12};
    int buffers [7] = '{1, 2, 2, 1, 0, 3, 1};
    int sides [7] = '{0, 3, 1, 2, 1, 2, 2};
    power_on();
    lap_returns = 1'b0;
    $display("%0t cycle %0d: test %s, seed %0d, loop thresholds", $time, cycle, test_name, seed);
    expect_register(ADDR_LOOP_THRESHOLD, 32'd8, "loop threshold after power on");
    set_control(46, 1'b1);
    write_register(ADDR_STARVATION_THRESHOLD, 32'hffff);

    // keep the reset value for the first case, and reset in the third
    for (int i = 0; i < 7; i++) begin
      if (i > 0)
        write_register(ADDR_LOOP_THRESHOLD, 32'(thresholds[i]));
      reservation_case(buffers[i], sides[i], thresholds[i], i == 2);
    end

    // reset while each buffer and side holds a reservation
    write_register(ADDR_LOOP_THRESHOLD, 32'd15);
    for (int b = 0; b < RINGS; b++) begin
      if (b > 0)
        reservation_case(b, b - 1, 15, 1'b1);
      if (b < RINGS - 1)
        reservation_case(b, b + 1, 15, 1'b1);
    end
    settle("threshold", 300);
  endtask

  // fill both inject queues while the stop is disabled
  task automatic fill_inject(string label);
    int start = cycle;
    for (int k = 0; k < CLASSES; k++) begin
      inject_mode[k] = AGENT_ALWAYS;
      inject_ready_exact[k] = 1'b1;
    end
    while ((tile_inject_ready[0] !== 1'b0 || tile_inject_ready[1] !== 1'b0 || cycle - start < 20) &&
           cycle - start < 600)
      wait_cycles(1);
    wait_cycles(30);
    for (int k = 0; k < CLASSES; k++) begin
      if (model.inject_occupancy(k) != INJECT_ENTRIES)
        error($sformatf("%s: class %0d holds %0d flits when ready stays low, expected %0d", label, k,
                        model.inject_occupancy(k), INJECT_ENTRIES));
      inject_ready_exact[k] = 1'b0;
    end
    $display("%0t cycle %0d: %s: inject queues hold %0d and %0d flits", $time, cycle, label,
             model.inject_occupancy(0), model.inject_occupancy(1));
  endtask

  // fill the inject queues to 128 and drain them, with a reset between
  task automatic test_inject_fill();
    int accepted_before [CLASSES];
    int injects_at_reset;
    start(9, 15, 16'hffff, 1'b0);
    lap_returns = 1'b0;
    for (int k = 0; k < CLASSES; k++)
      accepted_before[k] = inject_accepted_total[k];
    fill_inject("first fill");

    // enable for round-robin injects on idle rings
    set_control(9, 1'b1);
    model.backlog_check = 1'b1;
    inject_mode[1] = AGENT_RANDOM;
    inject_percent[1] = 50;
    wait_cycles(400);
    for (int k = 0; k < CLASSES; k++)
      if (inject_accepted_total[k] - accepted_before[k] < INJECT_ENTRIES + 60)
        error($sformatf("class %0d took only %0d flits after the stop began to inject", k,
                        inject_accepted_total[k] - accepted_before[k] - INJECT_ENTRIES));

    // busy some rings to move injects to the lowest free one
    here_percent = 0;
    offhome_percent = 0;
    near_percent = 0;
    for (int r = 0; r < RINGS; r++)
      fill_percent[r] = r == 1 || r == 3 ? 70 : 40;
    set_rings(MODE_MIX, MODE_MIX, MODE_MIX, MODE_MIX);
    wait_cycles(300);
    set_rings(MODE_IDLE, MODE_IDLE, MODE_IDLE, MODE_IDLE);
    model.backlog_check = 1'b0;
    wait_cycles(10);

    // disable and fill again
    set_control(9, 1'b0);
    wait_cycles(8);
    fill_inject("second fill");

    // reset with both queues full
    core_reset(10);
    injects_at_reset = model.injects_seen;
    configure(9, 15, 16'hffff, 1'b0);
    fill_inject("fill after reset");
    set_control(9, 1'b1);
    model.backlog_check = 1'b1;
    set_inject(AGENT_IDLE, 0);
    settle("inject fill", 800);
    model.backlog_check = 1'b0;
    expect_register(ADDR_INJECT_COUNT, 32'(model.injects_seen - injects_at_reset), "inject count");
  endtask

  // push and pop unevenly so that both bank orders occur
  task automatic test_inject_banks();
    start(34, 15, 16'hffff);
    lap_returns = 1'b0;
    here_percent = 0;
    offhome_percent = 0;
    near_percent = 0;
    for (int round = 0; round < 6; round++) begin
      $display("%0t cycle %0d: inject round %0d", $time, cycle, round);
      inject_mode[0] = AGENT_RANDOM;
      inject_percent[0] = 40 + 10 * round;
      inject_mode[1] = round % 2 == 0 ? AGENT_RANDOM : AGENT_ALWAYS;
      inject_percent[1] = 30 + 7 * round;
      for (int r = 0; r < RINGS; r++)
        fill_percent[r] = random_below(4) * 20;
      set_rings(MODE_MIX, MODE_MIX, MODE_MIX, MODE_MIX);
      wait_cycles(150);

      // hold every ring so that the queues fill
      set_rings(MODE_NEUTRAL, MODE_NEUTRAL, MODE_NEUTRAL, MODE_NEUTRAL);
      wait_cycles(60 + 23 * round);
      set_rings(MODE_IDLE, MODE_IDLE, MODE_IDLE, MODE_IDLE);
      wait_cycles(4);
      model.backlog_check = 1'b1;
      wait_cycles(120);
      model.backlog_check = 1'b0;
    end
    set_inject(AGENT_IDLE, 0);
    settle("inject banks", 800);
  endtask

  // send flits for this stop on its home ring
  function automatic void send_here(int first, int count, int percent);
    int home = stop_id % RINGS;
    for (int i = 0; i < count; i++)
      if (chance(percent))
        send(home, first + i, ring_flit(stop_id, random_below(14)));
  endfunction

  // fill the eject queue while the tile is stalled
  task automatic eject_fill_case(string label, int count);
    int first = cycle + 4;
    int ejects = model.ejects_seen;
    int deflects = model.deflects_seen;
    set_eject(AGENT_IDLE, 0);
    send_here(first, count, 100);
    wait_until(first + count + 8);
    ejects = model.ejects_seen - ejects;
    deflects = model.deflects_seen - deflects;
    if (ejects != (count < EJECT_ENTRIES ? count : EJECT_ENTRIES) ||
        deflects != (count < EJECT_ENTRIES ? 0 : count - EJECT_ENTRIES))
      error($sformatf("%s: %0d ejected and %0d deflected of %0d", label, ejects, deflects, count));
    else
      $display("%0t cycle %0d: %s: %0d ejected, %0d deflected", $time, cycle, label, ejects, deflects);
    wait_cycles(20);
  endtask

  // fill and drain the eject queue at several take rates, with a reset between
  task automatic test_eject_fill();
    int first;
    start(27, 15, 16'hffff);
    lap_returns = 1'b0;
    eject_fill_case("full queue", EJECT_ENTRIES + 12);

    // drain while a flit arrives in every cycle
    set_eject(AGENT_ALWAYS, 100);
    first = cycle + 2;
    send_here(first, 200, 100);
    wait_until(first + 210);
    settle("eject drain", 400);

    // fill to an odd count, then take at random
    eject_fill_case("odd fill", 77);
    set_eject(AGENT_RANDOM, 50);
    first = cycle + 2;
    send_here(first, 400, 70);
    wait_until(first + 410);
    set_eject(AGENT_ALWAYS, 100);
    settle("random takes", 400);

    // take slowly while the queue fills up
    set_eject(AGENT_EVERY, 0);
    eject_every = 3;
    first = cycle + 2;
    send_here(first, 300, 100);
    wait_until(first + 310);
    set_eject(AGENT_ALWAYS, 100);
    settle("slow takes", 400);

    // reset with the queue part full
    eject_fill_case("fill before reset", 93);
    core_reset(9);
    configure(27, 15, 16'hffff, 1'b1);
    expect_register(ADDR_EJECT_COUNT, 32'd0, "eject count after reset");
    eject_fill_case("full queue after reset", EJECT_ENTRIES + 3);
    set_eject(AGENT_EVERY, 0);
    eject_every = 2;
    first = cycle + 2;
    send_here(first, 150, 100);
    wait_until(first + 160);
    set_eject(AGENT_ALWAYS, 100);
    settle("eject fill", 400);
  endtask

  // load the buffers and queues for a reset in mid-traffic
  task automatic load_everything(int extra);
    int first;
    start(38, 15, 16'hffff, 1'b0);
    inject_mode[0] = AGENT_ALWAYS;
    inject_count(1, 211 - extra);
    wait_cycles(140);
    set_control(38, 1'b1);
    wait_cycles(17 + extra);

    // hold every ring so that injects wait, and fill the eject queue
    set_rings(MODE_NEUTRAL, MODE_NEUTRAL, MODE_NEUTRAL, MODE_NEUTRAL);
    set_eject(AGENT_IDLE, 0);
    first = cycle + 4;
    for (int i = 0; i < 45 + extra; i++)
      send(2, first + i, ring_flit(stop_id, random_below(3)));

    // fill buffers 1 and 2 behind full rings
    for (int i = 0; i < 37 + extra; i++)
      send(0, first + 50 + i, ring_flit(dest_on_ring(1 + random_below(3)), 0));
    for (int i = 0; i < 23 + extra; i++)
      send(3, first + 50 + i, ring_flit(dest_on_ring(random_below(3)), 0));
    wait_until(first + 95 + extra);
    $display("%0t cycle %0d: buffers hold %0d %0d %0d %0d, eject queue %0d, inject queues %0d and %0d", $time,
             cycle, model.buffer_level(0), model.buffer_level(1), model.buffer_level(2), model.buffer_level(3),
             model.eject_backlog(), model.inject_occupancy(0), model.inject_occupancy(1));

    // drain part way, so that reads are in flight at the reset
    ring_mode[1] = MODE_IDLE;
    ring_mode[2] = MODE_IDLE;
    set_eject(AGENT_RANDOM, 50);
    wait_cycles(9 + extra);
  endtask

  task automatic check_empty_after_reset(string label);
    expect_register(ADDR_CONTROL, 32'h0, $sformatf("%s: control", label));
    expect_register(ADDR_STATUS, 32'h0, $sformatf("%s: status", label));
    expect_register(ADDR_INJECT_COUNT, 32'h0, $sformatf("%s: inject count", label));
    expect_register(ADDR_EJECT_COUNT, 32'h0, $sformatf("%s: eject count", label));
    set_control(38, 1'b1);
    wait_cycles(30);
  endtask

  // reset with every buffer and queue loaded, then use each from its reset state
  task automatic test_loaded_resets();
    lap_returns = 1'b0;
    for (int round = 0; round < 2; round++) begin
      load_everything(round);
      core_reset(8 + round);
      set_rings(MODE_IDLE, MODE_IDLE, MODE_IDLE, MODE_IDLE);
      check_empty_after_reset($sformatf("reset %0d", round));
      set_inject(AGENT_IDLE, 0);
      set_eject(AGENT_ALWAYS, 100);
      settle($sformatf("after reset %0d", round), 600);

      for (int b = 0; b < RINGS; b++)
        fill_and_drain(b, 0);
      eject_fill_case($sformatf("eject queue after reset %0d", round), EJECT_ENTRIES + 2);
      set_eject(AGENT_ALWAYS, 100);
      settle($sformatf("eject drain after reset %0d", round), 400);
      set_control(38, 1'b0);
      wait_cycles(8);
      fill_inject($sformatf("inject queues after reset %0d", round));
      set_control(38, 1'b1);
      set_inject(AGENT_IDLE, 0);
      settle($sformatf("inject drain after reset %0d", round), 800);
    end
  endtask

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("trace=%d", trace_serial));
    random_state = random_state ^ (64'(seed) * 64'h0000_0100_0000_01b3);
    model = new();
    case (test_name)
      "workload": test_workload();
      "swaps": begin
        test_swaps();
        test_buffer_fill();
      end
      "reserve": begin
        test_threshold();
        test_reserve();
      end
      "lapse": test_lapse();
      "eject": begin
        test_eject();
        test_eject_fill();
      end
      "inject": begin
        test_inject_fill();
        test_inject_banks();
      end
      "throttle": begin
        test_throttle();
        test_starvation_change();
      end
      "registers": begin
        test_registers();
        test_control_change();
      end
      "core_reset": begin
        test_core_reset();
        test_loaded_resets();
        test_read_reset();
      end
      "register_reset": begin
        test_register_reset();
        test_held_access();
      end
      "random": begin
        test_random();
        test_buffer_mix();
      end

      // parts of the runs above, alone
      "buffer_fill": test_buffer_fill();
      "buffer_mix": test_buffer_mix();
      "threshold": test_threshold();
      "inject_fill": test_inject_fill();
      "inject_banks": test_inject_banks();
      "eject_fill": test_eject_fill();
      "loaded_resets": test_loaded_resets();
      "read_reset": test_read_reset();
      "control_change": test_control_change();
      "starvation_change": test_starvation_change();
      "held_access": test_held_access();
      default: error($sformatf("unknown test %s", test_name));
    endcase
    wait_cycles(4);
    finish_run();
  end

endmodule
