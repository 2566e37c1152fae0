// Unit testbench of the link store (write pool, eight link SRAMs, read bypass) against a pool model
`timescale 1ns/1ps

module pb_link_store_tb;

  localparam int DEPTH = 24;

  typedef struct {
    bit          valid;
    logic [2:0]  bank;
    logic [7:0]  index;
    bit          next_packet;
    logic [17:0] data;
  } write_t;

  logic              clk = 1'b0;
  logic              reset = 1'b1;

  logic [3:0]        push_valid = '0;
  logic [3:0][2:0]   push_bank = '0;
  logic [3:0][7:0]   push_index = '0;
  logic [3:0]        push_next_packet = '0;
  logic [3:0][17:0]  push_data = '0;
  logic [7:0]        occupancy;

  logic [1:0]        walk_read_valid = '0;
  logic [1:0]        walk_read_first = '0;
  logic [1:0][10:0]  walk_read_address = '0;
  logic [1:0][7:0]   walk_read_bank_select = '0;
  logic [1:0]        walk_read_grant;
  logic [1:0][17:0]  walk_read_data;

  logic [1:0]        refill_read_valid = '0;
  logic [1:0]        refill_read_urgent = '0;
  logic [1:0][10:0]  refill_read_address = '0;
  logic [1:0]        refill_read_grant;
  logic [1:0][10:0]  refill_read_data;

  pb_link_store #(
    .POOL_DEPTH (DEPTH)
  ) dut (
    .clk                   (clk),
    .reset                 (reset),
    .link_push_valid       (push_valid),
    .link_push_bank        (push_bank),
    .link_push_index       (push_index),
    .link_push_next_packet (push_next_packet),
    .link_push_data        (push_data),
    .link_pool_occupancy   (occupancy),
    .walk_read_valid       (walk_read_valid),
    .walk_read_first       (walk_read_first),
    .walk_read_address     (walk_read_address),
    .walk_read_bank_select (walk_read_bank_select),
    .walk_read_grant       (walk_read_grant),
    .walk_read_data        (walk_read_data),
    .refill_read_valid     (refill_read_valid),
    .refill_read_urgent    (refill_read_urgent),
    .refill_read_address   (refill_read_address),
    .refill_read_grant     (refill_read_grant),
    .refill_read_data      (refill_read_data)
  );

  always #0.5 clk = !clk;

  // Model state
  logic [17:0] link_field [2048];
  logic [10:0] next_packet_field [2048];
  logic [17:0] ram_link [2048];
  logic [10:0] ram_next_packet [2048];
  write_t      pool [DEPTH];
  write_t      retired [8];
  int          waiting_peak;

  // Stimulus of the coming edge
  write_t      slot [4];
  bit          reader_valid [4];
  logic [10:0] reader_address [4];

  // Counts
  int          cycles;
  int          reads;
  int          errors;
  string       phase;
  int          pool_reads [2];
  int          retired_reads [2];
  int          pool_over_retired_reads [2];
  int          replaced_waiting;
  int          replaced_at_retirement;
  int          replaced_same_cycle;

  function automatic void fail(string text);
    errors++;
    if (errors <= 20)
      $display("ERROR cycle %0d (%s): %s", cycles, phase, text);
  endfunction

  function automatic bit same_field(write_t a, write_t b);
    return a.valid && b.valid && (a.bank == b.bank) && (a.index == b.index) && (a.next_packet == b.next_packet);
  endfunction

  function automatic int waiting();
    int n;
    n = 0;
    foreach (pool[e])
      n += pool[e].valid;
    return n;
  endfunction

  function automatic int banks_waiting();
    bit any [8];
    int n;
    n = 0;
    foreach (pool[e])
      if (pool[e].valid)
        any[pool[e].bank] = 1;
    foreach (any[b])
      n += any[b];
    return n;
  endfunction

  // Pushes that fit the coming edge while the pool keeps four entries free
  function automatic int push_room();
    int room;
    room = DEPTH - 4 - (waiting() - banks_waiting());
    return (room > 4) ? 4 : room;
  endfunction

  function automatic void plan_write(int j, logic [2:0] bank, logic [7:0] index, bit next_packet, logic [17:0] data);
    slot[j].valid = 1;
    slot[j].bank = bank;
    slot[j].index = index;
    slot[j].next_packet = next_packet;
    slot[j].data = next_packet ? {7'd0, data[10:0]} : data;
  endfunction

  function automatic void plan_read(int k, logic [2:0] bank, logic [7:0] index);
    for (int i = 0; i < 4; i++)
      if ((i != k) && reader_valid[i] && (reader_address[i][10:8] == bank))
        $fatal(1, "unit bench: readers %0d and %0d planned on bank %0d", i, k, bank);
    reader_valid[k] = 1;
    reader_address[k] = {bank, index};
  endfunction

  // Other readers on the banks left free, so that a reader that looks at another's address shows
  function automatic void plan_other_reads();
    for (int k = 0; k < 4; k++)
      if (!reader_valid[k]) begin
        bit used [8];
        int bank;
        foreach (reader_valid[i])
          if (reader_valid[i])
            used[reader_address[i][10:8]] = 1;
        do
          bank = $urandom_range(0, 7);
        while (used[bank]);
        plan_read(k, 3'(bank), 8'($urandom_range(0, 255)));
      end
  endfunction

  // Free entries for the four slots: the two lowest and the two highest
  function automatic void entry_choice(output int target [4]);
    int low;
    int high;
    low = 0;
    high = DEPTH - 1;
    while (pool[low].valid) low++;
    target[0] = low++;
    while (pool[low].valid) low++;
    target[1] = low;
    while (pool[high].valid) high--;
    target[2] = high--;
    while (pool[high].valid) high--;
    target[3] = high;
  endfunction

  // One cycle: drive the planned writes and reads, take the edge, then update the model and check
  task automatic step();
    int          target [4];
    int          retiring [8];
    bit          leaving [DEPTH];
    write_t      next_pool [DEPTH];
    logic [17:0] stale_link [4];
    logic [10:0] stale_next_packet [4];
    int          count_before;

    // Drive
    for (int j = 0; j < 4; j++) begin
      push_valid[j] = slot[j].valid;
      push_bank[j] = slot[j].bank;
      push_index[j] = slot[j].index;
      push_next_packet[j] = slot[j].next_packet;
      push_data[j] = slot[j].data;
    end
    for (int k = 0; k < 2; k++) begin
      walk_read_valid[k] = reader_valid[k];
      walk_read_first[k] = 1'($urandom_range(0, 1));
      walk_read_address[k] = reader_address[k];
      walk_read_bank_select[k] = reader_valid[k] ? 8'd1 << reader_address[k][10:8] : 8'd0;
      refill_read_valid[k] = reader_valid[k + 2];
      refill_read_urgent[k] = 1'($urandom_range(0, 1));
      refill_read_address[k] = reader_address[k + 2];
    end
    #0.2;
    if ({refill_read_grant, walk_read_grant} != {refill_read_valid, walk_read_valid})
      fail($sformatf("grants %04b for reads %04b on distinct banks", {refill_read_grant, walk_read_grant},
                     {refill_read_valid, walk_read_valid}));
    for (int k = 0; k < 4; k++) begin
      stale_link[k] = ram_link[reader_address[k]];
      stale_next_packet[k] = ram_next_packet[reader_address[k]];
    end
    count_before = waiting();

    @(posedge clk);
    #0.1;
    cycles++;

    // Retirement: the lowest waiting entry of each bank
    foreach (retiring[b])
      retiring[b] = -1;
    foreach (leaving[e])
      leaving[e] = 0;
    for (int e = DEPTH - 1; e >= 0; e--)
      if (pool[e].valid)
        retiring[pool[e].bank] = e;
    for (int b = 0; b < 8; b++) begin
      retired[b].valid = 0;
      if (retiring[b] >= 0) begin
        retired[b] = pool[retiring[b]];
        leaving[retiring[b]] = 1;
        if (retired[b].next_packet)
          ram_next_packet[{retired[b].bank, retired[b].index}] = retired[b].data[10:0];
        else
          ram_link[{retired[b].bank, retired[b].index}] = retired[b].data;
      end
    end

    // Replacement of waiting writes, and pushes of one cycle in slot order
    for (int j = 0; j < 4; j++)
      for (int e = 0; e < DEPTH; e++)
        if (same_field(slot[j], pool[e])) begin
          if (leaving[e])
            replaced_at_retirement++;
          else
            replaced_waiting++;
          leaving[e] = 1;
        end
    entry_choice(target);
    next_pool = pool;
    for (int e = 0; e < DEPTH; e++)
      if (leaving[e])
        next_pool[e].valid = 0;
    for (int j = 0; j < 4; j++)
      if (slot[j].valid) begin
        bit kept;
        kept = 1;
        for (int k = j + 1; k < 4; k++)
          if (same_field(slot[k], slot[j]))
            kept = 0;
        if (!kept)
          replaced_same_cycle++;
        else
          next_pool[target[j]] = slot[j];
        if (slot[j].next_packet)
          next_packet_field[{slot[j].bank, slot[j].index}] = slot[j].data[10:0];
        else
          link_field[{slot[j].bank, slot[j].index}] = slot[j].data;
      end
    pool = next_pool;
    if (waiting() > waiting_peak)
      waiting_peak = waiting();

    // Occupancy, one cycle late
    if (occupancy != 8'(count_before))
      fail($sformatf("occupancy %0d, model held %0d", occupancy, count_before));

    // Reads: the newest write of each field
    for (int k = 0; k < 4; k++)
      if (reader_valid[k]) begin
        logic [10:0] address;
        logic [17:0] link;
        logic [10:0] want;
        bit          checked [2];
        address = reader_address[k];
        link = link_field[address];
        reads++;
        checked[0] = 1;
        checked[1] = (k >= 2) && !link[11];
        if (k < 2) begin
          if (walk_read_data[k] !== link)
            fail($sformatf("walk %0d bank %0d index %0d link field %05h, expected %05h", k, address[10:8],
                           address[7:0], walk_read_data[k], link));
        end else begin
          string taken;
          want = link[11] ? link[10:0] : next_packet_field[address];
          taken = link[11] ? "next pointer" : "next_packet field";
          if (refill_read_data[k - 2] !== want)
            fail($sformatf("refill %0d bank %0d index %0d %s %03h, expected %03h", k - 2, address[10:8],
                           address[7:0], taken, refill_read_data[k - 2], want));
        end

        // Where each checked field came from, counted when the SRAM returned another value
        for (int f = 0; f < 2; f++)
          if (checked[f]) begin
            write_t probe;
            bit     in_pool;
            bit     at_retirement;
            bit     stale;
            probe.valid = 1;
            probe.bank = address[10:8];
            probe.index = address[7:0];
            probe.next_packet = f;
            in_pool = 0;
            foreach (pool[e])
              if (same_field(pool[e], probe))
                in_pool = 1;
            at_retirement = same_field(retired[address[10:8]], probe);
            stale = f ? (stale_next_packet[k] != next_packet_field[address]) : (stale_link[k] != link);
            if (in_pool && stale)
              pool_reads[f]++;
            if (!in_pool && at_retirement && stale)
              retired_reads[f]++;
            if (in_pool && at_retirement
                && (f ? (retired[address[10:8]].data[10:0] != next_packet_field[address])
                      : (retired[address[10:8]].data != link)))
              pool_over_retired_reads[f]++;
          end
      end

    for (int j = 0; j < 4; j++)
      slot[j].valid = 0;
    for (int k = 0; k < 4; k++)
      reader_valid[k] = 0;
    push_valid = '0;
    walk_read_valid = '0;
    refill_read_valid = '0;
  endtask

  task automatic drain();
    while (waiting() > 0)
      step();
  endtask

  // Directed cases: an older write W1 and a newer write W2 of one field, read by one reader in every
  // cycle. W1 takes the highest entry and waits behind ahead writes of its bank in the lowest
  // entries, so it retires at edge ahead + 1 after its own. W2 follows after between cycles: in the
  // same cycle (a later slot), while W1 waits, at W1's retirement, or after it.
  task automatic two_writes(bit next_packet, int reader, int ahead, int between, logic [2:0] bank, logic [7:0] index);
    int filler;
    phase = $sformatf("two writes, field %0d, reader %0d, %0d ahead, %0d between", next_packet, reader, ahead,
                      between);
    drain();
    filler = 0;
    for (int t = 0; t <= ahead + 4; t++) begin
      if (t == 0)
        plan_write(2, bank, index, next_packet, 18'(18'h2A5A5 ^ (cycles << 4)));
      for (int j = 0; j < 2; j++)
        if (filler < ahead) begin
          plan_write(j, bank, 8'(index + 2 + filler), 0, 18'($urandom()));
          filler++;
        end
      if (t == between)
        plan_write(3, bank, index, next_packet, 18'(18'h15A5A ^ (cycles << 4)));
      plan_read(reader, bank, index);
      plan_other_reads();
      step();
    end
    drain();
  endtask

  // Random phase over a few indexes of each bank, so that fields, halves and readers meet often. The
  // hot bank takes most writes, which fills the pool, and hot is -1 for writes spread over all banks.
  task automatic random_phase(int n, int hot, int indexes);
    phase = (hot < 0) ? "random, all banks" : $sformatf("random, bank %0d hot", hot);
    for (int i = 0; i < n; i++) begin
      int pushes;
      int banks [$];
      pushes = $urandom_range(0, 4);
      if (pushes > push_room())
        pushes = push_room();
      for (int j = 0; j < 4 && pushes > 0; j++)
        if (($urandom_range(0, 3) != 0) || ((4 - j) <= pushes)) begin
          int bank;
          bank = ((hot >= 0) && ($urandom_range(0, 3) != 0)) ? hot : $urandom_range(0, 7);
          plan_write(j, 3'(bank), 8'($urandom_range(0, indexes - 1)), 1'($urandom_range(0, 1)), 18'($urandom()));
          pushes--;
        end
      banks = {0, 1, 2, 3, 4, 5, 6, 7};
      banks.shuffle();
      if (hot >= 0)
        for (int k = 0; k < 3; k++)
          if (banks[k] == hot) begin
            banks[k] = banks[3];
            banks[3] = hot;
          end
      for (int k = 0; k < 4; k++)
        if ($urandom_range(0, 7) != 0)
          plan_read(k, 3'(banks[k]), 8'($urandom_range(0, indexes - 1)));
      step();
    end
    drain();
  endtask

  initial begin
    void'($urandom(32'd5113));
    errors = 0;
    cycles = 0;
    reads = 0;
    waiting_peak = 0;
    for (int e = 0; e < DEPTH; e++)
      pool[e].valid = 0;
    for (int b = 0; b < 8; b++)
      retired[b].valid = 0;
    for (int j = 0; j < 4; j++)
      slot[j].valid = 0;
    for (int k = 0; k < 4; k++)
      reader_valid[k] = 0;
    repeat (3) @(posedge clk);
    #0.1;
    reset = 1'b0;

    // Every field of every segment written once with EOP clear, so that no read meets an unwritten
    // SRAM bit and refills return the next_packet field
    phase = "fill";
    for (int i = 0; i < 256; i++)
      for (int f = 0; f < 2; f++)
        for (int g = 0; g < 2; g++) begin
          for (int j = 0; j < 4; j++)
            plan_write(j, 3'(4 * g + j), 8'(i), 1'(f), 18'($urandom()) & ~18'h00800);
          step();
        end
    drain();

    // Every segment read back, both fields through the refills
    phase = "sweep";
    for (int a = 0; a < 256; a++)
      for (int g = 0; g < 2; g++) begin
        for (int k = 0; k < 4; k++)
          plan_read(k, 3'(4 * g + ((k + a) % 4)), 8'(a));
        step();
      end

    // Directed cases on every bank and reader
    for (int f = 0; f < 2; f++)
      for (int reader = 2 * f; reader < 4; reader++)
        for (int ahead = 0; ahead <= 5; ahead++)
          for (int between = 0; between <= ahead + 2; between++)
            two_writes(1'(f), reader, ahead, between, 3'(cycles % 8), 8'(16 * ahead + 2 * reader + f * 8));

    random_phase(10000, -1, 4);
    for (int b = 0; b < 8; b++)
      random_phase(1500, b, 16);

    phase = "end";
    if (waiting_peak < DEPTH - 4)
      fail($sformatf("the pool never held more than %0d writes", waiting_peak));
    for (int f = 0; f < 2; f++) begin
      if (pool_reads[f] == 0)
        fail($sformatf("no read of field %0d met a waiting write", f));
      if (retired_reads[f] == 0)
        fail($sformatf("no read of field %0d met the write retired at its edge", f));
      if (pool_over_retired_reads[f] == 0)
        fail($sformatf("no read of field %0d met a waiting write and an older retired one", f));
    end
    if ((replaced_waiting == 0) || (replaced_at_retirement == 0) || (replaced_same_cycle == 0))
      fail("a write was never replaced while waiting, at its retirement and in its own cycle");
    $display("SUMMARY cycles=%0d reads=%0d pool_reads=%0d/%0d retired_reads=%0d/%0d pool_over_retired=%0d/%0d",
             cycles, reads, pool_reads[0], pool_reads[1], retired_reads[0], retired_reads[1],
             pool_over_retired_reads[0], pool_over_retired_reads[1]);
    $display("SUMMARY replaced_waiting=%0d replaced_at_retirement=%0d replaced_same_cycle=%0d peak=%0d errors=%0d",
             replaced_waiting, replaced_at_retirement, replaced_same_cycle, waiting_peak, errors);
    if (errors == 0)
      $display("UNIT PASS");
    else
      $display("UNIT FAIL");
    $finish;
  end

  initial begin
    #1000000;
    $display("ERROR watchdog");
    $display("UNIT FAIL");
    $finish;
  end

endmodule
