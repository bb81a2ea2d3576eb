// Bench state shared by the engines and the tests

  typedef struct {
    int id;
    bit unit;
    logic [7:0] opcode;
    logic [3:0] warp;
    logic [4:0] dst;
    logic [4:0] src0;
    logic [4:0] src1;
    logic [4:0] src2;
    logic [2:0] src_en;
    logic [2:0] reuse;
    logic [31:0] mask;
    longint earliest;
    bit keep;
  } op_t;

  class pending_op;
    op_t op;
    longint accept_edge;
    int next_group;
    longint last_beat_edge;
    longint first_beat_edge;
    int candidate_first[3];
    logic [31:0] candidate_bits[3];
    reg_value_t captured[3];
    reg_value_t result_data;
    bit late_reported;

    function new(op_t op_in, longint edge_in);
      op = op_in;
      accept_edge = edge_in;
      next_group = 0;
      last_beat_edge = 0;
      first_beat_edge = 0;
      late_reported = 0;
      for (int s = 0; s < 3; s++) begin
        candidate_first[s] = -1;
        candidate_bits[s] = '0;
        captured[s] = '0;
      end
      result_data = '0;
    endfunction
  endclass

  // one beat of an ALU result, and the whole result on its last beat
  typedef struct {
    longint due;
    logic [3:0] warp;
    logic [4:0] dst;
    logic [1:0] group;
    logic [7:0] mask;
    logic [255:0] data;
    bit last;
    logic [31:0] full_mask;
    reg_value_t full_data;
  } alu_beat_t;

  // a whole SFU result or load, sent as four beats
  typedef struct {
    int quad;
    logic [3:0] warp;
    logic [4:0] dst;
    logic [31:0] mask;
    reg_value_t data;
    longint ready_edge;
    bit tracked;
  } word_t;

  localparam int SOURCE_ALU = 0;
  localparam int SOURCE_SFU = 1;
  localparam int SOURCE_LOAD = 2;

  // reference model and errors
  register_history history;
  int errors;
  int case_mark;
  string case_name;
  string test_name;

  // Random numbers, repeatable in every simulator. The ring side draws from a
  // stream of its own, because the ring engine can run in the same time step
  // as the core engine, in an order that the simulator chooses.
  longint unsigned rng_state;
  longint unsigned ring_rng_state;

  function automatic longint unsigned xorshift(longint unsigned state);
    state = state ^ (state >> 12);
    state = state ^ (state << 25);
    return state ^ (state >> 27);
  endfunction

  function automatic int unsigned rnd();
    rng_state = xorshift(rng_state);
    return 32'((rng_state * 64'h2545_F491_4F6C_DD1D) >> 32);
  endfunction

  function automatic int unsigned ring_rnd();
    ring_rng_state = xorshift(ring_rng_state);
    return 32'((ring_rng_state * 64'h2545_F491_4F6C_DD1D) >> 32);
  endfunction

  function automatic int range(int low, int high);
    return low + int'(rnd() % (high - low + 1));
  endfunction

  function automatic int ring_range(int low, int high);
    return low + int'(ring_rnd() % (high - low + 1));
  endfunction

  function automatic bit ring_chance(int percent);
    return int'(ring_rnd() % 100) < percent;
  endfunction

  function automatic bit chance(int percent);
    return int'(rnd() % 100) < percent;
  endfunction

  function automatic logic [255:0] random_beat();
    logic [255:0] value;
    for (int i = 0; i < 8; i++)
      value[32*i +: 32] = rnd();
    return value;
  endfunction

  function automatic reg_value_t random_register();
    reg_value_t value;
    for (int i = 0; i < 32; i++)
      value[32*i +: 32] = rnd();
    return value;
  endfunction

  function automatic logic [31:0] random_mask(int full_percent);
    int kind;
    if (chance(full_percent))
      return 32'hFFFF_FFFF;
    kind = range(0, 5);
    case (kind)
      0: return 32'h0000_0000;
      1: return 32'h0000_FFFF;
      2: return 32'hFFFF_0000;
      3: return 32'hFFFF_FF00;
      default: return rnd();
    endcase
  endfunction

  // error reporting
  bit trace_on;
  longint now_edge;
  longint ring_now_edge;

  function void fail(string message);
    errors++;
    if (errors <= 40)
      $display("ERROR t=%0.3f ns edge %0d: %s", $realtime, now_edge, message);
  endfunction

  function automatic void case_begin(string name);
    case_name = name;
    case_mark = errors;
  endfunction

  function automatic void case_end();
    $display("CASE %s %s", case_name, errors == case_mark ? "PASS" : "FAIL");
  endfunction

  // ops
  int next_op_id;

  function automatic op_t make_op(bit unit, logic [7:0] opcode, int warp, int dst, int src0,
                                  int src1, int src2, logic [2:0] src_en, logic [31:0] mask);
    op_t op;
    op.id = next_op_id++;
    op.unit = unit;
    op.opcode = opcode;
    op.warp = warp[3:0];
    op.dst = dst[4:0];
    op.src0 = src0[4:0];
    op.src1 = src1[4:0];
    op.src2 = src2[4:0];
    op.src_en = src_en;
    op.reuse = 3'b000;
    op.mask = mask;
    op.earliest = 0;
    op.keep = 0;
    return op;
  endfunction

  // scheduler queues and expected operand beats, per quadrant
  op_t sched_queue [4][$];
  op_t offered [4];
  bit offering [4];
  bit offer_taken [4];
  longint last_alu_accept [4];
  pending_op alu_expect [4][$];
  pending_op sfu_expect [4][$];
  longint accepted_at [int];
  pending_op finished [int];

  // ALU pipe model
  int alu_latency;
  alu_beat_t alu_returns [4][$];
  alu_beat_t alu_injects [4][$];

  // SFU pipe model
  int sfu_ready_percent;
  bit sfu_req_hold;
  int sfu_latency_min;
  int sfu_latency_max;
  int sfu_gap_percent;
  bit sfu_rsp_hold;
  bit sfu_req_busy;
  int sfu_req_quad;
  bit sfu_req_offered_last;
  logic [28:0] sfu_req_ctrl_last;
  logic [255:0] sfu_req_data_last;
  word_t sfu_returns [$];
  word_t sfu_current [4];
  int sfu_current_group [4];
  bit sfu_sending;
  int sfu_sending_quad;

  // memory pipe model
  word_t load_queue [4][$];
  word_t load_current [4];
  int load_current_group [4];
  int load_gap_percent;
  bit load_sending;
  int load_sending_quad;

  // Staging slots that loads and SFU results hold, per quadrant, with the
  // edge by which each counts as free again. A slot stays open-ended until
  // the last beat of its register.
  typedef struct {
    int index;
    longint free_edge;
  } held_slot_t;

  localparam int SLOT_LOAD = 0;
  localparam int SLOT_SFU = 1;
  localparam longint SLOT_OPEN = 64'h7FFF_FFFF_FFFF_FFFF;

  held_slot_t held_slots [2][4][$];
  bit sfu_offered_last;
  bit [1:0] slot_late_reported;

  // registers that each source may write, to keep results of two sources
  // for one register at least four edges apart
  int pending_writes [3][NUM_ENTRIES];
  longint last_landing [NUM_ENTRIES];
  int last_landing_source [NUM_ENTRIES];
  logic [31:0] last_landing_mask [NUM_ENTRIES];

  // ring-visible counters and control, as the bench sees them
  longint issue_count [4];
  longint sfu_started;
  longint sfu_finished;
  logic [31:0] ctrl_value;
  bit ctrl_write_pending;
  bit ctrl_uncertain;
  logic [31:0] ctrl_alternative;
  int reset_epoch;
  longint fold_limit;

  // traffic generators
  int gen_op_percent [4];
  int gen_sfu_percent;
  int gen_load_percent;
  int gen_full_mask_percent;
  int gen_warps;
  int gen_three_even_percent;
  int gen_three_source_percent;
  bit gen_odd_group;
  bit gen_reuse;
  bit gen_enable;

  // core reset control, applied by the engine at a falling edge
  longint reset_assert_edge;
  longint reset_release_edge;
  longint reset_started_edge;
  longint reset_ended_edge;
  bit reset_acted;
  bit [5:0] ready_seen;
  bit quiet_since_release;
  bit [4:0] open_since_release;
  realtime core_reset_low_since;
  realtime core_reset_released_at;

  // counts for the workload figures
  longint alu_accepts;
  longint sfu_accepts;
  longint last_write_edge;

  // Each engine toggles its bit at the end of its pass. These are bits and not
  // events because Verilator resumes an @ on an event at once when the event
  // fired at any earlier time and the process waited on something else since.
  bit engine_done;
  bit ring_done;
