module way_sweep (
  input  logic       clk,
  input  logic       rst_n,

  // mask crossing
  input  logic       request,
  input  logic [3:0] request_mask,
  output logic       applied,

  // masks in use
  output logic [3:0] lookup_mask,
  output logic [3:0] alloc_mask,

  // miss entries and victim engine
  input  logic [3:0] held_ways,
  output logic       sweep_valid,
  output logic [7:0] sweep_set,
  output logic [1:0] sweep_way,
  input  logic       sweep_done
);

  localparam logic [1:0] IDLE = 2'd0;
  localparam logic [1:0] HOLD = 2'd1;
  localparam logic [1:0] SWEEP = 2'd2;
  localparam logic [1:0] FINISH = 2'd3;

  logic [1:0] state;
  logic [3:0] target;
  logic [3:0] off_ways;
  logic       quiet;

  // next way to sweep after the current one
  logic       later_found;
  logic [1:0] later_way;
  logic [1:0] first_way;

  always_comb begin
    later_found = 1'b0;
    later_way = 2'd0;
    first_way = 2'd0;
    for (int w = 3; w >= 0; w--) begin
      if (off_ways[w] && 2'(w) > sweep_way) begin
        later_found = 1'b1;
        later_way = 2'(w);
      end
      if (off_ways[w]) begin
        first_way = 2'(w);
      end
    end
  end

  logic [3:0] turned_off;

  assign turned_off = lookup_mask & ~request_mask;
  assign sweep_valid = state == SWEEP;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      lookup_mask <= 4'b1111;
      alloc_mask <= 4'b1111;
      target <= 4'b1111;
      off_ways <= 4'd0;
      sweep_set <= 8'd0;
      sweep_way <= 2'd0;
      applied <= 1'b0;
      quiet <= 1'b0;
    end else begin
      applied <= 1'b0;
      quiet <= applied;
      case (state)
        IDLE: begin
          if (request && !applied && !quiet) begin
            alloc_mask <= request_mask;
            target <= request_mask;
            off_ways <= turned_off;
            if (turned_off == 4'd0) begin
              lookup_mask <= request_mask;
              applied <= 1'b1;
            end else begin
              lookup_mask <= lookup_mask | request_mask;
              state <= HOLD;
            end
          end
        end
        HOLD: begin
          if ((held_ways & off_ways) == 4'd0) begin
            state <= SWEEP;
            sweep_set <= 8'd0;
            sweep_way <= first_way;
          end
        end
        SWEEP: begin
          if (sweep_done) begin
            if (later_found) begin
              sweep_way <= later_way;
            end else if (sweep_set == 8'd255) begin
              state <= FINISH;
            end else begin
              sweep_set <= sweep_set + 8'd1;
              sweep_way <= first_way;
            end
          end
        end
        FINISH: begin
          lookup_mask <= target;
          applied <= 1'b1;
          state <= IDLE;
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

endmodule
