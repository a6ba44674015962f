Revision A1 testbench and reference model

diff --git a/tb/ring_stop_model.sv b/tb/ring_stop_model.sv
index c5cd949..805cc1e 100644
--- a/tb/ring_stop_model.sv
+++ b/tb/ring_stop_model.sv
@@ -147,6 +147,9 @@ package ring_stop_model;
     int error_limit = 20;
     int last_slot = -1;
 
+    // revision under test, A1 unless the bench asks for A0
+    bit revision_a1 = 1'b1;
+
     // counts for the progress lines
     int checked_outputs;
     int ejects_seen;
@@ -157,6 +160,8 @@ package ring_stop_model;
     int buffered_seen;
     int deflects_seen;
     int refusals_seen;
+    int upper_wins_seen;
+    int flag_sets_seen;
     int hazard_refusals;
     int contests_seen;
     int swap_reservations_made;
@@ -258,6 +263,17 @@ package ring_stop_model;
 
     read_check_t read_checks[$];
 
+    // The sticky throttle flag of revision A1 may read zero or one in each
+    // cycle, and a write of one clears it somewhere within a window of cycles.
+    bit flag_zero_history[$];
+    bit flag_one_history[$];
+    bit flag_zero = 1'b1;
+    bit flag_one = 1'b0;
+    int flag_clear_from = -1;
+    int flag_clear_to = -1;
+    bit flag_clear_sure;
+    bit flag_set_in_clear;
+
     // flits that arrived while a core reset took hold
     bit loose_arrivals[int];
 
@@ -332,6 +348,9 @@ package ring_stop_model;
     // core reset asserted in cycle assert_cycle and complete in wipe_cycle
     function void core_reset(int assert_cycle, int wipe_cycle);
       wipe_state();
+      flag_zero = 1'b1;
+      flag_one = 1'b0;
+      flag_set_in_clear = 1'b0;
       register_value[0] = 32'd0;
       register_value[1] = LOOP_RESET;
       register_value[2] = STARVATION_RESET;
@@ -472,6 +491,8 @@ package ring_stop_model;
 
     // register port, called by the host agent
     function void register_request(bit write, logic [11:0] addr, logic [31:0] wdata, int cycle);
+      if (revision_a1 && write && addr == ADDR_STATUS && wdata[2])
+        flag_clear_open(cycle);
       if (!write || addr > ADDR_STARVATION_THRESHOLD)
         return;
       open_from = cycle - 1;
@@ -515,6 +536,8 @@ package ring_stop_model;
         end else if (addr >= ADDR_INJECT_COUNT && addr <= ADDR_DEFLECT_COUNT) begin
           clear_first[addr - ADDR_INJECT_COUNT] = req_cycle - 4;
           clear_last[addr - ADDR_INJECT_COUNT] = ack_cycle + 1;
+        end else if (addr == ADDR_STATUS && wdata[2]) begin
+          flag_clear_close(ack_cycle, 1'b1);
         end
         return;
       end
@@ -543,7 +566,63 @@ package ring_stop_model;
         register_has_alternative[addr] = 1'b1;
       end else if (addr >= ADDR_INJECT_COUNT && addr <= ADDR_DEFLECT_COUNT) begin
         clear_last[addr - ADDR_INJECT_COUNT] = end_cycle + 1;
+      end else if (addr == ADDR_STATUS && wdata[2]) begin
+        flag_clear_close(end_cycle, 1'b0);
+      end
+    endfunction
+
+    // A write of one to STATUS bit 2 clears the flag at one clock edge
+    // between the request and the acknowledge. An aborted write may not
+    // clear it at all.
+    function void flag_clear_open(int cycle);
+      flag_clear_from = cycle;
+      flag_clear_to = -1;
+      flag_clear_sure = 1'b1;
+      flag_set_in_clear = 1'b0;
+    endfunction
+
+    function void flag_clear_close(int cycle, bit sure);
+      if (flag_clear_from < 0)
+        return;
+      flag_clear_to = cycle;
+      flag_clear_sure = sure;
+    endfunction
+
+    // follow the flag into cycle t from the token on throttle_out in cycle t
+    function void follow_flag(int t, logic out_valid, logic [5:0] out_hops);
+      bit shown = out_valid === 1'b1 && out_hops === 6'd0;
+      bit clear_edge = flag_clear_from >= 0 && t - 1 >= flag_clear_from &&
+                       (flag_clear_to < 0 || t - 1 <= flag_clear_to);
+      while (flag_one_history.size() < t) begin
+        flag_zero_history.push_back(1'b1);
+        flag_one_history.push_back(1'b1);
+      end
+
+      // A token shown in cycle t was inserted at the edge that ends t-1,
+      // where a set wins over a clear.
+      if (clear_edge) begin
+        flag_zero = 1'b1;
+        if (shown)
+          flag_set_in_clear = 1'b1;
+      end
+      if (flag_clear_from >= 0 && flag_clear_to >= 0 && t - 1 >= flag_clear_to) begin
+        if (flag_clear_sure)
+          flag_one = flag_set_in_clear;
+        flag_clear_from = -1;
+      end
+      if (shown) begin
+        flag_zero = 1'b0;
+        flag_one = 1'b1;
+        flag_sets_seen++;
+      end else if (out_valid !== 1'b0 && out_valid !== 1'b1) begin
+        flag_one = 1'b1;
       end
+      flag_zero_history.push_back(flag_zero);
+      flag_one_history.push_back(flag_one);
+    endfunction
+
+    function logic [31:0] status_fixed();
+      return revision_a1 ? 32'hffff_ff00 : 32'hffff_ff04;
     endfunction
 
     // A read that overlapped a core reset returns the value from before the
@@ -876,7 +955,14 @@ package ring_stop_model;
           if (w > 0 && wants[w - 1] == w && !exchanged[w - 1])
             winner = w - 1;
           if (w < RINGS - 1 && wants[w + 1] == w && !exchanged[w + 1]) begin
-            if (winner >= 0) begin
+            if (winner >= 0 && upper_first(arrive_flit[w - 1], arrive_flit[w + 1], c)) begin
+              contests_seen++;
+              upper_wins_seen++;
+              buffer_refused[w]++;
+              swap_outcome[flit_serial(arrive_flit[w - 1])] = OUTCOME_REFUSED;
+              swap_failed(s, w - 1, w, 0, arrive_flit[w - 1], c, stop);
+              winner = w + 1;
+            end else if (winner >= 0) begin
               contests_seen++;
               buffer_refused[w]++;
               swap_outcome[flit_serial(arrive_flit[w + 1])] = OUTCOME_REFUSED;
@@ -1046,6 +1132,13 @@ package ring_stop_model;
       return 1'b0;
     endfunction
 
+    // Revision A1 gives a contested port to the upper ring's flit when only
+    // that flit has reached the loop threshold.
+    function bit upper_first(flit_t lower, flit_t upper, config_t c);
+      return revision_a1 && flit_loop(upper) >= int'(c.loop_threshold) &&
+             flit_loop(lower) < int'(c.loop_threshold);
+    endfunction
+
     function void swap_failed(int s, int r, int w, int side, flit_t a, config_t c, int stop);
       fixed_valid[r] = 1'b1;
       fixed_flit[r] = leaving(a, stop);
@@ -1286,7 +1379,7 @@ package ring_stop_model;
 
     function void record_slot(int s, config_t c, bit enabled, bit unsure, bit throttled_sure,
                               bit throttled_maybe);
-      logic [31:0] known = 32'hffff_ff04;
+      logic [31:0] known = status_fixed();
       logic [31:0] value = 32'd0;
       bit starved_low;
       bit starved_high;
@@ -1327,8 +1420,12 @@ package ring_stop_model;
           value[4 + w] = any;
         end
       end
+      if (revision_a1 && s < flag_one_history.size()) begin
+        known[2] = flag_zero_history[s] != flag_one_history[s];
+        value[2] = flag_one_history[s];
+      end
       while (status_known_history.size() < s) begin
-        status_known_history.push_back(32'hffff_ff04);
+        status_known_history.push_back(status_fixed());
         status_value_history.push_back(32'd0);
       end
       status_known_history.push_back(known);
@@ -1378,6 +1475,8 @@ package ring_stop_model;
       bit forward = in_valid && in_stop != c.stop && in_hops < HOP_LIMIT;
       bit allow = 1'b0;
       bit require = 1'b1;
+      if (revision_a1)
+        follow_flag(t, out_valid, out_hops);
       if (config_unsure(t - 2))
         return;
       for (int x = t - 10; x <= t - 1; x++)
diff --git a/tb/ring_stop_tb.sv b/tb/ring_stop_tb.sv
index 7da50c4..9c3cea1 100644
--- a/tb/ring_stop_tb.sv
+++ b/tb/ring_stop_tb.sv
@@ -32,6 +32,7 @@ module ring_stop_tb;
 
   // run options
   string test_name = "workload";
+  string revision_name = "A1";
   int    seed = 1;
   int    trace_serial = -1;
   real   period_ns = 1.176;
@@ -1282,6 +1283,9 @@ module ring_stop_tb;
              model.swap_reservations_taken, model.eject_reservations_made, model.eject_reservations_taken);
     $display("tokens: %0d forwarded, %0d removed, %0d inserted; %0d injects past the throttle while starved",
              model.tokens_forwarded, model.tokens_removed, model.tokens_inserted, model.throttle_bypass_injects);
+    if (model.revision_a1)
+      $display("revision A1: %0d contests won by the upper ring at the loop threshold, %0d cycles setting the throttle flag",
+               model.upper_wins_seen, model.flag_sets_seen);
     if (total_errors() == 0) begin
       $display("BENCH PASS");
     end else begin
@@ -1569,13 +1573,14 @@ module ring_stop_tb;
     wait_until(a + 350);
     read_register(ADDR_STATUS);
 
-    // make a contest loser at the threshold reserve in buffer 1
+    // Make a contest loser at the threshold reserve in buffer 1. Revision A1
+    // gives the port to it unless the lower flit is at the threshold too.
     $display("%0t cycle %0d: contest for buffer 1", $time, cycle);
     set_rings(MODE_IDLE, MODE_NEUTRAL, MODE_NEUTRAL, MODE_IDLE);
     b = cycle + 10;
     loser = ring_flit(dest_on_ring(0), 4);
     hold(loser);
-    send(0, b, ring_flit(dest_on_ring(1), 0));
+    send(0, b, ring_flit(dest_on_ring(1), model.revision_a1 ? 4 : 0));
     send(2, b, loser);
     send(0, b + 1, ring_flit(dest_on_ring(2), 0));
     send(2, b + 1, ring_flit(dest_on_ring(1), 6));
@@ -2536,7 +2541,8 @@ module ring_stop_tb;
   endfunction
 
   // Fill buffer b behind a full ring and drain it in order. In the first
-  // contests slots a flit bids from each side, and the lower ring must win.
+  // contests slots a flit bids from each side, and the lower ring must win
+  // unless revision A1 gives the port to the upper flit at the loop threshold.
   task automatic fill_and_drain(int b, int contests);
     int offers = BUFFER_ENTRIES + 5;
     int first = cycle + 6;
@@ -2554,8 +2560,12 @@ module ring_stop_tb;
       send(feeder(b, i), first + i, ring_flit(dest_on_ring(b), random_below(3)));
       if (i < contests && b > 0 && b < RINGS - 1) begin
         flit_t loser = ring_flit(dest_on_ring(b), random_below(3));
+        flit_t lower;
         send(b + 1, first + i, loser);
-        send(b - 1, first + i, ring_flit(dest_on_ring(b), random_below(3)));
+        lower = ring_flit(dest_on_ring(b), random_below(3));
+        send(b - 1, first + i, lower);
+        if (model.upper_first(lower, loser, model.config_at(first + i)))
+          loser = lower;
         losers.push_back(loser);
         contested++;
       end
@@ -2986,12 +2996,270 @@ module ring_stop_tb;
     end
   endtask
 
+  // Revision A1 cases
+
+  localparam int A1_LOOP_THRESHOLD = 6;
+  localparam int A1_STARVATION_THRESHOLD = 24;
+  localparam int A1_QUIET_THRESHOLD = 16'hffff;
+
+  string a1_case = "";
+  int    watch_ring [int];
+  int    watch_cycle [int];
+
+  // note the ring and cycle on which each watched flit first leaves
+  always @(negedge clk) begin
+    int serial;
+    #(period_ns / 8.0);
+    if (model != null && !finished)
+      for (int r = 0; r < RINGS; r++)
+        if (ring_out_valid[r] === 1'b1) begin
+          serial = flit_serial(ring_out_flit[r]);
+          if (watch_ring.exists(serial) && watch_ring[serial] < 0) begin
+            watch_ring[serial] = r;
+            watch_cycle[serial] = cycle;
+          end
+        end
+  end
+
+  function automatic void watch(flit_t f);
+    watch_ring[flit_serial(f)] = -1;
+    watch_cycle[flit_serial(f)] = -1;
+  endfunction
+
+  // One contest for the write port of buffer b. A busy ring b makes the
+  // winner wait in the buffer instead of going straight through.
+  task automatic contest(int b, int lower_loop, int upper_loop, bit busy);
+    int s = cycle + 4;
+    bit upper_wins = upper_loop >= A1_LOOP_THRESHOLD && lower_loop < A1_LOOP_THRESHOLD;
+    flit_t lower = ring_flit(dest_on_ring(b), lower_loop);
+    flit_t upper = ring_flit(dest_on_ring(b), upper_loop);
+    flit_t winner = upper_wins ? upper : lower;
+    flit_t loser = upper_wins ? lower : upper;
+    int loser_ring = upper_wins ? b - 1 : b + 1;
+    int winner_ring = upper_wins ? b + 1 : b - 1;
+    int winner_serial = flit_serial(winner);
+    int loser_serial = flit_serial(loser);
+    int taken_from;
+
+    watch(lower);
+    watch(upper);
+    send(b - 1, s, lower);
+    send(b + 1, s, upper);
+    if (busy)
+      send(b, s, ring_flit(dest_on_ring(b), 0));
+    wait_until(s + 4);
+    while (watch_ring[winner_serial] < 0 && cycle < s + 40)
+      wait_cycles(1);
+    wait_cycles(2);
+    taken_from = watch_ring[winner_serial] == b ? winner_ring : watch_ring[loser_serial] == b ? loser_ring : -1;
+    $display("%0t cycle %0d: buffer %0d, loop %0d from ring %0d against loop %0d from ring %0d, %s: ring %0d won",
+             $time, cycle, b, lower_loop, b - 1, upper_loop, b + 1, busy ? "ring busy" : "ring idle", taken_from);
+    assert (watch_ring[winner_serial] == b && (busy || watch_cycle[winner_serial] == s + 3))
+      else error($sformatf("buffer %0d: %s from ring %0d should win, it left on ring %0d in cycle %0d",
+                           b, describe(winner), winner_ring, watch_ring[winner_serial],
+                           watch_cycle[winner_serial]));
+    assert (watch_ring[loser_serial] == loser_ring && watch_cycle[loser_serial] == s + 3)
+      else error($sformatf("buffer %0d: %s should pass on ring %0d in cycle %0d, it left on ring %0d in cycle %0d",
+                           b, describe(loser), loser_ring, s + 3, watch_ring[loser_serial],
+                           watch_cycle[loser_serial]));
+    while (model.buffer_level(b) > 0)
+      wait_cycles(1);
+    wait_cycles(4);
+  endtask
+
+  // every contest of one loop pair on both contested buffers
+  task automatic contests(int lower_loop, int upper_loop);
+    for (int b = 1; b <= 2; b++) begin
+      contest(b, lower_loop, upper_loop, 1'b0);
+      contest(b, lower_loop, upper_loop, 1'b1);
+    end
+  endtask
+
+  task automatic expect_flag(bit value, string label);
+    logic [31:0] status;
+    read_register_value(ADDR_STATUS, status);
+    $display("%0t cycle %0d: %s, STATUS 0x%02x", $time, cycle, label, status[7:0]);
+    assert (status[2] === value)
+      else error($sformatf("%s: STATUS bit 2 reads %b, expected %b", label, status[2], value));
+  endtask
+
+  // starve one inject behind four full rings until this stop inserts a token
+  task automatic raise_throttle();
+    int seen = own_tokens_seen;
+    int started = cycle;
+    set_rings(MODE_NEUTRAL, MODE_NEUTRAL, MODE_NEUTRAL, MODE_NEUTRAL);
+    inject_count(0, 1);
+    while (own_tokens_seen == seen && cycle < started + 4 * A1_STARVATION_THRESHOLD + 100)
+      wait_cycles(1);
+    if (own_tokens_seen == seen)
+      error("no own token while the inject head starved");
+    else
+      $display("%0t cycle %0d: throttle raised, first own token %0d cycles after the inject", $time, cycle,
+               cycle - started);
+  endtask
+
+  // let the starved flit in and empty the rings
+  task automatic end_starvation();
+    hole(0, cycle + 2);
+    wait_cycles(12);
+    set_rings(MODE_IDLE, MODE_IDLE, MODE_IDLE, MODE_IDLE);
+    wait_cycles(12);
+  endtask
+
+  task automatic clear_flag();
+    write_register(ADDR_STATUS, 32'h0000_0004);
+    expect_flag(1'b0, "flag cleared");
+  endtask
+
+  task automatic flag_raise();
+    clear_flag();
+    token_mode = TOKENS_EVERY;
+    token_every_stop = (stop_id + 5) % STOPS;
+    token_every_hops = 5;
+    wait_cycles(60);
+    token_mode = TOKENS_NONE;
+    wait_cycles(8);
+    expect_flag(1'b0, "after another stop's tokens");
+    raise_throttle();
+    expect_flag(1'b1, "while starved");
+    end_starvation();
+    expect_flag(1'b1, "after the starvation ended");
+    wait_cycles(TOKEN_RETURN + 40);
+    expect_flag(1'b1, "after the own tokens came back and were removed");
+  endtask
+
+  task automatic flag_write_one();
+    clear_flag();
+    raise_throttle();
+    end_starvation();
+    expect_flag(1'b1, "before a write of one");
+    write_register(ADDR_STATUS, 32'h0000_0004);
+    expect_flag(1'b0, "after a write of one");
+    raise_throttle();
+    end_starvation();
+    expect_flag(1'b1, "raised again");
+    write_register(ADDR_STATUS, 32'hffff_ffff);
+    expect_flag(1'b0, "after a write of all ones");
+  endtask
+
+  task automatic flag_write_zero();
+    clear_flag();
+    write_register(ADDR_STATUS, 32'h0000_0000);
+    expect_flag(1'b0, "clear flag after a write of zero");
+    raise_throttle();
+    end_starvation();
+    write_register(ADDR_STATUS, 32'h0000_0000);
+    expect_flag(1'b1, "set flag after a write of zero");
+    write_register(ADDR_STATUS, 32'hffff_fffb);
+    expect_flag(1'b1, "set flag after a write of every bit but bit 2");
+  endtask
+
+  // The stop inserts a token in every cycle of this write, so the clear
+  // meets a set.
+  task automatic flag_same_cycle();
+    clear_flag();
+    raise_throttle();
+    write_register(ADDR_STATUS, 32'h0000_0004);
+    expect_flag(1'b1, "after a write of one while a token is inserted in every cycle");
+    end_starvation();
+    expect_flag(1'b1, "held after the starvation ended");
+    write_register(ADDR_STATUS, 32'h0000_0004);
+    expect_flag(1'b0, "after a write of one with no token");
+  endtask
+
+  // A high starvation threshold keeps traffic from setting the flag again
+  // around the reset.
+  task automatic flag_core_reset();
+    clear_flag();
+    raise_throttle();
+    end_starvation();
+    set_thresholds(A1_LOOP_THRESHOLD, A1_QUIET_THRESHOLD);
+    expect_flag(1'b1, "before the core reset");
+    busy_traffic();
+    wait_cycles(120);
+    fork
+      core_reset(24);
+      begin
+        wait (rst_n === 1'b0);
+        wait (rst_n === 1'b1);
+        expect_flag(1'b0, "first access after the core reset");
+      end
+    join
+    wait_cycles(40);
+    expect_flag(1'b0, "after the core reset");
+    set_thresholds(A1_LOOP_THRESHOLD, A1_STARVATION_THRESHOLD);
+    set_control(stop_id, 1'b1);
+    drain("core reset with the flag set");
+  endtask
+
+  task automatic flag_register_reset();
+    int tokens;
+    clear_flag();
+    raise_throttle();
+    end_starvation();
+    set_thresholds(A1_LOOP_THRESHOLD, A1_QUIET_THRESHOLD);
+    expect_flag(1'b1, "before the register reset");
+    busy_traffic();
+    wait_cycles(120);
+    tokens = own_tokens_seen;
+    register_reset(8);
+    expect_flag(1'b1, "first access after the register reset");
+    wait_cycles(40);
+    expect_flag(1'b1, "after the register reset");
+    if (own_tokens_seen != tokens)
+      error("the stop inserted tokens around the register reset, so the flag was not held by itself");
+    drain("register reset with the flag set");
+    set_thresholds(A1_LOOP_THRESHOLD, A1_STARVATION_THRESHOLD);
+  endtask
+
+  // contested grants and the sticky throttle flag, one case or all
+  task automatic test_a1();
+    string cases [9] = '{"grant_upper", "grant_both", "grant_neither", "flag_raise", "flag_write_one",
+                         "flag_write_zero", "flag_same_cycle", "flag_core_reset", "flag_register_reset"};
+    int ran = 0;
+    start(41, A1_LOOP_THRESHOLD, A1_STARVATION_THRESHOLD);
+    foreach (cases[i]) begin
+      if (a1_case != "" && a1_case != cases[i])
+        continue;
+      $display("%0t cycle %0d: case %s", $time, cycle, cases[i]);
+      ran++;
+      case (cases[i])
+        "grant_upper": begin
+          contests(A1_LOOP_THRESHOLD - 1, A1_LOOP_THRESHOLD);
+          contests(0, LOOP_LIMIT);
+        end
+        "grant_both": begin
+          contests(A1_LOOP_THRESHOLD, A1_LOOP_THRESHOLD);
+          contests(LOOP_LIMIT, A1_LOOP_THRESHOLD + 3);
+        end
+        "grant_neither": begin
+          contests(0, A1_LOOP_THRESHOLD - 1);
+          contests(A1_LOOP_THRESHOLD - 1, 0);
+        end
+        "flag_raise": flag_raise();
+        "flag_write_one": flag_write_one();
+        "flag_write_zero": flag_write_zero();
+        "flag_same_cycle": flag_same_cycle();
+        "flag_core_reset": flag_core_reset();
+        "flag_register_reset": flag_register_reset();
+        default: ;
+      endcase
+    end
+    if (ran == 0)
+      error($sformatf("unknown case %s", a1_case));
+    drain("a1");
+    read_all_registers();
+  endtask
+
   initial begin
     void'($value$plusargs("test=%s", test_name));
     void'($value$plusargs("seed=%d", seed));
     void'($value$plusargs("trace=%d", trace_serial));
     random_state = random_state ^ (64'(seed) * 64'h0000_0100_0000_01b3);
     model = new();
+    void'($value$plusargs("case=%s", a1_case));
+    if ($value$plusargs("revision=%s", revision_name))
+      model.revision_a1 = revision_name != "A0";
     case (test_name)
       "workload": test_workload();
       "swaps": begin
@@ -3029,6 +3297,7 @@ module ring_stop_tb;
         test_random();
         test_buffer_mix();
       end
+      "a1": test_a1();
 
       // parts of the runs above, alone
       "buffer_fill": test_buffer_fill();
