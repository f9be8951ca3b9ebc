module csr_reset_tb;

  localparam int CORE_HALF = 444;
  localparam int MAC_HALF = 620;
  localparam int RESPONSE_TIMEOUT = 2000;
  localparam int MESSAGES = 20;
  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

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
  logic         csr_awvalid = 1'b0;
  logic         csr_awready;
  logic [11:0]  csr_awaddr = '0;
  logic         csr_wvalid = 1'b0;
  logic         csr_wready;
  logic [31:0]  csr_wdata = '0;
  logic [3:0]   csr_wstrb = '0;
  logic         csr_bvalid;
  logic         csr_bready = 1'b0;
  logic [1:0]   csr_bresp;
  logic         csr_arvalid = 1'b0;
  logic         csr_arready;
  logic [11:0]  csr_araddr = '0;
  logic         csr_rvalid;
  logic         csr_rready = 1'b0;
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

  // no traffic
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

  int errors = 0;
  longint cycle = 0;
  string test_case = "";

  always @(posedge core_clk) begin
    cycle++;
  end

  function automatic void fail(input string message);
    errors++;
    if (errors <= MESSAGES) begin
      $display("ERROR: %0t ps: %s", $time, message);
    end
  endfunction

  // Responses are taken with bready and rready held high, so each one is valid at exactly one falling
  // edge of cfg_clk. A cfg reset ends every access that is outstanding.
  int writes_outstanding = 0;
  int reads_outstanding = 0;
  int stray_answers = 0;
  int write_answers = 0;
  int read_answers = 0;
  logic [1:0] last_bresp;
  logic [1:0] last_rresp;
  logic [31:0] last_rdata;

  always @(negedge cfg_rst_n) begin
    writes_outstanding = 0;
    reads_outstanding = 0;
  end

  always @(negedge cfg_clk_out) begin
    if (csr_bvalid !== 1'b0) begin
      if (csr_bvalid !== 1'b1 || writes_outstanding == 0) begin
        stray_answers++;
        fail($sformatf("csr_bvalid %b with no write outstanding (cfg_rst_n %b)", csr_bvalid, cfg_rst_n));
      end else begin
        writes_outstanding--;
        write_answers++;
        last_bresp = csr_bresp;
      end
    end
    if (csr_rvalid !== 1'b0) begin
      if (csr_rvalid !== 1'b1 || reads_outstanding == 0) begin
        stray_answers++;
        fail($sformatf("csr_rvalid %b with no read outstanding (cfg_rst_n %b)", csr_rvalid, cfg_rst_n));
      end else begin
        reads_outstanding--;
        read_answers++;
        last_rresp = csr_rresp;
        last_rdata = csr_rdata;
      end
    end
  end

  // Each address is driven after a rising edge of cfg_clk and sampled with ready at the falling edge, so
  // the handshake is known to happen at the next rising edge, whenever a core reset lets it come.
  task automatic start_write(input logic [11:0] address, input logic [31:0] data);
    bit address_taken;
    bit data_taken;
    @(posedge cfg_clk_out);
    #50;
    csr_awvalid = 1'b1;
    csr_awaddr = address;
    csr_wvalid = 1'b1;
    csr_wdata = data;
    csr_wstrb = 4'hF;
    while (csr_awvalid || csr_wvalid) begin
      @(negedge cfg_clk_out);
      address_taken = csr_awvalid && csr_awready === 1'b1;
      data_taken = csr_wvalid && csr_wready === 1'b1;
      @(posedge cfg_clk_out);
      if (address_taken || data_taken) begin
        #1;
      end
      if (address_taken) begin
        csr_awvalid = 1'b0;
      end
      if (data_taken) begin
        csr_wvalid = 1'b0;
      end
    end
    writes_outstanding++;
  endtask

  task automatic start_read(input logic [11:0] address);
    bit taken;
    @(posedge cfg_clk_out);
    #50;
    csr_arvalid = 1'b1;
    csr_araddr = address;
    taken = 0;
    while (!taken) begin
      @(negedge cfg_clk_out);
      taken = csr_arready === 1'b1;
      @(posedge cfg_clk_out);
    end
    #1;
    csr_arvalid = 1'b0;
    reads_outstanding++;
  endtask

  task automatic wait_answers(output bit answered);
    longint deadline;
    deadline = cycle + RESPONSE_TIMEOUT;
    while ((writes_outstanding != 0 || reads_outstanding != 0) && cycle < deadline) begin
      @(posedge core_clk);
    end
    answered = writes_outstanding == 0 && reads_outstanding == 0;
    if (!answered) begin
      fail($sformatf("no answer in %0d core cycles (%0d writes and %0d reads outstanding)", RESPONSE_TIMEOUT,
                     writes_outstanding, reads_outstanding));
    end
  endtask

  task automatic write(input logic [11:0] address, input logic [31:0] data);
    bit answered;
    start_write(address, data);
    wait_answers(answered);
    if (answered && last_bresp !== OKAY) begin
      fail($sformatf("write of %h to %h answered %b", data, address, last_bresp));
    end
  endtask

  task automatic read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response);
    bit answered;
    start_read(address);
    wait_answers(answered);
    data = answered ? last_rdata : 'x;
    response = answered ? last_rresp : 2'bxx;
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge core_clk);
  endtask

  // A write of CTRL of entry 8 is accepted, and both resets are asserted together less than one cfg_clk
  // period later. They are released core first, as the integration notes ask, or together.
  task automatic both_resets();
    logic [31:0] data;
    logic [1:0] response;
    int not_zero;
    not_zero = 0;
    for (int round = 0; round < 48; round++) begin
      int offset;
      int hold;
      int gap;
      offset = 37 + 72 * (round / 2);
      hold = 20 + (round * 37) % 81;
      gap = (round % 2 == 0) ? 12 + round % 9 : 0;
      start_write(12'h500, 32'h0000_0300);
      #(offset - 1);
      core_rst_n = 1'b0;
      cfg_rst_n = 1'b0;
      wait_cycles(hold);
      #100;
      core_rst_n = 1'b1;
      if (gap != 0) begin
        wait_cycles(gap);
        #100;
      end
      cfg_rst_n = 1'b1;
      wait_cycles(30);
      read(12'h500, data, response);
      if (data !== 32'd0 || response !== OKAY) begin
        not_zero++;
        fail($sformatf("CTRL of entry 8 reads %h (%b) after both resets %0d ps after the write, held %0d cycles, cfg released %0d cycles after core",
                       data, response, offset, hold, gap));
      end
    end
    $display("csr_reset_rounds 48");
    $display("csr_reset_entries_not_zero %0d", not_zero);
  endtask

  // A read or a write of MAC_LO of entry 3 is accepted, and core_rst_n alone is asserted k core cycles
  // later. A read must answer the entry's value or SLVERR. A write answered OKAY must be in the entry
  // after the reset, and one answered SLVERR may have left either value.
  task automatic core_reset();
    logic [31:0] value;
    logic [31:0] data;
    logic [1:0] response;
    bit answered;
    int wrong;
    int slverr;
    int rounds;
    value = 32'h1357_9BDF;
    write(12'h464, value);
    wrong = 0;
    slverr = 0;
    rounds = 0;
    for (int k = 0; k < 16; k++) begin
      for (int variant = 0; variant < 4; variant++) begin
        int hold;
        int phase;
        logic [31:0] new_value;
        hold = 3 + (k * 29 + variant * 31) % 58;
        phase = (variant % 2 == 0) ? 100 : 600;
        new_value = {8'hA0, 8'(k), 8'(variant), 8'h5C};
        if (variant < 2) begin
          start_read(12'h464);
        end else begin
          start_write(12'h464, new_value);
        end
        repeat (k) @(posedge core_clk);
        #(phase);
        core_rst_n = 1'b0;
        wait_cycles(hold);
        #100;
        core_rst_n = 1'b1;
        wait_answers(answered);
        rounds++;
        if (!answered) begin
          wrong++;
          continue;
        end
        if (variant < 2) begin
          if (last_rresp === SLVERR) begin
            slverr++;
          end else if (last_rresp !== OKAY || last_rdata !== value) begin
            wrong++;
            fail($sformatf("read of MAC_LO of entry 3 with core_rst_n %0d cycles and %0d ps later, held %0d cycles, answered %h (%b), expected %h or SLVERR",
                           k, phase, hold, last_rdata, last_rresp, value));
          end
        end else begin
          logic [1:0] write_response;
          write_response = last_bresp;
          read(12'h464, data, response);
          if (response !== OKAY) begin
            wrong++;
            fail($sformatf("read of MAC_LO of entry 3 after a core reset answered %b", response));
          end else if (write_response === OKAY && data !== new_value) begin
            wrong++;
            fail($sformatf("write of MAC_LO of entry 3 with core_rst_n %0d cycles and %0d ps later, held %0d cycles, answered OKAY, but the entry holds %h, not %h",
                           k, phase, hold, data, new_value));
          end else if (write_response === SLVERR && data !== new_value && data !== value) begin
            wrong++;
            fail($sformatf("write of MAC_LO of entry 3 answered SLVERR, and the entry holds %h, neither %h nor %h",
                           data, value, new_value));
          end else if (write_response !== OKAY && write_response !== SLVERR) begin
            wrong++;
            fail($sformatf("write of MAC_LO of entry 3 answered %b", write_response));
          end
          if (write_response === SLVERR) begin
            slverr++;
          end
          value = data;
        end
      end
    end
    $display("csr_reset_rounds %0d", rounds);
    $display("csr_reset_wrong_answers %0d", wrong);
    $display("csr_reset_slverr_answers %0d", slverr);
  endtask

  initial begin
    void'($value$plusargs("case=%s", test_case));
    csr_bready = 1'b1;
    csr_rready = 1'b1;

    // power-on: core first, cfg once cfg_clk runs
    wait_cycles(40);
    mac_rst_n = 1'b1;
    core_rst_n = 1'b1;
    wait_cycles(16);
    cfg_rst_n = 1'b1;
    wait_cycles(20);

    case (test_case)
      "both_resets": both_resets();
      "core_reset": core_reset();
      default: begin
        fail($sformatf("unknown case '%s'", test_case));
      end
    endcase

    wait_cycles(100);
    $display("csr_reset_stray_answers %0d", stray_answers);
    if (errors == 0) begin
      $display("TEST PASS");
    end else begin
      $display("TEST FAIL (%0d errors)", errors);
    end
    $finish;
  end

  initial begin
    #50ms;
    $display("ERROR: time-out");
    $display("TEST FAIL");
    $finish;
  end

endmodule
