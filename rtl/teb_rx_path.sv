module teb_rx_path
  import teb_pkg::*;
(
  input  logic                   clk_x,
  input  logic                   clk_x_free,
  input  logic                   rst_x,
  input  logic                   gate_open_x,
  input  logic                   scan_en,
  input  config_t                cfg,
  input  logic [TS_W-1:0]        now,

  input  logic                   rxq_valid,
  input  logic [BEAT_W-1:0]      rxq_data,
  input  logic [KEEP_W-1:0]      rxq_keep,
  input  logic                   rxq_last,
  input  logic                   rxq_user,

  output logic                   tlp_out_valid,
  output logic [BEAT_W-1:0]      tlp_out_data,
  output logic                   tlp_out_sop,
  output logic                   tlp_out_eop,
  output logic [DWEN_W-1:0]      tlp_out_dwen,
  input  logic                   tlp_out_credit_p,
  input  logic                   tlp_out_credit_np,
  input  logic                   tlp_out_credit_cpl,

  input  logic [PEERS-1:0]       peer_enable,
  input  logic [PEERS*48-1:0]    peer_mac,
  input  logic [PEERS-1:0]       peer_restarting,

  output logic                   rx_event_valid,
  output rx_event_t              rx_event,
  output logic                   rtt_valid,
  output logic [PEER_W-1:0]      rtt_peer,
  output logic [TS_W-1:0]        rtt_echo,

  input  logic [PEER_W-1:0]      hdr_peer,
  output logic [SEQ_W-1:0]       hdr_ack,
  output logic [SEQ_W-1:0]       hdr_np_limit,
  output logic                   hdr_echo_valid,
  output logic [TS_W-1:0]        hdr_echo,

  output logic [COUNTERS-1:0]    count_inc,
  output logic                   busy_x
);

  logic store_valid;
  logic store_start;
  tlp_class_e store_class;
  logic [4:0] store_beats;
  logic [PEER_W-1:0] store_peer;
  logic [BEAT_W-1:0] store_data;
  logic store_room;
  logic frame_end;
  logic frame_commit;
  logic restart_valid;
  logic [PEER_W-1:0] restart_peer;
  logic frame_event_valid;
  rx_event_t frame_event;
  logic np_leave_valid;
  logic [PEER_W-1:0] np_leave_peer;
  logic deframer_busy;
  logic order_busy;

  teb_rx_deframer u_deframer (
    .clk_x             (clk_x),
    .clk_x_free        (clk_x_free),
    .rst_x             (rst_x),
    .gate_open_x       (gate_open_x),
    .ethertype         (cfg.ethertype),
    .now               (now),
    .rxq_valid         (rxq_valid),
    .rxq_data          (rxq_data),
    .rxq_last          (rxq_last),
    .rxq_user          (rxq_user),
    .peer_enable       (peer_enable),
    .peer_mac          (peer_mac),
    .peer_restarting   (peer_restarting),
    .store_valid       (store_valid),
    .store_start       (store_start),
    .store_class       (store_class),
    .store_beats       (store_beats),
    .store_peer        (store_peer),
    .store_data        (store_data),
    .store_room        (store_room),
    .frame_end         (frame_end),
    .frame_commit      (frame_commit),
    .restart_valid     (restart_valid),
    .restart_peer      (restart_peer),
    .event_valid       (frame_event_valid),
    .event_fields      (frame_event),
    .rtt_valid         (rtt_valid),
    .rtt_peer          (rtt_peer),
    .rtt_echo          (rtt_echo),
    .hdr_peer          (hdr_peer),
    .hdr_ack           (hdr_ack),
    .hdr_echo_valid    (hdr_echo_valid),
    .hdr_echo          (hdr_echo),
    .count_inc         (count_inc),
    .busy              (deframer_busy)
  );

  teb_rx_order u_order (
    .clk_x              (clk_x),
    .clk_x_free         (clk_x_free),
    .rst_x              (rst_x),
    .scan_en            (scan_en),
    .store_valid        (store_valid),
    .store_start        (store_start),
    .store_class        (store_class),
    .store_beats        (store_beats),
    .store_peer         (store_peer),
    .store_data         (store_data),
    .store_room         (store_room),
    .frame_end          (frame_end),
    .frame_commit       (frame_commit),
    .restart_valid      (restart_valid),
    .restart_peer       (restart_peer),
    .peer_restarting    (peer_restarting),
    .hdr_peer           (hdr_peer),
    .hdr_np_limit       (hdr_np_limit),
    .np_leave_valid     (np_leave_valid),
    .np_leave_peer      (np_leave_peer),
    .tlp_out_valid      (tlp_out_valid),
    .tlp_out_data       (tlp_out_data),
    .tlp_out_sop        (tlp_out_sop),
    .tlp_out_eop        (tlp_out_eop),
    .tlp_out_dwen       (tlp_out_dwen),
    .tlp_out_credit_p   (tlp_out_credit_p),
    .tlp_out_credit_np  (tlp_out_credit_np),
    .tlp_out_credit_cpl (tlp_out_credit_cpl),
    .busy               (order_busy)
  );

  // ACK requests from egress
  // A non-posted TLP that leaves raises its peer's NP_LIMIT, so the ACK to
  // that peer becomes pending to carry it. The request waits in a bit per peer
  // until a scan reaches it in a cycle without a frame event, because both
  // can fall into one cycle. The scan takes at most PEERS cycles, which is
  // short against ACK_DELAY.
  logic [PEERS-1:0] ack_request;
  logic [PEER_W-1:0] scan_peer;
  logic request_issue;
  rx_event_t request_event;

  assign request_issue = !frame_event_valid && ack_request[scan_peer];

  always_comb begin
    request_event = '0;
    request_event.peer = scan_peer;
    request_event.duplicate = 1'b1;
  end

  always_ff @(posedge clk_x) begin
    if (rst_x) begin
      ack_request <= '0;
      scan_peer <= '0;
    end else begin
      for (int p = 0; p < PEERS; p++) begin
        if (np_leave_valid && np_leave_peer == PEER_W'(p)) begin
          ack_request[p] <= 1'b1;
        end else if (request_issue && scan_peer == PEER_W'(p)) begin
          ack_request[p] <= 1'b0;
        end
      end
      scan_peer <= scan_peer == PEER_W'(PEERS - 1) ? '0 : scan_peer + PEER_W'(1);
    end
  end

  // event register toward the transmit side
  always_ff @(posedge clk_x) begin
    if (rst_x) begin
      rx_event_valid <= 1'b0;
    end else begin
      rx_event_valid <= frame_event_valid || request_issue;
    end
  end

  always_ff @(posedge clk_x) begin
    rx_event <= frame_event_valid ? frame_event : request_event;
  end

  assign busy_x = deframer_busy
               || order_busy
               || ack_request != '0
               || rx_event_valid;

endmodule
