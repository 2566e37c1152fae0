// Coverage of queued link writes met by reads and the bank plan check, bound into the block by `make sim`
// Read-only: it watches the banks' queues, read ports and writes and never drives the block, and the checks of
// data stay with the reference model at the ports. Sign-off's bench may not reach inside the block, so
// its build of the bench leaves this file out.
package pb_tb_link_cover_pkg;
  int queued_twice;
  int pushed_at_retire;
  int read_between;
  int next_packet_reads [8][9];
  int link_eop_reads [8][9];
  bit reported;
endpackage

module pb_tb_link_cover (
  input logic             clk,
  input logic             reset,
  input logic [3:0]       count,
  input logic [7:0][26:0] queue,
  input logic [26:0]      retired,
  input logic             retired_valid,
  input logic             pop,
  input logic [3:0]       push_valid,
  input logic [3:0][26:0] push_entry,
  input logic             read_valid,
  input logic [7:0]       read_index
);
  import pb_tb_link_cover_pkg::*;

  // Entry fields: index 26:19, next_packet 18, data 17:0
  function automatic logic [8:0] field(input logic [26:0] entry);
    return entry[26:18];
  endfunction

  logic       read_valid_q;
  logic [7:0] read_index_q;

  always @(posedge clk) begin
    read_valid_q <= read_valid;
    read_index_q <= read_index;
  end

  always @(posedge clk) begin
    if (!reset) begin
      int hits [2];

      // Two live entries of one index and field, after this edge
      for (int a = 0; a < 8; a++)
        for (int c = a + 1; c < 8; c++)
          if ((4'(c) < count) && (field(queue[a]) == field(queue[c])))
            queued_twice++;

      // A push of the field that retires at this edge
      for (int j = 0; j < 4; j++)
        if (push_valid[j] && pop && (field(push_entry[j]) == field(queue[0])))
          pushed_at_retire++;

      // A read that meets two queued writes of its index and either field, the retired entry included
      if (read_valid_q) begin
        hits = '{0, 0};
        for (int a = 0; a < 8; a++)
          if ((4'(a) < count) && (queue[a][26:19] == read_index_q))
            hits[queue[a][18]]++;
        if (retired_valid && (retired[26:19] == read_index_q))
          hits[retired[18]]++;
        if ((hits[0] > 1) || (hits[1] > 1))
          read_between++;
      end
    end
  end

  // The reused-link cases of collisions must reach each case at least once
  final begin
    if (!reported) begin
      reported = 1;
      $display("- link cover: %0d cycles with one field queued twice, %0d pushes at the old write's retirement, %0d reads between two writes",
               queued_twice, pushed_at_retire, read_between);
      if ($test$plusargs("test=collisions")
          && ((queued_twice == 0) || (pushed_at_retire == 0) || (read_between == 0)))
        $error("link cover: collisions did not queue one link field twice, push at its retirement and read between");
    end
  end
endmodule

bind pb_link_bank pb_tb_link_cover u_link_cover (
  .clk          (clk),
  .reset        (reset),
  .count        (count),
  .queue        (queue),
  .retired      (retired),
  .retired_valid(retired_valid),
  .pop          (pop),
  .push_valid   (push_valid),
  .push_entry   (push_entry),
  .read_valid   (read_valid),
  .read_index   (read_index)
);

// Refill reads that take a next_packet field through the bypass, bound into the link store by `make sim`
module pb_tb_next_packet_cover (
  input logic                  clk,
  input logic                  reset,
  input logic [1:0]            refill_grant,
  input logic [1:0][10:0]      refill_address,
  input logic [7:0][3:0]       count,
  input logic [7:0][7:0][26:0] queue,
  input logic [7:0][26:0]      retired,
  input logic [7:0]            retired_valid,
  input logic [7:0][63:0]      ram_data
);
  import pb_tb_link_cover_pkg::*;

  logic [7:0]      read_q;
  logic [7:0][7:0] index_q;

  always @(posedge clk) begin
    read_q <= '0;
    for (int k = 0; k < 2; k++)
      if (refill_grant[k]) begin
        read_q[refill_address[k][10:8]] <= 1'b1;
        index_q[refill_address[k][10:8]] <= refill_address[k][7:0];
      end
  end

  // Position of the newest queued next_packet write of the read's index, -1 for the retired entry. A read
  // counts only if the SRAM holds another value, so that a bypass that lost the write would show at the egress.
  always @(posedge clk) begin
    if (!reset)
      for (int b = 0; b < 8; b++)
        if (read_q[b]) begin
          int found;
          found = -2;
          if (retired_valid[b] && (retired[b][26:19] == index_q[b]) && retired[b][18])
            found = -1;
          for (int e = 0; e < 8; e++)
            if ((4'(e) < count[b]) && (queue[b][e][26:19] == index_q[b]) && queue[b][e][18])
              found = e;
          if (found >= -1) begin
            logic [10:0] queued;
            logic [10:0] stored;
            queued = (found >= 0) ? queue[b][found][10:0] : retired[b][10:0];
            stored = index_q[b][0] ? ram_data[b][60:50] : ram_data[b][28:18];
            if (queued != stored)
              next_packet_reads[b][found + 1]++;
          end

          // The same for the newest queued link write with EOP, whose next pointer a refill of a
          // one-segment packet takes instead of the next_packet field
          found = -2;
          if (retired_valid[b] && (retired[b][26:19] == index_q[b]) && !retired[b][18])
            found = -1;
          for (int e = 0; e < 8; e++)
            if ((4'(e) < count[b]) && (queue[b][e][26:19] == index_q[b]) && !queue[b][e][18])
              found = e;
          if (found >= -1) begin
            logic [17:0] link;
            logic [10:0] stored;
            link = (found >= 0) ? queue[b][found][17:0] : retired[b][17:0];
            stored = index_q[b][0] ? ram_data[b][42:32] : ram_data[b][10:0];
            if (link[11] && (link[10:0] != stored))
              link_eop_reads[b][found + 1]++;
          end
        end
  end

  // The deep bypass probes of latency must reach queue entries 1 to 3 in every bank
  final begin
    for (int b = 0; b < 8; b++) begin
      string line;
      line = "";
      for (int s = 0; s < 9; s++)
        line = {line, $sformatf(" %0d", next_packet_reads[b][s])};
      $display("- next_packet cover: bank %0d, refill reads by queue position (retired, entries 0 to 7):%s", b, line);
      line = "";
      for (int s = 0; s < 9; s++)
        line = {line, $sformatf(" %0d", link_eop_reads[b][s])};
      $display("- link EOP cover: bank %0d, refill reads by queue position (retired, entries 0 to 7):%s", b, line);
      if ($test$plusargs("test=latency") && ((next_packet_reads[b][2] == 0) || (next_packet_reads[b][3] == 0)
                                             || (next_packet_reads[b][4] == 0)))
        $error("next_packet cover: latency read no queued next_packet write at entries 1 to 3 of bank %0d", b);
    end
  end
endmodule

bind pb_link_store pb_tb_next_packet_cover u_next_packet_cover (
  .clk           (clk),
  .reset         (reset),
  .refill_grant  (refill_read_grant),
  .refill_address(refill_read_address),
  .count         (link_queue_count),
  .queue         ({gen_bank[7].u_bank.queue, gen_bank[6].u_bank.queue, gen_bank[5].u_bank.queue, gen_bank[4].u_bank.queue,
                   gen_bank[3].u_bank.queue, gen_bank[2].u_bank.queue, gen_bank[1].u_bank.queue, gen_bank[0].u_bank.queue}),
  .retired       ({gen_bank[7].u_bank.retired, gen_bank[6].u_bank.retired, gen_bank[5].u_bank.retired,
                   gen_bank[4].u_bank.retired, gen_bank[3].u_bank.retired, gen_bank[2].u_bank.retired,
                   gen_bank[1].u_bank.retired, gen_bank[0].u_bank.retired}),
  .retired_valid ({gen_bank[7].u_bank.retired_valid, gen_bank[6].u_bank.retired_valid, gen_bank[5].u_bank.retired_valid,
                   gen_bank[4].u_bank.retired_valid, gen_bank[3].u_bank.retired_valid, gen_bank[2].u_bank.retired_valid,
                   gen_bank[1].u_bank.retired_valid, gen_bank[0].u_bank.retired_valid}),
  .ram_data      ({gen_bank[7].ram_read_data, gen_bank[6].ram_read_data, gen_bank[5].ram_read_data,
                   gen_bank[4].ram_read_data, gen_bank[3].ram_read_data, gen_bank[2].ram_read_data,
                   gen_bank[1].ram_read_data, gen_bank[0].ram_read_data})
);

// Bank plan check, bound into every data bank by `make sim`. Each written segment that the bench placed
// by the bank plan must land at the plan's bank and index.
package pb_tb_plan_check_pkg;
  int checked;
  int missed;
  bit reported;
endpackage

module pb_tb_plan_check (
  input logic         clk,
  input logic         reset,
  input logic [2:0]   bank,
  input logic         write_enable,
  input logic [7:0]   write_address,
  input logic [255:0] write_word
);
  import pb_tb_plan_check_pkg::*;

  always @(posedge clk) begin
    if (!reset && write_enable && pb_tb_pkg::plan_address.exists(write_word[255:224])) begin
      int planned;
      int written;
      planned = pb_tb_pkg::plan_address[write_word[255:224]];
      written = 256 * int'(bank) + int'(write_address);
      checked++;
      if (written != planned) begin
        missed++;
        if (missed <= 5)
          $display("- plan check: segment %s written at bank %0d index %0d, planned bank %0d index %0d",
                   pb_tb_pkg::tag_name(write_word[255:224]), written / 256, written % 256, planned / 256,
                   planned % 256);
      end
      pb_tb_pkg::plan_address.delete(write_word[255:224]);
    end
  end

  // Segments planned but never written count as misses. A run that the bench has already failed gets
  // the count alone, because make sim-cases takes the last line of the log as its verdict.
  final begin
    if (!reported) begin
      reported = 1;
      missed += pb_tb_pkg::plan_address.num();
      $display("- plan check: %0d planned segments written, %0d not where the bank plan put them or never written",
               checked, missed);
      if (missed != 0 && !pb_tb_pkg::run_failed)
        $error("plan check: the bank plan missed %0d segments", missed);
    end
  end
endmodule

bind pb_data_bank pb_tb_plan_check u_plan_check (
  .clk          (clk),
  .reset        (reset),
  .bank         (BANK),
  .write_enable (write_enable),
  .write_address(write_address),
  .write_word   (write_word)
);
