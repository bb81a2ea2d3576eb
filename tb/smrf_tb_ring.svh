// Ring master: sends packets, checks every packet that leaves the block

  class ring_item;
    int id;
    ring_packet_t sent;
    bit local_access;
    realtime take_time;
    longint take_edge;
    int take_epoch;
    longint issue_low [4];
    longint sfu_low;
    logic [31:0] ctrl_at_take;
    bit forward_checked;
    bit delayed;
    bit done;
    bit lost;
    logic [1:0] status;
    logic [31:0] data;
  endclass

  ring_item ring_send_queue [$];
  ring_item ring_expect [$];
  ring_item ring_offer;
  bit ring_offering;
  bit ring_taken_last;
  bit ring_out_offered_last;
  logic [47:0] ring_out_last;
  int ring_out_ready_percent;
  int ring_next_id;
  longint ring_edge;
  longint ring_reset_assert_edge;
  longint ring_reset_release_edge;
  longint ring_reset_started_edge;
  bit ring_reset_acted;
  realtime last_local_response_time;
  bit ring_backpressure_since_take;

  // a write to one of these may have been lost to a reset
  bit issue_uncertain [5];
  logic [31:0] issue_alternative [5];

  // STATUS value that a read must return, when the bench knows it
  bit status_known;
  logic [4:0] status_expected;

  always @(posedge ring_clk)
    ring_edge <= ring_edge + 1;

  function automatic bit core_reset_overlaps(realtime from_time);
    return rst_n !== 1'b1 || core_reset_released_at >= from_time;
  endfunction

  // Check one local response against the registers
  function automatic void check_local_response(ring_item item, ring_packet_t packet);
    logic [5:0] address;
    bit write;
    bit reset_window;
    bit must_be_unavailable;
    bit may_be_unavailable;
    bit known_address;
    bit read_only;
    int quad;
    address = item.sent.address;
    write = item.sent.write;
    item.status = packet.status;
    item.data = packet.data;
    item.done = 1;
    if (write && address == ADDR_CTRL)
      ctrl_write_pending = 0;
    if (packet.address !== address)
      fail($sformatf("ring response address %h for request %h", packet.address, address));
    reset_window = core_reset_overlaps(item.take_time - 45.0) || item.take_epoch != reset_epoch;
    must_be_unavailable = rst_n !== 1'b1 && core_reset_low_since <= item.take_time - 40.0;
    may_be_unavailable = reset_window || last_local_response_time >= item.take_time - 80.0;
    known_address = address == ADDR_ID || address == ADDR_CTRL || address == ADDR_STATUS ||
                    (address >= ADDR_ISSUE0 && address <= ADDR_SFU_ISSUE);
    read_only = address == ADDR_ID || address == ADDR_STATUS;
    last_local_response_time = $realtime;
    if (must_be_unavailable) begin
      if (packet.status !== RING_NOT_AVAILABLE)
        fail($sformatf("ring access to %h during rst_n answered with status %0d", address, packet.status));
      return;
    end
    if (packet.status === RING_NOT_AVAILABLE) begin
      if (!may_be_unavailable)
        fail($sformatf("ring access to %h answered not available with the core idle", address));
      return;
    end
    if (!known_address || (write && read_only)) begin
      if (packet.status !== RING_NO_REGISTER)
        fail($sformatf("ring access to %h (write %0d) answered status %0d, expected 2", address, write,
                       packet.status));
      if (!known_address && packet.data !== 32'd0)
        fail($sformatf("ring access to unknown address %h returned data %h", address, packet.data));
      return;
    end
    if (packet.status !== RING_DONE) begin
      fail($sformatf("ring access to %h answered status %0d", address, packet.status));
      return;
    end
    if (write) begin
      if (packet.data !== item.sent.data)
        fail($sformatf("ring write to %h returned data %h, written %h", address, packet.data, item.sent.data));
      if (reset_window)
        return;
      if (address == ADDR_CTRL) begin
        ctrl_value = item.sent.data & 32'h1F;
        ctrl_written_edge = now_edge;
        ctrl_uncertain = 0;
      end else if (address == ADDR_SFU_ISSUE) begin
        sfu_started = item.sent.data;
        sfu_finished = item.sent.data;
        issue_uncertain[4] = 0;
      end else begin
        issue_count[address - ADDR_ISSUE0] = item.sent.data;
        issue_uncertain[address - ADDR_ISSUE0] = 0;
      end
      return;
    end
    case (address)
      ADDR_ID:
        if (packet.data !== ID_BASE && packet.data !== ID_FINAL)
          fail($sformatf("ID reads %h", packet.data));
      ADDR_CTRL: begin
        if (ctrl_uncertain && packet.data === ctrl_alternative) begin
          ctrl_value = ctrl_alternative;
          ctrl_uncertain = 0;
        end else if (!reset_window && packet.data !== ctrl_value)
          fail($sformatf("CTRL reads %h, expected %h", packet.data, ctrl_value));
        else if (reset_window && packet.data !== ctrl_value && packet.data !== CTRL_RESET &&
                 packet.data !== item.ctrl_at_take)
          fail($sformatf("CTRL reads %h across a core reset", packet.data));
      end
      ADDR_STATUS: begin
        if (packet.data[31:5] !== '0)
          fail($sformatf("STATUS reads %h, bits 31:5 must be 0", packet.data));
        if (status_known && packet.data[4:0] !== status_expected)
          fail($sformatf("STATUS reads %h, expected %h", packet.data, status_expected));
      end
      default: begin
        longint low;
        longint high;
        int slot;
        slot = (address == ADDR_SFU_ISSUE) ? 4 : address - ADDR_ISSUE0;
        low = (slot == 4) ? item.sfu_low : item.issue_low[slot];
        high = (slot == 4) ? sfu_started : issue_count[slot];
        if (issue_uncertain[slot] && packet.data === issue_alternative[slot]) begin
          issue_uncertain[slot] = 0;
          if (slot == 4) begin
            sfu_started = packet.data;
            sfu_finished = packet.data;
          end else begin
            issue_count[slot] = packet.data;
          end
        end else if (!reset_window && (32'(packet.data - 32'(low)) > 32'(high - low)))
          fail($sformatf("register %h reads %0d, expected %0d to %0d", address, packet.data, 32'(low),
                         32'(high)));
      end
    endcase
  endfunction

  function automatic void ring_drop_all();
    ctrl_write_pending = 0;
    foreach (ring_expect[i])
      ring_expect[i].lost = 1;
    ring_expect.delete();
    if (ring_offering) begin
      ring_offer.lost = 1;
      ring_offering = 0;
    end
    ring_taken_last = 0;
    ring_out_offered_last = 0;
  endfunction

  function automatic void observe_ring_out(longint edge_now);
    ring_packet_t packet;
    ring_item item;
    ring_packet_t expected;
    ring_out_ready = (ring_rst_n === 1'b1) && ring_chance(ring_out_ready_percent);
    if (ring_rst_n !== 1'b1) begin
      if (edge_now - ring_reset_started_edge >= 2) begin
        ring_reset_acted = 1;
        if (ring_out_valid !== 1'b0 || ring_in_ready !== 1'b0)
          fail($sformatf("ring_out_valid %b or ring_in_ready %b during ring_rst_n", ring_out_valid,
                         ring_in_ready));
      end
      ring_out_offered_last = 0;
      return;
    end
    if (!ring_reset_acted)
      return;
    if ($isunknown(ring_out_valid) || $isunknown(ring_in_ready))
      fail("ring_out_valid or ring_in_ready unknown");
    if (ring_out_offered_last && (ring_out_valid !== 1'b1 || ring_out_data !== ring_out_last))
      fail("ring_out dropped or changed before it was taken");
    ring_out_offered_last = ring_out_valid === 1'b1 && !ring_out_ready;
    ring_out_last = ring_out_data;
    if (ring_out_valid === 1'b1 && !ring_out_ready) begin
      ring_backpressure_since_take = 1;
      foreach (ring_expect[i])
        ring_expect[i].delayed = 1;
    end
    if (!(ring_out_valid === 1'b1 && ring_out_ready))
      return;
    packet = ring_out_data;
    if (ring_expect.size() == 0) begin
      fail($sformatf("ring packet %h left with none expected", packet));
      return;
    end
    item = ring_expect.pop_front();
    expected = item.sent;
    if (item.local_access) begin
      if (!item.delayed && edge_now - item.take_edge > 8)
        fail($sformatf("local response to %h left %0d ring cycles after its request", item.sent,
                       edge_now - item.take_edge));
      if (packet.response !== 1'b1)
        fail($sformatf("ring answer %h to local request %h is not a response", packet, item.sent));
      else
        check_local_response(item, packet);
      return;
    end
    if (!expected.response)
      expected.hops = expected.hops - 1;
    if (packet !== expected)
      fail($sformatf("ring forwarded %h for %h, expected %h", packet, item.sent, expected));
    if (!ring_backpressure_since_take && ring_expect.size() == 0 && edge_now != item.take_edge + 1)
      fail($sformatf("ring packet taken at ring edge %0d forwarded at %0d", item.take_edge, edge_now));
    item.done = 1;
  endfunction

  function automatic void drive_ring_in(longint edge_now);
    if (ring_offering && ring_taken_last)
      ring_offering = 0;
    if (ring_rst_n !== 1'b1) begin
      ring_in_valid = 0;
      ring_taken_last = 0;
      return;
    end
    if (!ring_offering && ring_send_queue.size() > 0) begin
      ring_offer = ring_send_queue.pop_front();
      ring_offering = 1;
    end
    ring_in_valid = ring_offering;
    if (ring_offering)
      ring_in_data = ring_offer.sent;
    ring_taken_last = ring_offering && ring_in_ready === 1'b1;
    if (ring_taken_last) begin
      ring_offer.take_time = $realtime + 5.0;
      ring_offer.take_edge = edge_now;
      ring_offer.take_epoch = reset_epoch;
      for (int q = 0; q < 4; q++)
        ring_offer.issue_low[q] = issue_count[q];
      ring_offer.sfu_low = sfu_finished;
      ring_offer.ctrl_at_take = ctrl_value;
      if (ring_expect.size() == 0)
        ring_backpressure_since_take = 0;
      if (ring_offer.local_access && ring_offer.sent.write && ring_offer.sent.address == ADDR_CTRL)
        ctrl_write_pending = 1;
      ring_expect.push_back(ring_offer);
    end
  endfunction

  function automatic void apply_ring_reset(longint edge_now);
    if (edge_now == ring_reset_assert_edge) begin
      ring_rst_n = 1'b0;
      ring_reset_started_edge = edge_now;
      foreach (ring_expect[i])
        if (ring_expect[i].local_access && ring_expect[i].sent.write && !ring_expect[i].sent.response &&
            ring_expect[i].sent.hops == 0)
          note_uncertain_write(ring_expect[i].sent);
      ring_drop_all();
    end
    if (edge_now == ring_reset_release_edge)
      ring_rst_n = 1'b1;
  endfunction

  function automatic void note_uncertain_write(ring_packet_t packet);
    if (packet.address == ADDR_CTRL) begin
      ctrl_uncertain = 1;
      ctrl_alternative = packet.data & 32'h1F;
    end else if (packet.address >= ADDR_ISSUE0 && packet.address <= ADDR_SFU_ISSUE) begin
      issue_uncertain[packet.address - ADDR_ISSUE0] = 1;
      issue_alternative[packet.address - ADDR_ISSUE0] = packet.data;
    end
  endfunction

  always @(negedge ring_clk) begin : ring_engine
    longint edge_now;
    edge_now = ring_edge + 1;
    ring_now_edge = edge_now;
    apply_ring_reset(edge_now);
    observe_ring_out(edge_now);
    drive_ring_in(edge_now);
    // Nested, since the simulator may read the head of an empty queue in a single condition.
    if (ring_expect.size() > 0) begin
      if (edge_now - ring_expect[0].take_edge > 64 && !ring_expect[0].lost) begin
        fail($sformatf("ring packet %h taken at ring edge %0d never left", ring_expect[0].sent,
                       ring_expect[0].take_edge));
        ring_expect[0].lost = 1;
        void'(ring_expect.pop_front());
      end
    end
    ring_done = !ring_done;
  end
