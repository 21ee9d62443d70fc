module secded_check (
  input  logic [31:0] codeword,
  output logic [5:0]  syndrome,
  output logic        single_error,
  output logic        double_error,
  output logic [31:0] corrected
);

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
  logic        parity_error;
  logic [31:0] flip;

  for (genvar j = 0; j < 5; j++) begin : g_check
    for (genvar i = 0; i < 26; i++) begin : g_bit
      localparam int Position = data_position(i);
      assign covered[j][i] = ((Position >> j) & 1) != 0 ? codeword[i] : 1'b0;
    end
    assign hamming[j] = ^covered[j];
  end

  assign parity_error = ^codeword;
  assign syndrome = {parity_error, hamming ^ codeword[30:26]};
  assign single_error = parity_error;
  assign double_error = ~parity_error & (syndrome[4:0] != 5'd0);

  // syndrome names the hamming position of the wrong bit, zero the parity bit
  for (genvar i = 0; i < 26; i++) begin : g_flip_data
    localparam int Position = data_position(i);
    assign flip[i] = parity_error & (syndrome[4:0] == 5'(Position));
  end

  for (genvar j = 0; j < 5; j++) begin : g_flip_check
    assign flip[26+j] = parity_error & (syndrome[4:0] == 5'(1 << j));
  end

  assign flip[31] = parity_error & (syndrome[4:0] == 5'd0);
  assign corrected = codeword ^ flip;

endmodule
