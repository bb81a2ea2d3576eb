diff -ruN a/rtl/quad_bypass.sv b/rtl/quad_bypass.sv
--- a/rtl/quad_bypass.sv
+++ b/rtl/quad_bypass.sv
@@ -1,6 +1,7 @@
-// Staged threads of the register that one bank group is reading, merged over the bank's read data.
-// The thread selects are taken from the staging slots at the edge where the bank samples the read and
-// held in registers, so the cycle of the read data carries only the data select, not the tag compare.
+// Staged threads of the register that one bank group is reading, merged over the bank's read data or,
+// for a read served by the reuse latch, over the latch's word. The thread selects are taken from the
+// staging slots at the edge where the bank samples the read and held in registers, so the cycle of the
+// read data carries only the data select, not the tag compare.
 
 module quad_bypass
   import smrf_pkg::*;
@@ -10,29 +11,42 @@
   input  logic clk,
 
   input  logic sample,
+  input  logic sample_reuse,
   input  logic [8:0] sample_tag,
   input  logic [SLOTS-1:0] slot_valid,
   input  logic [SLOTS-1:0][8:0] slot_tag,
   input  logic [SLOTS-1:0][THREADS-1:0] slot_mask,
   input  logic [SLOTS-1:0][LANES-1:0][WORD_BITS-1:0] slot_data,
   input  logic [LANES-1:0][WORD_BITS-1:0] bank_data,
+  input  logic [LANES-1:0][WORD_BITS-1:0] reuse_data,
   output logic [LANES-1:0][WORD_BITS-1:0] read_data
 );
 
-  // Slots that match one register hold disjoint thread masks, so an AND-OR gathers them.
+  // Slots that match one register hold disjoint thread masks, so an AND-OR gathers them. The latch
+  // takes the threads that no slot holds.
   logic [SLOTS-1:0][THREADS-1:0] select_q;
+  logic [THREADS-1:0] reuse_select_q;
+  logic [SLOTS-1:0][THREADS-1:0] select_d;
+  logic [THREADS-1:0] staged_d;
 
-  // no reset: sample is low while in reset, which clears the selects within a cycle
-  always_ff @(posedge clk) begin
+  always_comb begin
+    staged_d = '0;
     for (int slot = 0; slot < SLOTS; slot++) begin
-      select_q[slot] <= sample && slot_valid[slot] && slot_tag[slot] == sample_tag ? slot_mask[slot] : '0;
+      select_d[slot] = sample && slot_valid[slot] && slot_tag[slot] == sample_tag ? slot_mask[slot] : '0;
+      staged_d = staged_d | select_d[slot];
     end
   end
 
+  // no reset: sample is low while in reset, which clears the selects within a cycle
+  always_ff @(posedge clk) begin
+    select_q <= select_d;
+    reuse_select_q <= sample && sample_reuse ? ~staged_d : '0;
+  end
+
   logic [THREADS-1:0] hit;
 
   always_comb begin
-    hit = '0;
+    hit = reuse_select_q;
     for (int slot = 0; slot < SLOTS; slot++) begin
       hit = hit | select_q[slot];
     end
@@ -41,7 +55,7 @@
   always_comb begin
     for (int lane = 0; lane < LANES; lane++) begin
       for (int part = 0; part < GROUPS; part++) begin
-        read_data[lane][32*part +: 32] = '0;
+        read_data[lane][32*part +: 32] = reuse_select_q[8*part + lane] ? reuse_data[lane][32*part +: 32] : '0;
         for (int slot = 0; slot < SLOTS; slot++) begin
           if (select_q[slot][8*part + lane]) begin
             read_data[lane][32*part +: 32] = read_data[lane][32*part +: 32] | slot_data[slot][lane][32*part +: 32];
diff -ruN a/rtl/quad_collector.sv b/rtl/quad_collector.sv
--- a/rtl/quad_collector.sv
+++ b/rtl/quad_collector.sv
@@ -16,6 +16,7 @@
   input  logic [REG_BITS-1:0] op_dst,
   input  logic [2:0][REG_BITS-1:0] op_src,
   input  logic [2:0] op_src_en,
+  input  logic [2:0] op_reuse,
   input  logic [THREADS-1:0] op_mask,
   input  logic release_unit,
 
@@ -24,6 +25,7 @@
   output logic [1:0] request_urgent,
   output logic [1:0][1:0] request_source,
   output logic [1:0][8:0] request_tag,
+  output logic [1:0] request_reuse,
   input  logic [1:0] grant,
 
   // read data
@@ -46,6 +48,7 @@
   logic [1:0] edges_left_q;
   logic [2:0][REG_BITS-1:0] src_q;
   logic [2:0] capture_group_q;
+  logic [2:0] reuse_q;
 
   // The operand slots' 1,024-bit selects load a copy of each source's group bit, so that src_q drives
   // only the request logic on its way to the arbiter.
@@ -56,6 +59,7 @@
       dst <= op_dst;
       mask <= op_mask;
       src_q <= op_src;
+      reuse_q <= op_reuse;
       for (int source = 0; source < 3; source++) begin
         capture_group_q[source] <= op_src[source][0];
       end
@@ -74,6 +78,7 @@
         end
       end
       request_tag[group] = {warp, src_q[request_source[group]]};
+      request_reuse[group] = reuse_q[request_source[group]];
     end
   end
 
diff -ruN a/rtl/quad_op_input.sv b/rtl/quad_op_input.sv
--- a/rtl/quad_op_input.sv
+++ b/rtl/quad_op_input.sv
@@ -21,6 +21,7 @@
   input  logic [REG_BITS-1:0] op_src1,
   input  logic [REG_BITS-1:0] op_src2,
   input  logic [2:0] op_src_en,
+  input  logic [2:0] op_reuse,
   input  logic [THREADS-1:0] op_mask,
 
   input  logic [1:0] collectors_available,
@@ -37,6 +38,7 @@
   output logic [REG_BITS-1:0] held_dst,
   output logic [2:0][REG_BITS-1:0] held_src,
   output logic [2:0] held_src_en,
+  output logic [2:0] held_reuse,
   output logic [THREADS-1:0] held_mask
 );
 
@@ -66,6 +68,7 @@
     held_dst <= op_dst;
     held_src <= {op_src2, op_src1, op_src0};
     held_src_en <= op_src_en;
+    held_reuse <= op_reuse;
     held_mask <= op_mask;
   end
 
diff -ruN a/rtl/quad_sfu_sender.sv b/rtl/quad_sfu_sender.sv
--- a/rtl/quad_sfu_sender.sv
+++ b/rtl/quad_sfu_sender.sv
@@ -20,12 +20,14 @@
   input  logic [REG_BITS-1:0] op_dst,
   input  logic [REG_BITS-1:0] op_src,
   input  logic op_src_en,
+  input  logic op_reuse,
   input  logic [THREADS-1:0] op_mask,
 
   // bank reads
   output logic [ENTRIES-1:0] request,
   output logic [ENTRIES-1:0] request_aged,
   output logic [ENTRIES-1:0][8:0] request_tag,
+  output logic [ENTRIES-1:0] request_reuse,
   input  logic [ENTRIES-1:0] grant,
   input  logic [ENTRIES-1:0] capture,
   input  logic [1:0][LANES-1:0][WORD_BITS-1:0] capture_data,
@@ -56,6 +58,7 @@
   logic [ENTRIES-1:0][REG_BITS-1:0] src_q;
   logic [ENTRIES-1:0] capture_group_q;
   logic [ENTRIES-1:0] src_en_q;
+  logic [ENTRIES-1:0] reuse_q;
   logic [ENTRIES-1:0][THREADS-1:0] mask_q;
   logic [ENTRIES-1:0][LANES-1:0][WORD_BITS-1:0] data_q;
   logic [INDEX_BITS-1:0] tail_q;
@@ -87,6 +90,7 @@
         src_q[entry] <= op_src;
         capture_group_q[entry] <= op_src[0];
         src_en_q[entry] <= op_src_en;
+        reuse_q[entry] <= op_reuse;
         mask_q[entry] <= op_mask;
       end
       if (capture[entry]) begin
@@ -140,6 +144,7 @@
       request[entry] = pending_q[entry];
       request_aged[entry] = pending_q[entry] && age_q[entry] >= 3'd3;
       request_tag[entry] = {warp_q[entry], src_q[entry]};
+      request_reuse[entry] = reuse_q[entry];
     end
   end
 
diff -ruN a/rtl/smrf_quad.sv b/rtl/smrf_quad.sv
--- a/rtl/smrf_quad.sv
+++ b/rtl/smrf_quad.sv
@@ -30,10 +30,7 @@
   input  logic [REG_BITS-1:0] op_src1,
   input  logic [REG_BITS-1:0] op_src2,
   input  logic [2:0] op_src_en,
-  // This revision reads every source from its bank.
-  /* verilator lint_off UNUSEDSIGNAL */
   input  logic [2:0] op_reuse,
-  /* verilator lint_on UNUSEDSIGNAL */
   input  logic [THREADS-1:0] op_mask,
 
   // ALU pipe
@@ -102,6 +99,7 @@
   logic [REG_BITS-1:0] held_dst;
   logic [2:0][REG_BITS-1:0] held_src;
   logic [2:0] held_src_en;
+  logic [2:0] held_reuse;
   logic [THREADS-1:0] held_mask;
 
   quad_op_input u_op_input (
@@ -118,6 +116,7 @@
     .op_src1              (op_src1),
     .op_src2              (op_src2),
     .op_src_en            (op_src_en),
+    .op_reuse             (op_reuse),
     .op_mask              (op_mask),
     .collectors_available (collectors_available),
     .sfu_available        (sfu_available),
@@ -132,6 +131,7 @@
     .held_dst             (held_dst),
     .held_src             (held_src),
     .held_src_en          (held_src_en),
+    .held_reuse           (held_reuse),
     .held_mask            (held_mask)
   );
 
@@ -149,6 +149,7 @@
   logic [1:0][NUM_COLLECTORS-1:0] collector_grant;
   logic [NUM_COLLECTORS-1:0][1:0][1:0] collector_source;
   logic [NUM_COLLECTORS-1:0][1:0][8:0] collector_tag;
+  logic [NUM_COLLECTORS-1:0][1:0] collector_reuse;
   logic [NUM_COLLECTORS-1:0][2:0] collector_capture;
   logic [NUM_COLLECTORS-1:0][OPCODE_BITS-1:0] collector_opcode;
   logic [NUM_COLLECTORS-1:0][WARP_BITS-1:0] collector_warp;
@@ -190,12 +191,14 @@
       .op_dst         (held_dst),
       .op_src         (held_src),
       .op_src_en      (held_src_en),
+      .op_reuse       (held_reuse),
       .op_mask        (held_mask),
       .release_unit   (collector_release[unit]),
       .request        (request),
       .request_urgent (urgent),
       .request_source (collector_source[unit]),
       .request_tag    (collector_tag[unit]),
+      .request_reuse  (collector_reuse[unit]),
       .grant          (grant),
       .capture        (collector_capture[unit]),
       .capture_data   (capture_bus),
@@ -247,6 +250,7 @@
   logic [SFU_ENTRIES-1:0] sfu_request;
   logic [SFU_ENTRIES-1:0] sfu_aged;
   logic [SFU_ENTRIES-1:0][8:0] sfu_tag;
+  logic [SFU_ENTRIES-1:0] sfu_reuse;
   logic [SFU_ENTRIES-1:0] sfu_grant_any;
   logic [SFU_ENTRIES-1:0] sfu_capture;
   logic [1:0][SFU_ENTRIES-1:0] sfu_group_request;
@@ -266,10 +270,12 @@
     .op_dst         (held_dst),
     .op_src         (held_src[0]),
     .op_src_en      (held_src_en[0]),
+    .op_reuse       (held_reuse[0]),
     .op_mask        (held_mask),
     .request        (sfu_request),
     .request_aged   (sfu_aged),
     .request_tag    (sfu_tag),
+    .request_reuse  (sfu_reuse),
     .grant          (sfu_grant_any),
     .capture        (sfu_capture),
     .capture_data   (capture_bus),
@@ -821,6 +827,56 @@
     end
   end
 
+  // reuse latch: a granted read marked for reuse of the row last read in its group, with no write to
+  // that row since, takes the latch's word and leaves the bank idle. Every requester's row is compared
+  // with the latch's row beside the arbiter, so the grant only selects among the results.
+  logic [1:0] last_read_valid_q;
+  logic [1:0][ROW_BITS-1:0] last_read_row_q;
+  logic [1:0] access_reuse;
+  logic [1:0] write_hits_latch;
+  logic [1:0][NUM_COLLECTORS-1:0] collector_hit;
+  logic [1:0][SFU_ENTRIES-1:0] sfu_hit;
+  logic [1:0][WB_SLOTS-1:0] slot_hit;
+
+  always_comb begin
+    for (int group = 0; group < 2; group++) begin
+      for (int unit = 0; unit < NUM_COLLECTORS; unit++) begin
+        collector_hit[group][unit] = collector_reuse[unit][group] && last_read_row_q[group] == collector_tag[unit][group][8:1];
+      end
+      for (int entry = 0; entry < SFU_ENTRIES; entry++) begin
+        sfu_hit[group][entry] = sfu_reuse[entry] && last_read_row_q[group] == sfu_tag[entry][8:1];
+      end
+      for (int slot = 0; slot < WB_SLOTS; slot++) begin
+        slot_hit[group][slot] = last_read_row_q[group] == slot_tag[slot][8:1];
+      end
+      access_reuse[group] = last_read_valid_q[group]
+                         && ((collector_grant[group] & collector_hit[group]) != '0 || (sfu_grant[group] & sfu_hit[group]) != '0);
+      write_hits_latch[group] = access_write[group] && (wb_grant[group] & slot_hit[group]) != '0;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      last_read_valid_q <= '0;
+    end else begin
+      for (int group = 0; group < 2; group++) begin
+        if (access[group] && !access_write[group] && !access_reuse[group]) begin
+          last_read_valid_q[group] <= 1'b1;
+        end else if (write_hits_latch[group]) begin
+          last_read_valid_q[group] <= 1'b0;
+        end
+      end
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    for (int group = 0; group < 2; group++) begin
+      if (access[group] && !access_write[group] && !access_reuse[group]) begin
+        last_read_row_q[group] <= access_tag[group][8:1];
+      end
+    end
+  end
+
   assign slot_grant_merge = access_merge[0] | access_merge[1];
   assign slot_write_start = access_write_slot[0] | access_write_slot[1];
 
@@ -829,6 +885,8 @@
   //--------------------------------------------------------------------------
 
   logic [1:0] sample_valid_q;
+  logic [1:0] sample_reuse_q;
+  logic [1:0] return_reuse_q;
   logic [1:0][8:0] sample_tag_q;
   logic [1:0][NUM_COLLECTORS-1:0][2:0] sample_collector_q;
   logic [1:0][SFU_ENTRIES-1:0] sample_sfu_q;
@@ -859,6 +917,8 @@
   end
 
   always_ff @(posedge clk) begin
+    sample_reuse_q <= access_reuse;
+    return_reuse_q <= sample_reuse_q;
     sample_tag_q <= access_tag;
     sample_collector_q <= access_collector;
     sample_sfu_q <= access_sfu;
@@ -874,6 +934,7 @@
   //--------------------------------------------------------------------------
 
   logic [1:0][LANES-1:0][WORD_BITS-1:0] bank_data;
+  logic [1:0][LANES-1:0][WORD_BITS-1:0] reuse_data;
 
   for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
     logic [1:0] bank_ce_q;
@@ -888,7 +949,7 @@
         bank_we_q <= '0;
         write_slot_q <= '0;
       end else begin
-        bank_ce_q <= access;
+        bank_ce_q <= access & ~access_reuse;
         bank_we_q <= access_write;
         write_slot_q <= access_write_slot;
       end
@@ -916,6 +977,20 @@
       end
     end
 
+    // reuse latch words, the last word each bank returned
+    logic [1:0][WORD_BITS-1:0] reuse_word_q;
+
+    always_ff @(posedge clk) begin
+      for (int group = 0; group < 2; group++) begin
+        if (return_valid_q[group] && !return_reuse_q[group]) begin
+          reuse_word_q[group] <= bank_data[group][lane];
+        end
+      end
+    end
+
+    assign reuse_data[0][lane] = reuse_word_q[0];
+    assign reuse_data[1][lane] = reuse_word_q[1];
+
     rf_bank u_bank_even (
       .clk   (clk),
       .ce    (bank_ce_q[0]),
@@ -945,12 +1020,14 @@
     ) u_bypass (
       .clk        (clk),
       .sample     (sample_valid_q[group]),
+      .sample_reuse (sample_reuse_q[group]),
       .sample_tag (sample_tag_q[group]),
       .slot_valid (slot_complete | slot_writing),
       .slot_tag   (slot_tag),
       .slot_mask  (slot_mask),
       .slot_data  (slot_data),
       .bank_data  (bank_data[group]),
+      .reuse_data (reuse_data[group]),
       .read_data  (capture_bus[group])
     );
   end
diff -ruN a/rtl/top_registers.sv b/rtl/top_registers.sv
--- a/rtl/top_registers.sv
+++ b/rtl/top_registers.sv
@@ -24,7 +24,7 @@
 );
 
   localparam logic [15:0] BLOCK_CODE = 16'h534D;
-  localparam logic [15:0] REVISION = 16'd1;
+  localparam logic [15:0] REVISION = 16'd2;
 
   localparam logic [5:0] ADDRESS_ID = 6'h00;
   localparam logic [5:0] ADDRESS_CTRL = 6'h01;
