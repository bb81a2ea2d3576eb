// Quadrant partition: eight lanes of register banks with their operand collectors and write-back staging.
// Each lane has an even and an odd bank, and all lanes of one group access the same row in a cycle, so the
// arbiter grants one access per group per cycle and the grant is copied into per-lane address registers.
// Reads land two edges later in a collector, the SFU sender or a staged word, merged over any staged
// threads of that register. The staged words of one register are written together in one access.

module smrf_quad
  import smrf_pkg::*;
#(
  parameter int NUM_COLLECTORS = 2
) (
  input  logic clk,
  input  logic rst_n,
  // The flow connects the scan ports and scan_en when it stitches the chains.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic scan_en,
  input  logic [7:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0] scan_out,

  // scheduler
  input  logic op_enable,
  input  logic op_valid,
  output logic op_ready,
  input  logic op_unit,
  input  logic [OPCODE_BITS-1:0] op_opcode,
  input  logic [WARP_BITS-1:0] op_warp,
  input  logic [REG_BITS-1:0] op_dst,
  input  logic [REG_BITS-1:0] op_src0,
  input  logic [REG_BITS-1:0] op_src1,
  input  logic [REG_BITS-1:0] op_src2,
  input  logic [2:0] op_src_en,
  // This revision reads every source from its bank.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [2:0] op_reuse,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [THREADS-1:0] op_mask,

  // ALU pipe
  output logic alu_opd_valid,
  output logic [CTRL_BITS-1:0] alu_opd_ctrl,
  output logic [BEAT_BITS-1:0] alu_opd_a,
  output logic [BEAT_BITS-1:0] alu_opd_b,
  output logic [BEAT_BITS-1:0] alu_opd_c,
  input  logic alu_res_valid,
  input  logic [WARP_BITS-1:0] alu_res_warp,
  input  logic [REG_BITS-1:0] alu_res_dst,
  input  logic [1:0] alu_res_group,
  input  logic [LANES-1:0] alu_res_mask,
  input  logic [BEAT_BITS-1:0] alu_res_data,

  // SFU partition
  output logic sfu_opd_valid,
  output logic [CTRL_BITS-1:0] sfu_opd_ctrl,
  output logic [BEAT_BITS-1:0] sfu_opd_data,
  input  logic sfu_opd_credit,
  input  logic sfu_res_valid,
  input  logic [WARP_BITS-1:0] sfu_res_warp,
  input  logic [REG_BITS-1:0] sfu_res_dst,
  input  logic [1:0] sfu_res_group,
  input  logic [LANES-1:0] sfu_res_mask,
  input  logic [BEAT_BITS-1:0] sfu_res_data,
  output logic sfu_res_credit,

  // load return
  input  logic ld_valid,
  input  logic [WARP_BITS-1:0] ld_warp,
  input  logic [REG_BITS-1:0] ld_dst,
  input  logic [1:0] ld_group,
  input  logic [LANES-1:0] ld_mask,
  input  logic [BEAT_BITS-1:0] ld_data,
  output logic ld_credit,

  output logic active
);

  localparam int COLLECTOR_BITS = $clog2(NUM_COLLECTORS);
  localparam int SFU_ENTRIES = 2;
  localparam int ALU_SLOTS = 3;
  localparam int SFU_SLOTS = STAGING_WORDS;
  localparam int LOAD_SLOTS = STAGING_WORDS;
  localparam int WB_SLOTS = ALU_SLOTS + SFU_SLOTS + LOAD_SLOTS;
  localparam int SFU_BASE = ALU_SLOTS;
  localparam int LOAD_BASE = ALU_SLOTS + SFU_SLOTS;

  assign scan_out = '0;

  //--------------------------------------------------------------------------
  // op input and admission
  //--------------------------------------------------------------------------

  logic [1:0] collectors_available;
  logic [1:0] sfu_available;
  logic sfu_read_pending;
  logic sfu_read_slot_needed;
  logic sfu_reads_pending_two;
  logic write_back_busy;
  logic held_valid;
  logic held_unit;
  logic [OPCODE_BITS-1:0] held_opcode;
  logic [WARP_BITS-1:0] held_warp;
  logic [REG_BITS-1:0] held_dst;
  logic [2:0][REG_BITS-1:0] held_src;
  logic [2:0] held_src_en;
  logic [THREADS-1:0] held_mask;

  quad_op_input u_op_input (
    .clk                  (clk),
    .rst_n                (rst_n),
    .op_enable            (op_enable),
    .op_valid             (op_valid),
    .op_ready             (op_ready),
    .op_unit              (op_unit),
    .op_opcode            (op_opcode),
    .op_warp              (op_warp),
    .op_dst               (op_dst),
    .op_src0              (op_src0),
    .op_src1              (op_src1),
    .op_src2              (op_src2),
    .op_src_en            (op_src_en),
    .op_mask              (op_mask),
    .collectors_available (collectors_available),
    .sfu_available        (sfu_available),
    .sfu_read_pending     (sfu_read_pending),
    .sfu_read_slot_needed (sfu_read_slot_needed),
    .sfu_reads_pending_two (sfu_reads_pending_two),
    .write_back_busy      (write_back_busy),
    .held_valid           (held_valid),
    .held_unit            (held_unit),
    .held_opcode          (held_opcode),
    .held_warp            (held_warp),
    .held_dst             (held_dst),
    .held_src             (held_src),
    .held_src_en          (held_src_en),
    .held_mask            (held_mask)
  );

  //--------------------------------------------------------------------------
  // collectors
  //--------------------------------------------------------------------------

  logic [COLLECTOR_BITS-1:0] collector_tail_q;
  logic [NUM_COLLECTORS-1:0] collector_allocate;
  logic [NUM_COLLECTORS-1:0] collector_release;
  logic [NUM_COLLECTORS-1:0] collector_busy;
  logic [NUM_COLLECTORS-1:0] collector_ready;
  logic [1:0][NUM_COLLECTORS-1:0] collector_request;
  logic [1:0][NUM_COLLECTORS-1:0] collector_urgent;
  logic [1:0][NUM_COLLECTORS-1:0] collector_grant;
  logic [NUM_COLLECTORS-1:0][1:0][1:0] collector_source;
  logic [NUM_COLLECTORS-1:0][1:0][8:0] collector_tag;
  logic [NUM_COLLECTORS-1:0][2:0] collector_capture;
  logic [NUM_COLLECTORS-1:0][OPCODE_BITS-1:0] collector_opcode;
  logic [NUM_COLLECTORS-1:0][WARP_BITS-1:0] collector_warp;
  logic [NUM_COLLECTORS-1:0][REG_BITS-1:0] collector_dst;
  logic [NUM_COLLECTORS-1:0][THREADS-1:0] collector_mask;
  logic [NUM_COLLECTORS-1:0][2:0] collector_src_en;
  logic [NUM_COLLECTORS-1:0][2:0][LANES-1:0][WORD_BITS-1:0] collector_operand;
  logic [COLLECTOR_BITS-1:0] collector_oldest;
  logic serializer_releasing;
  logic alu_op_sent;
  logic [1:0][LANES-1:0][WORD_BITS-1:0] capture_bus;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      collector_tail_q <= '0;
    end else if (held_valid && !held_unit) begin
      collector_tail_q <= COLLECTOR_BITS'((32'(collector_tail_q) + 1) % NUM_COLLECTORS);
    end
  end

  for (genvar unit = 0; unit < NUM_COLLECTORS; unit++) begin : g_collector
    logic [1:0] request;
    logic [1:0] urgent;
    logic [1:0] grant;

    assign collector_allocate[unit] = held_valid && !held_unit && collector_tail_q == COLLECTOR_BITS'(unit);
    assign collector_request[0][unit] = request[0];
    assign collector_request[1][unit] = request[1];
    assign collector_urgent[0][unit] = urgent[0];
    assign collector_urgent[1][unit] = urgent[1];
    assign grant = {collector_grant[1][unit], collector_grant[0][unit]};

    quad_collector u_collector (
      .clk            (clk),
      .rst_n          (rst_n),
      .allocate       (collector_allocate[unit]),
      .op_opcode      (held_opcode),
      .op_warp        (held_warp),
      .op_dst         (held_dst),
      .op_src         (held_src),
      .op_src_en      (held_src_en),
      .op_mask        (held_mask),
      .release_unit   (collector_release[unit]),
      .request        (request),
      .request_urgent (urgent),
      .request_source (collector_source[unit]),
      .request_tag    (collector_tag[unit]),
      .grant          (grant),
      .capture        (collector_capture[unit]),
      .capture_data   (capture_bus),
      .busy           (collector_busy[unit]),
      .ready          (collector_ready[unit]),
      .opcode         (collector_opcode[unit]),
      .warp           (collector_warp[unit]),
      .dst            (collector_dst[unit]),
      .mask           (collector_mask[unit]),
      .src_en         (collector_src_en[unit]),
      .operand        (collector_operand[unit])
    );
  end

  quad_serializer #(
    .NUM_COLLECTORS (NUM_COLLECTORS)
  ) u_serializer (
    .clk           (clk),
    .rst_n         (rst_n),
    .ready         (collector_ready),
    .opcode        (collector_opcode),
    .warp          (collector_warp),
    .dst           (collector_dst),
    .mask          (collector_mask),
    .src_en        (collector_src_en),
    .operand       (collector_operand),
    .release_unit  (collector_release),
    .releasing     (serializer_releasing),
    .op_sent       (alu_op_sent),
    .head          (collector_oldest),
    .alu_opd_valid (alu_opd_valid),
    .alu_opd_ctrl  (alu_opd_ctrl),
    .alu_opd_a     (alu_opd_a),
    .alu_opd_b     (alu_opd_b),
    .alu_opd_c     (alu_opd_c)
  );

  always_comb begin
    collectors_available = 2'(serializer_releasing);
    for (int unit = 0; unit < NUM_COLLECTORS; unit++) begin
      collectors_available = collectors_available + 2'(!collector_busy[unit]);
    end
  end

  //--------------------------------------------------------------------------
  // SFU operand sender
  //--------------------------------------------------------------------------

  logic [SFU_ENTRIES-1:0] sfu_request;
  logic [SFU_ENTRIES-1:0] sfu_aged;
  logic [SFU_ENTRIES-1:0][8:0] sfu_tag;
  logic [SFU_ENTRIES-1:0] sfu_grant_any;
  logic [SFU_ENTRIES-1:0] sfu_capture;
  logic [1:0][SFU_ENTRIES-1:0] sfu_group_request;
  logic [1:0][SFU_ENTRIES-1:0] sfu_group_aged;
  logic [1:0][SFU_ENTRIES-1:0] sfu_grant;
  logic sfu_oldest;
  logic sfu_busy;

  quad_sfu_sender #(
    .ENTRIES (SFU_ENTRIES)
  ) u_sfu_sender (
    .clk            (clk),
    .rst_n          (rst_n),
    .allocate       (held_valid && held_unit),
    .op_opcode      (held_opcode),
    .op_warp        (held_warp),
    .op_dst         (held_dst),
    .op_src         (held_src[0]),
    .op_src_en      (held_src_en[0]),
    .op_mask        (held_mask),
    .request        (sfu_request),
    .request_aged   (sfu_aged),
    .request_tag    (sfu_tag),
    .grant          (sfu_grant_any),
    .capture        (sfu_capture),
    .capture_data   (capture_bus),
    .sfu_opd_valid  (sfu_opd_valid),
    .sfu_opd_ctrl   (sfu_opd_ctrl),
    .sfu_opd_data   (sfu_opd_data),
    .sfu_opd_credit (sfu_opd_credit),
    .head           (sfu_oldest),
    .available      (sfu_available),
    .read_pending   (sfu_read_pending),
    .read_slot_needed (sfu_read_slot_needed),
    .reads_pending_two (sfu_reads_pending_two),
    .busy           (sfu_busy)
  );

  always_comb begin
    for (int group = 0; group < 2; group++) begin
      for (int entry = 0; entry < SFU_ENTRIES; entry++) begin
        sfu_group_request[group][entry] = sfu_request[entry] && sfu_tag[entry][0] == 1'(group);
        sfu_group_aged[group][entry] = sfu_aged[entry] && sfu_tag[entry][0] == 1'(group);
      end
    end
  end

  assign sfu_grant_any = sfu_grant[0] | sfu_grant[1];

  //--------------------------------------------------------------------------
  // result inputs, registered at the partition edge
  //--------------------------------------------------------------------------

  // ALU results have no ready; a beat with no ALU op outstanding is dropped behind the input register.
  logic [5:0] alu_outstanding_q;
  logic alu_in_valid;
  logic alu_take;
  logic [WARP_BITS-1:0] alu_in_warp;
  logic [REG_BITS-1:0] alu_in_dst;
  logic [1:0] alu_in_group;
  logic [LANES-1:0] alu_in_mask;
  logic [BEAT_BITS-1:0] alu_in_data;

  assign alu_take = alu_in_valid && alu_outstanding_q != '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      alu_outstanding_q <= '0;
      alu_in_valid <= 1'b0;
    end else begin
      alu_outstanding_q <= alu_outstanding_q + 6'(alu_op_sent) - 6'(alu_take && alu_in_group == 2'd3);
      alu_in_valid <= alu_res_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (alu_res_valid) begin
      alu_in_warp <= alu_res_warp;
      alu_in_dst <= alu_res_dst;
      alu_in_group <= alu_res_group;
      alu_in_mask <= alu_res_mask;
      alu_in_data <= alu_res_data;
    end
  end

  logic sfu_in_valid;
  logic [WARP_BITS-1:0] sfu_in_warp;
  logic [REG_BITS-1:0] sfu_in_dst;
  logic [1:0] sfu_in_group;
  logic [LANES-1:0] sfu_in_mask;
  logic [BEAT_BITS-1:0] sfu_in_data;
  logic ld_in_valid;
  logic [WARP_BITS-1:0] ld_in_warp;
  logic [REG_BITS-1:0] ld_in_dst;
  logic [1:0] ld_in_group;
  logic [LANES-1:0] ld_in_mask;
  logic [BEAT_BITS-1:0] ld_in_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sfu_in_valid <= 1'b0;
      ld_in_valid <= 1'b0;
    end else begin
      sfu_in_valid <= sfu_res_valid;
      ld_in_valid <= ld_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (sfu_res_valid) begin
      sfu_in_warp <= sfu_res_warp;
      sfu_in_dst <= sfu_res_dst;
      sfu_in_group <= sfu_res_group;
      sfu_in_mask <= sfu_res_mask;
      sfu_in_data <= sfu_res_data;
    end
    if (ld_valid) begin
      ld_in_warp <= ld_warp;
      ld_in_dst <= ld_dst;
      ld_in_group <= ld_group;
      ld_in_mask <= ld_mask;
      ld_in_data <= ld_data;
    end
  end

  //--------------------------------------------------------------------------
  // write-back staging, slots 0-2 ALU, 3-4 SFU, 5-6 load
  //--------------------------------------------------------------------------

  logic [WB_SLOTS-1:0] slot_complete;
  logic [WB_SLOTS-1:0] slot_writing;
  logic [WB_SLOTS-1:0] slot_lead;
  logic [WB_SLOTS-1:0] slot_merging;
  logic [WB_SLOTS-1:0][8:0] slot_tag;
  logic [WB_SLOTS-1:0][THREADS-1:0] slot_mask;
  logic [WB_SLOTS-1:0][THREADS-1:0] slot_write_mask;
  logic [WB_SLOTS-1:0][LANES-1:0][WORD_BITS-1:0] slot_data;
  logic [WB_SLOTS-1:0][THREADS-1:0] slot_taken;
  logic [WB_SLOTS-1:0] slot_lead_lost;
  logic [WB_SLOTS-1:0] slot_covered_now;
  logic [WB_SLOTS-1:0][THREADS-1:0] slot_gap;
  logic [WB_SLOTS-1:0] slot_request_write;
  logic [WB_SLOTS-1:0] slot_request_merge;
  logic [WB_SLOTS-1:0][3:0] slot_rank;
  logic [WB_SLOTS-1:0] slot_grant_merge;
  logic [WB_SLOTS-1:0] slot_write_start;
  logic [WB_SLOTS-1:0] slot_merge_load;
  logic [WB_SLOTS-1:0] slot_waited;
  logic [WB_SLOTS-1:0][3:0] slot_wait_next;

  // one entry per source: 0 ALU, 1 SFU, 2 load
  logic [2:0] finish;
  logic [2:0][8:0] finish_tag_next;
  logic [WB_SLOTS-1:0][8:0] slot_tag_next;
  logic [2:0][THREADS-1:0] finish_mask;
  logic [2:0] finish_kept;
  logic [2:0][THREADS-1:0] yield_mask;
  logic [2:0] yield_lead;
  logic [2:0] finish_covered;
  logic [2:0][3:0] finish_wait;
  logic [2:0] stage_busy;
  logic [2:0][1:0][1:0] assembling_accesses;
  // only the ALU unit's is read
  /* verilator lint_off UNUSEDSIGNAL */
  logic [2:0] stage_assembling;
  /* verilator lint_on UNUSEDSIGNAL */

  // ALU results have no credits.
  /* verilator lint_off UNUSEDSIGNAL */
  logic alu_credit;
  /* verilator lint_on UNUSEDSIGNAL */

  // ALU words have no back-pressure, so they start with a higher rank.
  quad_staging #(
    .SLOTS      (ALU_SLOTS),
    .CREDITS    (1'b0),
    .RANK_START (4'd3)
  ) u_stage_alu (
    .clk           (clk),
    .rst_n         (rst_n),
    .beat_valid    (alu_take),
    .beat_warp     (alu_in_warp),
    .beat_dst      (alu_in_dst),
    .beat_group    (alu_in_group),
    .beat_mask     (alu_in_mask),
    .beat_data     (alu_in_data),
    .finish        (finish[0]),
    .finish_tag_next (finish_tag_next[0]),
    .finish_mask   (finish_mask[0]),
    .finish_kept   (finish_kept[0]),
    .yield_mask    (yield_mask[0]),
    .yield_lead    (yield_lead[0]),
    .finish_covered (finish_covered[0]),
    .finish_wait   (finish_wait[0]),
    .taken_mask    (slot_taken[ALU_SLOTS-1:0]),
    .lead_lost     (slot_lead_lost[ALU_SLOTS-1:0]),
    .covered_now   (slot_covered_now[ALU_SLOTS-1:0]),
    .slot_complete (slot_complete[ALU_SLOTS-1:0]),
    .slot_writing  (slot_writing[ALU_SLOTS-1:0]),
    .slot_lead     (slot_lead[ALU_SLOTS-1:0]),
    .slot_merging  (slot_merging[ALU_SLOTS-1:0]),
    .slot_tag      (slot_tag[ALU_SLOTS-1:0]),
    .slot_tag_next (slot_tag_next[ALU_SLOTS-1:0]),
    .slot_mask     (slot_mask[ALU_SLOTS-1:0]),
    .slot_write_mask (slot_write_mask[ALU_SLOTS-1:0]),
    .slot_data     (slot_data[ALU_SLOTS-1:0]),
    .gap_mask      (slot_gap[ALU_SLOTS-1:0]),
    .request_write (slot_request_write[ALU_SLOTS-1:0]),
    .request_merge (slot_request_merge[ALU_SLOTS-1:0]),
    .request_rank  (slot_rank[ALU_SLOTS-1:0]),
    .waited        (slot_waited[ALU_SLOTS-1:0]),
    .wait_next     (slot_wait_next[ALU_SLOTS-1:0]),
    .grant_merge   (slot_grant_merge[ALU_SLOTS-1:0]),
    .write_start   (slot_write_start[ALU_SLOTS-1:0]),
    .merge_load    (slot_merge_load[ALU_SLOTS-1:0]),
    .merge_data    (capture_bus),
    .assembling_accesses (assembling_accesses[0]),
    .assembling    (stage_assembling[0]),
    .credit        (alu_credit),
    .busy          (stage_busy[0])
  );

  quad_staging #(
    .SLOTS      (SFU_SLOTS),
    .CREDITS    (1'b1),
    .RANK_START (4'd0)
  ) u_stage_sfu (
    .clk           (clk),
    .rst_n         (rst_n),
    .beat_valid    (sfu_in_valid),
    .beat_warp     (sfu_in_warp),
    .beat_dst      (sfu_in_dst),
    .beat_group    (sfu_in_group),
    .beat_mask     (sfu_in_mask),
    .beat_data     (sfu_in_data),
    .finish        (finish[1]),
    .finish_tag_next (finish_tag_next[1]),
    .finish_mask   (finish_mask[1]),
    .finish_kept   (finish_kept[1]),
    .yield_mask    (yield_mask[1]),
    .yield_lead    (yield_lead[1]),
    .finish_covered (finish_covered[1]),
    .finish_wait   (finish_wait[1]),
    .taken_mask    (slot_taken[LOAD_BASE-1:SFU_BASE]),
    .lead_lost     (slot_lead_lost[LOAD_BASE-1:SFU_BASE]),
    .covered_now   (slot_covered_now[LOAD_BASE-1:SFU_BASE]),
    .slot_complete (slot_complete[LOAD_BASE-1:SFU_BASE]),
    .slot_writing  (slot_writing[LOAD_BASE-1:SFU_BASE]),
    .slot_lead     (slot_lead[LOAD_BASE-1:SFU_BASE]),
    .slot_merging  (slot_merging[LOAD_BASE-1:SFU_BASE]),
    .slot_tag      (slot_tag[LOAD_BASE-1:SFU_BASE]),
    .slot_tag_next (slot_tag_next[LOAD_BASE-1:SFU_BASE]),
    .slot_mask     (slot_mask[LOAD_BASE-1:SFU_BASE]),
    .slot_write_mask (slot_write_mask[LOAD_BASE-1:SFU_BASE]),
    .slot_data     (slot_data[LOAD_BASE-1:SFU_BASE]),
    .gap_mask      (slot_gap[LOAD_BASE-1:SFU_BASE]),
    .request_write (slot_request_write[LOAD_BASE-1:SFU_BASE]),
    .request_merge (slot_request_merge[LOAD_BASE-1:SFU_BASE]),
    .request_rank  (slot_rank[LOAD_BASE-1:SFU_BASE]),
    .waited        (slot_waited[LOAD_BASE-1:SFU_BASE]),
    .wait_next     (slot_wait_next[LOAD_BASE-1:SFU_BASE]),
    .grant_merge   (slot_grant_merge[LOAD_BASE-1:SFU_BASE]),
    .write_start   (slot_write_start[LOAD_BASE-1:SFU_BASE]),
    .merge_load    (slot_merge_load[LOAD_BASE-1:SFU_BASE]),
    .merge_data    (capture_bus),
    .assembling_accesses (assembling_accesses[1]),
    .assembling    (stage_assembling[1]),
    .credit        (sfu_res_credit),
    .busy          (stage_busy[1])
  );

  quad_staging #(
    .SLOTS      (LOAD_SLOTS),
    .CREDITS    (1'b1),
    .RANK_START (4'd0)
  ) u_stage_load (
    .clk           (clk),
    .rst_n         (rst_n),
    .beat_valid    (ld_in_valid),
    .beat_warp     (ld_in_warp),
    .beat_dst      (ld_in_dst),
    .beat_group    (ld_in_group),
    .beat_mask     (ld_in_mask),
    .beat_data     (ld_in_data),
    .finish        (finish[2]),
    .finish_tag_next (finish_tag_next[2]),
    .finish_mask   (finish_mask[2]),
    .finish_kept   (finish_kept[2]),
    .yield_mask    (yield_mask[2]),
    .yield_lead    (yield_lead[2]),
    .finish_covered (finish_covered[2]),
    .finish_wait   (finish_wait[2]),
    .taken_mask    (slot_taken[WB_SLOTS-1:LOAD_BASE]),
    .lead_lost     (slot_lead_lost[WB_SLOTS-1:LOAD_BASE]),
    .covered_now   (slot_covered_now[WB_SLOTS-1:LOAD_BASE]),
    .slot_complete (slot_complete[WB_SLOTS-1:LOAD_BASE]),
    .slot_writing  (slot_writing[WB_SLOTS-1:LOAD_BASE]),
    .slot_lead     (slot_lead[WB_SLOTS-1:LOAD_BASE]),
    .slot_merging  (slot_merging[WB_SLOTS-1:LOAD_BASE]),
    .slot_tag      (slot_tag[WB_SLOTS-1:LOAD_BASE]),
    .slot_tag_next (slot_tag_next[WB_SLOTS-1:LOAD_BASE]),
    .slot_mask     (slot_mask[WB_SLOTS-1:LOAD_BASE]),
    .slot_write_mask (slot_write_mask[WB_SLOTS-1:LOAD_BASE]),
    .slot_data     (slot_data[WB_SLOTS-1:LOAD_BASE]),
    .gap_mask      (slot_gap[WB_SLOTS-1:LOAD_BASE]),
    .request_write (slot_request_write[WB_SLOTS-1:LOAD_BASE]),
    .request_merge (slot_request_merge[WB_SLOTS-1:LOAD_BASE]),
    .request_rank  (slot_rank[WB_SLOTS-1:LOAD_BASE]),
    .waited        (slot_waited[WB_SLOTS-1:LOAD_BASE]),
    .wait_next     (slot_wait_next[WB_SLOTS-1:LOAD_BASE]),
    .grant_merge   (slot_grant_merge[WB_SLOTS-1:LOAD_BASE]),
    .write_start   (slot_write_start[WB_SLOTS-1:LOAD_BASE]),
    .merge_load    (slot_merge_load[WB_SLOTS-1:LOAD_BASE]),
    .merge_data    (capture_bus),
    .assembling_accesses (assembling_accesses[2]),
    .assembling    (stage_assembling[2]),
    .credit        (ld_credit),
    .busy          (stage_busy[2])
  );

  // Tag matches between completing words and staged words, registered from the tags' next values so
  // that the completion and write logic starts from flops instead of 9-bit compares.
  logic [2:0][2:0] finish_match_q;
  logic [2:0][WB_SLOTS-1:0] finish_slot_match_q;
  logic [WB_SLOTS-1:0][WB_SLOTS-1:0] slot_match_q;

  always_ff @(posedge clk) begin
    for (int source = 0; source < 3; source++) begin
      for (int other = 0; other < 3; other++) begin
        finish_match_q[source][other] <= finish_tag_next[source] == finish_tag_next[other];
      end
      for (int slot = 0; slot < WB_SLOTS; slot++) begin
        finish_slot_match_q[source][slot] <= finish_tag_next[source] == slot_tag_next[slot];
      end
    end
    for (int slot = 0; slot < WB_SLOTS; slot++) begin
      for (int other = 0; other < WB_SLOTS; other++) begin
        slot_match_q[slot][other] <= slot_tag_next[slot] == slot_tag_next[other];
      end
    end
  end

  // Words of one register completing at the same edge keep disjoint threads: SFU gives way to ALU, and
  // load to both, which stands for their order at the block ports. The newest word leads. A word that
  // completes with an empty thread mask is dropped at once, so it takes the lead from no other word, or
  // the register would be left with no word to write it.
  always_comb begin
    yield_mask[0] = '0;
    yield_lead[0] = 1'b0;
    yield_mask[1] = '0;
    yield_lead[1] = 1'b0;
    if (finish[0] && finish_match_q[0][1]) begin
      yield_mask[1] = finish_mask[0];
      yield_lead[1] = finish_kept[0];
    end
    yield_mask[2] = '0;
    yield_lead[2] = 1'b0;
    for (int source = 0; source < 2; source++) begin
      if (finish[source] && finish_match_q[source][2]) begin
        yield_mask[2] = yield_mask[2] | finish_mask[source];
        yield_lead[2] = yield_lead[2] || finish_kept[source];
      end
    end
  end

  // A completing word takes its threads from the complete words of its register, which lose the lead.
  // It needs no merge read if they, any merge data landing now and it cover the register.
  always_comb begin
    for (int source = 0; source < 3; source++) begin
      logic [THREADS-1:0] union_mask;
      union_mask = finish_mask[source];
      for (int slot = 0; slot < WB_SLOTS; slot++) begin
        if (slot_complete[slot] && finish_slot_match_q[source][slot]) begin
          union_mask = union_mask | slot_mask[slot] | (slot_merging[slot] ? slot_gap[slot] : '0);
        end
      end
      finish_covered[source] = union_mask == '1;
    end
  end

  always_comb begin
    for (int slot = 0; slot < WB_SLOTS; slot++) begin
      slot_taken[slot] = '0;
      slot_lead_lost[slot] = 1'b0;
      for (int source = 0; source < 3; source++) begin
        if (slot_complete[slot] && finish[source] && finish_slot_match_q[source][slot]) begin
          slot_taken[slot] = slot_taken[slot] | (finish_mask[source] & ~yield_mask[source]);
          slot_lead_lost[slot] = slot_lead_lost[slot] || finish_kept[source];
        end
      end
    end
  end

  // staged words of each slot's register, and the threads none of them holds
  logic [WB_SLOTS-1:0][WB_SLOTS-1:0] same_register;

  // Merge data landing in any word of a register fills every gap, so the leading word is covered then.
  always_comb begin
    for (int slot = 0; slot < WB_SLOTS; slot++) begin
      slot_gap[slot] = '1;
      slot_covered_now[slot] = 1'b0;
      for (int other = 0; other < WB_SLOTS; other++) begin
        same_register[slot][other] = slot_complete[other] && slot_match_q[slot][other];
        if (same_register[slot][other]) begin
          slot_gap[slot] = slot_gap[slot] & ~slot_mask[other];
          slot_covered_now[slot] = slot_covered_now[slot] || slot_merging[other];
        end
      end
    end
  end

  // A word that takes the lead while an ALU word of its register stays staged behind it carries that ALU
  // word's slot deadline. Its wait continues from the wait of the word it takes the lead from instead of
  // restarting at 0, and a load or SFU word also gets the ALU head start, the ALU-first tier and the
  // op_ready term. Otherwise the ALU slot could be held through the newer word's whole merge and write.
  logic [2:0] finish_carries;
  logic [WB_SLOTS-1:0] alu_absorbed;
  logic [WB_SLOTS-1:0] alu_rules;
  logic [WB_SLOTS-1:0][3:0] wb_rank;

  always_comb begin
    for (int source = 0; source < 3; source++) begin
      finish_carries[source] = 1'b0;
      finish_wait[source] = '0;
      for (int slot = 0; slot < ALU_SLOTS; slot++) begin
        finish_carries[source] = finish_carries[source]
          || slot_complete[slot] && finish_slot_match_q[source][slot]
             && ((slot_mask[slot] | (slot_merging[slot] ? slot_gap[slot] : '0)) & ~slot_taken[slot]) != '0;
      end
      for (int slot = 0; slot < WB_SLOTS; slot++) begin
        if (finish_carries[source] && slot_lead[slot] && finish_slot_match_q[source][slot]) begin
          finish_wait[source] = slot_wait_next[slot];
        end
      end
    end
  end

  always_comb begin
    for (int slot = 0; slot < WB_SLOTS; slot++) begin
      alu_absorbed[slot] = 1'b0;
      if (slot >= ALU_SLOTS) begin
        for (int other = 0; other < ALU_SLOTS; other++) begin
          alu_absorbed[slot] = alu_absorbed[slot] || same_register[slot][other];
        end
      end
      alu_rules[slot] = slot < ALU_SLOTS || alu_absorbed[slot];
      wb_rank[slot] = slot_rank[slot];
      if (alu_absorbed[slot]) begin
        wb_rank[slot] = slot_rank[slot] > 4'd12 ? 4'hf : slot_rank[slot] + 4'd3;
      end
    end
  end

  //--------------------------------------------------------------------------
  // bank arbiter
  //--------------------------------------------------------------------------

  // A register's write waits while a newer word of it completes, so the newer word can count on the
  // older words staying behind it.
  logic [1:0][WB_SLOTS-1:0] wb_request;

  always_comb begin
    for (int group = 0; group < 2; group++) begin
      for (int slot = 0; slot < WB_SLOTS; slot++) begin
        wb_request[group][slot] = (slot_request_write[slot] && !slot_lead_lost[slot] || slot_request_merge[slot])
                                && slot_tag[slot][0] == 1'(group);
      end
    end
  end

  // With every ALU slot taken, the next ALU result could find no slot, so ALU words go first.
  logic [ALU_SLOTS:0] alu_staged;
  logic alu_staged_two;
  logic alu_staged_three;
  logic [WB_SLOTS-1:0] staged_first;

  assign alu_staged = {stage_assembling[0], slot_complete[ALU_SLOTS-1:0]};

  always_comb begin
    alu_staged_two = 1'b0;
    alu_staged_three = 1'b0;
    for (int first = 0; first <= ALU_SLOTS; first++) begin
      for (int second = first + 1; second <= ALU_SLOTS; second++) begin
        alu_staged_two = alu_staged_two | alu_staged[first] & alu_staged[second];
        for (int third = second + 1; third <= ALU_SLOTS; third++) begin
          alu_staged_three = alu_staged_three | alu_staged[first] & alu_staged[second] & alu_staged[third];
        end
      end
    end
  end

  // A staged word that has waited 7 cycles is granted ahead of every other staged word of its group, or it
  // would break its 8-cycle bound behind younger words of a higher tier or a lower slot. The rank holds the
  // ALU head start of 3, so both thresholds are a wait of 7 cycles.
  logic [WB_SLOTS-1:0] slot_last;
  logic [1:0] last_in_group;

  always_comb begin
    last_in_group = '0;
    for (int slot = 0; slot < WB_SLOTS; slot++) begin
      slot_last[slot] = (slot_request_merge[slot] || slot_request_write[slot])
                     && wb_rank[slot] >= (alu_rules[slot] ? 4'd10 : 4'd7);
      last_in_group[slot_tag[slot][0]] = last_in_group[slot_tag[slot][0]] || slot_last[slot];
    end
    for (int slot = 0; slot < WB_SLOTS; slot++) begin
      staged_first[slot] = slot_last[slot]
                        || alu_rules[slot] && alu_staged_three && !last_in_group[slot_tag[slot][0]];
    end
  end

  logic [1:0][WB_SLOTS-1:0] wb_grant;

  quad_arbiter #(
    .NUM_COLLECTORS (NUM_COLLECTORS),
    .SFU_ENTRIES    (SFU_ENTRIES),
    .WB_SLOTS       (WB_SLOTS)
  ) u_arbiter (
    .collector_request (collector_request),
    .collector_urgent  (collector_urgent),
    .collector_oldest  (collector_oldest),
    .sfu_request       (sfu_group_request),
    .sfu_aged          (sfu_group_aged),
    .sfu_oldest        (sfu_oldest),
    .wb_request        (wb_request),
    .wb_rank           (wb_rank),
    .wb_first          (staged_first),
    .collector_grant   (collector_grant),
    .sfu_grant         (sfu_grant),
    .wb_grant          (wb_grant)
  );

  // granted access of each group; a write takes every staged word of the register
  logic [1:0] access;
  logic [1:0] access_write;
  logic [1:0][8:0] access_tag;
  logic [1:0][WB_SLOTS-1:0] access_write_slot;
  logic [1:0][NUM_COLLECTORS-1:0][2:0] access_collector;
  logic [1:0][SFU_ENTRIES-1:0] access_sfu;
  logic [1:0][WB_SLOTS-1:0] access_merge;

  always_comb begin
    for (int group = 0; group < 2; group++) begin
      // The arbiter grants whenever anyone asks, and an urgent or aged request is always a request too, so
      // the banks' enables follow the requests without waiting for the priority logic.
      access[group] = collector_request[group] != '0 || sfu_group_request[group] != '0 || wb_request[group] != '0;
      access_tag[group] = '0;
      access_collector[group] = '0;
      access_write_slot[group] = '0;
      for (int unit = 0; unit < NUM_COLLECTORS; unit++) begin
        if (collector_grant[group][unit]) begin
          access_tag[group] = access_tag[group] | collector_tag[unit][group];
          access_collector[group][unit][collector_source[unit][group]] = 1'b1;
        end
      end
      for (int entry = 0; entry < SFU_ENTRIES; entry++) begin
        if (sfu_grant[group][entry]) begin
          access_tag[group] = access_tag[group] | sfu_tag[entry];
        end
      end
      for (int slot = 0; slot < WB_SLOTS; slot++) begin
        if (wb_grant[group][slot]) begin
          access_tag[group] = access_tag[group] | slot_tag[slot];
        end
        if (wb_grant[group][slot] && slot_request_write[slot]) begin
          access_write_slot[group] = access_write_slot[group] | same_register[slot];
        end
      end
      access_sfu[group] = sfu_grant[group];
      access_merge[group] = wb_grant[group] & slot_request_merge;
      // A granted write covers at least its own slot, which is complete and matches its own tag.
      access_write[group] = (wb_grant[group] & slot_request_write) != '0;
    end
  end

  assign slot_grant_merge = access_merge[0] | access_merge[1];
  assign slot_write_start = access_write_slot[0] | access_write_slot[1];

  //--------------------------------------------------------------------------
  // read return: the bank samples one edge after the grant, the data is taken at the next
  //--------------------------------------------------------------------------

  logic [1:0] sample_valid_q;
  logic [1:0][8:0] sample_tag_q;
  logic [1:0][NUM_COLLECTORS-1:0][2:0] sample_collector_q;
  logic [1:0][SFU_ENTRIES-1:0] sample_sfu_q;
  logic [1:0][WB_SLOTS-1:0] sample_merge_q;
  logic [1:0] return_valid_q;
  logic [1:0][NUM_COLLECTORS-1:0][2:0] return_collector_q;
  logic [1:0][SFU_ENTRIES-1:0] return_sfu_q;
  logic [1:0][WB_SLOTS-1:0] return_merge_q;

  // The return registers hold their targets already qualified by the sample's valid bit, so the capture
  // enables of the operand slots and staged words come straight from flops.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sample_valid_q <= '0;
      return_valid_q <= '0;
      return_collector_q <= '0;
      return_sfu_q <= '0;
      return_merge_q <= '0;
    end else begin
      sample_valid_q <= access & ~access_write;
      return_valid_q <= sample_valid_q;
      for (int group = 0; group < 2; group++) begin
        return_collector_q[group] <= sample_valid_q[group] ? sample_collector_q[group] : '0;
        return_sfu_q[group] <= sample_valid_q[group] ? sample_sfu_q[group] : '0;
        return_merge_q[group] <= sample_valid_q[group] ? sample_merge_q[group] : '0;
      end
    end
  end

  always_ff @(posedge clk) begin
    sample_tag_q <= access_tag;
    sample_collector_q <= access_collector;
    sample_sfu_q <= access_sfu;
    sample_merge_q <= access_merge;
  end

  assign collector_capture = return_collector_q[0] | return_collector_q[1];
  assign sfu_capture = return_sfu_q[0] | return_sfu_q[1];
  assign slot_merge_load = return_merge_q[0] | return_merge_q[1];

  //--------------------------------------------------------------------------
  // lanes: banks, per-lane address copies and write data select
  //--------------------------------------------------------------------------

  logic [1:0][LANES-1:0][WORD_BITS-1:0] bank_data;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [1:0] bank_ce_q;
    logic [1:0] bank_we_q;
    logic [1:0][ROW_BITS-1:0] bank_addr_q;
    logic [1:0][WB_SLOTS-1:0] write_slot_q;
    logic [1:0][WORD_BITS-1:0] write_data;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        bank_ce_q <= '0;
        bank_we_q <= '0;
        write_slot_q <= '0;
      end else begin
        bank_ce_q <= access;
        bank_we_q <= access_write;
        write_slot_q <= access_write_slot;
      end
    end

    always_ff @(posedge clk) begin
      for (int group = 0; group < 2; group++) begin
        if (access[group]) begin
          bank_addr_q[group] <= access_tag[group][8:1];
        end
      end
    end

    // each thread from the staged word that holds it
    always_comb begin
      for (int group = 0; group < 2; group++) begin
        write_data[group] = '0;
        for (int slot = 0; slot < WB_SLOTS; slot++) begin
          for (int part = 0; part < GROUPS; part++) begin
            if (write_slot_q[group][slot] && slot_write_mask[slot][8*part + lane]) begin
              write_data[group][32*part +: 32] = write_data[group][32*part +: 32] | slot_data[slot][lane][32*part +: 32];
            end
          end
        end
      end
    end

    rf_bank u_bank_even (
      .clk   (clk),
      .ce    (bank_ce_q[0]),
      .we    (bank_we_q[0]),
      .addr  (bank_addr_q[0]),
      .wdata (write_data[0]),
      .rdata (bank_data[0][lane])
    );

    rf_bank u_bank_odd (
      .clk   (clk),
      .ce    (bank_ce_q[1]),
      .we    (bank_we_q[1]),
      .addr  (bank_addr_q[1]),
      .wdata (write_data[1]),
      .rdata (bank_data[1][lane])
    );
  end

  //--------------------------------------------------------------------------
  // bypass: read data merged with the staged threads of the same register
  //--------------------------------------------------------------------------

  for (genvar group = 0; group < 2; group++) begin : g_bypass
    quad_bypass #(
      .SLOTS (WB_SLOTS)
    ) u_bypass (
      .clk        (clk),
      .sample     (sample_valid_q[group]),
      .sample_tag (sample_tag_q[group]),
      .slot_valid (slot_complete | slot_writing),
      .slot_tag   (slot_tag),
      .slot_mask  (slot_mask),
      .slot_data  (slot_data),
      .bank_data  (bank_data[group]),
      .read_data  (capture_bus[group])
    );
  end

  //--------------------------------------------------------------------------
  // write-back pressure on admission
  //--------------------------------------------------------------------------

  // Accesses still owed by leading words and words being assembled in each group: one for a word whose
  // own mask is full, two otherwise (older words of the register may fill the gaps, which is not looked
  // at). A word counts from the cycle its group 0 beat is in the input register, because an op taken at
  // the next edge reads its group two to four edges later, when the word may already ask for the bank.
  // Three or more, a word that waits a cycle for its grant, or ALU words piling up hold op_ready low, so
  // that new ALU reads leave the banks to the staged words. Only registered state enters the count, which
  // keeps it off the arbiter's path.
  //
  // An ALU word must be written within eight edges of completing or the next-but-one ALU result finds no
  // slot. A partly masked ALU word needs its merge read as well, and urgent reads of an op taken as it
  // completes can hold its group for most of that time, so such a word holds op_ready from its first
  // partly masked beat until it loses the lead or is written. That beat counts while it is still at the
  // ALU result port: an op taken at the edge where a partly masked group 3 beat enters the input register
  // was enough to lose a result. The port term enters write_back_busy in its last gate only.
  //
  // Each word owes one or two accesses, so three are owed when three words owe any or two do and one of
  // them owes two. We count words with small threshold terms instead of adding, to keep this shallow.
  localparam int OWING = WB_SLOTS + 6;

  function automatic logic [2:0] at_least(input logic [OWING-1:0] owing);
    at_least = {1'b0, 1'b0, owing != '0};
    for (int first = 0; first < OWING; first++) begin
      for (int second = first + 1; second < OWING; second++) begin
        at_least[1] = at_least[1] | owing[first] & owing[second];
        for (int third = second + 1; third < OWING; third++) begin
          at_least[2] = at_least[2] | owing[first] & owing[second] & owing[third];
        end
      end
    end
  endfunction

  logic [1:0][OWING-1:0] owing_one;
  logic [1:0][OWING-1:0] owing_two;
  logic [1:0][2:0] owing_words;
  logic [1:0] owed_three;
  logic write_waiting;
  logic alu_merge_lead;
  logic alu_merge_early;
  logic alu_starting;
  logic alu_words_two;

  always_comb begin
    for (int group = 0; group < 2; group++) begin
      for (int source = 0; source < 3; source++) begin
        owing_one[group][WB_SLOTS + source] = assembling_accesses[source][group] != 2'd0;
        owing_two[group][WB_SLOTS + source] = assembling_accesses[source][group][1];
      end
      // group 0 beats in the input registers
      owing_one[group][WB_SLOTS + 3] = alu_take && alu_in_group == 2'd0 && alu_in_dst[0] == 1'(group);
      owing_two[group][WB_SLOTS + 3] = owing_one[group][WB_SLOTS + 3] && alu_in_mask != '1;
      owing_one[group][WB_SLOTS + 4] = sfu_in_valid && sfu_in_group == 2'd0 && sfu_in_dst[0] == 1'(group);
      owing_two[group][WB_SLOTS + 4] = owing_one[group][WB_SLOTS + 4] && sfu_in_mask != '1;
      owing_one[group][WB_SLOTS + 5] = ld_in_valid && ld_in_group == 2'd0 && ld_in_dst[0] == 1'(group);
      owing_two[group][WB_SLOTS + 5] = owing_one[group][WB_SLOTS + 5] && ld_in_mask != '1;
      for (int slot = 0; slot < WB_SLOTS; slot++) begin
        owing_one[group][slot] = slot_lead[slot] && slot_tag[slot][0] == 1'(group);
        owing_two[group][slot] = owing_one[group][slot] && slot_mask[slot] != '1;
      end
      owing_words[group] = at_least(owing_one[group]);
      owed_three[group] = owing_words[group][2] || owing_words[group][1] && owing_two[group] != '0;
    end
  end

  // op_ready is registered, so it acts one edge after the state it was worked out from. An ALU word whose
  // group 0 beat is in the input register now is staged at the next edge, so it counts already, or an op
  // taken there could hold the banks with urgent reads while the ALU staging fills.
  assign write_waiting = (slot_lead & slot_waited) != '0;
  assign alu_merge_lead = ((owing_two[0][WB_SLOTS-1:0] | owing_two[1][WB_SLOTS-1:0]) & alu_rules) != '0;
  assign alu_merge_early = assembling_accesses[0][0][1] || assembling_accesses[0][1][1]
                        || alu_take && alu_in_mask != '1 || alu_res_valid && alu_res_mask != '1;
  assign alu_starting = alu_take && alu_in_group == 2'd0;
  assign alu_words_two = alu_staged_two || alu_starting && alu_staged != '0;
  assign write_back_busy = owed_three != '0 || write_waiting || alu_merge_lead || alu_merge_early || alu_words_two;

  //--------------------------------------------------------------------------
  // activity for the clock root
  //--------------------------------------------------------------------------

  logic active_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active_q <= 1'b0;
    end else begin
      active_q <= held_valid || collector_busy != '0 || alu_opd_valid || sfu_busy || stage_busy != '0
               || alu_in_valid || sfu_in_valid || ld_in_valid || alu_outstanding_q != '0
               || sample_valid_q != '0 || return_valid_q != '0 || access != '0;
    end
  end

  assign active = active_q;

  //--------------------------------------------------------------------------
  // checks
  //--------------------------------------------------------------------------

  // at most one grant per bank group and cycle
  for (genvar group = 0; group < 2; group++) begin : g_check
    logic [NUM_COLLECTORS+SFU_ENTRIES+WB_SLOTS-1:0] grants;

    assign grants = {collector_grant[group], sfu_grant[group], wb_grant[group]};

    bank_group_one_access: assert property (@(posedge clk) disable iff (!rst_n)
      (grants & (grants - 1'b1)) == '0);
    access_follows_grants: assert property (@(posedge clk) disable iff (!rst_n)
      access[group] == (grants != '0) && access_write[group] == (access_write_slot[group] != '0));
  end
  alu_outstanding_range: assert property (@(posedge clk) disable iff (!rst_n)
    !(alu_op_sent && alu_outstanding_q == 6'h3f));

endmodule
