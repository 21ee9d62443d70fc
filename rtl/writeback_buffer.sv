module writeback_buffer (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         push_enable,
  input  logic [39:6]  push_line,
  input  logic [511:0] push_data,
  output logic         push_ready,
  output logic         empty,

  output logic         command_valid,
  output logic [39:6]  command_line,
  input  logic         command_sent,

  input  logic [39:6]  query_line,
  output logic         query_unsent,

  output logic         wb_valid,
  output logic [127:0] wb_data,
  input  logic         wb_ready
);

  logic         valid_q [2];
  logic         sent_q [2];
  logic [39:6]  line_q [2];
  logic [511:0] data_q [2];
  logic         head_q;
  logic [1:0]   beat_q;

  logic         tail;
  logic         command_slot;
  logic         beat_ready;
  logic         load_beat;
  logic         last_beat;

  // slots in push order: head is the oldest
  assign tail = valid_q[head_q] ? ~head_q : head_q;
  assign push_ready = ~valid_q[0] | ~valid_q[1];
  assign empty = ~valid_q[0] & ~valid_q[1];

  // write commands go out in push order
  assign command_slot = (valid_q[head_q] & ~sent_q[head_q]) ? head_q : ~head_q;
  assign command_valid = valid_q[command_slot] & ~sent_q[command_slot];
  assign command_line = line_q[command_slot];

  assign query_unsent = (valid_q[0] & ~sent_q[0] & (line_q[0] == query_line))
                      | (valid_q[1] & ~sent_q[1] & (line_q[1] == query_line));

  // data beats of the head line follow its command
  assign beat_ready = valid_q[head_q] & sent_q[head_q];
  assign load_beat = beat_ready & (~wb_valid | wb_ready);
  assign last_beat = beat_q == 2'd3;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wb_valid <= 1'b0;
      beat_q <= 2'd0;
      head_q <= 1'b0;
    end else begin
      if (load_beat) begin
        wb_valid <= 1'b1;
        beat_q <= beat_q + 2'd1;
        if (last_beat) begin
          head_q <= ~head_q;
        end
      end else if (wb_ready) begin
        wb_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load_beat) begin
      wb_data <= data_q[head_q][128*beat_q +: 128];
    end
  end

  for (genvar s = 0; s < 2; s++) begin : g_slot
    logic push_here;
    logic free_here;

    assign push_here = push_enable & (tail == 1'(s));
    assign free_here = load_beat & last_beat & (head_q == 1'(s));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        valid_q[s] <= 1'b0;
        sent_q[s] <= 1'b0;
      end else begin
        if (push_here) begin
          valid_q[s] <= 1'b1;
          sent_q[s] <= 1'b0;
        end else if (free_here) begin
          valid_q[s] <= 1'b0;
        end
        if (command_sent && command_valid && command_slot == 1'(s)) begin
          sent_q[s] <= 1'b1;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (push_here) begin
        line_q[s] <= push_line;
        data_q[s] <= push_data;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!push_enable || push_ready);
      assert (!command_sent || command_valid);
    end
  end

endmodule
