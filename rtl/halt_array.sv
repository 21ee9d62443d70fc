module halt_array #(
  parameter int HALT_BITS = 6
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 test_enable,

  input  logic [255:0]         read0_select,
  input  logic [HALT_BITS-1:0] read0_halt,
  output logic [3:0]           read0_valid,
  output logic [3:0]           read0_match,

  input  logic [255:0]         read1_select,
  input  logic [HALT_BITS-1:0] read1_halt,
  output logic [3:0]           read1_valid,
  output logic [3:0]           read1_match,

  input  logic                 fill_enable,
  input  logic [7:0]           fill_set,
  input  logic [1:0]           fill_way,
  input  logic [HALT_BITS-1:0] fill_halt,
  input  logic                 fill_valid,

  input  logic [3:0]           invalidate_ways,
  input  logic [7:0]           invalidate_set,
  output logic [3:0]           invalidate_valid
);

  localparam int EntryBits = 4 * (HALT_BITS + 1);

  // entry layout: way w halt bits at [w*HALT_BITS +: HALT_BITS], valid bits on top
  logic [EntryBits-1:0] entry [256];
  logic [255:0]         column [EntryBits];
  logic [EntryBits-1:0] read0_word;
  logic [EntryBits-1:0] read1_word;
  logic [3:0]           fill_way_select;
  logic                 invalidate_any;

  assign fill_way_select = 4'b0001 << fill_way;
  assign invalidate_any = |invalidate_ways;

  // storage, one clock gate per set
  for (genvar s = 0; s < 256; s++) begin : g_set
    logic       set_write;
    logic       set_clk;
    logic       fill_here;
    logic [3:0] fill_ways;
    logic [3:0] clear_ways;
    logic [EntryBits-1:0] entry_q;
    logic [EntryBits-1:0] next_entry;

    assign fill_here = fill_enable & (fill_set == 8'(s));
    assign fill_ways = fill_way_select & {4{fill_here}};
    assign clear_ways = invalidate_ways & {4{invalidate_set == 8'(s)}};
    assign set_write = fill_here | (invalidate_any & (invalidate_set == 8'(s))) | ~rst_n;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (set_write),
      .test_enable (test_enable),
      .gated_clk   (set_clk)
    );

    always_comb begin
      next_entry = entry_q;
      for (int w = 0; w < 4; w++) begin
        if (fill_ways[w]) begin
          next_entry[w*HALT_BITS +: HALT_BITS] = fill_halt;
          next_entry[4*HALT_BITS + w] = fill_valid;
        end
        if (clear_ways[w]) begin
          next_entry[4*HALT_BITS + w] = 1'b0;
        end
      end
      if (!rst_n) begin
        next_entry[4*HALT_BITS +: 4] = 4'b0000;
      end
    end

    always_ff @(posedge set_clk) begin
      entry_q <= next_entry;
    end

    assign entry[s] = entry_q;

    for (genvar b = 0; b < EntryBits; b++) begin : g_column
      assign column[b][s] = entry_q[b];
    end
  end

  // read ports: balanced and-or over the 256 sets
  for (genvar b = 0; b < EntryBits; b++) begin : g_read
    assign read0_word[b] = |(column[b] & read0_select);
    assign read1_word[b] = |(column[b] & read1_select);
  end

  assign read0_valid = read0_word[4*HALT_BITS +: 4];
  assign read1_valid = read1_word[4*HALT_BITS +: 4];

  for (genvar w = 0; w < 4; w++) begin : g_compare
    assign read0_match[w] = read0_valid[w] & (read0_word[w*HALT_BITS +: HALT_BITS] == read0_halt);
    assign read1_match[w] = read1_valid[w] & (read1_word[w*HALT_BITS +: HALT_BITS] == read1_halt);
  end

  assign invalidate_valid = entry[invalidate_set][4*HALT_BITS +: 4];

endmodule
