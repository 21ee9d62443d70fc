module request_queue (
  input  logic        clk,
  input  logic        rst_n,

  // core request ports
  input  logic        req0_valid,
  input  logic [7:0]  req0_id,
  input  logic        req0_op,
  input  logic [1:0]  req0_size,
  input  logic        req0_signed,
  input  logic [39:0] req0_base,
  input  logic [11:0] req0_offset,
  input  logic [63:0] req0_wdata,
  input  logic        req1_valid,
  input  logic [7:0]  req1_id,
  input  logic        req1_op,
  input  logic [1:0]  req1_size,
  input  logic        req1_signed,
  input  logic [39:0] req1_base,
  input  logic [11:0] req1_offset,
  input  logic [63:0] req1_wdata,
  output logic        ready,

  // stage A registers
  output logic [1:0]  a_valid,
  output logic [3:0]  a_index [2],
  output logic        a_op [2],
  output logic [39:0] a_base [2],
  output logic [11:0] a_offset [2],
  output logic [1:0]  a_quarter [2],

  // issue control
  input  logic        issue_block,
  input  logic        pair_cancel,
  input  logic        replay,
  input  logic [4:0]  store_free,
  output logic [1:0]  reserve_count,
  output logic        cancel_release,

  // stage W results
  input  logic [1:0]  w_retire,
  input  logic [1:0]  w_park,
  input  logic [1:0]  w_error,
  input  logic [3:0]  w_index [2],
  input  logic [2:0]  w_owner [2],
  input  logic [3:0]  read_index [2],
  output logic [7:0]  w_id [2],
  output logic [1:0]  w_size [2],
  output logic        w_signed [2],
  output logic [63:0] w_wdata [2],
  output logic        w_err [2],

  // miss entries
  input  logic        wake_valid,
  input  logic [2:0]  wake_entry,
  output logic [7:0]  bound
);

  localparam logic [1:0] FREE = 2'd0;
  localparam logic [1:0] WAIT = 2'd1;
  localparam logic [1:0] FLIGHT = 2'd2;
  localparam logic [1:0] PARK = 2'd3;

  logic [1:0]  state [16];
  logic        owner_valid [16];
  logic [2:0]  owner [16];
  logic        err [16];
  logic [7:0]  entry_id [16];
  logic        entry_op [16];
  logic [1:0]  entry_size [16];
  logic        entry_signed [16];
  logic [39:0] entry_base [16];
  logic [11:0] entry_offset [16];
  logic [63:0] entry_wdata [16];
  logic [1:0]  entry_quarter [16];

  logic [3:0]  head;
  logic [3:0]  tail;
  logic [4:0]  count;

  // port transfers
  logic        accept0;
  logic        accept1;
  logic [3:0]  slot0;
  logic [3:0]  slot1;

  assign accept0 = req0_valid & ready;
  assign accept1 = req1_valid & ready;
  // port 1 always takes the entry after port 0's, so the payload writes wait on no valid;
  // an entry left empty by port 0 is skipped by the head like a retired one
  assign slot0 = tail;
  assign slot1 = tail + 4'd1;

  // two oldest waiting entries
  logic [15:0] waiting;
  logic        found0;
  logic        found1;
  logic [3:0]  first;
  logic [3:0]  second;

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      waiting[i] = state[i] == WAIT;
    end
  end

  // age order runs from the head up to entry 15 and then from entry 0, so
  // entries at or above the head take bits 0 to 15 of a doubled vector and
  // the others bits 16 to 31; the two oldest are its two lowest set bits,
  // found by prefix counts without a rotate or an add
  logic [15:0] at_or_above_head;
  logic [31:0] ordered;
  logic [31:0] one_below;
  logic [31:0] two_below;
  logic [31:0] first_ordered;
  logic [31:0] second_ordered;
  logic [15:0] first_vector;
  logic [15:0] second_vector;

  assign at_or_above_head = ~((16'd1 << head) - 16'd1);
  assign ordered = {waiting & ~at_or_above_head, waiting & at_or_above_head};

  // prefix in five levels: after level l, bit k covers bits k - 2**l to k - 1
  logic [31:0] any_span [6];
  logic [31:0] two_span [6];

  always_comb begin
    any_span[0] = {ordered[30:0], 1'b0};
    two_span[0] = 32'd0;
    for (int l = 0; l < 5; l++) begin
      for (int k = 0; k < 32; k++) begin
        if (k >= (1 << l)) begin
          any_span[l+1][k] = any_span[l][k] | any_span[l][k - (1 << l)];
          two_span[l+1][k] = two_span[l][k] | two_span[l][k - (1 << l)] | (any_span[l][k] & any_span[l][k - (1 << l)]);
        end else begin
          any_span[l+1][k] = any_span[l][k];
          two_span[l+1][k] = two_span[l][k];
        end
      end
    end
  end

  assign one_below = any_span[5];
  assign two_below = two_span[5];

  assign first_ordered = ordered & ~one_below;
  assign second_ordered = ordered & one_below & ~two_below;
  assign first_vector = first_ordered[15:0] | first_ordered[31:16];
  assign second_vector = second_ordered[15:0] | second_ordered[31:16];
  assign found0 = |waiting;
  assign found1 = |second_vector;

  always_comb begin
    first = 4'd0;
    second = 4'd0;
    for (int i = 0; i < 16; i++) begin
      first = first | (4'(i) & {4{first_vector[i]}});
      second = second | (4'(i) & {4{second_vector[i]}});
    end
  end

  // candidate list: waiting entries, then port 0, then port 1
  typedef struct packed {
    logic [3:0]  index;
    logic        op;
    logic [39:0] base;
    logic [11:0] offset;
    logic [1:0]  quarter;
  } candidate_t;

  function automatic logic [1:0] quarter_of(input logic [5:0] base, input logic [5:0] offset);
    logic [5:0] sum;
    sum = base + offset;
    return sum[5:4];
  endfunction

  candidate_t port0;
  candidate_t port1;
  candidate_t queued0;
  candidate_t queued1;
  candidate_t reload;
  candidate_t port_first;
  candidate_t cand0;
  candidate_t cand1;

  assign port0 = '{slot0, req0_op, req0_base, req0_offset, quarter_of(req0_base[5:0], req0_offset[5:0])};
  assign port1 = '{slot1, req1_op, req1_base, req1_offset, quarter_of(req1_base[5:0], req1_offset[5:0])};
  assign queued0 = '{first, entry_op[first], entry_base[first], entry_offset[first], entry_quarter[first]};
  assign queued1 = '{second, entry_op[second], entry_base[second], entry_offset[second], entry_quarter[second]};
  assign reload = '{a_index[1], a_op[1], a_base[1], a_offset[1], a_quarter[1]};

  // payloads are chosen on valid alone; whether they issue is decided apart
  assign port_first = req0_valid ? port0 : port1;
  assign cand0 = found0 ? queued0 : port_first;
  assign cand1 = found1 ? queued1 : (found0 ? port_first : port1);

  logic cand0_valid;
  logic cand1_valid;

  assign cand0_valid = found0 | accept0 | accept1;
  assign cand1_valid = found1 | (found0 & (accept0 | accept1)) | (!found0 & accept0 & accept1);

  // store buffer places; the buffer sees a reservation one cycle late, so the count is corrected here
  logic [4:0] free_now;
  logic       go0;
  logic       go1;
  logic       cancel;

  assign free_now = store_free - {3'd0, reserve_count};
  assign go0 = cand0_valid & (!cand0.op | (free_now >= 5'd1)) & !issue_block;
  assign go1 = go0 & cand1_valid & (!cand1.op | (free_now >= 5'd1 + {4'd0, cand0.op}));
  assign cancel = pair_cancel & !issue_block;
  assign cancel_release = pair_cancel & issue_block & !replay & a_op[1];

  // a cancelled pipe 1 request goes back into pipe 0 ahead of every waiting one
  logic issue1;

  assign issue1 = !cancel & go1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      a_valid <= 2'b00;
      reserve_count <= 2'd0;
    end else begin
      a_valid[0] <= (cancel | go0) & !replay;
      a_valid[1] <= (cancel ? go0 : go1) & !replay;
      reserve_count <= {1'b0, go0 & cand0.op} + {1'b0, issue1 & cand1.op};
    end
  end

  always_ff @(posedge clk) begin
    if (cancel) begin
      a_index[0] <= reload.index;
      a_op[0] <= reload.op;
      a_base[0] <= reload.base;
      a_offset[0] <= reload.offset;
      a_quarter[0] <= reload.quarter;
      a_index[1] <= cand0.index;
      a_op[1] <= cand0.op;
      a_base[1] <= cand0.base;
      a_offset[1] <= cand0.offset;
      a_quarter[1] <= cand0.quarter;
    end else begin
      a_index[0] <= cand0.index;
      a_op[0] <= cand0.op;
      a_base[0] <= cand0.base;
      a_offset[0] <= cand0.offset;
      a_quarter[0] <= cand0.quarter;
      a_index[1] <= cand1.index;
      a_op[1] <= cand1.op;
      a_base[1] <= cand1.base;
      a_offset[1] <= cand1.offset;
      a_quarter[1] <= cand1.quarter;
    end
  end

  // which new port entries issue at once
  logic port0_issued;
  logic port1_issued;

  assign port0_issued = (!found0 & accept0 & go0) | (found0 & !found1 & accept0 & issue1);
  assign port1_issued = (!found0 & !accept0 & accept1 & go0) | (((found0 & !found1 & !accept0) | (!found0 & accept0)) & accept1 & issue1);

  // head moves over retired entries, up to four a cycle
  logic [2:0] head_step;

  always_comb begin
    logic run;
    run = 1'b1;
    head_step = 3'd0;
    for (int k = 0; k < 4; k++) begin
      if (run && (5'(k) < count) && state[head + 4'(k)] == FREE) begin
        head_step = 3'(k + 1);
      end else begin
        run = 1'b0;
      end
    end
  end

  logic [4:0] count_next;

  logic [1:0] tail_step;
  logic [4:0] count_kept;

  assign tail_step = accept1 ? 2'd2 : {1'b0, accept0};
  assign count_kept = count - {2'd0, head_step};
  assign count_next = count_kept + {3'd0, tail_step};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head <= 4'd0;
      tail <= 4'd0;
      count <= 5'd0;
      ready <= 1'b1;
    end else begin
      head <= head + {1'b0, head_step};
      tail <= tail + {2'd0, tail_step};
      count <= count_next;
      ready <= accept1 ? (count_kept <= 5'd12) : (accept0 ? (count_kept <= 5'd13) : (count_kept <= 5'd14));
    end
  end

  // entry payload, with the quarter added at entry so that no add follows the oldest-entry search
  always_ff @(posedge clk) begin
    if (ready) begin
      entry_quarter[slot0] <= port0.quarter;
      entry_quarter[slot1] <= port1.quarter;
      entry_id[slot0] <= req0_id;
      entry_op[slot0] <= req0_op;
      entry_size[slot0] <= req0_size;
      entry_signed[slot0] <= req0_signed;
      entry_base[slot0] <= req0_base;
      entry_offset[slot0] <= req0_offset;
      entry_wdata[slot0] <= req0_wdata;
      entry_id[slot1] <= req1_id;
      entry_op[slot1] <= req1_op;
      entry_size[slot1] <= req1_size;
      entry_signed[slot1] <= req1_signed;
      entry_base[slot1] <= req1_base;
      entry_offset[slot1] <= req1_offset;
      entry_wdata[slot1] <= req1_wdata;
    end
  end

  // entry state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int i = 0; i < 16; i++) begin
        state[i] <= FREE;
        owner_valid[i] <= 1'b0;
        owner[i] <= 3'd0;
        err[i] <= 1'b0;
      end
    end else begin
      for (int i = 0; i < 16; i++) begin
        if (replay && state[i] == FLIGHT) begin
          state[i] <= WAIT;
        end
        if (wake_valid && state[i] == PARK && owner[i] == wake_entry) begin
          state[i] <= WAIT;
        end
      end

      if (!replay) begin
        if (found0 && go0) begin
          state[first] <= FLIGHT;
        end
        if (found1 && issue1) begin
          state[second] <= FLIGHT;
        end
        if (pair_cancel && issue_block) begin
          state[a_index[1]] <= WAIT;
        end
        for (int p = 0; p < 2; p++) begin
          if (w_retire[p]) begin
            state[w_index[p]] <= FREE;
            owner_valid[w_index[p]] <= 1'b0;
          end
          if (w_park[p]) begin
            state[w_index[p]] <= PARK;
            owner_valid[w_index[p]] <= 1'b1;
            owner[w_index[p]] <= w_owner[p];
          end
          if (w_error[p]) begin
            err[w_index[p]] <= 1'b1;
          end
        end
      end

      if (ready) begin
        owner_valid[slot0] <= 1'b0;
        err[slot0] <= 1'b0;
        owner_valid[slot1] <= 1'b0;
        err[slot1] <= 1'b0;
      end
      if (accept0) begin
        state[slot0] <= (!replay && port0_issued) ? FLIGHT : WAIT;
      end
      if (accept1) begin
        state[slot1] <= (!replay && port1_issued) ? FLIGHT : WAIT;
      end
    end
  end

  // fields for stage W, read while the request is in T
  always_comb begin
    for (int p = 0; p < 2; p++) begin
      w_id[p] = entry_id[read_index[p]];
      w_size[p] = entry_size[read_index[p]];
      w_signed[p] = entry_signed[read_index[p]];
      w_wdata[p] = entry_wdata[read_index[p]];
      w_err[p] = err[read_index[p]];
    end
  end

  // entries still tied to a miss entry
  always_comb begin
    bound = 8'd0;
    for (int i = 0; i < 16; i++) begin
      if (state[i] != FREE && owner_valid[i]) begin
        bound[owner[i]] = 1'b1;
      end
    end
  end

endmodule
