// Link store: eight link SRAMs, their shared write pool, and the read port arbitration.
// Up to four link writes a cycle arrive from the ingress lookup, possibly all for one bank, and wait
// in the pool until their bank's write port is free. Four readers (two walks, two head refills) share the eight read ports; a refill that
// has already waited goes first, then first reads of packets, then other refills, then walks that
// follow their lists, with the two walks taking turns when they meet on one bank.
module pb_link_store #(
  parameter int POOL_DEPTH = 112
) (
  input  logic              clk,
  input  logic              reset,

  input  logic [3:0]        link_push_valid,
  input  logic [3:0][2:0]   link_push_bank,
  input  logic [3:0][7:0]   link_push_index,
  input  logic [3:0]        link_push_next_packet,
  input  logic [3:0][17:0]  link_push_data,
  output logic [7:0]        link_pool_occupancy,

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

  logic [7:0]              bank_read_valid;
  logic [7:0][7:0]         bank_read_index;
  logic [28:0]             bank_read_data [8];

  logic [7:0]              retire_valid;
  logic [7:0][7:0]         retire_index;
  logic [7:0]              retire_next_packet;
  logic [7:0][17:0]        retire_data;
  logic [3:0][10:0]        pool_read_address;
  logic [3:0]              pool_link_hit;
  logic [3:0][17:0]        pool_link_data;
  logic [3:0]              pool_next_packet_hit;
  logic [3:0][10:0]        pool_next_packet_data;

  pb_link_pool #(
    .DEPTH (POOL_DEPTH)
  ) u_pool (
    .clk                (clk),
    .reset              (reset),
    .push_valid         (link_push_valid),
    .push_bank          (link_push_bank),
    .push_index         (link_push_index),
    .push_next_packet   (link_push_next_packet),
    .push_data          (link_push_data),
    .retire_valid       (retire_valid),
    .retire_index       (retire_index),
    .retire_next_packet (retire_next_packet),
    .retire_data        (retire_data),
    .read_address       (pool_read_address),
    .link_hit           (pool_link_hit),
    .link_data          (pool_link_data),
    .next_packet_hit    (pool_next_packet_hit),
    .next_packet_data   (pool_next_packet_data),
    .occupancy          (link_pool_occupancy)
  );

  assign pool_read_address = {refill_read_address, walk_read_address};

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

  // Banks. A retired write fills one half of its word through the mask.
  for (genvar b = 0; b < 8; b++) begin : gen_bank
    logic        read_upper;
    // The reserved bits 31:29 of each half are written as zero and never read
    /* verilator lint_off UNUSEDSIGNAL */
    logic [63:0] ram_read_data;
    /* verilator lint_on UNUSEDSIGNAL */
    logic [31:0] half_word;
    logic [31:0] half_mask;

    always_comb begin
      half_word = '0;
      half_mask = '0;
      if (retire_next_packet[b]) begin
        half_word[28:18] = retire_data[b][10:0];
        half_mask[28:18] = '1;
      end else begin
        half_word[17:0] = retire_data[b];
        half_mask[17:0] = '1;
        half_mask[31:29] = '1;
      end
    end

    pb_regfile_128x64 u_ram (
      .clk           (clk),
      .read_enable   (bank_read_valid[b]),
      .read_address  (bank_read_index[b][7:1]),
      .read_data     (ram_read_data),
      .write_enable  (retire_valid[b]),
      .write_address (retire_index[b][7:1]),
      .write_data    ({half_word, half_word}),
      .write_mask    (retire_index[b][0] ? {half_mask, 32'd0} : {32'd0, half_mask})
    );

    always_ff @(posedge clk) begin
      read_upper <= bank_read_index[b][0];
    end

    assign bank_read_data[b] = read_upper ? ram_read_data[60:32] : ram_read_data[28:0];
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

  logic [1:0][17:0]  walk_ram;
  logic [1:0][17:0]  refill_link;
  logic [1:0][10:0]  refill_ram_next_packet;

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      walk_ram[k] = '0;
      refill_link[k] = '0;
      refill_ram_next_packet[k] = '0;
      for (int b = 0; b < 8; b++) begin
        walk_ram[k] = walk_ram[k] | ({18{reader_select[k][b]}} & bank_read_data[b][17:0]);
        refill_link[k] = refill_link[k] | ({18{reader_select[k+2][b]}} & bank_read_data[b][17:0]);
        refill_ram_next_packet[k] = refill_ram_next_packet[k] | ({11{reader_select[k+2][b]}} & bank_read_data[b][28:18]);
      end
      walk_read_data[k] = pool_link_hit[k] ? pool_link_data[k] : walk_ram[k];
      refill_next[k] = pool_link_hit[k+2] ? pool_link_data[k+2][10:0] : refill_link[k][10:0];
      refill_eop[k] = pool_link_hit[k+2] ? pool_link_data[k+2][11] : refill_link[k][11];
      refill_next_packet[k] = pool_next_packet_hit[k+2] ? pool_next_packet_data[k+2] : refill_ram_next_packet[k];
      refill_read_data[k] = refill_eop[k] ? refill_next[k] : refill_next_packet[k];
    end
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
