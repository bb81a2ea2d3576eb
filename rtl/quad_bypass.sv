// Staged threads of the register that one bank group is reading, merged over the bank's read data.
// The thread selects are taken from the staging slots at the edge where the bank samples the read and
// held in registers, so the cycle of the read data carries only the data select, not the tag compare.

module quad_bypass
  import smrf_pkg::*;
#(
  parameter int SLOTS = 7
) (
  input  logic clk,

  input  logic sample,
  input  logic [8:0] sample_tag,
  input  logic [SLOTS-1:0] slot_valid,
  input  logic [SLOTS-1:0][8:0] slot_tag,
  input  logic [SLOTS-1:0][THREADS-1:0] slot_mask,
  input  logic [SLOTS-1:0][LANES-1:0][WORD_BITS-1:0] slot_data,
  input  logic [LANES-1:0][WORD_BITS-1:0] bank_data,
  output logic [LANES-1:0][WORD_BITS-1:0] read_data
);

  // Slots that match one register hold disjoint thread masks, so an AND-OR gathers them.
  logic [SLOTS-1:0][THREADS-1:0] select_q;

  // no reset: sample is low while in reset, which clears the selects within a cycle
  always_ff @(posedge clk) begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      select_q[slot] <= sample && slot_valid[slot] && slot_tag[slot] == sample_tag ? slot_mask[slot] : '0;
    end
  end

  logic [THREADS-1:0] hit;

  always_comb begin
    hit = '0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      hit = hit | select_q[slot];
    end
  end

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      for (int part = 0; part < GROUPS; part++) begin
        read_data[lane][32*part +: 32] = '0;
        for (int slot = 0; slot < SLOTS; slot++) begin
          if (select_q[slot][8*part + lane]) begin
            read_data[lane][32*part +: 32] = read_data[lane][32*part +: 32] | slot_data[slot][lane][32*part +: 32];
          end
        end
        if (!hit[8*part + lane]) begin
          read_data[lane][32*part +: 32] = bank_data[lane][32*part +: 32];
        end
      end
    end
  end

endmodule
