// Eject chain through the lane channels

module eject_chain
  import ring_stop_pkg::*;
(
  input  logic [LANES*FLIT_BITS-1:0] lane_flit,
  input  logic [LANES-1:0]           lane_eject,
  output logic [FLIT_BITS-1:0]       eject_flit
);

  logic [LANES-1:0][FLIT_BITS-1:0] stage;

  // Each stage joins its lane's gated flit to the stage below, so that one
  // bus climbs the stack and the allocator's one-hot select picks the lane.
  assign stage[0] = lane_flit[FLIT_BITS-1:0] & {FLIT_BITS{lane_eject[0]}};

  for (genvar lane = 1; lane < LANES; lane++) begin : link
    assign stage[lane] = stage[lane-1] | (lane_flit[lane*FLIT_BITS +: FLIT_BITS] & {FLIT_BITS{lane_eject[lane]}});
  end

  assign eject_flit = stage[LANES-1];

endmodule
