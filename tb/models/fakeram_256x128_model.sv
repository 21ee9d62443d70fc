`timescale 1ns/1ps

module fakeram_256x128 (
  rd_out,
  addr_in,
  we_in,
  wd_in,
  clk,
  ce_in
);
  parameter BITS = 128;
  parameter WORD_DEPTH = 256;
  parameter ADDR_WIDTH = 8;
  parameter corrupt_mem_on_X_p = 1;

  output reg [BITS-1:0]   rd_out;
  input  [ADDR_WIDTH-1:0] addr_in;
  input                   we_in;
  input  [BITS-1:0]       wd_in;
  input                   clk;
  input                   ce_in;

  reg [BITS-1:0] mem [0:WORD_DEPTH-1];

  int way;

  initial begin
    way = tb_inject_pkg::way_of_path($sformatf("%m"), "data_w");
    for (int i = 0; i < WORD_DEPTH; i++) mem[i] = {$urandom, $urandom, $urandom, $urandom};
  end

  // a write replaces the word, and the read returns the old one
  always @(posedge clk) begin
    if (ce_in) begin
      rd_out <= mem[addr_in];
      if (way >= 0) tb_inject_pkg::data_enables[way] += 1;
      if (we_in) begin
        mem[addr_in] <= wd_in;
        if (way >= 0) tb_inject_pkg::data_writes[way] += 1;
      end
    end else if (tb_inject_pkg::scramble_idle) begin
      rd_out <= {$urandom, $urandom, $urandom, $urandom};
    end
  end

endmodule
