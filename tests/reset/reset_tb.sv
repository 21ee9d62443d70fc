`timescale 1ns/1ps

module reset_tb;

  localparam real CLK_PERIOD = 0.952;
  localparam real PCLK_PERIOD = 10.0;
  localparam int RESET_PCLK_CYCLES = 4;
  localparam int SETTLE_PCLK_CYCLES = 4;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b1;
  logic presetn = 1'b1;

  always #(CLK_PERIOD / 2) clk = ~clk;
  always #(PCLK_PERIOD / 2) pclk = ~pclk;

  logic [7:0] scan_out;
  logic core_req0_ready;
  logic core_req1_ready;
  logic core_ret0_valid;
  logic [7:0] core_ret0_id;
  logic [63:0] core_ret0_data;
  logic core_ret0_err;
  logic core_ret1_valid;
  logic [7:0] core_ret1_id;
  logic [63:0] core_ret1_data;
  logic core_ret1_err;
  logic l2_req_valid;
  logic l2_req_write;
  logic [39:6] l2_req_addr;
  logic [2:0] l2_req_id;
  logic l2_wb_valid;
  logic [127:0] l2_wb_data;
  logic l2_rfl_ready;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;

  // every input idle: no request, no refill, L2 ready, no APB access
  pagosa_l1d dut (
    .clk(clk),
    .rst_n(rst_n),
    .pclk(pclk),
    .presetn(presetn),
    .scan_en(1'b0),
    .scan_mode(1'b0),
    .scan_in(8'h00),
    .scan_out(scan_out),
    .core_req0_valid(1'b0),
    .core_req0_ready(core_req0_ready),
    .core_req0_id(8'h00),
    .core_req0_op(1'b0),
    .core_req0_size(2'd0),
    .core_req0_signed(1'b0),
    .core_req0_base(40'h0),
    .core_req0_offset(12'h0),
    .core_req0_wdata(64'h0),
    .core_req1_valid(1'b0),
    .core_req1_ready(core_req1_ready),
    .core_req1_id(8'h00),
    .core_req1_op(1'b0),
    .core_req1_size(2'd0),
    .core_req1_signed(1'b0),
    .core_req1_base(40'h0),
    .core_req1_offset(12'h0),
    .core_req1_wdata(64'h0),
    .core_ret0_valid(core_ret0_valid),
    .core_ret0_id(core_ret0_id),
    .core_ret0_data(core_ret0_data),
    .core_ret0_err(core_ret0_err),
    .core_ret1_valid(core_ret1_valid),
    .core_ret1_id(core_ret1_id),
    .core_ret1_data(core_ret1_data),
    .core_ret1_err(core_ret1_err),
    .l2_req_valid(l2_req_valid),
    .l2_req_ready(1'b1),
    .l2_req_write(l2_req_write),
    .l2_req_addr(l2_req_addr),
    .l2_req_id(l2_req_id),
    .l2_wb_valid(l2_wb_valid),
    .l2_wb_ready(1'b1),
    .l2_wb_data(l2_wb_data),
    .l2_rfl_valid(1'b0),
    .l2_rfl_ready(l2_rfl_ready),
    .l2_rfl_data(128'h0),
    .l2_rfl_id(3'd0),
    .apb_psel(1'b0),
    .apb_penable(1'b0),
    .apb_pwrite(1'b0),
    .apb_paddr(12'h0),
    .apb_pwdata(32'h0),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr)
  );

  int unknown_controls;
  int unknown_before;

  function automatic int count_unknown_controls();
    return int'($isunknown(core_req0_ready)) + int'($isunknown(core_req1_ready))
         + int'($isunknown(core_ret0_valid)) + int'($isunknown(core_ret1_valid))
         + int'($isunknown(l2_req_valid)) + int'($isunknown(l2_wb_valid))
         + int'($isunknown(l2_rfl_ready)) + int'($isunknown(apb_pready))
         + int'($isunknown(apb_pslverr));
  endfunction

  task automatic check_control(string name, logic value);
    if ($isunknown(value)) begin
      $display("FAIL %s is %b after reset", name, value);
      unknown_controls++;
    end else begin
      $display("ok   %s = %b", name, value);
    end
  endtask

  task automatic report_data(string name, logic [127:0] value, int width);
    int unknown_bits;
    unknown_bits = 0;
    for (int bit_index = 0; bit_index < width; bit_index++) begin
      if ($isunknown(value[bit_index])) unknown_bits++;
    end
    $display("info %s: %0d of %0d bits unknown", name, unknown_bits, width);
  endtask

  task automatic check_outputs(string when);
    $display("outputs %s at %0t ps", when, $time);
    check_control("core_req0_ready", core_req0_ready);
    check_control("core_req1_ready", core_req1_ready);
    check_control("core_ret0_valid", core_ret0_valid);
    check_control("core_ret1_valid", core_ret1_valid);
    check_control("l2_req_valid", l2_req_valid);
    check_control("l2_wb_valid", l2_wb_valid);
    check_control("l2_rfl_ready", l2_rfl_ready);
    check_control("apb_pready", apb_pready);
    check_control("apb_pslverr", apb_pslverr);
    report_data("core_ret0_id", core_ret0_id, 8);
    report_data("core_ret0_data", core_ret0_data, 64);
    report_data("core_ret0_err", core_ret0_err, 1);
    report_data("core_ret1_id", core_ret1_id, 8);
    report_data("core_ret1_data", core_ret1_data, 64);
    report_data("core_ret1_err", core_ret1_err, 1);
    report_data("l2_req_write", l2_req_write, 1);
    report_data("l2_req_addr", l2_req_addr, 34);
    report_data("l2_req_id", l2_req_id, 3);
    report_data("l2_wb_data", l2_wb_data, 128);
    report_data("apb_prdata", apb_prdata, 32);
    report_data("scan_out", scan_out, 8);
  endtask

  // The netlist first runs a few clk cycles unreset, to show that it starts
  // from unknown.  Both resets are then held for several pclk cycles with
  // both clocks running, and released away from a rising edge.
  initial begin
    repeat (2) @(posedge clk);
    #0.1;
    unknown_before = count_unknown_controls();
    $display("before reset: %0d of 9 control outputs unknown", unknown_before);
    rst_n = 1'b0;
    presetn = 1'b0;
    repeat (RESET_PCLK_CYCLES) @(posedge pclk);
    @(negedge clk);
    rst_n = 1'b1;
    @(negedge pclk);
    presetn = 1'b1;
    repeat (SETTLE_PCLK_CYCLES) @(posedge pclk);
    @(negedge clk);
    check_outputs("after reset");
    if (unknown_before == 0) begin
      $error("every control output was known before reset, so the run did not start from unknown");
    end else if (unknown_controls > 0) begin
      $error("%0d control outputs unknown after reset", unknown_controls);
    end else begin
      $display("PASS no control output unknown after reset");
    end
    $finish;
  end

endmodule
