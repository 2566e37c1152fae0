// Load tests on link queues, claim waits and few channels, methods of class pb_bench

  // Link queues under load
  task test_link_load();
    int length;
    int traffic_seed;
    watchdog_cycles = cycle + 60000;
    if (!$value$plusargs("load_cycles=%d", length))
      length = 6000;
    if (!$value$plusargs("load_seed=%d", traffic_seed))
      traffic_seed = 3;
    fresh_core();
    tails_pattern();
    fresh_core();
    bank_zero_tails();
    fresh_core();
    single_segment_traffic(length, traffic_seed);
    end_checks();
  endtask

  // Channels 0 to 23 each open a packet among eight filler channels, then the 24 packets get their
  // second and last segments in pairs while every filler channel still holds its open tail.
  task tails_pattern();
    int t;
    int slot;
    int filler_index [8];
    logic [31:0] stored;
    logic [31:0] link_drops;
    logic [31:0] free;
    t = cycle + 2;
    slot = 0;
    for (int f = 0; f < 8; f++)
      filler_index[f] = 0;
    for (int c = 0; c < 32; c++)
      serial[c]++;

    // Openings
    for (int i = 0; i < 96; i++)
      for (int lane = 0; lane < 2; lane++)
        if (lane == 0 && i % 4 == 0)
          rx_queue[0].push_back(segment(i / 4, 0, 1, 0, t + i));
        else begin
          int f;
          f = slot % 8;
          rx_queue[lane].push_back(segment(24 + f, filler_index[f], filler_index[f] == 0, 0, t + i));
          filler_index[f]++;
          slot++;
        end

    // Second and last segments in pairs, then the filler ends
    for (int j = 0; j < 12; j++) begin
      rx_queue[0].push_back(segment(2 * j, 1, 0, 0, t + 96 + j));
      rx_queue[1].push_back(segment(2 * j + 1, 1, 0, 0, t + 96 + j));
    end
    for (int j = 0; j < 12; j++) begin
      rx_queue[0].push_back(segment(2 * j, 2, 0, 1, t + 108 + j));
      rx_queue[1].push_back(segment(2 * j + 1, 2, 0, 1, t + 108 + j));
    end
    for (int f = 0; f < 8; f++)
      rx_queue[f % 2].push_back(segment(24 + f, filler_index[f], 0, 1, t + 120 + f / 2));
    wait_rx_idle();
    wait_cycles(20);

    apb_read(12'h100, stored);
    apb_read(12'h10C, link_drops);
    apb_read(12'h124, free);
    $display("link_load: tails pattern stored %0d of 248 segments, DROP_LINK_QUEUE %0d, FREE_SEGMENTS %0d",
             stored, link_drops, free);
    if (stored != 248 || link_drops != 0 || free != SEGMENTS - 248)
      fail($sformatf("tails pattern: STORED_SEGMENTS %0d, DROP_LINK_QUEUE %0d, FREE_SEGMENTS %0d, expected 248, 0 and %0d with the buffer nearly empty",
                     stored, link_drops, free, SEGMENTS - 248));
    check_statistics();
    sched_on = 1;
    drain(4000);
    sched_on = 0;
  endtask

  // Bank 0 takes the tails of 14 channels while every other bank is full. Their next packets come in
  // pairs, which push two links a cycle into its link write queue for seven cycles and fill it exactly.
  // A long packet then reuses the bank's low indexes, among them that of the tail whose link entered last.
  task bank_zero_tails();
    int t;
    int first_probe;
    int lane;
    int expected;
    logic [31:0] stored;
    logic [31:0] link_drops;
    logic [31:0] peak;
    first_probe = 8;
    expected = SEGMENTS + 2 * 14;
    model.room_exact = 1;

    // Round-robin fill of the whole buffer, one a cycle, packet n on channel n mod 8 and in bank n mod 8
    t = cycle + 2;
    for (int n = 0; n < SEGMENTS; n++) begin
      int bank;
      int second;
      plan.run_banks(bank, second);
      if (bank != n % 8)
        fail($sformatf("bench: bank 0 tails: the bank plan puts fill packet %0d in bank %0d, not bank %0d", n, bank,
                       n % 8));
      serial[n % 8]++;
      plan_drive(0, segment(n % 8, 0, 1, 1, t + n), plan.run_store(n % 8, bank));
      plan.run_cycle();
    end
    wait_rx_idle();

    // Channel 0 leaves, which empties bank 0
    wait_notified(0, SEGMENTS / 8, 2000);
    lane = 0;
    for (int p = 0; p < SEGMENTS / 8; p++) begin
      request(lane, 0, cycle + 2);
      lane = 1 - lane;
    end
    void'(plan.read(0, SEGMENTS / 8));
    wait_streams_idle(2000);
    wait_cycles(4);

    // One-segment tails in bank 0, the only bank with room, one every two cycles
    for (int p = 0; p < 14; p++)
      void'(plan_place(plan_item(first_probe + p, 0, 1, 1), 8'h01, "the bank 0 tails"));
    wait_rx_idle();

    // Room in banks 1 to 4 for the pairs, whose channels keep their newest packets
    for (int c = 1; c <= 4; c++) begin
      wait_notified(c, 32, 400);
      for (int p = 0; p < 32; p++) begin
        request(lane, c, cycle + 2);
        lane = 1 - lane;
      end
      void'(plan.read(c, 32));
    end
    wait_streams_idle(1000);
    wait_cycles(4);

    // Seven pairs, each linking two of those tails
    t = cycle + 2;
    for (int j = 0; j < 7; j++) begin
      int bank [2];
      plan.run_banks(bank[0], bank[1]);
      for (int k = 0; k < 2; k++) begin
        serial[first_probe + 2 * j + k]++;
        plan_drive(k, segment(first_probe + 2 * j + k, 0, 1, 1, t + j),
                   plan.run_store(first_probe + 2 * j + k, bank[k]));
      end
      plan.run_cycle();
    end
    plan.settle();
    wait_rx_idle();
    wait_cycles(20);

    apb_read(12'h100, stored);
    apb_read(12'h10C, link_drops);
    apb_read(12'h128, peak);
    $display("link_load: bank 0 tails stored %0d of %0d segments, DROP_LINK_QUEUE %0d, LINK_QUEUE_PEAK %0d",
             stored, expected, link_drops, peak);
    if (stored != expected || link_drops != 0)
      fail($sformatf("bank 0 tails: STORED_SEGMENTS %0d, DROP_LINK_QUEUE %0d, expected %0d and 0 with room in four banks",
                     stored, link_drops, expected));
    if (peak != 8)
      fail($sformatf("bank 0 tails: LINK_QUEUE_PEAK %0d, expected 8 from seven pairs of links into one bank", peak));
    check_statistics();
    model.room_exact = 0;
    sched_on = 1;
    drain(8000);
    plan_clear();

    // Bank 0's low indexes again, each linked to its successor while the queue is mostly empty
    send_packet_both(first_probe + 14, 160, cycle + 2);
    wait_rx_idle();
    drain(4000);
    sched_on = 0;
  endtask

  // Light channels' tails near full. Phase 1 stores 1,926 one-segment packets two a cycle, those that the
  // bank order sends to bank 0 on the Z channels and the others on the heavy channels. Phase 2 reads 120
  // Z packets, so that bank 0 alone has room to spare, and phase 3 gives each light channel one packet
  // one every two cycles, all of which take bank 0. Phase 4 reads 400 heavy packets, which gives every
  // bank room, and in phase 5 the light channels' next packets come in pairs and link behind those
  // tails. The buffer has room throughout, so all of them must be stored.
  task test_light_tails();
    int t;
    int stored;
    int z;
    int heavy;
    int learned;
    int free_read [5];
    logic [31:0] value;
    logic [31:0] drops_before;
    logic [31:0] stored_before;
    logic [31:0] drops_after;
    logic [31:0] stored_after;
    logic [31:0] peak;
    watchdog_cycles = cycle + 30000;
    fresh_core();
    configure(4095, 0, 8);
    wait_config_settled();
    learned = model.learned_drops;

    // Phase 1: Z channels 24 to 29 in bank 0, heavy channels 30 and up elsewhere
    t = cycle + 2;
    stored = 0;
    z = 0;
    heavy = 0;
    for (int i = 0; stored < 1926; i++) begin
      int bank [2];
      plan.run_banks(bank[0], bank[1]);
      if (bank[0] < 0) begin
        fail("bench: light tails near full: the bank plan has no bank in phase 1");
        break;
      end
      for (int k = 0; k < 2; k++)
        if (stored < 1926) begin
          int c;
          if (bank[k] == 0) begin
            c = 24 + z % 6;
            z++;
          end else begin
            c = 30 + heavy % (channels - 30);
            heavy++;
          end
          serial[c]++;
          plan_drive(k, segment(c, 0, 1, 1, t + i), plan.run_store(c, bank[k]));
          stored++;
        end
      plan.run_cycle();
    end
    plan.settle();
    wait_rx_idle_xoff("light tails near full, phase 1");
    wait_cycles(20);
    apb_read(12'h124, value);
    free_read[0] = int'(value);

    // Phase 2: 120 Z packets leave, from bank 0
    for (int c = 24; c < 30; c++)
      wait_notified(c, 20, 2000);
    for (int p = 0; p < 120; p++) begin
      request(p % 2, 24 + p % 6, cycle + 2);
      void'(plan.read(24 + p % 6, 1));
    end
    wait_streams_idle(2000);
    wait_cycles(8);
    apb_read(12'h124, value);
    free_read[1] = int'(value);

    // Phase 3: one packet on each light channel, in bank 0
    for (int c = 0; c < 24; c++)
      void'(plan_place(plan_item(c, 0, 1, 1), 8'h01, "the light tails near full"));
    wait_rx_idle_xoff("light tails near full, phase 3");
    wait_cycles(20);
    apb_read(12'h124, value);
    free_read[2] = int'(value);

    // Phase 4: 400 heavy packets leave
    for (int p = 0; p < 400; p++) begin
      int c;
      c = 30 + p % (channels - 30);
      wait_notified(c, 1, 400);
      request(p % 2, c, cycle + 2);
      void'(plan.read(c, 1));
    end
    wait_streams_idle(4000);
    wait_cycles(8);
    apb_read(12'h124, value);
    free_read[3] = int'(value);

    // Phase 5: light channels 2j and 2j + 1 in cycle j
    apb_read(12'h10C, drops_before);
    apb_read(12'h100, stored_before);
    model.link_drop_possible = 1;
    t = cycle + 2;
    for (int j = 0; j < 12; j++) begin
      int bank [2];
      plan.run_banks(bank[0], bank[1]);
      for (int k = 0; k < 2; k++) begin
        serial[2 * j + k]++;
        plan_drive(k, segment(2 * j + k, 0, 1, 1, t + j), plan.run_store(2 * j + k, bank[k]));
      end
      plan.run_cycle();
    end
    plan.settle();
    wait_rx_idle_xoff("light tails near full, phase 5");
    wait_cycles(8);
    model.link_drop_possible = 0;
    wait_cycles(20);
    apb_read(12'h10C, drops_after);
    apb_read(12'h100, stored_after);
    apb_read(12'h124, value);
    free_read[4] = int'(value);
    apb_read(12'h128, peak);
    $display("light_tails: FREE_SEGMENTS %0d, %0d, %0d, %0d and %0d after phases 1 to 5, phase 5 stored %0d of 24 with DROP_LINK_QUEUE up by %0d, LINK_QUEUE_PEAK %0d",
             free_read[0], free_read[1], free_read[2], free_read[3], free_read[4],
             stored_after - stored_before, drops_after - drops_before, peak);
    if (free_read[0] != SEGMENTS - 1926)
      fail($sformatf("light tails near full: FREE_SEGMENTS %0d after phase 1, expected %0d", free_read[0],
                     SEGMENTS - 1926));
    if (drops_after != drops_before || stored_after - stored_before != 24)
      fail($sformatf("light tails near full: phase 5 stored %0d of 24 light packets, DROP_LINK_QUEUE from %0d to %0d, with %0d segments free before it",
                     stored_after - stored_before, drops_before, drops_after, free_read[3]));
    check_statistics();
    sched_on = 1;
    drain(8000);
    sched_on = 0;
    if (model.learned_drops != learned)
      fail($sformatf("light tails near full: %0d packets learned as dropped at the egress", model.learned_drops - learned));
    end_checks();
  endtask

  // One-segment packets at two a cycle on random channels, subject to XOFF, with requests from the
  // notifications. A link-queue drop fails unless the model's lowest free count fell below 64 at some
  // edge that the DROP_LINK_QUEUE reads leave open for it.
  task single_segment_traffic(int length, int traffic_seed);
    int start;
    int free_low [$];
    int reads;
    int free_read_min;
    bit done;
    logic [31:0] link_drops_seen;
    prng_state = mix32(traffic_seed);
    if (prng_state == 0)
      prng_state = 1;
    gen_first = 0;
    gen_last = channels - 1;
    gen_len_min = 1;
    gen_len_max = 1;
    gen_burst = 1;
    gen_idle_percent = 0;
    gen_honour_xoff = 1;
    sched_on = 1;
    start = cycle;
    reads = 0;
    free_read_min = SEGMENTS;
    link_drops_seen = 0;
    done = 0;
    gen_on = 1;
    fork
      begin
        for (int i = 0; i < length; i++) begin
          int fl;
          int fh;
          wait_cycles(1);
          model.free_bounds(cycle - 4, cycle, fl, fh);
          free_low.push_back(fl);
          // With fewer than 68 segments possibly free a segment may also be dropped on DROP_LINK_QUEUE,
          // as when the free room is left in one or two banks.
          model.link_drop_possible = fl < DROP_MARGIN + 4;
        end
        gen_on = 0;
        model.link_drop_possible = 0;
        done = 1;
      end
      begin
        int window_first;
        window_first = cycle - STAT_LAG;
        while (!done) begin
          apb_result_t link_read;
          logic [31:0] free;
          apb_access(0, 12'h10C, 32'h0, link_read);
          reads++;
          if (link_read.rdata != link_drops_seen) begin
            int lowest;
            lowest = SEGMENTS;
            for (int e = window_first; e <= link_read.last_edge; e++)
              if (e - start - 1 >= 0 && e - start - 1 < free_low.size() && free_low[e - start - 1] < lowest)
                lowest = free_low[e - start - 1];
            if (lowest >= DROP_MARGIN)
              fail($sformatf("single-segment traffic: DROP_LINK_QUEUE went from %0d to %0d between edges %0d and %0d, while at least %0d segments were free at every edge",
                             link_drops_seen, link_read.rdata, window_first, link_read.last_edge, lowest));
            link_drops_seen = link_read.rdata;
          end
          window_first = link_read.first_edge - STAT_LAG;
          apb_read(12'h124, free);
          if (int'(free) < free_read_min)
            free_read_min = int'(free);
        end
      end
    join
    $display("single-segment traffic: %0d cycles from seed %0d, %0d reads of DROP_LINK_QUEUE, last %0d, lowest FREE_SEGMENTS read %0d",
             length, traffic_seed, reads, link_drops_seen, free_read_min);
    drain(8000);
    sched_on = 0;
  endtask

  // Claims on one channel
  task test_claim_wait();
    int channel;
    int t;
    int slot;
    int requests;
    int longest;
    int draw;
    int stream_end [2];
    bit done;
    pb_claim flagged [2];
    watchdog_cycles = cycle + 20000;
    channel = 5;
    if (!$value$plusargs("claim_seed=%d", draw))
      draw = 9;
    prng_state = mix32(draw);
    if (prng_state == 0)
      prng_state = 1;
    fresh_core();

    // 120 packets of 1 to 4 segments, two segments a cycle
    t = cycle + 2;
    slot = 0;
    for (int p = 0; p < 120; p++) begin
      int length;
      length = random_range(1, 4);
      serial[channel]++;
      for (int i = 0; i < length; i++) begin
        rx_queue[slot % 2].push_back(segment(channel, i, i == 0, i == length - 1, t + slot / 2));
        slot++;
      end
    end
    wait_rx_idle();
    wait_notified(channel, 120, 2000);
    wait_cycles(8);

    // Each lane asks in 20% of cycles, 120 requests in all
    t = cycle + 2;
    requests = 0;
    for (int i = 0; requests < 120; i++)
      for (int lane = 0; lane < 2; lane++)
        if (requests < 120 && random_percent(20)) begin
          request(lane, channel, t + i);
          requests++;
        end

    // The first beat of a claim launches within LATENCY + LOOKUP_WAIT edges of the later of its
    // acceptance and the edge after the last beat of the packet ahead of it on its stream.
    longest = 0;
    done = 0;
    for (int k = 0; k < 2; k++) begin
      stream_end[k] = -1000;
      flagged[k] = null;
    end
    fork
      begin
        wait_streams_idle(4000);
        done = 1;
      end
      while (!done) begin
        wait_cycles(1);
        for (int k = 0; k < 2; k++) begin
          pb_claim front;
          int base;
          int due;
          if (model.stream[k].size() == 0)
            continue;
          front = model.stream[k][0];
          if (!front.started) begin
            base = (front.accept_time > stream_end[k]) ? front.accept_time : stream_end[k];
            due = base + LATENCY + LOOKUP_WAIT;
            if (vif.eg_valid[k] === 1'b1) begin
              if (cycle - base > longest)
                longest = cycle - base;
            end else if (cycle >= due && flagged[k] != front) begin
              flagged[k] = front;
              fail($sformatf("claim wait: stream %0d idle at edge %0d with the request accepted at edge %0d waiting (packet ahead ended at edge %0d), first beat due by edge %0d",
                             k, cycle, front.accept_time, stream_end[k], due));
            end
          end
          if (vif.eg_valid[k] === 1'b1 && vif.eg_ready[k] === 1'b1 && vif.eg_eop[k] === 1'b1)
            stream_end[k] = cycle + 1;
        end
      end
    join
    $display("claim_wait: draw %0d, longest first-beat launch %0d edges after the later of acceptance and the end of the packet ahead, limit %0d",
             draw, longest, LATENCY + LOOKUP_WAIT);
    sched_on = 1;
    drain(2000);
    end_checks();
  endtask

  // First beats of the claims, every cycle until claim_watch_done is set
  //
  // A claim waits at most LOOKUP_WAIT cycles for its lookups, and back-to-back packets leave no idle
  // cycle otherwise, so the first beat of every claim must launch by the later of its acceptance plus
  // the latency and the edge after the last beat ahead of it on its stream, plus that wait. A packet
  // start may lose one more cycle when the other stream reads the same link or data bank in the cycle
  // of its read. Both streams have the same pipeline and egress must be always ready, so such a read
  // shows as a beat of the other stream launched one edge before the late one, and without it no cycle
  // is allowed. Returns the first beats seen, those after the bound, those past their allowance, the
  // most edges that a first beat came after its allowance (latest) and after the later of acceptance
  // plus the latency and the end of the packet ahead (longest).
  task watch_first_beats(string what, output int claims, output int lost, output int misses,
                         output int latest, output int longest);
    int stream_end [2];
    bit [7:0] launch_history [2];
    pb_claim flagged [2];
    claims = 0;
    lost = 0;
    misses = 0;
    latest = -1000;
    longest = -1000;
    for (int k = 0; k < 2; k++) begin
      stream_end[k] = -1000;
      launch_history[k] = '0;
      flagged[k] = null;
    end
    while (!claim_watch_done) begin
      wait_cycles(1);
      for (int k = 0; k < 2; k++) begin
        pb_claim front;
        int bound;
        int allowed;
        if (model.stream[k].size() != 0) begin
          front = model.stream[k][0];
          if (!front.started) begin
            bound = front.accept_time + LATENCY;
            if (stream_end[k] > bound)
              bound = stream_end[k];
            bound += LOOKUP_WAIT;
            allowed = launch_history[1 - k][0] ? START_LOSS : 0;
            if (vif.eg_valid[k] === 1'b1) begin
              claims++;
              if (cycle > bound)
                lost++;
              if (cycle - bound - allowed > latest)
                latest = cycle - bound - allowed;
              if (cycle - bound + LOOKUP_WAIT > longest)
                longest = cycle - bound + LOOKUP_WAIT;
              if ($test$plusargs("claim_trace") && cycle > bound)
                $display("- claim trace: stream %0d first beat of channel %0d launched at edge %0d, %0d after the bound, accepted at %0d, packet ahead ended at %0d, other stream's launches in the 8 edges before %b",
                         k, front.channel, cycle, cycle - bound, front.accept_time, stream_end[k],
                         launch_history[1 - k]);
              if (cycle > bound + allowed && flagged[k] != front) begin
                misses++;
                fail($sformatf("%s: stream %0d first beat of channel %0d launched at edge %0d, accepted at edge %0d, packet ahead ended at edge %0d, %0d edges past the bound of edge %0d with no beat of the other stream at edge %0d",
                               what, k, front.channel, cycle, front.accept_time, stream_end[k], cycle - bound, bound,
                               cycle - 1));
              end
            end else if (cycle > bound + START_LOSS && flagged[k] != front) begin
              flagged[k] = front;
              misses++;
              fail($sformatf("%s: stream %0d idle at edge %0d with the request for channel %0d accepted at edge %0d waiting (packet ahead ended at edge %0d), first beat due by edge %0d",
                             what, k, cycle, front.channel, front.accept_time, stream_end[k], bound + START_LOSS));
            end
          end
        end
        if (vif.eg_valid[k] === 1'b1 && vif.eg_ready[k] === 1'b1 && vif.eg_eop[k] === 1'b1)
          stream_end[k] = cycle + 1;
      end
      for (int k = 0; k < 2; k++)
        launch_history[k] = {launch_history[k][6:0], vif.eg_valid[k] === 1'b1};
    end
  endtask

  // Claim waits under one-segment traffic. After a core reset both receive lanes carry a one-segment
  // packet in every cycle, each on a channel drawn among those that the calendar last showed out of XOFF,
  // and the scheduler requests every notified channel in the order of the notifications. The buffer
  // then runs near the XOFF threshold with dozens of packets on every channel, so nearly every claim
  // leaves packets whose first segment is not known and both lookups are busy throughout. Returns the
  // most edges that a first beat came after its allowance.
  task claim_wait_traffic(int length, int draw, output int latest);
    int misses;
    int claims;
    int lost;
    int longest;
    fresh_core();
    prng_state = mix32(draw);
    if (prng_state == 0)
      prng_state = 1;
    gen_first = 0;
    gen_last = channels - 1;
    gen_len_min = 1;
    gen_len_max = 1;
    gen_burst = 1;
    gen_idle_percent = 0;
    gen_honour_xoff = 1;
    gen_uniform = 1;
    sched_in_order = 1;
    sched_on = 1;
    claim_watch_done = 0;
    gen_on = 1;
    fork
      begin
        wait_cycles(length);
        gen_on = 0;
        drain(8000);
        claim_watch_done = 1;
      end
      watch_first_beats("claim wait traffic", claims, lost, misses, latest, longest);
    join
    gen_uniform = 0;
    sched_in_order = 0;
    sched_on = 0;
    $display("claim wait traffic: draw %0d, %0d cycles, %0d first beats, %0d after the bound of %0d cycles, %0d past their allowance, latest %0d edges past it",
             draw, length, claims, lost, LOOKUP_WAIT, misses, latest);
  endtask

  // The load part of latency: one draw of claim_wait_traffic, shorter than make sim's
  task claim_traffic_part();
    int length;
    int draw;
    int latest;
    if (!$value$plusargs("claim_cycles=%d", length))
      length = 8000;
    if (!$value$plusargs("claim_first=%d", draw))
      draw = 23;
    watchdog_cycles = cycle + length + 12000;
    claim_wait_traffic(length, draw, latest);
    end_checks();
  endtask

  // Draws of claim_wait_traffic, each after its own core reset
  task test_claim_traffic();
    int length;
    int first;
    int count;
    int latest;
    string missed;
    if (!$value$plusargs("claim_cycles=%d", length))
      length = 20000;
    if (!$value$plusargs("claim_first=%d", first))
      first = 1;
    if (!$value$plusargs("claim_draws=%d", count))
      count = 16;
    watchdog_cycles = cycle + count * (length + 12000);
    missed = "";
    for (int d = first; d < first + count; d++) begin
      int errors;
      errors = model.errors;
      claim_wait_traffic(length, d, latest);
      if (model.errors != errors)
        missed = {missed, (latest > 0) ? $sformatf(" %0d (%0d late)", d, latest) : $sformatf(" %0d (no first beat late)", d)};
    end
    $display("claim wait traffic: draws %0d to %0d, failing:%s", first, first + count - 1,
             (missed == "") ? " none" : missed);
    end_checks();
  endtask

  // One link bank under both walks and both lookups. After a core reset lane 0 stores one-segment
  // packets, one every two cycles. Where the bank plan gives a packet the hot bank, it goes to one of
  // the hot channels at random, and elsewhere to one of 24 cold channels in turn, so every hot packet
  // and every next-packet link of a hot channel lies in that one bank. Both lanes then request the hot
  // packets back to back in a shuffled order, and the first beats are held to the claim traffic's
  // allowance. Returns the longest first-beat delay and the most edges past the allowance.
  task hot_link_bank(int hot, int bank, int slots, int draw, output int longest, output int latest);
    int order [$];
    int cold;
    int t;
    int claims;
    int lost;
    int misses;
    prng_state = mix32(draw);
    if (prng_state == 0)
      prng_state = 1;
    fresh_core();
    plan_clear();

    // Hot packets in the hot bank, cold ones elsewhere
    cold = 0;
    for (int i = 0; i < slots; i++) begin
      int b;
      int c;
      b = plan.next_bank();
      if (b == bank) begin
        c = random_range(0, hot - 1);
        order.push_back(c);
      end else begin
        c = hot + cold % 24;
        cold++;
      end
      void'(plan_place(plan_item(c, 0, 1, 1), 8'(1 << b), "the hot link bank"));
    end
    wait_rx_idle();
    wait_cycles(60);
    plan_clear();

    // Hot requests in a shuffled order, lane 0 and lane 1 in turn
    for (int i = order.size() - 1; i > 0; i--) begin
      int j;
      int x;
      j = random_range(0, i);
      x = order[i];
      order[i] = order[j];
      order[j] = x;
    end
    t = cycle + 2;
    foreach (order[i])
      request(i % 2, order[i], t + i / 2);

    claim_watch_done = 0;
    fork
      begin
        wait_streams_idle(8000);
        claim_watch_done = 1;
      end
      watch_first_beats("hot link bank", claims, lost, misses, latest, longest);
    join
    $display("hot link bank: draw %0d, %0d hot packets in bank %0d, %0d first beats, %0d after the bound, %0d past their allowance, longest delay %0d edges, latest %0d edges past the allowance",
             draw, order.size(), bank, claims, lost, misses, longest, latest);

    // Cold packets
    sched_on = 1;
    drain(8000);
    sched_on = 0;
  endtask

  // Draws of hot_link_bank, each after its own core reset
  task test_hot_link_bank();
    int hot;
    int slots;
    int first;
    int count;
    int longest;
    int latest;
    int longest_all;
    string missed;
    if (!$value$plusargs("hot_channels=%d", hot))
      hot = 16;
    if (!$value$plusargs("hot_slots=%d", slots))
      slots = 1200;
    if (!$value$plusargs("hot_first=%d", first))
      first = 1;
    if (!$value$plusargs("hot_draws=%d", count))
      count = 16;
    if (hot < 1 || hot + 24 > channels) begin
      fail($sformatf("hot link bank: %0d hot and 24 cold channels do not fit in %0d", hot, channels));
      return;
    end
    watchdog_cycles = cycle + count * (2 * slots + 12000);
    missed = "";
    longest_all = -1000;
    for (int d = first; d < first + count; d++) begin
      int errors;
      errors = model.errors;
      hot_link_bank(hot, 0, slots, d, longest, latest);
      if (longest > longest_all)
        longest_all = longest;
      if (model.errors != errors)
        missed = {missed, $sformatf(" %0d (%0d late)", d, latest)};
    end
    $display("hot link bank: %0d channels in bank 0, draws %0d to %0d, longest first-beat delay %0d edges against %0d (%0d after a beat of the other stream), failing:%s",
             hot, first, first + count - 1, longest_all, LOOKUP_WAIT, LOOKUP_WAIT + START_LOSS,
             (missed == "") ? " none" : missed);
    end_checks();
  endtask

  // Three channels on both lanes
  task test_three_channels();
    int length;
    int t;
    int chosen [3];
    bit open [3];
    int index [3];
    int draw;
    watchdog_cycles = cycle + 30000;
    if (!$value$plusargs("load_cycles=%d", length))
      length = 4000;
    if (!$value$plusargs("channel_seed=%d", draw))
      draw = 40;
    prng_state = mix32(draw);
    if (prng_state == 0)
      prng_state = 1;
    chosen[0] = 3;
    chosen[1] = 17;
    chosen[2] = 30;
    for (int n = 0; n < 3; n++) begin
      open[n] = 0;
      index[n] = 0;
    end
    fresh_core();
    sched_on = 1;

    // Each lane carries a segment in 60% of cycles, 30% of them with EOP
    t = cycle + 2;
    for (int i = 0; i < length; i++)
      for (int lane = 0; lane < 2; lane++)
        if (random_percent(60)) begin
          int n;
          bit eop;
          n = random_range(0, 2);
          eop = random_percent(30);
          if (!open[n]) begin
            serial[chosen[n]]++;
            index[n] = 0;
          end
          rx_queue[lane].push_back(segment(chosen[n], index[n], !open[n], eop, t + i));
          index[n]++;
          open[n] = !eop;
        end
    for (int n = 0; n < 3; n++)
      if (open[n])
        rx_queue[0].push_back(segment(chosen[n], index[n], 0, 1, t + length + n));
    wait_rx_idle();
    drain(4000);
    sched_on = 0;
    $display("three_channels: draw %0d, %0d cycles", draw, length);
    end_checks();
  endtask

  // Next-packet writes gathered in one bank. After a core reset every channel stores a one-segment packet
  // and then a two-segment packet, one segment every two cycles. The bank rule sends most of the
  // two-segment packets' first segments to one bank and their tails elsewhere, since it counts tails
  // only. SOPs on those channels, two a cycle, then cannot become heads, so each writes the next_packet
  // field of its channel's newest first segment in that bank while the buffer is nearly empty.
  task test_next_packet_gather();
    int first_bank [MAX_CHANNELS];
    int tail_bank [MAX_CHANNELS];
    int count [8];
    int gather;
    int list [$];
    int t;
    int learned;
    logic [31:0] drops;
    logic [31:0] peak;
    logic [31:0] stored;
    watchdog_cycles = cycle + 20000;
    fresh_core();
    learned = model.learned_drops;

    for (int c = 0; c < channels; c++)
      void'(plan_place(plan_item(c, 0, 1, 1), 8'hFF, "the next-packet gather"));
    for (int b = 0; b < 8; b++)
      count[b] = 0;
    for (int c = 0; c < channels; c++) begin
      first_bank[c] = plan_place(plan_item(c, 0, 1, 0), 8'hFF, "the next-packet gather") / 256;
      tail_bank[c] = plan_place(plan_item(c, 1, 0, 1), 8'hFF, "the next-packet gather") / 256;
      if (first_bank[c] != tail_bank[c])
        count[first_bank[c]]++;
    end
    gather = 0;
    for (int b = 1; b < 8; b++)
      if (count[b] > count[gather])
        gather = b;
    for (int c = 0; c < channels; c++)
      if (first_bank[c] == gather && tail_bank[c] != gather)
        list.push_back(c);
    if (list.size() % 2 != 0)
      void'(list.pop_back());
    wait_rx_idle();
    wait_cycles(8);

    // SOPs in pairs, each a next_packet write into the gathering bank and a link elsewhere
    model.link_drop_possible = 1;
    t = cycle + 2;
    for (int j = 0; j < list.size() / 2; j++)
      for (int k = 0; k < 2; k++) begin
        serial[list[2 * j + k]]++;
        rx_queue[k].push_back(segment(list[2 * j + k], 0, 1, 1, t + j));
      end
    wait_rx_idle();
    wait_cycles(8);
    model.link_drop_possible = 0;
    wait_cycles(20);
    apb_read(12'h10C, drops);
    apb_read(12'h128, peak);
    apb_read(12'h100, stored);
    $display("next_packet_gather: %0d channels with their newest first segment in bank %0d and the tail elsewhere, %0d SOPs in pairs: STORED_SEGMENTS %0d of %0d, DROP_LINK_QUEUE %0d, LINK_QUEUE_PEAK %0d",
             list.size(), gather, list.size(), stored, 3 * channels + list.size(), drops, peak);
    if (drops != 0 || stored != 3 * channels + list.size())
      fail($sformatf("next-packet gather: DROP_LINK_QUEUE %0d with the buffer nearly empty, STORED_SEGMENTS %0d of %0d",
                     drops, stored, 3 * channels + list.size()));
    sched_on = 1;
    drain(4000);
    sched_on = 0;
    $display("next_packet_gather: %0d packets learned as dropped at the egress", model.learned_drops - learned);
    end_checks();
  endtask
