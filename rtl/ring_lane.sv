// Ring lane

module ring_lane
  import ring_stop_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,

  // scan
  input  logic                   scan_en,
  input  logic [LANE_CHAINS-1:0] scan_in,
  output logic [LANE_CHAINS-1:0] scan_out,

  // ring port
  input  logic                   ring_in_valid,
  input  logic [FLIT_BITS-1:0]   ring_in_flit,
  output logic                   ring_out_valid,
  output logic [FLIT_BITS-1:0]   ring_out_flit,

  // configuration
  input  logic [STOP_BITS-1:0]   stop_id,
  input  logic [LOOP_BITS-1:0]   loop_threshold,

  // arrival to the allocator, cycle 1
  output logic                   arrival_valid,
  output logic [HEADER_BITS-1:0] arrival_header,
  output logic                   arrival_here,
  output logic                   arrival_at_threshold,

  // allocator selects, cycle 2
  input  logic                   ctl_out_own,
  input  logic                   ctl_out_north,
  input  logic                   ctl_out_south,
  input  logic                   ctl_out_buffer,
  input  logic                   ctl_out_inject,
  input  logic                   ctl_loop_increment,
  input  logic                   ctl_buffer_write_head,
  input  logic                   ctl_buffer_write_memory,
  input  logic                   ctl_buffer_write_from_north,
  input  logic                   ctl_buffer_read,

  // flits between lanes and from the queues, cycle 2
  output logic [FLIT_BITS-1:0]   flit_out_north,
  output logic [FLIT_BITS-1:0]   flit_out_south,
  input  logic [FLIT_BITS-1:0]   swap_in_north,
  input  logic [FLIT_BITS-1:0]   swap_in_south,
  input  logic [FLIT_BITS-1:0]   inject_flit
);

  localparam int LOOP_MSB = LOOP_LSB + LOOP_BITS - 1;
  localparam int POINTER_BITS = $clog2(BUFFER_DEPTH);

  // Tie the chain outputs low. The chains are stitched into the netlist
  // after placement.
  assign scan_out = '0;

  // Ring-in stage

  logic                 arrival_clk;
  logic [FLIT_BITS-1:0] arrival_flit;

  // compare the arriving header at the port
  always_ff @(posedge clk) begin
    if (rst) begin
      arrival_valid <= 1'b0;
      arrival_here <= 1'b0;
      arrival_at_threshold <= 1'b0;
    end else begin
      arrival_valid <= ring_in_valid;
      arrival_here <= ring_in_valid && ring_in_flit[DEST_LSB +: DEST_BITS] == stop_id;
      arrival_at_threshold <= ring_in_valid && ring_in_flit[LOOP_MSB:LOOP_LSB] >= loop_threshold;
    end
  end

  // Let the late ring_in_valid meet the gate's latch alone. The reset, which
  // comes from a register of the top, opens the gate through its test enable.
  clock_gate u_arrival_gate (
    .clk(clk),
    .enable(ring_in_valid),
    .test_enable(scan_en || rst),
    .gated_clk(arrival_clk)
  );

  // Clear the header in reset so that the allocator's decode never starts
  // from unknown bits. The data bits need no reset.
  always_ff @(posedge arrival_clk) begin
    arrival_flit[FLIT_BITS-1:HEADER_BITS] <= ring_in_flit[FLIT_BITS-1:HEADER_BITS];
    if (rst) begin
      arrival_flit[HEADER_BITS-1:0] <= '0;
    end else begin
      arrival_flit[HEADER_BITS-1:0] <= ring_in_flit[HEADER_BITS-1:0];
    end
  end

  // send the header to the allocator
  assign arrival_header = arrival_flit[HEADER_BITS-1:0];

  // Delay stage

  logic                 delay_clk;
  logic [FLIT_BITS-1:0] delay_flit;
  logic [LOOP_BITS-1:0] arrival_loop;
  logic [LOOP_BITS-1:0] delay_loop_incremented;
  logic [FLIT_BITS-1:0] outgoing_flit;

  clock_gate u_delay_gate (
    .clk(clk),
    .enable(arrival_valid),
    .test_enable(scan_en),
    .gated_clk(delay_clk)
  );

  // Increment the loop count, saturating, a cycle early. The select in cycle 2
  // then only chooses between two registered values on its way to the
  // neighbours.
  assign arrival_loop = arrival_flit[LOOP_MSB:LOOP_LSB];

  always_ff @(posedge delay_clk) begin
    delay_flit <= arrival_flit;
    delay_loop_incremented <= arrival_loop + LOOP_BITS'(!(&arrival_loop));
  end

  // apply the loop increment
  always_comb begin
    outgoing_flit = delay_flit;
    if (ctl_loop_increment) begin
      outgoing_flit[LOOP_MSB:LOOP_LSB] = delay_loop_incremented;
    end
  end

  // drive one copy toward each neighbour
  assign flit_out_north = outgoing_flit;
  assign flit_out_south = outgoing_flit;

  // Swap buffer memory

  logic                    swap_read_pending;
  logic [POINTER_BITS-1:0] swap_write_pointer;
  logic [POINTER_BITS-1:0] swap_read_pointer;
  logic [POINTER_BITS-1:0] memory_address;
  logic [FLIT_BITS-1:0]    swap_flit;
  logic [FLIT_BITS-1:0]    memory_read_data;

  // select the neighbour that swaps in
  assign swap_flit = ctl_buffer_write_from_north ? swap_in_north : swap_in_south;

  // address the tail for a write, the oldest entry for a read
  assign memory_address = ctl_buffer_write_memory ? swap_write_pointer : swap_read_pointer;

  flit_memory u_memory (
    .clk(clk),
    .enable(ctl_buffer_write_memory || ctl_buffer_read),
    .write(ctl_buffer_write_memory),
    .address(memory_address),
    .write_data(swap_flit),
    .read_data(memory_read_data)
  );

  // advance the memory pointers
  always_ff @(posedge clk) begin
    if (rst) begin
      swap_write_pointer <= '0;
      swap_read_pointer <= '0;
      swap_read_pending <= 1'b0;
    end else begin
      swap_write_pointer <= swap_write_pointer + POINTER_BITS'(ctl_buffer_write_memory);
      swap_read_pointer <= swap_read_pointer + POINTER_BITS'(ctl_buffer_read);
      swap_read_pending <= ctl_buffer_read;
    end
  end

  // Swap buffer head

  logic                 head_push;
  logic [FLIT_BITS-1:0] head_push_flit;
  logic                 head_write_pointer;
  logic                 head_read_pointer;

  // The allocator writes the head directly only while the memory is empty
  // with no read in flight, so a swap and read data never arrive together.
  assign head_push = ctl_buffer_write_head || swap_read_pending;
  assign head_push_flit = swap_read_pending ? memory_read_data : swap_flit;

  // advance the head pointers
  always_ff @(posedge clk) begin
    if (rst) begin
      head_write_pointer <= 1'b0;
      head_read_pointer <= 1'b0;
    end else begin
      head_write_pointer <= head_write_pointer ^ head_push;
      head_read_pointer <= head_read_pointer ^ ctl_out_buffer;
    end
  end

  for (genvar entry = 0; entry < BUFFER_HEAD_ENTRIES; entry++) begin : g_head
    logic                 fill;
    logic                 entry_clk;
    logic [FLIT_BITS-1:0] flit;

    // Pick the entry for read data a cycle ahead. The head clock gates then
    // take their enables from flops rather than from the wide data select.
    always_ff @(posedge clk) begin
      if (rst) begin
        fill <= 1'b0;
      end else begin
        fill <= ctl_buffer_read && (head_write_pointer ^ head_push) == 1'(entry);
      end
    end

    // load the entry on its push
    clock_gate u_head_gate (
      .clk(clk),
      .enable(fill || (ctl_buffer_write_head && head_write_pointer == 1'(entry))),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      flit <= head_push_flit;
    end
  end

  // Ring-out stage

  logic                 ring_out_load;
  logic                 select_head_first;
  logic                 select_head_second;
  logic                 ring_out_clk;
  logic [FLIT_BITS-1:0] ring_out_next;

  // load ring-out whenever a source is selected
  assign ring_out_load = ctl_out_own || ctl_out_north || ctl_out_south || ctl_out_buffer || ctl_out_inject;

  // Fold the head pointer into the selects to keep the 540-bit mux a single
  // AND-OR level with one-hot selects.
  assign select_head_first = ctl_out_buffer && !head_read_pointer;
  assign select_head_second = ctl_out_buffer && head_read_pointer;

  // select the outgoing flit
  assign ring_out_next = ({FLIT_BITS{ctl_out_own}} & outgoing_flit)
                       | ({FLIT_BITS{ctl_out_north}} & swap_in_north)
                       | ({FLIT_BITS{ctl_out_south}} & swap_in_south)
                       | ({FLIT_BITS{select_head_first}} & g_head[0].flit)
                       | ({FLIT_BITS{select_head_second}} & g_head[1].flit)
                       | ({FLIT_BITS{ctl_out_inject}} & inject_flit);

  always_ff @(posedge clk) begin
    if (rst) begin
      ring_out_valid <= 1'b0;
    end else begin
      ring_out_valid <= ring_out_load;
    end
  end

  clock_gate u_ring_out_gate (
    .clk(clk),
    .enable(ring_out_load),
    .test_enable(scan_en),
    .gated_clk(ring_out_clk)
  );

  always_ff @(posedge ring_out_clk) begin
    ring_out_flit <= ring_out_next;
  end

`ifndef SYNTHESIS
  // Arm the checks at the first reset, because a two-state simulation
  // starts every flop, the reset's own included, from a random value
  logic checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (rst) begin
      checks_armed <= 1'b1;
    end
  end

  // check the allocator's selects
  always_ff @(posedge clk) begin
    if (checks_armed && !rst) begin
      assert ($onehot0({ctl_out_own, ctl_out_north, ctl_out_south, ctl_out_buffer, ctl_out_inject}))
        else $error("ring_lane: more than one ring-out source selected");
      assert (!(ctl_buffer_write_memory && ctl_buffer_read))
        else $error("ring_lane: swap buffer memory written and read in one cycle");
      assert (!(ctl_buffer_write_head && (ctl_buffer_write_memory || swap_read_pending)))
        else $error("ring_lane: swap buffer head written while another write or read data arrives");
    end
  end
`endif

endmodule
