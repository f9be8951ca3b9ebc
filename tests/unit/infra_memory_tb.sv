module infra_memory_tb;

  logic clk = 1'b0;
  int seed = 1;
  int errors = 0;
  int reads = 0;

  always #500 clk = ~clk;

  // single port
  logic sp_ce = 1'b0;
  logic sp_we = 1'b0;
  logic [7:0] sp_addr = '0;
  logic [63:0] sp_wdata = '0;
  logic [63:0] sp_rdata;
  logic [63:0] sp_model [256];
  logic [63:0] sp_expected;

  teb_sram_sp_256x64 u_sp (
    .clk     (clk),
    .scan_en (1'b0),
    .ce      (sp_ce),
    .we      (sp_we),
    .addr    (sp_addr),
    .wdata   (sp_wdata),
    .rdata   (sp_rdata)
  );

  // two ports, both sizes
  logic p128_write_en = 1'b0;
  logic [6:0] p128_write_addr = '0;
  logic [63:0] p128_write_data = '0;
  logic p128_read_en = 1'b0;
  logic [6:0] p128_read_addr = '0;
  logic [63:0] p128_read_data;
  logic [63:0] p128_model [128];
  logic [63:0] p128_expected;

  teb_sram_2p_128x64 u_p128 (
    .clk        (clk),
    .scan_en    (1'b0),
    .write_en   (p128_write_en),
    .write_addr (p128_write_addr),
    .write_data (p128_write_data),
    .read_en    (p128_read_en),
    .read_addr  (p128_read_addr),
    .read_data  (p128_read_data)
  );

  logic p64_write_en = 1'b0;
  logic [5:0] p64_write_addr = '0;
  logic [63:0] p64_write_data = '0;
  logic p64_read_en = 1'b0;
  logic [5:0] p64_read_addr = '0;
  logic [63:0] p64_read_data;
  logic [63:0] p64_model [64];
  logic [63:0] p64_expected;

  teb_sram_2p_64x64 u_p64 (
    .clk        (clk),
    .scan_en    (1'b0),
    .write_en   (p64_write_en),
    .write_addr (p64_write_addr),
    .write_data (p64_write_data),
    .read_en    (p64_read_en),
    .read_addr  (p64_read_addr),
    .read_data  (p64_read_data)
  );

  task automatic check(input string name, input logic [63:0] got, input logic [63:0] expected);
    reads++;
    if (got !== expected) begin
      $error("%s read %h, expected %h", name, got, expected);
      errors++;
    end
  endtask

  initial begin

    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end


    // fill, so that every later read has a known answer
    for (int i = 0; i < 256; i++) begin
      @(negedge clk);
      sp_ce = 1'b1;
      sp_we = 1'b1;
      sp_addr = 8'(i);
      sp_wdata = {$urandom, $urandom};
      sp_model[i] = sp_wdata;
      p128_write_en = i < 128;
      p128_write_addr = 7'(i);
      p128_write_data = {$urandom, $urandom};
      p128_model[i % 128] = i < 128 ? p128_write_data : p128_model[i % 128];
      p64_write_en = i < 64;
      p64_write_addr = 6'(i);
      p64_write_data = {$urandom, $urandom};
      p64_model[i % 64] = i < 64 ? p64_write_data : p64_model[i % 64];
    end

    // random traffic; a read is checked at the following edge, an idle cycle keeps the data
    repeat (5000) begin
      @(negedge clk);
      sp_ce = ($urandom_range(3) != 0);
      sp_we = sp_ce && ($urandom_range(2) == 0);
      sp_addr = 8'($urandom);
      sp_wdata = {$urandom, $urandom};
      if (sp_ce) begin
        sp_expected = sp_model[sp_addr];
      end
      if (sp_we) begin
        sp_model[sp_addr] = sp_wdata;
      end

      p128_write_en = $urandom_range(1);
      p128_write_addr = 7'($urandom);
      p128_write_data = {$urandom, $urandom};
      p128_read_en = $urandom_range(1);
      p128_read_addr = 7'($urandom);
      if (p128_write_en && p128_read_en && p128_read_addr == p128_write_addr) begin
        p128_read_addr = p128_read_addr + 7'd1;
      end
      if (p128_read_en) begin
        p128_expected = p128_model[p128_read_addr];
      end
      if (p128_write_en) begin
        p128_model[p128_write_addr] = p128_write_data;
      end

      p64_write_en = $urandom_range(1);
      p64_write_addr = 6'($urandom);
      p64_write_data = {$urandom, $urandom};
      p64_read_en = $urandom_range(1);
      p64_read_addr = 6'($urandom);
      if (p64_write_en && p64_read_en && p64_read_addr == p64_write_addr) begin
        p64_read_addr = p64_read_addr + 6'd1;
      end
      if (p64_read_en) begin
        p64_expected = p64_model[p64_read_addr];
      end
      if (p64_write_en) begin
        p64_model[p64_write_addr] = p64_write_data;
      end

      @(posedge clk);
      #1;
      check("single port", sp_rdata, sp_expected);
      check("128x64", p128_read_data, p128_expected);
      check("64x64", p64_read_data, p64_expected);
    end

    $display("infra_memory: %0d reads checked", reads);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
