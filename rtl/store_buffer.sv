module store_buffer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,

  input  logic [1:0]   reserve_count,
  input  logic [3:0]   release_count,
  output logic [4:0]   free_count,
  output logic [4:0]   entry_count,
  output logic         full,
  output logic         empty,

  input  logic         write0_enable,
  input  logic [39:4]  write0_address,
  input  logic [1:0]   write0_way,
  input  logic [127:0] write0_data,
  input  logic [15:0]  write0_mask,

  input  logic         write1_enable,
  input  logic [39:4]  write1_address,
  input  logic [1:0]   write1_way,
  input  logic [127:0] write1_data,
  input  logic [15:0]  write1_mask,

  input  logic [39:4]  match0_address,
  output logic         match0_hit,
  output logic [127:0] match0_data,

  input  logic [39:4]  match1_address,
  output logic         match1_hit,
  output logic [127:0] match1_data,

  input  logic [3:0]   drain_busy,
  output logic         drain_valid,
  output logic [39:4]  drain_address,
  output logic [1:0]   drain_way,
  output logic [127:0] drain_data,
  input  logic         drain_accept,

  input  logic         flush_enable,
  input  logic [7:0]   flush_set,
  input  logic [1:0]   flush_way,
  output logic         flush_pending,

  input  logic         linger_hold
);

  localparam int Entries = 16;

  // a drained entry stays visible for this many cycles after its drain
  // cycle, until every access that entered stage A by then has left W
  localparam logic [1:0] LingerCycles = 2'd3;

  logic [Entries-1:0] valid_q;
  logic [Entries-1:0] pending_q;
  logic [1:0]         linger_q [Entries];
  logic [39:4]        address_q [Entries];
  logic [1:0]         way_q [Entries];
  logic [127:0]       data_q [Entries];

  logic [4:0]         used_q;
  logic [4:0]         reserved_q;

  // address match per entry
  logic [Entries-1:0] write0_hit;
  logic [Entries-1:0] write1_hit;
  logic [Entries-1:0] match0_vector;
  logic [Entries-1:0] match1_vector;
  logic [Entries-1:0] flush_vector;

  for (genvar e = 0; e < Entries; e++) begin : g_match
    assign write0_hit[e] = valid_q[e] & (address_q[e] == write0_address);
    assign write1_hit[e] = valid_q[e] & (address_q[e] == write1_address);
    assign match0_vector[e] = valid_q[e] & (address_q[e] == match0_address);
    assign match1_vector[e] = valid_q[e] & (address_q[e] == match1_address);
    assign flush_vector[e] = pending_q[e] & (address_q[e][13:6] == flush_set) & (way_q[e] == flush_way);
  end

  // load and merge lookups
  always_comb begin
    match0_data = '0;
    match1_data = '0;
    for (int e = 0; e < Entries; e++) begin
      match0_data = match0_data | (data_q[e] & {128{match0_vector[e]}});
      match1_data = match1_data | (data_q[e] & {128{match1_vector[e]}});
    end
  end

  assign match0_hit = |match0_vector;
  assign match1_hit = |match1_vector;
  assign flush_pending = |flush_vector;

  // allocation: port 0 takes the lowest free entry and port 1 the highest,
  // so neither choice waits for the other port's write enable
  logic               write0_allocate;
  logic               write1_allocate;
  logic               write0_any_hit;
  logic               write1_any_hit;
  logic [Entries-1:0] free_vector;
  logic [Entries-1:0] free_reversed;
  logic [Entries-1:0] lowest_free;
  logic [Entries-1:0] highest_reversed;
  logic [Entries-1:0] highest_free;
  logic [Entries-1:0] target0;
  logic [Entries-1:0] target1;

  assign write0_any_hit = |write0_hit;
  assign write1_any_hit = |write1_hit;
  assign write0_allocate = write0_enable & ~write0_any_hit;
  assign write1_allocate = write1_enable & ~write1_any_hit;

  assign free_vector = ~valid_q;
  assign free_reversed = {<<{free_vector}};
  assign lowest_free = free_vector & (~free_vector + 1'b1);
  assign highest_reversed = free_reversed & (~free_reversed + 1'b1);
  assign highest_free = {<<{highest_reversed}};
  assign target0 = write0_any_hit ? write0_hit : lowest_free;
  assign target1 = write1_any_hit ? write1_hit : highest_free;

  // drain choice: flush line first, then round robin from the pointer
  logic [3:0]         pointer_q;
  logic [Entries-1:0] quarter_idle;
  logic [Entries-1:0] candidates;
  logic [Entries-1:0] flush_candidates;
  logic [Entries-1:0] chosen_pool;
  logic [Entries-1:0] at_or_after_pointer;
  logic [Entries-1:0] upper_pool;
  logic [Entries-1:0] ordered_pool;
  logic [Entries-1:0] drain_vector;
  logic [3:0]         drain_index;

  for (genvar e = 0; e < Entries; e++) begin : g_idle
    assign quarter_idle[e] = ~drain_busy[address_q[e][5:4]];
  end

  assign candidates = pending_q & quarter_idle;
  assign flush_candidates = candidates & flush_vector & {Entries{flush_enable}};
  assign chosen_pool = (|flush_candidates) ? flush_candidates : candidates;
  assign at_or_after_pointer = ~((Entries'(1) << pointer_q) - 1'b1);
  assign upper_pool = chosen_pool & at_or_after_pointer;
  assign ordered_pool = (|upper_pool) ? upper_pool : chosen_pool;
  assign drain_vector = ordered_pool & (~ordered_pool + 1'b1);
  assign drain_valid = |candidates;

  always_comb begin
    drain_index = '0;
    drain_address = '0;
    drain_way = '0;
    drain_data = '0;
    for (int e = 0; e < Entries; e++) begin
      drain_index = drain_index | (4'(e) & {4{drain_vector[e]}});
      drain_address = drain_address | (address_q[e] & {36{drain_vector[e]}});
      drain_way = drain_way | (way_q[e] & {2{drain_vector[e]}});
      drain_data = drain_data | (data_q[e] & {128{drain_vector[e]}});
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pointer_q <= '0;
    end else if (drain_accept) begin
      pointer_q <= drain_index + 4'd1;
    end
  end

  // entries
  logic [Entries-1:0] written;
  logic [Entries-1:0] drained;
  logic [Entries-1:0] expiring;

  for (genvar e = 0; e < Entries; e++) begin : g_entry
    logic         entry_clk;
    logic         by_port0;
    logic [127:0] merge0_data;
    logic [127:0] merge1_data;
    logic [39:4]  write_address;
    logic [1:0]   write_way;
    logic [127:0] next_data;
    logic [127:0] entry_data_q;
    logic [39:4]  entry_address_q;
    logic [1:0]   entry_way_q;

    // the byte merge of each port is formed before its write enable arrives
    assign by_port0 = write0_enable & target0[e];
    assign written[e] = by_port0 | (write1_enable & target1[e]);

    for (genvar b = 0; b < 16; b++) begin : g_byte
      assign merge0_data[8*b +: 8] = (write0_hit[e] & ~write0_mask[b]) ? data_q[e][8*b +: 8] : write0_data[8*b +: 8];
      assign merge1_data[8*b +: 8] = (write1_hit[e] & ~write1_mask[b]) ? data_q[e][8*b +: 8] : write1_data[8*b +: 8];
    end

    assign next_data = by_port0 ? merge0_data : merge1_data;
    assign write_address = by_port0 ? write0_address : write1_address;
    assign write_way = by_port0 ? write0_way : write1_way;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (written[e]),
      .test_enable (test_enable),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_data_q <= next_data;
      entry_address_q <= write_address;
      entry_way_q <= write_way;
    end

    assign data_q[e] = entry_data_q;
    assign address_q[e] = entry_address_q;
    assign way_q[e] = entry_way_q;

    assign drained[e] = drain_accept & drain_vector[e] & ~written[e];
    assign expiring[e] = valid_q[e] & ~pending_q[e] & (linger_q[e] == 2'd1) & ~linger_hold & ~written[e];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        valid_q[e] <= 1'b0;
        pending_q[e] <= 1'b0;
        linger_q[e] <= 2'd0;
      end else begin
        if (written[e]) begin
          valid_q[e] <= 1'b1;
          pending_q[e] <= 1'b1;
        end else if (drained[e]) begin
          pending_q[e] <= 1'b0;
          linger_q[e] <= LingerCycles;
        end else if (expiring[e]) begin
          valid_q[e] <= 1'b0;
          linger_q[e] <= 2'd0;
        end else if (valid_q[e] && !pending_q[e] && !linger_hold) begin
          linger_q[e] <= linger_q[e] - 2'd1;
        end
      end
    end

    // a quarter keeps the way it was allocated in
    always_ff @(posedge clk) begin
      if (rst_n) begin
        assert (!(write0_enable && write0_hit[e]) || entry_way_q == write0_way);
        assert (!(write1_enable && write1_hit[e]) || entry_way_q == write1_way);
      end
    end
  end

  // counts
  logic [4:0] allocations;
  logic [4:0] expirations;
  logic [4:0] writes;
  logic [4:0] used_next;
  logic [4:0] reserved_next;
  logic [4:0] free_next;

  always_comb begin
    expirations = '0;
    for (int e = 0; e < Entries; e++) begin
      expirations = expirations + 5'(expiring[e]);
    end
  end

  assign allocations = 5'(write0_allocate) + 5'(write1_allocate);
  assign writes = 5'(write0_enable) + 5'(write1_enable);
  assign used_next = used_q + allocations - expirations;
  assign reserved_next = reserved_q + 5'(reserve_count) - 5'(release_count) - writes;
  assign free_next = 5'(Entries) - used_next - reserved_next;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      used_q <= '0;
      reserved_q <= '0;
      free_count <= 5'(Entries);
      full <= 1'b0;
      empty <= 1'b1;
    end else begin
      used_q <= used_next;
      reserved_q <= reserved_next;
      free_count <= free_next;
      full <= free_next == 5'd0;
      empty <= used_next == 5'd0;
    end
  end

  assign entry_count = used_q;

  // usage rules
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(write0_enable && write1_enable) || write0_address != write1_address);
      assert (!drain_accept || drain_valid);
      assert (!(write0_allocate && write1_allocate) || lowest_free != highest_free);
      assert (used_q + reserved_q <= 5'(Entries));
      assert (reserved_q + 5'(reserve_count) >= 5'(release_count) + writes);
    end
  end

endmodule
