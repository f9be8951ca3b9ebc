module teb_tx_path
  import teb_pkg::*;
(
  input  logic                  clk_t,
  input  logic                  clk_t_free,
  input  logic                  clk_r,
  input  logic                  clk_r_free,
  input  logic                  rst_t,
  input  logic                  rst_r,
  input  logic                  rst_cfg,
  input  logic                  gate_open_t,
  input  logic                  gate_open_r,
  input  logic                  scan_en,
  input  config_t               cfg,
  input  logic [TS_W-1:0]       now,

  input  logic                  tlp_in_valid,
  output logic                  tlp_in_ready,
  input  logic [BEAT_W-1:0]     tlp_in_data,
  input  logic                  tlp_in_sop,
  input  logic                  tlp_in_eop,
  input  logic [DWEN_W-1:0]     tlp_in_dwen,
  output logic                  tlp_in_np_credit,

  input  logic                  tbl_wr_en,
  input  logic [PEER_W-1:0]     tbl_peer,
  input  logic [2:0]            tbl_field,
  input  logic [31:0]           tbl_wdata,
  output logic [31:0]           tbl_rdata,

  output logic [PEERS-1:0]      peer_ready,
  output logic [PEERS-1:0]      peer_unacked,
  input  logic [PEERS-1:0]      peer_due,
  input  logic                  grant_valid,
  input  logic [PEER_W-1:0]     grant_peer,
  output logic                  grant_ready,
  output logic                  sent_valid,
  output logic [PEER_W-1:0]     sent_peer,
  output logic [LENGTH_W-1:0]   sent_beats,
  output logic                  progress_valid,
  output logic [PEER_W-1:0]     progress_peer,
  input  logic                  expiry_valid,
  input  logic [PEER_W-1:0]     expiry_peer,
  output logic                  pace_reset_valid,
  output logic [PEER_W-1:0]     pace_reset_peer,

  input  logic                  rx_event_valid,
  input  rx_event_t             rx_event,
  output logic [PEER_W-1:0]     hdr_peer,
  input  logic [SEQ_W-1:0]      hdr_ack,
  input  logic [SEQ_W-1:0]      hdr_np_limit,
  input  logic                  hdr_echo_valid,
  input  logic [TS_W-1:0]       hdr_echo,

  output logic [PEERS-1:0]      peer_enable,
  output logic [PEERS*48-1:0]   peer_mac,
  output logic [PEERS-1:0]      peer_restarting,
  output logic [PEERS-1:0]      peer_down,
  output logic [RESTART_W-1:0]  restart_number,

  output logic                  txq_valid,
  input  logic                  txq_ready,
  output logic [BEAT_W-1:0]     txq_data,
  output logic [KEEP_W-1:0]     txq_keep,
  output logic                  txq_last,

  output logic [COUNTERS-1:0]   count_inc,
  output logic                  busy_t,
  output logic                  busy_r
);

  // classifier to framer
  logic tlp_in_take;
  logic [PEERS*6-1:0] peer_remote_index;
  logic control_valid;
  logic [PEER_W-1:0] control_peer;
  logic control_restart;
  logic control_disable;
  logic beat_valid;
  logic [BEAT_W-1:0] beat_data;
  logic beat_sop;
  logic beat_eop;
  logic [DWEN_W-1:0] beat_dwen;
  logic [PEER_W-1:0] beat_peer;
  tlp_class_e beat_class;
  logic beat_unmatched;
  logic beat_oversize;
  logic [4:0] beat_beats;
  logic beat_last_full;
  logic beat_malformed;
  logic [2:0] classify_occupancy;
  logic classify_busy;

  // framer and sender
  logic [PEERS-1:0] open_frame;
  logic [PEERS-1:0] close_ahead;
  logic [PEERS-1:0] credit_blocked;
  logic close_valid;
  logic [PEER_W-1:0] close_peer;
  logic close_done;
  logic close_made;
  logic drop_valid;
  logic [PEER_W-1:0] drop_peer;
  logic drop_done;
  logic limit_valid;
  logic [PEER_W-1:0] limit_peer;
  logic [SEQ_W-1:0] limit_value;
  logic [PEERS-1:0] peer_hold;
  logic [PEERS-1:0] peer_busy;
  logic ring_read_valid;
  logic [PEER_W-1:0] ring_read_peer;
  logic [3:0] ring_read_index;
  logic [POOL_ADDR_W-1:0] ring_read_addr;
  logic [DESCRIPTOR_W-1:0] ring_read_descriptor;
  logic descriptor_valid;
  logic [PEER_W-1:0] descriptor_peer;
  logic [3:0] descriptor_slot;
  logic [DESCRIPTOR_W-1:0] descriptor_data;
  logic descriptors_busy;
  logic link_read_valid;
  logic [PAGE_W-1:0] link_read_page;
  logic [PAGE_W-1:0] link_read_next;
  logic count_unmatched;
  logic count_malformed;
  logic count_dropped_down;
  logic frames_held;
  logic framer_busy;

  // pool
  logic pool_write_valid;
  logic [POOL_ADDR_W-1:0] pool_write_addr;
  logic [BEAT_W-1:0] pool_write_data;
  logic pool_write_ready;
  logic pool_read_valid;
  logic [POOL_ADDR_W-1:0] pool_read_addr;
  logic [1:0] pool_read_tag;
  logic pool_beat_valid;
  logic [BEAT_W-1:0] pool_beat_data;
  logic [1:0] pool_beat_tag;
  logic store_busy;

  // peer state
  logic state_rx_valid;
  logic state_rx_nak;
  logic [PEER_W-1:0] state_rx_peer;
  logic [SEQ_W-1:0] state_rx_ack;
  logic state_rx_fast;
  logic state_send_valid;
  logic state_send_expiry;
  logic [PEER_W-1:0] state_send_peer;
  logic state_send_fast;
  logic [3:0] state_send_index;
  logic state_send_ready;
  logic event_valid;
  logic event_reset;
  logic [PEER_W-1:0] event_peer;
  logic event_open;
  logic event_ready;
  logic result_valid;
  logic result_ack;
  logic result_nak;
  logic result_expiry;
  logic result_send;
  logic result_reset;
  logic [PEER_W-1:0] result_peer;
  logic result_ok;
  logic [SEQ_W-1:0] result_seq;
  logic result_moved;
  logic result_first;
  logic result_replay;
  logic result_fast;
  logic result_pending;
  logic [4:0] result_dropped;
  logic [PEERS*4-1:0] head;
  logic [PEERS*4-1:0] closed;
  logic [PEERS*4-1:0] sent;
  logic state_busy;

  // sender
  logic count_sent;
  logic count_replayed;
  logic count_ack_ignored;
  logic count_inflight_dropped;
  logic sender_busy;

  assign tlp_in_take = tlp_in_valid && tlp_in_ready;

  teb_tx_classify u_classify (
    .clk_t              (clk_t),
    .clk_t_free         (clk_t_free),
    .rst_t              (rst_t),
    .rst_cfg            (rst_cfg),
    .tlp_in_take        (tlp_in_take),
    .tlp_in_data        (tlp_in_data),
    .tlp_in_sop         (tlp_in_sop),
    .tlp_in_eop         (tlp_in_eop),
    .tlp_in_dwen        (tlp_in_dwen),
    .tbl_wr_en          (tbl_wr_en),
    .tbl_peer           (tbl_peer),
    .tbl_field          (tbl_field),
    .tbl_wdata          (tbl_wdata),
    .tbl_rdata          (tbl_rdata),
    .peer_enable        (peer_enable),
    .peer_mac           (peer_mac),
    .peer_remote_index  (peer_remote_index),
    .control_valid      (control_valid),
    .control_peer       (control_peer),
    .control_restart    (control_restart),
    .control_disable    (control_disable),
    .beat_valid         (beat_valid),
    .beat_data          (beat_data),
    .beat_sop           (beat_sop),
    .beat_eop           (beat_eop),
    .beat_dwen          (beat_dwen),
    .beat_peer          (beat_peer),
    .beat_class         (beat_class),
    .beat_unmatched     (beat_unmatched),
    .beat_oversize      (beat_oversize),
    .beat_beats         (beat_beats),
    .beat_last_full     (beat_last_full),
    .beat_malformed     (beat_malformed),
    .occupancy          (classify_occupancy),
    .busy               (classify_busy)
  );

  teb_tx_framer u_framer (
    .clk_t              (clk_t),
    .rst_t              (rst_t),
    .gate_open_t        (gate_open_t),
    .page_cap           (cfg.page_cap),
    .tlp_in_take        (tlp_in_take),
    .classify_occupancy (classify_occupancy),
    .tlp_in_ready       (tlp_in_ready),
    .tlp_in_np_credit   (tlp_in_np_credit),
    .beat_valid         (beat_valid),
    .beat_data          (beat_data),
    .beat_sop           (beat_sop),
    .beat_eop           (beat_eop),
    .beat_dwen          (beat_dwen),
    .beat_peer          (beat_peer),
    .beat_class         (beat_class),
    .beat_unmatched     (beat_unmatched),
    .beat_oversize      (beat_oversize),
    .beat_beats         (beat_beats),
    .beat_last_full     (beat_last_full),
    .beat_malformed     (beat_malformed),
    .peer_enable        (peer_enable),
    .peer_down          (peer_down),
    .peer_restarting    (peer_restarting),
    .peer_hold          (peer_hold),
    .peer_busy          (peer_busy),
    .close_valid        (close_valid),
    .close_peer         (close_peer),
    .close_done         (close_done),
    .close_made         (close_made),
    .close_ahead        (close_ahead),
    .drop_valid         (drop_valid),
    .drop_peer          (drop_peer),
    .drop_done          (drop_done),
    .limit_valid        (limit_valid),
    .limit_peer         (limit_peer),
    .limit_value        (limit_value),
    .ring_read_valid    (ring_read_valid),
    .ring_read_peer     (ring_read_peer),
    .ring_read_index    (ring_read_index),
    .ring_read_addr     (ring_read_addr),
    .descriptor_valid   (descriptor_valid),
    .descriptor_peer    (descriptor_peer),
    .descriptor_slot    (descriptor_slot),
    .descriptor_data    (descriptor_data),
    .link_read_valid    (link_read_valid),
    .link_read_page     (link_read_page),
    .link_read_next     (link_read_next),
    .pool_write_valid   (pool_write_valid),
    .pool_write_addr    (pool_write_addr),
    .pool_write_data    (pool_write_data),
    .pool_write_ready   (pool_write_ready),
    .event_valid        (event_valid),
    .event_reset        (event_reset),
    .event_peer         (event_peer),
    .event_open         (event_open),
    .event_ready        (event_ready),
    .head               (head),
    .closed             (closed),
    .result_valid       (result_valid),
    .result_moved       (result_moved),
    .result_peer        (result_peer),
    .open_frame         (open_frame),
    .credit_blocked     (credit_blocked),
    .count_unmatched    (count_unmatched),
    .count_malformed    (count_malformed),
    .count_dropped_down (count_dropped_down),
    .frames_held        (frames_held),
    .busy               (framer_busy)
  );

  teb_tx_peer_state u_peer_state (
    .clk_t            (clk_t),
    .rst_t            (rst_t),
    .scan_en          (scan_en),
    .rx_valid         (state_rx_valid),
    .rx_nak           (state_rx_nak),
    .rx_peer          (state_rx_peer),
    .rx_ack           (state_rx_ack),
    .rx_fast          (state_rx_fast),
    .send_valid       (state_send_valid),
    .send_expiry      (state_send_expiry),
    .send_peer        (state_send_peer),
    .send_fast        (state_send_fast),
    .send_index       (state_send_index),
    .send_ready       (state_send_ready),
    .frame_valid      (event_valid),
    .frame_reset      (event_reset),
    .frame_peer       (event_peer),
    .frame_open       (event_open),
    .frame_ready      (event_ready),
    .result_valid     (result_valid),
    .result_ack       (result_ack),
    .result_nak       (result_nak),
    .result_expiry    (result_expiry),
    .result_send      (result_send),
    .result_reset     (result_reset),
    .result_peer      (result_peer),
    .result_ok        (result_ok),
    .result_seq       (result_seq),
    .result_moved     (result_moved),
    .result_first     (result_first),
    .result_replay    (result_replay),
    .result_fast      (result_fast),
    .result_pending   (result_pending),
    .result_dropped   (result_dropped),
    .head             (head),
    .closed           (closed),
    .sent             (sent),
    .busy             (state_busy)
  );

  teb_tx_sender u_sender (
    .clk_t                  (clk_t),
    .clk_t_free             (clk_t_free),
    .rst_t                  (rst_t),
    .rst_cfg                (rst_cfg),
    .gate_open_t            (gate_open_t),
    .cfg                    (cfg),
    .now                    (now),
    .peer_ready             (peer_ready),
    .peer_unacked           (peer_unacked),
    .peer_due               (peer_due),
    .close_ahead            (close_ahead),
    .grant_valid            (grant_valid),
    .grant_peer             (grant_peer),
    .grant_ready            (grant_ready),
    .sent_valid             (sent_valid),
    .sent_peer              (sent_peer),
    .sent_beats             (sent_beats),
    .progress_valid         (progress_valid),
    .progress_peer          (progress_peer),
    .expiry_valid           (expiry_valid),
    .expiry_peer            (expiry_peer),
    .pace_reset_valid       (pace_reset_valid),
    .pace_reset_peer        (pace_reset_peer),
    .rx_event_valid         (rx_event_valid),
    .rx_event               (rx_event),
    .hdr_peer               (hdr_peer),
    .hdr_ack                (hdr_ack),
    .hdr_np_limit           (hdr_np_limit),
    .hdr_echo_valid         (hdr_echo_valid),
    .hdr_echo               (hdr_echo),
    .peer_enable            (peer_enable),
    .peer_mac               (peer_mac),
    .peer_remote_index      (peer_remote_index),
    .control_valid          (control_valid),
    .control_peer           (control_peer),
    .control_restart        (control_restart),
    .control_disable        (control_disable),
    .peer_restarting        (peer_restarting),
    .peer_down              (peer_down),
    .restart_number         (restart_number),
    .state_rx_valid         (state_rx_valid),
    .state_rx_nak           (state_rx_nak),
    .state_rx_peer          (state_rx_peer),
    .state_rx_ack           (state_rx_ack),
    .state_rx_fast          (state_rx_fast),
    .state_send_valid       (state_send_valid),
    .state_send_expiry      (state_send_expiry),
    .state_send_peer        (state_send_peer),
    .state_send_fast        (state_send_fast),
    .state_send_index       (state_send_index),
    .state_send_ready       (state_send_ready),
    .result_valid           (result_valid),
    .result_ack             (result_ack),
    .result_nak             (result_nak),
    .result_expiry          (result_expiry),
    .result_send            (result_send),
    .result_reset           (result_reset),
    .result_peer            (result_peer),
    .result_ok              (result_ok),
    .result_seq             (result_seq),
    .result_moved           (result_moved),
    .result_first           (result_first),
    .result_replay          (result_replay),
    .result_fast            (result_fast),
    .result_pending         (result_pending),
    .result_dropped         (result_dropped),
    .head                   (head),
    .closed                 (closed),
    .sent                   (sent),
    .open_frame             (open_frame),
    .credit_blocked         (credit_blocked),
    .close_valid            (close_valid),
    .close_peer             (close_peer),
    .close_done             (close_done),
    .close_made             (close_made),
    .drop_valid             (drop_valid),
    .drop_peer              (drop_peer),
    .drop_done              (drop_done),
    .limit_valid            (limit_valid),
    .limit_peer             (limit_peer),
    .limit_value            (limit_value),
    .peer_hold              (peer_hold),
    .peer_busy              (peer_busy),
    .ring_read_valid        (ring_read_valid),
    .ring_read_peer         (ring_read_peer),
    .ring_read_index        (ring_read_index),
    .ring_read_addr         (ring_read_addr),
    .ring_read_descriptor   (ring_read_descriptor),
    .link_read_valid        (link_read_valid),
    .link_read_page         (link_read_page),
    .link_read_next         (link_read_next),
    .pool_read_valid        (pool_read_valid),
    .pool_read_addr         (pool_read_addr),
    .pool_read_tag          (pool_read_tag),
    .pool_beat_valid        (pool_beat_valid),
    .pool_beat_data         (pool_beat_data),
    .pool_beat_tag          (pool_beat_tag),
    .txq_valid              (txq_valid),
    .txq_ready              (txq_ready),
    .txq_data               (txq_data),
    .txq_keep               (txq_keep),
    .txq_last               (txq_last),
    .count_sent             (count_sent),
    .count_replayed         (count_replayed),
    .count_ack_ignored      (count_ack_ignored),
    .count_inflight_dropped (count_inflight_dropped),
    .busy                   (sender_busy)
  );

  teb_tx_descriptor_store u_descriptors (
    .clk_t            (clk_t),
    .rst_t            (rst_t),
    .write_valid      (descriptor_valid),
    .write_peer       (descriptor_peer),
    .write_slot       (descriptor_slot),
    .write_descriptor (descriptor_data),
    .read_peer        (ring_read_peer),
    .read_index       (ring_read_index),
    .read_descriptor  (ring_read_descriptor),
    .busy             (descriptors_busy)
  );

  teb_retx_store #(
    .TAG_W (2)
  ) u_store (
    .clk_r       (clk_r),
    .rst_r       (rst_r),
    .scan_en     (scan_en),
    .read_valid  (pool_read_valid),
    .read_addr   (pool_read_addr),
    .read_tag    (pool_read_tag),
    .write_valid (pool_write_valid),
    .write_addr  (pool_write_addr),
    .write_data  (pool_write_data),
    .write_ready (pool_write_ready),
    .beat_valid  (pool_beat_valid),
    .beat_data   (pool_beat_data),
    .beat_tag    (pool_beat_tag),
    .busy        (store_busy)
  );

  // counter pulses, each already registered in its unit
  always_comb begin
    count_inc = '0;
    count_inc[CNT_TLP_UNMATCHED] = count_unmatched;
    count_inc[CNT_TLP_MALFORMED] = count_malformed;
    count_inc[CNT_TLP_DROPPED_DOWN] = count_dropped_down;
    count_inc[CNT_FRAMES_SENT] = count_sent;
    count_inc[CNT_FRAMES_REPLAYED] = count_replayed;
    count_inc[CNT_RX_ACK_IGNORED] = count_ack_ignored;
    count_inc[CNT_INFLIGHT_DROPPED] = count_inflight_dropped;
  end

  assign busy_t = classify_busy || framer_busy || descriptors_busy || state_busy || sender_busy;
  assign busy_r = store_busy || frames_held || pool_read_valid || pool_write_valid || txq_valid;

endmodule
