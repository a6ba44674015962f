// Hartland-RS reference model

package ring_stop_model;

  localparam int RINGS = 4;
  localparam int CLASSES = 2;
  localparam int STOPS = 64;
  localparam int FLIT_BITS = 540;
  localparam int BUFFER_ENTRIES = 66;
  localparam int EJECT_ENTRIES = 128;
  localparam int INJECT_ENTRIES = 128;
  localparam int RESERVATION_LIFE = 320;
  localparam int LOOP_LIMIT = 15;
  localparam int HOP_LIMIT = 63;

  // register map
  localparam logic [11:0] ADDR_CONTROL = 12'h000;
  localparam logic [11:0] ADDR_LOOP_THRESHOLD = 12'h001;
  localparam logic [11:0] ADDR_STARVATION_THRESHOLD = 12'h002;
  localparam logic [11:0] ADDR_STATUS = 12'h003;
  localparam logic [11:0] ADDR_INJECT_COUNT = 12'h004;
  localparam logic [11:0] ADDR_EJECT_COUNT = 12'h005;
  localparam logic [11:0] ADDR_SWAP_COUNT = 12'h006;
  localparam logic [11:0] ADDR_DEFLECT_COUNT = 12'h007;

  localparam logic [31:0] CONTROL_MASK = 32'h0000_3f01;
  localparam logic [31:0] LOOP_MASK = 32'h0000_000f;
  localparam logic [31:0] STARVATION_MASK = 32'h0000_ffff;
  localparam logic [31:0] LOOP_RESET = 32'd8;
  localparam logic [31:0] STARVATION_RESET = 32'd256;

  // Timing that the interface leaves free is bounded here. A queued flit must
  // be offered for injection within INJECT_VISIBLE cycles of its transfer, a
  // freed eject entry returns as a credit within CREDIT_RETURN cycles, and a
  // swap buffer that holds flits may leave at most BUFFER_GAP free outputs
  // unused in a row while its head is refilled from memory.
  localparam int INJECT_VISIBLE = 12;
  localparam int CREDIT_RETURN = 6;
  localparam int BUFFER_GAP = 3;
  localparam int EJECT_DELIVERY = 16;
  localparam int LAPSE_MARGIN = 3;

  // After a departure the head register refills only in a slot that no
  // write takes, so writes in every slot can fill the memory while the head
  // holds one flit. A buffer one entry short of full may then refuse a flit
  // until REFILL_SLOTS slots without a write have passed.
  localparam int REFILL_SLOTS = 3;

  // A class with BACKLOG flits queued has both heads presented, so a test
  // that asks for it can require an inject into every free output.
  localparam int BACKLOG = 8;

  // swap outcomes by flit serial
  localparam int OUTCOME_REFUSED = 1;
  localparam int OUTCOME_BUFFERED = 2;
  localparam int OUTCOME_STRAIGHT = 3;

  localparam int COUNT_INJECT = 0;
  localparam int COUNT_EJECT = 1;
  localparam int COUNT_SWAP = 2;
  localparam int COUNT_DEFLECT = 3;

  typedef logic [FLIT_BITS-1:0] flit_t;

  typedef struct packed {
    logic        enable;
    logic [5:0]  stop;
    logic [3:0]  loop_threshold;
    logic [15:0] starvation_threshold;
  } config_t;

  // flit fields
  function automatic int flit_dest(flit_t f);
    return int'(f[5:0]);
  endfunction

  function automatic int flit_class(flit_t f);
    return int'(f[7:6]);
  endfunction

  function automatic int flit_loop(flit_t f);
    return int'(f[11:8]);
  endfunction

  function automatic int flit_source(flit_t f);
    return int'(f[17:12]);
  endfunction

  function automatic int flit_tag(flit_t f);
    return int'(f[27:18]);
  endfunction

  function automatic int flit_key(flit_t f);
    return int'(f[27:12]);
  endfunction

  // The serial number is spread over its 32 data bits, so that no data bit
  // stays constant across a run.
  localparam logic [31:0] SERIAL_SPREAD = 32'h9e37_79b1;
  localparam logic [31:0] SERIAL_UNSPREAD = 32'h0e8b_2f51;

  function automatic logic [31:0] serial_bits(int serial);
    return 32'(serial) * SERIAL_SPREAD;
  endfunction

  function automatic int flit_serial(flit_t f);
    return int'(f[59:28] * SERIAL_UNSPREAD);
  endfunction

  function automatic int home_ring(int dest);
    return dest % RINGS;
  endfunction

  function automatic flit_t loop_bumped(flit_t f);
    flit_t result = f;
    if (f[11:8] != 4'hf)
      result[11:8] = f[11:8] + 4'd1;
    return result;
  endfunction

  function automatic string describe(flit_t f);
    return $sformatf("#%0d(dest %0d class %0d loop %0d src %0d tag %0d)",
                     flit_serial(f), flit_dest(f), flit_class(f), flit_loop(f),
                     flit_source(f), flit_tag(f));
  endfunction

  function automatic config_t reset_config();
    config_t c;
    c.enable = 1'b0;
    c.stop = 6'd0;
    c.loop_threshold = LOOP_RESET[3:0];
    c.starvation_threshold = STARVATION_RESET[15:0];
    return c;
  endfunction

  // register access waiting for its check
  typedef struct {
    logic [11:0] addr;
    logic [31:0] data;
    int          first_slot;
    int          last_slot;
  } read_check_t;

  class stop_model;

    int errors;
    int error_limit = 20;
    int last_slot = -1;

    // counts for the progress lines
    int checked_outputs;
    int ejects_seen;
    int injects_seen;
    int swaps_seen;
    int exchanges_seen;
    int straight_seen;
    int buffered_seen;
    int deflects_seen;
    int refusals_seen;
    int hazard_refusals;
    int contests_seen;
    int swap_reservations_made;
    int swap_reservations_taken;
    int eject_reservations_made;
    int eject_reservations_taken;
    int tokens_forwarded;
    int tokens_inserted;
    int tokens_removed;
    int throttle_bypass_injects;
    int register_reads_checked;

    // swap buffer counts and outcomes for the directed cases
    int buffer_taken[RINGS];
    int buffer_refused[RINGS];
    int buffer_straight[RINGS];
    int swap_outcome[int];
    bit departure_slot[RINGS][int];

    // limits that a directed case may tighten
    int gap_limit[RINGS];
    bit backlog_check = 1'b0;

    // configuration as the allocator sees it, by slot
    config_t config_value[$];
    int      config_from[$];

    // configuration writes in flight, with the values before and after
    int      window_from[$];
    int      window_to[$];
    config_t window_old[$];
    config_t window_new[$];
    int      open_from = -1;
    config_t open_old;
    config_t open_new;

    // settings of the slots of a CONTROL write, marked by the bench
    bit setting_new[int];
    int mark_window = -1;
    int first_new_mark = -1;
    int slots_marked_old;
    int slots_marked_new;

    // reservations whose lapse could not be told apart from a new one
    int buffer_relaxed_until[RINGS];
    int eject_relaxed_until = -1;

    // registers as the port sees them
    logic [31:0] register_value[3];
    logic [31:0] register_alternative[3];
    bit          register_has_alternative[3];

    // swap buffers
    flit_t buffer[RINGS][$];
    int    buffer_written[RINGS][$];
    int    last_departure[RINGS];
    int    unused_free[RINGS];
    bit    head_short[RINGS];
    int    refill_slots[RINGS];

    // swap reservations, side 0 from the lower ring and side 1 from the upper
    bit reservation_valid[RINGS][2];
    int reservation_key[RINGS][2];
    int reservation_slot[RINGS][2];

    // eject credits and reservation
    bit    eject_reservation_valid;
    int    eject_reservation_key;
    int    eject_reservation_slot;
    int    ejects_decided;
    int    takes_settled;
    int    take_cycles[$];
    flit_t eject_expected[$];
    int    eject_decided_slot[$];
    int    eject_idle_cycles;

    // inject queues
    flit_t inject_pending[CLASSES][$];
    int    inject_accepted[CLASSES][$];
    int    last_class = -1;

    // starvation bounds
    int inject_wait_low;
    int inject_wait_high;
    int buffer_wait_low[RINGS];
    int buffer_wait_high[RINGS];

    // history by slot
    bit          starved_low_history[$];
    bit          starved_high_history[$];
    logic [31:0] status_known_history[$];
    logic [31:0] status_value_history[$];
    longint      count_low_history[4][$];
    longint      count_high_history[4][$];
    longint      count_low[4];
    longint      count_high[4];
    int          clear_first[4];
    int          clear_last[4];

    read_check_t read_checks[$];

    // flits that arrived while a core reset took hold
    bit loose_arrivals[int];

    // outputs fixed by the current slot
    bit    fixed_valid[RINGS];
    flit_t fixed_flit[RINGS];
    int    pending_stop = -1;
    int    reset_asserted = -1000;

    function new();
      register_value[0] = 32'd0;
      register_value[1] = LOOP_RESET;
      register_value[2] = STARVATION_RESET;
      foreach (register_has_alternative[i])
        register_has_alternative[i] = 1'b0;
      config_value.push_back(reset_config());
      config_from.push_back(-1000);
      for (int r = 0; r < RINGS; r++) begin
        gap_limit[r] = BUFFER_GAP;
        buffer_taken[r] = 0;
        buffer_refused[r] = 0;
        buffer_straight[r] = 0;
      end
      wipe_state();
      for (int k = 0; k < 4; k++) begin
        count_low[k] = 0;
        count_high[k] = 0;
        clear_first[k] = -1;
        clear_last[k] = -1;
      end
    endfunction

    function void fail(string message);
      errors++;
      if (errors <= error_limit)
        $display("ERROR %0t: %s", $time, message);
    endfunction

    // drop every flit, token and reservation held in the stop
    function void wipe_state();
      for (int r = 0; r < RINGS; r++) begin
        buffer[r].delete();
        buffer_written[r].delete();
        last_departure[r] = -1000;
        unused_free[r] = 0;
        head_short[r] = 1'b0;
        refill_slots[r] = 0;
        buffer_wait_low[r] = 0;
        buffer_wait_high[r] = 0;
        reservation_valid[r][0] = 1'b0;
        reservation_valid[r][1] = 1'b0;
      end
      eject_reservation_valid = 1'b0;
      loose_arrivals.delete();
      eject_relaxed_until = -1;
      for (int r = 0; r < RINGS; r++)
        buffer_relaxed_until[r] = -1;
      ejects_decided = 0;
      takes_settled = 0;
      take_cycles.delete();
      eject_expected.delete();
      eject_decided_slot.delete();
      for (int c = 0; c < CLASSES; c++) begin
        inject_pending[c].delete();
        inject_accepted[c].delete();
      end
      last_class = -1;
      inject_wait_low = 0;
      inject_wait_high = 0;
    endfunction

    // core reset asserted in cycle assert_cycle and complete in wipe_cycle
    function void core_reset(int assert_cycle, int wipe_cycle);
      wipe_state();
      register_value[0] = 32'd0;
      register_value[1] = LOOP_RESET;
      register_value[2] = STARVATION_RESET;
      foreach (register_has_alternative[i])
        register_has_alternative[i] = 1'b0;
      config_value.push_back(reset_config());
      config_from.push_back(assert_cycle - 3);
      open_from = -1;
      for (int k = 0; k < 4; k++) begin
        clear_first[k] = assert_cycle - 4;
        clear_last[k] = wipe_cycle + 1;
      end
      reset_asserted = assert_cycle;
    endfunction

    // configuration lookup
    function config_t config_at(int slot);
      config_t c = config_value[0];
      for (int i = 0; i < config_value.size(); i++)
        if (config_from[i] <= slot)
          c = config_value[i];
      return c;
    endfunction

    // What a write in flight may change in this slot. Routing is unsure when
    // the enable, the stop number or the loop threshold of an enabled stop
    // may differ, starvation when the enable or the threshold may differ.
    function void examine(int slot, output bit routing, output bit starvation, output bit any_enabled);
      config_t c = config_at(slot);
      routing = 1'b0;
      starvation = 1'b0;
      any_enabled = c.enable;
      for (int i = 0; i <= window_from.size(); i++) begin
        config_t old_config;
        config_t new_config;
        if (i == window_from.size()) begin
          if (open_from < 0 || slot < open_from)
            continue;
          old_config = open_old;
          new_config = open_new;
        end else begin
          if (slot < window_from[i] || slot > window_to[i])
            continue;
          old_config = window_old[i];
          new_config = window_new[i];
        end
        any_enabled |= old_config.enable | new_config.enable;
        if (old_config.enable != new_config.enable ||
            ((old_config.enable || new_config.enable) &&
             (old_config.stop != new_config.stop || old_config.loop_threshold != new_config.loop_threshold)))
          routing = 1'b1;
        if (old_config.enable != new_config.enable || old_config.starvation_threshold != new_config.starvation_threshold)
          starvation = 1'b1;
      end
    endfunction

    // settings before and after the CONTROL write whose window holds slot
    function bit control_window(int slot, output config_t old_config, output config_t new_config,
                                output int from);
      old_config = config_at(slot);
      new_config = old_config;
      from = -1;
      for (int i = 0; i < window_from.size(); i++)
        if (slot >= window_from[i] && slot <= window_to[i]) begin
          old_config = window_old[i];
          new_config = window_new[i];
          from = window_from[i];
        end
      if (from < 0 && open_from >= 0 && slot >= open_from) begin
        old_config = open_old;
        new_config = open_new;
        from = open_from;
      end
      return from >= 0 && (old_config.enable != new_config.enable || old_config.stop != new_config.stop);
    endfunction

    // The bench marks each slot of a CONTROL write with the setting that
    // the throttle channel showed for it. Flits and tokens of one slot are
    // handled under one setting, and the new one holds from its first slot on.
    function void mark_setting(int slot, bit is_new);
      config_t old_config;
      config_t new_config;
      int from;
      if (!control_window(slot, old_config, new_config, from))
        return;
      if (from != mark_window) begin
        mark_window = from;
        first_new_mark = -1;
      end
      if (is_new && first_new_mark < 0)
        first_new_mark = slot;
      if (!is_new && first_new_mark >= 0)
        fail($sformatf("slot %0d: token handled under the CONTROL setting from before the write, after slot %0d was handled under the new one",
                       slot, first_new_mark));
      setting_new[slot] = is_new;
      if (is_new)
        slots_marked_new++;
      else
        slots_marked_old++;
    endfunction

    // setting of a slot, as marked or as the registers give it
    function config_t setting_at(int slot);
      config_t old_config;
      config_t new_config;
      int from;
      if (setting_new.exists(slot) && control_window(slot, old_config, new_config, from))
        return setting_new[slot] ? new_config : old_config;
      return config_at(slot);
    endfunction

    function bit config_unsure(int slot);
      bit routing;
      bit starvation;
      bit any_enabled;
      examine(slot, routing, starvation, any_enabled);
      return routing || starvation;
    endfunction

    function bit stop_in_window(int slot, int stop);
      for (int i = 0; i < window_from.size(); i++)
        if (slot >= window_from[i] && slot <= window_to[i] &&
            (window_old[i].stop == stop || window_new[i].stop == stop))
          return 1'b1;
      if (open_from >= 0 && slot >= open_from && (open_old.stop == stop || open_new.stop == stop))
        return 1'b1;
      return 1'b0;
    endfunction

    function config_t config_from_registers();
      config_t c;
      c.enable = register_value[0][0];
      c.stop = register_value[0][13:8];
      c.loop_threshold = register_value[1][3:0];
      c.starvation_threshold = register_value[2][15:0];
      return c;
    endfunction

    // register port, called by the host agent
    function void register_request(bit write, logic [11:0] addr, logic [31:0] wdata, int cycle);
      if (!write || addr > ADDR_STARVATION_THRESHOLD)
        return;
      open_from = cycle - 1;
      open_old = config_from_registers();
      open_new = open_old;
      case (addr)
        ADDR_CONTROL: begin
          open_new.enable = wdata[0];
          open_new.stop = wdata[13:8];
          pending_stop = int'(wdata[13:8]);
        end
        ADDR_LOOP_THRESHOLD: open_new.loop_threshold = wdata[3:0];
        default: open_new.starvation_threshold = wdata[15:0];
      endcase
    endfunction

    function void write_config(logic [11:0] addr, logic [31:0] wdata, int req_cycle, int end_cycle);
      config_t old_config = config_from_registers();
      case (addr)
        ADDR_CONTROL: register_value[0] = wdata & CONTROL_MASK;
        ADDR_LOOP_THRESHOLD: register_value[1] = wdata & LOOP_MASK;
        default: register_value[2] = wdata & STARVATION_MASK;
      endcase
      config_value.push_back(config_from_registers());
      config_from.push_back(end_cycle + 3);
      window_from.push_back(req_cycle - 1);
      window_to.push_back(end_cycle + 3);
      window_old.push_back(old_config);
      window_new.push_back(config_from_registers());
      open_from = -1;
      pending_stop = -1;
    endfunction

    function void register_done(bit write, logic [11:0] addr, logic [31:0] wdata,
                                logic [31:0] rdata, int req_cycle, int ack_cycle);
      read_check_t check;
      if (write) begin
        if (addr <= ADDR_STARVATION_THRESHOLD) begin
          write_config(addr, wdata, req_cycle, ack_cycle);
          register_has_alternative[addr] = 1'b0;
        end else if (addr >= ADDR_INJECT_COUNT && addr <= ADDR_DEFLECT_COUNT) begin
          clear_first[addr - ADDR_INJECT_COUNT] = req_cycle - 4;
          clear_last[addr - ADDR_INJECT_COUNT] = ack_cycle + 1;
        end
        return;
      end
      check.addr = addr;
      check.data = rdata;
      check.first_slot = req_cycle - 4;
      check.last_slot = ack_cycle + 1;
      if (addr <= ADDR_STARVATION_THRESHOLD || addr > ADDR_DEFLECT_COUNT) begin
        check_one_read(check);
        return;
      end
      read_checks.push_back(check);
    endfunction

    // an access cut short by a register reset takes effect once or not at all
    function void register_abort(bit write, logic [11:0] addr, logic [31:0] wdata,
                                 int req_cycle, int end_cycle);
      if (!write) begin
        open_from = -1;
        return;
      end
      if (addr <= ADDR_STARVATION_THRESHOLD) begin
        logic [31:0] previous = register_value[addr];
        write_config(addr, wdata, req_cycle, end_cycle);
        register_alternative[addr] = previous;
        register_has_alternative[addr] = 1'b1;
      end else if (addr >= ADDR_INJECT_COUNT && addr <= ADDR_DEFLECT_COUNT) begin
        clear_last[addr - ADDR_INJECT_COUNT] = end_cycle + 1;
      end
    endfunction

    // A read that overlapped a core reset returns the value from before the
    // reset, the value after it, or either, by the rows of the reset table.
    // Configuration registers only.
    function void register_read_across_reset(logic [11:0] addr, logic [31:0] rdata, logic [31:0] previous,
                                             bit previous_allowed, bit current_allowed);
      logic [31:0] current;
      if (addr > ADDR_STARVATION_THRESHOLD)
        return;
      current = register_value[addr];
      if (!(previous_allowed && rdata === previous) && !(current_allowed && rdata === current))
        fail($sformatf("read of 0x%03x across a core reset gave 0x%08x, expected %s", addr, rdata,
                       previous_allowed && current_allowed ?
                         $sformatf("0x%08x or 0x%08x", previous, current) :
                         $sformatf("0x%08x", previous_allowed ? previous : current)));
      else
        register_reads_checked++;
    endfunction

    // A write performed before a core reset, which the reset undoes. The
    // setting may have been in effect for the cycles up to the reset.
    function void register_undone(logic [11:0] addr, logic [31:0] wdata, int req_cycle, int end_cycle);
      if (reset_asserted < req_cycle) begin
        register_done(1'b1, addr, wdata, 32'd0, req_cycle, end_cycle);
        return;
      end
      open_from = -1;
      pending_stop = -1;
      if (addr > ADDR_STARVATION_THRESHOLD)
        return;
      window_from.push_back(req_cycle - 1);
      window_to.push_back(reset_asserted + 3);
      window_old.push_back(open_old);
      window_new.push_back(open_new);
    endfunction

    function logic [31:0] register_now(logic [11:0] addr);
      return register_value[addr];
    endfunction

    function void check_reads();
      while (read_checks.size() > 0 && read_checks[0].last_slot <= last_slot) begin
        check_one_read(read_checks[0]);
        void'(read_checks.pop_front());
      end
    endfunction

    function longint history_low(int k, int slot);
      if (slot < 0)
        return 0;
      if (slot >= count_low_history[k].size())
        return count_low[k];
      return count_low_history[k][slot];
    endfunction

    function longint history_high(int k, int slot);
      if (slot < 0)
        return 0;
      if (slot >= count_high_history[k].size())
        return count_high[k];
      return count_high_history[k][slot];
    endfunction

    function void check_one_read(read_check_t check);
      logic [31:0] expected;
      register_reads_checked++;
      if (check.addr <= ADDR_STARVATION_THRESHOLD) begin
        expected = register_value[check.addr];
        if (check.data !== expected &&
            !(register_has_alternative[check.addr] && check.data === register_alternative[check.addr]))
          fail($sformatf("read of 0x%03x gave 0x%08x, expected 0x%08x",
                         check.addr, check.data, expected));
      end else if (check.addr == ADDR_STATUS) begin
        logic [31:0] known = '1;
        logic [31:0] value = status_value_history[check.first_slot < 0 ? 0 : check.first_slot];
        for (int s = (check.first_slot < 0 ? 0 : check.first_slot); s <= check.last_slot; s++) begin
          known &= status_known_history[s];
          known &= ~(status_value_history[s] ^ value);
        end
        if (((check.data ^ value) & known) != 0)
          fail($sformatf("STATUS read 0x%08x, expected 0x%08x in the bits 0x%08x",
                         check.data, value, known));
        else
          $display("%0t: STATUS read 0x%02x, bits 0x%02x checked", $time, check.data[7:0], known[7:0]);
      end else if (check.addr <= ADDR_DEFLECT_COUNT) begin
        int k = check.addr - ADDR_INJECT_COUNT;
        longint low = history_low(k, check.first_slot) - history_low(k, clear_last[k]);
        longint high = history_high(k, check.last_slot) - history_high(k, clear_first[k]);
        if (low < 0)
          low = 0;
        if (longint'(check.data) < low || longint'(check.data) > high)
          fail($sformatf("counter 0x%03x read %0d, expected %0d to %0d",
                         check.addr, check.data, low, high));
        else
          $display("%0t: counter 0x%03x read %0d, within %0d to %0d", $time, check.addr, check.data, low, high);
      end else if (check.data !== 32'd0) begin
        fail($sformatf("unmapped address 0x%03x read 0x%08x", check.addr, check.data));
      end
    endfunction

    // tile side, called by the agents
    function void inject_accept(int cycle, int cls, flit_t f);
      inject_pending[cls].push_back(f);
      inject_accepted[cls].push_back(cycle);
    endfunction

    function int inject_occupancy(int cls);
      return inject_pending[cls].size();
    endfunction

    function void eject_take(int cycle, flit_t f);
      take_cycles.push_back(cycle);
      if (eject_expected.size() == 0) begin
        fail($sformatf("tile took %s from the eject port, nothing was ejected", describe(f)));
        return;
      end
      if (f !== eject_expected[0])
        fail($sformatf("eject port gave %s, expected %s", describe(f), describe(eject_expected[0])));
      void'(eject_expected.pop_front());
      void'(eject_decided_slot.pop_front());
    endfunction

    // eject port in one cycle
    function void eject_port(int cycle, logic valid, flit_t f);
      if (valid === 1'b1) begin
        if (eject_expected.size() == 0)
          fail($sformatf("tile_eject_valid with %s, nothing was ejected", describe(f)));
        else if (f !== eject_expected[0])
          fail($sformatf("tile_eject_flit is %s, expected %s", describe(f), describe(eject_expected[0])));
      end else if (valid !== 1'b0) begin
        fail("tile_eject_valid is unknown");
      end
      if (valid === 1'b1 || eject_expected.size() == 0 || cycle - eject_decided_slot[0] <= 3)
        eject_idle_cycles = 0;
      else
        eject_idle_cycles++;
      if (eject_idle_cycles > EJECT_DELIVERY) begin
        fail($sformatf("%s ejected in slot %0d is not offered to the tile for %0d cycles",
                       describe(eject_expected[0]), eject_decided_slot[0], eject_idle_cycles));
        eject_idle_cycles = 0;
      end
    endfunction

    function int eject_backlog();
      return eject_expected.size();
    endfunction

    function int buffer_level(int r);
      return buffer[r].size();
    endfunction

    function bit busy();
      if (eject_expected.size() > 0)
        return 1'b1;
      for (int r = 0; r < RINGS; r++)
        if (buffer[r].size() > 0)
          return 1'b1;
      for (int c = 0; c < CLASSES; c++)
        if (inject_pending[c].size() > 0)
          return 1'b1;
      return 1'b0;
    endfunction

    function void report_leftovers();
      for (int r = 0; r < RINGS; r++)
        for (int i = 0; i < buffer[r].size(); i++)
          fail($sformatf("%s still in swap buffer %0d at the end", describe(buffer[r][i]), r));
      for (int i = 0; i < eject_expected.size(); i++)
        fail($sformatf("%s ejected but never delivered to the tile", describe(eject_expected[i])));
      for (int c = 0; c < CLASSES; c++)
        for (int i = 0; i < inject_pending[c].size(); i++)
          fail($sformatf("%s accepted on class %0d but never injected", describe(inject_pending[c][i]), c));
    endfunction

    // reservation ages
    function bit lapse_sure(int made, int slot);
      return slot - made > RESERVATION_LIFE + LAPSE_MARGIN;
    endfunction

    function bit lapse_unsure(int made, int slot);
      return slot - made >= RESERVATION_LIFE - LAPSE_MARGIN && slot - made <= RESERVATION_LIFE + LAPSE_MARGIN;
    endfunction

    function void expire_reservations(int slot);
      for (int w = 0; w < RINGS; w++)
        for (int side = 0; side < 2; side++)
          if (reservation_valid[w][side] && lapse_sure(reservation_slot[w][side], slot))
            reservation_valid[w][side] = 1'b0;
      if (eject_reservation_valid && lapse_sure(eject_reservation_slot, slot))
        eject_reservation_valid = 1'b0;
    endfunction

    function void count(int k, bit sure);
      count_high[k]++;
      if (sure)
        count_low[k]++;
    endfunction

    function bit is_neutral(bit valid, flit_t f, int r, int slot);
      config_t c = config_at(slot);
      if (!valid)
        return 1'b1;
      if (home_ring(flit_dest(f)) != r)
        return 1'b0;
      if (flit_dest(f) == c.stop || stop_in_window(slot, flit_dest(f)))
        return 1'b0;
      return 1'b1;
    endfunction

    // One slot: the flits that arrived on ring_in in cycle s, and what left on
    // ring_out three cycles later. Mode 0 is normal, mode 1 accepts any flit
    // that the stop still held (core reset taking hold), mode 2 needs every
    // output low.
    function void slot(int s, bit arrive_valid[RINGS], flit_t arrive_flit[RINGS],
                       bit leave_valid[RINGS], flit_t leave_flit[RINGS],
                       bit throttled_sure, bit throttled_maybe, int mode);
      config_t c = config_at(s);
      bit unsure;
      bit starvation_unsure;
      bit any_enabled;
      bit enabled;
      bit maybe_enabled;
      int stop = c.stop;
      int h = stop % RINGS;
      bit departed[RINGS];
      bit ejected[RINGS];
      int wants[RINGS];
      bit exchanged[RINGS];
      int injected_ring = -1;
      int injected_class = -1;
      int free_outputs = 0;

      last_slot = s;
      expire_reservations(s);
      examine(s, unsure, starvation_unsure, any_enabled);
      if (setting_new.exists(s)) begin
        c = setting_at(s);
        stop = c.stop;
        h = stop % RINGS;
        unsure = 1'b0;
        any_enabled = c.enable;
      end
      enabled = unsure ? 1'b0 : c.enable;
      maybe_enabled = unsure ? any_enabled : c.enable;

      for (int r = 0; r < RINGS; r++) begin
        fixed_valid[r] = 1'b0;
        fixed_flit[r] = '0;
        departed[r] = 1'b0;
        ejected[r] = 1'b0;
        wants[r] = -1;
        exchanged[r] = 1'b0;
      end

      if (mode == 2) begin
        for (int r = 0; r < RINGS; r++)
          if (leave_valid[r] !== 1'b0)
            fail($sformatf("ring_out_valid_%0d high during core reset (slot %0d)", r, s));
        record_slot(s, c, 1'b0, 1'b1, 1'b0, 1'b1);
        return;
      end

      if (mode == 1) begin
        loose_slot(s, arrive_valid, arrive_flit, leave_valid, leave_flit);
        record_slot(s, c, 1'b0, 1'b1, 1'b0, 1'b1);
        return;
      end

      // require arrivals that a configuration change cannot affect
      if (unsure && any_enabled)
        for (int r = 0; r < RINGS; r++)
          if (!is_neutral(arrive_valid[r], arrive_flit[r], r, s))
            fail($sformatf("bench sent %s on ring %0d while the configuration changes",
                           describe(arrive_flit[r]), r));

      // find buffer departures on the outputs
      for (int r = 0; r < RINGS; r++)
        if (leave_valid[r] === 1'b1 && buffer[r].size() > 0 && buffer_written[r][0] < s &&
            leave_flit[r] === buffer[r][0])
          departed[r] = 1'b1;

      // pass every flit unchanged while disabled
      if (!enabled) begin
        for (int r = 0; r < RINGS; r++)
          if (arrive_valid[r]) begin
            fixed_valid[r] = 1'b1;
            fixed_flit[r] = arrive_flit[r];
            if (flit_dest(arrive_flit[r]) == stop)
              count(COUNT_DEFLECT, 1'b0);
          end
      end else begin

        // decide the eject
        if (arrive_valid[h] && flit_dest(arrive_flit[h]) == stop)
          ejected[h] = eject_decision(s, h, arrive_flit[h], leave_valid[h], leave_flit[h], c);

        // find the ring that each flit off its home ring wants
        for (int r = 0; r < RINGS; r++)
          if (arrive_valid[r]) begin
            int home = home_ring(flit_dest(arrive_flit[r]));
            if (home > r)
              wants[r] = r + 1;
            else if (home < r)
              wants[r] = r - 1;
          end

        // exchange flits between adjacent rings
        for (int r = 0; r < RINGS - 1; r++)
          if (wants[r] == r + 1 && wants[r + 1] == r) begin
            exchanged[r] = 1'b1;
            exchanged[r + 1] = 1'b1;
            fixed_valid[r + 1] = 1'b1;
            fixed_flit[r + 1] = leaving(arrive_flit[r], stop);
            fixed_valid[r] = 1'b1;
            fixed_flit[r] = leaving(arrive_flit[r + 1], stop);
            exchanges_seen++;
            swaps_seen += 2;
            count(COUNT_SWAP, 1'b1);
            count(COUNT_SWAP, 1'b1);
            if (flit_dest(arrive_flit[r]) == stop)
              count(COUNT_DEFLECT, 1'b1);
            if (flit_dest(arrive_flit[r + 1]) == stop)
              count(COUNT_DEFLECT, 1'b1);
          end

        // grant swap bids, lower ring first
        for (int w = 0; w < RINGS; w++) begin
          int winner = -1;
          if (w > 0 && wants[w - 1] == w && !exchanged[w - 1])
            winner = w - 1;
          if (w < RINGS - 1 && wants[w + 1] == w && !exchanged[w + 1]) begin
            if (winner >= 0) begin
              contests_seen++;
              buffer_refused[w]++;
              swap_outcome[flit_serial(arrive_flit[w + 1])] = OUTCOME_REFUSED;
              swap_failed(s, w + 1, w, 1, arrive_flit[w + 1], c, stop);
            end else begin
              winner = w + 1;
            end
          end
          if (winner >= 0)
            swap_winner(s, winner, w, arrive_valid, arrive_flit, leave_valid, leave_flit,
                        departed, ejected, c, stop);
        end

        // pass everything else
        for (int r = 0; r < RINGS; r++)
          if (arrive_valid[r] && wants[r] < 0 && !(r == h && flit_dest(arrive_flit[r]) == stop)) begin
            fixed_valid[r] = 1'b1;
            fixed_flit[r] = arrive_flit[r];
          end
      end

      // check the outputs
      for (int r = 0; r < RINGS; r++) begin
        checked_outputs++;
        if (fixed_valid[r]) begin
          if (leave_valid[r] !== 1'b1)
            fail($sformatf("slot %0d: ring_out_%0d empty, expected %s", s, r, describe(fixed_flit[r])));
          else if (leave_flit[r] !== fixed_flit[r])
            fail($sformatf("slot %0d: ring_out_%0d carries %s, expected %s", s, r,
                           describe(leave_flit[r]), describe(fixed_flit[r])));
          continue;
        end
        if (leave_valid[r] === 1'b1) begin
          if (departed[r]) begin
            void'(buffer[r].pop_front());
            void'(buffer_written[r].pop_front());
            last_departure[r] = s;
            unused_free[r] = 0;
            departure_slot[r][s] = 1'b1;
            head_short[r] = 1'b1;
            refill_slots[r] = 0;
            continue;
          end
          begin
            int cls = inject_class_of(leave_flit[r]);
            if (cls >= 0) begin
              if (injected_ring >= 0)
                fail($sformatf("slot %0d: two injects, on rings %0d and %0d", s, injected_ring, r));
              injected_ring = r;
              injected_class = cls;
            end else if (cls < -1) begin
              fail($sformatf("slot %0d: class %0d injected %s ahead of an older flit", s, -2 - cls,
                             describe(leave_flit[r])));
            end else begin
              fail($sformatf("slot %0d: ring_out_%0d carries %s, which the stop does not hold",
                             s, r, describe(leave_flit[r])));
            end
          end
        end else if (leave_valid[r] !== 1'b0) begin
          fail($sformatf("slot %0d: ring_out_valid_%0d is unknown", s, r));
        end else begin
          free_outputs++;
        end
        if (buffer[r].size() > 0 && buffer_written[r][0] < s) begin
          unused_free[r]++;
          if (unused_free[r] > gap_limit[r])
            fail($sformatf("slot %0d: buffer %0d holds %0d flits but leaves ring_out_%0d free %0d times",
                           s, r, buffer[r].size(), r, unused_free[r]));
        end
      end

      // count the slots in which the head register could refill
      for (int w = 0; w < RINGS; w++)
        if (!departed[w] && !(buffer_written[w].size() > 0 && buffer_written[w][$] == s)) begin
          refill_slots[w]++;
          if (refill_slots[w] >= REFILL_SLOTS)
            head_short[w] = 1'b0;
        end

      check_inject(s, c, enabled, maybe_enabled, unsure || starvation_unsure, injected_ring, injected_class,
                   leave_valid, leave_flit, free_outputs, throttled_sure, throttled_maybe);
      update_starvation(s, c, enabled, maybe_enabled, unsure || starvation_unsure, injected_ring >= 0,
                        departed, throttled_sure, throttled_maybe);
      record_slot(s, c, enabled, unsure || starvation_unsure, throttled_sure, throttled_maybe);
    endfunction

    function flit_t leaving(flit_t f, int stop);
      return flit_dest(f) == stop ? loop_bumped(f) : f;
    endfunction

    function bit buffer_relaxed(int w, int s);
      return s <= buffer_relaxed_until[w];
    endfunction

    // a reservation may or may not have lapsed when a new one could be made
    function void relax_buffer(int w, int s);
      buffer_relaxed_until[w] = s + RESERVATION_LIFE + 2 * LAPSE_MARGIN + 4;
      reservation_valid[w][0] = 1'b0;
      reservation_valid[w][1] = 1'b0;
    endfunction

    // returns whether the flit ejected
    function bit eject_decision(int s, int h, flit_t a, logic leave_valid, flit_t leave_flit, config_t c);
      flit_t deflected = loop_bumped(a);
      int key = flit_key(a);
      bit qualified = flit_loop(a) >= c.loop_threshold;
      bit relaxed = s <= eject_relaxed_until;
      bit owner = eject_reservation_valid && eject_reservation_key == key;
      bit lapsing = eject_reservation_valid && lapse_unsure(eject_reservation_slot, s);
      int need_low = 1;
      int need_high = 1;
      int credit_low;
      int credit_high;
      bit stayed;

      if (relaxed) begin
        need_high = 2;
      end else if (eject_reservation_valid && !owner) begin
        need_high = 2;
        need_low = lapsing ? 1 : 2;
      end
      while (take_cycles.size() > 0 && take_cycles[0] <= s - CREDIT_RETURN) begin
        takes_settled++;
        void'(take_cycles.pop_front());
      end
      credit_low = EJECT_ENTRIES - ejects_decided + takes_settled;
      credit_high = credit_low;
      for (int i = 0; i < take_cycles.size(); i++)
        if (take_cycles[i] <= s)
          credit_high++;
      stayed = leave_valid === 1'b1 && leave_flit === deflected;

      if (!stayed && credit_high < need_low)
        fail($sformatf("slot %0d: %s left ring %0d without a free eject credit (%0d free, %0d needed)",
                       s, describe(a), h, credit_high, need_low));
      if (stayed && credit_low >= need_high)
        fail($sformatf("slot %0d: %s deflected with %0d eject credits free", s, describe(a), credit_low));

      if (!stayed) begin
        eject_expected.push_back(a);
        eject_decided_slot.push_back(s);
        ejects_decided++;
        ejects_seen++;
        count(COUNT_EJECT, 1'b1);
        if (owner) begin
          eject_reservation_valid = 1'b0;
          eject_reservations_taken++;
        end
        return 1'b1;
      end

      fixed_valid[h] = 1'b1;
      fixed_flit[h] = deflected;
      deflects_seen++;
      count(COUNT_DEFLECT, 1'b1);
      if (!qualified)
        return 1'b0;
      if (relaxed || (lapsing && !owner)) begin
        eject_relaxed_until = s + RESERVATION_LIFE + 2 * LAPSE_MARGIN + 4;
        eject_reservation_valid = 1'b0;
      end else if (!eject_reservation_valid) begin
        eject_reservation_valid = 1'b1;
        eject_reservation_key = key;
        eject_reservation_slot = s;
        eject_reservations_made++;
      end
      return 1'b0;
    endfunction

    function void swap_failed(int s, int r, int w, int side, flit_t a, config_t c, int stop);
      fixed_valid[r] = 1'b1;
      fixed_flit[r] = leaving(a, stop);
      if (flit_dest(a) == stop) begin
        deflects_seen++;
        count(COUNT_DEFLECT, 1'b1);
      end
      if (flit_loop(a) < c.loop_threshold)
        return;
      if (buffer_relaxed(w, s) ||
          (reservation_valid[w][side] && reservation_key[w][side] != flit_key(a) && lapse_unsure(reservation_slot[w][side], s))) begin
        relax_buffer(w, s);
      end else if (!reservation_valid[w][side]) begin
        reservation_valid[w][side] = 1'b1;
        reservation_key[w][side] = flit_key(a);
        reservation_slot[w][side] = s;
        swap_reservations_made++;
      end
    endfunction

    function void swap_winner(int s, int r, int w, bit arrive_valid[RINGS], flit_t arrive_flit[RINGS],
                              bit leave_valid[RINGS], flit_t leave_flit[RINGS], bit departed[RINGS],
                              bit ejected[RINGS], config_t c, int stop);
      flit_t a = arrive_flit[r];
      flit_t moved = leaving(a, stop);
      int side = r < w ? 0 : 1;
      int key = flit_key(a);
      bit owner = reservation_valid[w][side] && reservation_key[w][side] == key;
      bit relaxed = buffer_relaxed(w, s);
      int reserved_low = 0;
      int reserved_high = 0;
      int free_low;
      int free_high;
      bit room_sure;
      bit room_maybe;
      bit stayed;
      bit hazard;

      // go straight through
      if (buffer[w].size() == 0 && (!arrive_valid[w] || ejected[w])) begin
        fixed_valid[w] = 1'b1;
        fixed_flit[w] = moved;
        straight_seen++;
        swaps_seen++;
        buffer_taken[w]++;
        buffer_straight[w]++;
        swap_outcome[flit_serial(a)] = OUTCOME_STRAIGHT;
        count(COUNT_SWAP, 1'b1);
        if (flit_dest(a) == stop)
          count(COUNT_DEFLECT, 1'b1);
        if (owner) begin
          reservation_valid[w][side] = 1'b0;
          swap_reservations_taken++;
        end
        return;
      end

      for (int i = 0; i < 2; i++)
        if (reservation_valid[w][i]) begin
          reserved_high++;
          if (!lapse_unsure(reservation_slot[w][i], s))
            reserved_low++;
        end
      free_low = BUFFER_ENTRIES - buffer[w].size();
      free_high = free_low + (departed[w] ? 1 : 0);
      if (relaxed) begin
        room_sure = free_low > 2;
        room_maybe = free_high >= 1;
      end else if (owner && lapse_unsure(reservation_slot[w][side], s)) begin
        room_sure = free_low > reserved_high;
        room_maybe = free_high >= 1;
      end else if (owner) begin
        room_sure = free_low >= 1;
        room_maybe = free_high >= 1;
      end else begin
        room_sure = free_low > reserved_high;
        room_maybe = free_high > reserved_low;
      end
      hazard = (buffer[w].size() >= 1 && s - last_departure[w] <= 3) || (head_short[w] && free_low == 1);
      stayed = leave_valid[r] === 1'b1 && leave_flit[r] === moved;

      if (stayed) begin
        if (room_sure && hazard)
          hazard_refusals++;
        if (room_sure && !hazard)
          fail($sformatf("slot %0d: %s on ring %0d not taken by buffer %0d with %0d free entries and %0d reservations",
                         s, describe(a), r, w, free_low, reserved_high));
        refusals_seen++;
        buffer_refused[w]++;
        swap_outcome[flit_serial(a)] = OUTCOME_REFUSED;
        if (owner && flit_loop(a) >= c.loop_threshold && lapse_unsure(reservation_slot[w][side], s))
          relax_buffer(w, s);
        swap_failed(s, r, w, side, a, c, stop);
        return;
      end

      if (!room_maybe)
        fail($sformatf("slot %0d: %s left ring %0d but buffer %0d had %0d free entries and %0d reservations",
                       s, describe(a), r, w, free_high, reserved_low));
      buffer[w].push_back(moved);
      buffer_written[w].push_back(s);
      buffered_seen++;
      swaps_seen++;
      buffer_taken[w]++;
      swap_outcome[flit_serial(a)] = OUTCOME_BUFFERED;
      count(COUNT_SWAP, 1'b1);
      if (flit_dest(a) == stop)
        count(COUNT_DEFLECT, 1'b1);
      if (owner) begin
        reservation_valid[w][side] = 1'b0;
        swap_reservations_taken++;
      end
    endfunction

    // class of a queued flit, or -2 - class when older flits of its class wait
    function int inject_class_of(flit_t f);
      for (int k = 0; k < CLASSES; k++)
        for (int i = 0; i < inject_pending[k].size(); i++)
          if (inject_pending[k][i] === f)
            return i == 0 ? k : -2 - k;
      return -1;
    endfunction

    function bit inject_waiting(int s, int age);
      for (int k = 0; k < CLASSES; k++)
        if (inject_accepted[k].size() > 0 && inject_accepted[k][0] <= s - age)
          return 1'b1;
      return 1'b0;
    endfunction

    function void check_inject(int s, config_t c, bit enabled, bit maybe_enabled, bit unsure,
                               int ring, int cls, bit leave_valid[RINGS], flit_t leave_flit[RINGS],
                               int free_outputs, bit throttled_sure, bit throttled_maybe);
      bit starved_high = inject_waiting(s, 0) && inject_wait_high + 1 >= int'(c.starvation_threshold);
      bit starved_low = inject_wait_low > 0 && inject_wait_low >= int'(c.starvation_threshold) + 1;

      if (ring < 0) begin
        if (enabled && free_outputs > 0 && inject_waiting(s, INJECT_VISIBLE) &&
            (!throttled_maybe || starved_low))
          fail($sformatf("slot %0d: nothing injected with %0d and %0d flits queued in classes 0 and 1, ring_out %b%b%b%b (3 to 0) free, class %0d injected last",
                         s, inject_pending[0].size(), inject_pending[1].size(), leave_valid[3] !== 1'b1,
                         leave_valid[2] !== 1'b1, leave_valid[1] !== 1'b1, leave_valid[0] !== 1'b1, last_class));
        if (backlog_check && enabled && !throttled_maybe)
          for (int k = 0; k < CLASSES; k++)
            for (int r = 0; r < RINGS; r++)
              if (inject_pending[k].size() >= BACKLOG && leave_valid[r] === 1'b0 &&
                  (buffer[r].size() == 0 || buffer_written[r][0] == s)) begin
                fail($sformatf("slot %0d: ring_out_%0d free and class %0d holds %0d flits, but none was injected",
                               s, r, k, inject_pending[k].size()));
                break;
              end
        return;
      end

      begin
        flit_t f = inject_pending[cls][0];
        int home = home_ring(flit_dest(f));
        if (!maybe_enabled)
          fail($sformatf("slot %0d: %s injected while the stop is disabled", s, describe(f)));
        if (throttled_sure && !starved_high && !unsure)
          fail($sformatf("slot %0d: %s injected while throttled", s, describe(f)));
        if (throttled_maybe && starved_high)
          throttle_bypass_injects++;
        if (ring != home && leave_valid[home] === 1'b0)
          fail($sformatf("slot %0d: %s injected on ring %0d while its home ring %0d was free",
                         s, describe(f), ring, home));
        for (int r = 0; r < ring && ring != home; r++)
          if (leave_valid[r] === 1'b0)
            fail($sformatf("slot %0d: %s injected on ring %0d while ring %0d was free",
                           s, describe(f), ring, r));
        if (last_class == cls) begin
          int other = 1 - cls;
          if ((inject_accepted[other].size() > 0 && inject_accepted[other][0] <= s - INJECT_VISIBLE) ||
              (backlog_check && inject_pending[other].size() >= BACKLOG && inject_pending[cls].size() >= BACKLOG))
            fail($sformatf("slot %0d: class %0d injected twice in a row while class %0d waited",
                           s, cls, other));
        end
        void'(inject_pending[cls].pop_front());
        void'(inject_accepted[cls].pop_front());
        last_class = cls;
        injects_seen++;
        count(COUNT_INJECT, 1'b1);
      end
    endfunction

    function void update_starvation(int s, config_t c, bit enabled, bit maybe_enabled, bit unsure,
                                    bit injected, bit departed[RINGS], bit throttled_sure,
                                    bit throttled_maybe);
      int threshold = int'(c.starvation_threshold);
      bit waiting_sure = inject_waiting(s, INJECT_VISIBLE);
      bit waiting_maybe = inject_waiting(s, 0);
      bit starved_low;
      bit starved_high;

      if (!maybe_enabled || injected || !waiting_maybe)
        inject_wait_high = 0;
      else if (!throttled_sure)
        inject_wait_high++;
      if (!enabled || injected || !waiting_sure)
        inject_wait_low = 0;
      else if (!throttled_maybe)
        inject_wait_low++;

      for (int r = 0; r < RINGS; r++) begin
        bit held_maybe = buffer[r].size() > 0 && buffer_written[r][0] < s;
        bit held_sure = buffer[r].size() > 0 && buffer_written[r][0] <= s - 3;
        if (!maybe_enabled || departed[r] || !held_maybe)
          buffer_wait_high[r] = 0;
        else
          buffer_wait_high[r]++;
        if (!enabled || departed[r] || !held_sure)
          buffer_wait_low[r] = 0;
        else
          buffer_wait_low[r]++;
      end

      // a counter is starved only while its flit waits
      starved_high = waiting_maybe && !injected && inject_wait_high + 1 >= threshold;
      starved_low = inject_wait_low > 0 && inject_wait_low >= threshold + 1;
      for (int r = 0; r < RINGS; r++) begin
        bit held_maybe = buffer[r].size() > 0 && buffer_written[r][0] < s;
        starved_high |= held_maybe && !departed[r] && buffer_wait_high[r] + 1 >= threshold;
        starved_low |= buffer_wait_low[r] > 0 && buffer_wait_low[r] >= threshold + 1;
      end
      if (unsure) begin
        starved_high = maybe_enabled;
        starved_low = 1'b0;
      end
      starved_high &= maybe_enabled;
      starved_low &= enabled;
      while (starved_low_history.size() < s)
        starved_low_history.push_back(1'b0);
      while (starved_high_history.size() < s)
        starved_high_history.push_back(1'b1);
      starved_low_history.push_back(starved_low);
      starved_high_history.push_back(starved_high);
    endfunction

    function void record_slot(int s, config_t c, bit enabled, bit unsure, bit throttled_sure,
                              bit throttled_maybe);
      logic [31:0] known = 32'hffff_ff04;
      logic [31:0] value = 32'd0;
      bit starved_low;
      bit starved_high;

      if (starved_low_history.size() <= s) begin
        while (starved_low_history.size() <= s)
          starved_low_history.push_back(1'b0);
        while (starved_high_history.size() <= s)
          starved_high_history.push_back(1'b0);
      end
      starved_low = starved_low_history[s];
      starved_high = starved_high_history[s];

      if (enabled) begin
        known[1] = throttled_sure || !throttled_maybe;
        value[1] = throttled_sure;
      end
      if (!unsure) begin
        if (starved_low) begin
          known[0] = 1'b1;
          value[0] = 1'b1;
        end else if (!starved_high) begin
          known[0] = 1'b1;
        end
        if (s <= eject_relaxed_until) begin
          known[3] = 1'b0;
        end else if (eject_reservation_valid) begin
          known[3] = !lapse_unsure(eject_reservation_slot, s);
          value[3] = 1'b1;
        end else begin
          known[3] = 1'b1;
        end
        for (int w = 0; w < RINGS; w++) begin
          bit any = reservation_valid[w][0] || reservation_valid[w][1];
          bit unsure_lapse = (reservation_valid[w][0] && lapse_unsure(reservation_slot[w][0], s)) ||
                             (reservation_valid[w][1] && lapse_unsure(reservation_slot[w][1], s));
          known[4 + w] = !unsure_lapse && !buffer_relaxed(w, s);
          value[4 + w] = any;
        end
      end
      while (status_known_history.size() < s) begin
        status_known_history.push_back(32'hffff_ff04);
        status_value_history.push_back(32'd0);
      end
      status_known_history.push_back(known);
      status_value_history.push_back(value);

      for (int k = 0; k < 4; k++) begin
        while (count_low_history[k].size() < s) begin
          count_low_history[k].push_back(count_low[k]);
          count_high_history[k].push_back(count_high[k]);
        end
        count_low_history[k].push_back(count_low[k]);
        count_high_history[k].push_back(count_high[k]);
      end
      check_reads();
    endfunction

    // any flit still held by the stop may leave while a core reset takes hold
    function void loose_slot(int s, bit arrive_valid[RINGS], flit_t arrive_flit[RINGS],
                             bit leave_valid[RINGS], flit_t leave_flit[RINGS]);
      for (int q = 0; q < RINGS; q++)
        if (arrive_valid[q])
          loose_arrivals[flit_serial(arrive_flit[q])] = 1'b1;
      for (int r = 0; r < RINGS; r++) begin
        bit known = 1'b0;
        if (leave_valid[r] !== 1'b1)
          continue;
        if (loose_arrivals.exists(flit_serial(leave_flit[r])))
          known = 1'b1;
        for (int q = 0; q < RINGS; q++)
          for (int i = 0; i < buffer[q].size(); i++)
            if (leave_flit[r] === buffer[q][i])
              known = 1'b1;
        if (inject_class_of(leave_flit[r]) != -1)
          known = 1'b1;
        if (!known)
          fail($sformatf("slot %0d: ring_out_%0d carries %s during core reset, which the stop does not hold",
                         s, r, describe(leave_flit[r])));
      end
    endfunction

    // A token on throttle_in in slot t-2 and throttle_out in cycle t. Tokens
    // of other stops go on with one more hop, and the stop inserts its own
    // only while some counter is starved.
    function void token(int t, bit in_valid, int in_stop, int in_hops, logic out_valid,
                        logic [5:0] out_stop, logic [5:0] out_hops);
      config_t c = config_at(t - 2);
      bit forward = in_valid && in_stop != c.stop && in_hops < HOP_LIMIT;
      bit allow = 1'b0;
      bit require = 1'b1;
      if (config_unsure(t - 2))
        return;
      for (int x = t - 10; x <= t - 1; x++)
        if (x >= 0 && x < starved_high_history.size() && starved_high_history[x])
          allow = 1'b1;
      for (int x = t - 8; x <= t - 3; x++)
        if (x < 0 || x >= starved_low_history.size() || !starved_low_history[x])
          require = 1'b0;
      if (in_valid && !forward)
        tokens_removed++;
      if (forward) begin
        if (out_valid !== 1'b1 || out_stop !== 6'(in_stop) || out_hops !== 6'(in_hops + 1))
          fail($sformatf("cycle %0d: throttle_out %b/%0d/%0d, expected the token of stop %0d with %0d hops",
                         t, out_valid, out_stop, out_hops, in_stop, in_hops + 1));
        else
          tokens_forwarded++;
      end else if (out_valid === 1'b1) begin
        if (out_stop !== 6'(c.stop) || out_hops !== 6'd0)
          fail($sformatf("cycle %0d: throttle_out carries stop %0d with %0d hops, which is no forwarded or own token",
                         t, out_stop, out_hops));
        else if (!allow)
          fail($sformatf("cycle %0d: own token inserted while no counter is starved", t));
        else
          tokens_inserted++;
      end else if (out_valid !== 1'b0) begin
        fail($sformatf("cycle %0d: throttle_out_valid is unknown", t));
      end else if (require) begin
        fail($sformatf("cycle %0d: no own token inserted into an empty throttle slot while starved", t));
      end
    endfunction


  endclass

endpackage
