// Configuration and statistics registers with their clock-domain crossings
module pb_registers #(
  parameter int CHANNELS = 64
) (
  input  logic        pclk,
  input  logic        apb_reset,
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [11:0] paddr,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,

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

  output logic [11:0] cap,
  output logic [3:0]  shift,
  output logic [11:0] hysteresis
);

  logic        config_toggle;
  logic [11:0] config_cap;
  logic [3:0]  config_shift;
  logic [11:0] config_hysteresis;
  logic        config_ack;
  logic        snapshot_request;
  logic [3:0]  snapshot_index;
  logic        snapshot_ack;
  logic [31:0] snapshot_data;

  pb_apb_slave #(
    .CHANNELS (CHANNELS)
  ) u_apb_slave (
    .pclk              (pclk),
    .reset             (apb_reset),
    .psel              (psel),
    .penable           (penable),
    .pwrite            (pwrite),
    .paddr             (paddr),
    .pwdata            (pwdata),
    .prdata            (prdata),
    .pready            (pready),
    .pslverr           (pslverr),
    .core_reset        (reset),
    .config_toggle     (config_toggle),
    .config_cap        (config_cap),
    .config_shift      (config_shift),
    .config_hysteresis (config_hysteresis),
    .config_ack        (config_ack),
    .snapshot_request  (snapshot_request),
    .snapshot_index    (snapshot_index),
    .snapshot_ack      (snapshot_ack),
    .snapshot_data     (snapshot_data)
  );

  pb_config_crossing u_config_crossing (
    .clk               (clk),
    .reset             (reset),
    .config_toggle     (config_toggle),
    .config_cap        (config_cap),
    .config_shift      (config_shift),
    .config_hysteresis (config_hysteresis),
    .config_ack        (config_ack),
    .cap               (cap),
    .shift             (shift),
    .hysteresis        (hysteresis)
  );

  pb_statistics u_statistics (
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
    .snapshot_request      (snapshot_request),
    .snapshot_index        (snapshot_index),
    .snapshot_ack          (snapshot_ack),
    .snapshot_data         (snapshot_data)
  );

endmodule
