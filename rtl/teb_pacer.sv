module teb_pacer
  import teb_pkg::*;
(
  input  logic                clk_p,
  input  logic                rst_p,
  input  logic                scan_en,
  input  config_t             cfg,
  output logic [TS_W-1:0]     now,
  input  logic [PEERS-1:0]    peer_ready,
  input  logic [PEERS-1:0]    peer_unacked,
  output logic [PEERS-1:0]    peer_due,
  output logic                grant_valid,
  output logic [PEER_W-1:0]   grant_peer,
  input  logic                grant_ready,
  input  logic                sent_valid,
  input  logic [PEER_W-1:0]   sent_peer,
  input  logic [LENGTH_W-1:0] sent_beats,
  input  logic                progress_valid,
  input  logic [PEER_W-1:0]   progress_peer,
  output logic                expiry_valid,
  output logic [PEER_W-1:0]   expiry_peer,
  input  logic                pace_reset_valid,
  input  logic [PEER_W-1:0]   pace_reset_peer,
  input  logic                rtt_valid,
  input  logic [PEER_W-1:0]   rtt_peer,
  input  logic [TS_W-1:0]     rtt_echo,
  output logic [COUNTERS-1:0] count_inc
);

  localparam int INTERVAL_W = 12;
  localparam int QUEUE_DEPTH = 4;
  localparam int QUEUE_PTR_W = 2;
  localparam int RAM_ADDR_W = 6;
  localparam int RAM_DATA_W = 64;

  // a sent report is scheduled four cycles after the cycle it was presented in
  localparam logic [TS_W-1:0] SENT_LATENCY = 16'd4;

  // a peer counts as due this many cycles ahead of its next-send time
  localparam logic [TS_W-1:0] DUE_LEAD = 16'd16;

  // elapsed time is measured two cycles before the expiry pulse leaves
  localparam logic [TS_W-1:0] TIMER_ADVANCE = 16'd2;

  function automatic logic [PEERS-1:0] prefix_below(input logic [PEERS-1:0] bits);
    logic [PEERS-1:0] below;
    below = bits << 1;
    for (int span = 1; span < PEERS; span = span * 2) begin
      below = below | (below << span);
    end
    return below;
  endfunction

  function automatic logic time_reached(input logic [TS_W-1:0] time_now, input logic [TS_W-1:0] time_due);
    logic [TS_W-1:0] lag;
    lag = time_now - time_due;
    return !lag[TS_W-1];
  endfunction

  function automatic logic [PEER_W-1:0] onehot_index(input logic [PEERS-1:0] onehot);
    logic [PEER_W-1:0] index;
    index = '0;
    for (int p = 0; p < PEERS; p++) begin
      index = index | ({PEER_W{onehot[p]}} & PEER_W'(p));
    end
    return index;
  endfunction

  // timestamp counter
  always_ff @(posedge clk_p) begin
    if (rst_p) begin
      now <= '0;
    end else begin
      now <= now + 1'b1;
    end
  end

  logic grant_taken;
  logic [PEERS-1:0] grant_onehot;

  assign grant_taken = grant_valid && grant_ready;

  // input capture
  logic sent_capture_valid;
  logic sent_capture_stale;
  logic [PEER_W-1:0] sent_capture_peer;
  logic [LENGTH_W-1:0] sent_capture_beats;
  logic rtt_capture_valid;
  logic [PEER_W-1:0] rtt_capture_peer;
  logic [TS_W-1:0] rtt_capture_echo;
  logic reset_capture_valid;
  logic [PEER_W-1:0] reset_capture_peer;
  logic progress_capture_valid;
  logic [PEER_W-1:0] progress_capture_peer;

  always_ff @(posedge clk_p) begin
    if (rst_p) begin
      sent_capture_valid <= 1'b0;
      rtt_capture_valid <= 1'b0;
      reset_capture_valid <= 1'b0;
      progress_capture_valid <= 1'b0;
    end else begin
      sent_capture_valid <= sent_valid;
      rtt_capture_valid <= rtt_valid;
      reset_capture_valid <= pace_reset_valid;
      progress_capture_valid <= progress_valid;
    end
  end

  always_ff @(posedge clk_p) begin
    sent_capture_stale <= grant_taken && grant_peer == sent_peer;
    sent_capture_peer <= sent_peer;
    sent_capture_beats <= sent_beats;
    rtt_capture_peer <= rtt_peer;
    rtt_capture_echo <= rtt_echo;
    reset_capture_peer <= pace_reset_peer;
    progress_capture_peer <= progress_peer;
  end

  logic [PEERS-1:0] reset_hit;
  logic [PEERS-1:0] progress_hit;

  always_comb begin
    for (int p = 0; p < PEERS; p++) begin
      reset_hit[p] = reset_capture_valid && reset_capture_peer == PEER_W'(p);
      progress_hit[p] = progress_capture_valid && progress_capture_peer == PEER_W'(p);
    end
  end

  // round-trip sample queue
  logic [PEER_W-1:0] queue_peer [QUEUE_DEPTH];
  logic [TS_W-1:0] queue_rtt [QUEUE_DEPTH];
  logic [QUEUE_PTR_W-1:0] queue_write_ptr;
  logic [QUEUE_PTR_W-1:0] queue_read_ptr;
  logic [QUEUE_PTR_W:0] queue_count;
  logic queue_full;
  logic queue_push;
  logic queue_pop;
  logic [TS_W-1:0] sample_rtt;
  logic rtt_dropped;

  assign queue_full = queue_count == (QUEUE_PTR_W + 1)'(QUEUE_DEPTH);
  assign queue_push = rtt_capture_valid && !queue_full;

  // the echo was captured a cycle ago, so now - 1 - echo is the round trip
  assign sample_rtt = now + ~rtt_capture_echo;

  always_ff @(posedge clk_p) begin
    if (rst_p) begin
      queue_write_ptr <= '0;
      queue_read_ptr <= '0;
      queue_count <= '0;
      rtt_dropped <= 1'b0;
    end else begin
      queue_write_ptr <= queue_write_ptr + QUEUE_PTR_W'(queue_push);
      queue_read_ptr <= queue_read_ptr + QUEUE_PTR_W'(queue_pop);
      queue_count <= queue_count + (QUEUE_PTR_W + 1)'(queue_push) - (QUEUE_PTR_W + 1)'(queue_pop);
      rtt_dropped <= rtt_capture_valid && queue_full;
    end
  end

  always_ff @(posedge clk_p) begin
    if (queue_push) begin
      queue_peer[queue_write_ptr] <= rtt_capture_peer;
      queue_rtt[queue_write_ptr] <= sample_rtt;
    end
  end

  // rate state read port
  logic head_valid;
  logic [PEER_W-1:0] head_peer;
  logic head_hazard;
  logic issue_sample;
  logic issue_valid;
  logic [PEER_W-1:0] issue_peer;
  logic issue_bypass;
  logic rate_read_en;
  logic [RAM_ADDR_W-1:0] rate_read_addr;
  logic [RAM_DATA_W-1:0] rate_read_data;
  logic rate_write_en;
  logic [RAM_ADDR_W-1:0] rate_write_addr;
  logic [RAM_DATA_W-1:0] rate_write_data;

  logic read_valid;
  logic read_sample;
  logic [PEER_W-1:0] read_peer;
  logic [TS_W-1:0] read_rtt;
  logic [LENGTH_W-1:0] read_beats;
  logic read_bypass;
  logic read_stale;
  logic [INTERVAL_W-1:0] read_bypass_interval;
  logic [TS_W-1:0] read_bypass_srtt;

  logic average_valid;
  logic [PEER_W-1:0] average_peer;
  logic [TS_W-1:0] average_rtt;
  logic [TS_W-1:0] average_srtt;
  logic [INTERVAL_W-1:0] average_interval;

  logic delta_valid;
  logic [PEER_W-1:0] delta_peer;
  logic [TS_W-1:0] delta_srtt;
  logic signed [TS_W:0] delta_excess;
  logic [INTERVAL_W-1:0] delta_interval;

  logic clamp_valid;
  logic [PEER_W-1:0] clamp_peer;
  logic [TS_W-1:0] clamp_srtt;
  logic signed [TS_W+1:0] clamp_change;
  logic [INTERVAL_W-1:0] clamp_interval;

  logic write_valid;
  logic [PEER_W-1:0] write_peer;
  logic [TS_W-1:0] write_srtt;
  logic [INTERVAL_W-1:0] write_interval;

  assign head_valid = queue_count != '0;
  assign head_peer = queue_peer[queue_read_ptr];

  // a sample waits while an older sample of its peer is between read and clamp
  assign head_hazard = (read_valid && read_sample && read_peer == head_peer)
                    || (average_valid && average_peer == head_peer)
                    || (delta_valid && delta_peer == head_peer)
                    || (clamp_valid && clamp_peer == head_peer);

  // sent reports always win the read port, so they are never delayed
  assign issue_sample = head_valid && !sent_capture_valid && !head_hazard;
  assign queue_pop = issue_sample;
  assign issue_valid = sent_capture_valid || issue_sample;
  assign issue_peer = sent_capture_valid ? sent_capture_peer : head_peer;

  // the entry written in this cycle is taken from the write stage, because the macro must not read it
  assign issue_bypass = rate_write_en && write_peer == issue_peer;
  assign rate_read_en = issue_valid && !issue_bypass && !rst_p;
  assign rate_read_addr = RAM_ADDR_W'(issue_peer);

  always_ff @(posedge clk_p) begin
    if (rst_p) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= issue_valid;
    end
  end

  always_ff @(posedge clk_p) begin
    read_sample <= issue_sample;
    read_peer <= issue_peer;
    read_rtt <= queue_rtt[queue_read_ptr];
    read_beats <= sent_capture_beats;
    read_bypass <= issue_bypass;
    read_stale <= sent_capture_stale || (grant_taken && grant_peer == sent_capture_peer);
    read_bypass_interval <= write_interval;
    read_bypass_srtt <= write_srtt;
  end

  // an entry not written since its reset reads as the reset values
  logic [PEERS-1:0] written;
  logic [INTERVAL_W-1:0] state_interval;
  logic [TS_W-1:0] state_srtt;

  always_comb begin
    if (read_bypass) begin
      state_interval = read_bypass_interval;
      state_srtt = read_bypass_srtt;
    end else if (written[read_peer]) begin
      state_interval = rate_read_data[INTERVAL_W-1:0];
      state_srtt = rate_read_data[INTERVAL_W +: TS_W];
    end else begin
      state_interval = cfg.pace_init_interval;
      state_srtt = cfg.pace_target;
    end
  end

  // smoothed round trip
  logic [TS_W+2:0] weighted_sum;
  logic signed [TS_W+3:0] weighted_excess;
  logic [TS_W-1:0] srtt_next;
  logic signed [TS_W:0] excess_next;

  assign weighted_sum = {average_srtt, 3'b000} - (TS_W + 3)'(average_srtt) + (TS_W + 3)'(average_rtt);
  assign weighted_excess = $signed({1'b0, weighted_sum}) - $signed({1'b0, cfg.pace_target, 3'b000});
  assign srtt_next = weighted_sum[TS_W+2:3];
  assign excess_next = weighted_excess[TS_W+3:3];

  always_ff @(posedge clk_p) begin
    if (rst_p) begin
      average_valid <= 1'b0;
    end else begin
      average_valid <= read_valid && read_sample && !reset_hit[read_peer];
    end
  end

  always_ff @(posedge clk_p) begin
    average_peer <= read_peer;
    average_rtt <= read_rtt;
    average_srtt <= state_srtt;
    average_interval <= state_interval;
  end

  // additive step or backoff in proportion to the excess
  logic rate_increase;
  logic [TS_W-1:0] backoff;
  logic signed [TS_W+1:0] change_next;

  assign rate_increase = delta_excess[TS_W] || delta_excess == '0;
  assign backoff = delta_excess[TS_W-1:0] >> cfg.pace_shift;
  assign change_next = rate_increase ? -$signed({6'b000000, cfg.pace_step}) : $signed({2'b00, backoff});

  always_ff @(posedge clk_p) begin
    if (rst_p) begin
      delta_valid <= 1'b0;
    end else begin
      delta_valid <= average_valid && !reset_hit[average_peer];
    end
  end

  always_ff @(posedge clk_p) begin
    delta_peer <= average_peer;
    delta_srtt <= srtt_next;
    delta_excess <= excess_next;
    delta_interval <= average_interval;
  end

  // interval limits, with the minimum taking precedence
  logic signed [TS_W+2:0] interval_sum;
  logic signed [TS_W+2:0] above_max;
  logic signed [TS_W+2:0] below_min;
  logic [INTERVAL_W-1:0] interval_next;

  assign interval_sum = $signed({7'b0000000, clamp_interval}) + clamp_change;
  assign above_max = interval_sum - $signed({7'b0000000, cfg.pace_max_interval}) - 19'sd1;
  assign below_min = interval_sum - $signed({7'b0000000, cfg.pace_min_interval});

  always_comb begin
    if (below_min[TS_W+2]) begin
      interval_next = cfg.pace_min_interval;
    end else if (!above_max[TS_W+2]) begin
      interval_next = cfg.pace_max_interval;
    end else begin
      interval_next = interval_sum[INTERVAL_W-1:0];
    end
  end

  always_ff @(posedge clk_p) begin
    if (rst_p) begin
      clamp_valid <= 1'b0;
    end else begin
      clamp_valid <= delta_valid && !reset_hit[delta_peer];
    end
  end

  always_ff @(posedge clk_p) begin
    clamp_peer <= delta_peer;
    clamp_srtt <= delta_srtt;
    clamp_change <= change_next;
    clamp_interval <= delta_interval;
  end

  // rate state write
  always_ff @(posedge clk_p) begin
    if (rst_p) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= clamp_valid && !reset_hit[clamp_peer];
    end
  end

  always_ff @(posedge clk_p) begin
    write_peer <= clamp_peer;
    write_srtt <= clamp_srtt;
    write_interval <= interval_next;
  end

  // the macro sees no access in reset, when the stage registers may not be known yet
  assign rate_write_en = write_valid && !reset_hit[write_peer] && !rst_p;
  assign rate_write_addr = RAM_ADDR_W'(write_peer);
  assign rate_write_data = {(RAM_DATA_W - TS_W - INTERVAL_W)'(0), write_srtt, write_interval};

  always_ff @(posedge clk_p) begin
    for (int p = 0; p < PEERS; p++) begin
      if (rst_p || reset_hit[p]) begin
        written[p] <= 1'b0;
      end else if (rate_write_en && write_peer == PEER_W'(p)) begin
        written[p] <= 1'b1;
      end
    end
  end

  teb_sram_2p_64x64 u_rate_ram (
    .clk        (clk_p),
    .scan_en    (scan_en),
    .write_en   (rate_write_en),
    .write_addr (rate_write_addr),
    .write_data (rate_write_data),
    .read_en    (rate_read_en),
    .read_addr  (rate_read_addr),
    .read_data  (rate_read_data)
  );

  // send delay of a reported frame
  logic scale_valid;
  logic scale_stale;
  logic [PEER_W-1:0] scale_peer;
  logic [INTERVAL_W-1:0] scale_interval;
  logic [LENGTH_W-1:0] scale_beats;
  logic [INTERVAL_W+LENGTH_W-1:0] scale_product;
  logic schedule_valid;
  logic schedule_stale;
  logic [PEER_W-1:0] schedule_peer;
  logic [INTERVAL_W+LENGTH_W-5:0] schedule_delay;
  logic [TS_W-1:0] schedule_time;

  assign scale_product = scale_interval * scale_beats;

  always_ff @(posedge clk_p) begin
    if (rst_p) begin
      scale_valid <= 1'b0;
      schedule_valid <= 1'b0;
    end else begin
      scale_valid <= read_valid && !read_sample;
      schedule_valid <= scale_valid;
    end
  end

  always_ff @(posedge clk_p) begin
    scale_peer <= read_peer;
    scale_stale <= read_stale || (grant_taken && grant_peer == read_peer);
    scale_interval <= state_interval;
    scale_beats <= read_beats;
    schedule_peer <= scale_peer;
    schedule_stale <= scale_stale || (grant_taken && grant_peer == scale_peer);
    schedule_delay <= scale_product[INTERVAL_W+LENGTH_W-1:4];
  end

  assign schedule_time = now - SENT_LATENCY + TS_W'(schedule_delay);

  // next-send times and eligibility
  logic [TS_W-1:0] next_send [PEERS];
  logic [PEERS-1:0] schedule_hit;
  logic [PEERS-1:0] schedule_arm;
  logic [PEERS-1:0] reached;
  logic [PEERS-1:0] armed;
  logic [PEERS-1:0] eligible;
  logic [PEERS-1:0] eligible_next;
  logic [PEERS-1:0] grant_hit;

  assign grant_hit = grant_taken ? grant_onehot : '0;

  always_comb begin
    for (int p = 0; p < PEERS; p++) begin
      schedule_hit[p] = schedule_valid && schedule_peer == PEER_W'(p);
      schedule_arm[p] = schedule_hit[p] && !schedule_stale;
    end
  end

  always_ff @(posedge clk_p) begin
    for (int p = 0; p < PEERS; p++) begin
      if (schedule_hit[p]) begin
        next_send[p] <= schedule_time;
      end
    end
  end

  // reached is cleared for a cycle after a new next-send time, because it was compared against the old one
  always_ff @(posedge clk_p) begin
    for (int p = 0; p < PEERS; p++) begin
      if (rst_p || schedule_hit[p]) begin
        reached[p] <= 1'b0;
      end else begin
        reached[p] <= time_reached(now, next_send[p]);
      end
    end
  end

  // a grant disarms the peer until its frame is reported and scheduled; a report presented in the cycle
  // of a grant or later in the pipeline at a grant belongs to an earlier frame and does not arm the peer
  always_ff @(posedge clk_p) begin
    for (int p = 0; p < PEERS; p++) begin
      if (rst_p || grant_hit[p]) begin
        armed[p] <= 1'b0;
      end else if (reset_hit[p] || schedule_arm[p]) begin
        armed[p] <= 1'b1;
      end
    end
  end

  // a pace reset captured in the cycle of a grant was presented before the grant, which therefore uses it up
  assign eligible_next = ~grant_hit & (reset_hit | eligible | (reached & armed));

  // A peer is due from DUE_LEAD cycles ahead of its next-send time until it is granted, so that the framer
  // can close the frame that it is filling for that peer before the grant asks for it.
  logic [PEERS-1:0] reached_ahead;

  always_ff @(posedge clk_p) begin
    for (int p = 0; p < PEERS; p++) begin
      if (rst_p || schedule_hit[p]) begin
        reached_ahead[p] <= 1'b0;
      end else begin
        reached_ahead[p] <= time_reached(now + DUE_LEAD, next_send[p]);
      end
    end
  end

  always_ff @(posedge clk_p) begin
    if (rst_p) begin
      peer_due <= '1;
    end else begin
      peer_due <= eligible_next | (~grant_hit & armed & reached_ahead);
    end
  end

  always_ff @(posedge clk_p) begin
    if (rst_p) begin
      eligible <= '1;
    end else begin
      eligible <= eligible_next;
    end
  end

  // round-robin grant
  logic [PEERS-1:0] request;
  logic [PEERS-1:0] priority_mask;
  logic [PEERS-1:0] available;
  logic [PEERS-1:0] available_above;
  logic [PEERS-1:0] below_all;
  logic [PEERS-1:0] below_above;
  logic [PEERS-1:0] winner;
  logic [PEERS-1:0] winner_below;
  logic grant_load;

  always_ff @(posedge clk_p) begin
    if (rst_p) begin
      request <= '0;
    end else begin
      request <= eligible_next & peer_ready;
    end
  end

  // the presented peer is masked, since its eligible bit clears only when it is taken
  assign available = request & ~grant_onehot;
  assign available_above = available & priority_mask;
  assign below_all = prefix_below(available);
  assign below_above = prefix_below(available_above);

  always_comb begin
    if (available_above != '0) begin
      winner = available_above & ~below_above;
      winner_below = below_above;
    end else begin
      winner = available & ~below_all;
      winner_below = below_all;
    end
  end

  assign grant_load = available != '0 && (!grant_valid || grant_ready);

  always_ff @(posedge clk_p) begin
    if (rst_p) begin
      grant_valid <= 1'b0;
      grant_onehot <= '0;
      priority_mask <= '0;
    end else if (grant_load) begin
      grant_valid <= 1'b1;
      grant_onehot <= winner;
      priority_mask <= winner_below;
    end else if (grant_ready) begin
      grant_valid <= 1'b0;
      grant_onehot <= '0;
    end
  end

  always_ff @(posedge clk_p) begin
    if (grant_load) begin
      grant_peer <= onehot_index(winner);
    end
  end

  // retransmit timers
  logic [TS_W-1:0] timer_start [PEERS];
  logic [PEERS-1:0] unacked_last;
  logic [PEERS-1:0] expiry_hit;
  logic [PEERS-1:0] timer_restart;
  logic [PEER_W-1:0] sweep_peer;
  logic check_valid;
  logic [PEER_W-1:0] check_peer;
  logic [TS_W-1:0] check_start;
  logic check_unacked;
  logic elapsed_valid;
  logic [PEER_W-1:0] elapsed_peer;
  logic [TS_W-1:0] elapsed;

  always_comb begin
    for (int p = 0; p < PEERS; p++) begin
      expiry_hit[p] = expiry_valid && expiry_peer == PEER_W'(p);
    end
  end

  // the timer starts when the first frame becomes unacknowledged
  assign timer_restart = progress_hit | expiry_hit | (peer_unacked & ~unacked_last);

  always_ff @(posedge clk_p) begin
    if (rst_p) begin
      unacked_last <= '0;
    end else begin
      unacked_last <= peer_unacked;
    end
  end

  always_ff @(posedge clk_p) begin
    for (int p = 0; p < PEERS; p++) begin
      if (timer_restart[p]) begin
        timer_start[p] <= now;
      end
    end
  end

  // sweep one peer a cycle; a restart while a check is in flight cancels the check
  always_ff @(posedge clk_p) begin
    if (rst_p) begin
      sweep_peer <= '0;
      check_valid <= 1'b0;
      elapsed_valid <= 1'b0;
      expiry_valid <= 1'b0;
    end else begin
      if (sweep_peer == PEER_W'(PEERS - 1)) begin
        sweep_peer <= '0;
      end else begin
        sweep_peer <= sweep_peer + 1'b1;
      end
      check_valid <= !timer_restart[sweep_peer];
      elapsed_valid <= check_valid && check_unacked && !timer_restart[check_peer];
      expiry_valid <= elapsed_valid && !timer_restart[elapsed_peer]
                   && elapsed >= TS_W'(cfg.retx_timeout);
    end
  end

  always_ff @(posedge clk_p) begin
    check_peer <= sweep_peer;
    check_start <= timer_start[sweep_peer];
    check_unacked <= peer_unacked[sweep_peer];
    elapsed_peer <= check_peer;
    elapsed <= now - check_start + TIMER_ADVANCE;
    expiry_peer <= elapsed_peer;
  end

  // counters
  always_comb begin
    count_inc = '0;
    count_inc[CNT_RTT_DROPPED] = rtt_dropped;
    count_inc[CNT_TIMER_EXPIRIES] = expiry_valid;
  end

endmodule
