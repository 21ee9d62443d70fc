module miss_unit #(
  parameter int HALT_BITS = 6
) (
  input  logic                 clk,
  input  logic                 rst_n,

  // allocation in stage W
  input  logic [1:0]           allocate,
  input  logic [2:0]           allocate_entry [2],
  input  logic [33:0]          allocate_line [2],
  output logic [7:0]           entry_free,
  output logic [7:0]           entry_pending,
  output logic [7:0]           entry_settle,
  output logic [33:0]          entry_line [8],

  // request queue
  input  logic [7:0]           bound,
  output logic                 wake_valid,
  output logic [2:0]           wake_entry,

  // way masks and sweep
  input  logic [3:0]           alloc_mask,
  output logic [3:0]           held_ways,
  input  logic                 sweep_valid,
  input  logic [7:0]           sweep_set,
  input  logic [1:0]           sweep_way,
  output logic                 sweep_done,

  // uncorrectable tag from stage W
  input  logic                 clean_request,
  input  logic [7:0]           clean_set,
  input  logic [3:0]           clean_ways,
  output logic                 clean_ready,

  // dirty-bit queue
  output logic [7:0]           pick_set,
  input  logic [3:0]           pick_ways,
  output logic                 block_valid,
  output logic [7:0]           block_set,
  output logic [1:0]           block_way,
  output logic                 fold_enable,
  input  logic                 fold_dirty,
  input  logic                 dirty_force,

  // halt array
  output logic [3:0]           invalidate_ways,
  output logic [7:0]           invalidate_set,
  input  logic [3:0]           invalidate_valid,
  output logic                 fill_enable,
  output logic [7:0]           fill_set,
  output logic [1:0]           fill_way,
  output logic [HALT_BITS-1:0] fill_halt,

  // pseudo-LRU
  output logic [7:0]           victim_set,
  output logic [3:0]           victim_allowed,
  input  logic                 victim_found,
  input  logic [1:0]           victim_way,
  output logic                 fill_touch,

  // maintenance slot
  output logic                 slot_grant,
  output logic                 slot_valid,
  output logic                 slot_tag_read,
  output logic                 slot_tag_clear,
  output logic                 slot_line_read,
  output logic                 slot_refill,
  output logic [7:0]           slot_set,
  output logic [1:0]           slot_way,
  output logic [33:0]          refill_word,

  // tag words in stage T, victim line in stage W
  input  logic [33:0]          t_word [4],
  input  logic [3:0]           t_single,
  input  logic [3:0]           t_double,
  input  logic [127:0]         w_quarter_data [4],

  // store buffer flush
  output logic                 flush_enable,
  output logic [7:0]           flush_set,
  output logic [1:0]           flush_way,
  input  logic                 flush_pending,

  // write-back buffer
  output logic                 push_enable,
  output logic [33:0]          push_line,
  output logic [511:0]         push_data,
  input  logic                 push_ready,
  input  logic                 command_valid,
  input  logic [33:0]          command_line,
  output logic                 command_sent,
  output logic [33:0]          query_line,
  input  logic                 query_unsent,

  // refill buffer
  input  logic                 line_valid,
  input  logic [2:0]           line_id,
  output logic                 line_taken,

  // l2 command channel
  output logic                 l2_req_valid,
  input  logic                 l2_req_ready,
  output logic                 l2_req_write,
  output logic [33:0]          l2_req_line,
  output logic [2:0]           l2_req_id,

  // victim tag error event
  output logic                 event_valid,
  output logic [13:0]          event_info
);

  // miss entries
  logic        e_valid [8];
  logic [33:0] e_line [8];
  logic [1:0]  e_way [8];
  logic        e_victim [8];
  logic        e_done [8];
  logic        e_sent [8];
  logic        e_filled [8];
  logic [1:0]  e_settle [8];

  // victim engine
  localparam logic [3:0] IDLE = 4'd0;
  localparam logic [3:0] REQUEST1 = 4'd1;
  localparam logic [3:0] SLOT1 = 4'd2;
  localparam logic [3:0] READ1 = 4'd3;
  localparam logic [3:0] READ2 = 4'd4;
  localparam logic [3:0] FOLD = 4'd5;
  localparam logic [3:0] FLUSH = 4'd6;
  localparam logic [3:0] REQUEST3 = 4'd7;
  localparam logic [3:0] SLOT3 = 4'd8;
  localparam logic [3:0] READ3 = 4'd9;
  localparam logic [3:0] READ4 = 4'd10;
  localparam logic [3:0] PUSH = 4'd11;

  localparam logic [1:0] JOB_MISS = 2'd0;
  localparam logic [1:0] JOB_SWEEP = 2'd1;
  localparam logic [1:0] JOB_CLEAN = 2'd2;

  logic [3:0]  engine;
  logic [1:0]  job_kind;
  logic [2:0]  job_owner;
  logic [7:0]  job_set;
  logic [1:0]  job_way;
  logic        job_was_valid;
  logic [33:0] job_word;
  logic        job_single;
  logic        job_double;
  logic        job_dirty;
  logic        prefer_sweep;
  logic [2:0]  pick_pointer;

  logic        clean_pending;
  logic [7:0]  clean_pending_set;
  logic [3:0]  clean_pending_ways;
  logic [1:0]  clean_pending_way;
  logic        kill_pending;
  logic [7:0]  kill_set;
  logic [3:0]  kill_ways;

  // clean-up jobs take the lowest way first
  assign clean_pending = clean_pending_ways != 4'd0;

  always_comb begin
    clean_pending_way = 2'd0;
    for (int w = 3; w >= 0; w--) begin
      if (clean_pending_ways[w]) begin
        clean_pending_way = 2'(w);
      end
    end
  end

  // table views for stage W
  logic       refill_go;
  logic [2:0] refill_entry;

  always_comb begin
    for (int m = 0; m < 8; m++) begin
      entry_free[m] = !e_valid[m];
      entry_pending[m] = e_valid[m] & !e_filled[m];
      entry_settle[m] = (e_valid[m] & e_filled[m] & (e_settle[m] != 2'd0)) | (refill_go & (refill_entry == 3'(m)));
      entry_line[m] = e_line[m];
    end
  end

  // ways reserved by entries
  logic [3:0] reserved;

  always_comb begin
    held_ways = 4'd0;
    reserved = 4'd0;
    for (int m = 0; m < 8; m++) begin
      if (e_valid[m] && e_victim[m]) begin
        held_ways[e_way[m]] = 1'b1;
        if (e_line[m][7:0] == pick_set) begin
          reserved[e_way[m]] = 1'b1;
        end
      end
    end
  end

  // candidate chosen a cycle ahead: a clean-up, a sweep line, or a miss entry without a victim
  logic       miss_search_found;
  logic [2:0] miss_search_entry;

  always_comb begin
    logic [2:0] position;
    miss_search_found = 1'b0;
    miss_search_entry = 3'd0;
    for (int k = 7; k >= 0; k--) begin
      position = pick_pointer + 3'(k);
      if (e_valid[position] && !e_victim[position]) begin
        miss_search_found = 1'b1;
        miss_search_entry = position;
      end
    end
  end

  logic       pick_ready;
  logic       candidate_valid;
  logic [1:0] candidate_kind;
  logic [7:0] candidate_set;
  logic [1:0] candidate_way;
  logic [2:0] candidate_entry;
  logic       engine_was_idle;
  logic       picked;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      candidate_valid <= 1'b0;
      candidate_kind <= JOB_MISS;
      engine_was_idle <= 1'b0;
    end else begin
      engine_was_idle <= (engine == IDLE) & !picked;
      if (clean_pending) begin
        candidate_valid <= 1'b1;
        candidate_kind <= JOB_CLEAN;
      end else if (sweep_valid && (prefer_sweep || !miss_search_found)) begin
        candidate_valid <= 1'b1;
        candidate_kind <= JOB_SWEEP;
      end else begin
        candidate_valid <= miss_search_found;
        candidate_kind <= JOB_MISS;
      end
    end
  end

  always_ff @(posedge clk) begin
    candidate_entry <= miss_search_entry;
    if (clean_pending) begin
      candidate_set <= clean_pending_set;
      candidate_way <= clean_pending_way;
    end else if (sweep_valid && (prefer_sweep || !miss_search_found)) begin
      candidate_set <= sweep_set;
      candidate_way <= sweep_way;
    end else begin
      candidate_set <= e_line[miss_search_entry][7:0];
      candidate_way <= 2'd0;
    end
  end

  // pick: the invalidate port peeks the candidate's set; nothing is picked in the cycle after a change
  logic pick_clean;
  logic pick_sweep;
  logic pick_miss;

  assign pick_ready = (engine == IDLE) & engine_was_idle & !kill_pending & candidate_valid;
  assign pick_clean = pick_ready & (candidate_kind == JOB_CLEAN);
  assign pick_sweep = pick_ready & (candidate_kind == JOB_SWEEP);
  assign pick_miss = pick_ready & (candidate_kind == JOB_MISS) & e_valid[candidate_entry] & !e_victim[candidate_entry] & (e_line[candidate_entry][7:0] == candidate_set);
  assign pick_set = candidate_set;
  assign picked = pick_clean | pick_sweep | pick_miss;

  logic [3:0] allowed;
  logic [3:0] allowed_empty;

  assign allowed = alloc_mask & ~reserved & ~pick_ways;
  assign allowed_empty = allowed & ~invalidate_valid;
  assign victim_set = pick_set;
  assign victim_allowed = (allowed_empty != 4'd0) ? allowed_empty : allowed;

  logic sweep_skip;

  assign sweep_skip = pick_sweep & !invalidate_valid[candidate_way];
  assign sweep_done = sweep_skip | ((engine == PUSH) & (job_kind == JOB_SWEEP)) | ((engine == FLUSH) & !flush_pending & (job_kind == JOB_SWEEP) & !job_was_valid);

  // halt invalidate port: slot 1, then an uncorrectable tag, then the peek
  always_comb begin
    if (engine == SLOT1) begin
      invalidate_set = job_set;
      invalidate_ways = 4'd1 << job_way;
    end else if (kill_pending) begin
      invalidate_set = kill_set;
      invalidate_ways = kill_ways;
    end else begin
      invalidate_set = pick_set;
      invalidate_ways = 4'd0;
    end
  end

  assign clean_ready = !clean_pending & !kill_pending;

  // dirty-bit queue view of the job
  assign block_valid = engine != IDLE;
  assign block_set = job_set;
  assign block_way = job_way;
  assign fold_enable = engine == FOLD;

  // victim dirty state
  logic dirty_now;
  logic line_needed;

  assign dirty_now = job_was_valid & job_word[32] & (job_word[33] | fold_dirty) & !job_double;
  assign line_needed = job_was_valid | (job_kind == JOB_CLEAN);

  assign event_valid = (engine == FOLD) & job_was_valid & (job_single | job_double);
  assign event_info = {job_double & job_was_valid & job_word[32] & (job_word[33] | fold_dirty), job_double, 4'd1 << job_way, job_set};

  // store buffer flush
  assign flush_enable = (engine == FOLD) | (engine == FLUSH);
  assign flush_set = job_set;
  assign flush_way = job_way;

  // maintenance slot arbitration: refill, victim engine, forced dirty-bit write
  logic engine_slot;

  assign refill_entry = line_id;
  assign refill_go = line_valid & e_valid[line_id] & e_done[line_id] & !e_filled[line_id];
  assign engine_slot = (engine == REQUEST1) | ((engine == REQUEST3) & (!job_dirty | push_ready)) | ((engine == FLUSH) & flush_pending);
  assign slot_grant = refill_go | engine_slot | dirty_force;

  logic engine_granted;

  assign engine_granted = !refill_go & engine_slot;

  logic [31:0]          refill_code;
  logic [HALT_BITS-1:0] refill_halt;
  logic [HALT_BITS-1:0] slot_halt;

  secded_encode u_encode (
    .tag      (e_line[line_id][33:8]),
    .codeword (refill_code)
  );

  assign refill_halt = e_line[line_id][8 +: HALT_BITS];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_valid <= 1'b0;
      slot_tag_read <= 1'b0;
      slot_tag_clear <= 1'b0;
      slot_line_read <= 1'b0;
      slot_refill <= 1'b0;
    end else begin
      slot_valid <= slot_grant;
      slot_refill <= refill_go;
      slot_tag_read <= engine_granted & (engine == REQUEST1);
      slot_tag_clear <= engine_granted & (engine == REQUEST3);
      slot_line_read <= engine_granted & (engine == REQUEST3) & job_dirty;
    end
  end

  always_ff @(posedge clk) begin
    if (refill_go) begin
      slot_set <= e_line[line_id][7:0];
      slot_way <= e_way[line_id];
      slot_halt <= refill_halt;
      refill_word <= {1'b0, 1'b1, refill_code};
    end else begin
      slot_set <= job_set;
      slot_way <= job_way;
    end
  end

  assign fill_enable = slot_valid & slot_refill;
  assign fill_set = slot_set;
  assign fill_way = slot_way;
  assign fill_halt = slot_halt;
  assign fill_touch = slot_valid & slot_refill;
  assign line_taken = slot_valid & slot_refill;
  assign wake_valid = refill_go;
  assign wake_entry = line_id;

  // read command holds
  logic       hold_all;
  logic       hold_line_valid;
  logic       read_found;
  logic [2:0] read_entry;
  logic [2:0] read_pointer;

  assign hold_all = (engine == SLOT1) | (engine == READ1) | (engine == READ2);
  assign hold_line_valid = job_was_valid & ((engine == FOLD) | (job_dirty & ((engine == FLUSH) | (engine == REQUEST3) | (engine == SLOT3) | (engine == READ3) | (engine == READ4) | (engine == PUSH))));

  logic       read_search_found;
  logic [2:0] read_search_entry;
  logic       read_candidate;

  always_comb begin
    logic [2:0] position;
    read_search_found = 1'b0;
    read_search_entry = 3'd0;
    for (int k = 7; k >= 0; k--) begin
      position = read_pointer + 3'(k);
      if (e_valid[position] && e_victim[position] && !e_sent[position] && !e_filled[position]) begin
        read_search_found = 1'b1;
        read_search_entry = position;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_candidate <= 1'b0;
      read_entry <= 3'd0;
    end else begin
      read_candidate <= read_search_found;
      read_entry <= read_search_entry;
    end
  end

  assign read_found = read_candidate & e_valid[read_entry] & e_victim[read_entry] & !e_sent[read_entry] & !e_filled[read_entry];

  logic [33:0] victim_line;
  logic        read_held;

  assign victim_line = {job_word[25:0], job_set};
  assign query_line = e_line[read_entry];
  assign read_held = hold_all | query_unsent | (hold_line_valid & (victim_line == e_line[read_entry]));

  // command register
  logic load_write;
  logic load_read;

  assign load_write = !l2_req_valid & command_valid;
  assign load_read = !l2_req_valid & !command_valid & read_found & !read_held;
  assign command_sent = l2_req_valid & l2_req_write & l2_req_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      l2_req_valid <= 1'b0;
      l2_req_write <= 1'b0;
      read_pointer <= 3'd0;
    end else begin
      if (l2_req_valid && l2_req_ready) begin
        l2_req_valid <= 1'b0;
      end
      if (load_write) begin
        l2_req_valid <= 1'b1;
        l2_req_write <= 1'b1;
      end
      if (load_read) begin
        l2_req_valid <= 1'b1;
        l2_req_write <= 1'b0;
      end
      if (!l2_req_valid && !command_valid && read_found) begin
        read_pointer <= read_entry + 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load_write) begin
      l2_req_line <= command_line;
      l2_req_id <= 3'd0;
    end else if (load_read) begin
      l2_req_line <= e_line[read_entry];
      l2_req_id <= read_entry;
    end
  end

  // write-back push from the stage W quarter registers
  assign push_enable = (engine == PUSH) & job_dirty;
  assign push_line = victim_line;
  assign push_data = {w_quarter_data[3], w_quarter_data[2], w_quarter_data[1], w_quarter_data[0]};

  // entry table
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int m = 0; m < 8; m++) begin
        e_valid[m] <= 1'b0;
        e_victim[m] <= 1'b0;
        e_done[m] <= 1'b0;
        e_sent[m] <= 1'b0;
        e_filled[m] <= 1'b0;
        e_settle[m] <= 2'd0;
      end
    end else begin
      for (int m = 0; m < 8; m++) begin
        if (e_valid[m] && e_filled[m] && e_settle[m] != 2'd0) begin
          e_settle[m] <= e_settle[m] - 2'd1;
        end
        if (e_valid[m] && e_filled[m] && e_settle[m] == 2'd0 && !bound[m]) begin
          e_valid[m] <= 1'b0;
        end
      end

      if (refill_go) begin
        e_filled[line_id] <= 1'b1;
        e_settle[line_id] <= 2'd3;
      end

      if (load_read) begin
        e_sent[read_entry] <= 1'b1;
      end

      if (pick_miss && victim_found) begin
        e_victim[candidate_entry] <= 1'b1;
        e_way[candidate_entry] <= victim_way;
      end

      if (job_kind == JOB_MISS && ((engine == SLOT3) || (engine == FLUSH && !flush_pending && !line_needed))) begin
        e_done[job_owner] <= 1'b1;
      end

      for (int p = 0; p < 2; p++) begin
        if (allocate[p]) begin
          e_valid[allocate_entry[p]] <= 1'b1;
          e_line[allocate_entry[p]] <= allocate_line[p];
          e_victim[allocate_entry[p]] <= 1'b0;
          e_done[allocate_entry[p]] <= 1'b0;
          e_sent[allocate_entry[p]] <= 1'b0;
          e_filled[allocate_entry[p]] <= 1'b0;
          e_settle[allocate_entry[p]] <= 2'd0;
        end
      end
    end
  end

  // victim engine
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      engine <= IDLE;
      job_kind <= JOB_MISS;
      job_owner <= 3'd0;
      job_set <= 8'd0;
      job_way <= 2'd0;
      job_was_valid <= 1'b0;
      job_dirty <= 1'b0;
      job_single <= 1'b0;
      job_double <= 1'b0;
      prefer_sweep <= 1'b0;
      pick_pointer <= 3'd0;
      clean_pending_ways <= 4'd0;
      kill_pending <= 1'b0;
    end else begin
      if (clean_request) begin
        clean_pending_ways <= clean_ways;
        clean_pending_set <= clean_set;
        kill_pending <= 1'b1;
        kill_set <= clean_set;
        kill_ways <= clean_ways;
      end else if (kill_pending && engine != SLOT1) begin
        kill_pending <= 1'b0;
      end

      case (engine)
        IDLE: begin
          if (pick_clean) begin
            engine <= REQUEST1;
            job_kind <= JOB_CLEAN;
            job_set <= candidate_set;
            job_way <= candidate_way;
            clean_pending_ways[candidate_way] <= 1'b0;
          end else if (pick_sweep && !sweep_skip) begin
            engine <= REQUEST1;
            job_kind <= JOB_SWEEP;
            job_set <= candidate_set;
            job_way <= candidate_way;
            prefer_sweep <= 1'b0;
          end else if (pick_miss && victim_found) begin
            engine <= REQUEST1;
            job_kind <= JOB_MISS;
            job_owner <= candidate_entry;
            job_set <= candidate_set;
            job_way <= victim_way;
            prefer_sweep <= 1'b1;
            pick_pointer <= candidate_entry + 3'd1;
          end else if (pick_miss) begin
            pick_pointer <= candidate_entry + 3'd1;
          end
          job_dirty <= 1'b0;
        end
        REQUEST1: begin
          if (engine_granted) begin
            engine <= SLOT1;
          end
        end
        SLOT1: begin
          job_was_valid <= invalidate_valid[job_way];
          engine <= READ1;
        end
        READ1: begin
          engine <= READ2;
        end
        READ2: begin
          job_word <= t_word[job_way];
          job_single <= t_single[job_way];
          job_double <= t_double[job_way];
          engine <= FOLD;
        end
        FOLD: begin
          job_dirty <= dirty_now;
          engine <= FLUSH;
        end
        FLUSH: begin
          if (!flush_pending) begin
            engine <= line_needed ? REQUEST3 : IDLE;
          end
        end
        REQUEST3: begin
          if (engine_granted) begin
            engine <= SLOT3;
          end
        end
        SLOT3: begin
          engine <= READ3;
        end
        READ3: begin
          engine <= READ4;
        end
        READ4: begin
          engine <= PUSH;
        end
        PUSH: begin
          engine <= IDLE;
        end
        default: begin
          engine <= IDLE;
        end
      endcase
    end
  end

endmodule
