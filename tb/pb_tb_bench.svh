  // Drivers, monitor and run control of the testbench

  typedef struct {
    int          at;
    int          channel;
    bit          sop;
    bit          eop;
    bit          error;
    logic [4:0]  bytes;
    logic [31:0] tag;
  } rx_item_t;

  typedef struct {
    int at;
    int channel;
  } req_item_t;

  typedef struct {
    int channel;
    int index;
    bit sop;
    bit eop;
  } plan_item_t;

  typedef struct {
    int          id;
    bit          write;
    logic [11:0] address;
    logic [31:0] data;
  } apb_request_t;

  typedef struct {
    logic [31:0] rdata;
    bit          error;
    int          waits;
    int          first_edge;
    int          last_edge;
    real         start_ns;
    real         end_ns;
  } apb_result_t;

  class pb_bench;
    virtual pb_tb_if vif;
    pb_model     model;
    string       test_name;
    int          seed;
    real         period_ns;
    int          cycle;
    int          watchdog_cycles;
    logic [31:0] prng_state;
    bit          finished;
    bit          calendar_known;

    // Port values for the next cycle. Class code never writes the ports and the top applies these,
    // because a write through a virtual interface from class code does not make this simulator
    // re-evaluate the block's combinational logic (Verilator 5.046).
    logic        d_rst_n;
    logic        d_presetn;
    logic        d_rx_valid [2];
    logic [255:0] d_rx_data [2];
    logic [6:0]  d_rx_channel [2];
    logic        d_rx_sop [2];
    logic        d_rx_eop [2];
    logic [4:0]  d_rx_bytes [2];
    logic        d_rx_error [2];
    logic        d_req_valid [2];
    logic [6:0]  d_req_channel [2];
    logic        d_eg_ready [2];

    // Core reset tracking, in sampling edges
    int          reset_assert_edge;
    int          reset_release_edge;
    bit          rst_sampled;
    real         reset_fall_ns;
    real         reset_rise_ns;

    // Receive
    rx_item_t    rx_queue [2][$];
    int          serial [MAX_CHANNELS];
    int          rx_accept_from;
    int          rx_sent;
    int          rx_driven_at [MAX_CHANNELS];

    // Far-end transmitter
    bit          gen_on;
    bit          gen_stopping;
    int          gen_first;
    int          gen_last;
    int          gen_len_min;
    int          gen_len_max;
    int          gen_burst;
    int          gen_idle_percent;
    int          gen_error_percent;
    int          gen_malformed_percent;
    bit          gen_round_robin;
    bit          gen_uniform;
    bit          gen_honour_xoff;
    int          gen_packet_limit;
    int          gen_last_bytes;
    int          gen_pointer;
    int          burst_channel;
    int          burst_left;
    int          packet_left [MAX_CHANNELS];
    int          packet_index [MAX_CHANNELS];
    int          packet_bytes [MAX_CHANNELS];
    int          packets_started [MAX_CHANNELS];
    bit          far_xoff [MAX_CHANNELS];
    int          offered_this_cycle;
    bit          window_open;

    // Scheduler
    req_item_t   req_queue [2][$];
    int          avail [MAX_CHANNELS];
    bit          sched_on;
    bit          sched_in_order;
    int          notify_order [$];
    int          sched_idle_percent;
    int          sched_empty_percent;
    int          sched_empty_first;
    int          sched_empty_last;
    int          sched_pointer [2];
    int          req_wait [2];
    int          req_wait_max [2];
    int          requests_accepted;
    int          first_accept [2];

    // Egress
    int          ready_percent [2];
    int          valid_since [2];
    bit          held_valid [2];
    logic [255:0] held_data [2];
    logic [15:0] held_fields [2];
    int          beats_taken;
    int          data_beats_taken;
    int          read_window_start;
    int          read_window_end;
    int          read_window_beats;
    int          last_slot;
    int          stream_first_beat [2];
    int          stream_last_beat [2];
    int          stream_beat_count [2];
    bit          claim_watch_done;

    // Notifications in the order seen, lane 0 first, while logging is on
    bit          notify_logging;
    int          notify_log_cycle [$];
    int          notify_log_channel [$];

    // APB
    fc_config_t   apb_config;
    apb_request_t apb_requests [$];
    apb_result_t  apb_results [16];
    int           apb_next_id;
    int           apb_done_id;
    event         apb_done;
    real          apb_reset_rise_ns;
    int           link_peak_seen;

    // Bank plan of the directed layouts. Fill channel p (one of the last eight channels) takes the
    // segments that the plan puts at an index of bank p with bit 3 set, in packets of eight, and the
    // base channel, the ninth last, the other fill segments of every bank. Reading a packet of fill
    // channel p frees room in bank p alone, and only at indexes with bit 3 set. Both kinds of packet are
    // complete at the end of every layout.
    pb_bank_plan  plan;
    int           plan_at;
    int           fill_open [8];
    int           fill_packets [8][$];
    int           base_open;

    function new(virtual pb_tb_if vif, real period_ns);
      this.vif = vif;
      this.period_ns = period_ns;
      model = new();
      plan = new();
      cycle = 0;
      watchdog_cycles = 200000;
      prng_state = 32'h1234_5678;
      finished = 0;
      calendar_known = 1;
      d_rst_n = 1'b0;
      d_presetn = 1'b0;
      for (int k = 0; k < 2; k++) begin
        d_rx_valid[k] = 1'b0;
        d_rx_data[k] = '0;
        d_rx_channel[k] = '0;
        d_rx_sop[k] = 1'b0;
        d_rx_eop[k] = 1'b0;
        d_rx_bytes[k] = '0;
        d_rx_error[k] = 1'b0;
        d_req_valid[k] = 1'b0;
        d_req_channel[k] = '0;
        d_eg_ready[k] = 1'b1;
      end
      reset_assert_edge = 0;
      reset_release_edge = -1000;
      rst_sampled = 0;
      reset_fall_ns = 0.0;
      reset_rise_ns = -1.0e9;
      rx_accept_from = 0;
      rx_sent = 0;
      gen_on = 0;
      gen_stopping = 0;
      gen_first = 0;
      gen_last = channels - 1;
      gen_len_min = 1;
      gen_len_max = 47;
      gen_burst = 8;
      gen_idle_percent = 0;
      gen_error_percent = 0;
      gen_malformed_percent = 0;
      gen_round_robin = 0;
      gen_uniform = 0;
      gen_honour_xoff = 1;
      gen_packet_limit = 0;
      gen_last_bytes = -1;
      gen_pointer = 0;
      burst_channel = -1;
      burst_left = 0;
      offered_this_cycle = 0;
      window_open = 0;
      sched_on = 0;
      sched_in_order = 0;
      sched_idle_percent = 0;
      sched_empty_percent = 0;
      sched_empty_first = 0;
      sched_empty_last = -1;
      requests_accepted = 0;
      beats_taken = 0;
      data_beats_taken = 0;
      read_window_start = -1;
      read_window_end = -1;
      read_window_beats = 0;
      last_slot = 0;
      notify_logging = 0;
      apb_config = fc_default();
      apb_next_id = 1;
      apb_done_id = 0;
      apb_reset_rise_ns = -1.0e9;
      link_peak_seen = 0;
      for (int c = 0; c < MAX_CHANNELS; c++) begin
        serial[c] = 0;
        packet_left[c] = 0;
        packet_index[c] = 0;
        packet_bytes[c] = 31;
        packets_started[c] = 0;
        rx_driven_at[c] = -1000;
        far_xoff[c] = 1;
        avail[c] = 0;
      end
      for (int k = 0; k < 2; k++) begin
        sched_pointer[k] = k * (channels / 2);
        first_accept[k] = -1;
        req_wait[k] = 0;
        req_wait_max[k] = 0;
        ready_percent[k] = 100;
        valid_since[k] = 0;
        held_valid[k] = 0;
        held_data[k] = '0;
        held_fields[k] = '0;
        stream_first_beat[k] = 0;
        stream_last_beat[k] = 0;
        stream_beat_count[k] = 0;
      end
      for (int i = 0; i < 16; i++) begin
        apb_results[i].rdata = 0;
        apb_results[i].error = 0;
        apb_results[i].waits = 0;
        apb_results[i].first_edge = 0;
        apb_results[i].last_edge = 0;
        apb_results[i].start_ns = 0.0;
        apb_results[i].end_ns = 0.0;
      end
    endfunction

    function void fail(string text);
      model.fail(text);
    endfunction

    function int unsigned random_word();
      logic [31:0] x;
      x = prng_state;
      x = x ^ (x << 13);
      x = x ^ (x >> 17);
      x = x ^ (x << 5);
      prng_state = x;
      return x;
    endfunction

    function int random_range(int low, int high);
      return low + int'(random_word() % (high - low + 1));
    endfunction

    function bit random_percent(int percent);
      return (random_word() % 100) < percent;
    endfunction

    function int cycles_for_ns(real ns);
      return $rtoi(ns / period_ns) + 1;
    endfunction

    // Core reset as the core sees it
    function void core_reset_edge();
      if (!rst_sampled && vif.rst_n === 1'b1) begin
        reset_release_edge = cycle;
        model.reset_end = cycle;
        rx_accept_from = cycle + 2;
        // The core takes up the APB values again within 3 pclk + 3 clk after edge R.
        model.config_candidate.delete();
        model.config_expire.delete();
        model.config_candidate.push_back(fc_default());
        model.config_expire.push_back(cycle + cycles_for_ns(40.0) + 3 + XOFF_MAX + COUNT_MAX);
        model.config_candidate.push_back(apb_config);
        model.config_expire.push_back(-1);
      end
      if (rst_sampled && vif.rst_n !== 1'b1)
        reset_assert_edge = cycle;
      rst_sampled = (vif.rst_n === 1'b1);
    endfunction

    // Transfers up to and including edge A+2 belong to the old state, and then it is lost.
    function void core_reset_takes_effect();
      if (!rst_sampled && cycle == reset_assert_edge + 2) begin
        model.reset_core();
        link_peak_seen = 0;
        for (int c = 0; c < channels; c++)
          avail[c] = 0;
        notify_order.delete();
        burst_channel = -1;
        burst_left = 0;
      end
    endfunction

    // With rst_n first sampled low at edge A the reset takes effect at edge A+2, so the outputs launched
    // there show reset values from sampling edge A+3. With rst_n first sampled high again at edge R, edge
    // R+2 is the first normal edge, so outputs launched at R+2 are the first ones judged (sampled at R+3).
    // Outputs are not judged in the first edges after power-on, before the reset has acted.
    function bit reset_values_due();
      if (cycle < 6)
        return 0;
      if (!rst_sampled && cycle >= reset_assert_edge + 3)
        return 1;
      if (rst_sampled && cycle <= reset_release_edge + 2 && reset_release_edge >= reset_assert_edge + 3)
        return 1;
      return 0;
    endfunction

    function bit outputs_ignored();
      return cycle < 6 || (!rst_sampled && cycle >= reset_assert_edge + 3) || (rst_sampled && cycle <= reset_release_edge + 2);
    endfunction

    // Called at every rising clk edge
    task edge_step();
      cycle++;
      model.now = cycle;
      monitor_edge();
      drive_edge();
      if (cycle >= watchdog_cycles && !finished) begin
        fail($sformatf("watchdog: test %s still running after %0d cycles", test_name, watchdog_cycles));
        finish_run();
      end
    endtask

    function void monitor_edge();
      bit notified;
      core_reset_edge();

      if (reset_values_due()) begin
        for (int k = 0; k < 2; k++) begin
          if (vif.req_ready[k] !== 1'b0)
            fail($sformatf("sch_req%0d_ready is %b during core reset, expected 0", k, vif.req_ready[k]));
          if (vif.eg_valid[k] !== 1'b0)
            fail($sformatf("eg%0d_valid is %b during core reset, expected 0", k, vif.eg_valid[k]));
          if (vif.pkt_valid[k] !== 1'b0)
            fail($sformatf("sch_pkt%0d_valid is %b during core reset, expected 0", k, vif.pkt_valid[k]));
        end
        if (vif.fc_xoff !== 16'hFFFF || vif.fc_slot !== 3'd0)
          fail($sformatf("fc_xoff %h slot %0d during core reset, expected ffff slot 0", vif.fc_xoff, vif.fc_slot));
        last_slot = 0;
      end

      if (outputs_ignored()) begin
        for (int k = 0; k < 2; k++) begin
          held_valid[k] = 0;
          valid_since[k] = cycle + 1;
          req_wait[k] = 0;
        end
        receive_edge();
        model.tick(1);
        core_reset_takes_effect();
        return;
      end

      // Notifications
      notified = 0;
      for (int k = 0; k < 2; k++)
        if (vif.pkt_valid[k] === 1'b1) begin
          model.notify(k, int'(vif.pkt_channel[k]));
          if (int'(vif.pkt_channel[k]) < channels) begin
            avail[vif.pkt_channel[k]]++;
            if (sched_in_order)
              notify_order.push_back(int'(vif.pkt_channel[k]));
          end
          if (notify_logging) begin
            notify_log_cycle.push_back(cycle);
            notify_log_channel.push_back(int'(vif.pkt_channel[k]));
          end
          notified = 1;
        end

      // Egress
      for (int k = 0; k < 2; k++) begin
        logic [15:0] fields;
        fields = {vif.eg_channel[k], vif.eg_sop[k], vif.eg_eop[k], vif.eg_bytes[k], vif.eg_error[k], vif.eg_empty[k]};
        if (held_valid[k]) begin
          if (vif.eg_valid[k] !== 1'b1)
            fail($sformatf("eg%0d: valid dropped while the beat was held with ready low", k));
          else if (vif.eg_data[k] !== held_data[k] || fields !== held_fields[k])
            fail($sformatf("eg%0d: held beat changed while ready was low (fields %h, was %h)", k, fields,
                           held_fields[k]));
        end
        if (vif.eg_valid[k] !== 1'b1)
          valid_since[k] = cycle + 1;
        if (vif.eg_valid[k] === 1'b1 && vif.eg_ready[k] === 1'b1) begin
          bit data_beat;
          model.beat(k, valid_since[k] - 1, vif.eg_sop[k], vif.eg_eop[k], vif.eg_error[k], vif.eg_empty[k],
                     vif.eg_bytes[k], int'(vif.eg_channel[k]), vif.eg_data[k]);
          data_beat = !vif.eg_empty[k] && !(vif.eg_eop[k] && vif.eg_error[k] && !vif.eg_sop[k]
                                             && vif.eg_data[k] == 0 && vif.eg_bytes[k] == 0);
          beats_taken++;
          if (stream_beat_count[k] == 0)
            stream_first_beat[k] = cycle;
          stream_last_beat[k] = cycle;
          stream_beat_count[k]++;
          if (data_beat) begin
            data_beats_taken++;
            if (read_window_start >= 0 && cycle > read_window_start && (read_window_end < 0 || cycle <= read_window_end))
              read_window_beats++;
          end
          valid_since[k] = cycle + 1;
        end
        held_valid[k] = (vif.eg_valid[k] === 1'b1 && vif.eg_ready[k] !== 1'b1);
        held_data[k] = vif.eg_data[k];
        held_fields[k] = fields;
      end

      // Calendar
      if (!calendar_known) begin
      end else if (rst_sampled && cycle >= reset_release_edge + 4) begin
        if (int'(vif.fc_slot) != (last_slot + 1) % slots())
          fail($sformatf("fc_slot %0d, expected %0d", vif.fc_slot, (last_slot + 1) % slots()));
      end else if (rst_sampled && cycle == reset_release_edge + 3) begin
        if (int'(vif.fc_slot) != 1 % slots())
          fail($sformatf("fc_slot %0d launched at edge R+2 of the core reset, expected %0d", vif.fc_slot, 1 % slots()));
      end
      last_slot = int'(vif.fc_slot);
      if (!calendar_known) begin
      end else if (int'(vif.fc_slot) < slots()) begin
        model.xoff(int'(vif.fc_slot), vif.fc_xoff);
        for (int i = 0; i < 16; i++)
          if (16 * vif.fc_slot + i < channels)
            far_xoff[16 * vif.fc_slot + i] = vif.fc_xoff[i];
      end else
        fail($sformatf("fc_slot %0d is out of range", vif.fc_slot));

      // Requests, lane 0 first
      for (int k = 0; k < 2; k++) begin
        if (vif.req_valid[k] === 1'b1 && vif.req_ready[k] === 1'b1) begin
          model.claim(k, int'(vif.req_channel[k]));
          requests_accepted++;
          if (first_accept[k] < reset_release_edge)
            first_accept[k] = cycle;
          if (req_wait[k] > req_wait_max[k])
            req_wait_max[k] = req_wait[k];
          req_wait[k] = 0;
        end else if (vif.req_valid[k] === 1'b1)
          req_wait[k]++;
      end

      receive_edge();
      model.tick(notified);
      core_reset_takes_effect();
    endfunction

    // Receive, lane 0 first. Segments up to edge A+2 still enter the state that the reset then clears.
    function void receive_edge();
      for (int k = 0; k < 2; k++)
        if (vif.rx_valid[k] === 1'b1 && cycle >= rx_accept_from && (rst_sampled || cycle <= reset_assert_edge + 2))
          model.rx(k, int'(vif.rx_channel[k]), vif.rx_sop[k], vif.rx_eop[k], vif.rx_bytes[k], vif.rx_error[k],
                   vif.rx_data[k][255:224], window_open);
    endfunction

    // Far-end transmitter: bursts of up to gen_burst segments of one channel
    function bit pick_burst();
      int span;
      int base;
      int start;
      base = gen_stopping ? 0 : gen_first;
      span = gen_stopping ? channels : gen_last - gen_first + 1;
      if (gen_uniform && !gen_stopping)
        return pick_uniform(base, span);
      start = gen_round_robin ? gen_pointer % span : random_range(0, span - 1);
      for (int j = 0; j < span; j++) begin
        int c;
        c = base + (start + j) % span;
        if (gen_honour_xoff && far_xoff[c])
          continue;
        if (gen_stopping && packet_left[c] == 0)
          continue;
        if (gen_packet_limit > 0 && packet_left[c] == 0 && packets_started[c] >= gen_packet_limit)
          continue;
        burst_channel = c;
        burst_left = gen_burst;
        gen_pointer = (start + j + 1) % span;
        return 1;
      end
      burst_channel = -1;
      return 0;
    endfunction

    // A channel drawn with equal chances among those of the range that the calendar last showed out of
    // XOFF, none if there is no such channel
    function bit pick_uniform(int base, int span);
      int open [$];
      for (int j = 0; j < span; j++)
        if (!(gen_honour_xoff && far_xoff[base + j]))
          open.push_back(base + j);
      burst_channel = -1;
      if (open.size() == 0)
        return 0;
      burst_channel = open[random_range(0, open.size() - 1)];
      burst_left = gen_burst;
      return 1;
    endfunction

    // Every channel of the range has started its gen_packet_limit packets and finished them
    function bit packet_limit_reached();
      for (int c = gen_first; c <= gen_last; c++)
        if (packet_left[c] != 0 || packets_started[c] < gen_packet_limit)
          return 0;
      return 1;
    endfunction

    function bit next_generated(output rx_item_t item);
      int c;
      if (burst_channel < 0 || burst_left == 0)
        if (!pick_burst())
          return 0;
      c = burst_channel;
      if (packet_left[c] == 0) begin
        packet_left[c] = random_range(gen_len_min, gen_len_max);
        packet_index[c] = 0;
        packet_bytes[c] = (gen_last_bytes >= 0) ? gen_last_bytes : random_range(0, 31);
        packets_started[c]++;
        serial[c]++;
      end
      item.at = 0;
      item.channel = c;
      item.sop = packet_index[c] == 0;
      item.eop = packet_left[c] == 1;
      item.bytes = item.eop ? 5'(packet_bytes[c]) : 5'd31;
      item.error = random_percent(gen_error_percent);
      item.tag = make_tag(c, serial[c], packet_index[c]);
      if (gen_malformed_percent > 0 && random_percent(gen_malformed_percent)) begin
        if (item.sop && !item.eop)
          item.sop = 0;
        else if (item.eop && !item.sop)
          item.eop = 0;
      end
      packet_index[c]++;
      packet_left[c]--;
      burst_left--;
      if (packet_left[c] == 0)
        burst_left = 0;
      return 1;
    endfunction

    function bit generator_idle();
      if (gen_on)
        return 0;
      for (int c = 0; c < channels; c++)
        if (packet_left[c] != 0)
          return 0;
      return 1;
    endfunction

    function bit pick_request(int k, output int channel);
      if (sched_in_order) begin
        while (notify_order.size() != 0 && avail[notify_order[0]] == 0)
          void'(notify_order.pop_front());
        if (notify_order.size() == 0)
          return 0;
        channel = notify_order.pop_front();
        avail[channel]--;
        return 1;
      end
      if (sched_empty_percent > 0 && sched_empty_last >= sched_empty_first && random_percent(sched_empty_percent)) begin
        channel = random_range(sched_empty_first, sched_empty_last);
        return 1;
      end
      for (int j = 0; j < channels; j++) begin
        int c;
        c = (sched_pointer[k] + j) % channels;
        if (avail[c] > 0) begin
          avail[c]--;
          channel = c;
          sched_pointer[k] = (c + 1) % channels;
          return 1;
        end
      end
      return 0;
    endfunction

    task drive_edge();
      offered_this_cycle = 0;

      // Receive lanes
      for (int k = 0; k < 2; k++) begin
        rx_item_t item;
        bit have;
        have = 0;
        if (rx_queue[k].size() > 0) begin
          if (rx_queue[k][0].at <= cycle + 1) begin
            item = rx_queue[k].pop_front();
            have = 1;
          end
        end else if ((gen_on || gen_stopping) && rx_queue[0].size() == 0 && rx_queue[1].size() == 0
                     && !random_percent(gen_idle_percent)) begin
          have = next_generated(item);
        end
        if (have) begin
          d_rx_valid[k] = 1'b1;
          d_rx_channel[k] = 7'(item.channel);
          d_rx_sop[k] = item.sop;
          d_rx_eop[k] = item.eop;
          d_rx_bytes[k] = item.bytes;
          d_rx_error[k] = item.error;
          d_rx_data[k] = segment_data(item.tag, model.salt);
          rx_driven_at[item.channel] = cycle;
          offered_this_cycle++;
          rx_sent++;
        end else begin
          d_rx_valid[k] = 1'b0;
          d_rx_data[k] = '0;
          d_rx_sop[k] = 1'b0;
          d_rx_eop[k] = 1'b0;
        end
      end
      if (gen_stopping && generator_idle())
        gen_stopping = 0;
      if (window_open && offered_this_cycle < 2) begin
        window_open = 0;
        model.window_end = cycle + 1;
      end

      // Request lanes
      for (int k = 0; k < 2; k++) begin
        bit accepted;
        accepted = vif.req_valid[k] === 1'b1 && vif.req_ready[k] === 1'b1 && !outputs_ignored();
        if (vif.req_valid[k] !== 1'b1 || accepted) begin
          int channel;
          bit have;
          have = 0;
          channel = 0;
          if (req_queue[k].size() > 0) begin
            if (req_queue[k][0].at <= cycle + 1) begin
              channel = req_queue[k][0].channel;
              void'(req_queue[k].pop_front());
              have = 1;
            end
          end else if (sched_on && !random_percent(sched_idle_percent))
            have = pick_request(k, channel);
          d_req_valid[k] = have;
          d_req_channel[k] = have ? 7'(channel) : '0;
        end
      end

      // Egress ready
      for (int k = 0; k < 2; k++)
        d_eg_ready[k] = (ready_percent[k] >= 100) ? 1'b1 : random_percent(ready_percent[k]);
    endtask

    // Waiting
    task wait_cycles(int n);
      repeat (n) @(negedge vif.clk);
    endtask

    function bit model_quiet();
      if (rx_queue[0].size() != 0 || rx_queue[1].size() != 0 || !generator_idle() || gen_stopping)
        return 0;
      if (req_queue[0].size() != 0 || req_queue[1].size() != 0 || vif.req_valid[0] || vif.req_valid[1])
        return 0;
      if (model.stream[0].size() != 0 || model.stream[1].size() != 0)
        return 0;
      for (int c = 0; c < channels; c++)
        if (model.notified_unclaimed[c] != 0 || avail[c] != 0 || model.queue[c].size() != 0)
          return 0;
      return 1;
    endfunction

    function void drain_report(int limit);
      for (int c = 0; c < channels; c++)
        if (model.queue[c].size() != 0)
          fail($sformatf("drain: channel %0d still holds %0d packets after %0d cycles (first %s, notified %0d, complete %0d, segments %0d; transmitter owes %0d, XOFF %0d, framing %0d)",
                         c, model.queue[c].size(), limit, model.queue[c][0].name(), model.queue[c][0].notified,
                         model.queue[c][0].complete, model.queue[c][0].tag.size(), packet_left[c], far_xoff[c],
                         model.framing[c]));
      for (int k = 0; k < 2; k++)
        if (model.stream[k].size() != 0) begin
          pb_claim cl;
          int c;
          cl = model.stream[k][0];
          c = cl.channel;
          fail($sformatf("drain: stream %0d still owes %0d replies (first for channel %0d, accepted at cycle %0d, %s; transmitter owes %0d, XOFF %0d)",
                         k, model.stream[k].size(), c, cl.accept_time,
                         (cl.kind == CLAIM_EMPTY) ? "empty reply"
                           : $sformatf("%s sent %0d of %0d stored, complete %0d", cl.packet.name(), cl.packet.sent,
                                       cl.packet.tag.size(), cl.packet.complete),
                         packet_left[c], far_xoff[c]));
        end
    endfunction

    // Wait until every stored packet has been notified, requested and sent
    // A channel that the transmitter has finished but the block still holds open (its EOP was left
    // out, possibly in an earlier phase) is closed by a one-segment packet, which truncates the open
    // one. Without it a walk waiting at that packet's tail would hold its stream, and the claims behind
    // it would keep their channels in XOFF and stop the transmitter from ending other open packets.
    // A channel counts as finished only 32 cycles after its last driven segment, because a segment
    // driven at this edge is not yet in the model and may be the EOP.
    function void close_open_channels(ref int closed_at [MAX_CHANNELS]);
      bit queued [MAX_CHANNELS];
      for (int c = 0; c < MAX_CHANNELS; c++)
        queued[c] = 0;
      for (int k = 0; k < 2; k++)
        foreach (rx_queue[k][i])
          queued[rx_queue[k][i].channel] = 1;
      for (int c = 0; c < channels; c++)
        if (model.framing[c] == OPEN && packet_left[c] == 0 && !queued[c] && closed_at[c] < cycle - 64
            && rx_driven_at[c] < cycle - 32) begin
          serial[c]++;
          rx_queue[0].push_back(segment(c, 0, 1, 1, 0));
          closed_at[c] = cycle;
        end
    endfunction

    task drain(int limit);
      int waited;
      int empty_percent;
      int closed_at [MAX_CHANNELS];
      gen_on = 0;
      gen_stopping = 1;
      empty_percent = sched_empty_percent;
      sched_empty_percent = 0;
      waited = 0;
      for (int c = 0; c < channels; c++)
        closed_at[c] = -1000;
      while (waited < limit && !model_quiet()) begin
        wait_cycles(16);
        waited += 16;
        close_open_channels(closed_at);
      end
      wait_cycles(24);
      drain_report(limit);
      sched_empty_percent = empty_percent;
    endtask

    // Let the transmitter finish the packets it has started
    task finish_packets(int limit);
      int waited;
      gen_on = 0;
      gen_stopping = 1;
      waited = 0;
      while (gen_stopping && waited < limit) begin
        wait_cycles(8);
        waited += 8;
      end
    endtask

    task wait_notified(int channel, int count, int limit);
      int waited;
      waited = 0;
      while (avail[channel] < count && waited < limit) begin
        wait_cycles(1);
        waited++;
      end
      if (avail[channel] < count)
        fail($sformatf("channel %0d: %0d notifications expected within %0d cycles, seen %0d", channel, count, limit,
                       avail[channel]));
    endtask

    function bit streams_busy();
      return model.stream[0].size() != 0 || model.stream[1].size() != 0 || vif.req_valid[0] || vif.req_valid[1]
             || req_queue[0].size() != 0 || req_queue[1].size() != 0;
    endfunction

    task wait_streams_idle(int limit);
      int waited;
      waited = 0;
      while (streams_busy() && waited < limit) begin
        wait_cycles(1);
        waited++;
      end
      if (waited >= limit)
        fail($sformatf("streams still busy after %0d cycles", limit));
      wait_cycles(2);
    endtask

    task wait_rx_idle();
      while (rx_queue[0].size() != 0 || rx_queue[1].size() != 0)
        wait_cycles(1);
      wait_cycles(2);
    endtask

    // The same for directed input that must not be sent on a channel in XOFF. A segment due at the next
    // edge on a channel that the calendar last showed in XOFF fails the run.
    task wait_rx_idle_xoff(string what);
      int sent_in_xoff;
      sent_in_xoff = 0;
      while (rx_queue[0].size() != 0 || rx_queue[1].size() != 0) begin
        for (int k = 0; k < 2; k++)
          if (rx_queue[k].size() != 0 && rx_queue[k][0].at <= cycle + 2 && far_xoff[rx_queue[k][0].channel]) begin
            if (sent_in_xoff == 0)
              fail($sformatf("bench: %s: segment %s is due on channel %0d, which the calendar shows in XOFF", what,
                             tag_name(rx_queue[k][0].tag), rx_queue[k][0].channel));
            sent_in_xoff++;
          end
        wait_cycles(1);
      end
      wait_cycles(2);
    endtask

    // Directed stimulus
    function rx_item_t segment(int channel, int index, bit sop, bit eop, int at);
      rx_item_t item;
      item.at = at;
      item.channel = channel;
      item.sop = sop;
      item.eop = eop;
      item.error = 0;
      item.bytes = eop ? 5'(random_range(0, 31)) : 5'd31;
      item.tag = make_tag(channel, serial[channel], index);
      return item;
    endfunction

    // One packet on a lane, one segment every gap cycles from edge at
    function void send_packet(int lane, int channel, int length, int gap, int at);
      serial[channel]++;
      for (int i = 0; i < length; i++)
        rx_queue[lane].push_back(segment(channel, i, i == 0, i == length - 1, at + i * gap));
    endfunction

    // One packet on both lanes, two segments a cycle
    function void send_packet_both(int channel, int length, int at);
      serial[channel]++;
      for (int i = 0; i < length; i++)
        rx_queue[i % 2].push_back(segment(channel, i, i == 0, i == length - 1, at + i / 2));
    endfunction

    function void request(int lane, int channel, int at);
      req_item_t item;
      item.at = at;
      item.channel = channel;
      req_queue[lane].push_back(item);
      if (avail[channel] > 0)
        avail[channel]--;
    endfunction

    // Bank plan
    function void plan_clear();
      plan.clear();
      plan_at = 0;
      for (int b = 0; b < 8; b++) begin
        fill_open[b] = 0;
        fill_packets[b].delete();
      end
      base_open = 0;
    endfunction

    function int fill_channel(int bank);
      return channels - 8 + bank;
    endfunction

    function int base_channel();
      return channels - 9;
    endfunction

    // Lane 0, two cycles after the slot before
    function int plan_slot();
      if (plan_at < cycle + 2)
        plan_at = cycle + 2;
      plan_at += 2;
      return plan_at - 2;
    endfunction

    // One segment in the next quiet slot, which the plan must put in a bank of mask. Returns its address.
    function int plan_place(plan_item_t item, bit [7:0] mask, string what);
      int address;
      if (item.sop)
        serial[item.channel]++;
      address = plan.store(item.channel);
      if (address < 0 || !mask[address / 256])
        fail($sformatf("bench: layout of %s: the bank plan puts channel %0d in %s", what, item.channel,
                       (address < 0) ? "no bank" : $sformatf("bank %0d", address / 256)));
      plan_drive(0, segment(item.channel, item.index, item.sop, item.eop, plan_slot()), address);
      return address;
    endfunction

    // A segment driven by the test itself in quiet conditions, which the plan must put in bank
    function void plan_expect(int channel, int bank, string what);
      int address;
      address = plan.store(channel);
      if (address < 0 || address / 256 != bank)
        fail($sformatf("bench: %s: the bank plan puts channel %0d in %s, not bank %0d", what, channel,
                       (address < 0) ? "no bank" : $sformatf("bank %0d", address / 256), bank));
      else
        plan_address[make_tag(channel, serial[channel] + 1, 0)] = address;
    endfunction

    // A planned segment on a lane, with its address kept for the data bank check of make sim
    function void plan_drive(int lane, rx_item_t item, int address);
      plan_address[item.tag] = address;
      rx_queue[lane].push_back(item);
    endfunction

    function plan_item_t plan_item(int channel, int index, bit sop, bit eop);
      plan_item_t item;
      item.channel = channel;
      item.index = index;
      item.sop = sop;
      item.eop = eop;
      return item;
    endfunction

    // Quiet layout in two steps. First every bank is filled, two segments every other cycle, the slots at
    // indexes with bit 3 set in the other banks taking the items of elsewhere before fill segments. Then
    // fill packets of bank b are read until it has room for in_bank and room more, and the in_bank items
    // follow, which only bank b can take. Tails pile up in one bank only while every other bank is full,
    // because the bank order puts a bank 16 or more free segments below another behind the rest.
    task plan_layout(int b, plan_item_t in_bank [$], plan_item_t elsewhere [$], int room, string what);
      plan_item_t order [$];
      bit from_fill [$];
      bit paired [$];
      int placed [$];
      int last [8];
      int last_base;
      int bank;
      int second;
      for (int p = 0; p < 8; p++)
        last[p] = -1;
      last_base = -1;
      bank = plan.next_bank();
      second = plan.bank_after(bank);
      while (bank >= 0) begin
        for (int k = 0; k < 2; k++) begin
          plan_item_t item;
          bit filler;
          int target;
          target = k == 0 ? bank : second;
          if (target < 0)
            break;
          filler = 0;
          if (target != b && elsewhere.size() > 0 && plan.next_index(target) % 16 >= 8)
            item = elsewhere.pop_front();
          else if (plan.next_index(target) % 16 >= 8) begin
            item = plan_item(fill_channel(target), 0, 0, 0);
            filler = 1;
            last[target] = order.size();
          end else begin
            item = plan_item(base_channel(), 0, 0, 0);
            filler = 1;
            last_base = order.size();
          end
          from_fill.push_back(filler);
          paired.push_back(k == 1);
          placed.push_back(plan.store_in(item.channel, target));
          order.push_back(item);
        end
        bank = plan.next_bank();
        second = plan.bank_after(bank);
      end
      if (elsewhere.size() != 0)
        fail($sformatf("bench: layout of %s: %0d items for the other banks left unplaced", what, elsewhere.size()));

      // Drive in the planned order, each fill channel's last segment ending its packet
      foreach (order[i]) begin
        plan_item_t item;
        item = order[i];
        if (from_fill[i] && item.channel == base_channel()) begin
          item.index = base_open;
          item.sop = base_open == 0;
          item.eop = i == last_base || base_open == 31;
          base_open = item.eop ? 0 : base_open + 1;
        end else if (from_fill[i]) begin
          int p;
          p = item.channel - fill_channel(0);
          item.index = fill_open[p];
          item.sop = fill_open[p] == 0;
          item.eop = i == last[p] || fill_open[p] == 7;
          fill_open[p]++;
          if (item.eop) begin
            fill_packets[p].push_back(fill_open[p]);
            fill_open[p] = 0;
          end
        end
        if (item.sop)
          serial[item.channel]++;
        if (paired[i])
          plan_drive(1, segment(item.channel, item.index, item.sop, item.eop, plan_at - 2), placed[i]);
        else
          plan_drive(0, segment(item.channel, item.index, item.sop, item.eop, plan_slot()), placed[i]);
      end
      wait_rx_idle();
      wait_cycles(8);

      // Bank b alone gets room
      free_banks(8'(1 << b), in_bank.size() + room);
      foreach (in_bank[i])
        void'(plan_place(in_bank[i], 8'(1 << b), what));
      wait_rx_idle();
      wait_cycles(8);
    endtask

    // Reads the oldest packets of the fill channels of mask until each of their banks has at least
    // count free segments. The newest packet stays, so that every fill channel keeps its tail.
    task free_banks(bit [7:0] mask, int count);
      int lane;
      lane = 0;
      for (int p = 0; p < 8; p++)
        while (mask[p] && plan.free[p] < count) begin
          if (fill_packets[p].size() < 2) begin
            fail($sformatf("bench: fill channel of bank %0d has too few packets to free %0d segments", p, count));
            break;
          end
          wait_notified(fill_channel(p), 1, 400);
          request(lane, fill_channel(p), cycle + 2);
          lane = 1 - lane;
          void'(plan.read(fill_channel(p), fill_packets[p].pop_front()));
        end
      wait_streams_idle(4000);
      wait_cycles(4);
    endtask

    // Requests every packet of the listed channels as it is notified, until all have left
    task drain_channels(int list [$], int limit);
      int waited;
      int lane;
      bit left;
      waited = 0;
      lane = 0;
      left = 1;
      while ((left || streams_busy()) && waited < limit) begin
        left = 0;
        foreach (list[i]) begin
          while (avail[list[i]] > 0) begin
            request(lane, list[i], cycle + 2);
            lane = 1 - lane;
          end
          if (model.queue[list[i]].size() != 0)
            left = 1;
        end
        wait_cycles(4);
        waited += 4;
      end
      foreach (list[i])
        if (model.queue[list[i]].size() != 0) begin
          fail($sformatf("bench: channel %0d still holds %0d packets after %0d cycles (first %s, notified %0d, complete %0d, segments %0d, claimed %0d)",
                         list[i], model.queue[list[i]].size(), limit, model.queue[list[i]][0].name(),
                         model.queue[list[i]][0].notified, model.queue[list[i]][0].complete,
                         model.queue[list[i]][0].tag.size(), model.queue[list[i]][0].claimed));
          break;
        end
      if (streams_busy())
        fail($sformatf("bench: streams still busy after %0d cycles", limit));
      wait_cycles(4);
      foreach (list[i])
        plan.read_all(list[i]);
    endtask

    // Every packet of the fill channels and the base channel
    task drain_fill();
      int list [$];
      for (int p = 0; p < 8; p++)
        list.push_back(fill_channel(p));
      list.push_back(base_channel());
      drain_channels(list, 8000);
      plan_clear();
    endtask

    task core_reset(int length);
      @(negedge vif.clk);
      d_rst_n = 1'b0;
      reset_fall_ns = $realtime;
      wait_cycles(length);
      d_rst_n = 1'b1;
      reset_rise_ns = $realtime;
      plan_clear();
    endtask

    // APB: the top performs the accesses that the tests queue, one at a time, and calls these two
    // functions at the start and at the end of each.
    function void apb_start(apb_request_t r, ref apb_result_t result, ref fc_config_t previous);
      result.first_edge = cycle;
      result.start_ns = $realtime;
      result.waits = 0;
      // The core may take up a configuration write as soon as the access starts.
      previous = apb_config;
      if (r.write && config_address(r.address)) begin
        case (r.address[11:2])
          10'h004: apb_config.cap = int'(r.data[11:0]);
          10'h005: apb_config.shift = int'(r.data[3:0]);
          10'h006: apb_config.hyst = int'(r.data[11:0]);
          default: ;
        endcase
        model.config_change(apb_config, 1 << 30);
      end
    endfunction

    function void apb_finish(apb_request_t r, apb_result_t result, fc_config_t previous);
      result.last_edge = cycle;
      result.end_ns = $realtime;
      if (result.waits > 200)
        fail($sformatf("APB %s 0x%03h: no pready after %0d pclk cycles", r.write ? "write" : "read", r.address,
                       result.waits));
      if (r.write && config_address(r.address) && result.error === 1'b1) begin
        apb_config = previous;
        model.config_change(apb_config, 1 << 30);
      end
      apb_results[r.id % 16] = result;
      apb_done_id = r.id;
      ->apb_done;
    endfunction

    task apb_access(bit write, logic [11:0] address, logic [31:0] data, output apb_result_t result);
      apb_request_t r;
      r.id = apb_next_id;
      r.write = write;
      r.address = address;
      r.data = data;
      apb_next_id++;
      apb_requests.push_back(r);
      while (apb_done_id < r.id)
        @(apb_done);
      result = apb_results[r.id % 16];
    endtask

    function bit config_address(logic [11:0] address);
      return address[11:2] == 10'h004 || address[11:2] == 10'h005 || address[11:2] == 10'h006;
    endfunction

    function logic [31:0] config_value(logic [11:0] address);
      case (address[11:2])
        10'h004: return 32'(apb_config.cap);
        10'h005: return 32'(apb_config.shift);
        10'h006: return 32'(apb_config.hyst);
        default: return 32'h0;
      endcase
    endfunction

    function void judge_write(logic [11:0] address, logic [31:0] data, apb_result_t r);
      bit writable;
      writable = config_address(address);
      if (r.error !== !writable)
        fail($sformatf("APB write 0x%03h: pslverr %0d, expected %0d", address, r.error, !writable));
      if (writable) begin
        if (r.waits != 0 && r.start_ns > apb_reset_rise_ns + 30.0)
          fail($sformatf("APB write 0x%03h: %0d wait states, expected none", address, r.waits));
        model.config_settle(cycle + cycles_for_ns(30.0) + 2 + XOFF_MAX + COUNT_MAX);
      end
    endfunction

    task apb_write(logic [11:0] address, logic [31:0] data);
      apb_result_t r;
      apb_access(1, address, data, r);
      judge_write(address, data, r);
    endtask

    // Core reset as the APB side sees it during an access: 1 certain, 0 certainly not, -1 either
    function int apb_sees_core_reset(apb_result_t r);
      real margin;
      margin = 40.0 + 4.0 * period_ns;
      if (reset_fall_ns > reset_rise_ns) begin
        if (r.start_ns >= reset_fall_ns + margin)
          return 1;
        if (r.end_ns < reset_fall_ns)
          return 0;
        return -1;
      end
      if (r.start_ns >= reset_rise_ns + margin)
        return 0;
      if (r.end_ns < reset_rise_ns && r.start_ns >= reset_fall_ns + margin)
        return 1;
      return -1;
    endfunction

    function void judge_read(logic [11:0] address, apb_result_t r);
      int reset_view;
      reset_view = apb_sees_core_reset(r);
      if (address[11:2] == 10'h000 || address[11:2] == 10'h001 || config_address(address)) begin
        logic [31:0] expected;
        expected = (address[11:2] == 10'h000) ? 32'h5042_0001
                 : (address[11:2] == 10'h001) ? (32'(channels) | (32'd8 << 8) | (32'd2048 << 16))
                 : config_value(address);
        if (r.error || r.rdata !== expected || (r.waits != 0 && r.start_ns > apb_reset_rise_ns + 30.0))
          fail($sformatf("APB read 0x%03h: data %h pslverr %0d waits %0d, expected %h pslverr 0 waits 0",
                         address, r.rdata, r.error, r.waits, expected));
      end else if (address[11:2] == 10'h002) begin
        if (r.error || r.rdata[31:2] != 0 || r.waits != 0)
          fail($sformatf("APB read STATUS: data %h pslverr %0d waits %0d", r.rdata, r.error, r.waits));
        if (reset_view >= 0 && r.rdata[0] != reset_view[0])
          fail($sformatf("APB read STATUS: core-in-reset bit %0d, expected %0d", r.rdata[0], reset_view));
      end else if (address[11:2] >= 10'h040 && address[11:2] <= 10'h04A) begin
        longint low, high;
        bit known;
        if (r.waits > 8)
          fail($sformatf("APB read 0x%03h: %0d wait states, more than the specification's 8 pclk cycles", address,
                         r.waits));
        if (r.error) begin
          if (reset_view == 0)
            fail($sformatf("APB read 0x%03h: pslverr outside a core reset", address));
          if (r.rdata !== 0)
            fail($sformatf("APB read 0x%03h: pslverr with data %h, expected 0", address, r.rdata));
        end else begin
          if (reset_view == 1)
            fail($sformatf("APB read 0x%03h: completed with data %h during a core reset, expected pslverr", address,
                           r.rdata));
          if (address[11:2] == 10'h04A) begin
            if (r.rdata > 8)
              fail($sformatf("APB read LINK_QUEUE_PEAK: %0d, more than 8", r.rdata));
            if (reset_view == 0 && r.first_edge > reset_release_edge + 8 && int'(r.rdata) < link_peak_seen)
              fail($sformatf("APB read LINK_QUEUE_PEAK: %0d, below the %0d read earlier", r.rdata, link_peak_seen));
            link_peak_seen = int'(r.rdata);
          end else begin
            model.stat_bounds({address[11:2], 2'b00}, r.first_edge, r.last_edge, low, high, known);
            if (reset_view != 0 || r.first_edge < reset_release_edge + 8)
              low = 0;
            if (known && (longint'(r.rdata) < low || longint'(r.rdata) > high))
              fail($sformatf("APB read 0x%03h: %0d, expected %0d..%0d", address, r.rdata, low, high));
          end
        end
      end else begin
        if (!r.error || r.rdata !== 0 || r.waits != 0)
          fail($sformatf("APB read of unmapped 0x%03h: data %h pslverr %0d waits %0d, expected 0 with pslverr, no wait",
                         address, r.rdata, r.error, r.waits));
      end
    endfunction

    task apb_check(logic [11:0] address);
      apb_result_t r;
      apb_access(0, address, 32'h0, r);
      judge_read(address, r);
    endtask

    task apb_read(logic [11:0] address, output logic [31:0] rdata);
      apb_result_t r;
      apb_access(0, address, 32'h0, r);
      rdata = r.rdata;
    endtask

    task check_statistics();
      for (int a = 'h100; a <= 'h128; a += 4)
        apb_check(12'(a));
    endtask

    function void apb_reset_begin();
      apb_config = fc_default();
      model.config_change(apb_config, 1 << 30);
    endfunction

    // The core takes up the defaults within 3 pclk cycles after the APB reset ends.
    function void apb_reset_end();
      for (int i = 0; i < model.config_expire.size() - 1; i++)
        model.config_expire[i] = cycle + cycles_for_ns(60.0) + 3 + XOFF_MAX + COUNT_MAX;
    endfunction

    task apb_reset(int pclk_cycles);
      @(negedge vif.pclk);
      d_presetn = 1'b0;
      apb_reset_begin();
      repeat (pclk_cycles) @(negedge vif.pclk);
      d_presetn = 1'b1;
      apb_reset_end();
    endtask

    task configure(int cap, int shift, int hyst);
      apb_write(12'h010, cap);
      apb_write(12'h014, shift);
      apb_write(12'h018, hyst);
    endtask

    task wait_config_settled();
      repeat (8) @(posedge vif.pclk);
      wait_cycles(XOFF_MAX + COUNT_MAX + 2);
    endtask

    // Bring both domains out of reset. The channel count is read from PARAMS while the core is still
    // in reset; the calendar then checks it (slots, and ones beyond the last channel).
    task start_up();
      apb_result_t r;
      d_rst_n = 1'b0;
      d_presetn = 1'b0;
      reset_fall_ns = 0.0;
      wait_cycles(12);
      repeat (2) @(negedge vif.pclk);
      d_presetn = 1'b1;
      repeat (3) @(posedge vif.pclk);
      apb_access(0, 12'h004, 32'h0, r);
      calendar_known = !r.error && r.rdata[7:0] >= 48 && r.rdata[7:0] <= 96;
      if (calendar_known)
        channels = int'(r.rdata[7:0]);
      @(negedge vif.clk);
      d_rst_n = 1'b1;
      reset_rise_ns = $realtime;
      wait_cycles(8);
      if (!calendar_known)
        channels_from_calendar(r);
      gen_last = channels - 1;
      for (int k = 0; k < 2; k++)
        sched_pointer[k] = k * (channels / 2);
      repeat (3) @(posedge vif.pclk);
    endtask

    // With PARAMS unreadable, the empty block's calendar gives the channel count: zeros for its
    // channels, ones beyond the last.
    task channels_from_calendar(apb_result_t r);
      int zeros;
      int top_slot;
      wait_cycles(16);
      zeros = 0;
      top_slot = 0;
      for (int i = 0; i < 8; i++) begin
        @(negedge vif.clk);
        if (int'(vif.fc_slot) > top_slot)
          top_slot = int'(vif.fc_slot);
      end
      for (int s = 0; s <= top_slot; s++) begin
        while (int'(vif.fc_slot) != s)
          @(negedge vif.clk);
        for (int i = 0; i < 16; i++)
          zeros += !vif.fc_xoff[i];
      end
      channels = zeros;
      fail($sformatf("PARAMS reads %h pslverr %0d at start-up; the calendar gives %0d channels", r.rdata, r.error,
                     channels));
      // The next rising edge samples the slot shown now.
      last_slot = (int'(vif.fc_slot) + slots() - 1) % slots();
      calendar_known = 1;
    endtask

    function void finish_run();
      finished = 1;
      $display("SUMMARY test=%s seed=%0d cycles=%0d segments_offered=%0d beats=%0d data_beats=%0d requests=%0d notifications=%0d xoff_checks_on=%0d xoff_checks_off=%0d no_room_drops=%0d learned_drops=%0d errors=%0d",
               test_name, seed, cycle, rx_sent, beats_taken, data_beats_taken, requests_accepted,
               model.checked_notifications, model.checked_xoff_on, model.checked_xoff_off,
               model.stat[ST_DROP_NO_ROOM], model.learned_drops, model.errors);
      run_failed = model.errors != 0;
      if (model.errors == 0)
        $display("BENCH PASS");
      else
        $display("BENCH FAIL");
      $finish;
    endfunction

    function void end_report();
      for (int c = 0; c < channels; c++)
        if (model.xoff_seen[c])
          fail($sformatf("channel %0d: XOFF still set with the buffer drained", c));
      if (model.free_now() != SEGMENTS)
        fail($sformatf("model: %0d segments free after the drain", model.free_now()));
      if (model.total_maybe != 0)
        fail($sformatf("model: %0d segments of unknown outcome after the drain", model.total_maybe));
    endfunction

    // Final checks after a drain
    task end_checks();
      wait_cycles(40);
      end_report();
      check_statistics();
    endtask

    task run();
      start_up();
      case (test_name)
        "smoke": begin
          test_smoke();
          test_link_load();
        end
        "workload":       test_workload();
        "latency": begin
          test_latency();
          test_claim_wait();
          claim_traffic_part();
        end
        "collisions": begin
          test_collisions();
          test_three_channels();
        end
        "full_drops":     test_full_drops();
        "full_fill":      test_full_fill();
        "one_bank_room":  test_one_bank_room();
        "flow_control":   test_flow_control();
        "apb":            test_apb();
        "backpressure":   test_backpressure();
        "core_reset":     test_core_reset();
        "apb_reset":      test_apb_reset();
        "xoff_midpacket": test_xoff_midpacket();
        "random":         test_random();
        "claim_traffic":  test_claim_traffic();
        "hot_link_bank":  test_hot_link_bank();
        "next_packet_gather": test_next_packet_gather();
        "light_tails":    test_light_tails();
        "request_rate":   test_request_rate();
        default:          fail($sformatf("unknown test %s", test_name));
      endcase
      finish_run();
    endtask

`include "pb_tb_tests.svh"
`include "pb_tb_load.svh"
`include "pb_tb_rate.svh"

  endclass
