module pagosa_l1d #(
  parameter int HALT_BITS = 6
) (
  // clocks and resets
  input  logic         clk,
  input  logic         rst_n,
  input  logic         pclk,
  input  logic         presetn,

  // test
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out,

  // core request, pipe 0
  input  logic         core_req0_valid,
  output logic         core_req0_ready,
  input  logic [7:0]   core_req0_id,
  input  logic         core_req0_op,
  input  logic [1:0]   core_req0_size,
  input  logic         core_req0_signed,
  input  logic [39:0]  core_req0_base,
  input  logic [11:0]  core_req0_offset,
  input  logic [63:0]  core_req0_wdata,

  // core request, pipe 1
  input  logic         core_req1_valid,
  output logic         core_req1_ready,
  input  logic [7:0]   core_req1_id,
  input  logic         core_req1_op,
  input  logic [1:0]   core_req1_size,
  input  logic         core_req1_signed,
  input  logic [39:0]  core_req1_base,
  input  logic [11:0]  core_req1_offset,
  input  logic [63:0]  core_req1_wdata,

  // core return, pipe 0
  output logic         core_ret0_valid,
  output logic [7:0]   core_ret0_id,
  output logic [63:0]  core_ret0_data,
  output logic         core_ret0_err,

  // core return, pipe 1
  output logic         core_ret1_valid,
  output logic [7:0]   core_ret1_id,
  output logic [63:0]  core_ret1_data,
  output logic         core_ret1_err,

  // l2 command channel
  output logic         l2_req_valid,
  input  logic         l2_req_ready,
  output logic         l2_req_write,
  output logic [39:6]  l2_req_addr,
  output logic [2:0]   l2_req_id,

  // l2 write-back data channel
  output logic         l2_wb_valid,
  input  logic         l2_wb_ready,
  output logic [127:0] l2_wb_data,

  // l2 refill data channel
  input  logic         l2_rfl_valid,
  output logic         l2_rfl_ready,
  input  logic [127:0] l2_rfl_data,
  input  logic [2:0]   l2_rfl_id,

  // apb3 register port
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr
);

endmodule
