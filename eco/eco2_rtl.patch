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
index 343f5d8..9da5019 100644
--- a/rtl/pagosa_l1d.sv
+++ b/rtl/pagosa_l1d.sv
@@ -207,12 +207,12 @@ module pagosa_l1d #(
   logic [3:0]           invalidate_ways;
   logic [7:0]           invalidate_set;
   logic [3:0]           invalidate_valid;
-  logic                 drain_valid;
-  logic [35:0]          drain_address;
-  logic [1:0]           drain_way;
-  logic [127:0]         drain_data;
-  logic [3:0]           drain_busy;
-  logic                 drain_accept;
+  logic [1:0]           drain_offer;
+  logic [7:0]           drain_set [2];
+  logic [1:0]           drain_quarter [2];
+  logic [1:0]           drain_way [2];
+  logic [127:0]         drain_data [2];
+  logic [1:0]           drain_taken;
   logic                 dirty_offer;
   logic [7:0]           dirty_set;
   logic [1:0]           dirty_way;
@@ -265,12 +265,12 @@ module pagosa_l1d #(
     .invalidate_ways    (invalidate_ways),
     .invalidate_set     (invalidate_set),
     .invalidate_valid   (invalidate_valid),
-    .drain_valid        (drain_valid),
-    .drain_address      (drain_address),
+    .drain_offer        (drain_offer),
+    .drain_set          (drain_set),
+    .drain_quarter      (drain_quarter),
     .drain_way          (drain_way),
     .drain_data         (drain_data),
-    .drain_busy         (drain_busy),
-    .drain_accept       (drain_accept),
+    .drain_taken        (drain_taken),
     .dirty_offer        (dirty_offer),
     .dirty_set          (dirty_set),
     .dirty_way          (dirty_way),
@@ -669,12 +669,12 @@ module pagosa_l1d #(
     .match1_address (match_address[1]),
     .match1_hit     (match1_hit),
     .match1_data    (match_data[1]),
-    .drain_busy     (drain_busy),
-    .drain_valid    (drain_valid),
-    .drain_address  (drain_address),
+    .drain_offer    (drain_offer),
+    .drain_set      (drain_set),
+    .drain_quarter  (drain_quarter),
     .drain_way      (drain_way),
     .drain_data     (drain_data),
-    .drain_accept   (drain_accept),
+    .drain_taken    (drain_taken),
     .flush_enable   (flush_enable),
     .flush_set      (flush_set),
     .flush_way      (flush_way),
@@ -890,6 +890,7 @@ module pagosa_l1d #(
   way_sweep u_way_sweep (
     .clk          (clk),
     .rst_n        (rst_sync_n),
+    .clk_idle     (clk_idle),
     .request      (mask_request),
     .request_mask (mask_request_mask),
     .applied      (mask_applied),
diff --git a/rtl/stage_a.sv b/rtl/stage_a.sv
index 20dcbc5..cb2e929 100644
--- a/rtl/stage_a.sv
+++ b/rtl/stage_a.sv
@@ -37,12 +37,12 @@ module stage_a #(
   output logic [3:0]           invalidate_valid,
 
   // store buffer drain
-  input  logic                 drain_valid,
-  input  logic [35:0]          drain_address,
-  input  logic [1:0]           drain_way,
-  input  logic [127:0]         drain_data,
-  output logic [3:0]           drain_busy,
-  output logic                 drain_accept,
+  input  logic [1:0]           drain_offer,
+  input  logic [7:0]           drain_set [2],
+  input  logic [1:0]           drain_quarter [2],
+  input  logic [1:0]           drain_way [2],
+  input  logic [127:0]         drain_data [2],
+  output logic [1:0]           drain_taken,
 
   // dirty-bit queue
   input  logic                 dirty_offer,
@@ -147,62 +147,145 @@ module stage_a #(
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
+  // the two offers sit on different macros, and the second is taken only while a pipe
+  // reads the first one's macro; that test is made for each quarter straight from the
+  // eight way enables, with masks formed early from the offers, so the late enables pass
+  // only a few gates of small fanout
+  logic        slot_data;
+  logic        slot_write;
+  logic [7:0]  way_enables;
+  logic [15:0] offer_macro [2];
+  logic [7:0]  offer_read [2];
+  logic [1:0]  offer;
+  logic [1:0]  offer_busy;
+  logic [15:0] first_write;
+  logic [15:0] second_alone;
+  logic [3:0]  second_way;
+  logic [3:0]  first_busy;
 
   assign slot_data = slot_valid & (slot_refill | slot_line_read);
-  assign drain_quarter = drain_address[1:0];
-  assign drain_set = drain_address[9:2];
+  assign slot_write = slot_valid & slot_refill;
+  assign way_enables = {enable[1], enable[0]};
 
   always_comb begin
-    for (int q = 0; q < 4; q++) begin
-      drain_busy[q] = slot_data | (a_valid[0] & (quarter[0] == 2'(q))) | (a_valid[1] & (quarter[1] == 2'(q)));
+    for (int c = 0; c < 2; c++) begin
+      offer_macro[c] = 16'd1 << {drain_way[c], drain_quarter[c]};
+      offer[c] = drain_offer[c] & !slot_write & !(slot_data && slot_way == drain_way[c]);
+      for (int p = 0; p < 2; p++) begin
+        for (int w = 0; w < 4; w++) begin
+          offer_read[c][4*p+w] = (quarter[p] == drain_quarter[c]) & (drain_way[c] == 2'(w));
+        end
+      end
+      offer_busy[c] = |(way_enables & offer_read[c]);
     end
   end
 
-  assign drain_accept = drain_valid;
+  assign first_write = {16{offer[0]}} & offer_macro[0];
+  assign second_alone = {16{offer[1] & !offer[0]}} & offer_macro[1];
+
+  always_comb begin
+    for (int w = 0; w < 4; w++) begin
+      second_way[w] = offer[0] & offer[1] & (drain_way[1] == 2'(w));
+    end
+    for (int q = 0; q < 4; q++) begin
+      first_busy[q] = |(way_enables & offer_read[0] & {8{drain_quarter[1] == 2'(q)}});
+    end
+  end
 
   // data macro flop sets
+  // a pipe that reads the first offer's macro enables it anyway, so that term needs no
+  // way enable
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       data_enable <= 16'd0;
       data_write <= 16'd0;
+      drain_taken <= 2'b00;
     end else begin
       for (int w = 0; w < 4; w++) begin
         for (int q = 0; q < 4; q++) begin
-          data_enable[4*w+q] <= (enable[0][w] & (quarter[0] == 2'(q))) | (enable[1][w] & (quarter[1] == 2'(q))) | (drain_accept & (drain_way == 2'(w)) & (drain_quarter == 2'(q))) | (slot_data & (slot_way == 2'(w)));
-          data_write[4*w+q] <= (drain_accept & (drain_way == 2'(w)) & (drain_quarter == 2'(q))) | (slot_valid & slot_refill & (slot_way == 2'(w)));
+          data_enable[4*w+q] <= pipe_read[4*w+q] | first_write[4*w+q] | second_alone[4*w+q] | (second_way[w] & first_busy[q]) | (slot_data & (slot_way == 2'(w)));
+          data_write[4*w+q] <= (!pipe_read[4*w+q] & (first_write[4*w+q] | second_alone[4*w+q] | (second_way[w] & first_busy[q]))) | (slot_write & (slot_way == 2'(w)));
         end
       end
+      drain_taken[0] <= offer[0] & !offer_busy[0];
+      drain_taken[1] <= offer[1] & !offer_busy[1] & (!offer[0] | offer_busy[0]);
     end
   end
 
+  // data macro addresses
+  // a pipe read is selected after the flops, in cycle M, so that the late way enables
+  // load one flop per macro instead of its address mux
+  logic [7:0]  pipe_address;
+  logic [15:0] pipe_select;
+  logic [7:0]  slot_drain_address [16];
+
   always_ff @(posedge clk) begin
+    pipe_address <= pipe_set;
+    pipe_select <= pipe_read;
     for (int w = 0; w < 4; w++) begin
       for (int q = 0; q < 4; q++) begin
-        if (slot_data) begin
-          data_address[4*w+q] <= slot_set;
-        end else if (drain_accept && (drain_way == 2'(w)) && (drain_quarter == 2'(q))) begin
-          data_address[4*w+q] <= drain_set;
+        if (slot_data && (slot_way == 2'(w))) begin
+          slot_drain_address[4*w+q] <= slot_set;
+        end else if (offer_macro[0][4*w+q]) begin
+          slot_drain_address[4*w+q] <= drain_set[0];
         end else begin
-          data_address[4*w+q] <= pipe_set;
+          slot_drain_address[4*w+q] <= drain_set[1];
         end
       end
     end
   end
 
+  for (genvar m = 0; m < 16; m++) begin : g_data_address
+    assign data_address[m] = pipe_select[m] ? pipe_address : slot_drain_address[m];
+  end
+
+  // quarter write data
+  // the first offer and the refill load the quarter registers, the second offer a register
+  // of its own; the choice between them rests on the way enables, so it is made after the
+  // flops, in cycle M
+  logic [127:0] first_quarter_write_data [4];
+  logic [127:0] second_quarter_write_data;
+  logic [3:0]   second_select;
+
   always_ff @(posedge clk) begin
     for (int q = 0; q < 4; q++) begin
-      if (slot_valid && slot_refill) begin
-        quarter_write_data[q] <= refill_data[128*q +: 128];
-      end else if (drain_accept && (drain_quarter == 2'(q))) begin
-        quarter_write_data[q] <= drain_data;
+      if (slot_write) begin
+        first_quarter_write_data[q] <= refill_data[128*q +: 128];
+      end else if (offer[0] && (drain_quarter[0] == 2'(q))) begin
+        first_quarter_write_data[q] <= drain_data[0];
+      end
+    end
+    if (offer[1]) begin
+      second_quarter_write_data <= drain_data[1];
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      second_select <= 4'd0;
+    end else begin
+      for (int q = 0; q < 4; q++) begin
+        second_select[q] <= offer[1] & !offer_busy[1] & (!offer[0] | first_busy[q]) & (drain_quarter[1] == 2'(q));
       end
     end
   end
 
+  for (genvar q = 0; q < 4; q++) begin : g_write_data
+    assign quarter_write_data[q] = second_select[q] ? second_quarter_write_data : first_quarter_write_data[q];
+  end
+
   // tag macro flop sets
   logic [3:0] slot_tag;
   logic [3:0] dirty_go;
@@ -226,14 +309,17 @@ module stage_a #(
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
@@ -245,6 +331,10 @@ module stage_a #(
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
index ed7d05f..4d13c51 100644
--- a/rtl/store_buffer.sv
+++ b/rtl/store_buffer.sv
@@ -30,12 +30,12 @@ module store_buffer (
   output logic         match1_hit,
   output logic [127:0] match1_data,
 
-  input  logic [3:0]   drain_busy,
-  output logic         drain_valid,
-  output logic [39:4]  drain_address,
-  output logic [1:0]   drain_way,
-  output logic [127:0] drain_data,
-  input  logic         drain_accept,
+  output logic [1:0]   drain_offer,
+  output logic [7:0]   drain_set [2],
+  output logic [1:0]   drain_quarter [2],
+  output logic [1:0]   drain_way [2],
+  output logic [127:0] drain_data [2],
+  input  logic [1:0]   drain_taken,
 
   input  logic         flush_enable,
   input  logic [7:0]   flush_set,
@@ -117,55 +117,184 @@ module store_buffer (
   assign target0 = write0_any_hit ? write0_hit : lowest_free;
   assign target1 = write1_any_hit ? write1_hit : highest_free;
 
-  // drain choice: flush line first, then round robin from the pointer
-  logic [3:0]         pointer_q;
-  logic [Entries-1:0] quarter_idle;
-  logic [Entries-1:0] candidates;
+  // drain offers
+  // two entries on different data macros are chosen a cycle ahead and offered from flops,
+  // so stage A only combines them with its way enables; stage A registers which one it
+  // took, and that entry leaves pending at the next edge
+  logic [Entries-1:0] written;
+  logic [Entries-1:0] offered_q [2];
+  logic [Entries-1:0] previous_q [2];
+  logic               offer_q;
+  logic [1:0]         offered_way_q [2];
+  logic [1:0]         offered_quarter_q [2];
+  logic               second_valid;
+  logic [Entries-1:0] written_q;
+  logic [Entries-1:0] drained;
+  logic [Entries-1:0] sitting_out;
+  logic [Entries-1:0] eligible;
   logic [Entries-1:0] flush_candidates;
-  logic [Entries-1:0] chosen_pool;
-  logic [Entries-1:0] at_or_after_pointer;
-  logic [Entries-1:0] upper_pool;
-  logic [Entries-1:0] ordered_pool;
-  logic [Entries-1:0] drain_vector;
-  logic [3:0]         drain_index;
-
-  for (genvar e = 0; e < Entries; e++) begin : g_idle
-    assign quarter_idle[e] = ~drain_busy[address_q[e][5:4]];
-  end
+  logic               flushing;
+  logic [Entries-1:0][3:0] macro;
+
+  // round robin in two levels, over four groups of four entries and within each group,
+  // so that no priority chain spans all 16 entries
+  localparam int Groups = Entries / 4;
+
+  typedef struct packed {
+    logic [Entries-1:0] first;
+    logic [Entries-1:0] last;
+    logic [3:0]         first_macro;
+    logic [3:0]         last_macro;
+  } choice_t;
+
+  logic [Groups-1:0]  group_start_q;
+  logic [Entries-1:0] entry_start_q;
+  logic [Groups-1:0]  offered_group;
+  choice_t            round_choice;
+  choice_t            flush_choice;
+  choice_t            choice;
+
+  function automatic logic [3:0] below(input logic [3:0] x);
+    return {x[2] | x[1] | x[0], x[1] | x[0], x[0], 1'b0};
+  endfunction
+
+  function automatic logic [3:0] above(input logic [3:0] x);
+    return {1'b0, x[3], x[3] | x[2], x[3] | x[2] | x[1]};
+  endfunction
+
+  // first set bit at or after the start mask, else the first set bit
+  function automatic logic [3:0] first_of(input logic [3:0] x, input logic [3:0] start);
+    logic [3:0] upper;
+    upper = x & start;
+    return (|upper) ? (upper & ~below(upper)) : (x & ~below(x));
+  endfunction
+
+  // last set bit before the start mask, else the last set bit
+  function automatic logic [3:0] last_of(input logic [3:0] x, input logic [3:0] start);
+    logic [3:0] lower;
+    lower = x & ~start;
+    return (|lower) ? (lower & ~above(lower)) : (x & ~above(x));
+  endfunction
+
+  function automatic choice_t choose(input logic [Entries-1:0] pool, input logic [Groups-1:0] group_start,
+                                     input logic [Entries-1:0] entry_start, input logic [Entries-1:0][3:0] entry_macro);
+    choice_t            result;
+    logic [Groups-1:0]  group_any;
+    logic [Groups-1:0]  group_first;
+    logic [Groups-1:0]  group_last;
+    logic [3:0]         local_first;
+    logic [3:0]         local_last;
+    logic [Groups-1:0][3:0] first_macro;
+    logic [Groups-1:0][3:0] last_macro;
+
+    for (int g = 0; g < Groups; g++) begin
+      group_any[g] = |pool[4*g +: 4];
+    end
+    group_first = first_of(group_any, group_start);
+    group_last = last_of(group_any, group_start);
+
+    result = '0;
+    for (int g = 0; g < Groups; g++) begin
+      local_first = first_of(pool[4*g +: 4], entry_start[4*g +: 4]);
+      local_last = last_of(pool[4*g +: 4], entry_start[4*g +: 4]);
+      result.first[4*g +: 4] = local_first & {4{group_first[g]}};
+      result.last[4*g +: 4] = local_last & {4{group_last[g]}};
+
+      first_macro[g] = '0;
+      last_macro[g] = '0;
+      for (int b = 0; b < 4; b++) begin
+        first_macro[g] = first_macro[g] | (entry_macro[4*g+b] & {4{local_first[b]}});
+        last_macro[g] = last_macro[g] | (entry_macro[4*g+b] & {4{local_last[b]}});
+      end
+      result.first_macro = result.first_macro | (first_macro[g] & {4{group_first[g]}});
+      result.last_macro = result.last_macro | (last_macro[g] & {4{group_last[g]}});
+    end
+    return result;
+  endfunction
 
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
+  end
 
-  always_comb begin
-    drain_index = '0;
-    drain_address = '0;
-    drain_way = '0;
-    drain_data = '0;
-    for (int e = 0; e < Entries; e++) begin
-      drain_index = drain_index | (4'(e) & {4{drain_vector[e]}});
-      drain_address = drain_address | (address_q[e] & {36{drain_vector[e]}});
-      drain_way = drain_way | (way_q[e] & {2{drain_vector[e]}});
-      drain_data = drain_data | (data_q[e] & {128{drain_vector[e]}});
-    end
+  // the start masks move past the first offer while it is on offer, so that they are
+  // set from flops. A choice then starts after the first offer chosen two cycles
+  // earlier, and the one chosen in between sits out.
+  for (genvar g = 0; g < Groups; g++) begin : g_group
+    assign offered_group[g] = |offered_q[0][4*g +: 4];
   end
 
+  // a drain that missed a merge at its own edge leaves the entry pending
+  assign drained = ((previous_q[0] & {Entries{drain_taken[0]}}) | (previous_q[1] & {Entries{drain_taken[1]}})) & ~written_q;
+
+  // the second choice is offered only on another macro than the first, which also
+  // drops it when the pool held one entry
+  assign second_valid = offer_q & ((offered_way_q[0] != offered_way_q[1]) | (offered_quarter_q[0] != offered_quarter_q[1]));
+
+  // an offer that stage A may still take sits out one choice. A second choice that was
+  // not offered does not sit out, or it could miss its turn as first every time.
+  assign sitting_out = offered_q[0] | (offered_q[1] & {Entries{second_valid}});
+  assign eligible = pending_q & ~sitting_out & ~drained;
+  assign flush_candidates = eligible & flush_vector & {Entries{flush_enable}};
+  assign flushing = |flush_candidates;
+
+  // the first offer is the first entry in turn and the second offer the last, so
+  // neither waits for the other. The entries of a flush go first.
+  assign round_choice = choose(eligible, group_start_q, entry_start_q, macro);
+  assign flush_choice = choose(flush_candidates, group_start_q, entry_start_q, macro);
+  assign choice = flushing ? flush_choice : round_choice;
+
   always_ff @(posedge clk) begin
     if (!rst_n) begin
-      pointer_q <= '0;
-    end else if (drain_accept) begin
-      pointer_q <= drain_index + 4'd1;
+      offered_q[0] <= '0;
+      offered_q[1] <= '0;
+      previous_q[0] <= '0;
+      previous_q[1] <= '0;
+      offer_q <= 1'b0;
+      offered_way_q[0] <= '0;
+      offered_way_q[1] <= '0;
+      offered_quarter_q[0] <= '0;
+      offered_quarter_q[1] <= '0;
+      written_q <= '0;
+      group_start_q <= '1;
+      entry_start_q <= '1;
+    end else begin
+      offered_q[0] <= choice.first;
+      offered_q[1] <= choice.last;
+      previous_q[0] <= offered_q[0];
+      previous_q[1] <= offered_q[1];
+      offer_q <= |eligible;
+      {offered_way_q[0], offered_quarter_q[0]} <= choice.first_macro;
+      {offered_way_q[1], offered_quarter_q[1]} <= choice.last_macro;
+      written_q <= written;
+      if (offer_q) begin
+        group_start_q <= below(offered_group);
+      end
+      for (int g = 0; g < Groups; g++) begin
+        if (offered_group[g]) begin
+          entry_start_q[4*g +: 4] <= below(offered_q[0][4*g +: 4]);
+        end
+      end
+    end
+  end
+
+  always_comb begin
+    for (int c = 0; c < 2; c++) begin
+      drain_set[c] = '0;
+      drain_quarter[c] = '0;
+      drain_way[c] = '0;
+      drain_data[c] = '0;
+      for (int e = 0; e < Entries; e++) begin
+        drain_set[c] = drain_set[c] | (address_q[e][13:6] & {8{offered_q[c][e]}});
+        drain_quarter[c] = drain_quarter[c] | (address_q[e][5:4] & {2{offered_q[c][e]}});
+        drain_way[c] = drain_way[c] | (way_q[e] & {2{offered_q[c][e]}});
+        drain_data[c] = drain_data[c] | (data_q[e] & {128{offered_q[c][e]}});
+      end
     end
   end
 
+  assign drain_offer = {second_valid, offer_q};
+
   // entries
-  logic [Entries-1:0] written;
-  logic [Entries-1:0] drained;
   logic [Entries-1:0] expiring;
 
   for (genvar e = 0; e < Entries; e++) begin : g_entry
@@ -210,7 +339,6 @@ module store_buffer (
     assign address_q[e] = entry_address_q;
     assign way_q[e] = entry_way_q;
 
-    assign drained[e] = drain_accept & drain_vector[e] & ~written[e];
     assign expiring[e] = valid_q[e] & ~pending_q[e] & (linger_q[e] == 2'd1) & ~linger_hold & ~written[e];
 
     always_ff @(posedge clk) begin
@@ -224,7 +352,8 @@ module store_buffer (
           pending_q[e] <= 1'b1;
         end else if (drained[e]) begin
           pending_q[e] <= 1'b0;
-          linger_q[e] <= LingerCycles;
+          // cleared an edge after its drain cycle, so one cycle of the count has passed
+          linger_q[e] <= LingerCycles - {1'b0, !linger_hold};
         end else if (expiring[e]) begin
           valid_q[e] <= 1'b0;
           linger_q[e] <= 2'd0;
@@ -286,7 +415,16 @@ module store_buffer (
   always_ff @(posedge clk) begin
     if (rst_n) begin
       assert (!(write0_enable && write1_enable) || write0_address != write1_address);
-      assert (!drain_accept || drain_valid);
+      assert (!(drain_taken[0] && drain_taken[1]));
+      assert (!drain_taken[0] || (|previous_q[0] && (previous_q[0] & ~pending_q) == '0));
+      assert (!drain_taken[1] || (|previous_q[1] && (previous_q[1] & ~pending_q) == '0));
+      assert (!second_valid || (offered_q[0] & offered_q[1]) == '0);
+      assert ($countones(offered_q[0]) == 32'(offer_q) && $countones(offered_q[1]) == 32'(offer_q));
+      for (int c = 0; c < 2; c++) begin
+        for (int e = 0; e < Entries; e++) begin
+          assert (!offered_q[c][e] || (way_q[e] == offered_way_q[c] && address_q[e][5:4] == offered_quarter_q[c]));
+        end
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
