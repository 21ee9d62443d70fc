module apb_regs (
  input  logic        pclk,
  input  logic        rst_n,

  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [11:0] paddr,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,

  output logic [3:0]  way_mask,
  output logic        way_mask_written,
  input  logic [3:0]  applied_mask,
  input  logic        mask_pending,

  input  logic        event_deliver,
  input  logic        event_valid,
  input  logic [13:0] event_info,
  input  logic [15:0] event_missed
);

  localparam logic [9:0] AddressWayEnable = 10'h000;
  localparam logic [9:0] AddressStatus = 10'h001;
  localparam logic [9:0] AddressErrorLog = 10'h002;
  localparam logic [9:0] AddressErrorMissed = 10'h003;

  logic        log_valid_q;
  logic [13:0] log_info_q;
  logic [15:0] missed_q;
  logic        write_access;
  logic [9:0]  word_address;
  logic        read_sample;
  logic        clear_log;
  logic [31:0] error_log;
  logic [31:0] status;
  logic [31:0] read_value;
  logic [15:0] missed_base;
  logic [16:0] missed_sum;

  // byte lanes are not decoded
  assign word_address = paddr[11:2];
  assign write_access = psel & penable & pwrite;
  assign clear_log = write_access & (word_address == AddressErrorLog);

  // way-enable mask; a write of no ways keeps way 0
  always_ff @(posedge pclk) begin
    if (!rst_n) begin
      way_mask <= 4'b1111;
      way_mask_written <= 1'b0;
    end else begin
      way_mask_written <= write_access & (word_address == AddressWayEnable);
      if (write_access && word_address == AddressWayEnable) begin
        way_mask <= (pwdata[3:0] == 4'd0) ? 4'b0001 : pwdata[3:0];
      end
    end
  end

  // error log: a clear in the cycle of a delivery acts first
  assign missed_base = clear_log ? 16'd0 : missed_q;
  assign missed_sum = {1'b0, missed_base} + {1'b0, event_missed};

  always_ff @(posedge pclk) begin
    if (!rst_n) begin
      log_valid_q <= 1'b0;
      log_info_q <= '0;
      missed_q <= '0;
    end else begin
      if (event_deliver && event_valid) begin
        log_valid_q <= 1'b1;
        log_info_q <= event_info;
      end else if (clear_log) begin
        log_valid_q <= 1'b0;
        log_info_q <= '0;
      end
      if (event_deliver) begin
        missed_q <= missed_sum[16] ? 16'hffff : missed_sum[15:0];
      end else if (clear_log) begin
        missed_q <= '0;
      end
    end
  end

  assign error_log = {log_valid_q, 13'd0, log_info_q[13:12], 4'd0, log_info_q[11:0]};
  assign status = {26'd0, log_valid_q, mask_pending, applied_mask};

  always_comb begin
    case (word_address)
      AddressWayEnable: read_value = {28'd0, way_mask};
      AddressStatus: read_value = status;
      AddressErrorLog: read_value = error_log;
      AddressErrorMissed: read_value = {16'd0, missed_q};
      default: read_value = 32'd0;
    endcase
  end

  // read data is sampled in every cycle of a read up to its last, so a wait state
  // after reset still returns the register and not the cleared output
  assign read_sample = psel & ~pwrite & ~(penable & pready);

  always_ff @(posedge pclk) begin
    if (!rst_n) begin
      prdata <= '0;
      pready <= 1'b0;
    end else begin
      pready <= 1'b1;
      if (read_sample) begin
        prdata <= read_value;
      end
    end
  end

  assign pslverr = 1'b0;

endmodule
