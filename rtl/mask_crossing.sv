module mask_crossing (
  input  logic       pclk,
  input  logic       pclk_idle,
  input  logic [3:0] mask,
  input  logic       mask_written,
  output logic [3:0] applied_mask,
  output logic       pending,

  input  logic       clk,
  input  logic       clk_idle,
  output logic       request,
  output logic [3:0] request_mask,
  input  logic       applied
);

  // pclk side
  logic       request_toggle_q;
  logic       in_flight_q;
  logic       dirty_q;
  logic [3:0] sent_mask_q;
  logic       acknowledge_in_pclk;
  logic       launch;
  logic       acknowledged;

  // clk side
  logic       acknowledge_toggle_q;
  logic       request_in_clk;

  sync_bit u_acknowledge_sync (
    .clk   (pclk),
    .rst_n (~pclk_idle),
    .d     (acknowledge_toggle_q),
    .q     (acknowledge_in_pclk)
  );

  assign acknowledged = in_flight_q & (acknowledge_in_pclk == request_toggle_q);
  assign launch = ~in_flight_q & (dirty_q | mask_written);

  // while idle the current mask is marked for sending again
  always_ff @(posedge pclk) begin
    if (pclk_idle) begin
      request_toggle_q <= 1'b0;
      in_flight_q <= 1'b0;
      dirty_q <= 1'b1;
      applied_mask <= 4'b1111;
    end else begin
      if (launch) begin
        request_toggle_q <= ~request_toggle_q;
        in_flight_q <= 1'b1;
        dirty_q <= 1'b0;
      end else begin
        if (acknowledged) begin
          in_flight_q <= 1'b0;
          applied_mask <= sent_mask_q;
        end
        if (mask_written) begin
          dirty_q <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge pclk) begin
    if (launch && !pclk_idle) begin
      sent_mask_q <= mask;
    end
  end

  // the write strobe counts too, so a read right after the write sees the change
  assign pending = mask_written | dirty_q | in_flight_q;

  // clk side: capture the held mask when the toggle differs from the acknowledge
  sync_bit u_request_sync (
    .clk   (clk),
    .rst_n (~clk_idle),
    .d     (request_toggle_q),
    .q     (request_in_clk)
  );

  always_ff @(posedge clk) begin
    if (clk_idle) begin
      request <= 1'b0;
      acknowledge_toggle_q <= 1'b0;
    end else if (request && applied) begin
      request <= 1'b0;
      acknowledge_toggle_q <= ~acknowledge_toggle_q;
    end else if (!request && request_in_clk != acknowledge_toggle_q) begin
      request <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (clk_idle) begin
      request_mask <= 4'b1111;
    end else if (!request && request_in_clk != acknowledge_toggle_q) begin
      request_mask <= sent_mask_q;
    end
  end

endmodule
