module gating_idle_tb;

  localparam int CORE_HALF = 444;
  localparam int MAC_HALF = 620;
  localparam int STOP_LIMIT = 16;
  localparam int WAKE_LIMIT = 2;
  localparam int STOPPED_CYCLES = 20;
  localparam int PEER = 0;
  localparam int REGIONS = 3;
  localparam int T = 0;
  localparam int R = 1;
  localparam int X = 2;

  logic core_clk = 1'b0;
  logic mac_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic cfg_rst_n = 1'b0;
  logic mac_rst_n = 1'b0;

  always #(CORE_HALF) core_clk = ~core_clk;
  always #(MAC_HALF) mac_clk = ~mac_clk;

  logic         cfg_clk_out;
  logic         tlp_in_valid;
  logic         tlp_in_ready;
  logic [127:0] tlp_in_data;
  logic         tlp_in_sop;
  logic         tlp_in_eop;
  logic [3:0]   tlp_in_dwen;
  logic         tlp_in_np_credit;
  logic         tlp_out_valid;
  logic [127:0] tlp_out_data;
  logic         tlp_out_sop;
  logic         tlp_out_eop;
  logic [3:0]   tlp_out_dwen;
  logic         tlp_out_credit_p;
  logic         tlp_out_credit_np;
  logic         tlp_out_credit_cpl;
  logic         mac_tx_tvalid;
  logic         mac_tx_tready;
  logic [127:0] mac_tx_tdata;
  logic [15:0]  mac_tx_tkeep;
  logic         mac_tx_tlast;
  logic         mac_tx_tuser;
  logic         mac_rx_tvalid;
  logic [127:0] mac_rx_tdata;
  logic [15:0]  mac_rx_tkeep;
  logic         mac_rx_tlast;
  logic         mac_rx_tuser;
  logic         csr_awvalid;
  logic         csr_awready;
  logic [11:0]  csr_awaddr;
  logic         csr_wvalid;
  logic         csr_wready;
  logic [31:0]  csr_wdata;
  logic [3:0]   csr_wstrb;
  logic         csr_bvalid;
  logic         csr_bready;
  logic [1:0]   csr_bresp;
  logic         csr_arvalid;
  logic         csr_arready;
  logic [11:0]  csr_araddr;
  logic         csr_rvalid;
  logic         csr_rready;
  logic [31:0]  csr_rdata;
  logic [1:0]   csr_rresp;
  logic [7:0]   scan_out;

  teb_bridge dut (
    .core_clk           (core_clk),
    .mac_clk            (mac_clk),
    .scan_clk           (1'b0),
    .cfg_clk_out        (cfg_clk_out),
    .core_rst_n         (core_rst_n),
    .cfg_rst_n          (cfg_rst_n),
    .mac_rst_n          (mac_rst_n),
    .tlp_in_valid       (tlp_in_valid),
    .tlp_in_ready       (tlp_in_ready),
    .tlp_in_data        (tlp_in_data),
    .tlp_in_sop         (tlp_in_sop),
    .tlp_in_eop         (tlp_in_eop),
    .tlp_in_dwen        (tlp_in_dwen),
    .tlp_in_np_credit   (tlp_in_np_credit),
    .tlp_out_valid      (tlp_out_valid),
    .tlp_out_data       (tlp_out_data),
    .tlp_out_sop        (tlp_out_sop),
    .tlp_out_eop        (tlp_out_eop),
    .tlp_out_dwen       (tlp_out_dwen),
    .tlp_out_credit_p   (tlp_out_credit_p),
    .tlp_out_credit_np  (tlp_out_credit_np),
    .tlp_out_credit_cpl (tlp_out_credit_cpl),
    .mac_tx_tvalid      (mac_tx_tvalid),
    .mac_tx_tready      (mac_tx_tready),
    .mac_tx_tdata       (mac_tx_tdata),
    .mac_tx_tkeep       (mac_tx_tkeep),
    .mac_tx_tlast       (mac_tx_tlast),
    .mac_tx_tuser       (mac_tx_tuser),
    .mac_rx_tvalid      (mac_rx_tvalid),
    .mac_rx_tdata       (mac_rx_tdata),
    .mac_rx_tkeep       (mac_rx_tkeep),
    .mac_rx_tlast       (mac_rx_tlast),
    .mac_rx_tuser       (mac_rx_tuser),
    .csr_awvalid        (csr_awvalid),
    .csr_awready        (csr_awready),
    .csr_awaddr         (csr_awaddr),
    .csr_wvalid         (csr_wvalid),
    .csr_wready         (csr_wready),
    .csr_wdata          (csr_wdata),
    .csr_wstrb          (csr_wstrb),
    .csr_bvalid         (csr_bvalid),
    .csr_bready         (csr_bready),
    .csr_bresp          (csr_bresp),
    .csr_arvalid        (csr_arvalid),
    .csr_arready        (csr_arready),
    .csr_araddr         (csr_araddr),
    .csr_rvalid         (csr_rvalid),
    .csr_rready         (csr_rready),
    .csr_rdata          (csr_rdata),
    .csr_rresp          (csr_rresp),
    .scan_mode          (1'b0),
    .scan_en            (1'b0),
    .scan_in            (8'd0),
    .scan_out           (scan_out)
  );

  loopback_channel u_channel (
    .mac_clk       (mac_clk),
    .mac_tx_tvalid (mac_tx_tvalid),
    .mac_tx_tready (mac_tx_tready),
    .mac_tx_tdata  (mac_tx_tdata),
    .mac_tx_tkeep  (mac_tx_tkeep),
    .mac_tx_tlast  (mac_tx_tlast),
    .mac_tx_tuser  (mac_tx_tuser),
    .mac_rx_tvalid (mac_rx_tvalid),
    .mac_rx_tdata  (mac_rx_tdata),
    .mac_rx_tkeep  (mac_rx_tkeep),
    .mac_rx_tlast  (mac_rx_tlast),
    .mac_rx_tuser  (mac_rx_tuser)
  );

  loopback_csr u_csr (
    .cfg_clk     (cfg_clk_out),
    .csr_awvalid (csr_awvalid),
    .csr_awready (csr_awready),
    .csr_awaddr  (csr_awaddr),
    .csr_wvalid  (csr_wvalid),
    .csr_wready  (csr_wready),
    .csr_wdata   (csr_wdata),
    .csr_wstrb   (csr_wstrb),
    .csr_bvalid  (csr_bvalid),
    .csr_bready  (csr_bready),
    .csr_bresp   (csr_bresp),
    .csr_arvalid (csr_arvalid),
    .csr_arready (csr_arready),
    .csr_araddr  (csr_araddr),
    .csr_rvalid  (csr_rvalid),
    .csr_rready  (csr_rready),
    .csr_rdata   (csr_rdata),
    .csr_rresp   (csr_rresp)
  );

  loopback_switch u_switch (
    .core_clk           (core_clk),
    .tlp_in_valid       (tlp_in_valid),
    .tlp_in_ready       (tlp_in_ready),
    .tlp_in_data        (tlp_in_data),
    .tlp_in_sop         (tlp_in_sop),
    .tlp_in_eop         (tlp_in_eop),
    .tlp_in_dwen        (tlp_in_dwen),
    .tlp_out_valid      (tlp_out_valid),
    .tlp_out_data       (tlp_out_data),
    .tlp_out_sop        (tlp_out_sop),
    .tlp_out_eop        (tlp_out_eop),
    .tlp_out_dwen       (tlp_out_dwen),
    .tlp_out_credit_p   (tlp_out_credit_p),
    .tlp_out_credit_np  (tlp_out_credit_np),
    .tlp_out_credit_cpl (tlp_out_credit_cpl)
  );

  longint cycle = 0;
  int errors = 0;
  bit measuring = 0;

  // per region: T, R, X
  logic [REGIONS-1:0] edge_seen = '0;
  logic [REGIONS-1:0] work;
  longint last_work [REGIONS];
  longint last_edge [REGIONS];
  int stop_cycles [REGIONS];
  int stops [REGIONS];
  bit running [REGIONS];
  bit wake_pending [REGIONS];
  longint wake_from [REGIONS];
  int wake_cycles [REGIONS];
  string names [REGIONS] = '{"t", "r", "x"};

  int offered_while_stopped = 0;

  always @(posedge dut.clk_t) edge_seen[T] = 1'b1;
  always @(posedge dut.clk_r) edge_seen[R] = 1'b1;
  always @(posedge dut.clk_x) edge_seen[X] = 1'b1;

  assign work = {dut.work_x, dut.work_r, dut.work_t};

  always @(negedge core_clk) begin
    cycle++;
    if (measuring) begin
      for (int region = 0; region < REGIONS; region++) begin
        if (edge_seen[region]) begin
          if (cycle - last_work[region] > stop_cycles[region]) begin
            stop_cycles[region] = int'(cycle - last_work[region]);
          end
          if (wake_pending[region] && cycle - wake_from[region] > wake_cycles[region]) begin
            wake_cycles[region] = int'(cycle - wake_from[region]);
          end
          wake_pending[region] = 0;
          last_edge[region] = cycle;
          running[region] = 1;
        end else if (running[region] && cycle - last_edge[region] > STOPPED_CYCLES) begin
          running[region] = 0;
          stops[region]++;
        end
        if (work[region]) begin
          last_work[region] = cycle;
          if (!wake_pending[region]) begin
            wake_pending[region] = 1;
            wake_from[region] = cycle;
          end
        end
      end
      if (tlp_in_ready && !dut.gate_open_t) begin
        $display("ERROR: %0t ps: tlp_in_ready high while region T's gate is closed", $time);
        errors++;
      end
    end
    edge_seen = '0;
  end

  task automatic wait_cycles(input int count);
    repeat (count) @(negedge core_clk);
  endtask

  function automatic bit all_stopped();
    for (int region = 0; region < REGIONS; region++) begin
      if (cycle - last_edge[region] <= STOPPED_CYCLES) begin
        return 0;
      end
    end
    return 1;
  endfunction

  task automatic wait_idle(input string what);
    int waited;
    waited = 0;
    while (!all_stopped() && waited < 20000) begin
      @(negedge core_clk);
      waited++;
    end
    if (!all_stopped()) begin
      $display("ERROR: regions still running %0d cycles after %s (last edges t %0d, r %0d, x %0d, now %0d)",
               waited, what, last_edge[T], last_edge[R], last_edge[X], cycle);
      errors++;
    end
  endtask

  task automatic wait_delivered(input int count);
    int waited;
    waited = 0;
    while (u_switch.delivered < count && waited < 20000) begin
      @(negedge core_clk);
      waited++;
    end
    if (u_switch.delivered != count) begin
      $display("ERROR: %0d TLPs came out at tlp_out, expected %0d", u_switch.delivered, count);
      errors++;
    end
  endtask

  int sizes [8] = '{1, 8, 29, 2, 64, 13, 4, 32};

  initial begin
    wait_cycles(40);
    mac_rst_n = 1'b1;
    core_rst_n = 1'b1;
    wait_cycles(20);
    cfg_rst_n = 1'b1;
    wait_cycles(20);

    u_csr.setup_loopback(PEER, 16'd64, 15'd4096);
    u_switch.give_credits(16);

    for (int region = 0; region < REGIONS; region++) begin
      last_work[region] = cycle;
      last_edge[region] = cycle;
      stop_cycles[region] = 0;
      stops[region] = 0;
      running[region] = 1;
      wake_pending[region] = 0;
      wake_cycles[region] = 0;
    end
    measuring = 1;
    wait_idle("the configuration");

    // a burst, then single TLPs, each offered while every region is stopped
    for (int serial = 0; serial < 8; serial++) begin
      u_switch.send_write(serial, sizes[serial]);
    end
    wait_delivered(8);
    wait_idle("the burst");
    for (int serial = 8; serial < 14; serial++) begin
      if (dut.gate_open_t) begin
        $display("ERROR: region T's gate is open before TLP %0d", serial);
        errors++;
      end else begin
        offered_while_stopped++;
      end
      u_switch.send_write(serial, sizes[serial % 8]);
      wait_delivered(serial + 1);
      wait_idle($sformatf("TLP %0d", serial));
    end
    wait_cycles(100);
    measuring = 0;

    for (int region = 0; region < REGIONS; region++) begin
      $display("gating_stop_cycles_%s %0d", names[region], stop_cycles[region]);
    end
    for (int region = 0; region < REGIONS; region++) begin
      $display("gating_wake_cycles_%s %0d", names[region], wake_cycles[region]);
    end
    for (int region = 0; region < REGIONS; region++) begin
      $display("gating_stops_%s %0d", names[region], stops[region]);
      if (stop_cycles[region] > STOP_LIMIT) begin
        $display("ERROR: region %s ran %0d cycles after its last work, limit %0d",
                 names[region], stop_cycles[region], STOP_LIMIT);
        errors++;
      end
      if (wake_cycles[region] > WAKE_LIMIT) begin
        $display("ERROR: region %s took %0d cycles to restart after work came, limit %0d",
                 names[region], wake_cycles[region], WAKE_LIMIT);
        errors++;
      end
      if (stops[region] < 7) begin
        $display("ERROR: region %s stopped %0d times, expected at least 7", names[region], stops[region]);
        errors++;
      end
    end
    $display("gating_tlps_offered_while_stopped %0d", offered_while_stopped);
    if (offered_while_stopped != 6) begin
      $display("ERROR: %0d of 6 TLPs were offered while region T was stopped", offered_while_stopped);
      errors++;
    end

    errors += u_csr.errors + u_switch.errors;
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
