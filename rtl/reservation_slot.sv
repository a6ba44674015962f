// Reservation slot with lapse timer

module reservation_slot
  import ring_stop_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst,
  input  logic                           reserve,
  input  logic                           claim,
  input  logic [SOURCE_BITS+TAG_BITS-1:0] candidate_key,
  output logic                           held,
  output logic                           owner
);

  localparam int KEY_BITS = SOURCE_BITS + TAG_BITS;
  localparam int TIMER_BITS = $clog2(RESERVATION_LAPSE);

  logic [KEY_BITS-1:0]   key;
  logic [TIMER_BITS-1:0] lapse_timer;
  logic                  lapsed;

  assign lapsed = (lapse_timer == '0);

  // hold until claimed or lapsed
  always_ff @(posedge clk) begin
    if (rst) begin
      held <= 1'b0;
    end else if (reserve) begin
      held <= 1'b1;
    end else if (claim || lapsed) begin
      held <= 1'b0;
    end
  end

  // Key and timer load in every cycle while the slot is free, so that the
  // late reserve decision drives only the held flag. They need no reset.
  always_ff @(posedge clk) begin
    if (!held) begin
      key <= candidate_key;
      lapse_timer <= TIMER_BITS'(RESERVATION_LAPSE - 1);
    end else begin
      lapse_timer <= lapse_timer - 1'b1;
    end
  end

  assign owner = held && (key == candidate_key);

endmodule
