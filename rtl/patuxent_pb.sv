// Patuxent-PB, Interlaken ingress packet buffer
module patuxent_pb #(
  parameter  int CHANNELS = 48,
  localparam int CW = $clog2(CHANNELS)
) (
  input  logic           clk,
  input  logic           rst_n,

  input  logic           rx0_valid,
  input  logic [255:0]   rx0_data,
  input  logic [CW-1:0]  rx0_channel,
  input  logic           rx0_sop,
  input  logic           rx0_eop,
  input  logic [4:0]     rx0_bytes,
  input  logic           rx0_error,

  input  logic           rx1_valid,
  input  logic [255:0]   rx1_data,
  input  logic [CW-1:0]  rx1_channel,
  input  logic           rx1_sop,
  input  logic           rx1_eop,
  input  logic [4:0]     rx1_bytes,
  input  logic           rx1_error,

  output logic [15:0]    fc_xoff,
  output logic [2:0]     fc_slot,

  input  logic           sch_req0_valid,
  input  logic [CW-1:0]  sch_req0_channel,
  output logic           sch_req0_ready,

  input  logic           sch_req1_valid,
  input  logic [CW-1:0]  sch_req1_channel,
  output logic           sch_req1_ready,

  output logic           sch_pkt0_valid,
  output logic [CW-1:0]  sch_pkt0_channel,

  output logic           sch_pkt1_valid,
  output logic [CW-1:0]  sch_pkt1_channel,

  output logic           eg0_valid,
  input  logic           eg0_ready,
  output logic [255:0]   eg0_data,
  output logic [CW-1:0]  eg0_channel,
  output logic           eg0_sop,
  output logic           eg0_eop,
  output logic [4:0]     eg0_bytes,
  output logic           eg0_error,
  output logic           eg0_empty,

  output logic           eg1_valid,
  input  logic           eg1_ready,
  output logic [255:0]   eg1_data,
  output logic [CW-1:0]  eg1_channel,
  output logic           eg1_sop,
  output logic           eg1_eop,
  output logic [4:0]     eg1_bytes,
  output logic           eg1_error,
  output logic           eg1_empty,

  input  logic           pclk,
  input  logic           presetn,
  input  logic           psel,
  input  logic           penable,
  input  logic           pwrite,
  input  logic [11:0]    paddr,
  input  logic [31:0]    pwdata,
  output logic [31:0]    prdata,
  output logic           pready,
  output logic           pslverr,

  input  logic           scan_en,
  // Scan chains are stitched by the flow after synthesis
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]    scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]    scan_out
);

  // Resets
  logic reset;
  logic apb_reset;

  pb_reset_sync u_core_reset_sync (
    .clk        (clk),
    .reset_n_in (rst_n),
    .reset      (reset)
  );

  pb_reset_sync u_apb_reset_sync (
    .clk        (pclk),
    .reset_n_in (presetn),
    .reset      (apb_reset)
  );

  // Write path
  logic [1:0][255:0]       write_data;
  logic [7:0][1:0]         write_hit;
  logic [7:0][1:0]         write_select;
  logic [7:0][7:0]         write_address;
  logic [1:0]              pick_valid;
  logic [1:0][2:0]         pick_bank;
  logic [1:0][7:0]         pick_index;
  logic [1:0]              store;
  logic [1:0][7:0]         read_select;
  logic [1:0]              read_issue;
  logic [11:0]             free_count;
  logic [1:0]              tail_link;
  logic [1:0][7:0]         tail_link_bank;
  logic                    tail_follow;
  logic [1:0]              tail_superseded;

  // Enqueue and lookup
  logic [1:0][CW-1:0]      lookup_channel;
  logic [1:0][CW-1:0]      segment_channel;
  logic [1:0][CHANNELS-1:0] segment_select;
  logic [CHANNELS-1:0]     channel_open;
  logic [1:0]              enqueue_valid;
  logic [1:0][10:0]        enqueue_address;
  logic [1:0]              enqueue_sop;
  logic [1:0]              enqueue_eop;
  logic [1:0]              enqueue_error;
  logic [1:0]              enqueue_append;
  logic [1:0][4:0]         enqueue_bytes;
  logic [1:0]              truncate;
  logic [1:0]              lookup_nonempty;
  logic [1:0][10:0]        lookup_tail;
  logic [1:0]              lookup_tail_eop;
  logic [1:0][4:0]         lookup_tail_bytes;
  logic [1:0]              lookup_tail_error;
  logic [1:0][10:0]        lookup_newest;
  logic [1:0][1:0]         lookup_heads;
  logic [1:0]              lookup_known;

  // Link store
  logic [3:0]              link_push_valid;
  logic [3:0][2:0]         link_push_bank;
  logic [3:0][7:0]         link_push_index;
  logic [3:0]              link_push_next_packet;
  logic [3:0][17:0]        link_push_data;
  logic [7:0][3:0]         link_queue_count;
  logic [3:0]              link_queue_depth_max;
  logic [1:0]              walk_read_valid;
  logic [1:0]              walk_read_first;
  logic [1:0][10:0]        walk_read_address;
  logic [1:0][7:0]         walk_read_bank_select;
  logic [1:0]              walk_read_grant;
  logic [1:0][17:0]        walk_read_data;
  logic [1:0]              refill_read_valid;
  logic [1:0]              refill_read_urgent;
  logic [1:0][10:0]        refill_read_address;
  logic [1:0]              refill_read_grant;
  logic [1:0][10:0]        refill_read_data;

  // Claims and walks
  logic [1:0]              claim_valid;
  logic [1:0]              claim_skip;
  logic [1:0][CW-1:0]      claim_channel;
  logic [1:0][CHANNELS-1:0] claim_select;
  logic [1:0]              beat_tail;
  logic                    claim_lane1_first;
  logic [1:0]              claim_fire;
  logic [1:0]              claim_empty;
  logic [1:0][10:0]        claim_head;
  logic [1:0][CW-1:0]      walk_channel;
  logic [1:0][CW-1:0]      walk_waiting_channel;
  logic [1:0]              walk_take;
  logic [1:0][10:0]        walk_tail;
  logic [1:0]              walk_tail_eop;
  logic [1:0]              walk_tail_error;
  logic [1:0][4:0]         walk_tail_bytes;

  // Read beats and credits
  logic [1:0]              beat_valid;
  logic [1:0]              beat_read;
  logic [1:0][2:0]         beat_bank;
  logic [1:0][7:0]         beat_index;
  logic [1:0][CW-1:0]      beat_channel;
  logic [1:0]              beat_sop;
  logic [1:0]              beat_eop;
  logic [1:0][4:0]         beat_bytes;
  logic [1:0]              beat_error;
  logic [1:0]              beat_empty;
  logic [1:0]              beat_taken;
  logic [7:0][255:0]       bank_data;
  logic [7:0][1:0]         stream_select;

  // Flow control, configuration and statistics
  logic [CHANNELS-1:0][11:0] segment_count;
  logic [CHANNELS-1:0]     xoff;
  logic [11:0]             cap;
  logic [3:0]              shift;
  logic [11:0]             hysteresis;
  logic [1:0]              event_stored;
  logic [1:0]              event_drop_framing;
  logic [1:0]              event_drop_no_room;
  logic [1:0]              event_drop_link_queue;
  logic [1:0]              event_drop_discard;
  logic [1:0]              event_truncated;
  logic [1:0]              event_sent_packet;
  logic [1:0]              event_sent_segment;
  logic [1:0]              event_empty_reply;

  // Egress streams
  logic [1:0]              eg_valid;
  logic [1:0]              eg_ready;
  logic [1:0][255:0]       eg_data;
  logic [1:0][CW-1:0]      eg_channel;
  logic [1:0]              eg_sop;
  logic [1:0]              eg_eop;
  logic [1:0][4:0]         eg_bytes;
  logic [1:0]              eg_error;
  logic [1:0]              eg_empty;

  pb_ingress #(
    .CHANNELS (CHANNELS)
  ) u_ingress (
    .clk                   (clk),
    .reset                 (reset),
    .rx0_valid             (rx0_valid),
    .rx0_data              (rx0_data),
    .rx0_channel           (rx0_channel),
    .rx0_sop               (rx0_sop),
    .rx0_eop               (rx0_eop),
    .rx0_bytes             (rx0_bytes),
    .rx0_error             (rx0_error),
    .rx1_valid             (rx1_valid),
    .rx1_data              (rx1_data),
    .rx1_channel           (rx1_channel),
    .rx1_sop               (rx1_sop),
    .rx1_eop               (rx1_eop),
    .rx1_bytes             (rx1_bytes),
    .rx1_error             (rx1_error),
    .write_data            (write_data),
    .event_stored          (event_stored),
    .event_drop_framing    (event_drop_framing),
    .event_drop_no_room    (event_drop_no_room),
    .event_drop_link_queue (event_drop_link_queue),
    .event_drop_discard    (event_drop_discard),
    .event_truncated       (event_truncated),
    .lookup_channel        (lookup_channel),
    .segment_channel       (segment_channel),
    .segment_select        (segment_select),
    .channel_open          (channel_open),
    .store                 (store),
    .enqueue_valid         (enqueue_valid),
    .enqueue_address       (enqueue_address),
    .enqueue_sop           (enqueue_sop),
    .enqueue_eop           (enqueue_eop),
    .enqueue_error         (enqueue_error),
    .enqueue_append        (enqueue_append),
    .enqueue_bytes         (enqueue_bytes),
    .truncate              (truncate),
    .link_push_valid       (link_push_valid),
    .link_push_bank        (link_push_bank),
    .link_push_index       (link_push_index),
    .link_push_next_packet (link_push_next_packet),
    .link_push_data        (link_push_data),
    .pick_valid            (pick_valid),
    .pick_bank             (pick_bank),
    .pick_index            (pick_index),
    .link_queue_count      (link_queue_count),
    .tail_link             (tail_link),
    .tail_link_bank        (tail_link_bank),
    .tail_follow           (tail_follow),
    .tail_superseded       (tail_superseded),
    .lookup_nonempty       (lookup_nonempty),
    .lookup_tail           (lookup_tail),
    .lookup_tail_eop       (lookup_tail_eop),
    .lookup_tail_bytes     (lookup_tail_bytes),
    .lookup_tail_error     (lookup_tail_error),
    .lookup_newest         (lookup_newest),
    .lookup_heads          (lookup_heads),
    .lookup_known          (lookup_known),
    .beat_valid            (beat_valid),
    .beat_read             (beat_read),
    .beat_bank             (beat_bank),
    .beat_index            (beat_index),
    .beat_channel          (beat_channel),
    .beat_tail             (beat_tail)
  );

  pb_write_allocator #(
    .CHANNELS (CHANNELS)
  ) u_write_allocator (
    .clk         (clk),
    .reset       (reset),
    .read_select (read_select),
    .read_issue  (read_issue),
    .pick_valid  (pick_valid),
    .pick_bank   (pick_bank),
    .pick_index  (pick_index),
    .store       (store),
    .tail_link   (tail_link),
    .tail_link_bank (tail_link_bank),
    .tail_follow (tail_follow),
    .tail_superseded (tail_superseded),
    .write_hit   (write_hit),
    .write_select (write_select),
    .write_address (write_address),
    .beat_valid  (beat_valid),
    .beat_read   (beat_read),
    .beat_bank   (beat_bank),
    .beat_index  (beat_index),
    .beat_tail   (beat_tail),
    .free_count  (free_count)
  );

  pb_link_store u_link_store (
    .clk                   (clk),
    .reset                 (reset),
    .link_push_valid       (link_push_valid),
    .link_push_bank        (link_push_bank),
    .link_push_index       (link_push_index),
    .link_push_next_packet (link_push_next_packet),
    .link_push_data        (link_push_data),
    .link_queue_count      (link_queue_count),
    .link_queue_depth_max  (link_queue_depth_max),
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

  pb_queue_manager #(
    .CHANNELS (CHANNELS)
  ) u_queue_manager (
    .clk                 (clk),
    .reset               (reset),
    .sch_pkt0_valid      (sch_pkt0_valid),
    .sch_pkt0_channel    (sch_pkt0_channel),
    .sch_pkt1_valid      (sch_pkt1_valid),
    .sch_pkt1_channel    (sch_pkt1_channel),
    .segment_count       (segment_count),
    .xoff                (xoff),
    .cap                 (cap),
    .lookup_channel      (lookup_channel),
    .segment_channel     (segment_channel),
    .segment_select      (segment_select),
    .channel_open        (channel_open),
    .enqueue_valid       (enqueue_valid),
    .enqueue_address     (enqueue_address),
    .enqueue_sop         (enqueue_sop),
    .enqueue_eop         (enqueue_eop),
    .enqueue_error       (enqueue_error),
    .enqueue_append      (enqueue_append),
    .enqueue_bytes       (enqueue_bytes),
    .truncate            (truncate),
    .lookup_nonempty     (lookup_nonempty),
    .lookup_tail         (lookup_tail),
    .lookup_tail_eop     (lookup_tail_eop),
    .lookup_tail_bytes   (lookup_tail_bytes),
    .lookup_tail_error   (lookup_tail_error),
    .lookup_newest       (lookup_newest),
    .lookup_heads        (lookup_heads),
    .lookup_known        (lookup_known),
    .claim_valid         (claim_valid),
    .claim_skip          (claim_skip),
    .claim_channel       (claim_channel),
    .claim_select        (claim_select),
    .claim_lane1_first   (claim_lane1_first),
    .claim_fire          (claim_fire),
    .claim_empty         (claim_empty),
    .claim_head          (claim_head),
    .walk_channel        (walk_channel),
    .walk_waiting_channel (walk_waiting_channel),
    .walk_take           (walk_take),
    .walk_tail           (walk_tail),
    .walk_tail_eop       (walk_tail_eop),
    .walk_tail_error     (walk_tail_error),
    .walk_tail_bytes     (walk_tail_bytes),
    .beat_valid          (beat_valid),
    .beat_read           (beat_read),
    .beat_channel        (beat_channel),
    .beat_tail           (beat_tail),
    .refill_read_valid   (refill_read_valid),
    .refill_read_urgent  (refill_read_urgent),
    .refill_read_address (refill_read_address),
    .refill_read_grant   (refill_read_grant),
    .refill_read_data    (refill_read_data)
  );

  pb_dequeue #(
    .CHANNELS (CHANNELS)
  ) u_dequeue (
    .clk               (clk),
    .reset             (reset),
    .sch_req0_valid    (sch_req0_valid),
    .sch_req0_channel  (sch_req0_channel),
    .sch_req0_ready    (sch_req0_ready),
    .sch_req1_valid    (sch_req1_valid),
    .sch_req1_channel  (sch_req1_channel),
    .sch_req1_ready    (sch_req1_ready),
    .beat_valid        (beat_valid),
    .beat_read         (beat_read),
    .beat_bank         (beat_bank),
    .beat_index        (beat_index),
    .beat_channel      (beat_channel),
    .beat_sop          (beat_sop),
    .beat_eop          (beat_eop),
    .beat_bytes        (beat_bytes),
    .beat_error        (beat_error),
    .beat_empty        (beat_empty),
    .beat_tail         (beat_tail),
    .beat_taken        (beat_taken),
    .read_select       (read_select),
    .read_issue        (read_issue),
    .claim_valid       (claim_valid),
    .claim_skip        (claim_skip),
    .claim_channel     (claim_channel),
    .claim_select      (claim_select),
    .claim_lane1_first (claim_lane1_first),
    .claim_fire        (claim_fire),
    .claim_empty       (claim_empty),
    .claim_head        (claim_head),
    .walk_channel      (walk_channel),
    .walk_waiting_channel (walk_waiting_channel),
    .walk_take         (walk_take),
    .walk_tail         (walk_tail),
    .walk_tail_eop     (walk_tail_eop),
    .walk_tail_error   (walk_tail_error),
    .walk_tail_bytes   (walk_tail_bytes),
    .walk_read_valid   (walk_read_valid),
    .walk_read_first   (walk_read_first),
    .walk_read_address (walk_read_address),
    .walk_read_bank_select (walk_read_bank_select),
    .walk_read_grant   (walk_read_grant),
    .walk_read_data    (walk_read_data),
    .segment_channel   (segment_channel),
    .enqueue_valid     (enqueue_valid),
    .enqueue_address   (enqueue_address),
    .enqueue_sop       (enqueue_sop)
  );

  pb_data_store u_data_store (
    .clk         (clk),
    .reset       (reset),
    .scan_en     (scan_en),
    .write_hit   (write_hit),
    .write_select (write_select),
    .write_address (write_address),
    .write_data  (write_data),
    .beat_valid  (beat_valid),
    .beat_read   (beat_read),
    .beat_bank   (beat_bank),
    .beat_index  (beat_index),
    .bank_data   (bank_data),
    .stream_select (stream_select)
  );

  pb_egress #(
    .CHANNELS (CHANNELS)
  ) u_egress (
    .clk                (clk),
    .reset              (reset),
    .scan_en            (scan_en),
    .beat_valid         (beat_valid),
    .beat_read          (beat_read),
    .beat_channel       (beat_channel),
    .beat_sop           (beat_sop),
    .beat_eop           (beat_eop),
    .beat_bytes         (beat_bytes),
    .beat_error         (beat_error),
    .beat_empty         (beat_empty),
    .bank_data          (bank_data),
    .stream_select      (stream_select),
    .eg_valid           (eg_valid),
    .eg_ready           (eg_ready),
    .eg_data            (eg_data),
    .eg_channel         (eg_channel),
    .eg_sop             (eg_sop),
    .eg_eop             (eg_eop),
    .eg_bytes           (eg_bytes),
    .eg_error           (eg_error),
    .eg_empty           (eg_empty),
    .beat_taken         (beat_taken),
    .event_sent_packet  (event_sent_packet),
    .event_sent_segment (event_sent_segment),
    .event_empty_reply  (event_empty_reply)
  );

  pb_flow_control #(
    .CHANNELS (CHANNELS)
  ) u_flow_control (
    .clk           (clk),
    .reset         (reset),
    .segment_count (segment_count),
    .free_count    (free_count),
    .cap           (cap),
    .shift         (shift),
    .hysteresis    (hysteresis),
    .xoff          (xoff),
    .fc_xoff       (fc_xoff),
    .fc_slot       (fc_slot)
  );

  pb_registers #(
    .CHANNELS (CHANNELS)
  ) u_registers (
    .pclk                  (pclk),
    .apb_reset             (apb_reset),
    .psel                  (psel),
    .penable               (penable),
    .pwrite                (pwrite),
    .paddr                 (paddr),
    .pwdata                (pwdata),
    .prdata                (prdata),
    .pready                (pready),
    .pslverr               (pslverr),
    .clk                   (clk),
    .reset                 (reset),
    .event_stored          (event_stored),
    .event_drop_framing    (event_drop_framing),
    .event_drop_no_room    (event_drop_no_room),
    .event_drop_link_queue (event_drop_link_queue),
    .event_drop_discard    (event_drop_discard),
    .event_truncated       (event_truncated),
    .event_sent_packet     (event_sent_packet),
    .event_sent_segment    (event_sent_segment),
    .event_empty_reply     (event_empty_reply),
    .free_count            (free_count),
    .link_queue_depth_max  (link_queue_depth_max),
    .cap                   (cap),
    .shift                 (shift),
    .hysteresis            (hysteresis)
  );

  // Egress ports
  assign eg_ready = {eg1_ready, eg0_ready};

  assign eg0_valid = eg_valid[0];
  assign eg0_data = eg_data[0];
  assign eg0_channel = eg_channel[0];
  assign eg0_sop = eg_sop[0];
  assign eg0_eop = eg_eop[0];
  assign eg0_bytes = eg_bytes[0];
  assign eg0_error = eg_error[0];
  assign eg0_empty = eg_empty[0];

  assign eg1_valid = eg_valid[1];
  assign eg1_data = eg_data[1];
  assign eg1_channel = eg_channel[1];
  assign eg1_sop = eg_sop[1];
  assign eg1_eop = eg_eop[1];
  assign eg1_bytes = eg_bytes[1];
  assign eg1_error = eg_error[1];
  assign eg1_empty = eg_empty[1];

  assign scan_out = '0;

endmodule
