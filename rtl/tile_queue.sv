// Two-bank flit queue

module tile_queue
  import ring_stop_pkg::*;
#(
  parameter bit INJECT = 1'b1
)
(
  input  logic                       clk,
  input  logic                       rst,
  input  logic                       scan_en,

  // write side
  input  logic                       push_valid,
  output logic                       push_ready,
  input  logic [FLIT_BITS-1:0]       push_flit,

  // head
  input  logic                       pop,
  output logic [1:0]                 head_valid,
  output logic [2*HEADER_BITS-1:0]   head_header,
  output logic [FLIT_BITS-1:0]       head_flit
);

  localparam int HOLD_ENTRIES = 2;
  localparam int PREFETCH_ENTRIES = 4;
  localparam int PREFETCH_COUNT_BITS = $clog2(PREFETCH_ENTRIES + 1);
  localparam int POINTER_BITS = $clog2(QUEUE_DEPTH) + 1;
  localparam int ADDRESS_BITS = POINTER_BITS - 2;

  logic                        push;
  logic [FLIT_BITS-1:0]        hold_entry [HOLD_ENTRIES];
  logic [HOLD_ENTRIES-1:0]     hold_armed;
  logic [HOLD_ENTRIES-1:0]     hold_load;
  logic [HOLD_ENTRIES-1:0]     hold_clk;
  logic                        hold_head;
  logic                        hold_tail;
  logic [1:0]                  hold_count;
  logic [1:0]                  hold_count_idle;
  logic [1:0]                  hold_count_push;
  logic                        hold_valid;
  logic                        hold_full;
  logic                        hold_drain;
  logic [FLIT_BITS-1:0]        hold_flit;

  logic [POINTER_BITS-1:0]     write_pointer;
  logic [POINTER_BITS-1:0]     read_pointer;
  logic                        memory_empty;
  logic                        same_bank;
  logic                        write_wanted;
  logic                        read_wanted;
  logic                        memory_write;
  logic                        memory_read;
  logic                        read_pending;
  logic [1:0]                  bank_read;
  logic [1:0]                  bank_write;
  logic [FLIT_BITS-1:0]        bank_data [2];
  logic [FLIT_BITS-1:0]        bank_stored [2];

  logic [FLIT_BITS-1:0]        prefetch_entry [PREFETCH_ENTRIES];
  logic [PREFETCH_ENTRIES-1:0] prefetch_load;
  logic [PREFETCH_ENTRIES-1:0] prefetch_clk;
  logic [PREFETCH_ENTRIES-1:0] prefetch_head;
  logic [PREFETCH_ENTRIES-1:0] prefetch_tail;
  logic [PREFETCH_COUNT_BITS-1:0] prefetch_count;
  logic [PREFETCH_COUNT_BITS-1:0] count_keep;
  logic [PREFETCH_COUNT_BITS-1:0] count_pop;
  logic [PREFETCH_ENTRIES-1:0] head_next;
  logic                        prefetch_full;
  logic                        prefetch_spare;
  logic                        prefetch_room;
  logic                        bypass;
  logic                        fill;
  logic [FLIT_BITS-1:0]        fill_flit;
  logic [PREFETCH_ENTRIES-1:0] oldest_select;
  logic [PREFETCH_ENTRIES-1:0] header_select;
  logic [PREFETCH_ENTRIES-1:0] second_select;
  logic [PREFETCH_ENTRIES-1:0] oldest_keep;
  logic [PREFETCH_ENTRIES-1:0] oldest_pop;
  logic [PREFETCH_ENTRIES-1:0] second_keep;
  logic [PREFETCH_ENTRIES-1:0] second_pop;

  assign push = push_valid & push_ready;

  // hold register

  // Load each entry straight from the port. The tile's valid arrives late
  // and meets the rest of the enable only at the last gate.
  for (genvar entry = 0; entry < HOLD_ENTRIES; entry++) begin : g_hold
    logic [FLIT_BITS-1:0] stored;

    assign hold_armed[entry] = push_ready & (hold_tail == 1'(entry));
    assign hold_load[entry] = push_valid & hold_armed[entry];

    clock_gate u_gate (
      .clk(clk),
      .enable(hold_load[entry]),
      .test_enable(scan_en),
      .gated_clk(hold_clk[entry])
    );

    always_ff @(posedge hold_clk[entry]) begin
      stored <= push_flit;
    end

    assign hold_entry[entry] = stored;
  end

  assign hold_flit = hold_entry[hold_head];
  assign hold_valid = hold_count != 2'd0;
  assign hold_full = hold_count[1];

  // bank schedule

  // send the oldest held flit past an empty memory
  assign memory_empty = write_pointer == read_pointer;
  assign prefetch_full = prefetch_count == PREFETCH_COUNT_BITS'(PREFETCH_ENTRIES);
  assign bypass = hold_valid & memory_empty & !read_pending & !prefetch_full;
  assign write_wanted = hold_valid & !bypass;

  // Keep one entry beyond what a pop in every cycle needs. The allocator
  // decides before its previous pop shows, so two flits are presented, and a
  // read fills an entry only at the end of the next cycle, which takes three
  // entries. The fourth covers the one read that a write can delay on a shared
  // bank, which happens only when reads restart after the buffer has filled.
  // The inject queue also reads in the cycle of a pop, since the pop frees its
  // entry at once. The eject queue does not, to keep the tile's ready off the
  // memory pins.
  assign prefetch_spare = prefetch_count + PREFETCH_COUNT_BITS'(read_pending) < PREFETCH_COUNT_BITS'(PREFETCH_ENTRIES);
  if (INJECT) begin : g_read_on_pop
    assign prefetch_room = prefetch_spare | pop;
  end else begin : g_read_on_space
    assign prefetch_room = prefetch_spare;
  end
  assign read_wanted = !memory_empty & prefetch_room;

  // A read wins a shared bank, so that a writer with gaps never holds back the
  // reads. The flit that arrives meanwhile waits in the second hold entry, and
  // only with both entries full does the write win. The write then moves the
  // banks out of step, so the read goes in the next cycle.
  assign same_bank = write_pointer[0] == read_pointer[0];
  assign memory_read = read_wanted & !(write_wanted & hold_full & same_bank);
  assign memory_write = write_wanted & !(memory_read & same_bank);
  assign hold_drain = bypass | memory_write;

  // memory banks

  // Keep even entries in bank 0 and odd entries in bank 1. The banks and the
  // prefetch entries hold every flit inverted. The flops drive only an
  // inverted output, so each stage then hands on the polarity that the next
  // one stores, and no bit needs an inverter between the hold entries, the
  // banks and the head mux.
  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    logic [ADDRESS_BITS-1:0] address;

    assign bank_read[bank] = memory_read & (read_pointer[0] == 1'(bank));
    assign bank_write[bank] = memory_write & (write_pointer[0] == 1'(bank));
    assign address = bank_read[bank] ? read_pointer[ADDRESS_BITS:1] : write_pointer[ADDRESS_BITS:1];

    flit_memory u_memory (
      .clk(clk),
      .enable(bank_read[bank] | bank_write[bank]),
      .write(bank_write[bank]),
      .address(address),
      .write_data(~hold_flit),
      .read_data(bank_stored[bank])
    );

    assign bank_data[bank] = ~bank_stored[bank];
  end

  // prefetch buffer

  // take read data or the bypassed flit into the tail entry
  assign fill = read_pending | bypass;
  assign fill_flit = read_pending ? bank_data[!read_pointer[0]] : hold_flit;

  for (genvar entry = 0; entry < PREFETCH_ENTRIES; entry++) begin : g_prefetch
    logic [FLIT_BITS-1:0] stored;

    assign prefetch_load[entry] = fill & prefetch_tail[entry];

    clock_gate u_gate (
      .clk(clk),
      .enable(prefetch_load[entry]),
      .test_enable(scan_en),
      .gated_clk(prefetch_clk[entry])
    );

    always_ff @(posedge prefetch_clk[entry]) begin
      stored <= ~fill_flit;
    end

    assign prefetch_entry[entry] = ~stored;
  end

  // present the two oldest entries, selected by registers
  always_comb begin
    head_flit = '0;
    head_header = '0;
    for (int entry = 0; entry < PREFETCH_ENTRIES; entry++) begin
      head_flit |= prefetch_entry[entry] & {FLIT_BITS{oldest_select[entry]}};
      head_header[HEADER_BITS-1:0] |= prefetch_entry[entry][HEADER_BITS-1:0] & {HEADER_BITS{header_select[entry]}};
      head_header[2*HEADER_BITS-1:HEADER_BITS] |= prefetch_entry[entry][HEADER_BITS-1:0] & {HEADER_BITS{second_select[entry]}};
    end
  end

  // control registers

  // count the held flits with and without a push, and let the push choose
  assign hold_count_idle = hold_count - 2'(hold_drain);
  assign hold_count_push = hold_count + 2'd1 - 2'(hold_drain);

  always_ff @(posedge clk) begin
    if (rst) begin
      hold_head <= 1'b0;
      hold_tail <= 1'b0;
      hold_count <= 2'd0;
    end else begin
      hold_head <= hold_head ^ hold_drain;
      if (push) begin
        hold_tail <= !hold_tail;
        hold_count <= hold_count_push;
      end else begin
        hold_count <= hold_count_idle;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
      read_pointer <= '0;
      read_pending <= 1'b0;
    end else begin
      write_pointer <= write_pointer + POINTER_BITS'(memory_write);
      read_pointer <= read_pointer + POINTER_BITS'(memory_read);
      read_pending <= memory_read;
    end
  end

  // Work out the prefetch count and the head selects of the next cycle
  // with and without a pop, so that the pop only chooses between them. The
  // selects are registered, which keeps the count off the head outputs.
  assign count_keep = prefetch_count + PREFETCH_COUNT_BITS'(fill);
  assign count_pop = prefetch_count + PREFETCH_COUNT_BITS'(fill) - PREFETCH_COUNT_BITS'(1);
  assign head_next = {prefetch_head[PREFETCH_ENTRIES-2:0], prefetch_head[PREFETCH_ENTRIES-1]};
  assign oldest_keep = prefetch_head & {PREFETCH_ENTRIES{count_keep != '0}};
  assign oldest_pop = head_next & {PREFETCH_ENTRIES{count_pop != '0}};
  assign second_keep = head_next & {PREFETCH_ENTRIES{count_keep > PREFETCH_COUNT_BITS'(1)}};
  assign second_pop = {head_next[PREFETCH_ENTRIES-2:0], head_next[PREFETCH_ENTRIES-1]} & {PREFETCH_ENTRIES{count_pop > PREFETCH_COUNT_BITS'(1)}};

  always_ff @(posedge clk) begin
    if (rst) begin
      prefetch_head <= PREFETCH_ENTRIES'(1);
      prefetch_tail <= PREFETCH_ENTRIES'(1);
      prefetch_count <= '0;
      head_valid <= 2'b00;
      oldest_select <= '0;
      second_select <= '0;
    end else begin
      if (fill) begin
        prefetch_tail <= {prefetch_tail[PREFETCH_ENTRIES-2:0], prefetch_tail[PREFETCH_ENTRIES-1]};
      end
      if (pop) begin
        prefetch_head <= head_next;
        prefetch_count <= count_pop;
        head_valid <= {count_pop > PREFETCH_COUNT_BITS'(1), count_pop != '0};
        oldest_select <= oldest_pop;
        second_select <= second_pop;
      end else begin
        prefetch_count <= count_keep;
        head_valid <= {count_keep > PREFETCH_COUNT_BITS'(1), count_keep != '0};
        oldest_select <= oldest_keep;
        second_select <= second_keep;
      end
    end
  end

  // Give the oldest header its own copy of the oldest select. The header
  // leaves for the allocator within a quarter of the cycle, and the select
  // that also drives the 540-bit head mux reaches it only through that
  // mux's select tree.
  if (INJECT) begin : g_header_select
    (* keep *) logic [PREFETCH_ENTRIES-1:0] copy;

    always_ff @(posedge clk) begin
      if (rst) begin
        copy <= '0;
      end else if (pop) begin
        copy <= oldest_pop;
      end else begin
        copy <= oldest_keep;
      end
    end

    assign header_select = copy;
  end else begin : g_no_header_select
    assign header_select = oldest_select;
  end

  // flow control

  // register ready from the count of every flit held
  if (INJECT) begin : g_flow_control
    localparam int COUNT_BITS = $clog2(QUEUE_DEPTH) + 1;

    logic [COUNT_BITS-1:0] queue_count;
    logic [COUNT_BITS-1:0] count_idle;
    logic [COUNT_BITS-1:0] count_push;
    logic                  ready_flag;

    // Count with and without a push from the registered state. The tile's
    // valid arrives late in the cycle, so it only chooses between the two.
    assign count_idle = queue_count - COUNT_BITS'(pop);
    assign count_push = queue_count + COUNT_BITS'(1) - COUNT_BITS'(pop);

    always_ff @(posedge clk) begin
      if (rst) begin
        queue_count <= '0;
        ready_flag <= 1'b0;
      end else if (push) begin
        queue_count <= count_push;
        ready_flag <= count_push != COUNT_BITS'(QUEUE_DEPTH);
      end else begin
        queue_count <= count_idle;
        ready_flag <= count_idle != COUNT_BITS'(QUEUE_DEPTH);
      end
    end

    // Ready also drops in the first cycle of a reset, because a flit taken
    // then would be cleared with the queue.
    assign push_ready = ready_flag & !rst;
  end else begin : g_no_flow_control
    // take every write, since the allocator keeps the eject credits
    assign push_ready = 1'b1;
  end

endmodule
