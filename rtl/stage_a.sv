module stage_a #(
  parameter int HALT_BITS = 6
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 test_enable,

  // requests from the queue
  input  logic [1:0]           a_valid,
  input  logic [3:0]           a_index [2],
  input  logic                 a_op [2],
  input  logic [39:0]          a_base [2],
  input  logic [11:0]          a_offset [2],
  input  logic [1:0]           a_quarter [2],
  input  logic                 replay,
  input  logic [3:0]           lookup_mask,
  output logic                 pair_cancel,

  // maintenance slot
  input  logic                 slot_valid,
  input  logic                 slot_tag_read,
  input  logic                 slot_tag_clear,
  input  logic                 slot_line_read,
  input  logic                 slot_refill,
  input  logic [7:0]           slot_set,
  input  logic [1:0]           slot_way,
  input  logic [511:0]         refill_data,
  input  logic [33:0]          refill_word,

  // halt array writes
  input  logic                 fill_enable,
  input  logic [7:0]           fill_set,
  input  logic [1:0]           fill_way,
  input  logic [HALT_BITS-1:0] fill_halt,
  input  logic [3:0]           invalidate_ways,
  input  logic [7:0]           invalidate_set,
  output logic [3:0]           invalidate_valid,

  // store buffer drain
  input  logic                 drain_valid,
  input  logic [35:0]          drain_address,
  input  logic [1:0]           drain_way,
  input  logic [127:0]         drain_data,
  output logic [3:0]           drain_busy,
  output logic                 drain_accept,

  // dirty-bit queue
  input  logic                 dirty_offer,
  input  logic [7:0]           dirty_set,
  input  logic [1:0]           dirty_way,
  input  logic [33:0]          dirty_word,
  output logic                 dirty_issued,

  // stage M
  output logic [1:0]           m_valid,
  output logic [3:0]           m_index [2],
  output logic                 m_op [2],
  output logic [39:0]          m_address [2],
  output logic [3:0]           m_enable [2],
  output logic                 m_line_read,
  output logic [1:0]           m_line_way,

  // macro ports
  output logic [15:0]          data_enable,
  output logic [15:0]          data_write,
  output logic [7:0]           data_address [16],
  output logic [127:0]         quarter_write_data [4],
  output logic [3:0]           tag_enable,
  output logic [3:0]           tag_write,
  output logic [7:0]           tag_address [4],
  output logic [33:0]          tag_write_data [4]
);

  // address add and halt read
  logic [39:0]          address [2];
  logic [7:0]           set_index [2];
  logic [HALT_BITS-1:0] halt [2];
  logic [4:0]           row_base [2];
  logic [4:0]           row_offset [2];
  logic [1:0]           row_carry;
  logic [7:0]           bank_select [2];
  logic [3:0]           read_valid [2];
  logic [3:0]           read_match [2];

  for (genvar p = 0; p < 2; p++) begin : g_pipe
    address_unit #(
      .HALT_BITS (HALT_BITS)
    ) u_address (
      .base        (a_base[p]),
      .offset      (a_offset[p]),
      .address     (address[p]),
      .set_index   (set_index[p]),
      .halt        (halt[p]),
      .row_base    (row_base[p]),
      .row_offset  (row_offset[p]),
      .row_carry   (row_carry[p]),
      .bank_select (bank_select[p])
    );
  end

  halt_array #(
    .HALT_BITS (HALT_BITS)
  ) u_halt (
    .clk              (clk),
    .rst_n            (rst_n),
    .test_enable      (test_enable),
    .read0_base       (row_base[0]),
    .read0_offset     (row_offset[0]),
    .read0_carry      (row_carry[0]),
    .read0_bank       (bank_select[0]),
    .read0_halt       (halt[0]),
    .read0_valid      (read_valid[0]),
    .read0_match      (read_match[0]),
    .read1_base       (row_base[1]),
    .read1_offset     (row_offset[1]),
    .read1_carry      (row_carry[1]),
    .read1_bank       (bank_select[1]),
    .read1_halt       (halt[1]),
    .read1_valid      (read_valid[1]),
    .read1_match      (read_match[1]),
    .fill_enable      (fill_enable),
    .fill_set         (fill_set),
    .fill_way         (fill_way),
    .fill_halt        (fill_halt),
    .fill_valid       (1'b1),
    .invalidate_ways  (invalidate_ways),
    .invalidate_set   (invalidate_set),
    .invalidate_valid (invalidate_valid)
  );

  // pairing check
  logic [1:0] quarter [2];
  logic       pair_ok;

  assign quarter[0] = a_quarter[0];
  assign quarter[1] = a_quarter[1];
  assign pair_ok = (set_index[0] == set_index[1]) & (quarter[0] != quarter[1]);
  assign pair_cancel = a_valid[0] & a_valid[1] & !pair_ok;

  // way enables
  logic [3:0] enable [2];
  logic [3:0] tag_used;
  logic [7:0] pipe_set;

  assign enable[0] = {4{a_valid[0]}} & read_match[0] & lookup_mask;
  assign enable[1] = {4{a_valid[1] & pair_ok}} & read_match[1] & lookup_mask;
  assign tag_used = enable[0] | enable[1];
  assign pipe_set = set_index[0];

  // drain into a quarter no pipe uses
  logic slot_data;
  logic [1:0] drain_quarter;
  logic [7:0] drain_set;

  assign slot_data = slot_valid & (slot_refill | slot_line_read);
  assign drain_quarter = drain_address[1:0];
  assign drain_set = drain_address[9:2];

  always_comb begin
    for (int q = 0; q < 4; q++) begin
      drain_busy[q] = slot_data | (a_valid[0] & (quarter[0] == 2'(q))) | (a_valid[1] & (quarter[1] == 2'(q)));
    end
  end

  assign drain_accept = drain_valid;

  // data macro flop sets
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      data_enable <= 16'd0;
      data_write <= 16'd0;
    end else begin
      for (int w = 0; w < 4; w++) begin
        for (int q = 0; q < 4; q++) begin
          data_enable[4*w+q] <= (enable[0][w] & (quarter[0] == 2'(q))) | (enable[1][w] & (quarter[1] == 2'(q))) | (drain_accept & (drain_way == 2'(w)) & (drain_quarter == 2'(q))) | (slot_data & (slot_way == 2'(w)));
          data_write[4*w+q] <= (drain_accept & (drain_way == 2'(w)) & (drain_quarter == 2'(q))) | (slot_valid & slot_refill & (slot_way == 2'(w)));
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int w = 0; w < 4; w++) begin
      for (int q = 0; q < 4; q++) begin
        if (slot_data) begin
          data_address[4*w+q] <= slot_set;
        end else if (drain_accept && (drain_way == 2'(w)) && (drain_quarter == 2'(q))) begin
          data_address[4*w+q] <= drain_set;
        end else begin
          data_address[4*w+q] <= pipe_set;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int q = 0; q < 4; q++) begin
      if (slot_valid && slot_refill) begin
        quarter_write_data[q] <= refill_data[128*q +: 128];
      end else if (drain_accept && (drain_quarter == 2'(q))) begin
        quarter_write_data[q] <= drain_data;
      end
    end
  end

  // tag macro flop sets
  logic [3:0] slot_tag;
  logic [3:0] dirty_go;

  always_comb begin
    for (int w = 0; w < 4; w++) begin
      slot_tag[w] = slot_valid & (slot_tag_read | slot_tag_clear | slot_refill) & (slot_way == 2'(w));
      dirty_go[w] = dirty_offer & (dirty_way == 2'(w)) & !slot_tag[w] & !tag_used[w];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_enable <= 4'd0;
      tag_write <= 4'd0;
      dirty_issued <= 1'b0;
    end else begin
      tag_enable <= tag_used | slot_tag | dirty_go;
      tag_write <= (slot_tag & {4{slot_tag_clear | slot_refill}}) | dirty_go;
      dirty_issued <= |dirty_go;
    end
  end

  always_ff @(posedge clk) begin
    for (int w = 0; w < 4; w++) begin
      if (slot_tag[w]) begin
        tag_address[w] <= slot_set;
      end else if (tag_used[w]) begin
        tag_address[w] <= pipe_set;
      end else begin
        tag_address[w] <= dirty_set;
      end
      if (slot_tag[w] && slot_refill) begin
        tag_write_data[w] <= refill_word;
      end else if (slot_tag[w]) begin
        tag_write_data[w] <= 34'd0;
      end else begin
        tag_write_data[w] <= dirty_word;
      end
    end
  end

  // stage M registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      m_valid <= 2'b00;
      m_line_read <= 1'b0;
    end else begin
      m_valid[0] <= a_valid[0] & !replay;
      m_valid[1] <= a_valid[1] & pair_ok & !replay;
      m_line_read <= slot_valid & slot_line_read;
    end
  end

  always_ff @(posedge clk) begin
    m_line_way <= slot_way;
    for (int p = 0; p < 2; p++) begin
      m_index[p] <= a_index[p];
      m_op[p] <= a_op[p];
      m_address[p] <= address[p];
      m_enable[p] <= enable[p];
    end
  end

endmodule
