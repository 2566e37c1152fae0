// Read scheduler: the two streams' address queues, one read per bank, credits, and the beat registers.
// A queue entry gets its address at the first try of its link read and its metadata in the cycle
// after the read, in which it can first be issued, so the head's metadata may come straight from the
// walk. When both heads read one bank, the streams take turns; a beat needs one of 9 credits.
// An entry also remembers whether its segment is still its channel's tail: set when the walk found
// it at the tail, cleared by any later enqueue on that channel, and sent with the beat (beat_tail).
module pb_read_scheduler #(
  parameter  int CHANNELS = 64,
  localparam int CW = $clog2(CHANNELS)
) (
  input  logic                clk,
  input  logic                reset,

  input  logic [1:0]          push_valid,
  input  logic [1:0][1:0]     push_kind,
  input  logic [1:0][10:0]    push_address,
  input  logic [1:0]          push_sop,
  input  logic [1:0][CW-1:0]  push_channel,
  input  logic [1:0][7:0]     push_bank_select,
  input  logic [1:0]          fill_valid,
  input  logic [1:0]          fill_tail,
  input  logic [1:0]          fill_eop,
  input  logic [1:0][4:0]     fill_bytes,
  input  logic [1:0]          fill_error,
  output logic [1:0]          queue_room,

  input  logic [1:0][CW-1:0]  segment_channel,
  input  logic [1:0]          enqueue_valid,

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

  localparam int DEPTH = 4;
  localparam int EGRESS_SLOTS = 9;

  localparam logic [1:0] KIND_DATA  = 2'd0;
  localparam logic [1:0] KIND_EMPTY = 2'd1;
  localparam logic [1:0] KIND_CLOSE = 2'd2;

  typedef struct packed {
    logic [1:0]    kind;
    logic [10:0]   address;
    logic [CW-1:0] channel;
    logic          sop;
    logic          meta;
    logic          tail;
    logic          eop;
    logic [4:0]    bytes;
    logic          error;
  } entry_t;

  logic   [1:0]            head_kind    [2];
  logic   [10:0]           head_address [2];
  logic   [CW-1:0]         head_channel [2];
  logic                    head_sop     [2];
  logic                    head_eop     [2];
  logic   [4:0]            head_bytes   [2];
  logic                    head_error   [2];
  logic                    head_tail    [2];
  logic   [1:0]            ready;
  logic   [1:0]            issue;
  logic   [1:0][2:0]       count;
  logic   [1:0][3:0]       credit;
  logic   [1:0]            queue_nonempty;
  logic   [DEPTH-1:0]      occupied [2];
  logic   [1:0][7:0]       head_banks;
  logic   [1:0]            head_data;
  logic   [1:0]            credit_nonzero;
  logic   [1:0]            head_meta;
  logic                    conflict;
  logic                    turn;

  // A segment stored on the channel in this cycle ends the tail status of the channel's entries
  function automatic logic enqueued(input logic [CW-1:0] channel, input logic [1:0] valid,
                                    input logic [1:0][CW-1:0] channels);
    return (valid[0] && (channels[0] == channel)) || (valid[1] && (channels[1] == channel));
  endfunction

  // Address queues, the oldest entry at 0
  for (genvar s = 0; s < 2; s++) begin : gen_stream
    entry_t queue [DEPTH];
    entry_t pushed;

    // Head with its metadata, from the walk when it arrives in this cycle
    entry_t first;

    always_comb begin
      first = queue[0];
      if (!queue[0].meta) begin
        first.tail = fill_tail[s];
        first.eop = fill_eop[s];
        first.bytes = fill_bytes[s];
        first.error = fill_error[s];
      end
    end

    always_comb begin
      head_meta[s] = first.meta;
      head_kind[s] = first.kind;
      head_address[s] = first.address;
      head_channel[s] = first.channel;
      head_sop[s] = first.sop;
      head_eop[s] = first.eop;
      head_bytes[s] = first.bytes;
      head_error[s] = first.error;
      // A head without metadata waits for its link read to return
      ready[s] = queue_nonempty[s] && credit_nonzero[s] && (queue[0].meta || fill_valid[s]);
    end

    // Tail status of the head, ended by a segment stored on its channel in this cycle
    assign head_tail[s] = first.tail && !enqueued(first.channel, enqueue_valid, segment_channel);

    always_comb begin
      pushed.kind = push_kind[s];
      pushed.address = push_address[s];
      pushed.channel = push_channel[s];
      pushed.sop = push_sop[s];
      pushed.meta = (push_kind[s] != KIND_DATA);
      pushed.tail = 1'b0;
      pushed.eop = (push_kind[s] == KIND_CLOSE);
      pushed.bytes = 5'd0;
      pushed.error = (push_kind[s] == KIND_CLOSE);
    end

    // Entry positions after the pop, from the occupancy as a thermometer code. The free slot
    // behind the queue takes the walk's entry in every cycle, pushed or not, so the late push
    // valid only moves the occupancy.
    logic [DEPTH-1:0] after_pop;
    logic [DEPTH:0]   position;

    assign after_pop = issue[s] ? (occupied[s] >> 1) : occupied[s];
    assign position = {after_pop, 1'b1} & ~{1'b0, after_pop};

    // Pop the head, fill the newest entry's metadata, push behind
    always_ff @(posedge clk) begin
      for (int e = 0; e < DEPTH; e++) begin
        entry_t entry;
        entry = (issue[s] && (e < DEPTH - 1)) ? queue[(e < DEPTH - 1) ? e + 1 : e] : queue[e];
        if (fill_valid[s] && position[e+1]) begin
          entry.meta = 1'b1;
          entry.tail = fill_tail[s];
          entry.eop = fill_eop[s];
          entry.bytes = fill_bytes[s];
          entry.error = fill_error[s];
        end
        if (enqueued(entry.channel, enqueue_valid, segment_channel))
          entry.tail = 1'b0;
        if (position[e])
          entry = pushed;
        queue[e] <= entry;
      end
    end

    // Bank and kind of the next head, decoded from the stored entries, or one-hot from the walk
    // when the queue is empty after the pop
    always_ff @(posedge clk) begin
      if (position[0]) begin
        head_banks[s] <= push_bank_select[s];
        head_data[s] <= (push_kind[s] == KIND_DATA);
      end else if (issue[s]) begin
        head_banks[s] <= 8'd1 << queue[1].address[10:8];
        head_data[s] <= (queue[1].kind == KIND_DATA);
      end else begin
        head_banks[s] <= 8'd1 << queue[0].address[10:8];
        head_data[s] <= (queue[0].kind == KIND_DATA);
      end
    end

    // The bank pick reads its occupancy and credit flags straight from flops
    always_ff @(posedge clk) begin
      if (reset) begin
        count[s] <= 3'd0;
        occupied[s] <= '0;
      end else begin
        count[s] <= count[s] - {2'd0, issue[s]} + {2'd0, push_valid[s]};
        occupied[s] <= push_valid[s] ? {after_pop[DEPTH-2:0], 1'b1} : after_pop;
      end
    end

    assign queue_nonempty[s] = occupied[s][0];
  end

  // Pick at most one read per bank
  always_comb begin
    conflict = ready[0] && ready[1] && head_data[0] && head_data[1] && ((head_banks[0] & head_banks[1]) != 8'd0);
    issue = ready;
    if (conflict)
      issue[turn ? 0 : 1] = 1'b0;
    for (int s = 0; s < 2; s++)
      queue_room[s] = !occupied[s][DEPTH-1] || issue[s];
  end

  // Banks read, as each head's bank from flops and its late issue flag, so that the allocator can
  // take the issue flags at the end of its find-first operations
  always_comb begin
    for (int s = 0; s < 2; s++)
      read_select[s] = {8{head_data[s]}} & head_banks[s];
  end

  assign read_issue = issue;

  always_ff @(posedge clk) begin
    if (reset)
      turn <= 1'b0;
    else if (conflict)
      turn <= !turn;
  end

  // Credits: one per beat until it leaves the egress
  always_ff @(posedge clk) begin
    for (int s = 0; s < 2; s++) begin
      if (reset) begin
        credit[s] <= 4'(EGRESS_SLOTS);
        credit_nonzero[s] <= 1'b1;
      end else begin
        credit[s] <= credit[s] - {3'd0, issue[s]} + {3'd0, beat_taken[s]};
        credit_nonzero[s] <= beat_taken[s] || (credit[s] != {3'd0, issue[s]});
      end
    end
  end

  // Beat registers (edge 3 of the latency table)
  always_ff @(posedge clk) begin
    if (reset) begin
      beat_valid <= 2'b00;
      beat_read <= 2'b00;
    end else begin
      for (int s = 0; s < 2; s++) begin
        beat_valid[s] <= issue[s];
        beat_read[s] <= issue[s] && (head_kind[s] == KIND_DATA);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < 2; s++) begin
      beat_bank[s] <= head_address[s][10:8];
      beat_index[s] <= head_address[s][7:0];
      beat_channel[s] <= head_channel[s];
      beat_sop[s] <= head_sop[s] && (head_kind[s] == KIND_DATA);
      beat_eop[s] <= head_eop[s];
      beat_bytes[s] <= (head_kind[s] == KIND_DATA) ? head_bytes[s] : 5'd0;
      beat_error[s] <= head_error[s];
      beat_empty[s] <= (head_kind[s] == KIND_EMPTY);
      beat_tail[s] <= head_tail[s] && (head_kind[s] == KIND_DATA);
    end
  end

  // Checks
  always_ff @(posedge clk) begin
    if (!reset) begin
      for (int s = 0; s < 2; s++) begin
        assert (!(push_valid[s] && (count[s] == 3'(DEPTH)) && !issue[s])) else $error("address queue %0d overflow", s);
        assert (!(issue[s] && !head_meta[s] && !(fill_valid[s] && (count[s] == 3'd1))))
          else $error("stream %0d issued a beat without its metadata", s);
        assert (credit[s] + {3'd0, beat_taken[s]} <= 4'(EGRESS_SLOTS)) else $error("stream %0d credit overflow", s);
        assert (queue_nonempty[s] == (count[s] != 3'd0)) else $error("stream %0d occupancy flag differs", s);
        for (int e = 0; e < DEPTH; e++)
          assert (occupied[s][e] == (count[s] > 3'(e))) else $error("stream %0d occupancy code differs", s);
        assert (!push_valid[s] || (push_bank_select[s] == (8'd1 << push_address[s][10:8])))
          else $error("stream %0d pushed bank select differs from the address", s);
        if (count[s] != 3'd0)
          assert ((head_banks[s] == (8'd1 << head_address[s][10:8])) && (head_data[s] == (head_kind[s] == KIND_DATA)))
            else $error("stream %0d head bank flags differ", s);
        assert (credit_nonzero[s] == (credit[s] != 4'd0)) else $error("stream %0d credit flag differs", s);
      end
      assert (!(issue[0] && issue[1] && (head_kind[0] == KIND_DATA) && (head_kind[1] == KIND_DATA)
                && (head_address[0][10:8] == head_address[1][10:8])))
        else $error("two reads of one bank");
    end
  end

endmodule
