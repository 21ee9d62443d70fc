module dirty_queue (
  input  logic        clk,
  input  logic        rst_n,

  // requests from stage W, all in one set
  input  logic [7:0]  request_set,
  input  logic [3:0]  store_ways,
  input  logic [3:0]  enqueue,
  input  logic [33:0] words [4],
  output logic [2:0]  room,
  output logic [3:0]  queued,

  // tag macro write
  output logic        offer,
  output logic [7:0]  offer_set,
  output logic [1:0]  offer_way,
  output logic [33:0] offer_word,
  input  logic        issued,
  output logic        force_request,

  // victim engine
  input  logic        block_valid,
  input  logic [7:0]  block_set,
  input  logic [1:0]  block_way,
  input  logic [7:0]  pick_set,
  output logic [3:0]  pick_ways,
  input  logic        fold_enable,
  output logic        fold_dirty
);

  logic        valid [4];
  logic [7:0]  set [4];
  logic [1:0]  way [4];
  logic [33:0] word [4];
  logic        stale [4];

  logic        offered;
  logic [1:0]  offered_slot;
  logic [3:0]  wait_count;

  // writes issued in the last three cycles
  logic        recent_valid [3];
  logic [7:0]  recent_set [3];
  logic [1:0]  recent_way [3];
  logic        recent_dirty [3];

  // requests wait one cycle in a register, off the stage W path
  logic [7:0]  pend_set;
  logic [3:0]  pend_store;
  logic [3:0]  pend_enqueue;
  logic [33:0] pend_words [4];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pend_enqueue <= 4'd0;
    end else begin
      pend_enqueue <= enqueue;
    end
  end

  always_ff @(posedge clk) begin
    pend_set <= request_set;
    pend_store <= store_ways;
    for (int w = 0; w < 4; w++) begin
      pend_words[w] <= words[w];
    end
  end

  // lookups on the request set
  logic [3:0] recent_dirty_ways;
  logic [2:0] free_slots;

  always_comb begin
    queued = 4'd0;
    recent_dirty_ways = 4'd0;
    free_slots = 3'd0;
    pick_ways = 4'd0;
    for (int i = 0; i < 4; i++) begin
      if (valid[i] && set[i] == request_set) begin
        queued[way[i]] = 1'b1;
      end
      if (valid[i] && set[i] == pick_set) begin
        pick_ways[way[i]] = 1'b1;
      end
      if (!valid[i]) begin
        free_slots = free_slots + 3'd1;
      end
    end
    if (pend_set == request_set) begin
      queued = queued | pend_enqueue;
    end
    if (pend_set == pick_set) begin
      pick_ways = pick_ways | pend_enqueue;
    end
    for (int r = 0; r < 3; r++) begin
      if (recent_valid[r] && recent_dirty[r] && recent_set[r] == pend_set) begin
        recent_dirty_ways[recent_way[r]] = 1'b1;
      end
    end
  end

  // room for new entries, from registered state alone
  // Corrections are queued without asking for room, so the pending requests can
  // outnumber the free slots. The room then reads zero instead of wrapping.
  logic [2:0] pending_count;

  assign pending_count = 3'($countones(pend_enqueue));
  assign room = (pending_count > free_slots) ? 3'd0 : free_slots - pending_count;

  // offer: lowest slot not blocked, none in the cycle after an issue
  logic [1:0] offer_slot;
  logic       candidate;

  always_comb begin
    candidate = 1'b0;
    offer_slot = 2'd0;
    for (int i = 3; i >= 0; i--) begin
      if (valid[i] && !(block_valid && set[i] == block_set && way[i] == block_way)) begin
        candidate = 1'b1;
        offer_slot = 2'(i);
      end
    end
  end

  assign offer = candidate & !issued;
  assign offer_set = set[offer_slot];
  assign offer_way = way[offer_slot];
  assign offer_word = word[offer_slot];
  assign force_request = offer & (wait_count >= 4'd8);

  // fold
  always_comb begin
    fold_dirty = 1'b0;
    for (int i = 0; i < 4; i++) begin
      if (valid[i] && set[i] == block_set && way[i] == block_way) begin
        fold_dirty = fold_dirty | word[i][33];
      end
    end
    if (pend_set == block_set && pend_enqueue[block_way]) begin
      fold_dirty = fold_dirty | pend_words[block_way][33];
    end
  end

  // placement of the pending requests: a request merges into the entry
  // of its set and way, and otherwise the k-th new request (stores first,
  // then by way) takes the k-th free slot, so no slot choice waits on another
  logic [3:0] folded_ways;
  logic [3:0] merged_ways;
  logic [3:0] merge_slot;
  logic [3:0] need_ways;
  logic [1:0] need_rank [4];
  logic [1:0] free_rank [4];
  logic [3:0] alloc_slot;
  logic [1:0] alloc_way [4];

  always_comb begin
    merged_ways = 4'd0;
    for (int w = 0; w < 4; w++) begin
      folded_ways[w] = fold_enable & (pend_set == block_set) & (block_way == 2'(w));
    end
    for (int i = 0; i < 4; i++) begin
      merge_slot[i] = 1'b0;
      if (valid[i] && set[i] == pend_set) begin
        merged_ways[way[i]] = 1'b1;
        merge_slot[i] = pend_enqueue[way[i]] & ~folded_ways[way[i]];
      end
    end
    need_ways = pend_enqueue & ~folded_ways & ~merged_ways;

    for (int w = 0; w < 4; w++) begin
      need_rank[w] = 2'd0;
      for (int v = 0; v < 4; v++) begin
        if (v != w && need_ways[v] && ((pend_store[v] && !pend_store[w]) || (pend_store[v] == pend_store[w] && v < w))) begin
          need_rank[w] = need_rank[w] + 2'd1;
        end
      end
    end

    for (int i = 0; i < 4; i++) begin
      free_rank[i] = 2'd0;
      for (int j = 0; j < i; j++) begin
        if (!valid[j]) begin
          free_rank[i] = free_rank[i] + 2'd1;
        end
      end
    end

    for (int i = 0; i < 4; i++) begin
      alloc_slot[i] = 1'b0;
      alloc_way[i] = 2'd0;
      for (int w = 0; w < 4; w++) begin
        if (!valid[i] && need_ways[w] && need_rank[w] == free_rank[i]) begin
          alloc_slot[i] = 1'b1;
          alloc_way[i] = 2'(w);
        end
      end
    end
  end

  // table update
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int i = 0; i < 4; i++) begin
        valid[i] <= 1'b0;
        stale[i] <= 1'b0;
      end
      offered <= 1'b0;
      offered_slot <= 2'd0;
      wait_count <= 4'd0;
      for (int r = 0; r < 3; r++) begin
        recent_valid[r] <= 1'b0;
      end
    end else begin
      // issued write leaves unless a merge came after its offer
      if (issued && offered) begin
        if (stale[offered_slot]) begin
          stale[offered_slot] <= 1'b0;
        end else begin
          valid[offered_slot] <= 1'b0;
        end
      end

      if (fold_enable) begin
        for (int i = 0; i < 4; i++) begin
          if (valid[i] && set[i] == block_set && way[i] == block_way) begin
            valid[i] <= 1'b0;
          end
        end
      end

      // merges and new entries
      for (int i = 0; i < 4; i++) begin
        if (merge_slot[i]) begin
          word[i] <= {word[i][33] | pend_words[way[i]][33], pend_words[way[i]][32:0]};
          valid[i] <= 1'b1;
          if (offer && offer_slot == 2'(i)) begin
            stale[i] <= 1'b1;
          end
          if (issued && offered && offered_slot == 2'(i)) begin
            stale[i] <= 1'b0;
          end
        end
        if (alloc_slot[i]) begin
          valid[i] <= 1'b1;
          stale[i] <= 1'b0;
          set[i] <= pend_set;
          way[i] <= alloc_way[i];
          word[i] <= {pend_words[alloc_way[i]][33] | recent_dirty_ways[alloc_way[i]], pend_words[alloc_way[i]][32:0]};
        end
      end

      offered <= offer;
      offered_slot <= offer_slot;
      if (!offer || issued) begin
        wait_count <= 4'd0;
      end else begin
        wait_count <= wait_count + 4'd1;
      end

      recent_valid[0] <= issued & offered;
      recent_set[0] <= set[offered_slot];
      recent_way[0] <= way[offered_slot];
      recent_dirty[0] <= word[offered_slot][33];
      for (int r = 1; r < 3; r++) begin
        recent_valid[r] <= recent_valid[r-1];
        recent_set[r] <= recent_set[r-1];
        recent_way[r] <= recent_way[r-1];
        recent_dirty[r] <= recent_dirty[r-1];
      end
    end
  end

endmodule
