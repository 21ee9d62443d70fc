`timescale 1ns/1ps

module fakeram7_256x34 (
  rd_out,
  addr_in,
  we_in,
  wd_in,
  clk,
  ce_in
);
  parameter BITS = 34;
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
  int applied;
  int corrupted_by [0:WORD_DEPTH-1];
  reg [BITS-1:0] word;

  // random contents, valid and dirty bits included, as after power-up
  initial begin
    way = tb_inject_pkg::way_of_path($sformatf("%m"), "tag_w");
    applied = 0;
    for (int i = 0; i < WORD_DEPTH; i++) begin
      mem[i] = {$urandom, $urandom};
      corrupted_by[i] = -1;
    end
  end

  always @(posedge clk) begin
    if (ce_in) begin
      word = mem[addr_in];
      rd_out <= word;
      if (way >= 0) tb_inject_pkg::tag_enables[way] += 1;
      if (we_in) begin
        mem[addr_in] = wd_in;
        if (way >= 0) tb_inject_pkg::tag_writes[way] += 1;
        if (corrupted_by[addr_in] >= 0) begin
          tb_inject_pkg::fault_rewritten[corrupted_by[addr_in]] = 1'b1;
          tb_inject_pkg::fault_rewrite[corrupted_by[addr_in]] = wd_in;
          corrupted_by[addr_in] = -1;
        end
      end
    end else if (tb_inject_pkg::scramble_idle) begin
      rd_out <= {$urandom, $urandom};
    end

    // faults apply to the stored word of a valid entry that holds the tag
    while (applied < int'(tb_inject_pkg::fault_count)) begin
      int index;
      index = applied;
      word = mem[tb_inject_pkg::fault_set[index]];
      if (word[32] && word[25:0] == tb_inject_pkg::fault_tag[index]) begin
        tb_inject_pkg::fault_hits[index] += 1;
        tb_inject_pkg::fault_way[index] = way;
        tb_inject_pkg::fault_original[index] = word;
        mem[tb_inject_pkg::fault_set[index]] = word ^ {2'b00, tb_inject_pkg::fault_flip[index]};
        corrupted_by[tb_inject_pkg::fault_set[index]] = index;
      end
      applied = applied + 1;
    end
  end

endmodule
