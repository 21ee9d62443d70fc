`timescale 1ns/1ps

module pagosa_l1d_tb;
  import l1d_ref_pkg::*;

  // clocks and resets
  real clk_period = 0.952;
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", clk_period));
    forever #(clk_period / 2.0) clk = ~clk;
  end

  initial begin
    #3.3;
    forever #5.0 pclk = ~pclk;
  end

  // design ports
  logic         scan_en = 1'b0;
  logic         scan_mode = 1'b0;
  logic [7:0]   scan_in = '0;
  logic [7:0]   scan_out;

  logic         core_req0_valid = 1'b0;
  logic         core_req0_ready;
  logic [7:0]   core_req0_id = '0;
  logic         core_req0_op = 1'b0;
  logic [1:0]   core_req0_size = '0;
  logic         core_req0_signed = 1'b0;
  logic [39:0]  core_req0_base = '0;
  logic [11:0]  core_req0_offset = '0;
  logic [63:0]  core_req0_wdata = '0;

  logic         core_req1_valid = 1'b0;
  logic         core_req1_ready;
  logic [7:0]   core_req1_id = '0;
  logic         core_req1_op = 1'b0;
  logic [1:0]   core_req1_size = '0;
  logic         core_req1_signed = 1'b0;
  logic [39:0]  core_req1_base = '0;
  logic [11:0]  core_req1_offset = '0;
  logic [63:0]  core_req1_wdata = '0;

  logic         core_ret0_valid;
  logic [7:0]   core_ret0_id;
  logic [63:0]  core_ret0_data;
  logic         core_ret0_err;
  logic         core_ret1_valid;
  logic [7:0]   core_ret1_id;
  logic [63:0]  core_ret1_data;
  logic         core_ret1_err;

  logic         l2_req_valid;
  logic         l2_req_ready;
  logic         l2_req_write;
  logic [39:6]  l2_req_addr;
  logic [2:0]   l2_req_id;
  logic         l2_wb_valid;
  logic         l2_wb_ready;
  logic [127:0] l2_wb_data;
  logic         l2_rfl_valid;
  logic         l2_rfl_ready;
  logic [127:0] l2_rfl_data;
  logic [2:0]   l2_rfl_id;

  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'b0;
  logic [11:0]  apb_paddr = '0;
  logic [31:0]  apb_pwdata = '0;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;

  pagosa_l1d dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .pclk             (pclk),
    .presetn          (presetn),
    .scan_en          (scan_en),
    .scan_mode        (scan_mode),
    .scan_in          (scan_in),
    .scan_out         (scan_out),
    .core_req0_valid  (core_req0_valid),
    .core_req0_ready  (core_req0_ready),
    .core_req0_id     (core_req0_id),
    .core_req0_op     (core_req0_op),
    .core_req0_size   (core_req0_size),
    .core_req0_signed (core_req0_signed),
    .core_req0_base   (core_req0_base),
    .core_req0_offset (core_req0_offset),
    .core_req0_wdata  (core_req0_wdata),
    .core_req1_valid  (core_req1_valid),
    .core_req1_ready  (core_req1_ready),
    .core_req1_id     (core_req1_id),
    .core_req1_op     (core_req1_op),
    .core_req1_size   (core_req1_size),
    .core_req1_signed (core_req1_signed),
    .core_req1_base   (core_req1_base),
    .core_req1_offset (core_req1_offset),
    .core_req1_wdata  (core_req1_wdata),
    .core_ret0_valid  (core_ret0_valid),
    .core_ret0_id     (core_ret0_id),
    .core_ret0_data   (core_ret0_data),
    .core_ret0_err    (core_ret0_err),
    .core_ret1_valid  (core_ret1_valid),
    .core_ret1_id     (core_ret1_id),
    .core_ret1_data   (core_ret1_data),
    .core_ret1_err    (core_ret1_err),
    .l2_req_valid     (l2_req_valid),
    .l2_req_ready     (l2_req_ready),
    .l2_req_write     (l2_req_write),
    .l2_req_addr      (l2_req_addr),
    .l2_req_id        (l2_req_id),
    .l2_wb_valid      (l2_wb_valid),
    .l2_wb_ready      (l2_wb_ready),
    .l2_wb_data       (l2_wb_data),
    .l2_rfl_valid     (l2_rfl_valid),
    .l2_rfl_ready     (l2_rfl_ready),
    .l2_rfl_data      (l2_rfl_data),
    .l2_rfl_id        (l2_rfl_id),
    .apb_psel         (apb_psel),
    .apb_penable      (apb_penable),
    .apb_pwrite       (apb_pwrite),
    .apb_paddr        (apb_paddr),
    .apb_pwdata       (apb_pwdata),
    .apb_prdata       (apb_prdata),
    .apb_pready       (apb_pready),
    .apb_pslverr      (apb_pslverr)
  );

  l2_model l2 (
    .clk          (clk),
    .rst_n        (rst_n),
    .l2_req_valid (l2_req_valid),
    .l2_req_ready (l2_req_ready),
    .l2_req_write (l2_req_write),
    .l2_req_addr  (l2_req_addr),
    .l2_req_id    (l2_req_id),
    .l2_wb_valid  (l2_wb_valid),
    .l2_wb_ready  (l2_wb_ready),
    .l2_wb_data   (l2_wb_data),
    .l2_rfl_valid (l2_rfl_valid),
    .l2_rfl_ready (l2_rfl_ready),
    .l2_rfl_data  (l2_rfl_data),
    .l2_rfl_id    (l2_rfl_id)
  );

  // requests as the tests ask for them
  typedef struct packed {
    bit        store;
    bit [1:0]  size;
    bit        sign;
    bit [39:0] address;
    bit [63:0] wdata;
    bit [15:0] mark;
  } op_t;

  typedef struct packed {
    bit  valid0;
    op_t op0;
    bit  valid1;
    op_t op1;
  } slot_t;

  // one record for each accepted access
  typedef struct packed {
    bit [63:0] seq;
    bit [63:0] accepted;
    bit [63:0] issue;
    bit [63:0] returned_at;
    bit [63:0] expected;
    bit [63:0] data;
    bit [63:0] set_epoch;
    op_t       op;
    bit [7:0]  id;
    bit        port;
    bit        returned;
    bit        dropped;
    bit        candidate;
    bit        potential_miss;
    bit        err;
  } access_t;

  access_t accesses [longint];
  longint  live [longint];
  longint  mark_seq [int];
  longint  model_queue [$];
  longint  next_seq = 1;
  longint  cycle = 0;

  // ids
  bit      id_live [256];
  longint  id_seq [256];
  int      id_free [$];

  // stimulus
  slot_t   slots [$];
  bit      present0 = 1'b0;
  bit      present1 = 1'b0;
  op_t     shown0;
  op_t     shown1;
  longint  accepted_count = 0;
  longint  last_return = 0;

  // evidence that a line is present: set by a return when no line of its set was read or written back
  // since the access was accepted, because only a miss evicts, and every miss reads its line before it returns
  bit [63:0] resident_mark [line_t];
  bit [63:0] dirty_mark [line_t];
  longint  dirty_at [line_t];
  int      set_epoch [256];
  int      global_epoch = 0;
  line_t   last_read_line [256];
  int      potential_count = 0;
  longint  last_potential_return = 0;
  bit      evidence_blocked = 1'b0;
  longint  disturb_until = 0;
  longint  last_disturb = 0;
  longint  last_clean_store = 0;

  // l2 activity seen at the ports
  longint  last_l2_busy = 0;
  line_t   reads_out [$];
  int      refill_beats = 0;
  longint  busy_cycle [$];
  bit      busy_single [$];
  line_t   busy_line [$];
  longint  rfl_ready_low_since = 0;
  bit      last_beat_completed_line = 1'b0;

  // double faults that may set err
  bit [39:0] fault_address [$];
  int        fault_index [$];
  bit        fault_active [$];
  bit        fault_double [$];

  // figures
  int      checked_loads = 0;
  int      max_latency = 0;
  longint  window_first = -1;
  longint  window_last = -1;
  longint  window_count = 0;
  bit      window_open = 1'b0;

  // reset tracking
  bit      clk_in_reset = 1'b1;
  longint  release_edge = 0;
  bit      release_checked = 1'b1;
  bit      ready_seen = 1'b0;

  string   test_name = "random";
  int unsigned seed = 1;
  longint  cycle_limit = 400000;

  function automatic bit [63:0] current_mark(line_t line);
    return {global_epoch[31:0], set_epoch[line[7:0]]};
  endfunction

  function automatic bit resident(line_t line);
    return resident_mark.exists(line) && resident_mark[line] == current_mark(line);
  endfunction

  function automatic bit dirty_settled(line_t line);
    return resident(line) && dirty_mark.exists(line) && dirty_mark[line] == current_mark(line) &&
           dirty_at[line] + 12 <= cycle;
  endfunction

  function automatic void forget_all_lines();
    global_epoch++;
  endfunction

  function automatic void disturb(int cycles);
    last_disturb = cycle;
    if (cycle + cycles > disturb_until) disturb_until = cycle + cycles;
  endfunction

  function automatic bit share_set(op_t a, op_t b);
    return set_of(a.address) == set_of(b.address);
  endfunction

  function automatic bit pairs(op_t a, op_t b);
    return share_set(a, b) && quarter_of(a.address) != quarter_of(b.address);
  endfunction

  function automatic void stop_if_failing();
    if (failures >= 20) begin
      $display("BENCH FAIL %0d failures, run stopped", failures);
      $finish;
    end
  endfunction

  // stage A as the specification orders it, with no stall: the two oldest waiting
  // requests enter together when they share a set and use different quarters
  function automatic void model_stage_a();
    longint first;
    if (model_queue.size() == 0) return;
    first = model_queue.pop_front();
    if (accesses.exists(first)) accesses[first].issue = cycle;
    if (model_queue.size() > 0 && accesses.exists(model_queue[0]) && accesses.exists(first)) begin
      if (pairs(accesses[first].op, accesses[model_queue[0]].op)) begin
        accesses[model_queue[0]].issue = cycle;
        void'(model_queue.pop_front());
      end
    end
  endfunction

  function automatic bit err_allowed(op_t op);
    for (int i = 0; i < fault_address.size(); i++) begin
      if (fault_active[i] && fault_double[i] && set_of(fault_address[i]) == set_of(op.address) &&
          fault_address[i][15:14] == op.address[15:14]) return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic void accept(bit port, op_t op, bit [7:0] id);
    access_t entry;
    line_t line;
    line = line_of(op.address);
    entry = '0;
    entry.seq = next_seq;
    entry.accepted = cycle;
    entry.op = op;
    entry.id = id;
    entry.port = port;
    if (op.store) begin
      golden_store(op.address, op.size, op.wdata);
      entry.expected = '0;
      if (!dirty_settled(line)) last_clean_store = cycle;
    end else begin
      entry.expected = golden_load(op.address, op.size, op.sign);
    end
    if (!resident(line)) begin
      entry.potential_miss = 1'b1;
      potential_count++;
    end
    entry.set_epoch = set_epoch[line[7:0]];
    entry.candidate = !op.store && !entry.potential_miss && !evidence_blocked &&
                      cycle > disturb_until && last_disturb + 20 <= cycle &&
                      last_l2_busy + 40 <= cycle && potential_count == 0 &&
                      last_potential_return + 8 <= cycle && last_clean_store + 20 <= cycle;
    accesses[next_seq] = entry;
    live[next_seq] = next_seq;
    id_seq[id] = next_seq;
    if (op.mark != 0) mark_seq[int'(op.mark)] = next_seq;
    model_queue.push_back(next_seq);
    next_seq++;
    accepted_count++;
    if (window_open) begin
      if (window_first < 0) window_first = cycle;
      window_last = cycle;
      window_count++;
    end
  endfunction

  // a late load is excused when anything that the specification lets steal or replay
  // its stage A cycle was near it; the result names the cause
  int excuse_counts [5] = '{default: 0};

  function automatic int excuse(access_t entry);
    line_t line;
    line = line_of(entry.op.address);
    for (int i = busy_cycle.size() - 1; i >= 0; i--) begin
      if (busy_cycle[i] < longint'(entry.accepted) - 40) break;
      if (!busy_single[i] || busy_line[i] != line) return 1;
    end
    if (last_disturb + 20 >= longint'(entry.accepted) || disturb_until >= longint'(entry.accepted)) return 2;
    if (last_clean_store + 20 >= longint'(entry.accepted)) return 3;
    for (longint s = longint'(entry.seq) - 1; s > longint'(entry.seq) - 64 && s > 0; s--) begin
      if (accesses.exists(s) && !accesses[s].dropped) begin
        if (!accesses[s].returned) return 4;
        if (accesses[s].returned_at > accesses[s].issue + 4) return 4;
      end
    end
    return 0;
  endfunction

  function automatic bit line_changes(line_t line);
    bit [511:0] value;
    value = l2_read(line);
    for (int i = 0; i < 8; i++) if (golden_dword({line, i[2:0]}) != value[64*i +: 64]) return 1'b1;
    return 1'b0;
  endfunction

  function automatic void complete(bit port, bit [7:0] id, logic [63:0] data, logic err);
    longint seq;
    access_t entry;
    line_t line;
    int latency;
    if (!id_live[id]) begin
      fail($sformatf("return on port %0d with id %0d, which has no access outstanding", port, id));
      return;
    end
    seq = id_seq[id];
    entry = accesses[seq];
    line = line_of(entry.op.address);

    foreach (live[s]) begin
      if (s < seq && line_of(accesses[s].op.address) == line)
        fail($sformatf("id %0d (%s %h) returned before the older access id %0d to the same line",
                       id, entry.op.store ? "store" : "load", entry.op.address, accesses[s].id));
    end

    if (err === 1'bx) fail($sformatf("id %0d returned with err unknown", id));
    if (err === 1'b1) begin
      if (!err_allowed(entry.op)) begin
        fail($sformatf("id %0d (%s %h) returned err with no uncorrectable error in a way its lookup enables",
                       id, entry.op.store ? "store" : "load", entry.op.address));
      end else begin
        for (int i = 0; i < fault_address.size(); i++) begin
          if (fault_active[i] && fault_double[i] && set_of(fault_address[i]) == set_of(entry.op.address) &&
              fault_address[i][15:14] == entry.op.address[15:14]) begin
            if (line_changes(line_of(fault_address[i]))) begin
              foreach (live[s]) begin
                if (s != seq && line_of(accesses[s].op.address) == line_of(fault_address[i]) && !accesses[s].op.store)
                  fail("bench limit: a dirty line lost to an uncorrectable error with loads of it in flight");
              end
            end
            golden_lose_line(line_of(fault_address[i]));
          end
        end
        if (entry.op.store) golden_store(entry.op.address, entry.op.size, entry.op.wdata);
        else entry.expected = golden_load(entry.op.address, entry.op.size, entry.op.sign);
      end
      set_epoch[line[7:0]]++;
    end

    if (data !== entry.expected)
      fail($sformatf("id %0d %s %h size %0d%s: data %h, expected %h", id,
                     entry.op.store ? "store" : "load", entry.op.address, entry.op.size,
                     entry.op.sign ? " signed" : "", data, entry.expected));

    entry.returned = 1'b1;
    entry.returned_at = cycle;
    entry.data = data;
    entry.err = err === 1'b1;
    latency = int'(cycle - longint'(entry.accepted));

    if (entry.candidate && entry.issue == entry.accepted + 1) begin
      int cause;
      cause = latency > 5 ? excuse(entry) : 0;
      excuse_counts[cause]++;
      if (cause == 0) begin
        checked_loads++;
        if (latency > max_latency) max_latency = latency;
        if (latency > 5)
          fail($sformatf("load id %0d %h hit without bank conflict and returned %0d cycles after its request",
                         id, entry.op.address, latency));
      end
    end

    if (entry.potential_miss) begin
      potential_count--;
      last_potential_return = cycle;
    end
    // no line of the set was read or written back since the access was accepted, except its own fill
    if (err !== 1'b1 && !evidence_blocked &&
        (longint'(entry.set_epoch) == set_epoch[line[7:0]] ||
         (longint'(entry.set_epoch) + 1 == set_epoch[line[7:0]] && last_read_line[line[7:0]] == line))) begin
      resident_mark[line] = current_mark(line);
      if (entry.op.store && !(dirty_mark.exists(line) && dirty_mark[line] == current_mark(line))) begin
        dirty_mark[line] = current_mark(line);
        dirty_at[line] = cycle;
      end
    end
    if (entry.op.store) store_since_writeback[line] = 1'b1;

    accesses[seq] = entry;
    live.delete(seq);
    id_live[id] = 1'b0;
    id_free.push_back(int'(id));
    last_return = cycle;
  endfunction

  // accesses in flight are dropped by a clk reset
  function automatic void drop_all();
    foreach (live[s]) begin
      accesses[s].dropped = 1'b1;
      if (accesses[s].potential_miss) potential_count--;
      id_live[accesses[s].id] = 1'b0;
      id_free.push_back(int'(accesses[s].id));
    end
    live.delete();
    model_queue.delete();
    potential_count = 0;
    forget_all_lines();
    store_since_writeback.delete();
    reads_out.delete();
    refill_beats = 0;
    last_beat_completed_line = 1'b0;
    for (int i = 0; i < fault_active.size(); i++) fault_active[i] = 1'b0;
  endfunction

  function automatic void check_known();
    if ($isunknown({core_req0_ready, core_req1_ready, core_ret0_valid, core_ret1_valid,
                    l2_req_valid, l2_wb_valid, l2_rfl_ready}))
      fail("a ready or valid output is unknown");
    if (core_ret0_valid === 1'b1 && $isunknown({core_ret0_id, core_ret0_err})) fail("return 0 carries an unknown id or err");
    if (core_ret1_valid === 1'b1 && $isunknown({core_ret1_id, core_ret1_err})) fail("return 1 carries an unknown id or err");
    if (l2_req_valid === 1'b1 && $isunknown({l2_req_write, l2_req_addr, l2_req_id})) fail("l2 command is unknown");
    if (l2_wb_valid === 1'b1 && $isunknown(l2_wb_data)) fail("write-back beat is unknown");
  endfunction

  function automatic void check_reset_outputs(string when);
    if (core_req0_ready !== 1'b0 || core_req1_ready !== 1'b0 || core_ret0_valid !== 1'b0 ||
        core_ret1_valid !== 1'b0 || l2_req_valid !== 1'b0 || l2_wb_valid !== 1'b0 || l2_rfl_ready !== 1'b0)
      fail($sformatf("a ready or valid output is not low %s rst_n is low", when));
  endfunction

  function automatic void watch_l2();
    bit busy;
    bit single;
    line_t line;
    if (l2_req_valid && l2_req_ready) begin
      set_epoch[l2_req_addr[13:6]]++;
      if (!l2_req_write) begin
        reads_out.push_back(l2_req_addr);
        last_read_line[l2_req_addr[13:6]] = l2_req_addr;
      end else begin
        last_read_line[l2_req_addr[13:6]] = '1;
      end
    end
    if (l2_rfl_valid && l2_rfl_ready) begin
      refill_beats++;
      last_beat_completed_line = 1'b0;
      if (refill_beats == 4) begin
        refill_beats = 0;
        last_beat_completed_line = 1'b1;
        if (reads_out.size() > 0) void'(reads_out.pop_front());
      end
    end

    // the line buffer is full only after the fourth beat of a line
    if (!l2_rfl_ready && !last_beat_completed_line && cycle > release_edge + 4)
      fail("l2_rfl_ready is low while the refill line buffer holds no complete line");

    busy = l2_req_valid || l2_wb_valid || l2_rfl_valid || reads_out.size() > 0 || l2_beats_owed > 0;
    if (!busy) return;
    last_l2_busy = cycle;
    single = !l2_wb_valid && l2_beats_owed == 0 && (reads_out.size() > 0 || l2_req_valid);
    line = reads_out.size() > 0 ? reads_out[0] : line_t'(l2_req_addr);
    foreach (reads_out[i]) if (reads_out[i] != line) single = 1'b0;
    if (l2_req_valid && (l2_req_write || l2_req_addr != line)) single = 1'b0;
    busy_cycle.push_back(cycle);
    busy_single.push_back(single);
    busy_line.push_back(line);
    if (busy_cycle.size() > 512) begin
      void'(busy_cycle.pop_front());
      void'(busy_single.pop_front());
      void'(busy_line.pop_front());
    end
  endfunction

  function automatic void take_returns();
    bit first_port;
    if (core_ret0_valid && core_ret1_valid && core_ret0_id == core_ret1_id)
      fail($sformatf("both return ports carry id %0d in one cycle", core_ret0_id));
    if (core_ret0_valid && core_ret1_valid && id_live[core_ret0_id] && id_live[core_ret1_id]) begin
      longint seq0;
      longint seq1;
      seq0 = id_seq[core_ret0_id];
      seq1 = id_seq[core_ret1_id];
      if (line_of(accesses[seq0].op.address) == line_of(accesses[seq1].op.address) && seq1 < seq0)
        fail("two returns to one line in one cycle with the older on port 1");
      if (seq1 < seq0) begin
        complete(1'b1, core_ret1_id, core_ret1_data, core_ret1_err);
        complete(1'b0, core_ret0_id, core_ret0_data, core_ret0_err);
        return;
      end
    end
    if (core_ret0_valid) complete(1'b0, core_ret0_id, core_ret0_data, core_ret0_err);
    if (core_ret1_valid) complete(1'b1, core_ret1_id, core_ret1_data, core_ret1_err);
  endfunction

  function automatic void take_requests();
    bit taken0;
    bit taken1;
    taken0 = present0 && core_req0_ready;
    taken1 = present1 && core_req1_ready;
    if (taken0) begin
      accept(1'b0, shown0, core_req0_id);
      present0 = 1'b0;
    end
    if (taken1) begin
      accept(1'b1, shown1, core_req1_id);
      present1 = 1'b0;
    end
    // the latency rule needs the partner to share the set and use another quarter
    if (taken0 && taken1 && !pairs(shown0, shown1)) begin
      accesses[next_seq - 1].candidate = 1'b0;
      accesses[next_seq - 2].candidate = 1'b0;
    end
  endfunction

  function automatic void split_address(op_t op, output bit [39:0] base, output bit [11:0] offset);
    bit [39:0] extended;
    offset = random_below(4) == 0 ? 12'd0 : 12'(random64());
    extended = {{28{offset[11]}}, offset};
    base = op.address - extended;
    // bits below the size are ignored, so some requests carry them set
    if (random_below(4) == 0) base = base + 40'(random_below(1 << op.size));
  endfunction

  // requests are worked out at the edge and reach the ports a little later,
  // so that no flop on a gated clock in the design can see them at that edge
  typedef struct packed {
    bit        valid;
    bit [7:0]  id;
    bit        op;
    bit [1:0]  size;
    bit        sign;
    bit [39:0] base;
    bit [11:0] offset;
    bit [63:0] wdata;
  } port_drive_t;

  port_drive_t drive0 = '0;
  port_drive_t drive1 = '0;

  always @(posedge clk) begin
    #0.1;
    core_req0_valid = drive0.valid;
    core_req0_id = drive0.id;
    core_req0_op = drive0.op;
    core_req0_size = drive0.size;
    core_req0_signed = drive0.sign;
    core_req0_base = drive0.base;
    core_req0_offset = drive0.offset;
    core_req0_wdata = drive0.wdata;
    core_req1_valid = drive1.valid;
    core_req1_id = drive1.id;
    core_req1_op = drive1.op;
    core_req1_size = drive1.size;
    core_req1_signed = drive1.sign;
    core_req1_base = drive1.base;
    core_req1_offset = drive1.offset;
    core_req1_wdata = drive1.wdata;
  end

  function automatic void show(bit port, op_t op);
    port_drive_t drive;
    int id;
    id = id_free.pop_front();
    id_live[id] = 1'b1;
    drive.valid = 1'b1;
    drive.id = 8'(id);
    drive.op = op.store;
    drive.size = op.size;
    drive.sign = op.sign;
    split_address(op, drive.base, drive.offset);
    drive.wdata = op.store ? op.wdata : random64();
    if (port == 1'b0) begin
      shown0 = op;
      present0 = 1'b1;
      drive0 = drive;
    end else begin
      shown1 = op;
      present1 = 1'b1;
      drive1 = drive;
    end
  endfunction

  function automatic void drive_requests();
    slot_t slot;
    if (!present0) drive0.valid = 1'b0;
    if (!present1) drive1.valid = 1'b0;
    if (present0 || present1) return;
    if (slots.size() == 0 || id_free.size() < 2) return;
    slot = slots.pop_front();
    if (slot.valid0) show(1'b0, slot.op0);
    if (slot.valid1) show(1'b1, slot.op1);
  endfunction

  // one process samples every port at the edge, then drives the next requests
  always @(posedge clk) begin
    cycle++;
    now_cycle = cycle;
    if (cycle > cycle_limit) begin
      fail($sformatf("watchdog: run passed %0d cycles", cycle_limit));
      $display("BENCH FAIL watchdog");
      $finish;
    end
    if (!rst_n) begin
      if (cycle > 3) check_reset_outputs("while");
      if (!clk_in_reset) drop_all();
      clk_in_reset = 1'b1;
      ready_seen = 1'b0;
      stop_if_failing();
    end else begin
      if (clk_in_reset) begin
        clk_in_reset = 1'b0;
        release_edge = cycle;
        release_checked = 1'b0;
        golden_from_l2();
      end
      if (!release_checked) begin
        // ready rises in the cycle after the second or third edge that follows the release
        if (cycle <= release_edge + 1 && core_req0_ready)
          fail("ready is high before the synchronized reset can have been released");
        if (core_req0_ready) ready_seen = 1'b1;
        if (cycle == release_edge + 3) begin
          if (!ready_seen) fail("ready did not rise by the third edge after rst_n rose");
          release_checked = 1'b1;
        end
      end
      if (core_req0_ready !== core_req1_ready) fail("core_req0_ready and core_req1_ready differ");
      if (cycle > release_edge + 2) check_known();
      model_stage_a();
      take_returns();
      take_requests();
      watch_l2();
      if (live.size() == 0) last_return = cycle;
      if (live.size() > 0 && cycle - last_return > 4000) begin
        fail($sformatf("no return for 4000 cycles with %0d accesses outstanding", live.size()));
        $display("BENCH FAIL hang");
        $finish;
      end
      stop_if_failing();
    end
    drive_requests();
  end

  // the gate on each ready and valid acts as the reset asserts
  always @(negedge rst_n) begin
    #0.05;
    if (!rst_n) check_reset_outputs("just after");
  end

  // pready is high except while the pclk domain is in reset, and pslverr is always 0
  int pclk_since_release = 0;

  always @(posedge pclk) begin
    if (!presetn) begin
      pclk_since_release = 0;
    end else begin
      if (pclk_since_release < 100) pclk_since_release++;
      if (pclk_since_release > 3 && apb_pready !== 1'b1) fail("apb_pready is low with presetn high for three pclk edges");
      if (pclk_since_release > 3 && apb_pslverr !== 1'b0) fail("apb_pslverr is not 0");
    end
  end

  // apb master
  bit [31:0] way_enable_expect = 32'hF;

  // called at or just after a pclk edge; drives 1 ns later and returns 1 ns after the last edge
  task automatic apb_transfer(input bit write, input bit [11:0] address, input bit [31:0] wdata,
                              output bit [31:0] rdata);
    int waits;
    #1.0;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = wdata;
    @(posedge pclk);
    #1.0;
    apb_penable = 1'b1;
    waits = 0;
    do begin
      @(posedge pclk);
      waits++;
    end while (apb_pready !== 1'b1 && waits < 8);
    if (apb_pready !== 1'b1) fail($sformatf("apb transfer at %h saw no pready", address));
    if (apb_pslverr !== 1'b0) fail($sformatf("apb transfer at %h returned pslverr", address));
    rdata = apb_prdata;
    #1.0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic apb_write(input bit [11:0] address, input bit [31:0] data);
    bit [31:0] unused;
    @(posedge pclk);
    apb_transfer(1'b1, address, data, unused);
  endtask

  task automatic apb_read(input bit [11:0] address, output bit [31:0] data);
    @(posedge pclk);
    apb_transfer(1'b0, address, '0, data);
  endtask

  task automatic apb_expect(input bit [11:0] address, input bit [31:0] expected, input bit [31:0] mask,
                            input string what);
    bit [31:0] data;
    apb_read(address, data);
    if ((data & mask) !== (expected & mask))
      fail($sformatf("%s: register %h reads %h, expected %h", what, address, data, expected));
  endtask

  // a write to WAY_ENABLE sets STATUS[4] at once, so the next transfer sees it
  task automatic write_mask(input bit [31:0] value);
    bit [31:0] data;
    bit [31:0] unused;
    way_enable_expect = value[3:0] == 4'd0 ? 32'h1 : {28'd0, value[3:0]};
    evidence_blocked = 1'b1;
    forget_all_lines();
    disturb(100);
    @(posedge pclk);
    apb_transfer(1'b1, 12'h000, value, unused);
    apb_transfer(1'b0, 12'h004, '0, data);
    if (data[4] !== 1'b1) fail($sformatf("STATUS reads %h right after a WAY_ENABLE write, without [4] set", data));
    apb_expect(12'h000, way_enable_expect, 32'hFFFF_FFFF, "WAY_ENABLE after a write");
  endtask

  task automatic wait_mask_applied(input int limit_reads = 2000);
    bit [31:0] data;
    int reads;
    reads = 0;
    do begin
      apb_read(12'h004, data);
      reads++;
    end while ((data[4] !== 1'b0 || data[3:0] !== way_enable_expect[3:0]) && reads < limit_reads);
    if (data[4] !== 1'b0 || data[3:0] !== way_enable_expect[3:0])
      fail($sformatf("STATUS reads %h after %0d reads, mask %h not acknowledged", data, reads, way_enable_expect));
    if (data[31:6] !== '0) fail($sformatf("STATUS reads %h with bits outside its fields set", data));
    repeat (20) @(posedge clk);
    forget_all_lines();
    disturb(40);
    evidence_blocked = 1'b0;
  endtask

  task automatic set_mask(input bit [31:0] value);
    write_mask(value);
    wait_mask_applied();
  endtask

  // request helpers
  function automatic op_t load_op(bit [39:0] address, bit [1:0] size = 2'd3, bit sign = 1'b0, int mark = 0);
    op_t op;
    op = '0;
    op.address = aligned(address, size);
    op.size = size;
    op.sign = sign;
    op.mark = 16'(mark);
    return op;
  endfunction

  function automatic op_t store_op(bit [39:0] address, bit [1:0] size, bit [63:0] data, int mark = 0);
    op_t op;
    op = '0;
    op.store = 1'b1;
    op.address = aligned(address, size);
    op.size = size;
    op.wdata = data;
    op.mark = 16'(mark);
    return op;
  endfunction

  function automatic op_t random_op(bit [39:0] line_address, int store_percent);
    bit [39:0] address;
    bit [1:0] size;
    address = line_address + 40'(random_below(64));
    size = 2'(random_below(4));
    if (chance(store_percent)) return store_op(address, size, random64());
    return load_op(address, size, chance(50));
  endfunction

  function automatic bit [39:0] line_address(bit [25:0] tag, bit [7:0] set_index);
    return {tag, set_index, 6'd0};
  endfunction

  function automatic bit [39:0] with_quarter(bit [39:0] line, int quarter, int dword = 0);
    return {line[39:6], 2'(quarter), 1'(dword), 3'd0};
  endfunction

  task automatic push(bit valid0, op_t op0, bit valid1 = 1'b0, op_t op1 = '0);
    slot_t slot;
    slot.valid0 = valid0;
    slot.op0 = op0;
    slot.valid1 = valid1;
    slot.op1 = op1;
    slots.push_back(slot);
  endtask

  task automatic push_idle(int cycles);
    for (int i = 0; i < cycles; i++) push(1'b0, '0);
  endtask

  task automatic wait_slots();
    while (slots.size() > 0 || present0 || present1) @(posedge clk);
  endtask

  task automatic wait_quiet(int settle = 40);
    int quiet;
    longint start;
    start = cycle;
    wait_slots();
    quiet = 0;
    while (quiet < settle) begin
      @(posedge clk);
      if (live.size() == 0 && !l2_req_valid && !l2_wb_valid && !l2_rfl_valid &&
          l2_reads_outstanding == 0 && l2_beats_owed == 0) quiet++;
      else quiet = 0;
      if (cycle - start > 60000) begin
        fail($sformatf("no quiet state within 60000 cycles, %0d accesses outstanding", live.size()));
        return;
      end
    end
  endtask

  // push at most a few slots ahead, so that tests can see the design's progress
  task automatic push_paced(bit valid0, op_t op0, bit valid1 = 1'b0, op_t op1 = '0);
    while (slots.size() > 8) @(posedge clk);
    push(valid0, op0, valid1, op1);
  endtask

  function automatic access_t result(int mark);
    if (!mark_seq.exists(mark)) begin
      fail($sformatf("bench: access marked %0d was never accepted", mark));
      return '0;
    end
    return accesses[mark_seq[mark]];
  endfunction

  // faults through the tag macro models
  task automatic inject(bit [39:0] address, bit [31:0] flip, output int index);
    int bits;
    bits = $countones(flip);
    index = tb_inject_pkg::add_fault(set_of(address), address[39:14], flip);
    fault_address.push_back(address);
    fault_index.push_back(index);
    fault_active.push_back(1'b1);
    fault_double.push_back(bits >= 2);
    disturb(400);
    repeat (2) @(posedge clk);
    if (tb_inject_pkg::fault_hits[index] != 1)
      fail($sformatf("fault on line %h found %0d tag words holding the line", address, tb_inject_pkg::fault_hits[index]));
  endtask

  task automatic touch(bit [39:0] address);
    push(1'b1, load_op(with_quarter(address, 0)));
    wait_quiet(20);
  endtask

  function automatic bit [31:0] random_bits(int count);
    bit [31:0] flip;
    flip = '0;
    while ($countones(flip) < count) flip[random_below(32)] = 1'b1;
    return flip;
  endfunction

  function automatic void retire_faults();
    for (int i = 0; i < fault_active.size(); i++) fault_active[i] = 1'b0;
  endfunction

  // resets
  task automatic clk_reset(int cycles);
    @(posedge clk);
    #(clk_period * 0.3);
    rst_n = 1'b0;
    repeat (cycles) @(posedge clk);
    #(clk_period * 0.4);
    rst_n = 1'b1;
    disturb(200);
  endtask

  task automatic pclk_reset_assert();
    @(posedge pclk);
    #3.0;
    presetn = 1'b0;
  endtask

  task automatic pclk_reset_release();
    @(posedge pclk);
    #4.0;
    presetn = 1'b1;
    way_enable_expect = 32'hF;
  endtask

  // drain everything, then write the whole cache back and compare the l2 with the golden memory
  task automatic flush_and_compare();
    int mismatches;
    wait_quiet();
    set_mask(32'h1);
    set_mask(32'hE);
    set_mask(32'hF);
    wait_quiet();
    mismatches = 0;
    foreach (golden[dword]) begin
      bit [511:0] value;
      value = l2_read(dword[36:3]);
      if (value[64*dword[2:0] +: 64] !== golden[dword]) begin
        mismatches++;
        if (mismatches <= 5)
          fail($sformatf("after the cache was written back, l2 address %h holds %h, expected %h",
                         {dword, 3'd0}, value[64*dword[2:0] +: 64], golden[dword]));
      end
    end
    if (mismatches > 5) fail($sformatf("%0d doublewords differ in the l2 after write-back", mismatches));
  endtask

  // read every doubleword that the golden memory holds
  task automatic read_back();
    bit [39:0] addresses [$];
    foreach (golden[dword]) addresses.push_back({dword, 3'd0});
    for (int i = 0; i < addresses.size(); i += 2) begin
      if (i + 1 < addresses.size()) push_paced(1'b1, load_op(addresses[i]), 1'b1, load_op(addresses[i + 1]));
      else push_paced(1'b1, load_op(addresses[i]));
    end
    wait_quiet();
  endtask

  // address pools
  bit [39:0] pool [$];

  // lines of one set take tags whose low two bits differ, so their halt bits differ at any width;
  // a step of 0 draws distinct sets at random, set 0xC8 aside for the pclk reset run
  function automatic void make_pool(int sets, int lines_per_set, int set_step, bit [7:0] first_set);
    bit [23:0] upper [8];
    bit taken [256];
    bit [7:0] set_index;
    pool.delete();
    for (int s = 0; s < 256; s++) taken[s] = 1'b0;
    taken[8'hC8] = 1'b1;
    for (int k = 0; k < 8; k++) upper[k] = 24'(random64());
    for (int s = 0; s < sets; s++) begin
      if (set_step == 0) begin
        do set_index = 8'(random_below(256)); while (taken[set_index]);
        taken[set_index] = 1'b1;
      end else begin
        set_index = 8'(first_set + s * set_step);
      end
      for (int k = 0; k < lines_per_set; k++) begin
        bit [25:0] tag;
        tag = {upper[k % 8] ^ 24'(k / 4), 2'(k)};
        pool.push_back(line_address(tag, set_index));
      end
    end
  endfunction

  function automatic bit [39:0] pool_pick();
    return pool[random_below(pool.size())];
  endfunction

  function automatic bit [39:0] pool_pick_in_set(bit [7:0] set_index);
    bit [39:0] found [$];
    foreach (pool[i]) if (set_of(pool[i]) == set_index) found.push_back(pool[i]);
    if (found.size() == 0) return pool_pick();
    return found[random_below(found.size())];
  endfunction

  // random traffic over the pool
  int  mix_store_percent = 40;
  int  mix_pair_percent = 60;
  int  mix_same_quarter_percent = 10;
  int  mix_idle_percent = 10;
  int  mix_single_percent = 10;
  bit  traffic_stop = 1'b0;

  task automatic random_slot();
    bit [39:0] first;
    bit [39:0] second;
    op_t op0;
    op_t op1;
    int choice;
    if (chance(mix_idle_percent)) begin
      push_paced(1'b0, '0);
      return;
    end
    first = pool_pick();
    op0 = random_op(first, mix_store_percent);
    choice = random_below(100);
    if (choice < mix_pair_percent) begin
      second = pool_pick_in_set(set_of(first));
      op1 = random_op(second, mix_store_percent);
      op1.address[5:4] = op0.address[5:4] + 2'(1 + random_below(3));
    end else if (choice < mix_pair_percent + mix_same_quarter_percent) begin
      op1 = random_op(first, mix_store_percent);
      op1.address[5:4] = op0.address[5:4];
    end else begin
      op1 = random_op(pool_pick(), mix_store_percent);
    end
    if (chance(mix_single_percent)) begin
      if (chance(50)) push_paced(1'b1, op0);
      else push_paced(1'b0, '0, 1'b1, op1);
    end else begin
      push_paced(1'b1, op0, 1'b1, op1);
    end
  endtask

  task automatic random_traffic(int count);
    for (int i = 0; i < count && !traffic_stop; i++) random_slot();
  endtask

  task automatic background_traffic();
    traffic_stop = 1'b0;
    fork
      begin
        while (!traffic_stop) random_slot();
      end
    join_none
  endtask

  task automatic stop_traffic();
    traffic_stop = 1'b1;
    wait_quiet();
  endtask

  // hits only, to lines with evidence of being present
  task automatic hit_phase(int count);
    bit [39:0] present_lines [$];
    wait_quiet(60);
    foreach (pool[i]) if (resident(line_of(pool[i]))) present_lines.push_back(pool[i]);
    if (present_lines.size() == 0) return;
    for (int i = 0; i < count; i++) begin
      bit [39:0] first;
      bit [39:0] second;
      op_t op0;
      op_t op1;
      first = present_lines[random_below(present_lines.size())];
      op0 = random_op(first, 0);
      second = first;
      foreach (present_lines[j]) if (set_of(present_lines[j]) == set_of(first) && chance(50)) second = present_lines[j];
      op1 = random_op(second, 0);
      op1.address[5:4] = op0.address[5:4] + 2'(1 + random_below(3));
      op1 = load_op(op1.address, op1.size, op1.sign);
      push_paced(1'b1, op0, 1'b1, op1);
    end
    wait_quiet();
  endtask

  // load and dirty every line of the pool
  task automatic warm_pool(bit dirty);
    foreach (pool[i]) begin
      if (dirty) push_paced(1'b1, load_op(with_quarter(pool[i], 0)), 1'b1, store_op(with_quarter(pool[i], 1), 2'd3, random64()));
      else push_paced(1'b1, load_op(with_quarter(pool[i], 0)), 1'b1, load_op(with_quarter(pool[i], 1)));
    end
    wait_quiet();
  endtask

  `include "pagosa_l1d_tests.svh"

  // run
  initial begin
    int unsigned limit;
    for (int i = 0; i < 256; i++) begin
      id_live[i] = 1'b0;
      id_seq[i] = 0;
      last_read_line[i] = '0;
      set_epoch[i] = 0;
    end
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    if ($value$plusargs("cycles=%d", limit)) cycle_limit = longint'(limit);
    seed_random(seed);
    memory_seed = mix64({32'd0, seed} ^ 64'h00c0_ffee_0000_0000);
    for (int i = 0; i < 256; i++) id_free.push_back(i);
    for (int i = 255; i > 0; i--) begin
      int j;
      int held;
      j = random_below(i + 1);
      held = id_free[i];
      id_free[i] = id_free[j];
      id_free[j] = held;
    end
    tb_inject_pkg::clear_counts();
    $display("run %s seed %0d clk %0.3f ns", test_name, seed, clk_period);

    rst_n = 1'b0;
    presetn = 1'b0;
    #40;
    presetn = 1'b1;
    repeat (4) @(posedge clk);
    #(clk_period * 0.4);
    rst_n = 1'b1;
    repeat (6) @(posedge clk);
    wait_mask_applied();

    case (test_name)
      "workload": test_workload();
      "random":   test_random();
      "evict":    test_evict();
      "order":    test_order();
      "full":     test_full();
      "tagerr":   test_tagerr();
      "mask":     test_mask();
      "reset":    test_reset();
      "preset":   test_preset();
      "apb":      test_apb();
      default:    fail($sformatf("unknown test %s", test_name));
    endcase

    wait_quiet();

    // with no fault placed, no event may be found: a tag word counts only while its halt valid bit is set
    if (tb_inject_pkg::fault_count == 0) begin
      repeat (100) @(posedge clk);
      apb_expect(12'h008, 32'h0, 32'hFFFF_FFFF, "ERR_LOG at the end of a run with no fault placed");
      apb_expect(12'h00C, 32'h0, 32'hFFFF_FFFF, "ERR_MISSED at the end of a run with no fault placed");
    end

    if (checked_loads > 0) $display("FIGURE load_latency %0d", max_latency);
    $display("cycles %0d, accesses %0d, loads held to the latency bound %0d, l2 reads %0d, writes %0d",
             cycle, accepted_count, checked_loads, l2_reads, l2_writes);
    $display("late loads excused by l2 traffic %0d, mask, reset or fault %0d, store to a clean line %0d, older access late %0d",
             excuse_counts[1], excuse_counts[2], excuse_counts[3], excuse_counts[4]);
    if (failures == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d failures", failures);
    $finish;
  end

endmodule
