// Link store: eight link banks, the routing of queued link writes, and the read port arbitration.
// Up to four link writes a cycle arrive from the ingress lookup, possibly all for one bank; each
// bank gets its own in slot order. Four readers (two walks, two head refills) share the eight read ports; a refill that
// has already waited goes first, then first reads of packets, then other refills, then walks that
// follow their lists, with the two walks taking turns when they meet on one bank.
module pb_link_store (
  input  logic              clk,
  input  logic              reset,

  input  logic [3:0]        link_push_valid,
  input  logic [3:0][2:0]   link_push_bank,
  input  logic [3:0][7:0]   link_push_index,
  input  logic [3:0]        link_push_next_packet,
  input  logic [3:0][17:0]  link_push_data,
  output logic [7:0][3:0]   link_queue_count,
  output logic [3:0]        link_queue_depth_max,

  input  logic [1:0]        walk_read_valid,
  input  logic [1:0]        walk_read_first,
  input  logic [1:0][10:0]  walk_read_address,
  input  logic [1:0][7:0]   walk_read_bank_select,
  output logic [1:0]        walk_read_grant,
  output logic [1:0][17:0]  walk_read_data,

  input  logic [1:0]        refill_read_valid,
  input  logic [1:0]        refill_read_urgent,
  input  logic [1:0][10:0]  refill_read_address,
  output logic [1:0]        refill_read_grant,
  output logic [1:0][10:0]  refill_read_data
);

  // Readers 0 and 1 are the walks, 2 and 3 the refills
  logic [3:0]        reader_valid;
  logic [1:0]        reader_class   [4];
  logic [2:0]        reader_bank    [4];
  logic [7:0]        reader_index   [4];
  logic [3:0]        reader_grant;
  logic              walk_turn;
  logic [3:0]        deepest;

  logic [7:0][3:0]         bank_push_valid;
  logic [7:0][3:0][7:0]    bank_push_index;
  logic [7:0][3:0]         bank_push_next_packet;
  logic [7:0][3:0][17:0]   bank_push_data;
  logic [7:0]              bank_read_valid;
  logic [7:0][7:0]         bank_read_index;
  logic [28:0]             bank_read_data [8];

  // Push routing: every bank sees the four slots in order, with holes for other banks
  for (genvar b = 0; b < 8; b++) begin : gen_route
    always_comb begin
      for (int s = 0; s < 4; s++) begin
        bank_push_valid[b][s] = link_push_valid[s] && (link_push_bank[s] == 3'(b));
        bank_push_index[b][s] = link_push_index[s];
        bank_push_next_packet[b][s] = link_push_next_packet[s];
        bank_push_data[b][s] = link_push_data[s];
      end
    end
  end

  // Read arbitration
  assign reader_valid = {refill_read_valid, walk_read_valid};

  for (genvar k = 0; k < 2; k++) begin : gen_reader
    assign reader_class[k] = walk_read_first[k] ? 2'd2 : 2'd0;
    assign reader_class[k+2] = refill_read_urgent[k] ? 2'd3 : 2'd1;
    assign reader_bank[k] = walk_read_address[k][10:8];
    assign reader_index[k] = walk_read_address[k][7:0];
    assign reader_bank[k+2] = refill_read_address[k][10:8];
    assign reader_index[k+2] = refill_read_address[k][7:0];
  end

  // Precedence of reader j over reader i on a shared bank
  function automatic logic beats(input int j, input int i, input logic [1:0] class_j, input logic [1:0] class_i,
                                 input logic turn);
    if (class_j != class_i)
      return class_j > class_i;
    if ((j < 2) && (i < 2))
      return (j == 0) ? !turn : turn;
    return j < i;
  endfunction

  // Grants by pairwise precedence, kept for the checks and the turn
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      reader_grant[i] = reader_valid[i];
      for (int j = 0; j < 4; j++) begin
        if ((j != i) && reader_valid[j] && (reader_bank[j] == reader_bank[i])
            && beats(j, i, reader_class[j], reader_class[i], walk_turn))
          reader_grant[i] = 1'b0;
      end
    end
  end


  // The turn passes only when a walk takes the shared bank. A refill that takes it leaves the turn
  // where it is, because refills that land on alternate cycles would otherwise starve one walk.
  always_ff @(posedge clk) begin
    if (reset)
      walk_turn <= 1'b0;
    else if (reader_valid[0] && reader_valid[1] && (reader_bank[0] == reader_bank[1])
             && (reader_class[0] == reader_class[1]) && (walk_read_grant != 2'b00))
      walk_turn <= !walk_turn;
  end

  // Read ports. A bank with any request reads, so the enable needs no grant. The refills' requests
  // and classes come from flops, so only the walks' decoded banks and first flags arrive late.
  logic [7:0]        walk_request [2];
  logic [7:0]        refill_request [2];
  logic [7:0]        refill_any;
  logic [7:0]        refill_urgent;
  logic [7:0][7:0]   refill_index;

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      walk_request[k] = {8{reader_valid[k]}} & walk_read_bank_select[k];
      refill_request[k] = '0;
      refill_request[k][reader_bank[k+2]] = reader_valid[k+2];
    end
    refill_any = refill_request[0] | refill_request[1];
    for (int b = 0; b < 8; b++) begin
      refill_urgent[b] = (refill_request[0][b] && (reader_class[2] == 2'd3))
                         || (refill_request[1][b] && (reader_class[3] == 2'd3));
      // Refill 0 goes first unless only refill 1 is urgent
      if (refill_request[0][b] && !(refill_request[1][b] && (reader_class[3] == 2'd3) && (reader_class[2] != 2'd3)))
        refill_index[b] = reader_index[2];
      else
        refill_index[b] = reader_index[3];
    end
  end

  logic [7:0]        refill_wins;
  logic [7:0]        refill0_chosen;
  logic [7:0]        walk1_index;
  logic [1:0]        walk_priority;

  assign walk_priority[0] = (walk_read_first[0] && !walk_read_first[1])
                            || ((walk_read_first[0] == walk_read_first[1]) && !walk_turn);
  assign walk_priority[1] = !walk_priority[0];

  for (genvar b = 0; b < 8; b++) begin : gen_port
    always_comb begin
      refill_wins[b] = refill_urgent[b] || (refill_any[b] && !(walk_request[0][b] && walk_read_first[0])
                                                          && !(walk_request[1][b] && walk_read_first[1]));
      refill0_chosen[b] = refill_request[0][b]
                          && !(refill_request[1][b] && (reader_class[3] == 2'd3) && (reader_class[2] != 2'd3));
      // Walk 1's index unless walk 0 also reads here and goes first; the index of a bank that
      // does not read is never used
      walk1_index[b] = walk_request[1][b] && !(walk_request[0][b] && walk_priority[0]);
      bank_read_valid[b] = refill_any[b] || walk_request[0][b] || walk_request[1][b];
      if (refill_wins[b])
        bank_read_index[b] = refill_index[b];
      else if (walk1_index[b])
        bank_read_index[b] = reader_index[1];
      else
        bank_read_index[b] = reader_index[0];
    end
  end

  // Walk grants. A walk loses its bank to an urgent refill, to a refill when neither walk there
  // reads a first segment, or to the other walk. Only the bank selects and first flags are late,
  // so each walk's grant is two masked ORs and a compare of the two bank selects.
  logic              same_bank;
  logic [1:0]        lose_urgent;
  logic [1:0]        lose_refill;

  assign same_bank = ((walk_read_bank_select[0] & walk_read_bank_select[1]) != 8'd0);
  for (genvar k = 0; k < 2; k++) begin : gen_walk_grant
    assign lose_urgent[k] = ((walk_read_bank_select[k] & refill_urgent) != 8'd0);
    assign lose_refill[k] = ((walk_read_bank_select[k] & refill_any) != 8'd0) && !walk_read_first[k]
                            && !(reader_valid[1-k] && same_bank && walk_read_first[1-k]);
    assign walk_read_grant[k] = reader_valid[k] && !lose_urgent[k] && !lose_refill[k]
                                && !(reader_valid[1-k] && same_bank && walk_priority[1-k]);
  end

  // Refill grants from the winners of each bank
  assign refill_read_grant[0] = ((refill_request[0] & refill_wins & refill0_chosen) != 8'd0);
  assign refill_read_grant[1] = ((refill_request[1] & refill_wins & ~refill0_chosen) != 8'd0);

  // Banks
  for (genvar b = 0; b < 8; b++) begin : gen_bank
    logic        ram_read_enable;
    logic [6:0]  ram_read_address;
    logic [63:0] ram_read_data;
    logic        ram_write_enable;
    logic [6:0]  ram_write_address;
    logic [63:0] ram_write_data;
    logic [63:0] ram_write_mask;

    pb_link_bank u_bank (
      .clk              (clk),
      .reset            (reset),
      .push_valid       (bank_push_valid[b]),
      .push_index       (bank_push_index[b]),
      .push_next_packet (bank_push_next_packet[b]),
      .push_data        (bank_push_data[b]),
      .count            (link_queue_count[b]),
      .read_valid       (bank_read_valid[b]),
      .read_index       (bank_read_index[b]),
      .read_data        (bank_read_data[b]),
      .ram_read_enable  (ram_read_enable),
      .ram_read_address (ram_read_address),
      .ram_read_data    (ram_read_data),
      .ram_write_enable (ram_write_enable),
      .ram_write_address(ram_write_address),
      .ram_write_data   (ram_write_data),
      .ram_write_mask   (ram_write_mask)
    );

    pb_regfile_128x64 u_ram (
      .clk           (clk),
      .read_enable   (ram_read_enable),
      .read_address  (ram_read_address),
      .read_data     (ram_read_data),
      .write_enable  (ram_write_enable),
      .write_address (ram_write_address),
      .write_data    (ram_write_data),
      .write_mask    (ram_write_mask)
    );
  end

  // Read results, one cycle after the grant, selected by a registered one-hot bank
  logic [7:0]        reader_select [4];

  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++)
      reader_select[i] <= 8'd1 << reader_bank[i];
  end

  // A refill reads a packet's first segment for the packet after it. When that segment is also its
  // packet's EOP, the ingress wrote no next_packet field and the next pointer names the packet
  // instead, so the refill result is a 2:1 select on the EOP bit.
  logic [1:0][10:0]  refill_next;
  logic [1:0]        refill_eop;
  logic [1:0][10:0]  refill_next_packet;

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      walk_read_data[k] = '0;
      refill_next[k] = '0;
      refill_eop[k] = 1'b0;
      refill_next_packet[k] = '0;
      for (int b = 0; b < 8; b++) begin
        walk_read_data[k] = walk_read_data[k] | ({18{reader_select[k][b]}} & bank_read_data[b][17:0]);
        refill_next[k] = refill_next[k] | ({11{reader_select[k+2][b]}} & bank_read_data[b][10:0]);
        refill_eop[k] = refill_eop[k] | (reader_select[k+2][b] & bank_read_data[b][11]);
        refill_next_packet[k] = refill_next_packet[k] | ({11{reader_select[k+2][b]}} & bank_read_data[b][28:18]);
      end
      refill_read_data[k] = refill_eop[k] ? refill_next[k] : refill_next_packet[k];
    end
  end

  // Deepest queue, as a tree of pairwise maxima
  function automatic logic [3:0] larger(input logic [3:0] a, input logic [3:0] b);
    return (a > b) ? a : b;
  endfunction

  always_comb begin
    logic [3:0][3:0] pair;
    for (int p = 0; p < 4; p++)
      pair[p] = larger(link_queue_count[2*p], link_queue_count[2*p+1]);
    deepest = larger(larger(pair[0], pair[1]), larger(pair[2], pair[3]));
  end

  always_ff @(posedge clk) begin
    if (reset)
      link_queue_depth_max <= 4'd0;
    else
      link_queue_depth_max <= deepest;
  end

  // A walk's first read waits at most five cycles. While it waits, urgent refills take its bank in
  // pairs with a cycle between, which goes to a walk, and the other walk takes at most one of those.
  logic [1:0][2:0] first_refused;

  always_ff @(posedge clk) begin
    for (int k = 0; k < 2; k++) begin
      if (reset || !(walk_read_valid[k] && walk_read_first[k]) || walk_read_grant[k])
        first_refused[k] <= 3'd0;
      else if (first_refused[k] != 3'd7)
        first_refused[k] <= first_refused[k] + 3'd1;
    end
  end

  // Checks
  always_ff @(posedge clk) begin
    if (!reset) begin
      for (int k = 0; k < 2; k++)
        assert (!(walk_read_valid[k] && walk_read_first[k] && !walk_read_grant[k] && (first_refused[k] >= 3'd5)))
          else $error("walk %0d first link read refused six cycles in a row", k);
      assert ({refill_read_grant, walk_read_grant} == reader_grant) else $error("link read grants differ from the precedence");
      for (int b = 0; b < 8; b++) begin
        int reads;
        reads = 0;
        for (int i = 0; i < 4; i++) begin
          if (reader_grant[i] && (reader_bank[i] == 3'(b)))
            reads++;
        end
        assert (reads <= 1) else $error("two link reads granted on bank %0d", b);
        assert (bank_read_valid[b] == (reads == 1)) else $error("link bank %0d read enable differs from the grants", b);
        for (int i = 0; i < 4; i++) begin
          if (reader_grant[i] && (reader_bank[i] == 3'(b)))
            assert (bank_read_index[b] == reader_index[i]) else $error("link bank %0d read address is not the granted one", b);
        end
      end
    end
  end

endmodule
