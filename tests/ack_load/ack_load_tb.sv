module ack_load_tb;

  localparam int CORE_HALF = 444;
  localparam int MAC_HALF = 620;
  localparam int LINE_DELAY = 161;
  localparam int RESET_CYCLES = 20;
  localparam int LOAD_CYCLES = 40000;
  localparam int QUEUED_TLPS = 64;
  localparam int REMOTE_PERIOD = 1000;
  localparam int DELIVERY_LIMIT = 30000;

  // The remote slice acknowledges the load after 64 cycles. With 1,024 the load's frames stay unacknowledged for
  // about 1,500 core cycles, more than the pool's 1,024 beats cover, and the local line runs at about 62%.
  localparam int REMOTE_ACK_DELAY = 64;

  // two frames of 94 beats at 1.396 core cycles a beat, and 75 core cycles from the MAC through the receive side
  // to the sender and back out through the TX crossing
  localparam int FRAME_ALLOWANCE = 2 * 132 + 75;

  localparam logic [47:0] LOCAL_MAC = 48'h02_11_22_33_44_55;
  localparam logic [47:0] REMOTE_MAC = 48'h02_11_22_33_44_66;

  // registers
  localparam logic [11:0] REG_LOCAL_MAC_LO = 12'h008;
  localparam logic [11:0] REG_LOCAL_MAC_HI = 12'h00C;
  localparam logic [11:0] REG_ACK_DELAY = 12'h014;
  localparam logic [11:0] REG_RETX_TIMEOUT = 12'h018;
  localparam logic [11:0] REG_DOWN_LIMIT = 12'h01C;
  localparam logic [11:0] REG_PEER_DOWN = 12'h040;
  localparam logic [11:0] REG_PEER_RESTARTING = 12'h044;
  localparam logic [11:0] REG_FRAMES_REPLAYED = 12'h060;
  localparam logic [11:0] REG_TIMER_EXPIRIES = 12'h064;
  localparam logic [11:0] REG_PEER_TABLE = 12'h400;

  // Local peers 4 and 5 take the load and peer 6 only receives. Each remote entry has the number of the
  // local peer that it faces.
  localparam int PEER_LOAD_FIRST = 4;
  localparam int PEER_LOAD_SECOND = 5;
  localparam int PEER_SENDER = 6;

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

  loopback_channel #(.DELAY_CYCLES(LINE_DELAY)) u_line_in (
    .mac_clk       (mac_clk),
    .mac_tx_tvalid (remote_tx_tvalid),
    .mac_tx_tready (remote_tx_tready),
    .mac_tx_tdata  (remote_tx_tdata),
    .mac_tx_tkeep  (remote_tx_tkeep),
    .mac_tx_tlast  (remote_tx_tlast),
    .mac_tx_tuser  (remote_tx_tuser),
    .mac_rx_tvalid (local_rx_tvalid),
    .mac_rx_tdata  (local_rx_tdata),
    .mac_rx_tkeep  (local_rx_tkeep),
    .mac_rx_tlast  (local_rx_tlast),
    .mac_rx_tuser  (local_rx_tuser)
  );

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
  string test_name;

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

  // line load of the local slice while the switch port keeps its ingress full
  bit measuring = 1'b0;
  longint line_cycles = 0;
  longint line_beats = 0;

  always @(posedge mac_clk) begin
    if (measuring) begin
      line_cycles++;
      if (local_tx_tvalid && local_tx_tready) begin
        line_beats++;
      end
    end
  end

  function automatic bit acknowledges(input int ack, input int seq);
    return ((ack - seq - 1) & 12'hFFF) < 2048;
  endfunction

  int ack_delay;
  int load_min_percent;
  int tlp_dwords;

  task automatic run_load();
    int bound;
    int load_serial [2];
    int remote_frames;
    int waited;
    int acknowledged;
    int late;
    int worst;
    int load_percent;
    bit seen [int];
    logic [31:0] expiries;
    logic [31:0] replayed;
    logic [31:0] down;
    logic [31:0] local_expiries;

    bound = ack_delay + FRAME_ALLOWANCE;
    power_on();
    csr_write(1'b0, REG_ACK_DELAY, 32'(ack_delay));
    csr_write(1'b1, REG_ACK_DELAY, 32'(REMOTE_ACK_DELAY));
    for (int peer = PEER_LOAD_FIRST; peer <= PEER_SENDER; peer++) begin
      setup_entry(1'b0, peer);
      setup_entry(1'b1, peer);
    end
    for (int peer = PEER_LOAD_FIRST; peer <= PEER_SENDER; peer++) begin
      wait_running(1'b0, peer, "bring-up");
      wait_running(1'b1, peer, "bring-up");
    end
    $display("cycle %0d: peers %0d to %0d running, ACK_DELAY %0d, TLPs of %0d dwords, bound %0d core cycles", cycle,
             PEER_LOAD_FIRST, PEER_SENDER, ack_delay, tlp_dwords, bound);

    // load on peers 4 and 5, one small frame from remote 6 every REMOTE_PERIOD
    load_serial = '{0, 0};
    remote_frames = LOAD_CYCLES / REMOTE_PERIOD;
    fork
      begin
        for (int t = 0; t < LOAD_CYCLES; t++) begin
          while (u_outbound.pending_tlps() < QUEUED_TLPS) begin
            int side;
            side = (load_serial[0] + load_serial[1]) % 2;
            u_outbound.offer_write(side == 0 ? PEER_LOAD_FIRST : PEER_LOAD_SECOND, load_serial[side], tlp_dwords);
            load_serial[side]++;
          end
          if (t == 2000) begin
            measuring = 1'b1;
          end
          wait_cycles(1);
        end
        measuring = 1'b0;
      end
      begin
        for (int frame = 0; frame < remote_frames; frame++) begin
          u_inbound.offer_write(PEER_SENDER, frame, 2);
          wait_cycles(REMOTE_PERIOD);
        end
      end
    join
    load_percent = line_cycles > 0 ? int'((100 * line_beats) / line_cycles) : 0;
    $display("cycle %0d: load ends, local line load %0d.%03d over %0d MAC cycles, %0d TLPs for peers %0d and %0d", cycle,
             int'(line_beats / line_cycles), int'((1000 * line_beats / line_cycles) % 1000), line_cycles,
             load_serial[0] + load_serial[1], PEER_LOAD_FIRST, PEER_LOAD_SECOND);
    if (load_percent < load_min_percent) begin
      fail($sformatf("the local line carried %0d%% of its beats, the run needs at least %0d%%", load_percent,
                     load_min_percent));
    end

    // every TLP both ways delivered
    waited = 0;
    while ((u_outbound.delivered[PEER_LOAD_FIRST] < load_serial[0]
            || u_outbound.delivered[PEER_LOAD_SECOND] < load_serial[1]
            || u_inbound.delivered[PEER_SENDER] < remote_frames) && waited < DELIVERY_LIMIT) begin
      wait_cycles(1);
      waited++;
    end
    if (u_outbound.delivered[PEER_LOAD_FIRST] != load_serial[0]) begin
      fail($sformatf("%0d of %0d TLPs for peer %0d delivered", u_outbound.delivered[PEER_LOAD_FIRST], load_serial[0],
                     PEER_LOAD_FIRST));
    end
    if (u_outbound.delivered[PEER_LOAD_SECOND] != load_serial[1]) begin
      fail($sformatf("%0d of %0d TLPs for peer %0d delivered", u_outbound.delivered[PEER_LOAD_SECOND], load_serial[1],
                     PEER_LOAD_SECOND));
    end
    if (u_inbound.delivered[PEER_SENDER] != remote_frames) begin
      fail($sformatf("%0d of %0d TLPs from remote %0d delivered", u_inbound.delivered[PEER_SENDER], remote_frames,
                     PEER_SENDER));
    end
    wait_cycles(2 * ack_delay + 2000);

    // each first arrival of a frame of remote 6 against the first local header to peer 6 that acknowledges it
    acknowledged = 0;
    late = 0;
    worst = 0;
    foreach (u_received.frames[i]) begin
      int seq;
      longint arrival;
      longint answer;
      if (u_received.frames[i].index != PEER_SENDER || !u_received.frames[i].data) begin
        continue;
      end
      seq = u_received.frames[i].seq;
      if (seen.exists(seq)) begin
        continue;
      end
      seen[seq] = 1'b1;
      arrival = u_received.frames[i].last_cycle;
      answer = -1;
      foreach (u_sent.frames[j]) begin
        if (u_sent.frames[j].index == PEER_SENDER && u_sent.frames[j].first_cycle >= arrival
            && acknowledges(u_sent.frames[j].ack, seq)) begin
          answer = u_sent.frames[j].first_cycle;
          break;
        end
      end
      if (answer >= 0 && answer - arrival <= bound) begin
        acknowledged++;
      end else if (late < 3) begin
        // the first late frames alone, the count follows
        if (answer < 0) begin
          fail($sformatf("frame %0d of remote %0d, which arrived at cycle %0d, was never acknowledged", seq,
                         PEER_SENDER, arrival));
        end else begin
          fail($sformatf("frame %0d of remote %0d, which arrived at cycle %0d, was acknowledged after %0d core cycles",
                         seq, PEER_SENDER, arrival, answer - arrival));
        end
        late++;
      end else begin
        late++;
      end
      if (answer >= 0 && answer - arrival > worst) begin
        worst = int'(answer - arrival);
      end
    end
    if (late > 0) begin
      fail($sformatf("%0d of %0d frames of remote %0d were not acknowledged within %0d core cycles, the longest wait %0d",
                     late, seen.size(), PEER_SENDER, bound, worst));
    end
    if (seen.size() != remote_frames) begin
      fail($sformatf("%0d frames of remote %0d reached the local slice, %0d were offered", seen.size(), PEER_SENDER,
                     remote_frames));
    end

    // the remote slice sends data to peer 6 alone, so its counters are remote 6's
    csr_read(1'b1, REG_TIMER_EXPIRIES, expiries);
    csr_read(1'b1, REG_FRAMES_REPLAYED, replayed);
    csr_read(1'b1, REG_PEER_DOWN, down);
    csr_read(1'b0, REG_TIMER_EXPIRIES, local_expiries);
    $display("cycle %0d: remote %0d: %0d of %0d frames acknowledged within %0d core cycles, longest wait %0d", cycle,
             PEER_SENDER, acknowledged, seen.size(), bound, worst);
    $display("cycle %0d: remote TIMER_EXPIRIES %0d, FRAMES_REPLAYED %0d, PEER_DOWN 0x%04h, local TIMER_EXPIRIES %0d",
             cycle, expiries, replayed, down[15:0], local_expiries);
    if (expiries != 0) begin
      fail($sformatf("the retransmit timer of remote %0d ran out %0d times", PEER_SENDER, expiries));
    end
    if (down[PEER_SENDER] !== 1'b0) begin
      fail($sformatf("the remote slice declared peer %0d down", PEER_SENDER));
    end
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "full";
    end
    case (test_name)
      "full": begin
        ack_delay = 1024;
        tlp_dwords = 24;
        load_min_percent = 99;
        run_load();
      end
      "short": begin
        ack_delay = 200;
        tlp_dwords = 32;
        load_min_percent = 95;
        run_load();
      end
      default: fail({"unknown test ", test_name});
    endcase
    errors += u_local_csr.errors + u_remote_csr.errors + u_outbound.errors + u_inbound.errors;
    if (errors == 0) begin
      $display("TEST PASS");
    end else begin
      $display("TEST FAIL (%0d errors)", errors);
    end
    $finish;
  end

  initial begin
    wait_cycles(200000);
    $display("ERROR: time-out at cycle %0d", cycle);
    $display("TEST FAIL");
    $finish;
  end

endmodule
