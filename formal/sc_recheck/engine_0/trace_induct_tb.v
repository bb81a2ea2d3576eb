`ifndef VERILATOR
module testbench;
  reg [4095:0] vcdfile;
  reg clock;
`else
module testbench(input clock, output reg genclock);
  initial genclock = 1;
`endif
  reg genclock = 1;
  reg [31:0] cycle = 0;
  reg [7:0] PI_beat_mask;
  reg [63:0] PI_taken_mask;
  reg [4:0] PI_beat_dst;
  reg [0:0] PI_finish_covered;
  reg [1:0] PI_covered_now;
  reg [1:0] PI_write_start;
  reg [3:0] PI_beat_warp;
  reg [1:0] PI_lead_lost;
  reg [0:0] PI_yield_lead;
  reg [31:0] PI_yield_mask;
  reg [1:0] PI_grant_merge;
  reg [0:0] PI_rst_n;
  reg [63:0] PI_gap_mask;
  reg [0:0] PI_send;
  wire [0:0] PI_clk = clock;
  reg [1:0] PI_merge_load;
  staging_credits UUT (
    .beat_mask(PI_beat_mask),
    .taken_mask(PI_taken_mask),
    .beat_dst(PI_beat_dst),
    .finish_covered(PI_finish_covered),
    .covered_now(PI_covered_now),
    .write_start(PI_write_start),
    .beat_warp(PI_beat_warp),
    .lead_lost(PI_lead_lost),
    .yield_lead(PI_yield_lead),
    .yield_mask(PI_yield_mask),
    .grant_merge(PI_grant_merge),
    .rst_n(PI_rst_n),
    .gap_mask(PI_gap_mask),
    .send(PI_send),
    .clk(PI_clk),
    .merge_load(PI_merge_load)
  );
`ifndef VERILATOR
  initial begin
    if ($value$plusargs("vcd=%s", vcdfile)) begin
      $dumpfile(vcdfile);
      $dumpvars(0, testbench);
    end
    #5 clock = 0;
    while (genclock) begin
      #5 clock = 0;
      #5 clock = 1;
    end
  end
`endif
  initial begin
`ifndef VERILATOR
    #1;
`endif
    UUT.credits = 2'b00;
    UUT.first_cycle = 1'b0;
    UUT.next_group = 2'b00;
    UUT.open = 1'b1;
    UUT.u_staging.assembling_mask_q = 32'b11111111111111101010101000000000;
    UUT.u_staging.assembling_q = 2'b01;
    UUT.u_staging.covered_q = 2'b00;
    UUT.u_staging.credit_q = 1'b0;
    UUT.u_staging.freed_q = 2'b00;
    UUT.u_staging.lead_q = 2'b10;
    UUT.u_staging.mask_q = 64'b1111111111111111111111111111111111111111011111111111111111111111;
    UUT.u_staging.merge_pending_q = 2'b00;
    UUT.u_staging.merged_q = 2'b00;
    UUT.u_staging.owed_q = 2'b00;
    UUT.u_staging.state_q = 4'b1001;

    // state 0
    PI_beat_mask = 8'b11111111;
    PI_taken_mask = 64'b0000000000000000000000000000000100000000000000000000000000000000;
    PI_beat_dst = 5'b00000;
    PI_finish_covered = 1'b0;
    PI_covered_now = 2'b00;
    PI_write_start = 2'b00;
    PI_beat_warp = 4'b0000;
    PI_lead_lost = 2'b10;
    PI_yield_lead = 1'b1;
    PI_yield_mask = 32'b00000000000000000000000000000000;
    PI_grant_merge = 2'b10;
    PI_rst_n = 1'b1;
    PI_gap_mask = 64'b0000000000000000000000000000000100000000000000000000000000000001;
    PI_send = 1'b0;
    PI_merge_load = 2'b00;
  end
  always @(posedge clock) begin
    // state 1
    if (cycle == 0) begin
      PI_beat_mask <= 8'b11111111;
      PI_taken_mask <= 64'b0000000000000000000000000000000000000000000000000000000000000000;
      PI_beat_dst <= 5'b00000;
      PI_finish_covered <= 1'b0;
      PI_covered_now <= 2'b00;
      PI_write_start <= 2'b10;
      PI_beat_warp <= 4'b0000;
      PI_lead_lost <= 2'b00;
      PI_yield_lead <= 1'b1;
      PI_yield_mask <= 32'b00000000000000000000000000000000;
      PI_grant_merge <= 2'b00;
      PI_rst_n <= 1'b1;
      PI_gap_mask <= 64'b0000000000000000000001000000000100000000000000000000000000000001;
      PI_send <= 1'b0;
      PI_merge_load <= 2'b10;
    end

    // state 2
    if (cycle == 1) begin
      PI_beat_mask <= 8'b01100111;
      PI_taken_mask <= 64'b0000000000000000000000000000000000000000000000000000101000000000;
      PI_beat_dst <= 5'b00000;
      PI_finish_covered <= 1'b0;
      PI_covered_now <= 2'b00;
      PI_write_start <= 2'b00;
      PI_beat_warp <= 4'b0000;
      PI_lead_lost <= 2'b00;
      PI_yield_lead <= 1'b0;
      PI_yield_mask <= 32'b00000000000000000000000000000000;
      PI_grant_merge <= 2'b00;
      PI_rst_n <= 1'b1;
      PI_gap_mask <= 64'b0000000000100000000000000000000000000000000000000000000000000001;
      PI_send <= 1'b0;
      PI_merge_load <= 2'b00;
    end

    // state 3
    if (cycle == 2) begin
      PI_beat_mask <= 8'b00111010;
      PI_taken_mask <= 64'b0000000000000000000000000000000000000000000000000000000000000000;
      PI_beat_dst <= 5'b00000;
      PI_finish_covered <= 1'b1;
      PI_covered_now <= 2'b00;
      PI_write_start <= 2'b00;
      PI_beat_warp <= 4'b0000;
      PI_lead_lost <= 2'b00;
      PI_yield_lead <= 1'b1;
      PI_yield_mask <= 32'b11111111111111101010101010111011;
      PI_grant_merge <= 2'b00;
      PI_rst_n <= 1'b1;
      PI_gap_mask <= 64'b0000000000000000000000000000000000000000000000000000000000000000;
      PI_send <= 1'b1;
      PI_merge_load <= 2'b01;
    end

    // state 4
    if (cycle == 3) begin
      PI_beat_mask <= 8'b11111111;
      PI_taken_mask <= 64'b0000000000000000000000000000000000000000000000000000000000000000;
      PI_beat_dst <= 5'b00000;
      PI_finish_covered <= 1'b0;
      PI_covered_now <= 2'b00;
      PI_write_start <= 2'b00;
      PI_beat_warp <= 4'b0000;
      PI_lead_lost <= 2'b00;
      PI_yield_lead <= 1'b1;
      PI_yield_mask <= 32'b00000000000000000000000000000000;
      PI_grant_merge <= 2'b00;
      PI_rst_n <= 1'b1;
      PI_gap_mask <= 64'b0000000000000000000000000000000000000000000000000000000000000000;
      PI_send <= 1'b0;
      PI_merge_load <= 2'b00;
    end

    genclock <= cycle < 4;
    cycle <= cycle + 1;
  end
endmodule
