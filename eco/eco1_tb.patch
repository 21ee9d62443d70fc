--- a/tb/l1d_ref_pkg.sv
+++ b/tb/l1d_ref_pkg.sv
@@ -166,4 +166,51 @@
   int l2_reads_outstanding = 0;
   int l2_beats_owed = 0;
 
+  // error log as software reads it
+  bit          log_valid = 1'b0;
+  bit [13:0]   log_info = '0;
+  int unsigned log_missed = 0;
+
+  function automatic void log_clear();
+    log_valid = 1'b0;
+    log_info = '0;
+    log_missed = 0;
+  endfunction
+
+  function automatic bit log_kept();
+    return log_valid && log_info[12];
+  endfunction
+
+  function automatic void log_count(int unsigned events);
+    log_missed = log_missed + events > 32'hFFFF ? 32'hFFFF : log_missed + events;
+  endfunction
+
+  // one delivery from clk, with the count of events found while the one before it crossed
+  function automatic void log_deliver(bit valid, bit [13:0] info, int unsigned carried);
+    if (valid && log_kept()) begin
+      log_count(carried + 1);
+    end else begin
+      if (valid) begin
+        log_valid = 1'b1;
+        log_info = info;
+      end
+      log_count(carried);
+    end
+  endfunction
+
+  // events found within one crossing, of which only the first crosses as an event
+  function automatic void log_found(bit [13:0] first, int unsigned events);
+    if (events == 0) return;
+    log_deliver(1'b1, first, 0);
+    if (events > 1) log_deliver(1'b0, '0, events - 1);
+  endfunction
+
+  function automatic bit [31:0] log_word();
+    return {log_valid, 13'd0, log_info[13:12], 4'd0, log_info[11:0]};
+  endfunction
+
+  function automatic bit [13:0] event_info(bit [7:0] set_index, bit [3:0] ways, bit uncorrectable, bit lost);
+    return {lost, uncorrectable, ways, set_index};
+  endfunction
+
 endpackage
--- a/tb/models/fakeram7_256x34_model.sv
+++ b/tb/models/fakeram7_256x34_model.sv
@@ -24,6 +24,7 @@
 
   int way;
   int applied;
+  int strays_applied;
   int corrupted_by [0:WORD_DEPTH-1];
   reg [BITS-1:0] word;
 
@@ -31,6 +32,7 @@
   initial begin
     way = tb_inject_pkg::way_of_path($sformatf("%m"), "tag_w");
     applied = 0;
+    strays_applied = 0;
     for (int i = 0; i < WORD_DEPTH; i++) begin
       mem[i] = {$urandom, $urandom};
       corrupted_by[i] = -1;
@@ -69,6 +71,13 @@
       end
       applied = applied + 1;
     end
+
+    while (strays_applied < int'(tb_inject_pkg::stray_count)) begin
+      if (tb_inject_pkg::stray_way[strays_applied] == way)
+        mem[tb_inject_pkg::stray_set[strays_applied]] = mem[tb_inject_pkg::stray_set[strays_applied]] ^
+                                                        {2'b00, tb_inject_pkg::stray_flip[strays_applied]};
+      strays_applied = strays_applied + 1;
+    end
   end
 
 endmodule
--- a/tb/pagosa_l1d_tb.sv
+++ b/tb/pagosa_l1d_tb.sv
@@ -252,6 +252,7 @@
   longint  release_edge = 0;
   bit      release_checked = 1'b1;
   bit      ready_seen = 1'b0;
+  bit      reset_bypassed = 1'b0;
 
   string   test_name = "random";
   int unsigned seed = 1;
@@ -698,10 +699,15 @@
         golden_from_l2();
       end
       if (!release_checked) begin
-        // ready rises in the cycle after the second or third edge that follows the release
-        if (cycle <= release_edge + 1 && core_req0_ready)
+        // ready rises in the cycle after the second or third edge that follows the release,
+        // and after the first one in scan_mode, which bypasses the synchronizer
+        if (!reset_bypassed && cycle <= release_edge + 1 && core_req0_ready)
           fail("ready is high before the synchronized reset can have been released");
         if (core_req0_ready) ready_seen = 1'b1;
+        if (reset_bypassed && cycle == release_edge + 1) begin
+          if (!ready_seen) fail("ready did not rise at the first edge after rst_n rose in scan_mode");
+          release_checked = 1'b1;
+        end
         if (cycle == release_edge + 3) begin
           if (!ready_seen) fail("ready did not rise by the third edge after rst_n rose");
           release_checked = 1'b1;
--- a/tb/pagosa_l1d_tests.svh
+++ b/tb/pagosa_l1d_tests.svh
@@ -437,6 +437,38 @@
       wait_quiet(10);
     end
 
+    // From an empty buffer, m pairs of stores that each need a new entry take entries from 0 up
+    // on pipe 0 and from 15 down on pipe 1. Each pipe then merges one doubleword into each entry
+    // of the last pair, and the two passes swap the doublewords, so every entry takes the top
+    // byte of its quarter from each pipe.
+    phase("merges from both pipes into every store-buffer entry");
+    begin
+      bit [39:0] lines [4];
+      for (int l = 0; l < 4; l++) begin
+        lines[l] = line_address({24'(random64()), 2'(l)}, 8'd240);
+        push(1'b1, store_op(with_quarter(lines[l], 0), 2'd3, random64()));
+      end
+      wait_quiet();
+      for (int pass = 0; pass < 2; pass++) begin
+        for (int m = 1; m <= 8; m++) begin
+          bit [39:0] older;
+          bit [39:0] younger;
+          for (int j = 0; j < m; j++)
+            push(1'b1, store_op(with_quarter(lines[j / 2], 2 * (j % 2)), 2'd3, random64()), 1'b1,
+                 store_op(with_quarter(lines[j / 2], 2 * (j % 2) + 1), 2'd3, random64()));
+          older = with_quarter(lines[(m - 1) / 2], 2 * ((m - 1) % 2));
+          younger = with_quarter(lines[(m - 1) / 2], 2 * ((m - 1) % 2) + 1);
+          push(1'b1, store_op(younger + 40'(8 - 8 * pass), 2'd3, random64()), 1'b1,
+               store_op(older + 40'(8 * pass), 2'd3, random64()));
+          push(1'b1, store_op(older + 40'(8 - 8 * pass), 2'd3, random64()), 1'b1,
+               store_op(younger + 40'(8 * pass), 2'd3, random64()));
+          push(1'b1, load_op(older + 40'd8), 1'b1, load_op(younger + 40'd8));
+          push(1'b1, load_op(younger), 1'b1, load_op(older));
+          wait_quiet();
+        end
+      end
+    end
+
     phase("a second store to a quarter at every distance from the first");
     for (int gap = 0; gap < 10; gap++) begin
       line = line_address({24'(random64()), 2'(gap)}, 8'(180 + gap));
@@ -567,12 +599,64 @@
   endtask
 
   task automatic clear_log();
+    log_clear();
     apb_write(12'h008, 32'hFFFF_FFFF);
     apb_expect(12'h008, 32'h0, 32'hFFFF_FFFF, "ERR_LOG after a clear");
     apb_expect(12'h00C, 32'h0, 32'hFFFF_FFFF, "ERR_MISSED after a clear");
     apb_expect(12'h004, 32'h0, 32'h20, "STATUS[5] after a clear");
   endtask
 
+  // a count reaches ERR_MISSED up to about 70 ns after the events that make it, so a
+  // register is read until four reads in a row agree
+  task automatic read_settled(input bit [11:0] address, output bit [31:0] data, input string what);
+    bit [31:0] last;
+    int same;
+    int reads;
+    apb_read(address, last);
+    same = 1;
+    reads = 1;
+    while (same < 4 && reads < 100) begin
+      apb_read(address, data);
+      reads++;
+      if (data == last) same++;
+      else same = 1;
+      last = data;
+    end
+    data = last;
+    if (same < 4) fail($sformatf("%s: register %h still changing after %0d reads", what, address, reads));
+  endtask
+
+  // registers against the model, where ways left at 0 match any ways
+  task automatic expect_model(string what);
+    bit [31:0] missed;
+    bit [31:0] log;
+    bit [31:0] status;
+    bit [31:0] expected;
+    bit [31:0] mask;
+    read_settled(12'h00C, missed, what);
+    apb_read(12'h008, log);
+    apb_read(12'h004, status);
+    expected = log_word();
+    mask = log_info[11:8] == 4'd0 ? ~32'h0000_0F00 : 32'hFFFF_FFFF;
+    if ((log & mask) !== (expected & mask))
+      fail($sformatf("%s: ERR_LOG reads %h, expected %h", what, log, expected));
+    if (missed !== 32'(log_missed))
+      fail($sformatf("%s: ERR_MISSED reads %0d, expected %0d", what, missed, log_missed));
+    if (status[5] !== log[31] || status[5] !== log_valid)
+      fail($sformatf("%s: STATUS reads %h with ERR_LOG %h", what, status, log));
+  endtask
+
+  // one event found by a load alone, with the fault placed first
+  task automatic found_by_load(bit [39:0] address, int bits, output int index, input int quarter = 0);
+    int mark;
+    inject(address, random_bits(bits), index);
+    mark = new_mark();
+    push(1'b1, load_op(with_quarter(address, quarter), 2'd3, 1'b0, mark));
+    wait_quiet();
+    if (bits == 2 && !result(mark).err) fail($sformatf("double-bit error on line %h did not set err", address));
+    if (bits == 1) expect_rewrite(index, "single-bit error");
+  endtask
+
   function automatic bit [3:0] way_bit(int index);
     int way;
     way = tb_inject_pkg::fault_way[index];
@@ -753,6 +837,29 @@
     wait_quiet();
   endtask
 
+  // the saturating stream keeps its state in the module, because under Verilator a loop
+  // forked with join_none does not see the forking task's automatic variables change
+  bit [39:0] stream_line;
+  bit stream_faults_stop = 1'b0;
+  bit stream_loads_stop = 1'b0;
+  int stream_faults = 0;
+
+  task automatic stream_loads();
+    while (!stream_loads_stop)
+      push_paced(1'b1, load_op(with_quarter(stream_line, 0)), 1'b1, load_op(with_quarter(stream_line, 1 + random_below(3))));
+  endtask
+
+  task automatic stream_faults_in();
+    int fault;
+    while (!stream_faults_stop) begin
+      fault = tb_inject_pkg::add_fault(set_of(stream_line), stream_line[39:14], random_bits(1));
+      stream_faults++;
+      repeat (2) @(posedge clk);
+      while (tb_inject_pkg::fault_hits[fault] != 0 && !tb_inject_pkg::fault_rewritten[fault]) @(posedge clk);
+      if (tb_inject_pkg::fault_count >= tb_inject_pkg::MAX_FAULTS - 8) stream_faults_stop = 1'b1;
+    end
+  endtask
+
   task automatic test_tagerr();
     longint reads_before;
     bit [23:0] upper_tag [4];
@@ -763,6 +870,7 @@
     int mark1;
     access_t entry;
     bit [25:0] tag;
+    bit [39:0] kept [$];
     l2_profile(3, 10, 100, 100, 100);
 
     // lines 0..15 in sets 0x30.., lines 16..19 share the low tag byte in pairs
@@ -899,6 +1007,40 @@
       clear_log();
     end
 
+    // Four lines fill the four ways of a set, so the twelve sets try every ordered pair of ways.
+    // The correction has landed long before the second load, which must find no error.
+    phase("a single-bit error found beside a first store to another way of the set");
+    for (int k = 0; k < 12; k++) begin
+      bit [39:0] way_line [4];
+      bit [7:0] set_index;
+      int faulty;
+      int stored;
+      op_t load;
+      op_t store;
+      set_index = 8'h60 + 8'(k);
+      faulty = k / 3;
+      stored = (faulty + 1 + k % 3) % 4;
+      for (int j = 0; j < 4; j++) begin
+        way_line[j] = line_address({24'(random64()), 2'(j)}, set_index);
+        push(1'b1, load_op(with_quarter(way_line[j], 0)));
+      end
+      wait_quiet(20);
+      inject(way_line[faulty], random_bits(1), index);
+      load = load_op(with_quarter(way_line[faulty], 1));
+      store = store_op(with_quarter(way_line[stored], 2), 2'd3, random64());
+      if (k % 2 == 0) push(1'b1, load, 1'b1, store);
+      else push(1'b1, store, 1'b1, load);
+      wait_quiet();
+      expect_log(set_index, way_bit(index), 1'b0, 1'b0, 0, "single-bit error beside a first store");
+      clear_log();
+      push(1'b1, load_op(with_quarter(way_line[faulty], 3)));
+      wait_quiet();
+      repeat (300) @(posedge clk);
+      apb_expect(12'h008, 32'h0, 32'hFFFF_FFFF,
+                 $sformatf("ERR_LOG after a second load of a line in way %0d corrected beside a first store",
+                           tb_inject_pkg::fault_way[index]));
+    end
+
     // loads of the line keep its tag macro busy, so the store's dirty-bit write is still queued
     // when they find the error, and the correction must keep the dirty bit
     phase("a single-bit error found while the line's dirty-bit write is queued");
@@ -930,16 +1072,97 @@
     for (int i = 10; i < 13; i++) push(1'b1, load_op(with_quarter(line[i], 1)));
     wait_quiet();
     repeat (300) @(posedge clk);
+    log_found(event_info(set_of(line[10]), 4'd0, 1'b1, 1'b0), 3);
+    expect_model("burst of double-bit errors, the first kept");
+    retire_faults();
+    clear_log();
+
+    // lines 0..11 of the kept-log cases in sets 0x40.., line 0 dirty
+    for (int i = 0; i < 12; i++) kept.push_back(line_address({24'(random64()), 2'(i)}, 8'(8'h40 + i)));
+    foreach (kept[i]) push(1'b1, load_op(with_quarter(kept[i], 0)));
+    push(1'b1, store_op(with_quarter(kept[0], 2), 2'd3, random64()));
+    wait_quiet(80);
+
+    phase("an uncorrectable event is kept against later events, which are counted with their carried counts");
+    found_by_load(kept[0], 2, index, 2);
+    retire_faults();
+    log_found(event_info(set_of(kept[0]), way_bit(index), 1'b1, 1'b1), 1);
+    expect_model("uncorrectable event with data lost");
+    found_by_load(kept[1], 1, index);
+    log_found(event_info(set_of(kept[1]), way_bit(index), 1'b0, 1'b0), 1);
+    expect_model("correctable event after a kept one");
+    for (int i = 2; i < 6; i++) inject(kept[i], random_bits(1), index);
+    for (int i = 2; i < 6; i++) push(1'b1, load_op(with_quarter(kept[i], 1)));
+    wait_quiet();
+    log_found(event_info(set_of(kept[2]), 4'd0, 1'b0, 1'b0), 4);
+    expect_model("burst of four correctable events after a kept one");
+    found_by_load(kept[6], 2, index);
+    retire_faults();
+    log_found(event_info(set_of(kept[6]), way_bit(index), 1'b1, 1'b0), 1);
+    expect_model("uncorrectable event after a kept one");
+    for (int i = 7; i < 10; i++) inject(kept[i], random_bits(2), index);
+    for (int i = 7; i < 10; i++) push(1'b1, load_op(with_quarter(kept[i], 1)));
+    wait_quiet();
+    retire_faults();
+    log_found(event_info(set_of(kept[7]), 4'd0, 1'b1, 1'b0), 3);
+    expect_model("burst of three uncorrectable events after a kept one");
+    clear_log();
+
+    phase("a correctable event in the log is replaced by the next event of either kind");
+    found_by_load(kept[10], 1, index);
+    log_found(event_info(set_of(kept[10]), way_bit(index), 1'b0, 1'b0), 1);
+    expect_model("correctable event logged");
+    found_by_load(kept[1], 1, index, 3);
+    log_found(event_info(set_of(kept[1]), way_bit(index), 1'b0, 1'b0), 1);
+    expect_model("correctable event replaced by a correctable one");
+    found_by_load(kept[11], 2, index);
+    retire_faults();
+    log_found(event_info(set_of(kept[11]), way_bit(index), 1'b1, 1'b0), 1);
+    expect_model("correctable event replaced by an uncorrectable one");
+    found_by_load(kept[10], 1, index, 2);
+    log_found(event_info(set_of(kept[10]), way_bit(index), 1'b0, 1'b0), 1);
+    expect_model("correctable event after the replacing one");
+    clear_log();
+
+    // loads on both pipes keep the tag macro busy, so most lookups find the error again
+    // before its correction lands, and a new fault follows each correction
+    phase("ERR_MISSED saturates at 0xFFFF while an uncorrectable event is kept");
+    touch(kept[7]);
+    found_by_load(kept[7], 2, index);
+    retire_faults();
+    log_found(event_info(set_of(kept[7]), way_bit(index), 1'b1, 1'b0), 1);
+    expect_model("uncorrectable event before the saturating stream");
     begin
       bit [31:0] data;
-      apb_read(12'h008, data);
-      if (data[31] !== 1'b1 || data[16] !== 1'b1 || (data[7:0] !== set_of(line[10]) && data[7:0] !== set_of(line[11]) &&
-          data[7:0] !== set_of(line[12])))
-        fail($sformatf("burst of double-bit errors: ERR_LOG reads %h", data));
-      apb_read(12'h00C, data);
-      if (data < 32'd1 || data > 32'd16) fail($sformatf("burst of double-bit errors: ERR_MISSED reads %h", data));
+      bit [31:0] previous;
+      longint start;
+      stream_faults = 0;
+      stream_faults_stop = 1'b0;
+      stream_loads_stop = 1'b0;
+      stream_line = kept[10];
+      fork
+        stream_loads();
+        stream_faults_in();
+      join_none
+      previous = 0;
+      start = cycle;
+      do begin
+        repeat (4000) @(posedge clk);
+        apb_read(12'h00C, data);
+        if (data < previous) fail($sformatf("ERR_MISSED fell from %h to %h before saturating", previous, data));
+        previous = data;
+      end while (data != 32'hFFFF && !stream_faults_stop && cycle - start < 150000);
+      $display("ERR_MISSED read %h after %0d cycles and %0d faults", data, cycle - start, stream_faults);
+
+      // the last fault is found and corrected before the loads stop
+      repeat (1000) @(posedge clk);
+      stream_faults_stop = 1'b1;
+      repeat (100) @(posedge clk);
+      stream_loads_stop = 1'b1;
+      wait_quiet();
     end
-    retire_faults();
+    log_count(32'h10000);
+    expect_model("ERR_MISSED saturated");
     clear_log();
 
     // no access finds these faults, so no err is allowed, and the bench drops the stores itself
@@ -1053,14 +1276,50 @@
     set_mask(32'hF);
     stop_traffic();
     hit_phase(100);
+    swept_ways_case();
     flush_and_compare();
   endtask
 
+  // Five lines of one halt value per set fill ways 0, 1, 2, 3 and 0 in turn, one way on at a time,
+  // so each change sweeps the line before. Hits to the fourth and fifth lines then run the halt
+  // compare against the swept entries, whose tag words hold a fault that must never be found.
+  task automatic swept_ways_case();
+    bit [39:0] swept [256][5];
+    phase("faults in the tag words of swept lines, beside hits with their halt bits");
+    l2_profile(3, 10, 100, 100, 100);
+    for (int s = 0; s < 256; s++) begin
+      bit [5:0] halt;
+      halt = 6'(random64());
+      for (int round = 0; round < 5; round++) swept[s][round] = line_address({17'(random64()), 3'(round), halt}, 8'(s));
+    end
+    for (int round = 0; round < 5; round++) begin
+      set_mask(32'd1 << (round % 4));
+      for (int s = 0; s < 256; s++) push_paced(1'b1, load_op(with_quarter(swept[s][round], 0)));
+      wait_quiet();
+      if (round >= 3) begin
+        set_mask(32'hF);
+        for (int s = 0; s < 256; s++) begin
+          for (int w = 0; w < 4; w++) begin
+            if ((round == 3 && w != 3) || (round == 4 && w == 3)) tb_inject_pkg::add_stray(8'(s), w, random_bits(1));
+          end
+        end
+        for (int s = 0; s < 256; s += 2)
+          push_paced(1'b1, load_op(with_quarter(swept[s][round], 1)), 1'b1, load_op(with_quarter(swept[s + 1][round], 2)));
+        wait_quiet();
+        repeat (300) @(posedge clk);
+        apb_expect(12'h008, 32'h0, 32'hFFFF_FFFF, $sformatf("ERR_LOG after hits beside swept ways, round %0d", round));
+      end
+    end
+  endtask
+
   task automatic test_reset();
     int waits;
     bit [31:0] data;
     bit [31:0] log_before;
     int index;
+    int mark;
+    bit [39:0] kept;
+    bit [39:0] other;
     l2_profile(6, 20, 80, 80, 80);
     make_pool(16, 6, 0, 8'd0);
     warm_pool(1'b1);
@@ -1134,6 +1393,114 @@
     clk_reset(2);
     repeat (500) @(posedge clk);
     stop_traffic();
+
+    // set 0xC8 lies outside the pool, so the traffic never touches these lines
+    phase("rst_n alone in mid-traffic while ERR_LOG keeps an uncorrectable event, a register read in the first pclk cycle after");
+    evidence_blocked = 1'b1;
+    kept = line_address(26'h2AA_AAAA, 8'hC8);
+    other = line_address(26'h0CC_CCCF, 8'hC8);
+    touch(kept);
+    touch(other);
+    clear_log();
+    found_by_load(kept, 2, index);
+    retire_faults();
+    log_found(event_info(8'hC8, way_bit(index), 1'b1, 1'b0), 1);
+    found_by_load(other, 1, index);
+    log_found(event_info(8'hC8, way_bit(index), 1'b0, 1'b0), 1);
+    expect_model("correctable event counted before the clk reset");
+    apb_read(12'h008, log_before);
+    background_traffic();
+    repeat (200) @(posedge clk);
+    inject(other, random_bits(1), index);
+    mark = new_mark();
+    push(1'b1, load_op(with_quarter(other, 1), 2'd3, 1'b0, mark));
+    while (!mark_seq.exists(mark) || !accesses[mark_seq[mark]].returned) @(posedge clk);
+    @(posedge clk);
+    #(clk_period * 0.3);
+    rst_n = 1'b0;
+    repeat (4) @(posedge clk);
+    #(clk_period * 0.4);
+    rst_n = 1'b1;
+    disturb(200);
+    @(posedge pclk);
+    apb_transfer(1'b0, 12'h008, '0, data);
+    if (data !== log_before) fail($sformatf("ERR_LOG reads %h in the first pclk cycle after rst_n, expected %h", data, log_before));
+    read_settled(12'h00C, data, "ERR_MISSED after the clk reset");
+
+    // the event found just before the reset was either delivered or dropped with it
+    if (data == 32'(log_missed)) begin
+      $display("event found just before rst_n: dropped");
+    end else if (data == 32'(log_missed) + 1) begin
+      $display("event found just before rst_n: delivered");
+      log_count(1);
+    end else begin
+      fail($sformatf("ERR_MISSED reads %0d after the clk reset, expected %0d or %0d", data, log_missed, log_missed + 1));
+    end
+    expect_model("kept event after the clk reset");
+    wait_mask_applied();
+    stop_traffic();
+    evidence_blocked = 1'b1;
+
+    // the macros keep their words through the reset, so a line filled again may stand
+    // in two ways, and the fault goes to a line not filled before
+    other = line_address(26'h1E1_E1E1, 8'hC8);
+    touch(other);
+    found_by_load(other, 1, index);
+    log_found(event_info(8'hC8, way_bit(index), 1'b0, 1'b0), 1);
+    expect_model("correctable event counted after the clk reset");
+    clear_log();
+
+    // both resets low while scan_mode changes, so that no reset output glitches
+    phase("scan_mode: both resets reach the logic without their synchronizers");
+    push(1'b1, load_op(with_quarter(other, 2)));
+    wait_quiet();
+    @(posedge clk);
+    #(clk_period * 0.3);
+    rst_n = 1'b0;
+    pclk_reset_assert();
+    scan_mode = 1'b1;
+    reset_bypassed = 1'b1;
+    repeat (3) @(posedge pclk);
+    pclk_reset_release();
+    @(posedge pclk);
+    #1.0;
+    if (apb_pready !== 1'b1) fail("apb_pready is low after the first pclk edge after presetn rose in scan_mode");
+    mark = new_mark();
+    push(1'b1, store_op(with_quarter(other, 1), 2'd3, random64()), 1'b1, load_op(with_quarter(other, 3)));
+    push(1'b1, load_op(with_quarter(other, 1), 2'd3, 1'b0, mark));
+    @(posedge clk);
+    #(clk_period * 0.4);
+    rst_n = 1'b1;
+    disturb(200);
+
+    // a cache held in reset would only hang the run from here
+    repeat (3) @(posedge clk);
+    if (failures > 0) begin
+      $display("BENCH FAIL %0d failures, run stopped", failures);
+      $finish;
+    end
+    wait_quiet();
+    void'(result(mark));
+    apb_expect(12'h000, 32'hF, 32'hFFFF_FFFF, "WAY_ENABLE after both resets in scan_mode");
+    wait_mask_applied();
+    set_mask(32'h1);
+    set_mask(32'hF);
+
+    phase("scan_mode off again under both resets");
+    @(posedge clk);
+    #(clk_period * 0.3);
+    rst_n = 1'b0;
+    pclk_reset_assert();
+    scan_mode = 1'b0;
+    repeat (3) @(posedge pclk);
+    reset_bypassed = 1'b0;
+    pclk_reset_release();
+    @(posedge clk);
+    #(clk_period * 0.4);
+    rst_n = 1'b1;
+    disturb(200);
+    wait_mask_applied();
+    evidence_blocked = 1'b0;
     flush_and_compare();
   endtask
 
@@ -1142,6 +1509,8 @@
     int index;
     int mark;
     int waits;
+    bit [39:0] kept;
+    bit [39:0] other;
     l2_profile(4, 12, 90, 90, 90);
     make_pool(16, 4, 0, 8'd0);
     warm_pool(1'b1);
@@ -1210,13 +1579,98 @@
     set_mask(32'hF);
     evidence_blocked = 1'b0;
     stop_traffic();
+
+    // the correctable event is found while presetn is low, so it is held in clk
+    // and lands in the log that the reset cleared
+    phase("presetn alone in mid-traffic while ERR_LOG keeps an uncorrectable event, a register read in the first cycle after");
+    evidence_blocked = 1'b1;
+    kept = line_address(26'h2AA_AAAA, 8'hC8);
+    other = line_address(26'h0CC_CCCF, 8'hC8);
+    touch(kept);
+    touch(other);
+    clear_log();
+    found_by_load(kept, 2, index);
+    retire_faults();
+    log_found(event_info(8'hC8, way_bit(index), 1'b1, 1'b0), 1);
+    found_by_load(other, 1, index);
+    log_found(event_info(8'hC8, way_bit(index), 1'b0, 1'b0), 1);
+    expect_model("correctable event counted before presetn");
+    background_traffic();
+    repeat (100) @(posedge clk);
+    pclk_reset_assert();
+    inject(other, random_bits(1), index);
+    mark = new_mark();
+    push(1'b1, load_op(with_quarter(other, 2), 2'd3, 1'b0, mark));
+    while (!mark_seq.exists(mark) || !accesses[mark_seq[mark]].returned) @(posedge clk);
+    repeat (2) @(posedge pclk);
+    if (presetn !== 1'b0) fail("bench: presetn rose before the event was found");
+    pclk_reset_release();
+    log_clear();
+    apb_transfer(1'b0, 12'h00C, '0, data);
+    if (data !== 32'h0) fail($sformatf("ERR_MISSED reads %h in the first transfer after presetn", data));
+    expect_rewrite(index, "single-bit error during presetn");
+    log_found(event_info(8'hC8, way_bit(index), 1'b0, 1'b0), 1);
+    expect_model("event held through presetn, logged after it");
+    wait_mask_applied();
+    stop_traffic();
+    kept = line_address(26'h0F0_F0F0, 8'hC8);
+    touch(kept);
+    found_by_load(kept, 2, index);
+    retire_faults();
+    log_found(event_info(8'hC8, way_bit(index), 1'b1, 1'b0), 1);
+    expect_model("uncorrectable event replaces the correctable one after presetn");
+    clear_log();
+    evidence_blocked = 1'b0;
     hit_phase(60);
     flush_and_compare();
   endtask
 
+  // a delivery reaches ERR_LOG a fixed number of pclk edges after the lookup that finds the
+  // event, as long as the load starts at the same clk phase after a pclk edge
+  longint delivery_phase_ps = -1;
+
+  // an uncorrectable event kept, then an event found on another line with a clear placed
+  // that many pclk edges after the aligned edge, or none when it is negative
+  task automatic delivery_trial(bit [39:0] kept_line, bit [39:0] found_line, int offset,
+                                output bit [31:0] log, output bit [31:0] missed, output bit [13:0] info);
+    int index;
+    realtime pclk_edge;
+    longint phase_ps;
+    bit [31:0] unused;
+    touch(kept_line);
+    clear_log();
+    found_by_load(kept_line, 2, index);
+    retire_faults();
+    log_found(event_info(set_of(kept_line), way_bit(index), 1'b1, 1'b0), 1);
+    expect_model("uncorrectable event ahead of a clear near a delivery");
+    inject(found_line, random_bits(1), index);
+    info = event_info(set_of(found_line), way_bit(index), 1'b0, 1'b0);
+    do begin
+      @(posedge pclk);
+      pclk_edge = $realtime;
+      @(posedge clk);
+      phase_ps = longint'(($realtime - pclk_edge) * 1000.0);
+    end while (delivery_phase_ps >= 0 ? phase_ps != delivery_phase_ps : (phase_ps < 200 || phase_ps > 750));
+    delivery_phase_ps = phase_ps;
+    #0.2;
+    push(1'b1, load_op(with_quarter(found_line, 1)));
+    if (offset >= 0) begin
+      repeat (offset) @(posedge pclk);
+      apb_transfer(1'b1, 12'h008, 32'h0, unused);
+    end
+    wait_quiet();
+    expect_rewrite(index, "single-bit error near a clear");
+    read_settled(12'h00C, missed, "ERR_MISSED after a clear near a delivery");
+    apb_read(12'h008, log);
+  endtask
+
   task automatic test_apb();
     bit [31:0] data;
     int index;
+    bit [31:0] missed;
+    bit [13:0] info;
+    int last_logged;
+    int first_empty;
     l2_profile(4, 12, 90, 90, 90);
     make_pool(16, 6, 0, 8'd0);
 
@@ -1266,6 +1720,50 @@
     apb_write(12'h008, 32'h0);
     apb_expect(12'h008, 32'h0, 32'hFFFF_FFFF, "ERR_LOG after a write of 0");
     apb_expect(12'h004, 32'hF, 32'hFFFF_FFFF, "STATUS after the log cleared");
+
+    // a write in the cycle of a delivery acts first, so placed at each pclk edge in turn,
+    // writes up to the delivery's edge leave the event logged and later ones an empty log
+    phase("ERR_LOG cleared at each pclk edge around a delivery while an uncorrectable event is kept");
+    delivery_trial(line_address(26'(random64()), 8'hC8), pool[5], -1, data, missed, info);
+    log_found(info, 1);
+    if (data !== log_word() || missed !== 32'(log_missed))
+      fail($sformatf("no clear: ERR_LOG reads %h and ERR_MISSED %0d, expected %h and %0d", data, missed, log_word(), log_missed));
+    last_logged = -1;
+    first_empty = -1;
+    for (int offset = 0; offset < 7; offset++) begin
+      delivery_trial(line_address(26'(random64()), 8'hC8), pool[5], offset, data, missed, info);
+      log_clear();
+      log_found(info, 1);
+      if (data === log_word() && missed === 32'd0) begin
+        if (first_empty >= 0) fail($sformatf("clear at pclk edge %0d: event logged after a clear at edge %0d lost it", offset + 2, first_empty + 2));
+        last_logged = offset;
+      end else if (data === 32'd0 && missed === 32'd0) begin
+        if (first_empty < 0) first_empty = offset;
+      end else begin
+        fail($sformatf("clear at pclk edge %0d of a delivery: ERR_LOG reads %h and ERR_MISSED %0d, expected %h and 0, or 0 and 0",
+                       offset + 2, data, missed, log_word()));
+      end
+    end
+    if (last_logged < 0 || first_empty < 0)
+      fail("the clears did not span the delivery of the event");
+    else
+      $display("the clear at pclk edge %0d after the load met the delivery", last_logged + 2);
+    clear_log();
+
+    phase("STATUS[5] follows ERR_LOG[31] through a kept event, a counted one and a clear");
+    apb_expect(12'h004, 32'h0, 32'h20, "STATUS[5] with ERR_LOG empty");
+    touch(pool[6]);
+    found_by_load(pool[6], 2, index);
+    retire_faults();
+    log_found(event_info(set_of(pool[6]), way_bit(index), 1'b1, 1'b0), 1);
+    expect_model("STATUS[5] with an uncorrectable event kept");
+    found_by_load(pool[5], 1, index);
+    log_found(event_info(set_of(pool[5]), way_bit(index), 1'b0, 1'b0), 1);
+    expect_model("STATUS[5] with a correctable event counted");
+    apb_write(12'h00C, 32'h0);
+    apb_write(12'h004, 32'h0);
+    expect_model("ERR_MISSED and STATUS after writes to them");
+    clear_log();
     evidence_blocked = 1'b0;
     forget_all_lines();
 
--- a/tb/tb_inject_pkg.sv
+++ b/tb/tb_inject_pkg.sv
@@ -2,7 +2,7 @@
 
 package tb_inject_pkg;
 
-  localparam int MAX_FAULTS = 64;
+  localparam int MAX_FAULTS = 16384;
 
   // faults requested by the bench, applied by the tag macro models
   int unsigned fault_count = 0;
@@ -17,6 +17,13 @@
   bit [33:0] fault_original [MAX_FAULTS];
   bit [33:0] fault_rewrite [MAX_FAULTS];
 
+  // faults placed in the word of one set and way, whatever the word holds
+  localparam int MAX_STRAYS = 2048;
+  int unsigned stray_count = 0;
+  bit [7:0]  stray_set [MAX_STRAYS];
+  int        stray_way [MAX_STRAYS];
+  bit [31:0] stray_flip [MAX_STRAYS];
+
   // macro activity by way
   longint tag_enables [4];
   longint tag_writes [4];
@@ -50,6 +57,13 @@
     return index;
   endfunction
 
+  function automatic void add_stray(bit [7:0] set_index, int way, bit [31:0] flip);
+    stray_set[stray_count] = set_index;
+    stray_way[stray_count] = way;
+    stray_flip[stray_count] = flip;
+    stray_count = stray_count + 1;
+  endfunction
+
   // way number from an instance path such as ...u_tag_w2.u_macro
   function automatic int way_of_path(string path, string key);
     int length;
