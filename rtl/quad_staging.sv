// Write-back staging of one result source (ALU, SFU or load).
// Beats are assembled group by group into a free word slot; the group 3 beat completes the word, which at
// that edge absorbs the older staged word for the same register and gives up the threads of a newer word
// completing at the same edge. A complete word whose mask is not full reads its bank row once and merges
// over it, then asks for a write; a slot is free again one edge after its write was granted.

module quad_staging
  import smrf_pkg::*;
#(
  parameter int SLOTS = 2,
  parameter bit CREDITS = 1'b1,
  parameter logic [3:0] RANK_START = 4'd0
) (
  input  logic clk,
  input  logic rst_n,

  // registered result beat
  input  logic beat_valid,
  input  logic [WARP_BITS-1:0] beat_warp,
  input  logic [REG_BITS-1:0] beat_dst,
  input  logic [1:0] beat_group,
  input  logic [LANES-1:0] beat_mask,
  input  logic [BEAT_BITS-1:0] beat_data,

  // completion
  output logic finish,
  output logic [8:0] finish_tag,
  output logic [THREADS-1:0] finish_mask,
  input  logic [THREADS-1:0] absorb_mask,
  input  logic [LANES-1:0][WORD_BITS-1:0] absorb_data,
  input  logic [THREADS-1:0] yield_mask,
  input  logic [SLOTS-1:0] absorbed,

  // slots as seen by bypass, absorb and the write data select
  output logic [SLOTS-1:0] slot_complete,
  output logic [SLOTS-1:0] slot_writing,
  output logic [SLOTS-1:0][8:0] slot_tag,
  output logic [SLOTS-1:0][THREADS-1:0] slot_mask,
  output logic [SLOTS-1:0][LANES-1:0][WORD_BITS-1:0] slot_data,

  // bank access
  output logic [SLOTS-1:0] request,
  output logic [SLOTS-1:0] request_write,
  output logic [SLOTS-1:0][3:0] request_rank,
  output logic [SLOTS-1:0] request_merge,
  input  logic [SLOTS-1:0] grant,
  input  logic [SLOTS-1:0] merge_load,
  input  logic [1:0][LANES-1:0][WORD_BITS-1:0] merge_data,

  output logic [1:0][1:0] late_accesses,
  output logic credit,
  output logic busy
);

  localparam logic [1:0] EMPTY = 2'd0;
  localparam logic [1:0] ASSEMBLING = 2'd1;
  localparam logic [1:0] COMPLETE = 2'd2;
  localparam logic [1:0] WRITING = 2'd3;
  localparam int INDEX_BITS = $clog2(SLOTS);
  localparam int OWED_BITS = $clog2(SLOTS + 1);

  logic [SLOTS-1:0][1:0] state_q;
  logic [SLOTS-1:0] merge_pending_q;
  logic [SLOTS-1:0][3:0] age_q;
  logic [SLOTS-1:0][8:0] tag_q;
  logic [SLOTS-1:0][THREADS-1:0] mask_q;
  logic [SLOTS-1:0][LANES-1:0][WORD_BITS-1:0] data_q;
  logic assembling_q;
  logic assembling_late_q;
  logic [INDEX_BITS-1:0] assembling_slot_q;

  function automatic logic [LANES-1:0][WORD_BITS-1:0] thread_bits(input logic [THREADS-1:0] mask);
    for (int lane = 0; lane < LANES; lane++) begin
      for (int group = 0; group < GROUPS; group++) begin
        thread_bits[lane][32*group +: 32] = {32{mask[8*group + lane]}};
      end
    end
  endfunction

  // slot for a new register
  logic [INDEX_BITS-1:0] free_slot;
  logic free_found;

  always_comb begin
    free_slot = '0;
    free_found = 1'b0;
    for (int slot = SLOTS - 1; slot >= 0; slot--) begin
      if (state_q[slot] == EMPTY || state_q[slot] == WRITING) begin
        free_slot = INDEX_BITS'(slot);
        free_found = 1'b1;
      end
    end
  end

  logic start;
  logic next_beat;
  logic [INDEX_BITS-1:0] beat_slot;

  assign start = beat_valid && beat_group == 2'd0;
  assign next_beat = beat_valid && beat_group != 2'd0 && assembling_q;
  assign beat_slot = start ? free_slot : assembling_slot_q;

  // completion
  logic [THREADS-1:0] beat_threads;
  logic [THREADS-1:0] final_mask;

  assign beat_threads = THREADS'(beat_mask) << (8 * beat_group);
  assign finish = next_beat && beat_group == 2'd3;
  assign finish_tag = tag_q[assembling_slot_q];
  assign finish_mask = mask_q[assembling_slot_q] | beat_threads | absorb_mask;
  assign final_mask = finish_mask & ~yield_mask;

  // slot updates
  logic [SLOTS-1:0] write_beat;
  logic [SLOTS-1:0] finish_here;
  logic [SLOTS-1:0] merge_here;
  logic [SLOTS-1:0] granted_write;
  logic [SLOTS-1:0] freed;
  logic [SLOTS-1:0][LANES-1:0][WORD_BITS-1:0] data_d;

  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      write_beat[slot] = (start && free_found || next_beat) && beat_slot == INDEX_BITS'(slot);
      finish_here[slot] = finish && assembling_slot_q == INDEX_BITS'(slot);
      merge_here[slot] = merge_load[slot] && merge_pending_q[slot] && !absorbed[slot];
      granted_write[slot] = grant[slot] && request_write[slot];
      freed[slot] = absorbed[slot] || state_q[slot] == WRITING || finish_here[slot] && final_mask == '0;
    end
  end

  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      data_d[slot] = data_q[slot];
      if (write_beat[slot]) begin
        for (int lane = 0; lane < LANES; lane++) begin
          data_d[slot][lane][32*beat_group +: 32] = beat_data[32*lane +: 32];
        end
      end
      if (finish_here[slot]) begin
        data_d[slot] = (data_d[slot] & ~thread_bits(absorb_mask & ~(mask_q[slot] | beat_threads)))
                     | (absorb_data & thread_bits(absorb_mask & ~(mask_q[slot] | beat_threads)));
      end
      if (merge_here[slot]) begin
        data_d[slot] = (data_q[slot] & thread_bits(mask_q[slot])) | (merge_data[tag_q[slot][0]] & ~thread_bits(mask_q[slot]));
      end
    end
  end

  // wide data, enable-loaded
  always_ff @(posedge clk) begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (write_beat[slot] || merge_here[slot]) begin
        data_q[slot] <= data_d[slot];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (write_beat[slot] && start) begin
        tag_q[slot] <= {beat_warp, beat_dst};
      end
    end
  end

  // slot state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q <= '0;
      merge_pending_q <= '0;
      age_q <= '0;
      mask_q <= '0;
      assembling_q <= 1'b0;
      assembling_late_q <= 1'b0;
      assembling_slot_q <= '0;
    end else begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        if (absorbed[slot]) begin
          state_q[slot] <= EMPTY;
          merge_pending_q[slot] <= 1'b0;
        end else if (write_beat[slot] && start) begin
          state_q[slot] <= ASSEMBLING;
          mask_q[slot] <= {{(THREADS - LANES){1'b0}}, beat_mask};
          merge_pending_q[slot] <= 1'b0;
        end else if (finish_here[slot]) begin
          state_q[slot] <= final_mask == '0 ? EMPTY : COMPLETE;
          mask_q[slot] <= final_mask;
          age_q[slot] <= '0;
        end else if (write_beat[slot]) begin
          mask_q[slot] <= mask_q[slot] | beat_threads;
        end else if (granted_write[slot]) begin
          state_q[slot] <= WRITING;
          if (merge_here[slot]) begin
            mask_q[slot] <= '1;
          end
        end else if (state_q[slot] == WRITING) begin
          state_q[slot] <= EMPTY;
        end else begin
          if (grant[slot]) begin
            merge_pending_q[slot] <= 1'b1;
            age_q[slot] <= '0;
          end else if (request[slot] && age_q[slot] != 4'hf) begin
            age_q[slot] <= age_q[slot] + 4'd1;
          end
          if (merge_here[slot]) begin
            merge_pending_q[slot] <= 1'b0;
            mask_q[slot] <= '1;
          end
        end
      end

      if (start && free_found) begin
        assembling_q <= 1'b1;
        assembling_late_q <= 1'b0;
        assembling_slot_q <= free_slot;
      end else if (finish) begin
        assembling_q <= 1'b0;
      end else if (next_beat && beat_group == 2'd2) begin
        assembling_late_q <= 1'b1;
      end
    end
  end

  logic [SLOTS-1:0][4:0] rank_sum;

  // requests; a word asks for its write in the cycle its merge data arrives
  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      slot_complete[slot] = state_q[slot] == COMPLETE;
      slot_writing[slot] = state_q[slot] == WRITING;
      request_merge[slot] = slot_complete[slot] && !merge_pending_q[slot] && mask_q[slot] != '1;
      request_write[slot] = slot_complete[slot] && (!merge_pending_q[slot] && mask_q[slot] == '1 || merge_here[slot]);
      request[slot] = request_merge[slot] || request_write[slot];
      rank_sum[slot] = {1'b0, age_q[slot]} + {1'b0, RANK_START};
      request_rank[slot] = rank_sum[slot][4] ? 4'hf : rank_sum[slot][3:0];
    end
  end

  // a word with three groups in completes within a cycle or two
  always_comb begin
    late_accesses = '0;
    if (assembling_q && assembling_late_q) begin
      late_accesses[tag_q[assembling_slot_q][0]] = mask_q[assembling_slot_q][23:0] == '1 ? 2'd1 : 2'd2;
    end
  end

  assign slot_tag = tag_q;
  assign slot_mask = mask_q;
  assign slot_data = data_q;

  // credits, one pulse a cycle for each freed slot
  logic [OWED_BITS-1:0] freed_count;
  logic [OWED_BITS-1:0] owed_q;
  logic [OWED_BITS:0] owed_sum;
  logic credit_q;

  always_comb begin
    freed_count = '0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      freed_count = freed_count + OWED_BITS'(freed[slot]);
    end
  end

  assign owed_sum = (OWED_BITS + 1)'(owed_q) + (OWED_BITS + 1)'(freed_count);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      owed_q <= '0;
      credit_q <= 1'b0;
    end else if (CREDITS) begin
      credit_q <= owed_sum != '0;
      owed_q <= OWED_BITS'(owed_sum - (OWED_BITS + 1)'(owed_sum != '0));
    end
  end

  assign credit = credit_q;

  always_comb begin
    busy = assembling_q || owed_q != '0 || credit_q;
    for (int slot = 0; slot < SLOTS; slot++) begin
      busy = busy || state_q[slot] != EMPTY;
    end
  end

  // checks
  staging_overflow: assert property (@(posedge clk) disable iff (!rst_n) start |-> free_found);
  staging_credit_range: assert property (@(posedge clk) disable iff (!rst_n) owed_sum <= (OWED_BITS + 1)'(SLOTS));

  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_bound
    staged_word_bound: assert property (@(posedge clk) disable iff (!rst_n) request[slot] |-> age_q[slot] < 4'd8);
  end

endmodule
