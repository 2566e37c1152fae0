// Write allocator: the bank choice for two writers over eight free bitmaps (pb_free_bank).
// A bank is eligible when it has a free segment, is not read at the write's SRAM edge and was not
// chosen in the previous cycle, whose allocation its free index does not show yet. Eligible banks
// are taken in a precedence registered one cycle earlier from the tail and free counts (fewest
// channel tails first, then most free, ties to the lower bank, with nearly full banks and banks
// far below another last), so the choice is a mask and two find-first operations. The read pick
// enters only the last gates of those operations.
module pb_write_allocator #(
  parameter  int CHANNELS = 64,
  localparam int TW = $clog2(CHANNELS + 1)
) (
  input  logic             clk,
  input  logic             reset,

  input  logic [1:0][7:0]  read_select,
  input  logic [1:0]       read_issue,
  output logic [1:0]       pick_valid,
  output logic [1:0][2:0]  pick_bank,
  output logic [1:0][7:0]  pick_index,
  input  logic [1:0]       store,

  input  logic [1:0]       tail_link,
  input  logic [1:0][7:0]  tail_link_bank,
  input  logic             tail_follow,
  input  logic [1:0]       tail_superseded,

  output logic [7:0][1:0]  write_hit,
  output logic [7:0][1:0]  write_select,
  output logic [7:0][7:0]  write_address,

  input  logic [1:0]       beat_valid,
  input  logic [1:0]       beat_read,
  input  logic [1:0][2:0]  beat_bank,
  input  logic [1:0][7:0]  beat_index,
  input  logic [1:0]       beat_tail,

  output logic [11:0]      free_count
);

  logic [7:0][8:0]   bank_free;
  logic [7:0][7:0]   free_index;
  logic [7:0]        free_index_valid;
  logic [63:0]       ahead;

  logic [7:0]        chosen_last;
  logic [7:0]        available;
  logic [7:0]        read_banks;
  logic [7:0]        eligible;
  logic [7:0]        first_onehot;
  logic [7:0]        second_onehot;

  logic [7:0]        held;
  logic [7:0][7:0]   held_index;
  logic [7:0]        freed;
  logic [7:0][7:0]   freed_index;
  logic [1:0]        writer_bank_sel;
  logic [1:0]        freed_total;

  logic [1:0]        write_valid;
  logic [1:0][2:0]   write_bank;
  logic [1:0][7:0]   write_index;

  // Eligibility
  always_comb begin
    available = free_index_valid & ~chosen_last;
    read_banks = ({8{read_issue[0]}} & read_select[0]) | ({8{read_issue[1]}} & read_select[1]);
    eligible = available & ~read_banks;
  end

  // Two find-first operations in the registered precedence. The read issue flags come late, so
  // each bank counts the available banks ahead of it without the two read candidates first, and
  // the candidates that are not read are added at the end. When both heads name one bank, at
  // most one of them issues, and that bank is counted once, with the first stream's.
  logic [7:0] read_second_only;
  logic       read_shared;
  logic       first_stream_read;
  logic       second_stream_read;
  logic [7:0] rest_available;

  always_comb begin
    read_second_only = read_select[1] & ~read_select[0];
    read_shared = (read_select[0] & read_select[1]) != 8'd0;
    first_stream_read = read_issue[0] || (read_issue[1] && read_shared);
    second_stream_read = read_issue[1];
    rest_available = available & ~read_select[0] & ~read_select[1];
  end

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      logic [7:0] rest_higher;
      logic       first_higher;
      logic       second_higher;
      logic       no_rest;
      logic       one_rest;
      logic       first_left;
      logic       second_left;
      first_higher = 1'b0;
      second_higher = 1'b0;
      for (int c = 0; c < 8; c++) begin
        rest_higher[c] = (c != b) && rest_available[c] && ahead[8*c + b];
        first_higher = first_higher || ((c != b) && available[c] && read_select[0][c] && ahead[8*c + b]);
        second_higher = second_higher || ((c != b) && available[c] && read_second_only[c] && ahead[8*c + b]);
      end
      no_rest = (rest_higher == 8'd0);
      one_rest = !no_rest && ((rest_higher & (rest_higher - 8'd1)) == 8'd0);

      // Late part
      first_left = first_higher && !first_stream_read;
      second_left = second_higher && !second_stream_read;
      first_onehot[b] = eligible[b] && no_rest && !first_left && !second_left;
      second_onehot[b] = eligible[b] && ((one_rest && !first_left && !second_left)
                                         || (no_rest && (first_left != second_left)));
    end
  end

  // Room needs only the number of eligible banks, not the order. The second pick takes the
  // available count from flops and the read candidates that hit available banks late.
  logic [3:0] available_count;
  logic       first_taken;
  logic       second_taken;

  always_comb begin
    available_count = 4'($countones(available));
    first_taken = first_stream_read && ((available & read_select[0]) != 8'd0);
    second_taken = second_stream_read && ((available & read_second_only) != 8'd0);
  end

  always_comb begin
    pick_valid[0] = (eligible != 8'd0);
    pick_valid[1] = (available_count >= 4'd4)
                 || ((available_count == 4'd3) && !(first_taken && second_taken))
                 || ((available_count == 4'd2) && !first_taken && !second_taken);
    pick_bank = '0;
    pick_index = '0;
    for (int b = 0; b < 8; b++) begin
      if (first_onehot[b]) begin
        pick_bank[0] = pick_bank[0] | 3'(b);
        pick_index[0] = pick_index[0] | free_index[b];
      end
      if (second_onehot[b]) begin
        pick_bank[1] = pick_bank[1] | 3'(b);
        pick_index[1] = pick_index[1] | free_index[b];
      end
    end
  end

  // Allocator register (second ingress stage)
  assign writer_bank_sel[0] = 1'b0;
  assign writer_bank_sel[1] = store[0];

  always_ff @(posedge clk) begin
    if (reset)
      write_valid <= 2'b00;
    else
      write_valid <= store;
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 2; k++) begin
      write_bank[k] <= pick_bank[writer_bank_sel[k]];
      write_index[k] <= pick_index[writer_bank_sel[k]];
    end
  end

  // Write hits per bank and writer for the banks' data and address selects and enables. Each bank
  // has its own flags, placed in its channel, instead of decoding write_bank from flops shared by all
  // eight banks. They are taken from the one-hot picks, so only an AND-OR stands in front of them.
  // Writer 1's store flag comes last in the decision cycle, so each bank registers only writer 1's
  // pick, and the store flag is registered once and ANDed behind the flops, where the write cycle
  // has room for the wire to the bank. The store copy is held inverted with a reset to 0, so that
  // synthesis keeps it apart from the allocator register, the ingress's copies and the chosen banks.
  // The data selects take the pick flags without the AND, which would otherwise be repeated in
  // every select bit. Writer 0's hit and writer 1's pick never name the same bank, and a bank
  // that is not written ignores its data.
  logic [7:0] write_hit0_next;
  logic [7:0] write_pick1_next;
  logic [7:0] write_hit0;
  logic [7:0] write_pick1;
  logic       write_no_store1;

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      write_hit0_next[b] = store[0] && first_onehot[b];
      write_pick1_next[b] = store[0] ? second_onehot[b] : first_onehot[b];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      write_hit0 <= '0;
      write_pick1 <= '0;
      write_no_store1 <= 1'b0;
    end else begin
      write_hit0 <= write_hit0_next;
      write_pick1 <= write_pick1_next;
      write_no_store1 <= !store[1];
    end
  end

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      write_hit[b] = {write_pick1[b] && !write_no_store1, write_hit0[b]};
      write_select[b] = {write_pick1[b], write_hit0[b]};
    end
  end

  // Write address per bank, for the same reason. The writer that stores into bank b takes the
  // bank's own free index, so the flops copy it with no select in front. write_index itself is
  // merged by synthesis with the ingress's enqueue_address, which is placed by the queue manager.
  always_ff @(posedge clk) begin
    write_address <= free_index;
  end

  // Held flag and index per free bank, part of the allocator register. Each bank has its own, placed
  // beside its bitmap, instead of decoding write_valid and write_bank, which synthesis merges with
  // the ingress's enqueue flags and address by the queue manager. The flag is taken from the one-hot
  // picks, and the index is the bank's own free index, as for write_address. The index copy resets
  // high, so that synthesis keeps it apart from write_address. It is read only with the flag.
  logic [7:0] held_next;

  always_comb begin
    for (int b = 0; b < 8; b++)
      held_next[b] = ((store[0] || store[1]) && first_onehot[b]) || (store[0] && store[1] && second_onehot[b]);
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      held <= '0;
      held_index <= '1;
    end else begin
      held <= held_next;
      held_index <= free_index;
    end
  end

  // Banks chosen in the previous cycle, for the eligibility. This is the held flags' value in a
  // register of its own beside the find-first. A copy of write_valid and write_bank here was merged
  // by synthesis with the ingress's link address copy, which sits by the link banks. The mask
  // resets high, so that synthesis keeps it apart from the held flags. It masks every bank in the
  // first cycle after reset, when no segment can be decided yet.
  always_ff @(posedge clk) begin
    if (reset)
      chosen_last <= '1;
    else
      chosen_last <= held_next;
  end

  always_ff @(posedge clk) begin
    if (!reset) begin
      for (int b = 0; b < 8; b++) begin
        assert (held[b] == ((write_valid[0] && (write_bank[0] == 3'(b))) || (write_valid[1] && (write_bank[1] == 3'(b)))))
          else $error("held flag of bank %0d differs from the allocator register", b);
        for (int k = 0; k < 2; k++) begin
          if (write_valid[k] && (write_bank[k] == 3'(b)))
            assert (held_index[b] == write_index[k])
              else $error("held index of bank %0d differs from writer %0d's index", b, k);
        end
      end
    end
  end

  // Bitmap updates: allocation from the allocator register, freeing at the data read edge
  always_comb begin
    freed = '0;
    freed_index = '0;
    for (int k = 0; k < 2; k++) begin
      if (beat_valid[k] && beat_read[k]) begin
        freed[beat_bank[k]] = 1'b1;
        freed_index[beat_bank[k]] = beat_index[k];
      end
    end
  end

  for (genvar b = 0; b < 8; b++) begin : gen_free
    pb_free_bank u_free_bank (
      .clk            (clk),
      .reset          (reset),
      .held           (held[b]),
      .held_index     (held_index[b]),
      .free           (freed[b]),
      .free_index     (freed_index[b]),
      .index_valid    (free_index_valid[b]),
      .index          (free_index[b]),
      .count          (bank_free[b])
    );
  end

  // Free count: allocations are counted from the allocator register, one edge after the choice,
  // like the bitmap bits
  assign freed_total = {1'b0, beat_valid[0] && beat_read[0]} + {1'b0, beat_valid[1] && beat_read[1]};

  always_ff @(posedge clk) begin
    if (reset)
      free_count <= 12'd2048;
    else
      free_count <= free_count + {10'd0, freed_total} - {11'd0, write_valid[0]} - {11'd0, write_valid[1]};
  end

  // Tail counts: the channels whose tail lies in the bank and has not been read for egress. A stored
  // segment adds one in its own bank and takes one off the bank of the tail it links behind. Writer
  // 0's segment is no tail when writer 1 follows it on the same channel. A tail read counts only
  // when no segment of its channel was decided in the cycle before, whose link already took it off.
  logic [7:0]          tail_arrive;
  logic [7:0][1:0]     tail_leave;
  logic [7:0]          tail_read;
  logic [7:0]          tail_arrived;
  logic [7:0][1:0]     tail_left;
  logic [7:0][TW-1:0]  tails_lagging;
  logic [7:0][TW-1:0]  tails;

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      tail_arrive[b] = ((store[0] || store[1]) && first_onehot[b] && !(store[0] && store[1] && tail_follow))
                    || (store[0] && store[1] && second_onehot[b]);
      tail_leave[b] = {1'b0, tail_link[0] && tail_link_bank[0][b]} + {1'b0, tail_link[1] && tail_link_bank[1][b]};
      tail_read[b] = 1'b0;
      for (int k = 0; k < 2; k++) begin
        if (beat_valid[k] && beat_read[k] && beat_tail[k] && !tail_superseded[k] && (beat_bank[k] == 3'(b)))
          tail_read[b] = 1'b1;
      end
    end
  end

  // The decision's moves are registered as flags, like the held flags, and applied to the count one
  // edge late, so the late store flags reach no adder. The count seen by the precedence adds them
  // back, which makes it exact at the same edge as the free counts.
  always_ff @(posedge clk) begin
    if (reset) begin
      tail_arrived <= '0;
      tail_left <= '0;
    end else begin
      tail_arrived <= tail_arrive;
      tail_left <= tail_leave;
    end
  end

  always_comb begin
    for (int b = 0; b < 8; b++)
      tails[b] = tails_lagging[b] + TW'(tail_arrived[b]) - TW'(tail_left[b]);
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 8; b++) begin
      if (reset)
        tails_lagging[b] <= '0;
      else
        tails_lagging[b] <= tails[b] - TW'(tail_read[b]);
    end
  end

  // Precedence for the next cycle: ahead[8c+b] when bank c holds fewer tails, or as many and more
  // free segments, or as many of both and has a lower number. A bank with fewer than LOW_FREE free
  // segments, or DRIFT_FREE or more below another bank, goes behind every other, and among such
  // banks the free count alone decides. We keep the low guard because the tail order alone lets the
  // reads drain the banks apart, and two eligible banks then run out of room while the buffer still
  // has plenty (workload bench run). The drift guard is for fills with no reads. A bank takes at
  // most every fourth segment, since it is never chosen twice in a row, so a bank the tail order
  // leaves far ahead still has room when the others are full. The order is total, so each pair is
  // compared once and the opposite bit is its inverse.
  localparam logic [8:0] LOW_FREE = 9'd16;
  localparam logic signed [9:0] DRIFT_FREE = 10'sd16;

  logic [7:0]      low_free;
  logic [7:0][7:0] free_above;
  logic [7:0][7:0] drifted_pair;
  logic [7:0]      drifted;
  logic [7:0]      behind;

  always_comb begin
    for (int b = 0; b < 8; b++)
      low_free[b] = (bank_free[b] < LOW_FREE);
  end

  // Free count differences, one subtraction per pair
  always_comb begin
    free_above = '0;
    drifted_pair = '0;
    for (int c = 0; c < 8; c++) begin
      for (int b = c + 1; b < 8; b++) begin
        logic signed [9:0] difference;
        difference = signed'({1'b0, bank_free[c]}) - signed'({1'b0, bank_free[b]});
        free_above[c][b] = (difference >= 10'sd0);
        drifted_pair[c][b] = (difference <= -DRIFT_FREE);
        drifted_pair[b][c] = (difference >= DRIFT_FREE);
      end
    end
  end

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      drifted[b] = (drifted_pair[b] != 8'd0);
      behind[b] = low_free[b] || drifted[b];
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < 8; c++) begin
      for (int b = c + 1; b < 8; b++) begin
        logic wins;
        if (behind[c] != behind[b])
          wins = behind[b];
        else if (!behind[c] && (tails[c] != tails[b]))
          wins = (tails[c] < tails[b]);
        else
          wins = free_above[c][b];
        if (reset) begin
          ahead[8*c + b] <= 1'b1;
          ahead[8*b + c] <= 1'b0;
        end else begin
          ahead[8*c + b] <= wins;
          ahead[8*b + c] <= !wins;
        end
      end
      ahead[8*c + c] <= 1'b0;
    end
  end

  // Checks
  logic reset_last;

  always_ff @(posedge clk) begin
    reset_last <= reset;
  end

  // The inverted store copy agrees with the register only from the first edge after a reset
  logic reset_seen;

  always_ff @(posedge clk) begin
    if (reset)
      reset_seen <= 1'b1;
  end

  always_ff @(posedge clk) begin
    if (!reset) begin
      if (!reset_last)
        for (int b = 0; b < 8; b++)
          assert (chosen_last[b] == ((write_valid[0] && (write_bank[0] == 3'(b))) || (write_valid[1] && (write_bank[1] == 3'(b)))))
            else $error("chosen bank %0d differs from the allocator register", b);
      if (reset_seen && !reset_last)
        assert (write_no_store1 == !write_valid[1]) else $error("writer 1 store copy differs from the register");
      for (int b = 0; b < 8; b++) begin
        for (int k = 0; k < 2; k++)
          assert (write_hit[b][k] == (write_valid[k] && (write_bank[k] == 3'(b))))
            else $error("write hit of bank %0d, writer %0d differs from the allocator register", b, k);
        assert (!(write_select[b][0] && write_select[b][1])) else $error("both data selects of bank %0d set", b);
        assert (!write_hit[b][1] || write_select[b][1]) else $error("write hit of bank %0d without its data select", b);
        for (int k = 0; k < 2; k++) begin
          if (write_hit[b][k])
            assert (write_address[b] == write_index[k])
              else $error("write address of bank %0d differs from writer %0d's index", b, k);
        end
      end
      assert (!(store[1] && !store[0] && !pick_valid[0])) else $error("writer 1 stored without a bank");
      assert (!(store[1] && store[0] && !pick_valid[1])) else $error("writer 1 stored without a second bank");
      assert (!(store[0] && !pick_valid[0])) else $error("writer 0 stored without a bank");
      for (int b = 0; b < 8; b++) begin
        logic [7:0] higher;
        for (int c = 0; c < 8; c++)
          higher[c] = (c != b) && eligible[c] && ahead[8*c + b];
        assert (first_onehot[b] == (eligible[b] && (higher == 8'd0)))
          else $error("first pick of bank %0d differs from the find-first over the eligible banks", b);
        assert (second_onehot[b] == (eligible[b] && ($countones(higher) == 1)))
          else $error("second pick of bank %0d differs from the find-first over the eligible banks", b);
      end
      assert (pick_valid[0] == (first_onehot != 8'd0)) else $error("first pick differs from the eligible banks");
      assert (pick_valid[1] == (second_onehot != 8'd0)) else $error("second pick differs from the eligible banks");
      assert (pick_valid[1] == ($countones(eligible) >= 2)) else $error("second pick valid differs from the eligible count");
      assert (!(write_valid[0] && write_valid[1] && (write_bank[0] == write_bank[1])))
        else $error("two writers on one bank");
      assert (!(beat_valid[0] && beat_read[0] && beat_valid[1] && beat_read[1] && (beat_bank[0] == beat_bank[1])))
        else $error("two readers on one bank");
      for (int k = 0; k < 2; k++) begin
        for (int j = 0; j < 2; j++) begin
          assert (!(write_valid[k] && beat_valid[j] && beat_read[j] && (write_bank[k] == beat_bank[j])))
            else $error("write and read of bank %0d at one edge", write_bank[k]);
        end
      end
    end
  end

  // Drift bound. Until the first read after a reset, no bank may lie more than two segments
  // beyond DRIFT_FREE below another. Reads free segments in one bank, which the order cannot undo.
  logic read_seen;

  always_ff @(posedge clk) begin
    if (reset)
      read_seen <= 1'b0;
    else if ((beat_valid & beat_read) != 2'b00)
      read_seen <= 1'b1;
  end

  always_ff @(posedge clk) begin
    if (!reset && !read_seen) begin
      for (int c = 0; c < 8; c++) begin
        for (int b = 0; b < 8; b++)
          assert (int'(bank_free[c]) - int'(bank_free[b]) <= int'(DRIFT_FREE) + 2)
            else $error("bank %0d has %0d free segments, %0d below bank %0d with no reads", b, bank_free[b],
                        int'(bank_free[c]) - int'(bank_free[b]), c);
      end
    end
  end

  // Tail count checks. No count may leave 0 to CHANNELS, before or after this cycle's reads. Each
  // count must equal the channels whose tail the queue manager holds unread in the bank, with the
  // segments of the second ingress stage applied on top, since those are counted here one edge
  // earlier. The reference reaches the queue manager and the ingress by their instance names, so it
  // is built in simulation only.
`ifndef SYNTHESIS
  int tails_reference [8];

  always_comb begin
    for (int b = 0; b < 8; b++)
      tails_reference[b] = 0;
    for (int c = 0; c < CHANNELS; c++) begin
      logic       holds;
      logic [2:0] bank;
      holds = u_queue_manager.tail_stored[c];
      bank = u_queue_manager.tail[c][10:8];
      for (int k = 0; k < 2; k++) begin
        if (u_ingress.enqueue_valid[k] && (32'(u_ingress.segment_channel[k]) == c)) begin
          holds = 1'b1;
          bank = u_ingress.enqueue_address[k][10:8];
        end
      end
      if (holds)
        tails_reference[bank]++;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset) begin
      for (int b = 0; b < 8; b++) begin
        int count;
        count = int'(tails_lagging[b]) + int'(tail_arrived[b]) - int'(tail_left[b]);
        assert ((count >= int'(tail_read[b])) && (count <= CHANNELS))
          else $error("tail count of bank %0d leaves its range (%0d)", b, count);
        assert (int'(tails[b]) == tails_reference[b])
          else $error("tail count of bank %0d is %0d, the channels hold %0d", b, tails[b], tails_reference[b]);
      end
    end
  end
`endif

endmodule
