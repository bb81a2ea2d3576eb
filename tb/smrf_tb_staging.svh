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
