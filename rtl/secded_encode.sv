module secded_encode (
  input  logic [25:0] tag,
  output logic [31:0] codeword
);

  // hamming(31,26) position of each tag bit, skipping the powers of two
  function automatic int data_position(input int index);
    int position;
    int count;
    count = 0;
    position = 0;
    for (int p = 1; p < 32; p++) begin
      if ((p & (p - 1)) != 0) begin
        if (count == index) begin
          position = p;
        end
        count++;
      end
    end
    return position;
  endfunction

  logic [4:0]  hamming;
  logic [25:0] covered [5];

  for (genvar j = 0; j < 5; j++) begin : g_check
    for (genvar i = 0; i < 26; i++) begin : g_bit
      localparam int Position = data_position(i);
      assign covered[j][i] = ((Position >> j) & 1) != 0 ? tag[i] : 1'b0;
    end
    assign hamming[j] = ^covered[j];
  end

  // overall parity makes the 32-bit word even
  assign codeword = {^{tag, hamming}, hamming, tag};

endmodule
