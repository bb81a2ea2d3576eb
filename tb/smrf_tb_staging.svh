// Staging under heavy traffic in one bank group: the cases of the staging proofs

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
