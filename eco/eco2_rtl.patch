diff --git a/rtl/dirty_queue.sv b/rtl/dirty_queue.sv
index aa4e225..ede18eb 100644
--- a/rtl/dirty_queue.sv
+++ b/rtl/dirty_queue.sv
@@ -28,14 +28,18 @@ module dirty_queue (
   output logic        fold_dirty
 );
 
-  logic        valid [4];
-  logic [7:0]  set [4];
-  logic [1:0]  way [4];
-  logic [33:0] word [4];
-  logic        stale [4];
+  // Six entries, because a first store to a clean line in every cycle keeps
+  // about five requests between stage W and their issue.
+  localparam int SLOTS = 6;
+
+  logic        valid [SLOTS];
+  logic [7:0]  set [SLOTS];
+  logic [1:0]  way [SLOTS];
+  logic [33:0] word [SLOTS];
+  logic        stale [SLOTS];
 
   logic        offered;
-  logic [1:0]  offered_slot;
+  logic [2:0]  offered_slot;
   logic [3:0]  wait_count;
 
   // writes issued in the last three cycles
@@ -75,7 +79,7 @@ module dirty_queue (
     recent_dirty_ways = 4'd0;
     free_slots = 3'd0;
     pick_ways = 4'd0;
-    for (int i = 0; i < 4; i++) begin
+    for (int i = 0; i < SLOTS; i++) begin
       if (valid[i] && set[i] == request_set) begin
         queued[way[i]] = 1'b1;
       end
@@ -100,38 +104,52 @@ module dirty_queue (
   end
 
   // room for new entries, from registered state alone
+  // A slot whose write issued last cycle is free when the requests that stage W
+  // makes now are placed, so it counts as room.
   // Corrections are queued without asking for room, so the pending requests can
   // outnumber the free slots. The room then reads zero instead of wrapping.
   logic [2:0] pending_count;
+  logic       leaving;
+  logic [2:0] spare_slots;
 
   assign pending_count = 3'($countones(pend_enqueue));
-  assign room = (pending_count > free_slots) ? 3'd0 : free_slots - pending_count;
+  assign leaving = issued & offered & !stale[offered_slot];
+  assign spare_slots = free_slots + 3'(leaving);
+  assign room = (pending_count > spare_slots) ? 3'd0 : spare_slots - pending_count;
 
-  // offer: lowest slot not blocked, none in the cycle after an issue
-  logic [1:0] offer_slot;
+  // offer: lowest slot not blocked, other than the one that issued last cycle
+  logic [2:0] offer_slot;
   logic       candidate;
 
   always_comb begin
     candidate = 1'b0;
-    offer_slot = 2'd0;
-    for (int i = 3; i >= 0; i--) begin
-      if (valid[i] && !(block_valid && set[i] == block_set && way[i] == block_way)) begin
+    offer_slot = 3'd0;
+    for (int i = SLOTS - 1; i >= 0; i--) begin
+      if (valid[i] && !(issued && offered_slot == 3'(i)) && !(block_valid && set[i] == block_set && way[i] == block_way)) begin
         candidate = 1'b1;
-        offer_slot = 2'(i);
+        offer_slot = 3'(i);
       end
     end
   end
 
-  assign offer = candidate & !issued;
+  assign offer = candidate;
   assign offer_set = set[offer_slot];
   assign offer_way = way[offer_slot];
   assign offer_word = word[offer_slot];
-  assign force_request = offer & (wait_count >= 4'd8);
+
+  // forced write
+  // A write whose last offer found its tag macro busy takes a slot at once when
+  // the room is three or less, because the stores already in stages A to W can
+  // fill that room before the slot frees an entry.
+  logic waiting;
+
+  assign waiting = offered & !issued;
+  assign force_request = offer & ((wait_count >= 4'd8) | (waiting & (room <= 3'd3)));
 
   // fold
   always_comb begin
     fold_dirty = 1'b0;
-    for (int i = 0; i < 4; i++) begin
+    for (int i = 0; i < SLOTS; i++) begin
       if (valid[i] && set[i] == block_set && way[i] == block_way) begin
         fold_dirty = fold_dirty | word[i][33];
       end
@@ -144,21 +162,21 @@ module dirty_queue (
   // placement of the pending requests: a request merges into the entry
   // of its set and way, and otherwise the k-th new request (stores first,
   // then by way) takes the k-th free slot, so no slot choice waits on another
-  logic [3:0] folded_ways;
-  logic [3:0] merged_ways;
-  logic [3:0] merge_slot;
-  logic [3:0] need_ways;
-  logic [1:0] need_rank [4];
-  logic [1:0] free_rank [4];
-  logic [3:0] alloc_slot;
-  logic [1:0] alloc_way [4];
+  logic [3:0]       folded_ways;
+  logic [3:0]       merged_ways;
+  logic [SLOTS-1:0] merge_slot;
+  logic [3:0]       need_ways;
+  logic [1:0]       need_rank [4];
+  logic [2:0]       free_rank [SLOTS];
+  logic [SLOTS-1:0] alloc_slot;
+  logic [1:0]       alloc_way [SLOTS];
 
   always_comb begin
     merged_ways = 4'd0;
     for (int w = 0; w < 4; w++) begin
       folded_ways[w] = fold_enable & (pend_set == block_set) & (block_way == 2'(w));
     end
-    for (int i = 0; i < 4; i++) begin
+    for (int i = 0; i < SLOTS; i++) begin
       merge_slot[i] = 1'b0;
       if (valid[i] && set[i] == pend_set) begin
         merged_ways[way[i]] = 1'b1;
@@ -176,20 +194,20 @@ module dirty_queue (
       end
     end
 
-    for (int i = 0; i < 4; i++) begin
-      free_rank[i] = 2'd0;
+    for (int i = 0; i < SLOTS; i++) begin
+      free_rank[i] = 3'd0;
       for (int j = 0; j < i; j++) begin
         if (!valid[j]) begin
-          free_rank[i] = free_rank[i] + 2'd1;
+          free_rank[i] = free_rank[i] + 3'd1;
         end
       end
     end
 
-    for (int i = 0; i < 4; i++) begin
+    for (int i = 0; i < SLOTS; i++) begin
       alloc_slot[i] = 1'b0;
       alloc_way[i] = 2'd0;
       for (int w = 0; w < 4; w++) begin
-        if (!valid[i] && need_ways[w] && need_rank[w] == free_rank[i]) begin
+        if (!valid[i] && need_ways[w] && 3'(need_rank[w]) == free_rank[i]) begin
           alloc_slot[i] = 1'b1;
           alloc_way[i] = 2'(w);
         end
@@ -200,12 +218,12 @@ module dirty_queue (
   // table update
   always_ff @(posedge clk) begin
     if (!rst_n) begin
-      for (int i = 0; i < 4; i++) begin
+      for (int i = 0; i < SLOTS; i++) begin
         valid[i] <= 1'b0;
         stale[i] <= 1'b0;
       end
       offered <= 1'b0;
-      offered_slot <= 2'd0;
+      offered_slot <= 3'd0;
       wait_count <= 4'd0;
       for (int r = 0; r < 3; r++) begin
         recent_valid[r] <= 1'b0;
@@ -221,7 +239,7 @@ module dirty_queue (
       end
 
       if (fold_enable) begin
-        for (int i = 0; i < 4; i++) begin
+        for (int i = 0; i < SLOTS; i++) begin
           if (valid[i] && set[i] == block_set && way[i] == block_way) begin
             valid[i] <= 1'b0;
           end
@@ -229,14 +247,14 @@ module dirty_queue (
       end
 
       // merges and new entries
-      for (int i = 0; i < 4; i++) begin
+      for (int i = 0; i < SLOTS; i++) begin
         if (merge_slot[i]) begin
           word[i] <= {word[i][33] | pend_words[way[i]][33], pend_words[way[i]][32:0]};
           valid[i] <= 1'b1;
-          if (offer && offer_slot == 2'(i)) begin
+          if (offer && offer_slot == 3'(i)) begin
             stale[i] <= 1'b1;
           end
-          if (issued && offered && offered_slot == 2'(i)) begin
+          if (issued && offered && offered_slot == 3'(i)) begin
             stale[i] <= 1'b0;
           end
         end
diff --git a/rtl/pagosa_l1d.sv b/rtl/pagosa_l1d.sv
index 343f5d8..3885aa6 100644
--- a/rtl/pagosa_l1d.sv
+++ b/rtl/pagosa_l1d.sv
@@ -207,12 +207,10 @@ module pagosa_l1d #(
   logic [3:0]           invalidate_ways;
   logic [7:0]           invalidate_set;
   logic [3:0]           invalidate_valid;
-  logic                 drain_valid;
-  logic [35:0]          drain_address;
-  logic [1:0]           drain_way;
+  logic [15:0]          drain_offer;
+  logic [15:0]          drain_taken;
+  logic [7:0]           drain_set;
   logic [127:0]         drain_data;
-  logic [3:0]           drain_busy;
-  logic                 drain_accept;
   logic                 dirty_offer;
   logic [7:0]           dirty_set;
   logic [1:0]           dirty_way;
@@ -265,12 +263,10 @@ module pagosa_l1d #(
     .invalidate_ways    (invalidate_ways),
     .invalidate_set     (invalidate_set),
     .invalidate_valid   (invalidate_valid),
-    .drain_valid        (drain_valid),
-    .drain_address      (drain_address),
-    .drain_way          (drain_way),
+    .drain_offer        (drain_offer),
+    .drain_taken        (drain_taken),
+    .drain_set          (drain_set),
     .drain_data         (drain_data),
-    .drain_busy         (drain_busy),
-    .drain_accept       (drain_accept),
     .dirty_offer        (dirty_offer),
     .dirty_set          (dirty_set),
     .dirty_way          (dirty_way),
@@ -669,12 +665,10 @@ module pagosa_l1d #(
     .match1_address (match_address[1]),
     .match1_hit     (match1_hit),
     .match1_data    (match_data[1]),
-    .drain_busy     (drain_busy),
-    .drain_valid    (drain_valid),
-    .drain_address  (drain_address),
-    .drain_way      (drain_way),
+    .drain_offer    (drain_offer),
+    .drain_taken    (drain_taken),
+    .drain_set      (drain_set),
     .drain_data     (drain_data),
-    .drain_accept   (drain_accept),
     .flush_enable   (flush_enable),
     .flush_set      (flush_set),
     .flush_way      (flush_way),
@@ -890,6 +884,7 @@ module pagosa_l1d #(
   way_sweep u_way_sweep (
     .clk          (clk),
     .rst_n        (rst_sync_n),
+    .clk_idle     (clk_idle),
     .request      (mask_request),
     .request_mask (mask_request_mask),
     .applied      (mask_applied),
diff --git a/rtl/stage_a.sv b/rtl/stage_a.sv
index 20dcbc5..c3aba08 100644
--- a/rtl/stage_a.sv
+++ b/rtl/stage_a.sv
@@ -37,12 +37,10 @@ module stage_a #(
   output logic [3:0]           invalidate_valid,
 
   // store buffer drain
-  input  logic                 drain_valid,
-  input  logic [35:0]          drain_address,
-  input  logic [1:0]           drain_way,
+  input  logic [15:0]          drain_offer,
+  output logic [15:0]          drain_taken,
+  input  logic [7:0]           drain_set,
   input  logic [127:0]         drain_data,
-  output logic [3:0]           drain_busy,
-  output logic                 drain_accept,
 
   // dirty-bit queue
   input  logic                 dirty_offer,
@@ -147,62 +145,151 @@ module stage_a #(
   assign tag_used = enable[0] | enable[1];
   assign pipe_set = set_index[0];
 
-  // drain into a quarter no pipe uses
-  logic slot_data;
-  logic [1:0] drain_quarter;
-  logic [7:0] drain_set;
+  // data macros that the pipes read
+  logic [15:0] pipe_read;
+
+  always_comb begin
+    for (int w = 0; w < 4; w++) begin
+      for (int q = 0; q < 4; q++) begin
+        pipe_read[4*w+q] = (enable[0][w] & (quarter[0] == 2'(q))) | (enable[1][w] & (quarter[1] == 2'(q)));
+      end
+    end
+  end
+
+  // drain into a data macro that no pipe and no slot uses
+  // a macro in a quarter that no pipe uses is free from flops. In a quarter that a pipe
+  // uses, the late way enables decide: the lowest free way of pipe 0's quarter, else the
+  // lowest of pipe 1's. Every early term is formed per macro beforehand, so the enables
+  // pass one and-or level before the drain flops.
+  logic        slot_data;
+  logic        slot_write;
+  logic [3:0]  quarter_used;
+  logic [15:0] drain_ready;
+  logic [15:0] early_free;
+  logic [15:0] early_pick;
+  logic        early_any;
+  logic [3:0]  late_offer [2];
+  logic [15:0] late_mask [2];
+  logic [3:0]  late_clear [2];
+  logic [15:0] drain_pick;
 
   assign slot_data = slot_valid & (slot_refill | slot_line_read);
-  assign drain_quarter = drain_address[1:0];
-  assign drain_set = drain_address[9:2];
+  assign slot_write = slot_valid & slot_refill;
 
   always_comb begin
     for (int q = 0; q < 4; q++) begin
-      drain_busy[q] = slot_data | (a_valid[0] & (quarter[0] == 2'(q))) | (a_valid[1] & (quarter[1] == 2'(q)));
+      quarter_used[q] = (a_valid[0] & (quarter[0] == 2'(q))) | (a_valid[1] & (quarter[1] == 2'(q)));
+    end
+    for (int w = 0; w < 4; w++) begin
+      for (int q = 0; q < 4; q++) begin
+        drain_ready[4*w+q] = drain_offer[4*w+q] & !slot_write & !(slot_data && slot_way == 2'(w));
+        early_free[4*w+q] = drain_ready[4*w+q] & !quarter_used[q];
+      end
+      late_offer[0][w] = a_valid[0] & drain_ready[{2'(w), quarter[0]}];
+      late_offer[1][w] = a_valid[1] & !(a_valid[0] && quarter[1] == quarter[0]) & drain_ready[{2'(w), quarter[1]}];
+    end
+    for (int m = 0; m < 16; m++) begin
+      early_pick[m] = early_free[m];
+      for (int n = 0; n < m; n++) begin
+        early_pick[m] = early_pick[m] & !early_free[n];
+      end
+    end
+    early_any = |early_free;
+    for (int p = 0; p < 2; p++) begin
+      for (int w = 0; w < 4; w++) begin
+        for (int q = 0; q < 4; q++) begin
+          late_mask[p][4*w+q] = !early_any & late_offer[p][w] & (quarter[p] == 2'(q));
+        end
+      end
+    end
+  end
+
+  always_comb begin
+    for (int p = 0; p < 2; p++) begin
+      late_clear[p] = ~late_offer[p] | enable[p];
+    end
+    for (int w = 0; w < 4; w++) begin
+      for (int q = 0; q < 4; q++) begin
+        drain_pick[4*w+q] = early_pick[4*w+q]
+                          | (late_mask[0][4*w+q] & !enable[0][w] & &(late_clear[0] | ~(4'hf >> (4 - w))))
+                          | (late_mask[1][4*w+q] & !enable[1][w] & &(late_clear[1] | ~(4'hf >> (4 - w))) & &late_clear[0]);
+      end
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      drain_taken <= 16'd0;
+    end else begin
+      drain_taken <= drain_pick;
     end
   end
 
-  assign drain_accept = drain_valid;
+  // data macro enables and addresses
+  // the pipe reads, the slot and the drain are registered in A and combined in M, so
+  // that the late way enables load the few flops by the pipeline and not those by the
+  // macros. A pipe read selects its address, and the drained entry's set comes from the
+  // store buffer in M.
+  logic [7:0]  pipe_address;
+  logic [15:0] pipe_select;
+  logic [7:0]  slot_address;
+  logic [3:0]  slot_select;
+  logic        refill_write;
 
-  // data macro flop sets
   always_ff @(posedge clk) begin
     if (!rst_n) begin
-      data_enable <= 16'd0;
-      data_write <= 16'd0;
+      pipe_select <= 16'd0;
+      slot_select <= 4'd0;
+      refill_write <= 1'b0;
     end else begin
+      pipe_select <= pipe_read;
       for (int w = 0; w < 4; w++) begin
-        for (int q = 0; q < 4; q++) begin
-          data_enable[4*w+q] <= (enable[0][w] & (quarter[0] == 2'(q))) | (enable[1][w] & (quarter[1] == 2'(q))) | (drain_accept & (drain_way == 2'(w)) & (drain_quarter == 2'(q))) | (slot_data & (slot_way == 2'(w)));
-          data_write[4*w+q] <= (drain_accept & (drain_way == 2'(w)) & (drain_quarter == 2'(q))) | (slot_valid & slot_refill & (slot_way == 2'(w)));
-        end
+        slot_select[w] <= slot_data & (slot_way == 2'(w));
       end
+      refill_write <= slot_write;
     end
   end
 
   always_ff @(posedge clk) begin
-    for (int w = 0; w < 4; w++) begin
-      for (int q = 0; q < 4; q++) begin
-        if (slot_data) begin
-          data_address[4*w+q] <= slot_set;
-        end else if (drain_accept && (drain_way == 2'(w)) && (drain_quarter == 2'(q))) begin
-          data_address[4*w+q] <= drain_set;
-        end else begin
-          data_address[4*w+q] <= pipe_set;
-        end
-      end
-    end
+    pipe_address <= pipe_set;
+    slot_address <= slot_set;
+  end
+
+  for (genvar m = 0; m < 16; m++) begin : g_data_macro
+    assign data_enable[m] = pipe_select[m] | drain_taken[m] | slot_select[m / 4];
+    assign data_write[m] = drain_taken[m] | (refill_write & slot_select[m / 4]);
+    assign data_address[m] = pipe_select[m] ? pipe_address : slot_select[m / 4] ? slot_address : drain_set;
   end
 
+  // quarter write data
+  // the refill loads the quarter registers, and a drain writes the store buffer's data,
+  // which it selects in M
+  logic [127:0] refill_quarter_data [4];
+
   always_ff @(posedge clk) begin
     for (int q = 0; q < 4; q++) begin
-      if (slot_valid && slot_refill) begin
-        quarter_write_data[q] <= refill_data[128*q +: 128];
-      end else if (drain_accept && (drain_quarter == 2'(q))) begin
-        quarter_write_data[q] <= drain_data;
+      if (slot_write) begin
+        refill_quarter_data[q] <= refill_data[128*q +: 128];
       end
     end
   end
 
+  for (genvar q = 0; q < 4; q++) begin : g_write_data
+    assign quarter_write_data[q] = refill_write ? refill_quarter_data[q] : drain_data;
+  end
+
+  // a drain never meets a pipe read or a refill, and a cycle in which an offered macro
+  // is used by no pipe and no slot drains one
+  always_ff @(posedge clk) begin
+    if (rst_n) begin
+      assert ($countones(drain_pick) <= 1);
+      assert (|drain_pick || (drain_ready & ~pipe_read) == '0);
+      assert ((drain_pick & pipe_read) == '0);
+      assert (!(|drain_pick) || !slot_write);
+      assert ((drain_pick & ~drain_offer) == '0);
+    end
+  end
+
   // tag macro flop sets
   logic [3:0] slot_tag;
   logic [3:0] dirty_go;
@@ -226,14 +313,17 @@ module stage_a #(
     end
   end
 
+  // tag macro addresses, with the pipe read selected in cycle M as well
+  logic [3:0] tag_select;
+  logic [7:0] slot_dirty_address [4];
+
   always_ff @(posedge clk) begin
+    tag_select <= tag_used & ~slot_tag;
     for (int w = 0; w < 4; w++) begin
       if (slot_tag[w]) begin
-        tag_address[w] <= slot_set;
-      end else if (tag_used[w]) begin
-        tag_address[w] <= pipe_set;
+        slot_dirty_address[w] <= slot_set;
       end else begin
-        tag_address[w] <= dirty_set;
+        slot_dirty_address[w] <= dirty_set;
       end
       if (slot_tag[w] && slot_refill) begin
         tag_write_data[w] <= refill_word;
@@ -245,6 +335,10 @@ module stage_a #(
     end
   end
 
+  for (genvar w = 0; w < 4; w++) begin : g_tag_address
+    assign tag_address[w] = tag_select[w] ? pipe_address : slot_dirty_address[w];
+  end
+
   // stage M registers
   always_ff @(posedge clk) begin
     if (!rst_n) begin
diff --git a/rtl/store_buffer.sv b/rtl/store_buffer.sv
index ed7d05f..11915a5 100644
--- a/rtl/store_buffer.sv
+++ b/rtl/store_buffer.sv
@@ -30,12 +30,10 @@ module store_buffer (
   output logic         match1_hit,
   output logic [127:0] match1_data,
 
-  input  logic [3:0]   drain_busy,
-  output logic         drain_valid,
-  output logic [39:4]  drain_address,
-  output logic [1:0]   drain_way,
+  output logic [15:0]  drain_offer,
+  input  logic [15:0]  drain_taken,
+  output logic [7:0]   drain_set,
   output logic [127:0] drain_data,
-  input  logic         drain_accept,
 
   input  logic         flush_enable,
   input  logic [7:0]   flush_set,
@@ -117,55 +115,84 @@ module store_buffer (
   assign target0 = write0_any_hit ? write0_hit : lowest_free;
   assign target1 = write1_any_hit ? write1_hit : highest_free;
 
-  // drain choice: flush line first, then round robin from the pointer
-  logic [3:0]         pointer_q;
-  logic [Entries-1:0] quarter_idle;
-  logic [Entries-1:0] candidates;
-  logic [Entries-1:0] flush_candidates;
-  logic [Entries-1:0] chosen_pool;
-  logic [Entries-1:0] at_or_after_pointer;
-  logic [Entries-1:0] upper_pool;
-  logic [Entries-1:0] ordered_pool;
-  logic [Entries-1:0] drain_vector;
-  logic [3:0]         drain_index;
-
-  for (genvar e = 0; e < Entries; e++) begin : g_idle
-    assign quarter_idle[e] = ~drain_busy[address_q[e][5:4]];
+  // drain offers
+  // a data macro (way and quarter) is offered in every cycle in which it holds a pending
+  // entry, from the entry's first cycle in the buffer. In the same cycle each macro chooses
+  // the entry it would drain (a flush entry first, else its lowest) and registers the
+  // choice. Stage A registers the macro it drained, and the chosen entry of that macro is
+  // taken in the next cycle and leaves pending at the following edge.
+  logic [Entries-1:0]       written;
+  logic [Entries-1:0]       chosen_q;
+  logic [Entries-1:0][3:0]  macro;
+  logic [Entries-1:0][15:0] macro_select;
+  logic [Entries-1:0]       same_macro [Entries];
+  logic [Entries-1:0]       taken;
+  logic [Entries-1:0]       eligible;
+  logic [Entries-1:0]       flush_candidates;
+  logic [Entries-1:0]       pool;
+  logic [Entries-1:0]       choice;
+
+  // drain_taken is one-hot, so the drained macro is the one whose way and quarter both match
+  logic [3:0]               drain_way;
+  logic [3:0]               drain_quarter;
+
+  for (genvar i = 0; i < 4; i++) begin : g_drained
+    assign drain_way[i] = |drain_taken[4*i +: 4];
+    assign drain_quarter[i] = drain_taken[i] | drain_taken[4 + i] | drain_taken[8 + i] | drain_taken[12 + i];
   end
 
-  assign candidates = pending_q & quarter_idle;
-  assign flush_candidates = candidates & flush_vector & {Entries{flush_enable}};
-  assign chosen_pool = (|flush_candidates) ? flush_candidates : candidates;
-  assign at_or_after_pointer = ~((Entries'(1) << pointer_q) - 1'b1);
-  assign upper_pool = chosen_pool & at_or_after_pointer;
-  assign ordered_pool = (|upper_pool) ? upper_pool : chosen_pool;
-  assign drain_vector = ordered_pool & (~ordered_pool + 1'b1);
-  assign drain_valid = |candidates;
+  for (genvar e = 0; e < Entries; e++) begin : g_macro
+    assign macro[e] = {way_q[e], address_q[e][5:4]};
+    assign macro_select[e] = 16'd1 << macro[e];
+    for (genvar f = 0; f < Entries; f++) begin : g_same
+      assign same_macro[e][f] = macro[e] == macro[f];
+    end
+    assign taken[e] = chosen_q[e] & drain_way[way_q[e]] & drain_quarter[address_q[e][5:4]];
+  end
+
+  // an entry drained in the cycle before is no longer offered
+  assign eligible = pending_q & ~taken;
 
   always_comb begin
-    drain_index = '0;
-    drain_address = '0;
-    drain_way = '0;
-    drain_data = '0;
+    drain_offer = '0;
     for (int e = 0; e < Entries; e++) begin
-      drain_index = drain_index | (4'(e) & {4{drain_vector[e]}});
-      drain_address = drain_address | (address_q[e] & {36{drain_vector[e]}});
-      drain_way = drain_way | (way_q[e] & {2{drain_vector[e]}});
-      drain_data = drain_data | (data_q[e] & {128{drain_vector[e]}});
+      drain_offer = drain_offer | (macro_select[e] & {16{eligible[e]}});
     end
   end
 
+  // a macro that holds an entry of a flush chooses that one first
+  assign flush_candidates = eligible & flush_vector & {Entries{flush_enable}};
+
+  for (genvar e = 0; e < Entries; e++) begin : g_pool
+    assign pool[e] = eligible[e] & (flush_candidates[e] | ~|(flush_candidates & same_macro[e]));
+  end
+
+  for (genvar e = 0; e < Entries; e++) begin : g_choice
+    localparam logic [Entries-1:0] Lower = ~({Entries{1'b1}} << e);
+    assign choice[e] = pool[e] & ~|(pool & same_macro[e] & Lower);
+  end
+
   always_ff @(posedge clk) begin
     if (!rst_n) begin
-      pointer_q <= '0;
-    end else if (drain_accept) begin
-      pointer_q <= drain_index + 4'd1;
+      chosen_q <= '0;
+    end else begin
+      chosen_q <= choice;
+    end
+  end
+
+  // set and data of the taken entry, in the cycle after the drain, when the macro takes
+  // them. A store that merged into the entry at the drain edge is written with it, and a
+  // store that merges in this cycle keeps the entry pending.
+  always_comb begin
+    drain_set = '0;
+    drain_data = '0;
+    for (int e = 0; e < Entries; e++) begin
+      drain_set = drain_set | (address_q[e][13:6] & {8{taken[e]}});
+      drain_data = drain_data | (data_q[e] & {128{taken[e]}});
     end
   end
 
   // entries
-  logic [Entries-1:0] written;
-  logic [Entries-1:0] drained;
   logic [Entries-1:0] expiring;
 
   for (genvar e = 0; e < Entries; e++) begin : g_entry
@@ -210,7 +237,6 @@ module store_buffer (
     assign address_q[e] = entry_address_q;
     assign way_q[e] = entry_way_q;
 
-    assign drained[e] = drain_accept & drain_vector[e] & ~written[e];
     assign expiring[e] = valid_q[e] & ~pending_q[e] & (linger_q[e] == 2'd1) & ~linger_hold & ~written[e];
 
     always_ff @(posedge clk) begin
@@ -222,9 +248,10 @@ module store_buffer (
         if (written[e]) begin
           valid_q[e] <= 1'b1;
           pending_q[e] <= 1'b1;
-        end else if (drained[e]) begin
+        end else if (taken[e]) begin
           pending_q[e] <= 1'b0;
-          linger_q[e] <= LingerCycles;
+          // cleared an edge after its drain cycle, so one cycle of the count has passed
+          linger_q[e] <= LingerCycles - {1'b0, !linger_hold};
         end else if (expiring[e]) begin
           valid_q[e] <= 1'b0;
           linger_q[e] <= 2'd0;
@@ -286,7 +313,12 @@ module store_buffer (
   always_ff @(posedge clk) begin
     if (rst_n) begin
       assert (!(write0_enable && write1_enable) || write0_address != write1_address);
-      assert (!drain_accept || drain_valid);
+      assert ($countones(drain_taken) <= 1);
+      assert ($countones(taken) == $countones(drain_taken));
+      assert ((taken & ~pending_q) == '0);
+      for (int e = 0; e < Entries; e++) begin
+        assert (!chosen_q[e] || (chosen_q & same_macro[e]) == (Entries)'(1) << e);
+      end
       assert (!(write0_allocate && write1_allocate) || lowest_free != highest_free);
       assert (used_q + reserved_q <= 5'(Entries));
       assert (reserved_q + 5'(reserve_count) >= 5'(release_count) + writes);
diff --git a/rtl/way_sweep.sv b/rtl/way_sweep.sv
index 86b3569..d2879d8 100644
--- a/rtl/way_sweep.sv
+++ b/rtl/way_sweep.sv
@@ -3,6 +3,7 @@ module way_sweep (
   input  logic       rst_n,
 
   // mask crossing
+  input  logic       clk_idle,
   input  logic       request,
   input  logic [3:0] request_mask,
   output logic       applied,
@@ -28,6 +29,8 @@ module way_sweep (
   logic [3:0] target;
   logic [3:0] off_ways;
   logic       quiet;
+  logic       taken;
+  logic       accept;
 
   // next way to sweep after the current one
   logic       later_found;
@@ -53,6 +56,17 @@ module way_sweep (
 
   assign turned_off = lookup_mask & ~request_mask;
   assign sweep_valid = state == SWEEP;
+  assign accept = (state == IDLE) & request & ~applied & ~quiet;
+
+  // a change taken before the crossing last went idle runs to its end unacknowledged,
+  // because the crossing then waits for the mask sent after the reset, which is taken next
+  always_ff @(posedge clk) begin
+    if (!rst_n || clk_idle) begin
+      taken <= 1'b0;
+    end else if (accept) begin
+      taken <= 1'b1;
+    end
+  end
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
@@ -70,7 +84,7 @@ module way_sweep (
       quiet <= applied;
       case (state)
         IDLE: begin
-          if (request && !applied && !quiet) begin
+          if (accept) begin
             alloc_mask <= request_mask;
             target <= request_mask;
             off_ways <= turned_off;
@@ -104,7 +118,7 @@ module way_sweep (
         end
         FINISH: begin
           lookup_mask <= target;
-          applied <= 1'b1;
+          applied <= taken;
           state <= IDLE;
         end
         default: begin
