diff --git a/tb/README.rst b/tb/README.rst
index 2d3af46..cfb7292 100644
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -109,7 +109,7 @@ Runs
    * - plusargs
      - covers
    * - ``+test=workload``
-     - 32 sets of four lines with distinct halt bits, filled line by line with a store to each quarter, so that line *k* of every set sits in one way; 512 stores to quarter 2 whose way turns with every store (at most 1.01 cycles a store), then the same stores paired with loads of quarter 3 (at least 1.98 accesses a cycle); 512 pairs whose stores turn over four data macros, two ways in quarter 0 and two in quarter 1, each with a load of the macro stored two pairs before, so that two macros holding pending entries are idle in every cycle (at least 1.98 accesses a cycle, ``FIGURE macro_turn_per_cycle``); the two quarter streams again in quarter 0, with loads of quarter 1, over 32 more sets whose lines share their low two tag bits in pairs, so that below eight halt bits every lookup enables two ways (same bounds, ``FIGURE shared_halt_cycles_per_store`` and ``shared_halt_per_cycle``); 256 clean lines in 64 consecutive sets, then in every cycle a first store to a clean line on pipe 0 and a load of another line of the set on pipe 1, all 512 accepted within 512 cycles with no line read, ``FIGURE first_store_cycles``; then 3,000 cycles of same-set, different-quarter pairs of loads and stores over 256 present, dirty lines, at most one store a cycle needing a new store-buffer entry; ``FIGURE ops_per_cycle``, then a stream of stores that each need a new entry on both pipes, ``FIGURE store_stream_per_cycle``; ``FIGURE workload_start_ns`` and ``workload_end_ns`` bound the measured window for power
+     - 32 sets of four lines with distinct halt bits, filled line by line with a store to each quarter, so that line *k* of every set sits in one way; 512 stores to quarter 2 whose way turns with every store (at most 1.01 cycles a store), then the same stores paired with loads of quarter 3 (at least 1.98 accesses a cycle); 512 pairs whose stores turn over four data macros, two ways in quarter 0 and two in quarter 1, each with a load of the macro stored two pairs before, so that two macros holding pending entries are idle in every cycle (at least 1.98 accesses a cycle, ``FIGURE macro_turn_per_cycle``); for each of the 24 choices of three lines X, Y and Z of those sets, 288 pairs in three phases (a store to quarter 1 of X with a load of quarter 2 of Y, a store to quarter 2 of Y with a load of quarter 3 of Z, a store to quarter 3 of Z with a load of quarter 0 of Y), so that in every cycle a macro whose entry opened in the cycle before, or an older one, is idle (at least 1.98 accesses a cycle for each choice, ``FIGURE three_phase_per_cycle`` the lowest); the two quarter streams again in quarter 0, with loads of quarter 1, over 32 more sets whose lines share their low two tag bits in pairs, so that below eight halt bits every lookup enables two ways (same bounds, ``FIGURE shared_halt_cycles_per_store`` and ``shared_halt_per_cycle``); 256 clean lines in 64 consecutive sets, then in every cycle a first store to a clean line on pipe 0 and a load of another line of the set on pipe 1, all 512 accepted within 512 cycles with no line read, ``FIGURE first_store_cycles``; then 3,000 cycles of same-set, different-quarter pairs of loads and stores over 256 present, dirty lines, at most one store a cycle needing a new store-buffer entry; ``FIGURE ops_per_cycle``, then a stream of stores that each need a new entry on both pipes, ``FIGURE store_stream_per_cycle``; ``FIGURE workload_start_ns`` and ``workload_end_ns`` bound the measured window for power
    * - ``+test=random +seed=1``
      - random mix over 16 sets of 6 lines, evictions and write-backs, phases of hits for the latency bound
    * - ``+test=random +seed=2``
diff --git a/tb/pagosa_l1d_tb.sv b/tb/pagosa_l1d_tb.sv
index 26efe25..a608f8b 100644
--- a/tb/pagosa_l1d_tb.sv
+++ b/tb/pagosa_l1d_tb.sv
@@ -232,6 +232,7 @@ module pagosa_l1d_tb;
   line_t   busy_line [$];
   longint  rfl_ready_low_since = 0;
   bit      last_beat_completed_line = 1'b0;
+  int      line_reads [line_t];
 
   // double faults that may set err
   bit [39:0] fault_address [$];
@@ -280,6 +281,10 @@ module pagosa_l1d_tb;
     if (cycle + cycles > disturb_until) disturb_until = cycle + cycles;
   endfunction
 
+  function automatic int reads_of(bit [39:0] address);
+    return line_reads.exists(line_of(address)) ? line_reads[line_of(address)] : 0;
+  endfunction
+
   function automatic bit share_set(op_t a, op_t b);
     return set_of(a.address) == set_of(b.address);
   endfunction
@@ -520,6 +525,8 @@ module pagosa_l1d_tb;
       set_epoch[l2_req_addr[13:6]]++;
       if (!l2_req_write) begin
         reads_out.push_back(l2_req_addr);
+        if (!line_reads.exists(l2_req_addr)) line_reads[l2_req_addr] = 0;
+        line_reads[l2_req_addr]++;
         last_read_line[l2_req_addr[13:6]] = l2_req_addr;
       end else begin
         last_read_line[l2_req_addr[13:6]] = '1;
@@ -1177,7 +1184,12 @@ module pagosa_l1d_tb;
     wait_mask_applied();
 
     case (test_name)
-      "workload": test_workload();
+      "workload": begin
+        test_quarter();
+        test_shared_halt();
+        test_firststore();
+        test_workload();
+      end
       "random":   test_random();
       "evict":    test_evict();
       "order":    test_order();
diff --git a/tb/pagosa_l1d_tests.svh b/tb/pagosa_l1d_tests.svh
index 0a234fa..135511f 100644
--- a/tb/pagosa_l1d_tests.svh
+++ b/tb/pagosa_l1d_tests.svh
@@ -575,6 +575,174 @@
     flush_and_compare();
   endtask
 
+  // line k of every set is filled in round k, so it takes the same way in every set
+  task automatic fill_by_line();
+    phase("four lines in each of 32 sets, filled line by line and made dirty");
+    for (int k = 0; k < 4; k++) begin
+      for (int s = 0; s < 32; s++) begin
+        push_paced(1'b1, store_op(with_quarter(pool[4 * s + k], 0), 2'd3, random64()),
+                   1'b1, store_op(with_quarter(pool[4 * s + k], 1), 2'd3, random64()));
+        push_paced(1'b1, store_op(with_quarter(pool[4 * s + k], 2), 2'd3, random64()),
+                   1'b1, store_op(with_quarter(pool[4 * s + k], 3), 2'd3, random64()));
+      end
+      wait_quiet();
+    end
+  endtask
+
+  // one store a cycle to one quarter number, the way turning with every store, alone
+  // and then paired with loads of the next quarter
+  task automatic quarter_streams(string what, int quarter, output real cycles_per_store,
+                                 output real accesses_per_cycle);
+    int first_mark;
+    int last_mark;
+
+    phase($sformatf("%s: one store a cycle to quarter %0d, the way turning with every store", what, quarter));
+    for (int k = 0; k < 512; k++) begin
+      int mark;
+      mark = (k == 0 || k == 511) ? new_mark() : 0;
+      if (k == 0) first_mark = mark;
+      if (k == 511) last_mark = mark;
+      push(1'b1, store_op(with_quarter(pool[4 * (k % 32) + (k / 32 + k) % 4], quarter), 2'd3, random64(), mark));
+    end
+    wait_slots();
+    cycles_per_store = 1.0 / rate(first_mark, last_mark, 512);
+    if (cycles_per_store > 1.01)
+      fail($sformatf("%s: stores that each need a new entry in quarter %0d took %0.3f cycles a store, more than 1.01",
+                     what, quarter, cycles_per_store));
+    wait_quiet();
+
+    phase($sformatf("%s: the same stores paired with loads of quarter %0d", what, quarter + 1));
+    for (int k = 0; k < 512; k++) begin
+      int mark;
+      mark = (k == 0 || k == 511) ? new_mark() : 0;
+      if (k == 0) first_mark = mark;
+      if (k == 511) last_mark = mark;
+      push(1'b1, store_op(with_quarter(pool[4 * (k % 32) + (k / 32 + k) % 4], quarter), 2'd3, random64(), mark),
+           1'b1, load_op(with_quarter(pool[4 * (k % 32) + (k / 32 + k + 1) % 4], quarter + 1)));
+    end
+    wait_slots();
+    accesses_per_cycle = rate(first_mark, last_mark, 1024);
+    if (accesses_per_cycle < 1.98)
+      fail($sformatf("%s: pairs of a new-entry store in quarter %0d and a load gave %0.3f accesses a cycle, fewer than 1.98",
+                     what, quarter, accesses_per_cycle));
+    wait_quiet();
+  endtask
+
+  // Stores turn over four data macros, two ways in quarter 0 and two in quarter 1, so the
+  // store of slot k falls in the macro of slot k-4 while the load reads the macro of slot
+  // k-2 in this slot's set. The macros of slots k-1 and k-3 are then idle for a drain.
+  task automatic macro_turn_pairs();
+    int first_mark;
+    int last_mark;
+    real accesses_per_cycle;
+
+    phase("stores over four data macros, each paired with a load of the macro stored two slots before");
+    for (int k = 0; k < 512; k++) begin
+      int mark;
+      int other;
+      other = k < 2 ? k + 2 : k - 2;
+      mark = (k == 0 || k == 511) ? new_mark() : 0;
+      if (k == 0) first_mark = mark;
+      if (k == 511) last_mark = mark;
+      push(1'b1, store_op(with_quarter(pool[4 * (k % 32) + (k + k / 32) % 4], (k / 2) % 2), 2'd3, random64(), mark),
+           1'b1, load_op(with_quarter(pool[4 * (k % 32) + (other + other / 32) % 4], (other / 2) % 2)));
+    end
+    wait_slots();
+    accesses_per_cycle = rate(first_mark, last_mark, 1024);
+    $display("FIGURE macro_turn_per_cycle %0.3f", accesses_per_cycle);
+    if (accesses_per_cycle < 1.98)
+      fail($sformatf("stores over four data macros paired with loads gave %0.3f accesses a cycle, fewer than 1.98",
+                     accesses_per_cycle));
+    wait_quiet();
+  endtask
+
+  // Pairs in three phases over lines X, Y and Z of each set, every line in one way:
+  // phase 0 stores quarter 1 of X and loads quarter 2 of Y, phase 1 stores quarter 2 of Y
+  // and loads quarter 3 of Z, phase 2 stores quarter 3 of Z and loads quarter 0 of Y. The
+  // pipes leave (Z, 3) idle in phase 0, (X, 1) in phases 1 and 2 and (Y, 2) in phase 2
+  // alone, every store needs a new entry, and so one entry can drain in every cycle. All
+  // 24 choices of three of the four lines are run.
+  task automatic three_phase_pairs();
+    real worst;
+    worst = 2.0;
+    for (int x = 0; x < 4; x++) begin
+      for (int y = 0; y < 4; y++) begin
+        for (int z = 0; z < 4; z++) begin
+          int first_mark;
+          int last_mark;
+          real accesses_per_cycle;
+          if (x == y || x == z || y == z) continue;
+          phase($sformatf("pairs in three phases, X line %0d, Y line %0d, Z line %0d", x, y, z));
+          for (int k = 0; k < 288; k++) begin
+            int mark;
+            int s;
+            s = k % 32;
+            mark = (k == 0 || k == 287) ? new_mark() : 0;
+            if (k == 0) first_mark = mark;
+            if (k == 287) last_mark = mark;
+            case (k % 3)
+              0: push(1'b1, store_op(with_quarter(pool[4 * s + x], 1), 2'd3, random64(), mark),
+                      1'b1, load_op(with_quarter(pool[4 * s + y], 2)));
+              1: push(1'b1, store_op(with_quarter(pool[4 * s + y], 2), 2'd3, random64(), mark),
+                      1'b1, load_op(with_quarter(pool[4 * s + z], 3)));
+              default: push(1'b1, store_op(with_quarter(pool[4 * s + z], 3), 2'd3, random64(), mark),
+                            1'b1, load_op(with_quarter(pool[4 * s + y], 0)));
+            endcase
+          end
+          wait_slots();
+          accesses_per_cycle = rate(first_mark, last_mark, 576);
+          $display("pairs in three phases, X %0d, Y %0d, Z %0d: %0.3f accesses a cycle", x, y, z, accesses_per_cycle);
+          if (accesses_per_cycle < worst) worst = accesses_per_cycle;
+          if (accesses_per_cycle < 1.98)
+            fail($sformatf("pairs in three phases with X line %0d, Y line %0d, Z line %0d gave %0.3f accesses a cycle, fewer than 1.98",
+                           x, y, z, accesses_per_cycle));
+          wait_quiet();
+        end
+      end
+    end
+    $display("FIGURE three_phase_per_cycle %0.3f", worst);
+  endtask
+
+  task automatic test_quarter();
+    real cycles_per_store;
+    real accesses_per_cycle;
+
+    l2_profile(4, 12, 100, 100, 100);
+    make_pool(32, 4, 1, 8'h40);
+    fill_by_line();
+    quarter_streams("distinct halt bits", 2, cycles_per_store, accesses_per_cycle);
+    $display("quarter 2 store stream: %0.3f cycles a store", cycles_per_store);
+    $display("quarter 2 store and quarter 3 load pairs: %0.3f cycles a pair, %0.3f accesses a cycle",
+             2.0 / accesses_per_cycle, accesses_per_cycle);
+    macro_turn_pairs();
+    three_phase_pairs();
+    read_back();
+  endtask
+
+  // The low eight tag bits of the four lines of a set differ, while lines 0 and 1 share
+  // their low two bits and lines 2 and 3 another value. Below eight halt bits a lookup
+  // then enables two ways, and the other two stay idle for a drain.
+  task automatic test_shared_halt();
+    bit [17:0] upper;
+    bit [5:0] middle;
+    bit [1:0] low;
+    real cycles_per_store;
+    real accesses_per_cycle;
+
+    l2_profile(4, 12, 100, 100, 100);
+    upper = 18'(random64());
+    middle = 6'(random64());
+    low = 2'(random64());
+    pool.delete();
+    for (int s = 0; s < 32; s++) begin
+      for (int k = 0; k < 4; k++) pool.push_back(line_address({upper, middle ^ 6'(k), low ^ 2'(k / 2)}, 8'h60 + 8'(s)));
+    end
+    fill_by_line();
+    quarter_streams("halt bits shared in pairs", 0, cycles_per_store, accesses_per_cycle);
+    $display("FIGURE shared_halt_cycles_per_store %0.3f", cycles_per_store);
+    $display("FIGURE shared_halt_per_cycle %0.3f", accesses_per_cycle);
+  endtask
+
   // error log helpers
   task automatic expect_log(bit [7:0] set_index, bit [3:0] ways, bit uncorrectable, bit lost, int missed,
                             string what);
@@ -1504,8 +1672,106 @@
     flush_and_compare();
   endtask
 
+  function automatic bit pool_holds_set(bit [7:0] set_index);
+    foreach (pool[i]) if (set_of(pool[i]) == set_index) return 1'b1;
+    return 1'b0;
+  endfunction
+
+  // pclk cycles from the end of a WAY_ENABLE write to the STATUS read that shows it applied
+  task automatic timed_mask(input bit [3:0] mask, output int length);
+    realtime written_at;
+    set_mask(32'hF);
+    way_enable_expect = {28'd0, mask};
+    evidence_blocked = 1'b1;
+    forget_all_lines();
+    disturb(100);
+    apb_write(12'h000, {28'd0, mask});
+    written_at = $realtime;
+    wait_mask_applied();
+    length = int'(($realtime - written_at) / 10.0);
+    $display("cycle %0d: mask %b applied %0d pclk cycles after its write", cycle, mask, length);
+  endtask
+
+  // A change that turns ways off is still sweeping when presetn falls. Once STATUS shows the mask
+  // sent after the reset, a set that held no line must keep as many lines as that mask has ways on.
+  bit [7:0] sweep_probe_set = 8'h20;
+
+  task automatic sweep_preset_case(bit [3:0] mask, int delay, bit traffic, bit [3:0] written = 4'd0);
+    bit [31:0] data;
+    bit [7:0] set_index;
+    bit [39:0] lines [4];
+    int reads [4];
+    int ways;
+    int mark;
+    int missed;
+    string traffic_note;
+    string written_note;
+    realtime written_at;
+    realtime reset_at;
+    set_index = sweep_probe_set;
+    while (set_index == 8'hC8 || pool_holds_set(set_index)) set_index++;
+    sweep_probe_set = set_index + 8'd1;
+    traffic_note = traffic ? " under traffic" : "";
+    written_note = written != 4'd0 ? $sformatf(", %b written as presetn rises", written) : "";
+    phase($sformatf("mask %b, presetn %0d pclk cycles into the sweep%s%s, set %h", mask, delay, traffic_note,
+                    written_note, set_index));
+    for (int k = 0; k < 4; k++) lines[k] = line_address({24'(random64()), 2'(k)}, set_index);
+    set_mask(32'hF);
+    evidence_blocked = 1'b1;
+    forget_all_lines();
+    disturb(100);
+    if (traffic) background_traffic();
+
+    // presetn falls one pclk edge after a STATUS read that still shows the change in progress
+    way_enable_expect = {28'd0, mask};
+    apb_write(12'h000, {28'd0, mask});
+    written_at = $realtime;
+    repeat (delay) @(posedge pclk);
+    apb_transfer(1'b0, 12'h004, '0, data);
+    if (data !== 32'h1F) fail($sformatf("STATUS reads %h while the change to %b sweeps, expected 0000001f", data, mask));
+    pclk_reset_assert();
+    reset_at = $realtime;
+    repeat (3) @(posedge pclk);
+    pclk_reset_release();
+    if (written != 4'd0) begin
+      apb_transfer(1'b1, 12'h000, {28'd0, written}, data);
+      way_enable_expect = {28'd0, written};
+    end
+    apb_transfer(1'b0, 12'h000, '0, data);
+    if (data !== way_enable_expect) fail($sformatf("WAY_ENABLE reads %h after presetn, expected %h", data, way_enable_expect));
+    apb_transfer(1'b0, 12'h004, '0, data);
+    if (data !== 32'h1F) fail($sformatf("STATUS reads %h after presetn, expected 0000001f", data));
+    wait_mask_applied();
+    $display("cycle %0d: presetn fell %0d and STATUS showed %b applied %0d pclk cycles after the write of %b",
+             cycle, int'((reset_at - written_at) / 10.0), way_enable_expect[3:0],
+             int'(($realtime - written_at) / 10.0), mask);
+
+    // each line loaded after the last returned, in two rounds; only the first reads from the l2
+    ways = $countones(way_enable_expect[3:0]);
+    evidence_blocked = 1'b1;
+    for (int round = 0; round < 2; round++) begin
+      for (int k = 0; k < ways; k++) reads[k] = reads_of(lines[k]);
+      for (int k = 0; k < ways; k++) begin
+        mark = new_mark();
+        push(1'b1, load_op(with_quarter(lines[k], round), 2'd3, 1'b0, mark));
+        while (!mark_seq.exists(mark) || !accesses[mark_seq[mark]].returned) @(posedge clk);
+      end
+      missed = 0;
+      for (int k = 0; k < ways; k++) if (reads_of(lines[k]) != reads[k] + (round == 0 ? 1 : 0)) missed++;
+      if (round == 0 && missed != 0)
+        fail($sformatf("bench: %0d lines of set %h were not read exactly once by their first load", missed, set_index));
+      if (round == 1 && missed != 0)
+        fail($sformatf("mask %b in use after presetn, yet %0d of %0d lines of set %h were read again in the second round",
+                       way_enable_expect[3:0], missed, ways, set_index));
+    end
+    if (traffic) stop_traffic();
+    evidence_blocked = 1'b0;
+  endtask
+
   task automatic test_preset();
+    bit [3:0] sweep_masks [2] = '{4'b0001, 4'b0110};
     bit [31:0] data;
+    int length;
     int index;
     int mark;
     int waits;
@@ -1621,6 +1887,19 @@
     expect_model("uncorrectable event replaces the correctable one after presetn");
     clear_log();
     evidence_blocked = 1'b0;
+
+    // masks that turn ways off, with presetn early, halfway and late in their sweep
+    foreach (sweep_masks[i]) begin
+      sweep_preset_case(sweep_masks[i], 0, 1'b0);
+      timed_mask(sweep_masks[i], length);
+      sweep_preset_case(sweep_masks[i], length / 2, 1'b0);
+      // the crossing leaves idle about ten pclk cycles after presetn falls, and the sweep then ends soon after
+      sweep_preset_case(sweep_masks[i], length - 25, 1'b0);
+    end
+    sweep_preset_case(4'b1000, 0, 1'b1);
+    sweep_preset_case(4'b0011, length / 2, 1'b1);
+    sweep_preset_case(4'b0001, length / 2, 1'b0, 4'b0110);
+    set_mask(32'hF);
     hit_phase(60);
     flush_and_compare();
   endtask
@@ -1771,3 +2050,63 @@
     random_traffic(300);
     flush_and_compare();
   endtask
+
+  // every store is the first to its line since the fill, so each one queues a dirty-bit write,
+  // which may cost at most the one cycle that a forced write takes from the pipes
+  task automatic test_firststore();
+    bit [39:0] lines [64][4];
+    bit [7:0] first_set;
+    longint reads_before;
+    int first_mark;
+    int last_mark;
+    longint cycles;
+
+    // random tags with distinct halt bits at the default width, so that with
+    // fewer halt bits some lookups enable more than one tag macro
+    l2_profile(4, 12, 100, 100, 100);
+    first_set = 8'(random_below(192));
+    for (int s = 0; s < 64; s++) begin
+      for (int j = 0; j < 4; j++) begin
+        bit [25:0] tag;
+        bit clash;
+        do begin
+          tag = 26'(random64());
+          clash = 1'b0;
+          for (int i = 0; i < j; i++) if (lines[s][i][21:14] == tag[7:0]) clash = 1'b1;
+        end while (clash);
+        lines[s][j] = line_address(tag, first_set + 8'(s));
+      end
+    end
+
+    phase("fill with clean lines");
+    for (int pass = 0; pass < 3; pass++) begin
+      reads_before = l2_reads;
+      for (int s = 0; s < 64; s++) begin
+        push_paced(1'b1, load_op(with_quarter(lines[s][0], 0)), 1'b1, load_op(with_quarter(lines[s][1], 1)));
+        push_paced(1'b1, load_op(with_quarter(lines[s][2], 2)), 1'b1, load_op(with_quarter(lines[s][3], 3)));
+      end
+      wait_quiet(60);
+      if (l2_reads == reads_before) break;
+    end
+
+    phase("a first store to a clean line in every cycle");
+    first_mark = new_mark();
+    last_mark = new_mark();
+    reads_before = l2_reads;
+    for (int k = 0; k < 256; k++) begin
+      op_t store;
+      op_t load;
+      store = store_op(with_quarter(lines[k / 4][k % 4], k % 4), 2'd3, random64(), k == 0 ? first_mark : 0);
+      load = load_op(with_quarter(lines[k / 4][(k + 1) % 4], (k + 1) % 4), 2'd3, 1'b0, k == 255 ? last_mark : 0);
+      push(1'b1, store, 1'b1, load);
+    end
+    wait_slots();
+    cycles = longint'(result(last_mark).accepted) - longint'(result(first_mark).accepted) + 1;
+    $display("FIGURE first_store_cycles %0d", cycles);
+    if (l2_reads != reads_before)
+      fail($sformatf("%0d line reads during the first stores, so some line was not present", l2_reads - reads_before));
+    if (cycles > 512)
+      fail($sformatf("256 pairs with a first store to a clean line each were accepted over %0d cycles, more than 512", cycles));
+    wait_quiet();
+    flush_and_compare();
+  endtask
