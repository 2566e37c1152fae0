// Queue manager: per-channel list state in flops, packet release and notification, head refill.
// Every cycle it applies any refill result registered at the last edge, the two enqueues registered
// in the second ingress stage (lane 0 first) and the two claims decided in the cycle before, and lowers
// segment counts for the data reads registered one edge earlier. Each channel keeps the first segments
// of its two oldest unclaimed packets; when a claim leaves fewer known heads than unclaimed packets, one
// of two refill engines follows the next_packet fields through the link store until both heads are known,
// and claims take its results as they land while it runs on.
// Whether an SOP becomes a head is decided again here, because claims may have taken a head since
// the ingress lookup; the ingress then has written a next_packet field that is never read.
module pb_queue_manager #(
  parameter  int CHANNELS = 64,
  localparam int CW = $clog2(CHANNELS)
) (
  input  logic                           clk,
  input  logic                           reset,

  output logic                           sch_pkt0_valid,
  output logic [CW-1:0]                  sch_pkt0_channel,
  output logic                           sch_pkt1_valid,
  output logic [CW-1:0]                  sch_pkt1_channel,

  output logic [CHANNELS-1:0][11:0]      segment_count,
  input  logic [CHANNELS-1:0]            xoff,
  input  logic [11:0]                    cap,

  input  logic [1:0][CW-1:0]             lookup_channel,
  input  logic [1:0][CW-1:0]             segment_channel,
  input  logic [1:0][CHANNELS-1:0]       segment_select,
  input  logic [CHANNELS-1:0]            channel_open,
  input  logic [1:0]                     enqueue_valid,
  input  logic [1:0][10:0]               enqueue_address,
  input  logic [1:0]                     enqueue_sop,
  input  logic [1:0]                     enqueue_eop,
  input  logic [1:0]                     enqueue_error,
  input  logic [1:0]                     enqueue_append,
  input  logic [1:0][4:0]                enqueue_bytes,
  input  logic [1:0]                     truncate,

  output logic [1:0]                     lookup_nonempty,
  output logic [1:0][10:0]               lookup_tail,
  output logic [1:0]                     lookup_tail_eop,
  output logic [1:0][4:0]                lookup_tail_bytes,
  output logic [1:0]                     lookup_tail_error,
  output logic [1:0][10:0]               lookup_newest,
  output logic [1:0][1:0]                lookup_heads,
  output logic [1:0]                     lookup_known,

  input  logic [1:0]                     claim_valid,
  input  logic [1:0]                     claim_skip,
  input  logic [1:0][CW-1:0]             claim_channel,
  input  logic [1:0][CHANNELS-1:0]       claim_select,
  input  logic                           claim_lane1_first,
  output logic [1:0]                     claim_fire,
  output logic [1:0]                     claim_empty,
  output logic [1:0][10:0]               claim_head,

  input  logic [1:0][CW-1:0]             walk_channel,
  input  logic [1:0][CW-1:0]             walk_waiting_channel,
  input  logic [1:0]                     walk_take,
  output logic [1:0][10:0]               walk_tail,
  output logic [1:0]                     walk_tail_eop,
  output logic [1:0][4:0]                walk_tail_bytes,
  output logic [1:0]                     walk_tail_error,

  input  logic [1:0]                     beat_valid,
  input  logic [1:0]                     beat_read,
  input  logic [1:0][CW-1:0]             beat_channel,
  input  logic [1:0]                     beat_tail,

  output logic [1:0]                     refill_read_valid,
  output logic [1:0]                     refill_read_urgent,
  output logic [1:0][10:0]               refill_read_address,
  input  logic [1:0]                     refill_read_grant,
  input  logic [1:0][10:0]               refill_read_data
);

  // Per-channel state
  logic [11:0] count       [CHANNELS];
  logic [10:0] tail        [CHANNELS];
  logic        tail_eop    [CHANNELS];
  logic [4:0]  tail_bytes  [CHANNELS];
  logic        tail_error  [CHANNELS];
  logic [10:0] newest      [CHANNELS];
  logic [1:0]  heads       [CHANNELS];
  logic [10:0] head_first  [CHANNELS];
  logic [10:0] head_second [CHANNELS];
  logic [11:0] packets     [CHANNELS];
  logic        early       [CHANNELS];
  logic [7:0]  pending     [CHANNELS];
  logic        tail_stored [CHANNELS];

  // Claim lookup copies, registered from the next state of each update: the open packet not released
  // early, and the head count. The framing state and the head count then reach the claim decision
  // through one select each, not through their decoders and the fan-out of the head registers.
  logic [CHANNELS-1:0] unreleased;
  logic [1:0]          claim_heads_copy [CHANNELS];

  // Packet count flags, registered beside the counts
  logic [CHANNELS-1:0] packets_ge1;
  logic [CHANNELS-1:0] packets_ge2;
  logic [CHANNELS-1:0] packets_ge3;
  logic [CHANNELS-1:0] packets_ge4;
  logic [CHANNELS-1:0] complete;
  logic                complete_any;

  // Held claims. The claims decided in one cycle are registered and applied to the channels in the
  // update of the next, so the claim decision reaches no channel register. A lookup in between sees
  // the channel as it stands after them: the heads less the held claims, and the packet count flags
  // read that many steps up.
  logic [1:0]               held_fire;
  logic [1:0]               held_skip;
  logic [1:0][CW-1:0]       held_channel;
  logic [1:0][CHANNELS-1:0] held_select;
  logic [1:0]               held_claims [CHANNELS];
  logic [1:0]               heads_now   [CHANNELS];

  // Refill results. The link read's data is registered here and written into the channel's heads in
  // the next update, so the link store's output and bypass end at these flops. While a result waits,
  // the lookups and the update's head rule count it as the channel's newest head. A claim that takes
  // it is held and applied in the following update, when the result is already in the heads.
  logic [1:0]               result_valid;
  logic [1:0][CW-1:0]       result_channel;
  logic [1:0][10:0]         result_address;
  logic [CHANNELS-1:0]      result_pending;
  logic [1:0]               heads_view  [CHANNELS];
  logic [CHANNELS-1:0]      known_view;

  always_ff @(posedge clk) begin
    if (reset) begin
      held_fire <= '0;
      held_skip <= '0;
    end else begin
      held_fire <= claim_fire;
      held_skip <= claim_fire & claim_skip;
    end
  end

  // Copies of the held fire flags for the channel updates, one for each group of eight channels.
  // The single flag drove every channel's claim count and reached the head rules of the far channels
  // after a long buffer tree. Each copy holds the claim only for channels of its own group, so no two
  // have the same input and synthesis keeps them apart.
  localparam int GROUPS = (CHANNELS + 7) / 8;

  logic [1:0][GROUPS-1:0] held_fire_group;
  logic [1:0][GROUPS-1:0] held_skip_group;

  always_ff @(posedge clk) begin
    for (int k = 0; k < 2; k++) begin
      for (int g = 0; g < GROUPS; g++) begin
        if (reset) begin
          held_fire_group[k][g] <= 1'b0;
          held_skip_group[k][g] <= 1'b0;
        end else begin
          held_fire_group[k][g] <= claim_fire[k] && (32'(claim_channel[k][CW-1:3]) == g);
          held_skip_group[k][g] <= claim_fire[k] && claim_skip[k] && (32'(claim_channel[k][CW-1:3]) == g);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    held_channel <= claim_channel;
    held_select <= claim_select;
  end

  function automatic logic known_of(input logic [1:0] head_count, input logic ge1, input logic ge2, input logic ge3);
    case (head_count)
      2'd0:    return !ge1;
      2'd1:    return !ge2;
      default: return !ge3;
    endcase
  endfunction

  always_comb begin
    for (int c = 0; c < CHANNELS; c++) begin
      logic [3:0] flags;
      held_claims[c] = {1'b0, held_fire_group[0][c/8] && held_select[0][c]} + {1'b0, held_fire_group[1][c/8] && held_select[1][c]};
      heads_now[c] = heads[c] - held_claims[c];
      heads_view[c] = heads_now[c] + {1'b0, result_pending[c]};
      known_view[c] = known_of(heads[c] + {1'b0, result_pending[c]}, packets_ge1[c], packets_ge2[c], packets_ge3[c]);
      flags = {packets_ge4[c], packets_ge3[c], packets_ge2[c], packets_ge1[c]};
      segment_count[c] = count[c];
      complete[c] = flags[held_claims[c] + {1'b0, channel_open[c]}];
    end
  end

  // Channel decoder, shared by the tail selects and every channel's update
  function automatic logic [CHANNELS-1:0] decode(input logic [CW-1:0] channel, input logic enable);
    logic [7:0]             low;
    logic [(1<<(CW-3))-1:0] high;
    low = '0;
    high = '0;
    low[channel[2:0]] = 1'b1;
    high[channel[CW-1:3]] = enable;
    for (int c = 0; c < CHANNELS; c++)
      decode[c] = high[c/8] && low[c%8];
  endfunction

  // Write-lane lookups
  always_comb begin
    for (int k = 0; k < 2; k++) begin
      logic [CW-1:0] c;
      c = lookup_channel[k];
      lookup_nonempty[k] = 1'b0;
      lookup_tail[k] = '0;
      lookup_tail_eop[k] = 1'b0;
      lookup_tail_bytes[k] = '0;
      lookup_tail_error[k] = 1'b0;
      lookup_newest[k] = '0;
      lookup_heads[k] = '0;
      lookup_known[k] = 1'b1;
      if (32'(c) < CHANNELS) begin
        lookup_nonempty[k] = tail_stored[c];
        lookup_tail[k] = tail[c];
        lookup_tail_eop[k] = tail_eop[c];
        lookup_tail_bytes[k] = tail_bytes[c];
        lookup_tail_error[k] = tail_error[c];
        lookup_newest[k] = newest[c];
        lookup_heads[k] = heads_view[c];
        lookup_known[k] = known_view[c];
      end
    end
  end

  // Walk tail copies. Each walk's copy is loaded from the state after this cycle's updates, for the
  // channel that the walk has after this edge. Both candidate channels come from flops, the walk's
  // own and its waiting claim's, so the late take decision only picks one of two selected entries.
  logic [10:0] tail_after       [CHANNELS];
  logic        tail_eop_after   [CHANNELS];
  logic [4:0]  tail_bytes_after [CHANNELS];
  logic        tail_error_after [CHANNELS];

  typedef struct packed {
    logic        error;
    logic [4:0]  bytes;
    logic        eop;
    logic [10:0] address;
  } tail_entry_t;

  function automatic tail_entry_t tail_entry_of(input logic [CHANNELS-1:0] select);
    tail_entry_t entry;
    entry = '0;
    for (int c = 0; c < CHANNELS; c++) begin
      entry.address = entry.address | ({11{select[c]}} & tail_after[c]);
      entry.eop = entry.eop | (select[c] && tail_eop_after[c]);
      entry.bytes = entry.bytes | ({5{select[c]}} & tail_bytes_after[c]);
      entry.error = entry.error | (select[c] && tail_error_after[c]);
    end
    return entry;
  endfunction

  tail_entry_t own_tail     [2];
  tail_entry_t waiting_tail [2];

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      own_tail[k] = tail_entry_of(decode(walk_channel[k], 1'b1));
      waiting_tail[k] = tail_entry_of(decode(walk_waiting_channel[k], 1'b1));
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 2; k++)
      {walk_tail_error[k], walk_tail_bytes[k], walk_tail_eop[k], walk_tail[k]}
        <= walk_take[k] ? waiting_tail[k] : own_tail[k];
  end

  // A data read of a channel's tail (beat_tail); the walks of two lanes can read a newer packet of
  // a channel before an older one, so the tail can be freed while the channel still holds segments
  logic [1:0] tail_read;

  assign tail_read = beat_valid & beat_read & beat_tail;

  // Refill engines
  logic [1:0]            engine_active;
  logic [1:0]            engine_starting;
  logic [1:0]            engine_data;
  logic [1:0]            engine_waited;
  logic [1:0][CW-1:0]    engine_channel;
  logic [1:0][10:0]      engine_address;

  always_comb begin
    for (int e = 0; e < 2; e++) begin
      refill_read_valid[e] = engine_active[e] && !engine_data[e];
      refill_read_urgent[e] = engine_waited[e];
      refill_read_address[e] = engine_address[e];
    end
  end

  // Enqueue events seen from one channel
  function automatic logic [1:0] count_of(input logic a, input logic b);
    return {1'b0, a} + {1'b0, b};
  endfunction

  // Appends as decided again at the update, gathered from the channels for the checks
  logic [CHANNELS-1:0] append_lane0;
  logic [CHANNELS-1:0] append_lane1;
  logic [1:0]          append_applied;

  assign append_applied = {append_lane1 != '0, append_lane0 != '0};

  // SOPs on a running engine's channel, each of which writes a next_packet field. While the engine
  // runs, its channel holds a packet without a known head, so none of these SOPs becomes a head and
  // the count needs no append decision, which would bring the OR over every channel's appends.
  logic [1:0] next_packet_writes [2];

  always_comb begin
    for (int e = 0; e < 2; e++) begin
      next_packet_writes[e] = '0;
      for (int k = 0; k < 2; k++) begin
        if (enqueue_valid[k] && enqueue_sop[k] && (segment_channel[k] == engine_channel[e]))
          next_packet_writes[e] = next_packet_writes[e] + 2'd1;
      end
    end
  end

  // Claims, oldest request first; both lanes on one channel take the head and the second head
  logic [1:0]            claim_in_range;
  logic [1:0]            claim_released_ge1;
  logic [1:0]            claim_released_ge2;
  logic [1:0][1:0]       claim_heads;
  logic [1:0][10:0]      claim_first;
  logic [1:0][10:0]      claim_second;
  logic [1:0]            claim_known;
  logic                  claim_same;
  logic [1:0]            claim_engine;
  logic [1:0]            claim_takes_engine;

  // Claim view with a waiting refill result counted as the channel's newest head
  logic [1:0]            claim_result_hit;
  logic [1:0][1:0]       claim_view_heads;
  logic [1:0][10:0]      claim_view_first;
  logic [1:0][10:0]      claim_view_second;
  logic [1:0]            claim_engine_here;
  logic [1:0]            claim_need_engine;
  logic [1:0][1:0]       claim_appends;
  logic [1:0]            claim_writes;

  // Per-channel terms of the claim lookups
  logic [CHANNELS-1:0] released_ge1;
  logic [CHANNELS-1:0] released_ge2;
  logic [CHANNELS-1:0] released_ge3;
  logic [CHANNELS-1:0] channel_known;
  logic [CHANNELS-1:0] unknown_ge2;

  always_comb begin
    for (int n = 0; n < CHANNELS; n++) begin
      released_ge1[n] = unreleased[n] ? packets_ge2[n] : packets_ge1[n];
      released_ge2[n] = unreleased[n] ? packets_ge3[n] : packets_ge2[n];
      released_ge3[n] = unreleased[n] ? packets_ge4[n] : packets_ge3[n];
      channel_known[n] = known_of(heads[n], packets_ge1[n], packets_ge2[n], packets_ge3[n]);
      unknown_ge2[n] = (heads[n] == 2'd0) ? packets_ge2[n] : (heads[n] == 2'd1) ? packets_ge3[n] : packets_ge4[n];
    end
  end

  // Counts of an engine's channel from the registered state, after the held claims
  logic [1:0][CHANNELS-1:0] engine_select;
  logic [1:0][1:0]       look_heads;
  logic [1:0]            look_known;
  logic [1:0]            look_unknown_ge2;

  always_comb begin
    for (int e = 0; e < 2; e++) begin
      engine_select[e] = CHANNELS'(1) << engine_channel[e];
      look_heads[e] = '0;
      look_known[e] = 1'b0;
      look_unknown_ge2[e] = 1'b0;
      for (int n = 0; n < CHANNELS; n++) begin
        look_heads[e] = look_heads[e] | ({2{engine_select[e][n]}} & heads_now[n]);
        look_known[e] = look_known[e] | (engine_select[e][n] & channel_known[n]);
        look_unknown_ge2[e] = look_unknown_ge2[e] | (engine_select[e][n] & unknown_ge2[n]);
      end
    end
  end

  // An engine is free when idle or in the cycle of its link data, whatever its channel. The result of
  // that cycle still lands as a head and serves as the chain end of a later start, so a claim of
  // another channel can take the engine there at no loss. A claim that needs an engine then waits
  // only for the next link data of either engine, and the older lane head picks first.
  logic [1:0] engine_free;

  assign engine_free = ~engine_active | engine_data;

  // The registered state still counts the held claims, which are taken off after the select
  logic [1:0][1:0]       claim_held;

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      logic [CW-1:0] c;
      logic [1:0]    heads_registered;
      logic [10:0]   first_registered;
      logic [2:0]    released_registered;
      logic [1:0]    held_hit;
      logic          held_none;
      logic          held_one;
      logic          held_first_kept;
      logic [10:0]   result_head;
      logic          sop0;
      logic          sop1;
      logic          open_head;
      c = claim_channel[k];
      claim_in_range[k] = (32'(c) < CHANNELS);
      heads_registered = '0;
      first_registered = '0;
      released_registered = '0;
      claim_second[k] = '0;
      // AND-OR selects on the one-hot channel, which selects nothing out of range
      claim_known[k] = 1'b0;
      for (int n = 0; n < CHANNELS; n++) begin
        released_registered = released_registered
                              | ({3{claim_select[k][n]}} & {released_ge3[n], released_ge2[n], released_ge1[n]});
        heads_registered = heads_registered | ({2{claim_select[k][n]}} & claim_heads_copy[n]);
        first_registered = first_registered | ({11{claim_select[k][n]}} & head_first[n]);
        claim_second[k] = claim_second[k] | ({11{claim_select[k][n]}} & head_second[n]);
        claim_known[k] = claim_known[k] | (claim_select[k][n] & known_view[n]);
      end
      if (claim_select[k] == '0)
        claim_known[k] = 1'b1;

      // The held claims on this channel come from flops and are ready before the selects, so each
      // correction is one AND-OR. A second head is left only when no claim is held, and two held
      // claims leave no head. A held claim of the second head leaves the first in place.
      held_hit[0] = held_fire[0] && (held_channel[0] == c);
      held_hit[1] = held_fire[1] && (held_channel[1] == c);
      claim_held[k] = count_of(held_hit[0], held_hit[1]);
      held_none = (held_hit == 2'b00);
      held_one = (held_hit == 2'b01) || (held_hit == 2'b10);
      held_first_kept = held_none || ((held_hit & held_skip) != 2'b00);
      claim_heads[k] = ({2{held_none}} & heads_registered) | {1'b0, held_one && heads_registered[1]};
      claim_first[k] = held_first_kept ? first_registered : claim_second[k];
      claim_released_ge1[k] = (held_none && released_registered[0]) || (held_one && released_registered[1])
                              || ((held_hit == 2'b11) && released_registered[2]);
      claim_released_ge2[k] = (held_none && released_registered[1]) || (held_one && released_registered[2]);

      // A result registered at the last edge is written into the heads in this cycle's update, so the
      // claim can already take it. The result channels are flops, so the compare is ready early.
      claim_result_hit[k] = (result_valid[0] && (result_channel[0] == c)) || (result_valid[1] && (result_channel[1] == c));
      result_head = (result_valid[1] && (result_channel[1] == c)) ? result_address[1] : result_address[0];
      claim_view_heads[k] = claim_heads[k] + {1'b0, claim_result_hit[k]};
      claim_view_first[k] = (claim_heads[k] == 2'd0) ? result_head : claim_first[k];
      claim_view_second[k] = (claim_heads[k] == 2'd1) ? result_head : claim_second[k];

      // This cycle's appends on the claimed channel, by the rule of the channel update but from the
      // claim lookup, which keeps the OR of every channel's appends off the claim decision
      sop0 = enqueue_valid[0] && enqueue_sop[0] && (segment_channel[0] == c);
      sop1 = enqueue_valid[1] && enqueue_sop[1] && (segment_channel[1] == c);
      open_head = claim_known[k] && (claim_view_heads[k] != 2'd2);
      claim_appends[k][0] = sop0 && open_head;
      claim_appends[k][1] = sop1 && (claim_appends[k][0] ? (claim_view_heads[k] == 2'd0) : (!sop0 && open_head));
      claim_writes[k] = (sop0 && !claim_appends[k][0]) || (sop1 && !claim_appends[k][1]);

      // A claim needs an engine of its own only when it leaves a head to look up and no engine runs on
      // its channel; a running engine goes on for the claims of its channel
      claim_engine_here[k] = (engine_active[0] && (engine_channel[0] == c)) || (engine_active[1] && (engine_channel[1] == c));
      claim_need_engine[k] = (!claim_known[k] || claim_writes[k]) && !claim_engine_here[k];
    end
  end

  // Claims for one order of the lanes; both orders are decided in parallel and the registered
  // stamp order picks one. The head goes out whether or not the claim fires, so the request lane
  // loads it without waiting for the decision; it is used only with a fired claim.
  typedef struct packed {
    logic [1:0]       fire;
    logic [1:0]       empty;
    logic [1:0][10:0] head;
    logic [1:0]       engine;
    logic [1:0]       takes_engine;
  } claim_t;

  // A skipped claim (claim_skip) comes from a lane whose head request is newer than the other lane's
  // queued request for the same channel. It may take the second head only, which leaves the first
  // for that older request, and the other lane then always goes first.
  function automatic claim_t claim_decide(input logic lane1_first, input logic same);
    claim_t     result;
    logic       first_lane;
    logic       second_lane;
    logic [1:0] free;
    logic [1:0] left;
    first_lane = lane1_first;
    second_lane = !lane1_first;
    free = engine_free;
    result = '0;
    result.head[first_lane] = claim_view_first[first_lane];
    result.head[second_lane] = (same || claim_skip[second_lane]) ? claim_view_second[second_lane] : claim_view_first[second_lane];

    if (claim_valid[first_lane]) begin
      if (!claim_in_range[first_lane] || !claim_released_ge1[first_lane]) begin
        result.empty[first_lane] = 1'b1;
      end else if (claim_view_heads[first_lane] != 2'd0) begin
        if (!claim_need_engine[first_lane]) begin
          result.fire[first_lane] = 1'b1;
        end else if (free != 2'b00) begin
          result.fire[first_lane] = 1'b1;
          result.takes_engine[first_lane] = 1'b1;
          result.engine[first_lane] = free[0] ? 1'b0 : 1'b1;
        end
      end
    end

    if (claim_valid[second_lane] && same) begin
      if (result.fire[first_lane]) begin
        if (!claim_released_ge2[second_lane]) begin
          result.empty[second_lane] = 1'b1;
        end else if (claim_view_heads[second_lane] == 2'd2) begin
          result.fire[second_lane] = 1'b1;
        end
      end else if (result.empty[first_lane]) begin
        result.empty[second_lane] = 1'b1;
      end
    end else if (claim_valid[second_lane] || claim_skip[second_lane]) begin
      left = free;
      if (result.takes_engine[first_lane])
        left[result.engine[first_lane]] = 1'b0;
      if (claim_skip[second_lane]) begin
        // Nothing while the other lane's older head names the same channel
        if (!(claim_valid[first_lane] && (claim_channel[first_lane] == claim_channel[second_lane]))) begin
          if (!claim_in_range[second_lane] || !claim_released_ge2[second_lane]) begin
            result.empty[second_lane] = 1'b1;
          end else if (claim_view_heads[second_lane] == 2'd2) begin
            if (!claim_need_engine[second_lane]) begin
              result.fire[second_lane] = 1'b1;
            end else if (left != 2'b00) begin
              result.fire[second_lane] = 1'b1;
              result.takes_engine[second_lane] = 1'b1;
              result.engine[second_lane] = left[0] ? 1'b0 : 1'b1;
            end
          end else if ((claim_view_heads[second_lane] == 2'd1) && !claim_known[second_lane] && !claim_engine_here[second_lane]) begin
            // Its channel was left with one head and no engine, which only a claim of that head would
            // start. The skipped claim starts the lookup itself, from the known head, and waits for it.
            if (left != 2'b00) begin
              result.takes_engine[second_lane] = 1'b1;
              result.engine[second_lane] = left[0] ? 1'b0 : 1'b1;
            end
          end
        end
      end else if (!claim_in_range[second_lane] || !claim_released_ge1[second_lane]) begin
        result.empty[second_lane] = 1'b1;
      end else if (claim_view_heads[second_lane] != 2'd0) begin
        if (!claim_need_engine[second_lane]) begin
          result.fire[second_lane] = 1'b1;
        end else if (left != 2'b00) begin
          result.fire[second_lane] = 1'b1;
          result.takes_engine[second_lane] = 1'b1;
          result.engine[second_lane] = left[0] ? 1'b0 : 1'b1;
        end
      end
    end
    return result;
  endfunction

  claim_t claim_lane0_order;
  claim_t claim_lane1_order;
  claim_t claim_result;

  always_comb begin
    claim_same = claim_valid[0] && claim_valid[1] && claim_in_range[0] && claim_in_range[1]
                 && (claim_channel[0] == claim_channel[1]);
    claim_lane0_order = claim_decide(1'b0, claim_same);
    claim_lane1_order = claim_decide(1'b1, claim_same);
    claim_result = claim_lane1_first ? claim_lane1_order : claim_lane0_order;
    claim_fire = claim_result.fire;
    claim_empty = claim_result.empty;
    claim_head = claim_result.head;
    claim_engine = claim_result.engine;
    claim_takes_engine = claim_result.takes_engine;
  end

  // Refill engine start. A claim that leaves an unclaimed packet without a known head, on a channel
  // with no engine, takes its engine at the claim's edge with the channel and the chain end, which
  // come from the claim lookup and this cycle's SOPs only.
  logic [1:0]                start_valid;
  logic [1:0][CW-1:0]        start_channel;
  logic [1:0][10:0]          start_address;

  always_comb begin
    start_valid = '0;
    start_channel = '0;
    start_address = '0;
    for (int k = 0; k < 2; k++) begin
      logic [10:0] chain_end;

      // The newest known head after the claims, or the younger claimed head when none is left
      if (claim_appends[k][1])
        chain_end = enqueue_address[1];
      else if (claim_appends[k][0])
        chain_end = enqueue_address[0];
      else if (claim_view_heads[k] == 2'd2)
        chain_end = claim_view_second[k];
      else
        chain_end = claim_view_first[k];

      if (claim_takes_engine[k]) begin
        start_valid[claim_engine[k]] = 1'b1;
        start_channel[claim_engine[k]] = claim_channel[k];
        start_address[claim_engine[k]] = chain_end;
      end
    end
  end

  // Claims of this cycle on each engine's channel
  logic [1:0][1:0] engine_claims;
  logic [1:0]      engine_continue;

  always_comb begin
    for (int e = 0; e < 2; e++) begin
      logic [1:0] hit;
      for (int k = 0; k < 2; k++)
        hit[k] = claim_fire[k] && (claim_channel[k] == engine_channel[e]);
      engine_claims[e] = count_of(hit[0], hit[1]);
    end
  end

  // In the cycle of its link data the engine sees its channel with every earlier result written, so
  // the registered heads less the held claims and this cycle's claims are the known heads besides the
  // result. It reads on while they are none and a packet is left to look up after the result; the
  // late claims only pick the last gate.
  always_comb begin
    for (int e = 0; e < 2; e++) begin
      logic more;
      more = look_unknown_ge2[e] || (next_packet_writes[e] != 2'd0);
      engine_continue[e] = more
                           && ((look_heads[e] == 2'd0)
                               || ((look_heads[e] == 2'd1) && (engine_claims[e] != 2'd0))
                               || ((look_heads[e] == 2'd2) && (engine_claims[e] == 2'd2)));
    end
  end

  // Refill engines: read the chain end's next_packet field, pass it on as a head, repeat while needed.
  // The first read goes out in the engine's first cycle.
  always_ff @(posedge clk) begin
    for (int e = 0; e < 2; e++) begin
      if (reset) begin
        engine_active[e] <= 1'b0;
        engine_starting[e] <= 1'b0;
        engine_data[e] <= 1'b0;
        engine_waited[e] <= 1'b0;
      end else if (start_valid[e]) begin
        engine_active[e] <= 1'b1;
        engine_starting[e] <= 1'b1;
        engine_data[e] <= 1'b0;
        engine_waited[e] <= 1'b0;
      end else begin
        engine_starting[e] <= 1'b0;
        if (engine_active[e] && !engine_data[e]) begin
          engine_data[e] <= refill_read_grant[e];
          engine_waited[e] <= !refill_read_grant[e];
        end else if (engine_active[e] && engine_data[e]) begin
          engine_data[e] <= 1'b0;
          engine_waited[e] <= 1'b0;
          engine_active[e] <= engine_continue[e];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < 2; e++) begin
      if (start_valid[e]) begin
        engine_channel[e] <= start_channel[e];
        engine_address[e] <= start_address[e];
      end else if (engine_active[e] && engine_data[e]) begin
        engine_address[e] <= refill_read_data[e];
      end
    end
  end

  // Results for the next update. The engine's own next read still takes the link data directly. The
  // channels with a waiting result are registered one-hot as well, so that each channel's head rule
  // starts from its own flop rather than from a decoder.
  always_ff @(posedge clk) begin
    if (reset) begin
      result_valid <= '0;
      result_pending <= '0;
    end else begin
      for (int e = 0; e < 2; e++)
        result_valid[e] <= engine_active[e] && engine_data[e];
      result_pending <= decode(engine_channel[0], engine_active[0] && engine_data[0])
                        | decode(engine_channel[1], engine_active[1] && engine_data[1]);
    end
  end

  always_ff @(posedge clk) begin
    result_channel <= engine_channel;
    result_address <= refill_read_data;
  end

  // Notification picks, round-robin from the pointer; both may name one channel
  logic [CHANNELS-1:0] pending_any;
  logic [CHANNELS-1:0] pending_two;
  logic [CW-1:0]       pointer;
  logic                pick_first_valid;
  logic [CW-1:0]       pick_first;
  logic                pick_second_valid;
  logic [CW-1:0]       pick_second;
  logic [CHANNELS-1:0] first_onehot;
  logic [CHANNELS-1:0] second_onehot;
  logic [CHANNELS-1:0] from_pointer;

  // Lowest set bit, the upper part first
  function automatic logic [CHANNELS-1:0] first_of(input logic [CHANNELS-1:0] bits, input logic [CHANNELS-1:0] upper);
    logic [CHANNELS-1:0] search;
    search = ((bits & upper) != '0) ? (bits & upper) : bits;
    return search & (~search + 1'b1);
  endfunction

  function automatic logic [CW-1:0] encode(input logic [CHANNELS-1:0] onehot);
    encode = '0;
    for (int c = 0; c < CHANNELS; c++) begin
      if (onehot[c])
        encode = encode | CW'(c);
    end
  endfunction

  // Channels at or above the pointer, registered as a mask. The binary pointer and the picks made
  // from it are kept for the checks only.
  logic [CHANNELS-1:0] upper;
  logic [CHANNELS-1:0] upper_next;

  always_comb begin
    logic [CHANNELS-1:0] at;
    logic                seen;
    at = '0;
    at[pointer] = 1'b1;
    seen = 1'b0;
    for (int c = 0; c < CHANNELS; c++) begin
      seen = seen || at[c];
      from_pointer[c] = seen;
    end
  end

  // Every channel offers one notification token, or two when two are waiting. Exclusive prefixes
  // over the channels in round-robin order count the tokens before each position (some, at least
  // two) in log2 steps, so that each channel finds its own picks without a global select.
  localparam int WIDE = 2 * CHANNELS;

  function automatic logic [1:0][WIDE-1:0] prefix(input logic [WIDE-1:0] any_bits, input logic [WIDE-1:0] two_bits);
    logic [WIDE-1:0] one;
    logic [WIDE-1:0] two;
    logic [WIDE-1:0] one_next;
    logic [WIDE-1:0] two_next;
    one = any_bits;
    two = two_bits;
    for (int step = 1; step < WIDE; step = step * 2) begin
      for (int i = 0; i < WIDE; i++) begin
        if (i >= step) begin
          one_next[i] = one[i] || one[i-step];
          two_next[i] = two[i] || two[i-step] || (one[i] && one[i-step]);
        end else begin
          one_next[i] = one[i];
          two_next[i] = two[i];
        end
      end
      one = one_next;
      two = two_next;
    end
    return {two[WIDE-2:0], 1'b0, one[WIDE-2:0], 1'b0};
  endfunction

  logic [CHANNELS-1:0] reference_first;
  logic [CHANNELS-1:0] reference_second;

  logic [1:0][WIDE-1:0] seen;

  always_comb begin
    logic [WIDE-1:0]      order;
    logic [WIDE-1:0]      order_two;
    logic [WIDE-1:0]      first_wide;
    logic [WIDE-1:0]      second_wide;
    logic [CHANNELS-1:0]  rest;
    logic [CHANNELS-1:0]  after_first;
    logic                 passed;
    for (int c = 0; c < CHANNELS; c++) begin
      pending_any[c] = (pending[c] != 8'd0);
      pending_two[c] = (pending[c][7:1] != 7'd0);
    end

    // Channels from the pointer up, then those below it
    order = {pending_any & ~upper, pending_any & upper};
    order_two = {pending_two & ~upper, pending_two & upper};
    seen = prefix(order, order_two);
    first_wide = order & ~seen[0];
    second_wide = (order_two & ~seen[0]) | (order & seen[0] & ~seen[1]);
    first_onehot = first_wide[CHANNELS-1:0] | first_wide[WIDE-1:CHANNELS];
    second_onehot = second_wide[CHANNELS-1:0] | second_wide[WIDE-1:CHANNELS];
    pick_first_valid = (first_onehot != '0);
    pick_second_valid = (second_onehot != '0);
    pick_first = encode(first_onehot);
    pick_second = encode(second_onehot);

    // Reference picks from the pointer, for the checks
    reference_first = first_of(pending_any, from_pointer);
    passed = 1'b0;
    for (int c = 0; c < CHANNELS; c++) begin
      after_first[c] = passed;
      passed = passed || reference_first[c];
    end
    rest = pending_any & ~reference_first;
    if ((reference_first & pending_two) != '0)
      reference_second = reference_first;
    else
      reference_second = first_of(rest, after_first);
  end

  // The pointer moves past the last pick, to channel 0 after the last channel. The positions after
  // the last pick in round-robin order come straight from the prefixes that made the picks. The mask
  // is made for a last pick of each kind, and the second pick's valid, which comes last out of the
  // prefixes, only chooses between them at the last gate.
  logic [1:0][CHANNELS-1:0] upper_after;

  always_comb begin
    for (int j = 0; j < 2; j++) begin
      for (int c = 0; c < CHANNELS; c++)
        upper_after[j][c] = seen[j][CHANNELS] ? (!seen[j][CHANNELS-1] || seen[j][c]) : seen[j][CHANNELS+c];
    end
    upper_next = pick_second_valid ? upper_after[1] : upper_after[0];
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      sch_pkt0_valid <= 1'b0;
      sch_pkt1_valid <= 1'b0;
      pointer <= '0;
      upper <= '1;
    end else begin
      sch_pkt0_valid <= pick_first_valid;
      sch_pkt1_valid <= pick_second_valid;
      if (pick_second_valid)
        pointer <= (32'(pick_second) == CHANNELS - 1) ? '0 : pick_second + CW'(1);
      else if (pick_first_valid)
        pointer <= (32'(pick_first) == CHANNELS - 1) ? '0 : pick_first + CW'(1);
      if (pick_first_valid)
        upper <= upper_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset) begin
      if (pending_any != '0)
        assert (upper == from_pointer) else $error("notification mask differs from the pointer");
      assert ((first_onehot == reference_first) && (second_onehot == reference_second))
        else $error("notification picks differ from the round-robin order");
    end
  end

  always_ff @(posedge clk) begin
    sch_pkt0_channel <= pick_first;
    sch_pkt1_channel <= pick_second;
  end

  // Global flag for early release: some complete packet is unclaimed
  always_ff @(posedge clk) begin
    if (reset)
      complete_any <= 1'b0;
    else
      complete_any <= (complete != '0);
  end

  logic [CHANNELS-1:0] hit_lane0;
  logic [CHANNELS-1:0] hit_lane1;
  logic [CHANNELS-1:0] hit_read0;
  logic [CHANNELS-1:0] hit_read1;
  logic [CHANNELS-1:0] hit_claim0;
  logic [CHANNELS-1:0] hit_claim1;
  logic [CHANNELS-1:0] hit_notify0;
  logic [CHANNELS-1:0] hit_notify1;
  logic [CHANNELS-1:0] hit_refill0;
  logic [CHANNELS-1:0] hit_refill1;

  assign hit_lane0 = segment_select[0];
  assign hit_lane1 = segment_select[1];
  assign hit_read0 = decode(beat_channel[0], beat_valid[0] && beat_read[0]);
  assign hit_read1 = decode(beat_channel[1], beat_valid[1] && beat_read[1]);
  always_comb begin
    for (int c = 0; c < CHANNELS; c++) begin
      hit_claim0[c] = held_fire_group[0][c/8] && held_select[0][c];
      hit_claim1[c] = held_fire_group[1][c/8] && held_select[1][c];
    end
  end
  assign hit_notify0 = first_onehot;
  assign hit_notify1 = second_onehot;
  assign hit_refill0 = decode(result_channel[0], result_valid[0]);
  assign hit_refill1 = decode(result_channel[1], result_valid[1]);

  // Values a channel can append this cycle, in list order: a refill result, lane 0's segment, lane 1's.
  // A result that completes the known heads lets an SOP of the same update become the head after it.
  logic [10:0] refill_value [CHANNELS];

  // First cycle after reset, for the checks
  logic reset_last;

  always_ff @(posedge clk)
    reset_last <= reset;

  // Per-channel update
  for (genvar c = 0; c < CHANNELS; c++) begin : gen_channel
    logic        stored0;
    logic        stored1;
    logic        cut0;
    logic        cut1;
    logic        append0;
    logic        append1;
    logic        refill;
    logic [1:0]  reads;
    logic [1:0]  claims;
    logic        skipped;
    logic [1:0]  notified;

    logic [10:0] appended;
    logic [1:0]  added;
    logic [2:0]  heads_next;
    logic        tail_eop_next;
    logic        tail_error_next;
    logic        open_next;
    logic        early_next;
    logic        early_current;
    logic        early_now;
    logic [1:0]  released;

    assign stored0 = enqueue_valid[0] && hit_lane0[c];
    assign stored1 = enqueue_valid[1] && hit_lane1[c];
    assign cut0 = truncate[0] && hit_lane0[c];
    assign cut1 = truncate[1] && hit_lane1[c];
    // An SOP becomes a head while every unclaimed packet's head is known and fewer than two heads
    // are kept, as seen after the held claims and a waiting refill result; lane 1 sees lane 0's SOP.
    // A claim takes a head and its packet together, so the known flag is the same before and after it.
    assign append0 = stored0 && enqueue_sop[0] && known_view[c] && (heads_view[c] != 2'd2);
    assign append1 = stored1 && enqueue_sop[1]
                     && (append0 ? (heads_view[c] == 2'd0)
                                 : (!(stored0 && enqueue_sop[0]) && known_view[c] && (heads_view[c] != 2'd2)));
    assign append_lane0[c] = append0;
    assign append_lane1[c] = append1;
    assign refill = result_pending[c];
    assign reads = count_of(hit_read0[c], hit_read1[c]);
    assign claims = count_of(hit_claim0[c], hit_claim1[c]);
    assign skipped = (held_skip_group[0][c/8] && held_select[0][c]) || (held_skip_group[1][c/8] && held_select[1][c]);
    assign notified = count_of(hit_notify0[c], hit_notify1[c]);

    // Counts: the reads and notifications are taken first, and the late enqueue results pick one of
    // the precomputed sums through an AND-OR select
    logic [11:0] count_read;
    logic [11:0] count_next;
    logic [11:0] packets_next;
    logic [7:0]  pending_next;
    logic        sop0;
    logic        sop1;

    assign count_read = count[c] - {10'd0, reads};
    assign count_next = ({12{!stored0 && !stored1}} & count_read)
                      | ({12{stored0 != stored1}} & (count_read + 12'd1))
                      | ({12{stored0 && stored1}} & (count_read + 12'd2));

    assign sop0 = stored0 && enqueue_sop[0];
    assign sop1 = stored1 && enqueue_sop[1];

    // The held claims come from flops and are taken off first. The late SOPs then pick one of three
    // sums, and the flags for each are read off the registered count by constant compares.
    logic [11:0] packets_base;

    assign packets_base = packets[c] - {10'd0, claims};
    assign packets_next = ({12{!sop0 && !sop1}} & packets_base)
                        | ({12{sop0 != sop1}} & (packets_base + 12'd1))
                        | ({12{sop0 && sop1}} & (packets_base + 12'd2));

    function automatic logic [3:0] at_least(input logic [11:0] value);
      return {value[11:2] != 10'd0, (value[11:2] != 10'd0) || (value == 12'd3), value[11:1] != 11'd0, value != 12'd0};
    endfunction

    // Flags of the base count plus zero, one and two SOPs: at_least(base + s)[n-1] is packets >= n + claims - s
    logic [8:0] packets_at_least;
    logic [5:0] base_at_least;
    logic [3:0] flags_next;

    always_comb begin
      for (int n = 0; n < 9; n++)
        packets_at_least[n] = (packets[c] >= 12'(n));
      // base_at_least[j] is base >= j - 1
      for (int j = 0; j < 6; j++)
        base_at_least[j] = (j == 0) ? 1'b1 : packets_at_least[j - 1 + 32'(claims)];
    end

    assign flags_next = ({4{!sop0 && !sop1}} & base_at_least[5:2])
                      | ({4{sop0 != sop1}} & base_at_least[4:1])
                      | ({4{sop0 && sop1}} & base_at_least[3:0]);

    always_ff @(posedge clk) begin
      if (reset)
        {packets_ge4[c], packets_ge3[c], packets_ge2[c], packets_ge1[c]} <= 4'd0;
      else
        {packets_ge4[c], packets_ge3[c], packets_ge2[c], packets_ge1[c]} <= flags_next;
    end

    // Releases reach the notification count one edge late, which keeps the late enqueue results
    // off the count's adder. The notification leaves one cycle later, inside the six-cycle limit.
    logic [1:0]  released_held;

    always_ff @(posedge clk) begin
      if (reset)
        released_held <= 2'd0;
      else
        released_held <= released;
    end

    // The late picks select one of three sums
    logic [7:0] pending_base;

    assign pending_base = pending[c] + {6'd0, released_held};
    assign pending_next = ({8{notified == 2'd0}} & pending_base)
                        | ({8{notified == 2'd1}} & (pending_base - 8'd1))
                        | ({8{notified == 2'd2}} & (pending_base - 8'd2));

    // Heads: the list is the known heads, then this cycle's appends, less the claims from the front
    logic [10:0] appended_second;

    assign refill_value[c] = hit_refill0[c] ? result_address[0] : result_address[1];
    assign appended = refill ? refill_value[c] : append0 ? enqueue_address[0] : enqueue_address[1];
    assign appended_second = (refill && append0) ? enqueue_address[0] : enqueue_address[1];
    assign added = {1'b0, refill} + {1'b0, append0} + {1'b0, append1};

    // Both heads are worked out for zero, one and two held claims from the registered state
    logic [2:0][10:0] first_by_claims;
    logic [2:0][10:0] second_by_claims;
    logic [2:0][2:0]  heads_by_claims;
    logic [10:0]      first_next;
    logic [10:0]      second_next;

    always_comb begin
      for (int k = 0; k < 3; k++) begin
        heads_by_claims[k] = {1'b0, heads[c]} + {1'b0, added} - 3'(k);
        // Keep the first head, take the second, or take the first appended value
        if (k < 32'(heads[c]))
          first_by_claims[k] = (k == 0) ? head_first[c] : head_second[c];
        else
          first_by_claims[k] = appended;
        // Keep the second head, take the first appended value, or take the second
        if (k + 1 < 32'(heads[c]))
          second_by_claims[k] = head_second[c];
        else if (k + 1 == 32'(heads[c]))
          second_by_claims[k] = appended;
        else
          second_by_claims[k] = appended_second;
      end
      heads_next = ({3{claims == 2'd0}} & heads_by_claims[0]) | ({3{claims == 2'd1}} & heads_by_claims[1])
                 | ({3{claims == 2'd2}} & heads_by_claims[2]);
      // A claim of the second head keeps the first; both heads are valid then
      first_next = ({11{(claims == 2'd0) || skipped}} & first_by_claims[0]) | ({11{(claims == 2'd1) && !skipped}} & first_by_claims[1])
                 | ({11{claims == 2'd2}} & first_by_claims[2]);
      second_next = ({11{claims == 2'd0}} & second_by_claims[0]) | ({11{claims == 2'd1}} & second_by_claims[1])
                  | ({11{claims == 2'd2}} & second_by_claims[2]);
    end

    // Tail metadata, lane 0 then lane 1; a truncation marks the tail as it stands before the lane
    always_comb begin
      tail_eop_next = tail_eop[c];
      tail_error_next = tail_error[c];
      if (cut0) begin
        tail_eop_next = 1'b1;
        tail_error_next = 1'b1;
      end
      if (stored0) begin
        tail_eop_next = enqueue_eop[0];
        tail_error_next = enqueue_error[0];
      end
      if (cut1) begin
        tail_eop_next = 1'b1;
        tail_error_next = 1'b1;
      end
      if (stored1) begin
        tail_eop_next = enqueue_eop[1];
        tail_error_next = enqueue_error[1];
      end
    end

    // Release: EOP stored, truncation, or early release of the open packet
    always_comb begin
      logic [1:0] count_released;
      early_current = early[c];
      count_released = 2'd0;
      if (cut0) begin
        count_released = count_released + {1'b0, !early_current};
        early_current = 1'b0;
      end
      if (stored0 && enqueue_sop[0])
        early_current = 1'b0;
      if (stored0 && enqueue_eop[0]) begin
        count_released = count_released + {1'b0, !early_current};
        early_current = 1'b0;
      end
      if (cut1) begin
        count_released = count_released + {1'b0, !early_current};
        early_current = 1'b0;
      end
      if (stored1 && enqueue_sop[1])
        early_current = 1'b0;
      if (stored1 && enqueue_eop[1]) begin
        count_released = count_released + {1'b0, !early_current};
        early_current = 1'b0;
      end
      if (stored1)
        open_next = !enqueue_eop[1];
      else if (cut1)
        open_next = 1'b0;
      else if (stored0)
        open_next = !enqueue_eop[0];
      else if (cut0)
        open_next = 1'b0;
      else
        open_next = channel_open[c];
      early_now = open_next && !early_current && xoff[c] && ((count[c] >= cap) || !complete_any);
      early_next = open_next && (early_current || early_now);
      released = count_released + {1'b0, early_now};
    end

    // Claim lookup copies for the next cycle. The head count copy resets to three, so that synthesis
    // keeps it apart from the head register; no claim is valid in the first cycle after reset, and
    // every packet count flag is low in it.
    always_ff @(posedge clk) begin
      if (reset) begin
        unreleased[c] <= 1'b0;
        claim_heads_copy[c] <= 2'd3;
      end else begin
        unreleased[c] <= open_next && !early_next;
        claim_heads_copy[c] <= heads_next[1:0];
      end
    end

    always_ff @(posedge clk) begin
      if (reset) begin
        count[c] <= 12'd0;
        heads[c] <= 2'd0;
        packets[c] <= 12'd0;
        early[c] <= 1'b0;
        pending[c] <= 8'd0;
        tail_stored[c] <= 1'b0;
      end else begin
        count[c] <= count_next;
        heads[c] <= heads_next[1:0];
        packets[c] <= packets_next;
        early[c] <= early_next;
        pending[c] <= pending_next;
        if (stored0 || stored1)
          tail_stored[c] <= 1'b1;
        else if ((tail_read[0] && hit_read0[c]) || (tail_read[1] && hit_read1[c]))
          tail_stored[c] <= 1'b0;
      end
    end

    always_comb begin
      tail_after[c] = tail[c];
      tail_bytes_after[c] = tail_bytes[c];
      if (stored0 || stored1) begin
        tail_after[c] = stored1 ? enqueue_address[1] : enqueue_address[0];
        tail_bytes_after[c] = stored1 ? enqueue_bytes[1] : enqueue_bytes[0];
      end
      tail_eop_after[c] = tail_eop_next;
      tail_error_after[c] = tail_error_next;
    end

    always_ff @(posedge clk) begin
      tail[c] <= tail_after[c];
      tail_bytes[c] <= tail_bytes_after[c];
      tail_eop[c] <= tail_eop_next;
      tail_error[c] <= tail_error_next;
      if ((stored0 && enqueue_sop[0]) || (stored1 && enqueue_sop[1]))
        newest[c] <= (stored1 && enqueue_sop[1]) ? enqueue_address[1] : enqueue_address[0];
      if ((claims != 2'd0) || (added != 2'd0)) begin
        head_first[c] <= first_next;
        head_second[c] <= second_next;
      end
    end

    // Checks
    always_ff @(posedge clk) begin
      if (!reset) begin
        assert (heads_next <= 3'd2) else $error("channel %0d: more than two heads", c);
        assert ({1'b0, count[c]} + {11'd0, stored0} + {11'd0, stored1} >= {11'd0, reads})
          else $error("channel %0d: segment count below zero", c);
        assert ({1'b0, packets[c]} + 13'd2 >= {11'd0, claims}) else $error("channel %0d: packet count below zero", c);
        assert ({packets_ge4[c], packets_ge3[c], packets_ge2[c], packets_ge1[c]} == at_least(packets[c]))
          else $error("channel %0d: packet count flags differ from the count", c);
        assert ({1'b0, pending[c]} + {7'd0, released_held} <= 9'd255) else $error("channel %0d: notification count overflow", c);
        assert ({1'b0, pending[c]} + {7'd0, released_held} >= {7'd0, notified}) else $error("channel %0d: notification without a release", c);
        assert ((hit_claim0[c] == (held_fire[0] && held_select[0][c])) && (hit_claim1[c] == (held_fire[1] && held_select[1][c])))
          else $error("channel %0d: group copy of a held claim differs from the held claim", c);
        assert (unreleased[c] == (channel_open[c] && !early[c])) else $error("channel %0d: release flag differs from the framing state", c);
        if (!reset_last)
          assert (claim_heads_copy[c] == heads[c]) else $error("channel %0d: head count copy differs from the register", c);
        if (skipped)
          assert ((claims == 2'd1) && (heads[c] == 2'd2)) else $error("channel %0d: second head claimed without both heads", c);
        assert (!(refill && (heads[c] == 2'd2))) else $error("channel %0d: refill result with both heads valid", c);
        assert (!(hit_refill0[c] && hit_refill1[c])) else $error("channel %0d: two refill results", c);
        assert (refill == (hit_refill0[c] || hit_refill1[c])) else $error("channel %0d: refill flag differs from the results", c);
        if (claims != 2'd0)
          assert ({1'b0, heads[c]} >= {1'b0, claims}) else $error("channel %0d: claim without a head", c);
        if (!((engine_active[0] && (32'(engine_channel[0]) == c)) || (engine_active[1] && (32'(engine_channel[1]) == c))))
          assert (!((heads_view[c] == 2'd0) && !known_view[c])) else $error("channel %0d: unknown head with no refill", c);
      end
    end
  end

  // Checks
  logic [1:0][CW-1:0]       walk_channel_held;
  logic [1:0][2:0]          engine_wait;

  // A refill read of a claimed packet's next_packet field must launch before that packet can be read,
  // freed and linked again. Its walk frees it at the fourth edge after the request at the earliest,
  // which leaves the read 4 cycles of waiting for its link bank; we hold it to 3.
  always_ff @(posedge clk) begin
    for (int e = 0; e < 2; e++) begin
      if (reset || !refill_read_valid[e] || refill_read_grant[e])
        engine_wait[e] <= 3'd0;
      else if (engine_wait[e] != 3'd7)
        engine_wait[e] <= engine_wait[e] + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 2; k++)
      walk_channel_held[k] <= walk_take[k] ? walk_waiting_channel[k] : walk_channel[k];
  end

  always_ff @(posedge clk) begin
    if (!reset) begin
      for (int k = 0; k < 2; k++) begin
        for (int c = 0; c < CHANNELS; c++) begin
          if (32'(walk_channel_held[k]) == c)
            assert ((walk_tail[k] == tail[c]) && (walk_tail_eop[k] == tail_eop[c])
                    && (walk_tail_bytes[k] == tail_bytes[c]) && (walk_tail_error[k] == tail_error[c]))
              else $error("walk %0d: tail copy differs from channel %0d", k, c);
        end
        if (claim_valid[k] && claim_in_range[k]) begin
          assert (claim_heads[k] == heads_now[claim_channel[k]])
            else $error("lane %0d: claim sees other heads than the update", k);
          assert (claim_view_heads[k] == heads_view[claim_channel[k]])
            else $error("lane %0d: claim counts other heads than the write-lane lookups", k);
          assert (claim_held[k] == held_claims[claim_channel[k]])
            else $error("lane %0d: held claims differ from the update's", k);
          assert (claim_held[k] <= heads[claim_channel[k]]) else $error("lane %0d: more claims held than heads", k);
        end
        // The appends seen by a claim decide whether it takes an engine, so they are checked for the
        // claims that fire on a channel without a running engine
        if (claim_fire[k] && !claim_engine_here[k])
          for (int j = 0; j < 2; j++)
            assert (claim_appends[k][j] == (append_applied[j] && (segment_channel[j] == claim_channel[k])))
              else $error("lane %0d: appends seen by the claim differ from the update's", k);
        if (claim_skip[k])
          assert (!claim_valid[k] && claim_valid[1-k] && (claim_lane1_first == (k == 0)))
            else $error("lane %0d: skipped claim without an older claim on the other lane", k);
        if (enqueue_valid[k] && enqueue_append[k])
          assert (append_applied[k]) else $error("lane %0d: head taken at the lookup but not at the update", k);
      end
      for (int e = 0; e < 2; e++) begin
        if (start_valid[e])
          assert (!engine_active[e] || engine_data[e]) else $error("refill engine %0d started before its link data", e);
        if (engine_starting[e]) begin
          assert ((look_heads[e] != 2'd2) && !look_known[e])
            else $error("refill engine %0d started with every head known", e);
          assert (!result_pending[engine_channel[e]]) else $error("refill engine %0d started behind a waiting result", e);
        end
        if (engine_active[e])
          for (int k = 0; k < 2; k++)
            assert (!(append_applied[k] && (segment_channel[k] == engine_channel[e])))
              else $error("refill engine %0d: SOP of lane %0d became a head on the engine's channel", e, k);
        assert (engine_wait[e] <= 3'd3) else $error("refill read %0d waited more than 3 cycles for its link bank", e);
      end
      assert (!(engine_active[0] && engine_active[1] && (engine_channel[0] == engine_channel[1])))
        else $error("two refill engines on one channel");
    end
  end

endmodule
