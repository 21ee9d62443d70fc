module tag_compare (
  input  logic [31:0] stored,
  input  logic [31:0] expected,
  output logic        hit,
  output logic        exact,
  output logic        single
);

  // per node: any bit differs, more than one bit differs
  logic [31:0] level0;
  logic [15:0] any1;
  logic [15:0] many1;
  logic [7:0]  any2;
  logic [7:0]  many2;
  logic [3:0]  any3;
  logic [3:0]  many3;
  logic [1:0]  any4;
  logic [1:0]  many4;
  logic        any5;
  logic        many5;

  assign level0 = stored ^ expected;

  for (genvar n = 0; n < 16; n++) begin : g_level1
    assign any1[n] = level0[2*n] | level0[2*n+1];
    assign many1[n] = level0[2*n] & level0[2*n+1];
  end

  for (genvar n = 0; n < 8; n++) begin : g_level2
    assign any2[n] = any1[2*n] | any1[2*n+1];
    assign many2[n] = many1[2*n] | many1[2*n+1] | (any1[2*n] & any1[2*n+1]);
  end

  for (genvar n = 0; n < 4; n++) begin : g_level3
    assign any3[n] = any2[2*n] | any2[2*n+1];
    assign many3[n] = many2[2*n] | many2[2*n+1] | (any2[2*n] & any2[2*n+1]);
  end

  for (genvar n = 0; n < 2; n++) begin : g_level4
    assign any4[n] = any3[2*n] | any3[2*n+1];
    assign many4[n] = many3[2*n] | many3[2*n+1] | (any3[2*n] & any3[2*n+1]);
  end

  assign any5 = any4[0] | any4[1];
  assign many5 = many4[0] | many4[1] | (any4[0] & any4[1]);

  assign hit = ~many5;
  assign exact = ~any5;
  assign single = any5 & ~many5;

endmodule
