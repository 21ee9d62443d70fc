module store_merge (
  input  logic [127:0] quarter_data,
  input  logic [63:0]  store_data,
  input  logic [3:0]   offset,
  input  logic [1:0]   size,
  output logic [127:0] merged,
  output logic [15:0]  byte_mask,
  output logic [127:0] placed_data
);

  logic [3:0]   byte_offset;
  logic [15:0]  size_mask;
  logic [127:0] lane_mask;
  logic [127:0] shifted;

  assign byte_offset = offset & ~((4'd1 << size) - 4'd1);
  assign size_mask = (16'd1 << (5'd1 << size)) - 16'd1;
  assign byte_mask = size_mask << byte_offset;
  assign shifted = {64'd0, store_data} << {byte_offset, 3'b000};

  for (genvar b = 0; b < 16; b++) begin : g_lane
    assign lane_mask[8*b +: 8] = {8{byte_mask[b]}};
  end

  assign placed_data = shifted & lane_mask;
  assign merged = placed_data | (quarter_data & ~lane_mask);

endmodule
