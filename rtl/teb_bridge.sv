module teb_bridge
  import teb_pkg::*;
(
  input  logic                core_clk,
  input  logic                mac_clk,
  input  logic                scan_clk,
  output logic                cfg_clk_out,
  input  logic                core_rst_n,
  input  logic                cfg_rst_n,
  input  logic                mac_rst_n,

  input  logic                tlp_in_valid,
  output logic                tlp_in_ready,
  input  logic [BEAT_W-1:0]   tlp_in_data,
  input  logic                tlp_in_sop,
  input  logic                tlp_in_eop,
  input  logic [DWEN_W-1:0]   tlp_in_dwen,
  output logic                tlp_in_np_credit,

  output logic                tlp_out_valid,
  output logic [BEAT_W-1:0]   tlp_out_data,
  output logic                tlp_out_sop,
  output logic                tlp_out_eop,
  output logic [DWEN_W-1:0]   tlp_out_dwen,
  input  logic                tlp_out_credit_p,
  input  logic                tlp_out_credit_np,
  input  logic                tlp_out_credit_cpl,

  output logic                mac_tx_tvalid,
  input  logic                mac_tx_tready,
  output logic [BEAT_W-1:0]   mac_tx_tdata,
  output logic [KEEP_W-1:0]   mac_tx_tkeep,
  output logic                mac_tx_tlast,
  output logic                mac_tx_tuser,

  input  logic                mac_rx_tvalid,
  input  logic [BEAT_W-1:0]   mac_rx_tdata,
  input  logic [KEEP_W-1:0]   mac_rx_tkeep,
  input  logic                mac_rx_tlast,
  input  logic                mac_rx_tuser,

  input  logic                csr_awvalid,
  output logic                csr_awready,
  input  logic [11:0]         csr_awaddr,
  input  logic                csr_wvalid,
  output logic                csr_wready,
  input  logic [31:0]         csr_wdata,
  input  logic [3:0]          csr_wstrb,
  output logic                csr_bvalid,
  input  logic                csr_bready,
  output logic [1:0]          csr_bresp,
  input  logic                csr_arvalid,
  output logic                csr_arready,
  input  logic [11:0]         csr_araddr,
  output logic                csr_rvalid,
  input  logic                csr_rready,
  output logic [31:0]         csr_rdata,
  output logic [1:0]          csr_rresp,

  input  logic                scan_mode,
  input  logic                scan_en,
  input  logic [7:0]          scan_in,
  output logic [7:0]          scan_out
);

  // clocks and resets
  logic clk_t;
  logic clk_t_free;
  logic clk_r;
  logic clk_r_free;
  logic clk_x;
  logic clk_x_free;
  logic clk_p;
  logic cfg_clk;
  logic mac_clk_root;
  logic gate_open_t;
  logic gate_open_r;
  logic gate_open_x;
  logic rst_t;
  logic rst_r;
  logic rst_x;
  logic rst_p;
  logic rst_cfg;
  logic rst_cfg_core;
  logic rst_mac;
  logic work_t;
  logic work_r;
  logic work_x;
  logic busy_t;
  logic busy_r;
  logic busy_x;
  logic rx_fifo_busy;

  // registers and tables
  config_t cfg;
  logic tbl_wr_en;
  logic [PEER_W-1:0] tbl_peer;
  logic [2:0] tbl_field;
  logic [31:0] tbl_wdata;
  logic [31:0] tbl_rdata;
  logic [COUNTERS-1:0] count_inc_tx;
  logic [COUNTERS-1:0] count_inc_rx;
  logic [COUNTERS-1:0] count_inc_pacer;
  logic [PEERS-1:0] peer_down;
  logic [PEERS-1:0] peer_restarting;
  logic [PEERS-1:0] peer_enable;
  logic [PEERS*48-1:0] peer_mac;
  logic [RESTART_W-1:0] restart_number;

  // pacer
  logic [TS_W-1:0] now;
  logic [PEERS-1:0] peer_ready;
  logic [PEERS-1:0] peer_unacked;
  logic [PEERS-1:0] peer_due;
  logic grant_valid;
  logic [PEER_W-1:0] grant_peer;
  logic grant_ready;
  logic sent_valid;
  logic [PEER_W-1:0] sent_peer;
  logic [LENGTH_W-1:0] sent_beats;
  logic progress_valid;
  logic [PEER_W-1:0] progress_peer;
  logic expiry_valid;
  logic [PEER_W-1:0] expiry_peer;
  logic pace_reset_valid;
  logic [PEER_W-1:0] pace_reset_peer;
  logic rtt_valid;
  logic [PEER_W-1:0] rtt_peer;
  logic [TS_W-1:0] rtt_echo;

  // receive events and header lookup
  logic rx_event_valid;
  rx_event_t rx_event;
  logic [PEER_W-1:0] hdr_peer;
  logic [SEQ_W-1:0] hdr_ack;
  logic [SEQ_W-1:0] hdr_np_limit;
  logic hdr_echo_valid;
  logic [TS_W-1:0] hdr_echo;

  // crossings
  logic txq_valid;
  logic txq_ready;
  logic [BEAT_W-1:0] txq_data;
  logic [KEEP_W-1:0] txq_keep;
  logic txq_last;
  logic rxq_valid;
  logic [BEAT_W-1:0] rxq_data;
  logic [KEEP_W-1:0] rxq_keep;
  logic rxq_last;
  logic rxq_user;

  // regional work
  assign work_t = busy_t | tlp_in_valid | tbl_wr_en | grant_valid | expiry_valid | rx_event_valid;
  assign work_r = busy_r | work_t;
  assign work_x = busy_x | rx_fifo_busy | tlp_out_credit_p | tlp_out_credit_np | tlp_out_credit_cpl;

  teb_clock_control u_clock_control (
    .core_clk        (core_clk),
    .mac_clk         (mac_clk),
    .scan_clk        (scan_clk),
    .scan_mode       (scan_mode),
    .scan_en         (scan_en),
    .core_rst_n      (core_rst_n),
    .cfg_rst_n       (cfg_rst_n),
    .mac_rst_n       (mac_rst_n),
    .work_t          (work_t),
    .work_r          (work_r),
    .work_x          (work_x),
    .clk_t           (clk_t),
    .clk_t_free      (clk_t_free),
    .clk_r           (clk_r),
    .clk_r_free      (clk_r_free),
    .clk_x           (clk_x),
    .clk_x_free      (clk_x_free),
    .clk_p           (clk_p),
    .cfg_clk         (cfg_clk),
    .cfg_clk_out     (cfg_clk_out),
    .mac_clk_root    (mac_clk_root),
    .gate_open_t     (gate_open_t),
    .gate_open_r     (gate_open_r),
    .gate_open_x     (gate_open_x),
    .rst_t           (rst_t),
    .rst_r           (rst_r),
    .rst_x           (rst_x),
    .rst_p           (rst_p),
    .rst_cfg         (rst_cfg),
    .rst_cfg_core    (rst_cfg_core),
    .rst_mac         (rst_mac)
  );

  teb_csr u_csr (
    .cfg_clk         (cfg_clk),
    .rst_cfg         (rst_cfg),
    .clk_p           (clk_p),
    .rst_p           (rst_p),
    .csr_awvalid     (csr_awvalid),
    .csr_awready     (csr_awready),
    .csr_awaddr      (csr_awaddr),
    .csr_wvalid      (csr_wvalid),
    .csr_wready      (csr_wready),
    .csr_wdata       (csr_wdata),
    .csr_wstrb       (csr_wstrb),
    .csr_bvalid      (csr_bvalid),
    .csr_bready      (csr_bready),
    .csr_bresp       (csr_bresp),
    .csr_arvalid     (csr_arvalid),
    .csr_arready     (csr_arready),
    .csr_araddr      (csr_araddr),
    .csr_rvalid      (csr_rvalid),
    .csr_rready      (csr_rready),
    .csr_rdata       (csr_rdata),
    .csr_rresp       (csr_rresp),
    .cfg             (cfg),
    .tbl_wr_en       (tbl_wr_en),
    .tbl_peer        (tbl_peer),
    .tbl_field       (tbl_field),
    .tbl_wdata       (tbl_wdata),
    .tbl_rdata       (tbl_rdata),
    .count_inc       (count_inc_tx | count_inc_rx | count_inc_pacer),
    .peer_down       (peer_down),
    .peer_restarting (peer_restarting),
    .restart_number  (restart_number)
  );

  teb_tx_path u_tx (
    .clk_t            (clk_t),
    .clk_t_free       (clk_t_free),
    .clk_r            (clk_r),
    .clk_r_free       (clk_r_free),
    .rst_t            (rst_t),
    .rst_r            (rst_r),
    .rst_cfg          (rst_cfg_core),
    .gate_open_t      (gate_open_t),
    .gate_open_r      (gate_open_r),
    .scan_en          (scan_en),
    .cfg              (cfg),
    .now              (now),
    .tlp_in_valid     (tlp_in_valid),
    .tlp_in_ready     (tlp_in_ready),
    .tlp_in_data      (tlp_in_data),
    .tlp_in_sop       (tlp_in_sop),
    .tlp_in_eop       (tlp_in_eop),
    .tlp_in_dwen      (tlp_in_dwen),
    .tlp_in_np_credit (tlp_in_np_credit),
    .tbl_wr_en        (tbl_wr_en),
    .tbl_peer         (tbl_peer),
    .tbl_field        (tbl_field),
    .tbl_wdata        (tbl_wdata),
    .tbl_rdata        (tbl_rdata),
    .peer_ready       (peer_ready),
    .peer_unacked     (peer_unacked),
    .peer_due         (peer_due),
    .grant_valid      (grant_valid),
    .grant_peer       (grant_peer),
    .grant_ready      (grant_ready),
    .sent_valid       (sent_valid),
    .sent_peer        (sent_peer),
    .sent_beats       (sent_beats),
    .progress_valid   (progress_valid),
    .progress_peer    (progress_peer),
    .expiry_valid     (expiry_valid),
    .expiry_peer      (expiry_peer),
    .pace_reset_valid (pace_reset_valid),
    .pace_reset_peer  (pace_reset_peer),
    .rx_event_valid   (rx_event_valid),
    .rx_event         (rx_event),
    .hdr_peer         (hdr_peer),
    .hdr_ack          (hdr_ack),
    .hdr_np_limit     (hdr_np_limit),
    .hdr_echo_valid   (hdr_echo_valid),
    .hdr_echo         (hdr_echo),
    .peer_enable      (peer_enable),
    .peer_mac         (peer_mac),
    .peer_restarting  (peer_restarting),
    .peer_down        (peer_down),
    .restart_number   (restart_number),
    .txq_valid        (txq_valid),
    .txq_ready        (txq_ready),
    .txq_data         (txq_data),
    .txq_keep         (txq_keep),
    .txq_last         (txq_last),
    .count_inc        (count_inc_tx),
    .busy_t           (busy_t),
    .busy_r           (busy_r)
  );

  teb_pacer u_pacer (
    .clk_p            (clk_p),
    .rst_p            (rst_p),
    .scan_en          (scan_en),
    .cfg              (cfg),
    .now              (now),
    .peer_ready       (peer_ready),
    .peer_unacked     (peer_unacked),
    .peer_due         (peer_due),
    .grant_valid      (grant_valid),
    .grant_peer       (grant_peer),
    .grant_ready      (grant_ready),
    .sent_valid       (sent_valid),
    .sent_peer        (sent_peer),
    .sent_beats       (sent_beats),
    .progress_valid   (progress_valid),
    .progress_peer    (progress_peer),
    .expiry_valid     (expiry_valid),
    .expiry_peer      (expiry_peer),
    .pace_reset_valid (pace_reset_valid),
    .pace_reset_peer  (pace_reset_peer),
    .rtt_valid        (rtt_valid),
    .rtt_peer         (rtt_peer),
    .rtt_echo         (rtt_echo),
    .count_inc        (count_inc_pacer)
  );

  teb_rx_path u_rx (
    .clk_x              (clk_x),
    .clk_x_free         (clk_x_free),
    .rst_x              (rst_x),
    .gate_open_x        (gate_open_x),
    .scan_en            (scan_en),
    .cfg                (cfg),
    .now                (now),
    .rxq_valid          (rxq_valid),
    .rxq_data           (rxq_data),
    .rxq_keep           (rxq_keep),
    .rxq_last           (rxq_last),
    .rxq_user           (rxq_user),
    .tlp_out_valid      (tlp_out_valid),
    .tlp_out_data       (tlp_out_data),
    .tlp_out_sop        (tlp_out_sop),
    .tlp_out_eop        (tlp_out_eop),
    .tlp_out_dwen       (tlp_out_dwen),
    .tlp_out_credit_p   (tlp_out_credit_p),
    .tlp_out_credit_np  (tlp_out_credit_np),
    .tlp_out_credit_cpl (tlp_out_credit_cpl),
    .peer_enable        (peer_enable),
    .peer_mac           (peer_mac),
    .peer_restarting    (peer_restarting),
    .rx_event_valid     (rx_event_valid),
    .rx_event           (rx_event),
    .rtt_valid          (rtt_valid),
    .rtt_peer           (rtt_peer),
    .rtt_echo           (rtt_echo),
    .hdr_peer           (hdr_peer),
    .hdr_ack            (hdr_ack),
    .hdr_np_limit       (hdr_np_limit),
    .hdr_echo_valid     (hdr_echo_valid),
    .hdr_echo           (hdr_echo),
    .count_inc          (count_inc_rx),
    .busy_x             (busy_x)
  );

  teb_tx_crossing u_tx_crossing (
    .clk_core      (clk_r_free),
    .rst_core      (rst_r),
    .wr_allow      (gate_open_r),
    .wr_valid      (txq_valid),
    .wr_ready      (txq_ready),
    .wr_data       (txq_data),
    .wr_keep       (txq_keep),
    .wr_last       (txq_last),
    .clk_mac       (mac_clk_root),
    .rst_mac       (rst_mac),
    .mac_tx_tvalid (mac_tx_tvalid),
    .mac_tx_tready (mac_tx_tready),
    .mac_tx_tdata  (mac_tx_tdata),
    .mac_tx_tkeep  (mac_tx_tkeep),
    .mac_tx_tlast  (mac_tx_tlast),
    .mac_tx_tuser  (mac_tx_tuser)
  );

  teb_rx_crossing u_rx_crossing (
    .clk_mac       (mac_clk_root),
    .rst_mac       (rst_mac),
    .mac_rx_tvalid (mac_rx_tvalid),
    .mac_rx_tdata  (mac_rx_tdata),
    .mac_rx_tkeep  (mac_rx_tkeep),
    .mac_rx_tlast  (mac_rx_tlast),
    .mac_rx_tuser  (mac_rx_tuser),
    .clk_core      (clk_x_free),
    .rst_core      (rst_x),
    .rd_allow      (gate_open_x),
    .rd_valid      (rxq_valid),
    .rd_data       (rxq_data),
    .rd_keep       (rxq_keep),
    .rd_last       (rxq_last),
    .rd_user       (rxq_user),
    .busy          (rx_fifo_busy)
  );

  // scan chains are stitched after placement
  assign scan_out = '0;

endmodule
