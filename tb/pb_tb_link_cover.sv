// Coverage of link writes waiting in the write pool and met by reads, and the bank plan check, bound into
// the block by `make sim`. Read-only: it watches the pool, the link read ports and the SRAM reads and never
// drives the block, and the checks of data stay with the reference model at the ports. Sign-off's bench
// may not reach inside the block, so its build of the bench leaves this file out.
package pb_tb_link_cover_pkg;
  int waiting_reads [2];
  int retired_reads [2];
  int newer_reads [2];
  int replaced;
  int replaced_at_retirement;
  bit reported;
endpackage

module pb_tb_link_cover #(
  parameter int DEPTH = 112
) (
  input logic                   clk,
  input logic                   reset,
  input logic [1:0]             walk_grant,
  input logic [1:0]             refill_grant,
  input logic [DEPTH-1:0]       pool_valid,
  input logic [DEPTH-1:0][29:0] pool_entry,
  input logic [3:0]             push_valid,
  input logic [3:0][29:0]       push_entry,
  input logic [7:0][DEPTH-1:0]  retire_select,
  input logic [3:0][10:0]       read_address_q,
  input logic [7:0]             retired_valid,
  input logic [7:0][7:0]        retired_index,
  input logic [7:0]             retired_next_packet,
  input logic [7:0][17:0]       retired_data,
  input logic [7:0][63:0]       ram_data
);
  import pb_tb_link_cover_pkg::*;

  // Entry fields: bank 29:27, index 26:19, next_packet 18, data 17:0
  function automatic logic [11:0] field(input logic [29:0] entry);
    return entry[29:18];
  endfunction

  logic [3:0] read_q;

  always @(posedge clk) begin
    read_q <= {refill_grant, walk_grant};
  end

  always @(posedge clk) begin
    if (!reset) begin
      // Pushes that replace a waiting write of their field, at its retirement or before
      for (int j = 0; j < 4; j++)
        if (push_valid[j])
          for (int e = 0; e < DEPTH; e++)
            if (pool_valid[e] && (field(pool_entry[e]) == field(push_entry[j]))) begin
              if (retire_select[pool_entry[e][29:27]][e])
                replaced_at_retirement++;
              else
                replaced++;
            end

      // Reads by the field they take: the link field for every reader, the next_packet field for the
      // refills. A read counts only when the SRAM returned another value, so that a bypass that lost
      // the write would show at the egress.
      for (int k = 0; k < 4; k++)
        if (read_q[k])
          for (int f = 0; f < ((k < 2) ? 1 : 2); f++) begin
            logic [2:0]  bank;
            logic [7:0]  index;
            logic [28:0] stored;
            logic [17:0] sram;
            logic [17:0] pool;
            bit          in_pool;
            bit          at_retirement;
            bank = read_address_q[k][10:8];
            index = read_address_q[k][7:0];
            stored = index[0] ? ram_data[bank][60:32] : ram_data[bank][28:0];
            sram = (f == 1) ? {7'd0, stored[28:18]} : stored[17:0];
            pool = '0;
            in_pool = 0;
            for (int e = 0; e < DEPTH; e++)
              if (pool_valid[e] && (field(pool_entry[e]) == {bank, index, 1'(f)})) begin
                in_pool = 1;
                pool = (f == 1) ? {7'd0, pool_entry[e][10:0]} : pool_entry[e][17:0];
              end
            at_retirement = retired_valid[bank] && (retired_index[bank] == index) && (retired_next_packet[bank] == 1'(f));
            if (in_pool && (pool != sram))
              waiting_reads[f]++;
            if (in_pool && at_retirement && (pool != ((f == 1) ? {7'd0, retired_data[bank][10:0]} : retired_data[bank])))
              newer_reads[f]++;
            if (!in_pool && at_retirement && (((f == 1) ? {7'd0, retired_data[bank][10:0]} : retired_data[bank]) != sram))
              retired_reads[f]++;
          end
    end
  end

  // Replacements and reads of a waiting write over the retired one are counted only, because no run
  // keeps a bank's writes waiting long enough for a freed segment to be linked again. A run that the
  // bench has already failed gets the counts alone, as in the plan check below.
  final begin
    if (!reported) begin
      reported = 1;
      $display("- link cover: %0d writes replaced while waiting, %0d at their retirement", replaced,
               replaced_at_retirement);
      $display("- link cover: link field reads %0d from a waiting write, %0d from the retired write, %0d from a waiting write over the retired one",
               waiting_reads[0], retired_reads[0], newer_reads[0]);
      $display("- link cover: next_packet reads %0d from a waiting write, %0d from the retired write, %0d from a waiting write over the retired one",
               waiting_reads[1], retired_reads[1], newer_reads[1]);
      if (!pb_tb_pkg::run_failed && $test$plusargs("test=latency")
          && ((waiting_reads[0] == 0) || (retired_reads[0] == 0) || (retired_reads[1] == 0)))
        $error("link cover: latency read no waiting link write, no retired link write or no retired next_packet write");
      if (!pb_tb_pkg::run_failed && $test$plusargs("test=collisions")
          && ((waiting_reads[0] == 0) || (retired_reads[0] == 0) || (waiting_reads[1] == 0) || (retired_reads[1] == 0)))
        $error("link cover: collisions read no waiting or no retired write of the link or the next_packet field");
    end
  end
endmodule

bind pb_link_store pb_tb_link_cover #(
  .DEPTH (POOL_DEPTH)
) u_link_cover (
  .clk                 (clk),
  .reset               (reset),
  .walk_grant          (walk_read_grant),
  .refill_grant        (refill_read_grant),
  .pool_valid          (u_pool.valid),
  .pool_entry          (u_pool.entry),
  .push_valid          (u_pool.push_valid),
  .push_entry          (u_pool.push_entry),
  .retire_select       (u_pool.retire_select),
  .read_address_q      (u_pool.read_address_q),
  .retired_valid       (u_pool.retired_valid),
  .retired_index       (u_pool.retired_index),
  .retired_next_packet (u_pool.retired_next_packet),
  .retired_data        (u_pool.retired_data),
  .ram_data            ({gen_bank[7].ram_read_data, gen_bank[6].ram_read_data, gen_bank[5].ram_read_data,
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
