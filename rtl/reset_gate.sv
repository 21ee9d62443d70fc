module reset_gate (
  input  logic value,
  input  logic rst_n,
  output logic gated
);

  // a kit cell, so that the constraints can bound the reset to its output pin
  AND2x2_ASAP7_75t_L u_cell (
    .A (value),
    .B (rst_n),
    .Y (gated)
  );

endmodule
