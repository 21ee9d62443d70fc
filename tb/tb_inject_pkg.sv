`timescale 1ns/1ps

package tb_inject_pkg;

  localparam int MAX_FAULTS = 64;

  // faults requested by the bench, applied by the tag macro models
  int unsigned fault_count = 0;
  bit [7:0]  fault_set [MAX_FAULTS];
  bit [25:0] fault_tag [MAX_FAULTS];
  bit [31:0] fault_flip [MAX_FAULTS];

  // outcome of each fault, reported by the tag macro models
  int        fault_hits [MAX_FAULTS];
  int        fault_way [MAX_FAULTS];
  bit        fault_rewritten [MAX_FAULTS];
  bit [33:0] fault_original [MAX_FAULTS];
  bit [33:0] fault_rewrite [MAX_FAULTS];

  // macro activity by way
  longint tag_enables [4];
  longint tag_writes [4];
  longint data_enables [4];
  longint data_writes [4];

  // drive random words on a macro that was not enabled, since its output is undefined then
  bit scramble_idle = 1'b1;

  function automatic void clear_counts();
    for (int w = 0; w < 4; w++) begin
      tag_enables[w] = 0;
      tag_writes[w] = 0;
      data_enables[w] = 0;
      data_writes[w] = 0;
    end
  endfunction

  function automatic int add_fault(bit [7:0] set_index, bit [25:0] tag, bit [31:0] flip);
    int index;
    index = int'(fault_count);
    fault_set[index] = set_index;
    fault_tag[index] = tag;
    fault_flip[index] = flip;
    fault_hits[index] = 0;
    fault_way[index] = -1;
    fault_rewritten[index] = 1'b0;
    fault_original[index] = '0;
    fault_rewrite[index] = '0;
    fault_count = fault_count + 1;
    return index;
  endfunction

  // way number from an instance path such as ...u_tag_w2.u_macro
  function automatic int way_of_path(string path, string key);
    int length;
    length = key.len();
    for (int i = 0; i + length < path.len(); i++) begin
      if (path.substr(i, i + length - 1) == key) begin
        byte digit;
        digit = path.getc(i + length);
        if (digit >= "0" && digit <= "3") return int'(digit - "0");
      end
    end
    return -1;
  endfunction

endpackage
