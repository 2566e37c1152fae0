// Write queue and read bypass of one link SRAM, which sits beside it as u_ram.
// Link writes queue here and retire one per cycle into the SRAM, oldest first. A read returns
// the SRAM word overlaid with every queued entry for the same segment, the newest one winning,
// and with the entry that retired at the read edge, because the SRAM reads before it writes.
// Older writes of a field are hidden when a newer one is pushed, so the read needs no priority.
module pb_link_bank (
  input  logic             clk,
  input  logic             reset,

  input  logic [3:0]       push_valid,
  input  logic [3:0][7:0]  push_index,
  input  logic [3:0]       push_next_packet,
  input  logic [3:0][17:0] push_data,
  output logic [3:0]       count,

  input  logic             read_valid,
  input  logic [7:0]       read_index,
  output logic [28:0]      read_data,

  output logic             ram_read_enable,
  output logic [6:0]       ram_read_address,
  // The reserved bits 31:29 of each half are written as zero and never read
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0]      ram_read_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic             ram_write_enable,
  output logic [6:0]       ram_write_address,
  output logic [63:0]      ram_write_data,
  output logic [63:0]      ram_write_mask
);

  localparam int DEPTH = 8;

  typedef struct packed {
    logic [7:0]  index;
    logic        next_packet;
    logic [17:0] data;
  } entry_t;

  entry_t [DEPTH-1:0] queue;
  entry_t             retired;
  logic               retired_valid;
  logic [7:0]         read_index_q;
  logic               read_upper;

  logic               pop;
  logic [3:0]         base;
  logic [2:0]         push_count;
  entry_t [3:0]       push_entry;

  logic [31:0]        half_word;
  logic [31:0]        half_mask;

  // Queue, shift register with the oldest entry at 0
  assign pop = (count != 4'd0);
  assign base = count - {3'd0, pop};
  // Pushes come in slot order with holes, oldest first
  assign push_count = {2'd0, push_valid[0]} + {2'd0, push_valid[1]} + {2'd0, push_valid[2]} + {2'd0, push_valid[3]};

  for (genvar j = 0; j < 4; j++) begin : gen_push
    assign push_entry[j] = {push_index[j], push_next_packet[j], push_data[j]};
  end

  // Entry of each slot as a one-hot position: the base shifted past the earlier valid slots, so
  // that the late valid bits only steer shifts and selects
  logic [DEPTH+3:0] position [4];

  assign position[0] = (DEPTH+4)'(1) << base;
  assign position[1] = push_valid[0] ? (position[0] << 1) : position[0];
  assign position[2] = push_valid[1] ? (position[1] << 1) : position[1];
  assign position[3] = push_valid[2] ? (position[2] << 1) : position[2];

  always_ff @(posedge clk) begin
    for (int e = 0; e < DEPTH; e++) begin
      logic [3:0] take;
      for (int j = 0; j < 4; j++)
        take[j] = push_valid[j] && position[j][e];
      if (take != 4'd0) begin
        queue[e] <= ({$bits(entry_t){take[0]}} & push_entry[0]) | ({$bits(entry_t){take[1]}} & push_entry[1])
                  | ({$bits(entry_t){take[2]}} & push_entry[2]) | ({$bits(entry_t){take[3]}} & push_entry[3]);
      end else if (pop && (e < DEPTH - 1)) begin
        queue[e] <= queue[e+1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset)
      count <= 4'd0;
    else
      count <= base + {1'b0, push_count};
  end

  // Retire into the SRAM
  always_comb begin
    half_word = '0;
    half_mask = '0;
    if (queue[0].next_packet) begin
      half_word[28:18] = queue[0].data[10:0];
      half_mask[28:18] = '1;
    end else begin
      half_word[17:0] = queue[0].data;
      half_mask[17:0] = '1;
      half_mask[31:29] = '1;
    end
    ram_write_data = {half_word, half_word};
    ram_write_mask = queue[0].index[0] ? {half_mask, 32'd0} : {32'd0, half_mask};
  end

  always_ff @(posedge clk) begin
    retired <= queue[0];
  end

  always_ff @(posedge clk) begin
    if (reset)
      retired_valid <= 1'b0;
    else
      retired_valid <= pop;
  end

  assign ram_write_enable = pop;
  assign ram_write_address = queue[0].index[7:1];
  assign ram_read_enable = read_valid;
  assign ram_read_address = read_index[7:1];

  // Visibility flags: an entry is visible to the bypass while it is queued and no newer entry
  // writes the same field. A push clears the flag of every older entry with its index and field,
  // so at most one of the retired entry and the queue entries matches a read of either field.
  logic [DEPTH:0]     link_visible;
  logic [DEPTH:0]     next_packet_visible;
  logic [DEPTH-1:0]   superseded;
  logic [3:0]         push_superseded;

  function automatic logic same_field(input entry_t a, input entry_t b);
    return (a.index == b.index) && (a.next_packet == b.next_packet);
  endfunction

  always_comb begin
    for (int e = 0; e < DEPTH; e++) begin
      superseded[e] = 1'b0;
      for (int j = 0; j < 4; j++)
        superseded[e] = superseded[e] || (push_valid[j] && same_field(push_entry[j], queue[e]));
    end
    for (int j = 0; j < 4; j++) begin
      push_superseded[j] = 1'b0;
      for (int k = j + 1; k < 4; k++)
        push_superseded[j] = push_superseded[j] || (push_valid[k] && same_field(push_entry[k], push_entry[j]));
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      link_visible <= '0;
      next_packet_visible <= '0;
    end else begin
      link_visible[0] <= pop && link_visible[1] && !superseded[0];
      next_packet_visible[0] <= pop && next_packet_visible[1] && !superseded[0];
      for (int e = 0; e < DEPTH; e++) begin
        logic [3:0] take;
        logic       from_link;
        logic       from_next_packet;
        for (int j = 0; j < 4; j++)
          take[j] = push_valid[j] && position[j][e];
        // The entry that lands here: the next one up after a pop, none at the top
        if (pop && (e == DEPTH - 1)) begin
          from_link = 1'b0;
          from_next_packet = 1'b0;
        end else begin
          from_link = link_visible[pop ? e + 2 : e + 1] && !superseded[pop ? e + 1 : e];
          from_next_packet = next_packet_visible[pop ? e + 2 : e + 1] && !superseded[pop ? e + 1 : e];
        end
        link_visible[e+1] <= from_link;
        next_packet_visible[e+1] <= from_next_packet;
        for (int j = 0; j < 4; j++) begin
          if (take[j]) begin
            link_visible[e+1] <= !push_next_packet[j] && !push_superseded[j];
            next_packet_visible[e+1] <= push_next_packet[j] && !push_superseded[j];
          end
        end
      end
    end
  end

  // Read bypass
  always_ff @(posedge clk) begin
    read_index_q <= read_index;
  end

  // The half select has its own copy of index bit 0, so that the compare flops drive only the nine
  // slot compares. The copy resets high to keep synthesis from merging it with read_index_q[0].
  always_ff @(posedge clk) begin
    if (reset)
      read_upper <= 1'b1;
    else
      read_upper <= read_index[0];
  end

  // The hits come from flops only and are exclusive, so the bypass is one AND-OR formed while
  // the SRAM reads, and the SRAM word passes a half select and one final select
  entry_t [DEPTH:0] slot;
  logic [DEPTH:0]   slot_match;
  logic [DEPTH:0]   link_hit;
  logic [DEPTH:0]   next_packet_hit;
  logic [17:0]      link_bypass;
  logic [10:0]      next_packet_bypass;
  logic [28:0]      ram_half;

  assign slot = {queue, retired};

  always_comb begin
    link_bypass = '0;
    next_packet_bypass = '0;
    for (int s = 0; s <= DEPTH; s++) begin
      slot_match[s] = (slot[s].index == read_index_q);
      link_hit[s] = slot_match[s] && link_visible[s];
      next_packet_hit[s] = slot_match[s] && next_packet_visible[s];
      link_bypass = link_bypass | ({18{link_hit[s]}} & slot[s].data);
      next_packet_bypass = next_packet_bypass | ({11{next_packet_hit[s]}} & slot[s].data[10:0]);
    end

    ram_half = read_upper ? ram_read_data[60:32] : ram_read_data[28:0];
    read_data[17:0] = (link_hit != '0) ? link_bypass : ram_half[17:0];
    read_data[28:18] = (next_packet_hit != '0) ? next_packet_bypass : ram_half[28:18];
  end

  // Checks
  logic reset_last;

  always_ff @(posedge clk) begin
    reset_last <= reset;
  end

  always_ff @(posedge clk) begin
    if (!reset) begin
      assert ({1'b0, base} + {2'd0, push_count} <= 5'(DEPTH))
        else $error("link write queue overflow");
      if (!reset_last)
        assert (read_upper == read_index_q[0]) else $error("link half select copy differs from the read index");
      assert ($onehot0(link_hit) && $onehot0(next_packet_hit)) else $error("link bypass hits more than one entry");
      for (int s = 1; s <= DEPTH; s++)
        assert (!(link_visible[s] || next_packet_visible[s]) || (4'(s - 1) < count))
          else $error("link bypass entry %0d visible outside the queue", s - 1);
    end
  end

  // The bypass must equal the newest queued write of the field, the retired entry oldest
  always_ff @(posedge clk) begin
    if (!reset) begin
      logic        link_found;
      logic        next_packet_found;
      logic [17:0] link_expect;
      logic [10:0] next_packet_expect;
      link_found = 1'b0;
      next_packet_found = 1'b0;
      link_expect = '0;
      next_packet_expect = '0;
      for (int s = 0; s <= DEPTH; s++) begin
        if (((s == 0) ? retired_valid : (4'(s - 1) < count)) && (slot[s].index == read_index_q)) begin
          if (slot[s].next_packet) begin
            next_packet_found = 1'b1;
            next_packet_expect = slot[s].data[10:0];
          end else begin
            link_found = 1'b1;
            link_expect = slot[s].data;
          end
        end
      end
      assert ((link_found == (link_hit != '0)) && (!link_found || (link_bypass == link_expect)))
        else $error("link bypass differs from the newest queued link write");
      assert ((next_packet_found == (next_packet_hit != '0))
              && (!next_packet_found || (next_packet_bypass == next_packet_expect)))
        else $error("link bypass differs from the newest queued next_packet write");
    end
  end

endmodule
