// Dequeue request rate of both lanes, methods of class pb_bench

  // Orders: one channel on both lanes, n channels in turn, eight channels at random
  task test_request_rate();
    int turns [$];
    int seeds;
    int expected;
    int measured;
    bit done;
    watchdog_cycles = cycle + 100000;
    turns = '{2, 3, 4, 6, 8, 12, 16};
    seeds = 4;
    expected = 1 + turns.size() + seeds;
    measured = 0;

    rate_order("one", 1, 0, done);
    measured += done;
    foreach (turns[i]) begin
      rate_order($sformatf("in_turn_%0d", turns[i]), turns[i], 0, done);
      measured += done;
    end
    for (int s = 1; s <= seeds; s++) begin
      rate_order($sformatf("random_8_seed%0d", s), 8, s, done);
      measured += done;
    end

    $display("request_rate: %0d of %0d orders measured and within their limits", measured, expected);
    if (measured != expected)
      fail($sformatf("request_rate: %0d of %0d orders measured and within their limits", measured, expected));
    end_checks();
  endtask

  // One order after a core reset. A seed of 0 requests the n channels in turn, lane 1 half a turn
  // ahead of lane 0, and any other seed draws n channels and requests them at random. Every channel
  // gets the same number of one-segment packets, stored two a cycle before the first request.
  // The rate counts the requests of both lanes accepted after the window's first edge, up to and
  // including its last edge, over the edges between them. The window opens at the acceptance that
  // brings the count to 2n (at least 8), because a channel's first two claims find heads already
  // known. It closes at the last acceptance before a requested channel holds fewer than three
  // unclaimed packets or a lane has no request to show.
  task rate_order(string name, int n, int seed, output bit done);
    int list [$];
    int lanes [2][$];
    int stores [$];
    int packets;
    int skip;
    int start_total;
    int taken;
    int first_edge;
    int first_count;
    int last_edge;
    int last_count;
    int lowest;
    int waited;
    bit open;
    bit both_valid;
    real rate;
    real low_limit;
    real high_limit;
    string names;
    done = 0;
    fresh_core();

    // Channels
    if (seed == 0) begin
      for (int i = 0; i < n; i++)
        list.push_back((i * channels) / n);
    end else begin
      bit picked [MAX_CHANNELS];
      prng_state = mix32(seed);
      if (prng_state == 0)
        prng_state = 1;
      for (int c = 0; c < MAX_CHANNELS; c++)
        picked[c] = 0;
      while (list.size() < n) begin
        int c;
        c = random_range(0, channels - 1);
        if (!picked[c]) begin
          picked[c] = 1;
          list.push_back(c);
        end
      end
    end
    names = "";
    foreach (list[i])
      names = {names, (i == 0) ? "" : " ", $sformatf("%0d", list[i])};

    // Request sequences, n * packets / 2 on each lane
    packets = 2 * ((320 + n - 1) / n);
    for (int i = 0; i < n * packets / 2; i++)
      if (seed == 0) begin
        lanes[0].push_back(list[i % n]);
        lanes[1].push_back(list[(i + n / 2) % n]);
      end else
        for (int k = 0; k < 2; k++)
          lanes[k].push_back(list[random_range(0, n - 1)]);

    // Store order, in turn or shuffled
    for (int j = 0; j < n * packets; j++)
      stores.push_back(list[j % n]);
    if (seed != 0)
      for (int j = stores.size() - 1; j > 0; j--) begin
        int other;
        int swap;
        other = random_range(0, j);
        swap = stores[j];
        stores[j] = stores[other];
        stores[other] = swap;
      end

    // Two one-segment packets of 32 bytes a cycle, no reads
    begin
      int t;
      t = cycle + 2;
      foreach (stores[j]) begin
        rx_item_t item;
        serial[stores[j]]++;
        item = segment(stores[j], 0, 1, 1, t + j / 2);
        item.bytes = 5'd31;
        rx_queue[j % 2].push_back(item);
      end
    end
    wait_rx_idle();
    foreach (list[i])
      wait_notified(list[i], packets, 2000);
    wait_cycles(4);
    foreach (list[i])
      if (model.queue[list[i]].size() != packets || avail[list[i]] != packets) begin
        fail($sformatf("request_rate %s: channel %0d holds %0d packets with %0d notified, expected %0d of each",
                       name, list[i], model.queue[list[i]].size(), avail[list[i]], packets));
        return;
      end

    // Both lanes request without a pause
    start_total = requests_accepted;
    for (int k = 0; k < 2; k++)
      foreach (lanes[k][i])
        request(k, lanes[k][i], cycle + 2);
    skip = (2 * n > 8) ? 2 * n : 8;
    first_edge = -1;
    first_count = 0;
    last_edge = -1;
    last_count = 0;
    open = 1;
    waited = 0;
    taken = 0;

    // Each pass waits for one edge. The valid inputs seen before it are the ones that edge samples,
    // and the model's queues after it hold the claims that edge accepted.
    while (streams_busy() && waited < 20000) begin
      int total;
      both_valid = vif.req_valid[0] === 1'b1 && vif.req_valid[1] === 1'b1;
      wait_cycles(1);
      waited++;
      total = requests_accepted - start_total;
      lowest = packets;
      foreach (list[i])
        if (model.queue[list[i]].size() < lowest)
          lowest = model.queue[list[i]].size();
      if (open && first_edge >= 0 && (lowest < 3 || !both_valid))
        open = 0;
      if (open && total > taken) begin
        if (first_edge < 0 && total >= skip) begin
          first_edge = cycle;
          first_count = total;
        end else if (first_edge >= 0) begin
          last_edge = cycle;
          last_count = total;
        end
      end
      taken = total;
    end
    if (streams_busy()) begin
      fail($sformatf("request_rate %s: requests still owed after %0d cycles, %0d of %0d accepted", name, waited,
                     taken, n * packets));
      for (int k = 0; k < 2; k++)
        req_queue[k].delete();
      return;
    end
    if (taken != n * packets)
      fail($sformatf("request_rate %s: %0d requests accepted, %0d queued", name, taken, n * packets));
    wait_cycles(4);
    sched_on = 1;
    drain(4000);
    sched_on = 0;

    // Rate against the limits
    if (last_edge < 0 || last_edge - first_edge < 50 || last_count - first_count < 100) begin
      fail($sformatf("request_rate %s: window edges %0d to %0d holds %0d requests, too few to measure", name,
                     first_edge, last_edge, (last_edge < 0) ? 0 : last_count - first_count));
      return;
    end
    rate = real'(last_count - first_count) / real'(last_edge - first_edge);
    low_limit = (n == 1) ? 0.40 : 0.60;
    high_limit = (n == 1) ? 0.60 : 1.10;
    $display("request_rate %s: channels %s, %0d packets each, window edges %0d to %0d, requests %0d to %0d of %0d",
             name, names, packets, first_edge, last_edge, first_count, last_count, n * packets);
    $display("FIGURE request_rate_%s %0.3f", name, rate);
    if (rate < low_limit || rate > high_limit) begin
      fail($sformatf("request_rate %s: %0.3f requests a cycle, outside %0.2f to %0.2f", name, rate, low_limit,
                     high_limit));
      return;
    end
    done = 1;
  endtask
