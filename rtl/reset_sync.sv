module reset_sync (
  input  logic clk,
  input  logic async_rst_n,
  input  logic scan_mode,
  output logic rst_n
);

  logic first_q;
  logic second_q;
  logic functional;

  always_ff @(posedge clk or negedge async_rst_n) begin
    if (!async_rst_n) begin
      first_q <= 1'b0;
      second_q <= 1'b0;
    end else begin
      first_q <= 1'b1;
      second_q <= first_q;
    end
  end

  // scan mode hands the port straight to the logic. The select is built from kit cells because
  // synthesis adds a consensus term to a written mux, which keeps the raw port live in the timer
  // when scan_mode is held at 0.
  INVx1_ASAP7_75t_L u_select (
    .A (scan_mode),
    .Y (functional)
  );

  AO22x1_ASAP7_75t_L u_bypass (
    .A1 (scan_mode),
    .A2 (async_rst_n),
    .B1 (functional),
    .B2 (second_q),
    .Y  (rst_n)
  );

endmodule
