// Starvation counter

module starvation_counter
  import ring_stop_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst,
  input  logic                       enable,
  input  logic                       waiting,
  input  logic                       waiting_delayed,
  input  logic                       placed_delayed,
  input  logic                       hold_delayed,
  input  logic [STARVATION_BITS-1:0] threshold,
  output logic                       starved
);

  logic [STARVATION_BITS-1:0] count;
  logic [STARVATION_BITS-1:0] count_next;
  logic                       continuing;
  logic                       reached;
  logic                       nearly_reached;
  logic                       count_now_reached;

  // count waiting cycles, saturating
  assign continuing = waiting_delayed && !placed_delayed;

  always_comb begin
    count_next = count;
    if (rst || !enable || !continuing) begin
      count_next = '0;
    end else if (!hold_delayed && (count != '1)) begin
      count_next = count + 1'b1;
    end
  end

  // The flags arrive one cycle late, so the register trails the true count
  // by that cycle. Both possible comparisons for the next cycle are
  // registered, which keeps the starved flag a few gates from flops.
  always_ff @(posedge clk) begin
    count <= count_next;
    reached <= (count_next >= threshold);
    nearly_reached <= ({1'b0, count_next} + 1'b1 >= {1'b0, threshold});
  end

  always_comb begin
    count_now_reached = (threshold == '0);
    if (continuing) begin
      count_now_reached = hold_delayed ? reached : nearly_reached;
    end
  end

  assign starved = enable && waiting && count_now_reached;

endmodule
