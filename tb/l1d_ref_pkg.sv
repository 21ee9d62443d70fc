`timescale 1ns/1ps

package l1d_ref_pkg;

  typedef bit [39:0] address_t;
  typedef bit [33:0] line_t;
  typedef bit [36:0] dword_t;

  // failures
  int unsigned failures = 0;
  longint now_cycle = 0;

  function automatic void fail(string message);
    failures = failures + 1;
    $display("BENCH FAIL cycle %0d: %s", now_cycle, message);
  endfunction

  // generator shared by the bench and the l2 model
  bit [63:0] random_state = 64'h2545_f491_4f6c_dd1d;

  function automatic bit [63:0] mix64(bit [63:0] value);
    value = value + 64'h9e37_79b9_7f4a_7c15;
    value = (value ^ (value >> 30)) * 64'hbf58_476d_1ce4_e5b9;
    value = (value ^ (value >> 27)) * 64'h94d0_49bb_1331_11eb;
    return value ^ (value >> 31);
  endfunction

  function automatic void seed_random(int unsigned seed);
    random_state = mix64({32'd0, seed} ^ 64'h0123_4567_89ab_cdef);
    l2_random_state = mix64({32'd0, seed} ^ 64'hfedc_ba98_7654_3210);
  endfunction

  function automatic bit [63:0] random64();
    random_state = random_state + 64'h9e37_79b9_7f4a_7c15;
    return mix64(random_state);
  endfunction

  // the l2 model draws from its own generator, so that the order in which
  // simulators run processes at one edge does not change the stimulus
  bit [63:0] l2_random_state = 64'h6a09_e667_f3bc_c908;

  function automatic bit [63:0] l2_random64();
    l2_random_state = l2_random_state + 64'h9e37_79b9_7f4a_7c15;
    return mix64(l2_random_state);
  endfunction

  function automatic int unsigned l2_random_below(int unsigned limit);
    if (limit == 0) return 0;
    return int'(l2_random64() % limit);
  endfunction

  function automatic int unsigned random_below(int unsigned limit);
    if (limit == 0) return 0;
    return int'(random64() % limit);
  endfunction

  function automatic bit chance(int unsigned percent);
    return random_below(100) < percent;
  endfunction

  // address fields
  function automatic line_t line_of(address_t address);
    return address[39:6];
  endfunction

  function automatic bit [7:0] set_of(address_t address);
    return address[13:6];
  endfunction

  function automatic bit [1:0] quarter_of(address_t address);
    return address[5:4];
  endfunction

  function automatic address_t aligned(address_t address, bit [1:0] size);
    address_t mask;
    mask = (40'd1 << size) - 40'd1;
    return address & ~mask;
  endfunction

  // initial memory contents, the same for the l2 and the golden memory
  bit [63:0] memory_seed = 64'h5a17_c0de_0000_0001;

  function automatic bit [63:0] initial_dword(dword_t dword);
    return mix64({27'd0, dword} ^ memory_seed);
  endfunction

  // l2 memory: only lines written back are held
  bit [511:0] l2_lines [line_t];

  function automatic bit [511:0] l2_read(line_t line);
    bit [511:0] value;
    if (l2_lines.exists(line)) return l2_lines[line];
    for (int i = 0; i < 8; i++) value[64*i +: 64] = initial_dword({line, i[2:0]});
    return value;
  endfunction

  function automatic void l2_write(line_t line, bit [511:0] value);
    l2_lines[line] = value;
  endfunction

  // golden memory, updated in acceptance order
  bit [63:0] golden [dword_t];

  function automatic bit [63:0] golden_dword(dword_t dword);
    if (golden.exists(dword)) return golden[dword];
    return initial_dword(dword);
  endfunction

  function automatic void golden_store(address_t address, bit [1:0] size, bit [63:0] data);
    dword_t dword;
    bit [63:0] value;
    int first;
    address = aligned(address, size);
    dword = address[39:3];
    first = int'(address[2:0]);
    value = golden_dword(dword);
    for (int i = 0; i < (1 << size); i++) value[8*(first+i) +: 8] = data[8*i +: 8];
    golden[dword] = value;
  endfunction

  function automatic bit [63:0] golden_load(address_t address, bit [1:0] size, bit sign);
    bit [63:0] value;
    bit [63:0] result;
    address = aligned(address, size);
    value = golden_dword(address[39:3]) >> (8 * int'(address[2:0]));
    case (size)
      2'd0: result = sign ? {{56{value[7]}}, value[7:0]} : {56'd0, value[7:0]};
      2'd1: result = sign ? {{48{value[15]}}, value[15:0]} : {48'd0, value[15:0]};
      2'd2: result = sign ? {{32{value[31]}}, value[31:0]} : {32'd0, value[31:0]};
      default: result = value;
    endcase
    return result;
  endfunction

  // after a clk reset the cache holds nothing, so memory is the l2 copy
  function automatic void golden_from_l2();
    golden.delete();
    foreach (l2_lines[line]) begin
      for (int i = 0; i < 8; i++) golden[{line, i[2:0]}] = l2_lines[line][64*i +: 64];
    end
  endfunction

  // an uncorrectable tag error drops the stores that were not written back
  function automatic void golden_lose_line(line_t line);
    bit [511:0] value;
    value = l2_read(line);
    for (int i = 0; i < 8; i++) golden[{line, i[2:0]}] = value[64*i +: 64];
  endfunction

  // a line may be written back only after a store to it has returned
  bit store_since_writeback [line_t];

  // l2 behaviour, set by the tests
  int unsigned l2_latency_min = 4;
  int unsigned l2_latency_max = 20;
  int unsigned l2_req_ready_percent = 80;
  int unsigned l2_wb_ready_percent = 80;
  int unsigned l2_rfl_valid_percent = 80;
  bit l2_hold_req = 1'b0;
  bit l2_hold_wb = 1'b0;
  bit l2_hold_rfl = 1'b0;

  // l2 counters
  longint l2_reads = 0;
  longint l2_writes = 0;
  int l2_reads_outstanding = 0;
  int l2_beats_owed = 0;

endpackage
