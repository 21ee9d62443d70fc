module refill_buffer (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         rfl_valid,
  input  logic [127:0] rfl_data,
  input  logic [2:0]   rfl_id,
  output logic         rfl_ready,

  output logic         filling,
  output logic         line_valid,
  output logic [2:0]   line_id,
  output logic [511:0] line_data,
  input  logic         line_taken
);

  logic [1:0] beat_q;
  logic       accept;

  assign accept = rfl_valid & rfl_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_q <= 2'd0;
      filling <= 1'b0;
      line_valid <= 1'b0;
      rfl_ready <= 1'b0;
    end else begin
      if (accept) begin
        beat_q <= beat_q + 2'd1;
        filling <= beat_q != 2'd3;
      end
      if (accept && beat_q == 2'd3) begin
        line_valid <= 1'b1;
        rfl_ready <= 1'b0;
      end else if (line_taken) begin
        line_valid <= 1'b0;
        rfl_ready <= 1'b1;
      end else if (!line_valid) begin
        rfl_ready <= 1'b1;
      end
    end
  end

  // beats go straight into their quarter of the line
  for (genvar q = 0; q < 4; q++) begin : g_quarter
    always_ff @(posedge clk) begin
      if (accept && beat_q == 2'(q)) begin
        line_data[128*q +: 128] <= rfl_data;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (accept && beat_q == 2'd0) begin
      line_id <= rfl_id;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!accept || beat_q == 2'd0 || rfl_id == line_id);
      assert (!line_taken || line_valid);
    end
  end

endmodule
