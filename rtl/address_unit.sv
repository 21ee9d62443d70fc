module address_unit #(
  parameter int HALT_BITS = 6
) (
  input  logic [39:0]          base,
  input  logic [11:0]          offset,
  output logic [39:0]          address,
  output logic [7:0]           set_index,
  output logic [HALT_BITS-1:0] halt,
  output logic [4:0]           row_base,
  output logic [4:0]           row_offset,
  output logic                 row_carry,
  output logic [7:0]           bank_select
);

  logic       bank_carry;
  logic [2:0] bank_offset;

  assign address = base + {{28{offset[11]}}, offset};
  assign set_index = address[13:6];
  assign halt = address[14+HALT_BITS-1:14];

  // the halt array is addressed by the operands, so its read starts after a
  // short carry rather than after the set-index sum: each bank decodes its
  // row from set bits [4:0] as base + offset + carry, and the bank select
  // comes from set bits [7:5]
  // carry out of the low n bits: a + b > 2**n - 1 exactly when a > ~b
  assign row_base = base[10:6];
  assign row_offset = offset[10:6];
  assign row_carry = base[5:0] > ~offset[5:0];
  assign bank_carry = base[10:0] > ~offset[10:0];
  assign bank_offset = {3{offset[11]}};

  sum_decode #(
    .WIDTH (3)
  ) u_bank_decode (
    .a        (base[13:11]),
    .b        (bank_offset),
    .carry_in (bank_carry),
    .select   (bank_select)
  );

endmodule
