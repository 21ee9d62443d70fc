  int next_mark = 1;

  function automatic void phase(string name);
    $display("cycle %0d: %s", cycle, name);
  endfunction

  function automatic int new_mark();
    next_mark++;
    return next_mark;
  endfunction

  function automatic void l2_profile(int latency_min, int latency_max, int req_ready, int wb_ready, int rfl_valid);
    l2_latency_min = latency_min;
    l2_latency_max = latency_max;
    l2_req_ready_percent = req_ready;
    l2_wb_ready_percent = wb_ready;
    l2_rfl_valid_percent = rfl_valid;
  endfunction

  // lines at both ends of the address space, reached through a wrapping add
  function automatic void add_edge_lines();
    pool.push_back(line_address(26'd0, 8'd2));
    pool.push_back(line_address(26'h3FF_FFFF, 8'd9));
  endfunction

  function automatic bit [39:0] random_in_quarter(bit [39:0] line, int quarter, bit [1:0] size);
    return aligned(with_quarter(line, quarter) + 40'(random_below(16)), size);
  endfunction

  // accepted accesses per cycle between two marked slots
  function automatic real rate(int first_mark, int last_mark, int accesses_between);
    access_t first;
    access_t last;
    first = result(first_mark);
    last = result(last_mark);
    return real'(accesses_between) / real'(longint'(last.accepted) - longint'(first.accepted) + 1);
  endfunction

  task automatic test_workload();
    bit [7:0] order [64];
    int first_mark;
    int last_mark;
    longint reads_before;
    real start_ns;
    real end_ns;
    int slots_measured;

    l2_profile(4, 12, 100, 100, 100);
    make_pool(64, 4, 0, 8'd0);

    // every line present and dirty, so the window has no miss and no dirty-bit write
    phase("warm-up");
    warm_pool(1'b1);
    for (int pass = 0; pass < 3; pass++) begin
      reads_before = l2_reads;
      foreach (pool[i]) push_paced(1'b1, load_op(with_quarter(pool[i], 2)), 1'b1, store_op(with_quarter(pool[i], 3), 2'd3, random64()));
      wait_quiet(60);
      if (l2_reads == reads_before) break;
    end

    for (int s = 0; s < 64; s++) order[s] = set_of(pool[4 * s]);
    for (int s = 63; s > 0; s--) begin
      int j;
      bit [7:0] held;
      j = random_below(s + 1);
      held = order[s];
      order[s] = order[j];
      order[j] = held;
    end

    // pairs in one set, quarters n and n+1, the store always in quarter n so that
    // a quarter that neither pipe uses holds an entry to drain in every cycle
    phase("measured window");
    slots_measured = 3000;
    reads_before = l2_reads;
    for (int n = 0; n < slots_measured; n++) begin
      bit [7:0] set_index;
      int quarter_a;
      int quarter_b;
      bit [39:0] line_a;
      bit [39:0] line_b;
      op_t store;
      op_t load_a;
      op_t load_b;
      op_t first;
      op_t second;
      bit [1:0] size;
      int mark;
      set_index = order[(n / 2) % 64];
      quarter_a = n % 4;
      quarter_b = (n + 1) % 4;
      line_a = pool_pick_in_set(set_index);
      line_b = pool_pick_in_set(set_index);
      mark = (n == 0 || n == slots_measured - 1) ? new_mark() : 0;
      if (n == 0) first_mark = mark;
      if (n == slots_measured - 1) last_mark = mark;
      size = 2'(random_below(4));
      store = store_op(random_in_quarter(line_a, quarter_a, size), size, random64());
      size = 2'(random_below(4));
      load_a = load_op(random_in_quarter(line_a, quarter_a, size), size, chance(50));
      size = 2'(random_below(4));
      load_b = load_op(random_in_quarter(line_b, quarter_b, size), size, chance(50));
      case (random_below(4))
        0, 1: begin
          first = store;
          second = load_b;
        end
        2: begin
          first = load_b;
          second = store;
        end
        default: begin
          first = load_a;
          second = load_b;
        end
      endcase
      first.mark = 16'(mark);
      push(1'b1, first, 1'b1, second);
    end
    start_ns = $realtime;
    $display("FIGURE workload_start_ns %0.1f", start_ns);
    wait_slots();
    end_ns = $realtime;
    $display("FIGURE workload_end_ns %0.1f", end_ns);
    $display("FIGURE ops_per_cycle %0.3f", rate(first_mark, last_mark, 2 * slots_measured));
    if (l2_reads != reads_before)
      $display("note: %0d line reads in the measured window, so some line was not present", l2_reads - reads_before);
    wait_quiet();

    phase("stores that each need a new entry, on both pipes in every cycle");
    slots_measured = 0;
    for (int i = 0; i < pool.size(); i++) begin
      int mark0;
      int mark1;
      mark0 = i == 32 ? new_mark() : 0;
      mark1 = i == pool.size() - 1 ? new_mark() : 0;
      if (i == 32) first_mark = mark0;
      if (i == pool.size() - 1) last_mark = mark1;
      push(1'b1, store_op(with_quarter(pool[i], 0), 2'd3, random64(), mark0), 1'b1, store_op(with_quarter(pool[i], 1), 2'd3, random64()));
      push(1'b1, store_op(with_quarter(pool[i], 2), 2'd3, random64()), 1'b1, store_op(with_quarter(pool[i], 3), 2'd3, random64(), mark1));
      if (i >= 32) slots_measured += 2;
    end
    wait_slots();
    $display("FIGURE store_stream_per_cycle %0.3f", rate(first_mark, last_mark, 2 * slots_measured));
    wait_quiet();
    read_back();
  endtask

  task automatic test_random();
    case (seed % 3)
      1: begin
        make_pool(16, 6, 0, 8'd0);
        mix_store_percent = 40;
        mix_pair_percent = 60;
        mix_same_quarter_percent = 10;
        l2_profile(4, 20, 80, 80, 80);
      end
      2: begin
        make_pool(32, 8, 0, 8'd0);
        mix_store_percent = 65;
        mix_pair_percent = 40;
        mix_same_quarter_percent = 20;
        mix_idle_percent = 5;
        l2_profile(10, 40, 50, 50, 60);
      end
      default: begin
        make_pool(8, 5, 0, 8'd0);
        mix_store_percent = 30;
        mix_pair_percent = 85;
        mix_same_quarter_percent = 5;
        mix_single_percent = 5;
        l2_profile(1, 6, 100, 100, 100);
      end
    endcase
    add_edge_lines();
    random_traffic(800);
    hit_phase(120);
    random_traffic(800);
    hit_phase(120);
    flush_and_compare();
  endtask

  // victim sequence cases, first with one way so that the victim is known
  task automatic evict_cases(int sets, bit [7:0] first_set, int lines_per_set);
    for (int k = 0; k < sets; k++) begin
      bit [7:0] set_index;
      bit [39:0] victim;
      bit [39:0] other [$];
      int gap;
      set_index = first_set + 8'(k * 3);
      gap = k % 6;
      victim = line_address({24'(random64()), 2'd0}, set_index);
      other.delete();
      for (int j = 1; j < lines_per_set; j++) other.push_back(line_address({24'(random64()), 2'(j)}, set_index));

      // stores to a line while it is evicted
      push(1'b1, load_op(with_quarter(victim, 0)));
      foreach (other[j]) push(1'b1, load_op(with_quarter(other[j], 0)));
      push(1'b1, store_op(with_quarter(victim, 0), 2'd3, random64()));
      push(1'b1, store_op(with_quarter(victim, 1), 2'd3, random64()));
      push(1'b1, load_op(with_quarter(line_address({24'(random64()), 2'd3}, set_index), 2)));
      push_idle(gap);
      push(1'b1, store_op(with_quarter(victim, 2), 2'd3, random64()), 1'b1, store_op(with_quarter(victim, 3), 2'd3, random64()));
      push(1'b1, load_op(with_quarter(victim, 0)), 1'b1, load_op(with_quarter(victim, 2)));
      wait_quiet(20);

      // a miss to the line being evicted, with its stores still buffered
      push(1'b1, store_op(with_quarter(victim, 0), 2'd3, random64()), 1'b1, store_op(with_quarter(victim, 1), 2'd3, random64()));
      push(1'b1, store_op(with_quarter(victim, 2), 2'd3, random64()), 1'b1, store_op(with_quarter(victim, 3), 2'd3, random64()));
      push(1'b1, load_op(with_quarter(line_address({24'(random64()), 2'd1}, set_index), 0)));
      push_idle(gap % 3);
      push(1'b1, load_op(with_quarter(victim, 0)), 1'b1, load_op(with_quarter(victim, 3)));
      wait_quiet(20);

      // a clean victim stored to while the miss that chose it is in W
      push(1'b1, load_op(with_quarter(victim, 1)));
      wait_quiet(20);
      push(1'b1, load_op(with_quarter(line_address({24'(random64()), 2'd2}, set_index), 1)));
      push_idle(gap % 4);
      push(1'b1, store_op(with_quarter(victim, 1), 2'd3, random64()));
      push_idle(30);
      push(1'b1, load_op(with_quarter(victim, 1)));
      wait_quiet(20);
    end
  endtask

  task automatic test_evict();
    l2_profile(2, 10, 90, 90, 90);
    set_mask(32'h1);
    evict_cases(16, 8'd5, 1);

    // a store hits a clean victim just before the miss that chose it reaches W, while loads keep
    // tag macro 0 busy, so that its dirty-bit write is still queued when the victim folds it in
    phase("dirty-bit writes folded into victims");
    make_pool(16, 1, 0, 8'd0);
    warm_pool(1'b0);
    for (int k = 0; k < 32; k++) begin
      bit [39:0] victim;
      victim = line_address({24'(random64()), 2'd2}, set_of(pool[k % 16]) ^ 8'h01);
      push(1'b1, load_op(with_quarter(victim, 0)));
      wait_quiet(20);
      push(1'b1, load_op(with_quarter(line_address(victim[39:14] ^ 26'h5, set_of(victim)), 1)));
      push_idle(k % 3);
      push(1'b1, store_op(with_quarter(victim, 2), 2'(k % 4), random64()));
      for (int n = 0; n < 12; n++) push(1'b1, load_op(with_quarter(pool[n % 16], n % 4)));
      push_idle(20);
      push(1'b1, load_op(with_quarter(victim, 2)));
    end
    wait_quiet();

    phase("first stores to clean lines of one hot way, then evictions of all of them");
    make_pool(64, 1, 0, 8'd0);
    warm_pool(1'b0);
    for (int round = 0; round < 2; round++) begin
      foreach (pool[i]) push(1'b1, store_op(with_quarter(pool[i], round), 2'd3, random64()), 1'b1, load_op(with_quarter(pool[i], round + 2)));
    end
    wait_quiet();
    foreach (pool[i]) push(1'b1, load_op(with_quarter(pool[i] ^ 40'h00_0040_0000, 0)), 1'b1, load_op(with_quarter(pool[i] ^ 40'h00_0040_0000, 1)));
    wait_quiet();
    foreach (pool[i]) push(1'b1, load_op(with_quarter(pool[i], 0)), 1'b1, load_op(with_quarter(pool[i], 1)));
    wait_quiet();

    set_mask(32'hF);
    evict_cases(16, 8'd6, 4);

    // five dirty lines in every set, so that each set and way is filled and chooses a victim once
    phase("every set and way");
    l2_profile(1, 4, 100, 100, 100);
    for (int set_index = 0; set_index < 256; set_index++) begin
      bit [39:0] lines [5];
      for (int k = 0; k < 5; k++) lines[k] = line_address({24'(random64()), 2'(k)}, 8'(set_index));
      push_paced(1'b1, store_op(with_quarter(lines[0], 0), 2'd3, random64()), 1'b1, store_op(with_quarter(lines[1], 1), 2'd3, random64()));
      push_paced(1'b1, store_op(with_quarter(lines[2], 2), 2'd2, random64()), 1'b1, store_op(with_quarter(lines[3], 3), 2'd1, random64()));
      push_paced(1'b1, store_op(with_quarter(lines[4], 1), 2'd0, random64()), 1'b1, load_op(with_quarter(lines[0], 2)));
    end
    wait_quiet();

    // first stores to the lines of one set, spaced so that each dirty-bit write is
    // queued after the one before has gone, then every line is evicted and read again
    phase("first stores to the lines of one set, one after another");
    for (int k = 0; k < 8; k++) begin
      bit [39:0] lines [4];
      bit [7:0] set_index;
      set_index = 8'(random64());
      for (int j = 0; j < 4; j++) lines[j] = line_address({24'(random64()), 2'(j)}, set_index);
      foreach (lines[j]) push(1'b1, load_op(with_quarter(lines[j], 0)));
      wait_quiet(20);
      foreach (lines[j]) begin
        push(1'b1, store_op(with_quarter(lines[j], j), 2'd3, random64()));
        push_idle(j == 2 ? 2 : 16);
      end
      for (int j = 0; j < 8; j++) push(1'b1, load_op(with_quarter(line_address({24'(random64()), 2'(j)}, set_index), 1)));
      foreach (lines[j]) push(1'b1, load_op(with_quarter(lines[j], j)));
      wait_quiet(20);
    end

    phase("pressure with every way on");
    make_pool(6, 7, 0, 8'd0);
    mix_store_percent = 50;
    mix_pair_percent = 50;
    l2_profile(2, 25, 70, 70, 70);
    random_traffic(400);
    flush_and_compare();
  endtask

  task automatic test_order();
    bit [39:0] line;
    bit [39:0] first;
    bit [63:0] value;
    l2_profile(6, 14, 90, 90, 90);

    phase("one absent line requested in three cycles in a row on both pipes");
    for (int k = 0; k < 8; k++) begin
      line = line_address({24'(random64()), 2'(k)}, 8'(16 + k));
      push(1'b1, load_op(with_quarter(line, 0)), 1'b1, load_op(with_quarter(line, 1)));
      push(1'b1, load_op(with_quarter(line, 2)), 1'b1, store_op(with_quarter(line, 3), 2'(k % 4), random64()));
      push(1'b1, store_op(with_quarter(line, 0), 2'd3, random64()), 1'b1, load_op(with_quarter(line, 3), 2'(k % 4), 1'b1));
      push(1'b1, load_op(with_quarter(line, 0)));
      if (k % 2 == 1) wait_quiet(10);
    end
    wait_quiet();

    phase("stores to one quarter on both pipes, present and absent lines");
    for (int k = 0; k < 12; k++) begin
      line = line_address({24'(random64()), 2'(k)}, 8'(40 + k));
      if (k % 2 == 0) begin
        push(1'b1, load_op(with_quarter(line, 3)));
        wait_quiet(10);
      end
      push(1'b1, store_op(with_quarter(line, 1, 0), 2'd3, random64()), 1'b1, store_op(with_quarter(line, 1, 1), 2'd3, random64()));
      push(1'b1, store_op(with_quarter(line, 1, 0) + 40'd2, 2'd1, random64()), 1'b1, store_op(with_quarter(line, 1, 0) + 40'd4, 2'd2, random64()));
      push_idle(k % 4);
      push(1'b1, store_op(with_quarter(line, 1, 1) + 40'd7, 2'd0, random64()), 1'b1, load_op(with_quarter(line, 1, 1)));
      push(1'b1, load_op(with_quarter(line, 1, 0)), 1'b1, load_op(with_quarter(line, 1, 1)));
    end
    wait_quiet();

    phase("a missed load, then a younger store to the same address, then a load");
    for (int k = 0; k < 8; k++) begin
      line = line_address({24'(random64()), 2'(k)}, 8'(70 + k));
      push(1'b1, load_op(with_quarter(line, 2)));
      push_idle(k % 3);
      push(1'b1, store_op(with_quarter(line, 2), 2'd3, random64()));
      push(1'b1, load_op(with_quarter(line, 2)));
      push(1'b1, load_op(with_quarter(line, 2), 2'd2), 1'b1, store_op(with_quarter(line, 2), 2'd2, random64()));
      push(1'b1, load_op(with_quarter(line, 2), 2'd2, 1'b1));
    end
    wait_quiet();

    phase("a split pair, then a store to the younger half's address");
    for (int k = 0; k < 8; k++) begin
      first = line_address({24'(random64()), 2'd0}, 8'(90 + k));
      line = line_address({24'(random64()), 2'd1}, 8'(100 + k));
      if (k >= 4) begin
        push(1'b1, load_op(with_quarter(line, 0)));
        wait_quiet(10);
      end
      push(1'b1, load_op(with_quarter(first, 0)), 1'b1, load_op(with_quarter(line, 0)));
      push(1'b1, store_op(with_quarter(line, 0), 2'd3, random64()));
      push(1'b1, load_op(with_quarter(line, 0)));
    end
    wait_quiet();

    phase("a load or store while a store to its quarter drains");
    for (int gap = 0; gap < 12; gap++) begin
      line = line_address({24'(random64()), 2'(gap)}, 8'(120 + gap));
      push(1'b1, load_op(with_quarter(line, 0)));
      wait_quiet(10);
      push(1'b1, store_op(with_quarter(line, 1), 2'd3, random64()));
      push_idle(gap);
      push(1'b1, load_op(with_quarter(line, 1)));
      push_idle(gap);
      push(1'b1, store_op(with_quarter(line, 1) + 40'd3, 2'd0, random64()));
      push_idle(gap / 2);
      push(1'b1, load_op(with_quarter(line, 1)), 1'b1, load_op(with_quarter(line, 2)));
      push_idle(gap);
      push(1'b1, store_op(with_quarter(line, 1, 1), 2'd2, random64()));
      push_idle(12 - gap);
      push(1'b1, load_op(with_quarter(line, 1, 1)));
      wait_quiet(10);
    end

    // quarter 1 stays in use by both pipes' loads, so the first store's entry cannot drain
    // and the second store merges into a held entry
    phase("a store merging into an entry that cannot drain");
    for (int k = 0; k < 6; k++) begin
      bit [39:0] others [$];
      line = line_address({24'(random64()), 2'd0}, 8'(150 + k));
      for (int j = 0; j < 3; j++) others.push_back(line_address({24'(random64()), 2'(j + 1)}, 8'(160 + 3 * k + j)));
      push(1'b1, load_op(with_quarter(line, 1)));
      foreach (others[j]) push(1'b1, load_op(with_quarter(others[j], 1)));
      wait_quiet(20);
      push(1'b1, store_op(with_quarter(line, 1, k % 2), 2'(k % 3), random64()));
      for (int n = 0; n < 6; n++) push(1'b1, load_op(with_quarter(others[n % 3], 1)), 1'b1, load_op(with_quarter(others[n % 3], 2)));
      push(1'b1, store_op(with_quarter(line, 1, k % 2) + 40'(4 + k % 4), 2'd0, random64()),
           1'b1, load_op(with_quarter(others[0], 2)));
      for (int n = 0; n < 4; n++) push(1'b1, load_op(with_quarter(others[n % 3], 1)), 1'b1, load_op(with_quarter(others[n % 3], 3)));
      push(1'b1, load_op(with_quarter(line, 1, k % 2)), 1'b1, load_op(with_quarter(others[1], 2)));
      for (int n = 0; n < 4; n++) push(1'b1, load_op(with_quarter(others[n % 3], 1)), 1'b1, load_op(with_quarter(others[n % 3], 0)));
      push(1'b1, store_op(with_quarter(line, 1, k % 2) + 40'(2 * (k % 4)), 2'd1, random64()), 1'b1, load_op(with_quarter(others[2], 3)));
      push(1'b1, load_op(with_quarter(others[0], 1)), 1'b1, load_op(with_quarter(line, 1, k % 2), 2'd2, 1'b1));
      push_idle(8);
      push(1'b1, load_op(with_quarter(line, 1, k % 2)));
      wait_quiet(10);
    end

    // two lines of one set hold four entries in quarters 1 and 2, which both pipes keep
    // busy, and every entry takes a merge from each pipe before it can drain
    phase("merges from both pipes into four held entries");
    for (int k = 0; k < 4; k++) begin
      bit [39:0] first_line;
      bit [39:0] second_line;
      first_line = line_address({24'(random64()), 2'd0}, 8'(220 + k));
      second_line = line_address({24'(random64()), 2'd1}, 8'(220 + k));
      push(1'b1, load_op(with_quarter(first_line, 0)), 1'b1, load_op(with_quarter(second_line, 3)));
      wait_quiet(20);
      push(1'b1, store_op(with_quarter(first_line, 1, 0), 2'd2, random64()), 1'b1, store_op(with_quarter(second_line, 2, 1), 2'd2, random64()));
      push(1'b1, store_op(with_quarter(second_line, 1, 1), 2'd2, random64()), 1'b1, store_op(with_quarter(first_line, 2, 0), 2'd2, random64()));
      for (int n = 0; n < 3; n++) push(1'b1, load_op(with_quarter(first_line, 1)), 1'b1, load_op(with_quarter(second_line, 2)));
      push(1'b1, store_op(with_quarter(first_line, 1, 0) + 40'd4, 2'd2, random64()), 1'b1, load_op(with_quarter(second_line, 2)));
      push(1'b1, store_op(with_quarter(second_line, 2, 1) + 40'd4, 2'd2, random64()), 1'b1, load_op(with_quarter(first_line, 1)));
      push(1'b1, store_op(with_quarter(second_line, 1, 1) + 40'd4, 2'd2, random64()), 1'b1, load_op(with_quarter(first_line, 2)));
      push(1'b1, store_op(with_quarter(first_line, 2, 0) + 40'd4, 2'd2, random64()), 1'b1, load_op(with_quarter(second_line, 1)));
      push(1'b1, load_op(with_quarter(first_line, 2)), 1'b1, store_op(with_quarter(first_line, 1, 1), 2'd1, random64()));
      push(1'b1, load_op(with_quarter(first_line, 1)), 1'b1, store_op(with_quarter(second_line, 2, 0), 2'd1, random64()));
      push(1'b1, load_op(with_quarter(second_line, 2)), 1'b1, store_op(with_quarter(second_line, 1, 0) + 40'd2, 2'd1, random64()));
      push(1'b1, load_op(with_quarter(second_line, 1)), 1'b1, store_op(with_quarter(first_line, 2, 1) + 40'd6, 2'd1, random64()));
      for (int n = 0; n < 2; n++) begin
        push(1'b1, load_op(with_quarter(first_line, 1, 0)), 1'b1, load_op(with_quarter(second_line, 2, 1)));
        push(1'b1, load_op(with_quarter(second_line, 1, 1)), 1'b1, load_op(with_quarter(first_line, 2, 0)));
        push(1'b1, load_op(with_quarter(first_line, 1, 1)), 1'b1, load_op(with_quarter(second_line, 2, 0)));
        push(1'b1, load_op(with_quarter(second_line, 1, 0)), 1'b1, load_op(with_quarter(first_line, 2, 1)));
      end
      push_idle(10);
      push(1'b1, load_op(with_quarter(first_line, 1, 0)), 1'b1, load_op(with_quarter(first_line, 2, 0)));
      push(1'b1, load_op(with_quarter(second_line, 1, 1)), 1'b1, load_op(with_quarter(second_line, 2, 1)));
      wait_quiet(10);
    end

    phase("a second store to a quarter at every distance from the first");
    for (int gap = 0; gap < 10; gap++) begin
      line = line_address({24'(random64()), 2'(gap)}, 8'(180 + gap));
      push(1'b1, load_op(with_quarter(line, 2)));
      wait_quiet(10);
      push(1'b1, store_op(with_quarter(line, 2, 0), 2'd3, random64()));
      push_idle(gap);
      if (gap % 2 == 0) push(1'b1, store_op(with_quarter(line, 2, 1), 2'd3, random64()));
      else push(1'b1, load_op(with_quarter(line, 0)), 1'b1, store_op(with_quarter(line, 2, 0) + 40'd6, 2'd1, random64()));
      push_idle(12);
      push(1'b1, load_op(with_quarter(line, 2, 0)), 1'b1, load_op(with_quarter(line, 3)));
      push(1'b1, load_op(with_quarter(line, 2, 1)));
      wait_quiet(10);
    end

    phase("stores and loads of one doubleword at every distance");
    line = line_address(26'h12_3456, 8'd200);
    push(1'b1, load_op(line));
    wait_quiet(10);
    for (int gap = 0; gap < 10; gap++) begin
      value = random64();
      push(1'b1, store_op(line, 2'd3, value));
      push_idle(gap);
      push(1'b1, load_op(line + 40'(gap % 8), 2'd0, 1'b1), 1'b1, load_op(with_quarter(line, 3)));
      push(1'b1, load_op(line + 40'(gap % 4 * 2), 2'd1, gap % 2 == 1));
    end
    wait_quiet();

    make_pool(4, 6, 0, 8'd0);
    mix_store_percent = 50;
    mix_pair_percent = 50;
    mix_same_quarter_percent = 30;
    random_traffic(600);
    hit_phase(100);
    flush_and_compare();
  endtask

  task automatic test_full();
    l2_profile(4, 16, 100, 100, 100);
    make_pool(16, 4, 0, 8'd0);
    warm_pool(1'b1);

    phase("stores to new quarters on both pipes in every cycle fill the store buffer");
    for (int round = 0; round < 2; round++) begin
      foreach (pool[i]) begin
        push(1'b1, store_op(with_quarter(pool[i], 0), 2'd3, random64()), 1'b1, store_op(with_quarter(pool[i], 1), 2'd3, random64()));
        push(1'b1, store_op(with_quarter(pool[i], 2), 2'd3, random64()), 1'b1, store_op(with_quarter(pool[i], 3), 2'd3, random64()));
      end
    end
    wait_quiet();
    read_back();

    // three stores in two slots keep the buffer full, so every entry is written and drained in
    // turn, and a load of one of the last six quarters stored often meets its entry as it drains
    phase("loads of quarters held in a full store buffer, at every distance from their stores");
    begin
      bit [39:0] stored [$];
      for (int n = 0; n < 960; n++) begin
        bit [39:0] line_now;
        bit [39:0] first;
        bit [39:0] second;
        line_now = pool[(n / 2) % pool.size()];
        first = with_quarter(line_now, 2 * (n % 2), n % 3 == 0);
        second = with_quarter(line_now, 2 * (n % 2) + 1, n % 3 == 1);
        if (n % 2 == 1 && stored.size() >= 6) begin
          push(1'b1, store_op(first, 2'd3, random64()), 1'b1, load_op(stored[stored.size() - 1 - random_below(6)]));
        end else begin
          push(1'b1, store_op(first, 2'd3, random64()), 1'b1, store_op(second, 2'd3, random64()));
          stored.push_back(second);
        end
        stored.push_back(first);
      end
    end
    wait_quiet();

    phase("every buffer full: the l2 takes no command and no beat while both pipes present");
    l2_hold_req = 1'b1;
    l2_hold_wb = 1'b1;
    for (int i = 0; i < 40; i++) begin
      bit [39:0] absent;
      absent = line_address({24'(random64()), 2'(i)}, set_of(pool[(4 * i) % pool.size()]));
      push(1'b1, load_op(with_quarter(absent, 0)), 1'b1, store_op(with_quarter(absent, 1), 2'd3, random64()));
      push(1'b1, store_op(with_quarter(pool[i % pool.size()], i % 4), 2'd3, random64()),
           1'b1, store_op(with_quarter(pool[(i + 7) % pool.size()], (i + 1) % 4), 2'd3, random64()));
      push(1'b1, load_op(with_quarter(pool[(i + 3) % pool.size()], 2)), 1'b1, load_op(with_quarter(absent, 3)));
    end
    repeat (600) @(posedge clk);
    if (core_req0_ready) $display("note: ready is still high with the l2 held for 600 cycles");
    l2_hold_req = 1'b0;
    repeat (200) @(posedge clk);
    l2_hold_wb = 1'b0;
    wait_quiet();

    phase("refill beats held back, then slow write-back");
    l2_profile(1, 60, 30, 20, 30);
    mix_store_percent = 60;
    mix_pair_percent = 70;
    mix_idle_percent = 0;
    mix_single_percent = 0;
    make_pool(16, 7, 0, 8'd0);
    random_traffic(400);
    l2_profile(4, 16, 100, 100, 100);
    read_back();
    flush_and_compare();
  endtask

  // error log helpers
  task automatic expect_log(bit [7:0] set_index, bit [3:0] ways, bit uncorrectable, bit lost, int missed,
                            string what);
    bit [31:0] data;
    int reads;
    reads = 0;
    do begin
      apb_read(12'h008, data);
      reads++;
    end while (data[31] !== 1'b1 && reads < 200);
    if (data[31] !== 1'b1) begin
      fail($sformatf("%s: ERR_LOG not valid after %0d reads", what, reads));
      return;
    end
    repeat (3) apb_read(12'h008, data);
    if (data[7:0] !== set_index || (ways != 0 && data[11:8] !== ways) || data[16] !== uncorrectable ||
        data[17] !== lost || data[30:18] !== '0 || data[15:12] !== '0)
      fail($sformatf("%s: ERR_LOG reads %h, expected set %h ways %b uncorrectable %0d lost %0d",
                     what, data, set_index, ways, uncorrectable, lost));
    if (missed >= 0) apb_expect(12'h00C, 32'(missed), 32'hFFFF_FFFF, {what, ": ERR_MISSED"});
    apb_expect(12'h004, 32'h20, 32'h20, {what, ": STATUS[5]"});
  endtask

  task automatic clear_log();
    apb_write(12'h008, 32'hFFFF_FFFF);
    apb_expect(12'h008, 32'h0, 32'hFFFF_FFFF, "ERR_LOG after a clear");
    apb_expect(12'h00C, 32'h0, 32'hFFFF_FFFF, "ERR_MISSED after a clear");
    apb_expect(12'h004, 32'h0, 32'h20, "STATUS[5] after a clear");
  endtask

  function automatic bit [3:0] way_bit(int index);
    int way;
    way = tb_inject_pkg::fault_way[index];
    return way < 0 ? 4'd0 : 4'(1 << way);
  endfunction

  task automatic expect_rewrite(int index, string what);
    int waited;
    waited = 0;
    while (!tb_inject_pkg::fault_rewritten[index] && waited < 400) begin
      @(posedge clk);
      waited++;
    end
    if (!tb_inject_pkg::fault_rewritten[index])
      fail($sformatf("%s: the tag word with a single-bit error was not written back corrected", what));
    else if (tb_inject_pkg::fault_rewrite[index][32:0] !== tb_inject_pkg::fault_original[index][32:0])
      fail($sformatf("%s: tag word rewritten as %h, expected %h", what, tb_inject_pkg::fault_rewrite[index],
                     tb_inject_pkg::fault_original[index]));
  endtask

  // dirty-bit queue case
  typedef struct packed {
    bit [39:0] first;
    bit        first_store;
    bit [39:0] second;
    bit        second_store;
    bit        first_pipe;
    bit [2:0]  role;
  } room_slot_t;

  room_slot_t room_plan [$];
  bit [7:0]   room_sets [$];
  bit [39:0]  room_lines [$];
  int         room_role [line_t];

  // role 0 queued before the correction, 1 stored with it, n stored n - 1 cycles after it
  function automatic string room_role_text(line_t line);
    if (!room_role.exists(line)) return "not stored to";
    if (room_role[line] == 0) return "queued before the correction";
    if (room_role[line] == 1) return "stored with the correction";
    if (room_role[line] == 2) return "stored in the cycle after the correction";
    return $sformatf("stored %0d cycles after the correction", room_role[line] - 1);
  endfunction

  // both lines of a set in one cycle, in different quarters
  function automatic void room_step(bit [39:0] first, bit first_store, bit [39:0] second, bit second_store,
                                    bit first_pipe, int role);
    room_slot_t slot;
    slot.first = first;
    slot.first_store = first_store;
    slot.second = second;
    slot.second_store = second_store;
    slot.first_pipe = first_pipe;
    slot.role = 3'(role);
    room_plan.push_back(slot);
  endfunction

  function automatic op_t room_op(bit [39:0] line, int quarter, bit store);
    bit [1:0] size;
    size = 2'(random_below(4));
    if (store) return store_op(random_in_quarter(line, quarter, size), size, random64());
    return load_op(random_in_quarter(line, quarter, size), size, chance(50));
  endfunction

  // fill 0 queues three writes (two of them from one set), fill 1 three from three sets and
  // fill 2 four, so that its correction comes without a store; after 0 sends pairs of stores,
  // after 1 one store a cycle, and after 2 stores to the corrected line and its neighbour first
  task automatic room_case(int fill, bit correction_pipe, int gap, int after);
    bit [39:0] first [7];
    bit [39:0] second [7];
    bit [39:0] faulty;
    bit [39:0] neighbour;
    int fill_sets;
    int index;
    int next;
    phase($sformatf("dirty-bit queue case: fill %0d, correction on pipe %0d, gap %0d, after %0d",
                    fill, correction_pipe, gap, after));

    // two clean lines in each of seven sets
    for (int k = 0; k < 7; k++) begin
      bit [7:0] set_index;
      set_index = room_sets.pop_front();
      first[k] = line_address({24'(random64()), 2'd0}, set_index);
      second[k] = line_address({24'(random64()), 2'd1}, set_index);
      room_lines.push_back(first[k]);
      room_lines.push_back(second[k]);
      push(1'b1, load_op(with_quarter(first[k], 0)));
      push(1'b1, load_op(with_quarter(second[k], 1)));
    end
    wait_quiet(20);

    fill_sets = fill == 1 ? 3 : 2;
    if (chance(50)) begin
      faulty = first[fill_sets];
      neighbour = second[fill_sets];
    end else begin
      faulty = second[fill_sets];
      neighbour = first[fill_sets];
    end

    // first stores to clean lines fill the queue
    room_plan.delete();
    for (int k = 0; k < fill_sets; k++)
      room_step(first[k], 1'b1, second[k], fill == 2 || (fill == 0 && k == 0), 1'(random_below(2)), 0);
    for (int g = 0; g < gap; g++) begin
      int k;
      k = random_below(fill_sets);
      room_step(first[k], 1'b0, second[k], 1'b0, 1'(random_below(2)), 0);
    end

    // the load that finds the error, beside a first store unless the queue is full
    room_step(faulty, 1'b0, neighbour, fill != 2, correction_pipe, 1);

    // first stores in the cycles after
    next = fill_sets + 1;
    for (int n = 1; n <= 3; n++) begin
      if (after == 2 && n == 1) begin
        room_step(faulty, 1'b1, neighbour, 1'b1, 1'(random_below(2)), 2);
      end else begin
        room_step(first[next], 1'b1, second[next], after != 1, 1'(random_below(2)), n + 1);
        next++;
      end
    end

    // loads of both lines of a set keep tag macros 0 and 1 busy until the forced slots
    for (int n = 0; n < 10; n++) begin
      int k;
      k = random_below(7);
      room_step(first[k], 1'b0, second[k], 1'b0, 1'(random_below(2)), 0);
    end

    inject(faulty, random_bits(1), index);
    foreach (room_plan[i]) begin
      int quarter;
      op_t first_op;
      op_t second_op;
      quarter = random_below(4);
      first_op = room_op(room_plan[i].first, quarter, room_plan[i].first_store);
      second_op = room_op(room_plan[i].second, (quarter + 1 + random_below(3)) % 4, room_plan[i].second_store);
      if (room_plan[i].first_store && !room_role.exists(line_of(room_plan[i].first)))
        room_role[line_of(room_plan[i].first)] = int'(room_plan[i].role);
      if (room_plan[i].second_store && !room_role.exists(line_of(room_plan[i].second)))
        room_role[line_of(room_plan[i].second)] = int'(room_plan[i].role);
      if (room_plan[i].first_pipe == 1'b0) push(1'b1, first_op, 1'b1, second_op);
      else push(1'b1, second_op, 1'b1, first_op);
    end
    wait_quiet();
  endtask

  // after the sweep every line of the case must hold its stores in the l2 and read them back
  task automatic room_check();
    int lost;
    lost = 0;
    foreach (room_lines[i]) begin
      line_t line;
      bit [511:0] value;
      line = line_of(room_lines[i]);
      value = l2_read(line);
      for (int d = 0; d < 8; d++) begin
        if (golden_dword({line, 3'(d)}) != value[64*d +: 64]) begin
          lost++;
          if (lost <= 6)
            fail($sformatf("dirty-bit queue case: line %h (%s) was swept without its stores, l2 doubleword %0d holds %h, expected %h",
                           room_lines[i], room_role_text(line), d, value[64*d +: 64], golden_dword({line, 3'(d)})));
          // the l2 copy is taken from here on, so that a lost line is reported once
          golden_lose_line(line);
          break;
        end
      end
    end
    if (lost > 6) fail($sformatf("dirty-bit queue case: %0d of %0d lines lost their stores", lost, room_lines.size()));
    foreach (room_lines[i]) begin
      for (int d = 0; d < 4; d++) begin
        push_paced(1'b1, load_op({room_lines[i][39:6], 3'(4 * (d / 2) + d % 2), 3'd0}), 1'b1,
                   load_op({room_lines[i][39:6], 3'(4 * (d / 2) + d % 2 + 2), 3'd0}));
      end
    end
    wait_quiet();
  endtask

  task automatic test_tagerr();
    longint reads_before;
    bit [23:0] upper_tag [4];
    bit [39:0] line [$];
    int index;
    int second;
    int mark;
    int mark1;
    access_t entry;
    bit [25:0] tag;
    l2_profile(3, 10, 100, 100, 100);

    // lines 0..15 in sets 0x30.., lines 16..19 share the low tag byte in pairs
    for (int i = 0; i < 16; i++) line.push_back(line_address({24'(random64()), 2'(i)}, 8'(8'h30 + i)));
    tag = 26'(random64());
    line.push_back(line_address(tag, 8'h50));
    line.push_back(line_address(tag ^ 26'h100_0000, 8'h50));
    line.push_back(line_address(tag ^ 26'h000_0100, 8'h51));
    line.push_back(line_address(tag ^ 26'h020_0100, 8'h51));
    foreach (line[i]) push(1'b1, load_op(with_quarter(line[i], 0)));
    push(1'b1, store_op(with_quarter(line[2], 1), 2'd3, random64()));
    push(1'b1, store_op(with_quarter(line[3], 2), 2'd3, random64()));
    wait_quiet(80);
    clear_log();
    evidence_blocked = 1'b1;

    phase("single-bit error: same data, no err, no delay, logged and corrected");
    inject(line[0], random_bits(1), index);
    mark = new_mark();
    push(1'b1, load_op(with_quarter(line[0], 2), 2'd3, 1'b0, mark));
    wait_quiet();
    entry = result(mark);
    if (entry.err) fail("single-bit tag error set err");
    if (entry.returned_at - entry.accepted > 5)
      fail($sformatf("load with a single-bit tag error returned after %0d cycles", entry.returned_at - entry.accepted));
    expect_rewrite(index, "single-bit error");
    expect_log(set_of(line[0]), way_bit(index), 1'b0, 1'b0, 0, "single-bit error");
    clear_log();

    phase("double-bit error on a clean line");
    inject(line[1], random_bits(2), index);
    mark = new_mark();
    push(1'b1, load_op(with_quarter(line[1], 3), 2'd3, 1'b0, mark));
    wait_quiet();
    if (!result(mark).err) fail("double-bit tag error on a clean line did not set err");
    expect_log(set_of(line[1]), way_bit(index), 1'b1, 1'b0, 0, "double-bit error, clean line");
    clear_log();
    retire_faults();

    phase("double-bit error on a line with a store not written back: the store is lost");
    inject(line[2], random_bits(2), index);
    mark = new_mark();
    push(1'b1, load_op(with_quarter(line[2], 1), 2'd3, 1'b0, mark));
    wait_quiet();
    if (!result(mark).err) fail("double-bit tag error on a dirty line did not set err");
    expect_log(set_of(line[2]), way_bit(index), 1'b1, 1'b1, 0, "double-bit error, dirty line");
    clear_log();
    retire_faults();
    push(1'b1, store_op(with_quarter(line[2], 1), 2'd3, random64()));
    push(1'b1, load_op(with_quarter(line[2], 1)));
    wait_quiet();

    phase("single-bit errors in two ways of one lookup make one event");
    inject(line[16], random_bits(1), index);
    inject(line[17], random_bits(1), second);
    push(1'b1, load_op(with_quarter(line[16], 0)));
    wait_quiet();
    expect_rewrite(index, "two ways, first");
    expect_log(8'h50, way_bit(index) | way_bit(second), 1'b0, 1'b0, 0, "single-bit errors in two ways");
    clear_log();
    push(1'b1, load_op(with_quarter(line[17], 0)));
    wait_quiet();
    clear_log();

    phase("double-bit errors in two ways of one lookup");
    inject(line[18], random_bits(2), index);
    inject(line[19], random_bits(2), second);
    mark = new_mark();
    push(1'b1, load_op(with_quarter(line[18], 2), 2'd3, 1'b0, mark));
    wait_quiet();
    if (!result(mark).err) fail("double-bit errors in two ways did not set err");
    // the replay may read the second way again before it is invalidated, so ERR_MISSED is not fixed
    expect_log(8'h51, way_bit(index) | way_bit(second), 1'b1, 1'b0, -1, "double-bit errors in two ways");
    clear_log();
    push(1'b1, load_op(with_quarter(line[19], 2)));
    wait_quiet();
    retire_faults();
    clear_log();

    phase("both pipes find one error: one event, and err on both for a double error");
    inject(line[4], random_bits(1), index);
    reads_before = l2_reads;
    mark = new_mark();
    mark1 = new_mark();
    push(1'b1, load_op(with_quarter(line[4], 0), 2'd3, 1'b0, mark), 1'b1, load_op(with_quarter(line[4], 3), 2'd3, 1'b0, mark1));
    wait_quiet();
    if (l2_reads != reads_before || result(mark).returned_at - result(mark).accepted > 5 ||
        result(mark1).returned_at - result(mark1).accepted > 5)
      fail("a single-bit tag error found by both pipes caused a line read or a delay");
    expect_rewrite(index, "both pipes");
    expect_log(set_of(line[4]), way_bit(index), 1'b0, 1'b0, 0, "single-bit error found by both pipes");
    clear_log();
    inject(line[5], random_bits(2), index);
    mark = new_mark();
    mark1 = new_mark();
    push(1'b1, load_op(with_quarter(line[5], 0), 2'd3, 1'b0, mark), 1'b1, load_op(with_quarter(line[5], 3), 2'd3, 1'b0, mark1));
    wait_quiet();
    if (!result(mark).err || !result(mark1).err) fail("a double-bit error seen by both pipes did not set err on both");
    expect_log(set_of(line[5]), way_bit(index), 1'b1, 1'b0, 0, "double-bit error found by both pipes");
    clear_log();
    retire_faults();

    // a request alone enters pipe 0, so pipe 1 sees the error only as the younger half of a pair
    phase("single-bit errors in each way, found by each pipe");
    for (int k = 0; k < 4; k++) begin
      bit [39:0] way_line;
      upper_tag[k] = 24'(random64());
      way_line = line_address({upper_tag[k], 2'(k)}, 8'h70);
      push(1'b1, load_op(with_quarter(way_line, 0)));
      wait_quiet(20);
    end
    for (int k = 0; k < 8; k++) begin
      bit [39:0] way_line;
      way_line = line_address({upper_tag[k % 4], 2'(k % 4)}, 8'h70);
      inject(way_line, random_bits(1), index);
      reads_before = l2_reads;
      mark = new_mark();
      mark1 = new_mark();
      if (k < 4) begin
        push(1'b1, load_op(with_quarter(way_line, 1), 2'd3, 1'b0, mark), 1'b1,
             load_op(with_quarter(line_address({upper_tag[(k + 1) % 4], 2'((k + 1) % 4)}, 8'h70), 3), 2'd3, 1'b0, mark1));
      end else begin
        push(1'b1, load_op(with_quarter(line_address({upper_tag[(k + 1) % 4], 2'((k + 1) % 4)}, 8'h70), 0), 2'd3, 1'b0, mark1),
             1'b1, load_op(with_quarter(way_line, 2), 2'd3, 1'b0, mark));
      end
      wait_quiet();
      if (l2_reads != reads_before || result(mark).returned_at - result(mark).accepted > 5 ||
          result(mark1).returned_at - result(mark1).accepted > 5)
        fail($sformatf("a single-bit tag error in way %0d on pipe %0d caused a line read or a delay",
                       tb_inject_pkg::fault_way[index], k / 4));
      expect_rewrite(index, "single-bit error by way and pipe");
      expect_log(8'h70, way_bit(index), 1'b0, 1'b0, 0, $sformatf("single-bit error in way %0d on pipe %0d",
                 tb_inject_pkg::fault_way[index], k / 4));
      clear_log();
    end

    // loads of the line keep its tag macro busy, so the store's dirty-bit write is still queued
    // when they find the error, and the correction must keep the dirty bit
    phase("a single-bit error found while the line's dirty-bit write is queued");
    for (int k = 0; k < 4; k++) begin
      bit [39:0] held;
      held = line_address({24'(random64()), 2'(k)}, 8'h58 + 8'(k));
      touch(held);
      mark = new_mark();
      push(1'b1, store_op(with_quarter(held, 1), 2'd3, random64(), mark));
      for (int n = 0; n < 24; n++) push(1'b1, load_op(with_quarter(held, 2 * (n % 2))), 1'b1, load_op(with_quarter(held, 3)));
      while (!mark_seq.exists(mark) || !accesses[mark_seq[mark]].returned) @(posedge clk);
      repeat (k) @(posedge clk);
      inject(held, random_bits(1), index);
      wait_quiet();
      expect_log(set_of(held), way_bit(index), 1'b0, 1'b0, -1, "single-bit error with a dirty-bit write queued");
      clear_log();
    end

    phase("a burst of four single-bit errors in four cycles: the first is logged, three are counted");
    for (int i = 6; i < 10; i++) inject(line[i], random_bits(1), index);
    for (int i = 6; i < 10; i++) push(1'b1, load_op(with_quarter(line[i], 1)));
    wait_quiet();
    repeat (300) @(posedge clk);
    expect_log(set_of(line[6]), 4'd0, 1'b0, 1'b0, 3, "burst of single-bit errors");
    clear_log();

    phase("a burst of double-bit errors");
    for (int i = 10; i < 13; i++) inject(line[i], random_bits(2), index);
    for (int i = 10; i < 13; i++) push(1'b1, load_op(with_quarter(line[i], 1)));
    wait_quiet();
    repeat (300) @(posedge clk);
    begin
      bit [31:0] data;
      apb_read(12'h008, data);
      if (data[31] !== 1'b1 || data[16] !== 1'b1 || (data[7:0] !== set_of(line[10]) && data[7:0] !== set_of(line[11]) &&
          data[7:0] !== set_of(line[12])))
        fail($sformatf("burst of double-bit errors: ERR_LOG reads %h", data));
      apb_read(12'h00C, data);
      if (data < 32'd1 || data > 32'd16) fail($sformatf("burst of double-bit errors: ERR_MISSED reads %h", data));
    end
    retire_faults();
    clear_log();

    // no access finds these faults, so no err is allowed, and the bench drops the stores itself
    phase("double-bit error found by the tag read of a sweep");
    push(1'b1, store_op(with_quarter(line[13], 2), 2'd3, random64()));
    wait_quiet(60);
    inject(line[13], random_bits(2), index);
    retire_faults();
    golden_lose_line(line_of(line[13]));
    if (tb_inject_pkg::fault_way[index] >= 0) begin
      set_mask(32'hF & ~(32'd1 << tb_inject_pkg::fault_way[index]));
      expect_log(set_of(line[13]), way_bit(index), 1'b1, 1'b1, 0, "double-bit error in a sweep");
      set_mask(32'hF);
    end
    clear_log();
    push(1'b1, load_op(with_quarter(line[13], 2)));
    wait_quiet();

    phase("double-bit error found by the tag read of a victim");
    set_mask(32'h1);
    push(1'b1, store_op(with_quarter(line[14], 1), 2'd3, random64()));
    wait_quiet(60);
    inject(line[14], random_bits(2), index);
    retire_faults();
    golden_lose_line(line_of(line[14]));
    push(1'b1, load_op(with_quarter(line_address(line[14][39:14] ^ 26'h1, set_of(line[14])), 0)));
    wait_quiet();
    expect_log(set_of(line[14]), 4'b0001, 1'b1, 1'b1, 0, "double-bit error in a victim");
    clear_log();
    push(1'b1, load_op(with_quarter(line[14], 1)));
    wait_quiet();
    set_mask(32'hF);

    // a single-bit correction and a first store in one cycle with one queue entry free, or a
    // correction with the queue full, then first stores in the next cycles; with ways 0 and 1
    // alone on, the two lines of each set of the case fill exactly those ways
    phase("first stores around a tag correction that meets the last free dirty-bit queue entry");
    set_mask(32'h3);
    room_sets.delete();
    for (int s = 8'h80; s < 256; s++) if (s != 8'hC8) room_sets.push_back(8'(s));
    for (int i = room_sets.size() - 1; i > 0; i--) begin
      int j;
      bit [7:0] held;
      j = random_below(i + 1);
      held = room_sets[i];
      room_sets[i] = room_sets[j];
      room_sets[j] = held;
    end
    for (int v = 0; v < 6; v++) room_case(v / 2, 1'(v), v % 3, (v / 2 + v % 2) % 3);
    set_mask(32'h1);
    set_mask(32'hE);
    set_mask(32'hF);
    room_check();
    retire_faults();
    clear_log();

    evidence_blocked = 1'b0;
    forget_all_lines();

    make_pool(8, 5, 0, 8'd0);
    mix_store_percent = 40;
    random_traffic(200);
    flush_and_compare();
  endtask

  task automatic expect_no_growth(longint tag_enables [4], longint tag_writes [4], longint data_enables [4],
                                  bit [3:0] off, string what);
    for (int w = 0; w < 4; w++) begin
      if (off[w] && (tb_inject_pkg::tag_enables[w] != tag_enables[w] || tb_inject_pkg::tag_writes[w] != tag_writes[w] ||
                     tb_inject_pkg::data_enables[w] != data_enables[w]))
        fail($sformatf("%s: way %0d macros were enabled after the sweep that turned it off ended", what, w));
    end
  endtask

  task automatic off_way_phase(bit [31:0] mask, int cycles);
    longint tag_enables [4];
    longint tag_writes [4];
    longint data_enables [4];
    set_mask(mask);
    for (int w = 0; w < 4; w++) begin
      tag_enables[w] = tb_inject_pkg::tag_enables[w];
      tag_writes[w] = tb_inject_pkg::tag_writes[w];
      data_enables[w] = tb_inject_pkg::data_enables[w];
    end
    repeat (cycles) @(posedge clk);
    expect_no_growth(tag_enables, tag_writes, data_enables, ~way_enable_expect[3:0],
                     $sformatf("mask %b", way_enable_expect[3:0]));
  endtask

  task automatic test_mask();
    l2_profile(4, 30, 70, 70, 80);
    make_pool(32, 6, 0, 8'd0);
    warm_pool(1'b1);
    mix_store_percent = 50;
    mix_pair_percent = 60;
    mix_idle_percent = 5;

    phase("1111, 0001, 1111 under traffic with dirty lines and misses in flight");
    background_traffic();
    repeat (300) @(posedge clk);
    off_way_phase(32'h1, 1000);
    set_mask(32'hF);
    repeat (300) @(posedge clk);

    phase("a change written while a sweep runs is applied when it ends");
    write_mask(32'h1);
    write_mask(32'h3);
    wait_mask_applied();
    off_way_phase(32'h6, 500);
    off_way_phase(32'h0, 500);
    set_mask(32'hF);
    stop_traffic();
    hit_phase(100);
    flush_and_compare();
  endtask

  task automatic test_reset();
    int waits;
    bit [31:0] data;
    bit [31:0] log_before;
    int index;
    l2_profile(6, 20, 80, 80, 80);
    make_pool(16, 6, 0, 8'd0);
    warm_pool(1'b1);
    mix_store_percent = 50;

    phase("an event in the log must survive a clk reset");
    evidence_blocked = 1'b1;
    touch(pool[0]);
    inject(pool[0], random_bits(1), index);
    push(1'b1, load_op(with_quarter(pool[0], 1)));
    wait_quiet();
    expect_log(set_of(pool[0]), way_bit(index), 1'b0, 1'b0, 0, "event before the clk reset");
    apb_read(12'h008, log_before);
    evidence_blocked = 1'b0;

    phase("rst_n with a refill beat on its channel, requests presented throughout");
    background_traffic();
    repeat (200) @(posedge clk);
    waits = 0;
    do begin
      @(posedge clk);
      #(clk_period * 0.2);
      waits++;
    end while (l2_rfl_valid !== 1'b1 && waits < 5000);
    if (l2_rfl_valid !== 1'b1) fail("no refill beat appeared to reset against");
    rst_n = 1'b0;
    repeat (3) @(posedge pclk);
    apb_expect(12'h004, 32'h1F, 32'h1F, "STATUS while rst_n is low");
    repeat (4) @(posedge clk);
    #(clk_period * 0.4);
    rst_n = 1'b1;
    disturb(200);
    repeat (400) @(posedge clk);
    apb_expect(12'h008, log_before, 32'hFFFF_FFFF, "ERR_LOG after the clk reset");
    apb_expect(12'h000, 32'hF, 32'hFFFF_FFFF, "WAY_ENABLE after the clk reset");
    wait_mask_applied();

    phase("rst_n during a write-back");
    repeat (300) @(posedge clk);
    waits = 0;
    do begin
      @(posedge clk);
      #(clk_period * 0.3);
      waits++;
    end while (l2_wb_valid !== 1'b1 && waits < 5000);
    if (l2_wb_valid !== 1'b1) fail("no write-back beat appeared to reset against");
    rst_n = 1'b0;
    repeat (3) @(posedge clk);
    #(clk_period * 0.4);
    rst_n = 1'b1;
    disturb(200);

    phase("rst_n while a mask change crosses: it is sent again and applied");
    repeat (300) @(posedge clk);
    @(posedge pclk);
    apb_transfer(1'b1, 12'h000, 32'h3, data);
    way_enable_expect = 32'h3;
    evidence_blocked = 1'b1;
    #1.0;
    rst_n = 1'b0;
    repeat (3) @(posedge pclk);
    apb_expect(12'h004, 32'h1F, 32'h1F, "STATUS while rst_n is low during a mask change");
    #(clk_period * 0.4);
    rst_n = 1'b1;
    apb_expect(12'h000, 32'h3, 32'hFFFF_FFFF, "WAY_ENABLE after a clk reset during a mask change");
    wait_mask_applied();
    off_way_phase(32'h5, 400);
    set_mask(32'hF);

    phase("a pulse of rst_n alone, with an access in the first cycle after it");
    clk_reset(2);
    repeat (500) @(posedge clk);
    stop_traffic();
    flush_and_compare();
  endtask

  task automatic test_preset();
    bit [31:0] data;
    int index;
    int mark;
    int waits;
    l2_profile(4, 12, 90, 90, 90);
    make_pool(16, 4, 0, 8'd0);
    warm_pool(1'b1);
    set_mask(32'h3);
    clear_log();

    phase("an event held in clk while pclk is in reset is logged after the reset");
    evidence_blocked = 1'b1;
    push(1'b1, load_op(line_address(26'h155_5555, 8'hC8)));
    push(1'b1, store_op(line_address(26'h155_5555, 8'hC8), 2'd3, random64()));
    wait_quiet();
    inject(line_address(26'h155_5555, 8'hC8), random_bits(2), index);
    pclk_reset_assert();
    repeat (3) begin
      @(posedge pclk);
      if (apb_pready !== 1'b0) fail("apb_pready is high while presetn is low");
    end
    mark = new_mark();
    push(1'b1, load_op(line_address(26'h155_5555, 8'hC8), 2'd3, 1'b0, mark));
    wait_quiet();
    if (!result(mark).err) fail("double-bit error while presetn is low did not set err");
    background_traffic();
    pclk_reset_release();
    apb_transfer(1'b0, 12'h000, '0, data);
    if (data !== 32'hF) fail($sformatf("WAY_ENABLE reads %h in the first transfer after presetn", data));
    apb_transfer(1'b0, 12'h004, '0, data);
    if (data[3:0] !== 4'hF) fail($sformatf("STATUS reads %h right after presetn", data));
    wait_mask_applied();
    expect_log(8'hC8, way_bit(index), 1'b1, 1'b1, 0, "event held through presetn");
    retire_faults();
    stop_traffic();
    clear_log();

    phase("presetn while an event crosses: the next event must still be logged");
    touch(pool[8]);
    touch(pool[9]);
    inject(pool[8], random_bits(1), index);
    push(1'b1, load_op(with_quarter(pool[8], 0)));
    wait_slots();
    repeat (6) @(posedge clk);
    #0.3;
    presetn = 1'b0;
    background_traffic();
    repeat (4) @(posedge pclk);
    pclk_reset_release();
    wait_mask_applied();
    stop_traffic();
    repeat (300) @(posedge clk);
    clear_log();
    inject(pool[9], random_bits(1), index);
    push(1'b1, load_op(with_quarter(pool[9], 0)));
    wait_quiet();
    expect_log(set_of(pool[9]), way_bit(index), 1'b0, 1'b0, 0, "event after presetn during a crossing");
    clear_log();

    phase("a write in the first cycle after presetn takes effect, with traffic running");
    background_traffic();
    pclk_reset_assert();
    repeat (3) @(posedge pclk);
    pclk_reset_release();
    push(1'b1, load_op(with_quarter(pool[1], 1)));
    apb_transfer(1'b1, 12'h000, 32'h5, data);
    way_enable_expect = 32'h5;
    apb_expect(12'h000, 32'h5, 32'hFFFF_FFFF, "WAY_ENABLE written in the first cycle after presetn");
    wait_mask_applied();
    set_mask(32'hF);
    evidence_blocked = 1'b0;
    stop_traffic();
    hit_phase(60);
    flush_and_compare();
  endtask

  task automatic test_apb();
    bit [31:0] data;
    int index;
    l2_profile(4, 12, 90, 90, 90);
    make_pool(16, 6, 0, 8'd0);

    apb_expect(12'h000, 32'hF, 32'hFFFF_FFFF, "WAY_ENABLE reset value");
    apb_expect(12'h004, 32'hF, 32'hFFFF_FFFF, "STATUS reset value");
    apb_expect(12'h008, 32'h0, 32'hFFFF_FFFF, "ERR_LOG reset value");
    apb_expect(12'h00C, 32'h0, 32'hFFFF_FFFF, "ERR_MISSED reset value");
    apb_expect(12'h010, 32'h0, 32'hFFFF_FFFF, "unmapped 0x010");
    apb_expect(12'h800, 32'h0, 32'hFFFF_FFFF, "unmapped 0x800");
    apb_expect(12'hFFC, 32'h0, 32'hFFFF_FFFF, "unmapped 0xFFC");

    background_traffic();
    set_mask(32'hFFFF_FFF5);
    apb_expect(12'h003, 32'h5, 32'hFFFF_FFFF, "WAY_ENABLE at 0x003, low address bits ignored");
    apb_expect(12'h004, 32'h5, 32'hFFFF_FFFF, "STATUS after 0101");
    set_mask(32'h0);
    apb_expect(12'h004, 32'h1, 32'hFFFF_FFFF, "STATUS after a write of 0");

    phase("read-only and unmapped writes change nothing");
    apb_write(12'h004, 32'hFFFF_FFF0);
    apb_write(12'h00C, 32'hFFFF_FFFF);
    apb_write(12'h010, 32'hFFFF_FFFF);
    apb_write(12'hFFC, 32'h0);
    apb_expect(12'h000, 32'h1, 32'hFFFF_FFFF, "WAY_ENABLE after writes elsewhere");
    apb_expect(12'h004, 32'h1, 32'hFFFF_FFFF, "STATUS after a write to it");
    apb_expect(12'h00C, 32'h0, 32'hFFFF_FFFF, "ERR_MISSED after a write to it");
    apb_expect(12'h010, 32'h0, 32'hFFFF_FFFF, "unmapped 0x010 after a write");

    phase("writes through the low address bits");
    @(posedge pclk);
    apb_transfer(1'b1, 12'h002, 32'hA, data);
    way_enable_expect = 32'hA;
    evidence_blocked = 1'b1;
    forget_all_lines();
    wait_mask_applied();
    set_mask(32'hF);
    stop_traffic();

    phase("the error log: a write with any data clears it");
    warm_pool(1'b0);
    evidence_blocked = 1'b1;
    touch(pool[3]);
    inject(pool[3], random_bits(1), index);
    push(1'b1, load_op(with_quarter(pool[3], 3)));
    wait_quiet();
    expect_log(set_of(pool[3]), way_bit(index), 1'b0, 1'b0, 0, "log for the register run");
    apb_write(12'h008, 32'h0);
    apb_expect(12'h008, 32'h0, 32'hFFFF_FFFF, "ERR_LOG after a write of 0");
    apb_expect(12'h004, 32'hF, 32'hFFFF_FFFF, "STATUS after the log cleared");
    evidence_blocked = 1'b0;
    forget_all_lines();

    mix_store_percent = 40;
    random_traffic(300);
    flush_and_compare();
  endtask
