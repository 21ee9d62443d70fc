module sum_decode (
  input  logic [7:0]   a,
  input  logic [7:0]   b,
  input  logic         carry_in,
  output logic [255:0] select
);

  // bit i of row k needs the carry that bits i-1 would give if their sum
  // already equalled k, so no carry ripples before the row AND
  logic [7:0] propagate;
  logic [6:0] generate_bit;
  logic [1:0] term0;
  logic [3:0] term [1:7];

  assign propagate = a ^ b;
  assign generate_bit = a[6:0] & b[6:0];

  assign term0[0] = ~(propagate[0] ^ carry_in);
  assign term0[1] = propagate[0] ^ carry_in;

  for (genvar i = 1; i < 8; i++) begin : g_terms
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

  for (genvar k = 0; k < 256; k++) begin : g_rows
    localparam logic [7:0] Row = k;
    assign select[k] = term0[Row[0]]
                     & term[1][Row[1:0]]
                     & term[2][Row[2:1]]
                     & term[3][Row[3:2]]
                     & term[4][Row[4:3]]
                     & term[5][Row[5:4]]
                     & term[6][Row[6:5]]
                     & term[7][Row[7:6]];
  end

endmodule
