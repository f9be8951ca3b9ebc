module remote_restart_tb;

  localparam int CORE_HALF = 444;
  localparam int MAC_HALF = 620;
  localparam int DELAY_OUT = 120;
  localparam int DELAY_IN = 200;
  localparam int RESET_CYCLES = 20;
  localparam int DELIVERY_LIMIT = 15000;
  localparam int ANSWER_LIMIT = 4000;
  localparam int GAP_MAX = 100;
  localparam int PAIR_WAITS [7] = '{0, 15, 30, 45, 60, 75, 90};

  localparam logic [47:0] LOCAL_MAC = 48'h02_11_22_33_44_55;
  localparam logic [47:0] REMOTE_MAC = 48'h02_11_22_33_44_66;
  localparam logic [31:0] WINDOW_FIRST = 32'h1000_0000;
  localparam logic [31:0] WINDOW_SECOND = 32'h2000_0000;

  // registers
  localparam logic [11:0] REG_LOCAL_MAC_LO = 12'h008;
  localparam logic [11:0] REG_LOCAL_MAC_HI = 12'h00C;
  localparam logic [11:0] REG_PEER_RESTARTING = 12'h044;
  localparam logic [11:0] REG_RESTART_NUMBER = 12'h048;
  localparam logic [11:0] REG_PEER_TABLE = 12'h400;

  // the local slice's peers and the remote slice's entries that face them
  localparam int PEER_FIRST = 4;
  localparam int PEER_SECOND = 5;
  localparam int ENTRY_FIRST = 0;
  localparam int ENTRY_SECOND = 1;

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
  loopback_channel #(.DELAY_CYCLES(DELAY_OUT)) u_line_out (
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

  loopback_channel #(.DELAY_CYCLES(DELAY_IN)) u_line_in (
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

  // Each switch model offers TLPs at one slice's ingress and checks them at the other slice's egress, so
  // u_outbound carries the local switch port's TLPs to the remote one and u_inbound the reverse.
  loopback_switch u_outbound (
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

  loopback_switch u_inbound (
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

  // restart frames and answers on both lines, by the index in their header
  typedef struct {
    longint cycle;
    int index;
    int number;
  } handshake_frame_t;

  handshake_frame_t local_restarts [$];
  handshake_frame_t local_answers [$];
  handshake_frame_t remote_restarts [$];
  handshake_frame_t remote_answers [$];

  int local_beat = 0;
  int remote_beat = 0;
  logic [127:0] local_header0;
  logic [127:0] remote_header0;

  function automatic handshake_frame_t frame_of(input logic [127:0] header0, input logic [127:0] header1);
    handshake_frame_t frame;
    frame.cycle = cycle;
    frame.index = int'(header0[127:120]);
    frame.number = int'(header1[98:91]);
    return frame;
  endfunction

  // an abort beat ends a cut frame and is no header
  always @(posedge mac_clk) begin
    if (local_tx_tvalid && local_tx_tready) begin
      if (local_beat == 0) begin
        local_header0 = local_tx_tdata;
      end
      if (local_beat == 1 && !local_tx_tuser) begin
        if (local_header0[113]) begin
          local_restarts.push_back(frame_of(local_header0, local_tx_tdata));
        end
        if (local_header0[114]) begin
          local_answers.push_back(frame_of(local_header0, local_tx_tdata));
        end
      end
      local_beat = local_tx_tlast ? 0 : local_beat + 1;
    end
    if (remote_tx_tvalid && remote_tx_tready) begin
      if (remote_beat == 0) begin
        remote_header0 = remote_tx_tdata;
      end
      if (remote_beat == 1 && !remote_tx_tuser) begin
        if (remote_header0[113]) begin
          remote_restarts.push_back(frame_of(remote_header0, remote_tx_tdata));
        end
        if (remote_header0[114]) begin
          remote_answers.push_back(frame_of(remote_header0, remote_tx_tdata));
        end
      end
      remote_beat = remote_tx_tlast ? 0 : remote_beat + 1;
    end
  end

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

  task automatic setup_entry(input bit remote, input int entry, input int remote_index, input logic [31:0] base);
    logic [11:0] address;
    logic [47:0] mac;
    address = REG_PEER_TABLE + 12'(32 * entry);
    mac = remote ? LOCAL_MAC : REMOTE_MAC;
    csr_write(remote, address + 12'h04, mac[31:0]);
    csr_write(remote, address + 12'h08, {16'd0, mac[47:32]});
    csr_write(remote, address + 12'h0C, base);
    csr_write(remote, address + 12'h10, 32'd0);
    csr_write(remote, address + 12'h14, base + 32'h0FFF_F000);
    csr_write(remote, address + 12'h18, 32'd0);
    csr_write(remote, address, ctrl_word(remote_index, 1'b0));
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

  // TLPs both ways on the first peer, every one delivered within the limit
  int outbound_serial = 0;
  int inbound_serial = 0;

  task automatic wait_delivered(input int outbound_target, input int inbound_target, input string when);
    int waited;
    waited = 0;
    while ((u_outbound.delivered < outbound_target || u_inbound.delivered < inbound_target) && waited < DELIVERY_LIMIT) begin
      wait_cycles(1);
      waited++;
    end
    if (u_outbound.delivered != outbound_target) begin
      fail($sformatf("%s: %0d of %0d TLPs from the local switch port delivered at the remote one", when,
                     u_outbound.delivered, outbound_target));
    end
    if (u_inbound.delivered != inbound_target) begin
      fail($sformatf("%s: %0d of %0d TLPs from the remote switch port delivered at the local one", when,
                     u_inbound.delivered, inbound_target));
    end
  endtask

  task automatic exchange(input int count, input string when);
    int outbound_target;
    int inbound_target;
    outbound_target = u_outbound.delivered + count;
    inbound_target = u_inbound.delivered + count;
    fork
      for (int t = 0; t < count; t++) begin
        u_outbound.send_write(outbound_serial, 1 + outbound_serial % 24);
        outbound_serial++;
      end
      for (int t = 0; t < count; t++) begin
        u_inbound.send_write(inbound_serial, 1 + inbound_serial % 24);
        inbound_serial++;
      end
    join
    wait_delivered(outbound_target, inbound_target, when);
  endtask

  // a cfg reset alone in mid-traffic, then a core reset alone
  task automatic run_resets();
    int outbound_start;
    int recorded;
    int mark;
    logic [31:0] number;

    power_on();
    setup_entry(1'b0, PEER_FIRST, ENTRY_FIRST, WINDOW_FIRST);
    setup_entry(1'b1, ENTRY_FIRST, PEER_FIRST, WINDOW_FIRST);
    wait_running(1'b0, PEER_FIRST, "bring-up");
    wait_running(1'b1, ENTRY_FIRST, "bring-up");
    csr_read(1'b0, REG_RESTART_NUMBER, number);
    $display("cycle %0d: both sides running, local RESTART_NUMBER %0d", cycle, number);
    exchange(20, "before the resets");

    // cfg reset alone while TLPs pass both ways; software then writes LOCAL_MAC again
    outbound_start = u_outbound.delivered;
    fork
      exchange(40, "across the cfg reset");
      begin
        while (u_outbound.delivered < outbound_start + 8) begin
          wait_cycles(1);
        end
        local_cfg_rst_n = 1'b0;
        wait_cycles(RESET_CYCLES);
        local_cfg_rst_n = 1'b1;
        wait_cycles(20);
        set_local_mac(1'b0);
      end
    join
    csr_read(1'b0, REG_RESTART_NUMBER, number);
    $display("cycle %0d: cfg reset alone done, local RESTART_NUMBER %0d", cycle, number);
    wait_cycles(2000);

    // the number that the remote slice recorded is the one it last answered
    recorded = -1;
    foreach (remote_answers[i]) begin
      if (remote_answers[i].index == PEER_FIRST) begin
        recorded = remote_answers[i].number;
      end
    end
    if (recorded < 0) begin
      fail("the remote slice never answered a restart frame of the local slice");
    end

    // core reset alone
    mark = local_restarts.size();
    local_core_rst_n = 1'b0;
    wait_cycles(RESET_CYCLES);
    local_core_rst_n = 1'b1;
    wait_cycles(20);
    u_inbound.give_credits(16);
    wait_running(1'b0, PEER_FIRST, "after the core reset");
    csr_read(1'b0, REG_RESTART_NUMBER, number);
    $display("cycle %0d: core reset alone done, local RESTART_NUMBER %0d, the remote recorded %0d", cycle, number,
             recorded);
    if (local_restarts.size() == mark) begin
      fail("no restart frame left the local slice after the core reset");
    end
    for (int i = mark; i < local_restarts.size(); i++) begin
      $display("cycle %0d: restart frame to entry %0d with number %0d", local_restarts[i].cycle,
               local_restarts[i].index, local_restarts[i].number);
      if (local_restarts[i].index == ENTRY_FIRST && local_restarts[i].number == recorded) begin
        fail($sformatf("the restart frame at cycle %0d after the core reset carries %0d, which the remote slice recorded",
                       local_restarts[i].cycle, recorded));
      end
    end
    exchange(20, "after the core reset");
  endtask

  // software restarts as the local core side sees them
  longint control_cycle [2];

  always @(negedge core_clk) begin
    if (u_local.u_tx.control_valid && u_local.u_tx.control_restart) begin
      if (int'(u_local.u_tx.control_peer) == PEER_FIRST) begin
        control_cycle[0] = cycle;
      end else if (int'(u_local.u_tx.control_peer) == PEER_SECOND) begin
        control_cycle[1] = cycle;
      end
    end
  end

  // every restart frame of a handshake carries the number that the handshake began with
  task automatic check_numbers(input int mark, input int entry, input int number, input string when);
    int seen;
    seen = 0;
    for (int i = mark; i < local_restarts.size(); i++) begin
      if (local_restarts[i].index == entry) begin
        seen++;
        if (local_restarts[i].number != number) begin
          fail($sformatf("%s: the restart frame to entry %0d at cycle %0d carries %0d, its handshake began with %0d",
                         when, entry, local_restarts[i].cycle, local_restarts[i].number, number));
        end
      end
    end
    if (seen == 0) begin
      fail($sformatf("%s: no restart frame to entry %0d", when, entry));
    end
  endtask

  // Peer 4 is restarted, then peer 5 after the given wait. The remote slice answers peer 4's first number and
  // then offers 20 TLPs, which must all be delivered.
  task automatic pair_round(input int wait_cycles_between);
    string when;
    logic [31:0] number;
    int first_number;
    int mark;
    int answer_mark;
    int answered;
    int waited;
    int gap;
    int inbound_target;

    when = $sformatf("wait %0d", wait_cycles_between);
    csr_read(1'b0, REG_RESTART_NUMBER, number);
    first_number = int'(number[7:0] + 8'd1);
    mark = local_restarts.size();
    answer_mark = remote_answers.size();
    control_cycle[0] = -1;
    control_cycle[1] = -1;
    u_inbound.expected.delete();
    inbound_target = u_inbound.delivered + 20;

    fork
      begin
        csr_write(1'b0, REG_PEER_TABLE + 12'(32 * PEER_FIRST), ctrl_word(ENTRY_FIRST, 1'b1));
        wait_cycles(wait_cycles_between);
        csr_write(1'b0, REG_PEER_TABLE + 12'(32 * PEER_SECOND), ctrl_word(ENTRY_SECOND, 1'b1));
      end
      begin
        answered = 0;
        waited = 0;
        while (!answered && waited < ANSWER_LIMIT) begin
          wait_cycles(1);
          waited++;
          for (int i = answer_mark; i < remote_answers.size(); i++) begin
            if (remote_answers[i].index == PEER_FIRST && remote_answers[i].number == first_number) begin
              answered = 1;
            end
          end
        end
        if (!answered) begin
          fail($sformatf("%s: the remote slice never answered %0d for peer %0d", when, first_number, PEER_FIRST));
        end
        for (int t = 0; t < 20; t++) begin
          u_inbound.send_write(inbound_serial, 1 + inbound_serial % 24);
          inbound_serial++;
        end
      end
    join

    gap = int'(control_cycle[1] - control_cycle[0]);
    $display("cycle %0d: %s: restarts of peers %0d and %0d %0d core cycles apart, first number %0d", cycle, when,
             PEER_FIRST, PEER_SECOND, gap, first_number);
    if (control_cycle[0] < 0 || control_cycle[1] < 0 || gap < 1 || gap > GAP_MAX) begin
      fail($sformatf("%s: the restarts were %0d core cycles apart, not 1 to %0d", when, gap, GAP_MAX));
    end
    waited = 0;
    while (u_inbound.delivered < inbound_target && waited < DELIVERY_LIMIT) begin
      wait_cycles(1);
      waited++;
    end
    if (u_inbound.delivered != inbound_target) begin
      fail($sformatf("%s: %0d of the 20 TLPs that peer %0d offered after its answer were delivered", when,
                     20 - (inbound_target - u_inbound.delivered), PEER_FIRST));
    end
    wait_running(1'b0, PEER_FIRST, when);
    wait_running(1'b0, PEER_SECOND, when);
    check_numbers(mark, ENTRY_FIRST, first_number, when);
    check_numbers(mark, ENTRY_SECOND, first_number + 1, when);
  endtask

  task automatic run_pair();
    power_on();
    setup_entry(1'b0, PEER_FIRST, ENTRY_FIRST, WINDOW_FIRST);
    setup_entry(1'b0, PEER_SECOND, ENTRY_SECOND, WINDOW_SECOND);
    setup_entry(1'b1, ENTRY_FIRST, PEER_FIRST, WINDOW_FIRST);
    setup_entry(1'b1, ENTRY_SECOND, PEER_SECOND, WINDOW_SECOND);
    wait_running(1'b0, PEER_FIRST, "bring-up");
    wait_running(1'b0, PEER_SECOND, "bring-up");
    wait_running(1'b1, ENTRY_FIRST, "bring-up");
    wait_running(1'b1, ENTRY_SECOND, "bring-up");
    exchange(10, "before the restarts");
    foreach (PAIR_WAITS[round]) begin
      pair_round(PAIR_WAITS[round]);
    end
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "resets";
    end
    case (test_name)
      "resets": run_resets();
      "pair": run_pair();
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
    wait_cycles(400000);
    $display("ERROR: time-out at cycle %0d", cycle);
    $display("TEST FAIL");
    $finish;
  end

endmodule
