module plru (
  input  logic       clk,
  input  logic       rst_n,

  input  logic       touch0_enable,
  input  logic [7:0] touch0_set,
  input  logic [1:0] touch0_way,

  input  logic       touch1_enable,
  input  logic [7:0] touch1_set,
  input  logic [1:0] touch1_way,

  input  logic       touch2_enable,
  input  logic [7:0] touch2_set,
  input  logic [1:0] touch2_way,

  input  logic [7:0] victim_set,
  input  logic [3:0] victim_allowed,
  output logic       victim_found,
  output logic [1:0] victim_way
);

  // bit 0 points at the least recently used half, bit 1 into ways 0-1,
  // bit 2 into ways 2-3
  logic [2:0] tree_q [256];

  function automatic logic [2:0] touched(input logic [2:0] tree, input logic [1:0] way);
    logic [2:0] result;
    result = tree;
    result[0] = ~way[1];
    if (way[1]) begin
      result[2] = ~way[0];
    end else begin
      result[1] = ~way[0];
    end
    return result;
  endfunction

  for (genvar s = 0; s < 256; s++) begin : g_set
    logic [2:0] after0;
    logic [2:0] after1;
    logic [2:0] after2;
    logic       hit0;
    logic       hit1;
    logic       hit2;

    assign hit0 = touch0_enable & (touch0_set == 8'(s));
    assign hit1 = touch1_enable & (touch1_set == 8'(s));
    assign hit2 = touch2_enable & (touch2_set == 8'(s));
    assign after0 = hit0 ? touched(tree_q[s], touch0_way) : tree_q[s];
    assign after1 = hit1 ? touched(after0, touch1_way) : after0;
    assign after2 = hit2 ? touched(after1, touch2_way) : after1;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        tree_q[s] <= 3'b000;
      end else if (hit0 || hit1 || hit2) begin
        tree_q[s] <= after2;
      end
    end
  end

  // victim among the allowed ways
  logic [2:0] tree;
  logic       low_allowed;
  logic       high_allowed;
  logic       take_high;
  logic       low_pick;
  logic       high_pick;

  assign tree = tree_q[victim_set];
  assign low_allowed = victim_allowed[0] | victim_allowed[1];
  assign high_allowed = victim_allowed[2] | victim_allowed[3];
  assign take_high = high_allowed & (tree[0] | ~low_allowed);
  assign low_pick = (tree[1] & victim_allowed[1]) | ~victim_allowed[0];
  assign high_pick = (tree[2] & victim_allowed[3]) | ~victim_allowed[2];

  assign victim_found = low_allowed | high_allowed;
  assign victim_way = take_high ? {1'b1, high_pick} : {1'b0, low_pick};

endmodule
