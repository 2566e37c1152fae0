// Coverage of two queued writes of one link field, bound into every link bank by `make sim`
// Read-only: it watches the bank's queue and read port and never drives the block, and the checks of
// data stay with the reference model at the ports. Sign-off's bench may not reach inside the block, so
// its build of the bench leaves this file out.
package pb_tb_link_cover_pkg;
  int queued_twice;
  int pushed_at_retire;
  int read_between;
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
