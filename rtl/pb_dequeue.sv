// Dequeue path: two request lanes, two walk engines and the read scheduler
module pb_dequeue #(
  parameter  int CHANNELS = 64,
  localparam int CW = $clog2(CHANNELS)
) (
  input  logic                clk,
  input  logic                reset,

  input  logic                sch_req0_valid,
  input  logic [CW-1:0]       sch_req0_channel,
  output logic                sch_req0_ready,
  input  logic                sch_req1_valid,
  input  logic [CW-1:0]       sch_req1_channel,
  output logic                sch_req1_ready,

  output logic [1:0]          claim_valid,
  output logic [1:0]          claim_skip,
  output logic [1:0][CW-1:0]  claim_channel,
  output logic [1:0][CHANNELS-1:0] claim_select,
  output logic                claim_lane1_first,
  input  logic [1:0]          claim_fire,
  input  logic [1:0]          claim_empty,
  input  logic [1:0][10:0]    claim_head,

  output logic [1:0][CW-1:0]  walk_channel,
  output logic [1:0][CW-1:0]  walk_waiting_channel,
  output logic [1:0]          walk_take,
  input  logic [1:0][10:0]    walk_tail,
  input  logic [1:0]          walk_tail_eop,
  input  logic [1:0][4:0]     walk_tail_bytes,
  input  logic [1:0]          walk_tail_error,

  output logic [1:0]          walk_read_valid,
  output logic [1:0]          walk_read_first,
  output logic [1:0][10:0]    walk_read_address,
  output logic [1:0][7:0]     walk_read_bank_select,
  input  logic [1:0]          walk_read_grant,
  input  logic [1:0][17:0]    walk_read_data,

  input  logic [1:0][CW-1:0]  segment_channel,
  input  logic [1:0]          enqueue_valid,
  input  logic [1:0][10:0]    enqueue_address,
  input  logic [1:0]          enqueue_sop,

  output logic [1:0][7:0]     read_select,
  output logic [1:0]          read_issue,

  output logic [1:0]          beat_valid,
  output logic [1:0]          beat_read,
  output logic [1:0][2:0]     beat_bank,
  output logic [1:0][7:0]     beat_index,
  output logic [1:0][CW-1:0]  beat_channel,
  output logic [1:0]          beat_sop,
  output logic [1:0]          beat_eop,
  output logic [1:0][4:0]     beat_bytes,
  output logic [1:0]          beat_error,
  output logic [1:0]          beat_empty,
  output logic [1:0]          beat_tail,
  input  logic [1:0]          beat_taken
);

  // Acceptance order between the lanes, for claims that have waited
  logic [4:0]          stamp;
  logic [1:0][4:0]     claim_stamp;
  logic [4:0]          stamp_difference;
  logic [1:0][4:0]     claim_stamp_next;
  logic [1:0][4:0]     second_stamp_next;
  logic                lane1_older;

  always_ff @(posedge clk) begin
    if (reset)
      stamp <= 5'd0;
    else
      stamp <= stamp + 5'd1;
  end

  assign stamp_difference = claim_stamp[0] - claim_stamp[1];
  assign claim_lane1_first = lane_claim_valid[0] && lane_claim_valid[1] && lane1_older;

  // A lane's claim is skipped while the other lane's second request is older and names the same
  // channel. Only the heads of the two lanes meet in the queue manager, so the skipped claim may take
  // only the channel's second head and leaves the first for that older request. Holding it back
  // instead would add the wait of the other lane's head to its own. Lane 0 wins a tie.
  logic [1:0]          lane_claim_valid;
  logic [1:0]          second_valid;
  logic [1:0][CW-1:0]  second_channel;
  logic [1:0][4:0]     second_stamp;
  logic [1:0][4:0]     second_difference;
  logic [1:0]          claim_blocked;
  logic [1:0]          second_older;

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      second_difference[k] = claim_stamp[k] - second_stamp[1-k];
      claim_blocked[k] = second_valid[1-k] && (second_channel[1-k] == claim_channel[k]) && second_older[k];
    end
  end

  assign claim_valid = lane_claim_valid & ~claim_blocked;
  assign claim_skip = lane_claim_valid & claim_blocked;

  // Stamp orders for the next cycle. A lane's next claim stamp is its claim stamp, its second
  // request's stamp or the stamp of a request accepted now, and its next second stamp is its own or
  // the new one. The orders of these stamps are compared from flops, and the request valid inputs,
  // which arrive late, only select among the orders made for each of their values.
  function automatic logic later(input logic [4:0] a, input logic [4:0] b, input logic tie);
    logic [4:0] difference;
    difference = a - b;
    return !difference[4] && ((difference != 5'd0) || tie);
  endfunction

  logic [1:0]           request_ready;
  logic [1:0][2:0]      claim_from_valid;
  logic [1:0][2:0]      claim_from_idle;
  logic [1:0]           second_new;
  logic [2:0][2:0]      claim_later;
  logic [1:0][2:0][1:0] second_later;
  // Synthesis times the request inputs from the clock edge and would move them back into the
  // orders, so the orders are kept as nets and the inputs reach only the last select
  (* keep *) logic [1:0][1:0]      lane1_older_by_valid;
  (* keep *) logic [1:0][1:0][1:0] second_older_by_valid;

  // Next claim stamp as one-hot over {new stamp, second stamp, claim stamp}, for a valid request
  // and for none
  always_comb begin
    for (int k = 0; k < 2; k++) begin
      logic       claimed;
      logic [1:0] count;
      claimed = claim_fire[k] || claim_empty[k];
      count = second_valid[k] ? 2'd2 : {1'b0, lane_claim_valid[k]};
      claim_from_valid[k][0] = request_ready[k] && (count == (claimed ? 2'd1 : 2'd0));
      claim_from_valid[k][1] = claimed && !claim_from_valid[k][0];
      claim_from_valid[k][2] = !claimed && !claim_from_valid[k][0];
      claim_from_idle[k] = claimed ? 3'b010 : 3'b100;
      second_new[k] = request_ready[k] && (claimed ? (count == 2'd2) : (count != 2'd0));
    end
  end

  // Orders of the candidate stamps
  always_comb begin
    logic [2:0][4:0] candidate0;
    logic [2:0][4:0] candidate1;
    candidate0 = {claim_stamp[0], second_stamp[0], stamp};
    candidate1 = {claim_stamp[1], second_stamp[1], stamp};
    for (int a = 0; a < 3; a++) begin
      for (int b = 0; b < 3; b++)
        claim_later[a][b] = later(candidate0[a], candidate1[b], 1'b0);
      for (int b = 0; b < 2; b++) begin
        second_later[0][a][b] = later(candidate0[a], candidate1[b], 1'b0);
        second_later[1][a][b] = later(candidate1[a], candidate0[b], 1'b1);
      end
    end
  end

  // One order for each value of the two request valid inputs
  always_comb begin
    for (int v0 = 0; v0 < 2; v0++) begin
      for (int v1 = 0; v1 < 2; v1++) begin
        logic [1:0][2:0] claim_from;
        logic [1:0][1:0] second_from;
        claim_from[0] = (v0 != 0) ? claim_from_valid[0] : claim_from_idle[0];
        claim_from[1] = (v1 != 0) ? claim_from_valid[1] : claim_from_idle[1];
        second_from[0] = ((v0 != 0) && second_new[0]) ? 2'b01 : 2'b10;
        second_from[1] = ((v1 != 0) && second_new[1]) ? 2'b01 : 2'b10;
        lane1_older_by_valid[v1][v0] = 1'b0;
        second_older_by_valid[0][v1][v0] = 1'b0;
        second_older_by_valid[1][v1][v0] = 1'b0;
        for (int a = 0; a < 3; a++) begin
          for (int b = 0; b < 3; b++) begin
            if (claim_from[0][a] && claim_from[1][b] && claim_later[a][b])
              lane1_older_by_valid[v1][v0] = 1'b1;
          end
          for (int b = 0; b < 2; b++) begin
            if (claim_from[0][a] && second_from[1][b] && second_later[0][a][b])
              second_older_by_valid[0][v1][v0] = 1'b1;
            if (claim_from[1][a] && second_from[0][b] && second_later[1][a][b])
              second_older_by_valid[1][v1][v0] = 1'b1;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    lane1_older <= lane1_older_by_valid[sch_req1_valid][sch_req0_valid];
    for (int k = 0; k < 2; k++)
      second_older[k] <= second_older_by_valid[k][sch_req1_valid][sch_req0_valid];
  end

  logic [1:0]          request_valid;
  logic [1:0][CW-1:0]  request_channel;

  assign request_valid = {sch_req1_valid, sch_req0_valid};
  assign request_channel = {sch_req1_channel, sch_req0_channel};
  assign sch_req0_ready = request_ready[0];
  assign sch_req1_ready = request_ready[1];

  logic [1:0]          waiting_valid;
  logic [1:0]          waiting_empty;
  logic [1:0][CW-1:0]  waiting_channel;
  logic [1:0][10:0]    waiting_head;
  logic [1:0]          take_waiting;

  assign walk_waiting_channel = waiting_channel;
  assign walk_take = take_waiting;

  logic [1:0]          queue_room;
  logic [1:0]          push_valid;
  logic [1:0][1:0]     push_kind;
  logic [1:0][10:0]    push_address;
  logic [1:0][CW-1:0]  push_channel;
  logic [1:0]          push_sop;
  logic [1:0]          fill_valid;
  logic [1:0]          fill_tail;
  logic [1:0]          fill_eop;
  logic [1:0][4:0]     fill_bytes;
  logic [1:0]          fill_error;

  for (genvar k = 0; k < 2; k++) begin : gen_lane
    pb_request_lane #(.CHANNELS(CHANNELS)) u_request_lane (
      .clk             (clk),
      .reset           (reset),
      .request_valid   (request_valid[k]),
      .request_channel (request_channel[k]),
      .request_ready   (request_ready[k]),
      .stamp           (stamp),
      .claim_valid     (lane_claim_valid[k]),
      .claim_channel   (claim_channel[k]),
      .claim_select    (claim_select[k]),
      .claim_stamp     (claim_stamp[k]),
      .claim_stamp_next(claim_stamp_next[k]),
      .second_valid    (second_valid[k]),
      .second_channel  (second_channel[k]),
      .second_stamp    (second_stamp[k]),
      .second_stamp_next(second_stamp_next[k]),
      .claim_fire      (claim_fire[k]),
      .claim_empty     (claim_empty[k]),
      .claim_head      (claim_head[k]),
      .waiting_valid   (waiting_valid[k]),
      .waiting_empty   (waiting_empty[k]),
      .waiting_channel (waiting_channel[k]),
      .waiting_head    (waiting_head[k]),
      .take_waiting    (take_waiting[k])
    );

    pb_walk_engine #(.CHANNELS(CHANNELS)) u_walk_engine (
      .clk             (clk),
      .reset           (reset),
      .waiting_valid   (waiting_valid[k]),
      .waiting_empty   (waiting_empty[k]),
      .waiting_channel (waiting_channel[k]),
      .waiting_head    (waiting_head[k]),
      .take_waiting    (take_waiting[k]),
      .read_valid      (walk_read_valid[k]),
      .read_first      (walk_read_first[k]),
      .read_address    (walk_read_address[k]),
      .read_bank_select(walk_read_bank_select[k]),
      .read_grant      (walk_read_grant[k]),
      .read_data       (walk_read_data[k]),
      .own_channel     (walk_channel[k]),
      .tail            (walk_tail[k]),
      .tail_eop        (walk_tail_eop[k]),
      .tail_bytes      (walk_tail_bytes[k]),
      .tail_error      (walk_tail_error[k]),
      .segment_channel (segment_channel),
      .enqueue_valid   (enqueue_valid),
      .enqueue_address (enqueue_address),
      .enqueue_sop     (enqueue_sop),
      .queue_room      (queue_room[k]),
      .push_valid      (push_valid[k]),
      .push_kind       (push_kind[k]),
      .push_address    (push_address[k]),
      .push_channel    (push_channel[k]),
      .push_sop        (push_sop[k]),
      .fill_valid      (fill_valid[k]),
      .fill_tail       (fill_tail[k]),
      .fill_eop        (fill_eop[k]),
      .fill_bytes      (fill_bytes[k]),
      .fill_error      (fill_error[k])
    );
  end

  pb_read_scheduler #(.CHANNELS(CHANNELS)) u_read_scheduler (
    .clk          (clk),
    .reset        (reset),
    .push_valid   (push_valid),
    .push_kind    (push_kind),
    .push_address (push_address),
    .push_sop     (push_sop),
    .push_channel (push_channel),
    .push_bank_select (walk_read_bank_select),
    .fill_valid   (fill_valid),
    .fill_tail    (fill_tail),
    .fill_eop     (fill_eop),
    .fill_bytes   (fill_bytes),
    .fill_error   (fill_error),
    .queue_room   (queue_room),
    .segment_channel (segment_channel),
    .enqueue_valid   (enqueue_valid),
    .read_select  (read_select),
    .read_issue   (read_issue),
    .beat_valid   (beat_valid),
    .beat_read    (beat_read),
    .beat_bank    (beat_bank),
    .beat_index   (beat_index),
    .beat_channel (beat_channel),
    .beat_sop     (beat_sop),
    .beat_eop     (beat_eop),
    .beat_bytes   (beat_bytes),
    .beat_error   (beat_error),
    .beat_empty   (beat_empty),
    .beat_tail    (beat_tail),
    .beat_taken   (beat_taken)
  );

  // Checks
  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (lane1_older_by_valid[sch_req1_valid][sch_req0_valid] == later(claim_stamp_next[0], claim_stamp_next[1], 1'b0))
        else $error("selected claim order differs from the next claim stamps");
      for (int k = 0; k < 2; k++)
        assert (second_older_by_valid[k][sch_req1_valid][sch_req0_valid]
                == later(claim_stamp_next[k], second_stamp_next[1-k], k == 1))
          else $error("selected order against the second request differs from the next stamps");
      if (lane_claim_valid[0] && lane_claim_valid[1])
        assert (lane1_older == ((stamp_difference != 5'd0) && !stamp_difference[4]))
          else $error("registered claim order differs from the stamps");
      for (int k = 0; k < 2; k++) begin
        if (lane_claim_valid[k] && second_valid[1-k])
          assert (second_older[k] == (!second_difference[k][4] && ((second_difference[k] != 5'd0) || (k == 1))))
            else $error("registered order against the second request differs from the stamps");
      end
    end
  end

endmodule
