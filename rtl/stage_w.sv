module stage_w (
  input  logic         clk,
  input  logic         rst_n,

  // stage W registers
  input  logic [1:0]   w_valid,
  input  logic         w_op [2],
  input  logic [39:0]  w_address [2],
  input  logic [3:0]   w_way_hit [2],
  input  logic [1:0]   w_uncorrectable,
  input  logic [1:0]   w_hit_dirty,
  input  logic [33:0]  w_word [4],
  input  logic [3:0]   w_single,
  input  logic [3:0]   w_double,
  input  logic [127:0] w_quarter_data [4],

  // request fields from the queue, read in stage T
  input  logic [7:0]   t_id [2],
  input  logic [1:0]   t_size [2],
  input  logic         t_signed [2],
  input  logic [63:0]  t_wdata [2],
  input  logic         t_err [2],

  // queue results
  output logic [1:0]   retire,
  output logic [1:0]   park,
  output logic [1:0]   error,
  output logic [2:0]   owner [2],
  output logic         replay,
  output logic [1:0]   store_release,

  // store buffer
  output logic [35:0]  match_address [2],
  input  logic [1:0]   match_hit,
  input  logic [127:0] match_data [2],
  output logic [1:0]   buffer_write,
  output logic [35:0]  buffer_address [2],
  output logic [1:0]   buffer_way [2],
  output logic [127:0] buffer_data [2],
  output logic [15:0]  buffer_mask [2],

  // miss entries as they stand
  input  logic [7:0]   entry_free,
  input  logic [7:0]   entry_pending,
  input  logic [7:0]   entry_settle,
  input  logic [33:0]  entry_line [8],
  output logic [1:0]   allocate,
  output logic [2:0]   allocate_entry [2],
  output logic [33:0]  allocate_line [2],

  // dirty-bit queue
  output logic [7:0]   dirty_request_set,
  output logic [3:0]   dirty_store_ways,
  output logic [3:0]   dirty_enqueue,
  output logic [33:0]  dirty_words [4],
  input  logic [2:0]   dirty_room,
  input  logic [3:0]   dirty_queued,

  // uncorrectable tag
  input  logic         clean_ready,
  output logic         clean_request,
  output logic [7:0]   clean_set,
  output logic [3:0]   clean_ways,

  // pseudo-LRU
  output logic [1:0]   touch,
  output logic [7:0]   touch_set,
  output logic [1:0]   touch_way [2],

  // error event
  output logic         event_valid,
  output logic [13:0]  event_info,

  // return registers
  output logic [1:0]   ret_valid,
  output logic [7:0]   ret_id [2],
  output logic [63:0]  ret_data [2],
  output logic [1:0]   ret_err
);

  logic [1:0] active;
  logic [7:0] set;

  // request fields
  logic [7:0]  q_id [2];
  logic [1:0]  q_size [2];
  logic        q_signed [2];
  logic [63:0] q_wdata [2];
  logic        q_err [2];

  always_ff @(posedge clk) begin
    for (int p = 0; p < 2; p++) begin
      q_id[p] <= t_id[p];
      q_size[p] <= t_size[p];
      q_signed[p] <= t_signed[p];
      q_wdata[p] <= t_wdata[p];
      q_err[p] <= t_err[p];
    end
  end

  assign active = w_valid & {2{!replay}};
  assign set = w_address[0][13:6];

  // hit way and word per pipe
  logic [1:0]  hit;
  logic [1:0]  hit_way [2];
  logic [1:0]  uncorrectable;

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      hit[p] = |w_way_hit[p];
      hit_way[p] = 2'd0;
      for (int w = 0; w < 4; w++) begin
        if (w_way_hit[p][w]) begin
          hit_way[p] = 2'(w);
        end
      end
      uncorrectable[p] = w_uncorrectable[p];
    end
  end

  // miss entry matches
  logic [1:0] joins;
  logic [2:0] join_entry [2];
  logic [1:0] settling;
  logic [33:0] line [2];

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      line[p] = w_address[p][39:6];
      joins[p] = 1'b0;
      join_entry[p] = 3'd0;
      settling[p] = 1'b0;
      for (int m = 0; m < 8; m++) begin
        if (entry_line[m] == line[p]) begin
          if (entry_pending[m] && !entry_settle[m]) begin
            joins[p] = 1'b1;
            join_entry[p] = 3'(m);
          end
          if (entry_settle[m]) begin
            settling[p] = 1'b1;
          end
        end
      end
    end
  end

  // free miss entries
  logic       free0_found;
  logic       free1_found;
  logic [2:0] free0;
  logic [2:0] free1;

  always_comb begin
    free0_found = 1'b0;
    free1_found = 1'b0;
    free0 = 3'd0;
    free1 = 3'd0;
    for (int m = 7; m >= 0; m--) begin
      if (entry_free[m]) begin
        free1_found = free0_found;
        free1 = free0;
        free0_found = 1'b1;
        free0 = 3'(m);
      end
    end
  end

  // dirty bits needed by store hits
  logic [1:0] needs_dirty;
  logic [3:0] store_ways [2];
  logic       dirty_ok0;
  logic       dirty_ok01;

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      needs_dirty[p] = w_op[p] & hit[p] & !w_hit_dirty[p];
      store_ways[p] = needs_dirty[p] ? (4'd1 << hit_way[p]) : 4'd0;
    end
  end

  assign dirty_ok0 = dirty_room != 3'd0;
  assign dirty_ok01 = dirty_room >= (3'd1 + {2'd0, needs_dirty[0]});
  assign dirty_request_set = set;

  // decision
  logic [1:0] complete;
  logic [1:0] block;
  logic       pipe0_allocates;

  always_comb begin
    complete = 2'b00;
    block = 2'b00;
    park = 2'b00;
    allocate = 2'b00;
    allocate_entry[0] = free0;
    allocate_entry[1] = free0;
    owner[0] = 3'd0;
    owner[1] = 3'd0;
    pipe0_allocates = 1'b0;

    if (active[0]) begin
      if (uncorrectable[0]) begin
        block[0] = 1'b1;
      end else if (hit[0]) begin
        if (needs_dirty[0] && !dirty_ok0) begin
          block[0] = 1'b1;
        end else begin
          complete[0] = 1'b1;
        end
      end else if (settling[0]) begin
        block[0] = 1'b1;
      end else if (joins[0]) begin
        park[0] = 1'b1;
        owner[0] = join_entry[0];
      end else if (free0_found) begin
        park[0] = 1'b1;
        owner[0] = free0;
        allocate[0] = 1'b1;
        pipe0_allocates = 1'b1;
      end else begin
        block[0] = 1'b1;
      end
    end

    if (active[1]) begin
      if (block[0]) begin
        block[1] = 1'b1;
      end else if (uncorrectable[1]) begin
        block[1] = 1'b1;
      end else if (hit[1]) begin
        if (needs_dirty[1] && !dirty_ok01) begin
          block[1] = 1'b1;
        end else begin
          complete[1] = 1'b1;
        end
      end else if (settling[1]) begin
        block[1] = 1'b1;
      end else if (joins[1]) begin
        park[1] = 1'b1;
        owner[1] = join_entry[1];
      end else if (pipe0_allocates && line[0] == line[1]) begin
        park[1] = 1'b1;
        owner[1] = free0;
      end else if (pipe0_allocates && free1_found) begin
        park[1] = 1'b1;
        owner[1] = free1;
        allocate[1] = 1'b1;
        allocate_entry[1] = free1;
      end else if (!pipe0_allocates && free0_found) begin
        park[1] = 1'b1;
        owner[1] = free0;
        allocate[1] = 1'b1;
        allocate_entry[1] = free0;
      end else begin
        block[1] = 1'b1;
      end
    end
  end

  assign retire = complete;
  assign allocate_line[0] = line[0];
  assign allocate_line[1] = line[1];

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      error[p] = active[p] & uncorrectable[p];
    end
  end

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      store_release[p] = active[p] & w_op[p] & !complete[p];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      replay <= 1'b0;
    end else begin
      replay <= |block;
    end
  end

  // uncorrectable tag: every way with a double error is invalidated together
  logic double_seen;

  assign double_seen = |active & |w_double;
  assign clean_request = double_seen & clean_ready;
  assign clean_set = set;
  assign clean_ways = w_double;

  // single-bit corrections and dirty-bit writes
  // Only stores that complete rank as stores in the queue, because a blocked store's
  // line can also queue a correction, which must not take a completed store's entry.
  assign dirty_store_ways = ({4{complete[0]}} & store_ways[0]) | ({4{complete[1]}} & store_ways[1]);

  always_comb begin
    for (int w = 0; w < 4; w++) begin
      dirty_words[w] = {w_word[w][33] | (complete[0] & store_ways[0][w]) | (complete[1] & store_ways[1][w]), w_word[w][32:0]};
      dirty_enqueue[w] = (|active & w_single[w] & !w_double[w] & w_word[w][32]) | (complete[0] & store_ways[0][w]) | (complete[1] & store_ways[1][w]);
    end
  end

  // error event, one per tag read
  logic [3:0] lost_ways;

  always_comb begin
    for (int w = 0; w < 4; w++) begin
      lost_ways[w] = w_word[w][33] | dirty_queued[w];
    end
  end

  assign event_valid = |active & |(w_single | w_double) & (!double_seen | clean_ready);
  assign event_info = {|(w_double & lost_ways), double_seen, w_single | w_double, set};

  // store buffer
  logic [127:0] quarter [2];
  logic [127:0] merged [2];
  logic [15:0]  store_mask [2];

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      match_address[p] = w_address[p][39:4];
      quarter[p] = match_hit[p] ? match_data[p] : w_quarter_data[w_address[p][5:4]];
    end
  end

  for (genvar p = 0; p < 2; p++) begin : g_store
    store_merge u_merge (
      .quarter_data (quarter[p]),
      .store_data   (q_wdata[p]),
      .offset       (w_address[p][3:0]),
      .size         (q_size[p]),
      .merged       (merged[p]),
      .byte_mask    (store_mask[p]),
      .placed_data  ()
    );
  end

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      buffer_write[p] = complete[p] & w_op[p];
      buffer_address[p] = w_address[p][39:4];
      buffer_way[p] = hit_way[p];
      buffer_data[p] = merged[p];
      buffer_mask[p] = store_mask[p];
    end
  end

  // pseudo-LRU, touched one cycle later
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      touch <= 2'b00;
    end else begin
      touch <= complete;
    end
  end

  always_ff @(posedge clk) begin
    touch_set <= set;
    touch_way[0] <= hit_way[0];
    touch_way[1] <= hit_way[1];
  end

  // load data and return registers
  logic [63:0] load_data [2];

  for (genvar p = 0; p < 2; p++) begin : g_load
    load_align u_align (
      .quarter_data (quarter[p]),
      .offset       (w_address[p][3:0]),
      .size         (q_size[p]),
      .sign_extend  (q_signed[p]),
      .data         (load_data[p])
    );
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ret_valid <= 2'b00;
    end else begin
      ret_valid <= complete;
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < 2; p++) begin
      if (complete[p]) begin
        ret_id[p] <= q_id[p];
        ret_data[p] <= w_op[p] ? 64'd0 : load_data[p];
        ret_err[p] <= q_err[p];
      end
    end
  end

endmodule
