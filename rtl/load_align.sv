module load_align (
  input  logic [127:0] quarter_data,
  input  logic [3:0]   offset,
  input  logic [1:0]   size,
  input  logic         sign_extend,
  output logic [63:0]  data
);

  logic [3:0]   byte_offset;
  logic [63:0]  shifted;
  logic         extend;

  // the access is aligned down to its size
  assign byte_offset = offset & ~((4'd1 << size) - 4'd1);
  assign shifted = 64'(quarter_data >> {byte_offset, 3'b000});
  assign extend = sign_extend & (size != 2'd3);

  always_comb begin
    case (size)
      2'd0: data = {{56{extend & shifted[7]}}, shifted[7:0]};
      2'd1: data = {{48{extend & shifted[15]}}, shifted[15:0]};
      2'd2: data = {{32{extend & shifted[31]}}, shifted[31:0]};
      default: data = shifted[63:0];
    endcase
  end

endmodule
