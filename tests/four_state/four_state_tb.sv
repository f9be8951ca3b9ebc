module four_state_tb;

  localparam int CORE_HALF = 444;
  localparam int MAC_HALF = 620;
  localparam int MESSAGES = 20;

  logic core_clk = 1'b0;
  logic mac_clk = 1'b0;
  logic scan_clk = 1'b0;
  logic core_rst_n = 1'b1;
  logic cfg_rst_n = 1'b1;
  logic mac_rst_n = 1'b1;

  always #(CORE_HALF) core_clk = ~core_clk;
  always #(MAC_HALF) mac_clk = ~mac_clk;
  always #5000 scan_clk = ~scan_clk;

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
    .scan_clk           (scan_clk),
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

  // every other input held at a known value
  assign tlp_in_valid = 1'b0;
  assign tlp_in_data = '0;
  assign tlp_in_sop = 1'b0;
  assign tlp_in_eop = 1'b0;
  assign tlp_in_dwen = '0;
  assign tlp_out_credit_p = 1'b0;
  assign tlp_out_credit_np = 1'b0;
  assign tlp_out_credit_cpl = 1'b0;
  assign mac_tx_tready = 1'b1;
  assign mac_rx_tvalid = 1'b0;
  assign mac_rx_tdata = '0;
  assign mac_rx_tkeep = '0;
  assign mac_rx_tlast = 1'b0;
  assign mac_rx_tuser = 1'b0;

  bit checking = 0;
  int checked_cycles = 0;
  int unknown = 0;
  int cfg_edges = 0;
  int mac_tx_frames = 0;

  function automatic void check(input string name, input logic value);
    if ($isunknown(value)) begin
      unknown++;
      if (unknown <= MESSAGES) begin
        $error("%0t ps: %s is %b after reset", $time, name, value);
      end
    end
  endfunction

  always @(negedge core_clk) begin
    if (checking) begin
      checked_cycles++;
      check("tlp_in_ready", tlp_in_ready);
      check("tlp_in_np_credit", tlp_in_np_credit);
      check("tlp_out_valid", tlp_out_valid);
      check("tlp_out_sop", tlp_out_sop);
      check("tlp_out_eop", tlp_out_eop);
      check("cfg_clk_out", cfg_clk_out);
    end
  end

  always @(negedge mac_clk) begin
    if (checking) begin
      check("mac_tx_tvalid", mac_tx_tvalid);
      check("mac_tx_tlast", mac_tx_tlast);
      check("mac_tx_tuser", mac_tx_tuser);
      if (mac_tx_tvalid === 1'b1 && mac_tx_tlast === 1'b1) begin
        mac_tx_frames++;
      end
    end
  end

  always @(negedge cfg_clk_out) begin
    if (checking) begin
      cfg_edges++;
      check("csr_awready", csr_awready);
      check("csr_wready", csr_wready);
      check("csr_arready", csr_arready);
      check("csr_bvalid", csr_bvalid);
      check("csr_rvalid", csr_rvalid);
      if (csr_bvalid === 1'b1) begin
        check("csr_bresp[0]", csr_bresp[0]);
        check("csr_bresp[1]", csr_bresp[1]);
      end
      if (csr_rvalid === 1'b1) begin
        check("csr_rresp[0]", csr_rresp[0]);
        check("csr_rresp[1]", csr_rresp[1]);
        for (int bit_index = 0; bit_index < 32; bit_index++) begin
          check($sformatf("csr_rdata[%0d]", bit_index), csr_rdata[bit_index]);
        end
      end
    end
  end

  logic [31:0] data;
  int cfg_release = 40;

  initial begin
    void'($value$plusargs("cfg_release=%d", cfg_release));

    // the design's assertions see unknown flops until the synchronous resets have acted
    $assertoff;

    // assert every reset after time 0 so that the asynchronous clears see an edge
    #100;
    core_rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    mac_rst_n = 1'b0;
    repeat (40) @(posedge mac_clk);
    mac_rst_n = 1'b1;
    repeat (20) @(posedge core_clk);
    core_rst_n = 1'b1;

    // cfg_clk runs only after the core reset, and the cfg reset needs its edges
    repeat (cfg_release) @(posedge core_clk);
    cfg_rst_n = 1'b1;
    repeat (16) @(posedge core_clk);
    $asserton;
    checking = 1;

    // idle
    repeat (300) @(posedge core_clk);

    // a little register traffic, and one peer enabled so that restart frames leave
    u_csr.read(12'h000, data);
    u_csr.read(12'h004, data);
    u_csr.write(12'h014, 32'd100);
    u_csr.read(12'h014, data);
    u_csr.write(12'h008, 32'h2233_4455);
    u_csr.write(12'h00C, 32'h0000_0211);
    u_csr.write(12'h404, 32'h6677_8899);
    u_csr.write(12'h408, 32'h0000_0255);
    u_csr.read(12'h404, data);
    u_csr.write(12'h400, 32'h0000_0001);
    u_csr.read(12'h044, data);
    u_csr.read(12'h050, data);
    repeat (400) @(posedge core_clk);
    checking = 0;

    $display("four_state_cfg_release %0d", cfg_release);
    $display("four_state_checked_cycles %0d", checked_cycles);
    $display("four_state_cfg_clk_edges %0d", cfg_edges);
    $display("four_state_mac_tx_frames %0d", mac_tx_frames);
    $display("four_state_unknown_values %0d", unknown);
    if (cfg_edges < 100) begin
      $error("cfg_clk_out made %0d falling edges while checked", cfg_edges);
    end
    if (mac_tx_frames == 0) begin
      $error("no frame left on mac_tx, so its controls were checked at rest only");
    end
    if (unknown == 0 && u_csr.errors == 0 && cfg_edges >= 100 && mac_tx_frames > 0) begin
      $display("TEST PASS");
    end else begin
      $display("TEST FAIL");
    end
    $finish;
  end

  initial begin
    #2000000;
    $error("time-out");
    $display("TEST FAIL");
    $finish;
  end

endmodule
