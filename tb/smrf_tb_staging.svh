// Staging cases: heavy traffic in one bank group (the cases of the staging proofs), and what a completing
// word takes over from the older words of its register

    // Three partly masked ALU results for one even register of quadrant 0 come
    // back to back and a fourth follows, while two ALU ops with three even
    // sources and an SFU op with an even source are taken, and a partly masked
    // load for an even register is replaced by a whole one while it waits.
    // Urgent and aged reads hold the even banks as the load word asks for its
    // write. The ops are offered op_offset edges after the first result, the
    // SFU op sfu_offset edges after the first op, and the loads are released
    // load_offset edges after the first result.
    task even_group_squeeze(int op_offset, int sfu_offset, int load_offset);
      localparam int Q = 0;
      localparam int R = 4;
      logic [31:0] masks [4] = '{32'h7FFF_FFFF, 32'h34B7_87FE, 32'h2208_4022, 32'hFFFF_0F0F};
      op_t op;
      longint accepted;
      longint start;
      int ids [$];
      int first;
      alu_latency = 100000;
      sfu_latency_min = 100000;
      sfu_latency_max = 100000;
      drain_core(400);

      // results held in the ALU pipe until start
      for (int i = 0; i < 4; i++) begin
        op = alu_op(OP_XOR, 0, (i < 3) ? R : R + 2, 2, 28, 0, 3'b011, masks[i]);
        issue(Q, op, accepted);
        ids.push_back(op.id);
      end
      foreach (ids[i])
        wait_finished(ids[i]);
      start = now_edge + 8;
      first = -1;
      for (int i = 0; i < alu_returns[Q].size(); i++)
        if (first < 0 && alu_returns[Q][i].due > now_edge + 1000)
          first = i;
      for (int i = first; i < alu_returns[Q].size(); i++)
        alu_returns[Q][i].due = start + i - first;

      for (int i = 0; i < 2; i++) begin
        word_t word;
        word.quad = Q;
        word.warp = 0;
        word.dst = 5'd16;
        word.mask = (i == 0) ? 32'h444A_BBBB : 32'hFFFF_FFFF;
        word.data = random_register();
        word.ready_edge = start + load_offset + 4 * i;
        word.tracked = 1;
        claim_write(SOURCE_LOAD, entry_index(Q, 0, 16));
        load_queue[Q].push_back(word);
      end

      alu_latency = 3;
      sfu_latency_min = 4;
      sfu_latency_max = 8;
      for (int i = 0; i < 2; i++) begin
        op = alu_op(OP_FMA, 0, 20 + 2 * i, 8, 10, 12, 3'b111, 32'hFFFF_FFFF);
        op.earliest = start + op_offset + 4 * i;
        claim_write(SOURCE_ALU, entry_index(Q, 0, op.dst));
        push_op(Q, op);
      end
      op = sfu_op(8'h64, 0, 26, 14, 32'hFFFF_FFFF);
      op.earliest = start + op_offset + sfu_offset;
      claim_write(SOURCE_SFU, entry_index(Q, 0, 26));
      push_op(Q, op);
      drain_core(1000);

      expect_register(Q, 0, R, newest_value(Q, 0, R), "ALU results for one register in a busy group");
      expect_register(Q, 0, R + 2, newest_value(Q, 0, R + 2), "ALU result after three for one register");
      expect_register(Q, 0, 16, newest_value(Q, 0, 16), "load replaced while it waits");
      for (int i = 0; i < 2; i++)
        expect_register(Q, 0, 20 + 2 * i, newest_value(Q, 0, 20 + 2 * i), "three-source result");
    endtask

    task case_dr11();
      int saved_alu;
      int saved_sfu_min;
      int saved_sfu_max;
      saved_alu = alu_latency;
      saved_sfu_min = sfu_latency_min;
      saved_sfu_max = sfu_latency_max;
      case_begin("dr11_staged_word_in_a_busy_even_group");
      for (int op_offset = 0; op_offset <= 1; op_offset++)
        for (int sfu_offset = 2; sfu_offset <= 3; sfu_offset++)
          for (int load_offset = -10; load_offset <= -6; load_offset++)
            even_group_squeeze(op_offset, sfu_offset, load_offset);
      case_end();
      alu_latency = saved_alu;
      sfu_latency_min = saved_sfu_min;
      sfu_latency_max = saved_sfu_max;
    endtask

    // A partly masked load for odd register r11 of quadrant 0, whose last beat
    // comes four or more cycles after that of an ALU result for r11, completes
    // while the ALU word waits behind urgent and aged reads of the odd banks.
    // Two ALU ops with three odd sources, two SFU ops with odd sources and two
    // partly masked SFU results for odd registers keep the group busy, and three
    // more ALU results follow back to back, the middle two for one register, so
    // that the fourth needs the first word's slot. Offsets are in edges from the
    // first ALU result's group 0 at its port.
    task odd_group_absorb(int first_op, int sfu_read, int sfu_result, int load_offset, logic [31:0] first_mask);
      localparam int Q = 0;
      localparam int W = 0;
      logic [31:0] alu_masks [4] = '{first_mask, 32'hDCFF_6F67, 32'h117F_FAFF, 32'hFFFF_FFFF};
      int alu_dst [4] = '{11, 19, 19, 21};
      logic [31:0] sfu_masks [2] = '{32'h0000_0010, 32'h2000_EFFF};
      int sfu_dst [2] = '{13, 27};
      op_t op;
      longint accepted;
      longint start;
      int ids [$];
      int first;
      word_t word;
      alu_latency = 100000;
      sfu_latency_min = 100000;
      sfu_latency_max = 100000;
      drain_core(400);

      // results held in the ALU pipe and in the SFU until start
      for (int i = 0; i < 4; i++) begin
        op = alu_op(OP_XOR, W, alu_dst[i], 2, 28, 0, 3'b011, alu_masks[i]);
        issue(Q, op, accepted);
        ids.push_back(op.id);
      end
      for (int i = 0; i < 2; i++) begin
        op = sfu_op(8'h64, W, sfu_dst[i], 6, sfu_masks[i]);
        issue(Q, op, accepted);
        ids.push_back(op.id);
      end
      foreach (ids[i])
        wait_finished(ids[i]);
      start = now_edge + 10;
      first = -1;
      for (int i = 0; i < alu_returns[Q].size(); i++)
        if (first < 0 && alu_returns[Q][i].due > now_edge + 1000)
          first = i;
      for (int i = first; i < alu_returns[Q].size(); i++)
        alu_returns[Q][i].due = start + i - first;
      foreach (sfu_returns[i])
        if (sfu_returns[i].quad == Q && sfu_returns[i].ready_edge > now_edge + 1000)
          sfu_returns[i].ready_edge = start + sfu_result + (sfu_returns[i].dst == 5'd27 ? 4 : 0);

      word.quad = Q;
      word.warp = W;
      word.dst = 5'd11;
      word.mask = 32'h0002_0010;
      word.data = random_register();
      word.ready_edge = start + load_offset;
      word.tracked = 1;
      claim_write(SOURCE_LOAD, entry_index(Q, W, 11));
      load_queue[Q].push_back(word);

      alu_latency = 3;
      sfu_latency_min = 4;
      sfu_latency_max = 8;
      for (int i = 0; i < 2; i++) begin
        op = alu_op(OP_FMA, W, 18 + 2 * i, 1, 3, 5, 3'b111, 32'hFFFF_FFFF);
        op.earliest = start + first_op + 5 * i;
        claim_write(SOURCE_ALU, entry_index(Q, W, op.dst));
        push_op(Q, op);
        op = sfu_op(8'h64, W, 24 + 2 * i, 7 + 2 * i, 32'hFFFF_FFFF);
        op.earliest = start + (i == 0 ? sfu_read : 4);
        claim_write(SOURCE_SFU, entry_index(Q, W, op.dst));
        push_op(Q, op);
      end
      drain_core(1000);

      expect_register(Q, W, 11, newest_value(Q, W, 11), "load that absorbs an ALU word");
      expect_register(Q, W, 19, newest_value(Q, W, 19), "two partly masked ALU results for one register");
      expect_register(Q, W, 21, newest_value(Q, W, 21), "ALU result that needs the first word's slot");
      foreach (sfu_dst[i])
        expect_register(Q, W, sfu_dst[i], newest_value(Q, W, sfu_dst[i]), "SFU result in the busy group");
    endtask

    task case_rw2();
      int saved_alu;
      int saved_sfu_min;
      int saved_sfu_max;
      saved_alu = alu_latency;
      saved_sfu_min = sfu_latency_min;
      saved_sfu_max = sfu_latency_max;
      case_begin("rw2_absorbed_alu_word_in_a_busy_odd_group");
      for (int first_op = -4; first_op <= 2; first_op += 3)
        for (int sfu_read = 3; sfu_read <= 5; sfu_read += 2)
          for (int load_offset = 4; load_offset <= 6; load_offset += 2)
            for (int sfu_result = -8; sfu_result <= 6; sfu_result += 14)
              for (int partial = 0; partial < 2; partial++)
                odd_group_absorb(first_op, sfu_read, sfu_result, load_offset, partial ? 32'h7FFF_FFFF : 32'hFFFF_FFFF);
      case_end();
      alu_latency = saved_alu;
      sfu_latency_min = saved_sfu_min;
      sfu_latency_max = saved_sfu_max;
    endtask

    // A load that takes every thread of an ALU word frees the ALU slot and
    // starts its wait at 0 (specification, Bank priority). In quadrant q, a
    // full SFU result for odd register r9 completes, then an ALU word of r9
    // that leaves out thread 25, in ALU slot 1 behind an ALU word of r11. The
    // ALU word takes the SFU word's threads but thread 25 and asks for its
    // write at once, and in that cycle a load of r9 with the ALU word's mask
    // completes and takes over. The load leads with the register covered and
    // is written at once, so op_ready is high again from the edge after it
    // leads. ALU ops with no source and an empty mask are offered every four
    // edges in the given phase. From that edge on no op waits: one offered
    // before it is taken there, and one offered later at the first edge where
    // it is offered. Offsets are edges from the first ALU beat at its port.
    localparam int ABSORB_SFU_RELEASE = 1;
    localparam int ABSORB_LOAD_RELEASE = 3;
    localparam int ABSORB_READY = 11;

    task load_over_alu_word_one(int q, int phase);
      localparam int R = 9;
      localparam logic [31:0] MASK = 32'hFDFF_FFFF;
      op_t op;
      op_t ops [7];
      longint accepted;
      longint previous;
      longint offered_from;
      longint due;
      longint start;
      int ids [$];
      int first;
      int saved_alu;
      int saved_min;
      int saved_max;
      bit released;
      word_t word;
      drain_core(400);
      wait_edges(12);

      // the ALU results and the SFU result, held in the pipes
      saved_alu = alu_latency;
      saved_min = sfu_latency_min;
      saved_max = sfu_latency_max;
      alu_latency = 100000;
      sfu_latency_min = 100000;
      sfu_latency_max = 100000;
      op = sfu_op(8'h5A, 0, R, 3, 32'hFFFF_FFFF);
      issue(q, op, accepted);
      ids.push_back(op.id);
      for (int i = 0; i < 2; i++) begin
        op = alu_op(OP_XOR, 0, (i == 0) ? R + 2 : R, 2, 4, 0, 3'b011, (i == 0) ? 32'hFFFF_FFFF : MASK);
        issue(q, op, accepted);
        ids.push_back(op.id);
      end
      foreach (ids[i])
        wait_finished(ids[i]);
      sfu_latency_min = saved_min;
      sfu_latency_max = saved_max;
      wait_edges(12);
      start = now_edge + 8;
      first = -1;
      for (int i = 0; i < alu_returns[q].size(); i++)
        if (first < 0 && alu_returns[q][i].due > now_edge + 1000)
          first = i;
      released = 0;
      foreach (sfu_returns[i])
        if (!released && sfu_returns[i].quad == q && sfu_returns[i].ready_edge > now_edge + 1000) begin
          sfu_returns[i].ready_edge = start + ABSORB_SFU_RELEASE;
          released = 1;
        end
      if (first < 0 || first + 8 > alu_returns[q].size() || !released) begin
        fail($sformatf("quadrant %0d: the held results of ops %0d to %0d are not in the return queues", q, ids[0],
                       ids[2]));
        alu_latency = saved_alu;
        drain_core(400);
        return;
      end
      for (int i = 0; i < 8; i++)
        alu_returns[q][first + i].due = start + i;

      word.quad = q;
      word.warp = 0;
      word.dst = 5'(R);
      word.mask = MASK;
      word.data = random_register();
      word.ready_edge = start + ABSORB_LOAD_RELEASE;
      word.tracked = 1;
      claim_write(SOURCE_LOAD, entry_index(q, 0, R));
      load_queue[q].push_back(word);

      // the check ops' results return after the window
      alu_latency = 60;
      for (int i = 0; i < 7; i++) begin
        ops[i] = alu_op(OP_MOV, 0, 16, 0, 0, 0, 3'b000, 32'd0);
        ops[i].earliest = start - 4 + phase + 4 * i;
        claim_write(SOURCE_ALU, entry_index(q, 0, ops[i].dst));
        push_op(q, ops[i]);
      end
      for (int i = 0; i < 7; i++) begin
        wait_accepted(ops[i].id, accepted);
        offered_from = (i > 0 && previous + 4 > ops[i].earliest) ? previous + 4 : ops[i].earliest;
        due = (offered_from > start + ABSORB_READY) ? offered_from : start + ABSORB_READY;
        if (i > 0 && accepted >= start + ABSORB_READY && accepted != due) begin
          fail($sformatf("sched%0d: ALU op %0d with no source, offered from edge %0d after a load took every thread of an ALU word of r%0d, was taken at edge %0d, not %0d",
                         q, ops[i].id, offered_from, R, accepted, due));
          break;
        end
        previous = accepted;
      end
      alu_latency = saved_alu;
      drain_core(400);
    endtask

    task case_load_over_alu_word();
      case_begin("load_taking_every_thread_of_an_alu_word");
      for (int q = 0; q < 4; q++)
        for (int phase = 0; phase < 4; phase += 2)
          load_over_alu_word_one(q, phase);
      case_end();
    endtask

    // A load that completes with no ALU word of its register staged starts its
    // wait at 0, whatever wait the other load slot last had. Two full loads for
    // odd registers r13 and r15 of quadrant q come back to back, so the second
    // takes load slot 1, and it completes together with a full ALU word for
    // r17, which goes first by rank, so the second load is written a cycle
    // late. Then a lone full load for r19 comes into load slot 0 of the idle
    // quadrant, once for each phase of ALU ops with no source offered every
    // four edges. Nothing holds op_ready beside it, so each op after the first
    // must be taken at the first edge where it is offered.
    localparam int LOAD_SLOT_WAIT_ALU = 12;

    task load_slot_wait_one(int q);
      op_t op;
      op_t ops [6];
      longint accepted;
      longint previous;
      longint offered_from;
      longint start;
      int first;
      int saved_alu;
      word_t word;
      drain_core(400);
      wait_edges(12);

      // the ALU result, held in the pipe
      saved_alu = alu_latency;
      alu_latency = 100000;
      op = alu_op(OP_XOR, 0, 17, 2, 4, 0, 3'b011, 32'hFFFF_FFFF);
      issue(q, op, accepted);
      wait_finished(op.id);
      alu_latency = saved_alu;
      wait_edges(12);
      start = now_edge + 8;
      first = -1;
      for (int i = 0; i < alu_returns[q].size(); i++)
        if (first < 0 && alu_returns[q][i].due > now_edge + 1000)
          first = i;
      if (first < 0 || first + 4 > alu_returns[q].size()) begin
        fail($sformatf("alu%0d: the 4 held result beats of op %0d are not in the return queue", q, op.id));
        drain_core(400);
        return;
      end
      for (int i = 0; i < 4; i++)
        alu_returns[q][first + i].due = start + LOAD_SLOT_WAIT_ALU + i;
      for (int i = 0; i < 2; i++) begin
        word.quad = q;
        word.warp = 0;
        word.dst = 5'(13 + 2 * i);
        word.mask = 32'hFFFF_FFFF;
        word.data = random_register();
        word.ready_edge = start;
        word.tracked = 1;
        claim_write(SOURCE_LOAD, entry_index(q, 0, word.dst));
        load_queue[q].push_back(word);
      end
      drain_core(400);

      // the lone load, in each phase
      alu_latency = 60;
      for (int phase = 0; phase < 4; phase++) begin
        wait_edges(12);
        start = now_edge + 8;
        word.dst = 5'd19;
        word.data = random_register();
        word.ready_edge = start;
        claim_write(SOURCE_LOAD, entry_index(q, 0, word.dst));
        load_queue[q].push_back(word);
        for (int i = 0; i < 6; i++) begin
          ops[i] = alu_op(OP_MOV, 0, 16, 0, 0, 0, 3'b000, 32'd0);
          ops[i].earliest = start - 4 + phase + 4 * i;
          claim_write(SOURCE_ALU, entry_index(q, 0, ops[i].dst));
          push_op(q, ops[i]);
        end
        for (int i = 0; i < 6; i++) begin
          wait_accepted(ops[i].id, accepted);
          offered_from = (i > 0 && previous + 4 > ops[i].earliest) ? previous + 4 : ops[i].earliest;
          if (i > 0 && accepted != offered_from) begin
            fail($sformatf("sched%0d: ALU op %0d with no source, offered from edge %0d beside a lone load for r19, was taken at edge %0d",
                           q, ops[i].id, offered_from, accepted));
            break;
          end
          previous = accepted;
        end
        drain_core(400);
      end
      alu_latency = saved_alu;
    endtask

    task case_load_slot_wait();
      case_begin("lone_load_after_a_wait_in_the_other_load_slot");
      for (int q = 0; q < 4; q++)
        load_slot_wait_one(q);
      case_end();
    endtask

    // A partly masked load that absorbs an ALU word takes the op_ready term of
    // a leading partly masked ALU word until its write is granted
    // (specification, Bank priority). In quadrant q, an ALU word of odd
    // register r21 with threads 8 to 31 completes, and a load of r21 with
    // threads 0 to 15 completes while the ALU word waits for its write, in
    // load slot 1 behind a full load of r23. The ALU word keeps threads 16 to
    // 31 behind the load. op_ready is low from the edge after the ALU word's
    // first beat, which leaves out threads, until the load's write is granted,
    // and high at the next edge. ALU ops with no source and an empty mask are
    // offered every four edges in the given phase. None may be taken in that
    // window, and the one waiting at its end is taken at the next edge. Edges
    // are counted from the ALU word's first beat at its port.
    localparam int ABSORBED_FIRST_LOAD = -9;
    localparam int ABSORBED_HELD = 9;

    task absorbed_alu_word_one(int q, int phase);
      localparam int R = 21;
      op_t op;
      op_t ops [7];
      longint accepted;
      longint previous;
      longint offered_from;
      longint start;
      int first;
      int saved_alu;
      word_t word;
      drain_core(400);
      wait_edges(12);

      // the ALU result, held in the pipe
      saved_alu = alu_latency;
      alu_latency = 100000;
      op = alu_op(OP_XOR, 0, R, 2, 4, 0, 3'b011, 32'hFFFF_FF00);
      issue(q, op, accepted);
      wait_finished(op.id);
      wait_edges(12);
      start = now_edge + 16;
      first = -1;
      for (int i = 0; i < alu_returns[q].size(); i++)
        if (first < 0 && alu_returns[q][i].due > now_edge + 1000)
          first = i;
      if (first < 0 || first + 4 > alu_returns[q].size()) begin
        fail($sformatf("alu%0d: the 4 held result beats of op %0d are not in the return queue", q, op.id));
        alu_latency = saved_alu;
        drain_core(400);
        return;
      end
      for (int i = 0; i < 4; i++)
        alu_returns[q][first + i].due = start + i;
      for (int i = 0; i < 2; i++) begin
        word.quad = q;
        word.warp = 0;
        word.dst = 5'((i == 0) ? R + 2 : R);
        word.mask = (i == 0) ? 32'hFFFF_FFFF : 32'h0000_FFFF;
        word.data = random_register();
        word.ready_edge = start + ABSORBED_FIRST_LOAD;
        word.tracked = 1;
        claim_write(SOURCE_LOAD, entry_index(q, 0, word.dst));
        load_queue[q].push_back(word);
      end

      // the check ops' results return after the window
      alu_latency = 60;
      for (int i = 0; i < 7; i++) begin
        ops[i] = alu_op(OP_MOV, 0, 16, 0, 0, 0, 3'b000, 32'd0);
        ops[i].earliest = start - 12 + phase + 4 * i;
        claim_write(SOURCE_ALU, entry_index(q, 0, ops[i].dst));
        push_op(q, ops[i]);
      end
      for (int i = 0; i < 7; i++) begin
        wait_accepted(ops[i].id, accepted);
        offered_from = (i > 0 && previous + 4 > ops[i].earliest) ? previous + 4 : ops[i].earliest;
`ifndef BENCH_MODEL
        if (accepted > start && accepted <= start + ABSORBED_HELD) begin
          fail($sformatf("sched%0d: ALU op %0d was taken at edge %0d, while an ALU word of r%0d or the load that absorbs it holds op_ready low (edges %0d to %0d)",
                         q, ops[i].id, accepted, R, start + 1, start + ABSORBED_HELD));
          break;
        end
`endif
        if (offered_from <= start + ABSORBED_HELD && accepted > start + ABSORBED_HELD + 1) begin
          fail($sformatf("sched%0d: ALU op %0d, offered from edge %0d, was taken at edge %0d, after the load's write freed op_ready at edge %0d",
                         q, ops[i].id, offered_from, accepted, start + ABSORBED_HELD + 1));
          break;
        end
        previous = accepted;
      end
      alu_latency = saved_alu;
      drain_core(400);
    endtask

    task case_absorbed_alu_word();
      case_begin("partly_masked_load_absorbing_an_alu_word");
      for (int q = 0; q < 4; q++)
        for (int phase = 0; phase < 4; phase += 2)
          absorbed_alu_word_one(q, phase);
      case_end();
    endtask

    // An SFU result completes beside a complete ALU word in ALU slot 2, which
    // is of another register and must be written as usual (specification,
    // Write-back). In quadrant q, an ALU op with three odd sources holds the
    // odd banks with urgent reads as a partly masked ALU word of odd register
    // r7 asks for its merge read, so a second ALU word of r7 completes before
    // the first is written and keeps it staged behind. The third ALU result,
    // for r9, then finds ALU slots 0 and 1 taken. A full SFU result for r11
    // completes sfu_shift edges around the cycle in which the r9 word first
    // asks for its write, which is granted at once. Offsets are edges from the
    // first ALU beat at its port.
    localparam int SLOT2_OP = 2;
    localparam int SLOT2_SFU_RELEASE = 7;

    task sfu_beside_alu_slot2_one(int q, int sfu_shift);
      logic [31:0] masks [3] = '{32'h7FFF_FFFF, 32'h7FFF_FFFE, 32'hFFFF_FFFF};
      int dst [3] = '{7, 7, 9};
      op_t op;
      longint accepted;
      longint start;
      int ids [$];
      int first;
      int saved_alu;
      int saved_min;
      int saved_max;
      bit released;
      drain_core(400);
      wait_edges(12);

      // the ALU results and the SFU result, held in the pipes
      saved_alu = alu_latency;
      saved_min = sfu_latency_min;
      saved_max = sfu_latency_max;
      alu_latency = 100000;
      sfu_latency_min = 100000;
      sfu_latency_max = 100000;
      op = sfu_op(8'h5A, 0, 11, 3, 32'hFFFF_FFFF);
      issue(q, op, accepted);
      ids.push_back(op.id);
      // constants that differ from op to op, so that a lost write shows
      for (int i = 0; i < 3; i++) begin
        op = alu_op(OP_CONST | 8'(next_op_id % 128), 0, dst[i], 2, 4, 0, 3'b011, masks[i]);
        issue(q, op, accepted);
        ids.push_back(op.id);
      end
      foreach (ids[i])
        wait_finished(ids[i]);
      sfu_latency_min = saved_min;
      sfu_latency_max = saved_max;
      wait_edges(12);
      start = now_edge + 8;
      first = -1;
      for (int i = 0; i < alu_returns[q].size(); i++)
        if (first < 0 && alu_returns[q][i].due > now_edge + 1000)
          first = i;
      released = 0;
      foreach (sfu_returns[i])
        if (!released && sfu_returns[i].quad == q && sfu_returns[i].ready_edge > now_edge + 1000) begin
          sfu_returns[i].ready_edge = start + SLOT2_SFU_RELEASE + sfu_shift;
          released = 1;
        end
      if (first < 0 || first + 12 > alu_returns[q].size() || !released) begin
        fail($sformatf("quadrant %0d: the held results of ops %0d to %0d are not in the return queues", q, ids[0],
                       ids[3]));
        alu_latency = saved_alu;
        drain_core(400);
        return;
      end
      for (int i = 0; i < 12; i++)
        alu_returns[q][first + i].due = start + i;

      // the op whose urgent reads hold the odd banks
      alu_latency = 60;
      op = alu_op(OP_FMA, 0, 25, 1, 3, 5, 3'b111, 32'hFFFF_FFFF);
      op.earliest = start + SLOT2_OP;
      claim_write(SOURCE_ALU, entry_index(q, 0, op.dst));
      push_op(q, op);
      alu_latency = saved_alu;
      drain_core(400);

      expect_register(q, 0, 9, newest_value(q, 0, 9), "ALU result in ALU slot 2 beside an SFU result");
      expect_register(q, 0, 7, newest_value(q, 0, 7), "two partly masked ALU results for one register");
      expect_register(q, 0, 11, newest_value(q, 0, 11), "SFU result beside ALU slot 2");
    endtask

    task case_sfu_beside_alu_slot2();
      case_begin("sfu_result_beside_alu_slot_2");
      for (int q = 0; q < 4; q++)
        for (int sfu_shift = -1; sfu_shift <= 1; sfu_shift++)
          sfu_beside_alu_slot2_one(q, sfu_shift);
      case_end();
    endtask
