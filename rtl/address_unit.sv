module address_unit #(
  parameter int HALT_BITS = 6
) (
  input  logic [39:0]          base,
  input  logic [11:0]          offset,
  output logic [39:0]          address,
  output logic [7:0]           set_index,
  output logic [HALT_BITS-1:0] halt,
  output logic [255:0]         set_select
);

  logic       low_carry;
  logic [7:0] set_offset;

  assign address = base + {{28{offset[11]}}, offset};
  assign set_index = address[13:6];
  assign halt = address[14+HALT_BITS-1:14];

  // row select straight from the operands, so the halt-array read starts
  // after the six-bit carry rather than after the full set-index sum
  // carry out of the low six bits: a + b > 63 exactly when a > ~b
  assign low_carry = base[5:0] > ~offset[5:0];
  assign set_offset = {{2{offset[11]}}, offset[11:6]};

  sum_decode u_decode (
    .a        (base[13:6]),
    .b        (set_offset),
    .carry_in (low_carry),
    .select   (set_select)
  );

endmodule
