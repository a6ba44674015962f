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
  logic                       continuing;
  logic                       counting;
  logic                       reached;
  logic                       nearly_reached;
  logic                       count_now_reached;
  logic                       threshold_zero;
  logic                       at_count;
  logic                       at_count_plus_one;
  logic                       at_count_plus_two;

  // count waiting cycles, saturating
  assign continuing = waiting_delayed && !placed_delayed;
  assign counting = !hold_delayed && (count != '1);

  // compare from registers only, ahead of the late flags
  assign at_count = {1'b0, count} >= {1'b0, threshold};
  assign at_count_plus_one = {1'b0, count} + 1'b1 >= {1'b0, threshold};
  assign at_count_plus_two = {1'b0, count} + 2'd2 >= {1'b0, threshold};

  // The flags arrive one cycle late, so the register trails the true count
  // by that cycle. Both comparisons for the next cycle are registered, and
  // the late flags only pick among them, to keep adders off their path.
  always_ff @(posedge clk) begin
    if (rst || !enable || !continuing) begin
      count <= '0;
      reached <= (threshold == '0);
      nearly_reached <= (threshold <= 1);
    end else if (counting) begin
      count <= count + 1'b1;
      reached <= at_count_plus_one;
      nearly_reached <= at_count_plus_two;
    end else begin
      reached <= at_count;
      nearly_reached <= at_count_plus_one;
    end
  end

  // A counter that starts counting compares with the threshold of the
  // previous cycle, as the registered comparisons do, so that every counter
  // follows the same threshold in the cycle after a write.
  always_ff @(posedge clk) begin
    threshold_zero <= (threshold == '0);
  end

  always_comb begin
    count_now_reached = threshold_zero;
    if (continuing) begin
      count_now_reached = hold_delayed ? reached : nearly_reached;
    end
  end

  assign starved = enable && waiting && count_now_reached;

endmodule
