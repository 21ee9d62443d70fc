module halt_array #(
  parameter int HALT_BITS = 6
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 test_enable,

  input  logic [4:0]           read0_base,
  input  logic [4:0]           read0_offset,
  input  logic                 read0_carry,
  input  logic [7:0]           read0_bank,
  input  logic [HALT_BITS-1:0] read0_halt,
  output logic [3:0]           read0_valid,
  output logic [3:0]           read0_match,

  input  logic [4:0]           read1_base,
  input  logic [4:0]           read1_offset,
  input  logic                 read1_carry,
  input  logic [7:0]           read1_bank,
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

  logic [3:0] bank_read0_valid [8];
  logic [3:0] bank_read0_match [8];
  logic [3:0] bank_read1_valid [8];
  logic [3:0] bank_read1_match [8];
  logic [3:0] bank_invalidate_valid [8];

  // eight banks of 32 sets, bank from set bits [7:5]
  for (genvar k = 0; k < 8; k++) begin : g_bank
    logic       fill_here;
    logic [3:0] clear_ways;

    assign fill_here = fill_enable & (fill_set[7:5] == 3'(k));
    assign clear_ways = invalidate_ways & {4{invalidate_set[7:5] == 3'(k)}};

    halt_bank #(
      .HALT_BITS (HALT_BITS)
    ) u_bank (
      .clk              (clk),
      .rst_n            (rst_n),
      .test_enable      (test_enable),
      .read0_base       (read0_base),
      .read0_offset     (read0_offset),
      .read0_carry      (read0_carry),
      .read0_halt       (read0_halt),
      .read0_valid      (bank_read0_valid[k]),
      .read0_match      (bank_read0_match[k]),
      .read1_base       (read1_base),
      .read1_offset     (read1_offset),
      .read1_carry      (read1_carry),
      .read1_halt       (read1_halt),
      .read1_valid      (bank_read1_valid[k]),
      .read1_match      (bank_read1_match[k]),
      .fill_enable      (fill_here),
      .fill_row         (fill_set[4:0]),
      .fill_way         (fill_way),
      .fill_halt        (fill_halt),
      .fill_valid       (fill_valid),
      .invalidate_ways  (clear_ways),
      .invalidate_row   (invalidate_set[4:0]),
      .invalidate_valid (bank_invalidate_valid[k])
    );
  end

  // bank select per port
  always_comb begin
    read0_valid = 4'b0000;
    read0_match = 4'b0000;
    read1_valid = 4'b0000;
    read1_match = 4'b0000;
    for (int k = 0; k < 8; k++) begin
      read0_valid = read0_valid | (bank_read0_valid[k] & {4{read0_bank[k]}});
      read0_match = read0_match | (bank_read0_match[k] & {4{read0_bank[k]}});
      read1_valid = read1_valid | (bank_read1_valid[k] & {4{read1_bank[k]}});
      read1_match = read1_match | (bank_read1_match[k] & {4{read1_bank[k]}});
    end
  end

  assign invalidate_valid = bank_invalidate_valid[invalidate_set[7:5]];

endmodule
