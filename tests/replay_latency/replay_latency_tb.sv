module replay_latency_tb;

  localparam int CORE_HALF = 444;
  localparam int MAC_HALF = 620;
  localparam int BUDGET = 10;
  localparam int QUIET_CYCLES = 8;
  localparam int PEER = 0;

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

  // frames written into the TX crossing FIFO
  int beat_index = 0;
  longint frame_start = 0;
  logic [3:0] frame_flags = '0;
  longint last_write = -1000;
  int data_frames_started = 0;

  // armed event and what it must replay
  int watch = 0;
  int replay_sequence = 0;
  longint event_cycle = 0;
  int measured = -1;
  int other_frames = 0;

  localparam int WATCH_NONE = 0;
  localparam int WATCH_NAK = 1;
  localparam int WATCH_EXPIRY = 2;
  localparam int WATCH_REPLAY = 3;

  always @(negedge core_clk) begin
    cycle++;

    if (watch == WATCH_NAK && dut.rx_event_valid && dut.rx_event.nak) begin
      start_watch();
    end
    if (watch == WATCH_EXPIRY && dut.expiry_valid && int'(dut.expiry_peer) == PEER) begin
      start_watch();
    end

    if (dut.txq_valid && dut.txq_ready) begin
      if (beat_index == 0) begin
        frame_start = cycle;
        frame_flags = dut.txq_data[115:112];
      end
      if (beat_index == 1) begin
        $display("cycle %0d: frame with flags %b, sequence %0d, ack %0d", frame_start, frame_flags,
                 dut.txq_data[11:0], dut.txq_data[23:12]);
        if (frame_flags[3]) begin
          data_frames_started++;
        end
        if (watch == WATCH_REPLAY) begin
          if (frame_flags[3] && int'(dut.txq_data[11:0]) == replay_sequence) begin
            measured = int'(frame_start - event_cycle);
            watch = WATCH_NONE;
          end else begin
            other_frames++;
          end
        end
      end
      beat_index = dut.txq_last ? 0 : beat_index + 1;
      last_write = cycle;
    end
  end

  function automatic void start_watch();
    event_cycle = cycle;
    if (watch == WATCH_NAK) begin
      $display("cycle %0d: NAK event", cycle);
    end else begin
      $display("cycle %0d: expiry event", cycle);
    end
    if (beat_index != 0 || cycle - last_write <= QUIET_CYCLES) begin
      $display("ERROR: the line was not quiet at the event (frame open %0d, last write %0d cycles before)",
               beat_index != 0, cycle - last_write);
      errors++;
    end
    watch = WATCH_REPLAY;
  endfunction

  task automatic wait_cycles(input int count);
    repeat (count) @(negedge core_clk);
  endtask

  task automatic send_in_own_frame(input int serial);
    int started;
    int waited;
    started = data_frames_started;
    u_switch.send_write(serial, 5);
    waited = 0;
    while (data_frames_started == started && waited < 2000) begin
      @(negedge core_clk);
      waited++;
    end
    if (data_frames_started == started) begin
      $display("ERROR: TLP %0d never left in a data frame", serial);
      errors++;
    end
  endtask

  task automatic measure(input int kind, input int sequence_number, input int limit, output int cycles);
    int waited;
    measured = -1;
    other_frames = 0;
    replay_sequence = sequence_number;
    watch = kind;
    waited = 0;
    while (measured < 0 && waited < limit) begin
      @(negedge core_clk);
      waited++;
    end
    if (measured < 0) begin
      $display("ERROR: no replay of frame %0d after %0d cycles (watching %0d)", sequence_number, waited, watch);
      errors++;
    end
    if (other_frames != 0) begin
      $display("ERROR: %0d other frames went out between the event and the replay", other_frames);
      errors++;
    end
    watch = WATCH_NONE;
    cycles = measured;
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

  int nak_cycles;
  int timeout_cycles;

  initial begin
    wait_cycles(40);
    mac_rst_n = 1'b1;
    core_rst_n = 1'b1;
    wait_cycles(20);
    cfg_rst_n = 1'b1;
    wait_cycles(20);

    u_csr.setup_loopback(PEER, 16'd1024, 15'd4096);
    u_switch.give_credits(16);
    wait_cycles(300);

    // NAK: frame 1 of three is lost, frame 2 opens the gap
    u_channel.drop_sequence = 1;
    send_in_own_frame(0);
    send_in_own_frame(1);
    fork
      send_in_own_frame(2);
      measure(WATCH_NAK, 1, 4000, nak_cycles);
    join
    wait_delivered(3);
    $display("replay_latency_nak_cycles %0d", nak_cycles);

    // expiry: frame 4, the last of a burst, is lost
    wait_cycles(2000);
    u_channel.drop_sequence = 4;
    send_in_own_frame(3);
    fork
      send_in_own_frame(4);
      measure(WATCH_EXPIRY, 4, 12000, timeout_cycles);
    join
    wait_delivered(5);
    $display("replay_latency_timeout_cycles %0d", timeout_cycles);

    if (u_channel.frames_dropped != 2) begin
      $display("ERROR: the channel dropped %0d frames, expected 2", u_channel.frames_dropped);
      errors++;
    end
    if (nak_cycles < 0 || nak_cycles > BUDGET) begin
      $display("ERROR: replay after a NAK took %0d cycles, budget %0d", nak_cycles, BUDGET);
      errors++;
    end
    if (timeout_cycles < 0 || timeout_cycles > BUDGET) begin
      $display("ERROR: replay after an expiry took %0d cycles, budget %0d", timeout_cycles, BUDGET);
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
    wait_cycles(60000);
    $display("ERROR: time-out at cycle %0d", cycle);
    $display("TEST FAIL");
    $finish;
  end

endmodule
