module link_reset (
  input  logic clk,
  input  logic pclk,
  input  logic rst_n_raw,
  input  logic presetn_raw,
  input  logic scan_mode,
  output logic clk_idle,
  output logic pclk_idle
);

  logic either_n;
  logic clk_link_n;
  logic pclk_link_n;
  logic pclk_up_in_clk;
  logic clk_up_in_pclk;

  // either reset takes both sides of every handshake to idle
  assign either_n = rst_n_raw & presetn_raw;

  reset_sync u_clk_reset (
    .clk         (clk),
    .async_rst_n (either_n),
    .scan_mode   (scan_mode),
    .rst_n       (clk_link_n)
  );

  reset_sync u_pclk_reset (
    .clk         (pclk),
    .async_rst_n (either_n),
    .scan_mode   (scan_mode),
    .rst_n       (pclk_link_n)
  );

  // a side leaves idle only once the other side's indication has released,
  // so both have been cleared before either starts a transfer
  sync_bit u_pclk_up (
    .clk   (clk),
    .rst_n (clk_link_n),
    .d     (pclk_link_n),
    .q     (pclk_up_in_clk)
  );

  sync_bit u_clk_up (
    .clk   (pclk),
    .rst_n (pclk_link_n),
    .d     (clk_link_n),
    .q     (clk_up_in_pclk)
  );

  always_ff @(posedge clk) begin
    if (!clk_link_n) begin
      clk_idle <= 1'b1;
    end else begin
      clk_idle <= ~pclk_up_in_clk;
    end
  end

  always_ff @(posedge pclk) begin
    if (!pclk_link_n) begin
      pclk_idle <= 1'b1;
    end else begin
      pclk_idle <= ~clk_up_in_pclk;
    end
  end

endmodule
