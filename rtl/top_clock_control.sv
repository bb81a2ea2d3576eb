// Clock-root controller: one root-open register per partition (quadrants 0 to 3, then the SFU partition).
// A root is held open during reset and for four cycles after it, while gating is off in CTRL, and while
// its partition is active or a wake term is high; it closes after four idle cycles in a row. A change of a
// quadrant's enable in CTRL wakes its root too, so that the quadrant's registered op_ready follows it.

module top_clock_control (
  input  logic clk,
  input  logic rst_n,
  input  logic gating_enable,
  input  logic [3:0] quad_enable,

  // quadrant terms
  input  logic [3:0] sched_op_valid,
  input  logic [3:0] load_wake,
  input  logic [3:0] sfu_result_wake,
  input  logic [3:0] quad_active,
  input  logic [3:0] quad_sfu_opd_valid,

  // SFU partition terms
  input  logic sfu_op_accepted,
  input  logic sfu_rsp_valid,
  input  logic sfu_active,

  output logic [4:0] root_open
);

  localparam int PARTITIONS = 5;
  localparam logic [2:0] HOLD_CYCLES = 3'd4;
  localparam logic [2:0] IDLE_CYCLES = 3'd4;

  // scheduler wake, registered from the port
  logic [3:0] sched_wake;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sched_wake <= '0;
    end else begin
      sched_wake <= sched_op_valid;
    end
  end

  // A closed quadrant keeps the op_ready it had before its enable fell, and would take the op that opens
  // its root. The change opens the root, so op_ready falls within two edges.
  logic [3:0] enable_seen;
  logic [3:0] enable_wake;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable_seen <= '1;
    end else begin
      enable_seen <= quad_enable;
    end
  end

  assign enable_wake = enable_seen ^ quad_enable;

  // busy terms
  // The port's op_valid holds a root open as well as waking it. An open root that counted only the
  // registered wake could close at the very edge that takes the op, and the op would lose cycles of its
  // latency bound.
  //
  // sfu_rsp_valid comes from the south edge, about 500 um away, so it enters the last gate of the SFU
  // root's terms. The other terms are kept as one net to hold synthesis to that order.
  logic [PARTITIONS-1:0] busy;
  (* keep *) logic sfu_busy_near;
  logic [2:0] release_count;

  assign sfu_busy_near = sfu_active || sfu_op_accepted || (|quad_sfu_opd_valid) || (|quad_active);

  always_comb begin
    for (int q = 0; q < 4; q++) begin
      busy[q] = quad_active[q] || sched_op_valid[q] || sched_wake[q] || load_wake[q] || sfu_result_wake[q]
             || enable_wake[q];
    end
    busy[4] = sfu_busy_near || sfu_rsp_valid;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      release_count <= HOLD_CYCLES;
    end else if (release_count != 3'd0) begin
      release_count <= release_count - 3'd1;
    end
  end

  // idle counting per root
  logic [PARTITIONS-1:0][2:0] idle_count;
  logic [PARTITIONS-1:0] keep_open;

  assign keep_open = busy | {PARTITIONS{!gating_enable || (release_count != 3'd0)}};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      idle_count <= '0;
      root_open <= '1;
    end else begin
      for (int p = 0; p < PARTITIONS; p++) begin
        if (keep_open[p]) begin
          idle_count[p] <= 3'd0;
        end else if (idle_count[p] != IDLE_CYCLES) begin
          idle_count[p] <= idle_count[p] + 3'd1;
        end
        root_open[p] <= keep_open[p] || (idle_count[p] < IDLE_CYCLES - 3'd1);
      end
    end
  end

endmodule
