module infra_rx_crossing_tb;
  import teb_pkg::*;

  localparam int CORE_HALF = 444;

  int mac_half = 620;
  int seed = 1;
  int errors = 0;
  bit trace = 1'b0;

  logic clk_core = 1'b0;
  logic clk_mac = 1'b0;
  logic rst_core = 1'b1;
  logic rst_mac = 1'b1;
  logic mac_rx_tvalid = 1'b0;
  logic [BEAT_W-1:0] mac_rx_tdata = '0;
  logic [KEEP_W-1:0] mac_rx_tkeep = '0;
  logic mac_rx_tlast = 1'b0;
  logic mac_rx_tuser = 1'b0;
  logic rd_allow = 1'b1;
  logic rd_valid;
  logic [BEAT_W-1:0] rd_data;
  logic [KEEP_W-1:0] rd_keep;
  logic rd_last;
  logic rd_user;
  logic busy;

  always #(CORE_HALF) clk_core = ~clk_core;

  // the core clock is the faster one, as the FIFO depth requires
  initial begin
    trace = $test$plusargs("trace");
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    mac_half = $urandom_range(600, 1300);
    void'($value$plusargs("mac_half=%d", mac_half));
    forever #(mac_half) clk_mac = ~clk_mac;
  end

  teb_rx_crossing dut (
    .clk_mac       (clk_mac),
    .rst_mac       (rst_mac),
    .mac_rx_tvalid (mac_rx_tvalid),
    .mac_rx_tdata  (mac_rx_tdata),
    .mac_rx_tkeep  (mac_rx_tkeep),
    .mac_rx_tlast  (mac_rx_tlast),
    .mac_rx_tuser  (mac_rx_tuser),
    .clk_core      (clk_core),
    .rst_core      (rst_core),
    .rd_allow      (rd_allow),
    .rd_valid      (rd_valid),
    .rd_data       (rd_data),
    .rd_keep       (rd_keep),
    .rd_last       (rd_last),
    .rd_user       (rd_user),
    .busy          (busy)
  );

  function automatic logic [BEAT_W-1:0] beat_data(input int frame, input int index, input int length);
    logic [63:0] check;
    check = {32'(frame) * 32'h9E37_79B1, 32'(index) * 32'h85EB_CA6B} ^ 64'h0123_4567_89AB_CDEF;
    return {32'(frame), 16'(index), 16'(length), check};
  endfunction

  function automatic logic [KEEP_W-1:0] beat_keep(input int frame, input int index);
    return 16'(frame * 31 + index * 7) ^ 16'h5A5A;
  endfunction

  function automatic bit frame_bad(input int frame);
    return (frame % 7) == 3;
  endfunction

  // the resets are registers, as the clock control drives them
  logic core_reset_request = 1'b1;
  logic mac_reset_request = 1'b1;

  always @(posedge clk_core) begin
    rst_core <= core_reset_request;
  end

  always @(posedge clk_mac) begin
    rst_mac <= mac_reset_request;
  end

  // MAC source: never stalls, and starts again at a frame boundary after its reset
  int next_frame = 1;
  int frame = 0;
  int frame_length = 1;
  int beat_index = 0;
  int valid_percent = 90;
  bit sending = 1'b1;
  longint source_start_time [int];

  task automatic start_frame();
    frame = next_frame;
    next_frame++;
    frame_length = ($urandom_range(4) == 0) ? $urandom_range(40, 94) : $urandom_range(1, 12);
    beat_index = 0;
  endtask

  initial begin
    start_frame();
  end

  always @(posedge clk_mac) begin
    if (mac_reset_request || rst_mac) begin
      mac_rx_tvalid <= 1'b0;
      if (beat_index != 0) begin
        start_frame();
      end
    end else if ((sending || beat_index != 0) && $urandom_range(99) < valid_percent) begin
      mac_rx_tvalid <= 1'b1;
      if (beat_index == 0) begin
        source_start_time[frame] = $time;
      end
      mac_rx_tdata <= beat_data(frame, beat_index, frame_length);
      mac_rx_tkeep <= beat_keep(frame, beat_index);
      mac_rx_tlast <= beat_index == frame_length - 1;
      mac_rx_tuser <= beat_index == frame_length - 1 && frame_bad(frame);
      if (beat_index == frame_length - 1) begin
        start_frame();
      end else begin
        beat_index++;
      end
    end else begin
      mac_rx_tvalid <= 1'b0;
    end
  end

  // region enable of the reader: open while busy and 8 cycles after, or with other work
  int holdoff = 0;

  always @(posedge clk_core) begin
    bit other_work;
    other_work = $urandom_range(9) == 0;
    if (rst_core || busy || other_work) begin
      holdoff <= 8;
    end else if (holdoff > 0) begin
      holdoff <= holdoff - 1;
    end
    rd_allow <= rst_core || busy || other_work || holdoff > 0;
  end

  // sink on the core side
  longint last_reset_time = -1000000;
  longint reset_window;
  int frames_seen = 0;
  int bad_seen = 0;
  int aborts_seen = 0;
  bit sink_open = 1'b0;
  int sink_frame = 0;
  int sink_index = 0;
  int last_frame = 0;
  longint frame_start_time = 0;
  bit delivered [int];
  bit previous_busy = 1'b0;
  bit previous_allow = 1'b0;

  initial reset_window = 30 * 2 * mac_half + 30 * 2 * CORE_HALF;

  always @(posedge clk_core) begin
    logic [31:0] got_frame;
    logic [15:0] got_index;
    logic [15:0] got_length;
    previous_busy <= busy;
    previous_allow <= rd_allow;
    if (rst_core) begin
      sink_open = 1'b0;
    end else if (rd_valid) begin
      got_frame = rd_data[127:96];
      got_index = rd_data[95:80];
      got_length = rd_data[79:64];
      if (trace) begin
        $display("%0t sink frame %0d beat %0d last %0d user %0d", $time, got_frame, got_index, rd_last, rd_user);
      end
      if (!previous_busy || !busy) begin
        $error("rd_valid without busy in its cycle and the one before");
        errors++;
      end
      if (!previous_allow) begin
        $error("rd_valid after a cycle without rd_allow");
        errors++;
      end
      if (rd_user && rd_data == '0) begin
        aborts_seen++;
        if (!rd_last || !sink_open) begin
          $error("error beat without rd_last or outside a frame");
          errors++;
        end
        if (last_reset_time < frame_start_time - reset_window) begin
          $error("frame %0d cut without a reset", sink_frame);
          errors++;
        end
        sink_open = 1'b0;
      end else if (rd_data != beat_data(int'(got_frame), int'(got_index), int'(got_length))
                   || rd_keep != beat_keep(int'(got_frame), int'(got_index))) begin
        $error("corrupt beat %h", rd_data);
        errors++;
      end else begin
        if (sink_open) begin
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
          frame_start_time = $time;
        end
        if (rd_last != (int'(got_index) == int'(got_length) - 1)) begin
          $error("rd_last %0d on beat %0d of %0d", rd_last, got_index, got_length);
          errors++;
        end
        if (rd_user != (rd_last && frame_bad(int'(got_frame)))) begin
          $error("rd_user %0d on beat %0d of frame %0d", rd_user, got_index, got_frame);
          errors++;
        end
        sink_frame = int'(got_frame);
        sink_index = int'(got_index);
        sink_open = !rd_last;
        if (rd_last) begin
          frames_seen++;
          delivered[sink_frame] = 1'b1;
          if (rd_user) begin
            bad_seen++;
          end
        end
      end
    end
  end

  // no control output is unknown once the first reset has acted
  bit started = 1'b0;

  always @(posedge clk_core) begin
    if (started && $isunknown({rd_valid, busy, rd_last, rd_user})) begin
      $error("rd control or busy unknown");
      errors++;
    end
  end

  task automatic pulse_core_reset(input int cycles);
    @(negedge clk_core);
    core_reset_request = 1'b1;
    last_reset_time = $time;
    if (trace) $display("%0t core reset", $time);
    repeat (cycles) @(negedge clk_core);
    core_reset_request = 1'b0;
  endtask

  task automatic pulse_mac_reset(input int cycles);
    @(negedge clk_mac);
    mac_reset_request = 1'b1;
    last_reset_time = $time;
    if (trace) $display("%0t mac reset", $time);
    repeat (cycles) @(negedge clk_mac);
    mac_reset_request = 1'b0;
    last_reset_time = $time;
  endtask

  initial begin
    longint quiet_start;
    int quiet_frames;
    int lost;
    int idle_cycles;

    valid_percent = $urandom_range(60, 100);
    $display("infra_rx_crossing: mac half period %0d ps, valid %0d%%", mac_half, valid_percent);
    repeat (3) @(posedge clk_core);
    fork
      pulse_core_reset(2);
      pulse_mac_reset(2);
    join
    started = 1'b1;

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

    // quiet period: every frame sent from here on must arrive
    repeat (100) @(posedge clk_core);
    quiet_start = $time;
    quiet_frames = frames_seen;
    repeat (3000) @(posedge clk_core);
    sending = 1'b0;
    repeat (1000) @(posedge clk_core);
    lost = 0;
    foreach (source_start_time[f]) begin
      if (source_start_time[f] > quiet_start && !delivered.exists(f)) begin
        lost++;
      end
    end
    if (lost != 0) begin
      $error("%0d frames sent in the quiet period were not delivered", lost);
      errors++;
    end
    if (frames_seen - quiet_frames < 5) begin
      $error("%0d frames delivered in the quiet period", frames_seen - quiet_frames);
      errors++;
    end

    // the crossing goes idle once the MAC does
    idle_cycles = 0;
    repeat (20) begin
      @(posedge clk_core);
      if (!busy) begin
        idle_cycles++;
      end
    end
    if (idle_cycles != 20) begin
      $error("busy stays high with no traffic");
      errors++;
    end
    $display("infra_rx_crossing: %0d frames, %0d with errors, %0d cut, resets at random", frames_seen, bad_seen, aborts_seen);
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
