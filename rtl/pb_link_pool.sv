// Shared write pool of the eight link SRAMs.
// Link writes wait here in any free entry until their bank's write port takes them, one per bank
// and cycle, so the writes that gather in one bank use the room of the whole pool. A push drops
// every waiting write of the same field, so the pool never holds two writes of one field and a read
// needs no priority. A read sees the pool after its edge and the write that retired at its edge,
// because the SRAM reads before it writes.
module pb_link_pool #(
  parameter int DEPTH = 112
) (
  input  logic              clk,
  input  logic              reset,

  input  logic [3:0]        push_valid,
  input  logic [3:0][2:0]   push_bank,
  input  logic [3:0][7:0]   push_index,
  input  logic [3:0]        push_next_packet,
  input  logic [3:0][17:0]  push_data,

  output logic [7:0]        retire_valid,
  output logic [7:0][7:0]   retire_index,
  output logic [7:0]        retire_next_packet,
  output logic [7:0][17:0]  retire_data,

  input  logic [3:0][10:0]  read_address,
  output logic [3:0]        link_hit,
  output logic [3:0][17:0]  link_data,
  output logic [3:0]        next_packet_hit,
  output logic [3:0][10:0]  next_packet_data,

  output logic [7:0]        occupancy
);

  typedef struct packed {
    logic [2:0]  bank;
    logic [7:0]  index;
    logic        next_packet;
    logic [17:0] data;
  } entry_t;

  entry_t [DEPTH-1:0] entry;
  logic   [DEPTH-1:0] valid;
  entry_t [3:0]       push_entry;

  for (genvar j = 0; j < 4; j++) begin : gen_push_entry
    assign push_entry[j] = {push_bank[j], push_index[j], push_next_packet[j], push_data[j]};
  end

  /* verilator lint_off UNUSEDSIGNAL */
  function automatic logic same_field(input entry_t a, input entry_t b);
    return (a.bank == b.bank) && (a.index == b.index) && (a.next_packet == b.next_packet);
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  // Free entries: the two lowest and the two highest, one for each push slot
  function automatic logic [DEPTH-1:0] lowest(input logic [DEPTH-1:0] set);
    return set & (~set + DEPTH'(1));
  endfunction

  function automatic logic [DEPTH-1:0] reversed(input logic [DEPTH-1:0] set);
    for (int e = 0; e < DEPTH; e++)
      reversed[e] = set[DEPTH-1-e];
  endfunction

  logic [DEPTH-1:0]      free;
  logic [3:0][DEPTH-1:0] target;

  always_comb begin
    free = ~valid;
    target[0] = lowest(free);
    target[1] = lowest(free & ~target[0]);
    target[2] = reversed(lowest(reversed(free)));
    target[3] = reversed(lowest(reversed(free & ~target[2])));
  end

  // Pushes of one cycle come in slot order, oldest first, and a later one of the same field wins
  logic [3:0] push_kept;

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      push_kept[j] = push_valid[j];
      for (int k = j + 1; k < 4; k++)
        if (push_valid[k] && same_field(push_entry[k], push_entry[j]))
          push_kept[j] = 1'b0;
    end
  end

  // Retirement: the lowest waiting entry of each bank
  logic [7:0][DEPTH-1:0] retire_select;

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      logic [DEPTH-1:0] waiting;
      for (int e = 0; e < DEPTH; e++)
        waiting[e] = valid[e] && (entry[e].bank == 3'(b));
      retire_select[b] = lowest(waiting);
      retire_valid[b] = (waiting != '0);
      retire_index[b] = '0;
      retire_next_packet[b] = 1'b0;
      retire_data[b] = '0;
      for (int e = 0; e < DEPTH; e++) begin
        retire_index[b] = retire_index[b] | ({8{retire_select[b][e]}} & entry[e].index);
        retire_next_packet[b] = retire_next_packet[b] | (retire_select[b][e] & entry[e].next_packet);
        retire_data[b] = retire_data[b] | ({18{retire_select[b][e]}} & entry[e].data);
      end
    end
  end

  // Entries
  logic [DEPTH-1:0] leaving;

  always_comb begin
    for (int e = 0; e < DEPTH; e++) begin
      leaving[e] = 1'b0;
      for (int b = 0; b < 8; b++)
        leaving[e] = leaving[e] || retire_select[b][e];
      for (int j = 0; j < 4; j++)
        leaving[e] = leaving[e] || (push_valid[j] && same_field(push_entry[j], entry[e]));
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < DEPTH; e++) begin
      if (reset)
        valid[e] <= 1'b0;
      else if ((push_kept[0] && target[0][e]) || (push_kept[1] && target[1][e])
               || (push_kept[2] && target[2][e]) || (push_kept[3] && target[3][e]))
        valid[e] <= 1'b1;
      else if (leaving[e])
        valid[e] <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < DEPTH; e++) begin
      for (int j = 0; j < 4; j++)
        if (push_kept[j] && target[j][e])
          entry[e] <= push_entry[j];
    end
  end

  // The write that each bank retired at the last edge
  logic [7:0][7:0]  retired_index;
  logic [7:0]       retired_next_packet;
  logic [7:0][17:0] retired_data;
  logic [7:0]       retired_valid;

  always_ff @(posedge clk) begin
    retired_index <= retire_index;
    retired_next_packet <= retire_next_packet;
    retired_data <= retire_data;
  end

  always_ff @(posedge clk) begin
    if (reset)
      retired_valid <= '0;
    else
      retired_valid <= retire_valid;
  end

  // Read bypass, one per reader. The hits come from flops and are exclusive within the pool, so
  // each field is one AND-OR formed while the SRAM reads; the pool's write is newer than the retired one.
  logic [3:0][10:0] read_address_q;

  always_ff @(posedge clk) begin
    read_address_q <= read_address;
  end

  logic [3:0][DEPTH-1:0] link_match;
  logic [3:0][DEPTH-1:0] next_packet_match;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      logic [2:0]  bank;
      logic        last_match;
      logic        last_next_packet;
      logic [17:0] last_data;
      logic [17:0] link_pool;
      logic [10:0] next_packet_pool;
      bank = read_address_q[k][10:8];
      last_match = retired_valid[bank] && (retired_index[bank] == read_address_q[k][7:0]);
      last_next_packet = retired_next_packet[bank];
      last_data = retired_data[bank];
      link_pool = '0;
      next_packet_pool = '0;
      for (int e = 0; e < DEPTH; e++) begin
        logic hit;
        hit = valid[e] && (entry[e].bank == bank) && (entry[e].index == read_address_q[k][7:0]);
        link_match[k][e] = hit && !entry[e].next_packet;
        next_packet_match[k][e] = hit && entry[e].next_packet;
        link_pool = link_pool | ({18{link_match[k][e]}} & entry[e].data);
        next_packet_pool = next_packet_pool | ({11{next_packet_match[k][e]}} & entry[e].data[10:0]);
      end
      link_hit[k] = (link_match[k] != '0) || (last_match && !last_next_packet);
      next_packet_hit[k] = (next_packet_match[k] != '0) || (last_match && last_next_packet);
      link_data[k] = (link_match[k] != '0) ? link_pool : last_data;
      next_packet_data[k] = (next_packet_match[k] != '0) ? next_packet_pool : last_data[10:0];
    end
  end

  // Occupancy for the peak statistic
  always_ff @(posedge clk) begin
    if (reset)
      occupancy <= '0;
    else
      occupancy <= 8'($countones(valid));
  end

  // Checks
  always_ff @(posedge clk) begin
    if (!reset) begin
      assert ($countones(free) >= 4) else $error("link write pool has fewer than four free entries");
      for (int k = 0; k < 4; k++)
        assert ($onehot0(link_match[k]) && $onehot0(next_packet_match[k])) else $error("link pool read %0d hits two writes of one field", k);
    end
  end

endmodule
