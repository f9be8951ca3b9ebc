module teb_clock_control (
  input  logic core_clk,
  input  logic mac_clk,
  input  logic scan_clk,
  input  logic scan_mode,
  input  logic scan_en,
  input  logic core_rst_n,
  input  logic cfg_rst_n,
  input  logic mac_rst_n,
  input  logic work_t,
  input  logic work_r,
  input  logic work_x,
  output logic clk_t,
  output logic clk_t_free,
  output logic clk_r,
  output logic clk_r_free,
  output logic clk_x,
  output logic clk_x_free,
  output logic clk_p,
  output logic cfg_clk,
  output logic cfg_clk_out,
  output logic mac_clk_root,
  output logic gate_open_t,
  output logic gate_open_r,
  output logic gate_open_x,
  output logic rst_t,
  output logic rst_r,
  output logic rst_x,
  output logic rst_p,
  output logic rst_cfg,
  output logic rst_cfg_core,
  output logic rst_mac
);

  localparam logic [3:0] HOLDOFF = 4'd8;

  logic core_root;
  logic divided_clk;
  logic core_rst_sync_n;
  logic cfg_rst_sync_n;
  logic mac_rst_sync_n;
  logic core_in_reset;
  logic enable_t_q;
  logic enable_r_q;
  logic enable_x_q;
  logic [3:0] holdoff_t_q;
  logic [3:0] holdoff_r_q;
  logic [3:0] holdoff_x_q;
  logic rst_t_q;
  logic rst_r_q;
  logic rst_x_q;
  logic rst_p_q;
  logic rst_cfg_q;
  logic rst_mac_q;

  // root clocks
  teb_clock_mux u_mux_core (
    .clk_0   (core_clk),
    .clk_1   (scan_clk),
    .select  (scan_mode),
    .clk_out (core_root)
  );

  teb_clock_mux u_mux_mac (
    .clk_0   (mac_clk),
    .clk_1   (scan_clk),
    .select  (scan_mode),
    .clk_out (mac_clk_root)
  );

  // the divider stops low while the core domain is in reset
  teb_clock_div2 u_divider (
    .clk     (core_root),
    .rst     (core_in_reset),
    .clk_out (divided_clk)
  );

  teb_clock_mux u_mux_cfg (
    .clk_0   (divided_clk),
    .clk_1   (scan_clk),
    .select  (scan_mode),
    .clk_out (cfg_clk)
  );

  assign cfg_clk_out = cfg_clk;

  // reset synchronizers
  teb_reset_sync u_reset_sync_core (
    .clk        (core_root),
    .rst_n      (core_rst_n),
    .scan_mode  (scan_mode),
    .rst_sync_n (core_rst_sync_n)
  );

  teb_reset_sync u_reset_sync_cfg (
    .clk        (cfg_clk),
    .rst_n      (cfg_rst_n),
    .scan_mode  (scan_mode),
    .rst_sync_n (cfg_rst_sync_n)
  );

  teb_reset_sync u_reset_sync_mac (
    .clk        (mac_clk_root),
    .rst_n      (mac_rst_n),
    .scan_mode  (scan_mode),
    .rst_sync_n (mac_rst_sync_n)
  );

  assign core_in_reset = ~core_rst_sync_n;

  // region gates
  teb_clock_gate u_gate_t (
    .clk         (core_root),
    .enable      (enable_t_q),
    .test_enable (scan_en),
    .gated_clk   (clk_t)
  );

  teb_clock_gate u_gate_r (
    .clk         (core_root),
    .enable      (enable_r_q),
    .test_enable (scan_en),
    .gated_clk   (clk_r)
  );

  teb_clock_gate u_gate_x (
    .clk         (core_root),
    .enable      (enable_x_q),
    .test_enable (scan_en),
    .gated_clk   (clk_x)
  );

  // free branches through the same cell, so that both branches of a tap have equal insertion
  teb_clock_gate u_free_t (
    .clk         (core_root),
    .enable      (1'b1),
    .test_enable (scan_en),
    .gated_clk   (clk_t_free)
  );

  teb_clock_gate u_free_r (
    .clk         (core_root),
    .enable      (1'b1),
    .test_enable (scan_en),
    .gated_clk   (clk_r_free)
  );

  teb_clock_gate u_free_x (
    .clk         (core_root),
    .enable      (1'b1),
    .test_enable (scan_en),
    .gated_clk   (clk_x_free)
  );

  teb_clock_gate u_free_p (
    .clk         (core_root),
    .enable      (1'b1),
    .test_enable (scan_en),
    .gated_clk   (clk_p)
  );

  // region resets
  always_ff @(posedge clk_t_free) begin
    rst_t_q <= core_in_reset;
  end

  always_ff @(posedge clk_r_free) begin
    rst_r_q <= core_in_reset;
  end

  always_ff @(posedge clk_x_free) begin
    rst_x_q <= core_in_reset;
  end

  always_ff @(posedge clk_p) begin
    rst_p_q <= core_in_reset;
  end

  always_ff @(posedge cfg_clk) begin
    rst_cfg_q <= ~cfg_rst_sync_n;
  end

  always_ff @(posedge mac_clk_root) begin
    rst_mac_q <= ~mac_rst_sync_n;
  end

  // The cfg reset as the core domain sees it. It is taken from the pin and not from the
  // cfg domain, because cfg_clk stops during a core reset and the peer table clears only
  // when both resets are seen together.
  teb_sync u_sync_cfg_reset (
    .clk (clk_p),
    .rst (1'b0),
    .d   (~cfg_rst_n),
    .q   (rst_cfg_core)
  );

  assign rst_t = rst_t_q;
  assign rst_r = rst_r_q;
  assign rst_x = rst_x_q;
  assign rst_p = rst_p_q;
  // The CSR also takes the synchronizer output, which asserts without an edge. cfg_clk stops during
  // a core reset, so with rst_cfg_q alone the first cfg_clk edge after it would act on the state from
  // before a cfg reset asserted with it, or at power-on on unknown state.
  assign rst_cfg = rst_cfg_q | ~cfg_rst_sync_n;
  assign rst_mac = rst_mac_q;

  // gate enables
  // A reset opens the gate from the synchronizer output on, one cycle before the region
  // register, so that the gated flops see at least two edges of their reset.
  always_ff @(posedge clk_t_free) begin
    if (work_t || core_in_reset || rst_t_q) begin
      holdoff_t_q <= HOLDOFF;
    end else if (holdoff_t_q != 4'd0) begin
      holdoff_t_q <= holdoff_t_q - 4'd1;
    end
    enable_t_q <= work_t || core_in_reset || rst_t_q || holdoff_t_q != 4'd0;
  end

  always_ff @(posedge clk_r_free) begin
    if (work_r || core_in_reset || rst_r_q) begin
      holdoff_r_q <= HOLDOFF;
    end else if (holdoff_r_q != 4'd0) begin
      holdoff_r_q <= holdoff_r_q - 4'd1;
    end
    enable_r_q <= work_r || core_in_reset || rst_r_q || holdoff_r_q != 4'd0;
  end

  always_ff @(posedge clk_x_free) begin
    if (work_x || core_in_reset || rst_x_q) begin
      holdoff_x_q <= HOLDOFF;
    end else if (holdoff_x_q != 4'd0) begin
      holdoff_x_q <= holdoff_x_q - 4'd1;
    end
    enable_x_q <= work_x || core_in_reset || rst_x_q || holdoff_x_q != 4'd0;
  end

  assign gate_open_t = enable_t_q;
  assign gate_open_r = enable_r_q;
  assign gate_open_x = enable_x_q;

endmodule
