module infra_clock_control_tb;

  localparam int CORE_HALF = 444;
  localparam int MAC_HALF = 620;
  localparam int SCAN_HALF = 5000;
  localparam int HOLDOFF = 8;

  logic core_clk = 1'b0;
  logic mac_clk = 1'b0;
  logic scan_clk = 1'b0;
  logic scan_mode = 1'b0;
  logic scan_en = 1'b0;
  logic core_rst_n = 1'b0;
  logic cfg_rst_n = 1'b0;
  logic mac_rst_n = 1'b0;
  logic work_t = 1'b0;
  logic work_extra = 1'b0;
  logic work_x = 1'b0;
  logic work_r;
  logic clk_t;
  logic clk_t_free;
  logic clk_r;
  logic clk_r_free;
  logic clk_x;
  logic clk_x_free;
  logic clk_p;
  logic cfg_clk;
  logic cfg_clk_out;
  logic mac_clk_root;
  logic gate_open_t;
  logic gate_open_r;
  logic gate_open_x;
  logic rst_t;
  logic rst_r;
  logic rst_x;
  logic rst_p;
  logic rst_cfg;
  logic rst_mac;

  int errors = 0;
  bit functional = 1'b1;

  always #(CORE_HALF) core_clk = ~core_clk;
  always #(MAC_HALF) mac_clk = ~mac_clk;
  always #(SCAN_HALF) scan_clk = ~scan_clk;

  assign work_r = work_t | work_extra;

  teb_clock_control dut (
    .core_clk     (core_clk),
    .mac_clk      (mac_clk),
    .scan_clk     (scan_clk),
    .scan_mode    (scan_mode),
    .scan_en      (scan_en),
    .core_rst_n   (core_rst_n),
    .cfg_rst_n    (cfg_rst_n),
    .mac_rst_n    (mac_rst_n),
    .work_t       (work_t),
    .work_r       (work_r),
    .work_x       (work_x),
    .clk_t        (clk_t),
    .clk_t_free   (clk_t_free),
    .clk_r        (clk_r),
    .clk_r_free   (clk_r_free),
    .clk_x        (clk_x),
    .clk_x_free   (clk_x_free),
    .clk_p        (clk_p),
    .cfg_clk      (cfg_clk),
    .cfg_clk_out  (cfg_clk_out),
    .mac_clk_root (mac_clk_root),
    .gate_open_t  (gate_open_t),
    .gate_open_r  (gate_open_r),
    .gate_open_x  (gate_open_x),
    .rst_t        (rst_t),
    .rst_r        (rst_r),
    .rst_x        (rst_x),
    .rst_p        (rst_p),
    .rst_cfg      (rst_cfg),
    .rst_mac      (rst_mac)
  );

  // reference model of the core reset synchronizer and the enables
  logic model_stage1 = 1'b0;
  logic model_stage2 = 1'b0;
  logic model_rst = 1'b1;
  int model_holdoff_t = 0;
  int model_holdoff_x = 0;
  bit model_enable_t = 1'b1;
  bit model_enable_x = 1'b1;

  always @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      model_stage1 <= 1'b0;
      model_stage2 <= 1'b0;
    end else begin
      model_stage1 <= 1'b1;
      model_stage2 <= model_stage1;
    end
  end

  always @(posedge core_clk) begin
    if (functional) begin
      model_rst <= !model_stage2;
      if (work_t || !model_stage2 || model_rst) begin
        model_holdoff_t <= HOLDOFF;
      end else if (model_holdoff_t > 0) begin
        model_holdoff_t <= model_holdoff_t - 1;
      end
      model_enable_t <= work_t || !model_stage2 || model_rst || model_holdoff_t > 0;
      if (work_x || !model_stage2 || model_rst) begin
        model_holdoff_x <= HOLDOFF;
      end else if (model_holdoff_x > 0) begin
        model_holdoff_x <= model_holdoff_x - 1;
      end
      model_enable_x <= work_x || !model_stage2 || model_rst || model_holdoff_x > 0;
    end
  end

  // pulses seen on each branch at each core edge
  bit pulse_t;
  bit pulse_r;
  bit pulse_x;
  bit pulse_free;
  bit pulse_cfg;
  bit open_t_before;
  bit open_r_before;
  bit open_x_before;
  bit rst_t_before;
  bit scan_en_before;
  bit rst_x_before;
  int idle_run_t = 0;
  int last_work_t = 0;
  int edge_count = 0;
  int reset_pulses_t = 0;
  int reset_pulses_x = 0;
  int longest_stop = 0;
  int cfg_edges = 0;
  int cfg_last_edge = 0;
  bit cfg_restart = 1'b1;
  int seed = 1;

  always @(posedge clk_t) pulse_t = 1'b1;
  always @(posedge clk_r) pulse_r = 1'b1;
  always @(posedge clk_x) pulse_x = 1'b1;
  always @(posedge clk_p) pulse_free = 1'b1;

  always @(posedge cfg_clk) begin
    pulse_cfg = 1'b1;
    if (functional && !core_clk) begin
      $error("cfg_clk rose without a core_clk edge");
      errors++;
    end
    if (functional && !cfg_restart && edge_count - cfg_last_edge != 2) begin
      $error("cfg_clk period of %0d core cycles", edge_count - cfg_last_edge);
      errors++;
    end
    cfg_edges++;
    cfg_last_edge = edge_count;
    cfg_restart = 1'b0;
  end

  always @(posedge core_clk) begin
    open_t_before = gate_open_t;
    open_r_before = gate_open_r;
    open_x_before = gate_open_x;
    rst_t_before = rst_t;
    scan_en_before = scan_en;
    rst_x_before = rst_x;
    edge_count++;
  end

  // nothing is judged before the reset has acted on the first edges
  always @(negedge core_clk) begin
    if (functional && edge_count > 2) begin
      if ($isunknown({gate_open_t, gate_open_r, gate_open_x, rst_t, rst_r, rst_x, rst_p, cfg_clk, clk_p})) begin
        $error("unknown enable, reset or clock after the reset");
        errors++;
      end
      if (pulse_t != (open_t_before || scan_en_before)) begin
        $error("clk_t pulse %0d with gate_open_t %0d before the edge", pulse_t, open_t_before);
        errors++;
      end
      if (pulse_r != (open_r_before || scan_en_before)) begin
        $error("clk_r pulse %0d with gate_open_r %0d before the edge", pulse_r, open_r_before);
        errors++;
      end
      if (pulse_x != (open_x_before || scan_en_before)) begin
        $error("clk_x pulse %0d with gate_open_x %0d before the edge", pulse_x, open_x_before);
        errors++;
      end
      if (!pulse_free) begin
        $error("clk_p missed an edge");
        errors++;
      end
      if (gate_open_t != model_enable_t || gate_open_x != model_enable_x) begin
        $error("enables t %0d x %0d, model t %0d x %0d", gate_open_t, gate_open_x, model_enable_t, model_enable_x);
        errors++;
      end
      if (gate_open_t && !gate_open_r) begin
        $error("region r closed while t is open");
        errors++;
      end
      if (rst_t != model_rst || rst_x != model_rst || rst_r != model_rst || rst_p != model_rst) begin
        $error("region resets %b%b%b%b, model %0d", rst_t, rst_r, rst_x, rst_p, model_rst);
        errors++;
      end
      if (rst_p) begin
        cfg_restart = 1'b1;
      end
      if (rst_p && cfg_clk) begin
        $error("cfg_clk high during a core reset");
        errors++;
      end
      if (rst_t_before && pulse_t) begin
        reset_pulses_t++;
      end
      if (rst_x_before && pulse_x) begin
        reset_pulses_x++;
      end
      if (work_t || rst_t) begin
        last_work_t = edge_count;
      end else if (pulse_t && edge_count - last_work_t > longest_stop) begin
        longest_stop = edge_count - last_work_t;
      end
    end
    pulse_t = 1'b0;
    pulse_r = 1'b0;
    pulse_x = 1'b0;
    pulse_free = 1'b0;
    pulse_cfg = 1'b0;
  end

  // stimulus
  task automatic core_cycles(input int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic random_work(input int cycles);
    repeat (cycles) begin
      @(negedge core_clk);
      if ($urandom_range(9) < 3) begin
        work_t = 1'($urandom_range(1));
        work_x = 1'($urandom_range(1));
        work_extra = ($urandom_range(5) == 0);
      end else begin
        work_t = 1'b0;
        work_x = 1'b0;
        work_extra = 1'b0;
      end
      if ($urandom_range(40) == 0) begin
        work_t = 1'b0;
        work_x = 1'b0;
        repeat ($urandom_range(30, 10)) @(negedge core_clk);
      end
    end
  endtask

  task automatic check_reset_pulses(input string name);
    if (reset_pulses_t < 2 || reset_pulses_x < 2) begin
      $error("%s: gated branches saw %0d and %0d reset edges", name, reset_pulses_t, reset_pulses_x);
      errors++;
    end
    reset_pulses_t = 0;
    reset_pulses_x = 0;
  endtask

  int scan_counts [6];

  always @(posedge clk_t) if (!functional) scan_counts[0]++;
  always @(posedge clk_r_free) if (!functional) scan_counts[1]++;
  always @(posedge clk_x) if (!functional) scan_counts[2]++;
  always @(posedge clk_p) if (!functional) scan_counts[3]++;
  always @(posedge cfg_clk_out) if (!functional) scan_counts[4]++;
  always @(posedge mac_clk_root) if (!functional) scan_counts[5]++;

  initial begin
    int scan_edges;

    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end

    // power-up reset of all domains
    #3000;
    core_rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    mac_rst_n = 1'b1;
    core_cycles(4);
    check_reset_pulses("power-up");

    // the cfg and mac resets are released through their own synchronizers
    if (rst_cfg || rst_mac) begin
      core_cycles(6);
    end
    if (rst_cfg || rst_mac) begin
      $error("cfg or mac reset not released");
      errors++;
    end

    // gating and hold-off under random work
    random_work(2000);
    work_t = 1'b0;
    work_x = 1'b0;
    work_extra = 1'b0;
    core_cycles(20);
    if (gate_open_t || gate_open_r || gate_open_x) begin
      $error("gates still open 20 cycles after the last work");
      errors++;
    end
    if (longest_stop > 16 || longest_stop < HOLDOFF + 1) begin
      $error("region t ran %0d cycles after its last work", longest_stop);
      errors++;
    end
    $display("infra_clock_control: region t ran %0d cycles after its last work", longest_stop);

    // a reset shorter than a cycle still opens the gates for two edges of the reset
    @(posedge core_clk);
    #100 core_rst_n = 1'b0;
    #200 core_rst_n = 1'b1;
    core_cycles(6);
    check_reset_pulses("short core reset");

    // a long reset in the middle of work
    random_work(50);
    #(317) core_rst_n = 1'b0;
    random_work(40);
    core_rst_n = 1'b1;
    random_work(200);
    check_reset_pulses("long core reset");

    // cfg and mac resets alone
    #(211) cfg_rst_n = 1'b0;
    core_cycles(3);
    if (!rst_cfg) begin
      core_cycles(2);
    end
    if (!rst_cfg || rst_p) begin
      $error("cfg reset %0d, core reset %0d during a cfg reset", rst_cfg, rst_p);
      errors++;
    end
    cfg_rst_n = 1'b1;
    core_cycles(10);
    if (rst_cfg) begin
      $error("cfg reset stuck");
      errors++;
    end
    #(97) mac_rst_n = 1'b0;
    repeat (3) @(posedge mac_clk);
    #1;
    if (!rst_mac || rst_p || rst_cfg) begin
      $error("mac reset %0d, core %0d, cfg %0d during a mac reset", rst_mac, rst_p, rst_cfg);
      errors++;
    end
    mac_rst_n = 1'b1;
    repeat (2) @(posedge mac_clk);
    #1;
    if (!rst_mac) begin
      $error("mac reset released before two mac cycles");
      errors++;
    end
    repeat (2) @(posedge mac_clk);
    #1;
    if (rst_mac) begin
      $error("mac reset stuck");
      errors++;
    end

    // scan_en holds every gate open in functional clocking
    work_t = 1'b0;
    work_x = 1'b0;
    work_extra = 1'b0;
    core_cycles(20);
    @(negedge core_clk);
    scan_en = 1'b1;
    core_cycles(10);
    @(negedge core_clk);
    scan_en = 1'b0;
    core_cycles(20);

    // shift mode: every domain on scan_clk, the resets held released
    @(negedge core_clk);
    functional = 1'b0;
    scan_mode = 1'b1;
    scan_en = 1'b1;
    core_rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    mac_rst_n = 1'b0;
    @(posedge scan_clk);
    @(negedge scan_clk);
    for (int i = 0; i < 6; i++) begin
      scan_counts[i] = 0;
    end
    scan_edges = 20;
    repeat (scan_edges) @(posedge scan_clk);
    @(negedge scan_clk);
    for (int i = 0; i < 6; i++) begin
      if (scan_counts[i] != scan_edges) begin
        $error("scan clock %0d gave %0d edges, expected %0d", i, scan_counts[i], scan_edges);
        errors++;
      end
    end
    if (rst_t || rst_r || rst_x || rst_p || rst_cfg || rst_mac) begin
      $error("a reset is active in shift mode");
      errors++;
    end

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  initial begin
    #5ms;
    $error("watchdog");
    $finish;
  end

endmodule
