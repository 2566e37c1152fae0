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

  // Bank 0 gets 32 more free segments than any other bank, so that the RTL's drift guard puts the
  // others behind it, and takes the tails of 14 channels. Their next packets come in pairs, which push
  // two links a cycle into its link write queue for seven cycles and fill it exactly. A long packet
  // then reuses the bank's low indexes, among them that of the tail whose link entered last.
  task bank_zero_tails();
    int t;
    int first_probe;
    int lane;
    int expected;
    logic [31:0] stored;
    logic [31:0] link_drops;
    logic [31:0] peak;
    first_probe = 8;
    expected = 256 + 2 * 14;
    t = cycle + 2;

    // Round-robin fill, packet n on channel n mod 8 and in bank n mod 8
    for (int n = 0; n < 256; n++) begin
      serial[n % 8]++;
      rx_queue[0].push_back(segment(n % 8, 0, 1, 1, t + n));
    end
    wait_rx_idle();

    // Channel 0 leaves, which frees its 32 segments in bank 0
    wait_notified(0, 32, 400);
    lane = 0;
    for (int p = 0; p < 32; p++) begin
      request(lane, 0, cycle + 2);
      lane = 1 - lane;
    end
    wait_streams_idle(1000);
    wait_cycles(4);

    // One-segment tails in bank 0, one every two cycles
    t = cycle + 2;
    for (int p = 0; p < 14; p++) begin
      serial[first_probe + p]++;
      rx_queue[0].push_back(segment(first_probe + p, 0, 1, 1, t + 2 * p));
    end
    wait_rx_idle();
    wait_cycles(8);

    // Seven pairs, each linking two of those tails
    t = cycle + 2;
    for (int j = 0; j < 7; j++)
      for (int k = 0; k < 2; k++) begin
        serial[first_probe + 2 * j + k]++;
        rx_queue[k].push_back(segment(first_probe + 2 * j + k, 0, 1, 1, t + j));
      end
    wait_rx_idle();
    wait_cycles(20);

    apb_read(12'h100, stored);
    apb_read(12'h10C, link_drops);
    apb_read(12'h128, peak);
    $display("link_load: bank 0 tails stored %0d of %0d segments, DROP_LINK_QUEUE %0d, LINK_QUEUE_PEAK %0d",
             stored, expected, link_drops, peak);
    if (stored != expected || link_drops != 0)
      fail($sformatf("bank 0 tails: STORED_SEGMENTS %0d, DROP_LINK_QUEUE %0d, expected %0d and 0 with the buffer nearly empty",
                     stored, link_drops, expected));
    if (peak != 8)
      fail($sformatf("bank 0 tails: LINK_QUEUE_PEAK %0d, expected 8 from seven pairs of links into one bank", peak));
    check_statistics();
    sched_on = 1;
    drain(4000);

    // Bank 0's low indexes again, each linked to its successor while the queue is mostly empty
    send_packet_both(first_probe + 14, 160, cycle + 2);
    wait_rx_idle();
    drain(4000);
    sched_on = 0;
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
