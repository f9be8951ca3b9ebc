module loopback_csr (
  input  logic        cfg_clk,
  output logic        csr_awvalid,
  input  logic        csr_awready,
  output logic [11:0] csr_awaddr,
  output logic        csr_wvalid,
  input  logic        csr_wready,
  output logic [31:0] csr_wdata,
  output logic [3:0]  csr_wstrb,
  input  logic        csr_bvalid,
  output logic        csr_bready,
  input  logic [1:0]  csr_bresp,
  output logic        csr_arvalid,
  input  logic        csr_arready,
  output logic [11:0] csr_araddr,
  input  logic        csr_rvalid,
  output logic        csr_rready,
  input  logic [31:0] csr_rdata,
  input  logic [1:0]  csr_rresp
);

  localparam int TIMEOUT = 2000;

  int errors = 0;

  initial begin
    csr_awvalid = 1'b0;
    csr_awaddr = '0;
    csr_wvalid = 1'b0;
    csr_wdata = '0;
    csr_wstrb = '0;
    csr_bready = 1'b0;
    csr_arvalid = 1'b0;
    csr_araddr = '0;
    csr_rready = 1'b0;
  end

  task automatic write(input logic [11:0] address, input logic [31:0] data);
    bit address_done;
    bit data_done;
    int cycles;
    @(negedge cfg_clk);
    csr_awvalid = 1'b1;
    csr_awaddr = address;
    csr_wvalid = 1'b1;
    csr_wdata = data;
    csr_wstrb = 4'hF;
    csr_bready = 1'b1;
    address_done = 0;
    data_done = 0;
    cycles = 0;
    while (!(address_done && data_done) && cycles < TIMEOUT) begin
      @(posedge cfg_clk);
      address_done = address_done || csr_awready;
      data_done = data_done || csr_wready;
      @(negedge cfg_clk);
      csr_awvalid = !address_done;
      csr_wvalid = !data_done;
      cycles++;
    end
    while (cycles < TIMEOUT) begin
      @(posedge cfg_clk);
      cycles++;
      if (csr_bvalid) begin
        if (csr_bresp !== 2'b00) begin
          $display("ERROR: CSR write of 0x%08h to 0x%03h answered %b", data, address, csr_bresp);
          errors++;
        end
        break;
      end
    end
    @(negedge cfg_clk);
    csr_bready = 1'b0;
    if (cycles >= TIMEOUT) begin
      $display("ERROR: CSR write to 0x%03h never completed", address);
      errors++;
    end
  endtask

  task automatic read(input logic [11:0] address, output logic [31:0] data);
    int cycles;
    @(negedge cfg_clk);
    csr_arvalid = 1'b1;
    csr_araddr = address;
    csr_rready = 1'b1;
    data = 'x;
    cycles = 0;
    while (cycles < TIMEOUT) begin
      @(posedge cfg_clk);
      cycles++;
      if (csr_arready) begin
        break;
      end
    end
    @(negedge cfg_clk);
    csr_arvalid = 1'b0;
    while (cycles < TIMEOUT) begin
      @(posedge cfg_clk);
      cycles++;
      if (csr_rvalid) begin
        data = csr_rdata;
        if (csr_rresp !== 2'b00) begin
          $display("ERROR: CSR read of 0x%03h answered %b", address, csr_rresp);
          errors++;
        end
        break;
      end
    end
    @(negedge cfg_clk);
    csr_rready = 1'b0;
    if (cycles >= TIMEOUT) begin
      $display("ERROR: CSR read of 0x%03h never completed", address);
      errors++;
    end
  endtask

  // in loopback the peer's MAC address is LOCAL_MAC and its index here is its own entry
  task automatic setup_loopback(input int peer, input logic [15:0] ack_delay, input logic [14:0] retx_timeout);
    logic [11:0] entry;
    logic [31:0] restarting;
    int polls;
    entry = 12'h400 + 12'(32 * peer);
    write(12'h008, 32'h2233_4455);
    write(12'h00C, 32'h0000_0211);
    write(12'h014, {16'd0, ack_delay});
    write(12'h018, {17'd0, retx_timeout});
    write(entry + 12'h04, 32'h2233_4455);
    write(entry + 12'h08, 32'h0000_0211);
    write(entry + 12'h0C, 32'h1000_0000);
    write(entry + 12'h10, 32'h0000_0000);
    write(entry + 12'h14, 32'h1000_F000);
    write(entry + 12'h18, 32'h0000_0000);
    write(entry, {16'd0, 2'd0, 6'(peer), 7'd0, 1'b1});
    polls = 0;
    do begin
      repeat (50) @(posedge cfg_clk);
      read(12'h044, restarting);
      polls++;
    end while (restarting[peer] !== 1'b0 && polls < 100);
    if (restarting[peer] !== 1'b0) begin
      $display("ERROR: restart handshake of peer %0d in loopback never ended (PEER_RESTARTING 0x%08h)", peer, restarting);
      errors++;
    end
  endtask

endmodule
