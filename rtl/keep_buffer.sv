// Kept buffer cell wrapper

module keep_buffer (
  input  logic in,
  output logic out
);

  // Keep the cell, so that a metal-only change can drive its input from
  // spare cells and leave every load on its output.
  (* keep *) BUFx2_ASAP7_75t_L u_cell (
    .A(in),
    .Y(out)
  );

endmodule
