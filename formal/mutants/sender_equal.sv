// The SFU operand sender against a copy with one mutation, compared at every output

module sender_equal
  import smrf_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic allocate,
  input  logic [OPCODE_BITS-1:0] op_opcode,
  input  logic [WARP_BITS-1:0] op_warp,
  input  logic [REG_BITS-1:0] op_dst,
  input  logic [REG_BITS-1:0] op_src,
  input  logic op_src_en,
  input  logic op_reuse,
  input  logic [THREADS-1:0] op_mask,
  input  logic [1:0] grant,
  input  logic [1:0] capture,
  input  logic [1:0][LANES-1:0][WORD_BITS-1:0] capture_data,
  input  logic sfu_opd_credit
);

  logic [1:0] request [2];
  logic [1:0] request_aged [2];
  logic [1:0][8:0] request_tag [2];
  logic [1:0] request_reuse [2];
  logic sfu_opd_valid [2];
  logic [CTRL_BITS-1:0] sfu_opd_ctrl [2];
  logic [BEAT_BITS-1:0] sfu_opd_data [2];
  logic [0:0] head [2];
  logic [1:0] available [2];
  logic read_pending [2];
  logic read_slot_needed [2];
  logic reads_pending_two [2];
  logic busy [2];

  quad_sfu_sender #(
    .ENTRIES (2)
  ) u_original (
    .clk               (clk),
    .rst_n             (rst_n),
    .allocate          (allocate),
    .op_opcode         (op_opcode),
    .op_warp           (op_warp),
    .op_dst            (op_dst),
    .op_src            (op_src),
    .op_src_en         (op_src_en),
`ifdef REUSE_LATCH
    .op_reuse          (op_reuse),
    .request_reuse     (request_reuse[0]),
`endif
    .op_mask           (op_mask),
    .request           (request[0]),
    .request_aged      (request_aged[0]),
    .request_tag       (request_tag[0]),
    .grant             (grant),
    .capture           (capture),
    .capture_data      (capture_data),
    .sfu_opd_valid     (sfu_opd_valid[0]),
    .sfu_opd_ctrl      (sfu_opd_ctrl[0]),
    .sfu_opd_data      (sfu_opd_data[0]),
    .sfu_opd_credit    (sfu_opd_credit),
    .head              (head[0]),
    .available         (available[0]),
    .read_pending      (read_pending[0]),
    .read_slot_needed  (read_slot_needed[0]),
    .reads_pending_two (reads_pending_two[0]),
    .busy              (busy[0])
  );

  quad_sfu_sender_mutant #(
    .ENTRIES (2)
  ) u_mutant (
    .clk               (clk),
    .rst_n             (rst_n),
    .allocate          (allocate),
    .op_opcode         (op_opcode),
    .op_warp           (op_warp),
    .op_dst            (op_dst),
    .op_src            (op_src),
    .op_src_en         (op_src_en),
`ifdef REUSE_LATCH
    .op_reuse          (op_reuse),
    .request_reuse     (request_reuse[1]),
`endif
    .op_mask           (op_mask),
    .request           (request[1]),
    .request_aged      (request_aged[1]),
    .request_tag       (request_tag[1]),
    .grant             (grant),
    .capture           (capture),
    .capture_data      (capture_data),
    .sfu_opd_valid     (sfu_opd_valid[1]),
    .sfu_opd_ctrl      (sfu_opd_ctrl[1]),
    .sfu_opd_data      (sfu_opd_data[1]),
    .sfu_opd_credit    (sfu_opd_credit),
    .head              (head[1]),
    .available         (available[1]),
    .read_pending      (read_pending[1]),
    .read_slot_needed  (read_slot_needed[1]),
    .reads_pending_two (reads_pending_two[1]),
    .busy              (busy[1])
  );

  // start in reset, from registers at zero in both copies
  logic first_cycle = 1'b1;

  always_ff @(posedge clk) begin
    first_cycle <= 1'b0;
  end

  always_comb begin
    if (first_cycle) begin
      assume (!rst_n);
    end
  end

  always_comb begin
    if (!first_cycle) begin
      same_requests: assert (request[0] == request[1] && request_aged[0] == request_aged[1]
                             && request_tag[0] == request_tag[1]);
`ifdef REUSE_LATCH
      same_reuse: assert (request_reuse[0] == request_reuse[1]);
`endif
      same_link: assert (sfu_opd_valid[0] == sfu_opd_valid[1] && sfu_opd_ctrl[0] == sfu_opd_ctrl[1]
                         && sfu_opd_data[0] == sfu_opd_data[1]);
      same_status: assert (head[0] == head[1] && available[0] == available[1]
                           && read_pending[0] == read_pending[1] && read_slot_needed[0] == read_slot_needed[1]
                           && reads_pending_two[0] == reads_pending_two[1] && busy[0] == busy[1]);
    end
  end

endmodule
