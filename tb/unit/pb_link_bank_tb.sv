// Unit testbench of one link bank (write queue, read bypass and its SRAM) against a queue model
`timescale 1ns/1ps

module pb_link_bank_tb;

  localparam int DEPTH = 8;

  typedef struct {
    logic [7:0]  index;
    logic        next_packet;
    logic [17:0] data;
  } entry_t;

  logic             clk = 1'b0;
  logic             reset = 1'b1;
  logic [3:0]       push_valid = '0;
  logic [3:0][7:0]  push_index = '0;
  logic [3:0]       push_next_packet = '0;
  logic [3:0][17:0] push_data = '0;
  logic [3:0]       count;
  logic             read_valid = 1'b0;
  logic [7:0]       read_index = '0;
  logic [28:0]      read_data;

  logic             ram_read_enable;
  logic [6:0]       ram_read_address;
  logic [63:0]      ram_read_data;
  logic             ram_write_enable;
  logic [6:0]       ram_write_address;
  logic [63:0]      ram_write_data;
  logic [63:0]      ram_write_mask;

  pb_link_bank dut (
    .clk              (clk),
    .reset            (reset),
    .push_valid       (push_valid),
    .push_index       (push_index),
    .push_next_packet (push_next_packet),
    .push_data        (push_data),
    .count            (count),
    .read_valid       (read_valid),
    .read_index       (read_index),
    .read_data        (read_data),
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

  always #0.5 clk = !clk;

  // Reference model: the link fields of every index, the queue oldest first, one retirement per edge
  entry_t      model_queue [$];
  logic [17:0] model_link [256];
  logic [10:0] model_next_packet [256];
  bit          read_pending;
  logic [7:0]  read_pending_index;
  int          cycles;
  int          reads;
  int          reads_between;
  int          errors;
  string       phase;

  // Pushes of the coming edge, filled by the stimulus in slot order
  entry_t      slot_entry [4];
  bit          slot_used [4];

  function automatic int room();
    int queued;
    queued = model_queue.size();
    return DEPTH - ((queued > 0) ? queued - 1 : 0);
  endfunction

  function automatic int pushes_planned();
    int n;
    n = 0;
    for (int j = 0; j < 4; j++)
      n += slot_used[j];
    return n;
  endfunction

  function automatic void plan(int slot, logic [7:0] index, bit next_packet, logic [17:0] data);
    slot_used[slot] = 1;
    slot_entry[slot].index = index;
    slot_entry[slot].next_packet = next_packet;
    slot_entry[slot].data = next_packet ? {7'd0, data[10:0]} : data;
  endfunction

  function automatic void fail(string text);
    errors++;
    if (errors <= 20)
      $display("ERROR cycle %0d (%s): %s", cycles, phase, text);
  endfunction

  // Newest queued write of each field, over the SRAM image (the retired entry is already in it)
  function automatic logic [28:0] expected(logic [7:0] index, output int link_writes, output int next_packet_writes);
    logic [28:0] value;
    value = {model_next_packet[index], model_link[index]};
    link_writes = 0;
    next_packet_writes = 0;
    foreach (model_queue[i])
      if (model_queue[i].index == index) begin
        if (model_queue[i].next_packet) begin
          value[28:18] = model_queue[i].data[10:0];
          next_packet_writes++;
        end else begin
          value[17:0] = model_queue[i].data;
          link_writes++;
        end
      end
    return value;
  endfunction

  // One cycle: drive the planned pushes and the read, take the edge, then update and check
  task automatic step(bit read, logic [7:0] index);
    entry_t retired;
    bit     has_retired;
    int     link_writes;
    int     next_packet_writes;
    logic [28:0] want;
    if (pushes_planned() > room())
      $fatal(1, "unit bench: %0d pushes planned with room for %0d", pushes_planned(), room());
    for (int j = 0; j < 4; j++) begin
      push_valid[j] = slot_used[j];
      push_index[j] = slot_entry[j].index;
      push_next_packet[j] = slot_entry[j].next_packet;
      push_data[j] = slot_entry[j].data;
    end
    read_valid = read;
    read_index = index;
    @(posedge clk);
    #0.1;
    cycles++;

    // Retire the oldest entry into the image, then append this edge's pushes in slot order
    has_retired = model_queue.size() > 0;
    if (has_retired) begin
      retired = model_queue.pop_front();
      if (retired.next_packet)
        model_next_packet[retired.index] = retired.data[10:0];
      else
        model_link[retired.index] = retired.data;
    end
    for (int j = 0; j < 4; j++)
      if (slot_used[j])
        model_queue.push_back(slot_entry[j]);
    for (int j = 0; j < 4; j++)
      slot_used[j] = 0;
    push_valid = '0;
    read_valid = 1'b0;

    if (count != 4'(model_queue.size()))
      fail($sformatf("count %0d, model holds %0d", count, model_queue.size()));
    if (read) begin
      want = expected(index, link_writes, next_packet_writes);
      if (has_retired && (retired.index == index)) begin
        if (retired.next_packet)
          next_packet_writes++;
        else
          link_writes++;
      end
      reads++;
      if ((link_writes > 1) || (next_packet_writes > 1))
        reads_between++;
      if (read_data[17:0] !== want[17:0])
        fail($sformatf("index %0d link field %05h, expected %05h", index, read_data[17:0], want[17:0]));
      if (read_data[28:18] !== want[28:18])
        fail($sformatf("index %0d next_packet field %03h, expected %03h", index, read_data[28:18], want[28:18]));
    end
  endtask

  task automatic idle(int n);
    repeat (n) step(0, 8'd0);
  endtask

  task automatic drain();
    while (model_queue.size() > 0)
      step(0, 8'd0);
  endtask

  // Directed cases: an older and a newer write of one field, read while both are queued. The older
  // write lands behind exactly ahead entries, then the newer one follows between cycles later.
  task automatic two_writes(bit next_packet, int ahead, int between, logic [7:0] index);
    int filler;
    int extra;
    phase = $sformatf("two writes, field %0d, %0d ahead, %0d between", next_packet, ahead, between);
    drain();
    filler = 0;
    while (model_queue.size() - ((model_queue.size() > 0) ? 1 : 0) + 3 < ahead) begin
      for (int j = 0; j < 4; j++)
        plan(j, 8'(index + 16 + filler++), 0, 18'(cycles + j));
      step(0, 8'd0);
    end
    extra = ahead - (model_queue.size() - ((model_queue.size() > 0) ? 1 : 0));
    for (int j = 0; j < extra; j++)
      plan(j, 8'(index + 16 + filler++), 0, 18'(cycles + j));
    plan(extra, index, next_packet, 18'h2AAAA);
    step(1, index);
    if (model_queue.size() != ahead + 1)
      $fatal(1, "unit bench: older write behind %0d entries, wanted %0d", model_queue.size() - 1, ahead);
    for (int g = 0; g < between; g++)
      step(1, index);
    plan(1, index, next_packet, 18'h15555);
    step(1, index);
    while (model_queue.size() > 0)
      step(1, index);
    step(1, index);
  endtask

  // The newer write pushed at the edge where the older one retires, read at that edge and after
  task automatic push_at_retire(bit next_packet, logic [7:0] index);
    phase = $sformatf("push at retirement, field %0d", next_packet);
    drain();
    plan(0, index, next_packet, 18'h0F0F0);
    step(0, 8'd0);
    plan(2, index, next_packet, 18'h30F0F);
    step(1, index);
    step(1, index);
    step(1, index);
  endtask

  // Two or more writes of one field pushed in one cycle, with other slots between them
  task automatic same_cycle(bit next_packet, logic [3:0] slots, logic [7:0] index);
    phase = $sformatf("same cycle, field %0d, slots %04b", next_packet, slots);
    drain();
    plan(0, 8'(index + 32), 0, 18'h11111);
    step(0, 8'd0);
    for (int j = 0; j < 4; j++)
      if (slots[j])
        plan(j, index, next_packet, 18'(18'h01000 * (j + 1) + cycles));
      else
        plan(j, 8'(index ^ 8'd1), next_packet, 18'h22222);
    step(1, index);
    while (model_queue.size() > 0)
      step(1, index);
  endtask

  // Random phase over four indexes (two words), so fields and halves meet often
  task automatic random_phase(int n);
    phase = "random";
    for (int i = 0; i < n; i++) begin
      int want_pushes;
      want_pushes = $urandom_range(0, 4);
      if (want_pushes > room())
        want_pushes = room();
      for (int j = 0; j < 4 && want_pushes > 0; j++)
        if ($urandom_range(0, 3) != 0 || (4 - j) <= want_pushes) begin
          plan(j, 8'($urandom_range(0, 3)), 1'($urandom_range(0, 1)), 18'($urandom()));
          want_pushes--;
        end
      step($urandom_range(0, 7) != 0, 8'($urandom_range(0, 3)));
    end
    drain();
  endtask

  initial begin
    logic [3:0] slot_sets [8];
    slot_sets = '{4'b0011, 4'b0101, 4'b1001, 4'b0110, 4'b1010, 4'b1100, 4'b0111, 4'b1111};
    void'($urandom(32'd4217));
    errors = 0;
    cycles = 0;
    reads = 0;
    reads_between = 0;
    for (int j = 0; j < 4; j++)
      slot_used[j] = 0;
    repeat (3) @(posedge clk);
    #0.1;
    reset = 1'b0;

    // Every field of every index written once, so that no read meets an unwritten SRAM bit
    phase = "fill";
    for (int i = 0; i < 256; i++)
      for (int f = 0; f < 2; f++) begin
        plan(0, 8'(i), 1'(f), 18'(i * 7 + f * 3));
        step(0, 8'd0);
      end
    drain();

    for (int f = 0; f < 2; f++) begin
      for (int ahead = 0; ahead <= 7; ahead++)
        for (int between = 0; between <= 2; between++)
          two_writes(1'(f), ahead, between, 8'(2 + ahead));
      push_at_retire(1'(f), 8'd9);
      push_at_retire(1'(f), 8'd10);
      foreach (slot_sets[s])
        same_cycle(1'(f), slot_sets[s], 8'd12);
    end
    random_phase(20000);

    phase = "end";
    if (reads_between == 0)
      fail("no read met two queued writes of one field");
    $display("SUMMARY cycles=%0d reads=%0d reads_between_two_writes=%0d errors=%0d", cycles, reads, reads_between, errors);
    if (errors == 0)
      $display("UNIT PASS");
    else
      $display("UNIT FAIL");
    $finish;
  end

  initial begin
    #200000;
    $display("ERROR watchdog");
    $display("UNIT FAIL");
    $finish;
  end

endmodule
