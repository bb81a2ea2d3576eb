// Runs and directed cases

  // Methods of a class are compiled one by one, where the simulator would
  // otherwise inline every task into one process and one huge function.
  class smrf_runs;

    // waiting helpers for the tests

    // Test code resumes after the core engine, also when it waits for the ring,
    // so that it runs in the same order in every simulator.
    task wait_ring_edge();
      @(ring_done);
      @(engine_done);
    endtask

    task wait_edges(int count);
      repeat (count) @(engine_done);
    endtask

    task wait_until_edge(longint target);
      while (now_edge < target)
        @(engine_done);
    endtask

    task push_op(int quad, op_t op);
      sched_queue[quad].push_back(op);
    endtask

    task wait_accepted(int id, output longint edge_accepted);
      while (!accepted_at.exists(id))
        @(engine_done);
      edge_accepted = accepted_at[id];
    endtask

    task wait_finished(int id);
      while (!finished.exists(id))
        @(engine_done);
    endtask

    function bit core_idle();
      for (int q = 0; q < 4; q++) begin
        if (sched_queue[q].size() > 0 || offering[q] || alu_expect[q].size() > 0 || sfu_expect[q].size() > 0)
          return 0;
        if (alu_returns[q].size() > 0 || alu_injects[q].size() > 0 || load_queue[q].size() > 0)
          return 0;
        if (load_current_group[q] >= 0 || sfu_current_group[q] >= 0)
          return 0;
      end
      return sfu_returns.size() == 0;
    endfunction

    task drain_core(int limit);
      longint start;
      start = now_edge;
      while (!core_idle()) begin
        if (now_edge - start > limit) begin
          fail($sformatf("traffic did not drain in %0d cycles", limit));
          for (int q = 0; q < 4; q++)
            $display("  q%0d: queue %0d offering %0d alu %0d sfu %0d returns %0d loads %0d", q,
                     sched_queue[q].size(), offering[q], alu_expect[q].size(), sfu_expect[q].size(),
                     alu_returns[q].size(), load_queue[q].size());
          $display("  SFU results waiting %0d, in progress %0d %0d %0d %0d, loads in progress %0d %0d %0d %0d",
                   sfu_returns.size(), sfu_current_group[0], sfu_current_group[1], sfu_current_group[2],
                   sfu_current_group[3], load_current_group[0], load_current_group[1], load_current_group[2],
                   load_current_group[3]);
          return;
        end
        @(engine_done);
      end
    endtask

    task load_register(int quad, int warp, int register, logic [31:0] mask, reg_value_t data);
      word_t word;
      word.quad = quad;
      word.warp = warp[3:0];
      word.dst = register[4:0];
      word.mask = mask;
      word.data = data;
      word.ready_edge = 0;
      word.tracked = 1;
      claim_write(SOURCE_LOAD, entry_index(quad, warp, register));
      load_queue[quad].push_back(word);
    endtask

    // Write every register of the first warps of every quadrant, so that the
    // operands read later are defined.
    task preload(int warps);
      for (int w = 0; w < warps; w++)
        for (int r = 0; r < 32; r++)
          for (int q = 0; q < 4; q++)
            load_register(q, w, r, 32'hFFFF_FFFF, random_register());
      drain_core(200 * warps * 32);
    endtask


    // helpers for the tests

    function ring_item ring_make(bit local_access, ring_packet_t packet);
      ring_item item;
      item = new();
      item.id = ring_next_id++;
      item.sent = packet;
      item.local_access = local_access;
      item.done = 0;
      item.lost = 0;
      item.delayed = 0;
      return item;
    endfunction

    function ring_packet_t ring_request(int hops, bit write, logic [5:0] address, logic [31:0] data);
      ring_packet_t packet;
      packet.hops = 6'(hops);
      packet.response = 1'b0;
      packet.write = write;
      packet.status = 2'd0;
      packet.address = address;
      packet.data = data;
      return packet;
    endfunction

    // an access to this node; returns when its response has left
    task ring_access(bit write, logic [5:0] address, logic [31:0] data, output logic [1:0] status,
                               output logic [31:0] value, output bit lost);
      ring_item item;
      item = ring_make(1, ring_request(0, write, address, data));
      ring_send_queue.push_back(item);
      while (!item.done && !item.lost)
        wait_ring_edge();
      status = item.status;
      value = item.data;
      lost = item.lost;
    endtask

    // Retry while the node answers "not available" outside a reset, as the
    // handshake may still be returning to idle.
    task ring_access_retry(bit write, logic [5:0] address, logic [31:0] data, output logic [1:0] status,
                                     output logic [31:0] value);
      bit lost;
      for (int attempt = 0; attempt < 8; attempt++) begin
        ring_access(write, address, data, status, value, lost);
        if (!lost && status !== RING_NOT_AVAILABLE)
          return;
        repeat (2) wait_ring_edge();
      end
      fail($sformatf("ring access to %h never answered done", address));
    endtask

    task ring_read(logic [5:0] address, output logic [31:0] value);
      logic [1:0] status;
      ring_access_retry(0, address, 32'd0, status, value);
    endtask

    task ring_write(logic [5:0] address, logic [31:0] data);
      logic [1:0] status;
      logic [31:0] value;
      ring_access_retry(1, address, data, status, value);
    endtask

    // a packet for another node, or a response passing through
    task ring_pass(ring_packet_t packet);
      ring_send_queue.push_back(ring_make(!packet.response && packet.hops == 0, packet));
    endtask

    function ring_packet_t random_ring_packet(bit ring_side = 0);
      ring_packet_t packet;
      if (ring_side) begin
        packet[47:32] = 16'(ring_rnd());
        packet[31:0] = ring_rnd();
      end else begin
        packet = 48'(random_beat());
      end
      if (packet.response == 1'b0 && packet.hops == 0)
        packet.hops = 6'(ring_side ? ring_range(1, 63) : range(1, 63));
      return packet;
    endfunction

    task ring_drain(int limit);
      int count;
      count = 0;
      while ((ring_send_queue.size() > 0 || ring_offering || ring_expect.size() > 0) && count < limit) begin
        wait_ring_edge();
        count++;
      end
      if (count >= limit)
        fail("ring traffic did not drain");
    endtask

    // exact counters once the core is quiet
    task check_counters();
      logic [31:0] value;
      for (int q = 0; q < 4; q++) begin
        ring_read(ADDR_ISSUE0 + 6'(q), value);
        if (value !== 32'(issue_count[q]))
          fail($sformatf("ISSUE%0d reads %0d, %0d ops were accepted", q, value, issue_count[q]));
      end
      ring_read(ADDR_SFU_ISSUE, value);
      if (value !== 32'(sfu_finished))
        fail($sformatf("SFU_ISSUE reads %0d, %0d SFU ops were sent", value, sfu_finished));
      ring_read(ADDR_ID, value);
      ring_read(ADDR_CTRL, value);
      if (value !== ctrl_value)
        fail($sformatf("CTRL reads %h, expected %h", value, ctrl_value));
    endtask



    // directed op helpers

    function op_t alu_op(logic [7:0] opcode, int warp, int dst, int src0, int src1, int src2,
                                   logic [2:0] src_en, logic [31:0] mask);
      op_t op;
      op = make_op(0, opcode, warp, dst, src0, src1, src2, src_en, mask);
      op.keep = 1;
      return op;
    endfunction

    function op_t sfu_op(logic [7:0] opcode, int warp, int dst, int src0, logic [31:0] mask);
      op_t op;
      op = make_op(1, opcode, warp, dst, src0, 0, 0, 3'b001, mask);
      op.keep = 1;
      return op;
    endfunction

    task issue(int quad, op_t op, output longint edge_accepted);
      claim_write(op.unit ? SOURCE_SFU : SOURCE_ALU, entry_index(quad, op.warp, op.dst));
      push_op(quad, op);
      wait_accepted(op.id, edge_accepted);
    endtask

    // Read a register through an ALU op with an empty mask, which writes nothing.
    task read_register(int quad, int warp, int register, output reg_value_t value);
      op_t op;
      longint accepted;
      op = alu_op(OP_MOV, warp, register, register, 0, 0, 3'b001, 32'd0);
      issue(quad, op, accepted);
      wait_finished(op.id);
      value = finished[op.id].captured[0];
    endtask

    function reg_value_t splat(logic [31:0] value);
      reg_value_t result;
      for (int t = 0; t < 32; t++)
        result[32*t +: 32] = value;
      return result;
    endfunction

    function reg_value_t merge(reg_value_t old_value, reg_value_t new_value, logic [31:0] mask);
      reg_value_t result;
      for (int t = 0; t < 32; t++)
        result[32*t +: 32] = mask[t] ? new_value[32*t +: 32] : old_value[32*t +: 32];
      return result;
    endfunction

    // Threads that were never written with known data are not judged.
    task expect_register(int quad, int warp, int register, reg_value_t expected, string what);
      reg_value_t value;
      reg_value_t newest;
      logic [31:0] known;
      read_register(quad, warp, register, value);
      history.newest(quad, warp, register, newest, known);
      for (int t = 0; t < 32; t++)
        if (known[t] && value[32*t +: 32] !== expected[32*t +: 32]) begin
          fail($sformatf("%s: q%0d w%0d r%0d reads %h, expected %h (threads known %h)", what, quad, warp, register,
                         value, expected, known));
          break;
        end
    endtask

    task load_and_wait(int quad, int warp, int register, logic [31:0] mask, reg_value_t data);
      load_register(quad, warp, register, mask, data);
      drain_core(200);
    endtask

    function reg_value_t newest_value(int quad, int warp, int register);
      reg_value_t value;
      logic [31:0] known;
      history.newest(quad, warp, register, value, known);
      return value;
    endfunction

    task core_reset(int cycles);
      reset_assert_edge = now_edge + 1;
      reset_release_edge = reset_assert_edge + cycles;
      wait_until_edge(reset_release_edge);
    endtask

    task ring_reset(int cycles);
      ring_reset_assert_edge = ring_now_edge + 1;
      ring_reset_release_edge = ring_reset_assert_edge + cycles;
      while (ring_now_edge < ring_reset_release_edge)
        wait_ring_edge();
    endtask

    // Minimum core reset: 64 clk cycles and at least four ring_clk cycles
    function int core_reset_minimum();
      int cycles;
      cycles = int'($ceil(41.0 / period_ns));
      return cycles > 64 ? cycles : 64;
    endfunction

    task idle(int cycles);
      drain_core(2000);
      wait_edges(cycles);
    endtask

    // background ring traffic
    bit ring_traffic_on;

    task ring_traffic();
      while (ring_traffic_on) begin
        repeat (ring_range(1, 6)) @(ring_done);
        if (ring_send_queue.size() < 3) begin
          if (ring_chance(25))
            ring_send_queue.push_back(ring_make(1, ring_request(0, 0, 6'(ring_range(0, 9)), 32'd0)));
          else
            ring_pass(random_ring_packet(1));
        end
      end
    endtask

    task traffic(int cycles);
      gen_enable = 1;
      wait_edges(cycles);
      gen_enable = 0;
    endtask

    // Once the core has drained, every root must be closed while gating is on,
    // which also shows that no partition holds a word or credit it should not.
    task finish_run();
      gen_enable = 0;
      ring_traffic_on = 0;
      drain_core(4000);
      ring_drain(400);
      check_counters();
      ring_drain(400);
      if (!ctrl_uncertain)
        expect_status(ctrl_value[4] ? 5'h00 : 5'h1F);
    endtask

    // sustained workload

    longint workload_op_count;
    bit workload_on;

    task workload_feeder();
      int sfu_turn;
      sfu_turn = 0;
      while (workload_on) begin
        @(engine_done);
        for (int q = 0; q < 4; q++) begin
          int alu_waiting;
          alu_waiting = 0;
          for (int i = 0; i < sched_queue[q].size(); i++)
            if (!sched_queue[q][i].unit)
              alu_waiting++;
          if (alu_waiting == 0)
            workload_push(q, 0);
        end
        if (now_edge % 4 == 0) begin
          workload_push(sfu_turn, 1);
          sfu_turn = (sfu_turn + 1) % 4;
        end
        if (now_edge % 24 == 0) begin
          word_t word;
          if (random_load(now_edge, word))
            load_queue[word.quad].push_back(word);
        end
      end
    endtask

    task workload_push(int quad, bit unit);
      op_t op;
      if (!random_op(quad, now_edge, unit, op))
        return;
      workload_op_count++;
      op.mask = (workload_op_count % 8 == 7) ? ((rnd() & 32'h7FFF_FFFE) | 32'h0000_0100) : 32'hFFFF_FFFF;
      sched_queue[quad].push_back(op);
    endtask

    task test_workload();
      longint start_edge;
      longint alu_start;
      longint sfu_start;
      int window;
      real alu_percent;
      real sfu_percent;
      alu_latency = 6;
      sfu_latency_min = 8;
      sfu_latency_max = 24;
      gen_full_mask_percent = 100;
      gen_three_even_percent = 25;
      gen_three_source_percent = 100;
      gen_warps = 2;
      preload(2);
      workload_on = 1;
      fork
        workload_feeder();
      join_none
      wait_edges(64);
      window = 1600;
      start_edge = now_edge;
      alu_start = alu_accepts;
      sfu_start = sfu_accepts;
      $display("FIGURE load_start_ns %0.3f", $realtime);
      wait_edges(window);
      $display("FIGURE load_end_ns %0.3f", $realtime);
      alu_percent = 100.0 * real'(alu_accepts - alu_start) / real'(window);
      sfu_percent = 100.0 * real'(sfu_accepts - sfu_start) / (real'(window) / 4.0);
      $display("FIGURE alu_issue_pct %0.1f", alu_percent);
      $display("FIGURE sfu_issue_pct %0.1f", sfu_percent);
      workload_on = 0;
      wait_edges(2);
      for (int q = 0; q < 4; q++)
        for (int i = 0; i < sched_queue[q].size(); i++)
          pending_writes[sched_queue[q][i].unit ? SOURCE_SFU : SOURCE_ALU]
                        [entry_index(q, sched_queue[q][i].warp, sched_queue[q][i].dst)]--;
      for (int q = 0; q < 4; q++)
        sched_queue[q].delete();
      drain_core(4000);
      $display("FIGURE idle_start_ns %0.3f", $realtime);
      wait_edges(64);
      $display("FIGURE idle_end_ns %0.3f", $realtime);
      finish_run();
    endtask

    // random traffic with bank conflicts, masks and back-pressure

    task backpressure_pattern(int cycles);
      for (int i = 0; i < cycles; i += 100) begin
        sfu_req_hold = (i % 300) == 100;
        sfu_rsp_hold = (i % 400) == 200;
        wait_edges(100);
      end
      sfu_req_hold = 0;
      sfu_rsp_hold = 0;
    endtask

    task test_random(int seed, bit backpressure);
      alu_latency = (seed % 2 == 1) ? 2 : 9;
      gen_warps = 3;
      gen_op_percent = '{60, 60, 60, 60};
      gen_sfu_percent = backpressure ? 50 : 30;
      gen_load_percent = 15;
      gen_full_mask_percent = 70;
      gen_three_even_percent = 30;
      gen_reuse = 1;
      if (backpressure) begin
        sfu_ready_percent = 40;
        sfu_latency_min = 4;
        sfu_latency_max = 120;
        sfu_gap_percent = 30;
        load_gap_percent = 30;
        ring_out_ready_percent = 50;
      end
      preload(2);
      ring_traffic_on = 1;
      fork
        ring_traffic();
      join_none
      if (backpressure) begin
        fork
          traffic(2400);
          backpressure_pattern(2400);
        join
      end else begin
        traffic(2400);
      end
      finish_run();
    endtask

    // masked writes from every source

    task test_masks();
      reg_value_t previous;
      reg_value_t after;
      longint accepted;
      op_t op;
      logic [31:0] masks [6];
      masks = '{32'h0000_0000, 32'hFFFF_FFFF, 32'h0000_00FF, 32'h00FF_FF00, 32'hA5A5_5A5A, 32'h8000_0001};
      alu_latency = 3;
      gen_warps = 1;
      preload(1);

      // loads
      foreach (masks[m]) begin
        previous = newest_value(0, 0, 4);
        after = random_register();
        load_and_wait(0, 0, 4, masks[m], after);
        wait_edges(4);
        expect_register(0, 0, 4, merge(previous, after, masks[m]), "masked load");
      end

      // ALU results
      foreach (masks[m]) begin
        previous = newest_value(1, 0, 6);
        op = alu_op(OP_ADD, 0, 6, 1, 2, 0, 3'b011, masks[m]);
        issue(1, op, accepted);
        drain_core(200);
        after = merge(previous, finished[op.id].result_data, masks[m]);
        expect_register(1, 0, 6, after, "masked ALU result");
      end

      // SFU results
      foreach (masks[m]) begin
        previous = newest_value(2, 0, 9);
        op = sfu_op(8'h31, 0, 9, 3, masks[m]);
        issue(2, op, accepted);
        drain_core(400);
        expect_register(2, 0, 9, merge(previous, newest_value(2, 0, 9), 32'hFFFF_FFFF), "masked SFU result");
      end

      // partial writes from different sources in turn, each over the newest value
      for (int i = 0; i < 6; i++) begin
        load_register(3, 0, 12, masks[i], random_register());
        wait_edges(8);
        op = alu_op(OP_XOR, 0, 12, 5, 7, 0, 3'b011, ~masks[(i + 2) % 6]);
        issue(3, op, accepted);
        wait_edges(12);
        op = sfu_op(8'h44, 0, 12, 13, masks[(i + 3) % 6]);
        issue(3, op, accepted);
        drain_core(400);
        expect_register(3, 0, 12, newest_value(3, 0, 12), "partial writes from three sources");
      end

      // an ALU result and a load for one register, fewer than four cycles apart
      for (int offset = -3; offset <= 3; offset++)
        same_register_pair(offset);

      // a newer result over an older partly masked word that is still staged
      for (int q = 0; q < 4; q++)
        for (int older = 0; older < 3; older++)
          for (int newer = 0; newer < 3; newer++)
            for (int gap = 4; gap <= 6; gap++)
              overlapping_pair(q, older, newer, gap);
      empty_mask_pairs();

      // disabled sources read as zero
      for (int en = 0; en < 8; en++) begin
        op = alu_op(OP_FMA, 0, 20, 21, 22, 23, 3'(en), 32'hFFFF_FFFF);
        issue(0, op, accepted);
      end
      drain_core(400);

      // mask-heavy random traffic
      gen_warps = 1;
      gen_op_percent = '{50, 50, 50, 50};
      gen_sfu_percent = 30;
      gen_load_percent = 25;
      gen_full_mask_percent = 20;
      traffic(1200);

      // masks of one thread, from every source
      gen_enable = 0;
      drain_core(4000);
      single_thread_masks();
      close_pairs();
      finish_run();
    endtask

    // A result writes exactly the threads of its mask, also when the mask holds
    // one thread. Every thread alone, in the load staging of every quadrant,
    // and once from the ALU and from the SFU.
    task single_thread_masks();
      reg_value_t previous;
      reg_value_t after;
      logic [31:0] mask;
      longint accepted;
      op_t op;
      for (int q = 0; q < 4; q++)
        for (int t = 0; t < 32; t++) begin
          mask = 32'd1 << t;
          previous = newest_value(q, 0, 10);
          after = random_register();
          load_and_wait(q, 0, 10, mask, after);
          expect_register(q, 0, 10, merge(previous, after, mask), $sformatf("load with thread %0d alone", t));
        end
      for (int t = 0; t < 32; t++) begin
        mask = 32'd1 << t;
        previous = newest_value(t % 4, 0, 11);
        op = alu_op(OP_ADD, 0, 11, 1, 2, 0, 3'b011, mask);
        issue(t % 4, op, accepted);
        drain_core(200);
        expect_register(t % 4, 0, 11, merge(previous, finished[op.id].result_data, mask),
                        $sformatf("ALU result with thread %0d alone", t));
        op = sfu_op(8'h35, 0, 15, 3, mask);
        issue((t + 1) % 4, op, accepted);
        drain_core(400);
        expect_register((t + 1) % 4, 0, 15, newest_value((t + 1) % 4, 0, 15),
                        $sformatf("SFU result with thread %0d alone", t));
      end
    endtask

    // The load's last beat arrives offset edges after the ALU result's. Each
    // thread must end as one of the two values where both masks hold it.
    task same_register_pair(int offset);
      op_t writer;
      word_t word;
      longint accepted;
      longint start;
      int register;
      logic [31:0] alu_mask;
      reg_value_t old_value;
      reg_value_t alu_value;
      reg_value_t value;
      register = 19 + offset;
      alu_mask = 32'hFFFF_00FF;
      old_value = newest_value(1, 0, register);
      alu_latency = 60;
      writer = alu_op(OP_XOR, 0, register, 1, 2, 0, 3'b011, alu_mask);
      issue(1, writer, accepted);
      wait_finished(writer.id);
      alu_latency = 3;
      start = now_edge + 10;
      for (int i = 0; i < alu_returns[1].size(); i++)
        alu_returns[1][i].due = start + i;
      word.quad = 1;
      word.warp = 0;
      word.dst = register[4:0];
      word.mask = 32'h00FF_FFF0;
      word.data = random_register();
      word.ready_edge = start + offset;
      word.tracked = 1;
      claim_write(SOURCE_LOAD, entry_index(1, 0, register));
      load_queue[1].push_back(word);
      drain_core(200);
      alu_value = finished[writer.id].result_data;
      read_register(1, 0, register, value);
      for (int t = 0; t < 32; t++) begin
        logic [31:0] a;
        logic [31:0] b;
        logic [31:0] got;
        a = alu_value[32*t +: 32];
        b = word.data[32*t +: 32];
        got = value[32*t +: 32];
        if (alu_mask[t] && word.mask[t] ? got !== a && got !== b :
            alu_mask[t] ? got !== a : word.mask[t] ? got !== b : got !== old_value[32*t +: 32])
          fail($sformatf("r%0d thread %0d after an ALU result and a load %0d edges apart reads %h", register, t,
                         offset, got));
      end
      load_and_wait(1, 0, register, 32'hFFFF_FFFF, random_register());
    endtask

    // Two results for one register from the given sources, the newer one's
    // beats starting gap edges after the older one's. The older word is partly
    // masked, so it waits for a merge read, and the newer one arrives while
    // it is still staged. The threads that both write must end as the newer.
    int pair_register;

    task prepare_writer(int quad, int source, int register, logic [31:0] mask, output int id);
      op_t op;
      longint accepted;
      word_t word;
      id = 0;
      if (source == SOURCE_LOAD) begin
        word.quad = quad;
        word.warp = 0;
        word.dst = register[4:0];
        word.mask = mask;
        word.data = random_register();
        word.ready_edge = now_edge + 100000;
        word.tracked = 1;
        claim_write(SOURCE_LOAD, entry_index(quad, 0, register));
        load_queue[quad].push_back(word);
        return;
      end
      if (source == SOURCE_ALU)
        op = alu_op(OP_XOR, 0, register, 1, 2, 0, 3'b011, mask);
      else
        op = sfu_op(8'h52, 0, register, 3, mask);
      id = op.id;
      issue(quad, op, accepted);
    endtask

    task release_writer(int quad, int source, int register, int id, longint start);
      if (source == SOURCE_ALU) begin
        int first;
        first = -1;
        for (int i = 0; i < alu_returns[quad].size(); i++)
          if (first < 0 && alu_returns[quad][i].due > now_edge + 1000)
            first = i;
        for (int i = 0; i < 4; i++)
          alu_returns[quad][first + i].due = start + i;
      end else if (source == SOURCE_SFU) begin
        bit done;
        done = 0;
        foreach (sfu_returns[i])
          if (!done && sfu_returns[i].quad == quad && sfu_returns[i].dst == register[4:0] &&
              sfu_returns[i].ready_edge > now_edge + 1000) begin
            word_t word;
            word = sfu_returns[i];
            word.ready_edge = start;
            sfu_returns[i] = word;
            done = 1;
          end
      end else begin
        bit done;
        done = 0;
        foreach (load_queue[quad][i])
          if (!done && load_queue[quad][i].dst == register[4:0] && load_queue[quad][i].ready_edge > now_edge + 1000) begin
            word_t word;
            word = load_queue[quad][i];
            word.ready_edge = start;
            load_queue[quad][i] = word;
            done = 1;
          end
      end
    endtask

    task write_pair(int quad, int register, int older, int newer, int gap, logic [31:0] older_mask,
                    logic [31:0] newer_mask);
      int older_id;
      int newer_id;
      longint start;
      int saved_alu;
      int saved_min;
      int saved_max;
      saved_alu = alu_latency;
      saved_min = sfu_latency_min;
      saved_max = sfu_latency_max;
      alu_latency = 100000;
      sfu_latency_min = 100000;
      sfu_latency_max = 100000;
      prepare_writer(quad, older, register, older_mask, older_id);
      prepare_writer(quad, newer, register, newer_mask, newer_id);
      if (older_id != 0)
        wait_finished(older_id);
      if (newer_id != 0)
        wait_finished(newer_id);
      start = now_edge + 4;
      if (trace_on)
        $display("TRACE edge %0d q%0d r%0d: source %0d from edge %0d, source %0d from edge %0d", now_edge, quad,
                 register, older, start, newer, start + gap);
      release_writer(quad, older, register, older_id, start);
      release_writer(quad, newer, register, newer_id, start + gap);
      alu_latency = saved_alu;
      sfu_latency_min = saved_min;
      sfu_latency_max = saved_max;
      drain_core(400);
    endtask

    task overlapping_pair(int quad, int older, int newer, int gap);
      int register;
      register = 24 + pair_register;
      pair_register = (pair_register + 1) % 8;
      write_pair(quad, register, older, newer, gap, 32'h7FFF_FFF0, 32'hFFFF_FF00);
      expect_register(quad, 0, register, newest_value(quad, 0, register),
                      $sformatf("source %0d over a staged word of source %0d, %0d edges later", newer, older, gap));
    endtask

    // The same pairs from two different sources, the newer one's beats
    // starting 0 to 3 edges after the older one's, so that the two words
    // complete in staging at nearly the same edge. A thread that both write
    // may end as either value (interface, Write-back), and the model leaves it
    // unjudged. Every other thread must end as the one result that writes it,
    // or as the old value.
    task close_pairs();
      case_begin("close_pairs_from_two_sources");
      for (int q = 0; q < 4; q++)
        for (int older = 0; older < 3; older++)
          for (int newer = 0; newer < 3; newer++)
            if (newer != older)
              for (int gap = 0; gap <= 3; gap++)
                overlapping_pair(q, older, newer, gap);
      case_end();
    endtask

    // A result with an empty mask writes nothing, also when it arrives while
    // an older result for its register is still staged. The older result must
    // still reach the bank: the roots close once the core is idle, and a core
    // reset keeps the register.
    task empty_mask_pairs();
      for (int q = 0; q < 4; q++)
        for (int older = 0; older < 3; older++)
          write_pair(q, 16 + older, older, (older + q) % 3, 4, 32'h0000_FFFF, 32'h0000_0000);
      idle(32);
      expect_status(5'h00);
      core_reset(core_reset_minimum());
      wait_edges(20);
      for (int q = 0; q < 4; q++)
        for (int older = 0; older < 3; older++)
          expect_register(q, 0, 16 + older, newest_value(q, 0, 16 + older),
                          "partly masked result followed by an empty mask, after a core reset");
    endtask

    // core reset in mid-traffic

    task reset_in_traffic(int round);
      int cycles;
      op_t op;
      longint assert_edge;
      longint release_edge;
      logic [1:0] status;
      logic [31:0] value;
      bit lost;
      // wait for a load, an SFU result and an ALU result to be between beats
      for (int i = 0; i < 300; i++) begin
        bit load_mid;
        bit sfu_mid;
        load_mid = 0;
        sfu_mid = 0;
        for (int q = 0; q < 4; q++) begin
          if (load_current_group[q] > 0)
            load_mid = 1;
          if (sfu_current_group[q] > 0)
            sfu_mid = 1;
        end
        if (load_mid && (sfu_mid || i > 200))
          break;
        wait_edges(1);
      end
      cycles = core_reset_minimum() + (round == 0 ? 0 : range(0, 20));
      gen_op_percent[3] = 0;
      assert_edge = now_edge + 1;
      reset_assert_edge = assert_edge;
      release_edge = assert_edge + cycles;
      reset_release_edge = release_edge;
      wait_until_edge(assert_edge + 6);

      // ALU result beats into quadrant 3 during the reset and right after it
      for (int g = 0; g < 8; g++) begin
        alu_beat_t beat;
        beat.due = (g < 4) ? assert_edge + 10 + g : release_edge + 1 + g;
        beat.warp = 0;
        beat.dst = 5'(round + 1);
        beat.group = 2'(g);
        beat.mask = 8'hFF;
        beat.data = random_beat();
        beat.last = 0;
        alu_injects[3].push_back(beat);
      end

      // the ring keeps forwarding and answers local requests with status 1
      ring_pass(random_ring_packet());
      fork
        begin
          wait_edges(10);
          ring_access(0, ADDR_ISSUE0, 32'd0, status, value, lost);
        end
      join_none

      // an op and a load offered in the first cycle after the reset
      wait_until_edge(release_edge - 2);
      gen_enable = 0;
      op = make_op(0, OP_ADD, 0, 7, 8, 9, 10, 3'b111, 32'hFFFF_FFFF);
      claim_write(SOURCE_ALU, entry_index(0, 0, 7));
      op.earliest = release_edge;
      push_op(0, op);
      op = make_op(1, 8'h12, 0, 11, 12, 0, 0, 3'b001, 32'hFFFF_FFFF);
      claim_write(SOURCE_SFU, entry_index(1, 0, 11));
      op.earliest = release_edge;
      push_op(1, op);
      load_register(2, 0, 13, 32'hFFFF_FFFF, random_register());
      wait_until_edge(release_edge);
      wait_edges(16);
      gen_op_percent[3] = 60;
      gen_enable = 1;
    endtask

    task test_reset_core();
      alu_latency = 5;
      gen_warps = 1;
      gen_op_percent = '{60, 60, 60, 60};
      gen_sfu_percent = 30;
      gen_load_percent = 30;
      gen_full_mask_percent = 70;
      sfu_latency_min = 2;
      sfu_latency_max = 30;
      preload(1);
      ring_traffic_on = 1;
      fork
        ring_traffic();
      join_none
      gen_enable = 1;
      for (int round = 0; round < 3; round++) begin
        wait_edges(range(150, 300));
        reset_in_traffic(round);
      end
      wait_edges(300);

      // registers are kept across the reset, apart from writes in progress;
      // traffic stops first, as a write landing during a read would race the
      // value expected here
      gen_enable = 0;
      drain_core(2000);
      for (int r = 0; r < 32; r += 5)
        expect_register(2, 0, r, newest_value(2, 0, r), "register after core reset");
      finish_run();
    endtask

    // ring reset in mid-transfer, core running

    task test_reset_ring();
      ring_item item;
      logic [31:0] value;
      alu_latency = 4;
      gen_warps = 1;
      gen_op_percent = '{40, 40, 40, 40};
      gen_sfu_percent = 30;
      gen_load_percent = 10;
      preload(1);
      gen_enable = 1;
      for (int offset = 0; offset < 6; offset++) begin
        ring_pass(random_ring_packet());
        item = ring_make(1, ring_request(0, offset % 2, offset % 2 ? ADDR_CTRL : ADDR_ISSUE0, CTRL_RESET));
        ring_send_queue.push_back(item);
        ring_pass(random_ring_packet());
        while (item.take_edge == 0 && !item.lost)
          wait_ring_edge();
        repeat (offset) wait_ring_edge();
        ring_reset_assert_edge = ring_now_edge + 1;
        ring_reset_release_edge = ring_reset_assert_edge + 4;
        while (ring_now_edge < ring_reset_release_edge - 1)
          wait_ring_edge();
        // offered in the first ring cycle after the reset
        ring_pass(random_ring_packet());
        ring_send_queue.push_back(ring_make(1, ring_request(0, 0, ADDR_ID, 32'd0)));
        ring_drain(100);
        ring_read(ADDR_CTRL, value);
      end
      gen_enable = 0;
      finish_run();
    endtask

    // both resets, and a reset in each cycle of a ring-to-core transfer

    task test_reset_both();
      ring_item item;
      logic [31:0] value;
      longint take_edge;
      alu_latency = 4;
      gen_warps = 1;
      gen_op_percent = '{50, 50, 50, 50};
      gen_sfu_percent = 30;
      gen_load_percent = 20;
      preload(1);

      // both at their minimum lengths from a random point in traffic
      gen_enable = 1;
      wait_edges(range(50, 400));
      gen_enable = 0;
      reset_assert_edge = now_edge + 1;
      reset_release_edge = reset_assert_edge + core_reset_minimum();
      ring_reset_assert_edge = ring_now_edge + 1;
      ring_reset_release_edge = ring_reset_assert_edge + 4;
      wait_until_edge(reset_release_edge - 1);
      ring_send_queue.push_back(ring_make(1, ring_request(0, 0, ADDR_ID, 32'd0)));
      push_op(0, make_op(0, OP_ADD, 0, 3, 4, 5, 6, 3'b111, 32'hFFFF_FFFF));
      claim_write(SOURCE_ALU, entry_index(0, 0, 3));
      wait_edges(40);
      ring_drain(100);
      gen_enable = 1;
      wait_edges(200);
      gen_enable = 0;
      drain_core(1000);

      // core reset at each offset of a local write crossing into the core
      for (int offset = 0; offset < 64; offset += 3) begin
        item = ring_make(1, ring_request(0, 1, ADDR_ISSUE0 + 6'd2, 32'(1000 + offset)));
        ring_send_queue.push_back(item);
        while (item.take_edge == 0 && !item.lost)
          @(engine_done);
        take_edge = now_edge;
        note_uncertain_write(item.sent);
        wait_until_edge(take_edge + offset);
        core_reset(core_reset_minimum());
        ring_drain(100);
        wait_edges(20);
        ring_read(ADDR_ISSUE0 + 6'd2, value);
        if (issue_uncertain[2] && value !== 32'd0 && value !== 32'(1000 + offset))
          fail($sformatf("ISSUE2 reads %0d after a reset during its write", value));
        issue_uncertain[2] = 0;
        issue_count[2] = value;
      end

      // ring reset at each ring cycle of a local write
      for (int offset = 0; offset < 6; offset++) begin
        item = ring_make(1, ring_request(0, 1, ADDR_ISSUE0 + 6'd1, 32'(2000 + offset)));
        ring_send_queue.push_back(item);
        while (item.take_edge == 0 && !item.lost)
          wait_ring_edge();
        repeat (offset) wait_ring_edge();
        ring_reset(4);
        ring_drain(100);
        ring_read(ADDR_ISSUE0 + 6'd1, value);
        issue_uncertain[1] = 0;
      end

      // both resets during a local read
      for (int offset = 0; offset < 4; offset++) begin
        item = ring_make(1, ring_request(0, 0, ADDR_SFU_ISSUE, 32'd0));
        ring_send_queue.push_back(item);
        while (item.take_edge == 0 && !item.lost)
          wait_ring_edge();
        repeat (offset) wait_ring_edge();
        reset_assert_edge = now_edge + 1;
        reset_release_edge = reset_assert_edge + core_reset_minimum();
        ring_reset(4);
        wait_until_edge(reset_release_edge + 20);
        ring_drain(100);
      end

      // a core reset far longer than the handshake, from each ring cycle of a local write
      for (int offset = 0; offset < 4; offset++) begin
        item = ring_make(1, ring_request(0, 1, ADDR_ISSUE0 + 6'd3, 32'(3000 + offset)));
        ring_send_queue.push_back(item);
        while (item.take_edge == 0 && !item.lost)
          wait_ring_edge();
        note_uncertain_write(item.sent);
        repeat (offset) wait_ring_edge();
        core_reset(400);
        ring_drain(100);
        wait_edges(20);
        ring_read(ADDR_ISSUE0 + 6'd3, value);
        issue_uncertain[3] = 0;
        issue_count[3] = value;
      end
      gen_enable = 1;
      wait_edges(200);
      finish_run();
    endtask

    // ring node

    task test_ring();
      logic [31:0] value;
      logic [1:0] status;
      bit lost;
      longint accepted;
      op_t op;
      alu_latency = 4;
      ring_out_ready_percent = 60;

      // every register, and some addresses with none
      for (int a = 0; a < 12; a++)
        ring_read(6'(a), value);
      ring_read(6'h3F, value);
      ring_read(6'h20, value);

      // read-only and unlisted bits
      ring_write(ADDR_ID, 32'h1234_5678);
      ring_write(ADDR_STATUS, 32'h0000_001F);
      ring_write(6'h03, 32'h0000_0001);
      ring_write(6'h11, 32'h0000_0001);
      ring_read(ADDR_ID, value);
      ring_write(ADDR_CTRL, 32'h0000_000F);
      ring_read(ADDR_CTRL, value);
      ring_write(ADDR_CTRL, CTRL_RESET);

      // counters set by a write, and the wrap at 2^32
      ring_write(ADDR_ISSUE0, 32'hFFFF_FFFE);
      ring_write(ADDR_SFU_ISSUE, 32'd1000);
      gen_warps = 1;
      for (int i = 0; i < 3; i++) begin
        op = make_op(0, OP_ADD, 0, 30, 1, 2, 3, 3'b000, 32'd0);
        claim_write(SOURCE_ALU, entry_index(0, 0, 30));
        issue(0, op, accepted);
      end
      op = make_op(1, 8'h55, 0, 31, 1, 0, 0, 3'b000, 32'd0);
      claim_write(SOURCE_SFU, entry_index(0, 0, 31));
      issue(0, op, accepted);
      drain_core(400);
      check_counters();

      // forwarding under back-pressure, with local requests in between
      for (int i = 0; i < 40; i++) begin
        ring_pass(random_ring_packet());
        if (i % 5 == 0)
          ring_send_queue.push_back(ring_make(1, ring_request(0, 0, 6'(range(0, 9)), 32'd0)));
        if (i % 7 == 0) begin
          ring_packet_t response;
          response = random_ring_packet();
          response.response = 1'b1;
          response.hops = 6'd0;
          ring_pass(response);
        end
      end
      ring_drain(1000);

      // back-to-back local requests, without back-pressure
      ring_out_ready_percent = 100;
      for (int i = 0; i < 6; i++)
        ring_send_queue.push_back(ring_make(1, ring_request(0, 0, ADDR_ID, 32'd0)));
      ring_drain(200);

      case_ring_read_at_reset();

      // local reads while the core runs
      preload(1);
      gen_op_percent = '{40, 40, 40, 40};
      gen_sfu_percent = 30;
      gen_enable = 1;
      for (int i = 0; i < 10; i++)
        ring_access(0, ADDR_ISSUE0 + 6'(i % 5), 32'd0, status, value, lost);
      gen_enable = 0;
      finish_run();
    endtask

    // A local read whose handshake meets the start of rst_n must answer status 1, or status 0
    // with the value read before the reset. rst_n falls at the first core edge at or after each
    // tenth of a ring cycle from the ring edge that takes the request. The request waits four ring
    // cycles after the access before it, so that it starts a handshake.
    task case_ring_read_at_reset();
      ring_item item;
      logic [5:0] address;
      logic [31:0] expected;
      logic [31:0] value;
      realtime fall_time;
      longint edges_ahead;
      case_begin("ring_read_at_reset_start");
      max_edges = now_edge + 40000;
      for (int a = 0; a < 2; a++) begin
        address = a ? ADDR_CTRL : ADDR_ID;
        expected = 32'h0000_000F;
        for (int tenth = 0; tenth <= 50; tenth++) begin
          if (address == ADDR_CTRL)
            ring_write(ADDR_CTRL, expected);
          repeat (4) wait_ring_edge();
          item = ring_make(1, ring_request(0, 0, address, 32'd0));
          ring_send_queue.push_back(item);
          while (item.take_edge == 0 && !item.lost)
            @(engine_done);
          fall_time = item.take_time + tenth * 1.0;
          edges_ahead = longint'($ceil((fall_time - $realtime) / period_ns));
          reset_assert_edge = now_edge + (edges_ahead > 1 ? edges_ahead : 1);
          reset_release_edge = reset_assert_edge + core_reset_minimum();
          wait_until_edge(reset_release_edge);
          while (!item.done && !item.lost)
            wait_ring_edge();
          if (item.lost) begin
            fail($sformatf("ring read of %h with rst_n %0d tenths after its take got no response",
                           item.sent.address, tenth));
          end else if (item.status === RING_DONE) begin
            if (item.sent.address == ADDR_ID ? item.data !== ID_BASE && item.data !== ID_FINAL
                                             : item.data !== expected)
              fail($sformatf("ring read of %h with rst_n %0d tenths after its take answered done with %h",
                             item.sent.address, tenth, item.data));
          end else if (tenth >= 45) begin
            fail($sformatf("ring read of %h answered status %0d, with rst_n falling after the response left",
                           item.sent.address, item.status));
          end else if (item.status !== RING_NOT_AVAILABLE) begin
            fail($sformatf("ring read of %h with rst_n %0d tenths after its take answered status %0d",
                           item.sent.address, tenth, item.status));
          end
          wait_edges(24);
          ring_read(address, value);
        end
      end
      ring_write(ADDR_CTRL, CTRL_RESET);
      case_end();
    endtask

    // clock gating

    task expect_status(logic [4:0] expected);
      logic [31:0] value;
      status_known = 1;
      status_expected = expected;
      ring_read(ADDR_STATUS, value);
      status_known = 0;
    endtask

    task test_gating();
      op_t op;
      longint accepted;
      alu_latency = 4;
      preload(1);

      // every root closes after four idle cycles
      idle(32);
      expect_status(5'h00);

      // An ALU op, an SFU op and a load offered in each cycle around the
      // closing of their partition's root. The bounds on the op and its
      // operand values are checked as in any run.
      for (int delay = 0; delay < 12; delay++) begin
        idle(delay);
        issue(1, alu_op(OP_ADD, 0, 16 + delay % 4, 3, 4, 5, 3'b111, 32'hFFFF_FFFF), accepted);
        issue(1, alu_op(OP_SUB, 0, 28 + delay % 4, 6, 7, 8, 3'b111, 32'hFFFF_FFFF), accepted);
      end
      for (int delay = 0; delay < 12; delay++) begin
        idle(delay);
        issue(2, sfu_op(8'h40, 0, 20 + delay % 4, 9, 32'hFFFF_FFFF), accepted);
      end
      for (int delay = 0; delay < 12; delay++) begin
        idle(delay);
        load_register(3, 0, 24 + delay % 4, 32'hFFFF_FFFF, random_register());
      end
      idle(8);
      for (int r = 0; r < 4; r++) begin
        expect_register(1, 0, 16 + r, newest_value(1, 0, 16 + r), "ALU result after a root closed");
        expect_register(2, 0, 20 + r, newest_value(2, 0, 20 + r), "SFU result after a root closed");
        expect_register(3, 0, 24 + r, newest_value(3, 0, 24 + r), "load after a root closed");
        expect_register(1, 0, 28 + r, newest_value(1, 0, 28 + r), "second ALU result after a root closed");
      end

      // an op, a load and an SFU result, each to a closed partition
      issue(1, alu_op(OP_ADD, 0, 2, 3, 4, 5, 3'b111, 32'hFFFF_FFFF), accepted);
      idle(32);
      expect_status(5'h00);
      load_register(2, 0, 6, 32'hFFFF_FFFF, random_register());
      idle(32);
      expect_register(2, 0, 6, newest_value(2, 0, 6), "load to a closed quadrant");
      sfu_rsp_hold = 1;
      op = sfu_op(8'h21, 0, 8, 9, 32'hFFFF_FFFF);
      issue(3, op, accepted);
      wait_finished(op.id);
      wait_edges(32);
      expect_status(5'h00);
      sfu_rsp_hold = 0;
      idle(32);
      expect_register(3, 0, 8, newest_value(3, 0, 8), "SFU result to a closed quadrant");

      // with gating off every root stays open
      ring_write(ADDR_CTRL, 32'h0000_000F);
      idle(32);
      expect_status(5'h1F);
      ring_write(ADDR_CTRL, CTRL_RESET);
      idle(32);
      expect_status(5'h00);

      // a disabled quadrant takes no op and finishes those it holds
      for (int i = 0; i < 2; i++)
        issue(1, alu_op(OP_XOR, 0, 10 + i, 3, 4, 5, 3'b111, 32'hFFFF_FFFF), accepted);
      ring_write(ADDR_CTRL, 32'h0000_001D);
      op = alu_op(OP_ADD, 0, 12, 3, 4, 5, 3'b111, 32'hFFFF_FFFF);
      claim_write(SOURCE_ALU, entry_index(1, 0, 12));
      push_op(1, op);
      wait_edges(60);
      if (accepted_at.exists(op.id))
        fail($sformatf("quadrant 1 took op %0d at edge %0d while disabled in CTRL since edge %0d", op.id,
                       accepted_at[op.id], ctrl_written_edge));
      ring_write(ADDR_CTRL, CTRL_RESET);
      wait_accepted(op.id, accepted);
      drain_core(400);

      // An SFU op held at a disabled quadrant keeps that quadrant's root open
      // and wakes nothing else, since the SFU partition wakes only when an SFU
      // op is accepted.
      for (int q = 0; q < 4; q++) begin
        ring_write(ADDR_CTRL, CTRL_RESET & ~(32'd1 << q));
        op = sfu_op(8'h27, 0, 14, 15, 32'hFFFF_FFFF);
        claim_write(SOURCE_SFU, entry_index(q, 0, 14));
        push_op(q, op);
        wait_edges(20);
        expect_status(5'(1 << q));
        ring_write(ADDR_CTRL, CTRL_RESET);
        wait_accepted(op.id, accepted);
        drain_core(400);
      end

      // sparse traffic, so roots close and open all the time
      gen_warps = 1;
      gen_op_percent = '{4, 4, 4, 4};
      gen_sfu_percent = 40;
      gen_load_percent = 4;
      gen_full_mask_percent = 70;
      traffic(1200);
      finish_run();
    endtask

    // read after write and operand latency

    // With sweep_reuse a read marked for reuse fills the register's latch
    // first, and the reader is marked for reuse too.
    bit sweep_reuse;

    task raw_sweep(int source, int offset, logic [31:0] mask);
      op_t writer;
      op_t reader;
      op_t primer;
      longint accepted;
      longint landed;
      longint target;
      reg_value_t old_value;
      reg_value_t new_value;
      int register;
      int index;
      register = 2 * range(1, 14) + (offset & 1);
      index = entry_index(0, 0, register);
      old_value = newest_value(0, 0, register);
      wait_until_edge(last_alu_accept[0] + 8);
      if (sweep_reuse) begin
        primer = alu_op(OP_MOV, 0, register, register, register, register, 3'b111, 32'd0);
        primer.reuse = 3'b111;
        issue(0, primer, accepted);
        wait_until_edge(last_alu_accept[0] + 8);
      end
      if (source == SOURCE_LOAD) begin
        load_register(0, 0, register, mask, random_register());
        target = now_edge + 1 + 3 + offset;
      end else if (source == SOURCE_ALU) begin
        writer = alu_op(OP_ADD, 0, register, 1, 3, 0, 3'b011, mask);
        issue(0, writer, accepted);
      end else begin
        writer = sfu_op(8'h66, 0, register, 5, mask);
        issue(0, writer, accepted);
      end
      if (source != SOURCE_LOAD) begin
        while (pending_writes[source][index] != 0)
          @(engine_done);
        target = last_landing[index] + offset;
      end
      reader = alu_op(OP_MOV, 0, register, register, register, register, 3'b111, 32'd0);
      reader.reuse = sweep_reuse ? 3'b111 : 3'b000;
      claim_write(SOURCE_ALU, index);
      reader.earliest = target;
      push_op(0, reader);
      wait_finished(reader.id);
      landed = last_landing[index];
      new_value = newest_value(0, 0, register);
      if (finished[reader.id].accept_edge >= landed + 3 && finished[reader.id].captured[0] !== new_value)
        fail($sformatf("op accepted %0d edges after the last beat read the old value",
                       finished[reader.id].accept_edge - landed));
      if (finished[reader.id].captured[0] !== new_value && finished[reader.id].captured[0] !== old_value)
        fail($sformatf("op accepted %0d edges after the last beat read neither the old nor the new value",
                       finished[reader.id].accept_edge - landed));
    endtask

    task staging_burst(int quad, int parity);
      gen_full_mask_percent = 0;
      gen_odd_group = parity[0];
      fork
        traffic(500);
        begin
          op_t op;
          wait_edges(100);
          sfu_rsp_hold = 1;
          for (int i = 0; i < 8; i++) begin
            op = sfu_op(8'h21 + 8'(i), 2, 2 * i + parity, 1 - parity, 32'hF0F0_FF00);
            claim_write(SOURCE_SFU, entry_index(quad, 2, 2 * i + parity));
            push_op(quad, op);
          end
          wait_edges(80);
          for (int i = 0; i < 12; i++)
            load_register(quad, 1, 2 * i + parity, 32'h00FF_FF00, random_register());

          // whole registers that a newer load of the same register replaces while they wait
          for (int i = 0; i < 3; i++)
            load_register(quad, 1, 24 + parity, 32'hFFFF_FFFF, random_register());
          sfu_rsp_hold = 0;
        end
      join
      gen_odd_group = 0;
      drain_core(4000);
      for (int i = 0; i < 13; i++)
        expect_register(quad, 1, 2 * i + parity, newest_value(quad, 1, 2 * i + parity),
                        "load of a burst into a busy quadrant");
      for (int i = 0; i < 8; i++)
        expect_register(quad, 2, 2 * i + parity, newest_value(quad, 2, 2 * i + parity),
                        "SFU result of a burst into a busy quadrant");
    endtask

    // Two partly masked loads for odd registers of one quadrant, the second of
    // which takes the second load slot, while ALU ops with three odd sources
    // and partly masked odd results issue every four edges. Urgent reads and
    // ALU words hold the odd banks until the second load word has waited six
    // edges and outranks the ALU words. The loads are released load_offset
    // edges after the first op may issue.
    task read_squeeze(int quad, int load_offset, int latency);
      op_t op;
      longint start;
      int saved_alu;
      saved_alu = alu_latency;
      alu_latency = latency;
      start = now_edge + 4;
      for (int i = 0; i < 2; i++) begin
        word_t word;
        word.quad = quad;
        word.warp = 1;
        word.dst = 5'(25 + 2 * i);
        word.mask = 32'h0FF0_F00F;
        word.data = random_register();
        word.ready_edge = start + load_offset;
        word.tracked = 1;
        claim_write(SOURCE_LOAD, entry_index(quad, 1, 25 + 2 * i));
        load_queue[quad].push_back(word);
      end
      for (int i = 0; i < 6; i++) begin
        op = alu_op(OP_FMA, 0, 1 + 2 * i, 13 + 2 * (i % 3), 19, 21 + 2 * (i % 2), 3'b111, 32'hFFFF_00FF);
        op.earliest = start + 4 * i;
        claim_write(SOURCE_ALU, entry_index(quad, 0, op.dst));
        push_op(quad, op);
      end
      drain_core(1000);
      alu_latency = saved_alu;
      for (int i = 0; i < 2; i++)
        expect_register(quad, 1, 25 + 2 * i, newest_value(quad, 1, 25 + 2 * i), "load squeezed by urgent reads");
      for (int i = 0; i < 6; i++)
        expect_register(quad, 0, 1 + 2 * i, newest_value(quad, 0, 1 + 2 * i), "ALU result beside squeezed loads");
    endtask

    // Operand latency of an ALU op with no conflict (specification, ALU op
    // pipeline): a group's reads are sampled at edges 3, 4 and 5 after the
    // accepting edge, each captured one edge later, and the serializer loads
    // group 0 at the edge after the last capture. An op whose busiest bank
    // group has n reads therefore has group 0 in the ALU output register by
    // edge e + 4 + n: e + 6 for FFMA r2, r4, r6, r9 and e + 7 for
    // FFMA r2, r4, r6, r8. The quadrant is idle for each op (no other op,
    // staged word or load in it), so nothing competes for its banks. Each
    // pattern runs twice in a row, so that it meets both collectors.
    task conflict_free_latency();
      int source0 [8];
      int source1 [8];
      int source2 [8];
      logic [2:0] enables [8];
      int busiest [8];
      op_t op;
      longint accepted;
      longint loaded;
      case_begin("conflict_free_alu_latency");
      source0 = '{2, 7, 4, 3, 4, 5, 10, 11};
      source1 = '{3, 0, 9, 8, 6, 7, 12, 0};
      source2 = '{0, 0, 6, 5, 8, 9, 0, 13};
      enables = '{3'b011, 3'b001, 3'b111, 3'b111, 3'b111, 3'b111, 3'b011, 3'b101};
      busiest = '{1, 1, 2, 2, 3, 3, 2, 2};
      for (int q = 0; q < 4; q++)
        for (int i = 0; i < 8; i++)
          for (int repeat_op = 0; repeat_op < 2; repeat_op++) begin
            drain_core(400);
            wait_edges(12);
            op = alu_op(OP_FMA, 0, 20 + repeat_op, source0[i], source1[i], source2[i], enables[i], 32'hFFFF_FFFF);
            issue(q, op, accepted);
            wait_finished(op.id);
            loaded = finished[op.id].first_beat_edge - 1;
            if (loaded > accepted + 4 + busiest[i])
              fail($sformatf("alu%0d: op %0d with %0d reads in its busiest bank group, accepted at edge %0d in an idle quadrant, has group 0 loaded at edge %0d, later than edge %0d",
                             q, op.id, busiest[i], accepted, loaded, accepted + 4 + busiest[i]));
          end
      case_end();
    endtask

    // In an idle, enabled quadrant whose root is open, none of the reasons
    // for a low op_ready holds in the issue slot after one ALU op or one SFU
    // op: a collector and an SFU entry are free, no SFU read waits and nothing
    // is staged (interface, Scheduler interface; specification, Bank priority
    // and SFU op path). SFU ops may come between ALU ops, so an SFU op offered
    // right after an ALU op, and an ALU op right after an SFU op, are taken at
    // the next edge.
    task idle_quadrant_ready();
      op_t first;
      op_t second;
      longint first_edge;
      longint second_edge;
      case_begin("idle_quadrant_ready_after_one_op");
      for (int q = 0; q < 4; q++)
        for (int order = 0; order < 2; order++) begin
          drain_core(400);
          wait_edges(12);
          if (order == 0) begin
            first = alu_op(OP_ADD, 0, 22, 1, 2, 0, 3'b011, 32'hFFFF_FFFF);
            second = sfu_op(8'h4B, 0, 23, 5, 32'hFFFF_FFFF);
          end else begin
            first = sfu_op(8'h4C, 0, 23, 5, 32'hFFFF_FFFF);
            second = alu_op(OP_SUB, 0, 22, 1, 2, 0, 3'b011, 32'hFFFF_FFFF);
          end
          claim_write(first.unit ? SOURCE_SFU : SOURCE_ALU, entry_index(q, 0, first.dst));
          claim_write(second.unit ? SOURCE_SFU : SOURCE_ALU, entry_index(q, 0, second.dst));
          push_op(q, first);
          push_op(q, second);
          wait_accepted(first.id, first_edge);
          wait_accepted(second.id, second_edge);
          if (second_edge != first_edge + 1)
            fail($sformatf("sched%0d: %s op offered after %s op %0d, taken at edge %0d in an idle quadrant, was taken at edge %0d",
                           q, second.unit ? "SFU" : "ALU", first.unit ? "an SFU" : "an ALU", first.id, first_edge,
                           second_edge));
        end
      drain_core(400);
      case_end();
    endtask

    // Write after read for an SFU read that the banks hold off as long as the
    // priority rules allow. An SFU op S reads r7 at edge P. A load to another
    // odd register takes the odd banks at S's first grant edge, and two ALU
    // ops with three odd sources, taken at P + 1 and P + 5, hold them with
    // urgent reads; a full ALU word for another odd register asks for them at
    // P + 6. S's read waits 3 cycles and then outranks all but urgent reads
    // (specification, Bank priority), so it is sampled by P + 8, and a result
    // for r7 whose last beat arrives at P + 9 must not reach S (interface,
    // Write after read). The model judges S's operand. Each timing runs twice
    // in a row in every quadrant, so that both SFU entries take S.
    task sfu_read_pressure();
      case_begin("sfu_read_war_under_pressure");
      for (int q = 0; q < 4; q++)
        for (int word_edge = 2; word_edge <= 3; word_edge++)
          for (int repeat_op = 0; repeat_op < 2; repeat_op++)
            sfu_read_pressure_one(q, word_edge);
      case_end();
    endtask

    task sfu_read_pressure_one(int q, int word_edge);
      localparam int R = 7;
      op_t s;
      op_t op;
      op_t writer;
      op_t filler;
      longint plan;
      longint accepted;
      word_t word;
      int first;
      int saved;
      drain_core(400);
      wait_edges(12);
      // the ALU results, held in the pipe: a full word for r21, then a new value of r7
      saved = alu_latency;
      alu_latency = 100000;
      filler = alu_op(OP_ADD, 0, R ^ 18, 2, 4, 0, 3'b011, 32'hFFFF_FFFF);
      issue(q, filler, accepted);
      writer = alu_op(OP_CONST | 8'(next_op_id % 128), 0, R, 2, 4, 0, 3'b011, 32'hFFFF_FFFF);
      issue(q, writer, accepted);
      wait_finished(filler.id);
      wait_finished(writer.id);
      alu_latency = saved;
      wait_edges(12);
      plan = now_edge + 12;
      s = sfu_op(8'h6D, 0, 29, R, 32'hFFFF_FFFF);
      s.earliest = plan;
      claim_write(SOURCE_SFU, entry_index(q, 0, 29));
      push_op(q, s);
      for (int i = 0; i < 2; i++) begin
        op = alu_op(OP_FMA, 0, 25 + 2 * i, R ^ 6, R ^ 10, R ^ 12, 3'b111, 32'hFFFF_FFFF);
        op.earliest = plan + 1 + 4 * i;
        claim_write(SOURCE_ALU, entry_index(q, 0, op.dst));
        push_op(q, op);
      end
      word.quad = q;
      word.warp = 0;
      word.dst = 5'(R ^ 16);
      word.mask = 32'hFFFF_FFFF;
      word.data = random_register();
      word.ready_edge = plan - 5;
      word.tracked = 1;
      claim_write(SOURCE_LOAD, entry_index(q, 0, word.dst));
      load_queue[q].push_back(word);
      first = -1;
      for (int i = 0; i < alu_returns[q].size(); i++)
        if (first < 0 && alu_returns[q][i].due > now_edge + 1000)
          first = i;
      // the held beats of the filler and the writer must be in the queue to be timed
      if (first < 0 || first + 8 > alu_returns[q].size()) begin
        fail($sformatf("alu%0d: the 8 held result beats of ops %0d and %0d are not in the return queue", q,
                       filler.id, writer.id));
        drain_core(400);
        return;
      end
      for (int i = 0; i < 4; i++) begin
        alu_returns[q][first + i].due = plan + word_edge - 3 + i;
        alu_returns[q][first + 4 + i].due = plan + 6 + i;
      end
      wait_accepted(s.id, accepted);
      if (accepted != plan)
        fail($sformatf("sched%0d: SFU op %0d offered from edge %0d to an idle quadrant was taken at edge %0d", q, s.id,
                       plan, accepted));
      drain_core(400);
    endtask

    // op_ready while two staged words owe one bank access each. An SFU
    // result and a load, both with full masks and for registers of one bank
    // group, arrive one edge apart in an otherwise idle quadrant, so each is
    // written as soon as it completes. Two accesses are owed at most, no word
    // waits for its grant and no ALU word is staged, so none of the reasons
    // for a low op_ready holds (specification, Bank priority). ALU ops with no
    // source and an empty mask, which read no bank and stage nothing before
    // their results return, are offered every four edges across the window,
    // in each of the four phases. The first one opens the quadrant's root,
    // and each one after it must be taken at the first edge where it is
    // offered, its earliest edge or four edges after the op before it.
    task ready_beside_staged_words();
      case_begin("op_ready_beside_two_staged_words");
      for (int q = 0; q < 4; q++)
        for (int parity = 0; parity < 2; parity++)
          for (int phase = 0; phase < 4; phase++)
            ready_beside_staged_one(q, parity, phase);
      case_end();
    endtask

    task ready_beside_staged_one(int q, int parity, int phase);
      op_t s;
      op_t ops [7];
      longint accepted;
      longint previous;
      longint offered_from;
      longint plan;
      word_t word;
      int saved_alu;
      int saved_min;
      int saved_max;
      bit released;
      drain_core(400);
      wait_edges(12);

      // the SFU result, held in the pipe
      saved_min = sfu_latency_min;
      saved_max = sfu_latency_max;
      sfu_latency_min = 100000;
      sfu_latency_max = 100000;
      s = sfu_op(8'h5A, 0, 12 + parity, 3, 32'hFFFF_FFFF);
      issue(q, s, accepted);
      wait_finished(s.id);
      sfu_latency_min = saved_min;
      sfu_latency_max = saved_max;
      wait_edges(12);

      plan = now_edge + 8;
      released = 0;
      foreach (sfu_returns[i])
        if (!released && sfu_returns[i].quad == q && sfu_returns[i].ready_edge > now_edge + 1000) begin
          word = sfu_returns[i];
          word.ready_edge = plan;
          sfu_returns[i] = word;
          released = 1;
        end
      if (!released) begin
        fail($sformatf("sfu: the held result of op %0d is not in the return queue", s.id));
        drain_core(400);
        return;
      end
      word.quad = q;
      word.warp = 0;
      word.dst = 5'(14 + parity);
      word.mask = 32'hFFFF_FFFF;
      word.data = random_register();
      word.ready_edge = plan + 1;
      word.tracked = 1;
      claim_write(SOURCE_LOAD, entry_index(q, 0, word.dst));
      load_queue[q].push_back(word);

      // the ALU results return after the window
      saved_alu = alu_latency;
      alu_latency = 60;
      for (int i = 0; i < 7; i++) begin
        ops[i] = alu_op(OP_MOV, 0, 16 + parity, 0, 0, 0, 3'b000, 32'd0);
        ops[i].earliest = plan - 8 + phase + 4 * i;
        claim_write(SOURCE_ALU, entry_index(q, 0, ops[i].dst));
        push_op(q, ops[i]);
      end
      for (int i = 0; i < 7; i++) begin
        wait_accepted(ops[i].id, accepted);
        offered_from = (i > 0 && previous + 4 > ops[i].earliest) ? previous + 4 : ops[i].earliest;
        if (i > 0 && accepted != offered_from) begin
          fail($sformatf("sched%0d: ALU op %0d with no source, offered from edge %0d beside an SFU result and a load for registers %0d and %0d, was taken at edge %0d",
                         q, ops[i].id, offered_from, 12 + parity, 14 + parity, accepted));
          break;
        end
        previous = accepted;
      end
      alu_latency = saved_alu;
      drain_core(400);
    endtask

    task test_latency();
      alu_latency = 1;
      sfu_latency_min = 1;
      sfu_latency_max = 3;
      gen_warps = 1;
      preload(1);
      sched_in_order = 1;
      for (int source = 0; source < 3; source++)
        for (int offset = (source == SOURCE_LOAD ? -3 : 1); offset <= 4; offset++) begin
          raw_sweep(source, offset, 32'hFFFF_FFFF);
          raw_sweep(source, offset, 32'h0F0F_F0F0);
        end

      // the same with the reader's sources marked for reuse after a read of the register
      sweep_reuse = 1;
      for (int source = 0; source < 3; source++)
        for (int offset = (source == SOURCE_LOAD ? -3 : 1); offset <= 4; offset++)
          raw_sweep(source, offset, 32'h0F0F_F0F0);
      sweep_reuse = 0;
      sched_in_order = 0;

      // full rate with three even sources, even writes and SFU reads
      gen_op_percent = '{100, 100, 100, 100};
      gen_sfu_percent = 20;
      gen_load_percent = 30;
      gen_three_even_percent = 100;
      gen_full_mask_percent = 80;
      traffic(800);

      // Bursts of partly masked SFU results and loads into one quadrant while
      // the banks of one group are busy with reads and partly masked ALU
      // words, so that every staging unit fills.
      staging_burst(0, 0);
      staging_burst(2, 1);

      // the second load slot of quadrant 2 waiting behind urgent odd reads
      for (int latency = 6; latency <= 9; latency += 3)
        for (int offset = 0; offset <= 8; offset++)
          read_squeeze(2, offset, latency);

      // operand latency with no conflict, and op_ready in an idle quadrant
      conflict_free_latency();
      idle_quadrant_ready();

      // an SFU read held off by urgent reads and staged words
      sfu_read_pressure();

      // partly masked ALU results for one register behind urgent and aged reads
      alu_words_one_register_cases();

      // op_ready beside two staged words of one bank group
      ready_beside_staged_words();

      // a lone load after the other load slot was written late
      case_load_slot_wait();

      finish_run();
    endtask

    // Partly masked ALU results for one odd register of quadrant 2, back to
    // back, each needing a merge read, while two ALU ops with three odd sources
    // and an SFU op with an odd source are taken as the results arrive. Each
    // result takes the lead of the register from the older words, and their
    // urgent and aged reads hold the odd banks, so the ALU staging fills with
    // words of the one register and a later result finds no free slot unless
    // the register is written in time.
    task alu_words_one_register(int results, int op_offset, int sfu_offset);
      localparam int R = 1;
      op_t op;
      longint accepted;
      longint start;
      int ids [$];
      int first;
      alu_latency = 100000;
      sfu_latency_min = 100000;
      sfu_latency_max = 100000;
      drain_core(400);
      for (int i = 0; i < results; i++) begin
        op = alu_op(OP_XOR, 0, R, 2, 4, 0, 3'b011, 32'hFFFF_00FF ^ (32'h0101_0101 << i));
        issue(2, op, accepted);
        ids.push_back(op.id);
      end
      foreach (ids[i])
        wait_finished(ids[i]);
      start = now_edge + 8;
      first = -1;
      for (int i = 0; i < alu_returns[2].size(); i++)
        if (first < 0 && alu_returns[2][i].due > now_edge + 1000)
          first = i;
      for (int i = first; i < alu_returns[2].size(); i++)
        alu_returns[2][i].due = start + i - first;
      alu_latency = 30;
      sfu_latency_min = 4;
      sfu_latency_max = 8;
      for (int i = 0; i < 2; i++) begin
        op = alu_op(OP_FMA, 0, 21 + 2 * i, 13, 15, 17, 3'b111, 32'hFFFF_FFFF);
        op.earliest = start + op_offset + 4 * i;
        claim_write(SOURCE_ALU, entry_index(2, 0, op.dst));
        push_op(2, op);
      end
      op = sfu_op(8'h63, 0, 27, 19, 32'hFFFF_FFFF);
      op.earliest = start + sfu_offset;
      claim_write(SOURCE_SFU, entry_index(2, 0, 27));
      push_op(2, op);
      drain_core(1000);
      expect_register(2, 0, R, newest_value(2, 0, R), "ALU results for one register behind urgent reads");
      for (int i = 0; i < 2; i++)
        expect_register(2, 0, 21 + 2 * i, newest_value(2, 0, 21 + 2 * i), "three-source result");
    endtask

    task alu_words_one_register_cases();
      int saved_alu;
      int saved_sfu_min;
      int saved_sfu_max;
      saved_alu = alu_latency;
      saved_sfu_min = sfu_latency_min;
      saved_sfu_max = sfu_latency_max;
      case_begin("alu_words_of_one_register_behind_reads");
      alu_words_one_register(4, 3, 3);
      alu_words_one_register(6, 1, 6);
      alu_words_one_register(6, 4, 8);
      alu_words_one_register(6, 3, 4);
      case_end();
      alu_latency = saved_alu;
      sfu_latency_min = saved_sfu_min;
      sfu_latency_max = saved_sfu_max;
    endtask

    // Six partly masked ALU results for odd registers of quadrant 2 arrive
    // back to back while two loads and an SFU result for odd registers wait,
    // and two ALU ops with three odd sources and an SFU op with an odd source
    // are offered from op_offset edges after the first result. The ops are
    // taken in the cycles where a new result starts, and their urgent and
    // aged reads hold the odd banks while the ALU words wait.
    task alu_staging_fill(int op_offset);
      op_t op;
      longint accepted;
      longint start;
      int ids [$];
      int first;
      alu_latency = 100000;
      sfu_latency_min = 100000;
      sfu_latency_max = 100000;
      drain_core(400);
      for (int i = 0; i < 6; i++) begin
        op = alu_op(OP_XOR, 0, 1 + 2 * i, 2, 4, 0, 3'b011, 32'hFFFF_00FF);
        issue(2, op, accepted);
        ids.push_back(op.id);
      end
      op = sfu_op(8'h61, 2, 3, 2, 32'h00FF_FF00);
      issue(2, op, accepted);
      ids.push_back(op.id);
      foreach (ids[i])
        wait_finished(ids[i]);
      start = now_edge + 8;

      for (int i = 0; i < 2; i++) begin
        word_t word;
        word.quad = 2;
        word.warp = 1;
        word.dst = 5'(5 + 2 * i);
        word.mask = 32'h0FF0_F00F;
        word.data = random_register();
        word.ready_edge = start - 6;
        word.tracked = 1;
        claim_write(SOURCE_LOAD, entry_index(2, 1, 5 + 2 * i));
        load_queue[2].push_back(word);
      end
      foreach (sfu_returns[i])
        if (sfu_returns[i].quad == 2 && sfu_returns[i].ready_edge > now_edge + 1000) begin
          word_t word;
          word = sfu_returns[i];
          word.ready_edge = start - 6;
          sfu_returns[i] = word;
        end
      first = -1;
      for (int i = 0; i < alu_returns[2].size(); i++)
        if (first < 0 && alu_returns[2][i].due > now_edge + 1000)
          first = i;
      for (int i = first; i < alu_returns[2].size(); i++)
        alu_returns[2][i].due = start + i - first;

      alu_latency = 30;
      sfu_latency_min = 4;
      sfu_latency_max = 8;
      for (int i = 0; i < 2; i++) begin
        op = alu_op(OP_FMA, 1, 21 + 2 * i, 13, 15, 17, 3'b111, 32'hFFFF_FFFF);
        op.earliest = start + op_offset + 4 * i;
        claim_write(SOURCE_ALU, entry_index(2, 1, op.dst));
        push_op(2, op);
      end
      op = sfu_op(8'h62, 1, 25, 19, 32'hFFFF_FFFF);
      op.earliest = start + op_offset + 1;
      claim_write(SOURCE_SFU, entry_index(2, 1, 25));
      push_op(2, op);
      drain_core(1000);

      for (int i = 0; i < 6; i++)
        expect_register(2, 0, 1 + 2 * i, newest_value(2, 0, 1 + 2 * i), "ALU result behind urgent reads");
      for (int i = 0; i < 2; i++)
        expect_register(2, 1, 21 + 2 * i, newest_value(2, 1, 21 + 2 * i), "three-source result");
    endtask

    // ALU staging of quadrant 2 filled by results that wait behind the reads
    // of ops taken while the results arrive. Not among the twelve runs, as it
    // fails on the RTL: a result finds no free ALU slot and is lost.
    task test_alu_staging();
      alu_latency = 1;
      sfu_latency_min = 1;
      sfu_latency_max = 3;
      gen_warps = 1;
      preload(2);
      for (int offset = 1; offset <= 6; offset++)
        alu_staging_fill(offset);
      alu_latency = 1;
      finish_run();
    endtask

    // findings of the design review

    task case_dr1();
      op_t op;
      longint accepted;
      logic [31:0] value;
      case_begin("dr1_load_to_closed_quadrant");
      idle(32);
      expect_status(5'h00);
      load_register(1, 0, 14, 32'hFFFF_FFFF, random_register());
      wait_edges(40);
      if (mem_ld_ready !== 1'b1)
        fail("mem_ld_ready low after a load to a closed quadrant");
      expect_register(1, 0, 14, newest_value(1, 0, 14), "load to a closed quadrant");
      case_end();

      case_begin("dr1_sfu_result_to_closed_quadrant");
      sfu_rsp_hold = 1;
      op = sfu_op(8'h0C, 0, 15, 16, 32'hFFFF_FFFF);
      issue(2, op, accepted);
      wait_finished(op.id);
      wait_edges(40);
      expect_status(5'h00);
      sfu_rsp_hold = 0;
      idle(20);
      if (sfu_rsp_ready !== 1'b1 && mem_ld_ready !== 1'b1)
        fail("readies low after an SFU result to a closed quadrant");
      expect_register(2, 0, 15, newest_value(2, 0, 15), "SFU result to a closed quadrant");
      case_end();

      case_begin("dr1_sfu_operands_to_closed_sfu");
      idle(32);
      expect_status(5'h00);
      op = sfu_op(8'h0D, 0, 17, 18, 32'hFFFF_FFFF);
      issue(3, op, accepted);
      drain_core(400);
      if (finished[op.id].captured[0] !== newest_value(3, 0, 18))
        fail("SFU operands sent to a closed SFU partition were lost or changed");
      case_end();

      // fill one quadrant's SFU queue while the pipe stalls, let everything
      // close, then drain; all 16 credits must come back
      case_begin("dr1_credit_return_to_closed_partition");
      sfu_req_hold = 1;
      for (int i = 0; i < 16; i++) begin
        op = sfu_op(8'(i), 1, i, 31 - i, 32'hFFFF_FFFF);
        claim_write(SOURCE_SFU, entry_index(0, 1, i));
        push_op(0, op);
      end
      wait_accepted(op.id, accepted);
      wait_edges(40);
      sfu_req_hold = 0;
      idle(40);
      expect_status(5'h00);
      sfu_req_hold = 1;
      for (int i = 0; i < 16; i++) begin
        op = sfu_op(8'(i + 16), 1, i + 16, i, 32'hFFFF_FFFF);
        claim_write(SOURCE_SFU, entry_index(0, 1, i + 16));
        push_op(0, op);
      end
      wait_edges(80);
      if (!accepted_at.exists(op.id))
        fail("quadrant 0 took fewer than 16 SFU ops after its credits returned");
      sfu_req_hold = 0;
      drain_core(1000);
      case_end();
    endtask

    task case_dr2();
      longint accepted;
      longint accepted_add;
      op_t op;
      op_t add;
      case_begin("dr2_load_then_dependent_add");
      // three even sources and an even destination at full rate
      gen_warps = 1;
      gen_op_percent = '{100, 0, 0, 0};
      gen_sfu_percent = 0;
      gen_load_percent = 0;
      gen_three_even_percent = 100;
      gen_full_mask_percent = 100;
      gen_enable = 1;
      wait_edges(20);
      gen_enable = 0;
      drain_core(400);
      fork
        begin
          for (int i = 0; i < 10; i++) begin
            op = alu_op(OP_ADD, 1, 6 + 2 * (i % 4), 8, 10, 12, 3'b111, 32'hFFFF_FFFF);
            issue(0, op, accepted);
          end
        end
        begin
          wait_edges(6);
          load_register(0, 1, 4, 32'hFFFF_FFFF, random_register());
          while (pending_writes[SOURCE_LOAD][entry_index(0, 1, 4)] != 0)
            @(engine_done);
          wait_edges(3);
          add = alu_op(OP_ADD, 1, 4, 4, 2, 0, 3'b011, 32'hFFFF_FFFF);
          issue(0, add, accepted_add);
          load_register(0, 1, 20, 32'hFFFF_FFFF, random_register());
        end
      join
      drain_core(400);
      expect_register(0, 1, 4, newest_value(0, 1, 4), "r4 after ld r4; add r4, r4, r2");
      if (newest_value(0, 1, 4) !== finished[add.id].result_data)
        fail("r4 does not hold the result of the add");
      expect_register(0, 1, 20, newest_value(0, 1, 20), "second load");
      case_end();
    endtask

    task case_dr3();
      op_t a;
      op_t s;
      op_t w;
      op_t b;
      longint edge_a;
      longint edge_b;
      longint accepted;
      case_begin("dr3_sfu_read_against_alu_write");
      // the result for r8 is held in the ALU pipe and released to complete at edge 4
      alu_latency = 40;
      w = alu_op(OP_XOR, 2, 8, 9, 11, 0, 3'b011, 32'hFFFF_FFFF);
      issue(1, w, accepted);
      wait_finished(w.id);
      wait_edges(4);
      a = alu_op(OP_FMA, 2, 1, 2, 4, 7, 3'b111, 32'hFFFF_FFFF);
      issue(1, a, edge_a);
      alu_latency = 4;
      for (int i = 0; i < alu_returns[1].size(); i++)
        alu_returns[1][i].due = edge_a + 1 + i;
      s = sfu_op(8'h77, 2, 3, 6, 32'hFFFF_FFFF);
      s.earliest = edge_a + 3;
      claim_write(SOURCE_SFU, entry_index(1, 2, 3));
      push_op(1, s);
      b = alu_op(OP_ADD, 2, 5, 10, 12, 14, 3'b111, 32'hFFFF_FFFF);
      b.earliest = edge_a + 4;
      issue(1, b, edge_b);
      $display("dr3: A at %0d, S at %0d, B at %0d", edge_a, accepted_at[s.id], edge_b);
      drain_core(400);
      case_end();
    endtask

    task case_dr4();
      op_t op;
      longint accepted;
      reg_value_t previous;
      reg_value_t after;
      case_begin("dr4_predicated_three_source_op");
      previous = newest_value(2, 1, 2);
      op = alu_op(OP_FMA, 1, 2, 4, 6, 8, 3'b111, 32'hFFFF_FF00);
      issue(2, op, accepted);
      drain_core(200);
      after = merge(previous, finished[op.id].result_data, 32'hFFFF_FF00);
      expect_register(2, 1, 2, after, "@P0 FFMA r2, r4, r6, r8 with threads 0-7 off");
      case_end();
    endtask

    task case_dr9();
      logic [1:0] status;
      logic [31:0] value;
      bit lost;
      longint assert_edge;
      reg_value_t previous;
      ring_item item;

      case_begin("dr9_ring_during_core_reset");
      assert_edge = now_edge + 1;
      reset_assert_edge = assert_edge;
      reset_release_edge = assert_edge + 200;
      wait_edges(70);
      ring_pass(random_ring_packet());
      ring_access(0, ADDR_ID, 32'd0, status, value, lost);
      if (lost || status !== RING_NOT_AVAILABLE)
        fail($sformatf("ring read during rst_n answered status %0d", status));
      ring_access(1, ADDR_CTRL, 32'h0000_0003, status, value, lost);
      if (lost || status !== RING_NOT_AVAILABLE)
        fail($sformatf("ring write during rst_n answered status %0d", status));
      ring_pass(random_ring_packet());
      ring_drain(100);
      wait_until_edge(reset_release_edge + 20);
      ring_read(ADDR_CTRL, value);
      if (value !== CTRL_RESET)
        fail($sformatf("CTRL reads %h after a write during rst_n", value));
      case_end();

      case_begin("dr9_ring_after_ring_reset");
      ring_pass(random_ring_packet());
      ring_reset_assert_edge = ring_now_edge + 1;
      ring_reset_release_edge = ring_reset_assert_edge + 4;
      while (ring_now_edge < ring_reset_release_edge - 1)
        wait_ring_edge();
      item = ring_make(1, ring_request(0, 0, ADDR_ID, 32'd0));
      ring_send_queue.push_back(item);
      ring_pass(random_ring_packet());
      while (!item.done && !item.lost)
        wait_ring_edge();
      if (item.lost || item.status !== RING_DONE)
        fail("ring request offered right after ring_rst_n was not answered");
      ring_drain(100);
      case_end();

      case_begin("dr9_alu_results_across_core_reset");
      previous = newest_value(3, 0, 9);
      assert_edge = now_edge + 1;
      reset_assert_edge = assert_edge;
      reset_release_edge = assert_edge + core_reset_minimum();
      for (int g = 0; g < 8; g++) begin
        alu_beat_t beat;
        beat.due = (g < 4) ? assert_edge + 20 + g : reset_release_edge + g - 3;
        beat.warp = 0;
        beat.dst = 5'd9;
        beat.group = 2'(g);
        beat.mask = 8'hFF;
        beat.data = random_beat();
        beat.last = 0;
        alu_injects[3].push_back(beat);
      end
      wait_until_edge(reset_release_edge + 20);
      drain_core(100);
      expect_register(3, 0, 9, previous, "register after ALU beats during and after rst_n");
      case_end();
    endtask

    task test_review();
      alu_latency = 4;
      preload(2);
      case_dr1();
      case_dr2();
      case_dr3();
      case_dr4();
      case_dr9();
      case_dr11();
      case_rw2();
      case_load_over_alu_word();
      case_absorbed_alu_word();
      finish_run();
    endtask

    // cases of the second review

    task case_rv1();
      op_t a;
      op_t b;
      longint edge_a;
      longint edge_b;
      reg_value_t expected;
      case_begin("rv1_two_masked_writes_one_register");
      a = alu_op(OP_CONST | 8'd1, 0, 5, 0, 0, 0, 3'b000, 32'h0000_FFFF);
      b = alu_op(OP_CONST | 8'd2, 0, 5, 0, 0, 0, 3'b000, 32'hFFFF_0000);
      claim_write(SOURCE_ALU, entry_index(0, 0, 5));
      claim_write(SOURCE_ALU, entry_index(0, 0, 5));
      push_op(0, a);
      push_op(0, b);
      wait_accepted(a.id, edge_a);
      wait_accepted(b.id, edge_b);
      drain_core(200);
      expected = merge(splat(32'd2), splat(32'd1), 32'h0000_FFFF);
      expect_register(0, 0, 5, expected, "r5 after A (threads 0-15) and B (threads 16-31)");
      case_end();
    endtask

    task case_rv2();
      op_t s;
      op_t op;
      longint edge_s;
      longint accepted;
      reg_value_t old_value;
      case_begin("rv2_sfu_read_starvation");
      drain_core(200);
      old_value = newest_value(1, 0, 4);
      sfu_req_hold = 1;
      s = sfu_op(8'h3A, 0, 21, 4, 32'hFFFF_FFFF);
      issue(1, s, edge_s);
      for (int i = 0; i < 12; i++) begin
        op = alu_op(OP_ADD, 0, (i == 2) ? 4 : 6 + 2 * (i % 3), 8, 10, 12, 3'b111, 32'hFFFF_FFFF);
        op.earliest = edge_s + 4 + 4 * i;
        issue(1, op, accepted);
      end
      wait_edges(20);
      sfu_req_hold = 0;
      wait_finished(s.id);
      if (finished[s.id].captured[0] !== old_value)
        fail("SFU op did not read the old r4");
      drain_core(400);
      case_end();
    endtask

    task case_rv3();
      op_t op;
      longint accepted;
      case_begin("rv3_reset_with_roots_closed");
      idle(32);
      expect_status(5'h00);
      core_reset(core_reset_minimum());
      wait_edges(20);
      op = alu_op(OP_ADD, 0, 25, 26, 27, 28, 3'b111, 32'hFFFF_FFFF);
      issue(2, op, accepted);
      op = sfu_op(8'h19, 0, 26, 27, 32'hFFFF_FFFF);
      issue(3, op, accepted);
      load_register(0, 0, 27, 32'hFFFF_FFFF, random_register());
      drain_core(400);
      expect_register(0, 0, 27, newest_value(0, 0, 27), "load after a reset with roots closed");
      expect_register(2, 0, 28, newest_value(2, 0, 28), "register kept across the reset");
      case_end();
    endtask

    task case_rv4();
      reg_value_t load_old;
      reg_value_t sfu_old;
      op_t op;
      longint accepted;
      case_begin("rv4_reset_between_return_beats");
      drain_core(200);
      load_old = newest_value(2, 0, 16);
      sfu_old = newest_value(2, 0, 17);
      sfu_rsp_hold = 1;
      op = sfu_op(8'h5C, 0, 17, 18, 32'hFFFF_FFFF);
      issue(2, op, accepted);
      op = alu_op(OP_SUB, 0, 19, 20, 21, 0, 3'b011, 32'hFFFF_FFFF);
      issue(2, op, accepted);
      wait_finished(op.id);
      wait_edges(30);
      sfu_rsp_hold = 0;
      load_gap_percent = 0;
      sfu_gap_percent = 0;
      load_register(2, 0, 16, 32'hFFFF_FFFF, random_register());
      // stop after two beats of each
      while (!(load_current_group[2] >= 2 && sfu_current_group[2] >= 1))
        @(engine_done);
      core_reset(core_reset_minimum());
      wait_edges(20);
      expect_register(2, 0, 16, load_old, "load cut by a reset");
      expect_register(2, 0, 17, sfu_old, "SFU result cut by a reset");
      load_and_wait(2, 0, 16, 32'hFFFF_FFFF, random_register());
      expect_register(2, 0, 16, newest_value(2, 0, 16), "load after the reset");
      case_end();
    endtask

    task case_rv5();
      case_begin("rv5_read_before_t3_old_or_new");
      sched_in_order = 1;
      for (int offset = -2; offset <= 3; offset++) begin
        raw_sweep(SOURCE_LOAD, offset, 32'hFFFF_FFFF);
        raw_sweep(SOURCE_LOAD, offset, 32'h00FF_FF00);
      end
      for (int offset = 1; offset <= 3; offset++) begin
        raw_sweep(SOURCE_ALU, offset, 32'hFFFF_FFFF);
        raw_sweep(SOURCE_SFU, offset, 32'hF0F0_F0F0);
      end
      sched_in_order = 0;
      case_end();
    endtask

    task test_review2();
      alu_latency = 3;
      preload(1);
      case_rv1();
      case_rv2();
      case_rv3();
      case_rv4();
      case_rv5();
      case_sfu_beside_alu_slot2();
      finish_run();
    endtask

    `include "smrf_tb_staging.svh"

    task run(string name, int seed, bit backpressure);
      wait_until_edge(110);
      while (ring_now_edge < 8)
        wait_ring_edge();
      case (name)
        "workload": test_workload();
        "random": test_random(seed, backpressure);
        "masks": test_masks();
        "reset_core": test_reset_core();
        "reset_ring": test_reset_ring();
        "reset_both": test_reset_both();
        "ring": test_ring();
        "gating": test_gating();
        "review": test_review();
        "review2": test_review2();
        "latency": test_latency();
        "alu_staging": test_alu_staging();
        default: fail($sformatf("no run named %s", name));
      endcase
    endtask

  endclass
