// Write-back staging of one result source (ALU, SFU or load).
// Beats are assembled group by group into a free word slot, and the group 3 beat completes the word. A
// completing word takes its threads away from the older staged words of its register, which stay behind
// it and are written together with it in one bank access, so the bank always gets the newest value of each
// thread. The newest word leads its register: unless the staged words cover every thread when it completes,
// it reads the bank row once and fills the threads that none holds, then asks for the write. Slots are
// free one edge after the write. A completing word starts its wait at finish_wait, which the quadrant
// sets where the word takes over an ALU word's slot deadline.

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

  // completion, and newer words of the same register
  output logic finish,
  output logic [8:0] finish_tag_next,
  output logic [THREADS-1:0] finish_mask,
  output logic finish_kept,
  input  logic [THREADS-1:0] yield_mask,
  input  logic yield_lead,
  input  logic finish_covered,
  input  logic [3:0] finish_wait,
  input  logic [SLOTS-1:0][THREADS-1:0] taken_mask,
  input  logic [SLOTS-1:0] lead_lost,
  input  logic [SLOTS-1:0] covered_now,

  // slots as seen by bypass and the write data select
  output logic [SLOTS-1:0] slot_complete,
  output logic [SLOTS-1:0] slot_writing,
  output logic [SLOTS-1:0] slot_lead,
  output logic [SLOTS-1:0] slot_merging,
  output logic [SLOTS-1:0][8:0] slot_tag,
  output logic [SLOTS-1:0][8:0] slot_tag_next,
  output logic [SLOTS-1:0][THREADS-1:0] slot_mask,
  output logic [SLOTS-1:0][THREADS-1:0] slot_write_mask,
  output logic [SLOTS-1:0][LANES-1:0][WORD_BITS-1:0] slot_data,

  // bank access by the leading word; gap_mask is the register's threads that no staged word holds
  input  logic [SLOTS-1:0][THREADS-1:0] gap_mask,
  output logic [SLOTS-1:0] request_write,
  output logic [SLOTS-1:0] request_merge,
  output logic [SLOTS-1:0][3:0] request_rank,
  output logic [SLOTS-1:0] waited,
  output logic [SLOTS-1:0][3:0] wait_next,
  input  logic [SLOTS-1:0] grant_merge,
  input  logic [SLOTS-1:0] write_start,
  input  logic [SLOTS-1:0] merge_load,
  input  logic [1:0][LANES-1:0][WORD_BITS-1:0] merge_data,

  output logic [1:0][1:0] assembling_accesses,
  output logic assembling,
  output logic credit,
  output logic busy
);

  localparam logic [1:0] EMPTY = 2'd0;
  localparam logic [1:0] ASSEMBLING = 2'd1;
  localparam logic [1:0] COMPLETE = 2'd2;
  localparam logic [1:0] WRITING = 2'd3;
  localparam int OWED_BITS = $clog2(SLOTS + 1);

  logic [SLOTS-1:0][1:0] state_q;
  logic [SLOTS-1:0] lead_q;
  logic [SLOTS-1:0] merge_pending_q;
  logic [SLOTS-1:0] merged_q;
  logic [SLOTS-1:0] covered_q;
  logic [SLOTS-1:0][3:0] age_q;
  logic [SLOTS-1:0][8:0] tag_q;
  logic [SLOTS-1:0][THREADS-1:0] mask_q;
  logic [SLOTS-1:0][LANES-1:0][WORD_BITS-1:0] data_q;
  logic [SLOTS-1:0] assembling_q;

  function automatic logic [LANES-1:0][WORD_BITS-1:0] thread_bits(input logic [THREADS-1:0] mask);
    for (int lane = 0; lane < LANES; lane++) begin
      for (int group = 0; group < GROUPS; group++) begin
        thread_bits[lane][32*group +: 32] = {32{mask[8*group + lane]}};
      end
    end
  endfunction

  // slot for a new register, lowest free first
  logic [SLOTS-1:0] free_slot;

  always_comb begin
    free_slot = '0;
    for (int slot = SLOTS - 1; slot >= 0; slot--) begin
      if (state_q[slot] == EMPTY || state_q[slot] == WRITING) begin
        free_slot = '0;
        free_slot[slot] = 1'b1;
      end
    end
  end

  logic start;
  logic next_beat;
  logic [THREADS-1:0] beat_threads;
  logic [SLOTS-1:0] write_beat;
  logic [SLOTS-1:0] finish_here;

  assign start = beat_valid && beat_group == 2'd0;
  assign next_beat = beat_valid && beat_group != 2'd0 && assembling_q != '0;
  assign beat_threads = THREADS'(beat_mask) << (8 * beat_group);
  assign finish = next_beat && beat_group == 2'd3;
  assign write_beat = start ? free_slot : next_beat ? assembling_q : '0;
  assign finish_here = finish ? assembling_q : '0;

  // the assembling word's tag and mask, also kept apart from its slot for the completion logic
  logic [8:0] assembling_tag_q;
  logic [THREADS-1:0] assembling_mask_q;

  always_ff @(posedge clk) begin
    if (start) begin
      assembling_tag_q <= {beat_warp, beat_dst};
      assembling_mask_q <= THREADS'(beat_mask);
    end else if (next_beat) begin
      assembling_mask_q <= assembling_mask_q | beat_threads;
    end
  end

  assign finish_tag_next = start ? {beat_warp, beat_dst} : assembling_tag_q;
  assign finish_mask = assembling_mask_q | beat_threads;
  assign finish_kept = assembling_mask_q != '0 || beat_mask != '0;

  logic [THREADS-1:0] final_mask;

  assign final_mask = finish_mask & ~yield_mask;

  // Merge data lands in the register's gaps, in the cycle its write may already be granted. It lands in a
  // word that has lost the lead as well, outside the newer words' threads, and then covers the register
  // for the newest word.
  logic [SLOTS-1:0] merge_here;
  logic [SLOTS-1:0] freed;
  logic [SLOTS-1:0][THREADS-1:0] kept_mask;

  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      merge_here[slot] = merge_load[slot] && merge_pending_q[slot] && state_q[slot] == COMPLETE;
      kept_mask[slot] = (mask_q[slot] | (merge_here[slot] ? gap_mask[slot] : '0)) & ~taken_mask[slot];
      freed[slot] = state_q[slot] == WRITING
                 || state_q[slot] == COMPLETE && !write_start[slot] && kept_mask[slot] == '0
                 || finish_here[slot] && final_mask == '0;
    end
  end

  // A merge read is pending from its grant until its data lands, the slot is written or freed, or a new
  // word starts in it. The flag is only ever set while the slot holds a complete word.
  logic [SLOTS-1:0] merge_pending_next;

  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      merge_pending_next[slot] = merge_pending_q[slot];
      if (write_beat[slot] && start || finish_here[slot] || write_start[slot]) begin
        merge_pending_next[slot] = 1'b0;
      end else if (state_q[slot] == COMPLETE) begin
        if (grant_merge[slot]) begin
          merge_pending_next[slot] = 1'b1;
        end else if (merge_here[slot]) begin
          merge_pending_next[slot] = 1'b0;
        end
        if (kept_mask[slot] == '0) begin
          merge_pending_next[slot] = 1'b0;
        end
      end
    end
  end

  // The 1,024-bit merge select of each slot has its own copies of the pending flag and the group bit, so
  // that the control logic above does not carry its fan-out.
  logic [SLOTS-1:0] merge_armed_q;
  logic [SLOTS-1:0] merge_group_q;
  logic [SLOTS-1:0] merge_data_here;

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (write_beat[slot] && start) begin
        merge_group_q[slot] <= beat_dst[0];
      end
    end
  end

  assign merge_data_here = merge_load & merge_armed_q;

  // wide data, enable-loaded per thread group
  always_ff @(posedge clk) begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      for (int group = 0; group < GROUPS; group++) begin
        if (write_beat[slot] && beat_group == 2'(group)) begin
          for (int lane = 0; lane < LANES; lane++) begin
            data_q[slot][lane][32*group +: 32] <= beat_data[32*lane +: 32];
          end
        end
      end
      if (merge_data_here[slot]) begin
        data_q[slot] <= (data_q[slot] & ~thread_bits(gap_mask[slot]))
                      | (merge_data[merge_group_q[slot]] & thread_bits(gap_mask[slot]));
      end
    end
  end

  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      slot_tag_next[slot] = write_beat[slot] && start ? {beat_warp, beat_dst} : tag_q[slot];
    end
  end

  always_ff @(posedge clk) begin
    tag_q <= slot_tag_next;
  end

  // Thread masks, meaningful only while a slot is in use, so they need no reset. The bank write select in
  // the lanes reads a copy of its own, since each mask bit there gates 64 data bits in its lane's channel.
  logic [SLOTS-1:0][THREADS-1:0] mask_next;
  logic [SLOTS-1:0][THREADS-1:0] write_mask_q;

  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (write_beat[slot] && start) begin
        mask_next[slot] = THREADS'(beat_mask);
      end else if (finish_here[slot]) begin
        mask_next[slot] = final_mask;
      end else if (write_beat[slot]) begin
        mask_next[slot] = mask_q[slot] | beat_threads;
      end else begin
        mask_next[slot] = kept_mask[slot];
      end
    end
  end

  always_ff @(posedge clk) begin
    mask_q <= mask_next;
    write_mask_q <= mask_next;
  end

  // slot state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q <= '0;
      lead_q <= '0;
      merge_pending_q <= '0;
      merge_armed_q <= '0;
      merged_q <= '0;
      covered_q <= '0;
      age_q <= '0;
      assembling_q <= '0;
    end else begin
      merge_pending_q <= merge_pending_next;
      merge_armed_q <= merge_pending_next;
      for (int slot = 0; slot < SLOTS; slot++) begin
        if (write_beat[slot] && start) begin
          state_q[slot] <= ASSEMBLING;
        end else if (finish_here[slot]) begin
          state_q[slot] <= final_mask == '0 ? EMPTY : COMPLETE;
          lead_q[slot] <= !yield_lead;
          merged_q[slot] <= 1'b0;
          covered_q[slot] <= finish_covered;
          age_q[slot] <= finish_wait;
        end else if (write_start[slot]) begin
          state_q[slot] <= WRITING;
        end else if (state_q[slot] == WRITING) begin
          state_q[slot] <= EMPTY;
        end else if (state_q[slot] == COMPLETE) begin
          if (lead_lost[slot]) begin
            lead_q[slot] <= 1'b0;
          end
          if (covered_now[slot]) begin
            covered_q[slot] <= 1'b1;
          end
          age_q[slot] <= wait_next[slot];
          if (merge_here[slot] && !grant_merge[slot]) begin
            merged_q[slot] <= 1'b1;
          end
          if (kept_mask[slot] == '0) begin
            state_q[slot] <= EMPTY;
          end
        end
      end

      if (start) begin
        assembling_q <= free_slot;
      end else if (finish) begin
        assembling_q <= '0;
      end
    end
  end

  // requests of the leading word; it asks for its write in the cycle its merge data arrives. A word that
  // is covered asks for its write at once, also while its own merge read is still in flight: merge data
  // landing in an older word of its register can cover it in the cycle its own merge read is granted, and
  // waiting for that read as well kept the register from its write until the next ALU result of the
  // register took the lead, so the ALU staging filled with words of one register and a result was lost.
  // The read then lands in no word, since the write clears the pending flag.
  logic [SLOTS-1:0][4:0] rank_sum;

  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      slot_complete[slot] = state_q[slot] == COMPLETE;
      slot_writing[slot] = state_q[slot] == WRITING;
      slot_lead[slot] = slot_complete[slot] && lead_q[slot];
      request_merge[slot] = slot_lead[slot] && !merge_pending_q[slot] && !merged_q[slot] && !covered_q[slot];
      request_write[slot] = slot_lead[slot] && (!merge_pending_q[slot] && merged_q[slot] || covered_q[slot] || merge_here[slot]);
      rank_sum[slot] = {1'b0, age_q[slot]} + {1'b0, RANK_START};
      request_rank[slot] = rank_sum[slot][4] ? 4'hf : rank_sum[slot][3:0];
      waited[slot] = age_q[slot] != 4'd0;
    end
  end

  // wait of a complete word at the next edge, restarting at its merge grant
  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      wait_next[slot] = age_q[slot];
      if (grant_merge[slot]) begin
        wait_next[slot] = '0;
      end else if (!merge_here[slot] && (request_merge[slot] || request_write[slot]) && age_q[slot] != 4'hf) begin
        wait_next[slot] = age_q[slot] + 4'd1;
      end
    end
  end

  // A word being assembled owes its write, and a merge read as well once a beat of it, taken or in the
  // input register now, leaves out a thread.
  logic assembling_partial_q;
  logic assembling_partial;

  always_ff @(posedge clk) begin
    if (start) begin
      assembling_partial_q <= beat_mask != '1;
    end else if (next_beat) begin
      assembling_partial_q <= assembling_partial_q || beat_mask != '1;
    end
  end

  assign assembling_partial = assembling_partial_q || next_beat && beat_mask != '1;

  always_comb begin
    assembling_accesses = '0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (assembling_q[slot]) begin
        assembling_accesses[tag_q[slot][0]] = assembling_partial ? 2'd2 : 2'd1;
      end
    end
  end

  assign assembling = assembling_q != '0;
  assign slot_merging = merge_here;
  assign slot_tag = tag_q;
  assign slot_mask = mask_q;
  assign slot_write_mask = write_mask_q;
  assign slot_data = data_q;

  // credits, one pulse a cycle for each freed slot, counted a cycle later
  logic [SLOTS-1:0] freed_q;
  logic [OWED_BITS-1:0] freed_count;
  logic [OWED_BITS-1:0] owed_q;
  logic [OWED_BITS:0] owed_sum;
  logic credit_q;

  always_comb begin
    freed_count = '0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      freed_count = freed_count + OWED_BITS'(freed_q[slot]);
    end
  end

  assign owed_sum = (OWED_BITS + 1)'(owed_q) + (OWED_BITS + 1)'(freed_count);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      freed_q <= '0;
      owed_q <= '0;
      credit_q <= 1'b0;
    end else if (CREDITS) begin
      freed_q <= freed;
      credit_q <= owed_sum != '0;
      owed_q <= OWED_BITS'(owed_sum - (OWED_BITS + 1)'(owed_sum != '0));
    end
  end

  assign credit = credit_q;

  always_comb begin
    busy = freed_q != '0 || owed_q != '0 || credit_q;
    for (int slot = 0; slot < SLOTS; slot++) begin
      busy = busy || state_q[slot] != EMPTY;
    end
  end

  // checks
  merge_only_when_complete: assert property (@(posedge clk) disable iff (!rst_n)
    (merge_pending_q & ~slot_complete) == '0);
  staging_overflow: assert property (@(posedge clk) disable iff (!rst_n) !start || free_slot != '0);
  staging_credit_range: assert property (@(posedge clk) disable iff (!rst_n) owed_sum <= (OWED_BITS + 1)'(SLOTS));

  // Each access that a leading word asks for is granted within eight edges.
  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_bound
    staged_word_bound: assert property (@(posedge clk) disable iff (!rst_n)
      !(request_merge[slot] || request_write[slot]) || age_q[slot] < 4'd8);
  end

endmodule
