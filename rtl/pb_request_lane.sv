// Request lane: a 2-entry request queue in front of the claim, and a 3-entry queue of claimed packets
// (or empty replies) that the walk takes from. Every claim is registered in that queue before its walk
// starts. Ready is given while the lane has room for one more request and its claim. A claim that
// waits lets a second request queue up behind it, so the lane shows that request to the other lane,
// which must not claim past it.
module pb_request_lane #(
  parameter  int CHANNELS = 64,
  localparam int CW = $clog2(CHANNELS)
) (
  input  logic          clk,
  input  logic          reset,

  input  logic          request_valid,
  input  logic [CW-1:0] request_channel,
  output logic          request_ready,
  input  logic [4:0]    stamp,

  output logic          claim_valid,
  output logic [CW-1:0] claim_channel,
  output logic [CHANNELS-1:0] claim_select,
  output logic [4:0]    claim_stamp,
  output logic [4:0]    claim_stamp_next,
  output logic          second_valid,
  output logic [CW-1:0] second_channel,
  output logic [4:0]    second_stamp,
  output logic [4:0]    second_stamp_next,
  input  logic          claim_fire,
  input  logic          claim_empty,
  input  logic [10:0]   claim_head,

  output logic          waiting_valid,
  output logic          waiting_empty,
  output logic [CW-1:0] waiting_channel,
  output logic [10:0]   waiting_head,
  input  logic          take_waiting
);

  localparam int PACKETS = 3;

  logic [1:0]           request_count;
  logic [1:0][CW-1:0]   request_channels;
  logic [1:0][4:0]      request_stamps;
  logic                 accept;
  logic                 claimed;

  logic [1:0]                   packet_count;
  logic [PACKETS-1:0]           packet_empty;
  logic [PACKETS-1:0][CW-1:0]   packet_channel;
  logic [PACKETS-1:0][10:0]     packet_head;
  logic [1:0]                   request_count_next;
  logic [1:0]                   packet_count_next;

  assign accept = request_valid && request_ready;
  assign claimed = claim_fire || claim_empty;

  // Request queue
  assign claim_valid = (request_count != 2'd0);
  assign claim_channel = request_channels[0];
  assign claim_stamp = request_stamps[0];
  assign second_valid = (request_count == 2'd2);
  assign second_channel = request_channels[1];
  assign second_stamp = request_stamps[1];
  assign request_count_next = request_count + {1'b0, accept} - {1'b0, claimed};

  always_ff @(posedge clk) begin
    if (reset)
      request_count <= 2'd0;
    else
      request_count <= request_count_next;
  end

  assign claim_stamp_next = claimed ? ((accept && (request_count == 2'd1)) ? stamp : request_stamps[1])
                            : (accept && (request_count == 2'd0)) ? stamp : request_stamps[0];

  assign second_stamp_next = (claimed ? (accept && (request_count == 2'd2)) : (accept && (request_count != 2'd0)))
                             ? stamp : request_stamps[1];

  // One-hot copy of the claimed channel for the queue manager's lookups; a channel number out of
  // range selects nothing. It loads without the accept term, so that the request valid input
  // reaches none of these 48 flops; a value loaded without a request is never used. The next value
  // does not depend on the claim, which only enables the load, so the late claim decision drives
  // the last gate of each flop and no decoder.
  logic [CHANNELS-1:0] select_next;

  assign select_next = CHANNELS'(1) << ((request_count == 2'd2) ? request_channels[1] : request_channel);

  always_ff @(posedge clk) begin
    if (claimed || (request_count == 2'd0))
      claim_select <= select_next;
  end

  always_ff @(posedge clk) begin
    if (claimed) begin
      request_channels[0] <= (accept && (request_count == 2'd1)) ? request_channel : request_channels[1];
      request_stamps[0] <= (accept && (request_count == 2'd1)) ? stamp : request_stamps[1];
      if (accept && (request_count == 2'd2)) begin
        request_channels[1] <= request_channel;
        request_stamps[1] <= stamp;
      end
    end else if (accept) begin
      if (request_count == 2'd0) begin
        request_channels[0] <= request_channel;
        request_stamps[0] <= stamp;
      end else begin
        request_channels[1] <= request_channel;
        request_stamps[1] <= stamp;
      end
    end
  end

  // Claimed packets waiting for the walk. Each entry moves down when the walk takes the oldest,
  // and a claim lands behind the entries that stay. The first free entry is loaded with the claim
  // lookup in every cycle, so the claim decision reaches only the count and the empty flag; without
  // a claim the entry stays free and its value is never used.
  assign waiting_valid = (packet_count != 2'd0);
  assign waiting_empty = packet_empty[0];
  assign waiting_channel = packet_channel[0];
  assign waiting_head = packet_head[0];
  assign packet_count_next = packet_count + {1'b0, claimed} - {1'b0, take_waiting};

  always_ff @(posedge clk) begin
    if (reset)
      packet_count <= 2'd0;
    else
      packet_count <= packet_count_next;
  end

  always_ff @(posedge clk) begin
    logic [1:0] kept;
    kept = packet_count - {1'b0, take_waiting};
    for (int e = 0; e < PACKETS; e++) begin
      if (kept == 2'(e)) begin
        packet_empty[e] <= claim_empty;
        packet_channel[e] <= claim_channel;
        packet_head[e] <= claim_head;
      end else if (take_waiting && (e < PACKETS - 1)) begin
        packet_empty[e] <= packet_empty[(e < PACKETS - 1) ? e + 1 : e];
        packet_channel[e] <= packet_channel[(e < PACKETS - 1) ? e + 1 : e];
        packet_head[e] <= packet_head[(e < PACKETS - 1) ? e + 1 : e];
      end
    end
  end

  // Ready: room for one more request and its claim. A request and a claimed packet may wait behind
  // the packet being walked, so that a stream of short packets leaves no idle cycle. A claim moves
  // an entry from one queue to the other, so the total does not depend on it, and the claim
  // decision only picks the request queue's limit at the last gate.
  logic       room_total;
  logic [2:0] requests_kept;

  assign requests_kept = {1'b0, request_count} + {2'd0, accept};
  assign room_total = (requests_kept + {1'b0, packet_count} - {2'd0, take_waiting}) <= 3'd2;

  always_ff @(posedge clk) begin
    if (reset)
      request_ready <= 1'b0;
    else
      request_ready <= room_total && (claimed ? (requests_kept != 3'd3) : (requests_kept != 3'd2));
  end

  // Checks
  logic [3:0] claim_wait;

  always_ff @(posedge clk) begin
    if (reset || !claim_valid || claimed)
      claim_wait <= 4'd0;
    else if (claim_wait != 4'd15)
      claim_wait <= claim_wait + 4'd1;
  end

  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (claim_wait <= 4'd14) else $error("claim waited more than 14 cycles");
      assert (!(claimed && !claim_valid)) else $error("claim without a request");
      if (claim_valid)
        assert (claim_select == (CHANNELS'(1) << claim_channel)) else $error("one-hot claim channel differs");
      assert (!(claim_fire && claim_empty)) else $error("claim both fired and empty");
      assert (!(take_waiting && !waiting_valid)) else $error("walk took from an empty queue");
      assert (!(claimed && (packet_count == 2'(PACKETS)) && !take_waiting)) else $error("claimed packet queue overflow");
      assert (!(accept && (request_count == 2'd2) && !claimed)) else $error("request queue overflow");
      assert ((room_total && (claimed ? (requests_kept != 3'd3) : (requests_kept != 3'd2)))
              == ((request_count_next != 2'd2) && ({1'b0, request_count_next} + {1'b0, packet_count_next} <= 3'd2)))
        else $error("ready differs from the queue counts");
    end
  end

endmodule
