// Reference model, scoreboard and test sequences of the Patuxent-PB testbench
`timescale 1ns/1ps

interface pb_tb_if (input logic clk, input logic pclk);
  logic                rst_n;
  logic                rx_valid [2];
  logic [255:0]        rx_data [2];
  logic [6:0]          rx_channel [2];
  logic                rx_sop [2];
  logic                rx_eop [2];
  logic [4:0]          rx_bytes [2];
  logic                rx_error [2];
  logic [15:0]         fc_xoff;
  logic [2:0]          fc_slot;
  logic                req_valid [2];
  logic                req_ready [2];
  logic [6:0]          req_channel [2];
  logic                pkt_valid [2];
  logic [6:0]          pkt_channel [2];
  logic                eg_valid [2];
  logic                eg_ready [2];
  logic [255:0]        eg_data [2];
  logic [6:0]          eg_channel [2];
  logic                eg_sop [2];
  logic                eg_eop [2];
  logic [4:0]          eg_bytes [2];
  logic                eg_error [2];
  logic                eg_empty [2];
  logic                presetn;
  logic                psel;
  logic                penable;
  logic                pwrite;
  logic [11:0]         paddr;
  logic [31:0]         pwdata;
  logic [31:0]         prdata;
  logic                pready;
  logic                pslverr;
endinterface

package pb_tb_pkg;

  // The channel count is read from PARAMS at start-up; per-channel arrays are sized for the largest.
  // Keep it a power of two: Verilator 5.046 loses queue entries in unpacked arrays of queues of some
  // other sizes (push_back through a function replaces the entry).
  localparam int MAX_CHANNELS = 128;
  int channels = 48;

  function automatic int slots();
    return (channels + 15) / 16;
  endfunction

  function automatic int channel_width();
    return $clog2(channels);
  endfunction

  localparam int SEGMENTS     = 2048;
  localparam int EGRESS_SLOTS = 9;
  localparam int RING         = 64;
  localparam int HISTORY      = 256;

  // Timing windows, in sampling edges of clk. A segment sampled at edge P is
  // counted from some edge in [P+COUNT_MIN, P+COUNT_MAX]; fc_xoff sampled at
  // edge t shows the state computed from the counts at an edge in
  // [t-XOFF_MAX, t-XOFF_MIN] (the specification's delay of at most 4 cycles,
  // plus the sampling edge).
  localparam int COUNT_MIN     = 1;
  localparam int COUNT_MAX     = 3;
  localparam int XOFF_MIN      = 1;
  localparam int XOFF_MAX      = 5;
  localparam int NOTIFY_MIN    = 2;
  localparam int NOTIFY_MAX    = 7;
  localparam int RELEASE_SURE  = 7;
  localparam int LATENCY       = 7;
  localparam int WALK_START    = 2;
  localparam int LOOKUP_WAIT   = 14;
  localparam int START_LOSS    = 1;
  localparam int STAT_LAG      = 8;
  localparam int DROP_MARGIN   = 64;

  typedef enum int {CLOSED, OPEN, DROPPING} framing_t;
  typedef enum int {CLAIM_EMPTY, CLAIM_PACKET} claim_kind_t;

  typedef enum int {
    ST_STORED, ST_DROP_FRAMING, ST_DROP_NO_ROOM, ST_DROP_LINK_QUEUE, ST_DROP_DISCARD,
    ST_TRUNCATED, ST_SENT_PACKETS, ST_SENT_SEGMENTS, ST_EMPTY_REPLIES, ST_COUNT
  } stat_t;

  typedef struct {
    int cap;
    int shift;
    int hyst;
  } fc_config_t;

  function automatic fc_config_t fc_default();
    fc_config_t cfg;
    cfg.cap   = 256;
    cfg.shift = 2;
    cfg.hyst  = 8;
    return cfg;
  endfunction

  function automatic int threshold(fc_config_t cfg, int free);
    int t;
    t = free >> cfg.shift;
    if (cfg.cap < t)
      t = cfg.cap;
    if (t < 1)
      t = 1;
    return t;
  endfunction

  function automatic int clear_level(fc_config_t cfg, int free);
    int t;
    t = threshold(cfg, free) - cfg.hyst;
    if (t < 1)
      t = 1;
    return t;
  endfunction

  // Segment data
  // Each segment carries a tag {channel[6:0], serial[15:0], index[8:0]} in its
  // top word and a hash of the tag below, so a beat names its own segment.
  function automatic logic [31:0] mix32(logic [31:0] value);
    logic [31:0] x;
    x = value;
    x = x ^ (x >> 16);
    x = x * 32'h85EB_CA6B;
    x = x ^ (x >> 13);
    x = x * 32'hC2B2_AE35;
    x = x ^ (x >> 16);
    return x;
  endfunction

  function automatic logic [31:0] make_tag(int channel, int serial, int index);
    logic [31:0] tag;
    tag[31:25] = channel[6:0];
    tag[24:9]  = serial[15:0];
    tag[8:0]   = index[8:0];
    return tag;
  endfunction

  function automatic logic [255:0] segment_data(logic [31:0] tag, logic [31:0] salt);
    logic [255:0] data;
    data[255:224] = tag;
    for (int w = 0; w < 7; w++)
      data[w*32 +: 32] = mix32(tag ^ salt ^ (w * 32'h9E37_79B9) ^ 32'h5A5A_0000);
    return data;
  endfunction

  function automatic string tag_name(logic [31:0] tag);
    return $sformatf("ch%0d/p%0d/s%0d", tag[31:25], tag[24:9], tag[8:0]);
  endfunction

  class pb_packet;
    int          channel;
    logic [31:0] tag[$];
    logic [4:0]  bytes[$];
    bit          error[$];
    bit          eop[$];
    bit          maybe[$];
    bit          maybe_link[$];
    int          time_in[$];
    int          maybe_count;
    bit          complete;
    int          complete_time;
    bit          truncated;
    int          truncate_time;
    bit          notified;
    bit          early;
    bit          claimed;
    int          claim_time;
    int          sent;
    bit          closing_due;
    bit          solo;
    bit          in_window;
    int          peak_count;
    int          starved;

    function new(int channel);
      this.channel       = channel;
      this.maybe_count   = 0;
      this.complete      = 0;
      this.complete_time = 0;
      this.truncated     = 0;
      this.truncate_time = 0;
      this.notified      = 0;
      this.early         = 0;
      this.claimed       = 0;
      this.claim_time    = 0;
      this.sent          = 0;
      this.closing_due   = 0;
      this.solo          = 0;
      this.in_window     = 0;
      this.peak_count    = 0;
      this.starved       = 0;
    endfunction

    function string state();
      return $sformatf("packet of %0d stored segments ending with bytes %0d, first at cycle %0d, complete %0d at cycle %0d, released early %0d, claimed at cycle %0d",
                       tag.size(), (bytes.size() > 0) ? bytes[bytes.size() - 1] : 0, (time_in.size() > 0) ? time_in[0] : -1,
                       complete, complete_time, early, claim_time);
    endfunction

    function string name();
      if (tag.size() == 0)
        return $sformatf("ch%0d/(none)", channel);
      return $sformatf("ch%0d/p%0d", channel, tag[0][24:9]);
    endfunction
  endclass

  typedef struct {
    int lane;
    int accept;
    int launch;
    bit empty;
  } latency_t;

  class pb_claim;
    claim_kind_t kind;
    int          channel;
    pb_packet    packet;
    int          lane;
    int          accept_time;
    bit          started;
    bit          owed;
  endclass

  typedef pb_claim pb_claim_list[$];

  class pb_model;
    int          now;
    int          errors;
    int          error_limit;
    logic [31:0] salt;

    // Checking scope
    bit          room_exact;
    bit          link_drop_possible;
    bit          link_drop_due[logic [31:0]];
    bit          no_room_due[logic [31:0]];
    int          checked_xoff_on;
    int          checked_xoff_off;
    int          checked_notifications;

    // Per channel
    framing_t    framing[MAX_CHANNELS];
    pb_packet    open_packet[MAX_CHANNELS];
    pb_packet    queue[MAX_CHANNELS][$];
    int          notified_unclaimed[MAX_CHANNELS];
    int          notify_owed[MAX_CHANNELS];
    bit          xoff_seen[MAX_CHANNELS];
    int          xoff_seen_time[MAX_CHANNELS];
    int          xoff_last_one[MAX_CHANNELS];
    int          last_notify_channel[MAX_CHANNELS];
    int          in_time[MAX_CHANNELS][RING];
    int          in_count[MAX_CHANNELS];
    int          in_dropped[MAX_CHANNELS];
    int          in_maybe[MAX_CHANNELS];
    int          out_time[MAX_CHANNELS][RING];
    int          out_count[MAX_CHANNELS];

    // Whole buffer
    int          total_in_time[RING];
    int          total_in_count;
    int          total_dropped;
    int          total_maybe;
    int          total_out_time[RING];
    int          total_out_count;
    int          complete_unclaimed;
    int          completion_time[RING];
    int          completion_count;
    pb_packet    pending_notify[$];
    pb_packet    solo_watch[$];
    int          last_notify_time;
    int          none_complete_time;
    pb_claim     stream[2][$];
    pb_packet    passed[MAX_CHANNELS][$];
    int          stat[ST_COUNT];
    int          reset_end;

    // Configuration the core may be using
    fc_config_t  config_candidate[$];
    int          config_expire[$];

    // History for statistics reads
    int          history_stat[HISTORY][ST_COUNT];
    int          history_in[HISTORY];
    int          history_out[HISTORY];
    int          history_dropped[HISTORY];

    // Latency and figures
    latency_t    latency_record[$];
    int          early_released;
    int          window_start;
    int          window_end;
    int          window_segments_out;
    int          learned_drops;

    function new();
      errors      = 0;
      error_limit = 20;
      salt        = 32'h0;
      now         = 0;
      room_exact  = 0;
      link_drop_possible = 0;
      checked_xoff_on  = 0;
      checked_xoff_off = 0;
      checked_notifications = 0;
      window_start = -1;
      window_end   = -1;
      window_segments_out = 0;
      learned_drops = 0;
      early_released = 0;
      config_candidate.push_back(fc_default());
      config_expire.push_back(-1);
      for (int h = 0; h < HISTORY; h++) begin
        for (int s = 0; s < ST_COUNT; s++)
          history_stat[h][s] = 0;
        history_in[h] = 0;
        history_out[h] = 0;
        history_dropped[h] = 0;
      end
      reset_core();
    endfunction

    function void fail(string text);
      errors++;
      if (errors <= error_limit)
        $display("ERROR cycle %0d: %s", now, text);
    endfunction

    // Core reset
    function void reset_core();
      for (int c = 0; c < MAX_CHANNELS; c++) begin
        framing[c] = CLOSED;
        open_packet[c] = null;
        queue[c].delete();
        passed[c].delete();
        notified_unclaimed[c] = 0;
        notify_owed[c] = 0;
        xoff_seen[c] = 1;
        xoff_seen_time[c] = now;
        xoff_last_one[c] = now;
        last_notify_channel[c] = now;
        in_count[c] = 0;
        in_dropped[c] = 0;
        in_maybe[c] = 0;
        out_count[c] = 0;
        for (int r = 0; r < RING; r++) begin
          in_time[c][r] = 0;
          out_time[c][r] = 0;
        end
      end
      for (int r = 0; r < RING; r++) begin
        total_in_time[r] = 0;
        total_out_time[r] = 0;
        completion_time[r] = 0;
      end
      total_in_count = 0;
      total_dropped = 0;
      total_maybe = 0;
      total_out_count = 0;
      complete_unclaimed = 0;
      completion_count = 0;
      pending_notify.delete();
      solo_watch.delete();
      last_notify_time = now;
      none_complete_time = now;
      stream[0].delete();
      stream[1].delete();
      for (int s = 0; s < ST_COUNT; s++)
        stat[s] = 0;
      reset_end = 1 << 30;
    endfunction

    // Ring lookups: how many events happened at or before edge t
    function int channel_in_by(int c, int t);
      int j;
      j = in_count[c];
      while (j > 0 && j > in_count[c] - RING && in_time[c][(j - 1) % RING] > t)
        j--;
      return j;
    endfunction

    function int channel_out_by(int c, int t);
      int j;
      j = out_count[c];
      while (j > 0 && j > out_count[c] - RING && out_time[c][(j - 1) % RING] > t)
        j--;
      return j;
    endfunction

    function int total_in_by(int t);
      int j;
      j = total_in_count;
      while (j > 0 && j > total_in_count - RING && total_in_time[(j - 1) % RING] > t)
        j--;
      return j;
    endfunction

    function int total_out_by(int t);
      int j;
      j = total_out_count;
      while (j > 0 && j > total_out_count - RING && total_out_time[(j - 1) % RING] > t)
        j--;
      return j;
    endfunction

    function int completions_after(int t);
      int j;
      int n;
      n = 0;
      j = completion_count;
      while (j > 0 && j > completion_count - RING && completion_time[(j - 1) % RING] > t) begin
        j--;
        n++;
      end
      return n;
    endfunction

    // Segments that may have been read but not yet taken on the egress
    function int outstanding(int c, bit any_channel);
      int total;
      total = 0;
      for (int k = 0; k < 2; k++) begin
        int remaining;
        remaining = 0;
        foreach (stream[k][i]) begin
          pb_claim cl;
          cl = stream[k][i];
          if (cl.kind == CLAIM_PACKET && (any_channel || cl.channel == c))
            remaining += cl.packet.tag.size() - cl.packet.sent;
        end
        total += (remaining < EGRESS_SLOTS) ? remaining : EGRESS_SLOTS;
      end
      return total;
    endfunction

    // Segment count and free count bounds over the edges [a, b]
    function void count_bounds(int c, int a, int b, output int low, output int high);
      low  = channel_in_by(c, a - COUNT_MAX) - in_dropped[c] - in_maybe[c] - out_count[c] - outstanding(c, 0);
      high = channel_in_by(c, b - COUNT_MIN) - in_dropped[c] - channel_out_by(c, a);
      if (low < 0)
        low = 0;
    endfunction

    function void free_bounds(int a, int b, output int low, output int high);
      low  = SEGMENTS - (total_in_by(b - COUNT_MIN) - total_dropped) + total_out_by(a);
      high = SEGMENTS - (total_in_by(a - COUNT_MAX) - total_dropped - total_maybe) + total_out_count + outstanding(0, 1);
      if (low < 0)
        low = 0;
      if (high > SEGMENTS)
        high = SEGMENTS;
    endfunction

    function void expire_config();
      while (config_candidate.size() > 1 && config_expire[0] >= 0 && config_expire[0] < now) begin
        void'(config_candidate.pop_front());
        void'(config_expire.pop_front());
      end
    endfunction

    // The core may take up cfg from now on, and uses nothing older after edge settle.
    function void config_change(fc_config_t cfg, int settle);
      expire_config();
      config_expire[config_expire.size() - 1] = settle;
      config_candidate.push_back(cfg);
      config_expire.push_back(-1);
    endfunction

    // Every configuration older than the newest is out of use after edge settle.
    function void config_settle(int settle);
      for (int i = 0; i < config_expire.size() - 1; i++)
        if (config_expire[i] < 0 || config_expire[i] > settle)
          config_expire[i] = settle;
    endfunction

    function void threshold_bounds(int free_low, int free_high, output int set_low, output int set_high,
                                   output int clear_low, output int clear_high, output int cap_low);
      set_low = 1 << 30;
      set_high = 0;
      clear_low = 1 << 30;
      clear_high = 0;
      cap_low = 1 << 30;
      foreach (config_candidate[i]) begin
        int v;
        v = threshold(config_candidate[i], free_low);
        if (v < set_low) set_low = v;
        v = threshold(config_candidate[i], free_high);
        if (v > set_high) set_high = v;
        v = clear_level(config_candidate[i], free_low);
        if (v < clear_low) clear_low = v;
        v = clear_level(config_candidate[i], free_high);
        if (v > clear_high) clear_high = v;
        if (config_candidate[i].cap < cap_low) cap_low = config_candidate[i].cap;
      end
    endfunction

    // XOFF may have been set for channel c at some edge in [a, b]
    function bit xoff_set_possible(int c, int a, int b);
      int cl, ch, fl, fh, sl, sh, kl, kh, cap;
      if (b <= reset_end + 2)
        return 1;
      count_bounds(c, a, b, cl, ch);
      free_bounds(a, b, fl, fh);
      threshold_bounds(fl, fh, sl, sh, kl, kh, cap);
      return ch >= sl;
    endfunction

    // Early release of the open packet p of channel c may have happened at some edge since its SOP
    // (its notification may wait behind others): c in XOFF, and the channel at the cap or no complete
    // packet unclaimed anywhere.
    function bit early_release_possible(int c, pb_packet p);
      int cl, ch, fl, fh, sl, sh, kl, kh, cap;
      int since;
      bit in_xoff;
      since = (p != null && p.time_in.size() > 0) ? p.time_in[0] - 8 : now - 12;
      in_xoff = (xoff_seen[c] && xoff_seen_time[c] >= now - 2 * slots() - 2)
                || (xoff_last_one[c] >= since)
                || xoff_set_possible(c, now - 12, now - 1);
      count_bounds(c, now - 12, now - 1, cl, ch);
      free_bounds(now - 12, now - 1, fl, fh);
      threshold_bounds(fl, fh, sl, sh, kl, kh, cap);
      if (p != null && p.peak_count > ch)
        ch = p.peak_count;
      return in_xoff && (ch >= cap || none_complete_time >= since);
    endfunction

    // Receive
    function void record_in(int c);
      in_time[c][in_count[c] % RING] = now;
      in_count[c]++;
      total_in_time[total_in_count % RING] = now;
      total_in_count++;
    endfunction

    function void complete_packet(pb_packet p);
      bit quiet;
      p.complete = 1;
      p.complete_time = now;
      completion_time[completion_count % RING] = now;
      completion_count++;
      if (!p.claimed)
        complete_unclaimed++;
      if (!p.notified) begin
        quiet = 1;
        foreach (pending_notify[i])
          if (!pending_notify[i].notified)
            quiet = 0;
        if (quiet)
          for (int c = 0; c < channels; c++)
            if (open_packet[c] != null)
              if (open_packet[c] != p && !open_packet[c].notified && early_release_possible(c, open_packet[c]))
                quiet = 0;
        p.solo = quiet;
        pending_notify.push_back(p);
        if (quiet)
          solo_watch.push_back(p);
      end
    endfunction

    function void truncate_packet(pb_packet p);
      p.truncated = 1;
      p.truncate_time = now;
      stat[ST_TRUNCATED]++;
      if (!p.complete)
        complete_packet(p);
      if (p.claimed && p.sent == p.tag.size())
        p.closing_due = 1;
    endfunction

    // Returns 1 when the segment is stored (or may be)
    function void rx(int lane, int c, bit sop, bit eop, logic [4:0] bytes, bit error, logic [31:0] tag,
                     bit in_window);
      pb_packet p;
      int fl, fh;
      bit drop;
      bit link_drop;
      bit maybe;
      bit maybe_link;
      int stored_this_edge;

      if (c >= channels) begin
        stat[ST_DROP_FRAMING]++;
        return;
      end
      if (sop && framing[c] == OPEN) begin
        truncate_packet(open_packet[c]);
        framing[c] = CLOSED;
        open_packet[c] = null;
      end
      if (!sop && framing[c] == CLOSED) begin
        stat[ST_DROP_FRAMING]++;
        return;
      end
      if (!sop && framing[c] == DROPPING) begin
        stat[ST_DROP_DISCARD]++;
        if (eop)
          framing[c] = CLOSED;
        return;
      end

      // Room
      drop = 0;
      maybe = 0;
      maybe_link = 0;
      stored_this_edge = total_in_count - total_in_by(now - 1);
      if (room_exact) begin
        fl = SEGMENTS - (total_in_count - total_dropped) + total_out_count;
        drop = fl <= 0;
      end else begin
        free_bounds(now - 4, now, fl, fh);
        fl -= stored_this_edge;
        fh -= stored_this_edge;
        if (fh <= 0)
          drop = 1;
        else if (fl < DROP_MARGIN)
          maybe = 1;
      end
      if (link_drop_possible) begin
        maybe = 1;
        maybe_link = 1;
      end
      if (!sop && open_packet[c] != null)
        if (open_packet[c].maybe_count > 0)
          maybe = 1;

      // A directed test names the segments that find no eligible bank while the buffer has room.
      if (no_room_due.exists(tag)) begin
        drop = 1;
        no_room_due.delete(tag);
      end

      // A directed test names the segments whose link-queue reservation must fail.
      link_drop = !drop && link_drop_due.exists(tag);
      if (link_drop_due.exists(tag))
        link_drop_due.delete(tag);

      if (drop || link_drop) begin
        if (drop)
          stat[ST_DROP_NO_ROOM]++;
        else
          stat[ST_DROP_LINK_QUEUE]++;
        if (!sop)
          truncate_packet(open_packet[c]);
        open_packet[c] = null;
        framing[c] = eop ? CLOSED : DROPPING;
        return;
      end

      if (sop) begin
        p = new(c);
        queue[c].push_back(p);
        open_packet[c] = p;
        framing[c] = OPEN;
      end
      p = open_packet[c];
      p.tag.push_back(tag);
      p.bytes.push_back(bytes);
      p.error.push_back(error);
      p.eop.push_back(eop);
      p.maybe.push_back(maybe);
      p.maybe_link.push_back(maybe_link);
      p.time_in.push_back(now);
      if (in_window)
        p.in_window = 1;
      if (maybe) begin
        p.maybe_count++;
        in_maybe[c]++;
        total_maybe++;
      end
      record_in(c);
      begin
        int level;
        level = in_count[c] - in_dropped[c] - out_count[c];
        if (level > p.peak_count)
          p.peak_count = level;
      end
      stat[ST_STORED]++;
      if (eop) begin
        framing[c] = CLOSED;
        open_packet[c] = null;
        complete_packet(p);
      end
    endfunction

    // A drop seen only at the egress: segments from index first on were not stored.
    function void learn_drop(pb_packet p, int first);
      int removed;
      removed = p.tag.size() - first;
      if (p.maybe_link[first])
        stat[ST_DROP_LINK_QUEUE]++;
      else
        stat[ST_DROP_NO_ROOM]++;
      stat[ST_DROP_DISCARD] += removed - 1;
      for (int j = first; j < p.tag.size(); j++)
        if (!p.maybe[j])
          fail($sformatf("%s segment %0d was certainly stored but the stream ended the packet before it",
                         p.name(), j));
      while (p.tag.size() > first) begin
        void'(p.tag.pop_back());
        void'(p.bytes.pop_back());
        void'(p.error.pop_back());
        void'(p.eop.pop_back());
        void'(p.maybe.pop_back());
        void'(p.maybe_link.pop_back());
        void'(p.time_in.pop_back());
        p.maybe_count--;
        in_maybe[p.channel]--;
        total_maybe--;
        in_dropped[p.channel]++;
        total_dropped++;
      end
      stat[ST_STORED] -= removed;
      learned_drops++;
      if (first > 0) begin
        p.truncated = 1;
        p.truncate_time = now;
        stat[ST_TRUNCATED]++;
      end
      if (open_packet[p.channel] == p) begin
        open_packet[p.channel] = null;
        framing[p.channel] = DROPPING;
      end
    endfunction

    // Claims and packets of one channel in stored order
    function int serial_of(pb_packet p);
      return (p == null || p.tag.size() == 0) ? -1 : int'(p.tag[0][24:9]);
    endfunction

    function int claim_rank(pb_claim cl);
      return 2 * cl.accept_time + cl.lane;
    endfunction

    function pb_claim_list channel_claims(int c);
      pb_claim_list order;
      for (int k = 0; k < 2; k++)
        foreach (stream[k][i])
          if (stream[k][i].kind == CLAIM_PACKET && stream[k][i].channel == c)
            order.push_back(stream[k][i]);
      order.sort() with (claim_rank(item));
      return order;
    endfunction

    // The first beat of claim cl shows the packet whose first segment is tag, a later one than the model
    // bound to it. The claims of a channel take its stored packets in claim order, so cl takes that
    // packet, every younger claim still waiting for its first beat moves up to the next candidate after
    // the claim before it, and the candidates left in between go to the passed list. Nothing is changed
    // when no such order exists, and the data check then reports the beat.
    function void rebind_claims(pb_claim cl, logic [31:0] tag);
      pb_claim_list order;
      pb_packet line[$];
      pb_packet bound[$];
      pb_packet target;
      int c;
      int older;
      int sure;
      int last;
      int top;
      c = cl.channel;
      order = channel_claims(c);
      foreach (order[n])
        if (!order[n].started || order[n] == cl)
          line.push_back(order[n].packet);
      foreach (passed[c][n])
        line.push_back(passed[c][n]);
      foreach (queue[c][n])
        line.push_back(queue[c][n]);
      line.sort() with (serial_of(item));

      // Shown packet against the claim order
      target = null;
      foreach (line[n])
        if (line[n].tag.size() > 0 && line[n].tag[0] == tag)
          target = line[n];
      if (target == null || serial_of(target) < serial_of(cl.packet))
        return;
      older = 0;
      foreach (order[n]) begin
        if (order[n] == cl)
          continue;
        if (order[n].started) begin
          if (claim_rank(order[n]) < claim_rank(cl) && serial_of(order[n].packet) >= serial_of(target))
            return;
          if (claim_rank(order[n]) > claim_rank(cl) && serial_of(order[n].packet) <= serial_of(target))
            return;
        end else if (claim_rank(order[n]) < claim_rank(cl))
          older++;
      end

      // Stored packets ahead of it must fit the older claims
      sure = 0;
      foreach (line[n])
        if (serial_of(line[n]) < serial_of(target) && line[n].maybe.size() > 0 && !line[n].maybe[0])
          sure++;
      if (sure > older)
        return;

      // New binding
      cl.packet = target;
      cl.packet.claim_time = cl.accept_time;
      last = serial_of(target);
      foreach (order[n]) begin
        pb_claim u;
        u = order[n];
        if (claim_rank(u) <= claim_rank(cl))
          continue;
        if (u.started || serial_of(u.packet) > last) begin
          if (serial_of(u.packet) > last)
            last = serial_of(u.packet);
          continue;
        end
        u.packet = null;
        foreach (line[m])
          if (u.packet == null && serial_of(line[m]) > last)
            u.packet = line[m];
        if (u.packet != null) begin
          u.packet.claim_time = u.accept_time;
          last = serial_of(u.packet);
        end else if (u.owed && notify_owed[c] > 0) begin
          // Taken for released by age alone, while the packet it stood for was dropped whole and no later
          // one was released. The reply is empty, and no notification follows for it.
          u.kind = CLAIM_EMPTY;
          notify_owed[c]--;
        end else begin
          fail($sformatf("eg%0d channel %0d: the claim accepted at cycle %0d has no stored packet left after %s, so more packets were notified than stored",
                         u.lane, c, u.accept_time, target.name()));
          u.kind = CLAIM_EMPTY;
        end
      end

      // Candidates between the bound ones are passed over
      top = -1;
      foreach (order[n])
        if (order[n].kind == CLAIM_PACKET && (!order[n].started || order[n] == cl)) begin
          bound.push_back(order[n].packet);
          if (serial_of(order[n].packet) > top)
            top = serial_of(order[n].packet);
        end
      passed[c].delete();
      foreach (line[n]) begin
        pb_packet x;
        bit taken;
        x = line[n];
        taken = 0;
        foreach (bound[m])
          if (bound[m] == x)
            taken = 1;
        if (!x.claimed && (taken || serial_of(x) < top)) begin
          if (x.complete)
            complete_unclaimed--;
          x.claimed = 1;
          void'(queue[c].pop_front());
        end
        if (x.claimed)
          x.notified = 1;
        if (!taken && x.claimed)
          passed[c].push_back(x);
      end
      // The block notifies only stored packets, so the notifications not yet claimed belong to the first
      // packets left in the queue.
      for (int n = 0; n < notified_unclaimed[c] && n < queue[c].size(); n++)
        queue[c][n].notified = 1;
    endfunction

    // A passed-over packet that no claim still waiting for its first beat can take was dropped whole, and
    // learn_drop fails it if it was certainly stored. A waiting claim can take the packets from its own
    // one on, up to the first one taken by a younger claim that has started.
    function void settle_passed(int c);
      pb_claim_list order;
      int n;
      if (passed[c].size() == 0)
        return;
      order = channel_claims(c);
      n = 0;
      while (n < passed[c].size()) begin
        pb_packet x;
        bit open;
        x = passed[c][n];
        open = 0;
        foreach (order[i])
          if (!order[i].started && serial_of(order[i].packet) < serial_of(x)) begin
            bit blocked;
            blocked = 0;
            foreach (order[j])
              if (order[j].started && claim_rank(order[j]) > claim_rank(order[i])
                  && serial_of(order[j].packet) < serial_of(x))
                blocked = 1;
            if (!blocked)
              open = 1;
          end
        if (open) begin
          n++;
        end else begin
          passed[c].delete(n);
          learn_drop(x, 0);
        end
      end
    endfunction

    function void resolve_stored(pb_packet p, int index);
      if (p.maybe[index]) begin
        p.maybe[index] = 0;
        p.maybe_count--;
        in_maybe[p.channel]--;
        total_maybe--;
      end
    endfunction

    // Notification
    function void notify(int k, int c);
      pb_packet p;
      int index;
      checked_notifications++;
      last_notify_time = now;
      if (c < channels)
        last_notify_channel[c] = now;
      if (c >= channels) begin
        fail($sformatf("sch_pkt%0d names channel %0d, out of range", k, c));
        return;
      end
      if (notify_owed[c] > 0) begin
        notify_owed[c]--;
        return;
      end
      index = notified_unclaimed[c];
      if (index >= queue[c].size()) begin
        fail($sformatf("sch_pkt%0d channel %0d: notification with no packet left to release (expected none)", k, c));
        return;
      end
      p = queue[c][index];
      if (p.complete && p.complete_time <= now - NOTIFY_MIN) begin
      end else if (p.maybe_count > 0) begin
      end else if (p.tag.size() > 0 && p.time_in[0] <= now - NOTIFY_MIN
                   && (!p.complete || p.complete_time > now - NOTIFY_MIN - 2) && early_release_possible(c, p)) begin
        p.early = 1;
        early_released++;
      end else begin
        int cl, ch, fl, fh, sl, sh, kl, kh, cap;
        count_bounds(c, now - 12, now - 1, cl, ch);
        free_bounds(now - 12, now - 1, fl, fh);
        threshold_bounds(fl, fh, sl, sh, kl, kh, cap);
        fail($sformatf("sch_pkt%0d channel %0d: packet %s notified but neither complete nor eligible for early release (segments %0d, complete %0d; XOFF last seen %0d at cycle %0d, count %0d..%0d, threshold %0d..%0d, cap %0d, complete unclaimed packets %0d of which %0d completed in the last 12 cycles)",
                       k, c, p.name(), p.tag.size(), p.complete, xoff_seen[c], xoff_seen_time[c], cl, ch, sl, sh, cap,
                       complete_unclaimed, completions_after(now - 12)));
        $display("  (no complete packet unclaimed last possible at cycle %0d, packet peak count %0d)", none_complete_time,
                 p.peak_count);
      end
      p.notified = 1;
      notified_unclaimed[c]++;
    endfunction

    // Request accepted on lane k
    function void claim(int k, int c);
      pb_claim cl;
      pb_packet p;
      cl = new;
      cl.lane = k;
      cl.channel = c;
      cl.accept_time = now;
      cl.started = 0;
      cl.owed = 0;
      cl.kind = CLAIM_EMPTY;
      cl.packet = null;
      if (c < channels) begin
        if (notified_unclaimed[c] > 0) begin
          p = queue[c].pop_front();
          notified_unclaimed[c]--;
        end else if (queue[c].size() != 0) begin
          pb_packet head;
          head = queue[c][0];
          if (head.complete && head.complete_time <= now - RELEASE_SURE) begin
            p = queue[c].pop_front();
            notify_owed[c]++;
            cl.owed = 1;
          end else if (head.complete || early_release_possible(c, head)) begin
            fail($sformatf("bench: lane %0d request for channel %0d has no outcome fixed by the specification (packet %s may or may not be released)",
                           k, c, head.name()));
          end
        end
      end
      if (p != null) begin
        cl.kind = CLAIM_PACKET;
        cl.packet = p;
        p.claimed = 1;
        p.claim_time = now;
        if (p.complete)
          complete_unclaimed--;
        if (p.truncated && p.sent == p.tag.size() && p.tag.size() > 0)
          p.closing_due = 1;
      end
      stream[k].push_back(cl);
    endfunction

    function void record_out(int c);
      out_time[c][out_count[c] % RING] = now;
      out_count[c]++;
      total_out_time[total_out_count % RING] = now;
      total_out_count++;
    endfunction

    // Beat taken on stream k at this edge; launch is the edge that launched it
    function void beat(int k, int launch, bit sop, bit eop, bit error, bit empty, logic [4:0] bytes,
                       int channel, logic [255:0] data);
      pb_claim cl;
      pb_packet p;
      logic [31:0] tag;
      bit closing;
      int i;
      string seen;

      seen = $sformatf("sop %0d eop %0d error %0d empty %0d bytes %0d channel %0d data %s",
                       sop, eop, error, empty, bytes, channel, (data == 0) ? "0" : tag_name(data[255:224]));
      if (stream[k].size() == 0) begin
        fail($sformatf("eg%0d: beat with no request outstanding (expected none, seen %s)", k, seen));
        return;
      end
      cl = stream[k][0];
      if (!cl.started) begin
        latency_t record;
        cl.started = 1;
        record.lane = k;
        record.accept = cl.accept_time;
        record.launch = launch;
        record.empty = cl.kind == CLAIM_EMPTY;
        latency_record.push_back(record);
        if (latency_record.size() > 4096)
          void'(latency_record.pop_front());
      end
      if (channel != cl.channel)
        fail($sformatf("eg%0d: channel %0d, expected %0d (request at cycle %0d)", k, channel, cl.channel, cl.accept_time));

      if (cl.kind == CLAIM_EMPTY) begin
        if (!empty || sop || eop || error || bytes != 0 || data != 0)
          fail($sformatf("eg%0d channel %0d: expected an empty reply, seen %s", k, cl.channel, seen));
        stat[ST_EMPTY_REPLIES]++;
        void'(stream[k].pop_front());
        return;
      end

      p = cl.packet;
      if (empty && cl.owed && p.sent == 0 && p.maybe.size() > 0 && p.maybe[0] && notify_owed[cl.channel] > 0) begin
        // A claim taken for released by its packet's age alone gets an empty reply when that packet was
        // dropped whole and no later one was released. The packet is passed over, and the notification
        // owed for the claim never comes.
        if (sop || eop || error || bytes != 0 || data != 0)
          fail($sformatf("eg%0d channel %0d: expected an empty reply or packet %s, seen %s", k, cl.channel, p.name(), seen));
        notify_owed[cl.channel]--;
        cl.kind = CLAIM_EMPTY;
        p.notified = 1;
        passed[cl.channel].push_back(p);
        passed[cl.channel].sort() with (serial_of(item));
        settle_passed(cl.channel);
        stat[ST_EMPTY_REPLIES]++;
        void'(stream[k].pop_front());
        return;
      end
      if (empty) begin
        fail($sformatf("eg%0d channel %0d: empty reply, expected packet %s segment %0d", k, cl.channel, p.name(), p.sent));
        void'(stream[k].pop_front());
        return;
      end
      closing = eop && error && !sop && bytes == 0 && data == 0;
      tag = data[255:224];

      // A packet that may have been dropped whole gives way to a later one of its channel.
      if (p.sent == 0 && !closing) begin
        if (p.tag.size() > 0 && tag != p.tag[0])
          rebind_claims(cl, tag);
        settle_passed(cl.channel);
        p = cl.packet;
      end

      i = p.sent;
      if (closing) begin
        if (i == p.tag.size() && p.truncated && p.claim_time <= p.truncate_time + 3) begin
        end else if (i < p.tag.size() && i > 0 && p.maybe[i]) begin
          learn_drop(p, i);
        end else begin
          fail($sformatf("eg%0d channel %0d: closing beat, expected packet %s segment %0d (stored %0d, truncated %0d)",
                         k, cl.channel, p.name(), i, p.tag.size(), p.truncated));
        end
        stat[ST_SENT_PACKETS]++;
        void'(stream[k].pop_front());
        return;
      end

      if (p.closing_due && i == p.tag.size()) begin
        fail($sformatf("eg%0d channel %0d: expected the closing beat of %s, seen %s", k, cl.channel, p.name(), seen));
        void'(stream[k].pop_front());
        return;
      end
      if (i >= p.tag.size()) begin
        fail($sformatf("eg%0d channel %0d: beat for %s segment %0d, which was never received (seen %s)",
                       k, cl.channel, p.name(), i, seen));
        void'(stream[k].pop_front());
        return;
      end
      resolve_stored(p, i);
      if (data != segment_data(p.tag[i], salt))
        fail($sformatf("eg%0d channel %0d: data %s, expected %s (%s)", k, cl.channel,
                       (data == 0) ? "0" : ((data == segment_data(tag, salt)) ? tag_name(tag) : "corrupt"),
                       tag_name(p.tag[i]), p.state()));

      // An unexpected end with error after this segment shows a drop of the next one.
      if (eop && error && !p.eop[i] && !(p.truncated && i == p.tag.size() - 1)
          && i + 1 < p.tag.size() && p.maybe[i + 1])
        learn_drop(p, i + 1);

      begin
        bit tail;
        bit expect_eop;
        bit expect_error;
        tail = p.truncated && i == p.tag.size() - 1;
        expect_eop = p.eop[i] || tail;
        expect_error = p.error[i] || tail;
        if (tail && !eop && p.claim_time <= p.truncate_time + 3 && !p.eop[i]) begin
          // Stored tail sent before the truncation reached the walk: a closing beat follows.
          expect_eop = 0;
          expect_error = p.error[i];
          p.closing_due = 1;
        end
        if (sop != (i == 0) || eop != expect_eop || error != expect_error || bytes != p.bytes[i])
          fail($sformatf("eg%0d channel %0d: %s segment %0d, expected sop %0d eop %0d error %0d bytes %0d, seen %s (%s)",
                         k, cl.channel, p.name(), i, i == 0, expect_eop, expect_error, p.bytes[i], seen, p.state()));
      end
      if (p.in_window && window_start >= 0 && p.time_in[i] >= window_start
          && (window_end < 0 || p.time_in[i] < window_end))
        window_segments_out++;
      p.sent++;
      record_out(p.channel);
      stat[ST_SENT_SEGMENTS]++;
      if (eop) begin
        stat[ST_SENT_PACKETS]++;
        void'(stream[k].pop_front());
      end
    endfunction

    // One calendar slot
    function void xoff(int slot, logic [15:0] bits);
      int a, b;
      int fl, fh, sl, sh, kl, kh, cap;
      expire_config();
      a = now - XOFF_MAX;
      b = now - XOFF_MIN;
      free_bounds(a, b, fl, fh);
      threshold_bounds(fl, fh, sl, sh, kl, kh, cap);
      for (int i = 0; i < 16; i++) begin
        int c;
        int cl, ch;
        bit on;
        c = slot * 16 + i;
        on = bits[i];
        if (c >= channels) begin
          if (!on)
            fail($sformatf("fc_xoff[%0d] slot %0d: channel %0d is out of range, expected 1, seen 0", i, slot, c));
          continue;
        end
        // A channel that has stored nothing since the core reset shows XOFF clear from edge R+2 on.
        if (now >= reset_end + 3 && in_count[c] == 0) begin
          checked_xoff_off++;
          if (on)
            fail($sformatf("fc_xoff channel %0d: expected 0, seen 1 (nothing stored since the core reset, edge R+%0d)",
                           c, now - 1 - reset_end));
        end else if (now > reset_end + XOFF_MAX + 2) begin
          count_bounds(c, a, b, cl, ch);
          if (cl >= sh) begin
            checked_xoff_on++;
            if (!on)
              fail($sformatf("fc_xoff channel %0d: expected 1, seen 0 (count %0d..%0d, free %0d..%0d, threshold %0d..%0d)",
                             c, cl, ch, fl, fh, sl, sh));
          end else if (ch < kl) begin
            checked_xoff_off++;
            if (on)
              fail($sformatf("fc_xoff channel %0d: expected 0, seen 1 (count %0d..%0d, free %0d..%0d, clear below %0d..%0d)",
                             c, cl, ch, fl, fh, kl, kh));
          end else if (on != xoff_seen[c]) begin
            int wl, wh, wfl, wfh, wsl, wsh, wkl, wkh, wcap;
            int start;
            start = xoff_seen_time[c] - XOFF_MAX;
            if (start < reset_end + 2)
              start = reset_end + 2;
            count_bounds(c, start, b, wl, wh);
            free_bounds(start, b, wfl, wfh);
            threshold_bounds(wfl, wfh, wsl, wsh, wkl, wkh, wcap);
            if (on && wh < wsl)
              fail($sformatf("fc_xoff channel %0d: set without cause (count at most %0d, threshold at least %0d)",
                             c, wh, wsl));
            if (!on && wl >= wkh)
              fail($sformatf("fc_xoff channel %0d: cleared without cause (count at least %0d, clear level at most %0d)",
                             c, wl, wkh));
          end
        end
        xoff_seen[c] = on;
        xoff_seen_time[c] = now;
        if (on)
          xoff_last_one[c] = now;
      end
    endfunction

    // A notification that the model gave to an older packet of p's channel, one that may have been
    // dropped whole, may have been p's.
    function bit notification_may_be_taken(pb_packet p);
      for (int k = 0; k < 2; k++)
        foreach (stream[k][i])
          if (stream[k][i].kind == CLAIM_PACKET && stream[k][i].channel == p.channel && stream[k][i].packet.sent == 0
              && stream[k][i].packet.maybe.size() > 0 && stream[k][i].packet.maybe[0])
            return 1;
      foreach (queue[p.channel][i]) begin
        if (queue[p.channel][i] == p)
          return 0;
        if (queue[p.channel][i].notified && queue[p.channel][i].maybe.size() > 0 && queue[p.channel][i].maybe[0])
          return 1;
      end
      return 0;
    endfunction

    // A complete packet that may have been dropped whole, still not notified after the round robin would
    // have served its channel, was dropped whole. This is the only way to learn it when no later packet
    // of the channel is claimed in its place. Only the channel's first packet not notified is taken,
    // and only while no notification that the model gave to another packet can have been its own.
    function void settle_unnotified();
      foreach (pending_notify[i]) begin
        pb_packet x;
        int c;
        int since;
        x = pending_notify[i];
        c = x.channel;
        if (x.notified || x.claimed || x.maybe.size() == 0 || !x.maybe[0])
          continue;
        since = x.complete_time;
        if (last_notify_channel[c] > since)
          since = last_notify_channel[c];
        if (now - since <= NOTIFY_MAX + 16 + channels)
          continue;
        if (notified_unclaimed[c] >= queue[c].size() || queue[c][notified_unclaimed[c]] != x)
          continue;
        if (notify_owed[c] > 0 || passed[c].size() > 0 || notification_may_be_taken(x))
          continue;
        queue[c].delete(notified_unclaimed[c]);
        complete_unclaimed--;
        x.notified = 1;
        learn_drop(x, 0);
      end
    endfunction

    // Called once per edge after the port events
    function void tick(bit notified_this_edge);
      int h;
      settle_unnotified();
      if (complete_unclaimed - completions_after(now - 12) <= 0)
        none_complete_time = now;
      // Notification liveness
      while (pending_notify.size() > 0 && pending_notify[0].notified)
        void'(pending_notify.pop_front());
      if (pending_notify.size() > 0 && pending_notify[0].complete_time < now - NOTIFY_MAX - 8
          && last_notify_time < now - 8 && pending_notify[0].maybe_count == 0
          && !notification_may_be_taken(pending_notify[0]))
        fail($sformatf("channel %0d: packet %s complete at cycle %0d is not notified, and no notification was sent for 8 cycles",
                       pending_notify[0].channel, pending_notify[0].name(), pending_notify[0].complete_time));
      // Round robin over channels at two a cycle serves a waiting channel within one pass.
      if (pending_notify.size() > 0 && pending_notify[0].maybe_count == 0
          && !notification_may_be_taken(pending_notify[0])) begin
        int since;
        since = pending_notify[0].complete_time;
        if (last_notify_channel[pending_notify[0].channel] > since)
          since = last_notify_channel[pending_notify[0].channel];
        if (now - since > NOTIFY_MAX + 16 + channels && !pending_notify[0].starved)
          pending_notify[0].starved = 1;
        if (now - since > NOTIFY_MAX + 16 + channels && pending_notify[0].starved == 1) begin
          pending_notify[0].starved = 2;
          fail($sformatf("channel %0d: packet %s complete at cycle %0d waits for its notification while other channels are served (none for this channel since cycle %0d)",
                         pending_notify[0].channel, pending_notify[0].name(), pending_notify[0].complete_time, since));
        end
      end
      while (solo_watch.size() > 0 && (solo_watch[0].notified || solo_watch[0].maybe_count > 0
                                       || notification_may_be_taken(solo_watch[0])))
        void'(solo_watch.pop_front());
      if (solo_watch.size() > 0 && now > solo_watch[0].complete_time + NOTIFY_MAX) begin
        fail($sformatf("channel %0d: packet %s completed at cycle %0d with no other notification waiting, not notified by cycle %0d",
                       solo_watch[0].channel, solo_watch[0].name(), solo_watch[0].complete_time,
                       solo_watch[0].complete_time + NOTIFY_MAX));
        void'(solo_watch.pop_front());
      end
      h = now % HISTORY;
      for (int s = 0; s < ST_COUNT; s++)
        history_stat[h][s] = stat[s];
      history_in[h] = total_in_count;
      history_out[h] = total_out_count;
      history_dropped[h] = total_dropped;
    endfunction

    function int free_now();
      return SEGMENTS - (total_in_count - total_dropped) + total_out_count;
    endfunction

    // Statistic bounds for a read whose wait spans edges [first, last]
    function void stat_bounds(int address, int first, int last, output longint low, output longint high,
                              output bit known);
      int s;
      int h;
      int early_edge;
      known = 1;
      early_edge = first - STAT_LAG;
      if (early_edge < now - HISTORY + 1)
        early_edge = now - HISTORY + 1;
      if (early_edge < 0)
        early_edge = 0;
      h = early_edge % HISTORY;
      case (address)
        12'h100: s = ST_STORED;
        12'h104: s = ST_DROP_FRAMING;
        12'h108: s = ST_DROP_NO_ROOM;
        12'h10C: s = ST_DROP_LINK_QUEUE;
        12'h110: s = ST_DROP_DISCARD;
        12'h114: s = ST_TRUNCATED;
        12'h118: s = ST_SENT_PACKETS;
        12'h11C: s = ST_SENT_SEGMENTS;
        12'h120: s = ST_EMPTY_REPLIES;
        default: s = -1;
      endcase
      if (s >= 0) begin
        low = history_stat[h][s];
        high = stat[s];
        if (s == ST_STORED)
          low -= total_maybe;
        // Segments whose storing is not yet known may still turn into drops and discards.
        if (s == ST_DROP_NO_ROOM || s == ST_DROP_LINK_QUEUE || s == ST_DROP_DISCARD || s == ST_TRUNCATED)
          high += total_maybe;
      end else if (address == 12'h124) begin
        int early_in;
        early_in = early_edge - COUNT_MAX;
        if (early_in < now - HISTORY + 1)
          early_in = now - HISTORY + 1;
        low = SEGMENTS - (total_in_count - total_dropped) + history_out[h];
        high = SEGMENTS - (history_in[early_in % HISTORY] - history_dropped[early_in % HISTORY] - total_maybe)
               + total_out_count + 2 * EGRESS_SLOTS;
        if (low < 0) low = 0;
        if (high > SEGMENTS) high = SEGMENTS;
      end else begin
        known = 0;
        low = 0;
        high = 0;
      end
    endfunction
  endclass

  // Address that the bank plan gives each segment, by tag, and the run's verdict, for the check that
  // make sim binds into the data banks
  int plan_address [logic [31:0]];
  bit run_failed;

  // Bank and index of every stored segment by the allocator's bank rule, either in quiet conditions (no
  // reads in progress, stores at least two cycles apart, each one segment or a pair on both lanes) or in
  // a run of back-to-back cycles with no reads. The index is the lowest free one, which is the RTL's
  // order and not the specification's. A segment stored where the plan cannot follow it is held as
  // unplaced, and no bank is predicted until every such segment has been read again.
  class pb_bank_plan;
    int tails [8];
    int free [8];
    bit used [8][256];
    int tail_address [MAX_CHANNELS];
    int held [MAX_CHANNELS][$];
    int unplaced;

    // Stores of a run that the counts do not show yet: those of the cycle before (pending) and of the
    // cycle being planned (current)
    int       pending_channel [$];
    int       pending_address [$];
    int       current_channel [$];
    int       current_address [$];
    bit [7:0] chosen_last;

    function new();
      clear();
    endfunction

    function void clear();
      for (int b = 0; b < 8; b++) begin
        tails[b] = 0;
        free[b] = 256;
        for (int i = 0; i < 256; i++)
          used[b][i] = 0;
      end
      for (int c = 0; c < MAX_CHANNELS; c++) begin
        tail_address[c] = -1;
        held[c].delete();
      end
      unplaced = 0;
      pending_channel.delete();
      pending_address.delete();
      current_channel.delete();
      current_address.delete();
      chosen_last = '0;
    endfunction

    // Fewest tails, then most free segments, then the lower bank. A bank with fewer than LOW_FREE free
    // segments, or DRIFT_FREE or more below another bank, goes behind every other, and among such banks
    // the free count alone decides.
    localparam int LOW_FREE = 16;
    localparam int DRIFT_FREE = 16;

    function bit behind(int b);
      if (free[b] < LOW_FREE)
        return 1;
      for (int c = 0; c < 8; c++)
        if (free[c] - free[b] >= DRIFT_FREE)
          return 1;
      return 0;
    endfunction

    function bit ahead(int c, int b);
      if (behind(c) != behind(b))
        return behind(b);
      if (!behind(c) && tails[c] != tails[b])
        return tails[c] < tails[b];
      if (free[c] != free[b])
        return free[c] > free[b];
      return c < b;
    endfunction

    // First bank in the order with room, outside skip and other than first
    function int pick(bit [7:0] skip, int first);
      int best;
      best = -1;
      if (unplaced != 0)
        return -1;
      for (int b = 0; b < 8; b++)
        if (free[b] > 0 && !skip[b] && b != first)
          if (best < 0 || ahead(b, best))
            best = b;
      return best;
    endfunction

    function int next_bank();
      return bank_after(-1);
    endfunction

    // Lane 1's bank in a cycle where lane 0 takes bank first. Both take the order of the same counts.
    function int bank_after(int first);
      settle();
      return pick('0, first);
    endfunction

    function int free_total();
      int total;
      total = 0;
      for (int b = 0; b < 8; b++)
        total += free[b];
      return total;
    endfunction

    function int next_index(int bank);
      for (int i = 0; i < 256; i++)
        if (!used[bank][i])
          return i;
      return -1;
    endfunction

    // Address (bank * 256 + index) of the channel's next stored segment, or -1 if it cannot be told
    function int store(int channel);
      return store_in(channel, next_bank());
    endfunction

    function int store_in(int channel, int bank);
      int address;
      settle();
      address = allocate(channel, bank);
      if (address >= 0)
        count_store(channel, address);
      return address;
    endfunction

    function int allocate(int channel, int bank);
      int index;
      if (bank < 0)
        return -1;
      index = next_index(bank);
      used[bank][index] = 1;
      held[channel].push_back(256 * bank + index);
      return 256 * bank + index;
    endfunction

    function void count_store(int channel, int address);
      free[address / 256]--;
      if (tail_address[channel] >= 0)
        tails[tail_address[channel] / 256]--;
      tail_address[channel] = address;
      tails[address / 256]++;
    endfunction

    // Run of back-to-back cycles. The order of a cycle comes from the counts as they stood two cycles
    // before, and the banks chosen in the cycle before are not eligible. Lane 1 takes second when lane 0
    // stores, and first when lane 0 is idle.
    function void run_banks(output int first, output int second);
      first = pick(chosen_last, -1);
      second = (first < 0) ? -1 : pick(chosen_last, first);
    endfunction

    function int run_store(int channel, int bank);
      int address;
      address = allocate(channel, bank);
      if (address >= 0) begin
        current_channel.push_back(channel);
        current_address.push_back(address);
      end
      return address;
    endfunction

    // End of a planned cycle, idle or not: the stores of the cycle before reach the counts
    function void run_cycle();
      while (pending_channel.size() != 0)
        count_store(pending_channel.pop_front(), pending_address.pop_front());
      chosen_last = '0;
      foreach (current_address[i])
        chosen_last[current_address[i] / 256] = 1'b1;
      pending_channel = current_channel;
      pending_address = current_address;
      current_channel.delete();
      current_address.delete();
    endfunction

    // Quiet again: every store of a run is counted
    function void settle();
      run_cycle();
      run_cycle();
    endfunction

    // A segment stored in a cycle that the plan does not follow (a busy cycle outside a run, or beside
    // reads). Its channel's old tail is taken as linked, which is what a stored segment does.
    function void store_unplaced(int channel);
      settle();
      if (tail_address[channel] >= 0)
        tails[tail_address[channel] / 256]--;
      tail_address[channel] = -2;
      held[channel].push_back(-1);
      unplaced++;
    endfunction

    // The channel's oldest count segments have been read for egress
    function bit read(int channel, int count);
      settle();
      for (int i = 0; i < count; i++) begin
        int address;
        if (held[channel].size() == 0)
          return 0;
        address = held[channel].pop_front();
        if (address < 0) begin
          unplaced--;
          if (held[channel].size() == 0)
            tail_address[channel] = -1;
          continue;
        end
        used[address / 256][address % 256] = 0;
        free[address / 256]++;
        if (address == tail_address[channel]) begin
          tails[address / 256]--;
          tail_address[channel] = -1;
        end
      end
      return 1;
    endfunction

    // Every segment the channel holds has left
    function void read_all(int channel);
      void'(read(channel, held[channel].size()));
    endfunction
  endclass

`include "pb_tb_bench.svh"

endpackage
