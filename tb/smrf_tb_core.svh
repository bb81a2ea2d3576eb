// Core-clock engine: schedulers, ALU, SFU and memory pipes, operand checks

  // write ordering between sources

  function automatic bit write_allowed(int source, int index, longint edge_now);
    for (int s = 0; s < 3; s++)
      if (s != source && pending_writes[s][index] != 0)
        return 0;
    if (last_landing_source[index] != source && edge_now - last_landing[index] < 6)
      return 0;
    return 1;
  endfunction

  function automatic void claim_write(int source, int index);
    pending_writes[source][index]++;
  endfunction

  function automatic void land_write(int source, int quad, int warp, int register, longint edge_now,
                                     logic [31:0] mask, reg_value_t data);
    int index;
    index = entry_index(quad, warp, register);
    history.add_result(quad, warp, register, edge_now, mask, data);

    // Results of two sources fewer than four cycles apart take effect in
    // either order, so the threads that both write are left unjudged.
    if (last_landing_source[index] != source && edge_now - last_landing[index] < 4 &&
        (mask & last_landing_mask[index]) != '0)
      history.add_unknown(quad, warp, register, edge_now, mask & last_landing_mask[index]);
    history.fold_before(index, fold_limit);

    // an older staged word of the register is written together with this one
    for (int kind = 0; kind < 2; kind++)
      for (int i = 0; i < held_slots[kind][quad].size(); i++)
        if (held_slots[kind][quad][i].index == index && held_slots[kind][quad][i].free_edge != SLOT_OPEN &&
            held_slots[kind][quad][i].free_edge >= edge_now &&
            held_slots[kind][quad][i].free_edge < edge_now + SLOT_MERGE_EDGES)
          held_slots[kind][quad][i].free_edge = edge_now + SLOT_MERGE_EDGES;
    if (pending_writes[source][index] > 0)
      pending_writes[source][index]--;
    last_landing[index] = edge_now;
    last_landing_source[index] = source;
    last_landing_mask[index] = mask;
    last_write_edge = edge_now;
  endfunction

  // staging slot return

  function automatic void take_slot(int kind, int quad, int index);
    held_slot_t slot;
    slot.index = index;
    slot.free_edge = SLOT_OPEN;
    held_slots[kind][quad].push_back(slot);
  endfunction

  function automatic void complete_slot(int kind, int quad, logic [31:0] mask, longint edge_now);
    for (int i = 0; i < held_slots[kind][quad].size(); i++)
      if (held_slots[kind][quad][i].free_edge == SLOT_OPEN) begin
        held_slots[kind][quad][i].free_edge = edge_now + (mask == '1 ? SLOT_EDGES : SLOT_MERGE_EDGES);
        return;
      end
  endfunction

  // The readies seen here were registered at the previous edge, so a slot
  // free by edge E counts from the pass before edge E + 1. sfu_rsp_ready is
  // judged only while a beat is offered, as the SFU partition's root may be
  // closed otherwise.
  function automatic void check_slot_returns(longint edge_now);
    bit [1:0] room;
    bit [1:0] judged;
    string name [2];
    name = '{"mem_ld_ready", "sfu_rsp_ready"};
    room = 2'b11;
    for (int kind = 0; kind < 2; kind++)
      for (int q = 0; q < 4; q++) begin
        for (int i = held_slots[kind][q].size() - 1; i >= 0; i--)
          if (held_slots[kind][q][i].free_edge < edge_now)
            held_slots[kind][q].delete(i);
        if (held_slots[kind][q].size() >= 2)
          room[kind] = 0;
      end
    if (rst_n !== 1'b1 || !reset_acted || edge_now - reset_ended_edge <= 16)
      return;
    judged = {sfu_offered_last, 1'b1};
    for (int kind = 0; kind < 2; kind++) begin
      bit ready;
      ready = (kind == SLOT_LOAD) ? mem_ld_ready === 1'b1 : sfu_rsp_ready === 1'b1;
      if (ready || !room[kind] || !judged[kind]) begin
        slot_late_reported[kind] = 0;
      end else if (!slot_late_reported[kind]) begin
        fail($sformatf("%s low after edge %0d, when every quadrant has a slot free by the slot return bound",
                       name[kind], edge_now - 1));
        slot_late_reported[kind] = 1;
      end
    end
  endfunction

  // core reset

  function automatic void drop_core_state(longint edge_now);
    for (int q = 0; q < 4; q++) begin
      sched_queue[q].delete();
      offering[q] = 0;
      offer_taken[q] = 0;
      alu_expect[q].delete();
      sfu_expect[q].delete();
      alu_returns[q].delete();
      load_queue[q].delete();
      load_current_group[q] = -1;
      sfu_current_group[q] = -1;
      issue_count[q] = 0;
      last_alu_accept[q] = -100;
    end
    sfu_returns.delete();
    for (int kind = 0; kind < 2; kind++)
      for (int q = 0; q < 4; q++)
        held_slots[kind][q].delete();
    sfu_req_busy = 0;
    sfu_req_offered_last = 0;
    sfu_sending = 0;
    load_sending = 0;
    sfu_started = 0;
    sfu_finished = 0;
    ctrl_value = CTRL_RESET;
    for (int s = 0; s < 3; s++)
      for (int i = 0; i < NUM_ENTRIES; i++)
        pending_writes[s][i] = 0;
    history.forget_after(edge_now - 16);
    reset_epoch++;
  endfunction

  function automatic void apply_core_reset(longint edge_now);
    if (edge_now == reset_assert_edge) begin
      rst_n = 1'b0;
      reset_started_edge = edge_now;
      core_reset_low_since = $realtime;
      drop_core_state(edge_now);
    end
    if (edge_now == reset_release_edge) begin
      rst_n = 1'b1;
      reset_ended_edge = edge_now;
      ready_seen = '0;
      quiet_since_release = 1;
      open_since_release = '0;
      core_reset_released_at = $realtime;
    end
  endfunction

  // Roots after a core reset. rst_n rises before edge R (reset_ended_edge);
  // the synchronizer releases on the second edge (R + 1) and the fan-out
  // registers release every partition at the next (R + 2). Each root is then
  // forced open for 4 cycles and closes only after 4 more idle cycles
  // (specification, Resets and Gating rules), so no root closes before edge
  // R + 10. op_ready and sfu_rsp_ready are ANDed with the root state, so while
  // nothing has been offered since the release and gating is on, a ready that
  // has risen stays high until the cycle before edge R + 11 at least.
  function automatic void check_roots_after_release(longint edge_now);
    bit [4:0] ready;
    string name;
    if (op_valid != '0 || mem_ld_valid || sfu_rsp_valid || !ctrl_value[4])
      quiet_since_release = 0;
    if (!quiet_since_release || edge_now - reset_ended_edge > 10)
      return;
    for (int q = 0; q < 4; q++)
      ready[q] = op_ready[q] === 1'b1;
    ready[4] = sfu_rsp_ready === 1'b1;
    for (int i = 0; i < 5; i++) begin
      name = (i == 4) ? "sfu_rsp_ready" : $sformatf("sched%0d_op_ready", i);
      if (open_since_release[i] && !ready[i]) begin
        fail($sformatf("%s fell after edge %0d with nothing offered since rst_n rose before edge %0d: its root may close at edge %0d at the earliest",
                       name, edge_now - 1, reset_ended_edge, reset_ended_edge + 10));
        open_since_release[i] = 1'b0;
      end else if (ready[i])
        open_since_release[i] = 1'b1;
    end
  endfunction

  // Readies and valids while rst_n is low. The reset reaches the partitions
  // through a synchronizer and a registered fan-out, so outputs are judged
  // from the fourth edge of the reset on.
  function automatic void check_reset_outputs(longint edge_now);
    if (rst_n !== 1'b1) begin
      if (edge_now - reset_started_edge >= 4) begin
        reset_acted = 1;
        for (int q = 0; q < 4; q++) begin
          if (op_ready[q] !== 1'b0)
            fail($sformatf("sched%0d_op_ready is %b during rst_n", q, op_ready[q]));
          if (opd_valid[q] !== 1'b0)
            fail($sformatf("alu%0d_opd_valid is %b during rst_n", q, opd_valid[q]));
        end
        if (sfu_rsp_ready !== 1'b0)
          fail($sformatf("sfu_rsp_ready is %b during rst_n", sfu_rsp_ready));
        if (mem_ld_ready !== 1'b0)
          fail($sformatf("mem_ld_ready is %b during rst_n", mem_ld_ready));
        if (sfu_req_valid !== 1'b0)
          fail($sformatf("sfu_req_valid is %b during rst_n", sfu_req_valid));
      end
      return;
    end
    if (!reset_acted)
      return;
    for (int q = 0; q < 4; q++)
      if ($isunknown(op_ready[q]) || $isunknown(opd_valid[q]))
        fail($sformatf("quadrant %0d op_ready or opd_valid unknown", q));
    if ($isunknown(sfu_req_valid) || $isunknown(sfu_rsp_ready) || $isunknown(mem_ld_ready))
      fail("sfu_req_valid, sfu_rsp_ready or mem_ld_ready unknown");
    check_roots_after_release(edge_now);
    if (edge_now - reset_ended_edge <= 16) begin
      for (int q = 0; q < 4; q++)
        if (op_ready[q] === 1'b1)
          ready_seen[q] = 1'b1;
      if (sfu_rsp_ready === 1'b1)
        ready_seen[4] = 1'b1;
      if (mem_ld_ready === 1'b1)
        ready_seen[5] = 1'b1;
    end else if (edge_now - reset_ended_edge == 17) begin
      if (ready_seen != 6'h3F)
        fail($sformatf("readies seen high within 16 cycles after rst_n: %b (mem, sfu, op3..op0)",
                       ready_seen));
    end
  endfunction

  // ALU operand beats

  function automatic void push_alu_result(int quad, pending_op p, int group, longint edge_now);
    alu_beat_t beat;
    logic [255:0] a;
    logic [255:0] b;
    logic [255:0] c;
    a = p.captured[0][256*group +: 256];
    b = p.captured[1][256*group +: 256];
    c = p.captured[2][256*group +: 256];
    for (int l = 0; l < 8; l++)
      beat.data[32*l +: 32] = alu_function(p.op.opcode, a[32*l +: 32], b[32*l +: 32], c[32*l +: 32]);
    p.result_data[256*group +: 256] = beat.data;
    beat.due = edge_now + alu_latency;
    beat.warp = p.op.warp;
    beat.dst = p.op.dst;
    beat.group = group[1:0];
    beat.mask = p.op.mask[8*group +: 8];
    beat.last = (group == 3);
    beat.full_mask = p.op.mask;
    beat.full_data = p.result_data;
    alu_returns[quad].push_back(beat);
  endfunction

  function automatic void observe_alu(longint edge_now);
    for (int q = 0; q < 4; q++) begin
      pending_op p;
      int g;
      logic [26:0] expected_ctrl;
      logic [255:0] data;
      if (rst_n !== 1'b1)
        continue;
      p = null;
      if (alu_expect[q].size() > 0)
        p = alu_expect[q][0];
      if (opd_valid[q] !== 1'b1) begin
        if (p != null && p.next_group > 0)
          fail($sformatf("alu%0d: op %0d group %0d not on the cycle after group %0d", q, p.op.id,
                         p.next_group, p.next_group - 1));
        if (p != null && p.next_group == 0 && edge_now > p.accept_edge + 8 && !p.late_reported) begin
          fail($sformatf("alu%0d: op %0d accepted at edge %0d has no group 0 by edge %0d", q, p.op.id,
                         p.accept_edge, p.accept_edge + 7));
          p.late_reported = 1;
        end
        continue;
      end
      if (p == null) begin
        fail($sformatf("alu%0d: operand beat %h with no op outstanding", q, opd_ctrl[q]));
        continue;
      end
      g = p.next_group;
      expected_ctrl = {p.op.opcode, p.op.warp, p.op.dst, 2'(g), p.op.mask[8*g +: 8]};
      if (opd_ctrl[q] !== expected_ctrl)
        fail($sformatf("alu%0d: op %0d opd_ctrl %h, expected %h", q, p.op.id, opd_ctrl[q], expected_ctrl));
      if (g == 0 && edge_now > p.accept_edge + 8 && !p.late_reported)
        fail($sformatf("alu%0d: op %0d accepted at edge %0d has group 0 in the cycle before edge %0d",
                       q, p.op.id, p.accept_edge, edge_now));
      for (int s = 0; s < 3; s++) begin
        int register;
        string message;
        data = (s == 0) ? opd_a[q] : (s == 1) ? opd_b[q] : opd_c[q];
        register = (s == 0) ? p.op.src0 : (s == 1) ? p.op.src1 : p.op.src2;
        if (p.op.src_en[s]) begin
          int first;
          logic [31:0] bits;
          first = p.candidate_first[s];
          bits = p.candidate_bits[s];
          if (!history.check_group(q, p.op.warp, register, p.accept_edge, g, data, first, bits, message))
            fail($sformatf("alu%0d op %0d source %0d: %s", q, p.op.id, s, message));
          p.candidate_first[s] = first;
          p.candidate_bits[s] = bits;
        end else if (data !== '0) begin
          fail($sformatf("alu%0d op %0d: disabled source %0d reads %h", q, p.op.id, s, data));
        end
        p.captured[s][256*g +: 256] = data;
      end
      if (g == 0)
        p.first_beat_edge = edge_now;
      p.last_beat_edge = edge_now;
      p.next_group++;
      push_alu_result(q, p, g, edge_now);
      if (p.next_group == 4) begin
        void'(alu_expect[q].pop_front());
        finished[p.op.id] = p;
      end
    end
  endfunction

  function automatic void drive_alu_results(longint edge_now);
    for (int q = 0; q < 4; q++) begin
      alu_beat_t beat;
      bit drive;
      drive = 0;
      if (alu_injects[q].size() > 0 && alu_injects[q][0].due <= edge_now) begin
        beat = alu_injects[q].pop_front();
        drive = 1;
      end else if (alu_returns[q].size() > 0 && alu_returns[q][0].due <= edge_now) begin
        beat = alu_returns[q].pop_front();
        drive = 1;
        if (beat.last)
          land_write(SOURCE_ALU, q, beat.warp, beat.dst, edge_now, beat.full_mask, beat.full_data);
      end
      res_valid[q] = drive;
      res_warp[q] = drive ? beat.warp : 4'd0;
      res_dst[q] = drive ? beat.dst : 5'd0;
      res_group[q] = drive ? beat.group : 2'd0;
      res_mask[q] = drive ? beat.mask : 8'd0;
      res_data[q] = drive ? beat.data : '0;
    end
  endfunction

  // SFU operand link

  function automatic void observe_sfu_req(longint edge_now);
    int quad;
    int g;
    pending_op p;
    logic [28:0] expected_ctrl;
    string message;
    sfu_req_ready = (rst_n === 1'b1) && !sfu_req_hold && chance(sfu_ready_percent);
    if (rst_n !== 1'b1) begin
      sfu_req_offered_last = 0;
      return;
    end
    if (sfu_req_offered_last &&
        (sfu_req_valid !== 1'b1 || sfu_req_ctrl !== sfu_req_ctrl_last || sfu_req_data !== sfu_req_data_last))
      fail("sfu_req dropped or changed before it was taken");
    if (sfu_req_busy && sfu_req_valid !== 1'b1)
      fail($sformatf("sfu_req_valid fell between the beats of an op of quadrant %0d", sfu_req_quad));
    sfu_req_offered_last = (sfu_req_valid === 1'b1) && !sfu_req_ready;
    sfu_req_ctrl_last = sfu_req_ctrl;
    sfu_req_data_last = sfu_req_data;
    if (!(sfu_req_valid === 1'b1 && sfu_req_ready))
      return;
    quad = sfu_req_ctrl[28:27];
    g = sfu_req_ctrl[9:8];
    if (sfu_req_busy && quad != sfu_req_quad)
      fail($sformatf("sfu_req from quadrant %0d between the beats of quadrant %0d", quad, sfu_req_quad));
    if (sfu_expect[quad].size() == 0) begin
      fail($sformatf("sfu_req beat %h with no SFU op outstanding", sfu_req_ctrl));
      return;
    end
    p = sfu_expect[quad][0];
    expected_ctrl = {2'(quad), p.op.opcode, p.op.warp, p.op.dst, 2'(p.next_group), p.op.mask[8*p.next_group +: 8]};
    if (sfu_req_ctrl !== expected_ctrl)
      fail($sformatf("sfu_req op %0d ctrl %h, expected %h", p.op.id, sfu_req_ctrl, expected_ctrl));
    g = p.next_group;
    if (p.op.src_en[0]) begin
      int first;
      logic [31:0] bits;
      first = p.candidate_first[0];
      bits = p.candidate_bits[0];
      if (!history.check_group(quad, p.op.warp, p.op.src0, p.accept_edge, g, sfu_req_data, first, bits, message))
        fail($sformatf("sfu_req op %0d: %s", p.op.id, message));
      p.candidate_first[0] = first;
      p.candidate_bits[0] = bits;
    end else if (sfu_req_data !== '0) begin
      fail($sformatf("sfu_req op %0d: disabled source reads %h", p.op.id, sfu_req_data));
    end
    p.captured[0][256*g +: 256] = sfu_req_data;
    if (g == 0) begin
      sfu_req_busy = 1;
      sfu_req_quad = quad;
      sfu_started++;
    end
    p.next_group++;
    if (p.next_group == 4) begin
      word_t word;
      void'(sfu_expect[quad].pop_front());
      sfu_req_busy = 0;
      sfu_finished++;
      finished[p.op.id] = p;
      word.quad = quad;
      word.warp = p.op.warp;
      word.dst = p.op.dst;
      word.mask = p.op.mask;
      for (int t = 0; t < 32; t++)
        word.data[32*t +: 32] = sfu_function(p.op.opcode, p.captured[0][32*t +: 32]);
      word.ready_edge = edge_now + range(sfu_latency_min, sfu_latency_max);
      word.tracked = 1;
      sfu_returns.push_back(word);
    end
  endfunction

  // SFU results, any order across ops, whole registers per quadrant
  bit sfu_taken_last;

  function automatic void drive_sfu_results(longint edge_now);
    int q;
    int g;
    bit taken;
    if (rst_n !== 1'b1) begin
      sfu_sending = 0;
      sfu_rsp_valid = 0;
      sfu_taken_last = 0;
      sfu_offered_last = 0;
      return;
    end
    if (!(sfu_sending && !sfu_taken_last)) begin
      int candidates [$];
      sfu_sending = 0;
      for (int c = 0; c < 4; c++) begin
        bit ready;
        ready = sfu_current_group[c] >= 0;
        foreach (sfu_returns[i])
          if (sfu_returns[i].quad == c && sfu_returns[i].ready_edge <= edge_now)
            ready = 1;
        if (ready)
          candidates.push_back(c);
      end
      if (candidates.size() > 0 && !sfu_rsp_hold && !chance(sfu_gap_percent)) begin
        q = candidates[range(0, candidates.size() - 1)];
        if (sfu_current_group[q] < 0) begin
          int ready_list [$];
          int pick;
          foreach (sfu_returns[i])
            if (sfu_returns[i].quad == q && sfu_returns[i].ready_edge <= edge_now)
              ready_list.push_back(i);
          pick = ready_list[range(0, ready_list.size() - 1)];
          sfu_current[q] = sfu_returns[pick];
          sfu_returns.delete(pick);
          sfu_current_group[q] = 0;
        end
        sfu_sending = 1;
        sfu_sending_quad = q;
      end
    end
    if (sfu_sending) begin
      q = sfu_sending_quad;
      g = sfu_current_group[q];
      sfu_rsp_valid = 1;
      sfu_rsp_tag = {2'(q), sfu_current[q].warp, sfu_current[q].dst, 2'(g), sfu_current[q].mask[8*g +: 8]};
      sfu_rsp_data = sfu_current[q].data[256*g +: 256];
    end else begin
      sfu_rsp_valid = 0;
    end
    taken = sfu_sending && sfu_rsp_ready === 1'b1;
    sfu_taken_last = taken;
    sfu_offered_last = sfu_sending;
    if (taken) begin
      q = sfu_sending_quad;
      if (sfu_current_group[q] == 0)
        take_slot(SLOT_SFU, q, entry_index(q, sfu_current[q].warp, sfu_current[q].dst));
      sfu_current_group[q]++;
      if (sfu_current_group[q] == 4) begin
        sfu_current_group[q] = -1;
        if (sfu_current[q].tracked)
          land_write(SOURCE_SFU, q, sfu_current[q].warp, sfu_current[q].dst, edge_now, sfu_current[q].mask,
                     sfu_current[q].data);
        complete_slot(SLOT_SFU, q, sfu_current[q].mask, edge_now);
      end
    end
  endfunction

  // load returns, whole registers per quadrant, quadrants interleaved
  bit load_taken_last;

  function automatic void drive_loads(longint edge_now);
    int q;
    int g;
    bit taken;
    if (rst_n !== 1'b1) begin
      load_sending = 0;
      mem_ld_valid = 0;
      load_taken_last = 0;
      return;
    end
    if (!(load_sending && !load_taken_last)) begin
      int candidates [$];
      load_sending = 0;
      for (int c = 0; c < 4; c++)
        if (load_current_group[c] >= 0 ||
            (load_queue[c].size() > 0 && load_queue[c][0].ready_edge <= edge_now))
          candidates.push_back(c);
      if (candidates.size() > 0 && !chance(load_gap_percent)) begin
        q = candidates[range(0, candidates.size() - 1)];
        if (load_current_group[q] < 0) begin
          load_current[q] = load_queue[q].pop_front();
          load_current_group[q] = 0;
        end
        load_sending = 1;
        load_sending_quad = q;
      end
    end
    if (load_sending) begin
      q = load_sending_quad;
      g = load_current_group[q];
      mem_ld_valid = 1;
      mem_ld_tag = {2'(q), load_current[q].warp, load_current[q].dst, 2'(g), load_current[q].mask[8*g +: 8]};
      mem_ld_data = load_current[q].data[256*g +: 256];
    end else begin
      mem_ld_valid = 0;
    end
    taken = load_sending && mem_ld_ready === 1'b1;
    load_taken_last = taken;
    if (taken) begin
      q = load_sending_quad;
      if (load_current_group[q] == 0)
        take_slot(SLOT_LOAD, q, entry_index(q, load_current[q].warp, load_current[q].dst));
      load_current_group[q]++;
      if (load_current_group[q] == 4) begin
        load_current_group[q] = -1;
        land_write(SOURCE_LOAD, q, load_current[q].warp, load_current[q].dst, edge_now, load_current[q].mask,
                   load_current[q].data);
        complete_slot(SLOT_LOAD, q, load_current[q].mask, edge_now);
      end
    end
  endfunction

  // schedulers
  bit sched_in_order;
  longint ctrl_written_edge;

  function automatic void accept_op(int quad, longint edge_now);
    pending_op p;
    p = new(offered[quad], edge_now);
    if (trace_on)
      $display("TRACE edge %0d q%0d accepts op %0d unit %0d w%0d r%0d mask %h", edge_now, quad, offered[quad].id,
               offered[quad].unit, offered[quad].warp, offered[quad].dst, offered[quad].mask);
    accepted_at[offered[quad].id] = edge_now;
    issue_count[quad]++;
    if (offered[quad].unit) begin
      sfu_expect[quad].push_back(p);
      sfu_accepts++;
    end else begin
      alu_expect[quad].push_back(p);
      last_alu_accept[quad] = edge_now;
      alu_accepts++;
    end
  endfunction

  function automatic bit op_eligible(int quad, op_t op, longint edge_now);
    if (op.earliest > edge_now)
      return 0;
    return op.unit || edge_now >= last_alu_accept[quad] + 4;
  endfunction

  function automatic void drive_schedulers(longint edge_now);
    for (int q = 0; q < 4; q++) begin
      if (offering[q] && offer_taken[q])
        offering[q] = 0;
      if (rst_n !== 1'b1) begin
        offering[q] = 0;
        offer_taken[q] = 0;
        op_valid[q] = 0;
        continue;
      end
      if (!offering[q]) begin
        int limit;
        limit = sched_in_order ? 1 : 4;
        for (int i = 0; i < sched_queue[q].size() && i < limit; i++)
          if (op_eligible(q, sched_queue[q][i], edge_now)) begin
            offered[q] = sched_queue[q][i];
            sched_queue[q].delete(i);
            offering[q] = 1;
            break;
          end
      end
      op_valid[q] = offering[q];
      if (offering[q]) begin
        op_unit[q] = offered[q].unit;
        op_opcode[q] = offered[q].opcode;
        op_warp[q] = offered[q].warp;
        op_dst[q] = offered[q].dst;
        op_src0[q] = offered[q].src0;
        op_src1[q] = offered[q].src1;
        op_src2[q] = offered[q].src2;
        op_src_en[q] = offered[q].src_en;
        op_reuse[q] = offered[q].reuse;
        op_mask[q] = offered[q].mask;
      end
      if (!ctrl_value[q] && !ctrl_write_pending && !(ctrl_uncertain && ctrl_alternative[q]) &&
          edge_now > ctrl_written_edge + 4 && op_ready[q] === 1'b1)
        fail($sformatf("sched%0d_op_ready high while the quadrant is disabled in CTRL", q));
      offer_taken[q] = offering[q] && op_ready[q] === 1'b1;
      if (offer_taken[q])
        accept_op(q, edge_now);
    end
  endfunction

  // random traffic

  function automatic logic [7:0] random_alu_opcode();
    case (range(0, 7))
      0: return OP_ADD;
      1: return OP_XOR;
      2: return OP_FMA;
      3: return OP_SUB;
      4: return OP_MOV;
      5: return OP_ANDOR;
      6: return 8'h80 | 8'(rnd());
      default: return 8'(range(6, 127));
    endcase
  endfunction

  // With gen_odd_group the sources that share a bank group are odd.
  function automatic int random_source(bit even);
    return even ? 2 * range(0, 15) + int'(gen_odd_group) : range(0, 31);
  endfunction

  function automatic bit random_op(int quad, longint edge_now, bit unit, output op_t op);
    int warp;
    int dst;
    bit found;
    bit even;
    int source;
    logic [7:0] opcode;
    int src0;
    int src1;
    int src2;
    logic [2:0] src_en;
    logic [31:0] mask;
    source = unit ? SOURCE_SFU : SOURCE_ALU;
    warp = range(0, gen_warps - 1);
    found = 0;
    even = chance(gen_three_even_percent);
    for (int i = 0; i < 8 && !found; i++) begin
      dst = random_source(even);
      found = write_allowed(source, entry_index(quad, warp, dst), edge_now);
    end
    if (!found)
      return 0;
    // one draw per statement, as the order of a call's arguments is the simulator's choice
    opcode = unit ? 8'(rnd()) : random_alu_opcode();
    src0 = random_source(even);
    if (!unit) begin
      src1 = random_source(even);
      src2 = random_source(even);
      src_en = chance(gen_three_source_percent) ? 3'b111 : 3'(rnd());
    end
    mask = random_mask(gen_full_mask_percent);
    if (unit)
      op = make_op(1, opcode, warp, dst, src0, 0, 0, 3'b001, mask);
    else
      op = make_op(0, opcode, warp, dst, src0, src1, src2, src_en, mask);
    if (gen_reuse)
      op.reuse = 3'(rnd());
    claim_write(source, entry_index(quad, warp, dst));
    return 1;
  endfunction

  function automatic bit random_load(longint edge_now, output word_t word);
    bit found;
    int quad;
    int warp;
    int dst;
    found = 0;
    quad = range(0, 3);
    for (int i = 0; i < 8 && !found; i++) begin
      warp = range(0, gen_warps - 1);
      dst = range(0, 31);
      found = write_allowed(SOURCE_LOAD, entry_index(quad, warp, dst), edge_now);
    end
    if (!found)
      return 0;
    word.quad = quad;
    word.warp = warp[3:0];
    word.dst = dst[4:0];
    word.mask = random_mask(gen_full_mask_percent);
    word.data = random_register();
    word.ready_edge = 0;
    word.tracked = 1;
    claim_write(SOURCE_LOAD, entry_index(quad, warp, dst));
    return 1;
  endfunction

  function automatic void generate_traffic(longint edge_now);
    op_t op;
    word_t word;
    if (!gen_enable || rst_n !== 1'b1)
      return;
    for (int q = 0; q < 4; q++)
      if (sched_queue[q].size() < 2 && chance(gen_op_percent[q]))
        if (random_op(q, edge_now, chance(gen_sfu_percent), op))
          sched_queue[q].push_back(op);
    if (chance(gen_load_percent) && random_load(edge_now, word))
      if (load_queue[word.quad].size() < 4)
        load_queue[word.quad].push_back(word);
      else
        pending_writes[SOURCE_LOAD][entry_index(word.quad, word.warp, word.dst)]--;
  endfunction

  function automatic void update_fold_limit(longint edge_now);
    longint oldest;
    oldest = edge_now;
    for (int q = 0; q < 4; q++) begin
      if (alu_expect[q].size() > 0 && alu_expect[q][0].accept_edge < oldest)
        oldest = alu_expect[q][0].accept_edge;
      if (sfu_expect[q].size() > 0 && sfu_expect[q][0].accept_edge < oldest)
        oldest = sfu_expect[q][0].accept_edge;
    end
    fold_limit = oldest - RAW_EDGES - 1;
  endfunction

  // the engine
  longint core_edge;
  longint max_edges;

  always @(posedge clk)
    core_edge <= core_edge + 1;

  always @(negedge clk) begin : core_engine
    longint edge_now;
    edge_now = core_edge + 1;
    now_edge = edge_now;
    apply_core_reset(edge_now);
    check_reset_outputs(edge_now);
    check_slot_returns(edge_now);
    update_fold_limit(edge_now);
    observe_alu(edge_now);
    observe_sfu_req(edge_now);
    drive_alu_results(edge_now);
    drive_sfu_results(edge_now);
    drive_loads(edge_now);
    drive_schedulers(edge_now);
    generate_traffic(edge_now);
    if (edge_now > max_edges) begin
      fail($sformatf("watchdog: run passed %0d cycles", max_edges));
      $display("BENCH FAIL %s: %0d errors", test_name, errors);
      $finish;
    end
    engine_done = !engine_done;
  end
