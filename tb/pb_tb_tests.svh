// Test sequences, methods of class pb_bench

  task expect_xoff(int channel, bit value);
    wait_cycles(2 * slots() + XOFF_MAX + COUNT_MAX + 4);
    if (model.xoff_seen[channel] != value)
      fail($sformatf("channel %0d: XOFF %0d, expected %0d (directed check)", channel, model.xoff_seen[channel], value));
  endtask

  task quiet(int cycles);
    wait_rx_idle();
    wait_streams_idle(4000);
    wait_cycles(cycles);
  endtask

  task fresh_core();
    core_reset(16);
    wait_cycles(4);
  endtask

  function int latency_of_last(int lane);
    for (int i = model.latency_record.size() - 1; i >= 0; i--)
      if (model.latency_record[i].lane == lane)
        return model.latency_record[i].launch - model.latency_record[i].accept;
    return -1;
  endfunction

  // Smoke
  task test_smoke();
    int t;
    watchdog_cycles = 20000;
    apb_check(12'h000);
    apb_check(12'h004);
    sched_on = 1;
    t = cycle + 4;
    send_packet(0, 1, 1, 1, t);
    send_packet(1, 2, 3, 1, t);
    send_packet_both(3, 5, t + 6);
    send_packet(0, 1, 2, 2, t + 12);
    drain(3000);
    sched_on = 0;
    request(0, 10, cycle + 2);
    request(1, 11, cycle + 2);
    wait_streams_idle(200);
    end_checks();
  endtask

  // Sustained uniform workload
  task test_workload();
    int offer_cycles;
    real write_rate;
    real read_rate;
    watchdog_cycles = 60000;
    if (!$value$plusargs("offer_cycles=%d", offer_cycles))
      offer_cycles = 12000;
    gen_first = 0;
    gen_last = channels - 1;
    gen_len_min = 1;
    gen_len_max = 47;
    gen_burst = 8;
    gen_honour_xoff = 1;
    sched_on = 1;
    wait_cycles(2);
    model.window_start = cycle + 2;
    window_open = 1;
    gen_on = 1;
    wait_cycles(1000);
    read_window_start = cycle;
    wait_cycles(offer_cycles - 1000);
    read_window_end = cycle;
    if (window_open) begin
      window_open = 0;
      model.window_end = cycle + 1;
    end
    drain(20000);
    write_rate = real'(model.window_segments_out) / real'(model.window_end - model.window_start);
    read_rate = real'(read_window_beats) / real'(read_window_end - read_window_start);
    $display("workload: write window cycles %0d..%0d, %0d segments stored and delivered",
             model.window_start, model.window_end, model.window_segments_out);
    $display("workload: read window cycles %0d..%0d, %0d segments taken", read_window_start, read_window_end,
             read_window_beats);
    $display("FIGURE write_segments_per_cycle %0.3f", write_rate);
    $display("FIGURE read_segments_per_cycle %0.3f", read_rate);
    $display("FIGURE cycles %0d", cycle);
    end_checks();
  endtask

  // Per-bank latency, pairs and triples
  task test_latency();
    int table_latency [8][2];
    int low;
    int high;
    int worst_pair;
    int worst_triple;
    int t;
    watchdog_cycles = 90000;
    low = 1000;
    high = -1;
    for (int lane = 0; lane < 2; lane++) begin
      fresh_core();
      t = cycle + 2;
      for (int b = 0; b < 8; b++) begin
        plan_expect(b, b, "latency table");
        send_packet(0, b, 1, 1, t + 3 * b);
      end
      wait_rx_idle();
      for (int b = 0; b < 8; b++)
        wait_notified(b, 1, 100);
      wait_cycles(4);
      for (int b = 0; b < 8; b++) begin
        request(lane, b, cycle + 2);
        wait_streams_idle(100);
        wait_cycles(4);
        table_latency[b][lane] = latency_of_last(lane);
        if (table_latency[b][lane] != LATENCY)
          fail($sformatf("latency: bank %0d lane %0d: %0d cycles, expected %0d", b, lane, table_latency[b][lane],
                         LATENCY));
        if (table_latency[b][lane] < low) low = table_latency[b][lane];
        if (table_latency[b][lane] > high) high = table_latency[b][lane];
      end
    end
    $display("latency table (edges from request accepted to first beat launched):");
    $display("  bank  lane0  lane1");
    for (int b = 0; b < 8; b++)
      $display("  %4d  %5d  %5d", b, table_latency[b][0], table_latency[b][1]);

    bank_order_after_reset();

    // Empty replies
    for (int lane = 0; lane < 2; lane++) begin
      request(lane, channels - 1, cycle + 2);
      wait_streams_idle(100);
      wait_cycles(2);
      if (latency_of_last(lane) != LATENCY)
        fail($sformatf("latency: empty reply on lane %0d: %0d cycles, expected %0d", lane, latency_of_last(lane), LATENCY));
    end

    // Back-to-back packets on one stream leave no idle cycle
    fresh_core();
    t = cycle + 2;
    for (int c = 0; c < 3; c++)
      send_packet(0, 30 + c, 4, 2, t + 10 * c);
    wait_rx_idle();
    for (int c = 0; c < 3; c++)
      wait_notified(30 + c, 1, 100);
    stream_beat_count[0] = 0;
    for (int c = 0; c < 3; c++)
      request(0, 30 + c, cycle + 2);
    wait_streams_idle(200);
    if (stream_last_beat[0] - stream_first_beat[0] + 1 != 12 || stream_beat_count[0] != 12)
      fail($sformatf("back-to-back: 12 beats took %0d cycles on stream 0 (%0d beats)",
                     stream_last_beat[0] - stream_first_beat[0] + 1, stream_beat_count[0]));

    // Same-channel pairs: heads in different banks after a reset
    worst_pair = 0;
    fresh_core();
    t = cycle + 2;
    send_packet(0, 40, 1, 1, t);
    send_packet(0, 40, 1, 1, t + 3);
    send_packet(0, 41, 3, 2, t + 6);
    send_packet(0, 41, 2, 2, t + 12);
    wait_rx_idle();
    wait_notified(40, 2, 100);
    wait_notified(41, 2, 100);
    for (int c = 40; c < 42; c++) begin
      request(0, c, cycle + 2);
      request(1, c, cycle + 2);
      wait_streams_idle(200);
      wait_cycles(4);
      for (int lane = 0; lane < 2; lane++) begin
        int l;
        l = latency_of_last(lane);
        if (l > worst_pair) worst_pair = l;
        if (l != LATENCY)
          fail($sformatf("latency: same-channel pair on channel %0d, lane %0d: %0d cycles, expected %0d", c, lane, l,
                         LATENCY));
      end
    end

    // Same-channel triples: the third claim waits for the lookup
    worst_triple = 0;
    fresh_core();
    t = cycle + 2;
    for (int i = 0; i < 3; i++)
      send_packet(0, 42, 1, 1, t + 3 * i);
    for (int i = 0; i < 3; i++)
      send_packet(0, 43, 2, 2, t + 12 + 5 * i);
    wait_rx_idle();
    wait_notified(42, 3, 100);
    wait_notified(43, 3, 100);
    for (int c = 42; c < 44; c++)
      for (int third = 0; third < 2; third++) begin
        int presented;
        int l;
        if (c == 43 && third == 1)
          break;
        req_wait_max[0] = 0;
        req_wait_max[1] = 0;
        request(0, c, cycle + 2);
        request(1, c, cycle + 2);
        request(third, c, cycle + 3);
        presented = cycle + 3;
        wait_streams_idle(200);
        wait_cycles(4);
        l = model.latency_record[model.latency_record.size() - 1].launch - presented;
        for (int i = 0; i < model.latency_record.size(); i++)
          if (model.latency_record[i].accept >= presented) begin
            l = model.latency_record[i].launch - presented;
            break;
          end
        if (l > worst_triple) worst_triple = l;
        // Ready may also stay low while the lane holds the packet ahead of the third claim, whose walk
        // starts WALK_START edges after the pair is accepted and takes one cycle per segment.
        if (req_wait_max[third] > LOOKUP_WAIT + WALK_START - 1 + c - 41)
          fail($sformatf("third claim on channel %0d lane %0d waited %0d cycles, more than %0d", c, third,
                         req_wait_max[third], LOOKUP_WAIT + WALK_START - 1 + c - 41));
        $display("latency: triple on channel %0d, third on lane %0d: waited %0d cycles, first beat %0d cycles after it was presented",
                 c, third, req_wait_max[third], l);
        if (c == 42) begin
          fresh_core();
          t = cycle + 2;
          for (int i = 0; i < 3; i++)
            send_packet(0, 42, 1, 1, t + 3 * i);
          for (int i = 0; i < 3; i++)
            send_packet(0, 43, 2, 2, t + 12 + 5 * i);
          wait_rx_idle();
          wait_notified(42, 3, 100);
          wait_notified(43, 3, 100);
        end
      end
    $display("latency: worst same-channel pair %0d cycles, worst triple %0d cycles from presentation", worst_pair,
             worst_triple);
    $display("FIGURE dequeue_latency_min_cycles %0d", low);
    $display("FIGURE dequeue_latency_max_cycles %0d", high);
    sched_on = 1;
    drain(2000);
    sched_on = 0;

    queued_request_cases();
    refill_cases();
    refill_known_cases();
    // Ahead entries and request offsets. With the refill timing of the RTL of commit 4df27d9 a pair's
    // read met queue entry ahead - offset - 1 (-1 is the entry that retired at the read edge).
    next_packet_bypass_cases('{1, 1, 1, 2, 2, 2, 2, 3, 3, 3, 4, 4, 3}, '{1, 0, -1, 2, 1, 0, -1, 1, 0, -1, 1, 0, 0},
                             '{0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 1}, 0);
    // Deeper queues, and newest packets of two segments so that the SOP's link goes to another bank. On the
    // RTL of commit d6b1370 only pairs at offset 2 or later start a refill.
    next_packet_bypass_cases('{4, 5, 6, 3, 5}, '{2, 2, 2, 2, 3}, '{0, 0, 0, 0, 0}, 1);
    claim_then_sop_cases();
    end_checks();
  endtask

  // Eleven segments after a core reset, one every two cycles with no reads. Channels 0 to 7 store one
  // each, then channel 0 two more and channel 8 one. The banks are worked out by hand from the
  // specification's rule. Segment 9 goes to bank 1 because bank 0 has one free segment less, and it
  // moves channel 0's tail there, so segment 10 finds bank 0 without a tail and takes it. The plan
  // must agree, and make sim's plan check holds the data bank writes to the same banks.
  task bank_order_after_reset();
    int channel [11] = '{0, 1, 2, 3, 4, 5, 6, 7, 0, 0, 8};
    int index [11] = '{0, 0, 0, 0, 0, 0, 0, 0, 0, 1, 0};
    int bank [11] = '{0, 1, 2, 3, 4, 5, 6, 7, 0, 1, 0};
    fresh_core();
    for (int n = 0; n < 11; n++)
      void'(plan_place(plan_item(channel[n], index[n], index[n] == 0, n != 8), 8'(1 << bank[n]),
                       $sformatf("the bank order after reset, segment %0d", n)));
    wait_rx_idle();
    for (int c = 0; c < 9; c++)
      wait_notified(c, (c == 0) ? 2 : 1, 100);
    sched_on = 1;
    drain(2000);
    sched_on = 0;
  endtask

  // Latency of the first claim on a lane accepted at or after edge since, or -1 if none has launched
  function int latency_since(int lane, int since);
    foreach (model.latency_record[i])
      if (model.latency_record[i].lane == lane && model.latency_record[i].accept >= since)
        return model.latency_record[i].launch - model.latency_record[i].accept;
    return -1;
  endfunction

  // Single claims that leave a channel with no unclaimed packet, each beside the channel's next SOP,
  // sampled one edge before the request's acceptance, at it or one edge after it. At the same edge the
  // SOP reaches the update in the cycle after the claim was applied, and it must still become the
  // channel's head. Every channel takes the three offsets in turn, with packets of one or two segments
  // on either receive lane, and each claim, the one for the new packet included, must launch after
  // exactly the dequeue latency on its idle lane.
  task claim_then_sop_cases();
    int t;
    int previous;
    bit stop;
    fresh_core();
    t = cycle + 2;
    for (int c = 0; c < channels; c++)
      send_packet(c % 2, c, 1, 1, t + c / 2);
    wait_rx_idle();
    for (int c = 0; c < channels; c++)
      wait_notified(c, 1, 100);

    stop = 0;
    for (int c = 0; c < channels && !stop; c++) begin
      previous = -2;
      for (int step = 0; step < 4 && !stop; step++) begin
        int lane;
        int offset;
        int l;
        lane = (c + step) % 2;
        offset = (c + step) % 3 - 1;
        t = cycle + 3;
        request(lane, c, t);
        if (step < 3)
          send_packet((c / 2 + step) % 2, c, 1 + (c / 3 + step) % 2, 1, t + offset);
        wait_rx_idle();
        wait_streams_idle(100);
        l = latency_since(lane, t);
        if (l != LATENCY) begin
          fail($sformatf("claim then SOP: channel %0d, claim %0d of 4 (%s): lane %0d, accepted from cycle %0d, %s, expected %0d cycles",
                         c, step + 1, (previous < -1) ? "the first packet"
                                                      : $sformatf("packet started at offset %0d of the claim before", previous),
                         lane, t, (l < 0) ? "never launched" : $sformatf("took %0d cycles", l), LATENCY));
          stop = 1;
        end
        if (step < 3 && !stop)
          wait_notified(c, 1, 100);
        previous = offset;
      end
    end
    sched_on = 1;
    drain(2000);
    sched_on = 0;
  endtask

  // Lane 0, idle, requests channel 45 at the edge where lane 1 queues a request for 45 behind its own
  // claim on channel 44, which waits for the lookup. Lane 0's request is the older by the lane rule, so
  // it must launch after LATENCY edges. Each round comes after a core reset and is 4 cycles later than
  // the one before, so lane 1's previous queued request is 4 stamps older than this one in every round
  // but the first. The banks are 0 to 2 for channel 44 and 3 and 4 for channel 45.
  task queued_request_cases();
    int reached;
    reached = 0;
    for (int round = 0; round < 4; round++) begin
      int t;
      int accept0;
      int accept1;
      int l;
      fresh_core();
      t = cycle + 2;
      for (int i = 0; i < 3; i++) begin
        plan_expect(44, i, "queued-request rounds");
        send_packet(0, 44, 1, 1, t + 3 * i);
      end
      for (int i = 0; i < 2; i++) begin
        plan_expect(45, 3 + i, "queued-request rounds");
        send_packet(0, 45, 1, 1, t + 9 + 3 * i);
      end
      wait_rx_idle();
      wait_notified(44, 3, 100);
      wait_notified(45, 2, 100);
      t = cycle + 2 + 4 * round;
      request(1, 44, t);
      request(1, 44, t + 1);
      request(1, 45, t + 2);
      request(0, 45, t + 2);
      wait_streams_idle(200);
      wait_cycles(4);

      accept0 = -1;
      accept1 = -1;
      foreach (model.latency_record[i])
        if (model.latency_record[i].accept >= t) begin
          if (model.latency_record[i].lane == 0)
            accept0 = model.latency_record[i].accept;
          else
            accept1 = model.latency_record[i].accept;
        end
      l = latency_of_last(0);
      if (accept0 >= 0 && accept0 == accept1)
        reached++;
      if (l != LATENCY)
        fail($sformatf("latency: lane 0 beside a queued lane 1 request, round %0d: %0d cycles, expected %0d", round,
                       l, LATENCY));
      $display("latency: lane 0 beside a queued lane 1 request, round %0d: accepted at %0d (lane 1 at %0d), %0d cycles",
               round, accept0, accept1, l);
    end
    if (reached < 3)
      fail($sformatf("latency: lane 1 queued its request at lane 0's edge in %0d of 4 rounds, expected 3 at least",
                     reached));
  endtask

  // Claims while a head refill is in flight. Channels 30 to 40 each hold three to five released
  // packets of one or two segments, and each gets one of four request patterns, spaced gap cycles
  // apart: a pair then a pair, a pair then single claims on alternate lanes, a triple then a pair, and
  // a pair with a new one-segment packet arriving around it. Claims beyond the released packets get
  // empty replies. A last packet on the channel and claims for all that remain follow each pattern.
  // The model checks packet order and data, and check_refill_latency the first beats.
  task refill_cases();
    int counts [11];
    int latency;
    for (int gap = 1; gap <= 4; gap++) begin
      int t;
      int worst;
      worst = 0;
      core_reset(16);
      wait_cycles(4);
      t = cycle + 2;
      for (int i = 0; i < 11; i++) begin
        counts[i] = 3 + (i + gap) % 3;
        for (int j = 0; j < counts[i]; j++)
          send_packet((i + j) % 2, 30 + i, 1 + (i + j + gap) % 2, 1, t + 3 * j + i / 2);
      end
      wait_rx_idle();
      for (int i = 0; i < 11; i++)
        wait_notified(30 + i, counts[i], 200);
      wait_cycles(8);

      for (int i = 0; i < 11; i++) begin
        int c;
        int pattern;
        c = 30 + i;
        pattern = (i + gap) % 4;
        req_wait_max[0] = 0;
        req_wait_max[1] = 0;
        t = cycle + 2;
        request(0, c, t);
        request(1, c, t);
        case (pattern)
          0: begin
            request(0, c, t + gap);
            request(1, c, t + gap);
          end
          1: begin
            for (int j = 0; j < counts[i] - 2; j++)
              request(j % 2, c, t + gap + j);
          end
          2: begin
            request(i % 2, c, t + 1);
            request(0, c, t + 1 + gap);
            request(1, c, t + 1 + gap);
          end
          default: begin
            // The new packet is presented from one cycle before the pair to two after it, while
            // the refill after the pair is starting or running
            serial[c]++;
            rx_queue[i % 2].push_back(segment(c, 0, 1, 1, t + i % 4 - 1));
            for (int j = 0; j < 2 && j < counts[i] - 2; j++)
              request(j, c, t + gap);
          end
        endcase
        wait_streams_idle(300);
        wait_cycles(8);

        // One more packet, then every packet left on the channel is claimed, so that a head left
        // wrong by a refill shows in the data
        serial[c]++;
        rx_queue[0].push_back(segment(c, 0, 1, 1, cycle + 2));
        wait_rx_idle();
        wait_notified(c, model.queue[c].size(), 100);
        begin
          int left;
          int at;
          left = avail[c];
          at = cycle + 2;
          for (int j = 0; j < left; j++)
            request(j % 2, c, at);
        end
        wait_streams_idle(300);
        wait_cycles(8);
        latency = check_refill_latency(c, pattern, gap, t);
        if (latency > worst)
          worst = latency;
      end
      $display("refill: gap %0d, longest first-beat latency %0d cycles after acceptance", gap, worst);
      sched_on = 1;
      drain(2000);
      sched_on = 0;
    end
  endtask

  // Claims that come after the lookup limit. Channel 36 holds count one-segment packets in banks 0 to
  // count - 1, lane 0 claims the first known head at t and lane 1 the second at t + second, and a new
  // one-segment packet may arrive while the refill runs. Lane 0, or both lanes, claim again at
  // t + second + gap, and every later claim comes gap cycles after the stream before it went idle. A
  // last packet is stored and claimed the same way, so that a wrong head shows in the data. By then
  // each head has been looked up, so every first beat of the case must launch after exactly the
  // dequeue latency.
  task refill_known_case(int count, int second, int sop_offset, int gap, bit pair);
    int c;
    int t;
    int left;
    c = 36;
    fresh_core();
    t = cycle + 2;
    for (int i = 0; i < count; i++) begin
      plan_expect(c, i, "refill latency cases");
      send_packet(0, c, 1, 1, t + 3 * i);
    end
    wait_rx_idle();
    wait_notified(c, count, 100);
    wait_cycles(4);

    t = cycle + 2;
    request(0, c, t);
    request(1, c, t + second);
    if (sop_offset >= -2) begin
      serial[c]++;
      rx_queue[1].push_back(segment(c, 0, 1, 1, t + sop_offset));
      count++;
    end
    request(0, c, t + second + gap);
    if (pair)
      request(1, c, t + second + gap);
    left = count - (pair ? 4 : 3);
    for (int j = 0; j < left; j++) begin
      wait_streams_idle(200);
      wait_cycles(gap - 2);
      request(j % 2, c, cycle + 2);
    end
    wait_streams_idle(200);
    send_packet(0, c, 1, 1, cycle + 2);
    wait_rx_idle();
    wait_notified(c, 1, 100);
    wait_cycles(gap - 2);
    request(left % 2, c, cycle + 2);
    wait_streams_idle(200);
    wait_cycles(4);

    foreach (model.latency_record[r])
      if (model.latency_record[r].accept >= t) begin
        int l;
        l = model.latency_record[r].launch - model.latency_record[r].accept;
        if (l != LATENCY)
          fail($sformatf("latency after a refill: %0d packets, second claim at +%0d, %s, then %s after %0d cycles: claim on lane %0d accepted at cycle %0d (first at %0d) took %0d cycles, expected %0d",
                         count, second, (sop_offset >= -2) ? $sformatf("SOP at %0d", sop_offset) : "no SOP",
                         pair ? "a pair" : "one claim", gap, model.latency_record[r].lane,
                         model.latency_record[r].accept, t, l, LATENCY));
      end
  endtask

  // Pairs need two heads looked up, so they come after twice the lookup limit
  task refill_known_cases();
    for (int count = 3; count <= 5; count++)
      refill_known_case(count, 0, -3, LOOKUP_WAIT + 1, 0);
    for (int count = 4; count <= 5; count++)
      refill_known_case(count, 0, -3, 2 * LOOKUP_WAIT, 1);
    for (int offset = 0; offset < 4; offset++) begin
      refill_known_case(3, 0, offset, LOOKUP_WAIT + 1, 0);
      refill_known_case(4, 0, offset, 2 * LOOKUP_WAIT, 1);
    end
    // Claims one cycle apart on a channel of two packets, with an SOP around them
    for (int offset = -2; offset < 4; offset++)
      refill_known_case(2, 1, offset, LOOKUP_WAIT + 1, 0);
    sched_on = 1;
    drain(2000);
    sched_on = 0;
  endtask

  // A claim launches its first beat within the dequeue latency plus the lookup limit of its acceptance,
  // or of the end of the packet ahead of it on its lane (two beats at most here)
  function int check_refill_latency(int c, int pattern, int gap, int since);
    int previous [2];
    int longest;
    longest = 0;
    previous[0] = -1000;
    previous[1] = -1000;
    for (int r = 0; r < model.latency_record.size(); r++)
      if (model.latency_record[r].accept >= since) begin
        latency_t record;
        int limit;
        record = model.latency_record[r];
        limit = record.accept + LATENCY;
        if (previous[record.lane] + 2 > limit)
          limit = previous[record.lane] + 2;
        limit += LOOKUP_WAIT;
        if (record.launch - record.accept > longest)
          longest = record.launch - record.accept;
        if (record.launch > limit)
          fail($sformatf("refill: channel %0d, pattern %0d, gap %0d: claim on lane %0d accepted at cycle %0d launched at %0d, limit %0d",
                         c, pattern, gap, record.lane, record.accept, record.launch, limit));
        previous[record.lane] = record.launch;
      end
    return longest;
  endfunction

  // One probe: ahead entries queued in the bank before the SOP's next-packet write, then a pair (or a
  // triple) of requests offset cycles after the SOP. The SOP's own link write is one of the entries, and
  // a filler link on lane 0 in the SOP's cycle is another.
  task next_packet_bypass_probe(int channel, int fillers_first, bit triple, int ahead, int offset);
    int rounds;
    int t;
    rounds = (ahead >= 2) ? ahead - 2 : 0;
    t = cycle + 2;
    for (int j = 0; j < rounds; j++) begin
      rx_queue[0].push_back(segment(fillers_first + 2 * j, 1, 0, 1, t + j));
      rx_queue[1].push_back(segment(fillers_first + 2 * j + 1, 1, 0, 1, t + j));
    end
    if (ahead >= 2)
      rx_queue[0].push_back(segment(fillers_first + 2 * rounds, 1, 0, 1, t + rounds));
    serial[channel]++;
    rx_queue[1].push_back(segment(channel, 0, 1, 1, t + rounds));
    request(0, channel, t + rounds + offset);
    request(1, channel, t + rounds + offset);
    if (triple)
      request(channel % 2, channel, t + rounds + offset + 1);
    wait_rx_idle();
    wait_streams_idle(300);
    wait_cycles(8);
  endtask

  function int bypass_fillers(int ahead);
    return (ahead >= 2) ? 2 * ahead - 3 : 0;
  endfunction

  // Same-channel pairs and triples while the next-packet write that gives the claimed channel's next
  // packet still waits in the link write queue, aimed at each bank b in turn. The newest packet (one
  // segment) of every probe channel and every filler tail lie in bank b, so the SOP of the channel's
  // next packet writes its next-packet field into bank b's queue behind the probe's entries, and the
  // head refill after the pair reads the field while the write is queued (a triple's refill reads it
  // one link read later). The probes sweep the queue position that the read meets, from the entry that
  // retired at the read edge to the fourth entry. The other banks have room only at indexes with bit 3
  // set, so every next-packet value has index bit 3 set, with the other low bits and the bank varying.
  // With newest_two the newest packet gets a second segment in another bank, so the SOP's link goes
  // there and one entry fewer queues in bank b. We need that case because the SOP's link carries the
  // next-packet value as its next address, and a fault that shows the link entry as a next-packet write
  // would otherwise return the right value.
  task next_packet_bypass_cases(int probe_ahead [$], int probe_offset [$], bit probe_triple [$], bit newest_two);
    int probe_channel [$];
    int probe_fillers [$];
    int list [$];
    plan_item_t in_bank [$];
    plan_item_t elsewhere [$];
    int next_channel;
    int errors_before;
    fresh_core();
    sched_on = 0;
    errors_before = model.errors;
    for (int b = 0; b < 8; b++) begin
      // Channels: probe channels, then fillers
      next_channel = 0;
      probe_channel.delete();
      probe_fillers.delete();
      list.delete();
      in_bank.delete();
      elsewhere.delete();
      foreach (probe_ahead[p]) begin
        probe_channel.push_back(next_channel);
        elsewhere.push_back(plan_item(next_channel, 0, 1, 1));
        if (probe_triple[p])
          elsewhere.push_back(plan_item(next_channel, 0, 1, 1));
        next_channel++;
      end
      foreach (probe_ahead[p]) begin
        probe_fillers.push_back(next_channel);
        for (int i = 0; i < bypass_fillers(probe_ahead[p]); i++)
          in_bank.push_back(plan_item(next_channel++, 0, 1, 0));
      end
      foreach (probe_channel[p])
        in_bank.push_back(plan_item(probe_channel[p], 0, 1, !newest_two));
      for (int c = 0; c < next_channel; c++)
        list.push_back(c);

      // The older packets take other banks, the newest ones and the fillers bank b
      plan_layout(b, in_bank, elsewhere, 0, $sformatf("the next-packet bypass probes on bank %0d", b));
      free_banks(~8'(1 << b), 32);
      if (newest_two) begin
        foreach (probe_channel[p])
          void'(plan_place(plan_item(probe_channel[p], 1, 0, 1), ~8'(1 << b),
                           $sformatf("the next-packet bypass probes on bank %0d", b)));
        wait_rx_idle();
      end
      foreach (probe_channel[p])
        wait_notified(probe_channel[p], probe_triple[p] ? 3 : 2, 100);
      wait_cycles(16);

      foreach (probe_ahead[p])
        next_packet_bypass_probe(probe_channel[p], probe_fillers[p], probe_triple[p], probe_ahead[p],
                                 probe_offset[p]);
      foreach (list[i])
        plan.store_unplaced(list[i]);
      drain_channels(list, 3000);

      // A fault seen here can leave segments where the plan does not expect them, so the next bank
      // starts again from a core reset, and its probes still run and count
      if (model.errors > errors_before)
        fresh_core();
      errors_before = model.errors;
    end
    drain_fill();
  endtask

  // Requests meeting on one channel
  task test_collisions();
    int t;
    int reached;
    watchdog_cycles = 40000;

    // Both receive lanes on one channel
    t = cycle + 2;
    send_packet_both(5, 4, t);
    serial[6]++;
    rx_queue[0].push_back(segment(6, 0, 1, 0, t + 4));
    rx_queue[0].push_back(segment(6, 1, 0, 0, t + 5));
    rx_queue[0].push_back(segment(6, 2, 0, 1, t + 6));
    serial[6]++;
    rx_queue[1].push_back(segment(6, 0, 1, 0, t + 6));
    rx_queue[0].push_back(segment(6, 1, 0, 1, t + 7));
    serial[7]++;
    rx_queue[0].push_back(segment(7, 0, 1, 0, t + 9));
    serial[7]++;
    rx_queue[1].push_back(segment(7, 0, 1, 0, t + 9));
    rx_queue[0].push_back(segment(7, 1, 0, 1, t + 10));
    serial[8]++;
    rx_queue[0].push_back(segment(8, 3, 0, 0, t + 12));
    serial[8]++;
    rx_queue[1].push_back(segment(8, 0, 1, 0, t + 12));
    rx_queue[0].push_back(segment(8, 1, 0, 1, t + 13));
    serial[9]++;
    rx_queue[0].push_back(segment(9, 0, 1, 1, t + 15));
    serial[9]++;
    rx_queue[1].push_back(segment(9, 0, 1, 1, t + 15));
    // Continuation on lane 0 and SOP on lane 1: lane 0's segment becomes the truncated tail
    serial[19]++;
    rx_queue[0].push_back(segment(19, 0, 1, 0, t + 17));
    rx_queue[0].push_back(segment(19, 1, 0, 0, t + 18));
    serial[19]++;
    rx_queue[1].push_back(segment(19, 0, 1, 0, t + 18));
    rx_queue[0].push_back(segment(19, 1, 0, 1, t + 19));
    wait_rx_idle();
    sched_on = 1;
    drain(2000);
    sched_on = 0;

    // Both request lanes on one channel, same cycle and back to back
    t = cycle + 2;
    for (int i = 0; i < 2; i++)
      send_packet(0, 10, 3, 1, t + 4 * i);
    send_packet(1, 11, 2, 1, t);
    for (int i = 0; i < 3; i++)
      send_packet(1, 12, 1, 1, t + 4 + 2 * i);
    for (int i = 0; i < 4; i++)
      send_packet(0, 13, 2, 1, t + 10 + 3 * i);
    wait_rx_idle();
    wait_notified(10, 2, 100);
    wait_notified(11, 1, 100);
    wait_notified(12, 3, 100);
    wait_notified(13, 4, 100);
    req_wait_max[0] = 0;
    req_wait_max[1] = 0;
    t = cycle + 2;
    request(0, 10, t);
    request(1, 10, t);
    wait_streams_idle(200);
    request(0, 11, cycle + 2);
    request(1, 11, cycle + 2);
    wait_streams_idle(200);
    t = cycle + 2;
    request(0, 12, t);
    request(1, 12, t);
    request(1, 12, t + 1);
    wait_streams_idle(200);
    t = cycle + 2;
    request(0, 13, t);
    request(0, 13, t + 1);
    request(1, 13, t);
    request(1, 13, t + 1);
    wait_streams_idle(200);
    // Ready may also stay low while the lane holds the packet ahead (at most 3 segments here).
    for (int k = 0; k < 2; k++)
      if (req_wait_max[k] > LOOKUP_WAIT + WALK_START - 1 + 3)
        fail($sformatf("lane %0d: a same-channel claim waited %0d cycles, more than %0d", k, req_wait_max[k],
                       LOOKUP_WAIT + WALK_START - 1 + 3));
    $display("collisions: longest same-channel claim wait %0d and %0d cycles", req_wait_max[0], req_wait_max[1]);

    // Four claims queued on lane 0 behind the lookup of the third, and both lanes on an empty channel
    t = cycle + 2;
    for (int i = 0; i < 6; i++)
      send_packet(i % 2, 18, 1, 1, t + 2 * i);
    wait_rx_idle();
    wait_notified(18, 6, 100);
    t = cycle + 2;
    request(1, 18, t);
    for (int i = 0; i < 4; i++)
      request(0, 18, t + i);
    request(1, 18, t + 1);
    request(0, 17, t + 6);
    request(1, 17, t + 6);
    wait_streams_idle(300);

    // Lane 1 holds two requests for one channel while its first waits for the lookup, and lane 0 then
    // takes a newer one: lane 1's queued request must claim the older packet.
    reached = 0;
    for (int delay = 0; delay <= 3; delay++) begin
      int lane1_last;
      int lane0_second;
      t = cycle + 2;
      for (int i = 0; i < 6; i++)
        send_packet(i % 2, 29, 1, 1, t + 2 * i);
      wait_rx_idle();
      wait_notified(29, 6, 100);
      t = cycle + 2;
      request(0, 29, t);
      request(1, 29, t);
      request(1, 29, t + 1);
      request(1, 29, t + 2);
      request(0, 29, t + 3 + delay);
      request(0, 29, t + 4 + delay);
      wait_streams_idle(300);
      lane1_last = -1;
      lane0_second = -1;
      foreach (model.latency_record[i])
        if (model.latency_record[i].accept >= t) begin
          if (model.latency_record[i].lane == 1 && model.latency_record[i].accept > lane1_last)
            lane1_last = model.latency_record[i].accept;
          if (model.latency_record[i].lane == 0 && model.latency_record[i].accept > t
              && (lane0_second < 0 || model.latency_record[i].accept < lane0_second))
            lane0_second = model.latency_record[i].accept;
        end
      if (lane1_last >= 0 && lane0_second > lane1_last)
        reached++;
    end
    $display("collisions: lane 0's newer request accepted after lane 1's third in %0d of 4 cases", reached);
    if (reached == 0)
      fail("collisions: lane 0's newer request was never accepted while lane 1 held an older one");

    // Requests for channels beyond the last, where the port can carry them, get empty replies
    if (channels < (1 << channel_width())) begin
      request(0, channels, cycle + 2);
      request(1, (1 << channel_width()) - 1, cycle + 2);
      request(1, channels, cycle + 3);
      wait_streams_idle(200);
    end

    // Enqueue and dequeue of one channel in one cycle, at several offsets
    for (int offset = -3; offset <= 4; offset++) begin
      t = cycle + 2;
      send_packet(0, 14, 2, 1, t);
      wait_rx_idle();
      wait_notified(14, 1, 100);
      t = cycle + 6;
      request(0, 14, t);
      serial[14]++;
      rx_queue[1].push_back(segment(14, 0, 1, 0, t + offset));
      rx_queue[1].push_back(segment(14, 1, 0, 1, t + offset + 2));
      wait_rx_idle();
      wait_streams_idle(200);
      wait_notified(14, 1, 100);
      request(1, 14, cycle + 2);
      wait_streams_idle(200);
    end

    // Drain to empty and refill while the last segment is reused
    for (int offset = 0; offset <= 8; offset++) begin
      fresh_core();
      t = cycle + 2;
      send_packet(0, 15, 1, 1, t);
      wait_rx_idle();
      wait_notified(15, 1, 100);
      t = cycle + 4;
      request(0, 15, t);
      send_packet(1, 16, 1, 1, t + offset);
      send_packet(0, 15, 2, 1, t + offset + 1);
      send_packet(1, 17, 2, 1, t + offset + 2);
      wait_rx_idle();
      wait_streams_idle(200);
      sched_on = 1;
      drain(1000);
      sched_on = 0;
    end

    // One channel at two segments per cycle, from empty and from non-empty
    fresh_core();
    send_packet_both(20, 100, cycle + 2);
    send_packet_both(20, 37, cycle + 60);
    wait_rx_idle();
    send_packet_both(21, 9, cycle + 2);
    send_packet_both(21, 64, cycle + 7);
    wait_rx_idle();
    sched_on = 1;
    drain(3000);

    // Dequeue of the same channel while its packets arrive at two segments a cycle
    fresh_core();
    sched_on = 1;
    for (int i = 0; i < 12; i++)
      send_packet_both(22, 1 + (i * 5) % 11, cycle + 2 + 8 * i);
    wait_rx_idle();
    drain(3000);
    sched_on = 0;

    model_checking_cases();
    every_channel_cases();
    open_packet_cases();
    reused_link_cases();
    end_checks();
  endtask

  // Two queued writes of a reused segment's link field (see the bench notes). Bank b holds T (the
  // one-segment packet of channel 0), the open packets of 2k fillers and the runner's first segment, and
  // keeps 40 or more free segments above them. Every other bank is full until it gets 32 free. Bank b then
  // has the most free segments but lies less than 16 below none, so once its tails have left it comes
  // first. The runner's packet is released early (FC_CAP 1) and claimed at once, so its walk follows the
  // list as it grows, and near offset 0 a runner segment takes T while T's old link write still waits.
  task reused_link_probe(int b, int k, int offset);
    plan_item_t in_bank [$];
    plan_item_t none [$];
    int list [$];
    int runner;
    int index;
    int t;
    runner = 2 * k + 1;
    for (int c = 0; c <= runner; c++) begin
      in_bank.push_back(plan_item(c, 0, 1, c == 0));
      list.push_back(c);
    end
    plan_layout(b, in_bank, none, 40, "the reused-link probes");
    free_banks(~8'(1 << b), 32);
    wait_notified(0, 1, 100);
    wait_notified(runner, 1, 100);
    request(1, runner, cycle + 2);
    wait_cycles(16);

    // Probe
    t = cycle + 4;
    for (int j = 0; j < k; j++) begin
      rx_queue[0].push_back(segment(1 + 2 * j, 1, 0, 1, t + j));
      rx_queue[1].push_back(segment(2 + 2 * j, 1, 0, 1, t + j));
    end
    request(0, 0, t + k - offset);
    serial[0]++;
    rx_queue[0].push_back(segment(0, 0, 1, 1, t + k));
    index = 1;
    rx_queue[1].push_back(segment(runner, index++, 0, 0, t + k));
    for (int j = 1; j <= 6; j++) begin
      rx_queue[0].push_back(segment(runner, index++, 0, 0, t + k + j));
      rx_queue[1].push_back(segment(runner, index++, 0, j == 6, t + k + j));
    end
    wait_rx_idle();
    foreach (list[i])
      plan.store_unplaced(list[i]);
    drain_channels(list, 3000);
  endtask

  // Eight filler links reach the push at the old write's retirement and four more the read between the
  // two writes. Under make sim the link cover module counts what was reached.
  task reused_link_cases();
    configure(1, 2, 8);
    wait_config_settled();
    fresh_core();
    sched_on = 0;
    for (int offset = -2; offset <= 4; offset++)
      reused_link_probe(3, 4, offset);
    for (int offset = 0; offset <= 3; offset++)
      reused_link_probe(3, 5, offset);
    drain_fill();
    configure(256, 2, 8);
    wait_config_settled();
  endtask

  // On every channel: SOPs on both receive lanes in one cycle, a claim and an SOP in one cycle with both
  // heads valid, then both lanes claiming while an SOP arrives, at offsets 0 to 2
  task every_channel_cases();
    int t;
    int offset;
    for (int c = 0; c < channels; c++) begin
      offset = c % 3;
      t = cycle + 2;
      send_packet(0, c, 1, 1, t);
      send_packet(1, c, 2, 1, t);
      wait_rx_idle();
      wait_notified(c, 2, 100);
      t = cycle + 6;
      request(0, c, t);
      send_packet(1, c, 1, 1, t + offset);
      wait_rx_idle();
      wait_notified(c, 2, 100);
      t = cycle + 4;
      request(0, c, t);
      request(1, c, t);
      send_packet(0, c, 2, 1, t + offset);
      wait_rx_idle();
      wait_streams_idle(200);
      wait_notified(c, 1, 100);
      request(1, c, cycle + 2);
      wait_streams_idle(200);
    end
  endtask

  // Requests for a channel whose newest packet is open and not released early, since no channel holding
  // one or two segments reaches the threshold. Round 0 gives every channel only its open packet and one
  // request. Round 1 puts a complete packet ahead of it and requests twice, on both lanes in one cycle
  // (even channels) or lane 0 and then lane 1 a cycle later (odd channels). Each request that finds no
  // complete packet must get an empty reply.
  task open_packet_cases();
    int t;
    sched_on = 0;
    for (int round = 0; round < 2; round++) begin
      t = cycle + 2;
      for (int c = 0; c < channels; c++) begin
        if (round == 0) begin
          serial[c]++;
          rx_queue[c % 2].push_back(segment(c, 0, 1, 0, t + c / 2));
        end else begin
          send_packet(0, c, 1, 1, t + c);
          serial[c]++;
          rx_queue[1].push_back(segment(c, 0, 1, 0, t + c));
        end
      end
      wait_rx_idle();
      if (round == 1)
        for (int c = 0; c < channels; c++)
          wait_notified(c, 1, 100);
      wait_cycles(8);

      // Requests
      t = cycle + 2;
      for (int c = 0; c < channels; c++) begin
        if (round == 0) begin
          request(c % 2, c, t + c / 2);
        end else begin
          request(0, c, t + 2 * c);
          request(1, c, t + 2 * c + c % 2);
        end
      end
      wait_streams_idle(400);

      // Close the open packets and send them
      t = cycle + 2;
      for (int c = 0; c < channels; c++)
        rx_queue[c % 2].push_back(segment(c, 1, 0, 1, t + c / 2));
      wait_rx_idle();
      sched_on = 1;
      drain(3000);
      sched_on = 0;
    end
  endtask

  // Directed versions of the cases found by the model checking of the queue and link protocol
  task model_checking_cases();
    int t;
    int early;
    int index [2];

    // Scenario 1: both lanes claim one channel, lane 1's one-segment packet (the tail) is read and freed
    // while lane 0's older packet still has unread segments; the tail's segment is reused by another
    // channel before the channel's next SOP, which must not be linked to it.
    for (int offset = 0; offset <= 10; offset++) begin
      fresh_core();
      t = cycle + 2;
      send_packet(0, 23, 8, 1, t);
      send_packet(0, 23, 1, 1, t + 10);
      wait_rx_idle();
      wait_notified(23, 2, 100);
      t = cycle + 4;
      request(0, 23, t);
      request(1, 23, t);
      send_packet(1, 25, 1, 1, t + offset);
      send_packet(0, 23, 2, 1, t + offset + 1);
      send_packet(1, 26, 3, 1, t + offset + 2);
      wait_rx_idle();
      wait_streams_idle(200);
      sched_on = 1;
      drain(1000);
      sched_on = 0;
    end

    // Scenario 4: a claim moves the second head up in the cycle in which the next SOP writes that
    // packet's next-packet field; the refill must see the new packet.
    for (int offset = -2; offset <= 4; offset++) begin
      fresh_core();
      t = cycle + 2;
      send_packet(0, 24, 2, 1, t);
      send_packet(0, 24, 2, 1, t + 4);
      wait_rx_idle();
      wait_notified(24, 2, 100);
      t = cycle + 6;
      request(0, 24, t);
      send_packet(1, 24, 3, 1, t + offset);
      wait_rx_idle();
      wait_streams_idle(200);
      wait_notified(24, 1, 100);
      request(0, 24, cycle + 2);
      request(1, 24, cycle + 2);
      wait_streams_idle(200);
    end

    // Scenario 3: two packets released early and walked cut-through on both streams while their
    // segments keep arriving on both lanes and reuse the segments just freed.
    fresh_core();
    configure(8, 2, 2);
    wait_config_settled();
    early = model.early_released;
    sched_on = 1;
    serial[27]++;
    serial[28]++;
    for (int i = 0; i < 12; i++) begin
      rx_queue[0].push_back(segment(27, i, i == 0, 0, cycle + 2 + i));
      rx_queue[1].push_back(segment(28, i, i == 0, 0, cycle + 2 + i));
    end
    wait_rx_idle();
    wait_cycles(40);
    t = cycle + 2;
    index[0] = 12;
    index[1] = 12;
    for (int i = 0; i < 48; i++)
      for (int k = 0; k < 2; k++) begin
        int c;
        c = ((i + k) % 3 == 2) ? 28 : 27;
        rx_queue[k].push_back(segment(c, index[c - 27], 0, i == 47, t + i));
        index[c - 27]++;
      end
    wait_rx_idle();
    drain(2000);
    if (model.early_released < early + 2)
      fail("scenario 3: the two packets were not released early, so no walk went cut-through");
    configure(256, 2, 8);
    wait_config_settled();
    sched_on = 0;
  endtask

  function int full_channels();
    return (channels - 1 < 63) ? channels - 1 : 63;
  endfunction

  // Fill exactly 2,048 segments at two a cycle with no reads: 32-segment packets, then one-segment packets
  // on the last channel. Channels 18 to 20 keep their packets open, for the drops of a full buffer.
  task fill_buffer();
    int t;
    int full;
    int singles;
    int last;
    logic [31:0] value;
    fresh_core();
    model.room_exact = 1;
    full = full_channels();
    singles = SEGMENTS - 32 * full;
    last = channels - 1;
    t = cycle + 2;
    for (int c = 0; c < full; c++)
      if (c >= 18 && c <= 20) begin
        serial[c]++;
        for (int i = 0; i < 32; i++)
          rx_queue[i % 2].push_back(segment(c, i, i == 0, 0, t + 16 * c + i / 2));
      end else
        send_packet_both(c, 32, t + 16 * c);
    for (int i = 0; i < singles; i++)
      send_packet(i % 2, last, 1, 1, t + 16 * full + i / 2);
    wait_rx_idle();
    wait_cycles(20);
    apb_check(12'h124);
    apb_read(12'h124, value);
    if (value != 0)
      fail($sformatf("full: FREE_SEGMENTS %0d with 2,048 stored, expected 0", value));
  endtask

  // The fill at two segments a cycle, then every packet out
  task test_full_fill();
    watchdog_cycles = 20000;
    fill_buffer();
    sched_on = 1;
    drain(8000);
    end_checks();
  endtask

  // APB read of one statistic that must equal a count the test has worked out
  task expect_statistic(logic [11:0] address, string name, int expected, string when);
    logic [31:0] value;
    apb_read(address, value);
    if (value != expected)
      fail($sformatf("%s: %s %0d, expected %0d", when, name, value, expected));
  endtask

  // Room in one bank only. Lane 0 fills the buffer with one-segment packets, one every two cycles, packet
  // n on channel n mod 8 and in bank n mod 8, and 16 packets of channel 3 then leave bank 3. In the
  // next 32 cycles both lanes carry a one-segment packet. Bank 3 is the only bank with room and is not
  // eligible in the cycle after it was chosen, so lane 1 is dropped in every cycle and lane 0 in every
  // other cycle, all on DROP_NO_ROOM.
  task test_one_bank_room();
    int t;
    int stored;
    int dropped;
    int list [$];
    watchdog_cycles = 20000;
    fresh_core();
    model.room_exact = 1;

    // Fill
    for (int n = 0; n < SEGMENTS; n++)
      void'(plan_place(plan_item(n % 8, 0, 1, 1), 8'(1 << (n % 8)), $sformatf("the one-bank fill, packet %0d", n)));
    wait_rx_idle();
    wait_cycles(20);
    expect_statistic(12'h100, "STORED_SEGMENTS", SEGMENTS, "one-bank room after the fill");
    expect_statistic(12'h124, "FREE_SEGMENTS", 0, "one-bank room after the fill");

    // Room in bank 3 alone
    wait_notified(3, 16, 400);
    for (int p = 0; p < 16; p++)
      request(0, 3, cycle + 2);
    void'(plan.read(3, 16));
    wait_streams_idle(1000);
    wait_cycles(20);
    expect_statistic(12'h124, "FREE_SEGMENTS", 16, "one-bank room after 16 packets of channel 3 left");

    // Both lanes for 32 cycles. Lane 0 takes channels 8 to 39 and lane 1 channels 40 to 47 in turn. None
    // of them has stored anything since the reset, so none is in XOFF at any threshold. The cycle before
    // the run carries no segment and chooses no bank, so lane 0 is stored in the run's even cycles. Had
    // the alternation begun one cycle later, the counts would be the same, because bank 3 has room for
    // exactly 16 segments and 32 cycles hold 16 of either parity.
    t = cycle + 2;
    stored = 0;
    dropped = 0;
    for (int j = 0; j < 32; j++) begin
      int bank [2];
      rx_item_t item [2];
      plan.run_banks(bank[0], bank[1]);
      if (bank[0] != ((j % 2 == 0) ? 3 : -1) || bank[1] != -1)
        fail($sformatf("bench: one-bank room: the bank plan gives banks %0d and %0d in cycle %0d of the run", bank[0],
                       bank[1], j));
      serial[8 + j]++;
      item[0] = segment(8 + j, 0, 1, 1, t + j);
      serial[40 + j % 8]++;
      item[1] = segment(40 + j % 8, 0, 1, 1, t + j);
      for (int k = 0; k < 2; k++)
        if (bank[k] >= 0) begin
          plan_drive(k, item[k], plan.run_store(item[k].channel, bank[k]));
          list.push_back(item[k].channel);
          stored++;
        end else begin
          model.no_room_due[item[k].tag] = 1;
          rx_queue[k].push_back(item[k]);
          dropped++;
        end
      plan.run_cycle();
    end
    plan.settle();
    wait_rx_idle_xoff("one-bank room");
    wait_cycles(20);
    if (model.no_room_due.size() != 0)
      fail($sformatf("one-bank room: %0d segments meant for a no-room drop never reached the model",
                     model.no_room_due.size()));
    model.no_room_due.delete();
    if (stored != 16 || dropped != 48)
      fail($sformatf("bench: one-bank room: the bank plan stores %0d and drops %0d, expected 16 and 48", stored,
                     dropped));

    // Counts of the run
    expect_statistic(12'h100, "STORED_SEGMENTS", SEGMENTS + 16, "one-bank room after the run");
    expect_statistic(12'h108, "DROP_NO_ROOM", 48, "one-bank room after the run");
    expect_statistic(12'h124, "FREE_SEGMENTS", 0, "one-bank room after the run");
    $display("one_bank_room: %0d of 64 segments stored in bank 3 and %0d dropped on DROP_NO_ROOM by the bank plan",
             stored, dropped);

    // Stored packets out, then the rest
    drain_channels(list, 2000);
    expect_statistic(12'h124, "FREE_SEGMENTS", 16, "one-bank room after the run's packets left");
    model.room_exact = 0;
    sched_on = 1;
    drain(8000);
    sched_on = 0;
    end_checks();
  endtask

  // Buffer full, drops of each kind, malformed framing, worst link-queue pattern
  task test_full_drops();
    int t;
    int peak;
    int drops;
    int singles;
    int last;
    logic [31:0] value;
    watchdog_cycles = 80000;
    fill_buffer();
    singles = SEGMENTS - 32 * full_channels();
    last = channels - 1;

    // Drops with no room: one-segment packet, whole packet, SOP on a dropping channel
    t = cycle + 2;
    send_packet(0, 10, 1, 1, t);
    send_packet(0, 11, 3, 2, t + 4);
    serial[15]++;
    rx_queue[0].push_back(segment(15, 0, 1, 0, t + 12));
    rx_queue[0].push_back(segment(15, 1, 0, 0, t + 14));
    wait_rx_idle();

    // Both lanes with no bank at all
    full_buffer_cases();
    check_statistics();

    // Packets dropped whole behind a request
    whole_drop_cases();
    check_statistics();

    // One free segment, both lanes want it
    wait_notified(last, singles, 400);
    request(0, last, cycle + 2);
    wait_streams_idle(100);
    wait_cycles(10);
    serial[12]++;
    serial[13]++;
    rx_queue[0].push_back(segment(12, 0, 1, 1, cycle + 2));
    rx_queue[1].push_back(segment(13, 0, 1, 1, cycle + 2));
    wait_rx_idle();
    wait_cycles(10);

    // One free segment, one channel on both lanes: lane 0's SOP is stored and truncated by lane 1's drop
    request(0, last, cycle + 2);
    wait_streams_idle(100);
    wait_cycles(10);
    serial[16]++;
    rx_queue[0].push_back(segment(16, 0, 1, 0, cycle + 2));
    rx_queue[1].push_back(segment(16, 1, 0, 1, cycle + 2));
    wait_rx_idle();
    wait_cycles(10);

    // 32 free segments, a 35-segment packet: 32 stored and truncated, one dropped, two discarded
    wait_notified(0, 1, 100);
    request(0, 0, cycle + 2);
    wait_streams_idle(200);
    wait_cycles(10);
    send_packet(0, 14, 35, 2, cycle + 2);
    wait_rx_idle();
    wait_cycles(10);

    // New SOP on the dropping channel 15 after room appears
    wait_notified(1, 1, 100);
    request(0, 1, cycle + 2);
    wait_streams_idle(200);
    wait_cycles(10);
    send_packet(0, 15, 2, 2, cycle + 2);
    wait_rx_idle();
    wait_cycles(10);
    check_statistics();
    sched_on = 1;
    drain(8000);
    model.room_exact = 0;
    check_statistics();

    // Malformed framing: missing SOP, missing EOP
    sched_on = 0;
    t = cycle + 2;
    serial[20]++;
    rx_queue[0].push_back(segment(20, 1, 0, 0, t));
    rx_queue[0].push_back(segment(20, 2, 0, 1, t + 1));
    serial[21]++;
    rx_queue[0].push_back(segment(21, 0, 1, 0, t + 3));
    rx_queue[0].push_back(segment(21, 1, 0, 0, t + 4));
    send_packet(0, 21, 3, 1, t + 6);
    serial[22]++;
    rx_queue[1].push_back(segment(22, 0, 1, 0, t));
    send_packet(1, 22, 1, 1, t + 1);
    // A channel number beyond the last channel, where the port can carry one
    if (channels < (1 << channel_width())) begin
      send_packet(0, channels, 3, 1, t + 10);
      send_packet(1, (1 << channel_width()) - 1, 1, 1, t + 10);
    end
    wait_rx_idle();
    sched_on = 1;
    drain(2000);
    check_statistics();

    // Link-queue cases, aimed at each bank b in turn after a core reset
    for (int b = 0; b < 8; b++) begin
      fresh_core();
      sched_on = 0;
      worst_link_queue_case(b);
      next_packet_full_queue_case(b);
      link_room_cases(b, '{5, 6, 5}, '{0, 1, 1}, '{2, 0, 2});
    end
    drain_fill();
    sched_on = 1;
    drain(4000);
    sched_on = 0;
    end_checks();
  endtask

  // Banks that get room for the segments of a link-queue case on bank b. Four banks keep two of them
  // eligible in every cycle of two stores.
  function bit [7:0] room_banks(int b);
    bit [7:0] mask;
    mask = '0;
    for (int i = 1; i <= 4; i++)
      mask[(b + i) % 8] = 1'b1;
    return mask;
  endfunction

  // Worst link-queue pattern on bank b: 32 channels whose tails lie in bank b end their packets two a
  // cycle for 16 cycles, each a link into bank b. The tails are placed while the other banks are full,
  // and four of those banks then get room for the new segments.
  task worst_link_queue_case(int b);
    plan_item_t tails [$];
    plan_item_t none [$];
    int list [$];
    int peak;
    int drops;
    int t;
    logic [31:0] value;
    for (int c = 0; c < 32; c++) begin
      tails.push_back(plan_item(c, 0, 1, 0));
      list.push_back(c);
    end
    plan_layout(b, tails, none, 0, $sformatf("the link-queue pattern on bank %0d", b));
    free_banks(room_banks(b), 32);

    model.link_drop_possible = 1;
    t = cycle + 2;
    for (int j = 0; j < 16; j++) begin
      rx_queue[0].push_back(segment(2 * j, 1, 0, 1, t + j));
      rx_queue[1].push_back(segment(2 * j + 1, 1, 0, 1, t + j));
      plan.store_unplaced(2 * j);
      plan.store_unplaced(2 * j + 1);
    end
    wait_rx_idle();
    wait_cycles(8);
    model.link_drop_possible = 0;
    drain_channels(list, 4000);

    apb_read(12'h128, value);
    peak = int'(value);
    drops = model.stat[ST_DROP_LINK_QUEUE];
    $display("full_drops: worst link-queue pattern on bank %0d: LINK_QUEUE_PEAK %0d, link-queue drops %0d, packets truncated %0d",
             b, peak, drops, model.stat[ST_TRUNCATED]);
    // 32 links into one bank in 16 cycles overflow its eight-entry queue, which retires one a cycle.
    if (peak != 8 || drops == 0)
      fail($sformatf("link-queue pattern on bank %0d: LINK_QUEUE_PEAK %0d with %0d link-queue drops, expected 8 with drops",
                     b, peak, drops));
    apb_check(12'h10C);
  endtask

  // Next-packet write into a full link queue on bank b. The owner channel holds two complete packets, the
  // newer one starting in bank b and ending in another bank, while 25 channel tails in bank b take two
  // links a cycle. An SOP on the owner on lane 1, behind a link into bank b on lane 0, must then be
  // dropped on DROP_LINK_QUEUE, and the channel's next two packets must leave.
  task next_packet_full_queue_case(int b);
    plan_item_t in_bank [$];
    plan_item_t elsewhere [$];
    int list [$];
    int owner;
    int drops;
    int stored;
    int t;
    bit reached;
    string outcome;
    logic [31:0] value;
    pb_packet sop_packet;
    owner = 30;
    for (int c = 0; c < 25; c++) begin
      in_bank.push_back(plan_item(c, 0, 1, 0));
      list.push_back(c);
    end
    in_bank.push_back(plan_item(owner, 0, 1, 0));
    elsewhere.push_back(plan_item(owner, 0, 1, 1));
    list.push_back(owner);
    plan_layout(b, in_bank, elsewhere, 0, $sformatf("the next-packet case on bank %0d", b));
    free_banks(room_banks(b), 32);
    void'(plan_place(plan_item(owner, 1, 0, 1), ~8'(1 << b), $sformatf("the next-packet case on bank %0d", b)));
    wait_rx_idle();
    wait_cycles(16);

    // Twelve cycles of two links into bank b fill its queue before the SOP's cycle.
    model.link_drop_possible = 1;
    t = cycle + 2;
    for (int j = 0; j < 12; j++) begin
      rx_queue[0].push_back(segment(2 * j, 1, 0, 1, t + j));
      rx_queue[1].push_back(segment(2 * j + 1, 1, 0, 1, t + j));
    end
    rx_queue[0].push_back(segment(24, 1, 0, 1, t + 12));
    serial[owner]++;
    rx_queue[1].push_back(segment(owner, 0, 1, 0, t + 12));
    rx_queue[1].push_back(segment(owner, 1, 0, 1, t + 14));
    for (int c = 0; c < 25; c++)
      plan.store_unplaced(c);
    wait_rx_idle();
    sop_packet = null;
    if (model.queue[owner].size() == 3)
      if (model.queue[owner][2].tag[0] == make_tag(owner, serial[owner], 0))
        sop_packet = model.queue[owner][2];
    if (sop_packet == null)
      fail($sformatf("next-packet case on bank %0d: the model holds %0d packets of channel %0d, expected 3 with the new SOP last",
                     b, model.queue[owner].size(), owner));
    wait_cycles(8);
    model.link_drop_possible = 0;
    send_packet(0, owner, 2, 1, cycle + 2);
    send_packet(0, owner, 1, 1, cycle + 6);
    wait_rx_idle();

    // The owner is requested one packet at a time, so that the model learns whether the SOP was
    // stored before it assigns the next claim.
    wait_notified(owner, 4, 400);
    for (int i = 0; i < 4; i++) begin
      request(i % 2, owner, cycle + 2);
      wait_streams_idle(400);
    end
    drain_channels(list, 4000);

    // The SOP's packet was dropped whole when the channel's next packet left in its place. The model
    // then counts that drop on DROP_LINK_QUEUE, together with the tail drops that it learned.
    apb_read(12'h10C, value);
    drops = model.stat[ST_DROP_LINK_QUEUE];
    stored = (sop_packet == null) ? -1 : sop_packet.tag.size();
    reached = stored == 0 && int'(value) == drops;
    outcome = reached ? "reached" : "NOT reached";
    $display("full_drops: next-packet write into a full link queue on bank %0d: %s (segments of the SOP's packet stored %0d, DROP_LINK_QUEUE %0d read, %0d expected with the SOP dropped)",
             b, outcome, stored, value, drops + (stored == 0 ? 0 : 1));
    if (!reached)
      fail($sformatf("next-packet case on bank %0d: the SOP behind a full link queue was not dropped on DROP_LINK_QUEUE (its packet's segments stored %0d, DROP_LINK_QUEUE %0d)",
                     b, stored, value));
    apb_check(12'h10C);
  endtask

  // Both lanes in cycles with no free segment anywhere. Lane 1 meets every framing state, on a channel
  // of its own and behind lane 0's drop on the same channel: closed, dropping, closed by lane 0's
  // dropped EOP, open with stored segments (truncated by lane 1's drop, or by its SOP), and beyond the
  // last channel. Channels 18 to 20 hold open 32-segment packets from the fill.
  task full_buffer_cases();
    int t;
    int beyond;
    int counts_in [4];
    int counts_out [4];
    int expected [4];
    string names [4] = '{"no-room drop", "framing drop", "discard", "truncated packet"};
    beyond = (channels < (1 << channel_width())) ? channels : -1;
    counts_in = '{model.stat[ST_DROP_NO_ROOM], model.stat[ST_DROP_FRAMING], model.stat[ST_DROP_DISCARD],
                  model.stat[ST_TRUNCATED]};
    t = cycle + 2;

    // Lane 0's SOP dropped, lane 1 discarded behind it
    serial[21]++;
    rx_queue[0].push_back(segment(21, 0, 1, 0, t));
    rx_queue[1].push_back(segment(21, 1, 0, 0, t));

    // Lane 0's one-segment packet dropped, so lane 1 finds the channel closed
    serial[22]++;
    rx_queue[0].push_back(segment(22, 0, 1, 1, t + 3));
    rx_queue[1].push_back(segment(22, 1, 0, 0, t + 3));

    // Lane 0's discarded EOP closes the channel under lane 1
    rx_queue[0].push_back(segment(21, 2, 0, 1, t + 6));
    rx_queue[1].push_back(segment(21, 3, 0, 0, t + 6));

    // SOP behind a dropped SOP
    serial[23]++;
    rx_queue[0].push_back(segment(23, 0, 1, 0, t + 9));
    serial[23]++;
    rx_queue[1].push_back(segment(23, 0, 1, 1, t + 9));

    // Lane 1 alone, closed channel and beyond the last channel
    rx_queue[1].push_back(segment(24, 1, 0, 0, t + 12));
    if (beyond >= 0)
      rx_queue[1].push_back(segment(beyond, 0, 1, 1, t + 14));

    // Lane 1 truncates the open packet of channel 20, then discards and closes, then is dropped on framing
    if (beyond >= 0)
      rx_queue[0].push_back(segment(beyond, 0, 0, 0, t + 16));
    rx_queue[1].push_back(segment(20, 32, 0, 0, t + 16));
    rx_queue[0].push_back(segment(20, 33, 0, 0, t + 19));
    rx_queue[1].push_back(segment(20, 34, 0, 1, t + 19));
    serial[25]++;
    rx_queue[0].push_back(segment(25, 0, 1, 0, t + 22));
    rx_queue[1].push_back(segment(20, 35, 0, 0, t + 22));

    // Back to back on channel 26
    serial[26]++;
    rx_queue[0].push_back(segment(26, 0, 1, 0, t + 25));
    rx_queue[1].push_back(segment(26, 1, 0, 0, t + 25));
    rx_queue[0].push_back(segment(26, 2, 0, 0, t + 26));
    rx_queue[1].push_back(segment(26, 3, 0, 1, t + 26));
    rx_queue[0].push_back(segment(25, 1, 0, 1, t + 27));
    rx_queue[1].push_back(segment(26, 4, 0, 0, t + 27));

    // Lane 0 truncates channel 19, lane 1's SOP is dropped behind it
    rx_queue[0].push_back(segment(19, 32, 0, 0, t + 30));
    serial[19]++;
    rx_queue[1].push_back(segment(19, 0, 1, 0, t + 30));
    rx_queue[1].push_back(segment(19, 1, 0, 1, t + 31));

    // Lane 1's SOP truncates channel 18
    serial[18]++;
    rx_queue[1].push_back(segment(18, 0, 1, 0, t + 34));
    rx_queue[0].push_back(segment(18, 1, 0, 0, t + 35));
    rx_queue[1].push_back(segment(18, 2, 0, 1, t + 35));
    rx_queue[1].push_back(segment(18, 3, 0, 0, t + 36));
    wait_rx_idle();
    wait_cycles(10);

    // The counts of the framing rules, as a check that the model took every segment as planned
    counts_out = '{model.stat[ST_DROP_NO_ROOM], model.stat[ST_DROP_FRAMING], model.stat[ST_DROP_DISCARD],
                   model.stat[ST_TRUNCATED]};
    expected = '{10, (beyond >= 0) ? 8 : 6, 11, 3};
    for (int i = 0; i < 4; i++)
      if (counts_out[i] - counts_in[i] != expected[i])
        fail($sformatf("full buffer: the model's %s count rose by %0d, expected %0d", names[i],
                       counts_out[i] - counts_in[i], expected[i]));
  endtask

  // Lane 0 requests the full buffer's packet of channel c, and a three-segment packet follows on c in
  // the next cycle. The read frees a segment only some cycles after the request, so the new packet is
  // dropped whole for lack of room.
  task drop_behind_request(int c);
    int t;
    wait_notified(c, 1, 400);
    t = cycle + 4;
    request(0, c, t);
    serial[c]++;
    rx_queue[0].push_back(segment(c, 0, 1, 0, t + 1));
    rx_queue[1].push_back(segment(c, 1, 0, 0, t + 1));
    rx_queue[0].push_back(segment(c, 2, 0, 1, t + 2));
    wait_rx_idle();
    wait_streams_idle(400);
    wait_cycles(10);
  endtask

  // Packets dropped whole on channel 2 that the model cannot see at the receive side. It learns the
  // drop from the claims of the channel's later packets, from empty replies, or from a notification
  // that never comes when the dropped packet stays the channel's last. The buffer is full again at the
  // end, with channels 2 and 4 each holding one 32-segment packet as before.
  task whole_drop_cases();
    int t;
    int learned;
    int waited;
    learned = model.learned_drops;
    model.room_exact = 0;

    // Both lanes claim channel 2 in one cycle behind the dropped packet: lane 0 takes the next one
    drop_behind_request(2);
    send_packet(0, 2, 1, 1, cycle + 2);
    send_packet(0, 2, 1, 1, cycle + 4);
    wait_rx_idle();
    wait_notified(2, 2, 100);
    t = cycle + 2;
    request(0, 2, t);
    request(1, 2, t);
    wait_streams_idle(400);

    // Again with lane 0 busy with channel 4's packet, so that lane 1's younger claim starts first
    send_packet_both(2, 32, cycle + 2);
    wait_rx_idle();
    drop_behind_request(2);
    send_packet(0, 2, 1, 1, cycle + 2);
    send_packet(0, 2, 1, 1, cycle + 4);
    wait_rx_idle();
    wait_notified(2, 2, 100);
    t = cycle + 6;
    request(0, 4, t - 4);
    request(0, 2, t);
    request(1, 2, t + 3);
    wait_streams_idle(400);

    // The channel's last packet dropped whole, never notified
    send_packet_both(2, 32, cycle + 2);
    send_packet_both(4, 32, cycle + 20);
    wait_rx_idle();
    drop_behind_request(2);
    waited = 0;
    while (model.queue[2].size() != 0 && waited < 400) begin
      wait_cycles(1);
      waited++;
    end
    if (model.queue[2].size() != 0)
      fail($sformatf("whole drops: channel 2 still holds %0d packets %0d cycles after its last packet was dropped whole",
                     model.queue[2].size(), waited));

    // Again, then a request with no notification, which finds no released packet
    send_packet_both(2, 32, cycle + 2);
    wait_rx_idle();
    drop_behind_request(2);
    request(0, 2, cycle + 2);
    wait_streams_idle(100);

    // Again, then one later packet and both lanes in one cycle: lane 0 takes it, and lane 1's request,
    // which has no notification, gets an empty reply
    send_packet_both(2, 32, cycle + 2);
    wait_rx_idle();
    drop_behind_request(2);
    send_packet(0, 2, 1, 1, cycle + 2);
    wait_rx_idle();
    wait_notified(2, 1, 100);
    wait_cycles(10);
    t = cycle + 2;
    request(0, 2, t);
    request(1, 2, t);
    wait_streams_idle(100);
    if (model.learned_drops - learned != 5)
      fail($sformatf("whole drops: %0d packets learned as dropped whole behind a request, expected 5",
                     model.learned_drops - learned));

    // Full again
    model.room_exact = 1;
    send_packet_both(2, 32, cycle + 2);
    wait_rx_idle();
    wait_cycles(20);
  endtask

  // Reservation rule of the link write queues for one probe: k cycles of two links into an empty queue
  // leave k + 1 entries, and the entry that retires in the probe's own cycle is free for it, so 8 - k
  // entries are left. Lane 1 needs need1 more when lane 0 is stored.
  function void link_room_outcome(int k, int need0, int need1, output bit kept0, output bit kept1);
    int room;
    room = 8 - k;
    kept0 = need0 <= room;
    kept1 = (kept0 ? need0 : 0) + need1 <= room;
  endfunction

  // Entries in bank b for an SOP behind an owner whose newest packet lies in bank b. With one segment
  // the tail's own link entry names the SOP, so the SOP writes no next-packet field.
  function int sop_entries(bit newest_two);
    return newest_two ? 2 : 1;
  endfunction

  // Link-queue room of lane 1 on bank b. A probe runs k cycles of two filler links into bank b and then,
  // in one cycle, starts a packet on an owner on lane 0 while lane 1 ends a partner's open packet
  // (lane1_role 0) or starts a packet on a second owner (role 1 with a one-segment newest packet, role
  // 2 with two segments). Every owner's older packet lies in another bank, so its SOP cannot become a
  // head, and its newest packet lies in bank b: one segment (one entry, the link) or two (two entries,
  // the link into the tail and the next-packet write into the first segment).
  task link_room_cases(int b, int probe_cycles [$], bit owner_two [$], int lane1_role [$]);
    int owner [$];
    int partner [$];
    int filler [$];
    int need0 [$];
    int need1 [$];
    plan_item_t in_bank [$];
    plan_item_t elsewhere [$];
    int list [$];
    int next_channel;
    int t;
    bit kept0;
    bit kept1;
    string word0;
    string word1;
    string outcome;

    // Roles in bank b: fillers first, then the owners' newest packets and the partners'
    next_channel = 0;
    foreach (probe_cycles[p]) begin
      filler.push_back(next_channel);
      next_channel += 2 * probe_cycles[p];
      for (int i = 0; i < 2 * probe_cycles[p]; i++)
        in_bank.push_back(plan_item(filler[p] + i, 0, 1, 0));
    end
    foreach (probe_cycles[p]) begin
      owner.push_back(next_channel++);
      partner.push_back(next_channel++);
      need0.push_back(sop_entries(owner_two[p]));
      need1.push_back((lane1_role[p] == 0) ? 1 : sop_entries(lane1_role[p] == 2));
      elsewhere.push_back(plan_item(owner[p], 0, 1, 1));
      if (owner_two[p]) begin
        in_bank.push_back(plan_item(owner[p], 0, 1, 0));
        in_bank.push_back(plan_item(owner[p], 1, 0, 1));
      end else
        in_bank.push_back(plan_item(owner[p], 0, 1, 1));
      if (lane1_role[p] == 0)
        in_bank.push_back(plan_item(partner[p], 0, 1, 0));
      else begin
        elsewhere.push_back(plan_item(partner[p], 0, 1, 1));
        if (lane1_role[p] == 2) begin
          in_bank.push_back(plan_item(partner[p], 0, 1, 0));
          in_bank.push_back(plan_item(partner[p], 1, 0, 1));
        end else
          in_bank.push_back(plan_item(partner[p], 0, 1, 1));
      end
    end
    for (int c = 0; c < next_channel; c++)
      list.push_back(c);
    plan_layout(b, in_bank, elsewhere, 0, $sformatf("the link-room probes on bank %0d", b));
    free_banks(room_banks(b), 32);
    wait_cycles(16);

    // Probes, each from an empty queue
    outcome = "";
    foreach (probe_cycles[p]) begin
      int k;
      rx_item_t item0;
      rx_item_t item1;
      k = probe_cycles[p];
      t = cycle + 2;
      for (int j = 0; j < k; j++) begin
        rx_queue[0].push_back(segment(filler[p] + 2 * j, 1, 0, 1, t + j));
        rx_queue[1].push_back(segment(filler[p] + 2 * j + 1, 1, 0, 1, t + j));
      end
      serial[owner[p]]++;
      item0 = segment(owner[p], 0, 1, 1, t + k);
      if (lane1_role[p] != 0) begin
        serial[partner[p]]++;
        item1 = segment(partner[p], 0, 1, 1, t + k);
      end else
        item1 = segment(partner[p], 1, 0, 1, t + k);
      link_room_outcome(k, need0[p], need1[p], kept0, kept1);
      word0 = kept0 ? "stored" : "dropped";
      word1 = kept1 ? "stored" : "dropped";
      if (!kept0)
        model.link_drop_due[item0.tag] = 1;
      if (!kept1)
        model.link_drop_due[item1.tag] = 1;
      rx_queue[0].push_back(item0);
      rx_queue[1].push_back(item1);
      wait_rx_idle();
      wait_cycles(12);
      outcome = {outcome, $sformatf(" %0d free for %0d + %0d, lane 0 %s and lane 1 %s;", 8 - k, need0[p], need1[p],
                                    word0, word1)};
    end
    if (model.link_drop_due.size() != 0)
      fail($sformatf("link-room probes on bank %0d: %0d segments meant for a link-queue drop never reached the model",
                     b, model.link_drop_due.size()));
    model.link_drop_due.delete();
    for (int c = 0; c < next_channel; c++)
      plan.store_unplaced(c);
    drain_channels(list, 4000);
    $display("full_drops: link-queue room on bank %0d, lane 1 after lane 0:%s", b, outcome);
    apb_check(12'h10C);
    apb_check(12'h114);
  endtask

  // Flow control: thresholds, hysteresis, fraction, early release
  task test_flow_control();
    int t;
    watchdog_cycles = 40000;

    // Static cap 16, hysteresis 4
    configure(16, 2, 4);
    wait_config_settled();
    t = cycle + 2;
    for (int i = 0; i < 16; i++)
      send_packet(0, 3, 1, 1, t + 2 * i);
    wait_rx_idle();
    wait_notified(3, 16, 100);
    expect_xoff(3, 1);
    for (int n = 15; n >= 10; n--) begin
      request(0, 3, cycle + 2);
      wait_streams_idle(100);
      expect_xoff(3, n >= 12);
    end
    for (int i = 0; i < 6; i++)
      send_packet(1, 3, 1, 1, cycle + 2 + 2 * i);
    wait_rx_idle();
    expect_xoff(3, 1);
    sched_on = 1;
    drain(2000);
    expect_xoff(3, 0);
    sched_on = 0;

    // Cap 0 and a shift past the free count: every stored channel is in XOFF
    configure(0, 2, 8);
    wait_config_settled();
    send_packet(0, 4, 1, 1, cycle + 2);
    wait_rx_idle();
    wait_notified(4, 1, 100);
    expect_xoff(4, 1);
    request(0, 4, cycle + 2);
    wait_streams_idle(100);
    expect_xoff(4, 0);
    configure(256, 15, 8);
    wait_config_settled();
    send_packet(0, 4, 2, 1, cycle + 2);
    wait_rx_idle();
    wait_notified(4, 1, 100);
    expect_xoff(4, 1);
    request(0, 4, cycle + 2);
    wait_streams_idle(100);
    expect_xoff(4, 0);

    // Free-segment fraction
    configure(256, 4, 8);
    wait_config_settled();
    t = cycle + 2;
    for (int i = 0; i < 5; i++)
      send_packet_both(5, 20, t + 12 * i);
    wait_rx_idle();
    expect_xoff(5, 0);
    t = cycle + 2;
    for (int i = 0; i < 15; i++)
      send_packet_both(6, 20, t + 12 * i);
    wait_rx_idle();
    expect_xoff(6, 1);
    expect_xoff(5, 0);
    t = cycle + 2;
    for (int i = 0; i < 3; i++)
      send_packet_both(6, 20, t + 12 * i);
    wait_rx_idle();
    expect_xoff(5, 1);
    wait_notified(6, 18, 200);
    for (int i = 0; i < 8; i++) begin
      request(i % 2, 6, cycle + 2);
      wait_streams_idle(200);
      wait_cycles(8);
    end
    expect_xoff(5, 0);
    sched_on = 1;
    drain(4000);
    sched_on = 0;

    // Early release at the cap, cut-through, then completion
    configure(16, 2, 4);
    wait_config_settled();
    sched_on = 1;
    serial[7]++;
    for (int i = 0; i < 20; i++)
      rx_queue[0].push_back(segment(7, i, i == 0, 0, cycle + 2 + i));
    wait_rx_idle();
    wait_cycles(60);
    for (int i = 20; i < 25; i++)
      rx_queue[0].push_back(segment(7, i, 0, i == 24, cycle + 2 + 3 * i));
    wait_rx_idle();
    drain(2000);

    // Truncation after the walk has sent the stored tail: closing beat
    serial[8]++;
    for (int i = 0; i < 20; i++)
      rx_queue[0].push_back(segment(8, i, i == 0, 0, cycle + 2 + i));
    wait_rx_idle();
    wait_cycles(60);
    send_packet(0, 8, 3, 1, cycle + 2);
    wait_rx_idle();
    drain(2000);
    sched_on = 0;

    // Early release when no complete packet is unclaimed anywhere
    configure(256, 4, 8);
    wait_config_settled();
    send_packet(0, 9, 5, 1, cycle + 2);
    wait_rx_idle();
    wait_notified(9, 1, 100);
    serial[10]++;
    for (int i = 0; i < 140; i++)
      rx_queue[i % 2].push_back(segment(10, i, i == 0, 0, cycle + 2 + i / 2));
    wait_rx_idle();
    wait_cycles(100);
    if (avail[10] != 0)
      fail("channel 10 released early while channel 9 held a complete unclaimed packet");
    expect_xoff(10, 1);
    request(0, 9, cycle + 2);
    wait_streams_idle(100);
    wait_notified(10, 1, 60);
    request(1, 10, cycle + 2);
    wait_cycles(200);
    for (int i = 140; i < 150; i++)
      rx_queue[0].push_back(segment(10, i, 0, i == 149, cycle + 2 + i - 140));
    wait_rx_idle();
    wait_streams_idle(400);

    // SOP after XOFF is set: the new open packet is released early
    configure(8, 2, 2);
    wait_config_settled();
    send_packet(0, 11, 5, 1, cycle + 2);
    send_packet(0, 11, 5, 1, cycle + 8);
    wait_rx_idle();
    wait_notified(11, 2, 100);
    expect_xoff(11, 1);
    serial[11]++;
    rx_queue[0].push_back(segment(11, 0, 1, 0, cycle + 2));
    rx_queue[0].push_back(segment(11, 1, 0, 0, cycle + 3));
    wait_rx_idle();
    wait_notified(11, 3, 60);
    sched_on = 1;
    wait_cycles(100);
    rx_queue[0].push_back(segment(11, 2, 0, 1, cycle + 2));
    wait_rx_idle();
    drain(2000);
    sched_on = 0;

    // An empty channel always leaves XOFF
    configure(4, 2, 8);
    wait_config_settled();
    for (int i = 0; i < 4; i++)
      send_packet(0, 12, 1, 1, cycle + 2 + 2 * i);
    wait_rx_idle();
    wait_notified(12, 4, 100);
    expect_xoff(12, 1);
    for (int n = 3; n >= 0; n--) begin
      request(0, 12, cycle + 2);
      wait_streams_idle(100);
      expect_xoff(12, n > 0);
    end

    // Flow control under traffic with a small cap
    configure(24, 3, 6);
    wait_config_settled();
    gen_first = 0;
    gen_last = 15;
    gen_len_min = 1;
    gen_len_max = 40;
    gen_burst = 8;
    sched_on = 1;
    gen_on = 1;
    wait_cycles(3000);
    drain(8000);

    notification_order_cases();
    configure(256, 2, 8);
    wait_config_settled();
    end_checks();
  endtask

  // Notifications waiting on many channels at once. A shift of 15 puts every channel that holds a
  // segment in XOFF, and the cap of 256 is never reached, so open packets are released early only
  // when no complete packet is unclaimed. Each case holds one complete packet on the blocker channel,
  // opens a packet on each listed channel, and then claims the blocker: every open packet is released
  // in the same cycle, and the notifications must follow round-robin order from the channel after the
  // blocker, which was the last one notified.
  task notification_order_cases();
    int open_channels [$];
    sched_on = 0;
    configure(256, 15, 8);
    wait_config_settled();

    // Every other channel waits, wrapping past the last one; channel 33 gets a second packet
    open_channels.delete();
    for (int c = 0; c < 48; c++)
      if (c != 36)
        open_channels.push_back(c);
    notification_order_case(36, 0, open_channels, 33);

    // Only channels 33 to 39 wait, all of them below the round-robin position
    open_channels = '{33, 34, 35, 36, 37, 38, 39};
    notification_order_case(40, 0, open_channels, -1);

    // Channels 32 to 40 and a few past the wrap; the blocker's own open packet comes last
    open_channels = '{32, 33, 34, 35, 36, 37, 38, 39, 40, 45, 47, 0, 4};
    notification_order_case(31, 1, open_channels, -1);

    // Round-robin position at channel 0 after a notification of the last channel
    open_channels = '{0, 2, 32, 34, 35, 36, 38, 40, 46};
    notification_order_case(47, 0, open_channels, -1);

    // Every channel waits, the blocker's own open packet included. The first pair lies above the
    // round-robin position and every later channel up to the blocker below it, so a channel left in the
    // mask after that pair is notified out of turn.
    open_channels.delete();
    for (int c = 0; c < channels; c++)
      if (c != 44)
        open_channels.push_back(c);
    notification_order_case(44, 1, open_channels, -1);
  endtask

  // twice names a channel that gets a second packet once the burst has started. Its notifications may
  // come on both lanes of one cycle or in turn, as the specification allows either.
  task notification_order_case(int blocker, bit blocker_open, int open_channels [$], int twice);
    int waiting [MAX_CHANNELS];
    int expected;
    int waited;
    int t;
    // The reset is held for longer than a pclk period, and the configuration is sent across again
    // after it. With a reset of 8 cycles the core was seen to keep the default configuration.
    core_reset(16);
    wait_cycles(52);
    for (int c = 0; c < MAX_CHANNELS; c++)
      waiting[c] = 0;

    send_packet(0, blocker, 1, 1, cycle + 2);
    wait_rx_idle();
    wait_notified(blocker, 1, 100);
    if (blocker_open)
      open_channels.push_back(blocker);
    t = cycle + 2;
    foreach (open_channels[i]) begin
      serial[open_channels[i]]++;
      rx_queue[i % 2].push_back(segment(open_channels[i], 0, 1, 0, t + i / 2));
    end
    wait_rx_idle();
    wait_cycles(2 * slots() + XOFF_MAX + COUNT_MAX + 8);
    foreach (open_channels[i]) begin
      int c;
      c = open_channels[i];
      if (avail[c] != (c == blocker))
        fail($sformatf("notification order: channel %0d released early while channel %0d held a complete unclaimed packet",
                       c, blocker));
      if (!model.xoff_seen[c])
        fail($sformatf("notification order: channel %0d holds an open packet but is not in XOFF", c));
      waiting[c]++;
    end

    notify_log_cycle.delete();
    notify_log_channel.delete();
    notify_logging = 1;
    request(0, blocker, cycle + 2);
    expected = open_channels.size();
    if (twice >= 0) begin
      waited = 0;
      while (notify_log_channel.size() == 0 && waited < 60) begin
        wait_cycles(1);
        waited++;
      end
      rx_queue[0].push_back(segment(twice, 1, 0, 1, cycle + 2));
      serial[twice]++;
      rx_queue[1].push_back(segment(twice, 0, 1, 1, cycle + 2));
      waiting[twice]++;
      expected++;
    end
    waited = 0;
    while (notify_log_channel.size() < expected && waited < 200) begin
      wait_cycles(1);
      waited++;
    end
    wait_cycles(8);
    notify_logging = 0;
    check_notification_order(blocker, (blocker + 1) % channels, waiting);

    t = cycle + 2;
    foreach (open_channels[i])
      if (open_channels[i] != twice)
        rx_queue[i % 2].push_back(segment(open_channels[i], 1, 0, 1, t + i / 2));
    wait_rx_idle();
    sched_on = 1;
    drain(3000);
    sched_on = 0;
  endtask

  // Each notification must name the first waiting channel at or after the round-robin position, which
  // then moves past it. Lane 1 may instead repeat lane 0's channel while that channel still waits.
  function void check_notification_order(int blocker, int start, int waiting [MAX_CHANNELS]);
    int position;
    int left;
    string order;
    position = start;
    order = "";
    foreach (notify_log_channel[i]) begin
      int c;
      int first;
      c = notify_log_channel[i];
      first = -1;
      for (int j = 0; j < channels; j++)
        if (waiting[(position + j) % channels] > 0) begin
          first = (position + j) % channels;
          break;
        end
      order = {order, $sformatf(" %0d", c)};
      if (c == first) begin
        waiting[c]--;
        position = (c + 1) % channels;
      end else if (i > 0 && notify_log_cycle[i] == notify_log_cycle[i - 1] && c == notify_log_channel[i - 1]
                   && c < channels && waiting[c] > 0) begin
        waiting[c]--;
      end else begin
        fail($sformatf("notification order after claiming channel %0d: cycle %0d names channel %0d, expected %0d (sent so far:%s)",
                       blocker, notify_log_cycle[i], c, first, order));
        return;
      end
    end
    left = 0;
    for (int c = 0; c < channels; c++)
      left += waiting[c];
    if (left != 0)
      fail($sformatf("notification order after claiming channel %0d: %0d waiting packets not notified (sent:%s)", blocker,
                     left, order));
    if (notify_log_cycle.size() > 0)
      $display("notification order after claiming channel %0d: %0d notifications in %0d cycles:%s", blocker,
               notify_log_cycle.size(), notify_log_cycle[notify_log_cycle.size() - 1] - notify_log_cycle[0] + 1, order);
  endfunction

  // Registers
  task test_apb();
    logic [31:0] value;
    logic [11:0] unmapped [12];
    int t;
    watchdog_cycles = 40000;
    unmapped = '{12'h00C, 12'h01C, 12'h020, 12'h0FC, 12'h12C, 12'h130, 12'h200, 12'h400, 12'h800, 12'h810,
                 12'h910, 12'hFFC};

    // Reset values
    for (int a = 0; a <= 'h18; a += 4)
      if (a != 'h0C)
        apb_check(12'(a));
    check_statistics();

    // Read and write every configuration register
    apb_write(12'h010, 32'hFFFF_FFFF);
    apb_write(12'h014, 32'hFFFF_FFFF);
    apb_write(12'h018, 32'hFFFF_FFFF);
    apb_check(12'h010);
    apb_check(12'h014);
    apb_check(12'h018);
    apb_write(12'h010, 32'hA5A5_A5A5);
    apb_write(12'h014, 32'h5A5A_5A5A);
    apb_write(12'h018, 32'h5A5A_5A5A);
    apb_check(12'h010);
    apb_check(12'h014);
    apb_check(12'h018);
    apb_write(12'h010, 32'h0);
    apb_write(12'h014, 32'h0);
    apb_write(12'h018, 32'h0);
    apb_check(12'h010);
    apb_check(12'h014);
    apb_check(12'h018);

    // Byte address bits are ignored
    apb_write(12'h013, 32'd100);
    apb_check(12'h011);
    apb_check(12'h010);
    apb_write(12'h016, 32'd3);
    apb_check(12'h014);
    apb_write(12'h01B, 32'd5);
    apb_check(12'h018);
    configure(256, 2, 8);

    // Configuration transfer settles
    begin
      int polls;
      polls = 0;
      apb_write(12'h010, 32'd200);
      do begin
        apb_read(12'h008, value);
        polls++;
      end while (value[1] && polls < 20);
      if (value[1])
        fail("STATUS: configuration transfer still in flight after 20 reads");
      apb_write(12'h010, 32'd256);
      repeat (6) @(posedge vif.pclk);
      apb_check(12'h008);
      apb_read(12'h008, value);
      if (value != 0)
        fail($sformatf("STATUS %h with no transfer pending and the core running, expected 0", value));
    end

    // Read-only and unmapped
    for (int a = 0; a <= 'h8; a += 4) begin
      apb_write(12'(a), 32'hFFFF_FFFF);
      apb_check(12'(a));
    end
    for (int a = 'h100; a <= 'h128; a += 4)
      apb_write(12'(a), 32'hFFFF_FFFF);
    check_statistics();
    foreach (unmapped[i]) begin
      apb_check(unmapped[i]);
      apb_write(unmapped[i], 32'h1234_5678);
    end
    apb_check(12'h010);
    apb_check(12'h014);
    apb_check(12'h018);

    // Statistics against the model: stored, framing drops, truncation, empty replies
    t = cycle + 2;
    send_packet(0, 1, 5, 1, t);
    send_packet_both(2, 7, t + 2);
    serial[3]++;
    rx_queue[1].push_back(segment(3, 2, 0, 0, t + 12));
    rx_queue[1].push_back(segment(3, 3, 0, 1, t + 13));
    serial[4]++;
    rx_queue[0].push_back(segment(4, 0, 1, 0, t + 14));
    send_packet(0, 4, 2, 1, t + 15);
    wait_rx_idle();
    wait_cycles(20);
    check_statistics();
    sched_on = 1;
    drain(1000);
    sched_on = 0;
    request(0, 30, cycle + 2);
    request(1, 31, cycle + 2);
    wait_streams_idle(100);
    wait_cycles(20);
    check_statistics();

    // Statistics read during traffic
    gen_first = 0;
    gen_last = channels - 1;
    gen_len_min = 1;
    gen_len_max = 20;
    gen_burst = 4;
    gen_idle_percent = 20;
    sched_on = 1;
    gen_on = 1;
    for (int i = 0; i < 6; i++)
      check_statistics();
    drain(6000);
    gen_idle_percent = 0;
    end_checks();
    for (int a = 0; a <= 'h18; a += 4)
      if (a != 'h0C)
        apb_check(12'(a));
  endtask

  // Random egress ready
  task test_backpressure();
    watchdog_cycles = 60000;
    gen_first = 0;
    gen_last = channels - 1;
    gen_len_min = 1;
    gen_len_max = 24;
    gen_burst = 4;
    gen_idle_percent = 35;
    sched_on = 1;
    ready_percent[0] = 50;
    ready_percent[1] = 75;
    gen_on = 1;
    wait_cycles(2500);
    ready_percent[0] = 0;
    wait_cycles(60);
    ready_percent[0] = 20;
    ready_percent[1] = 0;
    wait_cycles(60);
    ready_percent[0] = 90;
    ready_percent[1] = 30;
    wait_cycles(2500);
    ready_percent[0] = 60;
    ready_percent[1] = 60;
    drain(20000);
    ready_percent[0] = 100;
    ready_percent[1] = 100;
    end_checks();
  endtask

  // Core reset alone, in mid-traffic
  task core_reset_case(int writes);
    int release_edge;
    gen_first = 0;
    gen_last = channels - 5;
    gen_len_min = 1;
    gen_len_max = 40;
    gen_burst = 8;
    sched_on = 1;
    gen_on = 1;
    for (int i = 0; i < writes; i++)
      case (i % 3)
        0: apb_write(12'h010, 20 + 4 * i + 4 * writes);
        1: apb_write(12'h018, 2 + i);
        default: apb_write(12'h014, 3);
      endcase
    wait_cycles(1500);
    fork
      apb_check(12'h100);
      begin
        wait_cycles(3);
        @(negedge vif.clk);
        d_rst_n = 1'b0;
        reset_fall_ns = $realtime;
        sched_on = 0;
        wait_cycles(50);
        // A request held through the reset is accepted in the first cycle after it
        request(1, channels - 2, 0);
        wait_cycles(10);
        d_rst_n = 1'b1;
        reset_rise_ns = $realtime;
        // d_rst_n is applied at the next rising edge, so rst_n is first sampled high one edge later.
        release_edge = cycle + 2;
        serial[channels - 1]++;
        rx_queue[0].push_back(segment(channels - 1, 0, 1, 1, release_edge + 2));
      end
    join
    repeat (2) @(posedge vif.pclk);
    apb_check(12'h100);
    apb_write(12'h010, 30);
    apb_check(12'h010);
    wait_cycles(2);
    if (model.queue[channels - 1].size() != 1)
      fail("core reset: the segment sampled at edge R+2 was not taken");
    if (first_accept[1] != reset_release_edge + 3)
      fail($sformatf("core reset: the request held through the reset was accepted at edge R+%0d, expected R+3",
                     first_accept[1] - reset_release_edge));
    sched_on = 1;
    wait_cycles(1500);
    check_statistics();
    gen_on = 0;
    drain(8000);
  endtask

  task test_core_reset();
    watchdog_cycles = 60000;
    core_reset_case(2);
    // Statistics read and configuration write while the core is held in reset
    fork
      begin
        @(negedge vif.clk);
        d_rst_n = 1'b0;
        reset_fall_ns = $realtime;
        wait_cycles(120);
        d_rst_n = 1'b1;
        reset_rise_ns = $realtime;
      end
      begin
        wait_cycles(60);
        apb_check(12'h11C);
        apb_check(12'h008);
        apb_write(12'h018, 5);
      end
    join
    wait_cycles(40);
    core_reset_case(3);
    end_checks();
  endtask

  // APB reset alone, in mid-traffic
  task apb_reset_case(int writes);
    gen_first = 0;
    gen_last = channels - 1;
    gen_len_min = 1;
    gen_len_max = 40;
    gen_burst = 8;
    sched_on = 1;
    gen_on = 1;
    for (int i = 0; i < writes; i++)
      case (i % 3)
        0: apb_write(12'h010, 16 + 4 * i + 2 * writes);
        1: apb_write(12'h018, 3 + i);
        default: apb_write(12'h014, 1);
      endcase
    wait_cycles(1200);
    fork
      apb_reset(4);
      begin
        apb_result_t r;
        repeat (2) @(negedge vif.pclk);
        apb_access(0, 12'h000, 0, r);
        // With presetn rising at the edge before R, the access may complete at edge R+2 at the
        // earliest; end_ns is taken half a pclk cycle after the completing edge.
        if (r.end_ns < apb_reset_rise_ns + 34.0)
          fail($sformatf("APB read started during an APB reset completed at the pclk edge at %0.1f ns, before edge R+2 (presetn rose at the edge at %0.1f ns)",
                         r.end_ns - 5.0, apb_reset_rise_ns));
        if (r.error || r.rdata != 32'h5042_0001)
          fail($sformatf("APB read of ID across an APB reset: %h pslverr %0d", r.rdata, r.error));
      end
    join
    // Access in the first cycle after the APB reset ends
    apb_check(12'h010);
    apb_check(12'h014);
    apb_check(12'h018);
    apb_check(12'h100);
    wait_cycles(1200);
    check_statistics();
    gen_on = 0;
    drain(8000);
  endtask

  // Core reset that ends inside an APB reset, with FC_CAP at 1 from before both. The registers hold
  // their defaults from edge A+2 of the APB reset, so after its own reset the core must keep channels
  // with one segment out of XOFF. The core reset ends five clk edges after A+2, because the toggle
  // that the APB reset clears at A+2 reaches the core three edges later, and the RTL takes the old
  // word with it if the core is out of reset by then.
  task reset_overlap_case(int writes);
    int release_edge;
    int probe [6];
    int failed;
    probe = '{0, 16, 32, 1, 17, 33};
    for (int i = 0; i < writes; i++) begin
      apb_write(12'h010, 1);
      wait_config_settled();
    end
    sched_on = 0;

    // Both resets
    @(negedge vif.clk);
    d_rst_n = 1'b0;
    reset_fall_ns = $realtime;
    @(negedge vif.pclk);
    d_presetn = 1'b0;
    apb_reset_begin();
    // Edge A is the second rising pclk edge from here
    repeat (4) @(posedge vif.pclk);
    @(posedge vif.clk);
    @(negedge vif.clk);
    d_rst_n = 1'b1;
    reset_rise_ns = $realtime;
    release_edge = cycle + 2;
    for (int i = 0; i < 6; i++) begin
      serial[probe[i]]++;
      rx_queue[i % 2].push_back(segment(probe[i], 0, 1, 1, release_edge + 2 + i / 2));
    end

    // One segment on channels of every slot
    fork
      begin
        repeat (6) @(negedge vif.pclk);
        d_presetn = 1'b1;
        apb_reset_end();
      end
      begin
        failed = 0;
        while (cycle < release_edge + 60 && !failed) begin
          wait_cycles(1);
          foreach (probe[i])
            if (!failed && model.xoff_seen[probe[i]] && model.xoff_seen_time[probe[i]] > release_edge + 2) begin
              fail($sformatf("core reset inside an APB reset: channel %0d shows XOFF at edge R+%0d with one segment stored, so the core is not on the default configuration",
                             probe[i], model.xoff_seen_time[probe[i]] - 1 - release_edge));
              failed = 1;
            end
        end
      end
    join
    foreach (probe[i])
      if (model.queue[probe[i]].size() != 1 || model.xoff_seen_time[probe[i]] <= release_edge + 2)
        fail($sformatf("core reset inside an APB reset: channel %0d holds %0d packets and was last shown at edge R+%0d, expected one packet and a slot after edge R+2",
                       probe[i], model.queue[probe[i]].size(), model.xoff_seen_time[probe[i]] - 1 - release_edge));
    sched_on = 1;
    drain(2000);
  endtask

  task test_apb_reset();
    watchdog_cycles = 60000;
    apb_reset_case(2);
    apb_reset_case(3);
    reset_overlap_case(1);
    reset_overlap_case(1);
    // First access exactly at edge R+2 of pclk
    @(negedge vif.pclk);
    d_presetn = 1'b0;
    apb_reset_begin();
    repeat (4) @(negedge vif.pclk);
    d_presetn = 1'b1;
    apb_reset_end();
    begin
      apb_result_t r;
      apb_access(0, 12'h010, 0, r);
      if (r.error || r.rdata != 256)
        fail($sformatf("APB read at the first cycle after an APB reset: %h pslverr %0d", r.rdata, r.error));
      if (r.start_ns > apb_reset_rise_ns + 25.0)
        fail("bench: first access after the APB reset started late");
    end
    end_checks();
  endtask

  // Every channel interleaved with 1,500-byte packets into XOFF, then one 9,216-byte packet
  task test_xoff_midpacket();
    int early;
    int waited;
    int used;
    watchdog_cycles = 80000;
    used = (channels < 64) ? channels : 64;
    gen_first = 0;
    gen_last = used - 1;
    gen_len_min = 47;
    gen_len_max = 47;
    gen_last_bytes = 27;
    gen_burst = 8;
    gen_round_robin = 1;
    gen_packet_limit = 2;
    sched_on = 1;
    gen_on = 1;
    waited = 0;
    while (!packet_limit_reached() && waited < 40000) begin
      wait_cycles(16);
      waited += 16;
    end
    drain(30000);
    early = model.early_released;
    $display("xoff_midpacket: %0d of %0d packets of 1,500 bytes released early", early, 2 * used);
    if (early < used)
      fail($sformatf("xoff_midpacket: only %0d packets released early, expected at least one per channel", early));
    for (int c = 0; c < channels; c++)
      packets_started[c] = 0;
    gen_first = 5;
    gen_last = 5;
    gen_len_min = 288;
    gen_len_max = 288;
    gen_last_bytes = 31;
    gen_packet_limit = 1;
    gen_on = 1;
    waited = 0;
    while (!packet_limit_reached() && waited < 20000) begin
      wait_cycles(16);
      waited += 16;
    end
    drain(8000);
    if (model.early_released <= early)
      fail("xoff_midpacket: the 9,216-byte packet was not released early");
    gen_packet_limit = 0;
    gen_last_bytes = -1;
    end_checks();
  endtask

  // Random mix
  task test_random();
    watchdog_cycles = 80000;
    // Empty replies come from four idle channels and, where the port allows, two beyond the last
    sched_empty_first = channels - 4;
    sched_empty_last = (channels < (1 << channel_width())) ? channels + 1 : channels - 1;
    for (int phase = 0; phase < 4; phase++) begin
      finish_packets(20000);
      gen_first = random_range(0, 20);
      gen_last = random_range(gen_first, channels - 5);
      gen_len_min = random_range(1, 4);
      gen_len_max = random_range(gen_len_min, 64);
      gen_burst = random_range(1, 8);
      gen_idle_percent = random_range(0, 40);
      gen_error_percent = random_range(0, 10);
      gen_malformed_percent = random_range(0, 3);
      sched_idle_percent = random_range(0, 30);
      sched_empty_percent = random_range(0, 5);
      ready_percent[0] = random_range(40, 100);
      ready_percent[1] = random_range(40, 100);
      configure(random_range(4, 256), random_range(0, 5), random_range(0, 16));
      sched_on = 1;
      gen_on = 1;
      for (int i = 0; i < 4; i++) begin
        wait_cycles(random_range(200, 600));
        case (random_range(0, 2))
          0: check_statistics();
          1: apb_write(12'h010, random_range(4, 256));
          default: apb_write(12'h018, random_range(0, 16));
        endcase
      end
      if (phase % 2 == 1)
        drain(20000);
    end
    drain(20000);
    sched_empty_percent = 0;
    ready_percent[0] = 100;
    ready_percent[1] = 100;
    configure(256, 2, 8);
    wait_config_settled();
    end_checks();
  endtask
