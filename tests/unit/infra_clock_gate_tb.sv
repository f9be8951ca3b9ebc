module infra_clock_gate_tb;

  logic clk = 1'b0;
  logic enable_q = 1'b0;
  logic test_enable = 1'b0;
  logic async_enable = 1'b0;
  logic clk_free;
  logic clk_gated;
  logic clk_async;
  logic [7:0] count_q = '0;
  logic [7:0] gated_copy_q = '0;
  logic [7:0] root_copy_q = '0;
  logic open_last_edge = 1'b0;
  int expected_pulses = 0;
  int gated_pulses = 0;
  int async_pulses = 0;
  int errors = 0;

  always #5 clk = ~clk;

  teb_clock_gate u_free (
    .clk         (clk),
    .enable      (1'b1),
    .test_enable (1'b0),
    .gated_clk   (clk_free)
  );

  teb_clock_gate u_gate (
    .clk         (clk),
    .enable      (enable_q),
    .test_enable (test_enable),
    .gated_clk   (clk_gated)
  );

  // enable changed by the testbench in the high phase, where the latch is closed
  teb_clock_gate u_async (
    .clk         (clk),
    .enable      (async_enable),
    .test_enable (1'b0),
    .gated_clk   (clk_async)
  );

  // enable register and counter on the free branch
  always_ff @(posedge clk_free) begin
    enable_q <= 1'($urandom_range(1));
    count_q <= count_q + 8'd1;
  end

  // every branch must sample the value from before the edge
  always_ff @(posedge clk_gated) begin
    gated_copy_q <= count_q;
    gated_pulses <= gated_pulses + 1;
  end

  always_ff @(posedge clk) begin
    root_copy_q <= count_q;
  end

  always_ff @(posedge clk_async) begin
    async_pulses <= async_pulses + 1;
  end

  // reference: the gate passes the edge when the enable was 1 before it
  always @(posedge clk) begin
    if (enable_q || test_enable) begin
      expected_pulses <= expected_pulses + 1;
    end
    open_last_edge <= enable_q || test_enable;
  end

  always @(negedge clk) begin
    if (gated_pulses != expected_pulses) begin
      $error("gated pulses %0d, expected %0d", gated_pulses, expected_pulses);
      errors++;
    end
    if (open_last_edge && gated_copy_q != root_copy_q) begin
      $error("gated flop took %0d, root flop %0d", gated_copy_q, root_copy_q);
      errors++;
    end
  end

  initial begin
    repeat (200) @(posedge clk);
    test_enable = 1'b1;
    repeat (20) @(posedge clk);
    test_enable = 1'b0;
    repeat (50) @(posedge clk);

    // an enable that rises in the high phase must wait for the next edge
    @(posedge clk);
    #2 async_enable = 1'b1;
    #1;
    if (clk_async !== 1'b0) begin
      $error("gate opened in the high phase");
      errors++;
    end
    @(posedge clk);
    #2 async_enable = 1'b0;
    #1;
    if (clk_async !== 1'b1) begin
      $error("gate closed in the high phase");
      errors++;
    end
    @(posedge clk);
    #1;
    if (async_pulses != 1) begin
      $error("async gate passed %0d pulses, expected 1", async_pulses);
      errors++;
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
