// Reference model of the SM register file as seen at its ports
package smrf_model_pkg;

  localparam int NUM_QUADS = 4;
  localparam int NUM_WARPS = 16;
  localparam int NUM_REGS = 32;
  localparam int NUM_THREADS = 32;
  localparam int NUM_ENTRIES = NUM_QUADS * NUM_WARPS * NUM_REGS;

  // Read after write and write after read, in edges from the accepting edge
  localparam int RAW_EDGES = 3;
  localparam int WAR_EDGES = 8;

  // A load or SFU result whose last beat arrives at edge t frees its staging
  // slot for the ready outputs by t + SLOT_EDGES, or by t + SLOT_MERGE_EDGES
  // when its mask is not all ones.
  localparam int SLOT_EDGES = 14;
  localparam int SLOT_MERGE_EDGES = 24;

  // ring registers and status codes
  localparam logic [5:0] ADDR_ID = 6'h00;
  localparam logic [5:0] ADDR_CTRL = 6'h01;
  localparam logic [5:0] ADDR_STATUS = 6'h02;
  localparam logic [5:0] ADDR_ISSUE0 = 6'h04;
  localparam logic [5:0] ADDR_SFU_ISSUE = 6'h08;
  localparam logic [31:0] ID_BASE = 32'h534D_0001;
  localparam logic [31:0] ID_FINAL = 32'h534D_0002;
  localparam logic [31:0] CTRL_RESET = 32'h0000_001F;
  localparam logic [1:0] RING_DONE = 2'd0;
  localparam logic [1:0] RING_NOT_AVAILABLE = 2'd1;
  localparam logic [1:0] RING_NO_REGISTER = 2'd2;

  // ALU opcodes used by the testbench's pipe model
  localparam logic [7:0] OP_ADD = 8'h00;
  localparam logic [7:0] OP_XOR = 8'h01;
  localparam logic [7:0] OP_FMA = 8'h02;
  localparam logic [7:0] OP_SUB = 8'h03;
  localparam logic [7:0] OP_MOV = 8'h04;
  localparam logic [7:0] OP_ANDOR = 8'h05;
  localparam logic [7:0] OP_CONST = 8'h80;

  typedef logic [1023:0] reg_value_t;

  typedef struct {
    longint edge_time;
    logic [31:0] mask;
    logic [31:0] known;
    reg_value_t data;
  } result_t;

  typedef struct packed {
    logic [5:0] hops;
    logic response;
    logic write;
    logic [1:0] status;
    logic [5:0] address;
    logic [31:0] data;
  } ring_packet_t;

  function automatic int entry_index(int quad, int warp, int register);
    return (quad * NUM_WARPS + warp) * NUM_REGS + register;
  endfunction

  function automatic logic [31:0] thread_value(reg_value_t value, int thread);
    return value[32*thread +: 32];
  endfunction

  // Result of one thread in the ALU pipe model. An opcode with bit 7 set
  // returns its low seven bits, so directed cases can write constants.
  function automatic logic [31:0] alu_function(logic [7:0] opcode, logic [31:0] a,
                                                logic [31:0] b, logic [31:0] c);
    if (opcode[7])
      return {25'd0, opcode[6:0]};
    case (opcode)
      OP_ADD: return a + b;
      OP_XOR: return a ^ b;
      OP_FMA: return a * b + c;
      OP_SUB: return a - b;
      OP_MOV: return a;
      OP_ANDOR: return (a & b) | c;
      default: return a + b + c + {24'd0, opcode};
    endcase
  endfunction

  function automatic logic [31:0] sfu_function(logic [7:0] opcode, logic [31:0] a);
    logic [31:0] rotated;
    rotated = {a[18:0], a[31:19]};
    return rotated ^ {opcode, 24'h5A_0F3C} ^ 32'h0000_0001;
  endfunction

  // Register history
  //
  // Every register keeps a base value and the results that arrived after it.
  // An operand read by an op accepted at edge e must equal the register after
  // some prefix of its results that holds every result landed by e-3 and none
  // landed after e+8. Threads never written, or written with unknown data,
  // are not judged.
  class register_history;
    reg_value_t base_data[NUM_ENTRIES];
    logic [31:0] base_known[NUM_ENTRIES];
    int base_count[NUM_ENTRIES];
    result_t results[NUM_ENTRIES][$];

    function new();
      for (int i = 0; i < NUM_ENTRIES; i++) begin
        base_data[i] = '0;
        base_known[i] = '0;
        base_count[i] = 0;
      end
    endfunction

    // data thread by thread; X or Z data makes the thread unknown
    function void add_result(int quad, int warp, int register, longint edge_time,
                             logic [31:0] mask, reg_value_t data);
      result_t entry;
      int index;
      index = entry_index(quad, warp, register);
      entry.edge_time = edge_time;
      entry.mask = mask;
      entry.data = data;
      for (int t = 0; t < NUM_THREADS; t++)
        entry.known[t] = !$isunknown(data[32*t +: 32]);
      results[index].push_back(entry);
    endfunction

    // threads whose value the specification leaves open between two results
    function void add_unknown(int quad, int warp, int register, longint edge_time, logic [31:0] mask);
      result_t entry;
      entry.edge_time = edge_time;
      entry.mask = mask;
      entry.data = '0;
      entry.known = '0;
      results[entry_index(quad, warp, register)].push_back(entry);
    endfunction

    // Writes in progress at a core reset may be lost, so the threads of
    // results that landed after edge_time become unknown.
    function void forget_after(longint edge_time);
      for (int i = 0; i < NUM_ENTRIES; i++)
        for (int j = 0; j < results[i].size(); j++)
          if (results[i][j].edge_time > edge_time)
            results[i][j].known = 0;
    endfunction

    // Fold results that every outstanding op must already hold into the base.
    function void fold_before(int index, longint edge_time);
      while (results[index].size() > 0 && results[index][0].edge_time <= edge_time) begin
        result_t entry;
        entry = results[index].pop_front();
        for (int t = 0; t < NUM_THREADS; t++)
          if (entry.mask[t]) begin
            base_data[index][32*t +: 32] = entry.data[32*t +: 32];
            base_known[index][t] = entry.known[t];
          end
        base_count[index]++;
      end
    endfunction

    function void fold_all(longint edge_time);
      for (int i = 0; i < NUM_ENTRIES; i++)
        fold_before(i, edge_time);
    endfunction

    // Register value after the first `count` results
    function void value_after(int index, int count, output reg_value_t value,
                              output logic [31:0] known);
      value = base_data[index];
      known = base_known[index];
      for (int j = 0; j < count - base_count[index]; j++)
        for (int t = 0; t < NUM_THREADS; t++)
          if (results[index][j].mask[t]) begin
            value[32*t +: 32] = results[index][j].data[32*t +: 32];
            known[t] = results[index][j].known[t];
          end
    endfunction

    // Newest value, for directed cases
    function void newest(int quad, int warp, int register, output reg_value_t value,
                         output logic [31:0] known);
      int index;
      index = entry_index(quad, warp, register);
      value_after(index, base_count[index] + results[index].size(), value, known);
    endfunction

    // Check one thread group of one source. candidate_first and
    // candidate_bits carry the prefixes still possible from the source's
    // earlier groups; candidate_first < 0 means none checked yet.
    function bit check_group(int quad, int warp, int register, longint accept_edge, int group,
                             logic [255:0] data, ref int candidate_first,
                             ref logic [31:0] candidate_bits, output string message);
      int index;
      int first;
      int last;
      logic [31:0] bits;
      reg_value_t value;
      logic [31:0] known;
      index = entry_index(quad, warp, register);
      first = base_count[index];
      last = base_count[index];
      for (int j = 0; j < results[index].size(); j++) begin
        if (results[index][j].edge_time <= accept_edge - RAW_EDGES)
          first = base_count[index] + j + 1;
        if (results[index][j].edge_time <= accept_edge + WAR_EDGES)
          last = base_count[index] + j + 1;
      end
      if (candidate_first < 0) begin
        candidate_first = first;
        candidate_bits = '0;
        for (int k = first; k <= last && k - first < 32; k++)
          candidate_bits[k - first] = 1'b1;
      end
      bits = '0;
      for (int n = 0; n < 32; n++) begin
        bit match;
        if (!candidate_bits[n])
          continue;
        if (candidate_first + n < base_count[index]) begin
          candidate_bits[n] = 1'b0;
          continue;
        end
        value_after(index, candidate_first + n, value, known);
        match = 1;
        for (int l = 0; l < 8; l++) begin
          int t;
          t = 8 * group + l;
          if (known[t] && data[32*l +: 32] !== value[32*t +: 32])
            match = 0;
        end
        bits[n] = match;
      end
      if (bits != '0) begin
        candidate_bits = bits;
        message = "";
        return 1;
      end
      message = $sformatf("q%0d w%0d r%0d group %0d accepted at edge %0d: read %h;", quad, warp,
                          register, group, accept_edge, data);
      for (int n = 0; n < 32; n++)
        if (candidate_bits[n] && candidate_first + n >= base_count[index]) begin
          value_after(index, candidate_first + n, value, known);
          message = {message, $sformatf(" after %0d results %h (known %b)", candidate_first + n,
                                        value[256*group +: 256], known[8*group +: 8])};
        end
      return 0;
    endfunction
  endclass

endpackage
