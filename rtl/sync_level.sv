// Two-flop level synchronizer

module sync_level (
  input  logic clk,
  input  logic rst,
  input  logic level_in,
  output logic level_out
);

  logic first_stage;

  always_ff @(posedge clk) begin
    if (rst) begin
      first_stage <= 1'b0;
      level_out <= 1'b0;
    end else begin
      first_stage <= level_in;
      level_out <= first_stage;
    end
  end

endmodule
