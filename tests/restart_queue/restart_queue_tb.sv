module restart_queue_tb;

  localparam int CORE_HALF = 444;
  localparam int MAC_HALF = 620;
  localparam int LINE_DELAY = 161;
  localparam int RESET_CYCLES = 20;
  localparam int ROUNDS = 8;
  localparam int BATCH = 6;
  localparam int DELIVERY_LIMIT = 15000;
  localparam int POLL_LIMIT = 100;

  localparam logic [47:0] LOCAL_MAC = 48'h02_11_22_33_44_55;
  localparam logic [47:0] REMOTE_MAC = 48'h02_11_22_33_44_66;

  // registers
  localparam logic [11:0] REG_LOCAL_MAC_LO = 12'h008;
  localparam logic [11:0] REG_LOCAL_MAC_HI = 12'h00C;
  localparam logic [11:0] REG_ACK_DELAY = 12'h014;
  localparam logic [11:0] REG_PEER_RESTARTING = 12'h044;
  localparam logic [11:0] REG_INFLIGHT_DROPPED = 12'h084;
  localparam logic [11:0] REG_PEER_TABLE = 12'h400;

  // Peer 4 carries the TLPs and peers 5 to 11 keep the sender busy with restart frames. Each remote entry has
  // the number of the local peer that it faces.
  localparam int PEER_DATA = 4;
  localparam int PEER_BUSY_FIRST = 5;
  localparam int PEER_BUSY_LAST = 11;

  logic core_clk = 1'b0;
  logic mac_clk = 1'b0;
  logic mac_rst_n = 1'b0;
  logic local_core_rst_n = 1'b0;
  logic local_cfg_rst_n = 1'b0;
  logic remote_core_rst_n = 1'b0;
  logic remote_cfg_rst_n = 1'b0;

  always #(CORE_HALF) core_clk = ~core_clk;
  always #(MAC_HALF) mac_clk = ~mac_clk;

  // local slice
  logic         local_cfg_clk;
  logic         local_tlp_in_valid;
  logic         local_tlp_in_ready;
  logic [127:0] local_tlp_in_data;
  logic         local_tlp_in_sop;
  logic         local_tlp_in_eop;
  logic [3:0]   local_tlp_in_dwen;
  logic         local_tlp_in_np_credit;
  logic         local_tlp_out_valid;
  logic [127:0] local_tlp_out_data;
  logic         local_tlp_out_sop;
  logic         local_tlp_out_eop;
  logic [3:0]   local_tlp_out_dwen;
  logic         local_tlp_out_credit_p;
  logic         local_tlp_out_credit_np;
  logic         local_tlp_out_credit_cpl;
  logic         local_tx_tvalid;
  logic         local_tx_tready;
  logic [127:0] local_tx_tdata;
  logic [15:0]  local_tx_tkeep;
  logic         local_tx_tlast;
  logic         local_tx_tuser;
  logic         local_rx_tvalid;
  logic [127:0] local_rx_tdata;
  logic [15:0]  local_rx_tkeep;
  logic         local_rx_tlast;
  logic         local_rx_tuser;
  logic         local_awvalid;
  logic         local_awready;
  logic [11:0]  local_awaddr;
  logic         local_wvalid;
  logic         local_wready;
  logic [31:0]  local_wdata;
  logic [3:0]   local_wstrb;
  logic         local_bvalid;
  logic         local_bready;
  logic [1:0]   local_bresp;
  logic         local_arvalid;
  logic         local_arready;
  logic [11:0]  local_araddr;
  logic         local_rvalid;
  logic         local_rready;
  logic [31:0]  local_rdata;
  logic [1:0]   local_rresp;
  logic [7:0]   local_scan_out;

  // remote slice
  logic         remote_cfg_clk;
  logic         remote_tlp_in_valid;
  logic         remote_tlp_in_ready;
  logic [127:0] remote_tlp_in_data;
  logic         remote_tlp_in_sop;
  logic         remote_tlp_in_eop;
  logic [3:0]   remote_tlp_in_dwen;
  logic         remote_tlp_in_np_credit;
  logic         remote_tlp_out_valid;
  logic [127:0] remote_tlp_out_data;
  logic         remote_tlp_out_sop;
  logic         remote_tlp_out_eop;
  logic [3:0]   remote_tlp_out_dwen;
  logic         remote_tlp_out_credit_p;
  logic         remote_tlp_out_credit_np;
  logic         remote_tlp_out_credit_cpl;
  logic         remote_tx_tvalid;
  logic         remote_tx_tready;
  logic [127:0] remote_tx_tdata;
  logic [15:0]  remote_tx_tkeep;
  logic         remote_tx_tlast;
  logic         remote_tx_tuser;
  logic         remote_rx_tvalid;
  logic [127:0] remote_rx_tdata;
  logic [15:0]  remote_rx_tkeep;
  logic         remote_rx_tlast;
  logic         remote_rx_tuser;
  logic         remote_awvalid;
  logic         remote_awready;
  logic [11:0]  remote_awaddr;
  logic         remote_wvalid;
  logic         remote_wready;
  logic [31:0]  remote_wdata;
  logic [3:0]   remote_wstrb;
  logic         remote_bvalid;
  logic         remote_bready;
  logic [1:0]   remote_bresp;
  logic         remote_arvalid;
  logic         remote_arready;
  logic [11:0]  remote_araddr;
  logic         remote_rvalid;
  logic         remote_rready;
  logic [31:0]  remote_rdata;
  logic [1:0]   remote_rresp;
  logic [7:0]   remote_scan_out;

  teb_bridge u_local (
    .core_clk           (core_clk),
    .mac_clk            (mac_clk),
    .scan_clk           (1'b0),
    .cfg_clk_out        (local_cfg_clk),
    .core_rst_n         (local_core_rst_n),
    .cfg_rst_n          (local_cfg_rst_n),
    .mac_rst_n          (mac_rst_n),
    .tlp_in_valid       (local_tlp_in_valid),
    .tlp_in_ready       (local_tlp_in_ready),
    .tlp_in_data        (local_tlp_in_data),
    .tlp_in_sop         (local_tlp_in_sop),
    .tlp_in_eop         (local_tlp_in_eop),
    .tlp_in_dwen        (local_tlp_in_dwen),
    .tlp_in_np_credit   (local_tlp_in_np_credit),
    .tlp_out_valid      (local_tlp_out_valid),
    .tlp_out_data       (local_tlp_out_data),
    .tlp_out_sop        (local_tlp_out_sop),
    .tlp_out_eop        (local_tlp_out_eop),
    .tlp_out_dwen       (local_tlp_out_dwen),
    .tlp_out_credit_p   (local_tlp_out_credit_p),
    .tlp_out_credit_np  (local_tlp_out_credit_np),
    .tlp_out_credit_cpl (local_tlp_out_credit_cpl),
    .mac_tx_tvalid      (local_tx_tvalid),
    .mac_tx_tready      (local_tx_tready),
    .mac_tx_tdata       (local_tx_tdata),
    .mac_tx_tkeep       (local_tx_tkeep),
    .mac_tx_tlast       (local_tx_tlast),
    .mac_tx_tuser       (local_tx_tuser),
    .mac_rx_tvalid      (local_rx_tvalid),
    .mac_rx_tdata       (local_rx_tdata),
    .mac_rx_tkeep       (local_rx_tkeep),
    .mac_rx_tlast       (local_rx_tlast),
    .mac_rx_tuser       (local_rx_tuser),
    .csr_awvalid        (local_awvalid),
    .csr_awready        (local_awready),
    .csr_awaddr         (local_awaddr),
    .csr_wvalid         (local_wvalid),
    .csr_wready         (local_wready),
    .csr_wdata          (local_wdata),
    .csr_wstrb          (local_wstrb),
    .csr_bvalid         (local_bvalid),
    .csr_bready         (local_bready),
    .csr_bresp          (local_bresp),
    .csr_arvalid        (local_arvalid),
    .csr_arready        (local_arready),
    .csr_araddr         (local_araddr),
    .csr_rvalid         (local_rvalid),
    .csr_rready         (local_rready),
    .csr_rdata          (local_rdata),
    .csr_rresp          (local_rresp),
    .scan_mode          (1'b0),
    .scan_en            (1'b0),
    .scan_in            (8'd0),
    .scan_out           (local_scan_out)
  );

  teb_bridge u_remote (
    .core_clk           (core_clk),
    .mac_clk            (mac_clk),
    .scan_clk           (1'b0),
    .cfg_clk_out        (remote_cfg_clk),
    .core_rst_n         (remote_core_rst_n),
    .cfg_rst_n          (remote_cfg_rst_n),
    .mac_rst_n          (mac_rst_n),
    .tlp_in_valid       (remote_tlp_in_valid),
    .tlp_in_ready       (remote_tlp_in_ready),
    .tlp_in_data        (remote_tlp_in_data),
    .tlp_in_sop         (remote_tlp_in_sop),
    .tlp_in_eop         (remote_tlp_in_eop),
    .tlp_in_dwen        (remote_tlp_in_dwen),
    .tlp_in_np_credit   (remote_tlp_in_np_credit),
    .tlp_out_valid      (remote_tlp_out_valid),
    .tlp_out_data       (remote_tlp_out_data),
    .tlp_out_sop        (remote_tlp_out_sop),
    .tlp_out_eop        (remote_tlp_out_eop),
    .tlp_out_dwen       (remote_tlp_out_dwen),
    .tlp_out_credit_p   (remote_tlp_out_credit_p),
    .tlp_out_credit_np  (remote_tlp_out_credit_np),
    .tlp_out_credit_cpl (remote_tlp_out_credit_cpl),
    .mac_tx_tvalid      (remote_tx_tvalid),
    .mac_tx_tready      (remote_tx_tready),
    .mac_tx_tdata       (remote_tx_tdata),
    .mac_tx_tkeep       (remote_tx_tkeep),
    .mac_tx_tlast       (remote_tx_tlast),
    .mac_tx_tuser       (remote_tx_tuser),
    .mac_rx_tvalid      (remote_rx_tvalid),
    .mac_rx_tdata       (remote_rx_tdata),
    .mac_rx_tkeep       (remote_rx_tkeep),
    .mac_rx_tlast       (remote_rx_tlast),
    .mac_rx_tuser       (remote_rx_tuser),
    .csr_awvalid        (remote_awvalid),
    .csr_awready        (remote_awready),
    .csr_awaddr         (remote_awaddr),
    .csr_wvalid         (remote_wvalid),
    .csr_wready         (remote_wready),
    .csr_wdata          (remote_wdata),
    .csr_wstrb          (remote_wstrb),
    .csr_bvalid         (remote_bvalid),
    .csr_bready         (remote_bready),
    .csr_bresp          (remote_bresp),
    .csr_arvalid        (remote_arvalid),
    .csr_arready        (remote_arready),
    .csr_araddr         (remote_araddr),
    .csr_rvalid         (remote_rvalid),
    .csr_rready         (remote_rready),
    .csr_rdata          (remote_rdata),
    .csr_rresp          (remote_rresp),
    .scan_mode          (1'b0),
    .scan_en            (1'b0),
    .scan_in            (8'd0),
    .scan_out           (remote_scan_out)
  );

  // the two lines between the slices
  loopback_channel #(.DELAY_CYCLES(LINE_DELAY)) u_line_out (
    .mac_clk       (mac_clk),
    .mac_tx_tvalid (local_tx_tvalid),
    .mac_tx_tready (local_tx_tready),
    .mac_tx_tdata  (local_tx_tdata),
    .mac_tx_tkeep  (local_tx_tkeep),
    .mac_tx_tlast  (local_tx_tlast),
    .mac_tx_tuser  (local_tx_tuser),
    .mac_rx_tvalid (remote_rx_tvalid),
    .mac_rx_tdata  (remote_rx_tdata),
    .mac_rx_tkeep  (remote_rx_tkeep),
    .mac_rx_tlast  (remote_rx_tlast),
    .mac_rx_tuser  (remote_rx_tuser)
  );

  logic         line_in_tvalid;
  logic [127:0] line_in_tdata;
  logic [15:0]  line_in_tkeep;
  logic         line_in_tlast;
  logic         line_in_tuser;

  loopback_channel #(.DELAY_CYCLES(LINE_DELAY)) u_line_in (
    .mac_clk       (mac_clk),
    .mac_tx_tvalid (remote_tx_tvalid),
    .mac_tx_tready (remote_tx_tready),
    .mac_tx_tdata  (remote_tx_tdata),
    .mac_tx_tkeep  (remote_tx_tkeep),
    .mac_tx_tlast  (remote_tx_tlast),
    .mac_tx_tuser  (remote_tx_tuser),
    .mac_rx_tvalid (line_in_tvalid),
    .mac_rx_tdata  (line_in_tdata),
    .mac_rx_tkeep  (line_in_tkeep),
    .mac_rx_tlast  (line_in_tlast),
    .mac_rx_tuser  (line_in_tuser)
  );

  // Restart answers of the remote entries in held_answers are taken off the line whole. The first beat holds the
  // flags and the index, so the decision is made there and kept for the rest of the frame.
  logic [15:0] held_answers = '0;
  logic        line_in_frame = 1'b0;
  logic        line_in_drop = 1'b0;
  logic        drop_beat;
  int          answers_held = 0;

  assign drop_beat = line_in_frame ? line_in_drop : (line_in_tdata[114] && held_answers[line_in_tdata[123:120]]
                                                     && line_in_tdata[127:124] == 4'd0);
  assign local_rx_tvalid = line_in_tvalid && !drop_beat;
  assign local_rx_tdata = line_in_tdata;
  assign local_rx_tkeep = line_in_tkeep;
  assign local_rx_tlast = line_in_tlast;
  assign local_rx_tuser = line_in_tuser;

  always @(posedge mac_clk) begin
    if (line_in_tvalid) begin
      if (!line_in_frame && drop_beat) begin
        answers_held++;
      end
      line_in_drop <= drop_beat;
      line_in_frame <= !line_in_tlast;
    end
  end

  loopback_csr u_local_csr (
    .cfg_clk     (local_cfg_clk),
    .csr_awvalid (local_awvalid),
    .csr_awready (local_awready),
    .csr_awaddr  (local_awaddr),
    .csr_wvalid  (local_wvalid),
    .csr_wready  (local_wready),
    .csr_wdata   (local_wdata),
    .csr_wstrb   (local_wstrb),
    .csr_bvalid  (local_bvalid),
    .csr_bready  (local_bready),
    .csr_bresp   (local_bresp),
    .csr_arvalid (local_arvalid),
    .csr_arready (local_arready),
    .csr_araddr  (local_araddr),
    .csr_rvalid  (local_rvalid),
    .csr_rready  (local_rready),
    .csr_rdata   (local_rdata),
    .csr_rresp   (local_rresp)
  );

  loopback_csr u_remote_csr (
    .cfg_clk     (remote_cfg_clk),
    .csr_awvalid (remote_awvalid),
    .csr_awready (remote_awready),
    .csr_awaddr  (remote_awaddr),
    .csr_wvalid  (remote_wvalid),
    .csr_wready  (remote_wready),
    .csr_wdata   (remote_wdata),
    .csr_wstrb   (remote_wstrb),
    .csr_bvalid  (remote_bvalid),
    .csr_bready  (remote_bready),
    .csr_bresp   (remote_bresp),
    .csr_arvalid (remote_arvalid),
    .csr_arready (remote_arready),
    .csr_araddr  (remote_araddr),
    .csr_rvalid  (remote_rvalid),
    .csr_rready  (remote_rready),
    .csr_rdata   (remote_rdata),
    .csr_rresp   (remote_rresp)
  );

  // u_outbound carries the local switch port's TLPs to the remote one and u_inbound the reverse
  loopback_peer_switch u_outbound (
    .core_clk           (core_clk),
    .tlp_in_valid       (local_tlp_in_valid),
    .tlp_in_ready       (local_tlp_in_ready),
    .tlp_in_data        (local_tlp_in_data),
    .tlp_in_sop         (local_tlp_in_sop),
    .tlp_in_eop         (local_tlp_in_eop),
    .tlp_in_dwen        (local_tlp_in_dwen),
    .tlp_out_valid      (remote_tlp_out_valid),
    .tlp_out_data       (remote_tlp_out_data),
    .tlp_out_sop        (remote_tlp_out_sop),
    .tlp_out_eop        (remote_tlp_out_eop),
    .tlp_out_dwen       (remote_tlp_out_dwen),
    .tlp_out_credit_p   (remote_tlp_out_credit_p),
    .tlp_out_credit_np  (remote_tlp_out_credit_np),
    .tlp_out_credit_cpl (remote_tlp_out_credit_cpl)
  );

  loopback_peer_switch u_inbound (
    .core_clk           (core_clk),
    .tlp_in_valid       (remote_tlp_in_valid),
    .tlp_in_ready       (remote_tlp_in_ready),
    .tlp_in_data        (remote_tlp_in_data),
    .tlp_in_sop         (remote_tlp_in_sop),
    .tlp_in_eop         (remote_tlp_in_eop),
    .tlp_in_dwen        (remote_tlp_in_dwen),
    .tlp_out_valid      (local_tlp_out_valid),
    .tlp_out_data       (local_tlp_out_data),
    .tlp_out_sop        (local_tlp_out_sop),
    .tlp_out_eop        (local_tlp_out_eop),
    .tlp_out_dwen       (local_tlp_out_dwen),
    .tlp_out_credit_p   (local_tlp_out_credit_p),
    .tlp_out_credit_np  (local_tlp_out_credit_np),
    .tlp_out_credit_cpl (local_tlp_out_credit_cpl)
  );

  // frames leaving the local slice and frames reaching it
  loopback_frame_monitor u_sent (
    .core_clk (core_clk),
    .mac_clk  (mac_clk),
    .tvalid   (local_tx_tvalid),
    .tready   (local_tx_tready),
    .tdata    (local_tx_tdata),
    .tlast    (local_tx_tlast),
    .tuser    (local_tx_tuser)
  );

  loopback_frame_monitor u_received (
    .core_clk (core_clk),
    .mac_clk  (mac_clk),
    .tvalid   (local_rx_tvalid),
    .tready   (1'b1),
    .tdata    (local_rx_tdata),
    .tlast    (local_rx_tlast),
    .tuser    (local_rx_tuser)
  );

  longint cycle = 0;
  int errors = 0;

  always @(negedge core_clk) begin
    cycle++;
  end

  task automatic fail(input string message);
    $display("ERROR: cycle %0d: %s", cycle, message);
    errors++;
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(negedge core_clk);
  endtask

  // register access on either slice
  task automatic csr_write(input bit remote, input logic [11:0] address, input logic [31:0] data);
    if (remote) begin
      u_remote_csr.write(address, data);
    end else begin
      u_local_csr.write(address, data);
    end
  endtask

  task automatic csr_read(input bit remote, input logic [11:0] address, output logic [31:0] data);
    if (remote) begin
      u_remote_csr.read(address, data);
    end else begin
      u_local_csr.read(address, data);
    end
  endtask

  function automatic logic [31:0] ctrl_word(input int remote_index, input bit restart);
    return {15'd0, restart, 2'd0, 6'(remote_index), 7'd0, 1'b1};
  endfunction

  task automatic set_local_mac(input bit remote);
    logic [47:0] address;
    address = remote ? REMOTE_MAC : LOCAL_MAC;
    csr_write(remote, REG_LOCAL_MAC_LO, address[31:0]);
    csr_write(remote, REG_LOCAL_MAC_HI, {16'd0, address[47:32]});
  endtask

  // entry p of either slice faces entry p of the other, with the window of loopback_peer_switch
  task automatic setup_entry(input bit remote, input int entry);
    logic [11:0] address;
    logic [47:0] mac;
    logic [31:0] base;
    address = REG_PEER_TABLE + 12'(32 * entry);
    mac = remote ? LOCAL_MAC : REMOTE_MAC;
    base = u_outbound.window_base(entry);
    csr_write(remote, address + 12'h04, mac[31:0]);
    csr_write(remote, address + 12'h08, {16'd0, mac[47:32]});
    csr_write(remote, address + 12'h0C, base);
    csr_write(remote, address + 12'h10, 32'd0);
    csr_write(remote, address + 12'h14, base + 32'h00FF_F000);
    csr_write(remote, address + 12'h18, 32'd0);
    csr_write(remote, address, ctrl_word(entry, 1'b0));
  endtask

  task automatic wait_running(input bit remote, input int entry, input string when);
    logic [31:0] restarting;
    int polls;
    polls = 0;
    do begin
      wait_cycles(100);
      csr_read(remote, REG_PEER_RESTARTING, restarting);
      polls++;
    end while (restarting[entry] !== 1'b0 && polls < 100);
    if (restarting[entry] !== 1'b0) begin
      fail($sformatf("%s: the %s slice's entry %0d still waits for its restart answer (PEER_RESTARTING 0x%08h)",
                     when, remote ? "remote" : "local", entry, restarting));
    end
  endtask

  // both resets together, core released first and cfg once cfg_clk runs
  task automatic power_on();
    wait_cycles(40);
    mac_rst_n = 1'b1;
    local_core_rst_n = 1'b1;
    remote_core_rst_n = 1'b1;
    wait_cycles(RESET_CYCLES);
    local_cfg_rst_n = 1'b1;
    remote_cfg_rst_n = 1'b1;
    wait_cycles(20);
    set_local_mac(1'b0);
    set_local_mac(1'b1);
    u_outbound.give_credits(16);
    u_inbound.give_credits(16);
  endtask

  // xorshift draws, so that a seed gives the same rounds on every simulator
  logic [31:0] random_state;

  function automatic int draw(input int low, input int high);
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return low + int'(random_state % 32'(high - low + 1));
  endfunction

  int serial = 0;

  task automatic offer_batch(output int first, output int last);
    first = serial;
    for (int t = 0; t < BATCH; t++) begin
      u_outbound.offer_write(PEER_DATA, serial, draw(1, 30));
      serial++;
    end
    last = serial - 1;
  endtask

  task automatic wait_all_running(input string when);
    logic [31:0] restarting;
    int polls;
    polls = 0;
    do begin
      wait_cycles(100);
      csr_read(1'b0, REG_PEER_RESTARTING, restarting);
      polls++;
    end while (restarting[PEER_BUSY_LAST:PEER_DATA] != '0 && polls < POLL_LIMIT);
    if (restarting[PEER_BUSY_LAST:PEER_DATA] != '0) begin
      fail($sformatf("%s: local PEER_RESTARTING is still 0x%04h", when, restarting[15:0]));
    end
  endtask

  task automatic wait_delivered(input int first, input int last, input string when);
    int waited;
    int missing;
    waited = 0;
    do begin
      missing = 0;
      for (int s = first; s <= last; s++) begin
        missing += int'(!u_outbound.was_delivered(PEER_DATA, s));
      end
      if (missing > 0) begin
        wait_cycles(10);
        waited += 10;
      end
    end while (missing > 0 && waited < DELIVERY_LIMIT);
    if (missing > 0) begin
      fail($sformatf("%s: %0d of the TLPs %0d to %0d for peer %0d were not delivered", when, missing, first, last,
                     PEER_DATA));
    end
  endtask

  // The wire to remote 4 from the first restart frame after the write: no data frame until the answer has
  // arrived, then sequence 0 first, and no TLP from before the restart at all.
  task automatic check_wire(input int mark, input int before_last, input int after_first, input string when);
    int restart;
    longint answer_cycle;
    bit first_seen;
    restart = -1;
    for (int i = mark; i < u_sent.frames.size(); i++) begin
      if (u_sent.frames[i].index == PEER_DATA && u_sent.frames[i].restart) begin
        restart = i;
        break;
      end
    end
    if (restart < 0) begin
      fail($sformatf("%s: no restart frame to peer %0d after the write", when, PEER_DATA));
      return;
    end
    answer_cycle = -1;
    foreach (u_received.frames[i]) begin
      if (u_received.frames[i].index == PEER_DATA && u_received.frames[i].answer
          && u_received.frames[i].number == u_sent.frames[restart].number
          && u_received.frames[i].last_cycle >= u_sent.frames[restart].first_cycle) begin
        answer_cycle = u_received.frames[i].last_cycle;
        break;
      end
    end
    $display("cycle %0d: %s: first restart frame to peer %0d at cycle %0d with number %0d, answer at cycle %0d", cycle,
             when, PEER_DATA, u_sent.frames[restart].first_cycle, u_sent.frames[restart].number, answer_cycle);
    if (answer_cycle < 0) begin
      fail($sformatf("%s: the restart answer for number %0d never arrived", when, u_sent.frames[restart].number));
      return;
    end
    first_seen = 1'b0;
    for (int i = restart + 1; i < u_sent.frames.size(); i++) begin
      if (u_sent.frames[i].index != PEER_DATA || !u_sent.frames[i].data) begin
        continue;
      end
      $display("cycle %0d: %s: data frame to peer %0d at cycle %0d, sequence %0d, TLPs %0d to %0d", cycle, when,
               PEER_DATA, u_sent.frames[i].first_cycle, u_sent.frames[i].seq, u_sent.frames[i].first_serial,
               u_sent.frames[i].last_serial);
      if (u_sent.frames[i].first_cycle < answer_cycle) begin
        fail($sformatf("%s: data frame %0d to peer %0d left at cycle %0d, before the restart answer", when,
                       u_sent.frames[i].seq, PEER_DATA, u_sent.frames[i].first_cycle));
      end
      if (u_sent.frames[i].first_serial <= before_last) begin
        fail($sformatf("%s: data frame %0d to peer %0d at cycle %0d carries TLP %0d, offered before the restart", when,
                       u_sent.frames[i].seq, PEER_DATA, u_sent.frames[i].first_cycle, u_sent.frames[i].first_serial));
      end
      if (!first_seen && u_sent.frames[i].first_cycle >= answer_cycle) begin
        first_seen = 1'b1;
        if (u_sent.frames[i].seq != 0 || u_sent.frames[i].first_serial < after_first) begin
          fail($sformatf("%s: the first data frame after the answer has sequence %0d and starts with TLP %0d", when,
                         u_sent.frames[i].seq, u_sent.frames[i].first_serial));
        end
      end
    end
    if (!first_seen) begin
      fail($sformatf("%s: no data frame to peer %0d after the restart answer", when, PEER_DATA));
    end
  endtask

  // one round: restarts of 5 to 11 held unanswered, TLPs for peer 4, then peer 4 restarted or disabled and enabled
  task automatic run_round(input int round);
    string when;
    bit disable_round;
    int ack_delay;
    int gap_offer;
    int gap_restart;
    int gap_enable;
    int gap_answer;
    int before_first;
    int before_last;
    int after_first;
    int after_last;
    int final_first;
    int final_last;
    int mark;

    disable_round = round % 2 == 1;
    ack_delay = draw(4, 15);
    gap_offer = draw(50, 150);
    gap_restart = draw(60, 260);
    gap_enable = draw(20, 120);
    gap_answer = draw(2000, 4000);
    when = $sformatf("round %0d", round);
    if (disable_round) begin
      $display("cycle %0d: %s: ENABLE 0 then 1 after %0d, ACK_DELAY %0d, gaps %0d, %0d and %0d", cycle, when, gap_enable,
               ack_delay, gap_offer, gap_restart, gap_answer);
    end else begin
      $display("cycle %0d: %s: ENABLE and RESTART, ACK_DELAY %0d, gaps %0d, %0d and %0d", cycle, when, ack_delay,
               gap_offer, gap_restart, gap_answer);
    end
    csr_write(1'b0, REG_ACK_DELAY, 32'(ack_delay));
    csr_write(1'b1, REG_ACK_DELAY, 32'(ack_delay));

    // restarts of 5 to 11 whose answers are held
    for (int peer = PEER_BUSY_FIRST; peer <= PEER_BUSY_LAST; peer++) begin
      held_answers[peer] = 1'b1;
    end
    for (int peer = PEER_BUSY_FIRST; peer <= PEER_BUSY_LAST; peer++) begin
      csr_write(1'b0, REG_PEER_TABLE + 12'(32 * peer), ctrl_word(peer, 1'b1));
    end

    // TLPs for peer 4 behind the restart frames
    wait_cycles(gap_offer);
    offer_batch(before_first, before_last);

    // Restart or disable of peer 4. The gap counts from the ingress taking the last beat, because a TLP taken
    // after the write would see the restarted entry.
    while (u_outbound.pending.size() > 0 || local_tlp_in_valid) begin
      wait_cycles(1);
    end
    wait_cycles(gap_restart);
    mark = u_sent.frames.size();
    if (disable_round) begin
      csr_write(1'b0, REG_PEER_TABLE + 12'(32 * PEER_DATA), ctrl_word(PEER_DATA, 1'b0) & ~32'd1);
      wait_cycles(gap_enable);
      csr_write(1'b0, REG_PEER_TABLE + 12'(32 * PEER_DATA), ctrl_word(PEER_DATA, 1'b0));
    end else begin
      csr_write(1'b0, REG_PEER_TABLE + 12'(32 * PEER_DATA), ctrl_word(PEER_DATA, 1'b1));
    end
    $display("cycle %0d: %s: peer %0d written, TLPs %0d to %0d offered before", cycle, when, PEER_DATA, before_first,
             before_last);

    // TLPs after the restart, then the held answers let through
    wait_cycles(200);
    offer_batch(after_first, after_last);
    wait_cycles(gap_answer);
    held_answers = '0;
    wait_all_running(when);

    // TLPs after the handshake
    offer_batch(final_first, final_last);
    wait_delivered(after_first, final_last, when);
    wait_cycles(500);
    check_wire(mark, before_last, after_first, when);
  endtask

  int seed;

  initial begin
    logic [31:0] dropped;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    random_state = 32'h9E37_79B9 ^ 32'(seed);
    power_on();
    for (int peer = PEER_DATA; peer <= PEER_BUSY_LAST; peer++) begin
      setup_entry(1'b0, peer);
      setup_entry(1'b1, peer);
    end
    wait_all_running("bring-up");
    $display("cycle %0d: peers %0d to %0d running, seed %0d", cycle, PEER_DATA, PEER_BUSY_LAST, seed);
    for (int round = 0; round < ROUNDS; round++) begin
      run_round(round);
    end
    csr_read(1'b0, REG_INFLIGHT_DROPPED, dropped);
    $display("cycle %0d: %0d answers held, local INFLIGHT_DROPPED %0d, %0d of %0d TLPs delivered", cycle, answers_held,
             dropped, u_outbound.delivered[PEER_DATA], u_outbound.offered[PEER_DATA]);
    errors += u_local_csr.errors + u_remote_csr.errors + u_outbound.errors + u_inbound.errors;
    if (errors == 0) begin
      $display("TEST PASS");
    end else begin
      $display("TEST FAIL (%0d errors)", errors);
    end
    $finish;
  end

  initial begin
    wait_cycles(300000);
    $display("ERROR: time-out at cycle %0d", cycle);
    $display("TEST FAIL");
    $finish;
  end

endmodule
