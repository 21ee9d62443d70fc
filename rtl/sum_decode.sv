module sum_decode #(
  parameter int WIDTH = 8
) (
  input  logic [WIDTH-1:0]    a,
  input  logic [WIDTH-1:0]    b,
  input  logic                carry_in,
  output logic [2**WIDTH-1:0] select
);

  // bit i of row k needs the carry that bits i-1 would give if their sum
  // already equalled k, so no carry ripples before the row AND
  logic [WIDTH-1:0] propagate;
  logic [WIDTH-2:0] generate_bit;
  logic [1:0]       term0;
  logic [3:0]       term [1:WIDTH-1];

  assign propagate = a ^ b;
  assign generate_bit = a[WIDTH-2:0] & b[WIDTH-2:0];

  assign term0[0] = ~(propagate[0] ^ carry_in);
  assign term0[1] = propagate[0] ^ carry_in;

  for (genvar i = 1; i < WIDTH; i++) begin : g_terms
    logic carry_if_one;
    logic carry_if_zero;
    assign carry_if_one = generate_bit[i-1];
    assign carry_if_zero = generate_bit[i-1] | propagate[i-1];
    // index {k[i], k[i-1]}
    assign term[i][0] = ~(propagate[i] ^ carry_if_zero);
    assign term[i][1] = ~(propagate[i] ^ carry_if_one);
    assign term[i][2] = propagate[i] ^ carry_if_zero;
    assign term[i][3] = propagate[i] ^ carry_if_one;
  end

  for (genvar k = 0; k < 2**WIDTH; k++) begin : g_rows
    localparam logic [WIDTH-1:0] Row = k;
    logic [WIDTH-1:0] bit_hit;
    assign bit_hit[0] = term0[Row[0]];
    for (genvar i = 1; i < WIDTH; i++) begin : g_bits
      assign bit_hit[i] = term[i][Row[i -: 2]];
    end
    assign select[k] = &bit_hit;
  end

endmodule
