module infra_tx_crossing_tb;
  import teb_pkg::*;

  localparam int CORE_HALF = 444;

  int mac_half = 620;
  int seed = 1;
  int errors = 0;

  logic clk_core = 1'b0;
  logic clk_mac = 1'b0;
  logic rst_core = 1'b1;
  logic rst_mac = 1'b1;
  logic wr_allow = 1'b1;
  logic wr_valid = 1'b0;
  logic wr_ready;
  logic [BEAT_W-1:0] wr_data = '0;
  logic [KEEP_W-1:0] wr_keep = '0;
  logic wr_last = 1'b0;
  logic mac_tx_tvalid;
  logic mac_tx_tready = 1'b0;
  logic [BEAT_W-1:0] mac_tx_tdata;
  logic [KEEP_W-1:0] mac_tx_tkeep;
  logic mac_tx_tlast;
  logic mac_tx_tuser;

  always #(CORE_HALF) clk_core = ~clk_core;

  initial begin
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    mac_half = $urandom_range(300, 1400);
    forever #(mac_half) clk_mac = ~clk_mac;
  end

  teb_tx_crossing dut (
    .clk_core      (clk_core),
    .rst_core      (rst_core),
    .wr_allow      (wr_allow),
    .wr_valid      (wr_valid),
    .wr_ready      (wr_ready),
    .wr_data       (wr_data),
    .wr_keep       (wr_keep),
    .wr_last       (wr_last),
    .clk_mac       (clk_mac),
    .rst_mac       (rst_mac),
    .mac_tx_tvalid (mac_tx_tvalid),
    .mac_tx_tready (mac_tx_tready),
    .mac_tx_tdata  (mac_tx_tdata),
    .mac_tx_tkeep  (mac_tx_tkeep),
    .mac_tx_tlast  (mac_tx_tlast),
    .mac_tx_tuser  (mac_tx_tuser)
  );

  // beat contents, so that the sink can tell every beat apart
  function automatic logic [BEAT_W-1:0] beat_data(input int frame, input int index, input int length);
    logic [63:0] check;
    check = {32'(frame) * 32'h9E37_79B1, 32'(index) * 32'h85EB_CA6B} ^ 64'h0123_4567_89AB_CDEF;
    return {32'(frame), 16'(index), 16'(length), check};
  endfunction

  function automatic logic [KEEP_W-1:0] beat_keep(input int frame, input int index);
    return 16'(frame * 31 + index * 7) ^ 16'h5A5A;
  endfunction

  // writer on the core side; it only moves on edges where its region clock runs
  bit trace = 1'b0;
  initial trace = $test$plusargs("trace");
  int next_frame = 1;
  int frame = 0;
  int frame_length = 1;
  int beat_index = 0;
  int valid_percent = 80;
  bit writing = 1'b1;
  bit writer_open = 1'b0;
  int accepted_frames [$];
  longint first_accept_time [int];

  task automatic start_frame();
    frame = next_frame;
    next_frame++;
    frame_length = ($urandom_range(9) == 0) ? $urandom_range(40, 94) : $urandom_range(1, 12);
    beat_index = 0;
  endtask

  initial begin
    start_frame();
  end

  always @(posedge clk_core) begin
    if (rst_core) begin
      wr_valid <= 1'b0;
      if (writer_open || beat_index != 0) begin
        start_frame();
      end
      writer_open <= 1'b0;
    end else if (wr_allow) begin
      if (wr_valid && wr_ready) begin
        if (trace) $display("%0t accept frame %0d beat %0d of %0d", $time, frame, beat_index, frame_length);
        if (beat_index == 0) begin
          first_accept_time[frame] = $time;
        end
        if (beat_index == frame_length - 1) begin
          accepted_frames.push_back(frame);
          writer_open <= 1'b0;
          start_frame();
        end else begin
          beat_index++;
          writer_open <= 1'b1;
        end
        wr_valid <= (writing || beat_index != 0) && ($urandom_range(99) < valid_percent);
      end else if (!wr_valid) begin
        wr_valid <= (writing || beat_index != 0) && ($urandom_range(99) < valid_percent);
      end
    end
  end

  always_comb begin
    wr_data = beat_data(frame, beat_index, frame_length);
    wr_keep = beat_keep(frame, beat_index);
    wr_last = beat_index == frame_length - 1;
  end

  // region gate of the writer
  always @(negedge clk_core) begin
    wr_allow <= ($urandom_range(9) != 0);
  end

  // sink on the mac side
  int ready_percent = 70;

  always @(negedge clk_mac) begin
    mac_tx_tready <= ($urandom_range(99) < ready_percent);
  end

  int core_resets = 0;
  int mac_resets = 0;
  int frames_seen = 0;
  int aborts_seen = 0;
  bit sink_open = 1'b0;
  int sink_frame = 0;
  int sink_index = 0;
  int sink_length = 0;
  longint frame_start_time = 0;
  int last_frame = 0;
  longint last_reset_time = -1000000;
  longint reset_window;
  initial reset_window = 20 * 2 * mac_half + 20 * 2 * CORE_HALF;
  bit delivered [int];
  int core_reset_age = 0;
  bit previous_transfer = 1'b1;
  bit previous_valid = 1'b0;
  longint presented_time = 0;

  // count of mac cycles that the current core reset has lasted, as the mac domain sees it
  always @(posedge clk_mac) begin
    core_reset_age <= rst_core ? core_reset_age + 1 : 0;
  end

  always @(posedge clk_mac) begin
    logic [31:0] got_frame;
    logic [15:0] got_index;
    logic [15:0] got_length;
    bit new_beat;
    new_beat = mac_tx_tvalid && (previous_transfer || !previous_valid);
    previous_valid <= mac_tx_tvalid;
    if (new_beat) begin
      presented_time = $time;
    end
    previous_transfer <= mac_tx_tvalid && mac_tx_tready;
    if (rst_mac) begin
      sink_open = 1'b0;
    end else if (mac_tx_tvalid) begin
      if (new_beat && core_reset_age > 4 && !mac_tx_tuser) begin
        $error("new beat sent %0d mac cycles into a core reset", core_reset_age);
        errors++;
      end
      if (mac_tx_tready) begin
        got_frame = mac_tx_tdata[127:96];
        got_index = mac_tx_tdata[95:80];
        got_length = mac_tx_tdata[79:64];
        if (trace) $display("%0t sink frame %0d beat %0d user %0d", $time, got_frame, got_index, mac_tx_tuser);
        if (mac_tx_tuser) begin
          aborts_seen++;
          if (!mac_tx_tlast || mac_tx_tdata != '0) begin
            $error("abort beat without tlast or with data");
            errors++;
          end
          if (!sink_open) begin
            $error("abort beat outside a frame");
            errors++;
          end
          // a frame that starts just as a mac reset is noticed may also be ended this way
          if (last_reset_time < frame_start_time - reset_window) begin
            $error("frame %0d aborted without a reset", sink_frame);
            errors++;
          end
          sink_open = 1'b0;
        end else if (mac_tx_tdata != beat_data(int'(got_frame), int'(got_index), int'(got_length))
                     || mac_tx_tkeep != beat_keep(int'(got_frame), int'(got_index))) begin
          $error("corrupt beat %h", mac_tx_tdata);
          errors++;
        end else if (sink_open) begin
          if (int'(got_frame) != sink_frame || int'(got_index) != sink_index + 1) begin
            $error("frame %0d beat %0d followed by frame %0d beat %0d", sink_frame, sink_index, got_frame, got_index);
            errors++;
          end
        end else begin
          if (got_index != 0) begin
            $error("frame %0d starts at beat %0d", got_frame, got_index);
            errors++;
          end
          if (int'(got_frame) <= last_frame) begin
            $error("frame %0d after frame %0d", got_frame, last_frame);
            errors++;
          end
          if (int'(got_frame) != last_frame + 1 && last_reset_time < frame_start_time - reset_window) begin
            $error("frames %0d to %0d lost without a reset", last_frame + 1, int'(got_frame) - 1);
            errors++;
          end
          last_frame = int'(got_frame);
          frame_start_time = presented_time;
        end
        if (!mac_tx_tuser) begin
          if (mac_tx_tlast != (int'(got_index) == int'(got_length) - 1)) begin
            $error("tlast %0d on beat %0d of %0d", mac_tx_tlast, got_index, got_length);
            errors++;
          end
          sink_frame = int'(got_frame);
          sink_index = int'(got_index);
          sink_length = int'(got_length);
          sink_open = !mac_tx_tlast;
          if (mac_tx_tlast) begin
            frames_seen++;
            delivered[sink_frame] = 1'b1;
          end
        end
      end
    end
  end

  // no transfer into logic in reset, and no new frame while the mac side is in reset
  int mac_reset_age_core = 0;
  logic previous_rst_core = 1'b1;

  always @(posedge clk_core) begin
    mac_reset_age_core <= rst_mac ? mac_reset_age_core + 1 : 0;
    previous_rst_core <= rst_core;
    if (rst_core && wr_ready && previous_rst_core) begin
      $error("wr_ready during a core reset");
      errors++;
    end
    if (mac_reset_age_core > 6 && wr_ready && !writer_open && !(wr_valid && beat_index != 0)) begin
      $error("wr_ready outside a frame %0d core cycles into a mac reset", mac_reset_age_core);
      errors++;
    end
  end

  // no control output is unknown once the first reset has acted
  bit started = 1'b0;

  always @(posedge clk_core) begin
    if (started && $isunknown(wr_ready)) begin
      $error("wr_ready unknown");
      errors++;
    end
  end

  always @(posedge clk_mac) begin
    if (started && $isunknown({mac_tx_tvalid, mac_tx_tlast, mac_tx_tuser, mac_tx_tkeep})) begin
      $error("mac_tx control unknown");
      errors++;
    end
  end

  // resets are registers, as the clock control drives them
  logic core_reset_request = 1'b1;
  logic mac_reset_request = 1'b1;

  always @(posedge clk_core) begin
    rst_core <= core_reset_request;
  end

  always @(posedge clk_mac) begin
    rst_mac <= mac_reset_request;
  end

  task automatic pulse_core_reset(input int cycles);
    @(negedge clk_core);
    core_reset_request = 1'b1;
    if (trace) $display("%0t core reset", $time);
    core_resets++;
    last_reset_time = $time;
    repeat (cycles) @(negedge clk_core);
    core_reset_request = 1'b0;
  endtask

  task automatic pulse_mac_reset(input int cycles);
    @(negedge clk_mac);
    mac_reset_request = 1'b1;
    if (trace) $display("%0t mac reset", $time);
    mac_resets++;
    last_reset_time = $time;
    repeat (cycles) @(negedge clk_mac);
    mac_reset_request = 1'b0;
  endtask

  initial begin
    longint quiet_start;
    int quiet_frames;
    int lost;

    valid_percent = $urandom_range(50, 100);
    ready_percent = $urandom_range(30, 100);
    $display("infra_tx_crossing: mac half period %0d ps, valid %0d%%, ready %0d%%", mac_half, valid_percent, ready_percent);
    repeat (3) @(posedge clk_core);
    fork
      pulse_core_reset(2);
      pulse_mac_reset(2);
    join
    started = 1'b1;

    // traffic with resets of each side, alone and together, at random points
    repeat (60) begin
      repeat ($urandom_range(20, 400)) @(posedge clk_core);
      case ($urandom_range(4))
        0, 1: pulse_core_reset($urandom_range(2, 12));
        2, 3: pulse_mac_reset($urandom_range(2, 12));
        default: begin
          fork
            pulse_core_reset($urandom_range(2, 12));
            begin
              repeat ($urandom_range(8)) @(posedge clk_mac);
              pulse_mac_reset($urandom_range(2, 12));
            end
          join
        end
      endcase
    end

    // quiet period: every frame accepted from here on must arrive
    repeat (100) @(posedge clk_core);
    quiet_start = $time;
    quiet_frames = frames_seen;
    repeat (3000) @(posedge clk_core);
    writing = 1'b0;
    repeat (2000) @(posedge clk_core);
    lost = 0;
    foreach (accepted_frames[i]) begin
      if (first_accept_time[accepted_frames[i]] > quiet_start && !delivered.exists(accepted_frames[i])) begin
        lost++;
      end
    end
    if (lost != 0) begin
      $error("%0d frames accepted in the quiet period were not delivered", lost);
      errors++;
    end
    if (frames_seen < 100 || frames_seen - quiet_frames < 5) begin
      $error("%0d frames delivered, %0d of them in the quiet period", frames_seen, frames_seen - quiet_frames);
      errors++;
    end
    $display("infra_tx_crossing: %0d frames, %0d aborts, %0d core and %0d mac resets", frames_seen, aborts_seen,
             core_resets, mac_resets);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  initial begin
    #100ms;
    $error("watchdog");
    $finish;
  end

endmodule
