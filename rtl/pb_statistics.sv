// Statistics counters on the core clock, with a snapshot register read from the APB side.
// Each event pair is registered before it is added. A snapshot request toggle loads the
// selected counter into the held snapshot register and is returned as the acknowledge.
module pb_statistics (
  input  logic        clk,
  input  logic        reset,

  input  logic [1:0]  event_stored,
  input  logic [1:0]  event_drop_framing,
  input  logic [1:0]  event_drop_no_room,
  input  logic [1:0]  event_drop_link_queue,
  input  logic [1:0]  event_drop_discard,
  input  logic [1:0]  event_truncated,
  input  logic [1:0]  event_sent_packet,
  input  logic [1:0]  event_sent_segment,
  input  logic [1:0]  event_empty_reply,
  input  logic [11:0] free_count,
  input  logic [3:0]  link_queue_depth_max,

  input  logic        snapshot_request,
  input  logic [3:0]  snapshot_index,
  output logic        snapshot_ack,
  output logic [31:0] snapshot_data
);

  localparam int COUNTERS = 9;

  logic [COUNTERS-1:0][1:0]  events;
  logic [COUNTERS-1:0][1:0]  events_last;
  logic [31:0]               counter [COUNTERS];
  logic [3:0]                link_queue_depth_last;
  logic [3:0]                link_queue_peak;
  logic [31:0]               selected;
  logic                      request_sync;
  logic                      request_seen;

  assign events = {
    event_empty_reply,
    event_sent_segment,
    event_sent_packet,
    event_truncated,
    event_drop_discard,
    event_drop_link_queue,
    event_drop_no_room,
    event_drop_framing,
    event_stored
  };

  // Event counters
  always_ff @(posedge clk) begin
    if (reset) begin
      events_last <= '0;
      link_queue_depth_last <= 4'd0;
      link_queue_peak <= 4'd0;
    end else begin
      events_last <= events;
      link_queue_depth_last <= link_queue_depth_max;
      if (link_queue_depth_last > link_queue_peak)
        link_queue_peak <= link_queue_depth_last;
    end
  end

  for (genvar i = 0; i < COUNTERS; i++) begin : gen_counter
    logic [1:0] increment;

    assign increment = 2'(events_last[i][0]) + 2'(events_last[i][1]);

    always_ff @(posedge clk) begin
      if (reset)
        counter[i] <= '0;
      else
        counter[i] <= counter[i] + 32'(increment);
    end
  end

  // Snapshot
  always_comb begin
    selected = '0;
    if (snapshot_index < 4'(COUNTERS))
      selected = counter[snapshot_index];
    if (snapshot_index == 4'd9)
      selected[11:0] = free_count;
    if (snapshot_index == 4'd10)
      selected[3:0] = link_queue_peak;
  end

  pb_sync #(.WIDTH(1)) u_sync (
    .clk      (clk),
    .data_in  (snapshot_request),
    .data_out (request_sync)
  );

  always_ff @(posedge clk) begin
    request_seen <= request_sync;
  end

  // The snapshot register has no reset, so that it stays stable while its acknowledge crosses.
  always_ff @(posedge clk) begin
    if (request_sync != request_seen)
      snapshot_data <= selected;
  end

  assign snapshot_ack = request_seen;

endmodule
