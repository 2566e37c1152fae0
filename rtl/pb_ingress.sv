// Ingress: receive registers, lookup stage, framing, drop decision and the second ingress stage.
// In the cycle after capture each lane's framing state and queue manager lookup are registered in
// the lookup stage. In the next cycle both lanes are decided in order, lane 0 first, against that
// register, the allocator's bank picks and the link write queues. A stored segment links the
// channel's previous tail and, when its packet's first segment cannot become a head, writes the
// next_packet field of the newest packet, unless that packet's only segment is the tail it links;
// both link writes are reserved here or the segment drops.
// The decisions are registered in the second stage and applied by the queue manager and the link
// store one edge later, so the lookup and the decision each see the decisions registered at the
// start of their cycle through a bypass.
module pb_ingress #(
  parameter  int CHANNELS = 64,
  localparam int CW = $clog2(CHANNELS)
) (
  input  logic                    clk,
  input  logic                    reset,

  input  logic                    rx0_valid,
  input  logic [255:0]            rx0_data,
  input  logic [CW-1:0] rx0_channel,
  input  logic                    rx0_sop,
  input  logic                    rx0_eop,
  input  logic [4:0]              rx0_bytes,
  input  logic                    rx0_error,
  input  logic                    rx1_valid,
  input  logic [255:0]            rx1_data,
  input  logic [CW-1:0] rx1_channel,
  input  logic                    rx1_sop,
  input  logic                    rx1_eop,
  input  logic [4:0]              rx1_bytes,
  input  logic                    rx1_error,

  output logic [1:0][255:0]       write_data,
  output logic [1:0]              event_stored,
  output logic [1:0]              event_drop_framing,
  output logic [1:0]              event_drop_no_room,
  output logic [1:0]              event_drop_link_queue,
  output logic [1:0]              event_drop_discard,
  output logic [1:0]              event_truncated,

  output logic [1:0][CW-1:0]      lookup_channel,
  output logic [1:0][CW-1:0]      segment_channel,
  output logic [1:0][CHANNELS-1:0] segment_select,
  output logic [CHANNELS-1:0]     channel_open,

  output logic [1:0]              store,
  output logic [1:0]              enqueue_valid,
  output logic [1:0][10:0]        enqueue_address,
  output logic [1:0]              enqueue_sop,
  output logic [1:0]              enqueue_eop,
  output logic [1:0]              enqueue_error,
  output logic [1:0]              enqueue_append,
  output logic [1:0][4:0]         enqueue_bytes,
  output logic [1:0]              truncate,

  output logic [3:0]              link_push_valid,
  output logic [3:0][2:0]         link_push_bank,
  output logic [3:0][7:0]         link_push_index,
  output logic [3:0]              link_push_next_packet,
  output logic [3:0][17:0]        link_push_data,

  input  logic [1:0]              pick_valid,
  input  logic [1:0][2:0]         pick_bank,
  input  logic [1:0][7:0]         pick_index,
  input  logic [7:0][3:0]         link_queue_count,

  output logic [1:0]              tail_link,
  output logic [1:0][7:0]         tail_link_bank,
  output logic                    tail_follow,
  output logic [1:0]              tail_superseded,

  input  logic [1:0]              lookup_nonempty,
  input  logic [1:0][10:0]        lookup_tail,
  input  logic [1:0]              lookup_tail_eop,
  input  logic [1:0][4:0]         lookup_tail_bytes,
  input  logic [1:0]              lookup_tail_error,
  input  logic [1:0][10:0]        lookup_newest,
  input  logic [1:0][1:0]         lookup_heads,
  input  logic [1:0]              lookup_known,

  input  logic [1:0]              beat_valid,
  input  logic [1:0]              beat_read,
  input  logic [1:0][2:0]         beat_bank,
  input  logic [1:0][7:0]         beat_index,
  input  logic [1:0][CW-1:0]      beat_channel,
  input  logic [1:0]              beat_tail
);

  localparam logic [1:0] CLOSED   = 2'd0;
  localparam logic [1:0] OPEN     = 2'd1;
  localparam logic [1:0] DROPPING = 2'd2;

  typedef struct packed {
    logic        in_range;
    logic        sop;
    logic        eop;
    logic [1:0]  frame;
    logic        nonempty;
    logic [10:0] tail;
    logic        tail_eop;
    logic [4:0]  tail_bytes;
    logic        tail_error;
    logic [10:0] newest;
    logic        newest_is_tail;
    logic [1:0]  heads;
    logic        known;
  } lookup_t;

  typedef struct packed {
    logic        valid;
    logic        in_range;
    logic        sop;
    logic        eop;
    logic [1:0]  frame;
    logic        nonempty;
    logic [10:0] tail;
    logic        tail_eop;
    logic [4:0]  tail_bytes;
    logic        tail_error;
    logic [10:0] newest;
    logic        newest_is_tail;
    logic [1:0]  heads;
    logic        known;
    logic        room;
    logic [10:0] address;
  } lane_in_t;

  typedef struct packed {
    logic        store;
    logic        drop_framing;
    logic        drop_no_room;
    logic        drop_link_queue;
    logic        drop_discard;
    logic        truncate;
    logic        frame_write;
    logic [1:0]  frame;
    logic        link_valid;
    logic [10:0] link_target;
    logic [17:0] link_data;
    logic        next_packet_valid;
    logic [10:0] next_packet_target;
    logic        append;
  } lane_out_t;

  // Receive registers, no logic in front
  logic [1:0]         segment_valid;
  logic [1:0][CW-1:0] capture_channel;
  logic [1:0][255:0]  segment_data;
  logic [1:0]         segment_sop;
  logic [1:0]         segment_eop;
  logic [1:0][4:0]    segment_bytes;
  logic [1:0]         segment_error;

  always_ff @(posedge clk) begin
    if (reset)
      segment_valid <= 2'b00;
    else
      segment_valid <= {rx1_valid, rx0_valid};
  end

  always_ff @(posedge clk) begin
    segment_data <= {rx1_data, rx0_data};
    capture_channel <= {rx1_channel, rx0_channel};
    segment_sop <= {rx1_sop, rx0_sop};
    segment_eop <= {rx1_eop, rx0_eop};
    segment_bytes <= {rx1_bytes, rx0_bytes};
    segment_error <= {rx1_error, rx0_error};
  end

  assign lookup_channel = capture_channel;

  // Framing state, updated from the second stage like the queue manager's state
  logic [1:0] frame [CHANNELS];
  logic [1:0] frame_write;
  logic [1:0][1:0] frame_update;

  always_comb begin
    for (int c = 0; c < CHANNELS; c++)
      channel_open[c] = (frame[c] == OPEN);
  end

  // Link queue room at the edge where this cycle's writes enter, one edge after the registered
  // writes of the cycle before. Each queue retires one entry at every edge while it holds one, so a
  // reservation of n entries fits while the queue holds at most 9 - n at that edge. We keep our own
  // copy of each queue's count, which follows the link store's exactly, and register those limits
  // for the queue's base (count less the retirement) one cycle early. The registered writes then
  // only shift the limits, so neither the link store's count nor an adder stands before the test.
  // The limits are kept as base_over[j] (base above 9 - j) so that all-zero flops agree with empty
  // queues.
  logic [7:0][3:0] queue_count;
  logic [7:0][2:0] queue_pushes;
  logic [7:0][8:1] base_over;
  logic [7:0][3:0] queue_room;

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      logic [8:1] limits;
      queue_pushes[b] = '0;
      for (int s = 0; s < 4; s++)
        queue_pushes[b] = queue_pushes[b] + {2'd0, link_push_valid[s] && (link_push_bank[s] == 3'(b))};
      // Room for n entries: base + pushes + n <= 9. Each push shifts the limits by one, which keeps
      // the count of pushes out of the path.
      limits = ~base_over[b];
      for (int s = 0; s < 4; s++) begin
        if (link_push_valid[s] && (link_push_bank[s] == 3'(b)))
          limits = {1'b0, limits[8:2]};
      end
      queue_room[b] = limits[4:1];
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 8; b++) begin
      logic [3:0] occupancy;
      logic [3:0] base;
      occupancy = queue_count[b] - {3'd0, queue_count[b] != 4'd0} + {1'b0, queue_pushes[b]};
      base = occupancy - {3'd0, occupancy != 4'd0};
      if (reset) begin
        queue_count[b] <= 4'd0;
        base_over[b] <= '0;
      end else begin
        queue_count[b] <= occupancy;
        for (int j = 1; j <= 8; j++)
          base_over[b][j] <= ({1'b0, base} > 5'(9 - j));
      end
    end
  end

  // Banks are one-hot in the queue test, decoded from flops ahead of the bypass selects
  function automatic logic [7:0] bank_of(input logic [2:0] bank);
    return 8'd1 << bank;
  endfunction

  function automatic logic [7:0][1:0] lane_needs(input logic link_valid, input logic [7:0] link_bank,
                                                 input logic next_packet_valid, input logic [7:0] next_packet_bank);
    for (int b = 0; b < 8; b++)
      lane_needs[b] = {1'b0, link_valid && link_bank[b]} + {1'b0, next_packet_valid && next_packet_bank[b]};
  endfunction

  // Room test against the room flags (bit n-1: room for n entries)
  function automatic logic fits(input logic [1:0] needs, input logic [1:0] used, input logic [3:0] room);
    logic [2:0] total;
    total = {1'b0, needs} + {1'b0, used};
    case (total)
      3'd0:    return 1'b1;
      3'd1:    return room[0];
      3'd2:    return room[1];
      3'd3:    return room[2];
      default: return room[3];
    endcase
  endfunction

  // An SOP that cannot become a head names its packet in the newest packet's first segment. When
  // that segment is the tail we link, the packet has one segment and the tail's own link entry, which
  // carries the EOP, already points at the SOP, so the refill takes the next pointer there and we
  // queue no second write.
  function automatic logic next_packet_needed(input logic nonempty, input logic sop, input logic known,
                                              input logic [1:0] heads, input logic newest_is_tail);
    return sop && !(known && (heads != 2'd2)) && !(nonempty && newest_is_tail);
  endfunction

  // Link queue reservations of a lane that stores, against the room left by the lanes before it
  function automatic logic queued_of(input logic nonempty, input logic [7:0] tail_bank, input logic sop,
                                     input logic known, input logic [1:0] heads, input logic newest_is_tail,
                                     input logic [7:0] newest_bank, input logic [7:0][3:0] room,
                                     input logic [7:0][1:0] used);
    logic [7:0][1:0] needs;
    needs = lane_needs(nonempty, tail_bank, next_packet_needed(nonempty, sop, known, heads, newest_is_tail),
                       newest_bank);
    queued_of = 1'b1;
    for (int b = 0; b < 8; b++) begin
      if (!fits(needs[b], used[b], room[b]))
        queued_of = 1'b0;
    end
  endfunction

  // One lane against its channel, with its link queue test made by the caller
  function automatic lane_out_t decide(input lane_in_t lane, input logic queued);
    lane_out_t decision;
    decision = '0;
    decision.frame = lane.frame;
    // Link targets and data are read only with their valid flags, so they skip the tests below
    decision.link_target = lane.tail;
    decision.link_data = {lane.tail_error, lane.tail_bytes, lane.tail_eop, lane.address};
    if (lane.sop && (lane.frame == OPEN)) begin
      decision.link_data[17] = 1'b1;
      decision.link_data[11] = 1'b1;
    end
    decision.next_packet_target = lane.newest;
    if (lane.valid) begin
      if (!lane.in_range || (!lane.sop && (lane.frame == CLOSED))) begin
        decision.drop_framing = 1'b1;
      end else if (!lane.sop && (lane.frame == DROPPING)) begin
        decision.drop_discard = 1'b1;
        decision.frame_write = 1'b1;
        decision.frame = lane.eop ? CLOSED : DROPPING;
      end else begin
        decision.link_valid = lane.nonempty;
        decision.append = lane.sop && lane.known && (lane.heads != 2'd2);
        decision.next_packet_valid = next_packet_needed(lane.nonempty, lane.sop, lane.known, lane.heads,
                                                        lane.newest_is_tail);
        if (lane.sop && (lane.frame == OPEN))
          decision.truncate = 1'b1;
        decision.frame_write = 1'b1;
        if (lane.room && queued) begin
          decision.store = 1'b1;
          decision.frame = lane.eop ? CLOSED : OPEN;
        end else begin
          decision.drop_no_room = !lane.room;
          decision.drop_link_queue = lane.room;
          decision.link_valid = 1'b0;
          decision.next_packet_valid = 1'b0;
          decision.append = 1'b0;
          if (!lane.sop && (lane.frame == OPEN))
            decision.truncate = 1'b1;
          decision.frame = lane.eop ? CLOSED : DROPPING;
        end
      end
    end
    return decision;
  endfunction

  // Copies of the second stage's store, address and head flags for the two bypasses. The outputs
  // drive the queue manager's channels and the SRAM addresses and are placed with them, so the
  // ingress keeps its own. Each copy has a reset, and the store flag is held inverted, so that
  // synthesis does not merge a copy with its output register.
  logic [1:0]       bypass_no_store;
  logic [1:0][10:0] bypass_address;
  logic [1:0]       bypass_sop;
  logic [1:0]       bypass_append;

  logic [1:0][10:0] link_address;
  logic [1:0][6:0]  link_push_flags;

  // Bypass of the registered decisions, which the queue manager applies in this cycle, into a
  // lane's lookup or decision; hit marks the decided lanes on its channel, and lane 1's decision
  // is the newer one
  function automatic lookup_t bypass(input lookup_t lane, input logic [1:0] hit);
    lookup_t view;
    view = lane;
    for (int k = 0; k < 2; k++) begin
      if (hit[k]) begin
        if (frame_write[k])
          view.frame = frame_update[k];
        if (truncate[k]) begin
          view.tail_eop = 1'b1;
          view.tail_error = 1'b1;
        end
        if (!bypass_no_store[k]) begin
          view.nonempty = 1'b1;
          view.tail = bypass_address[k];
          view.tail_eop = enqueue_eop[k];
          view.tail_bytes = enqueue_bytes[k];
          view.tail_error = enqueue_error[k];
          view.newest_is_tail = bypass_sop[k];
          if (bypass_sop[k]) begin
            view.newest = bypass_address[k];
            if (bypass_append[k])
              view.heads = view.heads + 2'd1;
            else
              view.known = 1'b0;
          end
        end
      end
    end
    return view;
  endfunction

  // One-hot banks of the tail and of the newest packet through the same bypass
  function automatic logic [1:0][7:0] bypass_banks(input logic [2:0] tail_bank, input logic [2:0] newest_bank,
                                                   input logic [1:0] hit);
    logic [7:0] tail;
    logic [7:0] newest;
    tail = bank_of(tail_bank);
    newest = bank_of(newest_bank);
    for (int k = 0; k < 2; k++) begin
      if (hit[k] && !bypass_no_store[k]) begin
        tail = bank_of(bypass_address[k][10:8]);
        if (bypass_sop[k])
          newest = bank_of(bypass_address[k][10:8]);
      end
    end
    return {newest, tail};
  endfunction

  function automatic lane_in_t lane_of(input logic valid, input lookup_t lookup, input logic room,
                                       input logic [10:0] address);
    lane_in_t lane;
    lane.valid = valid;
    lane.in_range = lookup.in_range;
    lane.sop = lookup.sop;
    lane.eop = lookup.eop;
    lane.frame = lookup.frame;
    lane.nonempty = lookup.nonempty;
    lane.tail = lookup.tail;
    lane.tail_eop = lookup.tail_eop;
    lane.tail_bytes = lookup.tail_bytes;
    lane.tail_error = lookup.tail_error;
    lane.newest = lookup.newest;
    lane.newest_is_tail = lookup.newest_is_tail;
    lane.heads = lookup.heads;
    lane.known = lookup.known;
    lane.room = room;
    lane.address = address;
    return lane;
  endfunction

  // Lookup stage. A tail whose data is read at the end of this cycle is taken as read here, as the
  // queue manager's flag shows it from that edge on. The decision thus sees the flag as it stands at
  // the start of its own cycle, and the only freed tail it can link is one read at its own end.
  lookup_t [1:0]      lookup_now;
  logic [1:0]         looked_valid;
  lookup_t [1:0]      looked_lane;
  logic [1:0][CW-1:0] looked_channel;
  logic [1:0][255:0]  looked_data;
  logic [1:0][4:0]    looked_bytes;
  logic [1:0]         looked_error;
  logic [1:0][1:0]    looked_behind;
  logic               looked_same;

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      lookup_t    lane;
      logic [1:0] hit;
      lane.in_range = (32'(capture_channel[k]) < CHANNELS);
      lane.sop = segment_sop[k];
      lane.eop = segment_eop[k];
      lane.frame = lane.in_range ? frame[capture_channel[k]] : CLOSED;
      lane.nonempty = lookup_nonempty[k];
      lane.tail = lookup_tail[k];
      lane.tail_eop = lookup_tail_eop[k];
      lane.tail_bytes = lookup_tail_bytes[k];
      lane.tail_error = lookup_tail_error[k];
      lane.newest = lookup_newest[k];
      // The compare also matches a newest first segment that was read and reused as the tail. An SOP
      // behind that tail ends its packet, so the tail's link entry still names the SOP.
      lane.newest_is_tail = (lookup_tail[k] == lookup_newest[k]);
      lane.heads = lookup_heads[k];
      lane.known = lookup_known[k];
      for (int s = 0; s < 2; s++) begin
        if (beat_valid[s] && beat_read[s] && beat_tail[s] && (beat_channel[s] == capture_channel[k]))
          lane.nonempty = 1'b0;
      end
      hit = {segment_channel[1] == capture_channel[k], segment_channel[0] == capture_channel[k]};
      lookup_now[k] = bypass(lane, hit);
    end
  end

  always_ff @(posedge clk) begin
    if (reset)
      looked_valid <= 2'b00;
    else
      looked_valid <= segment_valid;
  end

  always_ff @(posedge clk) begin
    looked_lane <= lookup_now;
    looked_channel <= capture_channel;
    looked_data <= segment_data;
    looked_bytes <= segment_bytes;
    looked_error <= segment_error;
  end

  // Channel compares for the decision, registered here to keep them off its path. The lanes decided
  // in this cycle are the ones the decision bypasses in the next.
  always_ff @(posedge clk) begin
    for (int k = 0; k < 2; k++)
      looked_behind[k] <= {looked_channel[1] == capture_channel[k], looked_channel[0] == capture_channel[k]};
    looked_same <= (capture_channel[1] == capture_channel[0]);
  end

  // Lane 0
  lane_in_t  lane0;
  lane_out_t decision0;
  lane_out_t decision0_banked;
  lane_in_t  lane0_dropped;
  lane_out_t decision0_dropped;
  logic [1:0]      stored0_frame;
  logic            stored0_truncate;
  logic            stored0_append;
  logic [7:0][1:0] needs0;
  logic [1:0][7:0] banks0;
  logic            queued0;
  logic      same_channel;

  // The allocator's pick flags arrive late, so both lanes are decided as if a bank were free, and
  // the first pick's flag selects between that and the outcome without banks at the end
  always_comb begin
    lane0 = lane_of(looked_valid[0], bypass(looked_lane[0], looked_behind[0]), 1'b1,
                    {pick_bank[0], pick_index[0]});
    banks0 = bypass_banks(looked_lane[0].tail[10:8], looked_lane[0].newest[10:8], looked_behind[0]);
    queued0 = queued_of(lane0.nonempty, banks0[0], lane0.sop, lane0.known, lane0.heads, lane0.newest_is_tail,
                        banks0[1], queue_room, '0);
    decision0_banked = decide(lane0, queued0);
  end

  // Lane 0's two possible outcomes, so that lane 1 is decided for both in parallel. Lane 1's kept
  // outcome is used only when lane 0 is stored, so lane 0's fields as stored are taken straight
  // from its view, without its framing and room tests in front. A lane 0 that is not stored leaves
  // the framing and truncation of a drop for lack of room, whatever its cause.
  always_comb begin
    stored0_append = lane0.sop && lane0.known && (lane0.heads != 2'd2);
    stored0_truncate = lane0.sop && (lane0.frame == OPEN);
    stored0_frame = lane0.eop ? CLOSED : OPEN;
    needs0 = lane_needs(lane0.nonempty, banks0[0],
                        next_packet_needed(lane0.nonempty, lane0.sop, lane0.known, lane0.heads, lane0.newest_is_tail),
                        banks0[1]);
    lane0_dropped = lane0;
    lane0_dropped.room = 1'b0;
    decision0_dropped = decide(lane0_dropped, 1'b0);
  end

  // Lane 1 as seen after lane 0 on a shared channel
  function automatic lane_in_t follow(input lane_in_t lane, input logic [10:0] older_address,
                                      input logic older_sop, input logic older_eop, input logic [1:0] older_heads,
                                      input logic [1:0] earlier_frame, input logic earlier_truncate,
                                      input logic earlier_store, input logic earlier_append, input logic shared);
    lane_in_t view;
    view = lane;
    if (shared) begin
      view.frame = earlier_frame;
      if (earlier_truncate) begin
        view.tail_eop = 1'b1;
        view.tail_error = 1'b1;
      end
      if (earlier_store) begin
        view.nonempty = 1'b1;
        view.tail = older_address;
        view.tail_eop = older_eop;
        view.tail_bytes = looked_bytes[0];
        view.tail_error = looked_error[0];
        view.newest_is_tail = older_sop;
        if (older_sop) begin
          view.newest = older_address;
          if (earlier_append)
            view.heads = older_heads + 2'd1;
          else
            view.known = 1'b0;
        end
      end
    end
    return view;
  endfunction

  // On a shared channel lane 1 links to lane 0's new segment, whose bank is chosen late, so its
  // queue test is made for every bank and the chosen one is selected
  logic [7:0] queued1_by_bank;
  logic       queued1_kept;

  // Room left for lane 1 after lane 0's reservations, made beside lane 1's view rather than added
  // to lane 1's needs after it. Where lane 0's own reservation does not fit, lane 0 is not stored
  // and lane 1's kept outcome is not used. Lane 1 needs two entries at most in one queue.
  logic [7:0][3:0] room_after0;

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      room_after0[b][0] = fits(2'd1, needs0[b], queue_room[b]);
      room_after0[b][1] = fits(2'd2, needs0[b], queue_room[b]);
      room_after0[b][3:2] = 2'b00;
    end
  end

  lane_in_t  lane1_own;
  logic [1:0][7:0] banks1;
  logic      queued1_dropped;
  logic      queued1_own;
  lane_in_t  lane1_kept;
  lane_out_t decision1_kept;
  lane_in_t  lane1_dropped;
  lane_out_t decision1_dropped;
  lane_in_t  lane1_unbanked;
  lane_out_t decision1_unbanked;
  logic [10:0] lane1_address;
  lane_out_t decision1;

  always_comb begin
    same_channel = looked_valid[0] && lane0.in_range && looked_same;
    lane1_own = lane_of(looked_valid[1], bypass(looked_lane[1], looked_behind[1]), 1'b1,
                        {pick_bank[0], pick_index[0]});
    banks1 = bypass_banks(looked_lane[1].tail[10:8], looked_lane[1].newest[10:8], looked_behind[1]);

    // Lane 1 on a channel of its own needs no candidate
    queued1_own = queued_of(lane1_own.nonempty, banks1[0], lane1_own.sop, lane1_own.known, lane1_own.heads,
                            lane1_own.newest_is_tail, banks1[1], room_after0, '0);
    for (int b = 0; b < 8; b++) begin
      // Only the fields of the queue test are used
      /* verilator lint_off UNUSEDSIGNAL */
      lane_in_t candidate;
      /* verilator lint_on UNUSEDSIGNAL */
      candidate = follow(lane1_own, {3'(b), pick_index[0]}, lane0.sop, lane0.eop, lane0.heads,
                         stored0_frame, stored0_truncate, 1'b1, stored0_append, 1'b1);
      queued1_by_bank[b] = same_channel ? queued_of(candidate.nonempty, 8'd1 << b, candidate.sop, candidate.known,
                                                    candidate.heads, candidate.newest_is_tail,
                                                    lane0.sop ? 8'd1 << b : banks1[1], room_after0, '0)
                                        : queued1_own;
    end
    queued1_kept = queued1_by_bank[pick_bank[0]];

    lane1_kept = follow(lane1_own, lane0.address, lane0.sop, lane0.eop, lane0.heads,
                        stored0_frame, stored0_truncate, 1'b1, stored0_append, same_channel);
    lane1_kept.room = pick_valid[1];
    lane1_kept.address = {pick_bank[1], pick_index[1]};
    decision1_kept = decide(lane1_kept, queued1_kept);

    lane1_dropped = follow(lane1_own, lane0.address, lane0.sop, lane0.eop, lane0.heads,
                           decision0_dropped.frame, decision0_dropped.truncate, 1'b0, 1'b0, same_channel);
    queued1_dropped = queued_of(lane1_dropped.nonempty, banks1[0], lane1_dropped.sop, lane1_dropped.known,
                                lane1_dropped.heads, lane1_dropped.newest_is_tail, banks1[1], queue_room, '0);
    decision1_dropped = decide(lane1_dropped, queued1_dropped);
    lane1_unbanked = lane1_dropped;
    lane1_unbanked.room = 1'b0;
    decision1_unbanked = decide(lane1_unbanked, 1'b0);

    lane1_address = decision0_banked.store ? lane1_kept.address : lane1_dropped.address;
    decision0 = pick_valid[0] ? decision0_banked : decision0_dropped;
    decision1 = decision0_banked.store ? decision1_kept : decision1_dropped;
    if (!pick_valid[0])
      decision1 = decision1_unbanked;

    // Link targets and data are the same with or without a bank
    decision0.link_target = decision0_banked.link_target;
    decision0.link_data = decision0_banked.link_data;
    decision0.next_packet_target = decision0_banked.next_packet_target;
    decision1.link_target = decision0_banked.store ? decision1_kept.link_target : decision1_dropped.link_target;
    decision1.link_data = decision0_banked.store ? decision1_kept.link_data : decision1_dropped.link_data;
    decision1.next_packet_target = decision0_banked.store ? decision1_kept.next_packet_target
                                                          : decision1_dropped.next_packet_target;
  end

  // The allocator registers the bank choice of the stored lanes itself
  assign store = {decision1.store, decision0.store};

  // Tail moves for the allocator's tail counts. A stored lane takes its channel's tail off the
  // count of the tail's bank, unless it links behind lane 0's new segment or that tail is read at
  // the end of this cycle, which the read takes off instead.
  logic [1:0] tail_read_now;

  function automatic logic read_now(input logic [10:0] address);
    read_now = 1'b0;
    for (int s = 0; s < 2; s++) begin
      if (beat_valid[s] && beat_read[s] && beat_tail[s] && ({beat_bank[s], beat_index[s]} == address))
        read_now = 1'b1;
    end
  endfunction

  always_comb begin
    tail_read_now[0] = read_now(lane0.tail);
    tail_read_now[1] = read_now(lane1_own.tail);
    tail_link[0] = decision0.link_valid && !tail_read_now[0];
    tail_link[1] = decision1.link_valid && !(same_channel && decision0.store) && !tail_read_now[1];
    tail_link_bank = {banks1[0], banks0[0]};
    tail_follow = same_channel;
  end

  // A tail read in a cycle in which the second stage holds a segment of its channel was already
  // linked behind by that segment
  always_comb begin
    for (int s = 0; s < 2; s++) begin
      tail_superseded[s] = 1'b0;
      for (int k = 0; k < 2; k++) begin
        if (enqueue_valid[k] && (segment_channel[k] == beat_channel[s]))
          tail_superseded[s] = 1'b1;
      end
    end
  end

  // Second ingress stage: the decisions, applied by the queue manager, the walks and the link
  // store in the next cycle
  always_ff @(posedge clk) begin
    if (reset) begin
      enqueue_valid <= 2'b00;
      truncate <= 2'b00;
      link_push_valid <= 4'd0;
    end else begin
      enqueue_valid <= store;
      truncate <= {decision1.truncate, decision0.truncate};
      link_push_valid <= {decision1.next_packet_valid, decision1.link_valid,
                          decision0.next_packet_valid, decision0.link_valid};
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      bypass_no_store <= 2'b11;
      bypass_address <= '0;
      bypass_sop <= 2'b00;
      bypass_append <= 2'b00;
    end else begin
      bypass_no_store <= ~store;
      bypass_address <= {lane1_address, lane0.address};
      bypass_sop <= {lane1_own.sop, lane0.sop};
      bypass_append <= {decision1.append, decision0.append};
    end
  end

  // One-hot copy of the segment's channel for the queue manager's channel updates. It is decoded
  // from the lookup stage's channel, so the fanout to every channel starts at a flop.
  always_ff @(posedge clk) begin
    for (int k = 0; k < 2; k++)
      for (int c = 0; c < CHANNELS; c++)
        segment_select[k][c] <= (32'(looked_channel[k]) == c);
  end

  always_ff @(posedge clk) begin
    segment_channel <= looked_channel;
    enqueue_address <= {lane1_address, lane0.address};
    enqueue_sop <= {lane1_own.sop, lane0.sop};
    enqueue_eop <= {lane1_own.eop, lane0.eop};
    enqueue_error <= looked_error;
    enqueue_bytes <= looked_bytes;
    enqueue_append <= {decision1.append, decision0.append};

    link_push_bank[0] <= decision0.link_target[10:8];
    link_push_index[0] <= decision0.link_target[7:0];
    link_push_flags[0] <= decision0.link_data[17:11];
    link_push_bank[1] <= decision0.next_packet_target[10:8];
    link_push_index[1] <= decision0.next_packet_target[7:0];
    link_push_bank[2] <= decision1.link_target[10:8];
    link_push_index[2] <= decision1.link_target[7:0];
    link_push_flags[1] <= decision1.link_data[17:11];
    link_push_bank[3] <= decision1.next_packet_target[10:8];
    link_push_index[3] <= decision1.next_packet_target[7:0];
  end

  // Segment address copy for the link banks' write queues. Both link writes of a lane carry the
  // lane's segment address, which is the same as enqueue_address, placed by the queue manager.
  // The copy resets high, so that synthesis keeps it apart from enqueue_address and bypass_address.
  always_ff @(posedge clk) begin
    if (reset)
      link_address <= '1;
    else
      link_address <= {lane1_address, lane0.address};
  end

  assign link_push_data[0] = {link_push_flags[0], link_address[0]};
  assign link_push_data[1] = {7'd0, link_address[0]};
  assign link_push_data[2] = {link_push_flags[1], link_address[1]};
  assign link_push_data[3] = {7'd0, link_address[1]};

  assign link_push_next_packet = 4'b1010;

  // Framing update from the second stage, lane 1 last
  always_ff @(posedge clk) begin
    if (reset)
      frame_write <= 2'b00;
    else
      frame_write <= {decision1.frame_write, decision0.frame_write};
  end

  always_ff @(posedge clk) begin
    frame_update <= {decision1.frame, decision0.frame};
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < CHANNELS; c++) begin
      if (reset)
        frame[c] <= CLOSED;
      else if (frame_write[1] && (32'(segment_channel[1]) == c))
        frame[c] <= frame_update[1];
      else if (frame_write[0] && (32'(segment_channel[0]) == c))
        frame[c] <= frame_update[0];
    end
  end

  // Second ingress stage (data) and statistics events
  always_ff @(posedge clk) begin
    write_data <= looked_data;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      event_stored <= 2'b00;
      event_drop_framing <= 2'b00;
      event_drop_no_room <= 2'b00;
      event_drop_link_queue <= 2'b00;
      event_drop_discard <= 2'b00;
      event_truncated <= 2'b00;
    end else begin
      event_stored <= {decision1.store, decision0.store};
      event_drop_framing <= {decision1.drop_framing, decision0.drop_framing};
      event_drop_no_room <= {decision1.drop_no_room, decision0.drop_no_room};
      event_drop_link_queue <= {decision1.drop_link_queue, decision0.drop_link_queue};
      event_drop_discard <= {decision1.drop_discard, decision0.drop_discard};
      event_truncated <= {decision1.truncate, decision0.truncate};
    end
  end

  // Checks
  logic [4:0] outcome0;
  logic [4:0] outcome1;

  function automatic logic single(input logic [4:0] bits);
    return (bits != 5'd0) && ((bits & (bits - 5'd1)) == 5'd0);
  endfunction

  assign outcome0 = {decision0.store, decision0.drop_framing, decision0.drop_no_room,
                     decision0.drop_link_queue, decision0.drop_discard};
  assign outcome1 = {decision1.store, decision1.drop_framing, decision1.drop_no_room,
                     decision1.drop_link_queue, decision1.drop_discard};

  logic [7:0][3:0] room_reference;
  logic            reset_seen;

  // The inverted store copy only agrees with its output register from the first reset on
  always_ff @(posedge clk) begin
    if (reset)
      reset_seen <= 1'b1;
  end

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      logic [3:0] occupancy;
      logic [3:0] room;
      occupancy = link_queue_count[b] + {1'b0, queue_pushes[b]} - {3'd0, link_queue_count[b] != 4'd0};
      room = 4'd8 - occupancy + {3'd0, occupancy != 4'd0};
      for (int n = 1; n <= 4; n++)
        room_reference[b][n-1] = (room >= 4'(n));
    end
  end

  always_ff @(posedge clk) begin
    if (!reset) begin
      if (looked_valid[0])
        assert (single(outcome0)) else $error("lane 0 segment has no single outcome");
      if (looked_valid[1])
        assert (single(outcome1)) else $error("lane 1 segment has no single outcome");
      if (decision0.store && decision1.store)
        assert (pick_valid[1]) else $error("both lanes stored with one bank");
      assert (queue_count == link_queue_count) else $error("link queue count copy differs from the link store");
      assert ((banks0 == {bank_of(lane0.newest[10:8]), bank_of(lane0.tail[10:8])})
              && (banks1 == {bank_of(lane1_own.newest[10:8]), bank_of(lane1_own.tail[10:8])}))
        else $error("one-hot banks differ from the bypassed lanes");
      if (decision0.store)
        assert ((stored0_append == decision0.append) && (stored0_truncate == decision0.truncate)
                && (stored0_frame == decision0.frame)
                && (needs0 == lane_needs(decision0.link_valid, bank_of(decision0.link_target[10:8]),
                                         decision0.next_packet_valid, bank_of(decision0.next_packet_target[10:8]))))
          else $error("lane 0 as stored differs from its decision");
      if (decision0.store)
        assert (queued1_kept == queued_of(lane1_kept.nonempty, bank_of(lane1_kept.tail[10:8]), lane1_kept.sop,
                                          lane1_kept.known, lane1_kept.heads, lane1_kept.newest_is_tail,
                                          bank_of(lane1_kept.newest[10:8]), queue_room, needs0))
          else $error("lane 1 queue test after lane 0 differs from the combined reservation");
      for (int k = 0; k < 2; k++) begin
        if (reset_seen)
          assert ((bypass_no_store[k] == !enqueue_valid[k])
                  && (!enqueue_valid[k] || ((bypass_address[k] == enqueue_address[k])
                                            && (bypass_sop[k] == enqueue_sop[k])
                                            && (bypass_append[k] == enqueue_append[k]))))
            else $error("bypass copy differs from the second stage");
      end
      for (int k = 0; k < 2; k++) begin
        if (enqueue_valid[k])
          assert (link_address[k] == enqueue_address[k])
            else $error("link address copy of lane %0d differs from the second stage", k);
      end
      assert (queue_room == room_reference) else $error("registered link queue room differs from the counts");
      for (int k = 0; k < 2; k++) begin
        /* verilator lint_off UNUSEDSIGNAL */
        lane_in_t  view;
        lane_out_t decision;
        /* verilator lint_on UNUSEDSIGNAL */
        view = (k == 0) ? lane0 : decision0_banked.store ? lane1_kept : lane1_dropped;
        decision = (k == 0) ? decision0 : decision1;
        if (view.valid && view.newest_is_tail)
          assert (view.tail == view.newest) else $error("lane %0d: newest packet taken as the tail's own", k);
        if (decision.store && view.sop && !decision.append && !decision.next_packet_valid)
          assert (decision.link_valid && decision.link_data[11] && (decision.link_target == view.newest))
            else $error("lane %0d: SOP named by a tail link without EOP instead of a next_packet write", k);
        if (decision.store && view.sop && !decision.append && !view.nonempty)
          assert (!view.newest_is_tail)
            else $error("lane %0d: next_packet write into a read one-segment packet", k);
      end
      if (tail_link[0])
        assert (tail_link_bank[0] == bank_of(decision0.link_target[10:8]))
          else $error("lane 0 tail move differs from its link");
      if (tail_link[1])
        assert ((tail_link_bank[1] == bank_of(decision1.link_target[10:8])) && (decision1.link_target == lane1_own.tail))
          else $error("lane 1 tail move differs from its link");
      for (int k = 0; k < 2; k++)
        for (int c = 0; c < CHANNELS; c++)
          if (reset_seen)
            assert (segment_select[k][c] == (32'(segment_channel[k]) == c))
              else $error("lane %0d: one-hot channel differs from the segment's channel", k);
    end
  end

endmodule
