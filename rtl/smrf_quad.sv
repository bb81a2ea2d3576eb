// Quadrant partition: eight lanes of register banks with their operand collectors and write-back staging.
// Each lane has an even and an odd bank, and all lanes of one group access the same row in a cycle, so
// one access per group per cycle is copied into per-lane address registers next to the banks.

module smrf_quad
  import smrf_pkg::*;
#(
  parameter int NUM_COLLECTORS = 3
) (
  input  logic clk,
  input  logic rst_n,
  // The flow connects the scan ports and scan_en when it stitches the chains.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic scan_en,
  input  logic [7:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0] scan_out,

  // Inputs stay unused until the units are in.
  /* verilator lint_off UNUSEDSIGNAL */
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
  input  logic [2:0] op_reuse,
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
  /* verilator lint_on UNUSEDSIGNAL */
);

  assign scan_out = '0;

  // outputs until the units are in
  assign op_ready = 1'b0;
  assign alu_opd_valid = 1'b0;
  assign alu_opd_ctrl = '0;
  assign alu_opd_a = '0;
  assign alu_opd_b = '0;
  assign alu_opd_c = '0;
  assign sfu_opd_valid = 1'b0;
  assign sfu_opd_ctrl = '0;
  assign sfu_opd_data = '0;
  assign sfu_res_credit = 1'b0;
  assign ld_credit = 1'b0;
  assign active = 1'b0;

  // bank group accesses, from the arbiter
  logic [1:0] access;
  logic [1:0] access_write;
  logic [1:0][ROW_BITS-1:0] access_row;
  logic [1:0][LANES-1:0][WORD_BITS-1:0] access_data;

  assign access = '0;
  assign access_write = '0;
  assign access_row = '0;
  assign access_data = '0;

  //--------------------------------------------------------------------------
  // lanes: banks and per-lane address copies
  //--------------------------------------------------------------------------

  // read data goes to the collectors once they are in
  /* verilator lint_off UNUSEDSIGNAL */
  logic [1:0][LANES-1:0][WORD_BITS-1:0] bank_data;
  /* verilator lint_on UNUSEDSIGNAL */

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [1:0] bank_ce_q;
    logic [1:0] bank_we_q;
    logic [1:0][ROW_BITS-1:0] bank_addr_q;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        bank_ce_q <= '0;
        bank_we_q <= '0;
      end else begin
        bank_ce_q <= access;
        bank_we_q <= access_write;
      end
    end

    always_ff @(posedge clk) begin
      for (int group = 0; group < 2; group++) begin
        if (access[group]) begin
          bank_addr_q[group] <= access_row[group];
        end
      end
    end

    rf_bank u_bank_even (
      .clk   (clk),
      .ce    (bank_ce_q[0]),
      .we    (bank_we_q[0]),
      .addr  (bank_addr_q[0]),
      .wdata (access_data[0][lane]),
      .rdata (bank_data[0][lane])
    );

    rf_bank u_bank_odd (
      .clk   (clk),
      .ce    (bank_ce_q[1]),
      .we    (bank_we_q[1]),
      .addr  (bank_addr_q[1]),
      .wdata (access_data[1][lane]),
      .rdata (bank_data[1][lane])
    );
  end

endmodule
