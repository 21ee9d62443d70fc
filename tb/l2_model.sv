`timescale 1ns/1ps

module l2_model (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         l2_req_valid,
  output logic         l2_req_ready,
  input  logic         l2_req_write,
  input  logic [39:6]  l2_req_addr,
  input  logic [2:0]   l2_req_id,

  input  logic         l2_wb_valid,
  output logic         l2_wb_ready,
  input  logic [127:0] l2_wb_data,

  output logic         l2_rfl_valid,
  input  logic         l2_rfl_ready,
  output logic [127:0] l2_rfl_data,
  output logic [2:0]   l2_rfl_id
);
  import l1d_ref_pkg::*;

  localparam int COMMAND_DEPTH = 4;

  // commands in transfer order
  bit          command_write [$];
  line_t       command_line [$];
  bit [2:0]    command_id [$];

  // write-back beats not yet matched to a processed write
  bit [127:0]  beats [$];

  // line reads answered, in command order
  line_t       reply_line [$];
  bit [2:0]    reply_id [$];
  bit [511:0]  reply_data [$];
  longint      reply_time [$];
  int          beat_index = 0;

  // outstanding reads by id
  bit          id_busy [8];
  line_t       id_line [8];

  // previous cycle's view of the cache outputs
  bit          last_req_waiting = 1'b0;
  bit          last_req_write = 1'b0;
  line_t       last_req_line = '0;
  bit [2:0]    last_req_id = '0;
  bit          last_wb_waiting = 1'b0;
  bit [127:0]  last_wb_data = '0;
  bit          in_reset = 1'b1;
  longint      cycle = 0;

  // outputs are worked out at the edge and driven 100 ps later
  bit          req_ready_next = 1'b0;
  bit          wb_ready_next = 1'b0;
  bit          rfl_valid_next = 1'b0;
  bit [127:0]  rfl_data_next = '0;
  bit [2:0]    rfl_id_next = '0;

  always @(posedge clk) begin
    #0.1;
    l2_req_ready = req_ready_next;
    l2_wb_ready = wb_ready_next;
    l2_rfl_valid = rfl_valid_next;
    l2_rfl_data = rfl_data_next;
    l2_rfl_id = rfl_id_next;
  end

  initial begin
    l2_req_ready = 1'b0;
    l2_wb_ready = 1'b0;
    l2_rfl_valid = 1'b0;
    l2_rfl_data = '0;
    l2_rfl_id = '0;
    for (int i = 0; i < 8; i++) begin
      id_busy[i] = 1'b0;
      id_line[i] = '0;
    end
  end

  function automatic bit read_outstanding(line_t line);
    for (int i = 0; i < 8; i++) if (id_busy[i] && id_line[i] == line) return 1'b1;
    return 1'b0;
  endfunction

  // a write counts only when its command and four beats have transferred
  function automatic void process_commands(bit at_reset);
    while (command_write.size() > 0) begin
      if (command_write[0]) begin
        bit [511:0] value;
        if (beats.size() < 4) return;
        for (int q = 0; q < 4; q++) value[128*q +: 128] = beats.pop_front();
        l2_write(command_line[0], value);
        l2_writes++;
      end else if (!at_reset) begin
        reply_line.push_back(command_line[0]);
        reply_id.push_back(command_id[0]);
        reply_data.push_back(l2_read(command_line[0]));
        reply_time.push_back(cycle + longint'(l2_latency_min +
                             l2_random_below(l2_latency_max - l2_latency_min + 1)));
      end
      void'(command_write.pop_front());
      void'(command_line.pop_front());
      void'(command_id.pop_front());
      if (!at_reset) return;
    end
  endfunction

  always @(posedge clk) begin
    cycle++;
    if (!rst_n) begin
      if (!in_reset) begin
        process_commands(1'b1);
        command_write.delete();
        command_line.delete();
        command_id.delete();
        beats.delete();
        reply_line.delete();
        reply_id.delete();
        reply_data.delete();
        reply_time.delete();
        beat_index = 0;
        for (int i = 0; i < 8; i++) id_busy[i] = 1'b0;
        l2_reads_outstanding = 0;
        l2_beats_owed = 0;
      end
      in_reset = 1'b1;
      last_req_waiting = 1'b0;
      last_wb_waiting = 1'b0;
      req_ready_next = 1'b0;
      wb_ready_next = 1'b0;
      rfl_valid_next = 1'b0;
    end else begin
      in_reset = 1'b0;

      // command channel
      if (last_req_waiting) begin
        if (!l2_req_valid) fail("l2_req_valid fell before its command transferred");
        else if (l2_req_write != last_req_write || l2_req_addr != last_req_line ||
                 l2_req_id != last_req_id) fail("l2 command changed before it transferred");
      end
      if (l2_req_valid && l2_req_ready) begin
        line_t line;
        line = l2_req_addr;
        if (l2_req_write) begin
          if (l2_req_id != 3'd0) fail($sformatf("line write %h carries id %0d", line, l2_req_id));
          if (!store_since_writeback.exists(line) || !store_since_writeback[line])
            fail($sformatf("write-back of line %h with no store returned since its last write-back or the reset", line));
          store_since_writeback[line] = 1'b0;
          l2_beats_owed += 4;
        end else begin
          if (id_busy[l2_req_id]) fail($sformatf("line read with id %0d, which is still outstanding", l2_req_id));
          if (read_outstanding(line)) fail($sformatf("second line read of %h while the first is outstanding", line));
          id_busy[l2_req_id] = 1'b1;
          id_line[l2_req_id] = line;
          l2_reads++;
          l2_reads_outstanding++;
        end
        command_write.push_back(l2_req_write);
        command_line.push_back(line);
        command_id.push_back(l2_req_id);
      end
      last_req_waiting = l2_req_valid && !l2_req_ready;
      last_req_write = l2_req_write;
      last_req_line = l2_req_addr;
      last_req_id = l2_req_id;

      // write-back channel: beats follow their command by at least one cycle
      if (last_wb_waiting) begin
        if (!l2_wb_valid) fail("l2_wb_valid fell before its beat transferred");
        else if (l2_wb_data != last_wb_data) fail("write-back beat changed before it transferred");
      end
      if (l2_wb_valid) begin
        int owed;
        owed = l2_beats_owed;
        if (l2_req_valid && l2_req_ready && l2_req_write) owed -= 4;
        if (owed <= 0) fail("write-back beat presented with no write command transferred before it");
      end
      if (l2_wb_valid && l2_wb_ready) begin
        beats.push_back(l2_wb_data);
        l2_beats_owed--;
      end
      last_wb_waiting = l2_wb_valid && !l2_wb_ready;
      last_wb_data = l2_wb_data;

      // refill channel
      if (l2_rfl_valid && l2_rfl_ready) begin
        beat_index++;
        if (beat_index == 4) begin
          id_busy[reply_id[0]] = 1'b0;
          l2_reads_outstanding--;
          void'(reply_line.pop_front());
          void'(reply_id.pop_front());
          void'(reply_data.pop_front());
          void'(reply_time.pop_front());
          beat_index = 0;
        end
      end

      // one command a cycle, in order
      process_commands(1'b0);

      // next refill beat, held until accepted
      if (l2_rfl_valid && !l2_rfl_ready) begin
        rfl_valid_next = 1'b1;
      end else if (reply_line.size() > 0 && reply_time[0] <= cycle && !l2_hold_rfl &&
                   (beat_index > 0 ? l2_random_below(100) < l2_rfl_valid_percent : 1'b1)) begin
        rfl_valid_next = 1'b1;
        rfl_data_next = reply_data[0][128*beat_index +: 128];
        rfl_id_next = reply_id[0];
      end else begin
        rfl_valid_next = 1'b0;
        rfl_data_next = {l2_random64(), l2_random64()};
      end

      req_ready_next = !l2_hold_req && command_write.size() < COMMAND_DEPTH && l2_random_below(100) < l2_req_ready_percent;
      wb_ready_next = !l2_hold_wb && l2_random_below(100) < l2_wb_ready_percent;
    end
  end

endmodule
