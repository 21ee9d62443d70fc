module tag_lookup (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         replay,

  // stage M
  input  logic [1:0]   m_valid,
  input  logic [3:0]   m_index [2],
  input  logic         m_op [2],
  input  logic [39:0]  m_address [2],
  input  logic [3:0]   m_enable [2],
  input  logic         m_line_read,
  input  logic [1:0]   m_line_way,

  // macro outputs in stage T
  input  logic [33:0]  tag_read_data [4],
  input  logic [127:0] data_read_data [16],

  // tag words for the victim engine, stage T
  output logic [33:0]  t_word [4],
  output logic [3:0]   t_single,
  output logic [3:0]   t_double,
  output logic [1:0]   t_store,
  output logic [3:0]   t_read_index [2],

  // stage W
  output logic [1:0]   w_valid,
  output logic [3:0]   w_index [2],
  output logic         w_op [2],
  output logic [39:0]  w_address [2],
  output logic [3:0]   w_way_hit [2],
  output logic [1:0]   w_uncorrectable,
  output logic [1:0]   w_hit_dirty,
  output logic [33:0]  w_word [4],
  output logic [3:0]   w_single,
  output logic [3:0]   w_double,
  output logic [127:0] w_quarter_data [4]
);

  // request tag encoded in M
  logic [31:0] expected_next [2];

  for (genvar p = 0; p < 2; p++) begin : g_encode
    secded_encode u_encode (
      .tag      (m_address[p][39:14]),
      .codeword (expected_next[p])
    );
  end

  logic [1:0]  t_valid;
  logic [3:0]  t_index [2];
  logic        t_op [2];
  logic [39:0] t_address [2];
  logic [3:0]  t_enable [2];
  logic [31:0] t_expected [2];
  logic        t_line_read;
  logic [1:0]  t_line_way;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      t_valid <= 2'b00;
      t_line_read <= 1'b0;
    end else begin
      t_valid <= m_valid & {2{!replay}};
      t_line_read <= m_line_read;
    end
  end

  always_ff @(posedge clk) begin
    t_line_way <= m_line_way;
    for (int p = 0; p < 2; p++) begin
      t_index[p] <= m_index[p];
      t_op[p] <= m_op[p];
      t_address[p] <= m_address[p];
      t_enable[p] <= m_enable[p];
      t_expected[p] <= expected_next[p];
    end
  end

  // compare per pipe and way
  logic [3:0] tolerant [2];
  logic [3:0] way_hit [2];

  for (genvar p = 0; p < 2; p++) begin : g_pipe
    for (genvar w = 0; w < 4; w++) begin : g_way
      tag_compare u_compare (
        .stored   (tag_read_data[w][31:0]),
        .expected (t_expected[p]),
        .hit      (tolerant[p][w]),
        .exact    (),
        .single   ()
      );
    end
  end

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      way_hit[p] = {4{t_valid[p]}} & t_enable[p] & tolerant[p];
      for (int w = 0; w < 4; w++) begin
        way_hit[p][w] = way_hit[p][w] & tag_read_data[w][32];
      end
    end
  end

  // check per way
  logic [31:0] corrected [4];
  logic [3:0]  single_error;
  logic [3:0]  double_error;

  for (genvar w = 0; w < 4; w++) begin : g_check
    secded_check u_check (
      .codeword     (tag_read_data[w][31:0]),
      .syndrome     (),
      .single_error (single_error[w]),
      .double_error (double_error[w]),
      .corrected    (corrected[w])
    );
  end

  logic [3:0] read_ways;
  logic [3:0] dirty_bits;

  always_comb begin
    for (int w = 0; w < 4; w++) begin
      dirty_bits[w] = tag_read_data[w][33];
    end
  end

  assign read_ways = ({4{t_valid[0]}} & t_enable[0]) | ({4{t_valid[1]}} & t_enable[1]);

  always_comb begin
    for (int w = 0; w < 4; w++) begin
      t_word[w] = {tag_read_data[w][33:32], corrected[w]};
    end
  end

  assign t_store = t_valid & {t_op[1], t_op[0]};
  assign t_read_index[0] = t_index[0];
  assign t_read_index[1] = t_index[1];
  assign t_single = single_error;
  assign t_double = double_error;

  // way select in each quarter group
  logic [3:0]   select [4];
  logic [127:0] quarter_data [4];

  always_comb begin
    for (int q = 0; q < 4; q++) begin
      for (int w = 0; w < 4; w++) begin
        select[q][w] = (way_hit[0][w] & (t_address[0][5:4] == 2'(q))) | (way_hit[1][w] & (t_address[1][5:4] == 2'(q))) | (t_line_read & (t_line_way == 2'(w)));
      end
      quarter_data[q] = 128'd0;
      for (int w = 0; w < 4; w++) begin
        quarter_data[q] = quarter_data[q] | ({128{select[q][w]}} & data_read_data[4*w+q]);
      end
    end
  end

  // stage W registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      w_valid <= 2'b00;
    end else begin
      w_valid <= t_valid & {2{!replay}};
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < 2; p++) begin
      w_index[p] <= t_index[p];
      w_op[p] <= t_op[p];
      w_address[p] <= t_address[p];
      w_way_hit[p] <= way_hit[p];
      w_uncorrectable[p] <= |(double_error & t_enable[p]) & t_valid[p];
      w_hit_dirty[p] <= |(way_hit[p] & dirty_bits);
    end
    for (int w = 0; w < 4; w++) begin
      w_word[w] <= t_word[w];
    end
    w_single <= single_error & read_ways;
    w_double <= double_error & read_ways;
    for (int q = 0; q < 4; q++) begin
      w_quarter_data[q] <= quarter_data[q];
    end
  end

endmodule
