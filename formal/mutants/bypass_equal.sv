// The bypass of one bank group against a copy with one mutation, under the staging's rule that staged
// words of one register hold disjoint threads

module bypass_equal
  import smrf_pkg::*;
#(
  parameter int SLOTS = 7
) (
  input  logic clk,
  input  logic sample,
  input  logic sample_reuse,
  input  logic [8:0] sample_tag,
  input  logic [SLOTS-1:0] slot_valid,
  input  logic [SLOTS-1:0][8:0] slot_tag,
  input  logic [SLOTS-1:0][THREADS-1:0] slot_mask,
  input  logic [SLOTS-1:0][LANES-1:0][WORD_BITS-1:0] slot_data,
  input  logic [LANES-1:0][WORD_BITS-1:0] bank_data,
  input  logic [LANES-1:0][WORD_BITS-1:0] reuse_data
);

  logic [LANES-1:0][WORD_BITS-1:0] read_data [2];

  quad_bypass #(
    .SLOTS (SLOTS)
  ) u_original (
    .clk          (clk),
    .sample       (sample),
    .sample_reuse (sample_reuse),
    .sample_tag   (sample_tag),
    .slot_valid   (slot_valid),
    .slot_tag     (slot_tag),
    .slot_mask    (slot_mask),
    .slot_data    (slot_data),
    .bank_data    (bank_data),
    .reuse_data   (reuse_data),
    .read_data    (read_data[0])
  );

  quad_bypass_mutant #(
    .SLOTS (SLOTS)
  ) u_mutant (
    .clk          (clk),
    .sample       (sample),
    .sample_reuse (sample_reuse),
    .sample_tag   (sample_tag),
    .slot_valid   (slot_valid),
    .slot_tag     (slot_tag),
    .slot_mask    (slot_mask),
    .slot_data    (slot_data),
    .bank_data    (bank_data),
    .reuse_data   (reuse_data),
    .read_data    (read_data[1])
  );

  // Valid slots of one register hold disjoint threads (a completing word takes its threads from the older
  // words of its register). Slot data is free, as the bypass takes it in the cycle after the sample.
`ifndef ANY_MASKS
  always_comb begin
    for (int first = 0; first < SLOTS; first++) begin
      for (int second = first + 1; second < SLOTS; second++) begin
        if (slot_valid[first] && slot_valid[second] && slot_tag[first] == slot_tag[second]) begin
          assume ((slot_mask[first] & slot_mask[second]) == '0);
        end
      end
    end
  end
`endif

  // both copies start from selects at zero
  logic first_cycle = 1'b1;

  always_ff @(posedge clk) begin
    first_cycle <= 1'b0;
  end

  always_comb begin
    if (!first_cycle) begin
      same_read_data: assert (read_data[0] == read_data[1]);
    end
  end

endmodule
