`timescale 1ns/1ps

module scan_shift_tb;

  `include "chains.svh"

  localparam real SHIFT_PERIOD = 10.0;
  localparam int MARGIN = 64;
  localparam int REPORTED_ERRORS = 4;

  // one shift clock on both domains, so the lockup latch at the pclk to clk
  // crossing is exercised as in the tester
  logic shift_clock = 1'b0;
  always #(SHIFT_PERIOD / 2) shift_clock = ~shift_clock;

  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  // functional inputs idle; in shift the scan mux ignores them
  pagosa_l1d dut (
    .clk(shift_clock),
    .rst_n(1'b1),
    .pclk(shift_clock),
    .presetn(1'b1),
    .scan_en(1'b1),
    .scan_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .core_req0_valid(1'b0),
    .core_req0_ready(),
    .core_req0_id(8'h00),
    .core_req0_op(1'b0),
    .core_req0_size(2'd0),
    .core_req0_signed(1'b0),
    .core_req0_base(40'h0),
    .core_req0_offset(12'h0),
    .core_req0_wdata(64'h0),
    .core_req1_valid(1'b0),
    .core_req1_ready(),
    .core_req1_id(8'h00),
    .core_req1_op(1'b0),
    .core_req1_size(2'd0),
    .core_req1_signed(1'b0),
    .core_req1_base(40'h0),
    .core_req1_offset(12'h0),
    .core_req1_wdata(64'h0),
    .core_ret0_valid(),
    .core_ret0_id(),
    .core_ret0_data(),
    .core_ret0_err(),
    .core_ret1_valid(),
    .core_ret1_id(),
    .core_ret1_data(),
    .core_ret1_err(),
    .l2_req_valid(),
    .l2_req_ready(1'b1),
    .l2_req_write(),
    .l2_req_addr(),
    .l2_req_id(),
    .l2_wb_valid(),
    .l2_wb_ready(1'b1),
    .l2_wb_data(),
    .l2_rfl_valid(1'b0),
    .l2_rfl_ready(),
    .l2_rfl_data(128'h0),
    .l2_rfl_id(3'd0),
    .apb_psel(1'b0),
    .apb_penable(1'b0),
    .apb_pwrite(1'b0),
    .apb_paddr(12'h0),
    .apb_pwdata(32'h0),
    .apb_prdata(),
    .apb_pready(),
    .apb_pslverr()
  );

  // Each chain gets its own 16-bit LFSR stream, so a chain that is shorter,
  // longer or swapped with another shows as a mismatch.
  function automatic logic [15:0] next_state(logic [15:0] state);
    return {state[14:0], state[15] ^ state[13] ^ state[12] ^ state[10]};
  endfunction

  int longest;
  int cycles;
  logic [15:0] state [CHAINS];
  bit history [CHAINS][$];
  int checked [CHAINS];
  int errors [CHAINS];
  int total_errors;

  initial begin
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (CHAIN_LENGTH[chain] > longest) longest = CHAIN_LENGTH[chain];
      state[chain] = 16'h3535 + 16'(chain * 16'h0f1d);
      checked[chain] = 0;
      errors[chain] = 0;
    end
    cycles = 2 * longest + MARGIN;

    // scan_out is sampled and scan_in set at each falling edge
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge shift_clock);
      for (int chain = 0; chain < CHAINS; chain++) begin
        int length;
        length = CHAIN_LENGTH[chain];
        if (length > 0 && cycle >= length) begin
          logic expected;
          expected = history[chain][cycle - length] ^ CHAIN_INVERTS[chain];
          checked[chain]++;
          if (scan_out[chain] !== expected) begin
            errors[chain]++;
            if (errors[chain] <= REPORTED_ERRORS) begin
              $display("chain %0d cycle %0d: scan_out %b, expected %b", chain, cycle, scan_out[chain], expected);
            end
          end
        end
        scan_in[chain] = state[chain][0];
        history[chain].push_back(state[chain][0]);
        state[chain] = next_state(state[chain]);
      end
    end

    $display("chain  length  inverts  checked  errors");
    total_errors = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("%5d  %6d  %7d  %7d  %6d", chain, CHAIN_LENGTH[chain], CHAIN_INVERTS[chain], checked[chain], errors[chain]);
      if (CHAIN_LENGTH[chain] == 0 || checked[chain] == 0) begin
        $display("FAIL chain %0d: nothing checked", chain);
        total_errors++;
      end else if (errors[chain] > 0) begin
        $display("FAIL chain %0d: %0d of %0d bits wrong", chain, errors[chain], checked[chain]);
        total_errors += errors[chain];
      end
    end
    if (total_errors > 0) begin
      $error("scan shift failed");
    end else begin
      $display("PASS every chain shifted %0d cycles", cycles);
    end
    $finish;
  end

endmodule
