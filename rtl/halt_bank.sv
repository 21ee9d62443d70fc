module halt_bank #(
  parameter int HALT_BITS = 6
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 test_enable,

  input  logic [4:0]           read0_base,
  input  logic [4:0]           read0_offset,
  input  logic                 read0_carry,
  input  logic [HALT_BITS-1:0] read0_halt,
  output logic [3:0]           read0_valid,
  output logic [3:0]           read0_match,

  input  logic [4:0]           read1_base,
  input  logic [4:0]           read1_offset,
  input  logic                 read1_carry,
  input  logic [HALT_BITS-1:0] read1_halt,
  output logic [3:0]           read1_valid,
  output logic [3:0]           read1_match,

  input  logic                 fill_enable,
  input  logic [4:0]           fill_row,
  input  logic [1:0]           fill_way,
  input  logic [HALT_BITS-1:0] fill_halt,
  input  logic                 fill_valid,

  input  logic [3:0]           invalidate_ways,
  input  logic [4:0]           invalidate_row,
  output logic [3:0]           invalidate_valid
);

  localparam int EntryBits = 4 * (HALT_BITS + 1);

  // row layout: way w halt bits at [w*HALT_BITS +: HALT_BITS], valid bits on top
  logic [EntryBits-1:0] entry [32];
  logic [31:0]          column [EntryBits];
  logic [31:0]          read0_rows;
  logic [31:0]          read1_rows;
  logic [EntryBits-1:0] read0_word;
  logic [EntryBits-1:0] read1_word;
  logic [31:0]          fill_rows;
  logic [31:0]          invalidate_rows;
  logic [3:0]           fill_ways;

  // fill and invalidate decode
  assign fill_rows = {31'd0, fill_enable} << fill_row;
  assign invalidate_rows = 32'd1 << invalidate_row;
  assign fill_ways = 4'b0001 << fill_way;

  // storage, one clock gate per entry
  for (genvar r = 0; r < 32; r++) begin : g_row
    for (genvar w = 0; w < 4; w++) begin : g_way
      logic                 fill_here;
      logic                 clear_here;
      logic                 entry_write;
      logic                 entry_clk;
      logic [HALT_BITS-1:0] halt_q;
      logic                 valid_q;

      assign fill_here = fill_rows[r] & fill_ways[w];
      assign clear_here = invalidate_rows[r] & invalidate_ways[w];
      assign entry_write = fill_here | clear_here | ~rst_n;

      clock_gate u_gate (
        .clk         (clk),
        .enable      (entry_write),
        .test_enable (test_enable),
        .gated_clk   (entry_clk)
      );

      // the halt bits load the fill bus whenever the gate opens, also for a
      // clear or a reset, because they are read only behind a set valid bit
      // and a hold mux on each bit would cost more than the gate
      always_ff @(posedge entry_clk) begin
        halt_q <= fill_halt;
        valid_q <= fill_here & fill_valid & ~clear_here & rst_n;
      end

      assign entry[r][w*HALT_BITS +: HALT_BITS] = halt_q;
      assign entry[r][4*HALT_BITS + w] = valid_q;
    end

    for (genvar b = 0; b < EntryBits; b++) begin : g_column
      assign column[b][r] = entry[r][b];
    end
  end

  // row select of each read port, decoded in the bank from the operands of
  // the set index's low five bits, so no select line leaves the bank
  sum_decode #(
    .WIDTH (5)
  ) u_read0_decode (
    .a        (read0_base),
    .b        (read0_offset),
    .carry_in (read0_carry),
    .select   (read0_rows)
  );

  sum_decode #(
    .WIDTH (5)
  ) u_read1_decode (
    .a        (read1_base),
    .b        (read1_offset),
    .carry_in (read1_carry),
    .select   (read1_rows)
  );

  // read ports, 32 rows to one
  for (genvar b = 0; b < EntryBits; b++) begin : g_read
    assign read0_word[b] = |(column[b] & read0_rows);
    assign read1_word[b] = |(column[b] & read1_rows);
  end

  assign read0_valid = read0_word[4*HALT_BITS +: 4];
  assign read1_valid = read1_word[4*HALT_BITS +: 4];

  for (genvar w = 0; w < 4; w++) begin : g_compare
    assign read0_match[w] = read0_valid[w] & (read0_word[w*HALT_BITS +: HALT_BITS] == read0_halt);
    assign read1_match[w] = read1_valid[w] & (read1_word[w*HALT_BITS +: HALT_BITS] == read1_halt);
  end

  assign invalidate_valid = entry[invalidate_row][4*HALT_BITS +: 4];

endmodule
