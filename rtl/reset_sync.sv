// Reset synchronizer with retimed output

module reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic reset
);

  logic [1:0] release_stages;
  logic [1:0] retime_stages;

  // clear asynchronously, release through two stages
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      release_stages <= 2'b00;
    end else begin
      release_stages <= {release_stages[0], 1'b1};
    end
  end

  // Two ordinary flops make assertion synchronous as well, so that every
  // register sees the reset on the same timed edge.
  always_ff @(posedge clk) begin
    retime_stages <= {retime_stages[0], release_stages[1]};
  end

  assign reset = !retime_stages[1];

endmodule
