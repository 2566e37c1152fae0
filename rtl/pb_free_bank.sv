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
  // segment is then masked at the end, so the late register reaches only a select. Every search is
  // a prefix tree (any, at least two) over the lower bits, and every index an OR of the one-hot
  // positions, so the depth grows with the log of the width. An increment or a priority loop here
  // was built as a ripple chain.
  function automatic logic [31:0] prefix16(input logic [15:0] bits);
    logic [15:0] any;
    logic [15:0] two;
    any = bits;
    two = '0;
    for (int s = 0; s < 4; s++) begin
      two = two | (two << (1 << s)) | (any & (any << (1 << s)));
      any = any | (any << (1 << s));
    end
    return {two, any};
  endfunction

  function automatic logic [3:0] position16(input logic [15:0] onehot);
    position16 = '0;
    for (int i = 0; i < 16; i++)
      position16 = position16 | ({4{onehot[i]}} & 4'(i));
  endfunction

  logic [15:0]       group_any;
  logic [15:0]       group_two;
  logic [15:0][15:0] group_lowest;
  logic [15:0][3:0]  group_first;
  logic [15:0][3:0]  group_second;
  logic [15:0]       lowest_group;
  logic [15:0]       next_group;
  logic [3:0]        lowest_group_index;
  logic [3:0]        next_group_index;
  logic              second_in_lowest;
  logic [7:0]        lowest;
  logic [7:0]        second;
  logic              lowest_valid;
  logic              second_valid;
  logic [15:0]       held_match;
  logic              held_lowest;

  // Within each group of 16
  always_comb begin
    for (int g = 0; g < 16; g++) begin
      logic [15:0] bits;
      logic [31:0] count;
      logic [31:0] below;
      logic [15:0] second_onehot;
      bits = bitmap[16*g +: 16];
      count = prefix16(bits);
      below = count << 1;
      group_lowest[g] = bits & ~below[15:0];
      second_onehot = bits & below[15:0] & ~{below[31:17], 1'b0};
      group_any[g] = count[15];
      group_two[g] = count[31];
      group_first[g] = position16(group_lowest[g]);
      group_second[g] = position16(second_onehot);
    end
  end

  // Across the groups
  always_comb begin
    logic [31:0] count;
    logic [31:0] below;
    count = prefix16(group_any);
    below = count << 1;
    lowest_group = group_any & ~below[15:0];
    next_group = group_any & below[15:0] & ~{below[31:17], 1'b0};
    lowest_group_index = position16(lowest_group);
    next_group_index = position16(next_group);
    second_in_lowest = |(group_two & lowest_group);
    lowest_valid = count[15];
    second_valid = second_in_lowest || count[31];
    lowest[7:4] = lowest_group_index;
    lowest[3:0] = '0;
    second[7:4] = second_in_lowest ? lowest_group_index : next_group_index;
    second[3:0] = '0;
    for (int g = 0; g < 16; g++) begin
      lowest[3:0] = lowest[3:0] | ({4{lowest_group[g]}} & group_first[g]);
      second[3:0] = second[3:0] | ({4{lowest_group[g] && second_in_lowest}} & group_second[g])
                                | ({4{next_group[g] && !second_in_lowest}} & group_first[g]);
    end
  end

  // Held segment against the lowest, compared one-hot in every group
  always_comb begin
    for (int g = 0; g < 16; g++)
      held_match[g] = held_high[g] && |(held_low & group_lowest[g]);
    held_lowest = |(held_match & lowest_group);
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      index_valid <= 1'b1;
      index <= 8'd0;
    end else begin
      index_valid <= held_lowest ? second_valid : lowest_valid;
      index <= held_lowest ? second : lowest;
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
      assert ((held_lowest ? second_valid : lowest_valid) == (available != '0))
        else $error("free index valid differs from the masked bitmap");
      if (available != '0)
        assert ((held_lowest ? second : lowest) == reference_index)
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
