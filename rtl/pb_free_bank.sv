// Free bitmap of one bank with its lowest free index (one cycle behind the bitmap) and free count
module pb_free_bank (
  input  logic       clk,
  input  logic       reset,

  input  logic       held,
  input  logic [7:0] held_index,
  input  logic       free,
  input  logic [7:0] free_index,

  output logic       index_valid,
  output logic [7:0] index,
  output logic [8:0] count
);

  logic [255:0] bitmap;

  // The allocation comes from the allocator register, one edge after the choice. Its bitmap bit is
  // cleared at the next edge, and until then the lowest-index search masks it, so the index is the
  // same as with a direct clear.

  // Index decode in two 16-way halves
  logic [15:0] held_high;
  logic [15:0] held_low;
  logic [15:0] free_high;
  logic [15:0] free_low;

  always_comb begin
    held_high = '0;
    held_low = '0;
    free_high = '0;
    free_low = '0;
    held_high[held_index[7:4]] = held;
    held_low[held_index[3:0]] = 1'b1;
    free_high[free_index[7:4]] = free;
    free_low[free_index[3:0]] = 1'b1;
  end

  for (genvar i = 0; i < 256; i++) begin : gen_bit
    logic held_hit;
    logic free_hit;

    assign held_hit = held_high[i/16] && held_low[i%16];
    assign free_hit = free_high[i/16] && free_low[i%16];

    always_ff @(posedge clk) begin
      if (reset)
        bitmap[i] <= 1'b1;
      else if (held_hit || free_hit)
        bitmap[i] <= free_hit;
    end
  end

  // Lowest and second-lowest free index of the bitmap, found without the held allocation. The held
  // segment is then masked at the end, so the late register reaches only a select. The search is a
  // tree of 4-way merges (bits to nibbles, groups of 16, quarters, the bank), each taking the
  // lowest and next non-empty part by one-hot selects, so the depth grows with the log of the
  // width. An increment or a priority loop here was built as a ripple chain.
  typedef struct packed {
    logic       any;
    logic       two;
    logic [7:0] first;
    logic [7:0] second;
  } search_t;

  function automatic search_t merge4(input search_t [3:0] part, input int width);
    logic [3:0] lowest;
    logic [3:0] next;
    logic       seen_one;
    logic       seen_two;
    logic       in_lowest;
    logic [7:0] lowest_position;
    logic [7:0] next_position;

    seen_one = 1'b0;
    seen_two = 1'b0;
    for (int i = 0; i < 4; i++) begin
      lowest[i] = part[i].any && !seen_one;
      next[i] = part[i].any && seen_one && !seen_two;
      seen_two = seen_two || (seen_one && part[i].any);
      seen_one = seen_one || part[i].any;
    end
    in_lowest = |({part[3].two, part[2].two, part[1].two, part[0].two} & lowest);

    lowest_position = '0;
    next_position = '0;
    merge4.first = '0;
    merge4.second = '0;
    for (int i = 0; i < 4; i++) begin
      lowest_position = lowest_position | ({8{lowest[i]}} & (8'(i) << width));
      next_position = next_position | ({8{next[i]}} & (8'(i) << width));
      merge4.first = merge4.first | ({8{lowest[i]}} & part[i].first);
      merge4.second = merge4.second | ({8{lowest[i] && in_lowest}} & part[i].second)
                                    | ({8{next[i] && !in_lowest}} & part[i].first);
    end
    merge4.first = merge4.first | lowest_position;
    merge4.second = merge4.second | (in_lowest ? lowest_position : next_position);
    merge4.any = seen_one;
    merge4.two = in_lowest || seen_two;
  endfunction

  search_t [63:0] nibble;
  search_t [15:0] group;
  search_t [3:0]  quarter;
  search_t        result;
  logic [15:0]    group_any;
  logic [15:0]    held_match;
  logic [15:0]    held_above;
  logic           held_lowest;

  always_comb begin
    for (int n = 0; n < 64; n++) begin
      search_t [3:0] bits;
      for (int i = 0; i < 4; i++)
        bits[i] = '{any: bitmap[4*n + i], two: 1'b0, first: 8'd0, second: 8'd0};
      nibble[n] = merge4(bits, 0);
    end
    for (int g = 0; g < 16; g++)
      group[g] = merge4(nibble[4*g +: 4], 2);
    for (int q = 0; q < 4; q++)
      quarter[q] = merge4(group[4*q +: 4], 4);
    result = merge4(quarter, 6);
  end

  // Held segment against the lowest: it is the lowest of its group, and no lower group has a free
  // segment. held_high is one-hot, so the compare runs in every group in parallel with the merges.
  // The lower groups come from a compare of the held index, since an OR over the decoded groups
  // was built as a chain.
  always_comb begin
    for (int g = 0; g < 16; g++) begin
      group_any[g] = group[g].any;
      held_match[g] = held_high[g] && (group[g].first[3:0] == held_index[3:0]);
      held_above[g] = held && (held_index[7:4] > 4'(g));
    end
    held_lowest = |held_match && !(|(group_any & held_above));
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      index_valid <= 1'b1;
      index <= 8'd0;
    end else begin
      index_valid <= held_lowest ? result.two : result.any;
      index <= held_lowest ? result.second : result.first;
    end
  end

  // Count: the allocation is applied one edge late from the held flag, and the output subtracts
  // it again, so the late choice reaches no adder
  logic [8:0] count_lagging;

  always_ff @(posedge clk) begin
    if (reset)
      count_lagging <= 9'd256;
    else
      count_lagging <= count_lagging + {8'd0, free} - {8'd0, held};
  end

  assign count = count_lagging - {8'd0, held};

  // Checks, with the direct search of the masked bitmap as the reference
  logic [255:0] available;
  logic [7:0]   reference_index;

  always_comb begin
    available = bitmap;
    if (held)
      available[held_index] = 1'b0;
    reference_index = '0;
    for (int i = 255; i >= 0; i--) begin
      if (available[i])
        reference_index = 8'(i);
    end
  end

  always_ff @(posedge clk) begin
    if (!reset) begin
      assert ((held_lowest ? result.two : result.any) == (available != '0))
        else $error("free index valid differs from the masked bitmap");
      if (available != '0)
        assert ((held_lowest ? result.second : result.first) == reference_index)
          else $error("free index differs from the lowest free segment");
      if (held)
        assert (bitmap[held_index]) else $error("held segment %0d is not free", held_index);
      if (held && free)
        assert (held_index != free_index) else $error("segment %0d freed before its allocation cleared", free_index);
      if (free)
        assert (!bitmap[free_index]) else $error("freed segment %0d is free already", free_index);
    end
  end

endmodule
