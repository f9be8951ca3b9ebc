module tlp_length_tb;

  localparam int CORE_HALF = 444;
  localparam int MAC_HALF = 620;
  localparam int PEER = 0;

  localparam logic [11:0] TLP_MALFORMED = 12'h054;
  localparam logic [11:0] FRAMES_REPLAYED = 12'h060;
  localparam logic [11:0] RX_BAD_HEADER = 12'h080;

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

  int errors = 0;
  string test_case = "";

  task automatic wait_cycles(input int count);
    repeat (count) @(negedge core_clk);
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

  task automatic expect_counter(input string name, input logic [11:0] address, input int count);
    logic [31:0] data;
    u_csr.read(address, data);
    $display("%s %0d", name, data);
    if (data !== 32'(count)) begin
      $display("ERROR: %s reads %0d, expected %0d", name, data, count);
      errors++;
    end
  endtask

  initial begin
    void'($value$plusargs("case=%s", test_case));

    wait_cycles(40);
    mac_rst_n = 1'b1;
    core_rst_n = 1'b1;
    wait_cycles(20);
    cfg_rst_n = 1'b1;
    wait_cycles(20);

    u_csr.setup_loopback(PEER, 16'd64, 15'd4096);
    u_switch.give_credits(16);
    wait_cycles(100);

    case (test_case)
      // digests: beside two payload dwords, alone in the last beat, and after 64 dwords in 17 beats
      "digest": begin
        u_switch.send_tlp(1, 2, 1, 1);
        wait_delivered(1);
        u_switch.send_tlp(2, 1, 1, 1);
        wait_delivered(2);
        u_switch.send_tlp(3, 64, 1, 1);
        wait_delivered(3);
        u_switch.send_write(4, 5);
        wait_delivered(4);
        expect_counter("rx_bad_header", RX_BAD_HEADER, 0);
        expect_counter("frames_replayed", FRAMES_REPLAYED, 0);
        expect_counter("tlp_malformed", TLP_MALFORMED, 0);
      end
      // 65 dwords of data in exactly 17 beats, then 1,024 dwords (Length 0) in 257 beats, each followed by
      // 20 ordinary writes
      "oversize": begin
        u_switch.send_tlp(10, 65, 0, 0);
        for (int serial = 11; serial < 31; serial++) begin
          u_switch.send_write(serial, 1 + serial % 8);
        end
        wait_delivered(20);
        expect_counter("tlp_malformed", TLP_MALFORMED, 1);
        u_switch.send_tlp(31, 0, 0, 0);
        for (int serial = 32; serial < 52; serial++) begin
          u_switch.send_write(serial, 1 + serial % 8);
        end
        wait_delivered(40);
        expect_counter("tlp_malformed", TLP_MALFORMED, 2);
        expect_counter("rx_bad_header", RX_BAD_HEADER, 0);
        expect_counter("frames_replayed", FRAMES_REPLAYED, 0);
      end
      default: begin
        $display("ERROR: unknown case '%s'", test_case);
        errors++;
      end
    endcase

    errors += u_csr.errors + u_switch.errors;
    if (errors == 0) begin
      $display("TEST PASS");
    end else begin
      $display("TEST FAIL (%0d errors)", errors);
    end
    $finish;
  end

  initial begin
    wait_cycles(100000);
    $display("ERROR: time-out");
    $display("TEST FAIL");
    $finish;
  end

endmodule
