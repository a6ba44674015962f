// Tie-low cell wrapper

module tie_low (
  output logic value
);

  // Keep the cell, so that a metal-only change can cut its output away and
  // drive the net from a spare cell instead.
  (* keep *) TIELOx1_ASAP7_75t_L u_cell (
    .L(value)
  );

endmodule
