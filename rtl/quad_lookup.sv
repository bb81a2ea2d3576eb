// Staged threads of one register, gathered over every staging slot

module quad_lookup
  import smrf_pkg::*;
#(
  parameter int SLOTS = 7
) (
  input  logic [SLOTS-1:0] slot_valid,
  input  logic [SLOTS-1:0][8:0] slot_tag,
  input  logic [SLOTS-1:0][THREADS-1:0] slot_mask,
  input  logic [SLOTS-1:0][LANES-1:0][WORD_BITS-1:0] slot_data,
  input  logic [8:0] tag,
  output logic [THREADS-1:0] hit_mask,
  output logic [LANES-1:0][WORD_BITS-1:0] hit_data
);

  // Slots that match one register hold disjoint thread masks, so an AND-OR gathers them.
  always_comb begin
    hit_mask = '0;
    hit_data = '0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      for (int thread = 0; thread < THREADS; thread++) begin
        if (slot_valid[slot] && slot_tag[slot] == tag && slot_mask[slot][thread]) begin
          hit_mask[thread] = 1'b1;
          hit_data[thread % LANES][32*(thread / LANES) +: 32] = hit_data[thread % LANES][32*(thread / LANES) +: 32]
                                                              | slot_data[slot][thread % LANES][32*(thread / LANES) +: 32];
        end
      end
    end
  end

endmodule
