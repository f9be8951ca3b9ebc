module infra_csr_tb;
  import teb_pkg::*;

  localparam int CORE_HALF = 444;
  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  logic core_clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic cfg_running = 1'b1;
  logic rst_cfg = 1'b1;
  logic rst_p = 1'b1;

  logic csr_awvalid = 1'b0;
  logic csr_awready;
  logic [11:0] csr_awaddr = '0;
  logic csr_wvalid = 1'b0;
  logic csr_wready;
  logic [31:0] csr_wdata = '0;
  logic [3:0] csr_wstrb = '0;
  logic csr_bvalid;
  logic csr_bready = 1'b0;
  logic [1:0] csr_bresp;
  logic csr_arvalid = 1'b0;
  logic csr_arready;
  logic [11:0] csr_araddr = '0;
  logic csr_rvalid;
  logic csr_rready = 1'b0;
  logic [31:0] csr_rdata;
  logic [1:0] csr_rresp;

  config_t cfg;
  logic tbl_wr_en;
  logic [PEER_W-1:0] tbl_peer;
  logic [2:0] tbl_field;
  logic [31:0] tbl_wdata;
  logic [31:0] tbl_rdata;
  logic [COUNTERS-1:0] count_inc = '0;
  logic [PEERS-1:0] peer_down = '0;
  logic [PEERS-1:0] peer_restarting = '0;
  logic [RESTART_W-1:0] restart_number = '0;

  int errors = 0;
  int seed = 1;

  // cfg_clk rises with every other core edge and stops low while the core domain is in reset
  always #(CORE_HALF) core_clk = ~core_clk;

  always @(posedge core_clk) begin
    if (cfg_running) begin
      cfg_clk <= ~cfg_clk;
    end else begin
      cfg_clk <= 1'b0;
    end
  end

  teb_csr dut (
    .cfg_clk         (cfg_clk),
    .rst_cfg         (rst_cfg),
    .clk_p           (core_clk),
    .rst_p           (rst_p),
    .csr_awvalid     (csr_awvalid),
    .csr_awready     (csr_awready),
    .csr_awaddr      (csr_awaddr),
    .csr_wvalid      (csr_wvalid),
    .csr_wready      (csr_wready),
    .csr_wdata       (csr_wdata),
    .csr_wstrb       (csr_wstrb),
    .csr_bvalid      (csr_bvalid),
    .csr_bready      (csr_bready),
    .csr_bresp       (csr_bresp),
    .csr_arvalid     (csr_arvalid),
    .csr_arready     (csr_arready),
    .csr_araddr      (csr_araddr),
    .csr_rvalid      (csr_rvalid),
    .csr_rready      (csr_rready),
    .csr_rdata       (csr_rdata),
    .csr_rresp       (csr_rresp),
    .cfg             (cfg),
    .tbl_wr_en       (tbl_wr_en),
    .tbl_peer        (tbl_peer),
    .tbl_field       (tbl_field),
    .tbl_wdata       (tbl_wdata),
    .tbl_rdata       (tbl_rdata),
    .count_inc       (count_inc),
    .peer_down       (peer_down),
    .peer_restarting (peer_restarting),
    .restart_number  (restart_number)
  );

  // peer table as the transmit side keeps it: written on the strobe, read two core cycles late
  logic [31:0] table_model [PEERS][8];
  logic [31:0] table_read_stage;
  logic [31:0] table_read_q;
  int strobes = 0;
  int expected_strobes = 0;
  logic [PEER_W-1:0] expected_peer;
  logic [2:0] expected_field;
  logic [31:0] expected_data;
  logic previous_strobe = 1'b0;

  always @(posedge core_clk) begin
    table_read_stage <= table_model[tbl_peer][tbl_field];
    table_read_q <= table_read_stage;
    previous_strobe <= tbl_wr_en;
    if (rst_p) begin
      for (int p = 0; p < PEERS; p++) begin
        for (int f = 0; f < 8; f++) begin
          table_model[p][f] <= '0;
        end
      end
    end else if (tbl_wr_en) begin
      table_model[tbl_peer][tbl_field] <= tbl_wdata;
      strobes++;
      if (previous_strobe) begin
        $error("table strobe longer than one cycle");
        errors++;
      end
      if (tbl_peer != expected_peer || tbl_field != expected_field || tbl_wdata != expected_data) begin
        $error("table write peer %0d field %0d data %h, expected %0d %0d %h", tbl_peer, tbl_field, tbl_wdata,
               expected_peer, expected_field, expected_data);
        errors++;
      end
    end
  end

  assign tbl_rdata = table_read_q;

  // counter model, exact while the increments are quiet around an access
  int count_model [COUNTERS];

  always @(posedge core_clk) begin
    for (int i = 0; i < COUNTERS; i++) begin
      if (rst_p) begin
        count_model[i] <= 0;
      end else if (count_inc[i] && count_model[i] < 65535) begin
        count_model[i] <= count_model[i] + 1;
      end
    end
  end

  // ready must stay low while the cfg domain is in reset
  always @(negedge cfg_clk) begin
    if (rst_cfg && (csr_awready || csr_wready || csr_arready)) begin
      $error("ready high during a cfg reset");
      errors++;
    end
  end

  // no control output is unknown once the reset has acted
  always @(posedge cfg_clk) begin
    if (!rst_cfg && $isunknown({csr_awready, csr_wready, csr_arready, csr_bvalid, csr_rvalid, csr_bresp, csr_rresp})) begin
      $error("AXI4-Lite control unknown");
      errors++;
    end
  end

  always @(posedge core_clk) begin
    if (!rst_p && $isunknown({tbl_wr_en, tbl_peer, tbl_field})) begin
      $error("table control unknown");
      errors++;
    end
  end

  // register model of the cfg domain
  logic [31:0] global_model [19];
  logic [31:0] global_mask [19];
  logic global_writable [19];
  logic [31:0] global_reset [19];

  function automatic logic [31:0] table_mask(input int field);
    case (field)
      0: return 32'h0000_3F01;
      2: return 32'h0000_FFFF;
      3: return 32'hFFFF_F000;
      5: return 32'hFFFF_F000;
      7: return 32'h0001_FFFF;
      default: return 32'hFFFF_FFFF;
    endcase
  endfunction

  task automatic reset_globals();
    for (int i = 0; i < 19; i++) begin
      global_model[i] = global_reset[i];
    end
  endtask

  initial begin
    for (int i = 0; i < 19; i++) begin
      global_mask[i] = '0;
      global_writable[i] = 1'b0;
      global_reset[i] = '0;
    end
    global_reset[0] = 32'h5445_4201;
    global_reset[1] = PEERS;
    global_mask[2] = 32'hFFFF_FFFF;
    global_mask[3] = 32'h0000_FFFF;
    global_mask[4] = 32'h0000_FFFF;
    global_reset[4] = 32'h88B5;
    global_mask[5] = 32'h0000_FFFF;
    global_reset[5] = 1024;
    global_mask[6] = 32'h0000_7FFF;
    global_reset[6] = 4096;
    global_mask[7] = 32'h0000_000F;
    global_reset[7] = 8;
    global_mask[8] = 32'h0000_00FF;
    global_reset[8] = 64;
    global_mask[9] = 32'h0000_FFFF;
    global_reset[9] = 1463;
    global_mask[10] = 32'h000F_0FFF;
    global_reset[10] = 32'h0003_0001;
    global_mask[11] = 32'h0000_0FFF;
    global_reset[11] = 22;
    global_mask[12] = 32'h0000_0FFF;
    global_reset[12] = 4095;
    global_mask[13] = 32'h0000_0FFF;
    global_reset[13] = 22;
    for (int i = 2; i <= 13; i++) begin
      global_writable[i] = 1'b1;
    end
    reset_globals();
  end

  // expected answer of one access
  typedef struct {
    logic mapped;
    logic writable;
    logic is_table;
    logic is_counter;
    int index;
    int peer;
    int field;
  } target_t;

  function automatic target_t decode(input logic [11:0] address);
    target_t t;
    int word;
    word = int'(address[11:2]);
    t.mapped = 1'b0;
    t.writable = 1'b0;
    t.is_table = 1'b0;
    t.is_counter = 1'b0;
    t.index = word;
    t.peer = (word - 256) / 8;
    t.field = word % 8;
    if (word <= 13 || (word >= 16 && word <= 18)) begin
      t.mapped = 1'b1;
      t.writable = word <= 18 ? global_writable[word] : 1'b0;
    end else if (word >= 20 && word < 20 + COUNTERS) begin
      t.mapped = 1'b1;
      t.writable = 1'b1;
      t.is_counter = 1'b1;
      t.index = word - 20;
    end else if (word >= 256 && word < 256 + 8 * PEERS) begin
      t.mapped = 1'b1;
      t.writable = 1'b1;
      t.is_table = 1'b1;
    end
    return t;
  endfunction

  function automatic logic [31:0] expected_read(input target_t t);
    if (!t.mapped) begin
      return '0;
    end
    if (t.is_table) begin
      return table_model[t.peer][t.field] & table_mask(t.field);
    end
    if (t.is_counter) begin
      return 32'(count_model[t.index]);
    end
    case (t.index)
      16: return 32'(peer_down);
      17: return 32'(peer_restarting);
      18: return 32'(restart_number);
      default: return global_model[t.index];
    endcase
  endfunction

  function automatic logic [1:0] expected_write(input target_t t, input logic [3:0] strobe);
    return (t.mapped && t.writable && strobe == 4'hF) ? OKAY : SLVERR;
  endfunction

  // bus master
  task automatic cfg_cycles(input int count);
    repeat (count) @(posedge cfg_clk);
  endtask

  task automatic random_delay(input int limit);
    repeat ($urandom_range(limit)) @(posedge cfg_clk);
  endtask

  task automatic send_address_write(input logic [11:0] address);
    random_delay(2);
    #1 csr_awvalid = 1'b1;
    csr_awaddr = address;
    do @(posedge cfg_clk); while (!csr_awready);
    #1 csr_awvalid = 1'b0;
  endtask

  task automatic send_write_data(input logic [31:0] data, input logic [3:0] strobe);
    random_delay(2);
    #1 csr_wvalid = 1'b1;
    csr_wdata = data;
    csr_wstrb = strobe;
    do @(posedge cfg_clk); while (!csr_wready);
    #1 csr_wvalid = 1'b0;
  endtask

  task automatic take_write_response(output logic [1:0] response);
    random_delay(3);
    #1 csr_bready = 1'b1;
    do @(posedge cfg_clk); while (!csr_bvalid);
    response = csr_bresp;
    #1 csr_bready = 1'b0;
  endtask

  task automatic note_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe);
    target_t t;
    t = decode(address);
    if (expected_write(t, strobe) != OKAY) begin
      return;
    end
    if (t.is_table) begin
      expected_strobes++;
      expected_peer = PEER_W'(t.peer);
      expected_field = 3'(t.field);
      expected_data = data;
    end else if (t.is_counter) begin
      count_model[t.index] = 0;
    end else begin
      global_model[t.index] = data & global_mask[t.index];
    end
  endtask

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe);
    logic [1:0] response;
    target_t t;
    t = decode(address);
    note_write(address, data, strobe);
    fork
      send_address_write(address);
      send_write_data(data, strobe);
      take_write_response(response);
    join
    if (response != expected_write(t, strobe)) begin
      $error("write %h strobe %b answered %b, expected %b", address, strobe, response, expected_write(t, strobe));
      errors++;
    end
  endtask

  task automatic axi_read(input logic [11:0] address);
    logic [31:0] data;
    logic [1:0] response;
    target_t t;
    t = decode(address);
    random_delay(2);
    #1 csr_arvalid = 1'b1;
    csr_araddr = address;
    do @(posedge cfg_clk); while (!csr_arready);
    #1 csr_arvalid = 1'b0;
    random_delay(3);
    #1 csr_rready = 1'b1;
    do @(posedge cfg_clk); while (!csr_rvalid);
    data = csr_rdata;
    response = csr_rresp;
    #1 csr_rready = 1'b0;
    if (response != (t.mapped ? OKAY : SLVERR) || data != expected_read(t)) begin
      $error("read %h gave %h %b, expected %h %b", address, data, response, expected_read(t), t.mapped ? OKAY : SLVERR);
      errors++;
    end
  endtask

  // address choice: every kind of target, its edges included
  function automatic logic [11:0] random_address();
    int kind;
    kind = $urandom_range(9);
    case (kind)
      0, 1: return 12'($urandom_range(19) * 4);
      2: return 12'($urandom_range(20, 20 + COUNTERS) * 4);
      3, 4, 5: return 12'h400 + 12'($urandom_range(8 * PEERS - 1) * 4);
      6: return 12'($urandom_range(35, 255) * 4);
      7: return 12'h800 + 12'($urandom_range(511) * 4);
      8: return 12'h400 + 12'($urandom_range(7) * 4) + 12'(32 * (PEERS - 1));
      default: return 12'($urandom_range(1023) * 4) | 12'($urandom_range(3));
    endcase
  endfunction

  function automatic logic [3:0] random_strobe();
    return ($urandom_range(4) == 0) ? 4'($urandom_range(14)) : 4'hF;
  endfunction

  // resets
  task automatic cfg_reset(input int cycles);
    @(posedge cfg_clk);
    #1 rst_cfg = 1'b1;
    csr_awvalid = 1'b0;
    csr_wvalid = 1'b0;
    csr_arvalid = 1'b0;
    cfg_cycles(cycles);
    #1 rst_cfg = 1'b0;
    reset_globals();
  endtask

  task automatic core_reset(input int cycles);
    @(posedge cfg_clk);
    @(posedge core_clk);
    #1 cfg_running = 1'b0;
    rst_p = 1'b1;
    repeat (cycles) @(posedge core_clk);
    #1 rst_p = 1'b0;
    cfg_running = 1'b1;
  endtask

  task automatic quiet_counters();
    count_inc = '0;
    repeat (4) @(posedge core_clk);
  endtask

  initial begin
    logic [11:0] address;
    logic [31:0] data;
    logic [1:0] response;

    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    peer_down = PEERS'({$urandom, $urandom});
    peer_restarting = PEERS'({$urandom, $urandom});
    restart_number = RESTART_W'($urandom);

    cfg_cycles(4);
    #1 rst_cfg = 1'b0;
    rst_p = 1'b0;

    // an access in the first cycle after the reset, then every global register
    axi_read(12'h000);
    for (int i = 0; i < 20; i++) begin
      axi_read(12'(i * 4));
    end
    for (int i = 0; i < 20; i++) begin
      axi_write(12'(i * 4), $urandom, 4'hF);
      axi_read(12'(i * 4));
    end

    // the configuration output follows the registers
    axi_write(12'h008, 32'h3344_5566, 4'hF);
    axi_write(12'h00C, 32'h0000_1122, 4'hF);
    axi_write(12'h028, 32'hFFFF_FFFF, 4'hF);
    cfg_cycles(2);
    if (cfg.local_mac != 48'h1122_3344_5566 || cfg.pace_step != 12'hFFF || cfg.pace_shift != 4'hF) begin
      $error("cfg output mac %h step %h shift %h", cfg.local_mac, cfg.pace_step, cfg.pace_shift);
      errors++;
    end

    // table writes, each one strobe, CTRL.RESTART passed through and read as zero
    axi_write(12'h400, 32'h0001_0501, 4'hF);
    axi_read(12'h400);
    for (int p = 0; p < PEERS; p++) begin
      axi_write(12'h400 + 12'(32 * p) + 12'(4 * $urandom_range(7)), $urandom, 4'hF);
    end
    axi_write(12'h404, 32'hDEAD_BEEF, 4'h7);
    axi_read(12'h404);

    // random accesses with random increments between them
    repeat (600) begin
      count_inc = COUNTERS'($urandom) & COUNTERS'($urandom);
      repeat ($urandom_range(6)) @(posedge core_clk);
      quiet_counters();
      address = random_address();
      if ($urandom_range(1)) begin
        axi_write(address, $urandom, random_strobe());
      end else begin
        axi_read(address);
      end
    end

    // back to back writes on one register, then a read
    for (int i = 0; i < 8; i++) begin
      axi_write(12'h400 + 12'(4 * i), 32'(i * 32'h0101_0101), 4'hF);
    end
    for (int i = 0; i < 8; i++) begin
      axi_read(12'h400 + 12'(4 * i));
    end

    // a write and a read arriving together: the write is served first
    quiet_counters();
    @(posedge cfg_clk);
    #1 csr_awvalid = 1'b1;
    csr_awaddr = 12'h024;
    csr_wvalid = 1'b1;
    csr_wdata = 32'h0000_1234;
    csr_wstrb = 4'hF;
    csr_arvalid = 1'b1;
    csr_araddr = 12'h024;
    csr_bready = 1'b1;
    csr_rready = 1'b1;
    @(posedge cfg_clk);
    #1 csr_awvalid = 1'b0;
    csr_wvalid = 1'b0;
    csr_arvalid = 1'b0;
    while (!csr_rvalid) @(posedge cfg_clk);
    if (csr_rdata != 32'h1234) begin
      $error("read beside a write gave %h, expected the new value", csr_rdata);
      errors++;
    end
    @(posedge cfg_clk);
    #1 csr_bready = 1'b0;
    csr_rready = 1'b0;
    global_model[9] = 32'h1234;

    // the same with a table entry and with a counter, whose requests share the core port
    axi_write(12'h054, 32'h0, 4'hF);
    count_inc = 15'h0002;
    repeat (20) @(posedge core_clk);
    quiet_counters();
    for (int i = 0; i < 4; i++) begin
      logic [11:0] read_address;
      address = (i % 2 == 0) ? 12'h4E4 : 12'h054;
      read_address = i < 2 ? address : address + 12'h024;
      note_write(address, 32'h0000_7777, 4'hF);
      @(posedge cfg_clk);
      #1 csr_awvalid = 1'b1;
      csr_awaddr = address;
      csr_wvalid = 1'b1;
      csr_wdata = 32'h0000_7777;
      csr_wstrb = 4'hF;
      csr_arvalid = 1'b1;
      csr_araddr = read_address;
      csr_bready = 1'b1;
      csr_rready = 1'b1;
      @(posedge cfg_clk);
      #1 csr_awvalid = 1'b0;
      csr_wvalid = 1'b0;
      csr_arvalid = 1'b0;
      while (!csr_rvalid) @(posedge cfg_clk);
      if (csr_rdata != expected_read(decode(read_address))) begin
        $error("read of %h beside a write of %h gave %h, expected %h", read_address, address, csr_rdata,
               expected_read(decode(read_address)));
        errors++;
      end
      @(posedge cfg_clk);
      #1 csr_bready = 1'b0;
      csr_rready = 1'b0;
    end

    // a core reset at each point of a table write: a write answered before the reset
    // never strobes after it, and a write still waiting strobes once after it
    for (int delay = 0; delay < 8; delay++) begin
      int strobes_before;
      int strobes_after;
      logic answered;
      strobes_before = strobes;
      expected_peer = PEER_W'(1);
      expected_field = 3'd0;
      expected_data = 32'h0000_0101;
      @(posedge cfg_clk);
      #1 csr_awvalid = 1'b1;
      csr_awaddr = 12'h420;
      csr_wvalid = 1'b1;
      csr_wdata = 32'h0000_0101;
      csr_wstrb = 4'hF;
      @(posedge cfg_clk);
      #1 csr_awvalid = 1'b0;
      csr_wvalid = 1'b0;
      repeat (delay) @(posedge core_clk);
      #1 cfg_running = 1'b0;
      rst_p = 1'b1;
      answered = csr_bvalid;
      repeat (4) @(posedge core_clk);
      #1 rst_p = 1'b0;
      cfg_running = 1'b1;
      strobes_after = strobes;
      cfg_cycles(8);
      if (strobes != strobes_after + (answered ? 0 : 1)) begin
        $error("%0d table strobes after a core reset, write delay %0d, answered %0d", strobes - strobes_after, delay, answered);
        errors++;
      end
      expected_strobes += strobes - strobes_before;
      #1 csr_bready = 1'b1;
      do @(posedge cfg_clk); while (!csr_bvalid);
      #1 csr_bready = 1'b0;
      axi_read(12'h420);
    end

    // counters saturate, and a write wins over an increment in its cycle
    count_inc = '1;
    repeat (65600) @(posedge core_clk);
    quiet_counters();
    for (int i = 0; i < COUNTERS; i++) begin
      axi_read(12'h050 + 12'(4 * i));
    end
    count_inc = '1;
    axi_write(12'h050, 32'h0, 4'hF);
    address = 12'h050;
    #1 csr_arvalid = 1'b1;
    csr_araddr = address;
    csr_rready = 1'b1;
    do @(posedge cfg_clk); while (!csr_arready);
    #1 csr_arvalid = 1'b0;
    do @(posedge cfg_clk); while (!csr_rvalid);
    if (csr_rdata > 32'd16) begin
      $error("counter read %0d just after its clear", csr_rdata);
      errors++;
    end
    #1 csr_rready = 1'b0;
    quiet_counters();
    axi_write(12'h050, 32'h0, 4'hF);
    axi_read(12'h050);

    // cfg reset alone, in the middle of a write: globals return to reset, core state stays
    axi_write(12'h010, 32'h0000_ABCD, 4'hF);
    axi_write(12'h408, 32'h0000_5A5A, 4'hF);
    count_inc = 15'h0001;
    repeat (10) @(posedge core_clk);
    quiet_counters();
    @(posedge cfg_clk);
    #1 csr_awvalid = 1'b1;
    csr_awaddr = 12'h014;
    cfg_reset(3);
    axi_read(12'h010);
    axi_read(12'h014);
    axi_read(12'h408);
    axi_read(12'h050);
    for (int i = 0; i < 20; i++) begin
      axi_read(12'(i * 4));
    end

    // core reset alone: counters and table return to zero, globals stay
    axi_write(12'h018, 32'h0000_0777, 4'hF);
    count_inc = 15'h7FFF;
    repeat (10) @(posedge core_clk);
    quiet_counters();
    core_reset(5);
    axi_read(12'h050);
    axi_read(12'h018);
    axi_read(12'h408);
    axi_write(12'h40C, 32'hFFFF_FFFF, 4'hF);
    axi_read(12'h40C);

    // resets in the middle of random traffic
    repeat (40) begin
      fork
        begin
          repeat (5) begin
            quiet_counters();
            address = random_address();
            if ($urandom_range(1)) begin
              axi_write(address, $urandom, random_strobe());
            end else begin
              axi_read(address);
            end
          end
        end
      join
      if ($urandom_range(1)) begin
        core_reset($urandom_range(2, 6));
      end else begin
        cfg_reset($urandom_range(1, 4));
      end
      axi_read(random_address());
    end

    if (strobes != expected_strobes) begin
      $error("%0d table strobes for %0d table writes", strobes, expected_strobes);
      errors++;
    end
    $display("infra_csr: %0d table strobes", strobes);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  initial begin
    #50ms;
    $error("watchdog");
    $finish;
  end

endmodule
