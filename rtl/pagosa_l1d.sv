module pagosa_l1d #(
  parameter int HALT_BITS = 8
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

  // resets
  logic rst_sync_n;
  logic presetn_sync_n;
  logic clk_idle;
  logic pclk_idle;

  reset_sync u_clk_reset (
    .clk         (clk),
    .async_rst_n (rst_n),
    .scan_mode   (scan_mode),
    .rst_n       (rst_sync_n)
  );

  reset_sync u_pclk_reset (
    .clk         (pclk),
    .async_rst_n (presetn),
    .scan_mode   (scan_mode),
    .rst_n       (presetn_sync_n)
  );

  link_reset u_link_reset (
    .clk         (clk),
    .pclk        (pclk),
    .rst_n_raw   (rst_n),
    .presetn_raw (presetn),
    .scan_mode   (scan_mode),
    .clk_idle    (clk_idle),
    .pclk_idle   (pclk_idle)
  );

  assign scan_out = 8'd0;

  // request queue
  logic        queue_ready;
  logic [1:0]  a_valid;
  logic [3:0]  a_index [2];
  logic        a_op [2];
  logic [39:0] a_base [2];
  logic [11:0] a_offset [2];
  logic [1:0]  a_quarter [2];
  logic        issue_block;
  logic        pair_cancel;
  logic        replay;
  logic [4:0]  store_free;
  logic [1:0]  reserve_count;
  logic        cancel_release;
  logic [1:0]  w_retire;
  logic [1:0]  w_park;
  logic [1:0]  w_error;
  logic [2:0]  w_owner [2];
  logic [3:0]  w_index [2];
  logic [3:0]  t_read_index [2];
  logic [7:0]  q_id [2];
  logic [1:0]  q_size [2];
  logic        q_signed [2];
  logic [63:0] q_wdata [2];
  logic        q_err [2];
  logic        wake_valid;
  logic [2:0]  wake_entry;
  logic [7:0]  bound;
  logic        slot_grant;

  assign issue_block = slot_grant | replay;

  request_queue u_queue (
    .clk            (clk),
    .rst_n          (rst_sync_n),
    .req0_valid     (core_req0_valid),
    .req0_id        (core_req0_id),
    .req0_op        (core_req0_op),
    .req0_size      (core_req0_size),
    .req0_signed    (core_req0_signed),
    .req0_base      (core_req0_base),
    .req0_offset    (core_req0_offset),
    .req0_wdata     (core_req0_wdata),
    .req1_valid     (core_req1_valid),
    .req1_id        (core_req1_id),
    .req1_op        (core_req1_op),
    .req1_size      (core_req1_size),
    .req1_signed    (core_req1_signed),
    .req1_base      (core_req1_base),
    .req1_offset    (core_req1_offset),
    .req1_wdata     (core_req1_wdata),
    .ready          (queue_ready),
    .a_valid        (a_valid),
    .a_index        (a_index),
    .a_op           (a_op),
    .a_base         (a_base),
    .a_offset       (a_offset),
    .a_quarter      (a_quarter),
    .issue_block    (issue_block),
    .pair_cancel    (pair_cancel),
    .replay         (replay),
    .store_free     (store_free),
    .reserve_count  (reserve_count),
    .cancel_release (cancel_release),
    .w_retire       (w_retire),
    .w_park         (w_park),
    .w_error        (w_error),
    .w_index        (w_index),
    .w_owner        (w_owner),
    .read_index     (t_read_index),
    .w_id           (q_id),
    .w_size         (q_size),
    .w_signed       (q_signed),
    .w_wdata        (q_wdata),
    .w_err          (q_err),
    .wake_valid     (wake_valid),
    .wake_entry     (wake_entry),
    .bound          (bound)
  );

  // stage A
  logic [3:0]           lookup_mask;
  logic [3:0]           alloc_mask;
  logic                 slot_valid;
  logic                 slot_tag_read;
  logic                 slot_tag_clear;
  logic                 slot_line_read;
  logic                 slot_refill;
  logic [7:0]           slot_set;
  logic [1:0]           slot_way;
  logic [511:0]         refill_data;
  logic [33:0]          refill_word;
  logic                 fill_enable;
  logic [7:0]           fill_set;
  logic [1:0]           fill_way;
  logic [HALT_BITS-1:0] fill_halt;
  logic [3:0]           invalidate_ways;
  logic [7:0]           invalidate_set;
  logic [3:0]           invalidate_valid;
  logic                 drain_valid;
  logic [35:0]          drain_address;
  logic [1:0]           drain_way;
  logic [127:0]         drain_data;
  logic [3:0]           drain_busy;
  logic                 drain_accept;
  logic                 dirty_offer;
  logic [7:0]           dirty_set;
  logic [1:0]           dirty_way;
  logic [33:0]          dirty_word;
  logic                 dirty_issued;
  logic [1:0]           m_valid;
  logic [3:0]           m_index [2];
  logic                 m_op [2];
  logic [39:0]          m_address [2];
  logic [3:0]           m_enable [2];
  logic                 m_line_read;
  logic [1:0]           m_line_way;
  logic [15:0]          data_enable;
  logic [15:0]          data_write;
  logic [7:0]           data_address [16];
  logic [127:0]         quarter_write_data [4];
  logic [3:0]           tag_enable;
  logic [3:0]           tag_write;
  logic [7:0]           tag_address [4];
  logic [33:0]          tag_write_data [4];

  stage_a #(
    .HALT_BITS (HALT_BITS)
  ) u_stage_a (
    .clk                (clk),
    .rst_n              (rst_sync_n),
    .test_enable        (scan_en),
    .a_valid            (a_valid),
    .a_index            (a_index),
    .a_op               (a_op),
    .a_base             (a_base),
    .a_offset           (a_offset),
    .a_quarter          (a_quarter),
    .replay             (replay),
    .lookup_mask        (lookup_mask),
    .pair_cancel        (pair_cancel),
    .slot_valid         (slot_valid),
    .slot_tag_read      (slot_tag_read),
    .slot_tag_clear     (slot_tag_clear),
    .slot_line_read     (slot_line_read),
    .slot_refill        (slot_refill),
    .slot_set           (slot_set),
    .slot_way           (slot_way),
    .refill_data        (refill_data),
    .refill_word        (refill_word),
    .fill_enable        (fill_enable),
    .fill_set           (fill_set),
    .fill_way           (fill_way),
    .fill_halt          (fill_halt),
    .invalidate_ways    (invalidate_ways),
    .invalidate_set     (invalidate_set),
    .invalidate_valid   (invalidate_valid),
    .drain_valid        (drain_valid),
    .drain_address      (drain_address),
    .drain_way          (drain_way),
    .drain_data         (drain_data),
    .drain_busy         (drain_busy),
    .drain_accept       (drain_accept),
    .dirty_offer        (dirty_offer),
    .dirty_set          (dirty_set),
    .dirty_way          (dirty_way),
    .dirty_word         (dirty_word),
    .dirty_issued       (dirty_issued),
    .m_valid            (m_valid),
    .m_index            (m_index),
    .m_op               (m_op),
    .m_address          (m_address),
    .m_enable           (m_enable),
    .m_line_read        (m_line_read),
    .m_line_way         (m_line_way),
    .data_enable        (data_enable),
    .data_write         (data_write),
    .data_address       (data_address),
    .quarter_write_data (quarter_write_data),
    .tag_enable         (tag_enable),
    .tag_write          (tag_write),
    .tag_address        (tag_address),
    .tag_write_data     (tag_write_data)
  );

  // macros
  logic [127:0] data_read_data [16];
  logic [33:0]  tag_read_data [4];

  sram_data u_data_w0_q0 (
    .clk        (clk),
    .enable     (data_enable[0]),
    .write      (data_write[0]),
    .address    (data_address[0]),
    .write_data (quarter_write_data[0]),
    .read_data  (data_read_data[0])
  );

  sram_data u_data_w0_q1 (
    .clk        (clk),
    .enable     (data_enable[1]),
    .write      (data_write[1]),
    .address    (data_address[1]),
    .write_data (quarter_write_data[1]),
    .read_data  (data_read_data[1])
  );

  sram_data u_data_w0_q2 (
    .clk        (clk),
    .enable     (data_enable[2]),
    .write      (data_write[2]),
    .address    (data_address[2]),
    .write_data (quarter_write_data[2]),
    .read_data  (data_read_data[2])
  );

  sram_data u_data_w0_q3 (
    .clk        (clk),
    .enable     (data_enable[3]),
    .write      (data_write[3]),
    .address    (data_address[3]),
    .write_data (quarter_write_data[3]),
    .read_data  (data_read_data[3])
  );

  sram_data u_data_w1_q0 (
    .clk        (clk),
    .enable     (data_enable[4]),
    .write      (data_write[4]),
    .address    (data_address[4]),
    .write_data (quarter_write_data[0]),
    .read_data  (data_read_data[4])
  );

  sram_data u_data_w1_q1 (
    .clk        (clk),
    .enable     (data_enable[5]),
    .write      (data_write[5]),
    .address    (data_address[5]),
    .write_data (quarter_write_data[1]),
    .read_data  (data_read_data[5])
  );

  sram_data u_data_w1_q2 (
    .clk        (clk),
    .enable     (data_enable[6]),
    .write      (data_write[6]),
    .address    (data_address[6]),
    .write_data (quarter_write_data[2]),
    .read_data  (data_read_data[6])
  );

  sram_data u_data_w1_q3 (
    .clk        (clk),
    .enable     (data_enable[7]),
    .write      (data_write[7]),
    .address    (data_address[7]),
    .write_data (quarter_write_data[3]),
    .read_data  (data_read_data[7])
  );

  sram_data u_data_w2_q0 (
    .clk        (clk),
    .enable     (data_enable[8]),
    .write      (data_write[8]),
    .address    (data_address[8]),
    .write_data (quarter_write_data[0]),
    .read_data  (data_read_data[8])
  );

  sram_data u_data_w2_q1 (
    .clk        (clk),
    .enable     (data_enable[9]),
    .write      (data_write[9]),
    .address    (data_address[9]),
    .write_data (quarter_write_data[1]),
    .read_data  (data_read_data[9])
  );

  sram_data u_data_w2_q2 (
    .clk        (clk),
    .enable     (data_enable[10]),
    .write      (data_write[10]),
    .address    (data_address[10]),
    .write_data (quarter_write_data[2]),
    .read_data  (data_read_data[10])
  );

  sram_data u_data_w2_q3 (
    .clk        (clk),
    .enable     (data_enable[11]),
    .write      (data_write[11]),
    .address    (data_address[11]),
    .write_data (quarter_write_data[3]),
    .read_data  (data_read_data[11])
  );

  sram_data u_data_w3_q0 (
    .clk        (clk),
    .enable     (data_enable[12]),
    .write      (data_write[12]),
    .address    (data_address[12]),
    .write_data (quarter_write_data[0]),
    .read_data  (data_read_data[12])
  );

  sram_data u_data_w3_q1 (
    .clk        (clk),
    .enable     (data_enable[13]),
    .write      (data_write[13]),
    .address    (data_address[13]),
    .write_data (quarter_write_data[1]),
    .read_data  (data_read_data[13])
  );

  sram_data u_data_w3_q2 (
    .clk        (clk),
    .enable     (data_enable[14]),
    .write      (data_write[14]),
    .address    (data_address[14]),
    .write_data (quarter_write_data[2]),
    .read_data  (data_read_data[14])
  );

  sram_data u_data_w3_q3 (
    .clk        (clk),
    .enable     (data_enable[15]),
    .write      (data_write[15]),
    .address    (data_address[15]),
    .write_data (quarter_write_data[3]),
    .read_data  (data_read_data[15])
  );

  sram_tag u_tag_w0 (
    .clk        (clk),
    .enable     (tag_enable[0]),
    .write      (tag_write[0]),
    .address    (tag_address[0]),
    .write_data (tag_write_data[0]),
    .read_data  (tag_read_data[0])
  );

  sram_tag u_tag_w1 (
    .clk        (clk),
    .enable     (tag_enable[1]),
    .write      (tag_write[1]),
    .address    (tag_address[1]),
    .write_data (tag_write_data[1]),
    .read_data  (tag_read_data[1])
  );

  sram_tag u_tag_w2 (
    .clk        (clk),
    .enable     (tag_enable[2]),
    .write      (tag_write[2]),
    .address    (tag_address[2]),
    .write_data (tag_write_data[2]),
    .read_data  (tag_read_data[2])
  );

  sram_tag u_tag_w3 (
    .clk        (clk),
    .enable     (tag_enable[3]),
    .write      (tag_write[3]),
    .address    (tag_address[3]),
    .write_data (tag_write_data[3]),
    .read_data  (tag_read_data[3])
  );

  // stage M and T
  logic [33:0]  t_word [4];
  logic [3:0]   t_single;
  logic [3:0]   t_double;
  logic [1:0]   t_store;
  logic [1:0]   w_valid;
  logic         w_op [2];
  logic [39:0]  w_address [2];
  logic [3:0]   w_way_hit [2];
  logic [1:0]   w_uncorrectable;
  logic [1:0]   w_hit_dirty;
  logic [33:0]  w_word [4];
  logic [3:0]   w_single;
  logic [3:0]   w_double;
  logic [127:0] w_quarter_data [4];

  tag_lookup u_tag_lookup (
    .clk            (clk),
    .rst_n          (rst_sync_n),
    .replay         (replay),
    .m_valid        (m_valid),
    .m_index        (m_index),
    .m_op           (m_op),
    .m_address      (m_address),
    .m_enable       (m_enable),
    .m_line_read    (m_line_read),
    .m_line_way     (m_line_way),
    .tag_read_data  (tag_read_data),
    .data_read_data (data_read_data),
    .t_word         (t_word),
    .t_single       (t_single),
    .t_double       (t_double),
    .t_store        (t_store),
    .t_read_index   (t_read_index),
    .w_valid        (w_valid),
    .w_index        (w_index),
    .w_op           (w_op),
    .w_address      (w_address),
    .w_way_hit      (w_way_hit),
    .w_uncorrectable (w_uncorrectable),
    .w_hit_dirty    (w_hit_dirty),
    .w_word         (w_word),
    .w_single       (w_single),
    .w_double       (w_double),
    .w_quarter_data (w_quarter_data)
  );

  // stage W
  logic [1:0]   store_release;
  logic [35:0]  match_address [2];
  logic         match0_hit;
  logic         match1_hit;
  logic [127:0] match_data [2];
  logic [1:0]   buffer_write;
  logic [35:0]  buffer_address [2];
  logic [1:0]   buffer_way [2];
  logic [127:0] buffer_data [2];
  logic [15:0]  buffer_mask [2];
  logic [7:0]   entry_free;
  logic [7:0]   entry_pending;
  logic [7:0]   entry_settle;
  logic [33:0]  entry_line [8];
  logic [1:0]   allocate;
  logic [2:0]   allocate_entry [2];
  logic [33:0]  allocate_line [2];
  logic [7:0]   dirty_request_set;
  logic [3:0]   dirty_store_ways;
  logic [3:0]   dirty_enqueue;
  logic [33:0]  dirty_words [4];
  logic [2:0]   dirty_room;
  logic [3:0]   dirty_queued;
  logic         clean_ready;
  logic         clean_request;
  logic [7:0]   clean_set;
  logic [3:0]   clean_ways;
  logic [1:0]   touch;
  logic [7:0]   touch_set;
  logic [1:0]   touch_way [2];
  logic         event0_valid;
  logic [13:0]  event0_info;
  logic [1:0]   ret_valid;
  logic [7:0]   ret_id [2];
  logic [63:0]  ret_data [2];
  logic [1:0]   ret_err;

  stage_w u_stage_w (
    .clk               (clk),
    .rst_n             (rst_sync_n),
    .w_valid           (w_valid),
    .w_op              (w_op),
    .w_address         (w_address),
    .w_way_hit         (w_way_hit),
    .w_uncorrectable   (w_uncorrectable),
    .w_hit_dirty       (w_hit_dirty),
    .w_word            (w_word),
    .w_single          (w_single),
    .w_double          (w_double),
    .w_quarter_data    (w_quarter_data),
    .t_id              (q_id),
    .t_size            (q_size),
    .t_signed          (q_signed),
    .t_wdata           (q_wdata),
    .t_err             (q_err),
    .retire            (w_retire),
    .park              (w_park),
    .error             (w_error),
    .owner             (w_owner),
    .replay            (replay),
    .store_release     (store_release),
    .match_address     (match_address),
    .match_hit         ({match1_hit, match0_hit}),
    .match_data        (match_data),
    .buffer_write      (buffer_write),
    .buffer_address    (buffer_address),
    .buffer_way        (buffer_way),
    .buffer_data       (buffer_data),
    .buffer_mask       (buffer_mask),
    .entry_free        (entry_free),
    .entry_pending     (entry_pending),
    .entry_settle      (entry_settle),
    .entry_line        (entry_line),
    .allocate          (allocate),
    .allocate_entry    (allocate_entry),
    .allocate_line     (allocate_line),
    .dirty_request_set (dirty_request_set),
    .dirty_store_ways  (dirty_store_ways),
    .dirty_enqueue     (dirty_enqueue),
    .dirty_words       (dirty_words),
    .dirty_room        (dirty_room),
    .dirty_queued      (dirty_queued),
    .clean_ready       (clean_ready),
    .clean_request     (clean_request),
    .clean_set         (clean_set),
    .clean_ways        (clean_ways),
    .touch             (touch),
    .touch_set         (touch_set),
    .touch_way         (touch_way),
    .event_valid       (event0_valid),
    .event_info        (event0_info),
    .ret_valid         (ret_valid),
    .ret_id            (ret_id),
    .ret_data          (ret_data),
    .ret_err           (ret_err)
  );

  // store buffer
  logic [3:0] release_count;
  logic [2:0] flight_stores;

  always_comb begin
    flight_stores = 3'd0;
    for (int p = 0; p < 2; p++) begin
      flight_stores = flight_stores + {2'd0, a_valid[p] & a_op[p]} + {2'd0, m_valid[p] & m_op[p]};
    end
  end

  assign release_count = replay ? ({1'b0, flight_stores} + {2'd0, t_store[0]} + {2'd0, t_store[1]} + {3'd0, w_valid[0] & w_op[0]} + {3'd0, w_valid[1] & w_op[1]}) : ({3'd0, store_release[0]} + {3'd0, store_release[1]} + {3'd0, cancel_release});

  logic [4:0]  buffer_entries;
  logic        buffer_full;
  logic        buffer_empty;
  logic        flush_enable;
  logic [7:0]  flush_set;
  logic [1:0]  flush_way;
  logic        flush_pending;

  store_buffer u_store_buffer (
    .clk            (clk),
    .rst_n          (rst_sync_n),
    .test_enable    (scan_en),
    .reserve_count  (reserve_count),
    .release_count  (release_count),
    .free_count     (store_free),
    .entry_count    (buffer_entries),
    .full           (buffer_full),
    .empty          (buffer_empty),
    .write0_enable  (buffer_write[0]),
    .write0_address (buffer_address[0]),
    .write0_way     (buffer_way[0]),
    .write0_data    (buffer_data[0]),
    .write0_mask    (buffer_mask[0]),
    .write1_enable  (buffer_write[1]),
    .write1_address (buffer_address[1]),
    .write1_way     (buffer_way[1]),
    .write1_data    (buffer_data[1]),
    .write1_mask    (buffer_mask[1]),
    .match0_address (match_address[0]),
    .match0_hit     (match0_hit),
    .match0_data    (match_data[0]),
    .match1_address (match_address[1]),
    .match1_hit     (match1_hit),
    .match1_data    (match_data[1]),
    .drain_busy     (drain_busy),
    .drain_valid    (drain_valid),
    .drain_address  (drain_address),
    .drain_way      (drain_way),
    .drain_data     (drain_data),
    .drain_accept   (drain_accept),
    .flush_enable   (flush_enable),
    .flush_set      (flush_set),
    .flush_way      (flush_way),
    .flush_pending  (flush_pending),
    .linger_hold    (1'b0)
  );

  // dirty-bit queue
  logic [7:0] pick_set;
  logic [3:0] pick_ways;
  logic       block_valid;
  logic [7:0] block_set;
  logic [1:0] block_way;
  logic       fold_enable;
  logic       fold_dirty;
  logic       dirty_force;

  dirty_queue u_dirty_queue (
    .clk           (clk),
    .rst_n         (rst_sync_n),
    .request_set   (dirty_request_set),
    .store_ways    (dirty_store_ways),
    .enqueue       (dirty_enqueue),
    .words         (dirty_words),
    .room          (dirty_room),
    .queued        (dirty_queued),
    .offer         (dirty_offer),
    .offer_set     (dirty_set),
    .offer_way     (dirty_way),
    .offer_word    (dirty_word),
    .issued        (dirty_issued),
    .force_request (dirty_force),
    .block_valid   (block_valid),
    .block_set     (block_set),
    .block_way     (block_way),
    .pick_set      (pick_set),
    .pick_ways     (pick_ways),
    .fold_enable   (fold_enable),
    .fold_dirty    (fold_dirty)
  );

  // miss entries, victim engine, l2 commands
  logic [3:0]   held_ways;
  logic         sweep_valid;
  logic [7:0]   sweep_set;
  logic [1:0]   sweep_way;
  logic         sweep_done;
  logic [7:0]   victim_set;
  logic [3:0]   victim_allowed;
  logic         victim_found;
  logic [1:0]   victim_way;
  logic         fill_touch;
  logic         push_enable;
  logic [33:0]  push_line;
  logic [511:0] push_data;
  logic         push_ready;
  logic         command_valid;
  logic [33:0]  command_line;
  logic         command_sent;
  logic [33:0]  query_line;
  logic         query_unsent;
  logic         line_valid;
  logic [2:0]   line_id;
  logic         line_taken;
  logic         l2_req_valid_q;
  logic         event1_valid;
  logic [13:0]  event1_info;

  miss_unit #(
    .HALT_BITS (HALT_BITS)
  ) u_miss_unit (
    .clk              (clk),
    .rst_n            (rst_sync_n),
    .allocate         (allocate),
    .allocate_entry   (allocate_entry),
    .allocate_line    (allocate_line),
    .entry_free       (entry_free),
    .entry_pending    (entry_pending),
    .entry_settle     (entry_settle),
    .entry_line       (entry_line),
    .bound            (bound),
    .wake_valid       (wake_valid),
    .wake_entry       (wake_entry),
    .alloc_mask       (alloc_mask),
    .held_ways        (held_ways),
    .sweep_valid      (sweep_valid),
    .sweep_set        (sweep_set),
    .sweep_way        (sweep_way),
    .sweep_done       (sweep_done),
    .clean_request    (clean_request),
    .clean_set        (clean_set),
    .clean_ways       (clean_ways),
    .clean_ready      (clean_ready),
    .pick_set         (pick_set),
    .pick_ways        (pick_ways),
    .block_valid      (block_valid),
    .block_set        (block_set),
    .block_way        (block_way),
    .fold_enable      (fold_enable),
    .fold_dirty       (fold_dirty),
    .dirty_force      (dirty_force),
    .invalidate_ways  (invalidate_ways),
    .invalidate_set   (invalidate_set),
    .invalidate_valid (invalidate_valid),
    .fill_enable      (fill_enable),
    .fill_set         (fill_set),
    .fill_way         (fill_way),
    .fill_halt        (fill_halt),
    .victim_set       (victim_set),
    .victim_allowed   (victim_allowed),
    .victim_found     (victim_found),
    .victim_way       (victim_way),
    .fill_touch       (fill_touch),
    .slot_grant       (slot_grant),
    .slot_valid       (slot_valid),
    .slot_tag_read    (slot_tag_read),
    .slot_tag_clear   (slot_tag_clear),
    .slot_line_read   (slot_line_read),
    .slot_refill      (slot_refill),
    .slot_set         (slot_set),
    .slot_way         (slot_way),
    .refill_word      (refill_word),
    .t_word           (t_word),
    .t_single         (t_single),
    .t_double         (t_double),
    .w_quarter_data   (w_quarter_data),
    .flush_enable     (flush_enable),
    .flush_set        (flush_set),
    .flush_way        (flush_way),
    .flush_pending    (flush_pending),
    .push_enable      (push_enable),
    .push_line        (push_line),
    .push_data        (push_data),
    .push_ready       (push_ready),
    .command_valid    (command_valid),
    .command_line     (command_line),
    .command_sent     (command_sent),
    .query_line       (query_line),
    .query_unsent     (query_unsent),
    .line_valid       (line_valid),
    .line_id          (line_id),
    .line_taken       (line_taken),
    .l2_req_valid     (l2_req_valid_q),
    .l2_req_ready     (l2_req_ready),
    .l2_req_write     (l2_req_write),
    .l2_req_line      (l2_req_addr),
    .l2_req_id        (l2_req_id),
    .event_valid      (event1_valid),
    .event_info       (event1_info)
  );

  plru u_plru (
    .clk            (clk),
    .rst_n          (rst_sync_n),
    .touch0_enable  (touch[0]),
    .touch0_set     (touch_set),
    .touch0_way     (touch_way[0]),
    .touch1_enable  (touch[1]),
    .touch1_set     (touch_set),
    .touch1_way     (touch_way[1]),
    .touch2_enable  (fill_touch),
    .touch2_set     (fill_set),
    .touch2_way     (fill_way),
    .victim_set     (victim_set),
    .victim_allowed (victim_allowed),
    .victim_found   (victim_found),
    .victim_way     (victim_way)
  );

  // l2 data channels
  logic wb_valid_q;
  logic wb_empty;
  logic rfl_ready_q;
  logic rfl_filling;

  writeback_buffer u_writeback (
    .clk           (clk),
    .rst_n         (rst_sync_n),
    .push_enable   (push_enable),
    .push_line     (push_line),
    .push_data     (push_data),
    .push_ready    (push_ready),
    .empty         (wb_empty),
    .command_valid (command_valid),
    .command_line  (command_line),
    .command_sent  (command_sent),
    .query_line    (query_line),
    .query_unsent  (query_unsent),
    .wb_valid      (wb_valid_q),
    .wb_data       (l2_wb_data),
    .wb_ready      (l2_wb_ready)
  );

  refill_buffer u_refill (
    .clk        (clk),
    .rst_n      (rst_sync_n),
    .rfl_valid  (l2_rfl_valid),
    .rfl_data   (l2_rfl_data),
    .rfl_id     (l2_rfl_id),
    .rfl_ready  (rfl_ready_q),
    .filling    (rfl_filling),
    .line_valid (line_valid),
    .line_id    (line_id),
    .line_data  (refill_data),
    .line_taken (line_taken)
  );

  // way masks
  logic       mask_request;
  logic [3:0] mask_request_mask;
  logic       mask_applied;

  way_sweep u_way_sweep (
    .clk          (clk),
    .rst_n        (rst_sync_n),
    .request      (mask_request),
    .request_mask (mask_request_mask),
    .applied      (mask_applied),
    .lookup_mask  (lookup_mask),
    .alloc_mask   (alloc_mask),
    .held_ways    (held_ways),
    .sweep_valid  (sweep_valid),
    .sweep_set    (sweep_set),
    .sweep_way    (sweep_way),
    .sweep_done   (sweep_done)
  );

  // register port and crossings
  logic [3:0]  way_mask;
  logic        way_mask_written;
  logic [3:0]  applied_mask;
  logic        mask_pending;
  logic        event_held;
  logic        event_deliver;
  logic        event_deliver_valid;
  logic [13:0] event_deliver_info;
  logic [15:0] event_deliver_missed;
  logic        pready_q;

  apb_regs u_apb (
    .pclk             (pclk),
    .rst_n            (presetn_sync_n),
    .psel             (apb_psel),
    .penable          (apb_penable),
    .pwrite           (apb_pwrite),
    .paddr            (apb_paddr),
    .pwdata           (apb_pwdata),
    .prdata           (apb_prdata),
    .pready           (pready_q),
    .pslverr          (apb_pslverr),
    .way_mask         (way_mask),
    .way_mask_written (way_mask_written),
    .applied_mask     (applied_mask),
    .mask_pending     (mask_pending),
    .event_deliver    (event_deliver),
    .event_valid      (event_deliver_valid),
    .event_info       (event_deliver_info),
    .event_missed     (event_deliver_missed)
  );

  mask_crossing u_mask_crossing (
    .pclk         (pclk),
    .pclk_idle    (pclk_idle),
    .mask         (way_mask),
    .mask_written (way_mask_written),
    .applied_mask (applied_mask),
    .pending      (mask_pending),
    .clk          (clk),
    .clk_idle     (clk_idle),
    .request      (mask_request),
    .request_mask (mask_request_mask),
    .applied      (mask_applied)
  );

  event_crossing u_event_crossing (
    .clk            (clk),
    .rst_n          (rst_sync_n),
    .clk_idle       (clk_idle),
    .event0_valid   (event0_valid),
    .event0_info    (event0_info),
    .event1_valid   (event1_valid),
    .event1_info    (event1_info),
    .held           (event_held),
    .pclk           (pclk),
    .pclk_idle      (pclk_idle),
    .deliver        (event_deliver),
    .deliver_valid  (event_deliver_valid),
    .deliver_info   (event_deliver_info),
    .deliver_missed (event_deliver_missed)
  );

  // return ports
  assign core_ret0_id = ret_id[0];
  assign core_ret0_data = ret_data[0];
  assign core_ret0_err = ret_err[0];
  assign core_ret1_id = ret_id[1];
  assign core_ret1_data = ret_data[1];
  assign core_ret1_err = ret_err[1];

  // ready and valid outputs are held low while their logic is in reset
  reset_gate u_core_req0_ready_gate (
    .value (queue_ready),
    .rst_n (rst_sync_n),
    .gated (core_req0_ready)
  );

  reset_gate u_core_req1_ready_gate (
    .value (queue_ready),
    .rst_n (rst_sync_n),
    .gated (core_req1_ready)
  );

  reset_gate u_core_ret0_valid_gate (
    .value (ret_valid[0]),
    .rst_n (rst_sync_n),
    .gated (core_ret0_valid)
  );

  reset_gate u_core_ret1_valid_gate (
    .value (ret_valid[1]),
    .rst_n (rst_sync_n),
    .gated (core_ret1_valid)
  );

  reset_gate u_l2_req_valid_gate (
    .value (l2_req_valid_q),
    .rst_n (rst_sync_n),
    .gated (l2_req_valid)
  );

  reset_gate u_l2_wb_valid_gate (
    .value (wb_valid_q),
    .rst_n (rst_sync_n),
    .gated (l2_wb_valid)
  );

  reset_gate u_l2_rfl_ready_gate (
    .value (rfl_ready_q),
    .rst_n (rst_sync_n),
    .gated (l2_rfl_ready)
  );

  reset_gate u_apb_pready_gate (
    .value (pready_q),
    .rst_n (presetn_sync_n),
    .gated (apb_pready)
  );

endmodule
