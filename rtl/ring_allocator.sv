// Cross-ring allocator

module ring_allocator
  import ring_stop_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst,

  // configuration
  input  logic                              enable,
  input  logic [STOP_BITS-1:0]              stop_id,

  // arrivals, cycle 1
  input  logic [LANES-1:0]                  arrival_valid,
  input  logic [LANES*HEADER_BITS-1:0]      arrival_header,
  input  logic [LANES-1:0]                  arrival_here,
  input  logic [LANES-1:0]                  arrival_at_threshold,

  // inject queues
  input  logic [2*INJECT_CLASSES-1:0]       inject_head_valid,
  input  logic [2*INJECT_CLASSES*HEADER_BITS-1:0] inject_head_header,
  input  logic [INJECT_CLASSES-1:0]         inject_popped,
  input  logic                              eject_freed,

  // throttle
  input  logic                              inject_allowed,

  // lane controls, registered
  output logic [LANES-1:0]                  ctl_out_own,
  output logic [LANES-1:0]                  ctl_out_north,
  output logic [LANES-1:0]                  ctl_out_south,
  output logic [LANES-1:0]                  ctl_out_buffer,
  output logic [LANES-1:0]                  ctl_out_inject,
  output logic [LANES-1:0]                  ctl_loop_increment,
  output logic [LANES-1:0]                  ctl_buffer_write_head,
  output logic [LANES-1:0]                  ctl_buffer_write_memory,
  output logic [LANES-1:0]                  ctl_buffer_write_from_north,
  output logic [LANES-1:0]                  ctl_buffer_read,
  output logic [LANES-1:0]                  ctl_eject,

  // queue controls, registered
  output logic                              ctl_inject_pop,
  output logic [1:0]                        ctl_inject_class,
  output logic                              ctl_eject_write,

  // starvation inputs of the throttle, cycle 1
  output logic                              inject_waiting,
  output logic                              inject_placed,
  output logic [LANES-1:0]                  buffer_waiting,
  output logic [LANES-1:0]                  buffer_placed,

  // events and status, registered
  output logic                              event_inject,
  output logic                              event_eject,
  output logic [2:0]                        event_swaps,
  output logic [2:0]                        event_deflects,
  output logic                              eject_reserved,
  output logic [LANES-1:0]                  swap_reserved
);

  localparam int KEY_BITS = SOURCE_BITS + TAG_BITS;
  localparam int LANE_BITS = $clog2(LANES);
  localparam int CREDIT_BITS = $clog2(QUEUE_DEPTH + 1);
  localparam int CLASS_BITS_USED = (INJECT_CLASSES > 1) ? $clog2(INJECT_CLASSES) : 1;

  // arrival fields
  logic [LANES-1:0][LANE_BITS-1:0] home;
  logic [LANES-1:0][KEY_BITS-1:0]  key;
  logic [LANES-1:0]                eject_lane;
  logic [LANES-1:0]                wants_up;
  logic [LANES-1:0]                wants_down;

  // exchanges and bids, by lane
  logic [LANES-1:0]                exchange_up;
  logic [LANES-1:0]                exchange_down;
  logic [LANES-1:0]                bid_up;
  logic [LANES-1:0]                bid_down;

  // write ports, by buffer
  logic [LANES-1:0]                south_bid;
  logic [LANES-1:0]                north_bid;
  logic [LANES-1:0]                south_at_threshold;
  logic [LANES-1:0]                north_at_threshold;
  logic [LANES-1:0]                grant_south;
  logic [LANES-1:0]                grant_north;
  logic [LANES-1:0]                south_held;
  logic [LANES-1:0]                north_held;
  logic [LANES-1:0]                south_owner;
  logic [LANES-1:0]                north_owner;
  logic [LANES-1:0]                south_room;
  logic [LANES-1:0]                north_room;
  logic [LANES-1:0]                south_accept;
  logic [LANES-1:0]                north_accept;
  logic [LANES-1:0]                reserve_south;
  logic [LANES-1:0]                reserve_north;
  logic [LANES-1:0]                claim_south;
  logic [LANES-1:0]                claim_north;
  logic [LANES-1:0][1:0]           reservations;

  // buffer state and port use
  logic [LANES-1:0]                buffer_empty;
  logic [LANES-1:0]                head_occupied;
  logic [LANES-1:0]                write_to_head;
  logic [LANES-1:0]                write_room;
  logic [LANES-1:0]                room_for_other;
  logic [LANES-1:0]                read_wanted;
  logic [LANES-1:0]                straight_ready;
  logic [LANES-1:0]                straight_south;
  logic [LANES-1:0]                straight_north;
  logic [LANES-1:0]                buffer_write;
  logic [LANES-1:0]                write_head;
  logic [LANES-1:0]                write_memory;
  logic [LANES-1:0]                buffer_read;

  // eject
  logic [CREDIT_BITS-1:0]          eject_credits;
  logic [CREDIT_BITS-1:0]          credits_after_eject;
  logic [CREDIT_BITS-1:0]          credits_after_idle;
  logic [KEY_BITS-1:0]             eject_key;
  logic                            eject_held;
  logic                            eject_owner;
  logic                            credit_one;
  logic                            credit_two;
  logic                            eject_credit_ready;
  logic [LANES-1:0]                eject;
  logic                            eject_any;
  logic                            eject_candidate_at_threshold;
  logic                            reserve_eject;
  logic                            claim_eject;

  // ring-out, by lane
  logic [LANES-1:0]                swapped_up;
  logic [LANES-1:0]                swapped_down;
  logic [LANES-1:0]                changes_ring;
  logic [LANES-1:0]                out_own;
  logic [LANES-1:0]                out_north;
  logic [LANES-1:0]                out_south;
  logic [LANES-1:0]                out_taken;
  logic [LANES-1:0]                out_buffer;
  logic [LANES-1:0]                out_free;
  logic [LANES-1:0]                loop_increment;

  // inject
  logic [INJECT_CLASSES-1:0][1:0]           pops_pending;
  logic [INJECT_CLASSES-1:0][1:0]           pops_in_flight;
  logic [INJECT_CLASSES-1:0]                class_ready;
  logic [INJECT_CLASSES-1:0][LANE_BITS-1:0] class_home;
  logic [CLASS_BITS_USED-1:0]               inject_pointer;
  logic [CLASS_BITS_USED-1:0]               chosen_class;
  logic [LANE_BITS-1:0]                     chosen_home;
  logic                                     home_free;
  logic [LANES-1:0]                         free_below;
  logic [LANES-1:0]                         inject_target;
  logic                                     inject_go;

  // events
  logic [2:0]                      swap_total;
  logic [2:0]                      deflect_total;

  // decode arrivals
  for (genvar lane = 0; lane < LANES; lane++) begin : g_arrival
    assign home[lane] = arrival_header[lane*HEADER_BITS+DEST_LSB +: LANE_BITS];
    assign key[lane] = arrival_header[lane*HEADER_BITS+SOURCE_LSB +: KEY_BITS];
    assign eject_lane[lane] = (stop_id[LANE_BITS-1:0] == LANE_BITS'(lane));

    if (lane < LANES - 1) begin : g_up
      assign wants_up[lane] = enable && arrival_valid[lane] && (home[lane] > LANE_BITS'(lane));
    end else begin : g_top
      assign wants_up[lane] = 1'b0;
    end

    if (lane > 0) begin : g_down
      assign wants_down[lane] = enable && arrival_valid[lane] && (home[lane] < LANE_BITS'(lane));
    end else begin : g_bottom
      assign wants_down[lane] = 1'b0;
    end
  end

  // pair up exchanges
  for (genvar lane = 0; lane < LANES; lane++) begin : g_exchange
    if (lane < LANES - 1) begin : g_up
      assign exchange_up[lane] = wants_up[lane] && wants_down[lane+1];
    end else begin : g_top
      assign exchange_up[lane] = 1'b0;
    end

    if (lane > 0) begin : g_down
      assign exchange_down[lane] = exchange_up[lane-1];
    end else begin : g_bottom
      assign exchange_down[lane] = 1'b0;
    end

    assign bid_up[lane] = wants_up[lane] && !exchange_up[lane];
    assign bid_down[lane] = wants_down[lane] && !exchange_down[lane];
  end

  // select the eject candidate
  assign eject_key = key[stop_id[LANE_BITS-1:0]];
  assign eject_candidate_at_threshold = |(eject_lane & arrival_valid & arrival_here & arrival_at_threshold);

  reservation_slot u_eject_reservation (
    .clk(clk),
    .rst(rst),
    .reserve(reserve_eject),
    .claim(claim_eject),
    .candidate_key(eject_key),
    .held(eject_held),
    .owner(eject_owner)
  );

  // eject when a credit is free for the flit
  assign credit_one = (eject_credits != '0);
  assign credit_two = (eject_credits > CREDIT_BITS'(1));
  assign eject_credit_ready = credit_two || (credit_one && (!eject_held || eject_owner));

  for (genvar lane = 0; lane < LANES; lane++) begin : g_eject
    assign eject[lane] = enable && eject_lane[lane] && arrival_valid[lane] && arrival_here[lane] && eject_credit_ready;
  end

  assign eject_any = |eject;
  assign reserve_eject = enable && eject_candidate_at_threshold && !eject_credit_ready && !eject_held;
  assign claim_eject = eject_any && eject_owner;

  // count eject credits
  assign credits_after_eject = eject_freed ? eject_credits : eject_credits - 1'b1;
  assign credits_after_idle = eject_freed ? eject_credits + 1'b1 : eject_credits;

  always_ff @(posedge clk) begin
    if (rst) begin
      eject_credits <= CREDIT_BITS'(QUEUE_DEPTH);
    end else begin
      eject_credits <= eject_any ? credits_after_eject : credits_after_idle;
    end
  end

  // arbitrate each swap buffer
  for (genvar buffer = 0; buffer < LANES; buffer++) begin : g_buffer

    // take bids from the lane below
    if (buffer > 0) begin : g_south
      assign south_bid[buffer] = bid_up[buffer-1];
      assign south_at_threshold[buffer] = arrival_at_threshold[buffer-1];

      reservation_slot u_south_reservation (
        .clk(clk),
        .rst(rst),
        .reserve(reserve_south[buffer]),
        .claim(claim_south[buffer]),
        .candidate_key(key[buffer-1]),
        .held(south_held[buffer]),
        .owner(south_owner[buffer])
      );
    end else begin : g_no_south
      assign south_bid[buffer] = 1'b0;
      assign south_at_threshold[buffer] = 1'b0;
      assign south_held[buffer] = 1'b0;
      assign south_owner[buffer] = 1'b0;
    end

    // take bids from the lane above
    if (buffer < LANES - 1) begin : g_north
      assign north_bid[buffer] = bid_down[buffer+1];
      assign north_at_threshold[buffer] = arrival_at_threshold[buffer+1];

      reservation_slot u_north_reservation (
        .clk(clk),
        .rst(rst),
        .reserve(reserve_north[buffer]),
        .claim(claim_north[buffer]),
        .candidate_key(key[buffer+1]),
        .held(north_held[buffer]),
        .owner(north_owner[buffer])
      );
    end else begin : g_no_north
      assign north_bid[buffer] = 1'b0;
      assign north_at_threshold[buffer] = 1'b0;
      assign north_held[buffer] = 1'b0;
      assign north_owner[buffer] = 1'b0;
    end

    // Revision A0 grants a contested port to the lower lane. At the
    // contested ports the south grant passes a kept buffer and the north
    // grant follows it, so that the revision A1 rule can be wired into the
    // buffer's input from the at-threshold nets by a metal-only change. The
    // north bid passes a kept buffer too, because synthesis otherwise folds
    // it into the north grant's gate, where that change cannot reach it.
    if (buffer > 0 && buffer < LANES - 1) begin : g_contested
      logic north_bid_kept;

      keep_buffer u_grant_south (
        .in(south_bid[buffer]),
        .out(grant_south[buffer])
      );

      keep_buffer u_north_bid (
        .in(north_bid[buffer]),
        .out(north_bid_kept)
      );

      assign grant_north[buffer] = north_bid_kept && !grant_south[buffer];
    end else begin : g_uncontested
      assign grant_south[buffer] = south_bid[buffer];
      assign grant_north[buffer] = north_bid[buffer] && !grant_south[buffer];
    end

    // check room after reservations
    assign reservations[buffer] = {1'b0, south_held[buffer]} + {1'b0, north_held[buffer]};
    assign south_room[buffer] = south_owner[buffer] ? write_room[buffer] : room_for_other[buffer];
    assign north_room[buffer] = north_owner[buffer] ? write_room[buffer] : room_for_other[buffer];

    // accept straight through or into the buffer
    assign straight_ready[buffer] = buffer_empty[buffer] && (!arrival_valid[buffer] || eject[buffer]);
    assign south_accept[buffer] = grant_south[buffer] && (straight_ready[buffer] || south_room[buffer]);
    assign north_accept[buffer] = grant_north[buffer] && (straight_ready[buffer] || north_room[buffer]);
    assign straight_south[buffer] = south_accept[buffer] && straight_ready[buffer];
    assign straight_north[buffer] = north_accept[buffer] && straight_ready[buffer];

    assign buffer_write[buffer] = (south_accept[buffer] || north_accept[buffer]) && !straight_ready[buffer];
    assign write_head[buffer] = buffer_write[buffer] && write_to_head[buffer];
    assign write_memory[buffer] = buffer_write[buffer] && !write_to_head[buffer];
    assign buffer_read[buffer] = read_wanted[buffer] && !write_memory[buffer];

    // reserve on failure, release on success
    assign reserve_south[buffer] = south_bid[buffer] && south_at_threshold[buffer] && !south_accept[buffer] && !south_held[buffer];
    assign reserve_north[buffer] = north_bid[buffer] && north_at_threshold[buffer] && !north_accept[buffer] && !north_held[buffer];
    assign claim_south[buffer] = south_accept[buffer] && south_owner[buffer];
    assign claim_north[buffer] = north_accept[buffer] && north_owner[buffer];

    buffer_occupancy u_occupancy (
      .clk(clk),
      .rst(rst),
      .write_head(write_head[buffer]),
      .write_memory(write_memory[buffer]),
      .read(buffer_read[buffer]),
      .send(out_buffer[buffer]),
      .reservations(reservations[buffer]),
      .empty(buffer_empty[buffer]),
      .head_occupied(head_occupied[buffer]),
      .write_to_head(write_to_head[buffer]),
      .write_room(write_room[buffer]),
      .room_for_other(room_for_other[buffer]),
      .read_wanted(read_wanted[buffer])
    );
  end

  // fill each ring-out in priority order
  for (genvar lane = 0; lane < LANES; lane++) begin : g_ring_out
    if (lane < LANES - 1) begin : g_up
      assign swapped_up[lane] = south_accept[lane+1];
    end else begin : g_top
      assign swapped_up[lane] = 1'b0;
    end

    if (lane > 0) begin : g_down
      assign swapped_down[lane] = north_accept[lane-1];
    end else begin : g_bottom
      assign swapped_down[lane] = 1'b0;
    end

    assign changes_ring[lane] = exchange_up[lane] || exchange_down[lane] || swapped_up[lane] || swapped_down[lane];
    assign out_own[lane] = arrival_valid[lane] && !eject[lane] && !changes_ring[lane];
    assign out_north[lane] = exchange_up[lane] || straight_north[lane];
    assign out_south[lane] = exchange_down[lane] || straight_south[lane];
    assign out_taken[lane] = out_own[lane] || out_north[lane] || out_south[lane];
    assign out_buffer[lane] = head_occupied[lane] && !out_taken[lane];
    assign out_free[lane] = !out_taken[lane] && !head_occupied[lane];
    assign loop_increment[lane] = enable && arrival_valid[lane] && arrival_here[lane] && !eject[lane];
  end

  // find the next flit of each class
  for (genvar class_index = 0; class_index < INJECT_CLASSES; class_index++) begin : g_class
    localparam int BASE = 2 * class_index * HEADER_BITS;

    logic                 pop_shown;
    logic [LANE_BITS-1:0] first_home;
    logic [LANE_BITS-1:0] second_home;

    assign pop_shown = inject_popped[class_index] && (pops_pending[class_index] != 2'd0);
    assign pops_in_flight[class_index] = pops_pending[class_index] - 2'(pop_shown);
    assign first_home = inject_head_header[BASE+DEST_LSB +: LANE_BITS];
    assign second_home = inject_head_header[BASE+HEADER_BITS+DEST_LSB +: LANE_BITS];

    // A pop reaches the presented heads two cycles after its decision, so
    // the second oldest flit is the next one while a pop is in flight.
    always_comb begin
      case (pops_in_flight[class_index])
        2'd0: begin
          class_ready[class_index] = inject_head_valid[2*class_index];
          class_home[class_index] = first_home;
        end
        2'd1: begin
          class_ready[class_index] = inject_head_valid[2*class_index+1];
          class_home[class_index] = second_home;
        end
        default: begin
          class_ready[class_index] = 1'b0;
          class_home[class_index] = second_home;
        end
      endcase
    end
  end

  // pick a class round-robin
  always_comb begin
    chosen_class = '0;
    for (int class_index = INJECT_CLASSES - 1; class_index >= 0; class_index--) begin
      if (class_ready[class_index]) begin
        chosen_class = CLASS_BITS_USED'(class_index);
      end
    end
    for (int class_index = INJECT_CLASSES - 1; class_index >= 0; class_index--) begin
      if (class_ready[class_index] && (CLASS_BITS_USED'(class_index) >= inject_pointer)) begin
        chosen_class = CLASS_BITS_USED'(class_index);
      end
    end
  end

  assign chosen_home = class_home[chosen_class];
  assign inject_waiting = |class_ready;

  // place it on its home ring, else the lowest free one
  assign home_free = out_free[chosen_home];

  for (genvar lane = 0; lane < LANES; lane++) begin : g_inject_target
    if (lane > 0) begin : g_above
      assign free_below[lane] = |out_free[lane-1:0];
    end else begin : g_lowest
      assign free_below[lane] = 1'b0;
    end

    assign inject_target[lane] = out_free[lane] && (home_free ? (chosen_home == LANE_BITS'(lane)) : !free_below[lane]);
  end

  assign inject_go = enable && inject_allowed && inject_waiting && (|out_free);
  assign inject_placed = inject_go;

  // track pops and the pointer
  always_ff @(posedge clk) begin
    if (rst) begin
      pops_pending <= '0;
      inject_pointer <= '0;
    end else begin
      for (int class_index = 0; class_index < INJECT_CLASSES; class_index++) begin
        pops_pending[class_index] <= pops_in_flight[class_index] + 2'(inject_go && (chosen_class == CLASS_BITS_USED'(class_index)));
      end
      if (inject_go) begin
        inject_pointer <= (chosen_class == CLASS_BITS_USED'(INJECT_CLASSES - 1)) ? '0 : chosen_class + 1'b1;
      end
    end
  end

  // report waiting heads
  assign buffer_waiting = head_occupied;
  assign buffer_placed = out_buffer;

  // count flits for the traffic counters
  always_comb begin
    swap_total = '0;
    deflect_total = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      swap_total = swap_total + 3'(changes_ring[lane]);
      deflect_total = deflect_total + 3'(loop_increment[lane]);
    end
  end

  // register the controls
  always_ff @(posedge clk) begin
    if (rst) begin
      ctl_out_own <= '0;
      ctl_out_north <= '0;
      ctl_out_south <= '0;
      ctl_out_buffer <= '0;
      ctl_out_inject <= '0;
      ctl_loop_increment <= '0;
      ctl_buffer_write_head <= '0;
      ctl_buffer_write_memory <= '0;
      ctl_buffer_write_from_north <= '0;
      ctl_buffer_read <= '0;
      ctl_eject <= '0;
      ctl_inject_pop <= 1'b0;
      ctl_inject_class <= '0;
      ctl_eject_write <= 1'b0;
      event_swaps <= '0;
      event_deflects <= '0;
    end else begin
      ctl_out_own <= out_own;
      ctl_out_north <= out_north;
      ctl_out_south <= out_south;
      ctl_out_buffer <= out_buffer;
      ctl_out_inject <= inject_go ? inject_target : '0;
      ctl_loop_increment <= loop_increment;
      ctl_buffer_write_head <= write_head;
      ctl_buffer_write_memory <= write_memory;
      ctl_buffer_write_from_north <= buffer_write & grant_north;
      ctl_buffer_read <= buffer_read;
      ctl_eject <= eject;
      ctl_inject_pop <= inject_go;
      ctl_inject_class <= 2'(chosen_class);
      ctl_eject_write <= eject_any;
      event_swaps <= swap_total;
      event_deflects <= deflect_total;
    end
  end

  // report events and reservations
  assign event_inject = ctl_inject_pop;
  assign event_eject = ctl_eject_write;
  assign eject_reserved = eject_held;
  assign swap_reserved = south_held | north_held;

endmodule
