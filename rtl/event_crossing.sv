module event_crossing (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clk_idle,
  input  logic        event0_valid,
  input  logic [13:0] event0_info,
  input  logic        event1_valid,
  input  logic [13:0] event1_info,
  output logic        held,

  input  logic        pclk,
  input  logic        pclk_idle,
  output logic        deliver,
  output logic        deliver_valid,
  output logic [13:0] deliver_info,
  output logic [15:0] deliver_missed
);

  // clk side: one held event and a count of those that found it taken
  logic [13:0] info_q;
  logic [15:0] missed_q;
  logic        request_toggle_q;
  logic        in_flight_q;
  logic        send_valid_q;
  logic [13:0] send_info_q;
  logic [15:0] send_missed_q;
  logic        acknowledge_in_clk;
  logic        acknowledged;
  logic        launch;
  logic        load;
  logic [1:0]  extra;
  logic [16:0] missed_sum;
  logic [15:0] missed_base;
  logic [15:0] missed_next;

  // pclk side
  logic        acknowledge_toggle_q;
  logic        request_in_pclk;
  logic        capture;

  sync_bit u_acknowledge_sync (
    .clk   (clk),
    .rst_n (~clk_idle),
    .d     (acknowledge_toggle_q),
    .q     (acknowledge_in_clk)
  );

  assign acknowledged = in_flight_q & (acknowledge_in_clk == request_toggle_q);
  assign launch = ~clk_idle & ~in_flight_q & (held | (missed_q != 16'd0));
  assign load = ~held & (event0_valid | event1_valid);
  assign extra = held ? 2'(event0_valid) + 2'(event1_valid) : 2'(event0_valid & event1_valid);
  assign missed_base = launch ? 16'd0 : missed_q;
  assign missed_sum = {1'b0, missed_base} + {15'd0, extra};
  assign missed_next = missed_sum[16] ? 16'hffff : missed_sum[15:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held <= 1'b0;
      missed_q <= '0;
    end else begin
      missed_q <= missed_next;
      if (load) begin
        held <= 1'b1;
      end else if (acknowledged && send_valid_q) begin
        held <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      info_q <= event0_valid ? event0_info : event1_info;
    end
  end

  // a link reset drops the transfer in flight, and a held event goes again
  always_ff @(posedge clk) begin
    if (clk_idle) begin
      request_toggle_q <= 1'b0;
      in_flight_q <= 1'b0;
    end else if (launch) begin
      request_toggle_q <= ~request_toggle_q;
      in_flight_q <= 1'b1;
    end else if (acknowledged) begin
      in_flight_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (launch) begin
      send_valid_q <= held;
      send_info_q <= info_q;
      send_missed_q <= missed_q;
    end
  end

  // pclk side
  sync_bit u_request_sync (
    .clk   (pclk),
    .rst_n (~pclk_idle),
    .d     (request_toggle_q),
    .q     (request_in_pclk)
  );

  assign capture = request_in_pclk != acknowledge_toggle_q;

  always_ff @(posedge pclk) begin
    if (pclk_idle) begin
      acknowledge_toggle_q <= 1'b0;
      deliver <= 1'b0;
    end else begin
      deliver <= capture;
      if (capture) begin
        acknowledge_toggle_q <= ~acknowledge_toggle_q;
      end
    end
  end

  always_ff @(posedge pclk) begin
    if (pclk_idle) begin
      deliver_valid <= 1'b0;
      deliver_info <= '0;
      deliver_missed <= '0;
    end else if (capture) begin
      deliver_valid <= send_valid_q;
      deliver_info <= send_info_q;
      deliver_missed <= send_missed_q;
    end
  end

endmodule
