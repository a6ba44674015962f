// Starvation counters and throttle channel

module throttle_control
  import ring_stop_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst,

  // configuration
  input  logic                              enable,
  input  logic [STOP_BITS-1:0]              stop_id,
  input  logic [STARVATION_BITS-1:0]        starvation_threshold,

  // throttle channel
  input  logic                              throttle_in_valid,
  input  logic [STOP_BITS-1:0]              throttle_in_stop,
  input  logic [HOP_BITS-1:0]               throttle_in_hops,
  output logic                              throttle_out_valid,
  output logic [STOP_BITS-1:0]              throttle_out_stop,
  output logic [HOP_BITS-1:0]               throttle_out_hops,

  // from the allocator
  input  logic                              inject_waiting,
  input  logic                              inject_placed,
  input  logic [LANES-1:0]                  buffer_waiting,
  input  logic [LANES-1:0]                  buffer_placed,

  // to the allocator and the registers
  output logic                              inject_allowed,
  output logic                              starved,
  output logic                              throttled,
  output logic                              token_inserted
);

  localparam logic [HOP_BITS-1:0] LAST_HOP = '1;

  logic                 token_valid;
  logic [STOP_BITS-1:0] token_stop;
  logic [HOP_BITS-1:0]  token_hops;

  logic                 inject_waiting_delayed;
  logic                 inject_placed_delayed;
  logic [LANES-1:0]     buffer_waiting_delayed;
  logic [LANES-1:0]     buffer_placed_delayed;
  logic                 throttled_delayed;

  logic                 inject_starved;
  logic [LANES-1:0]     buffer_starved;

  logic                 forward_token;
  logic                 insert_token;

  // capture the incoming token
  always_ff @(posedge clk) begin
    if (rst) begin
      token_valid <= 1'b0;
      token_stop <= '0;
      token_hops <= '0;
    end else begin
      token_valid <= throttle_in_valid;
      token_stop <= throttle_in_stop;
      token_hops <= throttle_in_hops;
    end
  end

  // forward, remove or insert
  assign throttled = token_valid && (token_stop != stop_id);
  assign forward_token = throttled && (token_hops != LAST_HOP);
  assign insert_token = starved && !forward_token;
  assign token_inserted = insert_token;

  always_ff @(posedge clk) begin
    if (rst) begin
      throttle_out_valid <= 1'b0;
      throttle_out_stop <= '0;
      throttle_out_hops <= '0;
    end else if (forward_token) begin
      throttle_out_valid <= 1'b1;
      throttle_out_stop <= token_stop;
      throttle_out_hops <= token_hops + 1'b1;
    end else if (insert_token) begin
      throttle_out_valid <= 1'b1;
      throttle_out_stop <= stop_id;
      throttle_out_hops <= '0;
    end else begin
      throttle_out_valid <= 1'b0;
    end
  end

  // The counters see the allocator's flags one cycle late, which keeps
  // them off the decision path. The throttle flag is delayed to match. A
  // wait is taken under the enable of its own cycle, because the counters
  // clear on the enable of the cycle after it.
  always_ff @(posedge clk) begin
    if (rst) begin
      inject_waiting_delayed <= 1'b0;
      inject_placed_delayed <= 1'b0;
      buffer_waiting_delayed <= '0;
      buffer_placed_delayed <= '0;
      throttled_delayed <= 1'b0;
    end else begin
      inject_waiting_delayed <= enable && inject_waiting;
      inject_placed_delayed <= inject_placed;
      buffer_waiting_delayed <= enable ? buffer_waiting : '0;
      buffer_placed_delayed <= buffer_placed;
      throttled_delayed <= throttled;
    end
  end

  // count inject starvation, held while throttled
  starvation_counter u_inject_counter (
    .clk(clk),
    .rst(rst),
    .enable(enable),
    .waiting(inject_waiting),
    .waiting_delayed(inject_waiting_delayed),
    .placed_delayed(inject_placed_delayed),
    .hold_delayed(throttled_delayed),
    .threshold(starvation_threshold),
    .starved(inject_starved)
  );

  // count buffer starvation
  for (genvar lane = 0; lane < LANES; lane++) begin : g_buffer_counter
    starvation_counter u_counter (
      .clk(clk),
      .rst(rst),
      .enable(enable),
      .waiting(buffer_waiting[lane]),
      .waiting_delayed(buffer_waiting_delayed[lane]),
      .placed_delayed(buffer_placed_delayed[lane]),
      .hold_delayed(1'b0),
      .threshold(starvation_threshold),
      .starved(buffer_starved[lane])
    );
  end

  assign starved = inject_starved || (|buffer_starved);
  assign inject_allowed = !throttled || inject_starved;

endmodule
